final-11: second whole sign-off of release 2.0 (SIGNOFF PASS, not released)
============================================================================

Run final-11 was the whole sign-off of commit caf1723 (the front operand
group held out of the schedule after run final-10) from a clean checkout
beside the lock, ``make signoff SIGNOFF_ARGS="--record -j 8"``. The command
gave::

    SIGNOFF PASS ntc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its record (runs/signoff.csv of that checkout): setup +25.1 ps
at SS, hold +7.4 ps, 124.54 mW of workload power, 17,901.8 um2 of cell
area, 744,731 um of wire, 99,670 synthesized cells by the command's count.
The port skew item that failed run final-10 passed.

The release did not go on from this layout. In the flow's own extraction of
the same layout (the development build of commit caf1723, whose routed DEF
is this run's), the fine delay's branch 3 group
(``u_fine_delay.g_branch[3].u_branch_gate``, +20 ps in the list) reached
its registers 18 ps short of its offset: the tree stage's one delay buffer
for it overshot the 5 ps tuning bound and was taken back, and the eco
stage's swaps did not make up the rest. The offset table's limit is 15 ps
(Lijiang-NTC own checks, section Clock tree), so the project's offset table
check would fail on it. The output of the project's checks in that
checkout was not kept: the checkout's build folder was lost when the
machine was replaced, and the record above and the hand-off views of run
handoff-07 are what is left of the run.

Fix (commit 5ff339e): the group is held out of the schedule with its
reason in ``flow/offset_holdouts.tsv``, and hold repair serves its output
hold. The list has 77 offsets. Run final-12 passed the sign-off command
on that commit.
