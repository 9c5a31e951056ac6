// Candidates and reports: candidate table, cover-code combining, decisions, LTE format 2 capture and reports.
module uci_reports
  import eridanus_pkg::*;
  import cand_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  cfg_t             cfg,

  // DETECTOR EVENTS
  input  logic             event_valid,
  input  det_event_t       event_data,

  // LTE FORMAT 2 CAPTURE
  output logic             capture_valid,
  input  logic             capture_ready,
  output lte_f2_capture_t  capture,

  // DECODER RESULTS
  input  logic             rm_result_valid,
  output logic             rm_result_ready,
  input  decode_result_t   rm_result,
  input  logic             polar_result_valid,
  output logic             polar_result_ready,
  input  decode_result_t   polar_result,

  // REPORTS
  output logic [63:0]      m_rpt_tdata,
  output logic             m_rpt_tlast,
  output logic             m_rpt_tvalid,
  input  logic             m_rpt_tready,

  output logic [3:0][31:0] status,
  output logic [3:0]       errors
);

  unit_cfg_t unit_cfg;

  assign unit_cfg = decode_cfg(cfg);

  // CLOCK GATES
  logic candidates_clk;
  logic scan_clk;
  logic output_clk;
  logic candidates_wanted;
  logic scan_wanted;
  logic output_wanted;

  clock_gate u_candidates_gate (
    .clk         (clk),
    .enable      (candidates_wanted | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (candidates_clk)
  );

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_wanted | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (scan_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_wanted | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (output_clk)
  );

  // INTAKE AND QUEUE
  logic         seen_valid;
  logic         slot_change;
  logic         entry_valid;
  queue_entry_t entry;
  logic [LEVEL_BITS-1:0] entry_level;
  logic [11:0]  entry_bin;
  logic         estimate;
  logic         estimate_domain;
  logic [4:0]   entry_group;
  logic [8:0]   entry_listed_prb;
  logic [7:0]   entry_part [4];
  logic         queue_drop;
  logic         head_valid;
  queue_entry_t head_entry;
  logic         pop;

  cand_intake u_intake (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg          (unit_cfg),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .seen_valid   (seen_valid),
    .slot_change  (slot_change),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .entry_level  (entry_level),
    .entry_bin    (entry_bin),
    .estimate     (estimate),
    .domain       (estimate_domain),
    .entry_group     (entry_group),
    .entry_listed_prb (entry_listed_prb),
    .entry_part      (entry_part)
  );

  cand_queue u_queue (
    .clk        (candidates_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (entry_valid),
    .push_entry (entry),
    .dropped    (queue_drop),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (pop)
  );

  // HOP ESTIMATE
  logic [3:0] lookup_symbol;
  logic [3:0] hop;
  logic       hop_valid;
  logic       hop_clear;
  logic       hop_busy;

  cand_hop u_hop (
    .clk           (candidates_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (unit_cfg),
    .slot_change   (slot_change),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_level   (entry_level),
    .entry_bin     (entry_bin),
    .estimate      (estimate),
    .domain        (estimate_domain),
    .entry_group   (entry_group),
    .entry_listed_prb (entry_listed_prb),
    .entry_part    (entry_part),
    .lookup_symbol (lookup_symbol),
    .hop           (hop),
    .hop_valid     (hop_valid),
    .clear         (hop_clear),
    .busy          (hop_busy)
  );

  // QUEUE HEAD
  logic        token_valid;
  token_t      token;
  logic        token_ready;
  logic        update_busy;
  logic        scan_busy;
  logic        scan_both;
  logic        scan_parity;
  logic        scan_start;
  logic [6:0]  scan_slot;
  logic [15:0] misses;
  logic        miss;
  logic        early_close;
  logic        head_busy;

  cand_head u_head (
    .clk           (candidates_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (unit_cfg),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .pop           (pop),
    .intake_busy   (seen_valid),
    .lookup_symbol (lookup_symbol),
    .hop           (hop),
    .hop_valid     (hop_valid),
    .hop_busy      (hop_busy),
    .clear         (hop_clear),
    .token_valid   (token_valid),
    .token         (token),
    .token_ready   (token_ready),
    .update_busy   (update_busy),
    .scan_busy     (scan_busy),
    .scan_both     (scan_both),
    .scan_parity   (scan_parity),
    .scan_start    (scan_start),
    .scan_slot     (scan_slot),
    .capture_valid (capture_valid),
    .capture_ready (capture_ready),
    .capture       (capture),
    .misses        (misses),
    .miss          (miss),
    .early_close   (early_close),
    .busy          (head_busy)
  );

  // TABLE UPDATES
  logic         update_request;
  logic         update_write;
  logic         update_parity;
  logic [7:0]   update_index;
  logic [127:0] update_data;
  logic [127:0] table_read;
  logic         update_read_due;
  logic         update_read_parity;
  logic         update_forward;
  logic         update_result;
  logic         table_drop;

  cand_update u_update (
    .clk            (candidates_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lte            (unit_cfg.lte),
    .token_valid    (token_valid),
    .token          (token),
    .token_ready    (token_ready),
    .request_valid  (update_request),
    .request_write  (update_write),
    .request_parity (update_parity),
    .request_index  (update_index),
    .request_data   (update_data),
    .read_data      (table_read),
    .read_due       (update_read_due),
    .read_parity    (update_read_parity),
    .forward        (update_forward),
    .result_valid   (update_result),
    .cleared        (scan_start),
    .busy           (update_busy),
    .drop           (table_drop)
  );

  assign candidates_wanted = event_valid | seen_valid | head_busy | update_busy | hop_busy;

  // SCAN
  logic [1:0]   scan_request;
  logic         scan_write;
  logic         scan_word1;
  logic [7:0]   scan_index;
  logic         scan_fresh;
  logic         room;
  logic         drained;
  logic         push;
  report_t      report;
  logic [6:0]   report_slot;

  rpt_scan u_scan (
    .clk              (scan_clk),
    .rst_n            (rst_n),
    .cfg              (unit_cfg),
    .start            (scan_start),
    .start_parity     (scan_slot[0]),
    .start_slot       (scan_slot),
    .busy             (scan_busy),
    .both             (scan_both),
    .parity           (scan_parity),
    .slot             (report_slot),
    .request_valid    (scan_request),
    .request_write    (scan_write),
    .request_word1    (scan_word1),
    .request_index    (scan_index),
    .read_data        (table_read),
    .fresh            (scan_fresh),
    .room             (room),
    .drained          (drained),
    .push             (push),
    .report           (report)
  );

  assign scan_wanted = scan_start | scan_busy;

  // OUTPUT
  logic [31:0] sent;
  logic        output_busy;

  rpt_output u_output (
    .clk                (output_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg                (unit_cfg),
    .push               (push),
    .report             (report),
    .slot               (report_slot),
    .room               (room),
    .drained            (drained),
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
    .sent               (sent),
    .busy               (output_busy)
  );

  assign output_wanted = output_busy;

  // CANDIDATE TABLE MACROS
  // Pair p holds the slots of parity p. Its port registers take the scan's requests while the
  // scan owns the pair, and the updates' otherwise. The read register also holds the entry
  // that the updates write, and both pairs take their write data from it. Each pair has its own
  // valid bit, so the scan's clear, which writes word 0 only, writes an empty entry.
  logic [1:0]   port_enable0;
  logic [1:0]   port_enable1;
  logic [1:0]   port_write;
  logic [7:0]   port_index [2];
  logic [7:0]   index_inverted [2];              // complement, for the macro pins
  logic [1:0]   write_valid;
  logic [63:0]  macro_read0 [2];
  logic [63:0]  macro_read1 [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic scan_owns;
    logic update_owns;

    assign scan_owns = scan_request[p];
    assign update_owns = update_request && update_parity == p[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_enable0[p] <= 1'b0;
        port_enable1[p] <= 1'b0;
        port_write[p] <= 1'b0;
        write_valid[p] <= 1'b0;
      end else begin
        port_enable0[p] <= scan_owns || update_owns;
        port_enable1[p] <= scan_owns ? scan_word1 : update_owns;
        port_write[p] <= scan_owns ? scan_write : update_write;
        write_valid[p] <= update_owns && update_write;
      end
    end

    always_ff @(posedge clk) begin
      index_inverted[p] <= ~(scan_owns ? scan_index : update_index);
    end

    assign port_index[p] = ~index_inverted[p];
  end

  // READ REGISTER
  // The macros hold their read data between reads, so one register serves the updates and the
  // scan. It takes the updates' pair when their read data is due and the scanned pair in every
  // other cycle, and the scan waits for a cycle in which it holds its pair. Every result cycle
  // of an update loads its new entry, which is written only if the key matched or the entry
  // was empty. An update reading an entry that the update ahead of it is still writing keeps
  // that entry instead. The register holds the complement: the flops have an inverted output
  // only, which then drives the macros and every reader without inverters.
  logic [127:0] table_read_inverted;
  logic         table_read_clk;
  logic         read_source;

  assign read_source = update_read_due ? update_read_parity : scan_parity;

  clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (((candidates_wanted | scan_wanted) & (update_result | ~update_forward)) | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (table_read_clk)
  );

  always_ff @(posedge table_read_clk) begin
    if (update_result) begin
      table_read_inverted <= ~update_data;
    end else begin
      table_read_inverted <= ~{macro_read1[read_source], macro_read0[read_source]};
    end
  end

  assign table_read = ~table_read_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_fresh <= 1'b0;
    end else begin
      scan_fresh <= scan_wanted && !update_result && !update_forward && !update_read_due;
    end
  end

  sram_256x64 u_cand_0_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (port_enable0[0]),
    .write      (port_write[0]),
    .address    (port_index[0]),
    .write_data ({table_read[63:1], write_valid[0]}),
    .read_data  (macro_read0[0])
  );

  sram_256x64 u_cand_0_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (port_enable1[0]),
    .write      (port_write[0]),
    .address    (port_index[0]),
    .write_data (table_read[127:64]),
    .read_data  (macro_read1[0])
  );

  sram_256x64 u_cand_1_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (port_enable0[1]),
    .write      (port_write[1]),
    .address    (port_index[1]),
    .write_data ({table_read[63:1], write_valid[1]}),
    .read_data  (macro_read0[1])
  );

  sram_256x64 u_cand_1_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (port_enable1[1]),
    .write      (port_write[1]),
    .address    (port_index[1]),
    .write_data (table_read[127:64]),
    .read_data  (macro_read1[1])
  );

  // STATUS AND ERRORS
  // The drop counters stop at their largest value. Counters hold their complement, so that the
  // flops' inverted outputs drive the status words.
  logic [15:0] table_drops;
  logic [15:0] queue_drops;
  logic [15:0] table_drops_inverted;
  logic [15:0] queue_drops_inverted;
  logic        table_drops_clk;
  logic        queue_drops_clk;

  clock_gate u_table_drops_gate (
    .clk         (clk),
    .enable      ((table_drop && table_drops != '1) | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (table_drops_clk)
  );

  clock_gate u_queue_drops_gate (
    .clk         (clk),
    .enable      ((queue_drop && queue_drops != '1) | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (queue_drops_clk)
  );

  always_ff @(posedge table_drops_clk) begin
    if (!rst_n) begin
      table_drops_inverted <= '1;
    end else begin
      table_drops_inverted <= ~increment16(table_drops);
    end
  end

  always_ff @(posedge queue_drops_clk) begin
    if (!rst_n) begin
      queue_drops_inverted <= '1;
    end else begin
      queue_drops_inverted <= ~increment16(queue_drops);
    end
  end

  assign table_drops = ~table_drops_inverted;
  assign queue_drops = ~queue_drops_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= {early_close, miss, queue_drop, table_drop};
    end
  end

  assign status[0] = sent;
  assign status[1] = 32'(table_drops);
  assign status[2] = 32'(queue_drops);
  assign status[3] = 32'(misses);

endmodule
