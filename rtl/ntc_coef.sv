module ntc_coef
  import ntc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
  input  logic                   scan_en,
  output logic                   init_done,
  input  logic                   rd_valid,
  input  logic [1:0]             rd_branch,
  input  logic                   rd_marker,
  input  logic [15:0]            rd_slot_count,
  output logic [TERMS-1:0][31:0] rd_coef,
  output logic [3:0]             rd_set,
  input  logic                   state_valid,
  input  logic [15:0]            state_slot,
  input  logic [3:0]             state_set,
  input  logic                   coef_valid,
  input  logic [1:0]             coef_branch,
  input  logic [3:0]             coef_set,
  input  logic [TERMS-1:0][31:0] coef_words,
  input  logic                   upd_valid,
  input  logic [1:0]             upd_branch,
  input  logic [3:0]             upd_set,
  input  logic [TERMS-1:0][35:0] upd_dw,
  output logic                   upd_ready,
  output logic [3:0]             coef_held
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    WRITEBACK,
    LOAD,
    STORE_COEF,
    STORE_UPDATE
  } job_t;

  typedef struct packed {
    logic       has;
    logic [3:0] set;
  } choice_t;

  localparam int TERM_BITS = 4;

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -19'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [31:0] add_change(input logic [31:0] word, input logic [35:0] change);
    add_change[31:16] = sat16(19'($signed(word[31:16])) + 19'($signed(change[35:18])));
    add_change[15:0] = sat16(19'($signed(word[15:0])) + 19'($signed(change[17:0])));
  endfunction

  // coefficient registers, two banks per branch, one of them active
  logic [TERMS-1:0][31:0] bank [4][2];
  logic [3:0]             bank_set [4][2];
  logic [1:0]             bank_dirty [4];
  logic [3:0]             active;
  logic [3:0]             shadow_valid;

  // power-state queue in fixed places, each slot held as it is and as its lead over the slot
  // that follows the last marker, and for every pair of entries which one a choice would prefer
  logic [3:0]             entry_valid;
  logic [3:0][15:0]       entry_slot;
  logic [3:0][15:0]       entry_lead;
  logic [3:0][3:0]        entry_set;
  logic [3:0][3:0]        entry_beats;
  logic                   commit_valid;
  logic [15:0]            commit_slot;
  logic [15:0]            expect_slot;
  logic                   plan_has;
  logic [3:0]             plan_set;

  // switch waiting for its marker or its load
  logic [3:0]             switch_req;
  logic [3:0]             switch_armed;
  logic [3:0]             switch_set [4];

  // COEF packet held until it is placed
  logic                   pend_valid;
  logic [1:0]             pend_branch;
  logic [3:0]             pend_set;
  logic [TERMS-1:0][31:0] pend_words;

  // store sequencer and macro inputs, per branch
  job_t [3:0]             job;
  logic [3:0][7:0]        job_count;
  logic [3:0][3:0]        job_set;
  logic [3:0]             ram_ce;
  logic [3:0]             ram_we;
  logic [7:0]             ram_addr [4];
  logic [31:0]            ram_wdata [4];
  logic [31:0]            ram_rdata [4];
  logic [3:0][31:0]       ram_q;
  logic [3:0]             read_issue;
  logic [3:0]             read_data;
  logic [3:0]             read_back;
  logic [TERM_BITS-1:0]   read_term [4][3];
  logic [TERMS-1:0]       read_pick [4];

  // lane read and switch
  logic                   new_marker;
  logic                   seen_slot;
  logic                   swap_now;
  logic [3:0]             rd_active_set;
  logic [TERMS-1:0][31:0] rd_current;
  logic [TERMS-1:0][31:0] rd_other;

  // placement of a COEF packet and of an update
  logic [3:0]             shadow_open;
  logic [3:0]             swap_ready;
  logic                   coef_bank_hit;
  logic                   coef_bank;
  logic                   coef_apply;
  logic                   pend_bank_hit;
  logic                   pend_bank;
  logic                   pend_apply;
  logic                   pend_store;
  logic                   pend_clear;
  logic                   upd_open;
  logic                   upd_bank_hit;
  logic                   upd_apply;
  logic                   upd_store;
  logic [1:0]             upd_pick [4];
  logic [TERMS-1:0][31:0] upd_word;
  logic [TERMS-1:0][31:0] upd_result;
  logic                   upd_store_done;

  // per-branch sequencer decisions
  logic [3:0]             preload_due;
  logic [3:0]             start_writeback;
  logic [3:0]             start_load;
  logic [3:0]             op_valid;
  logic [3:0]             op_write;
  logic [7:0]             op_addr [4];
  logic [31:0]            op_data [4];
  logic [3:0]             job_last;

  // the marker arrives late in the cycle from the receive FIFO, so every decision that
  // depends on it is made for all three cases (new marker, repeated marker, no marker) from
  // registers, and the marker only selects. At a new marker the slot count is the one that
  // follows the last marker (asserted below), so the queue moves on by exactly one slot.
  choice_t                case_plan [2];
  logic [3:0]             case_valid [2];
  logic [3:0][15:0]       case_slot [2];
  logic [3:0][15:0]       case_lead [2];
  logic [3:0][3:0]        case_set [2];
  logic [3:0][3:0]        case_beats [2];
  logic [2:0]             case_swap;
  logic [2:0][3:0]        case_rd_set;
  logic [2:0][3:0]        case_active;
  logic [2:0][3:0]        case_req;
  logic [2:0][3:0]        case_armed;
  logic [3:0]             case_switch_set [3][4];
  logic [1:0]             rd_case;

  localparam int NEW = 0;
  localparam int REPEAT = 1;
  localparam int PLAIN = 2;

  always_comb begin
    logic       want;
    logic [3:0] target;
    logic       done;
    logic       ready;
    rd_active_set = bank_set[rd_branch][active[rd_branch]];
    rd_current = '0;
    rd_other = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        if (rd_branch == 2'(b) && active[b] == 1'(k)) begin
          rd_current = rd_current | bank[b][k];
        end
        if (rd_branch == 2'(b) && active[b] != 1'(k)) begin
          rd_other = rd_other | bank[b][k];
        end
      end
    end
    ready = swap_ready[rd_branch];
    for (int c = 0; c < 3; c++) begin
      if (c == NEW && plan_has) begin
        want = rd_valid;
        target = plan_set;
      end else begin
        want = rd_valid && switch_req[rd_branch] && (c != PLAIN || switch_armed[rd_branch]);
        target = switch_set[rd_branch];
      end
      case_swap[c] = want && target != rd_active_set && ready && bank_set[rd_branch][!active[rd_branch]] == target;
      done = want && (target == rd_active_set || case_swap[c]);
      case_rd_set[c] = case_swap[c] ? target : rd_active_set;
      case_active[c] = active;
      case_active[c][rd_branch] = active[rd_branch] ^ case_swap[c];

      case_req[c] = switch_req;
      case_armed[c] = switch_armed;
      for (int b = 0; b < 4; b++) begin
        case_switch_set[c][b] = switch_set[b];
      end
      if (c == NEW && plan_has) begin
        case_req[c] = '1;
        case_armed[c] = '0;
        for (int b = 0; b < 4; b++) begin
          case_switch_set[c][b] = plan_set;
        end
      end
      if (rd_valid) begin
        if (done) begin
          case_req[c][rd_branch] = 1'b0;
        end else if (c != PLAIN) begin
          case_armed[c][rd_branch] = 1'b1;
        end
      end
    end
  end

  // queue after this cycle's marker and entry, and the entry for the next marker
  always_comb begin
    logic [15:0] state_lead;
    logic [3:0]  state_ahead;
    logic [3:0]  due_now;
    logic [3:0]  due_next;
    logic [3:0]  keep;
    logic [3:0]  candidate;
    logic [3:0]  ahead;
    logic [3:0]  win;
    logic        state_due;
    logic        state_win;
    logic        add;
    logic [3:0]  place;
    // the difference of the slots gives the comparison of the leads without a second carry chain
    state_lead = state_slot - expect_slot;
    for (int i = 0; i < 4; i++) begin
      state_ahead[i] = state_lead[15] != entry_lead[i][15] ? entry_lead[i][15]
                     : !1'((state_slot - entry_slot[i]) >> 15);
      due_now[i] = entry_lead[i][15] || entry_lead[i] == 16'd0;
      due_next[i] = entry_lead[i] == 16'd1;
    end
    for (int c = 0; c < 2; c++) begin
      if (c == NEW) begin
        keep = entry_valid & ~due_now;
        candidate = keep & due_next;
        ahead = state_ahead | {4{state_lead == 16'h8000}};
        state_due = ($signed(state_lead) <= 16'sd1) && state_lead != 16'h8000;
      end else begin
        keep = entry_valid;
        candidate = keep & due_now;
        ahead = state_ahead;
        state_due = $signed(state_lead) <= 16'sd0;
      end
      add = state_valid && keep != 4'hf;
      place = '0;
      for (int i = 3; i >= 0; i--) begin
        if (!keep[i]) begin
          place = '0;
          place[i] = add;
        end
      end

      state_win = add && state_due && (candidate & ~ahead) == '0;
      for (int i = 0; i < 4; i++) begin
        win[i] = candidate[i] && !state_win && (candidate & ~entry_beats[i] & ~(4'd1 << i)) == '0;
      end
      case_plan[c].has = state_win || candidate != '0;
      case_plan[c].set = state_win ? state_set : '0;
      for (int i = 0; i < 4; i++) begin
        if (win[i]) begin
          case_plan[c].set = case_plan[c].set | entry_set[i];
        end
      end

      case_valid[c] = keep | place;
      case_beats[c] = entry_beats;
      for (int i = 0; i < 4; i++) begin
        case_lead[c][i] = c == NEW ? entry_lead[i] - 16'd1 : entry_lead[i];
        case_slot[c][i] = entry_slot[i];
        case_set[c][i] = entry_set[i];
        if (place[i]) begin
          case_slot[c][i] = state_slot;
          case_lead[c][i] = c == NEW ? state_lead - 16'd1 : state_lead;
          case_set[c][i] = state_set;
          for (int j = 0; j < 4; j++) begin
            case_beats[c][i][j] = ahead[j];
            case_beats[c][j][i] = !ahead[j];
          end
        end
      end
    end
  end

  // late part: the marker and the slot count select. a marker carries either the slot of the
  // last marker or the one after it, so the lowest bit tells them apart. the origin switches
  // nothing and its marker is not passed to this unit, so the first marker here has slot
  // count 1 and an entry for slot 0 is already late at it.
  assign seen_slot = commit_valid && rd_slot_count[0] == commit_slot[0];
  assign new_marker = rd_valid && rd_marker && !seen_slot;
  assign rd_case = !(rd_valid && rd_marker) ? 2'(PLAIN) : seen_slot ? 2'(REPEAT) : 2'(NEW);
  assign swap_now = case_swap[rd_case];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid <= '0;
      commit_valid <= 1'b0;
      expect_slot <= 16'd1;
      plan_has <= 1'b0;
    end else if (new_marker) begin
      entry_valid <= case_valid[NEW];
      commit_valid <= 1'b1;
      expect_slot <= expect_slot + 16'd1;
      plan_has <= case_plan[NEW].has;
    end else begin
      entry_valid <= case_valid[REPEAT];
      plan_has <= case_plan[REPEAT].has;
    end
  end

  always_ff @(posedge clk) begin
    if (new_marker) begin
      plan_set <= case_plan[NEW].set;
      commit_slot <= rd_slot_count;
    end else begin
      plan_set <= case_plan[REPEAT].set;
    end
  end

  // an entry changes only with a power state, and its lead also at a marker, which needs a read
  logic entry_clk, lead_clk;

  ntc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (state_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  ntc_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (state_valid || rd_valid),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (new_marker) begin
      entry_slot <= case_slot[NEW];
      entry_set <= case_set[NEW];
      entry_beats <= case_beats[NEW];
    end else begin
      entry_slot <= case_slot[REPEAT];
      entry_set <= case_set[REPEAT];
      entry_beats <= case_beats[REPEAT];
    end
  end

  always_ff @(posedge lead_clk) entry_lead <= new_marker ? case_lead[NEW] : case_lead[REPEAT];

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_req <= '0;
      switch_armed <= '0;
    end else begin
      switch_req <= case_req[rd_case];
      switch_armed <= case_armed[rd_case];
    end
  end

  // the switch sets change only at a marker with a plan
  logic switch_clk;

  ntc_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (rst || (rd_valid && plan_has)),
    .test_enable (scan_en),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        switch_set[b] <= '0;
      end else begin
        switch_set[b] <= case_switch_set[rd_case][b];
      end
    end
  end

  // lane read
  always_ff @(posedge clk) begin
    rd_coef <= swap_now ? rd_other : rd_current;
    rd_set <= case_rd_set[rd_case];
  end

  // the shadow registers take a packet and a swap unless a write-back or load runs, and the swap
  // also waits for a held packet of the set that it brings in
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      shadow_open[b] = shadow_valid[b] && job[b] != WRITEBACK && job[b] != LOAD;
      swap_ready[b] = shadow_open[b]
                   && !(pend_valid && pend_branch == 2'(b) && pend_set == bank_set[b][!active[b]]);
    end
  end

  // COEF packet placement, straight into the registers at the commit
  always_comb begin
    coef_bank_hit = 1'b0;
    coef_bank = active[coef_branch];
    if (bank_set[coef_branch][active[coef_branch]] == coef_set) begin
      coef_bank_hit = 1'b1;
    end else if (shadow_open[coef_branch] && bank_set[coef_branch][!active[coef_branch]] == coef_set) begin
      coef_bank_hit = 1'b1;
      coef_bank = !active[coef_branch];
    end
    coef_apply = coef_valid && coef_bank_hit;
  end

  always_comb begin
    pend_bank_hit = 1'b0;
    pend_bank = active[pend_branch];
    if (bank_set[pend_branch][active[pend_branch]] == pend_set) begin
      pend_bank_hit = 1'b1;
    end else if (job[pend_branch] == IDLE && shadow_valid[pend_branch]
                 && bank_set[pend_branch][!active[pend_branch]] == pend_set) begin
      pend_bank_hit = 1'b1;
      pend_bank = !active[pend_branch];
    end
    pend_apply = pend_valid && pend_bank_hit;
    pend_store = pend_valid && !pend_bank_hit && job[pend_branch] == IDLE;
    pend_clear = pend_apply || (job[pend_branch] == STORE_COEF && job_last[pend_branch]);
  end

  // the parser also holds its next COEF packet while an update waits here, and a packet of a
  // branch while its preload is due or its write-back or load runs. Packets sent back to back
  // would otherwise keep an update out, or a preload from starting or, landing in the shadow
  // registers after each write-back, from ever reaching its load, for as long as they come.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      coef_held[b] = pend_valid || (upd_valid && !upd_ready) || preload_due[b]
                  || job[b] == WRITEBACK || job[b] == LOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (coef_valid && !coef_apply) begin
      pend_valid <= 1'b1;
    end else if (pend_clear) begin
      pend_valid <= 1'b0;
    end
  end

  logic pend_clk;

  ntc_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (coef_valid),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_branch <= coef_branch;
    pend_set <= coef_set;
    pend_words <= coef_words;
  end

  // update placement, after any COEF packet that came first
  always_comb begin
    upd_open = upd_valid && !upd_ready && !pend_valid && !coef_valid && init_done
            && job[upd_branch] != STORE_UPDATE;
    upd_bank_hit = bank_set[upd_branch][active[upd_branch]] == upd_set
                || (job[upd_branch] == IDLE && shadow_valid[upd_branch]
                    && bank_set[upd_branch][!active[upd_branch]] == upd_set);
    upd_apply = upd_open && upd_bank_hit;
    upd_store = upd_open && !upd_bank_hit && job[upd_branch] == IDLE;
  end

  // the word under an update is picked by comparing every bank's set on its own, which keeps
  // the set lookup of the branch out of the path through the adders. When the update is
  // applied, the pick is the active bank if it holds the set and the shadow bank if not.
  always_comb begin
    logic [1:0] match;
    upd_word = '0;
    for (int b = 0; b < 4; b++) begin
      match[0] = bank_set[b][0] == upd_set;
      match[1] = bank_set[b][1] == upd_set;
      upd_pick[b][0] = upd_branch == 2'(b) && (match[active[b]] ? !active[b] : active[b]);
      upd_pick[b][1] = upd_branch == 2'(b) && (match[active[b]] ? active[b] : !active[b]);
      for (int k = 0; k < 2; k++) begin
        if (upd_pick[b][k]) begin
          upd_word = upd_word | bank[b][k];
        end
      end
    end
    for (int j = 0; j < TERMS; j++) begin
      upd_result[j] = add_change(upd_word[j], upd_dw[j]);
    end
  end

  assign upd_store_done = job[upd_branch] == STORE_UPDATE && job_last[upd_branch];

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= upd_apply || upd_store_done;
    end
  end

  // preload of the set due at the next marker
  always_comb begin
    logic       target_has;
    logic [3:0] target;
    logic       busy;
    for (int b = 0; b < 4; b++) begin
      target_has = switch_req[b] || plan_has;
      target = switch_req[b] ? switch_set[b] : plan_set;
      preload_due[b] = target_has && init_done && target != bank_set[b][active[b]]
                    && !(shadow_valid[b] && bank_set[b][!active[b]] == target);
      busy = (pend_valid && pend_branch == 2'(b)) || (coef_valid && coef_branch == 2'(b))
          || (upd_valid && !upd_ready && upd_branch == 2'(b));
      start_writeback[b] = 1'b0;
      start_load[b] = 1'b0;
      if (job[b] == IDLE && !busy && preload_due[b]) begin
        if (shadow_valid[b] && bank_dirty[b][!active[b]]) begin
          start_writeback[b] = 1'b1;
        end else begin
          start_load[b] = 1'b1;
        end
      end
    end
  end

  // next macro operation
  always_comb begin
    logic [TERM_BITS-1:0] term;
    logic [35:0]          change;
    logic [31:0]          shadow_word [2**TERM_BITS];
    logic [31:0]          packet_word [2**TERM_BITS];
    for (int b = 0; b < 4; b++) begin
      // the term index reads arrays padded with zero words to its full range
      for (int t = 0; t < 2**TERM_BITS; t++) begin
        shadow_word[t] = t < TERMS ? bank[b][!active[b]][t % TERMS] : '0;
        packet_word[t] = t < TERMS ? pend_words[t % TERMS] : '0;
      end
      change = '0;
      for (int j = 0; j < TERMS; j++) begin
        if (read_pick[b][j]) begin
          change = change | upd_dw[j];
        end
      end
      term = TERM_BITS'(job_count[b]);
      op_valid[b] = 1'b0;
      op_write[b] = 1'b1;
      op_addr[b] = {job_set[b], term};
      op_data[b] = '0;
      job_last[b] = 1'b0;
      case (job[b])
        CLEAR: begin
          op_valid[b] = 1'b1;
          op_addr[b] = job_count[b];
          job_last[b] = job_count[b] == 8'd255;
        end
        WRITEBACK: begin
          op_valid[b] = 1'b1;
          op_data[b] = shadow_word[term];
          job_last[b] = job_count[b] == 8'(TERMS - 1);
        end
        STORE_COEF: begin
          op_valid[b] = 1'b1;
          op_data[b] = packet_word[term];
          job_last[b] = job_count[b] == 8'(TERMS - 1);
        end
        LOAD: begin
          op_valid[b] = job_count[b] < 8'(TERMS);
          op_write[b] = 1'b0;
          job_last[b] = read_back[b] && read_term[b][2] == TERM_BITS'(TERMS - 1);
        end
        STORE_UPDATE: begin
          if (read_back[b]) begin
            op_valid[b] = 1'b1;
            op_addr[b] = {job_set[b], read_term[b][2]};
            op_data[b] = add_change(ram_q[b], change);
            job_last[b] = read_term[b][2] == TERM_BITS'(TERMS - 1);
          end else begin
            op_valid[b] = job_count[b] < 8'(TERMS);
            op_write[b] = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // store sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      ram_ce <= '0;
      read_issue <= '0;
      read_data <= '0;
      read_back <= '0;
    end else begin
      if (job[0] == CLEAR && job_last[0]) begin
        init_done <= 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        ram_ce[b] <= op_valid[b];
        read_issue[b] <= op_valid[b] && !op_write[b];
        read_data[b] <= read_issue[b];
        read_back[b] <= read_data[b];
      end
    end
  end

  // job state of each branch, clocked at reset and at each step, end or start of a job
  for (genvar b = 0; b < 4; b++) begin : g_job
    logic job_clk;

    ntc_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (rst || op_valid[b] || job_last[b] || start_writeback[b] || start_load[b]
                    || (pend_store && pend_branch == 2'(b)) || (upd_store && upd_branch == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      if (rst) begin
        job[b] <= CLEAR;
        job_count[b] <= '0;
      end else begin
        if (op_valid[b] && !(job[b] == STORE_UPDATE && read_back[b])) begin
          job_count[b] <= job_count[b] + 8'd1;
        end
        if (job_last[b]) begin
          job[b] <= IDLE;
        end else if (start_writeback[b]) begin
          job[b] <= WRITEBACK;
          job_count[b] <= '0;
          job_set[b] <= bank_set[b][!active[b]];
        end else if (start_load[b]) begin
          job[b] <= LOAD;
          job_count[b] <= '0;
          job_set[b] <= switch_req[b] ? switch_set[b] : plan_set;
        end else if (pend_store && pend_branch == 2'(b)) begin
          job[b] <= STORE_COEF;
          job_count[b] <= '0;
          job_set[b] <= pend_set;
        end else if (upd_store && upd_branch == 2'(b)) begin
          job[b] <= STORE_UPDATE;
          job_count[b] <= '0;
          job_set[b] <= upd_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      ram_we[b] <= op_write[b];
      ram_addr[b] <= op_addr[b];
      ram_wdata[b] <= op_data[b];
      read_term[b][0] <= TERM_BITS'(job_count[b]);
      read_term[b][1] <= read_term[b][0];
      read_term[b][2] <= read_term[b][1];
      read_pick[b] <= TERMS'(1) << read_term[b][1];
    end
  end

  // read data, held from the read until the next
  for (genvar b = 0; b < 4; b++) begin : g_read
    logic read_clk;

    ntc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_data[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) ram_q[b] <= ram_rdata[b];
  end

  // coefficient state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      shadow_valid <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_dirty[b] <= '0;
      end
    end else begin
      active <= case_active[rd_case];
      if (pend_apply) begin
        bank_dirty[pend_branch][pend_bank] <= 1'b1;
      end
      if (coef_apply) begin
        bank_dirty[coef_branch][coef_bank] <= 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 2; k++) begin
          if (upd_apply && upd_pick[b][k]) begin
            bank_dirty[b][k] <= 1'b1;
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (job[b] == WRITEBACK && job_last[b]) begin
          bank_dirty[b][!active[b]] <= 1'b0;
        end
        if (start_load[b]) begin
          shadow_valid[b] <= 1'b0;
        end
        if (job[b] == LOAD && job_last[b]) begin
          shadow_valid[b] <= 1'b1;
          bank_dirty[b][!active[b]] <= 1'b0;
        end
      end
    end
  end

  // bank sets, clocked at reset and at the start of a load
  logic set_clk;

  ntc_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (rst || (|start_load)),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_set[b][0] <= '0;
        bank_set[b][1] <= '0;
      end else if (start_load[b]) begin
        bank_set[b][!active[b]] <= switch_req[b] ? switch_set[b] : plan_set;
      end
    end
  end

  // words for the copies, zero in reset. A COEF packet and an update never land in the same
  // cycle, because an update waits while a packet is held or commits, and a packet commits
  // only while none is held and no update waits, so the packet flags pick the word.
  logic [TERMS-1:0][31:0] packet_word;
  logic [TERMS-1:0][31:0] write_word;
  logic [31:0]            load_word [4];

  assign packet_word = pend_valid ? pend_words : coef_words;
  assign write_word = rst ? '0 : (pend_valid || coef_valid) ? packet_word : upd_result;

  for (genvar b = 0; b < 4; b++) begin : g_load_word
    assign load_word[b] = rst ? '0 : ram_q[b];
  end

  // coefficient registers, one clock gate per branch, copy and term, so a term that is not
  // written needs no hold path. Each term is written from its own block into words, which
  // keeps the register names of the copy.
  for (genvar b = 0; b < 4; b++) begin : g_branch
    for (genvar k = 0; k < 2; k++) begin : g_copy
      logic                   take_packet;
      logic                   take_update;
      logic                   take_load;
      logic [TERMS-1:0][31:0] words;

      assign take_packet = (pend_apply && pend_branch == 2'(b) && pend_bank == 1'(k))
                        || (coef_apply && coef_branch == 2'(b) && coef_bank == 1'(k));
      assign take_update = upd_apply && upd_pick[b][k];
      assign take_load = job[b] == LOAD && read_back[b] && active[b] != 1'(k);

      for (genvar j = 0; j < TERMS; j++) begin : g_term
        logic load_term;
        logic term_clk;

        assign load_term = take_load && read_pick[b][j];

        ntc_clock_gate u_term_gate (
          .clk         (clk),
          .enable      (rst || take_packet || take_update || load_term),
          .test_enable (scan_en),
          .gated_clk   (term_clk)
        );

        always_ff @(posedge term_clk) begin
          words[j] <= load_term ? load_word[b] : write_word[j];
        end
      end

      assign bank[b][k] = words;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_store
    ntc_sram_256x32 u_store (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ram_ce[b]),
      .we          (ram_we[b]),
      .addr        (ram_addr[b]),
      .wdata       (ram_wdata[b]),
      .rdata       (ram_rdata[b])
    );
  end

  // the choice for a marker is made a cycle ahead for the slot count that follows the last
  // marker, and a second COEF packet must not arrive while an earlier one is still held
  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      assert (!(rd_valid && rd_marker) || rd_slot_count == (seen_slot ? commit_slot : expect_slot));
      assert (!(coef_valid && pend_valid && !pend_clear));
    end
  end

endmodule
