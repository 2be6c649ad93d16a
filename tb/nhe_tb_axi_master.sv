// ============================================================================
// nhe_tb_axi_master.sv
// AXI4-Lite master for the configuration port
// ============================================================================

module nhe_tb_axi_master
  import nhe_ref_pkg::*;
  import nhe_tb_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [11:0] cfg_awaddr,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [11:0] cfg_araddr,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp
);

  // Outputs change just after the edge and inputs are read at mid-cycle, which is what
  // the next edge will see unless an asynchronous reset comes in between.
  localparam realtime SAMPLE_DELAY = 1.001;
  localparam int      TIMEOUT      = 400;

  bit  random_delays;
  bit  aborted;
  int  transactions;
  semaphore port_lock;

  initial begin
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
    random_delays = 1'b0;
    transactions = 0;
    port_lock = new(1);
  end

  // ==========================================================================
  // Cycle helpers
  // ==========================================================================
  task automatic drive_point();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  task automatic sample_point();

    #(SAMPLE_DELAY - DRIVE_DELAY);
  endtask

  // ==========================================================================
  // No transfer in reset
  // ==========================================================================
  // From an unknown power-up state a reset that was low from the start has
  // acted only once a clock edge has passed, so the first reset is judged
  // from its second edge on. Every later one is judged at once.
  int power_up_edges = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n && power_up_edges < 2) begin
      power_up_edges <= power_up_edges + 1;
    end
    if (!rst_cfg_n && power_up_edges >= 2) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0) begin
        fail($sformatf("AXI ready high in reset (aw %b w %b ar %b)", cfg_awready, cfg_wready, cfg_arready));
      end
    end
  end

  // ==========================================================================
  // Write
  // ==========================================================================
  task automatic execute_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    int address_lag;
    int data_lag;

    response = 2'bxx;
    aborted = 1'b0;
    address_lag = random_delays ? $urandom_range(2) : 0;
    data_lag = random_delays ? $urandom_range(2) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_bready = 1'b1;
    while (!(address_done && data_done)) begin
      cfg_awvalid = !address_done && address_lag == 0;
      cfg_wvalid = !data_done && data_lag == 0;
      if (address_lag > 0) address_lag--;
      if (data_lag > 0) data_lag--;
      sample_point();
      if (!rst_cfg_n) begin
        aborted = 1'b1;
        break;
      end
      if (cfg_awvalid && cfg_awready === 1'b1) address_done = 1'b1;
      if (cfg_wvalid && cfg_wready === 1'b1) data_done = 1'b1;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI write %03h: no address or data ready", address));
        aborted = 1'b1;
        break;
      end
      drive_point();
    end

    // response
    if (!aborted) begin
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      forever begin
        sample_point();
        if (!rst_cfg_n) begin
          aborted = 1'b1;
          break;
        end
        if (cfg_bvalid === 1'b1) begin
          response = cfg_bresp;
          break;
        end
        waited++;
        if (waited > TIMEOUT) begin
          fail($sformatf("AXI write %03h: no response", address));
          aborted = 1'b1;
          break;
        end
        drive_point();
      end
    end
    drive_point();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    transactions++;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================
  task automatic execute_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    data = 'x;
    response = 2'bxx;
    aborted = 1'b0;
    waited = 0;

    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    forever begin
      sample_point();
      if (!rst_cfg_n) begin
        aborted = 1'b1;
        break;
      end
      if (cfg_arready === 1'b1) break;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI read %03h: no address ready", address));
        aborted = 1'b1;
        break;
      end
      drive_point();
    end

    if (!aborted) begin
      drive_point();
      cfg_arvalid = 1'b0;
      forever begin
        sample_point();
        if (!rst_cfg_n) begin
          aborted = 1'b1;
          break;
        end
        if (cfg_rvalid === 1'b1) begin
          data = cfg_rdata;
          response = cfg_rresp;
          break;
        end
        waited++;
        if (waited > TIMEOUT) begin
          fail($sformatf("AXI read %03h: no response", address));
          aborted = 1'b1;
          break;
        end
        drive_point();
      end
    end
    drive_point();
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    transactions++;
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================
  // One process runs every transaction, so that the callers stay small.
  bit          request_pending;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [31:0] reply_data;
  logic [1:0]  reply_response;

  initial begin
    request_pending = 1'b0;
    forever begin
      drive_point();
      if (request_pending) begin
        if (request_write) begin
          execute_write(request_address, request_data, request_strobe, reply_response);
        end else begin
          execute_read(request_address, reply_data, reply_response);
        end
        request_pending = 1'b0;
      end
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    port_lock.get(1);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_pending = 1'b1;
    while (request_pending) @(posedge clk_cfg);
    response = reply_response;
    port_lock.put(1);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    port_lock.get(1);
    request_write = 1'b0;
    request_address = address;
    request_pending = 1'b1;
    while (request_pending) @(posedge clk_cfg);
    data = reply_data;
    response = reply_response;
    port_lock.put(1);
  endtask

endmodule
