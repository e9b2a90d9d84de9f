area-01: area of release 1.1 by unit and by function
=====================================================

The RTL of release 1.1 (commit bf204af, whose ``rtl/`` and constraints are
unchanged at aef3dee) was synthesized at LAGS = 2 and LAGS = 3 with the
flow's synthesis settings: SS libraries with LVT flops, medium effort, the
same cells barred, the functional SDC, and registers kept one to one with the
source and in its polarity. Unlike the flow, the units of ``ntc`` were kept
as modules, and inside the RLS engine also ``ntc_rls_multiplier`` and
``ntc_divider`` (``AREA_KEEP_MODULES`` in ``flow/config.mk``). The nine
crossing FIFOs stay flat, because the functional SDC names their synchronizer
pins through flattened levels. A first trial that kept every module lost
those constraints, so every clock was relaxed and the netlist came out 2%
smaller than the flat one. It is not used here. Both depths ran side by side
with 7 threads each. The flat LAGS = 2 netlist at 7 threads is the same as
at 8 (below).

::

    make area BUILD=/var/cache/ntc-area/lags2 LAGS=2 SYNTH_THREADS=7
    make area BUILD=/var/cache/ntc-area/lags3 LAGS=3 SYNTH_THREADS=7
    make synth BUILD=/var/cache/ntc-area/flat-new SYNTH_THREADS=7
    make synth BUILD=/var/cache/ntc-area/flat3 LAGS=3 SYNTH_THREADS=7

The last two are flat references. The flat LAGS = 2 netlist is byte for byte
the one of the release build (8 threads), with the synthesis script of this
run and with the released one, so the area switch leaves the flow's netlist
unchanged.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells (with macros)
     - registers
     - cell area (um2, with macros)
     - clock estimate at 740.7 ps
   * - LAGS = 2, units kept
     - 116,239
     - 18,783
     - 22,648
     - missed by 54 ps
   * - LAGS = 2, flat (release)
     - 115,959
     - 18,783
     - 22,771
     - met with 1 ps to spare
   * - LAGS = 3, units kept
     - 160,093
     - 25,320
     - 29,567
     - missed by 39 ps
   * - LAGS = 3, flat
     - 158,441
     - 25,320
     - 29,558
     - missed by 27 ps

Method
------

Cells of a kept module are counted by module. Inside a unit, registers keep
their RTL names, so each register, clock gate, macro and kept submodule is
put into a function group by its name (``flow/area_groups.tsv``). Every other
combinational cell of the unit goes to the group that reaches it first in a
backward breadth-first walk, started at once from every input pin that the
unit's own logic drives: register D pins, clock-gate enables, macro and
submodule inputs, and pins outside the unit (the row "unit outputs"). Of two
groups that reach a cell at the same depth, the one listed first in the group
file takes it. ``flow/area_breakdown.py`` does this on the flat copy of the
kept netlist, with the areas of the Liberty files that synthesis read. Areas
below are standard cells only, and the macros are counted apart (4 and 6 matrix
banks, 4 coefficient stores).

The walk gives the input cone of each register group, which is the logic
that goes with those registers. It cannot divide logic between two groups
that both read it, so such logic counts once, for the nearer group. With the
order of the groups reversed, at most 190 cells changed group at LAGS = 2 and
470 at LAGS = 3, mostly between the g accumulators and gq, which share the
row select, and into control. Logic in front of a single group is not split
further, so the update adders ahead of the coefficient registers count with
those registers. Every flop of the library has an inverted output, and the
inverter that restores the source polarity counts with the group that reads
it. The multiplier rows thus hold the 424 (LAGS = 2) and 636 (LAGS = 3) inverters
behind ``multiplier_a`` and ``multiplier_b``, and the inverters at a unit's
outputs form its row "unit outputs". The figures are those of synthesis,
before scan, clock trees and repair.

The unit totals agree with the synthesis's own report by module. At LAGS = 2,
``ntc_rls`` holds 27,369 cells of its own with its 4 macros, the eight
multiplier variants 15,135 (1,858 to 1,918 each) and the divider 307, which
is 42,811 against 42,807 standard cells and 4 macros below. At LAGS = 3 the
figures are 43,629, 22,746 for twelve multipliers (1,859 to 1,919 each) and
301. ``ntc_lane`` has 24,196 and 36,234 cells, ``ntc_coef`` 16,288 and 22,639
(with 4 macros).

Units
-----

The plan column is the unit table of the plan (Lijiang-NTC architecture,
section Units), which gives estimates at LAGS = 3. No register fell to a
catch-all group of the lane or the coefficient unit.

.. list-table::
   :header-rows: 1

   * - unit
     - plan (LAGS = 3)
     - cells (2)
     - um2 (2)
     - flip-flops (2)
     - cells (3)
     - um2 (3)
     - flip-flops (3)
   * - ``u_rls``
     - 20,000
     - 42,807
     - 5,841
     - 5,910
     - 66,670
     - 9,180
     - 9,239
   * - ``u_lane``
     - 26,500
     - 24,196
     - 3,336
     - 3,616
     - 36,234
     - 4,956
     - 5,230
   * - ``u_coef``
     - 6,000
     - 16,284
     - 2,225
     - 2,628
     - 22,635
     - 3,086
     - 3,600
   * - ``u_align``
     - 1,500
     - 8,854
     - 1,197
     - 1,584
     - 8,517
     - 1,171
     - 1,584
   * - ``u_fine_delay``
     - 6,500
     - 7,434
     - 1,051
     - 1,009
     - 7,611
     - 1,074
     - 1,009
   * - ``u_basis``
     - 6,500
     - 5,253
     - 730
     - 676
     - 5,279
     - 733
     - 676
   * - ``u_parser``
     - 3,000
     - 3,683
     - 538
     - 1,020
     - 3,932
     - 578
     - 1,116
   * - ``u_lag_window``
     - 3,000
     - 1,852
     - 273
     - 576
     - 3,223
     - 522
     - 1,056
   * - ``u_snapshot``
     - 2,000
     - 1,337
     - 201
     - 447
     - 1,440
     - 217
     - 493
   * - ``u_scheduler``
     - 1,000
     - 782
     - 106
     - 165
     - 764
     - 105
     - 165
   * - ``u_cvt_port``
     - 2,000
     - 679
     - 106
     - 266
     - 679
     - 106
     - 266
   * - crossing FIFOs (9)
     - 2,500
     - 2,803
     - 427
     - 814
     - 2,824
     - 427
     - 814
   * - ``u_fh_port``
     - 500
     - 138
     - 23
     - 66
     - 138
     - 23
     - 66
   * - reset synchronizers, clock muxes (6)
     - 300
     - 15
     - 2
     - 6
     - 15
     - 2
     - 6
   * - top-level glue
     - 
     - 96
     - 5
     - 0
     - 103
     - 6
     - 0
   * - total
     - 81,300
     - 116,213
     - 16,061
     - 18,783
     - 160,064
     - 22,187
     - 25,320

The flat netlists, split the same way with one group per unit, put
``u_rls`` at 42,636 and 65,486 cells, ``u_lane`` at 24,958 and 36,496 and
``u_coef`` at 15,924 and 22,537, within 4% of the kept figures.

RLS engine
----------

Operand selection is ``multiplier_a`` and ``multiplier_b`` with the selects
of ``u_component``, ``gq``, ``gain``, ``gs`` and the reciprocal before them.
The g accumulators include ``acc_real``, ``acc_imag``, their row and column
selects and the saturating adders. gq and reduction holds ``gq``, the sum of
the per-MAC words, ``reduce_*``, ``magnitude`` and ``front_block``. gs and fill
holds ``gs`` with its block shift, and gain (k) holds ``gain`` with the shift
by ``gain_shift`` and the overflow test. Alpha and reciprocal set-up is
``alpha_pair``, ``alpha_part``, ``alpha_total``, ``gain_shift``,
``gain_mask`` and ``divisor``. The coefficient change is ``upd_dw``, the
matrix update ``correction_sum`` to ``ram_write_data`` and ``overflow_run``,
and the slot registers are the u, e and tag registers of the next, front, mid
and back slots with the energy sum.

.. list-table::
   :header-rows: 1

   * - group
     - cells (2)
     - um2 (2)
     - flip-flops (2)
     - share (2)
     - cells (3)
     - um2 (3)
     - flip-flops (3)
     - share (3)
   * - multipliers
     - 15,559
     - 2,086
     - 1,408
     - 36%
     - 23,382
     - 3,140
     - 2,112
     - 35%
   * - operand selection
     - 3,061
     - 423
     - 424
     - 7%
     - 5,328
     - 739
     - 636
     - 8%
   * - g accumulators
     - 5,669
     - 809
     - 988
     - 13%
     - 11,262
     - 1,702
     - 2,220
     - 17%
   * - gq and reduction
     - 2,376
     - 345
     - 523
     - 6%
     - 3,387
     - 488
     - 727
     - 5%
   * - gs and fill
     - 1,850
     - 256
     - 238
     - 4%
     - 2,859
     - 386
     - 352
     - 4%
   * - gain (k) and shift
     - 3,145
     - 427
     - 408
     - 7%
     - 4,726
     - 644
     - 612
     - 7%
   * - divider
     - 377
     - 50
     - 80
     - 1%
     - 369
     - 50
     - 80
     - 1%
   * - alpha and reciprocal set-up
     - 2,497
     - 322
     - 365
     - 6%
     - 3,214
     - 424
     - 489
     - 5%
   * - coefficient change
     - 1,214
     - 171
     - 216
     - 3%
     - 1,825
     - 255
     - 324
     - 3%
   * - matrix update
     - 3,854
     - 484
     - 373
     - 9%
     - 5,892
     - 737
     - 559
     - 9%
   * - matrix banks
     - 112
     - 6
     - 0
     - 0%
     - 168
     - 9
     - 0
     - 0%
   * - word and token pipeline
     - 491
     - 82
     - 230
     - 1%
     - 604
     - 99
     - 266
     - 1%
   * - slot registers
     - 1,840
     - 292
     - 529
     - 4%
     - 2,746
     - 409
     - 714
     - 4%
   * - control
     - 534
     - 76
     - 128
     - 1%
     - 572
     - 84
     - 148
     - 1%
   * - unit outputs
     - 228
     - 10
     - 0
     - 1%
     - 336
     - 15
     - 0
     - 1%
   * - total
     - 42,807
     - 5,841
     - 5,910
     - 100%
     - 66,670
     - 9,180
     - 9,239
     - 100%

Canceller lane and coefficient unit
-----------------------------------

In the lane the multipliers are ``half_high`` and ``half_low``, the 16 x 9
and 16 x 10 halves of the three real products of each complex term, and
recombination is ``product``.

.. list-table::
   :header-rows: 1

   * - group
     - cells (2)
     - um2 (2)
     - flip-flops (2)
     - share (2)
     - cells (3)
     - um2 (3)
     - flip-flops (3)
     - share (3)
   * - multipliers
     - 14,707
     - 1,884
     - 918
     - 61%
     - 22,247
     - 2,845
     - 1,377
     - 61%
   * - operand and pre-adder registers
     - 1,620
     - 346
     - 918
     - 7%
     - 2,430
     - 513
     - 1,377
     - 7%
   * - recombination
     - 3,783
     - 487
     - 408
     - 16%
     - 6,034
     - 753
     - 612
     - 17%
   * - lag sums and total
     - 1,226
     - 181
     - 194
     - 5%
     - 1,739
     - 262
     - 266
     - 5%
   * - residual
     - 308
     - 43
     - 58
     - 1%
     - 315
     - 44
     - 58
     - 1%
   * - sample tags and snapshot terms
     - 2,187
     - 370
     - 1,096
     - 9%
     - 3,020
     - 510
     - 1,516
     - 8%
   * - snapshot pacing
     - 127
     - 15
     - 24
     - 1%
     - 127
     - 16
     - 24
     - 0%
   * - unit outputs
     - 238
     - 10
     - 0
     - 1%
     - 322
     - 14
     - 0
     - 1%
   * - total
     - 24,196
     - 3,336
     - 3,616
     - 100%
     - 36,234
     - 4,956
     - 5,230
     - 100%

In the coefficient unit the coefficient registers are the eight copies of
``words`` with their clock gates, and hold the update adders and the load
selection ahead of them. The store sequencer holds ``ram_*``, ``job*`` and
``read_*``, with the second set of update adders (on the word read back) and
the write-back selection. Lane read is ``rd_coef`` and ``rd_set`` with the
selection of the active copy.

.. list-table::
   :header-rows: 1

   * - group
     - cells (2)
     - um2 (2)
     - flip-flops (2)
     - share (2)
     - cells (3)
     - um2 (3)
     - flip-flops (3)
     - share (3)
   * - coefficient registers
     - 8,902
     - 1,214
     - 1,536
     - 55%
     - 13,390
     - 1,825
     - 2,304
     - 59%
   * - lane read
     - 1,266
     - 192
     - 196
     - 8%
     - 1,666
     - 275
     - 292
     - 7%
   * - store sequencer and ports
     - 3,978
     - 537
     - 441
     - 24%
     - 5,148
     - 668
     - 453
     - 23%
   * - coefficient stores
     - 172
     - 9
     - 0
     - 1%
     - 172
     - 9
     - 0
     - 1%
   * - COEF packet
     - 218
     - 60
     - 199
     - 1%
     - 388
     - 96
     - 295
     - 2%
   * - power-state queue and switch
     - 1,248
     - 163
     - 207
     - 8%
     - 1,264
     - 161
     - 207
     - 6%
   * - bank state
     - 302
     - 40
     - 49
     - 2%
     - 313
     - 40
     - 49
     - 1%
   * - unit outputs
     - 198
     - 9
     - 0
     - 1%
     - 294
     - 13
     - 0
     - 1%
   * - total
     - 16,284
     - 2,225
     - 2,628
     - 100%
     - 22,635
     - 3,086
     - 3,600
     - 100%

Findings
--------

At LAGS = 3 the RLS engine has 66,670 cells against the 20,000 of the plan.
The twelve 34 x 19 multipliers alone take 23,382 (35%), more than the
planned engine. Each has 176 flip-flops and about 1,890 cells, because its
three partial products and their 53-bit sum are all registered. The g
accumulators take 11,262 (17%), gq, gs and gain with their reduction and
shifts 10,972 (16%), the matrix update 5,892 (9%) and operand selection
5,328 (8%). These five groups make up 85% of the engine, while control, the
token pipeline and the divider together hold 1,545 cells (2%). From LAGS = 2
to 3 the multipliers, gq, gs, gain and the matrix update grow by about 1.5,
like the number of MACs, and the g accumulators by 2.0, since each MAC keeps
a full set of TERMS accumulator words.

The lane has 36,234 cells against 26,500 in the plan, 61% of them in its 54
half products. The coefficient unit has 22,635 against 6,000. Its eight
register copies of a full coefficient set take 13,390 and the store sequencer
5,148, each with its own update adders. The alignment buffer has 8,517
against 1,500. These four units lie 46,700, 16,600, 9,700 and 7,000 cells
above their plan figures, more than the whole excess of 78,800 cells. At the
released depth (LAGS = 2) the engine, the lane and the coefficient unit hold
72% of all standard cells.

Warnings
--------

At both depths synthesis warns that six reads can pass the end of their
arrays. The lines are kept in ``tools/logs/area_lags2.txt`` and
``tools/logs/area_lags3.txt``, and the flat flow gives the same. In the
operand selection of ``ntc_rls`` the reads of ``u_component`` (line 1100),
``gain`` (line 1139) and ``gs`` (line 1141) take an index of twice a row or
column from a four-bit field of the word table, which can reach 31 against
12 entries at LAGS = 2 and 18 at LAGS = 3. The other three are the word table
read in ``word_at`` (line 90) and, in ``ntc_coef``, the reads of ``bank`` and
``pend_words`` by a four-bit term (lines 487 and 492). By reading the RTL the
indexes stay in range in operation, since the word table holds only rows and
columns below TERMS and a job ends at term TERMS - 1, but this was not
proved here. Synthesis may give such a read any value, and the equivalence
check treats the reference's x there as free.

Not checked
-----------

The groups come from one attribution method and were not compared with
another. The kept runs miss the clock estimate by 54 and 39 ps, where the
flat ones meet it with 1 ps to spare and miss it by 27 ps, so gate sizes
differ a little from those of the flow. ``flow/area_breakdown.py`` was seen to fail (exit 1) on a
copy of the LAGS = 2 netlist with one inverter renamed to a cell that no
Liberty file defines, and on a missing Liberty file.
