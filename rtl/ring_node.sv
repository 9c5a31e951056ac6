// Register-ring node: takes, forwards and answers ring frames in the ring clock domain.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,                // synchronized ring reset, synchronous

  // RING
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // REQUEST TO THE CORE, HELD WHILE REQUEST IS HIGH
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,

  // ANSWER FROM THE CORE, HELD WHILE ACKNOWLEDGE IS HIGH
  input  logic        acknowledge,               // synchronized
  input  logic [1:0]  answer_status,
  input  logic [31:0] answer_data
);

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_ANSWER = 2'b11;
  localparam logic [1:0] STATUS_BUSY = 2'b10;
  localparam logic [2:0] LAST_BYTE = 3'd5;

  typedef enum logic [1:0] {
    FRAME_FORWARD,
    FRAME_ACCESS,
    FRAME_BUSY,
    FRAME_DROP
  } frame_kind_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_FILL,                                 // frame bytes go into the held request
    ACCESS_READY,                                // frame complete, acknowledge not yet low
    ACCESS_WAIT,                                 // request high
    ACCESS_ANSWER                                // answer taken, not yet sent
  } access_state_t;

  typedef enum logic [1:0] {
    BUSY_NONE,
    BUSY_FILL,
    BUSY_READY
  } busy_state_t;

  access_state_t access_state;
  busy_state_t   busy_state;
  logic          sending;                        // own frame byte on ring_out from the next edge
  logic [2:0]    send_index;
  logic          send_busy;                      // the frame being sent is a busy answer

  // RECEIVER FRAMING
  logic [2:0]  byte_index;                       // position of the next byte within its frame
  logic        ignore_frame;                     // rest of a frame that began during reset
  frame_kind_t frame_kind;                       // handling of bytes 1 to 5
  logic        byte_valid;
  logic        first_byte;
  logic        last_byte;
  logic        is_request;
  logic        for_this_node;
  frame_kind_t first_kind;
  frame_kind_t kind;

  assign byte_valid = ring_in_valid & ~ignore_frame;
  assign first_byte = byte_valid & (byte_index == 3'd0);
  assign last_byte = byte_valid & (byte_index == LAST_BYTE);
  assign is_request = (ring_in[7:6] == OP_READ) | (ring_in[7:6] == OP_WRITE);
  assign for_this_node = is_request & (ring_in[3:0] == 4'd0);

  always_comb begin
    if (for_this_node && access_state == ACCESS_IDLE) begin
      first_kind = FRAME_ACCESS;
    end else if (for_this_node && busy_state == BUSY_NONE) begin
      first_kind = FRAME_BUSY;
    end else if (for_this_node || sending) begin
      first_kind = FRAME_DROP;
    end else begin
      first_kind = FRAME_FORWARD;
    end
  end

  assign kind = first_byte ? first_kind : frame_kind;

  // A cycle without a byte ends any frame. The line is watched during reset so that a frame
  // already under way when the reset ends is ignored rather than parsed from its middle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd0;
      ignore_frame <= ring_in_valid;
      frame_kind <= FRAME_DROP;
    end else if (!ring_in_valid) begin
      byte_index <= 3'd0;
      ignore_frame <= 1'b0;
    end else if (!ignore_frame) begin
      byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
      frame_kind <= kind;
    end
  end

  // HELD REQUEST
  // Written only while request is low. The core takes it after request rises, a cycle after
  // the last byte at the earliest, so it is settled by then.
  always_ff @(posedge ring_clk) begin
    if (byte_valid && kind == FRAME_ACCESS) begin
      case (byte_index)
        3'd0: request_write <= (ring_in[7:6] == OP_WRITE);
        3'd1: request_address <= ring_in;
        3'd2: request_data[7:0] <= ring_in;
        3'd3: request_data[15:8] <= ring_in;
        3'd4: request_data[23:16] <= ring_in;
        default: request_data[31:24] <= ring_in;
      endcase
    end
  end

  // ACCESS HANDSHAKE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_state <= ACCESS_IDLE;
      request <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (first_byte && first_kind == FRAME_ACCESS) begin
            access_state <= ACCESS_FILL;
          end
        end
        ACCESS_FILL: begin
          if (!ring_in_valid) begin
            access_state <= ACCESS_IDLE;
          end else if (last_byte) begin
            access_state <= ACCESS_READY;
          end
        end
        ACCESS_READY: begin
          if (!acknowledge) begin
            access_state <= ACCESS_WAIT;
            request <= 1'b1;
          end
        end
        ACCESS_WAIT: begin
          if (acknowledge) begin
            access_state <= ACCESS_ANSWER;
            request <= 1'b0;
          end
        end
        default: begin
          if (sending && !send_busy && send_index == LAST_BYTE) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  logic [1:0]  response_status;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_WAIT && acknowledge) begin
      response_status <= answer_status;
      response_data <= answer_data;
    end
  end

  // BUSY ANSWER
  logic [7:0] busy_address;

  always_ff @(posedge ring_clk) begin
    if (byte_valid && kind == FRAME_BUSY && byte_index == 3'd1) begin
      busy_address <= ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy_state <= BUSY_NONE;
    end else begin
      case (busy_state)
        BUSY_NONE: begin
          if (first_byte && first_kind == FRAME_BUSY) begin
            busy_state <= BUSY_FILL;
          end
        end
        BUSY_FILL: begin
          if (!ring_in_valid) begin
            busy_state <= BUSY_NONE;
          end else if (last_byte) begin
            busy_state <= BUSY_READY;
          end
        end
        default: begin
          if (sending && send_busy && send_index == LAST_BYTE) begin
            busy_state <= BUSY_NONE;
          end
        end
      endcase
    end
  end

  // TRANSMITTER
  // An own frame starts only after a cycle with no byte in or out, so it never cuts into a
  // forwarded frame and every node downstream sees it begin on a frame boundary.
  logic       start;
  logic       emit;
  logic       emit_busy;
  logic [2:0] emit_index;
  logic [1:0] emit_status;
  logic [7:0] emit_address;
  logic [31:0] emit_data;
  logic [7:0] own_byte;
  logic [7:0] forward_byte;

  assign start = ~sending & ~ring_in_valid & ~ring_out_valid
               & (access_state == ACCESS_ANSWER | busy_state == BUSY_READY);
  assign emit = start | sending;
  assign emit_busy = sending ? send_busy : (access_state != ACCESS_ANSWER);
  assign emit_index = sending ? send_index : 3'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sending <= 1'b0;
      send_index <= 3'd0;
      send_busy <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
      send_index <= 3'd1;
      send_busy <= emit_busy;
    end else if (sending) begin
      sending <= (send_index != LAST_BYTE);
      send_index <= send_index + 3'd1;
    end
  end

  assign emit_status = emit_busy ? STATUS_BUSY : response_status;
  assign emit_address = emit_busy ? busy_address : request_address;
  assign emit_data = emit_busy ? 32'd0 : response_data;

  always_comb begin
    case (emit_index)
      3'd0: own_byte = {OP_ANSWER, emit_status, 4'd0};
      3'd1: own_byte = emit_address;
      3'd2: own_byte = emit_data[7:0];
      3'd3: own_byte = emit_data[15:8];
      3'd4: own_byte = emit_data[23:16];
      default: own_byte = emit_data[31:24];
    endcase
  end

  // A request passing through counts one hop down. Answers and other frames pass unchanged.
  assign forward_byte = (first_byte && is_request) ? {ring_in[7:4], ring_in[3:0] - 4'd1} : ring_in;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= emit | (byte_valid & kind == FRAME_FORWARD);
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out <= emit ? own_byte : forward_byte;
  end

endmodule
