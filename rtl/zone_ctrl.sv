// ============================================================================
// zone_ctrl.sv
// Zone loads, swap token and zone memory port
// ============================================================================

module zone_ctrl
  import girasol_det_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Stage-0 strobes
  input  logic                              sector_start,
  input  logic                              zone_load,
  input  logic [ZONE_BITS-1:0]              zone_id,

  // APB access, index is {zone, macro, word}
  input  logic                              apb_request,
  input  logic                              apb_write,
  input  logic [10:0]                       apb_index,
  input  logic [31:0]                       apb_wdata,
  output logic                              apb_done,
  output logic [31:0]                       apb_rdata,

  // Shadow fields
  output logic [READERS-1:0][47:0]          w1_shadow,
  output logic [READERS-1:0][31:0]          b1_shadow,
  output logic [SHIFT_BITS-1:0]             s1_shadow,
  output logic [48*FUSION_WIDTH-1:0]        w2_shadow,
  output logic [16*FUSION_WIDTH-1:0]        b2_shadow,
  output logic [SHIFT_BITS-1:0]             s2_shadow,
  output logic [16*FUSION_WIDTH-1:0]        w3_shadow,
  output logic [BIAS_BITS-1:0]              b3_shadow,
  output logic [SHIFT_BITS-1:0]             s3_shadow,

  // Copy enables
  output logic                              copy_w1,
  output logic                              copy_b1,
  output logic                              copy_s1,
  output logic                              copy_w2,
  output logic                              copy_b2,
  output logic                              copy_s2,
  output logic                              copy_w3,
  output logic                              copy_b3,
  output logic                              copy_s3,

  // Status
  output logic                              loaded,
  output logic                              load_busy,
  output logic                              swap_busy,
  output logic                              swapped,
  output logic [ZONE_BITS-1:0]              load_zone,
  output logic [ZONE_BITS-1:0]              swap_zone
);

  localparam int MACROS  = 3;
  localparam int W1_BITS = READERS * L1_CHANNELS * L1_TAPS * WEIGHT_BITS;
  localparam int B1_BITS = READERS * L1_CHANNELS * BIAS_BITS;
  localparam int W2_BITS = 48 * FUSION_WIDTH;
  localparam int B2_BITS = 16 * FUSION_WIDTH;
  localparam int W3_BITS = 16 * FUSION_WIDTH;
  localparam int B2_RAM  = (B2_IN_MACRO2 != 0) ? 2 : 1;

  // --------------------------------------------------------------------------
  // Load and swap arbitration
  // --------------------------------------------------------------------------

  logic                 kept;
  logic                 inflight;
  logic                 launch;
  logic                 token_busy;
  logic                 issue;
  logic                 apb_port;
  logic [ZONE_BITS-1:0] kept_id;
  logic [ZONE_BITS-1:0] issue_zone;
  logic [LAST_COPY:1]   token;

  // A load issued in this cycle reads the macros at the next edge
  assign launch     = sector_start & loaded & ~kept;
  assign token_busy = |token;
  assign issue      = (zone_load | kept) & ~launch & ~token_busy & ~apb_port;
  assign issue_zone = zone_load ? zone_id : kept_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept     <= 1'b0;
      inflight <= 1'b0;
      loaded   <= 1'b0;
      swapped  <= 1'b0;
      token    <= '0;
    end else begin
      kept     <= (zone_load | kept) & ~issue;
      inflight <= issue;
      loaded   <= ~issue & (loaded | inflight);
      swapped  <= swapped | launch;
      token    <= {token[LAST_COPY-1:1], launch};
    end
  end

  // --------------------------------------------------------------------------
  // Swap token copy points
  // --------------------------------------------------------------------------

  assign copy_w1 = launch;
  assign copy_b1 = token[1];
  assign copy_s1 = token[2];
  assign copy_w2 = token[4];
  assign copy_b2 = token[5];
  assign copy_s2 = token[6];
  assign copy_w3 = token[7];
  assign copy_b3 = token[8];
  assign copy_s3 = token[LAST_COPY];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic clk_kept;
  logic clk_load_zone;
  logic clk_swap_zone;

  assign load_busy = zone_load | kept | inflight;
  assign swap_busy = launch | token_busy;

  clock_gate u_gate_kept (
    .clk         (clk),
    .enable      (zone_load),
    .test_enable (scan_en),
    .gated_clk   (clk_kept)
  );

  clock_gate u_gate_load_zone (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_load_zone)
  );

  clock_gate u_gate_swap_zone (
    .clk         (clk),
    .enable      (launch | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_swap_zone)
  );

  always_ff @(posedge clk_kept) begin
    kept_id <= zone_id;
  end

  always_ff @(posedge clk_load_zone) begin
    if (rst) begin
      load_zone <= '0;
    end else begin
      load_zone <= issue_zone;
    end
  end

  // A launch needs the last issued load complete, so load_zone names the shadow
  always_ff @(posedge clk_swap_zone) begin
    if (rst) begin
      swap_zone <= '0;
    end else begin
      swap_zone <= load_zone;
    end
  end

  // --------------------------------------------------------------------------
  // APB access: a read, or a read and write pair
  // --------------------------------------------------------------------------

  logic                        apb_read;
  logic                        apb_second;
  logic [1:0]                  apb_macro;
  logic [2:0]                  apb_word;
  logic [MACROS-1:0][255:0]    ram_rdata;
  logic [7:0][31:0]            selected;
  logic [7:0][31:0]            merged;

  assign apb_macro = apb_index[4:3];
  assign apb_word  = apb_index[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_read   <= 1'b0;
      apb_second <= 1'b0;
    end else begin
      apb_read   <= apb_request;
      apb_second <= apb_read;
    end
  end

  // The request takes the port at once, ahead of any waiting load
  assign apb_port = apb_read | (apb_second & apb_write);
  assign apb_done = apb_second;

  always_comb begin
    case (apb_macro)
      2'd0:    selected = ram_rdata[0];
      2'd1:    selected = ram_rdata[1];
      default: selected = ram_rdata[2];
    endcase
  end

  assign apb_rdata = selected[apb_word];

  // The write half takes the word just read with the addressed 32 bits replaced
  always_comb begin
    merged           = selected;
    merged[apb_word] = apb_wdata;
  end

  // --------------------------------------------------------------------------
  // Zone memories
  // --------------------------------------------------------------------------

  logic [ZONE_BITS-1:0] ram_addr;

  assign ram_addr = apb_port ? apb_index[10:5] : issue_zone;

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    logic ram_ce;
    logic ram_we;

    assign ram_ce = issue | (apb_port & (apb_macro == 2'(m)));
    assign ram_we = apb_second & apb_write & (apb_macro == 2'(m));

    zone_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (merged),
      .rdata (ram_rdata[m])
    );
  end

  // --------------------------------------------------------------------------
  // Shadow register
  // --------------------------------------------------------------------------

  logic clk_shadow;

  clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (inflight),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  // Only the record's fields are held. There is no reset, because no token
  // launches before a load has written every field.
  always_ff @(posedge clk_shadow) begin
    w1_shadow <= ram_rdata[0][W1_LSB +: W1_BITS];
    b1_shadow <= ram_rdata[0][B1_LSB +: B1_BITS];
    w2_shadow <= ram_rdata[1][W2_LSB +: W2_BITS];
    b2_shadow <= ram_rdata[B2_RAM][B2_LSB +: B2_BITS];
    w3_shadow <= ram_rdata[2][W3_LSB +: W3_BITS];
    b3_shadow <= ram_rdata[2][B3_LSB +: BIAS_BITS];
    s1_shadow <= ram_rdata[2][S1_LSB +: SHIFT_BITS];
    s2_shadow <= ram_rdata[2][S2_LSB +: SHIFT_BITS];
    s3_shadow <= ram_rdata[2][S3_LSB +: SHIFT_BITS];
  end

endmodule
