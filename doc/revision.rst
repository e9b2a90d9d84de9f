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

* A register whose next state differs in some state. Release 1.5's
  delivered netlist was proved equal to its patched RTL by the equivalence
  check of ECO 2 (the ECO document, section Functional ECO 2, and the
  tools' log excerpt), and sign-off's equiv check of run final-09 found it
  equal to the resynthesized patched RTL with every point decided. Release
  2.0's last netlist is proved equal to the same patched RTL as the
  reference (``make equiv-release``, which writes release 1.5's RTL from
  its commit with both patches applied). The proof runs from reset with
  the registers paired freely, so it covers every state that the block can
  reach, not only those that a case reaches; only exit 0 passes, and an
  undecided point fails. ``make signoff`` and CI run it. The two lane bits
  that release 1.5's layout rebuilt from the lane's own nets lie inside
  both proofs.
* A difference that the synthesis of either side hides, such as an x of
  the source. The merged source assigns no x, and sign-off's equiv and rtl
  checks compare the final netlist with the merged RTL's synthesis and with
  the merged RTL. The whole sign-off also runs the bench on the netlists
  (its gatesim check).
* The model and generator. They are release 1.5's patched files, and the
  generator writes every case byte for byte as locked.

The locked cases reach the changed logic as follows:

.. list-table::
   :header-rows: 1

   * - behaviour
     - case
   * - residual at -32,768 on an enabled branch after the origin, and on a
       disabled branch and at the origin
     - clip (every component of every branch at and around both bounds;
       branches disabled from sample 121)
   * - LAMBDA_BRANCH alone, LAMBDA and LAMBDA_BRANCH in either order in
       one packet, malformed packets, a commit while an update is in flight
     - lambdas
   * - ``reach`` from the origin on, and a window that moves down when a
       branch 4 beyond the largest is enabled again
     - window, windows
   * - ``in_window`` for a branch 3, 4 and 5 beyond the largest, and for a
       disabled branch reading the sample just below the window
     - windows
   * - ``lead_limit`` bit 0 at 4,096 and 4,097 samples ahead, with the
       header checked while ``newest_lag`` is set
     - none (design review row W3); the equivalence proof alone

Bit 0 of ``lead_limit`` is cleared in every cycle after HUNT in which
``newest_lag`` is set, as in release 1.5; the limit is read only in LEAD,
so the value that counts is the one that CHECK leaves.

Release 1.2's goal of at most 100,000 synthesized cells stays, and
sign-off's goals check judges it on the synthesized netlist. The cells that
the ECOs' logic itself adds are few (24 registers and their selects for
LAMBDA_BRANCH, some tens of gates for the window), and synthesis draws the
whole netlist anew for any change of the text, by a few hundred cells
either way (run synth-01).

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
build's placement is the release layout's: the placed DEF of the build with
no offset and that of the main build were byte for byte the same (run
skew-04). The rule's constants are kept from release 1.3 (short under
20 ps, 50 ps of room, 0.6 for an offset at FF over the same at SS, steps of
10 ps, 40 ps either way); the mean arrival that they were set against is
293.7 ps in the flow's eco stage for release 2.0 (run final-12), as it
was 298.1 ps for release 1.3.

Row K3 of the design review asks whether the macros can get the 50 to 70 ps
early offsets that the rule asks for their input hold. The early macros'
branch starts at a copy of the core_clk mux beside the clock port, and the
tree builder buffers it to the 26 macros on three edges of the core. With
no delay buffer it brings the macros 30.6 to 40.5 ps ahead of the mean at
the offsets stage, by the placement estimate, and in sign-off's extraction of the
release layout they arrive 30.3 to 43.3 ps early at SS, five of them 6.1
to 9.7 ps short of the -40 ps (offset table of run final-12), so
even the 40 ps of the list is at the edge of what it gives. The macros keep 40 ps, and
their input hold at FF is left to hold repair; a branch that reached
further would need clock wiring of its own on the upper layers, which this
revision does not change.

Sign-off and CI
---------------

``make signoff`` rebuilds release 2.0 from a clean checkout and signs it off
with ``signoff/ntc.toml`` and the project's checks, the spare-cell check
among them. CI runs the function groups with coverage and mutants, the
flow at full size through detailed routing and the repair with its checks,
the equivalence check of the last netlist against the RTL and against
release 1.5's RTL, and the early check. Releases 1.0 to 1.5 are rebuilt from their commits, as the README
says.

Results
-------

Three whole sign-offs were run from clean checkouts. Run final-10 (commit
b00fef2) failed sign-off's port skew limit by 5.6 ps: the schedule had
put the RLS engine's front operand group 40 ps early, and the scan stitch
had made one of its registers the port register of ``scan_in[10]``. Run
final-11 (commit caf1723), with that group held out, passed the sign-off
command (SIGNOFF PASS), but the tree could not bring the fine delay's
branch 3 group within 15 ps of its +20 ps. With that group held out too
(commit 5ff339e, 77 offsets), run final-12 passed the sign-off command,
and every project check passed but the RLS engine's size
(runs/final-10.rst to final-12.rst; the README's tables give the figures
against release 1.5). Both held-out groups and their reasons
are in ``flow/offset_holdouts.tsv``, which ``make offset-plan`` reads, so
the list can be written again from the same slack table.
