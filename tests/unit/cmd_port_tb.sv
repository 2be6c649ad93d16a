// ============================================================================
// cmd_port_tb.sv
// Unit testbench for the command port
// ============================================================================

`timescale 1ns/1ps

module cmd_port_tb;

  import nhe_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------
  logic                                     clk = 1'b0;
  logic                                     rst_n;
  logic                                     zero_start;
  logic                                     zero_done;
  logic [SLICES-1:0]                        spill_valid;
  logic [SLICES-1:0][BIN_WIDTH-1:0]         spill_bin;
  logic [SLICES-1:0][SPILL_COUNT_WIDTH-1:0] spill_count;
  logic [SLICES-1:0]                        spill_pop;
  logic                                     wb_enable;
  logic                                     wb_valid;
  logic [63:0]                              wb_data;
  logic                                     wb_ready;
  logic                                     wb_issued;
  logic                                     abort;
  logic                                     idle;
  logic                                     cmd_valid;
  logic                                     cmd_write;
  logic [10:0]                              cmd_addr;
  logic [63:0]                              cmd_data;
  logic                                     cmd_ready;

  always #0.5 clk = ~clk;

  nhe_cmd_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .zero_start  (zero_start),
    .zero_done   (zero_done),
    .spill_valid (spill_valid),
    .spill_bin   (spill_bin),
    .spill_count (spill_count),
    .spill_pop   (spill_pop),
    .wb_enable   (wb_enable),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .wb_ready    (wb_ready),
    .wb_issued   (wb_issued),
    .abort       (abort),
    .idle        (idle),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready)
  );

  // --------------------------------------------------------------------------
  // Sources, sink and reference
  // --------------------------------------------------------------------------
  // Spill sources are queues of (bin, count); the write-back source is a
  // stream of words, which the port holds in its two-word input register
  // (wb_held) until it issues them. Taken commands wait in the reference
  // list until the sink accepts them, after the write-zero commands of the
  // current phase.
  int unsigned  queue_bin   [2][$];
  int unsigned  queue_count [2][$];
  logic [63:0]  wb_word;
  logic         wb_have;
  logic [63:0]  wb_held [$];

  logic         expect_write [$];
  logic [10:0]  expect_addr  [$];
  logic [63:0]  expect_data  [$];

  logic         zero_phase;
  int unsigned  zero_expect;
  int unsigned  zero_limit;
  logic         aborting;
  logic         abort_allow;
  logic         last_valid;
  logic         last_ready;
  logic         last_write;
  logic [10:0]  last_addr;
  logic [63:0]  last_data;
  int unsigned  wait_count [3];

  int unsigned  errors;
  int unsigned  delivered;
  int unsigned  zero_delivered;
  int unsigned  spill_delivered;
  int unsigned  wb_delivered;
  int unsigned  wb_issue_count;
  int unsigned  wb_full_words;
  int unsigned  stall_holds;
  int unsigned  aborts;
  int unsigned  resets;
  int unsigned  abort_deliveries;
  int unsigned  seed;
  int unsigned  seed_state;

  int unsigned  ready_percent;
  int unsigned  spill_percent;
  int unsigned  wb_percent;
  int unsigned  abort_per_mille;
  int unsigned  stall_left;
  int unsigned  stall_percent;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR %0t %s", $time, text);
  endtask

  function automatic logic [63:0] random_word();
    return {32'($urandom), 32'($urandom)};
  endfunction

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------
  task automatic cycle(input logic start_zero, input logic abort_now);
    int unsigned source;
    int unsigned keep;
    logic [2:0]  requesting;

    @(negedge clk);

    // Held while valid and not ready
    if (last_valid && !last_ready) begin
      stall_holds++;
      if (!cmd_valid || cmd_write !== last_write || cmd_addr !== last_addr || cmd_data !== last_data) begin
        fail("command changed while valid and not ready");
      end
    end

    // Idle during an abort, once the presented command is gone
    if (aborting && !abort_allow && !idle) fail("not idle during abort");

    // Drive sources
    for (int q = 0; q < 2; q++) begin
      if ($urandom_range(99) < spill_percent) begin
        queue_bin[q].push_back($urandom_range(BINS - 1));
        queue_count[q].push_back($urandom_range(65535, 1));
      end
      spill_valid[q] = (queue_bin[q].size() != 0);
      spill_bin[q]   = spill_valid[q] ? 9'(queue_bin[q][0]) : 9'($urandom);
      spill_count[q] = spill_valid[q] ? 16'(queue_count[q][0]) : 16'($urandom);
    end
    if (!wb_have && ($urandom_range(99) < wb_percent)) begin
      wb_word = random_word();
      wb_have = 1'b1;
    end
    wb_valid = wb_have;
    wb_data  = wb_have ? wb_word : random_word();

    // Sink readiness, with long stalls now and then
    if (stall_left != 0) begin
      stall_left--;
      cmd_ready = 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(20);
      cmd_ready = 1'b0;
    end else begin
      cmd_ready = ($urandom_range(99) < ready_percent);
    end

    zero_start = start_zero;
    abort = abort_now;
    #0.1;

    // wb_ready comes from registers: it shows room in the input register
    // and never follows wb_valid within the cycle
    if (wb_ready !== (rst_n && wb_enable && !abort && wb_held.size() < 2)) begin
      fail($sformatf("wb_ready %b with %0d words held", wb_ready, wb_held.size()));
    end
    wb_valid = !wb_valid;
    #0.01;
    if (wb_ready !== (rst_n && wb_enable && !abort && wb_held.size() < 2)) fail("wb_ready follows wb_valid");
    wb_valid = !wb_valid;
    #0.01;

    // Delivery at the coming edge
    if (cmd_valid && cmd_ready) begin
      delivered++;
      if (aborting && !abort_allow) fail("command delivered during abort after the presented one");
      if (aborting) abort_deliveries++;
      if (zero_phase && zero_expect < zero_limit) begin
        if (cmd_write !== 1'b1 || cmd_addr !== {1'b0, 10'(zero_expect)} || cmd_data !== '0) begin
          fail($sformatf("write-zero %0d: got %b %h %h", zero_expect, cmd_write, cmd_addr, cmd_data));
        end
        zero_expect++;
        zero_delivered++;
      end else if (expect_addr.size() == 0) begin
        fail($sformatf("unexpected command %b %h %h", cmd_write, cmd_addr, cmd_data));
      end else begin
        if (cmd_write !== expect_write[0] || cmd_addr !== expect_addr[0] || cmd_data !== expect_data[0]) begin
          fail($sformatf("command %b %h %h expected %b %h %h", cmd_write, cmd_addr, cmd_data,
                         expect_write[0], expect_addr[0], expect_data[0]));
        end
        if (expect_addr[0][10]) wb_delivered++;
        else spill_delivered++;
        void'(expect_write.pop_front());
        void'(expect_addr.pop_front());
        void'(expect_data.pop_front());
      end
      if (aborting) abort_allow = 1'b0;
    end

    // Takes at the coming edge
    if ($countones({spill_pop, wb_issued}) > 1) fail("more than one source taken");
    if ((abort || !rst_n) && (spill_pop != '0 || wb_issued || wb_ready)) fail("source taken during abort or reset");
    if (zero_phase && zero_expect < zero_limit && !zero_done && !aborting && (spill_pop != '0 || wb_issued)) begin
      fail("source taken before the write-zero phase ended");
    end
    if (!wb_enable && wb_ready) fail("wb_ready without wb_enable");
    if (wb_issued && wb_held.size() == 0) fail("write-back issued with no word held");
    if (wb_issued) wb_issue_count++;

    requesting = {wb_held.size() != 0, spill_valid[1], spill_valid[0]};
    for (int q = 0; q < 2; q++) begin
      if (spill_pop[q]) begin
        if (!spill_valid[q]) fail("pop of an empty queue");
        expect_write.push_back(1'b0);
        expect_addr.push_back({1'b0, 1'(q), 9'(queue_bin[q][0])});
        expect_data.push_back(64'(queue_count[q][0]) << 15);
        void'(queue_bin[q].pop_front());
        void'(queue_count[q].pop_front());
      end
    end
    if (wb_issued && wb_held.size() != 0) begin
      expect_write.push_back(1'b1);
      expect_addr.push_back({2'b10, wb_held[0][63:55]});
      expect_data.push_back({9'b0, wb_held[0][54:0]});
      void'(wb_held.pop_front());
    end
    if (wb_valid && wb_ready) begin
      wb_held.push_back(wb_word);
      wb_have = 1'b0;
    end
    // The input register is emptied by an abort and outside the write-back
    // phase
    if (abort || !wb_enable) wb_held.delete();

    // Round robin: a waiting source sees at most two other takes
    if (spill_pop != '0 || wb_issued) begin
      source = spill_pop[0] ? 0 : spill_pop[1] ? 1 : 2;
      for (int s = 0; s < 3; s++) begin
        if (s == source) begin
          wait_count[s] = 0;
        end else if (requesting[s]) begin
          wait_count[s]++;
          if (wait_count[s] > 2) fail($sformatf("source %0d passed over %0d times", s, wait_count[s]));
        end else begin
          wait_count[s] = 0;
        end
      end
    end

    // Abort keeps only the presented command
    if (abort_now && !aborting) begin
      aborts++;
      aborting = 1'b1;
      abort_allow = cmd_valid && !cmd_ready;
      // An aborted write-zero phase ends after the presented command, and
      // only a presented command that is no write-zero stays in the list.
      keep = abort_allow ? 1 : 0;
      if (zero_phase && zero_expect < zero_limit) begin
        zero_limit = zero_expect + keep;
        keep = 0;
      end
      while (expect_addr.size() > keep) begin
        void'(expect_write.pop_back());
        void'(expect_addr.pop_back());
        void'(expect_data.pop_back());
      end
    end else if (!abort_now) begin
      aborting = 1'b0;
      abort_allow = 1'b0;
    end

    if (start_zero && !abort_now) begin
      zero_phase = 1'b1;
      zero_expect = 0;
      zero_limit = ZERO_COMMANDS;
    end

    last_valid = cmd_valid;
    last_ready = cmd_ready;
    last_write = cmd_write;
    last_addr  = cmd_addr;
    last_data  = cmd_data;
  endtask

  task automatic run_phase(input int unsigned length);
    logic abort_now;
    abort_now = 1'b0;
    for (int unsigned i = 0; i < length; i++) begin
      if (aborting) begin
        abort_now = ($urandom_range(99) < 90);
      end else begin
        abort_now = ($urandom_range(999) < abort_per_mille);
      end
      cycle(1'b0, abort_now);
    end
  endtask

  // The port reports busy from the cycle after zero_start
  task automatic start_job();
    cycle(1'b1, 1'b0);
    cycle(1'b0, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    errors = 0;
    delivered = 0;
    zero_delivered = 0;
    spill_delivered = 0;
    wb_delivered = 0;
    wb_issue_count = 0;
    stall_holds = 0;
    aborts = 0;
    resets = 0;
    abort_deliveries = 0;
    zero_phase = 1'b0;
    zero_expect = 0;
    zero_limit = 0;
    aborting = 1'b0;
    abort_allow = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_write = 1'b0;
    last_addr = '0;
    last_data = '0;
    wb_have = 1'b0;
    wb_word = '0;
    stall_left = 0;
    stall_percent = 3;
    for (int s = 0; s < 3; s++) wait_count[s] = 0;
    zero_start = 1'b0;
    spill_valid = '0;
    spill_bin = '0;
    spill_count = '0;
    wb_enable = 1'b0;
    wb_valid = 1'b0;
    wb_data = '0;
    abort = 1'b0;
    cmd_ready = 1'b0;
    ready_percent = 70;
    spill_percent = 0;
    wb_percent = 0;
    abort_per_mille = 0;

    // Reset: no command and no take
    rst_n = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (cmd_valid || wb_ready || spill_pop != '0) fail("port active in reset");
    end
    rst_n = 1'b1;

    // Write-zero phase with spills already waiting
    // A spill already waits in the cycle of zero_start
    queue_bin[0].push_back(3);
    queue_count[0].push_back(1);
    spill_percent = 5;
    start_job();
    run_phase(4000);
    if (!zero_done || zero_delivered != ZERO_COMMANDS) fail($sformatf("write-zero phase incomplete: %0d", zero_delivered));

    // All three sources busy, round robin under back-pressure
    wb_enable = 1'b1;
    spill_percent = 40;
    wb_percent = 80;
    ready_percent = 50;
    run_phase(20000);

    // Full rate
    ready_percent = 100;
    run_phase(5000);

    // Write-back alone at full rate: one command a cycle
    spill_percent = 0;
    wb_percent = 100;
    stall_percent = 0;
    while (queue_bin[0].size() != 0 || queue_bin[1].size() != 0 || stall_left != 0) cycle(1'b0, 1'b0);
    run_phase(20);
    wb_full_words = wb_delivered;
    run_phase(500);
    wb_full_words = wb_delivered - wb_full_words;
    if (wb_full_words < 500) fail($sformatf("write-back at full rate moved %0d words in 500 cycles", wb_full_words));
    stall_percent = 3;
    spill_percent = 40;
    wb_percent = 80;

    // Aborts in mid-traffic, each followed by a new job
    abort_per_mille = 5;
    ready_percent = 40;
    for (int job = 0; job < 20; job++) begin
      run_phase(600);
      // A job ends by an abort or by draining every source
      spill_percent = 0;
      wb_percent = 0;
      if (job % 2 == 0) begin
        while (!aborting) cycle(1'b0, 1'b1);
        while (!idle) cycle(1'b0, 1'b1);
        // The partition flushes its spill queues and the write-back stream
        queue_bin[0].delete();
        queue_count[0].delete();
        queue_bin[1].delete();
        queue_count[1].delete();
        wb_have = 1'b0;
      end else begin
        while (aborting) cycle(1'b0, 1'b0);
        while (!idle || queue_bin[0].size() != 0 || queue_bin[1].size() != 0 || wb_have) cycle(1'b0, 1'b0);
      end
      cycle(1'b0, 1'b0);
      start_job();
      spill_percent = 40;
      wb_percent = 80;
    end

    // Abort during the write-zero phase, with spills waiting
    abort_per_mille = 0;
    spill_percent = 0;
    wb_percent = 0;
    while (!idle || queue_bin[0].size() != 0 || queue_bin[1].size() != 0 || wb_have) cycle(1'b0, 1'b0);
    // A spill already waits in the cycle of zero_start
    queue_bin[0].push_back(3);
    queue_count[0].push_back(1);
    spill_percent = 5;
    start_job();
    run_phase(100);
    for (int i = 0; i < 20; i++) cycle(1'b0, 1'b1);
    if (!idle) fail("not idle after abort in the write-zero phase");
    queue_bin[0].delete();
    queue_count[0].delete();
    queue_bin[1].delete();
    queue_count[1].delete();
    spill_percent = 0;
    cycle(1'b0, 1'b0);
    start_job();
    spill_percent = 0;
    wb_percent = 0;
    ready_percent = 60;
    run_phase(3000);
    if (!zero_done) fail("write-zero phase after abort incomplete");

    // Reset while a command is presented: valid falls before any edge
    spill_percent = 40;
    wb_percent = 80;
    ready_percent = 0;
    stall_left = 0;
    run_phase(40);
    @(negedge clk);
    if (!cmd_valid) fail("no command presented before the reset");
    rst_n = 1'b0;
    #0.1;
    if (cmd_valid || wb_ready || spill_pop != '0) fail("port active in the cycle the reset asserts");
    repeat (4) begin
      @(negedge clk);
      if (cmd_valid || wb_ready || spill_pop != '0) fail("port active in reset");
    end
    // The sources are in the same reset
    spill_valid = '0;
    wb_valid = 1'b0;
    wb_held.delete();
    rst_n = 1'b1;
    resets++;
    queue_bin[0].delete();
    queue_count[0].delete();
    queue_bin[1].delete();
    queue_count[1].delete();
    wb_have = 1'b0;
    expect_write.delete();
    expect_addr.delete();
    expect_data.delete();
    zero_phase = 1'b0;
    last_valid = 1'b0;
    spill_percent = 0;
    wb_percent = 0;
    ready_percent = 60;
    cycle(1'b0, 1'b0);
    if (!idle) fail("not idle after reset");
    start_job();
    run_phase(3000);
    if (!zero_done) fail("write-zero phase after reset incomplete");

    // Drain
    ready_percent = 100;
    run_phase(200);
    if (!idle) fail("not idle at the end");

    $display("cmd_port_tb: seed %0d delivered %0d zero %0d spill %0d write-back %0d issued %0d full-rate words %0d stalled holds %0d aborts %0d abort deliveries %0d errors %0d",
             seed, delivered, zero_delivered, spill_delivered, wb_delivered, wb_issue_count, wb_full_words, stall_holds, aborts,
             abort_deliveries, errors);
    if (spill_delivered == 0 || wb_delivered == 0 || stall_holds == 0 || aborts < 10 || abort_deliveries == 0 || resets == 0) begin
      fail("coverage short");
    end
    if (errors == 0) begin
      $display("PASS cmd_port_tb");
    end else begin
      $display("FAIL cmd_port_tb");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL cmd_port_tb watchdog");
    $finish;
  end

endmodule
