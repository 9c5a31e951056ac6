// Types and helpers shared by the candidate table and report assembler modules.
package cand_pkg;

  import eridanus_pkg::*;

  // SIZES
  localparam int QUEUE_DEPTH = 48;
  localparam int LAST_SYMBOL = 13;
  localparam int USERS = 8;                      // LTE format 2 user slots
  localparam int OUTPUT_DEPTH = 8;               // reports in the output queue
  localparam logic [6:0] F0_PAYLOAD_BITS = 7'd38;
  localparam int LEVEL_BITS = 9;                 // profile weight minus 1, 0 to 351
  localparam int BIN_BITS = 12;                  // profile bin, saturating at 4095
  localparam int REFERENCE_ENTRIES = 16;         // reference detections kept for the hop vote
  localparam int AMP_LEVEL_BITS = 8;             // antenna amplitude level, 1/32 octave
  localparam int PHASE_BITS = 5;                 // inter-antenna phase, 1/32 turn
  localparam int VOTE_WEIGHT_BITS = 10;          // one vote, at most 574
  localparam int VOTE_BITS = 14;                 // vote score, saturating

  // DETECTION CLASSES
  localparam logic [1:0] CLASS_F0 = 2'd0;
  localparam logic [1:0] CLASS_F1 = 2'd1;
  localparam logic [1:0] CLASS_F2 = 2'd2;
  localparam logic [1:0] CLASS_END = 2'd3;       // symbol end

  // UNIT CONFIGURATION
  typedef struct packed {
    logic       detect;
    logic       lte;
    logic [8:0] prbs;
    logic [3:0] f1_start;
    logic [3:0] f1_length;                       // 4 to 14
    logic [3:0] f0_start;
    logic       f0_two;
    logic       f0_on;
    logic       f1_on;
    logic       two_bits;
    logic [3:0] corr_shift;
    logic [3:0] capture_shift;
    logic [3:0] share;
    logic [5:0] f2_width;
  } unit_cfg_t;

  // QUEUED EVENT
  // The data field depends on the class: format 1 keeps {group, x3, x2, x1, x0} with four 8-bit
  // scaled correlations, format 0 keeps {group, 16'd0, e16}, LTE format 2 the upper 9 bits of
  // its four 12-bit capture values.
  typedef struct packed {
    logic [1:0]  kind;                           // CLASS_*
    logic [6:0]  slot;
    logic [3:0]  symbol;
    logic [8:0]  prb;
    logic [3:0]  shift;
    logic [36:0] data;
  } queue_entry_t;

  // CANDIDATE KEY, LOW 23 BITS OF EVERY TABLE ENTRY
  typedef struct packed {
    logic [2:0] occ;
    logic [3:0] shift;
    logic [4:0] group;
    logic [8:0] prb;
    logic       kind;                            // 0 format 0, 1 format 1
    logic       valid;
  } cand_key_t;

  // TABLE ENTRY, FORMAT 1 (word 1 is bits 127:64)
  typedef struct packed {
    logic [3:0]  count;
    logic [10:0] data_q1;
    logic [10:0] data_i1;
    logic [10:0] data_q0;
    logic [10:0] data_i0;
    logic [10:0] dmrs_q1;
    logic [10:0] dmrs_i1;
    logic [10:0] dmrs_q0;
    logic [10:0] dmrs_i0;
    logic [12:0] magnitude;                      // sum of |x| over the detections
    cand_key_t   key;
  } entry_f1_t;

  // TABLE ENTRY, FORMAT 0
  typedef struct packed {
    logic [3:0]  count;
    logic [62:0] unused;
    logic [1:0]  present;
    logic [3:0]  second_shift;
    logic [15:0] e16_second;
    logic [15:0] e16_first;
    cand_key_t   key;
  } entry_f0_t;

  // TABLE UPDATE
  // Format 1 carries x and the cover weight. Format 0 carries {position, absolute shift, e16}
  // in the low 21 bits of x.
  typedef struct packed {
    logic        parity;
    cand_key_t   key;
    logic        dmrs;
    logic [7:0]  weight_c;
    logic [7:0]  weight_s;
    logic [31:0] x;
  } token_t;

  // OUTPUT QUEUE ENTRY OF A TABLE REPORT
  // Every queued table report belongs to the slot of the scan, and the fields that follow from
  // the configuration are formed when the report leaves.
  typedef struct packed {
    logic [17:0] unused;
    logic [1:0]  bits;
    logic [2:0]  occ;
    logic [3:0]  count;
    logic [10:0] metric;
  } detail_f1_t;

  typedef struct packed {
    logic [1:0]  present;
    logic [3:0]  second_shift;
    logic [15:0] e16_second;
    logic [15:0] e16_first;
  } detail_f0_t;

  typedef struct packed {
    logic        f1;                             // format 1, else format 0
    logic [8:0]  prb;
    logic [4:0]  group;
    logic [3:0]  shift;
    logic [37:0] detail;                         // detail_f1_t or detail_f0_t
  } report_t;

  // CONFIGURATION FIELDS
  function automatic unit_cfg_t decode_cfg(cfg_t cfg);
    unit_cfg_t result;
    logic [3:0] code;
    code = cfg[CFG_CAND0][7:4];
    result.detect = cfg[CFG_CTRL][0];
    result.lte = cfg[CFG_CTRL][1];
    result.prbs = cfg[CFG_CARRIER][8:0];
    result.f1_start = cfg[CFG_CAND0][3:0];
    result.f1_length = (code > 4'd10) ? 4'd14 : 4'd4 + code;
    result.f0_start = cfg[CFG_CAND0][11:8];
    result.f0_two = cfg[CFG_CAND0][12];
    result.f0_on = cfg[CFG_CAND0][13];
    result.f1_on = cfg[CFG_CAND0][14];
    result.two_bits = cfg[CFG_CAND0][15];
    result.corr_shift = cfg[CFG_CAND0 + 1][3:0];
    result.capture_shift = cfg[CFG_CAND0 + 1][7:4];
    result.share = cfg[CFG_CAND0 + 1][11:8];
    result.f2_width = cfg[CFG_CAND0 + 2][5:0];
    return result;
  endfunction

  // SYMBOL WINDOWS
  function automatic logic in_f1_window(unit_cfg_t cfg, logic [3:0] symbol);
    return cfg.f1_on && symbol >= cfg.f1_start && 5'(symbol) < 5'(cfg.f1_start) + 5'(cfg.f1_length);
  endfunction

  function automatic logic in_f0_window(unit_cfg_t cfg, logic [3:0] symbol);
    logic [4:0] end_symbol;
    end_symbol = 5'(cfg.f0_start) + (cfg.f0_two ? 5'd2 : 5'd1);
    return cfg.f0_on && !in_f1_window(cfg, symbol) && symbol >= cfg.f0_start && 5'(symbol) < end_symbol;
  endfunction

  function automatic logic is_f2_prb(unit_cfg_t cfg, logic [8:0] prb);
    return prb < 9'(cfg.f2_width) || 10'(prb) + 10'(cfg.f2_width) >= 10'(cfg.prbs);
  endfunction

  // A symbol needs a hop estimate unless it is a reference symbol.
  function automatic logic needs_estimate(unit_cfg_t cfg, logic [3:0] symbol);
    if (cfg.lte) begin
      return symbol != 4'd0 && symbol <= 4'(LAST_SYMBOL);
    end
    return symbol <= 4'(LAST_SYMBOL)
        && ((in_f1_window(cfg, symbol) && symbol != cfg.f1_start)
            || (in_f0_window(cfg, symbol) && symbol != cfg.f0_start));
  endfunction

  // Domain 0 holds format 1 (NR) or the first LTE slot, domain 1 format 0 (NR) or LTE format 2.
  function automatic logic domain_of(unit_cfg_t cfg, logic [3:0] symbol);
    if (cfg.lte) begin
      return symbol >= 4'd7;
    end
    return !in_f1_window(cfg, symbol);
  endfunction

  // 16-BIT ENERGY: [15:11] EXPONENT, [10:0] TRUNCATED MANTISSA
  function automatic logic [15:0] energy16(logic [31:0] energy);
    logic [4:0] exponent;
    logic [31:0] shifted;
    exponent = 5'd0;
    for (int b = 11; b < 32; b++) begin
      if (energy[b]) begin
        exponent = 5'(b - 10);
      end
    end
    shifted = energy >> exponent;
    return {exponent, shifted[10:0]};
  endfunction

  // Log2 of the energy in sixteenths of an octave above 1024: the exponent and the four mantissa
  // bits below the leading one. Energies below 1024 have no leading one at bit 10, so their
  // mantissa bits are masked to keep the level monotonic.
  function automatic logic [LEVEL_BITS-1:0] energy_level(logic [15:0] e16);
    return {e16[15:11], e16[9:6] & {4{|e16[15:10]}}};
  endfunction

  // COUNTERS
  // Each bit toggles when every bit below it is set. The form maps to an AND tree per bit
  // instead of a carry chain, which is both smaller and faster here.
  function automatic logic [31:0] increment32(logic [31:0] value);
    logic [31:0] toggle;
    for (int b = 0; b < 32; b++) begin
      toggle[b] = &(value | ~((32'd1 << b) - 32'd1));
    end
    return value ^ toggle;
  endfunction

  function automatic logic [15:0] increment16(logic [15:0] value);
    logic [15:0] toggle;
    for (int b = 0; b < 16; b++) begin
      toggle[b] = &(value | ~((16'd1 << b) - 16'd1));
    end
    return value ^ toggle;
  endfunction

  // SATURATION
  function automatic logic [7:0] saturate8(logic [23:0] value);
    if ($signed(value) > 24'sd127) begin
      return 8'h7F;
    end
    if ($signed(value) < -24'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  function automatic logic [11:0] saturate12(logic [23:0] value);
    if ($signed(value) > 24'sd2047) begin
      return 12'h7FF;
    end
    if ($signed(value) < -24'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // TABLE INDEX
  function automatic logic [7:0] table_index(cand_key_t key, logic lte);
    logic [7:0] code;
    logic [7:0] reversed;
    logic [4:0] group;
    code = {key.kind, key.shift, key.occ};
    for (int b = 0; b < 8; b++) begin
      reversed[b] = code[7 - b];
    end
    group = lte ? 5'd0 : key.group;
    return key.prb[7:0] ^ reversed ^ {1'b0, group, 2'b00} ^ {7'd0, key.prb[8]};
  endfunction

  // COVER WEIGHTS
  // 64 (cos, sin) of 2 pi angle / size, rounded to nearest.
  function automatic logic [15:0] cover_weight(logic [2:0] size, logic [2:0] angle);
    logic signed [7:0] c;
    logic signed [7:0] s;
    c = 8'sd64;
    s = 8'sd0;
    case ({size, angle})
      {3'd2, 3'd1}: begin c = -8'sd64; s = 8'sd0;   end
      {3'd3, 3'd1}: begin c = -8'sd32; s = 8'sd55;  end
      {3'd3, 3'd2}: begin c = -8'sd32; s = -8'sd55; end
      {3'd4, 3'd1}: begin c = 8'sd0;   s = 8'sd64;  end
      {3'd4, 3'd2}: begin c = -8'sd64; s = 8'sd0;   end
      {3'd4, 3'd3}: begin c = 8'sd0;   s = -8'sd64; end
      {3'd5, 3'd1}: begin c = 8'sd20;  s = 8'sd61;  end
      {3'd5, 3'd2}: begin c = -8'sd52; s = 8'sd38;  end
      {3'd5, 3'd3}: begin c = -8'sd52; s = -8'sd38; end
      {3'd5, 3'd4}: begin c = 8'sd20;  s = -8'sd61; end
      {3'd6, 3'd1}: begin c = 8'sd32;  s = 8'sd55;  end
      {3'd6, 3'd2}: begin c = -8'sd32; s = 8'sd55;  end
      {3'd6, 3'd3}: begin c = -8'sd64; s = 8'sd0;   end
      {3'd6, 3'd4}: begin c = -8'sd32; s = -8'sd55; end
      {3'd6, 3'd5}: begin c = 8'sd32;  s = -8'sd55; end
      {3'd7, 3'd1}: begin c = 8'sd40;  s = 8'sd50;  end
      {3'd7, 3'd2}: begin c = -8'sd14; s = 8'sd62;  end
      {3'd7, 3'd3}: begin c = -8'sd58; s = 8'sd28;  end
      {3'd7, 3'd4}: begin c = -8'sd58; s = -8'sd28; end
      {3'd7, 3'd5}: begin c = -8'sd14; s = -8'sd62; end
      {3'd7, 3'd6}: begin c = 8'sd40;  s = -8'sd50; end
      default: begin c = 8'sd64;  s = 8'sd0;   end
    endcase
    return {c, s};
  endfunction

  // Walsh covers of length 4: phase 0 or 2 (in units of pi / 2).
  function automatic logic [2:0] walsh_angle(logic [1:0] index, logic [1:0] position);
    logic flip;
    case (index)
      2'd1: flip = position[0];
      2'd2: flip = position[1];
      2'd3: flip = position[0] ^ position[1];
      default: flip = 1'b0;
    endcase
    return flip ? 3'd2 : 3'd0;
  endfunction

  // REPORT HEADER
  function automatic logic [63:0] report_header(
    logic [3:0] kind, logic [6:0] slot, logic [3:0] symbol, logic [8:0] prb, logic [4:0] group,
    logic [3:0] shift, logic [2:0] occ, logic [3:0] symbols, logic [4:0] prbs, logic [6:0] a,
    logic valid, logic [10:0] metric);
    return {metric, valid, a, prbs, symbols, occ, shift, group, prb, symbol, slot, kind};
  endfunction

  function automatic logic [63:0] payload_mask(logic [6:0] a);
    logic [63:0] mask;
    for (int b = 0; b < 64; b++) begin
      mask[b] = 7'(b) < a;
    end
    return mask;
  endfunction

endpackage
