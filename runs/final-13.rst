final-13: whole sign-off of release 2.1
=======================================

Run final-13 was the whole sign-off of commit 2fdd3fc from a clean clone
of main beside the lock, with ``build/`` a link to an empty folder,
``make signoff SIGNOFF_ARGS="--record -j 8"``: 83 minutes wall time by
the shell (synthesis, the flow to release 2.0's GDS, ECO 3's stages and
the patched RTL's synthesis 12 minutes, the sign-off command 51, the
project's checks 20). The base flow
rebuilt release 2.0's routed block, whose DEF came out byte for byte that
of run final-12, and ECO 3's stages made a DEF byte for byte that of the
development run eco3-02. A CI run of an earlier commit (0b0feef) ran
beside it for its first 11 minutes, and the hand-off views of the layout
(run handoff-09) beside the sign-off command. The command gave::

    SIGNOFF PASS ntc-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote its record of 19 figures to runs/signoff.csv under the name
ntc-eco3. The command's lines are in runs/signoff/final-13-verdict.txt,
and the summary lines of the project's checks in
runs/signoff/final-13-checks.txt. make exits 2, since the project's check
of the RLS engine's size fails, as listed.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - frozen, against release 2.0's routed DEF
     - ports, pins, pin order, outline, placement, base layers and clock
       tree unchanged; cells added, removed, resized and moved 0; nets
       rerouted 49 (goal 56)
   * - setup at SS; TT, FF (func)
     - +24.9 ps; +154.3, +215.6 ps
   * - hold at FF (func and shift), SS
     - +8.8 ps, +26.9 ps
   * - port skew of core_clk at SS
     - 12.8 ps against 37.0 ps (28 port registers); mean arrival 299.3 ps
   * - synthesized cells, cell area, wire length
     - 97,893 (the patched RTL's synthesis), 17,901 um2, 744,958 um
   * - workload power, static drop
     - 124.55 mW (70.8 mW in the macros), 1.01% (7.07 mV, VSS; VDD 0.82%)
   * - bench
     - 17 of 17 items: the 12 runs of the main bench and the extra
       benches, ECO 3's cases commits (with the probe), origin, lead,
       bottom and transient among them; update interval 253 and first
       update 242 cycles, lane rate 1, 983.04 Msps
   * - coverage
     - lines 98.9%, branches 97.1% (97.6% and 94.8% by the design's own
       bench)
   * - mutants
     - 96.7% (all) and 80.0% (control); 93.3% and 80.0% by the design's
       own bench; survivors 12, 104, 105, 108 and 109, as in release 2.0,
       none in ECO 3's logic
   * - equiv
     - 6 of 6 against the synthesized patched RTL with ECO 3's registers
       named after their spare flip-flops
   * - rtl
     - 135 of 135 outputs and 16,129 of 17,864 registers' next states
       proved; 1,735 of 55,465 compare points rest on 20,000 random cycles
   * - drc, lvs, routing
     - deck on 85 of 425 windows, 0 judged markers; LVS traced, 0 shorts
       and opens; 0 router violations

Project checks
--------------

``make -k eco3-checks`` on ECO 3's layout, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock_tree
     - PASS: SS insertion 354.5 ps mid arrival (OCV-late 382.1 ps, not
       judged), skew 35.6 ps over 15,196 sinks; FF 207.9 ps, skew 18.7 ps
   * - offset_table
     - PASS: 77 scheduled offsets, worst SS error 9.7 ps
   * - hold_buffers, slvt_share
     - PASS: 4.66% (10,122 buffers), 15.57% SLVT
   * - spare_cells
     - PASS with the list of used spares: 25 used, the unused within
       21.9 um (dff) of every logic cell
   * - xcheck
     - PASS on the patched RTL: no unknown control output in 4,000 cycles
       of each clock after reset
   * - scan_shift
     - PASS: all 16 chains (116 to 1,215 flops, two inverting) on ECO 3's
       netlist, with release 2.0's chain list
   * - unit_cells
     - FAIL: u_rls 34,014 synthesized cells in the area synthesis of the
       patched RTL against 20,000 (row rls-cells)

Every figure of the clock, offset, cell-mix and scan checks equals that of
run final-12. The hand-off views of this layout are run handoff-09.

Release run
-----------

``signoff run signoff/ntc-eco3.toml --release -j 8 --out
build/signoff-release/ntc-eco3`` then ran once in the same checkout, 50
minutes, and gave "SIGNOFF PASS ntc-eco3: 30 passed; not applicable:
antenna, rebuilt, levels, faults", the record check passing 21 of 21
figures against the rows that run final-13 wrote (runs/signoff/
release-2.1-verdict.txt). Its mutation check lists survivors 12, 26, 104,
105, 108 and 109: survivor 26 is caught by the swaps case of the extra
benches, which the release run does not count, as in releases 1.3 to 2.0.
