// ============================================================================
// nhe_tb_switch_check.sv
// Clock switch rules as seen at the block ports
// ============================================================================

module nhe_tb_switch_check
  import nhe_ref_pkg::*;
  import nhe_tb_pkg::*;
(
  input  logic [3:0]  ck_ch,
  input  logic        clk_bd,
  input  logic [3:0]  in_reset,
  input  logic        switch_pending,
  input  int          switch_limit,
  input  logic [76:0] command_0,
  input  logic [76:0] command_1,
  input  logic [76:0] command_2,
  input  logic [76:0] command_3
);

  // Half the faster period, the shortest legal pulse of a partition clock
  localparam realtime MIN_PULSE = 0.333;

  // ==========================================================================
  // Clock edge times
  // ==========================================================================
  realtime ck_edge [4];
  realtime bd_edge;
  realtime reset_edge [4];
  realtime last_change [4];
  int      changes_full [4];
  int      changes_reduced [4];
  int      switches_seen;
  int      switch_cycles_max;

  initial begin
    for (int n = 0; n < 4; n++) begin
      ck_edge[n] = -1.0;
      reset_edge[n] = -1.0;
      last_change[n] = -1.0;
      last_command[n] = '0;
      changes_full[n] = 0;
      changes_reduced[n] = 0;
    end
    bd_edge = -1.0;
    switches_seen = 0;
    switch_cycles_max = 0;
  end

  always @(posedge ck_ch[0]) ck_edge[0] = $realtime;
  always @(posedge ck_ch[1]) ck_edge[1] = $realtime;
  always @(posedge ck_ch[2]) ck_edge[2] = $realtime;
  always @(posedge ck_ch[3]) ck_edge[3] = $realtime;
  always @(posedge clk_bd)   bd_edge    = $realtime;

  always @(in_reset[0]) reset_edge[0] = $realtime;
  always @(in_reset[1]) reset_edge[1] = $realtime;
  always @(in_reset[2]) reset_edge[2] = $realtime;
  always @(in_reset[3]) reset_edge[3] = $realtime;

  // ==========================================================================
  // One source at a time and no short pulse
  // ==========================================================================
  // The switch output is inside the partition. Every command output is launched by it, so
  // each change of one must fall on an edge of the selected source alone, and two changes
  // closer than half the faster period mean a short pulse.
  // Write, address and data are ignored while no command is presented before or after
  // the change. The partition may clear them at an edge of its old source, for example
  // when its own reset takes hold as its switch starts to move after START.
  logic [76:0] last_command [4];

  function automatic void command_changed(int n, logic [76:0] command);
    realtime now;
    bit      on_ck;
    bit      on_bd;
    bit      presented;
    now = $realtime;
    presented = command[76] !== 1'b0 || last_command[n][76] !== 1'b0;
    last_command[n] = command;
    if (in_reset[n] || now == reset_edge[n] || !presented || scan_active) begin
      return;
    end
    on_ck = (now == ck_edge[n]);
    on_bd = (now == bd_edge);
    if (full_bin && !on_ck) begin
      fail($sformatf("channel %0d: command output changed off a ck_ch%0d edge in the full bin%s",
                     n, n, on_bd ? " (on a clk_bd edge)" : ""));
    end else if (!full_bin && !on_bd) begin
      fail($sformatf("channel %0d: command output changed off a clk_bd edge in the reduced bin%s",
                     n, on_ck ? " (on a ck_ch edge)" : ""));
    end
    if (last_change[n] >= 0.0 && now != last_change[n] && now - last_change[n] < MIN_PULSE) begin
      fail($sformatf("channel %0d: command outputs changed %0.3f ns apart", n, now - last_change[n]));
    end
    if (full_bin) begin
      changes_full[n]++;
    end else begin
      changes_reduced[n]++;
    end
    last_change[n] = now;
  endfunction

  always @(command_0) command_changed(0, command_0);
  always @(command_1) command_changed(1, command_1);
  always @(command_2) command_changed(2, command_2);
  always @(command_3) command_changed(3, command_3);

  // ==========================================================================
  // Switch done in time
  // ==========================================================================
  int pending_cycles;

  always @(posedge clk_bd) begin
    if (switch_pending) begin
      pending_cycles <= pending_cycles + 1;
    end else begin
      pending_cycles <= 0;
    end
    if ($fell(switch_pending)) begin
      switches_seen <= switches_seen + 1;
      if (pending_cycles > switch_cycles_max) begin
        switch_cycles_max <= pending_cycles;
      end
    end
  end

  switch_bound : assert property (@(posedge clk_bd) switch_pending |-> pending_cycles <= switch_limit)
    else fail($sformatf("clock switch not done within %0d clk_bd cycles of START", switch_limit));

endmodule
