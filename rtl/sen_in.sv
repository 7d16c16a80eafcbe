// Senone ID port with the per-stream frame state, epochs and score accounting.
module sen_in
  import gmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      running,

  // SENONE STREAM
  input  logic                      sen_tvalid,
  output logic                      sen_tready,
  input  logic [SENONE_W-1:0]       sen_id,
  input  logic [1:0]                sen_tid,
  input  logic                      sen_tlast,
  output logic [3:0]                sen_stream_ready,
  output logic [3:0]                feat_stream_ready,
  output logic                      sen_protocol,

  // FEATURE PORT EVENTS
  input  logic [3:0]                frame_start,
  input  logic [3:0]                frame_end,
  input  logic                      feat_wr_valid,
  input  logic [1:0]                feat_wr_stream,
  input  logic [2:0]                feat_wr_beat,

  // COARSE PASS
  output logic                      coarse_req_valid,
  input  logic                      coarse_req_ready,
  output logic [1:0]                coarse_req_stream,
  input  logic                      coarse_done_valid,
  input  logic [1:0]                coarse_done_stream,
  input  logic [4:0]                coarse_done_codeword,

  // STREAM STATE
  output logic [3:0][4:0]           stream_codeword,
  output logic [3:0]                stream_codeword_valid,
  output logic [3:0][EPOCH_W-1:0]   stream_epoch,
  output logic [3:0]                stream_idle,
  output logic [3:0]                stream_last_owed,   // list in and one score owed
  input  logic [3:0]                stream_busy,        // tracker entry or cache fill

  // LOOKUP QUEUE
  output logic                      lookup_valid,
  input  logic                      lookup_ready,
  output logic [SENONE_W-1:0]       lookup_id,
  output logic [1:0]                lookup_stream,
  output logic [EPOCH_W-1:0]        lookup_epoch,

  // SCORE ACCOUNTING
  input  logic                      push_valid,
  input  logic [1:0]                push_stream,
  input  logic                      sent_valid,
  input  logic                      sent_may,     // high whenever sent_valid can be
  input  logic [1:0]                sent_stream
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

  localparam int QUEUE_DEPTH = 4;
  localparam int OWED_W = 16;
  localparam int QUEUED_W = 4;

  // CAPTURE STAGE
  // The ready bit is sampled with the beat, because the bit of a stream falls in
  // the same edge that takes its last ID.
  logic                take;
  logic                capture_valid;
  logic [SENONE_W-1:0] capture_id;
  logic [1:0]          capture_stream;
  logic                capture_last;
  logic                capture_open;
  logic                capture_valid_clk;
  logic                capture_data_clk;
  logic                accepted;

  assign take = sen_tvalid & sen_tready;
  assign accepted = capture_valid & capture_open;

  clock_gate u_capture_valid_cg (
    .clk         (clk),
    .enable      (take | capture_valid | rst),
    .test_enable (scan_en),
    .gclk        (capture_valid_clk)
  );

  always_ff @(posedge capture_valid_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= take;
    end
  end

  clock_gate u_capture_data_cg (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gclk        (capture_data_clk)
  );

  always_ff @(posedge capture_data_clk) begin
    if (rst) begin
      capture_id <= '0;
      capture_stream <= 2'd0;
      capture_last <= 1'b0;
      capture_open <= 1'b0;
    end else begin
      capture_id <= sen_id;
      capture_stream <= sen_tid;
      capture_last <= sen_tlast;
      capture_open <= sen_stream_ready[sen_tid];
    end
  end

  // PROTOCOL EVENT
  logic protocol_now;
  logic protocol_clk;

  assign protocol_now = capture_valid & ~capture_open;

  clock_gate u_protocol_cg (
    .clk         (clk),
    .enable      (protocol_now | sen_protocol | rst),
    .test_enable (scan_en),
    .gclk        (protocol_clk)
  );

  always_ff @(posedge protocol_clk) begin
    if (rst) begin
      sen_protocol <= 1'b0;
    end else begin
      sen_protocol <= protocol_now;
    end
  end

  // LOOKUP QUEUE
  logic [SENONE_W-1:0] queue_id [QUEUE_DEPTH];
  logic [1:0]          queue_stream [QUEUE_DEPTH];
  logic [EPOCH_W-1:0]  queue_epoch [QUEUE_DEPTH];
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [2:0]          queue_count;
  logic [2:0]          queue_count_next;
  logic                queue_push;
  logic                queue_pop;
  logic                queue_pointer_clk;

  assign queue_push = accepted;
  assign queue_pop = lookup_valid & lookup_ready;
  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                slot_clk;
    logic [SENONE_W-1:0] id_q;
    logic [1:0]          stream_q;
    logic [EPOCH_W-1:0]  epoch_q;

    clock_gate u_slot_cg (
      .clk         (clk),
      .enable      ((queue_push & (queue_write == 2'(i))) | rst),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        id_q <= '0;
        stream_q <= 2'd0;
        epoch_q <= '0;
      end else begin
        id_q <= capture_id;
        stream_q <= capture_stream;
        epoch_q <= stream_epoch[capture_stream];
      end
    end

    assign queue_id[i] = id_q;
    assign queue_stream[i] = stream_q;
    assign queue_epoch[i] = epoch_q;
  end

  clock_gate u_queue_pointer_cg (
    .clk         (clk),
    .enable      (queue_push | queue_pop | rst),
    .test_enable (scan_en),
    .gclk        (queue_pointer_clk)
  );

  always_ff @(posedge queue_pointer_clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, queue_push};
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_count <= queue_count_next;
    end
  end

  assign lookup_valid = queue_count != 3'd0;
  assign lookup_id = queue_id[queue_read];
  assign lookup_stream = queue_stream[queue_read];
  assign lookup_epoch = queue_epoch[queue_read];

  // PORT READY
  // Ready is a register, so it leaves room for the beat in the capture stage
  // and for one more taken in the edge that lowers it.
  logic       ready_next;
  logic [2:0] held_next;
  logic       ready_clk;

  assign held_next = queue_count_next + {2'd0, take};
  assign ready_next = running & (held_next < 3'(QUEUE_DEPTH));

  clock_gate u_ready_cg (
    .clk         (clk),
    .enable      ((ready_next ^ sen_tready) | rst),
    .test_enable (scan_en),
    .gclk        (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (rst) begin
      sen_tready <= 1'b0;
    end else begin
      sen_tready <= ready_next;
    end
  end

  // STREAM STATES
  logic [3:0][OWED_W-1:0]   owed;        // IDs accepted and not yet pushed as scores
  logic [3:0][QUEUED_W-1:0] queued;      // scores pushed and not yet sent
  logic [3:0]           coarse_pending;
  logic [3:0]           coarse_take;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic          list_end;
    logic          coarse_done_here;
    logic          drain_exit;
    logic          accepted_here;
    logic          accepted_last;
    logic          push_here;
    logic          sent_here;
    logic          sent_may_here;
    logic          loaded_here;
    stream_state_t state_next;
    logic          feat_ready_next;
    logic          sen_ready_next;
    logic          state_clk;
    logic          epoch_clk;
    logic          frame_clk;
    logic          owed_clk;
    logic          queued_clk;
    logic          coarse_clk;
    stream_state_t state_q;
    logic          feat_ready_q;
    logic          sen_ready_q;
    logic [EPOCH_W-1:0] epoch_q;
    logic          list_done_q;
    logic [4:0]    codeword_q;
    logic          codeword_valid_q;
    logic [OWED_W-1:0]   owed_q;
    logic [QUEUED_W-1:0] queued_q;
    logic          coarse_pending_q;

    assign list_end = take & (sen_tid == 2'(s)) & sen_tlast & sen_stream_ready[s];
    assign coarse_done_here = coarse_done_valid & (coarse_done_stream == 2'(s));
    assign accepted_here = accepted & (capture_stream == 2'(s));
    assign accepted_last = accepted_here & capture_last;
    assign push_here = push_valid & (push_stream == 2'(s));
    assign sent_here = sent_valid & (sent_stream == 2'(s));
    // Gate enable only: a superset of sent_here that leaves out score_tready.
    assign sent_may_here = sent_may & (sent_stream == 2'(s));
    assign loaded_here = feat_wr_valid & (feat_wr_stream == 2'(s)) & (feat_wr_beat == 3'd4);

    // The list-done flag is set one edge after the last ID is taken, together
    // with its accepted count, so a stream cannot leave DRAIN in between.
    assign drain_exit = (state_q == ST_DRAIN)
                      & list_done_q
                      & (owed_q == '0)
                      & (queued_q == '0)
                      & ~stream_busy[s]
                      & codeword_valid_q;

    always_comb begin
      state_next = state_q;
      case (state_q)
        ST_IDLE: begin
          if (frame_start[s]) begin
            state_next = ST_LOAD;
          end
        end
        ST_LOAD: begin
          if (frame_end[s]) begin
            state_next = ST_CODE;
          end
        end
        ST_CODE: begin
          if (list_end) begin
            state_next = ST_DRAIN;
          end else if (coarse_done_here) begin
            state_next = ST_SCORE;
          end
        end
        ST_SCORE: begin
          if (list_end) begin
            state_next = ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (drain_exit) begin
            state_next = ST_IDLE;
          end
        end
        default: begin
          state_next = ST_IDLE;
        end
      endcase
    end

    assign feat_ready_next = running & ((state_next == ST_IDLE) | (state_next == ST_LOAD));
    assign sen_ready_next = running & ((state_next == ST_CODE) | (state_next == ST_SCORE));

    // The gate opens on every event that can move the state, and on a change
    // of running that the ready bits have not seen. Comparing the next state
    // with the current one put the last ID's handshake 13 cells deep ahead of
    // the gate, with only the port budget left.
    logic ready_stale;

    assign ready_stale = (running & (state_q != ST_DRAIN)) ^ (feat_ready_q | sen_ready_q);

    clock_gate u_state_cg (
      .clk         (clk),
      .enable      (list_end | frame_start[s] | frame_end[s] | coarse_done_here | drain_exit | ready_stale | rst),
      .test_enable (scan_en),
      .gclk        (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        state_q <= ST_IDLE;
        feat_ready_q <= 1'b0;
        sen_ready_q <= 1'b0;
      end else begin
        state_q <= state_next;
        feat_ready_q <= feat_ready_next;
        sen_ready_q <= sen_ready_next;
      end
    end

    // EPOCH
    clock_gate u_epoch_cg (
      .clk         (clk),
      .enable      (drain_exit | rst),
      .test_enable (scan_en),
      .gclk        (epoch_clk)
    );

    always_ff @(posedge epoch_clk) begin
      if (rst) begin
        epoch_q <= '0;
      end else begin
        epoch_q <= epoch_q + 1'b1;
      end
    end

    // LIST AND CODEWORD
    clock_gate u_frame_cg (
      .clk         (clk),
      .enable      (accepted_last | coarse_done_here | drain_exit | rst),
      .test_enable (scan_en),
      .gclk        (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      if (rst) begin
        list_done_q <= 1'b0;
        codeword_q <= 5'd0;
        codeword_valid_q <= 1'b0;
      end else if (drain_exit) begin
        list_done_q <= 1'b0;
        codeword_valid_q <= 1'b0;
      end else begin
        if (accepted_last) begin
          list_done_q <= 1'b1;
        end
        if (coarse_done_here) begin
          codeword_q <= coarse_done_codeword;
          codeword_valid_q <= 1'b1;
        end
      end
    end

    // SCORE COUNTS
    clock_gate u_owed_cg (
      .clk         (clk),
      .enable      (accepted_here | push_here | rst),
      .test_enable (scan_en),
      .gclk        (owed_clk)
    );

    // Both neighbours are formed ahead, so the late push decision of the
    // lookup pipeline only selects between them.
    logic [OWED_W-1:0] owed_up;
    logic [OWED_W-1:0] owed_down;

    assign owed_up = owed_q + 1'b1;
    assign owed_down = owed_q - 1'b1;

    always_ff @(posedge owed_clk) begin
      if (rst) begin
        owed_q <= '0;
      end else if (accepted_here & ~push_here) begin
        owed_q <= owed_up;
      end else if (push_here & ~accepted_here) begin
        owed_q <= owed_down;
      end
    end

    clock_gate u_queued_cg (
      .clk         (clk),
      .enable      (push_here | sent_may_here | rst),
      .test_enable (scan_en),
      .gclk        (queued_clk)
    );

    // As for the owed count, so the score handshake only selects.
    logic [QUEUED_W-1:0] queued_up;
    logic [QUEUED_W-1:0] queued_down;

    assign queued_up = queued_q + 1'b1;
    assign queued_down = queued_q - 1'b1;

    always_ff @(posedge queued_clk) begin
      if (rst) begin
        queued_q <= '0;
      end else if (push_here & ~sent_here) begin
        queued_q <= queued_up;
      end else if (sent_here & ~push_here) begin
        queued_q <= queued_down;
      end
    end

    // COARSE PASS PENDING
    // Set with the register file write of the fifth beat, so the coarse pass
    // cannot read the stream's rows before they are written.
    clock_gate u_coarse_cg (
      .clk         (clk),
      .enable      (loaded_here | coarse_take[s] | rst),
      .test_enable (scan_en),
      .gclk        (coarse_clk)
    );

    always_ff @(posedge coarse_clk) begin
      if (rst) begin
        coarse_pending_q <= 1'b0;
      end else begin
        coarse_pending_q <= loaded_here;
      end
    end

    assign feat_stream_ready[s] = feat_ready_q;
    assign sen_stream_ready[s] = sen_ready_q;
    assign stream_epoch[s] = epoch_q;
    assign stream_codeword[s] = codeword_q;
    assign stream_codeword_valid[s] = codeword_valid_q;
    assign owed[s] = owed_q;
    assign queued[s] = queued_q;
    assign coarse_pending[s] = coarse_pending_q;
    assign stream_idle[s] = state_q == ST_IDLE;
    assign stream_last_owed[s] = list_done_q & (owed_q == OWED_W'(1));
  end

  // COARSE REQUEST
  logic       coarse_load;
  logic [1:0] coarse_pick;
  logic       coarse_valid_clk;
  logic       coarse_stream_clk;

  always_comb begin
    coarse_pick = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (coarse_pending[s]) begin
        coarse_pick = 2'(s);
      end
    end
  end

  assign coarse_load = (~coarse_req_valid | coarse_req_ready) & (|coarse_pending);

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      coarse_take[s] = coarse_load & (coarse_pick == 2'(s));
    end
  end

  clock_gate u_coarse_valid_cg (
    .clk         (clk),
    .enable      (coarse_load | coarse_req_valid | rst),
    .test_enable (scan_en),
    .gclk        (coarse_valid_clk)
  );

  always_ff @(posedge coarse_valid_clk) begin
    if (rst) begin
      coarse_req_valid <= 1'b0;
    end else begin
      coarse_req_valid <= coarse_load | (coarse_req_valid & ~coarse_req_ready);
    end
  end

  clock_gate u_coarse_stream_cg (
    .clk         (clk),
    .enable      (coarse_load | rst),
    .test_enable (scan_en),
    .gclk        (coarse_stream_clk)
  );

  always_ff @(posedge coarse_stream_clk) begin
    if (rst) begin
      coarse_req_stream <= 2'd0;
    end else begin
      coarse_req_stream <= coarse_pick;
    end
  end

  // ASSERTIONS
  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    a_score_per_id : assert property (@(posedge clk)
      rst | ~checks_armed | ~((push_valid & (push_stream == 2'(s)))) | (owed[s] != '0));
    a_sent_per_push : assert property (@(posedge clk)
      rst | ~checks_armed | ~((sent_valid & (sent_stream == 2'(s)))) | (queued[s] != '0));
    a_owed_range : assert property (@(posedge clk)
      rst | ~checks_armed | (owed[s] != '1));
  end

  a_queue_room : assert property (@(posedge clk)
    rst | ~checks_armed | ~(queue_push) | ((queue_count < 3'(QUEUE_DEPTH)) | queue_pop));

endmodule
