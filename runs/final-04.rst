final-04: whole sign-off of release 1.2's RTL, SLVT share over by 0.19 points
============================================================================

Run final-04 was the whole sign-off of commit ec364fd from a clean
checkout beside the lock, ``make signoff SIGNOFF_ARGS="--record -j 8"``,
48 minutes from synthesis to the end of the project's checks. The
sign-off itself passed::

    SIGNOFF PASS ntc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its DRC deck ran on 85 of the die's 425 windows, and its equivalence check
left 1,757 of 55,391 compare points on 20,000 random cycles. The record was
written to runs/signoff.csv (19 figures), which the release run compares
against.

.. list-table::
   :header-rows: 1

   * - figure
     - final-02 (release 1.1)
     - final-04
   * - synthesized, placed cells
     - 115,933, 138,477
     - 99,654, 120,305
   * - cell area
     - 19,524 um2
     - 17,528 um2
   * - setup at SS, hold at FF
     - +25.1 ps, +8.5 ps
     - +16.9 ps, +9.5 ps
   * - workload power, of it macros
     - 131.4 mW, 70.8 mW
     - 124.7 mW, 70.8 mW
   * - static drop
     - 0.88% (6.1 mV)
     - 1.00% (7.0 mV)

The project's checks::

    clock_tree: PASS SS insertion 314.2 ps (late 341.1) ..., skew 29.3 ps over 16996 sinks; FF insertion 190.6 ps (late 204.9) ..., skew 22.4 ps
    offset_table: FAIL 4 scheduled offsets, worst SS error 15.5 ps; 1 misses, first: u_rx_fifo0.u_regfile.u_ram/rclk -15.5 ps off schedule at SS
    hold_buffers: PASS 8966 cells named hold*, 732.1 um2 of 17528.4 um2 standard-cell area = 4.18% (limit under 7%)
    slvt_share: FAIL 33908 SLVT of 120305 standard cells = 28.19% (limit 28%; LVT 43677, RVT 42720; taps, fill and decap left out)
    xcheck: PASS 4000 cycles on each clock after reset, no unknown control output
    scan_shift: PASS all 16 chains return a 1277-cycle random pattern after their listed lengths (116 to 1213 flops, 6 inverting)
    unit_cells: FAIL u_rls 35,771 synthesized cells, limit 20,000

The insertion and skew are the best of any run so far, since the root
buffer of the early taps keeps the mux's net short. The receive FIFO read
clocks came out -55.5, -28.7, -30.2 and -51.4 ps at SS against -40: the
offset stage's estimate had put them at -40.7, -35.3, -31.2 and -48.0, and
FIFO 0, with two delay buffers on its long branch, came out 15 ps earlier
once extracted. That miss stayed open (row ``offset-table``) until run
final-06.

SLVT
----

Repair keeps about the same number of SLVT cells (33,908) as before, but
the block has 18,000 fewer cells, so the share rose from 26.86% to 28.19%.
The routed-block repair now moves SLVT cells with setup slack to spare to
their RVT twins, of the same footprint, until the share is two points under
the limit, and then repairs setup again. On the layout of that flow the
share was 27.03% (32,701 of 120,964) with setup +5.4 ps at SS in the flow's
own extraction. A first form that stopped a point under the limit, without
the setup repair after it, read the pin slacks across both modes, swapped
cells of functional paths and left setup at -76.8 ps. Run final-05 is the
whole sign-off of that commit (546f026).
