// Correlator array: rotator bank, phase generator, broadcast to the rows, and the raw RE bus to the east edge.
module correlator_array
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  cfg_t                    cfg,

  input  logic                    seq_valid,
  input  logic [63:0]             seq_data,
  input  re_ctl_t                 seq_ctl,

  output logic [ROWS-1:0]         result_valid,
  output corr_result_t [ROWS-1:0] result,

  output logic                    raw_valid,
  output logic [63:0]             raw_data,
  output re_ctl_t                 raw_ctl
);

  // ROTATOR BANK AND PHASE GENERATOR
  logic                            bank_valid;
  logic [3:0]                      bank_re;
  logic [3:0]                      bank_pass;
  re_tag_t                         bank_tag;
  logic                            bank_symbol_last;
  logic [2:0][1:0][1:0][ROT_W-1:0] bank_rotated;
  logic [ROWS-1:0][1:0]            bank_quadrant;

  rotator_bank u_rotator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seq_valid        (seq_valid),
    .seq_data         (seq_data),
    .seq_ctl          (seq_ctl),
    .bank_valid       (bank_valid),
    .bank_re          (bank_re),
    .bank_pass        (bank_pass),
    .bank_tag         (bank_tag),
    .bank_symbol_last (bank_symbol_last),
    .bank_rotated     (bank_rotated)
  );

  phase_generator #(
    .ROWS (ROWS)
  ) u_phase (
    .clk           (clk),
    .cfg           (cfg),
    .seq_valid     (seq_valid),
    .seq_ctl       (seq_ctl),
    .bank_quadrant (bank_quadrant)
  );

  // ROWS
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    correlator_row #(
      .ROWS (ROWS),
      .ROW  (r)
    ) u_row (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .bank_valid       (bank_valid),
      .bank_re          (bank_re),
      .bank_pass        (bank_pass),
      .bank_tag         (bank_tag),
      .bank_symbol_last (bank_symbol_last),
      .bank_quadrant    (bank_quadrant[r]),
      .bank_rotated     (bank_rotated),
      .result_valid     (result_valid[r]),
      .result           (result[r])
    );
  end

  // RAW RE BUS
  // One register beside the rotator bank and one at the east edge. No reader of the raw bus
  // uses symbol_last, so it is not carried and reads 0.
  logic                       raw_west_valid;
  logic [63:0]                raw_west_data;
  logic [$bits(re_ctl_t)-2:0] raw_west_ctl;
  logic [$bits(re_ctl_t)-2:0] raw_east_ctl;
  logic                       raw_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_west_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      raw_west_valid <= seq_valid;
      raw_valid <= raw_west_valid;
    end
  end

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (seq_valid | raw_west_valid | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_west_data <= seq_data;
    raw_west_ctl <= {seq_ctl.tag, seq_ctl.pass, seq_ctl.re, seq_ctl.first, seq_ctl.last,
                     seq_ctl.replay, seq_ctl.replay_end};
    raw_data <= raw_west_data;
    raw_east_ctl <= raw_west_ctl;
  end

  always_comb begin
    {raw_ctl.tag, raw_ctl.pass, raw_ctl.re, raw_ctl.first, raw_ctl.last,
     raw_ctl.replay, raw_ctl.replay_end} = raw_east_ctl;
    raw_ctl.symbol_last = 1'b0;
  end

endmodule
