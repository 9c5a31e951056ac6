// Soft-bit slot table: allocation, codeword state, the recovery queue and the polar jobs.
module soft_slots
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        detection,             // CFG_CTRL bit 0, registered
  input  logic        lte,
  input  logic [6:0]  format2_a,
  input  logic [1:0]  reserved_for_llr,

  // FORMAT 2 JOBS, ONE CYCLE EACH
  input  logic        f2_arriving,           // a job, taken or rejected
  input  logic        f2_valid,
  input  logic        f2_second,
  input  report_key_t f2_key,                // symbol is the job's own symbol
  input  logic [12:0] f2_e,
  output logic        f2_taken,
  output logic [2:0]  f2_slot,
  output logic        f2_no_slot,

  // LTE AND LLR INPUT REQUESTS, HELD UNTIL GRANTED
  input  logic        lte_request,
  input  report_key_t lte_key,
  output logic        lte_grant,
  input  logic        llr_request,
  input  report_key_t llr_key,
  input  logic [6:0]  llr_a,
  input  logic [12:0] llr_e,
  output logic        llr_grant,
  output logic [2:0]  granted_slot,

  // STAGED LLRS COMPLETE
  input  logic        staged_done,
  input  logic [2:0]  staged_done_slot,
  input  logic        staged_done_bad,

  // PASS BEATS
  input  logic        pass_valid,
  input  logic [6:0]  pass_slot,
  input  logic [3:0]  pass_symbol,

  // RECOVERY
  output logic        recovery_valid,
  input  logic        recovery_ready,
  output logic [2:0]  recovery_slot,
  output logic [6:0]  recovery_a,
  output logic [12:0] recovery_e,
  output logic        recovery_polar,
  output report_key_t recovery_key,
  input  logic        engine_done,
  input  logic [2:0]  engine_slot,
  input  logic        engine_good,
  input  logic [3:0]  engine_log2n,

  // POLAR DECODER
  output logic        polar_job_valid,
  input  logic        polar_job_ready,
  output decode_job_t polar_job,
  input  logic        polar_done,
  input  logic [2:0]  polar_done_slot,

  // COUNTS
  output logic        abandoned,             // pulses
  output logic        dropped_bad,
  output logic [3:0]  in_use
);

  localparam int SLOTS = 8;
  localparam logic [2:0] CAPTURE_SLOT = 3'd7;

  typedef enum logic [2:0] {
    FREE,
    OPEN,                                        // LLRs arriving
    RECOVERY,                                    // queued for or in rate recovery
    QUEUED,                                      // polar job waiting
    DECODING
  } state_t;

  // SLOT TABLE
  state_t      [SLOTS-1:0]       state;
  report_key_t                   key [SLOTS];
  logic        [6:0]             payload_bits [SLOTS];
  logic        [12:0]            length [SLOTS];
  logic                          polar [SLOTS];
  logic        [SLOTS-1:0][3:0]  log2n;
  logic                          pair [SLOTS];   // two-symbol NR format 2 codeword
  logic        [SLOTS-1:0]       half_staged;    // first symbol of two staged
  logic        [SLOTS-1:0]       claimed;        // the second symbol's job has arrived
  logic        [SLOTS-1:0]       second_lost;    // the second symbol's job can no longer come
  logic        [SLOTS-1:0]       bad;

  // ALLOCATION
  logic [SLOTS-1:0] free;
  logic [3:0]       free_count;
  logic             found;
  logic [2:0]       chosen;
  logic             format2_room;

  always_comb begin
    free = '0;
    free_count = '0;
    found = 1'b0;
    chosen = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (state[s] == FREE && !(lte && 3'(s) == CAPTURE_SLOT)) begin
        free[s] = 1'b1;
        found = 1'b1;
        chosen = 3'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + 4'(free[s]);
    end
  end

  assign in_use = 4'(SLOTS) - free_count;
  assign format2_room = found && (free_count > {2'd0, reserved_for_llr});

  // Second symbol: the open two-symbol codeword of the same slot, first PRB and PRB count.
  logic       match_found;
  logic [2:0] match_slot;
  logic [3:0] first_symbol;

  assign first_symbol = f2_key.symbol - 4'd1;

  always_comb begin
    match_found = 1'b0;
    match_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (state[s] == OPEN && pair[s] && !claimed[s] && key[s].slot == f2_key.slot && key[s].prb == f2_key.prb
          && key[s].prbs == f2_key.prbs && key[s].symbol == first_symbol) begin
        match_found = 1'b1;
        match_slot = 3'(s);
      end
    end
  end

  logic allocate_f2;
  logic allocate_lte;
  logic allocate_llr;
  logic allocate;

  assign allocate_f2 = f2_valid && !f2_second && format2_room;
  assign allocate_lte = lte_request && !allocate_f2 && format2_room;
  assign allocate_llr = llr_request && !allocate_f2 && !allocate_lte && found;
  assign allocate = allocate_f2 || allocate_lte || allocate_llr;

  assign f2_taken = f2_valid && (f2_second ? match_found : format2_room);
  assign f2_slot = f2_second ? match_slot : chosen;
  assign f2_no_slot = f2_valid && !f2_second && !format2_room;
  assign lte_grant = allocate_lte;
  assign llr_grant = allocate_llr;
  assign granted_slot = chosen;

  // ABANDONED FIRST HALVES
  // One slot is looked at per pass beat, so each is checked within eight beats. A slot
  // whose second symbol can no longer come for another reason is given up at once, the
  // lowest first. No first half is given up in a cycle in which a demap job arrives or a
  // bad codeword is dropped, so every format 2 loss is counted apart and a second-symbol
  // job never meets the release of its own slot. The watch then stays for the next beat.
  logic [2:0]       watch;
  logic             staged_finished;
  logic             hold;
  logic             abandon_passed;
  logic [SLOTS-1:0] orphan;
  logic             orphan_found;
  logic [2:0]       orphan_slot;
  logic             abandon_orphan;
  logic             abandon;
  logic [2:0]       abandon_slot;

  assign hold = f2_arriving || (staged_finished && (bad[staged_done_slot] || staged_done_bad));
  assign abandon_passed = pass_valid && state[watch] == OPEN && pair[watch] && half_staged[watch] && !claimed[watch]
                          && (pass_slot != key[watch].slot || pass_symbol > key[watch].symbol + 4'd1);

  always_comb begin
    orphan_found = 1'b0;
    orphan_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      orphan[s] = state[s] == OPEN && pair[s] && half_staged[s] && !claimed[s] && second_lost[s];
      if (orphan[s]) begin
        orphan_found = 1'b1;
        orphan_slot = 3'(s);
      end
    end
  end

  assign abandon_orphan = orphan_found && !abandon_passed;
  assign abandon = !hold && (abandon_passed || abandon_orphan);
  assign abandon_slot = abandon_passed ? watch : orphan_slot;

  // The detector issues no job while detection is off and starts afresh when it is turned
  // on, so a first half open then never gets its second. The flag waits one cycle more
  // than the detector, for the last job on its way to the table.
  logic stopped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b1;
    end else begin
      stopped <= !detection;
    end
  end

  // READ PORT
  // The recovery queue and the polar queue share one read of the table; the polar job
  // register goes first.
  logic [SLOTS-1:0][2:0] recovery_queue;
  logic [3:0]            recovery_count;
  logic [2:0]            recovery_head;
  logic                  recovery_push;
  logic [SLOTS-1:0][2:0] polar_queue;
  logic [3:0]            polar_count;
  logic [2:0]            polar_head;
  logic                  polar_push;
  logic                  polar_load;
  logic [2:0]            read_slot;

  assign staged_finished = staged_done && (!pair[staged_done_slot] || half_staged[staged_done_slot]);
  assign recovery_push = staged_finished && !bad[staged_done_slot] && !staged_done_bad;
  assign polar_push = engine_done && engine_good && polar[engine_slot];

  assign polar_load = (polar_count != '0) && (!polar_job_valid || polar_job_ready);
  assign read_slot = polar_load ? polar_queue[polar_head] : recovery_queue[recovery_head];

  assign recovery_valid = (recovery_count != '0) && !polar_load;
  assign recovery_slot = read_slot;
  assign recovery_a = payload_bits[read_slot];
  assign recovery_e = length[read_slot];
  assign recovery_polar = polar[read_slot];
  assign recovery_key = key[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovery_count <= '0;
      recovery_head <= '0;
      polar_count <= '0;
      polar_head <= '0;
    end else begin
      if (recovery_push && !(recovery_valid && recovery_ready)) begin
        recovery_count <= recovery_count + 4'd1;
      end else if (!recovery_push && recovery_valid && recovery_ready) begin
        recovery_count <= recovery_count - 4'd1;
      end
      if (recovery_valid && recovery_ready) begin
        recovery_head <= recovery_head + 3'd1;
      end
      if (polar_push && !polar_load) begin
        polar_count <= polar_count + 4'd1;
      end else if (!polar_push && polar_load) begin
        polar_count <= polar_count - 4'd1;
      end
      if (polar_load) begin
        polar_head <= polar_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recovery_push) begin
      recovery_queue[recovery_head + recovery_count[2:0]] <= staged_done_slot;
    end
    if (polar_push) begin
      polar_queue[polar_head + polar_count[2:0]] <= engine_slot;
    end
  end

  // POLAR JOB REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      polar_job_valid <= 1'b0;
    end else if (polar_load) begin
      polar_job_valid <= 1'b1;
    end else if (polar_job_ready) begin
      polar_job_valid <= 1'b0;
    end
  end

  logic [2:0]  job_slot;
  logic [3:0]  job_log2n;
  logic [6:0]  job_a;
  logic [12:0] job_e;
  report_key_t job_key;

  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (polar_load || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_slot <= read_slot;
    job_log2n <= log2n[read_slot];
    job_a <= payload_bits[read_slot];
    job_e <= length[read_slot];
    job_key <= key[read_slot];
  end

  assign polar_job = '{slot: job_slot, code: 2'd2, log2n: job_log2n, a: job_a, e: job_e, key: job_key};

  // SLOT STATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s] <= FREE;
      end
      watch <= '0;
      abandoned <= 1'b0;
      dropped_bad <= 1'b0;
    end else begin
      abandoned <= abandon;
      dropped_bad <= staged_finished && (bad[staged_done_slot] || staged_done_bad);
      if (pass_valid && !(hold && abandon_passed)) begin
        watch <= watch + 3'd1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate && chosen == 3'(s)) begin
          state[s] <= OPEN;
        end
        if (staged_finished && staged_done_slot == 3'(s)) begin
          state[s] <= recovery_push ? RECOVERY : FREE;
        end
        if (abandon && abandon_slot == 3'(s)) begin
          state[s] <= FREE;
        end
        if (engine_done && engine_slot == 3'(s)) begin
          state[s] <= polar_push ? QUEUED : FREE;
        end
        if (polar_load && read_slot == 3'(s)) begin
          state[s] <= DECODING;
        end
        if (polar_done && polar_done_slot == 3'(s) && state[s] == DECODING) begin
          state[s] <= FREE;
        end
      end
    end
  end

  // SLOT FIELDS
  // The fields written at allocation sit behind one clock gate per slot.
  report_key_t new_key;
  logic [6:0]  new_a;
  logic [12:0] new_e;
  logic        new_polar;
  logic        new_pair;

  always_comb begin
    if (allocate_llr) begin
      new_key = llr_key;
      new_a = llr_a;
      new_e = llr_e;
      new_polar = 1'b1;
    end else begin
      new_key = allocate_f2 ? f2_key : lte_key;
      new_a = format2_a;
      new_e = allocate_f2 ? f2_e : 13'd20;
      new_polar = allocate_f2 && (format2_a > 7'd11);
    end
    new_pair = allocate_f2 && (f2_key.symbols == 3'd1);
  end

  logic [SLOTS-1:0] field_clk;

  for (genvar g = 0; g < SLOTS; g++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((allocate && chosen == 3'(g)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (field_clk[g])
    );

    report_key_t slot_key;
    logic [6:0]  slot_a;
    logic [12:0] slot_e;
    logic        slot_polar;
    logic        slot_pair;

    always_ff @(posedge field_clk[g]) begin
      slot_key <= new_key;
      slot_a <= new_a;
      slot_e <= new_e;
      slot_polar <= new_polar;
      slot_pair <= new_pair;
    end

    assign key[g] = slot_key;
    assign payload_bits[g] = slot_a;
    assign length[g] = slot_e;
    assign polar[g] = slot_polar;
    assign pair[g] = slot_pair;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate && chosen == 3'(s)) begin
        half_staged[s] <= 1'b0;
        claimed[s] <= 1'b0;
        second_lost[s] <= new_pair && f2_key.symbol == 4'd13;
        bad[s] <= 1'b0;
      end else if (stopped && state[s] == OPEN && pair[s] && !claimed[s]) begin
        second_lost[s] <= 1'b1;
      end
      if (f2_valid && f2_second && match_found && match_slot == 3'(s)) begin
        claimed[s] <= 1'b1;
      end
      if (staged_done && staged_done_slot == 3'(s)) begin
        half_staged[s] <= 1'b1;
        bad[s] <= bad[s] || staged_done_bad;
      end
      if (engine_done && engine_slot == 3'(s)) begin
        log2n[s] <= engine_log2n;
      end
    end
  end

endmodule
