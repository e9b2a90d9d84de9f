final-08: release 1.4
=====================

Run final-08 was the whole sign-off of commit 0661077 from a clean
checkout beside the lock, ``make signoff SIGNOFF_ARGS="--record -j 8"``,
57 minutes from synthesis to the end of the project's checks (wall time by
``time``; the CI of the same commit and later the hand-off views ran
beside it). The make rebuilt release 1.3's block (every stage of the base
flow gave the DEF of run final-07, byte for byte as the working build),
made the patched sources, synthesized the patched RTL, ran the ECO's
patch, fix and final stages and the GDS, traced the chains, and ran the
sign-off command on the ECO's layout with ``signoff/ntc-eco1.toml``::

    SIGNOFF PASS ntc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote its 19 figures to runs/signoff.csv under ``ntc-eco1``. Its DRC
deck ran on 85 of the die's 425 windows; its equivalence check left 1,702
of 55,372 compare points on 20,000 random cycles (``u_basis.cube_high``
and others), as release 1.3's did. Check lines:
runs/signoff/final-08-verdict.txt; the project's checks:
runs/signoff/final-08-checks.txt. The release bars were then applied to
the same layout in the same checkout (runs/signoff/release-1.4-verdict.txt).

The ECO's stages, from their logs::

    eco: 494 cells added, 54 removed, 791 nets to route again
    eco fix: 126959 cells and 128912 nets held, 494 patch cells free
    eco fix: 84 patch cells swapped to SLVT or the next drive
    eco fix: 494 cells added or resized, 724 nets routed again

The project's checks (``make -k eco-checks``, run by ``make signoff``)::

    clock_tree: PASS SS insertion 352.6 ps mid arrival, judged (OCV-late arrival 380.6 ps, not judged) at u_coef.g_branch[3].g_copy[1].words[120]$_SDFF_PP0_/CLK, skew 47.6 ps over 14717 sinks; FF insertion 209.4 ps mid arrival, judged (OCV-late arrival 224.7 ps, not judged) ..., skew 24.2 ps over 14717 sinks (82 scheduled offsets, 2308 sinks left out of the skew; ...)
    offset_table: PASS 82 scheduled offsets, worst SS error 9.7 ps (limits 15 ps at SS, 100 ps from nominal, 60 ps of spread in a group; ...)
    hold_buffers: PASS 9116 cells named hold*, 751.5 um2 of 17631.3 um2 standard-cell area = 4.26% (limit under 7%)
    slvt_share: PASS 24256 SLVT of 120625 standard cells = 20.11% (limit 28%; within the plan's 22%; LVT 49155 = 40.75%, RVT 47214 = 39.14%; ...)
    xcheck: PASS 4000 cycles on each clock after reset, no unknown control output (7307 residual words, 4451 fronthaul beats)
    scan_shift: PASS all 16 chains return a 1291-cycle random pattern after their listed lengths (116 to 1227 flops, 7 inverting)
    unit_cells: FAIL u_rls 35,726 synthesized cells, limit 20,000

The X check ran on the patched RTL, the scan check on the ECO's netlist
with the chains that ``eco/chains.tcl`` traced on the ECO's layout, and the
clock checks on the ECO's layout with the release's offset list. The
offset table of this run is doc/offsets.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - final-07 (release 1.3)
     - final-08 (release 1.4)
   * - [frozen]: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 494, 54, 0, 0; 891
   * - setup at SS; TT, FF
     - +12.6 ps; +139.5, +203.2 ps
     - +12.5 ps; +139.4, +203.2 ps
   * - hold at FF shift, FF func, SS
     - +6.2, +9.2, +21.8 ps
     - +6.3, +8.9, +21.8 ps
   * - synthesized cells (sign-off figure, of files.synth)
     - 99,115 (the block's synthesis)
     - 100,970 (the patched RTL's synthesis, the equivalence reference)
   * - placed cells, cell area, wire length
     - 120,185, 17,583 um2, 767,812 um
     - 120,625, 17,631 um2, 771,169 um
   * - core_clk insertion (mid; OCV-late), skew at SS
     - 352.6 (380.6) ps, 42.9 ps
     - 352.6 (380.6) ps, 47.6 ps
   * - mean core_clk arrival at SS: eco stage, offset table, sign-off
     - 298.1, 301.6, 305.2 ps
     - 298.1, 301.6, 305.3 ps
   * - workload power, static drop
     - 125.1 mW, 1.09% (7.6 mV)
     - 125.2 mW, 1.09% (7.6 mV)
   * - update interval and first update, lane rate
     - 253 and 242 cycles, 1.000
     - 253 and 242 cycles, 1.000
   * - whole sign-off, wall time
     - 54 minutes
     - 57 minutes

The eco stage's mean arrival is that of the base flow, which the ECO does
not rerun. Sign-off's setup slack moved by 0.1 ps: the paths of the patch
were repaired beyond the release's worst one. The skew grew by 4.7 ps at
the leaves of the parser's clock gates that took the new registers.

Not rerun for this release: the antenna check (the kit has none), the
damaged-view tests beyond the four of runs/handoff-05.rst.
