eco-tests-01: the patched tests on release 1.3
================================================

The tests of ECO 1 were run once on the released RTL and model, to show
that they fail on what they are meant to find. Patches applied with ``make
eco-sources``; the patched testbench (``build/ntc-eco1/src/tb``) and the
regenerated cases (``build/ntc-eco1/src/tests/cases``) were built in
Verilator with the released ``rtl/`` in place of the patched RTL, and run
with the sign-off bench's plusargs and ``+cases=build/ntc-eco1/src/tests/cases``.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 RTL
     - patched RTL
   * - workload, lockstep, reference, reload, reloads, sets, toggle, swaps
     - BENCH PASS
     - BENCH PASS
   * - saturate
     - BENCH FAIL (64 errors)
     - BENCH PASS
   * - clip (new)
     - BENCH FAIL (183 errors)
     - BENCH PASS
   * - lambdas (new)
     - BENCH FAIL (275 errors)
     - BENCH PASS
   * - reset_cvt, reset_fh, reset_core, reset_all
     - BENCH FAIL (678, 5,000, 306 and 360 errors)
     - BENCH PASS

The reset tests generate their own residuals and reach -32,768; with the
release 1.3 saturation put back into a scratch copy of the bench, reset_fh
still fails, from its first packet with LAMBDA_BRANCH commands around a
COEF (configuration 16), while its six malformed LAMBDA_BRANCH packets pass,
since release 1.3 discards them too.

Excerpts::

    test-clip_case-clip.log:
        ERROR res_data at 2123.345 ns: word 129 res_data mismatch: branch 0 expected I -270 Q -32767 got I -270 Q -32768 branch 1 expected I -32767 Q -32767 got I -32768 Q -32768 branch 3 expected I -32767 Q -32767 got I -32768 Q -32768
        ERROR res_data at 2127.414 ns: word 130 res_data mismatch: branch 0 expected I -32767 Q -32767 got I -32768 Q -32768 branch 2 expected I -32767 Q -810 got I -32768 Q -810
        ERROR res_data at 2131.483 ns: word 131 res_data mismatch: branch 2 expected I 631 Q -32767 got I 631 Q -32768 branch 3 expected I -32767 Q -32767 got I -32768 Q -32768
        ERROR res_data at 2135.552 ns: word 132 res_data mismatch: branch 0 expected I -32767 Q -32767 got I -32768 Q -32768 branch 2 expected I -32767 Q -32767 got I -32768 Q -32768
        mismatches: res_data 183, res_slot 0, res_update 0
        errors of check res_data: 183
        BENCH FAIL (183 errors)

    test-lambdas_case-lambdas.log:
        ERROR res_update at 2570.935 ns: word 129 res_update expected 0111 got 0000 (compared 1111)
        ERROR res_update at 3022.594 ns: word 130 res_update expected 1000 got 0000 (compared 1111)
        ERROR res_update at 3474.253 ns: word 131 res_update expected 1111 got 0000 (compared 1111)
        ERROR res_update at 3925.912 ns: word 132 res_update expected 1111 got 0000 (compared 1111)
        mismatches: res_data 135, res_slot 0, res_update 140
        errors of check res_data: 135
        errors of check res_update: 140
        BENCH FAIL (275 errors)

    test-saturate_case-saturate.log:
        ERROR res_data at 3507.924 ns: word 528 res_data mismatch: branch 2 expected I -32767 Q 32767 got I -32768 Q 32767 branch 3 expected I -32767 Q 32767 got I -32768 Q 32767
        ERROR res_data at 3510.781 ns: word 529 res_data mismatch: branch 1 expected I 32767 Q -32767 got I 32767 Q -32768 branch 2 expected I -32767 Q 32767 got I -32768 Q 32767 branch 3 expected I -32767 Q -32767 got I -32768 Q -32768
        ERROR res_data at 3513.638 ns: word 530 res_data mismatch: branch 1 expected I 32767 Q -32767 got I 32767 Q -32768 branch 3 expected I -32767 Q -32767 got I -32768 Q -32768
        ERROR res_data at 3516.495 ns: word 531 res_data mismatch: branch 2 expected I 32767 Q -32767 got I 32767 Q -32768 branch 3 expected I 32767 Q -32767 got I 32767 Q -32768
        mismatches: res_data 64, res_slot 0, res_update 0
        errors of check res_data: 64
        BENCH FAIL (64 errors)

    test-reset_fh.log:
        ERROR generated residual at 1989.068 ns: word 460 (sample time 13) branch 0 expected I 30471 Q -32767 got I 30471 Q -32768 (configuration 5 to 5)
        ERROR generated residual at 2013.482 ns: word 466 (sample time 19) branch 0 expected I -32767 Q 11144 got I -32768 Q 11144 (configuration 5 to 5)
        ERROR generated residual at 2037.896 ns: word 472 (sample time 25) branch 0 expected I 28412 Q -32767 got I 28412 Q -32768 (configuration 5 to 5)
        ERROR generated residual at 2037.896 ns: word 472 (sample time 25) branch 1 expected I 24703 Q -32767 got I 24703 Q -32768 (configuration 5 to 5)
        errors of check generated residual: 5000
        BENCH FAIL (5000 errors)

The patched model's checks on the released model (``model/`` with only
``test_model.py`` replaced)::

    FAIL test_lambda_branch_command
    FAIL test_lambda_branch_packet_taken
    FAIL test_lambda_command_order
    FAIL test_lane_residual
    FAIL test_lane_residual_symmetric
    FAIL test_passed_words_keep_full_negative
    FAIL test_update_in_flight_keeps_shift
    FAIL test_update_takes_own_shift
    22 passed, 8 failed

On the patched sources every one passes (``make eco-tests``: 30 model
checks, the RLS unit bench at LAGS 2, 3 and 4 with seeds 1 to 3, and the 15
bench runs in the four-state simulator), and the sign-off command's
function groups pass on the ECO's configuration (run final-08: design,
bench 17 of 17, coverage, mutants).

One mutant of the sign-off command's draw lies in the logic that the
patch changes, and it is caught. Eleven more faults were put into that
logic by hand, each in a scratch copy of the patched RTL (in the parser's
handling of the command and in the select of the engine's shift), and
each was caught: the case lambdas catches every fault of the parser and of the
shift's select but one, a shift taken when the g step starts rather than
when the snapshot is read, which only the RLS unit bench catches. The
scratch copies and their logs were not kept, so this paragraph is the
record of those runs.

The case window (``make eco-window``) is a listed miss: it fails on the
released RTL and on the patched RTL alike, with 5 residual mismatches on
branch 3 in words 297 to 301 (row ``align-window`` of signoff/pending).
