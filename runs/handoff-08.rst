handoff-08: hand-off views of release 2.0 (run final-12) and the damaged-view tests
===================================================================================

Views of the layout of run final-12 (commit 5ff339e, release 2.0), built
in the clean checkout of that run with ``make handoff
HANDOFF_INPUT=build/ntc/final HANDOFF_FROM_FLOW= HANDOFF_JOBS=3
LAYOUT_RUN=final-12 LAYOUT_COMMIT=5ff339e`` into ``build/ntc/handoff``,
7.7 minutes (wall time by the shell's ``time``; the views one at a time at
4 threads, the read-backs three at a time at one thread each). It started
after ``make signoff`` had ended and ran beside the release run of the
same layout (``--out`` of its own) and the project's clock check of
``make doc-offsets``. The manifest names run final-12, layout commit 5ff339e
and views of checkout ``5ff339e-dirty``: the one changed file of that
checkout is runs/signoff.csv, which the record of run final-12 had
written. Every read-back passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1454 port checks, bare worst +1.1 ps at scan_out[3] setup, driven worst +2.3 ps at scan_in[4] hold, ...
   handoff_timing: PASS SS shift, 1460 port checks, bare worst -0.8 ps at fh_ready setup, driven worst +2.0 ps at scan_in[4] hold, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst +0.8 ps at scan_out[15] setup, driven worst +1.6 ps at scan_in[4] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst +0.5 ps at fh_data[18] setup, driven worst +1.4 ps at scan_in[4] hold, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst +0.5 ps at scan_in[15] hold, driven worst +1.2 ps at scan_in[15] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst -0.4 ps at res_data[111] setup, driven worst +0.9 ps at scan_in[4] hold, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line; ``scan_en``
and ``scan_mode``, held by case analysis, are not compared.) Each timing
view is written in a session of its own, one corner and mode at a time.
The scan chain table lists 16 chains of 17,726 scan flops, 116 to 1,215
flops long; the 160 spare flops are on none. The mean insertions of the
view ``ntc_insertion.tsv`` are 284.2, 212.2 and 171.8 ps for ``core_clk``
at SS, TT and FF (doc/integration.rst, section Figures). The worst
differences are within 0.2 ps of those of run final-11's views
(handoff-07), and the layout line is the same.

Damaged views
-------------

The four damaged-view tests were run again on these views, one after the
other, each on a full copy of ``build/ntc/handoff`` (the ``work`` folder
left out) whose damaged file was written anew, with make kept from copying
the good one over it by ``-o``; ``HANDOFF_INPUT=build/ntc/final
HANDOFF_FROM_FLOW= LAYOUT_RUN=final-12 LAYOUT_COMMIT=5ff339e`` were given
each time. With the ``work`` folder left out, the two SPEF tests first
wrote the six timing models of their copy again, from the good SPEF of the
block.

.. list-table::
   :header-rows: 1

   * - damage
     - command
     - result
   * - ``core_clk`` moved 48 nm east in the abstract (RECT 121.392 to
       121.44)
     - ``make handoff-check-layout HANDOFF_INPUT=build/ntc/final
       HANDOFF_FROM_FLOW= HANDOFF_DIR=build/ntc/handoff-bad-lef1 -o
       build/ntc/handoff-bad-lef1/ntc.lef``
     - ``FAIL ... 1 misses, first: pin core_clk at M5
       (121.44,164.076;121.464,164.16) in the abstract, M5
       (121.392,164.076;121.416,164.16) in the layout``, exit 2
   * - the abstract's M3 obstruction widened to the whole die
     - the same on ``handoff-bad-lef2``
     - ``FAIL ... 1 misses, first: M3 is obstructed over 1777.5 um2 of
       the keep-out in the abstract``, exit 2
   * - SS SPEF cut in the middle of a line at 80 MB (``head -c
       80000000``)
     - ``make handoff-check-SS_func HANDOFF_INPUT=build/ntc/final
       HANDOFF_FROM_FLOW= HANDOFF_DIR=build/ntc/handoff-bad-spef1 -o
       build/ntc/handoff-bad-spef1/ntc_SS.spef``
     - ``Error: 1670 ... ntc_SS.spef line 3233853, syntax error``, then
       ``handoff_timing: FAIL SS func, the flat timing stopped``, exit 2
   * - SS SPEF cut before its 70,000th net (line 2,576,776)
     - the same on ``handoff-bad-spef2``
     - ``readback: 59917 loaded nets have no parasitics in
       ...ntc_SS.spef, first core_clk``, then ``FAIL SS func, the flat
       timing stopped``, exit 2

Not done
--------

The changed clock-to-output arc, the other SDC and the missing routed block
of handoff-01, and the damaged shift model and SDC of handoff-02, were not
run on these views.
