mends-01: the cases of release 2.3's mends on release 2.2's RTL and on the final RTL
==================================================================================

The locked testbench was built twice in Verilator as tb/README.rst shows,
with the checker and the commit probe, once against the RTL of release 2.2
(commit 68149e0) and once against the RTL of commit bc84971, and sixteen
runs were made with each at the default seed and clocks, with
``+verilator+error+limit+100000`` so that a failing assertion does not end
the run: the new cases, the cases whose expected outputs release 2.3
regenerates, and commits as a control. Expected outputs are those of
commit bc84971.

.. list-table::
   :header-rows: 1

   * - run
     - mend
     - release 2.2's RTL
     - final RTL
   * - pacing (``+test=workload``)
     - 1
     - FAIL, 5 errors: res_update of word 139 (0100 for 0000); update
       interval 297 cycles (branch 2, words 139 and 193) and 308 cycles
       (branch 3, words 808 and 864, the first word after the pause)
     - PASS, interval 253, first update 38
   * - disabled (``+test=lockstep``)
     - 1
     - FAIL, 84 errors, the first a res_update in word 131
     - PASS
   * - flush (``+test=reference``, ``+cvt_ns=2.857``)
     - 4
     - FAIL, 2 errors: word 330 (sample 1) res_update 1111 for 0111, and 3
       flags of branch 3 in words 344 to 449 against 4 to 5
     - PASS
   * - rewrites (``+test=reference +landings``)
     - 2
     - FAIL, 169 residuals, the first of branch 3 in word 176 (I 94 Q -15
       for I 181 Q -23); the 86 commits land as the landing file says
     - PASS
   * - pairs (``+test=reference``)
     - 2 (a packet behind a held one)
     - FAIL, 4 failures of the coefficient unit's assertion (one a pair)
       and 321 residuals, the first of branch 0 in word 489
     - PASS
   * - stores (``+test=sets``)
     - 3
     - FAIL, 15 residuals at 12 markers, the first of branch 0 in word 1028
     - PASS
   * - waiting (``+test=reference``)
     - 5
     - FAIL, 1,518 residuals of branch 3, the first in word 209
     - PASS
   * - lockstep, lambdas, reloads, sets, reloadpair, lambdaflight
     - 1
     - FAIL, 548, 268, 294, 572, 294 and 268 errors, each first at a
       res_update 1111 for 0111 (words 131, 131, 159, 520, 159, 131)
     - PASS
   * - workload, toggle
     - 1 and the model's engine timing
     - PASS (interval 253 and 264, first update 242 and 247)
     - PASS (the same figures)
   * - commits (``+landings``)
     - none
     - PASS
     - PASS

Each new case fails on release 2.2's RTL through the check that it was
built for: the update-interval check and the flags (pacing, disabled),
the res_update compare at sample 1 (flush), the residual compare at the
samples around a commit (rewrites), under the sets of an overwritten
pair (pairs), at the marker (stores) and after the gap (waiting).
reloadpair and lambdaflight test engine behaviour that release 2.3 does
not change; they fail on release 2.2 through its pacing only. Bug 4 cannot
show at the nominal cvt_clk with the testbench's cvt reset of 4 cycles: the
core stays flushed for 28 core cycles, and an update kept at the flush
completes at most 23 cycles after it offers its change, so its completion
falls inside the flush, where the lane ignores it. At 350 MHz, the clock of
the saturate run, the flush lasts 19 cycles.

The first two forms of mend 1 failed: a hold without a pass shut branch 3
out when every update completed between words (branches 0 to 2 retook at
c, c+1, c+2 of every word), and a pass with which the held branch took
whatever the count let a fourth young snapshot in after a pause, which a
probe of random traffic measured as update intervals of 308, 374 and 484
core cycles at LAGS 2, 3 and 4 while words came in every cvt_clk cycle.
The same probe on the lane of commit 6fd4e39 gave at most 269, 341 and
445 (limits 280, 370 and 460), and showed a branch with BRANCH_EN = 0 and
ADAPT_EN = 1 shut out on words far apart (4 flags in 910 words), which
commit b836721 mends and the case disabled tests.

The engine's unit testbench (``make unit-rls-all UNIT_SEEDS="1 2 3"``)
passes at LAGS 2, 3 and 4 with rounds of 248, 300 and 372 cycles, and its
check of completions after a flush fails on release 2.2's engine (105
completions of updates alive at a flush at LAGS 2, seed 1). ``make
commit-landings`` and ``make rewrite-landings`` pass (47 and 86 commits).

Not run: the final RTL with one mend left out at a time, so each case is
shown to fail on release 2.2 as a whole, not on the absence of its own
mend alone; the flush case at other seeds or clocks (its reset placement
was found for the default seed and holds within one cvt_clk cycle).
