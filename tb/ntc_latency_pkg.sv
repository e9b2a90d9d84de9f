`timescale 1ns/1ps

package ntc_latency_pkg;

  // limit from the specification's lane cycle table
  localparam int RECEIVE_TO_RESIDUAL_MAX = 9;

  // a lost sample makes every later one of its branch late, so only the first errors of each kind
  // are printed
  localparam int ERRORS_PRINTED = 10;

  bit enabled = 1'b0;
  real core_period = 0.0;
  int receive_fifos = 0;
  int residual_fifos = 0;
  real read_time [4][$];
  longint samples = 0;
  int largest = -1;
  int late_writes = 0;
  int unmatched_writes = 0;
  int errors = 0;

  // The testbench starts the count while the lane is empty, and only in runs where no reset can
  // discard a sample in flight.
  function automatic void start(real period);
    core_period = period;
    for (int b = 0; b < 4; b++) read_time[b].delete();
    enabled = 1'b1;
  endfunction

  function automatic int cycles_between(real earlier, real later);
    return int'($floor((later - earlier) / core_period + 0.5));
  endfunction

  function automatic void note_read(int branch, real now);
    if (enabled) read_time[branch].push_back(now);
  endfunction

  function automatic void note_write(int branch, real now);
    int latency;
    if (!enabled) return;
    if (read_time[branch].size() == 0) begin
      errors++;
      unmatched_writes++;
      if (unmatched_writes <= ERRORS_PRINTED)
        $error("receive to residual: residual FIFO %0d written at %0.3f ns with no receive FIFO read outstanding",
               branch, now);
      return;
    end
    latency = cycles_between(read_time[branch].pop_front(), now);
    samples++;
    if (latency > largest) largest = latency;
    if (latency > RECEIVE_TO_RESIDUAL_MAX) begin
      errors++;
      late_writes++;
      if (late_writes <= ERRORS_PRINTED)
        $error("receive to residual: branch %0d sample written at %0.3f ns, %0d core_clk cycles after its receive FIFO read, limit %0d",
               branch, now, latency, RECEIVE_TO_RESIDUAL_MAX);
    end
  endfunction

  function automatic int outstanding(int branch);
    return read_time[branch].size();
  endfunction

  // branch of a FIFO named in the instance path, or -1
  function automatic int fifo_branch(string path, string name);
    int length;
    byte digit;
    length = name.len();
    for (int i = 0; i + length < path.len(); i++) begin
      digit = path[i + length];
      if (path.substr(i, i + length - 1) == name && digit >= "0" && digit <= "3") return int'(digit - "0");
    end
    return -1;
  endfunction

endpackage
