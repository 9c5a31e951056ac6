// Reed-Muller decoder for the (32,11) and (20,A) codes: a Hadamard transform for each mask.
module rm_decoder
  import eridanus_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // CODEWORD FROM THE RECOVERY ENGINE
  output logic           idle,
  input  logic           start,
  input  report_key_t    start_key,
  input  logic [6:0]     start_a,
  input  logic           beat_valid,         // LLRs 8b to 8b + 7, lanes past E cleared
  input  logic [63:0]    beat_data,
  input  logic [7:0]     beat_flips,         // lanes to negate
  input  logic           finish,
  input  logic           good,

  // RESULT
  output logic           result_valid,
  input  logic           result_ready,
  output decode_result_t result
);

  // BASIS OF TS 38.212 TABLE 5.3.3.3-1, COLUMN n IN BIT n
  localparam logic [10:0] BASIS [0:31] = '{
    11'b10000000011, 11'b11000000111, 11'b11101001001, 11'b10100001101,
    11'b10010001111, 11'b10111010011, 11'b11101010101, 11'b10110011001,
    11'b11010011011, 11'b11001011101, 11'b11011100101, 11'b10101100111,
    11'b11110101001, 11'b11010101011, 11'b10010110001, 11'b11011110011,
    11'b01001110111, 11'b00100111001, 11'b00011111011, 11'b00001100001,
    11'b10001000101, 11'b11000001011, 11'b10110010001, 11'b11100010111,
    11'b01111011111, 11'b10011100011, 11'b01100101101, 11'b01110101111,
    11'b00101110101, 11'b00111111101, 11'b11111111111, 11'b00000000001
  };

  // Columns 1 to 5 of a row are its transform index b, so each index names exactly one row.
  function automatic logic [31:0][4:0] row_table();
    logic [31:0][4:0] rows;
    rows = '0;
    for (int row = 0; row < 32; row++) begin
      rows[BASIS[row][5:1]] = 5'(row);
    end
    return rows;
  endfunction

  localparam logic [31:0][4:0] ROW_OF = row_table();

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PAD,
    RUN,
    HOLD
  } phase_t;

  phase_t phase;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start || phase != IDLE || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (gated_clk)
  );

  assign idle = (phase == IDLE);

  // SUMS
  // Four words of eight LLR sums turn like a ring: the word at the head takes the beat and
  // moves to the tail. The first four beats load instead of adding, and the ring is padded
  // with empty beats to a multiple of four, so word w ends at position w.
  logic [3:0][63:0] sums;
  logic [1:0]       beats;
  logic             loaded;                      // four beats have been taken
  logic             shift;
  logic [63:0]      incoming;
  logic [63:0]      head_sum;

  assign shift = (phase == LOAD && beat_valid) || (phase == PAD && !(loaded && beats == 2'd0));
  logic [7:0]       flip;

  assign incoming = (phase == LOAD) ? beat_data : 64'd0;
  assign flip = (phase == LOAD) ? beat_flips : 8'd0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] base;
      logic [7:0] value;
      logic [8:0] sum;
      base = loaded ? sums[0][8 * b +: 8] : 8'd0;
      value = incoming[8 * b +: 8] ^ {8{flip[b]}};
      sum = {base[7], base} + {value[7], value} + 9'(flip[b]);
      if (sum[8] != sum[7]) begin
        head_sum[8 * b +: 8] = sum[8] ? 8'h80 : 8'h7F;
      end else begin
        head_sum[8 * b +: 8] = sum[7:0];
      end
    end
  end

  logic sums_clk;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (shift || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums <= {head_sum, sums[3:1]};
  end

  // JOB
  report_key_t key;
  logic [6:0]  payload_bits;
  logic [4:0]  last_mask;
  logic [1:0]  last_quarter;                     // u below 8 (last_quarter + 1)
  logic [3:0]  pairs_used;                       // pairs of u that the payload can reach
  logic        single;                           // A = 1: only u = 0

  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    key <= start_key;
    payload_bits <= start_a;
    last_mask <= (start_a > 7'd6) ? 5'((6'd1 << (start_a - 7'd6)) - 6'd1) : 5'd0;
    last_quarter <= (start_a >= 7'd6) ? 2'd3 : (start_a == 7'd5 ? 2'd1 : 2'd0);
    if (start_a >= 7'd4) begin
      pairs_used <= 4'b1111;
    end else if (start_a == 7'd3) begin
      pairs_used <= 4'b0011;
    end else begin
      pairs_used <= 4'b0001;
    end
    single <= (start_a <= 7'd1);
  end

  // FEED
  // Cycle (m, t) gives F_m[u] for u = 8t to 8t + 7. Each row's mask sign (-1)^(m.g) is
  // registered with the mask.
  logic        feeding;
  logic [4:0]  mask;
  logic [1:0]  quarter;
  logic        feed_last;
  logic [31:0] mask_signs;                       // by row

  assign feed_last = feeding && (mask == last_mask) && (quarter == last_quarter);

  // STAGE 1: SIGNED SUMS OVER THE TWO UPPER INDEX BITS
  // S[c] = sum over d of (-1)^(m.g + t.d) L[row(8d + c)], the upper index bits d against t.
  logic             valid1;
  logic [7:0][10:0] spread1;

  // A negated term is added as its complement, and the ones are added once per sum.
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 8; c++) begin
      logic [10:0] terms [4];
      logic [2:0] ones;
      ones = '0;
      for (int d = 0; d < 4; d++) begin
        logic [4:0] row;
        logic [7:0] value;
        logic       negate;
        row = ROW_OF[8 * d + c];
        value = sums[row / 8][8 * (row % 8) +: 8];
        negate = mask_signs[row] ^ (^(quarter & 2'(d)));
        terms[d] = {{3{value[7] ^ negate}}, value ^ {8{negate}}};
        ones = ones + 3'(negate);
      end
      spread1[c] <= terms[0] + terms[1] + terms[2] + terms[3] + 11'(ones);
    end
  end

  // STAGE 2: TRANSFORM OVER LOWER INDEX BITS 2 AND 1
  logic             valid2;
  logic [7:0][12:0] spread2;

  always_ff @(posedge gated_clk) begin
    logic signed [11:0] layer [8];
    for (int c = 0; c < 8; c++) begin
      if (c < 4) begin
        layer[c] = $signed(spread1[c]) + $signed(spread1[c + 4]);
      end else begin
        layer[c] = $signed(spread1[c - 4]) - $signed(spread1[c]);
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (c % 4 < 2) begin
        spread2[c] <= 13'(layer[c]) + 13'(layer[c + 2]);
      end else begin
        spread2[c] <= 13'(layer[c - 2]) - 13'(layer[c]);
      end
    end
  end

  // STAGE 3: PAIRS OVER INDEX BIT 0
  // For the pair x +- y the larger magnitude is |x| + |y|; x - y wins only when x and y have
  // opposite signs, and a tie (x or y zero) goes to x + y, the lower u. A pair the payload
  // cannot reach has magnitude 0, and for A = 1 only x + y counts.
  logic             valid3;
  logic [3:0][12:0] magnitude3;
  logic [3:0]       negative3;
  logic [3:0]       odd3;

  logic signed [13:0] total;
  logic [12:0]        total_size;

  assign total = 14'($signed(spread2[0])) + 14'($signed(spread2[1]));
  assign total_size = 13'((total ^ {14{total[13]}}) + 14'(total[13]));

  always_ff @(posedge gated_clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [12:0] x;
      logic [12:0] y;
      x = spread2[2 * q];
      y = spread2[2 * q + 1];
      // |x| + |y| is x^sx + y^sy + sx + sy.
      if (!pairs_used[q]) begin
        magnitude3[q] <= '0;
        negative3[q] <= 1'b0;
        odd3[q] <= 1'b0;
      end else if (single && q == 0) begin
        magnitude3[q] <= total_size;
        negative3[q] <= total[13];
        odd3[q] <= 1'b0;
      end else begin
        magnitude3[q] <= (x ^ {13{x[12]}}) + (y ^ {13{y[12]}}) + 13'(x[12]) + 13'(y[12]);
        negative3[q] <= (x != '0) ? x[12] : y[12];
        odd3[q] <= (x != '0) && (y != '0) && (x[12] != y[12]);
      end
    end
  end

  // STAGE 4: BEST OF THE FOUR PAIRS, THE LOWER PAIR ON A TIE
  logic        valid4;
  logic [12:0] magnitude4;
  logic        negative4;
  logic [2:0]  index4;

  always_ff @(posedge gated_clk) begin
    logic [12:0] low_magnitude;
    logic        low_negative;
    logic [2:0]  low_index;
    logic [12:0] high_magnitude;
    logic        high_negative;
    logic [2:0]  high_index;
    if (magnitude3[1] > magnitude3[0]) begin
      low_magnitude = magnitude3[1];
      low_negative = negative3[1];
      low_index = {2'd1, odd3[1]};
    end else begin
      low_magnitude = magnitude3[0];
      low_negative = negative3[0];
      low_index = {2'd0, odd3[0]};
    end
    if (magnitude3[3] > magnitude3[2]) begin
      high_magnitude = magnitude3[3];
      high_negative = negative3[3];
      high_index = {2'd3, odd3[3]};
    end else begin
      high_magnitude = magnitude3[2];
      high_negative = negative3[2];
      high_index = {2'd2, odd3[2]};
    end
    if (high_magnitude > low_magnitude) begin
      magnitude4 <= high_magnitude;
      negative4 <= high_negative;
      index4 <= high_index;
    end else begin
      magnitude4 <= low_magnitude;
      negative4 <= low_negative;
      index4 <= low_index;
    end
  end

  // STAGE 5: RUNNING BEST, THE EARLIER ON A TIE
  // Results arrive in feed order, so a second pair of counters names them.
  logic [4:0]  result_mask;
  logic [1:0]  result_quarter;
  logic        result_last;
  logic [12:0] best_magnitude;
  logic        best_negative;
  logic [4:0]  best_mask;
  logic [4:0]  best_u;

  assign result_last = valid4 && (result_mask == last_mask) && (result_quarter == last_quarter);

  logic best_clk;
  logic better;

  assign better = valid4 && magnitude4 > best_magnitude;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (phase == PAD || better || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (best_clk)
  );

  // The gate opens for a better result or to clear the best before a codeword.
  always_ff @(posedge best_clk) begin
    if (phase == PAD) begin
      best_magnitude <= '0;
      best_negative <= 1'b0;
      best_mask <= '0;
      best_u <= '0;
    end else begin
      best_magnitude <= magnitude4;
      best_negative <= negative4;
      best_mask <= result_mask;
      best_u <= {result_quarter, index4};
    end
  end

  // CONTROL
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      beats <= '0;
      loaded <= 1'b0;
      feeding <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= feeding;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      if (shift) begin
        beats <= beats + 2'd1;
        if (beats == 2'd3) begin
          loaded <= 1'b1;
        end
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LOAD;
            beats <= '0;
            loaded <= 1'b0;
          end
        end
        LOAD: begin
          if (finish) begin
            phase <= good ? PAD : IDLE;
          end
        end
        PAD: begin
          if (loaded && beats == 2'd0) begin
            phase <= RUN;
            feeding <= 1'b1;
          end
        end
        RUN: begin
          if (feed_last) begin
            feeding <= 1'b0;
          end
          if (result_last) begin
            phase <= HOLD;
          end
        end
        HOLD: begin
          if (result_ready) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [4:0] mask_next;
    mask_next = (phase == PAD) ? 5'd0 : ((feeding && quarter == last_quarter) ? mask + 5'd1 : mask);
    for (int row = 0; row < 32; row++) begin
      mask_signs[row] <= ^(mask_next & BASIS[row][10:6]);
    end
    if (phase == PAD) begin
      mask <= '0;
      quarter <= '0;
      result_mask <= '0;
      result_quarter <= '0;
    end else begin
      if (feeding) begin
        quarter <= (quarter == last_quarter) ? 2'd0 : quarter + 2'd1;
        if (quarter == last_quarter) begin
          mask <= mask + 5'd1;
        end
      end
      if (valid4) begin
        result_quarter <= (result_quarter == last_quarter) ? 2'd0 : result_quarter + 2'd1;
        if (result_quarter == last_quarter) begin
          result_mask <= result_mask + 5'd1;
        end
      end
    end
  end

  // RESULT
  assign result_valid = (phase == HOLD);

  always_comb begin
    result = '0;
    result.key = key;
    result.a = payload_bits;
    result.crc_ok = 1'b1;
    result.metric = {3'd0, best_magnitude};
    result.payload = {53'd0, best_mask, best_u, best_negative};
  end

endmodule
