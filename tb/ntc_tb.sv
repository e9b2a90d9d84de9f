`timescale 1ns/1ps

module ntc_tb;

  import ntc_pkg::*;
  import ntc_bench_pkg::*;

  // design ports
  logic core_clk = 1'b0;
  logic cvt_clk = 1'b0;
  logic fh_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cvt_rst_n = 1'b0;
  logic fh_rst_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_slot = 1'b0;
  wire [127:0] res_data;
  wire res_valid;
  wire res_slot;
  wire [3:0] res_update;
  logic [63:0] fh_data = '0;
  logic fh_valid = 1'b0;
  wire fh_ready;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ntc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cvt_clk    (cvt_clk),
    .cvt_rst_n  (cvt_rst_n),
    .fh_clk     (fh_clk),
    .fh_rst_n   (fh_rst_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_slot    (rx_slot),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_slot   (res_slot),
    .res_update (res_update),
    .fh_data    (fh_data),
    .fh_valid   (fh_valid),
    .fh_ready   (fh_ready)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  real core_period = 0.7407;
  real cvt_period = 4.069;
  real fh_period = 2.56;
  real scan_period = 10.0;
  real limit_us = 0.0;
  bit limit_given = 1'b0;
  logic [63:0] rng_state = 64'h0;
  bit generated = 1'b0;
  bit receive_check = 1'b0;
  string phase = "start";

  // results
  int errors = 0;
  bit finished = 1'b0;
  bit clocks_on = 1'b0;
  longint core_cycle = 0;
  longint cvt_cycle = 0;
  longint fh_cycle = 0;

  int errors_by_check [string];

  function automatic void count_error(string check, int count);
    errors += count;
    if (!errors_by_check.exists(check)) errors_by_check[check] = 0;
    errors_by_check[check] += count;
  endfunction

  // the first ten failures of each check are printed, the rest only counted
  function automatic void fail(string check, string message);
    count_error(check, 1);
    if (errors_by_check[check] <= 10) $display("ERROR %s at %0.3f ns: %s", check, $realtime, message);
    if (errors >= 5000) finish_run();
  endfunction

  // A run in Verilator stops at the first $error, so a check that raises one does so after the
  // run's figures have been printed.
  function automatic void raise(string check, string message);
    count_error(check, 1);
    $error("%s: %s", check, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (ntc_latency_pkg::errors > 0) count_error("receive to residual", ntc_latency_pkg::errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (errors_by_check[check]) $display("errors of check %s: %0d", check, errors_by_check[check]);
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic logic [63:0] random64();
    rng_state = rng_state + 64'h9e3779b97f4a7c15;
    return mix64(rng_state);
  endfunction

  function automatic real random_real(real low, real high);
    logic [63:0] r;
    r = random64();
    return low + (high - low) * (real'(r[52:0]) / 9007199254740992.0);
  endfunction

  // clocks, each on absolute edge times so that no rounding accumulates
  real core_phase, cvt_phase, fh_phase, scan_phase;

  initial begin : core_clock
    real next;
    wait (clocks_on);
    next = core_phase;
    forever begin
      #(next - $realtime);
      core_clk = ~core_clk;
      if (core_clk) core_cycle++;
      next = next + core_period / 2.0;
    end
  end

  initial begin : cvt_clock
    real next;
    wait (clocks_on);
    next = cvt_phase;
    forever begin
      #(next - $realtime);
      cvt_clk = ~cvt_clk;
      if (cvt_clk) cvt_cycle++;
      next = next + cvt_period / 2.0;
    end
  end

  initial begin : fh_clock
    real next;
    wait (clocks_on);
    next = fh_phase;
    forever begin
      #(next - $realtime);
      fh_clk = ~fh_clk;
      if (fh_clk) fh_cycle++;
      next = next + fh_period / 2.0;
    end
  end

  initial begin : scan_clock
    real next;
    wait (clocks_on);
    next = scan_phase;
    forever begin
      #(next - $realtime);
      scan_clk = ~scan_clk;
      next = next + scan_period / 2.0;
    end
  end

  // domain reset models: in reset from the third rising edge after the port falls to the
  // third after it rises, plus one cycle of hold for the handshake that must follow
  logic core_sync1 = 1'b1, core_sync2 = 1'b1, core_in_reset = 1'b0;
  logic cvt_sync1 = 1'b1, cvt_sync2 = 1'b1, cvt_in_reset = 1'b0, cvt_in_reset_hold = 1'b0;
  logic fh_sync1 = 1'b1, fh_sync2 = 1'b1, fh_in_reset = 1'b0, fh_in_reset_hold = 1'b0;
  logic [4:0] core_reset_at_cvt = '0;
  logic [4:0] core_reset_at_fh = '0;
  bit cvt_reset_seen = 1'b0;
  bit fh_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
    core_in_reset <= !core_sync2;
  end

  always @(posedge cvt_clk) begin
    cvt_sync1 <= cvt_rst_n;
    cvt_sync2 <= cvt_sync1;
    cvt_in_reset <= !cvt_sync2;
    cvt_in_reset_hold <= cvt_in_reset;
    core_reset_at_cvt <= {core_reset_at_cvt[3:0], core_in_reset};
  end

  always @(posedge fh_clk) begin
    fh_sync1 <= fh_rst_n;
    fh_sync2 <= fh_sync1;
    fh_in_reset <= !fh_sync2;
    fh_in_reset_hold <= fh_in_reset;
    core_reset_at_fh <= {core_reset_at_fh[3:0], core_in_reset};
  end

  // reset and X checks on the outputs
  // the core reset reaches res_valid and fh_ready through a synchronized handshake, so those
  // checks start five edges of the output clock after the core domain is in reset
  real fh_ready_low_time = -1.0;

  always @(negedge cvt_clk) begin
    if (cvt_in_reset) cvt_reset_seen = 1'b1;
    if ((cvt_in_reset || cvt_in_reset_hold) && res_valid !== 1'b0)
      fail("res_valid in reset", "res_valid not low while the cvt domain is in reset");
    if (core_reset_at_cvt[4] && res_valid !== 1'b0)
      fail("res_valid in reset", "res_valid not low while the core domain is in reset");
    if (cvt_reset_seen && $isunknown(res_valid))
      fail("unknown output", "res_valid unknown after reset");
  end

  always @(negedge fh_clk) begin
    if (fh_in_reset) fh_reset_seen = 1'b1;
    if ((fh_in_reset || fh_in_reset_hold) && fh_ready !== 1'b0)
      fail("fh_ready in reset", "fh_ready not low from the third fh_clk edge after fh_rst_n fell");
    if (core_reset_at_fh[4] && fh_ready !== 1'b0)
      fail("fh_ready in reset", "fh_ready not low while the core domain is in reset");
    if (fh_reset_seen && $isunknown(fh_ready))
      fail("unknown output", "fh_ready unknown after reset");
    if (fh_ready === 1'b0) fh_ready_low_time = $realtime;
  end

  // offered receive words, by index
  logic [127:0] offer_data [WORDS_MAX];
  bit offer_slot [WORDS_MAX];
  longint offer_cycle [WORDS_MAX];
  real offer_time [WORDS_MAX];
  int offered = 0;

  // received residual words, by index
  logic [127:0] got_data [WORDS_MAX];
  logic [3:0] got_update [WORDS_MAX];
  logic [3:0] got_rise [WORDS_MAX];
  real got_time [WORDS_MAX];
  longint got_core_cycle [WORDS_MAX];
  int received = 0;
  real last_residual_time = 0.0;

  // branches whose adaptation has been switched on by an ENABLE command on the stream
  logic [3:0] adapt_seen = 4'b0;
  logic [3:0] adapt_now = 4'b0;
  logic [3:0] adapt_rise = 4'b0;
  int parse_left = 0;
  bit parse_config = 1'b0;

  task automatic note_beat(logic [63:0] beat);
    if (parse_left == 0) begin
      if (header_valid(beat)) begin
        parse_left = int'(beat[39:32]);
        parse_config = beat[47:44] == TYPE_CONFIG;
      end
    end else begin
      parse_left--;
      if (parse_config && beat[63:56] == OP_ENABLE) begin
        adapt_seen = adapt_seen | beat[7:4];
        adapt_rise = adapt_rise | (beat[7:4] & ~adapt_now);
        adapt_now = beat[7:4];
      end
    end
  endtask

  // residual monitor
  always @(negedge cvt_clk) begin
    if (cvt_reset_seen && res_valid === 1'b1) begin
      if ($isunknown({res_data, res_slot, res_update}))
        fail("unknown output", "res_data, res_slot or res_update unknown while res_valid is high");
      if ((res_update & ~adapt_seen) != 4'b0)
        fail("adaptation flag", $sformatf("res_update %b on a branch without adaptation (ADAPT_EN seen %b), residual word %0d",
                       res_update, adapt_seen, received));
      if (received < WORDS_MAX) begin
        got_data[received] = res_data;
        got_update[received] = res_update;
        got_rise[received] = res_update & adapt_rise;
        got_time[received] = $realtime - cvt_period / 2.0;
        got_core_cycle[received] = core_cycle;
      end
      if (overflow_phase) overflow_residual(res_data, res_slot);
      else if (generated) track_residual(res_data, res_slot, cvt_cycle, $realtime);
      else case_residual(res_data, res_slot, res_update, cvt_cycle);
      adapt_rise = adapt_rise & ~res_update;
      received++;
      last_residual_time = $realtime;
    end
  end

  // vector cases
  logic [135:0] rx_mem [WORDS_MAX];
  logic [71:0] fh_mem [BEATS_MAX];
  logic [143:0] res_mem [WORDS_MAX];
  logic [191:0] len_mem [1];
  logic [95:0] power_mem [POWER_LINES];
  logic [159:0] flag_mem [FLAG_LINES];
  logic [95:0] reset_mem [RESET_LINES];
  int rx_lines = 0;
  int fh_lines = 0;
  int res_lines = 0;
  int fh_required = 0;
  int flag_lines = 0;
  int power_lines = 0;
  int reset_lines = 0;
  bit latency_check = 1'b1;
  int data_mismatches = 0;
  int slot_mismatches = 0;
  int update_mismatches = 0;
  int fh_taken = 0;
  bit rx_done = 1'b0;
  string path_list [3] = '{"rx.hex", "fh.hex", "res.hex"};

  function automatic string case_file(string name);
    return $sformatf("%s/%s/%s", case_root, case_name, name);
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string branch_diff(logic [127:0] expected, logic [127:0] got);
    string text;
    text = "";
    for (int b = 0; b < 4; b++) begin
      if (branch_word(expected, b) != branch_word(got, b))
        text = {text, $sformatf(" branch %0d expected I %0d Q %0d got I %0d Q %0d", b,
                                upper(branch_word(expected, b)), lower(branch_word(expected, b)),
                                upper(branch_word(got, b)), lower(branch_word(got, b)))};
    end
    return text;
  endfunction

  task automatic case_residual(logic [127:0] data, logic slot, logic [3:0] update, longint cycle);
    logic [143:0] expected;
    logic [127:0] mask;
    int i;
    i = received;
    if (i >= res_lines) begin
      fail("residual count", $sformatf("residual word %0d beyond the %0d expected", i, res_lines));
      return;
    end
    if (i >= offered && res_lines == rx_lines)
      fail("residual count", $sformatf("residual word %0d appeared before its receive word was offered", i));
    expected = res_mem[i];
    mask = '0;
    for (int b = 0; b < 4; b++)
      if (expected[140 + b]) mask[32 * b +: 32] = '1;
    if ((data & mask) !== (expected[127:0] & mask)) begin
      data_mismatches++;
      fail("res_data", $sformatf("word %0d res_data mismatch:%s", i, branch_diff(expected[127:0] & mask, data & mask)));
    end
    if (slot !== expected[128]) begin
      slot_mismatches++;
      fail("res_slot", $sformatf("word %0d res_slot expected %b got %b", i, expected[128], slot));
    end
    if ((update & expected[139:136]) !== (expected[135:132] & expected[139:136])) begin
      update_mismatches++;
      fail("res_update", $sformatf("word %0d res_update expected %b got %b (compared %b)", i, expected[135:132],
                                   update, expected[139:136]));
    end
    if (latency_check && res_lines == rx_lines && i < offered && cycle - offer_cycle[i] > LATENCY_MAX)
      fail("latency", $sformatf("word %0d latency %0d cvt_clk cycles, limit %0d", i, cycle - offer_cycle[i],
                     LATENCY_MAX));
  endtask

  task automatic load_case(output bit ok);
    string path;
    ok = 1'b0;
    path = case_file("len.hex");
    if (!file_exists(path)) begin
      fail("case files", $sformatf("missing %s", path));
      return;
    end
    $readmemh(path, len_mem);
    rx_lines = int'(len_mem[0][191:160]);
    fh_lines = int'(len_mem[0][159:128]);
    res_lines = int'(len_mem[0][127:96]);
    fh_required = int'(len_mem[0][95:64]);
    flag_lines = int'(len_mem[0][63:32]);
    reset_lines = int'(len_mem[0][31:0]);
    if (rx_lines > WORDS_MAX || fh_lines > BEATS_MAX || res_lines > WORDS_MAX || rx_lines == 0
        || fh_required > fh_lines || flag_lines > FLAG_LINES || reset_lines > RESET_LINES) begin
      fail("case files", $sformatf("case %s: bad counts in len.hex %0d %0d %0d %0d %0d %0d", case_name, rx_lines,
                                   fh_lines, res_lines, fh_required, flag_lines, reset_lines));
      return;
    end
    foreach (path_list[j]) begin
      path = case_file(path_list[j]);
      if (!file_exists(path)) begin
        fail("case files", $sformatf("missing %s", path));
        return;
      end
    end
    $readmemh(case_file("rx.hex"), rx_mem, 0, rx_lines - 1);
    if (fh_lines > 0) $readmemh(case_file("fh.hex"), fh_mem, 0, fh_lines - 1);
    $readmemh(case_file("res.hex"), res_mem, 0, res_lines - 1);
    if (flag_lines > 0) begin
      path = case_file("flags.hex");
      if (!file_exists(path)) begin
        fail("case files", $sformatf("missing %s for %0d flag windows", path, flag_lines));
        return;
      end
      $readmemh(path, flag_mem, 0, flag_lines - 1);
    end
    if (reset_lines > 0) begin
      path = case_file("resets.hex");
      if (!file_exists(path)) begin
        fail("case files", $sformatf("missing %s for %0d cvt resets", path, reset_lines));
        return;
      end
      $readmemh(path, reset_mem, 0, reset_lines - 1);
      // each reset comes ahead of a later word than the one before, never ahead of the first
      // word, with idle cycles on both sides
      for (int r = 0; r < reset_lines; r++)
        if ($isunknown(reset_mem[r]) || reset_mem[r][95:64] == 0 || reset_mem[r][95:64] >= 32'(rx_lines)
            || (r > 0 && reset_mem[r][95:64] <= reset_mem[r - 1][95:64]) || reset_mem[r][63:32] == 0
            || reset_mem[r][31:0] == 0) begin
          fail("case files", $sformatf("cvt reset %0d in resets.hex malformed: %h", r, reset_mem[r]));
          return;
        end
    end
    path = case_file("power.hex");
    if (file_exists(path)) begin
      foreach (power_mem[i]) power_mem[i] = '0;
      $readmemh(path, power_mem);
      while (power_lines < POWER_LINES && power_mem[power_lines][63:32] != 0) power_lines++;
    end
    $display("case %s: %0d receive words, %0d fronthaul beats (%0d to be taken), %0d residual words, %0d flag windows, %0d power windows, %0d cvt resets",
             case_name, rx_lines, fh_lines, fh_required, res_lines, flag_lines, power_lines, reset_lines);
    ok = 1'b1;
  endtask

  // a cvt reset of the case: idle cycles, cvt_rst_n low for its minimum time, idle cycles
  task automatic case_reset(int idle_ahead, int idle_behind);
    for (int c = 0; c < idle_ahead + CVT_RESET_CYCLES + idle_behind; c++) begin
      @(negedge cvt_clk);
      rx_valid = 1'b0;
      rx_slot = 1'b0;
      cvt_rst_n = c < idle_ahead || c >= idle_ahead + CVT_RESET_CYCLES;
    end
    adapt_rise = adapt_now;
  endtask

  task automatic drive_rx_case();
    int r;
    r = 0;
    for (int k = 0; k < rx_lines; k++) begin
      if (r < reset_lines && int'(reset_mem[r][95:64]) == k) begin
        phase = $sformatf("cvt reset %0d of the case", r);
        case_reset(int'(reset_mem[r][63:32]), int'(reset_mem[r][31:0]));
        phase = "driving the case";
        r++;
      end
      for (int idle = 0; idle < int'(rx_mem[k][135:129]); idle++) begin
        @(negedge cvt_clk);
        rx_valid = 1'b0;
      end
      @(negedge cvt_clk);
      rx_valid = 1'b1;
      rx_slot = rx_mem[k][128];
      rx_data = rx_mem[k][127:0];
      offer_data[k] = rx_mem[k][127:0];
      offer_slot[k] = rx_mem[k][128];
      offer_cycle[k] = cvt_cycle + 1;
      offer_time[k] = $realtime + cvt_period / 2.0;
      offered = k + 1;
    end
    @(negedge cvt_clk);
    rx_valid = 1'b0;
    rx_slot = 1'b0;
    rx_done = 1'b1;
  endtask

  task automatic drive_fh_case();
    for (int j = 0; j < fh_lines; j++) begin
      for (int idle = 0; idle < int'(fh_mem[j][71:64]); idle++) begin
        @(negedge fh_clk);
        fh_valid = 1'b0;
      end
      @(negedge fh_clk);
      fh_valid = 1'b1;
      fh_data = fh_mem[j][63:0];
      while (fh_ready !== 1'b1) @(negedge fh_clk);
      note_beat(fh_mem[j][63:0]);
      fh_taken = j + 1;
    end
    @(negedge fh_clk);
    fh_valid = 1'b0;
  endtask

  // longest stretch of back-to-back receive words in the case
  task automatic longest_burst(output int first, output int last);
    int start;
    first = 0;
    last = 0;
    start = 0;
    for (int k = 1; k < rx_lines; k++) begin
      if (rx_mem[k][135:129] != 0) start = k;
      if (k - start > last - first) begin
        first = start;
        last = k;
      end
    end
  endtask

  // least-squares slope of arrival against word index
  function automatic real arrival_slope(int first, int last, bit in_core_cycles);
    real count, mean_x, mean_y, sxx, sxy, y;
    count = real'(last - first + 1);
    mean_x = 0.0;
    mean_y = 0.0;
    for (int k = first; k <= last; k++) begin
      y = in_core_cycles ? real'(got_core_cycle[k]) : got_time[k];
      mean_x += real'(k);
      mean_y += y;
    end
    mean_x /= count;
    mean_y /= count;
    sxx = 0.0;
    sxy = 0.0;
    for (int k = first; k <= last; k++) begin
      y = in_core_cycles ? real'(got_core_cycle[k]) : got_time[k];
      sxx += (real'(k) - mean_x) * (real'(k) - mean_x);
      sxy += (real'(k) - mean_x) * (y - mean_y);
    end
    return sxy / sxx;
  endfunction

  task automatic check_power();
    for (int w = 0; w < power_lines; w++) begin
      int start, length;
      longint bound;
      real sum, mean;
      start = int'(power_mem[w][95:64]);
      length = int'(power_mem[w][63:32]);
      bound = longint'(power_mem[w][31:0]);
      if (start + length > received) begin
        fail("residual power", $sformatf("power window %0d (words %0d to %0d) not received", w, start, start + length - 1));
        continue;
      end
      sum = 0.0;
      for (int k = start; k < start + length; k++)
        for (int b = 0; b < 4; b++) begin
          sum += real'(upper(branch_word(got_data[k], b)) ** 2);
          sum += real'(lower(branch_word(got_data[k], b)) ** 2);
        end
      mean = sum / real'(8 * length);
      $display("power window %0d: words %0d to %0d, mean %0.1f LSB^2 per component, bound %0d",
               w, start, start + length - 1, mean, bound);
      if (mean > real'(bound))
        fail("residual power", $sformatf("power window %0d: mean %0.1f above the bound %0d", w, mean, bound));
    end
  endtask

  // res_update flags of one branch where the timing corners of the case disagree
  task automatic check_flag_windows();
    for (int w = 0; w < flag_lines; w++) begin
      int b, first, last, low, high, flags;
      b = int'(flag_mem[w][159:128]);
      first = int'(flag_mem[w][127:96]);
      last = int'(flag_mem[w][95:64]);
      low = int'(flag_mem[w][63:32]);
      high = int'(flag_mem[w][31:0]);
      if (b > 3 || first > last || low > high) begin
        fail("case files", $sformatf("flag window %0d malformed", w));
        continue;
      end
      if (last >= received) begin
        fail("update count", $sformatf("flag window %0d (words %0d to %0d) not received", w, first, last));
        continue;
      end
      flags = 0;
      for (int k = first; k <= last; k++) flags += int'(got_update[k][b]);
      if (flags < low || flags > high)
        fail("update count", $sformatf("branch %0d: %0d res_update flags in words %0d to %0d, expected %0d to %0d",
                                       b, flags, first, last, low, high));
    end
  endtask

  task automatic workload_figures();
    int first, last, interval, first_update, gap, resolution;
    string late;
    real slope;
    // the latency steps once when cancellation starts, so the stretch begins after the origin
    longest_burst(first, last);
    for (int k = 0; k < rx_lines; k++)
      if (rx_mem[k][128]) begin
        if (k > first) first = k;
        break;
      end
    first = first + 64;
    if (last - first < 256 || last >= received) begin
      fail("figure", $sformatf("no steady stretch for residual_msps (words %0d to %0d)", first, last));
    end else begin
      slope = arrival_slope(first, last, 1'b0);
      $display("steady stretch: residual words %0d to %0d, %0.4f ns per word", first, last, slope);
      $display("FIGURE residual_msps %0.2f", 4000.0 / slope);
    end

    // The flag after an ADAPT_EN rise marks the first sample after the write took effect and
    // follows no update, so the gap to the next flag is the first update, held to the same
    // limit as every interval after it.
    interval = -1;
    first_update = -1;
    late = "";
    resolution = int'(cvt_period / core_period) + 1;
    for (int b = 0; b < 4; b++) begin
      int previous;
      int flags;
      bit counting;
      if (!adapt_seen[b]) continue;
      previous = -1;
      counting = 1'b0;
      flags = 0;
      for (int k = 0; k < received && k < WORDS_MAX; k++) begin
        if (!got_update[k][b]) continue;
        flags++;
        if (got_rise[k][b]) begin
          previous = k;
          counting = 1'b0;
          continue;
        end
        if (previous < 0) continue;
        gap = int'(got_core_cycle[k] - got_core_cycle[previous]);
        if (!counting) begin
          $display("branch %0d: first update %0d core_clk cycles, flags of words %0d and %0d", b, gap, previous, k);
          if (gap > first_update) first_update = gap;
          if (gap > UPDATE_LIMIT + resolution)
            late = {late, late == "" ? "" : ",", $sformatf(" branch %0d %0d cycles (flags of words %0d and %0d)", b, gap,
                                                          previous, k)};
          counting = 1'b1;
        end else begin
          if (gap > interval) interval = gap;
          if (gap > UPDATE_LIMIT + resolution)
            fail("update interval", $sformatf("branch %0d: %0d core_clk cycles between the update flags of words %0d and %0d, limit %0d",
                           b, gap, previous, k, UPDATE_LIMIT));
        end
        previous = k;
      end
      $display("branch %0d: %0d update flags", b, flags);
    end
    if (first_update < 0) fail("figure", "no first update measured: no branch flagged after its ADAPT_EN rise");
    else $display("FIGURE rls_first_update_cycles %0d", first_update);
    if (interval < 0) fail("figure", "no update interval measured: no branch carried two flags after its first update");
    else $display("FIGURE rls_update_interval_cycles %0d", interval);
    if (late != "")
      raise("first update", $sformatf("above the limit of %0d core_clk cycles plus %0d of resolution:%s", UPDATE_LIMIT,
                                      resolution, late));
  endtask

  task automatic saturate_figures();
    int first, last;
    real slope;
    longest_burst(first, last);
    first = first + 16;
    if (last - first < 256 || last >= received) begin
      fail("figure", $sformatf("no saturated stretch for lane_samples_per_cycle (words %0d to %0d)", first, last));
      return;
    end
    slope = arrival_slope(first, last, 1'b1);
    $display("saturated stretch: residual words %0d to %0d, %0.4f core_clk cycles per word", first, last, slope);
    $display("FIGURE lane_samples_per_cycle %0.3f", 4.0 / slope);
  endtask

  // receive FIFO read to residual FIFO write, from the checker bound into the design
  task automatic receive_to_residual_figure();
    string lost;
    if (ntc_latency_pkg::receive_fifos != 4 || ntc_latency_pkg::residual_fifos != 4) begin
      fail("receive to residual", $sformatf("checker bound to %0d receive and %0d residual FIFOs, 4 of each expected",
                                            ntc_latency_pkg::receive_fifos, ntc_latency_pkg::residual_fifos));
      return;
    end
    if (ntc_latency_pkg::samples == 0) begin
      fail("receive to residual", "no residual FIFO write seen");
      return;
    end
    $display("receive to residual: %0d samples, at most %0d core_clk cycles, limit %0d", ntc_latency_pkg::samples,
             ntc_latency_pkg::largest, ntc_latency_pkg::RECEIVE_TO_RESIDUAL_MAX);
    $display("FIGURE receive_to_residual_cycles %0d", ntc_latency_pkg::largest);
    lost = "";
    for (int b = 0; b < 4; b++)
      if (ntc_latency_pkg::outstanding(b) > 0)
        lost = {lost, lost == "" ? "" : ",", $sformatf(" branch %0d %0d", b, ntc_latency_pkg::outstanding(b))};
    if (lost != "") raise("receive to residual", {"samples read from a receive FIFO and never written to a residual FIFO:", lost});
  endtask

  // receive overflow after a reset: with every branch off each accepted word comes back as it
  // went in, so a residual must equal a later offered word in all four branches
  localparam real OVERFLOW_CVT_PERIOD = 1.4;
  localparam int OVERFLOW_WORDS = 600;
  localparam int OVERFLOW_FULL_MIN = 56;

  bit overflow_phase = 1'b0;
  int overflow_first = 0;
  int overflow_next = 0;
  int overflow_matched = 0;
  int overflow_match [WORDS_MAX];
  real overflow_time [WORDS_MAX];

  task automatic overflow_residual(logic [127:0] data, logic slot);
    int j;
    j = overflow_next;
    while (j < offered && !(offer_data[j] == data && offer_slot[j] == slot)) j++;
    if (j >= offered) begin
      fail("overflow residual", $sformatf("residual word %0d of the overflow matches no offered word after word %0d",
                                          overflow_matched, overflow_next - 1));
      return;
    end
    overflow_match[overflow_matched] = j;
    overflow_time[overflow_matched] = $realtime - cvt_period / 2.0;
    overflow_matched++;
    overflow_next = j + 1;
  endtask

  task automatic run_overflow();
    int dropped, accepted, emitted, least;
    phase = "reset before the overflow";
    fork
      begin core_rst_n = 1'b0; #(CORE_RESET_CYCLES * core_period); core_rst_n = 1'b1; end
      begin cvt_rst_n = 1'b0; #(CVT_RESET_CYCLES * cvt_period); cvt_rst_n = 1'b1; end
      begin fh_rst_n = 1'b0; #(FH_RESET_CYCLES * fh_period); fh_rst_n = 1'b1; end
    join
    overflow_phase = 1'b1;
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);

    phase = "overflowing the receive FIFOs";
    overflow_first = offered;
    overflow_next = offered;
    cvt_period = OVERFLOW_CVT_PERIOD;
    repeat (4) @(negedge cvt_clk);
    for (int k = 0; k < OVERFLOW_WORDS && offered < WORDS_MAX; k++) begin
      @(negedge cvt_clk);
      rx_valid = 1'b1;
      rx_slot = 1'b0;
      rx_data = {random64(), random64()};
      offer_data[offered] = rx_data;
      offer_slot[offered] = 1'b0;
      offer_time[offered] = $realtime + cvt_period / 2.0;
      offered++;
    end
    @(negedge cvt_clk);
    rx_valid = 1'b0;
    phase = "draining the overflow";
    last_residual_time = $realtime;
    while ($realtime - last_residual_time < 2000.0) @(negedge cvt_clk);

    // a word may be dropped only while the receive FIFOs can be full, so the accepted words
    // that have not come out yet must nearly fill them
    dropped = 0;
    emitted = 0;
    least = OVERFLOW_WORDS;
    for (int m = 0; m < overflow_matched; m++) begin
      int low;
      low = m == 0 ? overflow_first : overflow_match[m - 1] + 1;
      for (int j = low; j < overflow_match[m]; j++) begin
        dropped++;
        accepted = m;
        while (emitted < overflow_matched && overflow_time[emitted] < offer_time[j]) emitted++;
        if (accepted - emitted < least) least = accepted - emitted;
        if (accepted - emitted < OVERFLOW_FULL_MIN)
          fail("overflow drop", $sformatf("word %0d dropped with %0d accepted words outstanding, at least %0d expected",
                                          j, accepted - emitted, OVERFLOW_FULL_MIN));
      end
    end
    $display("overflow: %0d words offered at %0.3f ns, %0d accepted, %0d dropped before the last accepted, at least %0d outstanding at a drop",
             offered - overflow_first, OVERFLOW_CVT_PERIOD, overflow_matched, dropped, least);
    if (dropped == 0) fail("overflow drop", "the receive FIFOs never overflowed");
    if (overflow_matched < 2 * 64) fail("overflow residual", $sformatf("only %0d words accepted", overflow_matched));
  endtask

  task automatic run_case();
    bit ok;
    real rx_span, fh_span;
    load_case(ok);
    if (!ok) return;

    // watchdog limit from the length of the streams
    rx_span = 0.0;
    fh_span = 0.0;
    for (int k = 0; k < rx_lines; k++) rx_span += real'(int'(rx_mem[k][135:129]) + 1) * cvt_period;
    for (int r = 0; r < reset_lines; r++)
      rx_span += real'(int'(reset_mem[r][63:32]) + CVT_RESET_CYCLES + int'(reset_mem[r][31:0])) * cvt_period;
    for (int j = 0; j < fh_lines; j++) fh_span += real'(int'(fh_mem[j][71:64]) + 1) * fh_period;
    if (!limit_given)
      limit_us = ($realtime + SETTLE_CORE_CYCLES * core_period + 1.5 * (rx_span > fh_span ? rx_span : fh_span)
                  + 20000.0) / 1000.0;
    latency_check = test_name != "saturate";
    if (test_name == "workload") $display("FIGURE lags %0d", LAGS);
    phase = "settling after reset";
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    ntc_latency_pkg::start(core_period);

    phase = "driving the case";
    fork
      drive_rx_case();
      drive_fh_case();
    join_none
    while (!rx_done) @(negedge cvt_clk);

    phase = "draining residuals";
    while (received < res_lines && $realtime - last_residual_time < 4000.0) @(negedge cvt_clk);
    repeat (100) @(negedge cvt_clk);

    // the last sample packets can trail the receive words
    begin
      real waited;
      waited = 0.0;
      while (fh_taken < fh_required && waited < 4000.0) begin
        @(negedge fh_clk);
        waited += fh_period;
      end
    end
    $display("received %0d of %0d residual words, %0d of %0d fronthaul beats taken", received, res_lines,
             fh_taken, fh_lines);
    if (received < res_lines)
      fail("residual count", $sformatf("missing residual words: %0d of %0d received", received, res_lines));
    if (fh_taken < fh_required)
      fail("stream consumed", $sformatf("%0d of %0d fronthaul beats taken, the case expects %0d", fh_taken, fh_lines,
                                        fh_required));
    $display("mismatches: res_data %0d, res_slot %0d, res_update %0d", data_mismatches, slot_mismatches,
             update_mismatches);
    check_flag_windows();

    if (test_name == "workload" || test_name == "reload") begin
      if (power_lines == 0) fail("case files", $sformatf("case %s has no power windows", case_name));
    end
    check_power();
    if (test_name == "saturate") begin
      saturate_figures();
      run_overflow();
    end
    if (receive_check || ntc_latency_pkg::receive_fifos + ntc_latency_pkg::residual_fifos > 0)
      receive_to_residual_figure();
    if (test_name == "workload") workload_figures();
  endtask

  // generated traffic for the reset runs
  // coefficients use term 0 alone and FRAC_DELAY is 0, so the estimate is the reference sample
  // x[n - COARSE - INT_DELAY - 1] times one complex coefficient and the bench computes it exactly
  localparam int SLOT_WORDS = 80;
  localparam int PACKET_BEATS = 16;
  localparam int LEAD = 400;
  localparam int VERSIONS_MAX = 1024;

  logic [63:0] reference_seed;
  real deadline_ns;

  // configuration the bench has sent
  int cfg_coarse = 6;
  int cfg_delay [4] = '{3, 9, 17, 30};
  logic [3:0] cfg_enable = 4'b1111;
  int cfg_coef_i [4] = '{8192, 4096, -6000, 0};
  int cfg_coef_q [4] = '{0, -2048, 3000, 8192};

  // every configuration the design may hold, in order; a version is sure when no reset can
  // have dropped its packet, and only sure versions are forced by their deadline
  int ver_coarse [VERSIONS_MAX];
  int ver_delay [VERSIONS_MAX][4];
  logic [3:0] ver_enable [VERSIONS_MAX];
  int ver_coef_i [VERSIONS_MAX][4];
  int ver_coef_q [VERSIONS_MAX][4];
  real ver_taken [VERSIONS_MAX];
  bit ver_sure [VERSIONS_MAX];
  bit ver_moves [VERSIONS_MAX];
  int ver_blanked [VERSIONS_MAX];
  int versions = 0;

  function automatic int add_version(bit reset_values, bit sure);
    int v;
    v = versions;
    if (v >= VERSIONS_MAX) begin
      fail("bench limit", "configuration version table full");
      return v - 1;
    end
    ver_coarse[v] = reset_values ? 0 : cfg_coarse;
    ver_enable[v] = reset_values ? 4'b0 : cfg_enable;
    for (int b = 0; b < 4; b++) begin
      ver_delay[v][b] = reset_values ? 0 : cfg_delay[b];
      ver_coef_i[v][b] = reset_values ? 0 : cfg_coef_i[b];
      ver_coef_q[v][b] = reset_values ? 0 : cfg_coef_q[b];
    end
    ver_taken[v] = reset_values ? $realtime : 1.0e30;
    ver_sure[v] = sure;
    ver_moves[v] = v > 0 && !reset_values && (ver_coarse[v] != ver_coarse[v - 1] || ver_enable[v] != ver_enable[v - 1]
                   || ver_delay[v] != ver_delay[v - 1]);
    ver_blanked[v] = 0;
    versions++;
    return v;
  endfunction

  // A version that moves the alignment window can blank the reads of its commit cycle and the
  // two after it (the specification, section Alignment buffer). With FRAC_DELAY 0 and one term,
  // a blanked read of branch b is the reference of that branch's next residual, which is then
  // the received sample itself. That residual is accepted near such a commit, three at most.
  function automatic int blanking_version(real offered_at);
    for (int v = versions - 1; v > 0; v--)
      if (ver_moves[v] && ver_blanked[v] < 3 && ver_taken[v] <= offered_at + deadline_ns
          && ver_taken[v] + 2.0 * deadline_ns >= offered_at)
        return v;
    return -1;
  endfunction

  // fronthaul queue; a tag names the version whose last beat this is
  logic [63:0] fh_queue [$];
  int fh_tag [$];
  bit fh_hold = 1'b1;
  bit pacing = 1'b0;
  int next_packet = 0;

  task automatic queue_beat(logic [63:0] beat, int tag);
    fh_queue.push_back(beat);
    fh_tag.push_back(tag);
  endtask

  task automatic queue_main_config();
    int v;
    v = add_version(1'b0, 1'b1);
    queue_beat(header(TYPE_CONFIG, 7, 0), -1);
    queue_beat(cmd_coarse(cfg_coarse), -1);
    for (int b = 0; b < 4; b++) queue_beat(cmd_delay(b, cfg_delay[b], 0), -1);
    queue_beat(cmd_enable(cfg_enable, 4'b0), -1);
    queue_beat(cmd_state(0, 0), v);
  endtask

  task automatic queue_coef(int b);
    int v;
    v = add_version(1'b0, 1'b1);
    queue_beat(header(TYPE_CONFIG, 1, 0), -1);
    queue_beat(cmd_coef(b, 0, 0, cfg_coef_i[b], cfg_coef_q[b]), v);
  endtask

  task automatic queue_full_config();
    queue_main_config();
    for (int b = 0; b < 4; b++) queue_coef(b);
  endtask

  function automatic logic [63:0] reference_beat(int t);
    return {reference_sample(reference_seed, t + 1), reference_sample(reference_seed, t)};
  endfunction

  task automatic queue_reference(int first_time, int beats);
    queue_beat(header(TYPE_SAMPLE, beats, first_time), -1);
    for (int p = 0; p < beats; p++) queue_beat(reference_beat(first_time + 2 * p), -1);
  endtask

  task automatic drive_fh_generated();
    forever begin
      @(negedge fh_clk);
      if (fh_hold || fh_queue.size() == 0) begin
        fh_valid = 1'b0;
        continue;
      end
      fh_valid = 1'b1;
      fh_data = fh_queue[0];
      if (fh_ready === 1'b1) begin
        if (fh_tag[0] >= 0) ver_taken[fh_tag[0]] = $realtime + fh_period / 2.0;
        note_beat(fh_queue[0]);
        fh_taken++;
        void'(fh_queue.pop_front());
        void'(fh_tag.pop_front());
      end
    end
  endtask

  // residual tracking for generated traffic
  int next_word = 0;
  int origin_word = -1;
  int expect_origin = -1;
  bit resync = 1'b0;
  bit old_closed = 1'b0;
  int resync_from = 0;
  bit history_stale = 1'b0;
  bit epoch_core = 1'b0;
  int epoch_version = 0;
  int current_version [4] = '{0, 0, 0, 0};
  int checked_samples = 0;
  int blanked_samples = 0;
  int epochs = 0;

  // receive side
  bit rx_stop = 1'b0;
  bit go_pending = 1'b0;
  bit running = 1'b0;
  int bench_time = 0;
  int since_marker = 0;

  task automatic drive_rx_generated();
    logic [127:0] data;
    bit slot;
    forever begin
      @(negedge cvt_clk);
      if (rx_stop || offered >= WORDS_MAX) begin
        if (!rx_stop) fail("bench limit", "receive word log full");
        rx_stop = 1'b1;
        rx_valid = 1'b0;
        continue;
      end
      slot = 1'b0;
      if (go_pending) begin
        slot = 1'b1;
        go_pending = 1'b0;
        expect_origin = offered;
        bench_time = 0;
        since_marker = 0;
        running = 1'b1;
      end else if (running) begin
        bench_time++;
        since_marker++;
        if (since_marker == SLOT_WORDS) begin
          slot = 1'b1;
          since_marker = 0;
        end
      end
      data = {random64(), random64()};
      rx_valid = 1'b1;
      rx_slot = slot;
      rx_data = data;
      offer_data[offered] = data;
      offer_slot[offered] = slot;
      offer_cycle[offered] = cvt_cycle + 1;
      offer_time[offered] = $realtime + cvt_period / 2.0;
      offered++;
    end
  endtask

  task automatic pace_reference();
    forever begin
      @(negedge fh_clk);
      if (pacing && fh_queue.size() < 2 * PACKET_BEATS
          && (next_packet + 1) * 2 * PACKET_BEATS - 1 <= bench_time + LEAD) begin
        queue_reference(next_packet * 2 * PACKET_BEATS, PACKET_BEATS);
        next_packet++;
      end
    end
  endtask

  always @(negedge cvt_clk)
    if (resync && (cvt_in_reset || core_reset_at_cvt[4])) old_closed = 1'b1;

  // reference times never sent in this epoch, which read as zero
  int missing_first [$];
  int missing_last [$];

  function automatic bit sent_time(int t);
    if (t < 0) return 1'b0;
    foreach (missing_first[i])
      if (t >= missing_first[i] && t <= missing_last[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] expected_sample(int v, int b, int n, logic [31:0] received_sample);
    int t;
    logic [31:0] reference;
    if (!ver_enable[v][b]) return received_sample;
    t = n - ver_coarse[v] - ver_delay[v][b] - 1;
    reference = sent_time(t) ? reference_sample(reference_seed, t) : 32'h0;
    return cancel(received_sample, reference, ver_coef_i[v][b], ver_coef_q[v][b]);
  endfunction

  task automatic track_residual(logic [127:0] data, logic slot, longint cycle, real now);
    int k, n;
    if (resync) begin
      bit contiguous;
      contiguous = !old_closed && next_word < offered && offer_data[next_word] == data;
      if (!contiguous && origin_word >= 0 && !old_closed && next_word < offered)
        contiguous = offer_slot[next_word] == slot && sample_matches(next_word, data, now, 1'b0);
      if (!contiguous) begin
        k = -1;
        for (int j = resync_from; j < offered; j++)
          if (offer_data[j] == data && offer_slot[j] == slot) begin
            k = j;
            break;
          end
        if (k < 0) begin
          fail("generated residual", $sformatf("residual word after the reset matches no receive word offered since (words %0d to %0d)",
                         resync_from, offered - 1));
          return;
        end
        next_word = k;
        origin_word = -1;
        resync = 1'b0;
        epochs++;
        if (epoch_core)
          for (int b = 0; b < 4; b++) current_version[b] = epoch_version;
      end
    end

    k = next_word;
    next_word++;
    if (k >= offered) begin
      fail("generated residual", "residual word with no receive word outstanding");
      return;
    end
    if (slot !== offer_slot[k])
      fail("res_slot", $sformatf("word %0d res_slot expected %b got %b", k, offer_slot[k], slot));
    if (cycle - offer_cycle[k] > LATENCY_MAX)
      fail("latency", $sformatf("word %0d latency %0d cvt_clk cycles, limit %0d", k, cycle - offer_cycle[k], LATENCY_MAX));
    if (origin_word < 0 && (slot || k == expect_origin)) begin
      origin_word = k;
      if (k != expect_origin)
        fail("time origin", $sformatf("time origin at word %0d, expected the first slot marker after settling, word %0d",
                       k, expect_origin));
    end

    n = origin_word < 0 ? 0 : k - origin_word;
    if (n <= 0) begin
      if (data !== offer_data[k])
        fail("generated residual", $sformatf("word %0d before the time origin not passed uncancelled:%s", k,
                       branch_diff(offer_data[k], data)));
      return;
    end
    void'(sample_matches(k, data, now, 1'b1));
  endtask

  // compares one residual word against every configuration it may have met; with commit set,
  // moves each branch's current version forward and reports a mismatch
  function automatic bit sample_matches(int k, logic [127:0] data, real now, bit commit);
    int n, low;
    bit all_match;
    logic [31:0] received_sample, got, expected;
    n = k - origin_word;
    all_match = 1'b1;
    for (int b = 0; b < 4; b++) begin
      bit found;
      if (history_stale && n <= 3) continue;
      received_sample = branch_word(offer_data[k], b);
      got = branch_word(data, b);
      low = current_version[b];
      for (int v = versions - 1; v > low; v--)
        if (ver_sure[v] && ver_taken[v] + deadline_ns <= offer_time[k]) begin
          low = v;
          break;
        end
      found = 1'b0;
      for (int v = low; v < versions; v++) begin
        if (v > low && ver_taken[v] > now) continue;
        if (expected_sample(v, b, n, received_sample) == got) begin
          found = 1'b1;
          if (commit) current_version[b] = v;
          break;
        end
      end
      if (!found && commit) begin
        int blanking;
        blanking = blanking_version(offer_time[k]);
        if (blanking >= 0)
          for (int v = low; v < versions && !found; v++)
            if (ver_enable[v][b] && cancel(received_sample, 32'h0, ver_coef_i[v][b], ver_coef_q[v][b]) == got) begin
              found = 1'b1;
              ver_blanked[blanking]++;
              blanked_samples++;
            end
      end
      if (!found) begin
        all_match = 1'b0;
        if (commit) begin
          expected = expected_sample(low, b, n, received_sample);
          fail("generated residual", $sformatf("word %0d (sample time %0d) branch %0d expected I %0d Q %0d got I %0d Q %0d (configuration %0d to %0d)",
                         k, n, b, upper(expected), lower(expected), upper(got), lower(got), low, versions - 1));
        end
      end
      if (commit) checked_samples++;
    end
    return all_match;
  endfunction

  // start or restart the generated streams after a reset
  task automatic start_stream(bit new_epoch, longint release_cycle);
    queue_full_config();
    if (new_epoch) begin
      next_packet = 0;
      missing_first.delete();
      missing_last.delete();
    end
    else if (running) next_packet = bench_time > 48 ? (bench_time - 48) / (2 * PACKET_BEATS) : 0;
    parse_left = 0;
    pacing = 1'b1;
    fh_hold = 1'b0;
    if (!new_epoch) return;

    phase = "waiting for the configuration and reference after reset";
    while (core_cycle < release_cycle + SETTLE_CORE_CYCLES) @(posedge core_clk);
    while (fh_queue.size() != 0 || next_packet * 2 * PACKET_BEATS <= LEAD - 2 * PACKET_BEATS)
      @(negedge fh_clk);
    #(deadline_ns);
    go_pending = 1'b1;
    while (go_pending) @(negedge cvt_clk);
    phase = "traffic";
  endtask

  task automatic wait_words(int count);
    int target;
    target = bench_time + count;
    phase = "traffic";
    while (bench_time < target) @(negedge cvt_clk);
  endtask

  // one reset event with each named reset at its minimum length; delays count from the call
  task automatic reset_event(bit do_core, bit do_cvt, bit do_fh, real delay_core, real delay_cvt,
                             real delay_fh, int core_cycles = CORE_RESET_CYCLES);
    real start_time, release_time;
    bit new_epoch;
    longint release_cycle;
    new_epoch = do_core || do_cvt;
    start_time = $realtime;
    phase = "reset";

    fh_hold = 1'b1;
    pacing = 1'b0;
    fh_queue.delete();
    fh_tag.delete();
    for (int v = 0; v < versions; v++)
      if (ver_taken[v] + deadline_ns > start_time) ver_sure[v] = 1'b0;
    if (do_core) begin
      epoch_version = add_version(1'b1, 1'b1);
      adapt_seen = 4'b0;
      adapt_now = 4'b0;
    end
    if (new_epoch) adapt_rise = adapt_now;
    if (new_epoch) begin
      running = 1'b0;
      go_pending = 1'b0;
      expect_origin = -1;
      resync = 1'b1;
      old_closed = 1'b0;
      resync_from = offered;
      epoch_core = do_core;
      history_stale = do_cvt && !do_core;
    end

    fork
      if (do_core) begin
        #(delay_core);
        core_rst_n = 1'b0;
        #(core_cycles * core_period);
        core_rst_n = 1'b1;
      end
      if (do_cvt) begin
        #(delay_cvt);
        cvt_rst_n = 1'b0;
        #(CVT_RESET_CYCLES * cvt_period);
        cvt_rst_n = 1'b1;
      end
      if (do_fh) begin
        #(delay_fh);
        fh_rst_n = 1'b0;
        #(FH_RESET_CYCLES * fh_period);
        fh_rst_n = 1'b1;
      end
    join
    release_time = $realtime;
    release_cycle = core_cycle;

    if (do_core || do_fh) begin
      phase = "waiting for fh_ready to fall after reset";
      while (fh_ready_low_time <= release_time) @(negedge fh_clk);
    end else begin
      repeat (8) @(posedge cvt_clk);
      repeat (100) @(posedge core_clk);
    end
    start_stream(new_epoch, release_cycle);
  endtask

  // fh reset at minimum length with no resend, for the packet scenarios
  task automatic pulse_fh_reset(real delay);
    real release_time;
    for (int v = 0; v < versions; v++)
      if (ver_taken[v] + deadline_ns > $realtime) ver_sure[v] = 1'b0;
    fh_hold = 1'b1;
    #(delay);
    fh_rst_n = 1'b0;
    #(FH_RESET_CYCLES * fh_period);
    fh_rst_n = 1'b1;
    release_time = $realtime;
    phase = "waiting for fh_ready to fall after reset";
    while (fh_ready_low_time <= release_time) @(negedge fh_clk);
    parse_left = 0;
    fh_hold = 1'b0;
    phase = "traffic";
  endtask

  task automatic wait_fh_idle();
    phase = "waiting for the fronthaul queue";
    while (fh_queue.size() != 0) @(negedge fh_clk);
    repeat (40) @(negedge fh_clk);
  endtask

  // a changed coefficient for branch b, different from the current one
  function automatic void next_coefficient(int b, int step);
    int values_i [6] = '{8192, -8192, 4096, 12000, -3000, 0};
    int values_q [6] = '{0, 2048, -4096, 5000, -9000, -8192};
    int index;
    index = (step + b) % 6;
    if (values_i[index] == cfg_coef_i[b] && values_q[index] == cfg_coef_q[b]) index = (index + 1) % 6;
    cfg_coef_i[b] = values_i[index];
    cfg_coef_q[b] = values_q[index];
  endfunction

  task automatic settle_scenario();
    wait_fh_idle();
    #(deadline_ns);
    wait_words(40);
  endtask

  // fh reset in each beat of a short sample packet, then the packet again in full
  task automatic scenario_cut_sample(int taken);
    int first_time;
    pacing = 1'b0;
    wait_fh_idle();
    first_time = next_packet * 2 * PACKET_BEATS;
    queue_beat(header(TYPE_SAMPLE, 4, first_time), -1);
    for (int p = 0; p < taken - 1; p++) queue_beat(reference_beat(first_time + 2 * p), -1);
    while (fh_queue.size() != 0) @(negedge fh_clk);
    @(negedge fh_clk);
    pulse_fh_reset(random_real(0.0, fh_period));
    queue_reference(first_time, 4);
    queue_reference(first_time + 8, PACKET_BEATS - 4);
    next_packet++;
    pacing = 1'b1;
    settle_scenario();
  endtask

  // fh reset in each beat of a configuration packet, then the packet again in full
  task automatic scenario_cut_config(int taken, int step);
    logic [63:0] beats [4];
    int b, v;
    pacing = 1'b0;
    wait_fh_idle();
    b = step % 4;
    next_coefficient(b, step);
    beats[0] = header(TYPE_CONFIG, 3, 0);
    beats[1] = cmd_coef(b, 0, 0, cfg_coef_i[b], cfg_coef_q[b]);
    beats[2] = cmd_floor(0);
    beats[3] = cmd_lambda(LAMBDA_RESET);
    v = taken == 4 ? add_version(1'b0, 1'b0) : -1;
    for (int p = 0; p < taken; p++) queue_beat(beats[p], p == 3 ? v : -1);
    while (fh_queue.size() != 0) @(negedge fh_clk);
    @(negedge fh_clk);
    pulse_fh_reset(random_real(0.0, fh_period));
    v = add_version(1'b0, 1'b1);
    for (int p = 0; p < 4; p++) queue_beat(beats[p], p == 3 ? v : -1);
    pacing = 1'b1;
    settle_scenario();
  endtask

  // a sample packet cut short: it swallows the next header, so that packet is lost as well,
  // and both are sent again after it
  task automatic scenario_truncated_sample();
    int first_time;
    pacing = 1'b0;
    wait_fh_idle();
    first_time = next_packet * 2 * PACKET_BEATS;
    queue_beat(header(TYPE_SAMPLE, 4, first_time), -1);
    for (int p = 0; p < 2; p++) queue_beat(reference_beat(first_time + 2 * p), -1);
    queue_reference(first_time + 8, 4);
    queue_reference(first_time, 4);
    queue_reference(first_time + 8, 4);
    queue_reference(first_time + 16, PACKET_BEATS - 8);
    next_packet++;
    pacing = 1'b1;
    settle_scenario();
  endtask

  // a configuration packet cut short swallows the next one; only the third takes effect
  task automatic scenario_truncated_config(int step);
    int b, v;
    logic [63:0] lost [3];
    pacing = 1'b0;
    wait_fh_idle();
    b = step % 4;
    lost[0] = cmd_coef(b, 0, 0, 1111, -2222);
    lost[1] = header(TYPE_CONFIG, 1, 0);
    lost[2] = cmd_coef(b, 0, 0, -3333, 4444);
    queue_beat(header(TYPE_CONFIG, 3, 0), -1);
    queue_beat(lost[0], -1);
    queue_beat(lost[1], -1);
    queue_beat(lost[2], -1);
    next_coefficient(b, step);
    v = add_version(1'b0, 1'b1);
    queue_beat(header(TYPE_CONFIG, 1, 0), -1);
    queue_beat(cmd_coef(b, 0, 0, cfg_coef_i[b], cfg_coef_q[b]), v);
    pacing = 1'b1;
    settle_scenario();
  endtask

  // a beat that is no valid header, then a valid packet that must take effect
  task automatic scenario_garbage(int kind, int step);
    logic [63:0] garbage;
    int b, v, first_time;
    pacing = 1'b0;
    wait_fh_idle();
    first_time = next_packet * 2 * PACKET_BEATS;
    case (kind)
      0: garbage = header(TYPE_SAMPLE, 4, first_time) ^ (64'h1 << 48);
      1: garbage = {SYNC, 4'h3, 4'h0, 8'd1, 32'h0};
      2: garbage = header(TYPE_SAMPLE, 4, first_time) | (64'h1 << 40);
      3: garbage = header(TYPE_SAMPLE, 0, first_time);
      4: garbage = header(TYPE_SAMPLE, SAMPLE_LEN_MAX + 1, first_time);
      5: garbage = header(TYPE_CONFIG, CONFIG_LEN_MAX + 1, 0);
      6: garbage = header(TYPE_CONFIG, 1, 5);
      7: garbage = {SYNC, 4'h0, 4'h0, 8'd1, 32'h0};
      default: garbage = header(TYPE_SAMPLE, 4, bench_time + MAX_LEAD + 1000);
    endcase
    queue_beat(garbage, -1);
    if (kind == 8)
      for (int p = 0; p < 4; p++) queue_beat(reference_beat(bench_time + MAX_LEAD + 1000 + 2 * p), -1);

    if (kind % 2 == 0) begin
      queue_reference(first_time, PACKET_BEATS);
      next_packet++;
    end else begin
      b = step % 4;
      if (kind == 3 || kind == 7) cfg_enable[b] = !cfg_enable[b];
      else next_coefficient(b, step);
      v = add_version(1'b0, 1'b1);
      queue_beat(header(TYPE_CONFIG, 2, 0), -1);
      queue_beat(cmd_enable(cfg_enable, 4'b0), -1);
      queue_beat(cmd_coef(b, 0, 0, cfg_coef_i[b], cfg_coef_q[b]), v);
    end
    pacing = 1'b1;
    settle_scenario();
  endtask

  // malformed configuration packets that must be discarded whole
  task automatic scenario_malformed(int kind);
    logic [63:0] bad;
    pacing = 1'b0;
    wait_fh_idle();
    case (kind)
      0: bad = 64'h0900_0000_0000_0000;
      1: bad = cmd_coarse(COARSE_MAX + 1);
      2: bad = cmd_lambda(4);
      3: bad = cmd_lambda(13);
      4: bad = cmd_coef(kind % 4, 0, TERMS, 100, 100);
      5: bad = cmd_floor(0) | (64'h1 << 40);
      6: bad = cmd_coef(2, 1, 0, 100, 100);
      7: bad = cmd_lambda_branch(1, 4);
      8: bad = cmd_lambda_branch(2, 13);
      9: bad = cmd_lambda_branch(3, 8) | (64'h1 << 4);
      10: bad = cmd_lambda_branch(0, 8) | (64'h1 << 15);
      11: bad = cmd_lambda_branch(1, 8) | (64'h1 << 18);
      default: bad = cmd_lambda_branch(2, 8) | (64'h1 << 55);
    endcase
    queue_beat(header(TYPE_CONFIG, 3, 0), -1);
    queue_beat(cmd_coef(kind % 4, 0, 0, 7777, -7777), -1);
    queue_beat(cmd_enable(~cfg_enable, 4'b0), -1);
    queue_beat(bad, -1);
    pacing = 1'b1;
    settle_scenario();
  endtask

  // a packet with LAMBDA_BRANCH commands around a COEF, which must take effect
  task automatic scenario_lambda_branch(int step);
    int b, v;
    pacing = 1'b0;
    wait_fh_idle();
    b = step % 4;
    next_coefficient(b, step);
    v = add_version(1'b0, 1'b1);
    queue_beat(header(TYPE_CONFIG, 4, 0), -1);
    queue_beat(cmd_lambda_branch(b, 5 + step), -1);
    queue_beat(cmd_coef(b, 0, 0, cfg_coef_i[b], cfg_coef_q[b]), -1);
    queue_beat(cmd_lambda(LAMBDA_RESET), -1);
    queue_beat(cmd_lambda_branch(3 - b, 12 - step), v);
    pacing = 1'b1;
    settle_scenario();
  endtask

  // reference samples that are never sent, for longer than the buffer: every address still
  // holds a sample of 1,024 or more earlier, which must read as zero
  task automatic scenario_missing_reference();
    int first_time, count;
    pacing = 1'b0;
    wait_fh_idle();
    first_time = next_packet * 2 * PACKET_BEATS;
    count = 1024 / (2 * PACKET_BEATS) + 1;
    if (first_time < 1024) fail("bench limit", "reference gap placed before the buffer has wrapped");
    missing_first.push_back(first_time);
    missing_last.push_back(first_time + count * 2 * PACKET_BEATS - 1);
    next_packet += count;
    pacing = 1'b1;
    settle_scenario();
    wait_words(LEAD + count * 2 * PACKET_BEATS + 64);
  endtask

  task automatic run_generated();
    int rounds;
    real base;
    generated = 1'b1;
    reference_seed = mix64(64'(seed) ^ 64'h1234_5678);
    deadline_ns = 400.0 * core_period + 16.0 * fh_period;
    fork
      drive_rx_generated();
      drive_fh_generated();
      pace_reference();
    join_none

    // first epoch after the power-on reset
    for (int b = 0; b < 4; b++) current_version[b] = 0;
    epoch_version = add_version(1'b1, 1'b1);
    epoch_core = 1'b1;
    resync = 1'b1;
    resync_from = 0;
    phase = "waiting for fh_ready after the power-on reset";
    while (fh_ready_low_time <= 0.0) @(negedge fh_clk);
    start_stream(1'b1, core_cycle);
    wait_words(150);

    case (test_name)
      "reset_cvt": begin
        // stepped by one core_clk period against one cvt_clk edge, across the issue-to-write window
        base = random_real(0.0, core_period);
        for (int i = 0; i < 24; i++) begin
          @(posedge cvt_clk);
          reset_event(1'b0, 1'b1, 1'b0, 0.0, base + i * core_period, 0.0);
          wait_words(100);
        end
      end
      "reset_core": begin
        base = random_real(0.0, core_period);
        for (int i = 0; i < 8; i++) begin
          @(posedge cvt_clk);
          reset_event(1'b1, 1'b0, 1'b0, base + i * 2.7 * core_period, 0.0, 0.0,
                      i == 7 ? 20 * CORE_RESET_CYCLES : CORE_RESET_CYCLES);
          wait_words(100);
        end
      end
      "reset_fh": begin
        for (int taken = 1; taken <= 5; taken++) scenario_cut_sample(taken);
        for (int taken = 1; taken <= 4; taken++) scenario_cut_config(taken, taken);
        scenario_truncated_sample();
        scenario_truncated_config(5);
        for (int kind = 0; kind <= 8; kind++) scenario_garbage(kind, kind + 6);
        for (int kind = 0; kind <= 12; kind++) scenario_malformed(kind);
        for (int step = 0; step < 4; step++) scenario_lambda_branch(step);
        scenario_missing_reference();
        pacing = 1'b0;
        wait_fh_idle();
        pulse_fh_reset(random_real(0.0, fh_period));
        pacing = 1'b1;
        next_coefficient(0, 20);
        queue_coef(0);
        settle_scenario();
      end
      "reset_all": begin
        for (int i = 0; i < 12; i++) begin
          real spread;
          spread = random_real(0.0, 8.0);
          @(posedge cvt_clk);
          base = i * core_period;
          case (i % 6)
            0: reset_event(1'b1, 1'b1, 1'b1, base, base, base);
            1: reset_event(1'b1, 1'b1, 1'b1, base + random_real(0.0, spread), base + random_real(0.0, spread),
                           base + random_real(0.0, spread));
            2: reset_event(1'b1, 1'b1, 1'b0, base, base + random_real(0.0, spread), 0.0);
            3: reset_event(1'b0, 1'b1, 1'b1, 0.0, base + random_real(0.0, spread), base);
            4: reset_event(1'b1, 1'b0, 1'b1, base + random_real(0.0, spread), 0.0, base);
            default: reset_event(1'b1, 1'b1, 1'b1, base + 12.0, base, base + random_real(0.0, 4.0));
          endcase
          wait_words(100);
        end
      end
      default: fail("test", $sformatf("unknown test %s", test_name));
    endcase

    phase = "draining residuals";
    rx_stop = 1'b1;
    repeat (100) @(negedge cvt_clk);
    if (resync) fail("generated residual", "no residual word after the last reset");
    else if (next_word != offered)
      fail("generated residual", $sformatf("residual words stopped at word %0d of %0d offered", next_word, offered));
    $display("offered %0d receive words, %0d residual words in %0d epochs, %0d samples checked, %0d fronthaul beats taken, %0d configurations",
             offered, received, epochs, checked_samples, fh_taken, versions);
    $display("%0d residuals taken as the received sample after a blanked read", blanked_samples);
  endtask

  // watchdog
  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #1000.0;
      if ($realtime > limit_us * 1000.0) begin
        fail("watchdog", $sformatf("%0.1f us of simulated time reached while %s", limit_us, phase));
        finish_run();
      end
      if (offered > received && $realtime - last_residual_time > 10000.0
          && (generated ? running && !rx_stop : 1'b1)) begin
        fail("watchdog", $sformatf("no residual word for 10 us while %s", phase));
        finish_run();
      end
    end
  end

  // main sequence
  initial begin : main
    real release_at [3];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "saturate") cvt_period = 2.857;
    void'($value$plusargs("cvt_ns=%f", cvt_period));
    void'($value$plusargs("fh_ns=%f", fh_period));
    void'($value$plusargs("scan_ns=%f", scan_period));
    generated = test_name.substr(0, 5) == "reset_";
    receive_check = $test$plusargs("receive_check");
    limit_given = $value$plusargs("limit_us=%f", limit_us);
    if (!limit_given) limit_us = 200.0;
    rng_state = mix64(64'(seed) * 64'h2545f4914f6cdd1d);
    $display("test %s, seed %0d, periods core %0.4f cvt %0.4f fh %0.4f ns", test_name, seed, core_period,
             cvt_period, fh_period);

    core_phase = random_real(0.0, core_period);
    cvt_phase = random_real(0.0, cvt_period);
    fh_phase = random_real(0.0, fh_period);
    scan_phase = random_real(0.0, scan_period);
    clocks_on = 1'b1;

    // power-on reset, longer than every minimum, released in random order
    for (int i = 0; i < 3; i++) release_at[i] = 60.0 + random_real(0.0, 6.0);
    fork
      begin #(release_at[0]); core_rst_n = 1'b1; end
      begin #(release_at[1]); cvt_rst_n = 1'b1; end
      begin #(release_at[2]); fh_rst_n = 1'b1; end
    join

    if (generated && receive_check) fail("receive to residual", "measured in the vector runs only, where no reset falls inside the case");
    if (generated) run_generated();
    else if (test_name inside {"workload", "saturate", "lockstep", "reference", "reload", "sets", "clip", "lambdas"}) run_case();
    else fail("test", $sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
