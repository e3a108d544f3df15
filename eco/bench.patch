diff -ruN a/tb/ocala_fpr_tb.sv b/tb/ocala_fpr_tb.sv
--- a/tb/ocala_fpr_tb.sv
+++ b/tb/ocala_fpr_tb.sv
@@ -96,6 +96,9 @@
   // result port state
   realtime res_rise = 0.0;
   realtime res_rise_last = 0.0;
+  realtime res_fall = 0.0;
+  bit pad_delays = 0;
+  realtime duty_tolerance_ns = 0.1;
   bit monitor_on = 0;
   int beat_phase = 0;
   logic [15:0] first_beat = 16'h0;
@@ -123,6 +126,13 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
+    pad_delays = $test$plusargs("pad_delays");
+
+    // The output pad rises and falls at different speeds into the board load, which moves the
+    // duty cycle of res_clk by about 0.1 ns each way at the slow corner.
+    if (pad_delays)
+      duty_tolerance_ns = 0.5;
+
     forever
       #(period_ns / 2.0) clk = ~clk;
   end
@@ -144,8 +154,9 @@
     host_count = 0;
     result_mode = RESULT_STRICT;
     #(length - 1.0);
-    if (res_valid !== 1'b0 || spi_miso !== 1'b0 || res_d !== 16'h0)
-      fail($sformatf("ports not idle in reset: res_valid %b spi_miso %b res_d %h", res_valid, spi_miso, res_d));
+    if (res_valid !== 1'b0 || spi_miso !== 1'b0 || res_d !== 16'h0 || res_clk !== 1'b0)
+      fail($sformatf("ports not idle in reset: res_valid %b spi_miso %b res_d %h res_clk %b", res_valid, spi_miso,
+                     res_d, res_clk));
     #1.0;
     rst_n = 1;
     release_time = $realtime;
@@ -458,6 +469,13 @@
       fail($sformatf("register 0x%02h read %h, expected %h under mask %h", addr, value, expected, mask));
   endtask
 
+  function automatic void check_res_clk_level(string level, realtime length);
+    if (length < period_ns - duty_tolerance_ns || length > period_ns + duty_tolerance_ns)
+      fail($sformatf("res_clk %s for %0.3f ns, expected %0.3f", level, length, period_ns));
+  endfunction
+
+  // The host takes a beat on the res_clk rising edge 12.5 ns after the clk_res edge that
+  // launched it, so the beat in hand left half a core cycle after the previous rising edge.
   always @(posedge res_clk) begin
     if (monitor_on && rst_n && $realtime - release_time > 100.0 && res_rise_last > release_time) begin
       realtime interval;
@@ -465,19 +483,40 @@
       if (interval < 2.0 * period_ns - 0.1 || interval > 2.0 * period_ns + 0.1)
         fail($sformatf("res_clk period %0.3f ns", interval));
     end
+    if (monitor_on && rst_n && res_rise > release_time && res_fall > res_rise)
+      check_res_clk_level("low", $realtime - res_fall);
+    if (monitor_on && rst_n)
+      sample_beat(res_rise + period_ns / 2.0);
     res_rise_last = res_rise;
     res_rise = $realtime;
     res_clk_edges++;
   end
 
-  always @(negedge res_clk)
-    if (monitor_on && rst_n)
-      sample_beat();
+  always @(negedge res_clk) begin
+    if (monitor_on && rst_n && res_rise > release_time)
+      check_res_clk_level("high", $realtime - res_rise);
+    res_fall = $realtime;
+  end
+
+  // data leaves on clk_res, half a core cycle after a res_clk rising edge
+  // With pad delays the offset differs from bit to bit, so the host monitor of the netlist
+  // run judges it against the port budgets instead.
+  always @(res_d or res_valid) begin
+    if (monitor_on && rst_n === 1'b1 && !pad_delays) begin
+      realtime lag;
+      lag = $realtime - res_rise;
+      if (res_rise <= release_time)
+        fail($sformatf("result port changed to %b %h before the first res_clk edge after reset", res_valid, res_d));
+      else if (lag < period_ns / 2.0 - 0.1 || lag > period_ns / 2.0 + 0.1)
+        fail($sformatf("result port changed to %b %h %0.3f ns after the res_clk rising edge, expected %0.3f",
+                       res_valid, res_d, lag, period_ns / 2.0));
+    end
+  end
 
   always @(negedge rst_n)
     beat_phase = 0;
 
-  function automatic void sample_beat();
+  function automatic void sample_beat(realtime launch);
     if (res_valid === 1'b0) begin
       if (res_d !== 16'h0)
         fail($sformatf("res_d %h while res_valid is low", res_d));
@@ -493,7 +532,7 @@
     end
     if (beat_phase == 0) begin
       first_beat = res_d;
-      first_launch = res_rise;
+      first_launch = launch;
       beat_phase = 1;
       return;
     end
@@ -935,7 +974,7 @@
     spi_check(ADDR_WINDOW_MAX);
 
     // every readable register at its reset value
-    spi_expect(ADDR_ID, 16'h0F02);
+    spi_expect(ADDR_ID, model.design_id);
     spi_expect(ADDR_SHOT_COUNT, 16'h0000);
     spi_expect(ADDR_REJECT_LIMIT, 16'h0004);
     for (int a = ADDR_CONTROL; a <= ADDR_REJECT_LIMIT; a++)
@@ -1028,7 +1067,7 @@
           fail($sformatf("SHOT_CYCLES %0d after a complete shot, expected %0d", cycles, PIXELS));
         check_shot_count();
         spi_expect(ADDR_SHOT_COUNT, 16'h0003);
-        spi_expect(ADDR_ID, ID_VALUE);
+        spi_expect(ADDR_ID, model.design_id);
         check_histogram(0, 3);
       end
     join
@@ -1909,6 +1948,43 @@
     end
   endtask
 
+  // a short run for the netlist with delays: reset, registers, three shots back to back at the
+  // full link rate, rows 1, 0 and 31
+  task automatic test_host();
+    scene_t scene;
+    logic [15:0] id;
+    int latency_max;
+
+    chip_reset(100.0);
+    spi_read(ADDR_ID, id);
+    $display("INFO ID %04h, expected %04h", id, model.design_id);
+    if (id !== model.design_id)
+      fail($sformatf("ID reads %04h, expected %04h", id, model.design_id));
+    spi_write(ADDR_WINDOW_MIN, 16'd24);
+    spi_write(ADDR_WINDOW_MAX, 16'd600);
+    spi_write(ADDR_WINDOW_STEP, 16'd12);
+    spi_write(ADDR_REJECT_LIMIT, 16'd3);
+    set_shot_count(30);
+    spi_check(ADDR_WINDOW_MIN);
+    spi_check(ADDR_REJECT_LIMIT);
+
+    scene = workload_scene();
+    scene.miss_permille = 30;
+    sensor_stretch = 0;
+    push_filler(3);
+    for (int s = 0; s < 3; s++)
+      push_next_shot(scene, s);
+    wait_shot_pair(2, 200);
+    check_shot_count();
+    drain_results();
+    expect_status(16'h0);
+
+    for (int shot = 0; shot < 3; shot++)
+      if (row_length(shot) != COLUMNS)
+        fail($sformatf("host shot %0d: %0d results of its closing row", shot, row_length(shot)));
+    check_row_latency(0, 3, latency_max);
+  endtask
+
   task automatic test_review();
     review_realign();
     review_reacquire();
@@ -2142,7 +2218,10 @@
 
   initial begin
     realtime start;
+    logic [15:0] expected_id;
     model = new();
+    if ($value$plusargs("expect_id=%h", expected_id))
+      model.design_id = expected_id;
     #1;
     split_tests(test_name);
     watchdog_ns = 0.0;
@@ -2167,6 +2246,7 @@
         "edges": test_edges();
         "review": test_review();
         "shot_count": test_shot_count();
+        "host": test_host();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
     end
diff -ruN a/model/ocala_model_pkg.sv b/model/ocala_model_pkg.sv
--- a/model/ocala_model_pkg.sv
+++ b/model/ocala_model_pkg.sv
@@ -25,7 +25,7 @@
   localparam logic [6:0] ADDR_REJECT_LIMIT = 7'h09;
   localparam logic [6:0] ADDR_HIST = 7'h10;
 
-  localparam logic [15:0] ID_VALUE = 16'h0F02;
+  localparam logic [15:0] ID_VALUE = 16'h0F03;
   localparam int WINDOW_MIN_RESET = 'h0020;
   localparam int WINDOW_MAX_RESET = 'h0400;
   localparam int WINDOW_STEP_RESET = 'h0008;
@@ -95,6 +95,7 @@
     int ring_depth;
 
     // register file
+    logic [15:0] design_id;
     int window_min;
     int window_max;
     int window_step;
@@ -145,6 +146,7 @@
 
     function new(int depth = RING_SLOTS);
       ring_depth = depth;
+      design_id = ID_VALUE;
       hits = 0;
       misses = 0;
       kept = 0;
@@ -255,7 +257,7 @@
       value = '0;
       case (addr)
         ADDR_ID:
-          value = ID_VALUE;
+          value = design_id;
         ADDR_CONTROL:
           value = {13'd0, hist_hold, bist_running, rx_reset_held};
         ADDR_STATUS:
diff -ruN a/tests/bist/bist_tb.sv b/tests/bist/bist_tb.sv
--- a/tests/bist/bist_tb.sv
+++ b/tests/bist/bist_tb.sv
@@ -37,7 +37,7 @@
   localparam logic [6:0] ADDR_CONTROL = 7'h01;
   localparam logic [6:0] ADDR_STATUS = 7'h02;
   localparam logic [6:0] ADDR_BIST_FAIL = 7'h08;
-  localparam logic [15:0] DESIGN_ID = 16'h0F02;
+  localparam logic [15:0] DESIGN_ID = 16'h0F03;
   localparam logic [15:0] BIST_START = 16'h0002;
   localparam int BIST_DONE = 4;
   localparam int BIST_FAILED = 5;
diff -ruN a/tests/host/host_monitor.sv b/tests/host/host_monitor.sv
--- a/tests/host/host_monitor.sv
+++ b/tests/host/host_monitor.sv
@@ -0,0 +1,104 @@
+`timescale 1ns/1ps
+
+module host_monitor;
+
+  localparam realtime SETUP_NS = 7.5;
+  localparam realtime HOLD_NS = 2.0;
+  localparam int BITS = 17;
+
+  wire [BITS-1:0] port = {ocala_fpr_tb.res_valid, ocala_fpr_tb.res_d};
+  wire watching = ocala_fpr_tb.monitor_on && ocala_fpr_tb.rst_n === 1'b1 && ocala_fpr_tb.test_mode === 1'b0;
+
+  logic [BITS-1:0] previous = '0;
+  realtime changed [BITS];
+  realtime capture = -1.0e9;
+  int setup_violations [BITS];
+  int hold_violations [BITS];
+  int captures = 0;
+  int changes = 0;
+  realtime setup_worst = 1.0e9;
+  realtime hold_worst = 1.0e9;
+  realtime lag_min = 1.0e9;
+  realtime lag_max = -1.0e9;
+
+  function automatic string bit_name(int index);
+    return (index == BITS - 1) ? "res_valid" : $sformatf("res_d[%0d]", index);
+  endfunction
+
+  initial
+    for (int b = 0; b < BITS; b++) begin
+      changed[b] = -1.0e9;
+      setup_violations[b] = 0;
+      hold_violations[b] = 0;
+    end
+
+  // setup at the capturing edge, over the bits that moved since the edge before
+  always @(posedge ocala_fpr_tb.res_clk) begin
+    if (watching && capture > 0.0) begin
+      captures++;
+      for (int b = 0; b < BITS; b++)
+        if (changed[b] > capture) begin
+          realtime margin;
+          margin = $realtime - changed[b] - SETUP_NS;
+          if (margin < setup_worst)
+            setup_worst = margin;
+          if (margin < 0.0) begin
+            setup_violations[b]++;
+            if (setup_violations[b] <= 3)
+              $display("HOST setup %0.3f ns: %s changed %0.3f ns before the res_clk edge", $realtime, bit_name(b),
+                       $realtime - changed[b]);
+          end
+        end
+    end
+    capture = $realtime;
+  end
+
+  // hold against the last capturing edge, for every transition a bit makes, glitches and X included
+  always @(port) begin
+    for (int b = 0; b < BITS; b++)
+      if (port[b] !== previous[b]) begin
+        changed[b] = $realtime;
+        if (watching && capture > 0.0) begin
+          realtime lag;
+          lag = $realtime - capture;
+          changes++;
+          lag_min = (lag < lag_min) ? lag : lag_min;
+          lag_max = (lag > lag_max) ? lag : lag_max;
+          if (lag - HOLD_NS < hold_worst)
+            hold_worst = lag - HOLD_NS;
+          if (lag < HOLD_NS) begin
+            hold_violations[b]++;
+            if (hold_violations[b] <= 3)
+              $display("HOST hold %0.3f ns: %s changed %0.3f ns after the res_clk edge", $realtime, bit_name(b), lag);
+          end
+        end
+      end
+    previous = port;
+  end
+
+  final begin
+    int setup_total;
+    int hold_total;
+
+    setup_total = 0;
+    hold_total = 0;
+    for (int b = 0; b < BITS; b++) begin
+      setup_total += setup_violations[b];
+      hold_total += hold_violations[b];
+      if (setup_violations[b] != 0 || hold_violations[b] != 0)
+        $display("HOST bit %s: %0d setup, %0d hold violations", bit_name(b), setup_violations[b],
+                 hold_violations[b]);
+    end
+    $display("HOST %0d captures, %0d transitions, data moved %0.3f to %0.3f ns after the res_clk edge", captures,
+             changes, lag_min, lag_max);
+    $display("HOST worst margins: setup %0.3f ns, hold %0.3f ns", setup_worst, hold_worst);
+    $display("HOST %0d rows and %0d results compared with the model", ocala_fpr_tb.row_log.size(),
+             ocala_fpr_tb.results_checked);
+    $display("HOST violations: %0d setup, %0d hold", setup_total, hold_total);
+    if (setup_total == 0 && hold_total == 0 && captures > 0 && changes > 0 && ocala_fpr_tb.results_checked > 0)
+      $display("HOST PASS");
+    else
+      $display("HOST FAIL");
+  end
+
+endmodule
diff -ruN a/tests/reset/reset_tb.sv b/tests/reset/reset_tb.sv
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -39,7 +39,7 @@
   );
 
   localparam int PAIRS = 512;
-  localparam logic [15:0] DESIGN_ID = 16'h0F02;
+  localparam logic [15:0] DESIGN_ID = 16'h0F03;
 
   int errors = 0;
   bit watching = 0;
--- a/design.json
+++ b/design.json
@@ -83,7 +83,7 @@
       "+test=bist",
       "+test=reset_rst",
       "+test=reset_rx",
-      "+test=reset_spi",
+      "+test=reset_spi,host",
       "+test=reset_all",
       "+test=stress",
       "+test=memstart",
