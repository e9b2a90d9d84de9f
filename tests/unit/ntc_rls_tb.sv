`timescale 1ns/1ps

module ntc_rls_tb;

  import ntc_pkg::*;

  localparam int COMPONENTS = 2 * TERMS;
  localparam int QUEUE_DEPTH = 32;
  localparam int MISMATCH_PRINTS = 12;
  localparam int ERROR_PRINTS = 12;
  localparam longint LATE_DONE_CYCLES = 6;
  localparam longint SHIFT_CYCLES = 3;
  localparam longint STALL_CYCLES = 3000;
  localparam longint DRAIN_CYCLES = 6000;

  // data kinds of a snapshot
  localparam int DATA_RANDOM = 0;
  localparam int DATA_FULL = 1;
  localparam int DATA_TINY = 2;
  localparam int DATA_SPARSE = 3;
  localparam int DATA_DIRECTION = 4;
  localparam int DATA_PROBE = 5;
  localparam int DATA_KINDS = 6;

  // update outcomes
  localparam int OUTCOME_HOLD = 0;
  localparam int OUTCOME_RELOAD = 1;
  localparam int OUTCOME_ALPHA_RELOAD = 2;
  localparam int OUTCOME_NORMAL = 3;

  localparam int PART_DIAG = 0;
  localparam int PART_REAL = 1;
  localparam int PART_IMAG = 2;

  // engine inputs
  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   flush = 1'b0;
  logic                   scan_en = 1'b0;
  logic [3:0][3:0]        cfg_lambda_shift = {4{4'd8}};
  logic [15:0]            cfg_energy_floor = '0;
  logic                   q_valid;
  logic [1:0]             q_branch;
  logic [3:0]             q_set;
  logic                   q_data_valid = 1'b0;
  logic [TERMS-1:0][27:0] q_u;
  logic [23:0]            q_e;
  logic                   upd_ready = 1'b0;

  // engine under test
  logic                   dut_init_done;
  logic                   dut_q_pop;
  logic                   dut_upd_valid;
  logic [1:0]             dut_upd_branch;
  logic [3:0]             dut_upd_set;
  logic [TERMS-1:0][35:0] dut_upd_dw;
  logic                   dut_done_valid;
  logic [1:0]             dut_done_branch;

  ntc_rls dut (
    .clk              (clk),
    .rst              (rst),
    .flush            (flush),
    .scan_en          (scan_en),
    .init_done        (dut_init_done),
    .cfg_lambda_shift (cfg_lambda_shift),
    .cfg_energy_floor (cfg_energy_floor),
    .q_valid          (q_valid),
    .q_branch         (q_branch),
    .q_set            (q_set),
    .q_pop            (dut_q_pop),
    .q_data_valid     (q_data_valid),
    .q_u              (q_u),
    .q_e              (q_e),
    .upd_valid        (dut_upd_valid),
    .upd_branch       (dut_upd_branch),
    .upd_set          (dut_upd_set),
    .upd_dw           (dut_upd_dw),
    .upd_ready        (upd_ready),
    .done_valid       (dut_done_valid),
    .done_branch      (dut_done_branch)
  );

  // released engine
  // it has one shift for all branches, so it gets the shift of the branch that it popped last,
  // which is the branch of the snapshot that it reads two cycles after the pop
  logic [1:0]             rel_read_branch = '0;
  logic [3:0]             rel_lambda_shift;
  logic                   rel_init_done;
  logic                   rel_q_pop;
  logic                   rel_upd_valid;
  logic [1:0]             rel_upd_branch;
  logic [3:0]             rel_upd_set;
  logic [TERMS-1:0][35:0] rel_upd_dw;
  logic                   rel_done_valid;
  logic [1:0]             rel_done_branch;

  ntc_rls_released released (
    .clk              (clk),
    .rst              (rst),
    .flush            (flush),
    .scan_en          (scan_en),
    .init_done        (rel_init_done),
    .cfg_lambda_shift (rel_lambda_shift),
    .cfg_energy_floor (cfg_energy_floor),
    .q_valid          (q_valid),
    .q_branch         (q_branch),
    .q_set            (q_set),
    .q_pop            (rel_q_pop),
    .q_data_valid     (q_data_valid),
    .q_u              (q_u),
    .q_e              (q_e),
    .upd_valid        (rel_upd_valid),
    .upd_branch       (rel_upd_branch),
    .upd_set          (rel_upd_set),
    .upd_dw           (rel_upd_dw),
    .upd_ready        (upd_ready),
    .done_valid       (rel_done_valid),
    .done_branch      (rel_done_branch)
  );

  assign rel_lambda_shift = cfg_lambda_shift[rel_read_branch];

  always @(posedge clk) begin
    if (rel_q_pop) begin
      rel_read_branch <= q_branch;
    end
  end

  always #0.5 clk = ~clk;

  // run state
  int      seed = 1;
  bit      trace = 1'b0;
  longint  cycle = 0;
  longint  limit_cycles = 0;
  int      errors = 0;
  int      mismatches = 0;
  bit      compare_on = 1'b0;
  bit      finished = 1'b0;
  string   phase_name = "reset";
  logic [63:0] rng_state;

  function automatic logic [31:0] random32();
    logic [63:0] z;
    rng_state = rng_state + 64'h9e3779b97f4a7c15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return 32'(z ^ (z >> 31));
  endfunction

  function automatic int range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int per_million);
    return int'(random32() % 32'd1000000) < per_million;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d (%s): %s", cycle, phase_name, message);
    end
  endtask

  // stimulus settings of the running phase
  int rate_ppm = 1000000;
  bit take_at_once = 1'b1;
  int data_weight [DATA_KINDS] = '{1, 0, 0, 0, 0, 0};
  int branch_data [4] = '{-1, -1, -1, -1};
  int stall_ppm = 0;
  int stall_max = 0;
  int flush_ppm = 0;
  int flush_offer_ppm = 0;
  int flush_length_max = 40;
  int config_ppm = 0;
  int shift_low = 8;
  int shift_high = 8;
  int floor_low = 0;
  int floor_high = 0;
  bit direction_sign [4][COMPONENTS];
  int sparse_count [4];

  // matrix of the scoreboard, which also sizes the probe snapshots
  int     word_row [WORDS];
  int     word_column [WORDS];
  int     word_part [WORDS];
  int     diagonal_word [TERMS];
  longint model_p [4][WORDS];
  bit     model_pending [4];

  function automatic longint square_root(input longint value);
    longint root;
    root = 0;
    for (int k = 31; k >= 0; k--) begin
      if ((root + (64'sd1 <<< k)) * (root + (64'sd1 <<< k)) <= value) begin
        root += 64'sd1 <<< k;
      end
    end
    return root;
  endfunction

  // snapshot source: the lane's side of the queue
  logic                   snap_coming = 1'b0;
  logic                   snap_valid = 1'b0;
  logic [1:0]             snap_branch;
  logic [3:0]             snap_set;
  logic [TERMS-1:0][27:0] snap_u;
  logic [23:0]            snap_e;
  logic [1:0]             coming_branch;
  logic [3:0]             coming_set;
  logic [TERMS-1:0][27:0] coming_u;
  logic [23:0]            coming_e;
  logic [TERMS-1:0][27:0] noise_u;
  logic [23:0]            noise_e;
  bit                     outstanding [4];
  int                     quiet = 0;
  int                     flush_left = 0;
  int                     stall_left = 0;
  bit                     stall_chosen = 1'b0;
  int                     lane_branch = 0;
  longint                 snapshots_taken = 0;
  int                     stalls_seen = 0;

  function automatic logic [13:0] component14(input int value);
    return 14'(value);
  endfunction

  task automatic make_snapshot(input int b, output logic [TERMS-1:0][27:0] u, output logic [23:0] e);
    int kind;
    int total;
    int pick;
    int value [COMPONENTS];
    kind = branch_data[b];
    if (kind < 0) begin
      total = 0;
      for (int k = 0; k < DATA_KINDS; k++) begin
        total += data_weight[k];
      end
      pick = range(0, total - 1);
      kind = 0;
      for (int k = 0; k < DATA_KINDS; k++) begin
        if (pick >= 0 && pick < data_weight[k]) begin
          kind = k;
        end
        pick -= data_weight[k];
      end
    end
    // random calls are kept in separate statements, so that every simulator makes them in the same order
    for (int c = 0; c < COMPONENTS; c++) begin
      int draw;
      int sign;
      draw = range(-8192, 8191);
      sign = range(0, 1) == 1 ? 1 : -1;
      case (kind)
        DATA_FULL: value[c] = range(0, 7) == 0 ? draw : (sign > 0 ? 8191 : -8192);
        DATA_TINY: value[c] = draw % 4;
        DATA_SPARSE: value[c] = c == 0 ? sign * (4096 + (draw + 8192) / 4) : 0;
        DATA_DIRECTION: value[c] = direction_sign[b][c] ? -8192 : 8191;
        DATA_PROBE: value[c] = 0;
        default: value[c] = draw;
      endcase
    end

    // one component of the term whose diagonal has grown most, sized as 1 / sqrt(P) so that the
    // gain is near its largest
    sparse_count[b]++;
    pick = range(0, 7);
    if (kind == DATA_SPARSE && sparse_count[b] > 100 && pick == 0) begin
      kind = DATA_PROBE;
    end
    if (kind == DATA_PROBE) begin
      int     place;
      longint size;
      longint largest;
      place = 1;
      largest = 0;
      for (int t = 0; t < TERMS; t++) begin
        if (model_p[b][diagonal_word[t]] > largest) begin
          largest = model_p[b][diagonal_word[t]];
          place = t == 0 ? 1 : 2 * t + pick % 2;
        end
      end
      size = largest > 0 ? 64'sd8388608 / square_root(largest) : 64'sd1;
      size = size < 1 ? 1 : (size > 8191 ? 8191 : size);
      for (int c = 0; c < COMPONENTS; c++) begin
        value[c] = 0;
      end
      value[place] = pick % 4 < 2 ? int'(size) : -int'(size);
    end

    // every third snapshot of a direction branch is the same direction at one LSB
    if (kind == DATA_DIRECTION && pick % 3 == 0) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        value[c] = direction_sign[b][c] ? -1 : 1;
      end
    end
    for (int t = 0; t < TERMS; t++) begin
      u[t] = {component14(value[2*t]), component14(value[2*t+1])};
    end
    pick = range(0, 63);
    e = 24'(random32());
    if (kind == DATA_FULL || kind == DATA_PROBE) begin
      e = {pick[0] ? 12'h7ff : 12'h800, pick[1] ? 12'h7ff : 12'h800};
    end else if (pick < 4) begin
      e = '0;
    end
  endtask

  // stimulus, on the rising edge like the blocks around the engine
  always @(posedge clk) begin
    logic [TERMS-1:0][27:0] u;
    logic [23:0]            e;
    int                     b;
    int                     shift_branch;
    bit                     taken;

    cycle <= cycle + 1;
    for (int t = 0; t < TERMS; t++) begin
      noise_u[t] <= 28'(random32());
    end
    noise_e <= 24'(random32());

    // lane pipeline, emptied by a flush
    snap_valid <= snap_coming && !rst && !flush;
    snap_branch <= coming_branch;
    snap_set <= coming_set;
    snap_u <= coming_u;
    snap_e <= coming_e;

    if (dut_done_valid) begin
      outstanding[dut_done_branch] = 1'b0;
    end

    // a flush ends every outstanding snapshot, because none of them gets a completion
    if (rst || flush) begin
      for (int k = 0; k < 4; k++) begin
        outstanding[k] = 1'b0;
      end
      quiet = 8;
    end else if (quiet > 0) begin
      quiet--;
    end

    taken = 1'b0;
    if (!rst && !flush && quiet == 0) begin
      if (take_at_once) begin
        for (int k = 0; k < 4; k++) begin
          b = (lane_branch + k) % 4;
          if (!taken && !outstanding[b]) begin
            taken = 1'b1;
            lane_branch = (b + 1) % 4;
          end
        end
      end else begin
        b = lane_branch;
        lane_branch = (lane_branch + 1) % 4;
        taken = chance(rate_ppm);
        taken = taken && !outstanding[b];
      end
    end
    if (taken) begin
      make_snapshot(b, u, e);
      if (trace) begin
        $display("TRACE %0d take %0d u %h e %h", cycle, b, u, e);
      end
      outstanding[b] = 1'b1;
      snapshots_taken++;
      coming_branch <= 2'(b);
      coming_set <= 4'(random32());
      coming_u <= u;
      coming_e <= e;
    end
    snap_coming <= taken;

    // coefficient unit: ready one cycle after the change is seen, later when busy
    if (dut_upd_valid && !upd_ready && !stall_chosen) begin
      stall_chosen = 1'b1;
      stall_left = range(1, stall_max > 0 ? stall_max : 1);
      if (!chance(stall_ppm)) begin
        stall_left = 0;
      end
      if (stall_left > 0) begin
        stalls_seen++;
      end
    end
    if (dut_upd_valid && !upd_ready && stall_chosen && stall_left == 0) begin
      upd_ready <= 1'b1;
      stall_chosen = 1'b0;
    end else begin
      upd_ready <= 1'b0;
      if (stall_left > 0) begin
        stall_left--;
      end
    end
    if (rst) begin
      stall_chosen = 1'b0;
      stall_left = 0;
    end

    // flush pulses, some of them while a change is offered
    if (flush_left > 0) begin
      flush_left--;
    end else begin
      bit start;
      int length;
      start = chance(flush_ppm);
      if (chance(flush_offer_ppm) && dut_upd_valid && !upd_ready) begin
        start = 1'b1;
      end
      length = range(1, flush_length_max);
      if (range(0, 3) == 0) begin
        length = 1 + length % 3;
      end
      if (start && !rst) begin
        flush_left = length;
      end
    end
    flush <= flush_left > 0;

    // configuration: one branch's shift, or one shift for all four as LAMBDA sets it
    if (chance(config_ppm)) begin
      shift_branch = range(0, 4);
      if (shift_branch == 4) begin
        cfg_lambda_shift <= {4{4'(range(shift_low, shift_high))}};
      end else begin
        cfg_lambda_shift[shift_branch] <= 4'(range(shift_low, shift_high));
      end
    end
    if (chance(config_ppm)) begin
      cfg_energy_floor <= 16'(range(floor_low, floor_high));
    end
    if (trace && flush_left > 0 && !flush) begin
      $display("TRACE %0d flush %0d", cycle, flush_left);
    end
  end

  // snapshot queue, as the queue block and its macro behave at the engine's side
  logic [4:0]             head = '0;
  logic [4:0]             tail = '0;
  logic [5:0]             count = '0;
  logic [1:0]             tag_branch [QUEUE_DEPTH];
  logic [3:0]             tag_set [QUEUE_DEPTH];
  logic [TERMS-1:0][27:0] row_u [QUEUE_DEPTH];
  logic [23:0]            row_e [QUEUE_DEPTH];
  logic                   ram_ce = 1'b0;
  logic                   ram_we = 1'b0;
  logic [4:0]             ram_address;
  logic [TERMS-1:0][27:0] ram_u;
  logic [23:0]            ram_e;
  logic                   read_pending = 1'b0;
  int                     queue_peak = 0;

  assign q_valid = count != '0 && !snap_valid && !snap_coming;
  assign q_branch = tag_branch[head];
  assign q_set = tag_set[head];

  always @(posedge clk) begin
    if (rst || flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      read_pending <= 1'b0;
      q_data_valid <= 1'b0;
    end else begin
      if (dut_q_pop && (count == '0 || snap_valid)) begin
        fail("q_pop with the queue empty or in a write cycle");
      end
      if (snap_valid) begin
        tail <= tail + 5'd1;
        tag_branch[tail] <= snap_branch;
        tag_set[tail] <= snap_set;
        if (count == 6'(QUEUE_DEPTH)) begin
          fail("snapshot queue overflow");
        end
      end
      if (dut_q_pop) begin
        head <= head + 5'd1;
      end
      count <= count + 6'(snap_valid) - 6'(dut_q_pop);
      if (int'(count) > queue_peak) begin
        queue_peak = int'(count);
      end
      read_pending <= dut_q_pop;
      q_data_valid <= read_pending;
    end

    // the macro shows no data after a cycle without an access
    ram_ce <= !rst && (snap_valid || dut_q_pop);
    ram_we <= !rst && snap_valid;
    ram_address <= snap_valid ? tail : head;
    ram_u <= snap_u;
    ram_e <= snap_e;
    if (ram_ce) begin
      if (ram_we) begin
        row_u[ram_address] <= ram_u;
        row_e[ram_address] <= ram_e;
      end
      q_u <= row_u[ram_address];
      q_e <= row_e[ram_address];
    end else begin
      q_u <= noise_u;
      q_e <= noise_e;
    end
  end

  // differential compare, every cycle after the first reset
  task automatic compare_bit(input string name, input logic under_test, input logic reference);
    if (under_test !== reference || $isunknown(under_test)) begin
      mismatches++;
      if (mismatches <= MISMATCH_PRINTS) begin
        $display("MISMATCH cycle %0d (%s): %s %b, released %b", cycle, phase_name, name, under_test, reference);
      end
    end
  endtask

  task automatic compare_outputs();
    compare_bit("init_done", dut_init_done, rel_init_done);
    compare_bit("q_pop", dut_q_pop, rel_q_pop);
    compare_bit("upd_valid", dut_upd_valid, rel_upd_valid);
    for (int k = 0; k < 2; k++) begin
      compare_bit($sformatf("upd_branch[%0d]", k), dut_upd_branch[k], rel_upd_branch[k]);
    end
    for (int k = 0; k < 4; k++) begin
      compare_bit($sformatf("upd_set[%0d]", k), dut_upd_set[k], rel_upd_set[k]);
    end
    if (dut_upd_valid === 1'b1 || rel_upd_valid === 1'b1) begin
      for (int t = 0; t < TERMS; t++) begin
        if (dut_upd_dw[t] !== rel_upd_dw[t] || $isunknown(dut_upd_dw[t])) begin
          mismatches++;
          if (mismatches <= MISMATCH_PRINTS) begin
            $display("MISMATCH cycle %0d (%s): upd_dw[%0d] %h, released %h", cycle, phase_name, t,
                     dut_upd_dw[t], rel_upd_dw[t]);
          end
        end
      end
    end
  endtask

  // scoreboard

  // one record per branch for the snapshot in the engine
  bit                     live [4];
  bit                     live_data [4];
  bit                     live_computed [4];
  bit                     live_committed [4];
  bit                     live_accepted [4];
  bit                     live_abandoned [4];
  bit                     live_stale [4];
  longint                 live_abandon_cycle [4];
  logic [3:0]             live_set [4];
  logic [TERMS-1:0][27:0] live_u [4];
  logic [23:0]            live_e [4];
  int                     live_shift [4];
  int                     live_floor [4];
  int                     live_outcome [4];
  logic [TERMS-1:0][35:0] live_dw [4];
  longint                 live_p [4][WORDS];
  bit                     live_pending [4];
  int                     data_branch = -1;

  // coverage of the arithmetic
  int outcome_count [4];
  int dw_saturated = 0;
  int gain_saturated = 0;
  int word_saturated = 0;
  int diagonal_high = 0;
  int diagonal_low = 0;
  int accumulator_saturated = 0;
  int abandoned_count = 0;
  int abandoned_offered = 0;
  int committed_in_flush = 0;
  int flush_count = 0;
  int late_done = 0;
  int stale_completions = 0;
  int left_out = 0;
  int ended_by_pop = 0;
  int shifted = 0;
  longint shift_largest = 0;
  longint last_progress = 0;

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 64'sd1;
    low = -(64'sd1 <<< (bits - 1));
    return value > high ? high : (value < low ? low : value);
  endfunction

  function automatic bit fits(input longint value, input int bits);
    return value == saturate(value, bits);
  endfunction

  function automatic longint shifted_product(input longint x, input longint y);
    return (x * y) >>> 13;
  endfunction

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    for (int k = 0; k < 63; k++) begin
      if (value >= (64'sd1 <<< k)) begin
        length = k + 1;
      end
    end
    return length;
  endfunction

  function automatic longint absolute(input longint value);
    return value < 0 ? -value : value;
  endfunction

  task automatic model_reset();
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < WORDS; q++) begin
        model_p[b][q] = word_part[q] == PART_DIAG ? longint'(P_INIT) : 64'sd0;
      end
      model_pending[b] = 1'b0;
      live[b] = 1'b0;
      live_stale[b] = 1'b0;
    end
    data_branch = -1;
  endtask

  task automatic width_check(input string name, input longint value, input int bits);
    if (!fits(value, bits)) begin
      fail($sformatf("model: %s = %0d does not fit %0d bits", name, value, bits));
    end
  endtask

  // steps 1 to 9 for the snapshot of branch b, on the matrix left by the branch's last update
  task automatic model_compute(input int b);
    longint u [COMPONENTS];
    longint g [COMPONENTS];
    longint gq [COMPONENTS];
    longint gain [COMPONENTS];
    longint gs [COMPONENTS];
    longint energy;
    longint lambda_units;
    longint alpha;
    longint divisor;
    longint reciprocal;
    longint largest;
    longint change;
    longint correction;
    longint difference;
    longint word;
    longint error_i;
    longint error_q;
    longint value;
    int     zeros;
    int     block;
    int     s;
    int     i;
    int     j;

    for (int t = 0; t < TERMS; t++) begin
      u[2*t] = longint'($signed(live_u[b][t][27:14]));
      u[2*t+1] = longint'($signed(live_u[b][t][13:0]));
    end
    error_i = longint'($signed(live_e[b][23:12]));
    error_q = longint'($signed(live_e[b][11:0]));
    s = live_shift[b];
    live_computed[b] = 1'b1;
    live_pending[b] = 1'b0;
    live_dw[b] = '0;
    for (int q = 0; q < WORDS; q++) begin
      live_p[b][q] = word_part[q] == PART_DIAG ? longint'(P_INIT) : 64'sd0;
    end

    // 1. hold
    energy = 0;
    for (int c = 0; c < COMPONENTS; c++) begin
      energy += absolute(u[c]);
    end
    if (energy <= longint'(live_floor[b])) begin
      live_outcome[b] = OUTCOME_HOLD;
      return;
    end

    // 2. reload
    if (model_pending[b]) begin
      live_outcome[b] = OUTCOME_RELOAD;
      return;
    end

    // 3. g, 40-bit accumulators
    for (int c = 0; c < COMPONENTS; c++) begin
      g[c] = 0;
    end
    for (int q = 0; q < WORDS; q++) begin
      longint add [4];
      int     target [4];
      word = model_p[b][q];
      width_check("stored word", word, 34);
      i = word_row[q];
      j = word_column[q];
      case (word_part[q])
        PART_DIAG: begin
          target = '{2*i, 2*i+1, -1, -1};
          add[0] = shifted_product(word, u[2*i]);
          add[1] = shifted_product(word, u[2*i+1]);
          add[2] = 0;
          add[3] = 0;
        end
        PART_REAL: begin
          target = '{2*i, 2*i+1, 2*j, 2*j+1};
          add[0] = shifted_product(word, u[2*j]);
          add[1] = shifted_product(word, u[2*j+1]);
          add[2] = shifted_product(word, u[2*i]);
          add[3] = shifted_product(word, u[2*i+1]);
        end
        default: begin
          target = '{2*i, 2*i+1, 2*j, 2*j+1};
          add[0] = shifted_product(-word, u[2*j+1]);
          add[1] = shifted_product(word, u[2*j]);
          add[2] = shifted_product(word, u[2*i+1]);
          add[3] = shifted_product(-word, u[2*i]);
        end
      endcase
      for (int k = 0; k < 4; k++) begin
        if (target[k] >= 0) begin
          value = g[target[k]] + add[k];
          if (!fits(value, ACC_BITS)) begin
            accumulator_saturated++;
          end
          g[target[k]] = saturate(value, ACC_BITS);
        end
      end
    end
    for (int c = 0; c < COMPONENTS; c++) begin
      gq[c] = saturate(g[c], P_BITS);
    end

    // 4. alpha
    lambda_units = (64'sd1 <<< P_FRAC) - (64'sd1 <<< (P_FRAC - s));
    alpha = lambda_units;
    for (int c = 0; c < COMPONENTS; c++) begin
      alpha += shifted_product(gq[c], u[c]);
    end
    width_check("alpha", alpha, 40);
    if (alpha <= lambda_units) begin
      live_outcome[b] = OUTCOME_ALPHA_RELOAD;
      return;
    end

    // 5. reciprocal
    zeros = 40 - bit_length(alpha);
    if (zeros < 2 || zeros > 20) begin
      fail($sformatf("model: alpha %0d gives %0d leading zeros at s = %0d", alpha, zeros, s));
    end
    divisor = ((alpha <<< zeros) & ((64'sd1 <<< 40) - 1)) >>> 22;
    reciprocal = ((64'sd1 <<< 35) - 1) / divisor;
    if (divisor < (64'sd1 <<< 17) || divisor >= (64'sd1 <<< 18) || reciprocal >= (64'sd1 <<< 18)) begin
      fail($sformatf("model: divisor %0d or reciprocal %0d out of range", divisor, reciprocal));
    end

    // 6. k
    for (int c = 0; c < COMPONENTS; c++) begin
      value = (gq[c] * reciprocal) >>> (37 - zeros);
      if (!fits(value, P_BITS)) begin
        gain_saturated++;
      end
      gain[c] = saturate(value, P_BITS);
    end

    // 7. coefficient change, sent as sat18
    for (int t = 0; t < TERMS; t++) begin
      longint change_i;
      longint change_q;
      change_i = (gain[2*t] * error_i + gain[2*t+1] * error_q + (64'sd1 <<< 17)) >>> 18;
      change_q = (gain[2*t] * error_q - gain[2*t+1] * error_i + (64'sd1 <<< 17)) >>> 18;
      if (!fits(change_i, 18) || !fits(change_q, 18)) begin
        dw_saturated++;
      end
      live_dw[b][t] = {18'(saturate(change_i, 18)), 18'(saturate(change_q, 18))};
    end

    // 8. block shift
    largest = 0;
    for (int c = 0; c < COMPONENTS; c++) begin
      if (absolute(gq[c]) > largest) begin
        largest = absolute(gq[c]);
      end
    end
    block = bit_length(largest) > 18 ? bit_length(largest) - 18 : 0;
    for (int c = 0; c < COMPONENTS; c++) begin
      gs[c] = gq[c] >>> block;
      width_check("gs", gs[c], 19);
    end

    // 9. P
    for (int q = 0; q < WORDS; q++) begin
      i = word_row[q];
      j = word_column[q];
      if (word_part[q] == PART_IMAG) begin
        correction = (gain[2*i+1] * gs[2*j] - gain[2*i] * gs[2*j+1]) >>> (20 - block);
      end else begin
        correction = (gain[2*i] * gs[2*j] + gain[2*i+1] * gs[2*j+1]) >>> (20 - block);
      end
      difference = model_p[b][q] - correction;
      value = difference + (difference >>> s);
      if (!fits(value, P_BITS)) begin
        word_saturated++;
      end
      word = saturate(value, P_BITS);
      live_p[b][q] = word;
      if (word_part[q] == PART_DIAG && (word >= (64'sd1 <<< 32) || word <= 0)) begin
        live_pending[b] = 1'b1;
        if (word <= 0) begin
          diagonal_low++;
        end else begin
          diagonal_high++;
        end
      end
    end
    live_outcome[b] = OUTCOME_NORMAL;
  endtask

  task automatic model_apply(input int b);
    if (!live_computed[b]) begin
      model_compute(b);
    end
    outcome_count[live_outcome[b]]++;
    case (live_outcome[b])
      OUTCOME_RELOAD, OUTCOME_ALPHA_RELOAD: begin
        for (int q = 0; q < WORDS; q++) begin
          model_p[b][q] = word_part[q] == PART_DIAG ? longint'(P_INIT) : 64'sd0;
        end
        model_pending[b] = 1'b0;
      end
      OUTCOME_NORMAL: begin
        for (int q = 0; q < WORDS; q++) begin
          model_p[b][q] = live_p[b][q];
        end
        model_pending[b] = live_pending[b];
      end
      default: begin
      end
    endcase
    live[b] = 1'b0;
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_HOLD: return "hold";
      OUTCOME_RELOAD: return "reload";
      OUTCOME_ALPHA_RELOAD: return "reload on alpha";
      default: return "update";
    endcase
  endfunction

  // values that the last rising edge took from the bench
  bit seen_rst;
  bit seen_flush;
  bit seen_flush_before;
  bit upd_valid_before;

  always @(posedge clk) begin
    seen_rst <= rst;
    seen_flush <= flush;
  end

  // completions of the two engines
  bit         owed [4];
  bit         left [4];
  bit         ahead [4];
  longint     ahead_cycle [4];
  bit         shift_open = 1'b0;
  logic [1:0] last_done_branch = '0;

  task automatic done_mismatch(input string message);
    mismatches++;
    if (mismatches <= MISMATCH_PRINTS) begin
      $display("MISMATCH cycle %0d (%s): %s", cycle, phase_name, message);
    end
  endtask

  // end of an update alive at a flush, which only the released engine reports
  task automatic finish_stale(input int b);
    if (!live_data[b]) begin
      fail($sformatf("done for branch %0d with no update of it in the engine", b));
      return;
    end
    if (!live_computed[b]) begin
      model_compute(b);
    end
    if (live_abandoned[b]) begin
      if (cycle - live_abandon_cycle[b] > LATE_DONE_CYCLES || live_outcome[b] == OUTCOME_NORMAL) begin
        fail($sformatf("done for branch %0d after its %s was abandoned by a flush", b,
                       outcome_name(live_outcome[b])));
        return;
      end
      late_done++;
    end else if (live_outcome[b] == OUTCOME_NORMAL && !live_accepted[b]) begin
      fail($sformatf("done for branch %0d before its change was taken", b));
    end
    model_apply(b);
  endtask

  // scoreboard events, sampled between the edges
  always @(negedge clk) begin
    int b;
    bit rel_kept;
    if (compare_on && !finished) begin
      compare_outputs();
    end

    if (seen_rst) begin
      model_reset();
      upd_valid_before = 1'b0;
      if (compare_on && !finished) begin
        compare_bit("done_valid", dut_done_valid, rel_done_valid);
        for (int k = 0; k < 2; k++) begin
          compare_bit($sformatf("done_branch[%0d]", k), dut_done_branch[k], rel_done_branch[k]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        owed[k] = 1'b0;
        left[k] = 1'b0;
        ahead[k] = 1'b0;
      end
      shift_open = 1'b0;
      last_done_branch = '0;
    end else if (!finished) begin
      // a change offered: it must be the predicted one, and offering it commits the update
      if (dut_upd_valid === 1'b1) begin
        b = int'(dut_upd_branch);
        if (!live[b] || live_abandoned[b] || !live_data[b]) begin
          fail($sformatf("branch %0d offers a change with no update of it in the engine", b));
        end else begin
          if (!live_computed[b]) begin
            model_compute(b);
          end
          if (live_outcome[b] != OUTCOME_NORMAL) begin
            fail($sformatf("branch %0d offers a change for a %s", b, outcome_name(live_outcome[b])));
          end else begin
            if (dut_upd_set !== live_set[b]) begin
              fail($sformatf("branch %0d change for set %0d, expected set %0d", b, dut_upd_set, live_set[b]));
            end
            for (int t = 0; t < TERMS; t++) begin
              if (dut_upd_dw[t] !== live_dw[b][t]) begin
                fail($sformatf("branch %0d term %0d change %0d %0d, expected %0d %0d", b, t,
                               $signed(dut_upd_dw[t][35:18]), $signed(dut_upd_dw[t][17:0]),
                               $signed(live_dw[b][t][35:18]), $signed(live_dw[b][t][17:0])));
              end
            end
          end
          if (live_outcome[b] == OUTCOME_NORMAL && !upd_valid_before) begin
            if (seen_flush) begin
              committed_in_flush++;
            end
            live_committed[b] = 1'b1;
            last_progress = cycle;
          end
          if (upd_ready === 1'b1) begin
            live_accepted[b] = 1'b1;
          end
        end
      end
      upd_valid_before = dut_upd_valid === 1'b1 && upd_ready !== 1'b1;

      // a flush leaves out the completion of every update in the engine, reported or not
      if (seen_flush) begin
        for (int k = 0; k < 4; k++) begin
          if (live[k]) begin
            live_stale[k] = 1'b1;
          end
        end
      end

      // completion by the engine under test
      if (dut_done_valid === 1'b1) begin
        b = int'(dut_done_branch);
        last_progress = cycle;
        if (seen_flush || owed[b] || left[b] || (live[b] && live_stale[b])) begin
          stale_completions++;
          fail($sformatf("done for branch %0d of an update that was alive at a flush", b));
        end else if (!live[b] || !live_data[b]) begin
          fail($sformatf("done for branch %0d with no update of it in the engine", b));
        end else begin
          if (!live_computed[b]) begin
            model_compute(b);
          end
          if (live_outcome[b] == OUTCOME_NORMAL && !live_accepted[b]) begin
            fail($sformatf("done for branch %0d before its change was taken", b));
          end
          model_apply(b);
        end
      end

      // completion by the released engine, which also reports the updates alive at a flush
      rel_kept = 1'b0;
      if (rel_done_valid === 1'b1) begin
        b = int'(rel_done_branch);
        if (owed[b]) begin
          owed[b] = 1'b0;
          left_out++;
          shift_open = 1'b1;
        end else if (live[b] && live_stale[b]) begin
          left_out++;
          shift_open = 1'b1;
          last_progress = cycle;
          left[b] = 1'b1;
          finish_stale(b);
        end else begin
          rel_kept = 1'b1;
        end
      end else begin
        shift_open = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (owed[k]) begin
            fail($sformatf("branch %0d popped before its update, alive at a flush, ended", k));
            owed[k] = 1'b0;
          end
        end
      end

      // completions match cycle for cycle, except that a completion left out frees the done arbiter
      // of the engine under test a cycle early. While the released engine then serves requests
      // without a break, each branch may be reported up to SHIFT_CYCLES earlier by the engine under test.
      if ($isunknown(dut_done_valid) || $isunknown(dut_done_branch)) begin
        done_mismatch($sformatf("done_valid %b done_branch %b unknown", dut_done_valid, dut_done_branch));
      end
      if (!(dut_done_valid === 1'b1 && rel_kept && dut_done_branch == rel_done_branch)) begin
        bit matched;
        matched = 1'b1;
        if (dut_done_valid === 1'b1) begin
          b = int'(dut_done_branch);
          if (shift_open && !ahead[b]) begin
            ahead[b] = 1'b1;
            ahead_cycle[b] = cycle;
          end else begin
            matched = 1'b0;
          end
        end
        if (rel_kept) begin
          b = int'(rel_done_branch);
          if (ahead[b]) begin
            ahead[b] = 1'b0;
            shifted++;
            if (cycle - ahead_cycle[b] > shift_largest) begin
              shift_largest = cycle - ahead_cycle[b];
            end
          end else begin
            matched = 1'b0;
          end
        end
        if (!matched) begin
          done_mismatch($sformatf("done_valid %b branch %0d, released %b branch %0d", dut_done_valid,
                                  dut_done_branch, rel_kept, rel_done_branch));
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (ahead[k] && cycle - ahead_cycle[k] >= SHIFT_CYCLES) begin
          done_mismatch($sformatf("done for branch %0d not followed by the released engine within %0d cycles",
                                  k, SHIFT_CYCLES));
          ahead[k] = 1'b0;
        end
      end
      if (dut_done_valid === 1'b1) begin
        last_done_branch = dut_done_branch;
      end else if (dut_done_branch !== last_done_branch) begin
        done_mismatch($sformatf("done_branch %0d while idle, last completion for branch %0d", dut_done_branch,
                                last_done_branch));
      end

      // a flush abandons every update whose change was not offered by the first flush edge
      if (seen_flush) begin
        if (!seen_flush_before) begin
          flush_count++;
        end
        for (int k = 0; k < 4; k++) begin
          if (live[k] && !live_committed[k] && !live_abandoned[k]) begin
            live_abandoned[k] = 1'b1;
            live_abandon_cycle[k] = cycle;
            abandoned_count++;
          end
        end
        if (dut_upd_valid === 1'b1 && !seen_flush_before) begin
          abandoned_offered++;
        end
        data_branch = -1;
      end

      // pop: the head of the queue enters the engine
      if (dut_q_pop === 1'b1) begin
        b = int'(q_branch);
        if (live[b] && live_stale[b] && live_committed[b] && !live_abandoned[b]) begin
          // the pop is the only sign that such an update has ended, so the released engine must still
          // be reporting completions and owes this one
          if (rel_done_valid !== 1'b1) begin
            fail($sformatf("branch %0d popped before its update, alive at a flush, ended", b));
          end else begin
            owed[b] = 1'b1;
          end
          ended_by_pop++;
          finish_stale(b);
        end else if (live[b] && !live_abandoned[b]) begin
          fail($sformatf("branch %0d popped with an update of it still in the engine", b));
        end
        live[b] = 1'b1;
        live_data[b] = 1'b0;
        live_computed[b] = 1'b0;
        live_committed[b] = 1'b0;
        live_accepted[b] = 1'b0;
        live_abandoned[b] = 1'b0;
        live_stale[b] = 1'b0;
        left[b] = 1'b0;
        live_set[b] = q_set;
        data_branch = b;
        last_progress = cycle;
      end

      // the snapshot and the configuration are taken at the next edge
      if (q_data_valid === 1'b1 && data_branch >= 0) begin
        live_u[data_branch] = q_u;
        live_e[data_branch] = q_e;
        live_shift[data_branch] = int'(cfg_lambda_shift[data_branch]);
        live_floor[data_branch] = int'(cfg_energy_floor);
        live_data[data_branch] = 1'b1;
        data_branch = -1;
      end

      // a stalled engine
      begin
        bit waiting;
        waiting = 1'b0;
        for (int k = 0; k < 4; k++) begin
          waiting = waiting || (live[k] && !live_abandoned[k]);
        end
        if (!waiting && count == '0) begin
          last_progress = cycle;
        end
      end
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no pop, change or completion for %0d cycles with %0d snapshots queued", STALL_CYCLES, count));
        last_progress = cycle;
      end
    end
    seen_flush_before = seen_flush;
  end

  // round of four updates with the queue kept full
  bit     round_on = 1'b0;
  longint done_times [$];

  always @(negedge clk) begin
    if (round_on && dut_done_valid === 1'b1) begin
      done_times.push_back(cycle);
    end
  end

  // phases
  // settings change between the edges, so that every simulator sees the same stimulus
  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
  endtask

  function automatic int scaled(input int cycles);
    return cycles * UPDATE_LIMIT / 280;
  endfunction

  task automatic core_reset(input int cycles);
    rst = 1'b1;
    run_cycles(cycles);
    rst = 1'b0;
  endtask

  task automatic quiet_settings();
    rate_ppm = 1000000;
    take_at_once = 1'b1;
    data_weight = '{1, 0, 0, 0, 0, 0};
    branch_data = '{-1, -1, -1, -1};
    stall_ppm = 0;
    stall_max = 0;
    flush_ppm = 0;
    flush_offer_ppm = 0;
    config_ppm = 0;
  endtask

  task automatic new_directions();
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        direction_sign[b][c] = range(0, 1) == 1;
      end
      sparse_count[b] = 0;
    end
  endtask

  task automatic drain();
    longint start;
    phase_name = "drain";
    quiet_settings();
    rate_ppm = 0;
    take_at_once = 1'b0;
    start = cycle;
    while (cycle - start < DRAIN_CYCLES) begin
      bit busy;
      @(posedge clk);
      busy = q_valid || snap_coming || snap_valid || flush;
      for (int b = 0; b < 4; b++) begin
        busy = busy || (live[b] && !live_abandoned[b]) || owed[b];
      end
      if (!busy) begin
        break;
      end
    end
    run_cycles(20);
    for (int b = 0; b < 4; b++) begin
      if (live[b] && !live_abandoned[b]) begin
        fail($sformatf("branch %0d: update still in the engine at the end", b));
      end
    end
    if (count != '0) begin
      fail($sformatf("%0d snapshots left in the queue at the end", count));
    end
  endtask

  task automatic report_round();
    longint longest;
    longint shortest;
    longest = 0;
    shortest = 0;
    for (int k = 8; k + 4 < done_times.size(); k++) begin
      longint span;
      span = done_times[k+4] - done_times[k];
      if (span > longest) begin
        longest = span;
      end
      if (shortest == 0 || span < shortest) begin
        shortest = span;
      end
    end
    if (longest == 0) begin
      fail("round of four updates: too few updates to measure");
    end
    $display("FIGURE rls_round_cycles %0d", longest);
    $display("round of four updates: %0d to %0d cycles over %0d updates, specification figure for LAGS = %0d: %0d",
             shortest, longest, done_times.size(), LAGS, LAGS == 2 ? 248 : (LAGS == 3 ? 300 : 372));
  endtask

  // watchdog on simulated cycles
  always @(posedge clk) begin
    if (limit_cycles > 0 && cycle > limit_cycles && !finished) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", limit_cycles));
      finish_run();
    end
  end

  task automatic finish_run();
    finished = 1'b1;
    $display("outcomes: %0d updates, %0d holds, %0d reloads pending, %0d reloads on alpha",
             outcome_count[OUTCOME_NORMAL], outcome_count[OUTCOME_HOLD], outcome_count[OUTCOME_RELOAD],
             outcome_count[OUTCOME_ALPHA_RELOAD]);
    $display("saturation: %0d changes, %0d gains, %0d matrix words, %0d accumulators; diagonals out of range: %0d high, %0d low",
             dw_saturated, gain_saturated, word_saturated, accumulator_saturated, diagonal_high, diagonal_low);
    $display("flushes: %0d, %0d updates abandoned, %0d while a change was offered, %0d committed in the first flush cycle, %0d late completions",
             flush_count, abandoned_count, abandoned_offered, committed_in_flush, late_done);
    $display("completions: %0d left out after flushes, %0d updates ended by a pop, %0d shifted by up to %0d cycles, %0d reported although alive at a flush",
             left_out, ended_by_pop, shifted, shift_largest, stale_completions);
    $display("snapshots taken %0d, queue peak %0d, stalled changes %0d, mismatches %0d, errors %0d",
             snapshots_taken, queue_peak, stalls_seen, mismatches, errors);
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic coverage_check();
    if (outcome_count[OUTCOME_NORMAL] == 0) fail("coverage: no update");
    if (outcome_count[OUTCOME_HOLD] == 0) fail("coverage: no hold update");
    if (outcome_count[OUTCOME_RELOAD] == 0) fail("coverage: no pending reload");
    if (outcome_count[OUTCOME_ALPHA_RELOAD] == 0) fail("coverage: no reload on alpha");
    if (dw_saturated == 0) fail("coverage: no saturated change");
    if (diagonal_high + diagonal_low == 0) fail("coverage: no diagonal out of range");
    if (abandoned_count == 0) fail("coverage: no update abandoned by a flush");
    if (abandoned_offered == 0) fail("coverage: no flush while a change was offered");
    if (left_out == 0) fail("coverage: no completion left out after a flush");
  endtask

  initial begin
    int q;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 64'(seed) * 64'h2545f4914f6cdd1d;
    limit_cycles = 64'(scaled(180000));
    void'($value$plusargs("limit=%d", limit_cycles));
    $display("RLS engine unit bench: LAGS %0d, seed %0d", LAGS, seed);

    q = 0;
    for (int i = 0; i < TERMS; i++) begin
      word_row[q] = i;
      word_column[q] = i;
      word_part[q] = PART_DIAG;
      diagonal_word[i] = q;
      q++;
      for (int j = i + 1; j < TERMS; j++) begin
        word_row[q] = i;
        word_column[q] = j;
        word_part[q] = PART_REAL;
        q++;
        word_row[q] = i;
        word_column[q] = j;
        word_part[q] = PART_IMAG;
        q++;
      end
    end
    model_reset();

    // reset, then a round with the queue kept full
    quiet_settings();
    cfg_lambda_shift = {4'd12, 4'd5, 4'd10, 4'd8};
    cfg_energy_floor = '0;
    run_cycles(range(2, 6));
    compare_on = 1'b1;
    rst = 1'b0;
    phase_name = "round";
    round_on = 1'b1;
    run_cycles(scaled(5000));
    round_on = 1'b0;
    report_round();

    // mixed data, stalls, flushes and configuration changes
    phase_name = "mixed";
    take_at_once = 1'b0;
    rate_ppm = 300000;
    data_weight = '{6, 2, 2, 1, 0, 1};
    stall_ppm = 300000;
    stall_max = 40;
    flush_ppm = 400;
    flush_offer_ppm = 20000;
    config_ppm = 2000;
    shift_low = 5;
    shift_high = 12;
    floor_low = 0;
    floor_high = 40;
    run_cycles(scaled(20000));

    // full-scale terms and errors
    phase_name = "full scale";
    data_weight = '{1, 6, 0, 0, 0, 1};
    rate_ppm = 600000;
    flush_ppm = 200;
    run_cycles(scaled(10000));

    // a core reset at a random point of an update
    phase_name = "core reset";
    core_reset(range(1, 8));

    // tiny energies around the floor
    phase_name = "hold";
    data_weight = '{1, 0, 8, 0, 0, 0};
    floor_low = 0;
    floor_high = 3 * COMPONENTS;
    config_ppm = 5000;
    run_cycles(scaled(8000));

    // diagonals grown out of range on branches 0 and 1, a direction at one LSB on 2 and 3
    phase_name = "reload";
    core_reset(range(1, 8));
    new_directions();
    take_at_once = 1'b1;
    branch_data = '{DATA_SPARSE, DATA_SPARSE, DATA_DIRECTION, DATA_DIRECTION};
    stall_ppm = 100000;
    stall_max = 10;
    flush_ppm = 50;
    flush_offer_ppm = 5000;
    config_ppm = 0;
    cfg_lambda_shift = {4{4'd5}};
    cfg_energy_floor = '0;
    run_cycles(scaled(50000));

    // one term on every branch, so that all four reach a pending reload: a P job then becomes
    // ready right after the reload of another branch, while the reload's writes are in flight
    phase_name = "reload all";
    core_reset(range(1, 8));
    new_directions();
    branch_data = '{DATA_SPARSE, DATA_SPARSE, DATA_SPARSE, DATA_SPARSE};
    run_cycles(scaled(40000));

    // everything at once
    phase_name = "random";
    branch_data = '{-1, -1, -1, -1};
    take_at_once = 1'b0;
    rate_ppm = 500000;
    data_weight = '{4, 2, 2, 1, 1, 1};
    stall_ppm = 300000;
    stall_max = 30;
    flush_ppm = 400;
    flush_offer_ppm = 20000;
    config_ppm = 3000;
    shift_low = 5;
    shift_high = 12;
    floor_low = 0;
    floor_high = 30;
    run_cycles(scaled(15000));

    drain();
    coverage_check();
    finish_run();
  end

endmodule
