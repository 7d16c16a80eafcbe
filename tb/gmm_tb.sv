module gmm_tb;

  import gmm_model::*;
  import gmm_tables::*;

  localparam int LANES = gmm_pkg::LANES;
  localparam int STREAMS = 4;
  localparam real DRAM_LATENCY_NS = 150.0;
  localparam int HIT_LATENCY = 7;
  localparam int SWEEP_CYCLES = 2048;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00c;
  localparam logic [11:0] REG_HDR_LO = 12'h010;
  localparam logic [11:0] REG_HDR_HI = 12'h014;
  localparam logic [11:0] REG_GAU_LO = 12'h018;
  localparam logic [11:0] REG_GAU_HI = 12'h01c;
  localparam logic [11:0] REG_CB_LO = 12'h020;
  localparam logic [11:0] REG_CB_HI = 12'h024;
  localparam logic [11:0] REG_SHIFT = 12'h028;
  localparam logic [11:0] REG_SCORES_SENT = 12'h030;
  localparam logic [11:0] REG_CACHE_HITS = 12'h034;
  localparam logic [11:0] REG_CACHE_MISSES = 12'h038;
  localparam logic [11:0] REG_MERGES = 12'h03c;
  localparam logic [11:0] REG_GAUSSIANS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h474d_4d01;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic lite_clk;
  logic rst_n;
  logic lite_rst_n;
  longint cycle;                    // number of the coming clk edge
  longint lite_cycle;

  // DUT PORTS
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  logic         feat_tvalid;
  logic         feat_tready;
  logic [63:0]  feat_tdata;
  logic [1:0]   feat_tid;
  logic         feat_tlast;
  logic [3:0]   feat_stream_ready;

  logic         sen_tvalid;
  logic         sen_tready;
  logic [31:0]  sen_tdata;
  logic [1:0]   sen_tid;
  logic         sen_tlast;
  logic [3:0]   sen_stream_ready;

  logic         score_tvalid;
  logic         score_tready;
  logic [63:0]  score_tdata;
  logic [1:0]   score_tid;
  logic         score_tlast;

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  gmm_top dut (
    .clk, .lite_clk, .rst_n, .lite_rst_n, .scan_en, .scan_mode, .scan_in, .scan_out,
    .feat_tvalid, .feat_tready, .feat_tdata, .feat_tid, .feat_tlast, .feat_stream_ready,
    .sen_tvalid, .sen_tready, .sen_tdata, .sen_tid, .sen_tlast, .sen_stream_ready,
    .score_tvalid, .score_tready, .score_tdata, .score_tid, .score_tlast,
    .m_axi_arvalid, .m_axi_arready, .m_axi_arid, .m_axi_araddr, .m_axi_arlen,
    .m_axi_rvalid, .m_axi_rready, .m_axi_rid, .m_axi_rdata, .m_axi_rresp, .m_axi_rlast,
    .s_axil_awvalid, .s_axil_awready, .s_axil_awaddr, .s_axil_wvalid, .s_axil_wready,
    .s_axil_wdata, .s_axil_wstrb, .s_axil_bvalid, .s_axil_bready, .s_axil_bresp,
    .s_axil_arvalid, .s_axil_arready, .s_axil_araddr, .s_axil_rvalid, .s_axil_rready,
    .s_axil_rdata, .s_axil_rresp
  );

  // DRAM
  logic dram_enable;
  logic [63:0] dram_seed;
  int dram_latency;
  int ar_gap_percent;
  int r_gap_percent;
  logic ar_hold;
  logic r_hold;
  logic [39:0] dram_raddr;
  int owed_beats;

  gmm_dram dram (
    .clk, .enable(dram_enable), .seed(dram_seed), .latency(dram_latency),
    .ar_gap_percent, .r_gap_percent, .ar_hold, .r_hold,
    .arvalid(m_axi_arvalid), .arready(m_axi_arready), .arid(m_axi_arid), .araddr(m_axi_araddr), .arlen(m_axi_arlen),
    .rvalid(m_axi_rvalid), .rready(m_axi_rready), .rid(m_axi_rid), .rdata(m_axi_rdata), .rresp(m_axi_rresp),
    .rlast(m_axi_rlast), .raddr(dram_raddr), .owed_beats
  );

  // SETTINGS
  string test_name;
  int seed;
  longint cycle_limit;
  logic checks_on;
  logic finished;
  int feat_gap_percent;
  int sen_gap_percent;
  int sen_pause [STREAMS];
  int score_stall_percent;
  logic rready_reset_check;
  logic [63:0] test_rng;
  logic [63:0] feat_rng;
  logic [63:0] sen_rng;
  logic [63:0] score_rng;

  // CORE STATE AS THE BENCH SEES IT
  logic [3:0] core_shift;
  logic [3:0] generation;
  longint core_assert_cycle;
  longint core_release_cycle;
  longint lite_assert_cycle;
  longint lite_release_cycle;       // lite_clk edges before the release, or -1 once checked
  int cb_beats;                     // codebook beats of the current generation since the core reset
  int cb_bursts;
  logic ar_carried;                 // a read offered across a core reset, until its handshake
  logic [51:0] carried_fields;
  longint carried_handshake;
  int carried_beats;                // beats of the carried read not yet taken

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
    end
    $finish;
  endtask

  // CLOCKS
  // lite_clk toggles on every clk rising edge, so it rises in phase with every second one.
  function automatic real clock_period();
    real value;

    value = 1.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  initial begin
    period_ns = clock_period();
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge lite_clk) lite_cycle <= lite_cycle + 1;

  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  // FEATURE AGENT
  typedef struct {
    vector_t features;
    logic [4:0] last_flags;         // feat_tlast for each beat
  } frame_t;

  typedef struct {
    logic [1:0] tid;
    logic [63:0] data;
    logic last;
  } feature_beat_t;

  frame_t feature_queue [STREAMS][$];
  feature_beat_t feature_inject [$];
  int feature_beat [STREAMS];
  logic feature_offer_inject;

  always @(posedge clk) begin
    int s;
    int chosen;
    int candidates [$];
    logic [3:0] ending;

    ending = '0;
    if (!rst_n) begin
      feat_tvalid <= 1'b0;
      feature_offer_inject <= 1'b0;
      for (int i = 0; i < STREAMS; i++) begin
        feature_queue[i].delete();
        feature_beat[i] = 0;
      end
      feature_inject.delete();
    end else begin
      if (feat_tvalid && feat_tready) begin
        if (feature_offer_inject) begin
          void'(feature_inject.pop_front());
        end else begin
          s = int'(feat_tid);
          feature_beat[s] = feature_beat[s] + 1;
          if (feature_beat[s] == 5) begin
            feature_beat[s] = 0;
            void'(feature_queue[s].pop_front());
            ending[s] = 1'b1;
          end
        end
      end

      if (!(feat_tvalid && !feat_tready)) begin
        feat_tvalid <= 1'b0;
        feature_offer_inject <= 1'b0;
        if (feature_inject.size() > 0) begin
          feat_tvalid <= 1'b1;
          feat_tid <= feature_inject[0].tid;
          feat_tdata <= feature_inject[0].data;
          feat_tlast <= feature_inject[0].last;
          feature_offer_inject <= 1'b1;
        end else if (random_below(feat_rng, 100) >= feat_gap_percent) begin
          candidates.delete();
          for (int i = 0; i < STREAMS; i++)
            if (feat_stream_ready[i] && !ending[i] && feature_queue[i].size() > 0) candidates.push_back(i);
          if (candidates.size() > 0) begin
            chosen = candidates[random_below(feat_rng, candidates.size())];
            feat_tvalid <= 1'b1;
            feat_tid <= 2'(chosen);
            feat_tdata <= feature_queue[chosen][0].features[8*feature_beat[chosen]+:8];
            feat_tlast <= feature_queue[chosen][0].last_flags[feature_beat[chosen]];
          end
        end
      end
    end
  end

  // SENONE AGENT
  typedef struct {
    logic [15:0] id;
    logic last;
    int delay;                      // cycles to wait once the item heads its stream
  } item_t;

  typedef struct {
    logic [1:0] tid;
    logic [15:0] id;
    logic last;
  } senone_beat_t;

  item_t sen_queue [STREAMS][$];
  senone_beat_t sen_inject [$];
  logic sen_armed [STREAMS];
  longint sen_wait_until [STREAMS];
  logic sen_offer_inject;

  always @(posedge clk) begin
    int s;
    int chosen;
    int candidates [$];
    logic [3:0] ending;

    ending = '0;
    if (!rst_n) begin
      sen_tvalid <= 1'b0;
      sen_offer_inject <= 1'b0;
      for (int i = 0; i < STREAMS; i++) begin
        sen_queue[i].delete();
        sen_armed[i] = 1'b0;
        sen_wait_until[i] = 0;
      end
      sen_inject.delete();
    end else begin
      if (sen_tvalid && sen_tready) begin
        if (sen_offer_inject) begin
          void'(sen_inject.pop_front());
        end else begin
          s = int'(sen_tid);
          if (sen_queue[s][0].last) ending[s] = 1'b1;
          void'(sen_queue[s].pop_front());
          sen_armed[s] = 1'b0;
          sen_wait_until[s] = cycle + longint'(random_below(sen_rng, sen_pause[s] + 1));
        end
      end

      if (!(sen_tvalid && !sen_tready)) begin
        sen_tvalid <= 1'b0;
        sen_offer_inject <= 1'b0;
        if (sen_inject.size() > 0) begin
          sen_tvalid <= 1'b1;
          sen_tid <= sen_inject[0].tid;
          sen_tdata <= {16'(random_next(sen_rng)), sen_inject[0].id};
          sen_tlast <= sen_inject[0].last;
          sen_offer_inject <= 1'b1;
        end else begin
          candidates.delete();
          for (int i = 0; i < STREAMS; i++) begin
            if (sen_stream_ready[i] && !ending[i] && sen_queue[i].size() > 0) begin
              if (!sen_armed[i]) begin
                sen_armed[i] = 1'b1;
                if (cycle + longint'(sen_queue[i][0].delay) > sen_wait_until[i])
                  sen_wait_until[i] = cycle + longint'(sen_queue[i][0].delay);
              end
              if (cycle >= sen_wait_until[i]) candidates.push_back(i);
            end
          end
          if (candidates.size() > 0 && random_below(sen_rng, 100) >= sen_gap_percent) begin
            chosen = candidates[random_below(sen_rng, candidates.size())];
            sen_tvalid <= 1'b1;
            sen_tid <= 2'(chosen);
            sen_tdata <= {16'(random_next(sen_rng)), sen_queue[chosen][0].id};
            sen_tlast <= sen_queue[chosen][0].last;
          end
        end
      end
    end
  end

  // SCORE SINK
  always @(posedge clk) score_tready <= rst_n && random_below(score_rng, 100) >= score_stall_percent;

  // SCOREBOARD
  typedef struct {
    logic [15:0] id;
    logic signed [19:0] score;
    logic error;
    logic [11:0] epoch;
    logic hit_possible;
    int gaussians;
    longint accepted;
  } request_t;

  request_t pending [STREAMS][$];
  logic frame_open [STREAMS];
  logic list_done [STREAMS];
  int frame_ids [STREAMS];
  int frame_scores [STREAMS];
  int frames_loaded [STREAMS];
  vector_t loading [STREAMS];
  int loading_beats [STREAMS];
  vector_t frame_features [STREAMS];
  logic [4:0] frame_codeword [STREAMS];
  logic [11:0] frame_epoch [STREAMS];
  logic seen [STREAMS][65536];
  logic [15:0] seen_list [STREAMS][$];

  logic [3:0] last_feat_ready;
  logic [3:0] last_sen_ready;
  logic [3:0] last_feat_end;
  logic [3:0] last_sen_end;
  logic held_score;
  logic [63:0] held_score_data;
  logic [2:0] held_score_side;
  logic held_ar;
  logic [51:0] held_ar_fields;

  // counts since the last core reset
  longint ids_accepted;
  longint scores_seen;
  longint hits_seen;
  longint gauss_low;
  longint gauss_high;
  longint feat_protocol_beats;
  longint sen_protocol_beats;

  // counts over the run
  longint total_scores;
  longint total_hits;
  longint total_errors;
  longint total_gaussians;
  longint first_accept_cycle;
  longint last_score_cycle;
  longint last_progress;
  longint miss_cycles [$];
  int first_tlast_misses;
  logic latency_check;
  int latency_checked;
  int latency_worst;
  int last_latency;
  logic last_hit;
  int traced_stream;                // stream of the senone whose score cycles are kept, or -1
  logic [15:0] traced_id;
  longint traced_cycles [$];
  longint last_accept [STREAMS];
  longint last_accept_any;
  int accept_run;                   // IDs accepted in consecutive cycles up to the last one
  longint stream_scores [STREAMS];

  function automatic logic answered();
    for (int s = 0; s < STREAMS; s++) if (pending[s].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic quiet();
    if (!answered() || feat_tvalid || sen_tvalid || feature_inject.size() > 0 || sen_inject.size() > 0) return 1'b0;
    for (int s = 0; s < STREAMS; s++) if (feature_queue[s].size() > 0 || sen_queue[s].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void clear_frame(input int s);
    frame_open[s] = 1'b0;
    list_done[s] = 1'b0;
    frame_ids[s] = 0;
    frame_scores[s] = 0;
    foreach (seen_list[s][i]) seen[s][seen_list[s][i]] = 1'b0;
    seen_list[s].delete();
  endfunction

  function automatic void clear_core_state();
    for (int s = 0; s < STREAMS; s++) begin
      pending[s].delete();
      clear_frame(s);
      frames_loaded[s] = 0;
      loading_beats[s] = 0;
    end
    ids_accepted = 0;
    scores_seen = 0;
    hits_seen = 0;
    gauss_low = 0;
    gauss_high = 0;
    feat_protocol_beats = 0;
    sen_protocol_beats = 0;
    cb_beats = 0;
    cb_bursts = 0;
    last_feat_ready = '0;
    last_sen_ready = '0;
    last_feat_end = '0;
    last_sen_end = '0;
    held_score = 1'b0;
    held_ar = 1'b0;
  endfunction

  task automatic accept_senone(input int s, input logic [15:0] id, input logic last);
    request_t request;
    int gaussians;

    request.id = id;
    request.epoch = frame_epoch[s];
    request.accepted = cycle;
    senone_expected(id, frame_features[s], frame_codeword[s], core_shift, request.score, request.error, gaussians);
    request.gaussians = gaussians;
    request.hit_possible = seen[s][id] && !request.error;
    if (!seen[s][id]) begin
      seen[s][id] = 1'b1;
      seen_list[s].push_back(id);
    end
    pending[s].push_back(request);
    frame_ids[s]++;
    ids_accepted++;
    last_accept[s] = cycle;
    accept_run = (cycle == last_accept_any + 1) ? accept_run + 1 : 1;
    last_accept_any = cycle;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    if (last) list_done[s] = 1'b1;
  endtask

  task automatic check_score();
    int s;
    int found;
    int latency;
    logic [15:0] id;
    logic signed [19:0] score;
    logic [11:0] epoch;
    logic hit;
    logic error;
    logic expected_last;
    request_t request;

    s = int'(score_tid);
    id = score_tdata[15:0];
    score = score_tdata[35:16];
    epoch = score_tdata[47:36];
    hit = score_tdata[48];
    error = score_tdata[49];

    if (score_tdata[63:50] != '0) fail($sformatf("score beat bits [63:50] are %h, not zero", score_tdata[63:50]));
    if (!frame_open[s]) fail($sformatf("score for stream %0d ID %h with no open frame", s, id));

    found = -1;
    foreach (pending[s][i]) begin
      if (pending[s][i].id == id) begin
        if (hit) begin
          if (pending[s][i].hit_possible) begin
            found = i;
            break;
          end
        end else if (found < 0 || (pending[s][found].hit_possible && !pending[s][i].hit_possible)) begin
          found = i;
        end
      end
    end
    if (found < 0) begin
      if (hit) fail($sformatf("stream %0d ID %h flagged as a cache hit where no hit is possible", s, id));
      fail($sformatf("unexpected score for stream %0d ID %h (no accepted ID is waiting for it)", s, id));
    end
    request = pending[s][found];
    pending[s].delete(found);

    if (epoch != request.epoch)
      fail($sformatf("stream %0d ID %h epoch %0d, expected %0d", s, id, epoch, request.epoch));
    if (error != request.error)
      fail($sformatf("stream %0d ID %h error bit %0b, expected %0b", s, id, error, request.error));
    if (score != request.score)
      fail($sformatf("stream %0d ID %h score %0d, expected %0d (codeword %0d, shift %0d)", s, id, score,
                     request.score, frame_codeword[s], core_shift));

    frame_scores[s]++;
    stream_scores[s]++;
    expected_last = list_done[s] && frame_scores[s] == frame_ids[s];
    if (score_tlast != expected_last)
      fail($sformatf("stream %0d ID %h score_tlast %0b, expected %0b (%0d of %0d scores, list %s)", s, id,
                     score_tlast, expected_last, frame_scores[s], frame_ids[s], list_done[s] ? "ended" : "open"));

    latency = int'(cycle - request.accepted);
    if (latency_check && hit) begin
      assert (latency <= HIT_LATENCY)
      else fail($sformatf("cache hit of stream %0d ID %h left %0d cycles after it was accepted", s, id, latency));
      latency_checked++;
      if (latency > latency_worst) latency_worst = latency;
    end
    last_latency = latency;
    last_hit = hit;
    if (s == traced_stream && id == traced_id) traced_cycles.push_back(cycle);

    scores_seen++;
    total_scores++;
    last_score_cycle = cycle;
    if (hit) begin
      hits_seen++;
      total_hits++;
    end
    if (error) total_errors++;
    if (request.error) begin
      gauss_high += 16;
    end else if (!hit) begin
      gauss_high += request.gaussians;
      if (!request.hit_possible) begin
        gauss_low += request.gaussians;
        total_gaussians += request.gaussians;
        miss_cycles.push_back(cycle);
      end
    end
    if (score_tlast && first_tlast_misses < 0) first_tlast_misses = miss_cycles.size();
    if (expected_last) clear_frame(s);
  endtask

  task automatic take_feature_beat();
    int s;
    int b;

    s = int'(feat_tid);
    if (!feat_stream_ready[s]) begin
      feat_protocol_beats++;
    end else begin
      if (frame_open[s]) fail($sformatf("stream %0d took a feature beat while its frame is still open", s));
      b = loading_beats[s];
      loading[s][8*b+:8] = feat_tdata;
      if (feat_tlast != (b == 4)) feat_protocol_beats++;
      loading_beats[s] = b + 1;
      if (b == 4) begin
        loading_beats[s] = 0;
        frame_features[s] = loading[s];
        frame_codeword[s] = codeword_of(loading[s]);
        frame_epoch[s] = 12'(frames_loaded[s]);
        frames_loaded[s]++;
        clear_frame(s);
        frame_open[s] = 1'b1;
        last_feat_end[s] = 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    logic in_reset;
    logic settling;
    logic carried_taken;
    int s;

    if (checks_on && !finished) begin
      in_reset = !rst_n;
      settling = in_reset || cycle <= core_release_cycle + 6;

      // RESET WINDOWS
      if (in_reset && cycle >= core_assert_cycle + 4) begin
        if (feat_tready || sen_tready || score_tvalid || feat_stream_ready != '0 || sen_stream_ready != '0)
          fail("a stream port is ready or valid while the core is in reset");
        if (m_axi_arvalid && !ar_carried) fail("m_axi_arvalid is set while the core is in reset");
        if (rready_reset_check && m_axi_rready) fail("m_axi_rready is set while the core is in reset");
      end
      if (!in_reset && cb_beats < 80) begin
        if (feat_tready || sen_tready || score_tvalid || feat_stream_ready != '0 || sen_stream_ready != '0)
          fail("a stream port is ready or valid before the codebook has been read");
      end
      if (!in_reset && cycle <= core_release_cycle + SWEEP_CYCLES && m_axi_arvalid && !ar_carried)
        fail($sformatf("m_axi_arvalid set %0d cycles after the core reset, during the cache sweep",
                       cycle - core_release_cycle));
      if (!in_reset && cycle >= core_release_cycle + 8 && cycle <= core_release_cycle + SWEEP_CYCLES - 8 && !m_axi_rready)
        fail("m_axi_rready is low during the cache sweep");

      // READ CARRIED ACROSS A CORE RESET
      // Every core reset clears held_ar, so a read offered across one is followed here instead.
      carried_taken = 1'b0;
      if (ar_carried) begin
        if (!m_axi_arvalid || {m_axi_arid, m_axi_araddr, m_axi_arlen} != carried_fields)
          fail({$sformatf("held read %s before m_axi_arready: ARVALID %0b ARID %0d ARADDR %h ARLEN %0d",
                          m_axi_arvalid ? "changed" : "dropped", m_axi_arvalid, m_axi_arid, m_axi_araddr, m_axi_arlen),
                $sformatf(", offered as ARID %0d ARADDR %h ARLEN %0d", carried_fields[51:48], carried_fields[47:8],
                          carried_fields[7:0])});
        if (m_axi_arready) begin
          ar_carried = 1'b0;
          carried_taken = 1'b1;
          carried_handshake = cycle;
          carried_beats = int'(carried_fields[7:0]) + 1;
        end
      end
      if (m_axi_rvalid && m_axi_rready && carried_beats > 0 && m_axi_rid == carried_fields[51:48]) carried_beats--;

      if (in_reset) begin
        clear_core_state();
      end else begin
        // READY VECTORS
        if (!settling) begin
          for (int i = 0; i < STREAMS; i++) begin
            if (last_feat_ready[i] && !feat_stream_ready[i] && !last_feat_end[i])
              fail($sformatf("feat_stream_ready[%0d] fell without the fifth beat of a frame", i));
            if (last_sen_ready[i] && !sen_stream_ready[i] && !last_sen_end[i])
              fail($sformatf("sen_stream_ready[%0d] fell without the ID that ends the list", i));
            if (feat_stream_ready[i] && frame_open[i])
              fail($sformatf("feat_stream_ready[%0d] is set while the stream's frame is open", i));
            if (sen_stream_ready[i] && !(frame_open[i] && !list_done[i]))
              fail($sformatf("sen_stream_ready[%0d] is set outside CODE and SCORE", i));
          end
        end
        last_feat_end = '0;
        last_sen_end = '0;

        // SENONE IDS
        if (sen_tvalid && sen_tready) begin
          s = int'(sen_tid);
          last_progress = cycle;
          if (!sen_stream_ready[s]) begin
            sen_protocol_beats++;
          end else begin
            accept_senone(s, sen_tdata[15:0], sen_tlast);
            if (sen_tlast) last_sen_end[s] = 1'b1;
          end
        end

        // SCORES
        if (held_score && !(score_tvalid && {score_tdata, score_tid, score_tlast} == {held_score_data, held_score_side}))
          fail("score beat changed or dropped before score_tready");
        held_score = score_tvalid && !score_tready;
        held_score_data = score_tdata;
        held_score_side = {score_tid, score_tlast};
        if (score_tvalid && score_tready) begin
          last_progress = cycle;
          check_score();
        end

        // FEATURES
        if (feat_tvalid && feat_tready) begin
          last_progress = cycle;
          take_feature_beat();
        end

        last_feat_ready = feat_stream_ready;
        last_sen_ready = sen_stream_ready;

        // READ ADDRESSES
        if (held_ar && !(m_axi_arvalid && {m_axi_arid, m_axi_araddr, m_axi_arlen} == held_ar_fields))
          fail("AR request changed or dropped before m_axi_arready");
        held_ar = m_axi_arvalid && !m_axi_arready;
        held_ar_fields = {m_axi_arid, m_axi_araddr, m_axi_arlen};
        if (m_axi_arvalid && m_axi_arready && !carried_taken) check_read_request();

        // READ DATA
        if (m_axi_rvalid && m_axi_rready && m_axi_rid == generation && in_codebook(dram_raddr)) cb_beats++;
      end

      // WATCHDOG
      if (!quiet() && cycle - last_progress > 20000) fail("no stream transfer for 20000 cycles with work outstanding");
      if (cycle > cycle_limit) fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    end
  end

  task automatic check_read_request();
    logic [39:0] addr;
    logic [39:0] offset;
    int bytes;

    addr = m_axi_araddr;
    bytes = 32 * (int'(m_axi_arlen) + 1);
    if (addr[4:0] != '0) fail($sformatf("read address %h is not 32-byte aligned", addr));
    if (int'(addr[11:0]) + bytes > 4096) fail($sformatf("burst at %h of %0d bytes crosses 4 KB", addr, bytes));
    if (m_axi_arid != generation)
      fail($sformatf("m_axi_arid %0d, expected reset generation %0d", m_axi_arid, generation));
    case (m_axi_arlen)
      8'd15: begin
        offset = addr - CB_BASE;
        if (!in_codebook(addr) || offset[8:0] != '0) fail($sformatf("codebook burst at %h", addr));
        cb_bursts++;
      end
      8'd1: begin
        offset = addr - HDR_BASE;
        if (!in_headers(addr) || offset[5:0] != '0) fail($sformatf("header burst at %h", addr));
      end
      8'd2: begin
        offset = addr - GAU_BASE;
        if (offset[6:0] != '0) fail($sformatf("record burst at %h is not on a record", addr));
      end
      default: fail($sformatf("read burst with ARLEN %0d", m_axi_arlen));
    endcase
  endtask

  // LITE RESET WINDOW
  // The bench releases lite_rst_n a little after a lite_clk edge. The readies must then be low
  // at the five edges that follow and high at the sixth.
  always @(posedge lite_rst_n) lite_release_cycle = lite_cycle;

  always @(posedge lite_clk) begin
    longint edge_number;

    if (checks_on && !finished && !lite_rst_n && lite_cycle >= lite_assert_cycle + 3) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail("an AXI4-Lite ready is set while the register block is in reset");
      if (s_axil_bvalid || s_axil_rvalid) fail("an AXI4-Lite response is valid while the register block is in reset");
    end
    if (checks_on && !finished && lite_rst_n && lite_release_cycle >= 0) begin
      edge_number = lite_cycle - lite_release_cycle + 1;
      if (edge_number <= 5) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          fail($sformatf("an AXI4-Lite ready is set at lite_clk edge %0d after the lite reset release", edge_number));
        if (s_axil_bvalid || s_axil_rvalid)
          fail($sformatf("an AXI4-Lite response is valid at lite_clk edge %0d after the lite reset release",
                         edge_number));
      end else begin
        if (!(s_axil_awready && s_axil_wready && s_axil_arready))
          fail($sformatf("AXI4-Lite readies %b%b%b at lite_clk edge 6 after the lite reset release, expected 111",
                         s_axil_awready, s_axil_wready, s_axil_arready));
        lite_release_cycle = -1;
      end
    end
  end

  // AXI4-LITE MASTER
  // The master samples at a lite_clk edge and drives a quarter clk period later, so its
  // changes never race the edge.
  task automatic lite_settle();
    #(period_ns / 4.0);
  endtask

  // order 0 offers address and data together, 1 the address first, 2 the data first.
  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [1:0] expected, input int order = 0);
    logic address_done;
    logic data_done;
    logic address_taken;
    logic data_taken;
    int wait_count;

    @(posedge lite_clk);
    lite_settle();
    address_done = 1'b0;
    data_done = 1'b0;
    if (order != 2) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = addr;
    end
    if (order != 1) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
    end
    wait_count = 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (s_axil_bvalid) fail($sformatf("B response before the write to %h was taken", addr));
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      lite_settle();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
        if (order == 1) begin
          s_axil_wvalid = 1'b1;
          s_axil_wdata = data;
          s_axil_wstrb = strobe;
        end
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
        if (order == 2) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = addr;
        end
      end
      if (++wait_count > 1000) fail($sformatf("AXI4-Lite write to %h was not taken", addr));
    end
    @(posedge lite_clk);
    if (!s_axil_bvalid) fail($sformatf("no B response in the cycle after the write to %h was taken", addr));
    if (s_axil_bresp != expected)
      fail($sformatf("write to %h answered %0d, expected %0d", addr, s_axil_bresp, expected));
  endtask

  // align 0 offers the address at once, for an access in the first cycle after a reset.
  task automatic lite_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response,
                           input logic align = 1'b1);
    int wait_count;

    if (align) begin
      @(posedge lite_clk);
      lite_settle();
    end
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    wait_count = 0;
    forever begin
      @(posedge lite_clk);
      if (s_axil_rvalid) fail($sformatf("R response before the read of %h was taken", addr));
      if (s_axil_arvalid && s_axil_arready) break;
      if (++wait_count > 1000) fail($sformatf("AXI4-Lite read of %h was not taken", addr));
    end
    lite_settle();
    s_axil_arvalid = 1'b0;
    @(posedge lite_clk);
    if (!s_axil_rvalid) fail($sformatf("no R response in the cycle after the read of %h was taken", addr));
    data = s_axil_rdata;
    response = s_axil_rresp;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0] response;

    lite_read(addr, data, response);
    if (response != OKAY) fail($sformatf("read of %h answered %0d", addr, response));
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] response;

    lite_read(addr, data, response);
    if (response != OKAY) fail($sformatf("read of %h answered %0d", addr, response));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    lite_write(addr, data, 4'hf, OKAY);
  endtask

  // STATUS
  function automatic logic [31:0] status_value(input logic core_reset, input logic pending_command, input logic running,
                                               input logic [3:0] idle);
    return {20'd0, idle, generation, 1'b0, running, pending_command, core_reset};
  endfunction

  task automatic wait_running(input string what);
    logic [31:0] status;
    longint start;

    start = cycle;
    forever begin
      read_register(REG_STATUS, status);
      if (status[2]) break;
      if (cycle - start > 20000) fail($sformatf("RUNNING not set %0d cycles after START (%s)", cycle - start, what));
      wait_cycles(16);
    end
    if (status[0] || status[1]) fail($sformatf("STATUS %h once running (%s)", status, what));
    if (status[7:4] != generation) fail($sformatf("STATUS generation %0d, expected %0d", status[7:4], generation));
    wait_cycles(4);
    if (cb_bursts != 5 || cb_beats != 80)
      fail($sformatf("codebook read in %0d bursts and %0d beats, expected 5 and 80", cb_bursts, cb_beats));
  endtask

  task automatic write_bases();
    write_register(REG_HDR_LO, HDR_BASE[31:0]);
    write_register(REG_HDR_HI, 32'(HDR_BASE[39:32]));
    lite_write(REG_GAU_LO, GAU_BASE[31:0], 4'hf, OKAY, 1);
    lite_write(REG_GAU_HI, 32'(GAU_BASE[39:32]), 4'hf, OKAY, 2);
    write_register(REG_CB_LO, CB_BASE[31:0]);
    write_register(REG_CB_HI, 32'(CB_BASE[39:32]));
  endtask

  task automatic start_core(input logic [3:0] shift);
    write_bases();
    write_register(REG_SHIFT, 32'(shift));
    core_shift = shift;
    write_register(REG_CTRL, 32'd1);
    wait_running("start");
  endtask

  task automatic power_on();
    repeat (8) @(posedge clk);
    checks_on = 1'b1;
    dram_enable = 1'b1;
    repeat (12) @(posedge clk);
    @(posedge lite_clk);
    lite_settle();
    core_release_cycle = cycle;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    generation = 4'd1;
    wait_cycles(4);
  endtask

  // Waits for every queued ID to be taken and answered, while feature frames may wait.
  task automatic wait_answered(input longint limit, input string what);
    longint start;
    logic queued;

    start = cycle;
    queued = 1'b1;
    while (queued || !answered()) begin
      queued = sen_tvalid || sen_inject.size() > 0;
      for (int s = 0; s < STREAMS; s++) if (sen_queue[s].size() > 0) queued = 1'b1;
      step();
      if (cycle - start > limit) fail($sformatf("scores missing after %0d cycles (%s)", limit, what));
    end
  endtask

  task automatic wait_quiet(input longint limit, input string what);
    longint start;

    start = cycle;
    while (!quiet()) begin
      step();
      if (cycle - start > limit) fail($sformatf("traffic not finished after %0d cycles (%s)", limit, what));
    end
  endtask

  task automatic check_counters(input logic exact_gaussians);
    logic [31:0] sent;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    logic [31:0] gaussians;

    read_register(REG_SCORES_SENT, sent);
    read_register(REG_CACHE_HITS, hits);
    read_register(REG_CACHE_MISSES, misses);
    read_register(REG_MERGES, merges);
    read_register(REG_GAUSSIANS, gaussians);
    if (longint'(sent) != scores_seen) fail($sformatf("SCORES_SENT %0d, the bench saw %0d", sent, scores_seen));
    if (longint'(hits) != hits_seen) fail($sformatf("CACHE_HITS %0d, the bench saw %0d hits", hits, hits_seen));
    if (longint'(hits) + longint'(misses) + longint'(merges) != ids_accepted)
      fail($sformatf("CACHE_HITS %0d + CACHE_MISSES %0d + MERGES %0d is not the %0d IDs accepted", hits, misses,
                     merges, ids_accepted));
    if (exact_gaussians && longint'(gaussians) != gauss_low)
      fail($sformatf("GAUSSIANS %0d, expected %0d", gaussians, gauss_low));
    if (longint'(gaussians) < gauss_low || longint'(gaussians) > gauss_high)
      fail($sformatf("GAUSSIANS %0d outside %0d to %0d", gaussians, gauss_low, gauss_high));
  endtask

  task automatic check_idle();
    logic [31:0] status;

    wait_cycles(40);
    read_register(REG_STATUS, status);
    if (status[11:8] != 4'hf || status[2:0] != 3'b100)
      fail($sformatf("STATUS %h after all frames ended, expected every stream IDLE and running", status));
  endtask

  // STIMULUS
  task automatic push_frame(input int s, input vector_t features, input logic [4:0] last_flags = 5'b10000);
    frame_t frame;

    frame.features = features;
    frame.last_flags = last_flags;
    feature_queue[s].push_back(frame);
  endtask

  task automatic push_id(input int s, input logic [15:0] id, input logic last, input int delay = 0);
    item_t item;

    item.id = id;
    item.last = last;
    item.delay = delay;
    sen_queue[s].push_back(item);
  endtask

  // A list of distinct workload senones, from a random start with an odd stride.
  task automatic push_distinct_list(input int s, input int length, input logic last, input int delay = 0);
    int start;
    int stride;

    start = random_below(test_rng, 32768);
    stride = 2 * random_below(test_rng, 16384) + 1;
    for (int k = 0; k < length; k++)
      push_id(s, 16'((start + k * stride) % 32768), last && k == length - 1, k == 0 ? delay : 0);
  endtask

  task automatic push_mixed_list(input int s, input int length, input int error_percent, input int delay);
    logic [15:0] ids [$];
    logic [15:0] id;
    int pick;

    for (int k = 0; k < length; k++) begin
      pick = random_below(test_rng, 100);
      if (ids.size() > 0 && pick < 15) id = ids[random_below(test_rng, ids.size())];
      else if (ids.size() > 0 && pick < 22) id = {6'(random_next(test_rng)), ids[random_below(test_rng, ids.size())][9:0]};
      else if (pick < 60) id = 16'(random_below(test_rng, 32768));
      else id = varied_id(test_rng, error_percent);
      ids.push_back(id);
      push_id(s, id, k == length - 1, k == 0 ? delay : 0);
    end
  endtask

  task automatic push_busy_list(input int s, input int length);
    logic [15:0] id;
    int pick;

    for (int k = 0; k < length; k++) begin
      pick = random_below(test_rng, 100);
      if (pick < 25) id = {ID_NO_GAUSSIAN, 8'(random_next(test_rng))};
      else if (pick < 50) id = {ID_HEADER_ERROR, 8'(random_next(test_rng))};
      else if (pick < 60) id = {ID_RECORD_ERROR, 8'(random_below(test_rng, 64))};
      else if (pick < 88) id = few_gaussian_id(test_rng);
      else id = 16'(random_below(test_rng, 32768));
      push_id(s, id, k == length - 1);
    end
  endtask

  task automatic wait_accepted(input int s, input longint after);
    longint start;

    start = cycle;
    while (last_accept[s] < after) begin
      step();
      if (cycle - start > 5000) fail($sformatf("stream %0d ID not accepted", s));
    end
  endtask

  // MODEL SELF-CHECK
  task automatic check_model();
    vector_t zero;
    gauss_scores_t scores;

    if (logadd_table(0) != 42 || logadd_table(1) != 41 || logadd_table(42) != 24 || logadd_table(248) != 1 ||
        logadd_table(249) != 0 || logadd_table(255) != 0)
      fail($sformatf("log-add table %0d %0d %0d %0d %0d", logadd_table(0), logadd_table(1), logadd_table(42),
                     logadd_table(248), logadd_table(249)));
    for (int n = 1; n < 256; n++)
      if (logadd_table(n) > logadd_table(n - 1)) fail("log-add table is not monotonic");
    if (logadd(-20'sd1000, -20'sd1000) != -20'sd958) fail("logadd(-1000, -1000)");
    if (logadd(SCORE_MAX, SCORE_MAX) != SCORE_MAX) fail("logadd saturation");
    if (logadd(20'sd0, -20'sd300) != 20'sd0) fail("logadd beyond the table");
    if (sat20(-longint'(1) <<< 40) != SCORE_MIN || sat20(longint'(1) <<< 40) != SCORE_MAX) fail("sat20");
    if (product(8'sh80, 8'sh7f, 8'hff) != 20'(65025 * 255 / 16)) fail("product at full range");
    zero = '0;
    if (gaussian_score(31'd4096, 20'sd10, -20'sd20, 4'd4) != -20'sd266) fail("Gaussian score");
    scores = '0;
    if (senone_score(scores, 5'd16, 16'h0000) != SCORE_MIN) fail("senone score of an empty selection");
    scores[3] = 20'sd5;
    scores[9] = -20'sd7;
    if (senone_score(scores, 5'd31, 16'h0208) != logadd(20'sd5, -20'sd7)) fail("senone score of two Gaussians");
    if (senone_score(scores, 5'd9, 16'h0208) != 20'sd5) fail("senone score count rule");
    if (codeword_of(codeword_vector(7)) != 5'd7 || codeword_of(codeword_vector(21)) != 5'd5 ||
        codeword_of(codeword_vector(31)) != 5'd16)
      fail("nearest codeword on a tie");
    if (distance(zero, zero, zero) != '0) fail("distance of zero vectors");
  endtask

  // RUNS
  task automatic run_workload();
    int frames;
    int length;
    int unit;
    int first;
    int count;
    longint cycles;
    longint window;

    frames = 2;
    length = 100;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("length=%d", length));
    start_core(4'd8);
    for (int f = 0; f < frames; f++)
      for (int s = 0; s < STREAMS; s++) begin
        push_frame(s, random_vector(test_rng, 2));
        push_distinct_list(s, length, 1'b1);
      end
    wait_quiet(longint'(frames) * STREAMS * length * 200 + 20000, "workload");
    check_counters(1'b1);
    check_idle();
    if (total_hits != 0) fail("cache hits in a workload of distinct senones");

    // The window starts once the first coarse passes are long over and ends at the first
    // score_tlast, before any stream's next coarse pass, with a whole multiple of LANES Gaussians.
    unit = LANES;
    for (int g = 8; g > 0; g--) if (LANES % g == 0 && 8 % g == 0) begin
      unit = LANES / g;
      break;
    end
    first = 48;
    count = ((first_tlast_misses - 1 - first) / unit) * unit;
    if (count < 8 * unit) fail($sformatf("steady window too short (%0d senones)", count));
    window = miss_cycles[first + count] - miss_cycles[first];
    $display("FIGURE lane_cycles_per_gaussian_x1000 %0d", 1000 * LANES * window / (8 * count));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles_per_gaussian_x1000 %0d", 1000 * window / (8 * count));
    cycles = last_score_cycle - first_accept_cycle;
    $display("FIGURE run_lane_cycles_per_gaussian_x1000 %0d", 1000 * LANES * cycles / total_gaussians);
    $display("workload: %0d senones, %0d Gaussians, window of %0d senones over %0d cycles, run of %0d cycles",
             total_scores, total_gaussians, count, window, cycles);
  endtask

  task automatic run_timing();
    logic [15:0] ids [$];
    logic [15:0] id;
    logic [15:0] fresh;
    longint accepted;
    longint hits_before;
    int miss_latency;
    int merged;
    int hit_after;
    int overlap;
    longint scores_before;
    logic [31:0] misses_before;
    logic [31:0] misses;
    logic [31:0] merges_before;
    logic [31:0] merges;

    start_core(4'd6);

    // CACHE HIT LATENCY
    push_frame(0, random_vector(test_rng, 2));
    fresh = 16'h0100;
    for (int k = 0; k < 6; k++) begin
      ids.push_back(fresh);
      push_id(0, fresh, 1'b0);
      fresh += 16'h0035;
    end
    wait_answered(5000, "hit latency setup");
    wait_cycles(64);
    latency_check = 1'b1;
    foreach (ids[k]) begin
      hits_before = hits_seen;
      push_id(0, ids[k], 1'b0);
      wait_answered(200, "hit latency");
      if (hits_seen == hits_before) fail($sformatf("ID %h sent again in the same frame did not hit", ids[k]));
      wait_cycles(20);
    end
    latency_check = 1'b0;
    if (latency_checked != 6) fail($sformatf("%0d hit latencies checked, expected 6", latency_checked));
    $display("timing: cache hits answered within %0d cycles", latency_worst);

    // REPEATS AROUND A COMPLETION
    // Each senone is repeated three times over about eight cycles, so that several merged
    // requests wait in its entry at the completion, and only the first request misses.
    push_id(0, fresh, 1'b0);
    fresh += 16'h0035;
    wait_answered(5000, "miss latency");
    miss_latency = last_latency;
    $display("timing: miss latency %0d cycles", miss_latency);
    merged = 0;
    hit_after = 0;
    read_register(REG_CACHE_MISSES, misses_before);
    for (int offset = -20; offset <= 6; offset++) begin
      id = fresh;
      fresh += 16'h0035;
      accepted = cycle;
      push_id(0, id, 1'b0);
      wait_accepted(0, accepted);
      accepted = last_accept[0];
      while (cycle < accepted + longint'(miss_latency + offset - 1)) step();
      hits_before = hits_seen;
      push_id(0, id, 1'b0);
      push_id(0, id, 1'b0, 2);
      push_id(0, id, 1'b0, 3);
      wait_answered(5000, "repeats around a completion");
      merged += 3 - int'(hits_seen - hits_before);
      if (hits_seen > hits_before) hit_after++;
      wait_cycles(8);
    end
    read_register(REG_CACHE_MISSES, misses);
    $display("timing: repeats around the completion, %0d merged, %0d senones with a hit", merged, hit_after);
    if (merged < 6 || hit_after == 0) fail("the repeats did not straddle the completions");
    if (misses - misses_before != 32'd27)
      fail($sformatf("CACHE_MISSES rose by %0d over 27 repeated senones, expected 27", misses - misses_before));

    // NEXT FRAME WAITING AT THE LAST ID
    push_frame(0, random_vector(test_rng, 0));
    wait_cycles(16);
    hits_before = hits_seen;
    push_id(0, ids[0], 1'b1);
    wait_answered(5000, "last ID as a hit");
    if (hits_seen == hits_before) fail("the last ID of the list did not hit");
    push_distinct_list(0, 3, 1'b1);

    push_frame(1, random_vector(test_rng, 2));
    push_distinct_list(1, 5, 1'b0);
    wait_answered(5000, "stream 1 list");
    push_frame(1, random_vector(test_rng, 2));
    wait_cycles(64);
    push_id(1, fresh, 1'b1);
    fresh += 16'h0035;
    wait_answered(5000, "last ID as a miss");
    push_id(1, 16'h2222, 1'b0);
    push_id(1, 16'h3333, 1'b0);
    push_id(1, 16'h2222, 1'b1);
    push_frame(1, random_vector(test_rng, 0));
    wait_answered(5000, "last ID as a repeat in flight");
    push_distinct_list(1, 3, 1'b1);
    wait_quiet(10000, "next frames");

    // FILL AGAINST A RUN OF HITS ON THE SAME CACHE
    for (int pair = 0; pair < 2; pair++) begin
      int hitter;
      int filler;

      hitter = 2 * pair + 1;
      filler = 2 * pair;
      ids.delete();
      push_frame(hitter, random_vector(test_rng, 2));
      push_frame(filler, random_vector(test_rng, 2));
      for (int k = 0; k < 16; k++) begin
        ids.push_back(16'h4000 + 16'h0041 * 16'(k) + 16'(pair));
        push_id(hitter, ids[k], 1'b0);
      end
      wait_answered(5000, "hit run setup");
      wait_cycles(32);
      accepted = cycle;
      for (int k = 0; k < 8; k++) push_id(filler, 16'h5000 + 16'h0053 * 16'(k) + 16'(pair), k == 7);
      wait_accepted(filler, accepted);
      while (cycle < last_accept[filler] + longint'(miss_latency - 40)) step();
      for (int r = 0; r < 6; r++) foreach (ids[k]) push_id(hitter, ids[k], r == 5 && k == 15);
      overlap = 0;
      accepted = cycle;
      while (!quiet()) begin
        scores_before = stream_scores[filler];
        step();
        if (stream_scores[filler] > scores_before && sen_queue[hitter].size() > 0) overlap++;
        if (cycle - accepted > 10000) fail("fill against hits did not finish");
      end
      if (overlap == 0) fail($sformatf("no senone of stream %0d completed during the run of hits", filler));
    end

    // REPLAYED LAST SCORES
    // The last ID of the list repeats a senone in flight, so score_tlast rides on a replay.
    // In the first pass twelve repeats wait in the entry while score_tready is held low over the
    // completion, so that the replays outlast the score FIFO. In the second, four repeats
    // straddle the completion.
    for (int spread = 0; spread < 2; spread++) begin
      read_register(REG_CACHE_MISSES, misses_before);
      push_frame(0, random_vector(test_rng, 2));
      while (!frame_open[0]) step();
      wait_cycles(240);
      id = fresh;
      fresh += 16'h0035;
      accepted = cycle;
      push_id(0, id, 1'b0);
      wait_accepted(0, accepted);
      accepted = last_accept[0];
      if (spread == 0) begin
        for (int k = 0; k < 12; k++) push_id(0, id, k == 11);
        while (cycle < accepted + longint'(miss_latency - 40)) step();
        score_stall_percent = 100;
        wait_cycles(80);
        score_stall_percent = 0;
      end else begin
        while (cycle < accepted + longint'(miss_latency - 5)) step();
        push_id(0, id, 1'b0);
        push_id(0, id, 1'b0, 2);
        push_id(0, id, 1'b0, 2);
        push_id(0, id, 1'b1, 3);
      end
      wait_quiet(5000, "replayed last scores");
      read_register(REG_CACHE_MISSES, misses);
      if (misses - misses_before != 32'd1)
        fail($sformatf("CACHE_MISSES rose by %0d for one repeated senone", misses - misses_before));
    end

    // REPLAYS OF ONE ENTRY
    // Nine requests of one senone are all merged long before it completes, so its entry owes
    // nine scores. With no hit and no other senone in flight they leave one a cycle.
    read_register(REG_MERGES, merges_before);
    push_frame(0, random_vector(test_rng, 2));
    while (!frame_open[0]) step();
    id = fresh;
    fresh += 16'h0035;
    traced_stream = 0;
    traced_id = id;
    traced_cycles.delete();
    for (int k = 0; k < 9; k++) push_id(0, id, k == 8);
    wait_quiet(5000, "replays of one entry");
    traced_stream = -1;
    read_register(REG_MERGES, merges);
    if (merges - merges_before != 32'd8)
      fail($sformatf("MERGES rose by %0d for nine requests of one senone in flight, expected 8",
                     merges - merges_before));
    if (traced_cycles.size() != 9)
      fail($sformatf("%0d scores seen for nine requests of one senone", traced_cycles.size()));
    if (traced_cycles[8] - traced_cycles[0] != 8)
      fail($sformatf("the nine scores owed by one tracker entry left over %0d cycles, expected one a cycle (9)",
                     traced_cycles[8] - traced_cycles[0] + 1));
    $display("timing: nine replays of one entry in %0d cycles", traced_cycles[8] - traced_cycles[0] + 1);

    // BACK-TO-BACK REPEATS
    push_frame(2, random_vector(test_rng, 2));
    push_frame(3, random_vector(test_rng, 2));
    while (!(frame_open[2] && frame_open[3])) step();
    wait_cycles(240);
    back_to_back('{'{2'd2, 16'h6001, 1'b0}, '{2'd2, 16'h6001, 1'b0}}, 1, 1);
    back_to_back('{'{2'd2, 16'h6102, 1'b0}, '{2'd2, 16'h6102, 1'b0}, '{2'd2, 16'h6102, 1'b0}}, 1, 2);
    back_to_back('{'{2'd2, 16'h6203, 1'b0}, '{2'd3, 16'h6203, 1'b0}}, 2, 0);
    back_to_back('{'{2'd3, 16'h6304, 1'b0}, '{2'd3, 16'h6704, 1'b0}}, 2, 0);
    back_to_back('{'{2'd3, 16'h6405, 1'b0}, '{2'd3, 16'h6404, 1'b0}}, 2, 0);
    back_to_back('{'{2'd2, 16'h6506, 1'b0}, '{2'd2, 16'h6517, 1'b0}, '{2'd2, 16'h6506, 1'b0}}, 2, 1);
    back_to_back('{'{2'd3, 16'h6608, 1'b0}, '{2'd3, 16'h6608, 1'b0}, '{2'd2, 16'h6608, 1'b0}, '{2'd2, 16'h6608, 1'b0}},
                 2, 2);
    back_to_back('{'{2'd2, 16'h6809, 1'b0}, '{2'd2, 16'h6809, 1'b0}, '{2'd3, 16'h680a, 1'b1}, '{2'd2, 16'h6809, 1'b1}},
                 2, 2);
    wait_quiet(5000, "back-to-back repeats");
    check_counters(1'b0);
    check_idle();
  endtask

  // Offers the beats in consecutive cycles to a quiet core, and checks the counters for them.
  task automatic back_to_back(input senone_beat_t beats [$], input int misses_expected, input int merges_expected);
    logic [31:0] misses_before;
    logic [31:0] merges_before;
    logic [31:0] misses;
    logic [31:0] merges;
    longint hits_before;

    read_register(REG_CACHE_MISSES, misses_before);
    read_register(REG_MERGES, merges_before);
    hits_before = hits_seen;
    foreach (beats[k]) sen_inject.push_back(beats[k]);
    wait_answered(5000, "back-to-back repeats");
    if (accept_run < beats.size())
      fail($sformatf("%0d IDs offered back to back were not taken in consecutive cycles", beats.size()));
    read_register(REG_CACHE_MISSES, misses);
    read_register(REG_MERGES, merges);
    if (hits_seen != hits_before) fail("a cache hit among IDs new to the frame");
    if (misses - misses_before != 32'(misses_expected) || merges - merges_before != 32'(merges_expected))
      fail($sformatf("CACHE_MISSES rose by %0d and MERGES by %0d for IDs %h back to back, expected %0d and %0d",
                     misses - misses_before, merges - merges_before, beats[0].id, misses_expected, merges_expected));
  endtask

  // The mix run keeps the ports busy with senones that complete without a Gaussian (no selection
  // or a header error) among ones of few Gaussians, so that their completions meet the lanes'.
  task automatic run_stress(input logic mix);
    int frames;
    int length;
    logic [3:0] shift;

    frames = mix ? 10 : 6;
    void'($value$plusargs("frames=%d", frames));
    shift = (seed % 3 == 0) ? 4'd15 : (seed % 3 == 1) ? 4'd8 : 4'd2;
    if (mix) begin
      score_stall_percent = 5;
    end else begin
      feat_gap_percent = 30;
      sen_gap_percent = 20;
      sen_pause = '{0, 3, 12, 60};
      score_stall_percent = 30;
      ar_gap_percent = 20;
      r_gap_percent = 20;
    end
    start_core(shift);
    for (int f = 0; f < frames; f++)
      for (int s = 0; s < STREAMS; s++) begin
        length = (random_below(test_rng, 4) == 0) ? 1 + random_below(test_rng, 3) : 8 + random_below(test_rng, 40);
        push_frame(s, random_vector(test_rng, random_below(test_rng, 3)));
        if (mix) push_busy_list(s, length);
        else push_mixed_list(s, length, 4, random_below(test_rng, 2) ? 0 : random_below(test_rng, 600));
      end
    wait_quiet(400000, "stress");
    score_stall_percent = 0;
    check_counters(1'b0);
    check_idle();
    $display("%s: %0d scores, %0d hits, %0d errors", test_name, total_scores, total_hits, total_errors);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] ids [STREAMS][$];
    vector_t features [STREAMS];
    longint start;
    longint scores_before;
    int late;

    start_core(4'd8);

    // BOTH RESETS WITH OWED BEATS
    for (int s = 0; s < STREAMS; s++) begin
      features[s] = random_vector(test_rng, 2);
      push_frame(s, features[s]);
      for (int k = 0; k < 40; k++) begin
        ids[s].push_back(16'(16'h0200 * s + 16'h0011 * k));
        push_id(s, ids[s][k], 1'b0);
      end
    end
    start = cycle;
    while (scores_seen < 60 || owed_beats < 24) begin
      step();
      if (cycle - start > 20000) fail("no owed beats to test the reset with");
    end
    $display("resets: both resets with %0d beats owed and %0d scores out", owed_beats, scores_seen);
    #(period_ns * 0.3);
    core_assert_cycle = cycle;
    lite_assert_cycle = lite_cycle;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    wait_cycles(24);
    @(posedge lite_clk);
    lite_settle();
    core_release_cycle = cycle;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    generation = 4'd1;
    lite_read(REG_STATUS, data, response, 1'b0);
    if (response != OKAY || data != status_value(1'b1, 1'b0, 1'b0, 4'h0))
      fail($sformatf("STATUS %h in the first cycle after both resets", data));
    expect_read(REG_HDR_LO, 32'd0);
    expect_read(REG_CB_HI, 32'd0);
    expect_read(REG_SHIFT, 32'd0);
    while (cycle < core_release_cycle + SWEEP_CYCLES) step();
    if (owed_beats != 0) fail($sformatf("%0d beats still owed at the end of the cache sweep", owed_beats));
    start_core(4'd8);
    for (int s = 0; s < STREAMS; s++) begin
      features[s] = (s == 0) ? features[s] : random_vector(test_rng, 2);
      push_frame(s, features[s]);
      foreach (ids[s][k]) push_id(s, ids[s][k], 1'b0, 0);
    end
    wait_answered(40000, "same IDs after both resets");
    if (total_hits != 0) fail("cache hits from before both resets");

    // LITE RESET ALONE
    sen_pause = '{2, 2, 2, 2};
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 30; k++) push_id(s, 16'(16'h4000 + 16'h0200 * s + 16'h0013 * k), 1'b0);
    for (int k = 0; k < 30; k++) push_id(3, 16'(16'h6000 + 16'h0017 * k), 1'b0);
    scores_before = scores_seen;
    wait_cycles(40);
    feature_inject.push_back('{tid: 2'd3, data: 64'h0123_4567_89ab_cdef, last: 1'b0});
    start = cycle;
    while (scores_seen < scores_before + 8) begin
      step();
      if (cycle - start > 5000) fail("no scoring for the lite reset");
    end
    scores_before = scores_seen;
    #(period_ns * 0.3);
    lite_assert_cycle = lite_cycle;
    lite_rst_n = 1'b0;
    wait_cycles(60);
    @(posedge lite_clk);
    lite_settle();
    lite_rst_n = 1'b1;
    lite_read(REG_ID, data, response, 1'b0);
    if (response != OKAY || data != ID_VALUE) fail($sformatf("ID read %h in the first cycle after the lite reset", data));
    expect_read(REG_HDR_LO, 32'd0);
    expect_read(REG_GAU_HI, 32'd0);
    expect_read(REG_SHIFT, 32'd0);
    expect_read(REG_STATUS, status_value(1'b0, 1'b0, 1'b1, 4'h0), 32'h0000_00ff);
    expect_read(REG_EVENTS, 32'h1);
    expect_read(REG_EVENTS, 32'h0);
    if (scores_seen == scores_before) fail("no score left while the register block was in reset");
    wait_answered(40000, "scoring across the lite reset");

    // CORE RESET ALONE
    write_bases();
    write_register(REG_SHIFT, 32'd5);
    for (int s = 0; s < STREAMS; s++) ids[s].delete();
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 30; k++) begin
        ids[s].push_back(16'(16'h1000 + 16'h0200 * s + 16'h0007 * k));
        push_id(s, ids[s][k], 1'b0);
      end
    start = cycle;
    while (scores_seen < ids_accepted / 2 || owed_beats < 24 || scores_seen < 20) begin
      step();
      if (cycle - start > 20000) fail("no owed beats to test the core reset with");
    end
    $display("resets: core reset with %0d beats owed", owed_beats);
    #(period_ns * 0.3);
    core_assert_cycle = cycle;
    rst_n = 1'b0;
    wait_cycles(6);
    lite_write(REG_CTRL, 32'd1, 4'h1, OKAY);
    core_shift = 4'd5;
    read_register(REG_STATUS, data);
    if (data[2:0] != 3'b011) fail($sformatf("STATUS %h during the core reset with START written", data));
    wait_cycles(10);
    @(posedge lite_clk);
    lite_settle();
    core_release_cycle = cycle;
    rst_n = 1'b1;
    r_hold = 1'b1;
    generation = generation + 4'd1;
    lite_read(REG_STATUS, data, response, 1'b0);
    if (response != OKAY || data[2:0] != 3'b011)
      fail($sformatf("STATUS %h in the first cycle after the core reset, expected CORE_RESET and CMD_PENDING", data));
    while (cycle < core_release_cycle + SWEEP_CYCLES + 150) step();
    late = owed_beats;
    r_hold = 1'b0;
    $display("resets: %0d owed beats of the old generation return after the sweep", late);
    wait_running("start written during the core reset");
    for (int s = 0; s < STREAMS; s++) begin
      push_frame(s, s == 0 ? features[0] : random_vector(test_rng, 2));
      foreach (ids[s][k]) push_id(s, ids[s][k], k == ids[s].size() - 1);
    end
    wait_quiet(40000, "same IDs after the core reset");
    if (total_hits != 0) fail("cache hits from before the core reset");
    check_counters(1'b1);
    check_idle();
  endtask

  // Record-error senone k of a stream, of one of the first kinds_used kinds.
  function automatic logic [15:0] early_error_id(input int s, input int k, input int kinds_used = 5);
    logic [2:0] kinds [5] = '{3'd1, 3'd2, 3'd7, 3'd4, 3'd6};

    return {ID_RECORD_ERROR, 2'(k / 4), 1'b1, 2'(k), kinds[(s + k) % kinds_used]};
  endfunction

  task automatic run_corners();
    logic [31:0] data;
    logic [1:0] response;
    logic address_done;
    logic data_done;
    logic taken;
    longint errors_before;
    logic [15:0] id;

    wait_cycles(SWEEP_CYCLES + 40);

    // REGISTERS AT RESET
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_ID + 12'h3, ID_VALUE);
    expect_read(REG_STATUS, status_value(1'b0, 1'b0, 1'b0, 4'h0));
    expect_read(REG_EVENTS, 32'h0);
    for (logic [11:0] a = REG_HDR_LO; a <= REG_SHIFT; a += 4) expect_read(a, 32'h0);
    for (logic [11:0] a = REG_SCORES_SENT; a <= REG_GAUSSIANS; a += 4) expect_read(a, 32'h0);

    // ACCESS RULES
    lite_read(12'h02c, data, response);
    if (response != SLVERR) fail("read of unmapped offset 02c not answered SLVERR");
    lite_read(12'h044, data, response);
    if (response != SLVERR) fail("read of unmapped offset 044 not answered SLVERR");
    lite_read(12'hffc, data, response);
    if (response != SLVERR) fail("read of unmapped offset ffc not answered SLVERR");
    lite_write(12'h02c, 32'hffff_ffff, 4'hf, SLVERR);
    lite_write(REG_ID, 32'h0, 4'hf, SLVERR);
    lite_write(REG_STATUS, 32'hffff_ffff, 4'hf, SLVERR, 1);
    lite_write(REG_GAUSSIANS, 32'hffff_ffff, 4'hf, SLVERR, 2);
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_GAUSSIANS, 32'h0);
    expect_read(REG_STATUS, status_value(1'b0, 1'b0, 1'b0, 4'h0));
    write_register(REG_HDR_LO, 32'hffff_ffff);
    expect_read(REG_HDR_LO, 32'hffff_ff80);
    write_register(REG_HDR_HI, 32'hffff_ffff);
    expect_read(REG_HDR_HI, 32'h0000_00ff);
    write_register(REG_GAU_LO, 32'hffff_ffff);
    expect_read(REG_GAU_LO, 32'hffff_ff80);
    write_register(REG_CB_LO, 32'hffff_ffff);
    expect_read(REG_CB_LO, 32'hffff_f000);
    write_register(REG_SHIFT, 32'hffff_ffff);
    expect_read(REG_SHIFT, 32'h0000_000f);
    lite_write(REG_HDR_LO, 32'h0, 4'hf, OKAY, 1);
    lite_write(REG_HDR_LO, 32'haabb_ccdd, 4'b0100, OKAY, 2);
    expect_read(REG_HDR_LO, 32'h00bb_0000);
    lite_write(REG_HDR_LO, 32'h1122_33c4, 4'b1001, OKAY);
    expect_read(REG_HDR_LO, 32'h11bb_0080);

    // READ AND WRITE IN ONE CYCLE
    @(posedge lite_clk);
    lite_settle();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_SHIFT;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'd3;
    s_axil_wstrb = 4'hf;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_SHIFT;
    @(posedge lite_clk);
    if (!(s_axil_awready && s_axil_wready && s_axil_arready)) fail("read and write in one cycle not both taken at once");
    lite_settle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    @(posedge lite_clk);
    if (!s_axil_rvalid || !s_axil_bvalid) fail("read and write in one cycle not both answered in the next cycle");
    if (s_axil_rdata != 32'hf) fail($sformatf("read beside a write returned %h, expected the old value f", s_axil_rdata));
    expect_read(REG_SHIFT, 32'd3);

    // WRITE HELD BY ITS B RESPONSE
    s_axil_bready = 1'b0;
    lite_write(REG_HDR_LO, 32'h0000_1180, 4'hf, OKAY);
    lite_settle();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_GAU_LO;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0000_2280;
    s_axil_wstrb = 4'hf;
    repeat (6) begin
      @(posedge lite_clk);
      if (!s_axil_bvalid || s_axil_bresp != OKAY) fail("B response dropped or changed before s_axil_bready");
      if (s_axil_awready || s_axil_wready) fail("a write address or data taken while the B response waits");
    end
    lite_settle();
    s_axil_bready = 1'b1;
    @(posedge lite_clk);
    if (!s_axil_bvalid) fail("B response dropped before s_axil_bready");
    address_done = 1'b0;
    data_done = 1'b0;
    for (int k = 0; k < 20 && !(address_done && data_done); k++) begin
      lite_settle();
      @(posedge lite_clk);
      if (s_axil_bvalid) fail("B response before the held write was taken");
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      lite_settle();
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    if (!(address_done && data_done)) fail("write offered during a waiting B response was never taken");
    @(posedge lite_clk);
    if (!s_axil_bvalid || s_axil_bresp != OKAY) fail("no B response in the cycle after the held write was taken");
    expect_read(REG_HDR_LO, 32'h0000_1180);
    expect_read(REG_GAU_LO, 32'h0000_2280);

    // READ HELD BY ITS R RESPONSE
    s_axil_rready = 1'b0;
    lite_read(REG_HDR_LO, data, response);
    if (data != 32'h0000_1180 || response != OKAY) fail($sformatf("read of HDR_BASE_LO returned %h", data));
    lite_settle();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_GAU_LO;
    repeat (6) begin
      @(posedge lite_clk);
      if (!s_axil_rvalid || s_axil_rdata != data || s_axil_rresp != response)
        fail("R response dropped or changed before s_axil_rready");
      if (s_axil_arready) fail("a read address taken while the R response waits");
    end
    lite_settle();
    s_axil_rready = 1'b1;
    @(posedge lite_clk);
    if (!s_axil_rvalid) fail("R response dropped before s_axil_rready");
    address_done = 1'b0;
    for (int k = 0; k < 20 && !address_done; k++) begin
      lite_settle();
      @(posedge lite_clk);
      if (s_axil_rvalid) fail("R response before the held read was taken");
      address_done = s_axil_arvalid && s_axil_arready;
    end
    if (!address_done) fail("read offered during a waiting R response was never taken");
    lite_settle();
    s_axil_arvalid = 1'b0;
    @(posedge lite_clk);
    if (!s_axil_rvalid || s_axil_rdata != 32'h0000_2280) fail("held read of GAU_BASE_LO not answered with its value");

    // HALF WRITES DROPPED BY THE LITE RESET
    // Data without its address, and then an address without its data, are taken just before a
    // lite reset. Neither may join the fresh write after it.
    for (int half = 0; half < 2; half++) begin
      @(posedge lite_clk);
      lite_settle();
      if (half == 0) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = 32'hdead_bf80;
        s_axil_wstrb = 4'hf;
      end else begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = REG_SHIFT;
      end
      taken = 1'b0;
      for (int k = 0; k < 20 && !taken; k++) begin
        @(posedge lite_clk);
        taken = (s_axil_wvalid && s_axil_wready) || (s_axil_awvalid && s_axil_awready);
        lite_settle();
      end
      if (!taken) fail("lone write address or data not taken");
      s_axil_wvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      @(posedge lite_clk);
      if (s_axil_bvalid) fail("B response to half a write");
      lite_settle();
      lite_assert_cycle = lite_cycle;
      lite_rst_n = 1'b0;
      wait_cycles(16);
      @(posedge lite_clk);
      lite_settle();
      lite_rst_n = 1'b1;
      if (half == 0) begin
        lite_write(REG_HDR_LO, 32'h0000_3380, 4'hf, OKAY);
        expect_read(REG_HDR_LO, 32'h0000_3380);
      end else begin
        lite_write(REG_CB_LO, 32'h0000_5000, 4'hf, OKAY, 2);
        expect_read(REG_CB_LO, 32'h0000_5000);
        expect_read(REG_SHIFT, 32'd0);
      end
    end

    // CTRL WITHOUT START
    write_register(REG_CTRL, 32'd0);
    wait_cycles(400);
    if (cb_bursts != 0) fail("a write of 0 to CTRL started the core");
    expect_read(REG_STATUS, status_value(1'b0, 1'b0, 1'b0, 4'h0));

    // TIES, COUNTS, MASKS AND READ ERRORS
    start_core(4'd4);
    feat_gap_percent = 20;
    sen_pause = '{1, 4, 0, 9};
    score_stall_percent = 20;
    r_gap_percent = 10;
    push_frame(0, codeword_vector(7));
    push_frame(1, codeword_vector(21));
    push_frame(2, codeword_vector(31));
    push_frame(3, near_codeword(test_rng, 16));
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 8; k++) push_id(s, 16'h8000 + 16'(k), 1'b0);
      for (int k = 0; k < 4; k++) push_id(s, {ID_HEADER_ERROR, 8'(k)}, 1'b0);
      for (int k = 0; k < 6; k++) push_id(s, {ID_RECORD_ERROR, 8'(k)}, 1'b0);
      push_id(s, {ID_HEADER_ERROR, 8'd0}, 1'b0);
      push_id(s, {ID_HEADER_ERROR, 8'd1}, 1'b0);
      push_id(s, {ID_RECORD_ERROR, 8'd1}, 1'b0);
      push_id(s, ID_MASK_ZERO, 1'b0);
      push_mixed_list(s, 20, 0, 0);
    end
    wait_quiet(60000, "corner senones");
    if (frame_codeword[0] != 5'd7 || frame_codeword[1] != 5'd5 || frame_codeword[2] != 5'd16 ||
        frame_codeword[3] == 5'd31)
      fail("tie frames did not give the lower codeword in the model");
    if (total_errors == 0) fail("no read error reached a score");
    expect_read(REG_EVENTS, 32'h4);
    expect_read(REG_EVENTS, 32'h0);

    // READ ERRORS BEFORE THE LAST GAUSSIAN
    // Record-error senones by their low ID bits: 1 fails on the first of two Gaussians, 2 on the
    // middle of three, 7 on the first and third of four, 6 on the second and fourth of four, and
    // 4 never fails. Three are sent alone, each with its own EVENTS read.
    push_frame(0, random_vector(test_rng, 2));
    for (int k = 0; k < 3; k++) begin
      errors_before = total_errors;
      id = early_error_id(0, k == 2 ? 3 : k);
      push_id(0, id, k == 2);
      wait_answered(5000, "early read errors");
      if ((total_errors > errors_before) != (k != 2))
        fail($sformatf("record-error senone %h scored with an unexpected error bit", id));
      expect_read(REG_EVENTS, total_errors > errors_before ? 32'h4 : 32'h0);
    end
    wait_quiet(5000, "early read errors");

    // Sixty-four of kinds 1, 2 and 7 are all taken well before the first completes, so each
    // tracker entry holds one whose last Gaussian is good. In the second pass each is repeated
    // at once, so that every entry also takes a merge.
    for (int pass = 0; pass < 2; pass++) begin
      errors_before = total_errors;
      for (int s = 0; s < STREAMS; s++) begin
        push_frame(s, random_vector(test_rng, 2));
        for (int k = 0; k < 16 * (pass + 1); k++)
          push_id(s, early_error_id(s, k % 16, 3), k == 16 * (pass + 1) - 1);
      end
      wait_quiet(20000, "early read errors in every entry");
      if (total_errors - errors_before != 64 * (pass + 1)) fail("early read errors did not all reach their scores");
      expect_read(REG_EVENTS, 32'h4);
    end

    // PROTOCOL EVENTS
    push_frame(0, random_vector(test_rng, 0));
    for (int k = 0; k < 24; k++) push_id(0, 16'(16'h0700 + 16'h0023 * k), k == 23, k == 0 ? 200 : 8);
    push_frame(1, random_vector(test_rng, 0), 5'b00100);
    push_distinct_list(1, 10, 1'b1);
    while (!(frame_open[0] && !list_done[0] && sen_queue[0].size() > 12)) step();
    feature_inject.push_back('{tid: 2'd0, data: 64'hffff_0000_ffff_0000, last: 1'b1});
    sen_inject.push_back('{tid: 2'd3, id: 16'h0042, last: 1'b1});
    wait_quiet(20000, "protocol events");
    if (feat_protocol_beats < 2 || sen_protocol_beats != 1) fail("protocol beats were not offered");
    expect_read(REG_EVENTS, 32'h3);
    expect_read(REG_EVENTS, 32'h0);

    // SETTINGS WRITTEN WHILE RUNNING
    write_register(REG_HDR_LO, 32'h0);
    write_register(REG_GAU_HI, 32'h0);
    write_register(REG_CB_LO, 32'h0);
    write_register(REG_SHIFT, 32'd15);
    write_register(REG_CTRL, 32'd1);
    wait_cycles(300);
    if (cb_bursts != 5) fail("START while running read the codebook again");
    expect_read(REG_STATUS, status_value(1'b0, 1'b0, 1'b1, 4'hf));
    for (int s = 0; s < STREAMS; s++) begin
      push_frame(s, random_vector(test_rng, 0));
      push_mixed_list(s, 16, 0, 0);
    end
    wait_quiet(20000, "settings written while running");
    check_counters(1'b0);

    // RESTART WITH EXTREME SHIFTS
    for (int pass = 0; pass < 2; pass++) begin
      #(period_ns * 0.3);
      core_assert_cycle = cycle;
      rst_n = 1'b0;
      wait_cycles(12);
      @(posedge lite_clk);
      lite_settle();
      core_release_cycle = cycle;
      rst_n = 1'b1;
      generation = generation + 4'd1;
      write_bases();
      write_register(REG_SHIFT, pass == 0 ? 32'd0 : 32'd15);
      core_shift = pass == 0 ? 4'd0 : 4'd15;
      write_register(REG_CTRL, 32'd1);
      wait_running("restart");
      for (int s = 0; s < STREAMS; s++) begin
        push_frame(s, random_vector(test_rng, 1));
        push_mixed_list(s, 24, 0, 0);
      end
      wait_quiet(40000, "extreme shift");
      check_counters(1'b0);
    end
    check_idle();
  endtask

  // In the first round m_axi_arready rises halfway through the sweep. In the second, START is
  // written during the sweep and m_axi_arready rises 200 cycles after it, so that the beats of the
  // held read come back while the codebook loads.
  task automatic run_held_read();
    longint start;
    longint scores_before;
    logic [3:0] old_generation;

    rready_reset_check = 1'b1;
    start_core(4'd8);
    for (int round = 0; round < 2; round++) begin
      // READS QUEUED
      scores_before = scores_seen;
      for (int s = 0; s < STREAMS; s++) begin
        push_frame(s, random_vector(test_rng, 2));
        push_distinct_list(s, 40, 1'b1);
      end
      start = cycle;
      while (scores_seen < scores_before + 16) begin
        step();
        if (cycle - start > 20000) fail("no scoring before the held read");
      end

      // READ HELD BY ARREADY
      ar_hold = 1'b1;
      start = cycle;
      while (!(m_axi_arvalid && !m_axi_arready)) begin
        step();
        if (cycle - start > 5000) fail("no read offered against a low m_axi_arready");
      end
      if (m_axi_arid != generation) fail($sformatf("held read has ARID %0d, expected %0d", m_axi_arid, generation));
      old_generation = generation;
      carried_fields = {m_axi_arid, m_axi_araddr, m_axi_arlen};
      ar_carried = 1'b1;
      wait_cycles(8);

      // CORE RESET
      #(period_ns * 0.3);
      core_assert_cycle = cycle;
      rst_n = 1'b0;
      $display("held_read: read of ARID %0d at %h, ARLEN %0d, held over the core reset at cycle %0d", old_generation,
               carried_fields[47:8], carried_fields[7:0], core_assert_cycle);
      wait_cycles(6);
      @(posedge lite_clk);
      lite_settle();
      core_release_cycle = cycle;
      rst_n = 1'b1;
      generation = generation + 4'd1;
      expect_read(REG_STATUS, status_value(1'b1, 1'b0, 1'b0, 4'h0));

      // RELEASE OF THE HELD READ
      if (round == 0) begin
        while (cycle < core_release_cycle + SWEEP_CYCLES / 2) step();
      end else begin
        write_register(REG_SHIFT, 32'd3);
        core_shift = 4'd3;
        write_register(REG_CTRL, 32'd1);
        while (cycle < core_release_cycle + SWEEP_CYCLES + 200) step();
      end
      ar_hold = 1'b0;
      start = cycle;
      while (ar_carried) begin
        step();
        if (cycle - start > 100) fail("held read not taken once m_axi_arready rose");
      end
      while (carried_beats > 0) begin
        step();
        if (cycle - start > dram_latency + 400) fail($sformatf("%0d beats of the held read not taken", carried_beats));
      end
      $display("held_read: held read taken at cycle %0d, %0d cycles after the reset release", carried_handshake,
               carried_handshake - core_release_cycle);

      // RESTART
      if (round == 0) begin
        while (cycle < core_release_cycle + SWEEP_CYCLES) step();
        if (owed_beats != 0) fail($sformatf("%0d beats still owed at the end of the cache sweep", owed_beats));
        expect_read(REG_EVENTS, 32'h0);
        start_core(4'd8);
      end else begin
        wait_running("START written during the sweep");
      end

      // NEXT FRAME
      for (int s = 0; s < STREAMS; s++) begin
        push_frame(s, random_vector(test_rng, 2));
        push_distinct_list(s, 24, 1'b1);
      end
      wait_quiet(40000, "frame after the held read");
      check_counters(1'b1);
      expect_read(REG_EVENTS, 32'h0);
    end
    check_idle();
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    cycle = 0;
    lite_cycle = 0;
    checks_on = 1'b0;
    finished = 1'b0;
    dram_enable = 1'b0;
    r_hold = 1'b0;
    ar_hold = 1'b0;
    ar_gap_percent = 0;
    r_gap_percent = 0;
    feat_gap_percent = 0;
    sen_gap_percent = 0;
    sen_pause = '{0, 0, 0, 0};
    score_stall_percent = 0;
    rready_reset_check = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    feat_tvalid = 1'b0;
    feat_tdata = '0;
    feat_tid = '0;
    feat_tlast = 1'b0;
    sen_tvalid = 1'b0;
    sen_tdata = '0;
    sen_tid = '0;
    sen_tlast = 1'b0;
    score_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    feature_offer_inject = 1'b0;
    sen_offer_inject = 1'b0;
    core_shift = '0;
    generation = 4'd1;
    core_assert_cycle = 0;
    core_release_cycle = 0;
    lite_assert_cycle = 0;
    lite_release_cycle = -1;
    ar_carried = 1'b0;
    carried_fields = '0;
    carried_handshake = -1;
    carried_beats = 0;
    for (int s = 0; s < STREAMS; s++) begin
      feature_queue[s].delete();
      sen_queue[s].delete();
      feature_beat[s] = 0;
      sen_armed[s] = 1'b0;
      sen_wait_until[s] = 0;
      last_accept[s] = -1;
      stream_scores[s] = 0;
      for (int id = 0; id < 65536; id++) seen[s][id] = 1'b0;
    end
    feature_inject.delete();
    sen_inject.delete();
    clear_core_state();
    total_scores = 0;
    total_hits = 0;
    total_errors = 0;
    total_gaussians = 0;
    first_accept_cycle = -1;
    last_accept_any = -1;
    accept_run = 0;
    last_score_cycle = 0;
    last_progress = 0;
    miss_cycles.delete();
    first_tlast_misses = -1;
    latency_check = 1'b0;
    latency_checked = 0;
    latency_worst = 0;
    last_latency = 0;
    last_hit = 1'b0;
    traced_stream = -1;
    traced_id = '0;
    traced_cycles.delete();

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_rng = random_seed(seed, 0);
    feat_rng = random_seed(seed, 1);
    sen_rng = random_seed(seed, 2);
    score_rng = random_seed(seed, 3);
    dram_seed = random_seed(seed, 4);
    cycle_limit = 150000;
    dram_latency = int'(DRAM_LATENCY_NS / clock_period());

    check_model();
    power_on();
    case (test_name)
      "workload": run_workload();
      "timing": run_timing();
      "stress": run_stress(1'b0);
      "mix": run_stress(1'b1);
      "resets": run_resets();
      "corners": run_corners();
      "held_read": run_held_read();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (!answered()) fail("scores missing at the end of the run");
    $display("scores %0d, cache hits %0d, read errors %0d, cycles %0d", total_scores, total_hits, total_errors, cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
