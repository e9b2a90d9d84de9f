handoff-09: hand-off views of release 2.1 (run final-13) and the damaged-view tests
===================================================================================

Views of the layout of run final-13 (commit 2fdd3fc, release 2.1: release
2.0's routed block with ECO 3), built in the clean checkout of that run
with ``make eco3-handoff ECO3_LAYOUT_RUN=final-13 ECO3_LAYOUT_COMMIT=2fdd3fc
HANDOFF_JOBS=2`` into ``build/ntc-eco3/handoff``, 11.1 minutes (wall time
by the shell; two views at a time at 4 threads) beside the sign-off
command of ``make signoff``. The manifest names run final-13, layout commit
2fdd3fc and views of checkout 2fdd3fc. Every read-back passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1454 port checks, bare worst +1.1 ps at scan_out[3] setup, driven worst +2.3 ps at scan_in[4] hold, ...
   handoff_timing: PASS SS shift, 1460 port checks, bare worst -0.8 ps at fh_ready setup, driven worst +2.0 ps at scan_in[4] hold, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst +0.8 ps at scan_out[15] setup, driven worst +1.6 ps at scan_in[4] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst +0.5 ps at fh_data[18] setup, driven worst +1.4 ps at scan_in[4] hold, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst +0.5 ps at scan_in[15] hold, driven worst +1.2 ps at scan_in[15] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst -0.4 ps at res_data[111] setup, driven worst +0.9 ps at scan_in[4] hold, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line; ``scan_en``
and ``scan_mode``, held by case analysis, are not compared.) The lines are
those of run handoff-08 on release 2.0's views: ECO 3 changes no pin, cell
or clock sink, and its nets lie inside the block. The scan chain table
lists the same 16 chains of 17,726 scan flops; the four spare flip-flops
that ECO 3 uses are on none.

Damaged views
-------------

The four damaged-view tests of run handoff-08, each on a full copy of
``build/ntc-eco3/handoff`` (the ``work`` folder left out) whose damaged
file was written anew, with make kept from copying the good one over it by
``-o``, and ``HANDOFF_INPUT=build/ntc-eco3/final HANDOFF_FROM_FLOW=
LAYOUT_RUN=final-13 LAYOUT_COMMIT=2fdd3fc`` given each time.

.. list-table::
   :header-rows: 1

   * - damage
     - result
   * - ``core_clk`` moved 48 nm east in the abstract (RECT 121.392 to
       121.44)
     - ``FAIL ... 1 misses, first: pin core_clk at M5
       (121.44,164.076;121.464,164.16) in the abstract, M5
       (121.392,164.076;121.416,164.16) in the layout``, exit 2
   * - the abstract's M3 obstruction widened to the whole die
     - ``FAIL ... 1 misses, first: M3 is obstructed over 1777.5 um2 of
       the keep-out in the abstract``, exit 2
   * - SS SPEF cut in the middle of a line at 80 MB
     - ``Error: 1670 ... ntc_SS.spef line 3231983, syntax error``, then
       ``handoff_timing: FAIL SS func, the flat timing stopped``, exit 2
   * - SS SPEF cut before its 70,000th net
     - ``readback: 59948 loaded nets have no parasitics in
       ...ntc_SS.spef, first _107909_/Y``, then ``FAIL SS func, the flat
       timing stopped``, exit 2

The first try of the moved pin edited line 18 of the abstract, where
release 2.0's abstract holds the pin; in this abstract the pin lies on line
76, so the copy was not damaged and the read-back passed (exit 0). Run
again with the pin's own line, it failed as above.
