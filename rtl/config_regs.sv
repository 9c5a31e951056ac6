// Configuration, status and error registers, reached from the ring node by a level handshake.
module config_regs
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                     // synchronized core reset, synchronous
  input  logic        scan_en,

  // REQUEST FROM THE RING NODE, HELD WHILE REQUEST IS HIGH
  input  logic        request,                   // synchronized
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,

  // ANSWER TO THE RING NODE, HELD WHILE ACKNOWLEDGE IS HIGH
  output logic        acknowledge,
  output logic [1:0]  answer_status,
  output logic [31:0] answer_data,

  // REGISTERS
  output cfg_t        cfg,
  input  status_t     status,
  input  logic [31:0] error_pulses
);

  // DEFAULTS AT CORE RESET
  localparam cfg_t CFG_DEFAULT = '{
    0:  32'h0000_0000,                           // CFG_CTRL: detection off, NR carrier
    1:  32'h0000_0111,                           // CFG_CARRIER: 273 PRBs, PUCCH region from PRB 0
    2:  32'h0000_0110,                           // CFG_REGION: PUCCH region up to PRB 272
    3:  32'h0000_0000,                           // CFG_DETECT0
    4:  32'h0000_0000,
    5:  32'h0000_0000,
    6:  32'h0000_0000,
    7:  32'h0000_7C80,                           // CFG_CAND0: formats 0 and 1 on, format 1 from symbol 0 for 12
    8:  32'h0000_046A,                           // table and capture scaling, cover share
    9:  32'h0000_0002,                           // LTE format 2 band of 2 PRBs at each edge
    10: 32'h0000_0000,                           // CFG_DEMAP0
    11: 32'h0000_E80B,                           // format 2 payload of 11 bits, estimate and LLR shifts
    12: 32'h0000_0000,
    13: 32'h0000_0000,                           // CFG_DECODE0: no slots kept, LLR time-out of 2^21 cycles
    14: 32'h0000_0000,
    15: 32'h0000_0000
  };

  localparam logic [31:0] IDENTITY = 32'h4552_4931;           // "ERI1"

  // WORD ADDRESSES
  localparam int WORD_ERRORS = CFG_WORDS + STATUS_WORDS;      // 0x20, identity at 0x21
  localparam int WORDS = WORD_ERRORS + 2;

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_IN_RESET = 2'b01;
  localparam logic [1:0] STATUS_UNMAPPED = 2'b11;

  // CAPTURE
  // The held request is stable from a ring cycle before request rises until acknowledge has
  // been seen, so it is taken without further synchronization.
  logic        start;
  logic        decode_step;
  logic        answer_step;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;

  assign start = request & ~acknowledge & ~decode_step & ~answer_step;

  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= request_write;
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_step <= 1'b0;
      answer_step <= 1'b0;
    end else begin
      decode_step <= start;
      answer_step <= decode_step;
    end
  end

  // DECODE
  logic [WORDS-1:0] select;
  logic             mapped;
  logic             readable;
  logic             writable;

  assign readable = address_q < 8'(WORDS);
  assign writable = (address_q < 8'(CFG_WORDS)) | (address_q == 8'(WORD_ERRORS));

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      select[i] <= (address_q == 8'(i));
    end
    mapped <= write_q ? writable : readable;
  end

  // REGISTER WRITES
  logic [31:0] errors;
  logic [31:0] clear;

  // Each word has a clock gate of its own, open only for its write and in reset, because
  // the words change a few times a run and would otherwise take the clock in every cycle.
  for (genvar i = 0; i < CFG_WORDS; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((answer_step & write_q & select[i]) | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= CFG_DEFAULT[i];
      end else begin
        word <= data_q;
      end
    end

    assign cfg[i] = word;
  end

  // An error pulse in the cycle of a clear keeps its bit set, so no event is lost.
  assign clear = (answer_step && write_q && select[WORD_ERRORS]) ? data_q : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 32'd0;
    end else begin
      errors <= (errors & ~clear) | error_pulses;
    end
  end

  // READ
  logic [WORDS-1:0][31:0] words;
  logic [31:0]            read_word;

  assign words = {IDENTITY, errors, status, cfg};

  always_comb begin
    read_word = 32'd0;
    for (int i = 0; i < WORDS; i++) begin
      read_word = read_word | ({32{select[i]}} & words[i]);
    end
  end

  // ANSWER
  // During core reset every request is acknowledged at once with an error. The answer
  // registers never change while acknowledge is high, so the ring node never takes a changing
  // word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (request && !acknowledge) begin
        answer_status <= STATUS_IN_RESET;
        answer_data <= 32'd0;
      end
    end else if (answer_step) begin
      answer_status <= mapped ? STATUS_OK : STATUS_UNMAPPED;
      answer_data <= write_q ? data_q : read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= request;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end else if (answer_step) begin
      acknowledge <= 1'b1;
    end
  end

endmodule
