module ntc_snapshot
  import ntc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
  input  logic                   scan_en,
  input  logic                   snap_coming,
  input  logic                   snap_valid,
  input  logic [1:0]             snap_branch,
  input  logic [3:0]             snap_set,
  input  logic [TERMS-1:0][27:0] snap_u,
  input  logic [23:0]            snap_e,
  output logic                   q_valid,
  output logic [1:0]             q_branch,
  output logic [3:0]             q_set,
  input  logic                   q_pop,
  output logic                   q_data_valid,
  output logic [TERMS-1:0][27:0] q_u,
  output logic [23:0]            q_e
);

  localparam int ROW_BITS = SNAP_BANKS * 46;

  // queue state
  logic [4:0]       head;
  logic [4:0]       tail;
  logic [5:0]       count;
  logic [1:0]       tag_branch [32];
  logic [3:0]       tag_set [32];

  // macro inputs
  logic             ram_ce;
  logic             ram_we;
  logic [4:0]       ram_addr;
  logic [ROW_BITS-1:0] ram_wdata;
  logic [ROW_BITS-1:0] ram_rdata;
  logic             read_pending;

  // a snapshot is written in the cycle after it arrives, so the head is held back in that
  // cycle to keep a pop from taking the port the write needs. it is also held back a cycle
  // earlier, because the engine registers its pop and would otherwise pop with the arrival.
  assign q_valid = (count != '0) && !snap_valid && !snap_coming;
  assign q_branch = tag_branch[head];
  assign q_set = tag_set[head];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (snap_valid) begin
        tail <= tail + 5'd1;
      end
      if (q_pop) begin
        head <= head + 5'd1;
      end
      count <= count + 6'(snap_valid) - 6'(q_pop);
    end
  end

  // tags
  logic tag_clk;

  ntc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (snap_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_branch[tail] <= snap_branch;
    tag_set[tail] <= snap_set;
  end

  // port schedule
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= snap_valid || q_pop;
      ram_we <= snap_valid;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= snap_valid ? tail : head;
    ram_wdata <= ROW_BITS'({snap_e, snap_u});
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pending <= 1'b0;
      q_data_valid <= 1'b0;
    end else begin
      read_pending <= q_pop;
      q_data_valid <= read_pending;
    end
  end

  for (genvar bank = 0; bank < SNAP_BANKS; bank++) begin : g_bank
    ntc_sram_32x46 u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ram_ce),
      .we          (ram_we),
      .addr        (ram_addr),
      .wdata       (ram_wdata[46*bank +: 46]),
      .rdata       (ram_rdata[46*bank +: 46])
    );
  end

  assign {q_e, q_u} = ram_rdata[SNAP_BITS-1:0];

  if (ROW_BITS > SNAP_BITS) begin : g_pad
    logic [ROW_BITS-SNAP_BITS-1:0] unused_pad;
    assign unused_pad = ram_rdata[ROW_BITS-1:SNAP_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      assert (!(q_pop && (count == '0 || snap_valid)));
      assert (!(snap_valid && count == 6'd32));
    end
  end

endmodule
