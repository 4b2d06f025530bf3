module gating_engine (
  input logic              clk,
  input logic              rst_n,
  input logic              sel,
  input logic              write,
  input logic [11:2]       addr,
  input logic [31:0]       wdata,
  input logic [3:0]        lck_valid,
  input logic [3:0][15:0]  lck_mean,
  input logic [3:0]        lck_sat,
  input logic [3:0]        engine_ack,
  input logic [3:0][31:0]  engine_rdata,
  input logic [31:0]       means_data,
  input logic [63:0]       locked_data
);

  lock_engine_release #(.N_TAPS(4)) original (
    .clk, .rst_n, .scan_en(1'b0), .sel, .write, .addr, .wdata, .rdata(), .err(),
    .lck_valid, .lck_mean, .lck_sat, .lck_ack(), .lck_centre(), .lck_boost(), .lck_ul(), .lck_ll(),
    .engine_own(), .engine_req(), .engine_write(), .engine_addr(), .engine_wdata(), .engine_ack, .engine_rdata,
    .lock_event(), .reacquire_event(), .rollback_event(), .start_fail(), .start_fail_chan()
  );

  lock_engine #(.N_TAPS(4)) changed (
    .clk, .rst_n, .scan_en(1'b0), .sel, .write, .addr, .wdata, .rdata(), .err(),
    .lck_valid, .lck_mean, .lck_sat, .lck_ack(), .lck_centre(), .lck_boost(), .lck_ul(), .lck_ll(),
    .engine_own(), .engine_req(), .engine_write(), .engine_addr(), .engine_wdata(), .engine_ack, .engine_rdata,
    .lock_event(), .reacquire_event(), .rollback_event(), .start_fail(), .start_fail_chan()
  );

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // memories
  // Both copies read the same free word, which real memories return only
  // while both are driven alike, so that is asserted.
  assign original.u_locked.u_macro.free = locked_data;
  assign changed.u_locked.u_macro.free = locked_data;
  assign original.u_means.u_macro.free = means_data;
  assign changed.u_means.u_macro.free = means_data;

  always_comb begin
    assert (original.u_locked.u_macro.ce_in == changed.u_locked.u_macro.ce_in);
    if (original.u_locked.u_macro.ce_in) begin
      assert (original.u_locked.u_macro.we_in == changed.u_locked.u_macro.we_in);
      assert (original.u_locked.u_macro.addr_in == changed.u_locked.u_macro.addr_in);
      if (original.u_locked.u_macro.we_in) begin
        assert (original.u_locked.u_macro.wd_in == changed.u_locked.u_macro.wd_in);
      end
    end
    assert (original.u_means.u_macro.ce_in == changed.u_means.u_macro.ce_in);
    if (original.u_means.u_macro.ce_in) begin
      assert (original.u_means.u_macro.we_in == changed.u_means.u_macro.we_in);
      assert (original.u_means.u_macro.addr_in == changed.u_means.u_macro.addr_in);
      if (original.u_means.u_macro.we_in) begin
        assert (original.u_means.u_macro.wd_in == changed.u_means.u_macro.wd_in);
      end
    end
  end

  // outputs
  always_comb begin
    assert (original.rdata == changed.rdata);
    assert (original.err == changed.err);
    assert (original.lck_ack == changed.lck_ack);
    assert (original.lck_centre == changed.lck_centre);
    assert (original.lck_boost == changed.lck_boost);
    assert (original.lck_ul == changed.lck_ul);
    assert (original.lck_ll == changed.lck_ll);
    assert (original.engine_own == changed.engine_own);
    assert (original.engine_req == changed.engine_req);
    assert (original.engine_write == changed.engine_write);
    assert (original.engine_addr == changed.engine_addr);
    assert (original.engine_wdata == changed.engine_wdata);
    assert (original.lock_event == changed.lock_event);
    assert (original.reacquire_event == changed.reacquire_event);
    assert (original.rollback_event == changed.rollback_event);
    assert (original.start_fail == changed.start_fail);
    assert (original.start_fail_chan == changed.start_fail_chan);
  end

  // power-up: reset in the first cycle, both copies in the same unknown state
  `define ENGINE_REGISTER(name) assume (original.name == changed.name);
  `define SEQUENCER_REGISTER(name) assume (original.gen_sequencer[c].u_sequencer.name == changed.gen_sequencer[c].u_sequencer.name);

  always_comb begin
    if (first) begin
      assume (!rst_n);
      `include "engine_state.svh"
      `ENGINE_REGISTER(old_mean)
      `ENGINE_REGISTER(gen_bank[1].position)
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_start
    always_comb begin
      if (first) begin
        `include "sequencer_state.svh"
      end
    end
  end

  // every register equal, and a channel's input word wherever it is read,
  // which makes the outputs' equality inductive
  `undef SEQUENCER_REGISTER
  `define SEQUENCER_REGISTER(name) assert (original.gen_sequencer[c].u_sequencer.name == changed.gen_sequencer[c].u_sequencer.name);
  `define SAME(name) assert (original.name == changed.name);
  `define MOVED(name, register) assert (original.name == changed.register);

  always_comb begin
    `SAME(state)
    `SAME(scan)
    `SAME(chan)
    `SAME(lck_ack)
    `SAME(job_start)
    `SAME(valid_in)
    `SAME(mean)
    `SAME(sat)
    `SAME(old_mean)
    `SAME(product_high)
    `SAME(product_low)
    `SAME(avg_round)
    `SAME(avg)
    `SAME(work)
    `SAME(job)
    `SAME(raise_reacquire)
    `SAME(raise_rollback)
    `SAME(raise_narrow)
    `SAME(lock_event)
    `SAME(reacquire_event)
    `SAME(rollback_event)
    `SAME(mem_turn)
    `SAME(lck_boost)
    `SAME(enable)
    `SAME(nstart)
    `SAME(nmin)
    `SAME(boost_shift)
    `SAME(boost_steps)
  end

  for (genvar c = 0; c < 4; c++) begin : gen_same
    always_comb begin
      `SAME(gen_bank[c].held)
      `SAME(gen_bank[c].position)
      `SAME(gen_bank[c].rollback_count)
      `SAME(gen_bank[c].narrow_count)
      `SAME(gen_bank[c].return_count)
      // the gated copy's own registers behind its buses
      `MOVED(lck_ul[c], gen_bank[c].upper_limit)
      `MOVED(lck_ll[c], gen_bank[c].lower_limit)
      `MOVED(centre[c], gen_centre[c].centre_word)
      if (original.valid_in[c]) begin
        `MOVED(mean_in[c], gen_input[c].input_mean)
        `MOVED(sat_in[c], gen_input[c].input_sat)
      end
      `include "sequencer_state.svh"
    end
  end

endmodule
