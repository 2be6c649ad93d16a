// ============================================================================
// nhe_dfi_capture.sv
// DFI read-data capture and key intake count
// ============================================================================

module nhe_dfi_capture
  import nhe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [DFI_WIDTH-1:0]                dfi_rddata,
  input  logic                                dfi_rddata_valid,
  input  logic                                dfi_rddata_key,
  input  logic                                job_start,
  input  logic [KEY_COUNT_WIDTH-1:0]          key_count,
  input  logic                                intake_open,
  output logic                                beat_valid,
  output logic [BEAT_KEYS-1:0]                beat_lanes,
  output logic [BEAT_KEYS-1:0][KEY_WIDTH-1:0] beat_keys,
  output logic                                taken
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  // Every DFI input goes straight into a flop, with no reset term, to keep
  // the input budget for wire. The beat is qualified after the flops, and
  // intake_open is low in reset, so no beat is taken then.
  logic                 pin_valid;
  logic                 pin_key;
  logic [DFI_WIDTH-1:0] pin_data;

  always_ff @(posedge clk) begin
    pin_valid <= dfi_rddata_valid;
    pin_key   <= dfi_rddata_key;
    pin_data  <= dfi_rddata;
  end

  // --------------------------------------------------------------------------
  // Keys left in the job
  // --------------------------------------------------------------------------
  logic [KEY_COUNT_WIDTH-1:0] remaining;
  logic                       remaining_full_beat;

  assign taken               = (remaining == '0);
  assign remaining_full_beat = (remaining >= KEY_COUNT_WIDTH'(BEAT_KEYS));
  assign beat_valid          = pin_valid & pin_key & intake_open & ~taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (job_start) begin
      remaining <= key_count;
    end else if (beat_valid) begin
      remaining <= remaining_full_beat ? remaining - KEY_COUNT_WIDTH'(BEAT_KEYS) : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Last-beat lane mask
  // --------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < BEAT_KEYS; lane++) begin
      beat_lanes[lane] = beat_valid & (remaining > KEY_COUNT_WIDTH'(lane));
      beat_keys[lane]  = pin_data[KEY_WIDTH*lane +: KEY_WIDTH];
    end
  end

endmodule
