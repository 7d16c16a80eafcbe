// Per-entry log-add accumulation of Gaussian scores and senone completion.
module logadd
  import gmm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [5:0]         in_entry,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_error,
  input  logic [SCORE_W-1:0] in_score,

  output logic               done_valid,
  output logic [5:0]         done_entry,
  output logic [SCORE_W-1:0] done_score,
  output logic               done_error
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

  localparam int QUEUE_DEPTH = 16;              // absorbs the results that wait behind a busy entry
  localparam int RESULT_W = 6 + 3 + SCORE_W;

  // RESULT QUEUE
  logic [RESULT_W-1:0] queue_head;
  logic                queue_empty;
  logic                queue_full;
  logic                issue;

  fifo #(.DEPTH(QUEUE_DEPTH), .WIDTH(RESULT_W)) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data ({in_entry, in_first, in_last, in_error, in_score}),
    .pop       (issue),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  logic [5:0]                head_entry;
  logic                      head_first;
  logic                      head_last;
  logic                      head_error;
  logic signed [SCORE_W-1:0] head_score;

  assign {head_entry, head_first, head_last, head_error, head_score} = queue_head;

  // ACCUMULATORS
  logic signed [SCORE_W-1:0] acc [TRACK_ENTRIES];
  logic                      acc_error [TRACK_ENTRIES];
  logic                      write_valid;
  logic [5:0]                write_entry;
  logic signed [SCORE_W-1:0] write_score;
  logic                      write_error;

  for (genvar i = 0; i < TRACK_ENTRIES; i++) begin : g_acc
    reg_bank #(.WIDTH(SCORE_W + 1), .RESET(1'b0)) u_acc (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (write_valid && (write_entry == 6'(i))),
      .d       ({write_error, write_score}),
      .q       ({acc_error[i], acc[i]})
    );
  end

  // STAGE 0: ISSUE AND READ
  // A result waits while the entry it adds to is in stage 1.  When the entry
  // is in stage 2 instead, its sum is taken from the write-back in the same
  // cycle, so a senone's scores can be added every second cycle.
  logic                      stage1_valid;
  logic [5:0]                stage1_entry;
  logic                      stage2_valid;
  logic [5:0]                stage2_entry;
  logic                      issue_blocked;
  logic                      bypass;

  assign issue_blocked = stage1_valid && (stage1_entry == head_entry);
  assign issue = !queue_empty && !issue_blocked;
  assign bypass = stage2_valid && (stage2_entry == head_entry);

  logic [TRACK_ENTRIES-1:0]  entry_hot;
  logic signed [SCORE_W-1:0] read_score;
  logic                      read_error;

  assign entry_hot = TRACK_ENTRIES'(1) << head_entry;

  always_comb begin
    read_score = '0;
    read_error = 1'b0;
    for (int i = 0; i < TRACK_ENTRIES; i++) begin
      read_score = read_score | (entry_hot[i] ? acc[i] : '0);
      read_error = read_error | (entry_hot[i] && acc_error[i]);
    end
  end

  logic [SCORE_W-7:0]        head_high_next;    // bits 19:6 plus one, for a carry in stage 2

  assign head_high_next = head_score[SCORE_W-1:6] + 1'b1;

  logic                      stage1_first;
  logic                      stage1_last;
  logic                      stage1_error;
  logic signed [SCORE_W-1:0] stage1_score;
  logic [SCORE_W-7:0]        stage1_score_high_next;
  logic signed [SCORE_W-1:0] old_score;
  logic                      old_error;

  reg_bank #(.WIDTH(1)) u_stage1_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (issue || stage1_valid),
    .d       (issue),
    .q       (stage1_valid)
  );

  reg_bank #(.WIDTH(6 + 3 + SCORE_W + SCORE_W - 6 + SCORE_W + 1), .RESET(1'b0)) u_stage1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (issue),
    .d       ({head_entry, head_first, head_last, head_error, head_score, head_high_next,
               bypass ? write_score : read_score, bypass ? write_error : read_error}),
    .q       ({stage1_entry, stage1_first, stage1_last, stage1_error, stage1_score, stage1_score_high_next,
               old_score, old_error})
  );

  // STAGE 1: DIFFERENCE
  logic signed [SCORE_W:0]   old_minus_new;
  logic signed [SCORE_W:0]   new_minus_old;
  logic                      new_is_larger;
  logic [7:0]                distance_low;
  logic                      distance_high;     // 256 or more
  logic signed [SCORE_W-1:0] larger;
  logic [SCORE_W-7:0]        larger_high_next;

  assign old_minus_new = (SCORE_W+1)'(old_score) - (SCORE_W+1)'(stage1_score);
  assign new_minus_old = (SCORE_W+1)'(stage1_score) - (SCORE_W+1)'(old_score);
  assign new_is_larger = old_minus_new[SCORE_W];
  assign distance_low = new_is_larger ? new_minus_old[7:0] : old_minus_new[7:0];
  assign distance_high = new_is_larger ? (|new_minus_old[SCORE_W:8]) : (|old_minus_new[SCORE_W:8]);
  assign larger = new_is_larger ? stage1_score : old_score;
  assign larger_high_next = new_is_larger ? stage1_score_high_next : (old_score[SCORE_W-1:6] + 1'b1);

  logic                      stage2_first;
  logic                      stage2_last;
  logic                      stage2_error;
  logic signed [SCORE_W-1:0] stage2_score;
  logic signed [SCORE_W-1:0] stage2_larger;
  logic [SCORE_W-7:0]        stage2_larger_high_next;
  logic [7:0]                stage2_distance_low;
  logic                      stage2_distance_high;

  reg_bank #(.WIDTH(1)) u_stage2_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (stage1_valid || stage2_valid),
    .d       (stage1_valid),
    .q       (stage2_valid)
  );

  reg_bank #(.WIDTH(6 + 3 + 2 * SCORE_W + SCORE_W - 6 + 9), .RESET(1'b0)) u_stage2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (stage1_valid),
    .d       ({stage1_entry, stage1_first, stage1_last, stage1_error || (!stage1_first && old_error), stage1_score,
               larger, larger_high_next, distance_low, distance_high}),
    .q       ({stage2_entry, stage2_first, stage2_last, stage2_error, stage2_score,
               stage2_larger, stage2_larger_high_next, stage2_distance_low, stage2_distance_high})
  );

  // STAGE 2: CORRECTION, SUM AND WRITE-BACK
  // The correction is at most 42, so only bits 5:0 are added and the upper
  // bits take the prepared increment on a carry.  The index is clamped here
  // rather than registered clamped, which keeps synthesis from folding the
  // stage 2 register into the table as a ROM.
  logic [7:0]                table_index;
  logic [5:0]                correction;
  logic [6:0]                low_sum;
  logic [SCORE_W-7:0]        high_sum;
  logic signed [SCORE_W-1:0] sum;
  logic signed [SCORE_W-1:0] saturated;

  assign table_index = stage2_distance_high ? 8'd255 : stage2_distance_low;

  logadd_table u_table (
    .index (table_index),
    .value (correction)
  );

  assign low_sum = {1'b0, stage2_larger[5:0]} + {1'b0, correction};
  assign high_sum = low_sum[6] ? stage2_larger_high_next : stage2_larger[SCORE_W-1:6];
  assign sum = {high_sum, low_sum[5:0]};
  assign saturated = (!stage2_larger[SCORE_W-1] && sum[SCORE_W-1]) ? SCORE_MAX : sum;

  assign write_valid = stage2_valid;
  assign write_entry = stage2_entry;
  assign write_score = stage2_first ? stage2_score : saturated;
  assign write_error = stage2_error;

  // COMPLETION
  logic done_next;

  assign done_next = stage2_valid && stage2_last;

  reg_bank #(.WIDTH(1)) u_done_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (done_next || done_valid),
    .d       (done_next),
    .q       (done_valid)
  );

  reg_bank #(.WIDTH(6 + SCORE_W + 1), .RESET(1'b0)) u_done (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (done_next),
    .d       ({stage2_entry, stage2_error ? SCORE_MIN : write_score, stage2_error}),
    .q       ({done_entry, done_score, done_error})
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(in_valid && queue_full)) else $error("logadd: result queue overflow");
    end
  end

endmodule
