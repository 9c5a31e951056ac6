// Unit bench of the polar decoder: model cases through a soft-bit memory with random stalls.
`timescale 1ns / 1ps
module polar_decoder_tb;
  import eridanus_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DEVICE UNDER TEST
  cfg_t             cfg = '0;
  logic             job_valid = 1'b0;
  logic             job_ready;
  decode_job_t      job = '0;
  logic             soft_rd_valid;
  logic             soft_rd_ready = 1'b0;
  logic [2:0]       soft_rd_slot;
  logic [6:0]       soft_rd_addr;
  logic             soft_rd_data_valid = 1'b0;
  logic [63:0]      soft_rd_data = '0;
  logic             done;
  logic [2:0]       done_slot;
  logic             result_valid;
  logic             result_ready = 1'b0;
  decode_result_t   result;
  logic [2:0][31:0] status;
  logic [3:0]       errors;

  polar_decoder dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg                (cfg),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job                (job),
    .soft_rd_valid      (soft_rd_valid),
    .soft_rd_ready      (soft_rd_ready),
    .soft_rd_slot       (soft_rd_slot),
    .soft_rd_addr       (soft_rd_addr),
    .soft_rd_data_valid (soft_rd_data_valid),
    .soft_rd_data       (soft_rd_data),
    .done               (done),
    .done_slot          (done_slot),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result             (result),
    .status             (status),
    .errors             (errors)
  );

  // SOFT-BIT MEMORY
  // Inputs change on the falling edge. A transfer completes at the next rising edge when the
  // output seen now and the input driven now are both high.
  logic [63:0] soft_memory [8][128];
  int          queue_slot [$];
  int          queue_address [$];
  int          queue_due [$];
  int          cycle = 0;
  int          last_due = 0;
  int          ready_percent = 70;
  int          result_percent = 60;
  int          latency_spread = 4;
  bit          result_seen = 1'b0;
  bit          job_request = 1'b0;
  bit          job_taken = 1'b0;
  int          done_count = 0;
  int          rejected_count = 0;
  decode_result_t seen;

  always @(negedge clk) begin
    bit ready;
    cycle <= cycle + 1;
    soft_rd_data_valid <= 1'b0;
    soft_rd_data <= 'x;
    if (queue_due.size() > 0 && queue_due[0] <= cycle) begin
      soft_rd_data_valid <= 1'b1;
      soft_rd_data <= soft_memory[queue_slot[0]][queue_address[0]];
      void'(queue_slot.pop_front());
      void'(queue_address.pop_front());
      void'(queue_due.pop_front());
    end
    ready = $urandom_range(0, 99) < ready_percent;
    if (soft_rd_valid && ready) begin
      int due;
      due = cycle + 2 + $urandom_range(0, latency_spread - 1);
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      queue_slot.push_back(soft_rd_slot);
      queue_address.push_back(soft_rd_addr);
      queue_due.push_back(due);
    end
    soft_rd_ready <= ready;
    ready = $urandom_range(0, 99) < result_percent;
    if (result_valid && ready) begin
      result_seen = 1'b1;
      seen = result;
    end
    result_ready <= ready;
    if (job_request && !job_taken) begin
      job_valid <= 1'b1;
      job_taken = job_ready;
    end else begin
      job_valid <= 1'b0;
    end
    if (done) begin
      done_count++;
    end
    if (errors[0]) begin
      rejected_count++;
    end
  end

  // JOBS
  int          failures = 0;
  int          jobs = 0;

  task automatic run_job(input int slot, input int code, input int log2n, input int a, input int e,
                         input int key_slot, output decode_result_t answer, output int cycles);
    int start;
    @(negedge clk);
    job.slot <= 3'(slot);
    job.code <= 2'(code);
    job.log2n <= 4'(log2n);
    job.a <= 7'(a);
    job.e <= 13'(e);
    job.key <= '{kind: KIND_NR_F34, slot: 7'(key_slot), symbol: 4'd0, prb: 9'd0, prbs: 5'd0, symbols: 3'd0};
    job_taken = 1'b0;
    job_request = 1'b1;
    do begin
      @(negedge clk);
    end while (!job_taken);
    job_request = 1'b0;
    start = cycle;
    result_seen = 1'b0;
    while (!result_seen) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        $fatal(1, "no result for job %0d", jobs);
      end
    end
    answer = seen;
    cycles = cycle - start;
  endtask

  // CASES
  string  case_file;
  int     file;
  int     log2n;
  int     a;
  int     e;
  int     slot;
  int     expect_ok;
  int     expect_metric;
  logic [63:0] expect_payload;
  logic [63:0] word;
  decode_result_t answer;
  int     cycles;
  int     dones_before;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "build/polar/cases/polar.txt";
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("result_ready=%d", result_percent));
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_file);
    end
    repeat (4) @(negedge clk);
    if (job_ready || result_valid) begin
      $display("FAIL ready or result during reset");
      failures++;
    end
    if ($isunknown({job_ready, soft_rd_valid, done, result_valid, status, errors})) begin
      $display("FAIL control output unknown in reset");
      failures++;
    end
    rst_n <= 1'b1;

    // A job with parameters out of range is answered and its slot released.
    dones_before = done_count;
    run_job(5, 1, 7, 20, 200, 100, answer, cycles);
    repeat (2) @(negedge clk);
    if (answer.crc_ok || answer.metric != 16'hffff || answer.payload != 64'd0 || done_count != dones_before + 1
        || rejected_count != 1) begin
      $display("FAIL rejected job: ok %0d metric %0d dones %0d errors %0d", answer.crc_ok, answer.metric,
               done_count - dones_before, rejected_count);
      failures++;
    end

    // A job in range whose code cannot be built (K + n_PC above N) is rejected after the walk.
    dones_before = done_count;
    run_job(2, 2, 5, 64, 30, 101, answer, cycles);
    repeat (2) @(negedge clk);
    if (answer.crc_ok || answer.metric != 16'hffff || answer.payload != 64'd0 || done_count != dones_before + 1
        || rejected_count != 2) begin
      $display("FAIL unbuildable job: ok %0d metric %0d dones %0d errors %0d", answer.crc_ok, answer.metric,
               done_count - dones_before, rejected_count);
      failures++;
    end

    // Reset in the middle of the first case, then the same case offered in the first cycle
    // after the reset: no result of the lost job may appear, and the new one must decode.
    if ($fscanf(file, "%d %d %d %d %d %d %h\n", log2n, a, e, slot, expect_ok, expect_metric, expect_payload) == 7) begin
      for (int w = 0; w < (1 << log2n) / 8; w++) begin
        void'($fscanf(file, "%h\n", word));
        soft_memory[slot][w] = word;
      end
      @(negedge clk);
      job.slot <= 3'(slot);
      job.code <= 2'd2;
      job.log2n <= 4'(log2n);
      job.a <= 7'(a);
      job.e <= 13'(e);
      job.key <= '{kind: KIND_NR_F34, slot: 7'(jobs), symbol: 4'd0, prb: 9'd0, prbs: 5'd0, symbols: 3'd0};
      job_taken = 1'b0;
      job_request = 1'b1;
      do begin
        @(negedge clk);
      end while (!job_taken);
      job_request = 1'b0;
      repeat (150) @(negedge clk);
      rst_n <= 1'b0;
      repeat (3) @(negedge clk);
      queue_slot.delete();
      queue_address.delete();
      queue_due.delete();
      result_seen = 1'b0;
      repeat (2) @(negedge clk);
      if (result_valid || job_ready || result_seen) begin
        $display("FAIL result or ready during reset");
        failures++;
      end
      // The job is offered with the edge that ends the reset; the ready output then falls
      // only because the job was taken.
      rst_n <= 1'b1;
      force job_valid = 1'b1;
      @(negedge clk);
      release job_valid;
      if (job_ready) begin
        $display("FAIL job not taken in the first cycle after reset");
        failures++;
      end
      result_seen = 1'b0;
      while (!result_seen) begin
        @(negedge clk);
      end
      if (seen.crc_ok !== expect_ok[0] || seen.metric !== 16'(expect_metric) || seen.payload !== expect_payload) begin
        $display("FAIL case after reset");
        failures++;
      end
      jobs++;
    end

    // Model cases, each compared bit for bit.
    while ($fscanf(file, "%d %d %d %d %d %d %h\n", log2n, a, e, slot, expect_ok, expect_metric, expect_payload) == 7) begin
      for (int w = 0; w < (1 << log2n) / 8; w++) begin
        void'($fscanf(file, "%h\n", word));
        soft_memory[slot][w] = word;
      end
      dones_before = done_count;
      run_job(slot, 2, log2n, a, e, jobs, answer, cycles);
      if (answer.crc_ok !== expect_ok[0] || answer.metric !== 16'(expect_metric) || answer.payload !== expect_payload
          || answer.a !== 7'(a) || answer.key.slot !== 7'(jobs) || done_count != dones_before + 1) begin
        $display("FAIL case %0d N=%0d A=%0d E=%0d: ok %0d metric %0d payload %h, expected ok %0d metric %0d payload %h",
                 jobs, 1 << log2n, a, e, answer.crc_ok, answer.metric, answer.payload, expect_ok, expect_metric,
                 expect_payload);
        failures++;
      end
      $display("FIGURE polar_cycles N=%0d A=%0d E=%0d cycles=%0d", 1 << log2n, a, e, cycles);
      jobs++;
    end
    $fclose(file);
    repeat (4) @(negedge clk);
    // The reset in the middle of a job cleared the counters, so they count from there.
    if (status[0] != 32'(jobs) || status[2] != 32'd0) begin
      $display("FAIL status: %0d codewords", status[0]);
      failures++;
    end
    $display("%0d passed, %0d failed", jobs + 2 - failures, failures);
    $display("codewords %0d, CRC failures %0d", status[0], status[1]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
