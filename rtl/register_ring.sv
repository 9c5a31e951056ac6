// Register ring: ring node in the ring clock domain, registers in the core domain.
module register_ring
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                     // synchronized core reset, synchronous
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_rst_n,                // synchronized ring reset, synchronous

  // RING
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // REGISTERS
  output cfg_t        cfg,
  input  status_t     status,
  input  logic [31:0] error_pulses
);

  logic        request;
  logic        request_synced;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  // RING SIDE
  ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge_synced),
    .answer_status   (answer_status),
    .answer_data     (answer_data)
  );

  // CROSSINGS
  // The synchronizers are never reset, so that each side sees the other's true handshake
  // level while it is itself in reset.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // CORE SIDE
  config_regs u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (request_synced),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .answer_status   (answer_status),
    .answer_data     (answer_data),
    .cfg             (cfg),
    .status          (status),
    .error_pulses    (error_pulses)
  );

endmodule
