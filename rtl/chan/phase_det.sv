module phase_det (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               engaged,
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  input  logic [1:0]         point,
  input  logic [2:0]         level,
  output logic signed [15:0] ep
);

  localparam logic [1:0] INNER = 2'd0;
  localparam logic [1:0] CORNER = 2'd1;
  localparam logic [1:0] FAMILY_2 = 2'd3;
  localparam logic [14:0] POWER_START = 15'd1364;

  logic signed [23:0] power_i;
  logic signed [23:0] power_q;
  logic signed [24:0] square_i;
  logic signed [24:0] square_q;
  logic [14:0]        magnitude_next;
  logic signed [18:0] s_i;
  logic signed [18:0] s_q;
  logic [14:0]        magnitude;
  logic               valid_1;
  logic signed [37:0] fourth_i;
  logic signed [37:0] fourth_q;
  logic signed [23:0] t_i;
  logic signed [23:0] t_q;
  logic [26:0]        power_sum;
  logic [14:0]        power;
  logic [7:0]         upper_ratio;
  logic [7:0]         lower_ratio;
  logic [15:0]        upper;
  logic [15:0]        lower;
  logic signed [16:0] corner_r;
  logic signed [16:0] corner_acquire;
  logic signed [16:0] family_r;
  logic signed [16:0] family_i;
  logic [1:0]         corner_shift;
  logic               corner;
  logic               selected;
  logic signed [16:0] select_r;
  logic signed [16:0] select_i;
  logic [1:0]         shift_2;
  logic               selected_2;
  logic signed [32:0] high_i;
  logic signed [32:0] high_r;
  logic signed [32:0] low_i;
  logic signed [32:0] low_r;
  logic [1:0]         shift_3;
  logic               selected_3;
  logic signed [41:0] sum;
  logic signed [21:0] rounded;
  logic signed [27:0] scaled;

  // squares, scale 2^-14, and |z|^2
  assign power_i = z_i * z_i;
  assign power_q = z_q * z_q;
  assign square_i = 25'(power_i) - 25'(power_q);
  assign square_q = 25'(z_i * z_q) <<< 1;

  // the low nine bits of |z|^2 are below the thresholds' resolution and are not kept
  assign magnitude_next = 15'((24'(power_i) + 24'(power_q)) >> 9);

  always_ff @(posedge clk) begin
    s_i <= 19'((square_i + 25'sd32) >>> 6);
    s_q <= 19'((square_q + 25'sd32) >>> 6);
    magnitude <= magnitude_next;
    valid_1 <= valid;
  end

  // fourth power, scale 2^-16
  assign fourth_i = s_i * s_i - s_q * s_q;
  assign fourth_q = 38'(s_i * s_q) <<< 1;

  always_ff @(posedge clk) begin
    t_i <= 24'((fourth_i + 38'sd2048) >>> 12);
    t_q <= 24'((fourth_q + 38'sd2048) >>> 12);
  end

  // symbol power, |z|^2 / 512 averaged over about 4096 symbols
  always_ff @(posedge clk)
    if (!rst_n)
      power_sum <= {POWER_START, 12'd0};
    else if (valid_1)
      power_sum <= power_sum + 27'(magnitude) - 27'(power_sum[26:12]);

  assign power = power_sum[26:12];

  // ring thresholds as ratios to the mean power at scale 2^-6, constants at scale 2^-16
  // and the corner scale 4^(b-2) as a shift of 2 corner_shift
  always_comb begin
    case (level)
      3'd1: begin
        upper_ratio = 8'd0;
        lower_ratio = 8'd0;
        corner_r = -17'sd65536;
        corner_acquire = -17'sd65536;
        family_r = -17'sd65536;
        family_i = 17'sd0;
        corner_shift = 2'd0;
      end
      3'd2: begin
        upper_ratio = 8'd90;
        lower_ratio = 8'd38;
        corner_r = -17'sd12945;
        corner_acquire = -17'sd38835;
        family_r = 17'sd11744;
        family_i = -17'sd40265;
        corner_shift = 2'd0;
      end
      3'd3: begin
        upper_ratio = 8'd131;
        lower_ratio = 8'd101;
        corner_r = -17'sd6988;
        corner_acquire = -17'sd6988;
        family_r = -17'sd9677;
        family_i = -17'sd7520;
        corner_shift = 2'd1;
      end
      3'd4: begin
        upper_ratio = 8'd159;
        lower_ratio = 8'd139;
        corner_r = -17'sd5302;
        corner_acquire = -17'sd5302;
        family_r = -17'sd6637;
        family_i = -17'sd1946;
        corner_shift = 2'd2;
      end
      default: begin
        upper_ratio = 8'd175;
        lower_ratio = 8'd164;
        corner_r = -17'sd4651;
        corner_acquire = -17'sd4651;
        family_r = -17'sd5244;
        family_i = -17'sd703;
        corner_shift = 2'd3;
      end
    endcase
  end

  assign upper = 16'((20'(power[14:2]) * 20'(upper_ratio)) >> 4);
  assign lower = 16'((20'(power[14:2]) * 20'(lower_ratio)) >> 4);

  // engaged limits take the decided point's complex constant, released ones the ring's
  // real constant
  assign corner = engaged ? point == CORNER : 16'(magnitude) >= upper;
  assign selected = engaged ? point != INNER : 16'(magnitude) >= lower;

  always_ff @(posedge clk) begin
    if (!corner)
      select_r <= family_r;
    else if (engaged)
      select_r <= corner_r;
    else
      select_r <= corner_acquire;
    if (!engaged || corner)
      select_i <= 17'sd0;
    else if (point == FAMILY_2)
      select_i <= -family_i;
    else
      select_i <= family_i;
    shift_2 <= (corner && !engaged) ? corner_shift : 2'd0;
    selected_2 <= valid_1 && selected;
  end

  // Im(t D), by constant halves
  always_ff @(posedge clk) begin
    high_i <= t_i * $signed(select_i[16:8]);
    high_r <= t_q * $signed(select_r[16:8]);
    low_i <= t_i * $signed({1'b0, select_i[7:0]});
    low_r <= t_q * $signed({1'b0, select_r[7:0]});
    shift_3 <= shift_2;
    selected_3 <= selected_2;
  end

  assign sum = ((42'(high_i) + 42'(high_r)) <<< 8) + 42'(low_i) + 42'(low_r);
  assign rounded = 22'((sum + 42'sd524288) >>> 20);
  assign scaled = 28'(rounded) <<< {shift_3, 1'b0};

  always_ff @(posedge clk)
    if (!selected_3)
      ep <= 16'sd0;
    else if (scaled > 28'sd32767)
      ep <= 16'sd32767;
    else if (scaled < -28'sd32768)
      ep <= -16'sd32768;
    else
      ep <= scaled[15:0];

endmodule
