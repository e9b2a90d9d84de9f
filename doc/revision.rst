Release 2.0
===========

Release 2.0 is the block's next revision. Releases 1.4 and 1.5 were
functional ECOs, scripts and patches applied to the routed block of release
1.3 (the ECO document). Release 2.0 holds their function in the RTL, model,
testbench and cases themselves, adds spare cells for later metal-only fixes
(the floorplan document, section Spare cells), and is laid out anew by the
flow from the merged RTL. The outline, pins, macro places, power grid and
clock plan are those of release 1.3. What this revision changes in them is
the spare cells and the scheduled offsets, which are derived again from
the new layout's own slacks.

Merged RTL
----------

The RTL of release 2.0 is release 1.3's with the two ECO patches applied,
written as the RTL would have stood from the start. Every register keeps
its name and its next-state function of release 1.5:

.. list-table::
   :header-rows: 1

   * - unit
     - logic
     - form in release 2.0
   * - ``u_lane``
     - residual saturation to -32,767 .. 32,767 on enabled branches after
       the origin
     - the saturation function's bounds, as the ECO patch wrote them; the
       layout of release 1.5 had rebuilt ``res_word[0]`` and ``[16]`` from
       the lane's own nets, which synthesis now draws from the RTL
   * - ``u_parser``, ``u_rls``
     - LAMBDA_BRANCH and one forgetting factor per branch
     - 16-bit ``stage_lambda_shift`` and ``cfg_lambda_shift``, and
       ``next_shift`` loaded from the field of the snapshot's branch
   * - ``u_parser``
     - MAX_LEAD against the newest issued sample
     - bit 0 of ``lead_limit`` cleared after HUNT where ``newest_lag`` is
       set, as in release 1.5, so that the register's content is the same
   * - ``u_align``, ``u_scheduler``
     - the buffer's reach one more in cancel mode; reads checked against
       the window by INT_DELAY (``in_window``)
     - ``reach`` selects ``reach_base + 1`` or ``reach_base`` by the
       scheduler's ``cancel_mode_next``, so that the late next state
       drives only the last mux rather than the adder's carry-in

In release 1.5 the cone of ECO 2 reached the scheduler's outputs and
``cfg_int_delay`` through taps, which cost ``u_align.max_delay_q`` 3.5 ps,
and ``u_align.reach`` had 13.0 ps of setup slack in the flow's reading,
behind the carry-in. Release 2.0 has neither tap nor carry-in. The layout's
reports decide whether either path needs more.

What could differ from release 1.5, and what shows that it does not:

* A register whose next state differs in some state that no case reaches.
  The equivalence check proves the merged RTL's synthesized netlist equal
  to release 1.5's RTL as the reference (``make equiv-release``, which
  writes release 1.5's RTL from its commit with both patches applied).
  Only exit 0 passes, and an undecided point fails.
* A difference that the synthesis of either side hides. The sign-off
  command's equiv and rtl checks compare the final netlist with the merged
  RTL's synthesis and with the merged RTL, and the bench runs all 13
  locked cases (clip, lambdas, swaps, window and windows in the extra
  benches) on the RTL.
* The model and generator. They are release 1.5's patched files, and the
  generator writes every case byte for byte as locked.

Release 1.2's goal of at most 100,000 synthesized cells stays. The cells
that the ECOs' logic itself adds are few (24 registers and their selects
for LAMBDA_BRANCH, some tens of gates for the window), and synthesis
draws the whole netlist anew for any change of the text, by a few hundred
cells either way. The counts are given in the section Results.

Layout
------

The flow runs unchanged from synthesis to the routed block, with the
spare-cell stage after the scan stitch. The scheduled offsets are derived
again, because the placement of the merged RTL, with the spares, differs
from release 1.3's:

#. The flow runs to the tree stage with an offset list that holds no
   entry (a build of its own, ``OFFSETS_FILE`` naming a copy of the list's
   header).
#. ``make offset-slacks SLACK_STAGE=cts`` on that build measures setup at
   SS and hold at FF on both sides of every macro and gated group.
#. The table is kept in runs/ and named by ``PLAN_SLACKS``, and ``make
   offset-plan`` writes the offset list and the schedule's table
   (the schedule document) by the rule of the clocking document, section
   Scheduled offsets.
#. The flow runs from the tree stage with the new list, and the offset
   table (the offsets document) is rebuilt from the release layout.

Placement before the tree does not read the offset list, so the first
build's placement is the release layout's, and the slacks that the rule
reads belong to it.

Row K3 of the design review asks whether the macros can get the 50 to 70 ps
early offsets that the rule asks for their input hold. The early macros'
branch starts at a copy of the core_clk mux beside the clock port, and the
tree builder buffers it to the 26 macros on three edges of the core.

Sign-off and CI
---------------

``make signoff`` rebuilds release 2.0 from a clean checkout and signs it off
with ``signoff/ntc.toml`` and the project's checks, the spare-cell check
among them. CI runs the function groups with coverage and mutants, the
flow at full size through detailed routing and the repair with its checks,
the equivalence check of the last netlist against the RTL, and the early
check. Releases 1.0 to 1.5 are rebuilt from their commits, as the README
says.
