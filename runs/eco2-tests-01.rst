eco2-tests-01: the tests of ECO 2 on release 1.4
================================================

The tests of ECO 2 were run on release 1.4's RTL (ECO 1's patched copy,
``build/ntc-eco1/src/rtl``) and on ECO 2's, with ECO 2's patched testbench
and cases (``make eco2-bench`` and ``make eco2-bench ECO2_BENCH_RTL=eco1``,
commit 299a2b0, in the simulator, four-state). The case files of every
case that existed before ECO 2 are byte for byte those of ECO 1's
generator (``rx.hex``, ``fh.hex``, ``res.hex``); ``len.hex`` has a sixth
count, of ``resets.hex``.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL
     - ECO 2 RTL
   * - ECO 1's fifteen runs (workload, saturate, lockstep, reference,
       reload, reloads, sets, toggle, swaps, clip, lambdas, reset_cvt,
       reset_fh, reset_core, reset_all)
     - BENCH PASS
     - BENCH PASS
   * - window
     - BENCH FAIL (5 errors: branch 3, words 297 to 301)
     - BENCH PASS
   * - windows (new)
     - BENCH FAIL (137 errors, from branch 0 in words 363 to 367 on)
     - BENCH PASS

The case windows' generator also runs the reference model with release
1.4's buffer put back into it (the window one sample ahead between
samples): 137 compared residuals change, the count that the release 1.4
RTL fails with, and 7 of the 10 printed values are the model's; words 363
to 365 differ from it by small amounts, which were not explained. The
generator's other fault models (the bottom sample zeroed, entries kept
after leaving the window, the sample just below the window read) each
change compared residuals where the generator says; the runs that showed
each of its checks fail on a bad input (a case with three and with five
counts in ``len.hex``, no ``resets.hex``, a reset word that does not
exist, a reset without idle cycles, and the reset left out) are in
``build/ntc-eco2/tests/windows-seen-to-fail/`` of the working checkout and
were not kept.

Excerpts of the release 1.4 runs::

    ERROR res_data at 3840.463 ns: word 297 res_data mismatch: branch 3 expected I 91 Q -546 got I 93 Q -554
    ERROR res_data at 3856.739 ns: word 301 res_data mismatch: branch 3 expected I -13 Q -20 got I -13 Q -23
    mismatches: res_data 5, res_slot 0, res_update 0
    BENCH FAIL (5 errors)

    ERROR res_data at 7624.633 ns: word 363 res_data mismatch: branch 0 expected I 1584 Q 1968 got I 1477 Q 1998
    ERROR res_data at 7640.909 ns: word 367 res_data mismatch: branch 0 expected I -917 Q -2340 got I -911 Q -2351
    mismatches: res_data 137, res_slot 0, res_update 0
    BENCH FAIL (137 errors)

The first version of the case windows failed on ECO 2's RTL too, with 106
mismatches from word 1423 (branch 2, then 0 and 1). Release 1.4's RTL
failed the same words. Its packet of COARSE 0 to 190 landed while the
invalidation base was still about 250 samples behind after the move of
COARSE 767 to 0 before it: the generator's wait rule counted two cycles a
sample of the move and not the samples by which the window advances
meanwhile. Entries that the earlier move had taken out of the window were
then still valid and were read where the model reads zero. This is the
base's lag, which the specification now states (section Alignment buffer),
not the fault that ECO 2 fixes; the case's rule was corrected, and its
generator now stops unless the base has followed each move before the
next packet lands. A second correction re-sends the reference from the
right sample after a move down. The logs of that version are in
``build/ntc-eco2/tests/windows-first-version/`` of the working checkout
and were not kept.

The [frozen] exception check (``eco/eco2/frozen_except.py --check``) was
run on two bad inputs: an allowed list that lacks ECO 1's cells ("the patch
removed eco1__109297_ (INVx2_ASAP7_75t_SL), which is not a cell of ECO 1",
exit 1) and a patch report whose removed cell was made a tap cell ("the
patch removed eco1__109297_, a TAPCELL_ASAP7_75t_L, which has no logic to
lose", exit 1); on the real report it passes with 266 cells.
