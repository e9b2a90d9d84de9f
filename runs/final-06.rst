final-06: release 1.2
=====================

Run final-06 was the whole sign-off of commit cb2bedf from a clean checkout
beside the lock, ``make signoff SIGNOFF_ARGS="--release -j 8"``, 37
minutes from synthesis to the end of the project's checks (wall time by
``/usr/bin/time``, peak memory 14.5 GB). Commit cb2bedf adds to the eco
stage the tuning of the scheduled offsets on the routed block (Clocking,
section Scheduled offsets; run final-05 gives the cause). The sign-off
command, with the release bars, gave::

    SIGNOFF PASS ntc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 21 of 21 figures against runs/signoff.csv, which
then held run final-04's figures, and the release bars named no open item.
Its DRC deck ran on 85 of the die's 425 windows, and its equivalence check
left 1,757 of 55,391 compare points on 20,000 random cycles
(``u_basis.cube_high`` and others). Check lines:
runs/signoff/release-1.2-verdict.txt; the project's checks:
runs/signoff/release-1.2-checks.txt.

The eco stage's log::

    eco: mean core_clk arrival 296.0 ps at SS over 16996 unscheduled sinks
    eco: u_rx_fifo0.u_regfile.u_ram/rclk -18.5 ps off its offset, -2.9 ps after 1 swaps of 5 own clock cells
    eco: u_rx_fifo1.u_regfile.u_ram/rclk +9.8 ps off its offset, +3.1 ps after 1 swaps of 3 own clock cells
    eco: u_rx_fifo2.u_regfile.u_ram/rclk +8.0 ps off its offset, +1.4 ps after 1 swaps of 3 own clock cells
    eco: u_rx_fifo3.u_regfile.u_ram/rclk -13.6 ps off its offset, -6.3 ps after 1 swaps of 2 own clock cells
    eco: 2632 SLVT cells with over 100 ps of setup slack now RVT, 2632 over the share

In the final netlist, the upper of the two delay buffers on FIFO 0's
branch is RVT, the two other delay buffers of the early taps are SLVT, and
the leaf buffer after FIFO 3's read gate is RVT. The clock gates' RVT and
SLVT cells pass no clock edge in the timer and were not taken.

.. list-table::
   :header-rows: 1

   * - figure
     - final-02 (release 1.1)
     - final-05 (546f026)
     - final-06 (release 1.2)
   * - synthesized, placed cells
     - 115,933, 138,477
     - 99,654, 120,964
     - 99,654, 120,971
   * - cell area, utilization
     - 19,524 um2
     - 17,579 um2, 64.4%
     - 17,580 um2, 64.4%
   * - setup at SS (TT, FF)
     - +25.1 ps (+162.5, +211.8)
     - +10.9 ps (+145.7, +205.3)
     - +10.9 ps (+138.8, +202.7)
   * - hold at FF (SS)
     - +8.5 ps
     - +9.5 ps (+24.5)
     - +9.5 ps (+24.2)
   * - workload power, of it macros
     - 131.4 mW, 70.8 mW
     - 124.7 mW, 70.8 mW
     - 124.7 mW, 70.8 mW
   * - static drop
     - 0.88% (6.1 mV)
     - 1.00% (7.0 mV)
     - 1.00% (7.0 mV)
   * - mean core_clk arrival at SS, clock skew (sign-off figures)
     - not recorded here
     - 298.6 ps, 42.4 ps
     - 298.0 ps, 42.7 ps

The project's checks (``make -k checks``, run by ``make signoff``)::

    clock_tree: PASS SS insertion 314.7 ps (late 341.6) at u_rls.front_u[2]$_DFF_P_/CLK, skew 29.1 ps over 16996 sinks; FF insertion 191.0 ps (late 205.3) ..., skew 22.5 ps
    offset_table: PASS 4 scheduled offsets, worst SS error 4.6 ps (limits 15 ps at SS, 100 ps from nominal)
    hold_buffers: PASS 8964 cells named hold*, 731.9 um2 of 17579.8 um2 standard-cell area = 4.16% (limit under 7%)
    slvt_share: PASS 32723 SLVT of 120971 standard cells = 27.05% (limit 28%; LVT 43574, RVT 44674; ...)
    xcheck: PASS 4000 cycles on each clock after reset, no unknown control output (7307 residual words, 4451 fronthaul beats)
    scan_shift: PASS all 16 chains return a 1277-cycle random pattern after their listed lengths (116 to 1213 flops, 6 inverting)
    unit_cells: FAIL u_rls 35,771 synthesized cells, limit 20,000

The receive FIFO read clocks now lie at -39.1, -35.4, -36.9 and -44.1 ps
from the mean at SS against -40 (doc/offsets.rst). ``make signoff`` exits
with 2 because of the one failing project check, the RLS engine's size
(row ``rls-cells`` of signoff/pending).

In the same checkout, ``make picture`` drew doc/images/layout.png, ``make
doc-offsets LAYOUT_RUN=final-06 LAYOUT_COMMIT=cb2bedf -o check-clock``
wrote doc/offsets.rst, and ``make handoff`` built the views (run
handoff-03).

Run record-1.2 then ran ``signoff run signoff/ntc.toml --record -j 8
--out`` (a folder of its own) in the same checkout on the same layout,
about 30 minutes: "SIGNOFF PASS ntc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record", with 19 figures written to
runs/signoff.csv (runs/signoff/record-1.2-verdict.txt). The record changed
from final-04's in cell area (17,579.8 um2), hold slack (9.54 ps), power
(124.68 mW), setup slack (10.9 ps) and wire length (729,660 um).
