final-05: whole sign-off of commit 546f026, one scheduled offset over
=====================================================================

Run final-05 was the whole sign-off of commit 546f026 (the routed-block
repair of the SLVT share, runs/final-04.rst) from a clean checkout beside
the lock, ``make signoff SIGNOFF_ARGS="--release -j 8"``, 40 minutes from
synthesis to the end of the project's checks (wall time by
``/usr/bin/time``, peak memory 14.0 GB). The sign-off command, with the
release bars, gave::

    SIGNOFF PASS ntc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines are in runs/signoff/final-05-verdict.txt, the project's
checks in runs/signoff/final-05-checks.txt. The record check compared the
run with runs/signoff.csv (run final-04) and passed 21 of 21 figures. Its
DRC deck ran on 85 of the die's 425 windows, and its equivalence check left
1,757 of 55,391 compare points on 20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - final-04 (ec364fd)
     - final-05 (546f026)
   * - synthesized, placed cells
     - 99,654, 120,305
     - 99,654, 120,964
   * - cell area, utilization
     - 17,528 um2
     - 17,579 um2, 64.4%
   * - setup at SS (TT, FF)
     - +16.9 ps
     - +10.9 ps (+145.7, +205.3)
   * - hold at FF (SS)
     - +9.5 ps
     - +9.5 ps (+24.5)
   * - workload power, of it macros
     - 124.7 mW, 70.8 mW
     - 124.7 mW, 70.8 mW
   * - static drop
     - 1.00% (7.0 mV)
     - 1.00% (7.0 mV)
   * - mean core_clk arrival at SS (sign-off figure)
     - not recorded here
     - 298.6 ps

The project's checks (``make -k checks``, run by ``make signoff``)::

    clock_tree: PASS SS insertion 315.6 ps (late 342.6) ..., skew 29.7 ps over 16996 sinks; FF insertion 191.3 ps (late 205.6) ..., skew 22.3 ps
    offset_table: FAIL 4 scheduled offsets, worst SS error 16.4 ps; 1 misses, first: u_rx_fifo0.u_regfile.u_ram/rclk -16.4 ps off schedule at SS
    hold_buffers: PASS 8966 cells named hold*, 732.1 um2 of 17579.2 um2 standard-cell area = 4.16% (limit under 7%)
    slvt_share: PASS 32701 SLVT of 120964 standard cells = 27.03% (limit 28%; ...)
    xcheck: PASS 4000 cycles on each clock after reset, no unknown control output
    scan_shift: PASS all 16 chains return a 1277-cycle random pattern after their listed lengths (116 to 1213 flops, 6 inverting)
    unit_cells: FAIL u_rls 35,771 synthesized cells, limit 20,000

The SLVT share now passes. The offset miss grew from 15.5 to 16.4 ps. The
tree is the same as in final-04, so the eco stage's swaps are the only
change; how they moved this sink was not traced.

Why the offsets miss
--------------------

The offset stage sets each scheduled sink from estimated wires, and its
figures (-40.7, -35.3, -31.2 and -48.0 ps against -40) were within its
step. On the routed layout the offset table read -56.4, -28.8, -30.3 and
-51.5 ps (errors -16.4, +11.2, +9.7 and -11.5 ps, from sign-off's
extraction of the final layout). Read from the flow's own extraction of the
detailed-routed block, before the eco stage's repairs, and as the table
reads it (functional mode at SS, midway between the early and the late
arrival), the errors were -18.5, +9.8, +8.0 and -13.6 ps. A first
reading that took ``arrival_max_rise`` in the eco stage's session, where
the shift scenes are loaded too, gave the latest arrival of any scene and
clock (285 ps at that pin against 256 ps in functional mode) and could not
be compared with the table.

The correction is made on the routed block, where the wires are known:
commit cb2bedf adds a threshold-voltage tuning of each scheduled sink's own
clock cells to the eco stage (Clocking, section Scheduled offsets). On this
run's routed database, copied to a working folder, the eco stage with it
swapped one cell per sink: errors before -18.5, +9.8, +8.0 and -13.6 ps,
after -2.9, +3.1, +1.4 and -6.3 ps. The offset table on that layout, from
an extraction made the way sign-off makes it (OpenRCX, the kit's rules)
and not from sign-off itself, read a worst SS error of 5.8 ps; the SLVT
share was 27.05% and the hold buffers 4.16%. Release 1.2 is made with it
(run final-06).
