// Unit bench of the register ring: four nodes on one ring, driven by a ring master model.
`timescale 1ns/1ps
module ring_tb;
  import eridanus_pkg::*;

  localparam int NODES = 4;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_ANSWER = 2'b11;
  localparam logic [1:0] ST_OK = 2'b00;
  localparam logic [1:0] ST_RESET = 2'b01;
  localparam logic [1:0] ST_BUSY = 2'b10;
  localparam logic [1:0] ST_UNMAPPED = 2'b11;
  localparam logic [31:0] IDENTITY = 32'h4552_4931;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  ring_phase = 1.234;
  real  core_half = 0.3391;
  real  core_period = 0.6782;
  bit   fast_core;

  initial begin
    if ($value$plusargs("ring_phase=%f", ring_phase)) begin end
    #(ring_phase);
    forever #5 ring_clk = ~ring_clk;
  end

  // A slow core clock (+core_period_ns=100) makes the ring node wait for the core. The core
  // reset sweeps use fixed delays and run only at the core's own rate. The ring reset sweep
  // runs only with clk at 200 MHz or faster, the range in which a reset in mid-access is safe.
  bit   ring_reset_range;

  initial begin
    if ($value$plusargs("core_period_ns=%f", core_period)) begin end
    core_half = core_period / 2.0;
    fast_core = core_period < 5.0;
    ring_reset_range = core_period <= 5.0;
    forever #(core_half) clk = ~clk;
  end

  // DEVICES
  logic [NODES-1:0] core_rst_raw;
  logic [NODES-1:0] ring_rst_raw;
  logic [NODES-1:0] core_rst_sync;
  logic [NODES-1:0] ring_rst_sync;
  logic [7:0]       link [NODES+1];
  logic             link_valid [NODES+1];
  cfg_t             cfg [NODES];
  status_t          status [NODES];
  logic [31:0]      error_pulses [NODES];

  logic [31:0]      node_pulses [NODES];
  logic [31:0]      clear_pulse = 32'h0;           // node 2 only, see the error word test
  bit               pulse_on_clear = 1'b0;

  for (genvar k = 0; k < NODES; k++) begin : g_node
    assign node_pulses[k] = (k == 2) ? (error_pulses[k] | clear_pulse) : error_pulses[k];
    reset_sync u_core_reset (.clk(clk), .rst_n_raw(core_rst_raw[k]), .rst_n(core_rst_sync[k]));
    reset_sync u_ring_reset (.clk(ring_clk), .rst_n_raw(ring_rst_raw[k]), .rst_n(ring_rst_sync[k]));
    register_ring u_ring (
      .clk            (clk),
      .rst_n          (core_rst_sync[k]),
      .scan_en        (1'b0),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_sync[k]),
      .ring_in        (link[k]),
      .ring_in_valid  (link_valid[k]),
      .ring_out       (link[k+1]),
      .ring_out_valid (link_valid[k+1]),
      .cfg            (cfg[k]),
      .status         (status[k]),
      .error_pulses   (node_pulses[k])
    );
  end

  // RING MASTER OUTPUT
  logic [7:0] master_byte = 8'h00;
  logic       master_valid = 1'b0;
  assign link[0] = master_byte;
  assign link_valid[0] = master_valid;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok) fail(text);
  endtask

  // Inputs change at falling edges, half a cycle ahead of the rising edge that takes them.
  task automatic send_frame(input logic [47:0] frame);
    if (ring_clk) @(negedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      master_byte <= frame[8*i +: 8];
      master_valid <= 1'b1;
      @(negedge ring_clk);
    end
    master_valid <= 1'b0;
  endtask

  function automatic logic [47:0] request_frame(input logic [1:0] op, input logic [3:0] hop,
                                                input logic [7:0] address, input logic [31:0] data);
    return {data, address, op, 2'b00, hop};
  endfunction

  // RING MASTER INPUT
  logic [47:0] received [$];
  longint      received_at [$];
  int          truncated = 0;
  logic [47:0] assembling;
  int          assembled = 0;
  longint      ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  always @(negedge ring_clk) begin
    if (link_valid[NODES]) begin
      assembling[8*assembled +: 8] = link[NODES];
      assembled++;
      if (assembled == 6) begin
        received.push_back(assembling);
        received_at.push_back(ring_cycle);
        assembled = 0;
      end
    end else if (assembled != 0) begin
      truncated++;
      assembled = 0;
    end
  end

  task automatic wait_frame(input int limit, output bit found, output logic [47:0] frame);
    found = 1'b0;
    frame = '0;
    for (int i = 0; i < limit && received.size() == 0; i++) begin
      @(negedge ring_clk);
    end
    if (received.size() != 0) begin
      found = 1'b1;
      frame = received.pop_front();
      void'(received_at.pop_front());
    end
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // One access: send, wait for the answer, check its header and address.
  task automatic access(input int node, input logic [1:0] op, input logic [7:0] address,
                        input logic [31:0] data, output bit found, output logic [1:0] status_code,
                        output logic [31:0] answer_data, input int limit = 200);
    logic [47:0] frame;
    send_frame(request_frame(op, 4'(node), address, data));
    wait_frame(limit, found, frame);
    status_code = frame[5:4];
    answer_data = frame[47:16];
    if (found) begin
      check(frame[7:6] == OP_ANSWER && frame[3:0] == 4'd0, $sformatf("node %0d: answer header %h", node, frame[7:0]));
      check(frame[15:8] == address, $sformatf("node %0d: answer address %h, sent %h", node, frame[15:8], address));
    end
  endtask

  task automatic expect_read(input int node, input logic [7:0] address, input logic [31:0] value,
                             input logic [1:0] code = ST_OK);
    bit found;
    logic [1:0] status_code;
    logic [31:0] answer_data;
    access(node, OP_READ, address, 32'h0, found, status_code, answer_data);
    check(found, $sformatf("node %0d: no answer to read %h", node, address));
    check(status_code == code, $sformatf("node %0d: read %h status %0d, expected %0d", node, address, status_code, code));
    check(answer_data == value, $sformatf("node %0d: read %h gave %h, expected %h", node, address, answer_data, value));
    quiet(2);
  endtask

  task automatic expect_write(input int node, input logic [7:0] address, input logic [31:0] value,
                              input logic [1:0] code = ST_OK);
    bit found;
    logic [1:0] status_code;
    logic [31:0] answer_data;
    access(node, OP_WRITE, address, value, found, status_code, answer_data);
    check(found, $sformatf("node %0d: no answer to write %h", node, address));
    check(status_code == code, $sformatf("node %0d: write %h status %0d, expected %0d", node, address, status_code, code));
    check(answer_data == value, $sformatf("node %0d: write %h echoed %h, expected %h", node, address, answer_data, value));
    quiet(2);
  endtask

  function automatic logic [31:0] default_word(input int word);
    case (word)
      CFG_CARRIER: return 32'h0000_0111;
      CFG_REGION: return 32'h0000_0110;
      7: return 32'h0000_7C80;
      8: return 32'h0000_046A;
      9: return 32'h0000_0002;
      11: return 32'h0000_E80B;
      default: return 32'h0;
    endcase
  endfunction

  // SHADOW OF EVERY NODE'S CONFIGURATION
  logic [31:0] shadow [NODES][CFG_WORDS];
  int          accesses [NODES];

  task automatic shadow_defaults(input int node);
    for (int w = 0; w < CFG_WORDS; w++) shadow[node][w] = default_word(w);
  endtask

  task automatic check_ports(input string where);
    for (int k = 0; k < NODES; k++) begin
      for (int w = 0; w < CFG_WORDS; w++) begin
        check(cfg[k][w] == shadow[k][w], $sformatf("%s: node %0d cfg[%0d] is %h, expected %h", where, k, w, cfg[k][w], shadow[k][w]));
      end
    end
  endtask

  task automatic write_word(input int node, input int word, input logic [31:0] value);
    expect_write(node, 8'(word), value);
    shadow[node][word] = value;
    accesses[node]++;
  endtask

  // Brings a node's earlier access count to the wanted parity with harmless reads.
  task automatic set_parity(input int node, input int parity);
    while ((accesses[node] % 2) != parity) begin
      expect_read(node, 8'h21, IDENTITY);
      accesses[node]++;
    end
  endtask

  task automatic release_core_reset(input int node);
    @(negedge clk);
    core_rst_raw[node] <= 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // FIRST-CYCLE MONITORS
  int core_first_cycle_starts = 0;
  int ring_first_cycle_frames = 0;
  logic [NODES-1:0] core_rst_previous = '0;
  logic [NODES-1:0] ring_rst_previous = '0;

  always @(negedge clk) begin
    core_rst_previous <= core_rst_sync;
    if (!core_rst_previous[1] && core_rst_sync[1] && g_node[1].u_ring.u_config.start) begin
      core_first_cycle_starts++;
    end
  end

  always @(negedge ring_clk) begin
    ring_rst_previous <= ring_rst_sync;
    for (int k = 0; k < NODES; k++) begin
      if (!ring_rst_previous[k] && ring_rst_sync[k] && link_valid[k]) begin
        ring_first_cycle_frames++;
      end
    end
  end

  // A pulse in the very cycle in which node 2 clears its error word.
  always @(negedge clk) begin
    if (pulse_on_clear && g_node[2].u_ring.u_config.clear != 32'h0) begin
      clear_pulse <= 32'h0000_0200;
      pulse_on_clear <= 1'b0;
    end else begin
      clear_pulse <= 32'h0;
    end
  end

  // The status that node 1's core gave as its acknowledge rose, which a later reset must not change.
  logic [1:0] core_answer_status;
  logic       core_acknowledge_previous = 1'b0;

  always @(negedge clk) begin
    if (g_node[1].u_ring.u_config.acknowledge && !core_acknowledge_previous) begin
      core_answer_status <= g_node[1].u_ring.u_config.answer_status;
    end
    core_acknowledge_previous <= g_node[1].u_ring.u_config.acknowledge;
  end

  // OUTPUTS DURING AND AFTER RESET
  // ring_out_valid must be low in every cycle that follows an edge at which the ring reset
  // was asserted, and no valid bit may be unknown once the power-up reset is over.
  bit               powered = 0;
  logic [NODES-1:0] ring_rst_taken = '0;

  always @(negedge ring_clk) begin
    for (int k = 0; k < NODES; k++) begin
      if (powered) begin
        check(!$isunknown(link_valid[k + 1]), $sformatf("node %0d: ring_out_valid unknown", k));
        check(ring_rst_taken[k] || !link_valid[k + 1], $sformatf("node %0d: ring_out_valid high in ring reset", k));
      end
    end
    ring_rst_taken <= ring_rst_sync;
  end

  // TESTS
  bit          found;
  logic [1:0]  status_code;
  logic [31:0] answer_data;
  logic [47:0] frame;
  int          seed = 1;
  int          dropped_before_write = 0;
  int          dropped_after_write = 0;
  int          pulse_before = 0;
  int          busy_behind = 0;
  int          pulse_during = 0;
  int          pulse_after = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    core_rst_raw = '0;
    ring_rst_raw = '0;
    for (int k = 0; k < NODES; k++) begin
      error_pulses[k] = 32'h0;
      for (int w = 0; w < STATUS_WORDS; w++) status[k][w] = $urandom();
      shadow_defaults(k);
      accesses[k] = 0;
    end

    // Power-up: both resets together, then release.
    repeat (8) @(negedge ring_clk);
    repeat (4) @(negedge clk);
    core_rst_raw <= '1;
    ring_rst_raw <= '1;
    quiet(6);
    repeat (4) @(negedge clk);
    powered = 1;
    check_ports("after power-up");

    // ---- identity, defaults, status words
    for (int k = 0; k < NODES; k++) begin
      expect_read(k, 8'h21, IDENTITY);
      for (int w = 0; w < CFG_WORDS; w++) expect_read(k, 8'(w), default_word(w));
      for (int w = 0; w < STATUS_WORDS; w++) expect_read(k, 8'(8'h10 + w), status[k][w]);
      expect_read(k, 8'h20, 32'h0);
      accesses[k] += 34;
    end

    // ---- writes and reads on every node
    for (int k = 0; k < NODES; k++) begin
      for (int w = 0; w < CFG_WORDS; w++) write_word(k, w, $urandom());
    end
    check_ports("after writes");
    for (int k = 0; k < NODES; k++) begin
      for (int w = 0; w < CFG_WORDS; w++) expect_read(k, 8'(w), shadow[k][w]);
      accesses[k] += CFG_WORDS;
    end

    // ---- cycles per access, by hop
    for (int k = 0; k < NODES; k++) begin
      longint begin_cycle;
      begin_cycle = ring_cycle;
      send_frame(request_frame(OP_READ, 4'(k), 8'h21, 32'h0));
      while (received.size() == 0) @(negedge ring_clk);
      $display("FIGURE ring_access_cycles_hop%0d %0d", k, received_at[0] - begin_cycle + 1);
      void'(received.pop_front());
      void'(received_at.pop_front());
      accesses[k]++;
      quiet(2);
    end

    // ---- unmapped and read-only addresses
    for (int k = 0; k < NODES; k++) begin
      expect_read(k, 8'h22, 32'h0, ST_UNMAPPED);
      expect_read(k, 8'hFF, 32'h0, ST_UNMAPPED);
      expect_write(k, 8'h10, 32'h1234_5678, ST_UNMAPPED);
      expect_write(k, 8'h21, 32'h8765_4321, ST_UNMAPPED);
      expect_write(k, 8'h40, 32'hDEAD_BEEF, ST_UNMAPPED);
      expect_read(k, 8'h10, status[k][0]);
      expect_read(k, 8'h21, IDENTITY);
      accesses[k] += 7;
    end
    check_ports("after unmapped accesses");

    // ---- error word: sticky, write one to clear, a pulse during a clear is kept
    @(negedge clk);
    error_pulses[2] <= 32'h8000_0005;
    @(negedge clk);
    error_pulses[2] <= 32'h0;
    expect_read(2, 8'h20, 32'h8000_0005);
    expect_read(1, 8'h20, 32'h0);
    expect_write(2, 8'h20, 32'h0000_0004);
    expect_read(2, 8'h20, 32'h8000_0001);
    @(negedge clk);
    error_pulses[2] <= 32'h0000_0100;
    expect_write(2, 8'h20, 32'hFFFF_FFFF);
    @(negedge clk);
    error_pulses[2] <= 32'h0;
    expect_read(2, 8'h20, 32'h0000_0100);
    expect_write(2, 8'h20, 32'h0000_0100);
    expect_read(2, 8'h20, 32'h0);
    pulse_on_clear = 1'b1;
    expect_write(2, 8'h20, 32'h0000_0200);
    check(!pulse_on_clear, "no pulse was given in the cycle of the clear");
    expect_read(2, 8'h20, 32'h0000_0200);
    expect_write(2, 8'h20, 32'h0000_0200);
    accesses[2] += 10;
    accesses[1] += 1;

    // ---- frames that no node takes
    send_frame(request_frame(OP_READ, 4'd6, 8'h21, 32'h0));
    wait_frame(100, found, frame);
    check(found && frame == request_frame(OP_READ, 4'd2, 8'h21, 32'h0), $sformatf("hop 6 request came back as %h", frame));
    send_frame(request_frame(OP_WRITE, 4'd15, 8'h03, 32'hCAFE_0000));
    wait_frame(100, found, frame);
    check(found && frame == request_frame(OP_WRITE, 4'd11, 8'h03, 32'hCAFE_0000), $sformatf("hop 15 request came back as %h", frame));
    send_frame(48'h0123_4567_89E0);
    wait_frame(100, found, frame);
    check(found && frame == 48'h0123_4567_89E0, $sformatf("answer frame came back as %h", frame));
    send_frame(48'h0123_4567_8900);
    wait_frame(100, found, frame);
    check(found && frame == 48'h0123_4567_8900, $sformatf("op 00 frame came back as %h", frame));
    quiet(4);
    check_ports("after passing frames");

    // ---- a short frame is dropped by the node it is for and passed on by the others
    for (int i = 0; i < 3; i++) begin
      master_byte <= request_frame(OP_WRITE, 4'd1, 8'h04, 32'h0)[8*i +: 8];
      master_valid <= 1'b1;
      @(negedge ring_clk);
    end
    master_valid <= 1'b0;
    quiet(40);
    check(received.size() == 0, "a short frame was answered");
    check(truncated == 0, "a short frame for node 1 reached the master");
    for (int i = 0; i < 4; i++) begin
      master_byte <= request_frame(OP_WRITE, 4'd5, 8'h04, 32'h0)[8*i +: 8];
      master_valid <= 1'b1;
      @(negedge ring_clk);
    end
    master_valid <= 1'b0;
    quiet(40);
    check(received.size() == 0 && truncated == 1, $sformatf("short frame for no node: %0d frames, %0d short", received.size(), truncated));
    truncated = 0;
    check_ports("after short frames");

    // ---- a second request while the first is open is answered busy, a third is dropped
    send_frame(request_frame(OP_WRITE, 4'd2, 8'h07, 32'h0707_0707));
    quiet(1);
    send_frame(request_frame(OP_WRITE, 4'd2, 8'h08, 32'h0808_0808));
    quiet(1);
    send_frame(request_frame(OP_WRITE, 4'd2, 8'h09, 32'h0909_0909));
    shadow[2][7] = 32'h0707_0707;
    // Both answers are waiting when the line falls idle, and the access's goes first. With a
    // slow core the busy answer is ready alone and leaves first.
    begin
      logic [47:0] access_answer;
      logic [47:0] busy_answer;
      logic [47:0] first;
      access_answer = {32'h0707_0707, 8'h07, OP_ANSWER, ST_OK, 4'h0};
      busy_answer = {32'h0, 8'h08, OP_ANSWER, ST_BUSY, 4'h0};
      wait_frame(200, found, first);
      wait_frame(200, found, frame);
      if (fast_core) begin
        check(first == access_answer && frame == busy_answer, $sformatf("busy test: answers %h, %h", first, frame));
      end else begin
        check((first == access_answer && frame == busy_answer) || (first == busy_answer && frame == access_answer),
              $sformatf("busy test: answers %h, %h", first, frame));
      end
    end
    wait_frame(100, found, frame);
    check(!found, $sformatf("busy test: third answer %h", frame));
    accesses[2]++;
    quiet(4);
    check_ports("after busy");

    // ---- a frame that meets a node's own answer is dropped whole
    send_frame(request_frame(OP_READ, 4'd0, 8'h21, 32'h0));
    while (!(link_valid[1] && link[1] == {OP_ANSWER, ST_OK, 4'h0})) @(negedge ring_clk);
    send_frame(request_frame(OP_WRITE, 4'd3, 8'h0A, 32'hAAAA_AAAA));
    wait_frame(100, found, frame);
    check(found && frame == {IDENTITY, 8'h21, OP_ANSWER, ST_OK, 4'h0}, $sformatf("own answer %h", frame));
    wait_frame(100, found, frame);
    check(!found && truncated == 0, $sformatf("the frame that met an own answer left %0d frames, %0d short", found, truncated));
    truncated = 0;
    accesses[0]++;

    // ---- an own answer waits for a frame passing through
    send_frame(request_frame(OP_READ, 4'd0, 8'h21, 32'h0));
    quiet(1);
    send_frame(request_frame(OP_READ, 4'd3, 8'h20, 32'h0));
    wait_frame(100, found, frame);
    check(found && frame == {IDENTITY, 8'h21, OP_ANSWER, ST_OK, 4'h0}, $sformatf("waiting answer %h", frame));
    wait_frame(100, found, frame);
    check(found && frame == {32'h0, 8'h20, OP_ANSWER, ST_OK, 4'h0}, $sformatf("passing frame's answer %h", frame));
    check(truncated == 0, "a waiting answer cut a passing frame");
    truncated = 0;
    accesses[0]++;
    accesses[3]++;
    quiet(4);

    // ---- a frame under way when a ring reset ends is ignored, and so is one joined to it
    @(negedge ring_clk);
    ring_rst_raw[0] <= 1'b0;
    quiet(4);
    ring_rst_raw[0] <= 1'b1;
    send_frame(request_frame(OP_WRITE, 4'd0, 8'h0D, 32'h2211_0E80));
    send_frame(request_frame(OP_READ, 4'd0, 8'h21, 32'h0));
    wait_frame(100, found, frame);
    check(!found && truncated == 0, $sformatf("frames across a reset release: %h", frame));
    truncated = 0;
    expect_read(0, 8'h0E, shadow[0][14]);
    expect_read(0, 8'h0D, shadow[0][13]);
    accesses[0] += 2;
    quiet(4);
    check_ports("after the dropped frame");

    // ---- core reset alone
    if (fast_core) begin
    for (int parity = 0; parity < 2; parity++) begin
      set_parity(1, parity);
      write_word(1, CFG_CTRL, 32'h1);
      write_word(1, 5, 32'h5555_0000 + parity);

      // Reset held over a whole access: error answer, defaults, neighbours untouched.
      @(negedge clk);
      core_rst_raw[1] <= 1'b0;
      error_pulses[1] <= 32'h1;
      @(negedge clk);
      error_pulses[1] <= 32'h0;
      access(1, OP_WRITE, 8'h05, 32'h0BAD_0BAD, found, status_code, answer_data);
      check(found && status_code == ST_RESET && answer_data == 32'h0, $sformatf("write in core reset: %0d %0d %h", found, status_code, answer_data));
      quiet(2);
      access(1, OP_READ, 8'h21, 32'h0, found, status_code, answer_data);
      check(found && status_code == ST_RESET && answer_data == 32'h0, "read in core reset");
      quiet(2);
      expect_read(2, 8'h21, IDENTITY);
      expect_write(3, 8'h0B, 32'h0B0B_0000 + parity);
      shadow[3][11] = 32'h0B0B_0000 + parity;
      shadow_defaults(1);
      check_ports("during core reset of node 1");
      release_core_reset(1);
      expect_read(1, 8'h00, 32'h0);
      expect_read(1, 8'h05, 32'h0);
      expect_read(1, 8'h20, 32'h0);
      check_ports("after core reset of node 1");
      accesses[1] += 5;
      accesses[2]++;
      accesses[3]++;
    end

    // Release swept across the request's arrival: an error old_value it, a normal access after.
    begin
      int errors_seen;
      int oks_seen;
      bit ok_after_error;
      errors_seen = 0;
      oks_seen = 0;
      ok_after_error = 0;
      for (int step = 0; step < 90; step++) begin
        logic [31:0] value;
        value = 32'hA000_0000 + step;
        set_parity(1, step % 2);
        @(negedge clk);
        core_rst_raw[1] <= 1'b0;
        repeat (4) @(negedge clk);
        @(negedge ring_clk);
        fork
          send_frame(request_frame(OP_WRITE, 4'd1, 8'h06, value));
          begin
            #(40.0 + 0.6782 * step);
            core_rst_raw[1] <= 1'b1;
          end
        join
        wait_frame(200, found, frame);
        shadow_defaults(1);
        check(found, "no answer in the release sweep");
        if (frame[5:4] == ST_OK) begin
          oks_seen++;
          if (errors_seen != 0) ok_after_error = 1;
          shadow[1][6] = value;
          check(frame[47:16] == value, "release sweep: echo");
        end else begin
          check(frame[5:4] == ST_RESET && frame[47:16] == 32'h0, $sformatf("release sweep: answer %h", frame));
          errors_seen++;
        end
        accesses[1]++;
        quiet(3);
        check_ports($sformatf("release sweep step %0d", step));
        expect_read(1, 8'h06, shadow[1][6]);
        accesses[1]++;
      end
      $display("core reset release sweep: %0d error answers after %0d normal ones; %0d requests started in the first core cycle after reset",
               errors_seen, oks_seen, core_first_cycle_starts);
      check(errors_seen > 0 && oks_seen > 0 && !ok_after_error, "release sweep outcome is not monotonic");
      check(core_first_cycle_starts > 0, "no request started in the first cycle after core reset");
    end

    // Short reset pulse swept across the access: exactly one answer, an error leaves defaults.
    for (int step = 0; step < 40; step++) begin
      logic [31:0] value;
      value = 32'hB000_0000 + step;
      set_parity(1, step % 2);
      write_word(1, CFG_CTRL, 32'h1);
      @(negedge ring_clk);
      fork
        send_frame(request_frame(OP_WRITE, 4'd1, 8'h06, value));
        begin
          #(30.0 + 2.5 * step);
          core_rst_raw[1] <= 1'b0;
          #(15.0);
          core_rst_raw[1] <= 1'b1;
        end
      join
      wait_frame(200, found, frame);
      check(found && frame[15:8] == 8'h06, $sformatf("pulse sweep step %0d: no answer", step));
      check(frame[5:4] == core_answer_status, $sformatf("pulse sweep step %0d: status %0d, given %0d", step, frame[5:4], core_answer_status));
      check(frame[5:4] == ST_OK || (frame[5:4] == ST_RESET && frame[47:16] == 32'h0),
            $sformatf("pulse sweep step %0d: answer %h", step, frame));
      if (frame[5:4] == ST_OK && cfg[1][6] == value) pulse_before++;
      else if (frame[5:4] == ST_OK) pulse_after++;
      else pulse_during++;
      check(cfg[1][6] == 32'h0 || (frame[5:4] == ST_OK && cfg[1][6] == value),
            $sformatf("pulse sweep step %0d: word %h after answer %h", step, cfg[1][6], frame));
      wait_frame(30, found, frame);
      check(!found, "pulse sweep: a second answer");
      quiet(10);
      shadow_defaults(1);
      shadow[1][6] = cfg[1][6];
      check_ports($sformatf("pulse sweep step %0d", step));
      expect_read(1, 8'h00, 32'h0);
      accesses[1] += 2;
    end

    $display("core reset pulse sweep: %0d before the request, %0d during it, %0d after the write", pulse_before, pulse_during, pulse_after);
    check(pulse_before > 0 && pulse_during > 0 && pulse_after > 0, "the pulse sweep missed a case");
    end

    // ---- ring reset alone, at node 0 and node 2, on an access to that node or to the next one
    if (ring_reset_range) begin
    for (int test = 0; test < 4; test++) begin
      int node;
      int target;
      node = (test < 2) ? 0 : 2;
      target = node + (test % 2);
      for (int step = 0; step < 48; step++) begin
        logic [31:0] value;
        logic [31:0] old_value;
        logic [47:0] frames [$];
        value = 32'hC000_0000 + (test << 8) + step;
        old_value = shadow[target][12];
        set_parity(target, step % 2);
        @(negedge ring_clk);
        fork
          begin
            send_frame(request_frame(OP_WRITE, 4'(target), 8'h0C, value));
            @(negedge ring_clk);
          end
          begin
            repeat (node + step + 1) @(negedge ring_clk);
            error_pulses[node] <= 32'h0000_0010;
            repeat (2) @(negedge clk);
            error_pulses[node] <= 32'h0;
          end
          begin
            repeat (node + step) @(negedge ring_clk);
            ring_rst_raw[node] <= 1'b0;
            repeat (3) @(negedge ring_clk);
            ring_rst_raw[node] <= 1'b1;
            // The read below reaches the node in the first cycle in which its reset is low.
            repeat (2 - node) @(negedge ring_clk);
          end
        join
        send_frame(request_frame(OP_READ, 4'(target), 8'h21, 32'h0));
        frames.delete();
        for (int i = 0; i < 3; i++) begin
          wait_frame(100, found, frame);
          if (found) frames.push_back(frame);
        end
        check(cfg[target][12] == old_value || cfg[target][12] == value,
              $sformatf("ring reset test %0d step %0d: word neither old nor new", test, step));
        // The write's own answer comes only if the reset missed it, and then the word is new.
        // A node behind the reset one may still hold the write and answer the read busy.
        begin
          logic [47:0] write_answer;
          logic [47:0] read_answer;
          logic [47:0] busy_answer;
          int writes_seen;
          int reads_seen;
          int busy_seen;
          write_answer = {value, 8'h0C, OP_ANSWER, ST_OK, 4'h0};
          read_answer = {IDENTITY, 8'h21, OP_ANSWER, ST_OK, 4'h0};
          busy_answer = {32'h0, 8'h21, OP_ANSWER, ST_BUSY, 4'h0};
          writes_seen = 0;
          reads_seen = 0;
          busy_seen = 0;
          foreach (frames[i]) begin
            if (frames[i] == busy_answer && target != node) busy_seen++;
            else if (frames[i] == write_answer && frames.size() == 2 && writes_seen == 0) writes_seen++;
            else if (frames[i] == read_answer) reads_seen++;
            else fail($sformatf("ring reset test %0d step %0d: answer %h, port %h", test, step, frames[i], cfg[target][12]));
          end
          check(reads_seen + busy_seen == 1 && writes_seen + reads_seen + busy_seen == frames.size(),
                $sformatf("ring reset test %0d step %0d: %0d answers", test, step, frames.size()));
          check(writes_seen == 0 || cfg[target][12] == value, "ring reset: the write was answered but not done");
          if (busy_seen != 0) begin
            busy_behind++;
            quiet(20);
          end
          expect_read(target, 8'h0C, cfg[target][12]);
        end
        if (cfg[target][12] == value && old_value != value && frames.size() == 1) begin
          dropped_after_write++;
        end
        if (cfg[target][12] == old_value) begin
          dropped_before_write++;
        end
        shadow[target][12] = cfg[target][12];
        quiet(4);
        check_ports($sformatf("ring reset test %0d step %0d", test, step));
        expect_read(node, 8'h20, 32'h0000_0010);
        expect_write(node, 8'h20, 32'h0000_0010);
        accesses[target] += 2;
        accesses[node] += 2;
      end
    end
    $display("ring reset: %0d accesses lost before the core, %0d performed but unanswered; %0d short frames seen; %0d busy answers behind the reset node",
             dropped_before_write, dropped_after_write, truncated, busy_behind);
    check(dropped_before_write > 0 && dropped_after_write > 0, "the ring reset sweep missed a case");
    end

    quiet(10);
    $display("%0d checks, %0d errors; %0d frames began in the first ring cycle after a reset",
             checks, errors, ring_first_cycle_frames);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
