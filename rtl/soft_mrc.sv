// Format 2 LLRs: DMRS channel estimate, two-antenna combining and rounding.
module soft_mrc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  estimate_shift,
  input  logic [3:0]  llr_shift,

  // BEATS, ONE GROUP (PRB OR LTE SLOT) EVERY 12 CYCLES AT MOST
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_dmrs,
  input  logic        beat_load,             // first DMRS beat of the group
  input  logic        beat_last,             // last beat of the group, after its last DMRS
  input  logic        beat_identity,         // the DMRS term is the sample itself
  input  logic [1:0][2:0] beat_flips,        // per antenna: negate y_i, y_q, and y_i in the Q term
  input  logic        beat_end,              // last beat of a replay or LTE codeword, a data beat

  // LLR PAIRS, 14 CYCLES AFTER THEIR BEAT
  output logic        pair_valid,
  output logic [15:0] pair_data,             // Re z in bits 7:0, Im z in bits 15:8
  output logic        pair_end
);

  // Data beats wait here until the group's estimate is ready, 12 cycles after the group's
  // first beat, so every beat leaves the line exactly 12 cycles after it entered. Only the
  // 12 upper bits of each data sample are kept; the estimate uses whole samples.
  localparam int DELAY = 12;
  localparam int KEPT = 12;
  localparam int DROPPED = 16 - KEPT;

  // CLOCK GATE
  logic busy;
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid || busy || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (gated_clk)
  );

  // SCALING
  // round(x / 2^s), ties away from zero, is (v - [x < 0 and v mod 2^s = 0]) >> s with
  // v = x + 2^(s-1), and x < 0 exactly when v < 2^(s-1). The result is limited to
  // -127 .. 127. The shifts are static.
  logic [3:0]  estimate_scale;
  logic [3:0]  llr_scale;
  logic [21:0] estimate_half;
  logic [21:0] llr_half;

  // The LLR shift applies to products of whole samples, so the truncated products are
  // shifted by 4 less; a shift below 4 acts as 4.
  always_ff @(posedge gated_clk) begin
    estimate_scale <= estimate_shift;
    llr_scale <= (llr_shift > 4'(DROPPED)) ? llr_shift - 4'(DROPPED) : 4'd0;
  end

  function automatic logic [21:0] half(input logic [3:0] shift);
    return (shift == 4'd0) ? 22'd0 : 22'd1 << (shift - 4'd1);
  endfunction

  assign estimate_half = half(estimate_scale);
  assign llr_half = half(llr_scale);

  function automatic logic [7:0] scale(input logic [21:0] value, input logic [3:0] shift,
                                       input logic [21:0] offset);
    logic [21:0] low;
    logic [21:0] high;
    logic signed [21:0] shifted;
    logic [7:0]  window;
    logic        negative;
    logic        over;
    logic        borrow;
    low = (22'd1 << shift) - 22'd1;
    high = 22'(~((23'd1 << (5'(shift) + 5'd7)) - 23'd1));
    shifted = $signed(value) >>> shift;
    window = shifted[7:0];
    negative = value[21] || (value & ~(offset - 22'd1)) == '0;
    over = value[21] ? ((value | ~high) != '1) : ((value & high) != '0);
    borrow = negative && ((value & low) == '0) && (shift != 4'd0);
    if (over) begin
      return value[21] ? 8'h81 : 8'h7F;
    end
    if (window == 8'h80 || (window == 8'h81 && borrow)) begin
      return 8'h81;
    end
    return window - 8'(borrow);
  endfunction

  // ESTIMATE SUMS
  // h = sum of y conj(s_i + j s_q) over the group's DMRS beats, started at 2^(s-1).
  logic [19:0] estimate_sum [4];                 // h0_i, h0_q, h1_i, h1_q

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((beat_valid && beat_dmrs) || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (sum_clk)
  );

  // With s = 1 - 2c, the terms are s_i y_i + s_q y_q and s_i y_q - s_q y_i, or y_i and y_q
  // for LTE. A negated operand is added as its complement plus one.
  logic identity;

  always_ff @(posedge gated_clk) begin
    identity <= beat_identity;
  end

  always_ff @(posedge sum_clk) begin
    for (int a = 0; a < 2; a++) begin
      logic [15:0] y_i;
      logic [15:0] y_q;
      logic [19:0] base_i;
      logic [19:0] base_q;
      logic [19:0] second_i;
      logic [19:0] second_q;
      y_i = beat_data[32 * a +: 16];
      y_q = beat_data[32 * a + 16 +: 16];
      base_i = beat_load ? 20'(estimate_half) : estimate_sum[2 * a];
      base_q = beat_load ? 20'(estimate_half) : estimate_sum[2 * a + 1];
      second_i = identity ? 20'd0 : 20'($signed(y_q ^ {16{beat_flips[a][1]}}));
      second_q = identity ? 20'd0 : 20'($signed(y_i ^ {16{beat_flips[a][2]}}));
      estimate_sum[2 * a] <= base_i + 20'($signed(y_i ^ {16{beat_flips[a][0]}})) + second_i
                             + 20'(beat_flips[a][0]) + 20'(beat_flips[a][1]);
      estimate_sum[2 * a + 1] <= base_q + 20'($signed(y_q ^ {16{beat_flips[a][0]}})) + second_q
                                 + 20'(beat_flips[a][0]) + 20'(beat_flips[a][2]);
    end
  end

  // ROUNDED ESTIMATE, HELD FOR THE GROUP'S DATA BEATS
  // Each estimate is kept as its four radix-4 Booth digits {negative, two, one}, so the
  // products only select and complement.
  logic [3:0][3:0][2:0] digits;                  // h0_i, h0_q, h1_i, h1_q
  logic                 estimate_clk;

  function automatic logic [3:0][2:0] booth(input logic [7:0] value);
    logic [8:0] bits;
    bits = {value, 1'b0};
    for (int d = 0; d < 4; d++) begin
      logic [2:0] group;
      group = bits[2 * d +: 3];
      booth[d][2] = group[2] && !(group[1] && group[0]);
      booth[d][1] = (group == 3'b011) || (group == 3'b100);
      booth[d][0] = group[1] ^ group[0];
    end
  endfunction

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      ((beat_valid && beat_last) || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    for (int k = 0; k < 4; k++) begin
      digits[k] <= booth(scale(22'($signed(estimate_sum[k])), estimate_scale, estimate_half));
    end
  end

  // DELAY LINE
  typedef struct packed {
    logic data;
    logic finish;
  } flags_t;

  logic   [DELAY-1:0][4*KEPT-1:0] line;
  flags_t [DELAY-1:0]       line_flags;
  logic   [DELAY-1:0]       line_data;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      line[0][KEPT * k +: KEPT] <= beat_data[16 * k + DROPPED +: KEPT];
    end
    for (int k = 1; k < DELAY; k++) begin
      line[k] <= line[k - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      line_flags <= '0;
    end else begin
      line_flags[0].data <= beat_valid && !beat_dmrs;
      line_flags[0].finish <= beat_valid && beat_end;
      for (int k = 1; k < DELAY; k++) begin
        line_flags[k] <= line_flags[k - 1];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DELAY; k++) begin
      line_data[k] = line_flags[k].data;
    end
  end

  // M1: COMBINING
  // v = z + 2^(s-1) with z = sum over both antennas of conj(h) y, y truncated.
  flags_t             m1_flags;
  logic signed [21:0] m1_real;
  logic signed [21:0] m1_imag;

  // A negative partial product is added as its complement, and its ones are gathered
  // into one term.
  function automatic logic [25:0] combine(input logic [3:0][KEPT-1:0] samples,
                                          input logic [3:0][3:0][2:0] weights,
                                          input logic [3:0] subtract, input logic [25:0] offset);
    logic [25:0] total;
    logic [25:0] ones;
    total = offset;
    ones = '0;
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 4; d++) begin
        logic [KEPT:0] multiple;
        logic          negative;
        multiple = weights[k][d][1] ? {samples[k], 1'b0}
                                    : (weights[k][d][0] ? {samples[k][KEPT-1], samples[k]} : '0);
        negative = (weights[k][d][2] ^ subtract[k]) && (weights[k][d][1] || weights[k][d][0]);
        total = total + (26'($signed(multiple ^ {(KEPT + 1){negative}})) << (2 * d));
        ones = ones + (26'(negative) << (2 * d));
      end
    end
    return total + ones;
  endfunction

  always_ff @(posedge gated_clk) begin
    logic [3:0][KEPT-1:0] y;
    y = line[DELAY - 1];
    m1_real <= 22'(combine({y[3], y[2], y[1], y[0]}, digits, 4'b0000, 26'(llr_half)));
    m1_imag <= 22'(combine({y[2], y[3], y[0], y[1]}, digits, 4'b1010, 26'(llr_half)));
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      m1_flags <= '0;
    end else begin
      m1_flags <= line_data[DELAY - 1] ? line_flags[DELAY - 1] : '0;
    end
  end

  // M2: LLRS
  always_ff @(posedge gated_clk) begin
    pair_data <= {scale(m1_imag, llr_scale, llr_half), scale(m1_real, llr_scale, llr_half)};
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_end <= 1'b0;
    end else begin
      pair_valid <= m1_flags.data;
      pair_end <= m1_flags.finish;
    end
  end

  // ACTIVITY
  assign busy = (line_data != '0) || m1_flags.data || pair_valid;

endmodule
