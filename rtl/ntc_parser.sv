module ntc_parser
  import ntc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [6:0]                  fh_count,
  output logic                        fh_rd_en,
  input  logic [63:0]                 fh_rd_data,
  input  logic [31:0]                 newest_time,
  input  logic                        newest_lag,
  output logic                        wr_valid,
  output logic [31:0]                 wr_time,
  output logic [63:0]                 wr_data,
  input  logic                        wr_ready,
  input  logic                        wr_empty,
  input  logic [3:0]                  coef_held,
  output logic [9:0]                  cfg_coarse,
  output logic [3:0][5:0]             cfg_int_delay,
  output logic [3:0][3:0]             cfg_frac_delay,
  output logic [3:0][3:0]             cfg_lambda_shift,
  output logic [3:0]                  cfg_branch_en,
  output logic [3:0]                  cfg_adapt_en,
  output logic [15:0]                 cfg_energy_floor,
  output logic                        cfg_window_commit,
  output logic                        state_valid,
  output logic [15:0]                 state_slot,
  output logic [3:0]                  state_set,
  output logic                        coef_valid,
  output logic [1:0]                  coef_branch,
  output logic [3:0]                  coef_set,
  output logic [TERMS-1:0][31:0]      coef_words
);

  typedef enum logic [2:0] {
    HUNT, CHECK, LEAD, SAMPLE, CONFIG, COMMIT, EMIT
  } state_t;

  state_t state;

  // two-beat input queue behind the FIFO read
  logic [1:0][63:0] queue;
  logic [1:0]       queue_count;
  logic             read_q;
  logic             take;
  logic [63:0]      beat;

  assign beat = queue[0];
  assign fh_rd_en = !abort && fh_count != 7'd0 && 2'(queue_count + 2'(read_q)) < 2'd2;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      read_q <= 1'b0;
      queue_count <= '0;
    end else begin
      read_q <= fh_rd_en;
      case ({read_q, take})
        2'b10: queue_count <= queue_count + 2'd1;
        2'b01: queue_count <= queue_count - 2'd1;
        default: ;
      endcase
    end
  end

  // queue entries, each clocked only when it loads
  logic       read_head, read_tail;
  logic [1:0] queue_clk;

  assign read_head = read_q && (queue_count == 2'd0 || (queue_count == 2'd1 && take));
  assign read_tail = read_q && !read_head;

  ntc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take || read_head),
    .test_enable (scan_en),
    .gated_clk   (queue_clk[0])
  );

  ntc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (read_tail),
    .test_enable (scan_en),
    .gated_clk   (queue_clk[1])
  );

  always_ff @(posedge queue_clk[0]) queue[0] <= read_head ? fh_rd_data : queue[1];

  always_ff @(posedge queue_clk[1]) queue[1] <= fh_rd_data;

  // header fields
  logic        header_sample, header_config;
  logic        packet_config;
  logic [7:0]  length;
  logic [31:0] packet_time, lead;
  logic [12:0] lead_limit;

  always_comb begin
    header_sample = beat[63:48] == SYNC && beat[47:44] == TYPE_SAMPLE && beat[43:40] == 4'd0
                    && beat[39:32] != 8'd0 && beat[39:32] <= 8'(SAMPLE_LEN_MAX);
    header_config = beat[63:48] == SYNC && beat[47:44] == TYPE_CONFIG && beat[43:40] == 4'd0
                    && beat[39:32] != 8'd0 && beat[39:32] <= 8'(CONFIG_LEN_MAX) && beat[31:0] == '0;
  end

  // staged configuration, loaded from the live values at the start of a packet
  logic [9:0]            stage_coarse;
  logic [3:0][5:0]       stage_int_delay;
  logic [3:0][3:0]       stage_frac_delay;
  logic [3:0][3:0]       stage_lambda_shift;
  logic [3:0]            stage_branch_en;
  logic [3:0]            stage_adapt_en;
  logic [15:0]           stage_energy_floor;
  logic [15:0][19:0]     stage_state;
  logic [4:0]            stage_state_count;
  logic                  coef_present;
  logic                  packet_bad;

  // command decode
  logic [7:0] opcode;
  logic       command_ok;
  logic [3:0] term;

  assign opcode = beat[63:56];
  assign term = beat[51:48];

  always_comb begin
    case (opcode)
      OP_COARSE: command_ok = beat[55:10] == '0 && beat[9:0] <= 10'(COARSE_MAX);
      OP_DELAY:  command_ok = beat[55:18] == '0 && beat[15:10] == '0;
      OP_LAMBDA: command_ok = beat[55:4] == '0 && beat[3:0] >= 4'd5 && beat[3:0] <= 4'd12;
      OP_LAMBDA_BRANCH: command_ok = beat[55:18] == '0 && beat[15:4] == '0 && beat[3:0] >= 4'd5 && beat[3:0] <= 4'd12;
      OP_ENABLE: command_ok = beat[55:8] == '0;
      OP_FLOOR:  command_ok = beat[55:16] == '0;
      OP_STATE:  command_ok = beat[55:20] == '0;
      OP_COEF:   command_ok = beat[47:34] == '0 && 32'(term) < 32'(TERMS)
                              && !(coef_present && {beat[33:32], beat[55:52]} != {coef_branch, coef_set});
      default:   command_ok = 1'b0;
    endcase
  end

  // a well-formed configuration packet commits only once every payload beat taken ahead of it
  // has been written, so that it cannot overtake samples held back by the window, and a packet
  // with COEF commands only once the coefficient unit holds no earlier one, whose words it would
  // overwrite, with no update waiting there and no preload of its branch due or running
  logic commit_wait;

  assign commit_wait = !packet_bad && (wr_valid || !wr_empty || (coef_present && coef_held[coef_branch]));

  // packet sequencing
  assign take = queue_count != 2'd0 && !abort && (
                  state == HUNT || state == CONFIG ||
                  (state == SAMPLE && (!wr_valid || wr_ready)));

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= HUNT;
      wr_valid <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      state_valid <= 1'b0;
      if (wr_ready) wr_valid <= 1'b0;

      case (state)
        HUNT: if (take && (header_sample || header_config)) state <= CHECK;

        CHECK: state <= packet_config ? CONFIG : LEAD;

        LEAD: state <= ($signed(lead) > $signed({19'd0, lead_limit})) ? HUNT : SAMPLE;

        SAMPLE: if (take) begin
          wr_valid <= 1'b1;
          if (length == 8'd1) state <= HUNT;
        end

        CONFIG: if (take && length == 8'd1) state <= COMMIT;

        COMMIT: if (!commit_wait) state <= (!packet_bad && stage_state_count != '0) ? EMIT : HUNT;

        EMIT: begin
          state_valid <= 1'b1;
          if (stage_state_count == 5'd1) state <= HUNT;
        end

        default: state <= HUNT;
      endcase
    end
  end

  // header registers and payload counters
  always_ff @(posedge clk) begin
    case (state)
      HUNT: begin
        packet_config <= beat[47:44] == TYPE_CONFIG;
        length <= beat[39:32];
        lead_limit <= 13'(MAX_LEAD + 1) - {4'd0, beat[39:32], 1'b0};
      end
      SAMPLE, CONFIG: if (take) length <= length - 8'd1;
      default: ;
    endcase

    // lead against the newest issued sample: the limit is one less where newest_lag is set in
    // CHECK. The limit is odd, so bit 0 is cleared; it is read only in LEAD.
    if (state != HUNT && newest_lag) lead_limit[0] <= 1'b0;
  end

  // packet time, lead and the write beat, each behind the gate of its load
  logic sample_take;
  logic time_clk, lead_clk, write_clk;

  assign sample_take = state == SAMPLE && take;

  ntc_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (state == HUNT || sample_take),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  ntc_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (state == CHECK),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  ntc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sample_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge time_clk) packet_time <= sample_take ? packet_time + 32'd2 : beat[31:0];

  always_ff @(posedge lead_clk) lead <= packet_time - newest_time;

  always_ff @(posedge write_clk) begin
    wr_time <= packet_time;
    wr_data <= beat;
  end

  // staging, clocked only in CHECK, on a command beat and in EMIT
  logic stage_clk;

  ntc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (state == CHECK || (state == CONFIG && take) || state == EMIT),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (state == CHECK) begin
      stage_coarse <= cfg_coarse;
      stage_int_delay <= cfg_int_delay;
      stage_frac_delay <= cfg_frac_delay;
      stage_lambda_shift <= cfg_lambda_shift;
      stage_branch_en <= cfg_branch_en;
      stage_adapt_en <= cfg_adapt_en;
      stage_energy_floor <= cfg_energy_floor;
      stage_state_count <= '0;
      coef_present <= 1'b0;
      packet_bad <= 1'b0;
      coef_words <= '0;
    end else if (state == CONFIG && take) begin
      if (!command_ok) packet_bad <= 1'b1;
      case (opcode)
        OP_COARSE: stage_coarse <= beat[9:0];
        OP_DELAY: begin
          stage_int_delay[beat[17:16]] <= beat[9:4];
          stage_frac_delay[beat[17:16]] <= beat[3:0];
        end
        OP_LAMBDA: stage_lambda_shift <= {4{beat[3:0]}};
        OP_LAMBDA_BRANCH: stage_lambda_shift[beat[17:16]] <= beat[3:0];
        OP_ENABLE: begin
          stage_branch_en <= beat[3:0];
          stage_adapt_en <= beat[7:4];
        end
        OP_FLOOR: stage_energy_floor <= beat[15:0];
        OP_STATE: begin
          stage_state[stage_state_count[3:0]] <= beat[19:0];
          stage_state_count <= stage_state_count + 5'd1;
        end
        OP_COEF: begin
          coef_present <= 1'b1;
          coef_branch <= beat[33:32];
          coef_set <= beat[55:52];
          for (int j = 0; j < TERMS; j++) if (32'(term) == j) coef_words[j] <= beat[31:0];
        end
        default: ;
      endcase
    end else begin
      for (int i = 0; i < 15; i++) stage_state[i] <= stage_state[i + 1];
      stage_state_count <= stage_state_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EMIT) begin
      state_slot <= stage_state[0][15:0];
      state_set <= stage_state[0][19:16];
    end
  end

  // live configuration, cleared only by the core reset and clocked only then or at a commit
  logic cfg_load;
  logic cfg_clk;

  assign cfg_load = state == COMMIT && !abort && !packet_bad && !commit_wait;

  // the coefficient unit takes the words at the edge that loads the fields
  assign coef_valid = cfg_load && coef_present;

  // ECO 3: the packet may move the alignment window. Set on a COARSE or DELAY beat, or on an
  // ENABLE beat whose BRANCH_EN differs from the staged one (ADAPT_EN alone moves nothing), and
  // cleared in CHECK. No reset: CHECK comes before any commit.
  logic window_cmd;

  always_ff @(posedge clk)
    window_cmd <= state != CHECK && (window_cmd || (state == CONFIG && take &&
                  (opcode == OP_COARSE || opcode == OP_DELAY ||
                   (opcode == OP_ENABLE && beat[3:0] != stage_branch_en))));

  assign cfg_window_commit = cfg_load && window_cmd;

  ntc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (rst || cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_coarse <= '0;
      cfg_int_delay <= '0;
      cfg_frac_delay <= '0;
      cfg_lambda_shift <= {4{4'(LAMBDA_RESET)}};
      cfg_branch_en <= '0;
      cfg_adapt_en <= '0;
      cfg_energy_floor <= '0;
    end else begin
      cfg_coarse <= stage_coarse;
      cfg_int_delay <= stage_int_delay;
      cfg_frac_delay <= stage_frac_delay;
      cfg_lambda_shift <= stage_lambda_shift;
      cfg_branch_en <= stage_branch_en;
      cfg_adapt_en <= stage_adapt_en;
      cfg_energy_floor <= stage_energy_floor;
    end
  end

endmodule
