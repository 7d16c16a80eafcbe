// Score caches of the four streams, with fill, lookup, sweep and scrub.
module score_cache
  import gmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [3:0][EPOCH_W-1:0]   stream_epoch,

  // LOOKUP
  input  logic                      lookup_valid,
  output logic                      lookup_ready,
  input  logic [1:0]                lookup_stream,
  input  logic [9:0]                lookup_index,
  output logic [38:0]               lookup_word,    // two cycles after the lookup is taken

  // FILL
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [1:0]                fill_stream,
  input  logic [SENONE_W-1:0]       fill_id,
  input  logic [EPOCH_W-1:0]        fill_epoch,
  input  logic [SCORE_W-1:0]        fill_score,

  output logic                      sweep_active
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

  localparam int CACHES = 2;
  localparam int WORD_W = 39;
  localparam int VALID_BIT = 38;
  localparam int FORCE_PERIOD_W = 8;

  typedef enum logic [1:0] {
    SCRUB_READ  = 2'd0,
    SCRUB_WAIT  = 2'd1,
    SCRUB_CHECK = 2'd2,
    SCRUB_WRITE = 2'd3
  } scrub_state_t;

  logic [10:0]       sweep_address;
  scrub_state_t      scrub_state;
  logic [10:0]       scrub_address;
  logic              scrub_force;
  logic [FORCE_PERIOD_W-1:0] scrub_timer;
  logic [1:0]        scrub_dirty;
  logic [1:0]        scrub_fresh;

  logic [1:0]        fill_on;
  logic [1:0]        lookup_on;
  logic [1:0]        fill_grant;
  logic [1:0]        lookup_grant;
  logic [1:0]        forced;
  logic [1:0]        fill_at_scrub;
  logic              scrub_read_want;
  logic [1:0]        scrub_write_want;
  logic              scrub_read;
  logic [1:0]        scrub_write;
  logic [10:0]       fill_address;
  logic [10:0]       lookup_address;
  logic [WORD_W-1:0] fill_word;

  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [10:0]       ram_address [CACHES];
  logic [WORD_W-1:0] ram_wdata [CACHES];
  logic [WORD_W-1:0] ram_rdata [CACHES];
  logic [WORD_W-1:0] read_word [CACHES];

  // PORT ARBITRATION
  // Order per cache: sweep, the scrubber when forced, fill, lookup, the
  // scrubber in a free cycle.  A scrubber read takes both caches together.
  assign fill_address = {fill_stream[0], fill_id[9:0]};
  assign lookup_address = {lookup_stream[0], lookup_index};
  assign fill_word = {1'b1, fill_id[15:10], fill_epoch, fill_score};
  assign scrub_read_want = (scrub_state == SCRUB_READ) & ~sweep_active;

  always_comb begin
    for (int c = 0; c < CACHES; c++) begin
      fill_on[c] = fill_valid & (fill_stream[1] == 1'(c));
      lookup_on[c] = lookup_valid & (lookup_stream[1] == 1'(c));
      scrub_write_want[c] = (scrub_state == SCRUB_WRITE) & scrub_dirty[c];
      forced[c] = scrub_force & (scrub_read_want | scrub_write_want[c]);
      fill_grant[c] = fill_on[c] & ~sweep_active & ~forced[c];
      lookup_grant[c] = lookup_on[c] & ~sweep_active & ~forced[c] & ~fill_on[c];
      scrub_write[c] = scrub_write_want[c] & (scrub_force | (~fill_on[c] & ~lookup_on[c]));
      fill_at_scrub[c] = fill_grant[c] & (fill_address == scrub_address);
    end
  end

  assign scrub_read = scrub_read_want & (scrub_force | ((fill_on == 2'b00) & (lookup_on == 2'b00)));
  assign fill_ready = ~sweep_active & ~forced[fill_stream[1]];
  assign lookup_ready = ~sweep_active & ~forced[lookup_stream[1]] & ~fill_on[lookup_stream[1]];

  // MEMORIES
  for (genvar c = 0; c < CACHES; c++) begin : g_cache
    logic              read_now;
    logic              read_clk;
    logic              word_clk;
    logic              read_done_q;
    logic [WORD_W-1:0] word_q;

    assign read_now = scrub_read | lookup_grant[c];
    assign ram_ce[c] = (sweep_active & ~rst) | read_now | scrub_write[c] | fill_grant[c];
    assign ram_we[c] = sweep_active | scrub_write[c] | fill_grant[c];

    always_comb begin
      if (sweep_active) begin
        ram_address[c] = sweep_address;
      end else if (scrub_read | scrub_write[c]) begin
        ram_address[c] = scrub_address;
      end else if (fill_grant[c]) begin
        ram_address[c] = fill_address;
      end else begin
        ram_address[c] = lookup_address;
      end
    end

    assign ram_wdata[c] = fill_grant[c] ? fill_word : '0;

    sram_2048x39 u_ram (
      .clk   (clk),
      .ce    (ram_ce[c]),
      .we    (ram_we[c]),
      .addr  (ram_address[c]),
      .wdata (ram_wdata[c]),
      .rdata (ram_rdata[c])
    );

    // READ CAPTURE
    clock_gate u_read_cg (
      .clk         (clk),
      .enable      (read_now | read_done_q | rst),
      .test_enable (scan_en),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (rst) begin
        read_done_q <= 1'b0;
      end else begin
        read_done_q <= read_now;
      end
    end

    clock_gate u_word_cg (
      .clk         (clk),
      .enable      (read_done_q | rst),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word_q <= '0;
      end else begin
        word_q <= ram_rdata[c];
      end
    end

    assign read_word[c] = word_q;
  end

  // LOOKUP TRACKING
  logic lookup_go;
  logic lookup_first_valid;
  logic lookup_first_cache;
  logic lookup_second_cache;
  logic lookup_valid_clk;
  logic lookup_first_clk;
  logic lookup_second_clk;

  assign lookup_go = lookup_valid & lookup_ready;

  clock_gate u_lookup_valid_cg (
    .clk         (clk),
    .enable      (lookup_go | lookup_first_valid | rst),
    .test_enable (scan_en),
    .gclk        (lookup_valid_clk)
  );

  always_ff @(posedge lookup_valid_clk) begin
    if (rst) begin
      lookup_first_valid <= 1'b0;
    end else begin
      lookup_first_valid <= lookup_go;
    end
  end

  clock_gate u_lookup_first_cg (
    .clk         (clk),
    .enable      (lookup_go | rst),
    .test_enable (scan_en),
    .gclk        (lookup_first_clk)
  );

  always_ff @(posedge lookup_first_clk) begin
    if (rst) begin
      lookup_first_cache <= 1'b0;
    end else begin
      lookup_first_cache <= lookup_stream[1];
    end
  end

  clock_gate u_lookup_second_cg (
    .clk         (clk),
    .enable      (lookup_first_valid | rst),
    .test_enable (scan_en),
    .gclk        (lookup_second_clk)
  );

  always_ff @(posedge lookup_second_clk) begin
    if (rst) begin
      lookup_second_cache <= 1'b0;
    end else begin
      lookup_second_cache <= lookup_first_cache;
    end
  end

  assign lookup_word = read_word[lookup_second_cache];

  // SWEEP
  logic sweep_clk;

  clock_gate u_sweep_cg (
    .clk         (clk),
    .enable      (sweep_active | rst),
    .test_enable (scan_en),
    .gclk        (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_address <= 11'd0;
    end else begin
      sweep_active <= sweep_address != 11'h7ff;
      sweep_address <= sweep_address + 11'd1;
    end
  end

  // SCRUB TIMER
  // Every 256 cycles the scrubber takes the ports by force until it has
  // finished its current address, so a pass of both caches ends within
  // 2,048 windows whatever the load.
  logic timer_wrap;
  logic timer_clk;
  logic force_clk;
  logic scrub_advance;

  assign timer_wrap = scrub_timer == '1;

  clock_gate u_timer_cg (
    .clk         (clk),
    .enable      (~sweep_active | rst),
    .test_enable (scan_en),
    .gclk        (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst) begin
      scrub_timer <= '0;
    end else begin
      scrub_timer <= scrub_timer + 1'b1;
    end
  end

  clock_gate u_force_cg (
    .clk         (clk),
    .enable      ((timer_wrap & ~sweep_active) | scrub_advance | rst),
    .test_enable (scan_en),
    .gclk        (force_clk)
  );

  always_ff @(posedge force_clk) begin
    if (rst) begin
      scrub_force <= 1'b0;
    end else begin
      scrub_force <= timer_wrap & ~sweep_active;
    end
  end

  // SCRUBBER
  // A fill to the scrubbed address after its read holds a current entry, so it
  // cancels the invalidating write for that cache.
  logic [1:0]   stale;
  logic [1:0]   dirty_next;
  logic         scrub_clk;
  scrub_state_t scrub_state_next;

  always_comb begin
    for (int c = 0; c < CACHES; c++) begin
      stale[c] = read_word[c][VALID_BIT]
               & (read_word[c][31:20] != stream_epoch[{1'(c), scrub_address[10]}])
               & ~scrub_fresh[c];
    end
  end

  assign dirty_next = scrub_dirty & ~scrub_write & ~fill_at_scrub;

  always_comb begin
    scrub_state_next = scrub_state;
    scrub_advance = 1'b0;
    case (scrub_state)
      SCRUB_READ: begin
        if (scrub_read) begin
          scrub_state_next = SCRUB_WAIT;
        end
      end
      SCRUB_WAIT: begin
        scrub_state_next = SCRUB_CHECK;
      end
      SCRUB_CHECK: begin
        if ((stale & ~fill_at_scrub) == 2'b00) begin
          scrub_state_next = SCRUB_READ;
          scrub_advance = 1'b1;
        end else begin
          scrub_state_next = SCRUB_WRITE;
        end
      end
      default: begin
        if (dirty_next == 2'b00) begin
          scrub_state_next = SCRUB_READ;
          scrub_advance = 1'b1;
        end
      end
    endcase
  end

  clock_gate u_scrub_cg (
    .clk         (clk),
    .enable      ((scrub_state_next != scrub_state) | (fill_at_scrub != 2'b00) | (scrub_write != 2'b00) | rst),
    .test_enable (scan_en),
    .gclk        (scrub_clk)
  );

  always_ff @(posedge scrub_clk) begin
    if (rst) begin
      scrub_state <= SCRUB_READ;
      scrub_address <= 11'd0;
      scrub_dirty <= 2'b00;
      scrub_fresh <= 2'b00;
    end else begin
      scrub_state <= scrub_state_next;
      if (scrub_advance) begin
        scrub_address <= scrub_address + 11'd1;
      end
      if (scrub_state == SCRUB_CHECK) begin
        scrub_dirty <= stale & ~fill_at_scrub;
      end else begin
        scrub_dirty <= dirty_next;
      end
      if (scrub_read) begin
        scrub_fresh <= 2'b00;
      end else begin
        scrub_fresh <= scrub_fresh | fill_at_scrub;
      end
    end
  end

  // ASSERTIONS
  a_one_access : assert property (@(posedge clk)
    rst | ~checks_armed | (~(scrub_read & ((fill_grant != 2'b00) | (lookup_grant != 2'b00)))));
  a_fill_first : assert property (@(posedge clk)
    rst | ~checks_armed | (~((fill_grant & lookup_grant) != 2'b00)));

endmodule
