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

Spare cells
-----------

Release 2.0 places spare cells, so that a later logic fix can be made by
changing metal and vias only. They are added by the layout flow, in the
stage ``spares`` (``flow/spares.tcl``) between the scan stitch and the
placement stage, from the settings ``SPARE_*`` in ``flow/config.mk``. The
layout check ``make check-spares`` (``checks/spares.py``) measures them on
the routed DEF.

Mix of one group
~~~~~~~~~~~~~~~~

A metal-only fix of this block changes a few gates of control: a gate in an
enable or a select, an inverted condition, or a small compare of a field
against a constant or another field. One group carries what such a change
takes, and each input that a fix does not use stays tied:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - what a fix takes it for
   * - ``inv``
     - INVx2_ASAP7_75t_L
     - 2
     - an inverted condition; a second one for the complement that a NOR or
       an AND-form needs
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - 1
     - a repeater for a fix's wire, or a delay on a path that a fix leaves
       short of hold
   * - ``nand2``
     - NAND2x1_ASAP7_75t_L
     - 2
     - gating an enable or a select (with ``inv``: AND)
   * - ``nor2``
     - NOR2x1_ASAP7_75t_L
     - 2
     - gating with an active-low condition (with ``inv``: OR)
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_L
     - 1
     - a two-way select or a term of a compare; with one input moved from
       the group's TIELO to its TIEHI, an AOI21
   * - ``oai22``
     - OAI22x1_ASAP7_75t_L
     - 1
     - the dual of ``aoi22``; with one input left on the TIELO, an OAI21
   * - ``xor2``
     - XOR2x2_ASAP7_75t_L
     - 1
     - a bit of an equality compare, or a conditional inversion
   * - ``xnor2``
     - XNOR2x2_ASAP7_75t_L
     - 1
     - the other polarity of the compare bit, so that a two-bit compare
       needs no inverter
   * - ``dff``
     - DFFHQNx1_ASAP7_75t_L
     - 1
     - a register for a delayed or held condition
   * - ties
     - TIELOx1_ASAP7_75t_L, TIEHIx1_ASAP7_75t_L
     - 1 each
     - owned by the group: every input of its spares is on one of them

Drive. The flow's ``DONT_USE`` bars the *xp* and *x1p* cells, so the
smallest drive allowed is x1 (x2 for the inverter, whose x1 is smaller than a
useful repeater). A fix's wire to a spare is longer than a placed cell's, so
the stronger x2 XOR and XNOR are taken; they are also smaller than the x1
ones in this kit (0.594 against 0.648 um wide).

Threshold voltage. A threshold-voltage swap changes the cell, not only its
wiring, so it is no metal-only change: the voltage of a spare is fixed now.
All spares are LVT. The flip-flops and clock cells of the block are LVT
(flops come only from that library), and at the slow corner an LVT
NAND2x1 takes 27.9 ps into 2.88 fF, against 34.5 ps in RVT and 23.7 ps in
SLVT. LVT is thus the middle choice: fast enough for a fix on a path with
the flow's margins, without adding SLVT cells to the share that the
specification limits (28%). Leakage recovery (``flow/eco.tcl``) swaps only
SLVT cells and skips every ``spare_*`` cell in any case.

Flip-flops. A spare flop is a sink of the core_clk tree: its CLK is on the
net that the core_clk mux drives (``CORE_CLOCK_MUX``, the net that
``flow/cts.tcl`` builds the tree from), so that the tree builder counts it
and balances it with the other registers, and a fix that uses it gets a
clock of the tree's skew. D is tied low through the group's TIELO and Q is
left open. It is a plain DFFHQNx1, not a scan flop, and stays out of every
chain: the stitch runs before the spares exist. A fix that uses a spare flop
therefore adds a register that scan can neither load nor observe; the logic
in front of it is tested only through its other fan-out, and the fault
coverage of the fix's cone drops by that cone. A fix that needs the
register observed has to take a scan flop out of its place instead, which
is no metal-only change. A used spare flop has no reset and is not loaded
by shift, so in capture it holds an unknown value: pattern generation must
mask it and what it feeds until it has been loaded through its D.

Amount and number of groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One group is 5.67 um of row, 105 sites, by the kit's LEF widths (inverters
0.432, buffer 0.270, NAND2 0.648, NOR2 0.648, AOI22 0.540, OAI22 0.540, XOR2
0.594, XNOR2 0.594, flop 1.080, ties 0.324 um, all 0.27 um high), that is
1.531 um\ :sup:`2` with its ties. Release 1.5 placed about 17,600
um\ :sup:`2` of standard cells; 1 to 2% of that is 176 to 352
um\ :sup:`2`, or 115 to 230 groups. The plan takes 160 groups
(``SPARE_GROUPS``): 245 um\ :sup:`2`, 1.4%, 1,920 spare cells and 320
tie cells (about 2% more instances), 160 of them flops on the core_clk tree
(about 1% more sinks).

How far a spare may lie. A fix's new wire runs from the spare's output to
the load that it changes. Routed signal wire in this kit is about 0.173
fF/um (``setRC.tcl``) and an LVT NAND2x1 at the slow corner adds about
5.1 ps/fF, so each um from a spare to its load costs about 0.9 ps. Held to
the setup margin that the flow keeps for repair (``SETUP_MARGIN``, 20 ps),
a spare of each kind is to lie within 22 um (Manhattan, centre to centre)
of every logic cell: ``SPARE_REACH_UM`` = 22. Logic cells are all standard
cells but spares, fill, taps, decap and macros, and but the port buffers
(``port_buf*``), which the tree repair stage places on the pins at the
die's edge and which a fix leaves as they are; the clock and hold buffers
count among them. Before the port buffers were left out, they alone put
every kind but ``nand2`` over the reach on the release layout (up to 26.1
um for ``dff``).

That reach bounds one wire. A whole fix of two cells at the limit costs
about 20 ps for the wire from the source to the first spare, 28 ps for
each cell and 20 ps for the wire to the load, some 95 ps at SS, and about
50 ps for one cell from the nearest group. Which fixes that leaves depends
on the slack of the register that a fix feeds: ``make fix-margin`` writes
the SS setup slack of every flip-flop D pin of the routed block, and the
share that can take each budget is given with the release figures
below (Figures of the release). A fix on a path with less
slack takes its cells from the nearest group, or a spare ``buf`` halfway
along a long wire.

Where the groups go
~~~~~~~~~~~~~~~~~~~

The stage reads the globally placed and stitched design. Each cell gets its
unit from its instance name (``u_rls``, ``u_lane``, ``u_fine_delay``,
``u_parser``, ``u_coef``, ``u_align``, ``u_basis``, ``u_lag_window``,
``u_snapshot``, the FIFOs and ports, ...). Most combinational cells of the
flat netlist carry no unit in their names (``_012345_``), so such a cell
takes the unit that most of its neighbours on small nets (16 pins or fewer)
have, repeated until nothing changes; what is left is ``rest``.
``SPARE_GROUPS - SPARE_COVER_GROUPS`` groups (148) are shared among the
units in proportion to their cells (largest remainder), and each unit's
groups are placed by k-means (Manhattan, medians) over its cells'
locations, from a fixed start: the cell nearest the unit's centre, then
each next the cell furthest from those chosen. K-means keeps the mean
distance short, not the largest: on the release 2.0 netlist the cells in
the 14 um channels between the south macro pairs and beside the west FIFO
columns lay up to 26.6 um from the nearest group. The last
``SPARE_COVER_GROUPS`` groups (12) therefore go one at a time to the cell
furthest from every group so far, which brought the largest distance to a
group's site to 17.6 um (the group's own width and legalisation add up to
about 3 um to the distance to one kind).

Each site is snapped to the nearest stretch of row that holds the whole
group clear of the macros and their halos, the monitor keep-out
(``KEEPOUT_SIZE``, the 40 x 40 um north-east corner) and the groups before
it. Nothing is random: the site finder (``flow/spare_sites.py``, called by
the stage) runs on one thread, and the stage run twice at 4 threads gave
the same database byte for byte.

Names, ties and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare and tie cell and every tie net carries the prefix ``spare_``:
group 17's first NAND2 is ``spare_g017_nand2_0``, its ties
``spare_g017_tielo`` and ``spare_g017_tiehi``, their nets ``spare_g017_lo``
and ``spare_g017_hi``. The NAND2 inputs are on the TIEHI, all other inputs
(the flop's D among them) on the TIELO, and every output is open; a fix
that wants the other constant moves an input from one tie net to the other.

.. list-table::
   :header-rows: 1

   * - stage
     - what holds the spares
   * - ``spares``
     - creates them as placed; dont_touch on the non-flop spares, the tie
       cells and the tie nets
   * - ``place``
     - ``repair_design`` and ``repair_tie_fanout`` leave dont_touch nets
       whole (seen: the spare tie nets keep their 4 and 20 loads); detailed
       placement legalises the groups, which are then made FIRM before
       ``improve_placement``, so nothing moves them after
   * - ``cts``
     - the spare flops are sinks of the tree; dont_touch is set on them only
       after the tree is built, since a dont_touch flop stops the builder
       (ODB-0370)
   * - ``cts_repair``, ``global_route``, ``eco``
     - setup and hold repair and electrical repair skip dont_touch cells;
       the threshold-voltage recovery of ``eco`` skips ``spare_*`` by name,
       and its lock of unchanged cells leaves them FIRM
   * - ``place``, ``cts``, ``eco``, ``final``
     - ``audit_spares`` (``flow/load.tcl``) stops the stage if a spare is not
       FIRM or LOCKED, not of its planned cell, has an open or foreign input,
       drives anything, or if a tie net reaches outside its group

The DEF writes FIRM and LOCKED cells alike as ``+ FIXED``.

Checks that see the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis does not see them: the synthesized netlist and its cell count are
unchanged. The equivalence check of the routed netlist against the RTL finds
the spare flops as extra registers with a constant D and no load, and the
spare gates as logic with no path to an output; neither has a point to
compare, so they are expected as unmatched registers that reach no output,
outside the proof. Sign-off's structure check reads every spare and reports
no finding on them: the tie cells drive loads, and an open output is none
of its kinds. An ``[[allow]]`` entry for the spares' constant outputs was
tried and failed the check, which fails an entry that matches no finding,
so ``signoff/ntc.toml`` names the spares in a comment instead, and any
finding on a spare fails. The scan checks see every spare flop outside every chain: the
stitch runs before the spares exist, and the spare flop is not a scan cell,
so the chain checks, which count scan flops, are unchanged.

``make check-spares`` fails when a kind lies further than
``SPARE_REACH_UM`` from a logic cell, when the group count or any group's
mix differs from the settings, when a spare input is not on a net driven by
a tie cell or a spare output is connected (a flop's clock input excepted,
which must be connected), when a tie net reaches outside its group, or when
a spare is not ``+ FIXED`` in the DEF. It prints the count, area and reach
of each kind and the spares' share of the standard-cell area.

A metal-only fix
~~~~~~~~~~~~~~~~

Review row W1 (a read within three cycles of a commit judged by a mix of
the old and the new configuration) was the worked example of release 2.0,
and release 2.1 made it, as functional ECO 3 (the ECO plan, section
Functional ECO 3). A full fix would keep a copy of the four INT_DELAY
fields, 24 flip-flops, more than the groups near the alignment buffer and
the parser hold. The fix blanks the reads of the commit cycle and the two
after it, and only for packets that hold a COARSE, DELAY or ENABLE
command. The first cone took 15 spares. Review and the first sign-off run
added the comparison of an ENABLE command with the staged BRANCH_EN and the
base's hold in the third cycle, so the released cone took 25 spares from
four groups: four ``dff``, five ``inv``, five ``nor2``, five ``nand2``, two
``xor2``, two ``xnor2`` and two ``aoi22``. Groups 88 and 95 lie beside the
parser's decode, group 13 beside the bank selects of the buffer, and group
8 between them.

Release 2.2 carries the fix in the RTL, so its layout is built anew and
every spare of it is unused.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

The release layout (run final-18) holds 176 groups, 28 of them placed
to cover the cells furthest from every other group: 2,112 spares of
254.0 um\ :sup:`2` and 352 tie cells of 15.4 um\ :sup:`2`, 1.49% of the
18,135 um\ :sup:`2` of standard cells. The 176 spare flops reach their
clock at 297.0 to 336.2 ps at SS (mid arrivals in the clock check's
reading of sign-off's extraction), inside the range of the ungated
registers, 296.5 to 336.5 ps at SS. ``make check-spares`` on its routed
DEF finds every kind within the plan's 22 um, the furthest a logic cell
19.3 um from the nearest spare flop or xnor2:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um\ :sup:`2`)
     - largest distance from a logic cell (um)
   * - ``inv``
     - 352
     - 20.5
     - 18.8
   * - ``buf``
     - 176
     - 12.8
     - 18.7
   * - ``nand2``
     - 352
     - 30.8
     - 18.5
   * - ``nor2``
     - 352
     - 30.8
     - 18.3
   * - ``aoi22``
     - 176
     - 25.7
     - 18.0
   * - ``oai22``
     - 176
     - 25.7
     - 17.8
   * - ``xor2``
     - 176
     - 28.2
     - 18.0
   * - ``xnor2``
     - 176
     - 28.2
     - 19.3
   * - ``dff``
     - 176
     - 51.3
     - 19.3
   * - ties
     - 352
     - 15.4
     - not judged

The static drop of the release layout is 0.70% (4.91 mV) at 111.78 mW.
The spares' share of the power was not split out for releases 2.3 and
2.4; in release 2.2 (run final-15) it was 0.29 mW, nearly all of it in
the clock pins of the 176 spare flops, which toggle with ``core_clk``
although their D is tied. ``make fix-margin`` and a drop analysis without
the spares were not run on releases 2.3 and 2.4; release 2.0's fix
margins are in run final-12.

Spares that a fix uses
~~~~~~~~~~~~~~~~~~~~~~

A fix that wires spares commits the list of the spares that it takes, each
connection and the RTL signal that it carries (ECO 3's list stands at
release 2.1's commit, 2fdd3fc). ``make check-spares`` with ``SPARE_USED`` set to the list
requires each used spare to carry exactly its listed connections, with its
other inputs still on its group's ties, judges the reach over the unused
spares alone (the used ones count as logic cells) and prints the used
spares. Without the list, the check fails on ECO 3's layout (68 problems,
the first ``input spare_g008_dff_0/D is on eco3_commit_first, which no
tie cell drives``); with a list that names a wrong net it fails on that
connection, and with ECO 3's list on release 2.0's layout it fails on
every used pin. The base flow's audit is unchanged, and ECO 3's last
stage audits the used spares by the same list. Sign-off's equiv pairs
registers by name, so its reference carries the used flip-flops' names
for ECO 3's registers (the ECO plan, section Results of ECO 3).

On release 2.1's layout (run final-13) ECO 3 used 25 spares of groups 8,
13, 88 and 95: 4 ``dff``, 5 ``inv``, 5 ``nor2``, 5 ``nand2``, 2
``aoi22``, 2 ``xor2`` and 2 ``xnor2``. The unused spares of every kind
still lie within the 22 um target of every logic cell: ``dff`` 21.9 um
(21.1 before the ECO), ``xnor2`` 21.7, ``aoi22`` 21.6, ``inv`` 21.5,
``nand2`` 21.4, ``xor2`` 21.3, ``buf`` and ``oai22`` 19.9, ``nor2``
18.9 um. Releases 2.2 and 2.3 use none, and their check runs without a
list.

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
