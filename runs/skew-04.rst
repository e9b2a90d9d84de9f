skew-04: offsets of release 2.0
===============================

The scheduled offsets of release 2.0 were derived again from the slacks of
its own layout, at 8 threads, by the procedure of the revision document
(section Layout). A build of its own ran the flow from the synthesized
netlist (high effort, 99,696 cells) through the spare stage to the tree
stage with an offset list that holds no entry, and ``make offset-slacks
SLACK_STAGE=cts`` measured setup at SS and hold at FF on both sides of
every macro and gated group::

    offset slacks: 251 groups, 74 -, 26 early, 31 early, no room, 8 late, 77 late, no room, 35 short on both sides (short under 20 ps, room over 50 ps)

The table is ``runs/skew-04/tree-slacks.tsv``, which ``PLAN_SLACKS``
names; ``make offset-plan`` wrote the list (``flow/clock_offsets.tcl``)
and the schedule's table. The rule gives 79 offsets, against 82 in release
1.5; two of them were later held out (below), which leaves 77:

.. list-table::
   :header-rows: 1

   * - candidates
     - offset
   * - the 26 macros
     - -40 ps
   * - 48 term groups of the coefficient copies
     - +30 ps (8) and +40 ps (40)
   * - the held COEF packet (``u_coef.u_pend_gate``) and the RLS engine's
       front slot
     - -40 ps
   * - the RLS engine's next slot
     - -20 ps
   * - the magnitude of gq
     - +40 ps
   * - one group of the fine delay
     - +20 ps

The main build's placed DEF and that of the build with no offset were the
same byte for byte, as were their spare stages' databases: the stages up to
placement do not read the list, so the slacks belong to the release
layout's placement.

At the offsets stage of the main build with the first list, the early
macros' branch brought the macros 31.8 to 41.6 ps ahead of the mean arrival
of the unscheduled sinks (326.1 ps there, by the placement estimate), with
no delay buffer; nine macros reached their earliest arrival 5.4 to 8.2 ps
after the -40 ps target (30.6 to 40.5 ps and 14 macros with the release's
list, run final-12). The branch gives no more, so the macros keep -40 ps (row K3). The
flow then routed with +19.3 ps of setup at SS and +8.2 ps of hold at FF in
its own reading, against +13.1 and +8.4 ps for run synth-01's medium-effort
netlist with the list of run skew-03, which was derived the same way on
that netlist without spares.

Two groups were then held out of the list with their reasons
(``flow/offset_holdouts.tsv``, which ``make offset-plan`` reads):

* the RLS engine's front operand group (-40 ps), which holds the first
  register of scan chain 10, the port register of ``scan_in[10]``; its
  offset failed sign-off's port skew limit by 5.6 ps in run final-10;
* the fine delay's branch 3 group (+20 ps for its output hold): the tree
  stage's one delay buffer overshot the 5 ps tuning bound and was taken
  back, so the group stayed at +1.7 ps, and the eco stage's swaps left it
  18.0 ps short of its offset in the offset table read on the flow's own
  extraction, over the 15 ps limit.

Neither group's other side asked for an offset. Setup repair serves the front
group's output setup (18.7 ps at the tree) and hold repair the fine delay
group's output hold (12.3 ps at FF at the tree).
