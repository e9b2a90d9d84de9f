`timescale 1ns/1ps

// Bound to the FIFOs' storage macro, whose enables are the FIFO read and write strobes, because
// the macro and its instance name remain in a flattened design.
module ntc_latency_check (
  input logic read_clock,
  input logic read_enable,
  input logic write_clock,
  input logic write_enable
);

  import ntc_latency_pkg::*;

  int receive_branch = -1;
  int residual_branch = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    receive_branch = fifo_branch(path, "rx_fifo");
    residual_branch = fifo_branch(path, "res_fifo");
    if (receive_branch >= 0) receive_fifos++;
    if (residual_branch >= 0) residual_fifos++;
  end

  always @(posedge read_clock)
    if (receive_branch >= 0 && read_enable === 1'b1) note_read(receive_branch, $realtime);

  always @(posedge write_clock)
    if (residual_branch >= 0 && write_enable === 1'b1) note_write(residual_branch, $realtime);

endmodule

bind fakeregfile_64x64 ntc_latency_check u_latency_check (
  .read_clock   (rclk),
  .read_enable  (ren_in),
  .write_clock  (wclk),
  .write_enable (wen_in)
);
