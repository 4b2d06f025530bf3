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
@@ -2264,7 +2287,9 @@
     real quiet_event;
     real quiet_edge;
     logic [31:0] events;
-    start_run("start_fail", 1.0e6);
+    real window_offset [0:3][0:4];
+    int window_class [0:3][0:4];
+    start_run("start_fail", 2.0e6);
     expect_read(TOP_CONFIG, {20'h0, 4'd1, 4'd4, 4'(taps)}, "CONFIG of release 1.2");
 
     // clock periods as simulated
@@ -2456,6 +2481,78 @@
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
