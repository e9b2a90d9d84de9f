This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run final-06, commit cb2bedf.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (298.0 ps at SS, 178.0 ps at FF).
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
     - 258.9
     - -39.1
     - +0.9
     - 155.5
     - -22.4
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo1.u_regfile.u_ram/rclk
     - -40.0
     - 262.6
     - -35.4
     - +4.6
     - 162.4
     - -15.6
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo2.u_regfile.u_ram/rclk
     - -40.0
     - 261.1
     - -36.9
     - +3.1
     - 160.9
     - -17.1
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo3.u_regfile.u_ram/rclk
     - -40.0
     - 253.9
     - -44.1
     - -4.1
     - 155.6
     - -22.4
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
