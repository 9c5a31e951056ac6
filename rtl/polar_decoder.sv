// CRC-aided successive-cancellation list decoder for the UCI polar code, list 8, N up to 1024.
module polar_decoder
  import eridanus_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  cfg_t             cfg,

  // JOB
  input  logic             job_valid,
  output logic             job_ready,
  input  decode_job_t      job,

  // SOFT-BIT READS
  output logic             soft_rd_valid,
  input  logic             soft_rd_ready,
  output logic [2:0]       soft_rd_slot,
  output logic [6:0]       soft_rd_addr,
  input  logic             soft_rd_data_valid,
  input  logic [63:0]      soft_rd_data,
  output logic             done,
  output logic [2:0]       done_slot,

  // RESULT
  output logic             result_valid,
  input  logic             result_ready,
  output decode_result_t   result,

  output logic [2:0][31:0] status,
  output logic [3:0]       errors
);

  // CLOCK GATE
  logic clk_decoder;
  logic busy;
  logic starting;
  logic stray_data;
  logic rejected;
  logic returned_valid;                          // a soft-bit word, registered at the port

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || starting || job_valid || result_valid || done || rejected || stray_data || soft_rd_data_valid || returned_valid || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_decoder)
  );

  // JOB
  logic [2:0]  job_slot;
  logic [1:0]  job_code;
  logic [3:0]  job_log2n;
  logic [6:0]  job_a;
  logic [12:0] job_e;
  report_key_t job_key;
  logic        job_ok;
  logic        accept;

  assign job_ready = rst_n && !busy && !starting;
  assign accept = job_valid && job_ready;
  assign job_ok = job_code == 2'd2
               && job_log2n >= 4'd5 && job_log2n <= 4'd10
               && job_a >= 7'd12 && job_a <= 7'd64
               && job_e != 13'd0;

  always_ff @(posedge clk_decoder) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= accept;
    end
  end

  always_ff @(posedge clk_decoder) begin
    if (accept) begin
      job_slot <= job.slot;
      job_code <= job.code;
      job_log2n <= job.log2n;
      job_a <= job.a;
      job_e <= job.e;
      job_key <= job.key;
    end
  end

  assign soft_rd_slot = job_slot;
  assign done_slot = job_slot;

  // CODE CONSTRUCTION
  logic       class_ready;
  logic       class_failed;
  logic [1:0] class_type;
  logic       class_advance;

  polar_construct u_construct (
    .clk      (clk_decoder),
    .rst_n    (rst_n),
    .start    (starting && job_ok),
    .log2n    (job_log2n),
    .a        (job_a),
    .e        (job_e),
    .advance  (class_advance),
    .ready    (class_ready),
    .failed   (class_failed),
    .bit_type (class_type)
  );

  // SEQUENCER
  logic            op_read;
  logic            op_write;
  logic [6:0]      op_address;
  logic            op_channel;
  logic [1:0]      op_pair;
  logic [3:0]      op_stage;
  logic            op_low;
  logic            op_high;
  logic            op_sum;
  logic            op_g;
  logic            op_odd;
  logic            op_three;
  logic            op_left_low;
  logic            op_left_high;
  logic            op_use_sum;
  logic            op_half;
  logic            op_low_only;
  logic            op_first;
  logic            op_payload;
  logic            pointer_set;
  logic [3:0]      pointer_stage;
  logic            leaf_phase;
  logic            leaf_issue;
  logic            level2_load;
  logic [2:0]      leaf_index;
  logic [1:0]      leaf_type;
  logic            parity_on;
  logic            level1_load;
  logic [2:0]      level1_index;
  logic            level0_load;
  logic [2:0]      level0_index;
  logic            decide_load;
  logic [2:0]      decide_index;
  logic            left_latch;
  logic [7:0]      path_valid;
  logic            init_load;
  logic [7:0]      copy_load;
  logic [2:0]      bus_source;
  logic [7:0]      bus_select;
  logic [7:0]      apply_load;
  logic [7:0]      apply_bit;
  logic [2:0]      apply_index;
  logic            payload_set;
  logic [5:0]      payload_index;
  logic [2:0]      payload_leaf;
  logic [63:0]     payload_position;
  logic            crc_short;
  logic            sort_clear;
  logic            sort_feed;
  logic            sort_other;
  logic [7:0]      entry_valid;
  logic [7:0][2:0] entry_slot;
  logic [7:0]      entry_bit;
  logic            result_load;
  logic            result_error;
  logic            result_free;
  logic [1:0]      channel_index;

  logic [7:0][2:0] bus_pointer;
  logic [7:0]      bus_bits;
  logic [4:0]      bus_parity;
  logic [10:0]     bus_crc;
  logic [15:0]     bus_metric;
  logic            bus_llr_sign;
  logic [5:0]      bus_llr_magnitude;

  polar_control u_control (
    .clk                (clk_decoder),
    .rst_n              (rst_n),
    .job_start          (starting),
    .job_ok             (job_ok),
    .log2n              (job_log2n),
    .a                  (job_a),
    .busy               (busy),
    .class_ready        (class_ready),
    .class_failed       (class_failed),
    .class_type         (class_type),
    .class_advance      (class_advance),
    .soft_rd_valid      (soft_rd_valid),
    .soft_rd_ready      (soft_rd_ready),
    .soft_rd_addr       (soft_rd_addr),
    .soft_rd_data_valid (returned_valid),
    .channel_index      (channel_index),
    .done               (done),
    .op_read            (op_read),
    .op_write           (op_write),
    .op_address         (op_address),
    .op_channel         (op_channel),
    .op_pair            (op_pair),
    .op_stage           (op_stage),
    .op_low             (op_low),
    .op_high            (op_high),
    .op_sum             (op_sum),
    .op_g               (op_g),
    .op_odd             (op_odd),
    .op_three           (op_three),
    .op_left_low        (op_left_low),
    .op_left_high       (op_left_high),
    .op_use_sum         (op_use_sum),
    .op_half            (op_half),
    .op_low_only        (op_low_only),
    .op_first           (op_first),
    .op_payload         (op_payload),
    .pointer_set        (pointer_set),
    .pointer_stage      (pointer_stage),
    .leaf_phase         (leaf_phase),
    .leaf_issue         (leaf_issue),
    .level2_load        (level2_load),
    .leaf_index         (leaf_index),
    .leaf_type          (leaf_type),
    .parity_on          (parity_on),
    .level1_load        (level1_load),
    .level1_index       (level1_index),
    .level0_load        (level0_load),
    .level0_index       (level0_index),
    .decide_load        (decide_load),
    .decide_index       (decide_index),
    .left_latch         (left_latch),
    .path_valid         (path_valid),
    .init_load          (init_load),
    .copy_load          (copy_load),
    .bus_source         (bus_source),
    .bus_select         (bus_select),
    .bus_metric         (bus_metric),
    .bus_crc            (bus_crc),
    .apply_load         (apply_load),
    .apply_bit          (apply_bit),
    .apply_index        (apply_index),
    .payload_set        (payload_set),
    .payload_index      (payload_index),
    .payload_leaf       (payload_leaf),
    .crc_short          (crc_short),
    .sort_clear         (sort_clear),
    .sort_feed          (sort_feed),
    .sort_other         (sort_other),
    .entry_valid        (entry_valid),
    .entry_slot         (entry_slot),
    .entry_bit          (entry_bit),
    .result_load        (result_load),
    .result_error       (result_error),
    .result_free        (result_free)
  );

  // CHANNEL BUFFER
  // Four soft-bit words give two output words of the top stage: words c and c + N/16 the low
  // halves, c + N/32 and c + 3N/32 the high halves. Returning words are registered at the
  // port first, because the valid bit fans out to the whole buffer.
  logic [63:0]      returned_word;
  logic [3:0][63:0] channel_word;
  logic [63:0]      pair_raw;
  logic [63:0]      pair_word;                   // channel pair in the internal LLR format

  always_ff @(posedge clk_decoder) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= soft_rd_data_valid;
    end
  end

  always_ff @(posedge clk_decoder) begin
    returned_word <= soft_rd_data;
    if (returned_valid) begin
      channel_word[channel_index] <= returned_word;
    end
  end

  // MEMORY OPERATION PIPELINE
  // Stage 0 holds the operation in the registers beside each macro, stage 1 is the macro
  // access, and stage 2 reaches the lanes from the registered read data.
  typedef struct packed {
    logic       low;
    logic       high;
    logic       sum;
    logic       g;
    logic       odd;
    logic       three;
    logic       left_low;
    logic       left_high;
    logic       use_sum;
    logic       half;
    logic       low_only;
    logic       first;
    logic       payload;
  } lane_tag_t;

  typedef struct packed {
    logic       read;
    logic       channel;
    logic [1:0] pair;
    logic [3:0] stage;
    lane_tag_t  lane;
  } tag_t;

  tag_t      tag0;
  tag_t      tag1;
  lane_tag_t tag2;

  always_ff @(posedge clk_decoder) begin
    if (!rst_n) begin
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      tag0.read <= op_read;
      tag0.channel <= op_channel;
      tag0.pair <= op_pair;
      tag0.stage <= op_stage;
      tag0.lane <= '{low: op_low, high: op_high, sum: op_sum, g: op_g, odd: op_odd, three: op_three,
                     left_low: op_left_low, left_high: op_left_high, use_sum: op_use_sum, half: op_half,
                     low_only: op_low_only, first: op_first, payload: op_payload};
      tag1 <= tag0;
      tag2 <= tag1.lane;
    end
  end

  always_comb begin
    logic [63:0] low_source;
    logic [63:0] high_source;
    low_source = tag1.pair[0] ? channel_word[2] : channel_word[0];
    high_source = tag1.pair[0] ? channel_word[3] : channel_word[1];
    pair_raw = tag1.pair[1] ? {high_source[63:32], low_source[63:32]} : {high_source[31:0], low_source[31:0]};
    for (int t = 0; t < 8; t++) begin
      logic [7:0] value;
      logic [7:0] negated;
      logic [7:0] magnitude;
      value = pair_raw[8 * t +: 8];
      negated = -value;
      magnitude = value[7] ? negated : value;
      pair_word[8 * t +: 8] = {1'b0, value[7], (magnitude > 8'd63) ? 6'd63 : magnitude[5:0]};
    end
  end

  // PATH MEMORIES
  logic [7:0]       memory_enable;
  logic [7:0]       memory_write;
  logic [7:0][6:0]  memory_address;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] read_data;
  logic [7:0][63:0] memory_word;                 // read data registered beside each macro

  always_ff @(posedge clk_decoder) begin
    if (!rst_n) begin
      memory_enable <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        memory_enable[m] <= op_read || (op_write && path_valid[m]);
      end
    end
  end

  always_ff @(posedge clk_decoder) begin
    for (int m = 0; m < 8; m++) begin
      memory_write[m] <= op_write;
      memory_address[m] <= op_address;
    end
  end

  // The macros hold their read data between reads, so these registers follow them every
  // cycle and keep the stage 3 words through the leaves without an enable.
  always_ff @(posedge clk_decoder) begin
    memory_word[7:1] <= read_data[7:1];
    memory_word[0] <= tag1.channel ? pair_word : read_data[0];
  end

  sram_128x64 u_path0 (
    .clk        (clk_decoder),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  sram_128x64 u_path1 (
    .clk        (clk_decoder),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  sram_128x64 u_path2 (
    .clk        (clk_decoder),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (write_data[2]),
    .read_data  (read_data[2])
  );

  sram_128x64 u_path3 (
    .clk        (clk_decoder),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .address    (memory_address[3]),
    .write_data (write_data[3]),
    .read_data  (read_data[3])
  );

  sram_128x64 u_path4 (
    .clk        (clk_decoder),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[4]),
    .write      (memory_write[4]),
    .address    (memory_address[4]),
    .write_data (write_data[4]),
    .read_data  (read_data[4])
  );

  sram_128x64 u_path5 (
    .clk        (clk_decoder),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[5]),
    .write      (memory_write[5]),
    .address    (memory_address[5]),
    .write_data (write_data[5]),
    .read_data  (read_data[5])
  );

  sram_128x64 u_path6 (
    .clk        (clk_decoder),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[6]),
    .write      (memory_write[6]),
    .address    (memory_address[6]),
    .write_data (write_data[6]),
    .read_data  (read_data[6])
  );

  sram_128x64 u_path7 (
    .clk        (clk_decoder),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[7]),
    .write      (memory_write[7]),
    .address    (memory_address[7]),
    .write_data (write_data[7]),
    .read_data  (read_data[7])
  );

  assign payload_position = 64'd1 << payload_index;

  // LIST PATHS
  logic [7:0][7:0][2:0] path_pointer;
  logic [7:0][7:0]      path_bits;
  logic [7:0][4:0]      path_parity;
  logic [7:0][10:0]     path_crc;
  logic [7:0][15:0]     path_metric;
  logic [7:0]           path_llr_sign;
  logic [7:0][5:0]      path_llr_magnitude;

  for (genvar l = 0; l < 8; l++) begin : gen_path
    polar_path #(
      .SLOT (3'(l))
    ) u_path (
      .clk                (clk_decoder),
      .memory_word        (memory_word),
      .select_load        (tag1.read || tag1.channel),
      .select_channel     (tag1.channel),
      .select_stage       (tag1.stage),
      .leaf_phase         (leaf_phase),
      .word_low           (tag2.low),
      .word_high          (tag2.high),
      .word_sum           (tag2.sum),
      .word_payload       (tag2.payload),
      .g_step             (tag2.g),
      .word_odd           (tag2.odd),
      .stage_three        (tag2.three),
      .left_low           (tag2.left_low),
      .left_high          (tag2.left_high),
      .use_sum            (tag2.use_sum),
      .sum_half           (tag2.half),
      .sum_low_only       (tag2.low_only),
      .sum_first          (tag2.first),
      .write_data         (write_data[l]),
      .pointer_set        (pointer_set),
      .pointer_stage      (pointer_stage),
      .leaf_issue         (leaf_issue),
    .level2_load        (level2_load),
      .leaf_index         (leaf_index),
      .leaf_type          (leaf_type),
      .parity_on          (parity_on),
      .level1_load        (level1_load),
      .level1_index       (level1_index),
      .level0_load        (level0_load),
      .level0_index       (level0_index),
      .decide_load        (decide_load),
      .decide_index       (decide_index),
      .left_latch         (left_latch),
      .apply_load         (apply_load[l]),
      .apply_bit          (apply_bit[l]),
      .apply_index        (apply_index),
      .payload_set        (payload_set),
      .payload_position   (payload_position),
      .payload_leaf       (payload_leaf),
      .crc_short          (crc_short),
      .init_load          (init_load),
      .copy_load          (copy_load[l]),
      .copy_pointer       (bus_pointer),
      .copy_bits          (bus_bits),
      .copy_parity        (bus_parity),
      .copy_crc           (bus_crc),
      .copy_metric        (bus_metric),
      .copy_llr_sign      (bus_llr_sign),
      .copy_llr_magnitude (bus_llr_magnitude),
      .pointer            (path_pointer[l]),
      .bits               (path_bits[l]),
      .parity             (path_parity[l]),
      .crc                (path_crc[l]),
      .metric             (path_metric[l]),
      .llr_sign           (path_llr_sign[l]),
      .llr_magnitude      (path_llr_magnitude[l])
    );
  end

  // STATE BUS
  // One path's state at a time: sorter feed, path copies and the best-path search.
  always_comb begin
    bus_pointer = '0;
    bus_bits = '0;
    bus_parity = '0;
    bus_crc = '0;
    bus_metric = '0;
    bus_llr_sign = 1'b0;
    bus_llr_magnitude = '0;
    for (int l = 0; l < 8; l++) begin
      bus_pointer = bus_pointer | (path_pointer[l] & {24{bus_select[l]}});
      bus_bits = bus_bits | (path_bits[l] & {8{bus_select[l]}});
      bus_parity = bus_parity | (path_parity[l] & {5{bus_select[l]}});
      bus_crc = bus_crc | (path_crc[l] & {11{bus_select[l]}});
      bus_metric = bus_metric | (path_metric[l] & {16{bus_select[l]}});
      bus_llr_sign = bus_llr_sign | (path_llr_sign[l] & bus_select[l]);
      bus_llr_magnitude = bus_llr_magnitude | (path_llr_magnitude[l] & {6{bus_select[l]}});
    end
  end

  polar_sorter u_sorter (
    .clk           (clk_decoder),
    .rst_n         (rst_n),
    .clear         (sort_clear),
    .feed          (sort_feed),
    .feed_other    (sort_other),
    .feed_slot     (bus_source),
    .metric        (bus_metric),
    .llr_sign      (bus_llr_sign),
    .llr_magnitude (bus_llr_magnitude),
    .entry_valid   (entry_valid),
    .entry_slot    (entry_slot),
    .entry_bit     (entry_bit)
  );

  // RESULT AND STATUS
  logic        crc_ok;
  logic [63:0] payload_mask;
  logic [2:0]  payload_memory;                   // memory holding the best path's payload word
  logic        best_passes;                      // the best path passes the CRC
  logic [15:0] best_metric;
  logic        counted;                          // a result was loaded last cycle
  logic        counted_failure;
  logic [31:0] decoded_count;
  logic [31:0] failure_count;

  assign result_free = !result_valid || result_ready;
  assign crc_ok = !result_error && best_passes;
  assign payload_mask = (job_a == 7'd64) ? '1 : (64'd1 << job_a) - 64'd1;

  always_ff @(posedge clk_decoder) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  // The state bus shows the best path from the first cycle of the result wait, so these
  // registers hold its figures well before the result loads.
  always_ff @(posedge clk_decoder) begin
    payload_memory <= bus_pointer[7];
    best_passes <= bus_crc == 11'd0;
    best_metric <= bus_metric;
  end

  always_ff @(posedge clk_decoder) begin
    if (result_load) begin
      result.key <= job_key;
      result.a <= job_a;
      result.crc_ok <= crc_ok;
      result.metric <= result_error ? 16'hffff : best_metric;
      result.payload <= result_error ? 64'd0 : memory_word[payload_memory] & payload_mask;
    end
  end

  always_ff @(posedge clk_decoder) begin
    if (!rst_n) begin
      decoded_count <= '0;
      failure_count <= '0;
      counted <= 1'b0;
      counted_failure <= 1'b0;
      rejected <= 1'b0;
      stray_data <= 1'b0;
    end else begin
      counted <= result_load;
      counted_failure <= result_load && !crc_ok;
      if (counted) begin
        decoded_count <= decoded_count + 32'd1;
      end
      if (counted_failure) begin
        failure_count <= failure_count + 32'd1;
      end
      rejected <= result_load && result_error;
      stray_data <= returned_valid && !busy;
    end
  end

  assign status[0] = decoded_count;
  assign status[1] = failure_count;
  assign status[2] = 32'd0;
  assign errors = {2'b00, stray_data, rejected};

endmodule
