// ============================================================================
// nhe_combine_xbar.sv
// Same-bin combining and bank steering
// ============================================================================

module nhe_combine_xbar
  import nhe_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [KEY_LANES-1:0]                        lane_valid,
  input  logic [KEY_LANES-1:0][BIN_WIDTH-1:0]         lane_bin,
  output logic [BANKS-1:0]                            upd_valid,
  output logic [BANKS-1:0][BIN_WIDTH-1:0]             upd_bin,
  output logic [BANKS-1:0][UPDATE_COUNT_WIDTH-1:0]    upd_count
);

  // --------------------------------------------------------------------------
  // First lane of each bin and its count
  // --------------------------------------------------------------------------
  logic [KEY_LANES-1:0]                         first;
  logic [KEY_LANES-1:0][UPDATE_COUNT_WIDTH-1:0] count;

  always_comb begin
    for (int lane = 0; lane < KEY_LANES; lane++) begin
      first[lane] = lane_valid[lane];
      count[lane] = '0;
      for (int older = 0; older < lane; older++) begin
        if (lane_valid[older] && lane_bin[older] == lane_bin[lane]) begin
          first[lane] = 1'b0;
        end
      end
      for (int younger = lane; younger < KEY_LANES; younger++) begin
        if (lane_valid[younger] && lane_bin[younger] == lane_bin[lane]) begin
          count[lane] = count[lane] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank update registers
  // --------------------------------------------------------------------------
  // Bin and count are zeroed with the valid, so that idle banks see constant
  // addresses.
  logic [BANKS-1:0]                            next_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0]             next_bin;
  logic [BANKS-1:0][UPDATE_COUNT_WIDTH-1:0]    next_count;

  always_comb begin
    next_valid = '0;
    next_bin   = '0;
    next_count = '0;
    for (int lane = 0; lane < KEY_LANES; lane++) begin
      if (first[lane]) begin
        next_valid[lane] = 1'b1;
        next_bin[lane]   = lane_bin[lane];
        next_count[lane] = count[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
      upd_bin   <= '0;
      upd_count <= '0;
    end else begin
      upd_valid <= next_valid;
      upd_bin   <= next_bin;
      upd_count <= next_count;
    end
  end

endmodule
