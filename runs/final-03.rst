final-03: whole sign-off of the recovered area, slew miss at the receive FIFO gates
==================================================================================

Run final-03 was the whole sign-off of commit 0882edc, the RTL of run
area-02 on the released outline, from a clean checkout beside the lock
(``make signoff SIGNOFF_ARGS="--record -j 8"``). It ended::

    SIGNOFF FAIL ntc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item was the clock slew at one clock gate, in both modes::

    fail slew/func/SS: 1 pins over; worst u_rx_fifo0.u_regfile.g_read_gate.u_clock_gate.u_gate/CLK 0.322 ns (at most 0.32)

The offset stage schedules the four receive FIFO read clocks 40 ps early by
moving the clock input of each FIFO's read gate up the tree. In this layout
all four reached the top net, which the clock mux (``AO22x2``) drives
beside the root buffer, so the mux drove about 400 um of wire to the four
gates on the west edge. The gate farthest from it saw 0.322 ns. The same
load slowed the root buffer's input and with it the whole tree: the mean
``core_clk`` arrival at SS was 393 ps against 309 ps in run final-02, which
the project's insertion check would also have failed. The project checks
did not run, since ``make signoff`` stops when the sign-off fails.

The other figures of the run: setup +15.9 ps at SS (TT +184.0, FF +227.2),
hold +8.5 ps at FF, static drop 1.03% (7.2 mV) at 124.7 mW of workload
power (70.8 mW in the macros), 99,654 synthesized and 120,402 placed cells,
17,525 um2 of cells, 64.2% utilization by the sign-off's measure.

Fix
---

Taps that climb to the mux's net now share a root buffer of their own,
placed beside the mux, so that the mux drives two buffers on short wires.
On the layout of that flow (commit 8d74254) the gate slew fell to about
50 ps, and the project's clock check read an insertion of 319.5 ps (latest
347.4 ps) with 29.6 ps of skew at SS. The scheduled offsets then came out
-65.2, -26.6, -51.9 and -50.0 ps at SS against -40 ps, because a
``BUFx16f`` brought the taps far too early and the 20 ps delay buffers
that took it back landed the FIFOs apart: the offset table failed with an
error of 25.2 ps against 15 ps. The root buffer of the branch was therefore
made a weaker cell (``OFFSET_ROOT_BUFFER``) so that the taps reach their
target without delay buffers; runs/final-04.rst gives the result.
