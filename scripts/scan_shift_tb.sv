// Shifts a random pattern through every scan chain of a stitched eridanus netlist, each chain on its own clock.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int PATTERN = 128;                  // random bits checked at the end of each chain
  localparam real HALF_PERIOD_NS = 5.0;          // 100 MHz shift on both clocks

  // DESIGN
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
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
    .rst_n          (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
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
    .ring_rst_n     (1'b0),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid)
  );

  // EXPECTED CHAINS
  // One word a chain: bit 31 set where the chain inverts from scan_in to scan_out, the length below it.
  logic [31:0] chain_word [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];

  // RESULTS
  bit history [CHAINS][$];
  int first_known [CHAINS];
  int wrong_bits [CHAINS];
  int first_wrong [CHAINS];
  int failed_chains;

  // Every flop starts unknown, so a chain shows its first known bit exactly `length` edges
  // after the first bit went in, and the pattern follows it bit for bit.
  task automatic check_output(input int chain, input int edges, input logic value);
    if (first_known[chain] < 0 && !$isunknown(value)) begin
      first_known[chain] = edges;
    end
    if (edges >= length[chain] && edges < length[chain] + PATTERN) begin
      if (value !== (history[chain][edges - length[chain]] ^ inverted[chain])) begin
        if (wrong_bits[chain] == 0) begin
          first_wrong[chain] = edges - length[chain];
        end
        wrong_bits[chain]++;
      end
    end
  endtask

  task automatic shift(input int first, input int last, input bit ring);
    int longest = 0;
    for (int chain = first; chain <= last; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    for (int edges = 0; edges < longest + PATTERN; edges++) begin
      for (int chain = first; chain <= last; chain++) begin
        bit value = 1'($urandom);
        check_output(chain, edges, scan_out[chain]);
        history[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(HALF_PERIOD_NS);
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(HALF_PERIOD_NS);
      ring_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  function automatic void summarize(input int chain);
    string polarity = inverted[chain] ? "inverted" : "same polarity";
    if (first_known[chain] == length[chain] && wrong_bits[chain] == 0) begin
      $display("chain %0d: PASS, %0d flops, %s, first known bit after %0d edges, %0d pattern bits right",
               chain, length[chain], polarity, first_known[chain], PATTERN);
    end else begin
      $display("chain %0d: FAIL, %0d flops, %s, first known bit after %0d edges, %0d of %0d pattern bits wrong from bit %0d",
               chain, length[chain], polarity, first_known[chain], wrong_bits[chain], PATTERN, first_wrong[chain]);
      failed_chains++;
    end
  endfunction

  // SEQUENCE
  initial begin
    string chains_file;
    int unsigned seed;
    seed = 1;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE with the expected chains");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(chains_file, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain])) begin
        $fatal(1, "%s has no length for chain %0d", chains_file, chain);
      end
      length[chain] = int'(chain_word[chain][30:0]);
      inverted[chain] = chain_word[chain][31];
      first_known[chain] = -1;
      first_wrong[chain] = -1;
    end

    // Core chains shift on clk alone and the ring chain on ring_clk alone, so a flop of
    // the wrong domain stops its chain.
    shift(0, RING_CHAIN - 1, 1'b0);
    shift(RING_CHAIN, RING_CHAIN, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      summarize(chain);
    end
    if (failed_chains == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
