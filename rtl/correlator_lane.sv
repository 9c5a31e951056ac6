// Correlator lane: accumulates one cyclic-shift hypothesis of its row's group over a PRB and joins the drain chain.
module correlator_lane
  import eridanus_pkg::*;
#(
  parameter int SHIFT = 0
) (
  input  logic                              clk_compute,   // row gate: input and accumulator registers
  input  logic                              clk_drain,     // row gate: output registers

  input  logic [1:0][1:0][ROT_W-1:0]        stream,        // repeater stream SHIFT mod 3: [antenna][0 = I, 1 = Q]
  input  logic [3:0]                        re,
  input  logic [1:0]                        quadrant,

  input  logic                              load,          // the accumulators hold a finished pass
  input  logic [3:0][ACC_W-1:0]             shift_in,      // from the lane to the west
  output logic [3:0][ACC_W-1:0]             result         // {ant1 Q, ant1 I, ant0 Q, ant0 I}
);

  // QUARTER TURNS PER RE
  // t = SHIFT n mod 12. The row's stream already carries rotation t mod 3, and the lane
  // adds t div 3 quarter turns to the base-sequence quadrant.
  function automatic logic [31:0] turn_table(input int shift);
    logic [31:0] table_bits;
    table_bits = '0;
    for (int n = 0; n < SHIFTS; n++) begin
      table_bits[2 * n +: 2] = 2'((shift * n % SHIFTS) / 3);
    end
    return table_bits;
  endfunction

  localparam logic [31:0] TURN = turn_table(SHIFT);

  logic [1:0] turns;                             // k = q + t div 3, multiply by (-j)^k

  assign turns = quadrant + TURN[{re, 1'b0} +: 2];

  // INPUT REGISTERS
  // (-j)^k swaps I and Q for odd k here, and the accumulators negate I for k = 2, 3 and
  // Q for k = 1, 2. The swap sits before the input registers to keep the accumulator
  // stage to one add.
  logic [ROT_W-1:0] in_ant0_i;
  logic [ROT_W-1:0] in_ant0_q;
  logic [ROT_W-1:0] in_ant1_i;
  logic [ROT_W-1:0] in_ant1_q;
  logic             in_negate_i;
  logic             in_negate_q;
  logic             in_first;

  always_ff @(posedge clk_compute) begin
    in_ant0_i <= turns[0] ? stream[0][1] : stream[0][0];
    in_ant0_q <= turns[0] ? stream[0][0] : stream[0][1];
    in_ant1_i <= turns[0] ? stream[1][1] : stream[1][0];
    in_ant1_q <= turns[0] ? stream[1][0] : stream[1][1];
    in_negate_i <= turns[1];
    in_negate_q <= turns[1] ^ turns[0];
    in_first <= re == 4'd0;
  end

  // ACCUMULATORS
  function automatic logic [ACC_W-1:0] accumulate(
    input logic [ACC_W-1:0] sum,
    input logic [ROT_W-1:0] value,
    input logic             negate,
    input logic             first
  );
    logic [ACC_W-1:0] start;
    logic [ACC_W-1:0] addend;
    start = first ? '0 : sum;
    addend = {{(ACC_W - ROT_W){value[ROT_W-1]}}, value} ^ {ACC_W{negate}};
    return start + addend + ACC_W'(negate);
  endfunction

  logic [ACC_W-1:0] acc_ant0_i;
  logic [ACC_W-1:0] acc_ant0_q;
  logic [ACC_W-1:0] acc_ant1_i;
  logic [ACC_W-1:0] acc_ant1_q;

  always_ff @(posedge clk_compute) begin
    acc_ant0_i <= accumulate(acc_ant0_i, in_ant0_i, in_negate_i, in_first);
    acc_ant0_q <= accumulate(acc_ant0_q, in_ant0_q, in_negate_q, in_first);
    acc_ant1_i <= accumulate(acc_ant1_i, in_ant1_i, in_negate_i, in_first);
    acc_ant1_q <= accumulate(acc_ant1_q, in_ant1_q, in_negate_q, in_first);
  end

  // OUTPUT REGISTERS
  logic [ACC_W-1:0] out_ant0_i;
  logic [ACC_W-1:0] out_ant0_q;
  logic [ACC_W-1:0] out_ant1_i;
  logic [ACC_W-1:0] out_ant1_q;

  always_ff @(posedge clk_drain) begin
    if (load) begin
      out_ant0_i <= acc_ant0_i;
      out_ant0_q <= acc_ant0_q;
      out_ant1_i <= acc_ant1_i;
      out_ant1_q <= acc_ant1_q;
    end else begin
      out_ant0_i <= shift_in[0];
      out_ant0_q <= shift_in[1];
      out_ant1_i <= shift_in[2];
      out_ant1_q <= shift_in[3];
    end
  end

  assign result = {out_ant1_q, out_ant1_i, out_ant0_q, out_ant0_i};

endmodule
