synth-01: cell count of the merged RTL
======================================

Release 1.2's goal of at most 100,000 synthesized cells stays with release
2.0. Synthesis of the merged RTL at 8 threads, by form and effort:

.. list-table::
   :header-rows: 1

   * - RTL (commit) and effort
     - cells
     - registers
     - worst slack, synthesis estimate
   * - release 1.3's RTL (3fa235a), medium
     - 99,141
     - 17,703
     - -223 ps
   * - release 1.5's RTL as patched (the merged RTL before any change of
       form), medium
     - 100,263
     - 17,727
     - -158 ps
   * - reach selected by ``cancel_mode_next`` after the sum (9eb3f13),
       medium
     - 100,086
     - 17,727
     - -306 ps
   * - the same with the lane's saturation written on the sign bits,
       medium (not kept)
     - 100,310
     - 17,727
     - not read
   * - 9eb3f13, high
     - 99,696
     - 17,726
     - -346 ps

The units that the ECOs touched change little: in the synthesis that keeps
the units apart, the parser grows from 3,678 to 3,764 cells (24 more
registers for LAMBDA_BRANCH), the alignment buffer goes from 8,571 to 8,512,
and the whole block from 103,519 to 102,169, since the RLS engine is drawn
750 cells smaller. The flat count moves by some 200 cells with any change
of the text, as the two forms of the saturation show, so no form of the
ECOs' logic brings it under the goal by itself. Synthesis at high effort,
which builds at high and at medium and keeps the better, gives 99,696.
One register fewer is kept at high effort; the equivalence check of the
release layout pairs registers freely, and sign-off's checks handle merged
registers.

Both netlists were laid out with the offsets of run skew-03, at 8 threads:

.. list-table::
   :header-rows: 1

   * - effort
     - setup SS (flow)
     - hold FF (flow)
     - SLVT after the eco stage
     - flow time
   * - medium
     - +13.1 ps
     - +8.4 ps
     - 17.07%
     - 7.6 min
   * - high
     - +20.7 ps
     - +9.9 ps
     - 15.75%
     - 5.9 min

The flow settings take high effort from here on.
