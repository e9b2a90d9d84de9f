eco-01 to eco-05: the functional ECO on the routed block
=========================================================

Development runs of ECO 1 (Functional ECO 1) in the working checkout, on
the routed block of release 1.3 that the base flow rebuilt (the stamps of
every base stage matched those of run final-07). Each run is ``make
eco-final`` with the scripts of its row; the flow's figures come from the
final stage's own extraction (``build/ntc-eco1/final/summary.rpt``), which
read 6.1 ps of setup at SS for the release's own worst path where
sign-off reads 12.6 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS (flow)
     - result
   * - eco-01
     - patch stage only: cones copied, swept, placed and routed
     - -141.2 ps at ``u_lane.res_word[16]``
     - the lane's copied subtractor is unsized; hold +8.5 ps (FF shift)
   * - eco-02
     - fix stage: every start cell and untouched net held, setup repair to
       10 and then 25 ps
     - +5.1, then +6.0 ps
     - ``signoff --only frozen``: 3 start cells moved by one site (54 nm)
       beside resized patch cells, and the 24 new sinks and 62 removed
       cells were not yet excepted
   * - eco-03
     - start cells locked before repair; area weight, the LEGACY phases,
       cell moves allowed
     - +0.9 to +1.8 ps
     - no start cell moves; repair sizes 32 to 35 cells, inserts no buffer
       and ends with -21 ps against its 30 ps aim
   * - eco-04
     - a rule after repair: patch cells on paths short of 30 ps go to SLVT,
       then to the next drive (76 cells)
     - +5.5 ps
     - ``signoff --only slack``: +12.5 ps setup at SS, +6.3 ps hold at FF;
       ECO netlist equivalent to the patched RTL (42 s)
   * - eco-05
     - after the review (rows E3 and E4): ``cfg_lambda_shift[3:0]`` out of
       the register list, new registers spread over the gates' leaves
     - +6.0 ps (the release's path), +7.6 ps at ``u_lane.res_word[16]``
     - sign-off of the layout groups, below

In eco-01 the two residual bits arrived at 1,149 ps against 1,008 ps
required: the copy of the subtractor has synthesis' unit drives, its cells
were legalized up to 11.1 um from their ideal places in the lane's crowded
rows, and the ``total`` and ``sample`` registers that feed it drive the
copy's long wires too (``u_lane.total[0][18]`` clock-to-output 70 ps in
the release, 118 ps with the copy). Setup repair on the patch alone only
resized cells; with start cells locked it stopped at its first steps
without buffering (eco-03). The release's own worst path at SS is a
coefficient copy (``u_coef.g_branch[1].g_copy[0].words[39]``), so the
patch's paths were aimed at 30 ps, further than that path, and the rule
of eco-04 brought the residual bits from +1.8 to +5.5 ps in the flow's
reading and above the release's +12.6 ps in sign-off's.

Run eco-05 (commit 3fede6e with the review's fixes) ran every group of the
sign-off command but the function groups, and every group passed but
goals, ``signoff run signoff/ntc-eco1.toml
--only lock,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
-j 8``, in 34 minutes::

    PASS  equiv        6 of 6 items passed, 272 s
    PASS  frozen       7 of 7 items passed, 350 s
            note: placement: frozen.except allows 54 changes
    PASS  rtl          7 of 7 items passed, 1131 s
    PASS  slack        36 of 36 items passed, 769 s
    PASS  clocks       16 of 16 items passed, 2006 s
    ERROR goals        5 of 8 items passed, 0 s
            error bench_lane_samples_per_cycle: this run measured no figure bench_lane_samples_per_cycle; ...
    figures: ... setup_slack_ns=0.012536 hold_slack_ns=0.006301 ...

The goals that read the bench's figures had nothing to read, since the
function groups were left out. [frozen] figures: 494 cells added, 54
removed, 0 resized, 0 moved, 891 nets rerouted.

The project's checks on the same layout (``make eco-checks``, the clock
checks with that run's parasitics)::

    clock_tree: PASS SS insertion 352.6 ps mid arrival, judged (OCV-late arrival 380.6 ps, not judged) at u_coef.g_branch[3].g_copy[1].words[120]$_SDFF_PP0_/CLK, skew 47.6 ps over 14717 sinks; FF ... skew 24.2 ps ...
    offset_table: PASS 82 scheduled offsets, worst SS error 9.7 ps (...)
    hold_buffers: PASS 9116 cells named hold*, 751.5 um2 of 17631.3 um2 standard-cell area = 4.26% (limit under 7%)
    slvt_share: PASS 24256 SLVT of 120625 standard cells = 20.11% (limit 28%; within the plan's 22%; ...)
    xcheck: PASS 4000 cycles on each clock after reset, no unknown control output (7307 residual words, 4451 fronthaul beats)
    scan_shift: PASS all 16 chains return a 1291-cycle random pattern after their listed lengths (116 to 1227 flops, 7 inverting)
    unit_cells: FAIL u_rls 35,726 synthesized cells, limit 20,000

The new scan hops hold in shift mode at FF with room: in the flow's
reading of eco-05 the worst scan input of a new register holds by
+13.7 ps (``u_parser.stage_lambda_shift[6]``), and hold repair in the fix
stage found no violation, so the ECO added no hold buffer. Sign-off's
worst hold in shift at FF, +6.3 ps, is a path of the release.

Skew outside the offsets rose from 42.9 to 47.6 ps at SS: the seven
leaves of ``u_parser.u_stage_gate`` and ``u_parser.u_cfg_gate`` that took
new registers now arrive later than the rest. In eco-04, before the leaf
cap, all 12 registers of each gate had gone onto one leaf (15 to 27 and
25 to 37 sinks).

Not run in these runs: the function groups (bench, coverage, mutants,
gatesim), the record, the hand-off views.
