// Coarse pass that finds the nearest codeword of a stream on lanes 0 to 7.
module coarse
  import gmm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   coarse_req_valid,
  output logic                   coarse_req_ready,
  input  logic [1:0]             coarse_req_stream,
  output logic                   coarse_done_valid,
  output logic [1:0]             coarse_done_stream,
  output logic [4:0]             coarse_done_codeword,

  output logic                   dispatch_hold,
  input  logic                   lanes_idle,
  output logic                   lane_start,
  output logic [1:0]             lane_stream,
  output logic [127:0]           cb_word,
  input  logic                   distance_valid,
  input  logic [7:0][DIST_W-1:0] distance,

  input  logic                   cb_wr_valid,
  input  logic [7:0]             cb_wr_addr,
  input  logic [127:0]           cb_wr_data
);

  // CHECKS ARMED
  // Assertions wait for the first reset, because every register starts at
  // random.  Nothing but the assertions reads this flag.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int WORDS = 4 * DIMS;              // codebook words read per pass

  typedef enum logic [1:0] {
    PASS_IDLE  = 2'd0,
    PASS_DRAIN = 2'd1,                          // dispatch stopped, lanes finishing
    PASS_READ  = 2'd2,
    PASS_SCAN  = 2'd3
  } pass_t;

  // PASS CONTROL
  pass_t      state;
  pass_t      state_d;
  logic [7:0] read_addr;
  logic       reading;
  logic       accept;
  logic       last_read;
  logic       pass_end;

  assign coarse_req_ready = (state == PASS_IDLE);
  assign accept = coarse_req_valid && coarse_req_ready;
  assign reading = (state == PASS_READ);
  assign last_read = (read_addr == 8'(WORDS - 1));

  always_comb begin
    state_d = state;
    case (state)
      PASS_IDLE: begin
        if (accept) begin
          state_d = PASS_DRAIN;
        end
      end
      PASS_DRAIN: begin
        if (lanes_idle) begin
          state_d = PASS_READ;
        end
      end
      PASS_READ: begin
        if (last_read) begin
          state_d = PASS_SCAN;
        end
      end
      default: begin
        if (pass_end) begin
          state_d = PASS_IDLE;
        end
      end
    endcase
  end

  reg_bank #(.WIDTH(2 + 8)) u_state (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    ((state_d != state) || reading),
    .d       ({state_d, reading ? read_addr + 8'd1 : 8'd0}),
    .q       ({state, read_addr})
  );

  reg_bank #(.WIDTH(2), .RESET(1'b0)) u_stream (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (accept),
    .d       (coarse_req_stream),
    .q       (lane_stream)
  );

  assign dispatch_hold = (state != PASS_IDLE);

  // Each round of 40 words starts the lanes in the cycle its first word is read.
  assign lane_start = reading && ((read_addr == 8'd0) || (read_addr == 8'd40) || (read_addr == 8'd80) || (read_addr == 8'd120));

  // CODEBOOK MEMORY
  // Loads during START have the port.  A pass is only requested once the load
  // is done, so the two never meet.
  logic         read_issued;
  logic         read_captured;
  logic [127:0] sram_data;
  logic [127:0] staged;

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (cb_wr_valid || reading),
    .we    (cb_wr_valid),
    .addr  (cb_wr_valid ? cb_wr_addr : read_addr),
    .wdata (cb_wr_data),
    .rdata (sram_data)
  );

  reg_bank #(.WIDTH(2)) u_read (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (reading || read_issued || read_captured),
    .d       ({reading && !cb_wr_valid, read_issued}),
    .q       ({read_issued, read_captured})
  );

  reg_bank #(.WIDTH(128), .RESET(1'b0)) u_staged (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (read_issued),
    .d       (sram_data),
    .q       (staged)
  );

  reg_bank #(.WIDTH(128), .RESET(1'b0)) u_broadcast (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (read_captured),
    .d       (staged),
    .q       (cb_word)
  );

  // NEAREST CODEWORD
  // The eight distances of a round stay in the lanes' result registers for 40
  // cycles and are compared one a cycle in codeword order, so the strict less
  // keeps the lowest index on a tie.
  logic              scanning;
  logic [2:0]        scan_index;
  logic [1:0]        scan_round;
  logic [DIST_W-1:0] best_distance;
  logic              take;
  logic              scan_last;

  assign scan_last = scanning && (scan_index == 3'd7);
  assign pass_end = scan_last && (scan_round == 2'd3);

  reg_bank #(.WIDTH(1 + 3 + 2)) u_scan (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (distance_valid || scanning),
    .d       ({distance_valid || (scanning && !scan_last), distance_valid ? 3'd0 : scan_index + 3'd1,
               scan_round + 2'(scan_last)}),
    .q       ({scanning, scan_index, scan_round})
  );

  assign take = scanning && (((scan_round == 2'd0) && (scan_index == 3'd0)) || (distance[scan_index] < best_distance));

  reg_bank #(.WIDTH(DIST_W + 5), .RESET(1'b0)) u_best (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (take),
    .d       ({distance[scan_index], scan_round, scan_index}),
    .q       ({best_distance, coarse_done_codeword})
  );

  reg_bank #(.WIDTH(1)) u_done (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (pass_end || coarse_done_valid),
    .d       (pass_end),
    .q       (coarse_done_valid)
  );

  assign coarse_done_stream = lane_stream;

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(distance_valid && (state == PASS_IDLE))) else $error("coarse: distance outside a pass");
      assert (!(reading && cb_wr_valid)) else $error("coarse: codebook load during a pass");
    end
  end

endmodule
