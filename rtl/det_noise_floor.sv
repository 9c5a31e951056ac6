// Noise floor of the PUCCH region, its start from the quietest PRB, and the thresholds derived from it.
module det_noise_floor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  noise_factor,              // 64ths of the floor
  input  logic [7:0]  dmrs_factor,
  input  logic [31:0] floor_minimum,

  input  logic        judged,                    // a PRB has been judged
  input  logic        judged_region,             // it lies in the PUCCH region and gives a sample
  input  logic        judged_symbol_last,        // it closes its symbol
  input  logic [31:0] sample,
  input  logic        apply,                     // the next region PRB has taken its threshold

  output logic [31:0] floor,
  output logic        loaded,
  output logic [29:0] noise_threshold,
  output logic        search_loaded,             // floor state for the format 2 search
  output logic [38:0] search_threshold          // f F_e / 2: 2 P > f F_e is P > this
);

  localparam logic [31:0] EMPTY = 32'hFFFFFFFF;

  // START SYMBOL
  // Until the floor is loaded, each sample lowers it at once to the smaller of the two.
  logic [31:0] start_floor;

  assign start_floor = (judged_region & (sample < floor)) ? sample : floor;

  // PENDING SAMPLE
  // Once loaded, a sample waits until the next region PRB has taken its threshold, so a
  // PRB's threshold never depends on the PRB just before it.
  logic        pending;
  logic [31:0] pending_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (judged & judged_region & loaded) begin
      pending <= 1'b1;
    end else if (apply) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (judged & judged_region) begin
      pending_sample <= sample;
    end
  end

  // FLOOR
  // Moves by a quarter of the difference downwards and a sixty-fourth upwards, so it
  // settles on the quiet PRBs of the region. The step is registered before it is added.
  logic signed [32:0] difference;
  logic [31:0]        step;
  logic               step_valid;

  assign difference = $signed({1'b0, pending_sample}) - $signed({1'b0, floor});

  always_ff @(posedge clk) begin
    if (apply & pending) begin
      step <= 32'(difference >>> (difference[32] ? 2 : 6));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor <= EMPTY;
      loaded <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= apply & pending;
      if (judged & ~loaded) begin
        floor <= start_floor;
        loaded <= judged_symbol_last & (start_floor != EMPTY);
      end else if (step_valid) begin
        floor <= floor + step;
      end
    end
  end

  // FACTOR PRODUCTS
  // Both follow the floor three cycles behind: effective floor, product, threshold.
  logic [31:0] floor_effective;
  logic [39:0] noise_product;
  logic [39:0] dmrs_product;
  logic [33:0] noise_scaled;
  logic [38:0] dmrs_half;

  assign noise_product = floor_effective * noise_factor;
  assign dmrs_product = floor_effective * dmrs_factor;

  always_ff @(posedge clk) begin
    floor_effective <= (floor < floor_minimum) ? floor_minimum : floor;
    noise_scaled <= noise_product[39:6];
    dmrs_half <= dmrs_product[39:1];
  end

  always_ff @(posedge clk) begin
    if (noise_scaled > 34'h3FFFFFFF) begin
      noise_threshold <= 30'h3FFFFFFF;
    end else if (noise_scaled == 34'd0) begin
      noise_threshold <= 30'd1;
    end else begin
      noise_threshold <= noise_scaled[29:0];
    end
  end

  // STATE FOR THE FORMAT 2 SEARCH
  // Taken when the products have caught up with a judged PRB, and not at a later step, so
  // a PRB's DMRS test sees the floor after the PRB before it was judged even when its own
  // first group moves the floor before the test.
  logic [2:0] catch_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      catch_up <= 3'd0;
      search_loaded <= 1'b0;
    end else begin
      catch_up <= {catch_up[1:0], judged};
      if (catch_up[2]) begin
        search_loaded <= loaded;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (catch_up[2]) begin
      search_threshold <= dmrs_half;
    end
  end

endmodule
