// Unit bench of the RM decoder: feeds codewords from a case file and prints every result.
module rm_decoder_tb;

  import eridanus_pkg::*;

  localparam int RESULT_LIMIT = 2000;            // cycles from a codeword's end to its result

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic           idle;
  logic           start = 1'b0;
  report_key_t    start_key = '0;
  logic [6:0]     start_a = '0;
  logic           beat_valid = 1'b0;
  logic [63:0]    beat_data = '0;
  logic [7:0]     beat_flips = '0;
  logic           finish = 1'b0;
  logic           result_valid;
  logic           result_ready = 1'b0;
  decode_result_t result;

  rm_decoder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .idle         (idle),
    .start        (start),
    .start_key    (start_key),
    .start_a      (start_a),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_flips   (beat_flips),
    .finish       (finish),
    .good         (1'b1),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result       (result)
  );

  // CASES
  // A case is a line "A key beats" and then one line "flips data" per beat, in hex.
  string  path;
  integer file;
  integer a;
  integer key;
  integer beats;
  integer fields;
  integer waited;
  logic [7:0]  flips;
  logic [63:0] data;

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $display("ERROR no +cases file");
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

    while ($fscanf(file, "%d %h %d", a, key, beats) == 3) begin
      while (!idle) @(posedge clk);
      #0.1;
      start = 1'b1;
      start_a = 7'(a);
      start_key = report_key_t'(key);
      @(posedge clk);
      #0.1 start = 1'b0;

      for (int beat = 0; beat < beats; beat++) begin
        fields = $fscanf(file, "%h %h", flips, data);
        beat_valid = 1'b1;
        beat_flips = flips;
        beat_data = data;
        @(posedge clk);
        #0.1;
      end
      beat_valid = 1'b0;
      finish = 1'b1;
      @(posedge clk);
      #0.1 finish = 1'b0;

      waited = 0;
      while (!result_valid && waited < RESULT_LIMIT) begin
        @(posedge clk);
        #0.1 waited++;
      end
      if (!result_valid) begin
        $display("ERROR no result within %0d cycles", RESULT_LIMIT);
        $finish;
      end
      $display("RESULT %0h %0d %0d %0d %0h", result.key, result.a, result.crc_ok, result.metric,
               result.payload);
      result_ready = 1'b1;
      @(posedge clk);
      #0.1 result_ready = 1'b0;
    end
    $display("DONE");
    $finish;
  end

endmodule
