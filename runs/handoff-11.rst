handoff-11: hand-off views of release 2.3 (run final-17)
=======================================================

Views of the layout of run final-17 (commit 7301724, release 2.3), built
in the clean checkout of that run with ``make handoff LAYOUT_RUN=final-17
LAYOUT_COMMIT=7301724 HANDOFF_JOBS=2`` into ``build/ntc/handoff``, 13.8
minutes (wall time by the shell; two views at a time at 4 threads) beside
the sign-off command of ``make signoff``, each corner's timing view in a
session of its own. The manifest names run final-17, layout commit 7301724
and views of checkout 7301724. Every read-back passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS shift, 1460 port checks, bare worst +0.9 ps at scan_in[15] setup, driven worst +1.6 ps at scan_in[15] setup, ...
   handoff_timing: PASS SS func, 1454 port checks, bare worst +0.9 ps at fh_data[61] hold, driven worst +2.2 ps at scan_in[15] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst +0.7 ps at fh_data[61] setup, driven worst +1.1 ps at fh_data[53] setup, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst +0.9 ps at scan_out[15] setup, driven worst +1.7 ps at scan_in[15] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst +0.5 ps at fh_rst_n setup, driven worst +0.9 ps at fh_data[53] setup, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst +0.6 ps at scan_in[15] hold, driven worst +1.4 ps at scan_in[15] hold, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line; ``scan_en``
and ``scan_mode``, held by case analysis, are not compared.) Outline, pins
and keep-out are release 1.3's. The scan chain table lists 16 chains of
116 to 1,217 scan flops, 17,761 in all, nine of them inverting; no spare
flop is on a chain. The mean insertions of the view ``ntc_insertion.tsv``
are, at SS, TT and FF: ``core_clk`` 307.5, 228.7, 184.4 ps; ``cvt_clk``
303.6, 226.3, 181.5 ps; ``fh_clk`` 325.8, 242.8, 193.8 ps; ``scan_clk``
338.2, 252.4, 204.5 ps.

The four damaged-view tests of runs handoff-08 to handoff-10 were not
repeated: the read-back scripts and ``handoff.mk``'s read-back rules are
unchanged since run handoff-10, where each failed with exit 2 on its
damaged copy.
