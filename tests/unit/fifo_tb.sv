// ============================================================================
// fifo_tb.sv
// Unit testbench for the two-clock FIFO
// ============================================================================

`timescale 1ns / 1fs

module fifo_tb #(
  parameter int DEPTH = 128
);

  // ==========================================================================
  // Clocks, reset and stimulus settings
  // ==========================================================================
  localparam int WIDTH    = 64;
  localparam int PHASES   = 60;
  localparam int CAPACITY = DEPTH + 2;

  logic    wr_clk   = 1'b0;
  logic    rd_clk   = 1'b0;
  logic    arst_n;
  logic    wr_valid = 1'b0;
  logic    rd_ready = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic    wr_rst_n;
  logic    rd_rst_n;
  logic    wr_ready;
  logic    rd_valid;
  logic [WIDTH-1:0] rd_data;

  int      seed;
  int unsigned seed_state;
  int      wr_period_ps;
  int      rd_period_ps;
  realtime wr_period;
  realtime rd_period;
  int      wr_percent = 100;
  int      rd_percent = 100;

  nhe_async_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (
    .arst_n   (arst_n),
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data)
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("wr_period_ps=%d", wr_period_ps)) begin
      wr_period_ps = 667;
    end
    if (!$value$plusargs("rd_period_ps=%d", rd_period_ps)) begin
      rd_period_ps = 1000;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    wr_period = wr_period_ps * 1.0e-3 + $urandom_range(0, 9999) * 1.0e-7;
    rd_period = rd_period_ps * 1.0e-3 + $urandom_range(0, 9999) * 1.0e-7;
    $display("fifo_tb depth %0d seed %0d wr_period %0.6f ns rd_period %0.6f ns",
             DEPTH, seed, wr_period, rd_period);
  end

  initial begin
    #($urandom_range(1, 999) * 1.0e-3);
    forever begin
      #(wr_period / 2);
      wr_clk = ~wr_clk;
    end
  end

  initial begin
    #($urandom_range(1, 999) * 1.0e-3);
    forever begin
      #(rd_period / 2);
      rd_clk = ~rd_clk;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // Each word carries the reset epoch and a sequence number, so a word from
  // before a reset or out of order is caught at the read side.
  int               errors      = 0;
  int               epoch       = 0;
  longint unsigned  next_write  = 0;
  longint unsigned  next_read   = 0;
  longint unsigned  pushes      = 0;
  longint unsigned  pops        = 0;
  int               resets      = 0;
  int               first_push  = 0;
  int               full_seen   = 0;
  logic             wr_was_reset = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic logic [WIDTH-1:0] word_of(input int word_epoch, input longint unsigned number);
    logic [31:0] low;
    low = 32'(number) * 32'h9E37_79B1 ^ 32'(word_epoch);
    return {16'(word_epoch), 16'(number), low};
  endfunction

  // Write side
  always @(posedge wr_clk) begin
    if (!arst_n && wr_ready) begin
      fail("wr_ready high during reset");
    end
    if (wr_valid && wr_ready) begin
      if (wr_data !== word_of(epoch, next_write)) begin
        fail("bench drove an unexpected word");
      end
      pushes++;
      next_write++;
      if (wr_was_reset) begin
        first_push++;
      end
    end
    if (wr_valid && !wr_ready && arst_n && wr_rst_n) begin
      full_seen++;
    end
    wr_was_reset = !wr_rst_n;
    wr_valid <= ($urandom_range(1, 100) <= wr_percent);
    wr_data  <= word_of(epoch, next_write);
  end

  // Read side
  always @(posedge rd_clk) begin
    if (!arst_n && rd_valid) begin
      fail("rd_valid high during reset");
    end
    if (rd_valid && rd_ready) begin
      if (rd_data !== word_of(epoch, next_read)) begin
        fail($sformatf("read %h, expected %h", rd_data, word_of(epoch, next_read)));
        next_read = {32'h0, rd_data[47:32]};
      end
      next_read++;
      pops++;
    end
    rd_ready <= ($urandom_range(1, 100) <= rd_percent);
  end

  // Crossing pointers step one bit at a time
  logic [$clog2(DEPTH):0] last_wr_gray = '0;
  logic [$clog2(DEPTH):0] last_rd_gray = '0;

  always @(dut.wr_gray) begin
    if (dut.wr_gray != '0 && $countones(dut.wr_gray ^ last_wr_gray) != 1) begin
      fail($sformatf("write pointer stepped %b to %b", last_wr_gray, dut.wr_gray));
    end
    last_wr_gray = dut.wr_gray;
  end

  always @(dut.rd_gray) begin
    if (dut.rd_gray != '0 && $countones(dut.rd_gray ^ last_rd_gray) != 1) begin
      fail($sformatf("read pointer stepped %b to %b", last_rd_gray, dut.rd_gray));
    end
    last_rd_gray = dut.rd_gray;
  end

  // Reset clears both ends of the scoreboard
  always @(negedge arst_n) begin
    epoch++;
    next_write = 0;
    next_read  = 0;
    resets++;
    wr_data = word_of(epoch, 0);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic run_rates(input int write_percent, input int read_percent, input int cycles);
    wr_percent = write_percent;
    rd_percent = read_percent;
    repeat (cycles) @(posedge rd_clk);
  endtask

  task automatic reset_pulse(input realtime length);
    #($urandom_range(1, 99) * 1.0e-3);
    arst_n = 1'b0;
    #(length);
    arst_n = 1'b1;
  endtask

  // Capacity: a stalled reader lets exactly DEPTH + 2 words in
  task automatic check_capacity();
    longint unsigned start;
    rd_percent = 0;
    wr_percent = 0;
    repeat (8) @(posedge rd_clk);
    reset_pulse(3.0);
    repeat (8) @(posedge rd_clk);
    start = pushes;
    wr_percent = 100;
    repeat (3 * CAPACITY) @(posedge wr_clk);
    repeat (8) @(posedge rd_clk);
    repeat (3 * CAPACITY) @(posedge wr_clk);
    if (pushes - start != CAPACITY) begin
      fail($sformatf("stalled reader took %0d words, expected %0d", pushes - start, CAPACITY));
    end
  endtask

  // Throughput: with both ends free, the slower clock moves a word each cycle
  task automatic check_throughput();
    longint unsigned start;
    int cycles;
    realtime began;
    run_rates(100, 100, 50);
    start = (wr_period > rd_period) ? pushes : pops;
    began = $realtime;
    cycles = 400;
    if (wr_period > rd_period) begin
      repeat (cycles) @(posedge wr_clk);
      if (pushes - start < cycles - 2) begin
        fail($sformatf("write side took %0d words in %0d cycles", pushes - start, cycles));
      end
    end else begin
      repeat (cycles) @(posedge rd_clk);
      if (pops - start < cycles - 2) begin
        fail($sformatf("read side gave %0d words in %0d cycles", pops - start, cycles));
      end
    end
  endtask

  // Reset falls from unknown, so that the asynchronous clear sees an edge
  // in four-state simulation.
  initial begin
    #0.1;
    arst_n = 1'b0;
    #20.0;
    arst_n = 1'b1;
    repeat (5) @(posedge rd_clk);

    check_capacity();
    check_throughput();

    for (int phase = 0; phase < PHASES; phase++) begin
      int write_percent;
      int read_percent;
      write_percent = $urandom_range(0, 4) == 0 ? 100 : $urandom_range(5, 100);
      read_percent  = $urandom_range(0, 4) == 0 ? 100 : $urandom_range(5, 100);
      fork
        run_rates(write_percent, read_percent, $urandom_range(50, 600));
        begin
          if ($urandom_range(0, 2) == 0) begin
            #($urandom_range(0, 200000) * 1.0e-3);
            reset_pulse($urandom_range(50, 12000) * 1.0e-3);
          end
        end
      join
    end

    // drain
    wr_percent = 0;
    rd_percent = 100;
    repeat (4 * CAPACITY) @(posedge rd_clk);
    if (next_read != next_write) begin
      fail($sformatf("drain ended at %0d of %0d words", next_read, next_write));
    end

    $display("pushes %0d, pops %0d, resets %0d, first-cycle pushes %0d, full stalls %0d",
             pushes, pops, resets, first_push, full_seen);
    if (resets < 10 || first_push < 5 || full_seen == 0) begin
      fail("stimulus did not reach its minimum counts");
    end
    if (errors == 0) begin
      $display("PASS fifo_tb depth %0d", DEPTH);
    end else begin
      $display("FAIL fifo_tb depth %0d (%0d errors)", DEPTH, errors);
    end
    $finish;
  end

  initial begin
    #2000000.0;
    fail("watchdog");
    $display("FAIL fifo_tb depth %0d (%0d errors)", DEPTH, errors);
    $finish;
  end

endmodule
