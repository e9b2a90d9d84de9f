final-17: whole sign-off of release 2.3
=======================================

Run final-17 was the whole sign-off of commit 7301724 from a clean clone
of main beside the lock, with ``build/`` a link to an empty folder,
``make signoff SIGNOFF_ARGS="--record -j 8"``: 96 minutes wall time
(synthesis and the flow 13, the sign-off command 57, the project's checks
and the two proofs 26), with the hand-off views (run handoff-11), a
second reading of the clock check and a CI run beside its last parts. It
follows run final-16 with synthesis for area, 48 sinks a leaf and the tree
builder's skew limit at 34 ps; a first start of it at the 25 ps limit was
stopped after the tree stage (below). The command gave::

    SIGNOFF PASS ntc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its record of 19 figures to runs/signoff.csv under the name ntc.
The command's lines are in runs/signoff/final-17-verdict.txt, and the
summary lines of the project's checks and proofs in
runs/signoff/final-17-checks.txt. make exited 2 on the spare check, which
signoff/pending did not list at the time of the run (row ``check-spares``
since), with the RLS engine's size printed as OPEN under its row.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - workload power (goal at most 118.0 mW)
     - 111.12 mW: internal 42.25, switching 17.22, leakage 3.65; clock
       7.06, sequential 15.50, combinational 19.08, macro 69.48
   * - setup at SS; TT, FF (func)
     - +19.0 ps; +140.9, +203.4 ps
   * - hold at FF (shift, func), SS
     - +4.6 ps, +8.0 ps; +20.4 ps
   * - static drop
     - 0.94% (6.57 mV)
   * - synthesized cells, placed cells, cell area, wire length
     - 98,139 (98,165 by synthesis's own count), 125,085, 18,016 um2,
       776,192 um
   * - bench
     - 17 of 17 items: the 12 runs of the main bench and the extra
       benches, with the cases of release 2.3; update interval 253 and
       first update 242 cycles, lane rate 1, 983.04 Msps
   * - coverage
     - lines 98.6%, branches 96.9% (97.3% and 94.6% by the design's own
       bench)
   * - mutants
     - 96.7% (all) and 80.0% (control) by the design's own bench;
       survivors 2, 103, 104, 107 and 108
   * - equiv, rtl
     - 6 of 6; 7 of 7, 1,748 of 55,577 compare points on 20,000 random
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
     - PASS: SS insertion 368.6 ps mid arrival (OCV-late 396.6 ps, not
       judged), skew 39.6 ps over 14,062 sinks; FF 220.3 ps
   * - offset_table
     - PASS: 91 offsets, worst SS error 9.6 ps; mean of the unscheduled
       sinks 317.5 ps at SS, 189.6 ps at FF
   * - hold_buffers
     - PASS: 12,378, 1,002.5 um2, 5.56%
   * - slvt_share
     - PASS: 16.46%
   * - spare_cells
     - FAIL: 176 groups, 1.50%; aoi22 22.5, oai22 22.6, xor2 23.5, xnor2
       24.1 and dff 25.4 um over the 22 um reach (inv 21.1, buf 20.8,
       nand2 21.0, nor2 21.6 um within it); listed since as
       ``check-spares``
   * - xcheck, scan_shift
     - PASS: no unknown control output; all 16 chains shift (116 to 1,217
       flops, nine inverting)
   * - check-gates
     - PASS: workload, reset_cvt, reset_fh and reset_core, 40 groups each
   * - unit_cells
     - FAIL, OPEN under row ``rls-cells``: ``u_rls`` 33,979 cells against
       20,000
   * - make equiv, make equiv-fold
     - exit 0 in 54 s; exit 0 in 50 s

Tree
----

With synthesis for area the netlist changed, and at 48 sinks a leaf and
the 25 ps limit the tree stage gave 351.8 to 367.5 ps with 1,634 buffers
and 15.7 ps of skew. Runs final-16 and release 2.2 put the latest sink's
sign-off mid arrival 19 to 23 ps above the tree stage's latest, so about
388 ps here, and the first start was stopped after the flow. The tree
stage alone on its placed block gave the same tree at limits of 25, 28
and 32 ps and a cheaper one at 34, 36, 38 and 40 ps: 949 buffers, 321.8
to 347.8 ps, 26.0 ps of skew. The routed skew came to 39.6 ps, 13.6 ps
above the builder's, where release 2.2's runs final-14 and final-15 had
added 29.7 and 34.5 ps; the insertion to 368.6 ps, 20.8 ps above the
tree stage's latest.

The spare reach, 21.1 um in run final-16's routed layout, came to 25.4 um
for the spare flip-flop here, while the placed layout stayed within 22 um
(CI's check). Where the far logic cells lie and what moved them after
placement was not examined in this release.
