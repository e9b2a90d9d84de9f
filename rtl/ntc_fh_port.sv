module ntc_fh_port (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] fh_data,
  input  logic        fh_valid,
  output logic        fh_ready,
  input  logic        fifo_open,
  input  logic [6:0]  fifo_wr_count,
  output logic        fifo_wr_en,
  output logic [63:0] fifo_wr_data
);

  // ready drops one cycle after the count reaches 60 and up to two more beats are then on
  // their way (pins and input register), so the FIFO never holds more than 62
  localparam int READY_LIMIT = 60;

  logic beat_q;

  always_ff @(posedge clk) begin
    fifo_wr_data <= fh_data;
    if (rst) begin
      beat_q <= 1'b0;
      fh_ready <= 1'b0;
    end else begin
      beat_q <= fh_valid && fh_ready;
      fh_ready <= fifo_open && fifo_wr_count < 7'(READY_LIMIT);
    end
  end

  assign fifo_wr_en = beat_q && fifo_open;

endmodule
