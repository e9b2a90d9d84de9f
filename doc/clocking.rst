Clocking
========

Lijiang-NTC has three functional clocks and one test clock. Each functional
clock port enters a clock mux (``ntc_clock_mux``), which passes ``scan_clk``
instead while ``scan_mode`` is high. Every register and macro clock pin of a
domain hangs on one buffer tree that is driven by the output of its mux, so
in shift mode ``scan_clk`` runs through the same three trees.

.. list-table::
   :header-rows: 1

   * - clock
     - port edge
     - period
     - sinks (registers, macro pins)
   * - ``core_clk``
     - north
     - 740.7 ps
     - 18,039 and 26 (see note)
   * - ``cvt_clk``
     - west
     - 4.069 ns
     - 612 and 8
   * - ``fh_clk``
     - south
     - 2.56 ns
     - 116 and 1
   * - ``scan_clk``
     - north
     - 10 ns
     - the three muxes

Note that the register count of ``core_clk`` still follows the RTL, which is
being completed. The macro pins are the clock pins of the matrix,
coefficient, alignment and snapshot banks and the read or write clocks of
the FIFO register files.

Tree structure
--------------

The trees are built after detailed placement, from the placed database, on
the three mux output nets only. The muxes are first moved next to their
clock ports and given their LVT cell: placement leaves them together near the
scan ports, and the unbuffered wire from a far port cost 120 ps of insertion
in the first trial. ``scan_clk`` reaches the muxes through the buffers that
electrical repair puts on its net.

Every macro clock pin is taken off the clock net before the tree is built
and driven by a leaf buffer of its own (``macro_clk_buf*``), which is placed
1 um outside the macro's pin edge. The buffer's input is an ordinary sink of
the register tree, so the macro is balanced against the registers. Left on
the clock net, the macros get a tree of their own, which on ASAP7 arrives up
to 150 ps away from the registers' and costs hold buffers on every macro
input.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - tree buffers
     - ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f`` (LVT)
     - flops and clock cells share the LVT library
   * - root buffer
     - ``BUFx16f`` (LVT)
     - drives the trunk from the mux at the core edge
   * - macro leaf buffer
     - ``BUFx6f`` (LVT)
     - see the derivation below
   * - leaf cluster
     - at most 40 sinks
     - fewest levels at this size, see below
   * - clock slew aim
     - 50 ps at SS
     - under the 60 ps clock-pin limit at TT
   * - skew limit of the builder
     - 40 ps
     - leaves 20 ps of the 60 ps budget for legalization, routing and repair
   * - longest wire between tree cells
     - 100 um
     - 60 um added three levels to ``core_clk``
   * - clock wire estimate
     - M5 (``set_wire_rc -clock -layer M5``)
     - the trunks route on M4 to M7, and M5 has a third of the resistance
       that the platform assumes
   * - non-default rules
     - none
     - the trees route clean without them, and repair after the tree stops
       on some of their nets

The builder spends skew on timing unless ``-max_skew`` bounds it, so the
limit above is always given.

In shift mode ``scan_clk`` drives all three trees at once, and every
crossing between the domains and every port becomes a path of one clock.
The ``cvt_clk`` and ``fh_clk`` trees are therefore delayed at their roots,
by ``BUFx4`` buffers (LVT) after the mux, until their mean insertion is
within 8 ps of the ``core_clk`` mean. The two clocks are asynchronous to
``core_clk`` in functional mode, so the delay costs nothing there, and the
port budgets follow the trees. Without it the first routed layout missed
hold in shift by 181 ps on the FIFO synchronizers and by 77 ps at the
residual outputs.

Insertion and skew budget
-------------------------

The specification limits the latest ``core_clk`` sink to 380 ps of insertion
at SS and the spread of the unscheduled sinks to 60 ps. A late scheduled
offset may add up to 100 ps, so the nominal tree is held to 280 ps:

    nominal insertion <= 380 ps - 100 ps = 280 ps

The nominal ``core_clk`` tree is made of the port, the mux and five buffer
levels. At SS the port and its wire take about 4 ps, the LVT mux about 30 ps
and each level 35 to 55 ps, which is about 220 ps for the levels and 255 to
280 ps in all.

The leaf cluster sets the number of levels. At 40 sinks a cluster,
18,000 sinks make about 450 leaf buffers, and the upper levels then fit in
four more levels. Clusters of 24 sinks gave one level more, and 48 sinks
gave no level less but slower leaves.

A macro clock pin has 25 fF. The leaf buffer drives it over about 1 um of
wire, which is 26 fF in all. ``BUFx6f`` does that with a slew of 43 ps at SS,
under the 50 ps aim, where ``BUFx4`` gave 63 ps.

.. list-table::
   :header-rows: 1

   * - insertion at SS, routed and extracted, no derates
     - ``core_clk``
     - ``cvt_clk``
     - ``fh_clk``
   * - earliest sink
     - 254 ps
     - 270 ps
     - 262 ps
   * - mean
     - 266 ps
     - 273 ps
     - 263 ps
   * - latest sink
     - 279 ps
     - 280 ps
     - 266 ps

At FF the ``core_clk`` sinks arrive from 148 to 165 ps. The ``core_clk``
sinks thus spread over 25 ps at SS, within the 60 ps budget, and the latest
lies 1 ps under the 280 ps nominal limit. The cvt_clk and fh_clk figures
include their root delay.

Scheduled offsets
-----------------

A sink can be scheduled away from the tree's mean by up to 100 ps. An early
offset moves the sink to the net that drives its leaf buffer, one level up
the tree. A late offset puts buffers on the sink's own branch of the leaf
net, one at a time, until the sink arrives within half a buffer of its
target. Offsets are applied after the tree and before timing repair, and
each has a written reason in the offset stage.

The first candidates were the matrix bank clock pins and the registers on
either side of the RLS accumulator. After global routing every path through
the matrix banks met setup by 46 ps or more and hold by 20 ps or more, so no
offset is scheduled. The table ``build/ntc/cts/offsets.tsv`` then holds only
its header.

The hand-off table below compares every scheduled offset with its extracted
arrival at SS and FF.

.. include:: offsets.rst

Repair after the tree
---------------------

Port budgets count from the mean arrival at the registers, which the
constraints read off the built tree. The repair stage therefore sets
``::clock_tree_built`` and reads both modes' constraints again: shift mode at
SS and FF, then functional mode in scenes of its own at the same corners, so
that every repair sees all four. The macros have one typical view, which
both corners read.

Before repair, each port that meets combinational logic gets a buffer
(``port_buf*``) between the two, and an output whose driver also feeds
logic gets a second one for those loads. These buffers are kept out of
later repair. The stage then repairs slew and capacitance with 20% in hand,
then setup, then hold to 10 ps of slack. Global routing repairs once more on
the routes, and again after the rerouted nets, since a net that detours
round a crowded place can break a slew limit that it met before.
