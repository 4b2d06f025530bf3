module gating_regs (
  input logic        clk,
  input logic        rst_n,
  input logic        sel,
  input logic        write,
  input logic [11:2] addr,
  input logic [31:0] wdata,
  input logic [3:0]  chan_ready,
  input logic [3:0]  lock_event,
  input logic [3:0]  reacquire_event,
  input logic [3:0]  rollback_event,
  input logic        start_fail,
  input logic [1:0]  start_fail_chan
);

  top_regs_release #(.N_TAPS(4)) original (
    .clk, .rst_n, .sel, .write, .addr, .wdata, .rdata(), .err(),
    .chan_ready, .lock_event, .reacquire_event, .rollback_event, .start_fail, .start_fail_chan,
    .core_ready(), .irq_level()
  );

  top_regs #(.N_TAPS(4)) changed (
    .clk, .rst_n, .scan_en(1'b0), .sel, .write, .addr, .wdata, .rdata(), .err(),
    .chan_ready, .lock_event, .reacquire_event, .rollback_event, .start_fail, .start_fail_chan,
    .core_ready(), .irq_level()
  );

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // power-up: reset in the first cycle, both copies in the same unknown state
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (original.core_ready == changed.core_ready);
      assume (original.irq_status == changed.irq_status);
      assume (original.irq_enable == changed.irq_enable);
      assume (original.irq_level == changed.irq_level);
    end
  end

  always_comb begin
    assert (original.rdata == changed.rdata);
    assert (original.err == changed.err);
    assert (original.core_ready == changed.core_ready);
    assert (original.irq_level == changed.irq_level);
  end

endmodule
