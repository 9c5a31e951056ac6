// Unit bench of the detector: replays correlator results and raw beats, prints events and accepted jobs.
module detector_tb
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4
);

  localparam int MAX_CYCLES = 65536;
  localparam int STIMULUS_W = ROWS * 129 + 102;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  cfg_t cfg;

  // STIMULUS
  // Per cycle, from the least significant bit: for each row a valid bit above its
  // 128-bit result, then the raw data, its control and its valid bit.
  logic [31:0]           cfg_words [CFG_WORDS];
  logic [31:0]           header [4];             // cycles, job_ready period, detection off, detection on
  logic [STIMULUS_W-1:0] stimulus [MAX_CYCLES];

  // DUT
  logic [ROWS-1:0]         result_valid = '0;
  corr_result_t [ROWS-1:0] result = '0;
  logic                    raw_valid = 1'b0;
  logic [63:0]             raw_data = '0;
  re_ctl_t                 raw_ctl = '0;
  logic                    event_valid;
  det_event_t              event_data;
  logic                    job_valid;
  logic                    job_ready;
  f2_job_t                 job;
  logic [2:0][31:0]        status;
  logic [3:0]              errors;

  detector #(
    .ROWS (ROWS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg          (cfg),
    .result_valid (result_valid),
    .result       (result),
    .raw_valid    (raw_valid),
    .raw_data     (raw_data),
    .raw_ctl      (raw_ctl),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .status       (status),
    .errors       (errors)
  );

  always #1 clk = ~clk;

  // REPLAY
  int cycle = 0;

  initial begin
    $readmemh("config.hex", cfg_words);
    $readmemh("header.hex", header);
    $readmemh("stimulus.hex", stimulus);
    for (int i = 0; i < CFG_WORDS; i++) begin
      cfg[i] = cfg_words[i];
    end
    cfg[CFG_CTRL][0] = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    cfg[CFG_CTRL][0] = cfg_words[CFG_CTRL][0];
    repeat (2) @(posedge clk);
    for (cycle = 0; cycle < int'(header[0]); cycle++) begin
      @(negedge clk);
      if (header[3] != 0) begin
        cfg[CFG_CTRL][0] = ((cycle >= int'(header[2])) && (cycle < int'(header[3]))) ? 1'b0 : 1'b1;
      end
      if ((header[3] != 0) && (cycle == int'(header[3]))) begin
        $display("ON");
      end
      for (int r = 0; r < ROWS; r++) begin
        result_valid[r] = stimulus[cycle][r*129 + 128];
        result[r] = stimulus[cycle][r*129 +: 128];
      end
      raw_data = stimulus[cycle][ROWS*129 +: 64];
      raw_ctl = stimulus[cycle][ROWS*129 + 64 +: $bits(re_ctl_t)];
      raw_valid = stimulus[cycle][ROWS*129 + 101];
    end
    @(negedge clk);
    result_valid = '0;
    raw_valid = 1'b0;
    repeat (400) @(posedge clk);
    $display("S %0d %0d %0d", status[0], status[1], status[2]);
    $display("DONE");
    $finish;
  end

  // A period of 0 keeps job_ready high; N raises it once in N cycles.
  assign job_ready = (header[1] == 0) || ((cycle % int'(header[1])) == 0);

  // OUTPUT LOG
  always @(posedge clk) begin
    if (event_valid && (event_data.kind == EVENT_DETECTION)) begin
      $display("E 0 %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", event_data.tag.slot, event_data.tag.symbol,
               event_data.tag.prb, event_data.group, event_data.shift, event_data.energy,
               $signed(event_data.ant0_i), $signed(event_data.ant0_q), $signed(event_data.ant1_i),
               $signed(event_data.ant1_q));
    end
    if (event_valid && (event_data.kind == EVENT_SYMBOL_END)) begin
      $display("E 1 %0d %0d %0d", event_data.tag.slot, event_data.tag.symbol, event_data.tag.prb);
    end
    if (job_valid && job_ready) begin
      $display("J %0d %0d %0d %0d %0d", job.tag.slot, job.tag.symbol, job.tag.prb, job.prbs,
               job.second_symbol);
    end
    if (errors != 4'd0) begin
      $display("X %b", errors);
    end
  end

endmodule
