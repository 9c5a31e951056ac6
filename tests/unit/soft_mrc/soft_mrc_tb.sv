// Unit bench of the format 2 combining: drives beats from a stimulus file and prints every LLR pair.
module soft_mrc_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic [3:0]      estimate_shift = '0;
  logic [3:0]      llr_shift = '0;
  logic            beat_valid = 1'b0;
  logic [63:0]     beat_data = '0;
  logic            beat_dmrs = 1'b0;
  logic            beat_load = 1'b0;
  logic            beat_last = 1'b0;
  logic            beat_identity = 1'b0;
  logic [1:0][2:0] beat_flips = '0;
  logic            beat_end = 1'b0;
  logic            pair_valid;
  logic [15:0]     pair_data;
  logic            pair_end;

  soft_mrc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .estimate_shift (estimate_shift),
    .llr_shift      (llr_shift),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_dmrs      (beat_dmrs),
    .beat_load      (beat_load),
    .beat_last      (beat_last),
    .beat_identity  (beat_identity),
    .beat_flips     (beat_flips),
    .beat_end       (beat_end),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_end       (pair_end)
  );

  always @(posedge clk) begin
    if (pair_valid) begin
      $display("PAIR %04h %0d", pair_data, pair_end);
    end
  end

  // STIMULUS
  // One line a cycle: valid, dmrs, load, last, identity, flips, end, both shifts and the data.
  string  path;
  integer file;
  integer valid;
  integer dmrs;
  integer load;
  integer last;
  integer identity;
  integer flips;
  integer finish;
  integer estimate;
  integer llr;
  logic [63:0] data;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("ERROR no +stimulus file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    while ($fscanf(file, "%d %d %d %d %d %h %d %d %d %h", valid, dmrs, load, last, identity, flips,
                   finish, estimate, llr, data) == 10) begin
      #0.1;
      beat_valid = valid[0];
      beat_dmrs = dmrs[0];
      beat_load = load[0];
      beat_last = last[0];
      beat_identity = identity[0];
      beat_flips = 6'(flips);
      beat_end = finish[0];
      estimate_shift = 4'(estimate);
      llr_shift = 4'(llr);
      beat_data = data;
      @(posedge clk);
    end
    #0.1 beat_valid = 1'b0;
    repeat (40) @(posedge clk);
    $display("DONE");
    $finish;
  end

endmodule
