// ============================================================================
// reader_align.sv
// Down-track alignment of one reader, stage 1
// ============================================================================

module reader_align (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [5:0]  smp_l0,
  input  logic [5:0]  smp_l1,
  input  logic        apply,
  input  logic [10:0] delay_next,
  output logic [10:0] delay,
  output logic [5:0]  cur_l0,
  output logic [5:0]  cur_l1,
  output logic [5:0]  prev_l0,
  output logic [5:0]  prev_l1
);

  // --------------------------------------------------------------------------
  // Delay register
  // --------------------------------------------------------------------------

  logic clk_delay;
  logic changed;

  clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (apply | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_delay)
  );

  always_ff @(posedge clk_delay) begin
    if (rst) begin
      delay <= '0;
    end else begin
      delay <= delay_next;
    end
  end

  assign changed = apply & (delay_next != delay);

  // --------------------------------------------------------------------------
  // Pair counter and catch-up counter
  // --------------------------------------------------------------------------

  // The pair count wraps with the buffer, and filled marks 1,024 samples seen
  logic [8:0] pair_count;
  logic       filled;
  logic [2:0] catch_up;
  logic       odd_pair;

  assign odd_pair = pair_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= '0;
      filled     <= 1'b0;
    end else if (valid) begin
      pair_count <= pair_count + 9'd1;
      filled     <= filled | (&pair_count);
    end
  end

  // Seven more pairs after the changing one make up the 16-sample window. The
  // words read ahead with the old delay are stale for at most 11 samples.
  always_ff @(posedge clk) begin
    if (rst) begin
      catch_up <= '0;
    end else if (valid) begin
      if (changed) begin
        catch_up <= 3'd7;
      end else if (catch_up != 3'd0) begin
        catch_up <= catch_up - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample tail
  // --------------------------------------------------------------------------

  // recent[k] holds the sample k+1 positions before the current lane 0
  logic [6:0][5:0] recent;

  always_ff @(posedge clk) begin
    if (valid) begin
      recent[0] <= smp_l1;
      recent[1] <= smp_l0;
      for (int k = 2; k < 7; k++) begin
        recent[k] <= recent[k-2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  // Even pairs read the word that the next two pairs need, odd pairs write
  // the word of the last two pairs.
  logic [7:0]      read_addr;
  logic [7:0]      ram_addr;
  logic [31:0]     ram_wdata;
  logic [31:0]     ram_rdata;
  logic            read_pending;
  logic [3:0][5:0] fresh;
  logic [3:0][5:0] window_high;
  logic [5:0]      window_low;

  assign read_addr = pair_count[8:1] + 8'd1 - delay[9:2];
  assign ram_addr  = odd_pair ? pair_count[8:1] : read_addr;
  assign ram_wdata = {8'd0, smp_l1, smp_l0, recent[0], recent[1]};

  linebuf_ram u_linebuf (
    .clk   (clk),
    .ce    (valid),
    .we    (odd_pair),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // The macro output is valid only in the cycle after the read, so it is
  // captured there whatever the next pair does.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= valid & ~odd_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      fresh <= ram_rdata[23:0];
    end
  end

  // The window moves on even pairs, so both pairs of a word see the same one
  always_ff @(posedge clk) begin
    if (valid & ~odd_pair) begin
      window_high <= fresh;
      window_low  <= window_high[3];
    end
  end

  // --------------------------------------------------------------------------
  // Aligned pair
  // --------------------------------------------------------------------------

  logic [8:0][5:0] latest;
  logic [7:0][5:0] window;
  logic [2:0]      index_l0;
  logic [2:0]      index_l1;
  logic            from_tail;
  logic [5:0]      aligned_l0;
  logic [5:0]      aligned_l1;
  logic            early_l0;
  logic            early_l1;
  logic            blank;

  // Tail for delays below 8, newest sample first
  assign latest = {recent, smp_l0, smp_l1};

  // Two buffer words, oldest sample first
  assign window = odd_pair ? {window_high, window_low, 18'd0} : {fresh, window_high};
  assign index_l0 = 3'd4 + {odd_pair, 1'b0} - {1'b0, delay[1:0]};
  assign index_l1 = 3'd5 + {odd_pair, 1'b0} - {1'b0, delay[1:0]};

  assign from_tail  = (delay[10:3] == 8'd0);
  assign aligned_l0 = from_tail ? latest[delay[2:0] + 4'd1] : window[index_l0];
  assign aligned_l1 = from_tail ? latest[delay[2:0]] : window[index_l1];

  // Zeros before the first delayed sample and in the catch-up window
  assign early_l0 = {filled, pair_count, 1'b0} < delay;
  assign early_l1 = {filled, pair_count, 1'b1} < delay;
  assign blank    = changed | (catch_up != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_l0 <= '0;
      cur_l1 <= '0;
    end else if (valid) begin
      cur_l0 <= (early_l0 | blank) ? 6'd0 : aligned_l0;
      cur_l1 <= (early_l1 | blank) ? 6'd0 : aligned_l1;
    end
  end

  // The first pair after reset sees the cleared current pair as its history
  always_ff @(posedge clk) begin
    if (valid) begin
      prev_l0 <= cur_l0;
      prev_l1 <= cur_l1;
    end
  end

endmodule
