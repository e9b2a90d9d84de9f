spares-01: spare cells through the full flow
============================================

The flow of commit c2e072a (stage ``spares`` between scan stitch and
placement, settings in ``flow/config.mk``) run with ``make final
PNR_THREADS=4 SYNTH_THREADS=4`` in a clean build of its own, then ``make
check-spares`` (commit cdae276) and ``flow/route_check.py`` on it. The
synthesized netlist is byte for byte that of the main build at 9eb3f13,
which serves as the run without spares.

Spares
------

160 groups (148 shared among the units by their cells, 12 at the cells
furthest from the others), 1,920 spare cells and 320 tie cells; ``u_rls``
took 57 groups, ``u_lane`` 33, ``u_fine_delay`` 10, ``u_parser`` 5, the
rest 1 or 2 each.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - um2
     - largest reach, um (target 22)
   * - inv (INVx2)
     - 320
     - 18.7
     - 20.0
   * - buf (BUFx2)
     - 160
     - 11.7
     - 19.8
   * - nand2 (NAND2x1)
     - 320
     - 28.0
     - 19.1
   * - nor2 (NOR2x1)
     - 320
     - 28.0
     - 18.5
   * - aoi22 (AOI22x1)
     - 160
     - 23.3
     - 19.0
   * - oai22 (OAI22x1)
     - 160
     - 23.3
     - 19.5
   * - xor2 (XOR2x2)
     - 160
     - 25.7
     - 19.8
   * - xnor2 (XNOR2x2)
     - 160
     - 25.7
     - 20.7
   * - dff (DFFHQNx1)
     - 160
     - 46.7
     - 21.2
   * - ties (TIELOx1, TIEHIx1)
     - 320
     - 14.0
     - 

Spares 230.9 um2 and ties 14.0 um2, 1.36% of the routed block's 18,067.7
um2 of standard cells (1.48% of the placed 16,566 um2). Reach is measured
centre to centre, Manhattan, from each of 123,578 logic cells. The check
line::

  spare_cells: PASS 160 groups, 1920 spares 230.9 um2 + 320 ties 14.0 um2 = 1.36% of 18067.7 um2 standard-cell area; 123578 logic cells, largest reach 21.2 um (dff), target 22 um

What held from placement to the end
-----------------------------------

- The 2,240 spare and tie cells have the same master, orientation and
  location in the placed and the final DEF (all ``+ FIXED``); none was
  resized or removed. ``audit_spares`` passed in place, cts, eco and final.
- ``repair_tie_fanout`` kept the 320 spare tie nets whole (RSZ-9924: up to
  20 loads on ``spare_g159_lo``, 4 on ``spare_g159_hi``); every spare input
  is on its group's tie net in the final DEF.
- The tree builder took the 160 spare flops: their clock pins sit on 124
  leaf nets of the core_clk tree, each driven by a tree buffer (BUFx8,
  BUFx12f, BUFx6f) and shared with scan flops. Their arrivals were not
  read apart from the rest.
- Running the stage twice on the same stitched database gave byte-identical
  site lists and databases.
- ``make check`` (floorplan and scan) passes on the placed DEF.

Routing and timing
------------------

Against the main build of the same netlist without spares
(``build/ntc/eco/route.tsv``, extracted in the flow):

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - spares-01
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - setup func SS, ps
     - 13.05
     - 1.56
   * - setup func FF, ps
     - 202.04
     - 199.76
   * - hold func FF / SS, ps
     - 8.44 / 28.60
     - 9.95 / 28.96
   * - mean core_clk arrival at the offsets stage, ps
     - 331.3
     - 338.3
   * - SLVT share after recovery
     - 17.07%
     - 18.04%

Hold is unchanged. Setup at SS is 11.5 ps worse on one path,
``u_rls.upd_set[3]`` to ``u_coef.g_branch[3].g_copy[1].words[155]``, the
class of the base run's second worst (13.09 ps); the next three paths of
spares-01 are 8.5 to 8.9 ps. One run each cannot tell whether this is the
spares (1.4% more area in the rows that this path crosses, 160 more sinks)
or the run-to-run spread of repair; it is under the 10 ps that the eco
stage aims for and needs a second look before release.

The fix on paper
----------------

The one-gate change of ``doc/floorplan.rst`` (bank 0's sample select gated
by ``flush``) acts at register ``u_align.out_select\[0\]$_SDFF_PP0_``
(SDFHx1, at 74.574, 43.470 um), whose functional D is net ``_062471_``.
The nearest group is ``spare_g005``: ``spare_g005_inv_0`` lies 6.5 um from
the register and ``spare_g005_nor2_0`` 7.8 um (placement origins,
Manhattan), well within the 22 um target.

The check failing
-----------------

- A copy of the final DEF without the components of the 12 covering groups
  (``spare_g148`` to ``spare_g159``; 149 groups left, as named): ``FAIL 10
  problems, first: 149 groups, 160 set``, with every kind over 22 um (inv
  25.7, dff 27.1 um), exit 1.
- A copy with ``( spare_g020_nor2_0 A )`` taken off its tie net: ``FAIL 1
  problems, first: input spare_g020_nor2_0/A is open``, exit 1.

Not checked here: sign-off, the equivalence checks and the scan shift
simulation with spares, the spare flops' clock arrivals against the tree's
mean, and whether the FIRM cells are FIRM rather than LOCKED (the DEF shows
both as ``+ FIXED``).
