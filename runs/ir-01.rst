ir-01: static drop from 7.8% to 1.1%
====================================

The whole sign-off run on route-04 failed the drop limit of the
specification (3% of 0.7 V) on both rails:

.. code-block:: text

   fail drop/VDD: 7.795 % (at most 3), 54.6 mV at u_snapshot.g_bank[1].u_bank.u_ram (97.48, 144.912)
   fail drop/VSS: 7.5297 % (at most 3), 52.7 mV at u_snapshot.g_bank[1].u_bank.u_ram (97.48, 144.912)

The block is fed over the whole length of its M9 straps, so the drop lies
below M9. The current file of that run (``ir/VDD.current.csv``, reproduced
by ``signoff run --only power,ir`` on the same layout) shows that snapshot
bank 1, 6.08 um wide, was crossed by a single M5 strap of each net. Its
7.2 mA left M5 through two V5 arrays of two cuts, 3.4 and 3.2 mA, and then
ran along M6 to M7 links that stood only every 21.6 um. The drop along the
path of largest current split into 6 mV on the M4 bars, 9 mV on V4 and M5,
20 mV on V5, 22 mV on M6, 12 mV on the M7 link and 2 mV on M8 and above (the
path sum is a third above the solver's 54.6 mV because side paths share the
current). The worst standard-cell rail, beside the same banks, dropped
31 mV, mostly on M6 and M7. The derivation of the new grid is in the
floorplan document's power grid section.

Fix (commit 2dd8278): every macro gets a grid of its own (M5 and M6 straps
every 2.16 um on each net, M7 straps every 4.32 um up to the M8 bars), the
core's M7 links stand every 10.8 um, M8 bars every 5.4 um, and M9 every
10.8 um. The layout grid-01 was built with that grid from the RTL of commit
0f780f4 (hold margin still 20 ps) and routed with no violation; the
sign-off command's power and ir checks then ran on it
(``signoff run signoff/ntc.toml --only power,ir``).

.. list-table::
   :header-rows: 1

   * - figure
     - route-04
     - grid-01
   * - workload power
     - 223 mW
     - 224.4 mW
   * - macro power (Liberty and the specification's fixed share)
     - 152 mW
     - 152.3 mW
   * - M9 pin shapes a net
     - 11
     - 22
   * - drop, VDD
     - 7.80% (54.6 mV)
     - 1.11% (7.7 mV)
   * - drop, VSS
     - 7.53% (52.7 mV)
     - at most 1.11% (the check reports the worse rail)
   * - global route overflow
     - 2 tracks
     - 9 tracks
   * - router violations
     - 0
     - 0

.. image:: images/ir-01-before.png
   :width: 480

.. image:: images/ir-01-after.png
   :width: 480

The maps (made by ``flow/drop_map.py`` from the two runs' voltage files,
worst drop in each 4 um tile) show the north macro row before and the flat
map after. White tiles hold no standard cell; a macro appears as one point
at its origin. Clock gating, which lowers the macros' share of the power,
came after this run.
