final-09: release 1.5
=====================

Run final-09 was the whole sign-off of commit af0e9be from a clean
checkout beside the lock, ``make signoff SIGNOFF_ARGS="--record -j 8"``,
49 minutes from synthesis to the end of the project's checks (wall time by
``time``; the hand-off views ran beside it for their last 20 minutes).
The make rebuilt release 1.3's block, ran ECO 1's stages (the DEF of
ECO 1's final stage is byte for byte that of run final-08, release 1.4),
made ECO 2's patched sources and synthesized them, synthesized ECO 2's
cone module, ran ECO 2's patch, fix and final stages and the GDS (the
DEF is byte for byte that of development run eco2-08), traced the chains,
and ran the sign-off command on ECO 2's layout with ``signoff/ntc-eco2.toml``::

    SIGNOFF PASS ntc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote its 19 figures to runs/signoff.csv under ``ntc-eco2``. Its DRC
deck ran on 85 of the die's 425 windows; its RTL match left 1,700 of
55,372 compare points on 20,000 random cycles (``u_basis.cube_high`` and
others), as release 1.4's left 1,702. The cases window and windows ran in
the extra bench of the coverage check and passed (0 mismatches each).
Check lines: runs/signoff/final-09-verdict.txt; the project's checks:
runs/signoff/final-09-checks.txt. The release bars were then applied to
the same layout in the same checkout (runs/signoff/release-1.5-verdict.txt).

ECO 2's stages, from their logs::

    cone: 83 cells, 94 inputs, 18 pins moved
    eco2: 111 cells added, 266 removed, 288 nets to route again
    eco fix: 127187 cells and 129253 nets held, 111 patch cells free
    eco fix: 37 patch cells swapped to SLVT or the next drive
    eco fix: 111 cells added or resized, 207 nets routed again

The project's checks (``make -k eco2-checks``, run by ``make signoff``)::

    clock_tree: PASS SS insertion 352.6 ps mid arrival, judged (OCV-late arrival 380.6 ps, not judged) at u_coef.g_branch[3].g_copy[1].words[120]$_SDFF_PP0_/CLK, skew 47.6 ps over 14717 sinks; FF insertion 209.4 ps mid arrival, ..., skew 24.2 ps over 14717 sinks (82 scheduled offsets, 2308 sinks left out of the skew; ...)
    offset_table: PASS 82 scheduled offsets, worst SS error 9.7 ps (limits 15 ps at SS, 100 ps from nominal, 60 ps of spread in a group; ...)
    hold_buffers: PASS 9116 cells named hold*, 751.5 um2 of 17615.9 um2 standard-cell area = 4.27% (limit under 7%)
    slvt_share: PASS 24210 SLVT of 120470 standard cells = 20.10% (limit 28%; within the plan's 22%; LVT 49095 = 40.75%, RVT 47165 = 39.15%; ...)
    xcheck: PASS 4000 cycles on each clock after reset, no unknown control output (7307 residual words, 4448 fronthaul beats)
    scan_shift: PASS all 16 chains return a 1291-cycle random pattern after their listed lengths (116 to 1227 flops, 7 inverting)
    unit_cells: FAIL u_rls 35,318 synthesized cells, limit 20,000

The X check ran on ECO 2's patched RTL, the scan check on ECO 2's netlist
with the chains that ``eco/chains.tcl`` traced on its layout, the clock
checks on its layout with the release's offset list, and the unit count
on the area synthesis of ECO 2's patched RTL, which draws the RLS engine
anew (35,318 cells; 35,726 in final-08's, whose engine has the same RTL).
The offset table of this run is doc/offsets.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - final-08 (release 1.4)
     - final-09 (release 1.5)
   * - [frozen]: cells added, removed, resized, moved; nets rerouted
     - 494, 54, 0, 0; 891 (against release 1.3)
     - 111, 266, 0, 0; 589 (against release 1.4)
   * - setup at SS; TT, FF
     - +12.5 ps; +139.4, +203.2 ps
     - +12.5 ps; +139.4, +203.2 ps
   * - hold at FF shift, FF func, SS
     - +6.3, +8.9, +21.8 ps
     - +6.3, +8.9, +21.8 ps
   * - synthesized cells (sign-off figure, of files.synth)
     - 100,970 (ECO 1's patched RTL)
     - 100,237 (ECO 2's patched RTL)
   * - placed cells, cell area, wire length
     - 120,625, 17,631 um2, 771,169 um
     - 120,470, 17,616 um2, 771,130 um
   * - core_clk insertion (mid; OCV-late), skew at SS
     - 352.6 (380.6) ps, 47.6 ps
     - 352.6 (380.6) ps, 47.6 ps
   * - scheduled offsets, worst SS error
     - 82, 9.7 ps
     - 82, 9.7 ps
   * - hold buffers, SLVT share
     - 4.26%, 20.11%
     - 4.27%, 20.10%
   * - workload power, static drop
     - 125.2 mW, 1.09% (7.6 mV)
     - 125.1 mW, 1.09% (7.6 mV)
   * - mutants (all, control; the design's own bench)
     - 93.3%, 80.0%
     - 93.3%, 80.0%; the same survivors, none in ECO 2's logic
   * - update interval and first update, lane rate
     - 253 and 242 cycles, 1.000
     - 253 and 242 cycles, 1.000
   * - whole sign-off, wall time
     - 57 minutes
     - 49 minutes

The hold-buffer share rose from 4.26 to 4.27% with the same 9,116
buffers, since ECO 2 removed more cell area (ECO 1's copies) than it
added. Not rerun for this release: the antenna check (the kit has none),
the damaged-view tests beyond the four of runs/handoff-06.rst.
