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
    expect_read(TOP_CONFIG, {20'h0, 4'd1, 4'd4, 4'(taps)}, "CONFIG");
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
      expect_read(eng_channel(c, 8), 32'h0, $sformatf("CH_NTH[%0d]", c));
      expect_read(eng_channel(c, 12), 32'h7fff_8000, $sformatf("CH_LIMITS[%0d]", c));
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
    expect_read(TOP_IRQ_ENABLE, 32'h0000_ffff, "IRQ_ENABLE all ones");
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
    expect_read(TOP_CONFIG, {20'h0, 4'd1, 4'd4, 4'(taps)}, "CONFIG after a refused write");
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
    expect_read(TOP_IRQ_STATUS, 32'h0000_f000, "IRQ_STATUS after clearing");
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
    logic [15:0] irq_bits;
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
    logic [15:0] seen_irq;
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
      seen_irq |= status[15:0];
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
          if (model.window.size() > 25) void'(model.window.pop_front());
          if (model.count == 50) begin
            longint sum;
            longint average;
            sum = 0;
            foreach (model.window[i]) sum += model.window[i];
            average = round_shift(2621 * sum, 16);
            read_ok(eng_channel(0, 4), data);
            if (model.window.size() == 25) begin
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
                // the flag is left as it is, so START_FAIL is not raised
                model.nth = model.nprev;
                model.nprev = NSTART;
                model.rollbacks++;
                model.irq_bits[IRQ_ROLLBACK] = 1'b1;
              end else if (model.start_fail == 1 || (model.start_fail < 0 && state[1:0] == 2'(STATE_SEARCH))) begin
                decision = 3;
              end else begin
                model.start_fail = 1;
                model.rollbacks++;
                model.irq_bits[IRQ_ROLLBACK] = 1'b1;
                model.irq_bits[IRQ_START_FAIL] = 1'b1;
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
      if ({status[IRQ_START_FAIL], status[IRQ_ROLLBACK], status[IRQ_REACQ], status[IRQ_LOCK]} !==
          {model.irq_bits[IRQ_START_FAIL], model.irq_bits[IRQ_ROLLBACK], model.irq_bits[IRQ_REACQ], model.irq_bits[IRQ_LOCK]})
        fail($sformatf("%s: IRQ_STATUS 0x%08h for channel 0, the algorithm gives 0x%04h", where, status, model.irq_bits));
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
        write_ok(TOP_IRQ_STATUS, 32'h1111);
        model.irq_bits = '0;
        read_ok(TOP_IRQ_STATUS, data);
        seen_irq |= data[15:0];
        if (data[12] | data[8] | data[4] | data[0]) fail($sformatf("%s: IRQ_STATUS 0x%08h after clearing channel 0", where, data));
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
    seen_irq |= status[15:0];
    for (int c = 1; c < 4; c++) begin
      read_ok(eng_channel(c, 0), state);
      read_ok(eng_channel(c, 20), events);
      if (events[7:0] < 2 || events[15:8] == 0 || events[23:16] < 2)
        fail($sformatf("ch%0d: CH_STATE 0x%08h CH_EVENTS 0x%08h at the end", c, state, events));
      if (!seen_irq[IRQ_LOCK + c] || !seen_irq[IRQ_REACQ + c] || !seen_irq[IRQ_ROLLBACK + c] ||
          !seen_irq[IRQ_START_FAIL + c])
        fail($sformatf("ch%0d: IRQ_STATUS bits seen 0x%04h", c, seen_irq));
    end
    write_ok(TOP_IRQ_STATUS, 32'hffff);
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
      average = round_shift(2621 * 25 * error[c], 16);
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

  // START_FAIL: each channel rolls back at ENG_NSTART with its start-failure flag clear. The
  // channels run 640 cycles apart, so that one event at a time reaches IRQ_STATUS and irq.
  localparam int FAIL_NTH = 128;
  localparam int ROUND_STEPS = 100;

  real  irq_rose_ns = -1.0;
  real  irq_fell_ns = -1.0;
  logic irq_held = 1'b0;

  always @(negedge hclk) begin
    if (irq === 1'b1 && irq_held !== 1'b1) irq_rose_ns = $realtime;
    if (irq === 1'b0 && irq_held === 1'b1) irq_fell_ns = $realtime;
    irq_held = irq;
  end

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // the master drives an address phase on a falling edge of hclk
  task automatic write_on_edge(input logic [15:0] addr, input logic [31:0] data, input real edge_ns);
    wait_until(edge_ns - 1.0);
    write_ok(addr, data);
    if (bus.address_ns < edge_ns - 0.01 || bus.address_ns > edge_ns + 0.01)
      fail($sformatf("write of 0x%04h placed at %0.3f ns, wanted %0.3f ns", addr, bus.address_ns, edge_ns));
  endtask

  task automatic read_on_edge(input logic [15:0] addr, output logic [31:0] data, input real edge_ns);
    wait_until(edge_ns - 1.0);
    read_ok(addr, data);
    if (bus.address_ns < edge_ns - 0.01 || bus.address_ns > edge_ns + 0.01)
      fail($sformatf("read of 0x%04h placed at %0.3f ns, wanted %0.3f ns", addr, bus.address_ns, edge_ns));
  endtask

  // 0 before the START_FAIL edge, 1 between it and the ROLLBACK edge, 2 after both
  function automatic int edge_class(input logic start_fail_bit, input logic rollback_bit);
    if (!start_fail_bit && !rollback_bit) return 0;
    if (start_fail_bit && !rollback_bit) return 1;
    if (start_fail_bit && rollback_bit) return 2;
    return -1;
  endfunction

  function automatic string class_name(input int seen);
    case (seen)
      0: return "neither";
      1: return "START_FAIL alone";
      default: return "both";
    endcase
  endfunction

  task automatic wait_irq_rise(input real since, input int limit, input string what);
    for (int waits = 0; waits < limit && irq_rose_ns < since; waits++) wait_hclk(1);
    if (irq_rose_ns < since) fail($sformatf("%s: irq never rose", what));
  endtask

  // A step that holds only a few turned symbols may have every error clamped, which leaves
  // adaptive lock, so the lanes switch in the middle of their channel's step.
  int step_origin [0:3];

  task automatic turn_lane(input int c, input logic turned);
    wait_clk(((256 - (now_tick() - step_origin[c])) % 512 + 512) % 512);
    if (turned) lanes_turned(1 << c, 0.146, 0.146);
    else `LANE(c, source = SRC_ZERO)
  endtask

  task automatic turn_lanes(input logic turned);
    for (int c = 0; c < 4; c++) turn_lane(c, turned);
  endtask

  // one iteration of symbols turned by 0.146 rad, which rolls back, after one of zeros, which saves
  task automatic turn_before(input real event_ns, input real step_ns);
    wait_until(event_ns - 40.0 * step_ns);
    turn_lanes(1'b1);
    wait_until(event_ns - 10.0 * step_ns);
    turn_lanes(1'b0);
  endtask

  task automatic run_start_fail();
    logic [31:0] data;
    real clk_ns;
    real fall_ns;
    real step_ns;
    real round_ns;
    real began;
    real cleared;
    real first_event;
    real last_event;
    real rose [0:3];
    real lag [0:3];
    real low [0:3];
    real high [0:3];
    logic low_known [0:3];
    logic high_known [0:3];
    logic high_pulsed [0:3];
    logic done [0:3];
    int trials [0:3];
    int round;
    int polls;
    int start;
    int quiet;
    real quiet_event;
    real quiet_edge;
    logic [31:0] events;
    real window_offset [0:3][0:4];
    int window_class [0:3][0:4];
    start_run("start_fail", 2.0e6);
    expect_read(TOP_CONFIG, {20'h0, 4'd1, 4'd4, 4'(taps)}, "CONFIG of release 1.2");

    // clock periods as simulated
    @(posedge clk);
    began = $realtime;
    wait_clk(1000);
    clk_ns = ($realtime - began) / 1000.0;
    @(negedge hclk);
    fall_ns = $realtime;
    step_ns = 512.0 * clk_ns;
    round_ns = real'(ROUND_STEPS) * step_ns;

    // ENG_NMIN at ENG_NSTART stops narrowing, so an iteration of zeros saves and clears the flag
    write_ok(ENG_NSTART, 32'(FAIL_NTH));
    write_ok(ENG_NMIN, 32'(FAIL_NTH));
    write_ok(ENG_BOOST, 32'h0100);
    expect_read(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    for (int c = 0; c < 4; c++) begin
      `LANE(c, seed = 32'h5fa1_0000 + 32'(c))
      `LANE(c, order = 1)
      `LANE(c, valid_percent = 100)
      `LANE(c, source = SRC_ZERO)
      `LANE(c, check = CHK_OFF)
    end
    start = now_tick();
    for (int c = 0; c < 4; c++) begin
      while (now_tick() < start + 640 * c) wait_clk(1);
      write_ok(chan(c, CH_CTRL), 32'h0911);
      step_origin[c] = now_tick();
      write_ok(ENG_CTRL, 32'((2 << c) - 1));
    end
    wait_states(STATE_ADAPTIVE, 80, "lock on zero means");
    expect_read(TOP_IRQ_STATUS, 32'h0000_000f, "IRQ_STATUS after the locks");
    write_ok(TOP_IRQ_STATUS, 32'h0000_000f);

    // first iteration: every event seen with IRQ_ENABLE clear
    turn_lanes(1'b1);
    wait_iteration_step(0, 40, "first iteration");
    turn_lanes(1'b0);
    first_event = 0.0;
    for (int c = 0; c < 4; c++) begin
      polls = 0;
      do begin
        wait_clk(16);
        read_ok(TOP_IRQ_STATUS, data);
        polls++;
      end while (data[12 + c] !== 1'b1 && polls < 400);
      if (c == 0) first_event = $realtime;
      if (data[15:12] != 4'((2 << c) - 1))
        fail($sformatf("ch%0d: IRQ_STATUS 0x%08h after its rollback at ENG_NSTART", c, data));
      if (data[11:8] != 4'((2 << c) - 1))
        fail($sformatf("ch%0d: IRQ_STATUS 0x%08h, ROLLBACK not raised with START_FAIL", c, data));
      if (irq !== 1'b0) fail($sformatf("ch%0d: irq with IRQ_ENABLE clear", c));
      read_ok(eng_channel(c, 0), data);
      if (data[3:0] != 4'hf) fail($sformatf("ch%0d: CH_STATE 0x%08h after the first START_FAIL", c, data));
      expect_read(eng_channel(c, 8), {16'(FAIL_NTH), 16'(FAIL_NTH)}, $sformatf("ch%0d CH_NTH after START_FAIL", c));
    end

    // irq follows IRQ_ENABLE, one bit at a time
    wait_hclk(4);
    if (irq !== 1'b0) fail("irq with IRQ_ENABLE clear");
    for (int c = 0; c < 4; c++) begin
      write_ok(TOP_IRQ_ENABLE, 32'h1000 << c);
      expect_read(TOP_IRQ_ENABLE, 32'h1000 << c, "IRQ_ENABLE of one START_FAIL bit");
      if (irq !== 1'b1) fail($sformatf("irq low with START_FAIL of ch%0d pending and enabled", c));
      write_ok(TOP_IRQ_ENABLE, 32'h0);
      wait_hclk(4);
      if (irq !== 1'b0) fail($sformatf("irq high after START_FAIL of ch%0d was disabled", c));
    end

    // write one to clear
    write_ok(TOP_IRQ_STATUS, 32'h0);
    expect_read(TOP_IRQ_STATUS, 32'h0000_ff00, "IRQ_STATUS after a write of zeros");
    for (int c = 0; c < 4; c++) begin
      write_ok(TOP_IRQ_STATUS, 32'h1000 << c);
      expect_read(TOP_IRQ_STATUS, {16'h0, 4'(4'hf << (c + 1)), 12'hf00},
                  $sformatf("IRQ_STATUS after clearing START_FAIL of ch%0d", c));
    end
    write_ok(TOP_IRQ_ENABLE, 32'h1000);
    wait_hclk(4);
    if (irq !== 1'b0) fail("irq high with START_FAIL enabled but cleared");
    write_ok(TOP_IRQ_STATUS, 32'h0000_0f00);
    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing ROLLBACK");
    write_ok(TOP_IRQ_ENABLE, 32'h0000_f000);

    // Second failure: irq rises with the event, and falls after a clear. The two delays give the
    // clear's placement that lands near the event, within an hclk period either way.
    turn_before(first_event + round_ns, step_ns);
    for (int c = 0; c < 4; c++) begin
      began = $realtime;
      wait_irq_rise(began, 4000, $sformatf("ch%0d, second START_FAIL", c));
      rose[c] = irq_rose_ns;
      write_ok(TOP_IRQ_STATUS, 32'h1000 << c);
      cleared = bus.address_ns;
      for (int waits = 0; waits < 40 && irq_fell_ns < rose[c]; waits++) wait_hclk(1);
      if (irq_fell_ns < rose[c]) fail($sformatf("ch%0d: irq still high after START_FAIL was cleared", c));
      lag[c] = irq_fell_ns - cleared;
      read_ok(TOP_IRQ_STATUS, data);
      if (data[15:8] != {4'h0, 4'h1 << c})
        fail($sformatf("ch%0d: IRQ_STATUS 0x%08h after clearing its second START_FAIL", c, data));
      read_ok(eng_channel(c, 0), data);
      if (data[3:0] != 4'hf) fail($sformatf("ch%0d: CH_STATE 0x%08h after the second START_FAIL", c, data));
      write_ok(TOP_IRQ_STATUS, 32'h100 << c);
      low_known[c] = 1'b0;
      high_known[c] = 1'b0;
      high_pulsed[c] = 1'b0;
      low[c] = 0.0;
      high[c] = 0.0;
      done[c] = 1'b0;
      trials[c] = 0;
    end

    // The events repeat every 100 steps to the cycle, so each later clear is placed by its offset
    // from the event's predicted time. A clear that lands in the event's cycle or before it leaves
    // the bit set, a later one clears it. Once a set and a cleared trial lie less than one clk
    // period apart, their clears landed in adjacent cycles, one of them the event's own. If irq
    // pulsed in the cleared trial, the bit was set before that clear, so the set trial's clear
    // landed in the event's cycle.
    round = 2;
    while (round < 14 && !(done[0] && done[1] && done[2] && done[3])) begin
      turn_before(rose[0] + real'(round - 1) * round_ns, step_ns);
      for (int c = 0; c < 4; c++) begin
        real event_ns;
        real target;
        real edge_ns;
        real offset;
        logic placed;
        event_ns = rose[c] + real'(round - 1) * round_ns;
        placed = 1'b0;
        offset = 0.0;
        if (!done[c]) begin
          if (low_known[c] && high_known[c]) target = (low[c] + high[c]) / 2.0;
          else if (low_known[c]) target = low[c] + hclk_period;
          else if (high_known[c]) target = high[c] - hclk_period;
          else target = -lag[c];
          edge_ns = fall_ns + hclk_period * $floor((event_ns + target - fall_ns) / hclk_period + 0.5);
          placed = 1'b1;
          if (low_known[c] && high_known[c]) begin
            if (edge_ns - event_ns <= low[c]) edge_ns += hclk_period;
            else if (edge_ns - event_ns >= high[c]) edge_ns -= hclk_period;
            placed = edge_ns - event_ns > low[c] && edge_ns - event_ns < high[c];
          end
          if (placed) begin
            write_on_edge(TOP_IRQ_STATUS, 32'h1000 << c, edge_ns);
            offset = edge_ns - event_ns;
            trials[c]++;
          end
        end
        wait_until(event_ns + 120.0);
        read_ok(TOP_IRQ_STATUS, data);
        if (data[8 + c] !== 1'b1) fail($sformatf("ch%0d, round %0d: IRQ_STATUS 0x%08h without ROLLBACK", c, round, data));
        if (data[12 + c] === 1'b1 && (irq_rose_ns < event_ns - hclk_period || irq_rose_ns > event_ns + hclk_period))
          fail($sformatf("ch%0d, round %0d: irq rose at %0.3f ns, the event was due at %0.3f ns", c, round,
                         irq_rose_ns, event_ns));
        if (!placed && data[12 + c] !== 1'b1)
          fail($sformatf("ch%0d, round %0d: IRQ_STATUS 0x%08h without START_FAIL", c, round, data));
        if (placed) begin
          if (data[12 + c] === 1'b1) begin
            if (high_known[c] && offset >= high[c])
              fail($sformatf("ch%0d: a clear %0.3f ns from the event left START_FAIL set, one at %0.3f ns cleared it",
                             c, offset, high[c]));
            if (!low_known[c] || offset > low[c]) low[c] = offset;
            low_known[c] = 1'b1;
          end else begin
            if (low_known[c] && offset <= low[c])
              fail($sformatf("ch%0d: a clear %0.3f ns from the event cleared START_FAIL, one at %0.3f ns left it set",
                             c, offset, low[c]));
            if (!high_known[c] || offset < high[c]) begin
              high[c] = offset;
              high_pulsed[c] = irq_rose_ns > event_ns + offset;
            end
            high_known[c] = 1'b1;
          end
          done[c] = low_known[c] && high_known[c] && high[c] - low[c] < clk_ns;
          mark($sformatf("ch%0d, round %0d: clear at %0.3f ns, START_FAIL %b", c, round, offset, data[12 + c]));
        end
        read_ok(eng_channel(c, 0), data);
        if (data[3:0] != 4'hf) fail($sformatf("ch%0d, round %0d: CH_STATE 0x%08h after START_FAIL", c, round, data));
        write_ok(TOP_IRQ_STATUS, 32'h1100 << c);
      end
      round++;
    end
    for (int c = 0; c < 4; c++) begin
      if (!done[c])
        fail($sformatf("ch%0d: no clear placed within a clk period of the event's cycle after %0d trials", c, trials[c]));
      $display("start_fail: ch%0d, %0d trials, START_FAIL kept by a clear %0.3f ns and cleared by one %0.3f ns from the event (clk %0.3f ns)",
               c, trials[c], low[c], high[c], clk_ns);
      if (high_pulsed[c])
        $display("start_fail: ch%0d, irq pulsed before the later clear, so the earlier one landed in the event's cycle", c);
    end

    // Reads of IRQ_STATUS around the boundary that the clears found, one a channel a round. A round
    // moves the bus's edges against the event by round_ns modulo hclk_period, so five rounds place
    // the reads less than one clk period apart over one hclk period. Five more rounds place a clear
    // of both bits at each read's offset. A write and a read placed on the same edge take the same
    // path through the bridge and land in the same clk cycle, so each clear is judged by the read.
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int r = 0; r < 5; r++) begin
        turn_before(rose[0] + real'(round - 1) * round_ns, step_ns);
        for (int c = 0; c < 4; c++) begin
          real event_ns;
          real edge_ns;
          int seen;
          event_ns = rose[c] + real'(round - 1) * round_ns;
          if (sweep == 0) begin
            edge_ns = fall_ns + hclk_period * $floor((event_ns + (low[c] + high[c]) / 2.0 - fall_ns) / hclk_period + 0.5);
            read_on_edge(TOP_IRQ_STATUS, data, edge_ns);
            window_offset[c][r] = edge_ns - event_ns;
            window_class[c][r] = edge_class(data[12 + c], data[8 + c]);
            if (window_class[c][r] < 0)
              fail($sformatf("ch%0d: IRQ_STATUS 0x%08h, ROLLBACK without START_FAIL %0.3f ns from the event",
                             c, data, window_offset[c][r]));
          end else begin
            edge_ns = event_ns + window_offset[c][r];
            write_on_edge(TOP_IRQ_STATUS, 32'h1100 << c, edge_ns);
          end
          wait_until(event_ns + 120.0);
          read_ok(TOP_IRQ_STATUS, data);
          seen = {data[12 + c], data[8 + c]};
          if (sweep == 0 && seen != 3)
            fail($sformatf("ch%0d, round %0d: IRQ_STATUS 0x%08h after a read placed at its event", c, round, data));
          if (sweep == 1 && seen != (window_class[c][r] == 0 ? 3 : window_class[c][r] == 1 ? 1 : 0))
            fail($sformatf("ch%0d: a clear of START_FAIL and ROLLBACK %0.3f ns from the event left IRQ_STATUS 0x%08h, the read there saw %0s",
                           c, window_offset[c][r], data, class_name(window_class[c][r])));
          write_ok(TOP_IRQ_STATUS, 32'h1100 << c);
        end
        round++;
      end

      // the reads' classes rise with their offsets, and one read lands between the edges
      for (int c = 0; sweep == 0 && c < 4; c++) begin
        int order [0:4];
        int alone;
        int ahead;
        for (int i = 0; i < 5; i++) order[i] = i;
        for (int i = 0; i < 5; i++)
          for (int j = i + 1; j < 5; j++)
            if (window_offset[c][order[j]] < window_offset[c][order[i]]) begin
              int swap;
              swap = order[i];
              order[i] = order[j];
              order[j] = swap;
            end
        alone = -1;
        ahead = -1;
        for (int i = 0; i < 5; i++) begin
          if (i > 0 && window_offset[c][order[i]] - window_offset[c][order[i - 1]] >= clk_ns)
            fail($sformatf("ch%0d: reads %0.3f and %0.3f ns from the event, more than one clk period apart", c,
                           window_offset[c][order[i - 1]], window_offset[c][order[i]]));
          if (i > 0 && window_class[c][order[i]] < window_class[c][order[i - 1]])
            fail($sformatf("ch%0d: a read %0.3f ns from the event saw more than one at %0.3f ns", c,
                           window_offset[c][order[i - 1]], window_offset[c][order[i]]));
          if (window_class[c][order[i]] == 0) ahead = order[i];
          if (window_class[c][order[i]] == 1 && alone < 0) alone = order[i];
        end
        if (alone < 0 || ahead < 0)
          fail($sformatf("ch%0d: no read saw START_FAIL without ROLLBACK after one that saw neither, reads from %0.3f to %0.3f ns",
                         c, window_offset[c][order[0]], window_offset[c][order[4]]));
        $display("start_fail: ch%0d, a read %0.3f ns from the event saw neither bit and one %0.3f ns saw START_FAIL alone",
                 c, window_offset[c][ahead], window_offset[c][alone]);
      end
    end

    // The engine takes a mean five cycles before its write-back, and a write placed from high - 6
    // to low - 1 clk periods after the event lands in one of those cycles. The first of channels
    // 0 to 2 with a falling edge of hclk in that window is taken, over further rounds if need be.
    quiet = -1;
    for (int tries = 0; tries < 4 && quiet < 0; tries++) begin
      for (int c = 0; c < 3 && quiet < 0; c++) begin
        quiet_event = rose[c] + real'(round - 1) * round_ns;
        quiet_edge = quiet_event + (low[c] + high[c]) / 2.0 - 3.5 * clk_ns;
        quiet_edge = fall_ns + hclk_period * $floor((quiet_edge - fall_ns) / hclk_period + 0.5);
        if (quiet_edge - quiet_event >= high[c] - 6.0 * clk_ns && quiet_edge - quiet_event <= low[c] - clk_ns)
          quiet = c;
      end
      if (quiet < 0) begin
        turn_before(rose[0] + real'(round - 1) * round_ns, step_ns);
        wait_until(rose[3] + real'(round - 1) * round_ns + 120.0);
        write_ok(TOP_IRQ_STATUS, 32'hff00);
        round++;
      end
    end
    if (quiet < 0) fail("no round placed a write of ENG_CTRL between the engine's take and write-back");

    // EN cleared while the engine works on the mean raises nothing and counts nothing
    turn_before(rose[0] + real'(round - 1) * round_ns, step_ns);
    read_ok(eng_channel(quiet, 20), events);
    write_on_edge(ENG_CTRL, 32'hf & ~(32'h1 << quiet), quiet_edge);
    wait_until(quiet_event + 120.0);
    read_ok(TOP_IRQ_STATUS, data);
    if (data[12 + quiet] !== 1'b0 || data[8 + quiet] !== 1'b0)
      fail($sformatf("IRQ_STATUS 0x%08h with EN of ch%0d cleared %0.3f ns from its rollback", data, quiet,
                     quiet_edge - quiet_event));
    expect_read(eng_channel(quiet, 0), 32'h0, $sformatf("CH_STATE of ch%0d with its EN cleared", quiet));
    expect_read(eng_channel(quiet, 20), events, $sformatf("CH_EVENTS of ch%0d with its EN cleared", quiet));
    $display("start_fail: EN of ch%0d cleared %0.3f ns from its event", quiet, quiet_edge - quiet_event);

    // EN of channel 3 cleared some ten cycles before its write-back raises nothing
    last_event = rose[3] + real'(round - 1) * round_ns;
    write_on_edge(ENG_CTRL, 32'h7 & ~(32'h1 << quiet),
                  fall_ns + hclk_period * $floor((last_event + low[3] - 10.0 - fall_ns) / hclk_period));
    wait_until(last_event + 120.0);
    read_ok(TOP_IRQ_STATUS, data);
    if (data[15:0] != (16'h7700 & ~(16'h1100 << quiet)))
      fail($sformatf("IRQ_STATUS 0x%08h with EN of ch3 cleared before its rollback", data));
    expect_read(eng_channel(3, 0), 32'h0, "CH_STATE of ch3 with its EN cleared");

    // reset clears the bits and IRQ_ENABLE
    wait_hclk(4);
    if (irq !== 1'b1) fail("irq low with START_FAIL pending and enabled");
    pulse_core_reset(20.0);
    wait_ready("after rst_n");
    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
    expect_read(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    for (int c = 0; c < 4; c++) expect_read(eng_channel(c, 0), 32'h0, "CH_STATE after rst_n");
    wait_hclk(4);
    if (irq !== 1'b0) fail("irq high after rst_n");
  endtask

  // channel 0 alone into adaptive lock at ENG_NSTART = ENG_NMIN, on zero means
  task automatic lock_channel0(input string what);
    logic [31:0] data;
    write_ok(ENG_NSTART, 32'(FAIL_NTH));
    write_ok(ENG_NMIN, 32'(FAIL_NTH));
    write_ok(ENG_BOOST, 32'h0100);
    `LANE(0, seed = 32'h5fa1_0000)
    `LANE(0, order = 1)
    `LANE(0, valid_percent = 100)
    `LANE(0, source = SRC_ZERO)
    `LANE(0, check = CHK_OFF)
    write_ok(chan(0, CH_CTRL), 32'h0911);
    step_origin[0] = now_tick();
    write_ok(ENG_CTRL, 32'h1);
    for (int polls = 0; polls < 80; polls++) begin
      wait_clk(512);
      read_ok(eng_channel(0, 0), data);
      if (data[1:0] == 2'(STATE_ADAPTIVE)) return;
    end
    fail($sformatf("%s: ch0 never reached adaptive lock", what));
  endtask

  // symbols turned through the middle of the iteration that ends at iteration_end_ns
  task automatic turn_iteration(input real iteration_end_ns, input real step_ns);
    wait_until(iteration_end_ns - 40.0 * step_ns);
    turn_lane(0, 1'b1);
    wait_until(iteration_end_ns - 10.0 * step_ns);
    turn_lane(0, 1'b0);
  endtask

  task automatic wait_status(input int bit_index, input int limit, output logic [31:0] data, output real seen_ns,
                             input string what);
    for (int polls = 0; polls < limit; polls++) begin
      wait_clk(16);
      read_ok(TOP_IRQ_STATUS, data);
      if (data[bit_index] === 1'b1) begin
        seen_ns = $realtime;
        return;
      end
    end
    fail($sformatf("%s: IRQ_STATUS bit %0d never set", what, bit_index));
  endtask

  // A driver of release 1.1 writes all ones to IRQ_ENABLE and clears the bits that it knows,
  // so a start failure leaves START_FAIL set and enabled and irq high.
  task automatic run_old_driver();
    logic [31:0] data;
    real seen_ns;
    start_run("old_driver", 1.0e6);
    write_ok(TOP_IRQ_ENABLE, 32'hffff_ffff);
    expect_read(TOP_IRQ_ENABLE, 32'h0000_ffff, "IRQ_ENABLE after the driver's write of all ones");
    lock_channel0("old driver");
    wait_hclk(8);
    if (irq !== 1'b1) fail("irq low with LOCK of ch0 pending and enabled");
    read_ok(TOP_IRQ_STATUS, data);
    if (data !== 32'h0000_0001) fail($sformatf("IRQ_STATUS 0x%08h after the lock of ch0", data));
    write_ok(TOP_IRQ_STATUS, data & 32'h0000_0fff);
    wait_hclk(8);
    if (irq !== 1'b0) fail("irq high after the driver cleared LOCK");

    // the rollback at ENG_NSTART raises START_FAIL and ROLLBACK
    turn_lane(0, 1'b1);
    wait_iteration_step(0, 40, "old driver");
    turn_lane(0, 1'b0);
    wait_status(IRQ_ROLLBACK, 400, data, seen_ns, "old driver");
    wait_hclk(8);
    for (int entry = 0; entry < 3; entry++) begin
      if (irq !== 1'b1) fail($sformatf("irq low at the driver's entry %0d", entry));
      read_ok(TOP_IRQ_STATUS, data);
      if (data !== (entry == 0 ? 32'h0000_1100 : 32'h0000_1000))
        fail($sformatf("IRQ_STATUS 0x%08h at the driver's entry %0d", data, entry));
      write_ok(TOP_IRQ_STATUS, data & 32'h0000_0fff);
      wait_hclk(8);
      if (irq !== 1'b1) fail($sformatf("irq fell after the driver's clear %0d, with START_FAIL set and enabled", entry));
    end

    // START_FAIL disabled, then cleared
    write_ok(TOP_IRQ_ENABLE, 32'h0000_0fff);
    wait_hclk(8);
    if (irq !== 1'b0) fail("irq high with START_FAIL set but disabled");
    expect_read(TOP_IRQ_STATUS, 32'h0000_1000, "IRQ_STATUS with START_FAIL disabled");
    write_ok(TOP_IRQ_STATUS, 32'h0000_1000);
    expect_read(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing START_FAIL");
    write_ok(TOP_IRQ_ENABLE, 32'hffff_ffff);
    wait_hclk(8);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
  endtask

  // ENG_NSTART rewritten while the start-failure flag is set. The next rollback restores Nth from
  // Nprev, keeps the flag and raises START_FAIL again, and with ENG_NSTART back at Nth the rollback
  // after that leaves adaptive lock.
  localparam int REWRITTEN_NTH = 200;

  task automatic run_nstart_rewrite();
    logic [31:0] data;
    real clk_ns;
    real step_ns;
    real began;
    real seen_ns;
    start_run("nstart_rewrite", 1.0e6);
    @(posedge clk);
    began = $realtime;
    wait_clk(100);
    clk_ns = ($realtime - began) / 100.0;
    step_ns = 512.0 * clk_ns;
    lock_channel0("ENG_NSTART rewrite");
    write_ok(TOP_IRQ_STATUS, 32'h0000_0001);

    // flag set by the rollback at ENG_NSTART
    turn_lane(0, 1'b1);
    wait_iteration_step(0, 40, "first rollback");
    turn_lane(0, 1'b0);
    wait_status(IRQ_ROLLBACK, 400, data, seen_ns, "first rollback");
    if (data[15:0] !== 16'h1100) fail($sformatf("IRQ_STATUS 0x%08h after the rollback at ENG_NSTART", data));
    read_ok(eng_channel(0, 0), data);
    if (data[3:0] != 4'hf) fail($sformatf("CH_STATE 0x%08h after the rollback at ENG_NSTART", data));
    write_ok(ENG_NSTART, 32'(REWRITTEN_NTH));
    write_ok(TOP_IRQ_STATUS, 32'h0000_1100);

    // Nth differs from ENG_NSTART, and the flag stays set
    turn_iteration(seen_ns + 50.0 * step_ns, step_ns);
    wait_status(IRQ_ROLLBACK, 800, data, seen_ns, "rollback after the rewrite");
    if (data[15:0] !== 16'h1100)
      fail($sformatf("IRQ_STATUS 0x%08h after a rollback with the flag set and ENG_NSTART rewritten", data));
    read_ok(eng_channel(0, 0), data);
    if (data[3:0] != 4'hf) fail($sformatf("CH_STATE 0x%08h after the rollback with ENG_NSTART rewritten", data));
    expect_read(eng_channel(0, 8), {16'(REWRITTEN_NTH), 16'(FAIL_NTH)}, "CH_NTH after the rollback with ENG_NSTART rewritten");
    read_ok(eng_channel(0, 20), data);
    if (data[23:0] !== 24'h00_0002) fail($sformatf("CH_EVENTS 0x%08h after two rollbacks", data));
    write_ok(ENG_NSTART, 32'(FAIL_NTH));
    write_ok(TOP_IRQ_STATUS, 32'h0000_1100);

    // Nth at ENG_NSTART with the flag set
    turn_iteration(seen_ns + 50.0 * step_ns, step_ns);
    wait_status(IRQ_REACQ, 800, data, seen_ns, "rollback with the flag set at ENG_NSTART");
    wait_clk(16);
    expect_read(TOP_IRQ_STATUS, 32'h0000_0010, "IRQ_STATUS after leaving adaptive lock");
    read_ok(eng_channel(0, 0), data);
    if (data[1:0] == 2'(STATE_ADAPTIVE) || data[3] !== 1'b0)
      fail($sformatf("CH_STATE 0x%08h after the rollback with the flag set at ENG_NSTART", data));
  endtask

  // Initial lock on means that climb through the search. A channel's centre word after the lock
  // must take the average of its last 25 means, which an average over another window of the
  // history misses. The channels run one at a time, so that one poll a step stays in step with
  // the channel's means.
  localparam int SEARCH_GAIN = 10;
  localparam int SEARCH_OFFSET = -45;
  localparam int SEARCH_RAMP = 4;

  task automatic run_search_window();
    logic [31:0] state;
    logic [31:0] mean;
    logic [31:0] before_state;
    logic [31:0] before_mean;
    int boundary;
    int window [$];
    int low;
    int high;
    longint sum;
    longint average;
    logic locked;
    start_run("search_window", 1.0e6);
    write_ok(ENG_BOOST, 32'h0100);
    for (int c = 0; c < 4; c++) begin
      write_ok(chan(c, CH_LOOP), 32'(SEARCH_GAIN << 8) | 32'd3);
      `LANE(c, seed = 32'h5ea7_0000 + 32'(c))
      `LANE(c, order = 2)
      `LANE(c, carrier_freq = SEARCH_OFFSET << SEARCH_GAIN)
      `LANE(c, carrier_jitter = 83_443_000)
      `LANE(c, source = SRC_CARRIER)
      `LANE(c, check = CHK_OFF)
    end

    for (int c = 0; c < 4; c++) begin
      write_ok(ENG_CTRL, 32'(1 << c));
      write_ok(chan(c, CH_CTRL), 32'h0900 | 32'h0020 | CTRL_LOOP | CTRL_ENABLE);

      // the step boundary from the first mean that the engine takes
      read_ok(eng_channel(c, 16), before_mean);
      read_ok(eng_channel(c, 0), before_state);
      boundary = -1;
      for (int tries = 0; tries < 200 && boundary < 0; tries++) begin
        int polled;
        polled = now_tick();
        read_ok(eng_channel(c, 16), mean);
        read_ok(eng_channel(c, 0), state);
        if (mean !== before_mean || state !== before_state) boundary = polled - 40;
        before_mean = mean;
        before_state = state;
      end
      if (boundary < 0) fail($sformatf("ch%0d never delivered a mean", c));

      // one poll a step, and the carrier moved after each
      window = {};
      locked = 1'b0;
      for (int step = 1; step < 120 && !locked; step++) begin
        while (now_tick() < boundary + 512 * step + 200) wait_clk(8);
        read_ok(eng_channel(c, 0), state);
        read_ok(eng_channel(c, 16), mean);
        if (state[1:0] != 2'(STATE_SEARCH) && state[1:0] != 2'(STATE_BOOST))
          fail($sformatf("ch%0d, step %0d: CH_STATE 0x%08h in the search", c, step, state));
        window.push_back(int'($signed(mean[15:0])));
        if (window.size() > 50) void'(window.pop_front());
        locked = state[1:0] == 2'(STATE_BOOST);
        if (!locked) `LANE(c, carrier_freq = (SEARCH_OFFSET + SEARCH_RAMP * step) << SEARCH_GAIN)
      end
      if (!locked) fail($sformatf("ch%0d never declared initial lock", c));

      low = window[0];
      high = window[0];
      sum = 0;
      foreach (window[i]) begin
        if (window[i] < low) low = window[i];
        if (window[i] > high) high = window[i];
        if (i >= window.size() - 25) sum += window[i];
      end
      if (window.size() != 50 || high - low < 100)
        fail($sformatf("ch%0d: %0d means polled, from %0d to %0d, the check needs 50 spread over 100 or more", c,
                       window.size(), low, high));
      average = round_shift(2621 * sum, 16);
      expect_read(eng_channel(c, 4), 32'(saturate(average <<< SEARCH_GAIN, 32)),
                  $sformatf("ch%0d CH_CENTRE after initial lock on means from %0d to %0d, average %0d", c, low, high,
                            average));
      write_ok(ENG_CTRL, 32'h0);
      $display("search_window: ch%0d locked on means from %0d to %0d, average %0d", c, low, high, average);
    end
  endtask

  // Carrier recovery. Each channel takes random points at 0.70 of their level, turned by its own
  // carrier phase, and a main tap of 1/0.70 restores the gain, so a channel on its carrier
  // decides every symbol as the point sent, up to a quarter turn.
  localparam real QUARTER_TURN = 1.5707963267948966;
  localparam real PHASE_TOLERANCE = 0.0123;
  localparam logic [31:0] INVERSE_GAIN_TAP = 32'd1497966;
  localparam int DECISION_WINDOW = 2048;

  function automatic int lane_decisions(input int c);
    case (c)
      0: return lane0.decisions;
      1: return lane1.decisions;
      2: return lane2.decisions;
      default: return lane3.decisions;
    endcase
  endfunction

  function automatic int lane_right(input int c);
    case (c)
      0: return lane0.right_decisions();
      1: return lane1.right_decisions();
      2: return lane2.right_decisions();
      default: return lane3.right_decisions();
    endcase
  endfunction

  function automatic string decision_share(input int c);
    int total;
    total = lane_decisions(c);
    return $sformatf("%0.1f%% of %0d symbols right", total == 0 ? 0.0 : 100.0 * real'(lane_right(c)) / real'(total), total);
  endfunction

  // PHASE less the carrier's phase, folded into a quarter turn
  function automatic real phase_offset(input logic [31:0] phase, input real carrier);
    real difference;
    difference = real'(phase) / ACC_PER_RADIAN - carrier;
    return difference - QUARTER_TURN * $floor(difference / QUARTER_TURN + 0.5);
  endfunction

  function automatic real magnitude_of(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic string qam_name(input int order);
    return $sformatf("%0d-QAM", 1 << (2 * order));
  endfunction

  task automatic lanes_carrier(input int order, input real phases [0:3], input int frequency, input logic [31:0] seed);
    for (int c = 0; c < 4; c++) begin
      `LANE(c, order = order)
      `LANE(c, carrier_scale = 0.70)
      `LANE(c, carrier_phase = 32'(longint'($floor(phases[c] * ACC_PER_RADIAN + 0.5))))
      `LANE(c, carrier_freq = frequency)
      `LANE(c, carrier_jitter = 0)
      `LANE(c, seed = seed + 32'(c) * 32'h9e37_79b9)
      `LANE(c, source = SRC_CARRIER)
      `LANE(c, check = CHK_DECISION)
      `LANE(c, reset_decisions())
    end
  endtask

  // A run that follows another starts with its lanes quiet, since the reset refuses pairs.
  task automatic lanes_quiet();
    for (int c = 0; c < 4; c++) begin
      `LANE(c, source = SRC_IDLE)
      `LANE(c, check = CHK_OFF)
      set_policy(c, ACCEPT_NONE);
    end
  endtask

  // main tap of 1/0.70, the other taps as the walk left them
  task automatic inverse_gain_taps();
    for (int c = 0; c < 4; c++) begin
      write_ok(tap_i_addr(c, 0), INVERSE_GAIN_TAP);
      write_ok(tap_q_addr(c, 0), 32'h0);
    end
  endtask

  // Loop alone, with the engine off and so the limits released. Windows of symbols run until
  // every channel decides a whole window right and PHASE sits on its carrier.
  task automatic pull_in(input int order, input real phases [0:3], input int limit);
    logic settled [0:3];
    int settled_at [0:3];
    int start;
    int waiting;
    logic [31:0] phase;
    string report;
    lanes_quiet();
    start_run(test_name, 1.2 * real'(limit) * clk_period + 100000.0);
    inverse_gain_taps();
    lanes_carrier(order, phases, 0, 32'h9a11_0000 + 32'(order));
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), 32'h0905 | 32'(order << 4));
    start = now_tick();
    for (int c = 0; c < 4; c++) settled[c] = 1'b0;
    waiting = 4;
    while (waiting > 0) begin
      for (int c = 0; c < 4; c++) `LANE(c, reset_decisions())
      wait_clk(DECISION_WINDOW);
      report = "";
      for (int c = 0; c < 4; c++) begin
        if (settled[c]) continue;
        read_ok(chan(c, CH_PHASE), phase);
        if (lane_decisions(c) > DECISION_WINDOW / 2 && lane_right(c) == lane_decisions(c) &&
            magnitude_of(phase_offset(phase, phases[c])) < PHASE_TOLERANCE) begin
          settled[c] = 1'b1;
          settled_at[c] = now_tick() - start;
          waiting--;
          $display("%s %s: ch%0d from %0.2f rad settled within %0d cycles, PHASE %0.4f rad", test_name, qam_name(order),
                   c, phases[c], settled_at[c], real'(phase) / ACC_PER_RADIAN);
        end else begin
          report = {report, $sformatf("; ch%0d from %0.2f rad, PHASE %0.4f rad, %s", c, phases[c],
                                      real'(phase) / ACC_PER_RADIAN, decision_share(c))};
        end
      end
      if (waiting > 0 && now_tick() - start >= limit)
        fail($sformatf("%s: no carrier after %0d cycles%s", qam_name(order), now_tick() - start, report));
    end
  endtask

  // Acquisition scales the corners so that pull-in takes about as long at 1024-QAM as at
  // 16-QAM; the limits leave room for the slowest start near the unstable point.
  task automatic run_pull_in();
    real low [0:3];
    real high [0:3];
    test_name = "pull_in";
    low = '{0.05, 0.20, 0.45, 0.70};
    high = '{0.02, 0.12, 0.30, 0.55};
    pull_in(2, low, 20000);
    pull_in(5, high, 60000);
  endtask

  // The boot of the integration notes with the engine on. From the poll that first sees a
  // channel's LOCK, a whole window of its symbols must be decided right, and so must a last
  // window of every channel.
  task automatic boot_and_lock(input int order, input real phases [0:3], input int frequency, input int limit);
    logic locked [0:3];
    logic judged [0:3];
    int locked_at [0:3];
    int start;
    int waiting;
    logic [31:0] status;
    string report;
    lanes_quiet();
    start_run(test_name, 1.2 * real'(limit) * clk_period + 100000.0);
    inverse_gain_taps();
    for (int c = 0; c < 4; c++) write_ok(eng_channel(c, 4), 32'h0);
    lanes_carrier(order, phases, frequency, 32'hb007_0000 + 32'(order));
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), 32'h0907 | 32'(order << 4));
    write_ok(ENG_CTRL, 32'hf);
    write_ok(TOP_IRQ_ENABLE, 32'hf);
    start = now_tick();
    for (int c = 0; c < 4; c++) begin
      locked[c] = 1'b0;
      judged[c] = 1'b0;
    end
    waiting = 4;
    while (waiting > 0) begin
      wait_clk(128);
      read_ok(TOP_IRQ_STATUS, status);
      for (int c = 0; c < 4; c++) begin
        if (!locked[c] && status[IRQ_LOCK + c]) begin
          locked[c] = 1'b1;
          locked_at[c] = now_tick() - start;
          `LANE(c, reset_decisions())
        end else if (locked[c] && !judged[c] && lane_decisions(c) >= DECISION_WINDOW) begin
          if (lane_right(c) != lane_decisions(c))
            fail($sformatf("%s: ch%0d from %0.2f rad raised LOCK by cycle %0d, with %s after it", qam_name(order), c,
                           phases[c], locked_at[c], decision_share(c)));
          judged[c] = 1'b1;
          waiting--;
          $display("%s %s: ch%0d from %0.2f rad raised LOCK by cycle %0d, every symbol right after it", test_name,
                   qam_name(order), c, phases[c], locked_at[c]);
        end
      end
      if (waiting > 0 && now_tick() - start >= limit) begin
        report = "";
        for (int c = 0; c < 4; c++)
          if (!judged[c]) report = {report, $sformatf("; ch%0d from %0.2f rad, %s", c, phases[c], decision_share(c))};
        fail($sformatf("%s: LOCK not raised on every channel after %0d cycles (IRQ_STATUS 0x%08h)%s", qam_name(order),
                       now_tick() - start, status, report));
      end
    end

    for (int c = 0; c < 4; c++) `LANE(c, reset_decisions())
    wait_clk(DECISION_WINDOW);
    for (int c = 0; c < 4; c++)
      if (lane_right(c) != lane_decisions(c))
        fail($sformatf("%s: ch%0d from %0.2f rad lost its carrier after LOCK, %s", qam_name(order), c, phases[c],
                       decision_share(c)));
  endtask

  // 16-QAM with a carrier offset of 20,000 units a cycle
  task automatic run_lock_offset();
    real phases [0:3];
    test_name = "lock_offset";
    phases = '{0.02, 0.20, 0.45, 0.70};
    boot_and_lock(2, phases, 20000, 150000);
  endtask

  task automatic run_lock_1024();
    real phases [0:3];
    test_name = "lock_1024";
    phases = '{0.01, 0.12, 0.30, 0.55};
    boot_and_lock(5, phases, 0, 400000);
  endtask

  // Ring edges in acquisition. Every channel takes the same stream, a probe symbol with m = |z|^2
  // on either side of a limit, placed so that each low bit of m >>> 9 decides the ring at some
  // point. POLE 15 and GAIN 0 keep the NCO within its first table step, so the symbol stays 2x.
  // The probe repeats in a short cycle of holders that give no error and bring ps back to where
  // the cycle began, so every probe is compared with the same p, which the lanes track.
  localparam logic [31:0] RING_LOOP = 32'h000f;
  localparam int RING_WINDOW = 64;
  // Above m >>> 9 of about 3780 many levels have no probe symbol. At the high power every limit
  // and the level under it still have one.
  localparam longint RING_HIGH_POWER = 1434;
  localparam longint RING_LOW_POWER = 1282;
  localparam longint RING_RISING_POWER = 1367;
  localparam longint RING_FALLING_POWER = 1364;

  function automatic longint root_up(input longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root < value) root++;
    while (root > 0 && (root - 1) * (root - 1) >= value) root--;
    return root;
  endfunction

  // A point and its mirror about the diagonal give errors of opposite sign. The positive one
  // keeps the accumulator above zero, where the table step stays at 0.
  function automatic void positive_point(input int order, input longint power, inout int xi, inout int xq);
    int swap;
    if (acquisition_error(order, power, 2 * xi, 2 * xq) < 0) begin
      swap = xi;
      xi = xq;
      xq = swap;
    end
  endfunction

  // (xi, xq) with m >>> 9 = level near the given angle, with a different error in every ring
  function automatic logic ring_point(input int order, input longint power, input longint level, input real angle,
                                      output int xi, output int xq);
    real radius;
    int start;
    radius = $sqrt(real'(level) * 128.0 + 64.0);
    start = int'(radius * $cos(angle));
    for (int offset = 0; offset < 64; offset++) begin
      for (int side = 0; side < 2; side++) begin
        int i;
        longint low;
        longint q;
        longint corner;
        longint neighbour;
        i = side == 0 ? start + offset : start - offset;
        if (i < 1 || i > 511) continue;
        low = level * 128 - longint'(i) * i;
        if (low < 0) continue;
        q = root_up(low);
        if (q > 511 || q * q > low + 127 || q == i) continue;
        xi = i;
        xq = int'(q);
        corner = ring_error(order, RING_CORNER, 2 * xi, 2 * xq);
        neighbour = ring_error(order, RING_NEIGHBOUR, 2 * xi, 2 * xq);
        if (corner == 0 || (order > 1 && (neighbour == 0 || neighbour == corner))) continue;
        positive_point(order, power, xi, xq);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a level that some point reaches with no error at power: below the neighbours, on an axis or
  // on a diagonal
  function automatic logic quiet_level(input int order, input longint power, input longint level);
    longint root;
    if (level < 0 || level > 4095) return 1'b0;
    if (order > 1 && level < ring_limit(order, power, 1'b0)) return 1'b1;
    root = root_up(level * 128);
    if (root <= 511 && root * root <= level * 128 + 127) return 1'b1;
    root = root_up(level * 64);
    return root <= 511 && root * root <= level * 64 + 63;
  endfunction

  // (xi, xq) with m >>> 9 = level, and with no error at power when quiet is set
  function automatic logic level_point(input int order, input longint power, input longint level, input logic quiet,
                                       output int xi, output int xq);
    for (int i = 0; i < 512; i++) begin
      longint low;
      longint q;
      low = level * 128 - longint'(i) * i;
      if (low < 0) break;
      q = root_up(low);
      if (q > 511 || q * q > low + 127) continue;
      if (quiet && acquisition_error(order, power, 2 * i, 2 * q) != 0) continue;
      xi = i;
      xq = int'(q);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Quiet levels that take ps from one value to another, at most steps (up to 3) of them, with p
  // at keep between them unless keep is negative. The first of three steps is tried from a
  // coarse set of levels only, to bound the search. The search is unrolled, since the
  // sign-off's simulator can't build a recursive function.
  function automatic logic settle_direct(input int order, input longint from, input longint to, output longint level);
    level = to - from + (from >>> 12);
    return quiet_level(order, from >>> 12, level);
  endfunction

  function automatic logic settle_keeps(input int order, input longint from, input longint level, input longint keep);
    if (!quiet_level(order, from >>> 12, level)) return 1'b0;
    return keep < 0 || (from + level - (from >>> 12)) >>> 12 == keep;
  endfunction

  function automatic int settle(input int order, input longint from, input longint to, input int steps,
                                input longint keep, output longint levels [0:2]);
    longint last;
    if (from == to) return 0;
    if (settle_direct(order, from, to, last)) begin
      levels[0] = last;
      return 1;
    end
    if (steps < 2 || steps > 3) return -1;
    for (longint first = 0; first < 4096; first += (steps > 2 ? 64 : 1)) begin
      longint after_first;
      if (!settle_keeps(order, from, first, keep)) continue;
      after_first = from + first - (from >>> 12);
      levels[0] = first;
      if (after_first == to) return 1;
      if (settle_direct(order, after_first, to, last)) begin
        levels[1] = last;
        return 2;
      end
      if (steps < 3) continue;
      for (longint second = 0; second < 4096; second++) begin
        longint after_second;
        if (!settle_keeps(order, after_first, second, keep)) continue;
        after_second = after_first + second - (after_first >>> 12);
        levels[1] = second;
        if (after_second == to) return 2;
        if (settle_direct(order, after_second, to, last)) begin
          levels[2] = last;
          return 3;
        end
      end
    end
    return -1;
  endfunction

  // Levels of a case's stream: a prelude from ps = start to the cycle's own start, then the
  // cycle, which opens with the probe and returns ps there. Timed streams make p differ from the
  // probe's for the symbol ahead of it and after its own update, at values where the probe's
  // ring differs too.
  function automatic int ring_stream(input int order, input longint start, input longint level, input logic timed,
                                     output longint levels [0:7], output int cycle_start);
    longint power;
    longint prelude [0:2];
    longint holders [0:2];
    int leading;
    int trailing;
    power = start >>> 12;
    for (longint low = 4095; low >= 0; low--) begin
      longint opening;
      longint sum;
      longint ahead;
      opening = timed ? power * 4096 + low : start;
      sum = opening + level - power;
      if (timed && ring_of(order, sum >>> 12, level) == ring_of(order, power, level)) continue;
      trailing = settle(order, sum, opening, 3, timed ? sum >>> 12 : -1, holders);
      if (trailing < 0) begin
        if (timed) continue;
        return -1;
      end
      ahead = power;
      for (int n = 0; n < trailing; n++) begin
        ahead = sum >>> 12;
        sum = sum + holders[n] - ahead;
      end
      if (timed && ring_of(order, ahead, level) == ring_of(order, power, level)) continue;
      leading = settle(order, start, opening, 3, -1, prelude);
      if (leading < 0) continue;
      for (int n = 0; n < leading; n++) levels[n] = prelude[n];
      levels[leading] = level;
      for (int n = 0; n < trailing; n++) levels[leading + 1 + n] = holders[n];
      cycle_start = leading;
      return leading + 1 + trailing;
    end
    return -1;
  endfunction

  // levels of m >>> 9 that set or clear each of bits 0 to 5 across the threshold, where one
  // can, and two a bit further out
  function automatic int edge_levels(input longint threshold, output longint levels [0:15]);
    longint found [0:15];
    int count;
    found[0] = threshold - 1;
    found[1] = threshold;
    found[14] = threshold - 17;
    found[15] = threshold + 16;
    for (int j = 0; j < 6; j++) begin
      found[2 + 2 * j] = -1;
      found[3 + 2 * j] = -1;
      for (longint v = threshold + (longint'(1) <<< j) - 1; v >= threshold; v--)
        if (v[j]) found[2 + 2 * j] = v;
      for (longint v = threshold - (longint'(1) <<< j); v < threshold; v++)
        if (!v[j]) found[3 + 2 * j] = v;
    end
    count = 0;
    for (int n = 0; n < 16; n++) begin
      logic repeated;
      repeated = found[n] < 0;
      for (int k = 0; k < count; k++) if (levels[k] == found[n]) repeated = 1'b1;
      if (!repeated) begin
        levels[count] = found[n];
        count++;
      end
    end
    return count;
  endfunction

  // one filter update at POLE 15
  function automatic longint held_update(input longint error, input longint state);
    return sign_extend(64'(state + (((error <<< 16) - state) >>> 15)), 32);
  endfunction

  // lanes' power model
  function automatic longint lane_power(input int c);
    case (c)
      0: return lane0.power_sum;
      1: return lane1.power_sum;
      2: return lane2.power_sum;
      default: return lane3.power_sum;
    endcase
  endfunction

  function automatic void lane_probes(input int c, output longint least, output longint most, output int count);
    case (c)
      0: begin least = lane0.probe_least; most = lane0.probe_most; count = lane0.probes; end
      1: begin least = lane1.probe_least; most = lane1.probe_most; count = lane1.probes; end
      2: begin least = lane2.probe_least; most = lane2.probe_most; count = lane2.probes; end
      default: begin least = lane3.probe_least; most = lane3.probe_most; count = lane3.probes; end
    endcase
  endfunction

  function automatic logic lane_holding(input int c);
    case (c)
      0: return lane0.source == SRC_CONSTANT;
      1: return lane1.source == SRC_CONSTANT;
      2: return lane2.source == SRC_CONSTANT;
      default: return lane3.source == SRC_CONSTANT;
    endcase
  endfunction

  task automatic common_power(output longint sum);
    for (int c = 1; c < 4; c++)
      if (lane_power(c) != lane_power(0))
        fail($sformatf("rings: ps of ch%0d is %0d, of ch0 %0d", c, lane_power(c), lane_power(0)));
    sum = lane_power(0);
  endtask

  // constant symbol at m >>> 9 = p, which leaves ps as it stands
  task automatic hold_point(input longint power);
    int xi;
    int xq;
    if (!level_point(1, power, power, 1'b0, xi, xq)) fail($sformatf("rings: no symbol with m >>> 9 = %0d", power));
    for (int c = 0; c < 4; c++) begin
      `LANE(c, constant_i = xi)
      `LANE(c, constant_q = xq)
    end
  endtask

  // Held at another level, p reaches it exactly, because ps moves by at least one unit a symbol
  // until it does.
  task automatic move_power(input longint power);
    hold_point(power);
    for (int c = 0; c < 4; c++) `LANE(c, source = SRC_CONSTANT)
    for (int tries = 0; tries < 160; tries++) begin
      logic there;
      wait_clk(512);
      there = 1'b1;
      for (int c = 0; c < 4; c++) if (lane_power(c) >>> 12 != power) there = 1'b0;
      if (there) begin
        mark($sformatf("p = %0d after %0d cycles", power, 512 * (tries + 1)));
        return;
      end
    end
    fail($sformatf("rings: p never reached %0d, ps %0d", power, lane_power(0)));
  endtask

  // A single run of far symbols takes p to the value within a few symbols, and a symbol at
  // m >>> 9 = p then holds it. The loop is off, so their errors are not seen.
  task automatic jump_power(input longint power);
    int jump_i [0:15];
    int jump_q [0:15];
    longint sum;
    int count;
    common_power(sum);
    count = 0;
    while (sum >>> 12 != power) begin
      longint level;
      level = sum >>> 12 < power ? 4080 : 0;
      if (count == 16 || !level_point(1, power, level, 1'b0, jump_i[count], jump_q[count]))
        fail($sformatf("rings: no jump from ps %0d to p = %0d", sum, power));
      sum = power_update(sum, 2 * jump_i[count], 2 * jump_q[count]);
      count++;
    end
    if (count == 0) return;

    hold_point(power);
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < count; n++) begin
        `LANE(c, pattern_valid[n] = 1'b1)
        `LANE(c, pattern_i[n] = jump_i[n])
        `LANE(c, pattern_q[n] = jump_q[n])
      end
      `LANE(c, start_pattern(count, count, -1))
      `LANE(c, pattern_stop = 1'b1)
    end
    for (int c = 0; c < 4; c++) while (!lane_holding(c)) wait_clk(1);
    wait_clk(2 * PHASE_LOOP);
    for (int c = 0; c < 4; c++)
      if (lane_power(c) != sum) fail($sformatf("rings: ch%0d ps %0d after a jump, %0d planned", c, lane_power(c), sum));
    mark($sformatf("p = %0d after %0d symbols, ps %0d", power, count, sum));
  endtask

  task automatic set_order(input int order);
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), 32'h0901 | 32'(order << 4));
  endtask

  task automatic ring_case(input int order, input longint level, input real angle, input logic timed);
    logic [31:0] earlier [0:3];
    logic [31:0] later [0:3];
    logic [31:0] state [0:3];
    int on_first [0:3];
    int on_last [0:3];
    int read_first [0:3];
    int read_last [0:3];
    longint levels [0:7];
    longint errors [0:15];
    logic entries_valid [0:15];
    int entries_i [0:15];
    int entries_q [0:15];
    longint start;
    longint opening;
    longint power;
    longint sum;
    longint error;
    int count;
    int cycle_start;
    int length;
    int cycle;
    int xi;
    int xq;
    string what;
    logic [31:0] loop_off;
    loop_off = 32'h0901 | 32'(order << 4);

    // stream
    common_power(start);
    power = start >>> 12;
    what = $sformatf("%s m >>> 9 = %0d at p = %0d%s", qam_name(order), level, power, timed ? ", timed" : "");
    count = ring_stream(order, start, level, timed, levels, cycle_start);
    if (count < 0) fail($sformatf("%s: no stream holds p", what));
    if (!ring_point(order, power, level, angle, xi, xq)) fail($sformatf("%s: no probe symbol", what));
    error = acquisition_error(order, power, 2 * xi, 2 * xq);
    what = $sformatf("%s (%s) at (%0d, %0d), error %0d", what, ring_name(ring_of(order, power, level)), 2 * xi,
                     2 * xq, error);

    // An invalid pair follows the probe. Its sample is far above every limit, so p would move
    // if it were counted.
    sum = start;
    length = 0;
    for (int n = 0; n < count; n++) begin
      int pi;
      int pq;
      if (n == cycle_start) begin
        opening = sum;
        pi = xi;
        pq = xq;
      end else if (!level_point(order, sum >>> 12, levels[n], 1'b1, pi, pq)) begin
        fail($sformatf("%s: no quiet symbol with m >>> 9 = %0d", what, levels[n]));
      end
      if (n >= cycle_start) errors[length - cycle_start] = acquisition_error(order, sum >>> 12, 2 * pi, 2 * pq);
      sum = power_update(sum, 2 * pi, 2 * pq);
      entries_valid[length] = 1'b1;
      entries_i[length] = pi;
      entries_q[length] = pq;
      length++;
      if (n == cycle_start) begin
        errors[length - cycle_start] = 0;
        entries_valid[length] = 1'b0;
        entries_i[length] = 511;
        entries_q[length] = -511;
        length++;
      end
    end
    if (sum != opening) fail($sformatf("%s: the cycle leaves ps at %0d, not %0d", what, sum, opening));
    cycle = length - cycle_start;
    mark($sformatf("%s, ps %0d, %0d symbols ahead of a cycle of %0d", what, start, cycle_start, cycle));
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < length; n++) begin
        `LANE(c, pattern_valid[n] = entries_valid[n])
        `LANE(c, pattern_i[n] = entries_i[n])
        `LANE(c, pattern_q[n] = entries_q[n])
      end
      `LANE(c, start_pattern(length, cycle_start, cycle_start))
    end

    // loop on for a window
    wait_clk(24);
    for (int c = 0; c < 4; c++) read_ok(chan(c, CH_PHASE), earlier[c]);
    for (int c = 0; c < 4; c++) begin
      on_first[c] = now_tick();
      write_ok(chan(c, CH_CTRL), loop_off | CTRL_LOOP);
      on_last[c] = now_tick();
    end
    wait_clk(RING_WINDOW);
    for (int c = 0; c < 4; c++) begin
      read_first[c] = now_tick();
      read_ok(chan(c, CH_LF_STATE), state[c]);
      read_last[c] = now_tick();
    end
    for (int c = 0; c < 4; c++) write_ok(chan(c, CH_CTRL), loop_off);
    for (int c = 0; c < 4; c++) read_ok(chan(c, CH_PHASE), later[c]);

    // end of the cycle, then held at its opening
    hold_point(opening >>> 12);
    for (int c = 0; c < 4; c++) `LANE(c, pattern_stop = 1'b1)
    for (int c = 0; c < 4; c++) while (!lane_holding(c)) wait_clk(1);
    wait_clk(2 * PHASE_LOOP);
    for (int c = 0; c < 4; c++) begin
      longint least;
      longint most;
      int probes;
      lane_probes(c, least, most, probes);
      if (probes == 0 || least != power || most != power)
        fail($sformatf("%s: ch%0d saw p from %0d to %0d over %0d probes", what, c, least, most, probes));
      if (lane_power(c) != opening)
        fail($sformatf("%s: ch%0d ps %0d after the cycle, %0d planned", what, c, lane_power(c), opening));
    end

    for (int c = 0; c < 4; c++) begin
      logic seen;
      longint lowest;
      longint highest;
      int fewest;
      int most;
      fewest = read_first[c] - on_last[c] - 3;
      most = read_last[c] - on_first[c] + 3;
      seen = 1'b0;
      lowest = 0;
      highest = 0;
      for (int phase = 0; phase < cycle; phase++) begin
        longint filter;
        filter = 0;
        for (int n = 0; n <= most; n++) begin
          if (n > 0) filter = held_update(errors[(phase + n - 1) % cycle], filter);
          if (n < fewest) continue;
          if (longint'($signed(state[c])) == filter) seen = 1'b1;
          if ((phase == 0 && n == fewest) || filter < lowest) lowest = filter;
          if ((phase == 0 && n == fewest) || filter > highest) highest = filter;
        end
      end
      if (!seen)
        fail($sformatf("%s: ch%0d LF_STATE %0d, expected %0d to %0d", what, c, $signed(state[c]), lowest, highest));
      if (error == 0 && later[c] != earlier[c])
        fail($sformatf("%s: ch%0d PHASE moved from 0x%08h to 0x%08h", what, c, earlier[c], later[c]));
      if (error != 0 && $signed(later[c] - earlier[c]) <= 0 && lowest >= 2 * 65536)
        fail($sformatf("%s: ch%0d PHASE from 0x%08h to 0x%08h", what, c, earlier[c], later[c]));
    end
  endtask

  // a symbol at the level moves from one ring at the reset power to another at the present p
  task automatic ring_follows(input int order, input longint level, input int reset_ring, input int moved_ring);
    longint power;
    common_power(power);
    power = power >>> 12;
    if (ring_of(order, POWER_RESET >>> 12, level) != reset_ring || ring_of(order, power, level) != moved_ring)
      fail($sformatf("rings: %s m >>> 9 = %0d is no %s at p = %0d and %s at p = %0d", qam_name(order), level,
                     ring_name(reset_ring), POWER_RESET >>> 12, ring_name(moved_ring), power));
    ring_case(order, level, 0.733, 1'b0);
  endtask

  // both sides of each limit at the present p
  task automatic moved_limits(input int order);
    longint power;
    common_power(power);
    power = power >>> 12;
    for (int corner = 1; corner >= 0; corner--) begin
      ring_case(order, ring_limit(order, power, corner[0]) - 1, 0.733, 1'b0);
      ring_case(order, ring_limit(order, power, corner[0]), 0.733, 1'b0);
    end
  endtask

  task automatic run_rings();
    int cases;
    longint power;
    lanes_quiet();
    start_run("rings", 6.0e5);
    for (int c = 0; c < 4; c++) begin
      write_ok(chan(c, CH_LOOP), RING_LOOP);
      `LANE(c, check = CHK_MODEL)
      `LANE(c, set_phase(0))
      set_policy(c, ACCEPT_NONE);
    end
    hold_point(POWER_RESET >>> 12);
    for (int c = 0; c < 4; c++) `LANE(c, source = SRC_CONSTANT)
    enable_channels(4'hf, 32'h0910);
    cases = 0;

    // The limits move only with p >>> 2. A timed probe is taken where its own update steps
    // p >>> 2 across to a value that moves its limit past it, and the symbol ahead of it steps
    // back, so only p as it stands at the probe's edge gives the probe's ring. A probe above p
    // sits at the limit of p = 1367 and one below p just under the limit of p = 1364. These
    // come first, while an estimate that started from another reset value is still most of a
    // unit away from the lanes'.
    for (int rising = 1; rising >= 0; rising--) begin
      power = rising ? RING_RISING_POWER : RING_FALLING_POWER;
      jump_power(power);
      for (int order = 2; order <= 5; order++) begin
        set_order(order);
        for (int corner = 1; corner >= 0; corner--) begin
          longint limit;
          limit = ring_limit(order, power, corner[0]);
          if ((limit > power) != rising[0]) continue;
          ring_case(order, rising ? limit : limit - 1, 0.733, 1'b1);
          cases++;
        end
      end
    end

    // order 1, where every valid symbol is a corner
    common_power(power);
    power = power >>> 12;
    if (power != POWER_RESET >>> 12) fail($sformatf("rings: p = %0d before the first limit", power));
    set_order(1);
    ring_case(1, 88, 0.35, 1'b0);
    ring_case(1, 1050, 0.61, 1'b0);
    cases += 2;

    // both limits of orders 2 to 5 at the reset power
    for (int order = 2; order <= 5; order++) begin
      set_order(order);
      for (int corner = 1; corner >= 0; corner--) begin
        longint levels [0:15];
        int count;
        count = edge_levels(ring_limit(order, power, corner[0]), levels);
        for (int n = 0; n < count; n++) begin
          ring_case(order, levels[n], 0.733, 1'b0);
          cases++;
        end
      end
    end

    // rings that follow p, a ring lower above the reset power and a ring higher below it, and
    // the limits of the new p
    move_power(RING_HIGH_POWER);
    for (int order = 2; order <= 5; order++) begin
      set_order(order);
      ring_follows(order, ring_limit(order, power, 1'b1), RING_CORNER, RING_NEIGHBOUR);
      ring_follows(order, ring_limit(order, power, 1'b0), RING_NEIGHBOUR, RING_NONE);
      moved_limits(order);
      cases += 6;
    end
    move_power(RING_LOW_POWER);
    for (int order = 2; order <= 5; order++) begin
      set_order(order);
      ring_follows(order, ring_limit(order, power, 1'b1) - 1, RING_NEIGHBOUR, RING_CORNER);
      ring_follows(order, ring_limit(order, power, 1'b0) - 1, RING_NONE, RING_NEIGHBOUR);
      moved_limits(order);
      cases += 6;
    end
    disable_all("rings");
    $display("rings: %0d symbols across the ring edges", cases);
  endtask

  // Adaptive lock on zero means, then constant symbols of order 3. Points off the 12 outer
  // ones, with an axis at A or B, give no error, and an outer neighbour on its decision gives
  // the engaged error and not the ring's.
  task automatic run_engaged();
    localparam logic [31:0] ENGAGED_CTRL = 32'h0935;
    int points_i [0:2];
    int points_q [0:2];
    logic [31:0] data;
    lanes_quiet();
    start_run("engaged", 3.0e5);
    write_ok(ENG_BOOST, 32'h0100);
    for (int c = 0; c < 4; c++) begin
      `LANE(c, valid_percent = 100)
      `LANE(c, source = SRC_ZERO)
      `LANE(c, check = CHK_OFF)
      write_ok(chan(c, CH_CTRL), ENGAGED_CTRL);
    end
    write_ok(ENG_CTRL, 32'hf);
    wait_states(STATE_ADAPTIVE, 80, "engaged");

    // (D, A), (3D, B) and the neighbour (A, B) at order 3, sent as half the symbol
    points_i = '{64, 192, 448};
    points_q = '{448, 320, 320};
    for (int p = 0; p < 3; p++) begin
      logic [31:0] earlier [0:3];
      logic [31:0] later [0:3];
      longint error;
      int xi;
      int xq;
      for (int c = 0; c < 4; c++) begin
        xi = (c % 2 == 0) ? points_i[p] : -points_q[p];
        xq = (c % 2 == 0) ? points_q[p] : points_i[p];
        `LANE(c, constant_i = xi)
        `LANE(c, constant_q = xq)
        `LANE(c, source = SRC_CONSTANT)
      end
      wait_clk(24);
      for (int c = 0; c < 4; c++) begin
        read_ok(eng_channel(c, 0), data);
        if (data[1:0] != 2'(STATE_ADAPTIVE)) fail($sformatf("engaged: ch%0d CH_STATE 0x%08h", c, data));
        read_ok(chan(c, CH_PHASE), earlier[c]);
      end
      wait_clk(150);
      for (int c = 0; c < 4; c++) begin
        xi = (c % 2 == 0) ? points_i[p] : -points_q[p];
        xq = (c % 2 == 0) ? points_q[p] : points_i[p];
        error = engaged_error(3, 2 * xi, 2 * xq);
        read_ok(chan(c, CH_PHASE), later[c]);
        if ((error == 0) != (later[c] == earlier[c]))
          fail($sformatf("engaged: ch%0d symbol (%0d, %0d) with an error of %0d moved PHASE from 0x%08h to 0x%08h",
                         c, 2 * xi, 2 * xq, error, earlier[c], later[c]));
        read_ok(eng_channel(c, 0), data);
        if (data[1:0] != 2'(STATE_ADAPTIVE)) fail($sformatf("engaged: ch%0d CH_STATE 0x%08h", c, data));
      end
      for (int c = 0; c < 4; c++) `LANE(c, source = SRC_ZERO)
      wait_clk(24);
    end
    write_ok(ENG_CTRL, 32'h0);
    disable_all("engaged");
  endtask

  // Carrier recovery away from the boot's nominal settings. Each run collects its failed checks
  // and fails once at its end, so that one channel's fault does not hide another's.
  string findings = "";

  function automatic void finding(input string what);
    findings = findings == "" ? what : {findings, "; ", what};
  endfunction

  task automatic report_findings(input string what);
    string found;
    found = findings;
    findings = "";
    if (found != "") fail({what, ": ", found});
  endtask

  // boot of the integration notes with a level, a carrier offset and an echo for each lane
  task automatic boot_carrier(input int order, input real phases [0:3], input real levels [0:3], input int offsets [0:3],
                              input real echoes [0:3], input int mask, input int mu, input logic [31:0] ctrl,
                              input logic inverse, input logic [31:0] seed, input int limit);
    lanes_quiet();
    start_run(test_name, 1.2 * real'(limit) * clk_period + 100000.0);
    if (inverse) inverse_gain_taps();
    lanes_carrier(order, phases, 0, seed);
    for (int c = 0; c < 4; c++) begin
      `LANE(c, carrier_scale = levels[c])
      `LANE(c, carrier_freq = offsets[c])
      `LANE(c, carrier_echo = echoes[c])
      if (!mask[c]) begin
        `LANE(c, source = SRC_IDLE)
        `LANE(c, check = CHK_OFF)
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (!mask[c]) continue;
      if (mu != 12) write_ok(chan(c, CH_MU), 32'(mu));
      write_ok(chan(c, CH_CTRL), ctrl);
    end
    write_ok(ENG_CTRL, 32'(mask));
    write_ok(TOP_IRQ_ENABLE, 32'(mask));
  endtask

  // what the poll that first saw each channel's LOCK found, cycles counted from the watch's start
  int          watch_start;
  logic        lock_seen [0:3];
  int          lock_cycle [0:3];
  logic [31:0] lock_phase [0:3];
  logic [31:0] lock_tap [0:3];

  // TAP_I[0] of a channel that runs with CTRL = running. The tap window refuses access while ADAPT
  // is set, so ADAPT is cleared for the read and set again after it.
  task automatic read_main_tap(input int c, input logic [31:0] running, output logic [31:0] tap);
    if ((running & CTRL_ADAPT) != 0) write_ok(chan(c, CH_CTRL), running & ~CTRL_ADAPT);
    read_ok(tap_i_addr(c, 0), tap);
    if ((running & CTRL_ADAPT) != 0) write_ok(chan(c, CH_CTRL), running);
  endtask

  function automatic string lock_view(input int c, input real carrier);
    return $sformatf("LOCK by cycle %0d, PHASE %0.4f rad off the carrier, TAP_I[0] %0d", lock_cycle[c],
                     phase_offset(lock_phase[c], carrier), $signed(lock_tap[c]));
  endfunction

  // From the poll that first sees a channel's LOCK, a window of its symbols must be decided right
  // when after_lock is set. With viewed set that poll reads CH_PHASE and TAP_I[0] first, with CTRL
  // at running. A nonzero adapting is then written to CTRL.
  task automatic watch_locks(input string labels [0:3], input int mask, input logic [31:0] adapting, input int limit,
                             input logic must_lock, input logic after_lock, input logic viewed,
                             input logic [31:0] running);
    logic judged [0:3];
    int waiting;
    logic [31:0] status;
    logic [31:0] events;
    watch_start = now_tick();
    waiting = 0;
    for (int c = 0; c < 4; c++) begin
      lock_seen[c] = 1'b0;
      judged[c] = 1'b0;
      if (mask[c]) waiting++;
    end
    while (waiting > 0 && now_tick() - watch_start < limit) begin
      wait_clk(128);
      read_ok(TOP_IRQ_STATUS, status);
      for (int c = 0; c < 4; c++) begin
        if (!mask[c] || judged[c]) continue;
        if (!lock_seen[c] && status[IRQ_LOCK + c]) begin
          lock_seen[c] = 1'b1;
          lock_cycle[c] = now_tick() - watch_start;
          if (viewed) begin
            read_ok(chan(c, CH_PHASE), lock_phase[c]);
            read_main_tap(c, running, lock_tap[c]);
          end
          if (adapting != 0) write_ok(chan(c, CH_CTRL), adapting);
          `LANE(c, reset_decisions())
          if (!after_lock) begin
            judged[c] = 1'b1;
            waiting--;
          end
        end else if (lock_seen[c] && lane_decisions(c) >= DECISION_WINDOW) begin
          judged[c] = 1'b1;
          waiting--;
          read_ok(eng_channel(c, 20), events);
          if (lane_right(c) != lane_decisions(c))
            finding($sformatf("%s raised LOCK by cycle %0d with %s after it (CH_EVENTS 0x%06h)", labels[c],
                              lock_cycle[c], decision_share(c), events[23:0]));
          else
            $display("%s: %s raised LOCK by cycle %0d, every symbol right after it", test_name, labels[c], lock_cycle[c]);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (!mask[c] || judged[c]) continue;
      if (must_lock || lock_seen[c])
        finding($sformatf("%s: %s within %0d cycles, %s", labels[c],
                          lock_seen[c] ? "no whole window after LOCK" : "no LOCK", limit, decision_share(c)));
      else
        $display("%s: %s never raised LOCK in %0d cycles, %s", test_name, labels[c], limit, decision_share(c));
    end
  endtask

  // a last window of decisions and then TAP_I[0], every symbol right when judged is set
  task automatic end_window(input string labels [0:3], input int mask, input logic [31:0] running, input logic judged);
    int total [0:3];
    int right [0:3];
    string share [0:3];
    logic [31:0] tap;
    for (int c = 0; c < 4; c++) `LANE(c, reset_decisions())
    wait_clk(DECISION_WINDOW + 64);
    for (int c = 0; c < 4; c++) begin
      total[c] = lane_decisions(c);
      right[c] = lane_right(c);
      share[c] = decision_share(c);
    end
    for (int c = 0; c < 4; c++) begin
      if (!mask[c]) continue;
      read_main_tap(c, running, tap);
      if (judged && (total[c] < DECISION_WINDOW || right[c] != total[c]))
        finding($sformatf("%s: %s in the window at cycle %0d, TAP_I[0] %0d", labels[c], share[c],
                          now_tick() - watch_start, $signed(tap)));
      else
        $display("%s: %s: %s in the window at cycle %0d, TAP_I[0] %0d", test_name, labels[c], share[c],
                 now_tick() - watch_start, $signed(tap));
    end
  endtask

  // 1024-QAM with the level 2% below the one that the loaded tap restores, ADAPT set once LOCK is
  // read, then 2% and 4% above and 4% below from one phase. At 4% off the slicer decides the outer
  // points wrong until the LMS has brought the gain in, so the second run judges PHASE at LOCK and
  // a window LEVEL_SETTLE cycles after the last LOCK. The channel at 0.672 took about 40,000
  // cycles from its LOCK to decide a whole window right.
  localparam int LEVEL_LIMIT = 150000;
  localparam int LEVEL_SETTLE = 100000;

  task automatic run_level_1024();
    real phases [0:3];
    real levels [0:3];
    int offsets [0:3];
    real echoes [0:3];
    string labels [0:3];
    int last;
    test_name = "level_1024";
    echoes = '{0.0, 0.0, 0.0, 0.0};
    offsets = '{0, 0, 0, 0};
    phases = '{0.01, 0.26, 0.51, 0.76};
    levels = '{0.686, 0.686, 0.686, 0.686};
    for (int c = 0; c < 4; c++) labels[c] = $sformatf("ch%0d at %0.3f from %0.2f rad", c, levels[c], phases[c]);
    boot_carrier(5, phases, levels, offsets, echoes, 4'hf, 12, 32'h0955, 1'b1, 32'h1e7e_0000, LEVEL_LIMIT);
    watch_locks(labels, 4'hf, 32'h0957, LEVEL_LIMIT, 1'b1, 1'b1, 1'b0, 32'h0955);

    phases = '{0.30, 0.30, 0.30, 0.30};
    levels = '{0.714, 0.728, 0.672, 0.686};
    for (int c = 0; c < 4; c++) labels[c] = $sformatf("ch%0d at %0.3f from %0.2f rad", c, levels[c], phases[c]);
    boot_carrier(5, phases, levels, offsets, echoes, 4'hf, 12, 32'h0955, 1'b1, 32'h1e7e_1000,
                 LEVEL_LIMIT + LEVEL_SETTLE);
    watch_locks(labels, 4'hf, 32'h0957, LEVEL_LIMIT, 1'b1, 1'b0, 1'b1, 32'h0955);

    // PHASE at LOCK within PHASE_TOLERANCE of the carrier, up to a quarter turn
    last = 0;
    for (int c = 0; c < 4; c++) begin
      if (!lock_seen[c]) continue;
      if (lock_cycle[c] > last) last = lock_cycle[c];
      if (magnitude_of(phase_offset(lock_phase[c], phases[c])) >= PHASE_TOLERANCE)
        finding($sformatf("%s: %s", labels[c], lock_view(c, phases[c])));
      else
        $display("%s: %s: %s", test_name, labels[c], lock_view(c, phases[c]));
    end

    while (now_tick() - watch_start < last + LEVEL_SETTLE) wait_clk(128);
    end_window(labels, 4'hf, 32'h0957, 1'b1);
    report_findings("1024-QAM off the nominal level");
  endtask

  // 1024-QAM at the nominal level with MU.SHIFT 10 and ADAPT from the enable, near the unstable
  // point. A channel need not raise LOCK with this LMS, but one that does must be on its carrier.
  // PHASE and TAP_I[0] at LOCK and a last window at FAST_RUN show whether the carrier was found
  // and whether the LMS moved the gain from INVERSE_GAIN_TAP.
  localparam int FAST_LIMIT = 150000;
  localparam int FAST_RUN = 200000;

  task automatic run_fast_lms();
    real phases [0:3];
    real levels [0:3];
    int offsets [0:3];
    real echoes [0:3];
    string labels [0:3];
    test_name = "fast_lms";
    echoes = '{0.0, 0.0, 0.0, 0.0};
    offsets = '{0, 0, 0, 0};
    phases = '{0.78, 0.70, 0.74, 0.78};
    levels = '{0.70, 0.70, 0.70, 0.70};
    for (int c = 0; c < 4; c++) labels[c] = $sformatf("ch%0d from %0.2f rad", c, phases[c]);
    boot_carrier(5, phases, levels, offsets, echoes, 4'hf, 10, 32'h0957, 1'b1, 32'hfa57_0000, FAST_RUN);
    watch_locks(labels, 4'hf, 32'h0000, FAST_LIMIT, 1'b0, 1'b1, 1'b1, 32'h0957);
    for (int c = 0; c < 4; c++)
      if (lock_seen[c]) $display("%s: %s: %s", test_name, labels[c], lock_view(c, phases[c]));

    while (now_tick() - watch_start < FAST_RUN) wait_clk(128);
    end_window(labels, 4'hf, 32'h0957, 1'b0);
    report_findings("1024-QAM with MU.SHIFT 10");
  endtask

  // 16-QAM at large carrier offsets, first with ADAPT from the enable, then with ADAPT set once
  // LOCK is read
  localparam int OFFSET_LIMIT = 250000;

  task automatic run_offset_16();
    real phases [0:3];
    real levels [0:3];
    int offsets [0:3];
    real echoes [0:3];
    string labels [0:3];
    test_name = "offset_16";
    echoes = '{0.0, 0.0, 0.0, 0.0};
    phases = '{0.02, 0.20, 0.45, 0.70};
    levels = '{0.70, 0.70, 0.70, 0.70};
    offsets = '{80000, 95000, 110000, 130000};
    for (int c = 0; c < 4; c++) labels[c] = $sformatf("ch%0d at %0d units a cycle, ADAPT from the enable", c, offsets[c]);
    boot_carrier(2, phases, levels, offsets, echoes, 4'hf, 12, 32'h0927, 1'b1, 32'h0ff5_0000, OFFSET_LIMIT);
    watch_locks(labels, 4'hf, 32'h0000, OFFSET_LIMIT, 1'b1, 1'b1, 1'b0, 32'h0927);

    offsets = '{80000, 100000, 140000, 120000};
    for (int c = 0; c < 4; c++) labels[c] = $sformatf("ch%0d at %0d units a cycle, ADAPT after LOCK", c, offsets[c]);
    boot_carrier(2, phases, levels, offsets, echoes, 4'hf, 12, 32'h0925, 1'b1, 32'h0ff5_1000, OFFSET_LIMIT);
    watch_locks(labels, 4'hf, 32'h0927, OFFSET_LIMIT, 1'b1, 1'b1, 1'b0, 32'h0925);
    report_findings("16-QAM at large carrier offsets");
  endtask

  // Two 16-QAM channels at the unit tap's level with a carrier offset and a T-spaced echo, MU.SHIFT
  // 14 and ADAPT from the enable. Each must lock once, retune its centre word to within 8% of the
  // offset and narrow at least three times.
  localparam int ECHO_CYCLES = 300000;
  localparam int ECHO_NARROWINGS = 3;

  task automatic run_echo_retune();
    real phases [0:3];
    real levels [0:3];
    int offsets [0:3];
    real echoes [0:3];
    logic locked [0:1];
    logic left [0:1];
    int start;
    logic [31:0] status;
    logic [31:0] data;
    test_name = "echo_retune";
    phases = '{0.0, 0.0, 0.0, 0.0};
    levels = '{1.0, 1.0, 1.0, 1.0};
    offsets = '{62259, -37356, 0, 0};
    echoes = '{0.06, 0.03, 0.0, 0.0};
    boot_carrier(2, phases, levels, offsets, echoes, 4'h3, 14, 32'h0927, 1'b0, 32'hec40_0000, ECHO_CYCLES);
    for (int c = 0; c < 2; c++) begin
      locked[c] = 1'b0;
      left[c] = 1'b0;
    end

    start = now_tick();
    while (now_tick() - start < ECHO_CYCLES) begin
      wait_clk(512);
      read_ok(TOP_IRQ_STATUS, status);
      for (int c = 0; c < 2; c++) begin
        if (!locked[c] && status[IRQ_LOCK + c]) begin
          longint centre;
          locked[c] = 1'b1;
          read_ok(eng_channel(c, 4), data);
          centre = longint'($signed(data));
          if (100 * magnitude(centre - offsets[c]) > 8 * magnitude(offsets[c]))
            finding($sformatf("ch%0d at %0d units a cycle, echo %0.2f: the retune at LOCK (by cycle %0d) took the centre word to %0d, %0.0f%% of the offset",
                              c, offsets[c], echoes[c], now_tick() - start, centre,
                              100.0 * real'(centre) / real'(offsets[c])));
          else
            $display("%s: ch%0d LOCK by cycle %0d, centre word %0d for an offset of %0d", test_name, c,
                     now_tick() - start, centre, offsets[c]);
        end
        if (!left[c] && status[IRQ_REACQ + c]) begin
          left[c] = 1'b1;
          read_ok(eng_channel(c, 20), data);
          finding($sformatf("ch%0d returned to search by cycle %0d (CH_EVENTS 0x%06h)", c, now_tick() - start,
                            data[23:0]));
        end
      end
    end

    for (int c = 0; c < 2; c++) begin
      logic [31:0] state;
      logic [31:0] events;
      logic [31:0] mean;
      read_ok(eng_channel(c, 0), state);
      read_ok(eng_channel(c, 20), events);
      read_ok(eng_channel(c, 16), mean);
      if (!locked[c]) finding($sformatf("ch%0d never raised LOCK", c));
      if (state[1:0] != 2'(STATE_ADAPTIVE) || int'(events[15:8]) < ECHO_NARROWINGS)
        finding($sformatf("ch%0d after %0d cycles: CH_STATE 0x%08h, CH_EVENTS 0x%06h, CH_MEAN 0x%08h, not in adaptive lock with %0d narrowings",
                          c, ECHO_CYCLES, state, events[23:0], mean, ECHO_NARROWINGS));
      else
        $display("%s: ch%0d CH_STATE 0x%08h, CH_EVENTS 0x%06h, CH_MEAN 0x%08h", test_name, c, state, events[23:0], mean);
    end
    report_findings("16-QAM with echoes");
  endtask

  // 1024-QAM at the nominal level with ADAPT from the enable: at most one return to search in
  // 300,000 cycles, and the last window of symbols right
  localparam int CHURN_CYCLES = 300000;

  task automatic run_churn_1024();
    real phases [0:3];
    real levels [0:3];
    int offsets [0:3];
    real echoes [0:3];
    logic [31:0] events [0:3];
    test_name = "churn_1024";
    echoes = '{0.0, 0.0, 0.0, 0.0};
    offsets = '{0, 0, 0, 0};
    phases = '{0.01, 0.26, 0.51, 0.76};
    levels = '{0.70, 0.70, 0.70, 0.70};
    boot_carrier(5, phases, levels, offsets, echoes, 4'hf, 12, 32'h0957, 1'b1, 32'hc4a7_0000, CHURN_CYCLES);
    wait_clk(CHURN_CYCLES);
    for (int c = 0; c < 4; c++) begin
      read_ok(eng_channel(c, 20), events[c]);
      `LANE(c, reset_decisions())
    end
    wait_clk(DECISION_WINDOW + 64);
    for (int c = 0; c < 4; c++) begin
      if (events[c][23:16] > 8'd1)
        finding($sformatf("ch%0d from %0.2f rad returned to search %0d times in %0d cycles (CH_EVENTS 0x%06h)", c,
                          phases[c], events[c][23:16], CHURN_CYCLES, events[c][23:0]));
      if (lane_decisions(c) < DECISION_WINDOW || lane_right(c) != lane_decisions(c))
        finding($sformatf("ch%0d from %0.2f rad, %s in the last window", c, phases[c], decision_share(c)));
      $display("%s: ch%0d CH_EVENTS 0x%06h, %s at the end", test_name, c, events[c][23:0], decision_share(c));
    end
    report_findings("1024-QAM in adaptive lock");
  endtask
