// ============================================================================
// nhe_bank.sv
// Counter bank with read-modify-write pipeline
// ============================================================================

module nhe_bank
  import nhe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          upd_valid,
  input  logic [BIN_WIDTH-1:0]          upd_bin,
  input  logic [UPDATE_COUNT_WIDTH-1:0] upd_count,
  input  logic                          clear_start,
  output logic                          clear_busy,
  input  logic                          merge_ren,
  input  logic [WORD_ADDR_WIDTH-1:0]    merge_raddr,
  output logic [WORD_WIDTH-1:0]         merge_rdata,
  input  logic                          credit_grant,
  output logic                          credit_held,
  output logic                          spill_valid,
  output logic [BIN_WIDTH-1:0]          spill_bin,
  output logic                          lost_event,
  output logic                          busy
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                          bank_clock;
  logic                          gate_enable;

  logic                          stage5_valid;
  logic [BIN_WIDTH-1:0]          stage5_bin;
  logic [UPDATE_COUNT_WIDTH-1:0] stage5_count;

  logic                          stage6_valid;
  logic [BIN_WIDTH-1:0]          stage6_bin;
  logic [UPDATE_COUNT_WIDTH-1:0] stage6_count;
  logic [WORD_ADDR_WIDTH-1:0]    stage6_address;

  logic                          stage7_valid;
  logic [BIN_WIDTH-1:0]          stage7_bin;
  logic [UPDATE_COUNT_WIDTH-1:0] stage7_count;
  logic                          match_stage7;
  logic                          match_write;
  logic                          match_hold1;
  logic                          select_write;
  logic                          select_hold1;
  logic                          select_hold2;
  logic                          select_read;

  logic                          read_pending;
  logic [WORD_WIDTH-1:0]         read_data;
  logic                          sram_ren;
  logic [WORD_ADDR_WIDTH-1:0]    sram_raddr;
  logic [WORD_WIDTH-1:0]         sram_rdata;

  logic                          write_valid;
  logic [WORD_ADDR_WIDTH-1:0]    write_address;
  logic [WORD_WIDTH-1:0]         write_word;

  logic                          hold1_valid;
  logic [WORD_ADDR_WIDTH-1:0]    hold1_address;
  logic [WORD_WIDTH-1:0]         hold1_word;
  logic                          hold2_valid;
  logic [WORD_WIDTH-1:0]         hold2_word;

  logic [WORD_WIDTH-1:0]         source_word;
  logic [SUB_SELECT_WIDTH-1:0]   sub_select;
  logic [COUNTER_WIDTH-1:0]      counter;
  logic [COUNTER_WIDTH:0]        sum;
  logic                          over;
  logic                          spill;
  logic                          lost;
  logic [COUNTER_WIDTH-1:0]      new_counter;
  logic [WORD_WIDTH-1:0]         new_word;

  logic                          clear_active;
  logic                          clear_go;
  logic [WORD_ADDR_WIDTH-1:0]    clear_address;

  // --------------------------------------------------------------------------
  // Bank clock gate
  // --------------------------------------------------------------------------
  // The reset term keeps the clock running so that the synchronous reset
  // reaches every register of the bank.
  assign gate_enable = !rst_n
                     | upd_valid
                     | clear_start
                     | clear_active
                     | merge_ren
                     | credit_grant
                     | stage5_valid
                     | stage6_valid
                     | stage7_valid
                     | write_valid
                     | hold1_valid
                     | hold2_valid
                     | read_pending;

  nhe_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (bank_clock)
  );

  // --------------------------------------------------------------------------
  // Stage 5: update register
  // --------------------------------------------------------------------------
  // Updates are dropped while a clear is pending or running, because the
  // clear owns the write port.
  always_ff @(posedge bank_clock) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= upd_valid && !clear_start && !clear_active;
    end
  end

  always_ff @(posedge bank_clock) begin
    stage5_bin   <= upd_bin;
    stage5_count <= upd_count;
  end

  // --------------------------------------------------------------------------
  // SRAM read port
  // --------------------------------------------------------------------------
  // A merge read takes the port only when no update sits in stage 5.
  assign sram_ren = stage5_valid | merge_ren;

  always_comb begin
    if (stage5_valid) begin
      sram_raddr = stage5_bin[BIN_WIDTH-1:SUB_SELECT_WIDTH];
    end else begin
      sram_raddr = merge_raddr;
    end
  end

  nhe_sram_128x64 u_sram (
    .rclk  (bank_clock),
    .ren   (sram_ren),
    .raddr (sram_raddr),
    .rdata (sram_rdata),
    .wclk  (bank_clock),
    .wen   (write_valid),
    .waddr (write_address),
    .wdata (write_word),
    .wmask ({WORD_WIDTH{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Stage 6: read data and forward match
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clock) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      read_pending <= sram_ren;
    end
  end

  always_ff @(posedge bank_clock) begin
    stage6_bin   <= stage5_bin;
    stage6_count <= stage5_count;
  end

  always_ff @(posedge bank_clock) begin
    if (read_pending) begin
      read_data <= sram_rdata;
    end
  end

  assign merge_rdata = read_data;

  // Older updates of the same word whose writes land at or after this
  // update's read are found here, one cycle early. The youngest match wins,
  // and the choice is registered one-hot so that stage 7 selects its source
  // word from flops without a priority chain.
  assign stage6_address = stage6_bin[BIN_WIDTH-1:SUB_SELECT_WIDTH];
  assign match_stage7   = stage7_valid && (stage7_bin[BIN_WIDTH-1:SUB_SELECT_WIDTH] == stage6_address);
  assign match_write    = write_valid && (write_address == stage6_address);
  assign match_hold1    = hold1_valid && (hold1_address == stage6_address);

  always_ff @(posedge bank_clock) begin
    select_write <= match_stage7;
    select_hold1 <= !match_stage7 && match_write;
    select_hold2 <= !match_stage7 && !match_write && match_hold1;
    select_read  <= !match_stage7 && !match_write && !match_hold1;
  end

  // --------------------------------------------------------------------------
  // Stage 7: increment and forward
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clock) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge bank_clock) begin
    stage7_bin   <= stage6_bin;
    stage7_count <= stage6_count;
  end

  // Word select
  assign source_word = ({WORD_WIDTH{select_write}} & write_word)
                     | ({WORD_WIDTH{select_hold1}} & hold1_word)
                     | ({WORD_WIDTH{select_hold2}} & hold2_word)
                     | ({WORD_WIDTH{select_read}}  & read_data);

  // Add
  assign sub_select = stage7_bin[SUB_SELECT_WIDTH-1:0];
  assign counter    = source_word[sub_select*COUNTER_WIDTH +: COUNTER_WIDTH];
  assign sum        = {1'b0, counter} + {{(COUNTER_WIDTH+1-UPDATE_COUNT_WIDTH){1'b0}}, stage7_count};

  // Spill and saturation
  // With a credit the counter keeps the sum less one spill unit. Without one
  // it keeps the sum, saturated, and offers again at its next update.
  assign over  = sum[COUNTER_WIDTH] | sum[SPILL_SHIFT];
  assign spill = over & credit_held;
  assign lost  = sum[COUNTER_WIDTH] & !credit_held;

  always_comb begin
    if (spill) begin
      new_counter = {sum[COUNTER_WIDTH], sum[SPILL_SHIFT-1:0]};
    end else if (sum[COUNTER_WIDTH]) begin
      new_counter = {COUNTER_WIDTH{1'b1}};
    end else begin
      new_counter = sum[COUNTER_WIDTH-1:0];
    end
  end

  // Word insert
  always_comb begin
    new_word = source_word;
    for (int index = 0; index < (1 << SUB_SELECT_WIDTH); index++) begin
      if (sub_select == SUB_SELECT_WIDTH'(index)) begin
        new_word[index*COUNTER_WIDTH +: COUNTER_WIDTH] = new_counter;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clear sequencer
  // --------------------------------------------------------------------------
  // Clear writes start once stages 5 to 7 are empty and then take the write
  // register every cycle for 128 cycles.
  assign clear_go   = clear_active && !stage5_valid && !stage6_valid && !stage7_valid;
  assign clear_busy = clear_start | clear_active;

  always_ff @(posedge bank_clock) begin
    if (!rst_n) begin
      clear_active  <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
    end else if (clear_go) begin
      clear_active  <= (clear_address != WORD_ADDR_WIDTH'(WORDS - 1));
      clear_address <= clear_address + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: write register
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clock) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage7_valid | clear_go;
    end
  end

  always_ff @(posedge bank_clock) begin
    if (stage7_valid) begin
      write_address <= stage7_bin[BIN_WIDTH-1:SUB_SELECT_WIDTH];
      write_word    <= new_word;
    end else if (clear_go) begin
      write_address <= clear_address;
      write_word    <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clock) begin
    if (!rst_n) begin
      hold1_valid <= 1'b0;
      hold2_valid <= 1'b0;
    end else begin
      hold1_valid <= write_valid;
      hold2_valid <= hold1_valid;
    end
  end

  always_ff @(posedge bank_clock) begin
    hold1_address <= write_address;
    hold1_word    <= write_word;
    hold2_word    <= hold1_word;
  end

  // --------------------------------------------------------------------------
  // Spill offer, credit and lost count
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clock) begin
    if (!rst_n) begin
      credit_held <= 1'b0;
      spill_valid <= 1'b0;
      lost_event  <= 1'b0;
    end else begin
      credit_held <= (credit_held && !(stage7_valid && spill)) || credit_grant;
      spill_valid <= stage7_valid && spill;
      lost_event  <= stage7_valid && lost;
    end
  end

  always_ff @(posedge bank_clock) begin
    if (stage7_valid) begin
      spill_bin <= stage7_bin;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign busy = stage5_valid | stage6_valid | stage7_valid | write_valid | clear_busy;

endmodule
