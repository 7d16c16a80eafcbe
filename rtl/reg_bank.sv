// Register bank clocked through its own clock gate.
module reg_bank #(
  parameter int              WIDTH       = 1,
  parameter bit              RESET       = 1'b1,  // clear to RESET_VALUE on rst
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  if (RESET) begin : g_reset
    always_ff @(posedge gclk) begin
      if (rst) begin
        q <= RESET_VALUE;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge gclk) begin
      q <= d;
    end
  end

endmodule
