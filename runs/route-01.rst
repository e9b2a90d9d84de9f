route-01 to route-03: first routed layouts
=========================================

These runs took the placed block through the clock tree, timing repair,
global and detailed routing, fill and the GDS merge. Route-01 used the
stand-in for ``ntc_rls``, route-02 and route-03 the RLS RTL as it stood at
the time, with 152,005 and 116,229 synthesized cells. Stage settings are
those of the flow settings file at each run.

Pin access and supply shapes
----------------------------

The first detailed route stopped before routing::

    [ERROR DRT-0073] No access point for u_rls.g_bank\[3\].u_bank.u_ram/rd_out[24] (fakeram7_256x34).
    10 pins have none ...

An M5 strap ran along the bank's pin edge, and the via stacks from the
rails to it put M4 pads 33 nm from the pins. The power grid stage now takes
out the stacks centred within 0.2 um of a pin edge. The route then ended
with 3,038 violations: 2,453 of metal spacing between rails that ended
10 nm short of a macro and its obstruction, and between the M4 obstructions
of abutted macros in a column, and 570 of ``Rect Only`` on M3 where the
first removal had split stacks. Rows now stop one site short of a macro's
side (``MACRO_HALO_X`` 0.054), columns leave one track between macros, and
stacks are removed whole. Route-02 showed 156 more ``Rect Only`` markers at
stacks of generated vias, which the removal did not match by name; it now
matches them.

Slew after rerouting
--------------------

In route-02, 114 pins broke the 320 ps slew limit after global routing,
up to 748 ps, on nets that detoured round crowded places when repair
rerouted them (one two-pin net of 15 um had 44 fF of wire). A second repair
after the rerouted nets, with 20% of slew and capacitance in hand, took
setup at SS from -185 ps to -73 ps.

Sign-off on route-02
--------------------

``signoff run --only slack,electrical`` took 16.6 minutes::

    fail setup/func/SS: -0.058298 ns ... 36 of 50562 endpoints miss
    fail hold/shift/SS: -0.18057 ns, u_res_fifo3.rd_ack ... to u_res_fifo3.u_wr_sync.stage[7]
    fail output_hold/shift/SS: -0.076769 ns ... 134 of 151 endpoints miss
    fail slew/func/SS: 27 pins over
    fail port_buffers: 5 ports meet logic with no buffer or pad between

The flow's own setup slack was -72.8 ps against sign-off's -58.3 ps. Shift
hold failed because the ``cvt_clk`` and ``fh_clk`` trees arrived about
100 ps before ``core_clk``'s, and the flow repaired functional mode only.
The two short trees are now delayed at their roots to the ``core_clk``
mean, repair sees both modes at both corners, and ports that meet logic
get buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-01
     - route-02
     - route-03
   * - setup WNS, functional, SS (ps)
     - -469.5
     - -72.8
     - +4.4
   * - hold WNS, FF (ps)
     - +2.6
     - +6.4
     - -1.5 functional, -2.9 shift
   * - global route overflow
     - 0
     - 0
     - 0
   * - router violations
     - 3,038, then 0
     - 156, then 0
     - 0
   * - slew violations after routing
     - not counted
     - 146, then 43
     - 0
   * - cell area (um2)
     - 21,838
     - 33,555
     - 25,807

Route-03 ran from synthesis to GDS in 6.1 minutes on 8 threads: synthesis
26 s, floorplan to placement 30 s, tree 15 s, offsets 4 s, repair after the
tree 164 s, global route 75 s, detailed route and extraction 10 s, fill and
final timing 16 s, GDS 26 s. The run before it, with the same flow but
without the repair of the nets under case analysis and the output buffers,
passed sign-off's slack check (setup +14.5 ps, hold +7.1 ps) and failed
electrical on 10 pins of the ``scan_en`` tree at 324 ps and six
``scan_out`` ports driven straight by a flop.

What was not checked
--------------------

Route-03 was not run through sign-off. Its hold misses of 1.5 and 2.9 ps
at FF came after routing, under a repair margin of 10 ps. No whole
sign-off run, DRC, LVS or power analysis was made.
