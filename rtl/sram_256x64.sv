// Single-port 256x64 SRAM wrapper with the macro's clock gated by the access enable.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,                    // read or write this cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data                  // one cycle after a read, held until the next
);

  logic clk_macro;

  // An idle macro sees no clock edge. Reset and scan_en open the gate as they open every other.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_macro)
  );

  fakeram_256x64 u_macro (
    .clk     (clk_macro),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
