handoff-06: hand-off views of release 1.5 and the damaged-view tests
=====================================================================

Views of ECO 2's layout of run final-09 (commit af0e9be, release 1.5),
built in the clean checkout of that run with ``make eco2-handoff
HANDOFF_JOBS=3 ECO2_LAYOUT_RUN=final-09 ECO2_LAYOUT_COMMIT=af0e9be``
(which calls ``make handoff`` with ``HANDOFF_INPUT=build/ntc-eco2/final``
and ``HANDOFF_DIR=build/ntc-eco2/handoff``), 6.0 minutes while that run's
sign-off command ran beside it. The manifest names run final-09 and layout
commit af0e9be. Every read-back passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1454 port checks, bare worst -1.6 ps at scan_out[3] hold, driven worst +1.9 ps at rx_data[50] hold, ...
   handoff_timing: PASS SS shift, 1460 port checks, bare worst -1.4 ps at scan_out[3] hold, driven worst +1.6 ps at rx_data[50] hold, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst -1.1 ps at scan_out[3] hold, driven worst +1.2 ps at fh_data[35] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst -0.8 ps at scan_out[3] hold, driven worst +1.0 ps at fh_data[36] setup, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst -0.8 ps at scan_out[3] hold, driven worst +1.0 ps at fh_data[35] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst -0.7 ps at scan_out[3] hold, driven worst +0.8 ps at fh_data[33] setup, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line; ``scan_en``
and ``scan_mode``, held by case analysis, are not compared.) Each timing
view is written in a session of its own, one corner and mode at a time.
The port figures are those of release 1.4's views to the tenth of a
picosecond; ECO 2 changed no port and no pin.

Damaged views
-------------

The four damaged-view tests of handoff-05 were run again on these views,
one after the other, each on a full copy of the views (the ``work`` folder
left out) whose damaged file was written anew, with make kept from copying
the good one over it by ``-o``; ``HANDOFF_INPUT=build/ntc-eco2/final``
named ECO 2's block each time.

.. list-table::
   :header-rows: 1

   * - damage
     - command
     - result
   * - ``core_clk`` moved 48 nm east in the abstract (RECT 121.392 to
       121.44)
     - ``make handoff-check-layout HANDOFF_INPUT=build/ntc-eco2/final
       HANDOFF_DIR=build/ntc-eco2/handoff-bad-lef1 -o
       build/ntc-eco2/handoff-bad-lef1/ntc.lef``
     - ``FAIL ... pin shape on M5.PIN (50/251) at
       (121.44,164.076;121.464,164.16) has the names ['core_clk',
       'scan_out[2]']``, exit 2
   * - an M3 obstruction of the abstract over the whole die
     - the same on ``handoff-bad-lef2``
     - ``FAIL ... M3 is obstructed over 1777.5 um2 of the keep-out in the
       abstract``, exit 2
   * - SS SPEF cut in the middle of a line at 80 MB (``head -c 80000000``)
     - ``make handoff-check-SS_func HANDOFF_INPUT=build/ntc-eco2/final
       HANDOFF_DIR=build/ntc-eco2/handoff-bad-spef1 -o
       build/ntc-eco2/handoff-bad-spef1/ntc_SS.spef``
     - ``Error: 1670 ... ntc_SS.spef line 3199068, syntax error``, then
       ``handoff_timing: FAIL SS func, the flat timing stopped``, exit 2
   * - SS SPEF cut before its 70,000th net (line 2,638,917)
     - the same on ``handoff-bad-spef2``
     - ``readback: 59038 loaded nets have no parasitics in
       ...ntc_SS.spef, first core_clk``, then ``FAIL SS func, the flat
       timing stopped``, exit 2

The changed clock-to-output arc, the other SDC and the missing routed block
of handoff-01, and the damaged shift model and SDC of handoff-02, were not
run again on these views.
