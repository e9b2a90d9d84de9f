final-02: the closing run after the hand-off fixes
==================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran in a clean checkout of
commit 7bbcc61 placed beside the locked limits, so that the lock check
ran. The layout differs from final-01 by the port buffers at 181 input
pins and by shift-mode timing through the clock gates in the flow
(runs/handoff-02.rst gives the reason for both). The flow took 6.5 minutes
from synthesis to GDS at 8 threads; the whole command, sign-off and the
project's checks, took 54 minutes. Its check lines are in
signoff/final-02-verdict.txt: ``SIGNOFF PASS ntc: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, the record
not applying because the run wrote runs/signoff.csv itself (19 figures).
``make -k checks`` in the same command passed all six of the project's
checks (signoff/final-02-checks.txt). The same build then ran ``make
handoff`` (every read-back passed), ``make doc-offsets`` and ``make
picture``.

.. list-table::
   :header-rows: 1

   * - figure
     - final-01 (bda70ea)
     - final-02 (7bbcc61)
   * - synthesized cells
     - 115,933, 45 clock gates
     - 115,933, 45 clock gates
   * - setup slack, func, SS (sign-off)
     - +18.2 ps
     - +25.1 ps (TT +162.5 ps, FF +211.8 ps)
   * - hold slack, FF (sign-off)
     - +8.7 ps (func), +9.2 ps (shift)
     - +8.5 ps (func and shift); SS +23.6 ps, TT +16.6 ps
   * - workload power, of it macros
     - 131 mW, 71 mW
     - 131.4 mW, 70.8 mW
   * - static drop (sign-off)
     - 0.88% (6.2 mV)
     - 0.88% (6.1 mV)
   * - core_clk insertion, skew at SS (project check)
     - 341.5 ps (latest 369.9 ps), 49.3 ps
     - 343.0 ps (latest 371.4 ps), 49.3 ps; FF 205.6 ps, 35.6 ps
   * - scheduled offsets, worst SS error
     - 4, 11.5 ps
     - 4, 10.7 ps
   * - hold buffers
     - 9,239, 3.87%
     - 9,050, 3.88%
   * - SLVT share
     - 26.97%
     - 26.86%
   * - placed cells, utilization (sign-off)
     - 138,995
     - 138,477, 69.5%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - hand-off timing read-back, worst model error
     - missed: 6.7 ps driven; shift stopped
     - passed: 1.3 ps undriven, 2.1 ps driven, all six models

Setup gained 7 ps at SS. The worst setup path is in the core
(``u_coef.active[3]`` to ``u_coef.rd_coef[164]``), not at a port, so the
buffers at the input pins did not set it; the run differs from final-01 in
placement from the repair stage on. The worst hold at FF, +8.5 ps, is a
scan hop (``u_snapshot.ram_wdata[140]`` to ``u_coef.ram_wdata[0][21]``,
pin SI), the same path in both modes. Shift mode at FF lost 0.7 ps against
final-01; the flow now also times and repairs the 5,289 registers behind
the clock gates in shift mode, which sign-off had timed before as well.

Release run. After commit bf204af (records and documents of this run,
layout inputs unchanged), the same checkout, pulled to that commit, ran
``signoff run signoff/ntc.toml --release -j 6`` in 41 minutes:
``SIGNOFF PASS ntc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, the record check passing 21 of 21 figures against
runs/signoff.csv (signoff/release-1.1-verdict.txt). A clean clone of the
same commit passed CI with an empty HOME (``.ci/run``, 5 of 5 steps, 11.9
minutes).
