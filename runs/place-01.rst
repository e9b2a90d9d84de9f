place-01: first placement of the full RTL
=========================================

This run took the RTL through synthesis, floorplan, scan swap, power grid,
global placement, scan stitching and detailed placement at LAGS = 3, with
``ntc_rls`` replaced by a model that has its ports and its six matrix banks
and little else, because its RTL was not yet written. Cell counts and timing
therefore lack the RLS engine's logic (about 20,000 cells in the plan).
Timing is at the SS corner with ideal clocks, placement parasitics and the
functional SDC's 5% derates.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 81,834, of them 15,814 registers
   * - synthesized standard-cell area
     - 11,986 um\ :sup:`2`
   * - core
     - 221.508 x 146.880 um, 63.01% as planned
   * - placed cells (with taps, ties, buffers)
     - 96,524
   * - setup WNS, TNS
     - -449 ps, -884 ns
   * - hold WNS (ideal clocks)
     - -5 ps
   * - scan chains
     - 14 x 1,077 or 1,078 core_clk, 612 cvt_clk, 116 fh_clk
   * - floorplan check
     - pass

Trial synthesis at the three depths, all with the same stand-in for
``ntc_rls``:

.. list-table::
   :header-rows: 1

   * - LAGS
     - cells without the RLS engine
   * - 2
     - 67,182
   * - 3
     - 81,353
   * - 4
     - 97,110

With the planned RLS estimate added, LAGS = 2 lands near 80,000 and
LAGS = 3 near 100,000. The depth is chosen once the RLS RTL synthesizes.

Failing paths
-------------

All of the worst 100 setup paths start at a receive FIFO's read data
(``u_rx_fifo3.u_regfile.u_ram/rdata_out[32]``, the slot marker) and end at
``u_coef.rd_coef``. The macro takes 240 ps with its 10% derate, and the
marker then passes through about 35 cells of set selection before the
register, 1,145 ps in all against 740.7 ps. The RTL reads the FIFO's data
into logic, where the plan registers it after at most one select. In
synthesis the worst path was inside ``u_coef``, from ``read_term`` to
``ram_wdata`` through a ripple adder of about 20 full adders.

What was not checked
--------------------

The checks of ``make ci-flow`` found three unconstrained endpoints, the D
pins of the first stages of the three reset synchronizers, so the
``set_max_delay -from`` on the reset ports does not reach them. The
constraint file is read without missing objects. No clock tree, routing or
power analysis was run.
