// Synchronous FIFO with flip-flop storage and a registered head.
module fifo #(
  parameter int DEPTH = 4,                    // power of two
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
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

  logic [PTR_W:0]     write_ptr;
  logic [PTR_W:0]     read_ptr;
  logic [PTR_W:0]     next_read_ptr;
  logic [WIDTH-1:0]   entry [DEPTH];

  // POINTERS
  reg_bank #(.WIDTH(PTR_W + 1)) u_write_ptr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (push),
    .d       (write_ptr + 1'b1),
    .q       (write_ptr)
  );

  assign next_read_ptr = read_ptr + 1'b1;

  // Opened while the FIFO holds an entry, as explained at the head register.
  reg_bank #(.WIDTH(PTR_W + 1)) u_read_ptr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (!empty),
    .d       (pop ? next_read_ptr : read_ptr),
    .q       (read_ptr)
  );

  assign empty = (write_ptr == read_ptr);
  assign full = (write_ptr[PTR_W] != read_ptr[PTR_W]) && (write_ptr[PTR_W-1:0] == read_ptr[PTR_W-1:0]);

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    reg_bank #(.WIDTH(WIDTH), .RESET(1'b0)) u_entry (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (push && (write_ptr[PTR_W-1:0] == PTR_W'(i))),
      .d       (push_data),
      .q       (entry[i])
    );
  end

  // HEAD REGISTER
  // The head is copied from storage one cycle ahead, so users see a flip-flop
  // rather than a DEPTH-to-1 selection.  A push into an empty FIFO, or into
  // the place that becomes the head, is taken straight from push_data.
  logic             head_from_push;
  logic [DEPTH-1:0] next_hot;
  logic [WIDTH-1:0] next_entry;

  assign head_from_push = push && (write_ptr == (pop ? next_read_ptr : read_ptr));
  assign next_hot = DEPTH'(1) << next_read_ptr[PTR_W-1:0];

  always_comb begin
    next_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_entry = next_entry | (next_hot[i] ? entry[i] : '0);
    end
  end

  // The head's gate opens on any push or while the FIFO holds an entry, and
  // pop only selects the input, because the consumer's pop comes late and
  // a gate's enable is due about 100 ps before a register input.
  logic [WIDTH-1:0] head_next;

  assign head_next = head_from_push ? push_data : (pop ? next_entry : head);

  reg_bank #(.WIDTH(WIDTH), .RESET(1'b0)) u_head (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (push || !empty),
    .d       (head_next),
    .q       (head)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(push && full)) else $error("fifo: push while full");
      assert (!(pop && empty)) else $error("fifo: pop while empty");
    end
  end

endmodule
