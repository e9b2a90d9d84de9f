# The read clocks of the receive FIFOs are scheduled early. Their read
# paths into the lane were 62 to 99 ps short at the clock tree of run
# gated-01, before timing repair, while their inputs, written from
# registers with 312 ps or more of setup slack, had -20 to -33 ps of hold.
# The other macros are not scheduled: the clocking document's offset
# section gives the attempts and why they stopped.
set offsets {}
foreach fifo {0 1 2 3} {
    lappend offsets u_rx_fifo$fifo.u_regfile.u_ram/rclk -40 \
        "read path to the lane 62 to 99 ps short at the tree; inputs 312 ps of setup, -20 to -33 ps of hold"
}
