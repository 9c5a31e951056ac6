// Advances both m-sequences of the 3GPP pseudo-random sequence by a fixed number of positions.
module soft_gold_step #(
  parameter int STEPS = 8,
  parameter int BITS = STEPS                     // sequence bits brought out, at most STEPS
) (
  input  logic [30:0]      x1,                   // bit 0 is the oldest position
  input  logic [30:0]      x2,
  output logic [30:0]      x1_next,
  output logic [30:0]      x2_next,
  output logic [BITS-1:0]  bits                  // c(n) .. c(n + BITS - 1), c(n) in bit 0
);

  logic [STEPS+30:0] run1;
  logic [STEPS+30:0] run2;

  always_comb begin
    run1 = '0;
    run2 = '0;
    run1[30:0] = x1;
    run2[30:0] = x2;
    for (int n = 0; n < STEPS; n++) begin
      run1[n + 31] = run1[n + 3] ^ run1[n];
      run2[n + 31] = run2[n + 3] ^ run2[n + 2] ^ run2[n + 1] ^ run2[n];
    end
  end

  assign x1_next = run1[STEPS+30:STEPS];
  assign x2_next = run2[STEPS+30:STEPS];
  assign bits = run1[BITS-1:0] ^ run2[BITS-1:0];

endmodule
