// Landing FIFO of R beats for one buffer pair, drained separately per member.
module landing_fifo #(
  parameter int DEPTH = 4                       // beats, power of two
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [5:0]              push_slot,
  input  logic [1:0]              push_beat,
  input  logic [255:0]            push_data,

  output logic                    a_ready,
  output logic [7:0]              a_addr,
  output logic [127:0]            a_data,
  input  logic                    a_take,
  output logic                    b_ready,
  output logic [7:0]              b_addr,
  output logic [127:0]            b_data,
  input  logic                    b_take,

  output logic [$clog2(DEPTH):0]  level_next,   // beats held after this cycle
  output logic                    complete_valid,
  output logic [5:0]              complete_slot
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

  localparam int PTR_W = $clog2(DEPTH);
  localparam int ENTRY_W = 6 + 2 + 256;

  // POINTERS
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] a_ptr;
  logic [PTR_W:0] b_ptr;

  reg_bank #(.WIDTH(PTR_W + 1)) u_write_ptr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (push),
    .d       (write_ptr + 1'b1),
    .q       (write_ptr)
  );

  reg_bank #(.WIDTH(PTR_W + 1)) u_a_ptr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (a_take),
    .d       (a_ptr + 1'b1),
    .q       (a_ptr)
  );

  reg_bank #(.WIDTH(PTR_W + 1)) u_b_ptr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (b_take),
    .d       (b_ptr + 1'b1),
    .q       (b_ptr)
  );

  logic [PTR_W:0] a_level;
  logic [PTR_W:0] b_level;
  logic [PTR_W:0] a_level_next;
  logic [PTR_W:0] b_level_next;

  assign a_level = write_ptr - a_ptr;
  assign b_level = write_ptr - b_ptr;
  assign a_level_next = a_level + (PTR_W+1)'(push) - (PTR_W+1)'(a_take);
  assign b_level_next = b_level + (PTR_W+1)'(push) - (PTR_W+1)'(b_take);
  assign level_next = (a_level_next > b_level_next) ? a_level_next : b_level_next;
  assign a_ready = (a_level != '0);
  assign b_ready = (b_level != '0);

  // STORAGE
  logic [ENTRY_W-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    reg_bank #(.WIDTH(ENTRY_W), .RESET(1'b0)) u_entry (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (push && (write_ptr[PTR_W-1:0] == PTR_W'(i))),
      .d       ({push_slot, push_beat, push_data}),
      .q       (entry[i])
    );
  end

  assign a_addr = entry[a_ptr[PTR_W-1:0]][ENTRY_W-1 -: 8];
  assign b_addr = entry[b_ptr[PTR_W-1:0]][ENTRY_W-1 -: 8];
  assign a_data = entry[a_ptr[PTR_W-1:0]][127:0];
  assign b_data = entry[b_ptr[PTR_W-1:0]][255:128];

  // RETIRE
  // A beat leaves when the lagging member has written its half.  The record
  // is complete once its third beat leaves.
  logic       retire;
  logic [7:0] retire_addr;                      // slot and beat

  always_comb begin
    if (a_level > b_level) begin
      retire = a_take;
      retire_addr = a_addr;
    end else if (b_level > a_level) begin
      retire = b_take;
      retire_addr = b_addr;
    end else begin
      retire = a_take && b_take;
      retire_addr = a_addr;
    end
  end

  assign complete_valid = retire && (retire_addr[1:0] == 2'd2);
  assign complete_slot = retire_addr[7:2];

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(push && ((a_level == (PTR_W+1)'(DEPTH)) || (b_level == (PTR_W+1)'(DEPTH))))) else $error("landing_fifo: push while full");
      assert (!(a_take && !a_ready)) else $error("landing_fifo: member A write from an empty FIFO");
      assert (!(b_take && !b_ready)) else $error("landing_fifo: member B write from an empty FIFO");
    end
  end

endmodule
