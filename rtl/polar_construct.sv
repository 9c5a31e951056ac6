// Bit types of the UCI polar code: reliability scan, rate-matching exclusions and parity-check positions.
module polar_construct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,                     // job parameters below are valid and held
  input  logic [3:0]  log2n,
  input  logic [6:0]  a,
  input  logic [12:0] e,
  input  logic        advance,                   // the current bit index was issued
  output logic        ready,                     // bit_type holds the current bit index
  output logic        failed,                    // fewer usable indices than K + n_PC
  output logic [1:0]  bit_type                   // 0 frozen, 1 information, 2 parity check
);

  localparam logic [1:0] FROZEN = 2'd0;
  localparam logic [1:0] INFO = 2'd1;
  localparam logic [1:0] PARITY = 2'd2;

  // Inverse of the sub-block interleaver pattern of TS 38.212 table 5.4.1.1-1.
  localparam logic [4:0] BLOCK_INVERSE [32] = '{
    5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7, 5'd8, 5'd10, 5'd12, 5'd14, 5'd16, 5'd18, 5'd20, 5'd22,
    5'd9, 5'd11, 5'd13, 5'd15, 5'd17, 5'd19, 5'd21, 5'd23, 5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31
  };

  // Highest sequence position that holds an index below N, for log2 N = 5 to 10. The last two
  // entries only keep every index of the table in range.
  localparam logic [9:0] SCAN_START [8] = '{10'd160, 10'd327, 10'd582, 10'd830, 10'd984, 10'd1023, 10'd1023, 10'd1023};

  // CODE PARAMETERS
  logic [10:0] length;                           // N
  logic [6:0]  info_bits;                        // K = A + L
  logic        parity_on;                        // n_PC = 3
  logic        weight_parity;                    // n_PC^wm = 1
  logic [6:0]  wanted;                           // K + n_PC
  logic        puncture;
  logic        shorten;
  logic [9:0]  puncture_limit;                   // N - E
  logic [9:0]  puncture_extra;                   // leading indices also frozen when puncturing
  logic [2:0]  shift;                            // log2 N - 5

  logic [10:0] length_next;
  logic [6:0]  info_next;
  logic        repeat_next;
  logic [13:0] rate_info;
  logic [15:0] rate_length;
  logic [12:0] extra_wide;
  logic [12:0] extra_narrow;

  assign length_next = 11'd1 << log2n;
  assign info_next = a + ((a <= 7'd19) ? 7'd6 : 7'd11);
  assign repeat_next = e >= 13'(length_next);
  assign rate_info = 14'(info_next) << 4;
  assign rate_length = 16'(e) * 16'd7;
  assign extra_wide = (13'(length_next) * 13'd3 - (e << 1) + 13'd3) >> 2;
  assign extra_narrow = (13'(length_next) * 13'd9 - (e << 2) + 13'd15) >> 4;

  always_ff @(posedge clk) begin
    if (start) begin
      length <= length_next;
      info_bits <= info_next;
      parity_on <= a <= 7'd19;
      weight_parity <= (a <= 7'd19) && (e > 13'(info_next) + 13'd189);
      wanted <= info_next + ((a <= 7'd19) ? 7'd3 : 7'd0);
      puncture <= !repeat_next && (16'(rate_info) <= rate_length);
      shorten <= !repeat_next && (16'(rate_info) > rate_length);
      puncture_limit <= 10'(13'(length_next) - e);
      puncture_extra <= 10'((4 * e >= 3 * 13'(length_next)) ? extra_wide : extra_narrow);
      shift <= 3'(log2n - 4'd5);
    end
  end

  // EXCLUSION TEST
  // The scan and the per-bit lookup never run together, so they share one test.
  logic        scanning;
  logic [9:0]  test_index;
  logic [9:0]  low_mask;
  logic [4:0]  test_block;
  logic [9:0]  circular;                         // circular-buffer position of the tested index
  logic        test_excluded;

  logic [9:0]  candidate;
  logic [9:0]  class_index;

  assign test_index = scanning ? candidate : class_index;
  assign low_mask = (10'd1 << shift) - 10'd1;
  assign test_block = 5'(test_index >> shift);
  assign circular = (10'(BLOCK_INVERSE[test_block]) << shift) | (test_index & low_mask);
  assign test_excluded = (puncture && (circular < puncture_limit || test_index < puncture_extra))
                      || (shorten && 13'(circular) >= e);

  // RELIABILITY SCAN
  // Three stages: the sequence lookup, the usability test and the choice.
  logic [9:0]  position;
  logic [9:0]  sequence_index;
  logic        candidate_valid;
  logic [9:0]  candidate_position;
  logic        candidate_last;                   // candidate came from position 0
  logic        usable;
  logic [9:0]  usable_index;
  logic [9:0]  usable_position;
  logic [3:0]  usable_weight;
  logic        usable_last;
  logic        usable_checked;                   // the usability stage holds a candidate
  logic [6:0]  chosen;
  logic [6:0]  rank;                             // 1-based rank of the usable index among the chosen
  logic [9:0]  threshold;
  logic        scan_done;
  logic [3:0]  weight;
  logic [3:0]  weight_min;
  logic [2:0][9:0] parity_index;                 // least reliable chosen indices, newest first
  logic [2:0]  parity_valid;
  logic [9:0]  weight_index;
  logic        weight_valid;

  polar_sequence_rom u_sequence (
    .position (position),
    .index    (sequence_index)
  );

  assign rank = chosen + 7'd1;

  always_comb begin
    weight = '0;
    for (int i = 0; i < 10; i++) begin
      weight = weight + 4'(candidate[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      candidate_valid <= 1'b0;
      usable_checked <= 1'b0;
      scan_done <= 1'b0;
      failed <= 1'b0;
    end else if (start) begin
      scanning <= 1'b1;
      candidate_valid <= 1'b0;
      usable_checked <= 1'b0;
      scan_done <= 1'b0;
      failed <= 1'b0;
    end else if (scanning) begin
      candidate_valid <= 1'b1;
      usable_checked <= candidate_valid;
      if (usable && rank == wanted) begin
        scanning <= 1'b0;
        scan_done <= 1'b1;
      end else if (usable_checked && usable_last) begin
        scanning <= 1'b0;
        failed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= SCAN_START[3'(log2n - 4'd5)];
      usable <= 1'b0;
    end else if (scanning) begin
      position <= position - 10'd1;
      candidate <= sequence_index;
      candidate_position <= position;
      candidate_last <= position == 10'd0;
      usable <= candidate_valid && 11'(candidate) < length && !test_excluded;
      usable_index <= candidate;
      usable_position <= candidate_position;
      usable_weight <= weight;
      usable_last <= candidate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chosen <= '0;
      parity_valid <= '0;
      weight_valid <= 1'b0;
    end else if (scanning && usable) begin
      chosen <= rank;
      threshold <= usable_position;
      if (parity_on && rank > info_bits + 7'(weight_parity)) begin
        parity_index <= {parity_index[1:0], usable_index};
        parity_valid <= {parity_valid[1:0], 1'b1};
      end
      if (weight_parity && rank <= info_bits && (!weight_valid || usable_weight < weight_min)) begin
        weight_min <= usable_weight;
        weight_index <= usable_index;
        weight_valid <= 1'b1;
      end
    end
  end

  // PER-BIT LOOKUP
  // Two stages: the rank and exclusion lookup, then the compare with the threshold. The
  // lookup runs one bit index ahead of the one offered on bit_type.
  logic [9:0]  class_rank;
  logic        is_parity;
  logic [9:0]  look_rank;
  logic        look_excluded;
  logic        look_parity;
  logic        look_valid;
  logic        step;

  polar_rank_rom u_rank (
    .index    (class_index),
    .position (class_rank)
  );

  always_comb begin
    is_parity = weight_valid && class_index == weight_index;
    for (int i = 0; i < 3; i++) begin
      is_parity = is_parity || (parity_valid[i] && class_index == parity_index[i]);
    end
  end

  assign step = (scan_done && !scanning && !ready) || advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      look_valid <= 1'b0;
    end else if (start) begin
      ready <= 1'b0;
      look_valid <= 1'b0;
    end else if (step) begin
      ready <= look_valid;
      look_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start || scanning) begin
      class_index <= '0;
    end else if (step) begin
      class_index <= class_index + 10'd1;
      look_rank <= class_rank;
      look_excluded <= test_excluded;
      look_parity <= is_parity;
      if (look_rank < threshold || look_excluded) begin
        bit_type <= FROZEN;
      end else if (look_parity) begin
        bit_type <= PARITY;
      end else begin
        bit_type <= INFO;
      end
    end
  end

endmodule
