module creq_top (
  input  logic        ch0_smp_valid,
  input  logic [9:0]  ch0_smp_i0,
  input  logic [9:0]  ch0_smp_q0,
  input  logic [9:0]  ch0_smp_i1,
  input  logic [9:0]  ch0_smp_q1,

  input  logic        ch1_smp_valid,
  input  logic [9:0]  ch1_smp_i0,
  input  logic [9:0]  ch1_smp_q0,
  input  logic [9:0]  ch1_smp_i1,
  input  logic [9:0]  ch1_smp_q1,

  input  logic        ch2_smp_valid,
  input  logic [9:0]  ch2_smp_i0,
  input  logic [9:0]  ch2_smp_q0,
  input  logic [9:0]  ch2_smp_i1,
  input  logic [9:0]  ch2_smp_q1,

  input  logic        ch3_smp_valid,
  input  logic [9:0]  ch3_smp_i0,
  input  logic [9:0]  ch3_smp_q0,
  input  logic [9:0]  ch3_smp_i1,
  input  logic [9:0]  ch3_smp_q1,

  output logic        ch0_sym_valid,
  output logic [11:0] ch0_sym_i,
  output logic [11:0] ch0_sym_q,

  output logic        ch1_sym_valid,
  output logic [11:0] ch1_sym_i,
  output logic [11:0] ch1_sym_q,

  output logic        ch2_sym_valid,
  output logic [11:0] ch2_sym_i,
  output logic [11:0] ch2_sym_q,

  output logic        ch3_sym_valid,
  output logic [11:0] ch3_sym_i,
  output logic [11:0] ch3_sym_q,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // must match the partition's default, which is never overridden here
  localparam int N_TAPS = creq_sizes::N_TAPS;

  logic                core_rst_n;
  logic                bus_rst_n;
  logic [3:0]          chan_rst_n;

  logic                bus_req;
  logic                bus_write;
  logic [15:2]         bus_addr;
  logic [31:0]         bus_wdata;
  logic                bus_reset_req;
  logic                bus_reset_ack;
  logic                core_ack;
  logic                core_err;
  logic [31:0]         core_rdata;
  logic                core_reset_req;
  logic                core_reset_ack;
  logic                core_ready;
  logic                core_irq;

  logic                reg_top_sel;
  logic                reg_engine_sel;
  logic                reg_write;
  logic [11:2]         reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         top_rdata;
  logic                top_err;
  logic [31:0]         engine_reg_rdata;
  logic                engine_reg_err;

  logic [3:0]          bridge_req;
  logic                bridge_write;
  logic [9:0]          bridge_addr;
  logic [31:0]         bridge_wdata;
  logic [3:0]          bridge_ack;

  logic [3:0]          engine_own;
  logic [3:0]          engine_req;
  logic [3:0]          engine_write;
  logic [3:0][9:0]     engine_addr;
  logic [3:0][31:0]    engine_wdata;
  logic [3:0]          engine_ack;
  logic [3:0]          chan_ready;
  logic [3:0]          lock_event;
  logic [3:0]          reacquire_event;
  logic [3:0]          rollback_event;
  logic                start_fail;
  logic [1:0]          start_fail_chan;

  logic [3:0]          cfg_req;
  logic [3:0]          cfg_write;
  logic [3:0][9:0]     cfg_addr;
  logic [3:0][31:0]    cfg_wdata;
  logic [3:0]          cfg_ack;
  logic [3:0]          cfg_err;
  logic [3:0][31:0]    cfg_rdata;

  logic [3:0]          lck_valid;
  logic [3:0][15:0]    lck_mean;
  logic [3:0]          lck_sat;
  logic [3:0]          lck_ack;
  logic [3:0][31:0]    lck_centre;
  logic [3:0][1:0]     lck_boost;
  logic [3:0][15:0]    lck_ul;
  logic [3:0][15:0]    lck_ll;

  // resets
  reset_sync u_reset_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .synced_rst_n (core_rst_n)
  );

  reset_sync u_reset_bus (
    .clk          (hclk),
    .rst_n        (hresetn),
    .scan_mode    (scan_mode),
    .synced_rst_n (bus_rst_n)
  );

  // one flop a partition, all loaded on the same edge
  always_ff @(posedge clk) begin
    chan_rst_n <= {4{core_rst_n}};
  end

  // bus side
  ahb_slave u_slave (
    .hclk           (hclk),
    .rst_n          (bus_rst_n),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_reset_req  (bus_reset_req),
    .bus_reset_ack  (bus_reset_ack),
    .core_ack       (core_ack),
    .core_err       (core_err),
    .core_rdata     (core_rdata),
    .core_reset_req (core_reset_req),
    .core_reset_ack (core_reset_ack),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .core_irq       (core_irq)
  );

  // core side
  bridge_core u_bridge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_reset_req  (bus_reset_req),
    .bus_reset_ack  (bus_reset_ack),
    .core_ack       (core_ack),
    .core_err       (core_err),
    .core_rdata     (core_rdata),
    .core_reset_req (core_reset_req),
    .core_reset_ack (core_reset_ack),
    .reg_top_sel    (reg_top_sel),
    .reg_engine_sel (reg_engine_sel),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .top_rdata      (top_rdata),
    .top_err        (top_err),
    .engine_rdata   (engine_reg_rdata),
    .engine_err     (engine_reg_err),
    .chan_req       (bridge_req),
    .chan_write     (bridge_write),
    .chan_addr      (bridge_addr),
    .chan_wdata     (bridge_wdata),
    .chan_ack       (bridge_ack),
    .chan_err       (cfg_err),
    .chan_rdata     (cfg_rdata)
  );

  top_regs #(
    .N_TAPS (N_TAPS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sel             (reg_top_sel),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rdata           (top_rdata),
    .err             (top_err),
    .chan_ready      (chan_ready),
    .lock_event      (lock_event),
    .reacquire_event (reacquire_event),
    .rollback_event  (rollback_event),
    .start_fail      (start_fail),
    .start_fail_chan (start_fail_chan),
    .core_ready      (core_ready),
    .irq_level       (core_irq)
  );

  lock_engine #(
    .N_TAPS (N_TAPS)
  ) u_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sel             (reg_engine_sel),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rdata           (engine_reg_rdata),
    .err             (engine_reg_err),
    .lck_valid       (lck_valid),
    .lck_mean        (lck_mean),
    .lck_sat         (lck_sat),
    .lck_ack         (lck_ack),
    .lck_centre      (lck_centre),
    .lck_boost       (lck_boost),
    .lck_ul          (lck_ul),
    .lck_ll          (lck_ll),
    .engine_own      (engine_own),
    .engine_req      (engine_req),
    .engine_write    (engine_write),
    .engine_addr     (engine_addr),
    .engine_wdata    (engine_wdata),
    .engine_ack      (engine_ack),
    .engine_rdata    (cfg_rdata),
    .lock_event      (lock_event),
    .reacquire_event (reacquire_event),
    .rollback_event  (rollback_event),
    .start_fail      (start_fail),
    .start_fail_chan (start_fail_chan)
  );

  cfg_arbiter u_arbiter0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chan_rst_n   (chan_rst_n[0]),
    .scan_en      (scan_en),
    .engine_own   (engine_own[0]),
    .engine_req   (engine_req[0]),
    .engine_write (engine_write[0]),
    .engine_addr  (engine_addr[0]),
    .engine_wdata (engine_wdata[0]),
    .engine_ack   (engine_ack[0]),
    .bridge_req   (bridge_req[0]),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .ready        (chan_ready[0])
  );

  cfg_arbiter u_arbiter1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chan_rst_n   (chan_rst_n[1]),
    .scan_en      (scan_en),
    .engine_own   (engine_own[1]),
    .engine_req   (engine_req[1]),
    .engine_write (engine_write[1]),
    .engine_addr  (engine_addr[1]),
    .engine_wdata (engine_wdata[1]),
    .engine_ack   (engine_ack[1]),
    .bridge_req   (bridge_req[1]),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .ready        (chan_ready[1])
  );

  cfg_arbiter u_arbiter2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chan_rst_n   (chan_rst_n[2]),
    .scan_en      (scan_en),
    .engine_own   (engine_own[2]),
    .engine_req   (engine_req[2]),
    .engine_write (engine_write[2]),
    .engine_addr  (engine_addr[2]),
    .engine_wdata (engine_wdata[2]),
    .engine_ack   (engine_ack[2]),
    .bridge_req   (bridge_req[2]),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .ready        (chan_ready[2])
  );

  cfg_arbiter u_arbiter3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chan_rst_n   (chan_rst_n[3]),
    .scan_en      (scan_en),
    .engine_own   (engine_own[3]),
    .engine_req   (engine_req[3]),
    .engine_write (engine_write[3]),
    .engine_addr  (engine_addr[3]),
    .engine_wdata (engine_wdata[3]),
    .engine_ack   (engine_ack[3]),
    .bridge_req   (bridge_req[3]),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .ready        (chan_ready[3])
  );

  // partitions, sample and symbol ports wired straight through
  creq_chan u_chan0 (
    .clk        (clk),
    .rst_n      (chan_rst_n[0]),
    .smp_valid  (ch0_smp_valid),
    .smp_i0     (ch0_smp_i0),
    .smp_q0     (ch0_smp_q0),
    .smp_i1     (ch0_smp_i1),
    .smp_q1     (ch0_smp_q1),
    .sym_valid  (ch0_sym_valid),
    .sym_i      (ch0_sym_i),
    .sym_q      (ch0_sym_q),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_err    (cfg_err[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .lck_valid  (lck_valid[0]),
    .lck_mean   (lck_mean[0]),
    .lck_sat    (lck_sat[0]),
    .lck_ack    (lck_ack[0]),
    .lck_centre (lck_centre[0]),
    .lck_boost  (lck_boost[0]),
    .lck_ul     (lck_ul[0]),
    .lck_ll     (lck_ll[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  creq_chan u_chan1 (
    .clk        (clk),
    .rst_n      (chan_rst_n[1]),
    .smp_valid  (ch1_smp_valid),
    .smp_i0     (ch1_smp_i0),
    .smp_q0     (ch1_smp_q0),
    .smp_i1     (ch1_smp_i1),
    .smp_q1     (ch1_smp_q1),
    .sym_valid  (ch1_sym_valid),
    .sym_i      (ch1_sym_i),
    .sym_q      (ch1_sym_q),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_err    (cfg_err[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .lck_valid  (lck_valid[1]),
    .lck_mean   (lck_mean[1]),
    .lck_sat    (lck_sat[1]),
    .lck_ack    (lck_ack[1]),
    .lck_centre (lck_centre[1]),
    .lck_boost  (lck_boost[1]),
    .lck_ul     (lck_ul[1]),
    .lck_ll     (lck_ll[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  creq_chan u_chan2 (
    .clk        (clk),
    .rst_n      (chan_rst_n[2]),
    .smp_valid  (ch2_smp_valid),
    .smp_i0     (ch2_smp_i0),
    .smp_q0     (ch2_smp_q0),
    .smp_i1     (ch2_smp_i1),
    .smp_q1     (ch2_smp_q1),
    .sym_valid  (ch2_sym_valid),
    .sym_i      (ch2_sym_i),
    .sym_q      (ch2_sym_q),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_err    (cfg_err[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .lck_valid  (lck_valid[2]),
    .lck_mean   (lck_mean[2]),
    .lck_sat    (lck_sat[2]),
    .lck_ack    (lck_ack[2]),
    .lck_centre (lck_centre[2]),
    .lck_boost  (lck_boost[2]),
    .lck_ul     (lck_ul[2]),
    .lck_ll     (lck_ll[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  creq_chan u_chan3 (
    .clk        (clk),
    .rst_n      (chan_rst_n[3]),
    .smp_valid  (ch3_smp_valid),
    .smp_i0     (ch3_smp_i0),
    .smp_q0     (ch3_smp_q0),
    .smp_i1     (ch3_smp_i1),
    .smp_q1     (ch3_smp_q1),
    .sym_valid  (ch3_sym_valid),
    .sym_i      (ch3_sym_i),
    .sym_q      (ch3_sym_q),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_err    (cfg_err[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .lck_valid  (lck_valid[3]),
    .lck_mean   (lck_mean[3]),
    .lck_sat    (lck_sat[3]),
    .lck_ack    (lck_ack[3]),
    .lck_centre (lck_centre[3]),
    .lck_boost  (lck_boost[3]),
    .lck_ul     (lck_ul[3]),
    .lck_ll     (lck_ll[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // the top's own chains are stitched in layout
  assign scan_out[17:16] = 2'b00;

endmodule
