// ============================================================================
// nhe_tb.sv
// Self-checking top-level testbench of the histogram engine
// ============================================================================

`timescale 1ns/1ps

module nhe_tb;

  import nhe_ref_pkg::*;
  import nhe_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Every edge falls on an even picosecond and inputs and resets move on odd ones, so no
  // phase can be the exact 333.3 ps. Channels 1 and 2 run 0.5% slow so that their phases drift.
  localparam realtime CK_HIGH [4] = '{0.334, 0.334, 0.336, 0.334};
  localparam realtime CK_LOW  [4] = '{0.334, 0.336, 0.334, 0.334};
  localparam realtime CK_PHASE[4] = '{0.000, 0.122, 0.250, 0.416};

  // Clocks start at 0 by declaration, so that time 0 gives no edge from X
  logic [3:0] ck_ch    = 4'h0;
  logic [3:0] ck_run   = 4'hF;
  logic       clk_bd   = 1'b0;
  logic       clk_cfg  = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_run = 1'b0;
  logic       scan_park = 1'b0;

  for (genvar n = 0; n < 4; n++) begin : gen_ck
    initial begin
      #(CK_PHASE[n]);
      forever begin
        #(CK_LOW[n]);
        ck_ch[n] = ck_run[n];
        #(CK_HIGH[n]);
        ck_ch[n] = 1'b0;
      end
    end
  end

  // clk_cfg rises with every second clk_bd edge
  initial begin
    forever begin
      #0.5;
      clk_bd = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.5;
      clk_bd = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = scan_run | scan_park;
      #5.0;
      scan_clk = scan_park;
    end
  end

  // ==========================================================================
  // Resets and scan
  // ==========================================================================
  logic [3:0]  rst_ch_n;
  logic        rst_bd_n;
  logic        rst_cfg_n;
  logic        scan_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic [3:0]  in_reset;

  assign in_reset = ~rst_ch_n | {4{~rst_bd_n}};

  // scan_en moves only with scan_clk stopped, one scan_clk period clear of any rising edge
  localparam realtime SCAN_PERIOD = 10.0;
  realtime scan_edge_at = -1.0e9;
  realtime scan_en_at = -1.0e9;

  always @(posedge scan_clk) begin
    if ($realtime - scan_en_at < SCAN_PERIOD) begin
      fail($sformatf("scan_clk edge %0.3f ns after a scan_en change", $realtime - scan_en_at));
    end
    scan_edge_at = $realtime;
  end

  always @(scan_en) begin
    if ($realtime - scan_edge_at < SCAN_PERIOD) begin
      fail($sformatf("scan_en changed %0.3f ns after a scan_clk edge", $realtime - scan_edge_at));
    end
    scan_en_at = $realtime;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic [127:0] dfi_rddata [8];
  logic         dfi_valid  [8];
  logic         dfi_key    [8];
  logic         cmd_valid  [4];
  logic         cmd_ready  [4];
  logic         cmd_write  [4];
  logic [10:0]  cmd_addr   [4];
  logic [63:0]  cmd_data   [4];

  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  // ==========================================================================
  // Design
  // ==========================================================================
  nhe_top dut (
    .dfi0_rddata_p0       (dfi_rddata[0]),
    .dfi0_rddata_valid_p0 (dfi_valid[0]),
    .dfi0_rddata_key_p0   (dfi_key[0]),
    .dfi0_rddata_p1       (dfi_rddata[1]),
    .dfi0_rddata_valid_p1 (dfi_valid[1]),
    .dfi0_rddata_key_p1   (dfi_key[1]),
    .dfi1_rddata_p0       (dfi_rddata[2]),
    .dfi1_rddata_valid_p0 (dfi_valid[2]),
    .dfi1_rddata_key_p0   (dfi_key[2]),
    .dfi1_rddata_p1       (dfi_rddata[3]),
    .dfi1_rddata_valid_p1 (dfi_valid[3]),
    .dfi1_rddata_key_p1   (dfi_key[3]),
    .dfi2_rddata_p0       (dfi_rddata[4]),
    .dfi2_rddata_valid_p0 (dfi_valid[4]),
    .dfi2_rddata_key_p0   (dfi_key[4]),
    .dfi2_rddata_p1       (dfi_rddata[5]),
    .dfi2_rddata_valid_p1 (dfi_valid[5]),
    .dfi2_rddata_key_p1   (dfi_key[5]),
    .dfi3_rddata_p0       (dfi_rddata[6]),
    .dfi3_rddata_valid_p0 (dfi_valid[6]),
    .dfi3_rddata_key_p0   (dfi_key[6]),
    .dfi3_rddata_p1       (dfi_rddata[7]),
    .dfi3_rddata_valid_p1 (dfi_valid[7]),
    .dfi3_rddata_key_p1   (dfi_key[7]),
    .cmd0_valid           (cmd_valid[0]),
    .cmd0_ready           (cmd_ready[0]),
    .cmd0_write           (cmd_write[0]),
    .cmd0_addr            (cmd_addr[0]),
    .cmd0_data            (cmd_data[0]),
    .cmd1_valid           (cmd_valid[1]),
    .cmd1_ready           (cmd_ready[1]),
    .cmd1_write           (cmd_write[1]),
    .cmd1_addr            (cmd_addr[1]),
    .cmd1_data            (cmd_data[1]),
    .cmd2_valid           (cmd_valid[2]),
    .cmd2_ready           (cmd_ready[2]),
    .cmd2_write           (cmd_write[2]),
    .cmd2_addr            (cmd_addr[2]),
    .cmd2_data            (cmd_data[2]),
    .cmd3_valid           (cmd_valid[3]),
    .cmd3_ready           (cmd_ready[3]),
    .cmd3_write           (cmd_write[3]),
    .cmd3_addr            (cmd_addr[3]),
    .cmd3_data            (cmd_data[3]),
    .ck_ch0               (ck_ch[0]),
    .rst_ch0_n            (rst_ch_n[0]),
    .ck_ch1               (ck_ch[1]),
    .rst_ch1_n            (rst_ch_n[1]),
    .ck_ch2               (ck_ch[2]),
    .rst_ch2_n            (rst_ch_n[2]),
    .ck_ch3               (ck_ch[3]),
    .rst_ch3_n            (rst_ch_n[3]),
    .cfg_awvalid          (cfg_awvalid),
    .cfg_awready          (cfg_awready),
    .cfg_awaddr           (cfg_awaddr),
    .cfg_wvalid           (cfg_wvalid),
    .cfg_wready           (cfg_wready),
    .cfg_wdata            (cfg_wdata),
    .cfg_wstrb            (cfg_wstrb),
    .cfg_bvalid           (cfg_bvalid),
    .cfg_bready           (cfg_bready),
    .cfg_bresp            (cfg_bresp),
    .cfg_arvalid          (cfg_arvalid),
    .cfg_arready          (cfg_arready),
    .cfg_araddr           (cfg_araddr),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rready           (cfg_rready),
    .cfg_rdata            (cfg_rdata),
    .cfg_rresp            (cfg_rresp),
    .cfg_irq              (cfg_irq),
    .clk_bd               (clk_bd),
    .rst_bd_n             (rst_bd_n),
    .clk_cfg              (clk_cfg),
    .rst_cfg_n            (rst_cfg_n),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Sequencers and PHYs
  // ==========================================================================
  for (genvar n = 0; n < 4; n++) begin : gen_channel
    nhe_tb_sequencer u_sequencer (
      .channel   (2'(n)),
      .ck_ch     (ck_ch[n]),
      .clk_bd    (clk_bd),
      .in_reset  (in_reset[n]),
      .cmd_valid (cmd_valid[n]),
      .cmd_write (cmd_write[n]),
      .cmd_addr  (cmd_addr[n]),
      .cmd_data  (cmd_data[n]),
      .cmd_ready (cmd_ready[n])
    );

    for (genvar k = 0; k < 2; k++) begin : gen_pc
      nhe_tb_phy u_phy (
        .pseudo_channel (3'(2 * n + k)),
        .ck_ch          (ck_ch[n]),
        .clk_bd         (clk_bd),
        .in_reset       (in_reset[n]),
        .rddata         (dfi_rddata[2 * n + k]),
        .rddata_valid   (dfi_valid[2 * n + k]),
        .rddata_key     (dfi_key[2 * n + k])
      );
    end
  end

  nhe_tb_axi_master u_axi (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp)
  );

  // ==========================================================================
  // Clock switch checks
  // ==========================================================================
  logic switch_pending;
  int   switch_limit;

  nhe_tb_switch_check u_switch_check (
    .ck_ch          (ck_ch),
    .clk_bd         (clk_bd),
    .in_reset       (in_reset),
    .switch_pending (switch_pending),
    .switch_limit   (switch_limit),
    .command_0      ({cmd_valid[0], cmd_write[0], cmd_addr[0], cmd_data[0]}),
    .command_1      ({cmd_valid[1], cmd_write[1], cmd_addr[1], cmd_data[1]}),
    .command_2      ({cmd_valid[2], cmd_write[2], cmd_addr[2], cmd_data[2]}),
    .command_3      ({cmd_valid[3], cmd_write[3], cmd_addr[3], cmd_data[3]})
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // Minimum reset lengths: 20 clk_bd cycles for rst_ch{n}_n and rst_bd_n, 4 clk_cfg cycles
  // for rst_cfg_n. START is refused for 32 clk_bd cycles after a release and taken from 40.
  localparam realtime RESET_MIN_BD  = 20.0;
  localparam realtime RESET_MIN_CFG = 8.0;
  localparam realtime START_HOLD    = 32.0;
  localparam realtime START_OPEN    = 40.0;

  // Port-level bound of the switch rule: 16 clk_bd cycles for the switch itself, plus the
  // START path, the switch-done synchronizer and one STATUS read.
  localparam int SWITCH_LIMIT_CYCLES = 16 + 24;

  // Abort bound: 64 clk_bd cycles, plus one STATUS read of up to 12 ns. A bank clear
  // under way when the abort begins ends at most 160 clk_bd cycles after the write
  // response of START, and that end counts as one of the events.
  localparam realtime ABORT_LIMIT = 64.0 + 12.0;
  localparam realtime CLEAR_LIMIT = 160.0;

  string       test_name;
  int unsigned seed;
  realtime     watchdog_ns;
  logic        irq_enable;
  logic        last_full_bin;
  int          jobs_passed;
  int          jobs_aborted;
  realtime     start_response_time;
  longint      figure_keys;
  longint      figure_cycles;

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected);
    logic [1:0] response;
    u_axi.write(address, data, 4'hF, response);
    if (!u_axi.aborted && response !== expected) begin
      fail($sformatf("AXI write %03h = %08h: response %b, expected %b", address, data, response, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);

    logic [1:0] response;
    u_axi.read(address, data, response);
    if (u_axi.aborted) begin
      return;
    end
    if (response !== read_response(address)) begin
      fail($sformatf("AXI read %03h: response %b", address, response));
    end
    if ($isunknown(data)) begin
      fail($sformatf("AXI read %03h: unknown data %h", address, data));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);

    logic [31:0] data;
    read_register(address, data);
    if (!u_axi.aborted && (data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);

    read_register(REG_STATUS, status);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic to_odd_picosecond();
    longint picoseconds;
    picoseconds = $rtoi($realtime * 1000.0 + 0.5);
    if (picoseconds % 2 == 0) begin
      #0.001;
    end
  endtask

  // which: 0 to 3 rst_ch{n}_n, 4 rst_bd_n, 5 rst_cfg_n
  task automatic pulse_reset(input int which, input realtime length);
    to_odd_picosecond();
    case (which)
      4: rst_bd_n = 1'b0;
      5: rst_cfg_n = 1'b0;
      default: rst_ch_n[which] = 1'b0;
    endcase
    #(length);
    to_odd_picosecond();
    case (which)
      4: rst_bd_n = 1'b1;
      5: rst_cfg_n = 1'b1;
      default: rst_ch_n[which] = 1'b1;
    endcase
  endtask

  function automatic realtime reset_min(int which);
    return (which == 5) ? RESET_MIN_CFG : RESET_MIN_BD;
  endfunction

  function automatic string reset_name(int which);
    case (which)
      4: return "rst_bd_n";
      5: return "rst_cfg_n";
      default: return $sformatf("rst_ch%0d_n", which);
    endcase
  endfunction

  task automatic reset_all(input realtime extra);

    to_odd_picosecond();
    rst_ch_n = 4'h0;
    rst_bd_n = 1'b0;
    rst_cfg_n = 1'b0;
    full_bin = 1'b0;
    last_full_bin = 1'b0;
    switch_pending = 1'b0;
    abort_time = job_open ? $realtime : -1.0;
    #(RESET_MIN_BD + extra);
    to_odd_picosecond();
    rst_ch_n = 4'hF;
    rst_bd_n = 1'b1;
    rst_cfg_n = 1'b1;
    irq_enable = 1'b0;
    full_bin = 1'b0;
    last_full_bin = 1'b0;
    ck_run = 4'hF;
    #(START_OPEN + 4.0);
  endtask

  // ==========================================================================
  // Key streams
  // ==========================================================================
  localparam int KIND_UNIFORM = 0;
  localparam int KIND_HOT     = 1;
  localparam int KIND_SPILL   = 2;
  localparam int KIND_FOUR    = 3;
  localparam int KIND_PAIR    = 4;
  localparam int KIND_RING    = 5;

  // KIND_PAIR beats: 8,191 of [Z,Z,Z,Z] leave bank 0 at 32,764 for bin 0 (Z), then 32,767
  // of [A,.,.,.] leave bank 0 at 32,767 for bin A. Bank 1 reaches 32,766 for Z from
  // 10,922 of them as [A,Z,Z,Z], or bank 3 reaches 32,767 from all of them as [A,.,.,Z].
  localparam int PAIR_ZERO_BEATS  = 8191;
  localparam int PAIR_OTHER_BEATS = 32767;
  localparam int PAIR_BANK1_BEATS = 10922;
  localparam int PAIR_A_BEAT      = PAIR_ZERO_BEATS + PAIR_OTHER_BEATS;
  localparam int PAIR_Z_BEAT      = PAIR_A_BEAT + 9;
  localparam int PAIR_END_BEAT    = PAIR_Z_BEAT + 40;

  typedef struct {
    logic [31:0] hash_mult;
    int unsigned key_count;
    int          home;
    bit          full;
    int          kind;
    int          extra_beats;
    bit          tail_poison;
    int          pace;
    bit          expect_overrun;
    bit          early;
  } job_t;

  function automatic int pair_bin(int pc);
    return 7 + 13 * pc;
  endfunction

  // Any bin but 0 and A
  function automatic logic [31:0] pair_filler(int pc, logic [31:0] hash_mult);
    logic [31:0] key;
    key = $urandom;
    while (bin_of(key, hash_mult) inside {0, pair_bin(pc)}) key = $urandom;
    return key;
  endfunction

  // KIND_PAIR spills bin A from bank 0, whose add then waits in the command port behind a
  // held cmd_ready. Bank 0 then opens an entry for bin 0 as the head of the empty queue,
  // and a second bank offers bin 0 while that entry is still the head: bank 3 one beat
  // later on odd pseudo-channels, bank 1 two beats later on even ones. On the odd
  // pseudo-channels of channels 0 and 2 the two beats are swapped, so that bank 3 opens
  // the entry and bank 0 offers one beat later.
  function automatic void pair_beat(int pc, int beat, logic [31:0] hash_mult, logic [31:0] zero_key,
                                    logic [31:0] a_key);
    logic [31:0] keys [4];
    bit          bank3;
    bit          bank3_first;
    bank3 = (pc % 2 == 1);
    bank3_first = bank3 && ((pc / 2) % 2 == 0);
    for (int lane = 0; lane < 4; lane++) keys[lane] = pair_filler(pc, hash_mult);
    if (beat < PAIR_ZERO_BEATS) begin
      for (int lane = 0; lane < 4; lane++) keys[lane] = zero_key;
    end else if (beat <= PAIR_A_BEAT) begin
      keys[0] = a_key;
      if (beat < PAIR_A_BEAT && bank3) begin
        keys[3] = zero_key;
      end else if (beat < PAIR_ZERO_BEATS + PAIR_BANK1_BEATS && !bank3) begin
        for (int lane = 1; lane < 4; lane++) keys[lane] = zero_key;
      end
    end else if (beat == PAIR_Z_BEAT && bank3_first) begin
      keys[3] = zero_key;
    end else if (beat == PAIR_Z_BEAT) begin
      for (int lane = 0; lane < 4; lane++) keys[lane] = zero_key;
    end else if (beat == PAIR_Z_BEAT + 1 && bank3_first) begin
      for (int lane = 0; lane < 4; lane++) keys[lane] = zero_key;
    end else if (beat == PAIR_Z_BEAT + 1 && bank3) begin
      keys[3] = zero_key;
    end else if (beat == PAIR_Z_BEAT + 2 && !bank3) begin
      for (int lane = 1; lane < 4; lane++) keys[lane] = zero_key;
    end
    for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back(keys[lane]);
  endfunction

  // KIND_RING: spill entries take the 16 slots of a queue in opening order from slot 0 after
  // a reset of the partition. Each pseudo-channel first opens single entries from bank 0, as
  // many as ring_singles gives, to bring its queue to a chosen slot. On odd pseudo-channels
  // banks 0 and 2 then open two entries in one cycle across slots 7 and 8. On even ones bank
  // 0 opens an entry at slot 12, and bank 1 offers its bin two beats later, while cmd_ready
  // is held low and the command port already holds the two odd entries, so the offer must
  // join the queued entry. Filler beats come first, so that every stream has the job's length.
  localparam int RING_PAIR_SLOT    = 7;
  localparam int RING_JOIN_SLOT    = 12;
  localparam int RING_SINGLES_MAX  = 7;
  localparam int RING_SINGLE_BEATS = 8192;
  localparam int RING_PAIR_BEATS   = 16384;
  localparam int RING_PAIR_GAP     = 20;

  // The joined bin: 8,191 beats of [J,J,J,J] leave bank 0 at 32,764 and 10,922 of [.,J,J,J]
  // leave bank 1 at 32,766, so that [J,J,J,J] and, two beats later, [.,J,J,J] pass 2^15.
  localparam int RING_BANK0_BEATS  = 8191;
  localparam int RING_BANK1_BEATS  = 10922;
  localparam int RING_JOIN_BEATS   = RING_BANK0_BEATS + RING_BANK1_BEATS + 6;
  localparam int RING_KEYS         = RING_SINGLES_MAX + 2;

  int ring_singles [PSEUDO_CHANNELS];

  // Walk jobs also run as KIND_RING. Each even pseudo-channel spills bin 0 from bank 0 once
  // every 8,192 beats, opening single entries up to and including walk_slot. A slot written
  // with no opening offer would hold bin 0 with a count of 0, so bin 0 is the spill that such
  // a slot would take in and lose. Odd pseudo-channels send filler only.
  localparam int WALK_SINGLES_MAX = 3;

  int          walk_slot = -1;
  logic [31:0] walk_zero_key;

  function automatic int ring_bin(int pc, int index);
    return 64 + 8 * index + (pc % 2);
  endfunction

  function automatic int ring_slot(int pc);
    return (pc % 2 == 1) ? RING_PAIR_SLOT : RING_JOIN_SLOT;
  endfunction

  function automatic int ring_beats(int pc);
    int last;
    if (walk_slot >= 0) begin
      return (pc % 2 == 0) ? (ring_singles[pc] + 1) * RING_SINGLE_BEATS : 0;
    end
    last = (pc % 2 == 1) ? RING_PAIR_BEATS + RING_PAIR_GAP : RING_JOIN_BEATS;
    return ring_singles[pc] * RING_SINGLE_BEATS + last;
  endfunction

  function automatic logic [31:0] ring_filler(int pc, logic [31:0] hash_mult);
    logic [31:0] key;
    key = $urandom;
    while (bin_of(key, hash_mult) inside {[ring_bin(pc, 0) : ring_bin(pc, RING_KEYS - 1)]}) key = $urandom;
    return key;
  endfunction

  // Keys 0 to 6 are the singles' bins, key 7 the pair's first bin or the joined bin, key 8
  // the pair's second bin.
  function automatic void ring_beat(int pc, int beat, int beats, logic [31:0] hash_mult,
                                    logic [31:0] ring_keys [RING_KEYS]);
    logic [31:0] keys [4];
    logic [31:0] joined;
    int          offset;
    int          step;
    int          bank1_end;
    joined = ring_keys[RING_SINGLES_MAX];
    offset = beat - (beats - ring_beats(pc));
    step = offset - ring_singles[pc] * RING_SINGLE_BEATS;
    bank1_end = RING_BANK0_BEATS + RING_BANK1_BEATS;
    for (int lane = 0; lane < 4; lane++) keys[lane] = ring_filler(pc, hash_mult);
    if (offset >= 0 && walk_slot >= 0) begin
      for (int lane = 0; lane < 4; lane++) keys[lane] = walk_zero_key;
    end else if (offset >= 0 && step < 0) begin
      for (int lane = 0; lane < 4; lane++) keys[lane] = ring_keys[offset / RING_SINGLE_BEATS];
    end else if (step >= 0 && pc % 2 == 1) begin
      if (step < RING_PAIR_BEATS) begin
        keys[0] = ring_keys[RING_SINGLES_MAX];
        keys[1] = ring_keys[RING_SINGLES_MAX];
        keys[2] = ring_keys[RING_SINGLES_MAX + 1];
        keys[3] = ring_keys[RING_SINGLES_MAX + 1];
      end
    end else if (step >= 0 && (step < RING_BANK0_BEATS || step == bank1_end)) begin
      for (int lane = 0; lane < 4; lane++) keys[lane] = joined;
    end else if (step >= 0 && (step < bank1_end || step == bank1_end + 2)) begin
      for (int lane = 1; lane < 4; lane++) keys[lane] = joined;
    end
    for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back(keys[lane]);
  endfunction

  // Beats for KIND_SPILL alternate [B,B,B,B] and [y,B,B,B] three to four, so banks 0 and 1
  // pass 2^15 for bin B within a few beats of each other.
  function automatic void make_stream(int pc, job_t job);
    logic [31:0] zero_key;
    logic [31:0] a_key;
    logic [31:0] hot_key;
    logic [31:0] warm_keys [6];
    logic [31:0] four_keys [4];
    logic [31:0] word_keys [4];
    logic [31:0] ring_keys [RING_KEYS];
    logic [31:0] poison;
    int unsigned position;
    int unsigned total;

    stream_keys[pc].delete();
    hot_key = key_for_bin((pc % 3) * 97 + 5, job.hash_mult, $urandom);
    for (int index = 0; index < 6; index++) begin
      warm_keys[index] = key_for_bin(200 + 37 * index + pc, job.hash_mult, $urandom);
    end
    for (int lane = 0; lane < 4; lane++) begin
      four_keys[lane] = key_for_bin(300 + 11 * lane + (pc % 2), job.hash_mult, $urandom);
    end
    poison = key_for_bin(509, job.hash_mult, $urandom);
    zero_key = key_for_bin(0, job.hash_mult, $urandom);
    a_key = key_for_bin(pair_bin(pc), job.hash_mult, $urandom);

    // four bins of one bank word, so that each bank sees the word again 1 to 3 beats later
    for (int lane = 0; lane < 4; lane++) begin
      word_keys[lane] = key_for_bin(4 * (20 + pc) + lane, job.hash_mult, $urandom);
    end
    for (int index = 0; index < RING_KEYS; index++) begin
      ring_keys[index] = key_for_bin(ring_bin(pc, index), job.hash_mult, $urandom);
    end

    position = 0;
    while (position < job.key_count) begin
      case (job.kind)
        KIND_HOT: begin
          int choice;
          choice = $urandom_range(99);
          if (choice < 40) begin
            for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back(hot_key);
          end else if (choice < 50) begin
            for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back(word_keys[(position / 4 + lane) % 4]);
          end else if (choice < 65) begin
            for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back(warm_keys[$urandom_range(5)]);
          end else begin
            for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back($urandom);
          end
        end
        KIND_SPILL: begin
          if ((position / 4) % 7 < 3) begin
            for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back(hot_key);
          end else begin
            logic [31:0] other;
            other = $urandom;
            while (bin_of(other, job.hash_mult) == bin_of(hot_key, job.hash_mult)) other = $urandom;
            stream_keys[pc].push_back(other);
            for (int lane = 1; lane < 4; lane++) stream_keys[pc].push_back(hot_key);
          end
        end
        KIND_FOUR: begin
          for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back(four_keys[lane]);
        end
        KIND_PAIR: begin
          pair_beat(pc, position / 4, job.hash_mult, zero_key, a_key);
        end
        KIND_RING: begin
          ring_beat(pc, position / 4, (job.key_count + 3) / 4, job.hash_mult, ring_keys);
        end
        default: begin
          for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back($urandom);
        end
      endcase
      position += 4;
    end

    // lanes past the count carry a known key that must not be counted
    counted_keys[pc] = job.key_count;
    total = (job.key_count + 3) / 4 * 4;
    while (stream_keys[pc].size() > total) void'(stream_keys[pc].pop_back());
    for (int unsigned index = job.key_count; index < total; index++) begin
      stream_keys[pc][index] = job.tail_poison ? poison : $urandom;
    end
    for (int beat = 0; beat < job.extra_beats; beat++) begin
      for (int lane = 0; lane < 4; lane++) stream_keys[pc].push_back(poison);
    end
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================
  function automatic job_t default_job();
    job_t job;
    job.hash_mult = {$urandom, 1'b1};
    job.key_count = 2000;
    job.home = $urandom_range(3);
    job.full = 1'b1;
    job.kind = KIND_HOT;
    job.extra_beats = 0;
    job.tail_poison = 1'b1;
    job.pace = (key_lanes < 4) ? PACE_LANES : PACE_FULL;
    job.expect_overrun = 1'b0;
    job.early = 1'b0;
    return job;
  endfunction

  task automatic configure(job_t job);

    write_register(REG_HASH_MULT, job.hash_mult, RESP_OKAY);
    write_register(REG_KEY_COUNT, job.key_count, RESP_OKAY);
    write_register(REG_JOB_CFG, {23'd0, job.full, 6'd0, 2'(job.home)}, RESP_OKAY);
    write_register(REG_IRQ_ENABLE, {31'd0, irq_enable}, RESP_OKAY);
  endtask

  task automatic prepare(job_t job);

    model.start_job(job.hash_mult, job.key_count, job.home, job.full, key_lanes);
    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      make_stream(pc, job);
      model.add_stream(pc, stream_keys[pc]);
      stream_position[pc] = 0;
      stream_go[pc] = 1'b0;
    end
    pace_mode = job.pace;
    clear_stream_stats();
  endtask

  // START; returns the response
  task automatic start(job_t job, output logic [1:0] response);
    ck_run = 4'hF;
    for (int n = 0; n < CHANNELS; n++) begin
      dram[n].start_job(n == job.home);
      spill_seen[n] = 1'b0;
      accepted_adds[n] = 0;
    end
    job_open = 1'b1;
    abort_time = -1.0;
    full_bin = job.full;
    if (job.full != last_full_bin) begin
      switch_pending = 1'b1;
    end
    u_axi.write(REG_CTRL, 32'd1, 4'hF, response);
    start_response_time = $realtime;
    if (response !== RESP_OKAY) begin
      switch_pending = 1'b0;
      job_open = 1'b0;
      full_bin = last_full_bin;
    end else begin
      last_full_bin = job.full;
    end
  endtask

  // Poll until READY; switch rule at the ports on the way
  task automatic wait_ready(output bit ready, input realtime limit);
    logic [31:0] status;
    realtime     started;
    realtime     switch_deadline;
    bit          seen_low;
    started = $realtime;
    switch_deadline = $realtime + SWITCH_LIMIT_CYCLES - 24;
    seen_low = 1'b0;
    ready = 1'b0;
    while ($realtime - started < limit) begin
      read_status(status);
      if (switch_pending) begin
        if (status[STATUS_SWITCH_LSB +: 4] != 4'hF) begin
          seen_low = 1'b1;
        end else if (seen_low || $realtime >= switch_deadline) begin
          switch_pending = 1'b0;
        end
      end
      if (status[STATUS_ABORTED] || status[STATUS_DONE]) begin
        return;
      end
      if (status[STATUS_READY]) begin
        if (status[STATUS_SWITCH_LSB +: 4] != 4'hF) begin
          fail($sformatf("READY with SWITCH_DONE %h", status[STATUS_SWITCH_LSB +: 4]));
        end
        if (!status[STATUS_BUSY]) begin
          fail("READY without BUSY");
        end
        if ($realtime - start_response_time > CLEAR_LIMIT + 16.0) begin
          fail($sformatf("READY read %0.1f ns after the write response of START",
                         $realtime - start_response_time));
        end
        switch_pending = 1'b0;
        ready = 1'b1;
        return;
      end
    end
    fail($sformatf("READY not set within %0.1f ns of START", limit));
  endtask

  // Poll until DONE
  task automatic wait_done(output logic [31:0] status, input realtime limit);
    realtime started;
    started = $realtime;
    forever begin
      read_status(status);
      if (status[STATUS_DONE]) begin
        return;
      end
      if ($realtime - started > limit) begin
        fail($sformatf("DONE not set within %0.1f ns", limit));
        return;
      end
      #20.0;
    end
  endtask

  task automatic go_streams();

    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      stream_go[pc] = 1'b1;
    end
  endtask

  task automatic stop_streams();

    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      stream_go[pc] = 1'b0;
    end
  endtask

  // Compare the DRAM tables with the model after a DONE without ABORTED
  task automatic check_tables(logic [31:0] status, input bit count_figure);
    int      mismatches;
    longint  window;
    longint  partial_keys;
    for (int n = 0; n < CHANNELS; n++) begin
      dram[n].close_job();
      dram[n].check_complete();
    end
    job_open = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      model.take_tables(dram[n]);
    end
    mismatches = model.compare(status[STATUS_LOST_LSB +: 8], status[STATUS_OVERRUN_LSB +: 8]);
    if (mismatches == 0) begin
      jobs_passed++;
    end
    // The throughput figure counts the beats whose lanes all hold counted
    // keys. A partly filled last beat and the beats after the column carry
    // what the sequencer leaves out, not what the partition takes.
    window = 0;
    partial_keys = 0;
    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      if (first_beat[pc] >= 0 && last_full_beat[pc] >= first_beat[pc]) begin
        window += last_full_beat[pc] - first_beat[pc] + 1;
        partial_keys += model.key_count % BEAT_KEYS;
      end else begin
        partial_keys += model.key_count;
      end
    end
    if (count_figure) begin
      figure_keys += model.observed_keys() - partial_keys;
      figure_cycles += window;
    end
    $display("%t job: %0d keys per pc, home %0d, %s bin: %0d keys counted, model %0d, %0d mismatches",
             $realtime, model.key_count, model.home, model.full_bin ? "full" : "reduced",
             model.observed_keys(), model.total_keys(), mismatches);
  endtask

  // Clear DONE and ABORTED, check cfg_irq follows
  task automatic acknowledge(logic [31:0] status);
    if (irq_enable && status[STATUS_DONE]) begin
      repeat (4) @(posedge clk_cfg);
      if (cfg_irq !== 1'b1) fail("cfg_irq low with DONE and IRQ_ENABLE set");
    end
    if (!irq_enable && cfg_irq !== 1'b0) begin
      fail("cfg_irq high with IRQ_ENABLE clear");
    end
    write_register(REG_STATUS, 32'h0000_0006, RESP_OKAY);
    expect_register(REG_STATUS, 32'h0, 32'h0000_0007);
    repeat (4) @(posedge clk_cfg);
    if (cfg_irq !== 1'b0) fail("cfg_irq high after DONE cleared");
  endtask

  // A whole job that must match the model
  task automatic execute_job(job_t job, input bit count_figure);
    logic [1:0]  response;
    logic [31:0] status;
    bit          ready;
    realtime     limit;

    prepare(job);
    configure(job);
    early_key = key_for_bin(509, job.hash_mult, $urandom);
    early_beats = job.early;
    start(job, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("START refused (response %b)", response));
      early_beats = 1'b0;
      return;
    end

    // junk key beats stop well inside the 128 cycles after START that intake stays shut
    if (job.early) begin
      fork
        begin
          repeat (100) begin
            if (job.full) @(posedge ck_ch[0]);
            else @(posedge clk_bd);
          end
          early_beats = 1'b0;
        end
      join_none
    end
    wait_ready(ready, 2000.0);
    if (!ready) begin
      return;
    end
    if (!job.full) begin
      ck_run = 4'h0;
    end
    go_streams();
    limit = 6000.0 + real'(job.key_count) * (job.pace == PACE_FULL ? 0.25 : 1.0 / key_lanes) * 1.2;
    wait_done(status, limit);
    stop_streams();
    if (status[STATUS_ABORTED]) fail("job ABORTED without a reset");
    if (status[STATUS_BUSY]) fail("BUSY with DONE");
    if (status[STATUS_LOST_LSB +: 8] != 8'd0) fail($sformatf("LOST %02h", status[STATUS_LOST_LSB +: 8]));
    if (!job.expect_overrun && status[STATUS_OVERRUN_LSB +: 8] != 8'd0) begin
      fail($sformatf("OVERRUN %02h", status[STATUS_OVERRUN_LSB +: 8]));
    end
    if (job.expect_overrun && status[STATUS_OVERRUN_LSB +: 8] != 8'hFF) begin
      fail($sformatf("unpaced stream at %0d lanes: OVERRUN %02h", key_lanes, status[STATUS_OVERRUN_LSB +: 8]));
    end
    check_tables(status, count_figure);
    acknowledge(status);
    ck_run = 4'hF;
  endtask

  // ==========================================================================
  // Run records
  // ==========================================================================
  task automatic print_figures();
    real rate;
    rate = (figure_cycles > 0) ? real'(figure_keys) / real'(figure_cycles) : 0.0;
    $display("FIGURE keys_per_pc_cycle %0.3f", rate);
    $display("FIGURE key_lanes %0d", key_lanes);
  endtask

  task automatic finish_run();

    $display("%t run %s: %0d jobs matched, %0d aborted, %0d errors", $realtime, test_name,
             jobs_passed, jobs_aborted, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1.0;
    while (!(watchdog_ns > 0.0)) @(posedge clk_bd);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic bring_up();
    logic [31:0] data;
    logic [31:0] status;
    reset_all($urandom_range(20));
    read_register(REG_ID, data);
    if (data[31:16] !== ID_MAGIC || data[7:0] !== ID_VERSION) begin
      fail($sformatf("ID reads %08h", data));
    end
    key_lanes = int'(data[15:8]);
    if (key_lanes < 2 || key_lanes > 4) begin
      fail($sformatf("ID gives KEY_LANES %0d", key_lanes));
      key_lanes = 4;
    end
    read_status(status);
    if (status !== 32'h0F00_0000) begin
      fail($sformatf("STATUS after reset %08h", status));
    end
    expect_register(REG_HASH_MULT, 32'd0, 32'hFFFF_FFFF);
    expect_register(REG_KEY_COUNT, 32'd0, 32'hFFFF_FFFF);
    expect_register(REG_JOB_CFG, 32'd0, JOB_CFG_MASK);
    expect_register(REG_IRQ_ENABLE, 32'd0, 32'h1);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  function automatic job_t small_job(int unsigned keys);
    job_t job;
    job = default_job();
    job.key_count = keys;
    job.kind = KIND_UNIFORM;
    return job;
  endfunction

  task automatic set_ready(int mode, int percent, int stall);

    for (int n = 0; n < CHANNELS; n++) begin
      ready_mode[n] = mode;
      ready_percent[n] = percent;
      stall_max[n] = stall;
    end
  endtask

  task automatic pulse_reset_checked(input int which, input realtime length);

    if (which < 5 && job_open) begin
      abort_time = $realtime;
    end
    if (which == 4) begin
      full_bin = 1'b0;
      last_full_bin = 1'b0;
      switch_pending = 1'b0;
    end
    if (which < 5) begin
      switch_pending = 1'b0;
    end
    pulse_reset(which, length);
  endtask

  // START in the first clk_cfg cycle after a release is inside the hold-off
  task automatic start_in_hold_off();
    logic [1:0]  response;
    logic [31:0] status;
    u_axi.write(REG_CTRL, 32'd1, 4'hF, response);
    if (response !== RESP_SLVERR) begin
      fail($sformatf("START in the first cycle after a reset: response %b", response));
    end
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_DONE]) begin
      fail($sformatf("STATUS %08h after a START inside the hold-off", status));
    end
  endtask

  // No command, no merge output and no DONE for a while with no job
  task automatic expect_quiet(input int cycles);
    logic [31:0] status;
    bit          command_seen;
    command_seen = 1'b0;
    fork
      begin
        repeat (cycles) begin
          @(posedge clk_bd);
          for (int n = 0; n < CHANNELS; n++) begin
            if (cmd_valid[n] !== 1'b0) command_seen = 1'b1;
          end
        end
      end
      begin
        repeat (cycles / 400) begin
          #400.0;
          read_status(status);
          if (status[STATUS_DONE] || status[STATUS_BUSY] || status[STATUS_ABORTED]) begin
            fail($sformatf("STATUS %08h with no job", status));
          end
        end
      end
    join
    if (command_seen) begin
      fail("command port active with no job");
    end
  endtask

  // A job cut by a reset; DONE and ABORTED must follow and no command after them
  // phase: 0 before READY, 1 streaming, 2 merge, 3 write-back
  task automatic execute_aborted(job_t job, input int which, input int phase, input realtime offset);
    logic [1:0]  response;
    logic [31:0] status;
    bit          ready;
    realtime     reset_time;
    realtime     release_time;
    realtime     last_move;
    longint      results_before;

    prepare(job);
    configure(job);
    start(job, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("START refused before an abort (response %b)", response));
      return;
    end

    // the switch bound is timed only where STATUS is polled without a break
    if (phase == 0) begin
      switch_pending = 1'b0;
    end
    results_before = accepted_results[job.home];
    case (phase)
      0: begin
        #(offset);
      end
      1: begin
        wait_ready(ready, 2000.0);
        go_streams();
        while (!(stream_position[0] >= stream_keys[0].size() / 2)) @(posedge clk_bd);
        #(offset);
      end
      2: begin
        wait_ready(ready, 2000.0);
        go_streams();
        while (!(streams_finished())) @(posedge clk_bd);
        #(offset);
      end
      default: begin
        wait_ready(ready, 2000.0);
        go_streams();
        while (!(accepted_results[job.home] > results_before)) @(posedge clk_bd);
        #(offset);
      end
    endcase

    reset_time = $realtime;
    pulse_reset_checked(which, reset_min(which));
    if (which == 5) begin
      fail("run_aborted given rst_cfg_n");
    end

    // DONE within 64 clk_bd cycles of the later of the release and the last command move,
    // plus one STATUS read
    release_time = $realtime;
    forever begin
      read_status(status);
      if (status[STATUS_DONE] || $realtime - release_time > 20000.0) break;
    end
    last_move = release_time;
    for (int n = 0; n < CHANNELS; n++) begin
      if (last_accept[n] > last_move) last_move = last_accept[n];
    end
    if (start_response_time + CLEAR_LIMIT > last_move) begin
      last_move = start_response_time + CLEAR_LIMIT;
    end
    if (!status[STATUS_DONE]) begin
      fail($sformatf("%s in phase %0d: no DONE after the abort", reset_name(which), phase));
    end else if ($realtime - last_move > ABORT_LIMIT) begin
      fail($sformatf("%s in phase %0d: DONE read %0.1f ns after the release, the last command move and the clear",
                     reset_name(which), phase, $realtime - last_move));
    end
    stop_streams();
    job_open = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      dram[n].close_job();
    end
    if (!status[STATUS_ABORTED]) begin
      fail($sformatf("%s in phase %0d: DONE without ABORTED", reset_name(which), phase));
    end
    if (status[STATUS_BUSY]) begin
      fail("BUSY with DONE after an abort");
    end
    $display("%t abort by %s in phase %0d: DONE read %0.1f ns after the reset, %0.1f ns after the release",
             $realtime, reset_name(which), phase, $realtime - reset_time, $realtime - release_time);
    jobs_aborted++;
    acknowledge(status);
    ck_run = 4'hF;
    repeat (50) @(posedge clk_bd);
  endtask

  // ==========================================================================
  // Job requests
  // ==========================================================================
  // One process runs every job, so that each run stays small.
  bit      job_pending;
  bit      job_aborted_kind;
  job_t    job_request;
  bit      job_figure;
  int      job_which;
  int      job_phase;
  realtime job_offset;

  initial begin
    job_pending = 1'b0;
    forever begin
      @(posedge clk_bd);
      if (job_pending) begin
        if (job_aborted_kind) begin
          execute_aborted(job_request, job_which, job_phase, job_offset);
        end else begin
          execute_job(job_request, job_figure);
        end
        job_pending = 1'b0;
      end
    end
  end

  task automatic run_job(job_t job, input bit count_figure);
    job_request = job;
    job_figure = count_figure;
    job_aborted_kind = 1'b0;
    job_pending = 1'b1;
    while (job_pending) @(posedge clk_bd);
  endtask

  task automatic run_aborted(job_t job, input int which, input int phase, input realtime offset);
    job_request = job;
    job_which = which;
    job_phase = phase;
    job_offset = offset;
    job_aborted_kind = 1'b1;
    job_pending = 1'b1;
    while (job_pending) @(posedge clk_bd);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload(input bit full);
    job_t job;
    watchdog_ns = 80000.0;
    bring_up();
    irq_enable = 1'b1;
    set_ready(READY_RANDOM, 90, 0);
    job = default_job();
    job.full = full;
    job.kind = KIND_HOT;
    job.home = full ? 2 : 1;
    job.key_count = 24000 - 1;
    run_job(job, 1'b1);
    print_figures();
  endtask

  task automatic test_bin_change();

    job_t job;
    bit   job_bins [7] = '{1, 0, 1, 1, 0, 0, 1};
    watchdog_ns = 60000.0;
    bring_up();
    set_ready(READY_RANDOM, 80, 0);
    for (int index = 0; index < 7; index++) begin
      job = default_job();
      job.full = job_bins[index];
      job.home = index % 4;
      job.key_count = 1200 + 4 * $urandom_range(100);
      job.early = 1'b1;
      run_job(job, 1'b1);
    end
    $display("%t switches seen %0d, longest %0d clk_bd cycles from START to SWITCH_DONE read",
             $realtime, u_switch_check.switches_seen, u_switch_check.switch_cycles_max);
    if (u_switch_check.switches_seen < 4) begin
      fail($sformatf("only %0d clock switches seen", u_switch_check.switches_seen));
    end
    for (int n = 0; n < CHANNELS; n++) begin
      if (u_switch_check.changes_full[n] == 0 || u_switch_check.changes_reduced[n] == 0) begin
        fail($sformatf("channel %0d: command traffic not seen in both bins", n));
      end
    end
    print_figures();
  endtask

  // The command port picks round robin among both spill queues and the write-back
  // stream, so a spill head waits behind at most two other commands. With both queues of
  // a channel loaded before the adds move, neither pseudo-channel may send more than two
  // adds in a row while the other still has one to send.
  task automatic check_spill_order(input int expected);
    for (int n = 0; n < CHANNELS; n++) begin
      int count [2];
      int run;
      count = '{0, 0};
      foreach (add_order[n][index]) count[add_order[n][index]]++;
      if (count[0] != expected || count[1] != expected) begin
        fail($sformatf("channel %0d: %0d and %0d spill adds of the loaded queues, expected %0d each",
                       n, count[0], count[1], expected));
      end
      run = 0;
      foreach (add_order[n][index]) begin
        run = (index > 0 && add_order[n][index] == add_order[n][index - 1]) ? run + 1 : 1;
        count[add_order[n][index]]--;
        if (run > 2 && count[!add_order[n][index]] > 0) begin
          fail($sformatf("channel %0d: %0d spill adds of pseudo-channel %0d in a row while %0d waits",
                         n, run, add_order[n][index], !add_order[n][index]));
          break;
        end
      end
      add_order[n].delete();
    end
  endtask

  // Brings every odd spill queue to slot 7 and every even one to slot 12 for the KIND_RING
  // cases. A queue's slot is the count of its pseudo-channel's adds since base, taken at the
  // partition's last reset, modulo 16.
  task automatic run_ring_job(input longint base [PSEUDO_CHANNELS]);
    job_t   job;
    int     beats;
    longint adds_before [PSEUDO_CHANNELS];
    beats = 0;
    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      int slot;
      slot = int'((pc_adds[pc] - base[pc]) % 16);
      ring_singles[pc] = (ring_slot(pc) - slot + 16) % 16;
      if (ring_singles[pc] > RING_SINGLES_MAX) begin
        fail($sformatf("pseudo-channel %0d: spill queue at slot %0d, out of the ring job's reach", pc, slot));
        ring_singles[pc] = 0;
      end
      if (ring_beats(pc) > beats) beats = ring_beats(pc);
      adds_before[pc] = pc_adds[pc];
      $display("%t ring job: pseudo-channel %0d at slot %0d, %0d single openings before slot %0d", $realtime,
               pc, slot, ring_singles[pc], ring_slot(pc));
    end
    job = default_job();
    job.kind = KIND_RING;
    job.key_count = 4 * beats;
    job.home = 0;

    // cmd_ready held low from before the pair until the joined offer has been applied
    fork
      run_job(job, 1'b1);
      for (int n = 0; n < CHANNELS; n++) begin
        fork
          automatic int channel = n;
          begin
            while (!(stream_go[2 * channel] && stream_position[2 * channel] >= 4 * (beats - 200))) begin
              @(posedge clk_bd);
            end
            ready_hold_low[channel] = 1'b1;
            while (!(stream_position[2 * channel] >= 4 * beats)) @(posedge clk_bd);
            repeat (100) @(posedge clk_bd);
            ready_hold_low[channel] = 1'b0;
          end
        join_none
      end
    join

    // the pair opens two entries, the joined offer none
    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      int expected;
      expected = ring_singles[pc] + ((pc % 2 == 1) ? 2 : 1);
      if (pc_adds[pc] - adds_before[pc] != expected) begin
        fail($sformatf("pseudo-channel %0d: %0d spill adds in the ring job, expected %0d", pc,
                       pc_adds[pc] - adds_before[pc], expected));
      end
    end
  endtask

  // Brings every even spill queue through slot by bin 0 spills and leaves it one past.
  task automatic run_walk_job(input longint base [PSEUDO_CHANNELS], input int slot);
    job_t   job;
    int     beats;
    longint adds_before [PSEUDO_CHANNELS];
    walk_slot = slot;
    beats = 0;
    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      int here;
      here = int'((pc_adds[pc] - base[pc]) % 16);
      ring_singles[pc] = (pc % 2 == 0) ? (slot - here + 16) % 16 : 0;
      if (ring_singles[pc] > WALK_SINGLES_MAX) begin
        fail($sformatf("pseudo-channel %0d: spill queue at slot %0d, out of the walk's reach", pc, here));
        ring_singles[pc] = 0;
      end
      if (ring_beats(pc) > beats) beats = ring_beats(pc);
      adds_before[pc] = pc_adds[pc];
    end
    job = default_job();
    job.kind = KIND_RING;
    job.key_count = 4 * beats;
    walk_zero_key = key_for_bin(0, job.hash_mult, $urandom);
    run_job(job, 1'b1);
    walk_slot = -1;

    // one add for each spill, none coalesced
    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      int expected;
      expected = (pc % 2 == 0) ? ring_singles[pc] + 1 : 0;
      if (pc_adds[pc] - adds_before[pc] != expected) begin
        fail($sformatf("pseudo-channel %0d: %0d spill adds in the walk to slot %0d, expected %0d", pc,
                       pc_adds[pc] - adds_before[pc], slot, expected));
      end
    end
  endtask

  task automatic test_spill_stall();

    job_t job;
    logic [1:0] response;
    logic [31:0] status;
    bit ready;
    longint ring_base [PSEUDO_CHANNELS];
    watchdog_ns = 200000.0;
    bring_up();

    // hot bins that spill, ready held low 0 to 20 cycles, read bursts returned mid-job;
    // the bin change at its START resets the partitions
    ring_base = pc_adds;
    set_ready(READY_STALL, 0, 20);
    job = default_job();
    job.kind = KIND_SPILL;
    job.key_count = 77000;
    job.home = 1;
    run_job(job, 1'b1);
    for (int n = 0; n < CHANNELS; n++) begin
      if (!spill_seen[n]) fail($sformatf("channel %0d: no spill in the spilling job", n));
      $display("channel %0d: %0d spill commands", n, accepted_adds[n]);
    end

    // back to back, no spill: the spill tables must have been cleared
    job = small_job(3000);
    job.home = 3;
    run_job(job, 1'b1);

    // bin 0 spilled up to slot 3
    run_walk_job(ring_base, 3);

    // four banks pass 2^15 in one cycle while cmd_ready is held low, then both loaded
    // queues drain with cmd_ready high
    job = default_job();
    job.kind = KIND_FOUR;
    job.key_count = 4 * 32768;
    job.home = 2;
    fork
      run_job(job, 1'b1);
      begin
        while (!(stream_position[0] >= 4 * 32700)) @(posedge clk_bd);
        for (int n = 0; n < CHANNELS; n++) ready_hold_low[n] = 1'b1;
        order_on = 1'b1;
        repeat (300) @(posedge clk_bd);
        set_ready(READY_ALWAYS, 100, 0);
        for (int n = 0; n < CHANNELS; n++) ready_hold_low[n] = 1'b0;
      end
    join
    order_on = 1'b0;
    check_spill_order(4);
    for (int n = 0; n < CHANNELS; n++) begin
      $display("channel %0d: %0d spill commands", n, accepted_adds[n]);
    end

    // two entries opened in one cycle at slot 7, and an offer joining the entry at slot 12
    set_ready(READY_RANDOM, 90, 0);
    run_ring_job(ring_base);

    // bin 0 spilled up to slot 15
    run_walk_job(ring_base, 15);

    // spills queued behind a held cmd1_ready when rst_ch0_n aborts the job
    set_ready(READY_ALWAYS, 100, 0);
    job = default_job();
    job.kind = KIND_SPILL;
    job.key_count = 77000;
    job.home = 0;
    prepare(job);
    configure(job);
    start(job, response);
    wait_ready(ready, 2000.0);
    go_streams();
    while (!(accepted_adds[1] > 0 || streams_finished())) @(posedge clk_bd);
    ready_hold_low[1] = 1'b1;
    while (!(streams_finished())) @(posedge clk_bd);
    repeat (100) @(posedge clk_bd);
    pulse_reset_checked(0, reset_min(0));
    repeat (200) @(posedge clk_bd);
    ready_hold_low[1] = 1'b0;
    wait_done(status, 20000.0);
    stop_streams();
    job_open = 1'b0;
    if (!status[STATUS_ABORTED]) fail("rst_ch0_n during the job: no ABORTED");
    jobs_aborted++;
    acknowledge(status);
    job = small_job(2000);
    job.home = 1;
    run_job(job, 1'b1);
    print_figures();
  endtask

  task automatic test_spill_pairs();

    job_t job;
    watchdog_ns = 60000.0;
    bring_up();
    set_ready(READY_RANDOM, 90, 0);
    job = default_job();
    job.kind = KIND_PAIR;
    job.key_count = 4 * PAIR_END_BEAT;
    job.home = 2;

    // cmd_ready held low from shortly before bin A spills until the pairs are settled
    fork
      run_job(job, 1'b1);
      for (int n = 0; n < CHANNELS; n++) begin
        fork
          automatic int channel = n;
          begin
            while (!(stream_go[2 * channel] && stream_position[2 * channel] >= 4 * (PAIR_A_BEAT - 100))) begin
              @(posedge clk_bd);
            end
            ready_hold_low[channel] = 1'b1;
            while (!(stream_position[2 * channel] >= 4 * PAIR_END_BEAT)) @(posedge clk_bd);
            repeat (100) @(posedge clk_bd);
            ready_hold_low[channel] = 1'b0;
          end
        join_none
      end
    join

    // one add for bin A and one coalesced add of two units for bin 0 per pseudo-channel
    for (int n = 0; n < CHANNELS; n++) begin
      if (dram[n].spill_adds != 4) begin
        fail($sformatf("channel %0d: %0d spill adds, expected 4", n, dram[n].spill_adds));
      end
      for (int pc_local = 0; pc_local < 2; pc_local++) begin
        int pc;
        pc = 2 * n + pc_local;
        if (dram[n].spill_table[pc_local * BINS] != 2 * SPILL_UNIT ||
            dram[n].spill_table[pc_local * BINS + pair_bin(pc)] != SPILL_UNIT) begin
          fail($sformatf("pseudo-channel %0d: spill entries %0d for bin 0 and %0d for bin %0d", pc,
                         dram[n].spill_table[pc_local * BINS], dram[n].spill_table[pc_local * BINS + pair_bin(pc)],
                         pair_bin(pc)));
        end
      end
    end
    print_figures();
  endtask

  task automatic test_resets();

    job_t job;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          ready;
    watchdog_ns = 200000.0;
    bring_up();
    set_ready(READY_RANDOM, 85, 0);
    poke_after_reset = 1'b1;

    // a channel reset alone with no job, after an odd and an even number of jobs
    for (int round = 0; round < 2; round++) begin
      run_job(small_job(800), 1'b1);
      if (round == 1) run_job(small_job(800), 1'b1);
      pulse_reset_checked(2, reset_min(2));
      start_in_hold_off();
      expect_quiet(3000);
    end
    pulse_reset_checked(4, reset_min(4));
    start_in_hold_off();
    expect_quiet(3000);
    run_job(small_job(800), 1'b1);

    // each reset alone in mid-traffic, then an exact job
    for (int which = 0; which < 5; which++) begin
      job = small_job(4000);
      job.full = (which % 2 == 0);
      run_aborted(job, which, 1, $urandom_range(40));
      run_job(small_job(800), 1'b1);
    end

    // rst_cfg_n alone: the job goes on from its job registers
    for (int bin = 0; bin < 2; bin++) begin
      job = small_job(4000);
      job.full = bin;
      prepare(job);
      configure(job);
      start(job, response);
      wait_ready(ready, 2000.0);
      go_streams();
      while (!(stream_position[3] >= stream_keys[3].size() / 3)) @(posedge clk_bd);
      pulse_reset_checked(5, reset_min(5));
      read_register(REG_ID, data);
      if (data !== id_value(key_lanes)) fail($sformatf("ID in the first access after rst_cfg_n: %08h", data));
      expect_register(REG_HASH_MULT, 32'd0, 32'hFFFF_FFFF);
      expect_register(REG_JOB_CFG, 32'd0, JOB_CFG_MASK);
      wait_done(status, 20000.0);
      stop_streams();
      if (status[STATUS_ABORTED]) fail("rst_cfg_n alone aborted the job");
      check_tables(status, 1'b1);
      acknowledge(status);
      ck_run = 4'hF;
    end

    // every reset together at the minimum length, from mid-job state
    for (int round = 0; round < 2; round++) begin
      job = small_job(4000);
      job.full = round;
      prepare(job);
      configure(job);
      start(job, response);
      wait_ready(ready, 2000.0);
      go_streams();
      #($urandom_range(1500) * 1.0);
      full_bin = 1'b0;
      last_full_bin = 1'b0;
      switch_pending = 1'b0;
      if (round == 0) begin
        reset_all(0.0);
      end else begin
        fork
          pulse_reset(0, reset_min(0) + $urandom_range(30));
          pulse_reset(1, reset_min(1) + $urandom_range(30));
          pulse_reset(2, reset_min(2) + $urandom_range(30));
          pulse_reset(3, reset_min(3) + $urandom_range(30));
          pulse_reset(4, reset_min(4) + $urandom_range(30));
          pulse_reset(5, reset_min(5) + $urandom_range(30));
        join
        irq_enable = 1'b0;
      end
      stop_streams();
      job_open = 1'b0;
      for (int n = 0; n < CHANNELS; n++) dram[n].close_job();
      repeat (40) @(posedge clk_bd);
      read_status(status);
      if (status[STATUS_BUSY]) fail($sformatf("BUSY after every reset: %08h", status));
      write_register(REG_STATUS, 32'h6, RESP_OKAY);
      ck_run = 4'hF;
      run_job(small_job(1000), 1'b1);
    end

    // resets swept across consecutive cycles of the merge and write-back transfers
    for (int step = 0; step < 6; step++) begin
      job = small_job(400);
      job.home = 2;
      run_aborted(job, (step % 2 == 0) ? 2 : 4, 2, 1.0 * (300 + step));
      job = small_job(400);
      job.home = 1;
      run_aborted(job, (step % 2 == 0) ? 1 : 4, 3, 1.0 * step);
    end
    run_job(small_job(1000), 1'b1);
    print_figures();
  endtask

  task automatic test_abort();

    job_t job;
    watchdog_ns = 200000.0;
    bring_up();
    set_ready(READY_RANDOM, 85, 0);
    for (int phase = 0; phase < 4; phase++) begin
      for (int which = 0; which < 5; which++) begin
        job = small_job(phase == 1 ? 3000 : 600);
        job.full = ((phase + which) % 2 == 0);
        job.home = (which + phase) % 4;
        run_aborted(job, which, phase, (phase == 0) ? $urandom_range(150) * 1.0 :
                                       (phase == 2) ? $urandom_range(400) * 1.0 :
                                       $urandom_range(200) * 1.0);
        run_job(small_job(600), 1'b1);
      end
    end
    print_figures();
  endtask

  task automatic test_axi_errors();

    job_t job;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          ready;
    watchdog_ns = 100000.0;
    bring_up();
    u_axi.random_delays = 1'b1;

    // unmapped offsets, partial strobes, read-only registers
    for (int index = 0; index < 4; index++) begin
      logic [11:0] address;
      address = (index == 0) ? 12'h01C : (index == 1) ? 12'hFFC : (index == 2) ? 12'h009 : 12'h00E;
      u_axi.read(address, data, response);
      if (response !== RESP_SLVERR || data !== 32'd0) fail($sformatf("read %03h: %b %08h", address, response, data));
      u_axi.write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response !== RESP_SLVERR) fail($sformatf("write %03h: %b", address, response));
    end
    write_register(REG_HASH_MULT, 32'h1234_5679, RESP_OKAY);
    u_axi.write(REG_HASH_MULT, 32'hFFFF_FFFF, 4'h3, response);
    if (response !== RESP_SLVERR) fail("partial strobe accepted");
    expect_register(REG_HASH_MULT, 32'h1234_5679, 32'hFFFF_FFFF);
    u_axi.write(REG_ID, 32'h0, 4'hF, response);
    if (response !== RESP_SLVERR) fail("write to ID accepted");
    expect_register(REG_ID, id_value(key_lanes), 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF);
    write_register(REG_JOB_CFG, 32'hFFFF_FFFF, RESP_OKAY);
    expect_register(REG_JOB_CFG, JOB_CFG_MASK, JOB_CFG_MASK);

    // START while a channel is in reset
    rst_ch_n[2] = 1'b0;
    repeat (20) @(posedge clk_cfg);
    job = small_job(500);
    prepare(job);
    configure(job);
    u_axi.write(REG_CTRL, 32'd1, 4'hF, response);
    if (response !== RESP_SLVERR) fail("START accepted with rst_ch2_n asserted");
    read_status(status);
    if (status[STATUS_BUSY]) fail("BUSY after a refused START");
    to_odd_picosecond();
    rst_ch_n[2] = 1'b1;
    repeat (20) @(posedge clk_cfg);
    run_job(job, 1'b1);

    // writes to job registers while busy, START while busy
    for (int bin = 0; bin < 2; bin++) begin
      job = small_job(4000);
      job.full = bin;
      prepare(job);
      configure(job);
      start(job, response);
      wait_ready(ready, 2000.0);
      go_streams();
      write_register(REG_HASH_MULT, 32'h0000_0003, RESP_SLVERR);
      write_register(REG_KEY_COUNT, 32'h0000_0004, RESP_SLVERR);
      write_register(REG_JOB_CFG, 32'h0000_0002, RESP_SLVERR);
      write_register(REG_CTRL, 32'h0000_0001, RESP_SLVERR);
      write_register(REG_IRQ_ENABLE, 32'h0000_0001, RESP_OKAY);
      irq_enable = 1'b1;
      expect_register(REG_HASH_MULT, job.hash_mult, 32'hFFFF_FFFF);
      expect_register(REG_KEY_COUNT, job.key_count, 32'hFFFF_FFFF);
      write_register(REG_STATUS, 32'hFFFF_FFFF, RESP_OKAY);
      read_status(status);
      if (!status[STATUS_BUSY]) fail("W1C of STATUS cleared BUSY");

      // rst_cfg_n in the middle of the job
      pulse_reset_checked(5, reset_min(5) + $urandom_range(10));
      irq_enable = 1'b0;
      expect_register(REG_KEY_COUNT, 32'd0, 32'hFFFF_FFFF);
      wait_done(status, 20000.0);
      stop_streams();
      if (status[STATUS_ABORTED]) fail("rst_cfg_n alone aborted the job");
      check_tables(status, 1'b1);
      acknowledge(status);
      ck_run = 4'hF;
    end
    print_figures();
  endtask

  task automatic test_keycount();

    job_t job;
    int unsigned counts [7] = '{1023, 1021, 1022, 1024, 3, 1, 0};
    watchdog_ns = 80000.0;
    bring_up();
    set_ready(READY_RANDOM, 90, 0);
    for (int index = 0; index < 7; index++) begin
      job = small_job(counts[index]);
      job.kind = (index % 2 == 0) ? KIND_HOT : KIND_UNIFORM;
      job.extra_beats = 3;
      job.full = (index % 2 == 0);
      job.early = (index >= 2);
      run_job(job, 1'b1);
    end
    print_figures();
  endtask

  task automatic test_lanes();

    job_t job;
    watchdog_ns = 80000.0;
    bring_up();
    set_ready(READY_RANDOM, 90, 0);

    // paced stream is exact at any KEY_LANES
    job = default_job();
    job.pace = PACE_LANES;
    job.key_count = 6000;
    run_job(job, 1'b1);

    // full-rate stream: exact at four lanes, short with OVERRUN below
    job = default_job();
    job.pace = PACE_FULL;
    job.key_count = 6000;
    job.expect_overrun = (key_lanes < 4);
    run_job(job, key_lanes == 4);

    job = default_job();
    job.key_count = 2000;
    run_job(job, 1'b1);
    print_figures();
  endtask

  task automatic test_scan();

    job_t job;
    watchdog_ns = 60000.0;
    bring_up();
    run_job(small_job(1000), 1'b1);

    // scan shift with random data, then reset and an exact job
    scan_active = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    scan_run = 1'b1;
    repeat (100) begin
      @(negedge scan_clk);
      scan_in = $urandom;
    end
    scan_run = 1'b0;
    #20.0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    reset_all(5.0);
    scan_active = 1'b0;
    run_job(small_job(1000), 1'b1);

    // scan_clk running, then parked high, in both functional modes, which every clock
    // root must ignore
    for (int level = 0; level < 2; level++) begin
      scan_run = (level == 0);
      scan_park = (level == 1);
      for (int bin = 0; bin < 2; bin++) begin
        job = small_job(1000);
        job.full = bin;
        run_job(job, 1'b1);
      end
    end
    scan_run = 1'b0;
    scan_park = 1'b0;
    print_figures();
  endtask

  task automatic run_test(string name);

    case (name)
      "workload_full":    test_workload(1'b1);
      "workload_reduced": test_workload(1'b0);
      "bin_change":       test_bin_change();
      "spill_stall":      test_spill_stall();
      "spill_pairs":      test_spill_pairs();
      "resets":           test_resets();
      "abort":            test_abort();
      "axi_errors":       test_axi_errors();
      "keycount":         test_keycount();
      "lanes":            test_lanes();
      "scan":             test_scan();
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 12);
    ck_run = 4'hF;
    scan_run = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_ch_n = 4'h0;
    rst_bd_n = 1'b0;
    rst_cfg_n = 1'b0;
    switch_pending = 1'b0;
    switch_limit = SWITCH_LIMIT_CYCLES;
    watchdog_ns = 0.0;
    irq_enable = 1'b0;
    full_bin = 1'b0;
    last_full_bin = 1'b0;
    job_open = 1'b0;
    jobs_passed = 0;
    jobs_aborted = 0;
    figure_keys = 0;
    figure_cycles = 0;
    return_reads = 1'b1;
    idle_noise = 1'b1;
    poke_after_reset = 1'b0;
    abort_time = -1.0;
    early_beats = 1'b0;
    early_key = '0;
    pace_mode = PACE_FULL;
    order_on = 1'b0;
    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      pc_adds[pc] = 0;
      ring_singles[pc] = 0;
    end
    for (int n = 0; n < CHANNELS; n++) begin
      dram[n] = new(n);
      ready_mode[n] = READY_ALWAYS;
      ready_percent[n] = 100;
      stall_max[n] = 0;
      ready_hold_low[n] = 1'b0;
    end
    model = new();
    clear_stream_stats();
    for (int pc = 0; pc < PSEUDO_CHANNELS; pc++) begin
      stream_go[pc] = 1'b0;
      stream_position[pc] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload_full";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("run %s seed %0d", test_name, seed);

    run_test(test_name);
    finish_run();
  end

endmodule
