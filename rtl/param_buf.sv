// Parameter buffers, slot allocation, landing FIFOs and in-order dispatch.
module param_buf
  import gmm_pkg::*;
#(
  parameter int LANDING_DEPTH = 4               // R beats per pair, power of two
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // ALLOCATION
  output logic                  alloc_ready,
  output logic                  alloc_pair,
  output logic [5:0]            alloc_slot,
  input  logic                  gauss_accept,
  input  logic [5:0]            gauss_entry,
  input  logic [1:0]            gauss_stream,
  input  logic                  gauss_first,
  input  logic                  gauss_last,

  // R BEATS
  input  logic                  beat_valid,
  input  logic                  beat_pair,
  input  logic [5:0]            beat_slot,
  input  logic [1:0]            beat_index,
  input  logic                  beat_error,
  input  logic [255:0]          beat_data,
  output logic [1:0][$clog2(LANDING_DEPTH):0] land_level_next,

  // DISPATCH
  input  logic                  dispatch_hold,
  input  logic [LANES-1:0]      lane_free,
  output logic [LANES-1:0]      dispatch_valid,
  output logic [5:0]            dispatch_slot,
  output logic [1:0]            dispatch_stream,
  output logic [5:0]            dispatch_entry,
  output logic                  dispatch_first,
  output logic                  dispatch_last,
  output logic                  dispatch_error,

  // LANE READS
  input  logic [LANES-1:0]      req_a_valid,
  input  logic [LANES-1:0][7:0] req_a_addr,
  output logic [LANES-1:0]      grant_a,
  input  logic [LANES-1:0]      req_b_valid,
  input  logic [LANES-1:0][7:0] req_b_addr,
  output logic [LANES-1:0]      grant_b,
  output logic [LANES-1:0]      data_a_valid,
  output logic [1:0][127:0]     data_a,
  output logic [LANES-1:0]      data_b_valid,
  output logic [1:0]            data_b_last,
  output logic [1:0][127:0]     data_b,
  input  logic [LANES-1:0]      release_valid,
  input  logic [LANES-1:0][5:0] release_slot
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

  localparam int HALF = HALF_LANES;
  localparam int SLOTS = SLOTS_PER_PAIR;
  localparam int QUEUE_DEPTH = 64;
  localparam int JOB_W = 1 + 6 + 6 + 2 + 1 + 1;

  // SLOT ALLOCATION
  // Requests alternate between the pairs, so each half of the lanes gets
  // every second Gaussian of the dispatch queue.
  logic             queue_full;
  logic [1:0]       free_any;
  logic [1:0][5:0]  free_slot;

  reg_bank #(.WIDTH(1)) u_alloc_pair (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (gauss_accept),
    .d       (!alloc_pair),
    .q       (alloc_pair)
  );

  assign alloc_slot = free_slot[alloc_pair];
  assign alloc_ready = free_any[alloc_pair] && !queue_full;

  logic [1:0][SLOTS-1:0] complete;
  logic [1:0][SLOTS-1:0] failed;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    // LANDING FIFO
    logic         a_ready;
    logic [7:0]   a_addr;
    logic [127:0] a_data;
    logic         a_take;
    logic         b_ready;
    logic [7:0]   b_addr;
    logic [127:0] b_data;
    logic         b_take;
    logic         complete_valid;
    logic [5:0]   complete_slot;

    landing_fifo #(.DEPTH(LANDING_DEPTH)) u_landing (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .push           (beat_valid && (beat_pair == 1'(p))),
      .push_slot      (beat_slot),
      .push_beat      (beat_index),
      .push_data      (beat_data),
      .a_ready        (a_ready),
      .a_addr         (a_addr),
      .a_data         (a_data),
      .a_take         (a_take),
      .b_ready        (b_ready),
      .b_addr         (b_addr),
      .b_data         (b_data),
      .b_take         (b_take),
      .level_next     (land_level_next[p]),
      .complete_valid (complete_valid),
      .complete_slot  (complete_slot)
    );

    // MEMBERS
    buffer_member #(.N(HALF)) u_member_a (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .request      (req_a_valid[p*HALF +: HALF]),
      .request_addr (req_a_addr[p*HALF +: HALF]),
      .grant        (grant_a[p*HALF +: HALF]),
      .write_ready  (a_ready),
      .write_addr   (a_addr),
      .write_data   (a_data),
      .write_take   (a_take),
      .data_valid   (data_a_valid[p*HALF +: HALF]),
      .data_last    (),
      .data         (data_a[p])
    );

    buffer_member #(.N(HALF)) u_member_b (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .request      (req_b_valid[p*HALF +: HALF]),
      .request_addr (req_b_addr[p*HALF +: HALF]),
      .grant        (grant_b[p*HALF +: HALF]),
      .write_ready  (b_ready),
      .write_addr   (b_addr),
      .write_data   (b_data),
      .write_take   (b_take),
      .data_valid   (data_b_valid[p*HALF +: HALF]),
      .data_last    (data_b_last[p]),
      .data         (data_b[p])
    );

    // SLOT STATE
    // A slot is busy from allocation until its lane has read all six words.
    // It is complete once all six words are written, and failed when one of
    // its beats carried an error response.  Both flags clear on allocation,
    // so they need no reset.
    logic             alloc_here;
    logic [SLOTS-1:0] alloc_mask;
    logic [SLOTS-1:0] release_mask;
    logic             release_here;
    logic [SLOTS-1:0] busy;
    logic [SLOTS-1:0] busy_next;
    logic             error_here;

    assign alloc_here = gauss_accept && (alloc_pair == 1'(p));
    assign alloc_mask = alloc_here ? (SLOTS'(1) << alloc_slot) : '0;
    assign error_here = beat_valid && (beat_pair == 1'(p)) && beat_error;

    always_comb begin
      release_mask = '0;
      for (int i = 0; i < HALF; i++) begin
        release_mask = release_mask | (release_valid[p*HALF+i] ? (SLOTS'(1) << release_slot[p*HALF+i]) : '0);
      end
    end

    assign release_here = |release_valid[p*HALF +: HALF];
    assign busy_next = (busy | alloc_mask) & ~release_mask;

    reg_bank #(.WIDTH(SLOTS)) u_busy (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (alloc_here || release_here),
      .d       (busy_next),
      .q       (busy)
    );

    // The free slot is searched in the busy register of the cycle before, so
    // it may still name the slot allocated in the last cycle.  That is safe
    // because allocations alternate between the pairs.
    logic [5:0] free_slot_d;
    logic       free_any_d;
    logic       busy_changed;

    always_comb begin
      free_slot_d = '0;
      free_any_d = 1'b0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (!busy[i]) begin
          free_slot_d = 6'(i);
          free_any_d = 1'b1;
        end
      end
    end

    reg_bank #(.WIDTH(1)) u_busy_changed (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (alloc_here || release_here || busy_changed),
      .d       (alloc_here || release_here),
      .q       (busy_changed)
    );

    reg_bank #(.WIDTH(7), .RESET_VALUE({6'd0, 1'b1})) u_free (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (busy_changed),
      .d       ({free_slot_d, free_any_d}),
      .q       ({free_slot[p], free_any[p]})
    );

    reg_bank #(.WIDTH(SLOTS), .RESET(1'b0)) u_complete (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (alloc_here || complete_valid),
      .d       ((complete[p] & ~alloc_mask) | (complete_valid ? (SLOTS'(1) << complete_slot) : '0)),
      .q       (complete[p])
    );

    reg_bank #(.WIDTH(SLOTS), .RESET(1'b0)) u_failed (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (alloc_here || error_here),
      .d       ((failed[p] & ~alloc_mask) | (error_here ? (SLOTS'(1) << beat_slot) : '0)),
      .q       (failed[p])
    );

    // CHECKS
    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        assert (!(alloc_here && busy[alloc_slot])) else $error("param_buf: pair %0d slot allocated twice", p);
        assert (!((release_mask & ~busy) != '0)) else $error("param_buf: pair %0d free slot released", p);
        assert (!(beat_valid && (beat_pair == 1'(p)) && !busy[beat_slot])) else $error("param_buf: pair %0d beat for a free slot", p);
      end
    end
  end

  // DISPATCH QUEUE
  logic [JOB_W-1:0] head;
  logic             queue_empty;
  logic             dispatch;

  fifo #(.DEPTH(QUEUE_DEPTH), .WIDTH(JOB_W)) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (gauss_accept),
    .push_data ({alloc_pair, alloc_slot, gauss_entry, gauss_stream, gauss_first, gauss_last}),
    .pop       (dispatch),
    .head      (head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  logic head_pair;

  assign {head_pair, dispatch_slot, dispatch_entry, dispatch_stream, dispatch_first, dispatch_last} = head;

  // DISPATCH
  // The head goes to the lowest free lane of the half that reads its pair,
  // once all its words are in the buffer.
  logic [HALF-1:0] half_free;
  logic [HALF-1:0] chosen;
  logic            head_complete;

  assign half_free = head_pair ? lane_free[HALF +: HALF] : lane_free[0 +: HALF];
  assign chosen = half_free & (~half_free + 1'b1);
  assign head_complete = head_pair ? complete[1][dispatch_slot] : complete[0][dispatch_slot];
  assign dispatch = !queue_empty && head_complete && !dispatch_hold && (|half_free);
  assign dispatch_valid = dispatch ? (head_pair ? {chosen, HALF'(0)} : {HALF'(0), chosen}) : '0;
  assign dispatch_error = head_pair ? failed[1][dispatch_slot] : failed[0][dispatch_slot];

endmodule
