final-12: whole sign-off of release 2.0
=======================================

Run final-12 was the whole sign-off of commit 5ff339e from a clean clone
of main beside the lock, with ``build/`` a link to an empty folder,
``make signoff SIGNOFF_ARGS="--record -j 8"``: 69 minutes wall time by
``/usr/bin/time`` (synthesis and the flow to the GDS 10 minutes, the
sign-off command 42, the project's checks and the proof against release
1.5's RTL 17), peak memory 14.6 GB. A CI run of the same commit ran beside
it for its first 14 minutes. The command gave::

    SIGNOFF PASS ntc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its record of 19 figures to runs/signoff.csv. The command's lines
are in runs/signoff/final-12-verdict.txt, and the summary lines of the
project's checks in runs/signoff/final-12-checks.txt. make exits 2, since
the project's check of the RLS engine's size fails, as listed.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS; TT, FF (func)
     - +24.9 ps (``u_fine_delay.inner_once[0][6]`` to
       ``inner_product[0][0][27]``); +154.6, +215.9 ps
   * - hold at FF (func and shift), SS
     - +8.8 ps (``u_snapshot.ram_wdata[127]`` to the scan input of
       ``u_lane.term_u[6][111]``), +26.9 ps
   * - port skew of core_clk at SS
     - 12.8 ps against 37.0 ps (28 port registers); mean arrival 299.3 ps
   * - synthesized cells, cell area, wire length
     - 99,670, 17,901 um2, 744,527 um
   * - workload power, static drop
     - 124.54 mW (70.8 mW in the macros), 1.01% (7.07 mV, VSS; VDD 0.82%)
   * - bench
     - 17 of 17 runs; update interval 253 and first update 242 cycles,
       lane rate 1, 983.04 Msps
   * - coverage
     - lines 97.6%, branches 94.8% by the design's own bench
   * - mutants
     - 93.3% (all) and 80.0% (control) by the design's own bench;
       survivors 12, 104, 105, 108 and 109, as in release 1.5
   * - rtl
     - 135 of 135 outputs and 16,125 of 17,863 registers' next states
       proved; 1,738 of 55,462 compare points rest on 20,000 random cycles
   * - drc, lvs, routing
     - deck on 85 of 425 windows, 0 judged markers; LVS traced, 0 shorts
       and opens; 0 router violations

The structure check passed with no entry for the spares and no finding on
any of them (the configuration names them in a comment).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock_tree
     - PASS, insertion 354.5 ps at SS mid arrival (OCV-late 382.1 ps, not
       judged) at a register of a coefficient term group scheduled 40 ps
       late; skew 35.6 ps over 15,196 sinks (18.7 ps at FF)
   * - offset_table
     - PASS, 77 offsets, worst SS error 9.7 ps
       (``u_coef.g_store[2]``, 30.3 ps early against 40 ps)
   * - hold_buffers
     - PASS, 10,122 cells, 4.66%
   * - slvt_share
     - PASS, 15.57% (LVT 44.97%, RVT 39.46%)
   * - spare_cells
     - PASS, 160 groups, 1.37%, largest reach 21.1 um (xor2)
   * - xcheck, scan_shift
     - PASS; all 16 chains return the pattern after 116 to 1,215 flops
   * - unit_cells
     - FAIL, ``u_rls`` 34,008 synthesized cells against 20,000 (row
       ``rls-cells``)
   * - equivalence with release 1.5's RTL
     - exit 0 after 46 s on the last netlist

The flow's own figures of the same build: eco stage setup +19.3 ps at SS
and hold +10.0 ps at FF in its extraction, 0 unrouted nets, 0 router
violations, mean core_clk arrival 293.7 ps over the 15,196 unscheduled
sinks; the early macros' branch brought the macros 30.6 to 40.5 ps ahead of
the mean at the offsets stage, by the placement estimate.

Against run final-11 (commit caf1723, which scheduled the fine delay's
branch 3 group), the hold slack rose from +7.4 to +8.8 ps and the wire
length fell by 204 um; setup, power and cell area are within 0.2 ps,
0.01 mW and 1 um2.

Release run
-----------

After ``make signoff`` had ended, ``signoff run signoff/ntc.toml --release
-j 8 --out build/signoff-release/ntc`` ran once on the same layout in the
same checkout (43 minutes, peak memory 12.5 GB), with its own output folder
so that sign-off's extraction stayed for the project's clock check of
``make doc-offsets``, which ran beside it. It gave::

    SIGNOFF PASS ntc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 21 of 21 figures against runs/signoff.csv, and the
release bars named no item. Counting the design's own bench alone, the
mutants check caught 28 of 30 and 16 of 20, and listed survivor 26 besides
the five above; the swaps case of the extra benches, which run final-12
counts, catches it. Coverage by the design's own bench was 97.6% of lines
and 94.8% of branches. The command's lines are in
runs/signoff/release-2.0-verdict.txt, and the hand-off views in
runs/handoff-08.rst.
