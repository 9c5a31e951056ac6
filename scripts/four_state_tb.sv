// Resets eridanus from an unknown or random start and checks that no control output is unknown afterwards.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.3391;          // 1474.56 MHz
  localparam real RING_HALF_NS = 5.0;            // 100 MHz
  localparam int OUTPUTS = 7;                    // five in the clk domain, two in the ring_clk domain

  // RUN SETTINGS
  int reset_cycles = 16;                         // cycles of each clock with both resets low
  int cycles_before = 0;                         // clk cycles with the resets high before they are asserted
  int cycles_after = 200;                        // clk cycles checked after the release

  // CLOCKS
  // Both clocks run from the start, the ring clock at an odd offset so that its edges drift against clk.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic        rst_n;
  logic        ring_rst_n;
  logic [15:0] scan_out;
  logic        s_re_tready;
  logic        s_llr_tready;
  logic [63:0] m_fwd_tdata;
  logic [23:0] m_fwd_tuser;
  logic        m_fwd_tlast;
  logic        m_fwd_tvalid;
  logic [63:0] m_rpt_tdata;
  logic        m_rpt_tlast;
  logic        m_rpt_tvalid;
  logic [7:0]  ring_out;
  logic        ring_out_valid;

  eridanus dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s_re_tdata     (64'd0),
    .s_re_tuser     (24'd0),
    .s_re_tlast     (1'b0),
    .s_re_tvalid    (1'b0),
    .s_re_tready    (s_re_tready),
    .s_llr_tdata    (64'd0),
    .s_llr_tlast    (1'b0),
    .s_llr_tvalid   (1'b0),
    .s_llr_tready   (s_llr_tready),
    .m_fwd_tdata    (m_fwd_tdata),
    .m_fwd_tuser    (m_fwd_tuser),
    .m_fwd_tlast    (m_fwd_tlast),
    .m_fwd_tvalid   (m_fwd_tvalid),
    .m_rpt_tdata    (m_rpt_tdata),
    .m_rpt_tlast    (m_rpt_tlast),
    .m_rpt_tvalid   (m_rpt_tvalid),
    .m_rpt_tready   (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid)
  );

  // CHECKS
  // With no traffic and detection off, every valid stays low after reset. An output counts as
  // wrong where it is unknown, or where a valid is high.
  string name [OUTPUTS] = '{"s_re_tready", "s_llr_tready", "m_fwd_tvalid", "m_rpt_tvalid", "m_rpt_tlast",
                            "ring_out_valid", "ring_out"};
  int    samples [OUTPUTS];
  int    wrong [OUTPUTS];
  real   first_wrong_ns [OUTPUTS];
  bit    checking = 1'b0;

  function automatic void sample(input int index, input bit is_wrong);
    samples[index]++;
    if (is_wrong) begin
      if (wrong[index] == 0) begin
        first_wrong_ns[index] = $realtime;
      end
      wrong[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample(0, $isunknown(s_re_tready));
      sample(1, $isunknown(s_llr_tready));
      sample(2, m_fwd_tvalid !== 1'b0);
      sample(3, m_rpt_tvalid !== 1'b0);
      sample(4, $isunknown(m_rpt_tlast));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample(5, ring_out_valid !== 1'b0);
      if (ring_out_valid === 1'b1) begin
        sample(6, $isunknown(ring_out));
      end
    end
  end

  // SEQUENCE
  initial begin
    int failures;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("cycles_before=%d", cycles_before));
    void'($value$plusargs("cycles_after=%d", cycles_after));
    rst_n = (cycles_before > 0);
    ring_rst_n = (cycles_before > 0);
    #0.1;
    $display("outputs at the start: s_re_tready %b, s_llr_tready %b, m_fwd_tvalid %b, m_rpt_tvalid %b, ring_out_valid %b",
             s_re_tready, s_llr_tready, m_fwd_tvalid, m_rpt_tvalid, ring_out_valid);

    repeat (cycles_before) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      repeat (reset_cycles) @(posedge clk);
      repeat (reset_cycles) @(posedge ring_clk);
    join
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets low for %0d cycles of each clock after %0d free clk cycles, released at %0.1f ns",
             reset_cycles, cycles_before, $realtime);

    checking = 1'b1;
    repeat (cycles_after) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (wrong[index] == 0) begin
        $display("%s: PASS, right in %0d samples", name[index], samples[index]);
      end else begin
        $display("%s: FAIL, wrong in %0d of %0d samples from %0.1f ns", name[index], wrong[index], samples[index],
                 first_wrong_ns[index]);
        failures++;
      end
    end
    if (s_re_tready !== 1'b1 || s_llr_tready !== 1'b1) begin
      $display("ready: FAIL, s_re_tready %b and s_llr_tready %b at the end, not both high", s_re_tready, s_llr_tready);
      failures++;
    end else begin
      $display("ready: PASS, both high at the end");
    end
    if (failures == 0) begin
      $display("four-state: PASS");
    end else begin
      $error("four-state: FAIL, %0d checks", failures);
    end
    $finish;
  end

endmodule
