handoff-07: hand-off views of run final-11 and the damaged-view tests
=====================================================================

Views of the layout of run final-11 (commit caf1723, release 2.0), built
in the clean checkout of that run with ``make handoff
HANDOFF_INPUT=build/ntc/final HANDOFF_FROM_FLOW= HANDOFF_JOBS=3
LAYOUT_RUN=final-11 LAYOUT_COMMIT=caf1723`` into ``build/ntc/handoff``,
5.7 minutes (wall time by the shell's ``time``; the views one at a time at
4 threads, the read-backs three at a time at one thread each) while that
run's sign-off command ran beside it. The block was taken once its GDS
had stopped growing (177,069,852 bytes, written at 23:51 UTC). The
manifest names run final-11, layout commit caf1723 and views of checkout
caf1723. Every read-back passed:

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1454 port checks, bare worst +1.1 ps at scan_out[3] setup, driven worst +2.3 ps at scan_in[4] hold, ...
   handoff_timing: PASS SS shift, 1460 port checks, bare worst -0.8 ps at fh_ready setup, driven worst +2.0 ps at scan_in[4] hold, ...
   handoff_timing: PASS TT func, 1454 port checks, bare worst +0.8 ps at scan_out[15] setup, driven worst +1.6 ps at scan_in[4] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst +0.5 ps at fh_data[49] setup, driven worst +1.4 ps at scan_in[4] hold, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst +0.5 ps at fh_data[13] hold, driven worst +1.1 ps at scan_in[15] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst -0.4 ps at res_data[70] setup, driven worst +0.9 ps at scan_in[4] hold, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line; ``scan_en``
and ``scan_mode``, held by case analysis, are not compared.) Each timing
view is written in a session of its own, one corner and mode at a time.
The outline, the signal pins, the supply layer and the keep-out read back
as in the views of release 1.5 (handoff-06); the worst port figures are
not those of release 1.5, and each is within its tolerance. The abstract
leaves the keep-out open on 15 layers; the clock-to-output delays of the
six models were scaled by 1.05 late and 0.95 early (3,020 to 4,127 table
rows a model). The scan chain table lists 16 chains of 17,726 scan flops,
116 to 1,215 flops long. Each of the three functional model sessions
warned that the model writer leaves out path exceptions with ``-through``
or ``-to``, so that the model may be too tight; the sessions of release
1.5's views gave the same warning.

The block named by ``HANDOFF_INPUT``
------------------------------------

``handoff.mk`` takes the block through the flow when ``HANDOFF_INPUT`` is
the build's own ``final`` folder and a routed database lies beside it
(``HANDOFF_FROM_FLOW``), and ``build/ntc/final`` is that folder in this
checkout. A dry run (``make -n``) of the command without
``HANDOFF_FROM_FLOW=`` listed the stamps and commands of every flow stage
from synthesis to the GDS, so that the block would not have been taken as
it is, and the stamps of the synthesis and final folders would have been
written while the sign-off read them. With ``HANDOFF_FROM_FLOW=`` set
empty, the block is taken as it is after its four files and
``inputs.sha`` are found and the functional SDC is found to be the one
that the final stage recorded; a dry run of that command listed nothing
outside ``build/ntc/handoff``. The files of ``build/ntc/final`` and
``build/ntc/synth`` kept their times through this run and the tests below.
The same setting was given to every damaged-view test.

Damaged views
-------------

The four damaged-view tests of handoff-06 were run again on these views,
one after the other, each on a full copy of ``build/ntc/handoff`` (the
``work`` folder left out) whose damaged file was written anew, with make
kept from copying the good one over it by ``-o``;
``HANDOFF_INPUT=build/ntc/final HANDOFF_FROM_FLOW= LAYOUT_RUN=final-11
LAYOUT_COMMIT=caf1723`` were given each time. With the ``work`` folder
left out, the two SPEF tests first wrote the six timing models of their
copy again, from the good SPEF of the block.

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
   * - an M3 obstruction of the abstract over the whole die
     - the same on ``handoff-bad-lef2``
     - ``FAIL ... 1 misses, first: M3 is obstructed over 1777.5 um2 of
       the keep-out in the abstract``, exit 2
   * - SS SPEF cut in the middle of a line at 80 MB (``head -c
       80000000``)
     - ``make handoff-check-SS_func HANDOFF_INPUT=build/ntc/final
       HANDOFF_FROM_FLOW= HANDOFF_DIR=build/ntc/handoff-bad-spef1 -o
       build/ntc/handoff-bad-spef1/ntc_SS.spef``
     - ``Error: 1670 ... ntc_SS.spef line 3234543, syntax error``, then
       ``handoff_timing: FAIL SS func, the flat timing stopped``, exit 2
   * - SS SPEF cut before its 70,000th net (line 2,574,867)
     - the same on ``handoff-bad-spef2``
     - ``readback: 59929 loaded nets have no parasitics in
       ...ntc_SS.spef, first core_clk``, then ``FAIL SS func, the flat
       timing stopped``, exit 2

The moved ``core_clk`` shape no longer falls on another pin, as it fell on
``scan_out[2]`` in release 1.5: that pin now lies at 126.144 um. The check
therefore reports the pin's shape as differing between the abstract and
the layout, where in handoff-06 it reported one shape with two names. The
damaged copies are kept in ``build/ntc/handoff-bad-lef1``,
``-bad-lef2``, ``-bad-spef1`` and ``-bad-spef2``.

Not done
--------

The changed clock-to-output arc, the other SDC and the missing routed block
of handoff-01, and the damaged shift model and SDC of handoff-02, were not
run on these views. The views were made before the sign-off of run
final-11 had finished, and this record does not give its verdict. The
cell area of the layout is not given: neither run final-10 nor run
final-11 has a recorded cell area figure at the time of writing.

The layout of run final-11 did not become the release (runs/final-11.rst);
the views of the release layout, run final-12, are recorded in
runs/handoff-08.rst.
