place-04: update path, lane pre-adders and alignment lookup
===========================================================

This run carries the changes of place-03 and the ones below, with the same
model in place of ``ntc_rls`` and LAGS = 3. Synthesis meets the clock by its
own estimate (4 ps to spare). After placement 14 endpoints remain worse
than -37 ps.

Changes
-------

``ntc_coef``
  The word that an adaptation update adds to is picked by comparing the set
  of every bank with the update's set on its own, instead of looking up the
  branch's set and then selecting the bank. The term of a store-update
  write is decoded one cycle ahead into a one-hot register, so the change
  is chosen by an AND-OR. The lane read picks the current and the shadow
  word one-hot, and the swap is the last select.

``ntc_lane``
  The pre-adders of cycle 2 add the high and the low bytes of the two
  operands apart (9 and 10 bits), and each half product multiplies one of
  these sums, which gives the same products without a 17-bit carry in the
  cycle after the coefficient register. The operands are held twice, one
  copy for each half product. Cycle 5 forms k1 - k3 and k1 + k2 straight
  from the half products, so the lag sums add three terms, not six.

``ntc_align``
  The lookup of the 1,024 valid bits is split: the issue cycle registers the
  32-bit word of valid bits, the next cycle the bit. The latency is
  unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-02
     - place-03
     - place-04
   * - synthesized cells
     - 79,807
     - 87,253
     - 92,153
   * - synthesized area (um\ :sup:`2`)
     - 19,149
     - 19,852
     - 20,460
   * - setup WNS (ps)
     - -629.6
     - -142.8
     - -121.2
   * - setup TNS (ns)
     - -1,301.5
     - -293.2
     - -1.7
   * - endpoints worse than -37 ps
     -
     -
     - 14
   * - hold WNS, ideal clocks (ps)
     - -6.3
     - -5.8
     - -6.4

The placed design has 105,607 standard cells with 14,998 um\ :sup:`2`.
A run between place-03 and place-04, with the lane's byte-wise pre-adders
not yet in, reached -73.1 ps and -1.3 ns. place-04 also took up floorplan
changes made meanwhile (a macro halo of 0.054 um and one track between
stacked macros), so the two differ by more than the RTL.

Remaining paths
---------------

::

  -121.2  u_fine_delay.part_low[1][1][9]  -> u_fine_delay.out_sample[22]
   -73.5  u_fine_delay.part_low[1][1][9]  -> u_fine_delay.out_sample[24]
   -65.8  u_lane.op_a[1][5][0]            -> u_lane.half_high[1][5][23]
   -49.3  u_fine_delay.part_low[1][2][0]  -> u_fine_delay.out_sample[18]

Each is a single net: a weak full adder in the fine delay's output sum
drives a long wire (188 ps slew) towards ``out_sample``, whose registers sit
next to the basis multipliers they feed, and one lane operand register
drives 19 fF. Placement has no timing repair, and synthesis leaves the
buffering of such nets to it, so these move from run to run by some 50 ps.
The fine delay's output stage (a sum of eight partial products, rounding
and saturation) and the lane multipliers have the least slack left.

Not checked
-----------

The RLS engine is the stand-in model, so its paths and its share of the
area are missing. Each changed unit was compared with its previous version
by random simulation, every output every cycle. The coefficient unit was
driven with slot counts as the scheduler forms them, because it relies on
a new marker carrying the slot after the last one. The case of a power
state whose lead is exactly -32,768 slots was not reached in simulation.
No equivalence proof of the netlists was run.
