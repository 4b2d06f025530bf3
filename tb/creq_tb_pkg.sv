`timescale 1ns/1ps

package creq_tb_pkg;

  typedef enum int {OKAY_DONE, ERROR_DONE, ABORTED} outcome_t;

  // channel source, check and acceptance
  typedef enum int {SRC_IDLE, SRC_RANDOM, SRC_GRID, SRC_ZERO, SRC_CARRIER, SRC_FILE, SRC_PROBE, SRC_LOOP, SRC_CONSTANT} source_t;
  typedef enum int {CHK_OFF, CHK_MODEL, CHK_FILE, CHK_PROBE, CHK_LOOP} check_t;
  typedef enum int {ACCEPT_ALL, ACCEPT_NONE, ACCEPT_ANY, ACCEPT_DISABLING, ACCEPT_ENABLING} policy_t;

  // top registers
  localparam logic [15:0] TOP_ID         = 16'h0000;
  localparam logic [15:0] TOP_CONFIG     = 16'h0004;
  localparam logic [15:0] TOP_STATUS     = 16'h0008;
  localparam logic [15:0] TOP_IRQ_STATUS = 16'h000c;
  localparam logic [15:0] TOP_IRQ_ENABLE = 16'h0010;

  // engine registers
  localparam logic [15:0] ENG_CTRL   = 16'h1000;
  localparam logic [15:0] ENG_NSTART = 16'h1004;
  localparam logic [15:0] ENG_NMIN   = 16'h1008;
  localparam logic [15:0] ENG_BOOST  = 16'h100c;

  localparam logic [15:0] BROADCAST_SINE = 16'h2400;

  // channel register offsets
  localparam logic [15:0] CH_CTRL      = 16'h000;
  localparam logic [15:0] CH_STATUS    = 16'h004;
  localparam logic [15:0] CH_MU        = 16'h008;
  localparam logic [15:0] CH_LOOP      = 16'h00c;
  localparam logic [15:0] CH_LF_STATE  = 16'h010;
  localparam logic [15:0] CH_LF_ADJUST = 16'h014;
  localparam logic [15:0] CH_PHASE     = 16'h018;
  localparam logic [15:0] CH_TAP       = 16'h100;
  localparam logic [15:0] CH_SINE      = 16'h400;

  // CTRL fields
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_ADAPT  = 32'h2;
  localparam logic [31:0] CTRL_LOOP   = 32'h4;
  localparam logic [31:0] CTRL_RESET  = 32'h950;

  // IRQ_STATUS groups
  localparam int IRQ_LOCK = 0;
  localparam int IRQ_REACQ = 4;
  localparam int IRQ_ROLLBACK = 8;

  // engine states
  localparam int STATE_OFF = 0;
  localparam int STATE_SEARCH = 1;
  localparam int STATE_BOOST = 2;
  localparam int STATE_ADAPTIVE = 3;

  localparam int LATENCY = 8;
  localparam int PHASE_LOOP = 11;
  localparam int MAX_TAPS = 8;

  function automatic logic [15:0] channel_base(input int channel);
    return 16'h4000 + 16'(channel) * 16'h1000;
  endfunction

  function automatic logic [15:0] eng_channel(input int channel, input int offset);
    return 16'h1020 + 16'(channel) * 16'h20 + 16'(offset);
  endfunction

  function automatic logic [15:0] tap_i_addr(input int channel, input int k);
    return channel_base(channel) + CH_TAP + 16'(8 * k);
  endfunction

  function automatic logic [15:0] tap_q_addr(input int channel, input int k);
    return channel_base(channel) + CH_TAP + 16'(8 * k + 4);
  endfunction

  // arithmetic of the specification
  function automatic longint round_shift(input longint value, input int n);
    if (n == 0) return value;
    return (value + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint sign_extend(input logic [63:0] value, input int bits);
    logic [63:0] shifted;
    shifted = value << (64 - bits);
    return longint'($signed(shifted)) >>> (64 - bits);
  endfunction

  // quarter-wave table word for address a
  function automatic int table_cos(input int a);
    return int'($floor(16384.0 * $cos(2.0 * 3.14159265358979323846 * real'(a) / 1024.0) + 0.5));
  endfunction

  function automatic int table_sin(input int a);
    return int'($floor(16384.0 * $sin(2.0 * 3.14159265358979323846 * real'(a) / 1024.0) + 0.5));
  endfunction

  function automatic logic [31:0] sine_word(input int a);
    logic [15:0] c;
    logic [15:0] s;
    c = 16'(table_cos(a));
    s = 16'(table_sin(a));
    return {c, s};
  endfunction

  // derotator operands for acc[31:22] = phase
  function automatic void operands(input int phase, output longint cosine, output longint sine);
    int a;
    longint c;
    longint s;
    a = phase & 255;
    c = table_cos(a);
    s = table_sin(a);
    case ((phase >> 8) & 3)
      0: begin cosine = c;  sine = s;  end
      1: begin cosine = -s; sine = c;  end
      2: begin cosine = -c; sine = -s; end
      default: begin cosine = s; sine = -c; end
    endcase
  endfunction

  function automatic void derotate(input longint yi, input longint yq, input int phase,
                                   output longint zi, output longint zq);
    longint cosine;
    longint sine;
    operands(phase, cosine, sine);
    zi = saturate(round_shift(yi * cosine + yq * sine, 14), 12);
    zq = saturate(round_shift(yq * cosine - yi * sine, 14), 12);
  endfunction

  // working tap from a full-precision tap
  function automatic longint working_tap(input longint c);
    return saturate(round_shift(c, 9), 14);
  endfunction

  // xorshift32, never seeded with zero
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    if (state == 0) state = 32'h1234_5678;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // phase error of a symbol at order 1, where every point is a corner
  function automatic longint corner_error(input longint zi, input longint zq);
    longint si;
    longint sq;
    longint tq;
    si = round_shift(zi * zi - zq * zq, 6);
    sq = round_shift(2 * zi * zq, 6);
    tq = round_shift(2 * si * sq, 12);
    return saturate(round_shift(-65536 * tq, 20), 16);
  endfunction

  // decision level of order b for index idx
  function automatic int qam_level(input int order, input int idx);
    return (2 * idx + 1) * (1 << (10 - order));
  endfunction

endpackage
