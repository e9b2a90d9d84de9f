handoff-01: hand-off views of route-04 and their read-backs
===========================================================

``make handoff`` wrote the views of the routed block of run route-04
(commit 0f51649) and read each of them back, in a build folder that holds
only the routed block and the synthesis result, without the flow's other
stages. The views took 1.3 minutes and the read-backs 5.9, 7.2 in all, at 4
threads.

The first read-back of the SS functional model found every clock-to-output
arc off by 5%: the model's setup slack on the outputs was 20 to 25 ps
better than the flat timing's and its hold slack 18 to 23 ps better, while
every input agreed within 1 ps. A model written with derates of 0.75 and
1.25 had the same output arcs as one with 0.95 and 1.05, so the model
writer leaves the SDC's derates out of clock to output only. The view
session now scales those arcs by the SDC's own derates after writing.

.. list-table::
   :header-rows: 1

   * - SS func, model against flat
     - before
     - after
   * - outputs, setup (undriven)
     - +19.6 to +24.5 ps
     - within 0.9 ps
   * - outputs, hold (undriven)
     - +17.6 to +22.6 ps
     - within 0.9 ps
   * - inputs, setup and hold (undriven)
     - within 0.9 ps
     - within 0.9 ps
   * - inputs, driven by ``BUFx2_ASAP7_75t_R``
     - within 4.8 ps
     - within 4.8 ps

The remaining driven difference is on ``scan_in``, whose wires along the
north edge carry up to 13.3 fF that the model lumps into the pin. The
tolerances of 2 ps undriven and 5 ps driven are derived in Lijiang-NTC
integration, section Read-backs.

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1458 port checks, bare worst +0.9 ps at fh_data[6] hold, driven worst +4.8 ps at scan_in[4] hold
   handoff_timing: PASS SS shift, 1464 port checks, bare worst +0.9 ps at scan_in[15] setup, driven worst +4.7 ps at scan_in[4] hold
   handoff_timing: PASS TT func, 1458 port checks, bare worst +0.8 ps at scan_out[15] setup, driven worst +4.5 ps at scan_in[4] hold
   handoff_timing: PASS TT shift, 1464 port checks, bare worst +0.6 ps at fh_data[30] setup, driven worst +4.5 ps at scan_in[4] hold
   handoff_timing: PASS FF func, 1458 port checks, bare worst +0.6 ps at fh_data[58] hold, driven worst +4.1 ps at scan_in[4] hold
   handoff_timing: PASS FF shift, 1464 port checks, bare worst +0.5 ps at scan_in[15] setup, driven worst +4.1 ps at scan_in[4] hold

Damaged views
-------------

Each read-back was run once on a damaged copy of the views. The copy was
made with ``cp -al build/ntc/handoff build/ntc/handoff-bad-NAME``, the
damaged file was written anew in it, and make was kept from writing that
file again with ``-o``.

.. list-table::
   :header-rows: 1

   * - damage
     - command
     - result
   * - ``core_clk`` moved 48 nm east in the abstract
     - ``make handoff-check-layout HANDOFF_DIR=build/ntc/handoff-bad-lef
       -o build/ntc/handoff-bad-lef/ntc.lef``
     - ``FAIL ... pin core_clk at M5 (121.44,164.076;121.464,164.16) in
       the abstract, M5 (121.392,164.076;121.416,164.16) in the layout``
   * - M3 obstruction of the abstract over the whole die
     - the same
     - ``FAIL ... M3 is obstructed over 1777.5 um2 of the keep-out in the
       abstract``
   * - SS SPEF cut in the middle of a line at 80 MB
     - ``make handoff-check-SS_func HANDOFF_DIR=build/ntc/handoff-bad-spef
       -o build/ntc/handoff-bad-spef/ntc_SS.spef``
     - ``Error: ... ntc_SS.spef line 3133346, syntax error``, then
       ``handoff_timing: FAIL SS func, the flat timing stopped``
   * - SS SPEF cut before its 70,000th net
     - the same
     - ``readback: 69554 loaded nets have no parasitics in ...ntc_SS.spef,
       first core_clk``, then ``FAIL SS func, the flat timing stopped``
   * - late clock-to-output arc of ``res_valid`` 3 ps slower in
       ``ntc_SS_func.lib``
     - ``make handoff-check-SS_func HANDOFF_DIR=build/ntc/handoff-bad-lib
       -o build/ntc/handoff-bad-lib/ntc_SS_func.lib``
     - ``FAIL SS func ... res_valid setup (bare): model -2.5 ps from flat``
   * - functional SDC other than the one the block was made with
     - ``make handoff-block SDC_FUNC=constraints/shift.sdc``
     - ``handoff: constraints/shift.sdc is not the one that
       build/ntc/final was made with``
   * - no routed block
     - ``make handoff-block HANDOFF_INPUT=/tmp/ho/nothing``
     - ``handoff: no /tmp/ho/nothing/ntc.odb, and no flow in build/ntc to
       make it``

Every failing command exited with 2 from make. With a ``detailed_route``
stage beside the routed block, ``make -n handoff-views`` lists the flow's
stages from floorplan to the GDS before the views, so in a checkout where
the flow has run the block is brought up to date first. Without it, no flow
stage is listed.

Offset table
------------

``make doc-offsets``, with sign-off's extraction of route-04 (``signoff
run signoff/ntc.toml --only parasitics``, 14 minutes) and the offset list
of route-04, which holds only its header, wrote doc/offsets.rst with no
entry. A scratch list of two invented entries was then checked the same
way. The entry scheduled at 0 ps gave a row with an SS error of +0.8 ps,
and the one scheduled 40 ps late failed:

.. code-block:: text

   offset_table: FAIL 2 scheduled offsets, worst SS error 41.0 ps; 1 misses, first:
     u_res_fifo0.u_regfile.u_ram/wclk -41.0 ps off schedule at SS
   make: *** [checks/checks.mk:68: check-clock] Error 1

make stopped at the clock check, and doc/offsets.rst was left as it was.
``make signoff`` runs the same check through ``make -k checks`` and fails
with it.

Scan chains
-----------

The chain list that ``checks/scan_chains.py`` traces from the routed
netlist was handed to the project's scan shift check, which passed:

.. code-block:: text

   make check-scan SCAN_CHAIN_LIST=build/ntc/handoff/ntc_scan_chains.tsv SCAN_NETLIST=build/ntc/handoff/ntc.v
   scan_shift: PASS all 16 chains return a 1353-cycle random pattern after their listed lengths
     (116 to 1289 flops, 6 inverting)

With the scan input of the first flop of chain 3 tied low in a copy of the
netlist, the tracer stopped with ``scan_chains: FAIL net scan_in[3]
reaches 0 scan inputs or outputs`` and exit 1.

Not checked
-----------

The views were not read by a chip-level flow: no chip placed the abstract,
merged the GDS or timed two copies together.
