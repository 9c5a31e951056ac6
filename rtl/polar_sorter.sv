// Keeps the eight best candidates of an information bit, one candidate a cycle.
module polar_sorter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,                 // a new information bit starts
  input  logic            feed,                  // the inputs below offer one child of a path
  input  logic            feed_other,            // 0: the hard decision, 1: the other bit
  input  logic [2:0]      feed_slot,
  input  logic [15:0]     metric,
  input  logic            llr_sign,
  input  logic [5:0]      llr_magnitude,
  output logic [7:0]      entry_valid,
  output logic [7:0][2:0] entry_slot,
  output logic [7:0]      entry_bit
);

  // Candidates are ordered by {metric, slot, other child}. They arrive in ascending slot
  // order, the hard decision first, so a new candidate goes behind every entry of equal
  // metric and only the metrics need comparing. The order of arrival stands in for the
  // other child, so the key holds only metric and slot.
  typedef struct packed {
    logic [15:0] metric;
    logic [2:0]  slot;
  } key_t;

  // FEED REGISTERS
  // The offered path is registered first, so the state bus and the penalty add sit in
  // separate cycles.
  logic        offer_valid;
  logic        offer_other;
  logic [2:0]  offer_slot;
  logic [15:0] offer_metric;
  logic        offer_hard;
  logic [5:0]  offer_magnitude;
  logic        candidate_valid;
  key_t        candidate;
  logic        candidate_bit;
  logic [16:0] penalised;

  assign penalised = {1'b0, offer_metric} + 17'(offer_magnitude);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      offer_valid <= feed;
      candidate_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (feed) begin
      offer_other <= feed_other;
      offer_slot <= feed_slot;
      offer_metric <= metric;
      offer_hard <= llr_sign && llr_magnitude != 6'd0;
      offer_magnitude <= llr_magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      candidate.metric <= !offer_other ? offer_metric : (penalised[16] ? 16'hffff : penalised[15:0]);
      candidate.slot <= offer_slot;
      candidate_bit <= offer_hard ^ offer_other;
    end
  end

  // INSERTION
  key_t [7:0] entry_key;
  logic [7:0] goes_before;                       // the candidate goes before entry k

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      goes_before[k] = !entry_valid[k] || candidate.metric < entry_key[k].metric;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (candidate_valid) begin
      entry_valid <= {entry_valid[6:0], 1'b1} | entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      if (goes_before[0]) begin
        entry_key[0] <= candidate;
        entry_bit[0] <= candidate_bit;
      end
      for (int k = 1; k < 8; k++) begin
        if (goes_before[k] && !goes_before[k - 1]) begin
          entry_key[k] <= candidate;
          entry_bit[k] <= candidate_bit;
        end else if (goes_before[k]) begin
          entry_key[k] <= entry_key[k - 1];
          entry_bit[k] <= entry_bit[k - 1];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry_slot[k] = entry_key[k].slot;
    end
  end

endmodule
