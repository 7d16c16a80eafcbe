// Score port with its output FIFO.
module score_out
  import gmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // SCORE PUSH
  input  logic                      push_valid,
  input  logic [1:0]                push_stream,
  input  logic [SENONE_W-1:0]       push_id,
  input  logic [SCORE_W-1:0]        push_score,
  input  logic [EPOCH_W-1:0]        push_epoch,
  input  logic                      push_cached,
  input  logic                      push_error,
  input  logic                      push_last,
  output logic [3:0]                score_free,   // beats that can still be pushed

  // SCORE STREAM
  output logic                      score_tvalid,
  input  logic                      score_tready,
  output logic [63:0]               score_tdata,
  output logic [1:0]                score_tid,
  output logic                      score_tlast,

  // SENT BEAT
  output logic                      sent_valid,
  output logic [1:0]                sent_stream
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

  localparam int STORE_DEPTH = 8;
  localparam int DATA_W = 2 + EPOCH_W + SCORE_W + SENONE_W;
  localparam int BEAT_W = DATA_W + 3;

  // Beat layout, low to high: ID, score, epoch, cached, error, stream, last.
  logic [BEAT_W-1:0] push_beat;
  logic [BEAT_W-1:0] head_beat;
  logic [BEAT_W-1:0] store_beat [STORE_DEPTH];
  logic [2:0]        store_write;
  logic [2:0]        store_read;
  logic [3:0]        store_count;
  logic              pop;
  logic              head_open;
  logic              head_load;
  logic              bypass;
  logic              store_push;
  logic              store_pop;

  assign push_beat = {push_last, push_stream, push_error, push_cached, push_epoch, push_score, push_id};

  // FLOW CONTROL
  assign pop = score_tvalid & score_tready;
  assign head_open = ~score_tvalid | pop;
  assign bypass = push_valid & head_open & (store_count == 4'd0);
  assign store_push = push_valid & ~bypass;
  assign store_pop = head_open & (store_count != 4'd0);
  assign head_load = head_open & (push_valid | (store_count != 4'd0));
  assign score_free = 4'(STORE_DEPTH + 1) - store_count - {3'd0, score_tvalid};

  // STORAGE
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic              slot_clk;
    logic [BEAT_W-1:0] beat_q;

    clock_gate u_slot_cg (
      .clk         (clk),
      .enable      ((store_push & (store_write == 3'(i))) | rst),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        beat_q <= '0;
      end else begin
        beat_q <= push_beat;
      end
    end

    assign store_beat[i] = beat_q;
  end

  logic pointer_clk;

  clock_gate u_pointer_cg (
    .clk         (clk),
    .enable      (store_push | store_pop | rst),
    .test_enable (scan_en),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      store_write <= 3'd0;
      store_read <= 3'd0;
      store_count <= 4'd0;
    end else begin
      store_write <= store_write + {2'd0, store_push};
      store_read <= store_read + {2'd0, store_pop};
      store_count <= store_count + {3'd0, store_push} - {3'd0, store_pop};
    end
  end

  // OUTPUT REGISTER
  logic head_valid_clk;
  logic head_data_clk;

  clock_gate u_head_valid_cg (
    .clk         (clk),
    .enable      (head_load | pop | rst),
    .test_enable (scan_en),
    .gclk        (head_valid_clk)
  );

  always_ff @(posedge head_valid_clk) begin
    if (rst) begin
      score_tvalid <= 1'b0;
    end else begin
      score_tvalid <= head_load;
    end
  end

  clock_gate u_head_data_cg (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gclk        (head_data_clk)
  );

  always_ff @(posedge head_data_clk) begin
    if (rst) begin
      head_beat <= '0;
    end else if (store_count != 4'd0) begin
      head_beat <= store_beat[store_read];
    end else begin
      head_beat <= push_beat;
    end
  end

  // BEAT FORMAT
  assign score_tdata = {(64 - DATA_W)'(0), head_beat[DATA_W-1:0]};
  assign score_tid = head_beat[DATA_W+1:DATA_W];
  assign score_tlast = head_beat[BEAT_W-1];
  assign sent_valid = pop;
  assign sent_stream = score_tid;

  // ASSERTIONS
  a_room : assert property (@(posedge clk)
    rst | ~checks_armed | ~(push_valid) | (score_free != 4'd0));

endmodule
