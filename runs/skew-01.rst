skew-01: slacks and threshold voltages of release 1.2
=====================================================

Run skew-01 measured the layout of release 1.2 before any change of
release 1.3. The flow of commit cb2bedf was run again from a clean checkout
at 8 threads; its tree stage matched the one measured beforehand to the
last digit of every slack, and its routed layout is that of run final-06.
On it:

* ``make -j 3 offset-slacks SLACK_STAGE=cts``: setup slack at SS and hold
  slack at FF (functional and shift) on the input and output side of every
  macro, every register group behind a clock gate and every register of the
  RLS engine, the lane and the fine delay by name, after the tree and
  before any repair, from placement estimates. The table is kept as
  ``runs/skew-01/tree-slacks.tsv`` and is the input of the schedule
  (``make offset-plan``).
* the same on the routed layout with its extracted SPEF
  (``SLACK_STAGE=final SLACK_PARASITICS=build/ntc/final/ntc.spef``),
  kept as ``runs/skew-01/routed-slacks.tsv``.
* ``make vt-mix`` after synthesis, placement, tree repair, detailed
  routing and the eco stage, and on the routed layout with the SLVT cells'
  setup slack at SS, kept by unit as ``runs/skew-01/vt-STAGE.tsv``.
* synthesis of the release 1.2 RTL with the SLVT cells barred, to weigh a
  plan that keeps SLVT out of synthesis.

Sides of the scheduling candidates
----------------------------------

Worst slack of each side over the candidates of each kind (ps; setup at
SS, hold at FF in functional mode):

.. list-table::
   :header-rows: 1

   * - kind (count)
     - input setup
     - output setup
     - input hold
     - output hold
     - enable setup of the gate
   * - macros (26), at the tree
     - +197.3
     - -94.7
     - -21.3
     - +164.9
     - +138.8
   * - gated groups (101), at the tree
     - -65.1
     - -45.7
     - +1.4
     - +1.4
     - -78.0
   * - other registers by name (124), at the tree
     - -88.3
     - -88.3
     - +0.5
     - -18.7
     - none
   * - macros, routed
     - +191.6
     - +26.7
     - +12.4
     - +160.4
     - +134.9
   * - gated groups, routed
     - +5.7
     - +18.3
     - +15.9
     - +16.2
     - +14.3
   * - other registers, routed
     - +18.7
     - +5.7
     - +18.6
     - +13.7
     - none

At the tree every macro's inputs were short in hold at FF (+2 to -21 ps)
with 197 ps or more of input setup, which repair closed with hold buffers
on the macro inputs (574 of them in run final-04's layout, the same flow
without the eco stage's threshold swaps). The RLS engine's
multiplier stages, coefficient changes and the accumulators of MAC 1 were
short in setup on both sides (down to -77 ps), the accumulators of MAC 0
and 45 term groups of the coefficient copies only on their input side,
with over 50 ps on the output side. Routed, repair had brought every side
to about +15 to +37 ps, the floor set by the 20 ps setup margin of tree
repair.

Threshold voltages by stage
---------------------------

SLVT share of the cells by stage; the units are the shares of their own
cells, each cell counted in the unit of the first register whose input
cone reaches it:

.. list-table::
   :header-rows: 1

   * - stage
     - LVT, RVT, SLVT cells
     - SLVT
     - RLS engine
     - lane
     - coefficient unit
   * - synthesis
     - 40,205, 36,401, 23,048
     - 23.13%
     - 28.10%
     - 24.18%
     - 26.73%
   * - placement
     - 51,034, 37,195, 19,048
     - 17.76%
     - 22.69%
     - 10.16%
     - 33.56%
   * - tree repair
     - 43,924, 39,231, 34,273
     - 29.19%
     - 34.19%
     - 37.44%
     - 37.56%
   * - detailed routing
     - 43,677, 41,400, 33,908
     - 28.50%
     - 32.23%
     - 36.08%
     - 40.16%
   * - eco stage (routed layout)
     - 43,574, 44,674, 32,723
     - 27.05%
     - 30.39%
     - 35.43%
     - 37.48%

Setup repair after the tree took the share from 17.8% to 29.2%, and the
eco stage's stop at two points under the limit took only 2,632 cells back.
On the routed layout, 31,349 of the 32,723 SLVT cells had 20 ps or more of
setup slack at SS (15,776 from 20 to 50 ps, 14,196 from 50 to 100 ps,
1,377 over 100 ps), so a rule on slack could recover far more than the
stop did. Synthesis with SLVT barred gave 105,019 cells against 99,680,
over the block's goal of 100,000, so synthesis keeps all three threshold
voltages in the plan (Floorplan, section Threshold voltages).

Worst setup endpoints, release 1.1 to 1.2
-----------------------------------------

The setup slack at SS fell from +25.1 ps in release 1.1 (commit bf204af,
run final-02) to +16.9 ps at commit ec364fd (run final-04) and +10.9 ps
in release 1.2 (commit cb2bedf, run final-06). Each of the three commits
was built again from a clean checkout at 8 threads and timed by
``signoff run signoff/ntc.toml --only slack``; each gave its recorded
figure within 0.01 ps. The 20 worst setup endpoints at SS by register
group, with their slack (ps):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - ec364fd
     - release 1.2
   * - ``u_coef.rd_coef``
     - 3 (25.1 to 33.1)
     - 17 (16.9 to 26.8)
     - none (worst 17.2)
   * - ``u_coef.g_branch.g_copy.words``
     - none (worst 37.2)
     - 1 (26.9)
     - 13 (13.7 to 16.1)
   * - ``u_rls.u_divider.remainder``
     - none (worst 84.3)
     - none (worst 124.3)
     - 7 (10.9 to 15.4)
   * - ``u_rls`` multiplier products
     - 10 (29.5 to 33.3)
     - none (worst 31.0)
     - none (worst 31.1)
   * - ``u_fine_delay`` products and output
     - 4 (28.0 to 33.6)
     - 1 (26.1)
     - none
   * - ``u_lane`` products
     - 2 (30.9 to 32.4)
     - 1 (26.6)
     - none (worst 26.6)
   * - ``u_rls.energy_part``
     - 1 (27.3)
     - none (27.4)
     - none

The first step, from +25.1 to +16.9 ps, is the coefficient unit's read of
the current copy (``rd_coef``); the other units' worst endpoints stayed at
26 to 31 ps. The read select is the same RTL in both commits, but its
worst start moved to ``bank_set``, whose path lost 73 ps, nearly all in
the data path: the launching flop's first gate became an RVT ``INVx1``
driving 8 loads at 125 ps of slew (72 ps, where 1.1 had an SLVT buffer at
23 ps), and hold buffers fed 41 of the 192 ``rd_coef`` inputs against 21.
The copy registers (``words``) also came 21 ps earlier against their
launching registers once they had clock gates of their own, which put 842
of their endpoints under 40 ps against 21.

The second step, from +16.9 to +10.9 ps, is the threshold voltage
recovery of commit 546f026. It moved every SLVT cell whose own slack was
over 100 ps to RVT, so on the divider's 139 ps path every cell went: six
full adders from SLVT to RVT added 45 ps, and the path fell to +10.9 ps,
where the setup repair that follows stopped at its 5 ps margin (the flow's
own figure for that path was +5.5 ps). The copy registers' worst path
passed a swapped inverter as well (28.4 to 13.7 ps). The new recovery rule
(Floorplan, section Threshold voltages) keeps 20 ps on every swapped cell
and takes cells on one path together, so that this cannot recur.
