// ============================================================================
// nhe_pc_slice.sv
// Pseudo-channel slice from DFI capture to banks
// ============================================================================

module nhe_pc_slice
  import nhe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // DFI read data
  input  logic [DFI_WIDTH-1:0]                 dfi_rddata,
  input  logic                                 dfi_rddata_valid,
  input  logic                                 dfi_rddata_key,

  // job control
  input  logic [KEY_WIDTH-1:0]                 hash_mult,
  input  logic [KEY_COUNT_WIDTH-1:0]           key_count,
  input  logic                                 job_start,
  input  logic                                 intake_open,
  input  logic                                 clear_start,
  output logic                                 clear_busy,
  output logic                                 taken,
  output logic                                 busy,

  // merge read
  input  logic                                 merge_ren,
  input  logic [WORD_ADDR_WIDTH-1:0]           merge_raddr,
  output logic [BANKS-1:0][WORD_WIDTH-1:0]     merge_rdata,

  // spill queue head
  input  logic                                 flush,
  output logic                                 head_valid,
  output logic [BIN_WIDTH-1:0]                 head_bin,
  output logic [SPILL_COUNT_WIDTH-1:0]         head_count,
  input  logic                                 pop,
  output logic                                 queue_empty,

  // sticky status
  output logic                                 lost,
  output logic                                 overrun
);

  // --------------------------------------------------------------------------
  // Stage 0: capture
  // --------------------------------------------------------------------------
  logic                                beat_valid;
  logic [BEAT_KEYS-1:0]                beat_lanes;
  logic [BEAT_KEYS-1:0][KEY_WIDTH-1:0] beat_keys;

  nhe_dfi_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata_key   (dfi_rddata_key),
    .job_start        (job_start),
    .key_count        (key_count),
    .intake_open      (intake_open),
    .beat_valid       (beat_valid),
    .beat_lanes       (beat_lanes),
    .beat_keys        (beat_keys),
    .taken            (taken)
  );

  // --------------------------------------------------------------------------
  // Gearbox
  // --------------------------------------------------------------------------
  logic [KEY_LANES-1:0]                key_valid;
  logic [KEY_LANES-1:0][KEY_WIDTH-1:0] key_value;
  logic                                overrun_event;
  logic                                gearbox_busy;

  if (KEY_LANES < BEAT_KEYS) begin : g_gearbox
    nhe_key_gearbox u_gearbox (
      .clk           (clk),
      .rst_n         (rst_n),
      .beat_valid    (beat_valid),
      .beat_lanes    (beat_lanes),
      .beat_keys     (beat_keys),
      .out_valid     (key_valid),
      .out_keys      (key_value),
      .overrun_event (overrun_event),
      .busy          (gearbox_busy)
    );
  end else begin : g_direct
    assign key_valid     = beat_lanes;
    assign key_value     = beat_keys;
    assign overrun_event = 1'b0;
    assign gearbox_busy  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Stages 1 to 3: hash lanes
  // --------------------------------------------------------------------------
  logic [KEY_LANES-1:0]                lane_valid;
  logic [KEY_LANES-1:0][BIN_WIDTH-1:0] lane_bin;
  logic [KEY_LANES-1:0]                lane_busy;

  for (genvar lane = 0; lane < KEY_LANES; lane++) begin : g_lane
    nhe_key_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .hash_mult (hash_mult),
      .in_valid  (key_valid[lane]),
      .in_key    (key_value[lane]),
      .out_valid (lane_valid[lane]),
      .out_bin   (lane_bin[lane]),
      .busy      (lane_busy[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 4: combine and steer
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                         upd_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0]          upd_bin;
  logic [BANKS-1:0][UPDATE_COUNT_WIDTH-1:0] upd_count;

  nhe_combine_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_bin   (lane_bin),
    .upd_valid  (upd_valid),
    .upd_bin    (upd_bin),
    .upd_count  (upd_count)
  );

  // --------------------------------------------------------------------------
  // Stages 5 to 8: banks
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                bank_clear_busy;
  logic [BANKS-1:0]                credit_grant;
  logic [BANKS-1:0]                credit_held;
  logic [BANKS-1:0]                spill_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0] spill_bin;
  logic [BANKS-1:0]                lost_event;
  logic [BANKS-1:0]                bank_busy;
  logic                            queue_lost_event;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    nhe_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .upd_valid    (upd_valid[bank]),
      .upd_bin      (upd_bin[bank]),
      .upd_count    (upd_count[bank]),
      .clear_start  (clear_start),
      .clear_busy   (bank_clear_busy[bank]),
      .merge_ren    (merge_ren),
      .merge_raddr  (merge_raddr),
      .merge_rdata  (merge_rdata[bank]),
      .credit_grant (credit_grant[bank]),
      .credit_held  (credit_held[bank]),
      .spill_valid  (spill_valid[bank]),
      .spill_bin    (spill_bin[bank]),
      .lost_event   (lost_event[bank]),
      .busy         (bank_busy[bank])
    );
  end

  assign clear_busy = |bank_clear_busy;

  // --------------------------------------------------------------------------
  // Spill queue
  // --------------------------------------------------------------------------
  nhe_spill_queue u_spill_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .offer_valid  (spill_valid),
    .offer_bin    (spill_bin),
    .credit_held  (credit_held),
    .credit_grant (credit_grant),
    .head_valid   (head_valid),
    .head_bin     (head_bin),
    .head_count   (head_count),
    .pop          (pop),
    .empty        (queue_empty),
    .lost_event   (queue_lost_event)
  );

  // --------------------------------------------------------------------------
  // Pipeline occupancy
  // --------------------------------------------------------------------------
  assign busy = beat_valid | gearbox_busy | (|lane_busy) | (|upd_valid) | (|bank_busy);

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost    <= 1'b0;
      overrun <= 1'b0;
    end else if (job_start) begin
      lost    <= 1'b0;
      overrun <= 1'b0;
    end else begin
      lost    <= lost | (|lost_event) | queue_lost_event;
      overrun <= overrun | overrun_event;
    end
  end

endmodule
