module ntc_coef
  import ntc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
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
  output logic                   upd_ready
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

  function automatic logic [3:0] due(input logic [3:0] valid, input logic [3:0][15:0] slots,
                                     input logic [15:0] slot_count);
    for (int i = 0; i < 4; i++) begin
      due[i] = valid[i] && $signed(slots[i] - slot_count) <= 0;
    end
  endfunction

  // the latest due entry, of equal slots the later arrival
  function automatic choice_t choose(input logic [3:0] valid, input logic [3:0][15:0] slots,
                                     input logic [3:0][3:0] sets, input logic [15:0] slot_count);
    logic signed [15:0] lead;
    logic signed [15:0] best;
    choose = '0;
    best = '0;
    for (int i = 0; i < 4; i++) begin
      lead = $signed(slots[i] - slot_count);
      if (valid[i] && lead <= 0) begin
        if (!choose.has || lead >= best) begin
          choose.has = 1'b1;
          choose.set = sets[i];
          best = lead;
        end
      end
    end
  endfunction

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

  // power-state queue, index 0 oldest
  logic [3:0]             entry_valid;
  logic [3:0][15:0]       entry_slot;
  logic [3:0][3:0]        entry_set;
  logic                   commit_valid;
  logic [15:0]            commit_slot;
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
  job_t                   job [4];
  logic [7:0]             job_count [4];
  logic [3:0]             job_set [4];
  logic [3:0]             ram_ce;
  logic [3:0]             ram_we;
  logic [7:0]             ram_addr [4];
  logic [31:0]            ram_wdata [4];
  logic [31:0]            ram_rdata [4];
  logic [31:0]            ram_q [4];
  logic [3:0]             read_issue;
  logic [3:0]             read_data;
  logic [3:0]             read_back;
  logic [TERM_BITS-1:0]   read_term [4][3];

  // lane read and switch
  logic                   new_marker;
  choice_t                marker;
  logic                   switch_want;
  logic [3:0]             switch_target;
  logic                   swap_now;
  logic                   switch_done;
  logic [3:0]             rd_active_set;

  // placement of a COEF packet and of an update
  logic                   pend_bank_hit;
  logic                   pend_bank;
  logic                   pend_apply;
  logic                   pend_store;
  logic                   pend_clear;
  logic                   upd_open;
  logic                   upd_bank_hit;
  logic                   upd_bank;
  logic                   upd_apply;
  logic                   upd_store;
  logic [TERMS-1:0][31:0] upd_result;
  logic                   upd_store_done;

  // per-branch sequencer decisions
  logic [3:0]             start_writeback;
  logic [3:0]             start_load;
  logic [3:0]             op_valid;
  logic [3:0]             op_write;
  logic [7:0]             op_addr [4];
  logic [31:0]            op_data [4];
  logic [3:0]             job_last;

  choice_t                plan;
  logic [3:0]             next_valid;
  logic [3:0][15:0]       next_slot;
  logic [3:0][3:0]        next_set;

  always_comb begin
    rd_active_set = bank_set[rd_branch][active[rd_branch]];
    marker = '{has: plan_has, set: plan_set};
    new_marker = rd_valid && rd_marker && !(commit_valid && rd_slot_count == commit_slot);
    if (new_marker && marker.has) begin
      switch_want = 1'b1;
      switch_target = marker.set;
    end else begin
      switch_want = switch_req[rd_branch];
      switch_target = switch_set[rd_branch];
    end
    switch_want = switch_want && rd_valid && (rd_marker || switch_armed[rd_branch]);
    swap_now = switch_want && switch_target != rd_active_set
             && job[rd_branch] == IDLE && shadow_valid[rd_branch]
             && bank_set[rd_branch][!active[rd_branch]] == switch_target
             && !(pend_valid && pend_branch == rd_branch);
    switch_done = switch_want && (switch_target == rd_active_set || swap_now);
  end

  // queue after this cycle's marker and entry
  always_comb begin
    logic [3:0] keep;
    int count;
    keep = entry_valid & ~(new_marker ? due(entry_valid, entry_slot, rd_slot_count) : 4'd0);
    next_valid = '0;
    next_slot = entry_slot;
    next_set = entry_set;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (keep[i]) begin
        next_valid[count] = 1'b1;
        next_slot[count] = entry_slot[i];
        next_set[count] = entry_set[i];
        count = count + 1;
      end
    end
    if (state_valid && count < 4) begin
      next_valid[count] = 1'b1;
      next_slot[count] = state_slot;
      next_set[count] = state_set;
    end
  end

  // entry for the next marker, from the queue as it will be in the next cycle
  assign plan = choose(next_valid, next_slot, next_set,
                       new_marker ? rd_slot_count + 16'd1 : commit_valid ? commit_slot + 16'd1 : 16'd0);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid <= '0;
      commit_valid <= 1'b0;
      plan_has <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      if (new_marker) begin
        commit_valid <= 1'b1;
      end
      plan_has <= plan.has;
    end
  end

  always_ff @(posedge clk) begin
    entry_slot <= next_slot;
    entry_set <= next_set;
    plan_set <= plan.set;
    if (new_marker) begin
      commit_slot <= rd_slot_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_req <= '0;
      switch_armed <= '0;
      for (int b = 0; b < 4; b++) begin
        switch_set[b] <= '0;
      end
    end else begin
      if (new_marker && marker.has) begin
        switch_req <= '1;
        switch_armed <= '0;
        for (int b = 0; b < 4; b++) begin
          switch_set[b] <= marker.set;
        end
      end
      if (rd_valid) begin
        if (switch_done) begin
          switch_req[rd_branch] <= 1'b0;
        end else if (rd_marker) begin
          switch_armed[rd_branch] <= 1'b1;
        end
      end
    end
  end

  // lane read
  always_ff @(posedge clk) begin
    rd_coef <= bank[rd_branch][active[rd_branch] ^ swap_now];
    rd_set <= swap_now ? switch_target : rd_active_set;
  end

  // COEF packet placement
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

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (coef_valid) begin
      pend_valid <= 1'b1;
    end else if (pend_clear) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      pend_branch <= coef_branch;
      pend_set <= coef_set;
      pend_words <= coef_words;
    end
  end

  // update placement, after any COEF packet that came first
  always_comb begin
    upd_open = upd_valid && !upd_ready && !pend_valid && init_done && job[upd_branch] != STORE_UPDATE;
    upd_bank_hit = 1'b0;
    upd_bank = active[upd_branch];
    if (bank_set[upd_branch][active[upd_branch]] == upd_set) begin
      upd_bank_hit = 1'b1;
    end else if (job[upd_branch] == IDLE && shadow_valid[upd_branch]
                 && bank_set[upd_branch][!active[upd_branch]] == upd_set) begin
      upd_bank_hit = 1'b1;
      upd_bank = !active[upd_branch];
    end
    upd_apply = upd_open && upd_bank_hit;
    upd_store = upd_open && !upd_bank_hit && job[upd_branch] == IDLE;
    for (int j = 0; j < TERMS; j++) begin
      upd_result[j] = add_change(bank[upd_branch][upd_bank][j], upd_dw[j]);
    end
    upd_store_done = job[upd_branch] == STORE_UPDATE && job_last[upd_branch];
  end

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
      busy = (pend_valid && pend_branch == 2'(b))
          || (upd_valid && !upd_ready && upd_branch == 2'(b));
      start_writeback[b] = 1'b0;
      start_load[b] = 1'b0;
      if (job[b] == IDLE && !busy && target_has && init_done
          && target != bank_set[b][active[b]]
          && !(shadow_valid[b] && bank_set[b][!active[b]] == target)) begin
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
    for (int b = 0; b < 4; b++) begin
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
          op_data[b] = bank[b][!active[b]][term];
          job_last[b] = job_count[b] == 8'(TERMS - 1);
        end
        STORE_COEF: begin
          op_valid[b] = 1'b1;
          op_data[b] = pend_words[term];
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
            op_data[b] = add_change(ram_q[b], upd_dw[read_term[b][2]]);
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
      for (int b = 0; b < 4; b++) begin
        job[b] <= CLEAR;
        job_count[b] <= '0;
      end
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
      if (read_data[b]) begin
        ram_q[b] <= ram_rdata[b];
      end
    end
  end

  // coefficient registers
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      shadow_valid <= '0;
      for (int b = 0; b < 4; b++) begin
        bank[b][0] <= '0;
        bank[b][1] <= '0;
        bank_set[b][0] <= '0;
        bank_set[b][1] <= '0;
        bank_dirty[b] <= '0;
      end
    end else begin
      if (swap_now) begin
        active[rd_branch] <= !active[rd_branch];
      end
      if (pend_apply) begin
        bank[pend_branch][pend_bank] <= pend_words;
        bank_dirty[pend_branch][pend_bank] <= 1'b1;
      end
      if (upd_apply) begin
        bank[upd_branch][upd_bank] <= upd_result;
        bank_dirty[upd_branch][upd_bank] <= 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        if (job[b] == WRITEBACK && job_last[b]) begin
          bank_dirty[b][!active[b]] <= 1'b0;
        end
        if (start_load[b]) begin
          shadow_valid[b] <= 1'b0;
          bank_set[b][!active[b]] <= switch_req[b] ? switch_set[b] : plan_set;
        end
        if (job[b] == LOAD && read_back[b]) begin
          bank[b][!active[b]][read_term[b][2]] <= ram_q[b];
        end
        if (job[b] == LOAD && job_last[b]) begin
          shadow_valid[b] <= 1'b1;
          bank_dirty[b][!active[b]] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_store
    ntc_sram_256x32 u_store (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata (ram_wdata[b]),
      .rdata (ram_rdata[b])
    );
  end

  // the choice for a marker is made a cycle ahead for the slot count that follows the last
  // marker, and a second COEF packet must not arrive while an earlier one is still held
  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      assert (!new_marker || rd_slot_count == (commit_valid ? commit_slot + 16'd1 : 16'd0));
      assert (!(coef_valid && pend_valid && !pend_clear));
    end
  end

endmodule
