// Rate recovery: every arriving LLR is added, saturating, at its mother-code position.
module llr_recovery
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // STAGED CODEWORDS
  input  logic        staged_valid,
  output logic        staged_ready,
  input  logic [2:0]  staged_slot,
  input  logic [6:0]  staged_a,
  input  logic [12:0] staged_e,
  input  logic        staged_polar,
  input  logic        staged_lte,            // LTE format 2, else NR format 2
  input  report_key_t staged_key,

  // LLR INPUT CODEWORDS
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [2:0]  stream_slot,
  input  logic [6:0]  stream_a,
  input  logic [12:0] stream_e,
  input  logic        stream_polar,
  input  report_key_t stream_key,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_abort,            // the codeword ends wrongly on this beat

  // NR DATA SEQUENCE AT POSITION 0, UNLESS THE DMRS WALKER HAS THE JUMP
  input  logic        sequence_ready,
  input  logic [30:0] sequence_x1,
  input  logic [30:0] sequence_x2,

  // SOFT-BIT MEMORY
  output logic        request_valid,
  output logic        request_write,
  output logic        request_writeback,
  output logic [2:0]  request_slot,
  output logic [6:0]  request_address,
  output logic [63:0] request_data,
  input  logic        request_ready,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  // RM DECODER
  input  logic        rm_idle,
  output logic        rm_start,
  output report_key_t rm_key,
  output logic [6:0]  rm_a,
  output logic        rm_beat_valid,
  output logic [63:0] rm_beat_data,
  output logic [7:0]  rm_beat_flips,         // lanes to negate
  output logic        rm_finish,
  output logic        rm_good,

  // DONE, FOR CODEWORDS THAT HOLD A SLOT
  output logic        done_valid,
  output logic [2:0]  done_slot,
  output logic        done_good,
  output logic [3:0]  done_log2n
);

  localparam logic [1:0] REPETITION = 2'd0;
  localparam logic [1:0] PUNCTURING = 2'd1;
  localparam logic [1:0] SHORTENING = 2'd2;
  localparam logic [6:0] STAGING_BASE = 7'd64;

  // TS 38.212 TABLE 5.4.1.1-1
  localparam logic [4:0] SUBBLOCK [0:31] = '{
    5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7,
    5'd8, 5'd16, 5'd9, 5'd17, 5'd10, 5'd18, 5'd11, 5'd19,
    5'd12, 5'd20, 5'd13, 5'd21, 5'd14, 5'd22, 5'd15, 5'd23,
    5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31
  };

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    CLEAR,
    RUN,
    RM_FEED,
    FINISH
  } phase_t;

  phase_t phase;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (staged_valid || stream_valid || phase != IDLE || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (gated_clk)
  );

  // JOB SELECTION
  // Staged and LLR input codewords take turns when both wait. An RM codeword also waits
  // for the RM decoder, because it fills the decoder's sums.
  logic        prefer_stream;
  logic        stream_startable;
  logic        staged_startable;
  logic        take_stream;
  logic        take_staged;
  logic [2:0]  slot;
  logic [6:0]  payload_bits;
  logic [12:0] length;
  logic        polar;
  logic        staged;
  logic        slot_held;
  logic        seeding;                          // LTE: the sequence state word is read first
  logic        aborted;                          // the LLR input ended the codeword wrongly

  assign stream_startable = stream_valid && (stream_polar || rm_idle);
  assign staged_startable = staged_valid && sequence_ready && (staged_polar || rm_idle);
  assign take_stream = (phase == IDLE) && stream_startable && (prefer_stream || !staged_valid);
  assign take_staged = (phase == IDLE) && staged_startable && (!prefer_stream || !stream_valid);
  assign stream_ready = take_stream;
  assign staged_ready = take_staged;

  assign rm_start = (take_stream && !stream_polar) || (take_staged && !staged_polar);
  assign rm_key = take_stream ? stream_key : staged_key;
  assign rm_a = take_stream ? stream_a : staged_a;

  // Registers written in groups sit behind their own clock gates.
  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (take_stream || take_staged || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    slot <= take_stream ? stream_slot : staged_slot;
    payload_bits <= take_stream ? stream_a : staged_a;
    length <= take_stream ? stream_e : staged_e;
    polar <= take_stream ? stream_polar : staged_polar;
    staged <= !take_stream;
    slot_held <= !take_stream || stream_polar;
  end

  // DESCRAMBLING
  // Format 2 LLRs are staged as demapped, and staged LLR j is negated here where c(j) = 1.
  // NR codewords start from c_init = n_RNTI 2^15 + n_ID; an LTE codeword's state was
  // staged after its LLRs. The state steps by eight after every eighth LLR.
  logic [30:0] sequence1;
  logic [30:0] sequence2;
  logic [30:0] sequence1_next;
  logic [30:0] sequence2_next;
  logic [7:0]  flips;
  logic        sequence_step;

  soft_gold_step #(
    .STEPS (8)
  ) u_step (
    .x1      (sequence1),
    .x2      (sequence2),
    .x1_next (sequence1_next),
    .x2_next (sequence2_next),
    .bits    (flips)
  );

  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (take_staged || (seeding && read_valid) || sequence_step || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (take_staged) begin
      sequence1 <= sequence_x1;
      sequence2 <= sequence_x2;
    end else if (seeding) begin
      sequence2 <= read_data[30:0];
    end else begin
      sequence1 <= sequence1_next;
      sequence2 <= sequence2_next;
    end
  end

  // POLAR PARAMETERS (TS 38.212 CLAUSES 5.3.1.2 AND 5.4.1)
  logic [1:0]  setup_step;
  logic [6:0]  info_bits;                        // K = A + CRC bits
  logic [3:0]  length_log2;                      // ceil(log2 E)
  logic [3:0]  log2n;
  logic [1:0]  mode;
  logic [9:0]  puncture_offset;                  // N - E under puncturing
  logic [2:0]  block_shift;                      // log2 N - 5
  logic [7:0]  rows;                             // T of the triangular interleaver
  logic [13:0] triangle;                         // T (T + 1) / 2
  logic        rows_found;

  function automatic logic [3:0] ceil_log2(input logic [12:0] value);
    logic [3:0]  bits;
    logic [12:0] below;
    below = value - 13'd1;
    bits = '0;
    for (int i = 0; i < 13; i++) begin
      if (below[i]) begin
        bits = 4'(i + 1);
      end
    end
    return bits;
  endfunction

  // One ceil(log2) encoder and one comparison of 16K with 9E or 7E serve the four steps.
  logic [3:0]  encoded;
  logic [16:0] length_times;
  logic        info_below;

  assign encoded = ceil_log2(setup_step == 2'd0 ? length : 13'(info_bits));
  assign length_times = (17'(length) << 3) + ((setup_step == 2'd1) ? 17'(length) : -17'(length));
  assign info_below = (17'(info_bits) << 4) < length_times + 17'(setup_step == 2'd3);

  always_ff @(posedge gated_clk) begin
    logic [3:0]  chosen;
    logic [10:0] mother;
    if (phase == SETUP) begin
      case (setup_step)
        2'd0: begin
          info_bits <= payload_bits + ((payload_bits <= 7'd19) ? 7'd6 : 7'd11);
          length_log2 <= encoded;
        end
        2'd1: begin
          if ((17'(length) << 4) <= (17'd9 << length_log2) && info_below) begin
            log2n <= length_log2 - 4'd1;
          end else begin
            log2n <= length_log2;
          end
        end
        2'd2: begin
          chosen = (encoded + 4'd3 < log2n) ? encoded + 4'd3 : log2n;
          if (chosen > 4'd10) begin
            chosen = 4'd10;
          end
          if (chosen < 4'd5) begin
            chosen = 4'd5;
          end
          log2n <= chosen;
        end
        default: begin
          mother = 11'd1 << log2n;
          block_shift <= 3'(log2n - 4'd5);
          puncture_offset <= 10'(13'(mother) - length);
          if (length >= 13'(mother)) begin
            mode <= REPETITION;
          end else if (info_below) begin
            mode <= PUNCTURING;
          end else begin
            mode <= SHORTENING;
          end
        end
      endcase
    end
  end

  // T grows by one a cycle until T (T + 1) / 2 >= E, while the slot is cleared.
  always_ff @(posedge gated_clk) begin
    if (phase == SETUP) begin
      rows <= '0;
      triangle <= '0;
      rows_found <= 1'b0;
    end else if (!rows_found) begin
      if (triangle >= 14'(length)) begin
        rows_found <= 1'b1;
      end else begin
        rows <= rows + 8'd1;
        triangle <= triangle + 14'(rows) + 14'd1;
      end
    end
  end

  // COUNTERS
  // count is the word cleared, the circular index of the next shortened bit, the staged RM
  // word read, or LLR j; remaining is E - j.
  logic [12:0] count;
  logic [12:0] remaining;
  logic        known_left;                       // shortened bits still to place
  logic [6:0]  clear_last;
  logic [12:0] staged_words;

  assign clear_last = 7'((11'd1 << log2n) >> 3) - 7'd1;
  assign staged_words = (length + 13'd7) >> 3;

  // TRIANGULAR INTERLEAVER, READ COLUMN-WISE IN ARRIVAL ORDER
  // The index is kept mod 1024 only, because puncturing and shortening have E < N <= 1024
  // and repetition takes it mod N.
  logic [9:0]  walk_index;                       // rate-matched index of LLR j, mod 1024
  logic [12:0] walk_left;                        // E - index
  logic [7:0]  walk_step;                        // T - row
  logic [7:0]  walk_column;
  logic        walk_ready;
  logic        walk_down;

  assign walk_down = (walk_step > walk_column + 8'd1) && (13'(walk_step) < walk_left);

  // BIT SELECTION
  logic [9:0] selected;

  always_comb begin
    case (mode)
      REPETITION: selected = walk_index & 10'((11'd1 << log2n) - 11'd1);
      PUNCTURING: selected = walk_index + puncture_offset;
      default:    selected = walk_index;
    endcase
  end

  // SUB-BLOCK DEINTERLEAVING OF THE NEXT LLR
  logic [9:0] circular;
  logic [7:0] llr;
  logic       prepared;
  logic [4:0] block;
  logic [9:0] position;

  always_comb begin
    block = 5'(circular >> block_shift);
    position = (10'(SUBBLOCK[block]) << block_shift) | (circular & 10'((11'd1 << block_shift) - 11'd1));
  end

  // READ-MODIFY-WRITE
  // One word is in flight at a time. It comes back three cycles after its read and is
  // written in that cycle with the LLR added, while the next LLR is prepared. A write-back
  // that loses the port to the demapper is read again.
  typedef enum logic [1:0] {
    NONE,
    READ,
    WAIT
  } access_t;

  access_t     access;
  logic [6:0]  rmw_word;
  logic [2:0]  rmw_byte;
  logic [7:0]  rmw_llr;
  logic [7:0]  old_value;
  logic [8:0]  new_sum;
  logic [7:0]  new_value;
  logic [63:0] modified;
  logic        writeback;
  logic        issue;

  always_comb begin
    old_value = read_data[8 * rmw_byte +: 8];
    new_sum = {old_value[7], old_value} + {rmw_llr[7], rmw_llr};
    if (new_sum[8] != new_sum[7]) begin
      new_value = new_sum[8] ? 8'h80 : 8'h7F;
    end else begin
      new_value = new_sum[7:0];
    end
    // Every byte is merged with a fixed part-select. Yosys writes a store at a variable
    // offset back out as a select with a negative base, and Verilator truncates that base.
    for (int b = 0; b < 8; b++) begin
      modified[8 * b +: 8] = (rmw_byte == 3'(b)) ? new_value : read_data[8 * b +: 8];
    end
  end

  assign writeback = (access == WAIT) && read_valid;
  assign issue = prepared && !aborted && (access == NONE || (writeback && request_ready));

  // STAGED POLAR LLRS
  // A staged LLR's word is read while no word is in flight.
  logic fetch_sent;
  logic fetch_due;
  logic fetch_back;

  assign fetch_due = (phase == RUN) && staged && walk_ready && !known_left && !prepared
                     && (remaining != '0) && (access == NONE);
  assign fetch_back = fetch_due && fetch_sent && read_valid;

  // PORT
  always_comb begin
    request_valid = 1'b0;
    request_write = 1'b0;
    request_writeback = writeback;
    request_slot = slot;
    request_address = STAGING_BASE + 7'(count[12:3]);
    request_data = '0;
    if (writeback) begin
      request_valid = 1'b1;
      request_write = 1'b1;
      request_address = rmw_word;
      request_data = modified;
    end else if (access == READ) begin
      request_valid = 1'b1;
      request_address = rmw_word;
    end else if (phase == CLEAR) begin
      request_valid = 1'b1;
      request_write = 1'b1;
      request_address = count[6:0];
    end else if (fetch_due) begin
      request_valid = !fetch_sent;
    end else if (phase == RM_FEED && seeding) begin
      request_valid = !fetch_sent;
      request_address = STAGING_BASE + 7'd3;
    end else if (phase == RM_FEED) begin
      request_valid = staged && (count != staged_words);
      request_address = STAGING_BASE + count[6:0];
    end
  end

  // LLRS IN
  logic [63:0] rm_source;

  assign rm_source = staged ? read_data : beat_data;

  // STREAM BEATS
  logic stream_llr;
  logic stream_abort;
  logic rm_take;

  assign stream_llr = (phase == RUN) && !staged && walk_ready && !known_left && !prepared
                      && (remaining != '0) && beat_valid && !beat_abort;
  assign stream_abort = !staged && beat_valid && beat_abort && (phase == RUN || phase == RM_FEED);
  assign beat_ready = (stream_llr && (count[2:0] == 3'd7 || remaining == 13'd1)) || stream_abort
                      || (rm_take && !staged);

  // NEXT LLR
  logic       prepare;
  logic [7:0] value;

  assign value = rm_source[8 * count[2:0] +: 8];
  assign prepare = (phase == RUN) && !prepared && !aborted
                   && (known_left || (walk_ready && (stream_llr || fetch_back)));

  logic next_clk;
  logic rmw_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (prepare || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (next_clk)
  );

  clock_gate u_rmw_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (rmw_clk)
  );

  always_ff @(posedge next_clk) begin
    if (known_left) begin
      circular <= count[9:0];
      llr <= 8'h7F;
    end else begin
      circular <= selected;
      llr <= (staged && flips[count[2:0]]) ? -value : value;
    end
  end

  always_ff @(posedge rmw_clk) begin
    rmw_word <= position[9:3];
    rmw_byte <= position[2:0];
    rmw_llr <= llr;
  end

  // RM FEED
  // Lanes past E are cleared, so a partly filled last beat adds nothing there.
  logic [7:0]  rm_lanes;
  assign rm_take = (phase == RM_FEED) && (staged ? (read_valid && !seeding) : (beat_valid && !beat_abort));
  assign rm_lanes = (remaining >= 13'd8) ? 8'hFF : 8'((9'd1 << remaining[2:0]) - 9'd1);
  assign rm_beat_valid = rm_take;
  assign rm_beat_flips = staged ? flips & rm_lanes : 8'd0;
  assign sequence_step = rm_take || (prepare && !known_left && count[2:0] == 3'd7);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rm_beat_data[8 * b +: 8] = rm_lanes[b] ? rm_source[8 * b +: 8] : 8'd0;
    end
  end

  // WALK
  logic walk_clk;
  logic walk_start;

  assign walk_start = (phase == RUN) && !walk_ready && rows_found;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_start || (prepare && !known_left) || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (walk_start) begin
      walk_index <= '0;
      walk_left <= length;
      walk_step <= rows;
      walk_column <= '0;
    end else if (walk_down) begin
      walk_index <= walk_index + 10'(walk_step);
      walk_left <= walk_left - 13'(walk_step);
      walk_step <= walk_step - 8'd1;
    end else begin
      walk_index <= 10'(walk_column) + 10'd1;
      walk_left <= length - 13'(walk_column) - 13'd1;
      walk_step <= rows;
      walk_column <= walk_column + 8'd1;
    end
  end

  // PHASES
  // An aborted codeword lets its word in flight finish before the slot is given back.
  logic run_done;

  assign run_done = walk_ready && !known_left && (remaining == '0) && !prepared && (access == NONE);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      prefer_stream <= 1'b0;
      access <= NONE;
      prepared <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (take_stream || take_staged) begin
            prefer_stream <= !take_stream;
            phase <= (take_stream ? stream_polar : staged_polar) ? SETUP : RM_FEED;
          end
        end
        SETUP: begin
          if (setup_step == 2'd3) begin
            phase <= CLEAR;
          end
        end
        CLEAR: begin
          if (request_ready && count[6:0] == clear_last) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (aborted ? (access == NONE) : run_done) begin
            phase <= FINISH;
          end
        end
        RM_FEED: begin
          if (stream_abort || (rm_take && remaining <= 13'd8)) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
      if (prepare) begin
        prepared <= 1'b1;
      end else if (issue || phase == IDLE) begin
        prepared <= 1'b0;
      end
      case (access)
        NONE: begin
          if (issue) begin
            access <= READ;
          end
        end
        READ: begin
          if (request_ready) begin
            access <= WAIT;
          end
        end
        default: begin
          if (writeback) begin
            access <= (request_ready && !issue) ? NONE : READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    case (phase)
      IDLE: begin
        setup_step <= '0;
        aborted <= 1'b0;
        count <= '0;
        walk_ready <= 1'b0;
        known_left <= 1'b0;
        fetch_sent <= 1'b0;
        seeding <= take_staged && staged_lte;
        remaining <= take_stream ? stream_e : staged_e;
      end
      SETUP: begin
        setup_step <= setup_step + 2'd1;
      end
      CLEAR: begin
        if (request_ready) begin
          count <= count + 13'd1;
        end
        if (request_ready && count[6:0] == clear_last) begin
          count <= (mode == SHORTENING) ? length : 13'd0;
          known_left <= (mode == SHORTENING);
        end
      end
      RUN: begin
        if (!walk_ready && rows_found) begin
          walk_ready <= 1'b1;
        end
        if (fetch_due && request_ready && !fetch_sent) begin
          fetch_sent <= 1'b1;
        end
        if (fetch_back) begin
          fetch_sent <= 1'b0;
        end
        if (stream_abort) begin
          aborted <= 1'b1;
        end
        if (prepare && known_left) begin
          count <= count + 13'd1;
          if (count + 13'd1 == 13'(11'd1 << log2n)) begin
            count <= '0;
            known_left <= 1'b0;
          end
        end
        if (prepare && !known_left) begin
          count <= count + 13'd1;
          remaining <= remaining - 13'd1;
        end
      end
      RM_FEED: begin
        if (seeding) begin
          if (request_valid && request_ready) begin
            fetch_sent <= 1'b1;
          end
          if (read_valid) begin
            seeding <= 1'b0;
            fetch_sent <= 1'b0;
          end
        end else if (request_valid && request_ready) begin
          count <= count + 13'd1;
        end
        if (rm_take) begin
          remaining <= (remaining > 13'd8) ? remaining - 13'd8 : 13'd0;
        end
        if (stream_abort) begin
          aborted <= 1'b1;
        end
      end
      default: begin
        count <= count;
      end
    endcase
  end

  // DONE
  // Decoded from the phase, because the gate may close right after it.
  assign rm_finish = (phase == FINISH) && !polar;
  assign rm_good = !aborted;
  assign done_valid = (phase == FINISH) && slot_held;
  assign done_slot = slot;
  assign done_good = !aborted;
  assign done_log2n = log2n;

endmodule
