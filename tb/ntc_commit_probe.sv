`timescale 1ns/1ps

// Where each configuration commit falls among the alignment buffer reads. The parser's and the
// buffer's instances count the same core_clk edges from time 0, so their cycle numbers agree.
package ntc_commit_probe_pkg;

  // read cycles against the commit cycle c that a landing gives, c - 10 to c + 3
  localparam int OFFSETS = 6;
  localparam int OFFSET [OFFSETS] = '{-10, -1, 0, 1, 2, 3};
  localparam int LANDINGS_MAX = 4096;

  longint read_cycle [$];
  longint reads_before = 0;

  // commits waiting until every read up to c + 2 has been counted
  longint commit_cycle [$];
  bit commit_window [$];
  longint last_commit = -1;
  int commits = 0;

  // record mode writes each landing, compare mode checks it against the case's file
  int out_file = 0;
  bit compare = 1'b0;
  string compare_path;
  logic [255:0] expected [LANDINGS_MAX];
  int expected_count = 0;
  int mismatches = 0;

  function automatic void note_read(longint cycle);
    read_cycle.push_back(cycle);
  endfunction

  function automatic void note_commit(longint cycle, bit window);
    commit_cycle.push_back(cycle);
    commit_window.push_back(window);
  endfunction

  // index of the first read at or after cycle
  function automatic longint first_read(longint cycle);
    longint index;
    index = reads_before;
    foreach (read_cycle[i]) if (read_cycle[i] < cycle) index = reads_before + i + 1;
    return index;
  endfunction

  function automatic logic [255:0] landing(longint cycle, bit window);
    logic [255:0] line;
    line[255:224] = 32'(window);
    line[223:192] = last_commit < 0 ? 32'd0 : 32'(cycle - last_commit);
    for (int k = 0; k < OFFSETS; k++) line[191 - 32 * k -: 32] = 32'(first_read(cycle + OFFSET[k]));
    return line;
  endfunction

  // called once a cycle, after the reads of cycle now - 1 are in
  function automatic void settle(longint now);
    while (commit_cycle.size() > 0 && commit_cycle[0] + OFFSET[OFFSETS - 1] < now) begin
      logic [255:0] line;
      longint cycle;
      cycle = commit_cycle.pop_front();
      line = landing(cycle, commit_window.pop_front());
      if (out_file != 0) $fdisplay(out_file, "%064x", line);
      if (compare) begin
        if (commits >= expected_count) begin
          mismatches++;
          $error("commit landings: commit %0d in core cycle %0d beyond the %0d of %s", commits, cycle,
                 expected_count, compare_path);
        end else if (line !== expected[commits]) begin
          mismatches++;
          $error("commit landings: commit %0d in core cycle %0d: seen %064x, %s has %064x", commits, cycle, line,
                 compare_path, expected[commits]);
        end
      end
      commits++;
      last_commit = cycle;
    end

    // reads older than every landing still to come
    while (read_cycle.size() > 0 && read_cycle[0] < now - 16) begin
      void'(read_cycle.pop_front());
      reads_before++;
    end
  endfunction

  function automatic void open(string case_folder);
    string out_path;
    int fd;
    if ($value$plusargs("landings_out=%s", out_path)) begin
      out_file = $fopen(out_path, "w");
      if (out_file == 0) $error("commit landings: cannot write %s", out_path);
      return;
    end
    compare_path = {case_folder, "/landings.hex"};
    fd = $fopen(compare_path, "r");
    if (fd == 0) begin
      if ($test$plusargs("landings")) $error("commit landings: missing %s", compare_path);
      return;
    end
    while (!$feof(fd)) begin
      string text;
      void'($fgets(text, fd));
      if (text.len() >= 64 && text.substr(0, 1) != "//") begin
        if (expected_count >= LANDINGS_MAX) begin
          $error("commit landings: more than %0d lines in %s", LANDINGS_MAX, compare_path);
          break;
        end
        for (int k = 0; k < 8; k++) expected[expected_count][255 - 32 * k -: 32] = text.substr(8 * k, 8 * k + 7).atohex();
        expected_count++;
      end
    end
    $fclose(fd);
    compare = 1'b1;
  endfunction

  function automatic void close();
    if (out_file != 0) $fclose(out_file);
    if (compare) begin
      if (commits != expected_count)
        $error("commit landings: %0d commits seen, %s has %0d", commits, compare_path, expected_count);
      else if (mismatches == 0)
        $display("commit landings: %0d commits as in %s", commits, compare_path);
    end
  endfunction

endpackage

module ntc_commit_probe_parser (
  input logic       clock,
  input logic       check,
  input logic       command,
  input logic [7:0] opcode,
  input logic [3:0] enable,
  input logic [3:0] staged_enable,
  input logic       load
);

  import ntc_commit_probe_pkg::*;

  longint cycle = 0;
  bit window_command = 1'b0;

  initial begin
    string test_name, case_name, case_root;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    open({case_root, "/", case_name});
  end

  // the flag of the parser's window_cmd, kept apart from it so that release 2.0's RTL runs too
  always @(posedge clock) begin
    cycle++;
    settle(cycle);
    if (load === 1'b1) note_commit(cycle, window_command);
    if (check === 1'b1) window_command = 1'b0;
    else if (command === 1'b1 && (opcode inside {8'h01, 8'h02} || (opcode == 8'h04 && enable !== staged_enable)))
      window_command = 1'b1;
  end

  final close();

endmodule

module ntc_commit_probe_buffer (
  input logic clock,
  input logic read
);

  import ntc_commit_probe_pkg::*;

  longint cycle = 0;

  always @(posedge clock) begin
    cycle++;
    if (read === 1'b1) note_read(cycle);
  end

endmodule

bind ntc_parser ntc_commit_probe_parser u_commit_probe (
  .clock   (clk),
  .check   (state == CHECK),
  .command (state == CONFIG && take),
  .opcode  (opcode),
  .enable  (beat[3:0]),
  .staged_enable (stage_branch_en),
  .load    (cfg_load)
);

bind ntc_align ntc_commit_probe_buffer u_commit_probe (
  .clock (clk),
  .read  (rd_valid)
);
