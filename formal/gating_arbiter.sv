module gating_arbiter (
  input logic        clk,
  input logic        rst_n,
  input logic        chan_rst_n,
  input logic        engine_own,
  input logic        engine_req,
  input logic        engine_write,
  input logic [9:0]  engine_addr,
  input logic [31:0] engine_wdata,
  input logic        bridge_req,
  input logic        bridge_write,
  input logic [9:0]  bridge_addr,
  input logic [31:0] bridge_wdata,
  input logic        cfg_ack
);

  cfg_arbiter_release original (
    .clk, .rst_n, .chan_rst_n,
    .engine_own, .engine_req, .engine_write, .engine_addr, .engine_wdata, .engine_ack(),
    .bridge_req, .bridge_write, .bridge_addr, .bridge_wdata, .bridge_ack(),
    .cfg_req(), .cfg_write(), .cfg_addr(), .cfg_wdata(), .cfg_ack, .ready()
  );

  cfg_arbiter changed (
    .clk, .rst_n, .chan_rst_n, .scan_en(1'b0),
    .engine_own, .engine_req, .engine_write, .engine_addr, .engine_wdata, .engine_ack(),
    .bridge_req, .bridge_write, .bridge_addr, .bridge_wdata, .bridge_ack(),
    .cfg_req(), .cfg_write(), .cfg_addr(), .cfg_wdata(), .cfg_ack, .ready()
  );

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // power-up: reset in the first cycle, both copies in the same unknown state
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (original.ready == changed.ready);
      assume (original.cfg_req == changed.cfg_req);
      assume (original.owner == changed.owner);
      assume (original.cfg_write == changed.cfg_write);
      assume (original.cfg_addr == changed.cfg_addr);
      assume (original.cfg_wdata == changed.cfg_wdata);
    end
  end

  always_comb begin
    assert (original.engine_ack == changed.engine_ack);
    assert (original.bridge_ack == changed.bridge_ack);
    assert (original.cfg_req == changed.cfg_req);
    assert (original.cfg_write == changed.cfg_write);
    assert (original.cfg_addr == changed.cfg_addr);
    assert (original.cfg_wdata == changed.cfg_wdata);
    assert (original.ready == changed.ready);
  end

endmodule
