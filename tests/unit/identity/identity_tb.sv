// Unit bench of the hopping identity search: runs a command file and prints the hop table.
module identity_tb;

  import cand_pkg::*;

  localparam int SYMBOLS = LAST_SYMBOL + 1;
  localparam int ENGINE_CYCLES = 50;             // launch to last score, as the estimate engine
  localparam int TIE_CYCLES = 3;                 // last score to tie mask
  localparam int IDLE_LIMIT = 200000;

  logic      clk = 1'b0;
  logic      rst_n = 1'b0;
  logic      scan_en = 1'b0;
  unit_cfg_t cfg = '0;

  always #5 clk = ~clk;

  // DUT
  logic        slot_change = 1'b0;
  logic [6:0]  slot = '0;
  logic        launch = 1'b0;
  logic [3:0]  launch_symbol = '0;
  logic        last_end = 1'b0;
  logic        finish;
  logic        fill;
  logic [11:0] fill_mask;
  logic        fill_voted;
  logic        fill_tracked;
  logic        clear = 1'b0;
  logic [3:0]  clear_symbol = '0;
  logic [SYMBOLS-1:0] settle;
  logic [SYMBOLS-1:0] rewrite;
  logic [3:0]  settled_hop [SYMBOLS];
  logic        busy;

  cand_identity u_identity (.*);

  // ESTIMATE ENGINE
  // Each launch gives its last score ENGINE_CYCLES later and its tie mask TIE_CYCLES after that.
  int          engine_count = -1;
  logic [11:0] engine_mask;
  logic [3:0]  engine_first;
  logic [3:0]  engine_symbol;
  logic        engine_voted;
  logic [11:0] next_mask = '0;
  logic [3:0]  next_first = '0;
  logic        next_voted = 1'b0;

  assign finish = engine_count == TIE_CYCLES;
  assign fill = engine_count == 0;
  assign fill_mask = engine_mask;
  assign fill_voted = engine_voted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_count <= -1;
    end else if (launch) begin
      engine_count <= ENGINE_CYCLES + TIE_CYCLES;
      engine_mask <= next_mask;
      engine_first <= next_first;
      engine_symbol <= launch_symbol;
      engine_voted <= next_voted;
    end else if (engine_count >= 0) begin
      engine_count <= engine_count - 1;
    end
  end

  // HOP TABLE, AS THE ESTIMATE'S OWN
  logic [3:0]         hop_value [SYMBOLS];
  logic [SYMBOLS-1:0] hop_ready;
  logic               single;

  assign single = (engine_mask & ~(12'd1 << engine_first)) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_ready <= '0;
    end else begin
      for (int s = 0; s < SYMBOLS; s++) begin
        if (clear && clear_symbol == 4'(s)) begin
          hop_ready[s] <= 1'b0;
        end
        if (settle[s]) begin
          hop_ready[s] <= 1'b1;
        end
        if (fill && engine_symbol == 4'(s)) begin
          hop_ready[s] <= single || !fill_tracked;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      if (rewrite[s]) begin
        hop_value[s] <= settled_hop[s];
      end
      if (fill && engine_symbol == 4'(s)) begin
        hop_value[s] <= engine_first;
      end
    end
  end

  // Every settled symbol must be waiting for its hop.
  int errors = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        if (settle[s] && hop_ready[s]) begin
          $display("ERROR symbol %0d settled while its hop was ready", s);
          errors++;
        end
        if (rewrite[s] && !settle[s]) begin
          $display("ERROR symbol %0d rewritten without being settled", s);
          errors++;
        end
      end
    end
  end

  // COMMANDS
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic event_cycle(input logic change, input int slot_value, input logic start,
                             input int symbol, input logic last, input int mask, input int first,
                             input logic voted);
    if (start && engine_count >= 0) begin
      $display("ERROR launch of symbol %0d while the engine runs", symbol);
      errors++;
    end
    slot_change = change;
    slot = 7'(slot_value);
    launch = start;
    launch_symbol = 4'(symbol);
    last_end = last;
    next_mask = 12'(mask);
    next_first = 4'(first);
    next_voted = voted;
    step();
    slot_change = 1'b0;
    launch = 1'b0;
    last_end = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while ((busy || engine_count >= 0) && cycles < IDLE_LIMIT) begin
      step();
      cycles++;
    end
    if (cycles == IDLE_LIMIT) begin
      $display("ERROR still busy after %0d cycles", IDLE_LIMIT);
      errors++;
    end
    step();
  endtask

  initial begin
    string path;
    string command;
    int    file;
    int    values [8];
    int    cycle_count;

    if (!$value$plusargs("commands=%s", path)) begin
      $display("ERROR no +commands file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end

    while ($fscanf(file, "%s", command) == 1) begin
      case (command)
        "reset": begin
          rst_n = 1'b0;
          repeat (3) step();
          rst_n = 1'b1;
          step();
        end

        "config": begin
          void'($fscanf(file, "%d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6]));
          cfg = '0;
          cfg.detect = 1'b1;
          cfg.lte = values[0] != 0;
          cfg.f1_on = values[1] != 0;
          cfg.f1_start = 4'(values[2]);
          cfg.f1_length = 4'(values[3]);
          cfg.f0_on = values[4] != 0;
          cfg.f0_start = 4'(values[5]);
          cfg.f0_two = values[6] != 0;
          step();
        end

        "event": begin
          void'($fscanf(file, "%d %d %d %d %d %h %d %d", values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7]));
          event_cycle(values[0] != 0, values[1], values[2] != 0, values[3], values[4] != 0, values[5],
                      values[6], values[7] != 0);
        end

        "wait": begin
          void'($fscanf(file, "%d", cycle_count));
          repeat (cycle_count) step();
        end

        "idle": begin
          wait_idle();
        end

        "clear": begin
          void'($fscanf(file, "%d", values[0]));
          clear = 1'b1;
          clear_symbol = 4'(values[0]);
          step();
          clear = 1'b0;
        end

        "table": begin
          $write("TABLE %04h", hop_ready);
          for (int s = 0; s < SYMBOLS; s++) begin
            $write(" %0d", hop_value[s]);
          end
          $write(" busy %0d\n", busy);
        end

        default: begin
          $display("ERROR unknown command %s", command);
          errors++;
        end
      endcase
    end

    $fclose(file);
    $display("DONE errors %0d", errors);
    $finish;
  end

endmodule
