--- a/rtl/top/creq_top.sv
+++ b/rtl/top/creq_top.sv
@@ -111,6 +111,8 @@
   logic [3:0]          lock_event;
   logic [3:0]          reacquire_event;
   logic [3:0]          rollback_event;
+  logic                start_fail;
+  logic [1:0]          start_fail_chan;
 
   logic [3:0]          cfg_req;
   logic [3:0]          cfg_write;
@@ -229,6 +231,8 @@
     .lock_event      (lock_event),
     .reacquire_event (reacquire_event),
     .rollback_event  (rollback_event),
+    .start_fail      (start_fail),
+    .start_fail_chan (start_fail_chan),
     .core_ready      (core_ready),
     .irq_level       (core_irq)
   );
@@ -262,7 +266,9 @@
     .engine_rdata    (cfg_rdata),
     .lock_event      (lock_event),
     .reacquire_event (reacquire_event),
-    .rollback_event  (rollback_event)
+    .rollback_event  (rollback_event),
+    .start_fail      (start_fail),
+    .start_fail_chan (start_fail_chan)
   );
 
   cfg_arbiter u_arbiter0 (
--- a/rtl/top/lock_engine.sv
+++ b/rtl/top/lock_engine.sv
@@ -31,7 +31,9 @@
 
   output logic [3:0]  lock_event,
   output logic [3:0]  reacquire_event,
-  output logic [3:0]  rollback_event
+  output logic [3:0]  rollback_event,
+  output logic        start_fail,
+  output logic [1:0]  start_fail_chan
 );
 
   localparam logic [1:0] OFF = 2'd0;
@@ -492,6 +494,11 @@
     end
   end
 
+  // a rollback that leaves the start-failure flag set, in the write-back
+  // cycle itself, one cycle ahead of rollback_event
+  assign start_fail = (state == WRITEBACK) && enable[chan] && raise_rollback && work.fail;
+  assign start_fail_chan = chan;
+
   // save, restore and retune, one sequencer a channel so that the four can overlap
   for (genvar c = 0; c < 4; c++) begin : gen_sequencer
     lock_sequencer #(
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -15,18 +15,22 @@
   input  logic [3:0]  lock_event,
   input  logic [3:0]  reacquire_event,
   input  logic [3:0]  rollback_event,
+  input  logic        start_fail,
+  input  logic [1:0]  start_fail_chan,
 
   output logic        core_ready,
   output logic        irq_level
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4352_4551;
-  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'd4, 4'(N_TAPS)};
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] CONFIG_VALUE = {20'd0, REVISION, 4'd4, 4'(N_TAPS)};
 
-  logic [11:0] irq_status;
-  logic [11:0] irq_enable;
-  logic [11:0] irq_events;
-  logic [11:0] irq_clear;
+  logic [15:0] irq_status;
+  logic [15:0] irq_enable;
+  logic [15:0] irq_events;
+  logic [15:0] irq_clear;
+  logic [3:0]  start_fail_event;
   logic        status_write;
   logic        enable_write;
 
@@ -59,10 +63,10 @@
         err = write;
       end
       10'h003: begin
-        rdata = {20'd0, irq_status};
+        rdata = {16'd0, irq_status};
       end
       10'h004: begin
-        rdata = {20'd0, irq_enable};
+        rdata = {16'd0, irq_enable};
       end
       default: begin
         err = 1'b1;
@@ -72,12 +76,13 @@
 
   // interrupts
   // an event in the cycle of a clearing write stays set
-  assign irq_events = {rollback_event, reacquire_event, lock_event};
-  assign irq_clear = status_write ? wdata[11:0] : 12'd0;
+  assign start_fail_event = start_fail ? (4'b0001 << start_fail_chan) : 4'b0000;
+  assign irq_events = {start_fail_event, rollback_event, reacquire_event, lock_event};
+  assign irq_clear = status_write ? wdata[15:0] : 16'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_status <= 12'd0;
+      irq_status <= 16'd0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_events;
     end
@@ -85,9 +90,9 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_enable <= 12'd0;
+      irq_enable <= 16'd0;
     end else if (enable_write) begin
-      irq_enable <= wdata[11:0];
+      irq_enable <= wdata[15:0];
     end
   end
 
--- a/tb/creq_tb.sv
+++ b/tb/creq_tb.sv
@@ -350,7 +350,7 @@
     logic [31:0] data;
     read_ok(TOP_CONFIG, data);
     taps = int'(data[3:0]);
-    if (taps < 4 || taps > 8 || data[7:4] != 4'd4 || data[31:8] != 0)
+    if (taps < 4 || taps > 8 || data[7:4] != 4'd4 || data[31:8] != 24'h1)
       fail($sformatf("CONFIG 0x%08h: N_TAPS must be 4 to 8 with 4 channels", data));
     for (int c = 0; c < 4; c++) `LANE(c, taps = taps)
   endtask
@@ -372,7 +372,7 @@
 
   task automatic start_run(input string name, input real limit_ns);
     test_name = name;
-    watchdog_ns = limit_ns;
+    watchdog_ns = $realtime + limit_ns;
     reset_both();
     wait_ready("start");
     read_config();
@@ -417,11 +417,23 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     verbose = $test$plusargs("verbose");
     case (test_name)
-      "workload", "orders", "lock", "regs", "boot", "disable", "rst_core", "rst_bus", "restore", "gain", "retune", "limits": selected = 1'b1;
+      "workload", "orders", "lock", "regs", "boot", "disable", "rst_core", "rst_bus", "restore", "gain", "retune", "limits",
+        "start_fail": selected = 1'b1;
       default: fail($sformatf("no run named %s", test_name));
     endcase
   end
 
+  // +then=NAME runs a second test after the first, from a reset, since the
+  // sign-off bench takes at most 12 runs
+  task automatic run_then();
+    string then_name;
+    if (!$value$plusargs("then=%s", then_name)) return;
+    case (then_name)
+      "start_fail": run_start_fail();
+      default: fail($sformatf("no run named %s to follow", then_name));
+    endcase
+  endtask
+
   initial begin wait (selected); if (test_name == "workload") begin run_workload(); pass(); end end
   initial begin wait (selected); if (test_name == "orders") begin run_orders(); pass(); end end
   initial begin wait (selected); if (test_name == "lock") begin run_lock(); pass(); end end
@@ -433,6 +445,7 @@
   initial begin wait (selected); if (test_name == "restore") begin run_restore(); pass(); end end
   initial begin wait (selected); if (test_name == "gain") begin run_gain(); pass(); end end
   initial begin wait (selected); if (test_name == "retune") begin run_retune(); pass(); end end
-  initial begin wait (selected); if (test_name == "limits") begin run_limits(); pass(); end end
+  initial begin wait (selected); if (test_name == "limits") begin run_limits(); run_then(); pass(); end end
+  initial begin wait (selected); if (test_name == "start_fail") begin run_start_fail(); pass(); end end
 
 endmodule
--- a/tb/creq_tb_pkg.sv
+++ b/tb/creq_tb_pkg.sv
@@ -45,6 +45,7 @@
   localparam int IRQ_LOCK = 0;
   localparam int IRQ_REACQ = 4;
   localparam int IRQ_ROLLBACK = 8;
+  localparam int IRQ_START_FAIL = 12;
 
   // engine states
   localparam int STATE_OFF = 0;
--- a/tb/creq_tb_runs.svh
+++ b/tb/creq_tb_runs.svh
@@ -139,7 +139,7 @@
 
     // reset values
     expect_read(TOP_ID, 32'h4352_4551, "ID");
-    expect_read(TOP_CONFIG, {24'h0, 4'd4, 4'(taps)}, "CONFIG");
+    expect_read(TOP_CONFIG, {20'h0, 4'd1, 4'd4, 4'(taps)}, "CONFIG");
     expect_read(TOP_STATUS, 32'hf1, "STATUS");
     expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS");
     expect_read(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
@@ -211,7 +211,7 @@
     expect_read(chan(0, CH_SINE + 16'h3fc), sine_word(255), "SINE[255] after refused writes");
     // top and engine registers
     write_ok(TOP_IRQ_ENABLE, 32'hffff_ffff);
-    expect_read(TOP_IRQ_ENABLE, 32'h0000_0fff, "IRQ_ENABLE all ones");
+    expect_read(TOP_IRQ_ENABLE, 32'h0000_ffff, "IRQ_ENABLE all ones");
     write_ok(TOP_IRQ_ENABLE, 32'h0000_0a5a);
     expect_read(TOP_IRQ_ENABLE, 32'h0000_0a5a, "IRQ_ENABLE pattern");
     if (irq !== 1'b0) fail("irq with IRQ_STATUS clear");
@@ -317,7 +317,7 @@
     write_error(TOP_CONFIG, 32'h0, "CONFIG is read-only");
     write_error(TOP_STATUS, 32'h0, "STATUS is read-only");
     expect_read(TOP_ID, 32'h4352_4551, "ID after a refused write");
-    expect_read(TOP_CONFIG, {24'h0, 4'd4, 4'(taps)}, "CONFIG after a refused write");
+    expect_read(TOP_CONFIG, {20'h0, 4'd1, 4'd4, 4'(taps)}, "CONFIG after a refused write");
     for (int c = 0; c < 4; c += 3) begin
       read_only[0] = eng_channel(c, 0);
       read_only[1] = eng_channel(c, 8);
@@ -1249,7 +1249,7 @@
     if (irq !== 1'b1) fail("irq low with ROLLBACK pending and enabled");
     for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), ADAPTING);
     write_ok(TOP_IRQ_STATUS, 32'h0fff);
-    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
+    expect_read(TOP_IRQ_STATUS, 32'h0000_f000, "IRQ_STATUS after clearing");
     wait_hclk(8);
     if (irq !== 1'b0) fail("irq still high after IRQ_STATUS was cleared");
 
@@ -1291,7 +1291,7 @@
     int     rollbacks;
     int     narrowings;
     int     returns;
-    logic [11:0] irq_bits;
+    logic [15:0] irq_bits;
     longint centre;
     int     entries;
   } engine_model_t;
@@ -1322,7 +1322,7 @@
     logic [31:0] data;
     logic [31:0] before_state;
     logic [31:0] before_mean;
-    logic [11:0] seen_irq;
+    logic [15:0] seen_irq;
     int boundary;
     int step;
     int m;
@@ -1414,7 +1414,7 @@
     for (step = 1; step < 480 && !returned_again; step++) begin
       while (now_tick() < boundary + 512 * step + 200) wait_clk(8);
       lock_poll(0, state, mean, nth, events, status);
-      seen_irq |= status[11:0];
+      seen_irq |= status[15:0];
       m = int'($signed(mean[15:0]));
       where = $sformatf("step %0d, mean %0d, CH_STATE 0x%08h", step, m, state);
       decision = 0;
@@ -1486,10 +1486,9 @@
             if (model.mvmax > 2 * model.nth) begin
               decision = 1;
               if (model.nth < NSTART) begin
-                // whether this rollback also sets the start-failure flag is not stated
+                // the flag is left as it is, so START_FAIL is not raised
                 model.nth = model.nprev;
                 model.nprev = NSTART;
-                model.start_fail = -1;
                 model.rollbacks++;
                 model.irq_bits[IRQ_ROLLBACK] = 1'b1;
               end else if (model.start_fail == 1 || (model.start_fail < 0 && state[1:0] == 2'(STATE_SEARCH))) begin
@@ -1498,6 +1497,7 @@
                 model.start_fail = 1;
                 model.rollbacks++;
                 model.irq_bits[IRQ_ROLLBACK] = 1'b1;
+                model.irq_bits[IRQ_START_FAIL] = 1'b1;
               end
             end else if (model.mvmax < model.nth && model.nth > NMIN) begin
               decision = 2;
@@ -1578,9 +1578,9 @@
       if (events[23:0] !== {8'(model.returns), 8'(model.narrowings), 8'(model.rollbacks)})
         fail($sformatf("%s: CH_EVENTS 0x%08h, the algorithm gives %0d returns %0d narrowings %0d rollbacks",
                        where, events, model.returns, model.narrowings, model.rollbacks));
-      if ({status[IRQ_ROLLBACK], status[IRQ_REACQ], status[IRQ_LOCK]} !==
-          {model.irq_bits[IRQ_ROLLBACK], model.irq_bits[IRQ_REACQ], model.irq_bits[IRQ_LOCK]})
-        fail($sformatf("%s: IRQ_STATUS 0x%08h for channel 0, the algorithm gives 0x%03h", where, status, model.irq_bits));
+      if ({status[IRQ_START_FAIL], status[IRQ_ROLLBACK], status[IRQ_REACQ], status[IRQ_LOCK]} !==
+          {model.irq_bits[IRQ_START_FAIL], model.irq_bits[IRQ_ROLLBACK], model.irq_bits[IRQ_REACQ], model.irq_bits[IRQ_LOCK]})
+        fail($sformatf("%s: IRQ_STATUS 0x%08h for channel 0, the algorithm gives 0x%04h", where, status, model.irq_bits));
       if (step % 16 == 0 || decision != 0) begin
         read_ok(eng_channel(0, 12), data);
         if (model.state == STATE_SEARCH && data !== 32'h7fff_8000)
@@ -1620,11 +1620,11 @@
       end
       if (state[1:0] == 2'(STATE_BOOST) && model.irq_bits[IRQ_LOCK] && status[IRQ_LOCK]) begin
         // write one to clear channel 0's flags
-        write_ok(TOP_IRQ_STATUS, 32'h0111);
+        write_ok(TOP_IRQ_STATUS, 32'h1111);
         model.irq_bits = '0;
         read_ok(TOP_IRQ_STATUS, data);
-        seen_irq |= data[11:0];
-        if (data[8] | data[4] | data[0]) fail($sformatf("%s: IRQ_STATUS 0x%08h after clearing channel 0", where, data));
+        seen_irq |= data[15:0];
+        if (data[12] | data[8] | data[4] | data[0]) fail($sformatf("%s: IRQ_STATUS 0x%08h after clearing channel 0", where, data));
       end else if (status[11:0] != 0) begin
         wait_hclk(2);
         if (irq !== 1'b1) fail($sformatf("%s: irq low with IRQ_STATUS 0x%03h enabled", where, status[11:0]));
@@ -1637,16 +1637,17 @@
     // the other channels went the same way
     wait_clk(1024);
     read_ok(TOP_IRQ_STATUS, status);
-    seen_irq |= status[11:0];
+    seen_irq |= status[15:0];
     for (int c = 1; c < 4; c++) begin
       read_ok(eng_channel(c, 0), state);
       read_ok(eng_channel(c, 20), events);
       if (events[7:0] < 2 || events[15:8] == 0 || events[23:16] < 2)
         fail($sformatf("ch%0d: CH_STATE 0x%08h CH_EVENTS 0x%08h at the end", c, state, events));
-      if (!seen_irq[IRQ_LOCK + c] || !seen_irq[IRQ_REACQ + c] || !seen_irq[IRQ_ROLLBACK + c])
-        fail($sformatf("ch%0d: IRQ_STATUS bits seen 0x%03h", c, seen_irq));
+      if (!seen_irq[IRQ_LOCK + c] || !seen_irq[IRQ_REACQ + c] || !seen_irq[IRQ_ROLLBACK + c] ||
+          !seen_irq[IRQ_START_FAIL + c])
+        fail($sformatf("ch%0d: IRQ_STATUS bits seen 0x%04h", c, seen_irq));
     end
-    write_ok(TOP_IRQ_STATUS, 32'h0fff);
+    write_ok(TOP_IRQ_STATUS, 32'hffff);
     read_ok(TOP_IRQ_STATUS, data);
     wait_hclk(6);
     if (data == 0 && irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
@@ -2183,3 +2184,329 @@
     disable_all("clamped detector");
     check_symbols(20000, "clamped detector");
   endtask
+
+  // START_FAIL: each channel rolls back at ENG_NSTART with its start-failure flag clear. The
+  // channels run 640 cycles apart, so that one event at a time reaches IRQ_STATUS and irq.
+  localparam int FAIL_NTH = 128;
+  localparam int ROUND_STEPS = 100;
+
+  real  irq_rose_ns = -1.0;
+  real  irq_fell_ns = -1.0;
+  logic irq_held = 1'b0;
+
+  always @(negedge hclk) begin
+    if (irq === 1'b1 && irq_held !== 1'b1) irq_rose_ns = $realtime;
+    if (irq === 1'b0 && irq_held === 1'b1) irq_fell_ns = $realtime;
+    irq_held = irq;
+  end
+
+  task automatic wait_until(input real when);
+    if (when > $realtime) #(when - $realtime);
+  endtask
+
+  // the master drives an address phase on a falling edge of hclk
+  task automatic write_on_edge(input logic [15:0] addr, input logic [31:0] data, input real edge_ns);
+    wait_until(edge_ns - 1.0);
+    write_ok(addr, data);
+    if (bus.address_ns < edge_ns - 0.01 || bus.address_ns > edge_ns + 0.01)
+      fail($sformatf("write of 0x%04h placed at %0.3f ns, wanted %0.3f ns", addr, bus.address_ns, edge_ns));
+  endtask
+
+  task automatic wait_irq_rise(input real since, input int limit, input string what);
+    for (int waits = 0; waits < limit && irq_rose_ns < since; waits++) wait_hclk(1);
+    if (irq_rose_ns < since) fail($sformatf("%s: irq never rose", what));
+  endtask
+
+  // A step that holds only a few turned symbols may have every error clamped, which leaves
+  // adaptive lock, so the lanes switch in the middle of their channel's step.
+  int step_origin [0:3];
+
+  task automatic turn_lanes(input logic turned);
+    for (int c = 0; c < 4; c++) begin
+      wait_clk(((256 - (now_tick() - step_origin[c])) % 512 + 512) % 512);
+      if (turned) lanes_turned(1 << c, 0.146, 0.146);
+      else `LANE(c, source = SRC_ZERO)
+    end
+  endtask
+
+  // one iteration of symbols turned by 0.146 rad, which rolls back, after one of zeros, which saves
+  task automatic turn_before(input real event_ns, input real step_ns);
+    wait_until(event_ns - 40.0 * step_ns);
+    turn_lanes(1'b1);
+    wait_until(event_ns - 10.0 * step_ns);
+    turn_lanes(1'b0);
+  endtask
+
+  task automatic run_start_fail();
+    logic [31:0] data;
+    real clk_ns;
+    real fall_ns;
+    real step_ns;
+    real round_ns;
+    real began;
+    real cleared;
+    real first_event;
+    real last_event;
+    real rose [0:3];
+    real lag [0:3];
+    real low [0:3];
+    real high [0:3];
+    logic low_known [0:3];
+    logic high_known [0:3];
+    logic high_pulsed [0:3];
+    logic done [0:3];
+    int trials [0:3];
+    int round;
+    int polls;
+    int start;
+    int quiet;
+    real quiet_event;
+    real quiet_edge;
+    logic [31:0] events;
+    start_run("start_fail", 1.0e6);
+    expect_read(TOP_CONFIG, {20'h0, 4'd1, 4'd4, 4'(taps)}, "CONFIG of release 1.2");
+
+    // clock periods as simulated
+    @(posedge clk);
+    began = $realtime;
+    wait_clk(1000);
+    clk_ns = ($realtime - began) / 1000.0;
+    @(negedge hclk);
+    fall_ns = $realtime;
+    step_ns = 512.0 * clk_ns;
+    round_ns = real'(ROUND_STEPS) * step_ns;
+
+    // ENG_NMIN at ENG_NSTART stops narrowing, so an iteration of zeros saves and clears the flag
+    write_ok(ENG_NSTART, 32'(FAIL_NTH));
+    write_ok(ENG_NMIN, 32'(FAIL_NTH));
+    write_ok(ENG_BOOST, 32'h0100);
+    expect_read(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
+    for (int c = 0; c < 4; c++) begin
+      `LANE(c, seed = 32'h5fa1_0000 + 32'(c))
+      `LANE(c, order = 1)
+      `LANE(c, valid_percent = 100)
+      `LANE(c, source = SRC_ZERO)
+      `LANE(c, check = CHK_OFF)
+    end
+    start = now_tick();
+    for (int c = 0; c < 4; c++) begin
+      while (now_tick() < start + 640 * c) wait_clk(1);
+      write_ok(chan(c, CH_CTRL), 32'h0911);
+      step_origin[c] = now_tick();
+      write_ok(ENG_CTRL, 32'((2 << c) - 1));
+    end
+    wait_states(STATE_ADAPTIVE, 80, "lock on zero means");
+    expect_read(TOP_IRQ_STATUS, 32'h0000_000f, "IRQ_STATUS after the locks");
+    write_ok(TOP_IRQ_STATUS, 32'h0000_000f);
+
+    // first iteration: every event seen with IRQ_ENABLE clear
+    turn_lanes(1'b1);
+    wait_iteration_step(0, 40, "first iteration");
+    turn_lanes(1'b0);
+    first_event = 0.0;
+    for (int c = 0; c < 4; c++) begin
+      polls = 0;
+      do begin
+        wait_clk(16);
+        read_ok(TOP_IRQ_STATUS, data);
+        polls++;
+      end while (data[12 + c] !== 1'b1 && polls < 400);
+      if (c == 0) first_event = $realtime;
+      if (data[15:12] != 4'((2 << c) - 1))
+        fail($sformatf("ch%0d: IRQ_STATUS 0x%08h after its rollback at ENG_NSTART", c, data));
+      if (data[11:8] != 4'((2 << c) - 1))
+        fail($sformatf("ch%0d: IRQ_STATUS 0x%08h, ROLLBACK not raised with START_FAIL", c, data));
+      if (irq !== 1'b0) fail($sformatf("ch%0d: irq with IRQ_ENABLE clear", c));
+      read_ok(eng_channel(c, 0), data);
+      if (data[3:0] != 4'hf) fail($sformatf("ch%0d: CH_STATE 0x%08h after the first START_FAIL", c, data));
+      expect_read(eng_channel(c, 8), {16'(FAIL_NTH), 16'(FAIL_NTH)}, $sformatf("ch%0d CH_NTH after START_FAIL", c));
+    end
+
+    // irq follows IRQ_ENABLE, one bit at a time
+    wait_hclk(4);
+    if (irq !== 1'b0) fail("irq with IRQ_ENABLE clear");
+    for (int c = 0; c < 4; c++) begin
+      write_ok(TOP_IRQ_ENABLE, 32'h1000 << c);
+      expect_read(TOP_IRQ_ENABLE, 32'h1000 << c, "IRQ_ENABLE of one START_FAIL bit");
+      if (irq !== 1'b1) fail($sformatf("irq low with START_FAIL of ch%0d pending and enabled", c));
+      write_ok(TOP_IRQ_ENABLE, 32'h0);
+      wait_hclk(4);
+      if (irq !== 1'b0) fail($sformatf("irq high after START_FAIL of ch%0d was disabled", c));
+    end
+
+    // write one to clear
+    write_ok(TOP_IRQ_STATUS, 32'h0);
+    expect_read(TOP_IRQ_STATUS, 32'h0000_ff00, "IRQ_STATUS after a write of zeros");
+    for (int c = 0; c < 4; c++) begin
+      write_ok(TOP_IRQ_STATUS, 32'h1000 << c);
+      expect_read(TOP_IRQ_STATUS, {16'h0, 4'(4'hf << (c + 1)), 12'hf00},
+                  $sformatf("IRQ_STATUS after clearing START_FAIL of ch%0d", c));
+    end
+    write_ok(TOP_IRQ_ENABLE, 32'h1000);
+    wait_hclk(4);
+    if (irq !== 1'b0) fail("irq high with START_FAIL enabled but cleared");
+    write_ok(TOP_IRQ_STATUS, 32'h0000_0f00);
+    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing ROLLBACK");
+    write_ok(TOP_IRQ_ENABLE, 32'h0000_f000);
+
+    // Second failure: irq rises with the event, and falls after a clear. The two delays give the
+    // clear's placement that lands near the event, within an hclk period either way.
+    turn_before(first_event + round_ns, step_ns);
+    for (int c = 0; c < 4; c++) begin
+      began = $realtime;
+      wait_irq_rise(began, 4000, $sformatf("ch%0d, second START_FAIL", c));
+      rose[c] = irq_rose_ns;
+      write_ok(TOP_IRQ_STATUS, 32'h1000 << c);
+      cleared = bus.address_ns;
+      for (int waits = 0; waits < 40 && irq_fell_ns < rose[c]; waits++) wait_hclk(1);
+      if (irq_fell_ns < rose[c]) fail($sformatf("ch%0d: irq still high after START_FAIL was cleared", c));
+      lag[c] = irq_fell_ns - cleared;
+      read_ok(TOP_IRQ_STATUS, data);
+      if (data[15:8] != {4'h0, 4'h1 << c})
+        fail($sformatf("ch%0d: IRQ_STATUS 0x%08h after clearing its second START_FAIL", c, data));
+      read_ok(eng_channel(c, 0), data);
+      if (data[3:0] != 4'hf) fail($sformatf("ch%0d: CH_STATE 0x%08h after the second START_FAIL", c, data));
+      write_ok(TOP_IRQ_STATUS, 32'h100 << c);
+      low_known[c] = 1'b0;
+      high_known[c] = 1'b0;
+      high_pulsed[c] = 1'b0;
+      low[c] = 0.0;
+      high[c] = 0.0;
+      done[c] = 1'b0;
+      trials[c] = 0;
+    end
+
+    // The events repeat every 100 steps to the cycle, so each later clear is placed by its offset
+    // from the event's predicted time. A clear that lands in the event's cycle or before it leaves
+    // the bit set, a later one clears it. Once a set and a cleared trial lie less than one clk
+    // period apart, their clears landed in adjacent cycles, one of them the event's own. If irq
+    // pulsed in the cleared trial, the bit was set before that clear, so the set trial's clear
+    // landed in the event's cycle.
+    round = 2;
+    while (round < 14 && !(done[0] && done[1] && done[2] && done[3])) begin
+      turn_before(rose[0] + real'(round - 1) * round_ns, step_ns);
+      for (int c = 0; c < 4; c++) begin
+        real event_ns;
+        real target;
+        real edge_ns;
+        real offset;
+        logic placed;
+        event_ns = rose[c] + real'(round - 1) * round_ns;
+        placed = 1'b0;
+        offset = 0.0;
+        if (!done[c]) begin
+          if (low_known[c] && high_known[c]) target = (low[c] + high[c]) / 2.0;
+          else if (low_known[c]) target = low[c] + hclk_period;
+          else if (high_known[c]) target = high[c] - hclk_period;
+          else target = -lag[c];
+          edge_ns = fall_ns + hclk_period * $floor((event_ns + target - fall_ns) / hclk_period + 0.5);
+          placed = 1'b1;
+          if (low_known[c] && high_known[c]) begin
+            if (edge_ns - event_ns <= low[c]) edge_ns += hclk_period;
+            else if (edge_ns - event_ns >= high[c]) edge_ns -= hclk_period;
+            placed = edge_ns - event_ns > low[c] && edge_ns - event_ns < high[c];
+          end
+          if (placed) begin
+            write_on_edge(TOP_IRQ_STATUS, 32'h1000 << c, edge_ns);
+            offset = edge_ns - event_ns;
+            trials[c]++;
+          end
+        end
+        wait_until(event_ns + 120.0);
+        read_ok(TOP_IRQ_STATUS, data);
+        if (data[8 + c] !== 1'b1) fail($sformatf("ch%0d, round %0d: IRQ_STATUS 0x%08h without ROLLBACK", c, round, data));
+        if (data[12 + c] === 1'b1 && (irq_rose_ns < event_ns - hclk_period || irq_rose_ns > event_ns + hclk_period))
+          fail($sformatf("ch%0d, round %0d: irq rose at %0.3f ns, the event was due at %0.3f ns", c, round,
+                         irq_rose_ns, event_ns));
+        if (!placed && data[12 + c] !== 1'b1)
+          fail($sformatf("ch%0d, round %0d: IRQ_STATUS 0x%08h without START_FAIL", c, round, data));
+        if (placed) begin
+          if (data[12 + c] === 1'b1) begin
+            if (high_known[c] && offset >= high[c])
+              fail($sformatf("ch%0d: a clear %0.3f ns from the event left START_FAIL set, one at %0.3f ns cleared it",
+                             c, offset, high[c]));
+            if (!low_known[c] || offset > low[c]) low[c] = offset;
+            low_known[c] = 1'b1;
+          end else begin
+            if (low_known[c] && offset <= low[c])
+              fail($sformatf("ch%0d: a clear %0.3f ns from the event cleared START_FAIL, one at %0.3f ns left it set",
+                             c, offset, low[c]));
+            if (!high_known[c] || offset < high[c]) begin
+              high[c] = offset;
+              high_pulsed[c] = irq_rose_ns > event_ns + offset;
+            end
+            high_known[c] = 1'b1;
+          end
+          done[c] = low_known[c] && high_known[c] && high[c] - low[c] < clk_ns;
+          mark($sformatf("ch%0d, round %0d: clear at %0.3f ns, START_FAIL %b", c, round, offset, data[12 + c]));
+        end
+        read_ok(eng_channel(c, 0), data);
+        if (data[3:0] != 4'hf) fail($sformatf("ch%0d, round %0d: CH_STATE 0x%08h after START_FAIL", c, round, data));
+        write_ok(TOP_IRQ_STATUS, 32'h1100 << c);
+      end
+      round++;
+    end
+    for (int c = 0; c < 4; c++) begin
+      if (!done[c])
+        fail($sformatf("ch%0d: no clear placed within a clk period of the event's cycle after %0d trials", c, trials[c]));
+      $display("start_fail: ch%0d, %0d trials, START_FAIL kept by a clear %0.3f ns and cleared by one %0.3f ns from the event (clk %0.3f ns)",
+               c, trials[c], low[c], high[c], clk_ns);
+      if (high_pulsed[c])
+        $display("start_fail: ch%0d, irq pulsed before the later clear, so the earlier one landed in the event's cycle", c);
+    end
+
+    // The engine takes a mean five cycles before its write-back, and a write placed from high - 6
+    // to low - 1 clk periods after the event lands in one of those cycles. The first of channels
+    // 0 to 2 with a falling edge of hclk in that window is taken, over further rounds if need be.
+    quiet = -1;
+    for (int tries = 0; tries < 4 && quiet < 0; tries++) begin
+      for (int c = 0; c < 3 && quiet < 0; c++) begin
+        quiet_event = rose[c] + real'(round - 1) * round_ns;
+        quiet_edge = quiet_event + (low[c] + high[c]) / 2.0 - 3.5 * clk_ns;
+        quiet_edge = fall_ns + hclk_period * $floor((quiet_edge - fall_ns) / hclk_period + 0.5);
+        if (quiet_edge - quiet_event >= high[c] - 6.0 * clk_ns && quiet_edge - quiet_event <= low[c] - clk_ns)
+          quiet = c;
+      end
+      if (quiet < 0) begin
+        turn_before(rose[0] + real'(round - 1) * round_ns, step_ns);
+        wait_until(rose[3] + real'(round - 1) * round_ns + 120.0);
+        write_ok(TOP_IRQ_STATUS, 32'hff00);
+        round++;
+      end
+    end
+    if (quiet < 0) fail("no round placed a write of ENG_CTRL between the engine's take and write-back");
+
+    // EN cleared while the engine works on the mean raises nothing and counts nothing
+    turn_before(rose[0] + real'(round - 1) * round_ns, step_ns);
+    read_ok(eng_channel(quiet, 20), events);
+    write_on_edge(ENG_CTRL, 32'hf & ~(32'h1 << quiet), quiet_edge);
+    wait_until(quiet_event + 120.0);
+    read_ok(TOP_IRQ_STATUS, data);
+    if (data[12 + quiet] !== 1'b0 || data[8 + quiet] !== 1'b0)
+      fail($sformatf("IRQ_STATUS 0x%08h with EN of ch%0d cleared %0.3f ns from its rollback", data, quiet,
+                     quiet_edge - quiet_event));
+    expect_read(eng_channel(quiet, 0), 32'h0, $sformatf("CH_STATE of ch%0d with its EN cleared", quiet));
+    expect_read(eng_channel(quiet, 20), events, $sformatf("CH_EVENTS of ch%0d with its EN cleared", quiet));
+    $display("start_fail: EN of ch%0d cleared %0.3f ns from its event", quiet, quiet_edge - quiet_event);
+
+    // EN of channel 3 cleared some ten cycles before its write-back raises nothing
+    last_event = rose[3] + real'(round - 1) * round_ns;
+    write_on_edge(ENG_CTRL, 32'h7 & ~(32'h1 << quiet),
+                  fall_ns + hclk_period * $floor((last_event + low[3] - 10.0 - fall_ns) / hclk_period));
+    wait_until(last_event + 120.0);
+    read_ok(TOP_IRQ_STATUS, data);
+    if (data[15:0] != (16'h7700 & ~(16'h1100 << quiet)))
+      fail($sformatf("IRQ_STATUS 0x%08h with EN of ch3 cleared before its rollback", data));
+    expect_read(eng_channel(3, 0), 32'h0, "CH_STATE of ch3 with its EN cleared");
+
+    // reset clears the bits and IRQ_ENABLE
+    wait_hclk(4);
+    if (irq !== 1'b1) fail("irq low with START_FAIL pending and enabled");
+    pulse_core_reset(20.0);
+    wait_ready("after rst_n");
+    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
+    expect_read(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
+    for (int c = 0; c < 4; c++) expect_read(eng_channel(c, 0), 32'h0, "CH_STATE after rst_n");
+    wait_hclk(4);
+    if (irq !== 1'b0) fail("irq high after rst_n");
+  endtask
