module top_regs #(
  parameter int N_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sel,
  input  logic        write,
  input  logic [11:2] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        err,

  input  logic [3:0]  chan_ready,
  input  logic [3:0]  lock_event,
  input  logic [3:0]  reacquire_event,
  input  logic [3:0]  rollback_event,
  input  logic        start_fail,
  input  logic [1:0]  start_fail_chan,

  output logic        core_ready,
  output logic        irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4352_4551;
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, REVISION, 4'd4, 4'(N_TAPS)};

  logic [15:0] irq_status;
  logic [15:0] irq_enable;
  logic [15:0] irq_events;
  logic [15:0] irq_clear;
  logic [3:0]  start_fail_event;
  logic        status_write;
  logic        enable_write;
  logic        status_clk;
  logic        enable_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &chan_ready;
    end
  end

  // register read and write
  assign status_write = sel && write && (addr == 10'h003);
  assign enable_write = sel && write && (addr == 10'h004);

  always_comb begin
    rdata = 32'd0;
    err = 1'b0;
    case (addr)
      10'h000: begin
        rdata = ID_VALUE;
        err = write;
      end
      10'h001: begin
        rdata = CONFIG_VALUE;
        err = write;
      end
      10'h002: begin
        rdata = {24'd0, chan_ready, 3'd0, core_ready};
        err = write;
      end
      10'h003: begin
        rdata = {16'd0, irq_status};
      end
      10'h004: begin
        rdata = {16'd0, irq_enable};
      end
      default: begin
        err = 1'b1;
      end
    endcase
  end

  // interrupts
  // an event in the cycle of a clearing write stays set
  assign start_fail_event = start_fail ? (4'b0001 << start_fail_chan) : 4'b0000;
  assign irq_events = {start_fail_event, rollback_event, reacquire_event, lock_event};
  assign irq_clear = status_write ? wdata[15:0] : 16'd0;

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (!rst_n || status_write || (irq_events != 16'd0)),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      irq_status <= 16'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  clock_gate u_gate_enable (
    .clk         (clk),
    .enable      (!rst_n || enable_write),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      irq_enable <= 16'd0;
    end else begin
      irq_enable <= wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

endmodule
