// AXI4 read master with an in-order AR queue and R routing by burst order.
module axi_rd
  import gmm_pkg::*;
#(
  parameter int LANDING_DEPTH = 4               // R beats per pair in the parameter buffers
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             drain,
  input  logic [GEN_W-1:0] generation,
  input  logic             generation_restart,

  // HEADER REQUESTS
  input  logic             hdr_req_valid,
  output logic             hdr_req_ready,
  input  logic [5:0]       hdr_req_entry,
  input  logic [ADDR_W-1:0] hdr_req_addr,

  // GAUSSIAN REQUESTS
  output logic             gauss_ar_ready,
  input  logic             gauss_accept,
  input  logic [ADDR_W-1:0] gauss_addr,
  input  logic             gauss_pair,
  input  logic [5:0]       gauss_slot,

  // CODEBOOK LOAD
  input  logic             cb_load_start,
  input  logic [ADDR_W-1:0] cb_base,
  output logic             cb_load_done,
  output logic             cb_wr_valid,
  output logic [7:0]       cb_wr_addr,
  output logic [127:0]     cb_wr_data,

  // AXI4 READ MASTER
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [3:0]       m_axi_arid,
  output logic [39:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [3:0]       m_axi_rid,
  input  logic [255:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,

  // HEADER BEATS
  output logic             hdr_beat_valid,
  output logic [5:0]       hdr_beat_entry,
  output logic             hdr_beat_index,
  output logic [255:0]     hdr_beat_data,
  output logic             hdr_beat_error,

  // GAUSSIAN BEATS
  output logic             beat_valid,
  output logic             beat_pair,
  output logic [5:0]       beat_slot,
  output logic [1:0]       beat_index,
  output logic             beat_error,
  output logic [255:0]     beat_data,
  input  logic [1:0][$clog2(LANDING_DEPTH):0] land_level_next,

  output logic             read_error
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

  localparam int BEAT_ADDR_W = ADDR_W - 5;      // bursts start on 32-byte beats
  localparam int OUTSTANDING = 64;             // bursts issued and not yet returned
  localparam int CB_BURSTS = 5;
  localparam int LEVEL_W = $clog2(LANDING_DEPTH) + 1;

  typedef enum logic [1:0] {
    BURST_HEADER   = 2'd0,
    BURST_GAUSSIAN = 2'd1,
    BURST_CODEBOOK = 2'd2
  } burst_t;

  // SOURCE QUEUES
  logic                   hdr_full;
  logic                   hdr_empty;
  logic [BEAT_ADDR_W-1:0] hdr_addr;
  logic [5:0]             hdr_entry;
  logic                   hdr_issue;
  logic                   gauss_full;
  logic                   gauss_empty;
  logic [BEAT_ADDR_W-1:0] gauss_queue_addr;
  logic [6:0]             gauss_tag;
  logic                   gauss_issue;

  assign hdr_req_ready = !hdr_full && !drain;
  assign gauss_ar_ready = !gauss_full;

  fifo #(.DEPTH(2), .WIDTH(BEAT_ADDR_W + 6)) u_hdr_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (hdr_req_valid && hdr_req_ready),
    .push_data ({hdr_req_addr[ADDR_W-1:5], hdr_req_entry}),
    .pop       (hdr_issue),
    .head      ({hdr_addr, hdr_entry}),
    .empty     (hdr_empty),
    .full      (hdr_full)
  );

  fifo #(.DEPTH(2), .WIDTH(BEAT_ADDR_W + 7)) u_gauss_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (gauss_accept),
    .push_data ({gauss_addr[ADDR_W-1:5], gauss_pair, gauss_slot}),
    .pop       (gauss_issue),
    .head      ({gauss_queue_addr, gauss_tag}),
    .empty     (gauss_empty),
    .full      (gauss_full)
  );

  // CODEBOOK BURSTS
  logic       cb_loading;
  logic [2:0] cb_issued;
  logic       cb_pending;
  logic       cb_issue;
  logic       cb_finish;

  assign cb_pending = cb_loading && (cb_issued != 3'(CB_BURSTS));

  reg_bank #(.WIDTH(1 + 3)) u_cb_state (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (cb_load_start || cb_issue || cb_finish),
    .d       ({cb_load_start || (cb_loading && !cb_finish), cb_load_start ? 3'd0 : cb_issued + 3'(cb_issue)}),
    .q       ({cb_loading, cb_issued})
  );

  // AR ISSUE
  // One burst a cycle from the codebook, or else alternately from the header
  // and Gaussian queues.  Every burst is entered in the outstanding FIFO as it
  // is issued, which fixes the order in which its beats return.
  logic                   outstanding_full;
  logic                   outstanding_empty;
  logic                   ar_open;
  logic                   issue;
  logic                   prefer_gauss;
  logic                   pick_gauss;
  burst_t                 issue_type;
  logic [BEAT_ADDR_W-1:0] issue_addr;
  logic [6:0]             issue_tag;
  burst_t                 ar_type;
  logic [BEAT_ADDR_W-1:0] ar_addr;

  assign ar_open = (!m_axi_arvalid || m_axi_arready) && !outstanding_full && !drain;
  assign pick_gauss = !gauss_empty && (hdr_empty || prefer_gauss);
  assign issue = ar_open && (cb_pending || !hdr_empty || !gauss_empty);
  assign cb_issue = issue && cb_pending;
  assign hdr_issue = issue && !cb_pending && !pick_gauss;
  assign gauss_issue = issue && !cb_pending && pick_gauss;

  always_comb begin
    if (cb_pending) begin
      issue_type = BURST_CODEBOOK;
      issue_addr = {cb_base[ADDR_W-1:12], cb_issued, 4'd0};
      issue_tag = 7'(cb_issued);
    end else if (pick_gauss) begin
      issue_type = BURST_GAUSSIAN;
      issue_addr = gauss_queue_addr;
      issue_tag = gauss_tag;
    end else begin
      issue_type = BURST_HEADER;
      issue_addr = hdr_addr;
      issue_tag = 7'(hdr_entry);
    end
  end

  reg_bank #(.WIDTH(1)) u_prefer (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (hdr_issue || gauss_issue),
    .d       (hdr_issue),
    .q       (prefer_gauss)
  );

  // A core reset must not withdraw or change a request that waits for ARREADY,
  // because the DRAM controller keeps running through it.  The request keeps
  // its own generation, so its beats are dropped like any others owed from
  // before the reset.  A reset that restarts the generation withdraws it,
  // since the controller's port is reset with the block then.
  logic                   ar_held;
  logic [GEN_W-1:0]       ar_generation;

  assign ar_held = m_axi_arvalid && !m_axi_arready && !generation_restart;

  reg_bank #(.WIDTH(1), .RESET(1'b0)) u_arvalid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (issue || m_axi_arready),
    .d       (rst ? ar_held : issue),
    .q       (m_axi_arvalid)
  );

  reg_bank #(.WIDTH(BEAT_ADDR_W + 2 + GEN_W), .RESET(1'b0)) u_ar (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (issue),
    .d       (rst ? {ar_addr, ar_type, ar_generation} : {issue_addr, issue_type, generation}),
    .q       ({ar_addr, ar_type, ar_generation})
  );

  assign m_axi_arid = ar_generation;
  assign m_axi_araddr = {ar_addr, 5'd0};
  assign m_axi_arlen = (ar_type == BURST_CODEBOOK) ? 8'd15 : (ar_type == BURST_GAUSSIAN) ? 8'd2 : 8'd1;

  // OUTSTANDING BURSTS
  logic       burst_end;
  logic       beat_taken;
  burst_t     head_type;
  logic [6:0] head_tag;

  fifo #(.DEPTH(OUTSTANDING), .WIDTH(2 + 7)) u_outstanding (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data ({issue_type, issue_tag}),
    .pop       (beat_taken && burst_end),
    .head      ({head_type, head_tag}),
    .empty     (outstanding_empty),
    .full      (outstanding_full)
  );

  // R INPUT REGISTER
  // RREADY is a register, so it falls while the beats already accepted could
  // still fill a landing FIFO.  During a codebook load it also stays low for
  // two cycles after each beat, which holds the beat for its two word writes.
  logic         handshake;
  logic         handshake_before;
  logic         rready_d;
  logic         r_valid;
  logic [3:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;

  assign handshake = m_axi_rvalid && m_axi_rready;

  logic [1:0] room;

  for (genvar p = 0; p < 2; p++) begin : g_room
    assign room[p] = ((land_level_next[p] + LEVEL_W'(handshake)) <= LEVEL_W'(LANDING_DEPTH - 1));
  end

  assign rready_d = drain || (!(cb_loading && (handshake || handshake_before)) && (&room));

  reg_bank #(.WIDTH(1)) u_handshake_before (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (handshake || handshake_before),
    .d       (handshake),
    .q       (handshake_before)
  );

  reg_bank #(.WIDTH(1)) u_rready (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (rready_d != m_axi_rready),
    .d       (rready_d),
    .q       (m_axi_rready)
  );

  reg_bank #(.WIDTH(1)) u_r_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (handshake || r_valid),
    .d       (handshake),
    .q       (r_valid)
  );

  reg_bank #(.WIDTH(4 + 256 + 2 + 1), .RESET(1'b0)) u_r_beat (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (handshake),
    .d       ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .q       ({r_id, r_data, r_resp, r_last})
  );

  // R ROUTING
  // A beat belongs to the head burst when its RID is the current generation.
  // Others, and every beat during a drain, are taken and dropped.  An RLAST
  // out of place counts as an error response.
  logic [3:0] beat_count;
  logic [3:0] burst_len;
  logic       error;

  assign beat_taken = r_valid && !drain && (r_id == generation) && !outstanding_empty;
  assign burst_len = (head_type == BURST_CODEBOOK) ? 4'd15 : (head_type == BURST_GAUSSIAN) ? 4'd2 : 4'd1;
  assign burst_end = (beat_count == burst_len);
  assign error = (r_resp != 2'b00) || (r_last != burst_end);

  reg_bank #(.WIDTH(4)) u_beat_count (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (beat_taken),
    .d       (burst_end ? 4'd0 : beat_count + 4'd1),
    .q       (beat_count)
  );

  assign hdr_beat_valid = beat_taken && (head_type == BURST_HEADER);
  assign hdr_beat_entry = head_tag[5:0];
  assign hdr_beat_index = beat_count[0];
  assign hdr_beat_data = r_data;
  assign hdr_beat_error = error;

  assign beat_valid = beat_taken && (head_type == BURST_GAUSSIAN);
  assign beat_pair = head_tag[6];
  assign beat_slot = head_tag[5:0];
  assign beat_index = beat_count[1:0];
  assign beat_error = error;
  assign beat_data = r_data;

  // CODEBOOK WRITES
  // Word 2*i of beat i is written in the cycle after the beat is routed and
  // word 2*i+1 in the cycle after that, both from registered controls.
  logic       cb_beat;
  logic       cb_low;
  logic       cb_high;
  logic [6:0] cb_word_beat;                     // burst and beat

  assign cb_beat = beat_taken && (head_type == BURST_CODEBOOK);

  reg_bank #(.WIDTH(2)) u_cb_write (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (cb_beat || cb_low || cb_high),
    .d       ({cb_beat, cb_low}),
    .q       ({cb_low, cb_high})
  );

  reg_bank #(.WIDTH(7), .RESET(1'b0)) u_cb_word_beat (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (cb_beat),
    .d       ({head_tag[2:0], beat_count}),
    .q       (cb_word_beat)
  );

  assign cb_wr_valid = cb_low || cb_high;
  assign cb_wr_addr = {cb_word_beat, cb_high};
  assign cb_wr_data = cb_high ? r_data[255:128] : r_data[127:0];
  assign cb_finish = cb_high && (cb_word_beat == 7'(CB_BURSTS * 16 - 1));

  // PULSES
  logic beat_failed;

  assign beat_failed = beat_taken && error;

  reg_bank #(.WIDTH(2)) u_pulse (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (cb_finish || beat_failed || cb_load_done || read_error),
    .d       ({cb_finish, beat_failed}),
    .q       ({cb_load_done, read_error})
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(cb_beat && (cb_low || cb_high))) else $error("axi_rd: codebook beat before the last word was written");
      assert (!(r_valid && !drain && (r_id == generation) && outstanding_empty)) else $error("axi_rd: R beat with no burst outstanding");
    end
  end

endmodule
