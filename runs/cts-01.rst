cts-01: clock trees through the gates, and the scheduled offsets
================================================================

The clock gates of commit 62735d0 put 26 macro clock pins and 19 register
groups (5,267 registers) behind integrated clock gates. The tree stage of
route-04 built trees only on the three nets behind the clock muxes, and the
tree builder builds below a gate only the nets that it is given.

Attempts, all on the placed layout of the gated RTL (commit 0207fa4 to
f75f6bf, flow of commit 9d04057 and later), with figures at the tree
stage (placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - gated nets added to the builder's list
     - gated groups 100 to 260 ps after the ungated registers; the builder
       reported the core_clk registers 310 ps apart
   * - as above, each gate's clock input then moved up the tree
     - coefficient, snapshot and configuration groups within 15 ps; the
       RLS groups and the parser stage still 40 to 197 ps late with their
       gate at the root, the mean insertion 434 ps
   * - trees built from the ports through muxes and gates, gates copied
       where spread (run gated-01, routed)
     - groups within 20 ps, but the builder copied the cvt_clk and fh_clk
       muxes: cvt_clk sinks spread from 142 to 1,184 ps, shift hold
       -357 ps at SS and -244 ps at FF
   * - as above with the muxes kept whole (commit of this record)
     - all 19 groups within -7 to +25 ps of the ungated mean of 314 ps;
       cvt_clk and fh_clk take 6 root buffers each

Scheduled offsets. The macro clock pins were to be scheduled early: at the
tree their inputs had 120 to 518 ps of setup slack and -12 to -55 ps of
hold slack, and the receive FIFOs' read paths were 62 to 99 ps short
before repair (flow/offset_slacks.tcl). Three ways were tried:

- Moving each macro's gate input up the tree, level by level, for all 26
  macro pins. The first four (receive FIFOs) reached -71 to -83 ps, but
  every long wire hung on an upper net slowed everything below it. The
  rest could not be made early: the best net gave +4 to +224 ps.
- The tree builder's latency-as-skew, with each offset set as latency on
  the gate's clock pin. The offsets were built, but the mean insertion of
  the unscheduled registers rose from 287 to 389 ps, over the
  specification's 380 ps for the latest sink.
- Only the four receive FIFO read clocks at -40 ps, each on the net of the
  tree that brings it closest to its target. At the offset stage they
  reached -31 to -38 ps.

The third is kept. The RLS accumulator and matrix write-back registers
were measured too (multiplier operands 38 ps of input setup against
-67 ps of output setup, write data -85 ps against 461 ps, before repair),
but a register group has no clock cell of its own to move, and repair
closed both sides (see the closing run's slacks), so no register group is
scheduled.
