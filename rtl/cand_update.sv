// Read-modify-write of candidate table entries, with linear probing and forwarding.
module cand_update
  import cand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lte,

  // UPDATES FROM THE HEAD
  input  logic         token_valid,
  input  token_t       token,
  output logic         token_ready,

  // TABLE PORT OF THE FILLING PAIR
  output logic         request_valid,
  output logic         request_write,
  output logic         request_parity,
  output logic [7:0]   request_index,
  output logic [127:0] request_data,
  input  logic [127:0] read_data,                // shared read register, also the write data
  output logic         read_due,                 // the read register must take this update's read data
  output logic         read_parity,              // from this pair
  output logic         forward,                  // the read register keeps the entry written
  output logic         result_valid,             // the read register takes the new entry
  input  logic         cleared,                  // a scan starts, and the other pair fills next

  output logic         busy,
  output logic         drop                      // an update found the table full
);

  typedef struct packed {
    logic        parity;
    logic [7:0]  index;
    logic [7:0]  probes;
    cand_key_t   key;
    logic        dmrs;
    logic [7:0]  weight_c;
    logic [7:0]  weight_s;
    logic [31:0] x;
  } stage_t;

  // LAUNCH
  // Reads are launched on even cycles and writes land on odd ones, so a single-port macro pair
  // takes one update every two cycles. Each stage register therefore holds its update for two
  // cycles: the request stage through the read, the result stage through the write and the
  // cycle after it, from which an update that probes on is launched again.
  logic   phase;
  logic   recirculate_valid;
  logic   probe;                                 // the update finds another key and probes on
  logic   launch;
  stage_t launch_stage;
  stage_t request_stage;
  stage_t request_inverted;                      // complement, see below
  stage_t result_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign token_ready = !phase && !recirculate_valid;
  assign launch = !phase && (recirculate_valid || token_valid);

  always_comb begin
    if (recirculate_valid) begin
      launch_stage = result_stage;
      launch_stage.index = result_stage.index + 8'd1;
      launch_stage.probes = result_stage.probes + 8'd1;
    end else begin
      launch_stage.parity = token.parity;
      launch_stage.index = table_index(token.key, lte);
      launch_stage.probes = 8'd0;
      launch_stage.key = token.key;
      launch_stage.dmrs = token.dmrs;
      launch_stage.weight_c = token.weight_c;
      launch_stage.weight_s = token.weight_s;
      launch_stage.x = token.x;
    end
  end

  // PIPELINE REGISTERS
  logic request_stage_valid;
  logic read_stage_valid;
  logic result_stage_valid;
  logic request_clk;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stage_valid <= 1'b0;
      read_stage_valid <= 1'b0;
      result_stage_valid <= 1'b0;
    end else begin
      request_stage_valid <= launch;
      read_stage_valid <= request_stage_valid;
      result_stage_valid <= read_stage_valid;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (launch | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (request_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_stage_valid | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (result_clk)
  );

  // The request stage holds the complement: the flops have an inverted output only, which
  // then feeds the multipliers, the ports and the result stage without inverters.
  always_ff @(posedge request_clk) begin
    request_inverted <= ~launch_stage;
  end

  assign request_stage = ~request_inverted;

  always_ff @(posedge result_clk) begin
    result_stage <= request_stage;
  end

  // DESPREAD PRODUCTS
  // One antenna a cycle: antenna 0 in the launch cycle, antenna 1 in the next. x conj(w) takes
  // two stages: its terms with the low and with the high half of the weight, then their sum
  // without its 6 fraction bits. The two antennas' parts reach the result stage together,
  // antenna 0 one register further down. Copies of the phase and of the recirculation flag
  // select the factors, which keeps their fanout off this path.
  // The low term's bits 3:0 and the high term's top bit can't reach the kept bits of the sum,
  // so those bits are not registered.
  logic               factor_phase;
  logic               factor_recirculate;
  logic [7:0]         factor_i;
  logic [7:0]         factor_q;
  logic [7:0]         factor_c;
  logic [7:0]         factor_s;
  logic signed [9:0]  low_i;                     // x_i C[3:0] + x_q S[3:0], bits 13:4
  logic signed [11:0] high_i;                    // x_i C[7:4] + x_q S[7:4], bits 11:0
  logic signed [9:0]  low_q;                     // x_q C[3:0] - x_i S[3:0], bits 13:4
  logic signed [11:0] high_q;
  logic signed [9:0]  later_i;                   // antenna of the previous cycle
  logic signed [9:0]  later_q;
  logic signed [9:0]  earlier_i;
  logic signed [9:0]  earlier_q;
  logic [9:0]         magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_phase <= 1'b0;
      factor_recirculate <= 1'b0;
    end else begin
      factor_phase <= ~factor_phase;
      factor_recirculate <= probe && !drop;
    end
  end

  always_comb begin
    if (factor_phase) begin
      factor_i = request_stage.x[23:16];
      factor_q = request_stage.x[31:24];
      factor_c = request_stage.weight_c;
      factor_s = request_stage.weight_s;
    end else if (factor_recirculate) begin
      factor_i = result_stage.x[7:0];
      factor_q = result_stage.x[15:8];
      factor_c = result_stage.weight_c;
      factor_s = result_stage.weight_s;
    end else begin
      factor_i = token.x[7:0];
      factor_q = token.x[15:8];
      factor_c = token.weight_c;
      factor_s = token.weight_s;
    end
  end

  function automatic logic signed [12:0] times_low(logic [7:0] x, logic [7:0] weight);
    return $signed(x) * $signed({1'b0, weight[3:0]});
  endfunction

  function automatic logic signed [11:0] times_high(logic [7:0] x, logic [7:0] weight);
    return $signed(x) * $signed(weight[7:4]);
  endfunction

  function automatic logic signed [9:0] low_upper(logic signed [13:0] low);
    return low[13:4];
  endfunction

  function automatic logic signed [11:0] join_halves(logic signed [9:0] low, logic signed [11:0] high);
    return high + 12'(low);
  endfunction

  function automatic logic [7:0] absolute(logic [7:0] value);
    return value[7] ? 8'(-value) : value;
  endfunction

  always_ff @(posedge clk) begin
    low_i <= low_upper(14'(times_low(factor_i, factor_c)) + 14'(times_low(factor_q, factor_s)));
    high_i <= 12'(times_high(factor_i, factor_c)) + 12'(times_high(factor_q, factor_s));
    low_q <= low_upper(14'(times_low(factor_q, factor_c)) - 14'(times_low(factor_i, factor_s)));
    high_q <= 12'(times_high(factor_q, factor_c)) - 12'(times_high(factor_i, factor_s));
    later_i <= 10'(join_halves(low_i, high_i) >>> 2);
    later_q <= 10'(join_halves(low_q, high_q) >>> 2);
    earlier_i <= later_i;
    earlier_q <= later_q;
    magnitude <= 10'(absolute(request_stage.x[7:0])) + 10'(absolute(request_stage.x[15:8]))
               + 10'(absolute(request_stage.x[23:16])) + 10'(absolute(request_stage.x[31:24]));
  end

  // ENTRY SELECTION
  // An update still writing the same entry has left it in the read register.
  function automatic logic key_equal(cand_key_t stored, cand_key_t expected, logic any_group);
    return stored.valid && stored.kind == expected.kind && stored.prb == expected.prb
        && stored.shift == expected.shift && stored.occ == expected.occ
        && (any_group || stored.group == expected.group);
  endfunction

  logic      write;
  cand_key_t read_key;
  cand_key_t wanted;
  logic      match;
  logic      empty;

  assign wanted = result_stage.key;
  assign read_key = read_data[22:0];
  assign match = key_equal(read_key, wanted, lte);
  assign empty = !read_key.valid;
  assign read_due = read_stage_valid;
  assign read_parity = request_stage.parity;

  // The update two cycles behind reads the macros one cycle before this write reaches them.
  always_ff @(posedge clk) begin
    forward <= write && request_stage_valid && result_stage.parity == request_stage.parity
            && result_stage.index == request_stage.index;
  end

  // NEW ENTRY
  // The entry is written only when its key matches or it is empty, so the new entry is formed
  // from the valid bit alone and the key comparison decides only whether it is written.
  function automatic logic [10:0] add11(logic [10:0] sum, logic [9:0] part);
    logic signed [11:0] total;
    total = 12'($signed(sum)) + 12'($signed(part));
    if (total[11] != total[10]) begin
      return {total[11], {10{~total[11]}}};
    end
    return total[10:0];
  endfunction

  function automatic logic [10:0] update11(logic fresh, logic [10:0] sum, logic [9:0] part);
    return fresh ? 11'($signed(part)) : add11(sum, part);
  endfunction

  entry_f1_t    old_f1;
  entry_f1_t    new_f1;
  entry_f0_t    old_f0;
  entry_f0_t    new_f0;
  logic [13:0]  magnitude_sum;

  assign old_f1 = read_data;
  assign old_f0 = read_data;
  assign magnitude_sum = 14'(old_f1.magnitude) + 14'(magnitude);

  always_comb begin
    new_f1 = empty ? '0 : old_f1;
    new_f1.key = empty ? wanted : old_f1.key;
    new_f1.count = empty ? 4'd1 : (old_f1.count == 4'hF) ? 4'hF : old_f1.count + 4'd1;
    new_f1.magnitude = empty ? 13'(magnitude) : magnitude_sum[13] ? 13'h1FFF : magnitude_sum[12:0];
    if (result_stage.dmrs) begin
      new_f1.dmrs_i0 = update11(empty, old_f1.dmrs_i0, earlier_i);
      new_f1.dmrs_q0 = update11(empty, old_f1.dmrs_q0, earlier_q);
      new_f1.dmrs_i1 = update11(empty, old_f1.dmrs_i1, later_i);
      new_f1.dmrs_q1 = update11(empty, old_f1.dmrs_q1, later_q);
    end else begin
      new_f1.data_i0 = update11(empty, old_f1.data_i0, earlier_i);
      new_f1.data_q0 = update11(empty, old_f1.data_q0, earlier_q);
      new_f1.data_i1 = update11(empty, old_f1.data_i1, later_i);
      new_f1.data_q1 = update11(empty, old_f1.data_q1, later_q);
    end
  end

  always_comb begin
    new_f0 = empty ? '0 : old_f0;
    new_f0.key = empty ? wanted : old_f0.key;
    new_f0.count = empty ? 4'd1 : (old_f0.count == 4'hF) ? 4'hF : old_f0.count + 4'd1;
    if (result_stage.x[20]) begin
      new_f0.present[1] = 1'b1;
      new_f0.e16_second = result_stage.x[15:0];
      new_f0.second_shift = result_stage.x[19:16];
    end else begin
      new_f0.present[0] = 1'b1;
      new_f0.e16_first = result_stage.x[15:0];
    end
  end

  assign request_data = wanted.kind ? 128'(new_f1) : 128'(new_f0);
  assign result_valid = result_stage_valid;

  // WRITE OR PROBE ON
  // Every key lies within the longest probe distance used so far in its table, so in a full
  // table a key that is not found within that distance is absent, and the update is dropped
  // there instead of after 256 probes. The counts cover the filling pair only: a slot starts
  // filling after the scan of the slot before it has started, and the pair it fills was
  // emptied by its own scan.
  logic [8:0] occupied;
  logic [7:0] longest;
  logic       full;
  logic       insert;

  assign full = occupied[8];
  assign write = result_stage_valid && (match || empty);
  assign insert = result_stage_valid && empty;
  assign probe = result_stage_valid && !match && !empty;
  assign drop = probe && full && result_stage.probes >= longest;

  always_ff @(posedge clk) begin
    if (!rst_n || cleared) begin
      occupied <= '0;
      longest <= '0;
    end else if (insert) begin
      occupied <= occupied + 9'd1;
      if (result_stage.probes > longest) begin
        longest <= result_stage.probes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recirculate_valid <= 1'b0;
    end else begin
      recirculate_valid <= probe && !drop;
    end
  end

  // TABLE REQUESTS
  // Launches take even cycles and writes odd ones, so the phase chooses the index.
  assign request_valid = launch || write;
  assign request_write = write;
  assign request_parity = phase ? result_stage.parity : launch_stage.parity;
  assign request_index = phase ? result_stage.index : launch_stage.index;

  assign busy = request_stage_valid || read_stage_valid || result_stage_valid || recirculate_valid;

endmodule
