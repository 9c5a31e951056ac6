// Rotator bank: the exact -45 deg rotation of both antennas, then the three fine rotations by 0, -30 and -60 deg.
module rotator_bank
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seq_valid,
  input  logic [63:0] seq_data,
  input  re_ctl_t     seq_ctl,

  output logic        bank_valid,                // a pass beat, replays excluded
  output logic [3:0]  bank_re,
  output logic [3:0]  bank_pass,
  output re_tag_t     bank_tag,
  output logic        bank_symbol_last,
  output logic [2:0][1:0][1:0][ROT_W-1:0] bank_rotated   // [rotation][antenna][0 = I, 1 = Q]
);

  // cos 30 deg is taken as 887/1024 (28384 / 2^15), so each product is four shifted terms:
  // 887 v = 896 v - 9 v. The first stage forms 896 v and 9 v, the second adds them.

  logic pass_beat;

  assign pass_beat = seq_valid & ~seq_ctl.replay;

  // CONTROL
  logic       stage1_valid;
  logic [3:0] stage1_re;
  logic [3:0] stage1_pass;
  re_tag_t    stage1_tag;
  logic       stage1_symbol_last;
  logic       stage2_valid;
  logic [3:0] stage2_re;
  logic [3:0] stage2_pass;
  re_tag_t    stage2_tag;
  logic       stage2_symbol_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      bank_valid <= 1'b0;
    end else begin
      stage1_valid <= pass_beat;
      stage2_valid <= stage1_valid;
      bank_valid <= stage2_valid;
    end
  end

  logic pipe_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (pass_beat | stage1_valid | stage2_valid | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    stage1_re <= seq_ctl.re;
    stage1_pass <= seq_ctl.pass;
    stage1_tag <= seq_ctl.tag;
    stage1_symbol_last <= seq_ctl.symbol_last;
    stage2_re <= stage1_re;
    stage2_pass <= stage1_pass;
    stage2_tag <= stage1_tag;
    stage2_symbol_last <= stage1_symbol_last;
    bank_re <= stage2_re;
    bank_pass <= stage2_pass;
    bank_tag <= stage2_tag;
    bank_symbol_last <= stage2_symbol_last;
  end

  // ROTATIONS PER ANTENNA
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [16:0] stage1_x;                // I + Q
    logic signed [16:0] stage1_y;                // Q - I
    logic signed [16:0] stage2_x;
    logic signed [16:0] stage2_y;
    logic signed [26:0] stage2_x896;
    logic signed [26:0] stage2_y896;
    logic signed [20:0] stage2_x9;
    logic signed [20:0] stage2_y9;
    logic signed [26:0] x_wide;
    logic signed [26:0] y_wide;
    logic signed [27:0] sum_r1_i;
    logic signed [27:0] sum_r1_q;
    logic signed [27:0] sum_r2_i;
    logic signed [27:0] sum_r2_q;

    assign sample_i = seq_data[32 * a +: 16];
    assign sample_q = seq_data[32 * a + 16 +: 16];
    assign x_wide = 27'(stage1_x);
    assign y_wide = 27'(stage1_y);

    always_ff @(posedge pipe_clk) begin
      stage1_x <= 17'(sample_i) + 17'(sample_q);
      stage1_y <= 17'(sample_q) - 17'(sample_i);
      stage2_x <= stage1_x;
      stage2_y <= stage1_y;
      stage2_x896 <= (x_wide <<< 10) - (x_wide <<< 7);
      stage2_y896 <= (y_wide <<< 10) - (y_wide <<< 7);
      stage2_x9 <= (21'(stage1_x) <<< 3) + 21'(stage1_x);
      stage2_y9 <= (21'(stage1_y) <<< 3) + 21'(stage1_y);
    end

    // Each sum is 1024 times the rotated value; the shift rounds towards minus infinity.
    assign sum_r1_i = 28'(stage2_x896) - 28'(stage2_x9) + (28'(stage2_y) <<< 9);
    assign sum_r1_q = 28'(stage2_y896) - 28'(stage2_y9) - (28'(stage2_x) <<< 9);
    assign sum_r2_i = (28'(stage2_x) <<< 9) + 28'(stage2_y896) - 28'(stage2_y9);
    assign sum_r2_q = (28'(stage2_y) <<< 9) - 28'(stage2_x896) + 28'(stage2_x9);

    always_ff @(posedge pipe_clk) begin
      bank_rotated[0][a][0] <= 18'(stage2_x);
      bank_rotated[0][a][1] <= 18'(stage2_y);
      bank_rotated[1][a][0] <= sum_r1_i[27:10];
      bank_rotated[1][a][1] <= sum_r1_q[27:10];
      bank_rotated[2][a][0] <= sum_r2_i[27:10];
      bank_rotated[2][a][1] <= sum_r2_q[27:10];
    end
  end

endmodule
