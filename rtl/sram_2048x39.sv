// Single-port 2048x39 SRAM behind the kit's fakeram macro.
module sram_2048x39 (
  input  logic        clk,
  input  logic        ce,           // read or write this cycle
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata         // valid in the cycle after a read only
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
