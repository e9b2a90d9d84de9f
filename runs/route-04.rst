route-04: frozen RTL to GDS from a clean checkout
=================================================

The whole flow ran from a clean checkout of commit 0f51649 (frozen RTL of
commit c3318ec, LAGS = 2, repair of the nets under case analysis, an
output buffer on every port and a hold margin of 20 ps) in one ``make gds``
of 5.5 minutes at 8 threads. The sign-off command then ran whole on its
result; its verdict lines are in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - route-03
     - route-04
   * - synthesized cells
     - 116,229
     - 116,229
   * - setup slack, func, SS (flow)
     - +4.4 ps
     - +4.9 ps
   * - hold slack, func, FF (flow)
     - -1.5 ps
     - +12.3 ps
   * - hold slack, shift, FF (flow)
     - -2.9 ps
     - +10.7 ps
   * - global route overflow
     - 0
     - 2 tracks on 2 gcell edges
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - design area (final report)
     - 25,807 um2
     - 26,543 um2

The 10 ps of extra hold margin turned the two FF hold misses of route-03
into 10 to 12 ps of slack, for 736 um2 more cell area. The global router
left 2 tracks of overflow on 2 gcell edges, which detailed routing
resolved with no violation.
