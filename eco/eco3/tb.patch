--- a/tb/README.rst
+++ b/tb/README.rst
@@ -471,6 +471,36 @@
 ``+receive_check``, fails with ``checker bound to 0 receive and 0 residual
 FIFOs, 4 of each expected``.
 
+Commit landings
+---------------
+
+``ntc_commit_probe`` is bound into the parser and the alignment buffer and
+finds, for each configuration commit (``u_parser.cfg_load``), the first
+buffer read (``u_align.rd_valid``) at or after each cycle that the
+reference model's landings name, as ``landings.hex`` of the case folder
+gives them (Test cases, section Files). It keeps its own copy of the parser's
+flag for a COARSE, DELAY or ENABLE command, so that it runs on release
+2.0's RTL too, where the flag does not exist. Both bound instances count
+core_clk edges from time 0.
+
+.. list-table::
+   :header-rows: 1
+
+   * - plusarg
+     - effect
+   * - ``+landings_out=FILE``
+     - writes one line per commit to FILE and compares nothing
+   * - none
+     - compares every commit with ``landings.hex`` of the case folder, when
+       the folder has one
+   * - ``+landings``
+     - as none, and a missing ``landings.hex`` fails the run
+
+A commit that differs from its line, a commit beyond the last line and a
+count of commits other than the file's raise an ``$error``, which fails the
+run in either simulator. The landings depend on the clock phases, so they
+hold for the default ``+seed`` and clock periods only.
+
 Receive overflow
 ----------------
 
--- /dev/null
+++ b/tb/ntc_commit_probe.sv
@@ -0,0 +1,192 @@
+`timescale 1ns/1ps
+
+// Where each configuration commit falls among the alignment buffer reads. The parser's and the
+// buffer's instances count the same core_clk edges from time 0, so their cycle numbers agree.
+package ntc_commit_probe_pkg;
+
+  // read cycles against the commit cycle c that a landing gives, c - 10 to c + 3
+  localparam int OFFSETS = 6;
+  localparam int OFFSET [OFFSETS] = '{-10, -1, 0, 1, 2, 3};
+  localparam int LANDINGS_MAX = 4096;
+
+  longint read_cycle [$];
+  longint reads_before = 0;
+
+  // commits waiting until every read up to c + 2 has been counted
+  longint commit_cycle [$];
+  bit commit_window [$];
+  longint last_commit = -1;
+  int commits = 0;
+
+  // record mode writes each landing, compare mode checks it against the case's file
+  int out_file = 0;
+  bit compare = 1'b0;
+  string compare_path;
+  logic [255:0] expected [LANDINGS_MAX];
+  int expected_count = 0;
+  int mismatches = 0;
+
+  function automatic void note_read(longint cycle);
+    read_cycle.push_back(cycle);
+  endfunction
+
+  function automatic void note_commit(longint cycle, bit window);
+    commit_cycle.push_back(cycle);
+    commit_window.push_back(window);
+  endfunction
+
+  // index of the first read at or after cycle
+  function automatic longint first_read(longint cycle);
+    longint index;
+    index = reads_before;
+    foreach (read_cycle[i]) if (read_cycle[i] < cycle) index = reads_before + i + 1;
+    return index;
+  endfunction
+
+  function automatic logic [255:0] landing(longint cycle, bit window);
+    logic [255:0] line;
+    line[255:224] = 32'(window);
+    line[223:192] = last_commit < 0 ? 32'd0 : 32'(cycle - last_commit);
+    for (int k = 0; k < OFFSETS; k++) line[191 - 32 * k -: 32] = 32'(first_read(cycle + OFFSET[k]));
+    return line;
+  endfunction
+
+  // called once a cycle, after the reads of cycle now - 1 are in
+  function automatic void settle(longint now);
+    while (commit_cycle.size() > 0 && commit_cycle[0] + OFFSET[OFFSETS - 1] < now) begin
+      logic [255:0] line;
+      longint cycle;
+      cycle = commit_cycle.pop_front();
+      line = landing(cycle, commit_window.pop_front());
+      if (out_file != 0) $fdisplay(out_file, "%064x", line);
+      if (compare) begin
+        if (commits >= expected_count) begin
+          mismatches++;
+          $error("commit landings: commit %0d in core cycle %0d beyond the %0d of %s", commits, cycle,
+                 expected_count, compare_path);
+        end else if (line !== expected[commits]) begin
+          mismatches++;
+          $error("commit landings: commit %0d in core cycle %0d: seen %064x, %s has %064x", commits, cycle, line,
+                 compare_path, expected[commits]);
+        end
+      end
+      commits++;
+      last_commit = cycle;
+    end
+
+    // reads older than every landing still to come
+    while (read_cycle.size() > 0 && read_cycle[0] < now - 16) begin
+      void'(read_cycle.pop_front());
+      reads_before++;
+    end
+  endfunction
+
+  function automatic void open(string case_folder);
+    string out_path;
+    int fd;
+    if ($value$plusargs("landings_out=%s", out_path)) begin
+      out_file = $fopen(out_path, "w");
+      if (out_file == 0) $error("commit landings: cannot write %s", out_path);
+      return;
+    end
+    compare_path = {case_folder, "/landings.hex"};
+    fd = $fopen(compare_path, "r");
+    if (fd == 0) begin
+      if ($test$plusargs("landings")) $error("commit landings: missing %s", compare_path);
+      return;
+    end
+    while (!$feof(fd)) begin
+      string text;
+      void'($fgets(text, fd));
+      if (text.len() >= 64 && text.substr(0, 1) != "//") begin
+        if (expected_count >= LANDINGS_MAX) begin
+          $error("commit landings: more than %0d lines in %s", LANDINGS_MAX, compare_path);
+          break;
+        end
+        for (int k = 0; k < 8; k++) expected[expected_count][255 - 32 * k -: 32] = text.substr(8 * k, 8 * k + 7).atohex();
+        expected_count++;
+      end
+    end
+    $fclose(fd);
+    compare = 1'b1;
+  endfunction
+
+  function automatic void close();
+    if (out_file != 0) $fclose(out_file);
+    if (compare) begin
+      if (commits != expected_count)
+        $error("commit landings: %0d commits seen, %s has %0d", commits, compare_path, expected_count);
+      else if (mismatches == 0)
+        $display("commit landings: %0d commits as in %s", commits, compare_path);
+    end
+  endfunction
+
+endpackage
+
+module ntc_commit_probe_parser (
+  input logic       clock,
+  input logic       check,
+  input logic       command,
+  input logic [7:0] opcode,
+  input logic [3:0] enable,
+  input logic [3:0] staged_enable,
+  input logic       load
+);
+
+  import ntc_commit_probe_pkg::*;
+
+  longint cycle = 0;
+  bit window_command = 1'b0;
+
+  initial begin
+    string test_name, case_name, case_root;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    open({case_root, "/", case_name});
+  end
+
+  // the flag of the parser's window_cmd, kept apart from it so that release 2.0's RTL runs too
+  always @(posedge clock) begin
+    cycle++;
+    settle(cycle);
+    if (load === 1'b1) note_commit(cycle, window_command);
+    if (check === 1'b1) window_command = 1'b0;
+    else if (command === 1'b1 && (opcode inside {8'h01, 8'h02} || (opcode == 8'h04 && enable !== staged_enable)))
+      window_command = 1'b1;
+  end
+
+  final close();
+
+endmodule
+
+module ntc_commit_probe_buffer (
+  input logic clock,
+  input logic read
+);
+
+  import ntc_commit_probe_pkg::*;
+
+  longint cycle = 0;
+
+  always @(posedge clock) begin
+    cycle++;
+    if (read === 1'b1) note_read(cycle);
+  end
+
+endmodule
+
+bind ntc_parser ntc_commit_probe_parser u_commit_probe (
+  .clock   (clk),
+  .check   (state == CHECK),
+  .command (state == CONFIG && take),
+  .opcode  (opcode),
+  .enable  (beat[3:0]),
+  .staged_enable (stage_branch_en),
+  .load    (cfg_load)
+);
+
+bind ntc_align ntc_commit_probe_buffer u_commit_probe (
+  .clock (clk),
+  .read  (rd_valid)
+);
--- a/tb/ntc_tb.sv
+++ b/tb/ntc_tb.sv
@@ -871,6 +871,8 @@
   int ver_coef_q [VERSIONS_MAX][4];
   real ver_taken [VERSIONS_MAX];
   bit ver_sure [VERSIONS_MAX];
+  bit ver_moves [VERSIONS_MAX];
+  int ver_blanked [VERSIONS_MAX];
   int versions = 0;
 
   function automatic int add_version(bit reset_values, bit sure);
@@ -889,10 +891,25 @@
     end
     ver_taken[v] = reset_values ? $realtime : 1.0e30;
     ver_sure[v] = sure;
+    ver_moves[v] = v > 0 && !reset_values && (ver_coarse[v] != ver_coarse[v - 1] || ver_enable[v] != ver_enable[v - 1]
+                   || ver_delay[v] != ver_delay[v - 1]);
+    ver_blanked[v] = 0;
     versions++;
     return v;
   endfunction
 
+  // A version that moves the alignment window can blank the reads of its commit cycle and the
+  // two after it (the specification, section Alignment buffer). With FRAC_DELAY 0 and one term,
+  // a blanked read of branch b is the reference of that branch's next residual, which is then
+  // the received sample itself. That residual is accepted near such a commit, three at most.
+  function automatic int blanking_version(real offered_at);
+    for (int v = versions - 1; v > 0; v--)
+      if (ver_moves[v] && ver_blanked[v] < 3 && ver_taken[v] <= offered_at + deadline_ns
+          && ver_taken[v] + 2.0 * deadline_ns >= offered_at)
+        return v;
+    return -1;
+  endfunction
+
   // fronthaul queue; a tag names the version whose last beat this is
   logic [63:0] fh_queue [$];
   int fh_tag [$];
@@ -967,6 +984,7 @@
   int epoch_version = 0;
   int current_version [4] = '{0, 0, 0, 0};
   int checked_samples = 0;
+  int blanked_samples = 0;
   int epochs = 0;
 
   // receive side
@@ -1132,6 +1150,17 @@
           break;
         end
       end
+      if (!found && commit) begin
+        int blanking;
+        blanking = blanking_version(offer_time[k]);
+        if (blanking >= 0)
+          for (int v = low; v < versions && !found; v++)
+            if (ver_enable[v][b] && cancel(received_sample, 32'h0, ver_coef_i[v][b], ver_coef_q[v][b]) == got) begin
+              found = 1'b1;
+              ver_blanked[blanking]++;
+              blanked_samples++;
+            end
+      end
       if (!found) begin
         all_match = 1'b0;
         if (commit) begin
@@ -1552,6 +1581,7 @@
       fail("generated residual", $sformatf("residual words stopped at word %0d of %0d offered", next_word, offered));
     $display("offered %0d receive words, %0d residual words in %0d epochs, %0d samples checked, %0d fronthaul beats taken, %0d configurations",
              offered, received, epochs, checked_samples, fh_taken, versions);
+    $display("%0d residuals taken as the received sample after a blanked read", blanked_samples);
   endtask
 
   // watchdog
