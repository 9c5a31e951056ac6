// Unit bench of the RE path: replays a stimulus file and writes every output event for comparison with the model.
module re_path_tb
  import eridanus_pkg::*;
#(
  parameter int ROWS = 4
);

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;
  cfg_t cfg;

  // DUT
  logic [63:0]             s_re_tdata;
  logic [23:0]             s_re_tuser;
  logic                    s_re_tlast;
  logic                    s_re_tvalid;
  logic                    s_re_tready;
  logic [63:0]             m_fwd_tdata;
  logic [23:0]             m_fwd_tuser;
  logic                    m_fwd_tlast;
  logic                    m_fwd_tvalid;
  logic                    re_valid;
  logic [63:0]             re_data;
  logic [6:0]              re_slot;
  logic [3:0]              re_symbol;
  logic                    re_last;
  logic                    job_valid;
  logic                    job_ready;
  f2_job_t                 job;
  logic                    seq_valid;
  logic [63:0]             seq_data;
  re_ctl_t                 seq_ctl;
  logic [31:0]             overflow_count;
  logic                    overflow_pulse;
  logic [31:0]             busy_count;
  logic [31:0]             pair_count;
  logic [ROWS-1:0]         result_valid;
  corr_result_t [ROWS-1:0] result;
  logic                    raw_valid;
  logic [63:0]             raw_data;
  re_ctl_t                 raw_ctl;

  re_ingress u_re_ingress (.*);

  re_delay #(.ROWS (ROWS)) u_re_delay (.*);

  correlator_array #(.ROWS (ROWS)) u_correlator (.*);

  // STIMULUS
  // Word per cycle: [95] rst_n low, [94] tvalid, [93] tlast, [92] detection on, [91] LTE,
  // [87:64] tuser, [63:0] tdata. Jobs: [63:32] first offer cycle, then slot, symbol, PRB,
  // run length and id.
  logic [95:0] stimulus [MAX_CYCLES];
  logic [63:0] jobs [256];
  int          cycles;
  int          job_index;
  int          out;
  string       folder;

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    for (int i = 0; i < 256; i++) begin
      jobs[i] = '1;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/jobs.hex"}, jobs);
    out = $fopen({folder, "/rtl.txt"}, "w");
    cfg = '0;
    job = '0;
    job_index = 0;
    rst_n = 1'b0;
    s_re_tvalid = 1'b0;
    job_valid = 1'b0;
    repeat (4) @(negedge clk);

    for (int c = 0; c < cycles; c++) begin
      // OUTPUTS OF CYCLE c
      if (s_re_tready) $fwrite(out, "T %0d\n", c);
      if (m_fwd_tvalid) $fwrite(out, "F %0d %h %h %0d\n", c, m_fwd_tdata, m_fwd_tuser, m_fwd_tlast);
      if (seq_valid) $fwrite(out, "S %0d %h %h\n", c, seq_data, seq_ctl);
      if (raw_valid) $fwrite(out, "W %0d %h %h\n", c, raw_data, raw_ctl);
      if (overflow_pulse) $fwrite(out, "O %0d\n", c);
      for (int r = 0; r < ROWS; r++) begin
        if (result_valid[r]) $fwrite(out, "R %0d %0d %h\n", c, r, result[r]);
      end

      // INPUTS OF CYCLE c
      rst_n = ~stimulus[c][95];
      {s_re_tvalid, s_re_tlast, cfg[CFG_CTRL][0], cfg[CFG_CTRL][1]} = stimulus[c][94:91];
      s_re_tuser = stimulus[c][87:64];
      s_re_tdata = stimulus[c][63:0];
      job_valid = (jobs[job_index] != '1) && (int'(jobs[job_index][63:32]) <= c);
      job.tag.slot = jobs[job_index][31:25];
      job.tag.symbol = jobs[job_index][24:21];
      job.tag.prb = jobs[job_index][20:12];
      job.prbs = jobs[job_index][11:7];
      job.second_symbol = 1'b0;
      #1;
      if (job_valid && job_ready) begin
        $fwrite(out, "J %0d\n", c);
        job_index++;
      end
      @(negedge clk);
    end

    $fwrite(out, "C %0d %0d %0d\n", overflow_count, busy_count, pair_count);
    $fclose(out);
    $finish;
  end

endmodule
