// Shift-and-add multiplier for the sequence initial values, modulo 2^WIDTH.
module soft_serial_multiply #(
  parameter int MULTIPLIER_W = 11,
  parameter int WIDTH = 15
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [MULTIPLIER_W-1:0] multiplier,
  input  logic [WIDTH-1:0]        multiplicand,
  output logic                    done,          // one cycle, product valid from then on
  output logic [WIDTH-1:0]        product
);

  localparam int COUNT_W = $clog2(MULTIPLIER_W + 1);

  logic [COUNT_W-1:0]      remaining;
  logic [MULTIPLIER_W-1:0] bits;
  logic [WIDTH-1:0]        addend;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      done <= 1'b0;
    end else begin
      done <= (remaining == COUNT_W'(1));
      if (start) begin
        remaining <= COUNT_W'(MULTIPLIER_W);
      end else if (remaining != '0) begin
        remaining <= remaining - COUNT_W'(1);
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      bits <= multiplier;
      addend <= multiplicand;
      product <= '0;
    end else if (remaining != '0) begin
      bits <= bits >> 1;
      addend <= addend << 1;
      if (bits[0]) begin
        product <= product + addend;
      end
    end
  end

endmodule
