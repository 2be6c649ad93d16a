// ============================================================================
// nhe_cmd_port.sv
// Sequencer command arbiter and output register
// ============================================================================

module nhe_cmd_port
  import nhe_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     zero_start,
  output logic                                     zero_done,
  input  logic [SLICES-1:0]                        spill_valid,
  input  logic [SLICES-1:0][BIN_WIDTH-1:0]         spill_bin,
  input  logic [SLICES-1:0][SPILL_COUNT_WIDTH-1:0] spill_count,
  output logic [SLICES-1:0]                        spill_pop,
  input  logic                                     wb_enable,
  input  logic                                     wb_valid,
  input  logic [CMD_DATA_WIDTH-1:0]                wb_data,
  output logic                                     wb_ready,
  output logic                                     wb_issued,
  input  logic                                     abort,
  output logic                                     idle,
  output logic                                     cmd_valid,
  output logic                                     cmd_write,
  output logic [CMD_ADDR_WIDTH-1:0]                cmd_addr,
  output logic [CMD_DATA_WIDTH-1:0]                cmd_data,
  input  logic                                     cmd_ready
);

  localparam int ZERO_INDEX_WIDTH = 10;
  localparam int SOURCE_SPILL0    = 0;
  localparam int SOURCE_SPILL1    = 1;
  localparam int SOURCE_WB        = 2;
  localparam int SOURCES          = 3;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                        out_valid;
  logic                        out_write;
  logic [CMD_ADDR_WIDTH-1:0]   out_addr;
  logic [CMD_DATA_WIDTH-1:0]   out_data;
  logic                        skid_valid;
  logic                        skid_write;
  logic [CMD_ADDR_WIDTH-1:0]   skid_addr;
  logic [CMD_DATA_WIDTH-1:0]   skid_data;
  logic                        out_free;

  logic                        zero_active;
  logic [ZERO_INDEX_WIDTH-1:0] zero_index;
  logic                        zero_last;

  logic [SOURCES-1:0]          request;
  logic [1:0]                  pointer;
  logic [1:0]                  chosen;
  logic                        chosen_found;
  logic                        take_allowed;
  logic                        take;
  logic                        new_write;
  logic [CMD_ADDR_WIDTH-1:0]   new_addr;
  logic [CMD_DATA_WIDTH-1:0]   new_data;

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------
  // Sources are taken from flops only, through a skid register, so that
  // cmd_ready drives register enables and never reaches a queue's pop.
  assign request[SOURCE_SPILL0] = spill_valid[0];
  assign request[SOURCE_SPILL1] = spill_valid[1];
  assign request[SOURCE_WB]     = wb_enable && wb_valid;

  always_comb begin
    chosen_found = 1'b0;
    chosen       = pointer;
    for (int step = 0; step < SOURCES; step++) begin
      if (!chosen_found && request[(int'(pointer) + step) % SOURCES]) begin
        chosen_found = 1'b1;
        chosen       = 2'((int'(pointer) + step) % SOURCES);
      end
    end
  end

  assign take_allowed = rst_n && !abort && !zero_start && !skid_valid;
  assign take         = take_allowed && (zero_active || chosen_found);

  always_comb begin
    spill_pop = '0;
    wb_ready  = 1'b0;
    if (take_allowed && !zero_active && chosen_found) begin
      if (chosen == 2'(SOURCE_WB)) begin
        wb_ready = 1'b1;
      end else begin
        spill_pop[chosen[0]] = 1'b1;
      end
    end
  end

  assign wb_issued = wb_valid && wb_ready;

  // --------------------------------------------------------------------------
  // New command
  // --------------------------------------------------------------------------
  always_comb begin
    if (zero_active) begin
      new_write = 1'b1;
      new_addr  = {TABLE_SPILL, zero_index};
      new_data  = '0;
    end else if (chosen == 2'(SOURCE_WB)) begin
      new_write = 1'b1;
      new_addr  = {TABLE_RESULT, 1'b0, wb_data[CMD_DATA_WIDTH-1:WB_BIN_LSB]};
      new_data  = {{(CMD_DATA_WIDTH-WB_BIN_LSB){1'b0}}, wb_data[WB_BIN_LSB-1:0]};
    end else begin
      new_write = 1'b0;
      new_addr  = {TABLE_SPILL, chosen[0], spill_bin[chosen[0]]};
      new_data  = {{(CMD_DATA_WIDTH-SPILL_COUNT_WIDTH-SPILL_SHIFT){1'b0}}, spill_count[chosen[0]], {SPILL_SHIFT{1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take && !zero_active) begin
      pointer <= (chosen == 2'(SOURCES - 1)) ? 2'd0 : chosen + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Write-zero phase
  // --------------------------------------------------------------------------
  // Abort ends the phase early, and zero_done then stays low.
  assign zero_last = (zero_index == {ZERO_INDEX_WIDTH{1'b1}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_active <= 1'b0;
      zero_done   <= 1'b0;
      zero_index  <= '0;
    end else if (abort) begin
      zero_active <= 1'b0;
    end else if (zero_start) begin
      zero_active <= 1'b1;
      zero_done   <= 1'b0;
      zero_index  <= '0;
    end else if (take && zero_active) begin
      zero_active <= !zero_last;
      zero_done   <= zero_last;
      zero_index  <= zero_index + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------
  // Abort drops a command that waits in the skid register and lets only the
  // presented one finish.
  assign out_free = !out_valid || cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (abort) begin
      skid_valid <= 1'b0;
      if (cmd_ready) begin
        out_valid <= 1'b0;
      end
    end else if (skid_valid) begin
      if (cmd_ready) begin
        skid_valid <= 1'b0;
      end
    end else if (take) begin
      if (out_free) begin
        out_valid <= 1'b1;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (cmd_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!abort && skid_valid && cmd_ready) begin
      out_write <= skid_write;
      out_addr  <= skid_addr;
      out_data  <= skid_data;
    end else if (take && out_free) begin
      out_write <= new_write;
      out_addr  <= new_addr;
      out_data  <= new_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !out_free) begin
      skid_write <= new_write;
      skid_addr  <= new_addr;
      skid_data  <= new_data;
    end
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  // Valid falls with the reset itself, before any clock edge.
  assign cmd_valid = out_valid && rst_n;
  assign cmd_write = out_write;
  assign cmd_addr  = out_addr;
  assign cmd_data  = out_data;
  assign idle      = !out_valid && !skid_valid && !zero_active;

endmodule
