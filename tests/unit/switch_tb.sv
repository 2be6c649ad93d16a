// ============================================================================
// switch_tb.sv
// Unit testbench for the glitch-free clock switch
// ============================================================================

`timescale 1ns / 1fs

module switch_tb;

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================
  localparam realtime PERIOD_B       = 1.0;
  localparam realtime MIN_PULSE      = 0.333;
  localparam realtime DONE_LIMIT     = 16 * PERIOD_B;
  localparam int      SWITCHES       = 400;
  localparam int      MIN_EACH_WAY   = 100;
  localparam int      MIN_RESETS     = 20;

  logic    clk_a    = 1'b0;
  logic    clk_b    = 1'b0;
  logic    run_a    = 1'b0;
  logic    select_a = 1'b0;
  logic    rst_n;
  logic    checking = 1'b0;
  logic    clk_out;
  logic    switch_done;

  int      seed;
  int unsigned seed_state;
  realtime period_a;
  realtime offset_a;
  realtime offset_b;

  nhe_clock_switch dut (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .select_a    (select_a),
    .rst_n       (rst_n),
    .clk_out     (clk_out),
    .switch_done (switch_done)
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    period_a = 0.6667 + ($urandom_range(0, 30000) * 1.0e-6);
    offset_a = $urandom_range(0, 999) * 1.0e-3;
    offset_b = $urandom_range(0, 999) * 1.0e-3;
    $display("switch_tb seed %0d period_a %0.6f ns offset_a %0.3f offset_b %0.3f",
             seed, period_a, offset_a, offset_b);
  end

  initial begin
    #(offset_a + 0.01);
    forever begin
      #(period_a / 2);
      clk_a = run_a ? ~clk_a : 1'b0;
    end
  end

  initial begin
    #(offset_b + 0.01);
    forever begin
      #(PERIOD_B / 2);
      clk_b = ~clk_b;
    end
  end

  // ==========================================================================
  // Checkers
  // ==========================================================================
  int      errors      = 0;
  int      switches_ab = 0;
  int      switches_ba = 0;
  int      resets      = 0;
  int      pulses      = 0;
  realtime min_high    = 1.0e9;
  realtime min_low     = 1.0e9;
  realtime max_latency = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // One source at a time, inside the switch
  always @(dut.gated_a or dut.gated_b) begin
    if (checking && dut.gated_a !== 1'b0 && dut.gated_b !== 1'b0) begin
      fail("both gated sources high");
    end
  end

  // Output pulses: width and source
  realtime out_edge    = -1.0;
  realtime out_rise    = -1.0;
  int      pulse_source = 0;
  logic    done_at_rise = 1'b0;
  logic    sel_at_rise  = 1'b0;

  always @(posedge clk_out) begin
    realtime now;
    now = $realtime;
    if (!checking) begin
      out_edge = -1.0;
    end else if (out_edge >= 0.0) begin
      if (now - out_edge < MIN_PULSE) begin
        fail($sformatf("low pulse of %0.4f ns", now - out_edge));
      end
      if (now - out_edge < min_low) begin
        min_low = now - out_edge;
      end
    end
    out_edge = now;
    out_rise = now;
    done_at_rise = switch_done & rst_n;
    sel_at_rise = select_a;
    #0.001;
    if (!checking) begin
      pulse_source = 0;
    end else if (dut.gated_a === 1'b1 && clk_a === 1'b1) begin
      pulse_source = 1;
    end else if (dut.gated_b === 1'b1 && clk_b === 1'b1) begin
      pulse_source = 2;
    end else begin
      pulse_source = 0;
      fail("output rise follows no gated source");
    end
  end

  always @(negedge clk_out) begin
    realtime now;
    now = $realtime;
    pulses++;
    if (!checking) begin
      out_edge = -1.0;
    end else if (out_edge >= 0.0) begin
      if (now - out_edge < MIN_PULSE) begin
        fail($sformatf("high pulse of %0.4f ns", now - out_edge));
      end
      if (now - out_edge < min_high) begin
        min_high = now - out_edge;
      end
    end
    out_edge = now;
    #0.001;
    // The source must have ended its pulse with the output's.
    if (pulse_source == 1 && clk_a !== 1'b0) begin
      fail("pulse started on clk_a but did not end with it");
    end
    if (pulse_source == 2 && clk_b !== 1'b0) begin
      fail("pulse started on clk_b but did not end with it");
    end
    if (done_at_rise && switch_done && rst_n && pulse_source != (sel_at_rise ? 1 : 2)) begin
      fail("pulse from the unselected source after switch done");
    end
  end

  // Single-bit stage steps
  // The other side samples the OR of both stages asynchronously, so the two
  // stages must never change at the same edge.
  logic [1:0] last_enable_a = 2'b00;
  logic [1:0] last_enable_b = 2'b00;

  always @(dut.enable_a) begin
    if (rst_n && (dut.enable_a ^ last_enable_a) == 2'b11) begin
      fail($sformatf("side A stages stepped %b to %b", last_enable_a, dut.enable_a));
    end
    last_enable_a = dut.enable_a;
  end

  always @(dut.enable_b) begin
    if (rst_n && (dut.enable_b ^ last_enable_b) == 2'b11) begin
      fail($sformatf("side B stages stepped %b to %b", last_enable_b, dut.enable_b));
    end
    last_enable_b = dut.enable_b;
  end

  // Sampled pulse widths
  // An independent check at a 5 ps step, so that the widths do not rest on
  // the edge events alone.
  localparam realtime SAMPLE_STEP = 0.005;
  logic    sampled_level = 1'b0;
  realtime sampled_edge  = -1.0;

  initial begin
    forever begin
      #(SAMPLE_STEP);
      if (clk_out !== sampled_level) begin
        if (checking && clk_out === 1'bx) begin
          fail("clock output unknown");
        end
        if (checking && sampled_edge >= 0.0 && $realtime - sampled_edge < MIN_PULSE - SAMPLE_STEP) begin
          fail($sformatf("sampled pulse of about %0.3f ns", $realtime - sampled_edge));
        end
        sampled_edge  = $realtime;
        sampled_level = clk_out;
      end
    end
  end

  // Switch done deadline
  realtime deadline   = 0.0;
  realtime started    = 0.0;
  logic    pending    = 1'b0;
  realtime last_event = 0.0;

  task automatic arm_deadline();
    started  = $realtime;
    deadline = $realtime + DONE_LIMIT;
    pending  = 1'b1;
    last_event = $realtime;
  endtask

  always @(posedge clk_b) begin
    if (pending && switch_done && (rst_n || !select_a)) begin
      pending = 1'b0;
      if ($realtime - started > max_latency) begin
        max_latency = $realtime - started;
      end
    end else if (pending && $realtime > deadline) begin
      fail("switch not done within 16 clk_b cycles");
      pending = 1'b0;
    end
  end

  // Done must not fall while select and reset hold
  always @(negedge switch_done) begin
    if (rst_n && $realtime != last_event) begin
      fail("switch_done fell without a select change");
    end
  end

  // Done must match the enabled source
  always @(posedge clk_b) begin
    if (switch_done && rst_n && !pending) begin
      if (select_a != dut.enable_a[1] || select_a == dut.enable_b[1]) begin
        fail("switch_done high with the wrong source enabled");
      end
    end
  end

  // Event trace
  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(select_a or rst_n or switch_done or dut.enable_a or dut.enable_b) begin
    if (trace) begin
      $display("%0.3f sel %b rst_n %b done %b a %b b %b", $realtime, select_a, rst_n,
               switch_done, dut.enable_a, dut.enable_b);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_done();
    while (pending) begin
      @(posedge clk_b);
    end
  endtask

  task automatic change_select(input logic value);
    select_a = value;
    arm_deadline();
    if (value) begin
      switches_ba++;
    end else begin
      switches_ab++;
    end
  endtask

  task automatic reset_pulse(input realtime length);
    rst_n = 1'b0;
    resets++;
    last_event = $realtime;
    if (!select_a) begin
      arm_deadline();
    end else begin
      pending = 1'b0;
    end
    #(length);
    rst_n = 1'b1;
    arm_deadline();
  endtask

  initial begin
    int action;

    // power-up with ck_ch stopped
    // Reset falls from unknown, so that the asynchronous clear sees an edge
    // in four-state simulation. Checks start once the power-up reset ends.
    #0.1;
    rst_n = 1'b0;
    #0.4;
    arm_deadline();
    #20.0;
    if (switch_done !== 1'b1 || clk_out === 1'bx) begin
      fail("clk_bd not selected after reset with ck_ch stopped");
    end
    rst_n = 1'b1;
    last_event = $realtime;
    checking = 1'b1;
    #5.0;
    run_a = 1'b1;
    #3.0;

    for (int step = 0; step < SWITCHES; step++) begin
      action = $urandom_range(0, 9);
      #($urandom_range(0, 9999) * 1.0e-4);
      if (action < 7) begin
        change_select(~select_a);
        wait_done();
      end else if (action == 7) begin
        change_select(~select_a);
        #($urandom_range(0, 6000) * 1.0e-3);
        reset_pulse($urandom_range(100, 20000) * 1.0e-3);
        wait_done();
      end else if (action == 8) begin
        change_select(~select_a);
        #($urandom_range(0, 3000) * 1.0e-3);
        change_select(~select_a);
        wait_done();
      end else begin
        reset_pulse($urandom_range(100, 20000) * 1.0e-3);
        wait_done();
      end
      repeat ($urandom_range(3, 20)) @(posedge clk_b);
    end

    #10.0;
    $display("switches a->b %0d, b->a %0d, resets %0d, output pulses %0d",
             switches_ab, switches_ba, resets, pulses);
    $display("shortest high %0.4f ns, shortest low %0.4f ns, slowest switch %0.3f ns (%0.1f clk_b cycles)",
             min_high, min_low, max_latency, max_latency / PERIOD_B);
    if (switches_ab < MIN_EACH_WAY || switches_ba < MIN_EACH_WAY || resets < MIN_RESETS) begin
      fail("stimulus did not reach its minimum counts");
    end
    if (errors == 0) begin
      $display("PASS switch_tb");
    end else begin
      $display("FAIL switch_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000.0;
    fail("watchdog");
    $display("FAIL switch_tb (%0d errors)", errors);
    $finish;
  end

endmodule
