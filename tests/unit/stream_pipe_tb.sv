// ============================================================================
// stream_pipe_tb.sv
// Unit testbench for the credit stream pipeline
// ============================================================================

`timescale 1ns / 1ps

module stream_pipe_tb #(
  parameter int STAGES = 2
);

  // ==========================================================================
  // Clock, reset and design under test
  // ==========================================================================
  localparam int WIDTH = 64;
  localparam int DEPTH = 2 * STAGES + 2;

  logic             clk       = 1'b0;
  logic             rst_n     = 1'b0;
  logic             flush     = 1'b0;
  logic             in_valid  = 1'b0;
  logic [WIDTH-1:0] in_data   = '0;
  logic             out_ready = 1'b0;
  logic             in_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  int          seed;
  int unsigned seed_state;
  int          errors = 0;

  nhe_stream_pipe #(
    .WIDTH  (WIDTH),
    .STAGES (STAGES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // Words accepted at the source are expected at the sink in order. An edge
  // with the reset or flush high discards every word in flight, and a word
  // accepted at that edge.
  logic [WIDTH-1:0] expected [$];
  longint           sent      = 0;
  longint           received  = 0;
  longint           cycle     = 0;
  longint           accepted  = 0;

  function automatic logic [WIDTH-1:0] word_for(input longint number);
    return {32'(number * 64'h9E37_79B9), 32'(number)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || flush) begin
      expected.delete();
    end else begin
      if (out_valid && out_ready) begin
        received <= received + 1;
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: word %h with none expected", cycle, out_data);
        end else begin
          if (out_data !== expected[0]) begin
            errors++;
            $display("ERROR cycle %0d: word %h, expected %h", cycle, out_data, expected[0]);
          end
          void'(expected.pop_front());
        end
      end
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        accepted <= accepted + 1;
      end
      if (expected.size() > DEPTH) begin
        errors++;
        $display("ERROR cycle %0d: %0d words in flight, more than %0d", cycle, expected.size(), DEPTH);
      end
    end
  end

  // ==========================================================================
  // Source and sink
  // ==========================================================================
  int source_percent = 100;
  int sink_percent   = 100;

  // A raised in_valid holds its word until it moves, as at a FIFO head.
  always @(posedge clk) begin
    if (!rst_n || flush || !in_valid || in_ready) begin
      if (($urandom % 100) < source_percent) begin
        in_valid <= 1'b1;
        in_data  <= word_for(sent);
        sent     <= sent + 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
    out_ready <= ($urandom % 100) < sink_percent;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_clear(input bit use_flush, input int length);
    @(negedge clk);
    if (use_flush) begin
      flush = 1'b1;
    end else begin
      rst_n = 1'b0;
    end
    repeat (length) @(negedge clk);
    flush = 1'b0;
    rst_n = 1'b1;
  endtask

  // Full rate: after the pipeline fills, one word moves every cycle.
  task automatic check_rate(input string label);
    longint start;
    source_percent = 100;
    sink_percent   = 100;
    run_cycles(4 * DEPTH);
    start = received;
    run_cycles(300);
    if (received - start != 300) begin
      errors++;
      $display("ERROR %s: %0d words in 300 cycles at full rate", label, received - start);
    end else begin
      $display("%s: 300 words in 300 cycles", label);
    end
  endtask

  // Credits: with the sink stalled, exactly DEPTH words enter.
  task automatic check_credits(input string label);
    longint start;
    source_percent = 100;
    sink_percent   = 0;
    run_cycles(4 * DEPTH + 8);
    pulse_clear(1'b1, 1);
    start = accepted;
    run_cycles(4 * DEPTH + 8);
    if (accepted - start != DEPTH) begin
      errors++;
      $display("ERROR %s: %0d words taken with the sink stalled, expected %0d", label, accepted - start, DEPTH);
    end
    if (in_ready) begin
      errors++;
      $display("ERROR %s: in_ready high with every credit spent", label);
    end
    sink_percent = 100;
    run_cycles(4 * DEPTH);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    $display("stream_pipe_tb stages %0d depth %0d seed %0d", STAGES, DEPTH, seed);

    run_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;

    check_rate("rate after reset");
    check_credits("credits after reset");

    // Random back-pressure, with a clear in mid-transfer now and then
    for (int phase = 0; phase < 40; phase++) begin
      source_percent = $urandom_range(10, 100);
      sink_percent   = $urandom_range(0, 100);
      run_cycles($urandom_range(20, 200));
      if (phase % 5 == 4) begin
        pulse_clear($urandom_range(0, 1), $urandom_range(1, 6));
      end
    end

    check_rate("rate after random traffic");
    pulse_clear(1'b1, $urandom_range(1, 6));
    check_rate("rate after a flush");
    check_credits("credits after a flush");

    // Drain and compare counts
    source_percent = 0;
    sink_percent   = 100;
    run_cycles(4 * DEPTH + 8);
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d words never arrived", expected.size());
    end
    if (out_valid) begin
      errors++;
      $display("ERROR out_valid high after the drain");
    end

    if (errors == 0) begin
      $display("PASS stream_pipe_tb stages %0d, %0d words", STAGES, received);
    end else begin
      $display("FAIL stream_pipe_tb stages %0d (%0d errors)", STAGES, errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL stream_pipe_tb: watchdog");
    $finish;
  end

endmodule
