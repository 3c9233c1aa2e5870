// ============================================================================
// requant.sv
// Rounding right shift with saturation
// ============================================================================

module requant #(
  parameter int IN_BITS  = 17,
  parameter bit RELU     = 1'b1,
  parameter int OUT_BITS = 7
) (
  input  logic [IN_BITS-1:0]  value,
  input  logic [4:0]          shift,
  output logic [OUT_BITS-1:0] result
);

  logic                      negative;
  logic signed [IN_BITS:0]   extended;
  logic signed [IN_BITS:0]   shifted;
  logic [IN_BITS-1:0]        quotient;
  logic [IN_BITS-1:0]        below_half;
  logic                      half_bit;
  logic                      sticky;
  logic                      round_up;
  logic [OUT_BITS-1:0]       next_up;
  logic [OUT_BITS-1:0]       rounded;

  assign negative = value[IN_BITS-1];

  // Shift first and round from the bits shifted out. One zero bit appended
  // below the value brings the half bit out of the same shifter, and shifts
  // beyond the width fill with the sign as the rounding rule needs.
  assign extended = {value, 1'b0};
  assign shifted  = extended >>> shift;
  assign quotient = shifted[IN_BITS:1];
  assign half_bit = shifted[0];

  always_comb begin
    for (int i = 0; i < IN_BITS; i++) begin
      below_half[i] = (i + 2 <= int'(shift));
    end
  end

  // Ties round up only above zero, so they go away from zero
  assign sticky   = |(value & below_half);
  assign round_up = half_bit & (~negative | sticky);
  assign next_up  = quotient[OUT_BITS-1:0] + OUT_BITS'(1);
  assign rounded  = round_up ? next_up : quotient[OUT_BITS-1:0];

  // Saturation
  generate
    if (RELU) begin : g_relu
      logic high;

      assign high   = (|quotient[IN_BITS-2:OUT_BITS]) | (&quotient[OUT_BITS-1:0]);
      assign result = quotient[IN_BITS-1] ? '0 : (high ? {OUT_BITS{1'b1}} : rounded);
    end else begin : g_signed
      logic high;
      logic low;

      assign high   = ~quotient[IN_BITS-1] & ((|quotient[IN_BITS-2:OUT_BITS-1]) | (&quotient[OUT_BITS-2:0]));
      assign low    = quotient[IN_BITS-1] & ~(&quotient[IN_BITS-2:OUT_BITS-1]);
      assign result = high ? {1'b0, {(OUT_BITS-1){1'b1}}} : (low ? {1'b1, {(OUT_BITS-1){1'b0}}} : rounded);
    end
  endgenerate

endmodule
