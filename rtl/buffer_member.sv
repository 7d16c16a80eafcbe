// One parameter buffer SRAM with its lane arbiter, landing write and read register.
module buffer_member #(
  parameter int N = 4                           // lanes that read this member
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [N-1:0]      request,
  input  logic [N-1:0][7:0] request_addr,
  output logic [N-1:0]      grant,

  input  logic              write_ready,
  input  logic [7:0]        write_addr,
  input  logic [127:0]      write_data,
  output logic              write_take,

  output logic [N-1:0]      data_valid,
  output logic              data_last,          // the word read was at 4*slot + 2
  output logic [127:0]      data
);

  // PORT ARBITRATION
  // Lanes win the port in rotating order and the landing write takes any
  // cycle that no lane reads.
  logic       granted;
  logic [7:0] read_addr;

  rr_arbiter #(.N(N)) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .request (request),
    .grant   (grant),
    .granted (granted)
  );

  always_comb begin
    read_addr = '0;
    for (int i = 0; i < N; i++) begin
      read_addr = read_addr | (grant[i] ? request_addr[i] : 8'd0);
    end
  end

  assign write_take = !granted && write_ready;

  logic [127:0] sram_data;

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (granted || write_take),
    .we    (write_take),
    .addr  (granted ? read_addr : write_addr),
    .wdata (write_data),
    .rdata (sram_data)
  );

  // READ PIPELINE
  // The macro output is registered next to the macro in the cycle after the
  // read, the only cycle in which it is valid.
  logic [N-1:0] read_lane;
  logic         read_last;
  logic         read_done;

  assign read_done = |read_lane;

  reg_bank #(.WIDTH(N + 1)) u_read (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (granted || read_done),
    .d       ({grant, read_addr[1:0] == 2'd2}),
    .q       ({read_lane, read_last})
  );

  reg_bank #(.WIDTH(N + 1)) u_data_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (read_done || (|data_valid)),
    .d       ({read_lane, read_last}),
    .q       ({data_valid, data_last})
  );

  reg_bank #(.WIDTH(128), .RESET(1'b0)) u_data (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (read_done),
    .d       (sram_data),
    .q       (data)
  );

endmodule
