Sign-off excerpts
=================

Short excerpts of the whole sign-off run on run route-04 (commit 0f51649,
made from a clean checkout with ``make gds`` and then ``signoff run
signoff/ntc.toml -j 4``, 54 minutes), and of the project's own checks run
by ``make -k checks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - route-04-verdict.txt
     - the command's check lines and verdict
   * - route-04-excerpt.txt
     - items of the slack, clocks, ir and electrical checks
   * - route-04-checks.txt
     - summary lines of the project's checks

The lock check reads not applicable there because that checkout had no
locked folder beside it; it passes in the working tree and in CI.
