module sequencer_ctrl (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [1:0]  kind,
  input logic [15:0] avg,
  input logic [31:0] centre,
  input logic        ack,
  input logic [31:0] rdata,
  input logic        mem_grant,
  input logic [63:0] mem_rdata
);

  lock_sequencer #(.N_TAPS(4)) original (
    .clk, .rst_n, .scan_en(1'b0), .start, .kind, .avg, .centre,
    .busy(), .retuned(), .new_centre(), .req(), .write(), .addr(), .wdata(),
    .ack, .rdata, .mem_req(), .mem_write(), .mem_word(), .mem_wdata(), .mem_grant, .mem_rdata
  );

  lock_sequencer_mutant #(.N_TAPS(4)) changed (
    .clk, .rst_n, .scan_en(1'b0), .start, .kind, .avg, .centre,
    .busy(), .retuned(), .new_centre(), .req(), .write(), .addr(), .wdata(),
    .ack, .rdata, .mem_req(), .mem_write(), .mem_word(), .mem_wdata(), .mem_grant, .mem_rdata
  );

  `define SEQUENCER_REGISTER(name) assume (original.name == changed.name);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // power-up: both copies start from the same unknown state, reset in the
  // first cycle
  always_comb begin
    if (first) begin
      assume (!rst_n);
      `include "sequencer_state.svh"
    end
  end

  always_comb begin
    assert (original.busy == changed.busy);
    assert (original.retuned == changed.retuned);
    assert (original.new_centre == changed.new_centre);
    assert (original.req == changed.req);
    assert (original.write == changed.write);
    assert (original.addr == changed.addr);
    assert (original.wdata == changed.wdata);
    assert (original.mem_req == changed.mem_req);
    assert (original.mem_write == changed.mem_write);
    assert (original.mem_word == changed.mem_word);
    assert (original.mem_wdata == changed.mem_wdata);
  end

endmodule
