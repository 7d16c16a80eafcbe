// Scoring lane that runs one Gaussian or one codeword, one dimension per cycle.
module lane
  import gmm_pkg::*;
#(
  parameter int INDEX       = 0,
  parameter int START_DELAY = HALF_LANES + 3    // dispatch to first dimension, in cycles
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [3:0]         score_shift,

  // DISPATCH
  input  logic               dispatch_valid,
  input  logic [5:0]         dispatch_slot,
  input  logic [1:0]         dispatch_stream,
  input  logic [5:0]         dispatch_entry,
  input  logic               dispatch_first,
  input  logic               dispatch_last,
  input  logic               dispatch_error,
  output logic               free,
  output logic               idle,

  // BUFFER READS
  output logic               req_a_valid,
  output logic [7:0]         req_a_addr,
  input  logic               grant_a,
  output logic               req_b_valid,
  output logic [7:0]         req_b_addr,
  input  logic               grant_b,
  input  logic               data_a_valid,
  input  logic [127:0]       data_a,
  input  logic               data_b_valid,
  input  logic               data_b_last,       // word 5, the constants
  input  logic [127:0]       data_b,
  output logic               release_valid,
  output logic [5:0]         release_slot,

  // FEATURE READ
  output logic [1:0]         feat_stream,
  output logic [5:0]         feat_dim,
  input  logic [7:0]         feat_value,

  // COARSE PASS
  input  logic               coarse_start,
  input  logic [1:0]         coarse_stream,
  input  logic [15:0]        cb_field,        // mean and precision of this lane's codeword

  // RESULTS
  output logic               result_valid,
  output logic [5:0]         result_entry,
  output logic               result_first,
  output logic               result_last,
  output logic               result_error,
  output logic [SCORE_W-1:0] result_score,
  output logic               coarse_valid,
  output logic [DIST_W-1:0]  coarse_distance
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

  localparam int LAST_DIM = DIMS - 1;

  // JOB CONTROL
  // A job is held in the next registers from dispatch until its first
  // dimension, START_DELAY cycles later.  The feature address is loaded two
  // cycles before that and the job starts one cycle before.
  logic       next_valid;
  logic [3:0] wait_count;
  logic       active;
  logic [5:0] dim;
  logic       start;
  logic       address_load;
  logic       last_dim;

  assign start = next_valid && (wait_count == 4'd1);
  assign address_load = next_valid && (wait_count == 4'd2);
  assign last_dim = (dim == 6'(LAST_DIM));

  logic       next_valid_d;
  logic [3:0] wait_count_d;
  logic       active_d;
  logic [5:0] dim_d;

  assign next_valid_d = dispatch_valid || coarse_start || (next_valid && !start);
  assign active_d = start || (active && !last_dim);

  always_comb begin
    if (dispatch_valid) begin
      wait_count_d = 4'(START_DELAY - 1);
    end else if (coarse_start) begin
      wait_count_d = 4'd2;
    end else if (next_valid) begin
      wait_count_d = wait_count - 4'd1;
    end else begin
      wait_count_d = wait_count;
    end
  end

  always_comb begin
    if (start) begin
      dim_d = 6'd0;
    end else if (active) begin
      dim_d = dim + 6'd1;
    end else begin
      dim_d = dim;
    end
  end

  reg_bank #(.WIDTH(1 + 4 + 1 + 6)) u_control (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (dispatch_valid || coarse_start || next_valid || active),
    .d       ({next_valid_d, wait_count_d, active_d, dim_d}),
    .q       ({next_valid, wait_count, active, dim})
  );

  assign free = !next_valid && (!active || (dim >= 6'(DIMS - START_DELAY)));

  // NEXT AND CURRENT JOB
  logic [5:0] next_entry;
  logic       next_first;
  logic       next_last;
  logic       next_error;
  logic       next_coarse;
  logic [1:0] next_stream;

  reg_bank #(.WIDTH(6 + 3 + 1 + 2), .RESET(1'b0)) u_next (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (dispatch_valid || coarse_start),
    .d       ({dispatch_entry, dispatch_first, dispatch_last, dispatch_error, !dispatch_valid,
               dispatch_valid ? dispatch_stream : coarse_stream}),
    .q       ({next_entry, next_first, next_last, next_error, next_coarse, next_stream})
  );

  logic [5:0] job_entry;
  logic       job_first;
  logic       job_last;
  logic       job_error;
  logic       job_coarse;
  logic       job_parity;
  logic       fetch_parity;

  reg_bank #(.WIDTH(6 + 3 + 1 + 1), .RESET(1'b0)) u_job (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (start),
    .d       ({next_entry, next_first, next_last, next_error, next_coarse, fetch_parity}),
    .q       ({job_entry, job_first, job_last, job_error, job_coarse, job_parity})
  );

  // WORD FETCH
  // Member A holds words 0, 2 and 4 of a record and member B words 1, 3 and 5,
  // at address 4*slot + k.  A word may be requested once the register it
  // lands in has been read for the last time, allowing two cycles from grant
  // to capture, so each request waits on the dimension count.
  logic [5:0] fetch_slot;
  logic [1:0] a_word;                           // 3 once the record is read
  logic [1:0] b_word;

  reg_bank #(.WIDTH(6 + 1 + 2 + 2), .RESET_VALUE({6'd0, 1'b0, 2'd3, 2'd3})) u_fetch (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (dispatch_valid || grant_a || grant_b),
    .d       ({dispatch_valid ? dispatch_slot : fetch_slot,
               fetch_parity ^ dispatch_valid,
               dispatch_valid ? 2'd0 : a_word + 2'(grant_a),
               dispatch_valid ? 2'd0 : b_word + 2'(grant_b)}),
    .q       ({fetch_slot, fetch_parity, a_word, b_word})
  );

  logic fetch_running;
  logic a_gate;
  logic b_gate;

  assign fetch_running = !next_valid && active;
  assign a_gate = (a_word == 2'd0) || (fetch_running && (dim >= ((a_word == 2'd1) ? 6'd5 : 6'd21)));

  always_comb begin
    case (b_word)
      2'd0: b_gate = !(next_valid && active && (dim < 6'd37));
      2'd1: b_gate = fetch_running && (dim >= 6'd13);
      default: b_gate = 1'b1;
    endcase
  end

  assign req_a_valid = (a_word != 2'd3) && a_gate;
  assign req_b_valid = (b_word != 2'd3) && b_gate;
  assign req_a_addr = {fetch_slot, a_word};
  assign req_b_addr = {fetch_slot, b_word};

  // SLOT RELEASE
  logic a_final;
  logic b_final;
  logic release_d;

  assign a_final = grant_a && (a_word == 2'd2);
  assign b_final = grant_b && (b_word == 2'd2);
  assign release_d = (a_final && ((b_word == 2'd3) || b_final)) || (b_final && (a_word == 2'd3));

  reg_bank #(.WIDTH(1)) u_release (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (release_d || release_valid),
    .d       (release_d),
    .q       (release_valid)
  );

  assign release_slot = fetch_slot;

  // WORD REGISTERS
  // A words land in the register of the fetch parity and B words 1 and 3 in
  // the other one.  The parity flips with every Gaussian because a record
  // fills five word periods.
  logic [127:0] word [2];
  logic [1:0]   word_load;

  assign word_load[0] = (data_a_valid && !fetch_parity) || (data_b_valid && !data_b_last && fetch_parity);
  assign word_load[1] = (data_a_valid && fetch_parity) || (data_b_valid && !data_b_last && !fetch_parity);

  for (genvar r = 0; r < 2; r++) begin : g_word
    reg_bank #(.WIDTH(128), .RESET(1'b0)) u_word (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (word_load[r]),
      .d       ((data_a_valid && (fetch_parity == 1'(r))) ? data_a : data_b),
      .q       (word[r])
    );
  end

  logic signed [SCORE_W:0] constant_sum;        // K + W
  logic signed [SCORE_W:0] constant_sum_d;

  assign constant_sum_d = (SCORE_W+1)'($signed(data_b[SCORE_W-1:0])) + (SCORE_W+1)'($signed(data_b[32 +: SCORE_W]));

  reg_bank #(.WIDTH(SCORE_W + 1), .RESET(1'b0)) u_constant (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (data_b_valid && data_b_last),
    .d       (constant_sum_d),
    .q       (constant_sum)
  );

  // FEATURE ADDRESS AND OPERAND
  logic address_step;
  logic operand_load;
  logic [7:0] feature;

  assign address_step = start || (active && (dim < 6'(LAST_DIM - 1)));
  assign operand_load = start || (active && !last_dim);

  reg_bank #(.WIDTH(2 + 6)) u_address (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (address_load || address_step),
    .d       (address_load ? {next_stream, 6'd0} : {feat_stream, feat_dim + 6'd1}),
    .q       ({feat_stream, feat_dim})
  );

  reg_bank #(.WIDTH(8), .RESET(1'b0)) u_operand (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (operand_load),
    .d       (feat_value),
    .q       (feature)
  );

  // STAGE 1: DIFFERENCE
  logic               word_select;
  logic [127:0]       word_now;
  logic [15:0]        field;
  logic signed [8:0]  difference;

  assign word_select = job_parity ^ dim[3];
  assign word_now = word[word_select];
  assign field = job_coarse ? cb_field : word_now[16*dim[2:0] +: 16];
  assign difference = 9'($signed(feature)) - 9'($signed(field[7:0]));

  logic              stage1_valid;
  logic              stage2_valid;
  logic              stage3_valid;
  logic              sum_done;
  logic              stage3_last;

  reg_bank #(.WIDTH(4)) u_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (active || stage1_valid || stage2_valid || stage3_valid || sum_done),
    .d       ({active, stage1_valid, stage2_valid, stage3_valid && stage3_last}),
    .q       ({stage1_valid, stage2_valid, stage3_valid, sum_done})
  );

  logic signed [8:0] stage1_difference;
  logic [7:0]        stage1_precision;
  logic              stage1_first;
  logic              stage1_last;

  reg_bank #(.WIDTH(9 + 8 + 2), .RESET(1'b0)) u_stage1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (active),
    .d       ({difference, field[15:8], dim == 6'd0, last_dim}),
    .q       ({stage1_difference, stage1_precision, stage1_first, stage1_last})
  );

  // STAGE 2: SQUARE
  logic [15:0]        square;
  logic [15:0]        stage2_square;
  logic [7:0]         stage2_precision;
  logic               stage2_first;
  logic               stage2_last;

  assign square = 16'(18'(stage1_difference) * 18'(stage1_difference));

  reg_bank #(.WIDTH(16 + 8 + 2), .RESET(1'b0)) u_stage2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (stage1_valid),
    .d       ({square, stage1_precision, stage1_first, stage1_last}),
    .q       ({stage2_square, stage2_precision, stage2_first, stage2_last})
  );

  // STAGE 3: PRODUCT
  logic [19:0] product;
  logic [19:0] stage3_product;
  logic        stage3_first;

  assign product = 20'((24'(stage2_square) * 24'(stage2_precision)) >> PROD_SHIFT);

  reg_bank #(.WIDTH(20 + 2), .RESET(1'b0)) u_stage3 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (stage2_valid),
    .d       ({product, stage2_first, stage2_last}),
    .q       ({stage3_product, stage3_first, stage3_last})
  );

  // STAGE 4: DISTANCE SUM
  logic [DIST_W-1:0] distance;

  reg_bank #(.WIDTH(DIST_W), .RESET(1'b0)) u_distance (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (stage3_valid),
    .d       (stage3_first ? DIST_W'(stage3_product) : distance + DIST_W'(stage3_product)),
    .q       (distance)
  );

  // FINISHING JOB
  // Taken at the last dimension and held for the six cycles to the result,
  // since the next job has moved into the job registers by then.
  logic finish_coarse;

  reg_bank #(.WIDTH(6 + 4), .RESET(1'b0)) u_finish (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (active && last_dim),
    .d       ({job_entry, job_first, job_last, job_error, job_coarse}),
    .q       ({result_entry, result_first, result_last, result_error, finish_coarse})
  );

  // STAGE 5: SHIFT
  logic              scaled_valid;
  logic              scaled_coarse;
  logic [DIST_W-1:0] scaled;

  reg_bank #(.WIDTH(1)) u_scaled_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (sum_done || scaled_valid),
    .d       (sum_done),
    .q       (scaled_valid)
  );

  reg_bank #(.WIDTH(1 + DIST_W), .RESET(1'b0)) u_scaled (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (sum_done),
    .d       ({finish_coarse, finish_coarse ? distance : (distance >> score_shift)}),
    .q       ({scaled_coarse, scaled})
  );

  // STAGE 6: GAUSSIAN SCORE
  // A shifted distance of 2^21 or more puts K + W - D below the range, so the
  // subtraction needs only the low 21 bits.
  logic signed [22:0]  unclamped;
  logic [SCORE_W-1:0]  score;
  logic [DIST_W-1:0]   value;

  assign unclamped = 23'(constant_sum) - $signed({2'b00, scaled[20:0]});

  always_comb begin
    if ((|scaled[DIST_W-1:21]) || (unclamped < 23'(SCORE_MIN))) begin
      score = SCORE_MIN;
    end else if (unclamped > 23'(SCORE_MAX)) begin
      score = SCORE_MAX;
    end else begin
      score = unclamped[SCORE_W-1:0];
    end
  end

  reg_bank #(.WIDTH(DIST_W), .RESET(1'b0)) u_value (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (scaled_valid),
    .d       (scaled_coarse ? scaled : DIST_W'(score)),
    .q       (value)
  );

  reg_bank #(.WIDTH(2)) u_result_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (scaled_valid || result_valid || coarse_valid),
    .d       ({scaled_valid && !scaled_coarse, scaled_valid && scaled_coarse}),
    .q       ({result_valid, coarse_valid})
  );

  assign result_score = value[SCORE_W-1:0];
  assign coarse_distance = value;

  assign idle = !next_valid && !active && !stage1_valid && !stage2_valid && !stage3_valid && !sum_done && !scaled_valid;

  // CHECKS
  // Flags that follow each word register from capture to last use.  They
  // show that the lane never reads a word before it has arrived.
  logic [1:0] word_ready;
  logic       constant_ready;
  logic [1:0] word_used;
  logic       job_reads;

  assign job_reads = active && !job_coarse;
  assign word_used[0] = job_reads && !word_select && (dim[2:0] == 3'd7);
  assign word_used[1] = job_reads && word_select && (dim[2:0] == 3'd7);

  reg_bank #(.WIDTH(3)) u_ready (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    ((|word_load) || (|word_used) || (data_b_valid && data_b_last) || scaled_valid),
    .d       ({word_load | (word_ready & ~word_used),
               (data_b_valid && data_b_last) || (constant_ready && !(scaled_valid && !scaled_coarse))}),
    .q       ({word_ready, constant_ready})
  );

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(job_reads && !word_ready[word_select])) else $error("lane %0d: word read before it arrived", INDEX);
      assert (!(scaled_valid && !scaled_coarse && !constant_ready)) else $error("lane %0d: constants read before they arrived", INDEX);
      assert (!(dispatch_valid && !free)) else $error("lane %0d: dispatch to a busy lane", INDEX);
      assert (!(dispatch_valid && ((a_word != 2'd3) || (b_word != 2'd3)))) else $error("lane %0d: dispatch before the record was read", INDEX);
      assert (!(dispatch_valid && coarse_start)) else $error("lane %0d: dispatch during a coarse round", INDEX);
      assert (!(!next_valid && !active && ((a_word != 2'd3) || (b_word != 2'd3)))) else $error("lane %0d: record read after its job", INDEX);
    end
  end

endmodule
