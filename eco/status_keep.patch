diff --git a/model/nhe_ref_pkg.sv b/model/nhe_ref_pkg.sv
index 921eefe..6eef7a0 100644
--- a/model/nhe_ref_pkg.sv
+++ b/model/nhe_ref_pkg.sv
@@ -138,6 +138,26 @@ package nhe_ref_pkg;
     return {ID_MAGIC, 8'(key_lanes), ID_VERSION};
   endfunction
 
+  // ==========================================================================
+  // STATUS across resets
+  // ==========================================================================
+  // Every reset together leaves STATUS_POWER_UP once the switches are done.
+  // One reset alone while no job runs keeps every field, LOST and OVERRUN
+  // included, except that rst_cfg_n clears DONE and ABORTED with the other
+  // registers of its port. Only START or every reset together clears LOST
+  // and OVERRUN.
+  localparam logic [31:0] STATUS_POWER_UP = 32'h0F00_0000;
+
+  function automatic logic [31:0] status_after_idle_reset(logic [31:0] status, bit config_reset);
+    logic [31:0] kept;
+    kept = status;
+    if (config_reset) begin
+      kept[STATUS_DONE]    = 1'b0;
+      kept[STATUS_ABORTED] = 1'b0;
+    end
+    return kept;
+  endfunction
+
   // ==========================================================================
   // Abort
   // ==========================================================================
diff --git a/rtl/nhe_axi_lite.sv b/rtl/nhe_axi_lite.sv
index 31c0415..733729d 100644
--- a/rtl/nhe_axi_lite.sv
+++ b/rtl/nhe_axi_lite.sv
@@ -334,6 +334,29 @@ module nhe_axi_lite
     end
   end
 
+  // Kept LOST and OVERRUN
+  // The clk_bd fields clear with rst_bd_n, so STATUS reads them ORed with a
+  // copy here. The copy clears on an accepted START, and in reset only while
+  // rst_cfg_n and rst_bd_n are seen together, so that neither reset alone
+  // loses the last job's bits. The clk_bd fields clear at the clk_bd edge
+  // after START is accepted, before the next clk_cfg edge, so the copy never
+  // takes the last job's bits back.
+  logic       kept_clear;
+  logic [7:0] kept_lost;
+  logic [7:0] kept_overrun;
+
+  assign kept_clear = rst_n ? start_accepted : ~bd_running;
+
+  always_ff @(posedge clk) begin
+    if (kept_clear) begin
+      kept_lost    <= '0;
+      kept_overrun <= '0;
+    end else begin
+      kept_lost    <= kept_lost | status_lost;
+      kept_overrun <= kept_overrun | status_overrun;
+    end
+  end
+
   // ==========================================================================
   // Read channel
   // ==========================================================================
@@ -342,7 +365,7 @@ module nhe_axi_lite
   logic [1:0]  read_response;
   logic [31:0] status_word;
 
-  assign status_word = {4'b0, status_switch_done, status_overrun, status_lost,
+  assign status_word = {4'b0, status_switch_done, kept_overrun | status_overrun, kept_lost | status_lost,
                         4'b0, status_ready, aborted, done, busy};
 
   assign cfg_arready = rst_n & ~read_valid;
@@ -393,6 +416,15 @@ module nhe_axi_lite
   a_abort_pulse: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     abort_request |=> !abort_request)
     else $error("nhe_axi_lite: abort request longer than one cycle");
+
+  // ==========================================================================
+  // Kept LOST and OVERRUN
+  // ==========================================================================
+  // The copy counts on the clk_bd fields being clear one clk_cfg cycle after
+  // START is accepted.
+  a_fields_cleared: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    start_accepted |=> (status_lost == '0) && (status_overrun == '0))
+    else $error("nhe_axi_lite: LOST or OVERRUN of the last job seen after START");
 `endif
 
 endmodule
diff --git a/tb/nhe_tb.sv b/tb/nhe_tb.sv
index 2364c61..6c910d7 100644
--- a/tb/nhe_tb.sv
+++ b/tb/nhe_tb.sv
@@ -1505,6 +1505,8 @@ module nhe_tb;
     logic [1:0]  response;
     bit          ready;
     watchdog_ns = 200000.0;
+    // the LOST case at the end takes up to 400 us more
+    watchdog_ns = watchdog_ns + 400000.0;
     bring_up();
     set_ready(READY_RANDOM, 85, 0);
     poke_after_reset = 1'b1;
@@ -1600,6 +1602,12 @@ module nhe_tb;
       run_aborted(job, (step % 2 == 0) ? 1 : 4, 3, 1.0 * step);
     end
     run_job(small_job(1000), 1'b1);
+
+    // LOST across idle resets, at four lanes
+    if (key_lanes == 4) begin
+      poke_after_reset = 1'b0;
+      check_status_keep();
+    end
     print_figures();
   endtask
 
@@ -1726,6 +1734,8 @@ module nhe_tb;
 
     job_t job;
     watchdog_ns = 80000.0;
+    // the OVERRUN case at the end takes up to 400 us more
+    watchdog_ns = watchdog_ns + 400000.0;
     bring_up();
     set_ready(READY_RANDOM, 90, 0);
 
@@ -1745,6 +1755,11 @@ module nhe_tb;
     job = default_job();
     job.key_count = 2000;
     run_job(job, 1'b1);
+
+    // OVERRUN across idle resets, below four lanes
+    if (key_lanes < 4) begin
+      check_status_keep();
+    end
     print_figures();
   endtask
 
@@ -3118,6 +3133,169 @@ module nhe_tb;
     run_case(CASE_HELD_CLEAR, job, (held + 1) % CHANNELS, 32'h0);
   endtask
 
+  // ==========================================================================
+  // LOST and OVERRUN across resets
+  // ==========================================================================
+  // With four lanes, channel 0 holds cmd_ready low through the key column,
+  // so its spill queues keep every entry. Pseudo-channel 0 streams one bin
+  // at a time, four keys to a beat on bank 0, and each bin opens an entry
+  // after 8,192 beats. Once 13 are open, the credits that banks 1 to 3 hold
+  // fill the queue's 16, so bank 0 gets no credit back and its last bin
+  // passes 65,535 after 16,384 more beats. That sets LOST bit 0 alone. With
+  // fewer lanes an unpaced stream sets every OVERRUN bit instead.
+  localparam int LOST_ENTRIES     = 13;
+  localparam int LOST_ENTRY_BEATS = 8192;
+  localparam int LOST_TAIL_BEATS  = 2 * LOST_ENTRY_BEATS + 8;
+  localparam int LOST_BEATS       = LOST_ENTRIES * LOST_ENTRY_BEATS + LOST_TAIL_BEATS;
+
+  // clk_bd cycles from a reset's release to the STATUS read
+  localparam int KEEP_SETTLE_CYCLES = 45;
+
+  task automatic prepare_lost(job_t job);
+    logic [31:0] key;
+    model.start_job(job.hash_mult, job.key_count, job.home, job.full, key_lanes);
+    for (int pc = 1; pc < PSEUDO_CHANNELS; pc++) begin
+      make_stream(pc, job);
+    end
+    stream_keys[0].delete();
+    for (int index = 0; index <= LOST_ENTRIES; index++) begin
+      int beats;
+      beats = (index < LOST_ENTRIES) ? LOST_ENTRY_BEATS : LOST_TAIL_BEATS;
+      key = key_for_bin(100 + 7 * index, job.hash_mult, $urandom);
+      repeat (BEAT_KEYS * beats) stream_keys[0].push_back(key);
+    end
+    counted_keys[0] = job.key_count;
+    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
+      model.add_stream(pc, stream_keys[pc]);
+      stream_position[pc] = 0;
+      stream_go[pc] = 1'b0;
+    end
+    pace_mode = job.pace;
+    clear_stream_stats();
+  endtask
+
+  // Job in the reduced bin that ends with LOST or OVERRUN set. DONE is left
+  // set.
+  task automatic flagged_job(output logic [31:0] status);
+    job_t        job;
+    logic [1:0]  response;
+    logic [31:0] expected;
+    bit          ready;
+
+    job = reduced_job(2000);
+    if (key_lanes == 4) begin
+      job.key_count = BEAT_KEYS * LOST_BEATS;
+      prepare_lost(job);
+      ready_hold_low[0] = 1'b1;
+      expected = 32'h0F00_0102;
+    end else begin
+      job.pace = PACE_FULL;
+      prepare(job);
+      expected = 32'h0FFF_0002;
+    end
+    configure(job);
+    start(job, response);
+    if (response !== RESP_OKAY) begin
+      fail($sformatf("START refused (response %b)", response));
+      ready_hold_low[0] = 1'b0;
+      status = '0;
+      return;
+    end
+    wait_ready(ready, 2000.0);
+    ck_run = 4'h0;
+    go_streams();
+    while (!streams_finished()) @(posedge clk_bd);
+    repeat (100) @(posedge clk_bd);
+    ready_hold_low[0] = 1'b0;
+    wait_done(status, 20000.0);
+    stop_streams();
+    $display("%t job with %0d keys per pc at %0d lanes: STATUS %08h", $realtime, job.key_count, key_lanes, status);
+    if (status !== expected) fail($sformatf("STATUS %08h at the end of the job, expected %08h", status, expected));
+    check_tables(status, 1'b0);
+    ck_run = 4'hF;
+  endtask
+
+  // One reset alone with no job, STATUS as the model gives it
+  task automatic keep_across_reset(int which, inout logic [31:0] status);
+    logic [31:0] expected;
+    logic [31:0] seen;
+    expected = status_after_idle_reset(status, which == 5);
+    pulse_reset_checked(which, reset_min(which));
+    if (which == 5) irq_enable = 1'b0;
+    repeat (KEEP_SETTLE_CYCLES) @(posedge clk_bd);
+    read_status(seen);
+    $display("%t %s with no job: STATUS %08h before, %08h after", $realtime, reset_name(which), status, seen);
+    if (seen !== expected) begin
+      fail($sformatf("STATUS %08h after %s with no job, expected %08h", seen, reset_name(which), expected));
+    end
+    status = expected;
+  endtask
+
+  // START clears both fields by the first read after its response
+  task automatic start_clears();
+    job_t        job;
+    logic [1:0]  response;
+    logic [31:0] status;
+    job = reduced_job(800);
+    irq_enable = 1'b1;
+    prepare(job);
+    configure(job);
+    start_word(job, 32'h1, response);
+    read_status(status);
+    if (response !== RESP_OKAY || status[STATUS_DONE] || status[STATUS_LOST_LSB +: 16] != 16'h0) begin
+      fail($sformatf("STATUS %08h after START (response %b)", status, response));
+    end
+    complete_job(job, status);
+    acknowledge(status);
+  endtask
+
+  // Every reset together clears both fields
+  task automatic every_reset_clears();
+    logic [31:0] status;
+    reset_all($urandom_range(20));
+    read_status(status);
+    $display("%t every reset together: STATUS %08h", $realtime, status);
+    if (status !== STATUS_POWER_UP) fail($sformatf("STATUS %08h after every reset together", status));
+  endtask
+
+  // rst_bd_n and rst_cfg_n each alone, a channel reset, and rst_bd_n again
+  // after rst_cfg_n. The fields then go with START, and those of a second
+  // job with every reset together. LOST takes some 123,000 clk_bd cycles,
+  // so the four-lane build runs that job once and checks every reset
+  // together with both fields already clear.
+  task automatic keep_fields();
+    logic [31:0] status;
+    int          order [4];
+    order = '{4, 5, $urandom_range(3), 4};
+    for (int round = 0; round < 2; round++) begin
+      if (round == 0 || key_lanes < 4) begin
+        flagged_job(status);
+      end
+      if (round == 0) begin
+        foreach (order[index]) keep_across_reset(order[index], status);
+        start_clears();
+      end else begin
+        every_reset_clears();
+      end
+    end
+    run_job(small_job(800), 1'b1);
+  endtask
+
+  // One process runs the case, so that the run's own process stays small
+  bit keep_pending = 1'b0;
+
+  initial begin
+    wait (keep_pending);
+    keep_fields();
+    keep_pending = 1'b0;
+  end
+
+  task automatic check_status_keep();
+    set_ready(READY_RANDOM, 90, 0);
+    keep_pending = 1'b1;
+    wait (!keep_pending);
+  endtask
+
   task automatic run_test(string name);
 
     case (name)
