handoff-03: hand-off views of release 1.2 and the damaged-view tests
=====================================================================

Views of run final-06 (commit cb2bedf, release 1.2), built in the same
clean checkout after its whole sign-off with ``make handoff
LAYOUT_RUN=final-06 LAYOUT_COMMIT=cb2bedf``, about 6 minutes at 4 threads.
The make rebuilt nothing of the flow; every read-back passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1454 port checks, bare worst +1.0 ps at scan_out[5] setup, driven worst +2.1 ps at scan_in[7] hold, held by case analysis and not compared: scan_en scan_mode
   handoff_timing: PASS SS shift, 1460 port checks, bare worst +0.8 ps at scan_in[15] setup, driven worst +1.8 ps at scan_in[7] hold, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst +1.0 ps at scan_out[15] setup, driven worst +1.4 ps at scan_in[15] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst +0.5 ps at fh_data[48] setup, driven worst +1.2 ps at scan_in[7] hold, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst +0.5 ps at scan_in[15] hold, driven worst +1.1 ps at scan_in[15] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst -0.5 ps at res_data[78] setup, driven worst +0.8 ps at scan_in[9] hold, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line.) Each
timing view is written in a session of its own, one corner and mode at a
time, as before. The figures of the integration notes (section Figures)
are taken from these views and from the sign-off report of run final-06.

Damaged views
-------------

The damaged-view tests of handoff-01, which were not run on release 1.1's
views, were run again on these. Each copy was made with ``cp -al
build/ntc/handoff build/ntc/handoff-bad-NAME``; the damaged file was
removed from the copy and written anew, and make was kept from writing it
again with ``-o``.

.. list-table::
   :header-rows: 1

   * - damage
     - command
     - result
   * - ``core_clk`` moved 48 nm east in the abstract
     - ``make handoff-check-layout HANDOFF_DIR=build/ntc/handoff-bad-lef1
       -o build/ntc/handoff-bad-lef1/ntc.lef``
     - ``FAIL ... pin core_clk at M5 (121.44,164.076;121.464,164.16) in
       the abstract, M5 (121.392,164.076;121.416,164.16) in the layout``,
       exit 2
   * - M3 obstruction of the abstract over the whole die
     - the same on ``handoff-bad-lef2``
     - ``FAIL ... M3 is obstructed over 1777.5 um2 of the keep-out in the
       abstract``, exit 2
   * - SS SPEF cut in the middle of a line at 80 MB
     - ``make handoff-check-SS_func HANDOFF_DIR=build/ntc/handoff-bad-spef1
       -o build/ntc/handoff-bad-spef1/ntc_SS.spef``
     - ``Error: ... ntc_SS.spef line 3209683, syntax error``, then
       ``handoff_timing: FAIL SS func, the flat timing stopped``, exit 2
   * - SS SPEF cut before its 70,000th net
     - the same on ``handoff-bad-spef2``
     - ``readback: 59416 loaded nets have no parasitics in ...ntc_SS.spef,
       first core_clk``, then ``FAIL SS func, the flat timing stopped``,
       exit 2

The changed clock-to-output arc, the other SDC and the missing routed
block of handoff-01, and the damaged shift model and SDC of handoff-02,
were not run again on these views.
