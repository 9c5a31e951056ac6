// Report output queue, decoder result intake and the two-beat report stream.
module rpt_output
  import eridanus_pkg::*;
  import cand_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  unit_cfg_t      cfg,

  // SCAN REPORTS
  input  logic           push,
  input  report_t        report,
  input  logic [6:0]     slot,                   // of every queued table report
  output logic           room,
  output logic           drained,

  // DECODER RESULTS
  input  logic           rm_result_valid,
  output logic           rm_result_ready,
  input  decode_result_t rm_result,
  input  logic           polar_result_valid,
  output logic           polar_result_ready,
  input  decode_result_t polar_result,

  // REPORT STREAM
  output logic [63:0]    m_rpt_tdata,
  output logic           m_rpt_tlast,
  output logic           m_rpt_tvalid,
  input  logic           m_rpt_tready,

  output logic [31:0]    sent,
  output logic           busy
);

  localparam int POINTER_W = $clog2(OUTPUT_DEPTH);

  // QUEUE OF TABLE REPORTS
  // The pointers carry one bit more than the index, so the count is their difference and
  // m_rpt_tready only steps the read pointer.
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;
  logic [POINTER_W:0] count;
  logic               pop;
  report_t            storage [OUTPUT_DEPTH];
  report_t            head;

  assign count = write_pointer - read_pointer;
  assign room = count != (POINTER_W + 1)'(OUTPUT_DEPTH);
  assign drained = count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_place
    logic    place_clk;
    report_t held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer[POINTER_W-1:0] == POINTER_W'(i)) | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      held <= report;
    end

    assign storage[i] = held;
  end

  assign head = storage[read_pointer[POINTER_W-1:0]];

  // TABLE REPORT BEATS
  // The scan decides a format 1 user's bits with the setting of its time, and the header
  // takes A from the setting when it is loaded. The payload is masked to that header's A,
  // so a write of the setting while reports wait leaves no bit at or above A.
  detail_f1_t  head_f1;
  detail_f0_t  head_f0;
  logic [15:0] stronger;
  logic [63:0] table_header;
  logic [63:0] table_payload;
  logic        header_two_bits;

  assign head_f1 = head.detail;
  assign head_f0 = head.detail;
  assign stronger = (head_f0.e16_first > head_f0.e16_second) ? head_f0.e16_first : head_f0.e16_second;

  always_comb begin
    if (!head.f1) begin
      table_header = report_header(KIND_NR_F0, slot, cfg.f0_start, head.prb, head.group, head.shift, 3'd0,
                                   4'(head_f0.present[0]) + 4'(head_f0.present[1]), 5'd1, F0_PAYLOAD_BITS,
                                   head_f0.present == (cfg.f0_two ? 2'b11 : 2'b01), stronger[15:5]);
      table_payload = 64'(head.detail);
    end else begin
      table_header = report_header(cfg.lte ? KIND_LTE_F1 : KIND_NR_F1, slot, cfg.lte ? 4'd0 : cfg.f1_start,
                                   head.prb, head.group, head.shift, head_f1.occ, head_f1.count, 5'd1,
                                   cfg.two_bits ? 7'd2 : 7'd1, 1'b1, head_f1.metric);
      table_payload = header_two_bits ? 64'(head_f1.bits) : 64'(head_f1.bits[0]);
    end
  end

  // DECODER RESULTS
  // A decoder's header goes out while its result waits, and the result is taken when its
  // payload beat is loaded. The decoders hold a result until it is taken, so both beats come
  // from it. Both beats are loaded only into an empty stream register, so the decoders' ready
  // bits never wait on m_rpt_tready. The decoders take turns, and after each table report a
  // waiting result goes first. Nothing is taken in reset or in the cycle after it.
  logic           active;
  logic           stream_valid;                  // the stream register holds a beat
  logic           beat;                          // 1 while the payload beat is next
  logic           from_decoder;                  // the payload beat is a decoder's
  logic           from_rm;                       // and the RM decoder's
  logic           decoder_turn;
  logic           decoder_first;
  logic           decoder_waiting;
  logic           header_slot;
  logic           pick_rm;
  logic           decoder_header;
  logic           decoder_payload;
  logic           use_rm;
  decode_result_t result;
  logic [63:0]    result_header;
  logic [10:0]    result_metric;

  assign decoder_waiting = rm_result_valid || polar_result_valid;
  assign header_slot = active && !stream_valid && !beat && (decoder_first || count == '0);
  assign pick_rm = rm_result_valid && (!polar_result_valid || !decoder_turn);
  assign decoder_header = header_slot && decoder_waiting;
  assign decoder_payload = !stream_valid && beat && from_decoder;
  assign rm_result_ready = decoder_payload && from_rm;
  assign polar_result_ready = decoder_payload && !from_rm;

  assign use_rm = beat ? from_rm : pick_rm;
  assign result = use_rm ? rm_result : polar_result;
  assign result_metric = (result.metric > 16'd2047) ? 11'h7FF : result.metric[10:0];
  assign result_header = report_header(result.key.kind, result.key.slot, result.key.symbol, result.key.prb,
                                       5'd0, 4'd0, 3'd0, 4'(result.key.symbols) + 4'd1, result.key.prbs,
                                       result.a, result.crc_ok, result_metric);

  // STREAM REGISTER
  // Only the load enable depends on m_rpt_tready. The next beat is chosen from registers. The
  // data register holds the complement, so that the flops' inverted outputs drive the port.
  logic        load;
  logic        table_next;
  logic        next_valid;
  logic [63:0] next_data;
  logic [63:0] data_inverted;
  logic        stream_clk;

  assign load = !stream_valid || m_rpt_tready;
  assign table_next = count != '0 && !(decoder_first && decoder_waiting);
  assign next_valid = decoder_header || decoder_payload || (beat ? !from_decoder : table_next);
  assign pop = load && beat && !from_decoder;

  always_comb begin
    if (decoder_header) begin
      next_data = result_header;
    end else if (!beat) begin
      next_data = table_header;
    end else if (from_decoder) begin
      next_data = result.payload & payload_mask(result.a);
    end else begin
      next_data = table_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      stream_valid <= 1'b0;
      m_rpt_tlast <= 1'b0;
      beat <= 1'b0;
      from_decoder <= 1'b0;
      from_rm <= 1'b0;
      decoder_turn <= 1'b0;
      decoder_first <= 1'b0;
    end else begin
      active <= 1'b1;
      if (load) begin
        stream_valid <= next_valid;
        if (next_valid) begin
          m_rpt_tlast <= beat;
          beat <= ~beat;
        end
      end
      if (decoder_header) begin
        from_decoder <= 1'b1;
        from_rm <= pick_rm;
        decoder_turn <= pick_rm;
        decoder_first <= 1'b0;
      end else if (load && !beat && table_next) begin
        from_decoder <= 1'b0;
        decoder_first <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && !beat && table_next && !decoder_header) begin
      header_two_bits <= cfg.two_bits;
    end
  end

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    data_inverted <= ~next_data;
  end

  assign m_rpt_tdata = ~data_inverted;

  // The valid register would still be high in the first cycle of a reset, so the reset itself
  // also gates the port.
  assign m_rpt_tvalid = stream_valid & rst_n;

  // REPORTS SENT
  // The counter holds its complement, so that the flops' inverted outputs drive the status word.
  logic [31:0] sent_inverted;
  logic        accepted;
  logic        sent_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= m_rpt_tvalid && m_rpt_tready && m_rpt_tlast;
    end
  end

  clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (accepted | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (!rst_n) begin
      sent_inverted <= '1;
    end else begin
      sent_inverted <= ~increment32(sent);
    end
  end

  assign sent = ~sent_inverted;

  assign busy = push || count != '0 || decoder_waiting || stream_valid || beat || accepted || !active;

endmodule
