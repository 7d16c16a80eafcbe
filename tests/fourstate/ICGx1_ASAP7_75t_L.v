module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg iq;

  // latch open while CLK is low
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) iq = ENA | SE;
    else if (CLK !== 1'b1) iq = 1'bx;

  assign GCLK = CLK & iq;

endmodule
