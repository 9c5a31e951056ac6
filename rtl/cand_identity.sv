// Hopping identity search that settles the hops of symbols whose estimate is tied.
module cand_identity
  import cand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  unit_cfg_t    cfg,

  // EVENTS IN INTAKE ORDER
  input  logic         slot_change,
  input  logic [6:0]   slot,
  input  logic         launch,                   // the estimate engine takes a symbol end
  input  logic [3:0]   launch_symbol,
  input  logic         last_end,                 // symbol end of LAST_SYMBOL
  input  logic         finish,                   // the engine's last score

  // TIE MASK OF THE FINISHED ESTIMATE
  input  logic         fill,
  input  logic [11:0]  fill_mask,
  input  logic         fill_voted,               // the mask comes from votes, else from profiles
  output logic         fill_tracked,             // the estimate is an item of the search

  // QUEUE HEAD
  input  logic         clear,
  input  logic [3:0]   clear_symbol,

  // SETTLED HOPS
  output logic [LAST_SYMBOL:0] settle,           // the hop becomes ready
  output logic [LAST_SYMBOL:0] rewrite,          // with settled_hop, else with its own estimate
  output logic [3:0]   settled_hop [LAST_SYMBOL + 1],
  output logic         busy
);

  localparam int SYMBOLS = LAST_SYMBOL + 1;
  localparam int ITEMS = 4;
  localparam int ITEM_BITS = $clog2(ITEMS);
  localparam int ID_BITS = 10;                   // NR identities 0 to 1023
  localparam int STATE_BITS = 31;
  localparam int STEP = 28;                      // sequence positions a basis cycle
  localparam int WINDOW = 8 * SYMBOLS;           // sequence bits of one slot

  typedef logic [STATE_BITS-1:0] state_t;
  typedef logic [WINDOW-1:0] window_t;

  // SEQUENCE
  // x1 and the x2 of c_init = 2^b at position 1600, which is c(0). Bit i holds x(1600 + i).
  localparam state_t X1_START = 31'h5E485840;
  localparam logic [ID_BITS-1:0][STATE_BITS-1:0] BASIS_START = {
    31'h7FC1C1C2, 31'h7FE0E0E1, 31'h7FF07070, 31'h3FF83838, 31'h5FFC1C1C,
    31'h2FFE0E0E, 31'h57FF0707, 31'h53BBCF03, 31'h1199AB01, 31'h70889900
  };

  // The window holds the 31 bits of a state and the 81 that the recursion gives after them.
  function automatic window_t expand(state_t state, logic four_taps);
    window_t bits;
    bits[STATE_BITS-1:0] = state;
    for (int n = STATE_BITS; n < WINDOW; n++) begin
      if (four_taps) begin
        bits[n] = bits[n - 31] ^ bits[n - 30] ^ bits[n - 29] ^ bits[n - 28];
      end else begin
        bits[n] = bits[n - 31] ^ bits[n - 28];
      end
    end
    return bits;
  endfunction

  function automatic state_t advance(state_t state, logic four_taps);
    window_t bits;
    bits = expand(state, four_taps);
    return bits[STEP +: STATE_BITS];
  endfunction

  // RESIDUES
  // A hop is carried as its residues modulo 3 and modulo 4, so that its sums and differences
  // modulo 12 have no carry between the two parts.
  typedef struct packed {
    logic [1:0] three;
    logic [1:0] four;
  } residue_t;

  function automatic logic [1:0] add3(logic [1:0] a, logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  function automatic logic [1:0] negate3(logic [1:0] a);
    return (a == 2'd0) ? 2'd0 : 2'd3 - a;
  endfunction

  // Four to the power of m is 1 modulo 3, so a byte's residue is that of the sum of its
  // four 2-bit digits.
  function automatic residue_t residue(logic [7:0] value);
    logic [1:0] digit [4];
    residue_t   result;
    for (int m = 0; m < 4; m++) begin
      digit[m] = (value[2 * m +: 2] == 2'd3) ? 2'd0 : value[2 * m +: 2];
    end
    result.three = add3(add3(digit[0], digit[1]), add3(digit[2], digit[3]));
    result.four = value[1:0];
    return result;
  endfunction

  function automatic residue_t difference(residue_t a, residue_t b);
    residue_t result;
    result.three = add3(a.three, negate3(b.three));
    result.four = a.four - b.four;
    return result;
  endfunction

  // a + b + 11, the hop that the reflection of the second LTE slot predicts
  function automatic residue_t reflection(residue_t a, residue_t b);
    residue_t result;
    result.three = add3(add3(a.three, b.three), 2'd2);
    result.four = a.four + b.four + 2'd3;
    return result;
  endfunction

  function automatic logic [11:0] one_hot(residue_t a);
    logic [11:0] result;
    for (int k = 0; k < 12; k++) begin
      result[k] = a.three == 2'(k % 3) && a.four == 2'(k % 4);
    end
    return result;
  endfunction

  function automatic logic [3:0] hop_of(residue_t a);
    logic [3:0] result;
    result = 4'd0;
    for (int k = 0; k < 12; k++) begin
      if (a.three == 2'(k % 3) && a.four == 2'(k % 4)) begin
        result = 4'(k);
      end
    end
    return result;
  endfunction

  function automatic logic single(logic [11:0] mask);
    return (mask & (mask - 12'd1)) == '0;
  endfunction

  // Information of a mask of n hops in eighths of a bit, floor(8 log2(12 / n)). Agreement
  // decides only once the slot's evidence holds 20 bits, so that hops which fit no cell's
  // identity are seldom taken for one.
  localparam logic [8:0] DECIDING_INFORMATION = 9'd160;

  function automatic logic [4:0] information_of(logic [11:0] mask);
    logic [3:0] hops;
    hops = '0;
    for (int k = 0; k < 12; k++) begin
      hops = hops + 4'(mask[k]);
    end
    case (hops)
      4'd1: return 5'd28;
      4'd2: return 5'd20;
      4'd3: return 5'd16;
      4'd4: return 5'd12;
      4'd5: return 5'd10;
      4'd6: return 5'd8;
      4'd7: return 5'd6;
      4'd8: return 5'd4;
      4'd9: return 5'd3;
      4'd10: return 5'd2;
      4'd11: return 5'd1;
      default: return 5'd0;
    endcase
  endfunction

  // ITEMS
  // Each event gives at most one item: a new slot first, then the estimate that the event
  // launched, then the close of the slot at its last symbol. A launch that finds every place
  // taken gets no item and its symbol keeps its own estimate. A new slot or a last symbol that
  // finds every place taken gives the search up: every tied symbol keeps its own estimate and
  // the item restarts the slot.
  typedef struct packed {
    logic        new_slot;                       // settle the pending symbols, then start the slot
    logic [6:0]  slot;
    logic        evidence;                       // then take the tie mask of the symbol
    logic [3:0]  symbol;
    logic        filled;
    logic [11:0] mask;
    logic        tied;                           // more than one hop in the mask
    logic [4:0]  information;
    logic        finalize;                       // then settle the pending symbols
  } item_t;

  item_t                items [ITEMS];
  item_t                head;
  logic [ITEM_BITS-1:0] write_pointer;
  logic [ITEM_BITS-1:0] read_pointer;
  logic [ITEM_BITS-1:0] push_index;
  logic [ITEM_BITS:0]   count;
  logic                 full;
  logic                 flush;
  logic                 take_launch;
  logic                 push;
  logic                 pop;

  // The events are registered first, which keeps the intake's decode off the item queue.
  logic       opening;
  logic [6:0] event_slot;
  logic       started;
  logic [3:0] started_symbol;
  logic       closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opening <= 1'b0;
      started <= 1'b0;
      closing <= 1'b0;
    end else begin
      opening <= slot_change;
      started <= launch;
      closing <= last_end;
    end
  end

  always_ff @(posedge clk) begin
    event_slot <= slot;
    started_symbol <= launch_symbol;
  end

  assign full = count == (ITEM_BITS + 1)'(ITEMS);
  assign flush = full && (opening || closing);
  assign take_launch = started && (!full || flush);
  assign push = opening || closing || take_launch;
  assign push_index = flush ? '0 : write_pointer;
  assign head = items[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= ITEM_BITS'(1);
      read_pointer <= '0;
      count <= (ITEM_BITS + 1)'(1);
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (ITEM_BITS + 1)'(push) - (ITEM_BITS + 1)'(pop);
    end
  end

  // ESTIMATES IN FLIGHT
  // One estimate runs in the engine and one may be in the tie stages behind it.
  logic                 engine_live;
  logic                 tie_live;
  logic [ITEM_BITS-1:0] engine_index;
  logic [ITEM_BITS-1:0] tie_index;
  logic [3:0]           fill_symbol;
  logic                 fill_tied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_live <= 1'b0;
      tie_live <= 1'b0;
    end else begin
      if (finish) begin
        tie_live <= engine_live;
        engine_live <= 1'b0;
      end
      if (fill || flush) begin
        tie_live <= 1'b0;
      end
      if (flush) begin
        engine_live <= 1'b0;
      end
      if (started) begin
        engine_live <= take_launch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      engine_index <= push_index;
    end
    if (finish) begin
      tie_index <= engine_index;
    end
  end

  assign fill_tracked = tie_live && !flush;
  assign fill_symbol = items[tie_index].symbol;
  assign fill_tied = fill && fill_tracked && !single(fill_mask);

  // Only a vote is evidence. A profile's estimate can come from detections of another group
  // that two users of one group make together in some symbols, so its item keeps a full mask
  // and constrains no identity, though its symbol may wait for them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ITEMS; i++) begin
      if (push && push_index == ITEM_BITS'(i)) begin
        items[i].new_slot <= opening || flush;
        items[i].slot <= event_slot;
        items[i].evidence <= take_launch;
        items[i].symbol <= started_symbol;
        items[i].filled <= 1'b0;
        items[i].finalize <= closing;
      end
      if (fill && fill_tracked && tie_index == ITEM_BITS'(i)) begin
        items[i].filled <= 1'b1;
        items[i].mask <= fill_voted ? fill_mask : 12'hFFF;
        items[i].tied <= !single(fill_mask);
        items[i].information <= fill_voted ? information_of(fill_mask) : 5'd0;
      end
    end
  end

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    SLOT,
    BASIS,
    EVIDENCE,
    PASS,
    RESOLVE,
    CLOSE
  } step_t;

  step_t              step;
  logic [8:0]         basis_steps;
  logic               pass_start;
  logic               pass_done;
  logic               store;
  logic [SYMBOLS-1:0] pending;                   // evidence taken, hop not settled
  logic [SYMBOLS-1:0] waiting;                   // tie mask filled, hop not settled
  logic [SYMBOLS-1:0] stored_tie;
  logic [SYMBOLS-1:0] filled_tie;
  logic [SYMBOLS-1:0] cleared;
  logic               walking;
  logic               stage1_valid;
  logic               stage2_valid;
  logic               stage3_valid;
  logic               stage4_valid;

  assign store = step == EVIDENCE && head.evidence && head.filled;
  assign pass_start = store && (pending != '0 || head.tied);
  assign pass_done = step == PASS && !walking && !stage1_valid && !stage2_valid && !stage3_valid && !stage4_valid;
  assign pop = step == CLOSE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
    end else if (flush) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (count != '0) begin
            step <= head.new_slot ? SLOT : EVIDENCE;
          end
        end

        SLOT: begin
          step <= BASIS;
        end

        BASIS: begin
          if (basis_steps == '0) begin
            step <= EVIDENCE;
          end
        end

        EVIDENCE: begin
          if (!head.evidence) begin
            step <= CLOSE;
          end else if (head.filled) begin
            step <= pass_start ? PASS : CLOSE;
          end
        end

        PASS: begin
          if (pass_done) begin
            step <= RESOLVE;
          end
        end

        RESOLVE: begin
          step <= CLOSE;
        end

        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // PENDING SYMBOLS
  for (genvar s = 0; s < SYMBOLS; s++) begin : g_symbol_flags
    assign stored_tie[s] = store && head.tied && head.symbol == 4'(s);
    assign filled_tie[s] = fill_tied && fill_symbol == 4'(s);
    assign cleared[s] = clear && clear_symbol == 4'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      waiting <= '0;
    end else begin
      pending <= (pending | (flush ? '0 : stored_tie)) & ~settle & ~cleared;
      waiting <= (waiting | filled_tie) & ~settle & ~cleared;
    end
  end

  // BASIS
  // A new slot takes the states at position 1600 and steps them 4 t times by 28, which brings
  // them to 1600 + 112 t. They then hold through the slot's passes.
  logic   basis_clk;
  logic   basis_load;
  logic   basis_step;
  logic   loading;
  state_t x1_state;
  state_t basis [ID_BITS];

  assign basis_load = step == SLOT;
  assign basis_step = step == BASIS && basis_steps != '0;

  // A copy of the SLOT step that drives only the selects of the 341 state bits.
  always_ff @(posedge clk) begin
    loading <= step == IDLE && count != '0 && head.new_slot && !flush;
  end

  clock_gate u_basis_gate (
    .clk         (clk),
    .enable      (basis_load | basis_step | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (basis_clk)
  );

  always_ff @(posedge basis_clk) begin
    x1_state <= loading ? X1_START : advance(x1_state, 1'b0);
    for (int b = 0; b < ID_BITS; b++) begin
      basis[b] <= loading ? BASIS_START[b] : advance(basis[b], 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      basis_steps <= {head.slot, 2'b00};
    end else if (basis_step) begin
      basis_steps <= basis_steps - 1'b1;
    end
  end

  // EVIDENCE
  // Symbols without evidence keep a full mask, so they never make an identity inconsistent.
  // The masks are one packed vector: each symbol's has a clock gate of its own, and an
  // unpacked array written under several clocks reads as a memory that the sign-off's
  // reading of the RTL cannot map.
  logic [SYMBOLS-1:0][11:0] mask;
  logic [8:0]  information;
  logic        informed;

  always_ff @(posedge clk) begin
    if (basis_load) begin
      information <= '0;
    end else if (store) begin
      information <= information + 9'(head.information);
    end
  end

  assign informed = information >= DECIDING_INFORMATION;

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_mask
    logic mask_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (basis_load | (store && head.symbol == 4'(s)) | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask[s] <= basis_load ? 12'hFFF : head.mask;
    end
  end

  // Domain of each symbol and the reference symbol of each domain, registered from the
  // configuration so that its decode stays off the pass stages.
  logic [SYMBOLS-1:0] domains;
  logic [SYMBOLS-1:0] reflected;
  logic [3:0]         reference_symbol [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      domains[s] <= domain_of(cfg, 4'(s));
      reflected[s] <= cfg.lte && domain_of(cfg, 4'(s));
    end
    reference_symbol[0] <= cfg.lte ? 4'd0 : cfg.f1_start;
    reference_symbol[1] <= cfg.lte ? 4'd0 : cfg.f0_start;
  end

  // WALK
  // Identities go in Gray code order, so each step flips one bit of the identity and adds
  // one basis state. An LTE pass walks the 512 identities below 512 and skips 504 to 511.
  logic [ID_BITS-1:0] walk_index;
  logic [ID_BITS-1:0] walk_gray;
  logic [ID_BITS-1:0] walk_flip;
  logic               walk_last;
  logic               walk_excluded;
  state_t             walk_state;
  state_t             walk_change;

  assign walk_gray = walk_index ^ (walk_index >> 1);
  assign walk_last = walk_index == (cfg.lte ? ID_BITS'(511) : ID_BITS'(1023));
  assign walk_excluded = cfg.lte && &walk_gray[8:3];

  // The step after index i flips the identity bit whose place is the number of trailing ones of i.
  always_comb begin
    walk_change = '0;
    for (int b = 0; b < ID_BITS; b++) begin
      walk_flip[b] = !walk_index[b] && &(walk_index | ~((ID_BITS'(1) << b) - ID_BITS'(1)));
      walk_change = walk_change | (basis[b] & {STATE_BITS{walk_flip[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      walking <= 1'b0;
    end else if (pass_start) begin
      walking <= 1'b1;
    end else if (walk_last) begin
      walking <= 1'b0;
    end
  end

  // The walk rests at identity 0 outside a pass, so a pass starts there.
  always_ff @(posedge clk) begin
    if (step != PASS) begin
      walk_index <= '0;
      walk_state <= '0;
    end else if (walking) begin
      walk_index <= walk_index + 1'b1;
      walk_state <= walk_state ^ walk_change;
    end
  end

  // STAGE 1: SEQUENCE OF THE IDENTITY
  window_t window;
  logic    stage1_excluded;

  always_ff @(posedge clk) begin
    window <= expand(x1_state, 1'b0) ^ expand(walk_state, 1'b1);
    stage1_excluded <= walk_excluded;
  end

  // STAGE 2: CYCLIC SHIFT OF EACH SYMBOL AND THE REFERENCES
  residue_t shift [SYMBOLS];
  residue_t shift2 [SYMBOLS];
  residue_t reference2 [2];
  logic     stage2_excluded;

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      shift[s] = residue(window[8 * s +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    shift2 <= shift;
    for (int d = 0; d < 2; d++) begin
      reference2[d] <= shift[0];
      for (int s = 1; s < SYMBOLS; s++) begin
        if (reference_symbol[d] == 4'(s)) begin
          reference2[d] <= shift[s];
        end
      end
    end
    stage2_excluded <= stage1_excluded;
  end

  // STAGE 3: PREDICTED HOPS
  residue_t predicted3 [SYMBOLS];
  logic     stage3_excluded;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      predicted3[s] <= reflected[s] ? reflection(shift2[s], shift2[0])
                                    : difference(shift2[s], reference2[domains[s]]);
    end
    stage3_excluded <= stage2_excluded;
  end

  // STAGE 4: CONSISTENCY WITH THE EVIDENCE
  logic [SYMBOLS-1:0] agrees;
  residue_t           predicted4 [SYMBOLS];
  logic               consistent;

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      agrees[s] = |(mask[s] & one_hot(predicted3[s]));
    end
  end

  always_ff @(posedge clk) begin
    predicted4 <= predicted3;
    consistent <= stage3_valid && !stage3_excluded && &agrees;
  end

  // STAGE 5: PREDICTIONS OF THE CONSISTENT IDENTITIES
  // The first consistent identity sets each symbol's value, and any later one that predicts
  // another value marks the symbol as undecided.
  logic               found;
  residue_t           value [SYMBOLS];
  logic [SYMBOLS-1:0] differs;

  always_ff @(posedge clk) begin
    if (step == EVIDENCE) begin
      found <= 1'b0;
      differs <= '0;
    end else if (stage4_valid && consistent) begin
      found <= 1'b1;
      for (int s = 0; s < SYMBOLS; s++) begin
        if (found && predicted4[s] != value[s]) begin
          differs[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid && consistent && !found) begin
      value <= predicted4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= walking;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // SETTLED HOPS
  // Without a consistent identity a pending symbol keeps its own estimate. With enough
  // evidence and every consistent identity predicting one value it takes that value.
  logic [SYMBOLS-1:0] agreed;

  assign agreed = (found && informed) ? pending & ~differs : '0;

  always_comb begin
    settle = '0;
    rewrite = '0;
    if (flush) begin
      settle = waiting;
    end else if (step == SLOT || (step == CLOSE && head.finalize)) begin
      settle = pending;
    end else if (step == RESOLVE) begin
      settle = found ? agreed : pending;
      rewrite = agreed;
    end
  end

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      settled_hop[s] = hop_of(value[s]);
    end
  end

  assign busy = count != '0 || opening || started || closing;

endmodule
