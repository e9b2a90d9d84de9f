skew-05: offsets of release 2.2
===============================

Release 2.2 adds 98 clock gates (measures P1 to P5 of the power recovery
document), so the schedule of offsets was derived again from the slacks of
its own tree by the procedure of release 2.0 (run skew-04). A build of its
own ran the flow from the synthesized netlist of commit 660592f (high
effort, 98,819 cells) through the spare stage to the tree stage with an
offset list that holds no entry, at 4 threads, and ``make offset-slacks
SLACK_STAGE=cts`` measured setup at SS and hold at FF on both sides of
every macro and gated group, and at each gate's enable::

    offset slacks: 304 groups, 91 -, 26 early, 32 early, no room, 33 late, 65 late, no room, 57 short on both sides (short under 20 ps, room over 50 ps)

The table is ``runs/skew-05/tree-slacks.tsv``, which ``PLAN_SLACKS`` now
names; ``make offset-plan`` wrote the list (``flow/clock_offsets.tcl``) and
the schedule's table. The rule gives 94 offsets with the two hold-outs of
release 2.0 kept (``flow/offset_holdouts.tsv``):

.. list-table::
   :header-rows: 1

   * - candidates
     - offset
   * - 25 macros
     - -40 ps
   * - the fronthaul FIFO's read clock
     - -30 ps
   * - 48 term groups of the coefficient copies
     - +40 ps
   * - the alignment buffer's bank address gates (4) and two of its bank
       data gates
     - +40 ps
   * - other gated groups of the parser, coefficient store, lane, lag
       window and RLS engine (14)
     - -40 to +40 ps

Five kinds of the new gates enter the list: the bank address and data
gates of the alignment buffer, the coefficient store's entry lead, the
lag window's output and one snapshot register gate of the lane. Before any
repair, the setup at many gates' enables is negative at the tree: down to
-76 ps at the coefficient copies' term gates, and down to -39 ps at the
new gates of the alignment buffer's queue tail and bank data. Repair after
the tree serves them; the release run's figures are in run final-14.

The layout built with this list is that of the release run (run final-14),
where the offset table gives each entry's reached arrival.
