module ntc_regfile_64x64 #(
  parameter bit GATE_WRITE = 1'b0,
  parameter bit GATE_READ = 1'b0
) (
  input  logic        test_enable,
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic wr_ram_clk, rd_ram_clk;

  // each clock pin of the macro draws its full energy on every edge, so the pin on the core
  // clock is gated by its enable
  if (GATE_WRITE) begin : g_write_gate
    ntc_clock_gate u_clock_gate (
      .clk         (wr_clk),
      .enable      (wr_en),
      .test_enable (test_enable),
      .gated_clk   (wr_ram_clk)
    );
  end else begin : g_write_clock
    assign wr_ram_clk = wr_clk;
  end

  if (GATE_READ) begin : g_read_gate
    ntc_clock_gate u_clock_gate (
      .clk         (rd_clk),
      .enable      (rd_en),
      .test_enable (test_enable),
      .gated_clk   (rd_ram_clk)
    );
  end else begin : g_read_clock
    assign rd_ram_clk = rd_clk;
  end

  fakeregfile_64x64 u_ram (
    .wclk      (wr_ram_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rd_ram_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
