`timescale 1ns/1ps

package creq_tb_pkg;

  typedef enum int {OKAY_DONE, ERROR_DONE, ABORTED} outcome_t;

  // channel source, check and acceptance
  typedef enum int {SRC_IDLE, SRC_RANDOM, SRC_GRID, SRC_ZERO, SRC_CARRIER, SRC_FILE, SRC_PROBE, SRC_LOOP, SRC_CONSTANT,
                    SRC_PATTERN} source_t;
  typedef enum int {CHK_OFF, CHK_MODEL, CHK_FILE, CHK_PROBE, CHK_LOOP, CHK_DECISION} check_t;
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
  localparam int IRQ_START_FAIL = 12;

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

  // the slicer's decision on one axis
  function automatic int decide(input int order, input longint z);
    longint idx;
    longint top;
    top = longint'(1) <<< (order - 1);
    idx = z >>> (11 - order);
    if (idx > top - 1) idx = top - 1;
    if (idx < -top) idx = -top;
    return qam_level(order, int'(idx));
  endfunction

  // constants of the detector, orders 1 to 5
  function automatic longint corner_constant(input int order, input logic acquiring);
    longint engaged [1:5] = '{-65536, -12945, -6988, -5302, -4651};
    longint acquisition [1:5] = '{-65536, -38835, -6988, -5302, -4651};
    return acquiring ? acquisition[order] : engaged[order];
  endfunction

  function automatic void neighbour_constant(input int order, output longint real_part, output longint imaginary);
    longint reals [1:5] = '{0, 11744, -9677, -6637, -5244};
    longint imaginaries [1:5] = '{0, -40265, -7520, -1946, -703};
    real_part = reals[order];
    imaginary = imaginaries[order];
  endfunction

  // fourth power of z at scale 2^-16
  function automatic void fourth_power(input longint zi, input longint zq, output longint ti, output longint tq);
    longint si;
    longint sq;
    si = round_shift(zi * zi - zq * zq, 6);
    sq = round_shift(2 * zi * zq, 6);
    ti = round_shift(si * si - sq * sq, 12);
    tq = round_shift(2 * si * sq, 12);
  endfunction

  // power estimate ps of acquisition, p = ps >>> 12
  localparam longint POWER_RESET = 1364 * 4096;

  function automatic longint power_update(input longint sum, input longint zi, input longint zq);
    return sum + ((zi * zi + zq * zq) >>> 9) - (sum >>> 12);
  endfunction

  // limits of m >>> 9 at power p, from the ratios R1 and R2 at scale 2^-6
  function automatic longint ring_limit(input int order, input longint power, input logic corner);
    longint corners [1:5] = '{0, 90, 131, 159, 175};
    longint neighbours [1:5] = '{0, 38, 101, 139, 164};
    return ((power >>> 2) * (corner ? corners[order] : neighbours[order])) >>> 4;
  endfunction

  localparam int RING_NONE = 0;
  localparam int RING_NEIGHBOUR = 1;
  localparam int RING_CORNER = 2;

  // ring of a symbol with m >>> 9 = level, compared with p
  function automatic int ring_of(input int order, input longint power, input longint level);
    if (order == 1 || level >= ring_limit(order, power, 1'b1)) return RING_CORNER;
    if (level >= ring_limit(order, power, 1'b0)) return RING_NEIGHBOUR;
    return RING_NONE;
  endfunction

  function automatic string ring_name(input int ring);
    case (ring)
      RING_CORNER: return "corner";
      RING_NEIGHBOUR: return "neighbour";
      default: return "no ring";
    endcase
  endfunction

  // detector output with the limits released for a given ring
  function automatic longint ring_error(input int order, input int ring, input longint zi, input longint zq);
    longint ti;
    longint tq;
    longint constant;
    longint unused;
    int k;
    k = 0;
    case (ring)
      RING_CORNER: begin
        constant = corner_constant(order, 1'b1);
        if (order > 1) k = 2 * order - 4;
      end
      RING_NEIGHBOUR: begin
        if (order == 1) return 0;
        neighbour_constant(order, constant, unused);
      end
      default: return 0;
    endcase
    fourth_power(zi, zq, ti, tq);
    return saturate(round_shift(tq * constant, 20) <<< k, 16);
  endfunction

  // detector output with the limits released, the ring picked by |z|^2 against p
  function automatic longint acquisition_error(input int order, input longint power, input longint zi, input longint zq);
    return ring_error(order, ring_of(order, power, (zi * zi + zq * zq) >>> 9), zi, zq);
  endfunction

  // detector output with the limits engaged, the point picked by the slicer
  function automatic longint engaged_error(input int order, input longint zi, input longint zq);
    longint di;
    longint dq;
    longint outer;
    longint next;
    longint dr;
    longint dim;
    longint ti;
    longint tq;
    di = magnitude(decide(order, zi));
    dq = magnitude(decide(order, zq));
    outer = ((longint'(1) <<< order) - 1) <<< (10 - order);
    next = ((longint'(1) <<< order) - 3) <<< (10 - order);
    if (di == outer && dq == outer) begin
      dr = corner_constant(order, 1'b0);
      dim = 0;
    end else if (order > 1 && ((di == outer && dq == next) || (dq == outer && di == next))) begin
      logic same_sign;
      logic family_1;
      same_sign = (decide(order, zi) < 0) == (decide(order, zq) < 0);
      family_1 = di == outer ? same_sign : !same_sign;
      neighbour_constant(order, dr, dim);
      if (!family_1) dim = -dim;
    end else begin
      return 0;
    end
    fourth_power(zi, zq, ti, tq);
    return saturate(round_shift(ti * dim + tq * dr, 20), 16);
  endfunction

endpackage
