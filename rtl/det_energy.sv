// Energy unit of one correlator row: decision energies and the two strongest shifts of each group.
module det_energy
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  corr_result_t result,
  input  logic [2:0]   exponent,                 // half the block shift of the PRB in pass 0

  output logic         finished_valid,
  input  logic         finished_taken,
  output logic [19:0]  finished_total,
  output logic [15:0]  finished_energy1,
  output logic [3:0]   finished_shift1,
  output logic [31:0]  finished_value1,          // four scaled components
  output logic [15:0]  finished_energy2,
  output logic [3:0]   finished_shift2,
  output logic [31:0]  finished_value2,
  output logic [4:0]   finished_group,
  output re_tag_t      finished_tag,
  output logic [2:0]   finished_exponent,
  output logic         finished_prb_last,
  output logic         finished_symbol_last
);

  // CLOCK GATE
  logic row_clk;
  logic scaled_valid;
  logic energy_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (result_valid | scaled_valid | energy_valid | finished_taken | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (row_clk)
  );

  // PRB EXPONENT
  // Taken with the row's first result of pass 0 and held for the whole PRB.
  logic       prb_start;
  logic [2:0] prb_exponent;
  logic [2:0] shift_amount;

  assign prb_start = result_valid & (result.shift == 4'd0) & (result.group < 5'(ROWS));
  assign shift_amount = prb_start ? exponent : prb_exponent;

  always_ff @(posedge row_clk) begin
    if (prb_start) begin
      prb_exponent <= exponent;
    end
  end

  // STAGE 1: SCALED COMPONENTS
  // The exponent leaves every component within 8 bits, so the shifter is a window; -128,
  // the one code outside -127 .. 127, is taken as -127.
  logic [3:0][ACC_W-1:0]   accumulators;
  logic signed [ACC_W-1:0] shifted [4];
  logic [3:0][7:0]         scaled_next;
  logic [3:0][7:0]         scaled;
  logic [3:0]              scaled_shift;
  logic [2:0]              scaled_exponent;
  logic [4:0]              scaled_group;
  re_tag_t                 scaled_tag;
  logic                    scaled_last;
  logic                    scaled_prb_last;
  logic                    scaled_symbol_last;

  assign accumulators = {result.ant1_q, result.ant1_i, result.ant0_q, result.ant0_i};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shifted[i] = $signed(accumulators[i]) >>> {shift_amount, 1'b0};
      scaled_next[i] = (shifted[i][7:0] == 8'h80) ? 8'h81 : shifted[i][7:0];
    end
  end

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= result_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    scaled <= scaled_next;
    scaled_shift <= result.shift;
    scaled_exponent <= shift_amount;
    scaled_group <= result.group;
    scaled_tag <= result.tag;
    scaled_last <= result.group_last;
    scaled_prb_last <= result.prb_last;
    scaled_symbol_last <= result.symbol_last;
  end

  // STAGE 2: ANTENNA ENERGIES
  // The two antennas are summed in the next stage, inside its comparisons.
  logic [3:0][13:0] squares;
  logic [14:0]      antenna0_energy;
  logic [14:0]      antenna1_energy;
  logic [31:0]      energy_value;
  logic [3:0]       energy_shift;
  logic [2:0]       energy_exponent;
  logic [4:0]       energy_group;
  re_tag_t          energy_tag;
  logic             energy_last;
  logic             energy_prb_last;
  logic             energy_symbol_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      squares[i] = 14'($signed(scaled[i]) * $signed(scaled[i]));
    end
  end

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= scaled_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    antenna0_energy <= 15'(squares[0]) + 15'(squares[1]);
    antenna1_energy <= 15'(squares[2]) + 15'(squares[3]);
    energy_value <= scaled;
    energy_shift <= scaled_shift;
    energy_exponent <= scaled_exponent;
    energy_group <= scaled_group;
    energy_tag <= scaled_tag;
    energy_last <= scaled_last;
    energy_prb_last <= scaled_prb_last;
    energy_symbol_last <= scaled_symbol_last;
  end

  // STRONGEST TWO OF THE GROUP
  // A later shift replaces a kept one only when strictly stronger, so ties keep the
  // earlier shift.
  logic [15:0] energy;
  logic        above1;
  logic        above2;
  logic [19:0] total;
  logic [19:0] total_next;
  logic [15:0] energy1;
  logic [3:0]  shift1;
  logic [31:0] value1;
  logic [15:0] energy2;
  logic [3:0]  shift2;
  logic [31:0] value2;
  logic [15:0] energy1_next;
  logic [3:0]  shift1_next;
  logic [31:0] value1_next;
  logic [15:0] energy2_next;
  logic [3:0]  shift2_next;
  logic [31:0] value2_next;
  logic        group_start;

  assign energy = 16'(antenna0_energy) + 16'(antenna1_energy);
  assign group_start = energy_shift == 4'd0;
  assign above1 = group_start | (energy > energy1);
  assign above2 = (energy_shift == 4'd1) | (energy > energy2);
  assign total_next = (group_start ? 20'd0 : total) + 20'(energy);

  always_comb begin
    energy1_next = energy1;
    shift1_next = shift1;
    value1_next = value1;
    energy2_next = energy2;
    shift2_next = shift2;
    value2_next = value2;
    if (above1) begin
      energy1_next = energy;
      shift1_next = energy_shift;
      value1_next = energy_value;
      energy2_next = energy1;
      shift2_next = shift1;
      value2_next = value1;
    end else if (above2) begin
      energy2_next = energy;
      shift2_next = energy_shift;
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

  // The window holds whenever the correlator keeps to its arithmetic.
  always_ff @(posedge row_clk) begin
    if (rst_n & result_valid) begin
      for (int i = 0; i < 4; i++) begin
        assert ((shifted[i] >= -ACC_W'(128)) && (shifted[i] <= ACC_W'(127)));
      end
    end
  end

  // FINISHED GROUP
  // Held for the judge until this row finishes its next group, twelve cycles on.
  logic group_end;

  assign group_end = energy_valid & energy_last;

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
      finished_group <= energy_group;
      finished_tag <= energy_tag;
      finished_exponent <= energy_exponent;
      finished_prb_last <= energy_prb_last;
      finished_symbol_last <= energy_symbol_last;
    end
  end

endmodule
