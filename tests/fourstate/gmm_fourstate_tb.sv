`timescale 1ns/1ps

module gmm_fourstate_tb;

  localparam int DRAM_LATENCY = 24;
  localparam int SETTLE_CYCLES = 12;        // clk cycles after a release before outputs are judged

  // PORTS
  logic         clk;
  logic         lite_clk;
  logic         rst_n;
  logic         lite_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  logic         feat_tvalid;
  wire          feat_tready;
  logic [63:0]  feat_tdata;
  logic [1:0]   feat_tid;
  logic         feat_tlast;
  wire  [3:0]   feat_stream_ready;

  logic         sen_tvalid;
  wire          sen_tready;
  logic [31:0]  sen_tdata;
  logic [1:0]   sen_tid;
  logic         sen_tlast;
  wire  [3:0]   sen_stream_ready;

  wire          score_tvalid;
  logic         score_tready;
  wire  [63:0]  score_tdata;
  wire  [1:0]   score_tid;
  wire          score_tlast;

  wire          m_axi_arvalid;
  logic         m_axi_arready;
  wire  [3:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  wire          m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  gmm_top dut (.*);

  // CLOCKS
  // lite_clk toggles on every rising edge of clk, so it rises with every second one.
  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // OUTPUT CHECK
  // Every output but the data buses that a valid qualifies must be 0 or 1. Those buses
  // (score_tdata and score_tid, m_axi_arid, m_axi_araddr and m_axi_arlen, s_axil_rdata) must be
  // known while their valid is high.
  logic judging;
  int judged_cycles;
  int unknown_outputs;

  function automatic logic known(input logic [255:0] value);
    return (^value) !== 1'bx;
  endfunction

  task automatic judge(input string name, input logic [255:0] value, input logic is_known);
    if (!is_known) begin
      unknown_outputs++;
      if (unknown_outputs <= 20) $display("FOURSTATE %s is %h at %0t", name, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (judging) begin
      judged_cycles++;
      judge("scan_out", 256'(scan_out), known(scan_out));
      judge("feat_tready", 256'(feat_tready), known(feat_tready));
      judge("feat_stream_ready", 256'(feat_stream_ready), known(feat_stream_ready));
      judge("sen_tready", 256'(sen_tready), known(sen_tready));
      judge("sen_stream_ready", 256'(sen_stream_ready), known(sen_stream_ready));
      judge("score_tvalid", 256'(score_tvalid), known(score_tvalid));
      judge("score_tlast", 256'(score_tlast), known(score_tlast));
      judge("m_axi_arvalid", 256'(m_axi_arvalid), known(m_axi_arvalid));
      judge("m_axi_rready", 256'(m_axi_rready), known(m_axi_rready));
      judge("s_axil_awready", 256'(s_axil_awready), known(s_axil_awready));
      judge("s_axil_wready", 256'(s_axil_wready), known(s_axil_wready));
      judge("s_axil_bvalid", 256'(s_axil_bvalid), known(s_axil_bvalid));
      judge("s_axil_bresp", 256'(s_axil_bresp), known(s_axil_bresp));
      judge("s_axil_arready", 256'(s_axil_arready), known(s_axil_arready));
      judge("s_axil_rvalid", 256'(s_axil_rvalid), known(s_axil_rvalid));
      judge("s_axil_rresp", 256'(s_axil_rresp), known(s_axil_rresp));
      if (score_tvalid === 1'b1)
        judge("score_tdata/score_tid", 256'({score_tid, score_tdata}), known({score_tid, score_tdata}));
      if (m_axi_arvalid === 1'b1)
        judge("m_axi_ar fields", 256'({m_axi_arid, m_axi_araddr, m_axi_arlen}),
              known({m_axi_arid, m_axi_araddr, m_axi_arlen}));
      if (s_axil_rvalid === 1'b1) judge("s_axil_rdata", 256'(s_axil_rdata), known(s_axil_rdata));
    end
  end

  // DRAM
  // Every burst is answered in order after a fixed latency, with data made from the address.
  logic [39:0] burst_addr [$];
  logic [7:0] burst_len [$];
  logic [3:0] burst_id [$];
  longint burst_due [$];
  longint cycle;
  int beat;

  function automatic logic [255:0] dram_data(input logic [39:0] addr);
    logic [255:0] data;

    for (int k = 0; k < 8; k++) data[32*k+:32] = {addr[31:5], 5'(k)} * 32'h9e37_79b9;
    return data;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      burst_addr.push_back(m_axi_araddr);
      burst_len.push_back(m_axi_arlen);
      burst_id.push_back(m_axi_arid);
      burst_due.push_back(cycle + DRAM_LATENCY);
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      if (beat == int'(burst_len[0])) begin
        void'(burst_addr.pop_front());
        void'(burst_len.pop_front());
        void'(burst_id.pop_front());
        void'(burst_due.pop_front());
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end
    if (!(m_axi_rvalid && m_axi_rready !== 1'b1)) begin
      m_axi_rvalid <= 1'b0;
      if (burst_addr.size() > 0 && burst_due[0] <= cycle) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= burst_id[0];
        m_axi_rdata <= dram_data(burst_addr[0] + 40'(32 * beat));
        m_axi_rresp <= 2'b00;
        m_axi_rlast <= beat == int'(burst_len[0]);
      end
    end
  end

  // AXI4-LITE MASTER
  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge lite_clk);
    #0.25;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = addr;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    do @(posedge lite_clk); while (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1);
    #0.25;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(posedge lite_clk); while (s_axil_bvalid !== 1'b1);
  endtask

  task automatic lite_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge lite_clk);
    #0.25;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    do @(posedge lite_clk); while (s_axil_arready !== 1'b1);
    #0.25;
    s_axil_arvalid = 1'b0;
    do @(posedge lite_clk); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
  endtask

  // STREAM DRIVERS
  task automatic send_feature(input logic [63:0] data, input logic last);
    @(posedge clk);
    #0.25;
    feat_tvalid = 1'b1;
    feat_tid = 2'd0;
    feat_tdata = data;
    feat_tlast = last;
    do @(posedge clk); while (feat_tready !== 1'b1);
    #0.25;
    feat_tvalid = 1'b0;
  endtask

  task automatic send_senone(input logic [15:0] id, input logic last);
    @(posedge clk);
    #0.25;
    sen_tvalid = 1'b1;
    sen_tid = 2'd0;
    sen_tdata = {16'd0, id};
    sen_tlast = last;
    do @(posedge clk); while (sen_tready !== 1'b1);
    #0.25;
    sen_tvalid = 1'b0;
  endtask

  int scores;

  always @(posedge clk) if (score_tvalid === 1'b1 && score_tready) scores++;

  // WATCHDOG
  initial begin
    #20us;
    $display("FOURSTATE FAIL: the sequence did not finish by %0t (%0d unknown outputs so far)", $time, unknown_outputs);
    $finish;
  end

  // SEQUENCE
  logic [31:0] status;
  longint start;

  initial begin
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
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
    score_tready = 1'b1;
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    judging = 1'b0;
    judged_cycles = 0;
    unknown_outputs = 0;
    cycle = 0;
    beat = 0;
    scores = 0;

    // BOTH RESETS
    repeat (40) @(posedge clk);
    @(posedge lite_clk);
    #0.25;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    judging = 1'b1;

    // START AFTER THE CACHE SWEEP
    lite_write(12'h010, 32'h0010_0000);
    lite_write(12'h018, 32'h0100_0000);
    lite_write(12'h020, 32'h0000_0000);
    lite_write(12'h028, 32'd6);
    lite_write(12'h004, 32'd1);
    start = cycle;
    do begin
      repeat (64) @(posedge clk);
      lite_read(12'h008, status);
    end while (status[2] !== 1'b1 && cycle - start < 6000);
    if (status[2] !== 1'b1) begin
      $display("FOURSTATE FAIL: the core did not run after START (STATUS %h)", status);
      $finish;
    end

    // ONE FRAME
    for (int b = 0; b < 5; b++) send_feature({8{8'(b * 37 + 5)}}, b == 4);
    send_senone(16'h0123, 1'b0);
    send_senone(16'h0456, 1'b0);
    send_senone(16'h0123, 1'b0);
    send_senone(16'h0789, 1'b1);
    start = cycle;
    while (scores < 4 && cycle - start < 3000) @(posedge clk);
    if (scores < 4) begin
      $display("FOURSTATE FAIL: %0d of 4 scores after the frame", scores);
      $finish;
    end

    // EACH RESET ALONE
    #0.3;
    lite_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(posedge lite_clk);
    #0.25;
    lite_rst_n = 1'b1;
    lite_read(12'h000, status);
    if (status !== 32'h474d_4d01) begin
      $display("FOURSTATE FAIL: ID reads %h after the lite reset", status);
      $finish;
    end
    #0.3;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(posedge lite_clk);
    #0.25;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    if (unknown_outputs > 0)
      $display("FOURSTATE FAIL: %0d unknown outputs in %0d cycles", unknown_outputs, judged_cycles);
    else $display("FOURSTATE PASS: every judged output known in %0d cycles", judged_cycles);
    $finish;
  end

endmodule
