// the kit's integrated clock gate, enable latched while CLK is low
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @(*)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
