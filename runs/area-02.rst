area-02: area recovery of release 1.2
=====================================

Run area-01 put the cells of release 1.1 by unit and by function. This run
measures the RTL of commit 17eb27d, which recovers area in the RLS engine,
the canceller lane, the coefficient unit, the fine delay and the lag window
with the function and the cycle timing at every port unchanged. Each change
was judged by the flow's flat synthesis and by simulation before any
layout: all twelve runs of the sign-off bench and the three extra-bench
runs pass with the same figures, the engine's unit bench (``make
unit-rls-all``) compares the new engine with the released one in every
cycle at LAGS = 2, 3 and 4, and the lane, fine delay and coefficient unit
were compared with their released RTL in unit harnesses
(``tests/unit/``) or, for the coefficient unit, proved equal by the
equivalence tool on the unit alone. Settings and commands are those of
area-01::

    make synth BUILD=/var/cache/ntc-rls/s7 SYNTH_THREADS=7
    make area BUILD=/var/cache/ntc-rls/area2 LAGS=2 SYNTH_THREADS=4
    make area BUILD=/var/cache/ntc-rls/area3 LAGS=3 SYNTH_THREADS=3
    make synth BUILD=/var/cache/ntc-rls/flat3 LAGS=3 SYNTH_THREADS=4

.. list-table::
   :header-rows: 1

   * - synthesis
     - release 1.1 (area-01)
     - commit 17eb27d
     - clock estimate at 740.7 ps (after)
   * - LAGS = 2, flat (the flow's netlist)
     - 115,959 cells, 18,783 registers
     - 99,680 cells, 17,702 registers
     - met with 1 ps to spare
   * - LAGS = 2, units kept
     - 116,239
     - 102,782
     - met with 1 ps to spare
   * - LAGS = 3, units kept
     - 160,093
     - 137,293
     - met with 3 ps to spare
   * - LAGS = 3, flat
     - 158,441
     - 134,783
     - met with 5 ps to spare

The counts include the 26 macros at LAGS = 2, which the sign-off figure
``synth_cells`` leaves out (115,933 for release 1.1).

Units and functions
-------------------

.. list-table:: Units at LAGS = 2, units kept
   :header-rows: 1

   * - unit
     - before
     - after
   * - ``u_rls``
     - 42,807
     - 35,771
   * - ``u_lane``
     - 24,196
     - 22,143
   * - ``u_coef``
     - 16,284
     - 13,591
   * - ``u_fine_delay``
     - 7,434
     - 6,520
   * - ``u_lag_window``
     - 1,852
     - 1,168

At LAGS = 3 the engine has 54,678 cells (66,670 before), the lane 31,666
and the coefficient unit 18,157.

.. list-table:: RLS engine by function, LAGS = 2
   :header-rows: 1

   * - group
     - before
     - after
     - flip-flops after
   * - multipliers
     - 15,559
     - 14,477
     - 1,120
   * - operand selection
     - 3,061
     - 2,853
     - 348
   * - g accumulators
     - 5,669
     - 4,560
     - 988
   * - gq and reduction
     - 2,376
     - 1,697
     - 523
   * - gs and fill
     - 1,850
     - 738
     - 238
   * - gain (k) and shift
     - 3,145
     - 1,792
     - 408
   * - alpha and reciprocal set-up
     - 2,497
     - 1,202
     - 189
   * - coefficient change
     - 1,214
     - 1,102
     - 216
   * - matrix update
     - 3,854
     - 4,039
     - 373
   * - slot registers
     - 1,840
     - 1,592
     - 529
   * - divider, pipeline, control, banks, outputs
     - 1,742
     - 1,719
     - 434

What changed
------------

In the engine each product is sized to its job. Multipliers 0 to 2 of a MAC
take 34 x 19 bits and multiplier 3 takes 34 x 15, because it serves only
the g products (terms of at most 2^13) and the coefficient change (12-bit
residual). The alpha and k steps put their 2N components on three
multipliers a MAC, so that none is idle, and the k shift and overflow test
are needed three times a MAC instead of four. Each MAC adds its three alpha
products in one 36-bit stage. The row and column operands are taken by an
and-or select over the terms, which bounds every index (synthesis had warned
that reads of ``u_component``, ``gain`` and ``gs`` could pass the end of
their 12-entry arrays; it gives no such warning now). These changes took the
flat design from 115,959 to 108,201 cells together with the coefficient
unit's.

The largest single cause after the multipliers was the hold path in front
of register groups that load a piece at a time: a whole group sat behind
one clock gate, so every bit also needed a path that kept its value while
another piece loaded. The coefficient unit now has one gate for each term
of each copy, and the engine one for each term of gq, gs and every MAC's
accumulators, each cycle of k and of the coefficient change, the alpha
result, the divider and each slot. The lane and the fine delay now register
one operand as radix-4 digits in the stage before the product (the fine
delay's table holds the digits, printed by ``model/fine_delay_table.py``),
so that each product is one sum of rows instead of two halves. With these
the flat design has 99,680 cells. The gates number 127, of which 101 clock
6,400 registers.

Attempts that did not pay
-------------------------

- A whole 34 x 19 product in one stage, registered again in the next:
  smaller in a lone trial (1,655 against 1,931 cells), but the flat design
  missed the clock by 86 ps in that stage. The two partial products stayed.
- A radix-4 multiplier with a carry-save register between the two stages,
  written out row by row: 1,871 cells and 56 ps short in a lone trial.
- Radix-4 digits of the second operand registered in stage 2, with the
  whole product in stage 3: met the clock, but the design grew by 1,525
  cells (108,626), because the one-stage product needs faster cells.
- The matrix update's per-shift limit tables replaced by a saturation of
  D + (D >>> s): 756 against 748 cells in a lone trial, so the tables
  stayed.
- Synthesis at high effort and with the goal area: the same netlist.
- One g accumulator set for all MACs: in one cycle the LAGS MACs hold LAGS
  consecutive words, whose row targets coincide, whose column targets
  coincide for the real and imaginary word of one entry, and of which a row
  target can equal another MAC's column target at the end of a row. A
  single set then needs 2 x LAGS write ports or adders per accumulator,
  which cost more than the LAGS - 1 sets that it saves. Not built.

What limits the engine
----------------------

The engine's 20,000-cell target is missed (35,771 at LAGS = 2). Its
multipliers alone hold 14,477 cells: four exact products a MAC, at least
34 x 15 bits, are needed to read one word a cycle from each bank, and three
of them need 19 bits for the k and P products. The vectors of the three
updates in flight (next and front terms, the accumulators of each MAC, gq,
gs and k, the P pipeline) hold 5,366 flip-flops. Every flip-flop that the
kit can turn into a scan flop has only an inverted output, so each one
costs a flip-flop and an inverter, about 10,700 cells before any logic. The
row ``rls-cells`` of signoff/pending keeps the figure open. The block's
goal of at most 100,000 synthesized cells is met.

Not measured here: the LAGS = 3 design was synthesized but not laid out,
and a derivative with 29 macros at LAGS = 3 would start from 134,783
synthesized cells (flat, macros included), over the 110,000 that the sign-off command fits in one level
on this machine.
