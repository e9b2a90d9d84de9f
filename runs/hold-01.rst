hold-01: hold buffers by cause, and a repair on the routed block
================================================================

Route-04 carried 14,576 hold buffers, 5.71% of the standard-cell area
against the specification's 7%. The layout grid-01, built with the same
hold settings (20 ps of margin in every repair before routing), carried
14,995. ``make hold-report`` follows every hold buffer's chain to the cell
that it ends at and counts buffers and area by that endpoint's class.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - grid-01 (margin 20 ps)
     - hold-01 (margin 5 ps, eco stage)
   * - scan input (SI), shift paths from the previous flop's QN
     - 10,125 (750.2 um2)
     - 1,598 (120.5 um2)
   * - other register data inputs
     - 1,366 (117.8 um2)
     - 1,221 (110.0 um2)
   * - other logic, mostly ahead of the register inputs
     - 750 (64.9 um2)
     - 2,157 (190.3 um2)
   * - macro inputs
     - 513 (40.7 um2)
     - 833 (65.9 um2)
   * - synchronizer first stages
     - 170 (13.8 um2)
     - 323 (27.5 um2)
   * - output ports
     - 4 (0.3 um2)
     - 0
   * - chains that end in several classes
     - 2,067 (175.8 um2)
     - 4 (0.4 um2)
   * - total, share of the standard-cell area
     - 14,995, 5.92%
     - 6,136, 2.71%

Two thirds of the buffers sat on the scan chains. A chain hop runs from one
flop's QN to its neighbour's SI over a few micrometres, so its hold slack
is the clock-to-output time less the SI hold time and the skew between the
two leaves, about 10 to 20 ps at FF. The 20 ps margin of every repair
before routing therefore padded almost every hop. That margin stood in for
the change that routing brings: in route-03 a 10 ps margin at global route
left -2.9 ps at FF after routing.

Fix (commits 2dd8278 and 9d04057): the repairs before routing keep 5 ps,
and a new stage, eco, extracts the routed block, reads the parasitics for
each corner, repairs hold with a 5 ps margin, places the new buffers with
every other cell locked, and routes the touched nets again. In hold-01 it
found 455 endpoints under the margin after routing and added 1,933
buffers; the block then routed with no violation. The 5 ps left on the
routed block cover the difference between the flow's extracted timing and
sign-off's (0.7 ps on route-04's FF shift hold) and the few picoseconds by
which the block's hold paths read worse at the chip's level.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - grid-01
     - hold-01
   * - setup slack, func, SS
     - +3.1 ps
     - +36.9 ps
   * - hold slack, func, FF
     - +17.8 ps
     - +8.2 ps
   * - hold slack, shift, FF
     - +17.8 ps
     - +9.8 ps
   * - router violations
     - 0
     - 0

Both layouts were built from the RTL of commit 0f780f4, before clock
gating. The macro inputs get fewer buffers once their clocks are scheduled
early (the clocking document's offset section). The scan hops were not
reordered by clock leaf; with 1,598 buffers left they are no longer the
main cause.
