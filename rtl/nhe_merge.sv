// ============================================================================
// nhe_merge.sv
// End-of-job merge of bank copies into bin totals
// ============================================================================

module nhe_merge
  import nhe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   start,
  input  logic                                   abort,
  output logic                                   done,
  output logic                                   merge_ren,
  output logic [WORD_ADDR_WIDTH-1:0]             merge_raddr,
  input  logic [SLICES-1:0][BANKS-1:0][WORD_WIDTH-1:0] merge_rdata,
  output logic                                   mg_valid,
  output logic [WORD_WIDTH-1:0]                  mg_data,
  input  logic                                   mg_ready
);

  localparam int SUM_WIDTH      = COUNTER_WIDTH + 2;
  localparam int SUBS           = WORD_WIDTH / COUNTER_WIDTH;
  localparam int ENTRIES        = 2;
  localparam int SENT_WIDTH     = BIN_WIDTH + 1;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                           active;
  logic                           reads_done;
  logic [WORD_ADDR_WIDTH-1:0]     read_address;
  logic                           issue;
  logic                           read_stage1;
  logic                           read_stage2;
  logic [1:0]                     in_flight;

  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] word_sum;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] entry_sum [ENTRIES];
  logic                           write_pointer;
  logic                           read_pointer;
  logic [1:0]                     stored;
  logic [SUB_SELECT_WIDTH-1:0]    sub_index;
  logic                           load;
  logic                           entry_release;
  logic                           out_valid;
  logic [SENT_WIDTH-1:0]          sent;
  logic                           accepted;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  // A read is issued only when its word has a buffer entry waiting for it,
  // so back-pressure on mg_ready never drops bank read data.
  assign in_flight = {1'b0, read_stage1} + {1'b0, read_stage2};
  assign issue     = active && !reads_done && ((stored + in_flight) < 2'(ENTRIES));

  assign merge_ren   = issue;
  assign merge_raddr = read_address;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      active       <= 1'b0;
      reads_done   <= 1'b0;
      read_address <= '0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
    end else begin
      read_stage1 <= issue;
      read_stage2 <= read_stage1;
      if (start) begin
        active       <= 1'b1;
        reads_done   <= 1'b0;
        read_address <= '0;
      end else if (issue) begin
        read_address <= read_address + 1'b1;
        reads_done   <= (read_address == WORD_ADDR_WIDTH'(WORDS - 1));
      end
      if (accepted && (sent == SENT_WIDTH'(BINS - 1))) begin
        active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank copy sums
  // --------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int u = 0; u < SUBS; u++) begin
        word_sum[s][u] = '0;
        for (int b = 0; b < BANKS; b++) begin
          word_sum[s][u] = word_sum[s][u]
                         + {{(SUM_WIDTH-COUNTER_WIDTH){1'b0}}, merge_rdata[s][b][u*COUNTER_WIDTH +: COUNTER_WIDTH]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum buffer
  // --------------------------------------------------------------------------
  assign load          = (stored != '0) && (!out_valid || mg_ready);
  assign entry_release = load && (sub_index == SUB_SELECT_WIDTH'(SUBS - 1));

  always_ff @(posedge clk) begin
    if (read_stage2) begin
      entry_sum[write_pointer] <= word_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      stored        <= '0;
      sub_index     <= '0;
    end else begin
      if (read_stage2) begin
        write_pointer <= !write_pointer;
      end
      if (entry_release) begin
        read_pointer <= !read_pointer;
      end
      if (load) begin
        sub_index <= sub_index + 1'b1;
      end
      stored <= stored + {1'b0, read_stage2} - {1'b0, entry_release};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // Abort drops mg_valid at once, because the ingress FIFO can stay full
  // while another channel is in reset.
  assign accepted = out_valid && mg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (mg_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mg_data <= {{(TOTAL_WIDTH-SUM_WIDTH){1'b0}}, entry_sum[read_pointer][1][sub_index],
                  {(TOTAL_WIDTH-SUM_WIDTH){1'b0}}, entry_sum[read_pointer][0][sub_index]};
    end
  end

  assign mg_valid = out_valid && rst_n;

  // --------------------------------------------------------------------------
  // Progress
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      done <= 1'b0;
    end else if (abort) begin
      sent <= '0;
      done <= 1'b1;
    end else if (start) begin
      sent <= '0;
      done <= 1'b0;
    end else if (accepted) begin
      sent <= sent + 1'b1;
      done <= (sent == SENT_WIDTH'(BINS - 1));
    end
  end

endmodule
