diff --git a/rtl/nhe_async_fifo.sv b/rtl/nhe_async_fifo.sv
index b37ea61..ca6c34c 100644
--- a/rtl/nhe_async_fifo.sv
+++ b/rtl/nhe_async_fifo.sv
@@ -8,6 +8,7 @@ module nhe_async_fifo #(
   parameter int WIDTH = 64
 ) (
   input  logic             arst_n,
+  input  logic             scan_en,
 
   // write side
   input  logic             wr_clk,
@@ -92,27 +93,29 @@ module nhe_async_fifo #(
 
   if (DEPTH == 128 && WIDTH == 64) begin : g_sram_128
     nhe_sram_128x64 u_sram (
-      .rclk  (rd_clk),
-      .ren   (read_issue),
-      .raddr (rd_binary[ADDR_WIDTH-1:0]),
-      .rdata (memory_data),
-      .wclk  (wr_clk),
-      .wen   (push),
-      .waddr (wr_binary[ADDR_WIDTH-1:0]),
-      .wdata (wr_data),
-      .wmask ({WIDTH{1'b1}})
+      .rclk        (rd_clk),
+      .ren         (read_issue),
+      .raddr       (rd_binary[ADDR_WIDTH-1:0]),
+      .rdata       (memory_data),
+      .wclk        (wr_clk),
+      .wen         (push),
+      .waddr       (wr_binary[ADDR_WIDTH-1:0]),
+      .wdata       (wr_data),
+      .wmask       ({WIDTH{1'b1}}),
+      .test_enable (scan_en)
     );
   end else if (DEPTH == 64 && WIDTH == 64) begin : g_sram_64
     nhe_sram_64x64 u_sram (
-      .rclk  (rd_clk),
-      .ren   (read_issue),
-      .raddr (rd_binary[ADDR_WIDTH-1:0]),
-      .rdata (memory_data),
-      .wclk  (wr_clk),
-      .wen   (push),
-      .waddr (wr_binary[ADDR_WIDTH-1:0]),
-      .wdata (wr_data),
-      .wmask ({WIDTH{1'b1}})
+      .rclk        (rd_clk),
+      .ren         (read_issue),
+      .raddr       (rd_binary[ADDR_WIDTH-1:0]),
+      .rdata       (memory_data),
+      .wclk        (wr_clk),
+      .wen         (push),
+      .waddr       (wr_binary[ADDR_WIDTH-1:0]),
+      .wdata       (wr_data),
+      .wmask       ({WIDTH{1'b1}}),
+      .test_enable (scan_en)
     );
   end else begin : g_sram_none
     $error("nhe_async_fifo: no macro for DEPTH %0d, WIDTH %0d", DEPTH, WIDTH);
@@ -131,6 +134,7 @@ module nhe_async_fifo #(
   logic [WIDTH-1:0]     tail_data;
   logic                 pop;
   logic [1:0]           held;
+  logic                 buffer_clock;
 
   nhe_sync #(
     .WIDTH (PTR_WIDTH)
@@ -191,7 +195,15 @@ module nhe_async_fifo #(
     end
   end
 
-  always_ff @(posedge rd_clk) begin
+  // The data words change only when a word arrives or leaves.
+  nhe_clock_gate u_buffer_gate (
+    .clk_in      (rd_clk),
+    .enable      (in_flight | pop),
+    .test_enable (scan_en),
+    .clk_out     (buffer_clock)
+  );
+
+  always_ff @(posedge buffer_clock) begin
     case ({in_flight, pop})
       2'b01: begin
         head_data <= tail_data;
diff --git a/rtl/nhe_bank.sv b/rtl/nhe_bank.sv
index 72132c8..e7c71c7 100644
--- a/rtl/nhe_bank.sv
+++ b/rtl/nhe_bank.sv
@@ -139,16 +139,19 @@ module nhe_bank
     end
   end
 
+  // The macro's ports have clock gates of their own behind the bank gate,
+  // whose enable covers both port enables.
   nhe_sram_128x64 u_sram (
-    .rclk  (bank_clock),
-    .ren   (sram_ren),
-    .raddr (sram_raddr),
-    .rdata (sram_rdata),
-    .wclk  (bank_clock),
-    .wen   (write_valid),
-    .waddr (write_address),
-    .wdata (write_word),
-    .wmask ({WORD_WIDTH{1'b1}})
+    .rclk        (bank_clock),
+    .ren         (sram_ren),
+    .raddr       (sram_raddr),
+    .rdata       (sram_rdata),
+    .wclk        (bank_clock),
+    .wen         (write_valid),
+    .waddr       (write_address),
+    .wdata       (write_word),
+    .wmask       ({WORD_WIDTH{1'b1}}),
+    .test_enable (scan_en)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/nhe_cmd_port.sv b/rtl/nhe_cmd_port.sv
index 3cbe190..da1d251 100644
--- a/rtl/nhe_cmd_port.sv
+++ b/rtl/nhe_cmd_port.sv
@@ -8,6 +8,7 @@ module nhe_cmd_port
 (
   input  logic                                     clk,
   input  logic                                     rst_n,
+  input  logic                                     scan_en,
   input  logic                                     zero_start,
   output logic                                     zero_done,
   input  logic [SLICES-1:0]                        spill_valid,
@@ -71,6 +72,10 @@ module nhe_cmd_port
   logic [CMD_ADDR_WIDTH-1:0]   new_addr;
   logic [CMD_DATA_WIDTH-1:0]   new_data;
 
+  logic                        wb_clock;
+  logic                        wb_gate_enable;
+  logic                        slot_clock;
+
   // --------------------------------------------------------------------------
   // Write-back input register
   // --------------------------------------------------------------------------
@@ -93,13 +98,24 @@ module nhe_cmd_port
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The word registers run only while write-back is enabled. Outside it
+  // both are empty and cleared, so the words they would take are never used.
+  assign wb_gate_enable = wb_enable;
+
+  nhe_clock_gate u_wb_gate (
+    .clk_in      (clk),
+    .enable      (wb_gate_enable),
+    .test_enable (scan_en),
+    .clk_out     (wb_clock)
+  );
+
+  always_ff @(posedge wb_clock) begin
     if (!wb_held || wb_take) begin
       wb_word <= wb_spare ? wb_spare_word : wb_data;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge wb_clock) begin
     if (!wb_spare) begin
       wb_spare_word <= wb_data;
     end
@@ -227,7 +243,14 @@ module nhe_cmd_port
     end
   end
 
-  always_ff @(posedge clk) begin
+  nhe_clock_gate u_slot_gate (
+    .clk_in      (clk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .clk_out     (slot_clock)
+  );
+
+  always_ff @(posedge slot_clock) begin
     for (int slot = 0; slot < SLOTS; slot++) begin
       if (take && (write_slot == 1'(slot))) begin
         slot_write[slot] <= new_write;
@@ -247,4 +270,25 @@ module nhe_cmd_port
   assign cmd_data  = slot_data[front];
   assign idle      = !out_valid && !zero_active && !wb_held;
 
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+  // The word registers' clock stops with wb_enable, so no word may be held
+  // from then on.
+`ifndef SYNTHESIS
+  a_wb_gate: assert property (@(posedge clk) disable iff (!rst_n)
+    !wb_enable |=> !wb_held && !wb_spare)
+    else $error("nhe_cmd_port: write-back word held with its clock stopped");
+
+  // A word taken from the stream, or moved from the spare register into the
+  // held one, needs the word registers' clock in that cycle.
+  a_wb_take_clocked: assert property (@(posedge clk) disable iff (!rst_n)
+    wb_accept |-> wb_gate_enable)
+    else $error("nhe_cmd_port: write-back word taken with its clock stopped");
+
+  a_wb_spare_clocked: assert property (@(posedge clk) disable iff (!rst_n)
+    (wb_spare && (!wb_held || wb_take)) |-> wb_gate_enable)
+    else $error("nhe_cmd_port: spare write-back word moved with its clock stopped");
+`endif
+
 endmodule
diff --git a/rtl/nhe_island.sv b/rtl/nhe_island.sv
index 85c00c2..78d70b6 100644
--- a/rtl/nhe_island.sv
+++ b/rtl/nhe_island.sv
@@ -12,6 +12,7 @@ module nhe_island
   input  logic                  clk_bd,
   input  logic                  scan_clk,
   input  logic                  scan_mode,
+  input  logic                  scan_en,
   input  logic                  rst_ch_n,
   input  logic                  rst_bd_n,
   input  logic                  bd_rst_n,
@@ -220,6 +221,7 @@ module nhe_island
     .DEPTH (128)
   ) u_ingress (
     .arst_n   (fifo_arst_n),
+    .scan_en  (scan_en),
     .wr_clk   (clk_island),
     .wr_rst_n (ingress_rst_n),
     .wr_valid (fifo_in_valid),
@@ -236,6 +238,7 @@ module nhe_island
     .DEPTH (64)
   ) u_egress (
     .arst_n   (fifo_arst_n),
+    .scan_en  (scan_en),
     .wr_clk   (clk_bd),
     .wr_rst_n (),
     .wr_valid (egress_valid),
diff --git a/rtl/nhe_merge.sv b/rtl/nhe_merge.sv
index 0477693..581102c 100644
--- a/rtl/nhe_merge.sv
+++ b/rtl/nhe_merge.sv
@@ -8,6 +8,7 @@ module nhe_merge
 (
   input  logic                                   clk,
   input  logic                                   rst_n,
+  input  logic                                   scan_en,
   input  logic                                   start,
   input  logic                                   abort,
   output logic                                   done,
@@ -62,6 +63,10 @@ module nhe_merge
   logic [SENT_WIDTH-1:0]          sent;
   logic                           accepted;
 
+  logic                           copy_clock;
+  logic                           entry_clock;
+  logic                           slot_clock;
+
   // --------------------------------------------------------------------------
   // Read issue
   // --------------------------------------------------------------------------
@@ -124,7 +129,16 @@ module nhe_merge
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The data registers below load only on their own enables, which also
+  // gate their clocks.
+  nhe_clock_gate u_copy_gate (
+    .clk_in      (clk),
+    .enable      (read_stage2),
+    .test_enable (scan_en),
+    .clk_out     (copy_clock)
+  );
+
+  always_ff @(posedge copy_clock) begin
     if (read_stage2) begin
       copy_sum   <= row_sum;
       copy_carry <= row_carry;
@@ -145,7 +159,14 @@ module nhe_merge
   assign load          = (stored != '0) && !out_full;
   assign entry_release = load && (sub_index == SUB_SELECT_WIDTH'(SUBS - 1));
 
-  always_ff @(posedge clk) begin
+  nhe_clock_gate u_entry_gate (
+    .clk_in      (clk),
+    .enable      (read_stage3),
+    .test_enable (scan_en),
+    .clk_out     (entry_clock)
+  );
+
+  always_ff @(posedge entry_clock) begin
     if (read_stage3) begin
       entry_sum[write_pointer] <= word_sum;
     end
@@ -198,7 +219,14 @@ module nhe_merge
     end
   end
 
-  always_ff @(posedge clk) begin
+  nhe_clock_gate u_slot_gate (
+    .clk_in      (clk),
+    .enable      (load),
+    .test_enable (scan_en),
+    .clk_out     (slot_clock)
+  );
+
+  always_ff @(posedge slot_clock) begin
     for (int slot = 0; slot < OUT_SLOTS; slot++) begin
       if (load && (write_slot == 1'(slot))) begin
         slot_data[slot] <= {{(TOTAL_WIDTH-SUM_WIDTH){1'b0}}, entry_sum[read_pointer][1][sub_index],
diff --git a/rtl/nhe_part.sv b/rtl/nhe_part.sv
index a2699a5..8f5826a 100644
--- a/rtl/nhe_part.sv
+++ b/rtl/nhe_part.sv
@@ -217,6 +217,7 @@ module nhe_part
   nhe_merge u_merge (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .start       (merge_start),
     .abort       (merge_abort),
     .done        (merge_done),
@@ -237,6 +238,7 @@ module nhe_part
   nhe_cmd_port u_cmd_port (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .zero_start  (zero_start),
     .zero_done   (zero_done),
     .spill_valid (head_valid),
diff --git a/rtl/nhe_pc_slice.sv b/rtl/nhe_pc_slice.sv
index 5cd1767..80ab962 100644
--- a/rtl/nhe_pc_slice.sv
+++ b/rtl/nhe_pc_slice.sv
@@ -171,6 +171,7 @@ module nhe_pc_slice
   nhe_spill_queue u_spill_queue (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .flush        (flush),
     .offer_valid  (spill_valid),
     .offer_bin    (spill_bin),
diff --git a/rtl/nhe_spill_queue.sv b/rtl/nhe_spill_queue.sv
index efff74e..8453b19 100644
--- a/rtl/nhe_spill_queue.sv
+++ b/rtl/nhe_spill_queue.sv
@@ -8,6 +8,7 @@ module nhe_spill_queue
 (
   input  logic                                clk,
   input  logic                                rst_n,
+  input  logic                                scan_en,
   input  logic                                flush,
   input  logic [BANKS-1:0]                    offer_valid,
   input  logic [BANKS-1:0][BIN_WIDTH-1:0]     offer_bin,
@@ -56,6 +57,9 @@ module nhe_spill_queue
   logic [SPILL_DEPTH-1:0]            head_select_next;
   logic                              empty_after_pop;
 
+  logic                              queue_clock;
+  logic                              gate_enable;
+
   logic                              pop_taken;
   logic [BANKS-1:0][SPILL_DEPTH-1:0] hit;
   logic [BANKS-1:0]                  hit_other;
@@ -88,6 +92,29 @@ module nhe_spill_queue
   logic [BANK_INDEX_WIDTH-1:0]       grant_index;
   logic                              grant_found;
 
+  // --------------------------------------------------------------------------
+  // Queue clock gate
+  // --------------------------------------------------------------------------
+  // Every register of the queue but the credit logic holds its value while
+  // no offer is in flight, no entry is held and nothing resets or flushes
+  // it: the compare and open registers fall to zero one cycle after the last
+  // offer, which the terms for the stage and open registers cover.
+  assign gate_enable = !rst_n
+                     | flush
+                     | (offer_valid != '0)
+                     | (input_valid != '0)
+                     | (stage_valid != '0)
+                     | (opened != '0)
+                     | head_valid
+                     | lost_event;
+
+  nhe_clock_gate u_clock_gate (
+    .clk_in      (clk),
+    .enable      (gate_enable),
+    .test_enable (scan_en),
+    .clk_out     (queue_clock)
+  );
+
   // --------------------------------------------------------------------------
   // Head
   // --------------------------------------------------------------------------
@@ -114,7 +141,7 @@ module nhe_spill_queue
   // what changes before the offer is applied: the entry popped in the same
   // cycle, and entries opened by the offers applied meanwhile, which are
   // matched by bin against those offers.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clock) begin
     if (!rst_n || flush) begin
       input_valid <= '0;
       stage_valid <= '0;
@@ -132,7 +159,7 @@ module nhe_spill_queue
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clock) begin
     input_bin <= offer_bin;
   end
 
@@ -163,7 +190,7 @@ module nhe_spill_queue
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clock) begin
     for (int k = 0; k < BANKS; k++) begin
       stage_bin[k]          <= input_bin[k];
       stage_earlier_same[k] <= earlier_same[k];
@@ -298,7 +325,7 @@ module nhe_spill_queue
   // --------------------------------------------------------------------------
   // Entries
   // --------------------------------------------------------------------------
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clock) begin
     for (int j = 0; j < SPILL_DEPTH; j++) begin
       if (write_new[j]) begin
         entry_bin[j]   <= new_bin[j];
@@ -309,7 +336,7 @@ module nhe_spill_queue
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clock) begin
     if (!rst_n) begin
       entry_valid <= '0;
       lost_event  <= 1'b0;
@@ -326,7 +353,7 @@ module nhe_spill_queue
   assign head_select_next = pop_taken ? {head_select[SPILL_DEPTH-2:0], head_select[SPILL_DEPTH-1]} : head_select;
   assign empty_after_pop  = (occupied == '0) || ((occupied == LEVEL_WIDTH'(1)) && pop_taken);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clock) begin
     if (!rst_n) begin
       head_select <= SPILL_DEPTH'(1);
       tail_select <= SPILL_DEPTH'(1);
@@ -412,6 +439,21 @@ module nhe_spill_queue
   a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || flush || !reset_seen)
     ({1'b0, occupied} - {5'b0, pop_taken} + {3'b0, open_total}) <= 6'(SPILL_DEPTH))
     else $error("nhe_spill_queue: more entries than slots");
+
+  // With its clock gated off the queue must have nothing to change: no hit,
+  // opening, pop, write or loss to come, its compare and open registers at
+  // zero, and each offer pipeline register already holding its next value.
+  logic queue_holds;
+
+  assign queue_holds = (hit == '0) && (opens == '0) && !pop_taken && (write_new == '0) && !saturating
+                    && (occupied == '0) && (stage_hit == '0) && (stage_prior == '0)
+                    && (opened_slot == '0) && (opened_head == '0)
+                    && (input_valid == offer_valid) && (stage_valid == input_valid)
+                    && (opened == opens) && !lost_event;
+
+  a_gate_holds: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    !gate_enable |-> queue_holds)
+    else $error("nhe_spill_queue: clock gated off while the queue has work");
 `endif
 
 endmodule
diff --git a/rtl/nhe_sram_128x64.sv b/rtl/nhe_sram_128x64.sv
index b304b42..c5647af 100644
--- a/rtl/nhe_sram_128x64.sv
+++ b/rtl/nhe_sram_128x64.sv
@@ -12,15 +12,41 @@ module nhe_sram_128x64 (
   input  logic        wen,
   input  logic [6:0]  waddr,
   input  logic [63:0] wdata,
-  input  logic [63:0] wmask
+  input  logic [63:0] wmask,
+  input  logic        test_enable
 );
 
+  // --------------------------------------------------------------------------
+  // Port clock gates
+  // --------------------------------------------------------------------------
+  // The macro's clock pins draw their energy on every edge, enabled or not,
+  // so each port's clock runs only in the cycles that the port is enabled.
+  logic rclk_gated;
+  logic wclk_gated;
+
+  nhe_clock_gate u_read_gate (
+    .clk_in      (rclk),
+    .enable      (ren),
+    .test_enable (test_enable),
+    .clk_out     (rclk_gated)
+  );
+
+  nhe_clock_gate u_write_gate (
+    .clk_in      (wclk),
+    .enable      (wen),
+    .test_enable (test_enable),
+    .clk_out     (wclk_gated)
+  );
+
+  // --------------------------------------------------------------------------
+  // Macro
+  // --------------------------------------------------------------------------
   fakeregfile_128x64 u_macro (
-    .rclk      (rclk),
+    .rclk      (rclk_gated),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (wclk),
+    .wclk      (wclk_gated),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
diff --git a/rtl/nhe_sram_64x64.sv b/rtl/nhe_sram_64x64.sv
index 464d867..5c5bfa0 100644
--- a/rtl/nhe_sram_64x64.sv
+++ b/rtl/nhe_sram_64x64.sv
@@ -12,15 +12,41 @@ module nhe_sram_64x64 (
   input  logic        wen,
   input  logic [5:0]  waddr,
   input  logic [63:0] wdata,
-  input  logic [63:0] wmask
+  input  logic [63:0] wmask,
+  input  logic        test_enable
 );
 
+  // --------------------------------------------------------------------------
+  // Port clock gates
+  // --------------------------------------------------------------------------
+  // The macro's clock pins draw their energy on every edge, enabled or not,
+  // so each port's clock runs only in the cycles that the port is enabled.
+  logic rclk_gated;
+  logic wclk_gated;
+
+  nhe_clock_gate u_read_gate (
+    .clk_in      (rclk),
+    .enable      (ren),
+    .test_enable (test_enable),
+    .clk_out     (rclk_gated)
+  );
+
+  nhe_clock_gate u_write_gate (
+    .clk_in      (wclk),
+    .enable      (wen),
+    .test_enable (test_enable),
+    .clk_out     (wclk_gated)
+  );
+
+  // --------------------------------------------------------------------------
+  // Macro
+  // --------------------------------------------------------------------------
   fakeregfile_64x64 u_macro (
-    .rclk      (rclk),
+    .rclk      (rclk_gated),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (wclk),
+    .wclk      (wclk_gated),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
diff --git a/rtl/nhe_stream_pipe.sv b/rtl/nhe_stream_pipe.sv
index 660cc75..76129b5 100644
--- a/rtl/nhe_stream_pipe.sv
+++ b/rtl/nhe_stream_pipe.sv
@@ -9,6 +9,7 @@ module nhe_stream_pipe #(
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             flush,
 
   // source end
@@ -81,6 +82,7 @@ module nhe_stream_pipe #(
   logic [INDEX_WIDTH-1:0]      read_index;
   logic [COUNT_WIDTH-1:0]      count;
   logic                        arrive;
+  logic                        buffer_clock;
 
   assign arrive    = forward_valid[STAGES-1];
   assign out_valid = (count != '0);
@@ -103,7 +105,14 @@ module nhe_stream_pipe #(
     end
   end
 
-  always_ff @(posedge clk) begin
+  nhe_clock_gate u_buffer_gate (
+    .clk_in      (clk),
+    .enable      (arrive),
+    .test_enable (scan_en),
+    .clk_out     (buffer_clock)
+  );
+
+  always_ff @(posedge buffer_clock) begin
     if (arrive) begin
       buffer[write_index] <= forward_data[STAGES-1];
     end
diff --git a/rtl/nhe_top.sv b/rtl/nhe_top.sv
index dc33577..b9a3c84 100644
--- a/rtl/nhe_top.sv
+++ b/rtl/nhe_top.sv
@@ -320,6 +320,7 @@ module nhe_top
   ) u_ingress_pipe0 (
     .clk       (clk_bd_root),
     .rst_n     (bd_rst_n),
+    .scan_en   (scan_en),
     .flush     (flush),
     .in_valid  (ingress_valid[0]),
     .in_ready  (ingress_ready[0]),
@@ -335,6 +336,7 @@ module nhe_top
   ) u_ingress_pipe1 (
     .clk       (clk_bd_root),
     .rst_n     (bd_rst_n),
+    .scan_en   (scan_en),
     .flush     (flush),
     .in_valid  (ingress_valid[1]),
     .in_ready  (ingress_ready[1]),
@@ -350,6 +352,7 @@ module nhe_top
   ) u_ingress_pipe2 (
     .clk       (clk_bd_root),
     .rst_n     (bd_rst_n),
+    .scan_en   (scan_en),
     .flush     (flush),
     .in_valid  (ingress_valid[2]),
     .in_ready  (ingress_ready[2]),
@@ -365,6 +368,7 @@ module nhe_top
   ) u_ingress_pipe3 (
     .clk       (clk_bd_root),
     .rst_n     (bd_rst_n),
+    .scan_en   (scan_en),
     .flush     (flush),
     .in_valid  (ingress_valid[3]),
     .in_ready  (ingress_ready[3]),
@@ -385,6 +389,7 @@ module nhe_top
   ) u_egress_pipe_west (
     .clk       (clk_bd_root),
     .rst_n     (bd_rst_n),
+    .scan_en   (scan_en),
     .flush     (flush),
     .in_valid  (column_in_valid[0]),
     .in_ready  (column_in_ready[0]),
@@ -400,6 +405,7 @@ module nhe_top
   ) u_egress_pipe_east (
     .clk       (clk_bd_root),
     .rst_n     (bd_rst_n),
+    .scan_en   (scan_en),
     .flush     (flush),
     .in_valid  (column_in_valid[1]),
     .in_ready  (column_in_ready[1]),
@@ -473,6 +479,7 @@ module nhe_top
     .clk_bd        (clk_bd_root),
     .scan_clk      (scan_clk),
     .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
     .rst_ch_n      (rst_ch0_n),
     .rst_bd_n      (rst_bd_n),
     .bd_rst_n      (bd_rst_n),
@@ -539,6 +546,7 @@ module nhe_top
     .clk_bd        (clk_bd_root),
     .scan_clk      (scan_clk),
     .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
     .rst_ch_n      (rst_ch1_n),
     .rst_bd_n      (rst_bd_n),
     .bd_rst_n      (bd_rst_n),
@@ -605,6 +613,7 @@ module nhe_top
     .clk_bd        (clk_bd_root),
     .scan_clk      (scan_clk),
     .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
     .rst_ch_n      (rst_ch2_n),
     .rst_bd_n      (rst_bd_n),
     .bd_rst_n      (bd_rst_n),
@@ -671,6 +680,7 @@ module nhe_top
     .clk_bd        (clk_bd_root),
     .scan_clk      (scan_clk),
     .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
     .rst_ch_n      (rst_ch3_n),
     .rst_bd_n      (rst_bd_n),
     .bd_rst_n      (bd_rst_n),
