handoff-04: hand-off views of release 1.3 and the damaged-view tests
=====================================================================

Views of run final-07 (commit ed7a1a2, release 1.3), built in the same
clean checkout after its whole sign-off with ``make handoff
LAYOUT_RUN=final-07 LAYOUT_COMMIT=ed7a1a2``, 5.6 minutes at 4 threads
while the release run of the sign-off command ran beside it. The manifest
names the checkout ``ed7a1a2-dirty``, since the record of figures that the
sign-off run had written (runs/signoff.csv) was not yet committed. The
make rebuilt nothing of the flow; every read-back passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1454 port checks, bare worst -1.6 ps at scan_out[3] hold, driven worst +1.9 ps at rx_data[50] hold, ...
   handoff_timing: PASS SS shift, 1460 port checks, bare worst -1.4 ps at scan_out[3] hold, driven worst +1.6 ps at rx_data[50] hold, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst -1.1 ps at scan_out[3] hold, driven worst +1.2 ps at fh_data[35] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst -0.8 ps at scan_out[3] hold, driven worst +1.0 ps at fh_data[36] setup, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst -0.8 ps at scan_out[3] hold, driven worst +1.0 ps at fh_data[35] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst -0.7 ps at scan_out[3] hold, driven worst +0.8 ps at fh_data[33] setup, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line; the ports
held by case analysis, ``scan_en`` and ``scan_mode``, are not compared.)
Each timing view is written in a session of its own, one corner and mode at
a time. The worst undriven difference, 1.6 ps, is on ``scan_out[3]`` with
the model's hold the more pessimistic.

Damaged views
-------------

The four damaged-view tests of handoff-03 were run again on these views.
Each copy was made with ``cp -al build/ntc/handoff build/ntc/handoff-bad-NAME``;
the damaged file was removed from the copy and written anew, and make was
kept from writing it again with ``-o``.

.. list-table::
   :header-rows: 1

   * - damage
     - command
     - result
   * - ``core_clk`` moved 48 nm east in the abstract
     - ``make handoff-check-layout HANDOFF_DIR=build/ntc/handoff-bad-lef1
       -o build/ntc/handoff-bad-lef1/ntc.lef``
     - ``FAIL ... pin shape on M5.PIN (50/251) at
       (121.44,164.076;121.464,164.16) has the names ['core_clk',
       'scan_out[2]']``, exit 2
   * - M3 obstruction of the abstract over the whole die
     - the same on ``handoff-bad-lef2``
     - ``FAIL ... M3 is obstructed over 1777.5 um2 of the keep-out in the
       abstract``, exit 2
   * - SS SPEF cut in the middle of a line at 80 MB
     - ``make handoff-check-SS_func HANDOFF_DIR=build/ntc/handoff-bad-spef1
       -o build/ntc/handoff-bad-spef1/ntc_SS.spef``
     - ``Error: ... ntc_SS.spef line 3200211, syntax error``, then
       ``handoff_timing: FAIL SS func, the flat timing stopped``, exit 2
   * - SS SPEF cut before its 70,000th net
     - the same on ``handoff-bad-spef2``
     - ``readback: 58750 loaded nets have no parasitics in
       ...ntc_SS.spef, first core_clk``, then ``FAIL SS func, the flat
       timing stopped``, exit 2

The copies share their files with the hand-off folder by hard links, and
the read-back writes its logs in place, so the two SPEF tests rewrote the
SS function logs in ``build/ntc/handoff/work/check/`` of the good views
with their own; the views and the read-back tables of the good run were
not touched and still match the manifest. A copy should take fresh logs,
which these tests did not.

The moved pin now lands on the pin shape of ``scan_out[2]``, so the check
names the overlap rather than the moved pin as it did on release 1.2's
views. The changed clock-to-output arc, the other SDC and the missing
routed block of handoff-01, and the damaged shift model and SDC of
handoff-02, were not run again on these views.
