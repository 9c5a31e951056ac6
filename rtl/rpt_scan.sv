// Slot-end scan of a candidate table pair: decisions, reports and clearing.
module rpt_scan
  import eridanus_pkg::*;
  import cand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  unit_cfg_t    cfg,

  // START
  input  logic         start,
  input  logic         start_parity,
  input  logic [6:0]   start_slot,
  output logic         busy,
  output logic         both,                     // clearing both pairs after reset
  output logic         parity,
  output logic [6:0]   slot,                     // of the scan and of every queued table report

  // TABLE PORTS
  output logic [1:0]   request_valid,
  output logic         request_write,
  output logic         request_word1,
  output logic [7:0]   request_index,
  input  logic [127:0] read_data,                // read register shared with the updates
  input  logic         fresh,                    // it holds the scanned pair's read data

  // OUTPUT QUEUE
  input  logic         room,
  input  logic         drained,                  // no table report is left in the queue
  output logic         push,
  output report_t      report
);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    READ,
    CLEAR,
    WAIT,
    LOAD,
    MULTIPLY,
    DECIDE,
    PUSH,
    DRAIN
  } state_t;

  state_t     state;
  logic [7:0] index;
  logic [3:0] step;
  entry_f1_t  f1;
  entry_f0_t  f0;
  logic       last_index;
  logic       launch;                            // a multiply step is taken
  logic       factor_valid;
  logic       low_valid;
  logic       product_valid;
  logic       magnitude_valid;

  // The macros hold the entry until the pair is read again, and the read register takes it
  // again whenever the updates leave it, so every step that reads the entry waits for fresh.
  assign f1 = read_data;
  assign f0 = read_data;
  assign last_index = index == 8'hFF;

  // STATE MACHINE
  // Every entry is read and cleared whether or not it gives a report, so the pair is empty
  // for the slot after next. The scan ends when its reports have left the output queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      index <= 8'd0;
    end else begin
      case (state)
        INIT: begin
          index <= index + 8'd1;
          if (last_index) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            index <= 8'd0;
            state <= READ;
          end
        end
        READ: begin
          if (room) begin
            state <= CLEAR;
          end
        end
        CLEAR: state <= WAIT;
        WAIT: state <= LOAD;
        LOAD: begin
          if (fresh && !f1.key.valid) begin
            index <= index + 8'd1;
            state <= last_index ? DRAIN : READ;
          end else if (fresh) begin
            state <= f1.key.kind ? MULTIPLY : PUSH;
          end
        end
        MULTIPLY: begin
          if (step == 4'd8 && !factor_valid && !low_valid && !product_valid && !magnitude_valid) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (fresh) begin
            state <= PUSH;
          end
        end
        PUSH: begin
          if (fresh) begin
            index <= index + 8'd1;
            state <= last_index ? DRAIN : READ;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      parity <= start_parity;
      slot <= start_slot;
    end
    if (state == LOAD) begin
      step <= 4'd0;
    end else if (launch) begin
      step <= step + 4'd1;
    end
  end

  assign busy = state != IDLE;
  assign both = state == INIT;

  // TABLE REQUESTS
  always_comb begin
    request_valid = 2'b00;
    request_write = 1'b1;
    request_word1 = 1'b0;
    if (state == INIT) begin
      request_valid = 2'b11;
    end else if (state == READ && room) begin
      request_valid[parity] = 1'b1;
      request_write = 1'b0;
      request_word1 = 1'b1;
    end else if (state == CLEAR) begin
      request_valid[parity] = 1'b1;
    end
  end

  assign request_index = index;

  // FORMAT 1 DECISION
  // z = sum over antennas of data times conj(DMRS), one product a step on one multiplier:
  // step 4a + 0 adds data_i dmrs_i to Re z, 4a + 1 data_q dmrs_q, 4a + 2 adds data_q dmrs_i
  // to Im z and 4a + 3 subtracts data_i dmrs_q. A step is taken in a cycle with fresh data, and
  // its product is added three cycles later.
  function automatic logic [10:0] magnitude11(logic [10:0] value);
    return value[10] ? 11'(-value) : value;
  endfunction

  logic               magnitude_first;
  logic               antenna;
  logic signed [10:0] data_i;
  logic signed [10:0] data_q;
  logic signed [10:0] dmrs_i;
  logic signed [10:0] dmrs_q;
  logic signed [10:0] factor_data;
  logic signed [10:0] factor_dmrs;
  logic [1:0]         role_factor;
  logic signed [16:0] product_low;
  logic signed [15:0] product_high;              // bit 16 falls off the 22-bit product
  logic [1:0]         role_low;
  logic signed [21:0] product;
  logic [1:0]         role_product;
  logic signed [23:0] real_part;
  logic signed [23:0] imag_part;
  logic signed [10:0] sum_value;
  logic [10:0]        sum_magnitude;
  logic [13:0]        total;
  logic               live;

  assign launch = state == MULTIPLY && fresh && step < 4'd8;
  assign antenna = step[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      low_valid <= 1'b0;
      product_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      factor_valid <= launch;
      low_valid <= factor_valid;
      product_valid <= low_valid;
      magnitude_valid <= launch;
    end
  end

  assign data_i = antenna ? f1.data_i1 : f1.data_i0;
  assign data_q = antenna ? f1.data_q1 : f1.data_q0;
  assign dmrs_i = antenna ? f1.dmrs_i1 : f1.dmrs_i0;
  assign dmrs_q = antenna ? f1.dmrs_q1 : f1.dmrs_q0;

  // The multiplier takes two stages: the two halves of the DMRS factor, then their sum.
  always_ff @(posedge clk) begin
    factor_data <= step[0] ^ step[1] ? data_q : data_i;
    factor_dmrs <= step[0] ? dmrs_q : dmrs_i;
    role_factor <= step[1:0];
    product_low <= factor_data * $signed({1'b0, factor_dmrs[5:0]});
    product_high <= factor_data * $signed(factor_dmrs[10:6]);
    role_low <= role_factor;
    product <= 22'(product_high) * 22'sd64 + 22'(product_low);
    role_product <= role_low;
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      real_part <= '0;
      imag_part <= '0;
    end else if (product_valid) begin
      case (role_product)
        2'd0, 2'd1: real_part <= real_part + 24'(product);
        2'd2: imag_part <= imag_part + 24'(product);
        default: imag_part <= imag_part - 24'(product);
      endcase
    end
  end

  // T takes one sum a step beside the products, its magnitude in the step and the total in
  // the cycle after. The share test follows in DECIDE.
  assign sum_value = step[1] ? (step[0] ? dmrs_q : dmrs_i) : (step[0] ? data_q : data_i);

  always_ff @(posedge clk) begin
    sum_magnitude <= magnitude11(sum_value);
    magnitude_first <= step == 4'd0;
    if (magnitude_valid) begin
      total <= (magnitude_first ? 14'd0 : total) + 14'(sum_magnitude);
    end
    if (state == DECIDE) begin
      live <= {total, 4'd0} >= 18'(cfg.share) * 18'(f1.magnitude)
           && {f1.count, 1'b0} >= (cfg.lte ? 5'd7 : 5'(cfg.f1_length));
    end
  end

  logic signed [24:0] sum_part;
  logic signed [24:0] difference_part;
  logic               real_stronger;
  logic [1:0]         bits;

  assign sum_part = 25'(real_part) + 25'(imag_part);
  assign difference_part = 25'(real_part) - 25'(imag_part);

  // LTE format 1a is decided on the stronger axis, so the j of an odd n'(n_s) does not
  // turn its bit into noise. |Re z| >= |Im z| exactly when (Re z + Im z)(Re z - Im z) >= 0.
  assign real_stronger = sum_part[24] == difference_part[24] || sum_part == '0 || difference_part == '0;

  always_comb begin
    if (cfg.lte) begin
      if (cfg.two_bits) begin
        bits = {sum_part[24], difference_part[24]};
      end else if (real_stronger) begin
        bits = {1'b0, real_part[23]};
      end else begin
        bits = {1'b0, imag_part[23]};
      end
    end else if (cfg.two_bits) begin
      bits = {imag_part[23], real_part[23]};
    end else begin
      bits = {1'b0, sum_part[24]};
    end
  end

  // REPORTS
  detail_f1_t detail_f1;
  detail_f0_t detail_f0;

  always_comb begin
    detail_f1 = '0;
    detail_f1.bits = bits;
    detail_f1.occ = f1.key.occ;
    detail_f1.count = f1.count;
    detail_f1.metric = total[13] ? 11'h7FF : total[12:2];
    detail_f0.present = f0.present;
    detail_f0.second_shift = f0.second_shift;
    detail_f0.e16_second = f0.e16_second;
    detail_f0.e16_first = f0.e16_first;
  end

  always_comb begin
    report.f1 = f1.key.kind;
    report.prb = f1.key.prb;
    report.group = f1.key.group;
    report.shift = f1.key.shift;
    report.detail = f1.key.kind ? detail_f1 : detail_f0;
  end

  assign push = state == PUSH && fresh && (!f1.key.kind || live);

endmodule
