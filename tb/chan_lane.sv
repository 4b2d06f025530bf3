`timescale 1ns/1ps

module chan_lane
  import creq_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic       clk,
  output logic       smp_valid,
  output logic [9:0] smp_i0,
  output logic [9:0] smp_q0,
  output logic [9:0] smp_i1,
  output logic [9:0] smp_q1,
  input  logic       sym_valid,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q
);

  localparam int RING = 64;
  localparam int FILE_DEPTH = 65536;

  // negedge count: a pair driven at negedge t is captured at the next rising edge, and its
  // symbol is sampled at negedge t + latency
  int t = 0;

  source_t     source = SRC_IDLE;
  check_t      check = CHK_OFF;
  policy_t     policy = ACCEPT_NONE;
  logic [31:0] seed = 32'h0;
  int          valid_percent = 100;
  int          order = 5;
  logic        no_neighbours = 1'b0;
  logic        zero_sample0 = 1'b0;
  int          latency = LATENCY;
  logic        zero_when_idle = 1'b0;

  // carrier source
  logic [31:0] carrier_phase = 32'h0;
  int          carrier_freq = 0;
  int          carrier_jitter = 0;
  real         carrier_scale = 0.92;

  // T-spaced echo of the point before, as a share of a symbol
  real         carrier_echo = 0.0;
  longint      echo_i = 0;
  longint      echo_q = 0;

  // constant source, sample 1 only
  int          constant_i = 0;
  int          constant_q = 0;

  // pattern source on sample 1, a prelude and then a cycle from pattern_repeat, which can hand
  // over to the constant source where the cycle starts
  logic        pattern_valid [0:15];
  int          pattern_i [0:15];
  int          pattern_q [0:15];
  int          pattern_length = 1;
  int          pattern_repeat = 0;
  int          pattern_probe = -1;
  int          pattern_index = 0;
  logic        pattern_stop = 1'b0;

  // power estimate of the detector, and p as the probe symbols saw it
  longint      power_sum = POWER_RESET;
  longint      probe_least = -1;
  longint      probe_most = -1;
  int          probes = 0;

  // one table word at every address, for a phase that stays at zero
  logic        flat_table = 1'b0;
  longint      flat_cosine = 0;
  longint      flat_sine = 0;

  // phase loop probe
  int          loop_outer_t = -1;
  int          loop_delay = -1;

  // latency probe
  int          probe_latency = -1;

  // file source and expected symbols
  logic [40:0] file_in [0:FILE_DEPTH-1];
  logic [23:0] file_out [0:FILE_DEPTH-1];
  int          file_cycles = 0;
  int          file_expected = 0;
  int          file_start = 0;
  int          file_index = 0;

  // pairs driven, by negedge
  logic        ring_valid [0:RING-1];
  logic signed [9:0] ring_x0i [0:RING-1];
  logic signed [9:0] ring_x0q [0:RING-1];
  logic signed [9:0] ring_x1i [0:RING-1];
  logic signed [9:0] ring_x1q [0:RING-1];
  int          ring_di [0:RING-1];
  int          ring_dq [0:RING-1];
  logic        ring_probe [0:RING-1];
  int          ring_t [0:RING-1];

  // reference data path
  int          taps = 6;
  longint      cwi [0:MAX_TAPS-1];
  longint      cwq [0:MAX_TAPS-1];
  longint      hist_x0i [0:MAX_TAPS/2-1];
  longint      hist_x0q [0:MAX_TAPS/2-1];
  longint      hist_x1i [0:MAX_TAPS/2-1];
  longint      hist_x1q [0:MAX_TAPS/2-1];
  int          phase_step = 0;
  int          phase_offset = 0;
  logic        phase_known = 1'b1;
  logic        phase_candidates [0:1023];

  // policy state
  logic        refused = 1'b0;
  logic        started = 1'b0;

  // results
  int          errors = 0;
  string       first_error = "";
  int          symbols = 0;
  int          first_symbol_t = -1;
  int          last_symbol_t = -1;

  // symbols decided as the point sent, for each quarter turn back
  int          decisions = 0;
  int          decided [0:3] = '{0, 0, 0, 0};

  initial begin
    smp_valid = 1'b0;
    smp_i0 = '0;
    smp_q0 = '0;
    smp_i1 = '0;
    smp_q1 = '0;
    for (int i = 0; i < RING; i++) begin
      ring_valid[i] = 1'b0;
      ring_probe[i] = 1'b0;
      ring_t[i] = -1;
    end
    unit_taps();
    clear_history();
  end

  function automatic void fault(input string message);
    errors++;
    if (first_error == "") first_error = $sformatf("channel %0d: %s", CHANNEL, message);
  endfunction

  // configuration
  function automatic void unit_taps();
    for (int k = 0; k < MAX_TAPS; k++) begin
      cwi[k] = 0;
      cwq[k] = 0;
    end
    cwi[0] = 2048;
  endfunction

  function automatic void set_tap(input int k, input longint ci, input longint cq);
    cwi[k] = working_tap(ci);
    cwq[k] = working_tap(cq);
  endfunction

  function automatic void clear_history();
    for (int k = 0; k < MAX_TAPS / 2; k++) begin
      hist_x0i[k] = 0;
      hist_x0q[k] = 0;
      hist_x1i[k] = 0;
      hist_x1q[k] = 0;
    end
  endfunction

  function automatic void set_phase(input int step);
    phase_step = step;
    phase_offset = 0;
    phase_known = (step == 0);
    for (int p = 0; p < 1024; p++) phase_candidates[p] = 1'b1;
  endfunction

  function automatic void set_policy(input policy_t value);
    policy = value;
    refused = 1'b0;
    started = 1'b0;
  endfunction

  function automatic void reset_counts();
    symbols = 0;
    first_symbol_t = -1;
    last_symbol_t = -1;
  endfunction

  function automatic void reset_power();
    power_sum = POWER_RESET;
    reset_probes();
  endfunction

  function automatic void reset_probes();
    probe_least = -1;
    probe_most = -1;
    probes = 0;
  endfunction

  function automatic void start_pattern(input int length, input int repeat_from, input int probe);
    pattern_length = length;
    pattern_repeat = repeat_from;
    pattern_probe = probe;
    pattern_index = 0;
    pattern_stop = 1'b0;
    reset_probes();
    source = SRC_PATTERN;
  endfunction

  function automatic void reset_decisions();
    decisions = 0;
    for (int k = 0; k < 4; k++) decided[k] = 0;
  endfunction

  function automatic int right_decisions();
    int best;
    best = 0;
    for (int k = 0; k < 4; k++) if (decided[k] > best) best = decided[k];
    return best;
  endfunction

  function automatic logic load_case(input string name);
    int handle;
    string base;
    logic [31:0] lengths [0:4];
    base = $sformatf("tests/cases/%s_ch%0d", name, CHANNEL);
    handle = $fopen({base, "_in.hex"}, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    handle = $fopen({base, "_out.hex"}, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    handle = $fopen($sformatf("tests/cases/%s_len.hex", name), "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    $readmemh($sformatf("tests/cases/%s_len.hex", name), lengths);
    file_cycles = int'(lengths[0]);
    file_expected = int'(lengths[1 + CHANNEL]);
    if (file_cycles > FILE_DEPTH || file_expected > FILE_DEPTH || file_cycles <= 0) return 1'b0;
    $readmemh({base, "_in.hex"}, file_in, 0, file_cycles - 1);
    if (file_expected > 0) $readmemh({base, "_out.hex"}, file_out, 0, file_expected - 1);
    return 1'b1;
  endfunction

  function automatic void start_file(input int start);
    file_start = start;
    file_index = 0;
    source = SRC_FILE;
    check = CHK_FILE;
    reset_counts();
  endfunction

  // sources
  function automatic logic signed [9:0] clip10(input longint value);
    return 10'(saturate(value, 10));
  endfunction

  // a point of symbol codes turned by angle, as a sample at carrier_scale
  function automatic void turn_point(input real point_i, input real point_q, input real angle, output longint xi,
                                     output longint xq);
    xi = clip10(longint'($floor(carrier_scale * (point_i * $cos(angle) - point_q * $sin(angle)) / 2.0 + 0.5)));
    xq = clip10(longint'($floor(carrier_scale * (point_i * $sin(angle) + point_q * $cos(angle)) / 2.0 + 0.5)));
  endfunction

  function automatic int random_index(input int bits);
    logic [31:0] r;
    r = next_random(seed);
    return int'(r[15:0] % (1 << bits)) - (1 << (bits - 1));
  endfunction

  function automatic logic is_neighbour(input int ii, input int iq);
    int top;
    int bottom;
    logic outer_i;
    logic outer_q;
    logic next_i;
    logic next_q;
    top = (1 << (order - 1)) - 1;
    bottom = -(1 << (order - 1));
    if (order == 1) return 1'b0;
    outer_i = (ii == top) || (ii == bottom);
    outer_q = (iq == top) || (iq == bottom);
    next_i = (ii == top - 1) || (ii == bottom + 1);
    next_q = (iq == top - 1) || (iq == bottom + 1);
    return (outer_i && next_q) || (outer_q && next_i);
  endfunction

  function automatic void grid_point(output longint di, output longint dq);
    int ii;
    int iq;
    do begin
      ii = random_index(order);
      iq = random_index(order);
    end while (no_neighbours && is_neighbour(ii, iq));
    di = qam_level(order, ii);
    dq = qam_level(order, iq);
  endfunction

  task automatic drive_next(input int now);
    logic valid;
    longint x0i;
    longint x0q;
    longint x1i;
    longint x1q;
    longint di;
    longint dq;
    logic [31:0] r;
    real angle;
    int slot;
    logic probe;
    valid = 1'b0;
    probe = 1'b0;
    x0i = 0;
    x0q = 0;
    x1i = 0;
    x1q = 0;
    di = 0;
    dq = 0;
    r = next_random(seed);
    case (source)
      SRC_IDLE: begin
        x0i = random_index(10);
        x0q = random_index(10);
        x1i = random_index(10);
        x1q = random_index(10);
      end
      SRC_RANDOM: begin
        valid = int'(r[31:16] % 100) < valid_percent;
        x0i = random_index(10);
        x0q = random_index(10);
        x1i = random_index(10);
        x1q = random_index(10);
      end
      SRC_GRID: begin
        valid = int'(r[31:16] % 100) < valid_percent;
        grid_point(di, dq);
        x1i = di / 2;
        x1q = dq / 2;
        if (!zero_sample0) begin
          x0i = random_index(10);
          x0q = random_index(10);
        end
      end
      SRC_ZERO: valid = int'(r[31:16] % 100) < valid_percent;
      SRC_CONSTANT: begin
        valid = 1'b1;
        x1i = constant_i;
        x1q = constant_q;
      end
      SRC_PATTERN: begin
        if (pattern_stop && pattern_index == pattern_repeat) begin
          source = SRC_CONSTANT;
          valid = 1'b1;
          x1i = constant_i;
          x1q = constant_q;
        end else begin
          valid = pattern_valid[pattern_index];
          probe = pattern_index == pattern_probe;
          x1i = pattern_i[pattern_index];
          x1q = pattern_q[pattern_index];
          pattern_index++;
          if (pattern_index >= pattern_length) pattern_index = pattern_repeat;
        end
      end
      SRC_CARRIER: begin
        valid = 1'b1;
        grid_point(di, dq);
        r = next_random(seed);
        angle = 2.0 * 3.14159265358979323846 / 4294967296.0 *
                (real'(carrier_phase) + real'(int'(r % (2 * carrier_jitter + 1)) - carrier_jitter));
        if (carrier_echo == 0.0) begin
          turn_point(real'(di), real'(dq), angle, x1i, x1q);
        end else begin
          turn_point((real'(di) + carrier_echo * real'(echo_i)) / (1.0 + carrier_echo),
                     (real'(dq) + carrier_echo * real'(echo_q)) / (1.0 + carrier_echo), angle, x1i, x1q);
          turn_point(real'(di + echo_i) / (2.0 + 2.0 * carrier_echo),
                     real'(dq + echo_q) / (2.0 + 2.0 * carrier_echo), angle, x0i, x0q);
        end
        echo_i = di;
        echo_q = dq;
        carrier_phase = carrier_phase + 32'(carrier_freq);
      end
      SRC_FILE: begin
        if (now >= file_start && now - file_start < file_cycles) begin
          slot = now - file_start;
          valid = file_in[slot][40];
          x0i = longint'($signed(file_in[slot][39:30]));
          x0q = longint'($signed(file_in[slot][29:20]));
          x1i = longint'($signed(file_in[slot][19:10]));
          x1q = longint'($signed(file_in[slot][9:0]));
        end
      end
      SRC_PROBE: begin
        valid = (now % 16) == 0;
        x0i = random_index(10);
        x0q = random_index(10);
        x1i = random_index(10);
        x1q = random_index(10);
      end
      SRC_LOOP: begin
        valid = 1'b1;
        if (now == loop_outer_t) begin
          x1i = 505;
          x1q = 485;
        end else begin
          x1i = r[0] ? 432 : -432;
          x1q = r[1] ? 432 : -432;
        end
      end
      default: ;
    endcase
    slot = now % RING;
    ring_valid[slot] = valid;
    ring_probe[slot] = probe;
    ring_t[slot] = now;
    ring_x0i[slot] = 10'(x0i);
    ring_x0q[slot] = 10'(x0q);
    ring_x1i[slot] = 10'(x1i);
    ring_x1q[slot] = 10'(x1q);
    ring_di[slot] = int'(di);
    ring_dq[slot] = int'(dq);
    smp_valid = valid;
    smp_i0 = 10'(x0i);
    smp_q0 = 10'(x0q);
    smp_i1 = 10'(x1i);
    smp_q1 = 10'(x1q);
  endtask

  // reference symbol for the pair in slot, pushed into the history first
  function automatic void model_symbol(input int slot, output longint yi, output longint yq);
    longint sum_i;
    longint sum_q;
    longint xi;
    longint xq;
    for (int k = MAX_TAPS / 2 - 1; k > 0; k--) begin
      hist_x0i[k] = hist_x0i[k - 1];
      hist_x0q[k] = hist_x0q[k - 1];
      hist_x1i[k] = hist_x1i[k - 1];
      hist_x1q[k] = hist_x1q[k - 1];
    end
    hist_x0i[0] = ring_x0i[slot];
    hist_x0q[0] = ring_x0q[slot];
    hist_x1i[0] = ring_x1i[slot];
    hist_x1q[0] = ring_x1q[slot];
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < taps; k++) begin
      if (k % 2 == 0) begin
        xi = hist_x1i[k / 2];
        xq = hist_x1q[k / 2];
      end else begin
        xi = hist_x0i[k / 2];
        xq = hist_x0q[k / 2];
      end
      sum_i += cwi[k] * xi - cwq[k] * xq;
      sum_q += cwi[k] * xq + cwq[k] * xi;
    end
    yi = saturate(round_shift(sum_i, 10), 14);
    yq = saturate(round_shift(sum_q, 10), 14);
  endfunction

  function automatic void check_model(input int now, input int slot, input longint seen_i, input longint seen_q);
    longint yi;
    longint yq;
    longint zi;
    longint zq;
    int phase;
    int fits;
    model_symbol(slot, yi, yq);
    if (flat_table) begin
      zi = saturate(round_shift(yi * flat_cosine + yq * flat_sine, 14), 12);
      zq = saturate(round_shift(yq * flat_cosine - yi * flat_sine, 14), 12);
      if (zi != seen_i || zq != seen_q)
        fault($sformatf("negedge %0d: symbol of the pair driven at %0d expected (%0d, %0d) seen (%0d, %0d), y (%0d, %0d), table word (%0d, %0d)",
                        now, now - latency, zi, zq, seen_i, seen_q, yi, yq, flat_cosine, flat_sine));
      return;
    end
    if (!phase_known) begin
      // the NCO's starting phase is not visible, so take it from the symbols
      fits = 0;
      for (int p = 0; p < 1024; p++) begin
        if (phase_candidates[p]) begin
          derotate(yi, yq, (p + phase_step * now) & 1023, zi, zq);
          if (zi != seen_i || zq != seen_q) phase_candidates[p] = 1'b0;
          else fits++;
        end
      end
      if (fits == 0) begin
        fault($sformatf("negedge %0d: symbol (%0d, %0d) fits no phase of the table for y = (%0d, %0d)",
                        now, seen_i, seen_q, yi, yq));
        phase_known = 1'b1;
      end else if (fits == 1) begin
        for (int p = 0; p < 1024; p++) if (phase_candidates[p]) phase_offset = p;
        phase_known = 1'b1;
      end
      return;
    end
    phase = (phase_offset + phase_step * now) & 1023;
    derotate(yi, yq, phase, zi, zq);
    if (zi != seen_i || zq != seen_q)
      fault($sformatf("negedge %0d: symbol of the pair driven at %0d expected (%0d, %0d) seen (%0d, %0d), y (%0d, %0d), phase %0d",
                      now, now - latency, zi, zq, seen_i, seen_q, yi, yq, phase));
  endfunction

  // every valid symbol is compared with p and then updates it
  function automatic void track_power(input logic probe, input longint zi, input longint zq);
    longint power;
    power = power_sum >>> 12;
    if (probe) begin
      if (probes == 0 || power < probe_least) probe_least = power;
      if (probes == 0 || power > probe_most) probe_most = power;
      probes++;
    end
    power_sum = power_update(power_sum, zi, zq);
  endfunction

  task automatic check_output(input int now);
    int pair_t;
    int slot;
    logic pair_valid;
    longint seen_i;
    longint seen_q;
    logic [23:0] expected;
    seen_i = longint'($signed(sym_i));
    seen_q = longint'($signed(sym_q));
    pair_t = now - latency;
    slot = ((pair_t % RING) + RING) % RING;
    pair_valid = pair_t >= 0 && ring_t[slot] == pair_t && ring_valid[slot];

    if (zero_when_idle && sym_valid === 1'b0 && {sym_i, sym_q} !== 24'h0)
      fault($sformatf("negedge %0d: symbol data %h %h with sym_valid 0", now, sym_i, sym_q));
    if (sym_valid === 1'b1) begin
      if ($isunknown({sym_i, sym_q})) fault($sformatf("negedge %0d: unknown symbol %h %h", now, sym_i, sym_q));
      else track_power(pair_valid && ring_probe[slot], seen_i, seen_q);
      symbols++;
      if (first_symbol_t < 0) first_symbol_t = now;
      last_symbol_t = now;
    end

    case (check)
      CHK_OFF: begin
        longint yi;
        longint yq;
        if (sym_valid === 1'b1 && pair_valid) model_symbol(slot, yi, yq);
      end
      CHK_MODEL: begin
        if (sym_valid === 1'b1) begin
          if (!pair_valid)
            fault($sformatf("negedge %0d: symbol (%0d, %0d) with no valid pair %0d cycles before (repeated or stale)",
                            now, seen_i, seen_q, latency));
          else begin
            if (policy == ACCEPT_NONE)
              fault($sformatf("negedge %0d: symbol while the channel must be idle", now));
            if (policy == ACCEPT_DISABLING && refused)
              fault($sformatf("negedge %0d: pair accepted after a later disable had refused one", now));
            started = 1'b1;
            check_model(now, slot, seen_i, seen_q);
          end
        end else if (sym_valid !== 1'b0) begin
          fault($sformatf("negedge %0d: sym_valid unknown", now));
        end else if (pair_valid) begin
          if (policy == ACCEPT_ALL)
            fault($sformatf("negedge %0d: pair driven at %0d produced no symbol", now, pair_t));
          if (policy == ACCEPT_ENABLING && started)
            fault($sformatf("negedge %0d: pair driven at %0d refused after the enable took effect", now, pair_t));
          refused = 1'b1;
        end
      end
      CHK_FILE: begin
        if (sym_valid === 1'b1) begin
          if (file_index >= file_expected)
            fault($sformatf("negedge %0d: symbol %0d beyond the %0d expected", now, file_index, file_expected));
          else begin
            expected = file_out[file_index];
            if (expected !== {sym_i, sym_q})
              fault($sformatf("negedge %0d: symbol %0d expected (%0d, %0d) seen (%0d, %0d)", now, file_index,
                              $signed(expected[23:12]), $signed(expected[11:0]), seen_i, seen_q));
          end
          file_index++;
        end
      end
      CHK_PROBE: begin
        if (sym_valid === 1'b1) begin
          int found;
          found = -1;
          for (int back = 1; back < RING; back++) begin
            int s;
            s = (((now - back) % RING) + RING) % RING;
            if (now - back >= 0 && ring_t[s] == now - back && ring_valid[s] &&
                2 * longint'(ring_x1i[s]) == seen_i && 2 * longint'(ring_x1q[s]) == seen_q) begin
              found = back;
              break;
            end
          end
          if (found < 0)
            fault($sformatf("negedge %0d: probe symbol (%0d, %0d) fits no recent pair", now, seen_i, seen_q));
          else if (probe_latency < 0)
            probe_latency = found;
          else if (probe_latency != found)
            fault($sformatf("negedge %0d: latency %0d after %0d before", now, found, probe_latency));
        end
      end
      CHK_LOOP: begin
        if (sym_valid === 1'b1 && pair_valid) begin
          if (seen_i != 2 * longint'(ring_x1i[slot]) || seen_q != 2 * longint'(ring_x1q[slot])) begin
            if (loop_outer_t < 0 || pair_t <= loop_outer_t)
              fault($sformatf("negedge %0d: rotation before the outer symbol, expected (%0d, %0d) seen (%0d, %0d)",
                              now, 2 * ring_x1i[slot], 2 * ring_x1q[slot], seen_i, seen_q));
            else if (loop_delay < 0)
              loop_delay = pair_t - loop_outer_t;
          end
        end else if (sym_valid === 1'b1) begin
          fault($sformatf("negedge %0d: symbol with no valid pair", now));
        end
      end
      CHK_DECISION: begin
        if (sym_valid === 1'b1 && pair_valid) begin
          longint turned_i;
          longint turned_q;
          longint swap;
          turned_i = seen_i;
          turned_q = seen_q;
          decisions++;
          for (int k = 0; k < 4; k++) begin
            if (decide(order, turned_i) == ring_di[slot] && decide(order, turned_q) == ring_dq[slot]) decided[k]++;
            swap = turned_i;
            turned_i = turned_q;
            turned_q = -swap;
          end
        end
      end
      default: ;
    endcase
  endtask

  always @(negedge clk) begin
    int now;
    now = t;
    check_output(now);
    drive_next(now);
    t = now + 1;
  end

endmodule
