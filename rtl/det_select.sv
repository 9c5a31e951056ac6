// Group judge, best group of the PRB, noise sample and the events of the detector.
module det_select
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [2:0]            single_share,   // share 1 - 2^-a of the group total
  input  logic [2:0]            pair_share,
  input  logic [8:0]            region_first,
  input  logic [8:0]            region_last,
  input  logic                  format2_found,  // a format 2 PRB, ahead of its judgement
  input  re_tag_t               format2_tag,
  input  logic                  floor_loaded,   // as taken by the PRB
  input  logic [29:0]           noise_threshold,

  input  logic [ROWS-1:0]       finished_valid,
  output logic [ROWS-1:0]       finished_taken,
  input  logic [ROWS-1:0][31:0] finished_total,
  input  logic [ROWS-1:0][31:0] finished_energy1,
  input  logic [ROWS-1:0][3:0]  finished_shift1,
  input  logic [ROWS-1:0][95:0] finished_value1,
  input  logic [ROWS-1:0][31:0] finished_energy2,
  input  logic [ROWS-1:0][3:0]  finished_shift2,
  input  logic [ROWS-1:0][95:0] finished_value2,
  input  logic [ROWS-1:0][4:0]  finished_group,
  input  re_tag_t [ROWS-1:0]    finished_tag,
  input  logic [ROWS-1:0]       finished_prb_last,
  input  logic [ROWS-1:0]       finished_symbol_last,

  output logic                  judged,         // a region PRB has been judged
  output logic [31:0]           noise_sample,
  output logic                  noise_hold,     // the PRB gives no sample

  output logic                  event_valid,
  output det_event_t            event_data,
  output logic [31:0]           detection_count
);

  localparam int ROW_W = $clog2(ROWS);

  // JUDGE ROW SEQUENCE
  // Rows finish their groups together, and the judge visits them one per cycle.
  logic             judging;
  logic [ROW_W-1:0] judge_row;
  logic             visit;
  logic [ROW_W-1:0] visit_row;
  logic             visit_valid;
  logic             visit_last;

  assign visit = judging | finished_valid[0];
  assign visit_row = judging ? judge_row : '0;
  assign visit_valid = visit & finished_valid[visit_row];
  assign visit_last = visit_row == ROW_W'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judging <= 1'b0;
      judge_row <= '0;
    end else if (visit) begin
      judging <= ~visit_last;
      judge_row <= visit_last ? '0 : visit_row + ROW_W'(1);
    end
  end

  always_comb begin
    finished_taken = '0;
    if (visit_valid) begin
      finished_taken[visit_row] = 1'b1;
    end
  end

  // ROUND STATE
  // Latched with row 0, whose group is present in every pass.
  re_tag_t     round_tag;
  logic        round_region;
  logic        round_prb_last;
  logic        round_symbol_last;
  logic [4:0]  round_group;
  logic [31:0] prb_total;
  logic        round_start;
  logic        prb_start;

  assign round_start = visit & (visit_row == '0);
  assign prb_start = round_start & (finished_group[0] == 5'd0);

  always_ff @(posedge clk) begin
    if (round_start) begin
      round_tag <= finished_tag[0];
      round_region <= (finished_tag[0].prb >= region_first) & (finished_tag[0].prb <= region_last);
      round_prb_last <= |(finished_valid & finished_prb_last);
      round_symbol_last <= |(finished_valid & finished_symbol_last);
      round_group <= finished_group[0];
    end
    if (prb_start) begin
      prb_total <= finished_total[0];
    end
  end

  // JUDGE STAGE 1: VISITED ROW
  logic             row_valid;
  logic             row_last;
  logic             row_first;
  logic [ROW_W-1:0] row_index;
  logic [31:0]      energy1;
  logic [31:0]      energy2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
      row_first <= 1'b0;
    end else begin
      row_valid <= visit_valid;
      row_last <= visit & visit_last;
      row_first <= prb_start;
    end
  end

  // The share tests' bounds and the pair's sum are formed here from the visited row, so that
  // stage 2 only compares: e1 >= T - (T >> a) for one group, and for two groups
  // e1 + e2 >= T - (T >> b) and 2 (e1 + e2) >= 2 T - e2, the last being 3 e2 + 2 e1 >= 2 T.
  logic [31:0]        visit_total;
  logic [31:0]        visit_energy1;
  logic [31:0]        visit_energy2;
  logic [31:0]        single_bound;
  logic [31:0]        pair_bound;
  logic [32:0]        pair_sum;
  logic signed [34:0] rest_bound;

  assign visit_total = finished_total[visit_row];
  assign visit_energy1 = finished_energy1[visit_row];
  assign visit_energy2 = finished_energy2[visit_row];

  always_ff @(posedge clk) begin
    row_index <= visit_row;
    energy1 <= visit_energy1;
    energy2 <= visit_energy2;
    single_bound <= visit_total - (visit_total >> single_share);
    pair_bound <= visit_total - (visit_total >> pair_share);
    pair_sum <= 33'(visit_energy1) + 33'(visit_energy2);
    rest_bound <= $signed({2'b00, visit_total, 1'b0}) - $signed({3'b000, visit_energy2});
  end

  // JUDGE STAGE 2: ADMISSION
  // A share 1 - 2^-a makes each share test one comparison with a bound of stage 1. The noise
  // threshold and the loaded bit that the PRB took are held from its first group on. A
  // start symbol has no floor, so its noise test is waived.
  logic [29:0]      prb_threshold;
  logic             prb_loaded;
  logic [29:0]      threshold;
  logic             loaded;
  logic             single;
  logic             pair;
  logic             admit1;
  logic             admit2;
  logic             score_valid;
  logic             score_last;
  logic [ROW_W-1:0] score_row;
  logic [31:0]      score_single;
  logic [31:0]      score_both;
  logic             score_pair;

  assign threshold = row_first ? noise_threshold : prb_threshold;
  assign loaded = row_first ? floor_loaded : prb_loaded;
  assign single = energy1 >= single_bound;
  assign pair = (pair_sum >= 33'(pair_bound)) & ($signed({1'b0, pair_sum, 1'b0}) >= rest_bound);
  assign admit1 = (single | pair) & (~loaded | (energy1 >= 32'(threshold)));
  assign admit2 = pair & (~loaded | (energy2 >= 32'(threshold)));

  always_ff @(posedge clk) begin
    if (row_first) begin
      prb_threshold <= noise_threshold;
      prb_loaded <= floor_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_last <= 1'b0;
    end else begin
      score_valid <= row_valid & admit1;
      score_last <= row_last;
    end
  end

  // Both admitted energies together never exceed the group total, so 32 bits hold them.
  always_ff @(posedge clk) begin
    score_row <= row_index;
    score_single <= energy1;
    score_both <= pair_sum[31:0];
    score_pair <= admit2;
  end

  // JUDGE STAGE 3: BEST GROUP OF THE PRB
  logic        prb_done;
  logic [31:0] best_score;
  logic [4:0]  best_group;
  logic [3:0]  best_shift1;
  logic [95:0] best_value1;
  logic [31:0] best_energy1;
  logic [3:0]  best_shift2;
  logic [95:0] best_value2;
  logic [31:0] best_energy2;
  logic [31:0] best_total;
  logic        best_pair;
  logic [31:0] score;
  logic        best_better;

  assign score = score_pair ? score_both : score_single;
  assign best_better = score_valid & round_region & (score > best_score);

  // The last row of a round reaches this stage whether or not it had a group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_done <= 1'b0;
    end else begin
      prb_done <= score_last & round_prb_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_score <= 32'd0;
    end else if (prb_done) begin
      best_score <= 32'd0;
    end else if (best_better) begin
      best_score <= score;
    end
  end

  // The wide stores below are gated rather than held by multiplexers.
  logic best_clk;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_better | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_group <= round_group + 5'(score_row);
    best_shift1 <= finished_shift1[score_row];
    best_value1 <= finished_value1[score_row];
    best_energy1 <= finished_energy1[score_row];
    best_shift2 <= finished_shift2[score_row];
    best_value2 <= finished_value2[score_row];
    best_energy2 <= finished_energy2[score_row];
    best_total <= finished_total[score_row];
    best_pair <= score_pair;
  end

  // FORMAT 2 PRBS
  // The search decides a PRB at least 40 cycles before it is judged and the next one's
  // decision can come first, so the two newest format 2 PRBs are kept. An entry is used
  // once.
  re_tag_t    format2_kept [2];
  logic [1:0] format2_live;
  logic [1:0] format2_match;
  logic       format2_prb;

  for (genvar e = 0; e < 2; e++) begin : g_format2
    assign format2_match[e] = format2_live[e] & (format2_kept[e] == round_tag);
  end

  assign format2_prb = |format2_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format2_live <= 2'b00;
    end else if (format2_found) begin
      format2_live <= {format2_live[0] & ~(prb_done & format2_match[0]), 1'b1};
    end else if (prb_done) begin
      format2_live <= format2_live & ~format2_match;
    end
  end

  always_ff @(posedge clk) begin
    if (format2_found) begin
      format2_kept[1] <= format2_kept[0];
      format2_kept[0] <= format2_tag;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && format2_found && format2_live[1] && !(prb_done && format2_match[1])) begin
      $error("det_select: a format 2 PRB was pushed out before it was judged");
    end
  end
`endif

  // NOISE SAMPLE
  // The residual of the best group is noise when the admitted shifts hold the users; a
  // PRB without an admitted group gives the total of its group 0. A format 2 PRB gives
  // none, because its user fills the PRB without an admitted group and would lift the
  // floor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judged <= 1'b0;
    end else begin
      judged <= prb_done & round_region;
    end
  end

  always_ff @(posedge clk) begin
    if (prb_done) begin
      noise_sample <= (best_score != 32'd0) ? best_total - best_score : prb_total;
      noise_hold <= format2_prb;
    end
  end

  // EVENTS
  // The detections leave strongest first on consecutive cycles, then the symbol end. They
  // are read from the best-group store, which the next PRB cannot change before its first
  // round, twelve cycles after this one's last. A start symbol sends only its symbol ends.
  logic        emit_pending;
  logic [1:0]  emit_count;
  logic [1:0]  emit_index;
  logic        emit_symbol_last;
  re_tag_t     emit_tag;
  logic        emit_end;
  logic        emit_second;
  logic        fire_detection;
  logic        fire_symbol_end;

  assign emit_end = emit_index == emit_count;
  assign emit_second = emit_index[0];
  assign fire_detection = emit_pending & ~emit_end;
  assign fire_symbol_end = emit_pending & emit_end & emit_symbol_last;

  always_ff @(posedge clk) begin
    if (prb_done) begin
      emit_count <= ((best_score == 32'd0) | ~prb_loaded) ? 2'd0 : (best_pair ? 2'd2 : 2'd1);
      emit_symbol_last <= round_symbol_last;
      emit_tag <= round_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_pending <= 1'b0;
      emit_index <= 2'd0;
    end else if (prb_done) begin
      emit_pending <= ((best_score != 32'd0) & prb_loaded) | round_symbol_last;
      emit_index <= 2'd0;
    end else if (fire_detection) begin
      emit_index <= emit_index + 2'd1;
    end else begin
      emit_pending <= 1'b0;
    end
  end

  // A symbol end also loads the detection fields, which it leaves undefined.
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (fire_detection | fire_symbol_end | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data.kind <= fire_detection ? EVENT_DETECTION : EVENT_SYMBOL_END;
    event_data.tag <= emit_tag;
    event_data.group <= best_group;
    event_data.shift <= emit_second ? best_shift2 : best_shift1;
    event_data.energy <= emit_second ? best_energy2 : best_energy1;
    event_data.ant0_i <= emit_second ? best_value2[23:0] : best_value1[23:0];
    event_data.ant0_q <= emit_second ? best_value2[47:24] : best_value1[47:24];
    event_data.ant1_i <= emit_second ? best_value2[71:48] : best_value1[71:48];
    event_data.ant1_q <= emit_second ? best_value2[95:72] : best_value1[95:72];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      detection_count <= 32'd0;
    end else begin
      event_valid <= fire_detection | fire_symbol_end;
      if (fire_detection) begin
        detection_count <= detection_count + 32'd1;
      end
    end
  end

endmodule
