// ============================================================================
// spill_queue_tb.sv
// Unit testbench for the spill queue
// ============================================================================

`timescale 1ns/1ps

module spill_queue_tb;

  import nhe_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------
  logic                            clk = 1'b0;
  logic                            rst_n;
  logic                            flush;
  logic [BANKS-1:0]                offer_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0] offer_bin;
  logic [BANKS-1:0]                credit_held;
  logic [BANKS-1:0]                credit_grant;
  logic                            head_valid;
  logic [BIN_WIDTH-1:0]            head_bin;
  logic [SPILL_COUNT_WIDTH-1:0]    head_count;
  logic                            pop;
  logic                            empty;
  logic                            lost_event;

  always #0.5 clk = ~clk;

  nhe_spill_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .offer_valid  (offer_valid),
    .offer_bin    (offer_bin),
    .credit_held  (credit_held),
    .credit_grant (credit_grant),
    .head_valid   (head_valid),
    .head_bin     (head_bin),
    .head_count   (head_count),
    .pop          (pop),
    .empty        (empty),
    .lost_event   (lost_event)
  );

  // --------------------------------------------------------------------------
  // Reference queue in arrival order
  // --------------------------------------------------------------------------
  int unsigned model_bin   [$];
  int unsigned model_count [$];

  // Offers reach the entries two cycles after they are made
  logic [BANKS-1:0]                staged_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0] staged_bin;
  logic [BANKS-1:0]                arrived_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0] arrived_bin;

  int unsigned errors;
  int unsigned offers;
  int unsigned absorbed;
  int unsigned pops;
  int unsigned head_pop_offers;
  int unsigned full_cycles;
  int unsigned flush_offers;
  int unsigned flushes;
  int unsigned grants;
  int unsigned losts;
  int unsigned recent_joins;
  int unsigned popped_before;
  int unsigned created_last [$];
  int unsigned created_now  [$];
  int          popped_last;
  int          popped_now;
  logic        expect_lost;
  int unsigned seed;
  int unsigned seed_state;
  logic [BANKS-1:0] grant_before;

  int unsigned offer_percent;
  int unsigned pop_percent;
  int unsigned hot_percent;
  int unsigned flush_per_mille;
  int unsigned head_bias_percent;
  logic [8:0]  hot_bins [3];

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR %0t %s", $time, text);
  endtask

  // --------------------------------------------------------------------------
  // One cycle: check, drive, then apply the same inputs to the reference
  // --------------------------------------------------------------------------
  task automatic cycle();
    logic [BANKS-1:0] next_credit;
    logic             found;
    logic [8:0]       bin;

    @(negedge clk);

    // Outputs against the reference
    if (empty !== (model_bin.size() == 0 && staged_valid == '0 && arrived_valid == '0)) begin
      fail($sformatf("empty %b, reference holds %0d and %b/%b in flight", empty, model_bin.size(), arrived_valid, staged_valid));
    end
    if (head_valid !== (model_bin.size() != 0)) fail($sformatf("head_valid %b", head_valid));
    if (model_bin.size() != 0) begin
      if (head_bin !== 9'(model_bin[0]) || head_count !== 16'(model_count[0])) begin
        fail($sformatf("head %0d/%0d expected %0d/%0d", head_bin, head_count, model_bin[0], model_count[0]));
      end
    end
    if (model_bin.size() == SPILL_DEPTH) full_cycles++;
    if (lost_event !== expect_lost) fail($sformatf("lost_event %b expected %b", lost_event, expect_lost));
    expect_lost = 1'b0;


    // Offers from banks that hold a credit
    offer_valid = '0;
    for (int b = 0; b < BANKS; b++) begin
      offer_bin[b] = 9'($urandom_range(BINS - 1));
      if (credit_held[b] && ($urandom_range(99) < offer_percent)) begin
        offer_valid[b] = 1'b1;
        if ($urandom_range(99) < hot_percent) begin
          offer_bin[b] = hot_bins[$urandom_range(2)];
        end
      end
    end

    // Offers of the head's bin, to meet pops of that entry
    if (model_bin.size() != 0 && ($urandom_range(99) < head_bias_percent)) begin
      for (int b = 0; b < BANKS; b++) begin
        if (offer_valid[b] && $urandom_range(1)) offer_bin[b] = 9'(model_bin[0]);
      end
    end
    pop = ($urandom_range(99) < pop_percent);

    flush = ($urandom_range(999) < flush_per_mille);

    // Bank credit flops: a grant seen in one cycle is held from the next
    next_credit = (credit_held & ~offer_valid) | grant_before;

    // Grants only to a bank without a credit, one at a time
    if ($countones(credit_grant) > 1) fail($sformatf("grants %b", credit_grant));
    if ((credit_grant & next_credit) != '0) fail($sformatf("grant %b to a bank holding %b", credit_grant, next_credit));
    grants += $countones(credit_grant);
    grant_before = credit_grant;

    // Reference
    created_last = created_now;
    created_now.delete();
    popped_last = popped_now;
    popped_now = -1;
    if (flush) begin
      flushes++;
      if (offer_valid != '0 || staged_valid != '0 || arrived_valid != '0) flush_offers++;
      model_bin.delete();
      model_count.delete();
      staged_valid = '0;
      arrived_valid = '0;
    end else begin
      if (pop && model_bin.size() != 0) begin
        for (int b = 0; b < BANKS; b++) begin
          if (staged_valid[b] && 9'(model_bin[0]) == staged_bin[b]) head_pop_offers++;
        end
        popped_now = model_bin[0];
        void'(model_bin.pop_front());
        void'(model_count.pop_front());
        pops++;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (staged_valid[b]) begin
          offers++;
          bin = staged_bin[b];
          found = 1'b0;
          if (int'(bin) == popped_last) popped_before++;
          foreach (created_last[c]) if (created_last[c] == bin) recent_joins++;
          for (int e = 0; e < model_bin.size(); e++) begin
            if (9'(model_bin[e]) == bin) begin
              found = 1'b1;
              absorbed++;
              if (model_count[e] < 65535) begin
                model_count[e]++;
              end else begin
                expect_lost = 1'b1;
                losts++;
              end
            end
          end
          if (!found) begin
            model_bin.push_back(bin);
            model_count.push_back(1);
            created_now.push_back(bin);
          end
        end
      end
      if (model_bin.size() > SPILL_DEPTH) begin
        fail($sformatf("an offer found the queue full (%0d entries)", model_bin.size()));
      end
      staged_valid  = arrived_valid;
      staged_bin    = arrived_bin;
      arrived_valid = offer_valid;
      arrived_bin   = offer_bin;
    end
    credit_held = next_credit;
  endtask

  task automatic run_phase(input int unsigned length);
    for (int unsigned i = 0; i < length; i++) cycle();
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    errors = 0;
    offers = 0;
    absorbed = 0;
    pops = 0;
    head_pop_offers = 0;
    full_cycles = 0;
    flush_offers = 0;
    flushes = 0;
    grants = 0;
    losts = 0;
    recent_joins = 0;
    popped_before = 0;
    popped_last = -1;
    popped_now = -1;
    expect_lost = 1'b0;
    offer_valid = '0;
    offer_bin = '0;
    credit_held = '0;
    grant_before = '0;
    staged_valid = '0;
    staged_bin = '0;
    arrived_valid = '0;
    arrived_bin = '0;
    pop = 1'b0;
    flush = 1'b0;
    for (int i = 0; i < 3; i++) hot_bins[i] = 9'($urandom_range(BINS - 1));

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Distinct bins, queue kept short
    offer_percent = 50;
    pop_percent = 70;
    hot_percent = 0;
    flush_per_mille = 0;
    head_bias_percent = 0;
    run_phase(20000);

    // Rare offers: banks keep their credits and grants must not repeat
    offer_percent = 3;
    run_phase(5000);
    offer_percent = 50;

    // Hot bins with pops that meet offers of the head bin
    hot_percent = 70;
    pop_percent = 40;
    head_bias_percent = 60;
    run_phase(40000);

    // Slow pops: the queue fills and credits must stop
    hot_percent = 20;
    offer_percent = 90;
    pop_percent = 3;
    run_phase(40000);

    // No pops at all for a while, then a burst of pops
    pop_percent = 0;
    run_phase(2000);
    pop_percent = 100;
    run_phase(200);

    // One bin absorbs until its count saturates, then loses spills
    flush_per_mille = 0;
    pop_percent = 100;
    run_phase(50);
    pop_percent = 0;
    offer_percent = 100;
    hot_percent = 100;
    head_bias_percent = 0;
    hot_bins[0] = 9'd77;
    hot_bins[1] = 9'd77;
    hot_bins[2] = 9'd77;
    run_phase(70000);
    pop_percent = 100;
    run_phase(50);

    // Flushes in mid-traffic
    pop_percent = 30;
    offer_percent = 80;
    hot_percent = 50;
    flush_per_mille = 10;
    run_phase(40000);

    $display("spill_queue_tb: seed %0d offers %0d absorbed %0d pops %0d head-pop offers %0d full cycles %0d flushes %0d flushes with offers %0d grants %0d lost %0d joins of new entries %0d offers after their bin's pop %0d errors %0d",
             seed, offers, absorbed, pops, head_pop_offers, full_cycles, flushes, flush_offers, grants, losts,
             recent_joins, popped_before, errors);
    if (absorbed == 0 || head_pop_offers == 0 || full_cycles == 0 || flush_offers == 0 || losts == 0 ||
        recent_joins == 0 || popped_before == 0) begin
      fail("coverage short");
    end
    if (errors == 0) begin
      $display("PASS spill_queue_tb");
    end else begin
      $display("FAIL spill_queue_tb");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL spill_queue_tb watchdog");
    $finish;
  end

endmodule
