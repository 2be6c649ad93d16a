// ============================================================================
// nhe_job_ctl.sv
// Job sequencing, clock switching and abort
// ============================================================================

module nhe_job_ctl
  import nhe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // job request from the clk_cfg domain
  input  logic                             run,
  input  logic                             finish_ack,
  input  logic [KEY_WIDTH-1:0]             cfg_hash_mult,
  input  logic [KEY_COUNT_WIDTH-1:0]       cfg_key_count,
  input  logic [1:0]                       cfg_home,
  input  logic                             cfg_bin_sel,

  // job status to the clk_cfg domain
  output logic                             job_active,
  output logic                             job_finished,
  output logic                             job_aborted,
  output logic                             status_ready,
  output logic [7:0]                       status_lost,
  output logic [7:0]                       status_overrun,
  output logic [3:0]                       status_switch_done,

  // raw channel resets
  input  logic [3:0]                       rst_ch_raw_n,

  // partition and island status
  input  logic [3:0]                       part_switch_done,
  input  logic [3:0]                       island_switch_done,   // synchronized in the island
  input  logic [3:0]                       part_ready,
  input  logic [3:0]                       part_done,
  input  logic [3:0][SLICES-1:0]           part_lost,
  input  logic [3:0][SLICES-1:0]           part_overrun,

  // job levels to the partitions, islands and summing unit
  output logic                             ctl_bin_sel,
  output logic                             ctl_start,
  output logic                             ctl_abort,
  output logic [3:0]                       ctl_home,
  output logic [KEY_WIDTH-1:0]             ctl_hash_mult,
  output logic [KEY_COUNT_WIDTH-1:0]       ctl_key_count,
  output logic [1:0]                       job_home,
  output logic                             flush,
  output logic                             flush_n
);

  localparam int SETTLE_CYCLES = 6;
  localparam int FLUSH_CYCLES  = 4;
  localparam int COUNT_LIMIT   = (SETTLE_CYCLES > FLUSH_CYCLES) ? SETTLE_CYCLES : FLUSH_CYCLES;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic [3:0]              channel_running;
  logic [3:0]              part_switch_seen;
  logic [3:0]              island_switch_seen;
  logic [3:0]              ready_seen;
  logic [3:0]              done_seen;
  logic [3:0][SLICES-1:0]  lost_seen;
  logic [3:0][SLICES-1:0]  overrun_seen;

  nhe_sync #(
    .WIDTH (4)
  ) u_channel_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_ch_raw_n),
    .q     (channel_running)
  );

  nhe_sync #(
    .WIDTH (28)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({part_switch_done, part_ready, part_done, part_lost, part_overrun}),
    .q     ({part_switch_seen, ready_seen, done_seen, lost_seen, overrun_seen})
  );

  // The island status crosses the die, so it is taken into a register here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      island_switch_seen <= '0;
    end else begin
      island_switch_seen <= island_switch_done;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE,
    SWITCH,
    RUN,
    ABORT,
    FLUSH,
    RELEASE,
    FINISH
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       armed;
  logic [4:0] count;
  logic       all_switched;
  logic       any_channel_reset;
  logic       accept;

  assign all_switched      = &part_switch_seen & &island_switch_seen;
  assign any_channel_reset = ~&channel_running;
  assign accept            = (state == IDLE) & armed & run & ~finish_ack;

  // A job is taken only on a request seen low since reset or since the last
  // job, so a request left high across a reset of this domain starts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b0;
    end else if (!run) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = SWITCH;
        end
      end
      SWITCH: begin
        if (any_channel_reset) begin
          state_next = ABORT;
        end else if (count >= 5'(SETTLE_CYCLES) && all_switched) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (any_channel_reset) begin
          state_next = ABORT;
        end else if (&done_seen) begin
          state_next = RELEASE;
        end
      end
      ABORT: begin
        if (!any_channel_reset && (!ctl_start || &done_seen)) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (count == 5'(FLUSH_CYCLES)) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!(|done_seen) && !any_channel_reset) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (finish_ack) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Settle and flush counter
  // The island's switch-done status needs SETTLE_CYCLES after the select
  // moves (the island's select register, its synchronizer and the register
  // here, with margin), so an old done cannot be taken for the new one.
  always_ff @(posedge clk) begin
    if (!rst_n || state != state_next) begin
      count <= '0;
    end else if (count != 5'(COUNT_LIMIT)) begin
      count <= count + 1'b1;
    end
  end

  // ==========================================================================
  // Job registers
  // ==========================================================================
  // The clk_cfg registers are synchronous to this clock and cannot change
  // while a job is requested, so they are copied directly.
  logic [1:0] home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_bin_sel   <= 1'b0;
      home          <= '0;
      ctl_hash_mult <= '0;
      ctl_key_count <= '0;
    end else if (accept) begin
      ctl_bin_sel   <= cfg_bin_sel;
      home          <= cfg_home;
      ctl_hash_mult <= cfg_hash_mult;
      ctl_key_count <= cfg_key_count;
    end
  end

  assign job_home = home;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!rst_n) begin
        ctl_home[channel] <= 1'b0;
      end else begin
        ctl_home[channel] <= (home == 2'(channel));
      end
    end
  end

  // ==========================================================================
  // Levels
  // ==========================================================================
  // ctl_start stays high through an abort, so that a partition never sees
  // a new start edge. ctl_abort is raised only with ctl_start high, so an
  // abort before the partitions start needs no acknowledge. Both fall
  // together once every partition has answered and the FIFOs are flushed.
  logic start_next;

  assign start_next = (state_next == RUN)
                    || (ctl_start && (state_next == ABORT || state_next == FLUSH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start    <= 1'b0;
      ctl_abort    <= 1'b0;
      flush        <= 1'b0;
      flush_n      <= 1'b1;
      job_active   <= 1'b0;
      job_finished <= 1'b0;
      job_aborted  <= 1'b0;
    end else begin
      ctl_start    <= start_next;
      ctl_abort    <= start_next && (state_next == ABORT || state_next == FLUSH);
      flush        <= (state_next == FLUSH);
      flush_n      <= (state_next != FLUSH);
      job_active   <= (state_next != IDLE);
      job_finished <= (state_next == FINISH);
      if (accept) begin
        job_aborted <= 1'b0;
      end else if (state_next == ABORT || (state == RELEASE && any_channel_reset)) begin
        job_aborted <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  // LOST and OVERRUN stay set for the job and clear when the next is taken.
  // A partition clears its own sticky bits only when it starts the job, so
  // they are taken from a partition only once its sts_ready has been seen in
  // this job. Before that they still hold the last job's value.
  logic [3:0]             part_started;
  logic [3:0][SLICES-1:0] lost_current;
  logic [3:0][SLICES-1:0] overrun_current;

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      part_started <= '0;
    end else if (ctl_start) begin
      part_started <= part_started | ready_seen;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      lost_current[channel]    = lost_seen[channel] & {SLICES{part_started[channel]}};
      overrun_current[channel] = overrun_seen[channel] & {SLICES{part_started[channel]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      status_lost    <= '0;
      status_overrun <= '0;
    end else begin
      status_lost    <= status_lost | lost_current;
      status_overrun <= status_overrun | overrun_current;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ready       <= 1'b0;
      status_switch_done <= '0;
    end else begin
      status_ready       <= all_switched & &ready_seen;
      status_switch_done <= part_switch_seen & island_switch_seen;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Job values
  // ==========================================================================
  // Simulation only. The partitions sample the job values on their own
  // synchronized ctl_start, and those paths are bounded, not timed, so the
  // values must hold from one cycle before ctl_start rises until it falls.
  // From an unknown power-up state the registers mean nothing until reset
  // has acted once, so the check waits for it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_job_values_stable: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (ctl_start || start_next) |-> $stable({ctl_bin_sel, ctl_home, ctl_hash_mult, ctl_key_count}))
    else $error("nhe_job_ctl: job values changed while ctl_start is high or about to rise");
  c_job_values_held: cover property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ctl_start && !start_next);
`endif

endmodule
