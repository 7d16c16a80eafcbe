package gmm_tables;

  import gmm_model::*;

  // TABLE BASES
  // The Gaussian base sits near the top of the address space, so most records wrap modulo 2^40.
  localparam logic [39:0] HDR_BASE = 40'h3c_1234_5680;
  localparam logic [39:0] GAU_BASE = 40'hff_8000_0080;
  localparam logic [39:0] CB_BASE = 40'h00_0abc_d000;
  localparam logic [39:0] HDR_BYTES = 40'h80_0000;
  localparam logic [39:0] CB_BYTES = 40'd2560;

  // SPECIAL SENONES
  localparam logic [15:0] ID_COUNT_ZERO = 16'h8000;
  localparam logic [15:0] ID_COUNT_FIVE = 16'h8001;
  localparam logic [15:0] ID_COUNT_OVER = 16'h8002;
  localparam logic [15:0] ID_MASK_ZERO = 16'h8003;
  localparam logic [15:0] ID_COUNT_17 = 16'h8004;
  localparam logic [15:0] ID_FIRST_WRAP = 16'h8005;
  localparam logic [15:0] ID_SINGLE = 16'h8006;
  localparam logic [15:0] ID_LAST_ONLY = 16'h8007;
  localparam logic [7:0] ID_HEADER_ERROR = 8'hee;   // upper byte of senones whose header reads fail
  localparam logic [7:0] ID_RECORD_ERROR = 8'hed;   // upper byte of senones with failing records
  localparam logic [7:0] ID_NO_GAUSSIAN = 8'hec;    // upper byte of senones that select no Gaussian
  localparam logic [31:0] ERROR_RECORDS = 32'h4000_0000;

  // HASHING
  // Functions that the bench calls often are kept out of line (no_inline_task). Verilator
  // otherwise copies each into every caller, and the bench alone grows to tens of MB of C++.
  function automatic logic [63:0] mix(input logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;

    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] hash2(input logic [63:0] a, input logic [63:0] b);
    return mix(mix(a) ^ b);
  endfunction

  function automatic logic [127:0] hash_word(input logic [63:0] a, input logic [63:0] b);
    /*verilator no_inline_task*/
    return {hash2(a, b), hash2(a, b ^ 64'h5555_0000_0000_0001)};
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] random_next(inout logic [63:0] state);
    /*verilator no_inline_task*/
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    if (state == '0) state = 64'h2545_f491_4f6c_dd1d;
    return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_below(inout logic [63:0] state, input int limit);
    /*verilator no_inline_task*/
    return (limit <= 1) ? 0 : int'(random_next(state) % 32'(limit));
  endfunction

  function automatic logic [63:0] random_seed(input int seed, input int stream);
    return mix({32'(seed), 32'(stream)}) | 64'd1;
  endfunction

  // SENONE HEADERS
  // Odd records of the error range fail, and odd record-error senones start on an odd record,
  // so that the first Gaussian of a senone can fail as well as a middle or the last one.
  function automatic logic [31:0] senone_first(input logic [15:0] id);
    /*verilator no_inline_task*/
    if (id == ID_FIRST_WRAP) return 32'hffff_fffc;
    if (id[15:8] == ID_RECORD_ERROR) return ERROR_RECORDS + 32'(id[7:0]) * 32 + 32'(id[0]);
    if (!id[15]) return 32'(hash2(64'h4845_4144, 64'(id))) & 32'h7fff_fff0;
    return 32'(hash2(64'h4845_4144, 64'(id)));
  endfunction

  function automatic logic [4:0] senone_count(input logic [15:0] id);
    /*verilator no_inline_task*/
    logic [63:0] h;

    h = hash2(64'h434f_554e, 64'(id));
    if (!id[15]) return 5'd16;
    case (id)
      ID_COUNT_ZERO: return 5'd0;
      ID_COUNT_FIVE: return 5'd5;
      ID_COUNT_OVER: return 5'd31;
      ID_MASK_ZERO: return 5'd16;
      ID_COUNT_17: return 5'd17;
      ID_FIRST_WRAP: return 5'd16;
      ID_SINGLE: return 5'd1;
      ID_LAST_ONLY: return 5'd16;
      default: ;
    endcase
    if (id[15:8] == ID_RECORD_ERROR || id[15:8] == ID_HEADER_ERROR) return 5'd16;
    if (id[15:8] == ID_NO_GAUSSIAN) return id[0] ? 5'd0 : 5'd16;
    return h[4:0];
  endfunction

  // Eight of sixteen bits, placed by a shuffle.
  function automatic logic [15:0] half_mask(input logic [63:0] h);
    /*verilator no_inline_task*/
    int order [16];
    int j;
    int t;
    logic [15:0] mask;

    for (int i = 0; i < 16; i++) order[i] = i;
    for (int i = 15; i > 0; i--) begin
      j = int'(h[3:0]) % (i + 1);
      h = h >> 4;
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    mask = '0;
    for (int i = 0; i < 8; i++) mask[order[i]] = 1'b1;
    return mask;
  endfunction

  function automatic logic [15:0] senone_mask(input logic [15:0] id, input logic [4:0] codeword);
    /*verilator no_inline_task*/
    logic [63:0] h;

    h = hash2({48'h4d41_534b, id}, 64'(codeword));
    if (!id[15]) return half_mask(h);
    case (id)
      ID_COUNT_ZERO, ID_COUNT_FIVE, ID_COUNT_OVER, ID_FIRST_WRAP: return 16'hffff;
      ID_MASK_ZERO: return 16'h0000;
      ID_SINGLE: return 16'h0001;
      ID_LAST_ONLY: return 16'h8000;
      default: ;
    endcase
    if (id[15:8] == ID_RECORD_ERROR && id[5]) begin
      case (id[2:1])
        2'd0: return 16'h0003;
        2'd1: return 16'h0007;
        2'd2: return 16'h0015;
        default: return 16'h8421;
      endcase
    end
    if (id[15:8] == ID_RECORD_ERROR || id[15:8] == ID_HEADER_ERROR) return h[15:0] | 16'h0101;
    if (id[15:8] == ID_NO_GAUSSIAN) return id[0] ? 16'hffff : 16'h0000;
    case (h[18:16])
      3'd0: return 16'h0000;
      3'd1: return 16'hffff;
      default: return h[15:0];
    endcase
  endfunction

  function automatic logic [255:0] header_beat(input logic [15:0] id, input logic half, input logic beat);
    /*verilator no_inline_task*/
    logic [255:0] data;

    if (!beat) begin
      data = {hash_word(64'(id), 64'h11), hash_word(64'(id), 64'h12)};
      data[31:0] = senone_first(id);
      data[36:32] = senone_count(id);
    end else begin
      for (int k = 0; k < 16; k++) data[16*k+:16] = senone_mask(id, {half, 4'(k)});
    end
    return data;
  endfunction

  // GAUSSIAN RECORDS
  // Records from index 2^31 up are extreme one time in eight (full-range parameters and
  // constants at the limits), so that workload senones, which stay below, score realistically.
  function automatic logic [127:0] record_word(input logic [32:0] record, input int w);
    /*verilator no_inline_task*/
    logic [63:0] kind;
    logic [127:0] raw;
    logic [127:0] word;
    logic [32:0] index;
    logic extreme;
    logic signed [19:0] constant;
    logic signed [19:0] weight;

    kind = hash2(64'(record), 64'h4b49_4e44);
    raw = hash_word(64'(record), 64'(w) + 64'h100);
    index = record - GAU_BASE[39:7];
    extreme = index[32:31] != 2'b00 && kind[2:0] == 3'd0;
    word = raw;
    if (w < 5) begin
      for (int k = 0; k < 8; k++) begin
        if (!extreme) begin
          word[16*k+:8] = 8'(int'(raw[16*k+:8]) % 96 - 48);
          word[16*k+8+:8] = 8'(4 + int'(raw[16*k+8+:8]) % 64);
        end
      end
    end else begin
      if (extreme) begin
        case (kind[5:4])
          2'd0: constant = SCORE_MAX;
          2'd1: constant = SCORE_MIN;
          default: constant = raw[19:0];
        endcase
        case (kind[7:6])
          2'd0: weight = SCORE_MAX;
          2'd1: weight = SCORE_MIN;
          default: weight = raw[51:32];
        endcase
      end else begin
        constant = 20'(int'(raw[9:0]) - 512);
        weight = 20'(-int'(raw[41:32]));
      end
      word[19:0] = constant;
      word[51:32] = weight;
    end
    return word;
  endfunction

  function automatic logic [255:0] record_beat(input logic [39:0] addr);
    /*verilator no_inline_task*/
    logic [32:0] record;
    int beat;

    record = addr[39:7];
    beat = int'(addr[6:5]);
    if (beat == 3) return {hash_word(64'(record), 64'h33), hash_word(64'(record), 64'h34)};
    return {record_word(record, 2 * beat + 1), record_word(record, 2 * beat)};
  endfunction

  // CODEBOOK
  // Codewords 8, 21 and 31 repeat codewords 7, 5 and 16, to give exact ties.
  function automatic int codeword_source(input int c);
    if (c == 8) return 7;
    if (c == 21) return 5;
    if (c == 31) return 16;
    return c;
  endfunction

  function automatic logic [7:0] codeword_mean(input int c, input int d);
    /*verilator no_inline_task*/
    return 8'(int'(8'(hash2(64'(codeword_source(c)), 64'(d) + 64'h200))) % 128 - 64);
  endfunction

  function automatic logic [7:0] codeword_precision(input int c, input int d);
    /*verilator no_inline_task*/
    return 8'(int'(8'(hash2(64'(codeword_source(c)), 64'(d) + 64'h300))) % 64);
  endfunction

  function automatic logic [127:0] codebook_word(input int j);
    /*verilator no_inline_task*/
    logic [127:0] word;
    int r;
    int d;

    r = j / 40;
    d = j % 40;
    for (int k = 0; k < 8; k++) begin
      word[16*k+:8] = codeword_mean(8 * r + k, d);
      word[16*k+8+:8] = codeword_precision(8 * r + k, d);
    end
    return word;
  endfunction

  function automatic logic [255:0] codebook_beat(input int i);
    return {codebook_word(2 * i + 1), codebook_word(2 * i)};
  endfunction

  // DRAM CONTENTS
  function automatic logic in_codebook(input logic [39:0] addr);
    return addr >= CB_BASE && addr < CB_BASE + CB_BYTES;
  endfunction

  function automatic logic in_headers(input logic [39:0] addr);
    return addr >= HDR_BASE && addr < HDR_BASE + HDR_BYTES;
  endfunction

  function automatic logic [255:0] dram_beat(input logic [39:0] addr);
    /*verilator no_inline_task*/
    logic [39:0] offset;

    if (in_codebook(addr)) return codebook_beat(int'((addr - CB_BASE) >> 5));
    if (in_headers(addr)) begin
      offset = addr - HDR_BASE;
      return header_beat(offset[22:7], offset[6], offset[5]);
    end
    return record_beat(addr);
  endfunction

  function automatic logic [1:0] dram_resp(input logic [39:0] addr);
    /*verilator no_inline_task*/
    logic [39:0] offset;
    logic [32:0] record;
    logic [1:0] failing_beat;

    if (in_codebook(addr)) return 2'b00;
    if (in_headers(addr)) begin
      offset = addr - HDR_BASE;
      if (offset[22:15] == ID_HEADER_ERROR) begin
        if (!offset[7] && offset[6] && offset[5]) return 2'b10;
        if (offset[7] && !offset[6] && !offset[5]) return 2'b11;
      end
      return 2'b00;
    end
    offset = addr - GAU_BASE;
    record = offset[39:7];
    failing_beat = (record[2:1] == 2'd3) ? 2'd0 : record[2:1];
    if (record >= 33'(ERROR_RECORDS) && record < 33'(ERROR_RECORDS) + 33'h2000 && record[0] &&
        offset[6:5] == failing_beat)
      return 2'b10;
    return 2'b00;
  endfunction

  // STIMULUS
  function automatic vector_t random_vector(inout logic [63:0] state, input int mode);
    /*verilator no_inline_task*/
    vector_t features;
    int c;

    c = random_below(state, CODEWORDS);
    for (int d = 0; d < DIMS; d++) begin
      case (mode)
        0: features[d] = 8'(random_below(state, 128) - 64);
        1: features[d] = (random_below(state, 4) == 0) ? ((random_below(state, 2) == 1) ? 8'h7f : 8'h80)
                                                       : 8'(random_next(state));
        default: features[d] = 8'(int'($signed(codeword_mean(c, d))) + random_below(state, 13) - 6);
      endcase
    end
    return features;
  endfunction

  function automatic vector_t near_codeword(inout logic [63:0] state, input int c);
    /*verilator no_inline_task*/
    vector_t features;

    for (int d = 0; d < DIMS; d++) features[d] = 8'(int'($signed(codeword_mean(c, d))) + random_below(state, 9) - 4);
    return features;
  endfunction

  function automatic vector_t codeword_vector(input int c);
    /*verilator no_inline_task*/
    vector_t features;

    for (int d = 0; d < DIMS; d++) features[d] = codeword_mean(c, d);
    return features;
  endfunction

  function automatic logic [15:0] varied_id(inout logic [63:0] state, input int error_percent);
    /*verilator no_inline_task*/
    logic [15:0] id;
    int pick;

    pick = random_below(state, 100);
    if (pick < error_percent)
      return {(random_below(state, 2) == 1) ? ID_HEADER_ERROR : ID_RECORD_ERROR, 8'(random_below(state, 32))};
    if (pick < error_percent + 10) return 16'h8000 + 16'(random_below(state, 8));
    id = 16'h8000 | 16'(random_next(state));
    if (id[15:8] == ID_HEADER_ERROR || id[15:8] == ID_RECORD_ERROR || id[15:8] == ID_NO_GAUSSIAN) id[12] = 1'b1;
    return id;
  endfunction

  // A senone of one to three Gaussians, whose few lane results complete often.
  function automatic logic [15:0] few_gaussian_id(inout logic [63:0] state);
    /*verilator no_inline_task*/
    logic [15:0] id;

    forever begin
      id = 16'h8000 | 16'(random_next(state));
      if (id[15:8] != ID_HEADER_ERROR && id[15:8] != ID_RECORD_ERROR && id[15:8] != ID_NO_GAUSSIAN &&
          id[14:8] != '0 && senone_count(id) >= 5'd1 && senone_count(id) <= 5'd3)
        return id;
    end
  endfunction

  // EXPECTED RESULTS
  function automatic logic [4:0] codeword_of(input vector_t features);
    /*verilator no_inline_task*/
    logic [255:0] beat;
    logic [127:0] word;
    vector_t means [CODEWORDS];
    vector_t precisions [CODEWORDS];
    distances_t distances;

    for (int j = 0; j < 160; j++) begin
      beat = dram_beat(CB_BASE + 40'(32 * (j / 2)));
      word = (j % 2 == 1) ? beat[255:128] : beat[127:0];
      for (int k = 0; k < 8; k++) begin
        means[8*(j/40)+k][j%40] = word[16*k+:8];
        precisions[8*(j/40)+k][j%40] = word[16*k+8+:8];
      end
    end
    for (int c = 0; c < CODEWORDS; c++) distances[c] = distance(features, means[c], precisions[c]);
    return nearest_codeword(distances);
  endfunction

  function automatic void senone_expected(input logic [15:0] id, input vector_t features, input logic [4:0] codeword,
                                          input logic [3:0] shift, output logic signed [19:0] score,
                                          output logic error, output int gaussians);
    /*verilator no_inline_task*/
    logic [39:0] header;
    logic [39:0] record;
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic [255:0] beat;
    logic [127:0] word;
    logic [31:0] first;
    logic [4:0] count;
    logic [15:0] mask;
    logic [15:0] selected;
    vector_t means;
    vector_t precisions;
    logic signed [19:0] constant;
    logic signed [19:0] weight;
    gauss_scores_t scores;

    header = HDR_BASE + 40'(id) * 128 + (codeword[4] ? 40'd64 : 40'd0);
    beat0 = dram_beat(header);
    beat1 = dram_beat(header + 32);
    error = dram_resp(header) != 2'b00 || dram_resp(header + 32) != 2'b00;
    first = beat0[31:0];
    count = beat0[36:32];
    mask = beat1[16*codeword[3:0]+:16];
    selected = selection(count, mask);
    scores = '0;
    gaussians = 0;

    if (!error) begin
      for (int i = 0; i < GAUSS_MAX; i++) begin
        if (selected[i]) begin
          record = GAU_BASE + {33'(first) + 33'(i), 7'd0};
          for (int b = 0; b < 3; b++) begin
            beat = dram_beat(record + 40'(32 * b));
            if (dram_resp(record + 40'(32 * b)) != 2'b00) error = 1'b1;
            for (int half = 0; half < 2; half++) begin
              word = half ? beat[255:128] : beat[127:0];
              if (2 * b + half < 5) begin
                for (int k = 0; k < 8; k++) begin
                  means[8*(2*b+half)+k] = word[16*k+:8];
                  precisions[8*(2*b+half)+k] = word[16*k+8+:8];
                end
              end else begin
                constant = word[19:0];
                weight = word[51:32];
              end
            end
          end
          scores[i] = gaussian_score(distance(features, means, precisions), constant, weight, shift);
          gaussians++;
        end
      end
    end

    score = error ? SCORE_MIN : senone_score(scores, count, mask);
  endfunction

endpackage
