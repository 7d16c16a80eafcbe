module DFFASRHQNx1_ASAP7_75t_L (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN
);

  reg iqn;

  // clear on !SETN wins over preset on !RESETN
  wire clear = !SETN;
  wire preset = !RESETN && SETN;

  always @(posedge CLK or posedge clear or posedge preset)
    if (clear === 1'b1) iqn <= 1'b0;
    else if (clear !== 1'b0) iqn <= 1'bx;
    else if (preset === 1'b1) iqn <= 1'b1;
    else if (preset !== 1'b0) iqn <= 1'bx;
    else iqn <= !D;

  assign QN = iqn;

endmodule
