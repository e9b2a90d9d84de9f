This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run final-01, commit bda70ea.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (308.4 ps at SS, 181.6 ps at FF).
Every offset must lie within 100 ps of that mean at each corner, and within 15 ps of its scheduled value at SS.

.. list-table::
   :header-rows: 1

   * - sink
     - scheduled (ps)
     - SS arrival (ps)
     - SS offset (ps)
     - SS error (ps)
     - FF arrival (ps)
     - FF offset (ps)
     - reason
   * - u_rx_fifo0.u_regfile.u_ram/rclk
     - -40.0
     - 279.1
     - -29.3
     - +10.7
     - 166.3
     - -15.3
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo1.u_regfile.u_ram/rclk
     - -40.0
     - 279.9
     - -28.5
     - +11.5
     - 164.7
     - -16.9
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo2.u_regfile.u_ram/rclk
     - -40.0
     - 268.7
     - -39.7
     - +0.3
     - 160.6
     - -21.0
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo3.u_regfile.u_ram/rclk
     - -40.0
     - 268.2
     - -40.2
     - -0.2
     - 160.4
     - -21.3
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
