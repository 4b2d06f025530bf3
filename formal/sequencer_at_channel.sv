module sequencer_at_channel (
  input logic        clk,
  input logic        rst_n,

  input logic        start,
  input logic [1:0]  kind,
  input logic [15:0] avg,
  input logic [31:0] centre,
  input logic        mem_grant,
  input logic [63:0] mem_rdata,

  input logic        bridge_req,
  input logic        bridge_write,
  input logic [9:0]  bridge_addr,
  input logic [31:0] bridge_wdata,

  input logic        chan_ready,
  input logic        drained,
  input logic        in_flight,
  input logic        overrun,
  input logic [31:0] lf,
  input logic [31:0] phase,
  input logic [45:0] tap_read_data,
  input logic [31:0] table_read_data
);

  logic        core_rst_n;
  logic        chan_rst_n;
  logic        regs_rst_n;
  logic        ack;
  logic        cfg_req;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // resets as the top and the partition give them
  reset_sync u_reset_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .synced_rst_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    chan_rst_n <= core_rst_n;
    regs_rst_n <= chan_rst_n;
  end

  lock_sequencer #(.N_TAPS(4)) original (
    .clk, .rst_n(core_rst_n), .scan_en(1'b0), .start, .kind, .avg, .centre,
    .busy(), .retuned(), .new_centre(), .req(), .write(), .addr(), .wdata(),
    .ack, .rdata(cfg_rdata), .mem_req(), .mem_write(), .mem_word(), .mem_wdata(), .mem_grant, .mem_rdata
  );

  lock_sequencer_mutant #(.N_TAPS(4)) changed (
    .clk, .rst_n(core_rst_n), .scan_en(1'b0), .start, .kind, .avg, .centre,
    .busy(), .retuned(), .new_centre(), .req(), .write(), .addr(), .wdata(),
    .ack, .rdata(cfg_rdata), .mem_req(), .mem_write(), .mem_word(), .mem_wdata(), .mem_grant, .mem_rdata
  );

  cfg_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chan_rst_n   (chan_rst_n),
    .engine_own   (original.busy),
    .engine_req   (original.req),
    .engine_write (original.write),
    .engine_addr  (original.addr),
    .engine_wdata (original.wdata),
    .engine_ack   (ack),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .ready        ()
  );

  chan_regs #(
    .N_TAPS (4)
  ) u_regs (
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (),
    .cfg_rdata       (cfg_rdata),
    .ready           (chan_ready),
    .drained         (drained),
    .in_flight       (in_flight),
    .overrun         (overrun),
    .lf              (lf),
    .phase           (phase),
    .tap_read_data   (tap_read_data),
    .table_read_data (table_read_data),
    .enable          (),
    .adapt           (),
    .loop_on         (),
    .order           (),
    .nmc             (),
    .mu              (),
    .main_tap        (),
    .pole            (),
    .gain            (),
    .run             (),
    .state_write     (),
    .adjust_write    (),
    .write_data      (),
    .tap_access      (),
    .tap_write       (),
    .tap_index       (),
    .tap_half        (),
    .table_access    (),
    .table_write     (),
    .table_address   ()
  );

  logic       first = 1'b1;
  logic [2:0] waited = 3'd0;

  always_ff @(posedge clk) first <= 1'b0;

  always_ff @(posedge clk) begin
    if (original.mem_req && !mem_grant) begin
      waited <= (waited == 3'd7) ? 3'd7 : (waited + 3'd1);
    end else begin
      waited <= 3'd0;
    end
  end

  // power-up: reset pin low in the first cycle, both sequencers in the same
  // unknown state
  `define SEQUENCER_REGISTER(name) assume (original.name == changed.name);

  always_comb begin
    if (first) begin
      assume (!rst_n);
      `include "sequencer_state.svh"
    end
  end

  // the engine's side, as engine_lemmas proves it
  always_comb begin
    if (!first) begin
      assume (!(start && original.busy));
    end
    assume (!mem_grant || original.mem_req);
    assume (waited <= 3'd3);
  end

  // mem_word reaches the last-locked memory only while the sequencer requests it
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
    assert (original.mem_wdata == changed.mem_wdata);
    if (original.mem_req) begin
      assert (original.mem_word == changed.mem_word);
    end
  end

endmodule
