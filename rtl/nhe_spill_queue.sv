// ============================================================================
// nhe_spill_queue.sv
// Coalescing spill queue with bank credits
// ============================================================================

module nhe_spill_queue
  import nhe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,
  input  logic [BANKS-1:0]                    offer_valid,
  input  logic [BANKS-1:0][BIN_WIDTH-1:0]     offer_bin,
  input  logic [BANKS-1:0]                    credit_held,
  output logic [BANKS-1:0]                    credit_grant,
  output logic                                head_valid,
  output logic [BIN_WIDTH-1:0]                head_bin,
  output logic [SPILL_COUNT_WIDTH-1:0]        head_count,
  input  logic                                pop,
  output logic                                empty,
  output logic                                lost_event
);

  localparam int INDEX_WIDTH      = 4;
  localparam int LEVEL_WIDTH      = INDEX_WIDTH + 1;
  localparam int BANK_INDEX_WIDTH = 2;
  localparam int JOIN_WIDTH       = 3;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic [BIN_WIDTH-1:0]              entry_bin   [SPILL_DEPTH];
  logic [SPILL_COUNT_WIDTH-1:0]      entry_count [SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0]            entry_valid;
  logic [SPILL_DEPTH-1:0]            head_select;
  logic [SPILL_DEPTH-1:0]            tail_select;
  logic [LEVEL_WIDTH-1:0]            occupied;

  logic [BANKS-1:0]                  earlier_same;
  logic [BANKS-1:0][JOIN_WIDTH-1:0]  join_count;

  logic [BANKS-1:0]                  input_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0]   input_bin;
  logic [BANKS-1:0]                  stage_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0]   stage_bin;
  logic [BANKS-1:0][SPILL_DEPTH-1:0] stage_hit;
  logic [BANKS-1:0][BANKS-1:0]       stage_prior;
  logic [BANKS-1:0]                  stage_earlier_same;
  logic [BANKS-1:0][JOIN_WIDTH-1:0]  stage_join_count;
  logic [BANKS-1:0][SPILL_DEPTH-1:0] opened_slot;
  logic [BANKS-1:0]                  opened;
  logic [BANKS-1:0]                  opened_head;
  logic [BANKS-1:0]                  stage_hit_head;
  logic [BANKS-1:0]                  stage_hit_other;
  logic [BANKS-1:0][SPILL_DEPTH-1:0] match;
  logic [SPILL_DEPTH-1:0]            head_select_next;
  logic                              empty_after_pop;

  logic                              pop_taken;
  logic [BANKS-1:0][SPILL_DEPTH-1:0] hit;
  logic [BANKS-1:0]                  hit_other;
  logic [BANKS-1:0]                  hit_head;
  logic [BANKS-1:0]                  hit_any;
  logic [BANKS-1:0]                  opens;
  logic [BANKS-1:0][SPILL_DEPTH-1:0] open_slot;
  logic [2:0]                        open_total;

  logic [BANKS-1:0]                  slot_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0]   slot_bin;
  logic [BANKS-1:0][JOIN_WIDTH-1:0]  slot_count;
  logic [BANKS-1:0][1:0]             rank;
  logic [BANKS-1:0][BANKS-1:0]       slot_pick;

  logic [SPILL_DEPTH-1:0]            write_new;
  logic [BIN_WIDTH-1:0]              new_bin   [SPILL_DEPTH];
  logic [JOIN_WIDTH-1:0]             new_count [SPILL_DEPTH];
  logic [JOIN_WIDTH-1:0]             add_count [SPILL_DEPTH];
  logic [3:0]                        low_sum        [SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0]            upper_full;
  logic [SPILL_DEPTH-1:0]            overflow;
  logic [SPILL_COUNT_WIDTH-1:0]      absorbed_count [SPILL_DEPTH];
  logic                              saturating;

  logic [5:0]                        outstanding;
  logic [BANKS-1:0]                  needs_credit;
  logic [BANK_INDEX_WIDTH-1:0]       grant_pointer;
  logic [BANKS-1:0]                  grant_next;
  logic [BANK_INDEX_WIDTH-1:0]       grant_index;
  logic                              grant_found;

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  // The queue counts as empty only with no offer in its own pipeline, so that
  // a spill in transit cannot be missed at the end of a job.
  assign empty      = !head_valid && (input_valid == '0) && (stage_valid == '0);
  assign pop_taken  = pop && head_valid;

  always_comb begin
    head_bin   = '0;
    head_count = '0;
    for (int j = 0; j < SPILL_DEPTH; j++) begin
      head_bin   = head_bin   | ({BIN_WIDTH{head_select[j]}} & entry_bin[j]);
      head_count = head_count | ({SPILL_COUNT_WIDTH{head_select[j]}} & entry_count[j]);
    end
  end

  // --------------------------------------------------------------------------
  // Offer pipeline
  // --------------------------------------------------------------------------
  // Offers are registered as they arrive, compared with the entries in the
  // next cycle and applied in the one after, to keep the long offer wires
  // and the bin compare out of the allocation path. The compare also covers
  // what changes before the offer is applied: the entry popped in the same
  // cycle, and entries opened by the offers applied meanwhile, which are
  // matched by bin against those offers.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      input_valid <= '0;
      stage_valid <= '0;
      opened_slot <= '0;
      opened      <= '0;
      opened_head <= '0;
    end else begin
      input_valid <= offer_valid;
      stage_valid <= input_valid;
      opened_slot <= open_slot;
      opened      <= opens;
      for (int m = 0; m < BANKS; m++) begin
        opened_head[m] <= slot_pick[0][m] && empty_after_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    input_bin <= offer_bin;
  end

  // Same-cycle offers of one bin join the entry of the lowest bank
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      earlier_same[k] = 1'b0;
      join_count[k]   = JOIN_WIDTH'(1);
      for (int i = 0; i < BANKS; i++) begin
        if (i < k && input_valid[i] && (input_bin[i] == input_bin[k])) begin
          earlier_same[k] = 1'b1;
        end
        if (i > k && input_valid[i] && (input_bin[i] == input_bin[k])) begin
          join_count[k] = join_count[k] + JOIN_WIDTH'(1);
        end
      end
    end
  end

  // The head and non-head hits are also split here, against the head of
  // the next cycle, so that the apply stage does not reduce 16 entries.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int j = 0; j < SPILL_DEPTH; j++) begin
        match[k][j] = input_valid[k] && !flush && entry_valid[j] && !(pop_taken && head_select[j])
                      && (entry_bin[j] == input_bin[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      stage_bin[k]          <= input_bin[k];
      stage_earlier_same[k] <= earlier_same[k];
      stage_join_count[k]   <= join_count[k];
      stage_hit[k]          <= match[k];
      stage_hit_head[k]     <= |(match[k] & head_select_next);
      stage_hit_other[k]    <= |(match[k] & ~head_select_next);
      for (int m = 0; m < BANKS; m++) begin
        stage_prior[k][m] <= input_valid[k] && !flush && stage_valid[m] && (stage_bin[m] == input_bin[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offer match
  // --------------------------------------------------------------------------
  // The head entry stops absorbing in the cycle it is popped, so an offer
  // of its bin in that cycle opens a new entry. An entry opened in the
  // cycle before is the head exactly when it was the first opening into a
  // queue left empty by that cycle's pop, because entries are kept in
  // arrival order and never outnumber the slots.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int j = 0; j < SPILL_DEPTH; j++) begin
        hit[k][j] = stage_hit[k][j];
        for (int m = 0; m < BANKS; m++) begin
          if (stage_prior[k][m] && opened_slot[m][j]) begin
            hit[k][j] = 1'b1;
          end
        end
      end
      hit_other[k] = stage_hit_other[k];
      hit_head[k]  = stage_hit_head[k];
      for (int m = 0; m < BANKS; m++) begin
        if (stage_prior[k][m] && opened[m] && !opened_head[m]) begin
          hit_other[k] = 1'b1;
        end
        if (stage_prior[k][m] && opened_head[m]) begin
          hit_head[k] = 1'b1;
        end
      end
      hit_any[k]   = hit_other[k] || (hit_head[k] && !pop_taken);
      opens[k]     = stage_valid[k] && !hit_any[k] && !stage_earlier_same[k] && !flush;
    end
  end

  // --------------------------------------------------------------------------
  // New entries
  // --------------------------------------------------------------------------
  // Opening offers fill the slots from the tail in bank order. Slot o takes
  // the opening offer of rank o, and the tail is kept one-hot so that each
  // entry knows its slot from flops.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      rank[k] = '0;
      for (int i = 0; i < k; i++) begin
        rank[k] = rank[k] + {1'b0, opens[i]};
      end
      for (int o = 0; o < BANKS; o++) begin
        slot_pick[o][k] = opens[k] && (rank[k] == 2'(o));
      end
    end
    open_total = '0;
    for (int k = 0; k < BANKS; k++) begin
      open_total = open_total + {2'b00, opens[k]};
    end
    for (int o = 0; o < BANKS; o++) begin
      slot_valid[o] = |slot_pick[o];
      slot_bin[o]   = '0;
      slot_count[o] = '0;
      for (int k = 0; k < BANKS; k++) begin
        slot_bin[o]   = slot_bin[o]   | ({BIN_WIDTH{slot_pick[o][k]}} & stage_bin[k]);
        slot_count[o] = slot_count[o] | ({JOIN_WIDTH{slot_pick[o][k]}} & stage_join_count[k]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SPILL_DEPTH; j++) begin
      write_new[j] = 1'b0;
      new_bin[j]   = '0;
      new_count[j] = '0;
      for (int o = 0; o < BANKS; o++) begin
        if (tail_select[(j - o + SPILL_DEPTH) % SPILL_DEPTH]) begin
          write_new[j] = write_new[j] | slot_valid[o];
          new_bin[j]   = new_bin[j]   | slot_bin[o];
          new_count[j] = new_count[j] | slot_count[o];
        end
      end
    end
    for (int k = 0; k < BANKS; k++) begin
      for (int j = 0; j < SPILL_DEPTH; j++) begin
        open_slot[k][j] = 1'b0;
        for (int o = 0; o < BANKS; o++) begin
          if (slot_pick[o][k] && tail_select[(j - o + SPILL_DEPTH) % SPILL_DEPTH]) begin
            open_slot[k][j] = 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Absorb
  // --------------------------------------------------------------------------
  // An entry adds at most four offers a cycle, so its count overflows only
  // when the bits above the low three are all ones. A spill absorbed by a
  // saturated entry is lost and reported.
  always_comb begin
    saturating = 1'b0;
    for (int j = 0; j < SPILL_DEPTH; j++) begin
      add_count[j] = '0;
      for (int k = 0; k < BANKS; k++) begin
        add_count[j] = add_count[j] + {{(JOIN_WIDTH-1){1'b0}}, hit[k][j]};
      end
      low_sum[j]    = {1'b0, entry_count[j][2:0]} + {1'b0, add_count[j]};
      upper_full[j] = &entry_count[j][SPILL_COUNT_WIDTH-1:3];
      overflow[j]   = upper_full[j] && low_sum[j][3];
      if (overflow[j]) begin
        absorbed_count[j] = {SPILL_COUNT_WIDTH{1'b1}};
      end else if (low_sum[j][3]) begin
        absorbed_count[j] = {entry_count[j][SPILL_COUNT_WIDTH-1:3] + 1'b1, low_sum[j][2:0]};
      end else begin
        absorbed_count[j] = {entry_count[j][SPILL_COUNT_WIDTH-1:3], low_sum[j][2:0]};
      end
      if (!flush && overflow[j] && !(pop_taken && head_select[j])) begin
        saturating = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int j = 0; j < SPILL_DEPTH; j++) begin
      if (write_new[j]) begin
        entry_bin[j]   <= new_bin[j];
        entry_count[j] <= {{(SPILL_COUNT_WIDTH-JOIN_WIDTH){1'b0}}, new_count[j]};
      end else if (!flush) begin
        entry_count[j] <= absorbed_count[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      lost_event  <= 1'b0;
    end else if (flush) begin
      entry_valid <= '0;
      lost_event  <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~({SPILL_DEPTH{pop_taken}} & head_select)) | write_new;
      lost_event  <= saturating;
    end
  end

  // Pointers
  assign head_select_next = pop_taken ? {head_select[SPILL_DEPTH-2:0], head_select[SPILL_DEPTH-1]} : head_select;
  assign empty_after_pop  = (occupied == '0) || ((occupied == LEVEL_WIDTH'(1)) && pop_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= SPILL_DEPTH'(1);
      tail_select <= SPILL_DEPTH'(1);
      occupied    <= '0;
      head_valid  <= 1'b0;
    end else if (flush) begin
      tail_select <= head_select;
      occupied    <= '0;
      head_valid  <= 1'b0;
    end else begin
      head_select <= head_select_next;
      head_valid  <= (opens != '0) || !empty_after_pop;
      case (open_total)
        3'd1:    tail_select <= {tail_select[SPILL_DEPTH-2:0], tail_select[SPILL_DEPTH-1]};
        3'd2:    tail_select <= {tail_select[SPILL_DEPTH-3:0], tail_select[SPILL_DEPTH-1:SPILL_DEPTH-2]};
        3'd3:    tail_select <= {tail_select[SPILL_DEPTH-4:0], tail_select[SPILL_DEPTH-1:SPILL_DEPTH-3]};
        3'd4:    tail_select <= {tail_select[SPILL_DEPTH-5:0], tail_select[SPILL_DEPTH-1:SPILL_DEPTH-4]};
        default: tail_select <= tail_select;
      endcase
      occupied <= occupied - {{(LEVEL_WIDTH-1){1'b0}}, pop_taken} + {2'b00, open_total};
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Every offer in flight, at the port or in the offer pipeline, is counted
  // as a new entry and every credit as a future one, so an offer made with a
  // credit always finds a free entry.
  always_comb begin
    outstanding = {1'b0, occupied};
    for (int b = 0; b < BANKS; b++) begin
      outstanding     = outstanding + {5'b0, offer_valid[b]} + {5'b0, input_valid[b]} + {5'b0, stage_valid[b]}
                      + {5'b0, credit_held[b]} + {5'b0, credit_grant[b]};
      needs_credit[b] = !credit_held[b] && !credit_grant[b];
    end
  end

  // Round robin from the pointer
  always_comb begin
    grant_found = 1'b0;
    grant_index = grant_pointer;
    for (int step = 0; step < BANKS; step++) begin
      if (!grant_found && needs_credit[BANK_INDEX_WIDTH'(grant_pointer + BANK_INDEX_WIDTH'(step))]) begin
        grant_found = 1'b1;
        grant_index = BANK_INDEX_WIDTH'(grant_pointer + BANK_INDEX_WIDTH'(step));
      end
    end
    grant_next = '0;
    if (grant_found && !flush && (outstanding < 6'(SPILL_DEPTH))) begin
      grant_next[grant_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_grant  <= '0;
      grant_pointer <= '0;
    end else begin
      credit_grant <= grant_next;
      if (grant_next != '0) begin
        grant_pointer <= grant_index + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The head test of entries opened a cycle earlier relies on the credits
  // never letting the entries outnumber the slots. From an unknown power-up
  // state the count means nothing until reset has acted once, so the check
  // waits for it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || flush || !reset_seen)
    ({1'b0, occupied} - {5'b0, pop_taken} + {3'b0, open_total}) <= 6'(SPILL_DEPTH))
    else $error("nhe_spill_queue: more entries than slots");
`endif

endmodule
