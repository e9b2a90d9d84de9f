module ntc_rls
  import ntc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
  input  logic                   scan_en,
  output logic                   init_done,
  input  logic [3:0][3:0]        cfg_lambda_shift,
  input  logic [15:0]            cfg_energy_floor,
  input  logic                   q_valid,
  input  logic [1:0]             q_branch,
  input  logic [3:0]             q_set,
  output logic                   q_pop,
  input  logic                   q_data_valid,
  input  logic [TERMS-1:0][27:0] q_u,
  input  logic [23:0]            q_e,
  output logic                   upd_valid,
  output logic [1:0]             upd_branch,
  output logic [3:0]             upd_set,
  output logic [TERMS-1:0][35:0] upd_dw,
  input  logic                   upd_ready,
  output logic                   done_valid,
  output logic [1:0]             done_branch
);

  localparam int COMPONENTS = 2 * TERMS;
  localparam int DW_LENGTH = TERMS / LAGS;
  localparam int WRITE = 7;
  localparam int DEPTH = 8;

  localparam logic [1:0] WORD_DIAG = 2'd0;
  localparam logic [1:0] WORD_REAL = 2'd1;
  localparam logic [1:0] WORD_IMAG = 2'd2;

  localparam logic [2:0] JOB_IDLE = 3'd0;
  localparam logic [2:0] JOB_G = 3'd1;
  localparam logic [2:0] JOB_ALPHA = 3'd2;
  localparam logic [2:0] JOB_K = 3'd3;
  localparam logic [2:0] JOB_DW = 3'd4;
  localparam logic [2:0] JOB_P = 3'd5;
  localparam logic [2:0] JOB_RELOAD = 3'd6;

  localparam logic [1:0] NEXT_NORMAL = 2'd0;
  localparam logic [1:0] NEXT_RELOAD = 2'd1;
  localparam logic [1:0] NEXT_HOLD = 2'd2;

  localparam logic [2:0] FRONT_ISSUE = 3'd0;
  localparam logic [2:0] FRONT_DRAIN = 3'd1;
  localparam logic [2:0] FRONT_WAIT = 3'd2;
  localparam logic [2:0] FRONT_REDUCE = 3'd3;
  localparam logic [2:0] FRONT_READY = 3'd4;

  localparam logic [1:0] MID_ALPHA = 2'd0;
  localparam logic [1:0] MID_DIVIDE = 2'd1;
  localparam logic [1:0] MID_READY = 2'd2;
  localparam logic [1:0] MID_RELOAD = 2'd3;

  localparam logic [1:0] BACK_NONE = 2'd0;
  localparam logic [1:0] BACK_K = 2'd1;
  localparam logic [1:0] BACK_DW = 2'd2;
  localparam logic [1:0] BACK_P = 2'd3;

  // word order of a branch as {row, column, part} per bank and address
  typedef logic [LAGS-1:0][BANK_WORDS-1:0][9:0] order_t;

  function automatic order_t word_order();
    order_t table_words;
    int     q;
    table_words = '0;
    q = 0;
    for (int i = 0; i < TERMS; i++) begin
      table_words[q % LAGS][q / LAGS] = {4'(i), 4'(i), WORD_DIAG};
      q++;
      for (int j = i + 1; j < TERMS; j++) begin
        table_words[q % LAGS][q / LAGS] = {4'(i), 4'(j), WORD_REAL};
        q++;
        table_words[q % LAGS][q / LAGS] = {4'(i), 4'(j), WORD_IMAG};
        q++;
      end
    end
    return table_words;
  endfunction

  localparam order_t ORDER = word_order();

  function automatic logic [9:0] word_at(input int bank, input logic [5:0] address);
    logic [9:0] entry;
    entry = '0;
    for (int a = 0; a < BANK_WORDS; a++) begin
      if (address == 6'(a)) begin
        entry = ORDER[bank][a];
      end
    end
    return entry;
  endfunction

  function automatic logic [33:0] sat34(input logic signed [63:0] value);
    if (value > 64'sd8589934591) begin
      return 34'h1_ffff_ffff;
    end else if (value < -64'sd8589934592) begin
      return 34'h2_0000_0000;
    end
    return value[33:0];
  endfunction

  function automatic logic [39:0] sat40(input logic signed [63:0] value);
    if (value > 64'sd549755813887) begin
      return 40'h7f_ffff_ffff;
    end else if (value < -64'sd549755813888) begin
      return 40'h80_0000_0000;
    end
    return value[39:0];
  endfunction

  function automatic logic [17:0] sat18(input logic signed [63:0] value);
    if (value > 64'sd131071) begin
      return 18'h1_ffff;
    end else if (value < -64'sd131072) begin
      return 18'h2_0000;
    end
    return value[17:0];
  endfunction

  function automatic logic [5:0] leading_zeros(input logic [39:0] value);
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        return 6'(39 - bit_index);
      end
    end
    return 6'd40;
  endfunction

  function automatic logic [13:0] magnitude14(input logic signed [13:0] value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic diagonal_at(input int bank, input logic [5:0] address);
    logic [9:0] entry;
    entry = word_at(bank, address);
    return int'(address) < BANK_WORDS && entry[9:6] == entry[5:2] && entry[1:0] == WORD_DIAG;
  endfunction

  // the least D with D + (D >>> s) >= target, for each s
  typedef logic signed [15:0][63:0] limit_t;

  function automatic limit_t first_reaching(input logic signed [63:0] target);
    limit_t             limits;
    logic signed [63:0] value;
    for (int shift = 0; shift < 16; shift++) begin
      value = (target <<< shift) / ((64'sd1 <<< shift) + 64'sd1) - 64'sd2;
      for (int step = 0; step < 4; step++) begin
        if (value + (value >>> shift) < target) begin
          value = value + 64'sd1;
        end
      end
      limits[shift] = value;
    end
    return limits;
  endfunction

  localparam limit_t WORD_HIGH = first_reaching(64'sd8589934592);
  localparam limit_t WORD_LOW = first_reaching(-64'sd8589934592);
  localparam limit_t DIAGONAL_HIGH = first_reaching(64'sd4294967296);

  function automatic logic signed [41:0] lambda_units(input logic [3:0] shift);
    return 42'sd1048576 - (42'sd1048576 >>> shift);
  endfunction

  // branch state
  logic [3:0] alive;
  logic [3:0] committed;
  logic [3:0] need_ack;
  logic [3:0] written;
  logic [3:0] pending;
  logic [3:0] current;
  logic [3:0] done_request;
  logic [3:0] keep;
  logic [3:0] done_event;
  logic [3:0] stale;
  logic       flush_held;

  // flush is registered before it reaches the wide kill logic. An update can still commit in the
  // first flush cycle, and it is then finished.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_held <= 1'b0;
    end else begin
      flush_held <= flush;
    end
  end

  assign keep = alive & (committed | {4{~flush_held}});

  // sequencer
  logic [2:0] job;
  logic [5:0] job_count;
  logic [1:0] job_branch;
  logic       job_copy;
  logic [3:0] job_shift;
  logic [4:0] job_block;
  logic [5:0] job_length;
  logic       issue_valid;
  logic       issue_last;
  logic       choose;

  // token pipeline, stage n is n cycles after issue
  logic [DEPTH:1]                 token_valid;
  logic [DEPTH:1][2:0]            token_job;
  logic [WRITE:1][5:0]            token_count;
  logic [DEPTH:1][1:0]            token_branch;
  logic [DEPTH:1]                 token_last;
  logic [WRITE:1]                 token_copy;
  logic [WRITE:1][3:0]            token_shift;
  logic [5:1][4:0]                token_block;
  logic [4:2][LAGS-1:0][9:0]      token_word;
  logic [WRITE:5][LAGS-1:0][1:0]  token_part;
  logic                           memory_pending;
  logic                           p_operands_pending;

  // snapshot slots
  logic                   next_valid;
  logic                   next_ready;
  logic [1:0]             next_kind;
  logic [1:0]             next_age;
  logic [1:0]             next_branch;
  logic [3:0]             next_set;
  logic [3:0]             next_shift;
  logic [15:0]            next_floor;
  logic [TERMS-1:0][27:0] next_u;
  logic [23:0]            next_e;

  logic                   front_valid;
  logic [2:0]             front_phase;
  logic [1:0]             front_branch;
  logic [3:0]             front_set;
  logic [3:0]             front_shift;
  logic [23:0]            front_e;
  logic [4:0]             front_block;
  logic [TERMS-1:0][27:0] front_u;

  logic                   mid_valid;
  logic [1:0]             mid_phase;
  logic [1:0]             mid_branch;
  logic [3:0]             mid_set;
  logic [3:0]             mid_shift;
  logic [23:0]            mid_e;
  logic [4:0]             mid_block;
  logic                   mid_filled;

  logic [1:0]             back_phase;
  logic [1:0]             back_branch;
  logic [3:0]             back_set;
  logic [3:0]             back_shift;
  logic [23:0]            back_e;
  logic                   back_k_written;

  // vectors
  logic [COMPONENTS-1:0][33:0] gq;
  logic [COMPONENTS-1:0][33:0] gain;
  logic [COMPONENTS-1:0][18:0] gs;
  logic [4:0]                  gs_block;
  logic [COMPONENTS-1:0][13:0] u_component;

  // per-MAC results
  logic [LAGS-1:0][2:0][33:0]            gain_value;
  logic [LAGS-1:0][35:0]                 dw_value;
  logic [LAGS-1:0][35:0]                 alpha_part;
  logic [LAGS-1:0][79:0]                 reduce_word;
  logic [LAGS-1:0][33:0]                 write_word;
  logic [LAGS-1:0]                       diagonal_bad;

  // alpha and reciprocal
  logic signed [41:0] alpha_sum;
  logic signed [41:0] alpha_total;
  logic [5:0]         alpha_zeros;
  logic [4:0]         gain_shift;
  logic [52:0]        gain_mask;
  logic [17:0]        divisor;
  logic               divide_start;
  logic               divide_done;
  logic [17:0]        reciprocal;

  // reduction and block shift
  logic [4:0]         reduce_count;
  logic [3:0]         reduce_index;
  logic [3:0]         reduce_next;
  logic               reduce_issue;
  logic               reduce_valid;
  logic [3:0]         reduce_target;
  logic signed [41:0] reduce_real;
  logic signed [41:0] reduce_imag;
  logic [33:0]        magnitude;
  logic               fill_active;
  logic [3:0]         fill_index;
  logic               overflow_run;

  // init
  logic [8:0] init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 1'b1;
      if (init_count == 9'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // queue
  logic [1:0] pop_delay;
  logic       pop_go;
  logic       capture;

  assign pop_go = init_done && !flush && q_valid && !next_valid && !q_pop && (pop_delay == 2'b00) &&
                  !alive[q_branch];
  assign capture = q_data_valid && pop_delay[1];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      q_pop <= 1'b0;
      pop_delay <= 2'b00;
    end else begin
      q_pop <= pop_go;
      pop_delay <= {pop_delay[0], q_pop};
    end
  end

  // next slot and hold check
  logic [LAGS-1:0][16:0] energy_part;
  logic [18:0]           energy;
  logic                  hold_retire;

  always_ff @(posedge clk) begin
    for (int group = 0; group < LAGS; group++) begin
      logic [16:0] part;
      part = '0;
      for (int t = 3 * group; t < 3 * group + 3; t++) begin
        part = part + 17'(magnitude14(next_u[t][27:14])) + 17'(magnitude14(next_u[t][13:0]));
      end
      energy_part[group] <= part;
    end
  end

  always_comb begin
    energy = '0;
    for (int group = 0; group < LAGS; group++) begin
      energy = energy + 19'(energy_part[group]);
    end
  end

  assign hold_retire = next_valid && next_ready && next_kind == NEXT_HOLD && keep[next_branch];

  logic start_dw;
  logic start_p;
  logic start_k;
  logic start_mid_reload;
  logic start_alpha;
  logic start_g;
  logic start_next_reload;

  logic next_clk;

  ntc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_u <= q_u;
    next_e <= q_e;
    next_shift <= cfg_lambda_shift[next_branch];
    next_floor <= cfg_energy_floor;
  end

  always_ff @(posedge clk) begin
    if (pop_go) begin
      next_branch <= q_branch;
      next_set <= q_set;
    end
    if (next_valid && next_age == 2'd1) begin
      next_kind <= energy <= 19'(next_floor) ? NEXT_HOLD : (pending[next_branch] ? NEXT_RELOAD : NEXT_NORMAL);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
      next_age <= '0;
    end else if (capture) begin
      next_valid <= 1'b1;
      next_ready <= 1'b0;
      next_age <= '0;
    end else if (!keep[next_branch] || hold_retire || start_g || start_next_reload) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
    end else if (next_valid && !next_ready) begin
      next_age <= next_age + 1'b1;
      if (next_age == 2'd1) begin
        next_ready <= 1'b1;
      end
    end
  end

  // job choice
  logic ready_dw;
  logic ready_p;
  logic ready_k;
  logic ready_mid_reload;
  logic ready_alpha;
  logic ready_g;
  logic ready_next_reload;

  assign choose = job == JOB_IDLE && init_done;
  assign ready_dw = back_phase == BACK_K && back_k_written && !upd_valid && keep[back_branch];
  assign ready_p = back_phase == BACK_DW && !memory_pending && keep[back_branch];
  assign ready_k = mid_valid && mid_phase == MID_READY && mid_filled && back_phase == BACK_NONE && keep[mid_branch];
  assign ready_mid_reload = mid_valid && mid_phase == MID_RELOAD && keep[mid_branch];
  assign ready_alpha = front_valid && front_phase == FRONT_READY && !mid_valid && keep[front_branch];
  assign ready_g = next_valid && next_ready && next_kind == NEXT_NORMAL && !front_valid && !memory_pending &&
                   keep[next_branch];
  assign ready_next_reload = next_valid && next_ready && next_kind == NEXT_RELOAD && keep[next_branch];

  assign start_dw = choose && ready_dw;
  assign start_p = choose && !ready_dw && ready_p;
  assign start_k = choose && !ready_dw && !ready_p && ready_k;
  assign start_mid_reload = choose && !ready_dw && !ready_p && !ready_k && ready_mid_reload;
  assign start_alpha = choose && !ready_dw && !ready_p && !ready_k && !ready_mid_reload && ready_alpha;
  assign start_g = choose && !ready_dw && !ready_p && !ready_k && !ready_mid_reload && !ready_alpha && ready_g;
  assign start_next_reload = choose && !ready_dw && !ready_p && !ready_k && !ready_mid_reload && !ready_alpha &&
                             !ready_g && ready_next_reload;

  always_comb begin
    case (job)
      JOB_ALPHA, JOB_K: job_length = 6'd2;
      JOB_DW: job_length = 6'(DW_LENGTH);
      default: job_length = 6'(BANK_WORDS);
    endcase
  end

  assign issue_valid = job != JOB_IDLE && keep[job_branch];
  assign issue_last = job_count == job_length - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      job <= JOB_IDLE;
      job_count <= '0;
    end else if (job != JOB_IDLE) begin
      if (!keep[job_branch] || issue_last) begin
        job <= JOB_IDLE;
      end
      job_count <= job_count + 1'b1;
    end else begin
      job_count <= '0;
      if (start_dw) begin
        job <= JOB_DW;
      end else if (start_p) begin
        job <= JOB_P;
      end else if (start_k) begin
        job <= JOB_K;
      end else if (start_mid_reload || start_next_reload) begin
        job <= JOB_RELOAD;
      end else if (start_alpha) begin
        job <= JOB_ALPHA;
      end else if (start_g) begin
        job <= JOB_G;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_dw || start_p) begin
      job_branch <= back_branch;
      job_copy <= current[back_branch];
      job_shift <= back_shift;
      job_block <= gs_block;
    end else if (start_k || start_mid_reload) begin
      job_branch <= mid_branch;
      job_copy <= current[mid_branch];
      job_shift <= mid_shift;
      job_block <= mid_block;
    end else if (start_alpha) begin
      job_branch <= front_branch;
      job_copy <= current[front_branch];
      job_shift <= front_shift;
      job_block <= front_block;
    end else if (start_g || start_next_reload) begin
      job_branch <= next_branch;
      job_copy <= current[next_branch];
      job_shift <= next_shift;
      job_block <= '0;
    end
  end

  // token pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      token_valid[1] <= issue_valid;
      for (int n = 2; n <= DEPTH; n++) begin
        token_valid[n] <= token_valid[n-1] && keep[token_branch[n-1]];
      end
    end
  end

  // the fields load only while a token is in flight, since each reader takes them with its valid bit
  logic token_clk;

  ntc_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (issue_valid || (|token_valid[DEPTH-1:1])),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_job[1] <= job;
    token_count[1] <= job_count;
    token_branch[1] <= job_branch;
    token_last[1] <= issue_last;
    token_copy[1] <= job_copy;
    token_shift[1] <= job_shift;
    token_block[1] <= job_block;
    for (int n = 2; n <= DEPTH; n++) begin
      token_job[n] <= token_job[n-1];
      token_branch[n] <= token_branch[n-1];
      token_last[n] <= token_last[n-1];
    end
    for (int n = 2; n <= WRITE; n++) begin
      token_count[n] <= token_count[n-1];
      token_copy[n] <= token_copy[n-1];
      token_shift[n] <= token_shift[n-1];
    end
    for (int n = 2; n <= 5; n++) begin
      token_block[n] <= token_block[n-1];
    end
    for (int m = 0; m < LAGS; m++) begin
      token_word[2][m] <= word_at(m, token_count[1]);
    end
    for (int n = 3; n <= 4; n++) begin
      token_word[n] <= token_word[n-1];
    end
    for (int m = 0; m < LAGS; m++) begin
      token_part[5][m] <= token_word[4][m][1:0];
    end
    for (int n = 6; n <= WRITE; n++) begin
      token_part[n] <= token_part[n-1];
    end
  end

  always_comb begin
    memory_pending = 1'b0;
    for (int n = 1; n <= WRITE; n++) begin
      if (token_valid[n] && (token_job[n] == JOB_P || token_job[n] == JOB_RELOAD)) begin
        memory_pending = 1'b1;
      end
    end
  end

  // multiplier stage loads: multipliers 0 and 1 serve every job but a reload, multiplier 2 is idle in p
  // too, and the narrow one serves only g and the coefficient change
  logic [4:2] wide_load;
  logic [4:3] third_load;
  logic [4:2] narrow_load;
  logic       alpha_load;
  logic       update_load;
  logic       write_load;

  always_comb begin
    for (int n = 2; n <= 4; n++) begin
      wide_load[n] = token_valid[n] && token_job[n] != JOB_RELOAD;
      narrow_load[n] = token_valid[n] && (token_job[n] == JOB_G || token_job[n] == JOB_DW);
    end
    for (int n = 3; n <= 4; n++) begin
      third_load[n] = wide_load[n] && token_job[n] != JOB_P;
    end
  end

  assign alpha_load = token_valid[5] && token_job[5] == JOB_ALPHA;
  assign update_load = token_valid[6] && token_job[6] == JOB_P;
  assign write_load = !init_done ||
                      (token_valid[WRITE] && (token_job[WRITE] == JOB_P || token_job[WRITE] == JOB_RELOAD));

  assign p_operands_pending = (token_valid[1] && token_job[1] == JOB_P) || (token_valid[2] && token_job[2] == JOB_P);

  // front slot
  logic accumulate_last;
  logic gq_busy;

  assign accumulate_last = token_valid[5] && token_job[5] == JOB_G && token_last[5];
  assign gq_busy = (mid_valid && mid_phase != MID_RELOAD) || back_phase == BACK_K;

  logic front_load;
  logic front_clk;
  logic front_u_clk;

  assign front_load = issue_valid && job == JOB_G && job_count == '0;

  ntc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (start_g),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_branch <= next_branch;
    front_set <= next_set;
    front_shift <= next_shift;
    front_e <= next_e;
  end

  ntc_clock_gate u_front_u_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_u_clk)
  );

  always_ff @(posedge front_u_clk) begin
    front_u <= next_u;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      front_phase <= FRONT_ISSUE;
    end else if (start_g) begin
      front_valid <= 1'b1;
      front_phase <= FRONT_ISSUE;
    end else if (!keep[front_branch] || (issue_valid && job == JOB_ALPHA && issue_last)) begin
      front_valid <= 1'b0;
    end else if (front_valid) begin
      case (front_phase)
        FRONT_ISSUE: begin
          if (issue_valid && job == JOB_G && issue_last) begin
            front_phase <= FRONT_DRAIN;
          end
        end
        FRONT_DRAIN: begin
          if (accumulate_last) begin
            front_phase <= FRONT_WAIT;
          end
        end
        FRONT_WAIT: begin
          if (!gq_busy) begin
            front_phase <= FRONT_REDUCE;
          end
        end
        FRONT_REDUCE: begin
          if (reduce_count == 5'(TERMS + 1)) begin
            front_phase <= FRONT_READY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // reduction of the per-MAC accumulators into gq
  assign reduce_issue = front_valid && front_phase == FRONT_REDUCE && reduce_count < 5'(TERMS);
  assign reduce_index = reduce_count[3:0];
  assign reduce_next = front_valid && front_phase == FRONT_REDUCE ? reduce_count[3:0] + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (rst || !(front_valid && front_phase == FRONT_REDUCE)) begin
      reduce_count <= '0;
      reduce_valid <= 1'b0;
    end else begin
      reduce_count <= reduce_count + 1'b1;
      reduce_valid <= reduce_issue;
    end
  end

  logic reduce_clk;

  ntc_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (reduce_issue),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    logic signed [41:0] sum_real;
    logic signed [41:0] sum_imag;
    sum_real = '0;
    sum_imag = '0;
    for (int m = 0; m < LAGS; m++) begin
      sum_real = sum_real + 42'(signed'(reduce_word[m][79:40]));
      sum_imag = sum_imag + 42'(signed'(reduce_word[m][39:0]));
    end
    reduce_real <= sum_real;
    reduce_imag <= sum_imag;
    reduce_target <= reduce_index;
  end

  logic block_load;
  logic gq_clk;

  assign block_load = front_valid && front_phase == FRONT_REDUCE && reduce_count == 5'(TERMS + 1);

  logic [33:0] reduce_value_real;
  logic [33:0] reduce_value_imag;

  assign reduce_value_real = sat34(64'(reduce_real));
  assign reduce_value_imag = sat34(64'(reduce_imag));

  // one gate a term, so that a term register needs no path that holds it
  for (genvar t = 0; t < TERMS; t++) begin : g_gq
    logic        term_clk;
    logic [33:0] real_part;
    logic [33:0] imag_part;

    ntc_clock_gate u_term_gate (
      .clk         (clk),
      .enable      (reduce_valid && reduce_target == 4'(t)),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      real_part <= reduce_value_real;
      imag_part <= reduce_value_imag;
    end

    assign gq[2*t] = real_part;
    assign gq[2*t+1] = imag_part;
  end

  ntc_clock_gate u_gq_gate (
    .clk         (clk),
    .enable      (reduce_valid),
    .test_enable (scan_en),
    .gated_clk   (gq_clk)
  );

  always_ff @(posedge gq_clk) begin
    logic [33:0] absolute_real;
    logic [33:0] absolute_imag;
    absolute_real = reduce_value_real[33] ? -reduce_value_real : reduce_value_real;
    absolute_imag = reduce_value_imag[33] ? -reduce_value_imag : reduce_value_imag;
    magnitude <= (reduce_target == '0 ? '0 : magnitude) | absolute_real | absolute_imag;
  end

  always_ff @(posedge clk) begin
    if (block_load) begin
      front_block <= '0;
      for (int bit_index = 0; bit_index < 34; bit_index++) begin
        if (magnitude[bit_index] && bit_index >= 18) begin
          front_block <= 5'(bit_index - 17);
        end
      end
    end
  end

  // mid slot, alpha and the divider
  logic alpha_done;
  logic fill_start;

  assign alpha_done = token_valid[8] && token_job[8] == JOB_ALPHA && token_last[8] && keep[token_branch[8]];
  assign alpha_zeros = leading_zeros(alpha_total[39:0]);

  always_comb begin
    alpha_sum = '0;
    for (int m = 0; m < LAGS; m++) begin
      alpha_sum = alpha_sum + 42'(signed'(alpha_part[m]));
    end
  end

  logic alpha_clk;
  logic reciprocal_clk;

  ntc_clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (token_valid[6] && token_job[6] == JOB_ALPHA),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha_total <= (token_count[6] == '0 ? lambda_units(token_shift[6]) : alpha_total) + alpha_sum;
  end

  ntc_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (alpha_done),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    gain_shift <= 5'(6'd20 - alpha_zeros);
    gain_mask <= 53'(~72'h0 << (7'd70 - 7'(alpha_zeros)));
    divisor <= 18'((alpha_total[39:0] << alpha_zeros) >> 22);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= alpha_done && mid_valid && alpha_total > lambda_units(mid_shift);
    end
  end

  ntc_divider #(
    .DIVIDEND_WIDTH (35),
    .DIVISOR_WIDTH  (18),
    .QUOTIENT_WIDTH (18)
  ) u_divider (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .start       (divide_start),
    .dividend    ({35{1'b1}}),
    .divisor     (divisor),
    .done        (divide_done),
    .quotient    (reciprocal)
  );

  logic mid_clk;

  ntc_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (start_alpha),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_branch <= front_branch;
    mid_set <= front_set;
    mid_shift <= front_shift;
    mid_e <= front_e;
    mid_block <= front_block;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid <= 1'b0;
      mid_phase <= MID_ALPHA;
      mid_filled <= 1'b0;
    end else if (issue_valid && job == JOB_ALPHA && issue_last) begin
      mid_valid <= 1'b1;
      mid_phase <= MID_ALPHA;
      mid_filled <= 1'b0;
    end else if (!keep[mid_branch] || start_k || start_mid_reload) begin
      mid_valid <= 1'b0;
    end else if (mid_valid) begin
      if (alpha_done) begin
        mid_phase <= alpha_total > lambda_units(mid_shift) ? MID_DIVIDE : MID_RELOAD;
      end else if (mid_phase == MID_DIVIDE && divide_done) begin
        mid_phase <= MID_READY;
      end
      if (fill_active && fill_index == 4'(TERMS - 1)) begin
        mid_filled <= 1'b1;
      end
    end
  end

  // block-shifted g for the matrix update
  assign fill_start = mid_valid && mid_phase != MID_RELOAD && !mid_filled && !fill_active && keep[mid_branch] &&
                      back_phase == BACK_NONE && !p_operands_pending;

  always_ff @(posedge clk) begin
    if (rst || !mid_valid || !keep[mid_branch] || mid_phase == MID_RELOAD) begin
      fill_active <= 1'b0;
      fill_index <= '0;
    end else if (fill_start) begin
      fill_active <= 1'b1;
      fill_index <= '0;
    end else if (fill_active) begin
      fill_index <= fill_index + 1'b1;
      if (fill_index == 4'(TERMS - 1)) begin
        fill_active <= 1'b0;
      end
    end
  end

  logic gs_clk;

  logic [33:0] fill_real;
  logic [33:0] fill_imag;

  always_comb begin
    fill_real = '0;
    fill_imag = '0;
    for (int t = 0; t < TERMS; t++) begin
      fill_real = fill_real | ({34{fill_index == 4'(t)}} & gq[2*t]);
      fill_imag = fill_imag | ({34{fill_index == 4'(t)}} & gq[2*t+1]);
    end
  end

  for (genvar t = 0; t < TERMS; t++) begin : g_gs
    logic        term_clk;
    logic [18:0] real_part;
    logic [18:0] imag_part;

    ntc_clock_gate u_term_gate (
      .clk         (clk),
      .enable      (fill_active && fill_index == 4'(t)),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      real_part <= 19'(signed'(fill_real) >>> mid_block);
      imag_part <= 19'(signed'(fill_imag) >>> mid_block);
    end

    assign gs[2*t] = real_part;
    assign gs[2*t+1] = imag_part;
  end

  ntc_clock_gate u_gs_gate (
    .clk         (clk),
    .enable      (fill_active),
    .test_enable (scan_en),
    .gated_clk   (gs_clk)
  );

  always_ff @(posedge gs_clk) begin
    gs_block <= mid_block;
  end

  // back slot
  logic back_clk;

  ntc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (start_k),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_branch <= mid_branch;
    back_set <= mid_set;
    back_shift <= mid_shift;
    back_e <= mid_e;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      back_phase <= BACK_NONE;
      back_k_written <= 1'b0;
    end else if (start_k) begin
      back_phase <= BACK_K;
      back_k_written <= 1'b0;
    end else if (back_phase != BACK_NONE && !keep[back_branch]) begin
      back_phase <= BACK_NONE;
    end else begin
      if (token_valid[5] && token_job[5] == JOB_K && token_last[5]) begin
        back_k_written <= 1'b1;
      end
      if (start_dw) begin
        back_phase <= BACK_DW;
      end else if (start_p) begin
        back_phase <= BACK_P;
      end else if (issue_valid && job == JOB_P && issue_last) begin
        back_phase <= BACK_NONE;
      end
    end
  end

  // gains and coefficient changes, one gate for each cycle of their job
  for (genvar c = 0; c < 2; c++) begin : g_gain
    logic                            cycle_clk;
    logic [3*LAGS-1:0][33:0] components;

    ntc_clock_gate u_cycle_gate (
      .clk         (clk),
      .enable      (token_valid[5] && token_job[5] == JOB_K && token_count[5] == 6'(c)),
      .test_enable (scan_en),
      .gated_clk   (cycle_clk)
    );

    always_ff @(posedge cycle_clk) begin
      for (int p = 0; p < 3 * LAGS; p++) begin
        components[p] <= gain_value[p / 3][p % 3];
      end
    end

    assign gain[3*LAGS*c +: 3*LAGS] = components;
  end

  for (genvar c = 0; c < DW_LENGTH; c++) begin : g_change
    logic                  cycle_clk;
    logic [LAGS-1:0][35:0] terms;

    ntc_clock_gate u_cycle_gate (
      .clk         (clk),
      .enable      (token_valid[5] && token_job[5] == JOB_DW && token_count[5] == 6'(c)),
      .test_enable (scan_en),
      .gated_clk   (cycle_clk)
    );

    always_ff @(posedge cycle_clk) begin
      terms <= dw_value;
    end

    assign upd_dw[LAGS*c +: LAGS] = terms;
  end

  logic dw_raise;

  assign dw_raise = token_valid[6] && token_job[6] == JOB_DW && token_last[6] && keep[token_branch[6]];

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      upd_branch <= '0;
      upd_set <= '0;
    end else if (upd_valid && upd_ready) begin
      upd_valid <= 1'b0;
    end else if (dw_raise) begin
      upd_valid <= 1'b1;
      upd_branch <= token_branch[6];
      upd_set <= back_set;
    end
  end

  // completion
  logic write_last;
  logic p_complete;
  logic reload_complete;
  logic overflow_now;

  assign write_last = token_valid[7] && token_last[7] && keep[token_branch[7]];
  assign p_complete = write_last && token_job[7] == JOB_P;
  assign reload_complete = write_last && token_job[7] == JOB_RELOAD;
  assign overflow_now = (token_count[7] == '0 ? 1'b0 : overflow_run) | (|diagonal_bad);

  always_ff @(posedge clk) begin
    if (token_valid[7] && token_job[7] == JOB_P) begin
      overflow_run <= overflow_now;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      done_event[b] = (hold_retire && next_branch == 2'(b)) ||
                      (reload_complete && token_branch[7] == 2'(b)) ||
                      (alive[b] && written[b] && !need_ack[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alive <= '0;
      committed <= '0;
      need_ack <= '0;
      written <= '0;
      pending <= '0;
      current <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (pop_go && q_branch == 2'(b)) begin
          alive[b] <= 1'b1;
        end else if (!keep[b] || done_event[b]) begin
          alive[b] <= 1'b0;
          committed[b] <= 1'b0;
          need_ack[b] <= 1'b0;
          written[b] <= 1'b0;
        end else begin
          if (start_dw && back_branch == 2'(b)) begin
            need_ack[b] <= 1'b1;
          end else if (upd_valid && upd_ready && upd_branch == 2'(b)) begin
            need_ack[b] <= 1'b0;
          end
          if (dw_raise && token_branch[6] == 2'(b)) begin
            committed[b] <= 1'b1;
          end
          if (p_complete && token_branch[7] == 2'(b)) begin
            written[b] <= 1'b1;
          end
        end
        if ((p_complete || reload_complete) && token_branch[7] == 2'(b)) begin
          current[b] <= !current[b];
          pending[b] <= p_complete && overflow_now;
        end
      end
    end
  end

  // an update alive at a flush still finishes but reports no completion, because the lane has
  // already started a new count
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= '0;
    end else begin
      stale <= (stale | {4{flush}}) & keep & ~done_event;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_request <= '0;
      done_valid <= 1'b0;
      done_branch <= '0;
    end else if (flush) begin
      done_request <= '0;
      done_valid <= 1'b0;
    end else begin
      logic [3:0] request;
      logic       found;
      request = done_request | (done_event & ~stale);
      found = 1'b0;
      done_valid <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (done_request[b] && !found) begin
          found = 1'b1;
          request[b] = 1'b0;
          done_valid <= 1'b1;
          done_branch <= 2'(b);
        end
      end
      done_request <= request;
    end
  end

  // operands in the order of the terms, I then Q
  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      u_component[2*t] = front_u[t][27:14];
      u_component[2*t+1] = front_u[t][13:0];
    end
  end

  // MACs and matrix banks
  for (genvar m = 0; m < LAGS; m++) begin : g_bank
    logic [1:0]       ram_ce;
    logic [1:0]       ram_we;
    logic [1:0][7:0]  ram_address;
    logic [33:0]      ram_write_data;
    logic [33:0]      read_data0;
    logic [33:0]      read_data1;
    logic [33:0]      init_word;

    logic [3:0]  row2;
    logic [3:0]  column2;
    logic [1:0]  part2;
    logic [1:0]  part5;
    logic [1:0]  part7;

    logic [2:0][33:0] operand_a;
    logic [3:0][18:0] operand_b;
    logic             take_copy0;
    logic             take_copy1;
    logic             take_operand;
    logic [2:0][33:0] multiplier_a;
    logic [2:0][18:0] multiplier_b;
    logic [14:0]      narrow_b;
    logic [3:0][52:0] product;

    logic [TERMS-1:0][39:0] acc_real;
    logic [TERMS-1:0][39:0] acc_imag;
    logic                   acc_clear;
    logic                   write_row;
    logic                   write_column;
    logic [TERMS-1:0]       row_select;
    logic [TERMS-1:0]       column_select;
    logic [39:0]            row_word_real;
    logic [39:0]            row_word_imag;
    logic [39:0]            column_word_real;
    logic [39:0]            column_word_imag;
    logic [39:0]            row_real;
    logic [39:0]            row_imag;
    logic [39:0]            column_real;
    logic [39:0]            column_imag;


    logic signed [53:0] correction_sum;
    logic [4:0]         correction_shift;
    logic [3:0]         lambda_shift;
    logic signed [33:0] old_word;
    logic signed [54:0] difference;
    logic [33:0]        scaled;
    logic               word_high;
    logic               word_low;
    logic [33:0]        new_word;

    // memory ports, driven from registers
    assign init_word = diagonal_at(m, init_count[5:0]) ? P_INIT : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_ce <= '0;
        ram_we <= '0;
      end else begin
        for (int c = 0; c < 2; c++) begin
          logic write_here;
          logic read_here;
          write_here = !init_done ? (c == 0) :
                       (token_valid[WRITE] && (token_job[WRITE] == JOB_P || token_job[WRITE] == JOB_RELOAD) &&
                        token_copy[WRITE] != 1'(c));
          read_here = (issue_valid && job == JOB_G && job_copy == 1'(c)) ||
                      (token_valid[3] && token_job[3] == JOB_P && token_copy[3] == 1'(c));
          ram_ce[c] <= write_here || read_here;
          ram_we[c] <= write_here;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < 2; c++) begin
        if (!init_done) begin
          ram_address[c] <= init_count[7:0];
        end else if (token_valid[WRITE] && (token_job[WRITE] == JOB_P || token_job[WRITE] == JOB_RELOAD) &&
                     token_copy[WRITE] != 1'(c)) begin
          ram_address[c] <= {token_branch[WRITE], token_count[WRITE]};
        end else if (issue_valid && job == JOB_G) begin
          ram_address[c] <= {job_branch, job_count};
        end else begin
          ram_address[c] <= {token_branch[3], token_count[3]};
        end
      end
    end

    logic write_clk;

    ntc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      ram_write_data <= !init_done ? init_word : write_word[m];
    end

    ntc_sram_256x34 u_copy0 (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ram_ce[0]),
      .we          (ram_we[0]),
      .addr        (ram_address[0]),
      .wdata       (ram_write_data),
      .rdata       (read_data0)
    );

    ntc_sram_256x34 u_copy1 (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ram_ce[1]),
      .we          (ram_we[1]),
      .addr        (ram_address[1]),
      .wdata       (ram_write_data),
      .rdata       (read_data1)
    );

    // operand select, stage 2
    assign row2 = token_word[2][m][9:6];
    assign column2 = token_word[2][m][5:2];
    assign part2 = token_word[2][m][1:0];

    always_comb begin
      logic signed [13:0] row_i;
      logic signed [13:0] row_q;
      logic signed [13:0] column_i;
      logic signed [13:0] column_q;
      logic [33:0]        row_gain_i;
      logic [33:0]        row_gain_q;
      logic [18:0]        column_gs_i;
      logic [18:0]        column_gs_q;
      logic [1:0]         count;

      // row and column operands by and-or select over the terms, so no index passes the end
      row_i = '0;
      row_q = '0;
      column_i = '0;
      column_q = '0;
      row_gain_i = '0;
      row_gain_q = '0;
      column_gs_i = '0;
      column_gs_q = '0;
      for (int t = 0; t < TERMS; t++) begin
        row_i = row_i | ({14{row2 == 4'(t)}} & u_component[2*t]);
        row_q = row_q | ({14{row2 == 4'(t)}} & u_component[2*t+1]);
        column_i = column_i | ({14{column2 == 4'(t)}} & u_component[2*t]);
        column_q = column_q | ({14{column2 == 4'(t)}} & u_component[2*t+1]);
        row_gain_i = row_gain_i | ({34{row2 == 4'(t)}} & gain[2*t]);
        row_gain_q = row_gain_q | ({34{row2 == 4'(t)}} & gain[2*t+1]);
        column_gs_i = column_gs_i | ({19{column2 == 4'(t)}} & gs[2*t]);
        column_gs_q = column_gs_q | ({19{column2 == 4'(t)}} & gs[2*t+1]);
      end

      count = token_count[2][1:0];
      operand_a = '0;
      operand_b = '0;
      case (token_job[2])
        JOB_G: begin
          operand_b[0] = part2 == WORD_IMAG ? -19'(column_q) : 19'(column_i);
          operand_b[1] = part2 == WORD_IMAG ? 19'(column_i) : 19'(column_q);
          operand_b[2] = part2 == WORD_IMAG ? 19'(row_q) : 19'(row_i);
          operand_b[3] = part2 == WORD_IMAG ? -19'(row_i) : 19'(row_q);
        end
        JOB_ALPHA, JOB_K: begin
          // three products a bank and cycle, component c * 3 * LAGS + 3 * m + k
          for (int c = 0; c < 2; c++) begin
            for (int k = 0; k < 3; k++) begin
              if (count == 2'(c)) begin
                operand_a[k] = gq[c * 3 * LAGS + 3 * m + k];
                operand_b[k] = token_job[2] == JOB_K ? {1'b0, reciprocal} :
                                                       19'(signed'(u_component[c * 3 * LAGS + 3 * m + k]));
              end
            end
          end
        end
        JOB_DW: begin
          for (int c = 0; c < DW_LENGTH; c++) begin
            if (count == 2'(c)) begin
              operand_a[0] = gain[2 * (c * LAGS + m)];
              operand_a[1] = gain[2 * (c * LAGS + m) + 1];
              operand_a[2] = gain[2 * (c * LAGS + m)];
            end
          end
          operand_b[0] = 19'(signed'(back_e[23:12]));
          operand_b[1] = 19'(signed'(back_e[11:0]));
          operand_b[2] = 19'(signed'(back_e[11:0]));
          operand_b[3] = 19'(signed'(back_e[23:12]));
        end
        JOB_P: begin
          operand_a[0] = part2 == WORD_IMAG ? row_gain_q : row_gain_i;
          operand_a[1] = part2 == WORD_IMAG ? row_gain_i : row_gain_q;
          operand_b[0] = column_gs_i;
          operand_b[1] = column_gs_q;
        end
        default: begin
        end
      endcase
    end

    // matrix words reach the multipliers through one and-or select
    assign take_copy0 = token_valid[2] && token_job[2] == JOB_G && !token_copy[2];
    assign take_copy1 = token_valid[2] && token_job[2] == JOB_G && token_copy[2];
    assign take_operand = !(token_valid[2] && token_job[2] == JOB_G);

    for (genvar n = 2; n <= 4; n++) begin : g_stage
      logic wide_clk;
      logic narrow_clk;

      ntc_clock_gate u_wide_gate (
        .clk         (clk),
        .enable      (wide_load[n]),
        .test_enable (scan_en),
        .gated_clk   (wide_clk)
      );

      ntc_clock_gate u_narrow_gate (
        .clk         (clk),
        .enable      (narrow_load[n]),
        .test_enable (scan_en),
        .gated_clk   (narrow_clk)
      );
    end

    // the operands of multiplier 2 stay with the wide gate, so that the operand words have one clock
    for (genvar n = 3; n <= 4; n++) begin : g_third
      logic third_clk;

      ntc_clock_gate u_third_gate (
        .clk         (clk),
        .enable      (third_load[n]),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
      );
    end

    always_ff @(posedge g_stage[2].wide_clk) begin
      for (int k = 0; k < 3; k++) begin
        multiplier_a[k] <= ({34{take_copy0}} & read_data0) | ({34{take_copy1}} & read_data1) |
                           ({34{take_operand}} & operand_a[k]);
        multiplier_b[k] <= operand_b[k];
      end
    end

    always_ff @(posedge g_stage[2].narrow_clk) begin
      narrow_b <= 15'(operand_b[3]);
    end

    // the three wide multipliers serve every job, the narrow one only the word products of g and the
    // coefficient change, whose multiplicand is always that of multiplier 1
    for (genvar k = 0; k < 3; k++) begin : g_multiplier
      ntc_rls_multiplier #(
        .B_WIDTH (19)
      ) u_multiplier (
        .partial_clk (k < 2 ? g_stage[3].wide_clk : g_third[3].third_clk),
        .product_clk (k < 2 ? g_stage[4].wide_clk : g_third[4].third_clk),
        .a           (multiplier_a[k]),
        .b           (multiplier_b[k]),
        .product     (product[k])
      );

      // k = (g r) >>> (37 - z), and the overflow test runs beside the shifter on a mask set per update
      logic        gain_overflow;
      logic [35:0] gain_coarse;
      logic [33:0] gain_shifted;
      assign gain_coarse = 36'(signed'(product[k]) >>> 17);
      assign gain_shifted = 34'(signed'(gain_coarse) >>> gain_shift);
      assign gain_overflow = |((product[k] ^ {53{product[k][52]}}) & gain_mask);
      assign gain_value[m][k] = gain_overflow ? (product[k][52] ? 34'h2_0000_0000 : 34'h1_ffff_ffff) :
                                                gain_shifted;
    end

    ntc_rls_multiplier #(
      .B_WIDTH (15)
    ) u_narrow_multiplier (
      .partial_clk (g_stage[3].narrow_clk),
      .product_clk (g_stage[4].narrow_clk),
      .a           (multiplier_a[1]),
      .b           (narrow_b),
      .product     (product[3])
    );

    // g accumulators, stage 5
    assign part5 = token_part[5][m];
    assign acc_clear = token_valid[1] && token_job[1] == JOB_G && token_count[1] == '0;

    // the selects are decoded a stage early, because each one fans out to a whole accumulator word
    always_ff @(posedge clk) begin
      logic g_next;
      g_next = token_valid[4] && keep[token_branch[4]] && token_job[4] == JOB_G;
      write_row <= g_next;
      write_column <= g_next && token_word[4][m][1:0] != WORD_DIAG;
      for (int t = 0; t < TERMS; t++) begin
        row_select[t] <= (g_next ? token_word[4][m][9:6] : reduce_next) == 4'(t);
        column_select[t] <= token_word[4][m][5:2] == 4'(t);
      end
    end

    always_comb begin
      row_word_real = '0;
      row_word_imag = '0;
      column_word_real = '0;
      column_word_imag = '0;
      for (int t = 0; t < TERMS; t++) begin
        row_word_real = row_word_real | ({40{row_select[t]}} & acc_real[t]);
        row_word_imag = row_word_imag | ({40{row_select[t]}} & acc_imag[t]);
        column_word_real = column_word_real | ({40{column_select[t]}} & acc_real[t]);
        column_word_imag = column_word_imag | ({40{column_select[t]}} & acc_imag[t]);
      end
      row_real = sat40(64'(signed'(row_word_real)) + 64'(signed'(product[0]) >>> 13));
      row_imag = sat40(64'(signed'(row_word_imag)) + 64'(signed'(product[1]) >>> 13));
      column_real = sat40(64'(signed'(column_word_real)) + 64'(signed'(product[2]) >>> 13));
      column_imag = sat40(64'(signed'(column_word_imag)) + 64'(signed'(product[3]) >>> 13));
    end

    assign reduce_word[m] = {row_word_real, row_word_imag};

    for (genvar t = 0; t < TERMS; t++) begin : g_acc
      logic        term_clk;
      logic        take_row;
      logic [39:0] real_part;
      logic [39:0] imag_part;

      assign take_row = write_row && row_select[t];

      ntc_clock_gate u_term_gate (
        .clk         (clk),
        .enable      (acc_clear || take_row || (write_column && column_select[t])),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
      );

      always_ff @(posedge term_clk) begin
        if (acc_clear) begin
          real_part <= '0;
          imag_part <= '0;
        end else if (take_row) begin
          real_part <= row_real;
          imag_part <= row_imag;
        end else begin
          real_part <= column_real;
          imag_part <= column_imag;
        end
      end

      assign acc_real[t] = real_part;
      assign acc_imag[t] = imag_part;
    end

    // alpha partial sum, stage 5
    logic part_clk;

    ntc_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (alpha_load),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    logic [35:0] alpha_pair;

    always_ff @(posedge part_clk) begin
      alpha_pair <= 36'(signed'(product[0]) >>> 13) + 36'(signed'(product[1]) >>> 13) +
                    36'(signed'(product[2]) >>> 13);
    end

    assign alpha_part[m] = alpha_pair;

    // coefficient change, stage 5

    assign dw_value[m] = {sat18((64'(signed'(product[0])) + 64'(signed'(product[1])) + 64'sd131072) >>> 18),
                          sat18((64'(signed'(product[2])) - 64'(signed'(product[3])) + 64'sd131072) >>> 18)};

    // matrix update, stages 5 to 7; each bank keeps its own copy of the shift amounts, which fan out widely
    logic correction_clk;

    ntc_clock_gate u_correction_gate (
      .clk         (clk),
      .enable      (token_valid[5] && token_job[5] == JOB_P),
      .test_enable (scan_en),
      .gated_clk   (correction_clk)
    );

    always_ff @(posedge correction_clk) begin
      correction_sum <= part5 == WORD_IMAG ? 54'(signed'(product[0])) - 54'(signed'(product[1])) :
                                             54'(signed'(product[0])) + 54'(signed'(product[1]));
      correction_shift <= 5'd20 - token_block[5];
      old_word <= token_copy[5] ? read_data1 : read_data0;
    end

    logic update_clk;

    ntc_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (update_load),
      .test_enable (scan_en),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
      lambda_shift <= token_shift[6];
      difference <= 55'(old_word) - 55'(correction_sum >>> correction_shift);
    end

    // D + (D >>> s) rises with D, so the saturation and cap tests compare D itself with limits per shift
    assign part7 = token_part[WRITE][m];
    assign scaled = 34'(difference) + 34'(difference >>> lambda_shift);
    assign word_high = 64'(difference) >= signed'(WORD_HIGH[lambda_shift]);
    assign word_low = 64'(difference) < signed'(WORD_LOW[lambda_shift]);
    assign new_word = word_high ? 34'h1_ffff_ffff : (word_low ? 34'h2_0000_0000 : scaled);
    assign write_word[m] = token_job[WRITE] == JOB_RELOAD ? (part7 == WORD_DIAG ? P_INIT : '0) : new_word;
    assign diagonal_bad[m] = token_valid[WRITE] && token_job[WRITE] == JOB_P && part7 == WORD_DIAG &&
                             (64'(difference) >= signed'(DIAGONAL_HIGH[lambda_shift]) || difference <= 55'sd0);
  end

endmodule
