// ============================================================================
// part_tb.sv
// Partition job against a behavioural histogram
// ============================================================================

`timescale 1ns/1ps

module part_tb;
  import nhe_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int HOT_KEYS      = 400000;
  localparam int SHORT_KEYS    = 4001;
  localparam int WATCHDOG_NS   = 2000000;
  localparam int LATENCY_LIMIT = 10;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                       ck_ch;
  logic                       clk_bd;
  logic                       scan_clk;
  logic                       rst_ch_n;
  logic                       scan_mode;
  logic                       scan_en;
  logic [3:0]                 scan_in;
  logic [3:0]                 scan_out;
  logic [1:0][DFI_WIDTH-1:0]  dfi_rddata;
  logic [1:0]                 dfi_rddata_valid;
  logic [1:0]                 dfi_rddata_key;
  logic                       cmd_valid;
  logic                       cmd_ready;
  logic                       cmd_write;
  logic [CMD_ADDR_WIDTH-1:0]  cmd_addr;
  logic [CMD_DATA_WIDTH-1:0]  cmd_data;
  logic                       mg_valid;
  logic                       mg_ready;
  logic [WORD_WIDTH-1:0]      mg_data;
  logic                       wb_valid;
  logic                       wb_ready;
  logic [WORD_WIDTH-1:0]      wb_data;
  logic                       ctl_bin_sel;
  logic                       ctl_start;
  logic                       ctl_abort;
  logic                       ctl_home;
  logic [KEY_WIDTH-1:0]       ctl_hash_mult;
  logic [KEY_COUNT_WIDTH-1:0] ctl_key_count;
  logic                       sts_switch_done;
  logic                       sts_ready;
  logic                       sts_done;
  logic [1:0]                 sts_lost;
  logic [1:0]                 sts_overrun;

  nhe_part dut (
    .ck_ch               (ck_ch),
    .clk_bd              (clk_bd),
    .scan_clk            (scan_clk),
    .rst_ch_n            (rst_ch_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .dfi_rddata_p0       (dfi_rddata[0]),
    .dfi_rddata_valid_p0 (dfi_rddata_valid[0]),
    .dfi_rddata_key_p0   (dfi_rddata_key[0]),
    .dfi_rddata_p1       (dfi_rddata[1]),
    .dfi_rddata_valid_p1 (dfi_rddata_valid[1]),
    .dfi_rddata_key_p1   (dfi_rddata_key[1]),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_write           (cmd_write),
    .cmd_addr            (cmd_addr),
    .cmd_data            (cmd_data),
    .mg_valid            (mg_valid),
    .mg_ready            (mg_ready),
    .mg_data             (mg_data),
    .wb_valid            (wb_valid),
    .wb_ready            (wb_ready),
    .wb_data             (wb_data),
    .ctl_bin_sel         (ctl_bin_sel),
    .ctl_start           (ctl_start),
    .ctl_abort           (ctl_abort),
    .ctl_home            (ctl_home),
    .ctl_hash_mult       (ctl_hash_mult),
    .ctl_key_count       (ctl_key_count),
    .sts_switch_done     (sts_switch_done),
    .sts_ready           (sts_ready),
    .sts_done            (sts_done),
    .sts_lost            (sts_lost),
    .sts_overrun         (sts_overrun)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both phases of ck_ch are 334 ps, so that no phase lands on the clock
  // switch's 333 ps pulse limit through rounding.
  initial ck_ch = 1'b0;
  always #0.334 ck_ch = ~ck_ch;

  initial clk_bd = 1'b0;
  always #0.5 clk_bd = ~clk_bd;

  initial scan_clk = 1'b0;
  always #5 scan_clk = ~scan_clk;

  // The bench runs on the source that the job selects.
  logic bench_clk;
  assign bench_clk = ctl_bin_sel ? ck_ch : clk_bd;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  int unsigned reference   [2][BINS];
  logic [63:0] spill_table [2][BINS];
  logic [63:0] result_table [BINS];
  logic        zeroed      [2][BINS];
  logic [31:0] merge_total [2][BINS];
  int          errors;
  int          zero_commands;
  int          spill_commands;
  int          result_commands;
  int          merge_words;
  logic        spill_seen;
  logic        job_home;
  logic [31:0] job_mult;
  int          stream_done;

  function automatic logic [BIN_WIDTH-1:0] hash_bin(logic [31:0] key, logic [31:0] mult);
    logic [63:0] product;
    product = 64'(key) * 64'(mult);
    return product[31:23];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR %0t %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // Sequencer model
  // --------------------------------------------------------------------------
  logic                      held_valid;
  logic                      held_write;
  logic [CMD_ADDR_WIDTH-1:0] held_addr;
  logic [CMD_DATA_WIDTH-1:0] held_data;
  int                        ready_percent;

  always @(negedge bench_clk) begin
    cmd_ready <= ($urandom() % 100) < ready_percent;
  end

  always @(posedge bench_clk) begin
    logic       table_bit;
    logic       pc;
    logic [8:0] bin;
    if (rst_ch_n) begin
      if (held_valid && !(cmd_valid && cmd_write == held_write && cmd_addr == held_addr && cmd_data == held_data)) begin
        fail("command changed before it was accepted");
      end
      held_valid <= cmd_valid && !cmd_ready;
      held_write <= cmd_write;
      held_addr  <= cmd_addr;
      held_data  <= cmd_data;
      if (cmd_valid && cmd_ready) begin
        table_bit = cmd_addr[CMD_TABLE_BIT];
        pc        = cmd_addr[CMD_PC_BIT];
        bin       = cmd_addr[BIN_WIDTH-1:0];
        if (table_bit == TABLE_SPILL && cmd_write) begin
          if (cmd_data != 0) fail("write-zero with data");
          if (spill_seen) fail("write-zero after a spill");
          if (zeroed[pc][bin]) fail($sformatf("write-zero twice pc %0d bin %0d", pc, bin));
          zeroed[pc][bin]      = 1'b1;
          spill_table[pc][bin] = '0;
          zero_commands++;
        end else if (table_bit == TABLE_SPILL) begin
          if (!zeroed[pc][bin]) fail($sformatf("spill before write-zero pc %0d bin %0d", pc, bin));
          if (cmd_data[SPILL_SHIFT-1:0] != 0 || cmd_data == 0) fail($sformatf("spill data %h", cmd_data));
          spill_seen           = 1'b1;
          spill_table[pc][bin] = spill_table[pc][bin] + cmd_data;
          spill_commands++;
        end else begin
          if (!cmd_write || pc != 1'b0) fail("result command form");
          if (!job_home) fail("result command from a partition that is not home");
          result_table[bin] = cmd_data;
          result_commands++;
        end
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Merge collector and write-back feeder
  // --------------------------------------------------------------------------
  logic [WORD_WIDTH-1:0] wb_queue [$];

  always @(negedge bench_clk) begin
    mg_ready <= ($urandom() % 4) != 0;
  end

  always @(posedge bench_clk) begin
    logic [63:0] word;
    if (rst_ch_n && mg_valid && mg_ready) begin
      if (merge_words >= BINS) begin
        fail("merge word past the last bin");
      end else begin
        merge_total[0][merge_words] = mg_data[31:0];
        merge_total[1][merge_words] = mg_data[63:32];
        word                        = '0;
        word[63:55]                 = 9'(merge_words);
        word[20:0]                  = 21'(mg_data[31:0] + mg_data[63:32]);
        if (job_home) wb_queue.push_back(word);
      end
      merge_words++;
    end
  end

  // A word once offered stays offered until it is taken, as at a FIFO.
  logic wb_taken;

  always @(posedge bench_clk) begin
    wb_taken <= wb_valid && wb_ready;
    if (wb_ready && !job_home) fail("write-back ready at a partition that is not home");
  end

  always @(negedge bench_clk) begin
    if (wb_taken) begin
      void'(wb_queue.pop_front());
      wb_valid <= 1'b0;
    end
    if (wb_queue.size() != 0 && (wb_valid && !wb_taken || ($urandom() % 3) != 0)) begin
      wb_valid <= 1'b1;
      wb_data  <= wb_queue[0];
    end
  end

  // --------------------------------------------------------------------------
  // Reset behaviour
  // --------------------------------------------------------------------------
  always @(posedge bench_clk) begin
    #0.01;
    if (!rst_ch_n && (cmd_valid || mg_valid || wb_ready)) fail("handshake active in reset");
  end

  // --------------------------------------------------------------------------
  // Key streams
  // --------------------------------------------------------------------------
  logic [31:0] hot_keys [4];

  // Hot beats come in three patterns: one hot key per lane, so that every
  // bank crosses the spill level in the same cycle; one hot key in every
  // lane, combined into one bank; and a mix with random keys.
  function automatic logic [127:0] hot_beat();
    logic [127:0] beat;
    int           pattern;
    int           roll;
    pattern = $urandom() % 4;
    for (int lane = 0; lane < BEAT_KEYS; lane++) begin
      roll = $urandom() % 100;
      case (pattern)
        0, 1:    beat[32*lane +: 32] = hot_keys[lane];
        2:       beat[32*lane +: 32] = hot_keys[0];
        default: beat[32*lane +: 32] = (roll < 50) ? hot_keys[roll % 4] : $urandom();
      endcase
    end
    return beat;
  endfunction

  task automatic stream(int pc, int keys, int hot, int paced = 1);
    int sent;
    int cycle;
    logic [127:0] beat;
    sent  = 0;
    cycle = 0;
    while (sent < keys) begin
      @(negedge bench_clk);
      cycle++;
      dfi_rddata_valid[pc] = 1'b0;
      dfi_rddata_key[pc]   = 1'b0;
      dfi_rddata[pc]       = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (paced != 0 && (cycle % 4) >= KEY_LANES) continue;
      if (($urandom() % 100) < 5) begin
        dfi_rddata_valid[pc] = 1'b1;
        continue;
      end
      if (($urandom() % 100) < 10) continue;
      if (hot != 0 && sent < keys * 3 / 4) begin
        beat = hot_beat();
      end else begin
        beat = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      for (int lane = 0; lane < BEAT_KEYS; lane++) begin
        if (sent + lane < keys) reference[pc][hash_bin(beat[32*lane +: 32], job_mult)]++;
      end
      dfi_rddata[pc]       = beat;
      dfi_rddata_valid[pc] = 1'b1;
      dfi_rddata_key[pc]   = 1'b1;
      sent += BEAT_KEYS;
    end

    // beats past the count
    for (int extra = 0; extra < 3; extra++) begin
      @(negedge bench_clk);
      dfi_rddata_valid[pc] = 1'b0;
      dfi_rddata_key[pc]   = 1'b0;
      @(negedge bench_clk);
      @(negedge bench_clk);
      @(negedge bench_clk);
      dfi_rddata[pc]       = {4{hot_keys[3]}};
      dfi_rddata_valid[pc] = 1'b1;
      dfi_rddata_key[pc]   = 1'b1;
    end
    @(negedge bench_clk);
    dfi_rddata_valid[pc] = 1'b0;
    dfi_rddata_key[pc]   = 1'b0;
    stream_done++;
  endtask

  task automatic junk_beats(int beats);
    repeat (beats) begin
      @(negedge bench_clk);
      dfi_rddata           = {2{{4{hot_keys[3]}}}};
      dfi_rddata_valid     = 2'b11;
      dfi_rddata_key       = 2'b11;
    end
    @(negedge bench_clk);
    dfi_rddata_valid = 2'b00;
    dfi_rddata_key   = 2'b00;
  endtask

  // --------------------------------------------------------------------------
  // Job
  // --------------------------------------------------------------------------
  task automatic prepare_job();
    foreach (reference[pc, bin]) reference[pc][bin] = 0;
    foreach (zeroed[pc, bin]) zeroed[pc][bin] = 1'b0;
    foreach (merge_total[pc, bin]) merge_total[pc][bin] = 'x;
    foreach (result_table[bin]) result_table[bin] = 'x;
    zero_commands   = 0;
    spill_commands  = 0;
    result_commands = 0;
    merge_words     = 0;
    spill_seen      = 1'b0;
    stream_done     = 0;
    wb_queue.delete();
  endtask

  task automatic run_job(string name, logic bin_sel, logic home, int keys, int hot, int paced = 1);
    int timer;
    int expected_results;
    int spilled_bins;
    logic [63:0] total;

    // bin select moves only between jobs, and a move resets the partition
    if (ctl_bin_sel != bin_sel) begin
      ctl_bin_sel = bin_sel;
      timer       = 0;
      while (sts_switch_done && timer < 100) begin
        @(posedge clk_bd);
        timer++;
      end
    end
    job_home    = home;
    job_mult    = $urandom() | 32'h1;
    prepare_job();
    for (int k = 0; k < 4; k++) hot_keys[k] = $urandom();

    timer = 0;
    while (!sts_switch_done) begin
      @(posedge clk_bd);
      timer++;
      if (timer > 100) begin
        fail("switch not done");
        break;
      end
    end
    repeat (8) @(posedge bench_clk);

    // beats before the start are not counted
    junk_beats(5);

    ctl_hash_mult = job_mult;
    ctl_key_count = keys;
    ctl_home      = home;
    @(negedge clk_bd);
    ctl_start = 1'b1;

    // nor are beats before ready
    junk_beats(3);
    while (!sts_ready) @(posedge bench_clk);

    fork
      stream(0, keys, hot, paced);
      stream(1, keys, hot, paced);
    join

    timer = 0;
    while (!sts_done) begin
      @(posedge bench_clk);
      timer++;
      if (timer > 200000) begin
        fail("no done");
        break;
      end
    end
    @(negedge clk_bd);
    ctl_start = 1'b0;
    while (sts_done) @(posedge bench_clk);
    repeat (20) @(posedge bench_clk);

    // checks
    if (zero_commands != 2 * BINS) fail($sformatf("%0d write-zero commands", zero_commands));
    if (merge_words != BINS) fail($sformatf("%0d merge words", merge_words));
    expected_results = home ? BINS : 0;
    if (result_commands != expected_results) fail($sformatf("%0d result commands", result_commands));
    if (sts_lost != 2'b00) fail("lost count set");
    if (paced == 0 && KEY_LANES < BEAT_KEYS) begin
      if (sts_overrun != 2'b11) fail("unpaced stream without overrun");
      $display("JOB %s overrun %b", name, sts_overrun);
      return;
    end
    if (sts_overrun != 2'b00) fail("overrun set");
    spilled_bins = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      for (int pc = 0; pc < 2; pc++) begin
        total = 64'(merge_total[pc][bin]) + spill_table[pc][bin];
        if (spill_table[pc][bin] != 0) spilled_bins++;
        if (total !== 64'(reference[pc][bin])) begin
          fail($sformatf("%s pc %0d bin %0d total %0d expected %0d", name, pc, bin, total, reference[pc][bin]));
        end
      end
      if (home) begin
        total = result_table[bin] + spill_table[0][bin] + spill_table[1][bin];
        if (total !== 64'(reference[0][bin]) + 64'(reference[1][bin])) begin
          fail($sformatf("%s result bin %0d total %0d expected %0d", name, bin, total, reference[0][bin] + reference[1][bin]));
        end
      end
    end
    if (hot != 0 && spill_commands == 0) fail("hot job without a spill");
    $display("JOB %s keys %0d spill commands %0d spilled bins %0d result commands %0d errors %0d",
             name, keys, spill_commands, spilled_bins, result_commands, errors);
  endtask

  // --------------------------------------------------------------------------
  // Aborted job
  // --------------------------------------------------------------------------
  logic acknowledged;

  always @(posedge bench_clk) begin
    if (acknowledged && (cmd_valid || mg_valid)) fail("transfer offered after the abort acknowledge");
  end

  task automatic run_abort_job(string name, int keys, int abort_cycles);
    int timer;
    prepare_job();
    job_home     = 1'b1;
    job_mult     = $urandom() | 32'h1;
    ctl_hash_mult = job_mult;
    ctl_key_count = keys;
    ctl_home      = 1'b1;
    for (int k = 0; k < 4; k++) hot_keys[k] = $urandom();
    @(negedge clk_bd);
    ctl_start = 1'b1;
    while (!sts_ready) @(posedge bench_clk);

    fork
      stream(0, keys, 1);
      stream(1, keys, 1);
      begin
        repeat (abort_cycles) @(posedge bench_clk);
        @(negedge clk_bd);
        ctl_abort = 1'b1;
        timer     = 0;
        while (!sts_done && timer < 100000) begin
          @(posedge bench_clk);
          timer++;
        end
        if (!sts_done) fail("no abort acknowledge");
        #0.01;
        acknowledged = 1'b1;
      end
    join

    repeat (50) @(posedge bench_clk);
    if (!sts_done) fail("abort acknowledge dropped");
    @(negedge clk_bd);
    ctl_start = 1'b0;
    ctl_abort = 1'b0;
    while (sts_done) @(posedge bench_clk);
    acknowledged = 1'b0;
    if (merge_words != 0) fail($sformatf("%0d merge words in an aborted intake", merge_words));
    if (zero_commands != 2 * BINS) fail($sformatf("%0d write-zero commands", zero_commands));
    $display("JOB %s keys %0d abort after %0d cycles spill commands %0d errors %0d",
             name, keys, abort_cycles, spill_commands, errors);
  endtask

  // --------------------------------------------------------------------------
  // Latency of one beat
  // --------------------------------------------------------------------------
  int latency;

  task automatic measure_latency();
    int edges;
    edges = 0;
    @(negedge bench_clk);
    dfi_rddata       = {8{32'h1234_5678}};
    dfi_rddata_valid = 2'b11;
    dfi_rddata_key   = 2'b11;
    @(posedge bench_clk);
    #0.01;
    dfi_rddata_valid = 2'b00;
    dfi_rddata_key   = 2'b00;
    while (!(dut.g_slice[0].u_slice.g_bank[0].u_bank.u_sram.wen) && edges < 40) begin
      @(posedge bench_clk);
      #0.01;
      edges++;
    end
    latency = edges + 1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    errors           = 0;
    ready_percent    = 70;
    rst_ch_n         = 1'b0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    dfi_rddata       = '0;
    dfi_rddata_valid = '0;
    dfi_rddata_key   = '0;
    wb_valid         = 1'b0;
    wb_data          = '0;
    ctl_bin_sel      = 1'b1;
    ctl_start        = 1'b0;
    ctl_abort        = 1'b0;
    ctl_home         = 1'b0;
    ctl_hash_mult    = '0;
    ctl_key_count    = '0;
    job_home         = 1'b0;
    held_valid       = 1'b0;
    wb_taken         = 1'b0;
    acknowledged     = 1'b0;
    repeat (20) @(posedge clk_bd);
    rst_ch_n = 1'b1;

    // full bin, home, hot bins that spill
    run_job("full_bin_hot", 1'b1, 1'b1, HOT_KEYS, 1);

    // one beat alone through the pipeline
    prepare_job();
    ctl_hash_mult = 32'h9E37_79B1;
    ctl_key_count = 4;
    ctl_home      = 1'b0;
    @(negedge clk_bd);
    ctl_start = 1'b1;
    while (!sts_ready) @(posedge bench_clk);
    measure_latency();
    while (!sts_done) @(posedge bench_clk);
    @(negedge clk_bd);
    ctl_start = 1'b0;
    while (sts_done) @(posedge bench_clk);
    if (merge_words != BINS) fail($sformatf("%0d merge words after one beat", merge_words));
    $display("FIGURE capture_to_write_edges %0d", latency);
    if (latency > LATENCY_LIMIT) fail($sformatf("beat reached its write after %0d cycles", latency));

    // abort in mid-intake, after the write-zero phase
    run_abort_job("abort_intake", 160000, 26000);

    // reduced bin, not home, short count with a partial last beat
    ready_percent = 40;
    run_job("reduced_bin_short", 1'b0, 1'b0, SHORT_KEYS, 0);

    // back-to-back beats, which only four lanes take without overrun
    ready_percent = 70;
    run_job("unpaced", 1'b0, 1'b0, SHORT_KEYS, 0, 0);

    if (errors == 0) begin
      $display("PART PASS key_lanes %0d", KEY_LANES);
    end else begin
      $display("PART FAIL errors %0d key_lanes %0d", errors, KEY_LANES);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("PART FAIL watchdog");
    $finish;
  end

endmodule
