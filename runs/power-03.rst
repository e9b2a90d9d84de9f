power-03: power breakdown of release 2.2
========================================

``make power-breakdown`` on the whole sign-off run of the release layout
(run final-15, commit 1737fca), read the same way as release 2.1's (run
power-01): sign-off's instance table and activity of the workload run at
TT, the routed netlist and the TT Liberty. Its own checks passed: the
instance table matches the netlist, and its sums match sign-off's figures
(64.48 mW in the cells and macro pins and the fixed 48.00 mW, 112.48 mW).

.. list-table:: Sign-off's power groups (mW)
   :header-rows: 1

   * - group
     - release 2.1 (final-13)
     - release 2.2 (final-15)
   * - power_mw
     - 124.55
     - 112.48
   * - internal
     - 52.58
     - 43.20
   * - switching
     - 20.32
     - 17.61
   * - leakage
     - 3.64
     - 3.67
   * - clock
     - 8.78
     - 8.13
   * - sequential
     - 24.48
     - 15.45
   * - combinational
     - 20.47
     - 19.40
   * - macro, with the fixed 48.00
     - 70.82
     - 69.49

.. list-table:: Units (mW; macros with their fixed share)
   :header-rows: 1

   * - unit
     - release 2.1
     - release 2.2
   * - ``u_rls``
     - 23.16
     - 20.36
   * - receive FIFOs; residual FIFOs; fronthaul FIFO
     - 16.02; 16.03; 4.13
     - 15.73; 15.75; 3.40
   * - ``u_lane``
     - 14.82
     - 11.50
   * - ``u_align``
     - 12.38
     - 10.30
   * - ``u_snapshot``
     - 9.64
     - 9.25
   * - ``u_coef``
     - 9.11
     - 8.73
   * - clock tree
     - 8.62
     - 7.82
   * - ``u_fine_delay``; ``u_basis``; ``u_lag_window``
     - 3.87; 3.30; 0.95
     - 3.50; 3.18; 0.88
   * - hold buffers
     - 0.94
     - 0.91
   * - ``u_parser``, ``u_scheduler``, ports, spares
     - 1.60
     - 1.16

.. list-table:: Clock network (count, mW)
   :header-rows: 1

   * - part
     - release 2.1
     - release 2.2
   * - tree buffers, muxes and delay cells
     - 929, 8.62
     - 1,926, 7.82
   * - clock gates
     - 127, 0.17
     - 234, 0.32
   * - ungated register clock pins
     - 11,462, 17.02
     - 4,466, 6.07
   * - gated register clock pins
     - 6,424, 0.42
     - 13,440, 3.77
   * - macro clock pins (26 macros)
     - 35, 19.32
     - 35, 18.00
   * - total
     - 45.55
     - 35.97

Every macro clock pin is now gated, and no macro sees a clock edge without
an access: the fronthaul FIFO's write clock spent 0.73 of its 1.05 mW on
edges without a beat in release 2.1, and the eight ``cvt_clk`` sides 0.59
mW between them. Accesses per core cycle are unchanged against the need
(alignment banks 0.198 against 0.228, FIFOs 0.162 against 0.182, RLS
matrix copies 0.287 to 0.300 against 0.427, since updates start only at
6 us).

The groups clocked on every edge whose output changes in few cycles now
take 1.75 mW of clock-pin power in 398 groups, against 4.10 mW in 425
groups. The largest left are the snapshot queue's write word
(``u_snapshot.ram_wdata``, 230 bits, 0.36 mW), the scheduler's delays
(0.07 mW), the RLS engine's energy field (0.05 mW) and the coefficient
stores' write words (0.05 mW each). These load every cycle with no
condition of their own, so a gate would change their next-state function
for a few hundredths of a mW each; they were left.

Register clock-pin figures are estimates from Liberty's clock-pin energy
at a 30 ps slew (0.925 of sign-off's figure on the median of 837 quiet
flip-flops). Glitch power is not in sign-off's activity, and the macros'
own power is what their views and the fixed share state.
