// ============================================================================
// apb_bridge.sv
// APB3 slave and four-phase crossing to clk
// ============================================================================

module apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        prst,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Main clock side
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        done,
  input  logic [31:0] rdata,
  input  logic        error
);

  logic        req;
  logic        ack;
  logic        result_error;
  logic [31:0] result_rdata;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  logic        busy;
  logic        ack_seen;
  logic        main_reset_seen;
  logic        accept;
  logic        abort;
  logic        complete;
  logic        finish;
  logic        clk_held;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  sync_cell u_ack_sync (
    .clk      (pclk),
    .rst      (prst),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  sync_cell u_main_reset_sync (
    .clk      (pclk),
    .rst      (prst),
    .data_in  (rst),
    .data_out (main_reset_seen)
  );

  // Transfer start, and its end by acknowledge or by the main reset
  assign accept   = psel & ~busy & ~pready;
  assign abort    = busy & main_reset_seen;
  assign complete = busy & req & ack_seen & ~main_reset_seen;
  assign finish   = abort | complete;

  // Address, data and direction held while the request is high
  clock_gate u_gate_held (
    .clk         (pclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_write <= pwrite;
    held_addr  <= paddr[13:2];
    held_wdata <= pwdata;
  end

  // The request rises only after the last acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (prst) begin
      busy    <= 1'b0;
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      busy    <= accept | (busy & ~finish);
      req     <= (accept | (busy & ~finish)) & ~ack_seen & ~main_reset_seen;
      pready  <= finish;
      pslverr <= abort | (complete & result_error);
      prdata  <= (complete & ~result_error & ~held_write) ? result_rdata : '0;
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  logic req_seen;
  logic armed;
  logic active;
  logic start;
  logic clk_capture;
  logic clk_result;

  // Left without reset so that a request held high across the main reset is
  // seen as high at once, and is not taken for a new one
  sync_cell u_req_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (req),
    .data_out (req_seen)
  );

  assign start = req_seen & armed & ~active & ~ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed  <= 1'b0;
      active <= 1'b0;
      access <= 1'b0;
      ack    <= 1'b0;
    end else begin
      armed  <= armed | ~req_seen;
      active <= start | (active & ~done);
      access <= start;
      ack    <= req_seen & (done | ack);
    end
  end

  // Transfer copied into the clk domain
  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    access_write <= held_write;
    access_addr  <= held_addr;
    access_wdata <= held_wdata;
  end

  // Result held while the acknowledge is high
  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    result_error <= error;
    result_rdata <= rdata;
  end

endmodule
