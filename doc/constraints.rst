Lijiang-NTC timing constraints
==============================

The block is timed in two modes, each with its own SDC: functional mode
(``constraints/func.sdc``) and scan shift (``constraints/shift.sdc``).
Both are written in ps and fF, the units of the ASAP7 libraries. Synthesis
and place-and-route read the functional SDC, and sign-off reads both
through ``signoff/ntc.toml``, at the slow, typical and fast corners, with
propagated clocks.

Clocks
------

Every clock is created on its port. Each functional clock reaches its
registers through ``ntc_clock_mux``, which selects scan_clk while
scan_mode is 1.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - core_clk
     - func
     - 740.7
     - 22.3
     - 8
   * - cvt_clk
     - func
     - 4069
     - 122.1
     - 8
   * - fh_clk
     - func
     - 2560
     - 76.8
     - 8
   * - scan_clk
     - shift
     - 10000
     - 300
     - 8

Setup uncertainty is 3% of the period, rounded up to 0.1 ps, and hold
uncertainty is 8 ps for every clock. The SDC sets no clock latency or
transition, because sign-off times the built tree.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - core_clk, cvt_clk, fh_clk
   * - shift
     - 1
     - 1
     - scan_clk

Both inputs are held by case analysis. The case analysis on scan_mode
only removes the deselected clock if the clock mux is a kit cell whose
arc from that input is cut by the select (an AO22 with an inverter on the
select). A mux that synthesis builds from the RTL expression can carry a
consensus term, and then the deselected clock still reaches the clock
tree as an untimed input.

Derates, drive and load
-----------------------

Cell and net delays are derated by 5% early and late everywhere. The
four macro types (fakeram7_256x32, fakeram7_256x34, fakeram_32x46 and
fakeregfile_64x64) have only a typical Liberty view, so their cell delays
are derated by 10% early and late. Every input is driven by
BUFx2_ASAP7_75t_R and every output drives 10 fF. The SDC sets no
maximum transition or fanout, so the Liberty limits apply.

Port budgets
------------

The specification gives the outside delay of each interface. An outside
delay counts from the mean arrival of the port's clock at the registers
(``at_mean_arrival`` from the sign-off helper). Before the clock tree is
built this is the ideal clock edge, and afterwards the register whose
arrival is nearest the mean is the reference pin, so the SDC must be read
again after clock tree synthesis. What is left of the period is the
inside budget, from the pin to the first register or from the last
register to the pin, less setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - outside -max (ps)
     - inside budget (ps)
   * - rx_data, rx_valid, rx_slot (in), res_data, res_valid, res_slot,
       res_update (out)
     - func
     - cvt_clk
     - 1800
     - 2146.9
   * - fh_data, fh_valid (in), fh_ready (out)
     - func
     - fh_clk
     - 1000
     - 1483.2
   * - scan_in[13:0], scan_out[13:0]
     - func
     - core_clk
     - 296.3
     - 422.1
   * - scan_in[14], scan_out[14]
     - func
     - cvt_clk
     - 1627.6
     - 2319.3
   * - scan_in[15], scan_out[15]
     - func
     - fh_clk
     - 1024
     - 1459.2
   * - scan_in, scan_out
     - shift
     - scan_clk
     - 4000
     - 5700
   * - rx_*, res_*, fh_data, fh_valid, fh_ready and the three reset
       ports
     - shift
     - scan_clk
     - 4000
     - 5700

Every -min delay is 0, so each port keeps its hold check against a zero
outside hold margin. In functional mode the scan ports carry nothing, but
each chain keeps to one clock (chains 0 to 13 core_clk, 14 cvt_clk, 15
fh_clk), so they are timed against that clock with the tester's 40% share
of the period from shift mode. In shift mode the tester drives and
strobes every pin against scan_clk, so the functional ports take the
same 4 ns as the scan ports. Sign-off holds these two cases to the
``[[timing.port]]`` entries of ``signoff/ntc.toml``, and the rest to the
specification's limits.

Crossings
---------

The three functional clocks are asynchronous to each other. Every path
between them ends at the first stage of an ``ntc_sync`` inside one of the
nine crossing FIFOs: the Gray-coded write and read pointers and the four
handshake levels of the FIFO reset. Each such path is bounded by
``set_max_delay -ignore_clock_latency``, and its hold check is cut. No
clock groups and no full false paths are used, so a new path between two
clocks is timed as if the clocks were related and shows up as a
violation.

The FIFO words cross inside the register file macro. Its Liberty relates
the write pins to wclk and the read pins to rclk, so no timed path runs
from one clock to the other through it. That the read side takes only
words below the synchronized write pointer is tested by the testbench.

.. list-table::
   :header-rows: 1

   * - paths
     - first stages
     - bound (ps)
   * - cvt_clk, fh_clk to core_clk
     - ``u_rx_fifo*.u_rd_sync``, ``u_res_fifo*.u_wr_sync``,
       ``u_fh_fifo.u_rd_sync``
     - 740.7
   * - core_clk to cvt_clk
     - ``u_rx_fifo*.u_wr_sync``, ``u_res_fifo*.u_rd_sync``
     - 740.7
   * - core_clk to fh_clk
     - ``u_fh_fifo.u_wr_sync``
     - 740.7

Into the core the bound is the destination period. Out of the core the
pointer can step in every core cycle, so the core period is also used
there. It keeps the bits of one pointer within one step of each other,
and it is shorter than the converter and fronthaul periods. Because the
bound ignores clock latency, it holds from the launching clock pin to the
first stage whatever the two trees do.

The first stages are named by their leaf instances, ``stage*/D`` of the
synchronizers ``u_wr_sync`` (write clock) and ``u_rd_sync`` (read clock)
in each FIFO, as they stand in the flat netlist. Synthesis must keep
every register, because the top bit of a Gray pointer otherwise merges
with the top bit of the binary pointer and crosses from an unlisted
register.

Resets
------

core_rst_n, cvt_rst_n and fh_rst_n are asynchronous to every clock and
reach only the first stage of their ``ntc_reset_sync``. Each is bounded
by one period of its destination clock (740.7, 4069 and 2560 ps), with
the hold check cut, so that the release settles well before the edge
from which the specification counts the domain out of reset. In shift
mode they are timed against scan_clk like the other functional inputs.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - reason
   * - func, shift
     - case analysis on scan_mode and scan_en
     - selects the mode
   * - func
     - set_max_delay from each reset port, set_false_path -hold
     - asynchronous reset into a reset synchronizer
   * - func
     - set_max_delay into each synchronizer first stage,
       set_false_path -hold
     - Gray pointer or handshake level between asynchronous clocks

Sign-off reads ``shift.sdc`` as written. The flow and the hand-off views
read it from a copy that holds the scan flops' ``SE`` pins at 1 in place of
the ``scan_en`` port, because the router's timer passes no clock edge
through a clock gate whose ``SE`` is held by case analysis (Lijiang-NTC
integration, section Shift timing at the chip).

Sign-off lists the same crossings under ``[[crossing]]`` in
``signoff/ntc.toml``. The reset ports have the scheme reset in functional
mode, and the pointers (``u_*_fifo*.wr_gray`` and ``u_*_fifo*.rd_gray``)
and the handshake levels (``wr_req``, ``wr_ack``, ``rd_req`` and
``rd_ack``) have the scheme synchroniser.
