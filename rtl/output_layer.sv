// ============================================================================
// output_layer.sv
// Output layer and LLR requantize, stages 9 to 11
// ============================================================================

module output_layer
  import girasol_det_pkg::*;
#(
  parameter int F = FUSION_WIDTH
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   valid8,
  input  logic [1:0][F-1:0][6:0] h,
  input  logic [16*F-1:0]        w3_shadow,
  input  logic [15:0]            b3_shadow,
  input  logic [4:0]             s3_shadow,
  input  logic                   copy_w,
  input  logic                   copy_b,
  input  logic                   copy_s,
  output logic [1:0][5:0]        llr
);

  localparam int SUM_BITS     = 19;
  localparam int PRODUCTS     = 2 * F;
  localparam int TREE_ROWS    = 4 * PRODUCTS + 1;
  localparam int KEPT_ROWS    = 6;
  localparam int PREFIX_STEPS = 5;

  // Each product row has its sign bit inverted, which costs 2^8 at the row's
  // weight, 2^8 x 85 a product. The correction is a multiple of 2^9.
  localparam logic [SUM_BITS-1:0] CORRECTION = SUM_BITS'(-(PRODUCTS * 21760));

  // Rows left after a number of 3:2 compression levels
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int n = 0; n < levels; n++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(input int rows, input int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int MUL_LEVELS = levels_to(TREE_ROWS, KEPT_ROWS);
  localparam int SUM_LEVELS = levels_to(KEPT_ROWS, 2);

  // --------------------------------------------------------------------------
  // Active parameters
  // --------------------------------------------------------------------------

  logic                   clk_weight;
  logic                   clk_bias;
  logic                   clk_shift;
  logic [F-1:0][1:0][7:0] weight;
  logic [15:0]            bias;
  logic [4:0]             shift;

  clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (copy_w | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_weight)
  );

  clock_gate u_gate_bias (
    .clk         (clk),
    .enable      (copy_b | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_bias)
  );

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (copy_s | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  always_ff @(posedge clk_weight) begin
    if (rst) begin
      weight <= '0;
    end else begin
      weight <= w3_shadow;
    end
  end

  always_ff @(posedge clk_bias) begin
    if (rst) begin
      bias <= '0;
    end else begin
      bias <= b3_shadow;
    end
  end

  always_ff @(posedge clk_shift) begin
    if (rst) begin
      shift <= '0;
    end else begin
      shift <= s3_shadow;
    end
  end

  // The bias joins the carry-save tree in stage 9, one cycle before its own
  // stage, so the tree takes the value that the bias register loads at the
  // end of the cycle. Every pair then meets the bias of its own stage 10.
  logic [15:0] bias_ahead;

  assign bias_ahead = copy_b ? b3_shadow : bias;

  // --------------------------------------------------------------------------
  // Tap history
  // --------------------------------------------------------------------------

  // Lane 1 of the last valid pair, zero before the first pair after reset
  logic [F-1:0][6:0] h_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_last <= '0;
    end else if (valid8) begin
      h_last <= h[1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: multiply
  // --------------------------------------------------------------------------

  // Position n-1, n and n+1 of the current pair; lane l, tap k reads tap_value[1 + l - k]
  logic [2:0][F-1:0][6:0] tap_value;
  logic [2:0][F-1:0][3:0] digit_one;
  logic [2:0][F-1:0][3:0] digit_two;
  logic [2:0][F-1:0][2:0] digit_negate;

  assign tap_value = {h[1], h[0], h_last};

  // Radix-4 Booth digits. The values are unsigned, so the top digit is never
  // negative and only digits 0 to 2 have a negate bit.
  for (genvar m = 0; m < 3; m++) begin : g_recode_position
    for (genvar j = 0; j < F; j++) begin : g_recode_hidden
      logic [8:0] bits;

      assign bits = {1'b0, tap_value[m][j], 1'b0};

      for (genvar i = 0; i < 4; i++) begin : g_digit
        assign digit_one[m][j][i] = bits[2*i+1] ^ bits[2*i];
        assign digit_two[m][j][i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      end

      for (genvar i = 0; i < 3; i++) begin : g_negate
        assign digit_negate[m][j][i] = bits[2*i+2];
      end
    end
  end

  logic [1:0][KEPT_ROWS-1:0][SUM_BITS-1:0] partial;

  for (genvar lane = 0; lane < 2; lane++) begin : g_mul_lane
    logic [TREE_ROWS-1:0][SUM_BITS-1:0] leaf;

    // Partial products, product p = 2j + k
    for (genvar i = 0; i < 4; i++) begin : g_digit
      for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
        localparam int J = p / 2;
        localparam int K = p % 2;
        localparam int M = 1 + lane - K;

        logic [8:0]          magnitude;
        logic [8:0]          term;
        logic                negate;
        logic [SUM_BITS-1:0] filler;

        if (i < 3) begin : g_signed_digit
          assign negate = digit_negate[M][J][i];
        end else begin : g_top_digit
          assign negate = 1'b0;
        end

        // The negate bit of the digit below sits in an empty column under
        // the row, and the sign correction goes into the first row
        if (i > 0) begin : g_negate_below
          assign filler = SUM_BITS'(digit_negate[M][J][i-1]) << (2*i - 2);
        end else if (p == 0) begin : g_correction
          assign filler = CORRECTION;
        end else begin : g_empty
          assign filler = '0;
        end

        assign magnitude              = digit_one[M][J][i] ? {weight[J][K][7], weight[J][K]} : (digit_two[M][J][i] ? {weight[J][K], 1'b0} : 9'd0);
        assign term                   = magnitude ^ {9{negate}};
        assign leaf[PRODUCTS * i + p] = (SUM_BITS'({~term[8], term[7:0]}) << (2*i)) | filler;
      end
    end

    assign leaf[TREE_ROWS-1] = {{(SUM_BITS-16){bias_ahead[15]}}, bias_ahead};

    // Carry-save tree
    for (genvar level = 0; level <= MUL_LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(TREE_ROWS, level);

      logic [ROWS-1:0][SUM_BITS-1:0] rows;

      if (level == 0) begin : g_leaf
        assign rows = leaf;
      end else begin : g_node
        localparam int PREV = rows_after(TREE_ROWS, level - 1);

        for (genvar g = 0; g < PREV / 3; g++) begin : g_csa
          logic [SUM_BITS-1:0] x;
          logic [SUM_BITS-1:0] y;
          logic [SUM_BITS-1:0] z;

          assign x             = g_level[level-1].rows[3*g];
          assign y             = g_level[level-1].rows[3*g+1];
          assign z             = g_level[level-1].rows[3*g+2];
          assign rows[2*g]     = x ^ y ^ z;
          assign rows[2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar k = 0; k < PREV % 3; k++) begin : g_pass
          assign rows[2*(PREV/3) + k] = g_level[level-1].rows[3*(PREV/3) + k];
        end
      end
    end

    always_ff @(posedge clk) begin
      partial[lane] <= g_level[MUL_LEVELS].rows;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 10: sum
  // --------------------------------------------------------------------------

  logic [1:0][SUM_BITS-1:0] total;

  for (genvar lane = 0; lane < 2; lane++) begin : g_sum_lane

    // Carry-save tree
    for (genvar level = 0; level <= SUM_LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(KEPT_ROWS, level);

      logic [ROWS-1:0][SUM_BITS-1:0] rows;

      if (level == 0) begin : g_leaf
        assign rows = partial[lane];
      end else begin : g_node
        localparam int PREV = rows_after(KEPT_ROWS, level - 1);

        for (genvar g = 0; g < PREV / 3; g++) begin : g_csa
          logic [SUM_BITS-1:0] x;
          logic [SUM_BITS-1:0] y;
          logic [SUM_BITS-1:0] z;

          assign x             = g_level[level-1].rows[3*g];
          assign y             = g_level[level-1].rows[3*g+1];
          assign z             = g_level[level-1].rows[3*g+2];
          assign rows[2*g]     = x ^ y ^ z;
          assign rows[2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar k = 0; k < PREV % 3; k++) begin : g_pass
          assign rows[2*(PREV/3) + k] = g_level[level-1].rows[3*(PREV/3) + k];
        end
      end
    end

    // Kogge-Stone carry propagate adder
    for (genvar step = 0; step <= PREFIX_STEPS; step++) begin : g_prefix
      logic [SUM_BITS-1:0] carry_generate;
      logic [SUM_BITS-1:0] carry_propagate;

      if (step == 0) begin : g_leaf
        assign carry_generate  = g_level[SUM_LEVELS].rows[0] & g_level[SUM_LEVELS].rows[1];
        assign carry_propagate = g_level[SUM_LEVELS].rows[0] ^ g_level[SUM_LEVELS].rows[1];
      end else begin : g_node
        localparam int SPAN = 1 << (step - 1);

        for (genvar b = 0; b < SUM_BITS; b++) begin : g_bit
          if (b >= SPAN) begin : g_merge
            assign carry_generate[b]  = g_prefix[step-1].carry_generate[b] | (g_prefix[step-1].carry_propagate[b] & g_prefix[step-1].carry_generate[b-SPAN]);
            assign carry_propagate[b] = g_prefix[step-1].carry_propagate[b] & g_prefix[step-1].carry_propagate[b-SPAN];
          end else begin : g_keep
            assign carry_generate[b]  = g_prefix[step-1].carry_generate[b];
            assign carry_propagate[b] = g_prefix[step-1].carry_propagate[b];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      total[lane] <= g_prefix[0].carry_propagate ^ {g_prefix[PREFIX_STEPS].carry_generate[SUM_BITS-2:0], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 11: requantize
  // --------------------------------------------------------------------------

  logic [1:0][5:0] llr_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_requant_lane
    requant #(
      .IN_BITS  (SUM_BITS),
      .RELU     (1'b0),
      .OUT_BITS (6)
    ) u_requant (
      .value  (total[lane]),
      .shift  (shift),
      .result (llr_next[lane])
    );
  end

  always_ff @(posedge clk) begin
    llr <= llr_next;
  end

endmodule
