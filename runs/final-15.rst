final-15: whole sign-off of release 2.2
=======================================

Run final-15 was the whole sign-off of commit 1737fca from a clean clone
of main beside the lock, with ``build/`` a link to an empty folder,
``make signoff SIGNOFF_ARGS="--record -j 8"``: 64 minutes wall time by the
shell (synthesis and the flow to GDS 11, the sign-off command 39, the
project's checks and the two proofs 14), with the hand-off views (run
handoff-10) and the release run beside its last part. It is the third
clean run of the second layout attempt's settings: the first, of commit
c095f3e, stopped in the eco stage on a scheduled group whose gate had no
clock cell of its own (run skew-06), and the run before it, final-14,
failed. The command gave::

    SIGNOFF PASS ntc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its record of 19 figures to runs/signoff.csv under the name ntc.
The command's lines are in runs/signoff/final-15-verdict.txt, and the
summary lines of the project's checks and proofs in
runs/signoff/final-15-checks.txt. make exits 2, since the project's check
of the RLS engine's size fails, as listed.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - workload power (goal at most 118.0 mW)
     - 112.48 mW: internal 43.20, switching 17.61, leakage 3.67; clock
       8.13, sequential 15.45, combinational 19.40, macro 69.49 (48.00 of
       it fixed)
   * - setup at SS; TT, FF (func)
     - +25.4 ps; +156.5, +219.0 ps
   * - hold at FF (shift, func), SS
     - +6.8 ps, +8.2 ps; +24.8 ps
   * - static drop
     - 0.92% (6.45 mV)
   * - synthesized cells, placed cells, cell area, wire length
     - 98,793, 127,131, 18,274 um2, 777,643 um
   * - bench
     - 17 of 17 items: the 12 runs of the main bench and the extra
       benches, the cases commits (with the probe), origin, lead, bottom
       and transient among them; update interval 253 and first update 242
       cycles, lane rate 1, 983.04 Msps
   * - coverage
     - lines 98.7%, branches 97.0%
   * - mutants
     - 96.7% (all) and 80.0% (control) by the design's own bench;
       survivors 103, 104, 107 and 108, all four of the kinds listed since
       release 1.3
   * - equiv, rtl
     - 6 of 6; 7 of 7, 1,753 of 55,484 compare points on 20,000 random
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
     - PASS: SS insertion 373.1 ps mid arrival (OCV-late 401.4 ps, not
       judged), skew 53.6 ps over 14,031 sinks; FF 224.4 ps, skew 31.8 ps
   * - offset_table
     - PASS: 91 offsets, worst SS error 14.7 ps
       (``u_rls.g_bank[0].g_acc[4]``, +20 ps scheduled, +5.3 ps reached)
   * - hold_buffers
     - PASS: 12,639, 1,024.5 um2, 5.61%
   * - slvt_share
     - PASS: 16.96%
   * - spare_cells
     - PASS: 176 groups, 1.47%, every kind within 19.3 um
   * - xcheck, scan_shift
     - PASS: no unknown control output; all 16 chains shift
   * - check-gates
     - PASS: workload, reset_cvt, reset_fh and reset_core, 40 groups each
   * - unit_cells
     - FAIL: ``u_rls`` 34,901 cells against 20,000 (pending row
       ``rls-cells``)
   * - make equiv, make equiv-fold
     - exit 0 in 43 s; exit 0 in 42 s

Against the first candidate (run final-14), the tree builder's limit of
25 ps brought the builder's skew from 31.1 to 19.1 ps, and the latency of
the tree from 311.0 to 342.1 ps to 330.8 to 349.9 ps at the tree stage.
The skew at the registers fell from 60.8 to 53.6 ps, and the insertion
stayed under its limit (378.1 ps in final-14, 373.1 ps here), with the
mean arrival of the unscheduled sinks at 325.4 ps against 326.4 ps. The worst
offset error, 14.7 ps, is close to its limit of 15 ps.

The release run followed in the same checkout on the same layout,
``signoff run signoff/ntc.toml --release -j 6 --out
build/signoff-release/ntc`` (45 minutes, runs/signoff/release-2.2-verdict.txt)::

    SIGNOFF PASS ntc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing 21 of 21 figures and no release bar named.
It lists survivor 26 of the main bench besides the four above, as the
release runs of 1.3 to 2.1 did.
