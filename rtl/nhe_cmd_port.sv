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
  localparam int SLOTS = 2;

  logic                        out_valid;
  logic                        out_full;
  logic [1:0]                  stored;
  logic [1:0]                  stored_next;
  logic                        front;
  logic                        write_slot;
  logic                        move;
  logic                        slot_write [SLOTS];
  logic [CMD_ADDR_WIDTH-1:0]   slot_addr  [SLOTS];
  logic [CMD_DATA_WIDTH-1:0]   slot_data  [SLOTS];

  logic                        zero_active;
  logic [ZERO_INDEX_WIDTH-1:0] zero_index;
  logic                        zero_last;

  logic                        wb_held;
  logic [CMD_DATA_WIDTH-1:0]   wb_word;
  logic                        wb_spare;
  logic [CMD_DATA_WIDTH-1:0]   wb_spare_word;
  logic                        wb_accept;
  logic                        wb_take;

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
  // Write-back input register
  // --------------------------------------------------------------------------
  // Two words deep, so that wb_ready comes from flops and the stream still
  // moves a word a cycle. wb_valid and wb_data reach only these registers,
  // because the egress FIFO's stream arrives late in the cycle. Words held
  // here are dropped on abort, as the top flushes the stream anyway.
  assign wb_ready  = !wb_spare && wb_enable && !abort && rst_n;
  assign wb_accept = wb_valid && wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !wb_enable || abort) begin
      wb_held  <= 1'b0;
      wb_spare <= 1'b0;
    end else if (!wb_held || wb_take) begin
      wb_held  <= wb_spare || wb_accept;
      wb_spare <= 1'b0;
    end else if (wb_accept) begin
      wb_spare <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!wb_held || wb_take) begin
      wb_word <= wb_spare ? wb_spare_word : wb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!wb_spare) begin
      wb_spare_word <= wb_data;
    end
  end

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------
  // Sources are taken from flops only, into a two-slot output buffer, so
  // that cmd_ready never reaches a queue's pop.
  assign request[SOURCE_SPILL0] = spill_valid[0];
  assign request[SOURCE_SPILL1] = spill_valid[1];
  assign request[SOURCE_WB]     = wb_held;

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

  assign take_allowed = rst_n && !abort && !zero_start && !out_full;
  assign take         = take_allowed && (zero_active || chosen_found);

  always_comb begin
    spill_pop = '0;
    wb_take   = 1'b0;
    if (take_allowed && !zero_active && chosen_found) begin
      if (chosen == 2'(SOURCE_WB)) begin
        wb_take = 1'b1;
      end else begin
        spill_pop[chosen[0]] = 1'b1;
      end
    end
  end

  assign wb_issued = wb_take;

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
      new_addr  = {TABLE_RESULT, 1'b0, wb_word[CMD_DATA_WIDTH-1:WB_BIN_LSB]};
      new_data  = {{(CMD_DATA_WIDTH-WB_BIN_LSB){1'b0}}, wb_word[WB_BIN_LSB-1:0]};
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
  // Output buffer
  // --------------------------------------------------------------------------
  // A taken command is written into the free slot and the front slot is
  // presented, so cmd_ready, which arrives late in the cycle, moves only
  // the fill level and the front pointer. Abort drops a command that waits
  // behind the presented one and lets only the presented one finish.
  assign move       = out_valid && cmd_ready;
  assign write_slot = front ^ out_valid;

  always_comb begin
    if (abort) begin
      stored_next = {1'b0, out_valid && !cmd_ready};
    end else begin
      stored_next = stored + {1'b0, take} - {1'b0, move};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored    <= '0;
      out_valid <= 1'b0;
      out_full  <= 1'b0;
      front     <= 1'b0;
    end else begin
      stored    <= stored_next;
      out_valid <= (stored_next != '0);
      out_full  <= (stored_next == 2'(SLOTS));
      if (move) begin
        front <= !front;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (take && (write_slot == 1'(slot))) begin
        slot_write[slot] <= new_write;
        slot_addr[slot]  <= new_addr;
        slot_data[slot]  <= new_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  // Valid falls with the reset itself, before any clock edge.
  assign cmd_valid = out_valid && rst_n;
  assign cmd_write = slot_write[front];
  assign cmd_addr  = slot_addr[front];
  assign cmd_data  = slot_data[front];
  assign idle      = !out_valid && !zero_active && !wb_held;

endmodule
