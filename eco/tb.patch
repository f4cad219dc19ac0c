--- a/tb/olingo_cse_tb.sv	2026-12-26 08:41:32.166354316 +0000
+++ b/tb/olingo_cse_tb.sv	2026-12-26 08:41:36.560047999 +0000
@@ -20,7 +20,7 @@
   localparam logic [11:0] ADDR_SUBFRAMES   = 12'h03C;
   localparam logic [11:0] ADDR_MID_CONTROL = 12'h040;
   localparam logic [11:0] ADDR_MID_CODE    = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4F4C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4F4C_0101;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -434,6 +434,8 @@
   end
 
   // SUBFRAME STROBE MONITOR
+  // Every pulse is two cycles wide unless the bench expects one: a core reset that asserts on the second cycle's
+  // edge clears both strobe flops, and test mode holds the hold register clear.
   bit     strobe_armed = 1'b0;
   longint strobe_first = 0;                         // chip number since START of the first expected strobe
   bit     strobe_first_optional = 1'b0;
@@ -443,15 +445,69 @@
   longint strobe_expect = -1;
   longint strobe_deadline = 0;
   longint strobes = 0;
+  int     strobe_width = 2;                         // expected width of the next pulse
+  int     strobe_high = 0;                          // high cycles of the current pulse
+  bit     strobe_late = 1'b0;                       // aclk rises on the pulse's second cycle
+  longint strobe_alignments [2] = '{0, 0};          // two-cycle pulses with aclk rising on the first, the second
+  bit     strobe_slip = 1'b0;                       // delay the stream by one cycle after each pulse
+
+  // The plan names an action for each expected strobe since START. It begins on the cycle that drives the last
+  // sample of the detected chip, four edges before the strobe rises.
+  localparam int ACTION_NONE = 0;
+  localparam int ACTION_AXI_RESET = 1;              // the clk copy of aresetn asserts on the strobe's second edge
+  localparam int ACTION_TEST_MODE = 2;              // test_mode high over the pulse, scan_en low
+
+  int strobe_plan [4];
+  int strobe_action = ACTION_NONE;
+  bit strobe_action_due = 1'b0;
+
+  // A register on aclk, as the parent would use, samples every two-cycle pulse exactly once. It takes the pin's
+  // value from the middle of the clk cycle that its edge ends, because a gate netlist without delays may already
+  // show the new value at the edge itself. The count of a pulse is checked at the falling edge after the pulse
+  // ends, once the edge's own sample is in.
+  logic   strobe_mid = 1'b0;                        // the pin in the middle of each clk cycle
+  longint aclk_strobes = 0;
+  longint aclk_strobes_before = 0;                  // its count when the last pulse ended
+  bit     strobe_count_due = 1'b0;                  // a pulse has ended
+  bit     strobe_count_checked = 1'b0;              // and it was a two-cycle pulse
+
+  always @(negedge clk) begin
+    strobe_mid <= subframe_strobe;
+  end
+
+  always @(posedge aclk) begin
+    if (strobe_mid) begin
+      aclk_strobes <= aclk_strobes + 1;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (strobe_count_due) begin
+      strobe_count_due = 1'b0;
+      if (strobe_count_checked && aclk_strobes - aclk_strobes_before != 1) begin
+        fail($sformatf("the aclk register sampled a two-cycle strobe %0d times",
+                       aclk_strobes - aclk_strobes_before));
+      end
+      aclk_strobes_before = aclk_strobes;
+    end
+  end
 
   always @(posedge clk) begin
     if (monitors_on && subframe_strobe) begin
-      strobes = strobes + 1;
-      if (strobe_armed && strobe_pending && !strobe_seen && chips_fed - 1 == strobe_expect) begin
-        strobe_seen = 1'b1;
-      end else begin
-        fail($sformatf("subframe_strobe after chip %0d, not expected", chips_fed - 1));
+      strobe_high = strobe_high + 1;
+      if (strobe_high == 1) begin
+        strobes = strobes + 1;
+        strobe_late = !aclk;
+        if (strobe_armed && strobe_pending && !strobe_seen && chips_fed - 1 == strobe_expect) begin
+          strobe_seen = 1'b1;
+        end else begin
+          fail($sformatf("subframe_strobe after chip %0d, not expected", chips_fed - 1));
+        end
+      end else if (strobe_high == strobe_width + 1) begin
+        fail($sformatf("subframe_strobe high for more than %0d cycles", strobe_width));
       end
+    end else if (strobe_high > 0) begin
+      strobe_pulse_end();
     end
     if (strobe_pending && !strobe_seen && cycle > strobe_deadline) begin
       if (!strobe_optional) begin
@@ -461,12 +517,27 @@
     end
   end
 
+  function automatic void strobe_pulse_end();
+    if (strobe_high < strobe_width) begin
+      fail($sformatf("subframe_strobe high for %0d cycle, expected %0d", strobe_high, strobe_width));
+    end else if (strobe_width == 2) begin
+      strobe_alignments[strobe_late] = strobe_alignments[strobe_late] + 1;
+    end
+    strobe_count_due = 1'b1;
+    strobe_count_checked = strobe_high == 2 && strobe_width == 2;
+    strobe_high = 0;
+    strobe_width = 2;
+    feed_slip = strobe_slip;
+  endfunction
+
   function automatic void strobe_disarm();
     strobe_armed = 1'b0;
     strobe_pending = 1'b0;
   endfunction
 
   function automatic void strobe_on_chip(input longint chip);
+    longint index;
+
     if (!strobe_armed || chip < strobe_first || (chip - strobe_first) % SUBFRAME_CHIPS != 0) begin
       return;
     end
@@ -478,8 +549,59 @@
     strobe_expect = chip;
     strobe_deadline = cycle + 250;
     strobe_optional = chip == strobe_first && strobe_first_optional;
+    index = (chip - strobe_first) / SUBFRAME_CHIPS;
+
+    // The clk copy of aresetn asserts five edges after the pin only if aclk is high in the pin's cycle, so the
+    // action moves to the next strobe otherwise.
+    if (index < 3 && strobe_plan[index] == ACTION_AXI_RESET && !aclk) begin
+      strobe_plan[index + 1] = ACTION_AXI_RESET;
+    end else if (index < 4 && strobe_plan[index] != ACTION_NONE) begin
+      strobe_action = strobe_plan[index];
+      strobe_action_due = 1'b1;
+      -> handshake;
+    end
   endfunction
 
+  // STROBE ACTIONS
+  initial begin
+    forever begin
+      while (!strobe_action_due) begin
+        @(handshake);
+      end
+      strobe_action_due = 1'b0;
+      strobe_act(strobe_action);
+    end
+  end
+
+  task automatic strobe_act(input int action);
+    int waited;
+
+    if (u_axi.write_busy || u_axi.read_busy) begin
+      fail("an AXI transfer is under way at the strobe");
+    end
+    if (action == ACTION_AXI_RESET) begin
+      if (!aclk) begin
+        fail("aresetn would assert in the clk domain on the strobe's first edge");
+      end
+      $display("strobe for chip %0d: aresetn falls with the chip's last sample", strobe_expect);
+      aresetn = 1'b0;
+      repeat (CORE_RESET_CYCLES) @(negedge clk);
+      aresetn = 1'b1;
+      settle(16);
+      return;
+    end
+    $display("strobe for chip %0d: test mode", strobe_expect);
+    test_mode = 1'b1;
+    strobe_width = 1;
+    waited = 0;
+    while (!subframe_strobe && waited < 12) begin
+      @(negedge clk);
+      waited++;
+    end
+    settle(4);
+    test_mode = 1'b0;
+  endtask
+
   // SAMPLE DRIVER
   longint wake_target = 0;                          // chips count that ends a wait
   bit     wake_now = 1'b0;
@@ -500,6 +622,7 @@
   bit     feeding = 1'b0;
   bit     feed_stop = 1'b0;                         // stop at the next chip boundary
   bit     feed_abort = 1'b0;                        // stop at the next sample
+  bit     feed_slip = 1'b0;                         // one more cycle before the next sample
   longint chips_fed = 0;                            // chips completed since the last START
   longint samples_since_reset = 0;
 
@@ -563,7 +686,8 @@
         target = times[n % 4];
       end
       drive_sample(target, sample_word(source, first + n));
-      target = target + gap;
+      target = target + gap + longint'(feed_slip);
+      feed_slip = 1'b0;
     end
     feeding = 1'b0;
     -> handshake;
@@ -864,6 +988,10 @@
     option_overrun_in_tracking = 1'b0;
     option_figures = 1'b0;
     option_stop_with_start = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      strobe_plan[k] = ACTION_NONE;
+    end
+    strobe_slip = 1'b0;
   endfunction
 
   // EVENT WAIT
@@ -1608,14 +1736,23 @@
   // LOADED set before the search and cleared by the detection, no load for capture 0, a load after it ended, a
   // refused MID_CODE write during the run on capture 1 and its results. The multipath case makes the largest tap
   // an echo three chips late, so the main tap and the quadrant must come from shift 0. Captures 1 to 4 carry S2,
-  // which must raise MULTIFRAME. Tracking ends with START and STOP in one write.
+  // which must raise MULTIFRAME. Tracking ends with START and STOP in one write. The stream slips by one cycle
+  // after every strobe, so the pulses alternate against aclk. The AXI reset acts between the two cycles of strobe
+  // 1 or 2, and strobe 3 comes in test mode.
   task automatic test_midamble();
     read_capability();
     option_load = LOAD_AFTER_FIRST_CAPTURE;
     option_loaded_before = 1'b1;
     option_probe_busy = 1'b1;
     option_stop_with_start = 1'b1;
+    strobe_slip = 1'b1;
+    strobe_plan[1] = ACTION_AXI_RESET;
+    strobe_plan[3] = ACTION_TEST_MODE;
     run_case("multipath");
+    if (strobe_alignments[0] == 0 || strobe_alignments[1] == 0) begin
+      fail($sformatf("two-cycle strobes with aclk rising on the first cycle %0d, on the second %0d",
+                     strobe_alignments[0], strobe_alignments[1]));
+    end
     options_default();
   endtask
 
@@ -1788,6 +1925,105 @@
     options_default();
   endtask
 
+  // STROBE TESTS
+  // A zero stream with THRESHOLD 0 is detected at position 0 after one subframe. The last sample of the next chip,
+  // which has index 0, is driven on a chosen cycle, so that a CONTROL write is performed, or the core reset
+  // asserts, on the edge between the strobe's two cycles.
+  localparam int BETWEEN_STOP = 0;
+  localparam int BETWEEN_START = 1;
+  localparam int BETWEEN_CORE_RESET = 2;
+
+  task automatic strobe_search(input int action);
+    string what;
+    int why;
+    logic [7:0] events;
+    longint rise;
+    longint answer;
+
+    what = action == BETWEEN_STOP ? "STOP" : action == BETWEEN_START ? "START" : "the core reset";
+    chips_fed = 0;
+    strobe_first = SUBFRAME_CHIPS;
+    strobe_first_optional = 1'b0;
+    strobe_pending = 1'b0;
+    strobe_armed = 1'b1;
+    feed(SOURCE_ZERO, 0, 2 * SUBFRAME_CHIPS + 1, case_gap, PATTERN_UNIFORM);
+    wait_irq(0, why);
+    read_and_clear_events(events);
+    if (events != (8'h1 << EVENT_DETECTED)) begin
+      fail($sformatf("events %02h after a subframe of zeros, expected DETECTED", events));
+    end
+    reg_expect(ADDR_TIMING, 32'h0, "TIMING of the zero stream");
+    reg_expect(ADDR_STATUS, 32'h1 << STATUS_TRACKING, "STATUS before the strobe", 32'h3);
+
+    // The strobe rises on the fourth edge after the sample. The write is performed on the seventh edge after the
+    // aclk edge that precedes its start, and the core reset asserts on the fifth edge after rst_n falls in the
+    // second half of an aclk period.
+    @(posedge aclk);
+    @(negedge clk);
+    if (action == BETWEEN_CORE_RESET) begin
+      @(negedge clk);
+      rst_n = 1'b0;
+      strobe_width = 1;
+    end else begin
+      axi_write_start(ADDR_CONTROL, action == BETWEEN_STOP ? CONTROL_STOP : CONTROL_START, 4'hF);
+      settle(2);
+    end
+    drive_sample(cycle, 16'h0000);
+    rise = 0;
+    answer = 0;
+    repeat (12) begin
+      if (rise == 0 && subframe_strobe) begin
+        rise = cycle;
+      end
+      if (answer == 0 && s_axi_bvalid) begin
+        answer = cycle;
+      end
+      @(negedge clk);
+    end
+    strobe_disarm();
+    if (rise == 0) begin
+      fail({"no subframe_strobe with ", what, " between its cycles"});
+    end
+
+    if (action == BETWEEN_CORE_RESET) begin
+      rst_n = 1'b1;
+      samples_since_reset = 0;
+      settle(16);
+      check_reset_values("after a core reset on a strobe");
+      return;
+    end
+    while (write_request) begin
+      @(handshake);
+    end
+    if (!write_completed || write_response != OKAY) begin
+      fail($sformatf("%s on a strobe: completed %0d response %0d", what, write_completed, write_response));
+    end
+    // The bank performs a write one edge before the slave raises BVALID.
+    if (answer != rise + 2) begin
+      fail($sformatf("%s answered at cycle %0d for a strobe from cycle %0d, not performed between its cycles", what,
+                     answer, rise));
+    end
+    if (action == BETWEEN_STOP) begin
+      reg_expect(ADDR_STATUS, 32'h0, "STATUS after STOP on a strobe", 32'h3);
+    end else begin
+      reg_expect(ADDR_STATUS, 32'h1 << STATUS_SEARCHING, "STATUS after START on a strobe", 32'h3);
+    end
+  endtask
+
+  task automatic test_strobe();
+    read_capability();
+    watchdog_limit = cycle + 1_600_000;
+    reg_write(ADDR_ACCUM, 32'd1);
+    reg_write(ADDR_THRESHOLD, 32'h0);
+    reg_write(ADDR_EVENTS, 32'hFF);
+    reg_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_DETECTED);
+    reg_write(ADDR_CONTROL, CONTROL_START);
+    strobe_search(BETWEEN_STOP);
+    reg_write(ADDR_CONTROL, CONTROL_START);
+    strobe_search(BETWEEN_START);
+    strobe_search(BETWEEN_CORE_RESET);
+  endtask
+
   // REGISTER TESTS
   task automatic check_reset_values(input string when);
     reg_expect(ADDR_ID, ID_VALUE, {"ID ", when});
@@ -2522,11 +2758,14 @@
       "limits":      test_limits();
       "registers":   test_registers();
       "restart":     test_restart();
+      "strobe":      test_strobe();
       default:       fail({"unknown test ", test_name});
     endcase
 
     settle(10);
     errors = errors + u_axi.errors + u_jd.errors;
+    $display("strobes: %0d pulses, %0d aclk samples, two-cycle pulses with aclk rising on cycle 1 %0d, on cycle 2 %0d",
+             strobes, aclk_strobes, strobe_alignments[0], strobe_alignments[1]);
     $display("FIGURE cycles %0d", cycle);
     $display("test %s: %0d clk cycles, %0d errors", test_name, cycle, errors);
     if (errors == 0) begin
