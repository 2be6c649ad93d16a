// ============================================================================
// nhe_clock_switch.sv
// Glitch-free switch between two clock sources
// ============================================================================

module nhe_clock_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_a,
  input  logic rst_n,
  output logic clk_out,
  output logic switch_done
);

  logic [1:0] enable_a;
  logic [1:0] enable_b;
  logic       request_a;
  logic       request_b;
  logic       active_a;
  logic       active_b;
  logic       next_a;
  logic       next_b;
  logic       gated_a;
  logic       gated_b;

  // Cross-coupled requests
  // A side counts as active from its first stage on, so a select that turns
  // back during a switch cannot start the other side behind a request that
  // is still in flight. The stages step in Gray order (00, 10, 11, 01), so
  // they never change at the same edge and their OR is clean when sampled
  // by the other side.
  assign active_a  = enable_a[0] | enable_a[1];
  assign active_b  = enable_b[0] | enable_b[1];
  assign request_a = select_a & ~active_b;
  assign request_b = (~select_a | ~rst_n) & ~active_a;
  assign next_a    = enable_a[1] ? (enable_a[0] & request_a) : (enable_a[0] | request_a);

  // Side B drops the Gray rule while reset holds side A off, so that its
  // stages leave an unknown power-up state within two clk_b edges.
  assign next_b    = (enable_b[1] & rst_n) ? (enable_b[0] & request_b) : (enable_b[0] | request_b);

  // Source A side
  // clk_a may be stopped, so reset turns this side off asynchronously. The
  // ICG latch lets a pulse in flight finish, so turning off is clean.
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      enable_a <= 2'b00;
    end else begin
      enable_a <= {enable_a[0], next_a};
    end
  end

  // Source B side
  // No asynchronous set here: forcing clk_b on while a clk_a pulse is in
  // flight would glitch. Reset instead requests clk_b through the normal
  // handshake, which completes within two clk_b cycles of reset because
  // side A is already off and clk_bd always runs.
  always_ff @(posedge clk_b) begin
    enable_b <= {enable_b[0], next_b};
  end

  // Gating and join
  ICGx1_ASAP7_75t_R u_gate_a (
    .CLK  (clk_a),
    .ENA  (enable_a[1]),
    .SE   (1'b0),
    .GCLK (gated_a)
  );

  ICGx1_ASAP7_75t_R u_gate_b (
    .CLK  (clk_b),
    .ENA  (enable_b[1]),
    .SE   (1'b0),
    .GCLK (gated_b)
  );

  OR2x2_ASAP7_75t_R u_join (
    .A (gated_a),
    .B (gated_b),
    .Y (clk_out)
  );

  // Done status
  // Both stages of the selected side must be set, so a side that is on its
  // way out after a reversed select never reads as done. Each term rises
  // only once the other side is fully off, so the status is clean.
  assign switch_done = select_a ? (&enable_a & ~active_b)
                                : (&enable_b & ~active_a);

`ifndef SYNTHESIS
  // ==========================================================================
  // Switching rules
  // ==========================================================================
  // Simulation only. clk_b is the slower source (clk_bd against ck_ch).
  localparam int DONE_LIMIT   = 16;
  localparam int MIN_PULSE_PS = 333;

  // Checker state starts known, so that no property reads an unknown
  // before the first output edge.
  logic    last_from_a;
  logic    last_from_b;
  realtime edge_time;
  int      pulse_ps;
  logic    width_valid;
  logic    level_known;
  int      waited;
  logic    reset_seen;
  int      reset_edges;

  initial begin
    reset_edges = 0;
    last_from_a = 1'b0;
    last_from_b = 1'b0;
    edge_time   = 0.0;
    pulse_ps    = 0;
    width_valid = 1'b0;
    level_known = 1'b0;
    waited      = 0;
  end

  // Power-up
  // Side B has no reset, so from an unknown power-up state both sides may
  // pass their clocks until reset has cleared side A and its gate's latch.
  // The rules hold from the second clk_b edge of the first reset on.
  always @(posedge clk_b) begin
    if (rst_n === 1'b0 && reset_edges < 2) begin
      reset_edges <= reset_edges + 1;
    end
  end

  assign reset_seen = (reset_edges >= 2);

  // One source at a time
  always @(posedge gated_a) begin
    last_from_a <= 1'b1;
    last_from_b <= 1'b0;
  end

  always @(posedge gated_b) begin
    last_from_b <= 1'b1;
    last_from_a <= 1'b0;
  end

  a_one_source_a: assert property (@(posedge gated_a) !reset_seen || gated_b !== 1'b1)
    else $error("nhe_clock_switch: clk_a pulse while clk_b is gated through");
  a_one_source_b: assert property (@(posedge gated_b) !reset_seen || gated_a !== 1'b1)
    else $error("nhe_clock_switch: clk_b pulse while clk_a is gated through");
  c_handover_to_a: cover property (@(posedge gated_a) last_from_b);
  c_handover_to_b: cover property (@(posedge gated_b) last_from_a);

  // Output pulse width
  // Each pulse is measured at the edge that ends it and checked at the
  // following output edge, from the sampled width. The width is rounded to
  // whole picoseconds, so that the subtraction of two absolute times cannot
  // read a 333 ps pulse as shorter.
  always @(clk_out) begin
    width_valid <= level_known && !$isunknown(clk_out);
    pulse_ps    <= $rtoi(($realtime - edge_time) / 1ps + 0.5);
    edge_time   <= $realtime;
    level_known <= !$isunknown(clk_out);
  end

  a_pulse_width: assert property (@(clk_out) !reset_seen || !width_valid || pulse_ps >= MIN_PULSE_PS)
    else $error("nhe_clock_switch: output pulse of %0d ps", pulse_ps);
  c_pulse_in_switch: cover property (@(clk_out) width_valid && !switch_done && pulse_ps >= MIN_PULSE_PS);

  // Switch done in time
  // Cycles are counted only once reset is known to be released, and an
  // unknown done status counts as not done.
  always @(posedge clk_b) begin
    if (rst_n !== 1'b1 || switch_done === 1'b1) begin
      waited <= 0;
    end else begin
      waited <= waited + 1;
    end
  end

  a_switch_done: assert property (@(posedge clk_b) waited <= DONE_LIMIT)
    else $error("nhe_clock_switch: switch not done within %0d clk_b cycles", DONE_LIMIT);
  c_switch_to_a: cover property (@(posedge clk_b) rst_n && select_a && switch_done && waited > 0);
  c_switch_to_b: cover property (@(posedge clk_b) rst_n && !select_a && switch_done && waited > 0);
`endif

endmodule
