// ============================================================================
// nhe_part_ctl.sv
// Partition job sequencing and abort
// ============================================================================

module nhe_part_ctl
  import nhe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // job control from the top
  input  logic                       ctl_start,
  input  logic                       ctl_abort,
  input  logic                       ctl_home,
  input  logic [KEY_WIDTH-1:0]       ctl_hash_mult,
  input  logic [KEY_COUNT_WIDTH-1:0] ctl_key_count,

  // job registers
  output logic [KEY_WIDTH-1:0]       hash_mult,
  output logic [KEY_COUNT_WIDTH-1:0] key_count,

  // slices
  output logic                       job_start,
  output logic                       clear_start,
  output logic                       intake_open,
  output logic                       flush,
  input  logic [SLICES-1:0]          clear_busy,
  input  logic [SLICES-1:0]          taken,
  input  logic [SLICES-1:0]          busy,
  input  logic [SLICES-1:0]          queue_empty,

  // merge
  output logic                       merge_start,
  output logic                       merge_abort,
  input  logic                       merge_done,

  // command port
  output logic                       zero_start,
  input  logic                       zero_done,
  output logic                       cmd_abort,
  input  logic                       cmd_idle,
  output logic                       wb_enable,
  input  logic                       wb_issued,

  // status
  output logic                       sts_ready,
  output logic                       sts_done
);

  // --------------------------------------------------------------------------
  // Start and abort synchronizers
  // --------------------------------------------------------------------------
  logic start_seen;
  logic abort_seen;

  nhe_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ctl_abort, ctl_start}),
    .q     ({abort_seen, start_seen})
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    ARM,
    IDLE,
    CLEAR,
    INTAKE,
    LAUNCH,
    MERGE,
    ABORT,
    DONE
  } state_t;

  localparam int SETTLE_CYCLES = 3;
  localparam int WB_WIDTH      = BIN_WIDTH + 1;

  state_t                      state;
  state_t                      state_next;
  logic [1:0]                  settle;
  logic                        home;
  logic [WB_WIDTH-1:0]         wb_count;
  logic                        settled;
  logic                        pipeline_empty;
  logic                        rundown_done;
  logic                        abort_drained;

  assign settled        = (settle == 2'(SETTLE_CYCLES));
  assign pipeline_empty = &taken & ~|busy;
  assign rundown_done   = merge_done & (&queue_empty) & cmd_idle & zero_done
                        & (~home | (wb_count == WB_WIDTH'(BINS)));
  assign abort_drained  = settled & ~|clear_busy & ~|busy & (&queue_empty) & cmd_idle;

  always_comb begin
    case (state)
      ARM:     state_next = start_seen ? ARM : IDLE;
      IDLE:    state_next = abort_seen ? DONE : (start_seen ? CLEAR : IDLE);
      CLEAR:   state_next = abort_seen ? ABORT : ((settled && !(|clear_busy)) ? INTAKE : CLEAR);
      INTAKE:  state_next = abort_seen ? ABORT : (pipeline_empty ? LAUNCH : INTAKE);
      LAUNCH:  state_next = abort_seen ? ABORT : MERGE;
      MERGE:   state_next = abort_seen ? ABORT : (rundown_done ? DONE : MERGE);
      ABORT:   state_next = abort_drained ? DONE : ABORT;
      DONE:    state_next = (start_seen || abort_seen) ? DONE : IDLE;
      default: state_next = ARM;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARM;
    end else begin
      state <= state_next;
    end
  end

  // The clear and the abort drain read status from units that register
  // their start, so the first cycles after entry are ignored.
  always_ff @(posedge clk) begin
    if (!rst_n || (state != CLEAR && state != ABORT)) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Job registers
  // --------------------------------------------------------------------------
  // The job values are static levels from the clk_bd domain, stable before
  // ctl_start rises, so they are sampled once the synchronized start is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home <= 1'b0;
    end else if (state == IDLE && start_seen && !abort_seen) begin
      home <= ctl_home;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start_seen && !abort_seen) begin
      hash_mult <= ctl_hash_mult;
      key_count <= ctl_key_count;
    end
  end

  // --------------------------------------------------------------------------
  // Pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start   <= 1'b0;
      clear_start <= 1'b0;
      zero_start  <= 1'b0;
      merge_start <= 1'b0;
    end else begin
      job_start   <= state == IDLE && start_seen && !abort_seen;
      clear_start <= state == IDLE && start_seen && !abort_seen;
      zero_start  <= state == IDLE && start_seen && !abort_seen;
      merge_start <= state == INTAKE && pipeline_empty && !abort_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      wb_count <= '0;
    end else if (wb_issued && wb_count != WB_WIDTH'(BINS)) begin
      wb_count <= wb_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Levels and status
  // --------------------------------------------------------------------------
  // The levels are registered copies of the state decode, so that the
  // command port's arbitration and the spill queues start from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_open <= 1'b0;
      flush       <= 1'b0;
      merge_abort <= 1'b0;
      cmd_abort   <= 1'b0;
      wb_enable   <= 1'b0;
    end else begin
      intake_open <= (state_next == INTAKE);
      flush       <= (state_next == ABORT);
      merge_abort <= (state_next == ABORT);
      cmd_abort   <= (state_next == ABORT);
      wb_enable   <= home & (state_next == MERGE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      sts_done  <= 1'b0;
    end else begin
      sts_ready <= (state == CLEAR && settled && !(|clear_busy) && !abort_seen)
                 || (sts_ready && state != ABORT && state != IDLE && !abort_seen);
      sts_done  <= (state == DONE && (start_seen || abort_seen))
                 || ((state == ARM || state == IDLE) && abort_seen);
    end
  end

endmodule
