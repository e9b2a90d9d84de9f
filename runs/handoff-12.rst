handoff-12: hand-off views of release 2.4 (run final-18)
=======================================================

Views of the layout of run final-18 (commit c221f6b, release 2.4), built
in a second clean checkout of that commit beside the run's own, from the
run's routed block: ``make handoff HANDOFF_INPUT=<run final-18's
build>/ntc/final LAYOUT_RUN=final-18 LAYOUT_COMMIT=c221f6b
HANDOFF_JOBS=2``, 11.6 minutes (wall time by the shell; two views at a
time at 4 threads) beside the sign-off command, each corner's timing view
in a session of its own. The routed block was taken as it was, with the
check that ``constraints/func.sdc`` is the one its final stage recorded.
The manifest names run final-18, layout commit c221f6b and views of
checkout c221f6b. Every read-back passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS shift, 1460 port checks, bare worst +1.0 ps at scan_in[5] hold, driven worst +2.3 ps at scan_in[9] hold, ...
   handoff_timing: PASS SS func, 1454 port checks, bare worst +1.4 ps at scan_in[5] hold, driven worst +2.7 ps at scan_in[9] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst +0.5 ps at scan_in[15] setup, driven worst +1.5 ps at scan_in[9] hold, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst +0.9 ps at scan_out[15] setup, driven worst +1.7 ps at scan_in[9] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst +0.4 ps at fh_data[52] setup, driven worst +1.1 ps at scan_in[9] hold, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst +0.5 ps at scan_in[15] hold, driven worst +1.3 ps at scan_in[9] hold, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line; ``scan_en``
and ``scan_mode``, held by case analysis, are not compared.) Outline, pins
and keep-out are release 1.3's. The scan chain table lists 16 chains of
116 to 1,217 scan flops, 17,761 in all, nine of them inverting. The mean
insertions of the view ``ntc_insertion.tsv`` are, at SS, TT and FF:
``core_clk`` 306.3, 227.4, 182.9 ps; ``cvt_clk`` 318.1, 235.3, 186.8 ps;
``fh_clk`` 319.8, 238.8, 191.3 ps; ``scan_clk`` 337.9, 251.7, 203.3 ps.

The damaged-view tests of runs handoff-08 to handoff-10 were not
repeated: the read-back scripts and ``handoff.mk``'s read-back rules are
unchanged since run handoff-10, where each failed with exit 2 on its
damaged copy.
