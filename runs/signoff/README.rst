Sign-off excerpts
=================

Short excerpts of the whole sign-off runs final-01 (commit bda70ea, see
final-01.rst) and route-04 (commit 0f51649,
made from a clean checkout with ``make gds`` and then ``signoff run
signoff/ntc.toml -j 4``, 54 minutes), and of the project's own checks run
by ``make -k checks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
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
