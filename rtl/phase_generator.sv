// Phase generator: the base-sequence quadrant of each row's group for every pass beat.
module phase_generator
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                 clk,
  input  cfg_t                 cfg,

  input  logic                 seq_valid,
  input  re_ctl_t              seq_ctl,

  output logic [ROWS-1:0][1:0] bank_quadrant     // aligned with the rotator bank output
);

  logic       stage1_lte;
  logic [3:0] stage1_pass;
  logic [3:0] stage1_re;

  // Only pass beats load, so the registers hold still through replays and idle cycles.
  always_ff @(posedge clk) begin
    if (seq_valid & ~seq_ctl.replay) begin
      stage1_lte <= cfg[CFG_CTRL][1];
      stage1_pass <= seq_ctl.pass;
      stage1_re <= seq_ctl.re;
    end
  end

  // ROM PER ROW
  logic [ROWS-1:0][1:0] quadrant;
  logic [ROWS-1:0][1:0] stage2_quadrant;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [4:0] group;

    assign group = 5'(ROWS * stage1_pass + r);

    corr_phase_rom u_rom (
      .lte      (stage1_lte),
      .group    (group),
      .re       (stage1_re),
      .quadrant (quadrant[r])
    );
  end

  always_ff @(posedge clk) begin
    stage2_quadrant <= quadrant;
    bank_quadrant <= stage2_quadrant;
  end

endmodule
