// Detector event intake: classification, scaling and profile weight ahead of the queue.
module cand_intake
  import eridanus_pkg::*;
  import cand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  unit_cfg_t    cfg,

  // DETECTOR EVENTS
  input  logic         event_valid,
  input  det_event_t   event_data,

  // CLASSIFIED EVENT
  output logic         seen_valid,               // any event
  output logic         slot_change,              // an event of another slot than the one before
  output logic         entry_valid,              // a symbol end or a kept detection
  output queue_entry_t entry,                    // also for every other event
  output logic [LEVEL_BITS-1:0] entry_level,     // profile weight minus 1
  output logic [11:0]  entry_bin,                // the shift, one-hot
  output logic         estimate,                 // a symbol end that needs a hop estimate
  output logic         domain,                   // and its domain
  output logic [4:0]   entry_group,
  output logic [8:0]   entry_listed_prb,         // PRB of the first LTE slot
  output logic [7:0]   entry_part [4]            // ant0 I, ant0 Q, ant1 I, ant1 Q
);

  // CLASSIFICATION
  // The detector registers its event bus, so events are classified as they arrive.
  logic         keep;
  logic [1:0]   kind;
  logic [15:0]  e16;
  queue_entry_t next_entry;

  assign e16 = energy16(event_data.energy);

  always_comb begin
    keep = 1'b0;
    kind = CLASS_F1;
    if (event_data.kind == EVENT_SYMBOL_END) begin
      keep = 1'b1;
      kind = CLASS_END;
    end else if (event_data.kind == EVENT_DETECTION && event_data.tag.symbol <= 4'(LAST_SYMBOL)) begin
      if (cfg.lte) begin
        if (is_f2_prb(cfg, event_data.tag.prb)) begin
          keep = 1'b1;
          kind = CLASS_F2;
        end else if (event_data.tag.symbol <= 4'd6 && cfg.f1_on) begin
          keep = 1'b1;
        end
      end else if (in_f1_window(cfg, event_data.tag.symbol)) begin
        keep = 1'b1;
      end else if (in_f0_window(cfg, event_data.tag.symbol)) begin
        keep = 1'b1;
        kind = CLASS_F0;
      end
    end
  end

  // One shifter per component serves both scalings: the capture shift for LTE format 2, the
  // correlation shift otherwise. A capture value keeps the upper 9 of its 12 bits.
  function automatic logic [8:0] capture9(logic [23:0] value);
    logic [11:0] full;
    full = saturate12(value);
    return full[11:3];
  endfunction

  logic [3:0]  shift_amount;
  logic [23:0] shifted [4];

  assign shift_amount = (kind == CLASS_F2) ? cfg.capture_shift : cfg.corr_shift;
  assign shifted[0] = $signed(event_data.ant0_i) >>> shift_amount;
  assign shifted[1] = $signed(event_data.ant0_q) >>> shift_amount;
  assign shifted[2] = $signed(event_data.ant1_i) >>> shift_amount;
  assign shifted[3] = $signed(event_data.ant1_q) >>> shift_amount;

  always_comb begin
    next_entry.kind = kind;
    next_entry.slot = event_data.tag.slot;
    next_entry.symbol = event_data.tag.symbol;
    next_entry.prb = event_data.tag.prb;
    next_entry.shift = event_data.shift;
    if (kind == CLASS_F2) begin
      next_entry.data = {1'b0, capture9(shifted[3]), capture9(shifted[2]), capture9(shifted[1]),
                         capture9(shifted[0])};
    end else if (kind == CLASS_F0) begin
      next_entry.data = {event_data.group, 16'd0, e16};
    end else begin
      next_entry.data = {event_data.group, saturate8(shifted[3]), saturate8(shifted[2]),
                         saturate8(shifted[1]), saturate8(shifted[0])};
    end
  end

  // SLOT TRACKING
  logic       tail_seen;
  logic [6:0] tail_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_seen <= 1'b0;
    end else if (event_valid) begin
      tail_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      tail_slot <= event_data.tag.slot;
    end
  end

  // CLASSIFIED REGISTER
  // The entry is taken on every cycle and only read with its valid bits. It holds the
  // complement, so that the flops' inverted outputs feed the queue places without inverters.
  // The profiles take the shift as a one-hot copy of their own.
  queue_entry_t entry_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      slot_change <= 1'b0;
      entry_valid <= 1'b0;
      estimate <= 1'b0;
    end else begin
      seen_valid <= event_valid;
      slot_change <= event_valid && (!tail_seen || event_data.tag.slot != tail_slot);
      entry_valid <= event_valid && keep;
      estimate <= event_valid && kind == CLASS_END && needs_estimate(cfg, event_data.tag.symbol);
    end
  end

  always_ff @(posedge clk) begin
    entry_inverted <= ~next_entry;
    entry_bin <= 12'(1) << event_data.shift;
    entry_level <= energy_level(e16);
    domain <= domain_of(cfg, event_data.tag.symbol);
  end

  // SIGNATURE PARTS
  // The hop vote reads the values that the class keeps: 8 bits of a capture value, the
  // scaled correlation otherwise.
  always_ff @(posedge clk) begin
    entry_group <= event_data.group;
    entry_listed_prb <= (cfg.lte && kind == CLASS_F2 && event_data.tag.symbol >= 4'd7)
                        ? cfg.prbs - 9'd1 - event_data.tag.prb : event_data.tag.prb;
    for (int p = 0; p < 4; p++) begin
      logic [8:0] captured;
      captured = capture9(shifted[p]);
      entry_part[p] <= (kind == CLASS_F2) ? captured[8:1] : saturate8(shifted[p]);
    end
  end

  assign entry = ~entry_inverted;

endmodule
