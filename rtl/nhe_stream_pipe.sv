// ============================================================================
// nhe_stream_pipe.sv
// Credit-based register pipeline for long streams
// ============================================================================

module nhe_stream_pipe #(
  parameter int WIDTH  = 64,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  // source end
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // sink end
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A credit is away for STAGES cycles out, one in the buffer, STAGES back
  // and one in the counter, so the buffer holds that many words to keep
  // the stream at one word a cycle.
  localparam int DEPTH       = 2 * STAGES + 2;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int CHAIN_WIDTH = STAGES * WIDTH;

  logic clear;

  assign clear = ~rst_n | flush;

  // ==========================================================================
  // Source end
  // ==========================================================================
  logic [COUNT_WIDTH-1:0] credits;
  logic                   send;
  logic [STAGES-1:0]      credit_return;

  assign in_ready = (credits != '0);
  assign send     = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      credits <= COUNT_WIDTH'(DEPTH);
    end else begin
      credits <= credits - COUNT_WIDTH'(send) + COUNT_WIDTH'(credit_return[STAGES-1]);
    end
  end

  // ==========================================================================
  // Forward and return stages
  // ==========================================================================
  logic [STAGES-1:0]            forward_valid;
  logic [STAGES-1:0][WIDTH-1:0] forward_data;
  logic                         take;

  always_ff @(posedge clk) begin
    if (clear) begin
      forward_valid <= '0;
      credit_return <= '0;
    end else begin
      forward_valid <= STAGES'({forward_valid, send});
      credit_return <= STAGES'({credit_return, take});
    end
  end

  always_ff @(posedge clk) begin
    forward_data <= CHAIN_WIDTH'({forward_data, in_data});
  end

  // ==========================================================================
  // Sink buffer
  // ==========================================================================
  logic [DEPTH-1:0][WIDTH-1:0] buffer;
  logic [INDEX_WIDTH-1:0]      write_index;
  logic [INDEX_WIDTH-1:0]      read_index;
  logic [COUNT_WIDTH-1:0]      count;
  logic                        arrive;

  assign arrive    = forward_valid[STAGES-1];
  assign out_valid = (count != '0);
  assign take      = out_valid & out_ready;
  assign out_data  = buffer[read_index];

  always_ff @(posedge clk) begin
    if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (arrive) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (take) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(arrive) - COUNT_WIDTH'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer[write_index] <= forward_data[STAGES-1];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The checks start only once a reset has been seen, because a random
  // power-up state may hold any credit count until then.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (clear) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (clear || !reset_seen)
    !(arrive && !take && count == COUNT_WIDTH'(DEPTH)))
    else $error("nhe_stream_pipe: word arrived at a full buffer");

  a_credit_bound: assert property (@(posedge clk) disable iff (clear || !reset_seen)
    credits <= COUNT_WIDTH'(DEPTH))
    else $error("nhe_stream_pipe: more credits than buffer places");
`endif

endmodule
