--- a/rtl/girasol_det.sv
+++ b/rtl/girasol_det.sv
@@ -144,6 +144,7 @@
   logic [ZONE_BITS-1:0]                     load_zone;
   logic [ZONE_BITS-1:0]                     swap_zone;
   logic                                     apply;
+  logic                                     copy_w1;
   logic [READERS-1:0][OFFSET_BITS-1:0]      delay_next;
   logic [READERS-1:0][OFFSET_BITS-1:0]      delay;
 
@@ -189,6 +190,7 @@
     .swapped      (swapped),
     .load_zone    (load_zone),
     .swap_zone    (swap_zone),
+    .launch       (copy_w1),
     .sector_start (sector0),
     .apply        (apply),
     .delay_next   (delay_next),
@@ -208,7 +210,6 @@
   logic [16*F-1:0]                          w3_shadow;
   logic [BIAS_BITS-1:0]                     b3_shadow;
   logic [SHIFT_BITS-1:0]                    s3_shadow;
-  logic                                     copy_w1;
   logic                                     copy_b1;
   logic                                     copy_s1;
   logic                                     copy_w2;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -31,6 +31,7 @@
   input  logic                                 swapped,
   input  logic [ZONE_BITS-1:0]                 load_zone,
   input  logic [ZONE_BITS-1:0]                 swap_zone,
+  input  logic                                 launch,
 
   // Reader offsets
   input  logic                                 sector_start,
@@ -170,18 +171,29 @@
   // Read data
   // --------------------------------------------------------------------------
 
-  logic [31:0] status;
-  logic [31:0] register_rdata;
+  // Every field of STATUS, and the COMMIT read, shows the state after this
+  // cycle's events, as LOAD_BUSY and SWAP_BUSY do: a set that a sector_start
+  // applies in this cycle reads as no longer armed, and a swap token that
+  // launches in this cycle reads as swapped, with its zone
+  logic                 armed_now;
+  logic                 swapped_now;
+  logic [ZONE_BITS-1:0] swap_zone_now;
+  logic [31:0]          status;
+  logic [31:0]          register_rdata;
+
+  assign armed_now     = armed & ~apply;
+  assign swapped_now   = swapped | launch;
+  assign swap_zone_now = launch ? load_zone : swap_zone;
 
   always_comb begin
     status        = '0;
-    status[0]     = armed;
+    status[0]     = armed_now;
     status[1]     = loaded;
     status[2]     = load_busy;
     status[3]     = swap_busy;
-    status[4]     = swapped;
+    status[4]     = swapped_now;
     status[13:8]  = load_zone;
-    status[21:16] = swap_zone;
+    status[21:16] = swap_zone_now;
   end
 
   always_comb begin
@@ -190,7 +202,7 @@
       OFFSET_INDEX:     register_rdata = 32'(offset[0]);
       OFFSET_INDEX + 1: register_rdata = 32'(offset[1]);
       OFFSET_INDEX + 2: register_rdata = 32'(offset[2]);
-      COMMIT_INDEX:     register_rdata = 32'(armed);
+      COMMIT_INDEX:     register_rdata = 32'(armed_now);
       STATUS_INDEX:     register_rdata = status;
       DELAY_INDEX:      register_rdata = 32'(delay[0]);
       DELAY_INDEX + 1:  register_rdata = 32'(delay[1]);
--- a/tb/girasol_det_tb.sv
+++ b/tb/girasol_det_tb.sv
@@ -53,6 +53,13 @@
   localparam int LOAD_ZONE      = 8'h1D;
   localparam int TEST_ZONE      = 8'h2E;
 
+  // Zones of the status_edge run, each pair differing in every bit
+  localparam int EDGE_ZONE      = 8'h05;
+  localparam int EDGE_ZONE_A    = 8'h09;
+  localparam int EDGE_ZONE_B    = 8'h36;
+  localparam int EDGE_ZONE_OLD  = 8'h15;
+  localparam int EDGE_ZONE_NEW  = 8'h2A;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -2640,10 +2647,368 @@
   endtask
 
   // ==========================================================================
+  // Run: status_edge
+  // ==========================================================================
+
+  // Zone and commit state after each clk edge, from the load and swap rules
+  typedef struct {
+    bit         armed;
+    bit         loaded;
+    bit         swapped;
+    bit         request;
+    logic [5:0] request_zone;
+    int         issue_edge;
+    int         launch_edge;
+    logic [5:0] load_zone;
+    logic [5:0] swap_zone;
+  } zone_model_t;
+
+  localparam int NO_EDGE          = -100;
+  localparam int TOKEN_EDGES      = 10;
+  localparam int EDGE_SWEEP_FIRST = -16;
+  localparam int EDGE_SWEEP_LAST  = 14;
+
+  zone_model_t zone_model;
+  bit          zone_model_on;
+  logic [31:0] status_after [int];
+  int          read_edge_offset;
+  int          edge_reads;
+  int          edge_failures;
+  bit          edge_words [logic [31:0]];
+
+  function automatic void zone_model_reset();
+    zone_model.armed        = 0;
+    zone_model.loaded       = 0;
+    zone_model.swapped      = 0;
+    zone_model.request      = 0;
+    zone_model.request_zone = '0;
+    zone_model.issue_edge   = NO_EDGE;
+    zone_model.launch_edge  = NO_EDGE;
+    zone_model.load_zone    = '0;
+    zone_model.swap_zone    = '0;
+  endfunction
+
+  function automatic void zone_model_step(int edge_number, bit valid, bit sector, bit load, logic [5:0] zone);
+    bit token_held;
+
+    // Load issued at the edge before
+    if (zone_model.issue_edge == edge_number - 1) begin
+      zone_model.loaded = 1;
+    end
+
+    // A token launched at edge L holds the cycles from L to L+10
+    token_held = edge_number - 1 >= zone_model.launch_edge &&
+                 edge_number - 1 < zone_model.launch_edge + TOKEN_EDGES;
+    if (zone_model.request && !token_held) begin
+      zone_model.request    = 0;
+      zone_model.loaded     = 0;
+      zone_model.load_zone  = zone_model.request_zone;
+      zone_model.issue_edge = edge_number;
+    end
+
+    // Apply and launch
+    if (valid && sector) begin
+      zone_model.armed = 0;
+      if (zone_model.loaded && !zone_model.request) begin
+        zone_model.swapped     = 1;
+        zone_model.swap_zone   = zone_model.load_zone;
+        zone_model.launch_edge = edge_number;
+      end
+    end
+
+    // A request sampled with the sector_start does not stop its launch
+    if (load) begin
+      zone_model.request      = 1;
+      zone_model.request_zone = zone;
+    end
+  endfunction
+
+  function automatic logic [31:0] zone_model_status(int edge_number);
+    logic [31:0] flags;
+    flags = '0;
+    if (zone_model.armed) begin
+      flags |= ARMED;
+    end
+    if (zone_model.loaded) begin
+      flags |= LOADED;
+    end
+    if (zone_model.request || zone_model.issue_edge == edge_number) begin
+      flags |= LOAD_BUSY;
+    end
+    if (edge_number < zone_model.launch_edge + TOKEN_EDGES) begin
+      flags |= SWAP_BUSY;
+    end
+    if (zone_model.swapped) begin
+      flags |= SWAPPED;
+    end
+    return status_value(flags, int'(zone_model.load_zone), int'(zone_model.swap_zone));
+  endfunction
+
+  always @(clk_sample) begin : zone_model_monitor
+    int sample_edge;
+    if (zone_model_on) begin
+      sample_edge = clk_count + 1;
+      if (rst_n !== 1'b1) begin
+        zone_model_reset();
+      end else begin
+        zone_model_step(sample_edge, smp_valid, sector_start, zone_load, zone_id);
+      end
+      status_after[sample_edge] = zone_model_status(sample_edge);
+    end
+  end
+
+  // Commits here end well before the next sector_start, so the set counts as armed from the write's end
+  task automatic commit_offsets();
+    apb_write(ADDR_COMMIT, 32'd1);
+    zone_model.armed = 1;
+  endtask
+
+  function automatic string status_difference(logic [31:0] word, logic [31:0] expected);
+    string       names [7];
+    logic [31:0] fields [7];
+    string       text;
+    names  = '{"ARMED", "LOADED", "LOAD_BUSY", "SWAP_BUSY", "SWAPPED", "13:8", "21:16"};
+    fields = '{ARMED, LOADED, LOAD_BUSY, SWAP_BUSY, SWAPPED, 32'h0000_3F00, 32'h003F_0000};
+    text   = "";
+    for (int i = 0; i < 7; i++) begin
+      if (((word ^ expected) & fields[i]) != 0) begin
+        text = (text == "") ? names[i] : {text, ", ", names[i]};
+      end
+    end
+    if (((word ^ expected) & ~32'h003F_3F1F) != 0) begin
+      text = (text == "") ? "unused bits" : {text, ", unused bits"};
+    end
+    return text;
+  endfunction
+
+  // Reads are set up between a quarter and three quarters of a clk period after a clk edge, so
+  // that the clk edge that first samples the request does not move from read to read
+  function automatic int read_setup_edge(int earliest);
+    longint phase;
+    for (int setup_edge = earliest; setup_edge < earliest + 8; setup_edge++) begin
+      phase = (pclk_edge_ps(setup_edge) - CLK_FIRST_PS) % clk_period_ps;
+      if (4 * phase >= clk_period_ps && 4 * phase < 3 * clk_period_ps) begin
+        return setup_edge;
+      end
+    end
+    check_failed("bench: no pclk edge near the middle of a clk cycle");
+    return earliest;
+  endfunction
+
+  function automatic int first_clk_after(int setup_edge);
+    return first_clk_edge_at(pclk_edge_ps(setup_edge) + 1);
+  endfunction
+
+  // The crossing is specified only within bounds, so the clk edge whose state a register read
+  // returns is measured first. Every edge requests a load of the zone numbered as the edge modulo
+  // 64, and each load issues at the next edge, so STATUS 13:8 names the edge before the one read.
+  task automatic measure_read_edge();
+    apb_result_t result;
+    int          setup_edge;
+    int          first_edge;
+    int          read_edge;
+
+    read_edge_offset = NO_EDGE;
+    for (int i = 0; i < 6; i++) begin
+      setup_edge = read_setup_edge(apb_next_edge() + i % 3);
+      first_edge = first_clk_after(setup_edge);
+      apb_post(setup_edge, 0, ADDR_STATUS, '0, CHECK_BOUND, '0, "");
+      while (requests_served != requests_posted) begin
+        @(negedge clk);
+        smp_valid = 1'b0;
+        zone_load = 1'b1;
+        zone_id   = 6'(clk_count + 1);
+      end
+      @(negedge clk);
+      clear_main_inputs();
+      drive_idle(3);
+      apb_collect(result);
+
+      read_edge = first_edge - 24 + ((int'(result.data[13:8]) + 1 - (first_edge - 24)) % 64 + 64) % 64;
+      if (result.cut || result.error || !status_after.exists(read_edge) || result.data !== status_after[read_edge]) begin
+        check_failed($sformatf("status_edge: measuring read 0x%08x fits no clk edge after its setup edge",
+                               result.data));
+        read_edge_offset = NO_EDGE;
+        return;
+      end
+      if (i == 0) begin
+        read_edge_offset = read_edge - first_edge;
+      end else if (read_edge - first_edge != read_edge_offset) begin
+        check_failed($sformatf("status_edge: reads return the state after clk edge %0d and %0d of their setup",
+                               read_edge_offset, read_edge - first_edge));
+        read_edge_offset = NO_EDGE;
+        return;
+      end
+    end
+    $display("status_edge: register reads return the state after clk edge c0 + %0d, c0 being the first after the setup edge",
+             read_edge_offset);
+  endtask
+
+  // One read, with a sector_start offset edges after the read's edge and a zone_load load_lead
+  // edges before the sector_start
+  task automatic edge_read(string case_label, logic [13:0] address, int offset, int load_lead, int zone);
+    apb_result_t result;
+    int          earliest;
+    int          setup_edge;
+    int          read_edge;
+    int          sector_edge;
+    int          load_edge;
+    int          last_edge;
+    int          sample_edge;
+    logic [31:0] expected;
+    string       register_name;
+    string       offset_text;
+
+    earliest = apb_next_edge();
+    forever begin
+      setup_edge  = read_setup_edge(earliest);
+      read_edge   = first_clk_after(setup_edge) + read_edge_offset;
+      sector_edge = read_edge + offset;
+      load_edge   = sector_edge - load_lead;
+      if (load_edge > clk_count + 2) begin
+        break;
+      end
+      earliest = setup_edge + 1;
+    end
+    last_edge = sector_edge + TOKEN_EDGES + 2;
+    if (last_edge < read_edge + 2) begin
+      last_edge = read_edge + 2;
+    end
+
+    status_after.delete();
+    apb_post(setup_edge, 0, address, '0, CHECK_BOUND, '0, "");
+    sample_edge = 0;
+    while (sample_edge < last_edge || requests_served != requests_posted) begin
+      @(negedge clk);
+      sample_edge  = clk_count + 1;
+      smp_valid    = 1'b1;
+      sector_start = sample_edge == sector_edge;
+      zone_load    = sample_edge == load_edge;
+      zone_id      = zone_load ? 6'(zone) : 6'd0;
+      set_samples({random_word()[3:0], random_word()});
+    end
+    @(negedge clk);
+    clear_main_inputs();
+    apb_collect(result);
+
+    register_name = (address == ADDR_COMMIT) ? "COMMIT" : "STATUS";
+    offset_text   = (offset >= 0) ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
+    edge_reads++;
+    if (!status_after.exists(read_edge)) begin
+      check_failed($sformatf("bench: no model state for clk edge %0d", read_edge));
+      return;
+    end
+    expected = status_after[read_edge];
+    if (address == ADDR_COMMIT) begin
+      expected &= ARMED;
+    end
+    edge_words[expected] = 1;
+    if (result.cut || result.error) begin
+      edge_failures++;
+      check_failed($sformatf("%s, %s read, sector_start at read edge %s: ended with apb_pslverr",
+                             case_label, register_name, offset_text));
+    end else if (result.data !== expected) begin
+      edge_failures++;
+      check_failed($sformatf("%s, %s read, sector_start at read edge %s: read 0x%08x, expected 0x%08x (%s)",
+                             case_label, register_name, offset_text, result.data, expected,
+                             status_difference(result.data, expected)));
+    end
+  endtask
+
+  task automatic swap_in_zone(int zone);
+    int sample_edge;
+    drive_cycle(1, 0, 1, zone, sample_edge);
+    drive_pairs(3);
+    drive_cycle(1, 1, 0, 0, sample_edge);
+    drive_pairs(TOKEN_EDGES + 2);
+    drive_idle(1);
+  endtask
+
+  // First swap after rst_n alone, with the load 4 edges ahead of the sector_start
+  task automatic sweep_first_swap(logic [13:0] address);
+    for (int offset = EDGE_SWEEP_FIRST; offset <= EDGE_SWEEP_LAST; offset++) begin
+      pulse_main_reset(main_reset_ns);
+      wait_main_accept();
+      staged_offset = '{11'd100, 11'd0, 11'd0};
+      apb_write(ADDR_OFFSET0, 32'd100);
+      commit_offsets();
+      edge_read($sformatf("first swap of zone %0d", EDGE_ZONE), address, offset, 4, EDGE_ZONE);
+    end
+  endtask
+
+  // Swap from the zone in use to the other one, the two trading places at every read
+  task automatic sweep_next_swap(logic [13:0] address);
+    int zone_in_use;
+    int zone_next;
+    zone_in_use = EDGE_ZONE_A;
+    swap_in_zone(zone_in_use);
+    for (int offset = EDGE_SWEEP_FIRST; offset <= EDGE_SWEEP_LAST; offset++) begin
+      zone_next = (zone_in_use == EDGE_ZONE_A) ? EDGE_ZONE_B : EDGE_ZONE_A;
+      commit_offsets();
+      edge_read($sformatf("swap from zone %0d to zone %0d", zone_in_use, zone_next), address, offset, 4, zone_next);
+      drive_idle(1);
+      zone_in_use = zone_next;
+    end
+  endtask
+
+  // The load issues at the sector_start's own edge, so the sector_start launches nothing but
+  // still applies the armed set
+  task automatic sweep_late_load(logic [13:0] address);
+    for (int offset = EDGE_SWEEP_FIRST; offset <= EDGE_SWEEP_LAST; offset++) begin
+      swap_in_zone(EDGE_ZONE_OLD);
+      commit_offsets();
+      edge_read($sformatf("zone %0d in use, load of zone %0d one edge ahead", EDGE_ZONE_OLD, EDGE_ZONE_NEW),
+                address, offset, 1, EDGE_ZONE_NEW);
+    end
+  endtask
+
+  task automatic test_status_edge();
+    int          reads_before;
+    int          failures_before;
+    logic [13:0] address;
+
+    stop_traffic();
+    zone_model_reset();
+    zone_model_on = 1;
+    edge_reads    = 0;
+    edge_failures = 0;
+    reset_both_quiet();
+    write_tag_zone(EDGE_ZONE, fresh_tag(0, 0));
+    write_tag_zone(EDGE_ZONE_A, fresh_tag(zone_tag[EDGE_ZONE], 0));
+    write_tag_zone(EDGE_ZONE_B, fresh_tag(zone_tag[EDGE_ZONE_A], 0));
+    write_tag_zone(EDGE_ZONE_OLD, fresh_tag(zone_tag[EDGE_ZONE_B], 0));
+    write_tag_zone(EDGE_ZONE_NEW, fresh_tag(zone_tag[EDGE_ZONE_OLD], 0));
+
+    measure_read_edge();
+    if (read_edge_offset == NO_EDGE) begin
+      zone_model_on = 0;
+      return;
+    end
+
+    for (int sweep = 0; sweep < 6; sweep++) begin
+      reads_before    = edge_reads;
+      failures_before = edge_failures;
+      address         = sweep[0] ? ADDR_COMMIT : ADDR_STATUS;
+      edge_words.delete();
+      case (sweep / 2)
+        0: sweep_first_swap(address);
+        1: sweep_next_swap(address);
+        default: sweep_late_load(address);
+      endcase
+      $display("status_edge: %s sweep %0d, %0d reads, %0d expected words, %0d failed", sweep[0] ? "COMMIT" : "STATUS",
+               sweep / 2 + 1, edge_reads - reads_before, edge_words.num(), edge_failures - failures_before);
+    end
+
+    zone_model_on = 0;
+    status_after.delete();
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
   string  test_name;
+  string  then_name;
   int     seed;
   real    watchdog_us;
 
@@ -2720,6 +3085,32 @@
     run_number = 0;
   end
 
+  initial begin : status_edge_run
+    wait (run_number == 11);
+    test_status_edge();
+    run_number = 0;
+  end
+
+  function automatic int run_number_of(string name);
+    case (name)
+      "workload":      return 1;
+      "gaps":          return 2;
+      "offsets":       return 3;
+      "zone_sweep":    return 4;
+      "apb":           return 5;
+      "reset_main":    return 6;
+      "reset_apb":     return 7;
+      "reset_both":    return 8;
+      "reset_release": return 9;
+      "reset_rise":    return 10;
+      "status_edge":   return 11;
+      default: begin
+        check_failed($sformatf("unknown run %s", name));
+        return 0;
+      end
+    endcase
+  endfunction
+
   initial begin : main
     run_number    = -1;
     rst_n         = 1'b0;
@@ -2746,8 +3137,10 @@
     end
 
     test_name = "workload";
+    then_name = "";
     seed      = 1;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     main_random    = 32'h9E37_79B9 ^ 32'(seed * 7919);
     traffic_random = 32'h85EB_CA6B ^ 32'(seed * 104729);
@@ -2773,24 +3166,17 @@
       check_failed("bench: the power-up reset was not seen");
     end
 
-    case (test_name)
-      "workload":      run_number = 1;
-      "gaps":          run_number = 2;
-      "offsets":       run_number = 3;
-      "zone_sweep":    run_number = 4;
-      "apb":           run_number = 5;
-      "reset_main":    run_number = 6;
-      "reset_apb":     run_number = 7;
-      "reset_both":    run_number = 8;
-      "reset_release": run_number = 9;
-      "reset_rise":    run_number = 10;
-      default: begin
-        check_failed($sformatf("unknown run +test=%s", test_name));
-        run_number = 0;
-      end
-    endcase
+    run_number = run_number_of(test_name);
     wait (run_number == 0);
 
+    // Second run, if any
+    if (then_name != "") begin
+      $display("run %s done at %0.1f ns, then run %s", test_name, $realtime, then_name);
+      run_number = run_number_of(then_name);
+      wait (run_number == 0);
+      test_name = then_name;
+    end
+
     wait_clk(LATE_LIMIT + 4);
     if (flight_edge.size() != 0) begin
       check_failed($sformatf("%0d valid pairs never came out", flight_edge.size()));
