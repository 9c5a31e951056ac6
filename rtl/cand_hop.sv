// Cyclic-shift hop estimate from the 12-bin energy profiles of each symbol.
module cand_hop
  import cand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  unit_cfg_t    cfg,

  // CLASSIFIED EVENTS
  input  logic         slot_change,              // the event is the first of a new slot
  input  logic         entry_valid,
  input  queue_entry_t entry,
  input  logic [LEVEL_BITS-1:0] entry_level,     // profile weight minus 1
  input  logic [11:0]  entry_bin,                // entry.shift, one-hot
  input  logic         estimate,                 // the entry is a symbol end that needs an estimate
  input  logic         domain,
  input  logic [4:0]   entry_group,
  input  logic [8:0]   entry_listed_prb,
  input  logic [7:0]   entry_part [4],

  // ESTIMATES
  input  logic [3:0]   lookup_symbol,
  output logic [3:0]   hop,
  output logic         hop_valid,
  input  logic         clear,                    // the symbol end of lookup_symbol leaves the queue

  output logic         busy
);

  localparam int BINS = 12;
  localparam int LANES = 3;
  localparam int SYMBOLS = LAST_SYMBOL + 1;
  localparam int SCORE_BITS = BIN_BITS + 4;

  typedef logic [BIN_BITS-1:0] bin_t;
  typedef logic [BIN_BITS:0] carry_t;
  typedef logic [SCORE_BITS-1:0] score_t;
  typedef bin_t profile_t [BINS];

  // One current profile serves both domains, because no symbol fills the current profile of
  // two domains: LTE symbol 0 fills both references, NR windows do not share symbols.
  profile_t current;
  profile_t reference [2];

  // PROFILE UPDATE
  logic       detection;
  logic [1:0] domain_hit;
  logic [1:0] domain_reference;
  logic       current_hit;

  // Detections dropped at a full queue still count in the profile, so an overloaded symbol
  // keeps its estimate and the detections that did get in keep their users.
  assign detection = entry_valid && entry.kind != CLASS_END;

  always_comb begin
    domain_hit = 2'b00;
    domain_reference = 2'b00;
    if (cfg.lte) begin
      domain_hit[0] = entry.symbol <= 4'd6;
      domain_hit[1] = entry.kind == CLASS_F2 && (entry.symbol == 4'd0 || entry.symbol >= 4'd7);
      domain_reference = {2{entry.symbol == 4'd0}};
    end else begin
      domain_hit[0] = entry.kind == CLASS_F1;
      domain_hit[1] = entry.kind == CLASS_F0;
      domain_reference[0] = entry.symbol == cfg.f1_start;
      domain_reference[1] = entry.symbol == cfg.f0_start;
    end
  end

  assign current_hit = |(domain_hit & ~domain_reference);

  // The weight is the level plus 1, taken as the adder's carry in. Bins saturate.
  function automatic bin_t add_weight(profile_t profile, logic [11:0] chosen, logic [LEVEL_BITS-1:0] level);
    bin_t   bin;
    carry_t sum;
    bin = '0;
    for (int j = 0; j < BINS; j++) begin
      bin = bin | (profile[j] & {BIN_BITS{chosen[j]}});
    end
    sum = carry_t'(bin) + carry_t'(level) + 1'b1;
    return sum[BIN_BITS] ? '1 : sum[BIN_BITS-1:0];
  endfunction

  // ESTIMATE REQUEST
  logic start;
  logic start_domain;
  logic start_reflect;
  logic engine_busy;
  logic launch;

  assign start = estimate;
  assign start_domain = domain;
  assign start_reflect = cfg.lte && start_domain;
  assign launch = start && !engine_busy;

  // BINS
  // A new slot clears the profiles, so its first detection finds its bin at 0. The sums are
  // chosen after the adders, which keeps the slot comparison off their path.
  bin_t current_sum;
  bin_t reference_sum [2];
  bin_t first_sum;

  assign first_sum = bin_t'(entry_level) + 1'b1;
  assign current_sum = slot_change ? first_sum : add_weight(current, entry_bin, entry_level);
  assign reference_sum[0] = slot_change ? first_sum : add_weight(reference[0], entry_bin, entry_level);
  assign reference_sum[1] = slot_change ? first_sum : add_weight(reference[1], entry_bin, entry_level);

  always_ff @(posedge clk) begin
    for (int j = 0; j < BINS; j++) begin
      if (slot_change || start) begin
        current[j] <= '0;
      end
      if (detection && current_hit && entry_bin[j]) begin
        current[j] <= current_sum;
      end
      for (int d = 0; d < 2; d++) begin
        if (slot_change) begin
          reference[d][j] <= '0;
        end
        if (detection && domain_hit[d] && domain_reference[d] && entry_bin[j]) begin
          reference[d][j] <= reference_sum[d];
        end
      end
    end
  end

  // ENGINE
  // Step k compares the reference with the current profile turned by k: rotated left for a
  // hop, reversed and rotated right for the reflection of the second LTE slot. Three lanes
  // take three bins a cycle, so a step takes four cycles. The turned copy moves three bins a
  // cycle under the lanes, and one bin more or less on the last cycle of a step.
  logic       running;
  logic [3:0] step;
  logic [1:0] quarter;
  logic       engine_domain;
  logic       engine_reflect;
  logic [3:0] engine_symbol;
  profile_t   turned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (step == 4'd11 && quarter == 2'd3) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      engine_domain <= start_domain;
      engine_reflect <= start_reflect;
      engine_symbol <= entry.symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      step <= 4'd0;
      quarter <= 2'd0;
    end else begin
      quarter <= quarter + 2'd1;
      if (quarter == 2'd3) begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < BINS; j++) begin
      if (launch) begin
        turned[j] <= slot_change ? '0 : start_reflect ? current[(BINS - j) % BINS] : current[j];
      end else if (quarter != 2'd3) begin
        turned[j] <= turned[(j + 3) % BINS];
      end else if (engine_reflect) begin
        turned[j] <= turned[(j + 2) % BINS];
      end else begin
        turned[j] <= turned[(j + 4) % BINS];
      end
    end
  end

  // LANES, SCORE AND BEST STEP
  bin_t        minimum [LANES];
  logic        minimum_valid;
  logic        minimum_first;
  logic        minimum_last;
  logic [3:0]  minimum_step;
  score_t      score;
  logic        score_valid;
  logic [3:0]  score_step;
  score_t      best_score;
  logic [3:0]  best_step;
  logic        better;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minimum_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      minimum_valid <= running;
      score_valid <= minimum_valid && minimum_last;
    end
  end

  bin_t lane_reference [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_reference[l] = reference[engine_domain][LANES * quarter + l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      minimum[l] <= (lane_reference[l] < turned[l]) ? lane_reference[l] : turned[l];
    end
    minimum_first <= quarter == 2'd0;
    minimum_last <= quarter == 2'd3;
    minimum_step <= step;
    score <= (minimum_first ? '0 : score) + score_t'(minimum[0]) + score_t'(minimum[1]) + score_t'(minimum[2]);
    score_step <= minimum_step;
  end

  assign better = score_step == 4'd0 || score > best_score;

  always_ff @(posedge clk) begin
    if (score_valid && better) begin
      best_score <= score;
      best_step <= score_step;
    end
  end

  // VOTES
  // Where any detection of the symbol matched a reference detection, the first hop with the
  // most votes is the estimate, and the profile's otherwise.
  logic [VOTE_BITS-1:0] vote_score;
  logic                 voted;
  logic [VOTE_BITS-1:0] vote_best_score;
  logic [3:0]           vote_best_step;
  logic                 vote_better;

  cand_vote u_vote (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg              (cfg),
    .slot_change      (slot_change),
    .entry_valid      (entry_valid),
    .entry            (entry),
    .entry_group      (entry_group),
    .entry_listed_prb (entry_listed_prb),
    .entry_part       (entry_part),
    .domain_hit       (domain_hit),
    .domain_reference (domain_reference),
    .estimate         (start),
    .launch           (launch),
    .read_step        (score_step),
    .read_score       (vote_score),
    .voted            (voted)
  );

  assign vote_better = score_step == 4'd0 || vote_score > vote_best_score;

  always_ff @(posedge clk) begin
    if (score_valid && vote_better) begin
      vote_best_score <= vote_score;
      vote_best_step <= score_step;
    end
  end

  assign engine_busy = running || minimum_valid || score_valid;

  // TIE MASK
  // The hops whose deciding score reaches 15/16 of the best are tied with the estimate:
  // 16 sigma >= 15 B holds exactly when sigma >= B - floor(B / 16). Scores that are all 0
  // tie nothing, because no detection waits for such a symbol. The mask is ready three
  // cycles after the last score.
  score_t      decisive;
  score_t      sigma [BINS];
  score_t      finish_best;
  logic        finish;
  logic [3:0]  finish_step;
  logic        tie_valid;
  logic        threshold_valid;
  logic        mask_valid;
  score_t      tie_best;
  score_t      tie_threshold;
  logic        tie_empty;
  logic [3:0]  tie_step;
  logic [3:0]  tie_symbol;
  logic [11:0] tie_mask;
  logic        tie_voted;
  logic        tie_single;
  logic        fill_tracked;

  assign finish = score_valid && score_step == 4'd11;
  assign decisive = voted ? score_t'(vote_score) : score;

  always_comb begin
    if (voted) begin
      finish_step = vote_better ? score_step : vote_best_step;
      finish_best = vote_better ? score_t'(vote_score) : score_t'(vote_best_score);
    end else begin
      finish_step = better ? score_step : best_step;
      finish_best = better ? score : best_score;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BINS; k++) begin
      if (score_valid && score_step == 4'(k)) begin
        sigma[k] <= decisive;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_valid <= 1'b0;
      threshold_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      tie_valid <= finish;
      threshold_valid <= tie_valid;
      mask_valid <= threshold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      tie_best <= finish_best;
      tie_step <= finish_step;
      tie_symbol <= engine_symbol;
      tie_voted <= voted;
    end
    tie_threshold <= tie_best - (tie_best >> 4);
    tie_empty <= tie_best == '0;
    for (int k = 0; k < BINS; k++) begin
      tie_mask[k] <= tie_empty ? tie_step == 4'(k) : sigma[k] >= tie_threshold;
    end
  end

  assign tie_single = (tie_mask & ~(12'd1 << tie_step)) == '0;

  // IDENTITY SEARCH
  logic [SYMBOLS-1:0] settle;
  logic [SYMBOLS-1:0] rewrite;
  logic [3:0]         settled_hop [SYMBOLS];
  logic               last_end;
  logic               identity_busy;

  assign last_end = entry_valid && entry.kind == CLASS_END && entry.symbol == 4'(LAST_SYMBOL);

  cand_identity u_identity (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .slot_change   (slot_change),
    .slot          (entry.slot),
    .launch        (launch),
    .launch_symbol (entry.symbol),
    .last_end      (last_end),
    .finish        (finish),
    .fill          (mask_valid),
    .fill_mask     (tie_mask),
    .fill_voted    (tie_voted),
    .fill_tracked  (fill_tracked),
    .clear         (clear),
    .clear_symbol  (lookup_symbol),
    .settle        (settle),
    .rewrite       (rewrite),
    .settled_hop   (settled_hop),
    .busy          (identity_busy)
  );

  assign busy = engine_busy || tie_valid || threshold_valid || mask_valid || identity_busy;

  // ESTIMATE TABLE
  // The table holds the hops of one slot. A pass takes about 1,040 cycles, so the search
  // settles a slot's symbols well before the next slot estimates the same symbols.
  // A tied estimate waits for the identity search unless the search has no place for it.
  // A request that finds the engine busy gets hop 0 at once, so the queue never waits on it.
  logic [3:0]         hop_value [SYMBOLS];
  logic [SYMBOLS-1:0] hop_ready;
  logic               fill_ready;

  assign fill_ready = tie_single || !fill_tracked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_ready <= '0;
    end else begin
      for (int s = 0; s < SYMBOLS; s++) begin
        if (clear && lookup_symbol == 4'(s)) begin
          hop_ready[s] <= 1'b0;
        end
        if (settle[s]) begin
          hop_ready[s] <= 1'b1;
        end
        if (mask_valid && tie_symbol == 4'(s)) begin
          hop_ready[s] <= fill_ready;
        end
        if (start && engine_busy && entry.symbol == 4'(s)) begin
          hop_ready[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      if (rewrite[s]) begin
        hop_value[s] <= settled_hop[s];
      end
      if (mask_valid && tie_symbol == 4'(s)) begin
        hop_value[s] <= tie_step;
      end
      if (start && engine_busy && entry.symbol == 4'(s)) begin
        hop_value[s] <= 4'd0;
      end
    end
  end

  always_comb begin
    hop = 4'd0;
    hop_valid = 1'b0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (lookup_symbol == 4'(s)) begin
        hop = hop_value[s];
        hop_valid = hop_ready[s];
      end
    end
  end

endmodule
