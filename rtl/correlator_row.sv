// Correlator row: the repeater, twelve lanes for the twelve shifts of one group per pass, and the drain towards the east end.
module correlator_row
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4,
  parameter int ROW = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            bank_valid,
  input  logic [3:0]                      bank_re,
  input  logic [3:0]                      bank_pass,
  input  re_tag_t                         bank_tag,
  input  logic                            bank_symbol_last,
  input  logic [1:0]                      bank_quadrant,
  input  logic [2:0][1:0][1:0][ROT_W-1:0] bank_rotated,

  output logic                            result_valid,
  output corr_result_t                    result
);

  localparam int PASSES = (GROUPS + ROWS - 1) / ROWS;
  localparam int ROW_LAST_PASS = (GROUPS - 1 - ROW) / ROWS;          // last pass with a group
  localparam int LAST_ROW = GROUPS - 1 - ROWS * (PASSES - 1);        // row of group 29

  logic bank_compute;

  assign bank_compute = bank_valid & (bank_pass <= 4'(ROW_LAST_PASS));

  // REPEATER
  logic                            repeater_clk;
  logic                            repeater_compute;
  logic [3:0]                      repeater_re;
  logic [1:0]                      repeater_quadrant;
  logic [2:0][1:0][1:0][ROT_W-1:0] repeater_stream;
  logic [3:0]                      pass_number;    // bank pass, group ROWS pass + ROW
  logic                            pass_prb_last;
  logic                            pass_symbol_last;

  // STREAMS
  // Lane c needs rotation (c n mod 12) mod 3, which is (c mod 3)(n mod 3) mod 3, so stream s
  // carries rotation s n mod 3 and every lane takes stream c mod 3 without a select.
  logic [1:0]                      re_mod3;
  logic [2:0][1:0][1:0][ROT_W-1:0] bank_stream;

  always_comb begin
    case (bank_re)
      4'd1, 4'd4, 4'd7, 4'd10: re_mod3 = 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11: re_mod3 = 2'd2;
      default: re_mod3 = 2'd0;
    endcase
  end

  always_comb begin
    bank_stream[0] = bank_rotated[0];
    case (re_mod3)
      2'd1: bank_stream[1] = bank_rotated[1];
      2'd2: bank_stream[1] = bank_rotated[2];
      default: bank_stream[1] = bank_rotated[0];
    endcase
    case (re_mod3)
      2'd1: bank_stream[2] = bank_rotated[2];
      2'd2: bank_stream[2] = bank_rotated[1];
      default: bank_stream[2] = bank_rotated[0];
    endcase
  end

  clock_gate u_repeater_gate (
    .clk         (clk),
    .enable      (bank_compute | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (repeater_clk)
  );

  always_ff @(posedge repeater_clk) begin
    repeater_re <= bank_re;
    repeater_quadrant <= bank_quadrant;
    repeater_stream <= bank_stream;
    if (bank_re == 4'd11) begin
      pass_number <= bank_pass;
      pass_prb_last <= (bank_pass == 4'(PASSES - 1)) & (ROW == LAST_ROW);
      pass_symbol_last <= bank_symbol_last;
    end
  end

  // ROW CONTROL
  logic input_compute;
  logic input_last;
  logic load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeater_compute <= 1'b0;
      input_compute <= 1'b0;
      input_last <= 1'b0;
      load <= 1'b0;
    end else begin
      repeater_compute <= bank_compute;
      input_compute <= repeater_compute;
      input_last <= repeater_compute & (repeater_re == 4'd11);
      load <= input_compute & input_last;
    end
  end

  // LANES
  logic compute_clk;
  logic drain_clk;
  logic drain_active;

  clock_gate u_compute_gate (
    .clk         (clk),
    .enable      (repeater_compute | input_compute | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (compute_clk)
  );

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (load | drain_active | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (drain_clk)
  );

  logic [SHIFTS:0][3:0][ACC_W-1:0] chain;

  assign chain[SHIFTS] = '0;

  for (genvar c = 0; c < SHIFTS; c++) begin : g_lane
    correlator_lane #(
      .SHIFT (c)
    ) u_lane (
      .clk_compute (compute_clk),
      .clk_drain   (drain_clk),
      .stream      (repeater_stream[c % 3]),
      .re          (repeater_re),
      .quadrant    (repeater_quadrant),
      .load        (load),
      .shift_in    (chain[c + 1]),
      .result      (chain[c])
    );
  end

  // DRAIN
  // Runs for the twelve cycles after every computed pass on its own count, so a row that
  // computes nothing in the next pass still delivers this one.
  logic [3:0] drain_shift;
  re_tag_t    drain_tag;
  logic [3:0] drain_number;
  logic       drain_prb_last;
  logic       drain_symbol_last;
  logic       result_group_last;
  logic       result_prb_last;
  logic       result_symbol_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_shift <= 4'd0;
      result_group_last <= 1'b0;
      result_prb_last <= 1'b0;
      result_symbol_last <= 1'b0;
    end else if (load) begin
      drain_active <= 1'b1;
      drain_shift <= 4'd0;
      result_group_last <= 1'b0;
      result_prb_last <= 1'b0;
      result_symbol_last <= 1'b0;
    end else if (drain_active) begin
      drain_active <= drain_shift != 4'd11;
      drain_shift <= drain_shift + 4'd1;
      result_group_last <= drain_shift == 4'd10;
      result_prb_last <= drain_prb_last & (drain_shift == 4'd10);
      result_symbol_last <= drain_prb_last & drain_symbol_last & (drain_shift == 4'd10);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      drain_number <= pass_number;
      drain_prb_last <= pass_prb_last;
      drain_symbol_last <= pass_symbol_last;
    end
  end

  // PRB TAG
  // The detector takes the tag of a PRB from row 0 alone, so the other rows carry none and
  // give 0.
  if (ROW == 0) begin : g_tag
    re_tag_t pass_tag;

    always_ff @(posedge repeater_clk) begin
      if (bank_re == 4'd11) begin
        pass_tag <= bank_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        drain_tag <= pass_tag;
      end
    end
  end else begin : g_untagged
    assign drain_tag = '0;
  end

  assign result_valid = drain_active;

  always_comb begin
    result.tag = drain_tag;
    result.group = 5'(ROWS * drain_number + ROW);
    result.shift = drain_shift;
    result.group_last = result_group_last;
    result.prb_last = result_prb_last;
    result.symbol_last = result_symbol_last;
    result.ant1_q = chain[0][3];
    result.ant1_i = chain[0][2];
    result.ant0_q = chain[0][1];
    result.ant0_i = chain[0][0];
  end

endmodule
