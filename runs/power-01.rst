power-01: power breakdown of release 2.1
========================================

Run power-01 splits sign-off's workload power of release 2.1 (commit
2fdd3fc, the layout of run final-13, sign-off's release run ntc-eco3) by
unit, by clock network, by hold buffer, by macro and by idle register
group, with ``make power-breakdown`` (``flow/power_breakdown.py``, included
from ``power.mk``) on sign-off's power folder, its activity file, the routed
netlist, the TT Liberty and the limits file. The run took 30 s on one core.
The tool checks that the instance table adds up to sign-off's figures
(internal, switching, leakage, macro and total within 0.01%) and names the
same instances and cells as the netlist, and it fails on any unparsed line.
Run on a copy of the inputs whose ``instances.tsv`` was cut to 20 MB in the
middle of a line it gave ``POWER BREAKDOWN FAIL: instances.tsv:392672:
unparsed line`` and make exited 2; cut at a line end, it gave ``instances.tsv
and the netlist differ: 142667 instances without power``, exit 2.

Sign-off's groups
-----------------

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - %
   * - internal; switching; leakage
     - 52.58; 20.32; 3.64
     - 42.2; 16.3; 2.9
   * - clock; sequential; combinational
     - 8.78; 24.48; 20.47
     - 7.1; 19.7; 16.4
   * - macro (48.00 mW of it fixed by ``power.macro_mw``)
     - 70.82
     - 56.9
   * - total
     - 124.55
     - 100

Units
-----

.. list-table:: mW; logic includes the cells attributed by connectivity
   :header-rows: 1

   * - unit
     - logic
     - registers
     - macros (fixed)
     - total
     - %
   * - ``u_rls``
     - 6.71
     - 5.60
     - 4.80 (6.00)
     - 23.16
     - 18.6
   * - residual FIFOs
     - 0.13
     - 0.35
     - 5.53 (10.00)
     - 16.03
     - 12.9
   * - receive FIFOs
     - 0.06
     - 0.40
     - 5.54 (10.00)
     - 16.02
     - 12.9
   * - ``u_lane``
     - 6.96
     - 7.85
     - 
     - 14.82
     - 11.9
   * - ``u_align``
     - 0.34
     - 2.58
     - 3.43 (6.00)
     - 12.38
     - 9.9
   * - ``u_snapshot``
     - 0.23
     - 0.59
     - 1.30 (7.50)
     - 9.64
     - 7.7
   * - ``u_coef``
     - 0.60
     - 1.78
     - 0.70 (6.00)
     - 9.11
     - 7.3
   * - clock tree (929 cells; gates are in their units)
     - 8.62
     - 
     - 
     - 8.62
     - 6.9
   * - fronthaul FIFO
     - 0.01
     - 0.11
     - 1.51 (2.50)
     - 4.13
     - 3.3
   * - ``u_fine_delay``; ``u_basis``
     - 2.29; 1.72
     - 1.57; 1.58
     - 
     - 3.87; 3.30
     - 3.1; 2.7
   * - ``u_lag_window``; ``u_parser``; ``u_scheduler``
     - 0.23; 0.08; 0.07
     - 0.71; 0.60; 0.33
     - 
     - 0.95; 0.69; 0.40
     - 0.8; 0.6; 0.3
   * - hold buffers (10,122)
     - 0.94
     - 
     - 
     - 0.94
     - 0.8
   * - spares, ports, port buffers, resets
     - 0.08
     - 0.44
     - 
     - 0.51
     - 0.4

The full table (cells and clock gates by unit) is ``units.tsv`` of the
output folder. 

Clock network
-------------

.. list-table:: mW, counts in brackets
   :header-rows: 1

   * - unit
     - tree buffers
     - gates
     - ungated register pins
     - gated register pins
     - macro clock pins
     - total
   * - ``u_rls``
     - 2.01
     - 0.06 (45)
     - 3.66 (2,341)
     - 0.20 (3,025)
     - 4.26 (4)
     - 10.19
   * - ``u_lane``
     - 2.05
     - 
     - 4.93 (3,148)
     - 
     - 
     - 6.98
   * - ``u_align``
     - 1.10
     - 0.02 (4)
     - 2.48 (1,584)
     - 
     - 2.88 (4)
     - 6.47
   * - receive FIFOs
     - 0.21
     - 0.02 (4)
     - 0.36 (372)
     - 
     - 4.99 (8)
     - 5.58
   * - residual FIFOs
     - 0.19
     - 0.02 (4)
     - 0.32 (344)
     - 
     - 4.99 (8)
     - 5.52
   * - ``u_coef``
     - 1.04
     - 0.03 (53)
     - 1.40 (894)
     - 0.01 (1,734)
     - 0.18 (4)
     - 2.66
   * - fronthaul FIFO
     - 0.08
     - 0.00 (1)
     - 0.10 (98)
     - 
     - 1.37 (2)
     - 1.55
   * - ``u_basis``
     - 0.45
     - 
     - 1.06 (676)
     - 
     - 
     - 1.50
   * - ``u_fine_delay``
     - 0.45
     - 0.01 (4)
     - 0.87 (557)
     - 0.10 (384)
     - 
     - 1.42
   * - ``u_snapshot``
     - 0.25
     - 0.01 (6)
     - 0.40 (255)
     - 0.01 (192)
     - 0.64 (5)
     - 1.30
   * - the others
     - 0.80
     - 0.01 (6)
     - 1.44 (1,193)
     - 0.10 (1,089)
     - 
     - 2.35
   * - total
     - 8.62 (929)
     - 0.17 (127)
     - 17.02 (11,462)
     - 0.42 (6,424)
     - 19.32 (35)
     - 45.55

The clock network takes 45.6 mW, 37% of the block: 19.3 mW at the 35
macro clock pins (26 macros, the FIFOs with two), 17.4 mW at the register
clock pins, 8.6 mW in the tree and 0.2 mW in the gates. The tree and
gates are sign-off's clock group (8.78 mW). The register pins are part of
sign-off's sequential group (24.48 mW).

Hold buffers
------------

10,122 hold buffers, 835.0 um2 (4.66% of the 17,900.8 um2 of cell area),
0.94 mW. By the unit they feed: ``u_rls`` 2,610 (0.13 mW), ``u_coef``
1,888 (0.07), ``u_align`` 690, receive FIFOs 649, ``u_parser`` 648,
``u_snapshot`` 569 (0.14), fronthaul port 491, ``u_lane`` 496 (0.10),
``u_fine_delay`` 450, ``u_lag_window`` 436, converter port 432, residual
FIFOs 384 (0.18 mW, the most), fronthaul FIFO 211 (``hold.tsv``).

Macros
------

Edges and accesses per core cycle in the workload (17.99 us), against the
need at full rate. A sample time is 0.7407 / 4.069 = 0.182 core cycles
(245.76 Msps for each branch). Each alignment bank takes a read for one
branch in four, 4 x 0.182 / 4, and one write in four samples, 0.182 / 4,
which is 0.228. A receive or residual FIFO takes one access a sample time
on each side. The fronthaul FIFO takes one beat for two samples plus one
header in 129 beats, 0.092. An update (four every 253 cycles, the workload's
update interval) reads 2 x 18 words and writes 18 in each MAC bank's pair
of copies (steps 3 and 9, N^2 / LAGS = 18), 27 a copy, 0.427 a copy and
cycle. Each snapshot bank is written and read once an update, 0.032. The
coefficient stores are needed only at set switches.

.. list-table::
   :header-rows: 1

   * - macros
     - clock
     - edges
     - accesses
     - need
     - clock mW each
   * - ``u_align`` banks (4)
     - core, gated
     - 0.396
     - 0.198
     - 0.228
     - 0.720
   * - ``u_rls`` copies (4)
     - core, gated
     - 0.574 to 0.599
     - 0.287 to 0.300
     - 0.427
     - 1.04 to 1.09
   * - receive FIFOs (4), read; residual FIFOs (4), write
     - core, gated
     - 0.323
     - 0.162
     - 0.182
     - 0.587
   * - receive FIFOs, write; residual FIFOs, read
     - cvt, ungated
     - 0.364
     - 0.162
     - 0.182
     - 0.661 (0.074 without access)
   * - fronthaul FIFO, read
     - core, gated
     - 0.176
     - 0.088
     - 0.092
     - 0.319
   * - fronthaul FIFO, write
     - fh, ungated
     - 0.579
     - 0.088
     - 0.092
     - 1.051 (0.732 without access)
   * - ``u_snapshot`` banks (5)
     - core, gated
     - 0.071
     - 0.035
     - 0.032
     - 0.129
   * - ``u_coef`` stores (4)
     - core, gated
     - 0.025
     - 0.013
     - set switches
     - 0.045

Every gated macro sees two edges per access, so its clock power follows
its accesses. The accesses sit under the need, by the workload's 88.9%
receive duty (``rx_valid``), except the RLS copies (0.29 to 0.30 against
0.427): the workload's updates start at 6 us, and the interval of 253
cycles holds only once they run. The coefficient stores see 0.013
accesses per cycle from the workload's COEF packets and power windows.
The ungated write clock of the fronthaul FIFO runs at 390.625 MHz for a
beat in 6.6 fh cycles: 0.73 mW of its 1.05 mW carries no access. The
eight ungated cvt sides lose 0.074 mW each (0.59 mW).

Idle register groups
--------------------

425 register groups (bits of one register name) are clocked on every edge
while no bit toggles in more than 5% of the cycles; their clock pins take
4.10 mW.

.. list-table:: the 15 largest (``idle_registers.tsv``)
   :header-rows: 1

   * - group
     - bits
     - busiest bit, toggles a cycle
     - clock-pin mW
   * - ``u_align.valid``
     - 1,024
     - 0.0004
     - 1.603
   * - ``u_align.bank_wdata``
     - 128
     - 0.0253
     - 0.200
   * - ``u_coef.entry_slot``; ``u_coef.entry_lead``
     - 64; 64
     - 0.0000; 0.0006
     - 0.100; 0.100
   * - ``u_parser.wr_data``
     - 64
     - 0.0445
     - 0.100
   * - ``u_scheduler.delay``
     - 44
     - 0.0000
     - 0.069
   * - ``u_rls.energy_part``
     - 34
     - 0.0060
     - 0.053
   * - ``u_coef.ram_q[0]``, ``[1]``, ``[2]``, ``[3]``
     - 32 each
     - 0.0005 to 0.0006
     - 0.050 each
   * - ``u_coef.ram_wdata[0]``, ``[2]``, ``[3]``
     - 32 each
     - 0.0007 to 0.0008
     - 0.050 each
   * - ``u_parser.lead``
     - 32
     - 0.0007
     - 0.050

Where the power goes
--------------------

The 26 macros take 70.8 mW, 48.0 mW of which is the flat figure that the
sign-off limits give them (``power.macro_mw``), so the measured figures are
76.5 mW, of which the macros' clock pins take 19.3 and all clock pins and
the tree 45.6. The nine FIFOs take 36.2 mW, 35.1 of it in their register
files with their fixed share, the RLS engine 23.2 and the lane 14.8. The lane's 3,148 registers
are all ungated and make the largest register clock-pin load (4.9 mW).
The clock power that buys nothing lies in the ungated registers that
rarely change, 4.1 mW, 1.6 mW of it in the 1,024 valid bits of the
alignment buffer, and in the ungated fronthaul write clock, 0.7 mW.

Estimated and not measured
--------------------------

- Register clock-pin power is estimated: Liberty's CLK-pin energy at a
  30 ps slew (the tables change by under 3% from 5 to 40 ps), the mean
  of rise and fall over the functional states (SE low), with each state's
  VDD and VSS groups added as sign-off's timer adds them, times the pin's
  activity. On the 820 flops whose other pins never toggle, the estimate
  is 0.915 of sign-off's internal power (median). Slews were not read
  from the layout.
- Attribution: a cell with a unit's name (``u_rls.…``) belongs to that
  unit. A cell without one (synthesis names, ``rebuffer*``, ``remap*``,
  ``load_slew*``, ``hold*``, port buffers' cones) is split over the units
  of the named cells that its output reaches through unnamed cells, each
  net dividing its share evenly among its loads; a cell that reaches no
  named cell takes the units of the named cells that drive it, and one
  that reaches only output ports goes to the port buffers. The cells on
  the clock paths from the clock ports (tree buffers, muxes, delay cells)
  are the clock tree, split by unit over the clock pins below them; the
  clock gates stay in the units that name them. 19 cells with no load and
  no named driver (0 mW) stay unattributed; the ECO registers held in
  spare flops count as spares.
- A register group is the bits of one name without its last index;
  "clocked on every edge" is a clock-pin activity of at least 99% of the
  clock port's. Whether a group changes is judged by its busiest bit.
- Not measured: glitch power (sign-off's activity has no cell delays), the
  macros' real power (the 48 mW is a figure of the limits), the clock
  slews, and the workload's own access counts by window; the needs above
  are derived from the specification and the workload's update interval.
