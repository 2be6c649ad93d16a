// ============================================================================
// merge_tb.sv
// Unit testbench for the merge pass
// ============================================================================

`timescale 1ns/1ps

module merge_tb;

  import nhe_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------
  logic                                         clk = 1'b0;
  logic                                         rst_n;
  logic                                         start;
  logic                                         abort;
  logic                                         done;
  logic                                         merge_ren;
  logic [WORD_ADDR_WIDTH-1:0]                   merge_raddr;
  logic [SLICES-1:0][BANKS-1:0][WORD_WIDTH-1:0] merge_rdata;
  logic                                         mg_valid;
  logic [WORD_WIDTH-1:0]                        mg_data;
  logic                                         mg_ready;

  always #0.5 clk = ~clk;

  nhe_merge dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .abort       (abort),
    .done        (done),
    .merge_ren   (merge_ren),
    .merge_raddr (merge_raddr),
    .merge_rdata (merge_rdata),
    .mg_valid    (mg_valid),
    .mg_data     (mg_data),
    .mg_ready    (mg_ready)
  );

  // --------------------------------------------------------------------------
  // Bank read ports
  // --------------------------------------------------------------------------
  // Each bank captures the address at one edge and registers the macro data
  // at the next, so data arrives two cycles after merge_ren, then holds.
  logic [WORD_WIDTH-1:0] contents [SLICES][BANKS][WORDS];
  logic [WORD_WIDTH-1:0] macro_out [SLICES][BANKS];
  logic                  read_seen;

  always_ff @(posedge clk) begin
    read_seen <= merge_ren;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (merge_ren) macro_out[s][b] <= contents[s][b][merge_raddr];
        if (read_seen) merge_rdata[s][b] <= macro_out[s][b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sink and checks
  // --------------------------------------------------------------------------
  int unsigned errors;
  int unsigned seed;
  int unsigned seed_state;
  int unsigned received;
  int unsigned passes;
  int unsigned aborts;
  int unsigned holds;
  int unsigned ready_percent;
  int unsigned stall_left;
  logic        last_valid;
  logic        last_ready;
  logic [63:0] last_data;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR %0t %s", $time, text);
  endtask

  function automatic logic [63:0] expected_word(input int unsigned bin);
    logic [31:0] total [SLICES];
    for (int s = 0; s < SLICES; s++) begin
      total[s] = 0;
      for (int b = 0; b < BANKS; b++) begin
        total[s] = total[s] + 32'(contents[s][b][bin / 4][(bin % 4) * 16 +: 16]);
      end
    end
    return {total[1], total[0]};
  endfunction

  task automatic fill(input int unsigned style);
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < WORDS; w++) begin
          case (style)
            0: contents[s][b][w] = {32'($urandom), 32'($urandom)};
            1: contents[s][b][w] = '1;
            default: contents[s][b][w] = {16'(w * 4 + 3 + s), 16'(w * 4 + 2 + b), 16'(w * 4 + 1), 16'(w * 4)};
          endcase
        end
      end
    end
  endtask

  task automatic cycle(input logic start_now, input logic abort_now);
    @(negedge clk);
    if (last_valid && !last_ready && (!mg_valid || mg_data !== last_data)) begin
      fail("mg_data changed while valid and not ready");
    end
    if (last_valid && !last_ready) holds++;
    if (stall_left != 0) begin
      stall_left--;
      mg_ready = 1'b0;
    end else if ($urandom_range(99) < 2) begin
      stall_left = $urandom_range(30);
      mg_ready = 1'b0;
    end else begin
      mg_ready = ($urandom_range(99) < ready_percent);
    end
    start = start_now;
    abort = abort_now;
    if (mg_valid && mg_ready && !abort_now) begin
      if (received >= BINS) begin
        fail("word after the last bin");
      end else if (mg_data !== expected_word(received)) begin
        fail($sformatf("bin %0d: %h expected %h", received, mg_data, expected_word(received)));
      end
      received++;
    end
    last_valid = mg_valid && !abort_now;
    last_ready = mg_ready;
    last_data  = mg_data;
  endtask

  task automatic full_pass(input int unsigned style, input int unsigned readiness);
    int unsigned guard;
    fill(style);
    ready_percent = readiness;
    received = 0;
    cycle(1'b1, 1'b0);
    cycle(1'b0, 1'b0);
    if (done) fail("done right after start");
    guard = 0;
    while (!done && guard < 100000) begin
      cycle(1'b0, 1'b0);
      guard++;
    end
    if (received != BINS) fail($sformatf("pass ended after %0d words", received));
    for (int i = 0; i < 20; i++) cycle(1'b0, 1'b0);
    if (mg_valid || merge_ren) fail("activity after done");
    passes++;
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    errors = 0;
    received = 0;
    passes = 0;
    aborts = 0;
    holds = 0;
    stall_left = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    start = 1'b0;
    abort = 1'b0;
    mg_ready = 1'b0;
    ready_percent = 100;

    rst_n = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (mg_valid || merge_ren) fail("active in reset");
    end
    rst_n = 1'b1;

    // Passes at full rate, under back-pressure, and with saturated counters
    full_pass(2, 100);
    full_pass(0, 100);
    full_pass(0, 50);
    full_pass(0, 10);
    full_pass(1, 70);

    // Aborts at random points, each followed by a clean pass
    for (int i = 0; i < 10; i++) begin
      fill(0);
      received = 0;
      ready_percent = 60;
      cycle(1'b1, 1'b0);
      repeat ($urandom_range(700, 1)) cycle(1'b0, 1'b0);
      cycle(1'b0, 1'b1);
      aborts++;
      for (int j = 0; j < 5; j++) begin
        cycle(1'b0, 1'b0);
        if (mg_valid || merge_ren) fail("activity after abort");
      end
      if (!done) fail("done low after abort");
      full_pass(0, 80);
    end

    $display("merge_tb: seed %0d passes %0d aborts %0d stalled holds %0d errors %0d", seed, passes, aborts, holds, errors);
    if (passes != 15 || holds == 0) fail("coverage short");
    if (errors == 0) begin
      $display("PASS merge_tb");
    end else begin
      $display("FAIL merge_tb");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL merge_tb watchdog");
    $finish;
  end

endmodule
