// ============================================================================
// nhe_xcheck_tb.sv
// Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module nhe_xcheck_tb;

  // Minimum reset lengths: 20 clk_bd cycles for rst_ch{n}_n and rst_bd_n,
  // 4 clk_cfg cycles for rst_cfg_n. START opens 32 clk_bd cycles after a
  // release.
  localparam realtime RESET_BD  = 20.0;
  localparam realtime RESET_CFG = 8.0;
  localparam int      HOLD_OFF  = 40;

  // Longest chain of the netlists plus a margin, so that every scan flop
  // holds shifted data before scan_out is checked.
  localparam int SCAN_FLUSH = 2300;
  localparam int SCAN_CHECK = 64;

  localparam int KEY_COUNT  = 64;
  localparam int REPORT_MAX = 20;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Edges fall on even picoseconds and inputs move at falling edges. The
  // channel clocks start at different phases.
  logic [3:0] ck_ch    = 4'h0;
  logic       clk_bd   = 1'b0;
  logic       clk_cfg  = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_run = 1'b0;

  localparam realtime CK_PHASE [4] = '{0.000, 0.122, 0.250, 0.416};

  for (genvar n = 0; n < 4; n++) begin : gen_ck
    initial begin
      #(CK_PHASE[n]);
      forever begin
        #0.334;
        ck_ch[n] = 1'b1;
        #0.334;
        ck_ch[n] = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      #0.5;
      clk_bd = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.5;
      clk_bd = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = scan_run;
      #5.0;
      scan_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic [3:0]   rst_ch_n;
  logic         rst_bd_n;
  logic         rst_cfg_n;
  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic [127:0] dfi_rddata [8];
  logic         dfi_valid  [8];
  logic         dfi_key    [8];
  logic         cmd_valid  [4];
  logic         cmd_ready  [4];
  logic         cmd_write  [4];
  logic [10:0]  cmd_addr   [4];
  logic [63:0]  cmd_data   [4];

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  // ==========================================================================
  // Design
  // ==========================================================================
  nhe_top dut (
    .dfi0_rddata_p0       (dfi_rddata[0]),
    .dfi0_rddata_valid_p0 (dfi_valid[0]),
    .dfi0_rddata_key_p0   (dfi_key[0]),
    .dfi0_rddata_p1       (dfi_rddata[1]),
    .dfi0_rddata_valid_p1 (dfi_valid[1]),
    .dfi0_rddata_key_p1   (dfi_key[1]),
    .dfi1_rddata_p0       (dfi_rddata[2]),
    .dfi1_rddata_valid_p0 (dfi_valid[2]),
    .dfi1_rddata_key_p0   (dfi_key[2]),
    .dfi1_rddata_p1       (dfi_rddata[3]),
    .dfi1_rddata_valid_p1 (dfi_valid[3]),
    .dfi1_rddata_key_p1   (dfi_key[3]),
    .dfi2_rddata_p0       (dfi_rddata[4]),
    .dfi2_rddata_valid_p0 (dfi_valid[4]),
    .dfi2_rddata_key_p0   (dfi_key[4]),
    .dfi2_rddata_p1       (dfi_rddata[5]),
    .dfi2_rddata_valid_p1 (dfi_valid[5]),
    .dfi2_rddata_key_p1   (dfi_key[5]),
    .dfi3_rddata_p0       (dfi_rddata[6]),
    .dfi3_rddata_valid_p0 (dfi_valid[6]),
    .dfi3_rddata_key_p0   (dfi_key[6]),
    .dfi3_rddata_p1       (dfi_rddata[7]),
    .dfi3_rddata_valid_p1 (dfi_valid[7]),
    .dfi3_rddata_key_p1   (dfi_key[7]),
    .cmd0_valid           (cmd_valid[0]),
    .cmd0_ready           (cmd_ready[0]),
    .cmd0_write           (cmd_write[0]),
    .cmd0_addr            (cmd_addr[0]),
    .cmd0_data            (cmd_data[0]),
    .cmd1_valid           (cmd_valid[1]),
    .cmd1_ready           (cmd_ready[1]),
    .cmd1_write           (cmd_write[1]),
    .cmd1_addr            (cmd_addr[1]),
    .cmd1_data            (cmd_data[1]),
    .cmd2_valid           (cmd_valid[2]),
    .cmd2_ready           (cmd_ready[2]),
    .cmd2_write           (cmd_write[2]),
    .cmd2_addr            (cmd_addr[2]),
    .cmd2_data            (cmd_data[2]),
    .cmd3_valid           (cmd_valid[3]),
    .cmd3_ready           (cmd_ready[3]),
    .cmd3_write           (cmd_write[3]),
    .cmd3_addr            (cmd_addr[3]),
    .cmd3_data            (cmd_data[3]),
    .ck_ch0               (ck_ch[0]),
    .rst_ch0_n            (rst_ch_n[0]),
    .ck_ch1               (ck_ch[1]),
    .rst_ch1_n            (rst_ch_n[1]),
    .ck_ch2               (ck_ch[2]),
    .rst_ch2_n            (rst_ch_n[2]),
    .ck_ch3               (ck_ch[3]),
    .rst_ch3_n            (rst_ch_n[3]),
    .cfg_awvalid          (cfg_awvalid),
    .cfg_awready          (cfg_awready),
    .cfg_awaddr           (cfg_awaddr),
    .cfg_wvalid           (cfg_wvalid),
    .cfg_wready           (cfg_wready),
    .cfg_wdata            (cfg_wdata),
    .cfg_wstrb            (cfg_wstrb),
    .cfg_bvalid           (cfg_bvalid),
    .cfg_bready           (cfg_bready),
    .cfg_bresp            (cfg_bresp),
    .cfg_arvalid          (cfg_arvalid),
    .cfg_arready          (cfg_arready),
    .cfg_araddr           (cfg_araddr),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rready           (cfg_rready),
    .cfg_rdata            (cfg_rdata),
    .cfg_rresp            (cfg_rresp),
    .cfg_irq              (cfg_irq),
    .clk_bd               (clk_bd),
    .rst_bd_n             (rst_bd_n),
    .clk_cfg              (clk_cfg),
    .rst_cfg_n            (rst_cfg_n),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Unknown checks
  // ==========================================================================
  // A domain's outputs are checked from the first release of its reset
  // outside scan, through later resets, until scan mode is entered again.
  int    errors;
  int    samples_cfg;
  int    samples_channel;
  int    samples_scan;
  int    samples_command;
  string phase;
  bit    armed_cfg;
  bit    armed_channel [4];
  bit    armed_scan;

  task automatic unknown(string name, logic [63:0] value);
    errors++;
    if (errors <= REPORT_MAX) begin
      $display("%t  X on %s (%h) in phase %s", $realtime, name, value, phase);
    end
  endtask

  always @(posedge rst_cfg_n) begin
    if (!scan_mode) armed_cfg = 1'b1;
  end

  always @(posedge scan_mode) begin
    armed_cfg = 1'b0;
    for (int n = 0; n < 4; n++) armed_channel[n] = 1'b0;
  end

  always @(negedge clk_cfg) begin
    if (armed_cfg) begin
      samples_cfg++;
      if ($isunknown({cfg_awready, cfg_wready, cfg_arready})) unknown("cfg_*ready", {cfg_awready, cfg_wready, cfg_arready});
      if ($isunknown(cfg_bvalid)) unknown("cfg_bvalid", cfg_bvalid);
      if ($isunknown(cfg_rvalid)) unknown("cfg_rvalid", cfg_rvalid);
      if ($isunknown(cfg_irq)) unknown("cfg_irq", cfg_irq);
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) unknown("cfg_bresp", cfg_bresp);
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp)) unknown("cfg_rresp", cfg_rresp);
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rdata)) unknown("cfg_rdata", cfg_rdata);
    end
  end

  // Channel n: the top's command port and the partition's own status and
  // stream handshakes, sampled at both of the partition's clocks.
  `define XCHECK_CHANNEL(N, PART) \
    always @(posedge rst_ch_n[N] or posedge rst_bd_n) begin \
      if (!scan_mode && rst_ch_n[N] === 1'b1 && rst_bd_n === 1'b1) armed_channel[N] = 1'b1; \
    end \
    always @(negedge ck_ch[N] or negedge clk_bd) begin \
      if (armed_channel[N]) begin \
        samples_channel++; \
        if ($isunknown(cmd_valid[N])) unknown($sformatf("cmd%0d_valid", N), cmd_valid[N]); \
        if (cmd_valid[N] === 1'b1) samples_command++; \
        if (cmd_valid[N] === 1'b1 && $isunknown({cmd_write[N], cmd_addr[N]})) unknown($sformatf("cmd%0d_write/addr", N), {cmd_write[N], cmd_addr[N]}); \
        if (cmd_valid[N] === 1'b1 && $isunknown(cmd_data[N])) unknown($sformatf("cmd%0d_data", N), cmd_data[N]); \
        if ($isunknown({PART.sts_switch_done, PART.sts_ready, PART.sts_done})) unknown($sformatf("u_part%0d.sts_switch_done/ready/done", N), {PART.sts_switch_done, PART.sts_ready, PART.sts_done}); \
        if ($isunknown({PART.sts_lost, PART.sts_overrun})) unknown($sformatf("u_part%0d.sts_lost/overrun", N), {PART.sts_lost, PART.sts_overrun}); \
        if ($isunknown({PART.mg_valid, PART.wb_ready})) unknown($sformatf("u_part%0d.mg_valid/wb_ready", N), {PART.mg_valid, PART.wb_ready}); \
        if (PART.mg_valid === 1'b1 && $isunknown(PART.mg_data)) unknown($sformatf("u_part%0d.mg_data", N), PART.mg_data); \
      end \
    end

  `XCHECK_CHANNEL(0, dut.u_part0)
  `XCHECK_CHANNEL(1, dut.u_part1)
  `XCHECK_CHANNEL(2, dut.u_part2)
  `XCHECK_CHANNEL(3, dut.u_part3)

  always @(negedge scan_clk) begin
    if (armed_scan) begin
      samples_scan++;
      if ($isunknown(scan_out)) unknown("scan_out", scan_out);
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================
  int unsigned timeout_cycles;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    timeout_cycles = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (cfg_awready === 1'b1) address_done = 1'b1;
      if (cfg_wready === 1'b1) data_done = 1'b1;
      @(negedge clk_cfg);
      if (address_done) cfg_awvalid = 1'b0;
      if (data_done) cfg_wvalid = 1'b0;
      if (++timeout_cycles > 400) $fatal(1, "XCHECK FAIL: no write handshake at %03h", address);
    end
    timeout_cycles = 0;
    do begin
      @(posedge clk_cfg);
      if (++timeout_cycles > 400) $fatal(1, "XCHECK FAIL: no write response at %03h", address);
    end while (cfg_bvalid !== 1'b1);
    response = cfg_bresp;
    @(negedge clk_cfg);
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    cfg_rready = 1'b1;
    timeout_cycles = 0;
    do begin
      @(posedge clk_cfg);
      if (++timeout_cycles > 400) $fatal(1, "XCHECK FAIL: no read handshake at %03h", address);
    end while (cfg_arready !== 1'b1);
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;
    timeout_cycles = 0;
    while (cfg_rvalid !== 1'b1) begin
      @(posedge clk_cfg);
      #0.001;
      if (++timeout_cycles > 400) $fatal(1, "XCHECK FAIL: no read data at %03h", address);
    end
    data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_rready = 1'b0;
  endtask

  // ==========================================================================
  // Key streams
  // ==========================================================================
  // Each pseudo-channel sends KEY_COUNT keys, four a beat, on its channel's
  // falling edges (clk_bd in the reduced bin), while streams_on is set.
  bit streams_on;
  bit full_bin;
  int beats_sent [8];

  for (genvar pc = 0; pc < 8; pc++) begin : gen_stream
    initial begin
      dfi_rddata[pc] = '0;
      dfi_valid[pc] = 1'b0;
      dfi_key[pc] = 1'b0;
      beats_sent[pc] = 0;
      forever begin
        if (full_bin) @(negedge ck_ch[pc / 2]);
        else @(negedge clk_bd);
        if (streams_on && beats_sent[pc] < KEY_COUNT / 4 && rst_ch_n[pc / 2] && rst_bd_n) begin
          dfi_rddata[pc] = {$urandom, $urandom, $urandom, $urandom};
          dfi_valid[pc] = 1'b1;
          dfi_key[pc] = 1'b1;
          beats_sent[pc]++;
        end else begin
          dfi_valid[pc] = 1'b0;
          dfi_key[pc] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Job steps
  // ==========================================================================
  task automatic reset_all();
    @(negedge clk_bd);
    #0.001;
    rst_ch_n = 4'h0;
    rst_bd_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_CFG);
    rst_cfg_n = 1'b1;
    #(RESET_BD - RESET_CFG);
    rst_ch_n = 4'hF;
    rst_bd_n = 1'b1;
    repeat (HOLD_OFF) @(posedge clk_bd);
  endtask

  task automatic pulse_channel_reset(int n);
    #0.001;
    rst_ch_n[n] = 1'b0;
    #(RESET_BD);
    rst_ch_n[n] = 1'b1;
  endtask

  task automatic wait_status(int bit_index, int limit, output logic [31:0] status);
    for (int poll = 0; poll < limit; poll++) begin
      axi_read(12'h004, status);
      if ($isunknown(status)) begin
        unknown("STATUS read", status);
        return;
      end
      if (status[bit_index]) return;
    end
    $fatal(1, "XCHECK FAIL: STATUS bit %0d not set after %0d reads in phase %s (%h)", bit_index, limit, phase, status);
  endtask

  // mid_reset: channel reset in mid-stream, or -1 for none
  task automatic run_job(string name, bit bin, int mid_reset);
    logic [1:0]  response;
    logic [31:0] status;
    phase = name;
    full_bin = bin;
    for (int pc = 0; pc < 8; pc++) beats_sent[pc] = 0;
    axi_write(12'h008, 32'h9E37_79B1, response);
    axi_write(12'h00C, KEY_COUNT, response);
    axi_write(12'h010, {23'd0, bin, 6'd0, 2'(mid_reset < 0 ? 1 : 2)}, response);
    axi_write(12'h014, 32'd1, response);
    axi_write(12'h000, 32'd1, response);
    if (response !== 2'b00) $fatal(1, "XCHECK FAIL: START refused in phase %s (%b)", name, response);
    wait_status(3, 200, status);
    streams_on = 1'b1;
    if (mid_reset >= 0) begin
      while (beats_sent[2 * mid_reset] < KEY_COUNT / 8) @(posedge clk_bd);
      pulse_channel_reset(mid_reset);
    end
    wait_status(1, 2000, status);
    streams_on = 1'b0;
    $display("%t  %s STATUS %08h", $realtime, name, status);
    axi_write(12'h004, 32'h6, response);
    repeat (HOLD_OFF) @(posedge clk_bd);
  endtask

  task automatic scan_shift();
    phase = "scan_shift";
    @(negedge clk_bd);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_run = 1'b1;
    for (int cycle = 0; cycle < SCAN_FLUSH + SCAN_CHECK; cycle++) begin
      @(negedge scan_clk);
      scan_in = 20'($urandom);
      if (cycle == SCAN_FLUSH) armed_scan = 1'b1;
    end
    armed_scan = 1'b0;
    scan_run = 1'b0;
    #20.0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int unsigned seed;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    samples_cfg = 0;
    samples_channel = 0;
    samples_scan = 0;
    samples_command = 0;
    phase = "power_up";
    armed_cfg = 1'b0;
    armed_scan = 1'b0;
    for (int n = 0; n < 4; n++) armed_channel[n] = 1'b0;
    streams_on = 1'b0;
    full_bin = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_ch_n = 4'h0;
    rst_bd_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int n = 0; n < 4; n++) cmd_ready[n] = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;

    // Power-up: every register and SRAM word is unknown. The resets start
    // at time zero and last exactly their minimum.
    #(RESET_CFG);
    rst_cfg_n = 1'b1;
    #(RESET_BD - RESET_CFG);
    rst_ch_n = 4'hF;
    rst_bd_n = 1'b1;
    repeat (HOLD_OFF) @(posedge clk_bd);

    run_job("job_reduced", 1'b0, -1);
    run_job("job_full", 1'b1, -1);
    run_job("channel_reset", 1'b1, 1);
    run_job("after_reset", 1'b0, -1);
    scan_shift();
    phase = "after_scan";
    reset_all();
    run_job("job_after_scan", 1'b1, -1);

    // A group that was never sampled fails, since it was not checked.
    $display("samples: configuration port %0d, channels %0d (command fields %0d), scan_out %0d",
             samples_cfg, samples_channel, samples_command, samples_scan);
    if (errors == 0 && samples_cfg > 0 && samples_channel > 0 && samples_command > 0 && samples_scan > 0) begin
      $display("XCHECK PASS: no unknown control output");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $fatal(1, "XCHECK FAIL: watchdog at %t in phase %s", $realtime, phase);
  end

endmodule
