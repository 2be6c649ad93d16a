// ============================================================================
// top_smoke_part.sv
// Stand-in partition for the top smoke testbench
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

  // ==========================================================================
  // Clock root and reset
  // ==========================================================================
  logic clk_switched;
  logic clk;
  logic reset_raw_n;
  logic rst_n;

  nhe_clock_switch u_clock_switch (
    .clk_a       (ck_ch),
    .clk_b       (clk_bd),
    .select_a    (ctl_bin_sel),
    .rst_n       (rst_ch_n),
    .clk_out     (clk_switched),
    .switch_done (sts_switch_done)
  );

  nhe_test_clock_mux u_test_clock_mux (
    .clk_func  (clk_switched),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (clk)
  );

  assign reset_raw_n = rst_ch_n & sts_switch_done;

  nhe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (reset_raw_n),
    .rst_n_out (rst_n)
  );

  // ==========================================================================
  // Job
  // ==========================================================================
  // Every channel sends {2 x bin, bin} for bin 0 to 511, so the home channel
  // expects a total of 12 x bin. The stand-in stops the run with $fatal on
  // any wrong write-back word.
  typedef enum logic [2:0] {
    ARM,
    IDLE,
    DELAY,
    MERGE,
    WRITE_BACK,
    DONE
  } state_t;

  logic   start_seen;
  logic   abort_seen;
  state_t state;
  int     delay;
  int     sent;
  int     received;
  logic   home;
  int     merge_percent;
  int     back_percent;
  int     skew;
  logic   merge_offer;
  logic   back_offer;
  bit     full_rate;
  realtime first_word;

  nhe_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ctl_abort, ctl_start}),
    .q     ({abort_seen, start_seen})
  );

  initial begin
    full_rate = $test$plusargs("full_rate");
    merge_percent = full_rate ? 100 : 70;
    back_percent  = full_rate ? 100 : 60;
    skew          = full_rate ? 0 : 200;
  end

  assign scan_out    = '0;
  assign cmd_valid   = 1'b0;
  assign cmd_write   = 1'b0;
  assign cmd_addr    = '0;
  assign cmd_data    = '0;
  assign sts_lost    = '0;
  assign sts_overrun = '0;
  assign mg_valid    = (state == MERGE) && merge_offer && rst_n;
  assign mg_data     = {32'(2 * sent), 32'(sent)};
  assign wb_ready    = (state == MERGE || state == WRITE_BACK) && home && back_offer && rst_n;

  // A raised mg_valid holds until its word moves.
  always_ff @(posedge clk) begin
    if (!mg_valid || mg_ready) begin
      merge_offer <= ($urandom % 100) < merge_percent;
    end
    back_offer <= ($urandom % 100) < back_percent;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ARM;
      sts_done  <= 1'b0;
      sts_ready <= 1'b0;
      sent      <= 0;
      received  <= 0;
      delay     <= 0;
      home      <= 1'b0;
    end else begin
      case (state)
        ARM: begin
          if (!start_seen) begin
            state <= IDLE;
          end else if (abort_seen) begin
            sts_done <= 1'b1;
          end
        end
        IDLE: begin
          if (abort_seen) begin
            state    <= DONE;
            sts_done <= 1'b1;
          end else if (start_seen) begin
            state    <= DELAY;
            delay    <= 20 + int'($urandom_range(0, skew));
            sent     <= 0;
            received <= 0;
            home     <= ctl_home;
          end
        end
        DELAY: begin
          delay <= delay - 1;
          if (abort_seen) begin
            state    <= DONE;
            sts_done <= 1'b1;
          end else if (delay == 0) begin
            state     <= MERGE;
            sts_ready <= 1'b1;
          end
        end
        MERGE: begin
          if (mg_valid && mg_ready) begin
            sent <= sent + 1;
          end
          if (abort_seen) begin
            state    <= DONE;
            sts_done <= 1'b1;
          end else if (sent == BINS - 1 && mg_valid && mg_ready) begin
            state    <= home ? WRITE_BACK : DONE;
            sts_done <= !home;
          end
        end
        WRITE_BACK: begin
          if (abort_seen || received == BINS) begin
            state    <= DONE;
            sts_done <= 1'b1;
          end
        end
        DONE: begin
          if (!start_seen && !abort_seen) begin
            state     <= IDLE;
            sts_done  <= 1'b0;
            sts_ready <= 1'b0;
          end
        end
        default: begin
          state <= ARM;
        end
      endcase
      if (wb_valid && wb_ready) begin
        if (wb_data !== {9'(received), 34'b0, 21'(12 * received)}) begin
          $fatal(1, "stand-in partition: write-back word %0d is %h", received, wb_data);
        end
        if (received == 0) begin
          first_word = $realtime;
        end
        if (received == BINS - 1) begin
          $display("%0.1f write-back of 512 words took %0.1f ns", $realtime, $realtime - first_word);
          if (full_rate && $realtime - first_word > 520.0) begin
            $fatal(1, "stand-in partition: write-back slower than one word per clk_bd cycle");
          end
        end
        received <= received + 1;
      end
    end
  end

endmodule
