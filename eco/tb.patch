diff -ru a/tb/weever_ddc_tb.sv b/tb/weever_ddc_tb.sv
--- a/tb/weever_ddc_tb.sv
+++ b/tb/weever_ddc_tb.sv
@@ -82,7 +82,8 @@
   localparam logic [11:0] DROP_COUNT    = 12'h028;
   localparam logic [11:0] SECONDS       = 12'h02C;
   localparam logic [11:0] CYCLES        = 12'h030;
-  localparam logic [31:0] ID_VALUE      = 32'h5744_4301;
+  localparam logic [11:0] PPS_PERIOD    = 12'h034;
+  localparam logic [31:0] ID_VALUE      = 32'h5744_4302;
   localparam logic [63:0] ABORT_WORD    = 64'hA5E1_0000_0000_0000;
   localparam int          RING_WORDS    = 2048;
 
@@ -725,17 +726,220 @@
     adc_mem[k] = 96'(24'hC18);
   endtask
 
+  // Puts the hclk edges back 6.3 ns after the smp_clk edges, where they start, with hclk at exactly
+  // twice the smp_clk period. The negedge already scheduled is kept, and the half period after it
+  // is stretched to reach the next aligned time.
+  task automatic align_hclk();
+    realtime falling;
+    realtime target;
+    @(posedge hclk);
+    falling = $realtime + hclk_period / 2.0;
+    target = smp_period / 2.0 + 6.3;
+    target += smp_period * $ceil((falling + 2.0 - target) / smp_period);
+    hclk_period = 2.0 * (target - falling);
+    @(negedge hclk);
+    #0.5;
+    hclk_period = 2.0 * smp_period;
+    @(posedge hclk);
+  endtask
+
+  task automatic read_at(int edges, logic [11:0] addr, output logic [31:0] data);
+    bit error;
+    repeat (edges) @(posedge hclk);
+    #2.0;
+    ahb_address(1'b0, addr, 3'd2, 2'b10);
+    ahb_start_cycle = smp_cycle;
+    if (ahb_start_cycle != hclk_edge_cycle + 2 * edges)
+      fail($sformatf("address phase in cycle %0d, planned for %0d", ahb_start_cycle, hclk_edge_cycle + 2 * edges));
+    @(posedge hclk);
+    ahb_data('0, data, error);
+    if (error)
+      fail($sformatf("read of %03h: ERROR", addr));
+  endtask
+
+  // The pin rises 3 ns after the rising edge that begins the given cycle, so every edge is detected
+  // the same number of cycles after its pin cycle.
+  task automatic pps_rise_at(int cycle, realtime high_ns = 200.0);
+    if (cycle <= smp_cycle)
+      fail($sformatf("pps planned for cycle %0d, already at %0d", cycle, smp_cycle));
+    fork
+      begin
+        while (smp_cycle < cycle) begin
+          @(posedge smp_clk);
+          #1.0;
+        end
+        #2.0;
+        pps = 1'b1;
+        #(high_ns);
+        pps = 1'b0;
+      end
+    join_none
+  endtask
+
   // TESTS
   `include "weever_ddc_tb_tests.svh"
 
+  // TEST PROCESSES
+  // Each test runs in an initial block of its own, because Verilator inlines every task into its
+  // caller and one block calling all tests compiled as a single C++ function for about 20 minutes.
+  // The dispatcher hands a test over through test_request and waits for it to be cleared, all in one
+  // time step. Every process waits on @(test_request), since a wait() condition for each test kept
+  // waking the idle processes in Verilator and slowed the runs by about 40%.
+  typedef enum {
+    TEST_NONE, TEST_WORKLOAD, TEST_REGS, TEST_EVENTS, TEST_RELOAD, TEST_INCOMPRESSIBLE,
+    TEST_RESETS_ALONE, TEST_RESETS_ALL, TEST_SWEEP_BRIDGE, TEST_SWEEP_POINTER, TEST_PHASE,
+    TEST_SCAN_RESET, TEST_PPS_PERIOD, TEST_PPS_MEETING, TEST_PPS_RESETS, TEST_PPS_WRAP, TEST_BLANKING,
+    TEST_THRESHOLD, TEST_FULL_SCALE
+  } test_t;
+
+  test_t test_request = TEST_NONE;
+
+  initial forever begin
+    while (test_request != TEST_WORKLOAD)
+      @(test_request);
+    test_workload();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_REGS)
+      @(test_request);
+    test_regs();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_EVENTS)
+      @(test_request);
+    test_events();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_RELOAD)
+      @(test_request);
+    test_reload();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_INCOMPRESSIBLE)
+      @(test_request);
+    test_incompressible();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_RESETS_ALONE)
+      @(test_request);
+    test_resets_alone();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_RESETS_ALL)
+      @(test_request);
+    test_resets_all();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_SWEEP_BRIDGE)
+      @(test_request);
+    test_sweep_bridge();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_SWEEP_POINTER)
+      @(test_request);
+    test_sweep_pointer();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_PHASE)
+      @(test_request);
+    test_phase();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_SCAN_RESET)
+      @(test_request);
+    test_scan_reset();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_PPS_PERIOD)
+      @(test_request);
+    test_pps_period();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_PPS_MEETING)
+      @(test_request);
+    test_pps_meeting();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_PPS_RESETS)
+      @(test_request);
+    test_pps_resets();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_PPS_WRAP)
+      @(test_request);
+    test_pps_wrap();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_BLANKING)
+      @(test_request);
+    test_blanking();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_THRESHOLD)
+      @(test_request);
+    test_threshold();
+    test_request = TEST_NONE;
+  end
+
+  initial forever begin
+    while (test_request != TEST_FULL_SCALE)
+      @(test_request);
+    test_full_scale();
+    test_request = TEST_NONE;
+  end
+
+  // A run may chain tests, as in +test=regs,pps_period, each with its own watchdog share.
+  string tests [$];
+
   initial begin
     int limit_us;
+    int start;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", smp_period));
     void'($urandom(seed));
     $timeformat(-9, 1, " ns", 0);
-    limit_us = (test_name == "sweep_pointer") ? 4000 : 2000;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    limit_us = 0;
+    foreach (tests[i])
+      limit_us += (tests[i] == "sweep_pointer") ? 4000 : 2000;
     fork
       begin
         #(limit_us * 1000.0);
@@ -743,20 +947,32 @@
         finish_run();
       end
     join_none
-    case (test_name)
-      "workload":       test_workload();
-      "regs":           test_regs();
-      "events":         test_events();
-      "reload":         test_reload();
-      "incompressible": test_incompressible();
-      "resets_alone":   test_resets_alone();
-      "resets_all":     test_resets_all();
-      "sweep_bridge":   test_sweep_bridge();
-      "sweep_pointer":  test_sweep_pointer();
-      "phase":          test_phase();
-      "scan_reset":     test_scan_reset();
-      default:          fail($sformatf("no test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      case (test_name)
+        "workload":       test_request = TEST_WORKLOAD;
+        "regs":           test_request = TEST_REGS;
+        "events":         test_request = TEST_EVENTS;
+        "reload":         test_request = TEST_RELOAD;
+        "incompressible": test_request = TEST_INCOMPRESSIBLE;
+        "resets_alone":   test_request = TEST_RESETS_ALONE;
+        "resets_all":     test_request = TEST_RESETS_ALL;
+        "sweep_bridge":   test_request = TEST_SWEEP_BRIDGE;
+        "sweep_pointer":  test_request = TEST_SWEEP_POINTER;
+        "phase":          test_request = TEST_PHASE;
+        "scan_reset":     test_request = TEST_SCAN_RESET;
+        "pps_period":     test_request = TEST_PPS_PERIOD;
+        "pps_meeting":    test_request = TEST_PPS_MEETING;
+        "pps_resets":     test_request = TEST_PPS_RESETS;
+        "pps_wrap":       test_request = TEST_PPS_WRAP;
+        "blanking":       test_request = TEST_BLANKING;
+        "threshold":      test_request = TEST_THRESHOLD;
+        "full_scale":     test_request = TEST_FULL_SCALE;
+        default:          fail($sformatf("no test %s", test_name));
+      endcase
+      while (test_request != TEST_NONE)
+        @(test_request);
+    end
     finish_run();
   end
 
diff -ru a/tb/weever_ddc_tb_tests.svh b/tb/weever_ddc_tb_tests.svh
--- a/tb/weever_ddc_tb_tests.svh
+++ b/tb/weever_ddc_tb_tests.svh
@@ -1332,3 +1332,597 @@
     check_reg(ID, ID_VALUE, "ID after scan mode");
     check_reg(CHAN_CTRL, 32'd0, "after scan mode");
   endtask
+
+  // PPS PERIOD
+  // The bench keeps the pin cycle of the last counted edge since smp_rst_n and the PPS_PERIOD and
+  // STATUS bit 3 that the edges so far must have left.
+  int          pps_opened = -1;
+  int          pps_last_pin = 0;
+  logic [31:0] period_expected = '0;
+  bit          valid_expected = 1'b0;
+
+  task automatic pps_cleared();
+    pps_opened = -1;
+    period_expected = '0;
+    valid_expected = 1'b0;
+  endtask
+
+  task automatic pps_counted(int pin);
+    if (pps_opened >= 0) begin
+      period_expected = 32'(pin - pps_opened);
+      valid_expected = 1'b1;
+    end
+    pps_opened = pin;
+  endtask
+
+  // With capture off, STATUS holds bit 3 alone.
+  task automatic check_period(string what);
+    check_reg(PPS_PERIOD, period_expected, what);
+    check_reg(STATUS, 32'(valid_expected) << 3, what);
+  endtask
+
+  // One edge placed length cycles after the last pin rise, waited for and counted.
+  task automatic pps_second(int length, string what);
+    pps_last_pin = (length > 0) ? pps_last_pin + length : smp_cycle + 20;
+    pps_rise_at(pps_last_pin);
+    while (smp_cycle < pps_last_pin + 8)
+      @(posedge smp_clk);
+    pps_counted(pps_last_pin);
+    check_period(what);
+  endtask
+
+  task automatic pps_start();
+    adc_mode = 3;
+    rd_mode = 0;
+    start_all();
+    align_hclk();
+    trig_q.delete();
+    stamp_q.delete();
+    pps_cleared();
+  endtask
+
+  // ID, reset values, the first edge and seconds of several lengths, one of them over 2^16 cycles
+  task automatic test_pps_period();
+    int lengths [6];
+    lengths = '{1000, 1001, 2345, 65539, 617, 300};
+    pps_start();
+    check_reg(ID, ID_VALUE, "ID");
+    check_period("reset value");
+    write_ok(PPS_PERIOD, 32'hFFFF_FFFF);
+    write_ok(STATUS, 32'h0000_000F);
+    check_period("write to a read-only register at reset");
+
+    // The first counted edge opens a second and loads nothing
+    pps_second(0, "first edge after reset");
+    check_reg(SECONDS, 32'd1, "first edge after reset");
+
+    foreach (lengths[i]) begin
+      if (lengths[i] > 60000) begin
+        while (smp_cycle < pps_last_pin + lengths[i] - 100)
+          @(posedge smp_clk);
+        check_period("late in a second");
+      end
+      pps_second(lengths[i], $sformatf("second of %0d cycles", lengths[i]));
+      check_reg(SECONDS, 32'(i + 2), "edges counted");
+      if (i == 2) begin
+        write_ok(PPS_PERIOD, 32'hFFFF_FFFF);
+        write_ok(PPS_PERIOD, 32'd0);
+        write_ok(STATUS, 32'd0);
+        check_period("write to a read-only register");
+      end
+    end
+  endtask
+
+  // READS AND SECONDS WRITES IN THE CYCLE OF A LOAD
+  // A read placed with its address phase in cycle A reaches the smp_clk domain in cycle A + offset,
+  // and an edge whose pin rises in cycle P is detected in cycle P + delay. Both are fixed while
+  // hclk runs at twice the smp_clk period, so their difference is measured once from a CYCLES read,
+  // which returns R - e - 1 for a request in cycle R after an edge detected in cycle e.
+  int pps_skew = 0;
+
+  task automatic measure_pps_skew();
+    logic [31:0] data;
+    int skew [2];
+    for (int i = 0; i < 2; i++) begin
+      mark_hclk_edge();
+      read_at(3 + i, CYCLES, data);
+      skew[i] = int'(data) + 1 - (ahb_start_cycle - pps_last_pin);
+    end
+    if (skew[0] != skew[1])
+      fail($sformatf("bridge timing not fixed: read skew %0d then %0d", skew[0], skew[1]));
+    pps_skew = skew[0];
+    $display("a read placed in the pin cycle of an edge reaches smp_clk %0d cycles after its detection", pps_skew);
+  endtask
+
+  // The read reaches the smp_clk domain delta cycles after the detection of the new edge, so it
+  // returns the new value for delta >= 1 and the old one for delta <= 0.
+  task automatic read_against_load(logic [11:0] addr, int delta, int wait_before, output logic [31:0] data,
+                                   output logic [31:0] old_value, output logic [31:0] new_value);
+    int pin;
+    wait_cycles(wait_before);
+    mark_hclk_edge();
+    pin = hclk_edge_cycle + 2 * 12 + pps_skew - delta;
+    old_value = (addr == PPS_PERIOD) ? period_expected : 32'(valid_expected) << 3;
+    pps_rise_at(pin);
+    read_at(12, addr, data);
+    pps_last_pin = pin;
+    pps_counted(pin);
+    new_value = (addr == PPS_PERIOD) ? period_expected : 32'(valid_expected) << 3;
+    while (smp_cycle < pin + 8)
+      @(posedge smp_clk);
+  endtask
+
+  task automatic test_pps_meeting();
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] seconds_read;
+    logic [31:0] cycles_read;
+    logic [31:0] written;
+    int old_in_load;
+    int lost;
+    int lost_offset;
+    int outcome;
+    int previous_outcome;
+    int pin;
+    int counted_before;
+    pps_start();
+    pps_second(0, "first edge");
+    measure_pps_skew();
+
+    // PPS_PERIOD read from two cycles before the load to two after
+    old_in_load = 0;
+    for (int delta = -2; delta <= 2; delta++) begin
+      read_against_load(PPS_PERIOD, delta, 300 + 23 * (delta + 2), data, old_value, new_value);
+      if (old_value == new_value)
+        fail($sformatf("read %0d cycles after a load: old and new period both %0d", delta, new_value));
+      if (data !== ((delta >= 1) ? new_value : old_value))
+        fail($sformatf("PPS_PERIOD read %0d cycles after the load cycle: %0d, expected %0d (old %0d, new %0d)",
+                       delta, data, (delta >= 1) ? new_value : old_value, old_value, new_value));
+      if (delta == 0 && data === old_value)
+        old_in_load++;
+      check_period("after a read against a load");
+    end
+
+    // STATUS bit 3 read against the first load after smp_rst_n
+    for (int delta = -1; delta <= 1; delta++) begin
+      @(posedge hclk);
+      #2.0;
+      smp_rst_n = 1'b0;
+      repeat (3) @(posedge hclk);
+      #2.0;
+      smp_rst_n = 1'b1;
+      pps_cleared();
+      wait_bridge();
+      check_period("after smp_rst_n");
+      pps_second(0, "first edge after smp_rst_n");
+      read_against_load(STATUS, delta, 200, data, old_value, new_value);
+      if (data !== ((delta >= 1) ? new_value : old_value))
+        fail($sformatf("STATUS read %0d cycles after the first load: %08h, expected %08h", delta, data,
+                       (delta >= 1) ? new_value : old_value));
+      if (delta == 0 && data === old_value)
+        old_in_load++;
+      check_period("after a STATUS read against the first load");
+    end
+    if (old_in_load != 2)
+      fail($sformatf("%0d reads in the cycle of a load returned the old value, expected 2", old_in_load));
+
+    // SECONDS written in cycles around an edge. Exactly one trial meets the edge: SECONDS takes the
+    // written value, CYCLES runs on and the next counted edge loads both seconds together. Earlier
+    // edges are counted and overwritten, later ones counted and add one.
+    lost = 0;
+    lost_offset = 0;
+    previous_outcome = 0;
+    for (int offset = -3; offset <= 3; offset++) begin
+      written = 32'(1000 * (offset + 4));
+      wait_cycles(400);
+      mark_hclk_edge();
+      pin = hclk_edge_cycle + 2 * 12 + pps_skew + offset;
+      pps_rise_at(pin);
+      write_at(12, SECONDS, written);
+      while (smp_cycle < pin + 8)
+        @(posedge smp_clk);
+      read_reg(SECONDS, seconds_read);
+      read_reg(CYCLES, cycles_read);
+      counted_before = pps_opened;
+      if (int'(cycles_read) == ahb_start_cycle - pin + pps_skew - 1 && seconds_read == written) begin
+        outcome = 0;
+      end else if (int'(cycles_read) == ahb_start_cycle - counted_before + pps_skew - 1 && seconds_read == written) begin
+        outcome = 1;
+      end else if (int'(cycles_read) == ahb_start_cycle - pin + pps_skew - 1 && seconds_read == written + 1) begin
+        outcome = 2;
+      end else begin
+        fail($sformatf("SECONDS written with the pin %0d cycles from the read skew: SECONDS %0d, CYCLES %0d",
+                       offset, seconds_read, cycles_read));
+        outcome = previous_outcome;
+      end
+      if (outcome < previous_outcome)
+        fail($sformatf("SECONDS write against a pps edge: outcome %0d after %0d", outcome, previous_outcome));
+      previous_outcome = outcome;
+      if (outcome == 1) begin
+        lost++;
+        lost_offset = offset;
+        $display("pps edge lost to a SECONDS write with the pin %0d cycles from the read skew", offset);
+      end else begin
+        pps_counted(pin);
+      end
+      pps_last_pin = pin;
+      check_period((outcome == 1) ? "edge lost to a SECONDS write" : "edge beside a SECONDS write");
+    end
+    if (lost != 1 || lost_offset != 0 || previous_outcome != 2)
+      fail($sformatf("SECONDS write against a pps edge: %0d edges lost, the last with the pin %0d cycles from the read skew, last outcome %0d",
+                     lost, lost_offset, previous_outcome));
+
+    // A lost edge right after smp_rst_n opens nothing, and one after the first edge keeps bit 3 low
+    for (int trial = 0; trial < 2; trial++) begin
+      @(posedge hclk);
+      #2.0;
+      smp_rst_n = 1'b0;
+      repeat (3) @(posedge hclk);
+      #2.0;
+      smp_rst_n = 1'b1;
+      pps_cleared();
+      wait_bridge();
+      if (trial == 1)
+        pps_second(0, "first edge before a lost one");
+      wait_cycles(200);
+      mark_hclk_edge();
+      pin = hclk_edge_cycle + 2 * 12 + pps_skew + lost_offset;
+      pps_rise_at(pin);
+      write_at(12, SECONDS, 32'd77);
+      pps_last_pin = pin;
+      while (smp_cycle < pin + 8)
+        @(posedge smp_clk);
+      check_reg(SECONDS, 32'd77, "edge lost to a SECONDS write");
+      read_reg(CYCLES, data);
+      if ((trial == 1) ? int'(data) != ahb_start_cycle - pps_opened + pps_skew - 1 : int'(data) < 150)
+        fail($sformatf("CYCLES reads %0d after an edge lost to a SECONDS write", data));
+      check_period((trial == 0) ? "edge lost before any counted edge" : "edge lost after the first edge");
+      pps_second(611, (trial == 0) ? "first counted edge after a lost one" : "second spanning a lost edge");
+      pps_second(389, "second after a lost edge");
+    end
+  endtask
+
+  // RESETS AND THE PPS PERIOD
+  task automatic smp_reset_with_access(logic [11:0] addr);
+    logic [31:0] data;
+    bit error;
+    @(posedge hclk);
+    #2.0;
+    smp_rst_n = 1'b0;
+    repeat (3) @(posedge hclk);
+    #2.0;
+    smp_rst_n = 1'b1;
+    pps_cleared();
+    ahb_address(1'b0, addr, 3'd2, 2'b10);
+    @(posedge hclk);
+    ahb_data('0, data, error);
+    if (!error)
+      fail($sformatf("read of %03h in the first cycle after smp_rst_n: OKAY with %08h", addr, data));
+    wait_bridge();
+  endtask
+
+  task automatic test_pps_resets();
+    logic [31:0] data;
+    int pin;
+    pps_start();
+    pps_second(0, "first edge");
+    pps_second(1200, "second before the resets");
+
+    // hresetn in mid-second, then across an edge
+    wait_cycles(300);
+    @(posedge hclk);
+    #2.0;
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    #2.0;
+    hresetn = 1'b1;
+    wait_bridge();
+    check_period("after hresetn in mid-second");
+    pps_second(900, "first edge after hresetn");
+    pin = pps_last_pin + 700;
+    pps_rise_at(pin);
+    while (smp_cycle < pin - 2)
+      @(posedge smp_clk);
+    @(posedge hclk);
+    #2.0;
+    hresetn = 1'b0;
+    repeat (8) @(posedge hclk);
+    #2.0;
+    hresetn = 1'b1;
+    pps_last_pin = pin;
+    pps_counted(pin);
+    wait_bridge();
+    check_period("edge during hresetn");
+
+    // rd_rst_n in mid-second, then across an edge
+    wait_cycles(250);
+    rd_rst_n = 1'b0;
+    #60.0;
+    rd_rst_n = 1'b1;
+    check_period("after rd_rst_n in mid-second");
+    pps_second(800, "first edge after rd_rst_n");
+    pin = pps_last_pin + 650;
+    pps_rise_at(pin);
+    while (smp_cycle < pin - 2)
+      @(posedge smp_clk);
+    rd_rst_n = 1'b0;
+    #160.0;
+    rd_rst_n = 1'b1;
+    pps_last_pin = pin;
+    pps_counted(pin);
+    check_period("edge during rd_rst_n");
+
+    // smp_rst_n in mid-second, with a read in the first hclk cycle after the release
+    wait_cycles(400);
+    smp_reset_with_access(PPS_PERIOD);
+    check_period("first bridge access after smp_rst_n in mid-second");
+    pps_second(0, "first edge after smp_rst_n");
+    pps_second(1500, "second after smp_rst_n");
+
+    // smp_rst_n two cycles after a load
+    pin = pps_last_pin + 900;
+    pps_rise_at(pin);
+    while (smp_cycle < pin + 6)
+      @(posedge smp_clk);
+    smp_reset_with_access(STATUS);
+    check_period("first bridge access after smp_rst_n just after a load");
+    check_reg(SECONDS, 32'd0, "after smp_rst_n");
+    pps_second(0, "first edge after smp_rst_n");
+    pps_second(444, "second after smp_rst_n");
+
+    // A pulse that rises during smp_rst_n and is still high at the release is no edge
+    @(posedge hclk);
+    #2.0;
+    smp_rst_n = 1'b0;
+    pps_rise_at(smp_cycle + 2, 600.0);
+    repeat (3) @(posedge hclk);
+    #2.0;
+    smp_rst_n = 1'b1;
+    pps_cleared();
+    wait_bridge();
+    wait_cycles(70);
+    check_reg(SECONDS, 32'd0, "pulse high at the release of smp_rst_n");
+    check_period("pulse high at the release of smp_rst_n");
+    pps_second(0, "first edge after the pulse");
+    check_reg(SECONDS, 32'd1, "first edge after the pulse");
+    pps_second(512, "second after the pulse");
+  endtask
+
+  // SECONDS OF 2^32 CYCLES AND MORE
+  // No run can wait 2^32 cycles, so this test adds cycles to the CYCLES counter's state in the
+  // middle of a second, which only the RTL has. It is built with +define+PPS_DEPOSIT by hand and
+  // is not in the design file's list, so sign-off's runs on RTL and netlists never see it.
+  task automatic test_pps_wrap();
+`ifdef PPS_DEPOSIT
+    logic [31:0] data;
+    logic [31:0] jumps [3];
+    int lengths [3];
+    jumps = '{32'hFFFF_FE70, 32'hFFFF_FE11, 32'h8000_0000};
+    lengths = '{400, 500, 350};
+    pps_start();
+    pps_second(0, "first edge");
+    foreach (jumps[i]) begin
+      pps_last_pin += lengths[i];
+      pps_rise_at(pps_last_pin);
+      wait_cycles(100);
+      @(negedge smp_clk);
+      dut.u_time_stamp.cycles = dut.u_time_stamp.cycles + jumps[i];
+      read_reg(CYCLES, data);
+      if (data < jumps[i])
+        fail($sformatf("CYCLES reads %08h after a jump of %08h", data, jumps[i]));
+      while (smp_cycle < pps_last_pin + 8)
+        @(posedge smp_clk);
+      pps_counted(pps_last_pin);
+      period_expected += jumps[i];
+      check_period($sformatf("second of %0d cycles and %08h more", lengths[i], jumps[i]));
+    end
+`else
+    fail("pps_wrap writes the CYCLES counter's state and runs only on RTL built with +define+PPS_DEPOSIT");
+`endif
+  endtask
+
+  // BLANKING AFTER AN ENABLE
+  // Two channels are enabled by one CHAN_CTRL write, one hitting on every even output and the other
+  // on every odd one (I of 1000 against THRESH 500), with WINDOW 1 and MIN_COUNT 1, so trig_out
+  // shows every hit in cycle r0 + 11 + 2m and its parity names the channel. Both blank the same 32
+  // cycles, so trig_out must then pulse on every output from the first one that passes. The write
+  // is placed in each cycle of a four-cycle frame, so either channel owns the first output in some
+  // trial, and the first pulse keeps one distance from the write, within the two cycles of an output.
+  task automatic blank_pair(int even_channel, int odd_channel, int offset);
+    logic [11:0] zero [4];
+    logic [11:0] even_hits [4];
+    logic [11:0] odd_hits [4];
+    int start;
+    int edges;
+    int mark;
+    int first;
+    int first_output;
+    int previous_output;
+    int output_index;
+    int earliest;
+    int latest;
+    int leads [2];
+    zero = '{12'd0, 12'd0, 12'd0, 12'd0};
+    even_hits = '{12'd0, -12'sd1000, 12'd0, 12'd0};
+    odd_hits = '{12'd0, 12'd0, 12'd0, -12'sd1000};
+    write_ok(CHAN_CTRL, 32'd0);
+    leads = '{0, 0};
+    for (int ch = 0; ch < 4; ch++)
+      set_pattern(ch, zero, zero);
+    set_pattern(even_channel, even_hits, zero);
+    set_pattern(odd_channel, odd_hits, zero);
+    for (int ch = 0; ch < 4; ch++)
+      if (ch == even_channel || ch == odd_channel) begin
+        write_ok(coef(ch, 0), 32'd2048);
+        write_ok(thresh(ch), 32'd500);
+      end
+    earliest = 1 << 30;
+    latest = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+      write_ok(CHAN_CTRL, 32'd0);
+      wait_cycles(20);
+      mark_hclk_edge();
+      if ((hclk_edge_cycle - r0 - trial) % 2 != 0) begin
+        shift_hclk();
+        mark_hclk_edge();
+      end
+      edges = ((hclk_edge_cycle + 10 - r0 - trial) % 4 == 0) ? 5 : 6;
+      mark = trig_q.size();
+      write_at(edges, CHAN_CTRL, 32'((1 << even_channel) | (1 << odd_channel)));
+      start = ahb_start_cycle;
+      while (smp_cycle < start + 130)
+        @(posedge smp_clk);
+      first = -1;
+      first_output = 0;
+      previous_output = 0;
+      for (int i = mark; i < trig_q.size(); i++) begin
+        if (trig_q[i] > start + 120)
+          break;
+        if ((trig_q[i] - r0 - 11) % 2 != 0) begin
+          fail($sformatf("channels %0d and %0d: trig_out in cycle %0d, between outputs", even_channel, odd_channel,
+                         trig_q[i] - r0));
+          continue;
+        end
+        output_index = (trig_q[i] - r0 - 11) / 2;
+        if (first < 0) begin
+          first = trig_q[i];
+          first_output = output_index;
+        end else if (output_index != previous_output + 1) begin
+          fail($sformatf("channels %0d and %0d enabled together: trig_out for output %0d, then %0d (first %0d)",
+                         even_channel, odd_channel, previous_output, output_index, first_output));
+        end
+        previous_output = output_index;
+      end
+      if (first < 0) begin
+        fail($sformatf("channels %0d and %0d: no trig_out within 120 cycles of the enable", even_channel, odd_channel));
+        continue;
+      end
+      if (first < start + offset + 36)
+        fail($sformatf("channels %0d and %0d: trig_out %0d cycles after the enable reached smp_clk, inside 32 blanked cycles",
+                       even_channel, odd_channel, first - start - offset));
+      if (r0 + 11 + 2 * previous_output < start + 116)
+        fail($sformatf("channels %0d and %0d: trig_out stops at output %0d", even_channel, odd_channel, previous_output));
+      leads[first_output % 2]++;
+      if (first - start < earliest)
+        earliest = first - start;
+      if (first - start > latest)
+        latest = first - start;
+    end
+    write_ok(CHAN_CTRL, 32'd0);
+    $display("channels %0d and %0d: first trig_out %0d to %0d cycles after the enable's address phase, led %0d and %0d times",
+             even_channel, odd_channel, earliest, latest, leads[0], leads[1]);
+    if (latest - earliest > 1)
+      fail($sformatf("channels %0d and %0d: first trig_out %0d to %0d cycles after the enable", even_channel,
+                     odd_channel, earliest, latest));
+    if (leads[0] == 0 || leads[1] == 0)
+      fail($sformatf("channels %0d and %0d: the sweep let one channel lead in every trial", even_channel, odd_channel));
+    for (int ch = 0; ch < 4; ch++)
+      if (ch == even_channel || ch == odd_channel) begin
+        set_pattern(ch, zero, zero);
+        write_ok(coef(ch, 0), 32'd0);
+      end
+  endtask
+
+  task automatic test_blanking();
+    logic [31:0] data;
+    int offset;
+    for (int k = 0; k < 4; k++)
+      adc_mem[k] = '0;
+    adc_length = 4;
+    adc_mode = 2;
+    rd_mode = 0;
+    start_all();
+    align_hclk();
+    trig_q.delete();
+    write_ok(TRIG_CTRL, 32'h0000_0101);
+    read_reg(CYCLES, data);
+    offset = int'(data) + r0 - ahb_start_cycle;
+    $display("register request reaches smp_clk %0d cycles after its address phase", offset);
+    blank_pair(1, 2, offset);
+    blank_pair(3, 0, offset);
+  endtask
+
+  // THRESHOLD CROSSINGS BY THE PREVIOUS ENVELOPE
+  // Each channel alone sees envelopes that alternate between low and high (even and odd outputs),
+  // so every odd output is a hit when low <= THRESH < high.
+  task automatic threshold_case(int ch, int low, int high, int threshold);
+    logic [11:0] zero [4];
+    logic [11:0] level [4];
+    int mark;
+    int start;
+    int expected;
+    int count;
+    zero = '{12'd0, 12'd0, 12'd0, 12'd0};
+    level = '{12'd0, 12'(-low), 12'd0, 12'(-high)};
+    write_ok(thresh(ch), 32'(threshold));
+    set_pattern(ch, level, zero);
+    write_ok(CHAN_CTRL, 32'(1 << ch));
+    wait_cycles(80);
+    mark = trig_q.size();
+    start = smp_cycle;
+    wait_cycles(200);
+    write_ok(CHAN_CTRL, 32'd0);
+    expected = 0;
+    for (int cycle = start + 1; cycle <= start + 200; cycle++)
+      if ((cycle - r0 - 11) % 4 == 2)
+        expected++;
+    count = 0;
+    for (int i = mark; i < trig_q.size() && trig_q[i] <= start + 200; i++) begin
+      count++;
+      if ((trig_q[i] - r0 - 11) % 4 != 2)
+        fail($sformatf("channel %0d, envelopes %0d and %0d against THRESH %0d: trig_out in cycle %0d, no odd output",
+                       ch, low, high, threshold, trig_q[i] - r0));
+    end
+    if (count != expected)
+      fail($sformatf("channel %0d, envelopes %0d and %0d against THRESH %0d: %0d trig_out pulses in 200 cycles, expected %0d",
+                     ch, low, high, threshold, count, expected));
+    set_pattern(ch, zero, zero);
+  endtask
+
+  task automatic test_threshold();
+    for (int k = 0; k < 4; k++)
+      adc_mem[k] = '0;
+    adc_length = 4;
+    adc_mode = 2;
+    rd_mode = 0;
+    start_all();
+    trig_q.delete();
+    write_ok(TRIG_CTRL, 32'h0000_0101);
+    for (int ch = 0; ch < 4; ch++) begin
+      write_ok(coef(ch, 0), 32'd2048);
+      threshold_case(ch, 1000, 1002, 1001);
+      threshold_case(ch, 1001, 1002, 1001);
+      threshold_case(ch, 999, 1002, 1001);
+      write_ok(coef(ch, 0), 32'd0);
+    end
+  endtask
+
+  // FULL-SCALE PRODUCTS
+  // Every pair is e = o = -2048, and one channel's two coefficients that meet those samples are
+  // -32768 (h[2] and h[3] on channel 0 in the first event, the other multipliers in the second), so
+  // each product is +2^26 and the expected rings come from the model. The case files exist only in
+  // the patched copy, and the bench runs from the project's root, so they are read from there.
+  localparam string FULL_SCALE_CASE = "build/eco/src/tests/cases/full_scale_";
+
+  task automatic test_full_scale();
+    $readmemh({FULL_SCALE_CASE, "info.hex"}, info);
+    $readmemh({FULL_SCALE_CASE, "adc.hex"}, adc_mem, 0, info[0] - 1);
+    adc_length = info[0];
+    adc_mode = 2;
+    rd_mode = 0;
+    start_all();
+    stamp_q.delete();
+    for (int e = 0; e < 2; e++) begin
+      configure({FULL_SCALE_CASE, $sformatf("cfg%0d.hex", e + 1)});
+      wait_status(0, 1'b1, 3000, "arming with full-scale coefficients");
+      software_trigger();
+      expect_header(info[1 + 2 * e][3:0], 4'd0, 1'b1, e, 32'd0, -1, 1'b0);
+      expect_body({FULL_SCALE_CASE, $sformatf("body%0d.hex", e + 1)}, info[2 + 2 * e]);
+      wait_drained(30000, $sformatf("full-scale event %0d", e + 1));
+      check_stamp(sw_first, sw_last, 32'd0, $sformatf("full-scale event %0d", e + 1));
+      wait_status(1, 1'b0, 100, "end of a full-scale event");
+    end
+    check_reg(EVENT_COUNT, 32'd2, "full-scale events");
+    check_reg(DROP_COUNT, 32'd0, "full-scale events");
+  endtask
