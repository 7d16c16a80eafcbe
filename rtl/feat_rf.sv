// Feature register file, one frame per stream in flip-flops.
module feat_rf
  import gmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  wr_valid,
  input  logic [1:0]            wr_stream,
  input  logic [2:0]            wr_beat,
  input  logic [63:0]           wr_data,

  input  logic [LANES-1:0][1:0] rd_stream,
  input  logic [LANES-1:0][5:0] rd_dim,     // 0 to 39
  output logic [LANES-1:0][7:0] rd_data
);

  localparam int BEATS = DIMS / 8;

  logic [7:0] value [STREAMS][DIMS];

  // WRITE PORT
  // One bank per stream and beat holds dimensions 8*beat to 8*beat+7.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic [63:0] row;

      reg_bank #(.WIDTH(64), .RESET(1'b0)) u_row (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (wr_valid && (wr_stream == 2'(s)) && (wr_beat == 3'(b))),
        .d       (wr_data),
        .q       (row)
      );

      for (genvar k = 0; k < 8; k++) begin : g_byte
        assign value[s][8*b+k] = row[8*k +: 8];
      end
    end
  end

  // READ PORTS
  // Each port decodes its address and ORs the selected entries, which maps to
  // fewer and shallower cells than a tree of 2:1 multiplexers.
  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [DIMS-1:0]    dim_hot;
    logic [STREAMS-1:0] stream_hot;

    assign dim_hot = DIMS'(1) << rd_dim[l];
    assign stream_hot = STREAMS'(1) << rd_stream[l];

    always_comb begin
      rd_data[l] = '0;
      for (int s = 0; s < STREAMS; s++) begin
        for (int d = 0; d < DIMS; d++) begin
          rd_data[l] = rd_data[l] | ((stream_hot[s] && dim_hot[d]) ? value[s][d] : 8'd0);
        end
      end
    end
  end

endmodule
