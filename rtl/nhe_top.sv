// ============================================================================
// nhe_top.sv
// Four-channel histogram engine top level
// ============================================================================

module nhe_top
  import nhe_pkg::*;
(
  // channel 0
  input  logic [127:0] dfi0_rddata_p0,
  input  logic         dfi0_rddata_valid_p0,
  input  logic         dfi0_rddata_key_p0,
  input  logic [127:0] dfi0_rddata_p1,
  input  logic         dfi0_rddata_valid_p1,
  input  logic         dfi0_rddata_key_p1,
  output logic         cmd0_valid,
  input  logic         cmd0_ready,
  output logic         cmd0_write,
  output logic [10:0]  cmd0_addr,
  output logic [63:0]  cmd0_data,
  input  logic         ck_ch0,
  input  logic         rst_ch0_n,

  // channel 1
  input  logic [127:0] dfi1_rddata_p0,
  input  logic         dfi1_rddata_valid_p0,
  input  logic         dfi1_rddata_key_p0,
  input  logic [127:0] dfi1_rddata_p1,
  input  logic         dfi1_rddata_valid_p1,
  input  logic         dfi1_rddata_key_p1,
  output logic         cmd1_valid,
  input  logic         cmd1_ready,
  output logic         cmd1_write,
  output logic [10:0]  cmd1_addr,
  output logic [63:0]  cmd1_data,
  input  logic         ck_ch1,
  input  logic         rst_ch1_n,

  // channel 2
  input  logic [127:0] dfi2_rddata_p0,
  input  logic         dfi2_rddata_valid_p0,
  input  logic         dfi2_rddata_key_p0,
  input  logic [127:0] dfi2_rddata_p1,
  input  logic         dfi2_rddata_valid_p1,
  input  logic         dfi2_rddata_key_p1,
  output logic         cmd2_valid,
  input  logic         cmd2_ready,
  output logic         cmd2_write,
  output logic [10:0]  cmd2_addr,
  output logic [63:0]  cmd2_data,
  input  logic         ck_ch2,
  input  logic         rst_ch2_n,

  // channel 3
  input  logic [127:0] dfi3_rddata_p0,
  input  logic         dfi3_rddata_valid_p0,
  input  logic         dfi3_rddata_key_p0,
  input  logic [127:0] dfi3_rddata_p1,
  input  logic         dfi3_rddata_valid_p1,
  input  logic         dfi3_rddata_key_p1,
  output logic         cmd3_valid,
  input  logic         cmd3_ready,
  output logic         cmd3_write,
  output logic [10:0]  cmd3_addr,
  output logic [63:0]  cmd3_data,
  input  logic         ck_ch3,
  input  logic         rst_ch3_n,

  // AXI4-Lite
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,

  // base-die clocks and resets
  input  logic         clk_bd,
  input  logic         rst_bd_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  // scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================
  logic clk_bd_root;
  logic clk_cfg_root;
  logic bd_rst_n;
  logic cfg_rst_n;

  nhe_test_clock_mux u_clk_bd_mux (
    .clk_func  (clk_bd),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (clk_bd_root)
  );

  nhe_test_clock_mux u_clk_cfg_mux (
    .clk_func  (clk_cfg),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (clk_cfg_root)
  );

  nhe_reset_sync u_bd_reset_sync (
    .clk       (clk_bd_root),
    .rst_n_in  (rst_bd_n),
    .rst_n_out (bd_rst_n)
  );

  nhe_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg_root),
    .rst_n_in  (rst_cfg_n),
    .rst_n_out (cfg_rst_n)
  );

  // Partition resets
  // rst_bd_n resets every channel as well, so that no partition or island
  // runs on with the job state that the clk_bd domain has just lost. Each
  // island forms its own copy beside its FIFOs.
  logic [3:0] rst_ch_raw_n;
  logic [3:0] channel_rst_n;

  assign rst_ch_raw_n = {rst_ch3_n, rst_ch2_n, rst_ch1_n, rst_ch0_n};

  nhe_reset_and u_channel_reset0 (
    .rst_a_n (rst_ch0_n),
    .rst_b_n (rst_bd_n),
    .rst_n   (channel_rst_n[0])
  );

  nhe_reset_and u_channel_reset1 (
    .rst_a_n (rst_ch1_n),
    .rst_b_n (rst_bd_n),
    .rst_n   (channel_rst_n[1])
  );

  nhe_reset_and u_channel_reset2 (
    .rst_a_n (rst_ch2_n),
    .rst_b_n (rst_bd_n),
    .rst_n   (channel_rst_n[2])
  );

  nhe_reset_and u_channel_reset3 (
    .rst_a_n (rst_ch3_n),
    .rst_b_n (rst_bd_n),
    .rst_n   (channel_rst_n[3])
  );

  // ==========================================================================
  // Job control and register port
  // ==========================================================================
  logic                             run;
  logic                             finish_ack;
  logic [KEY_WIDTH-1:0]             cfg_hash_mult;
  logic [KEY_COUNT_WIDTH-1:0]       cfg_key_count;
  logic [1:0]                       cfg_home;
  logic                             cfg_bin_sel;
  logic                             job_active;
  logic                             job_finished;
  logic                             job_aborted;
  logic                             status_ready;
  logic [7:0]                       status_lost;
  logic [7:0]                       status_overrun;
  logic [3:0]                       status_switch_done;
  logic                             ctl_bin_sel;
  logic                             ctl_start;
  logic                             ctl_abort;
  logic [3:0]                       ctl_home;
  logic [KEY_WIDTH-1:0]             ctl_hash_mult;
  logic [KEY_COUNT_WIDTH-1:0]       ctl_key_count;
  logic [1:0]                       job_home;
  logic                             flush;
  logic                             flush_n;
  logic [3:0]                       part_switch_done;
  logic [3:0]                       island_switch_done;
  logic [3:0]                       part_ready;
  logic [3:0]                       part_done;
  logic [3:0][SLICES-1:0]           part_lost;
  logic [3:0][SLICES-1:0]           part_overrun;

  nhe_axi_lite u_axi (
    .clk                (clk_cfg_root),
    .rst_n              (cfg_rst_n),
    .cfg_awvalid        (cfg_awvalid),
    .cfg_awready        (cfg_awready),
    .cfg_awaddr         (cfg_awaddr),
    .cfg_wvalid         (cfg_wvalid),
    .cfg_wready         (cfg_wready),
    .cfg_wdata          (cfg_wdata),
    .cfg_wstrb          (cfg_wstrb),
    .cfg_bvalid         (cfg_bvalid),
    .cfg_bready         (cfg_bready),
    .cfg_bresp          (cfg_bresp),
    .cfg_arvalid        (cfg_arvalid),
    .cfg_arready        (cfg_arready),
    .cfg_araddr         (cfg_araddr),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rready         (cfg_rready),
    .cfg_rdata          (cfg_rdata),
    .cfg_rresp          (cfg_rresp),
    .cfg_irq            (cfg_irq),
    .rst_bd_raw_n       (rst_bd_n),
    .rst_ch_raw_n       (rst_ch_raw_n),
    .run                (run),
    .finish_ack         (finish_ack),
    .hash_mult          (cfg_hash_mult),
    .key_count          (cfg_key_count),
    .home               (cfg_home),
    .bin_sel            (cfg_bin_sel),
    .job_active         (job_active),
    .job_finished       (job_finished),
    .job_aborted        (job_aborted),
    .status_ready       (status_ready),
    .status_lost        (status_lost),
    .status_overrun     (status_overrun),
    .status_switch_done (status_switch_done)
  );

  nhe_job_ctl u_job (
    .clk                (clk_bd_root),
    .rst_n              (bd_rst_n),
    .run                (run),
    .finish_ack         (finish_ack),
    .cfg_hash_mult      (cfg_hash_mult),
    .cfg_key_count      (cfg_key_count),
    .cfg_home           (cfg_home),
    .cfg_bin_sel        (cfg_bin_sel),
    .job_active         (job_active),
    .job_finished       (job_finished),
    .job_aborted        (job_aborted),
    .status_ready       (status_ready),
    .status_lost        (status_lost),
    .status_overrun     (status_overrun),
    .status_switch_done (status_switch_done),
    .rst_ch_raw_n       (rst_ch_raw_n),
    .part_switch_done   (part_switch_done),
    .island_switch_done (island_switch_done),
    .part_ready         (part_ready),
    .part_done          (part_done),
    .part_lost          (part_lost),
    .part_overrun       (part_overrun),
    .ctl_bin_sel        (ctl_bin_sel),
    .ctl_start          (ctl_start),
    .ctl_abort          (ctl_abort),
    .ctl_home           (ctl_home),
    .ctl_hash_mult      (ctl_hash_mult),
    .ctl_key_count      (ctl_key_count),
    .job_home           (job_home),
    .flush              (flush),
    .flush_n            (flush_n)
  );

  // ==========================================================================
  // Summing unit
  // ==========================================================================
  // The FIFOs stand in columns at the die's west and east edges, so every
  // stream between them and nhe_sum runs through a credit pipeline with
  // registers at both ends. One egress pipeline serves each column, and the
  // column end hands its words to the home channel's FIFO.
  localparam int PIPE_STAGES = 2;

  logic [3:0]                  ingress_valid;
  logic [3:0]                  ingress_ready;
  logic [3:0][WORD_WIDTH-1:0]  ingress_data;
  logic [3:0]                  sum_in_valid;
  logic [3:0]                  sum_in_ready;
  logic [3:0][WORD_WIDTH-1:0]  sum_in_data;
  logic [3:0]                  sum_out_valid;
  logic [3:0]                  sum_out_ready;
  logic [WORD_WIDTH-1:0]       sum_out_data;
  logic [1:0]                  column_in_valid;
  logic [1:0]                  column_in_ready;
  logic [1:0]                  column_out_valid;
  logic [1:0]                  column_out_ready;
  logic [1:0][WORD_WIDTH-1:0]  column_out_data;
  logic [3:0]                  egress_valid;
  logic [3:0]                  egress_ready;

  nhe_sum u_sum (
    .clk       (clk_bd_root),
    .rst_n     (bd_rst_n),
    .flush     (flush),
    .home      (job_home),
    .in_valid  (sum_in_valid),
    .in_ready  (sum_in_ready),
    .in_data   (sum_in_data),
    .out_valid (sum_out_valid),
    .out_ready (sum_out_ready),
    .out_data  (sum_out_data)
  );

  // Ingress pipelines
  nhe_stream_pipe #(
    .WIDTH  (WORD_WIDTH),
    .STAGES (PIPE_STAGES)
  ) u_ingress_pipe0 (
    .clk       (clk_bd_root),
    .rst_n     (bd_rst_n),
    .flush     (flush),
    .in_valid  (ingress_valid[0]),
    .in_ready  (ingress_ready[0]),
    .in_data   (ingress_data[0]),
    .out_valid (sum_in_valid[0]),
    .out_ready (sum_in_ready[0]),
    .out_data  (sum_in_data[0])
  );

  nhe_stream_pipe #(
    .WIDTH  (WORD_WIDTH),
    .STAGES (PIPE_STAGES)
  ) u_ingress_pipe1 (
    .clk       (clk_bd_root),
    .rst_n     (bd_rst_n),
    .flush     (flush),
    .in_valid  (ingress_valid[1]),
    .in_ready  (ingress_ready[1]),
    .in_data   (ingress_data[1]),
    .out_valid (sum_in_valid[1]),
    .out_ready (sum_in_ready[1]),
    .out_data  (sum_in_data[1])
  );

  nhe_stream_pipe #(
    .WIDTH  (WORD_WIDTH),
    .STAGES (PIPE_STAGES)
  ) u_ingress_pipe2 (
    .clk       (clk_bd_root),
    .rst_n     (bd_rst_n),
    .flush     (flush),
    .in_valid  (ingress_valid[2]),
    .in_ready  (ingress_ready[2]),
    .in_data   (ingress_data[2]),
    .out_valid (sum_in_valid[2]),
    .out_ready (sum_in_ready[2]),
    .out_data  (sum_in_data[2])
  );

  nhe_stream_pipe #(
    .WIDTH  (WORD_WIDTH),
    .STAGES (PIPE_STAGES)
  ) u_ingress_pipe3 (
    .clk       (clk_bd_root),
    .rst_n     (bd_rst_n),
    .flush     (flush),
    .in_valid  (ingress_valid[3]),
    .in_ready  (ingress_ready[3]),
    .in_data   (ingress_data[3]),
    .out_valid (sum_in_valid[3]),
    .out_ready (sum_in_ready[3]),
    .out_data  (sum_in_data[3])
  );

  // Egress pipelines, west column (channels 0 and 1) and east (2 and 3)
  assign column_in_valid[0] = sum_out_valid[0] | sum_out_valid[1];
  assign column_in_valid[1] = sum_out_valid[2] | sum_out_valid[3];
  assign sum_out_ready      = {{2{column_in_ready[1]}}, {2{column_in_ready[0]}}};

  nhe_stream_pipe #(
    .WIDTH  (WORD_WIDTH),
    .STAGES (PIPE_STAGES)
  ) u_egress_pipe_west (
    .clk       (clk_bd_root),
    .rst_n     (bd_rst_n),
    .flush     (flush),
    .in_valid  (column_in_valid[0]),
    .in_ready  (column_in_ready[0]),
    .in_data   (sum_out_data),
    .out_valid (column_out_valid[0]),
    .out_ready (column_out_ready[0]),
    .out_data  (column_out_data[0])
  );

  nhe_stream_pipe #(
    .WIDTH  (WORD_WIDTH),
    .STAGES (PIPE_STAGES)
  ) u_egress_pipe_east (
    .clk       (clk_bd_root),
    .rst_n     (bd_rst_n),
    .flush     (flush),
    .in_valid  (column_in_valid[1]),
    .in_ready  (column_in_ready[1]),
    .in_data   (sum_out_data),
    .out_valid (column_out_valid[1]),
    .out_ready (column_out_ready[1]),
    .out_data  (column_out_data[1])
  );

  // Home channel select at the column ends
  assign egress_valid[0]     = column_out_valid[0] & ctl_home[0];
  assign egress_valid[1]     = column_out_valid[0] & ctl_home[1];
  assign egress_valid[2]     = column_out_valid[1] & ctl_home[2];
  assign egress_valid[3]     = column_out_valid[1] & ctl_home[3];
  assign column_out_ready[0] = (egress_ready[0] & ctl_home[0]) | (egress_ready[1] & ctl_home[1]);
  assign column_out_ready[1] = (egress_ready[2] & ctl_home[2]) | (egress_ready[3] & ctl_home[3]);

  // ==========================================================================
  // Channels
  // ==========================================================================
  logic [3:0]                  mg_valid;
  logic [3:0]                  mg_ready;
  logic [3:0][WORD_WIDTH-1:0]  mg_data;
  logic [3:0]                  wb_valid;
  logic [3:0]                  wb_ready;
  logic [3:0][WORD_WIDTH-1:0]  wb_data;

  // Channel 0
  nhe_part u_part0 (
    .ck_ch               (ck_ch0),
    .clk_bd              (clk_bd),
    .scan_clk            (scan_clk),
    .rst_ch_n            (channel_rst_n[0]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .dfi_rddata_p0       (dfi0_rddata_p0),
    .dfi_rddata_valid_p0 (dfi0_rddata_valid_p0),
    .dfi_rddata_key_p0   (dfi0_rddata_key_p0),
    .dfi_rddata_p1       (dfi0_rddata_p1),
    .dfi_rddata_valid_p1 (dfi0_rddata_valid_p1),
    .dfi_rddata_key_p1   (dfi0_rddata_key_p1),
    .cmd_valid           (cmd0_valid),
    .cmd_ready           (cmd0_ready),
    .cmd_write           (cmd0_write),
    .cmd_addr            (cmd0_addr),
    .cmd_data            (cmd0_data),
    .mg_valid            (mg_valid[0]),
    .mg_ready            (mg_ready[0]),
    .mg_data             (mg_data[0]),
    .wb_valid            (wb_valid[0]),
    .wb_ready            (wb_ready[0]),
    .wb_data             (wb_data[0]),
    .ctl_bin_sel         (ctl_bin_sel),
    .ctl_start           (ctl_start),
    .ctl_abort           (ctl_abort),
    .ctl_home            (ctl_home[0]),
    .ctl_hash_mult       (ctl_hash_mult),
    .ctl_key_count       (ctl_key_count),
    .sts_switch_done     (part_switch_done[0]),
    .sts_ready           (part_ready[0]),
    .sts_done            (part_done[0]),
    .sts_lost            (part_lost[0]),
    .sts_overrun         (part_overrun[0])
  );

  nhe_island u_island0 (
    .ck_ch         (ck_ch0),
    .clk_bd_raw    (clk_bd),
    .clk_bd        (clk_bd_root),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_ch_n      (rst_ch0_n),
    .rst_bd_n      (rst_bd_n),
    .bd_rst_n      (bd_rst_n),
    .flush_n       (flush_n),
    .bin_sel       (ctl_bin_sel),
    .switch_done   (island_switch_done[0]),
    .mg_valid      (mg_valid[0]),
    .mg_ready      (mg_ready[0]),
    .mg_data       (mg_data[0]),
    .wb_valid      (wb_valid[0]),
    .wb_ready      (wb_ready[0]),
    .wb_data       (wb_data[0]),
    .ingress_valid (ingress_valid[0]),
    .ingress_ready (ingress_ready[0]),
    .ingress_data  (ingress_data[0]),
    .egress_valid  (egress_valid[0]),
    .egress_ready  (egress_ready[0]),
    .egress_data   (column_out_data[0])
  );

  // Channel 1
  nhe_part u_part1 (
    .ck_ch               (ck_ch1),
    .clk_bd              (clk_bd),
    .scan_clk            (scan_clk),
    .rst_ch_n            (channel_rst_n[1]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .dfi_rddata_p0       (dfi1_rddata_p0),
    .dfi_rddata_valid_p0 (dfi1_rddata_valid_p0),
    .dfi_rddata_key_p0   (dfi1_rddata_key_p0),
    .dfi_rddata_p1       (dfi1_rddata_p1),
    .dfi_rddata_valid_p1 (dfi1_rddata_valid_p1),
    .dfi_rddata_key_p1   (dfi1_rddata_key_p1),
    .cmd_valid           (cmd1_valid),
    .cmd_ready           (cmd1_ready),
    .cmd_write           (cmd1_write),
    .cmd_addr            (cmd1_addr),
    .cmd_data            (cmd1_data),
    .mg_valid            (mg_valid[1]),
    .mg_ready            (mg_ready[1]),
    .mg_data             (mg_data[1]),
    .wb_valid            (wb_valid[1]),
    .wb_ready            (wb_ready[1]),
    .wb_data             (wb_data[1]),
    .ctl_bin_sel         (ctl_bin_sel),
    .ctl_start           (ctl_start),
    .ctl_abort           (ctl_abort),
    .ctl_home            (ctl_home[1]),
    .ctl_hash_mult       (ctl_hash_mult),
    .ctl_key_count       (ctl_key_count),
    .sts_switch_done     (part_switch_done[1]),
    .sts_ready           (part_ready[1]),
    .sts_done            (part_done[1]),
    .sts_lost            (part_lost[1]),
    .sts_overrun         (part_overrun[1])
  );

  nhe_island u_island1 (
    .ck_ch         (ck_ch1),
    .clk_bd_raw    (clk_bd),
    .clk_bd        (clk_bd_root),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_ch_n      (rst_ch1_n),
    .rst_bd_n      (rst_bd_n),
    .bd_rst_n      (bd_rst_n),
    .flush_n       (flush_n),
    .bin_sel       (ctl_bin_sel),
    .switch_done   (island_switch_done[1]),
    .mg_valid      (mg_valid[1]),
    .mg_ready      (mg_ready[1]),
    .mg_data       (mg_data[1]),
    .wb_valid      (wb_valid[1]),
    .wb_ready      (wb_ready[1]),
    .wb_data       (wb_data[1]),
    .ingress_valid (ingress_valid[1]),
    .ingress_ready (ingress_ready[1]),
    .ingress_data  (ingress_data[1]),
    .egress_valid  (egress_valid[1]),
    .egress_ready  (egress_ready[1]),
    .egress_data   (column_out_data[0])
  );

  // Channel 2
  nhe_part u_part2 (
    .ck_ch               (ck_ch2),
    .clk_bd              (clk_bd),
    .scan_clk            (scan_clk),
    .rst_ch_n            (channel_rst_n[2]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .dfi_rddata_p0       (dfi2_rddata_p0),
    .dfi_rddata_valid_p0 (dfi2_rddata_valid_p0),
    .dfi_rddata_key_p0   (dfi2_rddata_key_p0),
    .dfi_rddata_p1       (dfi2_rddata_p1),
    .dfi_rddata_valid_p1 (dfi2_rddata_valid_p1),
    .dfi_rddata_key_p1   (dfi2_rddata_key_p1),
    .cmd_valid           (cmd2_valid),
    .cmd_ready           (cmd2_ready),
    .cmd_write           (cmd2_write),
    .cmd_addr            (cmd2_addr),
    .cmd_data            (cmd2_data),
    .mg_valid            (mg_valid[2]),
    .mg_ready            (mg_ready[2]),
    .mg_data             (mg_data[2]),
    .wb_valid            (wb_valid[2]),
    .wb_ready            (wb_ready[2]),
    .wb_data             (wb_data[2]),
    .ctl_bin_sel         (ctl_bin_sel),
    .ctl_start           (ctl_start),
    .ctl_abort           (ctl_abort),
    .ctl_home            (ctl_home[2]),
    .ctl_hash_mult       (ctl_hash_mult),
    .ctl_key_count       (ctl_key_count),
    .sts_switch_done     (part_switch_done[2]),
    .sts_ready           (part_ready[2]),
    .sts_done            (part_done[2]),
    .sts_lost            (part_lost[2]),
    .sts_overrun         (part_overrun[2])
  );

  nhe_island u_island2 (
    .ck_ch         (ck_ch2),
    .clk_bd_raw    (clk_bd),
    .clk_bd        (clk_bd_root),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_ch_n      (rst_ch2_n),
    .rst_bd_n      (rst_bd_n),
    .bd_rst_n      (bd_rst_n),
    .flush_n       (flush_n),
    .bin_sel       (ctl_bin_sel),
    .switch_done   (island_switch_done[2]),
    .mg_valid      (mg_valid[2]),
    .mg_ready      (mg_ready[2]),
    .mg_data       (mg_data[2]),
    .wb_valid      (wb_valid[2]),
    .wb_ready      (wb_ready[2]),
    .wb_data       (wb_data[2]),
    .ingress_valid (ingress_valid[2]),
    .ingress_ready (ingress_ready[2]),
    .ingress_data  (ingress_data[2]),
    .egress_valid  (egress_valid[2]),
    .egress_ready  (egress_ready[2]),
    .egress_data   (column_out_data[1])
  );

  // Channel 3
  nhe_part u_part3 (
    .ck_ch               (ck_ch3),
    .clk_bd              (clk_bd),
    .scan_clk            (scan_clk),
    .rst_ch_n            (channel_rst_n[3]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .dfi_rddata_p0       (dfi3_rddata_p0),
    .dfi_rddata_valid_p0 (dfi3_rddata_valid_p0),
    .dfi_rddata_key_p0   (dfi3_rddata_key_p0),
    .dfi_rddata_p1       (dfi3_rddata_p1),
    .dfi_rddata_valid_p1 (dfi3_rddata_valid_p1),
    .dfi_rddata_key_p1   (dfi3_rddata_key_p1),
    .cmd_valid           (cmd3_valid),
    .cmd_ready           (cmd3_ready),
    .cmd_write           (cmd3_write),
    .cmd_addr            (cmd3_addr),
    .cmd_data            (cmd3_data),
    .mg_valid            (mg_valid[3]),
    .mg_ready            (mg_ready[3]),
    .mg_data             (mg_data[3]),
    .wb_valid            (wb_valid[3]),
    .wb_ready            (wb_ready[3]),
    .wb_data             (wb_data[3]),
    .ctl_bin_sel         (ctl_bin_sel),
    .ctl_start           (ctl_start),
    .ctl_abort           (ctl_abort),
    .ctl_home            (ctl_home[3]),
    .ctl_hash_mult       (ctl_hash_mult),
    .ctl_key_count       (ctl_key_count),
    .sts_switch_done     (part_switch_done[3]),
    .sts_ready           (part_ready[3]),
    .sts_done            (part_done[3]),
    .sts_lost            (part_lost[3]),
    .sts_overrun         (part_overrun[3])
  );

  nhe_island u_island3 (
    .ck_ch         (ck_ch3),
    .clk_bd_raw    (clk_bd),
    .clk_bd        (clk_bd_root),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_ch_n      (rst_ch3_n),
    .rst_bd_n      (rst_bd_n),
    .bd_rst_n      (bd_rst_n),
    .flush_n       (flush_n),
    .bin_sel       (ctl_bin_sel),
    .switch_done   (island_switch_done[3]),
    .mg_valid      (mg_valid[3]),
    .mg_ready      (mg_ready[3]),
    .mg_data       (mg_data[3]),
    .wb_valid      (wb_valid[3]),
    .wb_ready      (wb_ready[3]),
    .wb_data       (wb_data[3]),
    .ingress_valid (ingress_valid[3]),
    .ingress_ready (ingress_ready[3]),
    .ingress_data  (ingress_data[3]),
    .egress_valid  (egress_valid[3]),
    .egress_ready  (egress_ready[3]),
    .egress_data   (column_out_data[1])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched after synthesis, so their outputs are
  // held low in RTL.
  assign scan_out[19:16] = '0;

endmodule
