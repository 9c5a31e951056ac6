// NR format 2 DMRS sequence bits of the last 32 PRBs, generated along the pass-0 stream.
module soft_dmrs_ring
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] dmrs_id,               // N_ID^0

  // FIRST BEAT OF EACH PASS-0 PRB
  input  logic        prb_seen,
  input  re_tag_t     tag,

  // SHARED SERIAL MULTIPLIER AND SEQUENCE JUMP
  output logic        multiply_start,
  output logic [10:0] multiply_by,
  input  logic        multiply_done,
  input  logic [13:0] product,
  output logic        jump_request,
  output logic [30:0] jump_init,
  input  logic [30:0] jump_x1,
  input  logic [30:0] jump_x2,

  // LOOKUP
  input  re_tag_t     lookup_tag,
  output logic [7:0]  lookup_bits,           // c(8 prb) .. c(8 prb + 7)
  output logic        lookup_valid
);

  // Group g holds PRBs 4g to 4g + 3 in ring entry g mod 8. The walker writes a group a
  // cycle from group 0 up to the group of the newest pass-0 PRB.
  localparam int ENTRIES = 8;

  typedef enum logic [1:0] {
    WAIT,
    MULTIPLY,
    JUMP,
    WALK
  } state_t;

  state_t      state;
  logic        synced;
  logic        previous_synced;
  logic [6:0]  current_slot;
  logic [3:0]  current_symbol;
  logic [7:0]  written;                          // groups written for the current symbol
  logic [6:0]  target;                           // group of the newest pass-0 PRB
  logic [6:0]  previous_slot;
  logic [3:0]  previous_symbol;
  logic [7:0]  previous_written;
  logic [30:0] x1;
  logic [30:0] x2;

  // NEW SYMBOLS
  logic        new_symbol;
  logic [10:0] symbol_count;                     // N_symb^slot n_s + l + 1

  assign new_symbol = prb_seen && !(synced && tag.slot == current_slot && tag.symbol == current_symbol);
  assign symbol_count = (11'(tag.slot) << 4) - (11'(tag.slot) << 1) + 11'(tag.symbol) + 11'd1;

  // C_INIT (TS 38.211 CLAUSE 6.4.1.3.2.1)
  // Only the product modulo 2^14 survives the factor 2^17 modulo 2^31.
  assign multiply_start = new_symbol;
  assign multiply_by = symbol_count;
  assign jump_request = (state == JUMP);
  assign jump_init = {product, dmrs_id, 1'b0};

  // WALK
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic [31:0] group_bits;
  logic        write_group;

  soft_gold_step #(
    .STEPS (32)
  ) u_step (
    .x1      (x1),
    .x2      (x2),
    .x1_next (x1_next),
    .x2_next (x2_next),
    .bits    (group_bits)
  );

  assign write_group = (state == WALK) && !new_symbol && ({1'b0, target} >= written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      synced <= 1'b0;
      previous_synced <= 1'b0;
    end else begin
      if (new_symbol) begin
        state <= MULTIPLY;
        synced <= 1'b1;
        previous_synced <= synced;
      end else begin
        case (state)
          MULTIPLY: begin
            if (multiply_done) begin
              state <= JUMP;
            end
          end
          JUMP: begin
            state <= WALK;
          end
          default: begin
            state <= state;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_symbol) begin
      previous_slot <= current_slot;
      previous_symbol <= current_symbol;
      previous_written <= written;
      current_slot <= tag.slot;
      current_symbol <= tag.symbol;
      target <= tag.prb[8:2];
      written <= '0;
    end else begin
      if (prb_seen && tag.prb[8:2] > target) begin
        target <= tag.prb[8:2];
      end
      if (write_group) begin
        written <= written + 8'd1;
      end
    end
  end

  // The walker state and each ring entry sit behind their own clock gates.
  logic walk_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (state == JUMP || write_group || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    x1 <= (state == JUMP) ? jump_x1 : x1_next;
    x2 <= (state == JUMP) ? jump_x2 : x2_next;
  end

  // RING
  logic [31:0]              ring [ENTRIES];
  logic [ENTRIES-1:0]       entry_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_group && written[2:0] == 3'(e)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (entry_clk[e])
    );

    logic [31:0] bits;

    always_ff @(posedge entry_clk[e]) begin
      bits <= group_bits;
    end

    assign ring[e] = bits;
  end

  // LOOKUP
  // An entry is good when its group was written for the PRB's symbol and no later group
  // has taken its place since. For the previous symbol that also means the current
  // symbol's walk has not come round to the entry yet.
  logic [6:0] group;
  logic [7:0] current_distance;
  logic [7:0] previous_distance;
  logic       current_good;
  logic       previous_good;

  assign group = lookup_tag.prb[8:2];
  assign lookup_bits = ring[group[2:0]][8 * lookup_tag.prb[1:0] +: 8];
  assign current_distance = written - {1'b0, group};
  assign previous_distance = previous_written - {1'b0, group};
  assign current_good = synced && lookup_tag.slot == current_slot && lookup_tag.symbol == current_symbol
                        && current_distance != '0 && current_distance <= 8'(ENTRIES);
  assign previous_good = previous_synced && lookup_tag.slot == previous_slot
                         && lookup_tag.symbol == previous_symbol
                         && previous_distance != '0 && previous_distance <= 8'(ENTRIES)
                         && written <= {5'd0, group[2:0]};
  assign lookup_valid = current_good || previous_good;

endmodule
