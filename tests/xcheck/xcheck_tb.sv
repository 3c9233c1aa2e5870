// ============================================================================
// xcheck_tb.sv
// Four-state run: control outputs known after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg         clk;
  reg         rst_n;
  reg         smp_valid;
  reg  [35:0] samples;
  wire        llr_valid;
  wire [5:0]  llr_l0;
  wire [5:0]  llr_l1;
  reg         sector_start;
  reg         zone_load;
  reg  [5:0]  zone_id;
  reg         pclk;
  reg         presetn;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [13:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  girasol_det dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_r0_l0    (samples[5:0]),
    .smp_r0_l1    (samples[11:6]),
    .smp_r1_l0    (samples[17:12]),
    .smp_r1_l1    (samples[23:18]),
    .smp_r2_l0    (samples[29:24]),
    .smp_r2_l1    (samples[35:30]),
    .llr_valid    (llr_valid),
    .llr_l0       (llr_l0),
    .llr_l1       (llr_l1),
    .sector_start (sector_start),
    .zone_load    (zone_load),
    .zone_id      (zone_id),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and checks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    #1.0;
    forever begin
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.271;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  integer main_checked;
  integer apb_checked;
  integer valid_seen;
  integer x_count;
  reg     main_armed;
  reg     apb_armed;

  // Outputs are judged just ahead of each rising edge, once the first reset has acted
  always @(posedge clk) begin
    if (main_armed) begin
      main_checked = main_checked + 1;
      if ((^llr_valid) === 1'bx) begin
        x_count = x_count + 1;
        $display("XCHECK X at %0.3f ns: llr_valid is %b", $realtime, llr_valid);
      end else if (llr_valid) begin
        valid_seen = valid_seen + 1;
        if ((^{llr_l0, llr_l1}) === 1'bx) begin
          x_count = x_count + 1;
          $display("XCHECK X at %0.3f ns: llr_l0 %b llr_l1 %b with llr_valid high", $realtime, llr_l0, llr_l1);
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_armed) begin
      apb_checked = apb_checked + 1;
      if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
        x_count = x_count + 1;
        $display("XCHECK X at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task apb_transfer(input write, input [13:0] address, input [31:0] data);
    integer cycles;
    begin
      @(negedge pclk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      cycles = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && cycles < 40) begin
        cycles = cycles + 1;
        @(posedge pclk);
      end
      if (cycles >= 40) begin
        x_count = x_count + 1;
        $display("XCHECK no apb_pready for 0x%04x", address);
      end
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      repeat (3) @(negedge pclk);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  integer i;
  integer seed;
  reg [31:0] word;

  task drive_random(input integer cycles, input integer load_every);
    integer k;
    begin
      for (k = 0; k < cycles; k = k + 1) begin
        @(negedge clk);
        smp_valid    = ($random(seed) & 7) != 0;
        sector_start = smp_valid && (($random(seed) & 255) == 0);
        zone_load    = (load_every != 0) && (k % load_every == load_every - 1);
        zone_id      = (k / load_every) % 2 ? 6'd3 : 6'd7;
        samples      = {$random(seed), $random(seed)};
      end
      @(negedge clk);
      smp_valid    = 1'b0;
      sector_start = 1'b0;
      zone_load    = 1'b0;
    end
  endtask

  initial begin
    seed         = 7;
    main_checked = 0;
    apb_checked  = 0;
    valid_seen   = 0;
    x_count      = 0;
    main_armed   = 1'b0;
    apb_armed    = 1'b0;

    // Inputs unknown until the resets, as at power-up
    rst_n        = 1'bx;
    presetn      = 1'bx;
    smp_valid    = 1'bx;
    samples      = {36{1'bx}};
    sector_start = 1'bx;
    zone_load    = 1'bx;
    zone_id      = 6'bx;
    apb_psel     = 1'bx;
    apb_penable  = 1'bx;
    apb_pwrite   = 1'bx;
    apb_paddr    = 14'bx;
    apb_pwdata   = 32'bx;
    #20.0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    smp_valid    = 1'b0;
    sector_start = 1'b0;
    zone_load    = 1'b0;
    zone_id      = 6'd0;
    samples      = 36'd0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = 14'd0;
    apb_pwdata   = 32'd0;

    // Both resets at their minimum lengths, then checks from the first edge after they acted
    #43.6;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (3) @(negedge clk);
    main_armed = 1'b1;
    @(negedge pclk);
    apb_armed = 1'b1;

    // Two zones and offsets that send readers through the line buffers and the tail
    for (i = 0; i < 24; i = i + 1) begin
      word = $random(seed);
      apb_transfer(1'b1, 14'h0380 + (i / 8) * 14'h20 + (i % 8) * 4, word);
      apb_transfer(1'b1, 14'h0180 + (i / 8) * 14'h20 + (i % 8) * 4, ~word);
    end
    apb_transfer(1'b1, 14'h2004, 32'd3);
    apb_transfer(1'b1, 14'h2008, 32'd700);
    apb_transfer(1'b1, 14'h200C, 32'd0);
    apb_transfer(1'b1, 14'h2010, 32'd1);
    apb_transfer(1'b0, 14'h2014, 32'd0);

    // Stream with loads and sector starts, reads beside it
    fork
      drive_random(1800, 400);
      begin
        apb_transfer(1'b0, 14'h2018, 32'd0);
        apb_transfer(1'b0, 14'h0384, 32'd0);
        apb_transfer(1'b1, 14'h2024, 32'd5);
        apb_transfer(1'b0, 14'h0060, 32'd0);
      end
    join

    // Each reset alone in traffic
    fork
      drive_random(400, 150);
      begin
        #150.0;
        rst_n = 1'b0;
        #43.6;
        rst_n = 1'b1;
      end
    join
    fork
      drive_random(300, 0);
      begin
        #100.0;
        presetn = 1'b0;
        #40.0;
        presetn = 1'b1;
      end
    join
    apb_transfer(1'b0, 14'h2000, 32'd0);
    apb_transfer(1'b1, 14'h2010, 32'd1);
    drive_random(300, 100);
    repeat (30) @(negedge clk);

    $display("xcheck: %0d clk and %0d pclk edges checked, %0d valid LLR pairs, %0d unknown",
             main_checked, apb_checked, valid_seen, x_count);
    if (x_count == 0 && valid_seen > 1000) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
