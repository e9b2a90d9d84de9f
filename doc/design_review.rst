Lijiang-NTC design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and reviewed again later for reset,
configuration and ordering cases. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or
run that covers it. Bench runs are named as in the testbench
(``test=NAME``), with the case where it is not the test name. Every run
of the sign-off list passes on the RTL. A row whose run does not pass
yet is listed in signoff/pending.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Snapshots every 64 samples give one update per branch every 351.6
       core cycles, over the limit at LAGS = 2, and an update dropped at a
       set switch doubles the gap.
     - high
     - The engine paces the snapshots, one outstanding per branch, taken
       from the first sample after the previous update. An update of a set
       that is no longer active is applied to that set where it lives.
     - test=workload (rls_update_interval_cycles with set switches and a
       reference gap), test=sets
   * - R2
     - Computing g on all MACs and then alpha, k, w and the matrix update
       with two products per entry needs 424 cycles a round.
     - high
     - lambda = 1 - 2^-s applied by shift and add, alpha, k and w in 7
       MAC cycles, a divider without multiplier that overlaps the next g.
     - test=lockstep (bit for bit at s = 5 and s = 12), test=workload
   * - R3
     - A sample packet accepted 1,000 samples ahead at a large delay
       overwrites 254 entries still to be read.
     - high
     - The parser stalls beat by beat against the window, and every entry
       has a valid bit, so a stale or missing entry reads as zero.
     - test=reference
   * - R4
     - Narrow matrix words lose range and symmetry, and in the neighbor's
       uplink P grows by 1 / lambda per update until alpha fails.
     - high
     - Upper triangle in 34-bit words, hold updates below an energy
       floor, reload on alpha <= lambda or a diagonal at its cap.
     - test=reload, model/check_convergence.py
   * - R5
     - A cvt reset between issue and the receive FIFO read leaves a stale
       residual and shifts the branches against each other.
     - high
     - A crossing reset flushes the scheduler and the lane, and the
       residual FIFOs open only with the lane empty.
     - test=reset_cvt
   * - R6
     - An fh reset inside a configuration packet turns the next packet
       into configuration writes; a garbage header stalls the stream.
     - high
     - Sync pattern and checked header fields with hunting, commit only
       of whole packets, abort on fh reset, drop beyond the maximum lead.
     - test=reset_fh
   * - R7
     - A one-deep untagged shadow swaps an adapted set for an older copy.
     - medium
     - Power-state entries carry their slot and queue; nothing swaps when
       the set is already active.
     - test=sets
   * - R8
     - A 600 ps stage is 13 to 18% optimistic once flop, skew and derate
       are counted.
     - medium
     - 495 ps of logic per stage; longer stages are cut in the RTL.
     - routed timing at SS and FF in the whole sign-off run of route-04
       (setup +10.9 ps, hold +10.0 ps), runs/
   * - R9
     - A late offset on a 300 ps tree exceeds 380 ps, and a macro clock
       pin added after balancing moves its leaf.
     - medium
     - Nominal insertion at most 280 ps, macro clock pins on their own
       leaf buffers before balancing.
     - the project's clock check on route-04 (272.5 ps insertion, 22.9 ps
       skew at SS) and its offset table (no offset scheduled)
   * - R10
     - The sign-off utilization figure counts the whole core and cannot
       show 63%.
     - medium
     - Utilization as the floorplan check defines it.
     - flow/check_floorplan.py in CI
   * - R11
     - At LAGS = 4 a snapshot needs 360 bits.
     - low
     - ceil((84 x LAGS + 24) / 46) snapshot banks.
     - synthesis at LAGS = 2, 3 and 4, and the RLS unit simulation at
       all three depths (runs/sizing-01.rst)
   * - R12
     - fh_ready can stay high for up to three fh_clk edges after fh_rst_n
       falls.
     - low
     - The interface states the edge from which each domain is in reset.
     - assertion in the testbench, test=reset_fh

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Separate reset handshakes can open the four receive FIFOs one
       cvt_clk edge apart, so one branch runs a sample ahead until the next
       reset.
     - high
     - One cvt-side enable opens all four receive FIFOs after all four
       handshakes have finished.
     - test=reset_core, test=reset_all (random clock phases)
   * - S2
     - A cvt reset in the middle of a sample packet restarts sample time,
       so the next payload beat lies far ahead and stalls the fronthaul.
     - high
     - A cvt reset also aborts the packet, invalidates the alignment
       buffer, removes queued power-state entries and cancels snapshots.
     - test=reset_cvt
   * - S3
     - A COEF packet for the active set goes to the store and is later
       overwritten by the write-back of the active registers.
     - medium
     - A COEF packet is written into the current copy of its set.
     - test=sets
   * - S4
     - The sender cannot know the core's sample time and slot count after
       a reset, because initialization takes a varying time.
     - high
     - The first accepted word with rx_slot after a reset is the time
       origin, earlier words pass uncancelled, and the first res_slot
       shows the origin.
     - test=reset_core, test=reset_cvt
   * - S5
     - A power-state entry that arrives after its marker blocks every later
       set change, and a full queue stalls the parser.
     - medium
     - A late entry takes effect at the next marker unless a newer one is
       due; a full queue drops the new entry.
     - test=sets

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - L1
     - When ADAPT_EN rises on all four branches at once, their first
       updates are made one after the other, so the last branch's first
       update completes about 300 core cycles after its snapshot (308
       between the flags in the workload run), above the 280-cycle
       interval limit at LAGS = 2.
     - low
     - Fixed for the limit as the interface defines it, from a branch's
       first flag. First snapshots are paced in the lane: at full rate,
       while three snapshots are outstanding, a first snapshot waits for
       the next completed update and then goes ahead of that branch's next
       one. Every first update then completes within 242 cycles of its
       flag. Counted from the ADAPT_EN change itself, the fourth branch's
       first update still completes about 304 cycles later, the engine's
       latency plus three intervals, which only a faster engine can
       shorten; this stays a listed weakness.
     - test=workload (first-update check, rls_first_update_cycles), model
       tests test_first_snapshots_paced and
       test_first_snapshots_at_once_when_idle
   * - L2
     - The first full synthesis gave 111,161 cells at LAGS = 2 against a
       planned 85,000, mainly from the RLS engine's 34 x 19 multipliers.
     - medium
     - LAGS = 2 set as the nearest depth; the sign-off run is made with
       fewer cores to fit the machine. Narrower RLS multipliers remain
       open.
     - runs/sizing-01.rst
   * - L3
     - ADAPT_EN of a branch switched off and on while its own update is
       outstanding (review finding F1). The rise armed the branch at once,
       so it took a second snapshot while the first was in the engine and
       branches 1 to 3 ran at 307 to 314 cycles per interval for good. If
       the branch was held as well, its hold outlived the update, it got
       the ticket although no longer first, and every branch then yielded
       to it, so adaptation stopped.
     - high
     - Fixed. A rise arms the branch only when none of its snapshots is
       outstanding, and otherwise its update does. A branch's hold is
       cleared when its update completes, and a ticket goes only to a
       branch whose first snapshot is still to be taken. The model carries
       the same rule.
     - test=workload case=toggle (fails on the earlier RTL, see the
       testbench's Toggle case), model test test_toggle_while_outstanding
   * - L4
     - ADAPT_EN raised on all four branches at once at reduced input rates
       (review finding F2). The hold of a first snapshot needed the next
       receive word to be issued already, which never happens below about
       half rate, so the four first snapshots were taken together and
       branch 3's first update took 313 cycles at one word in three
       cvt_clk cycles and 307 at one in four.
     - high
     - Fixed. The hold no longer looks at the next word, so a first
       snapshot waits while three are outstanding at any rate. In the
       lockstep case branch 3 now takes its first snapshot one word after
       the others, and the lockstep and sets cases are regenerated from the
       model.
     - test=workload case=toggle, its reduced-rate part (fails on the
       earlier RTL, see the testbench's Toggle case), model test
       test_first_snapshots_paced_at_reduced_rate

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - case
     - severity
     - change
     - covered by
   * - A1
     - The update interval and the snapshot samples cannot be observed at
       the ports, so neither the interval limit nor a bit-exact check of
       adaptation can be made from outside the block.
     - medium
     - Output res_update (4 bits, cvt_clk) flags the first residual of a
       branch after each of its updates, which is also its snapshot
       sample. Four pins are added on the west edge.
     - test=workload, test=lockstep
   * - A2
     - Static IR drop is 7.8% on VDD against the specification's 3%. Of
       the 224 mW of the workload, 152 mW is macro power, because each
       macro charges 1.345 pJ on every clock edge, accessed or not (about
       3.6 mW per core_clk pin).
     - high
     - Each of the 26 macro clock pins on core_clk gets its own clock
       gate, enabled by the macro's access, and 19 register groups that
       load only now and then (5,267 registers) are clocked through gates
       enabled by their load condition. scan_en opens every gate in shift.
       45 gates in all (clocking page, Clock gates).
     - all ten bench runs, the four-state X check, the equivalence check
       of the synthesized netlist, sign-off lock, design, bench, rtl and
       crossings

Review of the changed architecture
----------------------------------

The clock gates (A2) and the pacing of first snapshots (L1) were reviewed
by working concrete cases through the RTL, the model and the documents,
with the bench and a monitor of snapshots and updates in a scratch copy.
Findings F1 and F2 are rows L3 and L4 above. The others:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - F3
     - The README, row L1 and the testbench's notes said the first-update
       check failed, while the bench passed with 242 cycles and the
       interface counts from a branch's first flag.
     - low
     - Fixed: all three now give the paced result and the 304 cycles
       from the ADAPT_EN change as a weakness.
     - documents
   * - F4
     - The interface said a first snapshot is held at full rate until an
       update completes; the RTL held it at half rate too and waited for
       a ticket given to the lowest-numbered held branch.
     - low
     - Fixed with L3 and L4: the interface gives the rule at any rate and
       the ticket.
     - test=workload case=toggle
   * - F5
     - Four register groups behind gates (``u_pend_gate``, ``u_tag_gate``,
       ``u_next_gate``, ``u_gs_gate``) and the else branches of the
       parser's two groups load on every edge of their gated clock. With
       scan_en at 1 they then load on every shift edge from their data
       inputs rather than keep their value; the clocking page said each
       group keeps its own condition.
     - low
     - Not changed in the RTL: in function mode scan_en is 0 and the
       gate alone decides, which the equivalence check proves; in shift
       every flop takes its scan input, not its data input. The clocking
       page is corrected.
     - equivalence (scan_en held at 0), scan shift check
   * - F6
     - The clocking page said a macro gate's output drives only the
       macro pin; the routed netlist has a BUFx16f of the tree between
       each macro gate and its pin.
     - low
     - Text corrected (clocking page, Clock gates).
     - routed netlist

Review of the RLS area recovery
-------------------------------

The change that sizes the engine's products to their jobs (specification,
Schedule) was reviewed on the specification and the change plan alone, with
cases worked by hand at LAGS = 2, 3 and 4. The component mapping of the alpha
and k steps, the coefficient-change and P products, the operand ranges
against the 34 x 19 and 34 x 15 products, the bound on the g sums (at most
(2N - 1) x 2^33, below 2^38 at LAGS = 4), the alpha timing, reloads, the cvt
reset rule and the round of four were found to hold. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan made the g accumulate a plain 40-bit add, since it can
       never saturate. The requirements fix it as a 40-bit add with
       saturation.
     - high
     - The saturating add stays.
     - RTL (``sat40`` in the accumulators), unit bench
   * - S2
     - A whole 34 x 19 product in one stage, registered again in the
       next, had no timing figure. Synthesis of the whole design then
       missed the clock by 86 ps in that stage.
     - medium
     - Each product is formed as two partial products over the halves
       of the second operand in stage 3 and added in stage 4.
     - synthesis estimate (met), run area-02 and the layout runs
   * - S3
     - The new mapping moves some k components from the first to the
       second k cycle (term 3 at LAGS = 2). A reader of k in the cycle
       after the first k token would see the old value.
     - medium
     - No reader starts before the last k token's write: the coefficient
       change waits for the k write of the last token, and P follows it.
     - unit bench (compare with the released engine every cycle)
   * - S4
     - The plan had no verification at LAGS = 3 and 4, where a term's
       I and Q fall into different k cycles.
     - medium
     - Unit bench at LAGS = 2, 3 and 4 against the released engine and
       a scoreboard of the update arithmetic.
     - ``make unit-rls-all``
   * - S5
     - The mapping's formula read with the usual precedence forms one
       product twice and another never.
     - low
     - Written as (p mod 3 LAGS) / 3 with the parentheses.
     - specification, Schedule
   * - S6
     - Accumulating L with each alpha token would add it twice.
     - low
     - The first alpha token loads L plus its sum, the second adds its
       sum.
     - unit bench
   * - S7
     - The Schedule section still named four 34 x 19 multipliers, and
       gave the step lengths at LAGS = 3 only although they hold at
       every depth.
     - low
     - Schedule rewritten.
     - specification
   * - S8
     - Each MAC's three alpha products total less than 2^35, so the
       42-bit three-input add is wider than needed.
     - low
     - The MAC's alpha sum is 36 bits.
     - unit bench

Review of the clock schedule and threshold voltage plan
-------------------------------------------------------

The schedule of release 1.3 (Clocking, section Scheduled offsets) and the
threshold voltage plan (Floorplan, section Threshold voltages) were
reviewed on the specification and the plan documents alone. The cases
worked through were a write-back group scheduled late, in shift mode at
FF; a clock gate whose clock moves early, against its enable path; an
offset sink at FF in the offset table; a group inside a register loop;
and the latest unscheduled sink against 380 ps. The direction of each
offset's effect, the counts and ranges quoted from the schedule's table,
the rounding of offsets, the 100 ps window at both corners and the choice
of no offset for the accumulators of MAC 1, the changes, alpha and the
correction sums were found to hold. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A late group loses hold at FF on every scan hop that enters it in
       shift mode, and the plan gave no cost for the hold buffers that
       repair adds there.
     - medium
     - The cost is measured: hold buffers by the class of endpoint that
       they feed, against release 1.2.
     - ``make hold-report`` on the release layout (run final-07), the
       project's hold buffer check
   * - K2
     - The written rule gave an offset to 19 candidates that the table
       left at zero: a second short side whose other side had no room
       stopped the offset without a written reason, and the rule named the
       hold on the wrong side as its limit.
     - medium
     - A short side without room is left to repair and stops nothing; only
       sides asking for opposite offsets stop one. The limits are named
       side by side. The schedule was derived again (82 offsets).
     - ``make offset-plan``, doc/schedule.rst
   * - K3
     - Offsets are built at SS, but hold is judged at FF, where an offset is
       about 0.6 of itself: -40 ps at SS left the worst macro input about
       +3 ps at FF.
     - high
     - A hold move asks for the FF shortfall divided by 0.6. Early
       offsets stop at 40 ps, the reach of the early macros' branch (run
       skew-06), so part of the macros' input hold is still left to hold
       repair: not fully fixed.
     - doc/schedule.rst, hold at FF in sign-off (run final-07), hold
       buffers on macro inputs (``make hold-report``)
   * - K4
     - The table holds SS to 15 ps but gives FF no tolerance, and a tuned
       clock cell of another threshold voltage scales differently between
       the corners. A swap may also raise a clock pin's slew.
     - medium
     - FF is judged by sign-off's hold at FF on every path rather than by a
       tolerance on the offset; the table gives each FF offset. Clock-pin
       slew is judged by sign-off's clock check.
     - sign-off slack and clocks (run final-07), doc/offsets.rst
   * - K5
     - The 15 ps tolerance did not follow from how offsets are built, and
       tuning had no bound where its swaps run out.
     - medium
     - The 15 ps is the specification's hand-over limit. Offsets are built
       within half a delay step, tuned to 5 ps, and the eco stage's log
       names every sink left further off; the offset table fails any SS
       entry over 15 ps.
     - eco log and the offset table check (run final-07)
   * - K6
     - The clock gate's enable check moves with its sink's offset, and
       no gating slack entered the rule.
     - medium
     - The slacks at the tree include setup at SS and hold at FF of each
       gate's enable; an early offset keeps +20 ps of enable setup and a
       late one keeps the enable hold at FF at zero or more.
     - runs/skew-01/tree-slacks.tsv, gating checks in sign-off's slack
   * - K7
     - Swapping one leaf buffer of a group moves only part of it, which
       adds skew inside a group whose own loop may be short.
     - medium
     - The buffers below a group's gate are swapped together, so the whole
       group moves. Paths inside each group are listed apart in the slacks
       at the tree.
     - eco log (sets of own clock cells), offset table (group spread)
   * - K8
     - The insertion figures in the clocking document predate the offsets,
       and no check reported the latest register of a late group against
       380 ps.
     - medium
     - The insertion check takes the latest of every sink, scheduled ones
       included; the figures are those of the release layout.
     - project clock check (run final-07), Clocking, Insertion and skew
       budget
   * - K9
     - A scheduled group is read as its mean, so nothing bounded the spread
       of its own registers.
     - medium
     - The offset table check fails a group whose registers spread over
       more than 60 ps at SS, and the table gives each group's spread.
     - offset table check (run final-07)
   * - K10
     - No stage caps the SLVT share, and the last setup repair may add SLVT
       after the recovery's figure.
     - medium
     - The share is reported after every stage (``make vt-mix``); the
       project's check fails over 28% and prints the share against the
       plan's 22% on the routed layout, after the last repair.
     - SLVT check (run final-07), run record skew-01
   * - K11
     - The plan did not give the order of the eco stage's steps, nor a
       timing check after the last of them.
     - medium
     - The order is: offset tuning, hold repair, leakage recovery, setup
       repair, routing of the touched nets. Sign-off times both modes at
       SS and FF afterwards, with no repair after it.
     - Clocking, Repair after the tree; sign-off slack (run final-07)

Functional ECO 1
----------------

The plan of the functional ECO of release 1.4 (Functional ECO 1) was
reviewed from the specification and the plan alone, on five cases: a new
flip-flop on a leaf of a scheduled group, hold of the new flip-flops in
shift mode at FF, a LAMBDA_BRANCH packet that arrives while that branch's
update is in flight, a sum that lands exactly on -32,768, and equivalence
of registers whose names the patch changes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - If ``next_branch`` were loaded on the capture edge, the select of
       ``next_shift`` would read the branch captured before, and with two
       branches adapting in turn every update would take the other
       branch's shift.
     - none (high if it held)
     - ``next_branch`` is loaded at the queue pop, three or more cycles
       before the capture that loads ``next_shift``, so the select reads
       the branch of the snapshot being captured. The plan now says so.
     - bench case lambdas (four branches at different shifts, updates in
       turn); RLS unit bench; equivalence of the ECO netlist with the
       patched RTL
   * - E2
     - The plan named no mode or corner for the hold repair of the new
       scan hops, and its buffer estimate (30) did not cover a buffer on
       each of the 48 new hops.
     - medium
     - The fix stage times both modes at SS and FF, shift through the
       flow's copy of the shift constraints, which holds the scan-enable
       pin of every scan flop, the new ones included; hold repair runs
       last, after the rule that swaps patch cells to SLVT. The estimate
       allows 60 buffers.
     - sign-off slack in shift at FF; hold of the new scan inputs in the
       run record
   * - E3
     - The register list matched ``cfg_lambda_shift[3:0]``, whose function
       does not change, so its cones were replaced and 33 parser registers
       were patched where the plan named 29.
     - low
     - The list names ``cfg_lambda_shift[4]`` to ``[15]``; the cone holds
       35 registers and 470 cells.
     - cone report; equivalence of the ECO netlist with the patched RTL
   * - E4
     - Each new register took the leaf of its nearest neighbour, which put
       all 12 of a gate on one leaf (15 to 27 and 25 to 37 sinks) and
       changed the clock of the registers already on it.
     - low
     - A leaf takes new registers only up to the largest leaf of its gate
       plus two sinks; the 24 spread over seven leaves.
     - sign-off clocks and electrical; project clock check; patch report
   * - E5
     - A disabled branch or the origin word with r = -32,768 must still
       give 16'h8000, which holds only if the pass-through picks r after
       the saturation.
     - none
     - The lane selects r after ``sat16`` for those words, as release 1.3
       did; the clamp alone changed.
     - bench case clip (a disabled branch and the origin word at
       -32,768)

The plan of release 1.5's ECO (Functional ECO 2) was reviewed from the
specification, the interface and the plan alone, on six cases: the case
window cycle by cycle; a branch disabled and enabled again with a smaller
delay; COARSE lowered and raised by its full range in one packet; a cvt
reset while the window sits at its bottom; a payload write to the address
being invalidated in the same cycle; and equivalence where the patch reuses
the block's nets. The review traced the case window through releases 1.4
and 1.5 as the plan describes them and found no fault in cases 1 to 5 as
the plan then stood, bar the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - ``in_window`` takes the read's INT_DELAY from the live configuration
       and the largest from ``max_delay_q``, a cycle older: a read right
       after a commit that raises a branch's INT_DELAY beyond the old
       largest is judged by a mix of the two.
     - medium
     - Not changed in the RTL (a register of the configuration at issue
       would be needed). The plan states the limit and the README lists
       it: packets that land in an idle gap of the receive words are judged
       by one configuration, as the window itself follows a commit a few
       cycles late, as in releases 1.3 and 1.4.
     - case commits (release 2.1, ECO 3), which fails on release 2.0's
       RTL and passes on the patched RTL in run final-13; the rest of the
       row stands as release 2.0's limit
   * - W2
     - With ``reach`` at COARSE + max(INT_DELAY) + 4 always, the window
       before the origin, where n and ``newest_time`` are 0, was one sample
       lower than the specification's, so a beat at the window's top waited
       for the origin.
     - medium
     - ``reach`` adds the next state of the scheduler's ``cancel_mode``
       instead of 1: + 3 before the origin, + 4 from it, and ``oldest``
       follows the origin in the cycle in which ``sample_time`` does.
     - equivalence of ECO 2's netlist with its patched RTL; bench cases
       window and windows (origins after a core and a cvt reset); case
       origin (release 2.1), which passes on release 2.0's and the patched
       RTL and fails on an RTL with reach at + 4 in every cycle
   * - W3
     - The clear of ``lead_limit[0]`` is registered and holds until HUNT;
       the plan did not show that it is the value of CHECK that LEAD reads,
       and no case checks a packet at 4,096 or 4,097 samples ahead.
     - medium
     - The plan now gives the parser's order (HUNT, then CHECK, then LEAD,
       one cycle each), so LEAD reads the clear of its CHECK cycle.
     - equivalence with the patched RTL; case lead (release 2.1), with
       packets 4,096 and 4,097 ahead at n = 0 and in a gap, which passes on
       release 2.0's and the patched RTL and fails on an RTL that keeps bit
       0 of ``lead_limit``
   * - W4
     - The old bottom is cleared about four cycles after branch 3 of the
       next sample, not at it; a packet that commits in those cycles meets
       the older window.
     - low
     - Stated in the plan with W1, as a read near a commit.
     - not covered by a test
   * - W5
     - The window's top is one sample lower than release 1.4's while a
       sample's branches are issued, not four cycles.
     - low
     - The plan's wording is corrected; the interface's rule for beats at
       the top is unchanged.
     - bench case windows (beats wait at the top around every move)
   * - W6
     - The plan said that no path of the lane, the engine or the scheduler
       changes, but the cone adds loads to the scheduler's outputs and to
       the lane's difference bits and saturation selects, as ECO 1's copies
       did.
     - low
     - The plan says which nets gain a load; the run record gives the
       lane's and the scheduler's slacks before and after.
     - run record of ECO 2 (flow's reading); sign-off slack
   * - W7
     - The [frozen] exceptions are written from the patch report, so an
       unintended removal (a tap or tie cell, which has no logical load)
       would be excused by the same script.
     - medium
     - ``eco/eco2/frozen_except.py`` stops unless every removed cell is
       one that ECO 1 added and a logic cell; CI runs it with ``--check``.
       Seen to fail on a report with a tap cell and on a foreign cell.
     - make eco2-route-check (CI step eco2-flow)
   * - W8
     - The estimate of 100 cells was written after the first patch stage,
       and the cone of 111 cells exceeds it.
     - low
     - The plan says when the estimate was made and that it is exceeded;
       the goal stays at twice it, 200, and counts added cells alone.
     - sign-off goal cells_added
   * - W9
     - Only the overflow term of the lane's detect was said to need the
       subtracted value selected.
     - low
     - The plan says that the keep select, which the exact term takes, is
       set only where the subtracted value is selected.
     - equivalence with the patched RTL; bench cases clip and saturate
   * - W10
     - The interface said that a sample that has left the window reads as
       zero, while the specification keeps such entries valid until the
       base has passed them.
     - low
     - The interface gives the specification's rule and the spacing of
       packets that move the window and back.
     - bench case windows (its packets keep to the spacing, which its
       generator checks)
   * - W11
     - The table of sequences left out a branch still disabled at exactly 4
       beyond the old largest while another is enabled 1 to 3 beyond it; it
       reads the old bottom into its history.
     - low
     - Added to the table; the RTL change covers it.
     - case bottom (release 2.1), which passes on release 2.0's and the
       patched RTL and fails on release 1.4's window
   * - W12
     - The specification's list of the registers that ECO 2 touches left
       out ``u_lane.res_word[0]`` and ``[16]``, whose cones are rebuilt.
     - low
     - The specification names them, with their function unchanged.
     - equivalence with the patched RTL

The plan of release 2.0 (the revision document, the floorplan document's
section Spare cells and the clocking document's section Scheduled offsets)
was reviewed from those documents, the specification and the interface
alone, on six cases: the merged RTL's equivalence with release 1.5; a spare
cell that a repair stage could move, resize or take as a driver; the
structure check and the tie cells; spare flip-flops in the tree's balance
and in the chains; the worked metal-only fix; and the offsets derived again
on a changed placement.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The proof of the merged RTL was against release 1.5's patched RTL,
       written from the same patches, while what release 1.5 delivered was
       its ECO'd netlist, whose lane bits and new registers were made by
       hand.
     - high
     - The plan gives the chain: release 1.5's netlist was proved equal to
       its patched RTL (ECO 2's equivalence check, every point decided;
       sign-off's equiv in run final-09), and release 2.0's last netlist is
       proved equal to the same RTL.
     - ``make equiv-release`` on the release layout (run final-12); the
       equivalence log excerpt of ECO 2 in tools/
   * - S2
     - The proof ran once on the synthesized netlist, in neither sign-off
       nor CI, and the plan did not say how registers are paired or what
       an undecided point does.
     - medium
     - The proof runs on the last netlist in ``make signoff`` and in CI;
       the plan says that registers pair freely, the proof starts from
       reset and only exit 0 passes. The merged source assigns no x.
     - CI's equivalence step; run final-12; the check seen to fail on a
       reference with ``res_valid`` inverted (exit 1) and on one with
       ``in_window`` taken out of the selects (exit 2, no answer within
       the budget)
   * - S3
     - No map from the changed behaviour to the cases; the lead limit's
       boundary and the wording "after HUNT" against "in CHECK".
     - medium
     - The plan has the table of behaviour and case and explains that the
       bit is cleared after HUNT and read only in LEAD.
     - cases clip, lambdas, window, windows; the lead limit only by the
       proof (row W3). No mutant was placed on each changed register by
       hand.
   * - S4
     - The cell goal and its result were not stated.
     - medium
     - Run synth-01 gives the counts (99,696 at high effort); sign-off's
       goals check judges the goal in ``make signoff``.
     - run final-12, goals
   * - S5
     - The reach of 22 um budgets one wire only; a two-cell fix at the
       limit costs some 95 ps.
     - high
     - The plan gives the budget of a whole fix and measures the share of
       flip-flop D pins with the slack for each budget (``make
       fix-margin``).
     - release figures of the floorplan document (run final-12); the
       reach itself is not tightened
   * - S6
     - The worked fix used only an inverter and a NOR2 and no flop, buffer
       or compare.
     - medium
     - The worked fix is now W1's three-cycle gate: three flops, inverters,
       NAND2, NOR2 and a buffer from four groups, with distances.
     - on paper only; no fix was made on a copy of the block
   * - S7
     - W1 was set aside on the wrong test (one group's contents), and the
       interface did not state the mixed-configuration read.
     - medium
     - The interface states the limit. The fix is worked on paper; release
       2.0 keeps release 1.5's function, so it is not made.
     - not covered by a test (row W1)
   * - S8
     - Spares are legalised with the other cells before they are made
       FIRM, and their reach is measured only on the routed DEF.
     - medium
     - The reach is the legalised one, and the spare check runs on the
       placed DEF in CI's flow step as well as on the routed DEF.
     - CI flow step; ``make check-spares`` in ``make signoff``
   * - S9
     - A bare ``spare_*`` entry would hide every structure finding on the
       spares.
     - medium
     - No entry: the check reports no finding on the spares, and an entry
       for their constant outputs failed it as matching no finding. Any
       finding on a spare fails.
     - sign-off structure check (runs final-10, with the entry tried before it, and final-12)
   * - S10
     - Nothing covers spares that a fix has used.
     - medium
     - The plan says what a fix must change (its list of used spares, the
       checks' mix, the equivalence names).
     - ECO 3 (release 2.1): the spare check and the last stage's audit took
       its list of used spares, and sign-off's equiv read a reference whose
       four new registers carried the spare flip-flops' names (run
       final-13). Release 2.2 carries the fix in the RTL, and every spare
       of its layout is unused.
   * - S11
     - A used spare flop is not a scan flop and holds an unknown value in
       capture; no spare flops on cvt_clk or fh_clk.
     - medium
     - The plan says that pattern generation must mask it. The interface
       clocks keep no spare flops.
     - release 2.2: ECO 3's four registers (``u_parser.window_cmd``,
       ``u_align.commit_q``) are ordinary scan flip-flops of the chains, and
       no spare flop is used; the scan shift check runs every chain. No
       pattern generation is run for this block.
   * - S12
     - The spare flops' arrivals in the tree were not measured.
     - low
     - Their arrival range at SS is read from the clock check's arrivals.
     - run final-12 (the release figures of the floorplan document)
   * - S13
     - That the slack build's placement equals the release layout's was
       not shown, and the rule's constants were carried over.
     - medium
     - The placed DEFs of the build with no offset and of the main build
       were compared byte for byte and are the same (run skew-04); the
       plan says that the constants are kept and gives the mean arrival.
     - run skew-04; make signoff rebuilds the list's layout from a clean
       checkout (run final-12)
   * - S14
     - K3 was asked and not answered.
     - medium
     - The plan answers it: the branch gives 30.6 to 40.5 ps with no delay
       buffer, so the macros keep 40 ps and hold repair serves their
       inputs.
     - offsets stage log and offset table of run final-12
   * - S15
     - Smaller points: the OAI21 wording; clock and hold buffers counted as
       logic in the reach; a long fix wire and antennas; no pass figure for
       ``u_align.reach`` and ``max_delay_q``; the clocking text's offset
       count.
     - low
     - Wording corrected; the reach's logic cells include those buffers,
       as stated; the kit has no antenna rules; the slacks of
       ``u_align.reach`` and ``max_delay_q`` are given for the release
       layout; the clocking document gives the new offsets.
     - run final-12

The plan of ECO 3 (the ECO plan, section Functional ECO 3, with the
specification and the interface) was reviewed from those three documents
alone, on these cases: a commit in each of the three cycles before a read
of the same branch and of another; two commits as close as the parser
allows; a commit during a cvt reset and a packet in the first cycle after
it; the used spare flip-flops after a reset and in scan shift and capture;
the new paths' hold at FF with the spare flip-flops' own arrivals; and the
equivalence of the used spare flip-flops with the RTL's new registers. The
first sign-off run of the ECO (run eco3-01) added row V12.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - ``reach`` adds the live COARSE to a ``max_delay_q`` a cycle older,
       so in cycle c + 3 ``oldest`` mixes the two configurations; a packet
       that moves COARSE and the largest INT_DELAY in opposite directions
       made release 2.0's base step on that value and clear an entry inside
       both windows.
     - high
     - ECO 3 keeps the base from deciding a step while ``commit_q[2]`` is
       set (two spare NAND2 cells on the base's shared hold term).
     - equivalence with the patched RTL; case transient (both mixes), which
       fails on release 2.0's RTL (runs/eco-03.rst)
   * - V2
     - Where a commit lands among the reads is not fixed by the stimulus,
       so every case with packets in gaps leaves the blanking unchecked.
     - high
     - Case commits takes each landing from a probe run and compares every
       residual; the probe fails a run whose landings differ.
     - cases commits (main bench) and commits with the probe (extra bench).
       The landings hold for the bench's default clocks and seed 1 only,
       and the landing file is locked, so a run at other clocks or another
       seed would land the commits elsewhere and fail; this stays a listed
       weakness (``make commit-landings`` compares the file with a fresh
       simulation).
   * - V3
     - A beat taken in c + 1 to c + 3 is judged against the old window; a
       move down then clears a sample beyond the new top.
     - medium
     - Stated in the specification and interface as a limit. Holding the
       write decision would gate the buffer's pop, whose logic is spread
       over several late cones of the release netlist.
     - not covered by a test
   * - V4
     - FRAC_DELAY and the lane's BRANCH_EN were not given for samples whose
       read straddles a commit.
     - medium
     - The specification gives them against the commit cycle (FRAC_DELAY
       from reads at c - 1, BRANCH_EN in the lane from reads at c - 10).
     - case commits for BRANCH_EN; FRAC_DELAY never changes in it (listed)
   * - V5
     - Hold of the hops at FF was not measured per hop, and the plan mixed
       up the tree leaves.
     - medium
     - The last stage writes setup and hold of every used flip-flop's D
       and every moved pin; the plan's wording is corrected.
     - ``new_paths.tsv`` of the ECO's last stage; sign-off slack
   * - V6
     - With ``commit_q`` unknown in capture, the whole fan-in of the bank
       selects becomes untestable, not only the cone.
     - medium
     - The plan required three capture cycles out of COMMIT to load
       ``commit_q`` with zero and masked ``window_cmd``. In release 2.2 the
       four registers are scan flip-flops, which the chains load and read.
     - release 2.2: scan shift check through every chain; no pattern
       generation is run for this block
   * - V7
     - Equivalence of uninitialised spare flip-flops, paired by function,
       may not be decided.
     - medium
     - Registers keep the RTL's polarity; the proof's result is recorded
       and an undecided proof fails.
     - ``make eco3-equiv`` and sign-off's equiv (runs/eco-03.rst)
   * - V8
     - A net left free in the scratch session could move, and the splice
       would then short it.
     - medium
     - Every unchanged signal net is held as special wiring, clock and tie
       nets among them; the splice copies every unchanged line of the base
       DEF, and sign-off's DRC and LVS run on the result.
     - sign-off frozen (nets rerouted equal the changed nets), drc, lvs
   * - V9
     - Nothing stated that a pending commit comes before the next CHECK.
     - low
     - The plan gives the parser's order; window commits are at least four
       cycles apart.
     - case commits (back-to-back pairs 7 cycles apart, the nearest the
       fronthaul rate allows)
   * - V10
     - The cost statement held only at LAGS = 2, left out snapshots, and an
       ENABLE that changes only ADAPT_EN blanked reads.
     - low
     - The cost is given as 3 + LAGS residuals and the snapshot's effect;
       an ENABLE command blanks only where it changes BRANCH_EN (a
       compare of four bits in spares).
     - case commits (ENABLE with BRANCH_EN held, on receive words, blanks
       nothing); bench run reset_fh
   * - V11
     - The plan gave the core reset as four cycles, an inverter after the
       third stage, and no word on the inverter left without load.
     - low
     - Corrected; the inverter ``_125174_`` stays in place, and the
       structure check judges it.
     - sign-off structure
   * - V12
     - The bench's generated run reset_fh sends ENABLE and COEF packets on
       receive words; with every ENABLE blanking, it failed on the ECO's
       RTL (6 errors), and toggling BRANCH_EN still blanks reads that the
       bench's own check could not place.
     - high
     - The ENABLE compare of V10, and a bench patch that takes a residual
       made from a blanked read near a version that moves the window,
       three a version at most.
     - bench run reset_fh on the ECO's RTL (4 such residuals taken) and on
       release 2.0's (none). The tolerance is now part of the locked
       testbench, so a weakness stays: a residual made from a blanked read
       near a window move is not compared, three a version at most.

The power recovery plan of release 2.2 (the power recovery document, with
the specification and the interface) was reviewed from those three
documents alone, on these cases: a gated group in the first cycle after
each reset ends; a sample valid, a configuration commit or a slot marker
in the cycle in which a gate's enable is formed; scan shift and capture
with the new gates; clock-gating setup of each new enable at SS with its
group's offset; hold at FF between a gated group and its ungated
neighbours; and one estimate recomputed from the breakdown (P3: 4,500 x
1.9 uW x 0.353 = 3.02 mW, as planned; P1 and P2 also held).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PW1
     - The plan kept a group's offset and also put its registers within
       8 ps of the ungated mean; a group 40 ps late beside an ungated
       neighbour loses that much hold at FF.
     - medium
     - The plan derives the offsets again on the new tree by the rule,
       which keeps hold at FF and the enable's setup at zero or more;
       groups without an offset are balanced, hold repair serves the rest,
       and the hold buffers are reported.
     - runs skew-06 and final-15: offsets derived again, ten groups held
       out with their reasons, the offset table and sign-off's hold
   * - PW2
     - The reset argument named only the reset, while a cvt reset and the
       start-up sequence also clear ``u_align.valid``, and the parser
       aborts packets on fh and cvt resets.
     - medium
     - Each new gate's enable holds every event that writes its group in
       release 2.1.
     - bench runs reset_cvt, reset_fh and reset_core with ``make
       check-gates``, cases windows and commits; the equivalence search
       against release 2.1's RTL did not decide (run release-equiv-01)
   * - PW3
     - The equivalence search from reset reaches a held stage only after
       some 500 core cycles, so it may not decide P3 and P5.
     - medium
     - The plan says so; an undecided search is listed as a gap, and the
       benches carry these groups.
     - run release-equiv-01: the search did not decide in three forms
       (exit 2), listed; the locked testbench on the RTL and at gate level
       and ``make check-gates``
   * - PW4
     - A delayed copy of the configuration gated by the commit would hold
       the old value and mix windows.
     - medium
     - Such copies load every cycle and are not gated.
     - cases commits and windows; the equivalence search against release
       2.1's RTL did not decide (run release-equiv-01)
   * - PW5
     - An unread register file port holds its last word where the model
       gives an unknown, which could reach the residual outputs.
     - low
     - The residual output registers load only in the cycle after a read,
       so no idle value reaches a port; the plan says so.
     - main bench, every residual and flag compared
   * - PW6
     - In capture a gated stage holds where release 2.1 captured its data,
       which would change existing patterns.
     - low
     - No test patterns exist for this block; the plan says so.
     - not covered: no pattern generation is run
   * - PW7
     - The specification said that groups loading now and then were
       already gated, while the breakdown measured them on the free clock;
       the plan counted 29 macros.
     - low
     - The specification's section Memory access now describes the gating
       of release 2.2; the plan counts 26 macros.
     - breakdown of run final-13 (clocking document, section Power)
