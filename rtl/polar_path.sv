// One list path: crossbar read, four word lanes, the leaf lane and the path's own state.
module polar_path #(
  parameter logic [2:0] SLOT = 3'd0
) (
  input  logic             clk,

  // CROSSBAR
  input  logic [7:0][63:0] memory_word,          // registered read data of the eight path memories
  input  logic             select_load,          // a read enters the macro output registers
  input  logic             select_channel,       // that read is a channel word in memory 0's register
  input  logic [3:0]       select_stage,
  input  logic             leaf_phase,           // read the stage 3 word through this path's pointer

  // WORD LANES
  input  logic             word_low,             // first read of an output word: low half
  input  logic             word_high,            // second read: high half
  input  logic             word_sum,             // partial-sum read of a lower stage
  input  logic             word_payload,         // payload word read: keep it whole
  input  logic             g_step,
  input  logic             word_odd,             // bit 0 of the output word index
  input  logic             stage_three,          // the g step writes stage 3
  input  logic             left_low,             // the last block's left sibling adds to the low half
  input  logic             left_high,            // and to the high half
  input  logic             use_sum,
  input  logic             sum_half,             // half of the read word's partial sums
  input  logic             sum_low_only,
  input  logic             sum_first,
  output logic [63:0]      write_data,

  // POINTERS
  input  logic             pointer_set,
  input  logic [3:0]       pointer_stage,

  // LEAVES
  input  logic             leaf_issue,
  input  logic [2:0]       leaf_index,
  input  logic             level2_load,          // the word lanes make stage 2 of the issued leaf
  input  logic [1:0]       leaf_type,
  input  logic             parity_on,
  input  logic             level1_load,          // word lanes 0 and 1 make stage 1 of the leaf before
  input  logic [2:0]       level1_index,
  input  logic             level0_load,
  input  logic [2:0]       level0_index,
  input  logic             decide_load,          // frozen or parity-check bit: metric update
  input  logic [2:0]       decide_index,
  input  logic             left_latch,           // block done: keep its partial sums

  // INFORMATION BITS
  input  logic             apply_load,
  input  logic             apply_bit,
  input  logic [2:0]       apply_index,
  input  logic             payload_set,          // write one decided bit of the block into the payload word
  input  logic [63:0]      payload_position,     // one-hot payload bit
  input  logic [2:0]       payload_leaf,         // leaf of the block that decided it
  input  logic             crc_short,            // CRC-6 rather than CRC-11

  // STATE COPY AND START
  input  logic             init_load,
  input  logic             copy_load,
  input  logic [7:0][2:0]  copy_pointer,
  input  logic [7:0]       copy_bits,
  input  logic [4:0]       copy_parity,
  input  logic [10:0]      copy_crc,
  input  logic [15:0]      copy_metric,
  input  logic             copy_llr_sign,
  input  logic [5:0]       copy_llr_magnitude,
  output logic [7:0][2:0]  pointer,              // memory holding stages 3 to 9 and, last, the payload word
  output logic [7:0]       bits,                 // decided bits of the current block
  output logic [4:0]       parity,               // parity-check shift register
  output logic [10:0]      crc,
  output logic [15:0]      metric,
  output logic             llr_sign,
  output logic [5:0]       llr_magnitude
);

  function automatic logic [7:0] transform8(input logic [7:0] u);
    logic [7:0] x;
    x = '0;
    for (int m = 0; m < 8; m++) begin
      for (int t = 0; t < 8; t++) begin
        if ((t & m) == m) begin
          x[m] = x[m] ^ u[t];
        end
      end
    end
    return x;
  endfunction

  function automatic logic [15:0] add_metric(input logic [15:0] value, input logic [5:0] penalty);
    logic [16:0] total;
    total = {1'b0, value} + 17'(penalty);
    return total[16] ? 16'hffff : total[15:0];
  endfunction

  // CROSSBAR
  logic [7:0]  select;                          // one-hot: memory this path reads in the lane stage
  logic [2:0]  stage_pointer;
  logic [63:0] word;

  // Stage 10 names the payload word.
  always_comb begin
    stage_pointer = pointer[0];
    for (int s = 1; s < 8; s++) begin
      if (select_stage == 4'(s + 3)) begin
        stage_pointer = pointer[s];
      end
    end
  end

  // Through the leaves the select follows the stage 3 pointer, one cycle behind a copy.
  always_ff @(posedge clk) begin
    if (leaf_phase) begin
      select <= 8'd1 << pointer[0];
    end else if (select_load) begin
      select <= select_channel ? 8'd1 : 8'd1 << stage_pointer;
    end
  end

  always_comb begin
    word = '0;
    for (int m = 0; m < 8; m++) begin
      word = word | (memory_word[m] & {64{select[m]}});
    end
  end

  // PARTIAL SUMS OF A G STEP
  logic [7:0]      sum;
  logic [7:0]      left;                         // partial sums of the last block's left sibling
  logic [7:0]      block_sum;                    // partial sums of the last block
  logic [3:0]      beta_low;
  logic [3:0]      beta_high;
  logic [3:0]      beta_leaf;
  logic [3:0]      sum_read;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [2:0] low_position;
      logic [2:0] high_position;
      low_position = {word_odd, 2'(t)};
      high_position = stage_three ? {1'b1, 2'(t)} : low_position;
      beta_low[t] = block_sum[low_position] ^ (left_low & left[low_position]) ^ (use_sum & sum[t]);
      beta_high[t] = block_sum[high_position] ^ (left_high & left[high_position]) ^ (use_sum & sum[4 + t]);
      sum_read[t] = word[8 * (4 * 32'(sum_half) + t) + 7];
    end
  end

  assign beta_leaf[0] = bits[0] ^ bits[1] ^ bits[2] ^ bits[3];
  assign beta_leaf[1] = bits[1] ^ bits[3];
  assign beta_leaf[2] = bits[2] ^ bits[3];
  assign beta_leaf[3] = bits[3];

  always_ff @(posedge clk) begin
    if (word_sum) begin
      sum[3:0] <= (sum_first ? 4'd0 : sum[3:0]) ^ sum_read;
      sum[7:4] <= (sum_first ? 4'd0 : sum[7:4]) ^ (sum_low_only ? 4'd0 : sum_read);
    end
  end

  // The block's bits hold through the steps that follow it, so its sums need no register.
  assign block_sum = transform8(bits);

  always_ff @(posedge clk) begin
    if (left_latch) begin
      for (int t = 0; t < 8; t++) begin
        left[t] <= word[8 * t + 7];
      end
    end
  end

  // WORD LANES
  // In the leaves the lanes make stage 2 from the stage 3 word, or lanes 0 and 1 make stage 1
  // from stage 2, which waits in the low half of write_data.
  logic [1:0] level1_beta;
  logic       lane_g;
  logic [3:0] lane_beta;
  logic [3:0] lane_sign;
  logic [3:0][5:0] lane_magnitude;

  assign level1_beta[0] = bits[{level1_index[2], 2'd0}] ^ bits[{level1_index[2], 2'd1}];
  assign level1_beta[1] = bits[{level1_index[2], 2'd1}];

  always_comb begin
    if (level1_load) begin
      lane_g = level1_index[1];
      lane_beta = {2'b00, level1_beta};
    end else if (level2_load) begin
      lane_g = leaf_index[2];
      lane_beta = beta_leaf;
    end else begin
      lane_g = g_step;
      lane_beta = word_high ? beta_high : beta_low;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : gen_lane
    logic [6:0] field_a;                         // sign and magnitude, without the partial sum
    logic [6:0] field_b;

    if (t < 2) begin : gen_shared
      assign field_a = level1_load ? write_data[8 * t +: 7] : word[8 * t +: 7];
      assign field_b = level1_load ? write_data[8 * (t + 2) +: 7] : word[8 * (t + 4) +: 7];
    end else begin : gen_word
      assign field_a = word[8 * t +: 7];
      assign field_b = word[8 * (t + 4) +: 7];
    end

    polar_lane u_lane (
      .g_node      (lane_g),
      .beta        (lane_beta[t]),
      .a_sign      (field_a[6]),
      .a_magnitude (field_a[5:0]),
      .b_sign      (field_b[6]),
      .b_magnitude (field_b[5:0]),
      .sign        (lane_sign[t]),
      .magnitude   (lane_magnitude[t])
    );
  end

  always_ff @(posedge clk) begin
    if (word_payload) begin
      write_data <= word;
    end
    if (payload_set) begin
      for (int i = 0; i < 64; i++) begin
        if (payload_position[i]) begin
          write_data[i] <= bits[payload_leaf];
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      if (word_low) begin
        write_data[8 * t +: 8] <= {g_step & beta_low[t], lane_sign[t], lane_magnitude[t]};
      end else if (level2_load) begin
        write_data[8 * t +: 8] <= {1'b0, lane_sign[t], lane_magnitude[t]};
      end
      if (word_high) begin
        write_data[8 * (t + 4) +: 8] <= {g_step & beta_high[t], lane_sign[t], lane_magnitude[t]};
      end
    end
  end

  // LEAF LEVEL 0
  logic [1:0]      alpha1_sign;
  logic [1:0][5:0] alpha1_magnitude;
  logic            level0_sign;
  logic [5:0]      level0_magnitude;

  polar_lane u_level0 (
    .g_node      (level0_index[0]),
    .beta        (bits[level0_index - 3'd1]),
    .a_sign      (alpha1_sign[0]),
    .a_magnitude (alpha1_magnitude[0]),
    .b_sign      (alpha1_sign[1]),
    .b_magnitude (alpha1_magnitude[1]),
    .sign        (level0_sign),
    .magnitude   (level0_magnitude)
  );

  always_ff @(posedge clk) begin
    if (level1_load) begin
      alpha1_sign <= lane_sign[1:0];
      alpha1_magnitude <= lane_magnitude[1:0];
    end
  end

  // PATH STATE
  logic       hard;                              // hard decision of the leaf LLR
  logic [4:0] parity_rotated;
  logic       crc_feedback;
  logic [10:0] crc_next;

  assign hard = llr_sign && llr_magnitude != 6'd0;
  assign parity_rotated = {parity[0], parity[4:1]};
  assign crc_feedback = (crc_short ? crc[5] : crc[10]) ^ apply_bit;

  always_comb begin
    if (crc_short) begin
      crc_next = {5'd0, crc[4:0], 1'b0} ^ (crc_feedback ? 11'b00000100001 : 11'd0);
    end else begin
      crc_next = {crc[9:0], 1'b0} ^ (crc_feedback ? 11'b11000100001 : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      llr_sign <= copy_llr_sign;
      llr_magnitude <= copy_llr_magnitude;
    end else if (level0_load) begin
      llr_sign <= level0_sign;
      llr_magnitude <= level0_magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      pointer <= copy_pointer;
    end else if (pointer_set) begin
      for (int s = 0; s < 8; s++) begin
        if (pointer_stage == 4'(s + 3)) begin
          pointer[s] <= SLOT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      bits <= copy_bits;
    end else if (apply_load) begin
      bits[apply_index] <= apply_bit;
    end else if (leaf_issue) begin
      bits[leaf_index] <= (leaf_type == 2'd2) && parity_rotated[0];
    end
  end

  always_ff @(posedge clk) begin
    if (init_load) begin
      parity <= '0;
    end else if (copy_load) begin
      parity <= copy_parity;
    end else if (apply_load) begin
      parity[0] <= parity[0] ^ apply_bit;
    end else if (leaf_issue && parity_on) begin
      parity <= parity_rotated;
    end
  end

  always_ff @(posedge clk) begin
    if (init_load) begin
      crc <= '0;
    end else if (copy_load) begin
      crc <= copy_crc;
    end else if (apply_load) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (init_load) begin
      metric <= '0;
    end else if (copy_load) begin
      metric <= copy_metric;
    end else if (apply_load) begin
      metric <= (apply_bit == hard) ? metric : add_metric(metric, llr_magnitude);
    end else if (decide_load) begin
      metric <= (bits[decide_index] == hard) ? metric : add_metric(metric, llr_magnitude);
    end
  end

endmodule
