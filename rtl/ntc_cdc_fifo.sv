module ntc_cdc_fifo #(
  parameter int WIDTH = 64,
  parameter bit GATE_WRITE = 1'b0,
  parameter bit GATE_READ = 1'b0
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_hold,
  output logic             wr_open,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [6:0]       wr_count,
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_hold,
  output logic             rd_open,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic [6:0]       rd_count,
  output logic             rd_empty
);

  // handshake levels and pointers, one set per side
  logic       wr_req, wr_ack, rd_req, rd_ack;
  logic [6:0] wr_ptr, wr_gray, rd_ptr, rd_gray;
  logic       rd_req_at_wr, rd_ack_at_wr, wr_req_at_rd, wr_ack_at_rd;
  logic [6:0] rd_gray_at_wr, wr_gray_at_rd;
  logic [6:0] rd_ptr_at_wr, wr_ptr_at_rd;
  logic [6:0] rd_gray_decoded, wr_gray_decoded;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rd_gray_decoded[i] = ^(rd_gray_at_wr >> i);
      wr_gray_decoded[i] = ^(wr_gray_at_rd >> i);
    end
  end

  ntc_sync #(.WIDTH(9)) u_wr_sync (
    .clk (wr_clk),
    .d   ({rd_req, rd_ack, rd_gray}),
    .q   ({rd_req_at_wr, rd_ack_at_wr, rd_gray_at_wr})
  );

  ntc_sync #(.WIDTH(9)) u_rd_sync (
    .clk (rd_clk),
    .d   ({wr_req, wr_ack, wr_gray}),
    .q   ({wr_req_at_rd, wr_ack_at_rd, wr_gray_at_rd})
  );

  // write side
  // a request is held until the far side acknowledges it, and an acknowledge stays high
  // while its own side requests, so neither side can open before both have been cleared.
  // pointers are cleared only once the far side is closed, never by the reset itself,
  // because a jump seen bit by bit by an open far side would read as a false count.
  logic       wr_stop, wr_open_next, wr_clear, wr_write;
  logic [6:0] wr_ptr_next, wr_diff;

  assign wr_stop = wr_rst | wr_hold;
  assign wr_open_next = !wr_stop && !wr_req && !wr_ack && !rd_req_at_wr && !rd_ack_at_wr;
  assign wr_clear = !wr_open_next && (rd_req_at_wr || rd_ack_at_wr);
  assign wr_write = wr_en && wr_open && !wr_full;
  assign wr_ptr_next = wr_ptr + 7'd1;
  assign wr_diff = wr_ptr - rd_ptr_at_wr;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_req <= 1'b1;
      wr_ack <= 1'b1;
      wr_open <= 1'b0;
    end else begin
      wr_req <= wr_stop || (wr_req && !(rd_ack_at_wr && wr_gray == '0));
      wr_ack <= wr_stop || wr_req || rd_req_at_wr;
      wr_open <= wr_open_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst || !wr_open_next) begin
      rd_ptr_at_wr <= '0;
      wr_count <= '0;
      wr_full <= 1'b0;
    end else begin
      rd_ptr_at_wr <= rd_gray_decoded;
      wr_count <= wr_write ? wr_diff + 7'd1 : wr_diff;
      wr_full <= wr_write ? wr_diff == 7'd63 : wr_diff == 7'd64;
    end
  end

  // read side
  logic       rd_stop, rd_open_next, rd_clear, rd_read;
  logic [6:0] rd_ptr_next, rd_diff;

  assign rd_stop = rd_rst | rd_hold;
  assign rd_open_next = !rd_stop && !rd_req && !rd_ack && !wr_req_at_rd && !wr_ack_at_rd;
  assign rd_clear = !rd_open_next && (wr_req_at_rd || wr_ack_at_rd);
  assign rd_read = rd_en && rd_open && !rd_empty;
  assign rd_ptr_next = rd_ptr + 7'd1;
  assign rd_diff = wr_ptr_at_rd - rd_ptr;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_req <= 1'b1;
      rd_ack <= 1'b1;
      rd_open <= 1'b0;
    end else begin
      rd_req <= rd_stop || (rd_req && !(wr_ack_at_rd && rd_gray == '0));
      rd_ack <= rd_stop || rd_req || wr_req_at_rd;
      rd_open <= rd_open_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_read) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst || !rd_open_next) begin
      wr_ptr_at_rd <= '0;
      rd_count <= '0;
      rd_empty <= 1'b1;
    end else begin
      wr_ptr_at_rd <= wr_gray_decoded;
      rd_count <= rd_read ? rd_diff - 7'd1 : rd_diff;
      rd_empty <= rd_read ? rd_diff == 7'd1 : rd_diff == 7'd0;
    end
  end

  // storage
  logic [63:0] wr_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] rd_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    wr_word = '0;
    wr_word[WIDTH-1:0] = wr_data;
  end

  assign rd_data = rd_word[WIDTH-1:0];

  ntc_regfile_64x64 #(
    .GATE_WRITE (GATE_WRITE),
    .GATE_READ  (GATE_READ)
  ) u_regfile (
    .test_enable (scan_en),
    .wr_clk      (wr_clk),
    .wr_en       (wr_write),
    .wr_addr     (wr_ptr[5:0]),
    .wr_data     (wr_word),
    .rd_clk      (rd_clk),
    .rd_en       (rd_read),
    .rd_addr     (rd_ptr[5:0]),
    .rd_data     (rd_word)
  );

endmodule
