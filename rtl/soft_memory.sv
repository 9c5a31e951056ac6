// Soft-bit memory: four 256x64 macros holding eight codeword slots, one access a cycle.
module soft_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,               // opens the macros' clock gates in scan shift

  // DEMAPPER, SERVED FIRST
  input  logic        demap_valid,
  input  logic        demap_write,
  input  logic [2:0]  demap_slot,
  input  logic [6:0]  demap_address,
  input  logic [63:0] demap_data,
  output logic        demap_ready,

  // RECOVERY ENGINE
  input  logic        engine_valid,
  input  logic        engine_write,
  input  logic        engine_writeback,      // write of a word read three cycles earlier
  input  logic [2:0]  engine_slot,
  input  logic [6:0]  engine_address,
  input  logic [63:0] engine_data,
  output logic        engine_ready,

  // POLAR DECODER READS
  input  logic        polar_valid,
  input  logic [2:0]  polar_slot,
  input  logic [6:0]  polar_address,
  output logic        polar_ready,           // registered: room in the request buffer

  // READ DATA, THREE CYCLES AFTER THE GRANT
  output logic        demap_read_valid,
  output logic        engine_read_valid,
  output logic        polar_read_valid,
  output logic [63:0] read_data
);

  localparam int MACROS = 4;

  // POLAR REQUEST BUFFER
  // Two entries behind a registered ready, so the polar decoder never waits on this cycle's
  // arbitration.
  logic [1:0][9:0] polar_entry;
  logic [1:0]      polar_count;
  logic            polar_write_index;
  logic            polar_read_index;
  logic            polar_push;
  logic            polar_pop;
  logic [1:0]      polar_count_next;
  logic [9:0]      polar_head;

  assign polar_push = polar_valid && polar_ready;
  assign polar_head = polar_entry[polar_read_index];

  always_comb begin
    polar_count_next = polar_count;
    if (polar_push && !polar_pop) begin
      polar_count_next = polar_count + 2'd1;
    end else if (polar_pop && !polar_push) begin
      polar_count_next = polar_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      polar_count <= '0;
      polar_write_index <= 1'b0;
      polar_read_index <= 1'b0;
      polar_ready <= 1'b0;
    end else begin
      polar_count <= polar_count_next;
      polar_ready <= (polar_count_next != 2'd2);
      if (polar_push) begin
        polar_write_index <= !polar_write_index;
      end
      if (polar_pop) begin
        polar_read_index <= !polar_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (polar_push) begin
      polar_entry[polar_write_index] <= {polar_slot, polar_address};
    end
  end

  // ARBITRATION
  // The demapper cannot wait, so it goes first. An engine write-back that loses to it is
  // read again by the engine. The engine's other requests and the polar reads alternate.
  logic polar_waiting;
  logic engine_first;
  logic grant_demap;
  logic grant_engine;
  logic grant_polar;

  assign polar_waiting = (polar_count != 2'd0);

  always_comb begin
    grant_demap = demap_valid;
    grant_engine = 1'b0;
    grant_polar = 1'b0;
    if (!demap_valid) begin
      if (engine_valid && (engine_writeback || !polar_waiting || engine_first)) begin
        grant_engine = 1'b1;
      end else begin
        grant_polar = polar_waiting;
      end
    end
  end

  assign demap_ready = grant_demap;
  assign engine_ready = grant_engine;
  assign polar_pop = grant_polar;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_first <= 1'b0;
    end else if (grant_polar) begin
      engine_first <= 1'b1;
    end else if (grant_engine) begin
      engine_first <= 1'b0;
    end
  end

  // MACRO INPUT REGISTERS
  // One address and one data register drive all four macros; the enable picks the macro.
  logic              access;
  logic              access_write;
  logic [2:0]        access_slot;
  logic [6:0]        access_address;
  logic [MACROS-1:0] macro_enable;
  logic              macro_write;
  logic [7:0]        macro_address;
  logic [63:0]       macro_data;

  always_comb begin
    access = grant_demap || grant_engine || grant_polar;
    access_write = 1'b0;
    access_slot = polar_head[9:7];
    access_address = polar_head[6:0];
    if (grant_demap) begin
      access_write = demap_write;
      access_slot = demap_slot;
      access_address = demap_address;
    end else if (grant_engine) begin
      access_write = engine_write;
      access_slot = engine_slot;
      access_address = engine_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        macro_enable[m] <= access && (access_slot[2:1] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_write <= access_write;
    macro_address <= {access_slot[0], access_address};
    macro_data <= grant_demap ? demap_data : engine_data;
  end

  // MACROS
  logic [MACROS-1:0][63:0] macro_out;

  sram_256x64 u_soft0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (macro_out[0])
  );

  sram_256x64 u_soft1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (macro_out[1])
  );

  sram_256x64 u_soft2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[2]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (macro_out[2])
  );

  sram_256x64 u_soft3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[3]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (macro_out[3])
  );

  // READ TRACKING
  logic [2:0] issue_reader;                      // demapper, engine, polar
  logic [2:0] macro_reader;
  logic [1:0] issue_macro;
  logic [1:0] macro_index;
  logic [3:0] out_select;                        // one-hot: the macro whose word returns

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_reader <= '0;
      macro_reader <= '0;
      demap_read_valid <= 1'b0;
      engine_read_valid <= 1'b0;
      polar_read_valid <= 1'b0;
    end else begin
      issue_reader <= {grant_polar, grant_engine && !engine_write, grant_demap && !demap_write};
      macro_reader <= issue_reader;
      demap_read_valid <= macro_reader[0];
      engine_read_valid <= macro_reader[1];
      polar_read_valid <= macro_reader[2];
    end
  end

  always_ff @(posedge clk) begin
    issue_macro <= access_slot[2:1];
    macro_index <= issue_macro;
    for (int m = 0; m < MACROS; m++) begin
      out_select[m] <= (macro_index == 2'(m));
    end
  end

  // READ DATA REGISTERS BESIDE THE MACROS
  // rd_out holds between reads, so the registers load every cycle.
  logic [MACROS-1:0][63:0] out_data;

  always_ff @(posedge clk) begin
    out_data <= macro_out;
  end

  always_comb begin
    read_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_data = read_data | ({64{out_select[m]}} & out_data[m]);
    end
  end

endmodule
