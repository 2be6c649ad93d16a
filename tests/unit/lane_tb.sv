// ============================================================================
// lane_tb.sv
// Key lane hash against a behavioural multiply
// ============================================================================

`timescale 1ns/1ps

module lane_tb;
  import nhe_pkg::*;

  localparam int KEYS    = 20000;
  localparam int LATENCY = 3;

  logic                 clk;
  logic                 rst_n;
  logic [KEY_WIDTH-1:0] hash_mult;
  logic                 in_valid;
  logic [KEY_WIDTH-1:0] in_key;
  logic                 out_valid;
  logic [BIN_WIDTH-1:0] out_bin;
  logic                 busy;

  nhe_key_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hash_mult (hash_mult),
    .in_valid  (in_valid),
    .in_key    (in_key),
    .out_valid (out_valid),
    .out_bin   (out_bin),
    .busy      (busy)
  );

  initial clk = 1'b0;
  always #0.3333 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  function automatic logic [BIN_WIDTH-1:0] reference_bin(logic [31:0] key, logic [31:0] mult);
    logic [63:0] product;
    product = 64'(key) * 64'(mult);
    return product[31:23];
  endfunction

  logic                 expect_valid [LATENCY];
  logic [BIN_WIDTH-1:0] expect_bin   [LATENCY];
  int                   checked;
  int                   errors;

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid !== expect_valid[LATENCY-1]) begin
        errors++;
        if (errors < 10) $display("ERROR valid %b expected %b", out_valid, expect_valid[LATENCY-1]);
      end else if (out_valid && out_bin !== expect_bin[LATENCY-1]) begin
        errors++;
        if (errors < 10) $display("ERROR bin %h expected %h", out_bin, expect_bin[LATENCY-1]);
      end else if (out_valid) begin
        checked++;
      end
      if (busy !== (expect_valid[0] | expect_valid[1] | expect_valid[2])) begin
        errors++;
        if (errors < 10) $display("ERROR busy %b", busy);
      end
      for (int s = LATENCY - 1; s > 0; s--) begin
        expect_valid[s] <= expect_valid[s-1];
        expect_bin[s]   <= expect_bin[s-1];
      end
      expect_valid[0] <= in_valid;
      expect_bin[0]   <= reference_bin(in_key, hash_mult);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic drive(logic valid, logic [31:0] key);
    in_valid = valid;
    in_key   = key;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    logic [31:0] corner_keys [6];
    logic [31:0] corner_mults [5];
    corner_keys  = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, 32'h7FFF_FFFF, 32'hAAAA_5555};
    corner_mults = '{32'h9E37_79B1, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0001, 32'h0000_0000};
    checked = 0;
    errors  = 0;
    for (int s = 0; s < LATENCY; s++) begin
      expect_valid[s] = 1'b0;
      expect_bin[s]   = '0;
    end
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_key    = '0;
    hash_mult = 32'h9E37_79B1;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // corner keys and multipliers
    foreach (corner_mults[m]) begin
      hash_mult = corner_mults[m];
      foreach (corner_keys[k]) drive(1'b1, corner_keys[k]);
      repeat (LATENCY) drive(1'b0, $urandom());
    end

    // random keys, random gaps, a new multiplier every 1000 keys
    for (int i = 0; i < KEYS; i++) begin
      if (i % 1000 == 0) begin
        repeat (LATENCY) drive(1'b0, $urandom());
        hash_mult = $urandom();
      end
      drive(($urandom() % 8) != 0, $urandom());
    end
    repeat (LATENCY + 1) drive(1'b0, '0);

    if (errors == 0 && checked > KEYS / 2) begin
      $display("LANE PASS checked %0d keys", checked);
    end else begin
      $display("LANE FAIL errors %0d checked %0d", errors, checked);
    end
    $finish;
  end

endmodule
