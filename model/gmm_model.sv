package gmm_model;

  // SIZES
  localparam int DIMS = 40;
  localparam int CODEWORDS = 32;
  localparam int GAUSS_MAX = 16;
  localparam int LOG_SCALE = 42;
  localparam int TABLE_SIZE = 256;

  localparam logic signed [19:0] SCORE_MIN = 20'sh80000;
  localparam logic signed [19:0] SCORE_MAX = 20'sh7ffff;

  // TYPES
  typedef logic [DIMS-1:0][7:0] vector_t;                 // byte d is dimension d
  typedef logic [GAUSS_MAX-1:0][19:0] gauss_scores_t;     // entry i is Gaussian i
  typedef logic [CODEWORDS-1:0][30:0] distances_t;        // entry c is codeword c

  // ARITHMETIC
  // The loops are kept out of line (no_inline_task) so that Verilator does not unroll a copy
  // into every caller.
  function automatic logic signed [19:0] sat20(input longint value);
    if (value > longint'(SCORE_MAX)) return SCORE_MAX;
    if (value < longint'(SCORE_MIN)) return SCORE_MIN;
    return value[19:0];
  endfunction

  function automatic logic [19:0] product(input logic signed [7:0] feature, input logic signed [7:0] mean,
                                          input logic [7:0] precision);
    logic signed [8:0] difference;
    logic [15:0] square;
    logic [23:0] full;

    difference = 9'(feature) - 9'(mean);
    square = 16'(difference * difference);
    full = 24'(square) * 24'(precision);
    return full[23:4];
  endfunction

  function automatic logic [30:0] distance(input vector_t features, input vector_t means, input vector_t precisions);
    /*verilator no_inline_task*/
    logic [30:0] sum;

    sum = '0;
    for (int d = 0; d < DIMS; d++)
      sum += 31'(product(features[d], means[d], precisions[d]));
    return sum;
  endfunction

  function automatic logic signed [19:0] gaussian_score(input logic [30:0] sum, input logic signed [19:0] constant,
                                                         input logic signed [19:0] weight, input logic [3:0] shift);
    return sat20(longint'(constant) + longint'(weight) - longint'(sum >> shift));
  endfunction

  // LOG ADDITION
  function automatic int logadd_table(input int n);
    /*verilator no_inline_task*/
    real value;

    value = real'(LOG_SCALE) * $ln(1.0 + $pow(2.0, -real'(n) / real'(LOG_SCALE))) / $ln(2.0);
    return int'($floor(value));
  endfunction

  function automatic logic signed [19:0] logadd(input logic signed [19:0] a, input logic signed [19:0] b);
    longint high;
    longint gap;

    high = (a > b) ? longint'(a) : longint'(b);
    gap = (a > b) ? longint'(a) - longint'(b) : longint'(b) - longint'(a);
    if (gap > TABLE_SIZE - 1) gap = TABLE_SIZE - 1;
    return sat20(high + longint'(logadd_table(int'(gap))));
  endfunction

  // SENONE SCORE
  function automatic logic [15:0] selection(input logic [4:0] count, input logic [15:0] mask);
    logic [15:0] below;

    below = (count >= 5'd16) ? 16'hffff : 16'((17'd1 << count) - 17'd1);
    return mask & below;
  endfunction

  function automatic logic signed [19:0] senone_score(input gauss_scores_t scores, input logic [4:0] count,
                                                       input logic [15:0] mask);
    /*verilator no_inline_task*/
    logic [15:0] selected;
    logic signed [19:0] total;
    logic started;

    selected = selection(count, mask);
    total = SCORE_MIN;
    started = 1'b0;
    for (int i = 0; i < GAUSS_MAX; i++) begin
      if (selected[i]) begin
        total = started ? logadd(total, scores[i]) : scores[i];
        started = 1'b1;
      end
    end
    return total;
  endfunction

  // COARSE PASS
  function automatic logic [4:0] nearest_codeword(input distances_t distances);
    /*verilator no_inline_task*/
    logic [4:0] best;

    best = '0;
    for (int c = 1; c < CODEWORDS; c++)
      if (distances[c] < distances[best]) best = 5'(c);
    return best;
  endfunction

endpackage
