// Feature stream port, counting beats per stream and writing the register file.
module feat_in
  import gmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        running,

  // FEATURE STREAM
  input  logic        feat_tvalid,
  output logic        feat_tready,
  input  logic [63:0] feat_tdata,
  input  logic [1:0]  feat_tid,
  input  logic        feat_tlast,
  input  logic [3:0]  feat_stream_ready,  // as driven on the port

  // FRAME EVENTS
  output logic [3:0]  frame_start,        // first beat of a frame taken
  output logic [3:0]  frame_end,          // fifth beat of a frame taken
  output logic        feat_protocol,

  // REGISTER FILE WRITE
  output logic        feat_wr_valid,
  output logic [1:0]  feat_wr_stream,
  output logic [2:0]  feat_wr_beat,
  output logic [63:0] feat_wr_data
);

  localparam logic [2:0] LAST_BEAT = 3'd4;

  logic       take;
  logic       open;
  logic [2:0] beat;
  logic [2:0] beat_next;
  logic       accept;
  logic       misplaced_last;
  logic       protocol_now;
  logic [2:0] beat_count [STREAMS];

  // BEAT DECODE
  assign take = feat_tvalid & feat_tready;
  assign open = feat_stream_ready[feat_tid];
  assign beat = beat_count[feat_tid];
  assign accept = take & open;
  assign misplaced_last = feat_tlast ^ (beat == LAST_BEAT);
  assign protocol_now = take & (~open | misplaced_last);
  assign beat_next = (beat == LAST_BEAT) ? 3'd0 : beat + 3'd1;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      frame_start[s] = accept & (feat_tid == 2'(s)) & (beat == 3'd0);
      frame_end[s] = accept & (feat_tid == 2'(s)) & (beat == LAST_BEAT);
    end
  end

  // BEAT COUNTERS
  for (genvar s = 0; s < STREAMS; s++) begin : g_count
    logic count_load;
    logic count_clk;
    logic [2:0] count_q;

    assign count_load = accept & (feat_tid == 2'(s));

    clock_gate u_count_cg (
      .clk         (clk),
      .enable      (count_load | rst),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count_q <= 3'd0;
      end else begin
        count_q <= beat_next;
      end
    end

    assign beat_count[s] = count_q;
  end

  // PORT READY
  logic ready_clk;

  clock_gate u_ready_cg (
    .clk         (clk),
    .enable      ((running ^ feat_tready) | rst),
    .test_enable (scan_en),
    .gclk        (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (rst) begin
      feat_tready <= 1'b0;
    end else begin
      feat_tready <= running;
    end
  end

  // PROTOCOL EVENT
  logic protocol_clk;

  clock_gate u_protocol_cg (
    .clk         (clk),
    .enable      (protocol_now | feat_protocol | rst),
    .test_enable (scan_en),
    .gclk        (protocol_clk)
  );

  always_ff @(posedge protocol_clk) begin
    if (rst) begin
      feat_protocol <= 1'b0;
    end else begin
      feat_protocol <= protocol_now;
    end
  end

  // REGISTER FILE WRITE STAGE
  logic write_valid_clk;
  logic write_data_clk;

  clock_gate u_write_valid_cg (
    .clk         (clk),
    .enable      (accept | feat_wr_valid | rst),
    .test_enable (scan_en),
    .gclk        (write_valid_clk)
  );

  always_ff @(posedge write_valid_clk) begin
    if (rst) begin
      feat_wr_valid <= 1'b0;
    end else begin
      feat_wr_valid <= accept;
    end
  end

  clock_gate u_write_data_cg (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (rst) begin
      feat_wr_stream <= 2'd0;
      feat_wr_beat <= 3'd0;
      feat_wr_data <= 64'd0;
    end else begin
      feat_wr_stream <= feat_tid;
      feat_wr_beat <= beat;
      feat_wr_data <= feat_tdata;
    end
  end

endmodule
