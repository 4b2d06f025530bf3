module chan_regs #(
  parameter int N_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  input  logic        ready,
  input  logic        drained,
  input  logic        in_flight,
  input  logic        overrun,
  input  logic [31:0] lf,
  input  logic [31:0] phase,
  input  logic [45:0] tap_read_data,
  input  logic [31:0] table_read_data,
  output logic        enable,
  output logic        adapt,
  output logic        loop_on,
  output logic [2:0]  order,
  output logic [3:0]  nmc,
  output logic [4:0]  mu,
  output logic [2:0]  main_tap,
  output logic [3:0]  pole,
  output logic [4:0]  gain,
  output logic        run,
  output logic        state_write,
  output logic        adjust_write,
  output logic [31:0] write_data,
  output logic        tap_access,
  output logic        tap_write,
  output logic [2:0]  tap_index,
  output logic        tap_half,
  output logic        table_access,
  output logic        table_write,
  output logic [7:0]  table_address
);

  typedef enum logic [2:0] {
    IDLE,
    TAP,
    TABLE,
    FETCH,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        write;
  logic [9:0]  address;
  logic        overrun_flag;
  logic        select_ctrl;
  logic        select_status;
  logic        select_mu;
  logic        select_loop;
  logic        select_lf_state;
  logic        select_lf_adjust;
  logic        select_phase;
  logic        select_tap;
  logic        select_table;
  logic        refused;
  logic        accept;
  logic        ctrl_write;
  logic        acknowledge;
  logic [22:0] tap_field;
  logic [31:0] register_data;
  logic [31:0] read_data;

  // request registered at the edge
  always_ff @(posedge clk)
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_req;

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // decode
  assign select_ctrl = address == 10'h000;
  assign select_status = address == 10'h001;
  assign select_mu = address == 10'h002;
  assign select_loop = address == 10'h003;
  assign select_lf_state = address == 10'h004;
  assign select_lf_adjust = address == 10'h005;
  assign select_phase = address == 10'h006;
  assign select_tap = address[9:4] == 6'h04;
  assign select_table = address[9:8] == 2'b01;

  assign refused = !(address < 10'h007 || select_tap || select_table)
                 || (write && (select_status || select_phase))
                 || (select_tap && adapt)
                 || (select_table && (enable || !drained));

  assign accept = state == IDLE && request && ready;
  assign ctrl_write = accept && !refused && write && select_ctrl;
  assign state_write = accept && !refused && write && select_lf_state;
  assign adjust_write = accept && !refused && write && select_lf_adjust;

  // access sequence
  always_ff @(posedge clk)
    if (!rst_n)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (accept) begin
            if (refused)
              state <= DONE;
            else if (select_tap)
              state <= TAP;
            else if (select_table)
              state <= TABLE;
            else if (ctrl_write && !write_data[1])
              state <= DRAIN;
            else
              state <= DONE;
          end
        TAP,
        TABLE:
          state <= write ? DONE : FETCH;
        FETCH:
          state <= DONE;
        DRAIN:
          if (!in_flight)
            state <= DONE;
        default:
          if (!request)
            state <= IDLE;
      endcase

  always_comb
    case (state)
      IDLE:
        acknowledge = accept && (refused || !(select_tap || select_table || (ctrl_write && !write_data[1])));
      TAP,
      TABLE:
        acknowledge = write;
      FETCH:
        acknowledge = 1'b1;
      DRAIN:
        acknowledge = !in_flight;
      default:
        acknowledge = 1'b0;
    endcase

  assign tap_access = state == TAP;
  assign tap_write = write;
  assign tap_index = address[3:1];
  assign tap_half = address[0];
  assign table_access = state == TABLE;
  assign table_write = write;
  assign table_address = address[7:0];

  // channel registers
  always_ff @(posedge clk)
    if (!rst_n) begin
      enable <= 1'b0;
      adapt <= 1'b0;
      loop_on <= 1'b0;
      order <= 3'd5;
      nmc <= 4'd9;
    end else if (ctrl_write) begin
      enable <= write_data[0];
      adapt <= write_data[1];
      loop_on <= write_data[2];
      order <= write_data[6:4];
      nmc <= write_data[11:8];
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      mu <= 5'd12;
      main_tap <= 3'd0;
    end else if (accept && !refused && write && select_mu) begin
      mu <= write_data[4:0];
      main_tap <= write_data[10:8];
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      pole <= 4'd4;
      gain <= 5'd8;
    end else if (accept && !refused && write && select_loop) begin
      pole <= write_data[3:0];
      gain <= write_data[12:8];
    end

  always_ff @(posedge clk)
    if (!rst_n)
      overrun_flag <= 1'b0;
    else if (overrun)
      overrun_flag <= 1'b1;
    else if (ctrl_write)
      overrun_flag <= 1'b0;

  assign run = enable && ready;

  // read data
  assign tap_field = ({1'b0, address[3:1]} < 4'(N_TAPS)) ? (address[0] ? tap_read_data[45:23] : tap_read_data[22:0]) : 23'd0;

  always_comb
    case (address[2:0])
      3'd0:
        register_data = {20'd0, nmc, 1'b0, order, 1'b0, loop_on, adapt, enable};
      3'd1:
        register_data = {28'd0, overrun_flag, !enable && drained, !adapt && !in_flight, ready};
      3'd2:
        register_data = {21'd0, main_tap, 3'd0, mu};
      3'd3:
        register_data = {19'd0, gain, 4'd0, pole};
      3'd4:
        register_data = lf;
      3'd6:
        register_data = phase;
      default:
        register_data = 32'd0;
    endcase

  always_comb
    if (select_tap)
      read_data = {{9{tap_field[22]}}, tap_field};
    else if (select_table)
      read_data = table_read_data;
    else
      read_data = register_data;

  always_ff @(posedge clk)
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= acknowledge;
      cfg_err <= acknowledge && state == IDLE && refused;
      cfg_rdata <= (acknowledge && !write && !(state == IDLE && refused)) ? read_data : 32'd0;
    end

endmodule
