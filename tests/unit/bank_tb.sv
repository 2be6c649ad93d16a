// ============================================================================
// bank_tb.sv
// Unit testbench for the counter bank
// ============================================================================

`timescale 1ns/1ps

module bank_tb;

  import nhe_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------
  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          upd_valid;
  logic [BIN_WIDTH-1:0]          upd_bin;
  logic [UPDATE_COUNT_WIDTH-1:0] upd_count;
  logic                          clear_start;
  logic                          clear_busy;
  logic                          merge_ren;
  logic [WORD_ADDR_WIDTH-1:0]    merge_raddr;
  logic [WORD_WIDTH-1:0]         merge_rdata;
  logic                          credit_grant;
  logic                          credit_held;
  logic                          spill_valid;
  logic [BIN_WIDTH-1:0]          spill_bin;
  logic                          lost_event;
  logic                          busy;

  always #0.5 clk = ~clk;

  nhe_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .upd_valid    (upd_valid),
    .upd_bin      (upd_bin),
    .upd_count    (upd_count),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .merge_ren    (merge_ren),
    .merge_raddr  (merge_raddr),
    .merge_rdata  (merge_rdata),
    .credit_grant (credit_grant),
    .credit_held  (credit_held),
    .spill_valid  (spill_valid),
    .spill_bin    (spill_bin),
    .lost_event   (lost_event),
    .busy         (busy)
  );

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------
  // Counters are applied in update order at the cycle an update reaches
  // stage 7, with the credit that the bank holds in that cycle.
  int unsigned counters [BINS];
  logic        model_credit;
  logic        expect_spill;
  logic [8:0]  expect_spill_bin;
  logic        expect_lost;
  logic        use_credit;

  logic        line_valid [3];
  logic [8:0]  line_bin   [3];
  logic [2:0]  line_count [3];

  logic        read_valid [2];
  logic [6:0]  read_address [2];

  int unsigned errors;
  int unsigned checks;
  int unsigned spills;
  int unsigned losts;
  int unsigned updates;
  int unsigned merge_checks;
  int unsigned clears;
  int unsigned seed;
  int unsigned seed_state;
  int unsigned forward_age [4];
  logic        history_valid [3];
  logic [6:0]  history_word  [3];

  // Stimulus knobs
  int unsigned valid_percent;
  int unsigned grant_percent;
  int unsigned hot_percent;
  int unsigned merge_percent;
  int unsigned collide_percent;
  int unsigned collisions;
  logic        merge_checked;
  logic [8:0]  hot_bins [4];
  logic        clear_request;
  logic        clear_seen;

  // --------------------------------------------------------------------------
  // Reference step, once a cycle at the falling edge
  // --------------------------------------------------------------------------
  task automatic reference_step();
    int unsigned next_value;
    logic [6:0]  word;
    logic [63:0] expected_word;

    // Outputs of this cycle
    checks++;
    if (credit_held !== model_credit) begin
      errors++;
      if (errors < 20) $display("ERROR %0t credit_held %b expected %b", $time, credit_held, model_credit);
    end
    if (spill_valid !== expect_spill || (expect_spill && spill_bin !== expect_spill_bin)) begin
      errors++;
      if (errors < 20) $display("ERROR %0t spill %b/%0d expected %b/%0d", $time, spill_valid, spill_bin, expect_spill, expect_spill_bin);
    end
    if (lost_event !== expect_lost) begin
      errors++;
      if (errors < 20) $display("ERROR %0t lost_event %b expected %b", $time, lost_event, expect_lost);
    end

    // Merge read data, two cycles after the request
    if (read_valid[1]) begin
      word = read_address[1];
      expected_word = {counters[4*word+3][15:0], counters[4*word+2][15:0],
                       counters[4*word+1][15:0], counters[4*word][15:0]};
      merge_checks++;
      if (merge_rdata !== expected_word) begin
        errors++;
        if (errors < 20) $display("ERROR %0t merge word %0d %h expected %h", $time, word, merge_rdata, expected_word);
      end
    end

    // Update in stage 7
    use_credit = 1'b0;
    expect_spill = 1'b0;
    expect_lost = 1'b0;
    // Forwarding coverage: age of the youngest older update to the same word
    if (line_valid[2]) begin
      if (history_valid[0] && history_word[0] == line_bin[2][8:2]) forward_age[1]++;
      else if (history_valid[1] && history_word[1] == line_bin[2][8:2]) forward_age[2]++;
      else if (history_valid[2] && history_word[2] == line_bin[2][8:2]) forward_age[3]++;
      else forward_age[0]++;
    end
    history_valid[2] = history_valid[1];
    history_word[2]  = history_word[1];
    history_valid[1] = history_valid[0];
    history_word[1]  = history_word[0];
    history_valid[0] = line_valid[2];
    history_word[0]  = line_bin[2][8:2];

    if (line_valid[2]) begin
      next_value = counters[line_bin[2]] + 32'(line_count[2]);
      if (next_value >= 32768 && model_credit) begin
        next_value = next_value - 32768;
        use_credit = 1'b1;
        expect_spill = 1'b1;
        expect_spill_bin = line_bin[2];
        spills++;
      end else if (next_value > 65535) begin
        next_value = 65535;
        expect_lost = 1'b1;
        losts++;
      end
      counters[line_bin[2]] = next_value;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus, driven at the falling edge
  // --------------------------------------------------------------------------
  task automatic drive_step(input logic allow_updates);
    logic [8:0] bin;
    int unsigned pick;

    // Update
    upd_valid = 1'b0;
    if (allow_updates && !clear_busy && !clear_start && ($urandom_range(99) < valid_percent)) begin
      pick = $urandom_range(99);
      if (pick < hot_percent) begin
        bin = hot_bins[$urandom_range(3)];
      end else if (pick < hot_percent + 10) begin
        bin = {hot_bins[0][8:2], 2'($urandom_range(3))};
      end else begin
        bin = 9'($urandom_range(BINS - 1));
      end
      upd_valid = 1'b1;
      upd_bin   = bin;
      upd_count = 3'($urandom_range(4, 1));
      updates++;
    end

    // Credit grant, only to a bank without one
    credit_grant = 1'b0;
    if (!model_credit && ($urandom_range(99) < grant_percent)) begin
      credit_grant = 1'b1;
    end

    // Merge read while no update is in flight
    merge_ren = 1'b0;
    merge_checked = 1'b0;
    if (!busy && !line_valid[0] && ($urandom_range(99) < merge_percent)) begin
      merge_ren     = 1'b1;
      merge_checked = 1'b1;
      merge_raddr   = 7'($urandom_range(WORDS - 1));
    end

    // Merge read that meets an update in stage 5: the update keeps the port
    // and the merge data is not checked
    if (line_valid[0] && ($urandom_range(99) < collide_percent)) begin
      merge_ren   = 1'b1;
      merge_raddr = 7'($urandom_range(WORDS - 1));
      collisions++;
    end

    // Clear
    clear_start = 1'b0;
    if (clear_request && !clear_busy) begin
      clear_start = 1'b1;
      clear_request = 1'b0;
      clear_seen = 1'b0;
      clears++;
    end
  endtask

  task automatic shift_lines();
    for (int i = 2; i > 0; i--) begin
      line_valid[i] = line_valid[i-1];
      line_bin[i]   = line_bin[i-1];
      line_count[i] = line_count[i-1];
    end
    line_valid[0] = upd_valid;
    line_bin[0]   = upd_bin;
    line_count[0] = upd_count;
    for (int i = 1; i > 0; i--) begin
      read_valid[i]   = read_valid[i-1];
      read_address[i] = read_address[i-1];
    end
    read_valid[0]   = merge_ren && merge_checked;
    read_address[0] = merge_raddr;
  endtask

  task automatic cycle(input logic allow_updates);
    @(negedge clk);
    reference_step();
    // The clear zeroes the reference once the bank reports it finished.
    if (!clear_busy && !clear_start && !clear_seen) begin
      for (int b = 0; b < BINS; b++) counters[b] = 0;
      clear_seen = 1'b1;
    end
    drive_step(allow_updates);
    model_credit = (model_credit && !use_credit) || credit_grant;
    shift_lines();
  endtask

  task automatic run_phase(input int unsigned length);
    for (int unsigned i = 0; i < length; i++) begin
      cycle(1'b1);
    end
  endtask

  task automatic drain_and_read_all();
    for (int i = 0; i < 8; i++) cycle(1'b0);
    for (int w = 0; w < WORDS; w++) begin
      @(negedge clk);
      reference_step();
      drive_step(1'b0);
      model_credit = (model_credit && !use_credit) || credit_grant;
      merge_ren   = 1'b1;
      merge_raddr = 7'(w);
      shift_lines();
    end
    for (int i = 0; i < 4; i++) cycle(1'b0);
  endtask

  task automatic new_hot_bins(input logic same_word);
    logic [8:0] base;
    base = 9'($urandom_range(BINS - 1));
    for (int i = 0; i < 4; i++) begin
      hot_bins[i] = same_word ? {base[8:2], 2'(i)} : 9'($urandom_range(BINS - 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    errors = 0;
    checks = 0;
    spills = 0;
    losts = 0;
    updates = 0;
    merge_checks = 0;
    clears = 0;
    model_credit = 1'b0;
    use_credit = 1'b0;
    expect_spill = 1'b0;
    expect_lost = 1'b0;
    expect_spill_bin = '0;
    for (int i = 0; i < 3; i++) begin
      line_valid[i] = 1'b0;
      line_bin[i] = '0;
      line_count[i] = '0;
    end
    for (int i = 0; i < 4; i++) forward_age[i] = 0;
    for (int i = 0; i < 3; i++) begin
      history_valid[i] = 1'b0;
      history_word[i] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      read_valid[i] = 1'b0;
      read_address[i] = '0;
    end
    for (int b = 0; b < BINS; b++) counters[b] = 0;
    upd_valid = 1'b0;
    upd_bin = '0;
    upd_count = '0;
    clear_start = 1'b0;
    merge_ren = 1'b0;
    merge_raddr = '0;
    credit_grant = 1'b0;
    valid_percent = 0;
    grant_percent = 0;
    hot_percent = 0;
    merge_percent = 0;
    collide_percent = 0;
    collisions = 0;
    merge_checked = 1'b0;
    clear_request = 1'b0;
    clear_seen = 1'b1;
    new_hot_bins(1'b1);

    // Reset, then the clear that every job starts with
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear_request = 1'b1;
    for (int i = 0; i < 140; i++) cycle(1'b0);

    // Hot bins in one word, dense, generous credits
    valid_percent = 100;
    grant_percent = 30;
    hot_percent = 80;
    merge_percent = 0;
    run_phase(100000);
    drain_and_read_all();

    // Hot bins spread, no credits: saturation and lost counts
    new_hot_bins(1'b0);
    grant_percent = 0;
    hot_percent = 90;
    run_phase(150000);
    drain_and_read_all();

    // Credits return after saturation
    grant_percent = 5;
    run_phase(60000);
    drain_and_read_all();

    // Sparse traffic with gaps and merge reads between updates
    new_hot_bins(1'b1);
    valid_percent = 40;
    grant_percent = 2;
    hot_percent = 60;
    merge_percent = 30;
    collide_percent = 20;
    run_phase(40000);
    collide_percent = 0;

    // Clear in mid-traffic, then hot traffic again
    clear_request = 1'b1;
    run_phase(300);
    valid_percent = 90;
    merge_percent = 5;
    new_hot_bins(1'b1);
    run_phase(30000);
    drain_and_read_all();

    // Clear after random traffic, checked by a full read
    hot_percent = 0;
    valid_percent = 70;
    run_phase(5000);
    clear_request = 1'b1;
    for (int i = 0; i < 200; i++) cycle(1'b0);
    drain_and_read_all();

    $display("bank_tb: forwarding ages 1/2/3 %0d/%0d/%0d, no match %0d, merge reads against updates %0d",
             forward_age[1], forward_age[2], forward_age[3], forward_age[0], collisions);
    if (spills == 0 || losts == 0 || clears < 3 ||
        forward_age[1] == 0 || forward_age[2] == 0 || forward_age[3] == 0 || collisions == 0) begin
      errors++;
      $display("ERROR coverage short: spills %0d lost %0d clears %0d", spills, losts, clears);
    end
    $display("bank_tb: seed %0d updates %0d spills %0d lost %0d clears %0d merge reads %0d cycle checks %0d errors %0d",
             seed, updates, spills, losts, clears, merge_checks, checks, errors);
    if (errors == 0) begin
      $display("PASS bank_tb");
    end else begin
      $display("FAIL bank_tb");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000000;
    $display("FAIL bank_tb watchdog");
    $finish;
  end

endmodule
