// Energy unit of one correlator row: exact hypothesis energies and the two strongest shifts of each group.
module det_energy
  import eridanus_pkg::*;
#(
  parameter bit LEAD = 1'b0                      // row 0 also keeps the tag and the group
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  corr_result_t result,

  output logic         finished_valid,
  input  logic         finished_taken,
  output logic [31:0]  finished_total,
  output logic [31:0]  finished_energy1,
  output logic [3:0]   finished_shift1,
  output logic [95:0]  finished_value1,          // the four accumulators, antenna 0 I lowest
  output logic [31:0]  finished_energy2,
  output logic [3:0]   finished_shift2,
  output logic [95:0]  finished_value2,
  output logic [4:0]   finished_group,
  output re_tag_t      finished_tag,
  output logic         finished_prb_last,
  output logic         finished_symbol_last
);

  // CLOCK GATE
  logic       row_clk;
  logic [3:0] stage_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (result_valid | (|stage_valid) | finished_taken | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (row_clk)
  );

  // CARRY-SAVE REDUCTION
  // Three rows at a time become a sum row and a carry row, until two rows are left. Bits
  // above bit 43 are dropped, as the truncated energy never needs them.
  function automatic logic [1:0][43:0] reduce(input logic [23:0][43:0] rows, input int count);
    logic [23:0][43:0] work;
    int                left;
    int                kept;
    logic [43:0]       a;
    logic [43:0]       b;
    logic [43:0]       c;
    work = rows;
    left = count;
    for (int level = 0; level < 8; level++) begin
      if (left > 2) begin
        kept = 0;
        for (int group = 0; group < 8; group++) begin
          if (3 * group + 2 < left) begin
            a = work[3*group];
            b = work[3*group+1];
            c = work[3*group+2];
            work[kept] = a ^ b ^ c;
            work[kept+1] = ((a & b) | (a & c) | (b & c)) << 1;
            kept = kept + 2;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (3 * (left / 3) + rest < left) begin
            work[kept] = work[3*(left/3)+rest];
            kept = kept + 1;
          end
        end
        left = kept;
      end
    end
    return {work[1], work[0]};
  endfunction

  // STAGE 1: INPUT
  // Each component is held as its sign and its ones' complement magnitude y, so that
  // x^2 = y^2 + sign (2 y + 1) needs only unsigned partial products.
  typedef struct packed {
    logic [3:0] shift;
    logic       group_last;
    logic       prb_last;
    logic       symbol_last;
  } flags_t;

  logic [3:0][23:0] accumulators;
  logic [3:0][23:0] folded;
  flags_t [3:0]     stage_flags;
  logic [3:0][95:0] stage_value;

  assign accumulators = {result.ant1_q, result.ant1_i, result.ant0_q, result.ant0_i};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      folded[i] = {accumulators[i][23], accumulators[i][22:0] ^ {23{accumulators[i][23]}}};
    end
  end

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], result_valid};
    end
  end

  always_ff @(posedge row_clk) begin
    stage_flags[0].shift <= result.shift;
    stage_flags[0].group_last <= result.group_last;
    stage_flags[0].prb_last <= result.prb_last;
    stage_flags[0].symbol_last <= result.symbol_last;
    stage_value[0] <= folded;
    for (int s = 1; s < 4; s++) begin
      stage_flags[s] <= stage_flags[s-1];
      stage_value[s] <= stage_value[s-1];
    end
  end

  // STAGE 2: EACH SQUARE IN TWO ROWS
  // The symmetric terms of y^2 are taken once at twice their weight: the diagonal row, one
  // row per bit, and the sign correction make 24 rows.
  logic [3:0][23:0][43:0] square_rows;
  logic [3:0][1:0][43:0]  square_partial;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      square_rows[i] = '0;
      for (int b = 0; b < 22; b++) begin
        square_rows[i][0][2*b] = stage_value[0][24*i+b];
        square_rows[i][b+1] = stage_value[0][24*i+b] ? (44'(stage_value[0][24*i +: 23] >> (b + 1)) << (2 * b + 2)) : 44'd0;
      end
      square_rows[i][23] = stage_value[0][24*i+23] ? {20'd0, stage_value[0][24*i +: 23], 1'b1} : 44'd0;
    end
  end

  always_ff @(posedge row_clk) begin
    for (int i = 0; i < 4; i++) begin
      square_partial[i] <= reduce(square_rows[i], 24);
    end
  end

  // STAGE 3: THE FOUR SQUARES IN TWO ROWS
  logic [23:0][43:0] sum_rows;
  logic [1:0][43:0]  sum_partial;

  always_comb begin
    sum_rows = '0;
    for (int i = 0; i < 4; i++) begin
      sum_rows[2*i] = square_partial[i][0];
      sum_rows[2*i+1] = square_partial[i][1];
    end
  end

  always_ff @(posedge row_clk) begin
    sum_partial <= reduce(sum_rows, 8);
  end

  // STAGE 4: ENERGY
  // The carried sum S, of which bits 43 to 12 are the truncated 32-bit energy.
  logic [43:0] sum;
  logic [31:0] energy;

  assign sum = sum_partial[0] + sum_partial[1];

  always_ff @(posedge row_clk) begin
    energy <= sum[43:12];
  end

  // STRONGEST TWO OF THE GROUP
  // A later shift replaces a kept one only when strictly stronger, so ties keep the
  // earlier shift.
  logic        energy_valid;
  flags_t      energy_flags;
  logic [95:0] energy_value;
  logic        above1;
  logic        above2;
  logic        group_start;
  logic [31:0] total;
  logic [31:0] total_next;
  logic [31:0] energy1;
  logic [3:0]  shift1;
  logic [95:0] value1;
  logic [31:0] energy2;
  logic [3:0]  shift2;
  logic [95:0] value2;
  logic [31:0] energy1_next;
  logic [3:0]  shift1_next;
  logic [95:0] value1_next;
  logic [31:0] energy2_next;
  logic [3:0]  shift2_next;
  logic [95:0] value2_next;

  assign energy_valid = stage_valid[3];
  assign energy_flags = stage_flags[3];
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      energy_value[24*i +: 24] = {stage_value[3][24*i+23], stage_value[3][24*i +: 23] ^ {23{stage_value[3][24*i+23]}}};
    end
  end

  assign group_start = energy_flags.shift == 4'd0;
  assign above1 = group_start | (energy > energy1);
  assign above2 = (energy_flags.shift == 4'd1) | (energy > energy2);
  assign total_next = (group_start ? 32'd0 : total) + energy;

  always_comb begin
    energy1_next = energy1;
    shift1_next = shift1;
    value1_next = value1;
    energy2_next = energy2;
    shift2_next = shift2;
    value2_next = value2;
    if (above1) begin
      energy1_next = energy;
      shift1_next = energy_flags.shift;
      value1_next = energy_value;
      energy2_next = energy1;
      shift2_next = shift1;
      value2_next = value1;
    end else if (above2) begin
      energy2_next = energy;
      shift2_next = energy_flags.shift;
      value2_next = energy_value;
    end
  end

  // Gated rather than held by multiplexers, since most of these bits are accumulators.
  logic top_clk;

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (energy_valid | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    total <= total_next;
    energy1 <= energy1_next;
    shift1 <= shift1_next;
    value1 <= value1_next;
    energy2 <= energy2_next;
    shift2 <= shift2_next;
    value2 <= value2_next;
  end

  // CORRELATOR BOUND
  // The squarers take all 24 bits, and the bound only keeps the sums within 32 bits.
  always_ff @(posedge row_clk) begin
    if (rst_n & result_valid) begin
      assert (result.ant0_i[23:21] == {3{result.ant0_i[20]}});
      assert (result.ant0_q[23:21] == {3{result.ant0_q[20]}});
      assert (result.ant1_i[23:21] == {3{result.ant1_i[20]}});
      assert (result.ant1_q[23:21] == {3{result.ant1_q[20]}});
    end
  end

  // FINISHED GROUP
  // Held for the judge until this row finishes its next group, twelve cycles on.
  logic group_end;
  logic finished_clk;

  assign group_end = energy_valid & energy_flags.group_last;

  clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (group_end | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (finished_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      finished_valid <= 1'b0;
    end else if (group_end) begin
      finished_valid <= 1'b1;
    end else if (finished_taken) begin
      finished_valid <= 1'b0;
    end
  end

  always_ff @(posedge finished_clk) begin
    finished_total <= total_next;
    finished_energy1 <= energy1_next;
    finished_shift1 <= shift1_next;
    finished_value1 <= value1_next;
    finished_energy2 <= energy2_next;
    finished_shift2 <= shift2_next;
    finished_value2 <= value2_next;
    finished_prb_last <= energy_flags.prb_last;
    finished_symbol_last <= energy_flags.symbol_last;
  end

  // TAG AND GROUP OF THE LEAD ROW
  // The judge takes a round's tag and group from row 0 alone, so other rows keep neither.
  if (LEAD) begin : g_lead
    logic [3:0][4:0] stage_group;
    re_tag_t [3:0]   stage_tag;

    always_ff @(posedge row_clk) begin
      stage_group[0] <= result.group;
      stage_tag[0] <= result.tag;
      for (int s = 1; s < 4; s++) begin
        stage_group[s] <= stage_group[s-1];
        stage_tag[s] <= stage_tag[s-1];
      end
    end

    always_ff @(posedge finished_clk) begin
      finished_group <= stage_group[3];
      finished_tag <= stage_tag[3];
    end
  end else begin : g_follow
    assign finished_group = 5'd0;
    assign finished_tag = '0;
  end

endmodule
