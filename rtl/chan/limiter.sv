module limiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        lck_ul,
  input  logic [15:0]        lck_ll,
  input  logic signed [15:0] ep,
  output logic signed [15:0] el,
  output logic               clamped,
  output logic               engaged
);

  logic signed [15:0] upper;
  logic signed [15:0] lower;
  logic signed [15:0] raised;
  logic signed [15:0] limited;

  // engine levels
  always_ff @(posedge clk) begin
    upper <= lck_ul;
    lower <= lck_ll;
  end

  assign engaged = upper != 16'sh7fff || lower != -16'sh8000;

  assign raised = (ep < lower) ? lower : ep;
  assign limited = (raised > upper) ? upper : raised;
  assign clamped = limited != ep;

  always_ff @(posedge clk)
    if (!rst_n)
      el <= '0;
    else
      el <= limited;

endmodule
