// RE delay memory: a 64-PRB circular buffer in three SRAM banks and the read sequencer for passes and replays.
module re_delay
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  cfg_t        cfg,

  input  logic        re_valid,
  input  logic [63:0] re_data,
  input  logic [6:0]  re_slot,
  input  logic [3:0]  re_symbol,
  input  logic        re_last,

  input  logic        job_valid,
  output logic        job_ready,
  input  f2_job_t     job,

  output logic        seq_valid,
  output logic [63:0] seq_data,
  output re_ctl_t     seq_ctl,

  output logic [31:0] overflow_count,
  output logic        overflow_pulse,
  output logic [31:0] busy_count,
  output logic [31:0] pair_count
);

  localparam int PASSES = (GROUPS + ROWS - 1) / ROWS;
  localparam int SLOTS = 64;                     // PRBs in the buffer
  localparam int HOLD = 24;                      // passed PRBs kept for replays
  localparam int ENTRIES = 8;                    // symbols in the tag table

  typedef logic [9:0] prb_seq_t;                 // PRB sequence number, modulo 1024
  typedef logic [2:0] entry_t;

  // RE INDEX TO BANK AND ROW
  function automatic logic [1:0] bank_of(input logic [3:0] re);
    case (re)
      4'd0, 4'd3, 4'd6, 4'd9: bank_of = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: bank_of = 2'd1;
      default: bank_of = 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] row_of(input logic [3:0] re);
    case (re)
      4'd0, 4'd1, 4'd2: row_of = 2'd0;
      4'd3, 4'd4, 4'd5: row_of = 2'd1;
      4'd6, 4'd7, 4'd8: row_of = 2'd2;
      default: row_of = 2'd3;
    endcase
  endfunction

  logic detection_on;

  assign detection_on = cfg[CFG_CTRL][0];

  // TAG TABLE STATE
  logic [ENTRIES-1:0]      table_valid;
  logic [ENTRIES-1:0][10:0] table_key;           // {slot, symbol} of the symbol
  prb_seq_t [ENTRIES-1:0]  table_base;           // its first PRB
  entry_t                  table_head;           // oldest entry
  entry_t                  table_next;           // next free entry
  logic                    newest_closed;        // the newest symbol has ended
  entry_t                  newest;
  entry_t                  pass_entry;           // entry of the PRB in passes

  assign newest = table_next - 3'd1;

  // SEQUENCE POINTERS
  prb_seq_t write_prb;                           // PRB being written
  prb_seq_t commit_prb;                          // PRBs fully written
  prb_seq_t pass_prb;                            // PRBs whose passes are complete
  prb_seq_t tail_prb;                            // oldest PRB still needed
  prb_seq_t held;
  logic     room;
  logic     table_room;

  assign held = write_prb - tail_prb;
  assign room = ~held[6];
  assign table_room = ~table_valid[table_next];

  // WRITER
  logic [3:0] write_re;                          // RE index of the next beat
  logic       symbol_start;
  logic       write_active;                      // the current symbol is written
  logic       write_dropping;                    // the current symbol is dropped
  logic       prb_start;
  logic       beat_write;
  logic       beat_drop;
  logic       beat_prb_end;
  logic       symbol_open;
  logic       symbol_truncate;

  assign prb_start = write_re == 4'd0;
  assign beat_prb_end = (write_re == 4'd11) | re_last;

  always_comb begin
    beat_write = 1'b0;
    beat_drop = 1'b0;
    symbol_open = 1'b0;
    symbol_truncate = 1'b0;
    if (re_valid) begin
      if (symbol_start) begin
        symbol_open = detection_on & room & table_room;
        beat_write = symbol_open;
        beat_drop = detection_on & ~symbol_open;
      end else if (prb_start & write_active) begin
        beat_write = room;
        beat_drop = ~room;
        symbol_truncate = ~room;
      end else begin
        beat_write = write_active;
        beat_drop = write_dropping;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_re <= 4'd0;
      symbol_start <= 1'b1;
      write_active <= 1'b0;
      write_dropping <= 1'b0;
      write_prb <= '0;
      newest_closed <= 1'b0;
      overflow_pulse <= 1'b0;
      overflow_count <= '0;
      pair_count <= '0;
    end else begin
      overflow_pulse <= beat_drop & (symbol_start | ~write_dropping);
      if (re_valid) begin
        write_re <= beat_prb_end ? 4'd0 : write_re + 4'd1;
        symbol_start <= re_last;
        write_active <= beat_write;
        write_dropping <= beat_drop;
      end
      if (beat_write & beat_prb_end) begin
        write_prb <= write_prb + 10'd1;
      end
      if (symbol_open) begin
        newest_closed <= re_last;
      end else if ((beat_write & re_last) | symbol_truncate) begin
        newest_closed <= 1'b1;
      end
      if (beat_drop) begin
        overflow_count <= overflow_count + 32'd1;
      end
      if (beat_write) begin
        pair_count <= pair_count + 32'd1;
      end
    end
  end

  // WRITE REQUEST
  logic        request_valid;
  logic [1:0]  request_bank;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        request_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= beat_write;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= bank_of(write_re);
    request_address <= {write_prb[5:0], row_of(write_re)};
    request_data <= re_data;
    request_end <= beat_prb_end;
  end

  // SEQUENCER STATE
  localparam logic [1:0] JOB_NONE = 2'd0;
  localparam logic [1:0] JOB_PENDING = 2'd1;
  localparam logic [1:0] JOB_ACTIVE = 2'd2;

  logic       issue_valid;                       // a beat is read this cycle
  logic       issue_replay;
  logic [3:0] issue_re;
  logic [3:0] issue_pass;
  prb_seq_t   issue_prb;
  logic [3:0] next_pass;                         // next pass of pass_prb
  logic [3:0] replay_index;                      // PRB of the job being read
  logic [1:0] job_state;
  re_tag_t    job_tag;
  logic [4:0] job_prbs;
  prb_seq_t   job_start;
  logic       job_accept;

  assign job_accept = job_valid & job_ready;

  // READ REQUEST
  logic [1:0] read_bank;
  logic [7:0] read_address;

  assign read_bank = bank_of(issue_re);
  assign read_address = {issue_prb[5:0], row_of(issue_re)};

  // WRITE BUFFER
  // The request register and one waiting entry form a two-entry write buffer. A write waits
  // while the sequencer reads its bank, for one cycle at most, because consecutive REs of a
  // PRB fall in different banks. Only a PRB cut short by tlast can leave two writes waiting
  // for one bank; its own last write is then dropped, so only that short PRB loses an entry.
  logic        waiting_valid;
  logic [1:0]  waiting_bank;
  logic [7:0]  waiting_address;
  logic [63:0] waiting_data;
  logic        waiting_end;

  logic grant_waiting;
  logic grant_request;
  logic keep_waiting;
  logic keep_request;

  always_comb begin
    grant_waiting = waiting_valid & ~(issue_valid & (read_bank == waiting_bank));
    grant_request = request_valid & ~(issue_valid & (read_bank == request_bank))
                  & ~(waiting_valid & (waiting_bank == request_bank));
    keep_waiting = waiting_valid & ~grant_waiting;
    keep_request = request_valid & ~grant_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= keep_waiting | keep_request;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_request | ~keep_waiting) begin
      waiting_bank <= request_bank;
      waiting_address <= request_address;
      waiting_data <= request_data;
      waiting_end <= request_end;
    end
  end

  // COMMITTED PRBS
  logic [1:0] commits;

  assign commits = {1'b0, (grant_waiting | keep_request) & waiting_end & waiting_valid}
                 + {1'b0, grant_request & request_end};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_prb <= '0;
    end else begin
      commit_prb <= commit_prb + {8'd0, commits};
    end
  end

  // BANK INPUT REGISTERS
  logic [2:0]       bank_enable;
  logic [2:0]       bank_write;
  logic [2:0][7:0]  bank_address;
  logic [2:0][63:0] bank_data;
  logic [2:0][63:0] bank_read_data;
  logic [2:0]       bank_access;
  logic [2:0]       bank_clk;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_access[b] = (issue_valid & (read_bank == 2'(b)))
                     | (grant_waiting & (waiting_bank == 2'(b)))
                     | (grant_request & (request_bank == 2'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
    end else begin
      bank_enable <= bank_access;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_access[b] | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      if (issue_valid & (read_bank == 2'(b))) begin
        bank_write[b] <= 1'b0;
        bank_address[b] <= read_address;
      end else if (grant_waiting & (waiting_bank == 2'(b))) begin
        bank_write[b] <= 1'b1;
        bank_address[b] <= waiting_address;
        bank_data[b] <= waiting_data;
      end else begin
        bank_write[b] <= 1'b1;
        bank_address[b] <= request_address;
        bank_data[b] <= request_data;
      end
    end
  end

  sram_256x64 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1]),
    .read_data  (bank_read_data[1])
  );

  sram_256x64 u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_data[2]),
    .read_data  (bank_read_data[2])
  );

  // TAG OF THE BEAT READ
  re_tag_t  issue_tag;
  logic     issue_symbol_last;
  prb_seq_t pass_base;
  prb_seq_t following_base;
  logic     pass_entry_newest;
  logic     following_valid;
  prb_seq_t pass_offset;
  logic [8:0] replay_prb;

  assign pass_base = table_base[pass_entry];
  assign following_base = table_base[pass_entry + 3'd1];
  assign pass_entry_newest = pass_entry == newest;
  assign following_valid = table_valid[pass_entry + 3'd1] & ~pass_entry_newest;
  assign pass_offset = issue_prb - pass_base;
  assign replay_prb = job_tag.prb + {5'd0, replay_index};

  always_comb begin
    if (issue_replay) begin
      issue_tag = job_tag;
      issue_tag.prb = replay_prb;
      issue_symbol_last = 1'b0;
    end else begin
      issue_tag.prb = pass_offset[8:0];
      issue_tag.symbol = table_key[pass_entry][3:0];
      issue_tag.slot = table_key[pass_entry][10:4];
      if (pass_entry_newest) begin
        issue_symbol_last = newest_closed & (write_prb == issue_prb + 10'd1);
      end else begin
        issue_symbol_last = following_base == issue_prb + 10'd1;
      end
    end
  end

  re_ctl_t issue_ctl;

  always_comb begin
    issue_ctl.tag = issue_tag;
    issue_ctl.pass = issue_replay ? 4'd0 : issue_pass;
    issue_ctl.re = issue_re;
    issue_ctl.first = issue_re == 4'd0;
    issue_ctl.last = issue_re == 4'd11;
    issue_ctl.replay = issue_replay;
    issue_ctl.replay_end = issue_replay & (issue_re == 4'd11) & ({1'b0, replay_index} == job_prbs - 5'd1);
    issue_ctl.symbol_last = ~issue_replay & (issue_pass == 4'(PASSES - 1)) & issue_symbol_last;
  end

  // READ PIPELINE
  // Stage 1 drives the bank inputs, stage 2 sees the macro read, stage 3 holds the
  // registered read data beside the macros.
  logic       read1_valid;
  logic [1:0] read1_bank;
  re_ctl_t    read1_ctl;
  logic       read2_valid;
  logic [1:0] read2_bank;
  re_ctl_t    read2_ctl;
  logic       read3_valid;
  logic [1:0] read3_bank;
  re_ctl_t    read3_ctl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
      seq_valid <= 1'b0;
    end else begin
      read1_valid <= issue_valid;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
      seq_valid <= read3_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_bank <= read_bank;
    read1_ctl <= issue_ctl;
    read2_bank <= read1_bank;
    read2_ctl <= read1_ctl;
    read3_bank <= read2_bank;
    read3_ctl <= read2_ctl;
  end

  // Only banks 0 to 2 exist.
  always_ff @(posedge clk) begin
    if (rst_n & read3_valid) begin
      assert (read3_bank != 2'd3);
    end
  end

  logic             read_clk;
  logic [2:0][63:0] read_data;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read2_valid | read3_valid | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_read_data;
    // Three banks: index 3 never occurs, and the read stays inside the array.
    seq_data <= read3_bank[1] ? read_data[2] : read_data[read3_bank[0]];
    seq_ctl <= read3_ctl;
  end

  // SEQUENCER
  logic       boundary;
  logic       pass_done;
  logic       job_done;
  prb_seq_t   pass_prb_next;
  logic [3:0] next_pass_after;
  logic       job_waiting;

  assign boundary = ~issue_valid | (issue_re == 4'd11);
  assign pass_done = issue_valid & ~issue_replay & (issue_re == 4'd11) & (issue_pass == 4'(PASSES - 1));
  assign job_done = issue_valid & issue_replay & (issue_re == 4'd11) & ({1'b0, replay_index} == job_prbs - 5'd1);
  assign pass_prb_next = pass_prb + {9'd0, pass_done};
  assign job_waiting = job_state == JOB_PENDING;

  always_comb begin
    next_pass_after = next_pass;
    if (issue_valid & ~issue_replay & (issue_re == 4'd11)) begin
      next_pass_after = pass_done ? 4'd0 : issue_pass + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_replay <= 1'b0;
      issue_re <= 4'd0;
      issue_pass <= 4'd0;
      issue_prb <= '0;
      next_pass <= 4'd0;
      replay_index <= 4'd0;
      pass_prb <= '0;
      job_state <= JOB_NONE;
    end else begin
      pass_prb <= pass_prb_next;
      next_pass <= next_pass_after;
      if (job_accept) begin
        job_state <= JOB_PENDING;
      end else if (job_done) begin
        job_state <= JOB_NONE;
      end
      if (!boundary) begin
        issue_re <= issue_re + 4'd1;
      end else if (issue_valid & issue_replay & ~job_done) begin
        issue_re <= 4'd0;
        issue_prb <= issue_prb + 10'd1;
        replay_index <= replay_index + 4'd1;
      end else if (job_waiting) begin
        issue_valid <= 1'b1;
        issue_replay <= 1'b1;
        issue_re <= 4'd0;
        issue_prb <= job_start;
        replay_index <= 4'd0;
        job_state <= JOB_ACTIVE;
      end else if ((next_pass_after != 4'd0) | (commit_prb != pass_prb_next)) begin
        issue_valid <= 1'b1;
        issue_replay <= 1'b0;
        issue_re <= 4'd0;
        issue_pass <= next_pass_after;
        issue_prb <= pass_prb_next;
      end else begin
        issue_valid <= 1'b0;
        issue_replay <= 1'b0;
      end
    end
  end

  // BUSY CYCLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (issue_valid & ~issue_replay) begin
      busy_count <= busy_count + 32'd1;
    end
  end

  // TAIL
  // The tail waits while a job is accepted or being read, so its PRBs stay in the buffer.
  // The lag from the tail to the pass pointer is kept as its own count, so job_ready
  // needs no subtraction. While the tag table is full the tail also moves over passed
  // PRBs, because symbols of 3 PRBs or fewer would otherwise never free an entry.
  logic [5:0] tail_lag;
  logic       tail_behind;
  logic       tail_advance;

  assign tail_behind = tail_lag > 6'(HOLD);
  assign tail_advance = (tail_behind | (~table_room & (tail_lag != 6'd0)))
                      & (job_state == JOB_NONE) & ~job_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_prb <= '0;
      tail_lag <= 6'd0;
    end else begin
      if (tail_advance) begin
        tail_prb <= tail_prb + 10'd1;
      end
      tail_lag <= tail_lag + 6'(pass_done) - 6'(tail_advance);
    end
  end

  // TAG TABLE
  prb_seq_t head_following_base;
  prb_seq_t head_released;
  logic     head_release;
  prb_seq_t pass_entry_check;
  logic     pass_entry_advance;

  assign head_following_base = table_base[table_head + 3'd1];
  assign head_released = tail_prb - head_following_base;
  assign head_release = table_valid[table_head] & (table_head != newest) & ~head_released[9];
  assign pass_entry_check = pass_done ? pass_prb + 10'd1 : pass_prb;
  assign pass_entry_advance = following_valid & (following_base == pass_entry_check);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_head <= '0;
      table_next <= '0;
      pass_entry <= '0;
    end else begin
      if (symbol_open) begin
        table_valid[table_next] <= 1'b1;
        table_next <= table_next + 3'd1;
      end
      if (head_release) begin
        table_valid[table_head] <= 1'b0;
        table_head <= table_head + 3'd1;
      end
      if (pass_entry_advance) begin
        pass_entry <= pass_entry + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_open) begin
      table_key[table_next] <= {re_slot, re_symbol};
      table_base[table_next] <= write_prb;
    end
  end

  // JOB LOOKUP
  // Four stages: match the symbol, add the PRB offset, form the end, check against the
  // buffer. The job is held by its sender, so every stage recomputes until it is accepted.
  // The check takes the tail as it will be in the next cycle, when the job can be accepted.
  logic                lookup1_valid;
  logic [ENTRIES-1:0]  lookup1_match;
  logic [8:0]          lookup1_prb;
  logic [4:0]          lookup1_prbs;
  logic                lookup2_valid;
  prb_seq_t            lookup2_start;
  logic [4:0]          lookup2_prbs;
  logic                lookup3_valid;
  prb_seq_t            lookup3_start;
  prb_seq_t            lookup3_end;
  logic                lookup_ok;
  prb_seq_t            lookup_start;
  prb_seq_t            lookup_base;
  prb_seq_t            start_distance;
  prb_seq_t            end_distance;
  logic                lookup_continue;

  assign lookup_continue = job_valid & ~job_accept;

  always_comb begin
    lookup_base = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_base = lookup_base | (lookup1_match[e] ? table_base[e] : '0);
    end
  end

  assign start_distance = lookup3_start - tail_prb;
  assign end_distance = commit_prb - lookup3_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup1_valid <= 1'b0;
      lookup2_valid <= 1'b0;
      lookup3_valid <= 1'b0;
      lookup_ok <= 1'b0;
    end else begin
      lookup1_valid <= lookup_continue;
      lookup2_valid <= lookup_continue & lookup1_valid & (lookup1_match != '0)
                     & (lookup1_prbs != 5'd0) & (lookup1_prbs <= 5'd16);
      lookup3_valid <= lookup_continue & lookup2_valid;
      lookup_ok <= lookup_continue & lookup3_valid
                 & ((start_distance != '0) | ~tail_advance) & (start_distance < prb_seq_t'(SLOTS))
                 & ~end_distance[9];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup1_match[e] <= table_valid[e] & (table_key[e] == {job.tag.slot, job.tag.symbol});
    end
    lookup1_prb <= job.tag.prb;
    lookup1_prbs <= job.prbs;
    lookup2_start <= lookup_base + {1'b0, lookup1_prb};
    lookup2_prbs <= lookup1_prbs;
    lookup3_start <= lookup2_start;
    lookup3_end <= lookup2_start + {5'd0, lookup2_prbs};
    lookup_start <= lookup3_start;
  end

  // A job waits until the tail has caught up, so the tail never lags more than one PRB.
  // Reset masks ready at once, because the lookup registers clear one cycle later.
  assign job_ready = lookup_ok & (job_state == JOB_NONE) & ~tail_behind & rst_n;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      job_tag <= job.tag;
      job_prbs <= job.prbs;
      job_start <= lookup_start;
    end
  end

endmodule
