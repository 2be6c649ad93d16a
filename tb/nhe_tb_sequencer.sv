// ============================================================================
// nhe_tb_sequencer.sv
// Near-memory sequencer model on one command port
// ============================================================================

module nhe_tb_sequencer
  import nhe_ref_pkg::*;
  import nhe_tb_pkg::*;
(
  input  logic [1:0]  channel,
  input  logic        ck_ch,
  input  logic        clk_bd,
  input  logic        in_reset,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [10:0] cmd_addr,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready
);

  // ==========================================================================
  // Asynchronous drop of cmd_valid
  // ==========================================================================
  realtime last_fall = 0.0;
  realtime edge_time = 0.0;

  always @(negedge cmd_valid) begin
    last_fall = $realtime;
    if (!in_reset && !scan_active && $realtime != edge_time) begin
      fail($sformatf("channel %0d: cmd_valid fell between clock edges out of reset", channel));
    end
  end

  // ==========================================================================
  // Handshake and DRAM
  // ==========================================================================
  logic        held_valid;
  logic        held_write;
  logic [10:0] held_addr;
  logic [63:0] held_data;
  realtime     held_time;
  int          stall_left;
  int          burst_left;
  longint      cycle;
  bit          was_in_reset;
  int          power_up_edges;

  localparam int POWER_UP_EDGES = 4;

  function automatic logic next_ready();
    int n;
    n = int'(channel);
    if (poke_after_reset && was_in_reset && !in_reset) begin
      return 1'b1;
    end
    if (ready_hold_low[n]) begin
      return 1'b0;
    end
    case (ready_mode[n])
      READY_RANDOM: begin
        return ($urandom_range(99) < ready_percent[n]);
      end
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        stall_left = $urandom_range(stall_max[n]);
        burst_left = $urandom_range(8, 1);
        return (stall_left == 0);
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  task automatic accept();
    int n;
    int pc;
    n = int'(channel);
    dram[n].apply(held_write, held_addr, held_data);
    accepted[n]++;
    last_accept[n] = $realtime;
    if (!held_addr[10] && !held_write) begin
      accepted_adds[n]++;
      spill_seen[n] = 1;
      pc_adds[2 * n + int'(held_addr[9])]++;
      if (order_on) begin
        add_order[n].push_back(held_addr[9]);
      end
    end
    if (held_addr[10]) begin
      accepted_results[n]++;
    end

    // Read-modify-write: the read burst returns on the DFI port with the key qualifier low
    if (return_reads && !held_write) begin
      pc = 2 * n + int'(held_addr[9]);
      for (int beat = 0; beat < 2; beat++) begin
        logic [127:0] data;
        data = {$urandom, $urandom, $urandom, $urandom};
        if (beat == 0) begin
          data[63:0] = dram[n].spill_table[int'(held_addr[9:0])];
        end
        return_data[pc].push_back(data);
        return_due[pc].push_back(phy_cycle[pc] + return_latency + beat);
      end
    end
  endtask

  initial begin
    cmd_ready = 1'b0;
    held_valid = 1'b0;
    held_write = 1'b0;
    held_addr = '0;
    held_data = '0;
    held_time = 0.0;
    stall_left = 0;
    burst_left = 0;
    cycle = 0;
    was_in_reset = 1'b1;
    power_up_edges = 0;
    forever begin
      if (full_bin) begin
        @(posedge ck_ch);
      end else begin
        @(posedge clk_bd);
      end
      edge_time = $realtime;
      #(DRIVE_DELAY);
      cycle++;

      // In scan shift the command outputs carry the chains, and the test
      // resets the block before the next job, so nothing is judged.
      if (scan_active) begin
        held_valid = 1'b0;
        cmd_ready = 1'b0;
        was_in_reset = 1'b1;
        continue;
      end

      // transfer at this edge
      if (held_valid === 1'b1 && cmd_ready && !(last_fall > held_time && last_fall < edge_time)) begin
        accept();
      end

      // held stable while valid and not ready
      if (held_valid === 1'b1 && !cmd_ready && !in_reset && !(last_fall > held_time && last_fall < edge_time)) begin
        if (cmd_valid !== 1'b1 || cmd_write !== held_write || cmd_addr !== held_addr || cmd_data !== held_data) begin
          fail($sformatf("channel %0d: command changed while valid and not ready (addr %03h to %03h, valid %b)",
                         channel, held_addr, cmd_addr, cmd_valid));
        end
      end

      // no command with no job, and none new from 8 clk_bd cycles after an abort
      if (!in_reset && cmd_valid === 1'b1) begin
        if (!job_open) begin
          fail($sformatf("channel %0d: command presented with no job (addr %03h)", channel, cmd_addr));
        end else if (abort_time >= 0.0 && edge_time > abort_time + 8.0 &&
                     (held_valid !== 1'b1 || cmd_ready)) begin
          fail($sformatf("channel %0d: new command %0.1f ns after the abort began", channel, edge_time - abort_time));
        end
      end

      // known control after reset
      if (!in_reset && $isunknown(cmd_valid)) begin
        fail($sformatf("channel %0d: cmd_valid unknown out of reset", channel));
      end

      // no transfer offered in reset
      // From an unknown power-up state a reset that was low from the start
      // clears nothing in the simulator until its register's clock ticks,
      // and the partition's clock ticks only once its switch has passed
      // clk_bd, on the third clk_bd edge at the latest. So the first reset
      // is judged from its fourth edge on, and no transfer is taken before
      // that. Every later reset is judged at once.
      if (in_reset && power_up_edges < POWER_UP_EDGES) begin
        power_up_edges++;
      end
      if (in_reset && power_up_edges >= POWER_UP_EDGES && cmd_valid !== 1'b0) begin
        fail($sformatf("channel %0d: cmd_valid %b while in reset", channel, cmd_valid));
      end

      held_valid = (in_reset && power_up_edges < POWER_UP_EDGES) ? 1'b0 : cmd_valid;
      held_write = cmd_write;
      held_addr = cmd_addr;
      held_data = cmd_data;
      held_time = $realtime;
      cmd_ready = next_ready();
      was_in_reset = in_reset;
    end
  end

endmodule
