// Detector: exact hypothesis energies, noise floor, group selection and the NR format 2 DMRS search.
module detector
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  cfg_t                    cfg,

  input  logic [ROWS-1:0]         result_valid,
  input  corr_result_t [ROWS-1:0] result,

  input  logic                    raw_valid,
  input  logic [63:0]             raw_data,
  input  re_ctl_t                 raw_ctl,

  output logic                    event_valid,
  output det_event_t              event_data,

  output logic                    job_valid,
  input  logic                    job_ready,
  output f2_job_t                 job,

  output logic [2:0][31:0]        status,
  output logic [3:0]              errors
);

  // CONFIGURATION
  // A zero field selects its default, so an all-zero word is a working setting.
  logic [31:0] word_share;
  logic [31:0] word_floor;
  logic [31:0] word_format2;
  logic [31:0] word_search;
  logic        detection_on;
  logic [2:0]  single_share;
  logic [2:0]  pair_share;
  logic [7:0]  noise_factor;
  logic [2:0]  coherence;
  logic [7:0]  dmrs_factor;
  logic [8:0]  carrier_prbs;
  logic [8:0]  region_first;
  logic [8:0]  region_last;
  logic [8:0]  close_prb;
  logic [4:0]  resource_prbs;
  logic        format2_enable;

  assign word_share = cfg[CFG_DETECT0];
  assign word_floor = cfg[CFG_DETECT0 + 1];
  assign word_format2 = cfg[CFG_DETECT0 + 2];
  assign word_search = cfg[CFG_DETECT0 + 3];
  assign detection_on = cfg[CFG_CTRL][0];

  assign single_share = (word_share[2:0] == 3'd0) ? 3'd2 : word_share[2:0];
  assign pair_share = (word_share[10:8] == 3'd0) ? 3'd3 : word_share[10:8];
  assign noise_factor = (word_share[23:16] == 8'd0) ? 8'd64 : word_share[23:16];
  assign coherence = (word_search[2:0] == 3'd0) ? 3'd2 : word_search[2:0];
  assign dmrs_factor = (word_search[15:8] == 8'd0) ? 8'd28 : word_search[15:8];

  assign carrier_prbs = cfg[CFG_CARRIER][8:0];
  assign region_first = cfg[CFG_CARRIER][24:16];
  assign region_last = cfg[CFG_REGION][8:0];
  assign resource_prbs = (word_format2[12:8] > 5'd16) ? 5'd16 : word_format2[12:8];
  assign format2_enable = ~cfg[CFG_CTRL][1] & (resource_prbs != 5'd0);

  always_comb begin
    close_prb = region_last;
    if ((carrier_prbs != 9'd0) & (carrier_prbs - 9'd1 < region_last)) begin
      close_prb = carrier_prbs - 9'd1;
    end
  end

  // UNIT CLOCK AND RESTART
  // Turning detection on clears the unit as a reset does, because the state frozen when it
  // was turned off belongs to an unfinished symbol.
  logic unit_clk;
  logic detection_seen;
  logic unit_rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (detection_on | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (unit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detection_seen <= 1'b0;
    end else begin
      detection_seen <= detection_on;
    end
  end

  assign unit_rst_n = rst_n & ~(detection_on & ~detection_seen);

  // START OF DETECTION
  // After turn-on, raw beats count from the first pass-0 beat of a PRB 0 and results from
  // the first result of a PRB 0, so a symbol in progress gives nothing.
  logic            prb_beat;
  logic            raw_start;
  logic            raw_synced;
  logic            raw_live;
  logic            result_start;
  logic            result_synced;
  logic [ROWS-1:0] result_live;

  assign prb_beat = raw_valid & ~raw_ctl.replay & (raw_ctl.pass == 4'd0) & raw_ctl.first;
  assign raw_start = prb_beat & (raw_ctl.tag.prb == 9'd0);
  assign raw_live = raw_valid & (raw_synced | raw_start);
  assign result_start = result_valid[0] & (result[0].tag.prb == 9'd0) & (result[0].group == 5'd0)
                      & (result[0].shift == 4'd0);
  assign result_live = result_valid & {ROWS{result_synced | result_start}};

  always_ff @(posedge unit_clk) begin
    if (!unit_rst_n) begin
      raw_synced <= 1'b0;
      result_synced <= 1'b0;
    end else begin
      if (raw_start) begin
        raw_synced <= 1'b1;
      end
      if (result_start) begin
        result_synced <= 1'b1;
      end
    end
  end

  // FLOOR TAKE
  // Each region PRB takes the floor with its first pass-0 beat.
  logic floor_take;

  assign floor_take = prb_beat & raw_live & (raw_ctl.tag.prb >= region_first) & (raw_ctl.tag.prb <= region_last);

  // ENERGY UNITS
  logic [ROWS-1:0]       finished_valid;
  logic [ROWS-1:0]       finished_taken;
  logic [ROWS-1:0][31:0] finished_total;
  logic [ROWS-1:0][31:0] finished_energy1;
  logic [ROWS-1:0][3:0]  finished_shift1;
  logic [ROWS-1:0][95:0] finished_value1;
  logic [ROWS-1:0][31:0] finished_energy2;
  logic [ROWS-1:0][3:0]  finished_shift2;
  logic [ROWS-1:0][95:0] finished_value2;
  logic [ROWS-1:0][4:0]  finished_group;
  re_tag_t [ROWS-1:0]    finished_tag;
  logic [ROWS-1:0]       finished_prb_last;
  logic [ROWS-1:0]       finished_symbol_last;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    det_energy #(
      .LEAD (r == 0)
    ) u_energy (
      .clk                  (unit_clk),
      .rst_n                (unit_rst_n),
      .scan_en              (scan_en),
      .result_valid         (result_live[r]),
      .result               (result[r]),
      .finished_valid       (finished_valid[r]),
      .finished_taken       (finished_taken[r]),
      .finished_total       (finished_total[r]),
      .finished_energy1     (finished_energy1[r]),
      .finished_shift1      (finished_shift1[r]),
      .finished_value1      (finished_value1[r]),
      .finished_energy2     (finished_energy2[r]),
      .finished_shift2      (finished_shift2[r]),
      .finished_value2      (finished_value2[r]),
      .finished_group       (finished_group[r]),
      .finished_tag         (finished_tag[r]),
      .finished_prb_last    (finished_prb_last[r]),
      .finished_symbol_last (finished_symbol_last[r])
    );
  end

  // GROUP SELECTION AND EVENTS
  logic        floor_loaded;
  logic [29:0] noise_threshold;
  logic        judged;
  logic [31:0] noise_sample;
  logic        noise_hold;
  logic        format2_found;
  re_tag_t     format2_tag;
  logic        select_event_valid;
  logic [31:0] detection_count;

  det_select #(
    .ROWS (ROWS)
  ) u_select (
    .clk                  (unit_clk),
    .rst_n                (unit_rst_n),
    .scan_en              (scan_en),
    .single_share         (single_share),
    .pair_share           (pair_share),
    .region_first         (region_first),
    .region_last          (region_last),
    .format2_found        (format2_found),
    .format2_tag          (format2_tag),
    .floor_loaded         (floor_loaded),
    .noise_threshold      (noise_threshold),
    .finished_valid       (finished_valid),
    .finished_taken       (finished_taken),
    .finished_total       (finished_total),
    .finished_energy1     (finished_energy1),
    .finished_shift1      (finished_shift1),
    .finished_value1      (finished_value1),
    .finished_energy2     (finished_energy2),
    .finished_shift2      (finished_shift2),
    .finished_value2      (finished_value2),
    .finished_group       (finished_group),
    .finished_tag         (finished_tag),
    .finished_prb_last    (finished_prb_last),
    .finished_symbol_last (finished_symbol_last),
    .judged               (judged),
    .noise_sample         (noise_sample),
    .noise_hold           (noise_hold),
    .event_valid          (select_event_valid),
    .event_data           (event_data),
    .detection_count      (detection_count)
  );

  // NOISE FLOOR
  logic [31:0] floor;
  logic [38:0] search_threshold;

  det_noise_floor u_floor (
    .clk                (unit_clk),
    .rst_n              (unit_rst_n),
    .noise_factor       (noise_factor),
    .dmrs_factor        (dmrs_factor),
    .floor_minimum      (word_floor),
    .symbol_start       (raw_start),
    .take               (floor_take),
    .judged             (judged),
    .sample             (noise_sample),
    .hold               (noise_hold),
    .floor              (floor),
    .taken_loaded       (floor_loaded),
    .noise_threshold    (noise_threshold),
    .search_threshold   (search_threshold)
  );

  // FORMAT 2 SEARCH
  logic        search_job_valid;
  logic [15:0] job_count;
  logic [7:0]  lost_count;
  logic        lost_pulse;

  det_f2_search u_format2 (
    .clk            (unit_clk),
    .rst_n          (unit_rst_n),
    .enable         (format2_enable),
    .start_symbol   (word_format2[3:0]),
    .two_symbols    (word_format2[4]),
    .resource_prbs  (resource_prbs),
    .scrambling_id  (word_format2[31:16]),
    .coherence      (coherence),
    .region_first   (region_first),
    .region_last    (region_last),
    .close_prb      (close_prb),
    .floor_loaded   (floor_loaded),
    .dmrs_threshold (search_threshold),
    .raw_valid      (raw_live),
    .raw_data       (raw_data),
    .raw_ctl        (raw_ctl),
    .job_valid      (search_job_valid),
    .job_ready      (job_ready),
    .job            (job),
    .found          (format2_found),
    .found_tag      (format2_tag),
    .job_count      (job_count),
    .lost_count     (lost_count),
    .lost_pulse     (lost_pulse)
  );

  // OUTPUTS
  // Valid bits are masked by the ungated copy of the enable, so a register frozen by the
  // closed gate never repeats an event, a job or an error.
  assign event_valid = select_event_valid & detection_seen;
  assign job_valid = search_job_valid & detection_seen;
  assign errors = {2'b00, lost_pulse & detection_seen, 1'b0};

  assign status[0] = floor;
  assign status[1] = detection_count;
  assign status[2] = {8'd0, lost_count, job_count};

endmodule
