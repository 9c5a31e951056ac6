// Queue head: slot tracking, table updates per cover code, LTE format 2 capture and slot close.
module cand_head
  import eridanus_pkg::*;
  import cand_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  unit_cfg_t       cfg,

  // QUEUE
  input  logic            head_valid,
  input  queue_entry_t    head_entry,
  output logic            pop,
  input  logic            intake_busy,

  // HOP TABLE
  output logic [3:0]      lookup_symbol,
  input  logic [3:0]      hop,
  input  logic            hop_valid,
  input  logic            hop_busy,
  output logic            clear,

  // TABLE UPDATES
  output logic            token_valid,
  output token_t          token,
  input  logic            token_ready,
  input  logic            update_busy,

  // SCAN
  input  logic            scan_busy,
  input  logic            scan_both,               // clearing both pairs after reset
  input  logic            scan_parity,
  output logic            scan_start,
  output logic [6:0]      scan_slot,

  // LTE FORMAT 2 CAPTURE
  output logic            capture_valid,
  input  logic            capture_ready,
  output lte_f2_capture_t capture,

  output logic [15:0]     misses,                 // stops at its largest value
  output logic            miss,
  output logic            early_close,
  output logic            busy
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    TOKENS,
    LOOKUP,
    CAPTURE,
    DRAIN,
    COMPLETE,
    SCAN
  } state_t;

  state_t       state;
  state_t       close_return;
  queue_entry_t current;
  logic         slot_open;
  logic [6:0]   fill_slot;
  logic         current_clk;

  // The entry at the head is taken in IDLE and held until the head returns there.
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= head_entry;
  end

  // RESOLVED DETECTION
  logic [3:0] reference_shift;
  logic [8:0] first_prb;                         // LTE format 2: PRB of the first slot
  logic       dmrs;
  logic [2:0] position;
  logic [2:0] size;
  logic [2:0] occ_count;
  logic [2:0] occ;
  logic [2:0] angle;
  logic [7:0] weight_c;
  logic [7:0] weight_s;

  // LTE FORMAT 2 USERS
  logic [USERS-1:0] user_used;
  logic [8:0]       user_prb [USERS];
  logic [3:0]       user_shift [USERS];
  logic [3:0]       user_next [USERS];         // first symbol not yet sent
  logic [2:0]       close_user;
  logic [3:0]       close_symbol;
  logic [3:0]       fill_symbol;

  logic capture_free;
  logic symbol_end;

  assign capture_free = !capture_valid || capture_ready;
  assign lookup_symbol = current.symbol;
  assign symbol_end = current.kind == CLASS_END;

  // CLOSE STEPS
  // A user's detections come in symbol order, and each one is preceded by zero beats for the
  // symbols it skipped. The close gives every user zero beats up to symbol 13, then its
  // complete beat.
  logic       emit_close;
  logic       next_user;
  logic [3:0] following_next;

  assign emit_close = state == COMPLETE && user_used[close_user] && capture_free;
  assign next_user = state == COMPLETE && (!user_used[close_user] || (close_symbol == 4'd14 && capture_free));

  always_comb begin
    following_next = 4'd0;
    for (int u = 0; u < USERS; u++) begin
      if (3'(u) == close_user + 3'd1) begin
        following_next = user_next[u];
      end
    end
  end

  // CHECK STEP
  logic       wrong_slot;
  logic       pair_busy;
  logic       needs_hop;
  logic       must_wait_hop;
  logic       stranded;
  logic [3:0] applied_hop;
  logic [3:0] rotated_shift;
  logic [3:0] reflected_shift;
  logic       second_slot;

  assign wrong_slot = slot_open && current.slot != fill_slot;
  assign pair_busy = scan_busy && (scan_both || scan_parity == current.slot[0]);
  assign needs_hop = needs_estimate(cfg, current.symbol);
  assign must_wait_hop = needs_hop && !hop_valid;
  assign stranded = must_wait_hop && !cfg.detect && !intake_busy && !hop_busy;
  assign applied_hop = needs_hop ? hop : 4'd0;
  assign rotated_shift = (current.shift >= applied_hop) ? current.shift - applied_hop
                                                        : current.shift + 4'd12 - applied_hop;
  assign reflected_shift = (applied_hop >= current.shift) ? applied_hop - current.shift
                                                          : applied_hop + 4'd12 - current.shift;
  assign second_slot = current.symbol >= 4'd7;

  // Position of the symbol within the cover sequence of its kind.
  logic [3:0] offset;
  logic       resolve_dmrs;
  logic [2:0] resolve_position;
  logic [2:0] resolve_size;
  logic [2:0] resolve_covers;

  assign offset = current.symbol - cfg.f1_start;

  always_comb begin
    if (cfg.lte) begin
      resolve_dmrs = current.symbol >= 4'd2 && current.symbol <= 4'd4;
      if (resolve_dmrs) begin
        resolve_position = 3'(current.symbol - 4'd2);
      end else if (current.symbol < 4'd2) begin
        resolve_position = 3'(current.symbol);
      end else begin
        resolve_position = 3'(current.symbol - 4'd3);
      end
      resolve_size = resolve_dmrs ? 3'd3 : 3'd4;
      resolve_covers = 3'd3;
    end else begin
      resolve_dmrs = !offset[0];
      resolve_position = offset[3:1];
      resolve_size = resolve_dmrs ? 3'((cfg.f1_length + 4'd1) >> 1) : 3'(cfg.f1_length >> 1);
      resolve_covers = 3'(cfg.f1_length >> 1);
    end
  end

  // COVER WEIGHT OF THE NEXT UPDATE
  // Hypothesis i has the phase i m (mod N), or the Walsh pattern for N = 4.
  logic [2:0]  next_occ;
  logic [3:0]  angle_sum;
  logic [2:0]  next_angle;
  logic [1:0]  walsh_index;
  logic [2:0]  weight_angle;
  logic [15:0] next_weight;

  assign next_occ = occ + 3'd1;
  assign angle_sum = 4'(angle) + 4'(position);
  assign next_angle = (angle_sum >= 4'(size)) ? 3'(angle_sum - 4'(size)) : 3'(angle_sum);
  assign walsh_index = (cfg.lte && next_occ == 3'd2) ? 2'd3 : next_occ[1:0];
  assign weight_angle = (size == 3'd4) ? walsh_angle(walsh_index, position[1:0]) : next_angle;
  assign next_weight = cover_weight(size, weight_angle);

  always_comb begin
    token.parity = fill_slot[0];
    token.key.valid = 1'b1;
    token.key.kind = current.kind == CLASS_F1;
    token.key.prb = current.prb;
    token.key.group = current.data[36:32];
    token.key.shift = reference_shift;
    token.key.occ = (current.kind == CLASS_F1) ? occ : 3'd0;
    token.dmrs = dmrs;
    token.weight_c = weight_c;
    token.weight_s = weight_s;
    if (current.kind == CLASS_F1) begin
      token.x = current.data[31:0];
    end else begin
      token.x = {11'd0, position[0], current.shift, current.data[15:0]};
    end
  end

  // USER MATCH
  logic             hit;
  logic [2:0]       hit_user;
  logic             free;
  logic [2:0]       free_user;

  always_comb begin
    hit = 1'b0;
    hit_user = 3'd0;
    free = 1'b0;
    free_user = 3'd0;
    for (int u = USERS - 1; u >= 0; u--) begin
      if (user_used[u] && user_prb[u] == first_prb && user_shift[u] == reference_shift) begin
        hit = 1'b1;
        hit_user = 3'(u);
      end
      if (!user_used[u]) begin
        free = 1'b1;
        free_user = 3'(u);
      end
    end
  end

  // The match is registered in its own step, ahead of the capture beat.
  logic [2:0]  chosen_user;
  logic        placed;
  logic [3:0]  hit_next;

  always_comb begin
    hit_next = 4'd0;
    for (int u = 0; u < USERS; u++) begin
      if (hit_user == 3'(u)) begin
        hit_next = user_next[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      chosen_user <= hit ? hit_user : free_user;
      placed <= hit ? current.symbol >= hit_next : (free && !second_slot);
      fill_symbol <= hit ? hit_next : 4'd0;
    end else if (state == CAPTURE && capture_free) begin
      fill_symbol <= fill_symbol + 4'd1;
    end
  end

  // STATE MACHINE
  // A placed detection first sends the zero beats of the symbols its user skipped.
  logic capture_load;
  logic user_write;
  logic fill_write;

  assign user_write = state == CAPTURE && placed && capture_free && fill_symbol == current.symbol;
  assign fill_write = state == CAPTURE && placed && capture_free && fill_symbol != current.symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot_open <= 1'b0;
      user_used <= '0;
      capture_valid <= 1'b0;
    end else begin
      if (capture_ready) begin
        capture_valid <= 1'b0;
      end
      if (capture_load) begin
        capture_valid <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (head_valid) begin
            state <= CHECK;
          end else if (slot_open && !cfg.detect && !intake_busy) begin
            close_return <= IDLE;
            state <= DRAIN;
          end
        end

        CHECK: begin
          if (wrong_slot) begin
            close_return <= CHECK;
            state <= DRAIN;
          end else if (!slot_open) begin
            if (!pair_busy) begin
              slot_open <= 1'b1;
              fill_slot <= current.slot;
            end
          end else if (!must_wait_hop) begin
            if (symbol_end) begin
              if (current.symbol == 4'(LAST_SYMBOL)) begin
                close_return <= IDLE;
                state <= DRAIN;
              end else begin
                state <= IDLE;
              end
            end else if (current.kind == CLASS_F2) begin
              state <= LOOKUP;
            end else begin
              state <= TOKENS;
            end
          end else if (stranded) begin
            // Detection cut this symbol before its end, or its estimate is tied and the
            // identity search has no more evidence, so its hop never comes: the entry is
            // dropped, and the slot closes once the queue is empty.
            state <= IDLE;
          end
        end

        TOKENS: begin
          if (token_ready && (current.kind == CLASS_F0 || next_occ == occ_count)) begin
            state <= IDLE;
          end
        end

        LOOKUP: begin
          state <= CAPTURE;
        end

        CAPTURE: begin
          if (!placed) begin
            state <= IDLE;
          end else if (user_write) begin
            user_used[chosen_user] <= 1'b1;
            state <= IDLE;
          end
        end

        DRAIN: begin
          if (!update_busy) begin
            state <= cfg.lte ? COMPLETE : SCAN;
          end
        end

        COMPLETE: begin
          if (next_user) begin
            user_used[close_user] <= 1'b0;
            if (close_user == 3'(USERS - 1)) begin
              state <= SCAN;
            end
          end
        end

        SCAN: begin
          if (!scan_busy) begin
            slot_open <= 1'b0;
            state <= close_return;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pop = state == IDLE && head_valid;
  // A dropped symbol end clears its symbol too, so that a hop settled later is not left ready
  // for the next slot.
  assign clear = state == CHECK && slot_open && !wrong_slot && (!must_wait_hop || stranded) && symbol_end;
  assign token_valid = state == TOKENS;
  assign scan_start = state == SCAN && !scan_busy;
  assign scan_slot = fill_slot;
  assign early_close = state == CHECK && wrong_slot;
  assign miss = state == CAPTURE && !placed;
  assign busy = state != IDLE || head_valid || capture_valid || (slot_open && !cfg.detect);

  // DATAPATH REGISTERS
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      reference_shift <= (cfg.lte && second_slot) ? reflected_shift : rotated_shift;
      first_prb <= (cfg.lte && second_slot) ? cfg.prbs - 9'd1 - current.prb : current.prb;
      dmrs <= resolve_dmrs;
      position <= (current.kind == CLASS_F0) ? 3'(current.symbol - cfg.f0_start) : resolve_position;
      size <= resolve_size;
      occ_count <= resolve_covers;
      occ <= 3'd0;
      angle <= 3'd0;
      weight_c <= 8'sd64;
      weight_s <= 8'sd0;
    end

    if (state == TOKENS && token_ready) begin
      occ <= next_occ;
      angle <= next_angle;
      weight_c <= next_weight[15:8];
      weight_s <= next_weight[7:0];
    end

    if (state == DRAIN) begin
      close_user <= 3'd0;
      close_symbol <= user_next[0];
    end else if (next_user) begin
      close_user <= close_user + 3'd1;
      close_symbol <= following_next;
    end else if (emit_close) begin
      close_symbol <= close_symbol + 4'd1;
    end
  end

  // USER TABLE
  // Each user slot has its own clock gate. A hit writes back the same PRB and shift.

  for (genvar u = 0; u < USERS; u++) begin : g_user
    logic       user_clk;
    logic [8:0] prb;
    logic [3:0] shift;
    logic [3:0] next;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((user_write && chosen_user == 3'(u)) | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (user_clk)
    );

    always_ff @(posedge user_clk) begin
      prb <= first_prb;
      shift <= reference_shift;
      next <= current.symbol + 4'd1;
    end

    assign user_prb[u] = prb;
    assign user_shift[u] = shift;
    assign user_next[u] = next;
  end

  // CAPTURE BEATS
  // The key fields are loaded only for the complete beat and the correlations only for a
  // detection, so every other field of a beat reads 0. The beat register holds the
  // complement, so that the flops' inverted outputs drive the bus.
  typedef struct packed {
    logic        complete;
    logic [2:0]  user;
    logic [3:0]  symbol;
    logic [35:0] values;                         // upper 9 bits of the four values
    logic [8:0]  prb;
    logic [6:0]  slot;
  } beat_t;

  logic        capture_clk;
  beat_t       beat;
  beat_t       beat_inverted;
  logic        close_complete;
  logic [8:0]  close_prb;

  assign capture_load = user_write || fill_write || emit_close;
  assign close_complete = close_symbol == 4'd14;

  always_comb begin
    close_prb = '0;
    for (int u = 0; u < USERS; u++) begin
      if (close_user == 3'(u)) begin
        close_prb = user_prb[u];
      end
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_inverted.complete <= ~(emit_close && close_complete);
    beat_inverted.user <= ~(emit_close ? close_user : chosen_user);
    beat_inverted.symbol <= ~(emit_close ? (close_complete ? 4'd0 : close_symbol) : fill_symbol);
    beat_inverted.values <= ~(user_write ? current.data[35:0] : 36'd0);
    beat_inverted.prb <= ~((emit_close && close_complete) ? close_prb : 9'd0);
    beat_inverted.slot <= ~((emit_close && close_complete) ? fill_slot : 7'd0);
  end

  assign beat = ~beat_inverted;

  always_comb begin
    capture = '0;
    capture.complete = beat.complete;
    capture.key.kind = beat.complete ? KIND_LTE_F2 : 4'd0;
    capture.key.slot = beat.slot;
    capture.key.prb = beat.prb;
    capture.key.prbs = {4'd0, beat.complete};
    capture.key.symbols = {3{beat.complete}};
    capture.user = beat.user;
    capture.symbol = beat.symbol;
    capture.slot_half = beat.symbol >= 4'd7;
    capture.dmrs = beat.symbol == 4'd1 || beat.symbol == 4'd5 || beat.symbol == 4'd8 || beat.symbol == 4'd12;
    capture.ant0_i = 16'($signed({beat.values[8:0], 3'd0}));
    capture.ant0_q = 16'($signed({beat.values[17:9], 3'd0}));
    capture.ant1_i = 16'($signed({beat.values[26:18], 3'd0}));
    capture.ant1_q = 16'($signed({beat.values[35:27], 3'd0}));
  end

  // MISSED CAPTURES
  // The counter holds its complement, so that the flops' inverted outputs drive the status word.
  logic [15:0] misses_inverted;
  logic        misses_clk;

  clock_gate u_misses_gate (
    .clk         (clk),
    .enable      ((miss && misses != '1) | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (misses_clk)
  );

  always_ff @(posedge misses_clk) begin
    if (!rst_n) begin
      misses_inverted <= '1;
    end else begin
      misses_inverted <= ~increment16(misses);
    end
  end

  assign misses = ~misses_inverted;

endmodule
