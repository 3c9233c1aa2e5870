// ============================================================================
// girasol_det_pkg.sv
// Sizes and zone record layout
// ============================================================================

package girasol_det_pkg;

  // Network size
  localparam int FUSION_WIDTH  = 5;
  localparam int READERS       = 3;
  localparam int LANES         = 2;
  localparam int L1_CHANNELS   = 2;
  localparam int L1_TAPS       = 3;
  localparam int OUT_TAPS      = 2;

  // Widths
  localparam int SAMPLE_BITS   = 6;
  localparam int WEIGHT_BITS   = 8;
  localparam int BIAS_BITS     = 16;
  localparam int SHIFT_BITS    = 5;
  localparam int ACT_BITS      = 7;
  localparam int LLR_BITS      = 6;
  localparam int OFFSET_BITS   = 11;
  localparam int MAX_OFFSET    = 1024;
  localparam int ZONE_BITS     = 6;
  localparam int ZONE_WORD     = 256;

  // Zone record, macro 0
  localparam int W1_LSB        = 0;
  localparam int B1_LSB        = 144;

  // Zone record, macro 1
  localparam int W2_LSB        = 0;
  localparam int B2_IN_MACRO2  = (FUSION_WIDTH > 4);
  localparam int B2_LSB        = B2_IN_MACRO2 ? 112 : 48 * FUSION_WIDTH;

  // Zone record, macro 2
  localparam int W3_LSB        = 0;
  localparam int B3_LSB        = 80;
  localparam int S1_LSB        = 96;
  localparam int S2_LSB        = 101;
  localparam int S3_LSB        = 106;

  // Token position of the last copy enable (shift s3, taken at edge s+10)
  localparam int LAST_COPY     = 9;

endpackage
