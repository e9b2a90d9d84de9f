Lijiang-NTC integration
=======================

Lijiang-NTC is delivered to chip integration as one flat hard block,
``ntc``, in ASAP7. The die carries two copies of it, one for each co-sited
operator. Both are made from the same views, and each has its own clocks,
resets, scan chains and supply connection. No view depends on where a copy
sits or which operator it serves.

Every number that a layout run produces is kept in the table of section
Figures, which names the run. The other sections give the rules and refer
to it.

Placement
---------

Each copy is placed in orientation R0 (N) only. Its converter-link ports
(``rx_*``, ``res_*``, ``cvt_clk``, ``cvt_rst_n``) lie on the west edge and
must face the converter link layer on the west of the die, and its
fronthaul ports (``fh_*``, ``fh_clk``, ``fh_rst_n``) lie on the south edge
and must face the fronthaul on the south. MY would turn the converter-link
pins east, MX the fronthaul pins north and R180 both, so none of them is
allowed. The core clock, the core reset and the scan ports lie on the north
edge. The east edge has no pin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - signals
     - layers
   * - west
     - ``rx_data``, ``rx_valid``, ``rx_slot``, ``res_data``, ``res_valid``,
       ``res_slot``, ``res_update``, ``cvt_clk``, ``cvt_rst_n``
     - 266
     - M4, M6
   * - south
     - ``fh_data``, ``fh_valid``, ``fh_ready``, ``fh_clk``, ``fh_rst_n``
     - 68
     - M5
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``scan_mode``, ``scan_clk``
     - 37
     - M5

The abstract closes M1 to M9 over the whole block but the keep-out, so a
chip wire passes a copy only around it or on the Pad layer. Neither copy
should therefore stand in front of the other's west or south edge. Where
one must, the channel between them carries the other copy's signals of that
edge, which is 266 wires for the west edge and 68 for the south edge, so a
column of two copies along the west side of the die costs less channel than
a row along the south side.

Keep-out
--------

The north-east corner of each copy is kept free for the chip's process and
thermal monitor. The chip owns this corner and what is placed in it. The
block has no cell, wire or pin there on any layer, and the abstract leaves
the corner open on every layer, so the chip's placement and routing can
use it. The block's own placement blockage over the 40 x 40 um of core
corner stays in the layout as a marker shape on GDS layer 31/0, which is no
mask layer of the kit. The corner reaches the die edge on its north and
east sides, and the monitor's wires must leave it there or on Pad, since the
block is closed on its west and south sides. The chip's placement check will
find the monitor inside the block's outline, and that overlap must be
allowed for both copies. The corner's coordinates are in section Figures.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Both are block
pins on M9 only, 22 straps each, 1.6 um wide, running north to south.
Each net's straps stand 10.8 um apart, and each ``VSS`` strap lies 3.2 um
west of a ``VDD`` strap. The M9 straps sit on an east-west M8 mesh, which
feeds the grid below (Floorplan, section Power grid). The block's drop analysis
feeds each net at every one of its straps, so the chip must connect every
strap of both nets, from the Pad layer above, along as much of its length
as its grid allows. An east-west Pad grid crosses every strap wherever the
copy is placed.

The specification's limit of 3% static drop applies to the block alone,
from its M9 pins to its cells. The drop of the chip's grid, from the bumps
to those pins, adds to it, so at each copy the chip's grid may use its own
total budget less the block's share. At run final-12 (release 2.0) the
block drops 1.01% (7.07 mV, ``VSS``; ``VDD`` 0.82%) of 0.7 V at 124.5 mW
of workload power, with the macros at the specification's fixed power
added, so about 2% of the 3% share is left unused by the block.

Clocks
------

Every clock comes from the chip to a port of its own. Each functional clock
passes a clock mux (``ntc_clock_mux``) that selects ``scan_clk`` while
``scan_mode`` is 1, and then one buffer tree inside the block (Clocking,
section Tree structure). The three functional clocks are asynchronous to
each other, and the block needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - ``core_clk``
     - core clock of the chip, 1.35 GHz
     - 740.7 ps
     - 22.3
     - 8
   * - ``cvt_clk``
     - converter link, 245.76 MHz
     - 4.069 ns
     - 122.1
     - 8
   * - ``fh_clk``
     - fronthaul stream, 390.625 MHz
     - 2.56 ns
     - 76.8
     - 8
   * - ``scan_clk``
     - tester, 100 MHz
     - 10 ns
     - 300
     - 8

Each outside delay of the port budgets counts from the mean arrival of the
port's clock at the block's registers (Lijiang-NTC timing constraints,
section Port budgets). The chip must therefore launch into and capture from
each interface as if its own registers were clocked at that mean insertion
after the edge at the block's clock pin. The mean insertions at each corner
are in section Figures and in the view ``ntc_insertion.tsv``. They are taken
from an undriven clock pin, as the timing models are written. Sign-off
times the block with its SDC's ``BUFx2_ASAP7_75t_R`` at the clock port,
which makes each arrival later. On run final-12 the mean ``core_clk``
arrival at the registers at SS is 299.3 ps in sign-off, with that driver
and sign-off's own extraction (the mean against which sign-off judges port
skew), and the view ``ntc_insertion.tsv`` gives 284.2 ps undriven from the
delivered SPEF. On run final-08 (release 1.4) the same SPEF session gave
303.0 ps with the driver against 288.1 ps without, so the driver made
14.8 ps of the difference and the two extractions 2.3 ps; that session was
not run again on release 2.0.

Port budgets
------------

The budgets of each interface are derived in Lijiang-NTC timing
constraints, sections Port budgets and Resets. Every minimum outside delay
is 0. The inside budget is what the block uses, and the outside delay is
what the chip may use, counted from the mean insertion.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - mode
     - clock
     - outside, max (ps)
     - inside (ps)
   * - converter link
     - ``rx_*`` (in), ``res_*`` (out)
     - func
     - ``cvt_clk``
     - 1800
     - 2146.9
   * - fronthaul
     - ``fh_data``, ``fh_valid`` (in), ``fh_ready`` (out)
     - func
     - ``fh_clk``
     - 1000
     - 1483.2
   * - scan, chains 0 to 13
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - func
     - ``core_clk``
     - 296.3
     - 422.1
   * - scan, chain 14
     - ``scan_in[14]``, ``scan_out[14]``
     - func
     - ``cvt_clk``
     - 1627.6
     - 2319.3
   * - scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - func
     - ``fh_clk``
     - 1024
     - 1459.2
   * - tester
     - every input and output but the clocks, ``scan_mode`` and
       ``scan_en``
     - shift
     - ``scan_clk``
     - 4000
     - 5700

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every
output to drive 10 fF. The reset ports are asynchronous. Each reaches only
the first stage of its reset synchronizer, within one period of its clock
(740.7, 4069 and 2560 ps), which sign-off checks inside the block, so the
chip times no path into a reset port against the block's clocks.

Resets
------

``core_rst_n``, ``cvt_rst_n`` and ``fh_rst_n`` are low active and may be
asserted and released in any order, together or overlapping. The result is
that of each of them. Each is taken in by a two-stage synchronizer, so its
clock must run while it is low. A domain is in reset from the third rising
edge of its clock after its reset falls, and leaves reset at the third
rising edge after it rises.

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

``fh_ready`` is 0 while the fh or core domain is in reset or initializes;
``res_valid`` is 0 and receive words are not accepted while the cvt or
core domain is in reset or initializes, and while a handshake of that
port's FIFOs runs. After the core domain leaves reset the core initializes
its memories for 256 ``core_clk`` cycles, and the receive FIFOs open within
a further 5 ``cvt_clk`` cycles and ``fh_ready`` rises within 5 ``fh_clk``
cycles. After a cvt or fh reset alone its port opens within 4 cycles of its
clock. What each reset clears, and the times for resets together, are
given in Lijiang-NTC interface, section Resets.

Scan
----

Every flip-flop is a scan flop on one of 16 chains, and each chain keeps to
one functional clock. The chain list below is read from the routed netlist
by ``checks/scan_chains.py``, which follows each ``scan_in`` through the
scan inputs and inverted outputs of the flops to its ``scan_out``. The same
list, with the first and last flop of each chain, is the view
``ntc_scan_chains.tsv``. The scan shift check (Lijiang-NTC own checks,
section Scan shift) shifted a random pattern through the routed netlist
with this list and got every chain back after its listed length.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - ``scan_out`` against ``scan_in``
   * - 0 to 5, 7 to 12
     - ``core_clk``
     - 1214
     - same
   * - 6, 13
     - ``core_clk``
     - 1215
     - inverted
   * - 14
     - ``cvt_clk``
     - 612
     - same
   * - 15
     - ``fh_clk``
     - 116
     - same

The lengths are those of run final-12. The scan flops have only an
inverting output, so the chains of odd length return their bits inverted.
The 14 ``core_clk`` chains hold 16,998 scan flops and differ in length by
one flop at most. The 160 spare flops are on no chain.

Shift runs as follows:

#. ``scan_mode`` is set to 1 and held there for the whole test. It selects
   ``scan_clk`` at all three clock muxes, so the functional clocks are not
   used and can be held low.
#. ``scan_en`` is set to 1 before the first shift edge.
#. ``scan_clk`` runs at 100 MHz or slower. All 16 chains shift together on
   its rising edge, so a full load takes 1215 cycles, 12.15 us.
#. The tester drives every ``scan_in`` and strobes every ``scan_out``
   against the rising edge of ``scan_clk`` with 4 ns outside each way, as
   in section Port budgets.

Only shift is constrained. Capture with ``scan_en`` at 0 under
``scan_clk`` has no timing mode of its own, and no test patterns are
delivered.

Macro models
------------

The block holds 26 macros of four types: 8 ``fakeram7_256x32``, 4
``fakeram7_256x34``, 5 ``fakeram_32x46`` and 9 ``fakeregfile_64x64``. Each
type has only a typical Liberty view, which every corner uses, with its
delays derated by 10% early and late. Every timing figure that includes a
macro, in the block, in the timing models or at the chip, is therefore an
estimate. The macros have no layout, so ``ntc.gds`` refers to them by name
without drawing them, and the chip's GDS merge must add their layouts.

Hand-off views
--------------

``make handoff`` writes the views from the routed block into
``build/ntc/handoff/`` and then reads each of them back. ``make
handoff-views`` only writes them and ``make handoff-check`` only reads them
back. The routed block is ``build/ntc/final/`` (database, netlist, SPEF and
GDS). Where the flow has run in the same build folder, it is brought up to
date first. A routed block copied in without its flow, or one named by
``HANDOFF_INPUT``, is taken as it is, but only if ``constraints/func.sdc``
is the one its final stage recorded. A view is written again only when its
inputs change. ``manifest.txt`` lists the run, the commit and the checksum
of every view. The views of release 2.4 are those of run final-18 (run
handoff-12), release 2.3's those of run final-17 (run handoff-11), and
release 2.2's those of run final-15 (run handoff-10).
Release 2.1's were written by ``make eco3-handoff`` at its commit, 2fdd3fc
(run handoff-09).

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
     - routed database, with every used layer closed but the keep-out
   * - timing models
     - ``ntc_SS_func.lib``, ``ntc_SS_shift.lib``, ``ntc_TT_func.lib``,
       ``ntc_TT_shift.lib``, ``ntc_FF_func.lib``, ``ntc_FF_shift.lib``
     - routed database, SPEF and the mode's SDC without
       ``set_driving_cell``, one corner and mode a session
   * - mean insertions
     - ``ntc_insertion.tsv``
     - the model sessions
   * - netlist
     - ``ntc.v``
     - routed netlist with scan
   * - scan chains
     - ``ntc_scan_chains.tsv``
     - routed netlist
   * - parasitics
     - ``ntc_SS.spef``, ``ntc_TT.spef``, ``ntc_FF.spef``
     - the routed layout's extraction
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of ``constraints/``

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction and differ only in name. The SDC copies source the sign-off
helper ``/opt/signoff/sdc.tcl`` for their port budgets, which a chip session
must find at that path.

Each timing model is written in a session that loads only its own corner,
because with two corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip. The models are written
from an SDC without ``set_driving_cell``, because the driver of a clock
port would otherwise be counted into every arc. The chip applies its own
drivers and loads. Each model holds setup and hold of every input against
its clock, clock to output, the capacitance of every pin, and the earliest
and latest clock tree delay of each clock as nominal figures. ``scan_mode``
is a pin without arcs, held by case analysis, and so is ``scan_en`` in the
functional models; in the shift models ``scan_en`` has the clock gates'
enable checks against ``scan_clk`` (section Shift timing at the chip). The reset
ports carry setup arcs against their clock that include the clock tree,
which the chip does not time (section Port budgets).

The models already hold the block's derates, 5% on cells and wires and 10%
on macros. The chip must not derate the arcs of the ``ntc`` cell again,
for example with ``set_timing_derate -early 1 -late 1 -cell_delay`` on
``[get_lib_cells ntc_*/ntc]`` after its global derates. The model writer
keeps the derates in the input checks but leaves them out of the
clock-to-output arcs, which then came out 20 to 25 ps fast late and 18 to
23 ps slow early at SS. ``flow/handoff.tcl`` scales those arcs by the SDC's
derates after writing, 1.05 for the late arcs and 0.95 for the early ones,
and the read-back below confirms the result.

For flat timing at the chip, the netlist, the SPEF of the corner (read with
``read_spef -path`` on each copy's instance) and the mode's SDC serve
instead of the models.

Shift timing at the chip
------------------------

``shift.sdc`` holds ``scan_en`` at 1 on the port, as sign-off reads it.
OpenSTA, and the router's timer built on it, then passes no clock edge
through the 127 clock gates (``ICGx5_ASAP7_75t_L``), whose ``SE`` is driven
by ``scan_en``, and leaves the registers and macros behind them untimed.
In release 2.0 (run final-12) 6,424 registers hang behind these gates. A
session on run final-08 (release 1.4), with the same gates and registers,
left 22 macros untimed as well. The gate's state table opens it whenever ``SE`` is
1, so the flow, the shift models and the read-back time shift from a copy
of ``shift.sdc`` that holds the ``SE`` pins of the scan flops (``SDFH*``)
at 1 instead of the port; the gates' ``SE`` pins stay free, and every
register of ``scan_clk`` is timed (``timed_shift_sdc`` in
``flow/load.tcl``). A chip that times a copy flat in OpenSTA in shift mode
must do the same for that copy's scan flops. With the models no change is
needed: in the shift models ``scan_en`` carries setup and hold arcs against
``scan_clk``, the gates' checks of their test enable, which the chip's case
analysis on ``scan_en`` leaves untimed, as it should while ``scan_en`` is
static.

Read-backs
----------

Each view is read back by the tool that the chip would use, and each
read-back is a make target that exits with 1 on a mismatch, a missing
file or a tool that stops.

.. list-table::
   :header-rows: 1

   * - target
     - tool
     - views
     - passes when
   * - ``handoff-check-layout``
     - KLayout
     - ``ntc.lef``, ``ntc.gds``, ``ntc.v``
     - The outlines are equal, and every pin has the same shapes on the
       same layers in both. The netlist's ports are the signal pins, and
       both supplies are on M9 only. Every metal layer that the GDS uses is
       obstructed over the die but the keep-out, and nothing of either lies
       in the keep-out.
   * - ``handoff-check-CORNER_MODE``
     - OpenSTA
     - ``ntc.v``, ``ntc_CORNER.spef``, ``ntc_CORNER_MODE.lib``, the SDC
     - Every instance but fill and taps has a Liberty cell, and every
       loaded net has parasitics. Every data port's worst setup and hold
       slack through the model equals the flat timing's within the
       tolerance. The clock pin capacitances agree within 0.05 fF, the mean
       insertions of the views within 2 ps, and the model's clock tree
       delays lie within the span of the flat register arrivals.

The flat timing reads the netlist, the SPEF and the corner's cell and macro
Liberty. The model is timed in a wrapper of the same ports. Both read the
mode's SDC with port delays counted from the clock at the port, since the
model has no register to refer to, without the reset ports' bounds, which
the model turns into plain setup arcs, and, on the model's side, without
the derates that its arcs hold. Each port is timed twice, first undriven,
as the model was written, and then with ``BUFx2_ASAP7_75t_R`` at every
input, which reads the model's tables away from their first point. The
ports that the mode's SDC holds by case analysis (``scan_mode`` and
``scan_en``) have no timing, so they are named in the result and not
compared.

In shift mode both sides hold the scan flops' ``SE`` pins at 1 in place of
the ``scan_en`` port (section Shift timing at the chip). With the port held
instead, the flat timing stops with ``readback: 5289 registers of scan_clk
get no clock edge``, which was seen once on final-02's views.

Undriven, the tolerance is 2 ps. At the model's own characterization point
the two differ only by interpolation in the output-load tables, whose
points lie at 2.88 and 11.52 fF around the 10 fF load, and by the tables'
rounding. The largest difference seen is 1.6 ps, on runs final-08 and
final-09 (1.1 ps on runs final-12, final-13 and final-15, 0.9 ps on
final-17, 1.4 ps on final-18), and 2 ps
is a quarter of the hold uncertainty. Driven, the tolerance is 5 ps. The
model lumps each input's wire into its pin capacitance, so a driver sees
the whole wire as load, where the flat timing sees part of it behind the
wire's resistance. Every input whose loads lie more than 10 um from its pin
therefore has a buffer at the pin (Clocking, section Repair after the
tree), which keeps the longest input wire to about 3 fF, on ``rx_data``
across the residual FIFOs at the west edge. The largest driven difference
is then 1.9 ps on runs final-08 and final-09, 2.3 ps on runs final-12
and final-13 (``scan_in[4]`` hold, SS func) and 2.2 ps on runs final-15
(``scan_in[14]`` hold, SS func) and final-17 (``scan_in[15]`` hold, SS
func), and 2.7 ps on run final-18 (``scan_in[9]`` hold, SS func), with
the model's hold optimistic; 5 ps is
inside the 8 ps hold uncertainty that the chip adds to every such path and
inside the block's hold slack at sign-off. Before those buffers, timing
repair had left up to 11 fF of wire on ``scan_in`` pins, and the driven
difference reached 6.7 ps (run final-01).

Each read-back was seen to fail on a damaged copy of the views (run records
handoff-01 and handoff-02 in runs/). On the views of runs final-08,
final-09, final-11 and final-12, the layout read-back and the SS func
read-back were seen to fail again, on two damaged abstracts and two cut
SPEF files (run records handoff-05 to handoff-09).

Offsets
-------

Run final-12 has 77 scheduled offsets of ``core_clk`` (Clocking, section
Scheduled offsets, with the table of their extracted arrivals). All 26
macros are 40 ps early, and their clock gates hang on a branch of their own
from a copy of the ``core_clk`` mux. The other 51 offsets are register
groups behind clock gates, from 40 ps early to 40 ps late. They are the 48
term groups of the coefficient copies (40 at +40 ps, 8 at +30 ps), the
held COEF packet of the coefficient unit (-40 ps), and the next slot
(-20 ps) and the magnitude of gq (+40 ps) of the RLS engine. The offsets are internal
to the block. The chip sees the clock tree only through the models and the
mean insertions.

Figures
-------

Figures of run final-18 at commit c221f6b, the layout of release 2.4,
from ``make handoff`` on its routed block (run handoff-12) and from the
whole sign-off run of the same layout. Release 2.4 is a new layout of the
same outline, pins and straps. Two rows come from OpenSTA sessions on the delivered netlist and
SPEF of run final-08 (release 1.4) and were not run again since; they are
marked. The layout read-back of the abstract passes against release 1.3's
outline, pins and straps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 242.784 x 164.160 um, core 2.16 um inside on every side
   * - keep-out
     - (200.624, 122.000) to the die corner (242.784, 164.160), with the
       core part from (200.624, 122.000) to (240.624, 162.000)
   * - west pins (centres)
     - ``res_data`` y 24.0 to 116.2 and ``rx_data`` y 32.0 to 122.1 (M4,
       M6), ``res_slot`` 41.8, ``res_update`` 42.1 to 61.3,
       ``res_valid`` 63.4, ``rx_valid`` 75.0, ``rx_slot`` 77.3,
       ``cvt_rst_n`` 129.9, ``cvt_clk`` 135.8
   * - south pins (M5)
     - ``fh_clk`` x 24.4, ``fh_rst_n`` 130.4, ``fh_valid`` 131.4,
       ``fh_ready`` 131.5, ``fh_data`` 131.6 to 137.7
   * - north pins (M5)
     - ``scan_in`` x 2.0 to 2.9 (chains 1 to 9 and 15) and 199.1 to 199.6
       (chains 0 and 10 to 14), ``scan_mode`` 24.2, ``scan_clk`` 24.3,
       ``core_rst_n`` 118.7, ``scan_out`` 120.4 to 122.9 with ``core_clk``
       at 121.4 among them, ``scan_en`` 132.9
   * - ``VDD`` and ``VSS`` straps (M9)
     - 22 of each net, 1.6 um wide, each net's straps 10.8 um apart and
       each ``VSS`` strap 3.2 um west of a ``VDD`` strap, from the core's
       south edge to its north edge. The seven straps under the keep-out,
       four of ``VDD`` and three of ``VSS``, end at y 121.0.
   * - static drop (sign-off)
     - 0.70% (4.91 mV) at 111.8 mW of workload power, 69.5 mW of it in
       the macros (run final-18; release 2.3: 0.94% at 111.1 mW)
   * - mean arrival at the registers (sign-off's port skew reference, with
       the port driver)
     - ``core_clk`` 322.7 ps SS, 238.6 ps TT, 191.6 ps FF; ``cvt_clk``
       334.4, 246.2, 195.0 ps; ``fh_clk`` 334.0, 248.2, 198.3 ps;
       ``scan_clk`` 356.7, 265.3, 214.3 ps
   * - mean insertion, ``core_clk`` (view ``ntc_insertion.tsv``)
     - 306.3 ps SS, 227.4 ps TT, 182.9 ps FF
   * - mean insertion, ``cvt_clk``
     - 318.1 ps SS, 235.3 ps TT, 186.8 ps FF
   * - mean insertion, ``fh_clk``
     - 319.8 ps SS, 238.8 ps TT, 191.3 ps FF
   * - mean insertion, ``scan_clk``
     - 337.9 ps SS, 251.7 ps TT, 203.3 ps FF
   * - register arrivals at SS, early to late (undriven, router's
       extraction; run final-08, not measured on release 2.0)
     - ``core_clk`` 217.4 to 363.0 ps, ``cvt_clk`` 284.0 to 340.4 ps,
       ``fh_clk`` 269.3 to 312.0 ps, ``scan_clk`` 247.5 to 398.3 ps, including
       the macros' clock pins
   * - clock pin capacitance, SS
     - ``core_clk`` 2.54 fF, ``cvt_clk`` 2.88 fF, ``fh_clk`` 2.50 fF,
       ``scan_clk`` 2.54 fF
   * - scan chains
     - 17,761 scan flops in 16 chains of 116 to 1,217, nine of them
       inverting: 14 chains of ``core_clk`` (17,033), 612 of ``cvt_clk``,
       116 of ``fh_clk``; ECO 3's four registers are on them, and the 176
       spare flops are on no chain
   * - longest input wire (router's extraction; run final-08, not
       measured on release 2.0)
     - 3.3 fF (``rx_data[77]``); ``scan_in`` at most 0.8 fF, the reset
       ports at most 1.2 fF (``cvt_rst_n``)
   * - model against flat timing, worst
     - 1.4 ps undriven (``scan_in[5]`` hold, SS func), 2.7 ps driven
       (``scan_in[9]`` hold, SS func)
   * - ``make handoff``
     - 11.6 minutes, two views at a time at 4 threads, with the sign-off
       command beside it

Not checked
-----------

* The layout of the two copies together, and flat timing across both.
* The chip's GDS merge, and DRC and LVS of the block inside it. The block's
  own GDS passed both at sign-off.
* Antenna rules at the block's pins: the abstract carries no antenna
  figures.
* Cut layers: the abstract obstructs no via layer. The metal layers on both
  sides of each are closed, so no chip via can land over the block.
* The delivered SPEF is the router's extraction. Sign-off extracts its own.
  Sign-off's mean ``core_clk`` arrival at SS, with the SDC's driver at the
  clock port, is 299.3 ps on run final-12. On run final-08 the delivered
  SPEF gave 303.0 ps with the same driver against sign-off's 305.3 ps, so
  the two extractions differed by 2.3 ps there; the comparison was not
  run again on release 2.0.
* The models with drivers and loads other than ``BUFx2_ASAP7_75t_R`` and
  10 fF, which rest on the tables' interpolation.
* Capture under ``scan_clk``, and any test pattern.
* Every macro timing figure, which is an estimate (section Macro models).
