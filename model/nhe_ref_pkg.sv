// ============================================================================
// nhe_ref_pkg.sv
// Reference model of the histogram engine
// ============================================================================

package nhe_ref_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int CHANNELS        = 4;
  localparam int PSEUDO_CHANNELS = 2 * CHANNELS;
  localparam int BINS            = 512;
  localparam int BANKS           = 4;
  localparam int BEAT_KEYS       = 4;
  localparam int SPILL_ENTRIES   = 2 * BINS;
  localparam int SPILL_SHIFT     = 15;
  localparam longint SPILL_UNIT  = 64'd1 << SPILL_SHIFT;
  localparam int HASH_SHIFT      = 23;
  localparam int TOTAL_BITS      = 21;
  localparam int WB_BIN_LSB      = 55;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_HASH_MULT  = 12'h008;
  localparam logic [11:0] REG_KEY_COUNT  = 12'h00C;
  localparam logic [11:0] REG_JOB_CFG    = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_ID         = 12'h018;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_DONE        = 1;
  localparam int STATUS_ABORTED     = 2;
  localparam int STATUS_READY       = 3;
  localparam int STATUS_LOST_LSB    = 8;
  localparam int STATUS_OVERRUN_LSB = 16;
  localparam int STATUS_SWITCH_LSB  = 24;

  localparam int JOB_CFG_BIN_SEL    = 8;
  localparam logic [31:0] JOB_CFG_MASK = 32'h0000_0103;
  localparam logic [15:0] ID_MAGIC  = 16'h4E48;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Error count
  // ==========================================================================
  int unsigned error_count;

  function automatic void report_error(string text);
    error_count++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Hash
  // ==========================================================================
  function automatic int unsigned bin_of(logic [31:0] key, logic [31:0] hash_mult);
    logic [31:0] product;
    product = key * hash_mult;
    return int'(product[31:HASH_SHIFT]);
  endfunction

  // Smallest key that hashes to a given bin; hash_mult must be odd.
  function automatic logic [31:0] key_for_bin(int unsigned bin, logic [31:0] hash_mult, int unsigned start);
    logic [31:0] key;
    key = start;
    while (bin_of(key, hash_mult) != bin) begin
      key = key + 1;
    end
    return key;
  endfunction

  // ==========================================================================
  // Register rules
  // ==========================================================================
  function automatic bit is_mapped(logic [11:0] address);
    return address inside {REG_CTRL, REG_STATUS, REG_HASH_MULT, REG_KEY_COUNT,
                           REG_JOB_CFG, REG_IRQ_ENABLE, REG_ID};
  endfunction

  function automatic bit is_job_register(logic [11:0] address);
    return address inside {REG_HASH_MULT, REG_KEY_COUNT, REG_JOB_CFG};
  endfunction

  // Write response for a write that the port accepted
  function automatic logic [1:0] write_response(logic [11:0] address, logic [31:0] data,
                                                logic [3:0] strobe, bit busy, bit reset_seen);
    if (!is_mapped(address) || strobe != 4'hF) begin
      return RESP_SLVERR;
    end
    if (address == REG_ID) begin
      return RESP_SLVERR;
    end
    if (is_job_register(address) && busy) begin
      return RESP_SLVERR;
    end
    if (address == REG_CTRL && data[0] && (busy || reset_seen)) begin
      return RESP_SLVERR;
    end
    return RESP_OKAY;
  endfunction

  function automatic logic [1:0] read_response(logic [11:0] address);
    return is_mapped(address) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  function automatic logic [31:0] id_value(int key_lanes);
    return {ID_MAGIC, 8'(key_lanes), ID_VERSION};
  endfunction

  // ==========================================================================
  // DRAM tables of one channel
  // ==========================================================================
  class nhe_dram_model;

    int              channel;
    longint unsigned spill_table  [SPILL_ENTRIES];
    longint unsigned result_table [BINS];
    bit              zeroed       [SPILL_ENTRIES];
    bit              written      [BINS];
    bit              job_open;
    bit              home;
    int              zero_writes;
    int              spill_adds;
    int              result_writes;
    int              next_result_bin;
    int              total_commands;

    function new(int channel_index);
      channel = channel_index;
      job_open = 0;
      total_commands = 0;
      fill(32'h5EED_0000 + channel_index);
    endfunction

    // Garbage contents, so that a missing write-zero or write-back shows
    function void fill(int unsigned seed);
      int unsigned state;
      state = seed;
      for (int index = 0; index < SPILL_ENTRIES; index++) begin
        state = state * 1103515245 + 12345;
        spill_table[index] = longint'(state) << 15;
      end
      for (int bin = 0; bin < BINS; bin++) begin
        state = state * 1103515245 + 12345;
        result_table[bin] = longint'(state & 32'h001F_FFFF);
      end
    endfunction

    function void start_job(bit is_home);
      job_open = 1;
      home = is_home;
      zero_writes = 0;
      spill_adds = 0;
      result_writes = 0;
      next_result_bin = 0;
      for (int index = 0; index < SPILL_ENTRIES; index++) begin
        zeroed[index] = 0;
      end
      for (int bin = 0; bin < BINS; bin++) begin
        written[bin] = 0;
      end
    endfunction

    function void close_job();
      job_open = 0;
    endfunction

    function void apply(logic write, logic [10:0] address, logic [63:0] data);
      int   index;
      int   bin;
      logic result;
      logic pseudo_channel;
      string where;

      total_commands++;
      result = address[10];
      pseudo_channel = address[9];
      bin = int'(address[8:0]);
      index = int'(address[9:0]);
      where = $sformatf("channel %0d command write=%0d addr=%03h data=%016h", channel, write, address, data);

      if (!job_open) begin
        report_error({where, ": command outside a job"});
        return;
      end

      // Write-zero of the spill table
      if (!result && write) begin
        if (data != 64'd0) begin
          report_error({where, ": spill table written with a nonzero value"});
        end
        if (index != zero_writes) begin
          report_error($sformatf("%s: spill clear out of order, expected address %0d", where, zero_writes));
        end
        if (spill_adds != 0 || result_writes != 0) begin
          report_error({where, ": write-zero after an add or a write-back"});
        end
        zeroed[index] = 1;
        zero_writes++;
        spill_table[index] = data;
        return;
      end

      // Spill add
      if (!result && !write) begin
        if (zero_writes != SPILL_ENTRIES) begin
          report_error({where, ": spill add before the spill table was cleared"});
        end
        if (data == 64'd0 || data[SPILL_SHIFT-1:0] != '0 || data[63:SPILL_SHIFT+16] != '0) begin
          report_error({where, ": spill add not 2^15 times a count of 1 to 65,535"});
        end
        spill_adds++;
        spill_table[index] = spill_table[index] + data;
        return;
      end

      // Result write-back
      if (result && write) begin
        if (!home) begin
          report_error({where, ": result write from a channel that is not home"});
        end
        if (pseudo_channel) begin
          report_error({where, ": result write with the pseudo-channel bit set"});
        end
        if (data[63:TOTAL_BITS] != '0) begin
          report_error({where, ": result word above 21 bits"});
        end
        if (zero_writes != SPILL_ENTRIES) begin
          report_error({where, ": result write before the spill table was cleared"});
        end
        if (written[bin]) begin
          report_error({where, ": result bin written twice"});
        end
        if (bin != next_result_bin) begin
          report_error($sformatf("%s: result bin out of order, expected bin %0d", where, next_result_bin));
        end
        written[bin] = 1;
        next_result_bin = bin + 1;
        result_writes++;
        result_table[bin] = data;
        return;
      end

      report_error({where, ": add to the result table"});
    endfunction

    // Command counts of a completed job
    function void check_complete();
      if (zero_writes != SPILL_ENTRIES) begin
        report_error($sformatf("channel %0d: %0d write-zero commands, expected %0d",
                               channel, zero_writes, SPILL_ENTRIES));
      end
      if (home && result_writes != BINS) begin
        report_error($sformatf("channel %0d: %0d result writes, expected %0d", channel, result_writes, BINS));
      end
      if (!home && result_writes != 0) begin
        report_error($sformatf("channel %0d: %0d result writes from a channel that is not home",
                               channel, result_writes));
      end
    endfunction

  endclass

  // ==========================================================================
  // Job model
  // ==========================================================================
  class nhe_ref_model;

    logic [31:0]     hash_mult;
    logic [31:0]     key_count;
    int              home;
    bit              full_bin;
    int              key_lanes;
    longint unsigned histogram  [BINS];
    longint unsigned pc_total   [PSEUDO_CHANNELS][BINS];
    longint unsigned bank_total [PSEUDO_CHANNELS][BANKS][BINS];
    longint unsigned observed   [BINS];
    longint unsigned spill_seen [PSEUDO_CHANNELS][BINS];

    function new();
      start_job(32'd1, 32'd0, 0, 0, 4);
    endfunction

    function void start_job(logic [31:0] multiplier, logic [31:0] count, int home_channel,
                            bit full, int lanes);
      hash_mult = multiplier;
      key_count = count;
      home = home_channel;
      full_bin = full;
      key_lanes = lanes;
      for (int bin = 0; bin < BINS; bin++) begin
        histogram[bin] = 0;
        observed[bin] = 0;
        for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
          pc_total[pc][bin] = 0;
          spill_seen[pc][bin] = 0;
          for (int bank = 0; bank < BANKS; bank++) begin
            bank_total[pc][bank][bin] = 0;
          end
        end
      end
    endfunction

    // Key column of one pseudo-channel in stream order; keys past the count are not counted
    function void add_stream(int pc, logic [31:0] keys [$]);
      int unsigned beats;
      beats = (key_count + BEAT_KEYS - 1) / BEAT_KEYS;
      for (int unsigned beat = 0; beat < beats; beat++) begin
        int unsigned lane_bin [BEAT_KEYS];
        bit          lane_valid [BEAT_KEYS];
        for (int lane = 0; lane < BEAT_KEYS; lane++) begin
          longint unsigned position;
          position = longint'(beat) * BEAT_KEYS + lane;
          lane_valid[lane] = (position < key_count) && (position < keys.size());
          lane_bin[lane] = lane_valid[lane] ? bin_of(keys[position], hash_mult) : 0;
          if (lane_valid[lane]) begin
            histogram[lane_bin[lane]]++;
            pc_total[pc][lane_bin[lane]]++;
          end
        end

        // Same-bin keys of a beat combine into the bank of their first lane
        for (int lane = 0; lane < BEAT_KEYS; lane++) begin
          bit first;
          int count;
          if (!lane_valid[lane]) continue;
          first = 1;
          for (int earlier = 0; earlier < lane; earlier++) begin
            if (lane_valid[earlier] && lane_bin[earlier] == lane_bin[lane]) first = 0;
          end
          if (!first) continue;
          count = 0;
          for (int later = lane; later < BEAT_KEYS; later++) begin
            if (lane_valid[later] && lane_bin[later] == lane_bin[lane]) count++;
          end
          bank_total[pc][lane][lane_bin[lane]] += count;
        end
      end
    endfunction

    function longint unsigned total_keys();
      longint unsigned sum;
      sum = 0;
      for (int bin = 0; bin < BINS; bin++) sum += histogram[bin];
      return sum;
    endfunction

    // Most spill units a pseudo-channel's bin can produce
    function longint unsigned spill_bound(int pc, int bin);
      longint unsigned units;
      units = 0;
      if (key_lanes == BANKS) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          units += bank_total[pc][bank][bin] >> SPILL_SHIFT;
        end
      end else begin
        units = pc_total[pc][bin] >> SPILL_SHIFT;
      end
      return units;
    endfunction

    // Sum of the DRAM tables: home result plus every spill table
    function void take_tables(nhe_dram_model table_model);
      for (int pc_local = 0; pc_local < 2; pc_local++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          longint unsigned value;
          value = table_model.spill_table[pc_local * BINS + bin];
          observed[bin] += value;
          spill_seen[table_model.channel * 2 + pc_local][bin] = value;
        end
      end
      if (table_model.channel == home) begin
        for (int bin = 0; bin < BINS; bin++) begin
          observed[bin] += table_model.result_table[bin];
        end
      end
    endfunction

    function longint unsigned observed_keys();
      longint unsigned sum;
      sum = 0;
      for (int bin = 0; bin < BINS; bin++) sum += observed[bin];
      return sum;
    endfunction

    // Compare after take_tables for all four channels. With STATUS.LOST or OVERRUN set,
    // counts may be short but never over.
    function int compare(logic [7:0] lost_bits, logic [7:0] overrun_bits);
      int mismatches;
      longint unsigned deficit;
      mismatches = 0;
      deficit = 0;

      for (int bin = 0; bin < BINS; bin++) begin
        if (observed[bin] > histogram[bin]) begin
          mismatches++;
          if (mismatches <= 8) begin
            report_error($sformatf("bin %0d: DRAM histogram %0d above the model's %0d",
                                   bin, observed[bin], histogram[bin]));
          end
        end else if (observed[bin] < histogram[bin]) begin
          deficit += histogram[bin] - observed[bin];
          if (lost_bits == 8'd0 && overrun_bits == 8'd0) begin
            mismatches++;
            if (mismatches <= 8) begin
              report_error($sformatf("bin %0d: DRAM histogram %0d below the model's %0d",
                                     bin, observed[bin], histogram[bin]));
            end
          end
        end
      end

      // Spill arithmetic
      for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          if (spill_seen[pc][bin][SPILL_SHIFT-1:0] != '0) begin
            mismatches++;
            report_error($sformatf("pc %0d bin %0d: spill table %0d not a multiple of 2^15",
                                   pc, bin, spill_seen[pc][bin]));
          end else if ((spill_seen[pc][bin] >> SPILL_SHIFT) > spill_bound(pc, bin)) begin
            mismatches++;
            report_error($sformatf("pc %0d bin %0d: %0d spill units, at most %0d possible",
                                   pc, bin, spill_seen[pc][bin] >> SPILL_SHIFT, spill_bound(pc, bin)));
          end
        end
      end

      // Saturation and a dropped beat always lose keys, so either bit with nothing missing is wrong too
      if ((lost_bits != 8'd0 || overrun_bits != 8'd0) && deficit == 0) begin
        mismatches++;
        report_error($sformatf("LOST %02h or OVERRUN %02h set and no count missing", lost_bits, overrun_bits));
      end
      if (deficit != 0) begin
        $display("%t histogram short by %0d keys with LOST %02h and OVERRUN %02h", $realtime, deficit,
                 lost_bits, overrun_bits);
      end
      return mismatches;
    endfunction

    // A bank sub-counter that passes 2^16 - 1 with no credit is the only way to lose counts
    function bit saturation_possible(int pc);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          if (bank_total[pc][bank][bin] >= 64'd65536) return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
