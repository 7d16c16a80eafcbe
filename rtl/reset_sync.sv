// Reset synchroniser with asynchronous assertion and a timed synchronous output.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,            // asynchronous, active low
  input  logic scan_mode,
  output logic rst_sync             // synchronous, active high
);

  logic [1:0] sync_n;               // low while in reset
  logic [1:0] hold;

  // SYNCHRONISER
  // Asserts at once and releases on the second edge.  The kit's flip-flop with
  // an asynchronous clear has no scan twin, so these two stay out of the chains.
  DFFASRHQNx1_ASAP7_75t_L u_sync0 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (sync_n[0])
  );

  DFFASRHQNx1_ASAP7_75t_L u_sync1 (
    .CLK    (clk),
    .D      (~sync_n[0]),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (sync_n[1])
  );

  // TIMED STAGES
  // Two plain stages after the synchroniser, so that every synchronous reset and
  // clock-gate enable in the domain changes on a clock edge, also at assertion.
  always_ff @(posedge clk) begin
    hold[0] <= scan_mode ? ~rst_n_in : ~sync_n[1];
    hold[1] <= scan_mode ? ~rst_n_in : hold[0];
  end

  assign rst_sync = hold[1];

endmodule
