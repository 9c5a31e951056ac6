// Hop votes: each detection of a non-reference symbol votes for the hops that refer it to the
// reference detections of its PRB and group, weighted by how alike their antenna signatures are.
module cand_vote
  import cand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  unit_cfg_t    cfg,

  // CLASSIFIED EVENTS
  input  logic         slot_change,
  input  logic         entry_valid,
  input  queue_entry_t entry,
  input  logic [4:0]   entry_group,
  input  logic [8:0]   entry_listed_prb,         // mirrored in the second LTE slot
  input  logic [7:0]   entry_part [4],           // ant0 I, ant0 Q, ant1 I, ant1 Q
  input  logic [1:0]   domain_hit,
  input  logic [1:0]   domain_reference,
  input  logic         estimate,                 // a symbol end that needs an estimate
  input  logic         launch,                   // and the engine takes it

  // FROZEN SCORES OF THE LAST LAUNCHED ESTIMATE
  input  logic [3:0]   read_step,
  output logic [VOTE_BITS-1:0] read_score,
  output logic         voted
);

  localparam int ENTRIES = REFERENCE_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef logic [AMP_LEVEL_BITS-1:0] level_t;
  typedef logic [PHASE_BITS-1:0] phase_t;
  typedef logic [VOTE_WEIGHT_BITS-1:0] weight_t;
  typedef logic [VOTE_BITS-1:0] score_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  // SIGNATURE
  // Each antenna's parts give the larger and smaller magnitude, the quadrant, and whether
  // the phase lies in the upper octave of its quadrant.
  typedef struct packed {
    logic [7:0] major;
    logic [7:0] minor;
    logic [1:0] quadrant;
    logic       upper;
  } antenna_t;

  function automatic logic [7:0] magnitude(logic [7:0] value);
    return value[7] ? 8'd0 - value : value;
  endfunction

  function automatic antenna_t antenna(logic [7:0] i, logic [7:0] q);
    antenna_t   result;
    logic       ni;
    logic       nq;
    logic       zi;
    logic       zq;
    logic [7:0] mi;
    logic [7:0] mq;
    ni = i[7];
    nq = q[7];
    zi = i == '0;
    zq = q == '0;
    if (!ni && !zi && !nq) result.quadrant = 2'd0;
    else if ((ni || zi) && !nq && !zq) result.quadrant = 2'd1;
    else if (ni && (nq || zq)) result.quadrant = 2'd2;
    else if (!ni && nq) result.quadrant = 2'd3;
    else result.quadrant = 2'd0;
    mi = magnitude(i);
    mq = magnitude(q);
    result.major = (mi > mq) ? mi : mq;
    result.minor = (mi > mq) ? mq : mi;
    // the part along the quadrant's second axis is the larger one
    result.upper = result.quadrant[0] ? (mi > mq) : (mq > mi);
    return result;
  endfunction

  // Amplitude max(M, M - M/8 + m/2), within -3% and +0.6% of the true one; its level is log2
  // in 1/32 octave.
  function automatic level_t level(antenna_t a);
    logic [7:0]  blend;
    logic [7:0]  amplitude;
    logic [12:0] widened;
    level_t      result;
    blend = a.major - (a.major >> 3) + (a.minor >> 1);
    amplitude = (blend > a.major) ? blend : a.major;
    result = '0;
    for (int p = 0; p < 8; p++) begin
      if (amplitude[p]) begin
        widened = (13'(amplitude) << 5) >> p;
        result = {3'(p), widened[4:0]};
      end
    end
    return result;
  endfunction

  // Phase in 1/32 turn: the step within the octave from exact comparisons against
  // 128 tan(11.25, 22.5, 33.75 degrees).
  function automatic phase_t phase(antenna_t a);
    logic [14:0] scaled;
    logic [1:0]  step;
    scaled = 15'(a.minor) << 7;
    step = 2'(scaled >= 15'(a.major) * 15'd86) + 2'(scaled >= 15'(a.major) * 15'd53)
         + 2'(scaled >= 15'(a.major) * 15'd25);
    return {a.quadrant, a.upper ? 3'd7 - 3'(step) : 3'(step)};
  endfunction

  // REFERENCE LIST
  // Keys are written as a reference detection enters, its signature two cycles later. With
  // both domains on, each keeps half of the list, because one domain's reference symbol can
  // come first and would otherwise fill it. An entry of both domains counts in both.
  logic [ENTRIES-1:0] listed;
  logic [1:0]         list_domains [ENTRIES];
  logic [8:0]         list_prb [ENTRIES];
  logic [4:0]         list_group [ENTRIES];
  logic [3:0]         list_shift [ENTRIES];
  level_t             list_level0 [ENTRIES];
  level_t             list_level1 [ENTRIES];
  phase_t             list_phase [ENTRIES];
  logic [INDEX_BITS:0] list_count;
  logic [INDEX_BITS:0] domain_count [2];

  // STAGE 1: MATCHES AND KEYS
  logic       detection;
  logic [1:0] voting;
  logic [1:0] listing;
  logic [1:0] kept;
  logic       shared;
  logic [INDEX_BITS:0] domain_limit;
  logic       mirrored;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] match;
  index_t     low;
  index_t     high;
  logic       write;
  index_t     write_index;

  assign detection = entry_valid && entry.kind != CLASS_END;
  assign voting = detection ? (domain_hit & ~domain_reference) : 2'b00;
  assign listing = detection ? (domain_hit & domain_reference) : 2'b00;
  assign mirrored = cfg.lte && voting[1];

  // The first event of a slot finds the list empty.
  assign live = slot_change ? '0 : listed;

  // The detector reports at most two detections of a PRB, so the first and the last matching
  // entries are all the matches.
  always_comb begin
    low = '0;
    high = '0;
    for (int r = 0; r < ENTRIES; r++) begin
      match[r] = live[r] && |(list_domains[r] & voting) && list_prb[r] == entry_listed_prb
                 && (mirrored || list_group[r] == entry_group);
    end
    for (int r = ENTRIES - 1; r >= 0; r--) begin
      if (match[r]) low = index_t'(r);
    end
    for (int r = 0; r < ENTRIES; r++) begin
      if (match[r]) high = index_t'(r);
    end
  end

  assign shared = cfg.lte ? (cfg.f2_width != '0) : (cfg.f0_on && cfg.f1_on);
  assign domain_limit = shared ? (INDEX_BITS + 1)'(ENTRIES / 2) : (INDEX_BITS + 1)'(ENTRIES);

  for (genvar d = 0; d < 2; d++) begin : g_kept
    assign kept[d] = listing[d] && (slot_change || domain_count[d] != domain_limit);
  end

  assign write = |kept;
  assign write_index = slot_change ? '0 : list_count[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listed <= '0;
      list_count <= '0;
      domain_count <= '{default: '0};
    end else if (entry_valid || slot_change) begin
      if (slot_change) begin
        listed <= '0;
        list_count <= '0;
        domain_count <= '{default: '0};
      end
      if (write) begin
        listed[write_index] <= 1'b1;
        list_count <= (INDEX_BITS + 1)'(write_index) + 1'b1;
        for (int d = 0; d < 2; d++) begin
          if (kept[d]) begin
            domain_count[d] <= (slot_change ? '0 : domain_count[d]) + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ENTRIES; r++) begin
      if (write && write_index == index_t'(r)) begin
        list_domains[r] <= kept;
        list_prb[r] <= entry_listed_prb;
        list_group[r] <= entry_group;
        list_shift[r] <= entry.shift;
      end
    end
  end

  logic       s1_slot_change;
  logic       s1_estimate;
  logic       s1_launch;
  logic       s1_vote;
  logic       s1_write;
  index_t     s1_write_index;
  logic       s1_mirrored;
  index_t     s1_low;
  index_t     s1_high;
  logic [3:0] s1_shift;
  antenna_t   s1_antenna [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_slot_change <= 1'b0;
      s1_estimate <= 1'b0;
      s1_launch <= 1'b0;
      s1_vote <= 1'b0;
      s1_write <= 1'b0;
    end else begin
      s1_slot_change <= slot_change;
      s1_estimate <= estimate;
      s1_launch <= launch;
      s1_vote <= |voting && |match;
      s1_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    s1_write_index <= write_index;
    s1_mirrored <= mirrored;
    s1_low <= low;
    s1_high <= high;
    s1_shift <= entry.shift;
    s1_antenna[0] <= antenna(entry_part[0], entry_part[1]);
    s1_antenna[1] <= antenna(entry_part[2], entry_part[3]);
  end

  // STAGE 2: LEVELS, PHASE AND HOPS
  // The hop k refers the detection's shift c to the entry's shift s: k = c - s, or c + s
  // under the reflection of the second LTE slot. A later event may write the entry's key in
  // this cycle, so its shift is read now.
  function automatic logic [3:0] hop_for(logic [3:0] shift, logic [3:0] listed_shift, logic reflect);
    logic [4:0] sum;
    if (reflect) begin
      sum = 5'(shift) + 5'(listed_shift);
      return (sum >= 5'd12) ? 4'(sum - 5'd12) : 4'(sum);
    end
    return (shift >= listed_shift) ? shift - listed_shift : shift + 4'd12 - listed_shift;
  endfunction

  logic       s2_slot_change;
  logic       s2_estimate;
  logic       s2_launch;
  logic       s2_vote;
  logic       s2_write;
  index_t     s2_write_index;
  logic       s2_two;
  index_t     s2_low;
  index_t     s2_high;
  logic [3:0] s2_hop_low;
  logic [3:0] s2_hop_high;
  level_t     s2_level0;
  level_t     s2_level1;
  phase_t     s2_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_slot_change <= 1'b0;
      s2_estimate <= 1'b0;
      s2_launch <= 1'b0;
      s2_vote <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_slot_change <= s1_slot_change;
      s2_estimate <= s1_estimate;
      s2_launch <= s1_launch;
      s2_vote <= s1_vote;
      s2_write <= s1_write;
    end
  end

  always_ff @(posedge clk) begin
    s2_write_index <= s1_write_index;
    s2_two <= s1_low != s1_high;
    s2_low <= s1_low;
    s2_high <= s1_high;
    s2_hop_low <= hop_for(s1_shift, list_shift[s1_low], s1_mirrored);
    s2_hop_high <= hop_for(s1_shift, list_shift[s1_high], s1_mirrored);
    s2_level0 <= level(s1_antenna[0]);
    s2_level1 <= level(s1_antenna[1]);
    s2_phase <= phase(s1_antenna[0]) - phase(s1_antenna[1]);
  end

  // STAGE 3: SIGNATURE WRITE, WEIGHTS
  always_ff @(posedge clk) begin
    for (int r = 0; r < ENTRIES; r++) begin
      if (s2_write && s2_write_index == index_t'(r)) begin
        list_level0[r] <= s2_level0;
        list_level1[r] <= s2_level1;
        list_phase[r] <= s2_phase;
      end
    end
  end

  function automatic weight_t weight_for(index_t r, level_t level0, level_t level1, phase_t angle);
    phase_t     distance;
    phase_t     gap;
    logic [4:0] agree;
    distance = list_phase[r] - angle;
    gap = distance[PHASE_BITS-1] ? phase_t'(0) - distance : distance;
    agree = 5'd16 - 5'(gap);
    return weight_t'((list_level0[r] < level0) ? list_level0[r] : level0)
         + weight_t'((list_level1[r] < level1) ? list_level1[r] : level1)
         + weight_t'({agree, 2'b00});
  endfunction

  logic       s3_slot_change;
  logic       s3_estimate;
  logic       s3_launch;
  logic       s3_vote;
  logic       s3_two;
  logic [3:0] s3_hop_low;
  logic [3:0] s3_hop_high;
  weight_t    s3_weight_low;
  weight_t    s3_weight_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_slot_change <= 1'b0;
      s3_estimate <= 1'b0;
      s3_launch <= 1'b0;
      s3_vote <= 1'b0;
    end else begin
      s3_slot_change <= s2_slot_change;
      s3_estimate <= s2_estimate;
      s3_launch <= s2_launch;
      s3_vote <= s2_vote;
    end
  end

  always_ff @(posedge clk) begin
    s3_two <= s2_two;
    s3_hop_low <= s2_hop_low;
    s3_hop_high <= s2_hop_high;
    s3_weight_low <= weight_for(s2_low, s2_level0, s2_level1, s2_phase);
    s3_weight_high <= weight_for(s2_high, s2_level0, s2_level1, s2_phase);
  end

  // STAGE 4: SCORES
  // A symbol end that needs an estimate clears the scores, and one that the engine took
  // freezes them for it first. The scores saturate.
  score_t score [12];
  score_t frozen [12];
  logic   score_voted;
  logic   frozen_voted;

  // A detection's two partners give two different hops, so each score takes at most one
  // vote a cycle. Were both hops the same, the first partner's vote would count alone.
  function automatic score_t add_vote(score_t value, weight_t weight);
    logic [VOTE_BITS:0] sum;
    sum = (VOTE_BITS + 1)'(value) + (VOTE_BITS + 1)'(weight);
    return sum[VOTE_BITS] ? '1 : sum[VOTE_BITS-1:0];
  endfunction

  score_t score_low;
  score_t score_high;
  score_t sum_low;
  score_t sum_high;

  always_comb begin
    score_low = '0;
    score_high = '0;
    for (int k = 0; k < 12; k++) begin
      if (s3_hop_low == 4'(k)) score_low = score[k];
      if (s3_hop_high == 4'(k)) score_high = score[k];
    end
  end

  assign sum_low = add_vote(score_low, s3_weight_low);
  assign sum_high = add_vote(score_high, s3_weight_high);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      if (s3_slot_change || s3_estimate) begin
        score[k] <= '0;
      end else if (s3_vote && s3_hop_low == 4'(k)) begin
        score[k] <= sum_low;
      end else if (s3_vote && s3_two && s3_hop_high == 4'(k)) begin
        score[k] <= sum_high;
      end
      if (s3_estimate && s3_launch) begin
        frozen[k] <= score[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_voted <= 1'b0;
      frozen_voted <= 1'b0;
    end else begin
      if (s3_slot_change || s3_estimate) begin
        score_voted <= 1'b0;
      end else if (s3_vote) begin
        score_voted <= 1'b1;
      end
      if (s3_estimate && s3_launch) begin
        frozen_voted <= score_voted && !s3_slot_change;
      end
    end
  end

  always_comb begin
    read_score = '0;
    for (int k = 0; k < 12; k++) begin
      if (read_step == 4'(k)) begin
        read_score = frozen[k];
      end
    end
  end

  assign voted = frozen_voted;

endmodule
