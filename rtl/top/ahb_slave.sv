module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        bus_req,
  output logic        bus_write,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_reset_req,
  output logic        bus_reset_ack,
  input  logic        core_ack,
  input  logic        core_err,
  input  logic [31:0] core_rdata,
  input  logic        core_reset_req,
  input  logic        core_reset_ack,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        core_irq
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        reset_req_sync;
  logic        reset_ack_sync;
  logic        ready_sync;
  logic        core_up_sync;
  logic        hold_bus;
  logic        hold_core;
  logic        accept;
  logic        launch;
  logic        word_access;
  logic [15:2] phase_addr;
  logic        phase_write;
  logic        resp_err;

  // synchronizers from clk
  sync_2ff u_sync_ack (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  sync_2ff u_sync_reset_req (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_reset_req),
    .q     (reset_req_sync)
  );

  sync_2ff u_sync_reset_ack (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_reset_ack),
    .q     (reset_ack_sync)
  );

  // the core's own reset, so that an access is refused as soon as it starts
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up_sync)
  );

  sync_2ff u_sync_ready (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_2ff u_sync_irq (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_irq),
    .q     (irq)
  );

  // reset handshakes
  // bus_reset_req leaves reset high, so every bus reset is carried to the core side
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      bus_reset_req <= 1'b1;
    end else if (reset_ack_sync) begin
      bus_reset_req <= 1'b0;
    end
  end

  assign hold_bus = bus_reset_req || reset_ack_sync;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      bus_reset_ack <= 1'b0;
    end else begin
      bus_reset_ack <= reset_req_sync;
    end
  end

  assign hold_core = reset_req_sync || bus_reset_ack || !core_up_sync;

  // address phase
  assign accept = hreadyout && hsel && hready && htrans[1];
  assign word_access = (hsize == 3'd2) && (haddr[1:0] == 2'b00);

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_addr <= haddr[15:2];
      phase_write <= hwrite;
    end
  end

  assign launch = rst_n && (state == LAUNCH) && !hold_bus && !ack_sync && !hold_core && ready_sync;

  // transfer sequence
  // the synchronized reset ends two edges after hresetn rises, so an address phase in that
  // window is taken and waits until it ends. AHB releases hresetn synchronously to hclk and
  // masters drive IDLE while it is low, so hresetn is read here as a timed input of the
  // hclk domain: a wait that hresetn cuts again is dropped on the next edge
  always_ff @(posedge hclk) begin
    case (state)
      LAUNCH: begin
        if (!rst_n && !hresetn) begin
          state <= IDLE;
        end else if (!rst_n) begin
          state <= LAUNCH;
        end else if (hold_bus || ack_sync) begin
          state <= LAUNCH;
        end else if (hold_core || !ready_sync) begin
          state <= ERROR_FIRST;
        end else begin
          state <= WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (!rst_n) begin
          state <= IDLE;
        end else if (hold_core) begin
          state <= ERROR_FIRST;
        end else if (ack_sync) begin
          state <= RESPOND;
        end
      end
      ERROR_FIRST: begin
        if (!rst_n && !hresetn) begin
          state <= IDLE;
        end else begin
          state <= ERROR_SECOND;
        end
      end
      RESPOND: begin
        if (resp_err) begin
          state <= ERROR_SECOND;
        end else if (accept) begin
          state <= word_access ? LAUNCH : ERROR_FIRST;
        end else begin
          state <= IDLE;
        end
      end
      default: begin
        if (accept) begin
          state <= word_access ? LAUNCH : ERROR_FIRST;
        end else begin
          state <= IDLE;
        end
      end
    endcase
  end

  always_comb begin
    case (state)
      IDLE: begin
        hreadyout = 1'b1;
        hresp = 1'b0;
      end
      RESPOND: begin
        hreadyout = !resp_err;
        hresp = resp_err;
      end
      ERROR_FIRST: begin
        hreadyout = 1'b0;
        hresp = 1'b1;
      end
      ERROR_SECOND: begin
        hreadyout = 1'b1;
        hresp = 1'b1;
      end
      default: begin
        hreadyout = 1'b0;
        hresp = 1'b0;
      end
    endcase
  end

  // request to the core side
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      bus_req <= 1'b0;
    end else if (launch) begin
      bus_req <= 1'b1;
    end else if (ack_sync || hold_core) begin
      bus_req <= 1'b0;
    end
  end

  // held while bus_req is high and kept through a bus reset
  always_ff @(posedge hclk) begin
    if (launch) begin
      bus_addr <= phase_addr;
      bus_write <= phase_write;
      bus_wdata <= hwdata;
    end
  end

  // response, taken once the acknowledge is seen
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      resp_err <= 1'b0;
      hrdata <= 32'd0;
    end else if ((state == WAIT_ACK) && ack_sync) begin
      resp_err <= core_err;
      hrdata <= core_rdata;
    end
  end

endmodule
