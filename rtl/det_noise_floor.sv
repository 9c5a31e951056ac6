// Noise floor of the PUCCH region and the thresholds derived from it.
module det_noise_floor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  noise_factor,              // 64ths of the floor
  input  logic [7:0]  dmrs_factor,
  input  logic [31:0] floor_minimum,

  input  logic        sample_valid,              // a PUCCH-region PRB has been judged
  input  logic [19:0] sample_total,              // its noise estimate in decision energy units
  input  logic [2:0]  sample_exponent,
  input  logic        apply,                     // the next region PRB has taken its threshold
  input  logic [2:0]  exponent,                  // of the PRB whose first group comes next

  output logic [31:0] floor,                     // energy units
  output logic [16:0] noise_threshold,           // decision energy units of that PRB
  output logic [43:0] dmrs_threshold             // squared sample units
);

  // NOISE SAMPLE IN ENERGY UNITS
  // A decision energy unit is 16^exponent / 4096 energy units. The sample waits until the
  // next region PRB has taken its threshold, so a PRB's threshold never depends on the
  // PRB just before it.
  logic [47:0] sample;
  logic        pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (sample_valid) begin
      pending <= 1'b1;
    end else if (apply) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample <= 48'(sample_total) << {sample_exponent, 2'b00};
    end
  end

  // FLOOR
  // Moves by a quarter of the difference downwards and a sixty-fourth upwards, so it
  // settles on the quiet PRBs of the region. Samples saturate at 32 bits, so the floor
  // stays within them. The step is registered before it is added.
  logic [31:0]        sample_saturated;
  logic               loaded;
  logic signed [32:0] difference;
  logic signed [32:0] step;
  logic               step_valid;
  logic               floor_changed;

  assign sample_saturated = (sample[47:44] != 4'd0) ? 32'hFFFFFFFF : sample[43:12];
  assign difference = $signed({1'b0, sample_saturated}) - $signed({1'b0, floor});

  always_ff @(posedge clk) begin
    if (apply & pending) begin
      step <= loaded ? (difference >>> (difference[32] ? 2 : 6)) : difference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      step_valid <= 1'b0;
      floor <= 32'd0;
      floor_changed <= 1'b1;
    end else begin
      step_valid <= apply & pending;
      floor_changed <= step_valid;
      if (apply & pending) begin
        loaded <= 1'b1;
      end
      if (step_valid) begin
        floor <= floor + step[31:0];
      end
    end
  end

  // FACTOR PRODUCTS
  // Shift and add over sixteen cycles, the noise factor first.
  logic [31:0] floor_effective;
  logic [4:0]  bit_count;
  logic        multiplying;
  logic [39:0] product;
  logic [39:0] product_next;
  logic [7:0]  factor;
  logic [39:0] noise_product;

  // Registered, so the comparison stays out of the adder's cycle; the floor is stable for
  // two cycles before the products start.
  always_ff @(posedge clk) begin
    floor_effective <= (floor < floor_minimum) ? floor_minimum : floor;
  end

  assign factor = bit_count[3] ? dmrs_factor : noise_factor;
  assign product_next = ((bit_count[2:0] == 3'd0) ? 40'd0 : (product << 1))
                      + (factor[3'd7 - bit_count[2:0]] ? 40'(floor_effective) : 40'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      bit_count <= 5'd0;
    end else if (floor_changed) begin
      multiplying <= 1'b1;
      bit_count <= 5'd0;
    end else if (multiplying) begin
      multiplying <= bit_count != 5'd15;
      bit_count <= bit_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (multiplying) begin
      product <= product_next;
      if (bit_count == 5'd7) begin
        noise_product <= product_next;
      end
      if (bit_count == 5'd15) begin
        dmrs_threshold <= 44'(product_next) << 2;
      end
    end
  end

  // NOISE THRESHOLD
  // The floor is a noise group total, twelve mean noise hypotheses; in decision units of
  // the PRB it is 4096 floor / 16^exponent.
  logic [45:0] scaled_product;

  assign scaled_product = (46'(noise_product) << 6) >> {exponent, 2'b00};

  always_ff @(posedge clk) begin
    if (scaled_product > 46'h1FFFF) begin
      noise_threshold <= 17'h1FFFF;
    end else if (scaled_product == 46'd0) begin
      noise_threshold <= 17'd1;
    end else begin
      noise_threshold <= scaled_product[16:0];
    end
  end

endmodule
