  // tap sets
  function automatic void unit_tap_set(output longint ci [0:MAX_TAPS-1], output longint cq [0:MAX_TAPS-1]);
    for (int k = 0; k < MAX_TAPS; k++) begin
      ci[k] = 0;
      cq[k] = 0;
    end
    ci[0] = 1 << 20;
  endfunction

  // an FFE with echoes on every tap, different on each channel
  function automatic void echo_tap_set(input int c, output longint ci [0:MAX_TAPS-1], output longint cq [0:MAX_TAPS-1]);
    longint scale;
    scale = 1 << 20;
    ci[0] = scale * 13 / 16 + 4099 * c;
    cq[0] = scale / 10 - 7001 * c;
    ci[1] = -scale / 20 + 333;
    cq[1] = scale / 50 + 17 * c;
    ci[2] = scale / 9;
    cq[2] = -scale / 14 + 1234 * c;
    ci[3] = 9876 * c - 20001;
    cq[3] = scale / 33;
    ci[4] = -scale / 40;
    cq[4] = 5;
    ci[5] = 77;
    cq[5] = -scale / 25;
    ci[6] = scale / 64;
    cq[6] = -scale / 70;
    ci[7] = -scale / 80;
    cq[7] = scale / 90;
    // channel 3 drives its working taps and its output into saturation
    if (c == 3) begin
      ci[0] = 23'h3f_ffff;
      cq[0] = 0;
      ci[1] = -(longint'(1) << 22);
      cq[1] = scale / 3;
    end
  endfunction

  task automatic enable_channels(input int mask, input logic [31:0] ctrl);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        set_policy(c, ACCEPT_ENABLING);
        write_ok(chan(c, CH_CTRL), ctrl | CTRL_ENABLE);
        set_policy(c, ACCEPT_ALL);
      end
    end
  endtask

  task automatic lanes_random(input int mask, input int percent, input logic [31:0] seed);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        `LANE(c, seed = seed + 32'(c) * 32'h9e37_79b9)
        `LANE(c, valid_percent = percent)
        `LANE(c, source = SRC_RANDOM)
        `LANE(c, check = CHK_MODEL)
      end
    end
  endtask

  task automatic lanes_idle();
    for (int c = 0; c < 4; c++) begin
      `LANE(c, source = SRC_IDLE)
      `LANE(c, check = CHK_MODEL)
      set_policy(c, ACCEPT_NONE);
    end
  endtask

  task automatic pulse_core_reset(input real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // boot: the walk with adaptation off, the broadcast load into disabled channels, and the
  // tables and the quadrant map seen through the data path
  task automatic run_boot();
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    int steps [0:3];
    test_name = "boot";
    watchdog_ns = 200000.0;
    reset_both();
    wait_ready("boot");
    read_config();

    // walk ended with adaptation off
    for (int c = 0; c < 4; c++) begin
      expect_read(chan(c, CH_CTRL), CTRL_RESET, "CTRL after reset");
      expect_read(chan(c, CH_STATUS), 32'h7, "STATUS after the walk with ADAPT 0");
      unit_tap_set(ci, cq);
      expect_taps(c, ci, cq, "taps after the walk");
    end

    // broadcast load, then every table read back
    load_sine();
    for (int c = 0; c < 4; c++)
      for (int a = 0; a < 256; a++)
        expect_read(chan(c, CH_SINE + 16'(4 * a)), sine_word(a), $sformatf("ch%0d table", c));

    // echo taps and a phase that turns every cycle
    steps[0] = 1;
    steps[1] = 5;
    steps[2] = 1023;
    steps[3] = 259;
    for (int c = 0; c < 4; c++) begin
      echo_tap_set(c, ci, cq);
      write_taps(c, ci, cq);
      write_ok(eng_channel(c, 4), 32'(steps[c]) << 22);
      `LANE(c, set_phase(steps[c]))
    end
    for (int c = 0; c < 4; c++) `LANE(c, clear_history())
    lanes_random(4'hf, 85, 32'h0b00_7001);
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_NONE);
    enable_channels(4'hf, CTRL_RESET);
    for (int c = 0; c < 4; c++) expect_read(chan(c, CH_STATUS), 32'h3, "STATUS while running");
    wait_clk(1500);
    for (int c = 0; c < 4; c++)
      if (lane_symbols(c) < 1000) fail($sformatf("ch%0d gave only %0d symbols", c, lane_symbols(c)));
    if (!lane0.phase_known || !lane1.phase_known || !lane2.phase_known || !lane3.phase_known)
      fail("the NCO's phase was never identified from the symbols");
  endtask

  // the register map and its ERROR cases
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] data1;
    logic okay;
    outcome_t outcome;
    outcome_t outcome1;
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    logic [15:0] unmapped [0:13];
    logic [15:0] read_only [0:4];
    test_name = "regs";
    watchdog_ns = 400000.0;
    reset_both();
    wait_ready("regs");
    read_config();

    // reset values
    expect_read(TOP_ID, 32'h4352_4551, "ID");
    expect_read(TOP_CONFIG, {24'h0, 4'd4, 4'(taps)}, "CONFIG");
    expect_read(TOP_STATUS, 32'hf1, "STATUS");
    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_read(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_read(ENG_CTRL, 32'h0, "ENG_CTRL");
    expect_read(ENG_NSTART, 32'd64, "ENG_NSTART");
    expect_read(ENG_NMIN, 32'd2, "ENG_NMIN");
    expect_read(ENG_BOOST, 32'h1002, "ENG_BOOST");
    for (int c = 0; c < 4; c++) begin
      expect_read(eng_channel(c, 0), 32'h0, $sformatf("CH_STATE[%0d]", c));
      expect_read(eng_channel(c, 4), 32'h0, $sformatf("CH_CENTRE[%0d]", c));
      read_ok(eng_channel(c, 8), data);
      read_ok(eng_channel(c, 12), data);
      read_ok(eng_channel(c, 16), data);
      expect_read(eng_channel(c, 20), 32'h0, $sformatf("CH_EVENTS[%0d]", c));
      expect_read(chan(c, CH_CTRL), CTRL_RESET, "CTRL");
      expect_read(chan(c, CH_STATUS), 32'h7, "STATUS");
      expect_read(chan(c, CH_MU), 32'd12, "MU");
      expect_read(chan(c, CH_LOOP), 32'h0804, "LOOP");
      expect_read(chan(c, CH_LF_STATE), 32'h0, "LF_STATE");
      expect_read(chan(c, CH_LF_ADJUST), 32'h0, "LF_ADJUST");
      expect_read(chan(c, CH_PHASE), 32'h0, "PHASE");
      for (int k = 0; k < MAX_TAPS; k++) begin
        expect_read(tap_i_addr(c, k), k == 0 ? 32'h0010_0000 : 32'h0, $sformatf("TAP_I[%0d]", k));
        expect_read(tap_q_addr(c, k), 32'h0, $sformatf("TAP_Q[%0d]", k));
      end
    end
    load_sine();

    // Refused accesses on a running channel. Channel 0 adapts on grid symbols with a unit tap,
    // so its error is zero and every symbol stays 2 x1 unless a refused access got through.
    `LANE(0, seed = 32'h5eed_0001)
    `LANE(0, order = 5)
    `LANE(0, valid_percent = 95)
    `LANE(0, source = SRC_GRID)
    `LANE(0, check = CHK_MODEL)
    `LANE(0, clear_history())
    `LANE(0, set_phase(0))
    set_policy(0, ACCEPT_NONE);
    mark("enabling channel 0");
    enable_channels(4'h1, CTRL_RESET | CTRL_ADAPT);
    mark("channel 0 adapting on grid symbols");
    wait_clk(100);
    read_error(chan(0, CH_SINE), "sine read of an enabled channel");
    read_error(chan(0, CH_SINE + 16'h100), "sine read of an enabled channel");
    write_error(chan(0, CH_SINE), 32'h0000_4000, "sine write to an enabled channel");
    write_error(chan(0, CH_SINE + 16'h3fc), 32'h0, "sine write to an enabled channel");
    write_error(BROADCAST_SINE, 32'h1111_2222, "broadcast write with channel 0 enabled");
    for (int c = 1; c < 4; c++) expect_read(chan(c, CH_SINE), 32'h1111_2222, "broadcast word in a disabled channel");
    read_error(tap_i_addr(0, 0), "tap read while adapting");
    read_error(tap_q_addr(0, 1), "tap read while adapting");
    write_error(tap_i_addr(0, 0), 32'h0008_0000, "tap write while adapting");
    write_error(tap_q_addr(0, 0), 32'h0008_0000, "tap write while adapting");
    write_error(BROADCAST_SINE, sine_word(0), "broadcast write with channel 0 enabled");
    for (int c = 1; c < 4; c++) expect_read(chan(c, CH_SINE), sine_word(0), "broadcast word restored");
    wait_clk(200);
    if (lane_symbols(0) < 150) fail("channel 0 stopped while refused accesses were made");

    // after the freeze, the taps and the table are as they were
    write_ok(chan(0, CH_CTRL), CTRL_RESET | CTRL_ENABLE);
    expect_read(chan(0, CH_STATUS), 32'h3, "STATUS after the freeze");
    unit_tap_set(ci, cq);
    expect_taps(0, ci, cq, "taps after refused tap writes");
    set_policy(0, ACCEPT_DISABLING);
    write_ok(chan(0, CH_CTRL), CTRL_RESET);
    wait_idle(0, "regs");
    mark("channel 0 idle");
    lanes_idle();
    expect_read(chan(0, CH_SINE), sine_word(0), "SINE[0] after refused writes");
    expect_read(chan(0, CH_SINE + 16'h3fc), sine_word(255), "SINE[255] after refused writes");
    // top and engine registers
    write_ok(TOP_IRQ_ENABLE, 32'hffff_ffff);
    expect_read(TOP_IRQ_ENABLE, 32'h0000_0fff, "IRQ_ENABLE all ones");
    write_ok(TOP_IRQ_ENABLE, 32'h0000_0a5a);
    expect_read(TOP_IRQ_ENABLE, 32'h0000_0a5a, "IRQ_ENABLE pattern");
    if (irq !== 1'b0) fail("irq with IRQ_STATUS clear");
    write_ok(TOP_IRQ_STATUS, 32'hffff_ffff);
    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after a clear of nothing");
    write_ok(TOP_IRQ_ENABLE, 32'h0);
    write_ok(ENG_NSTART, 32'hffff_ffff);
    expect_read(ENG_NSTART, 32'h0000_ffff, "ENG_NSTART all ones");
    write_ok(ENG_NSTART, 32'h1234_5a5a);
    expect_read(ENG_NSTART, 32'h0000_5a5a, "ENG_NSTART pattern");
    write_ok(ENG_NSTART, 32'd64);
    write_ok(ENG_NMIN, 32'hffff_ffff);
    expect_read(ENG_NMIN, 32'h0000_ffff, "ENG_NMIN all ones");
    write_ok(ENG_NMIN, 32'h0000_a5a5);
    expect_read(ENG_NMIN, 32'h0000_a5a5, "ENG_NMIN pattern");
    write_ok(ENG_NMIN, 32'd2);
    write_ok(ENG_BOOST, 32'hffff_ffff);
    expect_read(ENG_BOOST, 32'h0000_ff03, "ENG_BOOST all ones");
    write_ok(ENG_BOOST, 32'h0000_5a01);
    expect_read(ENG_BOOST, 32'h0000_5a01, "ENG_BOOST pattern");
    write_ok(ENG_BOOST, 32'h1002);
    for (int c = 0; c < 4; c++) begin
      write_ok(eng_channel(c, 4), 32'hffff_ffff);
      expect_read(eng_channel(c, 4), 32'hffff_ffff, "CH_CENTRE all ones");
      write_ok(eng_channel(c, 4), 32'h1357_2468 ^ 32'(c));
      expect_read(eng_channel(c, 4), 32'h1357_2468 ^ 32'(c), "CH_CENTRE pattern");
      write_ok(eng_channel(c, 4), 32'h0);
    end

    // the engine state follows its enable bit
    write_ok(ENG_CTRL, 32'hffff_ffff);
    expect_read(ENG_CTRL, 32'h0000_000f, "ENG_CTRL all ones");
    for (int c = 0; c < 4; c++) begin
      read_ok(eng_channel(c, 0), data);
      if (data[1:0] != 2'(STATE_SEARCH)) fail($sformatf("CH_STATE[%0d] 0x%08h with its engine enabled", c, data));
      expect_read(eng_channel(c, 12), 32'h7fff_8000, "CH_LIMITS in search");
    end
    write_ok(ENG_CTRL, 32'h0000_0005);
    expect_read(ENG_CTRL, 32'h0000_0005, "ENG_CTRL pattern");
    for (int c = 0; c < 4; c++) begin
      read_ok(eng_channel(c, 0), data);
      if (data[1:0] != (c % 2 == 0 ? 2'(STATE_SEARCH) : 2'(STATE_OFF)))
        fail($sformatf("CH_STATE[%0d] 0x%08h with ENG_CTRL 5", c, data));
    end
    write_ok(ENG_CTRL, 32'h0);

    // channel registers
    for (int c = 0; c < 4; c++) begin
      write_ok(chan(c, CH_CTRL), 32'hffff_f0f8);
      expect_read(chan(c, CH_CTRL), 32'h0000_0070, "CTRL upper pattern");
      write_ok(chan(c, CH_CTRL), 32'h0000_0528);
      expect_read(chan(c, CH_CTRL), 32'h0000_0520, "CTRL pattern");
      write_ok(chan(c, CH_CTRL), CTRL_RESET);
      write_ok(chan(c, CH_MU), 32'hffff_ffff);
      expect_read(chan(c, CH_MU), 32'h71f, "MU all ones");
      write_ok(chan(c, CH_MU), 32'h5a15);
      expect_read(chan(c, CH_MU), 32'h215, "MU pattern");
      write_ok(chan(c, CH_MU), 32'd12);
      write_ok(chan(c, CH_LOOP), 32'hffff_ffff);
      expect_read(chan(c, CH_LOOP), 32'h1f0f, "LOOP all ones");
      write_ok(chan(c, CH_LOOP), 32'h0a05);
      expect_read(chan(c, CH_LOOP), 32'h0a05, "LOOP pattern");

      // LF_STATE only holds a value with the loop on, and with POLE 15 a small negative
      // state does not decay, so it reads back exactly
      write_ok(chan(c, CH_LOOP), 32'h080f);
      write_ok(chan(c, CH_CTRL), CTRL_RESET | CTRL_ENABLE);
      write_ok(chan(c, CH_LF_STATE), 32'hffff_8001);
      expect_read(chan(c, CH_LF_STATE), 32'h0, "LF_STATE held at zero with LOOP 0");
      write_ok(chan(c, CH_LF_ADJUST), 32'h0000_1234);
      write_ok(chan(c, CH_CTRL), CTRL_RESET | CTRL_ENABLE | CTRL_LOOP);
      expect_read(chan(c, CH_LF_STATE), 32'h0, "LF_STATE after an LF_ADJUST written with LOOP 0");
      write_ok(chan(c, CH_LF_STATE), 32'hffff_8001);
      expect_read(chan(c, CH_LF_STATE), 32'hffff_8001, "LF_STATE");
      write_ok(chan(c, CH_LF_ADJUST), 32'hffff_8002);
      expect_read(chan(c, CH_LF_STATE), 32'hffff_ffff, "LF_STATE after LF_ADJUST");
      expect_read(chan(c, CH_LF_ADJUST), 32'h0, "LF_ADJUST reads zero");
      write_ok(chan(c, CH_LF_STATE), 32'h0);
      write_ok(chan(c, CH_CTRL), CTRL_RESET);
      write_ok(chan(c, CH_LOOP), 32'h0804);

      for (int k = 0; k < MAX_TAPS; k++) begin
        logic [31:0] expected;
        write_ok(tap_i_addr(c, k), 32'hffff_ffff);
        write_ok(tap_q_addr(c, k), 32'h0040_0000);
        expect_read(tap_i_addr(c, k), k < taps ? 32'hffff_ffff : 32'h0, "TAP_I all ones");
        expect_read(tap_q_addr(c, k), k < taps ? 32'hffc0_0000 : 32'h0, "TAP_Q sign bit");
        expected = 32'h1234_5678 + 32'(k * 1111);
        write_ok(tap_i_addr(c, k), expected);
        write_ok(tap_q_addr(c, k), ~expected);
        expect_read(tap_i_addr(c, k), k < taps ? 32'(sign_extend(64'(expected), 23)) : 32'h0, "TAP_I pattern");
        expect_read(tap_q_addr(c, k), k < taps ? 32'(sign_extend(64'(~expected), 23)) : 32'h0, "TAP_Q pattern");
      end
      unit_tap_set(ci, cq);
      write_taps(c, ci, cq);
      write_ok(chan(c, CH_SINE + 16'h44), 32'hdead_beef);
      expect_read(chan(c, CH_SINE + 16'h44), 32'hdead_beef, "SINE[17]");
      write_ok(chan(c, CH_SINE + 16'h44), sine_word(17));
    end

    // writes to read-only registers are refused and change nothing
    write_error(TOP_ID, 32'h0, "ID is read-only");
    write_error(TOP_CONFIG, 32'h0, "CONFIG is read-only");
    write_error(TOP_STATUS, 32'h0, "STATUS is read-only");
    expect_read(TOP_ID, 32'h4352_4551, "ID after a refused write");
    expect_read(TOP_CONFIG, {24'h0, 4'd4, 4'(taps)}, "CONFIG after a refused write");
    for (int c = 0; c < 4; c += 3) begin
      read_only[0] = eng_channel(c, 0);
      read_only[1] = eng_channel(c, 8);
      read_only[2] = eng_channel(c, 12);
      read_only[3] = eng_channel(c, 16);
      read_only[4] = eng_channel(c, 20);
      for (int r = 0; r < 5; r++) begin
        read_ok(read_only[r], data);
        write_error(read_only[r], ~data, "engine register is read-only");
        expect_read(read_only[r], data, "engine register after a refused write");
      end
      write_error(chan(c, CH_STATUS), 32'h0, "channel STATUS is read-only");
      expect_read(chan(c, CH_STATUS), 32'h7, "channel STATUS after a refused write");
      read_ok(chan(c, CH_PHASE), data);
      write_error(chan(c, CH_PHASE), ~data, "PHASE is read-only");
      expect_read(chan(c, CH_PHASE), data, "PHASE after a refused write");
    end

    // unmapped addresses
    unmapped[0] = 16'h0014;
    unmapped[1] = 16'h0ffc;
    unmapped[2] = 16'h1010;
    unmapped[3] = 16'h1ffc;
    unmapped[4] = 16'h2000;
    unmapped[5] = 16'h2800;
    unmapped[6] = 16'h3000;
    unmapped[7] = 16'h3ffc;
    unmapped[8] = 16'h8000;
    unmapped[9] = 16'hfffc;
    unmapped[10] = 16'h401c;
    unmapped[11] = 16'h5200;
    unmapped[12] = 16'h6800;
    unmapped[13] = 16'h7ffc;
    for (int u = 0; u < 14; u++) begin
      write_error(unmapped[u], 32'hffff_ffff, "unmapped address");
      read_error(unmapped[u], "unmapped address");
    end
    for (int c = 0; c < 4; c++) begin
      write_error(eng_channel(c, 24), 32'h0, "engine offset 0x38 of a channel");
      read_error(eng_channel(c, 28), "engine offset 0x3c of a channel");
    end

    // the broadcast window cannot be read
    read_error(BROADCAST_SINE, "broadcast read");
    read_error(BROADCAST_SINE + 16'h3fc, "broadcast read");

    // sizes other than a word, and unaligned words
    write_ok(TOP_IRQ_ENABLE, 32'h0000_0123);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus.access(1'b1, TOP_IRQ_ENABLE, 32'h0000_0fff, 3'(size), data, outcome);
      if (outcome != ERROR_DONE) fail($sformatf("write of size %0d got %s", size, outcome.name()));
      bus.access(1'b0, TOP_IRQ_ENABLE, 32'h0, 3'(size), data, outcome);
      if (outcome != ERROR_DONE) fail($sformatf("read of size %0d got %s", size, outcome.name()));
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus.access(1'b1, TOP_IRQ_ENABLE + 16'(offset), 32'h0000_0fff, 3'd2, data, outcome);
      if (outcome != ERROR_DONE) fail($sformatf("unaligned write at +%0d got %s", offset, outcome.name()));
      bus.access(1'b0, chan(2, CH_MU) + 16'(offset), 32'h0, 3'd2, data, outcome);
      if (outcome != ERROR_DONE) fail($sformatf("unaligned channel read at +%0d got %s", offset, outcome.name()));
    end
    expect_read(TOP_IRQ_ENABLE, 32'h0000_0123, "IRQ_ENABLE after refused sizes");

    // idle and busy transfers, and a transfer while not selected
    bus.idle_transfer(1'b1, 2'd0, TOP_IRQ_ENABLE, 1'b1, 4, okay);
    if (!okay) fail("IDLE transfer not answered with a zero-wait OKAY");
    bus.idle_transfer(1'b1, 2'd1, TOP_IRQ_ENABLE, 1'b1, 4, okay);
    if (!okay) fail("BUSY transfer not answered with a zero-wait OKAY");
    bus.idle_transfer(1'b0, 2'd2, TOP_IRQ_ENABLE, 1'b1, 1, okay);
    wait_hclk(20);
    expect_read(TOP_IRQ_ENABLE, 32'h0000_0123, "IRQ_ENABLE after a write with hsel low");

    // back-to-back transfers, bursts and protection bits ignored
    bus.burst_value = 3'd3;
    bus.prot_value = 4'b1110;
    bus.pair(1'b1, TOP_IRQ_ENABLE, 32'h0000_0456, 1'b0, TOP_IRQ_ENABLE, 32'h0, 1'b0, data, outcome, data1, outcome1);
    if (outcome != OKAY_DONE || outcome1 != OKAY_DONE || data1 !== 32'h0000_0456)
      fail($sformatf("write then read back to back: %s %s 0x%08h", outcome.name(), outcome1.name(), data1));
    bus.pair(1'b0, chan(1, CH_MU), 32'h0, 1'b0, chan(1, CH_LOOP), 32'h0, 1'b1, data, outcome, data1, outcome1);
    if (outcome != OKAY_DONE || outcome1 != OKAY_DONE || data !== 32'd12 || data1 !== 32'h0804)
      fail($sformatf("NONSEQ then SEQ read: %s 0x%08h %s 0x%08h", outcome.name(), data, outcome1.name(), data1));
    bus.pair(1'b1, 16'h3000, 32'h0, 1'b0, TOP_ID, 32'h0, 1'b0, data, outcome, data1, outcome1);
    if (outcome != ERROR_DONE || outcome1 != OKAY_DONE || data1 !== 32'h4352_4551)
      fail($sformatf("ERROR then read back to back: %s %s 0x%08h", outcome.name(), outcome1.name(), data1));
    bus.pair(1'b1, chan(3, CH_MU), 32'h0000_0007, 1'b1, chan(3, CH_SINE + 16'h10), sine_word(4), 1'b0, data, outcome, data1, outcome1);
    if (outcome != OKAY_DONE || outcome1 != OKAY_DONE) fail("two channel writes back to back");
    expect_read(chan(3, CH_MU), 32'd7, "MU after a back-to-back write");
    write_ok(chan(3, CH_MU), 32'd12);
    bus.pair(1'b0, TOP_ID, 32'h0, 1'b1, TOP_IRQ_ENABLE + 16'd2, 32'h0000_0fff, 1'b0, data, outcome, data1, outcome1);
    if (outcome != OKAY_DONE || data !== 32'h4352_4551 || outcome1 != ERROR_DONE)
      fail($sformatf("read then unaligned write back to back: %s 0x%08h %s", outcome.name(), data, outcome1.name()));
    expect_read(TOP_IRQ_ENABLE, 32'h0000_0456, "IRQ_ENABLE after an unaligned write");
    bus.burst_value = 3'd0;
    bus.prot_value = 4'b0011;
    write_ok(TOP_IRQ_ENABLE, 32'h0);

    wait_clk(20);
  endtask

  // DR-7: disable and re-enable in mid-traffic
  task automatic run_disable();
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    logic [31:0] data;
    int hold [0:5];
    start_run("disable", 200000.0);
    for (int c = 0; c < 4; c++) begin
      echo_tap_set(c, ci, cq);
      write_taps(c, ci, cq);
      `LANE(c, set_phase(0))
      `LANE(c, clear_history())
    end
    lanes_random(4'hf, 90, 32'hd15a_b1e0);
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_NONE);
    enable_channels(4'hf, CTRL_RESET);
    wait_clk(300);

    hold[0] = 0;
    hold[1] = 40;
    hold[2] = 300;
    hold[3] = 3;
    hold[4] = 150;
    hold[5] = 1000;
    for (int trial = 0; trial < 6; trial++) begin
      int c;
      c = trial % 4;

      // disable, drain, stay off
      set_policy(c, ACCEPT_DISABLING);
      write_ok(chan(c, CH_CTRL), CTRL_RESET);
      wait_idle(c, "disable");
      set_policy(c, ACCEPT_NONE);
      wait_clk(hold[trial]);
      read_ok(chan(c, CH_STATUS), data);
      if (data[2:0] !== 3'b111) fail($sformatf("ch%0d STATUS 0x%08h while disabled", c, data));

      // enable again, the same latency and no old symbol
      set_policy(c, ACCEPT_ENABLING);
      write_ok(chan(c, CH_CTRL), CTRL_RESET | CTRL_ENABLE);
      set_policy(c, ACCEPT_ALL);
      read_ok(chan(c, CH_STATUS), data);
      if (data[2] !== 1'b0) fail($sformatf("ch%0d STATUS.IDLE still set after the enable", c));
      wait_clk(120);
    end

    // every channel at once, and one disable undone before the drain could be seen
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_DISABLING);
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), CTRL_RESET);
    for (int c = 0; c < 4; c++) wait_idle(c, "disable all");
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_NONE);
    wait_clk(64);
    enable_channels(4'hf, CTRL_RESET);
    wait_clk(100);
    set_policy(2, ACCEPT_ANY);
    write_ok(chan(2, CH_CTRL), CTRL_RESET);
    write_ok(chan(2, CH_CTRL), CTRL_RESET | CTRL_ENABLE);
    set_policy(2, ACCEPT_ALL);
    wait_clk(200);
    for (int c = 0; c < 4; c++)
      if (lane_symbols(c) < 400) fail($sformatf("ch%0d gave only %0d symbols", c, lane_symbols(c)));
  endtask

  // DR-6 and DR-8: rst_n alone, in mid-traffic and across the bridge's handshake
  task automatic run_rst_core();
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    logic [31:0] data;
    outcome_t outcome;
    real duration;
    int trials;
    int late_okay;
    start_run("rst_core", 1.5e6);

    // traffic with a unit tap, then rst_n in the middle of it
    for (int c = 0; c < 4; c++) begin
      `LANE(c, set_phase(0))
      `LANE(c, clear_history())
    end
    lanes_random(4'hf, 90, 32'h0c0e_0001);
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_NONE);
    enable_channels(4'hf, CTRL_RESET);
    wait_clk(200);
    xcheck_all = 1'b1;
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_ANY);
    @(negedge hclk);
    #1.1;
    mark("rst_n pulse in mid-traffic");
    pulse_core_reset(2.8);

    // the first access after the pulse is refused, and so is every one until core-ready
    bus.write(TOP_IRQ_ENABLE, 32'h0000_000f, outcome);
    if (outcome != ERROR_DONE) fail($sformatf("first write after rst_n got %s", outcome.name()));
    wait_ready("after rst_n in mid-traffic");
    for (int c = 0; c < 4; c++) begin
      set_policy(c, ACCEPT_NONE);
      `LANE(c, clear_history())
      `LANE(c, unit_taps())
    end
    expect_read(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a refused write");
    for (int c = 0; c < 4; c++) begin
      expect_read(chan(c, CH_CTRL), CTRL_RESET, "CTRL after rst_n");
      unit_tap_set(ci, cq);
      expect_taps(c, ci, cq, "taps after rst_n");
      expect_read(chan(c, CH_SINE), sine_word(0), "table kept through rst_n");
      expect_read(chan(c, CH_SINE + 16'h134), sine_word(77), "table kept through rst_n");
      expect_read(chan(c, CH_SINE + 16'h3fc), sine_word(255), "table kept through rst_n");
    end

    // echo taps show that the delay line and the history restarted from zero
    for (int c = 0; c < 4; c++) begin
      echo_tap_set(c, ci, cq);
      write_taps(c, ci, cq);
    end
    enable_channels(4'hf, CTRL_RESET);
    wait_clk(300);
    for (int c = 0; c < 4; c++)
      if (lane_symbols(c) < 400) fail($sformatf("ch%0d gave only %0d symbols", c, lane_symbols(c)));

    // scan_mode holds both synchronized resets inactive
    write_ok(TOP_IRQ_ENABLE, 32'h0000_0555);
    scan_mode = 1'b1;
    wait_clk(4);
    pulse_core_reset(20.0);
    hresetn = 1'b0;
    #20.0;
    hresetn = 1'b1;
    wait_clk(40);
    scan_mode = 1'b0;
    wait_clk(20);
    expect_read(TOP_IRQ_ENABLE, 32'h0000_0555, "IRQ_ENABLE after resets held off by scan_mode");
    write_ok(TOP_IRQ_ENABLE, 32'h0);
    wait_clk(100);

    // rst_n with the bus idle: nothing shows on the bus side
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_ANY);
    @(negedge hclk);
    fork
      pulse_core_reset(6.0);
      repeat (6) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("bus side answered during rst_n with no access in flight");
      end
    join
    wait_ready("after rst_n with the bus idle");
    lanes_idle();

    // An address phase in the first hclk cycle after rst_n ends gets ERROR and changes
    // nothing, and once core-ready is back the same access is served.
    for (int trial = 0; trial < 4; trial++) begin
      logic write;
      logic [15:0] addr;
      logic [31:0] reset_value;
      real released;
      write = trial[0];
      addr = trial[1] ? chan(1, CH_MU) : TOP_IRQ_ENABLE;
      reset_value = trial[1] ? 32'd12 : 32'h0;
      @(negedge hclk);
      rst_n = 1'b0;
      @(posedge hclk);
      #0.7;
      rst_n = 1'b1;
      released = $realtime;
      bus.access(write, addr, 32'h0000_0019, 3'd2, data, outcome);
      if (bus.address_ns - released > hclk_period)
        fail($sformatf("%s after rst_n: address phase %0.2f ns after the release, not in the first cycle",
                       write ? "write" : "read", bus.address_ns - released));
      if (outcome != ERROR_DONE)
        fail($sformatf("first-cycle %s of 0x%04h after rst_n got %s", write ? "write" : "read", addr, outcome.name()));
      wait_ready("after a first-cycle access");
      expect_read(addr, reset_value, "register after a refused first-cycle access");
      bus.access(write, addr, 32'h0000_0019, 3'd2, data, outcome);
      if (outcome != OKAY_DONE || (!write && data !== reset_value))
        fail($sformatf("%s of 0x%04h after core-ready: %s 0x%08h", write ? "write" : "read", addr, outcome.name(),
                       data));
      if (write) begin
        expect_read(addr, 32'h0000_0019, "register written after core-ready");
        write_ok(addr, reset_value);
      end
    end

    // A pulse of 2.8 ns is swept across one access, a write or a read, to a top or a channel
    // register. An access overlapped by the pulse ends with ERROR, and no write lands after it.
    bus.write(chan(2, CH_MU), 32'd5, outcome);
    duration = 4.0 * (bus.last_wait_cycles + 2);
    trials = 0;
    late_okay = 0;
    for (real offset = -3.0; offset < duration + 6.0; offset += 0.83) begin
      for (int kind = 0; kind < 4; kind++) begin
        logic write;
        logic [15:0] addr;
        logic [31:0] reset_value;
        logic [31:0] marker;
        real pulse_start;
        real done;
        real first_start;
        write = kind[0];
        addr = kind[1] ? chan(2, CH_MU) : TOP_IRQ_ENABLE;
        reset_value = kind[1] ? 32'd12 : 32'h0;
        marker = kind[1] ? 32'd21 : 32'h0000_0a0a;
        if (!write) write_ok(addr, marker);
        @(negedge hclk);
        pulse_start = $realtime + 6.0 + offset;
        done = 0.0;
        fork
          begin
            bus.access(write, addr, marker, 3'd2, data, outcome);
            done = $realtime + 2.0;
          end
          begin
            #(6.0 + offset);
            pulse_core_reset(2.8);
          end
        join
        if (outcome == ABORTED) fail("access aborted without a bus reset");
        if (outcome == OKAY_DONE && done > pulse_start) begin
          // the acknowledge may already be crossing when the pulse starts
          if (done - pulse_start > 3.0 * hclk_period)
            fail($sformatf("access to 0x%04h completed OKAY %0.2f ns after rst_n fell", addr, done - pulse_start));
          late_okay++;
        end
        if (outcome == OKAY_DONE && !write && data !== marker)
          fail($sformatf("read of 0x%04h across rst_n returned 0x%08h, expected 0x%08h", addr, data, marker));
        if (outcome == ERROR_DONE && done <= pulse_start)
          fail($sformatf("access to 0x%04h got ERROR before rst_n", addr));

        // The walk of 64 cycles starts behind the synchronizer, the top's reset register and
        // the partition's own, so an access that starts within 66 clk periods of the pulse's
        // end must be refused, and one that waited longer may be served.
        first_start = $realtime;
        bus.write(TOP_IRQ_ENABLE, 32'h0000_0fff, outcome);
        if (outcome != ERROR_DONE && first_start - (pulse_start + 2.8) < 66.0 * clk_period)
          fail($sformatf("first write after rst_n (offset %0.2f ns) got %s", offset, outcome.name()));
        wait_ready("after rst_n across an access");
        expect_read(addr, reset_value, $sformatf("register after rst_n at offset %0.2f ns", offset));
        expect_read(TOP_IRQ_ENABLE, outcome == OKAY_DONE ? 32'h0000_0fff : 32'h0, "IRQ_ENABLE after the first write");
        if (outcome == OKAY_DONE) write_ok(TOP_IRQ_ENABLE, 32'h0);
        trials++;
      end
    end
    $display("rst_core: %0d pulses across a %0.1f ns access, %0d completed OKAY as the pulse began",
             trials, duration, late_okay);
  endtask

  // DR-6: hresetn alone in the middle of a transfer
  int unsigned bus_reset_edges = 0;
  logic check_bus_reset = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) bus_reset_edges <= bus_reset_edges + 1;
    else bus_reset_edges <= 0;
  end

  always @(negedge hclk) begin
    if (check_bus_reset && !hresetn && bus_reset_edges >= 2)
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("bus side not idle with OKAY during hresetn");
  end

  task automatic run_rst_bus();
    logic [31:0] data;
    logic [31:0] second;
    outcome_t outcome;
    outcome_t second_outcome;
    real duration;
    int trials;
    int performed;
    start_run("rst_bus", 1.5e6);
    check_bus_reset = 1'b1;

    // The loop filter of channel 1 counts LF_ADJUST writes: with POLE 15 and no symbols a
    // small negative state holds, so -32767 - (-32766) reads -1 once and 32765 twice.
    write_ok(chan(1, CH_LOOP), 32'h080f);
    write_ok(chan(1, CH_CTRL), CTRL_RESET | CTRL_ENABLE | CTRL_LOOP);
    write_ok(chan(2, CH_MU), 32'h13);
    write_ok(chan(3, CH_MU), 32'h0b);
    write_ok(chan(1, CH_LF_STATE), 32'hffff_8001);
    bus.write(chan(1, CH_LF_ADJUST), 32'hffff_8002, outcome);
    duration = 4.0 * (bus.last_wait_cycles + 2);
    expect_read(chan(1, CH_LF_STATE), 32'hffff_ffff, "LF_STATE after one LF_ADJUST");
    trials = 0;
    performed = 0;
    for (real offset = -1.95; offset < duration + 4.0; offset += 0.77) begin
      for (int kind = 0; kind < 2; kind++) begin
        real width;
        logic write;
        write = kind[0];
        width = (trials % 3 == 1) ? 9.7 : 1.3;
        if (write) write_ok(chan(1, CH_LF_STATE), 32'hffff_8001);
        @(negedge hclk);
        fork
          if (write) bus.write(chan(1, CH_LF_ADJUST), 32'hffff_8002, outcome);
          else bus.read(chan(2, CH_MU), data, outcome);
          begin
            #(6.0 + offset);
            hresetn = 1'b0;
            #(width);
            hresetn = 1'b1;
          end
        join
        if (outcome == ERROR_DONE) fail($sformatf("access across hresetn at %0.2f ns got ERROR", offset));
        if (outcome == OKAY_DONE && !write && data !== 32'h13)
          fail($sformatf("read before hresetn returned 0x%08h", data));

        // first access right after the pulse: it waits for the handshake and gets its own data
        bus.read(chan(3, CH_MU), second, second_outcome);
        if (second_outcome != OKAY_DONE || second !== 32'h0b)
          fail($sformatf("first read after hresetn (offset %0.2f ns, %s): %s 0x%08h", offset,
                         write ? "write" : "read", second_outcome.name(), second));
        if (write) begin
          read_ok(chan(1, CH_LF_STATE), data);
          if (data === 32'hffff_ffff) performed++;
          else if (data !== 32'hffff_8001)
            fail($sformatf("LF_STATE 0x%08h after LF_ADJUST across hresetn: written more than once", data));
          else if (outcome == OKAY_DONE)
            fail("LF_ADJUST completed OKAY before hresetn but was not performed");
        end
        trials++;
      end
    end

    // An address phase right after a pulse waits for the handshake, and a longer pulse that
    // cuts it drops it. The next read is served as any other.
    for (int trial = 0; trial < 3; trial++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      #1.3;
      hresetn = 1'b1;
      fork
        bus.read(chan(2, CH_MU), data, outcome);
        begin
          #(4.0 + 2.0 * trial);
          hresetn = 1'b0;
          #9.7;
          hresetn = 1'b1;
        end
      join
      if (outcome != ABORTED) fail($sformatf("read cut by a second hresetn ended %s", outcome.name()));
      bus.read(chan(3, CH_MU), second, second_outcome);
      if (second_outcome != OKAY_DONE || second !== 32'h0b)
        fail($sformatf("read after two hresetn pulses: %s 0x%08h", second_outcome.name(), second));
    end

    // hresetn released just after a rising edge, as AHB-Lite releases it, with an address
    // phase in the first cycle after it: a write lands and a read gets its data. A second
    // hresetn during the wait drops the access with hreadyout 1 and OKAY, and a dropped
    // write changes nothing.
    for (int trial = 0; trial < 8; trial++) begin
      logic write;
      logic cut;
      int edges;
      logic [31:0] value;
      logic [31:0] kept;
      logic dropped_okay;
      real released;
      write = trial[0];
      cut = trial[1];
      edges = trial[2] ? 2 : 1;
      value = 32'h0000_0004 + 32'(trial);
      read_ok(chan(2, CH_MU), kept);
      @(negedge hclk);
      hresetn = 1'b0;
      wait_hclk(2);
      #0.5;
      hresetn = 1'b1;
      released = $realtime;
      dropped_okay = 1'b1;
      fork
        bus.access(write, write ? chan(2, CH_MU) : chan(3, CH_MU), value, 3'd2, data, outcome);
        if (cut) begin
          wait_hclk(edges);
          #0.5;
          hresetn = 1'b0;
          @(posedge hclk);
          @(negedge hclk);
          if (hreadyout !== 1'b1 || hresp !== 1'b0) dropped_okay = 1'b0;
          wait_hclk(1);
          #0.5;
          hresetn = 1'b1;
        end
      join
      if (bus.address_ns - released > hclk_period)
        fail($sformatf("%s after hresetn: address phase %0.2f ns after the release, not in the first cycle",
                       write ? "write" : "read", bus.address_ns - released));
      if (cut) begin
        if (outcome != ABORTED) fail($sformatf("first-cycle %s cut by hresetn ended %s", write ? "write" : "read",
                                               outcome.name()));
        if (!dropped_okay)
          fail($sformatf("first-cycle %s cut by hresetn %0d edges on: hreadyout %b hresp %b after the edge",
                         write ? "write" : "read", edges, hreadyout, hresp));
        if (write) expect_read(chan(2, CH_MU), kept, "MU after a first-cycle write cut by hresetn");
      end else begin
        if (outcome != OKAY_DONE)
          fail($sformatf("first-cycle %s after hresetn ended %s", write ? "write" : "read", outcome.name()));
        if (write) expect_read(chan(2, CH_MU), value, "MU after a first-cycle write");
        else if (data !== 32'h0b) fail($sformatf("first-cycle read after hresetn returned 0x%08h", data));
      end
      bus.read(chan(3, CH_MU), second, second_outcome);
      if (second_outcome != OKAY_DONE || second !== 32'h0b)
        fail($sformatf("read after a first-cycle %s: %s 0x%08h", write ? "write" : "read", second_outcome.name(),
                       second));
    end
    write_ok(chan(2, CH_MU), 32'h13);

    // a pulse across the first cycle of an ERROR ends the response with OKAY
    for (int trial = 0; trial < 3; trial++) begin
      @(negedge hclk);
      fork
        bus.access(1'b1, chan(2, CH_MU) + 16'd2, 32'h0000_0001, 3'd2, data, outcome);
        begin
          #(6.5 + 1.5 * trial);
          hresetn = 1'b0;
          #9.7;
          hresetn = 1'b1;
        end
      join
      if (outcome != ABORTED) fail($sformatf("unaligned write cut by hresetn ended %s", outcome.name()));
      bus.read(chan(2, CH_MU), second, second_outcome);
      if (second_outcome != OKAY_DONE || second !== 32'h13)
        fail($sformatf("read after an ERROR cut by hresetn: %s 0x%08h", second_outcome.name(), second));
    end
    check_bus_reset = 1'b0;
    $display("rst_bus: %0d pulses across a %0.1f ns access, %0d interrupted writes performed",
             trials, duration, performed);
  endtask

  task automatic apply_cfg(input string name);
    logic [47:0] words [0:4095];
    int handle;
    int count;
    handle = $fopen($sformatf("tests/cases/%s_cfg.hex", name), "r");
    if (handle == 0) fail($sformatf("tests/cases/%s_cfg.hex is missing", name));
    $fclose(handle);
    for (int i = 0; i < 4096; i++) words[i] = 48'hffff_ffff_ffff;
    $readmemh($sformatf("tests/cases/%s_cfg.hex", name), words);
    count = 0;
    while (count < 4096 && words[count] !== 48'hffff_ffff_ffff) begin
      write_ok(words[count][47:32], words[count][31:0]);
      count++;
    end
    if (count == 4096) fail($sformatf("%s_cfg.hex has no end marker", name));
  endtask

  // a case of the reference model, from reset and the tables loaded; returns the lowest rate
  task automatic play_case(input string name, output real lowest);
    int start;
    int cycles;
    real rate;
    logic loaded;
    for (int c = 0; c < 4; c++) `LANE(c, clear_history())
    apply_cfg(name);
    for (int c = 0; c < 4; c++) begin
      case (c)
        0: loaded = lane0.load_case(name);
        1: loaded = lane1.load_case(name);
        2: loaded = lane2.load_case(name);
        default: loaded = lane3.load_case(name);
      endcase
      if (!loaded) fail($sformatf("tests/cases/%s_ch%0d vectors missing or too long", name, c));
    end
    start = now_tick() + 8;
    for (int c = 0; c < 4; c++) `LANE(c, start_file(start))
    cycles = lane0.file_cycles;
    while (now_tick() < start + cycles + 40) wait_clk(100);
    lowest = 2.0;
    for (int c = 0; c < 4; c++) begin
      int got;
      int expected;
      int first;
      int last;
      case (c)
        0: begin got = lane0.file_index; expected = lane0.file_expected; first = lane0.first_symbol_t; last = lane0.last_symbol_t; end
        1: begin got = lane1.file_index; expected = lane1.file_expected; first = lane1.first_symbol_t; last = lane1.last_symbol_t; end
        2: begin got = lane2.file_index; expected = lane2.file_expected; first = lane2.first_symbol_t; last = lane2.last_symbol_t; end
        default: begin got = lane3.file_index; expected = lane3.file_expected; first = lane3.first_symbol_t; last = lane3.last_symbol_t; end
      endcase
      if (got != expected) fail($sformatf("%s ch%0d: %0d symbols of %0d expected", name, c, got, expected));
      rate = (got > 0) ? real'(got) / real'(last - first + 1) : 0.0;
      $display("%s ch%0d: %0d symbols in %0d cycles", name, c, got, last - first + 1);
      if (rate < lowest) lowest = rate;
    end
  endtask

  // other orders, carrier offsets and adaptation with gaps in the traffic
  task automatic run_orders();
    real lowest;
    start_run("orders", 1.0e6);
    play_case("orders", lowest);
  endtask

  // sustained four-channel workload from the reference model, with the latency and the phase
  // loop measured first at the ports
  task automatic run_workload();
    int latency [0:3];
    int loop_delay [0:3];
    int low;
    int high;
    int outer;
    real lowest;
    start_run("workload", 1.0e6);

    // latency: a unit tap at phase zero, sparse pairs
    for (int c = 0; c < 4; c++) begin
      `LANE(c, probe_latency = -1)
      `LANE(c, source = SRC_PROBE)
      `LANE(c, check = CHK_PROBE)
    end
    enable_channels(4'hf, CTRL_RESET);
    wait_clk(400);
    low = 1000;
    high = -1;
    for (int c = 0; c < 4; c++) begin
      case (c)
        0: latency[c] = lane0.probe_latency;
        1: latency[c] = lane1.probe_latency;
        2: latency[c] = lane2.probe_latency;
        default: latency[c] = lane3.probe_latency;
      endcase
      if (latency[c] < 0) fail($sformatf("ch%0d: no symbol came out of the latency probe", c));
      if (latency[c] < low) low = latency[c];
      if (latency[c] > high) high = latency[c];
    end
    $display("FIGURE latency_cycles %0d", high);
    $display("FIGURE latency_spread_cycles %0d", high - low);
    if (high != LATENCY || low != LATENCY)
      fail($sformatf("latency %0d to %0d cycles, the pipeline has %0d", low, high, LATENCY));

    // Phase loop: inner points give no detector error, so the phase stays at zero until one
    // rotated corner goes through. The engine in search releases the limits.
    write_ok(ENG_CTRL, 32'hf);
    for (int c = 0; c < 4; c++) begin
      `LANE(c, latency = latency[c])
      `LANE(c, loop_outer_t = -1)
      `LANE(c, loop_delay = -1)
      `LANE(c, source = SRC_LOOP)
      `LANE(c, check = CHK_LOOP)
    end
    wait_clk(20);
    for (int c = 0; c < 4; c++) begin
      write_ok(chan(c, CH_LOOP), 32'h1001);
      write_ok(chan(c, CH_CTRL), CTRL_RESET | CTRL_ENABLE | CTRL_LOOP);
    end
    wait_clk(40);
    outer = now_tick() + 10;
    for (int c = 0; c < 4; c++) `LANE(c, loop_outer_t = outer)
    wait_clk(100);
    high = -1;
    for (int c = 0; c < 4; c++) begin
      case (c)
        0: loop_delay[c] = lane0.loop_delay;
        1: loop_delay[c] = lane1.loop_delay;
        2: loop_delay[c] = lane2.loop_delay;
        default: loop_delay[c] = lane3.loop_delay;
      endcase
      if (loop_delay[c] < 0) fail($sformatf("ch%0d: the outer symbol never moved the phase", c));
      if (loop_delay[c] > high) high = loop_delay[c];
    end
    $display("FIGURE phase_loop_cycles %0d", high);
    for (int c = 0; c < 4; c++)
      if (loop_delay[c] != PHASE_LOOP)
        fail($sformatf("ch%0d: phase loop of %0d cycles, the specification has %0d", c, loop_delay[c], PHASE_LOOP));

    // the vectors start from reset
    for (int c = 0; c < 4; c++) begin
      `LANE(c, source = SRC_IDLE)
      `LANE(c, check = CHK_OFF)
      `LANE(c, latency = LATENCY)
    end
    wait_clk(20);
    pulse_core_reset(5.0);
    wait_ready("before the workload");
    load_sine();
    play_case("workload", lowest);
    $display("FIGURE cycles %0d", lane0.file_cycles);
    $display("FIGURE symbols_per_cycle %0.4f", lowest);
  endtask

  // DR-1: the taps' common phase is left to the NCO, and a rollback restores the taps and the
  // loop state saved at the end of the last iteration that did not roll back
  localparam real ACC_PER_RADIAN = 683565275.5764316;

  // Offsets within half a working-tap step tell the sets apart and leave every symbol as it is.
  function automatic void rollback_tap_set(input int c, input int set, output longint ci [0:MAX_TAPS-1],
                                           output longint cq [0:MAX_TAPS-1]);
    for (int k = 0; k < MAX_TAPS; k++) begin
      ci[k] = 37 * set + 11 * k + 5 * c - 120;
      cq[k] = 90 - 29 * set + 13 * k - 7 * c;
    end
    ci[0] += longint'(1) << 20;
  endfunction

  // small negative states, which a pole of 2^-15 holds while the error is zero
  function automatic longint rollback_filter(input int c, input int set);
    return -(1000 + 2000 * set + 100 * c);
  endfunction

  // the set, if any, that holds this value of tap k (half 0 for I, 1 for Q) or of the filter (k < 0)
  function automatic string rollback_origin(input int c, input int k, input int half, input longint value);
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    for (int set = 3; set >= 0; set--) begin
      rollback_tap_set(c, set, ci, cq);
      if ((k < 0 && value == rollback_filter(c, set)) || (k >= 0 && value == (half == 0 ? ci[k] : cq[k])))
        return set == 0 ? "the value saved on entry to adaptive lock" : $sformatf("the value of iteration %0d", set);
    end
    return "no value the bench wrote";
  endfunction

  task automatic read_tap_file(input int c, output longint ci [0:MAX_TAPS-1], output longint cq [0:MAX_TAPS-1]);
    logic [31:0] data;
    for (int k = 0; k < MAX_TAPS; k++) begin
      ci[k] = 0;
      cq[k] = 0;
    end
    for (int k = 0; k < taps; k++) begin
      read_ok(tap_i_addr(c, k), data);
      ci[k] = longint'($signed(data));
      read_ok(tap_q_addr(c, k), data);
      cq[k] = longint'($signed(data));
    end
  endtask

  // the tap window refuses access while ADAPT is set, so the caller clears it first
  task automatic write_rollback_state(input int c, input int set, input logic [31:0] adapting);
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    rollback_tap_set(c, set, ci, cq);
    write_taps(c, ci, cq);
    write_ok(chan(c, CH_LF_STATE), 32'(rollback_filter(c, set)));
    expect_taps(c, ci, cq, $sformatf("set %0d as written", set));
    expect_read(chan(c, CH_LF_STATE), 32'(rollback_filter(c, set)),
                $sformatf("ch%0d LF_STATE of set %0d as written", c, set));
    write_ok(chan(c, CH_CTRL), adapting);
  endtask

  // the constellation turned by angle, odd channels the other way, with a uniform jitter
  task automatic lanes_turned(input int mask, input real angle, input real spread);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        `LANE(c, carrier_freq = 0)
        `LANE(c, carrier_phase = 32'(longint'($floor((c % 2 == 0 ? angle : -angle) * ACC_PER_RADIAN + 0.5))))
        `LANE(c, carrier_jitter = int'(spread * ACC_PER_RADIAN))
        `LANE(c, source = SRC_CARRIER)
      end
    end
  endtask

  task automatic wait_iteration_step(input int c, input int least, input string what);
    logic [31:0] data;
    for (int polls = 0; polls < 200; polls++) begin
      read_ok(eng_channel(c, 0), data);
      if (data[1:0] != 2'(STATE_ADAPTIVE))
        fail($sformatf("%s: ch%0d left adaptive lock (CH_STATE 0x%08h)", what, c, data));
      if (int'(data[31:16]) >= least) return;
      wait_clk(256);
    end
    fail($sformatf("%s: ch%0d never reached step %0d of its iteration", what, c, least));
  endtask

  task automatic run_restore();
    localparam logic [31:0] HELD = 32'h0915;
    localparam logic [31:0] ADAPTING = 32'h0917;
    localparam int NTH = 128;
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    longint first_i [0:MAX_TAPS-1];
    longint first_q [0:MAX_TAPS-1];
    longint written_i [0:MAX_TAPS-1];
    longint written_q [0:MAX_TAPS-1];
    longint kept_i [0:3][0:MAX_TAPS-1];
    longint kept_q [0:3][0:MAX_TAPS-1];
    longint kept_filter [0:3];
    longint filter;
    real turn [0:3];
    longint main_q [0:3];
    int main_tap [0:3];
    logic [31:0] data;
    int polls;
    logic done;
    start_run("restore", 1.5e6);

    // The LMS adapts to a constellation turned by a steady angle, with the loop off. It may
    // scale the main tap but must leave its Q half as written. Channel 2 has its cursor and
    // MU.MAIN on tap 2, and channel 3 names a main tap beyond the FFE, so none is held.
    main_tap[0] = 0;
    main_tap[1] = 0;
    main_tap[2] = 2;
    main_tap[3] = taps < 8 ? taps : 0;
    turn[0] = 0.15;
    turn[1] = 0.12;
    turn[2] = 0.2;
    turn[3] = 0.18;
    main_q[0] = -30000;
    main_q[1] = 0;
    main_q[2] = 25000;
    main_q[3] = 52000;
    for (int c = 0; c < 4; c++) begin
      int cursor;
      cursor = main_tap[c] < taps ? main_tap[c] : 0;
      unit_tap_set(ci, cq);
      ci[0] = 0;
      ci[cursor] = longint'(1) << 20;
      cq[cursor] = main_q[c];
      write_taps(c, ci, cq);
      write_ok(chan(c, CH_MU), 32'(main_tap[c] << 8) | 32'd12);
      `LANE(c, seed = 32'h7e57_0000 + 32'(c))
      `LANE(c, order = 2)
      `LANE(c, check = CHK_OFF)
      lanes_turned(1 << c, turn[c], 0.0);
    end
    enable_channels(4'hf, 32'h0920 | CTRL_ADAPT);
    wait_clk(3000);

    // a freeze waits for the updates in flight, so the taps hold once it is acknowledged
    for (int c = 0; c < 4; c++) begin
      int cursor;
      cursor = main_tap[c] < taps ? main_tap[c] : 0;
      write_ok(chan(c, CH_CTRL), 32'h0921);
      read_tap_file(c, first_i, first_q);
      if (main_tap[c] < taps && first_q[cursor] != main_q[c])
        fail($sformatf("ch%0d: TAP_Q[%0d] %0d after adapting to a constellation turned by %0.2f rad, %0d written", c,
                       cursor, first_q[cursor], c % 2 == 0 ? turn[c] : -turn[c], main_q[c]));
      if (main_tap[c] >= taps && first_q[cursor] == main_q[c])
        fail($sformatf("ch%0d: TAP_Q[%0d] held with MU.MAIN %0d, which names no tap", c, cursor, main_tap[c]));
      if (first_i[cursor] == longint'(1) << 20)
        fail($sformatf("ch%0d: the LMS left TAP_I[%0d] as written", c, cursor));
      wait_clk(200);
      read_ok(chan(c, CH_STATUS), data);
      if (data[1] !== 1'b1) fail($sformatf("ch%0d not FROZEN after ADAPT was cleared", c));
      expect_taps(c, first_i, first_q, "taps after a freeze");
    end

    // Zero samples give zero updates and zero error, so the taps and a small negative filter
    // state hold. The engine locks on zero means and saves set 0 on entry to adaptive lock.
    write_ok(ENG_NSTART, 32'(NTH));
    write_ok(ENG_BOOST, 32'h0100);
    write_ok(TOP_IRQ_ENABLE, 32'h0fff);
    for (int c = 0; c < 4; c++) begin
      `LANE(c, order = 1)
      `LANE(c, valid_percent = 100)
      `LANE(c, source = SRC_ZERO)
      write_ok(chan(c, CH_MU), 32'd12);
      write_ok(chan(c, CH_LOOP), 32'h000f);
      write_ok(chan(c, CH_CTRL), HELD);
    end
    for (int c = 0; c < 4; c++) write_rollback_state(c, 0, ADAPTING);
    write_ok(ENG_CTRL, 32'hf);
    done = 1'b0;
    for (polls = 0; polls < 70 && !done; polls++) begin
      wait_clk(1000);
      done = 1'b1;
      for (int c = 0; c < 4; c++) begin
        read_ok(eng_channel(c, 0), data);
        if (data[1:0] != 2'(STATE_ADAPTIVE) || data[2] !== 1'b1) done = 1'b0;
      end
    end
    if (!done) fail("channels never reached adaptive lock with their taps saved");

    // Each iteration turns the symbols for about two steps and then writes its own set with
    // adaptation on. Iterations 1 and 2 end with mvmax between Nth and 2 Nth, which saves,
    // and iteration 3 goes past 2 Nth, which rolls back to what iteration 2 saved. The jitter
    // keeps some errors inside the limits, so no step counts as saturated.
    for (int set = 1; set <= 3; set++) begin
      wait_iteration_step(0, 8, $sformatf("iteration %0d", set));
      for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), HELD);
      lanes_turned(4'hf, set < 3 ? 0.067 : 0.146, set < 3 ? 0.08 : 0.146);
      mark($sformatf("iteration %0d turned", set));
      wait_clk(1300);
      for (int c = 0; c < 4; c++) `LANE(c, source = SRC_ZERO)
      wait_clk(40);
      for (int c = 0; c < 4; c++) write_rollback_state(c, set, ADAPTING);

      // past the end of the iteration and its save or restore
      polls = 0;
      do begin
        wait_clk(1000);
        read_ok(eng_channel(0, 0), data);
        polls++;
      end while (data[1:0] == 2'(STATE_ADAPTIVE) && data[31:16] >= 16'd8 && polls < 40);
      wait_clk(600);
      mark($sformatf("iteration %0d ended", set));
      read_ok(TOP_IRQ_STATUS, data);
      if (data[11:4] != (set < 3 ? 8'h00 : 8'hf0))
        fail($sformatf("IRQ_STATUS 0x%08h after iteration %0d", data, set));
      for (int c = 0; c < 4; c++) begin
        string what;
        what = $sformatf("ch%0d, iteration %0d", c, set);
        read_ok(eng_channel(c, 0), data);
        if (data[3:0] != (set < 3 ? 4'b0111 : 4'b1111) || data[31:16] >= 16'd8)
          fail($sformatf("%s: CH_STATE 0x%08h at the start of the next iteration", what, data));
        read_ok(eng_channel(c, 16), data);
        if (set < 3 && (data[31:16] <= 16'(NTH) || data[31:16] > 16'(2 * NTH)))
          fail($sformatf("%s: mvmax %0d, the scenario needs it above Nth %0d and at most 2 Nth", what, data[31:16],
                         NTH));
        if (set == 3 && data[31:16] <= 16'(2 * NTH))
          fail($sformatf("%s: mvmax %0d, the scenario needs it above 2 Nth %0d", what, data[31:16], 2 * NTH));
        expect_read(eng_channel(c, 20), set < 3 ? 32'h0 : 32'h1, $sformatf("%s: CH_EVENTS", what));
        expect_read(eng_channel(c, 8), {16'(NTH), 16'(NTH)}, $sformatf("%s: CH_NTH", what));
        expect_read(chan(c, CH_CTRL), ADAPTING, $sformatf("%s: CTRL written back by the engine", what));

        // the taps and the filter as they stand, with adaptation frozen
        write_ok(chan(c, CH_CTRL), HELD);
        read_tap_file(c, ci, cq);
        read_ok(chan(c, CH_LF_STATE), data);
        filter = longint'($signed(data));
        if (set < 3) begin
          rollback_tap_set(c, set, written_i, written_q);
          for (int k = 0; k < taps; k++)
            if (ci[k] != written_i[k] || cq[k] != written_q[k])
              fail($sformatf("%s: tap %0d (%0d, %0d) at the end, (%0d, %0d) written", what, k, ci[k], cq[k],
                             written_i[k], written_q[k]));
          if (filter != rollback_filter(c, set))
            fail($sformatf("%s: LF_STATE %0d at the end, %0d written", what, filter, rollback_filter(c, set)));
          kept_i[c] = ci;
          kept_q[c] = cq;
          kept_filter[c] = filter;
        end else begin
          for (int k = 0; k < taps; k++) begin
            if (ci[k] != kept_i[c][k])
              fail($sformatf("%s: TAP_I[%0d] %0d after the rollback, %0d at the end of iteration 2; %0d is %s", what,
                             k, ci[k], kept_i[c][k], ci[k], rollback_origin(c, k, 0, ci[k])));
            if (cq[k] != kept_q[c][k])
              fail($sformatf("%s: TAP_Q[%0d] %0d after the rollback, %0d at the end of iteration 2; %0d is %s", what,
                             k, cq[k], kept_q[c][k], cq[k], rollback_origin(c, k, 1, cq[k])));
          end
          if (filter != kept_filter[c])
            fail($sformatf("%s: LF_STATE %0d after the rollback, %0d at the end of iteration 2; %0d is %s", what,
                           filter, kept_filter[c], filter, rollback_origin(c, -1, 0, filter)));
        end
      end
    end
    if (irq !== 1'b1) fail("irq low with ROLLBACK pending and enabled");
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), ADAPTING);
    write_ok(TOP_IRQ_STATUS, 32'h0fff);
    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    wait_hclk(8);
    if (irq !== 1'b0) fail("irq still high after IRQ_STATUS was cleared");

    // DR-5: channel 0's symbols turned by 0.2 rad without jitter make every error clamp, and a
    // step with every nonzero error clamped leaves adaptive lock at once
    write_ok(chan(0, CH_CTRL), HELD);
    lanes_turned(4'h1, 0.2, 0.0);
    done = 1'b0;
    for (polls = 0; polls < 16 && !done; polls++) begin
      wait_clk(256);
      read_ok(TOP_IRQ_STATUS, data);
      done = data[IRQ_REACQ];
    end
    if (!done) fail("a step of clamped errors did not end adaptive lock");
    read_ok(eng_channel(0, 0), data);
    if (data[2:0] != 3'(STATE_SEARCH)) fail($sformatf("CH_STATE 0x%08h after a saturated step", data));
    read_ok(eng_channel(0, 20), data);
    if (data[23:16] != 8'd1 || data[7:0] != 8'd1) fail($sformatf("CH_EVENTS 0x%08h after a saturated step", data));
    wait_hclk(4);
    if (irq !== 1'b1) fail("irq low with REACQ pending and enabled");
  endtask

  // initial lock, boost, adaptive lock, narrowing, and a frequency step that forces a rollback
  // (DR-2) and a return to search (DR-5)
  typedef struct {
    int     state;
    logic   first;
    int     prev;
    int     count;
    int     window [$];
    int     boost_left;
    int     nth;
    int     nprev;
    int     iteration;
    int     mvmax;
    int     last_mvmax;
    logic   saved;
    int     start_fail;
    int     rollbacks;
    int     narrowings;
    int     returns;
    logic [11:0] irq_bits;
    longint centre;
    int     entries;
  } engine_model_t;

  task automatic lock_poll(input int c, output logic [31:0] state, output logic [31:0] mean,
                           output logic [31:0] nth, output logic [31:0] events, output logic [31:0] status);
    read_ok(eng_channel(c, 0), state);
    read_ok(eng_channel(c, 16), mean);
    read_ok(eng_channel(c, 8), nth);
    read_ok(eng_channel(c, 20), events);
    read_ok(TOP_IRQ_STATUS, status);
  endtask

  task automatic run_lock();
    localparam int GAIN = 10;
    localparam int POLE = 3;
    localparam int BOOST_STEPS = 2;
    localparam int NSTART = 64;
    localparam int NMIN = 2;
    int offset [0:3];
    int jump [0:3];
    engine_model_t model;
    logic [31:0] state;
    logic [31:0] mean;
    logic [31:0] nth;
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] before_state;
    logic [31:0] before_mean;
    logic [11:0] seen_irq;
    int boundary;
    int step;
    int m;
    int decision;
    logic stepped;
    logic rollback_first;
    logic returned;
    logic narrowed;
    logic rollback_narrowed;
    logic rollback_again;
    logic returned_again;
    logic entered;
    int boost_length;
    logic slow_filter;
    longint filter_before;
    string where;
    start_run("lock", 5.0e5);

    offset[0] = 60 << GAIN;
    offset[1] = -45 << GAIN;
    offset[2] = 35 << GAIN;
    offset[3] = -70 << GAIN;
    for (int c = 0; c < 4; c++) jump[c] = (c % 2 == 0 ? 32 : -32) << GAIN;

    write_ok(ENG_BOOST, 32'(BOOST_STEPS << 8) | 32'd1);
    write_ok(TOP_IRQ_ENABLE, 32'h0fff);
    for (int c = 0; c < 4; c++) begin
      write_ok(chan(c, CH_LOOP), 32'(GAIN << 8) | 32'(POLE));
      `LANE(c, seed = 32'h10c4_0000 + 32'(c) * 32'h0101_0101)
      `LANE(c, order = 2)
      `LANE(c, carrier_freq = offset[c])
      `LANE(c, carrier_jitter = 83_443_000)
      `LANE(c, source = SRC_CARRIER)
      `LANE(c, check = CHK_OFF)
    end
    write_ok(ENG_CTRL, 32'hf);
    for (int c = 0; c < 4; c++)
      write_ok(chan(c, CH_CTRL), 32'h0900 | 32'h0020 | CTRL_LOOP | CTRL_ENABLE);

    // find the step boundary of channel 0 from the first mean the engine takes
    read_ok(eng_channel(0, 16), before_mean);
    read_ok(eng_channel(0, 0), before_state);
    boundary = -1;
    for (int tries = 0; tries < 200 && boundary < 0; tries++) begin
      int mark;
      mark = now_tick();
      read_ok(eng_channel(0, 16), mean);
      read_ok(eng_channel(0, 0), state);
      if (mean !== before_mean || state !== before_state) boundary = mark - 40;
      before_mean = mean;
      before_state = state;
    end
    if (boundary < 0) fail("channel 0 never delivered a mean");
    read_ok(eng_channel(0, 16), mean);
    read_ok(eng_channel(0, 0), state);
    if (state[1:0] != 2'(STATE_SEARCH)) fail($sformatf("CH_STATE 0x%08h after the first mean", state));

    model.state = STATE_SEARCH;
    model.first = 1'b0;
    model.prev = int'($signed(mean[15:0]));
    model.count = int'(state[15:8]);
    model.window = {};
    model.window.push_back(model.prev);
    model.nth = 0;
    model.nprev = 0;
    model.iteration = 0;
    model.mvmax = 0;
    model.last_mvmax = -1;
    model.saved = 1'b0;
    model.start_fail = 0;
    model.rollbacks = 0;
    model.narrowings = 0;
    model.returns = 0;
    model.irq_bits = '0;
    model.centre = 0;
    model.entries = 0;
    seen_irq = '0;
    stepped = 1'b0;
    rollback_first = 1'b0;
    returned = 1'b0;
    narrowed = 1'b0;
    rollback_narrowed = 1'b0;
    rollback_again = 1'b0;
    returned_again = 1'b0;
    boost_length = BOOST_STEPS;
    slow_filter = 1'b0;
    filter_before = 0;

    for (step = 1; step < 480 && !returned_again; step++) begin
      while (now_tick() < boundary + 512 * step + 200) wait_clk(8);
      lock_poll(0, state, mean, nth, events, status);
      seen_irq |= status[11:0];
      m = int'($signed(mean[15:0]));
      where = $sformatf("step %0d, mean %0d, CH_STATE 0x%08h", step, m, state);
      decision = 0;
      entered = 1'b0;

      case (model.state)
        STATE_SEARCH: begin
          if (model.first) begin
            model.prev = m;
            model.count = 0;
            model.first = 1'b0;
          end else begin
            if (m - model.prev < 100 && model.prev - m < 100) model.count++;
            else model.count = 0;
            model.prev = m;
          end
          model.window.push_back(m);
          if (model.window.size() > 50) void'(model.window.pop_front());
          if (model.count == 50) begin
            longint sum;
            longint average;
            sum = 0;
            foreach (model.window[i]) sum += model.window[i];
            average = saturate(round_shift(1311 * sum, 16), 16);
            read_ok(eng_channel(0, 4), data);
            if (model.window.size() == 50) begin
              if (data !== 32'(saturate(model.centre + (average <<< GAIN), 32)))
                fail($sformatf("%s: CH_CENTRE 0x%08h after initial lock, expected 0x%08h (average %0d)", where, data,
                               32'(saturate(model.centre + (average <<< GAIN), 32)), average));
            end
            model.centre = longint'($signed(data));

            // DR-2: the retune takes the same amount out of the loop filter
            if (slow_filter) begin
              read_ok(chan(0, CH_LF_STATE), data);
              if (longint'($signed(data)) - (filter_before - (average <<< 16)) > 262144 ||
                  (filter_before - (average <<< 16)) - longint'($signed(data)) > 262144)
                fail($sformatf("%s: LF_STATE %0d after the retune, %0d before it, average %0d", where,
                               $signed(data), filter_before, average));
              write_ok(chan(0, CH_LOOP), 32'(GAIN << 8) | 32'(POLE));
              slow_filter = 1'b0;
            end
            model.state = STATE_BOOST;
            model.boost_left = boost_length;
            model.irq_bits[IRQ_LOCK] = 1'b1;
          end
        end
        STATE_BOOST: begin
          model.boost_left--;
          if (model.boost_left == 0) begin
            entered = 1'b1;
            model.state = STATE_ADAPTIVE;
            model.nth = NSTART;
            model.nprev = NSTART;
            model.iteration = 0;
            model.mvmax = 0;
            model.saved = 1'b1;
            model.entries++;
          end
        end
        default: begin
          model.iteration++;
          if ((m < 0 ? -m : m) > model.mvmax) model.mvmax = (m < 0 ? -m : m);
          if (model.entries == 1 && model.iteration == 5 && !stepped) begin
            for (int c = 0; c < 4; c++) `LANE(c, carrier_freq = offset[c] + jump[c])
            stepped = 1'b1;
          end
          if (model.iteration == 50) begin
            if (model.mvmax > 2 * model.nth) begin
              decision = 1;
              if (model.nth < NSTART) begin
                // whether this rollback also sets the start-failure flag is not stated
                model.nth = model.nprev;
                model.nprev = NSTART;
                model.start_fail = -1;
                model.rollbacks++;
                model.irq_bits[IRQ_ROLLBACK] = 1'b1;
              end else if (model.start_fail == 1 || (model.start_fail < 0 && state[1:0] == 2'(STATE_SEARCH))) begin
                decision = 3;
              end else begin
                model.start_fail = 1;
                model.rollbacks++;
                model.irq_bits[IRQ_ROLLBACK] = 1'b1;
              end
            end else if (model.mvmax < model.nth && model.nth > NMIN) begin
              decision = 2;
              model.nprev = model.nth;
              model.nth = (3 * model.nth) >> 2;
              if (model.nth < NMIN) model.nth = NMIN;
              model.saved = 1'b1;
              model.start_fail = 0;
              model.narrowings++;
            end else begin
              model.saved = 1'b1;
              model.start_fail = 0;
            end
            model.last_mvmax = model.mvmax;
            model.mvmax = 0;
            model.iteration = 0;
          end else if (state[1:0] == 2'(STATE_SEARCH)) begin
            // a step with every nonzero error clamped leaves at once
            $display("note: %s: left adaptive lock within an iteration, taken as a saturated step", where);
            decision = 3;
          end
          if (decision == 3) begin
            model.state = STATE_SEARCH;
            model.first = 1'b1;
            model.count = 0;
            model.saved = 1'b0;
            model.returns++;
            model.irq_bits[IRQ_REACQ] = 1'b1;
            if (model.start_fail == 1) model.start_fail = -1;
          end
        end
      endcase

      // A filter pole of 2^-15 holds the loop filter's state for the step before the lock, so
      // the retune's adjustment can be read in it.
      if (model.state == STATE_SEARCH && model.count == 49 && !slow_filter) begin
        write_ok(chan(0, CH_LOOP), 32'(GAIN << 8) | 32'd15);
        read_ok(chan(0, CH_LF_STATE), data);
        filter_before = longint'($signed(data));
        slow_filter = 1'b1;
      end else if (model.state == STATE_SEARCH && model.count < 49 && slow_filter) begin
        write_ok(chan(0, CH_LOOP), 32'(GAIN << 8) | 32'(POLE));
        slow_filter = 1'b0;
      end

      // the boost may be counted from the step of the lock itself
      if (entered && state[1:0] == 2'(STATE_BOOST) && boost_length == BOOST_STEPS) begin
        $display("note: %s: boost lasts %0d steps", where, BOOST_STEPS + 1);
        boost_length = BOOST_STEPS + 1;
        model.state = STATE_BOOST;
        model.boost_left = 1;
        model.saved = 1'b0;
        model.entries--;
      end

      // compare
      if (state[1:0] != 2'(model.state))
        fail($sformatf("%s: state %0d, the algorithm gives %0d", where, state[1:0], model.state));
      if (model.state == STATE_SEARCH && int'(state[15:8]) != model.count)
        fail($sformatf("%s: stability count %0d, the algorithm gives %0d", where, state[15:8], model.count));
      if (model.state != STATE_SEARCH && state[15:8] != 8'd50)
        fail($sformatf("%s: stability count %0d after lock", where, state[15:8]));
      if (model.state == STATE_BOOST && int'(state[31:16]) != boost_length - model.boost_left)
        fail($sformatf("%s: boost step %0d, the algorithm gives %0d", where, state[31:16], boost_length - model.boost_left));
      if (state[2] !== model.saved && model.state != STATE_BOOST)
        fail($sformatf("%s: saved flag %b, the algorithm gives %b", where, state[2], model.saved));
      if (model.state == STATE_ADAPTIVE) begin
        if (model.start_fail >= 0 && state[3] !== model.start_fail[0])
          fail($sformatf("%s: start-failure flag %b, the algorithm gives %0d", where, state[3], model.start_fail));
        if (model.start_fail < 0) model.start_fail = int'(state[3]);
        if (nth !== {16'(model.nprev), 16'(model.nth)})
          fail($sformatf("%s: CH_NTH 0x%08h, the algorithm gives Nth %0d Nprev %0d", where, nth, model.nth, model.nprev));
        if (int'(state[31:16]) % 50 != model.iteration)
          fail($sformatf("%s: iteration step %0d, the algorithm gives %0d", where, state[31:16], model.iteration));
        if (model.last_mvmax >= 0 && int'(mean[31:16]) != model.last_mvmax)
          fail($sformatf("%s: CH_MEAN mvmax %0d, the algorithm gives %0d", where, mean[31:16], model.last_mvmax));
      end
      if (events[23:0] !== {8'(model.returns), 8'(model.narrowings), 8'(model.rollbacks)})
        fail($sformatf("%s: CH_EVENTS 0x%08h, the algorithm gives %0d returns %0d narrowings %0d rollbacks",
                       where, events, model.returns, model.narrowings, model.rollbacks));
      if ({status[IRQ_ROLLBACK], status[IRQ_REACQ], status[IRQ_LOCK]} !==
          {model.irq_bits[IRQ_ROLLBACK], model.irq_bits[IRQ_REACQ], model.irq_bits[IRQ_LOCK]})
        fail($sformatf("%s: IRQ_STATUS 0x%08h for channel 0, the algorithm gives 0x%03h", where, status, model.irq_bits));
      if (step % 16 == 0 || decision != 0) begin
        read_ok(eng_channel(0, 12), data);
        if (model.state == STATE_SEARCH && data !== 32'h7fff_8000)
          fail($sformatf("%s: CH_LIMITS 0x%08h in search", where, data));
        if (model.state == STATE_ADAPTIVE && data !== {16'(model.nth), 16'(-model.nth)})
          fail($sformatf("%s: CH_LIMITS 0x%08h with Nth %0d", where, data, model.nth));
      end

      // stages of the scenario
      if (decision == 1 && model.entries == 1 && !rollback_first) begin
        rollback_first = 1'b1;
        $display("step %0d: rollback at the end of the first iteration", step);
      end else if (decision == 1 && narrowed && !rollback_narrowed) begin
        if (nth[15:0] != 16'(NSTART)) fail($sformatf("%s: rollback from a narrowed Nth left CH_NTH 0x%08h", where, nth));
        rollback_narrowed = 1'b1;
        $display("step %0d: rollback from Nth %0d to %0d, start-failure flag %b", step, (3 * NSTART) >> 2, NSTART, state[3]);
      end else if (decision == 1 && rollback_narrowed && !rollback_again) begin
        rollback_again = 1'b1;
        $display("step %0d: rollback at the starting Nth", step);
      end else if (decision == 1) begin
        fail($sformatf("%s: rollback the scenario does not call for", where));
      end
      if (decision == 3) begin
        if (!rollback_first || (narrowed && !rollback_narrowed))
          fail($sformatf("%s: returned to search before a rollback", where));
        if (narrowed) returned_again = 1'b1;
        returned = 1'b1;
        $display("step %0d: returned to search", step);
      end
      if (decision == 2) begin
        if (!returned || narrowed) fail($sformatf("%s: narrowing the scenario does not call for", where));
        narrowed = 1'b1;
        $display("step %0d: narrowed to Nth %0d", step, model.nth);

        // a second frequency step rolls the narrowed Nth back and then leaves
        for (int c = 0; c < 4; c++) `LANE(c, carrier_freq = offset[c] + 2 * jump[c])
      end
      if (state[1:0] == 2'(STATE_BOOST) && model.irq_bits[IRQ_LOCK] && status[IRQ_LOCK]) begin
        // write one to clear channel 0's flags
        write_ok(TOP_IRQ_STATUS, 32'h0111);
        model.irq_bits = '0;
        read_ok(TOP_IRQ_STATUS, data);
        seen_irq |= data[11:0];
        if (data[8] | data[4] | data[0]) fail($sformatf("%s: IRQ_STATUS 0x%08h after clearing channel 0", where, data));
      end else if (status[11:0] != 0) begin
        wait_hclk(2);
        if (irq !== 1'b1) fail($sformatf("%s: irq low with IRQ_STATUS 0x%03h enabled", where, status[11:0]));
      end
    end
    if (!returned_again)
      fail($sformatf("scenario incomplete: rollback %b, return %b, narrowing %b, rollback from it %b",
                     rollback_first, returned, narrowed, rollback_narrowed));

    // the other channels went the same way
    wait_clk(1024);
    read_ok(TOP_IRQ_STATUS, status);
    seen_irq |= status[11:0];
    for (int c = 1; c < 4; c++) begin
      read_ok(eng_channel(c, 0), state);
      read_ok(eng_channel(c, 20), events);
      if (events[7:0] < 2 || events[15:8] == 0 || events[23:16] < 2)
        fail($sformatf("ch%0d: CH_STATE 0x%08h CH_EVENTS 0x%08h at the end", c, state, events));
      if (!seen_irq[IRQ_LOCK + c] || !seen_irq[IRQ_REACQ + c] || !seen_irq[IRQ_ROLLBACK + c])
        fail($sformatf("ch%0d: IRQ_STATUS bits seen 0x%03h", c, seen_irq));
    end
    write_ok(TOP_IRQ_STATUS, 32'h0fff);
    read_ok(TOP_IRQ_STATUS, data);
    wait_hclk(6);
    if (data == 0 && irq !== 1'b0) fail("irq high with IRQ_STATUS clear");

    // clearing EN resets the engine's state and keeps its counts
    read_ok(eng_channel(0, 20), events);
    write_ok(ENG_CTRL, 32'h0);
    for (int c = 0; c < 4; c++) expect_read(eng_channel(c, 0), 32'h0, "CH_STATE with EN cleared");
    expect_read(eng_channel(0, 20), events, "CH_EVENTS with EN cleared");
  endtask

  // NCO gain and boost with the loop filter held, and the engine on zero means
  localparam logic [31:0] HELD_STATE = 32'hffff_8001;

  task automatic sample_phase(input int c, output logic [31:0] value, output int first, output int last);
    first = now_tick();
    read_ok(chan(c, CH_PHASE), value);
    last = now_tick();
  endtask

  // With POLE 15 and no symbols the state holds, so PHASE moves by an exact multiple of
  // LF_STATE >>> (16 - g), and the multiple is the number of cycles between the two reads.
  task automatic check_rate(input int c, input int g, input logic [31:0] earlier, input int earlier_first,
                            input int earlier_last, input logic [31:0] later, input int later_first,
                            input int later_last, input string what);
    longint step;
    longint delta;
    longint cycles;
    step = longint'($signed(HELD_STATE)) >>> (16 - g);
    delta = longint'($signed(later - earlier));
    cycles = delta / step;
    if (delta % step != 0 || cycles < later_first - earlier_last - 1 || cycles > later_last - earlier_first + 1)
      fail($sformatf("%s: ch%0d PHASE moved by %0d over %0d to %0d cycles, the step at gain %0d is %0d",
                     what, c, delta, later_first - earlier_last, later_last - earlier_first, g, step));
  endtask

  task automatic check_rates(input int gains [0:3], input int boost, input string what);
    logic [31:0] earlier [0:3];
    logic [31:0] later [0:3];
    int earlier_first [0:3];
    int earlier_last [0:3];
    int later_first [0:3];
    int later_last [0:3];
    for (int c = 0; c < 4; c++) sample_phase(c, earlier[c], earlier_first[c], earlier_last[c]);
    wait_clk(200);
    for (int c = 0; c < 4; c++) sample_phase(c, later[c], later_first[c], later_last[c]);
    for (int c = 0; c < 4; c++)
      check_rate(c, gains[c] + boost > 16 ? 16 : gains[c] + boost, earlier[c], earlier_first[c], earlier_last[c],
                 later[c], later_first[c], later_last[c], what);
  endtask

  task automatic wait_states(input int state, input int limit, input string what);
    logic [31:0] data;
    logic done;
    done = 1'b0;
    for (int polls = 0; polls < limit && !done; polls++) begin
      wait_clk(512);
      done = 1'b1;
      for (int c = 0; c < 4; c++) begin
        read_ok(eng_channel(c, 0), data);
        if (data[1:0] != 2'(state)) done = 1'b0;
      end
    end
    if (!done) fail($sformatf("%s: the channels never reached engine state %0d", what, state));
  endtask

  // A step that NMC 13 has made long ends at once when NMC goes back to 9, and its mean ends
  // the boost. The engine's save then holds the port while a read is cut by hresetn, and the
  // next read must get its own data.
  task automatic bus_reset_in_save(input int c, input real delay, input logic [31:0] expected);
    logic [31:0] data;
    outcome_t outcome;
    read_ok(eng_channel(c, 0), data);
    if (data[1:0] != 2'(STATE_BOOST) || data[31:16] != 16'd7)
      fail($sformatf("ch%0d: CH_STATE 0x%08h, the last step of the boost did not last with NMC 13", c, data));
    write_ok(chan(c, CH_CTRL), 32'h0950 | CTRL_LOOP | CTRL_ENABLE);
    fork
      bus.read(chan(c, CH_MU), data, outcome);
      begin
        #(delay);
        hresetn = 1'b0;
        #1.3;
        hresetn = 1'b1;
      end
    join
    if (outcome != ABORTED) fail($sformatf("ch%0d: the read held by the save ended %s before hresetn", c, outcome.name()));
    bus.read(chan(c, CH_LOOP), data, outcome);
    if (outcome != OKAY_DONE || data !== expected)
      fail($sformatf("ch%0d: first read after hresetn during a save: %s 0x%08h, expected LOOP 0x%08h", c,
                     outcome.name(), data, expected));
  endtask

  task automatic run_gain();
    localparam logic [31:0] RUNNING = 32'h0950 | CTRL_LOOP | CTRL_ENABLE;
    int gains [0:3];
    logic [31:0] data;
    start_run("gain", 8.0e5);
    lanes_idle();
    gains[0] = 8;
    gains[1] = 12;
    gains[2] = 20;
    gains[3] = 14;

    // gain alone, values above 16 act as 16
    for (int c = 0; c < 4; c++) begin
      write_ok(chan(c, CH_LOOP), 32'(gains[c] << 8) | 32'd15);
      write_ok(chan(c, CH_CTRL), RUNNING);
      write_ok(chan(c, CH_LF_STATE), HELD_STATE);
    end
    check_rates(gains, 0, "no boost");

    // zero means lock after 51 steps, with an average of zero
    write_ok(ENG_NSTART, 32'h8000);
    write_ok(ENG_NMIN, 32'h7fff);
    write_ok(ENG_BOOST, 32'h0803);
    write_ok(TOP_IRQ_ENABLE, 32'h0);
    write_ok(ENG_CTRL, 32'hf);
    wait_states(STATE_BOOST, 60, "initial lock");
    mark("boost");
    expect_read(TOP_IRQ_STATUS, 32'h00f, "IRQ_STATUS after initial lock");
    for (int c = 0; c < 4; c++) begin
      read_ok(eng_channel(c, 0), data);
      if (data[15:0] != {8'd50, 8'(STATE_BOOST)} || data[31:16] > 16'd1)
        fail($sformatf("ch%0d CH_STATE 0x%08h early in the boost", c, data));
      expect_read(eng_channel(c, 4), 32'h0, "CH_CENTRE after a lock on zero means");
      expect_read(chan(c, CH_LF_STATE), HELD_STATE, "LF_STATE after a retune of zero");
    end

    // the boost adds ENG_BOOST.SHIFT to the gain
    check_rates(gains, 3, "boost of 3");
    for (int c = 0; c < 4; c++) begin
      read_ok(eng_channel(c, 0), data);
      if (data[1:0] != 2'(STATE_BOOST)) fail($sformatf("ch%0d left the boost during the measurement", c));
    end

    // hresetn while the save at the end of the boost holds the port of channels 0 and 1, whose
    // last boost step runs with NMC 13 (acting as 12)
    do read_ok(eng_channel(0, 0), data);
    while (data[31:16] != 16'd7);
    do read_ok(eng_channel(1, 0), data);
    while (data[31:16] != 16'd7);
    for (int c = 0; c < 2; c++) write_ok(chan(c, CH_CTRL), RUNNING | 32'h0400);
    wait_clk(700);
    bus_reset_in_save(0, 20.0, 32'(gains[0] << 8) | 32'd15);
    bus_reset_in_save(1, 14.0, 32'(gains[1] << 8) | 32'd15);

    // adaptive lock from ENG_NSTART, whose bit 15 releases the limits
    wait_states(STATE_ADAPTIVE, 12, "end of the boost");
    for (int c = 0; c < 4; c++) begin
      read_ok(eng_channel(c, 0), data);
      if (data[15:0] != {8'd50, 8'h07}) fail($sformatf("ch%0d CH_STATE 0x%08h after the boost", c, data));
      expect_read(eng_channel(c, 8), 32'h8000_8000, "CH_NTH on entry");
      expect_read(eng_channel(c, 12), 32'h7fff_8000, "CH_LIMITS with Nth 32768");
    end

    // zero means narrow Nth to ENG_NMIN at the end of the first iteration
    mark("adaptive lock");
    for (int c = 0; c < 4; c++) begin
      int polls;
      polls = 0;
      do begin
        wait_clk(1024);
        read_ok(eng_channel(c, 20), data);
        polls++;
      end while (data[15:8] == 8'd0 && polls < 40);
      if (data !== 32'h0000_0100) fail($sformatf("ch%0d CH_EVENTS 0x%08h after the first iteration", c, data));
      read_ok(eng_channel(c, 0), data);
      if (data[15:0] != {8'd50, 8'h07}) fail($sformatf("ch%0d CH_STATE 0x%08h after narrowing", c, data));
      expect_read(eng_channel(c, 8), 32'h8000_7fff, "CH_NTH narrowed to ENG_NMIN");
      expect_read(eng_channel(c, 12), 32'h7fff_8001, "CH_LIMITS with Nth 32767");
      expect_read(eng_channel(c, 16), 32'h0, "CH_MEAN of zero means");
    end

    // at ENG_NMIN the second iteration changes nothing
    mark("narrowed");
    begin
      int highest [0:3];
      logic [3:0] wrapped;
      wrapped = 4'h0;
      for (int c = 0; c < 4; c++) highest[c] = 0;
      for (int polls = 0; polls < 40 && wrapped != 4'hf; polls++) begin
        wait_clk(1024);
        for (int c = 0; c < 4; c++) begin
          read_ok(eng_channel(c, 0), data);
          if (int'(data[31:16]) > highest[c]) highest[c] = int'(data[31:16]);
          if (highest[c] >= 40 && data[31:16] < 16'd10) wrapped[c] = 1'b1;
        end
      end
      if (wrapped != 4'hf) fail($sformatf("the second iteration never ended (0x%h)", wrapped));
    end
    for (int c = 0; c < 4; c++) begin
      read_ok(eng_channel(c, 0), data);
      if (data[15:0] != {8'd50, 8'h07}) fail($sformatf("ch%0d CH_STATE 0x%08h after the second iteration", c, data));
      expect_read(eng_channel(c, 20), 32'h0000_0100, "CH_EVENTS after an iteration at ENG_NMIN");
      expect_read(eng_channel(c, 8), 32'h8000_7fff, "CH_NTH after an iteration at ENG_NMIN");
    end
  endtask

  // Retune at initial lock. Each channel rests with a constant symbol that clamps the
  // detector, a loop filter state at that error and a centre word that cancels it, so PHASE
  // stands still until the lock. The retune moves the filter's share of the step into the
  // centre word, and an adjust or a boost (of 1 here) one cycle out of step with it would move
  // PHASE by that share.
  localparam int RETUNE_GAIN = 6;
  localparam int RETUNE_BOOST = 1;

  task automatic run_retune();
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    longint error [0:3];
    longint share [0:3];
    logic [31:0] rest [0:3];
    logic [31:0] data;
    int engines;
    start_run("retune", 2.0e5);
    write_ok(ENG_BOOST, 32'h0100 | 32'(RETUNE_BOOST));
    lanes_idle();

    // one channel every four steps or so, so that their locks can be watched in turn
    engines = 0;
    for (int c = 0; c < 4; c++) begin
      int sample_q;
      longint yi;
      longint yq;
      longint zi;
      longint zq;
      sample_q = (c % 2 == 0) ? 106 : -106;
      unit_tap_set(ci, cq);
      ci[0] = longint'(8191) <<< 9;
      write_taps(c, ci, cq);
      yi = saturate(round_shift(working_tap(ci[0]) * 256, 10), 14);
      yq = saturate(round_shift(working_tap(ci[0]) * sample_q, 10), 14);
      derotate(yi, yq, 0, zi, zq);
      error[c] = corner_error(zi, zq);
      share[c] = error[c] <<< RETUNE_GAIN;
      engines |= 1 << c;
      write_ok(ENG_CTRL, 32'(engines));
      write_ok(chan(c, CH_LOOP), 32'(RETUNE_GAIN << 8) | 32'd15);
      write_ok(chan(c, CH_CTRL), 32'h0914);
      write_ok(eng_channel(c, 4), 32'(-share[c]));
      write_ok(chan(c, CH_LF_STATE), 32'(error[c] <<< 16));
      `LANE(c, order = 1)
      `LANE(c, constant_i = 256)
      `LANE(c, constant_q = sample_q)
      `LANE(c, source = SRC_CONSTANT)
      `LANE(c, check = CHK_OFF)
      set_policy(c, ACCEPT_ALL);
      write_ok(chan(c, CH_CTRL), 32'h0915);

      // the state written again once the symbols hold the error, and PHASE then stands still
      write_ok(chan(c, CH_LF_STATE), 32'(error[c] <<< 16));
      read_ok(chan(c, CH_PHASE), rest[c]);
      derotate(yi, yq, int'(rest[c][31:22]), zi, zq);
      if (corner_error(zi, zq) != error[c])
        fail($sformatf("ch%0d: error %0d at PHASE 0x%08h, %0d at zero", c, corner_error(zi, zq), rest[c], error[c]));
      `LANE(c, set_phase(0))
      `LANE(c, phase_offset = int'(rest[c][31:22]))
      `LANE(c, check = CHK_MODEL)
      wait_clk(300);
      expect_read(chan(c, CH_PHASE), rest[c], $sformatf("ch%0d PHASE with the loop at rest", c));
      wait_clk(1500);
    end

    for (int c = 0; c < 4; c++) begin
      logic [31:0] centre;
      longint average;
      longint size;
      longint retuned;
      longint delta;
      longint allowed;
      longint filter;
      longint expected;
      int resting;
      int last;
      int age;
      int climb;
      int polls;

      // the step before the lock
      polls = 0;
      do begin
        wait_clk(128);
        read_ok(eng_channel(c, 0), data);
        polls++;
      end while (data[1:0] == 2'(STATE_SEARCH) && data[15:8] < 8'd48 && polls < 400);
      if (data[1:0] != 2'(STATE_SEARCH) || data[15:8] < 8'd48)
        fail($sformatf("ch%0d: CH_STATE 0x%08h, not one step short of the lock", c, data));
      `LANE(c, check = CHK_OFF)

      // PHASE until it leaves its rest, which it does in the second cycle after the retune
      resting = -1;
      for (polls = 0; polls < 64; polls++) begin
        int first;
        first = now_tick();
        read_ok(chan(c, CH_PHASE), data);
        last = now_tick();
        if (data !== rest[c]) break;
        resting = first;
      end
      if (data === rest[c]) fail($sformatf("ch%0d: PHASE still at rest after %0d polls", c, polls));
      if (resting < 0) fail($sformatf("ch%0d: PHASE 0x%08h at the first poll, 0x%08h at rest", c, data, rest[c]));

      // After the retune the filter climbs back towards the error by at most 2 |avg| + 1 a
      // cycle, which moves PHASE by at most about share 2^boost n^2 / 2^16 in n cycles.
      average = saturate(round_shift(1311 * 50 * error[c], 16), 16);
      size = magnitude(average);
      delta = longint'($signed(data - rest[c]));
      age = last - resting + 2;
      allowed = (size + 1) * (longint'(1) <<< (RETUNE_GAIN + RETUNE_BOOST)) * age * age / 65536 +
                (size << RETUNE_GAIN) / 16;
      if (allowed >= (size << RETUNE_GAIN) / 2)
        fail($sformatf("ch%0d: %0d cycles from the last PHASE at rest to the first after the retune, too many", c, age));
      if (magnitude(delta) > allowed)
        fail($sformatf("ch%0d: PHASE moved by %0d across the retune, %0d at most %0d cycles on, share %0d a cycle",
                       c, delta, allowed, age, share[c]));

      // the centre word took the share, and the filter dropped by avg 2^16
      retuned = saturate(-share[c] + (average <<< RETUNE_GAIN), 32);
      expect_read(eng_channel(c, 4), 32'(retuned), $sformatf("ch%0d CH_CENTRE after the lock", c));
      read_ok(chan(c, CH_LF_STATE), data);
      climb = now_tick() - resting + 2;
      expected = longint'($signed(32'((error[c] <<< 16) - (average <<< 16))));
      filter = longint'($signed(data)) - expected;
      if (magnitude(filter) > (2 * size + 1) * climb)
        fail($sformatf("ch%0d: LF_STATE 0x%08h %0d cycles after the retune, 0x%08h after the adjust", c, data, climb,
                       32'(expected)));
      read_ok(eng_channel(c, 0), data);
      if (data[1:0] != 2'(STATE_BOOST)) fail($sformatf("ch%0d: CH_STATE 0x%08h after the retune", c, data));
      $display("retune: ch%0d share %0d a cycle, PHASE %0d from rest within %0d cycles", c, share[c], delta, age);
      engines &= ~(1 << c);
      write_ok(ENG_CTRL, 32'(engines));
    end
    disable_all("retune");
  endtask

  // the clamps of the data path, the detector, the mean and the tap update
  task automatic disable_all(input string what);
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_DISABLING);
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), CTRL_RESET);
    for (int c = 0; c < 4; c++) wait_idle(c, what);
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_NONE);
  endtask

  task automatic check_symbols(input int least, input string what);
    for (int c = 0; c < 4; c++) begin
      if (lane_symbols(c) < least) fail($sformatf("%s: ch%0d gave only %0d symbols", what, c, lane_symbols(c)));
      `LANE(c, reset_counts())
    end
  endtask

  task automatic run_limits();
    longint ci [0:MAX_TAPS-1];
    longint cq [0:MAX_TAPS-1];
    logic [31:0] data;
    logic [31:0] state [0:3];
    longint start [0:3];
    int on_first [0:3];
    int on_last [0:3];
    int off_first [0:3];
    int off_last [0:3];
    start_run("limits", 4.0e5);
    for (int c = 0; c < 4; c++) `LANE(c, reset_counts())

    // Outer points of 1024-QAM through a main tap just above 2 give symbols of 2044 to 2047,
    // the last codes below the clamp.
    for (int c = 0; c < 4; c++) begin
      unit_tap_set(ci, cq);
      ci[0] = longint'(4220 + 2 * c) <<< 9;
      write_taps(c, ci, cq);
      `LANE(c, seed = 32'h11e0_0000 + 32'(c))
      `LANE(c, order = 5)
      `LANE(c, valid_percent = 90)
      `LANE(c, source = SRC_GRID)
      `LANE(c, check = CHK_MODEL)
      `LANE(c, set_phase(0))
      `LANE(c, clear_history())
      set_policy(c, ACCEPT_NONE);
    end
    enable_channels(4'hf, CTRL_RESET);
    wait_clk(600);
    disable_all("edge of the symbol range");
    check_symbols(450, "edge of the symbol range");

    // FFE sums beyond 14 bits, seen through a table word of C = S = 2048 at phase zero
    write_ok(BROADCAST_SINE, 32'h0800_0800);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < MAX_TAPS; k++) begin
        ci[k] = ((k + c) % 3 == 0) ? -(longint'(1) <<< 22) : (longint'(1) <<< 22) - 1;
        cq[k] = ((k + 2 * c) % 4 == 1) ? -(longint'(1) <<< 22) : (longint'(1) <<< 22) - 1;
      end
      write_taps(c, ci, cq);
      `LANE(c, flat_table = 1'b1)
      `LANE(c, flat_cosine = 2048)
      `LANE(c, flat_sine = 2048)
    end
    lanes_random(4'hf, 90, 32'h5a7_0f0e);
    for (int c = 0; c < 4; c++) set_policy(c, ACCEPT_NONE);
    enable_channels(4'hf, CTRL_RESET);
    wait_clk(600);
    disable_all("saturated FFE");
    check_symbols(450, "saturated FFE");

    // With C = S = -32768 a symbol of (+-2000, +-2000) at order 1 turns its error of 1488 on
    // each axis into 5952 on one axis of the FFE's frame, which clamps. With MU 19 taps 0 and 2
    // then move by exactly 3 or 4 at each update, except the Q half of tap 0, which the LMS
    // holds. They start at the edge of their working value's rounding range, so the working
    // taps and the symbols stay the same throughout.
    write_ok(BROADCAST_SINE, 32'h8000_8000);
    for (int c = 0; c < 4; c++) begin
      unit_tap_set(ci, cq);
      start[c] = (c % 2 == 0) ? 4000 * 512 + 240 : -(4000 * 512 + 240);
      if (c < 2) begin
        ci[0] = 0;
        cq[0] = start[c];
        cq[2] = (c % 2 == 0) ? 240 : -240;
      end else begin
        ci[0] = start[c];
        ci[2] = (c % 2 == 0) ? 240 : -240;
      end
      write_taps(c, ci, cq);
      write_ok(chan(c, CH_MU), 32'd19);
      `LANE(c, flat_cosine = -32768)
      `LANE(c, flat_sine = -32768)
      `LANE(c, order = 1)
      `LANE(c, constant_i = 256)
      `LANE(c, constant_q = 0)
      `LANE(c, source = SRC_CONSTANT)
      `LANE(c, check = CHK_MODEL)
    end
    enable_channels(4'hf, 32'h0910);
    wait_clk(20);
    for (int c = 0; c < 4; c++) begin
      on_first[c] = now_tick();
      write_ok(chan(c, CH_CTRL), 32'h0910 | CTRL_ADAPT | CTRL_ENABLE);
      on_last[c] = now_tick();
    end
    wait_clk(150);
    for (int c = 0; c < 4; c++) begin
      off_first[c] = now_tick();
      write_ok(chan(c, CH_CTRL), 32'h0911);
      off_last[c] = now_tick();
    end
    for (int c = 0; c < 4; c++) begin
      longint moved;
      longint step;
      int fewest;
      int most;
      step = (c % 2 == 0) ? -3 : 4;
      if (c < 2) begin
        expect_read(tap_q_addr(c, 0), 32'(start[c]), "TAP_Q[0] with the main tap turned by 90 degrees");
        read_ok(tap_q_addr(c, 2), data);
        moved = longint'($signed(data)) - ((c % 2 == 0) ? 240 : -240);
      end else begin
        read_ok(tap_i_addr(c, 0), data);
        moved = longint'($signed(data)) - start[c];
      end
      fewest = (off_first[c] - on_last[c] - 14) / 4;
      most = (off_last[c] - on_first[c] + 4) / 4;
      if (moved % step != 0 || moved / step < fewest || moved / step > most)
        fail($sformatf("ch%0d: tap %0d moved by %0d, not %0d a symbol over %0d to %0d updates", c, c < 2 ? 2 : 0,
                       moved, step, fewest, most));
    end
    disable_all("clamped frame error");
    check_symbols(500, "clamped frame error");
    write_ok(BROADCAST_SINE, sine_word(0));

    // Taps at the ends of their range, a sample of +-1 and a symbol far short of its decision
    // push every update outwards, so tap 0 stays clamped. MU 0 acts as 1.
    for (int c = 0; c < 4; c++) begin
      unit_tap_set(ci, cq);
      ci[0] = (c % 2 == 0) ? (longint'(1) <<< 22) - 1 : -(longint'(1) <<< 22);
      cq[0] = ci[0];
      write_taps(c, ci, cq);
      write_ok(chan(c, CH_MU), c < 2 ? 32'd1 : 32'd0);
      `LANE(c, flat_table = 1'b0)
      `LANE(c, order = 1)
      `LANE(c, constant_i = (c % 2 == 0) ? 1 : -1)
      `LANE(c, constant_q = 0)
      `LANE(c, source = SRC_CONSTANT)
      `LANE(c, check = CHK_OFF)
    end
    enable_channels(4'hf, 32'h0910 | CTRL_ADAPT);
    wait_clk(300);
    for (int c = 0; c < 4; c++) begin
      write_ok(chan(c, CH_CTRL), 32'h0911);
      expect_read(tap_i_addr(c, 0), (c % 2 == 0) ? 32'h003f_ffff : 32'hffc0_0000, "TAP_I[0] pushed past its range");
      expect_read(tap_q_addr(c, 0), (c % 2 == 0) ? 32'h003f_ffff : 32'hffc0_0000, "TAP_Q[0] pushed past its range");
    end
    disable_all("clamped taps");
    check_symbols(250, "clamped taps");

    // A symbol of (2047, +-848) at order 1 drives the detector far past 8 rad, so every step's
    // mean is the clamp (-32768 for channels 0 and 2, 32767 for 1 and 3). The first step after
    // the enable is short of it by the pipeline's fill, so it also breaks the stability count.
    // The centre words turn the phase by about half a turn a cycle, which leaves the fourth
    // power and the clamp alone, and put the retune at the ends of its range.
    write_ok(ENG_CTRL, 32'hf);
    for (int c = 0; c < 4; c++) begin
      unit_tap_set(ci, cq);
      ci[0] = longint'(8191) <<< 9;
      write_taps(c, ci, cq);
      write_ok(eng_channel(c, 4), (c % 2 == 0) ? 32'h8000_0000 : 32'h7fff_ff00);
      `LANE(c, constant_i = 256)
      `LANE(c, constant_q = (c % 2 == 0) ? 106 : -106)
    end
    enable_channels(4'hf, 32'h0910);
    wait_clk(1300);
    for (int c = 0; c < 4; c++) begin
      expect_read(eng_channel(c, 16), c % 2 == 0 ? 32'h0000_8000 : 32'h0000_7fff, "CH_MEAN of a clamped detector");
      read_ok(eng_channel(c, 0), state[c]);
      if (state[c][1:0] != 2'(STATE_SEARCH) || state[c][15:8] > 8'd1)
        fail($sformatf("ch%0d CH_STATE 0x%08h after a short first step", c, state[c]));
    end

    // NMC 12 and then 9 again ends a step of over 1500 cycles, whose mean still clamps
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), 32'h0c11);
    wait_clk(1600);
    for (int c = 0; c < 4; c++) read_ok(eng_channel(c, 0), state[c]);
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), 32'h0911);
    wait_clk(60);
    for (int c = 0; c < 4; c++) begin
      expect_read(eng_channel(c, 16), c % 2 == 0 ? 32'h0000_8000 : 32'h0000_7fff, "CH_MEAN of a long step");
      read_ok(eng_channel(c, 0), data);
      if (data[15:8] != state[c][15:8] + 8'd1)
        fail($sformatf("ch%0d CH_STATE 0x%08h after a long step, 0x%08h before", c, data, state[c]));
    end

    // 50 clamped means average to 32774 or -32775, which clamp, and the retune clamps the centre
    wait_states(STATE_BOOST, 60, "lock on clamped means");
    expect_read(TOP_IRQ_STATUS, 32'h00f, "IRQ_STATUS after a lock on clamped means");
    for (int c = 0; c < 4; c++)
      expect_read(eng_channel(c, 4), (c % 2 == 0) ? 32'h8000_0000 : 32'h7fff_ffff, "CH_CENTRE after the retune");
    write_ok(ENG_CTRL, 32'h0);
    disable_all("clamped detector");
    check_symbols(20000, "clamped detector");
  endtask
