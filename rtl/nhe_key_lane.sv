// ============================================================================
// nhe_key_lane.sv
// Pipelined multiply-shift hash of one key
// ============================================================================

module nhe_key_lane
  import nhe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [KEY_WIDTH-1:0] hash_mult,
  input  logic                 in_valid,
  input  logic [KEY_WIDTH-1:0] in_key,
  output logic                 out_valid,
  output logic [BIN_WIDTH-1:0] out_bin,
  output logic                 busy
);

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------
  // Only the low 32 bits of the product are kept, so every carry beyond
  // bit 31 is dropped at each compressor. Each compressor level costs two
  // XOR delays, so stage 1 takes three levels after the hash multiplier's
  // fanout, stage 2 the remaining five down to two rows, and stage 3 only
  // the carry-propagate add.
  localparam int ROWS_STAGE1 = 10;
  localparam int ROWS_STAGE2 = 2;

  typedef logic [KEY_WIDTH-1:0] row_t;

  function automatic row_t csa_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t csa_carry(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: partial products, 32 rows to 10
  // --------------------------------------------------------------------------
  row_t partial [KEY_WIDTH];
  row_t level1  [22];
  row_t level2  [15];
  row_t level3  [ROWS_STAGE1];

  always_comb begin
    for (int i = 0; i < KEY_WIDTH; i++) begin
      partial[i] = hash_mult[i] ? (in_key << i) : '0;
    end

    // 32 to 22
    for (int g = 0; g < 10; g++) begin
      level1[2*g]   = csa_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
      level1[2*g+1] = csa_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level1[20] = partial[30];
    level1[21] = partial[31];

    // 22 to 15
    for (int g = 0; g < 7; g++) begin
      level2[2*g]   = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[14] = level1[21];

    // 15 to 10
    for (int g = 0; g < 5; g++) begin
      level3[2*g]   = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
  end

  logic stage1_valid;
  row_t stage1_rows [ROWS_STAGE1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_rows <= level3;
  end

  // --------------------------------------------------------------------------
  // Stage 2: 10 rows to 2
  // --------------------------------------------------------------------------
  row_t level4 [7];
  row_t level5 [5];
  row_t level6 [4];
  row_t level7 [3];
  row_t level8 [ROWS_STAGE2];

  always_comb begin
    // 10 to 7
    for (int g = 0; g < 3; g++) begin
      level4[2*g]   = csa_sum(stage1_rows[3*g], stage1_rows[3*g+1], stage1_rows[3*g+2]);
      level4[2*g+1] = csa_carry(stage1_rows[3*g], stage1_rows[3*g+1], stage1_rows[3*g+2]);
    end
    level4[6] = stage1_rows[9];

    // 7 to 5
    for (int g = 0; g < 2; g++) begin
      level5[2*g]   = csa_sum(level4[3*g], level4[3*g+1], level4[3*g+2]);
      level5[2*g+1] = csa_carry(level4[3*g], level4[3*g+1], level4[3*g+2]);
    end
    level5[4] = level4[6];

    // 5 to 4
    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    level6[3] = level5[4];

    // 4 to 3
    level7[0] = csa_sum(level6[0], level6[1], level6[2]);
    level7[1] = csa_carry(level6[0], level6[1], level6[2]);
    level7[2] = level6[3];

    // 3 to 2
    level8[0] = csa_sum(level7[0], level7[1], level7[2]);
    level8[1] = csa_carry(level7[0], level7[1], level7[2]);
  end

  logic stage2_valid;
  row_t stage2_rows [ROWS_STAGE2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_rows <= level8;
  end

  // --------------------------------------------------------------------------
  // Stage 3: final add
  // --------------------------------------------------------------------------
  row_t product;

  assign product = stage2_rows[0] + stage2_rows[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_bin <= product[KEY_WIDTH-1:HASH_SHIFT];
  end

  assign busy = stage1_valid | stage2_valid | out_valid;

endmodule
