// Hualalai-GMM top level.
module gmm_top
  import gmm_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // FEATURE STREAM
  input  logic         feat_tvalid,
  output logic         feat_tready,
  input  logic [63:0]  feat_tdata,
  input  logic [1:0]   feat_tid,
  input  logic         feat_tlast,
  output logic [3:0]   feat_stream_ready,

  // SENONE ID STREAM
  input  logic         sen_tvalid,
  output logic         sen_tready,
  input  logic [31:0]  sen_tdata,
  input  logic [1:0]   sen_tid,
  input  logic         sen_tlast,
  output logic [3:0]   sen_stream_ready,

  // SCORE STREAM
  output logic         score_tvalid,
  input  logic         score_tready,
  output logic [63:0]  score_tdata,
  output logic [1:0]   score_tid,
  output logic         score_tlast,

  // DRAM READ MASTER
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // REGISTER INTERFACE
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // RESETS
  logic rst;
  logic lite_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (rst)
  );

  reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_n_in  (lite_rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (lite_rst)
  );

  // The scan step connects the chains.
  assign scan_out = 12'd0;

  // SETTINGS AND STATUS
  logic                     running;
  logic [ADDR_W-1:0]        cfg_hdr_base;
  logic [ADDR_W-1:0]        cfg_gau_base;
  logic [ADDR_W-1:0]        cfg_cb_base;
  logic [3:0]               cfg_score_shift;
  logic [GEN_W-1:0]         generation;
  logic                     generation_restart;
  logic                     cb_load_start;
  logic                     cb_load_done;
  logic                     sweep_active;
  logic                     feat_protocol;
  logic                     sen_protocol;
  logic                     read_error;
  logic                     gaussian_scored;
  logic                     count_hit;
  logic                     count_miss;
  logic                     count_merge;

  // FEATURE PORT
  logic [3:0]               frame_start;
  logic [3:0]               frame_end;
  logic                     feat_wr_valid;
  logic [1:0]               feat_wr_stream;
  logic [2:0]               feat_wr_beat;
  logic [63:0]              feat_wr_data;

  feat_in u_feat_in (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .running           (running),
    .feat_tvalid       (feat_tvalid),
    .feat_tready       (feat_tready),
    .feat_tdata        (feat_tdata),
    .feat_tid          (feat_tid),
    .feat_tlast        (feat_tlast),
    .feat_stream_ready (feat_stream_ready),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .feat_protocol     (feat_protocol),
    .feat_wr_valid     (feat_wr_valid),
    .feat_wr_stream    (feat_wr_stream),
    .feat_wr_beat      (feat_wr_beat),
    .feat_wr_data      (feat_wr_data)
  );

  // SENONE PORT
  logic                     coarse_req_valid;
  logic                     coarse_req_ready;
  logic [1:0]               coarse_req_stream;
  logic                     coarse_done_valid;
  logic [1:0]               coarse_done_stream;
  logic [4:0]               coarse_done_codeword;
  logic [3:0][4:0]          stream_codeword;
  logic [3:0]               stream_codeword_valid;
  logic [3:0][EPOCH_W-1:0]  stream_epoch;
  logic [3:0]               stream_idle;
  logic [3:0]               stream_last_owed;
  logic [3:0]               stream_busy;
  logic                     lookup_valid;
  logic                     lookup_ready;
  logic [SENONE_W-1:0]      lookup_id;
  logic [1:0]               lookup_stream;
  logic [EPOCH_W-1:0]       lookup_epoch;
  logic                     push_valid;
  logic [1:0]               push_stream;
  logic [SENONE_W-1:0]      push_id;
  logic [SCORE_W-1:0]       push_score;
  logic [EPOCH_W-1:0]       push_epoch;
  logic                     push_cached;
  logic                     push_error;
  logic                     push_last;
  logic [3:0]               score_free;
  logic                     sent_valid;
  logic [1:0]               sent_stream;

  sen_in u_sen_in (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .running               (running),
    .sen_tvalid            (sen_tvalid),
    .sen_tready            (sen_tready),
    .sen_id                (sen_tdata[SENONE_W-1:0]),
    .sen_tid               (sen_tid),
    .sen_tlast             (sen_tlast),
    .sen_stream_ready      (sen_stream_ready),
    .feat_stream_ready     (feat_stream_ready),
    .sen_protocol          (sen_protocol),
    .frame_start           (frame_start),
    .frame_end             (frame_end),
    .feat_wr_valid         (feat_wr_valid),
    .feat_wr_stream        (feat_wr_stream),
    .feat_wr_beat          (feat_wr_beat),
    .coarse_req_valid      (coarse_req_valid),
    .coarse_req_ready      (coarse_req_ready),
    .coarse_req_stream     (coarse_req_stream),
    .coarse_done_valid     (coarse_done_valid),
    .coarse_done_stream    (coarse_done_stream),
    .coarse_done_codeword  (coarse_done_codeword),
    .stream_codeword       (stream_codeword),
    .stream_codeword_valid (stream_codeword_valid),
    .stream_epoch          (stream_epoch),
    .stream_idle           (stream_idle),
    .stream_last_owed      (stream_last_owed),
    .stream_busy           (stream_busy),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_id             (lookup_id),
    .lookup_stream         (lookup_stream),
    .lookup_epoch          (lookup_epoch),
    .push_valid            (push_valid),
    .push_stream           (push_stream),
    .sent_valid            (sent_valid),
    .sent_may              (score_tvalid),
    .sent_stream           (sent_stream)
  );

  // SCHEDULER
  logic                     cache_lookup_valid;
  logic                     cache_lookup_ready;
  logic [1:0]               cache_lookup_stream;
  logic [9:0]               cache_lookup_index;
  logic [38:0]              cache_lookup_word;
  logic                     cache_fill_valid;
  logic                     cache_fill_ready;
  logic [1:0]               cache_fill_stream;
  logic [SENONE_W-1:0]      cache_fill_id;
  logic [EPOCH_W-1:0]       cache_fill_epoch;
  logic [SCORE_W-1:0]       cache_fill_score;
  logic                     hdr_req_valid;
  logic                     hdr_req_ready;
  logic [5:0]               hdr_req_entry;
  logic [ADDR_W-1:0]        hdr_req_addr;
  logic                     hdr_beat_valid;
  logic [5:0]               hdr_beat_entry;
  logic                     hdr_beat_index;
  logic [255:0]             hdr_beat_data;
  logic                     hdr_beat_error;
  logic                     gauss_req_valid;
  logic                     gauss_req_ready;
  logic [5:0]               gauss_req_entry;
  logic [1:0]               gauss_req_stream;
  logic [ADDR_W-1:0]        gauss_req_addr;
  logic                     gauss_req_first;
  logic                     gauss_req_last;
  logic                     done_valid;
  logic [5:0]               done_entry;
  logic [SCORE_W-1:0]       done_score;
  logic                     done_error;

  sched u_sched (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cfg_hdr_base          (cfg_hdr_base),
    .cfg_gau_base          (cfg_gau_base),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_id             (lookup_id),
    .lookup_stream         (lookup_stream),
    .lookup_epoch          (lookup_epoch),
    .stream_codeword       (stream_codeword),
    .stream_codeword_valid (stream_codeword_valid),
    .stream_epoch          (stream_epoch),
    .stream_last_owed      (stream_last_owed),
    .stream_busy           (stream_busy),
    .cache_lookup_valid    (cache_lookup_valid),
    .cache_lookup_ready    (cache_lookup_ready),
    .cache_lookup_stream   (cache_lookup_stream),
    .cache_lookup_index    (cache_lookup_index),
    .cache_lookup_word     (cache_lookup_word),
    .cache_fill_valid      (cache_fill_valid),
    .cache_fill_ready      (cache_fill_ready),
    .cache_fill_stream     (cache_fill_stream),
    .cache_fill_id         (cache_fill_id),
    .cache_fill_epoch      (cache_fill_epoch),
    .cache_fill_score      (cache_fill_score),
    .push_valid            (push_valid),
    .push_stream           (push_stream),
    .push_id               (push_id),
    .push_score            (push_score),
    .push_epoch            (push_epoch),
    .push_cached           (push_cached),
    .push_error            (push_error),
    .push_last             (push_last),
    .score_free            (score_free),
    .hdr_req_valid         (hdr_req_valid),
    .hdr_req_ready         (hdr_req_ready),
    .hdr_req_entry         (hdr_req_entry),
    .hdr_req_addr          (hdr_req_addr),
    .hdr_beat_valid        (hdr_beat_valid),
    .hdr_beat_entry        (hdr_beat_entry),
    .hdr_beat_index        (hdr_beat_index),
    .hdr_beat_data         (hdr_beat_data),
    .hdr_beat_error        (hdr_beat_error),
    .gauss_req_valid       (gauss_req_valid),
    .gauss_req_ready       (gauss_req_ready),
    .gauss_req_entry       (gauss_req_entry),
    .gauss_req_stream      (gauss_req_stream),
    .gauss_req_addr        (gauss_req_addr),
    .gauss_req_first       (gauss_req_first),
    .gauss_req_last        (gauss_req_last),
    .done_valid            (done_valid),
    .done_entry            (done_entry),
    .done_score            (done_score),
    .done_error            (done_error),
    .count_hit             (count_hit),
    .count_miss            (count_miss),
    .count_merge           (count_merge)
  );

  // SCORE CACHE
  score_cache u_score_cache (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stream_epoch  (stream_epoch),
    .lookup_valid  (cache_lookup_valid),
    .lookup_ready  (cache_lookup_ready),
    .lookup_stream (cache_lookup_stream),
    .lookup_index  (cache_lookup_index),
    .lookup_word   (cache_lookup_word),
    .fill_valid    (cache_fill_valid),
    .fill_ready    (cache_fill_ready),
    .fill_stream   (cache_fill_stream),
    .fill_id       (cache_fill_id),
    .fill_epoch    (cache_fill_epoch),
    .fill_score    (cache_fill_score),
    .sweep_active  (sweep_active)
  );

  // SCORE PORT
  score_out u_score_out (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_stream  (push_stream),
    .push_id      (push_id),
    .push_score   (push_score),
    .push_epoch   (push_epoch),
    .push_cached  (push_cached),
    .push_error   (push_error),
    .push_last    (push_last),
    .score_free   (score_free),
    .score_tvalid (score_tvalid),
    .score_tready (score_tready),
    .score_tdata  (score_tdata),
    .score_tid    (score_tid),
    .score_tlast  (score_tlast),
    .sent_valid   (sent_valid),
    .sent_stream  (sent_stream)
  );

  // REGISTER BLOCK
  regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .lite_clk        (lite_clk),
    .lite_rst        (lite_rst),
    .scan_en         (scan_en),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .running         (running),
    .cfg_hdr_base    (cfg_hdr_base),
    .cfg_gau_base    (cfg_gau_base),
    .cfg_cb_base     (cfg_cb_base),
    .cfg_score_shift (cfg_score_shift),
    .generation      (generation),
    .generation_restart (generation_restart),
    .cb_load_start   (cb_load_start),
    .cb_load_done    (cb_load_done),
    .sweep_active    (sweep_active),
    .stream_idle     (stream_idle),
    .feat_protocol   (feat_protocol),
    .sen_protocol    (sen_protocol),
    .read_error      (read_error),
    .count_sent      (sent_valid),
    .count_sent_may  (score_tvalid),
    .count_hit       (count_hit),
    .count_miss      (count_miss),
    .count_merge     (count_merge),
    .count_gaussian  (gaussian_scored)
  );

  // SCORE ENGINE
  // The sweep doubles as the R drain, so stale beats owed from before a core
  // reset are taken and dropped while the caches are cleared.
  score_engine u_score_engine (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .feat_wr_valid        (feat_wr_valid),
    .feat_wr_stream       (feat_wr_stream),
    .feat_wr_beat         (feat_wr_beat),
    .feat_wr_data         (feat_wr_data),
    .hdr_req_valid        (hdr_req_valid),
    .hdr_req_ready        (hdr_req_ready),
    .hdr_req_entry        (hdr_req_entry),
    .hdr_req_addr         (hdr_req_addr),
    .hdr_beat_valid       (hdr_beat_valid),
    .hdr_beat_entry       (hdr_beat_entry),
    .hdr_beat_index       (hdr_beat_index),
    .hdr_beat_data        (hdr_beat_data),
    .hdr_beat_error       (hdr_beat_error),
    .gauss_req_valid      (gauss_req_valid),
    .gauss_req_ready      (gauss_req_ready),
    .gauss_req_entry      (gauss_req_entry),
    .gauss_req_stream     (gauss_req_stream),
    .gauss_req_addr       (gauss_req_addr),
    .gauss_req_first      (gauss_req_first),
    .gauss_req_last       (gauss_req_last),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .done_score           (done_score),
    .done_error           (done_error),
    .coarse_req_valid     (coarse_req_valid),
    .coarse_req_ready     (coarse_req_ready),
    .coarse_req_stream    (coarse_req_stream),
    .coarse_done_valid    (coarse_done_valid),
    .coarse_done_stream   (coarse_done_stream),
    .coarse_done_codeword (coarse_done_codeword),
    .cb_load_start        (cb_load_start),
    .cb_load_done         (cb_load_done),
    .cfg_cb_base          (cfg_cb_base),
    .cfg_score_shift      (cfg_score_shift),
    .generation           (generation),
    .generation_restart   (generation_restart),
    .drain                (sweep_active),
    .gaussian_scored      (gaussian_scored),
    .read_error           (read_error),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_arid           (m_axi_arid),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast)
  );

endmodule
