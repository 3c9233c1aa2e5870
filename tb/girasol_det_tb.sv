// ============================================================================
// girasol_det_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module girasol_det_tb;

  import girasol_det_pkg::FUSION_WIDTH;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LATENCY        = 13;
  localparam int LATE_LIMIT     = 40;
  localparam int APB_GAP        = 4;
  localparam int APB_TIMEOUT    = 40;
  localparam int MAX_ERRORS     = 10;

  localparam int STIM_DEPTH     = 65536;
  localparam int OPS_DEPTH      = 4096;
  localparam int LLR_DEPTH      = 65536;

  localparam int CLK_FIRST_PS   = 1000;
  localparam int PCLK_FIRST_PS  = 3271;
  localparam int PCLK_PERIOD_PS = 10000;
  localparam int CLEAR_PS       = 20;

  localparam logic [13:0] ADDR_ID      = 14'h2000;
  localparam logic [13:0] ADDR_OFFSET0 = 14'h2004;
  localparam logic [13:0] ADDR_COMMIT  = 14'h2010;
  localparam logic [13:0] ADDR_STATUS  = 14'h2014;
  localparam logic [13:0] ADDR_DELAY0  = 14'h2018;
  localparam logic [31:0] ID_VALUE     = 32'h4744_0100 + 32'(FUSION_WIDTH);

  localparam logic [3:0]  OP_WRITE     = 4'h1;
  localparam logic [3:0]  OP_READ      = 4'h2;
  localparam logic [3:0]  OP_END       = 4'hF;

  localparam logic [31:0] ARMED        = 32'h01;
  localparam logic [31:0] LOADED       = 32'h02;
  localparam logic [31:0] LOAD_BUSY    = 32'h04;
  localparam logic [31:0] SWAP_BUSY    = 32'h08;
  localparam logic [31:0] SWAPPED      = 32'h10;

  // Tag zones, whose LLR is the output bias alone
  localparam int TAG_ZONE_0     = 8'h19;
  localparam int TAG_ZONE_1     = 8'h26;
  localparam int TAG_ZONE_2     = 8'h31;
  localparam int WRITE_ZONE     = 8'h0C;
  localparam int LOAD_ZONE      = 8'h1D;
  localparam int TEST_ZONE      = 8'h2E;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [5:0]  smp_r0_l0;
  logic [5:0]  smp_r0_l1;
  logic [5:0]  smp_r1_l0;
  logic [5:0]  smp_r1_l1;
  logic [5:0]  smp_r2_l0;
  logic [5:0]  smp_r2_l1;
  logic        llr_valid;
  logic [5:0]  llr_l0;
  logic [5:0]  llr_l1;
  logic        sector_start;
  logic        zone_load;
  logic [5:0]  zone_id;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [13:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  girasol_det dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_r0_l0    (smp_r0_l0),
    .smp_r0_l1    (smp_r0_l1),
    .smp_r1_l0    (smp_r1_l0),
    .smp_r1_l1    (smp_r1_l1),
    .smp_r2_l0    (smp_r2_l0),
    .smp_r2_l1    (smp_r2_l1),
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int error_count;
  bit finished;

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void check_failed(string message);
    error_count++;
    $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      finish_bench();
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generators, so that a run repeats exactly on RTL and netlists
  logic [31:0] main_random;
  logic [31:0] traffic_random;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] random_word();
    main_random = xorshift(main_random);
    return main_random;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns;
  int   clk_period_ps;
  int   clk_count;
  int   pclk_count;
  event clk_sample;
  event pclk_sample;

  // Samples are taken 1 ps ahead of each rising edge, where every input and output is settled
  initial begin : clk_generator
    clk_period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk           = 1'b0;
    clk_count     = 0;
    #(CLK_FIRST_PS / 1000.0);
    forever begin
      clk = 1'b1;
      clk_count++;
      #((clk_period_ps / 2) / 1000.0);
      clk = 1'b0;
      #((clk_period_ps - clk_period_ps / 2 - 1) / 1000.0);
      -> clk_sample;
      #(0.001);
    end
  end

  initial begin : pclk_generator
    pclk       = 1'b0;
    pclk_count = 0;
    #(PCLK_FIRST_PS / 1000.0);
    forever begin
      pclk = 1'b1;
      pclk_count++;
      #(PCLK_PERIOD_PS / 2000.0);
      pclk = 1'b0;
      #((PCLK_PERIOD_PS / 2 - 1) / 1000.0);
      -> pclk_sample;
      #(0.001);
    end
  end

  // In an expression $realtime comes back in whole time units from Verilator, so it is read alone first
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint edge_distance(longint time_ps, longint first_ps, longint period_ps);
    longint phase;
    if (time_ps < first_ps) begin
      return first_ps - time_ps;
    end
    phase = (time_ps - first_ps) % period_ps;
    return (phase < period_ps - phase) ? phase : period_ps - phase;
  endfunction

  // Reset pins move only away from both clocks' rising edges, so the edge count is unambiguous
  task automatic wait_clear();
    while (edge_distance(now_ps(), CLK_FIRST_PS, clk_period_ps) < CLEAR_PS ||
           edge_distance(now_ps(), PCLK_FIRST_PS, PCLK_PERIOD_PS) < CLEAR_PS) begin
      #(0.025);
    end
  endtask

  task automatic wait_until_ps(longint time_ps);
    if (time_ps > now_ps()) begin
      #((time_ps - now_ps()) / 1000.0);
    end
  endtask

  function automatic longint clk_edge_ps(int count);
    return CLK_FIRST_PS + longint'(count - 1) * clk_period_ps;
  endfunction

  function automatic longint pclk_edge_ps(int count);
    return PCLK_FIRST_PS + longint'(count - 1) * PCLK_PERIOD_PS;
  endfunction

  function automatic int first_clk_edge_at(longint time_ps);
    if (time_ps <= CLK_FIRST_PS) begin
      return 1;
    end
    return int'((time_ps - CLK_FIRST_PS + clk_period_ps - 1) / clk_period_ps) + 1;
  endfunction

  function automatic int first_pclk_edge_at(longint time_ps);
    if (time_ps <= PCLK_FIRST_PS) begin
      return 1;
    end
    return int'((time_ps - PCLK_FIRST_PS + PCLK_PERIOD_PS - 1) / PCLK_PERIOD_PS) + 1;
  endfunction

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  // ==========================================================================
  // Sample and strobe drivers
  // ==========================================================================

  task automatic set_samples(logic [35:0] samples);
    {smp_r2_l1, smp_r2_l0, smp_r1_l1, smp_r1_l0, smp_r0_l1, smp_r0_l0} = samples;
  endtask

  task automatic clear_main_inputs();
    smp_valid    = 1'b0;
    sector_start = 1'b0;
    zone_load    = 1'b0;
    zone_id      = 6'd0;
    set_samples('0);
  endtask

  // One clk cycle of directed stimulus; returns the edge that samples it
  task automatic drive_cycle(bit valid, bit sector, bit load, int zone, output int sample_edge);
    @(negedge clk);
    smp_valid    = valid;
    sector_start = sector;
    zone_load    = load;
    zone_id      = 6'(zone);
    set_samples({random_word()[3:0], random_word()});
    sample_edge  = clk_count + 1;
  endtask

  task automatic drive_pairs(int count);
    int sample_edge;
    repeat (count) begin
      drive_cycle(1, 0, 0, 0, sample_edge);
    end
  endtask

  task automatic drive_idle(int count);
    int sample_edge;
    repeat (count) begin
      drive_cycle(0, 0, 0, 0, sample_edge);
    end
  endtask

  // Random traffic
  bit traffic_on;
  int traffic_zones[$];

  always @(negedge clk) begin : traffic
    int pick;
    int zone_count;
    if (traffic_on) begin
      traffic_random = xorshift(traffic_random);
      zone_count     = traffic_zones.size();
      pick           = (zone_count == 0) ? 0 : int'(traffic_random[31:21]) % zone_count;
      smp_valid      = traffic_random[6:0] < 7'd108;
      sector_start   = smp_valid && traffic_random[13:7] < 7'd3;
      zone_load      = zone_count != 0 && traffic_random[20:14] < 7'd2;
      zone_id        = zone_load ? 6'(traffic_zones[pick]) : traffic_random[26:21];
      traffic_random = xorshift(traffic_random);
      set_samples({traffic_random[3:0], xorshift(traffic_random)});
      traffic_random = xorshift(traffic_random);
    end
  end

  task automatic stop_traffic();
    traffic_on = 0;
    @(negedge clk);
    clear_main_inputs();
  endtask

  // ==========================================================================
  // Main-domain monitor
  // ==========================================================================

  int          rst_low_run;
  int          rst_high_run;
  bit          main_checks_on;
  longint      rst_effect_ps;

  int          flight_edge[$];
  int          flight_index[$];
  bit          flight_optional[$];
  logic [11:0] llr_at_edge[int];

  bit          score_on;
  string       score_case;
  int          score_pushed;
  int          score_checked;
  int          score_expected;
  int          score_mismatches;
  logic [15:0] llr_mem [LLR_DEPTH];
  logic [11:0] got_llr [LLR_DEPTH];

  int          window_first;
  int          window_last;
  int          window_pairs;
  int          window_breaks;
  longint      window_last_ps;
  int          latency_max;

  function automatic string llr_text(logic [5:0] lane0, logic [5:0] lane1);
    return $sformatf("l0 %0d l1 %0d", $signed(lane0), $signed(lane1));
  endfunction

  function automatic void pop_flight();
    void'(flight_edge.pop_front());
    void'(flight_index.pop_front());
    void'(flight_optional.pop_front());
  endfunction

  function automatic void score_output(int index, int sample_edge, int output_edge);
    logic [15:0] expected;
    if (index >= score_expected) begin
      check_failed($sformatf("case %s: pair %0d has no expected LLR, the case has %0d",
                             score_case, index, score_expected));
      return;
    end
    expected = llr_mem[index];
    got_llr[index] = {llr_l1, llr_l0};
    score_checked++;
    if (llr_l0 !== expected[5:0] || llr_l1 !== expected[11:6]) begin
      score_mismatches++;
      $display("MISMATCH case %s pair %0d (sampled at clk edge %0d): expected %s, got %s",
               score_case, index, sample_edge, llr_text(expected[5:0], expected[11:6]),
               llr_text(llr_l0, llr_l1));
      check_failed($sformatf("case %s: LLR mismatch at pair %0d", score_case, index));
    end
    if (window_first < 0) begin
      window_first = output_edge;
    end else if (output_edge != window_last + 1) begin
      window_breaks++;
    end
    window_last    = output_edge;
    window_last_ps = now_ps() + 1;
    window_pairs++;
  endfunction

  function automatic void check_llr_port(int output_edge);
    int latency;
    if ($isunknown(llr_valid)) begin
      check_failed("llr_valid is unknown");
      return;
    end

    // Pairs cut off by a main reset may go missing
    while (flight_edge.size() != 0 && flight_optional[0] && flight_edge[0] + LATENCY < output_edge) begin
      pop_flight();
    end

    if (llr_valid) begin
      if (rst_low_run >= 4) begin
        check_failed("llr_valid high while rst_n is in effect");
      end
      if (flight_edge.size() == 0) begin
        check_failed($sformatf("llr_valid at clk edge %0d with no valid pair in flight", output_edge));
        return;
      end
      latency = output_edge - flight_edge[0];
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != LATENCY) begin
        check_failed($sformatf("pair sampled at clk edge %0d came out after %0d cycles, not %0d",
                               flight_edge[0], latency, LATENCY));
      end
      llr_at_edge[flight_edge[0]] = {llr_l1, llr_l0};
      if (flight_index[0] >= 0) begin
        score_output(flight_index[0], flight_edge[0], output_edge);
      end
      pop_flight();
    end else begin
      if (llr_l0 !== 6'd0 || llr_l1 !== 6'd0) begin
        check_failed($sformatf("llr_l0/llr_l1 are %s while llr_valid is low", llr_text(llr_l0, llr_l1)));
      end
      if (flight_edge.size() != 0 && output_edge - flight_edge[0] > LATE_LIMIT) begin
        check_failed($sformatf("no llr_valid for the pair sampled at clk edge %0d", flight_edge[0]));
        pop_flight();
      end
    end
  endfunction

  always @(clk_sample) begin : main_monitor
    int sample_edge;
    sample_edge = clk_count + 1;
    if (rst_n === 1'b1) begin
      rst_high_run++;
      rst_low_run = 0;
    end else begin
      rst_low_run++;
      rst_high_run = 0;
    end
    if (rst_low_run == 1) begin
      foreach (flight_optional[i]) begin
        flight_optional[i] = 1;
      end
    end
    if (rst_low_run == 2) begin
      rst_effect_ps = now_ps() + 1;
    end
    if (rst_low_run >= 4) begin
      main_checks_on = 1;
    end

    if (main_checks_on) begin
      check_llr_port(sample_edge);

      // Pairs are accepted from the third edge at which rst_n is high
      if (smp_valid === 1'b1 && rst_high_run >= 3) begin
        flight_edge.push_back(sample_edge);
        flight_optional.push_back(0);
        if (score_on) begin
          flight_index.push_back(score_pushed);
          score_pushed++;
        end else begin
          flight_index.push_back(-1);
        end
      end
    end
  end

  task automatic wait_flight_empty();
    int waited;
    waited = 0;
    while (flight_edge.size() != 0 && waited < LATE_LIMIT + 4) begin
      @(negedge clk);
      waited++;
    end
    wait_clk(2);
  endtask

  function automatic void check_llr_at(int sample_edge, int tag, string what);
    logic [5:0] expected;
    expected = 6'(tag);
    if (!llr_at_edge.exists(sample_edge)) begin
      check_failed($sformatf("%s: no LLR for the pair sampled at clk edge %0d", what, sample_edge));
    end else if (llr_at_edge[sample_edge] !== {expected, expected}) begin
      check_failed($sformatf("%s: pair at clk edge %0d expected %s, got %s", what, sample_edge,
                             llr_text(expected, expected),
                             llr_text(llr_at_edge[sample_edge][5:0], llr_at_edge[sample_edge][11:6])));
    end
  endfunction

  // ==========================================================================
  // APB monitor and master
  // ==========================================================================

  int     presetn_low_run;
  int     presetn_high_run;
  bit     apb_checks_on;
  bit     cut_pending;

  always @(pclk_sample) begin : apb_monitor
    if (presetn === 1'b1) begin
      presetn_high_run++;
      presetn_low_run = 0;
    end else begin
      presetn_low_run++;
      presetn_high_run = 0;
    end
    if (presetn_low_run >= 4) begin
      apb_checks_on = 1;
    end
    cut_pending = presetn_low_run >= 1 && presetn_low_run <= 3;

    if (apb_checks_on) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        check_failed("apb_pready or apb_pslverr is unknown");
      end else begin
        // The master drops a transfer when it sees presetn low, the slave only two edges later
        if (apb_pready && !(apb_psel && apb_penable) && !cut_pending) begin
          check_failed("apb_pready high outside an access phase");
        end
        if (apb_pslverr && !apb_pready) begin
          check_failed("apb_pslverr high without apb_pready");
        end
        if (apb_prdata !== 32'd0 && !(apb_pready && apb_psel && apb_penable && !apb_pwrite && !apb_pslverr)
            && !cut_pending) begin
          check_failed($sformatf("apb_prdata is 0x%08x outside the completion of a good read", apb_prdata));
        end
        if (presetn_low_run >= 4 && apb_pready) begin
          check_failed("apb_pready high while presetn is in effect");
        end
      end
    end
  end

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          cut;
    int          setup_edge;
    int          end_edge;
    int          cycles;
    longint      setup_ps;
    longint      end_ps;
  } apb_result_t;

  int apb_bound;
  int apb_allowed_edge;
  int apb_last_end_edge;
  int apb_cycles_max;
  bit apb_bound_on;

  task automatic apb_drive_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = random_word()[13:0];
    apb_pwdata  = random_word();
  endtask

  localparam int CHECK_NONE  = 0;
  localparam int CHECK_BOUND = 1;
  localparam int CHECK_DONE  = 2;
  localparam int CHECK_DATA  = 3;
  localparam int CHECK_ERROR = 4;

  // The master is one process that serves requests in turn; callers post a request and wait, so
  // that the transfer's code is built once and not into every caller
  int          request_edge;
  bit          request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  int          request_check;
  logic [31:0] request_expected;
  string       request_what;
  apb_result_t served;
  int          requests_posted;
  int          requests_served;

  // A transfer whose setup phase is sampled at pclk edge setup_edge. A presetn seen low cuts it,
  // as it would reset the master.
  task automatic apb_transfer_at(int setup_edge, bit write, logic [13:0] address, logic [31:0] wdata,
                                 output apb_result_t result);
    apb_request(setup_edge, write, address, wdata, CHECK_NONE, '0, "", result);
  endtask

  function automatic void check_bound(apb_result_t result, logic [13:0] address);
    if (apb_bound_on && !result.cut && result.cycles > apb_bound) begin
      check_failed($sformatf("APB transfer to 0x%04x ended %0d pclk cycles after its setup phase, limit %0d",
                             address, result.cycles, apb_bound));
    end
  endfunction

  function automatic void judge_request();
    string action;
    action = request_write ? "write" : "read";
    if (request_check != CHECK_NONE) begin
      check_bound(served, request_address);
    end
    case (request_check)
      CHECK_DONE, CHECK_DATA: begin
        if (served.cut || served.error) begin
          check_failed($sformatf("APB %s of 0x%04x failed (pslverr %0d)", action, request_address, served.error));
        end else if (request_check == CHECK_DATA && served.data !== request_expected) begin
          check_failed($sformatf("%s: read 0x%04x gave 0x%08x, expected 0x%08x", request_what, request_address,
                                 served.data, request_expected));
        end
      end
      CHECK_ERROR: begin
        if (served.cut || !served.error) begin
          check_failed($sformatf("%s: %s of 0x%04x did not end with apb_pslverr", request_what, action, request_address));
        end
      end
      default: ;
    endcase
  endfunction

  initial begin : apb_master
    requests_posted = 0;
    requests_served = 0;
    forever begin
      wait (requests_posted > requests_served);
      if (request_edge == 0) begin
        request_edge = apb_next_edge();
      end
      served.data       = '0;
      served.error      = 0;
      served.cut        = 0;
      served.setup_edge = request_edge;
      served.end_edge   = 0;
      served.cycles     = 0;
      served.setup_ps   = pclk_edge_ps(request_edge);
      served.end_ps     = 0;
      if (pclk_count + (pclk ? 1 : 2) > request_edge) begin
        check_failed($sformatf("bench: APB setup edge %0d has passed", request_edge));
        served.cut = 1;
        requests_served++;
        continue;
      end
      do begin
        @(negedge pclk);
      end while (pclk_count < request_edge - 1);

      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request_write;
      apb_paddr   = request_address;
      apb_pwdata  = request_write ? request_wdata : random_word();
      @(negedge pclk);
      apb_penable = 1'b1;

      forever begin
        @(pclk_sample);
        if (apb_pready === 1'b1) begin
          served.end_edge = pclk_count + 1;
          served.end_ps   = now_ps() + 1;
          served.data     = apb_prdata;
          served.error    = apb_pslverr;
          break;
        end
        if (presetn !== 1'b1) begin
          served.cut = 1;
          break;
        end
        if (pclk_count + 1 - request_edge > APB_TIMEOUT) begin
          check_failed($sformatf("APB transfer to 0x%04x got no apb_pready in %0d pclk cycles",
                                 request_address, APB_TIMEOUT));
          served.cut = 1;
          break;
        end
      end
      @(negedge pclk);
      apb_drive_idle();
      apb_last_end_edge = pclk_count;
      if (!served.cut) begin
        served.cycles = served.end_edge - served.setup_edge;
        if (served.cycles > apb_cycles_max) begin
          apb_cycles_max = served.cycles;
        end
        if (request_write && served.data !== 32'd0) begin
          check_failed($sformatf("apb_prdata 0x%08x on a write to 0x%04x", served.data, request_address));
        end
        if (served.error && served.data !== 32'd0) begin
          check_failed($sformatf("apb_prdata 0x%08x on a failed access to 0x%04x", served.data, request_address));
        end
      end
      judge_request();
      requests_served++;
    end
  end

  function automatic int apb_next_edge();
    int setup_edge;
    setup_edge = pclk_count + (pclk ? 1 : 2);
    if (setup_edge < apb_last_end_edge + APB_GAP + 1) begin
      setup_edge = apb_last_end_edge + APB_GAP + 1;
    end
    if (setup_edge < apb_allowed_edge) begin
      setup_edge = apb_allowed_edge;
    end
    return setup_edge;
  endfunction


  // Starts a transfer without waiting for it; setup_edge 0 takes the next free edge
  task automatic apb_post(int setup_edge, bit write, logic [13:0] address, logic [31:0] wdata, int check,
                          logic [31:0] expected, string what);
    wait (requests_served == requests_posted);
    request_edge     = setup_edge;
    request_write    = write;
    request_address  = address;
    request_wdata    = wdata;
    request_check    = check;
    request_expected = expected;
    request_what     = what;
    requests_posted++;
  endtask

  task automatic apb_collect(output apb_result_t result);
    wait (requests_served == requests_posted);
    result = served;
  endtask

  task automatic apb_request(int setup_edge, bit write, logic [13:0] address, logic [31:0] wdata, int check,
                             logic [31:0] expected, string what, output apb_result_t result);
    apb_post(setup_edge, write, address, wdata, check, expected, what);
    apb_collect(result);
  endtask

  task automatic apb_access(bit write, logic [13:0] address, logic [31:0] wdata, output apb_result_t result);
    apb_request(0, write, address, wdata, CHECK_BOUND, '0, "", result);
  endtask

  task automatic apb_write(logic [13:0] address, logic [31:0] data);
    apb_result_t result;
    apb_request(0, 1, address, data, CHECK_DONE, '0, "write", result);
  endtask

  task automatic apb_read(logic [13:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_request(0, 0, address, '0, CHECK_DONE, '0, "read", result);
    data = result.data;
  endtask

  task automatic apb_expect(logic [13:0] address, logic [31:0] expected, string what);
    apb_result_t result;
    apb_request(0, 0, address, '0, CHECK_DATA, expected, what, result);
  endtask

  task automatic apb_expect_error(bit write, logic [13:0] address, logic [31:0] wdata, string what);
    apb_result_t result;
    apb_request(0, write, address, wdata, CHECK_ERROR, '0, what, result);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint rst_rise_ps;
  longint presetn_rise_ps;
  real    main_reset_ns;

  localparam real APB_RESET_NS = 40.0;

  task automatic pulse_main_reset(real low_ns);
    wait_clear();
    rst_n       = 1'b0;
    #(low_ns);
    wait_clear();
    rst_n       = 1'b1;
    rst_rise_ps = now_ps();
    apb_allowed_edge = first_pclk_edge_at(rst_rise_ps + 3 * PCLK_PERIOD_PS + 3 * clk_period_ps);
  endtask

  task automatic pulse_apb_reset(real low_ns);
    int allowed;
    wait_clear();
    presetn = 1'b0;
    #(low_ns);
    wait_clear();
    presetn         = 1'b1;
    presetn_rise_ps = now_ps();
    allowed         = first_pclk_edge_at(presetn_rise_ps) + 2;
    if (allowed > apb_allowed_edge) begin
      apb_allowed_edge = allowed;
    end
  endtask

  // Each reset pin has an agent that pulses it at a set time, while the caller goes on. After rst_n
  // rises the agent stops the traffic, and can drive a pair with a zone load at the first accepted edge.
  longint main_reset_at_ps;
  int     main_reset_pair_zone;
  int     main_resets_posted;
  int     main_resets_done;
  int     first_pair_edge;
  longint apb_reset_at_ps;
  int     apb_resets_posted;
  int     apb_resets_done;

  task automatic schedule_main_reset(longint at_ps, int pair_zone);
    main_reset_at_ps     = at_ps;
    main_reset_pair_zone = pair_zone;
    main_resets_posted++;
  endtask

  task automatic schedule_apb_reset(longint at_ps);
    apb_reset_at_ps = at_ps;
    apb_resets_posted++;
  endtask

  task automatic wait_resets();
    wait (main_resets_done == main_resets_posted && apb_resets_done == apb_resets_posted);
  endtask

  initial begin : main_reset_agent
    main_resets_posted = 0;
    main_resets_done   = 0;
    forever begin
      wait (main_resets_posted > main_resets_done);
      wait_until_ps(main_reset_at_ps);
      pulse_main_reset(main_reset_ns);
      traffic_on = 0;
      clear_main_inputs();
      if (main_reset_pair_zone >= 0) begin
        while (rst_high_run < 2) begin
          @(negedge clk);
        end
        smp_valid       = 1'b1;
        zone_load       = 1'b1;
        zone_id         = 6'(main_reset_pair_zone);
        set_samples({random_word()[3:0], random_word()});
        first_pair_edge = clk_count + 1;
        @(negedge clk);
        clear_main_inputs();
      end
      main_resets_done++;
    end
  end

  initial begin : apb_reset_agent
    apb_resets_posted = 0;
    apb_resets_done   = 0;
    forever begin
      wait (apb_resets_posted > apb_resets_done);
      wait_until_ps(apb_reset_at_ps);
      pulse_apb_reset(APB_RESET_NS);
      apb_resets_done++;
    end
  end

  task automatic pulse_both_resets();
    wait_clear();
    schedule_main_reset(now_ps(), -1);
    schedule_apb_reset(now_ps());
    wait_resets();
  endtask

  // Leaves the next negedge of clk as the one that drives the first accepted edge
  task automatic wait_main_accept();
    while (rst_high_run < 2) begin
      @(negedge clk);
    end
  endtask

  task automatic reset_both_quiet();
    stop_traffic();
    pulse_both_resets();
    wait_main_accept();
  endtask

  // ==========================================================================
  // Zone memory and registers
  // ==========================================================================

  logic [31:0] zone_words [64 * 24];
  bit          zone_known [64 * 24];
  int          zone_tag   [64];
  logic [10:0] staged_offset [3];

  function automatic logic [13:0] zone_address(int zone, int macro, int word);
    return 14'(zone * 128 + macro * 32 + word * 4);
  endfunction

  function automatic int zone_slot(int zone, int macro, int word);
    return zone * 24 + macro * 8 + word;
  endfunction

  task automatic zone_write(int zone, int macro, int word, logic [31:0] data);
    apb_write(zone_address(zone, macro, word), data);
    zone_words[zone_slot(zone, macro, word)] = data;
    zone_known[zone_slot(zone, macro, word)] = 1;
  endtask

  task automatic zone_expect(int zone, int macro, int word, string what);
    if (!zone_known[zone_slot(zone, macro, word)]) begin
      check_failed($sformatf("bench: zone %0d macro %0d word %0d was never written", zone, macro, word));
      return;
    end
    apb_expect(zone_address(zone, macro, word), zone_words[zone_slot(zone, macro, word)], what);
  endtask

  // Output weights and s3 zero, so every LLR equals b3, which is the tag
  function automatic logic [31:0] tag_zone_word(int macro, int word, int tag);
    logic [31:0] value;
    value = random_word();
    if (macro == 2) begin
      case (word)
        0, 1: value = '0;
        2: value = {16'(tag), 16'h0000};
        3: value[14:10] = 5'd0;
        default: ;
      endcase
    end
    return value;
  endfunction

  task automatic write_tag_zone(int zone, int tag);
    for (int macro = 0; macro < 3; macro++) begin
      for (int word = 0; word < 8; word++) begin
        zone_write(zone, macro, word, tag_zone_word(macro, word, tag));
      end
    end
    zone_tag[zone] = tag;
  endtask

  task automatic set_tag(int zone, int tag);
    zone_write(zone, 2, 2, {16'(tag), 16'h0000});
    zone_tag[zone] = tag;
  endtask

  function automatic int fresh_tag(int avoid_a, int avoid_b);
    int tag;
    do begin
      tag = random_below(63) - 31;
    end while (tag == 0 || tag == avoid_a || tag == avoid_b);
    return tag;
  endfunction

  task automatic write_offsets(int offset0, int offset1, int offset2, bit commit);
    apb_write(ADDR_OFFSET0, 32'(offset0));
    apb_write(ADDR_OFFSET0 + 14'd4, 32'(offset1));
    apb_write(ADDR_OFFSET0 + 14'd8, 32'(offset2));
    staged_offset[0] = 11'(offset0);
    staged_offset[1] = 11'(offset1);
    staged_offset[2] = 11'(offset2);
    if (commit) begin
      apb_write(ADDR_COMMIT, 32'd1);
    end
  endtask

  task automatic expect_reset_registers(string what);
    apb_expect(ADDR_ID, ID_VALUE, what);
    for (int r = 0; r < 3; r++) begin
      apb_expect(ADDR_OFFSET0 + 14'(4 * r), 32'd0, what);
      apb_expect(ADDR_DELAY0 + 14'(4 * r), 32'd0, what);
    end
    apb_expect(ADDR_COMMIT, 32'd0, what);
    apb_expect(ADDR_STATUS, 32'd0, what);
  endtask

  function automatic logic [31:0] status_value(logic [31:0] flags, int load_zone, int swap_zone);
    return flags | (32'(load_zone) << 8) | (32'(swap_zone) << 16);
  endfunction

  // Load a zone, swap it in, and check that its tag comes out from the sector's first pair
  task automatic load_swap_check(int zone, int wait_cycles, string what);
    int load_edge;
    int sector_edge;
    int last_edge;
    drive_cycle(0, 0, 1, zone, load_edge);
    drive_idle(wait_cycles);
    drive_cycle(1, 1, 0, 0, sector_edge);
    drive_pairs(3);
    drive_cycle(1, 0, 0, 0, last_edge);
    drive_idle(1);
    wait_flight_empty();
    check_llr_at(sector_edge, zone_tag[zone], what);
    check_llr_at(last_edge, zone_tag[zone], what);
  endtask

  // ==========================================================================
  // Vector cases
  // ==========================================================================

  logic [63:0] stim_mem  [STIM_DEPTH];
  logic [63:0] setup_mem [OPS_DEPTH];
  logic [63:0] apb_mem   [OPS_DEPTH];
  int          stim_count;
  int          setup_count;
  int          apb_count;
  int          llr_count;
  string       case_name;
  int          apb_kick;
  bit          stream_done;
  longint      stream_start_ps;
  bit          zone_used [64];

  function automatic int ops_length(string file, ref logic [63:0] ops [OPS_DEPTH]);
    for (int i = 0; i < OPS_DEPTH; i++) begin
      if (ops[i][63:60] == OP_END) begin
        return i;
      end
      if (ops[i][63:60] != OP_WRITE && ops[i][63:60] != OP_READ) begin
        check_failed($sformatf("%s: word %0d is not an APB operation", file, i));
        return -1;
      end
    end
    check_failed($sformatf("%s: no end marker", file));
    return -1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    ok = 0;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_mem[i] = 64'h1111_1111_1111_1111;
    end
    for (int i = 0; i < OPS_DEPTH; i++) begin
      setup_mem[i] = 64'h1111_1111_1111_1111;
      apb_mem[i]   = 64'h1111_1111_1111_1111;
    end
    for (int i = 0; i < LLR_DEPTH; i++) begin
      llr_mem[i] = 16'h1111;
    end
    $readmemh({base, ".stim.hex"}, stim_mem);
    $readmemh({base, ".setup.hex"}, setup_mem);
    $readmemh({base, ".apb.hex"}, apb_mem);
    $readmemh({base, ".llr.hex"}, llr_mem);

    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim_mem[i][63]) begin
        stim_count = i;
        break;
      end
    end
    llr_count = -1;
    for (int i = 0; i < LLR_DEPTH; i++) begin
      if (llr_mem[i][15]) begin
        llr_count = i;
        break;
      end
    end
    setup_count = ops_length({base, ".setup.hex"}, setup_mem);
    apb_count   = ops_length({base, ".apb.hex"}, apb_mem);
    if (stim_count < 0) begin
      check_failed($sformatf("%s.stim.hex: missing or without an end marker", base));
    end
    if (llr_count < 0) begin
      check_failed($sformatf("%s.llr.hex: missing or without an end marker", base));
    end
    if (stim_count < 0 || llr_count < 0 || setup_count < 0 || apb_count < 0) begin
      return;
    end

    foreach (zone_used[z]) begin
      zone_used[z] = 0;
    end
    for (int i = 0; i < setup_count; i++) begin
      if (setup_mem[i][45:32] < 14'h2000) begin
        zone_used[int'(setup_mem[i][45:39])] = 1;
      end
    end
    ok = 1;
  endtask

  task automatic run_operation(logic [63:0] operation, string where);
    logic [13:0] address;
    logic [31:0] data;
    address = operation[45:32];
    data    = operation[31:0];
    if (operation[63:60] == OP_WRITE) begin
      apb_write(address, data);
      if (address >= ADDR_OFFSET0 && address < ADDR_COMMIT && address[1:0] == 2'd0) begin
        staged_offset[(address - ADDR_OFFSET0) >> 2] = data[10:0];
      end
    end else begin
      apb_expect(address, data, where);
    end
  endtask

  task automatic case_setup();
    for (int i = 0; i < setup_count; i++) begin
      run_operation(setup_mem[i], $sformatf("case %s setup operation %0d", case_name, i));
    end
    wait_clk(8);
  endtask

  task automatic drive_stream();
    for (int i = 0; i < stim_count; i++) begin
      @(negedge clk);
      smp_valid    = stim_mem[i][0];
      sector_start = stim_mem[i][1];
      zone_load    = stim_mem[i][2];
      zone_id      = stim_mem[i][8:3];
      set_samples(stim_mem[i][44:9]);
      if (i == 0) begin
        stream_start_ps = clk_edge_ps(clk_count + 1);
      end
      if (stim_mem[i][48]) begin
        apb_kick++;
      end
    end
    @(negedge clk);
    clear_main_inputs();
    stream_done = 1;
  endtask

  task automatic drive_stream_operations();
    for (int k = 0; k < apb_count; k++) begin
      wait (apb_kick > k || stream_done);
      if (apb_kick <= k) begin
        check_failed($sformatf("case %s: the stimulus starts %0d of %0d APB operations", case_name, apb_kick, apb_count));
        break;
      end
      run_operation(apb_mem[k], $sformatf("case %s stream operation %0d", case_name, k));
    end
  endtask

  task automatic score_start();
    score_case       = case_name;
    score_expected   = llr_count;
    score_pushed     = 0;
    score_checked    = 0;
    score_mismatches = 0;
    window_first     = -1;
    window_last      = -1;
    window_pairs     = 0;
    window_breaks    = 0;
    latency_max      = 0;
    score_on         = 1;
  endtask

  task automatic score_finish();
    wait_flight_empty();
    score_on = 0;
    if (score_pushed != score_expected || score_checked != score_expected) begin
      check_failed($sformatf("case %s: %0d pairs sent, %0d LLR pairs checked, %0d expected",
                             score_case, score_pushed, score_checked, score_expected));
    end
    $display("case %s: %0d LLR pairs compared, %0d mismatches, latency %0d, window %0d pairs over %0d cycles",
             score_case, score_checked, score_mismatches, latency_max, window_pairs,
             window_last - window_first + 1);
  endtask

  task automatic case_stream(bit with_operations);
    apb_kick    = 0;
    stream_done = 0;
    score_start();
    operations_pending = with_operations;
    drive_stream();
    wait (!operations_pending);
    if (with_operations && apb_kick != apb_count) begin
      check_failed($sformatf("case %s: the stimulus starts %0d APB operations, apb.hex holds %0d",
                             case_name, apb_kick, apb_count));
    end
    score_finish();
  endtask

  bit operations_pending;

  initial begin : stream_operations
    operations_pending = 0;
    forever begin
      wait (operations_pending);
      drive_stream_operations();
      operations_pending = 0;
    end
  end

  // Cases run in one process of their own, as the APB master does
  string case_request;
  bit    case_with_operations;
  bit    stream_started;
  int    cases_posted;
  int    cases_served;

  task automatic start_case(string name, bit with_operations);
    case_request         = name;
    case_with_operations = with_operations;
    stream_started       = 0;
    cases_posted++;
  endtask

  task automatic wait_case();
    wait (cases_served == cases_posted);
  endtask

  task automatic run_case(string name);
    start_case(name, 1);
    wait_case();
  endtask

  initial begin : case_runner
    bit ok;
    cases_posted = 0;
    cases_served = 0;
    forever begin
      wait (cases_posted > cases_served);
      load_case(case_request, ok);
      if (ok) begin
        case_setup();
        stream_started = 1;
        case_stream(case_with_operations);
      end
      stream_started = 1;
      cases_served++;
    end
  end

  function automatic real llrs_per_cycle();
    if (window_pairs == 0) begin
      return 0.0;
    end
    return 2.0 * window_pairs / (window_last - window_first + 1);
  endfunction

  // ==========================================================================
  // Random start state
  // ==========================================================================

  bit tag_zones_written;

  task automatic build_random_state(int cycles);
    if (!tag_zones_written) begin
      write_tag_zone(TAG_ZONE_0, fresh_tag(0, 0));
      write_tag_zone(TAG_ZONE_1, fresh_tag(zone_tag[TAG_ZONE_0], 0));
      write_tag_zone(TAG_ZONE_2, fresh_tag(zone_tag[TAG_ZONE_0], zone_tag[TAG_ZONE_1]));
      tag_zones_written = 1;
    end
    traffic_zones = '{TAG_ZONE_0, TAG_ZONE_1, TAG_ZONE_2};
    write_offsets(random_below(1025), random_below(1025), random_below(1025), 1);
    traffic_on = 1;
    wait_clk(cycles / 2 + random_below(cycles / 2));
    write_offsets(random_below(1025), random_below(1025), random_below(1025), 1);
    wait_clk(cycles / 4 + random_below(cycles / 4));
    write_offsets(random_below(1025), random_below(1025), random_below(1025), 1);
  endtask

  // After a main reset from traffic, whose agent drove a pair with a zone load at the first accepted
  // edge: an APB access at the first allowed edge, a swap, and the registers at their reset values
  // apart from the strobes' own effect
  task automatic check_after_main_reset(int zone, string what);
    int sector_edge;
    apb_result_t result;
    apb_post(apb_allowed_edge, 0, ADDR_OFFSET0, '0, CHECK_DATA, 32'd0, {what, ", first access after rst_n"});
    drive_pairs(3);
    drive_cycle(1, 1, 0, 0, sector_edge);
    drive_pairs(4);
    drive_idle(1);
    apb_collect(result);
    wait_flight_empty();
    check_llr_at(first_pair_edge, 0, {what, ", first accepted pair"});
    check_llr_at(sector_edge, zone_tag[zone], {what, ", swap after the reset"});
    for (int r = 0; r < 3; r++) begin
      apb_expect(ADDR_OFFSET0 + 14'(4 * r), 32'd0, what);
      apb_expect(ADDR_DELAY0 + 14'(4 * r), 32'd0, what);
      staged_offset[r] = '0;
    end
    apb_expect(ADDR_COMMIT, 32'd0, what);
    apb_expect(ADDR_STATUS, status_value(LOADED | SWAPPED, zone, zone), what);
  endtask

  // ==========================================================================
  // Run: workload, gaps, offsets, zone_sweep
  // ==========================================================================

  task automatic test_workload();
    run_case("workload");
    if (window_breaks != 0) begin
      check_failed($sformatf("llr_valid dropped %0d times inside the workload's window", window_breaks));
    end
    $display("FIGURE llrs_per_cycle %0.3f", llrs_per_cycle());
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE stream_start_ns %0.3f", stream_start_ps / 1000.0);
    $display("FIGURE stream_end_ns %0.3f", window_last_ps / 1000.0);
    $display("FIGURE apb_cycles_max %0d", apb_cycles_max);
  endtask

  task automatic test_gaps();
    run_case("gaps");
    $display("FIGURE gaps_llrs_per_cycle %0.3f", llrs_per_cycle());
    if (llrs_per_cycle() >= 2.0) begin
      check_failed("the gaps case gave 2 LLRs per cycle although its stream has gaps");
    end
  endtask

  task automatic test_offsets();
    string names [6];
    logic [11:0] first_llr [LLR_DEPTH];
    int first_count;
    int stream_latency;
    names = '{"offsets_a", "offsets_b", "offsets_c", "offsets_d", "offsets_e", "offset_phases"};
    stream_latency = 0;
    first_count = 0;
    foreach (names[n]) begin
      if (n != 0) begin
        reset_both_quiet();
      end
      run_case(names[n]);
      if (latency_max > stream_latency) begin
        stream_latency = latency_max;
      end
      if (n == 0) begin
        first_count = score_checked;
        for (int i = 0; i < score_checked; i++) begin
          first_llr[i] = got_llr[i];
        end
      end
      if (n == 1) begin
        if (score_checked != first_count) begin
          check_failed("offsets_a and offsets_b give streams of different length");
        end
        for (int i = 0; i < score_checked && i < first_count; i++) begin
          if (got_llr[i] !== first_llr[i]) begin
            check_failed($sformatf("offsets_a and offsets_b differ at pair %0d", i));
            break;
          end
        end
      end
    end
    $display("FIGURE offsets_latency_cycles %0d", stream_latency);
  endtask

  task automatic test_zone_sweep();
    run_case("zone_sweep");
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================

  task automatic apb_errors();
    logic [13:0] unmapped [16];
    int zone;

    // Offsets above 1,024
    foreach (staged_offset[r]) begin
      apb_expect_error(1, ADDR_OFFSET0 + 14'(4 * r), 32'd1025, "OFFSET above 1,024");
      apb_expect_error(1, ADDR_OFFSET0 + 14'(4 * r), 32'd2047, "OFFSET above 1,024");
      apb_expect_error(1, ADDR_OFFSET0 + 14'(4 * r), 32'h0001_0000, "OFFSET above 1,024");
      apb_expect_error(1, ADDR_OFFSET0 + 14'(4 * r), 32'hFFFF_FFFF, "OFFSET above 1,024");
      apb_expect(ADDR_OFFSET0 + 14'(4 * r), 32'(staged_offset[r]), "OFFSET after rejected writes");
    end

    // Read-only registers
    apb_expect_error(1, ADDR_ID, 32'hFFFF_FFFF, "write to ID");
    apb_expect_error(1, ADDR_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    for (int r = 0; r < 3; r++) begin
      apb_expect_error(1, ADDR_DELAY0 + 14'(4 * r), 32'h0000_03FF, "write to DELAY");
    end
    apb_expect(ADDR_ID, ID_VALUE, "ID after a rejected write");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after a rejected write");
    for (int r = 0; r < 3; r++) begin
      apb_expect(ADDR_DELAY0 + 14'(4 * r), 32'd0, "DELAY after a rejected write");
    end

    // Unmapped addresses, several of them one address bit away from a register or a zone word
    unmapped = '{14'h2024, 14'h2028, 14'h2030, 14'h2044, 14'h2084, 14'h2104, 14'h2204, 14'h2404,
                 14'h2804, 14'h3004, 14'h3010, 14'h3FFC, 14'h2100, 14'h3000, 14'h2FF4, 14'h203C};
    foreach (unmapped[i]) begin
      zone_write(int'(unmapped[i][12:7]), int'(unmapped[i][6:5]) % 3, int'(unmapped[i][4:2]), random_word());
    end
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i], '0, "unmapped read");
      apb_expect_error(1, unmapped[i], random_word(), "unmapped write");
      apb_expect_error(1, unmapped[i] | 14'h0003, random_word(), "unmapped write");
    end
    foreach (unmapped[i]) begin
      zone_expect(int'(unmapped[i][12:7]), int'(unmapped[i][6:5]) % 3, int'(unmapped[i][4:2]),
                  "zone word after unmapped writes");
    end
    for (int r = 0; r < 3; r++) begin
      apb_expect(ADDR_OFFSET0 + 14'(4 * r), 32'(staged_offset[r]), "OFFSET after unmapped writes");
    end
    apb_expect(ADDR_COMMIT, 32'd0, "COMMIT after unmapped writes");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after unmapped writes");

    // Macro 3 of a zone
    for (int k = 0; k < 4; k++) begin
      zone = (k == 3) ? 63 : k * 21;
      for (int word = 0; word < 8; word += 3) begin
        for (int macro = 0; macro < 3; macro++) begin
          zone_write(zone, macro, word, random_word());
        end
        apb_expect_error(0, zone_address(zone, 3, word), '0, "macro 3 read");
        apb_expect_error(1, zone_address(zone, 3, word), random_word(), "macro 3 write");
        for (int macro = 0; macro < 3; macro++) begin
          zone_expect(zone, macro, word, "zone word after a macro 3 write");
        end
      end
    end
  endtask

  task automatic apb_registers();
    logic [10:0] values [6];
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    for (int r = 0; r < 3; r++) begin
      values = '{11'd1024, 11'd0, 11'd1, 11'h2AA, 11'h155, 11'(random_below(1025))};
      foreach (values[i]) begin
        apb_write(ADDR_OFFSET0 + 14'(4 * r), 32'(values[i]));
        apb_expect(ADDR_OFFSET0 + 14'(4 * r), 32'(values[i]), "OFFSET read-back");
      end
      staged_offset[r] = values[5];
    end

    // apb_paddr[1:0] is ignored
    apb_write(ADDR_OFFSET0 + 14'd7, 32'd777);
    apb_expect(ADDR_OFFSET0 + 14'd5, 32'd777, "OFFSET1 through paddr[1:0] = 1");
    apb_expect(ADDR_OFFSET0 + 14'd6, 32'd777, "OFFSET1 through paddr[1:0] = 2");
    staged_offset[1] = 11'd777;
    apb_expect(ADDR_ID + 14'd3, ID_VALUE, "ID through paddr[1:0] = 3");
  endtask

  task automatic apb_zone_memory();
    logic [31:0] row [8];

    // Every zone and macro once, each word distinct
    for (int zone = 0; zone < 64; zone++) begin
      for (int macro = 0; macro < 3; macro++) begin
        zone_write(zone, macro, (zone + 3 * macro) % 8, random_word());
      end
    end
    for (int zone = 0; zone < 64; zone++) begin
      for (int macro = 0; macro < 3; macro++) begin
        zone_expect(zone, macro, (zone + 3 * macro) % 8, "zone memory read-back");
      end
    end

    // A word write keeps the other seven words of its row
    for (int word = 0; word < 8; word++) begin
      zone_write(42, 1, word, random_word());
    end
    zone_write(42, 1, 3, ~zone_words[zone_slot(42, 1, 3)]);
    zone_write(42, 1, 0, 32'hFFFF_FFFF);
    zone_write(42, 1, 7, 32'h0000_0000);
    for (int word = 0; word < 8; word++) begin
      zone_expect(42, 1, word, "row after single-word writes");
    end
  endtask

  // COMMIT, STATUS and DELAYn around commits and sector_start, with a directed mixed set
  task automatic apb_commit_status();
    int sector_edge;
    write_tag_zone(TAG_ZONE_0, fresh_tag(0, 0));
    write_tag_zone(TAG_ZONE_1, fresh_tag(zone_tag[TAG_ZONE_0], 0));
    write_tag_zone(TAG_ZONE_2, fresh_tag(zone_tag[TAG_ZONE_0], zone_tag[TAG_ZONE_1]));

    write_offsets(5, 900, 3, 1);
    apb_expect(ADDR_COMMIT, 32'd1, "COMMIT while armed");
    apb_expect(ADDR_STATUS, ARMED, "STATUS while armed");

    // A later commit replaces the armed set, and a staged write after it is not applied
    apb_write(ADDR_OFFSET0 + 14'd8, 32'd1);
    apb_write(ADDR_COMMIT, 32'd1);
    apb_write(ADDR_OFFSET0, 32'd1000);
    staged_offset[0] = 11'd1000;
    staged_offset[2] = 11'd1;
    apb_expect(ADDR_DELAY0, 32'd0, "DELAY0 before sector_start");
    drive_cycle(1, 1, 0, 0, sector_edge);
    drive_idle(4);
    apb_expect(ADDR_DELAY0, 32'd4, "DELAY0 after sector_start");
    apb_expect(ADDR_DELAY0 + 14'd4, 32'd899, "DELAY1 after sector_start");
    apb_expect(ADDR_DELAY0 + 14'd8, 32'd0, "DELAY2 after sector_start");
    apb_expect(ADDR_COMMIT, 32'd0, "COMMIT after sector_start");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after sector_start");
    apb_expect(ADDR_OFFSET0, 32'd1000, "OFFSET0 staged after the commit");

    // A sector_start with nothing armed keeps the delays
    drive_cycle(1, 1, 0, 0, sector_edge);
    drive_idle(4);
    apb_expect(ADDR_DELAY0, 32'd4, "DELAY0 after a sector_start with nothing armed");

    // A sector_start in a gap is ignored
    apb_write(ADDR_COMMIT, 32'd1);
    drive_cycle(0, 1, 0, 0, sector_edge);
    drive_idle(4);
    apb_expect(ADDR_STATUS, ARMED, "STATUS after a sector_start without smp_valid");
    drive_cycle(1, 1, 0, 0, sector_edge);
    drive_idle(4);
    apb_expect(ADDR_DELAY0, 32'd999, "DELAY0 after the third commit");
    apb_expect(ADDR_DELAY0 + 14'd4, 32'd899, "DELAY1 after the third commit");
    apb_expect(ADDR_DELAY0 + 14'd8, 32'd0, "DELAY2 after the third commit");

    // Zone fields and the swap
    load_swap_check(TAG_ZONE_0, 3, "swap of the first tag zone");
    apb_expect(ADDR_STATUS, status_value(LOADED | SWAPPED, TAG_ZONE_0, TAG_ZONE_0), "STATUS after a swap");
    drive_cycle(0, 0, 1, TAG_ZONE_1, sector_edge);
    drive_idle(4);
    apb_expect(ADDR_STATUS, status_value(LOADED | SWAPPED, TAG_ZONE_1, TAG_ZONE_0), "STATUS after a load");
    load_swap_check(TAG_ZONE_1, 3, "swap of the second tag zone");
    apb_expect(ADDR_STATUS, status_value(LOADED | SWAPPED, TAG_ZONE_1, TAG_ZONE_1), "STATUS after the second swap");
  endtask

  // A commit against a single sector_start at the k-th clk edge after the commit's setup edge P0.
  // The request cannot rise before P0, the synchronizer shows it from the second clk edge after
  // the rise, and the decode takes a cycle, so the set is armed from the third edge at the
  // earliest and k <= 4 never applies it. The request rises by P1 and is shown by the third clk
  // edge after it, and the write follows within 2 cycles, so from the seventh clk edge after P1
  // the set is always applied (design specification, section 6.2, interface, section 4.2).
  task automatic apb_commit_timing();
    int setup_edge;
    int first_edge;
    int late_edge;
    int sector_edge;
    bit applied;
    logic [10:0] value;
    logic [31:0] delay;
    logic [31:0] old_delay;
    string what;
    string outcomes;
    apb_result_t result;

    write_offsets(0, 0, 0, 0);
    apb_read(ADDR_DELAY0, old_delay);
    outcomes = "";
    for (int k = 1; k <= 20; k++) begin
      what  = $sformatf("sector_start at clk edge %0d after the setup edge of a commit", k);
      value = 11'(1 + random_below(1024));
      if (32'(value) == old_delay) begin
        value = value ^ 11'h001;
      end
      apb_write(ADDR_OFFSET0, 32'(value));
      staged_offset[0] = value;

      // A setup edge well clear of the clk edges, so that the edge count is unambiguous
      setup_edge = apb_next_edge() + 1;
      while (edge_distance(pclk_edge_ps(setup_edge), CLK_FIRST_PS, clk_period_ps) < 100) begin
        setup_edge++;
      end
      first_edge = first_clk_edge_at(pclk_edge_ps(setup_edge) + 1);
      late_edge  = first_clk_edge_at(pclk_edge_ps(setup_edge + 1) + 1) + 6;
      apb_post(setup_edge, 1, ADDR_COMMIT, 32'd1, CHECK_DONE, '0, "commit");
      while (clk_count < first_edge + k - 3) begin
        @(negedge clk);
      end
      drive_cycle(1, 1, 0, 0, sector_edge);
      drive_idle(1);
      if (sector_edge != first_edge + k - 1) begin
        check_failed($sformatf("bench: %s was sampled at clk edge %0d, not %0d", what, sector_edge,
                               first_edge + k - 1));
      end
      apb_collect(result);
      apb_read(ADDR_DELAY0, delay);
      applied = delay == 32'(value);
      outcomes = {outcomes, applied ? "a" : "-"};
      if (!applied && delay !== old_delay) begin
        check_failed($sformatf("%s: DELAY0 reads %0d, neither old %0d nor new %0d", what, delay, old_delay, value));
      end
      if (applied && k <= 4) begin
        check_failed($sformatf("%s: the set was applied before it could be armed", what));
      end
      if (!applied && sector_edge >= late_edge) begin
        check_failed($sformatf("%s: the set was not applied, although the edge is at least 7 after P1", what));
      end

      // A set left armed is applied by the next sector_start
      if (!applied) begin
        apb_expect(ADDR_STATUS, status_value(ARMED | LOADED | SWAPPED, TAG_ZONE_1, TAG_ZONE_1),
                   {what, ", STATUS with the set armed"});
        drive_cycle(1, 1, 0, 0, sector_edge);
        drive_idle(1);
        apb_expect(ADDR_DELAY0, 32'(value), {what, ", DELAY0 after the next sector_start"});
      end
      old_delay = 32'(value);
    end
    apb_expect(ADDR_STATUS, status_value(LOADED | SWAPPED, TAG_ZONE_1, TAG_ZONE_1), "STATUS after the commit sweep");
    $display("commit against a sector_start at clk edge 1 to 20 after its setup edge (a applied): %s", outcomes);
  endtask

  // Loads kept behind a token: a sector_start meanwhile swaps nothing, and of two kept loads the later
  // one is loaded (interface, sections 3.1 and 4.3)
  task automatic apb_kept_loads();
    int edge_number;
    int first_edge;
    int blocked_edge;
    int later_edge;
    load_swap_check(TAG_ZONE_0, 3, "swap before the kept loads");
    drive_cycle(1, 1, 0, 0, first_edge);
    drive_pairs(1);
    drive_cycle(1, 0, 1, TAG_ZONE_1, edge_number);
    drive_pairs(1);
    drive_cycle(1, 0, 1, TAG_ZONE_2, edge_number);
    drive_pairs(1);
    drive_cycle(1, 1, 0, 0, blocked_edge);
    drive_pairs(first_edge + 14 - blocked_edge - 1);
    drive_cycle(1, 1, 0, 0, later_edge);
    drive_pairs(3);
    drive_idle(1);
    wait_flight_empty();
    check_llr_at(first_edge, zone_tag[TAG_ZONE_0], "sector_start before the kept loads");
    check_llr_at(blocked_edge, zone_tag[TAG_ZONE_0], "sector_start while a load is kept");
    check_llr_at(later_edge, zone_tag[TAG_ZONE_2], "sector_start after two kept loads");
    apb_expect(ADDR_STATUS, status_value(LOADED | SWAPPED, TAG_ZONE_2, TAG_ZONE_2), "STATUS after two kept loads");

    // A second request around the edge at which the kept one issues; the later zone ends up loaded
    for (int late = 8; late <= 12; late++) begin
      load_swap_check(TAG_ZONE_0, 3, "swap before a late second load");
      drive_cycle(1, 1, 0, 0, first_edge);
      drive_pairs(1);
      drive_cycle(1, 0, 1, TAG_ZONE_1, edge_number);
      drive_pairs(late - 3);
      drive_cycle(1, 0, 1, TAG_ZONE_2, edge_number);
      drive_pairs(first_edge + 16 - edge_number - 1);
      drive_cycle(1, 1, 0, 0, later_edge);
      drive_pairs(2);
      drive_idle(1);
      wait_flight_empty();
      check_llr_at(later_edge, zone_tag[TAG_ZONE_2], $sformatf("second load %0d edges after the launch", late));
    end
  endtask

  // zone_load held high for 1,000 cycles during zone writes; sector_start on every pair
  task automatic apb_held_strobes();
    int sector_edge;
    int new_tag;
    int hold_start;
    apb_result_t result;
    logic [31:0] status;
    new_tag = fresh_tag(zone_tag[TAG_ZONE_2], zone_tag[TAG_ZONE_1]);

    @(negedge clk);
    zone_load  = 1'b1;
    zone_id    = 6'(TAG_ZONE_1);
    hold_start = clk_count;
    wait_clk(20);
    set_tag(TAG_ZONE_2, new_tag);
    zone_expect(TAG_ZONE_2, 2, 2, "zone write under a held zone_load");
    zone_write(TAG_ZONE_2, 0, 5, random_word());
    zone_expect(TAG_ZONE_2, 0, 5, "zone write under a held zone_load");
    apb_read(ADDR_STATUS, status);
    if ((status & (LOAD_BUSY | 32'h0000_3F00)) !== status_value(LOAD_BUSY, TAG_ZONE_1, 0)) begin
      check_failed($sformatf("STATUS 0x%08x under a held zone_load, expected LOAD_BUSY and zone %0d",
                             status, TAG_ZONE_1));
    end
    if (clk_count >= hold_start + 1000) begin
      check_failed("bench: the accesses outlasted the held zone_load");
    end
    while (clk_count < hold_start + 1000) begin
      @(negedge clk);
    end
    zone_load = 1'b0;
    drive_idle(4);
    apb_expect(ADDR_STATUS, status_value(LOADED | SWAPPED, TAG_ZONE_1, TAG_ZONE_2), "STATUS after the held zone_load");
    load_swap_check(TAG_ZONE_2, 3, "zone written under a held zone_load");

    // Back-to-back tokens keep SWAP_BUSY up
    apb_post(apb_next_edge() + 2, 0, ADDR_STATUS, '0, CHECK_DATA,
             status_value(LOADED | SWAP_BUSY | SWAPPED, TAG_ZONE_2, TAG_ZONE_2), "STATUS under back-to-back swaps");
    repeat (400) begin
      drive_cycle(1, 1, 0, 0, sector_edge);
    end
    drive_idle(1);
    apb_collect(result);
    wait_flight_empty();
    check_llr_at(sector_edge, zone_tag[TAG_ZONE_2], "back-to-back swaps");
    apb_expect(ADDR_STATUS, status_value(LOADED | SWAPPED, TAG_ZONE_2, TAG_ZONE_2), "STATUS after back-to-back swaps");
  endtask

  // zone_load swept over clk edges around an APB zone write, which covers the port access and two
  // cycles either side of it. The load is of another zone, or of the written zone itself.
  task automatic apb_load_sweep();
    int setup_edge;
    int load_edge;
    int sector_edge;
    int old_tag;
    int new_tag;
    int seen;
    int outcome_old;
    int outcome_new;
    int load_zone;
    int span;
    apb_result_t result;
    write_tag_zone(WRITE_ZONE, fresh_tag(0, 0));
    write_tag_zone(LOAD_ZONE, fresh_tag(zone_tag[WRITE_ZONE], 0));
    outcome_old = 0;
    outcome_new = 0;

    // The request crosses in 2 to 3 clk cycles after pclk edge P0 or P1; access ends within B
    span = (2 * PCLK_PERIOD_PS) / clk_period_ps + 12;
    for (int same = 0; same < 2; same++) begin
      load_zone = same ? WRITE_ZONE : LOAD_ZONE;
      for (int offset = -3; offset <= span; offset++) begin
        old_tag    = zone_tag[WRITE_ZONE];
        new_tag    = fresh_tag(old_tag, zone_tag[LOAD_ZONE]);
        setup_edge = apb_next_edge() + 1;
        load_edge  = first_clk_edge_at(pclk_edge_ps(setup_edge)) + offset;
        apb_post(setup_edge, 1, zone_address(WRITE_ZONE, 2, 2), {16'(new_tag), 16'h0000}, CHECK_DONE, '0,
                 "zone write beside a zone_load");
        while (clk_count < load_edge - 1) begin
          @(negedge clk);
        end
        zone_load = 1'b1;
        zone_id   = 6'(load_zone);

        // The loaded zone, through a swap at the load time plus the longest hold-back by an
        // APB access, 2 + 2 edges after the zone_load
        drive_idle(3);
        drive_cycle(1, 1, 0, 0, sector_edge);
        drive_idle(1);
        apb_collect(result);
        zone_words[zone_slot(WRITE_ZONE, 2, 2)] = {16'(new_tag), 16'h0000};
        zone_tag[WRITE_ZONE] = new_tag;
        wait_flight_empty();
        if (!llr_at_edge.exists(sector_edge)) begin
          check_failed("no LLR after the swap beside a zone write");
          continue;
        end
        seen = int'($signed(llr_at_edge[sector_edge][5:0]));
        if (same) begin
          if (seen == old_tag) begin
            outcome_old++;
          end else if (seen == new_tag) begin
            outcome_new++;
          end else begin
            check_failed($sformatf("zone loaded during its own write gave tag %0d, old %0d, new %0d",
                                   seen, old_tag, new_tag));
          end
        end else begin
          check_llr_at(sector_edge, zone_tag[LOAD_ZONE], $sformatf("zone_load at offset %0d", offset));
        end

        // The written zone, over APB and through a load and swap
        zone_expect(WRITE_ZONE, 2, 2, "written word beside a zone_load");
        zone_expect(WRITE_ZONE, 2, 4, "neighbour of the written word");
        zone_expect(LOAD_ZONE, 2, 2, "word of the loaded zone");
        load_swap_check(WRITE_ZONE, 3, $sformatf("written zone, zone_load at offset %0d", offset));
      end
    end
    $display("zone loaded during its own write: %0d times the old word, %0d times the new", outcome_old, outcome_new);
  endtask

  task automatic test_apb();
    expect_reset_registers("reset values");
    apb_registers();
    apb_errors();
    apb_zone_memory();
    apb_commit_status();
    apb_commit_timing();
    apb_kept_loads();
    apb_held_strobes();
    apb_load_sweep();
    $display("FIGURE apb_cycles_max %0d", apb_cycles_max);

    reset_both_quiet();
    run_case("mixed_commit");
  endtask

  // ==========================================================================
  // Run: reset_main
  // ==========================================================================

  // A time inside the setup phase (0), the first access cycle (1) or the second access cycle (2)
  // of a transfer whose setup phase is sampled at pclk edge setup_edge
  function automatic longint phase_time(int setup_edge, int phase);
    case (phase)
      0: return pclk_edge_ps(setup_edge) - PCLK_PERIOD_PS / 2 + 100 + random_below(PCLK_PERIOD_PS / 2 - 200);
      1: return pclk_edge_ps(setup_edge) + 100 + random_below(PCLK_PERIOD_PS - 200);
      default: return pclk_edge_ps(setup_edge + 1) + 100 + random_below(PCLK_PERIOD_PS - 200);
    endcase
  endfunction

  // rst_n at its minimum length with an APB transfer in flight; the fall is placed in the transfer's
  // setup phase (0), first access cycle (1) or a later waiting cycle (2)
  task automatic main_reset_in_phase(int phase, int kind, string what);
    int setup_edge;
    longint fall_ps;
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] old_word;
    apb_result_t result;
    setup_edge = apb_next_edge() + 1;
    fall_ps    = phase_time(setup_edge, phase);
    case (kind)
      0: begin
        address = ADDR_OFFSET0 + 14'd8;
        data    = 32'(1 + random_below(1024));
      end
      1: begin
        address = ADDR_ID;
        data    = '0;
      end
      default: begin
        address  = zone_address(TAG_ZONE_2, 2, 6);
        data     = random_word();
        old_word = zone_words[zone_slot(TAG_ZONE_2, 2, 6)];
      end
    endcase

    apb_post(setup_edge, kind != 1, address, data, CHECK_NONE, '0, "");
    schedule_main_reset(fall_ps, TAG_ZONE_0);
    apb_collect(result);
    wait_resets();
    judge_cut_transfer(result, what);
    if (kind == 1 && !result.error && result.data !== ID_VALUE) begin
      check_failed($sformatf("%s: ID read beside the reset gave 0x%08x", what, result.data));
    end
    check_after_main_reset(TAG_ZONE_0, what);
    if (kind == 2) begin
      check_word_old_or_new(TAG_ZONE_2, 2, 6, old_word, data, result, what);
    end
  endtask

  // The transfer must end with pslverr when the reset took effect at least 4 pclk periods before
  // its end: 3 for the synchronizer and one for the slave (design specification, section 6.3)
  function automatic void judge_cut_transfer(apb_result_t result, string what);
    if (result.cut) begin
      check_failed($sformatf("%s: the transfer did not end", what));
    end else if (!result.error && rst_effect_ps > result.setup_ps - 1000
                 && rst_effect_ps + 4 * PCLK_PERIOD_PS <= result.end_ps) begin
      check_failed($sformatf("%s: the transfer ended without apb_pslverr %0.1f ns after rst_n took effect",
                             what, (result.end_ps - rst_effect_ps) / 1000.0));
    end
  endfunction

  task automatic check_word_old_or_new(int zone, int macro, int word, logic [31:0] old_word, logic [31:0] new_word,
                                       apb_result_t result, string what);
    logic [31:0] data;
    apb_read(zone_address(zone, macro, word), data);
    if (data !== old_word && data !== new_word) begin
      check_failed($sformatf("%s: word reads 0x%08x, neither old 0x%08x nor new 0x%08x", what, data, old_word, new_word));
    end else if (!result.cut && !result.error && data !== new_word) begin
      check_failed($sformatf("%s: the write ended without error but the word kept 0x%08x", what, data));
    end
    zone_words[zone_slot(zone, macro, word)] = data;
  endtask

  // Second review case 2: rst_n taking effect in each clk cycle of an APB zone write
  task automatic main_reset_each_cycle();
    apb_result_t result;
    apb_result_t reference;
    int cycles;
    int setup_edge;
    int fall_edge;
    int ended_error;
    int kept_old;
    int took_new;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] neighbour;
    string what;
    string outcomes;

    zone_write(WRITE_ZONE, 1, 3, random_word());
    zone_write(WRITE_ZONE, 1, 4, random_word());
    apb_access(1, zone_address(WRITE_ZONE, 1, 3), random_word(), reference);
    zone_words[zone_slot(WRITE_ZONE, 1, 3)] = 'x;
    apb_read(zone_address(WRITE_ZONE, 1, 3), old_word);
    zone_words[zone_slot(WRITE_ZONE, 1, 3)] = old_word;
    cycles = int'((reference.end_ps - reference.setup_ps) / clk_period_ps) + 4;
    ended_error = 0;
    outcomes    = "";
    kept_old    = 0;
    took_new    = 0;

    for (int cycle = -3; cycle <= cycles; cycle++) begin
      what       = $sformatf("rst_n %0d clk cycles into a zone write", cycle);
      old_word   = zone_words[zone_slot(WRITE_ZONE, 1, 3)];
      new_word   = random_word();
      neighbour  = zone_words[zone_slot(WRITE_ZONE, 1, 4)];
      setup_edge = apb_next_edge() + 1;
      fall_edge  = first_clk_edge_at(pclk_edge_ps(setup_edge)) + cycle;
      apb_post(setup_edge, 1, zone_address(WRITE_ZONE, 1, 3), new_word, CHECK_NONE, '0, "");
      schedule_main_reset(clk_edge_ps(fall_edge) + clk_period_ps / 2, -1);
      apb_collect(result);
      wait_resets();
      judge_cut_transfer(result, what);
      if (result.error) begin
        ended_error++;
      end
      check_word_old_or_new(WRITE_ZONE, 1, 3, old_word, new_word, result, what);
      if (zone_words[zone_slot(WRITE_ZONE, 1, 3)] === new_word) begin
        took_new++;
        outcomes = {outcomes, result.error ? "e" : "n"};
      end else begin
        kept_old++;
        outcomes = {outcomes, result.error ? "E" : "o"};
      end
      apb_expect(zone_address(WRITE_ZONE, 1, 4), neighbour, {what, ", neighbouring word"});
    end
    $display("rst_n across a zone write: %0d resets, %0d transfers ended with pslverr, word old %0d, new %0d",
             cycles + 4, ended_error, kept_old, took_new);
    $display("outcome by cycle from -3 (E old with pslverr, e new with pslverr, n new, o old): %s", outcomes);
  endtask

  // rst_n low for two clk edges, shorter than its minimum length, in each clk cycle of an OFFSET2
  // write. Outside the minimum length the specification promises only that a request left high
  // across the reset is not performed by the new state (design specification, section 6.2), so
  // OFFSET2 must read 0 afterwards once the clk side can have seen the request. It rises by pclk
  // edge P1 and is shown by the third clk edge after it, so this holds when the first edge that
  // sees rst_n low is at or after the first clk edge after P1. Before that the write may also be
  // performed as a new transfer. A transfer still waiting 12 pclk cycles after its setup edge is
  // ended by presetn at its minimum length.
  task automatic main_reset_short();
    int setup_edge;
    int fall_edge;
    int seen_edge;
    int allowed;
    int judged;
    int hung;
    int performed;
    logic [31:0] data;
    logic [31:0] value;
    string what;
    string outcomes;
    apb_result_t result;

    stop_traffic();
    judged    = 0;
    hung      = 0;
    performed = 0;
    outcomes  = "";
    for (int cycle = 0; cycle <= 36; cycle++) begin
      what       = $sformatf("short rst_n %0d clk edges after the setup edge of an OFFSET2 write", cycle + 1);
      data       = 32'(1 + random_below(1024));
      setup_edge = apb_next_edge() + 1;
      fall_edge  = first_clk_edge_at(pclk_edge_ps(setup_edge) + 1) + cycle;
      seen_edge  = first_clk_edge_at(pclk_edge_ps(setup_edge + 1) + 1);
      apb_post(setup_edge, 1, ADDR_OFFSET0 + 14'd8, data, CHECK_NONE, '0, "");

      // Seen low at fall_edge and the edge after it
      while (clk_count < fall_edge - 1) begin
        @(negedge clk);
      end
      wait_clear();
      rst_n = 1'b0;
      while (clk_count < fall_edge + 1) begin
        @(negedge clk);
      end
      wait_clear();
      rst_n       = 1'b1;
      rst_rise_ps = now_ps();
      allowed     = first_pclk_edge_at(rst_rise_ps + 3 * PCLK_PERIOD_PS + 3 * clk_period_ps);
      if (allowed > apb_allowed_edge) begin
        apb_allowed_edge = allowed;
      end

      while (requests_served != requests_posted && pclk_count < setup_edge + 12) begin
        @(negedge pclk);
      end
      if (requests_served != requests_posted) begin
        hung++;
        pulse_apb_reset(APB_RESET_NS);
      end
      apb_collect(result);

      apb_read(ADDR_OFFSET0 + 14'd8, value);
      if (value === data) begin
        performed++;
      end
      if (fall_edge >= seen_edge) begin
        judged++;
        if (value !== 32'd0) begin
          check_failed($sformatf("%s: OFFSET2 reads %0d after the reset, the write was performed by the new state",
                                 what, value));
        end
      end else if (value !== 32'd0 && value !== data) begin
        check_failed($sformatf("%s: OFFSET2 reads %0d, neither 0 nor the written %0d", what, value, data));
      end
      outcomes = {outcomes, result.cut ? "c" : result.error ? "e" : value === data ? "n" : "o"};
      foreach (staged_offset[r]) begin
        staged_offset[r] = '0;
      end
      staged_offset[2] = value[10:0];
    end
    $display("short rst_n across an OFFSET2 write: %0d pulses, %0d judged, %0d ended by presetn, %0d written",
             37, judged, hung, performed);
    $display("outcome by clk edge from 1 (c ended by presetn, e pslverr, n written, o reset value): %s", outcomes);
  endtask

  task automatic test_reset_main();
    int during_edge;
    apb_result_t result;

    // Alone, mid-traffic, from a random state; a read that starts while rst_n is in effect
    build_random_state(600);
    wait_clear();
    schedule_main_reset(now_ps(), TAG_ZONE_1);
    while (rst_low_run < 2) begin
      @(negedge clk);
    end
    during_edge = pclk_count + (pclk ? 1 : 2);
    apb_transfer_at(during_edge, 0, ADDR_ID, '0, result);
    if (result.cut || !result.error) begin
      check_failed("a read of ID that started while rst_n was in effect did not end with apb_pslverr");
    end
    wait_resets();
    check_after_main_reset(TAG_ZONE_1, "rst_n alone in traffic");

    // In each phase of a transfer, for a register write, a read and a zone write
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 3; phase++) begin
        traffic_on = 1;
        wait_clk(100 + random_below(100));
        main_reset_in_phase(phase, kind, $sformatf("rst_n in phase %0d of transfer kind %0d", phase, kind));
      end
    end

    main_reset_each_cycle();
    main_reset_short();

    // From a random state, in traffic with a transfer in flight, then the reset_base case
    build_random_state(800);
    main_reset_in_phase(random_below(3), 2, "rst_n before reset_base");
    reset_quiet_main();
    run_case("reset_base");
  endtask

  task automatic reset_quiet_main();
    stop_traffic();
    build_random_state(300);
    traffic_on = 1;
    wait_clk(random_below(50));
    pulse_main_reset(main_reset_ns);
    traffic_on = 0;
    wait_main_accept();
    clear_main_inputs();
  endtask

  // ==========================================================================
  // Run: reset_apb
  // ==========================================================================

  // presetn at its minimum length, alone or cutting a transfer in a phase; the access in the first
  // pclk cycle allowed afterwards must get its own response
  task automatic apb_reset_event(int phase, int kind, int test_zone, string what);
    int setup_edge;
    longint fall_ps;
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [13:0] next_address;
    logic [31:0] next_expected;
    apb_result_t result;
    apb_result_t next;

    setup_edge = apb_next_edge() + 1;
    fall_ps    = phase_time(setup_edge, phase);
    old_word = '0;
    case (kind)
      0: begin
        address       = ADDR_OFFSET0 + 14'd8;
        data          = 32'(random_below(1025));
        next_address  = zone_address(test_zone, 0, 1);
        next_expected = zone_words[zone_slot(test_zone, 0, 1)];
      end
      1: begin
        address       = ADDR_ID;
        data          = random_word();
        next_address  = ADDR_OFFSET0;
        next_expected = 32'(staged_offset[0]);
      end
      2: begin
        address       = zone_address(test_zone, 0, 2);
        data          = '0;
        next_address  = ADDR_OFFSET0 + 14'd4;
        next_expected = 32'(staged_offset[1]);
      end
      default: begin
        address       = zone_address(test_zone, 0, 3);
        data          = random_word();
        old_word      = zone_words[zone_slot(test_zone, 0, 3)];
        next_address  = ADDR_ID;
        next_expected = ID_VALUE;
      end
    endcase

    if (kind < 0) begin
      wait_pclk(random_below(3));
      pulse_apb_reset(APB_RESET_NS);
    end else begin
      apb_post(setup_edge, kind != 2, address, data, CHECK_NONE, '0, "");
      schedule_apb_reset(fall_ps);
      apb_collect(result);
      wait_resets();
    end

    apb_transfer_at(apb_allowed_edge, 0, next_address, '0, next);
    check_bound(next, next_address);
    if (next.cut || next.error || next.data !== next_expected) begin
      check_failed($sformatf("%s: first access after presetn read 0x%08x (pslverr %0d) from 0x%04x, expected 0x%08x",
                             what, next.data, next.error, next_address, next_expected));
    end

    // What the cut transfer left
    case (kind)
      0: begin
        apb_read(ADDR_OFFSET0 + 14'd8, data);
        if (data[10:0] !== staged_offset[2] && !(result.cut || result.error) ) begin
          check_failed($sformatf("%s: completed OFFSET2 write not kept", what));
        end
        staged_offset[2] = data[10:0];
      end
      1: begin
        if (!result.cut && !result.error) begin
          check_failed($sformatf("%s: write to ID completed without apb_pslverr", what));
        end
      end
      2: begin
        if (!result.cut && (result.error || result.data !== zone_words[zone_slot(test_zone, 0, 2)])) begin
          check_failed($sformatf("%s: completed zone read gave 0x%08x", what, result.data));
        end
      end
      3: begin
        check_word_old_or_new(test_zone, 0, 3, old_word, data, result, what);
      end
      default: ;
    endcase
    apb_expect(ADDR_OFFSET0, 32'(staged_offset[0]), {what, ", OFFSET0 kept through presetn"});
  endtask

  // R5: presetn during a zone write held back by zone loads, then a write in the first allowed cycle
  task automatic apb_reset_stalled_write(int phase, string what);
    int setup_edge;
    longint fall_ps;
    logic [31:0] first_word;
    logic [31:0] second_word;
    apb_result_t result;
    apb_result_t next;

    first_word  = random_word();
    second_word = random_word();
    setup_edge  = apb_next_edge() + 1;
    fall_ps    = phase_time(setup_edge, phase);
    @(negedge clk);
    zone_load = 1'b1;
    zone_id   = 6'(LOAD_ZONE);
    apb_post(setup_edge, 1, zone_address(WRITE_ZONE, 0, 6), first_word, CHECK_NONE, '0, "");
    schedule_apb_reset(fall_ps);
    apb_collect(result);
    wait_resets();
    apb_transfer_at(apb_allowed_edge, 1, zone_address(WRITE_ZONE, 0, 7), second_word, next);
    check_bound(next, zone_address(WRITE_ZONE, 0, 7));
    if (next.cut || next.error) begin
      check_failed($sformatf("%s: the write in the first allowed cycle failed", what));
    end
    @(negedge clk);
    zone_load = 1'b0;
    zone_words[zone_slot(WRITE_ZONE, 0, 7)] = second_word;
    zone_expect(WRITE_ZONE, 0, 7, {what, ", write after presetn"});
    if (phase == 0) begin
      check_word_old_or_new(WRITE_ZONE, 0, 6, zone_words[zone_slot(WRITE_ZONE, 0, 6)], first_word, result, what);
    end else begin
      zone_words[zone_slot(WRITE_ZONE, 0, 6)] = first_word;
      zone_expect(WRITE_ZONE, 0, 6, {what, ", stalled write cut by presetn"});
    end
  endtask

  task automatic test_reset_apb();
    int test_zone;

    // presetn events while the workload's LLR stream runs; its in-stream reads are left out
    test_zone = TEST_ZONE;
    for (int word = 0; word < 4; word++) begin
      zone_write(test_zone, 0, word, random_word());
    end
    start_case("workload", 0);
    wait (stream_started);
    if (zone_used[test_zone]) begin
      check_failed("bench: the workload case writes the presetn test zone");
    end
    wait_pclk(5);
    apb_reset_event(0, -1, test_zone, "presetn alone");
    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < 3; phase++) begin
        wait_pclk(2 + random_below(4));
        apb_reset_event(phase, kind, test_zone, $sformatf("presetn in phase %0d of transfer kind %0d", phase, kind));
      end
    end
    apb_reset_event(0, -1, test_zone, "presetn alone");
    if (stream_done) begin
      check_failed("the presetn events outlasted the workload stream");
    end
    wait_case();
    if (window_breaks != 0) begin
      check_failed($sformatf("llr_valid dropped %0d times while presetn was pulsed", window_breaks));
    end

    // R5 with a held zone_load
    write_tag_zone(WRITE_ZONE, fresh_tag(0, 0));
    write_tag_zone(LOAD_ZONE, fresh_tag(zone_tag[WRITE_ZONE], 0));
    for (int phase = 0; phase < 3; phase++) begin
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        apb_reset_stalled_write(phase, $sformatf("presetn in phase %0d of a stalled zone write", phase));
      end
    end
    load_swap_check(WRITE_ZONE, 3, "zone written around presetn");
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  task automatic both_resets_in_traffic(longint stagger_ps, string what);
    int setup_edge;
    longint fall_ps;
    logic [31:0] old_word;
    logic [31:0] new_word;
    apb_result_t result;

    traffic_on = 1;
    wait_clk(100 + random_below(200));
    old_word   = zone_words[zone_slot(TAG_ZONE_2, 2, 5)];
    new_word   = random_word();
    setup_edge = apb_next_edge() + 1;
    fall_ps    = pclk_edge_ps(setup_edge) + random_below(2 * PCLK_PERIOD_PS);
    apb_post(setup_edge, 1, zone_address(TAG_ZONE_2, 2, 5), new_word, CHECK_NONE, '0, "");
    schedule_main_reset(fall_ps + (stagger_ps > 0 ? stagger_ps : 0), TAG_ZONE_0);
    schedule_apb_reset(fall_ps + (stagger_ps < 0 ? -stagger_ps : 0));
    apb_collect(result);
    wait_resets();
    check_after_main_reset(TAG_ZONE_0, what);
    check_word_old_or_new(TAG_ZONE_2, 2, 5, old_word, new_word, result, what);
  endtask

  task automatic test_reset_both();
    build_random_state(600);
    both_resets_in_traffic(0, "both resets together");
    build_random_state(400);
    both_resets_in_traffic(longint'(5000 + random_below(30000)), "presetn first, rst_n during it");
    build_random_state(400);
    both_resets_in_traffic(-longint'(5000 + random_below(30000)), "rst_n first, presetn during it");
    build_random_state(800);
    both_resets_in_traffic(0, "both resets together before reset_base");
    stop_traffic();
    build_random_state(300);
    traffic_on = 1;
    wait_clk(random_below(50));
    wait_clear();
    schedule_main_reset(now_ps(), -1);
    schedule_apb_reset(now_ps());
    wait_resets();
    wait_main_accept();
    run_case("reset_base");
  endtask

  // ==========================================================================
  // Run: reset_release
  // ==========================================================================

  // Both resets pulsed together and presetn released first. A write is set up at the first
  // (edge_offset 0) or second (1) edge allowed after presetn, and rst_n rises half a clk period
  // after the rise_edge-th clk edge that follows the setup edge. The write is to OFFSET0 (kind 0)
  // or to a zone word (1).
  task automatic write_in_reset_release(int edge_offset, int rise_edge, int kind, string what);
    int setup_edge;
    int clk_after_setup;
    longint fall_ps;
    longint rise_ps;
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] kept;
    bit took_effect;
    bit late;
    bit early;
    string judged;
    apb_result_t result;

    old_word = '0;
    if (kind == 0) begin
      address = ADDR_OFFSET0;
      data    = 32'(1 + random_below(1024));
    end else begin
      address  = zone_address(TEST_ZONE, 1, 4);
      data     = random_word();
      old_word = zone_words[zone_slot(TEST_ZONE, 1, 4)];
    end

    // Both resets together, presetn released after its minimum length
    wait_clear();
    rst_n   = 1'b0;
    presetn = 1'b0;
    fall_ps = now_ps();
    #(APB_RESET_NS);
    wait_clear();
    presetn         = 1'b1;
    presetn_rise_ps = now_ps();
    setup_edge      = first_pclk_edge_at(presetn_rise_ps) + 2 + edge_offset;
    apb_post(setup_edge, 1, address, data, CHECK_NONE, '0, "");

    // rst_n released around the setup edge
    clk_after_setup = first_clk_edge_at(pclk_edge_ps(setup_edge) + 1);
    rise_ps         = clk_edge_ps(clk_after_setup + rise_edge - 1) + clk_period_ps / 2;
    wait_until_ps(rise_ps);
    wait_clear();
    rst_n            = 1'b1;
    rst_rise_ps      = now_ps();
    apb_allowed_edge = first_pclk_edge_at(rst_rise_ps + 3 * PCLK_PERIOD_PS + 3 * clk_period_ps);
    if (rst_rise_ps - fall_ps < longint'(main_reset_ns * 1000.0)) begin
      check_failed($sformatf("bench: %s: rst_n low for only %0d ps", what, rst_rise_ps - fall_ps));
    end
    apb_collect(result);
    foreach (staged_offset[r]) begin
      staged_offset[r] = '0;
    end

    // Late: rst_n still low at the first clk edge after the setup edge. Early: rst_n high 4 clk
    // periods before the first allowed edge. Between the two either outcome is allowed
    // (interface, section 5.1).
    late  = rise_edge >= 1;
    early = rst_rise_ps <= pclk_edge_ps(setup_edge - edge_offset) - 4 * clk_period_ps;
    check_bound(result, address);
    if (result.cut) begin
      check_failed($sformatf("%s: the write did not end", what));
    end else if (late && (!result.error || result.end_edge != setup_edge + 3 - edge_offset)) begin
      check_failed($sformatf("%s: the write ended %0d pclk edges after its setup edge with pslverr %0d, %s %0d",
                             what, result.end_edge - setup_edge, result.error, "expected apb_pslverr after",
                             3 - edge_offset));
    end else if (early && result.error) begin
      check_failed($sformatf("%s: the write ended with apb_pslverr after rst_n had ended", what));
    end

    // What the write left
    if (kind == 0) begin
      apb_read(ADDR_OFFSET0, kept);
      took_effect = kept === data;
      if (kept !== '0 && kept !== data) begin
        check_failed($sformatf("%s: OFFSET0 reads 0x%08x, neither 0 nor the written 0x%08x", what, kept, data));
      end
      staged_offset[0] = kept[10:0];
    end else begin
      apb_read(address, kept);
      took_effect = kept === data;
      if (kept !== old_word && kept !== data) begin
        check_failed($sformatf("%s: the zone word reads 0x%08x, neither old 0x%08x nor new 0x%08x",
                               what, kept, old_word, data));
      end
      zone_words[zone_slot(TEST_ZONE, 1, 4)] = kept;
    end
    if (late && took_effect) begin
      check_failed($sformatf("%s: the write that ended with apb_pslverr took effect", what));
    end
    if (!result.cut && !result.error && !took_effect) begin
      check_failed($sformatf("%s: the write ended without error but took no effect", what));
    end
    judged = late ? ", judged late" : "";
    if (early) begin
      judged = ", judged early";
    end
    $display("%s: ended %0d pclk edges after its setup edge, pslverr %0d, effect %0d%s",
             what, result.end_edge - setup_edge, result.error, took_effect, judged);
  endtask

  task automatic test_reset_release();
    for (int word = 0; word < 8; word++) begin
      zone_write(TEST_ZONE, 1, word, random_word());
    end
    build_random_state(300);
    stop_traffic();

    // Setup at the first allowed edge, rst_n rising from 6 clk edges before it to the end of the write
    for (int rise_edge = -6; rise_edge <= 24; rise_edge++) begin
      write_in_reset_release(0, rise_edge, rise_edge & 1,
                             $sformatf("setup at the first edge after presetn, rst_n after clk edge %0d", rise_edge));
    end

    // Setup at the second allowed edge, rst_n rising from before the first one
    for (int rise_edge = -17; rise_edge <= 12; rise_edge++) begin
      write_in_reset_release(1, rise_edge, rise_edge & 1,
                             $sformatf("setup at the second edge after presetn, rst_n after clk edge %0d", rise_edge));
    end

    expect_reset_registers("registers after the release sweep");
    load_swap_check(TAG_ZONE_1, 3, "swap after the release sweep");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string  test_name;
  int     seed;
  real    watchdog_us;

  initial begin : watchdog
    watchdog_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    check_failed($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    finish_bench();
  end

  // Each run is a process of its own, which keeps the generated code in pieces that build in parallel
  int run_number;

  initial begin : workload_run
    wait (run_number == 1);
    test_workload();
    run_number = 0;
  end

  initial begin : gaps_run
    wait (run_number == 2);
    test_gaps();
    run_number = 0;
  end

  initial begin : offsets_run
    wait (run_number == 3);
    test_offsets();
    run_number = 0;
  end

  initial begin : zone_sweep_run
    wait (run_number == 4);
    test_zone_sweep();
    run_number = 0;
  end

  initial begin : apb_run
    wait (run_number == 5);
    test_apb();
    run_number = 0;
  end

  initial begin : reset_main_run
    wait (run_number == 6);
    test_reset_main();
    run_number = 0;
  end

  initial begin : reset_apb_run
    wait (run_number == 7);
    test_reset_apb();
    run_number = 0;
  end

  initial begin : reset_both_run
    wait (run_number == 8);
    test_reset_both();
    run_number = 0;
  end

  initial begin : reset_release_run
    wait (run_number == 9);
    test_reset_release();
    run_number = 0;
  end

  initial begin : main
    run_number    = -1;
    rst_n         = 1'b0;
    presetn       = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'd0;
    clear_main_inputs();
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    traffic_on    = 0;
    score_on      = 0;
    foreach (zone_known[i]) begin
      zone_known[i] = 0;
    end
    foreach (zone_tag[i]) begin
      zone_tag[i] = 0;
    end
    foreach (staged_offset[i]) begin
      staged_offset[i] = '0;
    end

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_random    = 32'h9E37_79B9 ^ 32'(seed * 7919);
    traffic_random = 32'h85EB_CA6B ^ 32'(seed * 104729);
    if (main_random == 0) main_random = 1;
    if (traffic_random == 0) traffic_random = 1;
    #(0.1);
    main_reset_ns = 4.0 * PCLK_PERIOD_PS / 1000.0 + 4.0 * clk_period_ps / 1000.0;
    apb_bound     = (clk_period_ps <= 898) ? 6 : 4 + (12 * clk_period_ps + PCLK_PERIOD_PS - 1) / PCLK_PERIOD_PS;
    apb_bound_on  = 1;
    $display("run %s, seed %0d, clk %0d ps, pclk %0d ps, rst_n %0.3f ns, presetn %0.1f ns",
             test_name, seed, clk_period_ps, PCLK_PERIOD_PS, main_reset_ns, APB_RESET_NS);

    // Power-up: both resets held for 100 ns
    #(100.0);
    wait_clear();
    rst_n   = 1'b1;
    presetn = 1'b1;
    rst_rise_ps = now_ps();
    presetn_rise_ps = now_ps();
    apb_allowed_edge = first_pclk_edge_at(rst_rise_ps + 3 * PCLK_PERIOD_PS + 3 * clk_period_ps);
    wait_main_accept();
    if (!main_checks_on || !apb_checks_on) begin
      check_failed("bench: the power-up reset was not seen");
    end

    case (test_name)
      "workload":      run_number = 1;
      "gaps":          run_number = 2;
      "offsets":       run_number = 3;
      "zone_sweep":    run_number = 4;
      "apb":           run_number = 5;
      "reset_main":    run_number = 6;
      "reset_apb":     run_number = 7;
      "reset_both":    run_number = 8;
      "reset_release": run_number = 9;
      default: begin
        check_failed($sformatf("unknown run +test=%s", test_name));
        run_number = 0;
      end
    endcase
    wait (run_number == 0);

    wait_clk(LATE_LIMIT + 4);
    if (flight_edge.size() != 0) begin
      check_failed($sformatf("%0d valid pairs never came out", flight_edge.size()));
    end
    $display("run %s done at %0.1f ns, %0d clk cycles", test_name, $realtime, clk_count);
    finish_bench();
  end

endmodule
