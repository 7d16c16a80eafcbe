// Round-robin arbiter that starts its search after the last grant.
module rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant,
  output logic         granted
);

  // The mask marks the requesters above the last grant.  The lowest masked
  // request wins, or the lowest of all when none is masked.
  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] candidates;

  assign masked = request & mask;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);
  assign granted = |request;

  reg_bank #(.WIDTH(N)) u_mask (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (granted),
    .d       (~((grant << 1) - 1'b1)),
    .q       (mask)
  );

endmodule
