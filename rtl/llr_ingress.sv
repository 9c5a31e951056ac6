// LLR input: input register, header check, slot request and the codeword's beats to recovery.
module llr_ingress
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  timeout_units,         // 8,192 cycles each, 0 for 256

  // LLR STREAM
  input  logic [63:0] s_llr_tdata,
  input  logic        s_llr_tlast,
  input  logic        s_llr_tvalid,
  output logic        s_llr_tready,

  // SLOT REQUEST, POLAR CODEWORDS ONLY
  output logic        slot_request,
  output report_key_t slot_key,
  output logic [6:0]  slot_a,
  output logic [12:0] slot_e,
  input  logic        slot_grant,
  input  logic [2:0]  slot_granted,

  // RECOVERY JOB AND BEATS
  output logic        job_valid,
  input  logic        job_ready,
  output logic [2:0]  job_slot,
  output logic        job_polar,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_abort,            // the codeword ends wrongly on this beat

  // EVENTS
  output logic        header_error,
  output logic        length_error,
  output logic        timeout_error
);

  // INPUT REGISTER
  // It loads from the pins whenever tready was high, so no input drives an enable. tready
  // rises again once the register is known to be free in the next cycle.
  logic [63:0] held_data;
  logic        held_last;
  logic        held;
  logic        pop;
  logic        held_next;
  logic        ready_q;

  assign held_next = (s_llr_tvalid && s_llr_tready) || (held && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held <= held_next;
      ready_q <= !held_next;
    end
  end

  // The ready register would still be high in the first cycle of a reset, when the input
  // register is already held clear, so the reset itself also gates the port.
  assign s_llr_tready = ready_q & rst_n;

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (ready_q || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= s_llr_tdata;
    held_last <= s_llr_tlast;
  end

  // HEADER FIELDS
  // The header stays in the input register until its codeword starts, and is read there.
  logic [3:0]  field_format;
  logic [6:0]  field_a;
  logic [12:0] field_e;
  logic [3:0]  field_symbols;
  logic [13:0] polar_minimum;
  logic        header_good;
  logic        polar;

  assign field_format = held_data[3:0];
  assign field_a = held_data[10:4];
  assign field_e = held_data[23:11];
  assign field_symbols = held_data[52:49];
  assign polar = (field_a > 7'd11);

  assign slot_a = field_a;
  assign slot_e = field_e;
  assign slot_key.kind = KIND_NR_F34;
  assign slot_key.slot = held_data[30:24];
  assign slot_key.symbol = held_data[34:31];
  assign slot_key.prb = held_data[43:35];
  assign slot_key.prbs = held_data[48:44];
  assign slot_key.symbols = (field_symbols > 4'd8) ? 3'd7 : 3'(field_symbols - 4'd1);

  // Polar payloads need E >= A + CRC bits.
  assign polar_minimum = (field_a <= 7'd19) ? 14'(field_a) + 14'd6 : 14'(field_a) + 14'd11;

  always_comb begin
    header_good = 1'b1;
    if (field_format != 4'd3 && field_format != 4'd4) begin
      header_good = 1'b0;
    end
    if (held_data[63:53] != '0) begin
      header_good = 1'b0;
    end
    if (field_a < 7'd3 || field_a > 7'd64) begin
      header_good = 1'b0;
    end
    if (field_e == '0) begin
      header_good = 1'b0;
    end
    if (polar && {1'b0, field_e} < polar_minimum) begin
      header_good = 1'b0;
    end
    if (slot_key.prbs == '0 || slot_key.prbs > 5'd16) begin
      header_good = 1'b0;
    end
    if (field_symbols == '0 || field_symbols > 4'd14) begin
      header_good = 1'b0;
    end
    if (slot_key.symbol > 4'd13) begin
      header_good = 1'b0;
    end
  end

  // CODEWORD CONTROL
  typedef enum logic [2:0] {
    HEADER,
    SLOT,
    START,
    STREAM,
    DISCARD,
    ABORT                                        // the time-out ends the codeword in recovery
  } state_t;

  state_t     state;
  logic [9:0] remaining;                         // beats still expected, less one
  logic [2:0] slot;
  logic       expected_last;
  logic       in_codeword;                       // a header has been taken, its tlast not yet
  logic       expired;

  assign in_codeword = (state == SLOT) || (state == START) || (state == STREAM) || (state == DISCARD);
  assign slot_request = (state == SLOT);
  assign job_valid = (state == START);
  assign job_slot = slot;
  assign job_polar = polar;
  assign beat_valid = ((state == STREAM) && held && !expired) || (state == ABORT);
  assign beat_data = held_data;
  assign expected_last = (remaining == '0);
  assign beat_abort = (state == ABORT) || (held_last != expected_last);

  // After the time-out a held beat is the next header, so STREAM and DISCARD leave it.
  always_comb begin
    case (state)
      HEADER: pop = held && (!header_good || held_last);
      START: pop = job_ready;
      STREAM: pop = beat_valid && beat_ready;
      DISCARD: pop = held && !expired;
      default: pop = 1'b0;
    endcase
  end

  // TIME-OUT
  // The count restarts in every cycle after one with tvalid high, so backpressure never
  // counts. tvalid is registered at the pin first, and the expiry is registered once more,
  // which still leaves the beat offered in the cycle after the last counted one to be read
  // as a header.
  logic        offered;
  logic [20:0] waited;
  logic        expire;
  logic [7:0]  limit_units;
  logic        waited_clk;

  always_ff @(posedge clk) begin
    offered <= s_llr_tvalid;
  end

  assign limit_units = timeout_units - 8'd1;
  assign expire = in_codeword && !offered && (waited >= {limit_units, 13'h1FFF});

  clock_gate u_waited_gate (
    .clk         (clk),
    .enable      (in_codeword || offered || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (waited_clk)
  );

  always_ff @(posedge waited_clk) begin
    if (!rst_n || offered) begin
      waited <= '0;
    end else begin
      waited <= waited + 21'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == HEADER) begin
      expired <= 1'b0;
    end else if (expire) begin
      expired <= 1'b1;
    end
  end

  // The time-out is counted at its expiry in every state, once, while a header that waits
  // for a slot or for the RM decoder is ended only when the engine takes it. A tlast taken
  // in the cycle of expiry completes the codeword, so nothing is counted then.
  logic tlast_taken;

  assign tlast_taken = pop && held_last && (state == STREAM || state == DISCARD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_error <= 1'b0;
    end else begin
      timeout_error <= expire && !expired && !tlast_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_request && slot_grant) begin
      slot <= slot_granted;
    end
    if (state == START) begin
      remaining <= 10'((14'(field_e) + 14'd7) >> 3) - 10'd1;
    end else if (pop) begin
      remaining <= remaining - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      header_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      header_error <= 1'b0;
      length_error <= 1'b0;
      case (state)
        HEADER: begin
          if (held) begin
            if (!header_good) begin
              header_error <= 1'b1;
              state <= held_last ? HEADER : DISCARD;
            end else if (held_last) begin
              length_error <= 1'b1;
            end else begin
              state <= polar ? SLOT : START;
            end
          end
        end
        SLOT: begin
          if (slot_grant) begin
            state <= START;
          end
        end
        START: begin
          if (job_ready) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (expired) begin
            state <= ABORT;
          end else if (pop) begin
            if (beat_abort) begin
              length_error <= 1'b1;
            end
            if (held_last) begin
              state <= HEADER;
            end else if (expected_last) begin
              state <= DISCARD;
            end
          end
        end
        DISCARD: begin
          if (expired) begin
            state <= HEADER;
          end else if (held && held_last) begin
            state <= HEADER;
          end
        end
        ABORT: begin
          if (beat_ready) begin
            state <= HEADER;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

endmodule
