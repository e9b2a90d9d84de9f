`timescale 1ns/1ps

module ntc_coef_tb;

  import ntc_pkg::*;

  localparam int WAIT_LIMIT = 9 * LAGS + 4;
  localparam int HELD_LIMIT = 3 * LAGS + 1;
  localparam int PRELOAD_LIMIT = 18 * LAGS + 7;
  localparam int BRANCH_UPDATE_CYCLES = 18 * LAGS;
  localparam int LEAD_CYCLES = 10000;
  localparam int STREAM_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 3000;
  localparam int ERROR_PRINTS = 8;
  localparam int READ_PPM = 850000;
  localparam int ENTRY_PPM = 4000;

  // checks, each with its own count of errors
  localparam int CHECK_WAIT = 0;
  localparam int CHECK_COMMIT = 1;
  localparam int CHECK_HELD = 2;
  localparam int CHECK_PRELOAD = 3;
  localparam int CHECK_STREAM = 4;
  localparam int CHECK_HOLD = 5;
  localparam int CHECK_WORDS = 6;
  localparam int CHECK_RUN = 7;
  localparam int CHECKS = 8;

  // job encoding of the store sequencer
  localparam logic [2:0] JOB_IDLE = 3'd0;
  localparam logic [2:0] JOB_WRITEBACK = 3'd2;
  localparam logic [2:0] JOB_LOAD = 3'd3;
  localparam logic [2:0] JOB_STORE_UPDATE = 3'd5;

  // place of the set that a packet names
  localparam int SET_STORED = 0;
  localparam int SET_ACTIVE = 1;
  localparam int SET_SHADOW = 2;

  // unit inputs
  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   rd_valid = 1'b0;
  logic [1:0]             rd_branch = '0;
  logic                   rd_marker = 1'b0;
  logic [15:0]            rd_slot_count = '0;
  logic                   state_valid = 1'b0;
  logic [15:0]            state_slot = '0;
  logic [3:0]             state_set = '0;
  logic                   coef_valid;
  logic [1:0]             coef_branch = '0;
  logic [3:0]             coef_set = '0;
  logic [TERMS-1:0][31:0] coef_words = '0;
  logic                   upd_valid = 1'b0;
  logic [1:0]             upd_branch = '0;
  logic [3:0]             upd_set = '0;
  logic [TERMS-1:0][35:0] upd_dw = '0;

  // unit outputs
  logic                   init_done;
  logic [TERMS-1:0][31:0] rd_coef;
  logic [3:0]             rd_set;
  logic                   upd_ready;
  logic [3:0]             coef_held;

  ntc_coef dut (
    .clk           (clk),
    .rst           (rst),
    .flush         (1'b0),
    .scan_en       (1'b0),
    .init_done     (init_done),
    .rd_valid      (rd_valid),
    .rd_branch     (rd_branch),
    .rd_marker     (rd_marker),
    .rd_slot_count (rd_slot_count),
    .rd_coef       (rd_coef),
    .rd_set        (rd_set),
    .state_valid   (state_valid),
    .state_slot    (state_slot),
    .state_set     (state_set),
    .coef_valid    (coef_valid),
    .coef_branch   (coef_branch),
    .coef_set      (coef_set),
    .coef_words    (coef_words),
    .upd_valid     (upd_valid),
    .upd_branch    (upd_branch),
    .upd_set       (upd_set),
    .upd_dw        (upd_dw),
    .upd_ready     (upd_ready),
    .coef_held     (coef_held)
  );

  always #0.5 clk = ~clk;

  // run state
  int          seed = 1;
  string       stream_kind = "";
  longint      cycles = 2000000;
  longint      cycle = 0;
  int          errors = 0;
  int          check_errors [CHECKS] = '{default: 0};
  string       check_name [CHECKS] = '{"figure 1", "figure 2", "figure 3", "figure 4", "figure 5", "packet hold",
                                       "coefficients", "run"};
  string       phase_name = "reset";
  bit          in_stream = 1'b0;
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

  // a figure that fails in the stream also fails figure 5 and is printed under its count. The
  // few checks made at the end of the stream are always printed.
  task automatic fail(input int check, input string message);
    int count;
    errors++;
    check_errors[check]++;
    count = check_errors[check];
    if (in_stream && check < CHECK_STREAM) begin
      check_errors[CHECK_STREAM]++;
      count = check_errors[CHECK_STREAM];
    end
    if (count <= ERROR_PRINTS || check == CHECK_STREAM) begin
      $display("ERROR cycle %0d (%s): %s: %s", cycle, phase_name, check_name[check], message);
    end
  endtask

  // where the sets of a branch are now
  function automatic logic [3:0] active_set(input int b);
    return dut.bank_set[b][dut.active[b]];
  endfunction

  function automatic logic [3:0] shadow_set(input int b);
    return dut.bank_set[b][!dut.active[b]];
  endfunction

  function automatic bit in_registers(input int b, input logic [3:0] set);
    return set == active_set(b) || (dut.shadow_valid[b] && set == shadow_set(b));
  endfunction

  function automatic logic [3:0] stored_set(input int b);
    logic [3:0] set;
    set = 4'(range(0, 15));
    while (set == active_set(b) || set == shadow_set(b)) begin
      set = set + 4'd1;
    end
    return set;
  endfunction

  // stimulus settings of the running phase
  bit updates_on = 1'b0;
  bit entries_on = 1'b0;
  bit packets_on = 1'b0;
  int packet_gap_low = 1;
  int packet_gap_high = 40;
  int packet_period = 0;
  int packet_branch = -1;
  int set_weight [3] = '{6, 2, 2};
  logic [3:0] marker_branches = 4'hf;

  function automatic logic [35:0] random_change();
    logic [17:0] high;
    logic [17:0] low;
    high = 18'(random32());
    low = 18'(random32());
    if (range(0, 3) != 0) begin
      high = 18'(range(-2048, 2047));
      low = 18'(range(-2048, 2047));
    end
    return {high, low};
  endfunction

  function automatic int packet_place();
    int pick;
    pick = range(0, set_weight[0] + set_weight[1] + set_weight[2] - 1);
    if (pick < set_weight[SET_STORED]) begin
      return SET_STORED;
    end
    return pick < set_weight[SET_STORED] + set_weight[SET_ACTIVE] ? SET_ACTIVE : SET_SHADOW;
  endfunction

  // traffic counts
  int markers = 0;
  int entries = 0;
  int updates = 0;
  int free_updates = 0;
  int stored_updates = 0;
  int stream_updates = 0;
  int packets = 0;
  int held_packets = 0;
  int stream_packets = 0;
  int preloads = 0;
  int writeback_preloads = 0;
  int dropped_preloads = 0;
  int stream_preloads = 0;
  int stream_branch = 0;
  longint reads_checked = 0;

  // engine and lane
  int         update_gap = 0;
  longint     branch_ready [4] = '{default: -BRANCH_UPDATE_CYCLES};
  int         slot = 1;
  int         reads_left = 200;
  logic [3:0] round_left = '0;

  // parser: a ready packet commits in the first cycle in which its branch is not held
  logic   packet_ready = 1'b0;
  longint packet_due = 0;
  longint packet_last = 0;

  assign coef_valid = packet_ready && !coef_held[coef_branch];

  // stimulus, on the rising edge
  always @(posedge clk) begin
    int         b;
    int         pick;
    bit         valid;
    logic [1:0] branch;

    cycle <= cycle + 1;

    // engine: one update at a time, offered until upd_ready. It holds one update per branch, so the
    // next update of a branch needs at least step 9 of this one and step 3 of the next.
    if (upd_valid && upd_ready) begin
      upd_valid <= 1'b0;
      branch_ready[upd_branch] = cycle;
      pick = range(0, 9);
      update_gap = range(40, 100);
      if (pick < 2) begin
        update_gap = range(0, 8);
      end else if (pick > 7) begin
        update_gap = range(100, 400);
      end
    end else if (!upd_valid && updates_on && init_done) begin
      b = range(0, 3);
      for (int k = 0; k < 4 && cycle < branch_ready[b] + BRANCH_UPDATE_CYCLES; k++) begin
        b = (b + 1) % 4;
      end
      if (update_gap > 0) begin
        update_gap--;
      end else if (cycle >= branch_ready[b] + BRANCH_UPDATE_CYCLES) begin
        pick = range(0, 99);
        upd_valid <= 1'b1;
        upd_branch <= 2'(b);
        if (pick < 70) begin
          upd_set <= active_set(b);
        end else if (pick < 85) begin
          upd_set <= shadow_set(b);
        end else begin
          upd_set <= 4'(range(0, 15));
        end
        for (int t = 0; t < TERMS; t++) begin
          upd_dw[t] <= random_change();
        end
      end
    end

    // parser
    if (coef_valid) begin
      packet_ready <= 1'b0;
      if (packet_period > 0) begin
        packet_due = packet_last + packet_period > cycle + 1 ? packet_last + packet_period : cycle + 1;
      end else begin
        packet_due = cycle + 1 + range(packet_gap_low, packet_gap_high);
      end
    end
    if ((!packet_ready || coef_valid) && packets_on && init_done && cycle + 1 >= packet_due) begin
      b = packet_branch >= 0 ? packet_branch : range(0, 3);
      pick = packet_place();
      coef_branch <= 2'(b);
      case (pick)
        SET_ACTIVE: coef_set <= active_set(b);
        SET_SHADOW: coef_set <= shadow_set(b);
        default: coef_set <= stored_set(b);
      endcase
      for (int t = 0; t < TERMS; t++) begin
        coef_words[t] <= random32();
      end
      packet_ready <= 1'b1;
      packet_last = cycle + 1;
    end

    // lane reads in branch order, and a round of markers, one per branch, at each slot start
    valid = chance(READ_PPM) && !rst;
    branch = rd_valid ? rd_branch + 2'd1 : rd_branch;
    rd_valid <= valid;
    rd_branch <= branch;
    rd_marker <= 1'b0;
    rd_slot_count <= 16'(random32());
    if (valid && round_left == '0) begin
      if (reads_left > 0) begin
        reads_left--;
      end else if (branch == 2'd0) begin
        round_left = 4'hf;
      end
    end
    if (valid && round_left[branch]) begin
      rd_marker <= marker_branches[branch];
      rd_slot_count <= 16'(slot);
      round_left[branch] = 1'b0;
      if (round_left == '0) begin
        slot++;
        markers++;
        reads_left = 4 * range(64, 160);
      end
    end

    // power-state entries, mostly for the next slots, some late
    state_valid <= 1'b0;
    if (entries_on && init_done && chance(ENTRY_PPM)) begin
      pick = range(0, 9);
      state_valid <= 1'b1;
      state_set <= 4'(range(0, 15));
      if (pick == 0) begin
        state_slot <= 16'(slot - 1);
      end else if (pick < 3) begin
        state_slot <= 16'(slot);
      end else begin
        state_slot <= 16'(slot + range(1, 3));
      end
      entries++;
    end
  end

  // measurements
  longint wait_start = -1;
  bit     wait_free;
  bit     wait_stored;
  bit     wait_stream;
  int     wait_max = 0;
  int     free_max = 0;
  int     stream_wait_max = 0;
  int     commits_waiting = 0;
  int     held_run = 0;
  int     held_max = 0;
  int     stream_held_max = 0;
  bit     preload_on [4];
  longint preload_start [4];
  bit     preload_writeback [4];
  bit     preload_stream [4];
  int     preload_max = 0;
  int     stream_preload_max = 0;

  // coefficients of every set, as packets and updates leave them
  logic [TERMS-1:0][31:0] model [4][16];
  bit                     read_pending = 1'b0;
  logic [1:0]             read_branch;
  bit                     commit_pending = 1'b0;
  logic [1:0]             commit_branch;
  logic [3:0]             commit_set;
  logic [TERMS-1:0][31:0] commit_words;

  function automatic logic [15:0] saturate(input int value);
    return value > 32767 ? 16'h7fff : (value < -32768 ? 16'h8000 : 16'(value));
  endfunction

  function automatic logic [31:0] add_change(input logic [31:0] word, input logic [35:0] change);
    return {saturate(int'($signed(word[31:16])) + int'($signed(change[35:18]))),
            saturate(int'($signed(word[15:0])) + int'($signed(change[17:0])))};
  endfunction

  function automatic bit load_running(input int b);
    return dut.job[b] == JOB_WRITEBACK || dut.job[b] == JOB_LOAD;
  endfunction

  // checks, on the falling edge
  always @(negedge clk) begin
    int w;
    if (!rst) begin
      if ($isunknown({init_done, upd_ready, coef_held})) begin
        fail(CHECK_RUN, $sformatf("init_done %b upd_ready %b coef_held %b unknown", init_done, upd_ready, coef_held));
      end

      // figure 1: wait of an update
      if (upd_valid && !upd_ready && wait_start < 0) begin
        wait_start = cycle;
        wait_free = !dut.pend_valid && dut.job[upd_branch] == JOB_IDLE && in_registers(upd_branch, upd_set);
        wait_stored = 1'b0;
        wait_stream = in_stream;
      end
      if (wait_start >= 0 && dut.job[upd_branch] == JOB_STORE_UPDATE) begin
        wait_stored = 1'b1;
      end
      if (upd_ready && !(upd_valid && wait_start >= 0)) begin
        fail(CHECK_RUN, "upd_ready with no update waiting");
      end
      if (upd_ready && upd_valid && wait_start >= 0) begin
        w = int'(cycle - wait_start);
        updates++;
        wait_max = w > wait_max ? w : wait_max;
        if (w > WAIT_LIMIT) begin
          fail(CHECK_WAIT, $sformatf("update of branch %0d set %0d placed after %0d cycles, limit %0d", upd_branch,
                                     upd_set, w, WAIT_LIMIT));
        end
        if (wait_stream) begin
          stream_updates++;
          stream_wait_max = w > stream_wait_max ? w : stream_wait_max;
        end
        if (wait_stored) begin
          stored_updates++;
        end
        if (wait_free) begin
          free_updates++;
          free_max = w > free_max ? w : free_max;
          if (w != 1) begin
            fail(CHECK_WAIT, $sformatf("update of branch %0d set %0d placed after %0d cycles with no packet held, no store job on its branch and its set in the registers, expected 1",
                                       upd_branch, upd_set, w));
          end
        end
        wait_start = -1;
      end

      // figure 2 and the other holds of a packet
      if (coef_valid) begin
        packets++;
        if (!dut.coef_apply) begin
          held_packets++;
        end
        if (in_stream) begin
          stream_packets++;
        end
        if (upd_valid && !upd_ready) begin
          commits_waiting++;
          fail(CHECK_COMMIT, $sformatf("packet of branch %0d set %0d committed while an update of branch %0d waits since cycle %0d",
                                       coef_branch, coef_set, upd_branch, wait_start));
        end
        if (dut.pend_valid || dut.preload_due[coef_branch] || load_running(coef_branch)) begin
          fail(CHECK_HOLD, $sformatf("packet of branch %0d committed with a packet held (%b), its preload due (%b) or job %0d running",
                                     coef_branch, dut.pend_valid, dut.preload_due[coef_branch], dut.job[coef_branch]));
        end
      end

      // figure 3: run of a held packet
      if (dut.pend_valid) begin
        held_run++;
        held_max = held_run > held_max ? held_run : held_max;
        if (in_stream) begin
          stream_held_max = held_run > stream_held_max ? held_run : stream_held_max;
        end
      end else begin
        if (held_run > HELD_LIMIT) begin
          fail(CHECK_HELD, $sformatf("packet of branch %0d set %0d held for %0d cycles, limit %0d", dut.pend_branch,
                                     dut.pend_set, held_run, HELD_LIMIT));
        end
        held_run = 0;
      end

      // figure 4: preload, from its first due cycle to the last cycle of its load
      for (int b = 0; b < 4; b++) begin
        if (!preload_on[b] && dut.preload_due[b]) begin
          preload_on[b] = 1'b1;
          preload_start[b] = cycle;
          preload_writeback[b] = 1'b0;
          preload_stream[b] = in_stream && b == stream_branch;
        end
        if (preload_on[b]) begin
          w = int'(cycle - preload_start[b]) + 1;
          if (dut.job[b] == JOB_WRITEBACK) begin
            preload_writeback[b] = 1'b1;
          end
          if (dut.job[b] == JOB_LOAD && dut.job_last[b]) begin
            preload_on[b] = 1'b0;
            preloads++;
            preload_max = w > preload_max ? w : preload_max;
            if (w > PRELOAD_LIMIT) begin
              fail(CHECK_PRELOAD, $sformatf("preload of branch %0d due from cycle %0d loaded after %0d cycles, limit %0d",
                                            b, preload_start[b], w, PRELOAD_LIMIT));
            end
            if (preload_writeback[b]) begin
              writeback_preloads++;
            end
            if (preload_stream[b]) begin
              stream_preloads++;
              stream_preload_max = w > stream_preload_max ? w : stream_preload_max;
            end
          end else if (!dut.preload_due[b] && !load_running(b)) begin
            preload_on[b] = 1'b0;
            dropped_preloads++;
            if (w > PRELOAD_LIMIT + 1) begin
              fail(CHECK_PRELOAD, $sformatf("preload of branch %0d due from cycle %0d dropped after %0d cycles without its load, limit %0d",
                                            b, preload_start[b], w - 1, PRELOAD_LIMIT));
            end
          end
        end
      end

      // coefficients: a lane read gives the set as packets and updates left it. A packet
      // shows from the read after its commit, and an update from the read in its upd_ready cycle.
      if (read_pending) begin
        reads_checked++;
        if (rd_coef !== model[read_branch][rd_set]) begin
          fail(CHECK_WORDS, $sformatf("lane read of branch %0d set %0d gives %h, expected %h", read_branch, rd_set,
                                      rd_coef, model[read_branch][rd_set]));
        end
      end
      if (commit_pending) begin
        model[commit_branch][commit_set] = commit_words;
      end
      if (upd_valid && upd_ready) begin
        for (int t = 0; t < TERMS; t++) begin
          model[upd_branch][upd_set][t] = add_change(model[upd_branch][upd_set][t], upd_dw[t]);
        end
      end
      read_pending = rd_valid;
      read_branch = rd_branch;
      commit_pending = coef_valid;
      commit_branch = coef_branch;
      commit_set = coef_set;
      commit_words = coef_words;
    end
  end

  // phases, whose settings change between the edges
  task automatic run_cycles(input longint count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic random_traffic(input longint count);
    longint left;
    longint length;
    int     pick;
    left = count;
    while (left > 0) begin
      pick = range(0, 99);
      packet_branch = -1;
      if (range(0, 99) < 60) begin
        packet_branch = range(0, 3);
      end
      set_weight = '{6, 2, 2};
      if (range(0, 3) == 0) begin
        set_weight = '{range(0, 3), range(0, 3), range(1, 3)};
      end
      packet_period = 0;
      packet_gap_low = 0;
      packet_gap_high = 0;
      if (pick < 40) begin
        phase_name = "sparse packets";
        packet_gap_low = 1;
        packet_gap_high = range(0, 1) == 1 ? 40 : 400;
      end else if (pick < 70) begin
        phase_name = "paced packets";
        packet_period = 7;
      end else begin
        phase_name = "packet stream";
      end
      marker_branches = 4'hf;
      if (range(0, 9) == 0) begin
        marker_branches[range(0, 3)] = 1'b0;
      end
      length = range(500, 6000);
      length = length < left ? length : left;
      run_cycles(length);
      left -= length;
    end
    marker_branches = 4'hf;
  endtask

  task automatic sustained_stream();
    phase_name = "stream";
    stream_branch = range(0, 3);
    packet_branch = stream_branch;
    packet_period = 0;
    packet_gap_low = 0;
    packet_gap_high = 0;
    case (stream_kind)
      "store": set_weight = '{1, 0, 0};
      "shadow": set_weight = '{0, 0, 1};
      default: set_weight = '{1, 0, 1};
    endcase
    in_stream = 1'b1;
    run_cycles(STREAM_CYCLES);
    if (wait_start >= 0 && cycle - wait_start >= WAIT_LIMIT) begin
      fail(CHECK_STREAM, $sformatf("update of branch %0d set %0d waiting for %0d cycles at the end of the stream, limit %0d",
                                   upd_branch, upd_set, cycle - wait_start, WAIT_LIMIT));
    end
    for (int b = 0; b < 4; b++) begin
      if (preload_on[b] && cycle - preload_start[b] >= PRELOAD_LIMIT) begin
        fail(CHECK_STREAM, $sformatf("preload of branch %0d due from cycle %0d not loaded at the end of the stream, limit %0d",
                                     b, preload_start[b], PRELOAD_LIMIT));
      end
    end
    if (stream_preloads == 0) begin
      fail(CHECK_STREAM, $sformatf("no preload of branch %0d loaded in the stream", stream_branch));
    end
    in_stream = 1'b0;
  endtask

  // no new packet, update or entry, until every started one has ended
  task automatic drain();
    longint start;
    bit     busy;
    phase_name = "drain";
    packets_on = 1'b0;
    updates_on = 1'b0;
    entries_on = 1'b0;
    start = cycle;
    busy = 1'b1;
    while (busy && cycle - start < DRAIN_CYCLES) begin
      run_cycles(1);
      busy = packet_ready || upd_valid || dut.pend_valid;
      for (int b = 0; b < 4; b++) begin
        busy = busy || preload_on[b];
      end
    end
    if (packet_ready) begin
      fail(CHECK_RUN, $sformatf("packet of branch %0d ready since cycle %0d never committed", coef_branch, packet_last));
    end
    if (wait_start >= 0) begin
      fail(CHECK_WAIT, $sformatf("update of branch %0d set %0d still waiting after %0d cycles, limit %0d", upd_branch,
                                 upd_set, cycle - wait_start, WAIT_LIMIT));
    end
    if (dut.pend_valid) begin
      fail(CHECK_HELD, $sformatf("packet of branch %0d set %0d still held after %0d cycles, limit %0d", dut.pend_branch,
                                 dut.pend_set, held_run, HELD_LIMIT));
    end
    for (int b = 0; b < 4; b++) begin
      if (preload_on[b]) begin
        fail(CHECK_PRELOAD, $sformatf("preload of branch %0d due from cycle %0d not loaded after %0d cycles, limit %0d", b,
                                      preload_start[b], cycle - preload_start[b] + 1, PRELOAD_LIMIT));
      end
    end
  endtask

  task automatic coverage_check();
    if (free_updates == 0) fail(CHECK_RUN, "coverage: no update placed at once");
    if (stored_updates == 0) fail(CHECK_RUN, "coverage: no update of a stored set");
    if (updates == free_updates) fail(CHECK_RUN, "coverage: no update that waited");
    if (held_packets == 0) fail(CHECK_RUN, "coverage: no held packet");
    if (writeback_preloads == 0) fail(CHECK_RUN, "coverage: no preload with a write-back");
    if (stream_kind != "" && stream_packets < STREAM_CYCLES / (4 * HELD_LIMIT)) begin
      fail(CHECK_RUN, $sformatf("coverage: %0d packets in the stream", stream_packets));
    end
  endtask

  function automatic string stream_text();
    case (stream_kind)
      "store": return "stored sets";
      "shadow": return "the shadow set";
      default: return "stored sets and the shadow set";
    endcase
  endfunction

  task automatic finish_run();
    $display("FIGURE coef_update_wait %0d limit %0d", wait_max, WAIT_LIMIT);
    $display("FIGURE coef_update_wait_free %0d limit 1", free_max);
    $display("FIGURE coef_commits_while_waiting %0d limit 0", commits_waiting);
    $display("FIGURE coef_held_run %0d limit %0d", held_max, HELD_LIMIT);
    $display("FIGURE coef_preload %0d limit %0d", preload_max, PRELOAD_LIMIT);
    if (stream_kind != "") begin
      $display("FIGURE coef_stream_update_wait %0d limit %0d", stream_wait_max, WAIT_LIMIT);
      $display("FIGURE coef_stream_held_run %0d limit %0d", stream_held_max, HELD_LIMIT);
      $display("FIGURE coef_stream_preload %0d limit %0d", stream_preload_max, PRELOAD_LIMIT);
      $display("traffic: stream of %0d packets for %s of branch %0d, %0d updates and %0d preloads of the branch in it",
               stream_packets, stream_text(), stream_branch, stream_updates, stream_preloads);
    end
    $display("traffic: %0d updates (%0d placed at once, %0d stored), %0d packets (%0d held), %0d preloads (%0d with a write-back, %0d dropped)",
             updates, free_updates, stored_updates, packets, held_packets, preloads, writeback_preloads, dropped_preloads);
    $display("traffic: %0d markers, %0d entries, %0d lane reads checked", markers, entries, reads_checked);
    $display("errors: figure 1 %0d, figure 2 %0d, figure 3 %0d, figure 4 %0d, figure 5 %0d, packet hold %0d, coefficients %0d, run %0d",
             check_errors[CHECK_WAIT], check_errors[CHECK_COMMIT], check_errors[CHECK_HELD], check_errors[CHECK_PRELOAD],
             check_errors[CHECK_STREAM], check_errors[CHECK_HOLD], check_errors[CHECK_WORDS], check_errors[CHECK_RUN]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("stream=%s", stream_kind));
    rng_state = 64'(seed) * 64'h2545f4914f6cdd1d;
    if (stream_kind != "" && stream_kind != "store" && stream_kind != "shadow" && stream_kind != "half") begin
      fail(CHECK_RUN, $sformatf("unknown stream kind %s", stream_kind));
      finish_run();
    end
    $display("coefficient unit bench: LAGS %0d, seed %0d, %s", LAGS, seed,
             stream_kind == "" ? $sformatf("%0d cycles", cycles) : {"stream of packets for ", stream_text()});
    for (int b = 0; b < 4; b++) begin
      preload_on[b] = 1'b0;
      for (int s = 0; s < 16; s++) begin
        model[b][s] = '0;
      end
    end

    run_cycles(range(2, 6));
    rst = 1'b0;
    phase_name = "clear";
    while (init_done !== 1'b1 && cycle < 1000) begin
      run_cycles(1);
    end
    if (init_done !== 1'b1) begin
      fail(CHECK_RUN, "init_done not set 1,000 cycles after reset");
      finish_run();
    end

    updates_on = 1'b1;
    entries_on = 1'b1;
    packets_on = 1'b1;
    if (stream_kind == "") begin
      random_traffic(cycles);
    end else begin
      random_traffic(LEAD_CYCLES);
      sustained_stream();
    end
    drain();
    coverage_check();
    finish_run();
  end

endmodule
