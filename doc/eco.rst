Functional ECO 1
================

Release 1.4 is the routed block of release 1.3 with two changes of the
specification made as a functional ECO: symmetric saturation of the
residual, and a forgetting factor for each branch (the specification,
section Changes from release 1.3). The released RTL, testbench, cases,
model and flow scripts stay as they are, so that ``make`` still rebuilds
the release 1.3 database. The ECO is a script on that routed database, and
every change of the sources is a patch in ``eco/`` that ``make`` applies to
a copy. The ECO has a sign-off configuration of its own,
``signoff/ntc-eco1.toml``, which includes the same locked limits.

The patch
---------

.. list-table::
   :header-rows: 1

   * - patch
     - content
   * - ``eco/rtl.patch``
     - the opcode ``OP_LAMBDA_BRANCH``; four staged and four live shifts in
       the parser (branch b in bits [4b+3:4b]) with the override order of
       one packet; the engine's ``next_shift`` taken from the live shift of
       ``next_branch``; the lane's saturation at -32,767 (16'h8001)
   * - ``eco/model.patch``
     - the reference model, its hand-computed checks and the case
       generator with the new cases
   * - ``eco/tb.patch``
     - the testbench's own saturation and command builders
   * - ``eco/unit.patch``
     - the RLS unit bench and its reference copy of the engine, with one
       shift for each branch

``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/``
into ``build/ntc-eco1/src``, applies the patches and regenerates every case
there with the patched generator. Cases that the change does not reach come
out byte for byte as the released ones.

Changed registers
-----------------

The registers whose next state the patch changes were found from the RTL
and are listed in ``eco/registers.txt``. The equivalence check of the ECO's
netlist against the patched RTL compares every register, so a register
missing from the list fails it.

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``u_lane.res_word[0]``, ``u_lane.res_word[16]``
     - the low bit of each residual component is 1 where the old bound
       gave 16'h8000; the upper 15 bits are the same under both bounds,
       and so is the snapshot error ``snap_e``, which drops the low 4 bits
   * - ``u_parser.packet_bad``
     - 0x08 is a known opcode, well formed with its field checks
   * - ``u_parser.stage_lambda_shift[3:0]``
     - branch 0's staged shift; LAMBDA_BRANCH loads it
   * - ``u_parser.stage_lambda_shift[15:4]``
     - new: the staged shifts of branches 1 to 3
   * - ``u_parser.cfg_lambda_shift[15:4]``
     - new: the live shifts of branches 1 to 3, reset to 8
   * - ``u_rls.next_shift[3:0]``
     - taken from the live shift of the snapshot's branch

``u_parser.cfg_lambda_shift[3:0]`` keeps its name, its input and its
function: it takes ``stage_lambda_shift[3:0]`` at a commit and resets to
8, as in release 1.3, so it is not on the list. ``u_rls.next_branch`` is
loaded when the queue is popped, three or more cycles before the capture
that loads ``next_shift``, so the select reads the branch of the snapshot
being captured.
The names of the new registers follow the synthesis of the patched RTL
(``u_parser.stage_lambda_shift[4]`` to ``[15]``, the packed index), so the
equivalence check matches every register by name.

The cone from synthesis
-----------------------

Synthesis of the patched RTL (``make eco-synth``) gives 100,970 cells (sign-off's count)
against 99,115 for the released RTL. The difference is not the patch: the
units that the patch does not touch come out some 200 cells larger or
smaller each (``make eco-area`` against ``make area``), because synthesis
restructures the whole netlist. The patch is therefore not a difference of
two netlists. For each changed or new register, ``eco/cone.py`` takes the
fan-in cone of its D pin from the patched synthesis back to register
outputs, clock gates and macros, and the ECO copies that cone into the
routed database with every leaf joined to the same register's output
there. Register names match between the two syntheses; gate and net names
do not, and the copies take the prefix ``eco1_``.

.. list-table:: Cone of the patch (``build/ntc-eco1/cone/cone.tsv``) and the sweep
   :header-rows: 1

   * - unit
     - registers
     - cone cells added
     - flip-flops added
     - cells removed
   * - ``u_lane``
     - 2
     - 266
     - 0
     - 4
   * - ``u_parser``
     - 29
     - 190
     - 24
     - 46
   * - ``u_rls``
     - 4
     - 14
     - 0
     - 4
   * - total
     - 35
     - 470
     - 24
     - 54

No flip-flop is removed.

The lane's two cones are each a copy of the residual subtractor with its
saturation, 133 cells a bit, since the new bound needs the whole
difference. The old cones' cells that feed nothing else are swept out, 54
in all: in ``u_lane`` the last two gates of each residual bit (4), in
``u_parser`` the opcode check of ``packet_bad`` and the load logic of the
four old staged shifts (46), and in ``u_rls`` the four inverters that took
``next_shift`` from the single live shift.

The plan's estimate of the cells added is the cone and the new flip-flops,
494, plus buffers for hold and slew on the new nets. The [frozen] goal
bounds ``cells_added`` at 1,056, twice the first estimate (498 and 30
buffers). The review (row E2) allows up to 60 buffers, one on each of
the 48 new scan hops and some more, which would put twice the estimate
at 1,108; the goal was kept at the tighter 1,056.

Placement
---------

Each new cell starts at the mean place of the cells that it connects to,
the placed ones fixed and the new ones refined over 20 rounds, and is then
legalized with every start cell locked, so that no start cell moves. The
fill cells are removed first and put back at the end (sign-off's [frozen]
check leaves fill out). The lane's cones
lie between the residual registers and the ``sample`` and ``total``
registers of the lane's last stages (around x = 15 to 35 um, y = 100 um),
where the lane's own logic leaves about a third of the rows free; the new
parser registers lie beside the parser's live and staged configuration
registers, and the four-way select of ``next_shift`` beside the engine's
``next_shift`` registers. The legalizer moved no new cell further than
11.1 um.

Clocks
------

No clock cell is added, removed, resized or moved. A new register hangs on
the leaf net of the nearest register behind the same clock gate whose
leaf has room: a leaf takes new registers only up to the sink count of its
gate's largest leaf plus two (``ECO_LEAF_EXTRA``), so that the load
spreads and each leaf's arrival moves little.

.. list-table::
   :header-rows: 1

   * - clock gate
     - leaves that take new registers (sinks before and after)
   * - ``u_parser.u_stage_gate`` (23 leaves, largest 29)
     - three leaves take 2, 6 and 4 (29 to 31, 25 to 31, 26 to 30)
   * - ``u_parser.u_cfg_gate`` (6 leaves, largest 16)
     - four leaves take 3, 3, 4 and 2 (15 to 18, 15 to 18, 2 to 6, 16 to
       18)

The registers and their gates:

.. list-table::
   :header-rows: 1

   * - registers
     - clock gate
     - scheduled offset
   * - ``u_parser.stage_lambda_shift[15:4]``
     - ``u_parser.u_stage_gate``
     - none (hold-limited, in the schedule's table)
   * - ``u_parser.cfg_lambda_shift[15:4]``
     - ``u_parser.u_cfg_gate``
     - none (setup would take no offset)

Neither gate has a scheduled offset, so no scheduled group gains or loses a
register and the offset table keeps its 82 entries. The changed registers
keep their clocks: ``next_shift`` stays behind ``u_rls.u_next_gate``
(unscheduled), the residual bits and ``packet_bad`` on their own leaves.
The gates' enable logic is not part of the patch, so their enable setup
and hold checks have the same paths. The leaves that take new registers
carry up to six more clock pins and arrive a little later; the skew
outside the offsets rose from 42.9 to 47.6 ps at SS (limit 60 ps), and
their existing registers' paths are timed by sign-off like every other.

Scan
----

A new register is a scan flip-flop of the same drive and threshold voltage
(``SDFHx1``), with its scan enable on the scan-enable net of its neighbour,
and joins the chain just ahead of that neighbour: the neighbour's scan
input moves to the new register's output. A new register thus makes two
scan hops, one into it and one out of it into the neighbour. They are
timed in shift mode at SS and FF in the fix stage, through the flow's copy
of the shift constraints, which holds the scan-enable pin of every scan
flop (the new ones too), and hold repair runs last in that stage. The new
registers joined the chains of their neighbours:

.. list-table::
   :header-rows: 1

   * - chain
     - new registers
     - release 1.3
     - ECO 1
   * - 7
     - ``cfg_lambda_shift`` [4], [5], [10] to [15]; ``stage_lambda_shift``
       [6] to [9], [11], [15]
     - 1,213
     - 1,227
   * - 8
     - ``cfg_lambda_shift`` [6] to [9]; ``stage_lambda_shift`` [4], [5],
       [10], [12] to [14]
     - 1,212
     - 1,222

The chains are traced from port to port on the ECO's layout by
``eco/chains.tcl``, whose report replaces the stitch stage's in the scan
shift check. The longest chain is now 1,227 flip-flops.

Steps
-----

``make eco-final`` runs the stages below on ``build/ntc/final/ntc.odb``,
the routed block that the base flow rebuilds. Each stage saves its
database and is redone only when its inputs change.

#. ``cone``: ``eco/cone.py`` writes the cone of every listed register from
   the patched synthesis (``build/ntc-eco1/cone/cone.tcl``).
#. ``patch`` (``eco/patch.tcl``): in one incremental global-route session,
   the fill cells are removed, the new registers and cone cells created and
   connected, the listed registers' D pins moved to the new cones, the
   cells that no longer drive anything swept out, the new cells placed and
   legalized with the start cells locked, the new registers hung on their
   clock leaves and chains, and the touched nets routed again.
#. ``fix`` (``eco/fix.tcl``): on extracted wires, with both modes at SS
   and FF, every start cell is locked and held and so is every net that no
   patch cell touches; design repair and setup repair to 30 ps act on the
   patch alone, then a rule swaps the patch cells of paths short of 30 ps
   to SLVT and then to the next drive, and hold repair runs last; new and
   resized patch cells are legalized and their nets routed again.
#. ``final`` (the base flow's ``flow/finish.tcl``): fill, DEF, netlist,
   SPEF and the timing reports.
#. ``chains`` and ``gds``: the chain report and the GDS.

The [frozen] table
------------------

``signoff/ntc-eco1.toml`` compares the ECO's layout with
``build/ntc/final/ntc.def``:

.. list-table::
   :header-rows: 1

   * - kept
     - exception and reason
   * - ports, pins, pin order, outline
     - none
   * - clock tree
     - the 24 new registers, which are added sinks of two gates' leaves
   * - placement
     - the cells that the sweep removes, each named, because their only
       load was a changed register's old input

``logic`` and ``netlist`` are not kept, since the patch changes them.
Cells added, removed, resized and moved and nets rerouted are recorded in
the run records, with the goal that no start cell moves.
