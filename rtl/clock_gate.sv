// Integrated clock gate for one register bank.
module clock_gate (
  input  logic clk,
  input  logic enable,              // bank enable ORed with the bank's synchronous reset
  input  logic test_enable,         // scan_en
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
