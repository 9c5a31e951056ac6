// Block exponents of a PRB from the peak sample magnitude of its pass-0 REs.
module det_exponent
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        raw_valid,
  input  logic [63:0] raw_data,
  input  re_ctl_t     raw_ctl,

  output logic        done,                      // one cycle, after RE 11 of pass 0
  output logic [2:0]  exponent,                  // accumulators shift by twice this, 7 magnitude bits left
  output logic [3:0]  sample_exponent,           // of the samples, 7 magnitude bits left
  output re_tag_t     tag
);

  // PEAK MAGNITUDE
  // Ones' complement magnitudes avoid an incrementer per sample; the exponents add the one back.
  logic [3:0][14:0] magnitude;
  logic [14:0]      beat_peak_next;
  logic [14:0]      beat_peak;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  re_tag_t          beat_tag;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = raw_data[16*i+15] ? ~raw_data[16*i +: 15] : raw_data[16*i +: 15];
    end
    beat_peak_next = magnitude[0];
    for (int i = 1; i < 4; i++) begin
      if (magnitude[i] > beat_peak_next) begin
        beat_peak_next = magnitude[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= raw_valid & ~raw_ctl.replay & (raw_ctl.pass == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    beat_peak <= beat_peak_next;
    beat_first <= raw_ctl.first;
    beat_last <= raw_ctl.last;
    beat_tag <= raw_ctl.tag;
  end

  logic [14:0] peak;
  logic        peak_done;
  re_tag_t     peak_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= beat_valid & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      peak <= (beat_first | (beat_peak > peak)) ? beat_peak : peak;
      peak_tag <= beat_tag;
    end
  end

  // EXPONENTS
  // No accumulator component exceeds 25 (peak + 1) + 16 and no sample exceeds peak + 1.
  logic [19:0] bound;
  logic [15:0] sample_bound;
  logic [3:0]  excess;
  logic [2:0]  exponent_next;
  logic [3:0]  sample_exponent_next;

  assign bound = (20'(peak) << 4) + (20'(peak) << 3) + 20'(peak) + 20'd41;
  assign sample_bound = 16'(peak) + 16'd1;

  // The accumulator shift is rounded up to an even count, so the row shifters have half
  // the positions.
  always_comb begin
    excess = 4'd0;
    sample_exponent_next = 4'd0;
    for (int b = 7; b < 20; b++) begin
      if (bound[b]) begin
        excess = 4'(b - 6);
      end
    end
    for (int b = 7; b < 16; b++) begin
      if (sample_bound[b]) begin
        sample_exponent_next = 4'(b - 6);
      end
    end
  end

  assign exponent_next = excess[3:1] + {2'b00, excess[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= peak_done;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_done) begin
      exponent <= exponent_next;
      sample_exponent <= sample_exponent_next;
      tag <= peak_tag;
    end
  end

endmodule
