// NR format 2 DMRS search: per-PRB coherence test, runs of DMRS PRBs and the demap jobs.
module det_f2_search
  import eridanus_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable,               // NR carrier with a format 2 resource
  input  logic [3:0]       start_symbol,
  input  logic             two_symbols,
  input  logic [4:0]       resource_prbs,        // 1 to 16
  input  logic [15:0]      scrambling_id,
  input  logic [2:0]       coherence,            // coherence 1 - 2^-a
  input  logic [8:0]       region_first,
  input  logic [8:0]       region_last,
  input  logic [8:0]       close_prb,            // last PRB searched in a symbol
  input  logic             floor_loaded,
  input  logic [38:0]      dmrs_threshold,       // f F_e / 2

  input  logic             raw_valid,
  input  logic [63:0]      raw_data,
  input  re_ctl_t          raw_ctl,

  output logic             job_valid,
  input  logic             job_ready,
  output f2_job_t          job,

  output logic             found,                // a PRB of the format 2 resource, by DMRS or kept run
  output re_tag_t          found_tag,

  output logic [15:0]      job_count,
  output logic [7:0]       lost_count,
  output logic             lost_pulse
);

  localparam int QUEUE = 2;
  localparam int RUNS = 8;                       // first-symbol runs, one per open codeword slot
  localparam logic [4:0] AGE_LIMIT = 5'd24;      // PRBs a job may wait, as the RE delay holds them

  logic       pass_beat;
  logic       first_beat;
  logic       last_beat;
  logic [10:0] key;
  logic [10:0] previous_key;
  logic       key_valid;
  logic       new_symbol;
  logic       second_symbol;
  logic [4:0] prb_count;

  assign pass_beat = raw_valid & ~raw_ctl.replay & (raw_ctl.pass == 4'd0);
  assign first_beat = pass_beat & raw_ctl.first;
  assign last_beat = pass_beat & raw_ctl.last;
  assign key = {raw_ctl.tag.slot, raw_ctl.tag.symbol};
  assign new_symbol = first_beat & (~key_valid | (key != previous_key));
  assign second_symbol = two_symbols & (start_symbol <= 4'd12) & (raw_ctl.tag.symbol == start_symbol + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      prb_count <= 5'd0;
    end else if (first_beat) begin
      key_valid <= 1'b1;
      prb_count <= prb_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      previous_key <= key;
    end
  end

  // SEQUENCE START
  // c_init = 2^17 ((14 slot + symbol + 1) (2 N_ID + 1) mod 2^14) + 2 N_ID, the product
  // formed serially over the eleven bits of the first factor.
  logic [10:0] symbol_index;
  logic [13:0] id_factor;
  logic [13:0] c_product;
  logic [10:0] c_multiplier;
  logic [3:0]  c_count;
  logic        c_running;
  logic        gold_load;
  logic        gold_ready;
  logic        gold_advance;
  logic [8:0]  gold_position;
  logic [8:0]  gold_target;                      // newest pass-0 PRB
  logic [7:0]  gold_bits;

  assign symbol_index = (11'(raw_ctl.tag.slot) << 4) - (11'(raw_ctl.tag.slot) << 1) + 11'(raw_ctl.tag.symbol) + 11'd1;
  assign id_factor = {scrambling_id[12:0], 1'b1};
  assign gold_load = c_running & (c_count == 4'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_running <= 1'b0;
      c_count <= 4'd0;
    end else if (new_symbol & enable & (raw_ctl.tag.symbol == start_symbol)) begin
      c_running <= 1'b1;
      c_count <= 4'd0;
    end else if (c_running) begin
      c_running <= c_count != 4'd11;
      c_count <= c_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (new_symbol & enable & (raw_ctl.tag.symbol == start_symbol)) begin
      c_multiplier <= symbol_index;
      c_product <= 14'd0;
    end else if (c_running & (c_count != 4'd11)) begin
      c_multiplier <= c_multiplier >> 1;
      c_product <= c_product + (c_multiplier[0] ? id_factor << c_count : 14'd0);
    end
  end

  det_gold u_gold (
    .clk     (clk),
    .load    (gold_load),
    .c_init  ({c_product, scrambling_id, 1'b0}),
    .advance (gold_advance),
    .bits    (gold_bits)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gold_ready <= 1'b0;
    end else if (new_symbol) begin
      gold_ready <= 1'b0;
    end else if (gold_load) begin
      gold_ready <= 1'b1;
    end
  end

  // The sequence follows every pass-0 PRB of the symbol, in the region or not, so it is in
  // place before a region PRB's capture ends, however high the region starts.
  assign gold_advance = gold_ready & (gold_position < gold_target);

  always_ff @(posedge clk) begin
    if (first_beat) begin
      gold_target <= raw_ctl.tag.prb;
    end
  end

  always_ff @(posedge clk) begin
    if (gold_load) begin
      gold_position <= 9'd0;
    end else if (gold_advance) begin
      gold_position <= gold_position + 9'd1;
    end
  end

  // CAPTURE OF THE DMRS REs
  logic        search_start;
  logic        capture_write;
  logic [1:0]  capture_index;
  logic [63:0] capture [4];
  re_tag_t     search_tag;

  assign search_start = first_beat & enable & (raw_ctl.tag.symbol == start_symbol)
                      & (raw_ctl.tag.prb >= region_first) & (raw_ctl.tag.prb <= region_last);
  assign capture_write = pass_beat & ((raw_ctl.re == 4'd1) | (raw_ctl.re == 4'd4) | (raw_ctl.re == 4'd7)
                       | (raw_ctl.re == 4'd10));

  always_comb begin
    case (raw_ctl.re)
      4'd1: capture_index = 2'd0;
      4'd4: capture_index = 2'd1;
      4'd7: capture_index = 2'd2;
      default: capture_index = 2'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (capture_write) begin
      capture[capture_index] <= raw_data;
    end
    if (search_start) begin
      search_tag <= raw_ctl.tag;
    end
  end

  // SEARCH ENGINE
  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    POSITION,
    COMPUTE,
    DECIDE,
    RUN_CLOSE,
    RUN_END
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic       present;
  logic       contiguous;
  logic       run_open;
  re_tag_t    run_tag;
  logic [4:0] run_prbs;

  assign contiguous = run_open & (10'(run_tag.prb) + 10'(run_prbs) == 10'(search_tag.prb));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
    end else if (search_start) begin
      state <= CAPTURE;
    end else begin
      case (state)
        CAPTURE: begin
          if (last_beat) begin
            state <= POSITION;
          end
        end
        POSITION: begin
          if (gold_ready & (gold_position == search_tag.prb)) begin
            state <= COMPUTE;
            step <= 5'd0;
          end else if (gold_ready & (gold_position > search_tag.prb)) begin
            state <= IDLE;
          end
        end
        COMPUTE: begin
          step <= step + 5'd1;
          if (step == 5'd23) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= RUN_CLOSE;
        end
        RUN_CLOSE: begin
          state <= RUN_END;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SAMPLES
  // Steps 0 to 15 take the sixteen DMRS samples at their full 16 bits (by RE, then
  // antenna 0 I, Q, antenna 1 I, Q).
  logic               issue;
  logic signed [15:0] sample;
  logic               sample_valid;
  logic [1:0]         sample_part;
  logic               sample_first;            // RE 1: the sums start
  logic               sample_start;            // step 0: the DMRS energy starts
  logic               sign_real;
  logic               sign_imag;

  assign issue = (state == COMPUTE) & ~step[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    sample <= $signed(capture[step[3:2]][16*step[1:0] +: 16]);
    sample_part <= step[1:0];
    sample_first <= step[3:2] == 2'd0;
    sample_start <= step[3:0] == 4'd0;
    sign_real <= gold_bits[{step[3:2], 1'b0}];
    sign_imag <= gold_bits[{step[3:2], 1'b1}];
  end

  // COHERENT SUMS AND ENERGIES
  // The DMRS value is (1 - 2 c(2m)) + j (1 - 2 c(2m + 1)), so y conj(d) needs only signs:
  // an I sample adds to the real sum with the real sign and to the imaginary sum with the
  // opposite of the imaginary sign, a Q sample the other way round. One squarer of two
  // stages serves the sixteen samples (summed at steps 4 to 19) and then the four coherent
  // sums (taken at steps 17 to 20, summed at steps 20 to 23).
  logic signed [19:0] positive;
  logic signed [19:0] negative;
  logic [1:0]         antenna_base;
  logic [3:0][19:0]   sums;
  logic [19:0]        operand;
  logic               operand_sample;
  logic               operand_start;
  logic signed [9:0]  operand_top;
  logic        [9:0]  operand_bottom;
  logic        [17:0] top_top;                // the square modulo 2^18 is all that the 38-bit sums need
  logic signed [20:0] top_bottom;
  logic        [19:0] bottom_bottom;
  logic               product_sample;
  logic               product_start;
  logic [37:0]        square;
  logic               square_sample;
  logic               square_start;
  logic [34:0]        power;
  logic [37:0]        coherent;

  assign positive = 20'(sample);
  assign negative = -positive;
  assign antenna_base = {sample_part[1], 1'b0};
  assign operand_top = $signed(operand[19:10]);
  assign operand_bottom = operand[9:0];

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (!sample_part[0]) begin
        sums[antenna_base] <= (sample_first ? 20'd0 : sums[antenna_base]) + (sign_real ? negative : positive);
        sums[antenna_base + 2'd1] <= (sample_first ? 20'd0 : sums[antenna_base + 2'd1]) + (sign_imag ? positive : negative);
      end else begin
        sums[antenna_base] <= sums[antenna_base] + (sign_imag ? negative : positive);
        sums[antenna_base + 2'd1] <= sums[antenna_base + 2'd1] + (sign_real ? negative : positive);
      end
    end
    operand <= sample_valid ? positive : sums[step[1:0] - 2'd1];
    operand_sample <= sample_valid;
    operand_start <= sample_start;
    top_top <= operand_top * operand_top;
    top_bottom <= operand_top * $signed({1'b0, operand_bottom});
    bottom_bottom <= operand_bottom * operand_bottom;
    product_sample <= operand_sample;
    product_start <= operand_start;
    square <= (38'(top_top) << 20) + (38'($signed(top_bottom)) << 11) + 38'(bottom_bottom);
    square_sample <= product_sample;
    square_start <= product_start;
    if (square_sample) begin
      power <= (square_start ? 35'd0 : power) + 35'(square);
    end
    if ((state == COMPUTE) & (step >= 5'd20)) begin
      coherent <= ((step == 5'd20) ? 38'd0 : coherent) + 38'(square);
    end
  end

  // DECISION
  // K and P are truncated to 32 bits. Present when the floor is loaded, when
  // K + (P >> c) >= P and when 2 P exceeds f F_e, that is P above half of it rounded down.
  logic [31:0] coherent_energy;
  logic [31:0] dmrs_energy;

  assign coherent_energy = coherent[37:6];
  assign dmrs_energy = power[34:3];

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      present <= floor_loaded
               & (33'(coherent_energy) + 33'(dmrs_energy >> coherence) >= 33'(dmrs_energy))
               & (39'(dmrs_energy) > dmrs_threshold);
    end
  end

  // RUNS
  // RUN_CLOSE ends the open run unless this PRB extends it, then opens or extends;
  // RUN_END ends the run at the resource size or at the last PRB searched in the symbol.
  logic symbol_close;
  logic run_close;
  logic run_end;

  assign symbol_close = new_symbol & run_open;
  assign run_close = (state == RUN_CLOSE) & run_open & ~(present & contiguous);
  assign run_end = (state == RUN_END) & run_open & ((run_prbs == resource_prbs) | (search_tag.prb == close_prb));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open <= 1'b0;
    end else if (state == RUN_CLOSE) begin
      run_open <= present;
    end else if (run_end | symbol_close) begin
      run_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == RUN_CLOSE) & present) begin
      run_prbs <= contiguous ? run_prbs + 5'd1 : 5'd1;
      if (!contiguous) begin
        run_tag <= search_tag;
      end
    end
  end

  // RUN LIST FOR THE SECOND SYMBOL
  localparam int LIST_W = $clog2(RUNS + 1);
  localparam int INDEX_W = $clog2(RUNS);

  logic                 first_push;
  logic                 second_push;
  logic [8:0]           list_first [RUNS];
  logic [4:0]           list_prbs [RUNS];
  logic [LIST_W-1:0]    list_count;
  logic [LIST_W-1:0]    list_pointer;
  logic [6:0]           list_slot;
  logic                 list_clear;
  logic                 list_full;
  logic [INDEX_W-1:0]   pointer_index;
  logic [8:0]           pointer_first;
  logic [4:0]           pointer_prbs;
  logic [9:0]           pointer_end;

  assign first_push = run_close | run_end | symbol_close;
  assign list_clear = new_symbol & enable & (raw_ctl.tag.symbol == start_symbol);
  assign list_full = list_count == LIST_W'(RUNS);
  assign pointer_index = list_pointer[INDEX_W-1:0];
  assign second_push = last_beat & enable & second_symbol & (raw_ctl.tag.slot == list_slot)
                     & (list_pointer < list_count) & (10'(raw_ctl.tag.prb) >= pointer_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
      list_pointer <= '0;
    end else if (list_clear) begin
      list_count <= '0;
      list_pointer <= '0;
    end else begin
      if (first_push & ~list_full) begin
        list_count <= list_count + 1'b1;
      end
      if (second_push) begin
        list_pointer <= list_pointer + 1'b1;
      end
    end
  end

  // The entry under the pointer is registered and its end formed a cycle later. The pointer
  // moves at most once a PRB and an entry is written at least eleven cycles before its job,
  // so the two-cycle lag is never seen.
  always_ff @(posedge clk) begin
    pointer_first <= list_first[pointer_index];
    pointer_prbs <= list_prbs[pointer_index];
    pointer_end <= 10'(pointer_first) + 10'(pointer_prbs) - 10'd1;
    if (list_clear) begin
      list_slot <= raw_ctl.tag.slot;
    end
    if (first_push & ~list_full) begin
      list_first[list_count[INDEX_W-1:0]] <= run_tag.prb;
      list_prbs[list_count[INDEX_W-1:0]] <= run_prbs;
    end
  end

  // FORMAT 2 PRBS
  // A PRB whose DMRS the search found, or a second-symbol PRB inside the next kept run, is
  // reported so that its energy stays out of the floor. The decision of a first-symbol PRB
  // comes about 40 cycles after its RE 11 beat and a second-symbol PRB is known at that
  // beat, so the two never coincide: a symbol's first PRB has at least six passes.
  logic second_found;

  assign second_found = last_beat & enable & second_symbol & (raw_ctl.tag.slot == list_slot)
                      & (list_pointer < list_count) & (raw_ctl.tag.prb >= pointer_first)
                      & (10'(raw_ctl.tag.prb) <= pointer_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= ((state == RUN_CLOSE) & present) | second_found;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN_CLOSE) begin
      found_tag <= search_tag;
    end else if (second_found) begin
      found_tag <= raw_ctl.tag;
    end
  end

  // JOB QUEUE
  // A job that the RE delay has not taken within AGE_LIMIT PRBs is dropped, because its
  // PRBs have then left the buffer and it would block the queue.
  typedef struct packed {
    re_tag_t    tag;
    logic [4:0] prbs;
    logic       second_symbol;
    logic [4:0] stamp;
  } entry_t;

  entry_t                   queue [QUEUE];
  localparam int COUNT_W = $clog2(QUEUE) + 1;

  logic [COUNT_W-1:0]       queue_count;
  logic [$clog2(QUEUE)-1:0] queue_head;
  logic [$clog2(QUEUE)-1:0] queue_tail;
  logic                     push;
  entry_t                   push_entry;
  logic                     pop;
  logic                     accept;
  logic                     expired;
  logic                     list_lost;
  logic                     queue_lost;
  logic                     stored;

  assign push = first_push | second_push;
  assign accept = job_valid & job_ready;
  assign expired = job_valid & ~job_ready & (prb_count - queue[queue_head].stamp >= AGE_LIMIT);
  assign pop = accept | expired;
  assign list_lost = first_push & list_full & ~list_clear;
  assign queue_lost = push & (queue_count == COUNT_W'(QUEUE)) & ~pop;
  assign stored = push & ~queue_lost;

  always_comb begin
    push_entry.stamp = prb_count;
    if (first_push) begin
      push_entry.tag = run_tag;
      push_entry.prbs = run_prbs;
      push_entry.second_symbol = 1'b0;
    end else begin
      push_entry.tag.slot = raw_ctl.tag.slot;
      push_entry.tag.symbol = raw_ctl.tag.symbol;
      push_entry.tag.prb = pointer_first;
      push_entry.prbs = pointer_prbs;
      push_entry.second_symbol = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      job_count <= 16'd0;
      lost_count <= 8'd0;
      lost_pulse <= 1'b0;
    end else begin
      if (stored) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + COUNT_W'(stored) - COUNT_W'(pop);
      if (accept) begin
        job_count <= job_count + 16'd1;
      end
      lost_pulse <= expired | queue_lost | list_lost;
      if (lost_pulse & (lost_count != 8'hFF)) begin
        lost_count <= lost_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stored) begin
      queue[queue_tail] <= push_entry;
    end
  end

  assign job_valid = queue_count != '0;
  assign job.tag = queue[queue_head].tag;
  assign job.prbs = queue[queue_head].prbs;
  assign job.second_symbol = queue[queue_head].second_symbol;

endmodule
