// ============================================================================
// nhe_island.sv
// Channel clock island with its two FIFOs
// ============================================================================

module nhe_island
  import nhe_pkg::*;
(
  // clocks and resets
  input  logic                  ck_ch,
  input  logic                  clk_bd_raw,
  input  logic                  clk_bd,
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  rst_ch_n,
  input  logic                  rst_bd_n,
  input  logic                  bd_rst_n,
  input  logic                  flush_n,
  input  logic                  bin_sel,
  output logic                  switch_done,

  // merge stream from the partition
  input  logic                  mg_valid,
  output logic                  mg_ready,
  input  logic [WORD_WIDTH-1:0] mg_data,

  // write-back stream to the partition
  output logic                  wb_valid,
  input  logic                  wb_ready,
  output logic [WORD_WIDTH-1:0] wb_data,

  // clk_bd side of the FIFOs
  output logic                  ingress_valid,
  input  logic                  ingress_ready,
  output logic [WORD_WIDTH-1:0] ingress_data,
  input  logic                  egress_valid,
  output logic                  egress_ready,
  input  logic [WORD_WIDTH-1:0] egress_data
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The island forms its own channel reset and holds its own copy of the
  // flush, so the raw reset nets and the flush stay inside the column.
  logic island_rst_n;
  logic flush_local_n;
  logic fifo_arst_n;

  nhe_reset_and u_reset_and (
    .rst_a_n (rst_ch_n),
    .rst_b_n (rst_bd_n),
    .rst_n   (island_rst_n)
  );

  always_ff @(posedge clk_bd) begin
    flush_local_n <= flush_n;
  end

  nhe_reset_and u_flush_and (
    .rst_a_n (island_rst_n),
    .rst_b_n (flush_local_n),
    .rst_n   (fifo_arst_n)
  );

  // ==========================================================================
  // Clock root
  // ==========================================================================
  logic select;
  logic switch_done_raw;
  logic clk_switched;
  logic clk_island;

  always_ff @(posedge clk_bd) begin
    if (!bd_rst_n) begin
      select <= 1'b0;
    end else begin
      select <= bin_sel;
    end
  end

  nhe_clock_switch u_clock_switch (
    .clk_a       (ck_ch),
    .clk_b       (clk_bd_raw),
    .select_a    (select),
    .rst_n       (island_rst_n),
    .clk_out     (clk_switched),
    .switch_done (switch_done_raw)
  );

  nhe_test_clock_mux u_test_clock_mux (
    .clk_func  (clk_switched),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (clk_island)
  );

  // Switch status
  nhe_sync u_switch_done_sync (
    .clk   (clk_bd),
    .rst_n (bd_rst_n),
    .d     (switch_done_raw),
    .q     (switch_done)
  );

  // ==========================================================================
  // Register stages
  // ==========================================================================
  // Each stream crosses the column region between the partition's north
  // edge and the FIFOs, so it has a full-rate stage with registered ready
  // at each end. The FIFO end's reset reaches the stages through a
  // register at each stage, so mg_ready and wb_valid come from registers
  // beside the partition's pins and no reset net runs the stream's length.
  logic                                ingress_rst_n;
  logic                                egress_rst_n;
  logic [1:0]                          merge_live;
  logic [1:0]                          back_live;
  logic [1:0]                          merge_in_valid;
  logic [1:0]                          merge_in_ready;
  logic [1:0][WORD_WIDTH-1:0]          merge_in_data;
  logic [1:0]                          merge_main_valid;
  logic [1:0][WORD_WIDTH-1:0]          merge_main_data;
  logic [1:0]                          merge_skid_valid;
  logic [1:0][WORD_WIDTH-1:0]          merge_skid_data;
  logic [1:0]                          merge_out_ready;
  logic [1:0]                          back_in_valid;
  logic [1:0]                          back_in_ready;
  logic [1:0][WORD_WIDTH-1:0]          back_in_data;
  logic [1:0]                          back_main_valid;
  logic [1:0][WORD_WIDTH-1:0]          back_main_data;
  logic [1:0]                          back_skid_valid;
  logic [1:0][WORD_WIDTH-1:0]          back_skid_data;
  logic [1:0]                          back_out_ready;
  logic                                fifo_in_valid;
  logic                                fifo_in_ready;
  logic                                fifo_out_valid;
  logic                                fifo_out_ready;
  logic [WORD_WIDTH-1:0]               fifo_out_data;

  // Merge stream: partition, stage 0, stage 1, ingress FIFO
  assign merge_in_valid  = {merge_main_valid[0], mg_valid};
  assign merge_in_data   = {merge_main_data[0], mg_data};
  assign merge_out_ready = {fifo_in_ready, merge_in_ready[1]};
  assign mg_ready        = merge_in_ready[0];
  assign fifo_in_valid   = merge_main_valid[1];

  // Write-back stream: egress FIFO, stage 0, stage 1, partition
  assign back_in_valid  = {back_main_valid[0], fifo_out_valid};
  assign back_in_data   = {back_main_data[0], fifo_out_data};
  assign back_out_ready = {wb_ready, back_in_ready[1]};
  assign fifo_out_ready = back_in_ready[0];
  assign wb_valid       = back_main_valid[1];
  assign wb_data        = back_main_data[1];

  // Stage resets, from the FIFO end towards the partition
  always_ff @(posedge clk_island) begin
    merge_live <= {ingress_rst_n, merge_live[1]};
    back_live  <= {back_live[0], egress_rst_n};
  end

  always_comb begin
    for (int stage = 0; stage < 2; stage++) begin
      merge_in_ready[stage] = ~merge_skid_valid[stage] & merge_live[stage];
      back_in_ready[stage]  = ~back_skid_valid[stage] & back_live[stage];
    end
  end

  always_ff @(posedge clk_island) begin
    for (int stage = 0; stage < 2; stage++) begin
      if (!merge_live[stage]) begin
        merge_main_valid[stage] <= 1'b0;
        merge_skid_valid[stage] <= 1'b0;
      end else if (!merge_main_valid[stage] || merge_out_ready[stage]) begin
        merge_main_valid[stage] <= merge_skid_valid[stage] | merge_in_valid[stage];
        merge_skid_valid[stage] <= 1'b0;
      end else if (merge_in_valid[stage] && merge_in_ready[stage]) begin
        merge_skid_valid[stage] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_island) begin
    for (int stage = 0; stage < 2; stage++) begin
      if (!merge_main_valid[stage] || merge_out_ready[stage]) begin
        merge_main_data[stage] <= merge_skid_valid[stage] ? merge_skid_data[stage] : merge_in_data[stage];
      end else if (merge_in_valid[stage] && merge_in_ready[stage]) begin
        merge_skid_data[stage] <= merge_in_data[stage];
      end
    end
  end

  always_ff @(posedge clk_island) begin
    for (int stage = 0; stage < 2; stage++) begin
      if (!back_live[stage]) begin
        back_main_valid[stage] <= 1'b0;
        back_skid_valid[stage] <= 1'b0;
      end else if (!back_main_valid[stage] || back_out_ready[stage]) begin
        back_main_valid[stage] <= back_skid_valid[stage] | back_in_valid[stage];
        back_skid_valid[stage] <= 1'b0;
      end else if (back_in_valid[stage] && back_in_ready[stage]) begin
        back_skid_valid[stage] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_island) begin
    for (int stage = 0; stage < 2; stage++) begin
      if (!back_main_valid[stage] || back_out_ready[stage]) begin
        back_main_data[stage] <= back_skid_valid[stage] ? back_skid_data[stage] : back_in_data[stage];
      end else if (back_in_valid[stage] && back_in_ready[stage]) begin
        back_skid_data[stage] <= back_in_data[stage];
      end
    end
  end

  // ==========================================================================
  // FIFOs
  // ==========================================================================
  nhe_async_fifo #(
    .DEPTH (128)
  ) u_ingress (
    .arst_n   (fifo_arst_n),
    .wr_clk   (clk_island),
    .wr_rst_n (ingress_rst_n),
    .wr_valid (fifo_in_valid),
    .wr_ready (fifo_in_ready),
    .wr_data  (merge_main_data[1]),
    .rd_clk   (clk_bd),
    .rd_rst_n (),
    .rd_valid (ingress_valid),
    .rd_ready (ingress_ready),
    .rd_data  (ingress_data)
  );

  nhe_async_fifo #(
    .DEPTH (64)
  ) u_egress (
    .arst_n   (fifo_arst_n),
    .wr_clk   (clk_bd),
    .wr_rst_n (),
    .wr_valid (egress_valid),
    .wr_ready (egress_ready),
    .wr_data  (egress_data),
    .rd_clk   (clk_island),
    .rd_rst_n (egress_rst_n),
    .rd_valid (fifo_out_valid),
    .rd_ready (fifo_out_ready),
    .rd_data  (fifo_out_data)
  );

endmodule
