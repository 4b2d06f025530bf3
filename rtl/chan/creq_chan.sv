module creq_chan #(
  parameter int N_TAPS = creq_sizes::N_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [9:0]  smp_i0,
  input  logic [9:0]  smp_q0,
  input  logic [9:0]  smp_i1,
  input  logic [9:0]  smp_q1,
  output logic        sym_valid,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        lck_valid,
  output logic [15:0] lck_mean,
  output logic        lck_sat,
  input  logic        lck_ack,
  input  logic [31:0] lck_centre,
  input  logic [1:0]  lck_boost,
  input  logic [15:0] lck_ul,
  input  logic [15:0] lck_ll,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int PAIRS = (N_TAPS + 1) / 2;

  logic                      datapath_clk;
  logic                      table_clk;
  logic                      gradient_clk;
  logic                      tap_clk;
  logic                      enable;
  logic                      adapt;
  logic                      loop_on;
  logic [2:0]                order;
  logic [3:0]                nmc;
  logic [4:0]                mu;
  logic [2:0]                main_tap;
  logic [3:0]                pole;
  logic [4:0]                gain;
  logic                      run;
  logic                      state_write;
  logic                      adjust_write;
  logic [31:0]               write_data;
  logic                      tap_access;
  logic                      tap_write;
  logic [2:0]                tap_index;
  logic                      tap_half;
  logic                      table_access;
  logic                      table_write;
  logic [7:0]                table_address;
  logic [31:0]               table_read_data;
  logic [45:0]               tap_read_data;
  logic [PAIRS - 1:0][39:0]  pairs;
  logic [5:0]                pair_address;
  logic [10:0]               valid;
  logic                      drained;
  logic                      walking;
  logic                      in_flight;
  logic                      load_i;
  logic                      load_q;
  logic [2:0]                load_index;
  logic signed [13:0]        load_value_i;
  logic signed [13:0]        load_value_q;
  logic signed [13:0]        y_i;
  logic signed [13:0]        y_q;
  logic signed [15:0]        cosine_next;
  logic signed [15:0]        sine_next;
  logic signed [15:0]        cosine;
  logic signed [15:0]        sine;
  logic signed [11:0]        z_i;
  logic signed [11:0]        z_q;
  logic signed [12:0]        error_i;
  logic signed [12:0]        error_q;
  logic [1:0]                point;
  logic [2:0]                level;
  logic signed [15:0]        ep;
  logic signed [15:0]        el;
  logic                      clamped;
  logic                      engaged;
  logic signed [31:0]        lf;
  logic [31:0]               phase;
  logic                      overrun;
  logic                      reset_n;

  assign scan_out = 4'd0;

  // the reset pin loads one flop at the partition's edge, so that the pin sets up as any
  // register input and the fan-out to every register has a cycle of its own; all four
  // partitions still leave reset on the same edge, one edge after their pins rise
  always_ff @(posedge clk)
    reset_n <= rst_n;

  // clock gates
  // reset opens the gates that have synchronous resets behind them
  clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (enable | ~drained | walking | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (enable | ~drained | table_access),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      (adapt | in_flight),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  clock_gate u_gate_taps (
    .clk         (clk),
    .enable      (adapt | in_flight | walking | tap_access | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  chan_regs #(
    .N_TAPS (N_TAPS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .ready           (~walking),
    .drained         (drained),
    .in_flight       (in_flight),
    .overrun         (overrun),
    .lf              (lf),
    .phase           (phase),
    .tap_read_data   (tap_read_data),
    .table_read_data (table_read_data),
    .enable          (enable),
    .adapt           (adapt),
    .loop_on         (loop_on),
    .order           (order),
    .nmc             (nmc),
    .mu              (mu),
    .main_tap        (main_tap),
    .pole            (pole),
    .gain            (gain),
    .run             (run),
    .state_write     (state_write),
    .adjust_write    (adjust_write),
    .write_data      (write_data),
    .tap_access      (tap_access),
    .tap_write       (tap_write),
    .tap_index       (tap_index),
    .tap_half        (tap_half),
    .table_access    (table_access),
    .table_write     (table_write),
    .table_address   (table_address)
  );

  chan_in #(
    .N_TAPS (N_TAPS)
  ) u_in (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (reset_n),
    .run          (run),
    .smp_valid    (smp_valid),
    .smp_i0       (smp_i0),
    .smp_q0       (smp_q0),
    .smp_i1       (smp_i1),
    .smp_q1       (smp_q1),
    .pairs        (pairs),
    .address      (pair_address),
    .valid        (valid),
    .drained      (drained)
  );

  ffe #(
    .N_TAPS (N_TAPS)
  ) u_ffe (
    .clk          (datapath_clk),
    .tap_clk      (tap_clk),
    .rst_n        (reset_n),
    .pairs        (pairs),
    .load_i       (load_i),
    .load_q       (load_q),
    .load_index   (load_index),
    .load_value_i (load_value_i),
    .load_value_q (load_value_q),
    .y_i          (y_i),
    .y_q          (y_q)
  );

  // a reset clears the symbol on the edge that clears its valid
  derot u_derot (
    .clk         (datapath_clk),
    .valid       (valid[6] && reset_n),
    .y_i         (y_i),
    .y_q         (y_q),
    .cosine_next (cosine_next),
    .sine_next   (sine_next),
    .cosine      (cosine),
    .sine        (sine),
    .z_i         (z_i),
    .z_q         (z_q),
    .sym_i       (sym_i),
    .sym_q       (sym_q)
  );

  assign sym_valid = valid[7];

  slicer u_slicer (
    .clk     (datapath_clk),
    .order   (order),
    .z_i     (z_i),
    .z_q     (z_q),
    .error_i (error_i),
    .error_q (error_q),
    .point   (point),
    .level   (level)
  );

  phase_det u_phase_det (
    .clk     (datapath_clk),
    .rst_n   (reset_n),
    .valid   (valid[6]),
    .engaged (engaged),
    .z_i     (z_i),
    .z_q     (z_q),
    .point   (point),
    .level   (level),
    .ep      (ep)
  );

  limiter u_limiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .lck_ul  (lck_ul),
    .lck_ll  (lck_ll),
    .ep      (ep),
    .el      (el),
    .clamped (clamped),
    .engaged (engaged)
  );

  loop_filter u_loop_filter (
    .clk          (clk),
    .rst_n        (reset_n),
    .loop_on      (loop_on),
    .pole         (pole),
    .el           (el),
    .state_write  (state_write),
    .adjust_write (adjust_write),
    .write_data   (write_data),
    .lf           (lf)
  );

  nco u_nco (
    .clk              (clk),
    .sine_clk         (table_clk),
    .rst_n            (reset_n),
    .lck_centre       (lck_centre),
    .lck_boost        (lck_boost),
    .gain             (gain),
    .lf               (lf),
    .table_access     (table_access),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (write_data),
    .table_read_data  (table_read_data),
    .phase            (phase),
    .cosine_next      (cosine_next),
    .sine_next        (sine_next)
  );

  lms #(
    .N_TAPS (N_TAPS)
  ) u_lms (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .gradient_clk   (gradient_clk),
    .tap_clk        (tap_clk),
    .rst_n          (reset_n),
    .adapt          (adapt),
    .mu             (mu),
    .main_tap       (main_tap),
    .pair_valid     (valid[0]),
    .pair_address   (pair_address),
    .pair           (pairs[0]),
    .symbol_valid   (valid[6]),
    .error_i        (error_i),
    .error_q        (error_q),
    .cosine         (cosine),
    .sine           (sine),
    .tap_access     (tap_access),
    .tap_write      (tap_write),
    .tap_index      (tap_index),
    .tap_half       (tap_half),
    .tap_write_data (write_data[22:0]),
    .tap_read_data  (tap_read_data),
    .load_i         (load_i),
    .load_q         (load_q),
    .load_index     (load_index),
    .load_value_i   (load_value_i),
    .load_value_q   (load_value_q),
    .walking        (walking),
    .in_flight      (in_flight)
  );

  mean_acc u_mean (
    .clk       (clk),
    .rst_n     (reset_n),
    .run       (run),
    .nmc       (nmc),
    .ep        (ep),
    .clamped   (clamped),
    .lck_ack   (lck_ack),
    .lck_valid (lck_valid),
    .lck_mean  (lck_mean),
    .lck_sat   (lck_sat),
    .overrun   (overrun)
  );

endmodule
