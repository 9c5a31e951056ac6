// Sequencer of the list decoder: tree walk, memory operations, leaves, path selection and result.
module polar_control (
  input  logic            clk,
  input  logic            rst_n,

  // JOB
  input  logic            job_start,             // a job was accepted, its fields below are held
  input  logic            job_ok,                // the job's parameters are in range
  input  logic [3:0]      log2n,
  input  logic [6:0]      a,
  output logic            busy,

  // CODE CONSTRUCTION
  input  logic            class_ready,
  input  logic            class_failed,
  input  logic [1:0]      class_type,
  output logic            class_advance,

  // SOFT-BIT READS
  output logic            soft_rd_valid,
  input  logic            soft_rd_ready,
  output logic [6:0]      soft_rd_addr,
  input  logic            soft_rd_data_valid,
  output logic [1:0]      channel_index,         // buffer entry of the next returning word
  output logic            done,

  // MEMORY OPERATION, ONE A CYCLE
  output logic            op_read,
  output logic            op_write,
  output logic [6:0]      op_address,
  output logic            op_channel,            // the read takes a channel pair from the buffer
  output logic [1:0]      op_pair,
  output logic [3:0]      op_stage,              // stage whose pointer selects the memory
  output logic            op_low,
  output logic            op_high,
  output logic            op_sum,
  output logic            op_g,
  output logic            op_odd,
  output logic            op_three,
  output logic            op_left_low,
  output logic            op_left_high,
  output logic            op_use_sum,
  output logic            op_half,
  output logic            op_low_only,
  output logic            op_first,
  output logic            op_payload,
  output logic            pointer_set,
  output logic [3:0]      pointer_stage,

  // LEAVES
  output logic            leaf_phase,
  output logic            leaf_issue,
  output logic [2:0]      leaf_index,
  output logic            level2_load,
  output logic [1:0]      leaf_type,
  output logic            parity_on,
  output logic            level1_load,
  output logic [2:0]      level1_index,
  output logic            level0_load,
  output logic [2:0]      level0_index,
  output logic            decide_load,
  output logic [2:0]      decide_index,
  output logic            left_latch,

  // PATHS
  output logic [7:0]      path_valid,
  output logic            init_load,
  output logic [7:0]      copy_load,
  output logic [2:0]      bus_source,
  output logic [7:0]      bus_select,            // one-hot copy of bus_source
  input  logic [15:0]     bus_metric,
  input  logic [10:0]     bus_crc,
  output logic [7:0]      apply_load,
  output logic [7:0]      apply_bit,
  output logic [2:0]      apply_index,
  output logic            payload_set,
  output logic [5:0]      payload_index,
  output logic [2:0]      payload_leaf,
  output logic            crc_short,

  // SORTER
  output logic            sort_clear,
  output logic            sort_feed,
  output logic            sort_other,
  input  logic [7:0]      entry_valid,
  input  logic [7:0][2:0] entry_slot,
  input  logic [7:0]      entry_bit,

  // RESULT
  output logic            result_load,
  output logic            result_error,
  input  logic            result_free
);

  typedef enum logic [4:0] {
    IDLE,
    STEP,
    TAIL,
    LOAD,
    LEAF,
    INFO_WAIT,
    FEED,
    SETTLE,
    DECIDE,
    COPY,
    APPLY,
    BLOCK_END,
    PAYLOAD,
    NEXT_BLOCK,
    DRAIN,
    FINAL,
    RESULT
  } state_t;

  typedef enum logic [2:0] {
    PHASE_WAIT,
    PHASE_SUM,
    PHASE_LOW,
    PHASE_HIGH,
    PHASE_WRITE
  } phase_t;

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest_stage(input logic [9:0] mask);
    logic [3:0] stage;
    stage = '0;
    for (int i = 9; i >= 4; i--) begin
      if (mask[i]) begin
        stage = 4'(i);
      end
    end
    return stage;
  endfunction

  function automatic logic [2:0] trailing_zeros(input logic [6:0] value);
    logic [2:0] count;
    count = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (value[i]) begin
        count = 3'(i);
      end
    end
    return count;
  endfunction

  // Lower stages whose left partial sums feed output word `word` of a g step at `stage`.
  function automatic logic [9:0] sum_mask(input logic [3:0] stage, input logic [5:0] word);
    logic [9:0] mask;
    mask = '0;
    for (int j = 4; j <= 8; j++) begin
      if (4'(j) + 4'd1 == stage || (4'(j) + 4'd1 < stage && !word[j - 2])) begin
        mask[j] = 1'b1;
      end
    end
    return mask;
  endfunction

  state_t      state;
  phase_t      phase;
  logic [3:0]  top;                              // stage written from the channel
  logic [6:0]  block;
  logic [6:0]  last_block;
  logic [2:0]  leaf;
  logic [6:0]  info_count;
  logic [3:0]  stage;
  logic        g_step;
  logic [5:0]  word;
  logic [5:0]  last_word;
  logic [9:0]  sums;                             // lower stages still to read for this word
  logic        word_uses_sums;
  logic        first_sum;
  logic [1:0]  count;                            // cycles within TAIL, LOAD, INFO_WAIT, SETTLE, DRAIN
  logic [2:0]  wait_count;                       // cycles within PAYLOAD and RESULT
  logic [7:0]  block_info;                       // information leaves of the current block
  logic [6:0]  block_first;                      // information bits decided before the block
  logic [7:0]  payload_left;
  logic [7:0]  feed_left;
  logic        feed_second;                      // the path's other child is offered this cycle
  logic [7:0]  keep;
  logic [7:0]  twice;                            // slots whose both children survive
  logic [7:0]  choice;
  logic [16:0] best_key;
  logic [2:0]  best_slot;
  logic        best_found;
  logic [3:0]  final_slot;
  logic        compare;
  logic [2:0]  compare_slot;
  logic [2:0]  channel_count;
  logic [1:0]  request_index;
  logic [4:0]  group;
  logic [4:0]  last_group;

  logic        top_step;
  logic [9:0]  word_sums;
  logic [3:0]  sum_stage;
  logic [6:0]  sum_low_mask;
  logic [5:0]  next_word;
  logic [7:0]  survive0;
  logic [7:0]  survive1;
  logic        payload_needed;                   // the finished block decided payload bits
  logic        fresh;                            // the next leaf follows a decision: rebuild stages 2 and 1
  logic        needs_level2;
  logic        needs_level1;
  logic        issue_needs_level1;               // the leaf issued now takes the word lanes next cycle
  logic        lanes_taken;                      // so a leaf that needs stage 2 waits a cycle

  assign top_step = stage == top;
  assign next_word = word + 6'd1;
  assign word_sums = sum_mask(stage, next_word) & {10{g_step}};
  assign sum_stage = lowest_stage(sums);
  assign sum_low_mask = (7'd1 << (sum_stage - 4'd3)) - 7'd1;

  // Half of the partial-sum word that holds this output word's elements.
  logic sum_half;

  always_comb begin
    sum_half = 1'b0;
    for (int j = 4; j <= 8; j++) begin
      if (sum_stage == 4'(j)) begin
        sum_half = word[j - 3];
      end
    end
  end

  assign payload_needed = block_info != '0 && block_first < a;

  // The last output word is written three cycles after its high-half read. With two or more
  // words the write of the word before already fills one of them.
  logic [1:0] tail_write;

  assign tail_write = (last_word == '0) ? 2'd2 : 2'd1;
  assign busy = state != IDLE;
  assign channel_index = channel_count[1:0];
  assign needs_level2 = leaf[1:0] == 2'd0 || fresh;
  assign needs_level1 = !leaf[0] || fresh;
  assign lanes_taken = needs_level2 && leaf_issue && issue_needs_level1;
  assign class_advance = state == LEAF && class_ready && !lanes_taken && !class_failed;

  always_comb begin
    survive0 = '0;
    survive1 = '0;
    for (int k = 0; k < 8; k++) begin
      if (entry_valid[k] && !entry_bit[k]) begin
        survive0[entry_slot[k]] = 1'b1;
      end
      if (entry_valid[k] && entry_bit[k]) begin
        survive1[entry_slot[k]] = 1'b1;
      end
    end
  end

  // SOFT-BIT REQUESTS
  // A group is the four channel words that give output words 2c and 2c + 1 of the top stage.
  logic       group_start;
  logic [6:0] quarter;                           // N/32 words
  logic [6:0] request_offset;

  assign quarter = 7'(8'd1 << (top - 4'd4));

  always_comb begin
    case (request_index + 2'd1)
      2'd0: request_offset = 7'd0;
      2'd1: request_offset = quarter << 1;
      2'd2: request_offset = quarter;
      default: request_offset = quarter * 7'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_rd_valid <= 1'b0;
    end else if (group_start) begin
      soft_rd_valid <= 1'b1;
    end else if (soft_rd_ready && request_index == 2'd3) begin
      soft_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      request_index <= 2'd0;
      soft_rd_addr <= 7'(group);
    end else if (soft_rd_valid && soft_rd_ready) begin
      request_index <= request_index + 2'd1;
      soft_rd_addr <= 7'(group) + request_offset;
    end
  end

  // MAIN SEQUENCE
  // After the write of the previous output word: the next word, or the tail of the step.
  task automatic next_output_word();
    if (word == last_word) begin
      state <= TAIL;
      count <= '0;
    end else begin
      word <= next_word;
      sums <= word_sums;
      word_uses_sums <= word_sums != '0;
      first_sum <= 1'b1;
      if (top_step && !next_word[0]) begin
        phase <= PHASE_WAIT;
      end else if (word_sums != '0) begin
        phase <= PHASE_SUM;
      end else begin
        phase <= PHASE_LOW;
      end
    end
  endtask

  // After a block: the g step at the stage where the finished subtree is a left child, or
  // the final choice after the last block.
  task automatic next_block();
    logic [3:0] next_stage;
    next_stage = 4'd3 + 4'(trailing_zeros(block + 7'd1));
    if (block == last_block) begin
      state <= DRAIN;
      count <= '0;
    end else begin
      block <= block + 7'd1;
      stage <= next_stage;
      g_step <= 1'b1;
      word <= '0;
      sums <= sum_mask(next_stage, 6'd0);
      word_uses_sums <= sum_mask(next_stage, 6'd0) != '0;
      first_sum <= 1'b1;
      if (next_stage == top) begin
        phase <= PHASE_WAIT;
      end else if (sum_mask(next_stage, 6'd0) != '0) begin
        phase <= PHASE_SUM;
      end else begin
        phase <= PHASE_LOW;
      end
      state <= STEP;
    end
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      leaf_phase <= 1'b0;
      leaf_issue <= 1'b0;
      level2_load <= 1'b0;
      path_valid <= '0;
      channel_count <= '0;
      done <= 1'b0;
      result_error <= 1'b0;
    end else begin
      leaf_issue <= 1'b0;
      level2_load <= 1'b0;
      done <= 1'b0;
      if (soft_rd_data_valid) begin
        channel_count <= channel_count + 3'd1;
      end
      case (state)
        IDLE: begin
          if (job_start) begin
            top <= log2n - 4'd1;
            last_block <= 7'((8'd1 << (log2n - 4'd3)) - 8'd1);
            last_group <= 5'((6'd1 << (log2n - 4'd5)) - 6'd1);
            parity_on <= a <= 7'd19;
            crc_short <= a <= 7'd19;
            block <= '0;
            info_count <= '0;
            path_valid <= 8'd1;
            channel_count <= '0;
            result_error <= !job_ok;
            state <= job_ok ? STEP : RESULT;
            wait_count <= '0;
            done <= !job_ok;
            stage <= log2n - 4'd1;
            g_step <= 1'b0;
            word <= '0;
            sums <= '0;
            word_uses_sums <= 1'b0;
            first_sum <= 1'b1;
            phase <= PHASE_WAIT;
          end
        end

        STEP: begin
          leaf_phase <= 1'b0;
          case (phase)
            PHASE_WAIT: begin
              if (channel_count[2]) begin
                channel_count <= '0;
                phase <= (sums != '0) ? PHASE_SUM : PHASE_LOW;
                done <= g_step && word[5:1] == last_group;
              end
            end
            PHASE_SUM: begin
              sums[sum_stage] <= 1'b0;
              first_sum <= 1'b0;
              if ((sums & ~(10'd1 << sum_stage)) == '0) begin
                phase <= PHASE_LOW;
              end
            end
            PHASE_LOW: begin
              phase <= PHASE_HIGH;
            end
            PHASE_HIGH: begin
              if (word != '0) begin
                phase <= PHASE_WRITE;
              end else begin
                next_output_word();
              end
            end
            default: begin
              next_output_word();
            end
          endcase
        end

        TAIL: begin
          count <= count + 2'd1;
          if (count == tail_write) begin
            if (stage == 4'd3) begin
              state <= LOAD;
              count <= '0;
            end else begin
              stage <= stage - 4'd1;
              g_step <= 1'b0;
              word <= '0;
              sums <= '0;
              word_uses_sums <= 1'b0;
              first_sum <= 1'b1;
              phase <= PHASE_LOW;
              state <= STEP;
            end
          end
        end

        LOAD: begin
          count <= count + 2'd1;
          if (count == 2'd2) begin
            state <= LEAF;
            leaf_phase <= 1'b1;
            leaf <= '0;
            block_info <= '0;
            block_first <= info_count;
          end
        end

        LEAF: begin
          if (class_failed) begin
            result_error <= 1'b1;
            done <= 1'b1;
            state <= RESULT;
            wait_count <= '0;
          end else if (class_ready && !lanes_taken) begin
            leaf_issue <= 1'b1;
            level2_load <= needs_level2;
            issue_needs_level1 <= needs_level1;
            fresh <= 1'b0;
            leaf_index <= leaf;
            leaf_type <= class_type;
            if (class_type == 2'd1) begin
              block_info[leaf] <= 1'b1;
              state <= INFO_WAIT;
              count <= '0;
              feed_left <= path_valid;
              feed_second <= 1'b0;
            end else if (leaf == 3'd7) begin
              state <= BLOCK_END;
            end else begin
              leaf <= leaf + 3'd1;
            end
          end
        end

        INFO_WAIT: begin
          count <= count + 2'd1;
          if (count == 2'd1) begin
            state <= FEED;
          end
        end

        FEED: begin
          feed_second <= !feed_second;
          if (feed_second) begin
            feed_left[lowest(feed_left)] <= 1'b0;
          end
          if (feed_second && (feed_left & (feed_left - 8'd1)) == '0) begin
            state <= SETTLE;
            count <= '0;
          end
        end

        SETTLE: begin
          count <= count + 2'd1;
          if (count == 2'd2) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          keep <= survive0 | survive1;
          twice <= survive0 & survive1;
          choice <= ~survive0;
          if ((survive0 & survive1) == '0) begin
            path_valid <= survive0 | survive1;
            state <= APPLY;
          end else begin
            state <= COPY;
          end
        end

        // One copy a cycle. The apply follows the last copy at once, since its load comes a
        // cycle after the copy's.
        COPY: begin
          twice[lowest(twice)] <= 1'b0;
          keep[lowest(~keep)] <= 1'b1;
          choice[lowest(~keep)] <= 1'b1;
          if ((twice & (twice - 8'd1)) == '0) begin
            path_valid <= keep | (8'd1 << lowest(~keep));
            state <= APPLY;
          end
        end

        APPLY: begin
          info_count <= info_count + 7'd1;
          fresh <= 1'b1;
          if (leaf == 3'd7) begin
            state <= BLOCK_END;
          end else begin
            leaf <= leaf + 3'd1;
            state <= LEAF;
          end
        end

        BLOCK_END: begin
          payload_left <= block_info;
          wait_count <= '0;
          if (payload_needed) begin
            state <= PAYLOAD;
          end else begin
            next_block();
          end
        end

        // The block's payload bits go into the payload word: read it through the path's
        // payload pointer, set the bits in write_data, and write it to the path's own memory.
        PAYLOAD: begin
          leaf_phase <= 1'b0;
          if (wait_count != 3'd4) begin
            wait_count <= wait_count + 3'd1;
          end else if (payload_left != '0) begin
            payload_left[lowest(payload_left)] <= 1'b0;
            block_first <= block_first + 7'd1;
          end else begin
            state <= NEXT_BLOCK;
          end
        end

        NEXT_BLOCK: begin
          next_block();
        end

        DRAIN: begin
          count <= count + 2'd1;
          if (count == 2'd3) begin
            state <= FINAL;
            final_slot <= '0;
          end
        end

        FINAL: begin
          final_slot <= final_slot + 4'd1;
          if (final_slot == 4'd10) begin
            state <= RESULT;
            wait_count <= '0;
          end
        end

        default: begin
          if (wait_count != 3'd4) begin
            wait_count <= wait_count + 3'd1;
          end else if (result_free) begin
            state <= IDLE;
            path_valid <= '0;
            leaf_phase <= 1'b0;
          end
        end
      endcase
    end
  end

  // OPERATION OUTPUTS
  logic [6:0] stage_base;                        // first word of the written stage
  logic [6:0] parent_base;                       // first word of the stage read

  assign stage_base = 7'd1 << (stage - 4'd3);
  assign parent_base = 7'd1 << (stage - 4'd2);
  assign last_word = 6'(stage_base - 7'd1);

  always_ff @(posedge clk) begin
    op_read <= 1'b0;
    op_write <= 1'b0;
    op_channel <= 1'b0;
    op_low <= 1'b0;
    op_high <= 1'b0;
    op_sum <= 1'b0;
    pointer_set <= 1'b0;
    group_start <= 1'b0;
    op_g <= g_step;
    op_odd <= word[0];
    op_three <= stage == 4'd3;
    op_left_low <= stage == 4'd4 || (stage > 4'd4 && !word[1]);
    op_left_high <= stage > 4'd4 && !word[1];
    op_use_sum <= word_uses_sums;
    op_first <= first_sum;
    op_half <= sum_half;
    op_low_only <= sum_stage + 4'd1 == stage;
    op_pair <= {word[0], phase == PHASE_HIGH};
    op_payload <= 1'b0;
    if (state == STEP) begin
      case (phase)
        PHASE_WAIT: begin
        end
        PHASE_SUM: begin
          op_read <= 1'b1;
          op_sum <= 1'b1;
          op_stage <= sum_stage;
          op_address <= (7'd1 << (sum_stage - 4'd3)) | (7'(word) & sum_low_mask);
        end
        PHASE_LOW: begin
          op_read <= !top_step;
          op_channel <= top_step;
          op_low <= 1'b1;
          op_stage <= stage + 4'd1;
          op_address <= parent_base | 7'(word);
        end
        PHASE_HIGH: begin
          op_read <= !top_step;
          op_channel <= top_step;
          op_high <= 1'b1;
          op_stage <= stage + 4'd1;
          op_address <= parent_base | stage_base | 7'(word);
          group_start <= top_step && word[0] && word[5:1] != last_group;
          group <= word[5:1] + 5'd1;
        end
        default: begin
          op_write <= 1'b1;
          op_address <= stage_base | 7'(word - 6'd1);
        end
      endcase
    end
    if (state == TAIL && count == tail_write) begin
      op_write <= 1'b1;
      op_address <= stage_base | 7'(last_word);
    end
    if ((state == PAYLOAD || state == RESULT) && wait_count == 3'd0) begin
      op_read <= 1'b1;
      op_payload <= state == PAYLOAD;
      op_stage <= 4'd10;
      op_address <= 7'd0;
    end
    if (state == PAYLOAD && wait_count == 3'd4 && payload_left == '0) begin
      op_write <= 1'b1;
      op_address <= 7'd0;
      pointer_set <= 1'b1;
      pointer_stage <= 4'd10;
    end
    if (state == LOAD && count == 2'd0) begin
      op_read <= 1'b1;
      op_stage <= 4'd3;
      op_address <= 7'd1;
    end
    if ((state == IDLE && job_start && job_ok) || (state == TAIL && count == tail_write && stage != 4'd3)) begin
      pointer_set <= 1'b1;
      pointer_stage <= (state == IDLE) ? log2n - 4'd1 : stage - 4'd1;
      group_start <= state == IDLE;
      group <= '0;
    end
    if ((state == NEXT_BLOCK || (state == BLOCK_END && !payload_needed)) && block != last_block) begin
      pointer_set <= 1'b1;
      pointer_stage <= 4'd3 + 4'(trailing_zeros(block + 7'd1));
      group_start <= 4'd3 + 4'(trailing_zeros(block + 7'd1)) == top;
      group <= '0;
    end
  end

  // LEAF PIPELINE
  logic [1:0] level1_type;
  logic [1:0] leaf_type_delayed;

  logic issued;                                  // a leaf was issued last cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      level1_load <= 1'b0;
      level0_load <= 1'b0;
      decide_load <= 1'b0;
    end else begin
      issued <= leaf_issue;
      level1_load <= leaf_issue && issue_needs_level1;
      level0_load <= issued;
      decide_load <= level0_load && leaf_type_delayed != 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    level1_index <= leaf_index;
    level1_type <= leaf_type;
    level0_index <= level1_index;
    leaf_type_delayed <= level1_type;
    decide_index <= level0_index;
  end

  // PATH CONTROL
  always_ff @(posedge clk) begin
    init_load <= state == IDLE && job_start;
    copy_load <= '0;
    apply_load <= '0;
    sort_clear <= state == INFO_WAIT;
    sort_feed <= 1'b0;
    left_latch <= state == BLOCK_END;
    compare <= 1'b0;
    if (state == FEED) begin
      bus_source <= lowest(feed_left);
      sort_feed <= 1'b1;
      sort_other <= feed_second;
    end
    if (state == COPY) begin
      bus_source <= lowest(twice);
      copy_load <= 8'd1 << lowest(~keep);
    end
    if (state == APPLY) begin
      apply_load <= path_valid;
      apply_bit <= choice;
      apply_index <= leaf;
    end
    payload_set <= state == PAYLOAD && wait_count == 3'd4 && payload_left != '0 && block_first < a;
    payload_index <= 6'(block_first);
    payload_leaf <= lowest(payload_left);
    if (state == FINAL && final_slot < 4'd8) begin
      bus_source <= 3'(final_slot);
      compare <= path_valid[3'(final_slot)];
      compare_slot <= 3'(final_slot);
    end
    if (state == RESULT) begin
      bus_source <= best_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FEED) begin
      bus_select <= 8'd1 << lowest(feed_left);
    end
    if (state == COPY) begin
      bus_select <= 8'd1 << lowest(twice);
    end
    if (state == FINAL && final_slot < 4'd8) begin
      bus_select <= 8'd1 << 3'(final_slot);
    end
    if (state == RESULT) begin
      bus_select <= 8'd1 << best_slot;
    end
  end

  // BEST PATH
  // Key {CRC failed, metric}: a path that passes the CRC wins, then the lower metric, then
  // the lower slot. The bus is registered before the compare.
  logic [16:0] candidate_key;
  logic [2:0]  candidate_slot;
  logic        candidate_valid;

  always_ff @(posedge clk) begin
    candidate_valid <= compare;
    candidate_key <= {bus_crc != '0, bus_metric};
    candidate_slot <= compare_slot;
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      best_found <= 1'b0;
    end else if (candidate_valid && (!best_found || candidate_key < best_key)) begin
      best_found <= 1'b1;
      best_key <= candidate_key;
      best_slot <= candidate_slot;
    end
  end

  // RESULT
  assign result_load = state == RESULT && wait_count == 3'd4 && result_free;

endmodule
