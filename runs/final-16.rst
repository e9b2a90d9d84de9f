final-16: first release candidate of release 2.3 (failed)
=========================================================

Run final-16 was the whole sign-off of commit bc84971 from a clean clone
of main beside the lock, with ``build/`` a link to an empty folder,
``make signoff SIGNOFF_ARGS="--record -j 8"``. The flow took 15 minutes
and the sign-off command 64 (beside the hand-off views and a few trials
of the tree stage). The command gave::

    SIGNOFF FAIL ntc (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``fail synth_cells: 1.0101e+05 (at most 1e+05)``. make then ran the
project's checks and the two proofs on the routed block, as it now does
whatever the command's verdict, and exited 2 on the clock check:

.. code-block:: text

   clock_tree: FAIL SS insertion 407.2 ps mid arrival, judged (OCV-late arrival 438.4 ps, not judged) at u_coef.g_branch[2].g_copy[1].words[4]$_SDFF_PP0_/CLK, skew 51.7 ps over 14063 sinks; ...
   offset_table: PASS 91 scheduled offsets, worst SS error 12.2 ps
   check-clock: FAIL not listed in signoff/pending
   unit_cells: FAIL u_rls 34,943 synthesized cells, limit 20,000
   check-area: OPEN failure pending as rls-cells in signoff/pending
   hold_buffers: PASS ... 5.63%;  slvt_share: PASS 13.61%;  spare_cells: PASS ... largest reach 21.1 um (inv)
   xcheck: PASS;  scan_shift: PASS all 16 chains;  check-gates: PASS, 4 runs
   equivalence: exit 0 after 56 s (last netlist);  exit 0 after 55 s (fold)
   signoff: a project check or proof failed

Everything else passed: setup +19.8 ps at SS, hold +6.6 ps at FF (shift),
power 113.40 mW, static drop 1.11%, bench 17 of 17, coverage 98.6% of
lines and 96.9% of branches, mutants 96.7% and 80.0% (control) by the
design's own bench, 0 router violations, DRC and LVS clean. The hand-off
views of this layout were written and read back (every read-back passed)
but were not kept, since the layout is not released.

Size
----

Synthesis counted 101,032 cells (sign-off 101,006) against 98,819 for
release 2.2's RTL. The area synthesis that keeps the units apart puts the
mends at about 400 cells (lane +132, alignment buffer +86, coefficient
unit +54, RLS engine +42); the rest is the draw of the flat build, which
moves by about 2% with any change of the text (an earlier build of the
mended RTL, before the pass lost its BRANCH_EN term, counted 98,776). Fix:
synthesis with the area goal at high effort, which keeps the balanced
build only where it is smaller or faster: 98,165 cells, the clock met by
the estimate. The best of four seeds at the balanced goal gave 97,715
with the clock missed by 0 ps and was not taken, since it rests on the
draw.

Clock tree
----------

The tree stage put the ungated registers at 366.7 to 387.9 ps with 2,039
buffers and 21.2 ps of skew, against 330.8 to 349.9 ps with 1,718 buffers
for release 2.2's RTL (a rebuild of commit 68149e0 on this machine). The
path to a plain register ran through ten buffer levels, one more than in
release 2.2, and the second level's ``BUFx16f`` drove 44.9 fF at fan-out
4, against 22.4 fF at 3. Under the 25 ps skew limit the builder balanced
the new placement with some 320 more buffers. Trials of the tree stage
alone on this run's placed block:

.. list-table::
   :header-rows: 1

   * - setting
     - buffers
     - latency at the tree stage
     - skew
   * - as run (40 sinks a leaf, limit 25 ps)
     - 2,039
     - 366.7 to 387.9 ps
     - 21.2 ps
   * - 48 sinks a leaf
     - 1,811
     - 338.9 to 353.8 ps
     - 14.8 ps
   * - 56 sinks a leaf
     - 2,039
     - 366.7 to 387.9 ps
     - 21.2 ps
   * - limit 40 ps
     - 1,123
     - 318.5 to 342.9 ps
     - 24.4 ps
   * - buffers every 60 um
     - 2,043
     - 423.2 to 442.3 ps
     - 19.2 ps

A rebuild at 48 sinks a leaf with this netlist reported 400.4 ps for the
latest sink in the flow's own clock report, against 439.2 ps here and
402.4 ps for release 2.2 (whose sign-off reading was 373.1 ps). With the
area synthesis the netlist changed again, and the tree at 48 sinks and 25
ps came to 351.8 to 367.5 ps; the start of run final-17 was stopped there
and the limit set to 34 ps (run final-17).

Runs before this one on the mended RTL were stopped as the RTL moved on:
a sign-off of commit 1ed50ea (the first form of the pacing) after its
function groups had passed, and the flows of two later forms of the RTL.
