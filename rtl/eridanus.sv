// Eridanus-UCI: blind PUCCH extractor for one monitored carrier.
module eridanus
  import eridanus_pkg::*;
#(
  parameter int LANES = 24
) (
  // CLOCK, RESET, TEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // RE INPUT
  input  logic [63:0] s_re_tdata,
  input  logic [23:0] s_re_tuser,
  input  logic        s_re_tlast,
  input  logic        s_re_tvalid,
  output logic        s_re_tready,

  // LLR INPUT
  input  logic [63:0] s_llr_tdata,
  input  logic        s_llr_tlast,
  input  logic        s_llr_tvalid,
  output logic        s_llr_tready,

  // RE FORWARD
  output logic [63:0] m_fwd_tdata,
  output logic [23:0] m_fwd_tuser,
  output logic        m_fwd_tlast,
  output logic        m_fwd_tvalid,

  // REPORTS
  output logic [63:0] m_rpt_tdata,
  output logic        m_rpt_tlast,
  output logic        m_rpt_tvalid,
  input  logic        m_rpt_tready,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid
);

  localparam int ROWS = LANES / SHIFTS;

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .rst_n     (ring_core_rst_n)
  );

  // Scan chains are stitched after placement; the RTL only reserves the ports.
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  cfg_t        cfg;
  status_t     status;
  logic [31:0] error_pulses;

  register_ring u_register_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .cfg            (cfg),
    .status         (status),
    .error_pulses   (error_pulses)
  );

  // RE INGRESS AND FORWARD PIPELINE
  logic        re_valid;
  logic [63:0] re_data;
  logic [6:0]  re_slot;
  logic [3:0]  re_symbol;
  logic        re_last;

  re_ingress u_re_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .s_re_tdata   (s_re_tdata),
    .s_re_tuser   (s_re_tuser),
    .s_re_tlast   (s_re_tlast),
    .s_re_tvalid  (s_re_tvalid),
    .s_re_tready  (s_re_tready),
    .m_fwd_tdata  (m_fwd_tdata),
    .m_fwd_tuser  (m_fwd_tuser),
    .m_fwd_tlast  (m_fwd_tlast),
    .m_fwd_tvalid (m_fwd_tvalid),
    .re_valid     (re_valid),
    .re_data      (re_data),
    .re_slot      (re_slot),
    .re_symbol    (re_symbol),
    .re_last      (re_last)
  );

  // RE DELAY MEMORY AND PASS SEQUENCER
  logic        seq_valid;
  logic [63:0] seq_data;
  re_ctl_t     seq_ctl;
  logic        f2_job_valid;
  logic        f2_job_ready;
  f2_job_t     f2_job;
  logic [31:0] overflow_count;
  logic        overflow_pulse;
  logic [31:0] busy_count;
  logic [31:0] pair_count;

  re_delay #(
    .ROWS (ROWS)
  ) u_re_delay (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .re_valid       (re_valid),
    .re_data        (re_data),
    .re_slot        (re_slot),
    .re_symbol      (re_symbol),
    .re_last        (re_last),
    .job_valid      (f2_job_valid),
    .job_ready      (f2_job_ready),
    .job            (f2_job),
    .seq_valid      (seq_valid),
    .seq_data       (seq_data),
    .seq_ctl        (seq_ctl),
    .overflow_count (overflow_count),
    .overflow_pulse (overflow_pulse),
    .busy_count     (busy_count),
    .pair_count     (pair_count)
  );

  // ROTATOR BANK AND CORRELATOR ROWS
  logic         [ROWS-1:0] result_valid;
  corr_result_t [ROWS-1:0] result;
  logic                    raw_valid;
  logic         [63:0]     raw_data;
  re_ctl_t                 raw_ctl;

  correlator_array #(
    .ROWS (ROWS)
  ) u_correlator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .seq_valid    (seq_valid),
    .seq_data     (seq_data),
    .seq_ctl      (seq_ctl),
    .result_valid (result_valid),
    .result       (result),
    .raw_valid    (raw_valid),
    .raw_data     (raw_data),
    .raw_ctl      (raw_ctl)
  );

  // DETECTOR AND FORMAT 2 SEARCH
  logic          event_valid;
  det_event_t    event_data;
  logic [2:0][31:0] detector_status;
  logic [3:0]    detector_errors;

  detector #(
    .ROWS (ROWS)
  ) u_detector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .result_valid (result_valid),
    .result       (result),
    .raw_valid    (raw_valid),
    .raw_data     (raw_data),
    .raw_ctl      (raw_ctl),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .job_valid    (f2_job_valid),
    .job_ready    (f2_job_ready),
    .job          (f2_job),
    .status       (detector_status),
    .errors       (detector_errors)
  );

  // CANDIDATES AND REPORTS
  logic             capture_valid;
  logic             capture_ready;
  lte_f2_capture_t  capture;
  logic             rm_result_valid;
  logic             rm_result_ready;
  decode_result_t   rm_result;
  logic             polar_result_valid;
  logic             polar_result_ready;
  decode_result_t   polar_result;
  logic [3:0][31:0] report_status;
  logic [3:0]       report_errors;

  uci_reports u_reports (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .event_valid        (event_valid),
    .event_data         (event_data),
    .capture_valid      (capture_valid),
    .capture_ready      (capture_ready),
    .capture            (capture),
    .rm_result_valid    (rm_result_valid),
    .rm_result_ready    (rm_result_ready),
    .rm_result          (rm_result),
    .polar_result_valid (polar_result_valid),
    .polar_result_ready (polar_result_ready),
    .polar_result       (polar_result),
    .m_rpt_tdata        (m_rpt_tdata),
    .m_rpt_tlast        (m_rpt_tlast),
    .m_rpt_tvalid       (m_rpt_tvalid),
    .m_rpt_tready       (m_rpt_tready),
    .status             (report_status),
    .errors             (report_errors)
  );

  // DEMAPPER, LLR INGRESS, SOFT BITS AND RM DECODER
  logic             polar_job_valid;
  logic             polar_job_ready;
  decode_job_t      polar_job;
  logic             soft_rd_valid;
  logic             soft_rd_ready;
  logic [2:0]       soft_rd_slot;
  logic [6:0]       soft_rd_addr;
  logic             soft_rd_data_valid;
  logic [63:0]      soft_rd_data;
  logic             polar_done;
  logic [2:0]       polar_done_slot;
  logic [3:0][31:0] soft_status;
  logic [3:0]       soft_errors;

  soft_path u_soft_path (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .raw_valid          (raw_valid),
    .raw_data           (raw_data),
    .raw_ctl            (raw_ctl),
    .demap_job_valid    (f2_job_valid & f2_job_ready),
    .demap_job          (f2_job),
    .capture_valid      (capture_valid),
    .capture_ready      (capture_ready),
    .capture            (capture),
    .s_llr_tdata        (s_llr_tdata),
    .s_llr_tlast        (s_llr_tlast),
    .s_llr_tvalid       (s_llr_tvalid),
    .s_llr_tready       (s_llr_tready),
    .polar_job_valid    (polar_job_valid),
    .polar_job_ready    (polar_job_ready),
    .polar_job          (polar_job),
    .soft_rd_valid      (soft_rd_valid),
    .soft_rd_ready      (soft_rd_ready),
    .soft_rd_slot       (soft_rd_slot),
    .soft_rd_addr       (soft_rd_addr),
    .soft_rd_data_valid (soft_rd_data_valid),
    .soft_rd_data       (soft_rd_data),
    .polar_done         (polar_done),
    .polar_done_slot    (polar_done_slot),
    .rm_result_valid    (rm_result_valid),
    .rm_result_ready    (rm_result_ready),
    .rm_result          (rm_result),
    .status             (soft_status),
    .errors             (soft_errors)
  );

  // POLAR DECODER
  logic [2:0][31:0] polar_status;
  logic [3:0]       polar_errors;

  polar_decoder u_polar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .job_valid          (polar_job_valid),
    .job_ready          (polar_job_ready),
    .job                (polar_job),
    .soft_rd_valid      (soft_rd_valid),
    .soft_rd_ready      (soft_rd_ready),
    .soft_rd_slot       (soft_rd_slot),
    .soft_rd_addr       (soft_rd_addr),
    .soft_rd_data_valid (soft_rd_data_valid),
    .soft_rd_data       (soft_rd_data),
    .done               (polar_done),
    .done_slot          (polar_done_slot),
    .result_valid       (polar_result_valid),
    .result_ready       (polar_result_ready),
    .result             (polar_result),
    .status             (polar_status),
    .errors             (polar_errors)
  );

  // STATUS WORDS AND ERROR BITS
  always_comb begin
    status = '0;
    status[STAT_OVERFLOW] = overflow_count;
    status[STAT_NOISE] = detector_status[0];
    status[STAT_DET0] = detector_status[1];
    status[STAT_DET0 + 1] = detector_status[2];
    for (int i = 0; i < 4; i++) begin
      status[STAT_CAND0 + i] = report_status[i];
      status[STAT_SOFT0 + i] = soft_status[i];
    end
    status[STAT_DECODE0] = polar_status[0];
    status[STAT_DECODE0 + 1] = polar_status[1];
    status[STAT_BUSY] = busy_count;
    status[STAT_PAIRS] = pair_count;
  end

  assign error_pulses = {15'd0, polar_errors, soft_errors, report_errors, detector_errors, overflow_pulse};

endmodule
