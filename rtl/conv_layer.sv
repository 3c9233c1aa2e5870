// ============================================================================
// conv_layer.sv
// Per-reader convolution layer, stages 2 to 4
// ============================================================================

module conv_layer (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [5:0]          cur_l0,
  input  logic [5:0]          cur_l1,
  input  logic [5:0]          prev_l0,
  input  logic [5:0]          prev_l1,
  input  logic [47:0]         w1_shadow,
  input  logic [31:0]         b1_shadow,
  input  logic [4:0]          s1_shadow,
  input  logic                copy_w,
  input  logic                copy_b,
  input  logic                copy_s,
  output logic [1:0][1:0][6:0] a1
);

  localparam int SUM_BITS     = 17;
  localparam int TREE_ROWS    = 11;
  localparam int KEPT_ROWS    = 3;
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
  logic [1:0][2:0][7:0]   weight;
  logic [1:0][15:0]       bias;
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
      weight <= w1_shadow;
    end
  end

  always_ff @(posedge clk_bias) begin
    if (rst) begin
      bias <= '0;
    end else begin
      bias <= b1_shadow;
    end
  end

  always_ff @(posedge clk_shift) begin
    if (rst) begin
      shift <= '0;
    end else begin
      shift <= s1_shadow;
    end
  end

  // The bias joins the carry-save tree in stage 2, one cycle before its own
  // stage, so the tree takes the value that the bias register loads at the
  // end of the cycle. Every pair then meets the bias of its own stage 3.
  logic [1:0][15:0] bias_ahead;

  assign bias_ahead = copy_b ? b1_shadow : bias;

  // --------------------------------------------------------------------------
  // Stage 2: multiply
  // --------------------------------------------------------------------------

  // Taps of lane l, tap k read sample[2 + l - k]
  logic [3:0][5:0] sample;
  logic [3:0][2:0] digit_one;
  logic [3:0][2:0] digit_two;
  logic [3:0][2:0] digit_negate;

  assign sample = {cur_l1, cur_l0, prev_l1, prev_l0};

  // Radix-4 Booth digits of each sample
  for (genvar s = 0; s < 4; s++) begin : g_recode
    logic [6:0] bits;

    assign bits = {sample[s], 1'b0};

    for (genvar i = 0; i < 3; i++) begin : g_digit
      assign digit_one[s][i]    = bits[2*i+1] ^ bits[2*i];
      assign digit_two[s][i]    = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      assign digit_negate[s][i] = bits[2*i+2];
    end
  end

  logic [1:0][1:0][KEPT_ROWS-1:0][SUM_BITS-1:0] partial;

  for (genvar lane = 0; lane < 2; lane++) begin : g_mul_lane
    for (genvar c = 0; c < 2; c++) begin : g_mul_channel
      logic [TREE_ROWS-1:0][SUM_BITS-1:0] leaf;
      logic [2:0]                         top_negate;
      logic [1:0]                         top_count;

      // Partial products
      for (genvar i = 0; i < 3; i++) begin : g_digit
        for (genvar k = 0; k < 3; k++) begin : g_tap
          localparam int S = 2 + lane - k;

          logic [8:0]          magnitude;
          logic [8:0]          term;
          logic [SUM_BITS-1:0] filler;

          // Each row has its sign bit inverted, and the negate bit of the
          // digit below sits in an empty column under it
          if (i > 0) begin : g_negate_below
            assign filler = SUM_BITS'(digit_negate[S][i-1]) << (2*i - 2);
          end else begin : g_empty
            assign filler = '0;
          end

          assign magnitude     = digit_one[S][i] ? {weight[c][k][7], weight[c][k]} : (digit_two[S][i] ? {weight[c][k], 1'b0} : 9'd0);
          assign term          = magnitude ^ {9{digit_negate[S][i]}};
          assign leaf[3*i + k] = (SUM_BITS'({~term[8], term[7:0]}) << (2*i)) | filler;
        end
      end

      for (genvar k = 0; k < 3; k++) begin : g_top
        assign top_negate[k] = digit_negate[2 + lane - k][2];
      end

      // The top digits' negate bits have no empty column, so they are
      // counted and set beside the sign corrections, which sum to 0x1C100
      assign top_count = {1'b0, top_negate[0]} + {1'b0, top_negate[1]} + {1'b0, top_negate[2]};
      assign leaf[9]   = SUM_BITS'(17'h1C100) | (SUM_BITS'(top_count) << 4);
      assign leaf[10]  = {{(SUM_BITS-16){bias_ahead[c][15]}}, bias_ahead[c]};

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
        partial[lane][c] <= g_level[MUL_LEVELS].rows;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: sum
  // --------------------------------------------------------------------------

  logic [1:0][1:0][SUM_BITS-1:0] total;

  for (genvar lane = 0; lane < 2; lane++) begin : g_sum_lane
    for (genvar c = 0; c < 2; c++) begin : g_sum_channel

      // Carry-save tree
      for (genvar level = 0; level <= SUM_LEVELS; level++) begin : g_level
        localparam int ROWS = rows_after(KEPT_ROWS, level);

        logic [ROWS-1:0][SUM_BITS-1:0] rows;

        if (level == 0) begin : g_leaf
          assign rows = partial[lane][c];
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
        total[lane][c] <= g_prefix[0].carry_propagate ^ {g_prefix[PREFIX_STEPS].carry_generate[SUM_BITS-2:0], 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: requantize
  // --------------------------------------------------------------------------

  logic [1:0][1:0][6:0] a1_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_requant_lane
    for (genvar c = 0; c < 2; c++) begin : g_requant_channel
      requant #(
        .IN_BITS  (SUM_BITS),
        .RELU     (1'b1),
        .OUT_BITS (7)
      ) u_requant (
        .value  (total[lane][c]),
        .shift  (shift),
        .result (a1_next[lane][c])
      );
    end
  end

  always_ff @(posedge clk) begin
    a1 <= a1_next;
  end

endmodule
