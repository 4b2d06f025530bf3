module history_pointer (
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
  input logic [15:0]       means_low,
  input logic [15:0]       means_high_original,
  input logic [15:0]       means_high_changed,
  input logic [63:0]       locked_data
);

  localparam logic [3:0] HISTORY_READ = 4'd1;
  localparam logic [3:0] HISTORY_WRITE = 4'd2;
  localparam logic [3:0] UPDATE = 4'd3;
  localparam logic [3:0] WRITEBACK = 4'd8;

  lock_engine #(.N_TAPS(4)) original (
    .clk, .rst_n, .scan_en(1'b0), .sel, .write, .addr, .wdata, .rdata(), .err(),
    .lck_valid, .lck_mean, .lck_sat, .lck_ack(), .lck_centre(), .lck_boost(), .lck_ul(), .lck_ll(),
    .engine_own(), .engine_req(), .engine_write(), .engine_addr(), .engine_wdata(), .engine_ack, .engine_rdata,
    .lock_event(), .reacquire_event(), .rollback_event(), .start_fail(), .start_fail_chan()
  );

  lock_engine_mutant #(.N_TAPS(4)) changed (
    .clk, .rst_n, .scan_en(1'b0), .sel, .write, .addr, .wdata, .rdata(), .err(),
    .lck_valid, .lck_mean, .lck_sat, .lck_ack(), .lck_centre(), .lck_boost(), .lck_ul(), .lck_ll(),
    .engine_own(), .engine_req(), .engine_write(), .engine_addr(), .engine_wdata(), .engine_ack, .engine_rdata,
    .lock_event(), .reacquire_event(), .rollback_event(), .start_fail(), .start_fail_chan()
  );

  // means memories
  // Bits 15:0 of channel 1's 64 words are held here for each copy. The other
  // channels' words read one free value in both copies, and bits 31:16 are free
  // in each. Real memories return as much only while both copies access the
  // other channels' words alike, which is asserted.
  logic        access_original;
  logic        access_changed;
  logic        store_original;
  logic        store_changed;
  logic [7:0]  address_original;
  logic [7:0]  address_changed;
  logic [15:0] words_original [64];
  logic [15:0] words_changed [64];
  logic [31:0] read_original;
  logic [31:0] read_changed;

  assign access_original = original.u_means.enable;
  assign access_changed = changed.u_means.enable;
  assign store_original = original.u_means.write_enable;
  assign store_changed = changed.u_means.write_enable;
  assign address_original = original.u_means.address;
  assign address_changed = changed.u_means.address;

  always_ff @(posedge clk) begin
    if (access_original) begin
      read_original <= {means_high_original, (address_original[7:6] == 2'd1) ? words_original[address_original[5:0]] : means_low};
      if (store_original && (address_original[7:6] == 2'd1)) begin
        words_original[address_original[5:0]] <= original.u_means.write_data[15:0];
      end
    end
    if (access_changed) begin
      read_changed <= {means_high_changed, (address_changed[7:6] == 2'd1) ? words_changed[address_changed[5:0]] : means_low};
      if (store_changed && (address_changed[7:6] == 2'd1)) begin
        words_changed[address_changed[5:0]] <= changed.u_means.write_data[15:0];
      end
    end
  end

  assign original.u_means.u_macro.free = read_original;
  assign changed.u_means.u_macro.free = read_changed;
  assign original.u_locked.u_macro.free = locked_data;
  assign changed.u_locked.u_macro.free = locked_data;

  // next write of channel 1
  // The changed pointer is off by bit 0 from the history write to the
  // write-back, because its register advances from the inverted bit and takes
  // the inverted bit back at the write-back.
  logic       serving;
  logic [5:0] next_original;
  logic [5:0] next_changed;
  logic [5:0] span = 6'd0;

  assign serving = (original.chan == 2'd1) && (original.state >= UPDATE) && (original.state <= WRITEBACK);
  assign next_original = original.pointer[1];
  assign next_changed = serving ? (changed.pointer[1] ^ 6'd1) : changed.pointer[1];

  // channel 1's writes since its pointers last moved apart, at most 63
  always_ff @(posedge clk) begin
    if (!rst_n || original.gen_bank[1].wake || original.gen_bank[1].sleep) begin
      span <= 6'd0;
    end else if (original.gen_bank[1].advance && (span != 6'd63)) begin
      span <= span + 6'd1;
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // power-up: reset in the first cycle, both engines in the same unknown state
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

  // accesses
  always_comb begin
    assert (access_original == access_changed);
    assert (store_original == store_changed);
    if (access_original) begin
      assert (address_original[7:6] == address_changed[7:6]);
      if (address_original[7:6] != 2'd1) begin
        assert (address_original == address_changed);
      end
      if (store_original) begin
        assert (original.u_means.write_data[15:0] == changed.u_means.write_data[15:0]);
      end
    end
    assert (original.u_locked.enable == changed.u_locked.enable);
    if (original.u_locked.enable) begin
      assert (original.u_locked.write_enable == changed.u_locked.write_enable);
      assert (original.u_locked.address == changed.u_locked.address);
      if (original.u_locked.write_enable) begin
        assert (original.u_locked.write_data == changed.u_locked.write_data);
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

  // invariant
  // Every register is equal except channel 1's pointer and old_mean. Channel
  // 1's last span words are equal at the same distance behind each copy's next
  // write, and its fill count never exceeds span, so a sum that subtracts reads
  // a word 50 writes back from within the span. old_mean is equal wherever the
  // sum can use it.
  `undef ENGINE_REGISTER
  `undef SEQUENCER_REGISTER
  `define ENGINE_REGISTER(name) assert (original.name == changed.name);
  `define SEQUENCER_REGISTER(name) assert (original.gen_sequencer[c].u_sequencer.name == changed.gen_sequencer[c].u_sequencer.name);

  always_comb begin
    `include "engine_state.svh"
  end

  // from the first reset on
  always_comb begin
    if (!first) begin
      assert (original.state <= WRITEBACK);
      assert (original.bank[0].fill <= 6'd50);
      assert (original.bank[1].fill <= 6'd50);
      assert (original.bank[2].fill <= 6'd50);
      assert (original.bank[3].fill <= 6'd50);
      if (original.state != 4'd0) begin
        assert (original.work.fill <= 6'd50);
      end
      assert (original.bank[1].fill <= span);
      if ((original.chan == 2'd1) && (original.state != 4'd0)) begin
        if (original.state == UPDATE) begin
          assert (original.work.fill < span);
        end else begin
          assert (original.work.fill <= span);
        end
      end
      if ((original.state == HISTORY_WRITE) && ((original.chan != 2'd1) || (span >= 6'd50))) begin
        assert (read_original[15:0] == read_changed[15:0]);
      end
      if ((original.state == UPDATE) && ((original.chan != 2'd1) || (span > 6'd50))) begin
        `ENGINE_REGISTER(old_mean)
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_same
    always_comb begin
      `include "sequencer_state.svh"
    end
  end

  for (genvar back = 1; back < 64; back++) begin : gen_words
    always_comb begin
      if (!first && (back <= span)) begin
        assert (words_changed[6'(next_changed - 6'(back))] == words_original[6'(next_original - 6'(back))]);
      end
    end
  end

endmodule
