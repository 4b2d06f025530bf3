--- a/tb/creq_tb.sv
+++ b/tb/creq_tb.sv
@@ -418,7 +418,7 @@
     verbose = $test$plusargs("verbose");
     case (test_name)
       "workload", "orders", "lock", "regs", "boot", "disable", "rst_core", "rst_bus", "restore", "gain", "retune", "limits",
-        "start_fail": selected = 1'b1;
+        "start_fail", "old_driver", "nstart_rewrite", "search_window": selected = 1'b1;
       default: fail($sformatf("no run named %s", test_name));
     endcase
   end
@@ -430,22 +430,28 @@
     if (!$value$plusargs("then=%s", then_name)) return;
     case (then_name)
       "start_fail": run_start_fail();
+      "old_driver": run_old_driver();
+      "nstart_rewrite": run_nstart_rewrite();
+      "search_window": run_search_window();
       default: fail($sformatf("no run named %s to follow", then_name));
     endcase
   endtask
 
   initial begin wait (selected); if (test_name == "workload") begin run_workload(); pass(); end end
-  initial begin wait (selected); if (test_name == "orders") begin run_orders(); pass(); end end
+  initial begin wait (selected); if (test_name == "orders") begin run_orders(); run_then(); pass(); end end
   initial begin wait (selected); if (test_name == "lock") begin run_lock(); pass(); end end
   initial begin wait (selected); if (test_name == "regs") begin run_regs(); pass(); end end
   initial begin wait (selected); if (test_name == "boot") begin run_boot(); pass(); end end
   initial begin wait (selected); if (test_name == "disable") begin run_disable(); pass(); end end
   initial begin wait (selected); if (test_name == "rst_core") begin run_rst_core(); pass(); end end
-  initial begin wait (selected); if (test_name == "rst_bus") begin run_rst_bus(); pass(); end end
+  initial begin wait (selected); if (test_name == "rst_bus") begin run_rst_bus(); run_then(); pass(); end end
   initial begin wait (selected); if (test_name == "restore") begin run_restore(); pass(); end end
   initial begin wait (selected); if (test_name == "gain") begin run_gain(); pass(); end end
-  initial begin wait (selected); if (test_name == "retune") begin run_retune(); pass(); end end
+  initial begin wait (selected); if (test_name == "retune") begin run_retune(); run_then(); pass(); end end
   initial begin wait (selected); if (test_name == "limits") begin run_limits(); run_then(); pass(); end end
   initial begin wait (selected); if (test_name == "start_fail") begin run_start_fail(); pass(); end end
+  initial begin wait (selected); if (test_name == "old_driver") begin run_old_driver(); pass(); end end
+  initial begin wait (selected); if (test_name == "nstart_rewrite") begin run_nstart_rewrite(); pass(); end end
+  initial begin wait (selected); if (test_name == "search_window") begin run_search_window(); pass(); end end
 
 endmodule
--- a/tb/creq_tb_runs.svh
+++ b/tb/creq_tb_runs.svh
@@ -2213,6 +2213,29 @@
       fail($sformatf("write of 0x%04h placed at %0.3f ns, wanted %0.3f ns", addr, bus.address_ns, edge_ns));
   endtask
 
+  task automatic read_on_edge(input logic [15:0] addr, output logic [31:0] data, input real edge_ns);
+    wait_until(edge_ns - 1.0);
+    read_ok(addr, data);
+    if (bus.address_ns < edge_ns - 0.01 || bus.address_ns > edge_ns + 0.01)
+      fail($sformatf("read of 0x%04h placed at %0.3f ns, wanted %0.3f ns", addr, bus.address_ns, edge_ns));
+  endtask
+
+  // 0 before the START_FAIL edge, 1 between it and the ROLLBACK edge, 2 after both
+  function automatic int edge_class(input logic start_fail_bit, input logic rollback_bit);
+    if (!start_fail_bit && !rollback_bit) return 0;
+    if (start_fail_bit && !rollback_bit) return 1;
+    if (start_fail_bit && rollback_bit) return 2;
+    return -1;
+  endfunction
+
+  function automatic string class_name(input int seen);
+    case (seen)
+      0: return "neither";
+      1: return "START_FAIL alone";
+      default: return "both";
+    endcase
+  endfunction
+
   task automatic wait_irq_rise(input real since, input int limit, input string what);
     for (int waits = 0; waits < limit && irq_rose_ns < since; waits++) wait_hclk(1);
     if (irq_rose_ns < since) fail($sformatf("%s: irq never rose", what));
@@ -2222,12 +2245,14 @@
   // adaptive lock, so the lanes switch in the middle of their channel's step.
   int step_origin [0:3];
 
+  task automatic turn_lane(input int c, input logic turned);
+    wait_clk(((256 - (now_tick() - step_origin[c])) % 512 + 512) % 512);
+    if (turned) lanes_turned(1 << c, 0.146, 0.146);
+    else `LANE(c, source = SRC_ZERO)
+  endtask
+
   task automatic turn_lanes(input logic turned);
-    for (int c = 0; c < 4; c++) begin
-      wait_clk(((256 - (now_tick() - step_origin[c])) % 512 + 512) % 512);
-      if (turned) lanes_turned(1 << c, 0.146, 0.146);
-      else `LANE(c, source = SRC_ZERO)
-    end
+    for (int c = 0; c < 4; c++) turn_lane(c, turned);
   endtask
 
   // one iteration of symbols turned by 0.146 rad, which rolls back, after one of zeros, which saves
@@ -2264,7 +2289,9 @@
     real quiet_event;
     real quiet_edge;
     logic [31:0] events;
-    start_run("start_fail", 1.0e6);
+    real window_offset [0:3][0:4];
+    int window_class [0:3][0:4];
+    start_run("start_fail", 2.0e6);
     expect_read(TOP_CONFIG, {20'h0, 4'd1, 4'd4, 4'(taps)}, "CONFIG of release 1.2");
 
     // clock periods as simulated
@@ -2456,6 +2483,78 @@
         $display("start_fail: ch%0d, irq pulsed before the later clear, so the earlier one landed in the event's cycle", c);
     end
 
+    // Reads of IRQ_STATUS around the boundary that the clears found, one a channel a round. A round
+    // moves the bus's edges against the event by round_ns modulo hclk_period, so five rounds place
+    // the reads less than one clk period apart over one hclk period. Five more rounds place a clear
+    // of both bits at each read's offset. A write and a read placed on the same edge take the same
+    // path through the bridge and land in the same clk cycle, so each clear is judged by the read.
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      for (int r = 0; r < 5; r++) begin
+        turn_before(rose[0] + real'(round - 1) * round_ns, step_ns);
+        for (int c = 0; c < 4; c++) begin
+          real event_ns;
+          real edge_ns;
+          int seen;
+          event_ns = rose[c] + real'(round - 1) * round_ns;
+          if (sweep == 0) begin
+            edge_ns = fall_ns + hclk_period * $floor((event_ns + (low[c] + high[c]) / 2.0 - fall_ns) / hclk_period + 0.5);
+            read_on_edge(TOP_IRQ_STATUS, data, edge_ns);
+            window_offset[c][r] = edge_ns - event_ns;
+            window_class[c][r] = edge_class(data[12 + c], data[8 + c]);
+            if (window_class[c][r] < 0)
+              fail($sformatf("ch%0d: IRQ_STATUS 0x%08h, ROLLBACK without START_FAIL %0.3f ns from the event",
+                             c, data, window_offset[c][r]));
+          end else begin
+            edge_ns = event_ns + window_offset[c][r];
+            write_on_edge(TOP_IRQ_STATUS, 32'h1100 << c, edge_ns);
+          end
+          wait_until(event_ns + 120.0);
+          read_ok(TOP_IRQ_STATUS, data);
+          seen = {data[12 + c], data[8 + c]};
+          if (sweep == 0 && seen != 3)
+            fail($sformatf("ch%0d, round %0d: IRQ_STATUS 0x%08h after a read placed at its event", c, round, data));
+          if (sweep == 1 && seen != (window_class[c][r] == 0 ? 3 : window_class[c][r] == 1 ? 1 : 0))
+            fail($sformatf("ch%0d: a clear of START_FAIL and ROLLBACK %0.3f ns from the event left IRQ_STATUS 0x%08h, the read there saw %0s",
+                           c, window_offset[c][r], data, class_name(window_class[c][r])));
+          write_ok(TOP_IRQ_STATUS, 32'h1100 << c);
+        end
+        round++;
+      end
+
+      // the reads' classes rise with their offsets, and one read lands between the edges
+      for (int c = 0; sweep == 0 && c < 4; c++) begin
+        int order [0:4];
+        int alone;
+        int ahead;
+        for (int i = 0; i < 5; i++) order[i] = i;
+        for (int i = 0; i < 5; i++)
+          for (int j = i + 1; j < 5; j++)
+            if (window_offset[c][order[j]] < window_offset[c][order[i]]) begin
+              int swap;
+              swap = order[i];
+              order[i] = order[j];
+              order[j] = swap;
+            end
+        alone = -1;
+        ahead = -1;
+        for (int i = 0; i < 5; i++) begin
+          if (i > 0 && window_offset[c][order[i]] - window_offset[c][order[i - 1]] >= clk_ns)
+            fail($sformatf("ch%0d: reads %0.3f and %0.3f ns from the event, more than one clk period apart", c,
+                           window_offset[c][order[i - 1]], window_offset[c][order[i]]));
+          if (i > 0 && window_class[c][order[i]] < window_class[c][order[i - 1]])
+            fail($sformatf("ch%0d: a read %0.3f ns from the event saw more than one at %0.3f ns", c,
+                           window_offset[c][order[i - 1]], window_offset[c][order[i]]));
+          if (window_class[c][order[i]] == 0) ahead = order[i];
+          if (window_class[c][order[i]] == 1 && alone < 0) alone = order[i];
+        end
+        if (alone < 0 || ahead < 0)
+          fail($sformatf("ch%0d: no read saw START_FAIL without ROLLBACK after one that saw neither, reads from %0.3f to %0.3f ns",
+                         c, window_offset[c][order[0]], window_offset[c][order[4]]));
+        $display("start_fail: ch%0d, a read %0.3f ns from the event saw neither bit and one %0.3f ns saw START_FAIL alone",
+                 c, window_offset[c][ahead], window_offset[c][alone]);
+      end
+    end
+
     // The engine takes a mean five cycles before its write-back, and a write placed from high - 6
     // to low - 1 clk periods after the event lands in one of those cycles. The first of channels
     // 0 to 2 with a falling edge of hclk in that window is taken, over further rounds if need be.
@@ -2511,3 +2610,232 @@
     wait_hclk(4);
     if (irq !== 1'b0) fail("irq high after rst_n");
   endtask
+
+  // channel 0 alone into adaptive lock at ENG_NSTART = ENG_NMIN, on zero means
+  task automatic lock_channel0(input string what);
+    logic [31:0] data;
+    write_ok(ENG_NSTART, 32'(FAIL_NTH));
+    write_ok(ENG_NMIN, 32'(FAIL_NTH));
+    write_ok(ENG_BOOST, 32'h0100);
+    `LANE(0, seed = 32'h5fa1_0000)
+    `LANE(0, order = 1)
+    `LANE(0, valid_percent = 100)
+    `LANE(0, source = SRC_ZERO)
+    `LANE(0, check = CHK_OFF)
+    write_ok(chan(0, CH_CTRL), 32'h0911);
+    step_origin[0] = now_tick();
+    write_ok(ENG_CTRL, 32'h1);
+    for (int polls = 0; polls < 80; polls++) begin
+      wait_clk(512);
+      read_ok(eng_channel(0, 0), data);
+      if (data[1:0] == 2'(STATE_ADAPTIVE)) return;
+    end
+    fail($sformatf("%s: ch0 never reached adaptive lock", what));
+  endtask
+
+  // symbols turned through the middle of the iteration that ends at iteration_end_ns
+  task automatic turn_iteration(input real iteration_end_ns, input real step_ns);
+    wait_until(iteration_end_ns - 40.0 * step_ns);
+    turn_lane(0, 1'b1);
+    wait_until(iteration_end_ns - 10.0 * step_ns);
+    turn_lane(0, 1'b0);
+  endtask
+
+  task automatic wait_status(input int bit_index, input int limit, output logic [31:0] data, output real seen_ns,
+                             input string what);
+    for (int polls = 0; polls < limit; polls++) begin
+      wait_clk(16);
+      read_ok(TOP_IRQ_STATUS, data);
+      if (data[bit_index] === 1'b1) begin
+        seen_ns = $realtime;
+        return;
+      end
+    end
+    fail($sformatf("%s: IRQ_STATUS bit %0d never set", what, bit_index));
+  endtask
+
+  // A driver of release 1.1 writes all ones to IRQ_ENABLE and clears the bits that it knows,
+  // so a start failure leaves START_FAIL set and enabled and irq high.
+  task automatic run_old_driver();
+    logic [31:0] data;
+    real seen_ns;
+    start_run("old_driver", 1.0e6);
+    write_ok(TOP_IRQ_ENABLE, 32'hffff_ffff);
+    expect_read(TOP_IRQ_ENABLE, 32'h0000_ffff, "IRQ_ENABLE after the driver's write of all ones");
+    lock_channel0("old driver");
+    wait_hclk(8);
+    if (irq !== 1'b1) fail("irq low with LOCK of ch0 pending and enabled");
+    read_ok(TOP_IRQ_STATUS, data);
+    if (data !== 32'h0000_0001) fail($sformatf("IRQ_STATUS 0x%08h after the lock of ch0", data));
+    write_ok(TOP_IRQ_STATUS, data & 32'h0000_0fff);
+    wait_hclk(8);
+    if (irq !== 1'b0) fail("irq high after the driver cleared LOCK");
+
+    // the rollback at ENG_NSTART raises START_FAIL and ROLLBACK
+    turn_lane(0, 1'b1);
+    wait_iteration_step(0, 40, "old driver");
+    turn_lane(0, 1'b0);
+    wait_status(IRQ_ROLLBACK, 400, data, seen_ns, "old driver");
+    wait_hclk(8);
+    for (int entry = 0; entry < 3; entry++) begin
+      if (irq !== 1'b1) fail($sformatf("irq low at the driver's entry %0d", entry));
+      read_ok(TOP_IRQ_STATUS, data);
+      if (data !== (entry == 0 ? 32'h0000_1100 : 32'h0000_1000))
+        fail($sformatf("IRQ_STATUS 0x%08h at the driver's entry %0d", data, entry));
+      write_ok(TOP_IRQ_STATUS, data & 32'h0000_0fff);
+      wait_hclk(8);
+      if (irq !== 1'b1) fail($sformatf("irq fell after the driver's clear %0d, with START_FAIL set and enabled", entry));
+    end
+
+    // START_FAIL disabled, then cleared
+    write_ok(TOP_IRQ_ENABLE, 32'h0000_0fff);
+    wait_hclk(8);
+    if (irq !== 1'b0) fail("irq high with START_FAIL set but disabled");
+    expect_read(TOP_IRQ_STATUS, 32'h0000_1000, "IRQ_STATUS with START_FAIL disabled");
+    write_ok(TOP_IRQ_STATUS, 32'h0000_1000);
+    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing START_FAIL");
+    write_ok(TOP_IRQ_ENABLE, 32'hffff_ffff);
+    wait_hclk(8);
+    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
+  endtask
+
+  // ENG_NSTART rewritten while the start-failure flag is set. The next rollback restores Nth from
+  // Nprev, keeps the flag and raises START_FAIL again, and with ENG_NSTART back at Nth the rollback
+  // after that leaves adaptive lock.
+  localparam int REWRITTEN_NTH = 200;
+
+  task automatic run_nstart_rewrite();
+    logic [31:0] data;
+    real clk_ns;
+    real step_ns;
+    real began;
+    real seen_ns;
+    start_run("nstart_rewrite", 1.0e6);
+    @(posedge clk);
+    began = $realtime;
+    wait_clk(100);
+    clk_ns = ($realtime - began) / 100.0;
+    step_ns = 512.0 * clk_ns;
+    lock_channel0("ENG_NSTART rewrite");
+    write_ok(TOP_IRQ_STATUS, 32'h0000_0001);
+
+    // flag set by the rollback at ENG_NSTART
+    turn_lane(0, 1'b1);
+    wait_iteration_step(0, 40, "first rollback");
+    turn_lane(0, 1'b0);
+    wait_status(IRQ_ROLLBACK, 400, data, seen_ns, "first rollback");
+    if (data[15:0] !== 16'h1100) fail($sformatf("IRQ_STATUS 0x%08h after the rollback at ENG_NSTART", data));
+    read_ok(eng_channel(0, 0), data);
+    if (data[3:0] != 4'hf) fail($sformatf("CH_STATE 0x%08h after the rollback at ENG_NSTART", data));
+    write_ok(ENG_NSTART, 32'(REWRITTEN_NTH));
+    write_ok(TOP_IRQ_STATUS, 32'h0000_1100);
+
+    // Nth differs from ENG_NSTART, and the flag stays set
+    turn_iteration(seen_ns + 50.0 * step_ns, step_ns);
+    wait_status(IRQ_ROLLBACK, 800, data, seen_ns, "rollback after the rewrite");
+    if (data[15:0] !== 16'h1100)
+      fail($sformatf("IRQ_STATUS 0x%08h after a rollback with the flag set and ENG_NSTART rewritten", data));
+    read_ok(eng_channel(0, 0), data);
+    if (data[3:0] != 4'hf) fail($sformatf("CH_STATE 0x%08h after the rollback with ENG_NSTART rewritten", data));
+    expect_read(eng_channel(0, 8), {16'(REWRITTEN_NTH), 16'(FAIL_NTH)}, "CH_NTH after the rollback with ENG_NSTART rewritten");
+    read_ok(eng_channel(0, 20), data);
+    if (data[23:0] !== 24'h00_0002) fail($sformatf("CH_EVENTS 0x%08h after two rollbacks", data));
+    write_ok(ENG_NSTART, 32'(FAIL_NTH));
+    write_ok(TOP_IRQ_STATUS, 32'h0000_1100);
+
+    // Nth at ENG_NSTART with the flag set
+    turn_iteration(seen_ns + 50.0 * step_ns, step_ns);
+    wait_status(IRQ_REACQ, 800, data, seen_ns, "rollback with the flag set at ENG_NSTART");
+    wait_clk(16);
+    expect_read(TOP_IRQ_STATUS, 32'h0000_0010, "IRQ_STATUS after leaving adaptive lock");
+    read_ok(eng_channel(0, 0), data);
+    if (data[1:0] == 2'(STATE_ADAPTIVE) || data[3] !== 1'b0)
+      fail($sformatf("CH_STATE 0x%08h after the rollback with the flag set at ENG_NSTART", data));
+  endtask
+
+  // Initial lock on means that climb through the search. A channel's centre word after the lock
+  // must take the average of its last 50 means, which an average over another window of the
+  // history misses. The channels run one at a time, so that one poll a step stays in step with
+  // the channel's means.
+  localparam int SEARCH_GAIN = 10;
+  localparam int SEARCH_OFFSET = -45;
+  localparam int SEARCH_RAMP = 4;
+
+  task automatic run_search_window();
+    logic [31:0] state;
+    logic [31:0] mean;
+    logic [31:0] before_state;
+    logic [31:0] before_mean;
+    int boundary;
+    int window [$];
+    int low;
+    int high;
+    longint sum;
+    longint average;
+    logic locked;
+    start_run("search_window", 1.0e6);
+    write_ok(ENG_BOOST, 32'h0100);
+    for (int c = 0; c < 4; c++) begin
+      write_ok(chan(c, CH_LOOP), 32'(SEARCH_GAIN << 8) | 32'd3);
+      `LANE(c, seed = 32'h5ea7_0000 + 32'(c))
+      `LANE(c, order = 2)
+      `LANE(c, carrier_freq = SEARCH_OFFSET << SEARCH_GAIN)
+      `LANE(c, carrier_jitter = 83_443_000)
+      `LANE(c, source = SRC_CARRIER)
+      `LANE(c, check = CHK_OFF)
+    end
+
+    for (int c = 0; c < 4; c++) begin
+      write_ok(ENG_CTRL, 32'(1 << c));
+      write_ok(chan(c, CH_CTRL), 32'h0900 | 32'h0020 | CTRL_LOOP | CTRL_ENABLE);
+
+      // the step boundary from the first mean that the engine takes
+      read_ok(eng_channel(c, 16), before_mean);
+      read_ok(eng_channel(c, 0), before_state);
+      boundary = -1;
+      for (int tries = 0; tries < 200 && boundary < 0; tries++) begin
+        int polled;
+        polled = now_tick();
+        read_ok(eng_channel(c, 16), mean);
+        read_ok(eng_channel(c, 0), state);
+        if (mean !== before_mean || state !== before_state) boundary = polled - 40;
+        before_mean = mean;
+        before_state = state;
+      end
+      if (boundary < 0) fail($sformatf("ch%0d never delivered a mean", c));
+
+      // one poll a step, and the carrier moved after each
+      window = {};
+      locked = 1'b0;
+      for (int step = 1; step < 120 && !locked; step++) begin
+        while (now_tick() < boundary + 512 * step + 200) wait_clk(8);
+        read_ok(eng_channel(c, 0), state);
+        read_ok(eng_channel(c, 16), mean);
+        if (state[1:0] != 2'(STATE_SEARCH) && state[1:0] != 2'(STATE_BOOST))
+          fail($sformatf("ch%0d, step %0d: CH_STATE 0x%08h in the search", c, step, state));
+        window.push_back(int'($signed(mean[15:0])));
+        if (window.size() > 50) void'(window.pop_front());
+        locked = state[1:0] == 2'(STATE_BOOST);
+        if (!locked) `LANE(c, carrier_freq = (SEARCH_OFFSET + SEARCH_RAMP * step) << SEARCH_GAIN)
+      end
+      if (!locked) fail($sformatf("ch%0d never declared initial lock", c));
+
+      low = window[0];
+      high = window[0];
+      sum = 0;
+      foreach (window[i]) begin
+        if (window[i] < low) low = window[i];
+        if (window[i] > high) high = window[i];
+        sum += window[i];
+      end
+      if (window.size() != 50 || high - low < 100)
+        fail($sformatf("ch%0d: %0d means polled, from %0d to %0d, the check needs 50 spread over 100 or more", c,
+                       window.size(), low, high));
+      average = saturate(round_shift(1311 * sum, 16), 16);
+      expect_read(eng_channel(c, 4), 32'(saturate(average <<< SEARCH_GAIN, 32)),
+                  $sformatf("ch%0d CH_CENTRE after initial lock on means from %0d to %0d, average %0d", c, low, high,
+                            average));
+      write_ok(ENG_CTRL, 32'h0);
+      $display("search_window: ch%0d locked on means from %0d to %0d, average %0d", c, low, high, average);
+    end
+  endtask
