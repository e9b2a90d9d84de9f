release-equiv-01: release 2.2's sources against release 2.1's RTL
=================================================================

Each job proves a synthesized netlist of ours against release 2.1's RTL
(release 2.0's sources with ECO 3's patch, written from commit 2fdd3fc) by
``make equiv-release``, at 4 threads with a budget of 1,800 s. The search
compares the ports from the reset on and does not pair registers; macros
are compared at their pins.

.. list-table::
   :header-rows: 1

   * - netlist
     - reference
     - result
   * - the sources with ECO 3 folded in (commit f12fe8c), synthesized
     - release 2.1's RTL
     - exit 0, equivalent, 39 s (36 s again by ``make equiv-fold``)
   * - the same sources with the nine FIFO gates of measure P1
     - release 2.1's RTL with the same nine gates
     - exit 0, equivalent, 45 s
   * - the same netlist
     - release 2.1's RTL as released
     - exit 1, ``Found difference for PO: $box.cell:fakeregfile_64x64.wclk``,
       102 s
   * - measures P1, P2 and P4 (an intermediate tree)
     - release 2.1's RTL with the nine gates
     - exit 2, no relation between the registers found, 1,297 s
   * - every measure (commit 660592f)
     - release 2.1's RTL with the nine gates
     - exit 2 at the end of the budget, 1,794 s; 521 registers without a
       partner
   * - every measure, with the 16 gates of P3 and P5 held open in a copy
       of the RTL
     - release 2.1's RTL with the nine gates
     - exit 2, no relation between the registers found, 1,334 s

The first line proves the fold: release 2.1's function in the sources.
P1 changes only the clock pins of the register files, so the second line
proves it against a reference that has the same pins, and the third shows
that the job does see the change. The searches that take in P2 and P4,
whose registers keep their next-state functions, did not decide, not even
with P3 and P5 held open. Their diagnoses name the parser's packet and
write times as registers that may have to pair with unnamed registers of
the reference. So the equivalence of the gated RTL with release 2.1's
rests on the locked testbench, which compares every residual, flag and
port of every case on the RTL and at gate level, and on the gate probe
(``make check-gates``). It is listed as a gap.

``make signoff`` and CI run ``make equiv-fold`` (the first line) and the
proof of the last netlist of the flow against the RTL, which decides.
