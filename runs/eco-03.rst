eco3-01 to eco3-03: functional ECO 3 in spare cells
===================================================

Development runs of ECO 3 (the ECO plan, section Functional ECO 3) in the
working checkout, on release 2.0's routed block as the base flow built it
for the release (run final-12, commit 5ff339e; every base stage's stamp
matched, so none was redone). A layout is ``make eco3-final``: the scratch
session that routes the changed nets, the splice into the base DEF and the
last stage, about a minute in all.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - eco3-01
     - the plan's cone, 15 spares from groups 88, 95, 8 and 13, every
       COARSE, DELAY or ENABLE command a window command
     - 28 nets rerouted, as estimated; sign-off's frozen check alone: 7 of
       7, no cell added, removed, resized or moved. The flow's reading of
       the block unchanged (setup +19.3 ps at SS, hold +10.0 ps at FF), the
       new paths at +284 ps setup and +12.4 ps hold or more. The whole
       sign-off was stopped after six minutes: the bench's generated run
       reset_fh failed with 6 errors, all on packets of ENABLE and COEF
       that send BRANCH_EN again while receive words flow, which the
       cone blanked
   * - eco3-02
     - ENABLE compared with the staged BRANCH_EN (nine spares in place of
       one NOR2), the base held in c + 3 (two NAND2), 25 spares, the
       review's findings in the plan and the cases; the bench takes a
       residual made from a blanked read near a window version
     - 49 nets rerouted; sign-off (``-j 8``, 48 minutes): 24 passed,
       failed design (16 bench runs against at most 12), gatesim and
       equiv (read a synthesis of eco3-01's RTL, rewritten during the run,
       and paired the four spare flip-flops with no register, since equiv
       pairs by name), drc and lvs (read eco3-01's GDS: 778 wires of the
       database missing from it), record (no row yet)
   * - eco3-03
     - ECO 3's cases in extra benches, ``eco3-gds`` made again, files.synth
       with the four registers named after their spare flip-flops
     - ``--only design,gatesim,equiv,drc,lvs``: design 14 of 14, lvs 7 of
       7, equiv 6 of 6
