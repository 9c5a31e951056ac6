// Event queue between the intake and the candidate table, with the last place kept for symbol ends.
module cand_queue
  import cand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PUSH
  input  logic         push_valid,
  input  queue_entry_t push_entry,
  output logic         dropped,

  // HEAD
  output logic         head_valid,
  output queue_entry_t head_entry,
  input  logic         pop
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  // The depth need not be a power of two, so the pointers wrap at its last place.
  function automatic logic [POINTER_W-1:0] next_place(logic [POINTER_W-1:0] place);
    return (place == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : place + 1'b1;
  endfunction

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic                 room;
  logic                 accepted;

  // A detection needs two free places, so a symbol end always finds one.
  assign room = (push_entry.kind == CLASS_END) ? count < (POINTER_W + 1)'(QUEUE_DEPTH)
                                               : count < (POINTER_W + 1)'(QUEUE_DEPTH - 1);
  assign accepted = push_valid && room;
  assign dropped = push_valid && !room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accepted) begin
        write_pointer <= next_place(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_place(read_pointer);
      end
      count <= count + (POINTER_W + 1)'(accepted) - (POINTER_W + 1)'(pop);
    end
  end

  // STORAGE
  // Each place has its own clock gate, so a place costs its flops and no hold multiplexer.
  queue_entry_t storage [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_place
    logic         place_clk;
    queue_entry_t held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((accepted && write_pointer == POINTER_W'(i)) | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      held <= push_entry;
    end

    assign storage[i] = held;
  end

  assign head_valid = count != '0;

  always_comb begin
    head_entry = storage[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head_entry = storage[i];
      end
    end
  end

endmodule
