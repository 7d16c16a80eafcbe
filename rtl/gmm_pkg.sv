// Shared sizes and types of the Gaussian-mixture scorer.
package gmm_pkg;

  // SIZES
  localparam int LANES = 8;           // scoring lanes, even, 8 to 12
  localparam int HALF_LANES = LANES / 2;
  localparam int STREAMS = 4;
  localparam int DIMS = 40;
  localparam int RF_ENTRIES = STREAMS * DIMS;
  localparam int TRACK_ENTRIES = 64;
  localparam int CODEWORDS = 32;
  localparam int GAUSS_MAX = 16;
  localparam int SLOTS_PER_PAIR = 64;

  // WIDTHS
  localparam int SCORE_W = 20;
  localparam int DIST_W = 31;
  localparam int EPOCH_W = 12;
  localparam int ADDR_W = 40;
  localparam int SENONE_W = 16;
  localparam int GEN_W = 4;

  // ARITHMETIC
  localparam int PROD_SHIFT = 4;      // product truncation before the sum
  localparam int LOG_SCALE = 42;      // score units per bit of likelihood
  localparam logic signed [SCORE_W-1:0] SCORE_MIN = 20'sh80000;
  localparam logic signed [SCORE_W-1:0] SCORE_MAX = 20'sh7ffff;

  // STREAM STATES
  typedef enum logic [2:0] {
    ST_IDLE  = 3'd0,
    ST_LOAD  = 3'd1,
    ST_CODE  = 3'd2,
    ST_SCORE = 3'd3,
    ST_DRAIN = 3'd4
  } stream_state_t;

endpackage
