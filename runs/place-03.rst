place-03: coefficient unit off the slot marker path
===================================================

The worst paths of place-02 ran from a receive FIFO's slot marker through
about 35 cells into ``u_coef``. In lane cycle 1 the marker comes straight
from the register file macro (240 ps with its derate), and the unit then
compared the slot count, updated the power-state queue, chose the entry for
the next marker with four 16-bit subtractions and a chain of comparisons,
decided the swap and selected one of eight coefficient banks.

``ntc_coef`` now works out every result of lane cycle 1 for the three
cases (new marker, repeated marker, no marker) from registers, and the
marker and the lowest bit of the slot count only select among them. The
queue keeps its entries in fixed places, each with its lead over the slot
after the last marker, and a preference bit for every pair of entries, so
that the choice of the next set needs no comparison of slots in the cycle
of the marker. A new marker then moves every lead on by one. This relies on
the rule, already asserted in the unit, that a new marker carries the slot
after the last one. The assertion now also covers repeated markers.

.. list-table::
   :header-rows: 1

   * - figure
     - place-02
     - place-03
   * - synthesis, clock missed by (estimate)
     - 537 ps
     - 66 ps
   * - setup WNS
     - -629.6 ps
     - -142.8 ps
   * - setup TNS
     - -1,301.5 ns
     - -293.2 ns
   * - marker to ``u_coef.rd_coef``
     - -629.6 ps
     - -142.8 ps

The update of ``u_coef.bank`` from the RLS engine's outputs (-117 ps,
2,282 endpoints) was then the path that synthesis could not meet.
