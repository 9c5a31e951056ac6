// Reset synchronizer: the raw reset is sampled by two flops and released in the clock's own domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // No ASAP7 scan flop has an asynchronous reset, so assertion and release are both sampled.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
