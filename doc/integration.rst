Lijiang-NTC integration
=======================

Lijiang-NTC is delivered to chip integration as one flat hard block,
``ntc``, in ASAP7. The chip carries two copies of it. Each copy has its own
clocks, resets, scan chains and supply connection, and both are built from
the same views. Positions and counts below are read from the routed layout.
Where a rebuild moves a pin, the LEF abstract is the reference.

Delivered views
---------------

``make handoff`` builds the views from the routed block in
``build/ntc/final/`` and writes them to ``build/ntc/handoff/``. A view is
written again only when its inputs change. ``HANDOFF_INPUT`` and
``HANDOFF_DIR`` on the make command line take another copy of the routed
block and write the views elsewhere.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``ntc.gds``
     - copy of the routed GDS
   * - abstract
     - ``ntc.lef``
     - routed database, by ``write_abstract_lef``
   * - timing model, SS corner
     - ``ntc_SS.lib``
     - routed database and SPEF, SS libraries only, functional SDC
   * - timing model, FF corner
     - ``ntc_FF.lib``
     - routed database and SPEF, FF libraries only, functional SDC
   * - netlist
     - ``ntc.v``
     - routed Verilog
   * - parasitics
     - ``ntc.spef``
     - copy of the routed SPEF
   * - constraints, functional mode
     - ``func.sdc``
     - copy of ``constraints/func.sdc``
   * - constraints, scan shift
     - ``shift.sdc``
     - copy of ``constraints/shift.sdc``

The flow extracts one SPEF, with the kit's extraction rules at their single
process corner. It serves both timing corners, and no SPEF per corner is
delivered.

Each timing model is written in a session that loads only its own corner,
because with two corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip. The models are written
from a copy of the functional SDC without its ``set_driving_cell`` line,
because the driver of a clock port would otherwise be counted into every
arc. The chip applies its own drivers. The models
hold the functional mode only. ``scan_clk``, ``scan_mode`` and ``scan_en``
are pins without arcs, and shift timing at the chip needs the netlist, the
SPEF and ``shift.sdc``.

.. list-table::
   :header-rows: 1

   * - model
     - library
     - voltage
     - temperature
   * - ``ntc_SS.lib``
     - ``ntc_SS``
     - 0.63 V
     - 100 C
   * - ``ntc_FF.lib``
     - ``ntc_FF``
     - 0.77 V
     - 0 C

Outline and pins
----------------

The die of the block is 242.892 x 164.160 um, with the core 2.16 um inside
it on every side. The derivation of the outline is given in Floorplan,
section Outline.

The north-east corner of the block, from (200.732, 122.000) to the die
corner at (242.892, 164.160), is kept free for the die's process and
thermal monitor. Inside the block it is a placement blockage over the 40 x
40 um of core, and a routing obstruction on M1 to M9 and Pad out to the die
corner. The LEF abstract closes every layer that the block uses over the
whole die except this corner, which is left open on every layer, so that
the monitor can be placed and wired there. The chip's placement check will
see the monitor inside the block's outline, and that overlap must be
allowed. Every copy reserves the corner.

All 371 signal pins lie on three edges. None is placed above the keep-out.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position along the edge (um)
   * - ``rx_data``, ``rx_valid``, ``rx_slot``, ``res_data``, ``res_valid``,
       ``res_slot``, ``res_update``
     - west
     - M4, M6
     - y 23.8 to 123.6
   * - ``cvt_rst_n``
     - west
     - M6
     - y 44.9
   * - ``cvt_clk``
     - west
     - M6
     - y 142.5
   * - ``fh_clk``
     - south
     - M5
     - x 27.0
   * - ``fh_data``
     - south
     - M5
     - x 131.8 to 137.9
   * - ``fh_rst_n``, ``fh_valid``, ``fh_ready``
     - south
     - M5
     - x 159.5 to 160.4
   * - ``scan_mode``, ``scan_clk``
     - north
     - M5
     - x 26.4 to 26.5
   * - ``core_clk``, ``core_rst_n``
     - north
     - M5
     - x 121.5 and 127.9
   * - ``scan_out``
     - north
     - M5
     - x 121.8 to 126.1
   * - ``scan_in``, ``scan_en``
     - north
     - M5
     - x 2.0 to 199.7

The block routes its signals on M2 to M7 and its supply mesh on M8 and M9,
so no chip wire can cross it below the Pad layer.

Clocks
------

Every clock comes from the chip to a port of its own. Each functional
clock passes a clock mux (``ntc_clock_mux``) that selects ``scan_clk``
while ``scan_mode`` is 1, and then one buffer tree inside the block. The
three functional clocks are asynchronous to each other, and the block
needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - period
     - insertion, SS (ps)
     - insertion, FF (ps)
   * - ``core_clk``
     - core clock of the chip
     - 1.35 GHz
     - 740.7 ps
     - 233 to 271
     - 140 to 164
   * - ``cvt_clk``
     - converter link
     - 245.76 MHz
     - 4.069 ns
     - 259 to 280
     - 155 to 166
   * - ``fh_clk``
     - fronthaul stream
     - 390.625 MHz
     - 2.56 ns
     - 253 to 265
     - 153 to 160
   * - ``scan_clk``
     - tester
     - 100 MHz
     - 10 ns
     - through the three trees above
     -

Insertion is the earliest and latest arrival at the block's registers, as
the timing models give it for a 20 ps transition at the clock port. The
``cvt_clk`` and ``fh_clk`` trees are delayed at their roots so that they
meet ``core_clk`` in shift mode (Clocking, section Tree structure).

Constraints and port budgets
----------------------------

The SDCs are in ps and fF. Each outside delay counts from the mean arrival
of the port's clock at the block's registers (``at_mean_arrival`` from the
sign-off helper, which the SDCs source from ``/opt/signoff/sdc.tcl``). The
chip must therefore launch into and capture from the block as if its own
registers were clocked at that mean arrival. The SDCs are read with
``::clock_tree_built`` set to 1 and with propagated clocks, as at the block.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - outside delay, max (ps)
   * - ``rx_*`` (in), ``res_*`` (out)
     - func
     - ``cvt_clk``
     - 1800
   * - ``fh_data``, ``fh_valid`` (in), ``fh_ready`` (out)
     - func
     - ``fh_clk``
     - 1000
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - func
     - ``core_clk``
     - 296.3
   * - ``scan_in[14]``, ``scan_out[14]``
     - func
     - ``cvt_clk``
     - 1627.6
   * - ``scan_in[15]``, ``scan_out[15]``
     - func
     - ``fh_clk``
     - 1024
   * - every input and output but the clocks, ``scan_mode`` and ``scan_en``
     - shift
     - ``scan_clk``
     - 4000

Every minimum outside delay is 0. Every input is assumed to be driven by
``BUFx2_ASAP7_75t_R`` and every output to drive 10 fF. The reset ports are
bounded by one period of their clock, with the hold check cut. The inside
budgets and the crossings are derived in Lijiang-NTC timing constraints,
sections Port budgets and Crossings.

Resets
------

``core_rst_n``, ``cvt_rst_n`` and ``fh_rst_n`` are low active and can be
asserted and released at any time, in any order, and overlapping. Each is
taken in by a two-stage synchronizer, so its clock must run while it is
low. A domain is in reset from the third rising edge of its clock after
the reset falls, and leaves it at the third rising edge after the reset
rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
   * - ``cvt_rst_n``
     - 4 ``cvt_clk`` cycles
   * - ``fh_rst_n``
     - 4 ``fh_clk`` cycles

After ``core_rst_n`` is released the core initializes its memories for
about 300 ``core_clk`` cycles. Until that and every FIFO handshake have
finished, ``fh_ready`` and ``res_valid`` stay 0 and receive words are not
accepted. What each reset clears is given in Lijiang-NTC interface,
section Resets.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Both are
block pins on M9 only: eleven straps each, 1.6 um wide, running
north-south at a pitch of 21.6 um, with the ``VDD`` strap 3.2 um east of
its ``VSS`` strap.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres, x (um)
     - extent, y (um)
   * - ``VDD``
     - 7.36 to 223.36 in steps of 21.6
     - 2.151 to 162.009, and to 121.000 for the straps at 201.76 and
       223.36
   * - ``VSS``
     - 4.16 to 220.16 in steps of 21.6
     - 2.151 to 162.009, and to 121.000 for the strap at 220.16

The M9 straps sit on an east-west M8 mesh of the same width and pitch,
which feeds the M5 and M6 straps and the M1 and M2 rails below (Floorplan,
section Power grid). The block's drop analysis feeds each net at every one
of its M9 straps, so the chip must connect every strap of both nets. The
static drop limit is 3% of the supply. Macro power in that analysis is
taken as follows:

.. list-table::
   :header-rows: 1

   * - macro
     - kind
     - count
     - power each
   * - ``fakeram7_256x32``
     - single port
     - 8
     - 1.5 mW
   * - ``fakeram7_256x34``
     - single port
     - 4
     - 1.5 mW
   * - ``fakeram_32x46``
     - single port
     - 5
     - 1.5 mW
   * - ``fakeregfile_64x64``
     - two clocks
     - 9
     - 2.5 mW

That is 48 mW of macro power in each copy.

Two copies
----------

No view assumes a position on the die. The LEF, the timing models, the
netlist and the SPEF are read once for each copy (the SPEF with
``read_spef -path`` on the copy's instance), and each copy's ports are
constrained on their own. The supply straps lie on a 21.6 um pitch from
the block's origin, so the chip grid must land on them at each copy's
position and orientation.

Scan
----

``scan_mode`` is static. At 1 it clocks every register from ``scan_clk``,
and ``scan_en`` at 1 then shifts the chains. Both are 0 in functional use.
Every flip-flop is a scan flop on one of 16 chains, and each chain keeps to
one functional clock. Every scan flop drives the chain from its inverted
output, so a bit leaves a chain of odd length inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 6, 8, 10, 12
     - ``core_clk``
     - 1288
     - same
   * - 1, 3, 5, 7, 9, 11, 13
     - ``core_clk``
     - 1289
     - inverted
   * - 14
     - ``cvt_clk``
     - 612
     - same
   * - 15
     - ``fh_clk``
     - 116
     - same

Estimates
---------

The four macro types have only a typical timing view, which both corners
use. Their delays are derated by 10% early and late in the SDCs, and every
timing figure that includes a macro, in the block or in either model, is
an estimate. The macro power above is an assumed figure, not a
characterized one. The macros have no layout, so ``ntc.gds`` refers to
them by name without drawing them. The single SPEF is used at the SS and
the FF corner alike.
