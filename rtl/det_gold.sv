// Pseudo-random sequence c(n) of the format 2 DMRS, eight bits per PRB.
module det_gold (
  input  logic        clk,
  input  logic        load,                      // start at c(1600) for c_init
  input  logic [30:0] c_init,
  input  logic        advance,                   // move on by eight bits, one PRB
  output logic [7:0]  bits                       // bit j is c(1600 + 8 position + j)
);

  localparam int NC = 1600;

  // JUMP OVER THE FIRST 1600 BITS
  // x1 always starts from 1, so its state at n = 1600 is a constant; x2 is linear in c_init,
  // so its state there is the sum of the columns that c_init selects.
  function automatic logic [30:0] run(input logic [30:0] state, input logic second);
    logic [30:0] value;
    logic        feedback;
    value = state;
    for (int n = 0; n < NC; n++) begin
      feedback = second ? value[0] ^ value[1] ^ value[2] ^ value[3] : value[0] ^ value[3];
      value = {feedback, value[30:1]};
    end
    return value;
  endfunction

  function automatic logic [30:0][30:0] columns();
    logic [30:0][30:0] table_columns;
    for (int i = 0; i < 31; i++) begin
      table_columns[i] = run(31'd1 << i, 1'b1);
    end
    return table_columns;
  endfunction

  localparam logic [30:0] X1_START = run(31'd1, 1'b0);
  localparam logic [30:0][30:0] X2_COLUMNS = columns();

  logic [30:0] x2_start;

  always_comb begin
    x2_start = '0;
    for (int i = 0; i < 31; i++) begin
      x2_start = x2_start ^ (c_init[i] ? X2_COLUMNS[i] : 31'd0);
    end
  end

  // EIGHT STEPS AT ONCE
  // New bit n + 31 + j depends on bits n + j to n + j + 3, all still in the state for j < 8.
  logic [30:0] x1;
  logic [30:0] x2;
  logic [7:0]  x1_new;
  logic [7:0]  x2_new;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      x1_new[j] = x1[j] ^ x1[j+3];
      x2_new[j] = x2[j] ^ x2[j+1] ^ x2[j+2] ^ x2[j+3];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (advance) begin
      x1 <= {x1_new, x1[30:8]};
      x2 <= {x2_new, x2[30:8]};
    end
  end

  assign bits = x1[7:0] ^ x2[7:0];

endmodule
