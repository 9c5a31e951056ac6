// Unit bench of the report output: sends reports until the sent count passes bit 18 and checks each one.
module report_count_tb;

  import eridanus_pkg::*;
  import cand_pkg::*;

  localparam int QUIET_LIMIT = 20000;            // cycles without a report before the run fails
  localparam int CYCLE_LIMIT = 4000000;
  localparam int ERROR_LIMIT = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  unit_cfg_t cfg = '0;

  // DUT
  logic           push = 1'b0;
  report_t        report = '0;
  logic [6:0]     slot = '0;
  logic           room;
  logic           drained;
  logic           rm_result_valid = 1'b0;
  logic           rm_result_ready;
  decode_result_t rm_result = '0;
  logic           polar_result_valid = 1'b0;
  logic           polar_result_ready;
  decode_result_t polar_result = '0;
  logic [63:0]    m_rpt_tdata;
  logic           m_rpt_tlast;
  logic           m_rpt_tvalid;
  logic           m_rpt_tready = 1'b0;
  logic [31:0]    sent;
  logic           busy;

  rpt_output u_output (.*);

  always #5 clk = ~clk;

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
  string names [7] = '{"sent", "held", "tlast", "header", "payload", "missing", "timeout"};
  int    failures [7];

  function automatic void fail(int check, string text);
    failures[check]++;
    if (failures[check] <= 5) begin
      $display("ERROR %s: %s", names[check], text);
    end
  endfunction

  // EXPECTED REPORTS
  logic [63:0] expected_header [$];
  logic [63:0] expected_payload [$];

  // Header fields as the interface specification lists them.
  function automatic logic [63:0] header_word(logic [3:0] kind, logic [6:0] report_slot, logic [3:0] symbol,
                                              logic [8:0] prb, logic [4:0] group, logic [3:0] shift,
                                              logic [2:0] cover_code, logic [3:0] symbols, logic [4:0] prbs,
                                              logic [6:0] a, logic valid, logic [10:0] metric);
    logic [63:0] word;
    word = '0;
    word[3:0] = kind;
    word[10:4] = report_slot;
    word[14:11] = symbol;
    word[23:15] = prb;
    word[28:24] = group;
    word[32:29] = shift;
    word[35:33] = cover_code;
    word[39:36] = symbols;
    word[44:40] = prbs;
    word[51:45] = a;
    word[52] = valid;
    word[63:53] = metric;
    return word;
  endfunction

  function automatic logic [63:0] below_a(logic [63:0] payload, int a);
    for (int b = a; b < 64; b++) begin
      payload[b] = 1'b0;
    end
    return payload;
  endfunction

  function automatic report_t table_report();
    report_t    entry;
    detail_f0_t f0;
    detail_f1_t f1;
    int         a;
    logic [15:0] larger;

    entry.f1 = cfg.lte || draw()[40];
    entry.prb = 9'(below(273));
    entry.group = 5'(below(30));
    entry.shift = 4'(below(12));
    if (entry.f1) begin
      f1 = '0;
      f1.bits = draw()[41:40];
      f1.occ = 3'(below(cfg.lte ? 3 : 7));
      f1.count = 4'(1 + below(15));
      f1.metric = draw()[50:40];
      entry.detail = f1;
      a = cfg.two_bits ? 2 : 1;
      expected_header.push_back(header_word(cfg.lte ? KIND_LTE_F1 : KIND_NR_F1, slot, cfg.lte ? 4'd0 : cfg.f1_start,
                                            entry.prb, entry.group, entry.shift, f1.occ, f1.count, 5'd1, 7'(a),
                                            1'b1, f1.metric));
      expected_payload.push_back(below_a(64'(f1.bits), a));
    end else begin
      f0.present = cfg.f0_two ? 2'(1 + below(3)) : 2'b01;
      f0.second_shift = 4'(below(12));
      f0.e16_first = draw()[55:40];
      f0.e16_second = f0.present[1] ? draw()[55:40] : 16'd0;
      entry.detail = f0;
      larger = (f0.e16_first > f0.e16_second) ? f0.e16_first : f0.e16_second;
      expected_header.push_back(header_word(KIND_NR_F0, slot, cfg.f0_start, entry.prb, entry.group, entry.shift,
                                            3'd0, 4'(f0.present[0]) + 4'(f0.present[1]), 5'd1, 7'd38,
                                            f0.present == (cfg.f0_two ? 2'b11 : 2'b01), larger[15:5]));
      expected_payload.push_back({26'd0, f0.present, f0.second_shift, f0.e16_second, f0.e16_first});
    end
    return entry;
  endfunction

  function automatic decode_result_t decoder_result();
    decode_result_t result;
    logic [3:0]     kinds [3] = '{KIND_NR_F2, KIND_NR_F34, KIND_LTE_F2};

    result.key.kind = kinds[below(3)];
    result.key.slot = draw()[46:40];
    result.key.symbol = 4'(below(14));
    result.key.prb = 9'(below(273));
    result.key.prbs = 5'(1 + below(16));
    result.key.symbols = draw()[42:40];
    result.a = 7'(1 + below(64));
    result.crc_ok = draw()[40];
    result.metric = draw()[40] ? 16'(below(4096)) : draw()[55:40];
    result.payload = draw();
    expected_header.push_back(header_word(result.key.kind, result.key.slot, result.key.symbol, result.key.prb,
                                          5'd0, 4'd0, 3'd0, 4'(result.key.symbols) + 4'd1, result.key.prbs,
                                          result.a, result.crc_ok,
                                          (result.metric > 16'd2047) ? 11'h7FF : result.metric[10:0]));
    expected_payload.push_back(below_a(result.payload, int'(result.a)));
    return result;
  endfunction

  // A received report takes the expected one with both beats equal, or else the first with its header.
  function automatic void receive(logic [63:0] header, logic [63:0] payload);
    int both = -1;
    int header_only = -1;
    foreach (expected_header[i]) begin
      if (expected_header[i] == header && expected_payload[i] == payload && both < 0) begin
        both = i;
      end
      if (expected_header[i] == header && header_only < 0) begin
        header_only = i;
      end
    end
    if (both < 0 && header_only < 0) begin
      fail(3, $sformatf("header %h matches no report sent in", header));
      return;
    end
    if (both < 0) begin
      fail(4, $sformatf("header %h with payload %h, expected %h", header, payload, expected_payload[header_only]));
      both = header_only;
    end
    expected_header.delete(both);
    expected_payload.delete(both);
  endfunction

  // RUN
  int unsigned seed;
  int          target;
  int          issued;
  int          received;
  int          table_count;
  int          decoder_count;
  int          cycle;
  int          quiet;
  int          idle;
  int          phase_left;
  int          ready_percent;
  int          stall;
  int          decoder_gap;
  int          rm_wait;
  int          polar_wait;
  int          push_percent;
  int          sent_checks;
  logic [31:0] count;
  logic [31:0] count_one_back;
  logic [31:0] count_two_back;
  logic        rm_taken;
  logic        polar_taken;
  logic        waiting;
  logic [63:0] waiting_data;
  logic        waiting_last;
  logic        header_seen;
  logic [63:0] header;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reports=%d", target)) begin
      target = (1 << 18) + 64;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    foreach (failures[i]) begin
      failures[i] = 0;
    end
    {issued, received, table_count, decoder_count, cycle, quiet, idle, phase_left, stall, sent_checks} = '0;
    {rm_wait, polar_wait} = '0;
    {count, count_one_back, count_two_back} = '0;
    {rm_taken, polar_taken, waiting, header_seen} = '0;
    ready_percent = 100;
    decoder_gap = 0;
    push_percent = 100;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (1) begin
      @(negedge clk);
      cycle++;

      // SENT COUNT
      // The count takes a report one cycle after its payload handshake, so it shows in the
      // second cycle after that handshake.
      sent_checks++;
      if (sent !== count_two_back) begin
        fail(0, $sformatf("cycle %0d: sent %0d, expected %0d", cycle, sent, count_two_back));
      end

      // STREAM HELD WHILE IT WAITS
      if (waiting && (m_rpt_tvalid !== 1'b1 || m_rpt_tdata !== waiting_data || m_rpt_tlast !== waiting_last)) begin
        fail(1, $sformatf("cycle %0d: beat changed while m_rpt_tready was low", cycle));
      end

      // DECODER RESULTS
      // A result is held unchanged until it is taken, and the next one follows after a gap.
      if (rm_taken) begin
        rm_result_valid = 1'b0;
        rm_wait = below(decoder_gap + 1);
      end
      if (polar_taken) begin
        polar_result_valid = 1'b0;
        polar_wait = below(decoder_gap + 1);
      end
      if (decoder_gap > 0 && issued < target) begin
        if (!rm_result_valid && rm_wait-- <= 0) begin
          rm_result = decoder_result();
          rm_result_valid = 1'b1;
          issued++;
          decoder_count++;
        end
        if (!polar_result_valid && polar_wait-- <= 0 && issued < target) begin
          polar_result = decoder_result();
          polar_result_valid = 1'b1;
          issued++;
          decoder_count++;
        end
      end

      // PHASES
      // The slot and configuration change only while no table report waits, as at a scan's end.
      if (phase_left == 0 && drained) begin
        phase_left = 1 + below(400);
        slot = draw()[46:40];
        cfg.lte = below(4) == 0;
        cfg.two_bits = draw()[40];
        cfg.f0_two = draw()[40];
        cfg.f0_start = 4'(below(13));
        cfg.f1_start = 4'(below(11));
        case (below(5))
          0: ready_percent = 100;
          1: ready_percent = 90;
          2: ready_percent = 70;
          3: ready_percent = 50;
          default: ready_percent = 15;
        endcase
        case (below(4))
          0: decoder_gap = 0;
          1: decoder_gap = 4;
          2: decoder_gap = 40;
          default: decoder_gap = 400;
        endcase
        push_percent = below(2) == 0 ? 100 : 30 + below(70);
      end

      // TABLE REPORTS
      push = 1'b0;
      if (phase_left > 0 && room && issued < target && below(100) < push_percent) begin
        report = table_report();
        push = 1'b1;
        phase_left--;
        issued++;
        table_count++;
      end

      // BACKPRESSURE
      if (stall > 0) begin
        stall--;
        m_rpt_tready = 1'b0;
      end else if (below(3000) == 0) begin
        stall = below(500);
        m_rpt_tready = 1'b0;
      end else begin
        m_rpt_tready = below(100) < ready_percent;
      end

      // HANDSHAKES OF THIS CYCLE
      // Every input is set and every output is a register, so the handshakes are known here.
      rm_taken = rm_result_valid && rm_result_ready;
      polar_taken = polar_result_valid && polar_result_ready;
      waiting = m_rpt_tvalid && !m_rpt_tready;
      waiting_data = m_rpt_tdata;
      waiting_last = m_rpt_tlast;
      if (m_rpt_tvalid && m_rpt_tready) begin
        if (!header_seen) begin
          if (m_rpt_tlast !== 1'b0) begin
            fail(2, $sformatf("cycle %0d: tlast on a header beat", cycle));
          end
          header = m_rpt_tdata;
          header_seen = 1'b1;
        end else begin
          if (m_rpt_tlast !== 1'b1) begin
            fail(2, $sformatf("cycle %0d: no tlast on a payload beat", cycle));
          end
          receive(header, m_rpt_tdata);
          header_seen = 1'b0;
          count++;
          received++;
          quiet = 0;
        end
      end
      count_two_back = count_one_back;
      count_one_back = count;

      // END OF THE RUN
      quiet++;
      if (issued >= target && !m_rpt_tvalid && !rm_result_valid && !polar_result_valid && drained && !header_seen) begin
        idle++;
      end else begin
        idle = 0;
      end
      if (idle >= 100) begin
        break;
      end
      if (failures.sum() >= ERROR_LIMIT) begin
        $display("ERROR run stopped after %0d failures", ERROR_LIMIT);
        break;
      end
      if (quiet > QUIET_LIMIT || cycle > CYCLE_LIMIT) begin
        fail(6, $sformatf("cycle %0d: no report for %0d cycles, %0d of %0d received", cycle, quiet, received, issued));
        break;
      end
    end

    foreach (expected_header[i]) begin
      fail(5, $sformatf("report %h %h never came", expected_header[i], expected_payload[i]));
    end
    $display("SUMMARY reports %0d issued %0d table %0d decoder %0d sent %0d cycles %0d sent_checks %0d",
             received, issued, table_count, decoder_count, sent, cycle, sent_checks);
    foreach (failures[i]) begin
      $display("CHECK %s failures %0d", names[i], failures[i]);
    end
    $finish;
  end

endmodule
