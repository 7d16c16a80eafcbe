// Register block: AXI4-Lite slave on lite_clk and the core's settings, status and counters.
module regs
  import gmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                lite_clk,
  input  logic                lite_rst,
  input  logic                scan_en,

  // AXI4-LITE SLAVE
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,

  // CORE SETTINGS
  output logic                running,
  output logic [ADDR_W-1:0]   cfg_hdr_base,
  output logic [ADDR_W-1:0]   cfg_gau_base,
  output logic [ADDR_W-1:0]   cfg_cb_base,
  output logic [3:0]          cfg_score_shift,
  output logic [GEN_W-1:0]    generation,
  output logic                generation_restart,
  output logic                cb_load_start,
  input  logic                cb_load_done,

  // CORE STATUS
  input  logic                sweep_active,
  input  logic [3:0]          stream_idle,
  input  logic                feat_protocol,
  input  logic                sen_protocol,
  input  logic                read_error,
  input  logic                count_sent,
  input  logic                count_sent_may,  // high whenever count_sent can be
  input  logic                count_hit,
  input  logic                count_miss,
  input  logic                count_merge,
  input  logic                count_gaussian
);

  localparam logic [31:0] ID_VALUE = 32'h474D4D01;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Word offsets (address bits [11:2])
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_EVENTS = 10'h003;
  localparam logic [9:0] WORD_HDR_LO = 10'h004;
  localparam logic [9:0] WORD_HDR_HI = 10'h005;
  localparam logic [9:0] WORD_GAU_LO = 10'h006;
  localparam logic [9:0] WORD_GAU_HI = 10'h007;
  localparam logic [9:0] WORD_CB_LO = 10'h008;
  localparam logic [9:0] WORD_CB_HI = 10'h009;
  localparam logic [9:0] WORD_SHIFT = 10'h00A;
  localparam logic [9:0] WORD_SENT = 10'h00C;
  localparam logic [9:0] WORD_HITS = 10'h00D;
  localparam logic [9:0] WORD_MISSES = 10'h00E;
  localparam logic [9:0] WORD_MERGES = 10'h00F;
  localparam logic [9:0] WORD_GAUSSIANS = 10'h010;

  localparam int COUNTERS = 5;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // Lite-side registers
  logic [31:7]          hdr_base_low;
  logic [7:0]           hdr_base_high;
  logic [31:7]          gau_base_low;
  logic [7:0]           gau_base_high;
  logic [31:12]         cb_base_low;
  logic [7:0]           cb_base_high;
  logic [3:0]           score_shift;
  logic                 cmd_pending;
  logic                 cmd_request;
  logic [GEN_W-1:0]     generation_copy;
  logic                 copy_cleared;
  logic                 clear_toggle;
  logic [2:0]           clear_mask;

  // Core-side registers
  logic                 cmd_ack;
  logic                 loading;
  logic                 clear_seen;
  logic [2:0]           events;
  logic [COUNTERS-1:0]  count_pulse;
  logic [31:0]          counter [COUNTERS];

  // WRITE CHANNELS
  logic                 address_held;
  logic [9:0]           address_word;
  logic                 data_held;
  logic [31:0]          data_value;
  logic [3:0]           data_strobe;
  logic                 aw_take;
  logic                 w_take;
  logic                 do_write;
  logic [9:0]           write_word;
  logic [31:0]          write_data;
  logic [3:0]           write_strobe;
  logic                 write_ok;
  logic                 address_held_next;
  logic                 data_held_next;
  logic                 bvalid_next;
  logic                 awready_next;
  logic                 wready_next;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign do_write = (address_held | aw_take) & (data_held | w_take);
  assign write_word = address_held ? address_word : s_axil_awaddr[11:2];
  assign write_data = data_held ? data_value : s_axil_wdata;
  assign write_strobe = data_held ? data_strobe : s_axil_wstrb;
  assign write_ok = (write_word == WORD_CTRL) | ((write_word >= WORD_HDR_LO) & (write_word <= WORD_SHIFT));
  assign address_held_next = (address_held | aw_take) & ~do_write;
  assign data_held_next = (data_held | w_take) & ~do_write;
  assign bvalid_next = do_write | (s_axil_bvalid & ~s_axil_bready);
  assign awready_next = ~address_held_next & ~bvalid_next;
  assign wready_next = ~data_held_next & ~bvalid_next;

  logic address_clk;
  logic data_clk;
  logic write_flags_clk;
  logic bresp_clk;

  clock_gate u_address_cg (
    .clk         (lite_clk),
    .enable      (aw_take | lite_rst),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (lite_rst) begin
      address_word <= 10'd0;
    end else begin
      address_word <= s_axil_awaddr[11:2];
    end
  end

  clock_gate u_data_cg (
    .clk         (lite_clk),
    .enable      (w_take | lite_rst),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (lite_rst) begin
      data_value <= 32'd0;
      data_strobe <= 4'd0;
    end else begin
      data_value <= s_axil_wdata;
      data_strobe <= s_axil_wstrb;
    end
  end

  clock_gate u_write_flags_cg (
    .clk         (lite_clk),
    .enable      (aw_take | w_take | do_write | s_axil_bvalid | (awready_next ^ s_axil_awready) | (wready_next ^ s_axil_wready) | lite_rst),
    .test_enable (scan_en),
    .gclk        (write_flags_clk)
  );

  always_ff @(posedge write_flags_clk) begin
    if (lite_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= awready_next;
      s_axil_wready <= wready_next;
    end
  end

  clock_gate u_bresp_cg (
    .clk         (lite_clk),
    .enable      (do_write | lite_rst),
    .test_enable (scan_en),
    .gclk        (bresp_clk)
  );

  always_ff @(posedge bresp_clk) begin
    if (lite_rst) begin
      s_axil_bresp <= RESP_OKAY;
    end else begin
      s_axil_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // BASE REGISTERS
  logic [31:0] write_old;
  logic [31:0] write_merged;
  logic [6:0]  base_write;
  logic        base_clk [7];

  always_comb begin
    case (write_word)
      WORD_HDR_LO: begin
        write_old = {hdr_base_low, 7'd0};
      end
      WORD_HDR_HI: begin
        write_old = {24'd0, hdr_base_high};
      end
      WORD_GAU_LO: begin
        write_old = {gau_base_low, 7'd0};
      end
      WORD_GAU_HI: begin
        write_old = {24'd0, gau_base_high};
      end
      WORD_CB_LO: begin
        write_old = {cb_base_low, 12'd0};
      end
      WORD_CB_HI: begin
        write_old = {24'd0, cb_base_high};
      end
      default: begin
        write_old = {28'd0, score_shift};
      end
    endcase
  end

  assign write_merged = merge_bytes(write_old, write_data, write_strobe);

  for (genvar r = 0; r < 7; r++) begin : g_base_cg
    assign base_write[r] = do_write & (write_word == WORD_HDR_LO + 10'(r));

    clock_gate u_base_cg (
      .clk         (lite_clk),
      .enable      (base_write[r] | lite_rst),
      .test_enable (scan_en),
      .gclk        (base_clk[r])
    );
  end

  always_ff @(posedge base_clk[0]) begin
    if (lite_rst) begin
      hdr_base_low <= '0;
    end else begin
      hdr_base_low <= write_merged[31:7];
    end
  end

  always_ff @(posedge base_clk[1]) begin
    if (lite_rst) begin
      hdr_base_high <= '0;
    end else begin
      hdr_base_high <= write_merged[7:0];
    end
  end

  always_ff @(posedge base_clk[2]) begin
    if (lite_rst) begin
      gau_base_low <= '0;
    end else begin
      gau_base_low <= write_merged[31:7];
    end
  end

  always_ff @(posedge base_clk[3]) begin
    if (lite_rst) begin
      gau_base_high <= '0;
    end else begin
      gau_base_high <= write_merged[7:0];
    end
  end

  always_ff @(posedge base_clk[4]) begin
    if (lite_rst) begin
      cb_base_low <= '0;
    end else begin
      cb_base_low <= write_merged[31:12];
    end
  end

  always_ff @(posedge base_clk[5]) begin
    if (lite_rst) begin
      cb_base_high <= '0;
    end else begin
      cb_base_high <= write_merged[7:0];
    end
  end

  always_ff @(posedge base_clk[6]) begin
    if (lite_rst) begin
      score_shift <= '0;
    end else begin
      score_shift <= write_merged[3:0];
    end
  end

  // START COMMAND, LITE SIDE
  // Four-phase handshake with the core.  The request is held until the core
  // acknowledges, and a START written meanwhile stays pending for a new round.
  logic start_write;
  logic handshake_done;
  logic pending_clk;
  logic request_clk;

  assign start_write = do_write & (write_word == WORD_CTRL) & write_strobe[0] & write_data[0];
  assign handshake_done = cmd_request & cmd_ack;

  clock_gate u_pending_cg (
    .clk         (lite_clk),
    .enable      (start_write | handshake_done | lite_rst),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (lite_rst) begin
      cmd_pending <= 1'b0;
    end else begin
      cmd_pending <= start_write;
    end
  end

  clock_gate u_request_cg (
    .clk         (lite_clk),
    .enable      (handshake_done | (~cmd_request & ~cmd_ack & cmd_pending) | lite_rst),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (lite_rst) begin
      cmd_request <= 1'b0;
    end else begin
      cmd_request <= ~cmd_request;
    end
  end

  // GENERATION COPY
  // Copied only while the core is out of reset, since the core loads copy + 1
  // in every cycle of its reset.  copy_cleared stays set from this block's
  // reset until the first copy after it, and a core reset in that time
  // restarts the generation, which the read master must know.
  logic copy_clk;

  clock_gate u_copy_cg (
    .clk         (lite_clk),
    .enable      ((~rst & ((generation_copy != generation) | copy_cleared)) | lite_rst),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (lite_rst) begin
      generation_copy <= '0;
      copy_cleared <= 1'b1;
    end else begin
      generation_copy <= generation;
      copy_cleared <= 1'b0;
    end
  end

  assign generation_restart = copy_cleared;

  // READ CHANNEL
  logic        ar_take;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_ok;
  logic        rvalid_next;
  logic        events_read;
  logic [31:0] status;
  logic        read_flags_clk;
  logic        read_data_clk;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign read_word = s_axil_araddr[11:2];
  assign rvalid_next = ar_take | (s_axil_rvalid & ~s_axil_rready);
  assign events_read = ar_take & (read_word == WORD_EVENTS);
  assign status = {20'd0, stream_idle & {4{running}}, generation, 1'b0, running, cmd_pending, rst | sweep_active};

  always_comb begin
    read_ok = 1'b1;
    case (read_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value = 32'd0;
      end
      WORD_STATUS: begin
        read_value = status;
      end
      WORD_EVENTS: begin
        read_value = {29'd0, events};
      end
      WORD_HDR_LO: begin
        read_value = {hdr_base_low, 7'd0};
      end
      WORD_HDR_HI: begin
        read_value = {24'd0, hdr_base_high};
      end
      WORD_GAU_LO: begin
        read_value = {gau_base_low, 7'd0};
      end
      WORD_GAU_HI: begin
        read_value = {24'd0, gau_base_high};
      end
      WORD_CB_LO: begin
        read_value = {cb_base_low, 12'd0};
      end
      WORD_CB_HI: begin
        read_value = {24'd0, cb_base_high};
      end
      WORD_SHIFT: begin
        read_value = {28'd0, score_shift};
      end
      WORD_SENT: begin
        read_value = counter[0];
      end
      WORD_HITS: begin
        read_value = counter[1];
      end
      WORD_MISSES: begin
        read_value = counter[2];
      end
      WORD_MERGES: begin
        read_value = counter[3];
      end
      WORD_GAUSSIANS: begin
        read_value = counter[4];
      end
      default: begin
        read_value = 32'd0;
        read_ok = 1'b0;
      end
    endcase
  end

  clock_gate u_read_flags_cg (
    .clk         (lite_clk),
    .enable      (ar_take | s_axil_rvalid | (~rvalid_next ^ s_axil_arready) | lite_rst),
    .test_enable (scan_en),
    .gclk        (read_flags_clk)
  );

  always_ff @(posedge read_flags_clk) begin
    if (lite_rst) begin
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= ~rvalid_next;
    end
  end

  clock_gate u_read_data_cg (
    .clk         (lite_clk),
    .enable      (ar_take | lite_rst),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (lite_rst) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // EVENT CLEAR, LITE SIDE
  // A read of EVENTS toggles the request and passes the bits it returned, and
  // the core clears exactly those once per toggle.
  logic clear_clk;

  clock_gate u_clear_cg (
    .clk         (lite_clk),
    .enable      (events_read | lite_rst),
    .test_enable (scan_en),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (lite_rst) begin
      clear_toggle <= 1'b0;
      clear_mask <= 3'd0;
    end else begin
      clear_toggle <= ~clear_toggle;
      clear_mask <= events;
    end
  end

  // CORE GENERATION
  logic generation_clk;

  clock_gate u_generation_cg (
    .clk         (clk),
    .enable      (rst),
    .test_enable (scan_en),
    .gclk        (generation_clk)
  );

  always_ff @(posedge generation_clk) begin
    generation <= generation_copy + 1'b1;
  end

  // START COMMAND, CORE SIDE
  logic take_command;
  logic start_now;
  logic ack_clk;
  logic settings_clk;
  logic load_clk;
  logic running_clk;
  logic load_start_clk;

  assign take_command = cmd_request & ~cmd_ack & ~sweep_active & ~loading;
  assign start_now = take_command & ~running;

  clock_gate u_ack_cg (
    .clk         (clk),
    .enable      (take_command | (cmd_ack & ~cmd_request) | rst),
    .test_enable (scan_en),
    .gclk        (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (rst) begin
      cmd_ack <= 1'b0;
    end else begin
      cmd_ack <= take_command;
    end
  end

  clock_gate u_settings_cg (
    .clk         (clk),
    .enable      (start_now | rst),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      cfg_hdr_base <= '0;
      cfg_gau_base <= '0;
      cfg_cb_base <= '0;
      cfg_score_shift <= 4'd0;
    end else begin
      cfg_hdr_base <= {hdr_base_high, hdr_base_low, 7'd0};
      cfg_gau_base <= {gau_base_high, gau_base_low, 7'd0};
      cfg_cb_base <= {cb_base_high, cb_base_low, 12'd0};
      cfg_score_shift <= score_shift;
    end
  end

  clock_gate u_load_cg (
    .clk         (clk),
    .enable      (start_now | cb_load_done | rst),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      loading <= 1'b0;
    end else begin
      loading <= start_now;
    end
  end

  clock_gate u_running_cg (
    .clk         (clk),
    .enable      ((loading & cb_load_done) | rst),
    .test_enable (scan_en),
    .gclk        (running_clk)
  );

  always_ff @(posedge running_clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  clock_gate u_load_start_cg (
    .clk         (clk),
    .enable      (start_now | cb_load_start | rst),
    .test_enable (scan_en),
    .gclk        (load_start_clk)
  );

  always_ff @(posedge load_start_clk) begin
    if (rst) begin
      cb_load_start <= 1'b0;
    end else begin
      cb_load_start <= start_now;
    end
  end

  // EVENTS
  logic [2:0] raise;
  logic       clear_now;
  logic [2:0] clear_bits;
  logic       seen_clk;
  logic       events_clk;

  assign raise = {read_error, sen_protocol, feat_protocol};
  assign clear_now = clear_toggle ^ clear_seen;
  assign clear_bits = clear_now ? clear_mask : 3'd0;

  // In reset the seen flag takes the lite side's toggle, so a toggle left from
  // before the reset clears nothing afterwards.
  clock_gate u_seen_cg (
    .clk         (clk),
    .enable      (clear_now | rst),
    .test_enable (scan_en),
    .gclk        (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    clear_seen <= clear_toggle;
  end

  clock_gate u_events_cg (
    .clk         (clk),
    .enable      ((raise != 3'd0) | clear_now | rst),
    .test_enable (scan_en),
    .gclk        (events_clk)
  );

  always_ff @(posedge events_clk) begin
    if (rst) begin
      events <= 3'd0;
    end else begin
      events <= (events & ~clear_bits) | raise;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0] pulse_in;
  logic                pulse_clk;

  assign pulse_in = {count_gaussian, count_merge, count_miss, count_hit, count_sent};

  // The gate opens on score_tvalid rather than on the handshake, so the
  // score_tready input reaches only the pulse flip-flop's data, not the gate
  // enable.  The enable covers every cycle with a pulse, and the flip-flop
  // loads pulse_in, so an extra open cycle loads the same value.
  clock_gate u_pulse_cg (
    .clk         (clk),
    .enable      ((pulse_in[COUNTERS-1:1] != '0) | count_sent_may | (count_pulse != '0) | rst),
    .test_enable (scan_en),
    .gclk        (pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    if (rst) begin
      count_pulse <= '0;
    end else begin
      count_pulse <= pulse_in;
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    clock_gate u_counter_cg (
      .clk         (clk),
      .enable      (count_pulse[k] | rst),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter[k] = count_q;
  end

endmodule
