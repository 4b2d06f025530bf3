module gating_bridge (
  input logic             clk,
  input logic             rst_n,
  input logic             bus_req,
  input logic             bus_write,
  input logic [15:2]      bus_addr,
  input logic [31:0]      bus_wdata,
  input logic             bus_reset_req,
  input logic             bus_reset_ack,
  input logic [31:0]      top_rdata,
  input logic             top_err,
  input logic [31:0]      engine_rdata,
  input logic             engine_err,
  input logic [3:0]       chan_ack,
  input logic [3:0]       chan_err,
  input logic [3:0][31:0] chan_rdata
);

  bridge_core_release original (
    .clk, .rst_n, .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_reset_req, .bus_reset_ack,
    .core_ack(), .core_err(), .core_rdata(), .core_reset_req(), .core_reset_ack(),
    .reg_top_sel(), .reg_engine_sel(), .reg_write(), .reg_addr(), .reg_wdata(),
    .top_rdata, .top_err, .engine_rdata, .engine_err,
    .chan_req(), .chan_write(), .chan_addr(), .chan_wdata(), .chan_ack, .chan_err, .chan_rdata
  );

  bridge_core changed (
    .clk, .rst_n, .scan_en(1'b0), .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_reset_req, .bus_reset_ack,
    .core_ack(), .core_err(), .core_rdata(), .core_reset_req(), .core_reset_ack(),
    .reg_top_sel(), .reg_engine_sel(), .reg_write(), .reg_addr(), .reg_wdata(),
    .top_rdata, .top_err, .engine_rdata, .engine_err,
    .chan_req(), .chan_write(), .chan_addr(), .chan_wdata(), .chan_ack, .chan_err, .chan_rdata
  );

  `define BRIDGE_REGISTER(name) assume (original.name == changed.name);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // power-up: reset in the first cycle, both copies in the same unknown state
  always_comb begin
    if (first) begin
      assume (!rst_n);
      `BRIDGE_REGISTER(state)
      `BRIDGE_REGISTER(u_sync_req.meta)
      `BRIDGE_REGISTER(u_sync_req.q)
      `BRIDGE_REGISTER(u_sync_reset_req.meta)
      `BRIDGE_REGISTER(u_sync_reset_req.q)
      `BRIDGE_REGISTER(u_sync_reset_ack.meta)
      `BRIDGE_REGISTER(u_sync_reset_ack.q)
      `BRIDGE_REGISTER(core_reset_req)
      `BRIDGE_REGISTER(core_reset_ack)
      `BRIDGE_REGISTER(addr)
      `BRIDGE_REGISTER(write)
      `BRIDGE_REGISTER(wdata)
      `BRIDGE_REGISTER(chan_req)
      `BRIDGE_REGISTER(core_err)
      `BRIDGE_REGISTER(core_rdata)
      `BRIDGE_REGISTER(core_ack)
    end
  end

  always_comb begin
    assert (original.core_ack == changed.core_ack);
    assert (original.core_err == changed.core_err);
    assert (original.core_rdata == changed.core_rdata);
    assert (original.core_reset_req == changed.core_reset_req);
    assert (original.core_reset_ack == changed.core_reset_ack);
    assert (original.reg_top_sel == changed.reg_top_sel);
    assert (original.reg_engine_sel == changed.reg_engine_sel);
    assert (original.reg_write == changed.reg_write);
    assert (original.reg_addr == changed.reg_addr);
    assert (original.reg_wdata == changed.reg_wdata);
    assert (original.chan_req == changed.chan_req);
    assert (original.chan_write == changed.chan_write);
    assert (original.chan_addr == changed.chan_addr);
    assert (original.chan_wdata == changed.chan_wdata);
  end

endmodule
