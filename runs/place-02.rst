place-02: the RTL as written, before timing work
================================================

This run repeats place-01 on the RTL as it stands, with the same model in
place of ``ntc_rls`` and LAGS = 3, as the reference for the timing work of
place-03 and place-04. The RTL had changed since place-01, so the figures
differ.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 79,807, of them 15,814 registers
   * - setup WNS, TNS
     - -629.6 ps, -1,301.5 ns
   * - hold WNS (ideal clocks)
     - -6.3 ps

Synthesis missed the clock by 537 ps by its own estimate. It then builds
every path for the period that it can reach rather than for 740.7 ps, so
all units came out slow, and units that meet the clock on their own (the
lane, fine delay, basis, alignment buffer, scheduler and parser were
synthesized alone to check this) showed failing paths of 100 to 400 ps.
The unit that set the reachable period was ``ntc_coef``.

Failing endpoints grouped by start and end unit:

.. list-table::
   :header-rows: 1

   * - from, to
     - worst slack (ps)
     - endpoints
   * - receive FIFO read data, ``u_coef`` (rd_coef, plan_set)
     - -629.6
     - 425
   * - ``u_rls`` update outputs, ``u_coef.bank``
     - -416.0
     - 2,300
   * - ``u_lane``, ``u_lane``
     - -399.9
     - 1,236
   * - ``u_fine_delay``, ``u_fine_delay``
     - -358.3
     - 239
   * - ``u_scheduler``, ``u_align``
     - -346.3
     - 11
   * - ``u_coef`` (read_term), ``u_coef`` (ram_wdata)
     - -344.8
     - 136
