Floorplan
=========

Lijiang-NTC is placed as one flat level, ``ntc``, with 26 SRAM macros (at LAGS = 2) around
a central area of standard cells. The macros sit where their data enters or
leaves the block: the converter-link FIFOs on the west edge beside the
receive and residual pins, the fronthaul FIFO and the alignment buffer on the
south edge beside the fronthaul pins, the matrix banks in the south-east under
the RLS engine, and the coefficient and snapshot banks on the north edge.
The canceller lane, basis generator, fine delay and lag window fill the
centre, between the memories that they read.

.. image:: images/placed.png
   :width: 600

Outline
-------

Utilization is the standard-cell area after synthesis plus the macro area,
over the core area less the keep-out. The outline was sized once, at RTL
freeze, for 63% by that measure and drawn at 3:2, long side east-west:

    core area = (cell area + macro area) / 0.63 + 40 x 40 um

    height = sqrt(core area / 1.5), width = core area / height

The height was rounded to a multiple of 2.16 um (eight rows of 0.27 um), so
that rows, sites and the 0.048 um M4 pin tracks of the macros all line up on
both core edges, and the width to a multiple of 0.108 um. The core sits
2.16 um inside the die on every side. Since the freeze the outline is a pair
of fixed numbers in the flow settings (``CORE_WIDTH``, ``CORE_HEIGHT``), so
that clock gates and later ECOs keep it, and the floorplan check reports the
utilization that results.

.. list-table::
   :header-rows: 1

   * - quantity
     - value at the freeze
   * - standard cells after synthesis
     - 16,251 um\ :sup:`2` (116,229 cells)
   * - macros
     - 6,756 um\ :sup:`2` (26 macros)
   * - core
     - 238.464 x 159.840 um (38,116 um\ :sup:`2`), in a die of
       242.784 x 164.160 um (39,855 um\ :sup:`2`)
   * - keep-out
     - 1,600 um\ :sup:`2`
   * - utilization as defined above
     - 63.01%

The figures are those of the frozen RTL at LAGS = 2, from the run route-04
in runs/.

Release 1.2 keeps this outline, since the chip places two copies in its
slot. Its netlist has 14,446 um\ :sup:`2` of standard cells (99,680 cells,
run area-02), so the utilization falls to 58.06% against the 63% at which
the outline was derived. The macro places, the power grid and the channels
were kept: the engine shrank by a sixth in place, beside its banks in the
south-east, and the placement density of 0.65 spreads the freed area over
the core rather than leaving one empty region. On the release layout (run
final-06) the static drop is 1.00% (7.0 mV) on VDD and 0.78% (5.5 mV) on
VSS at 124.7 mW of workload power. The worst points are single 4 um tiles
beside macro pin edges: (94.7, 4.6) um beside the alignment bank column at
the south edge, then (100.7, 145.0) um (6.2 mV) beside the snapshot banks in the north
row, while the median 10 um tile drops 1.8 mV (map in
runs/images/final-06-vdd-drop.png, drawn by ``flow/drop_map.py`` from
sign-off's voltage file). Release 1.1 dropped 0.88%; its voltage files were
not kept, so where its worst point lay was not compared. The grid was left
as it is, with two thirds of the 3% limit in hand.

Every placement decision below is made by the floorplan script from the
synthesized netlist. Macros are found by master name and instance path
(``u_rx_fifo*``, ``u_align*`` and so on), never by a fixed list.

Macro placement
---------------

A fakeram or fakeregfile macro has all its signal pins on its left edge, on
M4. In R0 the pins face west, in MY they face east. Two macros whose pin
edges face each other across one channel form a facing pair. The channel is
14.04 um wide so that its rows are long enough to take taps. Rows stop one
site short of a macro's side, which leaves 258 sites in a channel, because a
supply rail that ends closer to a macro's obstruction than the M1 and M2
spacing is a routing violation. Pairs meet back to back, where no row is
left between two macros. Every macro is flush with a core edge or with the
back of another macro, so that no short row lies between a macro and the
edge.

.. list-table::
   :header-rows: 1

   * - region
     - instances
     - arrangement
   * - west edge
     - ``u_res_fifo0`` to ``3``, ``u_rx_fifo0`` to ``3``
     - two columns of four, centred on the edge; residual FIFOs against the
       edge in MY, receive FIFOs inside in R0, pins facing the channel that
       holds the converter-side logic
   * - south, west of middle
     - ``u_align`` banks
     - two facing pairs, against the receive FIFO column
   * - south, middle
     - ``u_fh_fifo``
     - R0, back to back with the matrix banks, pins facing the parser
   * - south-east
     - ``u_rls`` banks
     - facing pairs (two at LAGS = 2), flush with the east edge
   * - north, west of the keep-out
     - ``u_coef`` banks, then ``u_snapshot`` banks
     - two facing pairs against the receive FIFO column, then the snapshot
       banks as two facing columns

The south edge must hold the widths and channels of its macro groups
(211.2 um at LAGS = 3, less at LAGS = 2), so the core must be at least that
wide. The script stops with an error where a gap between two groups would
be under one channel.

Macros are placed with a y on the 0.048 um M4 track grid and then marked
firm. Macros stacked in a column are one track apart, because abutted M4
obstructions break the spacing rule. Each has a placement halo of 1.08 um
above and below it and 0.054 um at its sides.

Keep-out
--------

The 40 x 40 um north-east corner of the core holds the die's process and
thermal monitor. It is a placement blockage, and a routing obstruction on
every layer from M1 to M9 that reaches out to the die corner. Rows under it
are cut back to its west edge, and no pin is placed above it.

Rows and taps
-------------

Rows are cut around the macros with the halo above. Taps
(``TAPCELL_ASAP7_75t_L``) stand at both ends of every row piece and every
20 um along it, inside the kit's 30 um rule on both wells.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``rx_*``, ``res_*``, ``cvt_clk``, ``cvt_rst_n``
     - west
     - M4, M6
   * - ``fh_*``, ``fh_clk``, ``fh_rst_n``
     - south
     - M5
   * - ``core_clk``
     - north, at the middle of the core width
     - M5
   * - ``core_rst_n``, ``scan_*``
     - north, west of the keep-out
     - M5

West pins may take M6 as well as M4, because the FIFO columns block M1 to M4
along most of that edge. Within its edge each pin is placed for the shortest wire. Signals
route on M2 to M7.

Power grid
----------

The block is fed over its M9 straps, which are its supply pins, and the
specification allows a static drop of 3% (21 mV of 0.7 V) on each rail. The
grid is sized from the current that each region draws and from the kit's
resistances: sheet resistance of 0.46 ohm/sq on M5, 0.38 on M6, 0.40 on M7
to M9, and 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7, 6.3 on V8.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over the standard cells
     - 0.12 um
     - 5.4 um
   * - M6
     - straps over the standard cells
     - 0.288 um
     - 5.4 um
   * - M7
     - links from M6 to M8
     - 0.544 um
     - 10.8 um
   * - M8
     - bars under the mesh
     - 1.6 um
     - 5.4 um
   * - M9
     - mesh and block pins
     - 1.6 um
     - 10.8 um
   * - M5, M6 over an SRAM
     - straps of the macro's own grid
     - 0.216, 0.288 um
     - 2.16 um
   * - M7 over a macro
     - straps of the macro's own grid, up to M8
     - 0.544 um
     - 4.32 um
   * - M5, M6 over a register file
     - straps of the macro's own grid
     - 0.216, 0.288 um
     - 2.16, 5.4 um

Pitches are for each net; VDD and VSS alternate.

Standard cells draw about 8 uA/um\ :sup:`2` on average (175 mW over the
core in the workload of the run route-04, of which 104 mW are the macros'
Liberty power and 48 mW the specification's fixed macro share). A 5.4 um M5
strap segment then carries about 0.25 mA, and an M6 strap between two M7
links about 1 mA, which the 5.4 um strap pitch and 10.8 um link pitch keep
under 2 mV each. M8 and M9 carry no signals, so they are dense: an M8 bar
every 5.4 um on each net lies over every M6 pair, and M7 links at 10.8 um
limit the vertical run on M7 to 5.4 um.

A macro draws 4 to 7 mW through its M4 supply bars on a few tens of square
micrometres, 15 times the density of the logic around it. In the run
route-04 a snapshot bank (6.08 x 11.2 um) was crossed by a single M5 strap of
each net, which handed its 7.2 mA to M6 through two V5 arrays of two cuts,
3.4 mA each. The drop at that bank was 54.6 mV. Summed along the path of the
largest current in the sign-off's current file, it split as follows (the
path sum exceeds the solver's node figure by a third, since side paths
share the current):

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop along the largest current
   * - M4 supply bars of the macro
     - 6 mV
   * - V4 and the single M5 strap
     - 9 mV
   * - V5, two arrays of two cuts
     - 20 mV
   * - M6 to the nearest M7 link (21.6 um pitch then)
     - 22 mV
   * - M7 link to M8
     - 12 mV
   * - M8 and the vias to M9
     - 2 mV

The worst standard-cell rail, beside the snapshot banks, dropped 31 mV,
most of it on M6 and M7 for the same reason. Every macro therefore gets a
grid of its own: M5 straps every 2.16 um on each net over its bars, so that
a snapshot bank has three straps of each net and each bar is picked up at
three points, M6 straps every 2.16 um across them, and M7 straps every
4.32 um that reach the M8 bars above the macro. The core grid's M5 and M6
stop at the macro's edge. The register files of the west edge keep M6 at
the core's 5.4 um pitch, so that the converter-side pins' routes still cross
them on M6.

With this grid the sign-off drop was 1.11% at 224 mW before the clock
gates (run ir-01) and 0.88% at 131 mW in the closing run final-01.

Vias from M6 to M7 and from M8 to M9 get a wider cut pitch, because the
default arrays break the V6 spacing rule and the M8 and M9 wire rules.
Where a core M5 strap runs along a macro's pin edge, the via stacks from the
rails that are centred within 0.2 um of the edge are removed, because their
M4 pads shut the pins off from the router. M8 and M9 get a resistance of
8.4 and 8.9 mOhm per square in the flow's own timing, since the kit's RC
table has none for them.

Scan
----

Flip-flops are replaced by scan flops (DFFHQN to SDFH of the same drive and
threshold) right after the floorplan, and every scan enable pin is tied to
``scan_en``. After the first global placement the flops are stitched into
16 chains by location. Each flop's clock domain comes from tracing its clock
pin back through the clock mux to the clock port. The core_clk flops are cut
into 14 strips of equal count from west to east, and each strip becomes one
chain that runs down its west half and up its east half, so that both ends
lie near the scan ports on the north edge. Chain 14 holds the cvt_clk flops
and chain 15 the fh_clk flops. A flop whose data comes straight from another
domain or from a reset port is the first stage of a synchronizer, and is
moved off the end of its chain.

Threshold voltages
------------------

Every logic cell of the kit comes in three threshold voltages, LVT, RVT
and SLVT, on one footprint, so a cell can change its voltage on a routed
block without moving. SLVT is the fastest and leaks the most. The
specification allows at most 28% of the cells in SLVT. The plan aims under
22%, which leaves about 7,000 cells for later changes, and takes the share
from rules on each stage rather than from a trim at the end.

.. list-table::
   :header-rows: 1

   * - stage
     - threshold voltages
     - reason
   * - synthesis
     - all three for logic; flip-flops LVT
     - the cell goal of 100,000: synthesis of the release 1.2 RTL from LVT
       and RVT alone gave 105,019 cells against 99,680 (run skew-01); the
       flops and the clock gate come from the LVT library only
   * - electrical repair after placement
     - all three
     - it sizes and buffers for slew and load only; the SLVT share fell
       from 23.1% to 17.8% there in run skew-01
   * - clock tree and offsets
     - LVT
     - flops and clock cells share one library, so that their delays track
       across corners
   * - repair after the tree
     - all three for setup; hold buffers RVT
     - setup repair takes SLVT where it gains most; hold repair only adds
       delay and picks RVT buffers
   * - eco: offset tuning
     - any twin of a scheduled sink's own clock cells
     - a swap of a clock cell moves a sink by a few ps without moving a cell
   * - eco: leakage recovery
     - SLVT to RVT, else LVT
     - every SLVT cell whose worst setup slack stays at least 20 ps
       (``VT_RECOVERY_MARGIN_PS``) after the swap
   * - eco: setup repair
     - all three
     - paths that routing left under 10 ps

Leakage recovery takes the SLVT cells in bands of falling slack (over 100,
60 and 40 ps, then the margin). A band is swapped to RVT at once and
timed, and every swapped cell whose slack fell under the margin goes back.
That repeats until no swapped cell is under the margin. The cells that went
back then try LVT in the same way. Cells that share a path thus share its
slack, and the block is timed a few times a band rather than once a cell.
The rule does not look at the share: on the release RTL it left 17.1% of
the cells in SLVT (run skew-03).

Checking the floorplan
----------------------

``make check`` reads the placed DEF, the synthesized netlist and the flow
settings, and fails on any of these:

* a core other than the frozen outline of the flow settings, or one that is
  not 3:2 (the utilization that results is printed)
* no placement blockage over the keep-out, or a missing routing obstruction on
  any layer from M1 to M9, or any cell or macro inside it
* a pin on another edge than the table above gives, or a north pin over the
  keep-out
* a macro in any orientation but R0 (N) or MY (FN)
* a chain count other than 16, a chain that mixes clocks or does not hold the
  clock planned for it, a scan flop on no chain, or a chain ending on a
  synchronizer's first stage
* a top routing layer above M7 in the settings

The check was seen to fail on a hand-edited copy of a placed DEF in which one
matrix bank was turned to S, ``fh_valid`` was moved to the west edge and one
flop was moved into the keep-out. It reported exactly those three misses and
exited with 1. The outline test was seen to fail on a copy of the settings
with the core width one 0.108 um step short of the placed one.
