// Noise floor of the PUCCH region, its start from the quietest PRB, and the thresholds derived from it.
module det_noise_floor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  noise_factor,              // 64ths of the floor
  input  logic [7:0]  dmrs_factor,
  input  logic [31:0] floor_minimum,

  input  logic        symbol_start,              // first pass-0 beat of a PRB 0
  input  logic        take,                      // first pass-0 beat of a region PRB
  input  logic        judged,                    // a region PRB has been judged
  input  logic [31:0] sample,
  input  logic        hold,                      // the sample leaves the floor as it is

  output logic [31:0] floor,
  output logic        taken_loaded,              // as taken by the last region PRB
  output logic [29:0] noise_threshold,
  output logic [38:0] search_threshold           // f F_e / 2: 2 P > f F_e is P > this
);

  localparam logic [31:0] EMPTY = 32'hFFFFFFFF;

  // LOADING
  // A start symbol ends at the next PRB 0, which takes the loaded floor when the start
  // symbol left one between 0 and all ones, and starts another start symbol otherwise.
  logic loaded;
  logic load;
  logic restart;

  assign load = symbol_start & ~loaded & (floor != 32'd0) & (floor != EMPTY);
  assign restart = symbol_start & ~loaded & ~load;

  // SAMPLE ORDER
  // A sample is applied once the next region PRB has taken the floor, whichever of the two
  // comes first. Passes run back to back, so a region PRB normally takes the floor while
  // the one before it is still being judged, and its sample then applies as it arrives.
  logic [1:0]  outstanding;                      // region PRBs that took the floor, not yet judged
  logic        armed;                            // a take waits for the sample before it
  logic        pending;                          // a sample waits for the next take
  logic [31:0] pending_sample;
  logic        pending_hold;
  logic        apply;
  logic        apply_pending;
  logic        apply_valid;
  logic [31:0] apply_sample;
  logic        apply_hold;

  assign apply_pending = take & pending;
  assign apply = apply_pending | (take & judged) | (judged & armed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      armed <= 1'b0;
      pending <= 1'b0;
      apply_valid <= 1'b0;
    end else begin
      outstanding <= outstanding + 2'(take) - 2'(judged);
      apply_valid <= apply;
      if (take) begin
        pending <= pending & judged;
        armed <= judged ? (outstanding > 2'd1) : (~pending & (outstanding != 2'd0));
      end else if (judged) begin
        pending <= ~armed;
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (judged & (apply_pending | ~apply)) begin
      pending_sample <= sample;
      pending_hold <= hold;
    end
    if (apply) begin
      apply_sample <= apply_pending ? pending_sample : sample;
      apply_hold <= apply_pending ? pending_hold : hold;
    end
  end

  // FLOOR
  // Unloaded, each sample lowers the floor to the smaller of the two. Loaded, it moves by
  // a quarter of the difference downwards and by a sixty-fourth, rounded up, upwards, so it
  // settles on the quiet PRBs of the region. A sample above twice the floor is not noise
  // (shared-channel data, a crowded group, an unfound format 2 user) and lifts the floor by
  // F / 1024, rounded up, so a loaded region moves it little while a real rise of the noise
  // is still followed. The step is registered before it is added.
  logic signed [32:0] difference;
  logic               above_twice;
  logic [21:0]        limited_step;
  logic [31:0]        step;
  logic               step_valid;
  logic [31:0]        start_floor;

  assign difference = $signed({1'b0, apply_sample}) - $signed({1'b0, floor});
  assign above_twice = {1'b0, apply_sample} > {floor, 1'b0};
  assign limited_step = floor[31:10] + 22'(|floor[9:0]);
  assign start_floor = restart ? EMPTY : floor;

  always_ff @(posedge clk) begin
    if (apply_valid & loaded) begin
      if (apply_hold) begin
        step <= 32'd0;
      end else if (difference[32]) begin
        step <= 32'(difference >>> 2);
      end else if (above_twice) begin
        step <= 32'(limited_step);
      end else begin
        step <= 32'((34'(difference) + 34'sd63) >>> 6);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor <= EMPTY;
      loaded <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= apply_valid & loaded;
      if (load) begin
        loaded <= 1'b1;
      end
      if (apply_valid & ~loaded) begin
        floor <= ((apply_sample < start_floor) & ~apply_hold) ? apply_sample : start_floor;
      end else if (restart) begin
        floor <= EMPTY;
      end else if (step_valid) begin
        floor <= floor + step;
      end
    end
  end

  // TAKEN FLOOR AND ITS PRODUCTS
  // The thresholds follow a take by three cycles: effective floor, products, threshold.
  logic [31:0] floor_effective;
  logic [39:0] noise_product;
  logic [39:0] dmrs_product;
  logic [33:0] noise_scaled;

  assign noise_product = floor_effective * noise_factor;
  assign dmrs_product = floor_effective * dmrs_factor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_loaded <= 1'b0;
    end else if (take) begin
      taken_loaded <= loaded | load;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      floor_effective <= (floor < floor_minimum) ? floor_minimum : floor;
    end
    noise_scaled <= noise_product[39:6];
    search_threshold <= dmrs_product[39:1];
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

endmodule
