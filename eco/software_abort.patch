diff --git a/design.json b/design.json
index e90c4a9..e1a51f8 100644
--- a/design.json
+++ b/design.json
@@ -130,7 +130,8 @@
       "+test=axi_errors",
       "+test=keycount",
       "+test=lanes",
-      "+test=scan"
+      "+test=scan",
+      "+test=soft_abort"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/nhe_ref_pkg.sv b/model/nhe_ref_pkg.sv
index c14a8f6..921eefe 100644
--- a/model/nhe_ref_pkg.sv
+++ b/model/nhe_ref_pkg.sv
@@ -39,10 +39,13 @@ package nhe_ref_pkg;
   localparam int STATUS_OVERRUN_LSB = 16;
   localparam int STATUS_SWITCH_LSB  = 24;
 
+  localparam int CTRL_START         = 0;
+  localparam int CTRL_ABORT         = 1;
+
   localparam int JOB_CFG_BIN_SEL    = 8;
   localparam logic [31:0] JOB_CFG_MASK = 32'h0000_0103;
   localparam logic [15:0] ID_MAGIC  = 16'h4E48;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -88,9 +91,30 @@ package nhe_ref_pkg;
     return address inside {REG_HASH_MULT, REG_KEY_COUNT, REG_JOB_CFG};
   endfunction
 
+  // Effect of a write of CTRL. START decides the response of a write that
+  // sets both bits, so such a write never aborts: while BUSY it is refused,
+  // and while idle there is no job to abort. held_off is a reset asserted or
+  // its hold-off running.
+  typedef enum int {
+    CTRL_NONE,
+    CTRL_STARTS,
+    CTRL_ABORTS,
+    CTRL_REFUSED
+  } ctrl_effect_t;
+
+  function automatic ctrl_effect_t ctrl_effect(logic [31:0] data, bit busy, bit held_off);
+    if (data[CTRL_START]) begin
+      return (busy || held_off) ? CTRL_REFUSED : CTRL_STARTS;
+    end
+    if (data[CTRL_ABORT] && busy) begin
+      return CTRL_ABORTS;
+    end
+    return CTRL_NONE;
+  endfunction
+
   // Write response for a write that the port accepted
   function automatic logic [1:0] write_response(logic [11:0] address, logic [31:0] data,
-                                                logic [3:0] strobe, bit busy, bit reset_seen);
+                                                logic [3:0] strobe, bit busy, bit held_off);
     if (!is_mapped(address) || strobe != 4'hF) begin
       return RESP_SLVERR;
     end
@@ -100,7 +124,7 @@ package nhe_ref_pkg;
     if (is_job_register(address) && busy) begin
       return RESP_SLVERR;
     end
-    if (address == REG_CTRL && data[0] && (busy || reset_seen)) begin
+    if (address == REG_CTRL && ctrl_effect(data, busy, held_off) == CTRL_REFUSED) begin
       return RESP_SLVERR;
     end
     return RESP_OKAY;
@@ -114,6 +138,45 @@ package nhe_ref_pkg;
     return {ID_MAGIC, 8'(key_lanes), ID_VERSION};
   endfunction
 
+  // ==========================================================================
+  // Abort
+  // ==========================================================================
+  // Bounds in clk_bd cycles. DONE and ABORTED come at most ABORT_DONE_CYCLES
+  // after the latest of the write response of ABORT (or the release of the
+  // last reset), the move of every command presented up to 8 cycles after
+  // the abort began, and, for an abort within CLEAR_END_CYCLES of the write
+  // response of START, that many cycles after it, by which every bank clear
+  // has ended.
+  localparam int ABORT_DONE_CYCLES = 64;
+  localparam int CLEAR_END_CYCLES  = 160;
+
+  // Where the write response of an accepted ABORT falls. AT_RUN ends with the
+  // cycle in which the engine finds every partition done, and AT_END follows
+  // it until BUSY is clear. AT_RESET covers a reset that aborts the job, its
+  // abort and its hold-off while BUSY is set.
+  typedef enum int {
+    AT_IDLE,
+    AT_RESET,
+    AT_RUN,
+    AT_END
+  } abort_point_t;
+
+  function automatic abort_point_t abort_point(bit busy, bit reset_aborting, bit all_done_found);
+    if (!busy) begin
+      return AT_IDLE;
+    end
+    if (reset_aborting) begin
+      return AT_RESET;
+    end
+    return all_done_found ? AT_END : AT_RUN;
+  endfunction
+
+  // Only an ABORT at AT_RUN ends the job with ABORTED. At AT_RESET the reset
+  // sets ABORTED anyway, and nothing of an ABORT is kept for a later job.
+  function automatic bit abort_acts(abort_point_t point);
+    return point == AT_RUN;
+  endfunction
+
   // ==========================================================================
   // DRAM tables of one channel
   // ==========================================================================
diff --git a/rtl/nhe_axi_lite.sv b/rtl/nhe_axi_lite.sv
index 8428cf0..31c0415 100644
--- a/rtl/nhe_axi_lite.sv
+++ b/rtl/nhe_axi_lite.sv
@@ -36,6 +36,7 @@ module nhe_axi_lite
   // job request to the clk_bd domain
   output logic                       run,
   output logic                       finish_ack,
+  output logic                       abort_request,
   output logic [KEY_WIDTH-1:0]       hash_mult,
   output logic [KEY_COUNT_WIDTH-1:0] key_count,
   output logic [1:0]                 home,
@@ -66,7 +67,7 @@ module nhe_axi_lite
   localparam logic [1:0]  RESP_SLVERR     = 2'b10;
 
   localparam logic [15:0] ID_CODE         = 16'h4E48;
-  localparam logic [7:0]  ID_VERSION      = 8'h01;
+  localparam logic [7:0]  ID_VERSION      = 8'h02;
 
   // ==========================================================================
   // Other domains' resets
@@ -281,6 +282,24 @@ module nhe_axi_lite
     end
   end
 
+  // Abort request
+  // An accepted ABORT while busy gives one clk_cfg cycle of request, which
+  // the clk_bd domain samples twice. Only its switching and running steps
+  // act on it, so an ABORT that meets the end of a job or a reset leaves
+  // nothing pending for the next job. START in the same write needs no
+  // term here: while busy it gets SLVERR, and while idle there is no job.
+  logic abort_accepted;
+
+  assign abort_accepted = write_go & ~write_error & (write_address == ADDR_CTRL) & write_data[1] & busy;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      abort_request <= 1'b0;
+    end else begin
+      abort_request <= abort_accepted;
+    end
+  end
+
   // Status flags
   logic clear_done;
   logic clear_aborted;
@@ -357,4 +376,23 @@ module nhe_axi_lite
     end
   end
 
+`ifndef SYNTHESIS
+  // ==========================================================================
+  // Abort request
+  // ==========================================================================
+  // Simulation only, and only once reset has acted, since the power-up
+  // state means nothing.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  a_abort_pulse: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    abort_request |=> !abort_request)
+    else $error("nhe_axi_lite: abort request longer than one cycle");
+`endif
+
 endmodule
diff --git a/rtl/nhe_job_ctl.sv b/rtl/nhe_job_ctl.sv
index 2d00510..4dd9929 100644
--- a/rtl/nhe_job_ctl.sv
+++ b/rtl/nhe_job_ctl.sv
@@ -12,6 +12,7 @@ module nhe_job_ctl
   // job request from the clk_cfg domain
   input  logic                             run,
   input  logic                             finish_ack,
+  input  logic                             abort_request,
   input  logic [KEY_WIDTH-1:0]             cfg_hash_mult,
   input  logic [KEY_COUNT_WIDTH-1:0]       cfg_key_count,
   input  logic [1:0]                       cfg_home,
@@ -110,10 +111,12 @@ module nhe_job_ctl
   logic [4:0] count;
   logic       all_switched;
   logic       any_channel_reset;
+  logic       stop_job;
   logic       accept;
 
   assign all_switched      = &part_switch_seen & &island_switch_seen;
   assign any_channel_reset = ~&channel_running;
+  assign stop_job          = any_channel_reset | abort_request;
   assign accept            = (state == IDLE) & armed & run & ~finish_ack;
 
   // A job is taken only on a request seen low since reset or since the last
@@ -137,14 +140,14 @@ module nhe_job_ctl
         end
       end
       SWITCH: begin
-        if (any_channel_reset) begin
+        if (stop_job) begin
           state_next = ABORT;
         end else if (count >= 5'(SETTLE_CYCLES) && all_switched) begin
           state_next = RUN;
         end
       end
       RUN: begin
-        if (any_channel_reset) begin
+        if (stop_job) begin
           state_next = ABORT;
         end else if (&done_seen) begin
           state_next = RELEASE;
@@ -333,6 +336,19 @@ module nhe_job_ctl
     else $error("nhe_job_ctl: job values changed while ctl_start is high or about to rise");
   c_job_values_held: cover property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     ctl_start && !start_next);
+
+  // ctl_abort stands only while ctl_start is high and falls with it
+  a_abort_in_start: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    ctl_abort |-> ctl_start)
+    else $error("nhe_job_ctl: ctl_abort high with ctl_start low");
+  a_abort_falls_with_start: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    $fell(ctl_abort) |-> $fell(ctl_start))
+    else $error("nhe_job_ctl: ctl_abort fell while ctl_start stayed high");
+
+  // The abort request acts only while switching or running
+  a_abort_request_ignored: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    (abort_request && !any_channel_reset && !(state inside {SWITCH, RUN})) |=> !$rose(job_aborted))
+    else $error("nhe_job_ctl: abort request taken outside the switching and running states");
 `endif
 
 endmodule
diff --git a/rtl/nhe_top.sv b/rtl/nhe_top.sv
index f3eb391..dc33577 100644
--- a/rtl/nhe_top.sv
+++ b/rtl/nhe_top.sv
@@ -172,6 +172,7 @@ module nhe_top
   // ==========================================================================
   logic                             run;
   logic                             finish_ack;
+  logic                             abort_request;
   logic [KEY_WIDTH-1:0]             cfg_hash_mult;
   logic [KEY_COUNT_WIDTH-1:0]       cfg_key_count;
   logic [1:0]                       cfg_home;
@@ -224,6 +225,7 @@ module nhe_top
     .rst_ch_raw_n       (rst_ch_raw_n),
     .run                (run),
     .finish_ack         (finish_ack),
+    .abort_request      (abort_request),
     .hash_mult          (cfg_hash_mult),
     .key_count          (cfg_key_count),
     .home               (cfg_home),
@@ -242,6 +244,7 @@ module nhe_top
     .rst_n              (bd_rst_n),
     .run                (run),
     .finish_ack         (finish_ack),
+    .abort_request      (abort_request),
     .cfg_hash_mult      (cfg_hash_mult),
     .cfg_key_count      (cfg_key_count),
     .cfg_home           (cfg_home),
diff --git a/tb/nhe_tb.sv b/tb/nhe_tb.sv
index 4702673..2eb394a 100644
--- a/tb/nhe_tb.sv
+++ b/tb/nhe_tb.sv
@@ -1789,6 +1789,899 @@ module nhe_tb;
     print_figures();
   endtask
 
+  // ==========================================================================
+  // Software abort
+  // ==========================================================================
+  // Port event times. cfg_irq rises one clk_cfg cycle after DONE is set.
+  localparam realtime CFG_PERIOD = 2.0;
+  localparam realtime BD_PERIOD  = 1.0;
+
+  realtime     response_edge         = -1.0;
+  realtime     earlier_response_edge = -1.0;
+  realtime     irq_edge              = -1.0;
+  realtime     valid_fall [4]        = '{-1.0, -1.0, -1.0, -1.0};
+  bit          commands_barred       = 1'b0;
+  logic [11:0] seen_address;
+  logic [31:0] seen_data;
+
+  always @(posedge cfg_bvalid) begin
+    earlier_response_edge = response_edge;
+    response_edge = $realtime;
+  end
+  always @(posedge cfg_irq) irq_edge = $realtime;
+
+  // No command from ABORTED to the next START
+  for (genvar n = 0; n < 4; n++) begin : gen_barrier
+    always @(cmd_valid[n]) begin
+      if (cmd_valid[n] !== 1'b1) begin
+        valid_fall[n] = $realtime;
+      end else if (commands_barred) begin
+        fail($sformatf("channel %0d: command presented after ABORTED, before the next START", n));
+      end
+    end
+  end
+
+  always @(posedge clk_cfg) begin
+    if (cfg_awvalid && cfg_awready) begin
+      seen_address <= cfg_awaddr;
+    end
+    if (cfg_wvalid && cfg_wready) begin
+      seen_data <= cfg_wdata;
+    end
+    if (cfg_bvalid && cfg_bready && cfg_bresp == RESP_OKAY && seen_address == REG_CTRL && seen_data[CTRL_START]) begin
+      commands_barred = 1'b0;
+    end
+  end
+
+  function automatic realtime cycles_ns(int cycles);
+    return real'(cycles) * BD_PERIOD;
+  endfunction
+
+  // Commands moved on every channel since time zero
+  function automatic longint commands_moved();
+    return accepted[0] + accepted[1] + accepted[2] + accepted[3];
+  endfunction
+
+  // Last command move
+  function automatic realtime last_move();
+    realtime latest;
+    latest = -1.0;
+    for (int n = 0; n < CHANNELS; n++) begin
+      if (last_accept[n] - DRIVE_DELAY > latest) latest = last_accept[n] - DRIVE_DELAY;
+    end
+    return latest;
+  endfunction
+
+  // Returns 0.2 ns after a clk_cfg edge, from where a write gets its
+  // response three clk_cfg edges later. The write process of the master
+  // wakes 51 ps after each edge, so 0.2 ns keeps the request clear of it.
+  task automatic aim_response(realtime target);
+    realtime call_time;
+    call_time = target - 3.0 * CFG_PERIOD + 0.2;
+    if ($realtime > call_time) begin
+      fail($sformatf("write response aimed at %0.1f ns, too late at %0.1f ns", target, $realtime));
+      return;
+    end
+    #(call_time - $realtime);
+  endtask
+
+  // START with the bookkeeping of start()
+  task automatic open_job(job_t job);
+    ck_run = 4'hF;
+    for (int n = 0; n < CHANNELS; n++) begin
+      dram[n].start_job(n == job.home);
+      spill_seen[n] = 1'b0;
+      accepted_adds[n] = 0;
+    end
+    job_open = 1'b1;
+    abort_time = -1.0;
+    full_bin = job.full;
+    if (job.full != last_full_bin) begin
+      switch_pending = 1'b1;
+    end
+  endtask
+
+  task automatic take_start(job_t job, logic [1:0] response, realtime answer);
+    start_response_time = answer;
+    if (response !== RESP_OKAY) begin
+      switch_pending = 1'b0;
+      job_open = 1'b0;
+      full_bin = last_full_bin;
+    end else begin
+      last_full_bin = job.full;
+    end
+  endtask
+
+  task automatic start_word(job_t job, logic [31:0] word, output logic [1:0] response);
+    open_job(job);
+    u_axi.write(REG_CTRL, word, 4'hF, response);
+    take_start(job, response, response_edge);
+  endtask
+
+  // CTRL write judged by the model. An ABORT while BUSY starts the 8-cycle
+  // command stop at its write response.
+  task automatic write_control(input logic [31:0] word, input bit busy, input bit held_off, output realtime answer);
+    logic [1:0] response;
+    logic [1:0] expected;
+    u_axi.write(REG_CTRL, word, 4'hF, response);
+    answer = response_edge;
+    expected = write_response(REG_CTRL, word, 4'hF, busy, held_off);
+    if (!u_axi.aborted && response !== expected) begin
+      fail($sformatf("CTRL write %08h (BUSY %0d, reset or hold-off %0d): response %b, expected %b",
+                     word, busy, held_off, response, expected));
+    end
+    if (ctrl_effect(word, busy, held_off) == CTRL_ABORTS && abort_time < 0.0) begin
+      abort_time = answer;
+    end
+  endtask
+
+  // DONE edge, from cfg_irq with IRQ_ENABLE set
+  task automatic wait_irq(input realtime since, input realtime limit, output realtime done_edge);
+    realtime deadline;
+    deadline = $realtime + limit;
+    while (!(irq_edge > since) && $realtime < deadline) @(posedge clk_bd);
+    done_edge = (irq_edge > since) ? irq_edge - CFG_PERIOD : -1.0;
+  endtask
+
+  // Whole job, exact tables
+  task automatic complete_job(job_t job, output logic [31:0] status);
+    bit      ready;
+    realtime done_edge;
+    wait_ready(ready, 2000.0);
+    if (!ready) begin
+      fail("job ended before READY");
+    end
+    if (!job.full) begin
+      ck_run = 4'h0;
+    end
+    go_streams();
+    wait_irq(start_response_time, 20000.0, done_edge);
+    stop_streams();
+    read_status(status);
+    if (done_edge < 0.0 || !status[STATUS_DONE]) begin
+      fail("job without DONE");
+    end
+    if (status[STATUS_ABORTED]) fail("job ABORTED with no abort that acts");
+    if (status[STATUS_BUSY]) fail("BUSY with DONE");
+    if (status[STATUS_LOST_LSB +: 8] != 8'd0) fail($sformatf("LOST %02h", status[STATUS_LOST_LSB +: 8]));
+    if (status[STATUS_OVERRUN_LSB +: 8] != 8'd0) fail($sformatf("OVERRUN %02h", status[STATUS_OVERRUN_LSB +: 8]));
+    check_tables(status, 1'b0);
+    ck_run = 4'hF;
+  endtask
+
+  function automatic job_t reduced_job(int unsigned keys);
+    job_t job;
+    job = small_job(keys);
+    job.full = 1'b0;
+    return job;
+  endfunction
+
+  task automatic exact_job(job_t job);
+    logic [1:0]  response;
+    logic [31:0] status;
+    prepare(job);
+    configure(job);
+    start_word(job, 32'h1, response);
+    if (response !== RESP_OKAY) begin
+      fail($sformatf("START refused (response %b)", response));
+      return;
+    end
+    complete_job(job, status);
+    acknowledge(status);
+  endtask
+
+  // Aborted job after DONE
+  task automatic close_aborted(string name, realtime began, realtime latest, realtime done_edge);
+    logic [31:0] status;
+    realtime     deadline;
+    read_status(status);
+    if (done_edge < 0.0 || !status[STATUS_DONE]) begin
+      fail($sformatf("ABORT %s: no DONE", name));
+    end
+    if (!status[STATUS_ABORTED]) fail($sformatf("ABORT %s: DONE without ABORTED", name));
+    if (status[STATUS_BUSY] || status[STATUS_READY]) fail($sformatf("ABORT %s: STATUS %08h", name, status));
+    for (int n = 0; n < CHANNELS; n++) begin
+      if (cmd_valid[n] === 1'b1 || valid_fall[n] > done_edge) begin
+        fail($sformatf("ABORT %s: channel %0d presented a command after ABORTED was set", name, n));
+      end
+    end
+    commands_barred = 1'b1;
+    deadline = latest + cycles_ns(ABORT_DONE_CYCLES);
+    if (done_edge > deadline) begin
+      fail($sformatf("ABORT %s: DONE %0.0f ns after the latest event, bound %0d clk_bd cycles",
+                     name, done_edge - latest, ABORT_DONE_CYCLES));
+    end
+    $display("%t ABORT %s: DONE %0.0f ns after the abort began, %0.0f ns after the latest event",
+             $realtime, name, done_edge - began, done_edge - latest);
+    stop_streams();
+    job_open = 1'b0;
+    switch_pending = 1'b0;
+    for (int n = 0; n < CHANNELS; n++) begin
+      dram[n].close_job();
+    end
+    jobs_aborted++;
+    acknowledge(status);
+    ck_run = 4'hF;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // ABORT in each phase of a job
+  // --------------------------------------------------------------------------
+  localparam int PHASE_SWITCH    = 0;
+  localparam int PHASE_CLEAR     = 1;
+  localparam int PHASE_INTAKE    = 2;
+  localparam int PHASE_MERGE     = 3;
+  localparam int PHASE_WRITEBACK = 4;
+
+  function automatic string phase_name(int phase);
+    case (phase)
+      PHASE_SWITCH:  return "while the switches move";
+      PHASE_CLEAR:   return "in the bank clear";
+      PHASE_INTAKE:  return "in key intake";
+      PHASE_MERGE:   return "in the merge";
+      default:       return "in write-back";
+    endcase
+  endfunction
+
+  // The phase is judged at the ports: no command at all in the switch phase,
+  // a few spill clears on every channel in the bank clear, and in the merge
+  // no result write yet.
+  task automatic abort_in_phase(job_t job, int phase, realtime offset, output realtime response,
+                                output realtime done_edge);
+    logic [1:0] start_response;
+    bit         ready;
+    bit         clearing;
+    realtime    latest;
+    string      name;
+
+    name = {phase_name(phase), " (reduced bin)"};
+    if (job.full) name = {phase_name(phase), " (full bin)"};
+    prepare(job);
+    configure(job);
+    start_word(job, 32'h1, start_response);
+    if (start_response !== RESP_OKAY) begin
+      fail($sformatf("START refused before an ABORT %s", name));
+      return;
+    end
+    if (phase == PHASE_SWITCH && !switch_pending) begin
+      fail("ABORT while the switches move needs a bin change");
+    end
+    if (phase < PHASE_INTAKE) begin
+      switch_pending = 1'b0;
+    end
+    if (phase >= PHASE_INTAKE) begin
+      wait_ready(ready, 2000.0);
+      go_streams();
+    end
+    case (phase)
+      PHASE_CLEAR: begin
+        while (!(dram[0].zero_writes > 0 && dram[1].zero_writes > 0 && dram[2].zero_writes > 0 &&
+                 dram[3].zero_writes > 0)) @(posedge clk_bd);
+      end
+      PHASE_INTAKE: begin
+        while (!(stream_position[0] >= stream_keys[0].size() / 2)) @(posedge clk_bd);
+      end
+      PHASE_MERGE: begin
+        while (!streams_finished()) @(posedge clk_bd);
+      end
+      PHASE_WRITEBACK: begin
+        while (!(dram[job.home].result_writes > 0)) @(posedge clk_bd);
+      end
+      default: begin
+      end
+    endcase
+    #(offset);
+
+    write_control(32'h2, 1'b1, 1'b0, response);
+    clearing = 1'b0;
+    if (phase == PHASE_CLEAR) begin
+      for (int n = 0; n < CHANNELS; n++) begin
+        if (dram[n].zero_writes > 96) begin
+          fail($sformatf("ABORT in the bank clear came after %0d spill clears on channel %0d", dram[n].zero_writes, n));
+        end
+      end
+      clearing = 1'b1;
+    end
+    if (phase == PHASE_MERGE && dram[job.home].result_writes != 0) begin
+      fail("ABORT in the merge came after the first result write");
+    end
+    if (phase == PHASE_SWITCH) begin
+      switch_pending = 1'b0;
+    end
+
+    wait_irq(response, 3000.0, done_edge);
+    if (phase == PHASE_SWITCH) begin
+      for (int n = 0; n < CHANNELS; n++) begin
+        if (dram[n].zero_writes != 0) begin
+          fail($sformatf("ABORT while the switches move: channel %0d started the job", n));
+        end
+      end
+    end
+    latest = response;
+    if (last_move() > latest) latest = last_move();
+    if (clearing && start_response_time + cycles_ns(CLEAR_END_CYCLES) > latest) begin
+      latest = start_response_time + cycles_ns(CLEAR_END_CYCLES);
+    end
+    if (clearing) begin
+      $display("%t ABORT %s: DONE %0.0f ns after the write response of START, bound %0d cycles (the end of the clear taken at %0d)",
+               $realtime, name, done_edge - start_response_time, CLEAR_END_CYCLES + ABORT_DONE_CYCLES,
+               CLEAR_END_CYCLES);
+    end
+    close_aborted(name, response, latest, done_edge);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // ABORT with a held command
+  // --------------------------------------------------------------------------
+  // Every pseudo-channel streams one key, so that bank 0 passes 2^15 after
+  // 8,192 beats and opens a spill entry. cmd_ready of channel held is low
+  // from shortly before, so its port presents the first add and holds it
+  // while the other pseudo-channel's entry stays queued.
+  localparam int SOLID_BEATS = 8192 + 160;
+
+  task automatic prepare_solid(job_t job);
+    model.start_job(job.hash_mult, job.key_count, job.home, job.full, key_lanes);
+    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
+      logic [31:0] key;
+      key = key_for_bin(40 + 17 * pc, job.hash_mult, $urandom);
+      stream_keys[pc].delete();
+      for (int unsigned index = 0; index < job.key_count; index++) begin
+        stream_keys[pc].push_back(key);
+      end
+      counted_keys[pc] = job.key_count;
+      model.add_stream(pc, stream_keys[pc]);
+      stream_position[pc] = 0;
+      stream_go[pc] = 1'b0;
+    end
+    pace_mode = job.pace;
+    clear_stream_stats();
+  endtask
+
+  // ABORT against a held command, ended by cmd_ready or the channel's reset
+  task automatic abort_held_command(int held, bit spill, bit release_by_reset);
+    job_t        job;
+    logic [1:0]  start_response;
+    bit          ready;
+    realtime     response;
+    realtime     done_edge;
+    realtime     latest;
+    longint      adds_before [PSEUDO_CHANNELS];
+    string       name;
+
+    job = small_job(spill ? 4 * SOLID_BEATS : 800);
+    job.full = spill;
+    job.home = (held + 1) % CHANNELS;
+    if (spill) begin
+      prepare_solid(job);
+    end else begin
+      prepare(job);
+    end
+    configure(job);
+    adds_before = pc_adds;
+    if (!spill) begin
+      ready_hold_low[held] = 1'b1;
+    end
+    start_word(job, 32'h1, start_response);
+    wait_ready(ready, 2000.0);
+    if (!job.full) begin
+      ck_run = 4'h0;
+    end
+    go_streams();
+
+    if (spill) begin
+      // hold a spill add, with every other channel's adds seen on both pseudo-channels
+      while (!(stream_position[2 * held] >= 4 * 8100)) @(posedge clk_bd);
+      ready_hold_low[held] = 1'b1;
+      forever begin
+        bit others_spilled;
+        others_spilled = 1'b1;
+        for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
+          if (pc / 2 != held && pc_adds[pc] == adds_before[pc]) others_spilled = 1'b0;
+        end
+        if (others_spilled && cmd_valid[held] === 1'b1 && !cmd_write[held] && !cmd_addr[held][10]) break;
+        if (streams_finished()) begin
+          fail("held spill add not seen before the end of the key column");
+          break;
+        end
+        @(posedge clk_bd);
+      end
+    end else begin
+      while (!(stream_position[0] >= stream_keys[0].size() / 2)) @(posedge clk_bd);
+      if (cmd_valid[held] !== 1'b1 || cmd_write[held] !== 1'b1 || cmd_addr[held][10] !== 1'b0) begin
+        fail($sformatf("channel %0d does not hold a spill clear", held));
+      end
+    end
+    if (streams_finished()) fail("key intake over before the ABORT");
+
+    if (spill) begin
+      name = $sformatf("with channel %0d holding a spill add and an entry queued", held);
+    end else begin
+      name = $sformatf("with channel %0d holding a spill clear", held);
+    end
+    write_control(32'h2, 1'b1, 1'b0, response);
+
+    // no DONE while the command is held
+    repeat (2 * ABORT_DONE_CYCLES) @(posedge clk_bd);
+    if (irq_edge > response) fail($sformatf("ABORT %s: DONE while the command is held", name));
+    if (cmd_valid[held] !== 1'b1) fail($sformatf("ABORT %s: held command withdrawn", name));
+
+    if (release_by_reset) begin
+      realtime stop_from;
+      stop_from = abort_time;
+      pulse_reset_checked(held, reset_min(held));
+      abort_time = stop_from;
+      ready_hold_low[held] = 1'b0;
+      latest = $realtime;
+      name = {name, ", ended by ", reset_name(held)};
+    end else begin
+      ready_hold_low[held] = 1'b0;
+      while (!(last_accept[held] > response + cycles_ns(2 * ABORT_DONE_CYCLES))) @(posedge clk_bd);
+      latest = last_accept[held] - DRIVE_DELAY;
+      name = {name, ", ended by cmd_ready"};
+    end
+    wait_irq(response, 3000.0, done_edge);
+    if (spill && accepted_adds[held] != 1) begin
+      fail($sformatf("ABORT %s: %0d spill adds moved, expected the held one alone", name, accepted_adds[held]));
+    end
+    close_aborted(name, response, latest, done_edge);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // ABORT around the end of a job
+  // --------------------------------------------------------------------------
+  // The reduced bin runs every partition on clk_bd, so a job without a bin
+  // change ends at the same edge after START. The ABORT is swept from the
+  // clk_cfg cycle of the last command move of such a job to its DONE edge.
+  // An ABORT answered no later than the last move must abort, one answered
+  // at DONE must leave the job exact, and in between either outcome is
+  // allowed. Returns 1 when the job ended ABORTED.
+  task automatic sweep_point(job_t job, int point, realtime done_after, output bit aborted);
+    logic [1:0]  start_response;
+    logic [31:0] status;
+    realtime     aimed;
+    realtime     answer;
+    realtime     done_edge;
+    realtime     moved;
+    bit          must_abort;
+    bit          must_finish;
+    string       outcome;
+
+    prepare(job);
+    configure(job);
+    start_word(job, 32'h1, start_response);
+    if (switch_pending) fail("sweep job with a bin change");
+    aimed = start_response_time + done_after + point * CFG_PERIOD;
+    fork
+      complete_or_abort(job, status);
+      begin
+        aim_response(aimed);
+        write_control(32'h2, 1'b1, 1'b0, answer);
+      end
+    join
+    done_edge = irq_edge - CFG_PERIOD;
+    moved = last_move();
+    if (answer != aimed) fail($sformatf("ABORT answered at %0.1f ns, aimed at %0.1f ns", answer, aimed));
+    must_abort = answer <= moved && abort_acts(abort_point(1'b1, 1'b0, 1'b0));
+    must_finish = answer >= done_edge && !abort_acts(abort_point(1'b1, 1'b0, 1'b1));
+    aborted = status[STATUS_ABORTED];
+    outcome = "exact";
+    if (aborted) outcome = "ABORTED";
+    $display("%t end sweep: ABORT %0d clk_cfg cycles from the expected DONE, %0.0f ns after the last move, %0.0f ns before DONE: %s",
+             $realtime, point, answer - moved, done_edge - answer, outcome);
+    if (aborted) begin
+      if (must_finish) fail("ABORT answered at DONE aborted the job");
+      close_aborted($sformatf("%0d clk_cfg cycles from the end", point), answer, (moved > answer) ? moved : answer,
+                    done_edge);
+    end else begin
+      if (must_abort) fail("ABORT answered before the last command move left the job running");
+      check_tables(status, 1'b0);
+      acknowledge(status);
+    end
+  endtask
+
+  // The sweep's points serve as the jobs that follow the aborted cases in
+  // the reduced bin: a spill clear held until a channel reset, and the
+  // intake, merge and write-back phases. After an aborted job the latest
+  // point left runs, as it is the likeliest to end exact, and an exact job
+  // runs when none is left. Otherwise the earliest point left runs.
+  task automatic abort_end_sweep(job_t job, realtime done_after, realtime move_after, int held);
+    int first;
+    int points [$];
+    bit aborted;
+    int phase;
+
+    first = $rtoi((move_after - done_after) / CFG_PERIOD);
+    for (int point = first; point <= 0; point++) begin
+      points.push_back(point);
+    end
+    $display("%t end sweep: DONE %0.0f ns and last move %0.0f ns after START, ABORT from %0d to 0 clk_cfg cycles of DONE",
+             $realtime, done_after, move_after, first);
+
+    aborted = 1'b0;
+    phase = PHASE_INTAKE - 1;
+    forever begin
+      if (aborted && points.size() > 0) begin
+        sweep_point(job, points.pop_back(), done_after, aborted);
+      end else if (aborted) begin
+        exact_job(reduced_job(400));
+        aborted = 1'b0;
+      end else if (phase < PHASE_INTAKE) begin
+        abort_held_command(held, 1'b0, 1'b1);
+        phase++;
+        aborted = 1'b1;
+      end else if (phase <= PHASE_WRITEBACK) begin
+        job_t    phase_job;
+        realtime answer;
+        realtime done_edge;
+        phase_job = reduced_job(phase == PHASE_INTAKE ? 2400 : 800);
+        phase_job.home = phase % CHANNELS;
+        abort_in_phase(phase_job, phase, (phase == PHASE_MERGE) ? 60.0 : 10.0, answer, done_edge);
+        phase++;
+        aborted = 1'b1;
+      end else if (points.size() > 0) begin
+        sweep_point(job, points.pop_front(), done_after, aborted);
+      end else begin
+        break;
+      end
+    end
+  endtask
+
+  // Job to DONE with or without ABORTED
+  task automatic complete_or_abort(job_t job, output logic [31:0] status);
+    bit      ready;
+    realtime done_edge;
+    wait_ready(ready, 2000.0);
+    if (!ready) fail("job ended before READY");
+    ck_run = 4'h0;
+    go_streams();
+    wait_irq(start_response_time, 20000.0, done_edge);
+    stop_streams();
+    read_status(status);
+    if (done_edge < 0.0 || !status[STATUS_DONE]) fail("job without DONE");
+    if (status[STATUS_BUSY]) fail("BUSY with DONE");
+    ck_run = 4'hF;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // ABORT with no job, and with START in one write
+  // --------------------------------------------------------------------------
+  // The job also gives the sweep at the end of a job its DONE edge and last
+  // command move after START. The refused START with ABORT changes nothing in
+  // the engine, so the timing is that of a plain job.
+  task automatic abort_without_job(job_t job, output realtime done_after, output realtime move_after);
+    logic [1:0]  response;
+    logic [31:0] status;
+    realtime     answer;
+
+    write_control(32'h2, 1'b0, 1'b0, answer);
+    read_status(status);
+    if (status !== 32'h0F00_0000) fail($sformatf("STATUS %08h after an ABORT with no job", status));
+
+    // START with ABORT, idle and then busy
+    prepare(job);
+    configure(job);
+    start_word(job, 32'h3, response);
+    if (response !== write_response(REG_CTRL, 32'h3, 4'hF, 1'b0, 1'b0)) begin
+      fail($sformatf("START with ABORT while idle: response %b", response));
+    end
+    fork
+      complete_job(job, status);
+      begin
+        while (!(stream_position[5] >= stream_keys[5].size() / 2)) @(posedge clk_bd);
+        write_control(32'h3, 1'b1, 1'b0, answer);
+
+        // CTRL with bits 1:0 clear, ABORT with a partial strobe, bit 1 written elsewhere
+        write_control(32'h0, 1'b1, 1'b0, answer);
+        write_control(32'hFFFF_FFFC, 1'b1, 1'b0, answer);
+        u_axi.write(REG_CTRL, 32'h2, 4'h3, response);
+        if (response !== write_response(REG_CTRL, 32'h2, 4'h3, 1'b1, 1'b0)) begin
+          fail($sformatf("ABORT with strobe 3 while BUSY: response %b", response));
+        end
+        write_register(REG_STATUS, 32'h6, write_response(REG_STATUS, 32'h6, 4'hF, 1'b1, 1'b0));
+        write_register(REG_IRQ_ENABLE, 32'h3, write_response(REG_IRQ_ENABLE, 32'h3, 4'hF, 1'b1, 1'b0));
+      end
+    join
+    done_after = irq_edge - CFG_PERIOD - start_response_time;
+    move_after = last_move() - start_response_time;
+
+    // ABORT after DONE, with DONE still set
+    write_control(32'h2, 1'b0, 1'b0, answer);
+    read_status(status);
+    if (!status[STATUS_DONE] || status[STATUS_ABORTED] || status[STATUS_BUSY]) begin
+      fail($sformatf("STATUS %08h after an ABORT that followed DONE", status));
+    end
+    acknowledge(status);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // START in the first cycle after an aborted job's DONE
+  // --------------------------------------------------------------------------
+  // An ABORT while the switches move drains through clk_bd and clk_cfg
+  // logic alone, so DONE follows its write response by a fixed delay, which
+  // the first case measures. The job registers cannot be written while
+  // BUSY, so the next job repeats the aborted one's values, and its START
+  // clears DONE and ABORTED at once. target places the START's response:
+  // 0 at the DONE edge, where BUSY still holds, 1 one clk_cfg cycle later,
+  // the first cycle in which it is accepted, and -1 for no START.
+  realtime switch_abort_delay = -1.0;
+
+  task automatic restart_after_abort(job_t job, int target);
+    logic [1:0]  response;
+    logic [1:0]  abort_response;
+    logic [31:0] status;
+    realtime     abort_edge;
+    realtime     done_edge;
+    realtime     aimed;
+    realtime     start_edge;
+    string       reply;
+    longint      moved;
+
+    // ABORT straight after START, inside the switch settle time
+    prepare(job);
+    configure(job);
+    open_job(job);
+    moved = commands_moved();
+    if (!switch_pending) fail("restart case without a bin change");
+    u_axi.write_pair(REG_CTRL, 32'h1, REG_CTRL, 32'h2, response, abort_response);
+    take_start(job, response, earlier_response_edge);
+    abort_edge = response_edge;
+    abort_time = abort_edge;
+    switch_pending = 1'b0;
+    if (response !== RESP_OKAY || abort_response !== write_response(REG_CTRL, 32'h2, 4'hF, 1'b1, 1'b0)) begin
+      fail($sformatf("START and ABORT back to back: responses %b and %b", response, abort_response));
+    end
+    if (target < 0) begin
+      wait_irq(abort_edge, 3000.0, done_edge);
+      switch_abort_delay = done_edge - abort_edge;
+      if (commands_moved() != moved) fail("ABORT while the switches move: a partition started the job");
+      close_aborted(phase_name(PHASE_SWITCH), abort_edge, abort_edge, done_edge);
+      return;
+    end
+    if (switch_abort_delay < 0.0) begin
+      fail("restart case before the delay was measured");
+      return;
+    end
+
+    aimed = abort_edge + switch_abort_delay + target * CFG_PERIOD;
+    prepare(job);
+    aim_response(aimed);
+    start_word(job, 32'h1, response);
+    start_edge = response_edge;
+    if (commands_moved() != moved) fail("ABORT while the switches move: a partition started the job");
+    wait_irq(abort_edge, 3000.0, done_edge);
+    reply = "SLVERR";
+    if (response === RESP_OKAY) reply = "OKAY";
+    $display("%t restart: DONE %0.0f ns after the ABORT, START answered %0.0f ns after DONE with %s",
+             $realtime, done_edge - abort_edge, start_edge - done_edge, reply);
+    if (done_edge != abort_edge + switch_abort_delay) begin
+      fail($sformatf("DONE %0.1f ns after an ABORT while the switches move, %0.1f ns before",
+                     done_edge - abort_edge, switch_abort_delay));
+    end
+    if (start_edge != aimed) fail($sformatf("START answered at %0.1f ns, aimed at %0.1f ns", start_edge, aimed));
+    if (response !== write_response(REG_CTRL, 32'h1, 4'hF, start_edge <= done_edge, 1'b0)) begin
+      fail($sformatf("START %0.0f ns after DONE: response %b", start_edge - done_edge, response));
+    end
+    if (response === RESP_OKAY) begin
+      // the START has cleared DONE and ABORTED of the aborted job
+      jobs_aborted++;
+      complete_job(job, status);
+      acknowledge(status);
+    end else begin
+      close_aborted($sformatf("%s, START refused at DONE", phase_name(PHASE_SWITCH)), abort_edge, abort_edge,
+                    done_edge);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // ABORT and resets
+  // --------------------------------------------------------------------------
+  // A channel reset aborts the job while ABORTs keep coming through the
+  // reset, its abort and its hold-off. START with ABORT is refused in the
+  // hold-off. None of them changes what the reset does.
+  task automatic abort_during_channel_reset(job_t job, int channel);
+    logic [1:0] response;
+    bit         ready;
+    realtime    reset_at;
+    realtime    release_at;
+    realtime    answer;
+    realtime    done_edge;
+    realtime    latest;
+    int         writes;
+
+    prepare(job);
+    configure(job);
+    start_word(job, 32'h1, response);
+    wait_ready(ready, 2000.0);
+    go_streams();
+    while (!(stream_position[0] >= stream_keys[0].size() / 4)) @(posedge clk_bd);
+
+    reset_at = $realtime;
+    release_at = -1.0;
+    writes = 0;
+    fork
+      begin
+        pulse_reset_checked(channel, reset_min(channel));
+        release_at = $realtime;
+      end
+      begin
+        while (release_at < 0.0 || $realtime < release_at + START_OPEN) begin
+          logic [31:0] word;
+
+          // every third write also sets START, while its response still falls in the hold-off
+          word = 32'h2;
+          if (writes % 3 == 2 && (release_at < 0.0 || $realtime < release_at + START_HOLD - 12.0)) word = 32'h3;
+          write_control(word, irq_edge <= reset_at, 1'b1, answer);
+          writes++;
+        end
+      end
+    join
+    wait_irq(reset_at, 3000.0, done_edge);
+    latest = release_at;
+    if (last_move() > latest) latest = last_move();
+    close_aborted($sformatf("through %s, its abort and its hold-off (%0d writes)", reset_name(channel), writes),
+                  reset_at, latest, done_edge);
+  endtask
+
+  // ABORT answered a number of clk_cfg cycles after the first clk_cfg edge
+  // that follows the release of rst_bd_n, where BUSY still holds until the
+  // clk_cfg domain sees the clk_bd domain running. Each job must first reach
+  // READY, which shows that no earlier ABORT was kept.
+  task automatic abort_around_bd_release(int cycles, bit with_start);
+    job_t         job;
+    logic [1:0]   response;
+    bit           ready;
+    realtime      answer;
+    realtime      release_edge;
+    realtime      release_at;
+    realtime      done_edge;
+    realtime      reset_at;
+    abort_point_t point;
+    string        word;
+    string        busy;
+
+    job = small_job(400);
+    job.full = 1'b0;
+    prepare(job);
+    configure(job);
+    start_word(job, 32'h1, response);
+    wait_ready(ready, 2000.0);
+    if (!ready) fail("job before the rst_bd_n case did not reach READY");
+
+    @(posedge clk_cfg);
+    reset_at = $realtime + 0.201;
+    release_edge = $realtime + RESET_MIN_BD + CFG_PERIOD;
+    fork
+      begin
+        #0.201;
+        pulse_reset_checked(4, RESET_MIN_BD);
+        release_at = $realtime;
+      end
+      begin
+        aim_response(release_edge + cycles * CFG_PERIOD);
+        write_control(with_start ? 32'h3 : 32'h2, 1'b1, 1'b1, answer);
+      end
+    join
+    wait_irq(reset_at, 3000.0, done_edge);
+
+    // a write answered at the DONE edge or earlier still sees BUSY
+    point = abort_point(answer <= done_edge, 1'b1, 1'b0);
+    word = "ABORT";
+    if (with_start) word = "START with ABORT";
+    busy = "clear";
+    if (point == AT_RESET) busy = "set";
+    $display("%t rst_bd_n: %s answered %0.1f ns after the release, DONE %0.1f ns after it, BUSY %s at the write",
+             $realtime, word, answer - release_at, done_edge - release_at, busy);
+    close_aborted($sformatf("%0d clk_cfg cycles from the release of rst_bd_n", cycles), reset_at, release_at, done_edge);
+  endtask
+
+  // The port takes nothing during rst_cfg_n, so the ABORT is the first access
+  // after the release. The job goes on through the reset, so BUSY is set and
+  // the ABORT acts. IRQ_ENABLE is reset too and is written again at once.
+  task automatic abort_after_config_reset(job_t job);
+    logic [1:0] response;
+    bit         ready;
+    realtime    answer;
+    realtime    enable_edge;
+    realtime    done_edge;
+    realtime    latest;
+
+    prepare(job);
+    configure(job);
+    start_word(job, 32'h1, response);
+    wait_ready(ready, 2000.0);
+    go_streams();
+    while (!(stream_position[0] >= stream_keys[0].size() / 4)) @(posedge clk_bd);
+    pulse_reset_checked(5, reset_min(5));
+    write_control(32'h2, 1'b1, 1'b0, answer);
+    irq_enable = 1'b1;
+    write_register(REG_IRQ_ENABLE, 32'h1, RESP_OKAY);
+    enable_edge = response_edge;
+    wait_irq(answer, 3000.0, done_edge);
+    if (done_edge <= enable_edge) fail("DONE before IRQ_ENABLE was written again, so its edge is not known");
+    latest = answer;
+    if (last_move() > latest) latest = last_move();
+    close_aborted("in the first access after rst_cfg_n", answer, latest, done_edge);
+  endtask
+
+  // ABORT around a reset with no job
+  task automatic abort_idle_reset(int channel);
+    logic [31:0] status;
+    realtime     answer;
+    realtime     release_at;
+    fork
+      begin
+        pulse_reset_checked(channel, reset_min(channel));
+        release_at = $realtime;
+      end
+      begin
+        write_control(32'h2, 1'b0, 1'b1, answer);
+        write_control(32'h3, 1'b0, 1'b1, answer);
+      end
+    join
+    write_control(32'h2, 1'b0, 1'b1, answer);
+    write_control(32'h3, 1'b0, 1'b1, answer);
+    if (answer > release_at + START_HOLD) fail("bench: START with ABORT answered after the hold-off");
+    repeat (40) @(posedge clk_bd);
+    read_status(status);
+    if (status !== 32'h0F00_0000) fail($sformatf("STATUS %08h after ABORTs around a reset with no job", status));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Run
+  // --------------------------------------------------------------------------
+  task automatic test_soft_abort();
+    job_t    job;
+    job_t    sweep_job;
+    realtime response;
+    realtime done_edge;
+    realtime done_after;
+    realtime move_after;
+    int      held;
+    watchdog_ns = 100000.0;
+    bring_up();
+    irq_enable = 1'b1;
+    set_ready(READY_ALWAYS, 100, 0);
+
+    // no job, then START with ABORT
+    abort_idle_reset($urandom_range(3));
+    sweep_job = reduced_job(600);
+    sweep_job.home = 3;
+    abort_without_job(sweep_job, done_after, move_after);
+
+    // switch phase with a bin change, then START at DONE and one cycle after
+    job = small_job(400);
+    job.full = 1'b1;
+    restart_after_abort(job, -1);
+    job.full = 1'b0;
+    restart_after_abort(job, 0);
+    job.full = 1'b1;
+    restart_after_abort(job, 1);
+    job.full = 1'b0;
+    restart_after_abort(job, 1);
+
+    job = small_job(800);
+    job.home = 1;
+    abort_in_phase(job, PHASE_CLEAR, 20.0, response, done_edge);
+    exact_job(small_job(400));
+
+    // held spill add
+    held = $urandom_range(3);
+    abort_held_command(held, 1'b1, 1'b0);
+    exact_job(reduced_job(400));
+
+    abort_end_sweep(sweep_job, done_after, move_after, (held + 2) % CHANNELS);
+
+    // resets during a job
+    job = small_job(1600);
+    abort_during_channel_reset(job, $urandom_range(3));
+    exact_job(small_job(400));
+    for (int cycles = -2; cycles <= 6; cycles++) begin
+      abort_around_bd_release(cycles, cycles == 3);
+    end
+    abort_after_config_reset(reduced_job(1600));
+    exact_job(small_job(400));
+  endtask
+
   task automatic run_test(string name);
 
     case (name)
@@ -1803,6 +2696,7 @@ module nhe_tb;
       "keycount":         test_keycount();
       "lanes":            test_lanes();
       "scan":             test_scan();
+      "soft_abort":       test_soft_abort();
       default: begin
         fail($sformatf("unknown test %s", name));
       end
diff --git a/tb/nhe_tb_axi_master.sv b/tb/nhe_tb_axi_master.sv
index 838f8ad..130f039 100644
--- a/tb/nhe_tb_axi_master.sv
+++ b/tb/nhe_tb_axi_master.sv
@@ -258,6 +258,19 @@ module nhe_tb_axi_master
     port_lock.put(1);
   endtask
 
+  // Two writes back to back, the second presented as soon as the first has
+  // its response, so that its response follows three clk_cfg cycles later.
+  // The task holds the port, so the request process stays idle meanwhile.
+  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
+                            input logic [11:0] second_address, input logic [31:0] second_data,
+                            output logic [1:0] first_response, output logic [1:0] second_response);
+    port_lock.get(1);
+    drive_point();
+    execute_write(first_address, first_data, 4'hF, first_response);
+    execute_write(second_address, second_data, 4'hF, second_response);
+    port_lock.put(1);
+  endtask
+
   task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
     port_lock.get(1);
     request_write = 1'b0;
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 47c5408..f193626 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -14,7 +14,7 @@ seed=${SEED:-1}
 # ----------------------------------------------------------------------------
 # Runs of the default build and of the KEY_LANES builds
 # ----------------------------------------------------------------------------
-runs=(workload_full workload_reduced bin_change spill_stall spill_pairs resets abort axi_errors keycount lanes scan)
+runs=(workload_full workload_reduced bin_change spill_stall spill_pairs resets abort axi_errors keycount lanes scan soft_abort)
 lane_runs=(lanes keycount workload_full)
 
 passed=0
