// Both m-sequence states 1600 positions after initialization, the start of the sequence c(n).
module soft_gold_jump (
  input  logic [30:0] c_init,
  output logic [30:0] x1,
  output logic [30:0] x2
);

  localparam int OFFSET = 1600;

  typedef logic [30:0][30:0] matrix_t;

  // Row i lists the c_init bits whose sum is x2(OFFSET + i).
  function automatic matrix_t x2_matrix();
    matrix_t window;
    logic [30:0] feedback;
    for (int i = 0; i < 31; i++) begin
      window[i] = 31'(1) << i;
    end
    for (int n = 0; n < OFFSET; n++) begin
      feedback = window[0] ^ window[1] ^ window[2] ^ window[3];
      for (int i = 0; i < 30; i++) begin
        window[i] = window[i + 1];
      end
      window[30] = feedback;
    end
    return window;
  endfunction

  function automatic logic [30:0] x1_state();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < OFFSET; n++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  localparam matrix_t X2_JUMP = x2_matrix();
  localparam logic [30:0] X1_JUMP = x1_state();

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2[i] = ^(X2_JUMP[i] & c_init);
    end
  end

  assign x1 = X1_JUMP;

endmodule
