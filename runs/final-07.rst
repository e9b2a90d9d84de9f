final-07: release 1.3
=====================

Run final-07 was the whole sign-off of commit ed7a1a2 from a clean
checkout beside the lock, ``make signoff SIGNOFF_ARGS="--record -j 8"``,
54 minutes from synthesis to the end of the project's checks (wall time by
``/usr/bin/time``, peak memory 12.1 GB; the machine ran a hand-off and an
equivalence job beside it for part of the time). Commit ed7a1a2 carries the
clock schedule and the threshold voltage plan of release 1.3 (Clocking,
section Scheduled offsets; Floorplan, section Threshold voltages) and the
coefficient unit whose reads are bounded by construction. The sign-off
command gave::

    SIGNOFF PASS ntc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 19 figures to runs/signoff.csv. Its DRC deck ran on 85 of
the die's 425 windows, and its equivalence check left 1,705 of 55,300
compare points on 20,000 random cycles (``u_basis.cube_high`` and others).
The mutation check caught 28 of 30 and 16 of 20 by the design's own bench
alone and named survivors 12, 104, 105, 108 and 109; the release run named
26 as well, which only the swaps case of the extra bench catches. Each is
explained in the README. Check lines:
runs/signoff/final-07-verdict.txt; the project's checks:
runs/signoff/final-07-checks.txt. The release bars were then applied to the
same layout in the same checkout (runs/signoff/release-1.3-verdict.txt).

The eco stage's log::

    eco: mean core_clk arrival 298.1 ps at SS over 14693 unscheduled sinks
    eco: u_coef.g_branch\[1\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK +17.3 ps off after 2 swaps, delay buffer above its gate taken out
    eco: 3846 SLVT cells to RVT and 10162 to LVT with 20 ps of setup slack kept, 24133 SLVT of 120185 cells left (20.08%)
    eco: 15036 cells added or resized, 29241 nets routed again

Six late groups lost the delay buffer above their gates; every sink came
within 10 ps of its offset in the stage's own reading.

The project's checks (``make -k checks``, run by ``make signoff``)::

    clock_tree: PASS SS insertion 352.6 ps (late 380.6) at u_coef.g_branch[3].g_copy[1].words[120]$_SDFF_PP0_/CLK, skew 42.9 ps over 14693 sinks; FF insertion 209.4 ps (late 224.7) ..., skew 22.8 ps ... (82 scheduled offsets, 2308 sinks left out of the skew; ...)
    offset_table: PASS 82 scheduled offsets, worst SS error 9.7 ps (limits 15 ps at SS, 100 ps from nominal, 60 ps of spread in a group; ...)
    hold_buffers: PASS 9116 cells named hold*, 751.5 um2 of 17583.2 um2 standard-cell area = 4.27% (limit under 7%)
    slvt_share: PASS 24130 SLVT of 120185 standard cells = 20.08% (limit 28%; within the plan's 22%; LVT 49058 = 40.82%, RVT 46997 = 39.10%; ...)
    xcheck: PASS 4000 cycles on each clock after reset, no unknown control output (7307 residual words, 4451 fronthaul beats)
    scan_shift: PASS all 16 chains return a 1277-cycle random pattern after their listed lengths (116 to 1213 flops, 7 inverting)
    unit_cells: FAIL u_rls 36,068 synthesized cells, limit 20,000

The insertion figure is the latest sink midway between its early and late
arrival, as sign-off reads clock latency; the latest is a register of a
term group scheduled 40 ps late. The RLS engine's count moved from 35,771
to 36,068 with the synthesis of the new coefficient unit, which changes no
line of the engine; synthesis spreads its counts by some hundred cells
between runs.

.. list-table::
   :header-rows: 1

   * - figure
     - final-06 (release 1.2)
     - final-07 (release 1.3)
   * - synthesized, placed cells
     - 99,654, 120,971
     - 99,115, 120,185
   * - cell area, wire length
     - 17,580 um2, 729,660 um
     - 17,583 um2, 767,812 um
   * - SLVT, LVT, RVT share
     - 27.05%, 36.02%, 36.93%
     - 20.08%, 40.82%, 39.10%
   * - setup at SS (TT, FF)
     - +10.9 ps (+138.8, +202.7)
     - +12.6 ps (+139.5, +203.2)
   * - hold at FF (SS), both modes
     - +9.5 ps (+24.2)
     - +6.2 ps in shift and +9.2 ps in function (+21.8)
   * - hold buffers
     - 4.16% (8,964)
     - 4.27% (9,116)
   * - scheduled offsets, worst SS error
     - 4, 4.6 ps
     - 82, 9.7 ps
   * - core_clk insertion and skew at SS (project check)
     - 314.7 ps (late 341.6), 29.1 ps
     - 352.6 ps (late 380.6), 42.9 ps
   * - mean core_clk arrival at SS (sign-off, with the port driver)
     - 298.0 ps
     - 305.2 ps
   * - workload power, of it macros
     - 124.7 mW, 70.8 mW
     - 125.1 mW, 70.8 mW
   * - static drop
     - 1.00% (7.0 mV)
     - 1.09% (7.6 mV)

The wire length figure of release 1.2 is the one that runs/signoff.csv
recorded from run final-06.
