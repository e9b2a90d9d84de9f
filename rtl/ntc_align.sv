module ntc_align (
  input  logic            clk,
  input  logic            rst,
  input  logic            flush,
  input  logic            scan_en,
  input  logic [31:0]     newest_time,
  input  logic            cancel_mode_next,
  input  logic [9:0]      cfg_coarse,
  input  logic [3:0][5:0] cfg_int_delay,
  input  logic [3:0]      cfg_branch_en,
  input  logic            cfg_window_commit,
  input  logic            wr_valid,
  input  logic [31:0]     wr_time,
  input  logic [63:0]     wr_data,
  output logic            wr_ready,
  output logic            wr_empty,
  input  logic            rd_valid,
  input  logic [1:0]      rd_branch,
  input  logic [31:0]     rd_time,
  output logic            out_valid,
  output logic [1:0]      out_branch,
  output logic [31:0]     out_sample
);

  // ECO 3: a window commit delayed by one, two and three cycles. A read that the buffer receives
  // in the commit cycle or the two after it reads zero, since its time was taken from the old
  // configuration and in_window reads the new one. In the third cycle oldest holds the new
  // COARSE with the old largest INT_DELAY, so the base takes no step then. No reset: the
  // chain is clear three cycles into a reset.
  logic [2:0] commit_q;

  always_ff @(posedge clk) commit_q <= {commit_q[1:0], cfg_window_commit};

  // oldest sample still needed. newest_time runs one ahead of the newest issued sample from
  // the issue of a sample's last branch to that of the next sample's first, so reach is one more
  // in cancel mode; the increment is selected last, since cancel_mode_next comes late.
  logic [5:0]  max_delay, max_delay_q;
  logic [10:0] reach, reach_base;
  logic [31:0] oldest;

  assign reach_base = 11'(cfg_coarse) + 11'(max_delay_q) + 11'd3;

  always_comb begin
    max_delay = '0;
    for (int b = 0; b < 4; b++)
      if (cfg_branch_en[b] && cfg_int_delay[b] > max_delay) max_delay = cfg_int_delay[b];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      max_delay_q <= '0;
      reach <= 11'd3;
      oldest <= '0;
    end else begin
      max_delay_q <= max_delay;
      reach <= cancel_mode_next ? reach_base + 11'd1 : reach_base;
      oldest <= newest_time - 32'(reach);
    end
  end

  // window base: entries are valid only for times in [base, base + 1023]. the base follows
  // oldest by one step every other cycle, and each step invalidates the address that leaves.
  logic [31:0]   base, base_distance;
  logic          step_up, step_down, jump;
  logic [9:0]    step_addr;
  logic [31:0]   jump_base;
  logic          moving;
  logic          clear_all;
  logic [1023:0] valid;

  assign base_distance = oldest - base;
  assign moving = step_up || step_down || jump;
  assign clear_all = flush || jump;

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
      step_up <= 1'b0;
      step_down <= 1'b0;
      jump <= 1'b0;
    end else if (flush) begin
      base <= oldest;
      step_up <= 1'b0;
      step_down <= 1'b0;
      jump <= 1'b0;
    end else if (moving) begin
      if (step_up) base <= base + 32'd1;
      if (step_down) base <= base - 32'd1;
      if (jump) base <= jump_base;
      step_up <= 1'b0;
      step_down <= 1'b0;
      jump <= 1'b0;
    end else if (base_distance != '0 && !commit_q[2]) begin
      step_up <= base_distance[31:10] == '0;
      step_down <= &base_distance[31:10];
      jump <= base_distance[31:10] != '0 && !(&base_distance[31:10]);
    end
  end

  always_ff @(posedge clk) begin
    if (!moving) begin
      step_addr <= (base_distance[31] ? base[9:0] - 10'd1 : base[9:0]);
      jump_base <= oldest;
    end
  end

  // two-beat write queue
  logic [1:0][31:0] queue_time;
  logic [1:0][63:0] queue_data;
  logic [1:0]       queue_count;
  logic             push, pop;

  assign wr_ready = queue_count != 2'd2;
  assign wr_empty = queue_count == 2'd0;
  assign push = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) queue_count <= '0;
    else queue_count <= queue_count + 2'(push) - 2'(pop);
  end

  // queue entries, each clocked only when it loads
  logic       push_head, push_tail;
  logic [1:0] queue_clk;

  assign push_head = push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop));
  assign push_tail = push && !push_head;

  ntc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || push_head),
    .test_enable (scan_en),
    .gated_clk   (queue_clk[0])
  );

  ntc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push_tail),
    .test_enable (scan_en),
    .gated_clk   (queue_clk[1])
  );

  always_ff @(posedge queue_clk[0]) begin
    queue_time[0] <= push_head ? wr_time : queue_time[1];
    queue_data[0] <= push_head ? wr_data : queue_data[1];
  end

  always_ff @(posedge queue_clk[1]) begin
    queue_time[1] <= wr_time;
    queue_data[1] <= wr_data;
  end

  // write decision for the two samples of the head beat. a sample must lie in the window of
  // oldest as well as in that of the base: while the base steps down, the top of its window
  // still reaches above oldest + 1023, and those addresses are cleared by the coming steps.
  logic [1:0][31:0] sample_time;
  logic [1:0]       sample_write, sample_wait;
  logic [1:0]       read_bank;
  logic             conflict;

  assign read_bank = rd_time[1:0];

  always_comb begin
    conflict = 1'b0;
    for (int s = 0; s < 2; s++) begin
      logic        early;
      logic [21:0] from_oldest, from_base;
      sample_time[s] = queue_time[0] + 32'(s);
      early = 1'((sample_time[s] - oldest) >> 31);
      from_oldest = 22'((sample_time[s] - oldest) >> 10);
      from_base = 22'((sample_time[s] - base) >> 10);
      sample_write[s] = from_oldest == '0 && from_base == '0;
      sample_wait[s] = !early && !sample_write[s];
      if (rd_valid && sample_write[s] && sample_time[s][1:0] == read_bank) conflict = 1'b1;
    end
  end

  // a downward step or a jump changes which time an address stands for, so writes wait
  assign pop = queue_count != 2'd0 && !flush && !step_down && !jump && !(|sample_wait) && !conflict;

  // bank ports, driven from registers
  logic [3:0]       bank_ce, bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][31:0] bank_wdata, bank_rdata;
  logic [1:0]       mark;
  logic [1:0][9:0]  mark_addr;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      bank_ce[k] <= 1'b0;
      bank_we[k] <= 1'b0;
      if (rd_valid && read_bank == 2'(k)) begin
        bank_ce[k] <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (pop && sample_write[s] && sample_time[s][1:0] == 2'(k)) begin
          bank_ce[k] <= 1'b1;
          bank_we[k] <= 1'b1;
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      mark[s] <= pop && sample_write[s];
      mark_addr[s] <= sample_time[s][9:0];
    end
  end

  // bank address and write data, gated per bank by the read and the writes that address it
  for (genvar k = 0; k < 4; k++) begin : g_port
    logic [1:0] write_sample;
    logic       address_clk;
    logic       data_clk;

    for (genvar s = 0; s < 2; s++) begin : g_sample
      assign write_sample[s] = pop && sample_write[s] && sample_time[s][1:0] == 2'(k);
    end

    ntc_clock_gate u_address_gate (
      .clk         (clk),
      .enable      ((rd_valid && read_bank == 2'(k)) || (|write_sample)),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    ntc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (|write_sample),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_addr[k] <= write_sample[1] ? sample_time[1][9:2] : write_sample[0] ? sample_time[0][9:2] : rd_time[9:2];
    end

    always_ff @(posedge data_clk) begin
      bank_wdata[k] <= write_sample[1] ? queue_data[0][63:32] : queue_data[0][31:0];
    end
  end

  ntc_sram_256x32 u_bank0 (
    .clk (clk), .test_enable (scan_en), .ce (bank_ce[0]), .we (bank_we[0]), .addr (bank_addr[0]),
    .wdata (bank_wdata[0]), .rdata (bank_rdata[0])
  );

  ntc_sram_256x32 u_bank1 (
    .clk (clk), .test_enable (scan_en), .ce (bank_ce[1]), .we (bank_we[1]), .addr (bank_addr[1]),
    .wdata (bank_wdata[1]), .rdata (bank_rdata[1])
  );

  ntc_sram_256x32 u_bank2 (
    .clk (clk), .test_enable (scan_en), .ce (bank_ce[2]), .we (bank_we[2]), .addr (bank_addr[2]),
    .wdata (bank_wdata[2]), .rdata (bank_rdata[2])
  );

  ntc_sram_256x32 u_bank3 (
    .clk (clk), .test_enable (scan_en), .ce (bank_ce[3]), .we (bank_we[3]), .addr (bank_addr[3]),
    .wdata (bank_wdata[3]), .rdata (bank_rdata[3])
  );

  // valid bits: a written entry is marked one cycle after the write decision and a clear in
  // that cycle wins, so an entry that left the window meanwhile stays invalid
  // one gate per 32 entries, open for every clear or mark that can reach them
  for (genvar g = 0; g < 32; g++) begin : g_valid
    logic valid_clk;

    ntc_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (rst || clear_all || ((step_up || step_down) && step_addr[9:5] == 5'(g))
                    || (mark[0] && mark_addr[0][9:5] == 5'(g)) || (mark[1] && mark_addr[1][9:5] == 5'(g))),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      for (int a = 32 * g; a < 32 * g + 32; a++) begin
        if (rst || clear_all) valid[a] <= 1'b0;
        else if ((step_up || step_down) && step_addr == 10'(a)) valid[a] <= 1'b0;
        else if ((mark[0] && mark_addr[0] == 10'(a)) || (mark[1] && mark_addr[1] == 10'(a))) valid[a] <= 1'b1;
      end
    end
  end

  // read: the valid lookup is split over the issue cycle and the next, data from the bank two
  // cycles after the issue. in_window: the read's INT_DELAY at most 3 beyond the largest
  // enabled one; an entry below the window may still be valid while the base trails oldest.
  logic [21:0] read_offset;
  logic        read_valid_q, out_valid_q;
  logic [1:0]  read_branch_q;
  logic [31:0] read_word_q;
  logic [4:0]  read_bit_q;
  logic        read_hit_q;
  logic [1:0]  read_bank_q;
  logic [3:0]  out_select;
  logic        in_window;

  assign read_offset = 22'((rd_time - base) >> 10);
  assign in_window = 7'(cfg_int_delay[read_branch_q]) <= 7'(max_delay_q) + 7'd3;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid;
      out_valid_q <= read_valid_q;
    end
    read_branch_q <= rd_branch;
    out_branch <= read_branch_q;
    read_word_q <= valid[32 * rd_time[9:5] +: 32];
    read_bit_q <= rd_time[4:0];
    read_hit_q <= rd_valid && read_offset == '0;
    read_bank_q <= read_bank;
    for (int k = 0; k < 4; k++)
      out_select[k] <= read_hit_q && !(|commit_q) && in_window && read_word_q[read_bit_q] && read_bank_q == 2'(k);
  end

  assign out_valid = out_valid_q;

  always_comb begin
    out_sample = '0;
    for (int k = 0; k < 4; k++) out_sample |= bank_rdata[k] & {32{out_select[k]}};
  end

endmodule
