Sign-off excerpts
=================

Short excerpts of the whole sign-off runs final-13 (release 2.1), final-12 (release 2.0), final-10,
final-09 (release 1.5), final-08 (release 1.4), final-07 (release 1.3), final-06 (release 1.2),
final-05, final-02 and final-01 (commit bda70ea, see final-01.rst), each
described in its run record, and route-04 (commit 0f51649,
made from a clean checkout with ``make gds`` and then ``signoff run
signoff/ntc.toml -j 4``, 54 minutes), and of the project's own checks run
by ``make -k checks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - release-2.1-verdict.txt
     - check lines and verdict of the release run of commit 2fdd3fc,
       ``signoff run signoff/ntc-eco3.toml --release -j 8 --out
       build/signoff-release/ntc-eco3`` on the layout of run final-13 in
       the same checkout
   * - final-13-verdict.txt
     - check lines, verdict and figures of run final-13, ``make signoff
       SIGNOFF_ARGS="--record -j 8"`` from a clean checkout of commit
       2fdd3fc, which wrote the rows of ntc-eco3 in runs/signoff.csv
   * - final-13-checks.txt
     - lines of the project's checks on ECO 3's layout of run final-13
   * - release-2.0-verdict.txt
     - check lines and verdict of the release run of commit 5ff339e,
       ``signoff run signoff/ntc.toml --release -j 8 --out
       build/signoff-release/ntc`` on the layout of run final-12 in the
       same checkout
   * - final-12-verdict.txt
     - check lines, verdict and figures of run final-12, ``make signoff
       SIGNOFF_ARGS="--record -j 8"`` from a clean checkout of commit
       5ff339e, which wrote runs/signoff.csv
   * - final-12-checks.txt
     - lines of the project's checks and of the equivalence proof against
       release 1.5's RTL of run final-12
   * - final-10-verdict.txt
     - check lines and verdict of run final-10 (commit b00fef2), which
       failed on port skew (runs/final-10.rst)
   * - release-1.5-verdict.txt, final-09-verdict.txt, final-09-checks.txt
     - the release run, the whole sign-off and the project's checks of
       release 1.5 (commit af0e9be, run final-09, runs/final-09.rst)
   * - release-1.4-verdict.txt, final-08-verdict.txt, final-08-checks.txt
     - the same for release 1.4 (commit 0661077, run final-08)
   * - release-1.3-verdict.txt
     - check lines and verdict of the release run of commit ed7a1a2,
       ``signoff run signoff/ntc.toml --release -j 8`` on the layout of run
       final-07 in the same checkout
   * - final-07-verdict.txt
     - check lines, verdict and figures of run final-07, ``make signoff
       SIGNOFF_ARGS="--record -j 8"`` from a clean checkout of commit
       ed7a1a2, which wrote runs/signoff.csv
   * - final-07-checks.txt
     - summary lines of the project's checks of run final-07
   * - release-1.2-verdict.txt
     - check lines and verdict of run final-06, the release run
       (``make signoff SIGNOFF_ARGS="--release -j 8"``) of commit cb2bedf
   * - release-1.2-checks.txt
     - summary lines of the project's checks of run final-06
   * - record-1.2-verdict.txt
     - check lines and verdict of run record-1.2, ``signoff run
       signoff/ntc.toml --record -j 8`` on the layout of final-06 in the
       same checkout, which wrote runs/signoff.csv
   * - final-05-verdict.txt
     - check lines and verdict of run final-05 (commit 546f026, the same
       command)
   * - final-05-checks.txt
     - summary lines of the project's checks of run final-05
   * - release-1.1-verdict.txt
     - check lines and verdict of the release run on commit bf204af
   * - final-02-verdict.txt, final-02-checks.txt
     - the same for run final-02
   * - release-1.0-verdict.txt
     - check lines and verdict of the release run (``--release``) on commit
       46e6518, same layout as final-01
   * - final-01-verdict.txt
     - the command's check lines and verdict of run final-01
   * - final-01-checks.txt
     - summary lines of the project's checks on run final-01
   * - route-04-verdict.txt
     - the command's check lines and verdict
   * - route-04-excerpt.txt
     - items of the slack, clocks, ir and electrical checks
   * - route-04-checks.txt
     - summary lines of the project's checks

The lock check reads not applicable there because that checkout had no
locked folder beside it; it passes in the working tree and in CI.
