module bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [15:2] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_reset_req,
  input  logic        bus_reset_ack,
  output logic        core_ack,
  output logic        core_err,
  output logic [31:0] core_rdata,
  output logic        core_reset_req,
  output logic        core_reset_ack,

  output logic        reg_top_sel,
  output logic        reg_engine_sel,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] top_rdata,
  input  logic        top_err,
  input  logic [31:0] engine_rdata,
  input  logic        engine_err,

  output logic [3:0]  chan_req,
  output logic        chan_write,
  output logic [9:0]  chan_addr,
  output logic [31:0] chan_wdata,
  input  logic [3:0]  chan_ack,
  input  logic [3:0]  chan_err,
  input  logic [3:0][31:0] chan_rdata
);

  typedef enum logic [2:0] {
    HOLD,
    IDLE,
    DECODE,
    WAIT_CHAN,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        reset_req_sync;
  logic        reset_ack_sync;
  logic        hold_core;
  logic        hold_bus;
  logic        quiet;
  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;
  logic [3:0]  region;
  logic        to_top;
  logic        to_engine;
  logic        to_broadcast;
  logic        to_channel;
  logic        sine_offset;
  logic [3:0]  chan_select;
  logic [3:0]  chan_left;
  logic        any_err;
  logic        local_err;
  logic [31:0] local_rdata;
  logic        take_request;
  logic        request_clk;
  logic        response_clk;

  // synchronizers from hclk
  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_req),
    .q     (req_sync)
  );

  sync_2ff u_sync_reset_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_reset_req),
    .q     (reset_req_sync)
  );

  sync_2ff u_sync_reset_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_reset_ack),
    .q     (reset_ack_sync)
  );

  // reset handshakes
  // core_reset_req leaves reset high, so every core reset is carried to the bus side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_req <= 1'b1;
    end else if (reset_ack_sync) begin
      core_reset_req <= 1'b0;
    end
  end

  assign hold_core = core_reset_req || reset_ack_sync;
  assign quiet = (state == HOLD) || (state == IDLE);

  // a bus reset is acknowledged only between accesses, so a write already taken completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= reset_req_sync && (core_reset_ack || quiet);
    end
  end

  assign hold_bus = reset_req_sync || core_reset_ack;

  // address decode
  assign region = addr[15:12];
  assign to_top = (region == 4'h0);
  assign to_engine = (region == 4'h1);
  assign to_broadcast = (region == 4'h2);
  assign to_channel = (region[3:2] == 2'b01);
  assign sine_offset = (addr[11:10] == 2'b01);

  always_comb begin
    chan_select = 4'b0000;
    if (to_channel) begin
      chan_select[addr[13:12]] = 1'b1;
    end
    if (to_broadcast && write && sine_offset) begin
      chan_select = 4'b1111;
    end
  end

  assign reg_top_sel = (state == DECODE) && to_top;
  assign reg_engine_sel = (state == DECODE) && to_engine;
  assign reg_write = write;
  assign reg_addr = addr[11:2];
  assign reg_wdata = wdata;

  always_comb begin
    local_err = 1'b1;
    local_rdata = 32'd0;
    if (to_top) begin
      local_err = top_err;
      local_rdata = top_rdata;
    end else if (to_engine) begin
      local_err = engine_err;
      local_rdata = engine_rdata;
    end
  end

  // channel responses
  assign chan_left = chan_req & ~chan_ack;
  assign any_err = |(chan_ack & chan_err);

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HOLD;
    end else begin
      case (state)
        HOLD: begin
          if (!hold_core && !hold_bus) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (hold_core || hold_bus) begin
            state <= HOLD;
          end else if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (chan_select != 4'b0000) begin
            state <= WAIT_CHAN;
          end else begin
            state <= ACK;
          end
        end
        WAIT_CHAN: begin
          if (chan_left == 4'b0000) begin
            state <= ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request words held by the bus side, taken once the request is seen
  assign take_request = (state == IDLE) && !hold_core && !hold_bus && req_sync;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (take_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr <= bus_addr;
    write <= bus_write;
    wdata <= bus_wdata;
  end

  // channel requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_req <= 4'b0000;
    end else if (state == DECODE) begin
      chan_req <= chan_select;
    end else begin
      chan_req <= chan_left;
    end
  end

  assign chan_write = write;
  assign chan_addr = addr[11:2];
  assign chan_wdata = wdata;

  // response words, held while core_ack is high and kept through a core reset
  // the gate opens on the state alone, which keeps the late channel
  // acknowledge off its enable
  clock_gate u_gate_response (
    .clk         (clk),
    .enable      ((state == DECODE) || (state == WAIT_CHAN)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // a channel read selects by the address held here, so the late acknowledge only enables
  always_ff @(posedge response_clk) begin
    if (state == DECODE) begin
      core_err <= local_err && (chan_select == 4'b0000);
      core_rdata <= write ? 32'd0 : local_rdata;
    end else begin
      core_err <= core_err || any_err;
      if (!write && chan_ack[addr[13:12]]) begin
        core_rdata <= chan_rdata[addr[13:12]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= (state == ACK) && req_sync;
    end
  end

endmodule
