final-18: whole sign-off of release 2.4
=======================================

Run final-18 was the whole sign-off of commit c221f6b from a clean clone
of main beside the lock, with ``build/`` a link to an empty folder,
``make signoff SIGNOFF_ARGS="--record -j 8"``: 75 minutes wall time
(synthesis and the flow 11, the sign-off command 47, the project's checks
and the two proofs 17), with the hand-off views (run handoff-12) written
beside it from a second checkout. The RTL is that of the mend of run
coefhold-01; the flow and its settings are release 2.3's. A flow run of
commit e831214 in the working build, with the same RTL and flow files,
gave the same DEF and netlist byte for byte. The command gave::

    SIGNOFF PASS ntc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its record of 19 figures to runs/signoff.csv under the name ntc.
The command's lines are in runs/signoff/final-18-verdict.txt, and the
summary lines of the project's checks and proofs in
runs/signoff/final-18-checks.txt. make exited 0: every project check and
both proofs passed but the RLS engine's size, printed as OPEN under its
row ``rls-cells``.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - workload power (goal at most 118.0 mW)
     - 111.78 mW: internal 42.77, switching 17.37, leakage 3.64; clock
       7.52, sequential 15.55, combinational 19.24, macro 69.47
   * - setup at SS; TT, FF (func)
     - +22.6 ps; +149.1, +209.4 ps
   * - hold at FF (shift and func), SS
     - +4.8 ps; +20.1 ps
   * - static drop
     - 0.70% (4.91 mV)
   * - synthesized cells, placed cells, cell area, wire length
     - 99,125 (99,151 by synthesis's own count), 125,252, 18,135 um2,
       766,146 um
   * - bench
     - 17 of 17 items: the 12 runs of the main bench and the extra
       benches, with the cases coefburst and switchburst; update interval
       253 and first update 242 cycles, lane rate 1, 983.04 Msps
   * - coverage
     - lines 98.6%, branches 96.9% (97.3% and 94.6% by the design's own
       bench)
   * - mutants
     - 96.7% (all) and 80.0% (control) by the design's own bench;
       survivors 2, 103, 104, 107 and 108, those of release 2.3
   * - equiv, rtl
     - 6 of 6; 7 of 7, 1,758 of 55,577 compare points on 20,000 random
       cycles
   * - drc, lvs, routing
     - deck on 85 of 425 windows, 0 judged markers; LVS passes; 0 router
       violations

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock_tree
     - PASS: SS insertion 369.2 ps mid arrival (OCV-late 397.6 ps, not
       judged), skew 47.2 ps over 14,062 sinks; FF 219.2 ps, skew 26.5 ps
   * - offset_table
     - PASS: 91 offsets, worst SS error 10.7 ps; mean of the unscheduled
       sinks 318.7 ps at SS, 189.7 ps at FF
   * - hold_buffers
     - PASS: 11,966, 972.6 um2, 5.36%
   * - slvt_share
     - PASS: 14.71%
   * - spare_cells
     - PASS: 176 groups, 1.49%; every kind within 19.3 um (dff the
       furthest) against the plan's 22 um
   * - xcheck, scan_shift
     - PASS: no unknown control output; all 16 chains shift (116 to 1,217
       flops, nine inverting)
   * - check-gates
     - PASS: workload, reset_cvt, reset_fh and reset_core, 40 groups each
   * - unit_cells
     - FAIL, OPEN under row ``rls-cells``: ``u_rls`` 34,416 cells against
       20,000
   * - make equiv, make equiv-fold
     - exit 0 in 33 s; exit 0 in 31 s

Tree and spares
---------------

The tree stage built core_clk's tree with 1,007 buffers, 319.3 to
345.9 ps and 26.6 ps of skew (release 2.3: 949 buffers, 321.8 to
347.8 ps, 26.0 ps). Routed, the skew came to 47.2 ps, 20.6 ps above the
builder's (13.6 ps in run final-17), and the insertion to 369.2 ps, 23.3
ps above the tree stage's latest, 10.8 ps under the limit. The latest sink
is an alignment buffer register, no longer a coefficient term group.

The spare cells reach every logic cell within 19.3 um on the routed
layout, where run final-17's routed layout had five kinds over 22 um
(25.4 um at worst) with the same flow and rules; what moved the far cells
in run final-17 and not here was not examined. The row ``check-spares``
was taken out of signoff/pending before the run, since a row under a
passing check fails.

The RLS engine's count in the area synthesis rose from 33,979 to 34,416
cells with its RTL unchanged, and the block's synthesized cells by 986
(98,139 to 99,125). The mend adds a few gates to the coefficient unit and
the parser; where the rest comes from was not examined. The 100,000-cell
goal passes with 875 cells to spare.

Release run
-----------

After make signoff, the release run of the sign-off command was made on
the same build in the same checkout, ``signoff run signoff/ntc.toml
--release --out build/signoff-release -j 8``, 46 minutes::

    SIGNOFF PASS ntc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed, 21 items against run final-18's record in
runs/signoff.csv; the coverage and mutation figures of the
design's own bench, which bind at a release, passed (lines 97.3%,
branches 94.6%, mutants 96.7% and 80.0%). Its lines are in
runs/signoff/final-18-release-verdict.txt. The RLS engine's size is a
check of the project, not of the command, and stays a miss.
