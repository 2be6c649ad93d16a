// ============================================================================
// top_smoke_tb.sv
// Top smoke testbench with stand-in partitions
// ============================================================================

`timescale 1ns / 1ps

module top_smoke_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic       clk_bd    = 1'b0;
  logic       clk_cfg   = 1'b0;
  logic       scan_clk  = 1'b0;
  logic       rst_bd_n  = 1'b0;
  logic       rst_cfg_n = 1'b0;
  logic [3:0] ck_ch     = '0;
  logic [3:0] rst_ch_n  = '0;

  always #0.5 clk_bd = ~clk_bd;
  always #1.0 clk_cfg = ~clk_cfg;
  always #5.0 scan_clk = ~scan_clk;

  // Channel clocks of 667 ps in phases of 333 and 334 ps, each with its own offset
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel_clock
    initial begin
      #(0.1 + 0.13 * channel);
      forever begin
        #0.333 ck_ch[channel] = 1'b1;
        #0.334 ck_ch[channel] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        awvalid = 1'b0;
  logic        wvalid  = 1'b0;
  logic        bready  = 1'b0;
  logic        arvalid = 1'b0;
  logic        rready  = 1'b0;
  logic [11:0] awaddr  = '0;
  logic [11:0] araddr  = '0;
  logic [31:0] wdata   = '0;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        arready;
  logic        rvalid;
  logic        irq;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic [19:0] scan_out;

  nhe_top dut (
    .dfi0_rddata_p0 ('0), .dfi0_rddata_valid_p0 (1'b0), .dfi0_rddata_key_p0 (1'b0),
    .dfi0_rddata_p1 ('0), .dfi0_rddata_valid_p1 (1'b0), .dfi0_rddata_key_p1 (1'b0),
    .cmd0_valid (), .cmd0_ready (1'b1), .cmd0_write (), .cmd0_addr (), .cmd0_data (),
    .ck_ch0 (ck_ch[0]), .rst_ch0_n (rst_ch_n[0]),
    .dfi1_rddata_p0 ('0), .dfi1_rddata_valid_p0 (1'b0), .dfi1_rddata_key_p0 (1'b0),
    .dfi1_rddata_p1 ('0), .dfi1_rddata_valid_p1 (1'b0), .dfi1_rddata_key_p1 (1'b0),
    .cmd1_valid (), .cmd1_ready (1'b1), .cmd1_write (), .cmd1_addr (), .cmd1_data (),
    .ck_ch1 (ck_ch[1]), .rst_ch1_n (rst_ch_n[1]),
    .dfi2_rddata_p0 ('0), .dfi2_rddata_valid_p0 (1'b0), .dfi2_rddata_key_p0 (1'b0),
    .dfi2_rddata_p1 ('0), .dfi2_rddata_valid_p1 (1'b0), .dfi2_rddata_key_p1 (1'b0),
    .cmd2_valid (), .cmd2_ready (1'b1), .cmd2_write (), .cmd2_addr (), .cmd2_data (),
    .ck_ch2 (ck_ch[2]), .rst_ch2_n (rst_ch_n[2]),
    .dfi3_rddata_p0 ('0), .dfi3_rddata_valid_p0 (1'b0), .dfi3_rddata_key_p0 (1'b0),
    .dfi3_rddata_p1 ('0), .dfi3_rddata_valid_p1 (1'b0), .dfi3_rddata_key_p1 (1'b0),
    .cmd3_valid (), .cmd3_ready (1'b1), .cmd3_write (), .cmd3_addr (), .cmd3_data (),
    .ck_ch3 (ck_ch[3]), .rst_ch3_n (rst_ch_n[3]),
    .cfg_awvalid (awvalid), .cfg_awready (awready), .cfg_awaddr (awaddr),
    .cfg_wvalid (wvalid), .cfg_wready (wready), .cfg_wdata (wdata), .cfg_wstrb (4'hF),
    .cfg_bvalid (bvalid), .cfg_bready (bready), .cfg_bresp (bresp),
    .cfg_arvalid (arvalid), .cfg_arready (arready), .cfg_araddr (araddr),
    .cfg_rvalid (rvalid), .cfg_rready (rready), .cfg_rdata (rdata), .cfg_rresp (rresp),
    .cfg_irq (irq),
    .clk_bd (clk_bd), .rst_bd_n (rst_bd_n), .clk_cfg (clk_cfg), .rst_cfg_n (rst_cfg_n),
    .scan_clk (scan_clk), .scan_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================
  int          errors = 0;
  int          seed;
  int unsigned seed_state;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    @(negedge clk_cfg);
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    while (!(awready && wready)) @(negedge clk_cfg);
    @(negedge clk_cfg);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    while (!bvalid) @(negedge clk_cfg);
    if (bresp !== expected) begin
      errors++;
      $display("ERROR write of %h got response %b", address, bresp);
    end
    @(negedge clk_cfg);
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    arvalid = 1'b1;
    araddr  = address;
    while (!arready) @(negedge clk_cfg);
    @(negedge clk_cfg);
    arvalid = 1'b0;
    rready  = 1'b1;
    while (!rvalid) @(negedge clk_cfg);
    data = rdata;
    @(negedge clk_cfg);
    rready = 1'b0;
  endtask

  task automatic wait_done(output logic [31:0] status);
    for (int poll = 0; poll < 20000; poll++) begin
      read_register(12'h004, status);
      if (status[1]) begin
        return;
      end
    end
    errors++;
    $display("ERROR no DONE, STATUS %h", status);
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================
  typedef enum int {
    NONE,
    CHANNEL_RESET,
    BASE_RESET,
    CONFIG_RESET,
    HOME_RESET
  } disturb_t;

  task automatic run_job(input int home, input int bin_sel, input disturb_t disturb);
    logic [31:0] status;
    realtime     delay;
    delay = 150.0 + $urandom_range(0, 250);
    write_register(12'h008, 32'h9E37_79B1, 2'b00);
    write_register(12'h00C, 32'd1000, 2'b00);
    write_register(12'h010, (bin_sel << 8) | home, 2'b00);
    write_register(12'h014, 32'd1, 2'b00);
    write_register(12'h000, 32'd1, 2'b00);
    case (disturb)
      CHANNEL_RESET: begin
        #(delay) rst_ch_n[1] = 1'b0;
        #40 rst_ch_n[1] = 1'b1;
      end
      BASE_RESET: begin
        #(delay) rst_bd_n = 1'b0;
        #40 rst_bd_n = 1'b1;
      end
      CONFIG_RESET: begin
        #10 rst_cfg_n = 1'b0;
        #40 rst_cfg_n = 1'b1;
        #20;
      end
      HOME_RESET: begin
        #(delay) rst_ch_n[home] = 1'b0;
        #40 rst_ch_n[home] = 1'b1;
      end
      default: begin
      end
    endcase
    wait_done(status);
    $display("%0.1f job home %0d bin %0d disturb %s after %0.0f ns: STATUS %h irq %b",
             $realtime, home, bin_sel, disturb.name(), delay, status, irq);
    if (status[2] != (disturb == CHANNEL_RESET || disturb == BASE_RESET || disturb == HOME_RESET)) begin
      errors++;
      $display("ERROR ABORTED is %b", status[2]);
    end
    if (status[0]) begin
      errors++;
      $display("ERROR BUSY set with DONE");
    end
    write_register(12'h004, 32'h6, 2'b00);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    #30;
    rst_bd_n  = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ch_n  = 4'hF;
    #80;
    run_job(2, 0, NONE);
    run_job(0, 1, NONE);
    run_job(1, 1, NONE);
    run_job(3, 1, CHANNEL_RESET);
    #100;
    run_job(3, 0, NONE);
    run_job(1, 0, BASE_RESET);
    #100;
    run_job(2, 1, NONE);
    run_job(0, 1, CONFIG_RESET);
    run_job(0, 0, HOME_RESET);
    #100;
    run_job(3, 1, NONE);
    run_job(1, 0, NONE);
    if (errors == 0) begin
      $display("PASS top_smoke_tb seed %0d", seed);
    end else begin
      $display("FAIL top_smoke_tb seed %0d (%0d errors)", seed, errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL top_smoke_tb: watchdog");
    $finish;
  end

endmodule
