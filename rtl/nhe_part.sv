// ============================================================================
// nhe_part.sv
// Channel partition with two pseudo-channel slices
// ============================================================================

module nhe_part
  import nhe_pkg::*;
(
  // clocks and reset
  input  logic                        ck_ch,
  input  logic                        clk_bd,
  input  logic                        scan_clk,
  input  logic                        rst_ch_n,

  // scan
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  // DFI read data
  input  logic [DFI_WIDTH-1:0]        dfi_rddata_p0,
  input  logic                        dfi_rddata_valid_p0,
  input  logic                        dfi_rddata_key_p0,
  input  logic [DFI_WIDTH-1:0]        dfi_rddata_p1,
  input  logic                        dfi_rddata_valid_p1,
  input  logic                        dfi_rddata_key_p1,

  // sequencer command
  output logic                        cmd_valid,
  input  logic                        cmd_ready,
  output logic                        cmd_write,
  output logic [CMD_ADDR_WIDTH-1:0]   cmd_addr,
  output logic [CMD_DATA_WIDTH-1:0]   cmd_data,

  // merge stream
  output logic                        mg_valid,
  input  logic                        mg_ready,
  output logic [WORD_WIDTH-1:0]       mg_data,

  // write-back stream
  input  logic                        wb_valid,
  output logic                        wb_ready,
  input  logic [WORD_WIDTH-1:0]       wb_data,

  // job control
  input  logic                        ctl_bin_sel,
  input  logic                        ctl_start,
  input  logic                        ctl_abort,
  input  logic                        ctl_home,
  input  logic [KEY_WIDTH-1:0]        ctl_hash_mult,
  input  logic [KEY_COUNT_WIDTH-1:0]  ctl_key_count,

  // status
  output logic                        sts_switch_done,
  output logic                        sts_ready,
  output logic                        sts_done,
  output logic [SLICES-1:0]           sts_lost,
  output logic [SLICES-1:0]           sts_overrun
);

  // --------------------------------------------------------------------------
  // Clock root
  // --------------------------------------------------------------------------
  logic clk_func;
  logic clk;
  logic switch_done;

  nhe_clock_switch u_clock_switch (
    .clk_a       (ck_ch),
    .clk_b       (clk_bd),
    .select_a    (ctl_bin_sel),
    .rst_n       (rst_ch_n),
    .clk_out     (clk_func),
    .switch_done (switch_done)
  );

  nhe_test_clock_mux u_test_clock_mux (
    .clk_func  (clk_func),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (clk)
  );

  // The status leaves from a register on the partition clock, so that the
  // select does not reach the port through the switch. The clock runs
  // whenever the switch is done, so the register always follows.
  always_ff @(posedge clk) begin
    sts_switch_done <= switch_done;
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The partition is held in reset until its clock switch has settled, so a
  // bin change between jobs also resets it.
  logic rst_switch_n;
  logic rst_n;

  nhe_reset_and u_reset_and (
    .rst_a_n (rst_ch_n),
    .rst_b_n (switch_done),
    .rst_n   (rst_switch_n)
  );

  nhe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_switch_n),
    .rst_n_out (rst_n)
  );

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------
  logic [KEY_WIDTH-1:0]       hash_mult;
  logic [KEY_COUNT_WIDTH-1:0] key_count;
  logic                       job_start;
  logic                       clear_start;
  logic                       intake_open;
  logic                       flush;
  logic [SLICES-1:0]          clear_busy;
  logic [SLICES-1:0]          taken;
  logic [SLICES-1:0]          busy;
  logic [SLICES-1:0]          queue_empty;
  logic                       merge_start;
  logic                       merge_abort;
  logic                       merge_done;
  logic                       zero_start;
  logic                       zero_done;
  logic                       cmd_abort;
  logic                       cmd_idle;
  logic                       wb_enable;
  logic                       wb_issued;

  nhe_part_ctl u_ctl (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .ctl_home      (ctl_home),
    .ctl_hash_mult (ctl_hash_mult),
    .ctl_key_count (ctl_key_count),
    .hash_mult     (hash_mult),
    .key_count     (key_count),
    .job_start     (job_start),
    .clear_start   (clear_start),
    .intake_open   (intake_open),
    .flush         (flush),
    .clear_busy    (clear_busy),
    .taken         (taken),
    .busy          (busy),
    .queue_empty   (queue_empty),
    .merge_start   (merge_start),
    .merge_abort   (merge_abort),
    .merge_done    (merge_done),
    .zero_start    (zero_start),
    .zero_done     (zero_done),
    .cmd_abort     (cmd_abort),
    .cmd_idle      (cmd_idle),
    .wb_enable     (wb_enable),
    .wb_issued     (wb_issued),
    .sts_ready     (sts_ready),
    .sts_done      (sts_done)
  );

  // --------------------------------------------------------------------------
  // Pseudo-channel slices
  // --------------------------------------------------------------------------
  logic [SLICES-1:0][DFI_WIDTH-1:0]                dfi_rddata;
  logic [SLICES-1:0]                               dfi_rddata_valid;
  logic [SLICES-1:0]                               dfi_rddata_key;
  logic                                            merge_ren;
  logic [WORD_ADDR_WIDTH-1:0]                      merge_raddr;
  logic [SLICES-1:0][BANKS-1:0][WORD_WIDTH-1:0]    merge_rdata;
  logic [SLICES-1:0]                               head_valid;
  logic [SLICES-1:0][BIN_WIDTH-1:0]                head_bin;
  logic [SLICES-1:0][SPILL_COUNT_WIDTH-1:0]        head_count;
  logic [SLICES-1:0]                               pop;

  assign dfi_rddata       = {dfi_rddata_p1, dfi_rddata_p0};
  assign dfi_rddata_valid = {dfi_rddata_valid_p1, dfi_rddata_valid_p0};
  assign dfi_rddata_key   = {dfi_rddata_key_p1, dfi_rddata_key_p0};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    nhe_pc_slice u_slice (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .dfi_rddata       (dfi_rddata[slice]),
      .dfi_rddata_valid (dfi_rddata_valid[slice]),
      .dfi_rddata_key   (dfi_rddata_key[slice]),
      .hash_mult        (hash_mult),
      .key_count        (key_count),
      .job_start        (job_start),
      .intake_open      (intake_open),
      .clear_start      (clear_start),
      .clear_busy       (clear_busy[slice]),
      .taken            (taken[slice]),
      .busy             (busy[slice]),
      .merge_ren        (merge_ren),
      .merge_raddr      (merge_raddr),
      .merge_rdata      (merge_rdata[slice]),
      .flush            (flush),
      .head_valid       (head_valid[slice]),
      .head_bin         (head_bin[slice]),
      .head_count       (head_count[slice]),
      .pop              (pop[slice]),
      .queue_empty      (queue_empty[slice]),
      .lost             (sts_lost[slice]),
      .overrun          (sts_overrun[slice])
    );
  end

  // --------------------------------------------------------------------------
  // Merge pass
  // --------------------------------------------------------------------------
  nhe_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (merge_start),
    .abort       (merge_abort),
    .done        (merge_done),
    .merge_ren   (merge_ren),
    .merge_raddr (merge_raddr),
    .merge_rdata (merge_rdata),
    .mg_valid    (mg_valid),
    .mg_data     (mg_data),
    .mg_ready    (mg_ready)
  );

  // --------------------------------------------------------------------------
  // Command port
  // --------------------------------------------------------------------------
  // The command port and the merge pass gate cmd_valid, wb_ready and
  // mg_valid with the synchronized reset, which asserts asynchronously, so
  // no transfer is offered or taken while the partition is in reset.
  nhe_cmd_port u_cmd_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .zero_start  (zero_start),
    .zero_done   (zero_done),
    .spill_valid (head_valid),
    .spill_bin   (head_bin),
    .spill_count (head_count),
    .spill_pop   (pop),
    .wb_enable   (wb_enable),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .wb_ready    (wb_ready),
    .wb_issued   (wb_issued),
    .abort       (cmd_abort),
    .idle        (cmd_idle),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
