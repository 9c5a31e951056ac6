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

  // STAGE FLAGS
  // One set of flags travels with each result through the four stages of the squarers.
  typedef struct packed {
    logic [3:0] shift;
    logic       group_last;
    logic       prb_last;
    logic       symbol_last;
  } flags_t;

  flags_t [3:0]     stage_flags;
  logic [3:0][95:0] stage_value;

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
    stage_value[0] <= {result.ant1_q, result.ant1_i, result.ant0_q, result.ant0_i};
    for (int s = 1; s < 4; s++) begin
      stage_flags[s] <= stage_flags[s-1];
      stage_value[s] <= stage_value[s-1];
    end
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each 24-bit operand is split into a signed top byte and two unsigned bytes, so every
  // product is an 8 by 8 multiply.
  logic signed [7:0]  top [4];
  logic        [7:0]  middle [4];
  logic        [7:0]  bottom [4];
  logic signed [15:0] top_top [4];
  logic signed [16:0] top_middle [4];
  logic signed [16:0] top_bottom [4];
  logic        [15:0] middle_middle [4];
  logic        [15:0] middle_bottom [4];
  logic        [15:0] bottom_bottom [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      top[i] = $signed(stage_value[0][24*i+16 +: 8]);
      middle[i] = stage_value[0][24*i+8 +: 8];
      bottom[i] = stage_value[0][24*i +: 8];
    end
  end

  always_ff @(posedge row_clk) begin
    for (int i = 0; i < 4; i++) begin
      top_top[i] <= top[i] * top[i];
      top_middle[i] <= top[i] * $signed({1'b0, middle[i]});
      top_bottom[i] <= top[i] * $signed({1'b0, bottom[i]});
      middle_middle[i] <= middle[i] * middle[i];
      middle_bottom[i] <= middle[i] * bottom[i];
      bottom_bottom[i] <= bottom[i] * bottom[i];
    end
  end

  // STAGE 3: ANTENNA SUMS
  // Both squares of an antenna in one multi-operand sum, kept to the 44 bits from which the
  // truncated 32-bit energy is taken.
  logic [43:0] square [4];
  logic [43:0] antenna_sum [2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      square[i] = (44'($signed(top_top[i])) << 32)
                + (44'($signed(top_middle[i])) << 25)
                + (44'($signed(top_bottom[i])) << 17)
                + (44'(middle_middle[i]) << 16)
                + (44'(middle_bottom[i]) << 9)
                + 44'(bottom_bottom[i]);
    end
  end

  always_ff @(posedge row_clk) begin
    antenna_sum[0] <= square[0] + square[1];
    antenna_sum[1] <= square[2] + square[3];
  end

  // STAGE 4: ENERGY
  logic [43:0] sum;
  logic [31:0] energy;

  assign sum = antenna_sum[0] + antenna_sum[1];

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
  assign energy_value = stage_value[3];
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

  always_ff @(posedge row_clk) begin
    if (energy_valid) begin
      total <= total_next;
      energy1 <= energy1_next;
      shift1 <= shift1_next;
      value1 <= value1_next;
      energy2 <= energy2_next;
      shift2 <= shift2_next;
      value2 <= value2_next;
    end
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

  assign group_end = energy_valid & energy_flags.group_last;

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      finished_valid <= 1'b0;
    end else if (group_end) begin
      finished_valid <= 1'b1;
    end else if (finished_taken) begin
      finished_valid <= 1'b0;
    end
  end

  always_ff @(posedge row_clk) begin
    if (group_end) begin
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

    always_ff @(posedge row_clk) begin
      if (group_end) begin
        finished_group <= stage_group[3];
        finished_tag <= stage_tag[3];
      end
    end
  end else begin : g_follow
    assign finished_group = 5'd0;
    assign finished_tag = '0;
  end

endmodule
