`timescale 1ns/1ps

module creq_tb;
  import creq_tb_pkg::*;

  // clocks
  real  clk_period = 0.941;
  real  hclk_period = 4.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.941;
    #0.3;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts at an odd offset so that its edges walk across clk's
  initial begin
    #1.317;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // resets and scan
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  // bus
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // one slave on the bus, so its ready is the bus ready
  assign hready = hreadyout;

  // channels
  logic       smp_valid [0:3];
  logic [9:0] smp_i0 [0:3];
  logic [9:0] smp_q0 [0:3];
  logic [9:0] smp_i1 [0:3];
  logic [9:0] smp_q1 [0:3];
  logic       sym_valid [0:3];
  logic [11:0] sym_i [0:3];
  logic [11:0] sym_q [0:3];

  creq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .haddr         (haddr),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .ch0_smp_valid (smp_valid[0]),
    .ch0_smp_i0    (smp_i0[0]),
    .ch0_smp_q0    (smp_q0[0]),
    .ch0_smp_i1    (smp_i1[0]),
    .ch0_smp_q1    (smp_q1[0]),
    .ch1_smp_valid (smp_valid[1]),
    .ch1_smp_i0    (smp_i0[1]),
    .ch1_smp_q0    (smp_q0[1]),
    .ch1_smp_i1    (smp_i1[1]),
    .ch1_smp_q1    (smp_q1[1]),
    .ch2_smp_valid (smp_valid[2]),
    .ch2_smp_i0    (smp_i0[2]),
    .ch2_smp_q0    (smp_q0[2]),
    .ch2_smp_i1    (smp_i1[2]),
    .ch2_smp_q1    (smp_q1[2]),
    .ch3_smp_valid (smp_valid[3]),
    .ch3_smp_i0    (smp_i0[3]),
    .ch3_smp_q0    (smp_q0[3]),
    .ch3_smp_i1    (smp_i1[3]),
    .ch3_smp_q1    (smp_q1[3]),
    .ch0_sym_valid (sym_valid[0]),
    .ch0_sym_i     (sym_i[0]),
    .ch0_sym_q     (sym_q[0]),
    .ch1_sym_valid (sym_valid[1]),
    .ch1_sym_i     (sym_i[1]),
    .ch1_sym_q     (sym_q[1]),
    .ch2_sym_valid (sym_valid[2]),
    .ch2_sym_i     (sym_i[2]),
    .ch2_sym_q     (sym_q[2]),
    .ch3_sym_valid (sym_valid[3]),
    .ch3_sym_i     (sym_i[3]),
    .ch3_sym_q     (sym_q[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ahb_master bus (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  chan_lane #(.CHANNEL(0)) lane0 (
    .clk (clk), .smp_valid (smp_valid[0]), .smp_i0 (smp_i0[0]), .smp_q0 (smp_q0[0]),
    .smp_i1 (smp_i1[0]), .smp_q1 (smp_q1[0]), .sym_valid (sym_valid[0]), .sym_i (sym_i[0]), .sym_q (sym_q[0]));
  chan_lane #(.CHANNEL(1)) lane1 (
    .clk (clk), .smp_valid (smp_valid[1]), .smp_i0 (smp_i0[1]), .smp_q0 (smp_q0[1]),
    .smp_i1 (smp_i1[1]), .smp_q1 (smp_q1[1]), .sym_valid (sym_valid[1]), .sym_i (sym_i[1]), .sym_q (sym_q[1]));
  chan_lane #(.CHANNEL(2)) lane2 (
    .clk (clk), .smp_valid (smp_valid[2]), .smp_i0 (smp_i0[2]), .smp_q0 (smp_q0[2]),
    .smp_i1 (smp_i1[2]), .smp_q1 (smp_q1[2]), .sym_valid (sym_valid[2]), .sym_i (sym_i[2]), .sym_q (sym_q[2]));
  chan_lane #(.CHANNEL(3)) lane3 (
    .clk (clk), .smp_valid (smp_valid[3]), .smp_i0 (smp_i0[3]), .smp_q0 (smp_q0[3]),
    .smp_i1 (smp_i1[3]), .smp_q1 (smp_q1[3]), .sym_valid (sym_valid[3]), .sym_i (sym_i[3]), .sym_q (sym_q[3]));

`define LANE(c, call) case (c) 0: lane0.call; 1: lane1.call; 2: lane2.call; default: lane3.call; endcase

  string test_name = "";
  int    taps = 6;

  // progress marks with +verbose
  logic verbose = 1'b0;

  task automatic mark(input string what);
    if (verbose) $display("%0.3f ns, negedge %0d: %s", $realtime, now_tick(), what);
  endtask

  // failure and pass
  string failure = "";
  logic  failing = 1'b0;

  // The report is made by one thread, so that a call to fail stays small where it is copied.
  initial begin
    wait (failing);
    $display("%0.3f ns: %s", $realtime, failure);
    $display("BENCH FAIL %s: %s", test_name, failure);
    $error("%s", failure);
    $finish;
  end

  task automatic fail(input string reason);
    if (!failing) failure = reason;
    failing = 1'b1;
    wait (1'b0);
  endtask

  task automatic pass();
    check_monitors();
    $display("%s done at %0.3f ns, %0d accesses", test_name, $realtime, bus.accesses);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int lane_errors(input int c);
    case (c)
      0: return lane0.errors;
      1: return lane1.errors;
      2: return lane2.errors;
      default: return lane3.errors;
    endcase
  endfunction

  function automatic string lane_error(input int c);
    case (c)
      0: return lane0.first_error;
      1: return lane1.first_error;
      2: return lane2.first_error;
      default: return lane3.first_error;
    endcase
  endfunction

  function automatic int lane_symbols(input int c);
    case (c)
      0: return lane0.symbols;
      1: return lane1.symbols;
      2: return lane2.symbols;
      default: return lane3.symbols;
    endcase
  endfunction

  function automatic int now_tick();
    return lane0.t;
  endfunction

  task automatic check_monitors();
    for (int c = 0; c < 4; c++)
      if (lane_errors(c) != 0) fail(lane_error(c));
    if (bus.protocol_errors != 0) fail({"bus: ", bus.protocol_message});
  endtask

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      if (lane_errors(c) != 0) fail(lane_error(c));
  end

  always @(posedge hclk) begin
    if (bus.protocol_errors != 0) fail({"bus: ", bus.protocol_message});
  end

  // unknown outputs after reset
  logic xcheck = 1'b0;
  logic xcheck_all = 1'b0;

  always @(posedge hclk) begin
    if (xcheck) begin
      assert (!$isunknown({hreadyout, hresp, irq}))
        else fail($sformatf("unknown control output on the bus side: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      if (xcheck_all)
        assert (!$isunknown(hrdata)) else fail($sformatf("unknown hrdata %h", hrdata));
    end
  end

  always @(posedge clk) begin
    if (xcheck) begin
      for (int c = 0; c < 4; c++) begin
        assert (!$isunknown(sym_valid[c])) else fail($sformatf("unknown ch%0d_sym_valid", c));
        if (xcheck_all || sym_valid[c] === 1'b1)
          assert (!$isunknown({sym_i[c], sym_q[c]}))
            else fail($sformatf("unknown ch%0d symbol %h %h", c, sym_i[c], sym_q[c]));
      end
    end
  end

  // watchdog
  real watchdog_ns = 2.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: run still going at %0.3f ns", $realtime));
  end

  // register access
  function automatic logic [15:0] chan(input int c, input logic [15:0] offset);
    return channel_base(c) + offset;
  endfunction

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    outcome_t outcome;
    bus.write(addr, data, outcome);
    if (bus.protocol_errors != 0) fail({"bus: ", bus.protocol_message});
    if (outcome != OKAY_DONE) fail($sformatf("write 0x%04h <= 0x%08h: %s", addr, data, outcome.name()));
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    outcome_t outcome;
    bus.read(addr, data, outcome);
    if (bus.protocol_errors != 0) fail({"bus: ", bus.protocol_message});
    if (outcome != OKAY_DONE) fail($sformatf("read 0x%04h: %s", addr, outcome.name()));
    if ($isunknown(data)) fail($sformatf("read 0x%04h: unknown data %h", addr, data));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== expected) fail($sformatf("%s: read 0x%04h expected 0x%08h seen 0x%08h", what, addr, expected, data));
  endtask

  task automatic write_error(input logic [15:0] addr, input logic [31:0] data, input string what);
    outcome_t outcome;
    bus.write(addr, data, outcome);
    if (outcome != ERROR_DONE) fail($sformatf("%s: write 0x%04h expected ERROR, got %s", what, addr, outcome.name()));
  endtask

  task automatic read_error(input logic [15:0] addr, input string what);
    outcome_t outcome;
    logic [31:0] data;
    bus.read(addr, data, outcome);
    if (outcome != ERROR_DONE) fail($sformatf("%s: read 0x%04h expected ERROR, got %s", what, addr, outcome.name()));
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // reset of both domains at once
  task automatic reset_both();
    xcheck = 1'b0;
    xcheck_all = 1'b0;
    for (int c = 0; c < 4; c++) `LANE(c, zero_when_idle = 1'b0)
    #1;
    rst_n = 1'b0;
    #0.4;
    hresetn = 1'b0;
    wait_hclk(12);
    #0.7;
    hresetn = 1'b1;
    wait_clk(7);
    #0.2;
    rst_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      `LANE(c, clear_history())
      `LANE(c, unit_taps())
      `LANE(c, reset_power())
    end
    wait_hclk(4);
    xcheck = 1'b1;
    for (int c = 0; c < 4; c++) `LANE(c, zero_when_idle = 1'b1)
  endtask

  // Every access gets ERROR until core-ready, so STATUS is polled until one is served.
  task automatic wait_ready(input string what);
    outcome_t outcome;
    logic [31:0] data;
    for (int tries = 0; tries < 400; tries++) begin
      bus.read(TOP_STATUS, data, outcome);
      if (outcome == OKAY_DONE) begin
        if (data[0] !== 1'b1) fail($sformatf("%s: STATUS served with core-ready low (0x%08h)", what, data));
        if (data[7:4] !== 4'hf) fail($sformatf("%s: core-ready with channel READY bits 0x%h", what, data[7:4]));
        return;
      end
      if (outcome == ABORTED) fail($sformatf("%s: STATUS poll aborted", what));
    end
    fail($sformatf("%s: core-ready never seen", what));
  endtask

  task automatic read_config();
    logic [31:0] data;
    read_ok(TOP_CONFIG, data);
    taps = int'(data[3:0]);
    if (taps < 4 || taps > 8 || data[7:4] != 4'd4 || data[31:8] != 24'h1)
      fail($sformatf("CONFIG 0x%08h: N_TAPS must be 4 to 8 with 4 channels", data));
    for (int c = 0; c < 4; c++) `LANE(c, taps = taps)
  endtask

  // sine tables through the broadcast window
  task automatic load_sine();
    int handle;
    logic [31:0] from_file [0:255];
    handle = $fopen("tests/cases/sine_table.hex", "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh("tests/cases/sine_table.hex", from_file);
      for (int a = 0; a < 256; a++)
        if (from_file[a] !== sine_word(a))
          fail($sformatf("sine_table.hex word %0d is 0x%08h, the formula gives 0x%08h", a, from_file[a], sine_word(a)));
    end
    for (int a = 0; a < 256; a++) write_ok(BROADCAST_SINE + 16'(4 * a), sine_word(a));
  endtask

  task automatic start_run(input string name, input real limit_ns);
    test_name = name;
    watchdog_ns = $realtime + limit_ns;
    reset_both();
    wait_ready("start");
    read_config();
    load_sine();
  endtask

  task automatic write_taps(input int c, input longint ci [0:MAX_TAPS-1], input longint cq [0:MAX_TAPS-1]);
    for (int k = 0; k < taps; k++) begin
      write_ok(tap_i_addr(c, k), 32'(ci[k]));
      write_ok(tap_q_addr(c, k), 32'(cq[k]));
      `LANE(c, set_tap(k, ci[k], cq[k]))
    end
  endtask

  task automatic expect_taps(input int c, input longint ci [0:MAX_TAPS-1], input longint cq [0:MAX_TAPS-1],
                             input string what);
    for (int k = 0; k < taps; k++) begin
      expect_read(tap_i_addr(c, k), 32'(ci[k]), $sformatf("%s, ch%0d TAP_I[%0d]", what, c, k));
      expect_read(tap_q_addr(c, k), 32'(cq[k]), $sformatf("%s, ch%0d TAP_Q[%0d]", what, c, k));
    end
  endtask

  task automatic wait_idle(input int c, input string what);
    logic [31:0] data;
    for (int tries = 0; tries < 100; tries++) begin
      read_ok(chan(c, CH_STATUS), data);
      if (data[2] === 1'b1) return;
    end
    fail($sformatf("%s: ch%0d STATUS.IDLE never rose", what, c));
  endtask

  task automatic set_policy(input int c, input policy_t policy);
    `LANE(c, set_policy(policy))
  endtask

  `include "creq_tb_runs.svh"

  // Each run is its own thread, which keeps the simulator's code for each one apart.
  logic selected = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload", "orders", "lock", "regs", "boot", "disable", "rst_core", "rst_bus", "restore", "gain", "retune", "limits",
        "start_fail", "old_driver", "nstart_rewrite", "search_window", "pull_in", "lock_offset",
        "lock_1024", "rings", "engaged", "level_1024", "fast_lms", "offset_16", "echo_retune",
        "churn_1024": selected = 1'b1;
      default: fail($sformatf("no run named %s", test_name));
    endcase
  end

  // +then=NAME,NAME,... runs more tests after the first, in order and each from a reset, since
  // the sign-off bench takes at most 12 runs
  task automatic run_next(input string name);
    case (name)
      "start_fail": run_start_fail();
      "old_driver": run_old_driver();
      "nstart_rewrite": run_nstart_rewrite();
      "search_window": run_search_window();
      "pull_in": run_pull_in();
      "lock_offset": run_lock_offset();
      "lock_1024": run_lock_1024();
      "rings": run_rings();
      "engaged": run_engaged();
      "level_1024": run_level_1024();
      "fast_lms": run_fast_lms();
      "offset_16": run_offset_16();
      "echo_retune": run_echo_retune();
      "churn_1024": run_churn_1024();
      default: fail($sformatf("no run named %s to follow", name));
    endcase
  endtask

  task automatic run_then();
    string names;
    int first;
    if (!$value$plusargs("then=%s", names)) return;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        run_next(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  initial begin wait (selected); if (test_name == "workload") begin run_workload(); pass(); end end
  initial begin wait (selected); if (test_name == "orders") begin run_orders(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "lock") begin run_lock(); pass(); end end
  initial begin wait (selected); if (test_name == "regs") begin run_regs(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "boot") begin run_boot(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "disable") begin run_disable(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "rst_core") begin run_rst_core(); pass(); end end
  initial begin wait (selected); if (test_name == "rst_bus") begin run_rst_bus(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "restore") begin run_restore(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "gain") begin run_gain(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "retune") begin run_retune(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "limits") begin run_limits(); run_then(); pass(); end end
  initial begin wait (selected); if (test_name == "start_fail") begin run_start_fail(); pass(); end end
  initial begin wait (selected); if (test_name == "old_driver") begin run_old_driver(); pass(); end end
  initial begin wait (selected); if (test_name == "nstart_rewrite") begin run_nstart_rewrite(); pass(); end end
  initial begin wait (selected); if (test_name == "search_window") begin run_search_window(); pass(); end end
  initial begin wait (selected); if (test_name == "pull_in") begin run_pull_in(); pass(); end end
  initial begin wait (selected); if (test_name == "lock_offset") begin run_lock_offset(); pass(); end end
  initial begin wait (selected); if (test_name == "lock_1024") begin run_lock_1024(); pass(); end end
  initial begin wait (selected); if (test_name == "rings") begin run_rings(); pass(); end end
  initial begin wait (selected); if (test_name == "engaged") begin run_engaged(); pass(); end end
  initial begin wait (selected); if (test_name == "level_1024") begin run_level_1024(); pass(); end end
  initial begin wait (selected); if (test_name == "fast_lms") begin run_fast_lms(); pass(); end end
  initial begin wait (selected); if (test_name == "offset_16") begin run_offset_16(); pass(); end end
  initial begin wait (selected); if (test_name == "echo_retune") begin run_echo_retune(); pass(); end end
  initial begin wait (selected); if (test_name == "churn_1024") begin run_churn_1024(); pass(); end end

endmodule
