handoff-10: hand-off views of release 2.2 (run final-15) and the damaged-view tests
===================================================================================

Views of the layout of run final-15 (commit 1737fca, release 2.2), built
in the clean checkout of that run with ``make handoff LAYOUT_RUN=final-15
LAYOUT_COMMIT=1737fca HANDOFF_JOBS=2`` into ``build/ntc/handoff``, 9.1
minutes (wall time by the shell; two views at a time at 4 threads) beside
the sign-off command of ``make signoff``. The manifest names run final-15,
layout commit 1737fca and views of checkout 1737fca. Every read-back
passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1454 port checks, bare worst +1.1 ps at fh_data[59] hold, driven worst +2.2 ps at scan_in[14] hold, ...
   handoff_timing: PASS SS shift, 1460 port checks, bare worst +1.1 ps at scan_in[15] setup, driven worst +2.2 ps at scan_in[14] hold, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst +0.8 ps at scan_out[15] setup, driven worst +1.6 ps at scan_in[14] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst -0.5 ps at scan_out[7] setup, driven worst +1.6 ps at scan_in[14] hold, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst +0.4 ps at scan_in[15] hold, driven worst +1.2 ps at scan_in[14] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst -0.5 ps at scan_out[10] setup, driven worst +1.2 ps at scan_in[14] hold, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line; ``scan_en``
and ``scan_mode``, held by case analysis, are not compared.) Outline, pins
and keep-out are release 1.3's. The scan chain table lists 16 chains of
116 to 1,215 scan flops, 17,730 in all, six of them inverting; ECO 3's
four registers (``u_parser.window_cmd``, ``u_align.commit_q[2:0]``) are
scan flops on them, and no spare flop is on a chain.

Damaged views
-------------

The four damaged-view tests of runs handoff-08 and handoff-09, each on a
full copy of ``build/ntc/handoff`` (the ``work`` folder left out) whose
damaged file was written anew, with make kept from copying the good one
over it by ``-o``, and ``HANDOFF_INPUT=build/ntc/final HANDOFF_FROM_FLOW=
LAYOUT_RUN=final-15 LAYOUT_COMMIT=1737fca`` given each time. The abstract
tests ran ``make handoff-check-layout``, the SPEF tests ``make
handoff-check-SS_func``.

.. list-table::
   :header-rows: 1

   * - damage
     - result
   * - ``core_clk`` moved 48 nm east in the abstract (line 18, RECT
       121.392 to 121.44)
     - ``FAIL ... 1 misses, first: pin core_clk at M5
       (121.44,164.076;121.464,164.16) in the abstract, M5
       (121.392,164.076;121.416,164.16) in the layout``, exit 2
   * - the abstract's M3 obstruction widened to the whole die
     - ``FAIL ... 1 misses, first: M3 is obstructed over 1777.5 um2 of
       the keep-out in the abstract``, exit 2
   * - SS SPEF cut in the middle of a line at 80 MB
     - ``Error: 1670 ... ntc_SS.spef line 3218908, syntax error``, then
       ``handoff_timing: FAIL SS func, the flat timing stopped``, exit 2
   * - SS SPEF cut before its 70,000th net
     - ``readback: 63324 loaded nets have no parasitics in
       ...ntc_SS.spef, first core_clk``, then ``FAIL SS func, the flat
       timing stopped``, exit 2

The SPEF tests also wrote the copies' timing views again before their
read-back, since make does not take the views as up to date against a
SPEF that ``-o`` holds; the read-back failed on the damaged SPEF as above.
