// ============================================================================
// nhe_axi_lite.sv
// AXI4-Lite register port and configuration registers
// ============================================================================

module nhe_axi_lite
  import nhe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // AXI4-Lite
  input  logic                       cfg_awvalid,
  output logic                       cfg_awready,
  input  logic [11:0]                cfg_awaddr,
  input  logic                       cfg_wvalid,
  output logic                       cfg_wready,
  input  logic [31:0]                cfg_wdata,
  input  logic [3:0]                 cfg_wstrb,
  output logic                       cfg_bvalid,
  input  logic                       cfg_bready,
  output logic [1:0]                 cfg_bresp,
  input  logic                       cfg_arvalid,
  output logic                       cfg_arready,
  input  logic [11:0]                cfg_araddr,
  output logic                       cfg_rvalid,
  input  logic                       cfg_rready,
  output logic [31:0]                cfg_rdata,
  output logic [1:0]                 cfg_rresp,
  output logic                       cfg_irq,

  // raw resets of the other domains
  input  logic                       rst_bd_raw_n,
  input  logic [3:0]                 rst_ch_raw_n,

  // job request to the clk_bd domain
  output logic                       run,
  output logic                       finish_ack,
  output logic [KEY_WIDTH-1:0]       hash_mult,
  output logic [KEY_COUNT_WIDTH-1:0] key_count,
  output logic [1:0]                 home,
  output logic                       bin_sel,

  // job status from the clk_bd domain
  input  logic                       job_active,
  input  logic                       job_finished,
  input  logic                       job_aborted,
  input  logic                       status_ready,
  input  logic [7:0]                 status_lost,
  input  logic [7:0]                 status_overrun,
  input  logic [3:0]                 status_switch_done
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_HASH_MULT  = 12'h008;
  localparam logic [11:0] ADDR_KEY_COUNT  = 12'h00C;
  localparam logic [11:0] ADDR_JOB_CFG    = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_ID         = 12'h018;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  localparam logic [15:0] ID_CODE         = 16'h4E48;
  localparam logic [7:0]  ID_VERSION      = 8'h01;

  // ==========================================================================
  // Other domains' resets
  // ==========================================================================
  // clk_bd and clk_cfg are synchronous, but the raw resets are not, so they
  // are seen through synchronizers. These have no reset of their own and
  // keep sampling while this port is in reset, so rst_cfg_n alone starts
  // no hold-off.
  localparam int HOLD_OFF    = 15;
  localparam int QUIET_WIDTH = $clog2(HOLD_OFF + 1);

  logic                   bd_running;
  logic [3:0]             channel_running;
  logic [QUIET_WIDTH-1:0] quiet;
  logic                   start_allowed;

  nhe_sync #(
    .WIDTH (5)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({rst_ch_raw_n, rst_bd_raw_n}),
    .q     ({channel_running, bd_running})
  );

  // Start hold-off
  // START is refused for HOLD_OFF clk_cfg cycles after the synchronizers
  // show the last reset released, so a job never starts while a switch is
  // still moving back. With the synchronizer delay a START is refused for
  // at least 32 clk_bd cycles after the release and accepted from 36 on.
  always_ff @(posedge clk) begin
    if (!bd_running || !(&channel_running)) begin
      quiet <= '0;
    end else if (quiet != QUIET_WIDTH'(HOLD_OFF)) begin
      quiet <= quiet + 1'b1;
    end
  end

  assign start_allowed = (quiet == QUIET_WIDTH'(HOLD_OFF));

  // ==========================================================================
  // Write channel
  // ==========================================================================
  logic        address_held;
  logic [11:0] write_address;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        response_valid;
  logic [1:0]  response;
  logic        write_go;
  logic        write_error;
  logic        busy;
  logic        start_request;
  logic        start_error;
  logic        done;
  logic        aborted;
  logic        irq_enable;
  logic        job_open;
  logic        bd_lost;

  assign busy = job_open | job_active | run;

  assign cfg_awready = rst_n & ~address_held & ~response_valid;
  assign cfg_wready  = rst_n & ~data_held & ~response_valid;
  assign cfg_bvalid  = rst_n & response_valid;
  assign cfg_bresp   = response;

  assign write_go      = address_held & data_held & ~response_valid;
  assign start_request = (write_address == ADDR_CTRL) & write_data[0];
  assign start_error   = busy | ~start_allowed;

  // Write response rules
  always_comb begin
    write_error = 1'b0;
    if (write_strobe != 4'hF) begin
      write_error = 1'b1;
    end else begin
      case (write_address)
        ADDR_CTRL:       write_error = start_request & start_error;
        ADDR_STATUS:     write_error = 1'b0;
        ADDR_HASH_MULT,
        ADDR_KEY_COUNT,
        ADDR_JOB_CFG:    write_error = busy;
        ADDR_IRQ_ENABLE: write_error = 1'b0;
        default:         write_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      response_valid <= 1'b0;
      response       <= RESP_OKAY;
    end else begin
      if (cfg_awvalid && cfg_awready) begin
        address_held <= 1'b1;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_held <= 1'b1;
      end
      if (write_go) begin
        address_held   <= 1'b0;
        data_held      <= 1'b0;
        response_valid <= 1'b1;
        response       <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (cfg_bvalid && cfg_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_awvalid && cfg_awready) begin
      write_address <= cfg_awaddr;
    end
    if (cfg_wvalid && cfg_wready) begin
      write_data   <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_mult  <= '0;
      key_count  <= '0;
      home       <= '0;
      bin_sel    <= 1'b0;
      irq_enable <= 1'b0;
    end else if (write_go && !write_error) begin
      case (write_address)
        ADDR_HASH_MULT:  hash_mult  <= write_data;
        ADDR_KEY_COUNT:  key_count  <= write_data;
        ADDR_JOB_CFG: begin
          home    <= write_data[1:0];
          bin_sel <= write_data[8];
        end
        ADDR_IRQ_ENABLE: irq_enable <= write_data[0];
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Job handshake
  // ==========================================================================
  // run asks the clk_bd domain for a job and falls once that domain shows
  // the job active. job_open keeps the job known here until DONE, so that a
  // reset of the clk_bd domain during the job still ends it as aborted,
  // whether the reset is seen or only the job's disappearance.
  // finish_ack is the four-phase reply to job_finished.
  // The abort is reported only once the clk_bd domain has run for
  // BD_SETTLE cycles after the loss, so that DONE never rises while that
  // domain is still in reset.
  localparam int BD_SETTLE = 3;

  logic       start_accepted;
  logic       finish_seen;
  logic       job_vanished;
  logic       bd_abort_done;
  logic [1:0] bd_settle;

  assign start_accepted = write_go & ~write_error & start_request;
  assign finish_seen    = job_finished & ~finish_ack;
  assign job_vanished   = job_open & ~run & ~job_active & ~finish_ack;
  assign bd_abort_done  = bd_lost & (bd_settle == 2'(BD_SETTLE));

  always_ff @(posedge clk) begin
    if (!rst_n || !bd_lost || !bd_running) begin
      bd_settle <= '0;
    end else if (bd_settle != 2'(BD_SETTLE)) begin
      bd_settle <= bd_settle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run        <= 1'b0;
      job_open   <= 1'b0;
      bd_lost    <= 1'b0;
      finish_ack <= 1'b0;
    end else begin
      if (start_accepted) begin
        run <= 1'b1;
      end else if (job_active || !bd_running) begin
        run <= 1'b0;
      end

      if (start_accepted || (job_active && !job_finished)) begin
        job_open <= 1'b1;
      end else if (finish_seen || bd_abort_done) begin
        job_open <= 1'b0;
      end

      if (bd_abort_done) begin
        bd_lost <= 1'b0;
      end else if (job_open && (!bd_running || job_vanished)) begin
        bd_lost <= 1'b1;
      end

      if (finish_seen) begin
        finish_ack <= 1'b1;
      end else if (!job_finished) begin
        finish_ack <= 1'b0;
      end
    end
  end

  // Status flags
  logic clear_done;
  logic clear_aborted;

  assign clear_done    = write_go & ~write_error & (write_address == ADDR_STATUS) & write_data[1];
  assign clear_aborted = write_go & ~write_error & (write_address == ADDR_STATUS) & write_data[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done    <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (finish_seen || bd_abort_done) begin
        done <= 1'b1;
      end else if (start_accepted || clear_done) begin
        done <= 1'b0;
      end

      if ((finish_seen && job_aborted) || bd_abort_done) begin
        aborted <= 1'b1;
      end else if (start_accepted || clear_aborted) begin
        aborted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= done & irq_enable;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  logic        read_valid;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic [31:0] status_word;

  assign status_word = {4'b0, status_switch_done, status_overrun, status_lost,
                        4'b0, status_ready, aborted, done, busy};

  assign cfg_arready = rst_n & ~read_valid;
  assign cfg_rvalid  = rst_n & read_valid;
  assign cfg_rdata   = read_data;
  assign cfg_rresp   = read_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_data     <= '0;
      read_response <= RESP_OKAY;
    end else if (cfg_arvalid && cfg_arready) begin
      read_valid    <= 1'b1;
      read_response <= RESP_OKAY;
      case (cfg_araddr)
        ADDR_CTRL:       read_data <= '0;
        ADDR_STATUS:     read_data <= status_word;
        ADDR_HASH_MULT:  read_data <= hash_mult;
        ADDR_KEY_COUNT:  read_data <= key_count;
        ADDR_JOB_CFG:    read_data <= {23'b0, bin_sel, 6'b0, home};
        ADDR_IRQ_ENABLE: read_data <= {31'b0, irq_enable};
        ADDR_ID:         read_data <= {ID_CODE, 8'(KEY_LANES), ID_VERSION};
        default: begin
          read_data     <= '0;
          read_response <= RESP_SLVERR;
        end
      endcase
    end else if (cfg_rready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
