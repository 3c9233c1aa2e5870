// ============================================================================
// fusion_layer.sv
// Cross-reader fusion layer, stages 5 to 8
// ============================================================================

module fusion_layer
  import girasol_det_pkg::*;
#(
  parameter int F = FUSION_WIDTH
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [2:0][1:0][1:0][6:0] a1,
  input  logic [48*F-1:0]           w2_shadow,
  input  logic [16*F-1:0]           b2_shadow,
  input  logic [4:0]                s2_shadow,
  input  logic                      copy_w,
  input  logic                      copy_b,
  input  logic                      copy_s,
  output logic [1:0][F-1:0][6:0]    h
);

  localparam int SUM_BITS     = 18;
  localparam int TREE_ROWS    = 25;
  localparam int KEPT_ROWS    = 6;
  localparam int PREFIX_STEPS = 5;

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
  logic [F-1:0][5:0][7:0] weight;
  logic [F-1:0][15:0]     bias;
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
      weight <= w2_shadow;
    end
  end

  always_ff @(posedge clk_bias) begin
    if (rst) begin
      bias <= '0;
    end else begin
      bias <= b2_shadow;
    end
  end

  always_ff @(posedge clk_shift) begin
    if (rst) begin
      shift <= '0;
    end else begin
      shift <= s2_shadow;
    end
  end

  // The bias joins the carry-save tree in stage 6, one cycle before its own
  // stage, so the tree takes the value that the bias register loads at the
  // end of the cycle. Every pair then meets the bias of its own stage 7.
  logic [F-1:0][15:0] bias_ahead;

  assign bias_ahead = copy_b ? b2_shadow : bias;

  // --------------------------------------------------------------------------
  // Stage 5: transport and Booth recoding
  // --------------------------------------------------------------------------

  // Radix-4 digits of each a1 value. The value is unsigned, so the top digit
  // is never negative and only digits 0 to 2 have a negate bit.
  logic [2:0][1:0][1:0][3:0] one_next;
  logic [2:0][1:0][1:0][3:0] two_next;
  logic [2:0][1:0][1:0][2:0] negate_next;
  logic [2:0][1:0][1:0][3:0] digit_one;
  logic [2:0][1:0][1:0][3:0] digit_two;
  logic [2:0][1:0][1:0][2:0] digit_negate;

  for (genvar r = 0; r < 3; r++) begin : g_recode_reader
    for (genvar lane = 0; lane < 2; lane++) begin : g_recode_lane
      for (genvar c = 0; c < 2; c++) begin : g_recode_channel
        logic [8:0] bits;

        assign bits = {1'b0, a1[r][lane][c], 1'b0};

        for (genvar i = 0; i < 4; i++) begin : g_digit
          assign one_next[r][lane][c][i] = bits[2*i+1] ^ bits[2*i];
          assign two_next[r][lane][c][i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
        end

        for (genvar i = 0; i < 3; i++) begin : g_negate
          assign negate_next[r][lane][c][i] = bits[2*i+2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    digit_one    <= one_next;
    digit_two    <= two_next;
    digit_negate <= negate_next;
  end

  // --------------------------------------------------------------------------
  // Stage 6: multiply
  // --------------------------------------------------------------------------

  logic [1:0][F-1:0][KEPT_ROWS-1:0][SUM_BITS-1:0] partial;

  for (genvar lane = 0; lane < 2; lane++) begin : g_mul_lane
    for (genvar j = 0; j < F; j++) begin : g_mul_hidden
      logic [TREE_ROWS-1:0][SUM_BITS-1:0] leaf;

      // Partial products
      for (genvar i = 0; i < 4; i++) begin : g_digit
        for (genvar p = 0; p < 6; p++) begin : g_product
          logic [8:0]          magnitude;
          logic [8:0]          term;
          logic                negate;
          logic [SUM_BITS-1:0] filler;

          if (i < 3) begin : g_signed_digit
            assign negate = digit_negate[p/2][lane][p%2][i];
          end else begin : g_top_digit
            assign negate = 1'b0;
          end

          // Each row has its sign bit inverted, and the negate bit of the
          // digit below sits in an empty column under it. The sum of all the
          // sign corrections is 2^17 + 2^9, set in the first row.
          if (i > 0) begin : g_negate_below
            assign filler = SUM_BITS'(digit_negate[p/2][lane][p%2][i-1]) << (2*i - 2);
          end else if (p == 0) begin : g_correction
            assign filler = SUM_BITS'(18'h20200);
          end else begin : g_empty
            assign filler = '0;
          end

          assign magnitude     = digit_one[p/2][lane][p%2][i] ? {weight[j][p][7], weight[j][p]} : (digit_two[p/2][lane][p%2][i] ? {weight[j][p], 1'b0} : 9'd0);
          assign term          = magnitude ^ {9{negate}};
          assign leaf[6*i + p] = (SUM_BITS'({~term[8], term[7:0]}) << (2*i)) | filler;
        end
      end

      assign leaf[24] = {{(SUM_BITS-16){bias_ahead[j][15]}}, bias_ahead[j]};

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
        partial[lane][j] <= g_level[MUL_LEVELS].rows;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: sum
  // --------------------------------------------------------------------------

  logic [1:0][F-1:0][SUM_BITS-1:0] total;

  for (genvar lane = 0; lane < 2; lane++) begin : g_sum_lane
    for (genvar j = 0; j < F; j++) begin : g_sum_hidden

      // Carry-save tree
      for (genvar level = 0; level <= SUM_LEVELS; level++) begin : g_level
        localparam int ROWS = rows_after(KEPT_ROWS, level);

        logic [ROWS-1:0][SUM_BITS-1:0] rows;

        if (level == 0) begin : g_leaf
          assign rows = partial[lane][j];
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
        total[lane][j] <= g_prefix[0].carry_propagate ^ {g_prefix[PREFIX_STEPS].carry_generate[SUM_BITS-2:0], 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: requantize
  // --------------------------------------------------------------------------

  logic [1:0][F-1:0][6:0] h_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_requant_lane
    for (genvar j = 0; j < F; j++) begin : g_requant_hidden
      requant #(
        .IN_BITS  (SUM_BITS),
        .RELU     (1'b1),
        .OUT_BITS (7)
      ) u_requant (
        .value  (total[lane][j]),
        .shift  (shift),
        .result (h_next[lane][j])
      );
    end
  end

  always_ff @(posedge clk) begin
    h <= h_next;
  end

endmodule
