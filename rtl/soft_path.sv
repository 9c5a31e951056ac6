// Soft path: format 2 demapping, LLR input, rate recovery, soft-bit memory and the RM decoder.
module soft_path
  import eridanus_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  cfg_t             cfg,

  // RAW STREAM AND DEMAP JOBS
  input  logic             raw_valid,
  input  logic [63:0]      raw_data,
  input  re_ctl_t          raw_ctl,
  input  logic             demap_job_valid,
  input  f2_job_t          demap_job,

  // LTE FORMAT 2 CAPTURES
  input  logic             capture_valid,
  output logic             capture_ready,
  input  lte_f2_capture_t  capture,

  // LLR INPUT
  input  logic [63:0]      s_llr_tdata,
  input  logic             s_llr_tlast,
  input  logic             s_llr_tvalid,
  output logic             s_llr_tready,

  // POLAR DECODER
  output logic             polar_job_valid,
  input  logic             polar_job_ready,
  output decode_job_t      polar_job,
  input  logic             soft_rd_valid,
  output logic             soft_rd_ready,
  input  logic [2:0]       soft_rd_slot,
  input  logic [6:0]       soft_rd_addr,
  output logic             soft_rd_data_valid,
  output logic [63:0]      soft_rd_data,
  input  logic             polar_done,
  input  logic [2:0]       polar_done_slot,

  // RM RESULTS
  output logic             rm_result_valid,
  input  logic             rm_result_ready,
  output decode_result_t   rm_result,

  // STATUS
  output logic [3:0][31:0] status,
  output logic [3:0]       errors
);

  // CONFIGURATION COPY
  // The fields that steer control are registered here, so no path runs from the register
  // ring into the allocation logic. The identities only seed the sequences and are taken
  // as they are. The configuration is static while detection is on.
  logic        detection;
  logic        lte;
  logic        two_symbols;
  logic [15:0] dmrs_id;
  logic [15:0] data_id;
  logic [15:0] rnti;
  logic [6:0]  payload_bits;
  logic [3:0]  estimate_shift;
  logic [3:0]  llr_shift;
  logic [1:0]  reserved_for_llr;
  logic [7:0]  llr_timeout;

  always_ff @(posedge clk) begin
    detection <= cfg[CFG_CTRL][0];
    lte <= cfg[CFG_CTRL][1];
    two_symbols <= cfg[CFG_DETECT0 + 2][4];
    payload_bits <= cfg[CFG_DEMAP0 + 1][6:0];
    estimate_shift <= cfg[CFG_DEMAP0 + 1][11:8];
    llr_shift <= cfg[CFG_DEMAP0 + 1][15:12];
    reserved_for_llr <= cfg[CFG_DECODE0][1:0];
    llr_timeout <= cfg[CFG_DECODE0][15:8];
  end

  assign dmrs_id = cfg[CFG_DETECT0 + 2][31:16];
  assign data_id = cfg[CFG_DEMAP0][15:0];
  assign rnti = cfg[CFG_DEMAP0][31:16];

  // SOFT-BIT MEMORY
  logic        demap_request_valid;
  logic        demap_request_write;
  logic [2:0]  demap_request_slot;
  logic [6:0]  demap_request_address;
  logic [63:0] demap_request_data;
  logic        demap_request_ready;
  logic        engine_request_valid;
  logic        engine_request_write;
  logic        engine_request_writeback;
  logic [2:0]  engine_request_slot;
  logic [6:0]  engine_request_address;
  logic [63:0] engine_request_data;
  logic        engine_request_ready;
  logic        demap_read_valid;
  logic        engine_read_valid;
  logic [63:0] read_data;

  soft_memory u_memory (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .demap_valid       (demap_request_valid),
    .demap_write       (demap_request_write),
    .demap_slot        (demap_request_slot),
    .demap_address     (demap_request_address),
    .demap_data        (demap_request_data),
    .demap_ready       (demap_request_ready),
    .engine_valid      (engine_request_valid),
    .engine_write      (engine_request_write),
    .engine_writeback  (engine_request_writeback),
    .engine_slot       (engine_request_slot),
    .engine_address    (engine_request_address),
    .engine_data       (engine_request_data),
    .engine_ready      (engine_request_ready),
    .polar_valid       (soft_rd_valid),
    .polar_slot        (soft_rd_slot),
    .polar_address     (soft_rd_addr),
    .polar_ready       (soft_rd_ready),
    .demap_read_valid  (demap_read_valid),
    .engine_read_valid (engine_read_valid),
    .polar_read_valid  (soft_rd_data_valid),
    .read_data         (read_data)
  );

  assign soft_rd_data = read_data;

  // SLOT TABLE
  logic        f2_arriving;
  logic        f2_valid;
  logic        f2_second;
  report_key_t f2_key;
  logic [12:0] f2_e;
  logic        f2_taken;
  logic [2:0]  f2_slot;
  logic        f2_no_slot;
  logic        lte_request;
  report_key_t lte_key;
  logic        lte_grant;
  logic        llr_request;
  report_key_t llr_key;
  logic [6:0]  llr_a;
  logic [12:0] llr_e;
  logic        llr_grant;
  logic [2:0]  granted_slot;
  logic        staged_done;
  logic [2:0]  staged_done_slot;
  logic        staged_done_bad;
  logic        pass_valid;
  logic [6:0]  pass_slot;
  logic [3:0]  pass_symbol;
  logic        recovery_valid;
  logic        recovery_ready;
  logic [2:0]  recovery_slot;
  logic [6:0]  recovery_a;
  logic [12:0] recovery_e;
  logic        recovery_polar;
  report_key_t recovery_key;
  logic        engine_done;
  logic [2:0]  engine_slot;
  logic        engine_good;
  logic [3:0]  engine_log2n;
  logic        abandoned;
  logic        dropped_bad;
  logic [3:0]  in_use;

  soft_slots u_slots (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .detection        (detection),
    .lte              (lte),
    .format2_a        (payload_bits),
    .reserved_for_llr (reserved_for_llr),
    .f2_arriving      (f2_arriving),
    .f2_valid         (f2_valid),
    .f2_second        (f2_second),
    .f2_key           (f2_key),
    .f2_e             (f2_e),
    .f2_taken         (f2_taken),
    .f2_slot          (f2_slot),
    .f2_no_slot       (f2_no_slot),
    .lte_request      (lte_request),
    .lte_key          (lte_key),
    .lte_grant        (lte_grant),
    .llr_request      (llr_request),
    .llr_key          (llr_key),
    .llr_a            (llr_a),
    .llr_e            (llr_e),
    .llr_grant        (llr_grant),
    .granted_slot     (granted_slot),
    .staged_done      (staged_done),
    .staged_done_slot (staged_done_slot),
    .staged_done_bad  (staged_done_bad),
    .pass_valid       (pass_valid),
    .pass_slot        (pass_slot),
    .pass_symbol      (pass_symbol),
    .recovery_valid   (recovery_valid),
    .recovery_ready   (recovery_ready),
    .recovery_slot    (recovery_slot),
    .recovery_a       (recovery_a),
    .recovery_e       (recovery_e),
    .recovery_polar   (recovery_polar),
    .recovery_key     (recovery_key),
    .engine_done      (engine_done),
    .engine_slot      (engine_slot),
    .engine_good      (engine_good),
    .engine_log2n     (engine_log2n),
    .polar_job_valid  (polar_job_valid),
    .polar_job_ready  (polar_job_ready),
    .polar_job        (polar_job),
    .polar_done       (polar_done),
    .polar_done_slot  (polar_done_slot),
    .abandoned        (abandoned),
    .dropped_bad      (dropped_bad),
    .in_use           (in_use)
  );

  // DEMAPPER
  logic        data_ready;
  logic [30:0] data_x1;
  logic [30:0] data_x2;
  logic        f2_dropped;
  logic        lte_dropped;

  soft_demapper u_demapper (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lte              (lte),
    .two_symbols      (two_symbols),
    .dmrs_id          (dmrs_id),
    .data_id          (data_id),
    .rnti             (rnti),
    .payload_bits     (payload_bits),
    .estimate_shift   (estimate_shift),
    .llr_shift        (llr_shift),
    .raw_valid        (raw_valid),
    .raw_data         (raw_data),
    .raw_ctl          (raw_ctl),
    .demap_job_valid  (demap_job_valid),
    .demap_job        (demap_job),
    .capture_valid    (capture_valid),
    .capture_ready    (capture_ready),
    .capture          (capture),
    .f2_arriving      (f2_arriving),
    .f2_valid         (f2_valid),
    .f2_second        (f2_second),
    .f2_key           (f2_key),
    .f2_e             (f2_e),
    .f2_taken         (f2_taken),
    .f2_slot          (f2_slot),
    .f2_no_slot       (f2_no_slot),
    .lte_request      (lte_request),
    .lte_key          (lte_key),
    .lte_grant        (lte_grant),
    .granted_slot     (granted_slot),
    .staged_done      (staged_done),
    .staged_done_slot (staged_done_slot),
    .staged_done_bad  (staged_done_bad),
    .pass_valid       (pass_valid),
    .pass_slot        (pass_slot),
    .pass_symbol      (pass_symbol),
    .request_valid    (demap_request_valid),
    .request_write    (demap_request_write),
    .request_slot     (demap_request_slot),
    .request_address  (demap_request_address),
    .request_data     (demap_request_data),
    .request_ready    (demap_request_ready),
    .read_valid       (demap_read_valid),
    .read_data        (read_data),
    .data_ready       (data_ready),
    .data_x1          (data_x1),
    .data_x2          (data_x2),
    .f2_dropped       (f2_dropped),
    .lte_dropped      (lte_dropped)
  );

  // LLR INPUT
  logic        stream_valid;
  logic        stream_ready;
  logic [2:0]  stream_slot;
  logic        stream_polar;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_abort;
  logic        header_error;
  logic        length_error;
  logic        timeout_error;

  llr_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .timeout_units (llr_timeout),
    .s_llr_tdata  (s_llr_tdata),
    .s_llr_tlast  (s_llr_tlast),
    .s_llr_tvalid (s_llr_tvalid),
    .s_llr_tready (s_llr_tready),
    .slot_request (llr_request),
    .slot_key     (llr_key),
    .slot_a       (llr_a),
    .slot_e       (llr_e),
    .slot_grant   (llr_grant),
    .slot_granted (granted_slot),
    .job_valid    (stream_valid),
    .job_ready    (stream_ready),
    .job_slot     (stream_slot),
    .job_polar    (stream_polar),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_abort   (beat_abort),
    .header_error (header_error),
    .length_error (length_error),
    .timeout_error (timeout_error)
  );

  // RATE RECOVERY
  logic        rm_idle;
  logic        rm_start;
  report_key_t rm_key;
  logic [6:0]  rm_a;
  logic        rm_beat_valid;
  logic [63:0] rm_beat_data;
  logic [7:0]  rm_beat_flips;
  logic        rm_finish;
  logic        rm_good;

  llr_recovery u_recovery (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .staged_valid      (recovery_valid),
    .staged_ready      (recovery_ready),
    .staged_slot       (recovery_slot),
    .staged_a          (recovery_a),
    .staged_e          (recovery_e),
    .staged_polar      (recovery_polar),
    .staged_lte        (recovery_key.kind != KIND_NR_F2),
    .staged_key        (recovery_key),
    .stream_valid      (stream_valid),
    .stream_ready      (stream_ready),
    .stream_slot       (stream_slot),
    .stream_a          (llr_a),
    .stream_e          (llr_e),
    .stream_polar      (stream_polar),
    .stream_key        (llr_key),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_abort        (beat_abort),
    .sequence_ready    (data_ready),
    .sequence_x1       (data_x1),
    .sequence_x2       (data_x2),
    .request_valid     (engine_request_valid),
    .request_write     (engine_request_write),
    .request_writeback (engine_request_writeback),
    .request_slot      (engine_request_slot),
    .request_address   (engine_request_address),
    .request_data      (engine_request_data),
    .request_ready     (engine_request_ready),
    .read_valid        (engine_read_valid),
    .read_data         (read_data),
    .rm_idle           (rm_idle),
    .rm_start          (rm_start),
    .rm_key            (rm_key),
    .rm_a              (rm_a),
    .rm_beat_valid     (rm_beat_valid),
    .rm_beat_data      (rm_beat_data),
    .rm_beat_flips     (rm_beat_flips),
    .rm_finish         (rm_finish),
    .rm_good           (rm_good),
    .done_valid        (engine_done),
    .done_slot         (engine_slot),
    .done_good         (engine_good),
    .done_log2n        (engine_log2n)
  );

  // RM DECODER
  rm_decoder u_rm (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .idle         (rm_idle),
    .start        (rm_start),
    .start_key    (rm_key),
    .start_a      (rm_a),
    .beat_valid   (rm_beat_valid),
    .beat_data    (rm_beat_data),
    .beat_flips   (rm_beat_flips),
    .finish       (rm_finish),
    .good         (rm_good),
    .result_valid (rm_result_valid),
    .result_ready (rm_result_ready),
    .result       (rm_result)
  );

  // STATUS COUNTERS
  // Each counter has its own clock gate, open for its event and during reset.
  localparam int COUNTERS = 7;

  logic             format2_other;
  logic [COUNTERS-1:0]       counted;
  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS-1:0]       count_clk;
  logic [3:0]                used;
  logic [3:0]                peak_in_use;

  assign format2_other = f2_dropped || abandoned || dropped_bad;
  assign counted = {lte_dropped, polar_job_valid && polar_job_ready, rm_result_valid && rm_result_ready,
                    length_error, header_error, format2_other, f2_no_slot};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    logic [15:0] value;
    logic        low_full;                       // the lower byte is 0xFF

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((counted[c] && value != 16'hFFFF) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (count_clk[c])
    );

    // The gate opens for the event or for reset, and no event is seen in reset. The upper
    // byte takes its carry from a flag kept with the lower byte, so each adder is 8 bits.
    always_ff @(posedge count_clk[c]) begin
      if (counted[c]) begin
        value <= {value[15:8] + 8'(low_full), value[7:0] + 8'd1};
        low_full <= (value[7:0] == 8'hFE);
      end else begin
        value <= '0;
        low_full <= 1'b0;
      end
    end

    assign count[c] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      peak_in_use <= '0;
      errors <= '0;
    end else begin
      used <= in_use;
      if (used > peak_in_use) begin
        peak_in_use <= used;
      end
      errors <= {lte_dropped, header_error || length_error || timeout_error, format2_other, f2_no_slot};
    end
  end

  // LLR codewords ended by the time-out, saturating at 255
  logic [7:0] timeouts;
  logic       timeout_clk;

  clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      ((timeout_error && timeouts != 8'hFF) || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeouts <= '0;
    end else begin
      timeouts <= timeouts + 8'd1;
    end
  end

  assign status[0] = {count[1], count[0]};
  assign status[1] = {count[3], count[2]};
  assign status[2] = {count[5], count[4]};
  assign status[3] = {timeouts, peak_in_use, used, count[6]};

endmodule
