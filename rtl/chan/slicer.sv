module slicer (
  input  logic               clk,
  input  logic [2:0]         order,
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  output logic signed [12:0] error_i,
  output logic signed [12:0] error_q,
  output logic [1:0]         point,
  output logic [2:0]         level
);

  localparam logic [1:0] INNER = 2'd0;
  localparam logic [1:0] CORNER = 2'd1;
  localparam logic [1:0] FAMILY_1 = 2'd2;
  localparam logic [1:0] FAMILY_2 = 2'd3;

  logic [2:0]         bits;
  logic signed [5:0]  top;
  logic signed [5:0]  bottom;
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;
  logic signed [5:0]  index_i;
  logic signed [5:0]  index_q;
  logic signed [10:0] decision_i;
  logic signed [10:0] decision_q;
  logic               outer_i;
  logic               outer_q;
  logic               next_i;
  logic               next_q;
  logic               same_sign;
  logic [1:0]         point_next;

  assign bits = (order == 3'd0 || order > 3'd5) ? 3'd5 : order;
  assign top = (6'sd1 <<< (bits - 3'd1)) - 6'sd1;
  assign bottom = -top - 6'sd1;

  // level index, clamped to the constellation
  assign shifted_i = z_i >>> (4'd11 - 4'(bits));
  assign shifted_q = z_q >>> (4'd11 - 4'(bits));

  always_comb begin
    if (shifted_i > 12'(top))
      index_i = top;
    else if (shifted_i < 12'(bottom))
      index_i = bottom;
    else
      index_i = shifted_i[5:0];
    if (shifted_q > 12'(top))
      index_q = top;
    else if (shifted_q < 12'(bottom))
      index_q = bottom;
    else
      index_q = shifted_q[5:0];
  end

  // decision (2 idx + 1) D with D = 2^(10-b)
  assign decision_i = 11'($signed({index_i, 1'b1}) <<< (4'd10 - 4'(bits)));
  assign decision_q = 11'($signed({index_q, 1'b1}) <<< (4'd10 - 4'(bits)));

  // outer level A and the level B next to it
  assign outer_i = (index_i == top) || (index_i == bottom);
  assign outer_q = (index_q == top) || (index_q == bottom);
  assign next_i = (bits != 3'd1) && ((index_i == top - 6'sd1) || (index_i == -top));
  assign next_q = (bits != 3'd1) && ((index_q == top - 6'sd1) || (index_q == -top));
  assign same_sign = index_i[5] == index_q[5];

  always_comb
    if (outer_i && outer_q)
      point_next = CORNER;
    else if ((outer_i && next_q && same_sign) || (outer_q && next_i && !same_sign))
      point_next = FAMILY_1;
    else if ((outer_i && next_q) || (outer_q && next_i))
      point_next = FAMILY_2;
    else
      point_next = INNER;

  always_ff @(posedge clk) begin
    error_i <= 13'(z_i) - 13'(decision_i);
    error_q <= 13'(z_q) - 13'(decision_q);
    point <= point_next;
    level <= bits;
  end

endmodule
