// ============================================================================
// girasol_det.sv
// Three-reader neural soft detector, top level
// ============================================================================

module girasol_det
  import girasol_det_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [5:0]  smp_r0_l0,
  input  logic [5:0]  smp_r0_l1,
  input  logic [5:0]  smp_r1_l0,
  input  logic [5:0]  smp_r1_l1,
  input  logic [5:0]  smp_r2_l0,
  input  logic [5:0]  smp_r2_l1,
  output logic        llr_valid,
  output logic [5:0]  llr_l0,
  output logic [5:0]  llr_l1,
  input  logic        sector_start,
  input  logic        zone_load,
  input  logic [5:0]  zone_id,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int F = FUSION_WIDTH;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic prst;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // Registered copies of the main reset for the datapath. Each is one cycle
  // behind rst, which the pipeline absorbs: a unit at stage 1 or later first
  // sees the first accepted pair after its copy has been released.
  logic [2:0] rst_reader;
  logic       rst_fusion;
  logic       rst_output;

  always_ff @(posedge clk) begin
    rst_reader <= {3{rst}};
    rst_fusion <= rst;
    rst_output <= rst;
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Stage 0: port registers
  // --------------------------------------------------------------------------

  logic                                     valid0;
  logic                                     sector0;
  logic                                     load0;
  logic [ZONE_BITS-1:0]                     zone_id0;
  logic [READERS-1:0][SAMPLE_BITS-1:0]      smp0_l0;
  logic [READERS-1:0][SAMPLE_BITS-1:0]      smp0_l1;

  always_ff @(posedge clk) begin
    smp0_l0[0] <= smp_r0_l0;
    smp0_l1[0] <= smp_r0_l1;
    smp0_l0[1] <= smp_r1_l0;
    smp0_l1[1] <= smp_r1_l1;
    smp0_l0[2] <= smp_r2_l0;
    smp0_l1[2] <= smp_r2_l1;
    zone_id0   <= zone_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0  <= 1'b0;
      sector0 <= 1'b0;
      load0   <= 1'b0;
    end else begin
      valid0  <= smp_valid;
      sector0 <= sector_start & smp_valid;
      load0   <= zone_load;
    end
  end

  // --------------------------------------------------------------------------
  // Valid pipeline, stages 1 to 12
  // --------------------------------------------------------------------------

  logic [12:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:1], valid0};
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic                                     access;
  logic                                     access_write;
  logic [11:0]                              access_addr;
  logic [31:0]                              access_wdata;
  logic                                     access_done;
  logic [31:0]                              access_rdata;
  logic                                     access_error;
  logic                                     zone_request;
  logic                                     zone_done;
  logic [31:0]                              zone_rdata;
  logic                                     loaded;
  logic                                     load_busy;
  logic                                     swap_busy;
  logic                                     swapped;
  logic [ZONE_BITS-1:0]                     load_zone;
  logic [ZONE_BITS-1:0]                     swap_zone;
  logic                                     apply;
  logic [READERS-1:0][OFFSET_BITS-1:0]      delay_next;
  logic [READERS-1:0][OFFSET_BITS-1:0]      delay;

  apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .prst         (prst),
    .psel         (apb_psel),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .done         (access_done),
    .rdata        (access_rdata),
    .error        (access_error)
  );

  reg_file u_reg_file (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .access       (access),
    .write        (access_write),
    .addr         (access_addr),
    .wdata        (access_wdata),
    .done         (access_done),
    .rdata        (access_rdata),
    .error        (access_error),
    .zone_request (zone_request),
    .zone_done    (zone_done),
    .zone_rdata   (zone_rdata),
    .loaded       (loaded),
    .load_busy    (load_busy),
    .swap_busy    (swap_busy),
    .swapped      (swapped),
    .load_zone    (load_zone),
    .swap_zone    (swap_zone),
    .sector_start (sector0),
    .apply        (apply),
    .delay_next   (delay_next),
    .delay        (delay)
  );

  // --------------------------------------------------------------------------
  // Zone loads and swaps
  // --------------------------------------------------------------------------

  logic [READERS-1:0][47:0]                 w1_shadow;
  logic [READERS-1:0][31:0]                 b1_shadow;
  logic [SHIFT_BITS-1:0]                    s1_shadow;
  logic [48*F-1:0]                          w2_shadow;
  logic [16*F-1:0]                          b2_shadow;
  logic [SHIFT_BITS-1:0]                    s2_shadow;
  logic [16*F-1:0]                          w3_shadow;
  logic [BIAS_BITS-1:0]                     b3_shadow;
  logic [SHIFT_BITS-1:0]                    s3_shadow;
  logic                                     copy_w1;
  logic                                     copy_b1;
  logic                                     copy_s1;
  logic                                     copy_w2;
  logic                                     copy_b2;
  logic                                     copy_s2;
  logic                                     copy_w3;
  logic                                     copy_b3;
  logic                                     copy_s3;

  zone_ctrl u_zone_ctrl (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sector_start (sector0),
    .zone_load    (load0),
    .zone_id      (zone_id0),
    .apb_request  (zone_request),
    .apb_write    (access_write),
    .apb_index    (access_addr[10:0]),
    .apb_wdata    (access_wdata),
    .apb_done     (zone_done),
    .apb_rdata    (zone_rdata),
    .w1_shadow    (w1_shadow),
    .b1_shadow    (b1_shadow),
    .s1_shadow    (s1_shadow),
    .w2_shadow    (w2_shadow),
    .b2_shadow    (b2_shadow),
    .s2_shadow    (s2_shadow),
    .w3_shadow    (w3_shadow),
    .b3_shadow    (b3_shadow),
    .s3_shadow    (s3_shadow),
    .copy_w1      (copy_w1),
    .copy_b1      (copy_b1),
    .copy_s1      (copy_s1),
    .copy_w2      (copy_w2),
    .copy_b2      (copy_b2),
    .copy_s2      (copy_s2),
    .copy_w3      (copy_w3),
    .copy_b3      (copy_b3),
    .copy_s3      (copy_s3),
    .loaded       (loaded),
    .load_busy    (load_busy),
    .swap_busy    (swap_busy),
    .swapped      (swapped),
    .load_zone    (load_zone),
    .swap_zone    (swap_zone)
  );

  // --------------------------------------------------------------------------
  // Readers: alignment and layer 1, stages 1 to 4
  // --------------------------------------------------------------------------

  logic [READERS-1:0][1:0][1:0][ACT_BITS-1:0] a1;

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    logic [SAMPLE_BITS-1:0] cur_l0;
    logic [SAMPLE_BITS-1:0] cur_l1;
    logic [SAMPLE_BITS-1:0] prev_l0;
    logic [SAMPLE_BITS-1:0] prev_l1;

    reader_align u_align (
      .clk        (clk),
      .rst        (rst_reader[r]),
      .scan_en    (scan_en),
      .valid      (valid0),
      .smp_l0     (smp0_l0[r]),
      .smp_l1     (smp0_l1[r]),
      .apply      (apply),
      .delay_next (delay_next[r]),
      .delay      (delay[r]),
      .cur_l0     (cur_l0),
      .cur_l1     (cur_l1),
      .prev_l0    (prev_l0),
      .prev_l1    (prev_l1)
    );

    conv_layer u_conv (
      .clk       (clk),
      .rst       (rst_reader[r]),
      .scan_en   (scan_en),
      .cur_l0    (cur_l0),
      .cur_l1    (cur_l1),
      .prev_l0   (prev_l0),
      .prev_l1   (prev_l1),
      .w1_shadow (w1_shadow[r]),
      .b1_shadow (b1_shadow[r]),
      .s1_shadow (s1_shadow),
      .copy_w    (copy_w1),
      .copy_b    (copy_b1),
      .copy_s    (copy_s1),
      .a1        (a1[r])
    );
  end

  // --------------------------------------------------------------------------
  // Fusion and output layers, stages 5 to 11
  // --------------------------------------------------------------------------

  logic [1:0][F-1:0][ACT_BITS-1:0] h;
  logic [1:0][LLR_BITS-1:0]        llr;

  fusion_layer u_fusion (
    .clk       (clk),
    .rst       (rst_fusion),
    .scan_en   (scan_en),
    .a1        (a1),
    .w2_shadow (w2_shadow),
    .b2_shadow (b2_shadow),
    .s2_shadow (s2_shadow),
    .copy_w    (copy_w2),
    .copy_b    (copy_b2),
    .copy_s    (copy_s2),
    .h         (h)
  );

  output_layer u_output (
    .clk       (clk),
    .rst       (rst_output),
    .scan_en   (scan_en),
    .valid8    (valid[8]),
    .h         (h),
    .w3_shadow (w3_shadow),
    .b3_shadow (b3_shadow),
    .s3_shadow (s3_shadow),
    .copy_w    (copy_w3),
    .copy_b    (copy_b3),
    .copy_s    (copy_s3),
    .llr       (llr)
  );

  // --------------------------------------------------------------------------
  // Stage 12: LLR port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_l0 <= '0;
      llr_l1 <= '0;
    end else if (valid[11]) begin
      llr_l0 <= llr[0];
      llr_l1 <= llr[1];
    end else begin
      llr_l0 <= '0;
      llr_l1 <= '0;
    end
  end

  assign llr_valid = valid[12];

endmodule
