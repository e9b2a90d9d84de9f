This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run final-02, commit 7bbcc61.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (309.1 ps at SS, 182.1 ps at FF).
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
     - 278.0
     - -31.2
     - +8.8
     - 165.7
     - -16.4
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo1.u_regfile.u_ram/rclk
     - -40.0
     - 279.8
     - -29.3
     - +10.7
     - 164.5
     - -17.5
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo2.u_regfile.u_ram/rclk
     - -40.0
     - 269.6
     - -39.6
     - +0.4
     - 161.2
     - -20.8
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
   * - u_rx_fifo3.u_regfile.u_ram/rclk
     - -40.0
     - 269.1
     - -40.0
     - -0.0
     - 161.0
     - -21.1
     - read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold
