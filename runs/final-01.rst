final-01: the closing run
=========================

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran in a clean checkout of
commit bda70ea placed beside the locked limits, so that the lock check
ran. The flow took 6 minutes from synthesis to GDS at 8 threads, the
sign-off command 59 minutes at 4 cores. Its check lines are in
signoff/final-01-verdict.txt: 28 checks passed, 5 did not apply, and the
record check failed only on the pending row ``ntc:record``, since the run
itself wrote runs/signoff.csv. ``make -k checks`` then ran on the same
layout (signoff/final-01-checks.txt), and all six of the project's checks
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-04 (0f51649)
     - final-01 (bda70ea)
   * - synthesized cells
     - 116,229
     - 115,933, 45 clock gates
   * - setup slack, func, SS (sign-off)
     - +10.9 ps
     - +18.2 ps
   * - hold slack, FF (sign-off)
     - +10.0 ps
     - +8.7 ps (func), +9.2 ps (shift)
   * - workload power, of it macros
     - 224 mW, 152 mW
     - 131 mW, 71 mW
   * - static drop (sign-off)
     - 7.8% VDD, 7.5% VSS
     - 0.88% (6.2 mV)
   * - core_clk insertion, skew at SS (project check)
     - 272.5 ps (latest 294.9 ps), 22.9 ps
     - 341.5 ps (latest 369.9 ps), 49.3 ps
   * - scheduled offsets, worst SS error
     - none
     - 4, 11.5 ps
   * - hold buffers
     - 14,576, 5.71%
     - 9,239, 3.87%
   * - SLVT share
     - 20.67%
     - 26.97%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The gates cost insertion and skew: the gated groups sit within 25 ps of
the ungated mean and the gates' own delay lifts the tree by about 40 ps,
which leaves 10 ps under the 380 ps limit for the latest sink and 11 ps
under the 60 ps skew limit. Hold buffers rose from 6,136 without gates
(hold-01) to 9,239, most of the rise on scan hops between gated and
ungated leaves.

The hand-off views were built and read back on the same layout with
``make handoff``: the layout read-back passed; the timing read-back
missed on driven scan_in hold (5.2 to 6.7 ps from flat timing at SS and
TT, tolerance 5 ps, FF passed) and stopped in shift mode, where the
timer passes no edge through the gates that case analysis holds open.
That stays listed in signoff/pending.

Release run. After runs/signoff.csv was committed and the record row
removed (commit 46e6518), the same checkout, pulled to that commit with
the layout unchanged, ran ``signoff run signoff/ntc.toml --release -j 4``
in 60 minutes: ``SIGNOFF PASS ntc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, the record check passing 21 of 21
figures against runs/signoff.csv (signoff/release-1.0-verdict.txt).
A clean clone of the same commit passed CI (``.ci/run``, 5 of 5 steps,
11.5 minutes, empty HOME).
