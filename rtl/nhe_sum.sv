// ============================================================================
// nhe_sum.sv
// Sums the eight pseudo-channel totals of each bin
// ============================================================================

module nhe_sum
  import nhe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic [1:0]                 home,

  // ingress FIFO read sides
  input  logic [3:0]                 in_valid,
  output logic [3:0]                 in_ready,
  input  logic [3:0][WORD_WIDTH-1:0] in_data,

  // egress FIFO write sides
  output logic [3:0]                 out_valid,
  input  logic [3:0]                 out_ready,
  output logic [WORD_WIDTH-1:0]      out_data
);

  logic                      word_valid;
  logic [WORD_WIDTH-1:0]     word;
  logic [BIN_WIDTH-1:0]      bin;
  logic                      taken;
  logic                      pop;
  logic [WB_TOTAL_WIDTH-1:0] total;

  // Pop all four channels together
  assign taken    = word_valid & out_ready[home];
  assign pop      = &in_valid & (~word_valid | taken) & ~flush;
  assign in_ready = {4{pop}};

  // Eight-way total
  // Every pseudo-channel total is below 2^18, so the sum fits 21 bits.
  always_comb begin
    total = '0;
    for (int channel = 0; channel < 4; channel++) begin
      total = total + in_data[channel][WB_TOTAL_WIDTH-1:0]
                    + in_data[channel][TOTAL_WIDTH +: WB_TOTAL_WIDTH];
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_valid <= 1'b0;
      bin        <= '0;
    end else begin
      if (pop) begin
        word_valid <= 1'b1;
        bin        <= bin + 1'b1;
      end else if (taken) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word <= {bin, {(WB_BIN_LSB - WB_TOTAL_WIDTH){1'b0}}, total};
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      out_valid[channel] = word_valid & (home == 2'(channel));
    end
  end

  assign out_data = word;

endmodule
