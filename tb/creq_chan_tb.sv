`timescale 1ns/1ps

module creq_chan_tb;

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
    .lck_ack    (1'b0),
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

  initial begin
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    watching = 1'b1;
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
    $display("creq_chan_tb: 16 reads across rst_n, done at %0.3f ns", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
