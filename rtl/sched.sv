// Scheduler: lookup pipeline, senone tracker, header buffer and Gaussian requests.
module sched
  import gmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [ADDR_W-1:0]         cfg_hdr_base,
  input  logic [ADDR_W-1:0]         cfg_gau_base,

  // LOOKUP QUEUE
  input  logic                      lookup_valid,
  output logic                      lookup_ready,
  input  logic [SENONE_W-1:0]       lookup_id,
  input  logic [1:0]                lookup_stream,
  input  logic [EPOCH_W-1:0]        lookup_epoch,

  // STREAM STATE
  input  logic [3:0][4:0]           stream_codeword,
  input  logic [3:0]                stream_codeword_valid,
  input  logic [3:0][EPOCH_W-1:0]   stream_epoch,
  input  logic [3:0]                stream_last_owed,
  output logic [3:0]                stream_busy,

  // SCORE CACHE
  output logic                      cache_lookup_valid,
  input  logic                      cache_lookup_ready,
  output logic [1:0]                cache_lookup_stream,
  output logic [9:0]                cache_lookup_index,
  input  logic [38:0]               cache_lookup_word,
  output logic                      cache_fill_valid,
  input  logic                      cache_fill_ready,
  output logic [1:0]                cache_fill_stream,
  output logic [SENONE_W-1:0]       cache_fill_id,
  output logic [EPOCH_W-1:0]        cache_fill_epoch,
  output logic [SCORE_W-1:0]        cache_fill_score,

  // SCORE PORT
  output logic                      push_valid,
  output logic [1:0]                push_stream,
  output logic [SENONE_W-1:0]       push_id,
  output logic [SCORE_W-1:0]        push_score,
  output logic [EPOCH_W-1:0]        push_epoch,
  output logic                      push_cached,
  output logic                      push_error,
  output logic                      push_last,
  input  logic [3:0]                score_free,

  // HEADER REQUESTS AND BEATS
  output logic                      hdr_req_valid,
  input  logic                      hdr_req_ready,
  output logic [5:0]                hdr_req_entry,
  output logic [ADDR_W-1:0]         hdr_req_addr,
  input  logic                      hdr_beat_valid,
  input  logic [5:0]                hdr_beat_entry,
  input  logic                      hdr_beat_index,
  input  logic [255:0]              hdr_beat_data,
  input  logic                      hdr_beat_error,

  // GAUSSIAN REQUESTS AND RESULTS
  output logic                      gauss_req_valid,
  input  logic                      gauss_req_ready,
  output logic [5:0]                gauss_req_entry,
  output logic [1:0]                gauss_req_stream,
  output logic [ADDR_W-1:0]         gauss_req_addr,
  output logic                      gauss_req_first,
  output logic                      gauss_req_last,
  input  logic                      done_valid,
  input  logic [5:0]                done_entry,
  input  logic [SCORE_W-1:0]        done_score,
  input  logic                      done_error,

  // COUNTER PULSES
  output logic                      count_hit,
  output logic                      count_miss,
  output logic                      count_merge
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

  localparam int ENTRIES = TRACK_ENTRIES;
  localparam int PENDING_W = 8;
  localparam int FILL_DEPTH = 4;
  localparam int VISIBLE_DELAY = 3;     // cache read to tracker check, in cycles
  localparam int LOOKUP_ROOM = 3;       // score beats reserved for lookups in flight
  localparam int BASE_W = ADDR_W - 7;   // headers and records sit on 128-byte lines

  // PRIORITY PICKS
  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] lowest64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = lowest8(bits[8*g +: 8]);
    end
    group = lowest8(group_any);
    return {group, group_low[group]};
  endfunction

  function automatic logic [5:0] rotate_lowest64(input logic [63:0] bits, input logic [5:0] start);
    logic [63:0] upper;
    upper = bits & ({64{1'b1}} << start);
    if (upper != '0) begin
      return lowest64(upper);
    end
    return lowest64(bits);
  endfunction

  // One-hot picks skip the index, so that a pick that only enables an
  // entry's clock gate is a prefix OR deep instead of an encode and a decode.
  function automatic logic [63:0] lowest_onehot64(input logic [63:0] bits);
    logic [63:0] below;                 // some lower bit is set
    below = {bits[62:0], 1'b0};
    for (int span = 1; span < 64; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic logic [63:0] rotate_onehot64(input logic [63:0] bits, input logic [5:0] start);
    logic [63:0] upper;
    upper = bits & ({64{1'b1}} << start);
    if (upper != '0) begin
      return lowest_onehot64(upper);
    end
    return lowest_onehot64(bits);
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // TRACKER STATE
  logic [ENTRIES-1:0]   entry_live;
  logic [ENTRIES-1:0]   entry_need_header;
  logic [ENTRIES-1:0]   entry_header_in;     // both header beats written
  logic [ENTRIES-1:0]   entry_done;
  logic [ENTRIES-1:0]   entry_visible;       // fill can be seen by every later lookup
  logic [ENTRIES-1:0]   entry_error;
  logic [ENTRIES-1:0]   entry_saturated;
  logic [ENTRIES-1:0]   entry_owes;
  logic [1:0]           entry_stream [ENTRIES];
  logic [SENONE_W-1:0]  entry_id [ENTRIES];
  logic [PENDING_W-1:0] entry_pending [ENTRIES];   // requests without a score beat
  logic [SCORE_W-1:0]   entry_score [ENTRIES];
  logic [6:0]           free_count;

  // LOOKUP STAGE 0
  // A lookup is issued only when a tracker entry and a score beat are sure to
  // be there for it and for every lookup ahead of it, so the later stages
  // never stall.
  logic                 read_valid;
  logic                 check_valid;
  logic [1:0]           in_flight;
  logic                 issue_ok;
  logic                 lookup_go;

  assign in_flight = {1'b0, read_valid} + {1'b0, check_valid};
  assign issue_ok = (free_count > {5'd0, in_flight}) & (score_free >= 4'(LOOKUP_ROOM));
  assign cache_lookup_valid = lookup_valid & issue_ok;
  assign cache_lookup_stream = lookup_stream;
  assign cache_lookup_index = lookup_id[9:0];
  assign lookup_ready = issue_ok & cache_lookup_ready;
  assign lookup_go = lookup_valid & lookup_ready;

  // LOOKUP STAGE 1
  logic [SENONE_W-1:0]  read_id;
  logic [1:0]           read_stream;
  logic [EPOCH_W-1:0]   read_epoch;
  logic [ENTRIES-1:0]   read_match;
  logic                 read_valid_clk;
  logic                 read_data_clk;

  clock_gate u_read_valid_cg (
    .clk         (clk),
    .enable      (lookup_go | read_valid | rst),
    .test_enable (scan_en),
    .gclk        (read_valid_clk)
  );

  always_ff @(posedge read_valid_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_go;
    end
  end

  clock_gate u_read_data_cg (
    .clk         (clk),
    .enable      (lookup_go | rst),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (rst) begin
      read_id <= '0;
      read_stream <= 2'd0;
      read_epoch <= '0;
    end else begin
      read_id <= lookup_id;
      read_stream <= lookup_stream;
      read_epoch <= lookup_epoch;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_match[e] = entry_live[e] & (entry_stream[e] == read_stream) & (entry_id[e] == read_id);
    end
  end

  // LOOKUP STAGE 2
  logic [SENONE_W-1:0]  check_id;
  logic [1:0]           check_stream;
  logic [EPOCH_W-1:0]   check_epoch;
  logic [ENTRIES-1:0]   check_match;
  logic                 check_valid_clk;
  logic                 check_data_clk;

  clock_gate u_check_valid_cg (
    .clk         (clk),
    .enable      (read_valid | check_valid | rst),
    .test_enable (scan_en),
    .gclk        (check_valid_clk)
  );

  always_ff @(posedge check_valid_clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
    end
  end

  clock_gate u_check_data_cg (
    .clk         (clk),
    .enable      (read_valid | rst),
    .test_enable (scan_en),
    .gclk        (check_data_clk)
  );

  always_ff @(posedge check_data_clk) begin
    if (rst) begin
      check_id <= '0;
      check_stream <= 2'd0;
      check_epoch <= '0;
      check_match <= '0;
    end else begin
      check_id <= read_id;
      check_stream <= read_stream;
      check_epoch <= read_epoch;
      check_match <= read_match;
    end
  end

  // TRACKER CHECK
  // The match was taken a cycle ago, so an entry allocated by the lookup just
  // ahead is caught by the bypass, and one freed since is masked by its live bit.
  logic                 last_alloc_valid;
  logic [1:0]           last_alloc_stream;
  logic [SENONE_W-1:0]  last_alloc_id;
  logic [5:0]           last_alloc_entry;
  logic                 cache_hit;
  logic                 bypass;
  logic [ENTRIES-1:0]   merge_candidates;
  logic                 merge_found;
  logic [ENTRIES-1:0]   merge_onehot;
  logic [5:0]           alloc_entry;
  logic [ENTRIES-1:0]   alloc_onehot;
  logic                 check_hit;
  logic                 check_merge;
  logic                 check_alloc;

  assign cache_hit = cache_lookup_word[38]
                   & (cache_lookup_word[37:32] == check_id[15:10])
                   & (cache_lookup_word[31:20] == check_epoch);
  assign bypass = last_alloc_valid & (last_alloc_stream == check_stream) & (last_alloc_id == check_id);
  assign merge_candidates = check_match & entry_live & ~entry_saturated;
  assign merge_found = bypass | (merge_candidates != '0);
  assign merge_onehot = bypass ? (ENTRIES'(1) << last_alloc_entry) : lowest_onehot64(merge_candidates);
  assign alloc_entry = lowest64(~entry_live);
  assign alloc_onehot = lowest_onehot64(~entry_live);
  assign check_hit = check_valid & cache_hit;
  assign check_merge = check_valid & ~cache_hit & merge_found;
  assign check_alloc = check_valid & ~cache_hit & ~merge_found;

  logic last_alloc_valid_clk;
  logic last_alloc_data_clk;

  clock_gate u_last_alloc_valid_cg (
    .clk         (clk),
    .enable      (check_alloc | last_alloc_valid | rst),
    .test_enable (scan_en),
    .gclk        (last_alloc_valid_clk)
  );

  always_ff @(posedge last_alloc_valid_clk) begin
    if (rst) begin
      last_alloc_valid <= 1'b0;
    end else begin
      last_alloc_valid <= check_alloc;
    end
  end

  clock_gate u_last_alloc_data_cg (
    .clk         (clk),
    .enable      (check_alloc | rst),
    .test_enable (scan_en),
    .gclk        (last_alloc_data_clk)
  );

  always_ff @(posedge last_alloc_data_clk) begin
    if (rst) begin
      last_alloc_stream <= 2'd0;
      last_alloc_id <= '0;
      last_alloc_entry <= 6'd0;
    end else begin
      last_alloc_stream <= check_stream;
      last_alloc_id <= check_id;
      last_alloc_entry <= alloc_entry;
    end
  end

  // ENTRY FREE
  // An entry goes when its score is in the cache and visible, every request
  // it holds has its beat, and no lookup in the check stage matches it.
  logic [ENTRIES-1:0]   freeable;
  logic                 free_any;
  logic [ENTRIES-1:0]   free_onehot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      freeable[e] = entry_live[e]
                  & entry_done[e]
                  & entry_visible[e]
                  & (entry_pending[e] == '0)
                  & ~(check_valid & check_match[e]);
    end
  end

  logic [5:0]           free_entry;

  assign free_any = freeable != '0;
  assign free_entry = lowest64(freeable);
  assign free_onehot = lowest_onehot64(freeable);

  logic free_count_clk;

  clock_gate u_free_count_cg (
    .clk         (clk),
    .enable      (check_alloc | free_any | rst),
    .test_enable (scan_en),
    .gclk        (free_count_clk)
  );

  always_ff @(posedge free_count_clk) begin
    if (rst) begin
      free_count <= 7'(ENTRIES);
    end else begin
      free_count <= free_count - {6'd0, check_alloc} + {6'd0, free_any};
    end
  end

  // ENTRIES PER STREAM
  // A free reaches the count of its stream one cycle late, which only holds
  // the stream in DRAIN for that cycle and keeps the count off the free path.
  logic [3:0][6:0] stream_entries;
  logic [3:0]      fill_pending;
  logic            freed_valid;
  logic [1:0]      freed_stream;
  logic            freed_valid_clk;
  logic            freed_data_clk;

  clock_gate u_freed_valid_cg (
    .clk         (clk),
    .enable      (free_any | freed_valid | rst),
    .test_enable (scan_en),
    .gclk        (freed_valid_clk)
  );

  always_ff @(posedge freed_valid_clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= free_any;
    end
  end

  clock_gate u_freed_data_cg (
    .clk         (clk),
    .enable      (free_any | rst),
    .test_enable (scan_en),
    .gclk        (freed_data_clk)
  );

  always_ff @(posedge freed_data_clk) begin
    if (rst) begin
      freed_stream <= 2'd0;
    end else begin
      freed_stream <= entry_stream[free_entry];
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_count
    logic               alloc_here;
    logic               free_here;
    logic               count_clk;

    assign alloc_here = check_alloc & (check_stream == 2'(s));
    assign free_here = freed_valid & (freed_stream == 2'(s));

    clock_gate u_count_cg (
      .clk         (clk),
      .enable      (alloc_here | free_here | rst),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        stream_entries[s] <= 7'd0;
      end else begin
        stream_entries[s] <= stream_entries[s] + {6'd0, alloc_here} - {6'd0, free_here};
      end
    end

    assign stream_busy[s] = (stream_entries[s] != 7'd0) | fill_pending[s];
  end

  // HEADER PICK
  logic [ENTRIES-1:0]   header_ready;
  logic                 pick_valid;
  logic [5:0]           pick_entry;
  logic [5:0]           pick_next;
  logic [5:0]           pick_start;
  logic                 pick_load;
  logic                 pick_move;
  logic [ENTRIES-1:0]   pick_onehot;
  logic                 pick_valid_clk;
  logic                 pick_data_clk;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      header_ready[e] = entry_live[e] & entry_need_header[e] & stream_codeword_valid[entry_stream[e]];
    end
  end

  assign pick_next = rotate_lowest64(header_ready, pick_start);
  assign pick_move = pick_valid & (~hdr_req_valid | hdr_req_ready);
  assign pick_load = (~pick_valid | pick_move) & (header_ready != '0);
  assign pick_onehot = pick_load ? rotate_onehot64(header_ready, pick_start) : '0;

  clock_gate u_pick_valid_cg (
    .clk         (clk),
    .enable      (pick_load | pick_move | rst),
    .test_enable (scan_en),
    .gclk        (pick_valid_clk)
  );

  always_ff @(posedge pick_valid_clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_load;
    end
  end

  clock_gate u_pick_data_cg (
    .clk         (clk),
    .enable      (pick_load | rst),
    .test_enable (scan_en),
    .gclk        (pick_data_clk)
  );

  always_ff @(posedge pick_data_clk) begin
    if (rst) begin
      pick_entry <= 6'd0;
      pick_start <= 6'd0;
    end else begin
      pick_entry <= pick_next;
      pick_start <= pick_next + 6'd1;
    end
  end

  // HEADER REQUEST
  logic [1:0]           pick_stream;
  logic [BASE_W-1:0]    header_line;
  logic                 header_half;
  logic                 hdr_valid_clk;
  logic                 hdr_data_clk;

  assign pick_stream = entry_stream[pick_entry];
  assign header_line = cfg_hdr_base[ADDR_W-1:7] + BASE_W'(entry_id[pick_entry]);
  assign header_half = stream_codeword[pick_stream][4];

  clock_gate u_hdr_valid_cg (
    .clk         (clk),
    .enable      (pick_move | hdr_req_valid | rst),
    .test_enable (scan_en),
    .gclk        (hdr_valid_clk)
  );

  always_ff @(posedge hdr_valid_clk) begin
    if (rst) begin
      hdr_req_valid <= 1'b0;
    end else begin
      hdr_req_valid <= pick_move | (hdr_req_valid & ~hdr_req_ready);
    end
  end

  clock_gate u_hdr_data_cg (
    .clk         (clk),
    .enable      (pick_move | rst),
    .test_enable (scan_en),
    .gclk        (hdr_data_clk)
  );

  always_ff @(posedge hdr_data_clk) begin
    if (rst) begin
      hdr_req_entry <= 6'd0;
      hdr_req_addr <= '0;
    end else begin
      hdr_req_entry <= pick_entry;
      hdr_req_addr <= {header_line, header_half, 6'd0};
    end
  end

  // HEADER BEAT STAGE
  // Beat 0 keeps {N, G0} and beat 1 only the mask of the stream's codeword.
  // An error response is kept in the word, so the fetch sees it with the data.
  logic [1:0]           beat_stream;
  logic [3:0]           beat_column;
  logic [15:0]          beat_mask;
  logic                 beat_valid;
  logic [5:0]           beat_entry;
  logic                 beat_index;
  logic [37:0]          beat_word;
  logic                 beat_valid_clk;
  logic                 beat_data_clk;
  logic                 column_clk;

  // The two beats of a header come in order with no other header beat in
  // between, so the mask column is looked up at beat 0 and held for beat 1.
  // This keeps the entry lookup off the path from the engine's beat outputs.
  assign beat_stream = entry_stream[hdr_beat_entry];

  clock_gate u_column_cg (
    .clk         (clk),
    .enable      ((hdr_beat_valid & ~hdr_beat_index) | rst),
    .test_enable (scan_en),
    .gclk        (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (rst) begin
      beat_column <= 4'd0;
    end else begin
      beat_column <= stream_codeword[beat_stream][3:0];
    end
  end

  assign beat_mask = hdr_beat_data[16*beat_column +: 16];

  clock_gate u_beat_valid_cg (
    .clk         (clk),
    .enable      (hdr_beat_valid | beat_valid | rst),
    .test_enable (scan_en),
    .gclk        (beat_valid_clk)
  );

  always_ff @(posedge beat_valid_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= hdr_beat_valid;
    end
  end

  clock_gate u_beat_data_cg (
    .clk         (clk),
    .enable      (hdr_beat_valid | rst),
    .test_enable (scan_en),
    .gclk        (beat_data_clk)
  );

  always_ff @(posedge beat_data_clk) begin
    if (rst) begin
      beat_entry <= 6'd0;
      beat_index <= 1'b0;
      beat_word <= '0;
    end else begin
      beat_entry <= hdr_beat_entry;
      beat_index <= hdr_beat_index;
      if (hdr_beat_index) begin
        beat_word <= {21'd0, hdr_beat_error, beat_mask};
      end else begin
        beat_word <= {hdr_beat_error, hdr_beat_data[36:0]};
      end
    end
  end

  // HEADER FETCH
  typedef enum logic [2:0] {
    FETCH_IDLE    = 3'd0,
    FETCH_READ0   = 3'd1,
    FETCH_READ1   = 3'd2,
    FETCH_CAPTURE = 3'd3,
    FETCH_CALC    = 3'd4
  } fetch_state_t;

  fetch_state_t         fetch_state;
  fetch_state_t         fetch_state_next;
  logic [5:0]           fetch_entry;
  logic [5:0]           fetch_start;
  logic [5:0]           fetch_next;
  logic                 fetch_begin;
  logic [ENTRIES-1:0]   fetch_onehot;
  logic                 buffer_read0;
  logic                 buffer_read1;
  logic                 read0_done;
  logic                 read1_done;
  logic [127:0]         buffer_rdata;
  logic [37:0]          header_word;
  logic [16:0]          mask_word;
  logic                 stage_valid;
  logic                 stage_take;
  logic                 calc_load;
  logic                 fetch_clk;

  assign fetch_next = rotate_lowest64(entry_header_in, fetch_start);
  assign fetch_begin = (fetch_state == FETCH_IDLE) & (entry_header_in != '0);
  assign fetch_onehot = fetch_begin ? rotate_onehot64(entry_header_in, fetch_start) : '0;
  assign buffer_read0 = (fetch_state == FETCH_READ0) & ~beat_valid;
  assign buffer_read1 = (fetch_state == FETCH_READ1) & ~beat_valid;
  assign calc_load = (fetch_state == FETCH_CALC) & (~stage_valid | stage_take);

  always_comb begin
    fetch_state_next = fetch_state;
    case (fetch_state)
      FETCH_IDLE: begin
        if (fetch_begin) begin
          fetch_state_next = FETCH_READ0;
        end
      end
      FETCH_READ0: begin
        if (buffer_read0) begin
          fetch_state_next = FETCH_READ1;
        end
      end
      FETCH_READ1: begin
        if (buffer_read1) begin
          fetch_state_next = FETCH_CAPTURE;
        end
      end
      FETCH_CAPTURE: begin
        fetch_state_next = FETCH_CALC;
      end
      default: begin
        if (calc_load) begin
          fetch_state_next = FETCH_IDLE;
        end
      end
    endcase
  end

  clock_gate u_fetch_cg (
    .clk         (clk),
    .enable      ((fetch_state_next != fetch_state) | rst),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      fetch_entry <= 6'd0;
      fetch_start <= 6'd0;
    end else begin
      fetch_state <= fetch_state_next;
      if (fetch_begin) begin
        fetch_entry <= fetch_next;
        fetch_start <= fetch_next + 6'd1;
      end
    end
  end

  // HEADER BUFFER
  // Header beats arrive without a ready, so they take the port first and the
  // fetch reads wait for a free cycle.
  logic                 buffer_ce;
  logic [7:0]           buffer_address;
  logic [127:0]         buffer_wdata;

  assign buffer_ce = beat_valid | buffer_read0 | buffer_read1;
  assign buffer_address = beat_valid ? {beat_entry, 1'b0, beat_index} : {fetch_entry, 1'b0, buffer_read1};
  assign buffer_wdata = {90'd0, beat_word};

  sram_256x128 u_header_buffer (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (beat_valid),
    .addr  (buffer_address),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata)
  );

  logic read_flag_clk;
  logic header_word_clk;
  logic mask_word_clk;

  clock_gate u_read_flag_cg (
    .clk         (clk),
    .enable      (buffer_read0 | buffer_read1 | read0_done | read1_done | rst),
    .test_enable (scan_en),
    .gclk        (read_flag_clk)
  );

  always_ff @(posedge read_flag_clk) begin
    if (rst) begin
      read0_done <= 1'b0;
      read1_done <= 1'b0;
    end else begin
      read0_done <= buffer_read0;
      read1_done <= buffer_read1;
    end
  end

  clock_gate u_header_word_cg (
    .clk         (clk),
    .enable      (read0_done | rst),
    .test_enable (scan_en),
    .gclk        (header_word_clk)
  );

  always_ff @(posedge header_word_clk) begin
    if (rst) begin
      header_word <= '0;
    end else begin
      header_word <= buffer_rdata[37:0];
    end
  end

  clock_gate u_mask_word_cg (
    .clk         (clk),
    .enable      (read1_done | rst),
    .test_enable (scan_en),
    .gclk        (mask_word_clk)
  );

  always_ff @(posedge mask_word_clk) begin
    if (rst) begin
      mask_word <= '0;
    end else begin
      mask_word <= buffer_rdata[16:0];
    end
  end

  // MASK SELECTION
  logic [4:0]           gauss_count;
  logic [15:0]          count_limit;
  logic [15:0]          selected;
  logic                 header_error;
  logic [BASE_W-1:0]    record_line;

  assign gauss_count = header_word[36:32];
  assign header_error = header_word[37] | mask_word[16];
  assign record_line = cfg_gau_base[ADDR_W-1:7] + BASE_W'(header_word[31:0]);
  assign selected = mask_word[15:0] & count_limit;

  always_comb begin
    for (int i = 0; i < GAUSS_MAX; i++) begin
      count_limit[i] = gauss_count > 5'(i);
    end
  end

  // STAGED SENONE
  logic [5:0]           stage_entry;
  logic [1:0]           stage_stream;
  logic [15:0]          stage_select;
  logic [BASE_W-1:0]    stage_line;
  logic                 stage_error;
  logic                 stage_empty;
  logic                 stage_valid_clk;
  logic                 stage_data_clk;

  clock_gate u_stage_valid_cg (
    .clk         (clk),
    .enable      (calc_load | stage_take | rst),
    .test_enable (scan_en),
    .gclk        (stage_valid_clk)
  );

  always_ff @(posedge stage_valid_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= calc_load;
    end
  end

  clock_gate u_stage_data_cg (
    .clk         (clk),
    .enable      (calc_load | rst),
    .test_enable (scan_en),
    .gclk        (stage_data_clk)
  );

  always_ff @(posedge stage_data_clk) begin
    if (rst) begin
      stage_entry <= 6'd0;
      stage_stream <= 2'd0;
      stage_select <= 16'd0;
      stage_line <= '0;
      stage_error <= 1'b0;
    end else begin
      stage_entry <= fetch_entry;
      stage_stream <= entry_stream[fetch_entry];
      stage_select <= selected;
      stage_line <= record_line;
      stage_error <= header_error;
    end
  end

  // A senone with a header error or no selected Gaussian completes here with
  // the lowest score and fetches nothing.
  assign stage_empty = stage_error | (stage_select == 16'd0);

  // GAUSSIAN ISSUE
  logic                 issue_active;
  logic [5:0]           issue_entry;
  logic [1:0]           issue_stream;
  logic [15:0]          issue_select;
  logic [BASE_W-1:0]    issue_line;
  logic                 issue_first;
  logic                 issue_take;
  logic                 issue_load;
  logic [3:0]           issue_index;
  logic [15:0]          issue_rest;
  logic                 issue_clk;
  logic                 complete_take;
  logic                 internal_ok;
  logic                 complete_valid;
  logic [3:0]           fill_count;

  assign issue_take = stage_valid & ~stage_empty & ~issue_active;
  assign internal_ok = ~done_valid & ~complete_valid & (fill_count <= 4'd1);
  assign complete_take = stage_valid & stage_empty & internal_ok;
  assign stage_take = issue_take | complete_take;
  assign issue_load = issue_active & (~gauss_req_valid | gauss_req_ready);
  assign issue_index = lowest16(issue_select);
  assign issue_rest = issue_select & ~(16'd1 << issue_index);

  clock_gate u_issue_cg (
    .clk         (clk),
    .enable      (issue_take | issue_load | rst),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_entry <= 6'd0;
      issue_stream <= 2'd0;
      issue_select <= 16'd0;
      issue_line <= '0;
      issue_first <= 1'b0;
    end else if (issue_take) begin
      issue_active <= 1'b1;
      issue_entry <= stage_entry;
      issue_stream <= stage_stream;
      issue_select <= stage_select;
      issue_line <= stage_line;
      issue_first <= 1'b1;
    end else begin
      issue_active <= issue_rest != 16'd0;
      issue_select <= issue_rest;
      issue_first <= 1'b0;
    end
  end

  logic gauss_valid_clk;
  logic gauss_data_clk;

  clock_gate u_gauss_valid_cg (
    .clk         (clk),
    .enable      (issue_load | gauss_req_valid | rst),
    .test_enable (scan_en),
    .gclk        (gauss_valid_clk)
  );

  always_ff @(posedge gauss_valid_clk) begin
    if (rst) begin
      gauss_req_valid <= 1'b0;
    end else begin
      gauss_req_valid <= issue_load | (gauss_req_valid & ~gauss_req_ready);
    end
  end

  clock_gate u_gauss_data_cg (
    .clk         (clk),
    .enable      (issue_load | rst),
    .test_enable (scan_en),
    .gclk        (gauss_data_clk)
  );

  always_ff @(posedge gauss_data_clk) begin
    if (rst) begin
      gauss_req_entry <= 6'd0;
      gauss_req_stream <= 2'd0;
      gauss_req_addr <= '0;
      gauss_req_first <= 1'b0;
      gauss_req_last <= 1'b0;
    end else begin
      gauss_req_entry <= issue_entry;
      gauss_req_stream <= issue_stream;
      gauss_req_addr <= {issue_line + BASE_W'(issue_index), 7'd0};
      gauss_req_first <= issue_first;
      gauss_req_last <= issue_rest == 16'd0;
    end
  end

  // COMPLETION
  // Engine results have no ready and go first, so a senone completed here
  // waits for a cycle without one.
  logic [5:0]           complete_entry;
  logic [SCORE_W-1:0]   complete_score;
  logic                 complete_error;
  logic                 complete_in;
  logic                 complete_valid_clk;
  logic                 complete_data_clk;

  assign complete_in = done_valid | complete_take;

  clock_gate u_complete_valid_cg (
    .clk         (clk),
    .enable      (complete_in | complete_valid | rst),
    .test_enable (scan_en),
    .gclk        (complete_valid_clk)
  );

  always_ff @(posedge complete_valid_clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= complete_in;
    end
  end

  clock_gate u_complete_data_cg (
    .clk         (clk),
    .enable      (complete_in | rst),
    .test_enable (scan_en),
    .gclk        (complete_data_clk)
  );

  always_ff @(posedge complete_data_clk) begin
    if (rst) begin
      complete_entry <= 6'd0;
      complete_score <= '0;
      complete_error <= 1'b0;
    end else if (done_valid) begin
      complete_entry <= done_entry;
      complete_score <= done_error ? SCORE_MIN : done_score;
      complete_error <= done_error;
    end else begin
      complete_entry <= stage_entry;
      complete_score <= SCORE_MIN;
      complete_error <= stage_error;
    end
  end

  // FILL QUEUE
  logic [5:0]           fill_entry [FILL_DEPTH];
  logic [1:0]           fill_stream [FILL_DEPTH];
  logic [SENONE_W-1:0]  fill_id [FILL_DEPTH];
  logic [EPOCH_W-1:0]   fill_epoch [FILL_DEPTH];
  logic [SCORE_W-1:0]   fill_score [FILL_DEPTH];
  logic [FILL_DEPTH-1:0] fill_used;
  logic [1:0]           fill_write;
  logic [1:0]           fill_read;
  logic                 fill_push;
  logic                 fill_pop;
  logic [1:0]           complete_stream;
  logic                 fill_pointer_clk;

  assign complete_stream = entry_stream[complete_entry];
  assign fill_push = complete_valid & ~complete_error;
  assign fill_pop = cache_fill_valid & cache_fill_ready;

  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_fill
    logic                write_here;
    logic                read_here;
    logic                slot_clk;
    logic                used_clk;
    logic [5:0]          entry_q;
    logic [1:0]          stream_q;
    logic [SENONE_W-1:0] id_q;
    logic [EPOCH_W-1:0]  epoch_q;
    logic [SCORE_W-1:0]  score_q;
    logic                used_q;

    assign write_here = fill_push & (fill_write == 2'(i));
    assign read_here = fill_pop & (fill_read == 2'(i));

    clock_gate u_slot_cg (
      .clk         (clk),
      .enable      (write_here | rst),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    // The epoch is the stream's current one, which is the entry's own frame
    // because a stream keeps its epoch while it has a live entry.
    always_ff @(posedge slot_clk) begin
      if (rst) begin
        entry_q <= 6'd0;
        stream_q <= 2'd0;
        id_q <= '0;
        epoch_q <= '0;
        score_q <= '0;
      end else begin
        entry_q <= complete_entry;
        stream_q <= complete_stream;
        id_q <= entry_id[complete_entry];
        epoch_q <= stream_epoch[complete_stream];
        score_q <= complete_score;
      end
    end

    clock_gate u_used_cg (
      .clk         (clk),
      .enable      (write_here | read_here | rst),
      .test_enable (scan_en),
      .gclk        (used_clk)
    );

    always_ff @(posedge used_clk) begin
      if (rst) begin
        used_q <= 1'b0;
      end else begin
        used_q <= write_here;
      end
    end

    assign fill_entry[i] = entry_q;
    assign fill_stream[i] = stream_q;
    assign fill_id[i] = id_q;
    assign fill_epoch[i] = epoch_q;
    assign fill_score[i] = score_q;
    assign fill_used[i] = used_q;
  end

  clock_gate u_fill_pointer_cg (
    .clk         (clk),
    .enable      (fill_push | fill_pop | rst),
    .test_enable (scan_en),
    .gclk        (fill_pointer_clk)
  );

  always_ff @(posedge fill_pointer_clk) begin
    if (rst) begin
      fill_write <= 2'd0;
      fill_read <= 2'd0;
    end else begin
      fill_write <= fill_write + {1'b0, fill_push};
      fill_read <= fill_read + {1'b0, fill_pop};
    end
  end

  always_comb begin
    fill_count = 4'd0;
    for (int i = 0; i < FILL_DEPTH; i++) begin
      fill_count = fill_count + {3'd0, fill_used[i]};
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      fill_pending[s] = 1'b0;
      for (int i = 0; i < FILL_DEPTH; i++) begin
        fill_pending[s] = fill_pending[s] | (fill_used[i] & (fill_stream[i] == 2'(s)));
      end
    end
  end

  assign cache_fill_valid = fill_used[fill_read];
  assign cache_fill_stream = fill_stream[fill_read];
  assign cache_fill_id = fill_id[fill_read];
  assign cache_fill_epoch = fill_epoch[fill_read];
  assign cache_fill_score = fill_score[fill_read];

  // FILL VISIBILITY
  // A lookup that read the cache before the fill reaches the tracker check
  // within this delay, so the entry is kept until then.
  logic [VISIBLE_DELAY-1:0] visible_valid;
  logic [5:0]               visible_entry [VISIBLE_DELAY];

  for (genvar i = 0; i < VISIBLE_DELAY; i++) begin : g_visible
    logic       valid_in;
    logic [5:0] entry_in;
    logic       valid_clk;
    logic       data_clk;
    logic       valid_q;
    logic [5:0] entry_q;

    if (i == 0) begin : g_head
      assign valid_in = fill_pop;
      assign entry_in = fill_entry[fill_read];
    end else begin : g_tail
      assign valid_in = visible_valid[i-1];
      assign entry_in = visible_entry[i-1];
    end

    clock_gate u_valid_cg (
      .clk         (clk),
      .enable      (valid_in | valid_q | rst),
      .test_enable (scan_en),
      .gclk        (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_in;
      end
    end

    clock_gate u_data_cg (
      .clk         (clk),
      .enable      (valid_in | rst),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst) begin
        entry_q <= 6'd0;
      end else begin
        entry_q <= entry_in;
      end
    end

    assign visible_valid[i] = valid_q;
    assign visible_entry[i] = entry_q;
  end

  // REPLAY
  // Every score of a missed or merged request leaves from here.  The pending
  // count is live, so a merge after completion is answered as well.
  logic [ENTRIES-1:0]   replay_need;
  logic                 replay_valid;
  logic [5:0]           replay_entry;
  logic [5:0]           replay_start;
  logic [5:0]           replay_next;
  logic                 replay_load;
  logic                 replay_push;
  logic                 replay_release;
  logic [1:0]           replay_stream;
  logic                 replay_valid_clk;
  logic                 replay_data_clk;

  assign replay_need = entry_live & entry_done & entry_owes;
  assign replay_next = rotate_lowest64(replay_need, replay_start);
  assign replay_load = ~replay_valid & (replay_need != '0);
  assign replay_push = replay_valid & ~check_hit & (score_free != 4'd0);
  assign replay_release = replay_push & (entry_pending[replay_entry] == PENDING_W'(1));
  assign replay_stream = entry_stream[replay_entry];

  clock_gate u_replay_valid_cg (
    .clk         (clk),
    .enable      (replay_load | replay_release | rst),
    .test_enable (scan_en),
    .gclk        (replay_valid_clk)
  );

  always_ff @(posedge replay_valid_clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_load;
    end
  end

  clock_gate u_replay_data_cg (
    .clk         (clk),
    .enable      (replay_load | rst),
    .test_enable (scan_en),
    .gclk        (replay_data_clk)
  );

  always_ff @(posedge replay_data_clk) begin
    if (rst) begin
      replay_entry <= 6'd0;
      replay_start <= 6'd0;
    end else begin
      replay_entry <= replay_next;
      replay_start <= replay_next + 6'd1;
    end
  end

  // SCORE PUSH
  // A hit goes first, since the lookup pipeline does not stall.
  assign push_valid = check_hit | replay_push;
  assign push_stream = check_hit ? check_stream : replay_stream;
  assign push_id = check_hit ? check_id : entry_id[replay_entry];
  assign push_score = check_hit ? cache_lookup_word[SCORE_W-1:0] : entry_score[replay_entry];
  assign push_epoch = check_hit ? check_epoch : stream_epoch[replay_stream];
  assign push_cached = check_hit;
  assign push_error = ~check_hit & entry_error[replay_entry];
  assign push_last = stream_last_owed[push_stream];

  // TRACKER ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic alloc_here;
    logic merge_here;
    logic free_here;
    logic pick_here;
    logic header_here;
    logic fetch_here;
    logic complete_here;
    logic visible_here;
    logic replay_here;
    logic control_clk;
    logic key_clk;
    logic result_clk;
    logic live_q;
    logic need_header_q;
    logic header_in_q;
    logic done_q;
    logic visible_q;
    logic error_q;
    logic [1:0] stream_q;
    logic [SENONE_W-1:0] id_q;
    logic [PENDING_W-1:0] pending_q;
    logic [SCORE_W-1:0] score_q;

    assign alloc_here = check_alloc & alloc_onehot[e];
    assign merge_here = check_merge & merge_onehot[e];
    assign free_here = free_onehot[e];
    assign pick_here = pick_onehot[e];
    assign header_here = beat_valid & beat_index & (beat_entry == 6'(e));
    assign fetch_here = fetch_onehot[e];
    assign complete_here = complete_valid & (complete_entry == 6'(e));
    assign visible_here = visible_valid[VISIBLE_DELAY-1] & (visible_entry[VISIBLE_DELAY-1] == 6'(e));
    assign replay_here = replay_push & (replay_entry == 6'(e));

    // The gate opens whenever an event may touch the entry, not only when
    // one does, so that the picks' priority logic and the cache compare feed
    // the registers' inputs and never the gate's enable.
    logic lookup_may;
    logic free_may;
    logic pick_may;
    logic replay_may;

    assign lookup_may = check_valid & (~live_q | check_match[e] | (last_alloc_valid & (last_alloc_entry == 6'(e))));
    assign free_may = freeable[e];
    assign pick_may = header_ready[e];
    assign replay_may = replay_valid & (replay_entry == 6'(e));

    clock_gate u_control_cg (
      .clk         (clk),
      .enable      (lookup_may | free_may | pick_may | header_here | header_in_q | complete_here | visible_here | replay_may | rst),
      .test_enable (scan_en),
      .gclk        (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (rst) begin
        live_q <= 1'b0;
        need_header_q <= 1'b0;
        header_in_q <= 1'b0;
        done_q <= 1'b0;
        visible_q <= 1'b0;
        pending_q <= '0;
      end else if (alloc_here) begin
        live_q <= 1'b1;
        need_header_q <= 1'b1;
        header_in_q <= 1'b0;
        done_q <= 1'b0;
        visible_q <= 1'b0;
        pending_q <= PENDING_W'(1);
      end else begin
        if (free_here) begin
          live_q <= 1'b0;
        end
        if (pick_here) begin
          need_header_q <= 1'b0;
        end
        if (header_here) begin
          header_in_q <= 1'b1;
        end
        if (fetch_here) begin
          header_in_q <= 1'b0;
        end
        if (complete_here) begin
          done_q <= 1'b1;
        end
        if ((complete_here & complete_error) | visible_here) begin
          visible_q <= 1'b1;
        end
        pending_q <= pending_q + PENDING_W'(merge_here) - PENDING_W'(replay_here);
      end
    end

    clock_gate u_key_cg (
      .clk         (clk),
      .enable      (alloc_here | rst),
      .test_enable (scan_en),
      .gclk        (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst) begin
        stream_q <= 2'd0;
        id_q <= '0;
      end else begin
        stream_q <= check_stream;
        id_q <= check_id;
      end
    end

    clock_gate u_result_cg (
      .clk         (clk),
      .enable      (complete_here | rst),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (rst) begin
        score_q <= '0;
        error_q <= 1'b0;
      end else begin
        score_q <= complete_score;
        error_q <= complete_error;
      end
    end

    assign entry_live[e] = live_q;
    assign entry_need_header[e] = need_header_q;
    assign entry_header_in[e] = header_in_q;
    assign entry_done[e] = done_q;
    assign entry_visible[e] = visible_q;
    assign entry_error[e] = error_q;
    assign entry_stream[e] = stream_q;
    assign entry_id[e] = id_q;
    assign entry_pending[e] = pending_q;
    assign entry_score[e] = score_q;
    assign entry_saturated[e] = pending_q == '1;
    assign entry_owes[e] = pending_q != '0;

    // ENTRY ASSERTIONS
    a_free_answered : assert property (@(posedge clk)
      rst | ~checks_armed | ~(free_here) | (live_q & done_q & visible_q & (pending_q == '0) & ~merge_here & ~replay_here));
    a_alloc_free : assert property (@(posedge clk)
      rst | ~checks_armed | ~(alloc_here) | (~live_q));
    a_merge_live : assert property (@(posedge clk)
      rst | ~checks_armed | ~(merge_here) | (live_q & ~(pending_q == '1)));
    a_replay_owed : assert property (@(posedge clk)
      rst | ~checks_armed | ~(replay_here) | (live_q & done_q & (pending_q != '0)));
    a_done_once : assert property (@(posedge clk)
      rst | ~checks_armed | ~(complete_here) | (live_q & ~done_q));
    a_beat_live : assert property (@(posedge clk)
      rst | ~checks_armed | ~((beat_valid & (beat_entry == 6'(e)))) | (live_q & ~need_header_q));
  end

  // COUNTER PULSES
  logic count_clk;

  clock_gate u_count_cg (
    .clk         (clk),
    .enable      (check_valid | count_hit | count_miss | count_merge | rst),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
      count_merge <= 1'b0;
    end else begin
      count_hit <= check_hit;
      count_miss <= check_alloc;
      count_merge <= check_merge;
    end
  end

  // ASSERTIONS
  a_alloc_room : assert property (@(posedge clk)
    rst | ~checks_armed | ~(check_alloc) | (free_count != 7'd0));
  a_fill_room : assert property (@(posedge clk)
    rst | ~checks_armed | ~(fill_push) | (~fill_used[fill_write] | fill_pop));
  a_push_room : assert property (@(posedge clk)
    rst | ~checks_armed | ~(push_valid) | (score_free != 4'd0));
  a_beat_pair : assert property (@(posedge clk)
    rst | ~checks_armed | ~(hdr_beat_valid & hdr_beat_index) | ((beat_entry == hdr_beat_entry) & ~beat_index));
  a_done_known : assert property (@(posedge clk)
    rst | ~checks_armed | ~(done_valid) | (entry_live[done_entry]));

endmodule
