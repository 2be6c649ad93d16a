// ============================================================================
// nhe_key_gearbox.sv
// Four-key beats to KEY_LANES keys per cycle
// ============================================================================

module nhe_key_gearbox
  import nhe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                beat_valid,
  input  logic [BEAT_KEYS-1:0]                beat_lanes,
  input  logic [BEAT_KEYS-1:0][KEY_WIDTH-1:0] beat_keys,
  output logic [KEY_LANES-1:0]                out_valid,
  output logic [KEY_LANES-1:0][KEY_WIDTH-1:0] out_keys,
  output logic                                overrun_event,
  output logic                                busy
);

  // --------------------------------------------------------------------------
  // Key slots
  // --------------------------------------------------------------------------
  // Two beats of slots are enough while the sequencer sends at most
  // KEY_LANES beats in any window of four cycles: the backlog then peaks at
  // six keys. Slot 0 is always the oldest key, so the lanes read flops.
  localparam int SLOTS       = 2 * BEAT_KEYS;
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  logic [SLOTS-1:0]                slot_lane;
  logic [SLOTS-1:0][KEY_WIDTH-1:0] slot_key;
  logic [COUNT_WIDTH-1:0]          count;

  // --------------------------------------------------------------------------
  // Pop, accept and refill
  // --------------------------------------------------------------------------
  logic [COUNT_WIDTH-1:0]          pop;
  logic [COUNT_WIDTH-1:0]          kept;
  logic                            accept;
  logic [SLOTS-1:0]                next_lane;
  logic [SLOTS-1:0][KEY_WIDTH-1:0] next_key;

  assign pop           = (count > COUNT_WIDTH'(KEY_LANES)) ? COUNT_WIDTH'(KEY_LANES) : count;
  assign kept          = count - pop;
  assign accept        = beat_valid & (kept <= COUNT_WIDTH'(BEAT_KEYS));
  assign overrun_event = beat_valid & ~accept;
  assign busy          = (count != '0);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_lane[slot] = 1'b0;
      next_key[slot]  = slot_key[slot];
      if (COUNT_WIDTH'(slot) < kept) begin
        for (int shift = 0; shift <= KEY_LANES; shift++) begin
          if (COUNT_WIDTH'(shift) == pop && slot + shift < SLOTS) begin
            next_lane[slot] = slot_lane[slot + shift];
            next_key[slot]  = slot_key[slot + shift];
          end
        end
      end else begin
        for (int lane = 0; lane < BEAT_KEYS; lane++) begin
          if (slot >= lane && COUNT_WIDTH'(slot - lane) == kept) begin
            next_lane[slot] = beat_lanes[lane];
            next_key[slot]  = beat_keys[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + (accept ? COUNT_WIDTH'(BEAT_KEYS) : '0);
    end
  end

  always_ff @(posedge clk) begin
    slot_lane <= next_lane;
    slot_key  <= next_key;
  end

  // --------------------------------------------------------------------------
  // Lane outputs
  // --------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < KEY_LANES; lane++) begin
      out_valid[lane] = (COUNT_WIDTH'(lane) < count) & slot_lane[lane];
      out_keys[lane]  = slot_key[lane];
    end
  end

endmodule
