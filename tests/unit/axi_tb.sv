// ============================================================================
// axi_tb.sv
// Unit testbench for the AXI4-Lite register port
// ============================================================================

`timescale 1ns / 1ps

module axi_tb;

  import nhe_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk_cfg   = 1'b0;
  logic clk_bd    = 1'b0;
  logic rst_cfg_n;
  logic rst_bd_n;
  logic [3:0] rst_ch_n;
  logic cfg_rst_n;
  int   seed;
  int unsigned seed_state;

  always #1.0 clk_cfg = ~clk_cfg;
  always #0.5 clk_bd  = ~clk_bd;

  nhe_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .rst_n_out (cfg_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr  = '0;
  logic        rvalid;
  logic        rready  = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  logic        run;
  logic        finish_ack;
  logic [31:0] hash_mult;
  logic [31:0] key_count;
  logic [1:0]  home;
  logic        bin_sel;
  logic        job_active   = 1'b0;
  logic        job_finished = 1'b0;
  logic        job_aborted  = 1'b0;
  logic        status_ready = 1'b0;
  logic [7:0]  status_lost  = '0;
  logic [7:0]  status_overrun = '0;
  logic [3:0]  status_switch_done = '0;

  nhe_axi_lite dut (
    .clk                (clk_cfg),
    .rst_n              (cfg_rst_n),
    .cfg_awvalid        (awvalid),
    .cfg_awready        (awready),
    .cfg_awaddr         (awaddr),
    .cfg_wvalid         (wvalid),
    .cfg_wready         (wready),
    .cfg_wdata          (wdata),
    .cfg_wstrb          (wstrb),
    .cfg_bvalid         (bvalid),
    .cfg_bready         (bready),
    .cfg_bresp          (bresp),
    .cfg_arvalid        (arvalid),
    .cfg_arready        (arready),
    .cfg_araddr         (araddr),
    .cfg_rvalid         (rvalid),
    .cfg_rready         (rready),
    .cfg_rdata          (rdata),
    .cfg_rresp          (rresp),
    .cfg_irq            (irq),
    .rst_bd_raw_n       (rst_bd_n),
    .rst_ch_raw_n       (rst_ch_n),
    .run                (run),
    .finish_ack         (finish_ack),
    .hash_mult          (hash_mult),
    .key_count          (key_count),
    .home               (home),
    .bin_sel            (bin_sel),
    .job_active         (job_active),
    .job_finished       (job_finished),
    .job_aborted        (job_aborted),
    .status_ready       (status_ready),
    .status_lost        (status_lost),
    .status_overrun     (status_overrun),
    .status_switch_done (status_switch_done)
  );

  // ==========================================================================
  // clk_bd side model
  // ==========================================================================
  // Takes a request seen low since its reset, stays busy for job_length
  // cycles, then finishes with the aborted flag that the bench chose.
  int   job_length    = 50;
  logic abort_next    = 1'b0;
  logic armed         = 1'b0;
  int   job_counter   = 0;
  int   jobs_taken    = 0;

  always @(posedge clk_bd or negedge rst_bd_n) begin
    if (!rst_bd_n) begin
      armed        <= 1'b0;
      job_active   <= 1'b0;
      job_finished <= 1'b0;
      job_aborted  <= 1'b0;
      job_counter  <= 0;
    end else begin
      if (!run) begin
        armed <= 1'b1;
      end
      if (!job_active && armed && run && !finish_ack) begin
        armed       <= 1'b0;
        job_active  <= 1'b1;
        job_aborted <= 1'b0;
        job_counter <= job_length;
        jobs_taken  <= jobs_taken + 1;
      end else if (job_active && !job_finished) begin
        if (job_counter == 0) begin
          job_finished <= 1'b1;
          job_aborted  <= abort_next;
        end else begin
          job_counter <= job_counter - 1;
        end
      end else if (job_finished && finish_ack) begin
        job_finished <= 1'b0;
        job_active   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  task automatic expect_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s: %h, expected %h", what, actual, expected));
    end
  endtask

  // No transfer while the port is in reset
  always @(posedge clk_cfg) begin
    if (!cfg_rst_n && (awready || wready || arready || bvalid || rvalid)) begin
      fail("port handshake signal high during reset");
    end
  end

  // Request must not be left high while the clk_bd side is in reset
  int run_in_reset = 0;
  always @(posedge clk_cfg) begin
    if (!rst_bd_n && run) begin
      run_in_reset++;
    end else begin
      run_in_reset = 0;
    end
    if (run_in_reset > 4) begin
      fail("run held while the clk_bd side is in reset");
      run_in_reset = 0;
    end
  end

  // ==========================================================================
  // Bus tasks
  // ==========================================================================
  // The bench drives and samples at the falling edge, so that it never races
  // the port's own registers at the rising edge.
  realtime response_time;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write_response(address, data, strobe, response);
    checks++;
    if (response !== expected) begin
      fail($sformatf("write %h data %h strobe %h: response %b, expected %b",
                     address, data, strobe, response, expected));
    end
  endtask

  // The response time is the rising edge at which bvalid rose.
  task automatic axi_write_response(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, output logic [1:0] response);
    int order;
    order = $urandom_range(0, 2);
    @(negedge clk_cfg);
    fork
      begin
        if (order == 1) begin
          repeat ($urandom_range(1, 3)) @(negedge clk_cfg);
        end
        awvalid = 1'b1;
        awaddr  = address;
        while (!awready) @(negedge clk_cfg);
        @(negedge clk_cfg);
        awvalid = 1'b0;
      end
      begin
        if (order == 2) begin
          repeat ($urandom_range(1, 3)) @(negedge clk_cfg);
        end
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strobe;
        while (!wready) @(negedge clk_cfg);
        @(negedge clk_cfg);
        wvalid = 1'b0;
      end
    join
    while (!bvalid) @(negedge clk_cfg);
    response_time = $realtime - 1.0;
    repeat ($urandom_range(0, 2)) @(negedge clk_cfg);
    bready = 1'b1;
    response = bresp;
    @(negedge clk_cfg);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    @(negedge clk_cfg);
    arvalid = 1'b1;
    araddr  = address;
    while (!arready) @(negedge clk_cfg);
    @(negedge clk_cfg);
    arvalid = 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge clk_cfg);
    rready = 1'b1;
    while (!rvalid) @(negedge clk_cfg);
    data = rdata;
    response = rresp;
    @(negedge clk_cfg);
    rready = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    expect_equal($sformatf("read %h response", address), 32'(response), 32'(expected_response));
    expect_equal($sformatf("read %h data", address), data & mask, expected & mask);
  endtask

  function automatic logic [31:0] status_of(input logic busy, input logic done, input logic aborted);
    return {4'b0, status_switch_done, status_overrun, status_lost, 4'b0, status_ready,
            aborted, done, busy};
  endfunction

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  // Job registers hold their values whatever the bus did
  logic [31:0] hash_model;
  logic [31:0] key_model;
  logic [31:0] job_cfg_model;
  logic        irq_model;

  task automatic check_registers();
    read_check(12'h008, hash_model, '1, OKAY);
    read_check(12'h00C, key_model, '1, OKAY);
    read_check(12'h010, job_cfg_model, '1, OKAY);
    read_check(12'h014, {31'b0, irq_model}, '1, OKAY);
    expect_equal("hash_mult port", hash_mult, hash_model);
    expect_equal("key_count port", key_count, key_model);
    expect_equal("home port", 32'(home), 32'(job_cfg_model[1:0]));
    expect_equal("bin_sel port", 32'(bin_sel), 32'(job_cfg_model[8]));
  endtask

  task automatic reset_models();
    hash_model    = '0;
    key_model     = '0;
    job_cfg_model = '0;
    irq_model     = 1'b0;
  endtask

  task automatic write_job_registers();
    logic [31:0] value;
    value = $urandom();
    axi_write(12'h008, value, 4'hF, OKAY);
    hash_model = value;
    value = $urandom();
    axi_write(12'h00C, value, 4'hF, OKAY);
    key_model = value;
    value = $urandom();
    axi_write(12'h010, value, 4'hF, OKAY);
    job_cfg_model = value & 32'h0000_0103;
  endtask

  task automatic wait_done(input int limit);
    logic [31:0] data;
    logic [1:0]  response;
    for (int poll = 0; poll < limit; poll++) begin
      axi_read(12'h004, data, response);
      if (data[1]) begin
        return;
      end
    end
    fail("DONE never set");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int covered_slverr = 0;

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    reset_models();

    // Resets fall from unknown, so that asynchronous clears see an edge in
    // four-state simulation.
    #0.1;
    rst_bd_n  = 1'b0;
    rst_ch_n  = 4'h0;
    rst_cfg_n = 1'b0;
    #20.2;
    rst_bd_n  = 1'b1;
    rst_ch_n  = 4'hF;
    rst_cfg_n = 1'b1;

    // first cycle after reset: an access straight away
    @(posedge cfg_rst_n);
    read_check(12'h018, {16'h4E48, 8'(KEY_LANES), 8'h01}, '1, OKAY);

    // reset values and read-only fields
    check_registers();
    read_check(12'h000, 32'h0, '1, OKAY);
    read_check(12'h004, status_of(1'b0, 1'b0, 1'b0), '1, OKAY);
    status_lost = 8'hA5;
    status_overrun = 8'h3C;
    status_switch_done = 4'h9;
    status_ready = 1'b1;
    read_check(12'h004, status_of(1'b0, 1'b0, 1'b0), '1, OKAY);
    status_lost = 8'h00;
    status_overrun = 8'h00;
    status_switch_done = 4'hF;
    status_ready = 1'b0;

    // read and write of every register
    for (int round = 0; round < 20; round++) begin
      write_job_registers();
      data = $urandom();
      axi_write(12'h014, data, 4'hF, OKAY);
      irq_model = data[0];
      check_registers();
    end

    // error cases
    for (int round = 0; round < 40; round++) begin
      logic [11:0] address;
      logic [3:0]  strobe;
      address = 12'($urandom_range(0, 6) * 4);
      strobe = 4'($urandom_range(0, 14));
      axi_write(address, $urandom(), strobe, SLVERR);
      covered_slverr++;
      address = 12'($urandom_range(7, 1023) * 4);
      axi_write(address, $urandom(), 4'hF, SLVERR);
      read_check(address, 32'h0, '1, SLVERR);
      address = 12'($urandom_range(0, 1023) * 4 + $urandom_range(1, 3));
      axi_write(address, $urandom(), 4'hF, SLVERR);
      read_check(address, 32'h0, '1, SLVERR);
      covered_slverr += 4;
    end
    axi_write(12'h018, 32'h0, 4'hF, SLVERR);
    read_check(12'h018, {16'h4E48, 8'(KEY_LANES), 8'h01}, '1, OKAY);
    check_registers();

    // jobs: normal and aborted, with interrupts
    for (int job = 0; job < 12; job++) begin
      logic abort_this;
      write_job_registers();
      irq_model = 1'b1;
      axi_write(12'h014, 32'h1, 4'hF, OKAY);
      abort_this = job[0];
      abort_next = abort_this;
      job_length = $urandom_range(400, 800);
      axi_write(12'h000, 32'h1, 4'hF, OKAY);
      read_check(12'h004, 32'h1, 32'h7, OKAY);

      // busy: job registers locked, START refused
      axi_write(12'h008, $urandom(), 4'hF, SLVERR);
      axi_write(12'h00C, $urandom(), 4'hF, SLVERR);
      axi_write(12'h010, $urandom(), 4'hF, SLVERR);
      axi_write(12'h000, 32'h1, 4'hF, SLVERR);
      covered_slverr += 4;
      axi_write(12'h014, 32'h1, 4'hF, OKAY);
      check_registers();

      wait_done(200);
      read_check(12'h004, {29'b0, abort_this, 2'b10}, 32'h7, OKAY);
      wait_cfg(2);
      expect_equal("irq with DONE and enable", 32'(irq), 32'h1);
      axi_write(12'h004, 32'h6, 4'hF, OKAY);
      read_check(12'h004, 32'h0, 32'h7, OKAY);
      wait_cfg(2);
      expect_equal("irq after clear", 32'(irq), 32'h0);
    end
    if (jobs_taken != 12) begin
      fail($sformatf("clk_bd side took %0d jobs, expected 12", jobs_taken));
    end

    // START during each reset and its hold-off
    // Resets last their minimum length (20 clk_bd cycles). A START answered
    // within 32 clk_bd cycles of the release must get SLVERR, one answered
    // from 40 on must be accepted.
    abort_next = 1'b0;
    job_length = 30;
    for (int domain = 0; domain < 5; domain++) begin
      realtime released;
      logic [1:0] response;
      int refused;
      #0.3;
      if (domain == 4) begin
        rst_bd_n = 1'b0;
      end else begin
        rst_ch_n[domain] = 1'b0;
      end
      wait_cfg(3);
      axi_write(12'h000, 32'h1, 4'hF, SLVERR);
      covered_slverr++;
      wait_cfg(4);
      #0.3;
      rst_bd_n = 1'b1;
      rst_ch_n = 4'hF;
      released = $realtime;
      refused = 0;
      do begin
        axi_write_response(12'h000, 32'h1, 4'hF, response);
        checks++;
        if (response == OKAY && response_time - released < 32.0) begin
          fail($sformatf("START accepted %0.1f clk_bd cycles after a release", response_time - released));
        end
        if (response != OKAY && response_time - released >= 40.0) begin
          fail($sformatf("START refused %0.1f clk_bd cycles after a release", response_time - released));
        end
        if (response != OKAY) begin
          refused++;
        end
      end while (response != OKAY && $realtime - released < 80.0);
      if (refused == 0 || response != OKAY) begin
        fail($sformatf("hold-off not exercised: %0d refused, last response %b", refused, response));
      end
      covered_slverr += refused;
      wait_done(100);
      axi_write(12'h004, 32'h6, 4'hF, OKAY);
    end

    // rst_bd_n during a job: DONE and ABORTED once it ends
    job_length = 400;
    axi_write(12'h000, 32'h1, 4'hF, OKAY);
    wait_cfg(20);
    #0.3;
    rst_bd_n = 1'b0;
    wait_cfg(10);
    read_check(12'h004, 32'h0, 32'h6, OKAY);
    #0.3;
    rst_bd_n = 1'b1;
    wait_done(50);
    read_check(12'h004, 32'h6, 32'h7, OKAY);
    wait_cfg(10);
    expect_equal("no job after clk_bd reset", 32'(job_active), 32'h0);
    axi_write(12'h004, 32'h6, 4'hF, OKAY);
    wait_cfg(20);

    // rst_cfg_n during a job: registers reset, the job runs on and ends
    job_length = 300;
    axi_write(12'h000, 32'h1, 4'hF, OKAY);
    wait_cfg(10);
    #0.3;
    rst_cfg_n = 1'b0;
    wait_cfg(4);
    #0.3;
    rst_cfg_n = 1'b1;
    reset_models();
    @(posedge cfg_rst_n);
    read_check(12'h004, 32'h1, 32'h7, OKAY);
    check_registers();
    wait_done(200);
    read_check(12'h004, 32'h2, 32'h7, OKAY);

    // rst_cfg_n mid-transfer, then START in the first cycle after it
    // rst_cfg_n alone starts no hold-off, so this START is accepted.
    fork
      axi_write(12'h008, 32'h1234_5678, 4'hF, OKAY);
      begin
        wait (awvalid || wvalid);
        #0.7;
        rst_cfg_n = 1'b0;
      end
    join_any
    disable fork;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    wait_cfg(4);
    rst_cfg_n = 1'b1;
    reset_models();
    @(posedge cfg_rst_n);
    job_length = 30;
    axi_write(12'h000, 32'h1, 4'hF, OKAY);
    read_check(12'h008, 32'h0, '1, OKAY);
    check_registers();
    wait_done(100);

    $display("checks %0d, SLVERR cases %0d, jobs taken %0d", checks, covered_slverr, jobs_taken);
    if (errors == 0) begin
      $display("PASS axi_tb");
    end else begin
      $display("FAIL axi_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000.0;
    fail("watchdog");
    $display("FAIL axi_tb (%0d errors)", errors);
    $finish;
  end

endmodule
