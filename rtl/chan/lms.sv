module lms #(
  parameter int N_TAPS = 6
) (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               gradient_clk,
  input  logic               tap_clk,
  input  logic               rst_n,
  input  logic               adapt,
  input  logic [4:0]         mu,
  input  logic [2:0]         main_tap,
  input  logic               pair_valid,
  input  logic [5:0]         pair_address,
  input  logic [39:0]        pair,
  input  logic               symbol_valid,
  input  logic signed [12:0] error_i,
  input  logic signed [12:0] error_q,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic               tap_access,
  input  logic               tap_write,
  input  logic [2:0]         tap_index,
  input  logic               tap_half,
  input  logic [22:0]        tap_write_data,
  output logic [45:0]        tap_read_data,
  output logic               load_i,
  output logic               load_q,
  output logic [2:0]         load_index,
  output logic signed [13:0] load_value_i,
  output logic signed [13:0] load_value_q,
  output logic               walking,
  output logic               in_flight
);

  localparam logic [45:0] UNIT_TAP = 46'd1 << 20;

  logic [5:0]         walk_count;
  logic [2:0]         tap_next;
  logic [11:7]        gradient_valid;
  logic [2:0]         tap_7;
  logic [2:0]         tap_8;
  logic [2:0]         tap_9;
  logic [2:0]         tap_10;
  logic [2:0]         tap_11;
  logic [5:0]         address_1;
  logic [5:0]         address_2;
  logic [5:0]         address_3;
  logic [5:0]         address_4;
  logic [5:0]         address_5;
  logic [5:0]         address_6;
  logic [5:0]         address_7;
  logic signed [15:0] cosine_5;
  logic signed [15:0] cosine_6;
  logic signed [15:0] cosine_7;
  logic signed [15:0] sine_5;
  logic signed [15:0] sine_6;
  logic signed [15:0] sine_7;
  logic signed [20:0] high_i_cos;
  logic signed [20:0] high_q_sin;
  logic signed [20:0] high_i_sin;
  logic signed [20:0] high_q_cos;
  logic signed [21:0] low_i_cos;
  logic signed [21:0] low_q_sin;
  logic signed [21:0] low_i_sin;
  logic signed [21:0] low_q_cos;
  logic signed [29:0] back_i;
  logic signed [29:0] back_q;
  logic signed [15:0] rounded_back_i;
  logic signed [15:0] rounded_back_q;
  logic signed [12:0] frame_error_i;
  logic signed [12:0] frame_error_q;
  logic [63:0]        history_data;
  logic signed [9:0]  x_i;
  logic signed [9:0]  x_q;
  logic signed [18:0] high_i;
  logic signed [18:0] high_q;
  logic signed [19:0] low_i;
  logic signed [19:0] low_q;
  logic signed [23:0] gradient_i;
  logic signed [23:0] gradient_q;
  logic [4:0]         shift;
  logic signed [23:0] step_i;
  logic signed [23:0] step_q;
  logic signed [24:0] updated_i;
  logic signed [24:0] updated_q;
  logic [22:0]        tap_new_i;
  logic [22:0]        tap_new_q;
  logic               read_enable;
  logic [4:0]         read_address;
  logic               write_enable;
  logic [4:0]         write_address;
  logic [45:0]        write_data;
  logic [45:0]        write_mask;
  logic signed [14:0] refresh_i;
  logic signed [14:0] refresh_q;

  // walk after reset
  always_ff @(posedge clk)
    if (!rst_n) begin
      walking <= 1'b1;
      walk_count <= '0;
    end else if (walking) begin
      walk_count <= walk_count + 6'd1;
      if (walk_count == 6'd63)
        walking <= 1'b0;
    end

  // sample history
  mem_history u_history (
    .clk           (datapath_clk),
    .read_enable   (gradient_valid[7]),
    .read_address  (address_7 - 6'(tap_7[2:1])),
    .read_data     (history_data),
    .write_enable  (walking | pair_valid),
    .write_address (walking ? walk_count : pair_address),
    .write_data    (walking ? 64'd0 : {24'd0, pair}),
    .write_mask    ({64{1'b1}})
  );

  // history address and operands of each symbol
  always_ff @(posedge datapath_clk) begin
    address_1 <= pair_address;
    address_2 <= address_1;
    address_3 <= address_2;
    address_4 <= address_3;
    address_5 <= address_4;
    address_6 <= address_5;
    address_7 <= address_6;
    cosine_5 <= cosine;
    cosine_6 <= cosine_5;
    cosine_7 <= cosine_6;
    sine_5 <= sine;
    sine_6 <= sine_5;
    sine_7 <= sine_6;
  end

  // round robin and valids
  always_ff @(posedge clk)
    if (!rst_n || !adapt)
      tap_next <= '0;
    else if (symbol_valid)
      tap_next <= (tap_next == 3'(N_TAPS - 1)) ? 3'd0 : tap_next + 3'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      gradient_valid <= '0;
    else begin
      gradient_valid[7] <= symbol_valid & adapt;
      gradient_valid[8] <= gradient_valid[7] & adapt;
      gradient_valid[9] <= gradient_valid[8] & adapt;
      gradient_valid[10] <= gradient_valid[9] & adapt;
      gradient_valid[11] <= gradient_valid[10];
    end

  assign in_flight = gradient_valid[10] | gradient_valid[11];

  always_ff @(posedge gradient_clk) begin
    tap_7 <= tap_next;
    tap_8 <= tap_7;
    tap_9 <= tap_8;
    tap_10 <= tap_9;
    tap_11 <= tap_10;
  end

  // error back into the equalizer's frame, by operand halves
  always_ff @(posedge gradient_clk) begin
    high_i_cos <= error_i * $signed(cosine_7[15:8]);
    high_q_sin <= error_q * $signed(sine_7[15:8]);
    high_i_sin <= error_i * $signed(sine_7[15:8]);
    high_q_cos <= error_q * $signed(cosine_7[15:8]);
    low_i_cos <= error_i * $signed({1'b0, cosine_7[7:0]});
    low_q_sin <= error_q * $signed({1'b0, sine_7[7:0]});
    low_i_sin <= error_i * $signed({1'b0, sine_7[7:0]});
    low_q_cos <= error_q * $signed({1'b0, cosine_7[7:0]});
  end

  assign back_i = (30'(high_i_cos) <<< 8) + 30'(low_i_cos) - (30'(high_q_sin) <<< 8) - 30'(low_q_sin);
  assign back_q = (30'(high_i_sin) <<< 8) + 30'(low_i_sin) + (30'(high_q_cos) <<< 8) + 30'(low_q_cos);
  assign rounded_back_i = 16'((back_i + 30'sd8192) >>> 14);
  assign rounded_back_q = 16'((back_q + 30'sd8192) >>> 14);

  always_ff @(posedge gradient_clk) begin
    if (rounded_back_i > 16'sd4095)
      frame_error_i <= 13'sd4095;
    else if (rounded_back_i < -16'sd4096)
      frame_error_i <= -13'sd4096;
    else
      frame_error_i <= rounded_back_i[12:0];
    if (rounded_back_q > 16'sd4095)
      frame_error_q <= 13'sd4095;
    else if (rounded_back_q < -16'sd4096)
      frame_error_q <= -13'sd4096;
    else
      frame_error_q <= rounded_back_q[12:0];
  end

  // sample of the tap: 1 for even k, 0 for odd k
  always_ff @(posedge gradient_clk) begin
    x_i <= tap_8[0] ? history_data[9:0] : history_data[29:20];
    x_q <= tap_8[0] ? history_data[19:10] : history_data[39:30];
  end

  // product with conj(x), by sample halves
  always_ff @(posedge gradient_clk) begin
    high_i <= frame_error_i * $signed(x_i[9:5]) + frame_error_q * $signed(x_q[9:5]);
    high_q <= frame_error_q * $signed(x_i[9:5]) - frame_error_i * $signed(x_q[9:5]);
    low_i <= frame_error_i * $signed({1'b0, x_i[4:0]}) + frame_error_q * $signed({1'b0, x_q[4:0]});
    low_q <= frame_error_q * $signed({1'b0, x_i[4:0]}) - frame_error_i * $signed({1'b0, x_q[4:0]});
  end

  assign gradient_i = (24'(high_i) <<< 5) + 24'(low_i);
  assign gradient_q = (24'(high_q) <<< 5) + 24'(low_q);

  // tap update, (2 P) >>> mu taken as P >>> (mu - 1)
  assign shift = (mu == 5'd0) ? 5'd0 : mu - 5'd1;
  assign step_i = gradient_i >>> shift;
  assign step_q = gradient_q >>> shift;
  assign updated_i = 25'($signed(tap_read_data[22:0])) - 25'(step_i);
  assign updated_q = 25'($signed(tap_read_data[45:23])) - 25'(step_q);

  always_ff @(posedge gradient_clk) begin
    if (updated_i > 25'sd4194303)
      tap_new_i <= 23'h3fffff;
    else if (updated_i < -25'sd4194304)
      tap_new_i <= 23'h400000;
    else
      tap_new_i <= updated_i[22:0];
    if (updated_q > 25'sd4194303)
      tap_new_q <= 23'h3fffff;
    else if (updated_q < -25'sd4194304)
      tap_new_q <= 23'h400000;
    else
      tap_new_q <= updated_q[22:0];
  end

  // tap file ports
  assign read_enable = (tap_access & ~tap_write) | (gradient_valid[9] & adapt);
  assign read_address = tap_access ? 5'(tap_index) : 5'(tap_9);

  always_comb
    if (walking) begin
      write_enable = ~walk_count[5];
      write_address = walk_count[4:0];
      write_data = (walk_count == 6'd0) ? UNIT_TAP : 46'd0;
      write_mask = {46{1'b1}};
    end else if (tap_access) begin
      write_enable = tap_write && ({1'b0, tap_index} < 4'(N_TAPS));
      write_address = 5'(tap_index);
      write_data = {tap_write_data, tap_write_data};
      write_mask = tap_half ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}};
    end else begin
      // the main tap stays real: the LMS writes only its I half, so that the taps hold no
      // common phase of their own and the NCO carries all of it
      write_enable = gradient_valid[11];
      write_address = 5'(tap_11);
      write_data = {tap_new_q, tap_new_i};
      write_mask = (tap_11 == main_tap) ? {23'd0, {23{1'b1}}} : {46{1'b1}};
    end

  mem_taps u_taps (
    .clk           (tap_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (tap_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // working copies
  assign refresh_i = 15'((24'($signed(write_data[22:0])) + 24'sd256) >>> 9);
  assign refresh_q = 15'((24'($signed(write_data[45:23])) + 24'sd256) >>> 9);
  assign load_index = write_address[2:0];
  assign load_i = write_enable && write_mask[0] && (write_address < 5'(N_TAPS));
  assign load_q = write_enable && write_mask[23] && (write_address < 5'(N_TAPS));
  assign load_value_i = (refresh_i > 15'sd8191) ? 14'sd8191 : (refresh_i < -15'sd8192) ? -14'sd8192 : refresh_i[13:0];
  assign load_value_q = (refresh_q > 15'sd8191) ? 14'sd8191 : (refresh_q < -15'sd8192) ? -14'sd8192 : refresh_q[13:0];

endmodule
