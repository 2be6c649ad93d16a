// ============================================================================
// nhe_async_fifo.sv
// Two-clock FIFO around one register-file macro
// ============================================================================

module nhe_async_fifo #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64
) (
  input  logic             arst_n,

  // write side
  input  logic             wr_clk,
  output logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  // read side
  input  logic             rd_clk,
  output logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both sides share one raw reset, so each side is held in reset whenever
  // the other is, and each releases on its own clock.
  nhe_reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_n_in  (arst_n),
    .rst_n_out (wr_rst_n)
  );

  nhe_reset_sync u_rd_reset (
    .clk       (rd_clk),
    .rst_n_in  (arst_n),
    .rst_n_out (rd_rst_n)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [PTR_WIDTH-1:0] wr_binary;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] wr_binary_next;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] rd_gray_at_wr;
  logic                 full;
  logic                 push;

  nhe_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign full = (wr_gray == {~rd_gray_at_wr[PTR_WIDTH-1 -: 2], rd_gray_at_wr[PTR_WIDTH-3:0]});
  assign wr_ready = ~full & wr_rst_n;
  assign push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= to_gray(wr_binary_next);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic                  read_issue;
  logic [PTR_WIDTH-1:0]  rd_binary;
  logic [WIDTH-1:0]      memory_data;

  if (DEPTH == 128 && WIDTH == 64) begin : g_sram_128
    nhe_sram_128x64 u_sram (
      .rclk  (rd_clk),
      .ren   (read_issue),
      .raddr (rd_binary[ADDR_WIDTH-1:0]),
      .rdata (memory_data),
      .wclk  (wr_clk),
      .wen   (push),
      .waddr (wr_binary[ADDR_WIDTH-1:0]),
      .wdata (wr_data),
      .wmask ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_sram_64
    nhe_sram_64x64 u_sram (
      .rclk  (rd_clk),
      .ren   (read_issue),
      .raddr (rd_binary[ADDR_WIDTH-1:0]),
      .rdata (memory_data),
      .wclk  (wr_clk),
      .wen   (push),
      .waddr (wr_binary[ADDR_WIDTH-1:0]),
      .wdata (wr_data),
      .wmask ({WIDTH{1'b1}})
    );
  end else begin : g_sram_none
    $error("nhe_async_fifo: no macro for DEPTH %0d, WIDTH %0d", DEPTH, WIDTH);
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [PTR_WIDTH-1:0] rd_binary_next;
  logic [PTR_WIDTH-1:0] wr_gray_at_rd;
  logic                 empty;
  logic                 in_flight;
  logic                 head_valid;
  logic                 tail_valid;
  logic [WIDTH-1:0]     head_data;
  logic [WIDTH-1:0]     tail_data;
  logic                 pop;
  logic [1:0]           held;

  nhe_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign empty = (rd_gray == wr_gray_at_rd);
  assign rd_binary_next = rd_binary + 1'b1;

  // Prefetch into a two-word output buffer
  // A read is issued while the words buffered and in flight, less the one
  // leaving, leave a free place, so the stream runs at one word a cycle.
  assign rd_valid = head_valid & rd_rst_n;
  assign rd_data = head_data;
  assign pop = rd_valid & rd_ready;
  assign held = 2'(head_valid) + 2'(tail_valid) + 2'(in_flight) - 2'(pop);
  assign read_issue = ~empty & rd_rst_n & (held <= 2'd1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_issue;
      if (read_issue) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= to_gray(rd_binary_next);
      end
    end
  end

  // Output buffer
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      case ({in_flight, pop})
        2'b01: begin
          head_valid <= tail_valid;
          tail_valid <= 1'b0;
        end
        2'b10: begin
          if (head_valid) begin
            tail_valid <= 1'b1;
          end else begin
            head_valid <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge rd_clk) begin
    case ({in_flight, pop})
      2'b01: begin
        head_data <= tail_data;
      end
      2'b10: begin
        if (head_valid) begin
          tail_data <= memory_data;
        end else begin
          head_data <= memory_data;
        end
      end
      2'b11: begin
        if (tail_valid) begin
          head_data <= tail_data;
          tail_data <= memory_data;
        end else begin
          head_data <= memory_data;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
