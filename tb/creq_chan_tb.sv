`timescale 1ns/1ps

module creq_chan_tb;

  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] TAP_I0_WORD = 10'h040;
  localparam logic [9:0] SINE_WORD = 10'h100;
  localparam logic [31:0] TAP_VALUE = 32'h000b_f335;

  real  clk_period = 0.941;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.941;
    #0.3;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  logic        rst_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic        lck_valid;
  logic [15:0] lck_mean;
  logic        lck_sat;
  logic        lck_ack = 1'b0;
  logic [3:0]  scan_out;

  creq_chan dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (1'b0),
    .smp_i0     (10'd0),
    .smp_q0     (10'd0),
    .smp_i1     (10'd0),
    .smp_q1     (10'd0),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .lck_valid  (lck_valid),
    .lck_mean   (lck_mean),
    .lck_sat    (lck_sat),
    .lck_ack    (lck_ack),
    .lck_centre (32'd0),
    .lck_boost  (2'd0),
    .lck_ul     (16'h7fff),
    .lck_ll     (16'h8000),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // rising edges since time zero
  int edges = 0;

  always @(posedge clk) edges <= edges + 1;

  // failure and pass
  string failure = "";
  logic  failing = 1'b0;

  initial begin
    wait (failing);
    $display("%0.3f ns: %s", $realtime, failure);
    $display("BENCH FAIL %s", failure);
    $error("%s", failure);
    $finish;
  end

  task automatic fail(input string reason);
    if (!failing) failure = reason;
    failing = 1'b1;
    wait (1'b0);
  endtask

  initial begin
    #200000.0;
    fail("watchdog: run still going");
  end

  // Read data only with its acknowledge, on every edge once the first reset has acted. The
  // outputs are sampled mid-cycle, where they hold what the last edge registered.
  logic  watching = 1'b0;
  string trial = "no trial";
  int    request_edge = 0;
  int    violations = 0;
  string seen = "";

  always @(negedge clk) begin
    if (watching && cfg_ack !== 1'b1 && cfg_rdata !== 32'h0) begin
      violations++;
      if (violations <= 8)
        seen = {seen, $sformatf("; cfg_rdata 0x%08h with cfg_ack %b after edge X+%0d, %s", cfg_rdata, cfg_ack,
                                edges - request_edge, trial)};
    end
  end

  // one access, the request driven after a falling edge and lowered after the acknowledge
  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    forever begin
      @(negedge clk);
      if (cfg_ack === 1'b1) break;
      if (edges > 100000) fail($sformatf("access to word 0x%03h never acknowledged", addr));
    end
    rdata = cfg_rdata;
    err = cfg_err;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = '0;
  endtask

  task automatic write_ok(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic err;
    access(1'b1, addr, wdata, rdata, err);
    if (err !== 1'b0) fail($sformatf("write of word 0x%03h refused", addr));
  endtask

  task automatic expect_read(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic err;
    access(1'b0, addr, 32'h0, rdata, err);
    if (err !== 1'b0 || rdata !== expected)
      fail($sformatf("%s: word 0x%03h read 0x%08h (error %b), expected 0x%08h", what, addr, rdata, err, expected));
  endtask

  // The walk acknowledges nothing, so the first answer to a STATUS read ends it.
  task automatic wait_walk();
    logic [31:0] rdata;
    logic err;
    access(1'b0, STATUS_WORD, 32'h0, rdata, err);
    if (rdata[0] !== 1'b1) fail($sformatf("STATUS 0x%08h answered before READY", rdata));
  endtask

  function automatic logic [31:0] table_word(input int a);
    return {16'(a * 251 + 7), 16'(a * 97 + 3)};
  endfunction

  // A read whose request is first sampled at edge X, with rst_n first sampled low at X+low for
  // width edges. The requester drops the request with the reset, as the top's arbiter does.
  task automatic read_across_reset(input logic [9:0] addr, input int low, input int width, input string what);
    if (width == 1) trial = $sformatf("%s with rst_n sampled low at X+%0d", what, low);
    else trial = $sformatf("%s with rst_n sampled low at X+%0d to X+%0d", what, low, low + width - 1);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = addr;
    request_edge = edges + 1;
    for (int k = 1; k <= low + width + 3; k++) begin
      @(negedge clk);
      if (k == low) begin
        rst_n = 1'b0;
        cfg_req = 1'b0;
      end
      if (k == low + width) rst_n = 1'b1;
      if (cfg_ack === 1'b1) cfg_req = 1'b0;
    end
    cfg_req = 1'b0;
    wait_walk();
  endtask

  // The lock link: lck_valid rises only with a new mean, which a channel makes only at the end of
  // a step while it is enabled and its walk has ended, so it stays low while lck_quiet is set. Judged
  // mid-cycle on every edge from the second edge with rst_n low, when the partition's registered
  // reset has acted.
  logic  lck_quiet = 1'b0;
  int    lck_noise = 0;
  string lck_seen = "";

  always @(negedge clk) begin
    if (lck_quiet && lck_valid !== 1'b0) begin
      lck_noise++;
      if (lck_noise <= 4)
        lck_seen = {lck_seen, $sformatf("; lck_valid %b at edge %0d, %s", lck_valid, edges, trial)};
    end
  end

  task automatic check_quiet();
    if (lck_noise != 0) fail($sformatf("%0d edges with lck_valid high and no mean made%s", lck_noise, lck_seen));
  endtask

  // waits for lck_valid to rise, which must happen between edges earliest and latest
  task automatic wait_mean(input int earliest, input int latest, output int at, input string what);
    forever begin
      @(negedge clk);
      if (lck_valid === 1'b1) break;
      if (lck_valid !== 1'b0) fail($sformatf("%s: lck_valid %b at edge %0d", what, lck_valid, edges));
      if (edges >= latest) fail($sformatf("%s: no mean by edge %0d", what, latest));
    end
    at = edges;
    if (at < earliest) fail($sformatf("%s: mean at edge %0d, before edge %0d", what, at, earliest));
  endtask

  // holds lck_valid with the mean for n edges, as the link must while lck_ack is low
  task automatic hold_mean(input int n, input string what);
    logic [15:0] mean = lck_mean;
    logic        sat = lck_sat;
    repeat (n) begin
      @(negedge clk);
      if (lck_valid !== 1'b1 || lck_mean !== mean || lck_sat !== sat)
        fail($sformatf("%s: lck_valid %b, lck_mean 0x%04h, lck_sat %b at edge %0d while held as 0x%04h, %b",
                       what, lck_valid, lck_mean, lck_sat, edges, mean, sat));
    end
  endtask

  // rst_n low for width edges; the partition's own reset acts from the second
  task automatic reset_partition(input int width);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (width) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A read cut by reset: every trial reads across rst_n; the data may show only with its acknowledge.
  task automatic test_rdata_reset();
    trial = "rdata_reset";
    reset_partition(4);
    watching = 1'b1;
    lck_quiet = 1'b1;
    wait_walk();

    // ordinary reads of a tap and the table
    write_ok(TAP_I0_WORD, TAP_VALUE);
    expect_read(TAP_I0_WORD, TAP_VALUE, "TAP_I[0]");
    for (int a = 0; a < 4; a++) write_ok(SINE_WORD + 10'(a), table_word(a));
    for (int a = 0; a < 4; a++) expect_read(SINE_WORD + 10'(a), table_word(a), $sformatf("SINE[%0d]", a));

    // the walk puts the unit tap back, so the tap is written again before each read
    for (int low = 1; low <= 4; low++) begin
      for (int width = 1; width <= 2; width++) begin
        write_ok(TAP_I0_WORD, TAP_VALUE);
        read_across_reset(TAP_I0_WORD, low, width, "TAP_I[0] read");
        read_across_reset(SINE_WORD + 10'(low), low, width, $sformatf("SINE[%0d] read", low));
      end
    end
    expect_read(SINE_WORD + 10'd3, table_word(3), "SINE[3] after the resets");

    if (violations != 0) fail($sformatf("%0d edges with read data outside an acknowledge%s", violations, seen));
    check_quiet();
    watching = 1'b0;
    lck_quiet = 1'b0;
    $display("creq_chan_tb: rdata_reset, 16 reads across rst_n, no mean while disabled, done at %0.3f ns",
             $realtime);
  endtask

  // The lock link after reset, through a step, the hold and the acknowledge, and a reset while a
  // mean is held. No sample pair arrives, so every ep is 0 and each mean is 0 with lck_sat 0. With
  // CTRL.NMC at its reset value of 9, a step lasts 512 cycles.
  task automatic test_lck_link();
    int enabled;
    int first;
    int second;
    int delay;
    int again;

    trial = "lck_link after reset";
    reset_partition(2);
    lck_quiet = 1'b1;
    wait_walk();
    repeat (1100) @(negedge clk);
    check_quiet();

    // enable: a CTRL write first sampled at edge X takes effect at X+1 and, with ADAPT 0 and no LMS
    // update in flight, is acknowledged at X+2; the first step covers the 512 cycles from X+1
    trial = "lck_link enabled";
    write_ok(CTRL_WORD, 32'h0000_0951);
    enabled = edges;
    lck_quiet = 1'b0;
    wait_mean(enabled + 511, enabled + 511, first, "first mean after the enable");
    delay = first - enabled;
    if (lck_mean !== 16'h0000 || lck_sat !== 1'b0)
      fail($sformatf("mean of a step without samples: lck_mean 0x%04h, lck_sat %b", lck_mean, lck_sat));

    // held without an acknowledge, then taken: low in the cycle after the edge that sees lck_ack
    hold_mean(200, "first mean");
    lck_ack = 1'b1;
    @(negedge clk);
    lck_ack = 1'b0;
    if (lck_valid !== 1'b0) fail($sformatf("lck_valid %b in the cycle after lck_ack", lck_valid));

    // the next step ends 512 cycles after the first
    wait_mean(first + 512, first + 512, second, "second mean");
    hold_mean(100, "second mean");

    // a reset while the mean is held ends it; the channel is disabled again, so no mean follows
    trial = "lck_link reset while a mean is held";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (lck_valid !== 1'b0) fail($sformatf("lck_valid %b after reset acted on a held mean", lck_valid));
    lck_quiet = 1'b1;
    rst_n = 1'b1;
    wait_walk();
    repeat (1100) @(negedge clk);
    check_quiet();

    // enabled again, the steps restart from the write
    trial = "lck_link enabled again";
    write_ok(CTRL_WORD, 32'h0000_0951);
    enabled = edges;
    lck_quiet = 1'b0;
    wait_mean(enabled + delay, enabled + delay, again, "first mean after the second enable");
    lck_ack = 1'b1;
    @(negedge clk);
    lck_ack = 1'b0;
    if (lck_valid !== 1'b0) fail($sformatf("lck_valid %b in the cycle after lck_ack", lck_valid));
    $display("creq_chan_tb: lck_link, first mean %0d edges after the enable's acknowledge, done at %0.3f ns", delay,
             $realtime);
  endtask

  // +test=rdata_reset or +test=lck_link; without it, both
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    if (test == "rdata_reset") test_rdata_reset();
    else if (test == "lck_link") test_lck_link();
    else if (test == "") begin
      test_rdata_reset();
      test_lck_link();
    end else fail($sformatf("unknown test %s", test));
    $display("BENCH PASS");
    $finish;
  end

endmodule
