--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -56,9 +56,11 @@
     .data_out (ack_seen)
   );
 
+  // Left without reset, so that the slave's view of the main reset stays
+  // current while prst is asserted and no request rises into a reset clk side
   sync_cell u_main_reset_sync (
     .clk      (pclk),
-    .rst      (prst),
+    .rst      (1'b0),
     .data_in  (rst),
     .data_out (main_reset_seen)
   );
--- a/tb/girasol_det_tb.sv
+++ b/tb/girasol_det_tb.sv
@@ -2281,6 +2281,7 @@
     logic [31:0] data;
     logic [31:0] old_word;
     logic [31:0] kept;
+    longint lead_ps;
     bit took_effect;
     bit late;
     bit early;
@@ -2325,18 +2326,18 @@
       staged_offset[r] = '0;
     end
 
-    // Late: rst_n still low at the first clk edge after the setup edge. Early: rst_n high 4 clk
-    // periods before the first allowed edge. Between the two either outcome is allowed
-    // (interface, section 5.1).
-    late  = rise_edge >= 1;
-    early = rst_rise_ps <= pclk_edge_ps(setup_edge - edge_offset) - 4 * clk_period_ps;
+    // Late: rst_n rose less than 1 clk period before the pclk edge ahead of the setup edge, or
+    // later. Early: it rose 3 clk periods or more before that edge. Between the two either outcome
+    // is allowed (interface, section 5.1).
+    lead_ps = pclk_edge_ps(setup_edge - 1) - rst_rise_ps;
+    late    = lead_ps < clk_period_ps;
+    early   = lead_ps >= 3 * clk_period_ps;
     check_bound(result, address);
     if (result.cut) begin
       check_failed($sformatf("%s: the write did not end", what));
-    end else if (late && (!result.error || result.end_edge != setup_edge + 3 - edge_offset)) begin
-      check_failed($sformatf("%s: the write ended %0d pclk edges after its setup edge with pslverr %0d, %s %0d",
-                             what, result.end_edge - setup_edge, result.error, "expected apb_pslverr after",
-                             3 - edge_offset));
+    end else if (late && (!result.error || result.end_edge != setup_edge + 2)) begin
+      check_failed($sformatf("%s: the write ended %0d pclk edges after its setup edge with pslverr %0d, %s",
+                             what, result.end_edge - setup_edge, result.error, "expected apb_pslverr after 2"));
     end else if (early && result.error) begin
       check_failed($sformatf("%s: the write ended with apb_pslverr after rst_n had ended", what));
     end
@@ -2358,7 +2359,7 @@
       end
       zone_words[zone_slot(TEST_ZONE, 1, 4)] = kept;
     end
-    if (late && took_effect) begin
+    if (!result.cut && result.error && took_effect) begin
       check_failed($sformatf("%s: the write that ended with apb_pslverr took effect", what));
     end
     if (!result.cut && !result.error && !took_effect) begin
@@ -2396,6 +2397,249 @@
   endtask
 
   // ==========================================================================
+  // Run: reset_rise
+  // ==========================================================================
+
+  localparam int RISE_FIRST  = -10;
+  localparam int RISE_LAST   = 38;
+  localparam int RISE_BEFORE = 10;
+
+  // One transfer against a rise of rst_n. Order 0 pulses both resets and releases presetn first,
+  // order 1 pulses rst_n alone with presetn high, and order 2 pulses both and releases rst_n first.
+  // The transfer is set up at P0, the third (edge_offset 0) or fourth (1) pclk edge at which presetn
+  // is high. In order 1 presetn has been high for long, and edge_offset only moves P0 one edge later.
+  // In orders 0 and 1 rst_n rises half a clk period before the step-th clk edge after P0 - 1. In
+  // order 2 it rises step clk periods and 0.2 ns before presetn.
+  // Kinds: OFFSET0 write (0), COMMIT write (1), zone word write (2), ID read (3).
+  task automatic transfer_at_rst_rise(int order, int edge_offset, int kind, int step);
+    int setup_edge;
+    int clk_after;
+    longint fall_ps;
+    longint rise_ps;
+    longint presetn_at_ps;
+    longint lead_ps;
+    logic [13:0] address;
+    logic [31:0] data;
+    logic [31:0] old_word;
+    logic [31:0] kept;
+    bit write;
+    bit took_effect;
+    bit early;
+    bit late;
+    string what;
+    string rise_text;
+    string judged;
+    apb_result_t result;
+
+    // Transfer
+    write    = kind != 3;
+    old_word = '0;
+    case (kind)
+      0: begin
+        address = ADDR_OFFSET0;
+        data    = 32'(1 + random_below(1024));
+      end
+      1: begin
+        address = ADDR_COMMIT;
+        data    = 32'd1;
+      end
+      2: begin
+        address  = zone_address(TEST_ZONE, 1, 5);
+        data     = random_word();
+        old_word = zone_words[zone_slot(TEST_ZONE, 1, 5)];
+      end
+      default: begin
+        address = ADDR_ID;
+        data    = '0;
+      end
+    endcase
+    case (order)
+      0:       what = "presetn first";
+      1:       what = "rst_n alone";
+      default: what = "rst_n first";
+    endcase
+    if (order == 1) begin
+      what = {what, edge_offset == 0 ? ", P0 free edge" : ", P0 one edge later"};
+    end else begin
+      what = {what, edge_offset == 0 ? ", P0 third edge" : ", P0 fourth edge"};
+    end
+    case (kind)
+      0:       what = {what, ", OFFSET0 write"};
+      1:       what = {what, ", COMMIT write"};
+      2:       what = {what, ", zone write"};
+      default: what = {what, ", ID read"};
+    endcase
+    what = $sformatf("%s, step %0d", what, step);
+
+    // Pin times. presetn rises 0.5 ns after a pclk edge in order 0 and 0.5 ns before one in order 2,
+    // which leaves room for the sweep on the side where rst_n rises.
+    wait_clear();
+    case (order)
+      0: begin
+        presetn_at_ps = pclk_edge_ps(first_pclk_edge_at(now_ps() + 45000)) + 500;
+        setup_edge    = first_pclk_edge_at(presetn_at_ps) + 2 + edge_offset;
+        fall_ps       = presetn_at_ps - longint'(APB_RESET_NS * 1000.0) - 100;
+      end
+      1: begin
+        presetn_at_ps = 0;
+        setup_edge    = first_pclk_edge_at(now_ps() + 80000) + edge_offset;
+      end
+      default: begin
+        presetn_at_ps = pclk_edge_ps(first_pclk_edge_at(now_ps() + 65000)) - 500;
+        setup_edge    = first_pclk_edge_at(presetn_at_ps) + 2 + edge_offset;
+        fall_ps       = presetn_at_ps - 60000;
+      end
+    endcase
+    clk_after = first_clk_edge_at(pclk_edge_ps(setup_edge - 1) + 1);
+    if (order == 2) begin
+      rise_ps = presetn_at_ps - 200 - longint'(step) * clk_period_ps;
+    end else begin
+      rise_ps = clk_edge_ps(clk_after + step) - clk_period_ps / 2;
+    end
+    if (order == 1) begin
+      fall_ps = clk_edge_ps(clk_after + RISE_FIRST) - longint'(main_reset_ns * 1000.0) - 5000;
+    end
+    if (fall_ps <= now_ps() || (order == 0 && rise_ps <= presetn_at_ps)) begin
+      check_failed($sformatf("bench: %s: the reset pins cannot be placed", what));
+      return;
+    end
+
+    // Reset pins, in time order
+    apb_post(setup_edge, write, address, data, CHECK_NONE, '0, "");
+    wait_until_ps(fall_ps);
+    wait_clear();
+    rst_n   = 1'b0;
+    fall_ps = now_ps();
+    if (order != 1) begin
+      presetn = 1'b0;
+    end
+    if (order == 2) begin
+      wait_until_ps(rise_ps);
+      wait_clear();
+      rst_n       = 1'b1;
+      rst_rise_ps = now_ps();
+    end
+    if (order != 1) begin
+      wait_until_ps(presetn_at_ps);
+      wait_clear();
+      presetn         = 1'b1;
+      presetn_rise_ps = now_ps();
+      if (first_pclk_edge_at(presetn_rise_ps) + 2 + edge_offset != setup_edge) begin
+        check_failed($sformatf("bench: %s: presetn rose at %0d ps, off its pclk cycle", what, presetn_rise_ps));
+      end
+    end
+    if (order != 2) begin
+      wait_until_ps(rise_ps);
+      wait_clear();
+      rst_n       = 1'b1;
+      rst_rise_ps = now_ps();
+    end
+    if (rst_rise_ps - fall_ps < longint'(main_reset_ns * 1000.0)) begin
+      check_failed($sformatf("bench: %s: rst_n low for only %0d ps", what, rst_rise_ps - fall_ps));
+    end
+    if (order != 1 && presetn_rise_ps - fall_ps < longint'(APB_RESET_NS * 1000.0)) begin
+      check_failed($sformatf("bench: %s: presetn low for only %0d ps", what, presetn_rise_ps - fall_ps));
+    end
+    apb_allowed_edge = first_pclk_edge_at(rst_rise_ps + 3 * PCLK_PERIOD_PS + 3 * clk_period_ps);
+    if (order != 1 && first_pclk_edge_at(presetn_rise_ps) + 2 > apb_allowed_edge) begin
+      apb_allowed_edge = first_pclk_edge_at(presetn_rise_ps) + 2;
+    end
+    apb_collect(result);
+    foreach (staged_offset[r]) begin
+      staged_offset[r] = '0;
+    end
+
+    // What the transfer left, read at the first allowed edge
+    case (kind)
+      0: begin
+        apb_read(ADDR_OFFSET0, kept);
+        took_effect = kept === data;
+        if (kept !== '0 && !took_effect) begin
+          check_failed($sformatf("%s: OFFSET0 reads 0x%08x, neither 0 nor the written 0x%08x", what, kept, data));
+        end
+        staged_offset[0] = kept[10:0];
+      end
+      1: begin
+        apb_read(ADDR_COMMIT, kept);
+        took_effect = kept === 32'd1;
+        if (kept !== '0 && !took_effect) begin
+          check_failed($sformatf("%s: COMMIT reads 0x%08x", what, kept));
+        end
+      end
+      2: begin
+        apb_read(address, kept);
+        took_effect = kept === data;
+        if (kept !== old_word && !took_effect) begin
+          check_failed($sformatf("%s: the zone word reads 0x%08x, neither old 0x%08x nor new 0x%08x",
+                                 what, kept, old_word, data));
+        end
+        zone_words[zone_slot(TEST_ZONE, 1, 5)] = kept;
+      end
+      default: begin
+        took_effect = !result.cut && !result.error && result.data === ID_VALUE;
+        if (!result.cut && !result.error && !took_effect) begin
+          check_failed($sformatf("%s: the read of ID gave 0x%08x", what, result.data));
+        end
+      end
+    endcase
+
+    // Early: rst_n rose 3 clk periods or more before P0 - 1, so the transfer completes. Late: less
+    // than 1 clk period before P0 - 1, or later, so it ends at P0 + 2 with apb_pslverr. Between the
+    // two it does either (interface, section 5.1).
+    lead_ps   = pclk_edge_ps(setup_edge - 1) - rst_rise_ps;
+    early     = lead_ps >= 3 * clk_period_ps;
+    late      = lead_ps < clk_period_ps;
+    rise_text = $sformatf("rst_n rose at P0 - 1 %s %0.3f ns", lead_ps >= 0 ? "-" : "+",
+                          (lead_ps >= 0 ? lead_ps : -lead_ps) / 1000.0);
+    check_bound(result, address);
+    if (result.cut) begin
+      check_failed($sformatf("%s: the transfer did not end", what));
+    end else if (early && result.error) begin
+      check_failed($sformatf("%s: %s, ended with apb_pslverr", what, rise_text));
+    end else if (late && !result.error) begin
+      check_failed($sformatf("%s: %s, ended without apb_pslverr", what, rise_text));
+    end else if (result.error && result.end_edge != setup_edge + 2) begin
+      check_failed($sformatf("%s: ended with apb_pslverr at P0 + %0d, expected P0 + 2",
+                             what, result.end_edge - setup_edge));
+    end
+    if (!result.cut && result.error && took_effect) begin
+      check_failed($sformatf("%s: the transfer ended with apb_pslverr but took effect", what));
+    end
+    if (!result.cut && !result.error && !took_effect && write) begin
+      check_failed($sformatf("%s: the transfer ended without apb_pslverr but took no effect", what));
+    end
+    judged = early ? "complete" : late ? "pslverr" : "either";
+    $display("%s: %s, ended at P0 + %0d, pslverr %0d, effect %0d, judged %s",
+             what, rise_text, result.end_edge - setup_edge, result.error, took_effect, judged);
+  endtask
+
+  task automatic test_reset_rise();
+    zone_write(TEST_ZONE, 1, 5, random_word());
+
+    // presetn released first, then rst_n alone, across the window
+    for (int order = 0; order < 2; order++) begin
+      for (int edge_offset = 0; edge_offset < 2; edge_offset++) begin
+        for (int step = RISE_FIRST; step <= RISE_LAST; step++) begin
+          for (int kind = 0; kind < 4; kind++) begin
+            transfer_at_rst_rise(order, edge_offset, kind, step);
+          end
+        end
+      end
+    end
+
+    // rst_n released first
+    for (int edge_offset = 0; edge_offset < 2; edge_offset++) begin
+      for (int step = 0; step < RISE_BEFORE; step++) begin
+        for (int kind = 0; kind < 4; kind++) begin
+          transfer_at_rst_rise(2, edge_offset, kind, step);
+        end
+      end
+    end
+
+    expect_reset_registers("registers after the rise sweep");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2468,6 +2712,14 @@
     run_number = 0;
   end
 
+  // The release sweep runs first, so that one run covers both sweeps
+  initial begin : reset_rise_run
+    wait (run_number == 10);
+    test_reset_release();
+    test_reset_rise();
+    run_number = 0;
+  end
+
   initial begin : main
     run_number    = -1;
     rst_n         = 1'b0;
@@ -2531,6 +2783,7 @@
       "reset_apb":     run_number = 7;
       "reset_both":    run_number = 8;
       "reset_release": run_number = 9;
+      "reset_rise":    run_number = 10;
       default: begin
         check_failed($sformatf("unknown run +test=%s", test_name));
         run_number = 0;
