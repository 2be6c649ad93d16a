// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  // Every chain must be shorter than the window, which sets the flush, the
  // gap after the walking one and the random word.
  localparam int WINDOW = 4096;
  localparam int CYCLES = 4 * WINDOW + 1;
  localparam int PULSE  = WINDOW;
  localparam int RANDOM = 2 * WINDOW + 1;

  // ==========================================================================
  // Clock and scan ports
  // ==========================================================================
  logic              scan_clk = 1'b0;
  logic              scan_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    forever begin
      #5.0;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  // Functional clocks stay low and resets inactive, so scan_clk through the
  // test multiplexers is the only clock that moves.
`ifdef SCAN_LEVEL_TOP
  nhe_top dut (
    .dfi0_rddata_p0       ('0),
    .dfi0_rddata_valid_p0 (1'b0),
    .dfi0_rddata_key_p0   (1'b0),
    .dfi0_rddata_p1       ('0),
    .dfi0_rddata_valid_p1 (1'b0),
    .dfi0_rddata_key_p1   (1'b0),
    .cmd0_valid           (),
    .cmd0_ready           (1'b0),
    .cmd0_write           (),
    .cmd0_addr            (),
    .cmd0_data            (),
    .ck_ch0               (1'b0),
    .rst_ch0_n            (1'b1),
    .dfi1_rddata_p0       ('0),
    .dfi1_rddata_valid_p0 (1'b0),
    .dfi1_rddata_key_p0   (1'b0),
    .dfi1_rddata_p1       ('0),
    .dfi1_rddata_valid_p1 (1'b0),
    .dfi1_rddata_key_p1   (1'b0),
    .cmd1_valid           (),
    .cmd1_ready           (1'b0),
    .cmd1_write           (),
    .cmd1_addr            (),
    .cmd1_data            (),
    .ck_ch1               (1'b0),
    .rst_ch1_n            (1'b1),
    .dfi2_rddata_p0       ('0),
    .dfi2_rddata_valid_p0 (1'b0),
    .dfi2_rddata_key_p0   (1'b0),
    .dfi2_rddata_p1       ('0),
    .dfi2_rddata_valid_p1 (1'b0),
    .dfi2_rddata_key_p1   (1'b0),
    .cmd2_valid           (),
    .cmd2_ready           (1'b0),
    .cmd2_write           (),
    .cmd2_addr            (),
    .cmd2_data            (),
    .ck_ch2               (1'b0),
    .rst_ch2_n            (1'b1),
    .dfi3_rddata_p0       ('0),
    .dfi3_rddata_valid_p0 (1'b0),
    .dfi3_rddata_key_p0   (1'b0),
    .dfi3_rddata_p1       ('0),
    .dfi3_rddata_valid_p1 (1'b0),
    .dfi3_rddata_key_p1   (1'b0),
    .cmd3_valid           (),
    .cmd3_ready           (1'b0),
    .cmd3_write           (),
    .cmd3_addr            (),
    .cmd3_data            (),
    .ck_ch3               (1'b0),
    .rst_ch3_n            (1'b1),
    .cfg_awvalid          (1'b0),
    .cfg_awready          (),
    .cfg_awaddr           ('0),
    .cfg_wvalid           (1'b0),
    .cfg_wready           (),
    .cfg_wdata            ('0),
    .cfg_wstrb            ('0),
    .cfg_bvalid           (),
    .cfg_bready           (1'b0),
    .cfg_bresp            (),
    .cfg_arvalid          (1'b0),
    .cfg_arready          (),
    .cfg_araddr           ('0),
    .cfg_rvalid           (),
    .cfg_rready           (1'b0),
    .cfg_rdata            (),
    .cfg_rresp            (),
    .cfg_irq              (),
    .clk_bd               (1'b0),
    .rst_bd_n             (1'b1),
    .clk_cfg              (1'b0),
    .rst_cfg_n            (1'b1),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );
`else
  nhe_part dut (
    .ck_ch               (1'b0),
    .clk_bd              (1'b0),
    .scan_clk            (scan_clk),
    .rst_ch_n            (1'b1),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .dfi_rddata_p0       ('0),
    .dfi_rddata_valid_p0 (1'b0),
    .dfi_rddata_key_p0   (1'b0),
    .dfi_rddata_p1       ('0),
    .dfi_rddata_valid_p1 (1'b0),
    .dfi_rddata_key_p1   (1'b0),
    .cmd_valid           (),
    .cmd_ready           (1'b0),
    .cmd_write           (),
    .cmd_addr            (),
    .cmd_data            (),
    .mg_valid            (),
    .mg_ready            (1'b0),
    .mg_data             (),
    .wb_valid            (1'b0),
    .wb_ready            (),
    .wb_data             ('0),
    .ctl_bin_sel         (1'b0),
    .ctl_start           (1'b0),
    .ctl_abort           (1'b0),
    .ctl_home            (1'b0),
    .ctl_hash_mult       ('0),
    .ctl_key_count       ('0),
    .sts_switch_done     (),
    .sts_ready           (),
    .sts_done            (),
    .sts_lost            (),
    .sts_overrun         ()
  );
`endif

  // ==========================================================================
  // Stimulus and response
  // ==========================================================================
  // Cycle t drives stimulus[t] before the rising edge t and samples
  // response[t] after it, so a chain of L flops gives
  // response[t] = stimulus[t - L + 1], inverted where the chain inverts.
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];

  function automatic logic [CHAINS-1:0] pattern(int cycle);
    logic [CHAINS-1:0] bits;
    if (cycle == PULSE) begin
      return '1;
    end
    if (cycle >= RANDOM && cycle < RANDOM + WINDOW) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom);
      end
      return bits;
    end
    return '0;
  endfunction

  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      stimulus[cycle] = pattern(cycle);
      scan_in = stimulus[cycle];
      @(posedge scan_clk);
      @(negedge scan_clk);
      response[cycle] = scan_out;
    end
  endtask

  // ==========================================================================
  // Chain verdicts
  // ==========================================================================
  // The walking one gives the length and the inversion, and the whole record
  // after the flush must then match the stimulus at that delay.
  function automatic int judge(int chain);
    int    expected_length;
    int    expected_invert;
    int    length;
    logic  invert;
    logic  baseline;
    logic  expected;
    int    mismatches;
    int    unknowns;
    string verdict;

    if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length)) begin
      expected_length = -1;
    end
    if (!$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert)) begin
      expected_invert = -1;
    end

    baseline = response[PULSE][chain];
    length = -1;
    for (int cycle = PULSE; cycle < PULSE + WINDOW; cycle++) begin
      if (response[cycle][chain] !== baseline) begin
        length = cycle - PULSE + 1;
        break;
      end
    end

    // Unknowns are counted after the flush only. Before it the chain still
    // holds its power-up state.
    mismatches = 0;
    unknowns = 0;
    invert = baseline;
    for (int cycle = PULSE - 1; cycle < CYCLES; cycle++) begin
      if ($isunknown(response[cycle][chain])) begin
        unknowns++;
      end else if (length > 0) begin
        expected = stimulus[cycle - length + 1][chain] ^ invert;
        if (response[cycle][chain] !== expected) begin
          mismatches++;
        end
      end
    end

    if (length < 0 || $isunknown(baseline)) begin
      verdict = "FAIL no pulse";
    end else if (expected_length < 0 || expected_invert < 0) begin
      verdict = "FAIL no netlist length";
    end else if (length != expected_length) begin
      verdict = "FAIL length";
    end else if (int'(invert) != expected_invert) begin
      verdict = "FAIL inversion";
    end else if (mismatches > 0 || unknowns > 0) begin
      verdict = "FAIL data";
    end else begin
      verdict = "PASS";
    end
    $display("chain scan_in[%0d]  length %5d  netlist %5d  inversion %b  netlist %0d  mismatches %0d  unknown %0d  %s",
             chain, length, expected_length, invert, expected_invert, mismatches, unknowns, verdict);
    return verdict == "PASS";
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int unsigned seed;
    int          passed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    @(negedge scan_clk);

    shift();

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed += judge(chain);
    end
    if (passed == CHAINS) begin
      $display("SCAN PASS: %0d of %0d chains", passed, CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains pass", passed, CHAINS);
    end
    $finish;
  end

endmodule
