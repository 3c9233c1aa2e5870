// ============================================================================
// reset_sync.sv
// Reset pin synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_pin_n;
    sync_n <= meta_n;
  end

  // Scan controls the reset straight from the pin
  assign rst = test_mode ? ~rst_pin_n : ~sync_n;

endmodule
