// Score engine with the read master, parameter buffers, lanes, coarse pass and log-add.
module score_engine
  import gmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // FEATURES
  input  logic                feat_wr_valid,
  input  logic [1:0]          feat_wr_stream,
  input  logic [2:0]          feat_wr_beat,
  input  logic [63:0]         feat_wr_data,

  // HEADERS
  input  logic                hdr_req_valid,
  output logic                hdr_req_ready,
  input  logic [5:0]          hdr_req_entry,
  input  logic [ADDR_W-1:0]   hdr_req_addr,
  output logic                hdr_beat_valid,
  output logic [5:0]          hdr_beat_entry,
  output logic                hdr_beat_index,
  output logic [255:0]        hdr_beat_data,
  output logic                hdr_beat_error,

  // GAUSSIANS
  input  logic                gauss_req_valid,
  output logic                gauss_req_ready,
  input  logic [5:0]          gauss_req_entry,
  input  logic [1:0]          gauss_req_stream,
  input  logic [ADDR_W-1:0]   gauss_req_addr,
  input  logic                gauss_req_first,
  input  logic                gauss_req_last,
  output logic                done_valid,
  output logic [5:0]          done_entry,
  output logic [SCORE_W-1:0]  done_score,
  output logic                done_error,

  // COARSE PASS
  input  logic                coarse_req_valid,
  output logic                coarse_req_ready,
  input  logic [1:0]          coarse_req_stream,
  output logic                coarse_done_valid,
  output logic [1:0]          coarse_done_stream,
  output logic [4:0]          coarse_done_codeword,

  // CONTROL
  input  logic                cb_load_start,
  output logic                cb_load_done,
  input  logic [ADDR_W-1:0]   cfg_cb_base,
  input  logic [3:0]          cfg_score_shift,
  input  logic [GEN_W-1:0]    generation,
  input  logic                generation_restart,
  input  logic                drain,
  output logic                gaussian_scored,
  output logic                read_error,

  // AXI4 READ MASTER
  output logic                m_axi_arvalid,
  input  logic                m_axi_arready,
  output logic [3:0]          m_axi_arid,
  output logic [39:0]         m_axi_araddr,
  output logic [7:0]          m_axi_arlen,
  input  logic                m_axi_rvalid,
  output logic                m_axi_rready,
  input  logic [3:0]          m_axi_rid,
  input  logic [255:0]        m_axi_rdata,
  input  logic [1:0]          m_axi_rresp,
  input  logic                m_axi_rlast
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

  // A lane waits at most HALF_LANES-1 cycles for a buffer port and two more
  // for the word, so its first word is in place START_DELAY cycles after
  // dispatch.  Twelve lanes need eight landing beats per pair to keep R at
  // full rate.
  localparam int START_DELAY = HALF_LANES + 3;
  localparam int RESULT_LATENCY = START_DELAY + DIMS + 5;
  localparam int LANDING_DEPTH = (LANES > 10) ? 8 : 4;
  localparam int LEVEL_W = $clog2(LANDING_DEPTH) + 1;

  // READ MASTER
  logic             alloc_ready;
  logic             alloc_pair;
  logic [5:0]       alloc_slot;
  logic             gauss_ar_ready;
  logic             gauss_accept;
  logic             beat_valid;
  logic             beat_pair;
  logic [5:0]       beat_slot;
  logic [1:0]       beat_index;
  logic             beat_error;
  logic [255:0]     beat_data;
  logic [1:0][LEVEL_W-1:0] land_level_next;
  logic             cb_wr_valid;
  logic [7:0]       cb_wr_addr;
  logic [127:0]     cb_wr_data;

  assign gauss_req_ready = alloc_ready && gauss_ar_ready && !drain;
  assign gauss_accept = gauss_req_valid && gauss_req_ready;

  axi_rd #(.LANDING_DEPTH(LANDING_DEPTH)) u_axi_rd (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .drain           (drain),
    .generation      (generation),
    .generation_restart (generation_restart),
    .hdr_req_valid   (hdr_req_valid),
    .hdr_req_ready   (hdr_req_ready),
    .hdr_req_entry   (hdr_req_entry),
    .hdr_req_addr    (hdr_req_addr),
    .gauss_ar_ready  (gauss_ar_ready),
    .gauss_accept    (gauss_accept),
    .gauss_addr      (gauss_req_addr),
    .gauss_pair      (alloc_pair),
    .gauss_slot      (alloc_slot),
    .cb_load_start   (cb_load_start),
    .cb_base         (cfg_cb_base),
    .cb_load_done    (cb_load_done),
    .cb_wr_valid     (cb_wr_valid),
    .cb_wr_addr      (cb_wr_addr),
    .cb_wr_data      (cb_wr_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .hdr_beat_valid  (hdr_beat_valid),
    .hdr_beat_entry  (hdr_beat_entry),
    .hdr_beat_index  (hdr_beat_index),
    .hdr_beat_data   (hdr_beat_data),
    .hdr_beat_error  (hdr_beat_error),
    .beat_valid      (beat_valid),
    .beat_pair       (beat_pair),
    .beat_slot       (beat_slot),
    .beat_index      (beat_index),
    .beat_error      (beat_error),
    .beat_data       (beat_data),
    .land_level_next (land_level_next),
    .read_error      (read_error)
  );

  // PARAMETER BUFFERS
  logic                  dispatch_hold;
  logic [LANES-1:0]      lane_free;
  logic [LANES-1:0]      dispatch_valid;
  logic [5:0]            dispatch_slot;
  logic [1:0]            dispatch_stream;
  logic [5:0]            dispatch_entry;
  logic                  dispatch_first;
  logic                  dispatch_last;
  logic                  dispatch_error;
  logic [LANES-1:0]      req_a_valid;
  logic [LANES-1:0][7:0] req_a_addr;
  logic [LANES-1:0]      grant_a;
  logic [LANES-1:0]      req_b_valid;
  logic [LANES-1:0][7:0] req_b_addr;
  logic [LANES-1:0]      grant_b;
  logic [LANES-1:0]      data_a_valid;
  logic [1:0][127:0]     data_a;
  logic [LANES-1:0]      data_b_valid;
  logic [1:0]            data_b_last;
  logic [1:0][127:0]     data_b;
  logic [LANES-1:0]      release_valid;
  logic [LANES-1:0][5:0] release_slot;

  param_buf #(.LANDING_DEPTH(LANDING_DEPTH)) u_param_buf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .alloc_ready     (alloc_ready),
    .alloc_pair      (alloc_pair),
    .alloc_slot      (alloc_slot),
    .gauss_accept    (gauss_accept),
    .gauss_entry     (gauss_req_entry),
    .gauss_stream    (gauss_req_stream),
    .gauss_first     (gauss_req_first),
    .gauss_last      (gauss_req_last),
    .beat_valid      (beat_valid),
    .beat_pair       (beat_pair),
    .beat_slot       (beat_slot),
    .beat_index      (beat_index),
    .beat_error      (beat_error),
    .beat_data       (beat_data),
    .land_level_next (land_level_next),
    .dispatch_hold   (dispatch_hold),
    .lane_free       (lane_free),
    .dispatch_valid  (dispatch_valid),
    .dispatch_slot   (dispatch_slot),
    .dispatch_stream (dispatch_stream),
    .dispatch_entry  (dispatch_entry),
    .dispatch_first  (dispatch_first),
    .dispatch_last   (dispatch_last),
    .dispatch_error  (dispatch_error),
    .req_a_valid     (req_a_valid),
    .req_a_addr      (req_a_addr),
    .grant_a         (grant_a),
    .req_b_valid     (req_b_valid),
    .req_b_addr      (req_b_addr),
    .grant_b         (grant_b),
    .data_a_valid    (data_a_valid),
    .data_a          (data_a),
    .data_b_valid    (data_b_valid),
    .data_b_last     (data_b_last),
    .data_b          (data_b),
    .release_valid   (release_valid),
    .release_slot    (release_slot)
  );

  // FEATURE REGISTER FILE
  logic [LANES-1:0][1:0] feat_stream;
  logic [LANES-1:0][5:0] feat_dim;
  logic [LANES-1:0][7:0] feat_value;

  feat_rf u_feat_rf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .wr_valid  (feat_wr_valid),
    .wr_stream (feat_wr_stream),
    .wr_beat   (feat_wr_beat),
    .wr_data   (feat_wr_data),
    .rd_stream (feat_stream),
    .rd_dim    (feat_dim),
    .rd_data   (feat_value)
  );

  // COARSE PASS
  logic                   lanes_idle;
  logic                   coarse_start;
  logic [1:0]             coarse_stream;
  logic [127:0]           cb_word;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       coarse_valid;
  logic [7:0][DIST_W-1:0] coarse_distance;

  assign lanes_idle = &lane_idle;

  coarse u_coarse (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .coarse_req_valid     (coarse_req_valid),
    .coarse_req_ready     (coarse_req_ready),
    .coarse_req_stream    (coarse_req_stream),
    .coarse_done_valid    (coarse_done_valid),
    .coarse_done_stream   (coarse_done_stream),
    .coarse_done_codeword (coarse_done_codeword),
    .dispatch_hold        (dispatch_hold),
    .lanes_idle           (lanes_idle),
    .lane_start           (coarse_start),
    .lane_stream          (coarse_stream),
    .cb_word              (cb_word),
    .distance_valid       (coarse_valid[0]),
    .distance             (coarse_distance),
    .cb_wr_valid          (cb_wr_valid),
    .cb_wr_addr           (cb_wr_addr),
    .cb_wr_data           (cb_wr_data)
  );

  // LANES
  logic [LANES-1:0]               result_valid;
  logic [LANES-1:0][5:0]          result_entry;
  logic [LANES-1:0]               result_first;
  logic [LANES-1:0]               result_last;
  logic [LANES-1:0]               result_error;
  logic [LANES-1:0][SCORE_W-1:0]  result_score;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic               lane_coarse_start;
    logic [15:0]        lane_cb_field;
    logic [DIST_W-1:0]  lane_distance;

    // Lanes 8 and up sit out the coarse pass.
    if (k < 8) begin : g_coarse
      assign lane_coarse_start = coarse_start;
      assign lane_cb_field = cb_word[16*k +: 16];
      assign coarse_distance[k] = lane_distance;
    end else begin : g_fine
      assign lane_coarse_start = 1'b0;
      assign lane_cb_field = 16'd0;
    end

    lane #(.INDEX(k), .START_DELAY(START_DELAY)) u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .score_shift     (cfg_score_shift),
      .dispatch_valid  (dispatch_valid[k]),
      .dispatch_slot   (dispatch_slot),
      .dispatch_stream (dispatch_stream),
      .dispatch_entry  (dispatch_entry),
      .dispatch_first  (dispatch_first),
      .dispatch_last   (dispatch_last),
      .dispatch_error  (dispatch_error),
      .free            (lane_free[k]),
      .idle            (lane_idle[k]),
      .req_a_valid     (req_a_valid[k]),
      .req_a_addr      (req_a_addr[k]),
      .grant_a         (grant_a[k]),
      .req_b_valid     (req_b_valid[k]),
      .req_b_addr      (req_b_addr[k]),
      .grant_b         (grant_b[k]),
      .data_a_valid    (data_a_valid[k]),
      .data_a          (data_a[k / HALF_LANES]),
      .data_b_valid    (data_b_valid[k]),
      .data_b_last     (data_b_last[k / HALF_LANES]),
      .data_b          (data_b[k / HALF_LANES]),
      .release_valid   (release_valid[k]),
      .release_slot    (release_slot[k]),
      .feat_stream     (feat_stream[k]),
      .feat_dim        (feat_dim[k]),
      .feat_value      (feat_value[k]),
      .coarse_start    (lane_coarse_start),
      .coarse_stream   (coarse_stream),
      .cb_field        (lane_cb_field),
      .result_valid    (result_valid[k]),
      .result_entry    (result_entry[k]),
      .result_first    (result_first[k]),
      .result_last     (result_last[k]),
      .result_error    (result_error[k]),
      .result_score    (result_score[k]),
      .coarse_valid    (coarse_valid[k]),
      .coarse_distance (lane_distance)
    );
  end

  // RESULT MERGE
  // Lanes run a fixed time from dispatch and dispatch moves at most one
  // Gaussian a cycle, so at most one result is valid in any cycle.
  logic               merged_valid;
  logic [5:0]         merged_entry;
  logic               merged_first;
  logic               merged_last;
  logic               merged_error;
  logic [SCORE_W-1:0] merged_score;

  always_comb begin
    merged_entry = '0;
    merged_first = 1'b0;
    merged_last = 1'b0;
    merged_error = 1'b0;
    merged_score = '0;
    for (int k = 0; k < LANES; k++) begin
      merged_entry = merged_entry | (result_valid[k] ? result_entry[k] : 6'd0);
      merged_first = merged_first | (result_valid[k] && result_first[k]);
      merged_last = merged_last | (result_valid[k] && result_last[k]);
      merged_error = merged_error | (result_valid[k] && result_error[k]);
      merged_score = merged_score | (result_valid[k] ? result_score[k] : '0);
    end
  end

  assign merged_valid = |result_valid;
  assign gaussian_scored = merged_valid;

  // LOG-ADD
  logadd u_logadd (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (merged_valid),
    .in_entry   (merged_entry),
    .in_first   (merged_first),
    .in_last    (merged_last),
    .in_error   (merged_error),
    .in_score   (merged_score),
    .done_valid (done_valid),
    .done_entry (done_entry),
    .done_score (done_score),
    .done_error (done_error)
  );

  // RESULT ORDER
  // Every result leaves its lane exactly RESULT_LATENCY cycles after the
  // dispatch to that lane, which keeps results in dispatch order and so in
  // request order.  The check runs from the result back to the dispatch,
  // because a core reset drops the Gaussians then in the lanes.
  for (genvar k = 0; k < LANES; k++) begin : g_order
    assert property (@(posedge clk) disable iff (rst || !checks_armed) !result_valid[k] || $past(dispatch_valid[k], RESULT_LATENCY))
      else $error("score_engine: lane %0d result out of dispatch order", k);
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert ((result_valid & (result_valid - 1'b1)) == '0) else $error("score_engine: two results in one cycle");
    end
  end

endmodule
