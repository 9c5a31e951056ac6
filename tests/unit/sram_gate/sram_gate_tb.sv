// Unit bench of the gated SRAM wrappers: each one beside its macro model on the free clock.
module sram_gate_tb;

  localparam int WORDS = 256;
  localparam int FILL = WORDS + 1;               // edges of the fill and the first read
  localparam int LONG_IDLE = 1000;
  localparam int ERROR_LIMIT = 1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;

  always #5 clk = ~clk;

  // GATED WRAPPERS
  logic [63:0] gated_256;
  logic [63:0] gated_128;

  sram_256x64 u_gated_256 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (gated_256)
  );

  sram_128x64 u_gated_128 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address[6:0]),
    .write_data (write_data),
    .read_data  (gated_128)
  );

  // REFERENCES ON THE FREE CLOCK
  logic [63:0] free_256;
  logic [63:0] free_128;

  fakeram_256x64 u_free_256 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (free_256)
  );

  fakeram7_128x64 u_free_128 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address[6:0]),
    .wd_in   (write_data),
    .rd_out  (free_128)
  );

  // RANDOM DRAWS
  logic [63:0] random_state;

  function automatic logic [63:0] draw();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int below(int n);
    return int'((draw() >> 32) % 64'(n));
  endfunction

  // CHECKS
  string names [4] = '{"reference", "expected", "edges", "coverage"};
  int    failures [4];

  function automatic void fail(int check, string text);
    failures[check]++;
    if (failures[check] <= 5) begin
      $display("ERROR %s: %s", names[check], text);
    end
  endfunction

  // EXPECTED BEHAVIOUR AND COUNTS AT EACH EDGE
  // Inputs never change at a rising edge, so this block sees what both macros sample.
  logic [63:0] shadow_256 [WORDS];
  logic [63:0] shadow_128 [WORDS / 2];
  logic [63:0] expected_256;
  logic [63:0] expected_128;
  int          edge_count = 0;
  int          open_edges = 0;
  int          gated_edges_256 = 0;
  int          gated_edges_128 = 0;
  int          reads = 0;
  int          writes = 0;
  int          idle_cycles = 0;
  int          idle_run = 0;
  int          longest_idle = 0;
  int          reads_after_idle = 0;
  int          reads_after_long_idle = 0;
  int          reads_after_write = 0;
  int          back_to_back = 0;
  int          scan_cycles = 0;
  int          scan_idle_cycles = 0;
  int          scan_access_cycles = 0;
  int          resets = 0;
  int          accesses_after_reset = 0;
  logic        last_write = 1'b0;
  logic        last_enable = 1'b0;
  logic        last_rst_n = 1'b1;
  logic [7:0]  last_address = '0;

  always @(posedge clk) begin
    edge_count++;
    if (enable || scan_en || !rst_n) begin
      open_edges++;
    end

    if (enable && write) begin
      shadow_256[address] <= write_data;
      shadow_128[address[6:0]] <= write_data;
    end
    if (enable && !write) begin
      expected_256 <= shadow_256[address];
      expected_128 <= shadow_128[address[6:0]];
    end

    if (edge_count > FILL) begin
      if (enable && !write) begin
        reads++;
        if (idle_run > 0) begin
          reads_after_idle++;
        end
        if (idle_run >= LONG_IDLE) begin
          reads_after_long_idle++;
        end
        if (last_enable && last_write && last_address == address) begin
          reads_after_write++;
        end
      end
      if (enable && write) begin
        writes++;
      end
      if (enable && last_enable) begin
        back_to_back++;
      end
      if (!rst_n && last_rst_n) begin
        resets++;
      end
      if (rst_n && !last_rst_n && enable) begin
        accesses_after_reset++;
      end
      if (!enable) begin
        idle_cycles++;
      end
      if (scan_en) begin
        scan_cycles++;
        if (enable) begin
          scan_access_cycles++;
        end else begin
          scan_idle_cycles++;
        end
      end
    end

    idle_run = enable ? 0 : idle_run + 1;
    if (idle_run > longest_idle && edge_count > FILL) begin
      longest_idle = idle_run;
    end
    last_enable = enable;
    last_rst_n = rst_n;
    last_write = write;
    last_address = address;
  end

  always @(posedge u_gated_256.u_macro.clk) begin
    gated_edges_256++;
  end

  always @(posedge u_gated_128.u_macro.clk) begin
    gated_edges_128++;
  end

  // STIMULUS
  int         idle_left = 0;
  int         burst_left = 0;
  int         scan_left = 0;
  int         reset_left = 0;
  logic       after_idle = 1'b0;
  logic       pending_read = 1'b0;
  logic [7:0] written_address = '0;
  logic [7:0] read_address = '0;

  function automatic int idle_length();
    case (below(32))
      0, 1, 2, 3, 4, 5, 6, 7:      return 0;
      8, 9, 10, 11, 12, 13, 14, 15: return 1 + below(3);
      16, 17, 18, 19, 20, 21, 22:  return 4 + below(40);
      23, 24, 25, 26, 27, 28:      return 50 + below(500);
      29, 30:                      return 600 + below(LONG_IDLE);
      default:                     return LONG_IDLE + below(4 * LONG_IDLE);
    endcase
  endfunction

  function automatic void read_at(logic [7:0] where);
    enable = 1'b1;
    write = 1'b0;
    address = where;
    write_data = draw();
    read_address = where;
  endfunction

  function automatic void write_at(logic [7:0] where);
    enable = 1'b1;
    write = 1'b1;
    address = where;
    write_data = draw();
    written_address = where;
  endfunction

  // Inputs for the next rising edge: the fill first, then random traffic.
  function automatic void next_inputs(int next_edge);
    if (next_edge < FILL) begin
      write_at(8'(next_edge - 1));
      return;
    end
    if (next_edge == FILL) begin
      read_at(8'd0);
      return;
    end

    // Scan enable pulses, independent of the traffic.
    if (scan_left == 0 && below(300) == 0) begin
      scan_left = (below(8) == 0) ? 40 + below(400) : 1 + below(12);
    end
    scan_en = scan_left > 0;
    if (scan_left > 0) begin
      scan_left--;
    end

    // Resets of 1 to 20 cycles. The parents hold their registered enables clear in reset, and
    // half of the resets are followed by an access in their first cycle after reset.
    if (reset_left == 0 && rst_n && below(2000) == 0) begin
      reset_left = 1 + below(20);
    end
    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
      enable = 1'b0;
      write = draw()[40];
      address = draw()[47:40];
      write_data = draw();
      if (reset_left == 0 && below(2) == 0) begin
        idle_left = 0;
        burst_left = 1 + below(8);
        after_idle = 1'b1;
      end
      return;
    end
    rst_n = 1'b1;

    if (idle_left == 0 && burst_left == 0) begin
      idle_left = idle_length();
      burst_left = 1 + below(64);
      after_idle = idle_left > 0;
    end

    // Idle: the other inputs move, and neither macro may act on them.
    if (idle_left > 0) begin
      idle_left--;
      enable = 1'b0;
      write = draw()[40];
      address = draw()[47:40];
      write_data = draw();
      return;
    end

    burst_left--;
    if (pending_read) begin
      pending_read = 1'b0;
      read_at(written_address);
    end else if (after_idle && below(2) == 0) begin
      read_at(below(4) == 0 ? written_address : draw()[47:40]);
    end else begin
      case (below(10))
        0, 1, 2, 3: read_at(draw()[47:40]);
        4, 5:       write_at(draw()[47:40]);
        6: begin
          write_at(draw()[47:40]);
          pending_read = 1'b1;
        end
        7:          read_at(written_address);
        8:          read_at(read_address);
        default:    write_at(read_address);
      endcase
    end
    after_idle = 1'b0;
  endfunction

  // COMPARISON AFTER EACH EDGE
  // The first check also covers the edges of the fill.
  int checked = 0;
  int seen_256 = 0;
  int seen_128 = 0;
  int seen_open = 0;

  function automatic void check();
    if (edge_count < FILL) begin
      return;
    end
    checked++;
    if (gated_256 !== free_256) begin
      fail(0, $sformatf("edge %0d: 256x64 gated %h, free clock %h", edge_count, gated_256, free_256));
    end
    if (gated_128 !== free_128) begin
      fail(0, $sformatf("edge %0d: 128x64 gated %h, free clock %h", edge_count, gated_128, free_128));
    end
    if (free_256 !== expected_256 || free_128 !== expected_128) begin
      fail(1, $sformatf("edge %0d: models %h %h, expected %h %h", edge_count, free_256, free_128,
                        expected_256, expected_128));
    end
    if (gated_edges_256 - seen_256 != open_edges - seen_open ||
        gated_edges_128 - seen_128 != open_edges - seen_open) begin
      fail(2, $sformatf("edge %0d: gated clocks rose %0d and %0d times since the last check, expected %0d",
                        edge_count, gated_edges_256 - seen_256, gated_edges_128 - seen_128, open_edges - seen_open));
    end
    seen_256 = gated_edges_256;
    seen_128 = gated_edges_128;
    seen_open = open_edges;
  endfunction

  // A minimum of each case, so that a short or skewed run fails rather than passes.
  function automatic void check_counts();
    if (reads < 1000 || writes < 1000 || back_to_back < 1000) begin
      fail(3, $sformatf("reads %0d, writes %0d, back to back %0d", reads, writes, back_to_back));
    end
    if (longest_idle < LONG_IDLE || reads_after_long_idle == 0 || reads_after_idle < 100) begin
      fail(3, $sformatf("longest idle %0d, reads after idle %0d, after a long idle %0d", longest_idle,
                        reads_after_idle, reads_after_long_idle));
    end
    if (reads_after_write < 100) begin
      fail(3, $sformatf("reads of the address written one cycle before %0d", reads_after_write));
    end
    if (resets < 100 || accesses_after_reset < 30) begin
      fail(3, $sformatf("resets %0d, accesses in the first cycle after a reset %0d", resets, accesses_after_reset));
    end
    if (scan_idle_cycles < 100 || scan_access_cycles < 100) begin
      fail(3, $sformatf("scan_en high in %0d idle and %0d access cycles", scan_idle_cycles, scan_access_cycles));
    end
  endfunction

  // RUN
  // The inputs change at a random point of each cycle, in either clock phase, so that a gate
  // whose latch is missing or open in the wrong phase shows an extra or early edge.
  int unsigned seed;
  int          cycles;
  int          offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    foreach (failures[i]) begin
      failures[i] = 0;
    end

    next_inputs(1);
    while (edge_count < FILL + cycles) begin
      @(posedge clk);
      offset = 1 + below(8);
      if (offset < 5) begin
        #(offset);
        next_inputs(edge_count + 1);
        @(negedge clk);
        check();
      end else begin
        @(negedge clk);
        check();
        #(offset - 4);
        next_inputs(edge_count + 1);
      end
      if (failures.sum() >= ERROR_LIMIT) begin
        $display("ERROR run stopped after %0d failures", ERROR_LIMIT);
        break;
      end
    end

    if (failures.sum() < ERROR_LIMIT) begin
      check_counts();
    end
    $display("SUMMARY checked %0d reads %0d writes %0d back_to_back %0d idle %0d longest_idle %0d", checked, reads,
             writes, back_to_back, idle_cycles, longest_idle);
    $display("SUMMARY after_idle %0d after_long_idle %0d after_write %0d scan %0d scan_idle %0d scan_access %0d",
             reads_after_idle, reads_after_long_idle, reads_after_write, scan_cycles, scan_idle_cycles,
             scan_access_cycles);
    $display("SUMMARY resets %0d after_reset %0d edges_256 %0d edges_128 %0d", resets, accesses_after_reset,
             gated_edges_256, gated_edges_128);
    foreach (failures[i]) begin
      $display("CHECK %s failures %0d", names[i], failures[i]);
    end
    if (failures.sum() > 0) begin
      $fatal(1, "sram_gate_tb: %0d failures", failures.sum());
    end
    $finish;
  end

endmodule
