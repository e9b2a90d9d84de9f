module ntc_cvt_port (
  input  logic             clk,
  input  logic             rst,
  input  logic [127:0]     rx_data,
  input  logic             rx_valid,
  input  logic             rx_slot,
  output logic [127:0]     res_data,
  output logic             res_valid,
  output logic             res_slot,
  output logic [3:0]       res_update,
  input  logic [3:0]       rx_fifo_open,
  input  logic [3:0]       rx_fifo_full,
  output logic             rx_fifo_wr_en,
  output logic [3:0][32:0] rx_fifo_wr_data,
  input  logic [3:0]       res_fifo_open,
  input  logic [3:0]       res_fifo_empty,
  output logic             res_fifo_rd_en,
  input  logic [3:0][33:0] res_fifo_rd_data
);

  // receive pins
  logic [127:0] rx_data_q;
  logic         rx_valid_q, rx_slot_q;
  logic         rx_enable;

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
    rx_slot_q <= rx_slot;
    if (rst) begin
      rx_valid_q <= 1'b0;
      rx_enable <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_enable <= &rx_fifo_open;
    end
  end

  // one write enable for the four receive FIFOs
  assign rx_fifo_wr_en = rx_valid_q && rx_enable && (&rx_fifo_open) && !(|rx_fifo_full);

  always_comb begin
    for (int b = 0; b < 4; b++) rx_fifo_wr_data[b] = {rx_slot_q, rx_data_q[32 * b +: 32]};
  end

  // residual words, the four FIFOs read together
  logic res_read_q;

  assign res_fifo_rd_en = (&res_fifo_open) && !(|res_fifo_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_read_q <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      res_read_q <= res_fifo_rd_en;
      res_valid <= res_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (res_read_q) begin
      for (int b = 0; b < 4; b++) res_data[32 * b +: 32] <= res_fifo_rd_data[b][31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_slot <= 1'b0;
      res_update <= '0;
    end else if (res_read_q) begin
      for (int b = 0; b < 4; b++) res_update[b] <= res_fifo_rd_data[b][33];
      res_slot <= res_fifo_rd_data[0][32];
    end
  end

endmodule
