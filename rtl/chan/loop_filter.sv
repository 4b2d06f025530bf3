module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               loop_on,
  input  logic [3:0]         pole,
  input  logic signed [15:0] el,
  input  logic               state_write,
  input  logic               adjust_write,
  input  logic [31:0]        write_data,
  output logic signed [31:0] lf
);

  logic [3:0]         shift;
  logic signed [31:0] target;
  logic signed [31:0] fraction;
  logic               exact;
  logic [31:0]        adjust;
  logic [31:0]        adjust_held;
  logic [2:0]         adjust_due;

  // single pole at 1 - 2^-s
  assign shift = (pole == 4'd0) ? 4'd1 : pole;

  // ((el << 16) - lf) >>> s is taken term by term, so that one adder closes
  // the loop: el 2^(16-s) + floor((-lf - 1) / 2^s), plus 1 where lf has no
  // bits below 2^s
  assign target = 32'(el) <<< (5'd16 - 5'(shift));
  assign fraction = ~lf >>> shift;
  assign exact = (lf & ((32'sd1 <<< shift) - 32'sd1)) == 32'sd0;
  // an accepted LF_ADJUST is held and taken off lf on the third edge after the accepting
  // one, the edge on which the centre word that the top retuned on its acknowledge enters
  // the NCO's register, so that the accumulator sees no frequency step
  always_ff @(posedge clk)
    if (!rst_n || !loop_on)
      adjust_due <= '0;
    else
      adjust_due <= {adjust_due[1:0], adjust_write};

  always_ff @(posedge clk)
    if (adjust_write)
      adjust_held <= write_data;

  assign adjust = adjust_due[2] ? adjust_held : 32'd0;

  always_ff @(posedge clk)
    if (!rst_n || !loop_on)
      lf <= '0;
    else if (state_write)
      lf <= write_data;
    else
      lf <= lf + target + fraction + 32'(exact) - adjust;

endmodule
