abandon-01: updates abandoned at a cvt reset, the case abandon
===============================================================

A cvt reset flushes the RLS engine. An update whose coefficient change
has been offered to the coefficient unit by the first cycle of the flush
finishes and its change stands; an earlier one is abandoned
(specification, section Schedule). In ntc_rls an update survives the
flush only with its ``committed`` bit set, which the last DW token of
its branch sets at stage 6. No case showed that bit at the ports: with
it set by any token of the branch at stage 6 (the condition
``dw_raise && token_branch[6] == b`` weakened to an OR), every other run
of the sign-off configuration passes (35 runs, in the mutants group's
run with no mutant on, below). The flush case does abandon two
updates, but its second epoch adapts and the timing corners of the
model disagree on which updates completed before the reset, so none of
its residuals after word 344 is compared, and those that are compared
come before the abandoned changes would land.

The case abandon (tests/cases/README.rst) keeps the flush case's first
epoch and reset and then rewrites set 0, the active set, of every branch
with adaptation off, so that the second epoch's residuals depend only on
the rewritten coefficients and every one of them is compared. The RTL is
that of release 2.4 (commit c221f6b; unchanged on main at 3953b80).

Runs
----

Each run is the locked testbench in the project's four-state simulator
(``+test=reference +case=abandon +cvt_ns=2.857``), against the RTL and
against a copy with the weakened condition on line 1079 of
rtl/ntc_rls.sv. A probe bound into ntc_rls and ntc_parser outside the
repository printed the offers, the flush and the COEF writes.

.. list-table::
   :header-rows: 1

   * - seed
     - RTL
     - RTL with the weakened condition
   * - 1 (default)
     - PASS
     - FAIL, 116 errors: res_data of branches 0 and 1 from word 330 on
   * - 2
     - FAIL, 1 error: res_update of word 167 (1000 for 0000, branch 3
       compared), in the first epoch
     - FAIL, 116 errors: the same res_update and res_data of branches 0
       and 1 from word 330 on
   * - 3, 4
     - PASS
     - FAIL, 116 errors as at seed 1
   * - 5 to 8
     - PASS
     - not run

The flush case gives the same res_update error at seed 2 and passes at
seeds 3 to 8, so the error belongs to the first epoch that both cases
share, not to the abandon case's packets.

At the default seed, in core_clk cycles of the probe's count:

.. list-table::
   :header-rows: 1

   * - cycle
     - RTL
     - RTL with the weakened condition
   * - 4440
     - first flush cycle; branch 3 offers its change and is kept
       (``committed`` 1000); branch 0's update waits in the front slot,
       branch 1's in the next slot
     - the same, with ``committed`` 1011
   * - 4474, 4498, 4522, 4546
     - rewrite of branches 0, 1, 2 and 3
     - the same
   * - 4502
     - nothing
     - branch 0 offers its change, after branch 0's rewrite
   * - 4564
     - nothing
     - branch 1 offers its change, after branch 1's rewrite

The generator's model places the rewrites 40 to 289 cycles after
cvt_rst_n falls over its corners, and the abandoned changes 46 to 120
cycles after it; its checks (model/README.rst) require the kept updates
to complete before the rewrites in every corner and at least one
abandoned change to land after its branch's rewrite in the nominal
corner, where the RTL's rewrites fall.

In the sign-off command
-----------------------

The case is the third run of the last extra bench in signoff/ntc.toml,
which the sign-off command runs in its coverage and mutants groups (an
extra bench counts for those two checks, not for the bench group).
``signoff run signoff/ntc.toml --only lock,design,bench,coverage,mutants
--out build/signoff-function -j 4`` on main at commit 4517036 gave
"SIGNOFF PARTIAL ntc (not signed off): 5 passed" with every group
passing (bench 224 s, coverage 376 s, mutants 1,045 s, beside other
runs), and the same five survivors as release 2.4 (2, 103, 104, 107 and
108): the case catches none of the command's own mutants that the other
cases miss.

The same command's mutants group on a copy of the repository with the
weakened condition (``signoff run signoff/ntc.toml --only mutants -j 8``)
ended "SIGNOFF FAIL ntc (not signed off): 0 passed; failed: mutants"
after 168 s: "with no mutant on, run
test=reference,case=abandon,cvt_ns=2.857 of ntc_tb does not pass on the
RTL as Yosys reads it: BENCH FAIL (116 errors)", the first error in word
330 as in the simulator. The logs of that run hold 36 runs, the abandon
case the only one that fails.
