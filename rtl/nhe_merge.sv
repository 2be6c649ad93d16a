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
  localparam int OUT_SLOTS      = 2;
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
  logic                           read_stage3;
  logic [2:0]                     in_flight;

  logic [SLICES-1:0][SUBS-1:0][BANKS-1:0][SUM_WIDTH-1:0] copy_value;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] first_sum;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] first_carry;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] row_sum;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] row_carry;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] copy_sum;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] copy_carry;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] word_sum;
  logic [SLICES-1:0][SUBS-1:0][SUM_WIDTH-1:0] entry_sum [ENTRIES];
  logic                           write_pointer;
  logic                           read_pointer;
  logic [1:0]                     stored;
  logic [SUB_SELECT_WIDTH-1:0]    sub_index;
  logic                           load;
  logic                           entry_release;
  logic                           out_valid;
  logic                           out_full;
  logic [1:0]                     out_stored;
  logic [1:0]                     out_next;
  logic                           front;
  logic                           write_slot;
  logic [WORD_WIDTH-1:0]          slot_data [OUT_SLOTS];
  logic [SENT_WIDTH-1:0]          sent;
  logic                           accepted;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  // A read is issued only when its word has a buffer entry waiting for it,
  // so back-pressure on mg_ready never drops bank read data.
  assign in_flight = {2'b00, read_stage1} + {2'b00, read_stage2} + {2'b00, read_stage3};
  assign issue     = active && !reads_done && (({1'b0, stored} + in_flight) < 3'(ENTRIES));

  assign merge_ren   = issue;
  assign merge_raddr = read_address;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      active       <= 1'b0;
      reads_done   <= 1'b0;
      read_address <= '0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      read_stage3  <= 1'b0;
    end else begin
      read_stage1 <= issue;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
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
  // The four copies are compressed to two rows in the cycle the bank data
  // arrives and added in the next, so that the SRAM output register is
  // followed by two adder levels only. The sum of four 16-bit copies fits
  // in SUM_WIDTH bits, so carries beyond it are dropped.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int u = 0; u < SUBS; u++) begin
        for (int b = 0; b < BANKS; b++) begin
          copy_value[s][u][b] = {{(SUM_WIDTH-COUNTER_WIDTH){1'b0}}, merge_rdata[s][b][u*COUNTER_WIDTH +: COUNTER_WIDTH]};
        end
        first_sum[s][u]   = copy_value[s][u][0] ^ copy_value[s][u][1] ^ copy_value[s][u][2];
        first_carry[s][u] = ((copy_value[s][u][0] & copy_value[s][u][1])
                           | (copy_value[s][u][0] & copy_value[s][u][2])
                           | (copy_value[s][u][1] & copy_value[s][u][2])) << 1;
        row_sum[s][u]     = first_sum[s][u] ^ first_carry[s][u] ^ copy_value[s][u][3];
        row_carry[s][u]   = ((first_sum[s][u] & first_carry[s][u])
                           | (first_sum[s][u] & copy_value[s][u][3])
                           | (first_carry[s][u] & copy_value[s][u][3])) << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage2) begin
      copy_sum   <= row_sum;
      copy_carry <= row_carry;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int u = 0; u < SUBS; u++) begin
        word_sum[s][u] = copy_sum[s][u] + copy_carry[s][u];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum buffer
  // --------------------------------------------------------------------------
  assign load          = (stored != '0) && !out_full;
  assign entry_release = load && (sub_index == SUB_SELECT_WIDTH'(SUBS - 1));

  always_ff @(posedge clk) begin
    if (read_stage3) begin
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
      if (read_stage3) begin
        write_pointer <= !write_pointer;
      end
      if (entry_release) begin
        read_pointer <= !read_pointer;
      end
      if (load) begin
        sub_index <= sub_index + 1'b1;
      end
      stored <= stored + {1'b0, read_stage3} - {1'b0, entry_release};
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  // Two slots, the front one presented, so that mg_ready, which arrives late
  // in the cycle, moves only the fill level and the front pointer. Abort
  // drops mg_valid at once, because the ingress FIFO can stay full while
  // another channel is in reset.
  assign accepted   = out_valid && mg_ready;
  assign write_slot = front ^ out_valid;
  assign out_next   = out_stored + {1'b0, load} - {1'b0, accepted};

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      out_stored <= '0;
      out_valid  <= 1'b0;
      out_full   <= 1'b0;
      front      <= 1'b0;
    end else begin
      out_stored <= out_next;
      out_valid  <= (out_next != '0);
      out_full   <= (out_next == 2'(OUT_SLOTS));
      if (accepted) begin
        front <= !front;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OUT_SLOTS; slot++) begin
      if (load && (write_slot == 1'(slot))) begin
        slot_data[slot] <= {{(TOTAL_WIDTH-SUM_WIDTH){1'b0}}, entry_sum[read_pointer][1][sub_index],
                            {(TOTAL_WIDTH-SUM_WIDTH){1'b0}}, entry_sum[read_pointer][0][sub_index]};
      end
    end
  end

  assign mg_valid = out_valid && rst_n;
  assign mg_data  = slot_data[front];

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
