skew-06: offsets of release 2.2
===============================

Release 2.2 adds 107 clock gates (measures P1 to P5 of the power recovery
document), so the schedule of offsets was derived again from the slacks of
its own tree by the procedure of release 2.0 (run skew-04). A build of its
own ran the flow from the synthesized netlist through the spare stage to
the tree stage with an offset list that holds no entry, at 4 threads, and
``make offset-slacks SLACK_STAGE=cts`` measured setup at SS and hold at FF
on both sides of every macro and gated group, and at each gate's enable.
This was done twice.

The first derivation, on the placement of commit 660592f (98,819 cells,
160 spare groups, a tree skew limit of 40 ps), gave 94 offsets; the
release candidate built with them (run final-14) missed five of them by
19.5 to 28.4 ps and failed the skew limit. The second derivation, on the
placement of commit f4439c0 (the same netlist, 176 spare groups, a tree
skew limit of 25 ps), is the one that ``runs/skew-06/tree-slacks.tsv``
holds and ``PLAN_SLACKS`` names::

    offset slacks: 304 groups, 111 -, 26 early, 22 early, no room, 19 late, 77 late, no room, 49 short on both sides (short under 20 ps, room over 50 ps)

``make offset-plan`` wrote the list (``flow/clock_offsets.tcl``) and the
schedule's table. The rule gives 91 offsets, with ten groups held out
with their reasons (``flow/offset_holdouts.tsv``): the two of release 2.0,
the five that run final-14 missed, and three whose gates drive their 8 to
16 registers with no clock cell of their own once routed, so that the eco
stage cannot tune them. The first clean run with 94 offsets stopped there
(``eco: u_coef.g_job\[0\].u_job_gate.u_gate/GCLK has no clock cell of its
own``); a query of its routed block found the other two.

.. list-table::
   :header-rows: 1

   * - candidates
     - offset
   * - the 26 macros
     - -40 ps
   * - 48 term groups of the coefficient copies
     - +40 ps
   * - other gated groups of the alignment buffer, coefficient store, lag
       window and RLS engine (17)
     - -40 to +40 ps

On a probe layout with these settings and the first list less its five
misses, the tree builder reported a skew of 19.1 ps (31.1 ps with the
limit of 40 ps), and the clock check on the flow's own extraction gave
46.4 ps of skew and 374.4 ps of insertion; one group of that list, the RLS
engine's next slot, ended 18.7 ps from its schedule, and the second list
does not schedule it. The release run's offset table is that of run
final-15.
