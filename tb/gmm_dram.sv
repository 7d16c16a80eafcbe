module gmm_dram
  import gmm_tables::*;
(
  input  logic         clk,
  input  logic         enable,          // set once the power-on reset has acted
  input  logic [63:0]  seed,
  input  int           latency,         // cycles from the AR handshake to the first R handshake
  input  int           ar_gap_percent,
  input  int           r_gap_percent,
  input  logic         ar_hold,
  input  logic         r_hold,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  output logic [39:0]  raddr,           // address of the beat on R
  output int           owed_beats
);

  typedef struct {
    logic [39:0] addr;
    logic [7:0]  len;
    logic [3:0]  id;
    longint      due;
  } burst_t;

  burst_t queue [$];
  longint cycle;
  int beat;
  logic [63:0] rng;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    raddr = '0;
    owed_beats = 0;
    cycle = 0;
    beat = 0;
    rng = 64'd1;
    queue.delete();
  end

  // BURST QUEUE AND R CHANNEL
  // The queue is never cleared by a core reset, so owed beats keep coming back across it.
  always @(posedge clk) begin
    burst_t head;
    logic [39:0] addr;

    cycle <= cycle + 1;
    if (!enable) begin
      rng = seed | 64'd1;
      arready <= 1'b0;
      rvalid <= 1'b0;
      queue.delete();
      beat = 0;
      owed_beats <= 0;
    end else begin
      if (rvalid && rready) begin
        owed_beats <= owed_beats - 1 + ((arvalid && arready) ? int'(arlen) + 1 : 0);
        if (beat == int'(queue[0].len)) begin
          void'(queue.pop_front());
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end else if (arvalid && arready) begin
        owed_beats <= owed_beats + int'(arlen) + 1;
      end

      if (arvalid && arready) queue.push_back('{addr: araddr, len: arlen, id: arid, due: cycle + longint'(latency) - 1});

      if (!(rvalid && !rready)) begin
        if (queue.size() > 0 && queue[0].due <= cycle && !r_hold && random_below(rng, 100) >= r_gap_percent) begin
          head = queue[0];
          addr = head.addr + 40'(32 * beat);
          rvalid <= 1'b1;
          rid <= head.id;
          rdata <= dram_beat(addr);
          raddr <= addr;
          rresp <= dram_resp(addr);
          rlast <= (beat == int'(head.len));
        end else begin
          rvalid <= 1'b0;
        end
      end

      // Draw the gap even while held, so that the hold leaves the random sequence as it was.
      arready <= (random_below(rng, 100) >= ar_gap_percent) && !ar_hold;
    end
  end

endmodule
