// ============================================================================
// nhe_tb_phy.sv
// PHY read-data model of one pseudo-channel
// ============================================================================

module nhe_tb_phy
  import nhe_ref_pkg::*;
  import nhe_tb_pkg::*;
(
  input  logic [2:0]   pseudo_channel,
  input  logic         ck_ch,
  input  logic         clk_bd,
  input  logic         in_reset,
  output logic [127:0] rddata,
  output logic         rddata_valid,
  output logic         rddata_key
);

  int  pc;
  int  slot;
  bit  was_in_reset;

  // Paced streams send KEY_LANES beats in the first cycles of every four
  function automatic bit pace_allows();
    if (pace_mode == PACE_FULL) begin
      return 1'b1;
    end
    return (slot < key_lanes);
  endfunction

  initial begin
    pc = int'(pseudo_channel);
    rddata = '0;
    rddata_valid = 1'b0;
    rddata_key = 1'b0;
    slot = 0;
    was_in_reset = 1'b1;
    phy_cycle[pc] = 0;
    forever begin
      if (full_bin) begin
        @(posedge ck_ch);
      end else begin
        @(posedge clk_bd);
      end
      #(DRIVE_DELAY);
      phy_cycle[pc]++;
      slot = (slot + 1) % 4;

      // read burst of the sequencer's own read-modify-write
      if (return_data[pc].size() > 0 && return_due[pc][0] <= phy_cycle[pc]) begin
        rddata = return_data[pc].pop_front();
        void'(return_due[pc].pop_front());
        rddata_valid = 1'b1;
        rddata_key = 1'b0;
        return_beats[pc]++;
      end

      // key beat
      else if (stream_go[pc] && stream_position[pc] < stream_keys[pc].size() && pace_allows()) begin
        for (int lane = 0; lane < BEAT_KEYS; lane++) begin
          if (stream_position[pc] + lane < stream_keys[pc].size()) begin
            rddata[32*lane +: 32] = stream_keys[pc][stream_position[pc] + lane];
          end else begin
            rddata[32*lane +: 32] = $urandom;
          end
        end
        if (stream_position[pc] + BEAT_KEYS <= counted_keys[pc]) begin
          last_full_beat[pc] = phy_cycle[pc];
        end
        stream_position[pc] += BEAT_KEYS;
        rddata_valid = 1'b1;
        rddata_key = 1'b1;
        if (first_beat[pc] < 0) begin
          first_beat[pc] = phy_cycle[pc];
        end
        last_beat[pc] = phy_cycle[pc];
        key_beats[pc]++;
      end

      // key beats before READY, which must not count
      else if (early_beats && !stream_go[pc]) begin
        rddata = {4{early_key}};
        rddata_valid = 1'b1;
        rddata_key = 1'b1;
      end

      // a key beat in the first cycle after a reset ends, which must not count
      else if (poke_after_reset && was_in_reset && !in_reset) begin
        rddata = {4{$urandom}};
        rddata_valid = 1'b1;
        rddata_key = 1'b1;
      end

      // idle: the key qualifier alone, or valid alone, must not count
      else begin
        rddata = {$urandom, $urandom, $urandom, $urandom};
        if (idle_noise) begin
          rddata_valid = $urandom_range(1);
          rddata_key = ~rddata_valid & $urandom_range(1);
        end else begin
          rddata_valid = 1'b0;
          rddata_key = 1'b0;
        end
      end
      was_in_reset = in_reset;
    end
  end

endmodule
