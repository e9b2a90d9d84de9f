eco3-tests-01: ECO 3's cases on the patched RTL and on release 2.0's
====================================================================

``make eco3-bench`` with ``ECO3_BENCH_RTL`` set to ``eco3`` (the patched
RTL of commit d72f667) and to ``base`` (release 2.0's RTL), in the
four-state simulator, with the cases that the patched generator wrote in
``build/ntc-eco3/src``. The commits case ran with the probe bound into
the parser and the buffer, which compared every commit's landing with the
case's landing file (47 commits) and found them equal on both RTLs.

.. list-table::
   :header-rows: 1

   * - run
     - patched RTL
     - release 2.0's RTL
   * - commits (packets on receive words, every residual compared)
     - PASS
     - FAIL, 135 errors, the first ``word 238 res_data mismatch: branch 0
       expected I -114 Q -96 got I -50 Q -194``
   * - transient (row V1)
     - PASS
     - FAIL, 16 errors, the first ``word 529 res_data mismatch: branch 3
       expected I 2359 Q -2169 got I 2340 Q -2142``
   * - origin (row W2), lead (row W3), bottom (row W11)
     - PASS
     - PASS
   * - window, windows, workload
     - PASS
     - PASS
   * - reset_fh (the bench's generated run)
     - PASS, 4 residuals taken as made from a blanked read
     - PASS, none

Most of the 135 errors on release 2.0 only show that it does not blank.
Run against a model that judges every read by one configuration and
blanks nothing, release 2.0 still fails in five words (1275 to 1279 on
branch 3): one read in the commit cycle of a packet that raised branch 3's
INT_DELAY from 22 to 27 took its time from the old INT_DELAY and its
window check from the new one, and read zero. That model is not kept.
Transient fails on release 2.0 in the words that its model of release
2.0's one-cycle step predicts (529 to 533 on branch 3, and 1602 on), and
also on the first ECO 3 RTL (commit 45d61bc), which blanked reads but did
not hold the base.

Origin, lead and bottom pass on release 2.0's RTL, so rows W2, W3 and W11
show no deviation of the release. Each of their checks was seen to fail
on an RTL built with the fault that it targets: reach at + 4 in every
cycle (origin, 1 error), ``lead_limit`` keeping bit 0 (lead, 36 errors)
and the window one sample ahead between words with no ``in_window``
(bottom, 6 errors); those RTL copies are not kept.

The locked bench's reset_fh failed on the first ECO 3 RTL with 6 errors:
its packets of ENABLE and COEF, which send BRANCH_EN again or toggle one
branch while receive words flow, were blanked. The ENABLE compare removed
the blanking of a packet that sends BRANCH_EN again, and the bench patch
takes a residual made from a blanked read near a version that moves the
window, at most three a version; with the locked bench unchanged the run
fails on the patched RTL (4 errors).

What these runs leave out: the landings hold for the bench's default
clocks and seed 1 only; FRAC_DELAY never changes in commits, so its split
at c - 1 is not checked; the closest window commits in commits are 7
cycles apart, not the parser's 4; no read falls near the packets around
the cvt reset; and no case shows a beat taken in c + 1 to c + 3 of a move
down (review row V3).
