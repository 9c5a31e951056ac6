// Format 2 demapper control: demap jobs and replays, LTE captures, sequences, staging writes.
module soft_demapper
  import eridanus_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // CONFIGURATION
  input  logic            lte,
  input  logic            two_symbols,
  input  logic [15:0]     dmrs_id,
  input  logic [15:0]     data_id,
  input  logic [15:0]     rnti,
  input  logic [6:0]      payload_bits,
  input  logic [3:0]      estimate_shift,
  input  logic [3:0]      llr_shift,

  // RAW STREAM AND JOBS
  input  logic            raw_valid,
  input  logic [63:0]     raw_data,
  input  re_ctl_t         raw_ctl,
  input  logic            demap_job_valid,
  input  f2_job_t         demap_job,

  // LTE FORMAT 2 CAPTURES
  input  logic            capture_valid,
  output logic            capture_ready,
  input  lte_f2_capture_t capture,

  // SLOT TABLE
  output logic            f2_arriving,           // a job is at the slot table, taken or not
  output logic            f2_valid,
  output logic            f2_second,
  output report_key_t     f2_key,
  output logic [12:0]     f2_e,
  input  logic            f2_taken,
  input  logic [2:0]      f2_slot,
  input  logic            f2_no_slot,
  output logic            lte_request,
  output report_key_t     lte_key,
  input  logic            lte_grant,
  input  logic [2:0]      granted_slot,
  output logic            staged_done,
  output logic [2:0]      staged_done_slot,
  output logic            staged_done_bad,
  output logic            pass_valid,
  output logic [6:0]      pass_slot,
  output logic [3:0]      pass_symbol,

  // SOFT-BIT MEMORY
  output logic            request_valid,
  output logic            request_write,
  output logic [2:0]      request_slot,
  output logic [6:0]      request_address,
  output logic [63:0]     request_data,
  input  logic            request_ready,
  input  logic            read_valid,
  input  logic [63:0]     read_data,

  // NR DATA SEQUENCE AT POSITION 0, FOR THE RECOVERY ENGINE
  output logic            data_ready,
  output logic [30:0]     data_x1,
  output logic [30:0]     data_x2,

  // EVENTS
  output logic            f2_dropped,        // pulses
  output logic            lte_dropped
);

  localparam logic [2:0] CAPTURE_SLOT = 3'd7;
  localparam logic [6:0] STAGING_BASE = 7'd64;

  // INPUT REGISTERS
  // On an LTE carrier the demapper reads back captured words instead of the raw stream. The
  // datapath's controls for a beat are decoded here, before the beat is registered.
  logic        beat_in;
  logic [63:0] data_in;
  re_tag_t     tag_in;
  logic        first_in;
  logic        pass_zero_in;
  logic        replay_in;
  logic        replay_end_in;
  logic        dmrs_in;
  logic        load_in;
  logic        last_in;
  logic [1:0][2:0] flips_in;                   // per antenna: negate y_i, y_q, y_i of the Q term
  logic [3:0]  symbol_in;                      // LTE symbol of the beat
  logic [3:0]  returned;                       // LTE words returned so far
  logic [7:0]  ring_bits;
  logic [7:2]  prb_bits;
  logic        next_dmrs;
  logic        next_load;
  logic        next_last;
  logic [1:0]  next_signs;

  always_comb begin
    if (lte) begin
      next_dmrs = (returned == 4'd1) || (returned == 4'd5) || (returned == 4'd8) || (returned == 4'd12);
      next_load = (returned == 4'd1) || (returned == 4'd8);
      next_last = (returned == 4'd6) || (returned == 4'd13);
    end else begin
      next_dmrs = (raw_ctl.re == 4'd1) || (raw_ctl.re == 4'd4) || (raw_ctl.re == 4'd7)
                  || (raw_ctl.re == 4'd10);
      next_load = (raw_ctl.re == 4'd1);
      next_last = raw_ctl.last;
    end
    // RE 1 follows RE 0, whose lookup is under way; the other DMRS REs use its result.
    case (raw_ctl.re)
      4'd1: next_signs = ring_bits[1:0];
      4'd4: next_signs = prb_bits[3:2];
      4'd7: next_signs = prb_bits[5:4];
      default: next_signs = prb_bits[7:6];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_in <= 1'b0;
    end else begin
      beat_in <= lte ? read_valid : raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= lte ? read_data : raw_data;
    tag_in <= raw_ctl.tag;
    first_in <= raw_ctl.first;
    pass_zero_in <= (raw_ctl.pass == 4'd0);
    replay_in <= raw_ctl.replay;
    replay_end_in <= raw_ctl.replay_end;
    dmrs_in <= next_dmrs;
    load_in <= next_load;
    last_in <= next_last;
    flips_in <= lte ? 6'd0 : {2{!next_signs[1], next_signs[1], next_signs[0]}};
    symbol_in <= returned;
  end

  assign pass_valid = beat_in && !replay_in && !lte;
  assign pass_slot = tag_in.slot;
  assign pass_symbol = tag_in.symbol;

  // SEQUENCE INITIAL VALUES, SHARED
  // The DMRS walker and an LTE codeword never need the multiplier at once, because they
  // belong to different carriers. The walker has the jump first; the NR data sequence
  // start is taken in every other cycle.
  logic        multiply_start;
  logic [10:0] multiply_by;
  logic        multiply_done;
  logic [14:0] product;
  logic        ring_multiply_start;
  logic [10:0] ring_multiply_by;
  logic        lte_multiply_start;
  logic        ring_jump_request;
  logic [30:0] ring_jump_init;
  logic [30:0] jump_init;
  logic [30:0] jump_x1;
  logic [30:0] jump_x2;

  assign multiply_start = lte ? lte_multiply_start : ring_multiply_start;
  assign multiply_by = lte ? 11'(capture.key.slot) + 11'd1 : ring_multiply_by;

  soft_serial_multiply #(
    .MULTIPLIER_W (11),
    .WIDTH        (15)
  ) u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplier   (multiply_by),
    .multiplicand (lte ? {data_id[13:0], 1'b1} : {1'b0, dmrs_id[12:0], 1'b1}),
    .done         (multiply_done),
    .product      (product)
  );

  always_comb begin
    if (ring_jump_request) begin
      jump_init = ring_jump_init;
    end else if (lte) begin
      jump_init = {product, rnti};
    end else begin
      jump_init = 31'({rnti, 15'd0}) + 31'(data_id);
    end
  end

  soft_gold_jump u_jump (
    .c_init (jump_init),
    .x1     (jump_x1),
    .x2     (jump_x2)
  );

  assign data_ready = !ring_jump_request;
  assign data_x1 = jump_x1;
  assign data_x2 = jump_x2;

  // DMRS SEQUENCE RING
  logic       ring_good;

  soft_dmrs_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dmrs_id        (dmrs_id),
    .prb_seen       (beat_in && !lte && !replay_in && pass_zero_in && first_in),
    .tag            (tag_in),
    .multiply_start (ring_multiply_start),
    .multiply_by    (ring_multiply_by),
    .multiply_done  (multiply_done),
    .product        (product[13:0]),
    .jump_request   (ring_jump_request),
    .jump_init      (ring_jump_init),
    .jump_x1        (jump_x1),
    .jump_x2        (jump_x2),
    .lookup_tag     (tag_in),
    .lookup_bits    (ring_bits),
    .lookup_valid   (ring_good)
  );

  // DEMAP JOBS
  // The RE delay accepts one job at a time and replays it before the next, so the latest
  // job is the only one whose replay can still start.
  logic        job_valid;
  re_tag_t     job_tag;
  logic [4:0]  job_prbs;
  logic        job_second;
  logic [12:0] job_length;
  logic [13:0] polar_minimum;
  logic        job_code_good;
  logic        job_acceptable;
  logic        job_taken;
  logic [2:0]  job_slot;
  logic [5:0]  job_offset;                       // staging words before the job's first LLR

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= demap_job_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_tag <= demap_job.tag;
    job_prbs <= demap_job.prbs;
    job_second <= demap_job.second_symbol;
  end

  assign job_length = two_symbols ? {4'd0, job_prbs, 4'd0} << 1 : {4'd0, job_prbs, 4'd0};
  assign polar_minimum = (payload_bits <= 7'd19) ? 14'(payload_bits) + 14'd6 : 14'(payload_bits) + 14'd11;
  assign job_code_good = payload_bits >= 7'd3 && payload_bits <= 7'd64
                         && (payload_bits <= 7'd11 || {1'b0, job_length} >= polar_minimum);
  assign job_acceptable = !lte && job_code_good && job_prbs != 5'd0 && (two_symbols || !job_second);

  assign f2_arriving = job_valid;
  assign f2_valid = job_valid && job_acceptable;
  assign f2_second = job_second;
  assign f2_e = job_length;
  assign f2_key.kind = KIND_NR_F2;
  assign f2_key.slot = job_tag.slot;
  assign f2_key.symbol = job_tag.symbol;
  assign f2_key.prb = job_tag.prb;
  assign f2_key.prbs = job_prbs;
  assign f2_key.symbols = {2'd0, two_symbols};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_taken <= 1'b0;
    end else if (job_valid) begin
      job_taken <= f2_valid && f2_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_slot <= f2_slot;
      job_offset <= job_second ? {job_prbs, 1'b0} : 6'd0;
    end
  end

  // REPLAYS
  logic       replay_beat;
  logic       replaying;
  logic       replay_start;
  logic       replay_taken;
  logic       replay_kept;                       // the replay's job has a slot

  assign replay_beat = beat_in && replay_in && !lte;
  assign replay_start = replay_beat && !replaying;
  assign replay_taken = replay_start ? job_taken : replay_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaying <= 1'b0;
      replay_kept <= 1'b0;
    end else begin
      if (replay_beat) begin
        replaying <= !replay_end_in;
      end
      if (replay_start) begin
        replay_kept <= job_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_beat && first_in) begin
      prb_bits <= ring_bits[7:2];
    end
  end

  // Replay context for the staging writes. A replay's first pair leaves the datapath up to
  // 15 cycles after its first beat, when the next replay may have started, so two
  // contexts are kept. A replay is bad when a PRB's DMRS ring entry was not good; that
  // is known at its last beat, 14 cycles before its last pair.
  logic [1:0][8:0] replay_context;               // slot, staging offset
  logic [1:0]      context_bad;
  logic            context_write;
  logic            context_read;
  logic            replay_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_write <= 1'b0;
    end else if (replay_start && job_taken) begin
      context_write <= !context_write;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start && job_taken) begin
      replay_context[context_write] <= {job_slot, job_offset};
    end
    if (replay_beat) begin
      replay_bad <= (replay_start ? 1'b0 : replay_bad) || (first_in && !ring_good);
    end
    if (replay_beat && replay_taken && replay_end_in) begin
      context_bad[!context_write] <= replay_bad;
    end
  end

  // LTE CAPTURES
  typedef enum logic [2:0] {
    CAPTURE_WAIT,
    CAPTURE_ZERO,
    CAPTURE_GRANT,
    CAPTURE_MULTIPLY,
    CAPTURE_READ,
    CAPTURE_DRAIN
  } capture_state_t;

  capture_state_t capture_state;
  logic [7:0]     area_clear;                    // the user's 14 words are zero or captured
  logic [4:0]     step;                          // word zeroed, or read cycle 0 to 18
  logic [2:0]     lte_slot;
  logic           capture_consistent;
  logic           capture_write;
  logic           zero_write;
  logic           lte_read;
  logic [3:0]     read_symbol;
  logic           lte_finished;

  // A correlation whose flags disagree with its symbol (normal cyclic prefix) is not kept.
  assign capture_consistent = (capture.symbol <= 4'd13) && (capture.slot_half == (capture.symbol >= 4'd7))
                              && (capture.dmrs == ((capture.symbol == 4'd1) || (capture.symbol == 4'd5)
                                                   || (capture.symbol == 4'd8) || (capture.symbol == 4'd12)));

  always_comb begin
    capture_ready = 1'b0;
    capture_write = 1'b0;
    if (capture_state == CAPTURE_WAIT && capture_valid) begin
      if (!lte || (!capture.complete && !capture_consistent)) begin
        capture_ready = 1'b1;
      end else if (!capture.complete) begin
        capture_ready = area_clear[capture.user];
        capture_write = area_clear[capture.user];
      end else begin
        capture_ready = (payload_bits == 7'd0 || payload_bits > 7'd11);
      end
    end
    if (capture_state == CAPTURE_DRAIN && lte_finished) begin
      capture_ready = 1'b1;
    end
  end

  assign lte_request = (capture_state == CAPTURE_GRANT);
  assign lte_key = capture.key;
  assign zero_write = (capture_state == CAPTURE_ZERO);

  // The multiplier starts the cycle after the grant, which is registered for timing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lte_multiply_start <= 1'b0;
    end else begin
      lte_multiply_start <= (capture_state == CAPTURE_GRANT) && lte_grant;
    end
  end

  // Reads go out as two groups of seven, 12 cycles apart, so each slot half reaches the
  // datapath like a PRB.
  assign lte_read = (capture_state == CAPTURE_READ) && (step < 5'd7 || step >= 5'd12);
  assign read_symbol = (step < 5'd7) ? step[3:0] : 4'(step - 5'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_WAIT;
      area_clear <= '0;
      lte_dropped <= 1'b0;
    end else begin
      lte_dropped <= 1'b0;
      if (!lte) begin
        area_clear <= '0;
      end
      case (capture_state)
        CAPTURE_WAIT: begin
          if (capture_valid) begin
            if (!lte) begin
              lte_dropped <= capture.complete;
            end else if (!capture.complete && !capture_consistent) begin
              lte_dropped <= 1'b1;
            end else if (!capture.complete) begin
              if (!area_clear[capture.user]) begin
                capture_state <= CAPTURE_ZERO;
              end
            end else if (payload_bits == 7'd0 || payload_bits > 7'd11) begin
              lte_dropped <= 1'b1;
              area_clear[capture.user] <= 1'b0;
            end else begin
              capture_state <= CAPTURE_GRANT;
            end
          end
        end
        CAPTURE_ZERO: begin
          if (step == 5'd13) begin
            area_clear[capture.user] <= 1'b1;
            capture_state <= CAPTURE_WAIT;
          end
        end
        CAPTURE_GRANT: begin
          if (lte_grant) begin
            capture_state <= CAPTURE_MULTIPLY;
          end
        end
        CAPTURE_MULTIPLY: begin
          if (multiply_done) begin
            capture_state <= CAPTURE_READ;
          end
        end
        CAPTURE_READ: begin
          if (step == 5'd18) begin
            capture_state <= CAPTURE_DRAIN;
          end
        end
        CAPTURE_DRAIN: begin
          if (lte_finished) begin
            area_clear[capture.user] <= 1'b0;
            capture_state <= CAPTURE_WAIT;
          end
        end
        default: begin
          capture_state <= CAPTURE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture_state == CAPTURE_ZERO || capture_state == CAPTURE_READ) begin
      step <= step + 5'd1;
    end else begin
      step <= '0;
    end
    if (capture_state == CAPTURE_GRANT && lte_grant) begin
      lte_slot <= granted_slot;
    end
  end

  // Captured words come back in read order, with the same spacing.
  logic lte_beat;

  assign lte_beat = beat_in && lte;

  always_ff @(posedge clk) begin
    if (capture_state != CAPTURE_READ && capture_state != CAPTURE_DRAIN) begin
      returned <= '0;
    end else if (read_valid) begin
      returned <= returned + 4'd1;
    end
  end

  // DATAPATH FEED
  logic feed_valid;
  logic feed_end;

  assign feed_valid = lte ? lte_beat : replay_beat && replay_taken;
  assign feed_end = lte ? (symbol_in == 4'd13) : replay_end_in;

  logic        pair_valid;
  logic [15:0] pair_data;
  logic        pair_end;

  soft_mrc u_mrc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .estimate_shift (estimate_shift),
    .llr_shift      (llr_shift),
    .beat_valid     (feed_valid),
    .beat_data      (data_in),
    .beat_dmrs      (dmrs_in),
    .beat_load      (load_in),
    .beat_last      (last_in),
    .beat_identity  (lte),
    .beat_flips     (flips_in),
    .beat_end       (feed_end),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_end       (pair_end)
  );

  // STAGING WRITES
  // Four LLR pairs make a word. The demapper's requests are always served in their cycle,
  // so the packing register is the request's data. The pair after a codeword's last pair
  // starts the next one.
  logic [1:0] lane;
  logic [6:0] word_address;
  logic [2:0] word_slot;
  logic       word_ready;
  logic       word_last;
  logic       seed_due;                          // LTE: the sequence state follows the LLRs
  logic       pair_start;

  assign word_ready = pair_valid && (lane == 2'd3 || pair_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
      context_read <= 1'b0;
      pair_start <= 1'b1;
    end else if (pair_valid) begin
      lane <= pair_end ? 2'd0 : lane + 2'd1;
      pair_start <= pair_end;
      if (pair_end && !lte) begin
        context_read <= !context_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_start) begin
        word_slot <= lte ? lte_slot : replay_context[context_read][8:6];
        word_address <= STAGING_BASE + (lte ? 7'd0 : {1'b0, replay_context[context_read][5:0]});
      end else if (word_ready) begin
        word_address <= word_address + 7'd1;
      end
    end
  end

  // PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      word_last <= 1'b0;
      seed_due <= 1'b0;
      staged_done <= 1'b0;
      f2_dropped <= 1'b0;
    end else begin
      request_valid <= word_ready || seed_due || lte_read || capture_write || zero_write;
      seed_due <= word_ready && pair_end && lte;
      word_last <= (word_ready && pair_end && !lte) || seed_due;
      staged_done <= request_valid && request_ready && word_last;
      f2_dropped <= job_valid && !(f2_valid && f2_taken) && !f2_no_slot;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= !lte_read;
    if (word_ready) begin
      request_slot <= word_slot;
      request_address <= word_address;
    end else if (seed_due) begin
      request_slot <= word_slot;
      request_address <= STAGING_BASE + 7'd3;
    end else if (lte_read) begin
      request_slot <= CAPTURE_SLOT;
      request_address <= {capture.user, read_symbol};
    end else if (capture_write) begin
      request_slot <= CAPTURE_SLOT;
      request_address <= {capture.user, capture.symbol};
    end else begin
      request_slot <= CAPTURE_SLOT;
      request_address <= {capture.user, step[3:0]};
    end
  end

  // Each 16-bit lane of the request data has its own clock gate, because LLR pairs fill
  // one lane at a time.
  logic [63:0] whole_word;
  logic [3:0]  lane_clk;

  always_comb begin
    if (seed_due) begin
      whole_word = {33'd0, jump_x2};
    end else if (capture_write) begin
      whole_word = {capture.ant1_q, capture.ant1_i, capture.ant0_q, capture.ant0_i};
    end else begin
      whole_word = '0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [15:0] lane_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((pair_valid && lane == 2'(k))
                    || (!pair_valid && (seed_due || capture_write || zero_write)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (lane_clk[k])
    );

    always_ff @(posedge lane_clk[k]) begin
      lane_data <= pair_valid ? pair_data : whole_word[16 * k +: 16];
    end

    assign request_data[16 * k +: 16] = lane_data;
  end

  always_ff @(posedge clk) begin
    staged_done_slot <= request_slot;
    staged_done_bad <= !lte && context_bad[!context_read];
  end

  assign lte_finished = staged_done;

endmodule
