// One f or g node of the successive-cancellation tree on sign-magnitude LLRs.
module polar_lane (
  input  logic       g_node,                     // 1: g node, 0: f node
  input  logic       beta,                       // partial sum of the left child, g node only
  input  logic       a_sign,
  input  logic [5:0] a_magnitude,
  input  logic       b_sign,
  input  logic [5:0] b_magnitude,
  output logic       sign,
  output logic [5:0] magnitude                   // saturated to 63
);

  logic       a_term_sign;                       // sign of the a term as the g node adds it
  logic [6:0] sum;
  logic [6:0] b_minus_a;                         // bit 6 is the borrow
  logic [5:0] a_minus_b;

  assign a_term_sign = a_sign ^ beta;
  assign sum = {1'b0, a_magnitude} + {1'b0, b_magnitude};
  assign b_minus_a = {1'b0, b_magnitude} - {1'b0, a_magnitude};
  assign a_minus_b = a_magnitude - b_magnitude;

  always_comb begin
    if (!g_node) begin
      sign = a_sign ^ b_sign;
      magnitude = b_minus_a[6] ? b_magnitude : a_magnitude;
    end else if (a_term_sign == b_sign) begin
      sign = b_sign;
      magnitude = sum[6] ? 6'd63 : sum[5:0];
    end else if (!b_minus_a[6]) begin
      sign = b_sign;
      magnitude = b_minus_a[5:0];
    end else begin
      sign = a_term_sign;
      magnitude = a_minus_b;
    end
  end

endmodule
