module engine_lemmas (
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

  lock_engine #(.N_TAPS(4)) u_engine (
    .clk, .rst_n, .scan_en(1'b0), .sel, .write, .addr, .wdata, .rdata(), .err(),
    .lck_valid, .lck_mean, .lck_sat, .lck_ack(), .lck_centre(), .lck_boost(), .lck_ul(), .lck_ll(),
    .engine_own(), .engine_req(), .engine_write(), .engine_addr(), .engine_wdata(), .engine_ack, .engine_rdata,
    .lock_event(), .reacquire_event(), .rollback_event(), .start_fail(), .start_fail_chan()
  );

  assign u_engine.u_means.u_macro.free = means_data;
  assign u_engine.u_locked.u_macro.free = locked_data;

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic       start;
    logic [2:0] waited = 3'd0;

    assign start = u_engine.job_start && (u_engine.chan == 2'(c));

    // cycles a request of the last-locked memory has waited so far
    always_ff @(posedge clk) begin
      if (u_engine.mem_req[c] && !u_engine.mem_grant[c]) begin
        waited <= (waited == 3'd7) ? 3'd7 : (waited + 3'd1);
      end else begin
        waited <= 3'd0;
      end
    end

    // a sequence starts only on an idle sequencer, and the memory grants
    // only a requester and by its fourth cycle
    always_comb begin
      if (!first) begin
        assert (!(start && u_engine.job_busy[c]));
      end
      assert (!u_engine.mem_grant[c] || u_engine.mem_req[c]);
      assert (waited <= 3'd3);
    end
  end

endmodule
