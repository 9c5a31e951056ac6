// Self-checking testbench of eridanus that replays one case of tests/cases at the ports.
`timescale 1ns/1ps

module eridanus_tb;
  import eridanus_pkg::*;

  // CASE FILE LIMITS
  localparam int LANES = 24;                     // the design's default, never overridden
  localparam int CASE_VERSION = 1;
  localparam int MAX_CONFIG = 64;
  localparam int MAX_RE = 32768;
  localparam int MAX_LLR = 8192;
  localparam int MAX_REPORTS = 512;
  localparam int MAX_STATUS = 16;
  localparam int MAX_BENCH_LLR = 512;            // LLR beats the bench makes itself

  // TIMING
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_SYNC_STAGES = 2;          // both resets are sampled by two flops in their own domain
  localparam int RESET_RING_CYCLES = 12;
  localparam int RING_ANSWER_CYCLES = 400;       // ring_clk cycles before a missing answer fails
  localparam int LLR_STALL_CYCLES = 100000;      // clk cycles an LLR beat may wait for s_llr_tready
  localparam int HISTORY = 8;

  // RING FRAMES
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_ANSWER = 2'b11;
  localparam logic [1:0] RING_OK = 2'b00;
  localparam logic [1:0] RING_CORE_RESET = 2'b01;
  localparam logic [7:0] STATUS_BASE = 8'h10;
  localparam logic [7:0] ERROR_WORD = 8'h20;
  localparam int FRAME_BYTES = 6;
  localparam logic [7:0] SCRATCH_WORD = 8'(CFG_DEMAP0 + 2);  // reserved bits only, so writes leave traffic alone
  localparam logic [7:0] SPARE_WORD = 8'(CFG_DECODE0 + 1);    // no field either
  localparam int ERROR_LLR = 11;                 // error bit of a malformed LLR header or a wrong beat count
  localparam int STAT_LLR = STAT_SOFT0 + 1;      // 0x19: [15:0] malformed headers, [31:16] wrong beat counts
  localparam int CUT_SLOT = 100;                 // slot of the LLR codeword that a core reset cuts

  // CLOCKS
  real  clk_period_ns = 0.6782;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset, so its edges drift against clk.
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] scan_out;
  logic [63:0] s_re_tdata = '0;
  logic [23:0] s_re_tuser = '0;
  logic        s_re_tlast = 1'b0;
  logic        s_re_tvalid = 1'b0;
  logic        s_re_tready;
  logic [63:0] s_llr_tdata = '0;
  logic        s_llr_tlast = 1'b0;
  logic        s_llr_tvalid = 1'b0;
  logic        s_llr_tready;
  logic [63:0] m_fwd_tdata;
  logic [23:0] m_fwd_tuser;
  logic        m_fwd_tlast;
  logic        m_fwd_tvalid;
  logic [63:0] m_rpt_tdata;
  logic        m_rpt_tlast;
  logic        m_rpt_tvalid;
  logic        m_rpt_tready = 1'b1;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;

  eridanus dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s_re_tdata     (s_re_tdata),
    .s_re_tuser     (s_re_tuser),
    .s_re_tlast     (s_re_tlast),
    .s_re_tvalid    (s_re_tvalid),
    .s_re_tready    (s_re_tready),
    .s_llr_tdata    (s_llr_tdata),
    .s_llr_tlast    (s_llr_tlast),
    .s_llr_tvalid   (s_llr_tvalid),
    .s_llr_tready   (s_llr_tready),
    .m_fwd_tdata    (m_fwd_tdata),
    .m_fwd_tuser    (m_fwd_tuser),
    .m_fwd_tlast    (m_fwd_tlast),
    .m_fwd_tvalid   (m_fwd_tvalid),
    .m_rpt_tdata    (m_rpt_tdata),
    .m_rpt_tlast    (m_rpt_tlast),
    .m_rpt_tvalid   (m_rpt_tvalid),
    .m_rpt_tready   (m_rpt_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid)
  );

  // CASE
  string       test_name = "";
  bit          case_loaded = 1'b0;
  string       case_folder;
  logic [31:0] counts [0:15];
  logic [47:0] config_writes [0:MAX_CONFIG-1];
  logic [127:0] re_beats [0:MAX_RE-1];
  logic [127:0] llr_beats [0:MAX_LLR-1];
  logic [255:0] expected_reports [0:MAX_REPORTS-1];
  logic [71:0] expected_status [0:MAX_STATUS-1];
  bit          report_matched [0:MAX_REPORTS-1];
  logic [31:0] phase_words [0:15];
  logic [255:0] phase_reports [0:MAX_REPORTS-1];
  logic [71:0] phase_status [0:MAX_STATUS-1];
  logic [31:0] restart_words [0:7];
  logic [31:0] detection_off_words [0:1];

  int config_count;
  int re_count;
  int llr_count;
  int report_count;
  int status_count;
  int ready_high;
  int ready_low;
  int drain_cycles;
  int timeout_cycles;
  int first_dropped;
  int dropped_beats;
  int input_cycles;
  bit workload_run;
  bit reset_run;
  bit late_write_run;                            // a report word written while table reports wait
  bit cut_run;                                   // detection turned off in mid-symbol after the case
  bit restart_run;                               // detection turned off and on again within one symbol
  bit waiting_timeout_run;                       // LLR time-out of a header that waits in the input register
  bit report_reset_run;                          // core resets while a report beat waits on m_rpt
  bit detection_off_run;                         // detection turned off between the RE beats and the LLR beats
  int measured_first;
  int second_dropped;                            // first dropped beat of a second overflow episode, or -1
  logic [31:0] error_bits;                       // error bits the case must leave set, besides overflow

  // Reset values of the configuration words
  logic [31:0] default_config [0:CFG_WORDS-1];

  initial begin
    for (int i = 0; i < CFG_WORDS; i++) begin
      default_config[i] = 32'd0;
    end
    default_config[CFG_CARRIER] = 32'd273;
    default_config[CFG_REGION] = 32'd272;
    default_config[CFG_CAND0] = 32'h0000_7C80;
    default_config[CFG_CAND0 + 1] = 32'h0000_046A;
    default_config[CFG_CAND0 + 2] = 32'h0000_0002;
    default_config[CFG_DEMAP0 + 1] = 32'h0000_E80B;
  end

  // VERDICT
  int failures = 0;
  int reports_received = 0;
  int reports_matched = 0;
  int unexpected_reports = 0;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH ERROR %t: %s", $realtime, reason);
  endtask

  // CASE LOADING
  function automatic string case_file(input string name);
    return {case_folder, "/", name};
  endfunction

  task automatic load_case();
    case_folder = {"tests/cases/", test_name};
    $readmemh(case_file("counts.hex"), counts, 0, 15);
    if (counts[0] !== CASE_VERSION) begin
      $display("BENCH FAIL: %s has case format %0d, the bench reads %0d", case_folder, counts[0], CASE_VERSION);
      $finish;
    end
    if (counts[1] !== LANES) begin
      $display("BENCH FAIL: %s was made for %0d lanes, the design has %0d", case_folder, counts[1], LANES);
      $finish;
    end
    config_count = counts[2];
    re_count = counts[3];
    llr_count = counts[4];
    report_count = counts[5];
    status_count = counts[6];
    ready_high = counts[7][15:0];
    ready_low = counts[7][31:16];
    drain_cycles = counts[8];
    timeout_cycles = counts[9];
    first_dropped = (counts[10] == 32'hffff_ffff) ? -1 : int'(counts[10]);
    dropped_beats = counts[11];
    input_cycles = counts[12];
    workload_run = counts[13][0];
    reset_run = counts[13][1];
    cut_run = counts[13][2];
    late_write_run = counts[13][3];
    restart_run = counts[13][4];
    waiting_timeout_run = counts[13][5];
    report_reset_run = counts[13][6];
    detection_off_run = counts[13][7];
    measured_first = counts[14];
    second_dropped = (!workload_run && counts[11] != 0 && counts[14] != 0) ? int'(counts[14]) : -1;
    error_bits = counts[15];
    if (config_count > MAX_CONFIG || re_count > MAX_RE || llr_count > MAX_LLR || report_count > MAX_REPORTS
        || status_count > MAX_STATUS) begin
      $display("BENCH FAIL: %s holds more entries than the bench's arrays", case_folder);
      $finish;
    end
    if (config_count > 0) $readmemh(case_file("config.hex"), config_writes, 0, config_count - 1);
    if (re_count > 0) $readmemh(case_file("re.hex"), re_beats, 0, re_count - 1);
    if (llr_count > 0) $readmemh(case_file("llr.hex"), llr_beats, 0, llr_count - 1);
    if (report_count > 0) $readmemh(case_file("reports.hex"), expected_reports, 0, report_count - 1);
    if (status_count > 0) $readmemh(case_file("status.hex"), expected_status, 0, status_count - 1);
    if (cut_run) load_phases();
    if (restart_run) $readmemh(case_file("restart.hex"), restart_words, 0, 7);
    if (detection_off_run) $readmemh(case_file("detection_off.hex"), detection_off_words, 0, 1);
    for (int i = 0; i < MAX_REPORTS; i++) begin
      report_matched[i] = 1'b0;
    end
  endtask

  // REPORT FIELDS
  function automatic string header_text(input logic [63:0] header);
    return $sformatf("kind %0d slot %0d symbol %0d prb %0d group %0d shift %0d cover %0d symbols %0d prbs %0d a %0d valid %0d metric %0d",
                     header[3:0], header[10:4], header[14:11], header[23:15], header[28:24], header[32:29],
                     header[35:33], header[39:36], header[44:40], header[51:45], header[52], header[63:53]);
  endfunction

  // CLK DOMAIN MONITOR AND DRIVERS
  // Everything on clk happens at the falling edge. The process first takes the outputs of the
  // cycle that starts at the rising edge before it, then judges the handshakes of the
  // previous cycle with the inputs that it drove then, and last drives the inputs of the
  // coming cycle. Gated-clock flops in the design then never see an input change at their edge.
  int  cycle = 0;
  bit  checks_on = 1'b0;
  int  traffic_starts = 0;                       // raised by the main sequence
  int  traffic_started = 0;
  bit  traffic_on = 1'b0;
  bit  re_done = 1'b0;
  bit  llr_done = 1'b0;
  int  last_input_cycle = 0;
  bit  report_checking = 1'b1;
  int  pass_number = 0;
  bit  re_hold = 1'b0;                           // source holds an unaccepted beat (reset run)
  bit  core_reset_request = 1'b1;
  int  core_release_countdown = 0;

  // Drive state of the previous cycle
  bit          re_valid_driven = 1'b0;
  bit          llr_valid_driven = 1'b0;
  bit          rpt_ready_driven = 1'b1;
  bit          rst_driven [0:HISTORY-1];
  bit          re_ready_seen = 1'b0;
  bit          llr_ready_seen = 1'b0;
  bit          rpt_valid_seen = 1'b0;
  logic [63:0] rpt_data_seen;
  logic        rpt_last_seen;

  // Forward history, indexed by cycle modulo HISTORY
  bit          forward_valid [0:HISTORY-1];
  logic [63:0] forward_data [0:HISTORY-1];
  logic [23:0] forward_user [0:HISTORY-1];
  logic        forward_last [0:HISTORY-1];
  int          forward_index [0:HISTORY-1];
  int          forward_beats = 0;
  int          forward_errors = 0;

  // RE and LLR sources
  int re_next = 0;
  int re_end = 0;
  int re_wait = 0;
  int segment_starts = 0;                        // RE beats of a phase, raised by the main sequence
  int segment_started = 0;
  int segment_first = 0;
  int segment_end = 0;
  int re_accepted = 0;
  int re_first_dropped_cycle = -1;
  int re_second_dropped_cycle = -1;
  real measured_from_ns = 0.0;
  real measured_to_ns = 0.0;
  int llr_next = 0;
  int llr_wait = 0;
  int llr_total = 0;
  bit llr_on = 1'b0;
  bit llr_bench = 1'b0;                          // beats from bench_llr instead of the case
  bit llr_bench_next = 1'b0;                     // the next traffic start sends bench_llr
  int llr_starts = 0;                            // bench beats outside traffic, raised by the main sequence
  int llr_started = 0;
  logic [127:0] bench_llr [0:MAX_BENCH_LLR-1];
  int bench_llr_count = 0;
  int llr_accepted = 0;
  int llr_stall = 0;
  int llr_stall_longest = 0;
  int llr_waited = 0;                            // beats marked to wait that waited
  int rpt_phase = 0;
  bit rpt_hold = 1'b0;                           // m_rpt_tready held low by a mark in the LLR file

  // Report assembly
  bit          header_pending = 1'b0;
  logic [63:0] header_word;
  bit          header_shown = 1'b0;              // a header beat waits on m_rpt
  int          header_shown_cycle = 0;           // first cycle it was valid
  int          header_cycle = 0;                 // that cycle, for the report being assembled

  // A write of word 7 while table reports wait: headers shown before the write keep the old
  // A, those shown after its answer take the new one.
  int          late_write_sent = -1;             // clk cycle the request went out
  int          late_write_done = -1;             // clk cycle its answer came back
  int          late_write_a = 0;
  int          late_reports = 0;

  // Detection cut: 1 while reports of the cut slot are free, 2 once detection is on again
  int          cut_phase = 0;
  int          cut_slot = -1;
  int          cut_reports = 0;
  int          cut_first_cycle = -1;             // cycles the cut symbol's first and last beats were accepted
  int          cut_last_cycle = -1;
  int          flush_sent = -1;                  // cycle of the write that turns detection off after the restart

  // Detection restart in mid-symbol: cycles of the two writes and of the cut symbol's beats
  int          restart_off_sent = -1;
  int          restart_off_done = -1;
  int          restart_on_sent = -1;
  int          restart_on_done = -1;
  int          restart_first_cycle = -1;         // first beat of the cut symbol accepted
  int          restart_region_cycle = -1;        // first beat of its region PRB
  int          restart_last_cycle = -1;

  // Reset checks
  int  tready_errors = 0;
  int  reset_errors = 0;

  // rst_n at the last rising edge of clk, because the report reset check lets it fall
  // between the clk edges.
  logic rst_at_edge = 1'b0;

  always @(posedge clk) begin
    rst_at_edge = rst_n;
  end

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      rst_driven[i] = 1'b0;
      forward_valid[i] = 1'b0;
    end
  end

  task automatic take_report_beat(input logic [63:0] data, input logic last);
    logic [63:0] payload;
    int          found;
    if (!last) begin
      if (header_pending) fail($sformatf("report header %h followed by another header %h", header_word, data));
      header_word = data;
      header_pending = 1'b1;
      header_cycle = header_shown_cycle;
      return;
    end
    if (!header_pending) begin
      fail($sformatf("report payload %h without a header", data));
      return;
    end
    header_pending = 1'b0;
    payload = data;
    reports_received++;
    if (header_word[3:0] == 4'(KIND_NR_F34) && header_word[10:4] == 7'(CUT_SLOT)) fail("the LLR codeword cut by a core reset was reported");
    if (cut_phase == 1 && header_word[10:4] == 7'(cut_slot)) begin
      cut_reports++;
      $display("BENCH NOTE %t: report of the slot cut by detection off, content free: %s payload %h", $realtime,
               header_text(header_word), payload);
      return;
    end
    if (cut_phase == 2 && header_word[10:4] == 7'(cut_slot)) begin
      fail($sformatf("report of slot %0d, which detection off cut, after detection was turned on again: %s", cut_slot,
                     header_text(header_word)));
      return;
    end
    if (cut_phase == 2 && flush_sent < 0) fail($sformatf("report before detection was turned off to close the slot: %s", header_text(header_word)));
    if (!report_checking) begin
      $display("BENCH NOTE %t: report not compared (after a core reset): %s payload %h", $realtime,
               header_text(header_word), payload);
      return;
    end
    found = -1;
    for (int i = 0; i < report_count; i++) begin
      if (!report_matched[i] && found < 0
          && ((header_word ^ late_header(expected_reports[i][127:64])) & expected_reports[i][255:192]) == 64'd0
          && ((payload ^ late_payload(expected_reports[i][127:64], expected_reports[i][63:0])) & expected_reports[i][191:128]) == 64'd0) begin
        found = i;
      end
    end
    if (late_write_sent >= 0 && header_cycle >= late_write_sent && header_cycle <= late_write_done) begin
      fail($sformatf("report header %s was shown while the write of word 7 was under way", header_text(header_word)));
    end
    if (late_write_done >= 0 && header_cycle > late_write_done && table_kind(header_word[3:0])) late_reports++;
    if (found >= 0) begin
      report_matched[found] = 1'b1;
      reports_matched++;
      return;
    end
    unexpected_reports++;
    fail($sformatf("unexpected report %s payload %h", header_text(header_word), payload));
    for (int i = 0; i < report_count; i++) begin
      if (!report_matched[i] && expected_reports[i][67:64] == header_word[3:0]
          && expected_reports[i][74:68] == header_word[10:4] && expected_reports[i][87:79] == header_word[23:15]) begin
        $display("    nearest expected: %s payload %h", header_text(expected_reports[i][127:64]), expected_reports[i][63:0]);
      end
    end
  endtask

  function automatic bit table_kind(input logic [3:0] kind);
    return kind == KIND_NR_F0 || kind == KIND_NR_F1 || kind == KIND_LTE_F1;
  endfunction

  // Expected header and payload of a table report whose header was shown after the write
  function automatic logic [63:0] late_header(input logic [63:0] header);
    if (late_write_done < 0 || header_cycle <= late_write_done || !table_kind(header[3:0])) return header;
    header[51:45] = 7'(late_write_a);
    return header;
  endfunction

  function automatic logic [63:0] late_payload(input logic [63:0] header, input logic [63:0] payload);
    if (late_write_done < 0 || header_cycle <= late_write_done || !table_kind(header[3:0])) return payload;
    return payload & ((64'd1 << late_write_a) - 64'd1);
  endfunction

  function automatic logic [127:0] llr_entry(input int index);
    return llr_bench ? bench_llr[index] : llr_beats[index];
  endfunction

  always @(negedge clk) begin
    int  slot;
    int  slot_before;
    bit  re_handshake;
    bit  llr_handshake;
    bit  rpt_handshake;
    bit  core_in_reset;
    bit  core_reset_or_after;
    string reset_position;

    cycle++;

    // Handshakes of the previous cycle
    re_handshake = re_valid_driven && re_ready_seen;
    llr_handshake = llr_valid_driven && llr_ready_seen;
    rpt_handshake = rpt_valid_seen && rpt_ready_driven;
    slot_before = (cycle - 1) % HISTORY;
    forward_valid[slot_before] = re_handshake;
    forward_data[slot_before] = s_re_tdata;
    forward_user[slot_before] = s_re_tuser;
    forward_last[slot_before] = s_re_tlast;
    forward_index[slot_before] = re_next;
    if (re_handshake) begin
      re_accepted++;
      if (re_next == first_dropped && pass_number == 0) re_first_dropped_cycle = cycle - 1;
      if (re_next == second_dropped && pass_number == 0) re_second_dropped_cycle = cycle - 1;
      if (re_next == measured_first && pass_number == 0) measured_from_ns = $realtime;
      if (re_next == re_count - 1 && pass_number == 0) measured_to_ns = $realtime;
      if (cut_run && re_next == re_count + int'(phase_words[3])) cut_first_cycle = cycle - 1;
      if (cut_run && re_next == re_count + int'(phase_words[4])) cut_last_cycle = cycle - 1;
      if (restart_run && re_next == int'(restart_words[1])) restart_first_cycle = cycle - 1;
      if (restart_run && re_next == int'(restart_words[3])) restart_region_cycle = cycle - 1;
      if (restart_run && re_next == int'(restart_words[2])) restart_last_cycle = cycle - 1;
    end
    if (llr_handshake) llr_accepted++;

    // Reset state of this cycle, from the rst_n values at the edges before it
    for (int i = HISTORY - 1; i > 0; i--) begin
      rst_driven[i] = rst_driven[i - 1];
    end
    rst_driven[0] = rst_at_edge;
    core_in_reset = !rst_driven[RESET_SYNC_STAGES - 1];
    core_reset_or_after = core_in_reset || !rst_driven[RESET_SYNC_STAGES];
    reset_position = !core_in_reset ? "the cycle after a core reset"
                   : rst_driven[RESET_SYNC_STAGES] ? "the first cycle of a core reset" : "a core reset";

    if (checks_on) begin
      // Forward path: every accepted beat three cycles later, nothing else
      slot = (cycle - 3) % HISTORY;
      if (m_fwd_tvalid !== forward_valid[slot]) begin
        forward_errors++;
        fail($sformatf("m_fwd_tvalid is %b in cycle %0d, expected %b (RE beat %0d accepted 3 cycles before: %b)",
                       m_fwd_tvalid, cycle, forward_valid[slot], forward_index[slot], forward_valid[slot]));
        $error("forward path latency differs from 3 cycles");
      end else if (forward_valid[slot] && (m_fwd_tdata !== forward_data[slot] || m_fwd_tuser !== forward_user[slot]
                                           || m_fwd_tlast !== forward_last[slot])) begin
        forward_errors++;
        fail($sformatf("m_fwd beat %0d in cycle %0d: got data %h user %h last %b, expected data %h user %h last %b",
                       forward_index[slot], cycle, m_fwd_tdata, m_fwd_tuser, m_fwd_tlast, forward_data[slot],
                       forward_user[slot], forward_last[slot]));
        $error("forward beat differs from the accepted beat");
      end
      if (m_fwd_tvalid === 1'b1) forward_beats++;

      // Ready and valid against the core reset
      if (s_re_tready !== rst_driven[RESET_SYNC_STAGES]) begin
        tready_errors++;
        if (tready_errors <= 10) begin
          fail($sformatf("s_re_tready is %b in cycle %0d, expected %b (one cycle behind the synchronized core reset)",
                         s_re_tready, cycle, rst_driven[RESET_SYNC_STAGES]));
        end
      end
      if (core_reset_or_after && s_llr_tready !== 1'b0) begin
        reset_errors++;
        if (reset_errors <= 10) fail($sformatf("s_llr_tready is %b in cycle %0d, in %s", s_llr_tready, cycle, reset_position));
      end
      if (core_reset_or_after && m_rpt_tvalid !== 1'b0) begin
        reset_errors++;
        if (reset_errors <= 10) fail($sformatf("m_rpt_tvalid is %b in cycle %0d, in %s", m_rpt_tvalid, cycle, reset_position));
      end
      if (!traffic_on && !core_reset_or_after && m_rpt_tvalid !== 1'b0 && pass_number == 0) begin
        reset_errors++;
        if (reset_errors <= 10) fail($sformatf("m_rpt_tvalid is %b in cycle %0d before any traffic", m_rpt_tvalid, cycle));
      end
      if ($isunknown({s_llr_tready, s_re_tready, m_rpt_tvalid, m_fwd_tvalid})) begin
        reset_errors++;
        if (reset_errors <= 10) fail($sformatf("unknown ready or valid in cycle %0d", cycle));
      end

      // Reports: stable while held, then taken as header and payload beats
      if (rpt_valid_seen && !rpt_ready_driven
          && (m_rpt_tvalid !== 1'b1 || m_rpt_tdata !== rpt_data_seen || m_rpt_tlast !== rpt_last_seen)
          && !core_reset_or_after) begin
        fail($sformatf("m_rpt beat %h changed to valid %b data %h while m_rpt_tready was low (cycle %0d)",
                       rpt_data_seen, m_rpt_tvalid, m_rpt_tdata, cycle));
      end
      if (rpt_handshake) take_report_beat(rpt_data_seen, rpt_last_seen);

      // A core reset empties the report queue, which may cut a report after its header.
      if (core_in_reset && header_pending) begin
        $display("BENCH NOTE %t: a core reset cut the report after header %h", $realtime, header_word);
        header_pending = 1'b0;
      end
    end

    re_ready_seen = (s_re_tready === 1'b1);
    llr_ready_seen = (s_llr_tready === 1'b1);
    if (rpt_handshake && !rpt_last_seen) header_shown = 1'b0;
    if (m_rpt_tvalid === 1'b1 && m_rpt_tlast === 1'b0 && !header_shown) begin
      header_shown = 1'b1;
      header_shown_cycle = cycle;
    end
    rpt_valid_seen = (m_rpt_tvalid === 1'b1);
    rpt_data_seen = m_rpt_tdata;
    rpt_last_seen = m_rpt_tlast;

    // Core reset as requested, or released a set number of cycles after a ring byte
    if (core_release_countdown > 0) begin
      core_release_countdown--;
      if (core_release_countdown == 0) core_reset_request = 1'b0;
    end
    rst_n = !core_reset_request;

    // Traffic starts in the first cycle after the last configuration answer
    if (traffic_starts != traffic_started) begin
      traffic_started = traffic_starts;
      traffic_on = 1'b1;
      re_next = 0;
      re_wait = (re_count > 0) ? int'(re_beats[0][127:96]) : 0;
      re_done = (re_count == 0);
      re_end = re_count;
      llr_bench = llr_bench_next;
      llr_total = llr_bench ? bench_llr_count : llr_count;
      llr_next = 0;
      llr_wait = (llr_total > 0) ? int'(llr_entry(0)[127:96]) : 0;
      llr_done = (llr_total == 0);
      llr_on = 1'b1;
      rpt_phase = 0;
      last_input_cycle = cycle;
    end
    if (segment_starts != segment_started) begin
      segment_started = segment_starts;
      re_next = segment_first;
      re_end = segment_end;
      re_wait = int'(re_beats[segment_first][127:96]);
      re_done = 1'b0;
    end
    if (llr_starts != llr_started) begin
      llr_started = llr_starts;
      llr_bench = 1'b1;
      llr_total = bench_llr_count;
      llr_next = 0;
      llr_wait = (llr_total > 0) ? int'(llr_entry(0)[127:96]) : 0;
      llr_done = (llr_total == 0);
      llr_on = 1'b1;
    end

    // RE source: beat k after its idle cycles, one cycle long. In the reset run the source
    // holds a beat that a core reset refused, as an AXI source must.
    if (traffic_on && !re_done) begin
      if (re_valid_driven && !re_handshake && re_hold) begin
        re_valid_driven = 1'b1;
      end else begin
        if (re_valid_driven) begin
          re_next++;
          last_input_cycle = cycle - 1;
          if (re_next < re_end) re_wait = int'(re_beats[re_next][127:96]);
        end
        if (re_next >= re_end) begin
          re_done = 1'b1;
          re_valid_driven = 1'b0;
        end else if (re_wait > 0) begin
          re_wait--;
          re_valid_driven = 1'b0;
        end else begin
          re_valid_driven = 1'b1;
          s_re_tdata = re_beats[re_next][63:0];
          s_re_tuser = re_beats[re_next][87:64];
          s_re_tlast = re_beats[re_next][88];
        end
      end
    end else begin
      re_valid_driven = 1'b0;
    end
    s_re_tvalid = re_valid_driven;

    // LLR source: beat k after its idle cycles, held until taken
    // A beat that is never taken ends the run here rather than at the watchdog. A beat
    // marked in bit 65 must be taken in the first cycle it is offered, and one marked in bit
    // 66 must not be. Bits 67 and 68 hold m_rpt_tready low, and let it go, from the cycle
    // the beat is first offered.
    if (llr_on && !llr_done) begin
      if (llr_valid_driven && !llr_handshake) begin
        if (llr_stall == 0 && llr_entry(llr_next)[65]) begin
          fail($sformatf("LLR beat %0d was not taken in the first cycle it was offered (cycle %0d)", llr_next, cycle - 1));
        end
        llr_valid_driven = 1'b1;
        llr_stall++;
        if (llr_stall > llr_stall_longest) llr_stall_longest = llr_stall;
        if (llr_stall > LLR_STALL_CYCLES) begin
          $display("BENCH ERROR %t: LLR beat %0d of %0d not taken for %0d cycles", $realtime, llr_next, llr_total,
                   LLR_STALL_CYCLES);
          $display("BENCH FAIL: s_llr_tready stalled");
          $finish;
        end
      end else begin
        if (llr_handshake && llr_entry(llr_next)[66]) begin
          if (llr_stall == 0) begin
            fail($sformatf("LLR beat %0d was taken in the first cycle it was offered (cycle %0d), so the header before it no longer waited",
                           llr_next, cycle - 1));
          end else begin
            llr_waited++;
          end
        end
        llr_stall = 0;
        if (llr_handshake) begin
          llr_next++;
          last_input_cycle = cycle - 1;
          if (llr_next < llr_total) llr_wait = int'(llr_entry(llr_next)[127:96]);
        end
        if (llr_next >= llr_total) begin
          llr_done = 1'b1;
          llr_valid_driven = 1'b0;
        end else if (llr_wait > 0) begin
          llr_wait--;
          llr_valid_driven = 1'b0;
        end else begin
          llr_valid_driven = 1'b1;
          s_llr_tdata = llr_entry(llr_next)[63:0];
          s_llr_tlast = llr_entry(llr_next)[64];
          if (llr_entry(llr_next)[67]) rpt_hold = 1'b1;
          if (llr_entry(llr_next)[68]) rpt_hold = 1'b0;
        end
      end
    end else begin
      llr_valid_driven = 1'b0;
    end
    s_llr_tvalid = llr_valid_driven;

    // Report ready: high for ready_high cycles, low for ready_low, from the first traffic cycle
    if (rpt_hold) begin
      rpt_ready_driven = 1'b0;
    end else if (traffic_on && ready_high > 0 && ready_low > 0) begin
      rpt_ready_driven = (rpt_phase < ready_high);
      rpt_phase = (rpt_phase + 1 == ready_high + ready_low) ? 0 : rpt_phase + 1;
    end else begin
      rpt_ready_driven = 1'b1;
    end
    m_rpt_tready = rpt_ready_driven;
  end

  // RING MONITOR AND DRIVER
  // The ring process works at the falling edge of ring_clk like the clk process: it takes
  // ring_out, then drives ring_rst_n and the next request byte that the main sequence posted.
  // Answers follow the framing rule of the ring, so a cycle without ring_out_valid ends
  // any frame and a cut answer is dropped.
  int          ring_cycle = 0;
  bit          ring_rst_driven [0:HISTORY-1];
  logic [7:0]  answer_bytes [0:FRAME_BYTES-1];
  int          answer_fill = 0;
  int          answers_received = 0;
  int          answers_cut = 0;
  int          answer_cycle = 0;
  logic [7:0]  last_answer [0:FRAME_BYTES-1];
  logic [47:0] frame_log [0:15];                 // frames seen on ring_out, byte 0 in the top byte
  int          frame_log_first [0:15];           // ring cycle of byte 0
  int          answer_first_cycle = 0;
  int          ring_errors = 0;
  bit          ring_reset_request = 1'b1;
  bit          frame_pending = 1'b0;
  logic [7:0]  frame_bytes [0:FRAME_BYTES-1];
  int          frame_next = 0;
  int          frame_first_cycle = 0;
  int          frame_core_reset_byte = -1;
  int          frame_ring_reset_byte = -1;
  int          frame_core_release_delay = -1;
  int          frame_ring_release_byte = -1;
  bit          frame_release = 1'b0;
  int          frame_wait = 0;
  int          llr_beat_at_core_reset = -1;

  // Scripted ring input, one entry a cycle ([8] valid, [7:0] byte), for the protocol cases
  // that need several frames in a row. An armed script starts when byte 0 of an answer
  // comes out on ring_out, after script_wait more cycles.
  localparam int SCRIPT_MAX = 128;
  localparam int TRACE = 1024;
  logic [8:0]  script [0:SCRIPT_MAX-1];
  int          script_length = 0;
  int          script_next = 0;
  bit          script_pending = 1'b0;
  bit          script_armed = 1'b0;
  int          script_wait = 0;
  int          script_first_cycle = 0;
  int          script_answer_cycle = 0;
  int          script_ring_reset_at = -1;
  logic [8:0]  out_trace [0:TRACE-1];            // ring_out of each ring cycle, by cycle modulo TRACE

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      ring_rst_driven[i] = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    bit node_reset_edge;
    ring_cycle++;
    for (int i = HISTORY - 1; i > 0; i--) begin
      ring_rst_driven[i] = ring_rst_driven[i - 1];
    end
    ring_rst_driven[0] = ring_rst_n;

    // The node was in reset at the edge that ended the previous cycle
    node_reset_edge = !ring_rst_driven[RESET_SYNC_STAGES];
    if (checks_on) begin
      if ($isunknown(ring_out_valid)) begin
        ring_errors++;
        fail($sformatf("ring_out_valid unknown in ring cycle %0d", ring_cycle));
      end
      if (node_reset_edge && ring_out_valid !== 1'b0) begin
        ring_errors++;
        fail($sformatf("ring_out_valid high in ring cycle %0d after an edge at which the node was in reset", ring_cycle));
      end
    end

    if (!checks_on || ring_out_valid !== 1'b1) begin
      if (answer_fill > 0) answers_cut++;
      answer_fill = 0;
    end else begin
      if (answer_fill == 0) answer_first_cycle = ring_cycle;
      answer_bytes[answer_fill] = ring_out;
      answer_fill++;
      if (answer_fill == FRAME_BYTES) begin
        for (int i = 0; i < FRAME_BYTES; i++) begin
          last_answer[i] = answer_bytes[i];
        end
        frame_log[answers_received % 16] = {answer_bytes[0], answer_bytes[1], answer_bytes[2], answer_bytes[3],
                                             answer_bytes[4], answer_bytes[5]};
        frame_log_first[answers_received % 16] = answer_first_cycle;
        answers_received++;
        answer_cycle = ring_cycle;
        answer_fill = 0;
      end
    end
    out_trace[ring_cycle % TRACE] = {ring_out_valid === 1'b1, ring_out};
    if (script_armed && ring_out_valid === 1'b1 && answer_fill == 1 && ring_out[7:6] == OP_ANSWER) begin
      script_armed = 1'b0;
      script_answer_cycle = ring_cycle;
    end

    // Ring reset and request bytes as posted by the main sequence. A frame posted with a
    // release starts at the first edge at which the node runs again.
    if (frame_pending && frame_release) begin
      ring_reset_request = 1'b0;
      frame_release = 1'b0;
      frame_wait = RESET_SYNC_STAGES;
    end
    if (frame_pending && frame_next == frame_ring_reset_byte) ring_reset_request = 1'b1;
    if (frame_pending && frame_next == frame_ring_release_byte) ring_reset_request = 1'b0;
    if (script_pending && !script_armed && script_wait == 0 && script_next == script_ring_reset_at) ring_reset_request = 1'b1;
    ring_rst_n = !ring_reset_request;
    if (frame_pending && frame_wait > 0) begin
      frame_wait--;
      ring_in_valid = 1'b0;
      ring_in = '0;
    end else if (frame_pending) begin
      if (frame_next == 0) frame_first_cycle = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in = frame_bytes[frame_next];
      if (frame_next == frame_core_reset_byte) begin
        core_reset_request = 1'b1;
        llr_beat_at_core_reset = llr_next;
      end
      if (frame_next == FRAME_BYTES - 1 && frame_core_release_delay >= 0) core_release_countdown = frame_core_release_delay + 1;
      frame_next++;
      if (frame_next == FRAME_BYTES) frame_pending = 1'b0;
    end else if (script_pending && !script_armed && script_wait > 0) begin
      script_wait--;
      ring_in_valid = 1'b0;
      ring_in = '0;
    end else if (script_pending && !script_armed) begin
      if (script_next == 0) script_first_cycle = ring_cycle;
      ring_in_valid = script[script_next][8];
      ring_in = script[script_next][7:0];
      script_next++;
      if (script_next == script_length) script_pending = 1'b0;
    end else begin
      ring_in_valid = 1'b0;
      ring_in = '0;
    end
  end

  // RING ACCESSES
  int ring_accesses = 0;                         // accesses answered so far
  int ring_slowest = 0;

  // The ring process sends the posted frame from its next falling edge on, one byte a cycle.
  // A frame is posted at a rising edge, half a cycle away from that process. A reset of
  // either side can be started with a chosen byte of the frame.
  task automatic ring_send_frame(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                                 input int core_reset_byte = -1, input int ring_reset_byte = -1,
                                 input bit release_ring_reset = 1'b0, input logic [3:0] hop = 4'd0,
                                 input logic [1:0] middle = 2'b00, input int core_release_delay = -1,
                                 input int ring_release_byte = -1);
    @(posedge ring_clk);
    frame_bytes[0] = {op, middle, hop};
    frame_bytes[1] = address;
    frame_bytes[2] = data[7:0];
    frame_bytes[3] = data[15:8];
    frame_bytes[4] = data[23:16];
    frame_bytes[5] = data[31:24];
    frame_next = 0;
    frame_core_reset_byte = core_reset_byte;
    frame_ring_reset_byte = ring_reset_byte;
    frame_release = release_ring_reset;
    frame_core_release_delay = core_release_delay;
    frame_ring_release_byte = ring_release_byte;
    frame_wait = 0;
    frame_pending = 1'b1;
    wait (!frame_pending);
  endtask

  task automatic wait_answer(input int answers_before);
    int waited;
    waited = 0;
    while (answers_received == answers_before && waited < RING_ANSWER_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
  endtask

  // One access with its answer. Every answer must come within the access time of the
  // register ring, 20 cycles from byte 0 to the last answer byte.
  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] answer, output bit answered,
                             input bit release_ring_reset = 1'b0);
    int answers_before;
    answers_before = answers_received;
    ring_send_frame(op, address, data, -1, -1, release_ring_reset);
    wait_answer(answers_before);
    answered = (answers_received != answers_before);
    status = last_answer[0][5:4];
    answer = {last_answer[5], last_answer[4], last_answer[3], last_answer[2]};
    if (!answered) return;
    ring_accesses++;
    if (answers_received != answers_before + 1) begin
      ring_errors++;
      fail($sformatf("%0d ring answers to one access of address %h", answers_received - answers_before, address));
    end
    if (last_answer[0][7:6] !== OP_ANSWER || last_answer[0][3:0] !== 4'h0 || last_answer[1] !== address) begin
      ring_errors++;
      fail($sformatf("ring answer %h %h to an access of address %h is not an answer frame for it",
                     last_answer[0], last_answer[1], address));
    end
    if (answer_cycle - frame_first_cycle > ring_slowest) ring_slowest = answer_cycle - frame_first_cycle;
    if (answer_cycle - frame_first_cycle > 20) begin
      ring_errors++;
      fail($sformatf("ring access of address %h took %0d cycles, more than 20", address, answer_cycle - frame_first_cycle));
    end
    if (op == OP_WRITE && status === RING_OK && answer !== data) begin
      ring_errors++;
      fail($sformatf("ring write of %h to address %h answered with data %h", data, address, answer));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] answer;
    bit          answered;
    ring_access(OP_WRITE, address, data, status, answer, answered);
    if (!answered) begin
      ring_errors++;
      fail($sformatf("no ring answer to the write of %h to address %h", data, address));
    end else if (status !== RING_OK) begin
      ring_errors++;
      fail($sformatf("ring write of %h to address %h answered with status %b", data, address, status));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output bit good);
    logic [1:0] status;
    bit         answered;
    ring_access(OP_READ, address, 32'd0, status, value, answered);
    good = answered && status === RING_OK;
    if (!answered) begin
      ring_errors++;
      fail($sformatf("no ring answer to the read of address %h", address));
    end else if (status !== RING_OK) begin
      ring_errors++;
      fail($sformatf("ring read of address %h answered with status %b", address, status));
    end
  endtask

  // CONFIGURATION AND STATUS
  logic [31:0] written_config [0:CFG_WORDS-1];

  task automatic write_configuration();
    for (int i = 0; i < config_count; i++) begin
      ring_write(config_writes[i][39:32], config_writes[i][31:0]);
      if (config_writes[i][47:32] < CFG_WORDS) written_config[config_writes[i][35:32]] = config_writes[i][31:0];
    end
  endtask

  task automatic check_configuration(input string when);
    logic [31:0] value;
    bit          good;
    for (int i = 0; i < CFG_WORDS; i++) begin
      ring_read(8'(i), value, good);
      if (good && value !== written_config[i]) begin
        fail($sformatf("configuration word %0d reads %h %s, expected %h", i, value, when, written_config[i]));
      end
    end
  endtask

  logic [31:0] busy_read;
  logic [31:0] pairs_read;
  bit          busy_good;
  bit          pairs_good;

  task automatic check_status();
    logic [31:0] value;
    bit          good;
    int          index;
    for (int i = 0; i < status_count; i++) begin
      index = expected_status[i][71:64];
      ring_read(STATUS_BASE + 8'(index), value, good);
      if (good && ((value ^ expected_status[i][31:0]) & expected_status[i][63:32]) != 32'd0) begin
        fail($sformatf("status word %0d reads %h (%0d), expected %h (%0d) under mask %h", index, value, value,
                       expected_status[i][31:0], expected_status[i][31:0], expected_status[i][63:32]));
      end
    end
    ring_read(STATUS_BASE + 8'(STAT_BUSY), busy_read, busy_good);
    ring_read(STATUS_BASE + 8'(STAT_PAIRS), pairs_read, pairs_good);
  endtask

  // WAITS
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic start_traffic();
    @(negedge clk);
    traffic_starts <= traffic_starts + 1;
    @(negedge clk);
    @(negedge clk);
  endtask

  // Wait for the end of the input, then for the drain and every expected report.
  task automatic wait_for_reports();
    int since_input;
    wait (re_done && llr_done);
    since_input = 0;
    while (since_input < timeout_cycles && (since_input < drain_cycles || reports_matched < report_count)) begin
      @(negedge clk);
      since_input = cycle - last_input_cycle;
    end
  endtask

  task automatic check_missing_reports();
    for (int i = 0; i < report_count; i++) begin
      if (!report_matched[i]) begin
        fail($sformatf("expected report missing: %s payload %h", header_text(expected_reports[i][127:64]),
                       expected_reports[i][63:0]));
      end
    end
  endtask

  // OVERFLOW WATCH
  // The error word is read over the ring throughout the overflow run. Its overflow bit must
  // be clear in every answer that left the core before the first dropped beat, and set in
  // every read that reached the core after it. In a case with a second episode the bench
  // clears the bit once it is seen set. It must then stay clear, while the first episode
  // goes on losing pairs, until the second episode's first dropped beat, and be set again
  // after it.
  int  error_reads = 0;
  int  error_reads_before = 0;
  int  error_reads_after = 0;
  int  error_reads_cleared = 0;
  int  error_reads_again = 0;
  bit  overflow_cleared = 1'b0;
  int  overflow_clear_cycle = 0;

  task automatic watch_overflow();
    logic [31:0] value;
    bit          good;
    int          sent_cycle;
    while (!re_done) begin
      sent_cycle = cycle;
      ring_read(ERROR_WORD, value, good);
      if (good) begin
        error_reads++;
        if (re_first_dropped_cycle < 0) begin
          error_reads_before++;
          if (value[0] !== 1'b0) fail($sformatf("error word %h shows an overflow before the first dropped beat %0d was sent",
                                                value, first_dropped));
        end else if (!overflow_cleared && sent_cycle > re_first_dropped_cycle + 3) begin
          error_reads_after++;
          if (value[0] !== 1'b1) fail($sformatf("error word %h shows no overflow after the first dropped beat %0d (cycle %0d)",
                                                value, first_dropped, re_first_dropped_cycle));
          if (second_dropped >= 0 && value[0] === 1'b1) begin
            ring_write(ERROR_WORD, 32'd1);
            overflow_cleared = 1'b1;
            overflow_clear_cycle = cycle;
          end
        end else if (overflow_cleared && re_second_dropped_cycle < 0) begin
          error_reads_cleared++;
          if (value[0] !== 1'b0) fail($sformatf("error word %h shows an overflow after its clear, before the second episode's first dropped beat %0d",
                                                value, second_dropped));
        end else if (overflow_cleared && sent_cycle > re_second_dropped_cycle + 3) begin
          error_reads_again++;
          if (value[0] !== 1'b1) fail($sformatf("error word %h shows no overflow after the second episode's first dropped beat %0d (cycle %0d)",
                                                value, second_dropped, re_second_dropped_cycle));
        end
      end
    end
  endtask

  // RING PROTOCOL
  function automatic logic [47:0] frame_word(input logic [1:0] op, input logic [1:0] middle, input logic [3:0] hop,
                                             input logic [7:0] address, input logic [31:0] data);
    return {op, middle, hop, address, data[7:0], data[15:8], data[23:16], data[31:24]};
  endfunction

  // A frame that the node passes on must come back unchanged but for the hop count, each
  // byte one cycle after it went in, and nothing else may come back.
  task automatic ring_pass_through(input logic [1:0] op, input logic [3:0] hop, input string what);
    int          answers_before;
    logic [47:0] expected;
    answers_before = answers_received;
    ring_send_frame(op, SCRATCH_WORD, 32'h1234_5678, -1, -1, 1'b0, hop, 2'b10);
    expected = frame_word(op, 2'b10, (op == OP_READ || op == OP_WRITE) ? hop - 4'd1 : hop, SCRATCH_WORD, 32'h1234_5678);
    wait_ring(30);
    if (answers_received != answers_before + 1) begin
      ring_errors++;
      fail($sformatf("%s: %0d frames came back, expected the one passed on", what, answers_received - answers_before));
    end else if (frame_log[answers_before % 16] !== expected || frame_log_first[answers_before % 16] != frame_first_cycle + 1) begin
      ring_errors++;
      fail($sformatf("%s: frame %h came back %0d cycles after it was sent, expected %h after 1 cycle", what,
                     frame_log[answers_before % 16], frame_log_first[answers_before % 16] - frame_first_cycle, expected));
    end
  endtask

  // One access with its expected status and data, for the words that are not plain registers.
  task automatic ring_expect(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                             input logic [1:0] expected_status, input logic [31:0] expected_data, input string what);
    logic [1:0]  status;
    logic [31:0] answer;
    bit          answered;
    ring_access(op, address, data, status, answer, answered);
    if (!answered || status !== expected_status || answer !== expected_data) begin
      ring_errors++;
      fail($sformatf("%s: answered %0d, status %b, data %h; expected status %b, data %h", what, answered, status, answer,
                     expected_status, expected_data));
    end
  endtask

  // A second request while the first is open gets a busy answer after the first answer and
  // is not done.
  task automatic ring_busy_check();
    int          answers_before;
    int          waited;
    logic [31:0] kept;
    bit          good;
    ring_read(SCRATCH_WORD, kept, good);
    answers_before = answers_received;
    ring_send_frame(OP_READ, 8'(CFG_CARRIER), 32'd0);
    @(negedge ring_clk);
    ring_send_frame(OP_WRITE, SCRATCH_WORD, ~kept);
    waited = 0;
    while (answers_received < answers_before + 2 && waited < RING_ANSWER_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    wait_ring(20);
    if (answers_received != answers_before + 2) begin
      ring_errors++;
      fail($sformatf("two requests one idle cycle apart got %0d answers, expected 2", answers_received - answers_before));
    end else begin
      if (frame_log[answers_before % 16] !== frame_word(OP_ANSWER, RING_OK, 4'h0, 8'(CFG_CARRIER), written_config[CFG_CARRIER])) begin
        ring_errors++;
        fail($sformatf("first of two close requests answered with %h, expected the read of CFG_CARRIER", frame_log[answers_before % 16]));
      end
      if (frame_log[(answers_before + 1) % 16] !== frame_word(OP_ANSWER, 2'b10, 4'h0, SCRATCH_WORD, 32'd0)) begin
        ring_errors++;
        fail($sformatf("second of two close requests answered with %h, expected a busy answer", frame_log[(answers_before + 1) % 16]));
      end
    end
    ring_accesses++;
    ring_read(SCRATCH_WORD, kept, good);
    if (good && kept !== written_config[SCRATCH_WORD]) fail($sformatf("a write answered busy changed word %0d to %h", SCRATCH_WORD, kept));
  endtask


  // EXPECTED RING OUTPUT
  // Frames that must come out on ring_out, in order, each with the ring cycle of its byte 0
  // where that is fixed (-1 where it is not).
  logic [47:0] want_frame [0:15];
  int          want_first [0:15];
  int          want_count = 0;

  task automatic want(input logic [47:0] frame, input int first = -1);
    want_frame[want_count] = frame;
    want_first[want_count] = first;
    want_count++;
  endtask

  task automatic check_frames(input int answers_before, input int cut_before, input string what);
    int got;
    got = answers_received - answers_before;
    if (got != want_count || answers_cut != cut_before) begin
      ring_errors++;
      fail($sformatf("%s: %0d whole and %0d cut frames came out, expected %0d whole frames", what, got,
                     answers_cut - cut_before, want_count));
      for (int i = 0; i < got && i < 16; i++) begin
        $display("    frame %h from ring cycle %0d", frame_log[(answers_before + i) % 16],
                 frame_log_first[(answers_before + i) % 16]);
      end
    end else begin
      for (int i = 0; i < want_count; i++) begin
        if (frame_log[(answers_before + i) % 16] !== want_frame[i]
            || (want_first[i] >= 0 && frame_log_first[(answers_before + i) % 16] != want_first[i])) begin
          ring_errors++;
          fail($sformatf("%s: frame %0d is %h from ring cycle %0d, expected %h from %0d", what, i,
                         frame_log[(answers_before + i) % 16], frame_log_first[(answers_before + i) % 16],
                         want_frame[i], want_first[i]));
        end
      end
    end
    want_count = 0;
  endtask

  function automatic logic [47:0] answer_word(input logic [1:0] status, input logic [7:0] address, input logic [31:0] data);
    return frame_word(OP_ANSWER, status, 4'h0, address, data);
  endfunction

  task automatic expect_word(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          good;
    ring_read(address, value, good);
    if (good && value !== expected) fail($sformatf("%s: word %h reads %h, expected %h", what, address, value, expected));
  endtask

  // RING SCRIPTS
  task automatic script_clear();
    script_length = 0;
    script_ring_reset_at = -1;
  endtask

  task automatic script_frame(input logic [1:0] op, input logic [3:0] hop, input logic [7:0] address,
                              input logic [31:0] data, input logic [1:0] middle = 2'b00);
    logic [47:0] word;
    word = frame_word(op, middle, hop, address, data);
    for (int i = 0; i < FRAME_BYTES; i++) begin
      script[script_length] = {1'b1, word[47 - 8 * i -: 8]};
      script_length++;
    end
  endtask

  task automatic script_idle(input int cycles);
    repeat (cycles) begin
      script[script_length] = 9'd0;
      script_length++;
    end
  endtask

  // An armed script waits for byte 0 of the next answer, so the caller sends the request
  // that makes it and waits for the script itself.
  task automatic script_send(input bit on_answer = 1'b0, input int delay = 0);
    @(posedge ring_clk);
    script_next = 0;
    script_wait = delay;
    script_armed = on_answer;
    script_pending = 1'b1;
    if (!on_answer) wait (!script_pending);
  endtask

  task automatic wait_frames(input int count);
    int waited;
    waited = 0;
    while (answers_received < count && waited < RING_ANSWER_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    wait_ring(30);
  endtask

  // Frames for other nodes keep the line busy, so the answer to the open access waits. The
  // second request meets the open access and gets a busy answer. The third finds that busy
  // answer waiting and is dropped. Once the line is idle the answer goes first.
  task automatic ring_third_request_check();
    int answers_before;
    int cut_before;
    answers_before = answers_received;
    cut_before = answers_cut;
    script_clear();
    script_frame(OP_READ, 4'd0, 8'(CFG_CARRIER), 32'd0);
    script_frame(OP_READ, 4'd1, SCRATCH_WORD, 32'h0101_0101, 2'b10);
    script_frame(OP_WRITE, 4'd0, SCRATCH_WORD, 32'h0000_1101);
    script_frame(OP_WRITE, 4'd2, SCRATCH_WORD, 32'h0202_0202, 2'b10);
    script_frame(OP_WRITE, 4'd0, SPARE_WORD, 32'h0000_1102);
    script_frame(2'b00, 4'd5, SCRATCH_WORD, 32'h0303_0303, 2'b10);
    script_frame(OP_ANSWER, 4'd0, SCRATCH_WORD, 32'h0404_0404, 2'b01);
    script_send();
    wait_frames(answers_before + 6);
    want(frame_word(OP_READ, 2'b10, 4'd0, SCRATCH_WORD, 32'h0101_0101), script_first_cycle + 7);
    want(frame_word(OP_WRITE, 2'b10, 4'd1, SCRATCH_WORD, 32'h0202_0202), script_first_cycle + 19);
    want(frame_word(2'b00, 2'b10, 4'd5, SCRATCH_WORD, 32'h0303_0303), script_first_cycle + 31);
    want(frame_word(OP_ANSWER, 2'b01, 4'd0, SCRATCH_WORD, 32'h0404_0404), script_first_cycle + 37);
    want(answer_word(RING_OK, 8'(CFG_CARRIER), written_config[CFG_CARRIER]));
    want(answer_word(2'b10, SCRATCH_WORD, 32'd0));
    check_frames(answers_before, cut_before, "three requests with frames for other nodes between them");
    ring_accesses++;
    expect_word(SCRATCH_WORD, written_config[SCRATCH_WORD], "write answered busy");
    expect_word(SPARE_WORD, written_config[SPARE_WORD], "write dropped while a busy answer waited");
  endtask

  // With the core clock slowed down the core answers long after the request, so a busy
  // answer can leave while the access is still open. The next request then gets a busy
  // answer again, and the answer to the access comes last.
  localparam real SLOW_CLK_NS = 300.0;

  task automatic ring_busy_again_check();
    int  answers_before;
    int  cut_before;
    real fast_ns;
    fast_ns = clk_period_ns;
    clk_period_ns = SLOW_CLK_NS;
    wait_ring(100);
    answers_before = answers_received;
    cut_before = answers_cut;
    script_clear();
    script_frame(OP_READ, 4'd0, 8'(CFG_CARRIER), 32'd0);
    script_idle(1);
    script_frame(OP_WRITE, 4'd0, SCRATCH_WORD, 32'h0000_1103);
    script_idle(12);
    script_frame(OP_WRITE, 4'd0, SPARE_WORD, 32'h0000_1104);
    script_send();
    wait_frames(answers_before + 3);
    want(answer_word(2'b10, SCRATCH_WORD, 32'd0));
    want(answer_word(2'b10, SPARE_WORD, 32'd0));
    want(answer_word(RING_OK, 8'(CFG_CARRIER), written_config[CFG_CARRIER]));
    check_frames(answers_before, cut_before, "a request after a busy answer has left, with the core clock slowed");
    clk_period_ns = fast_ns;
    wait_ring(100);
    ring_accesses++;
    expect_word(SCRATCH_WORD, written_config[SCRATCH_WORD], "first write answered busy");
    expect_word(SPARE_WORD, written_config[SPARE_WORD], "second write answered busy");
  endtask

  // A frame not for this node whose byte 0 comes at one of the five edges after answer
  // byte 0 left is dropped whole, and one that comes later is passed on. A request for
  // this node is handled all the same and gets a busy answer after the answer.
  task automatic ring_answer_window_check(input int delay, input logic [1:0] op, input logic [3:0] hop,
                                          input logic [1:0] middle, input string what);
    int          answers_before;
    int          cut_before;
    int          waited;
    bit          request;
    logic [31:0] data;
    request = (op == OP_READ || op == OP_WRITE);
    data = 32'h0000_1110 + 32'(delay);
    answers_before = answers_received;
    cut_before = answers_cut;
    script_clear();
    script_frame(op, hop, SCRATCH_WORD, data, middle);
    script_send(1'b1, delay);
    ring_send_frame(OP_READ, 8'(CFG_CARRIER), 32'd0);
    waited = 0;
    while (script_pending && waited < RING_ANSWER_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    script_pending = 1'b0;
    script_armed = 1'b0;
    want(answer_word(RING_OK, 8'(CFG_CARRIER), written_config[CFG_CARRIER]), script_answer_cycle);
    if (request && hop == 4'd0) begin
      want(answer_word(2'b10, SCRATCH_WORD, 32'd0));
    end else if (delay >= 5) begin
      want(frame_word(op, middle, request ? hop - 4'd1 : hop, SCRATCH_WORD, data), script_answer_cycle + delay + 1);
    end
    wait_frames(answers_before + want_count);
    check_frames(answers_before, cut_before, what);
    ring_accesses++;
    if (request && hop == 4'd0) expect_word(SCRATCH_WORD, written_config[SCRATCH_WORD], "write answered busy while the answer left");
  endtask

  // A ring reset that starts while a frame for another node passes through cuts it. The
  // bytes taken at the two edges after ring_rst_n falls still go out, then nothing, and the
  // next frame passes whole.
  task automatic ring_reset_cutting_pass_through();
    int          answers_before;
    int          cut_before;
    logic [47:0] passed;
    logic [8:0]  seen;
    logic [8:0]  expected;
    $display("BENCH NOTE %t: ring reset cutting a frame for the next node", $realtime);
    answers_before = answers_received;
    cut_before = answers_cut;
    script_clear();
    script_frame(OP_WRITE, 4'd1, SCRATCH_WORD, 32'h0505_0505, 2'b10);
    script_ring_reset_at = 2;
    script_send();
    wait_ring(24);
    passed = frame_word(OP_WRITE, 2'b10, 4'd0, SCRATCH_WORD, 32'h0505_0505);
    for (int i = 0; i < 24; i++) begin
      seen = out_trace[(script_first_cycle + 1 + i) % TRACE];
      expected = (i < 4) ? {1'b1, passed[47 - 8 * i -: 8]} : 9'd0;
      if (seen[8] !== expected[8] || (expected[8] && seen !== expected)) begin
        ring_errors++;
        fail($sformatf("frame cut by a ring reset: ring_out %b %h in cycle %0d after byte 0 went in, expected %b %h",
                       seen[8], seen[7:0], i + 1, expected[8], expected[7:0]));
      end
    end
    if (answers_received != answers_before || answers_cut != cut_before + 1) begin
      ring_errors++;
      fail($sformatf("frame cut by a ring reset: %0d whole and %0d cut frames came out, expected one cut frame",
                     answers_received - answers_before, answers_cut - cut_before));
    end
    ring_reset_request = 1'b0;
    wait_ring(4);
    ring_pass_through(OP_WRITE, 4'd1, "frame for the next node after a ring reset cut one");
  endtask

  // LLR BEATS OF THE BENCH
  function automatic logic [63:0] llr_header(input logic [3:0] format, input int a, input int e, input int slot,
                                             input logic [10:0] reserved);
    return {reserved, 4'd14, 5'd1, 9'd0, 4'd0, 7'(slot), 13'(e), 7'(a), format};
  endfunction

  task automatic bench_llr_add(input logic [63:0] data, input bit last);
    bench_llr[bench_llr_count] = {32'd0, 31'd0, last, data};
    bench_llr_count++;
  endtask

  task automatic send_bench_llr();
    @(negedge clk);
    llr_starts <= llr_starts + 1;
    @(negedge clk);
    @(negedge clk);
    wait (llr_done);
    wait_clk(100);
  endtask

  // A malformed LLR header pulses error bit 11 and counts in word 0x19. The bit is read
  // set, a second malformed header pulses it again before the clear, and the clear removes
  // both while the count keeps both. The first header carries tlast and is dropped alone,
  // so the second is read as a header.
  task automatic llr_error_bit_check();
    bench_llr_count = 0;
    bench_llr_add(llr_header(4'd0, 11, 32, 3, 11'd0), 1'b1);
    send_bench_llr();
    expect_word(STATUS_BASE + 8'(STAT_LLR), 32'h0000_0001, "LLR header with format 0 and tlast");
    expect_word(ERROR_WORD, 32'(1) << ERROR_LLR, "error word after a malformed LLR header");
    bench_llr_count = 0;
    bench_llr_add(llr_header(4'd3, 20, 100, 3, 11'h080), 1'b0);
    for (int i = 0; i < 13; i++) begin
      bench_llr_add(64'h0101_0101_0101_0101, i == 12);
    end
    send_bench_llr();
    expect_word(ERROR_WORD, 32'(1) << ERROR_LLR, "error word after a second malformed LLR header");
    ring_write(ERROR_WORD, 32'(1) << ERROR_LLR);
    expect_word(ERROR_WORD, 32'd0, "error word after its LLR bit was cleared");
    expect_word(STATUS_BASE + 8'(STAT_LLR), 32'h0000_0002, "LLR header with reserved bit 60 set");
  endtask

  // A polar codeword long enough to be in flight at the first core reset of the second
  // pass. Its LLR bytes are 0x11, so the beat taken as a header after the reset has
  // format 1 and nonzero reserved bits.
  task automatic make_cut_codeword();
    bench_llr_count = 0;
    bench_llr_add(llr_header(4'd3, 20, 4000, CUT_SLOT, 11'd0), 1'b0);
    for (int i = 0; i < 500; i++) begin
      bench_llr_add(64'h1111_1111_1111_1111, i == 499);
    end
  endtask

  task automatic check_cut_codeword();
    if (llr_beat_at_core_reset < 2 || llr_beat_at_core_reset > bench_llr_count - 2) begin
      fail($sformatf("the core reset came at LLR beat %0d of %0d, so it did not cut the codeword", llr_beat_at_core_reset,
                     bench_llr_count));
    end
    wait (llr_done);
    wait_clk(100);
    expect_word(STATUS_BASE + 8'(STAT_LLR), 32'h0000_0001, "LLR codeword cut by a core reset");
  endtask

  // DETECTOR RESTART
  // With detection off the detector's words 0x11 to 0x13 hold the values that the case
  // expects, and turning detection on clears them. The case must give 0x11 and 0x12 nonzero.
  task automatic detector_restart_check();
    logic [31:0] held;
    bit          found;
    ring_write(8'(CFG_CTRL), written_config[CFG_CTRL] & ~32'd1);
    wait_clk(2000);
    for (int index = STAT_NOISE; index <= STAT_DET0 + 1; index++) begin
      found = 1'b0;
      held = 32'd0;
      for (int i = 0; i < status_count; i++) begin
        if (expected_status[i][71:64] == index && expected_status[i][63:32] == 32'hFFFF_FFFF) begin
          held = expected_status[i][31:0];
          found = 1'b1;
        end
      end
      if (!found || (index == STAT_NOISE && held == 32'hFFFF_FFFF) || (index > STAT_NOISE && index < STAT_DET0 + 1 && held == 32'd0)) begin
        fail($sformatf("the case gives status word %0d as %h, so its clear cannot be seen", index, held));
      end
      expect_word(STATUS_BASE + 8'(index), held, "detector status word with detection off");
    end
    // The restart unloads the floor, which then reads all ones until the start symbol's first sample.
    ring_write(8'(CFG_CTRL), written_config[CFG_CTRL]);
    for (int index = STAT_NOISE; index <= STAT_DET0 + 1; index++) begin
      expect_word(STATUS_BASE + 8'(index), (index == STAT_NOISE) ? 32'hFFFF_FFFF : 32'd0,
                  "detector status word after detection was turned on");
    end
  endtask

  task automatic ring_protocol_checks();
    logic [31:0] value;
    bit          good;
    ring_expect(OP_READ, 8'h21, 32'd0, RING_OK, 32'h4552_4931, "identity read");
    ring_expect(OP_READ, 8'h22, 32'd0, 2'b11, 32'd0, "read of an unmapped address");
    ring_expect(OP_WRITE, STATUS_BASE + 8'(STAT_PAIRS), 32'h0000_00A5, 2'b11, 32'h0000_00A5, "write to a status word");
    ring_expect(OP_WRITE, 8'h21, 32'h0000_005A, 2'b11, 32'h0000_005A, "write to the identity word");
    llr_error_bit_check();
    ring_expect(OP_WRITE, ERROR_WORD, 32'hFFFF_FFFF, RING_OK, 32'hFFFF_FFFF, "clear of the error word");
    ring_read(ERROR_WORD, value, good);
    if (good && value !== 32'd0) fail($sformatf("error word reads %h after it was cleared before traffic", value));
    ring_pass_through(OP_READ, 4'd3, "read request for a node further on");
    ring_pass_through(OP_WRITE, 4'd1, "write request for the next node");
    ring_pass_through(OP_ANSWER, 4'd0, "answer of another node");
    ring_pass_through(2'b00, 4'd0, "reserved frame");
    ring_busy_check();
    ring_third_request_check();
    ring_busy_again_check();
    ring_answer_window_check(0, OP_READ, 4'd1, 2'b10, "read for the next node at the edge after answer byte 0");
    ring_answer_window_check(2, OP_ANSWER, 4'd0, 2'b01, "answer of another node at the third edge");
    ring_answer_window_check(4, 2'b00, 4'd3, 2'b10, "reserved frame at the fifth edge");
    ring_answer_window_check(5, OP_WRITE, 4'd2, 2'b10, "write for a node further on at the sixth edge");
    ring_answer_window_check(1, OP_WRITE, 4'd0, 2'b00, "write for this node at the second edge");
    ring_reset_cutting_pass_through();
  endtask

  // The overflow bit of the error word is set exactly in the runs that drop RE pairs, and the
  // bits that the case names are set.
  logic [31:0] error_word_end;

  task automatic check_overflow_bit();
    logic [31:0] value;
    bit          good;
    ring_read(ERROR_WORD, value, good);
    if (good && value[0] !== (dropped_beats > 0)) begin
      fail($sformatf("error word %h at the end: overflow bit %b, but the case drops %0d RE beats", value, value[0], dropped_beats));
    end
    if (good && (value & error_bits) !== error_bits) begin
      fail($sformatf("error word %h at the end lacks bits %h that the case sets", value, error_bits & ~value));
    end
    error_word_end = value;
  endtask

  // RESET SEQUENCES

  task automatic make_access_count(input bit odd);
    logic [31:0] value;
    bit          good;
    if ((ring_accesses % 2 == 1) != odd) ring_read(8'(CFG_CTRL), value, good);
  endtask

  // Release the ring reset and send a write whose byte 0 reaches the node at the first edge
  // at which it runs again, the third after ring_rst_n rises, with ring_in_valid low before.
  task automatic ring_reset_release_and_write(input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] answer;
    bit          answered;
    ring_access(OP_WRITE, SCRATCH_WORD, data, status, answer, answered, 1'b1);
    if (!answered || status !== RING_OK) begin
      ring_errors++;
      fail($sformatf("the write in the first ring cycle after a ring reset was %s", answered ? $sformatf("answered with status %b", status) : "not answered"));
    end else begin
      written_config[SCRATCH_WORD] = data;
    end
  endtask

  // Ring reset during a write request, before its last byte: nothing is answered or done.
  task automatic ring_reset_cutting_write();
    int answers_before;
    int cut_before;
    $display("BENCH NOTE %t: ring reset cutting a write, after %0d answered accesses", $realtime, ring_accesses);
    answers_before = answers_received;
    cut_before = answers_cut;
    ring_send_frame(OP_WRITE, SCRATCH_WORD, 32'hA5A5_0001, -1, 2);
    wait_ring(8);
    if (answers_received != answers_before || answers_cut != cut_before) fail("a write cut by a ring reset was answered or passed on");
    ring_reset_release_and_write(32'h0000_1201);
  endtask

  // Ring reset after the last byte of a read request: no answer, or a cut one.
  task automatic ring_reset_after_read();
    int answers_before;
    $display("BENCH NOTE %t: ring reset after a read request, after %0d answered accesses", $realtime, ring_accesses);
    answers_before = answers_received;
    ring_send_frame(OP_READ, 8'(CFG_REGION), 32'd0);
    ring_reset_request = 1'b1;
    wait_ring(8);
    if (answers_received != answers_before) fail("a read in flight at a ring reset was answered in full");
    ring_reset_release_and_write(32'h0000_1202);
  endtask

  // Ring reset released while a write frame is under way: the node ignores the rest of it.
  task automatic ring_release_in_frame();
    int          answers_before;
    int          cut_before;
    logic [31:0] value;
    bit          good;
    $display("BENCH NOTE %t: ring reset released in a frame, after %0d answered accesses", $realtime, ring_accesses);
    ring_reset_request = 1'b1;
    wait_ring(8);
    answers_before = answers_received;
    cut_before = answers_cut;
    ring_send_frame(OP_WRITE, SCRATCH_WORD, 32'hA5A5_0002, -1, -1, 1'b0, 4'd0, 2'b00, -1, 1);
    wait_ring(30);
    if (answers_received != answers_before || answers_cut != cut_before) begin
      fail("a write under way when the ring reset ended was answered or partly passed on");
    end
    ring_read(SCRATCH_WORD, value, good);
    if (good && value !== written_config[SCRATCH_WORD]) fail($sformatf("a write under way when the ring reset ended changed word %0d to %h", SCRATCH_WORD, value));
  endtask

  task automatic ring_reset_sequence();
    wait (re_next > re_count / 4);
    make_access_count(1'b0);
    ring_reset_cutting_write();
    wait (re_next > re_count / 2);
    make_access_count(1'b1);
    ring_reset_after_read();
    ring_release_in_frame();
    check_configuration("after the ring resets");
  endtask

  // Core reset during the last byte of a write request, so the request reaches a core in
  // reset: answered with status 01 and not done. The reset ends once the answer is in, and
  // a write follows in the next ring cycle.
  task automatic core_reset_during_write(input logic [31:0] marker, input logic [31:0] expected_error);
    logic [1:0]  status;
    logic [31:0] answer;
    bit          answered;
    int          answers_before;
    logic [31:0] value;
    bit          good;
    $display("BENCH NOTE %t: core reset during a write, after %0d answered accesses", $realtime, ring_accesses);
    answers_before = answers_received;
    ring_send_frame(OP_WRITE, 8'(CFG_CARRIER), 32'h0000_0030, FRAME_BYTES - 1);
    wait_answer(answers_before);
    if (answers_received == answers_before) begin
      ring_errors++;
      fail("a write that reached the core in reset was not answered");
    end else begin
      ring_accesses++;
      if (last_answer[0] !== {OP_ANSWER, RING_CORE_RESET, 4'h0} || last_answer[1] !== 8'(CFG_CARRIER)
          || {last_answer[5], last_answer[4], last_answer[3], last_answer[2]} !== 32'd0) begin
        ring_errors++;
        fail($sformatf("a write that reached the core in reset was answered with %h %h %h%h%h%h, expected status %b and zero data",
                       last_answer[0], last_answer[1], last_answer[5], last_answer[4], last_answer[3], last_answer[2],
                       RING_CORE_RESET));
      end
    end
    wait_ring(2);
    core_reset_request = 1'b0;
    wait_clk(RESET_SYNC_STAGES + 1);
    for (int i = 0; i < CFG_WORDS; i++) begin
      written_config[i] = default_config[i];
    end
    @(negedge ring_clk);
    ring_access(OP_WRITE, SCRATCH_WORD, marker, status, answer, answered);
    if (!answered || status !== RING_OK) begin
      ring_errors++;
      fail($sformatf("the write in the first ring cycle after a core reset was %s", answered ? $sformatf("answered with status %b", status) : "not answered"));
    end else begin
      written_config[SCRATCH_WORD] = marker;
    end
    check_configuration("after a core reset");
    ring_read(ERROR_WORD, value, good);
    if (good && value !== expected_error) fail($sformatf("error word reads %h after a core reset, expected %h", value, expected_error));
  endtask

  // The core reset ends at a sweep of cycles around the arrival of a write request, so that
  // in one of the steps the request reaches the core in its first cycle out of reset. Every
  // step must either be refused with status 01 and leave the word alone, or be answered and
  // done, and once a step is refused every later release must be refused too.
  task automatic core_release_sweep();
    logic [1:0]  status;
    logic [31:0] answer;
    logic [31:0] value;
    bit          good;
    int          answers_before;
    int          refused;
    int          done;
    refused = 0;
    done = 0;
    for (int delay = 0; delay < 32; delay++) begin
      core_reset_request = 1'b1;
      wait_ring(1);
      answers_before = answers_received;
      ring_send_frame(OP_WRITE, SCRATCH_WORD, 32'h0000_1300 + 32'(delay), -1, -1, 1'b0, 4'd0, 2'b00, delay);
      wait_answer(answers_before);
      status = last_answer[0][5:4];
      answer = {last_answer[5], last_answer[4], last_answer[3], last_answer[2]};
      wait (!core_reset_request);
      wait_clk(RESET_SYNC_STAGES + 1);
      ring_read(SCRATCH_WORD, value, good);
      if (answers_received == answers_before) begin
        fail($sformatf("core release %0d cycles after the last request byte: no answer", delay));
      end else if (status === RING_CORE_RESET && answer === 32'd0 && good && value === default_config[SCRATCH_WORD]) begin
        refused++;
      end else if (status === RING_OK && answer === 32'h0000_1300 + 32'(delay) && good && value === answer && refused == 0) begin
        done++;
      end else begin
        fail($sformatf("core release %0d cycles after the last request byte: answer status %b data %h, word then reads %h",
                       delay, status, answer, value));
      end
      ring_accesses++;
    end
    $display("BENCH NOTE %t: core release sweep: %0d writes done, then %0d refused", $realtime, done, refused);
    if (done == 0 || refused == 0) fail("the core release sweep did not cross the arrival of the request");
    for (int i = 0; i < CFG_WORDS; i++) begin
      written_config[i] = default_config[i];
    end
  endtask

  task automatic core_reset_sequence();
    wait (re_next > re_count / 4);
    make_access_count(1'b0);
    core_reset_during_write(32'h0000_1203, 32'(1) << ERROR_LLR);
    check_cut_codeword();
    report_checking = 1'b0;
    write_configuration();
    wait (re_next > re_count / 2);
    make_access_count(1'b1);
    core_reset_during_write(32'h0000_1204, 32'd0);
    core_release_sweep();
  endtask

  // LATE REPORT WRITE
  // Once the first report has left, word 7 is written with the other number of HARQ-ACK
  // bits, in the cycle after a window of m_rpt_tready high, so that the ring access falls
  // between two windows. Every table report has then been scanned, and the header that waits
  // at the port was loaded before the write.
  task automatic late_report_write();
    logic [31:0] word;
    wait (reports_received > 0);
    wait (rpt_phase == ready_high + 1);
    word = written_config[CFG_CAND0] ^ 32'h0000_8000;
    late_write_a = word[15] ? 2 : 1;
    late_write_sent = cycle;
    ring_write(8'(CFG_CAND0), word);
    written_config[CFG_CAND0] = word;
    late_write_done = cycle;
    $display("BENCH NOTE %t: word 7 written to %h (A = %0d) in cycles %0d to %0d", $realtime, word, late_write_a,
             late_write_sent, late_write_done);
    if (rpt_phase < ready_high + 1) fail("the write of word 7 did not end before the next window of m_rpt_tready");
  endtask

  // DETECTION CUT PHASES
  // After the case has been judged, detection is turned off in the middle of a symbol while RE
  // beats flow. The RE delay must write the rest of that symbol and no later one, the
  // detector's words must hold, and the cut slot must be closed and reported with detection
  // off, whatever its reports hold. Detection is then turned on again for a start symbol and
  // a slot without symbol 13, and turned off once the RE path is idle, which must close that
  // slot with the reports of a clean start.
  int phase_beats;
  int phase_report_count;
  int phase_status_count;

  task automatic load_phases();
    $readmemh(case_file("phase.hex"), phase_words, 0, 10);
    phase_beats = phase_words[0];
    phase_report_count = phase_words[9];
    phase_status_count = phase_words[10];
    if (re_count + phase_beats > MAX_RE || phase_report_count > MAX_REPORTS || phase_status_count > MAX_STATUS) begin
      $display("BENCH FAIL: %s holds more phase entries than the bench's arrays", case_folder);
      $finish;
    end
    $readmemh(case_file("phase_re.hex"), re_beats, re_count, re_count + phase_beats - 1);
    if (phase_report_count > 0) $readmemh(case_file("phase_reports.hex"), phase_reports, 0, phase_report_count - 1);
    if (phase_status_count > 0) $readmemh(case_file("phase_status.hex"), phase_status, 0, phase_status_count - 1);
  endtask

  task automatic send_segment(input int first, input int last);
    @(negedge clk);
    segment_first = first;
    segment_end = last;
    segment_starts <= segment_starts + 1;
    @(negedge clk);
    @(negedge clk);
    wait (re_done);
  endtask

  task automatic read_counters(output logic [31:0] pairs, output logic [31:0] busy);
    bit good;
    ring_read(STATUS_BASE + 8'(STAT_PAIRS), pairs, good);
    ring_read(STATUS_BASE + 8'(STAT_BUSY), busy, good);
  endtask

  task automatic detection_cut_phases();
    logic [31:0] held [0:2];
    logic [31:0] pairs_before;
    logic [31:0] busy_before;
    logic [31:0] value;
    bit          good;
    int          cut_sent;
    int          cut_done;
    int          index;
    int          waited;
    int          segment;

    // CUT
    segment = re_count + int'(phase_words[1]);
    cut_slot = int'(re_beats[re_count + int'(phase_words[3])][70:64]);
    read_counters(pairs_before, busy_before);
    cut_phase = 1;
    fork
      send_segment(re_count, segment);
    join_none
    wait (re_next > re_count + int'(phase_words[2]));
    cut_sent = cycle;
    ring_write(8'(CFG_CTRL), written_config[CFG_CTRL] & ~32'd1);
    cut_done = cycle;
    for (int i = 0; i < 3; i++) begin
      ring_read(STATUS_BASE + 8'(STAT_NOISE + i), held[i], good);
    end
    wait (re_done);
    wait_clk(phase_words[7]);
    $display("BENCH NOTE %t: detection turned off in cycles %0d to %0d, cut symbol accepted in cycles %0d to %0d", $realtime,
             cut_sent, cut_done, cut_first_cycle, cut_last_cycle);
    if (cut_first_cycle < 0 || cut_first_cycle >= cut_sent || cut_last_cycle <= cut_done) begin
      fail("the write that turned detection off did not fall inside the cut symbol");
    end
    for (int i = 0; i < 3; i++) begin
      expect_word(STATUS_BASE + 8'(STAT_NOISE + i), held[i], "detector word held with detection off");
    end
    expect_word(STATUS_BASE + 8'(STAT_PAIRS), pairs_before + phase_words[5], "RE pairs written up to the end of the cut symbol");
    expect_word(STATUS_BASE + 8'(STAT_BUSY), busy_before + phase_words[6], "pass cycles up to the end of the cut symbol");
    if (cut_reports == 0) fail($sformatf("slot %0d, cut by detection off, gave no report", cut_slot));

    // RESTART AND FLUSH
    ring_write(8'(CFG_CTRL), written_config[CFG_CTRL]);
    report_count = phase_report_count;
    reports_matched = 0;
    for (int i = 0; i < MAX_REPORTS; i++) begin
      report_matched[i] = 1'b0;
      if (i < report_count) expected_reports[i] = phase_reports[i];
    end
    cut_phase = 2;
    read_counters(pairs_before, busy_before);
    send_segment(segment, re_count + phase_beats);
    wait_clk(phase_words[8]);
    flush_sent = cycle;
    ring_write(8'(CFG_CTRL), written_config[CFG_CTRL] & ~32'd1);
    waited = 0;
    while (reports_matched < report_count && waited < timeout_cycles) begin
      @(negedge clk);
      waited++;
    end
    wait_clk(2000);
    check_missing_reports();
    for (int i = 0; i < phase_status_count; i++) begin
      index = phase_status[i][71:64];
      ring_read(STATUS_BASE + 8'(index), value, good);
      if (index == STAT_PAIRS) value = value - pairs_before;
      if (index == STAT_BUSY) value = value - busy_before;
      if (good && value !== phase_status[i][31:0]) begin
        fail($sformatf("status word %0d reads %h (%0d) after the restart, expected %h (%0d)%s", index, value, value,
                       phase_status[i][31:0], phase_status[i][31:0],
                       (index == STAT_PAIRS || index == STAT_BUSY) ? " more than before it" : ""));
      end
    end
    ring_read(ERROR_WORD, value, good);
    if (good && value[8] !== 1'b0) fail($sformatf("error word %h: a slot was closed by an event of another slot", value));
    check_overflow_bit();
    $display("BENCH NOTE: %0d reports of the cut slot %0d, %0d of %0d reports of the restart matched", cut_reports, cut_slot,
             reports_matched, report_count);
  endtask

  // DETECTION RESTART IN MID-SYMBOL
  // Every symbol of the case starts with detection on, so the RE delay takes each one in
  // whole. In the gap before the cut symbol the detector's words must hold the model's
  // values. Once the cut symbol's PRB 1 has started, detection is turned off, and on again
  // as soon as that write is answered. The restart must clear the words at once, and the
  // rest of the cut symbol, which reaches the detector after it, must leave no trace: the
  // run judges every report and status word against the model, which starts afresh at the
  // next symbol. Both writes must fall inside the cut symbol and ahead of its region PRB,
  // or the run does not test what it is meant to.
  task automatic mid_symbol_restart();
    wait (re_next >= int'(restart_words[1]));
    wait_clk(restart_words[7]);
    if (restart_words[4] == 32'hFFFF_FFFF || restart_words[5] == 32'd0) begin
      fail($sformatf("the case gives words 0x11 and 0x12 before the cut as %h and %h, so the restart's clear cannot be seen",
                     restart_words[4], restart_words[5]));
    end
    for (int i = 0; i < 3; i++) begin
      expect_word(STATUS_BASE + 8'(STAT_NOISE + i), restart_words[4 + i], "detector word before the cut symbol");
    end
    wait (re_next > int'(restart_words[0]));
    restart_off_sent = cycle;
    ring_write(8'(CFG_CTRL), written_config[CFG_CTRL] & ~32'd1);
    restart_off_done = cycle;
    restart_on_sent = cycle;
    ring_write(8'(CFG_CTRL), written_config[CFG_CTRL]);
    restart_on_done = cycle;
    for (int i = 0; i < 3; i++) begin
      expect_word(STATUS_BASE + 8'(STAT_NOISE + i), (i == 0) ? 32'hFFFF_FFFF : 32'd0,
                  "detector word after detection was turned on in mid-symbol");
    end
  endtask

  task automatic check_restart_landing();
    $display("BENCH NOTE %t: detection off in cycles %0d to %0d, on in cycles %0d to %0d; cut symbol accepted in cycles %0d to %0d, its region PRB from cycle %0d",
             $realtime, restart_off_sent, restart_off_done, restart_on_sent, restart_on_done, restart_first_cycle,
             restart_last_cycle, restart_region_cycle);
    if (restart_first_cycle < 0 || restart_first_cycle >= restart_off_sent) begin
      fail("the write that turned detection off went out before the cut symbol's first beat was accepted");
    end
    if (restart_region_cycle < 0 || restart_region_cycle <= restart_on_done) begin
      fail("the write that turned detection on again was not answered before the cut symbol's region PRB started");
    end
  endtask

  // BENCH CODEWORDS WITH EXPECTED REPORTS
  // An all-zero payload sent as LLRs of +40 decodes to 0. The RM metric is then the sum of
  // the 32 magnitudes, and a polar result passes its CRC, whose metric is not judged.
  localparam logic [7:0] CLEAN_LLR = 8'd40;
  localparam int STAT_LLR_TIMEOUTS = STAT_SOFT0 + 3;  // 0x1B: [31:24] LLR input time-outs
  localparam int TIMEOUT_UNIT = 8192;
  localparam int HELD_POLAR = 10;               // two decoded and held, eight in the soft-bit slots

  task automatic bench_codeword(input int a, input int e, input int slot, input bit expect_report);
    logic [63:0] header;
    bench_llr_add(llr_header(4'd3, a, e, slot, 11'd0), 1'b0);
    for (int i = 0; i < (e + 7) / 8; i++) begin
      bench_llr_add({8{CLEAN_LLR}}, i == (e + 7) / 8 - 1);
    end
    if (!expect_report) return;
    header = '0;
    header[3:0] = KIND_NR_F34;
    header[10:4] = 7'(slot);
    header[39:36] = 4'd8;
    header[44:40] = 5'd1;
    header[51:45] = 7'(a);
    header[52] = 1'b1;
    header[63:53] = 11'(32 * CLEAN_LLR);
    expected_reports[report_count] = {(a <= 11) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h001F_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF,
                                      header, 64'd0};
    report_matched[report_count] = 1'b0;
    report_count++;
  endtask

  // Sends the bench's beats and returns the cycle in which the last one was taken.
  task automatic send_held_llr(output int taken);
    send_bench_llr();
    taken = last_input_cycle;
  endtask

  // LLR TIME-OUT OF A WAITING HEADER
  // With T = 8,192 and m_rpt_tready low, a header waits in the input register behind a decoder
  // result that cannot leave. The time-out expires at the end of cycle c + T, c being the
  // cycle the header was taken, and must be counted in word 0x1B and set error bit 11 then,
  // while the header still waits. Releasing m_rpt_tready then lets the held reports out and
  // the header start and end, with no report and no second count.
  task automatic waiting_header_expiry(input string what, input int taken, input logic [31:0] count_before,
                                       input int reports_before, input int reports_held);
    logic [31:0] count;
    logic [31:0] errors;
    logic [31:0] header_errors;
    bit          good;
    int          expiry;
    int          waited;
    expiry = taken + TIMEOUT_UNIT;
    while (cycle < expiry - 1500) @(negedge clk);
    if (s_llr_tready !== 1'b0 || m_rpt_tvalid !== 1'b1) begin
      fail($sformatf("%s: s_llr_tready %b and m_rpt_tvalid %b before the time-out, so the header did not wait behind a held report",
                     what, s_llr_tready, m_rpt_tvalid));
    end
    ring_read(STATUS_BASE + 8'(STAT_LLR_TIMEOUTS), count, good);
    if (good && count[31:24] !== count_before[31:24]) begin
      fail($sformatf("%s: word 0x1B [31:24] is %0d before the time-out, expected %0d", what, count[31:24], count_before[31:24]));
    end
    ring_read(ERROR_WORD, errors, good);
    if (good && errors[ERROR_LLR] !== 1'b0) fail($sformatf("%s: error bit 11 set before the time-out (error word %h)", what, errors));
    while (cycle < expiry + 600) @(negedge clk);
    ring_read(STATUS_BASE + 8'(STAT_LLR_TIMEOUTS), count, good);
    if (good && count[31:24] !== count_before[31:24] + 8'd1) begin
      fail($sformatf("%s: word 0x1B [31:24] is %0d after the time-out expired in cycle %0d, expected %0d", what, count[31:24],
                     expiry, count_before[31:24] + 8'd1));
    end
    ring_read(ERROR_WORD, errors, good);
    if (good && errors[ERROR_LLR] !== 1'b1) begin
      fail($sformatf("%s: error bit 11 clear after the time-out expired in cycle %0d (error word %h)", what, expiry, errors));
    end
    if (s_llr_tready !== 1'b0 || m_rpt_tvalid !== 1'b1) begin
      fail($sformatf("%s: s_llr_tready %b and m_rpt_tvalid %b when the words were read, so the header no longer waited", what,
                     s_llr_tready, m_rpt_tvalid));
    end

    // RELEASE
    rpt_hold = 1'b0;
    waited = 0;
    while ((reports_received - reports_before < reports_held || s_llr_tready !== 1'b1) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    wait_clk(500);
    if (reports_received - reports_before != reports_held) begin
      fail($sformatf("%s: %0d reports after m_rpt_tready rose, expected %0d", what, reports_received - reports_before,
                     reports_held));
    end
    if (s_llr_tready !== 1'b1) fail($sformatf("%s: s_llr_tready still low after the waiting header was ended", what));
    ring_read(STATUS_BASE + 8'(STAT_LLR_TIMEOUTS), count, good);
    if (good && count[31:24] !== count_before[31:24] + 8'd1) begin
      fail($sformatf("%s: word 0x1B [31:24] is %0d once the header was ended, expected %0d", what, count[31:24],
                     count_before[31:24] + 8'd1));
    end
    ring_read(STATUS_BASE + 8'(STAT_LLR), header_errors, good);
    if (good && header_errors !== 32'd0) fail($sformatf("%s: word 0x19 reads %h, the time-out counted there too", what, header_errors));
    ring_write(ERROR_WORD, 32'(1) << ERROR_LLR);
  endtask

  task automatic waiting_header_timeout_check();
    logic [31:0] count;
    bit          good;
    int          taken;
    int          reports_before;
    int          case_reports;
    case_reports = report_count;
    written_config[CFG_DECODE0] = (written_config[CFG_DECODE0] & ~32'h0000_FF00) | 32'h0000_0100;
    ring_write(8'(CFG_DECODE0), written_config[CFG_DECODE0]);
    ring_read(STATUS_BASE + 8'(STAT_LLR_TIMEOUTS), count, good);

    // RM HEADER BEHIND A HELD RM RESULT
    rpt_hold = 1'b1;
    reports_before = reports_received;
    bench_llr_count = 0;
    bench_codeword(6, 32, 60, 1'b1);
    send_held_llr(taken);
    bench_llr_count = 0;
    bench_llr_add(llr_header(4'd4, 8, 48, 61, 11'd0), 1'b0);
    send_held_llr(taken);
    waiting_header_expiry("RM header waiting for the RM decoder", taken, count, reports_before, 1);

    // POLAR HEADER WAITING FOR A SLOT
    // The polar decoder holds two results, so the other eight codewords keep every slot.
    ring_read(STATUS_BASE + 8'(STAT_LLR_TIMEOUTS), count, good);
    rpt_hold = 1'b1;
    reports_before = reports_received;
    bench_llr_count = 0;
    for (int i = 0; i < HELD_POLAR; i++) begin
      bench_codeword(12, 32, 62 + i, 1'b1);
    end
    bench_llr_add(llr_header(4'd3, 12, 32, 62 + HELD_POLAR, 11'd0), 1'b0);
    send_held_llr(taken);
    waiting_header_expiry("polar header waiting for a slot", taken, count, reports_before, HELD_POLAR);

    // The case's report count (word 0x14) takes in the bench's reports.
    for (int i = 0; i < status_count; i++) begin
      if (expected_status[i][71:64] == 8'(STAT_CAND0)) expected_status[i][31:0] += 32'(report_count - case_reports);
    end
  endtask

  // M_RPT AT A CORE RESET
  // A report beat, the header or the payload, waits with m_rpt_tready low. rst_n falls a
  // fraction of a clk period after edge X, so edge X + 3 is the first at which the core is
  // in reset, and the sink raises m_rpt_tready only in the cycle that ends at that edge. No
  // transfer may complete there, so m_rpt_tvalid must be low in that cycle.
  localparam int RESET_PHASES = 3;
  localparam real RESET_PHASE [0:RESET_PHASES-1] = '{0.05, 0.45, 0.95};

  task automatic report_reset_trial(input bit payload, input real phase, input int slot);
    string what;
    int    waited;
    bit    valid_seen;
    bit    ready_seen;
    what = $sformatf("%s beat waiting, rst_n falling %0.2f of a period after edge X", payload ? "payload" : "header", phase);

    // A REPORT WAITS
    rpt_hold = 1'b1;
    bench_llr_count = 0;
    bench_codeword(6, 32, slot, 1'b0);
    send_bench_llr();
    waited = 0;
    while (m_rpt_tvalid !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (payload) begin
      @(posedge clk);
      rpt_hold = 1'b0;
      @(posedge clk);
      rpt_hold = 1'b1;
      wait_clk(2);
    end
    if (m_rpt_tvalid !== 1'b1 || m_rpt_tlast !== payload) begin
      fail($sformatf("%s: m_rpt_tvalid %b tlast %b before the reset, so the beat did not wait", what, m_rpt_tvalid, m_rpt_tlast));
    end

    // RESET AND THE SINK'S ONE READY CYCLE
    @(posedge clk);
    #(phase * clk_period_ns);
    core_reset_request = 1'b1;
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    rpt_hold = 1'b0;
    #(0.9 * clk_period_ns);
    valid_seen = (m_rpt_tvalid === 1'b1);
    ready_seen = (m_rpt_tready === 1'b1);
    @(posedge clk);
    rpt_hold = 1'b1;
    if (!ready_seen) fail($sformatf("%s: the sink did not raise m_rpt_tready in the cycle ending at edge X + 3", what));
    if (valid_seen) begin
      fail($sformatf("%s: m_rpt_tvalid high in the cycle ending at edge X + 3, the first at which the core is in reset, so the beat was taken",
                     what));
    end
    wait_clk(16);
    core_reset_request = 1'b0;
    wait_clk(RESET_SYNC_STAGES + 1);
    for (int i = 0; i < CFG_WORDS; i++) begin
      written_config[i] = default_config[i];
    end
    rpt_hold = 1'b0;
    wait_clk(200);
    if (m_rpt_tvalid !== 1'b0) fail($sformatf("%s: m_rpt_tvalid %b after the reset, with no report to send", what, m_rpt_tvalid));
  endtask

  task automatic report_reset_check();
    for (int payload = 0; payload < 2; payload++) begin
      for (int i = 0; i < RESET_PHASES; i++) begin
        report_reset_trial(payload[0], RESET_PHASE[i], 70 + RESET_PHASES * payload + i);
      end
    end
    check_configuration("after the core resets under a waiting report");
  endtask

  // DETECTION OFF BEFORE THE LLR INPUT
  // Detection is turned off once the RE path has gone idle after the last RE beat, and
  // before the first LLR beat is offered, so the LLR codewords are decoded with detection
  // off. Format 2 first symbols still open then get no second-symbol job. The soft-bit
  // slots in use are read just before, so the run shows that they were held.
  task automatic detection_off_write();
    logic [31:0] value;
    bit          good;
    int          sent;
    wait (re_done);
    wait_clk(detection_off_words[0]);
    ring_read(STATUS_BASE + 8'(STAT_SOFT0 + 3), value, good);
    if (good && value[19:16] !== 4'(detection_off_words[1])) begin
      fail($sformatf("word 0x1B reads %h before detection is turned off: %0d soft-bit slots in use, expected %0d", value,
                     value[19:16], detection_off_words[1]));
    end
    sent = cycle;
    ring_write(8'(CFG_CTRL), written_config[CFG_CTRL] & ~32'd1);
    written_config[CFG_CTRL] = written_config[CFG_CTRL] & ~32'd1;
    $display("BENCH NOTE %t: detection turned off in cycles %0d to %0d", $realtime, sent, cycle);
    if (llr_next != 0 || llr_valid_driven) fail("the first LLR beat was offered before detection was turned off");
  endtask

  // NEXT CASE
  // A run may judge a second case after the first (+then=NAME). A core reset between them
  // returns the configuration, the status words and the error word to their defaults, so
  // the second case starts as after power-up.
  task automatic next_case(input string name);
    $display("BENCH NOTE %t: core reset, then case %s", $realtime, name);
    core_reset_request = 1'b1;
    wait_clk(16);
    core_reset_request = 1'b0;
    wait_clk(RESET_SYNC_STAGES + 1);
    cut_phase = 0;
    report_checking = 1'b1;
    reports_matched = 0;
    test_name = name;
    load_case();
    $display("BENCH NOTE: case %s, %0d RE beats, %0d LLR beats, %0d reports", case_folder, re_count, llr_count, report_count);
    for (int i = 0; i < CFG_WORDS; i++) begin
      written_config[i] = default_config[i];
    end
    write_configuration();
    start_traffic();
    if (waiting_timeout_run) waiting_header_timeout_check();
    if (report_reset_run) report_reset_check();
    if (restart_run) mid_symbol_restart();
    if (detection_off_run) detection_off_write();
    wait_for_reports();
    check_missing_reports();
    check_status();
    check_overflow_bit();
    if (restart_run) check_restart_landing();
  endtask

  // WATCHDOG
  real         watchdog_ns;
  string       next_name;
  logic [31:0] next_counts [0:15];

  initial begin
    #1;
    wait (case_loaded);
    watchdog_ns = (real'(input_cycles) + real'(timeout_cycles) + 200000.0) * clk_period_ns * (reset_run ? 3.0 : 1.0)
                  + 200.0 * RING_ANSWER_CYCLES * RING_PERIOD_NS + (cut_run ? 300000.0 * clk_period_ns : 0.0);
    if ($value$plusargs("then=%s", next_name)) begin
      $readmemh({"tests/cases/", next_name, "/counts.hex"}, next_counts, 0, 15);
      watchdog_ns += (real'(next_counts[12]) + real'(next_counts[9]) + 100000.0) * clk_period_ns
                     + 100.0 * RING_ANSWER_CYCLES * RING_PERIOD_NS;
    end
    if ($value$plusargs("then2=%s", next_name)) begin
      $readmemh({"tests/cases/", next_name, "/counts.hex"}, next_counts, 0, 15);
      watchdog_ns += (real'(next_counts[12]) + real'(next_counts[9]) + 100000.0) * clk_period_ns
                     + 100.0 * RING_ANSWER_CYCLES * RING_PERIOD_NS;
    end
    #(watchdog_ns);
    $display("BENCH ERROR %t: watchdog after %0d cycles: %0d of %0d RE beats and %0d of %0d LLR beats sent, %0d of %0d reports",
             $realtime, cycle, re_accepted, re_count, llr_accepted, llr_count, reports_matched, report_count);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // MAIN SEQUENCE
  initial begin
    string name;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    test_name = name;
    load_case();
    case_loaded = 1'b1;
    $display("BENCH NOTE: case %s, %0d RE beats, %0d LLR beats, %0d reports, clk period %0.4f ns", case_folder, re_count,
             llr_count, report_count, clk_period_ns);
    for (int i = 0; i < CFG_WORDS; i++) begin
      written_config[i] = default_config[i];
    end

    // Both resets from the start for more than eight cycles of each clock; checks begin once
    // they have acted
    wait_ring(RESET_RING_CYCLES);
    checks_on = 1'b1;
    wait_ring(2);
    ring_reset_request = 1'b0;
    @(negedge clk);
    core_reset_request = 1'b0;
    wait_ring(4);

    // Configuration, then traffic
    if (reset_run) begin
      check_configuration("after power-up reset");
    end
    write_configuration();
    if (reset_run) ring_protocol_checks();
    start_traffic();
    if (waiting_timeout_run) waiting_header_timeout_check();
    if (report_reset_run) report_reset_check();
    if (first_dropped >= 0) watch_overflow();
    if (reset_run) ring_reset_sequence();
    if (late_write_run) late_report_write();
    if (detection_off_run) detection_off_write();
    wait_for_reports();
    check_missing_reports();
    check_status();
    check_overflow_bit();
    if (cut_run) detection_cut_phases();

    // Second pass of the reset run: core resets in mid-traffic, reports no longer judged.
    // The bench's own LLR codeword replaces the case's, so that the first reset cuts it.
    if (reset_run) begin
      detector_restart_check();
      pass_number = 1;
      re_hold = 1'b1;
      make_cut_codeword();
      llr_bench_next = 1'b1;
      start_traffic();
      core_reset_sequence();
      wait (re_done && llr_done);
      wait_clk(drain_cycles);
      write_configuration();
      check_configuration("at the end of the second pass");

      // Third pass: the case again after the core resets, judged in full
      pass_number = 2;
      report_checking = 1'b1;
      reports_matched = 0;
      for (int i = 0; i < MAX_REPORTS; i++) begin
        report_matched[i] = 1'b0;
      end
      llr_bench_next = 1'b0;
      start_traffic();
      wait_for_reports();
      check_missing_reports();
      check_status();
      check_overflow_bit();
    end

    // Overflow bounds and the workload figure
    if (late_write_run && late_reports == 0) fail("no table report was shown after the write of word 7");
    if (first_dropped >= 0) begin
      if (re_first_dropped_cycle < 0) fail("the first dropped beat was never sent");
      if (error_reads_before == 0 || error_reads_after == 0) begin
        fail($sformatf("the error word was read %0d times before and %0d times after the first dropped beat; both must be seen",
                       error_reads_before, error_reads_after));
      end
      if (second_dropped >= 0 && (re_second_dropped_cycle < 0 || error_reads_cleared == 0 || error_reads_again == 0)) begin
        fail($sformatf("second overflow episode: first dropped beat %0d sent in cycle %0d, error word read %0d times after the clear and %0d times after that beat; all must be seen",
                       second_dropped, re_second_dropped_cycle, error_reads_cleared, error_reads_again));
      end
    end
    if (workload_run) begin
      if (busy_good && pairs_good && pairs_read != 0) begin
        $display("FIGURE re_pair_cycles %0.2f", real'(busy_read) / real'(pairs_read));
        $display("FIGURE workload_from_ns %0.1f", measured_from_ns);
        $display("FIGURE workload_to_ns %0.1f", measured_to_ns);
      end else begin
        fail("busy and pair counts could not be read for the workload figure");
      end
    end

    // A second and a third case, judged in full like the first
    if ($value$plusargs("then=%s", name)) next_case(name);
    if ($value$plusargs("then2=%s", name)) next_case(name);

    $display("BENCH NOTE: %0d cycles, %0d RE and %0d LLR beats accepted, %0d forwarded, %0d reports received, %0d of %0d matched",
             cycle, re_accepted, llr_accepted, forward_beats, reports_received, reports_matched, report_count);
    $display("BENCH NOTE: %0d ring frames received, %0d cut, slowest access %0d ring cycles, error word %h at the end of the case",
             answers_received, answers_cut, ring_slowest, error_word_end);
    if (late_write_run) $display("BENCH NOTE: %0d table reports shown after the write of word 7", late_reports);
    if (llr_count > 0) begin
      $display("BENCH NOTE: longest wait of an LLR beat for s_llr_tready %0d cycles, %0d beats waited as marked", llr_stall_longest,
               llr_waited);
    end
    if (first_dropped >= 0) begin
      $display("BENCH NOTE: first dropped RE beat %0d accepted in cycle %0d; error word read %0d times before it and %0d times after",
               first_dropped, re_first_dropped_cycle, error_reads_before, error_reads_after);
      if (second_dropped >= 0) begin
        $display("BENCH NOTE: overflow bit cleared in cycle %0d; second episode from RE beat %0d, accepted in cycle %0d; error word read %0d times after the clear and %0d times after that beat",
                 overflow_clear_cycle, second_dropped, re_second_dropped_cycle, error_reads_cleared, error_reads_again);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (forward %0d, s_re_tready %0d, reset %0d, ring %0d, unexpected reports %0d, missing reports %0d)",
               failures, forward_errors, tready_errors, reset_errors, ring_errors, unexpected_reports, report_count - reports_matched);
    end
    $finish;
  end

endmodule
