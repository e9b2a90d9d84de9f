Functional ECOs
===============

Release 1.4 is release 1.3 with functional ECO 1, and release 1.5 is
release 1.4 with functional ECO 2 stacked on it. Each ECO is a script on
the routed database of the release before it, which ``make`` rebuilds
from the unchanged base flow (and, for ECO 2, ECO 1's unchanged stages),
and each has a sign-off configuration of its own that includes the same
locked limits.

ECOs 1 and 2 are recorded here as they were made. Release 2.0 holds their
function in its RTL (the revision document), and their patches, scripts,
make files and sign-off configurations, which the sections below name by
path, stand at release 1.5's commit, af0e9be, from which ``make signoff``
rebuilds release 1.5 and runs the sign-off command on it.

Release 2.1 is release 2.0 with functional ECO 3, made in metal alone from
the spare cells that release 2.0 placed (section Functional ECO 3).
Release 2.2 carries ECO 3 in its sources (section ECO 3 in the sources).

Functional ECO 1
----------------

Release 1.4 is the routed block of release 1.3 with two changes of the
specification made as a functional ECO: symmetric saturation of the
residual, and a forgetting factor for each branch (the specification,
section Earlier releases). The released RTL, testbench, cases,
model and flow scripts stay as they are, so that ``make`` still rebuilds
the release 1.3 database. The ECO is a script on that routed database, and
every change of the sources is a patch in ``eco/`` that ``make`` applies to
a copy. The ECO has a sign-off configuration of its own,
``signoff/ntc-eco1.toml``, which includes the same locked limits.

The patch
~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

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

The plan's one estimate of the cells that ECO 1 adds, made before its
first run, was 528: 498 cells and flip-flops of the first cone and 30
buffers for hold and slew on the new nets. The [frozen] goal bounds
``cells_added`` at 1,056, twice that estimate. The cone that was built
after the review's fixes (rows E3 and E4) holds 494, which is the count
that ECO 1 added (run final-08).

Placement
~~~~~~~~~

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
~~~~~~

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
~~~~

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
~~~~~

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
~~~~~~~~~~~~~~~~~~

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

Functional ECO 2
----------------

Release 1.5 corrects the alignment buffer of releases 1.3 and 1.4, whose
window ran one sample ahead of the specification between samples, so that
a read inside the specification's window could return zero (the
specification, section Alignment buffer). ECO 2 is a script on the routed
database of release 1.4; its source changes are the patches in
``eco/eco2/``, applied after ECO 1's to a copy of ECO 1's patched sources
in ``build/ntc-eco2/src``; its sign-off configuration is
``signoff/ntc-eco2.toml``. Nothing under ``rtl/``, ``tb/``, ``model/`` or
``tests/cases/``, in the base flow or in ECO 1's patches and scripts
changes, so ``make`` still rebuilds the databases of releases 1.3 and 1.4.

The cause
~~~~~~~~~

The specification's window for the sample n that the core has issued last
is [oldest, oldest + 1,023] with oldest = n - COARSE - max(INT_DELAY of the
enabled branches) - 3. The buffer keeps its own copy of oldest in the
register ``u_align.oldest``, loaded every cycle with ``newest_time -
reach``, where ``reach`` holds COARSE + max(INT_DELAY) + 3 and
``newest_time`` is the scheduler's ``sample_time``. The scheduler steps
``sample_time`` from n to n + 1 in the cycle in which it issues branch 3 of
sample n (and sets it to 1 at the origin), so from the next cycle until it
issues branch 0 of sample n + 1, ``newest_time`` is n + 1 while the newest
issued sample is n. In those cycles ``oldest`` is one more than the
specification's; one cycle later the invalidation base sees the distance
1, and one cycle after that it steps up and clears the valid bit of the
entry at the specification's oldest. Between samples, and above all in an
idle gap of the receive words, in which configuration packets land, the
buffer has thus already lost the sample at the bottom of the
specification's window.

The loss is seen when the window then moves down before the next sample,
so that the sample at the old bottom is read again. In the case window
(COARSE 6, INT_DELAY 1, 4, 7 and 11, branch 3 disabled from sample 121 and
enabled again in the gap before sample 169), the steps are:

#. Branch 3 of sample 168 is issued; ``sample_time`` becomes 169. The
   specification's oldest is 168 - 6 - 7 - 3 = 152.
#. One cycle later ``oldest`` is 169 - 16 = 153; a cycle later the base
   decides to step up, and a cycle after that it clears the valid bit of
   address 152 and becomes 153.
#. In the gap, BRANCH_EN = 0xF lands. ``max_delay_q`` becomes 11 a cycle
   later, ``reach`` 20 the cycle after, ``oldest`` 169 - 20 = 149 the cycle
   after that; the base steps down to 149 over eight cycles, clearing the
   addresses at the top of the window (times 1,173 to 1,176).
#. Sample 169: branch 3 reads 169 - 6 - 11 = 152. The specification's
   window for sample 169 is [149, 1,172]; 152 never left it, and reads as
   the sample. In the buffer, 152 lies inside the base's window but its
   valid bit was cleared in step 2: it reads as zero, and the residuals of
   branch 3 in words 297 to 301 (samples 169 to 173, the sample itself, the
   three of the fine delay's history and the lag window's) differ.

Sequences that reach it
~~~~~~~~~~~~~~~~~~~~~~~

The condition is the base stepping up to one beyond the specification's
oldest between samples. It is reached after every sample, and it matters
only when a later read takes the entry at the old bottom. With COARSE and
the largest enabled INT_DELAY at C and D before a change and C' after it,
the read of branch b at the next sample takes the old bottom exactly when
C' + INT_DELAY_b = C + D + 4, and it lies inside the new window when
INT_DELAY_b is at most 3 beyond the new largest delay. Each sequence that
the review named was worked through on that rule:

.. list-table::
   :header-rows: 1

   * - sequence
     - release 1.3 and 1.4
   * - BRANCH_EN enables a branch with a larger delay
     - wrong where the enabled branch's delay is exactly 4 beyond the old
       largest (the case window); 1 to 3 beyond, its own read is above the
       old bottom, but a branch still disabled at exactly 4 beyond the old
       largest reads the old bottom into its history; 5 or more beyond,
       the read is below the old bottom, where the specification has also
       invalidated the sample
   * - BRANCH_EN with a smaller delay, or a branch switched off
     - the window moves up, and the old bottom leaves it in the
       specification too: no difference
   * - COARSE or INT_DELAY raised, by up to their full range
     - wrong where some branch, enabled, or disabled with its delay at most
       3 beyond the new largest (its reads feed its fine delay history),
       lands exactly on the old bottom: COARSE raised by 4 with the largest
       branch, by 5 with a branch one below it, and so on, or INT_DELAY of
       a branch raised to 4 beyond the largest; a move of 1,024 or more
       clears every entry in both
   * - COARSE or INT_DELAY lowered
     - the window moves up: no difference
   * - a cvt reset with the window at its bottom
     - the reset clears every entry in both; at the origin ``sample_time``
       becomes 1 while n is still 0, so the buffer's oldest is again one
       ahead until branch 0 of sample 1 is issued, and a sample at the
       bottom of the window of n = 0 is lost in the same way (in release
       1.5 ``reach`` takes the next state of ``cancel_mode``, so ``oldest``
       is the specification's before, at and after the origin)
   * - a payload write to an address in the cycle of its invalidation
     - no difference: a write is decided only for a time inside both the
       window of ``oldest`` and that of the base, and a step clears the
       address of the base's bottom (up) or of its top (down), which the
       same decision cannot write; the valid bit is set one cycle after the
       write decision, and a clear in that cycle (a step, a jump or a cvt
       reset) wins, which the specification gives too, since each of those
       removes the entry from the window

Working through the table showed two more deviations of the same cause:

- The base follows ``oldest`` one step every second cycle, and the read
  check compares the read's time with the base. A disabled branch whose
  INT_DELAY is exactly 4 beyond the largest enabled one reads the sample
  just below the window, which the specification gives as zero; with the
  base a step behind, the buffer returns the sample. In releases 1.3 and
  1.4 the base is behind in this way only for the first branches of a
  sample that follows the one before back to back; any fix that keeps the
  base from running ahead leaves it behind for the first three branches of
  every sample.
- The parser checks a sample packet's lead against ``newest_time``, so
  between samples its MAX_LEAD check is one sample too generous.

Limits that ECO 2 keeps
~~~~~~~~~~~~~~~~~~~~~~~

- A configuration packet takes effect between two samples of the lane,
  which may be two branches of one sample. The window follows a commit
  some cycles late (``max_delay_q`` one cycle, ``reach`` two, ``oldest``
  three, the base one step every second cycle), as in releases 1.3 and
  1.4, and ``in_window`` takes the read's INT_DELAY from the live
  configuration and the largest from ``max_delay_q``, one cycle older. A
  read within about three cycles of a commit that changes INT_DELAY,
  COARSE or BRANCH_EN can therefore be judged by a mix of the old and the
  new configuration: a branch whose INT_DELAY a packet raises by more
  than 3 beyond the old largest, committing just before the branch's read,
  reads zero where the specification gives the sample, and its next three
  samples carry that zero in the fine delay's history. Packets that land
  in an idle gap of the receive words, as every case places them, are
  judged by one configuration. This is listed in the README.
The random case of window moves (below) found two more points, which
ECO 2 does not change in the RTL:

- The base takes two cycles a sample to follow a move, as the
  specification states for writes. Entries that a move takes out of the
  window stay valid until the base has passed them, so a second move that
  brings them back before that finds them valid, where the reference
  model, which invalidates them at once, reads zero. The specification's
  section Alignment buffer now says so, and that two such packets are to
  land at least 2 k core cycles apart for a move by k; the case keeps to
  that rule. It is listed in the README as a limitation.
- The reference model kept the packet that the parser was reading over a
  cvt reset, while the interface (section Resets) and the RTL drop it. The
  model is corrected in ECO 2's model patch; no case that existed before
  changes, since none has a cvt reset with a packet in progress.

The patch
~~~~~~~~~

The rule of the specification stays as it is; the RTL changes
(``eco/eco2/rtl.patch``):

- ``u_align.reach`` is COARSE + max(INT_DELAY) + 3 + ``cancel_mode_next``,
  the scheduler's ``cancel_mode`` of the next cycle: one more from the
  origin on, the specification's before it (the core reset still loads 3).
  After the origin, ``oldest`` is then the specification's between
  samples, and one less while a sample's four branches are issued, so the
  base never passes the specification's oldest and the entry at the old
  bottom is cleared only after the next sample's last branch has been
  issued; before the origin, where n and ``newest_time`` are both 0, it is
  the specification's. ``reach`` is a register, so it takes the next state
  of ``cancel_mode``, and ``oldest`` follows the origin in the same cycle
  as the scheduler's ``sample_time``.
- A read returns its sample only if its branch's INT_DELAY is at most 3
  beyond the largest enabled INT_DELAY (``in_window``, gating the bank
  select ``u_align.out_select``): exactly the specification's window,
  whatever step the base is at.
- The scheduler gives ``newest_lag``, set while ``sample_time`` is one
  ahead of the newest issued sample. The parser loads its lead limit,
  4,097 - 2 x LENGTH, which is odd, in HUNT, computes the lead from
  ``newest_time`` in CHECK, and compares the two in LEAD; HUNT is followed
  by CHECK and CHECK by LEAD, one cycle each. Bit 0 of the limit is cleared
  in every cycle after HUNT in which ``newest_lag`` is set, so in LEAD the
  limit is one less exactly where ``newest_lag`` was set in CHECK, and the
  MAX_LEAD check is against the newest issued sample.

Latency, throughput and the update timing do not change: no register is
added, and no register-to-register path of the lane, the engine or the
scheduler gains a gate; the nets that the cone reads gain a load each (a
tap's, or a gate's beside the net), and the slacks that this costs or
gives back are in the run record of ECO 2. After the origin the window's
top is one sample lower than in release 1.4 while a sample's branches are
issued (from about five cycles after branch 0 to about five after branch
3), so a payload beat at the top may be taken up to one sample later;
before the origin it is where release 1.4 had it.

Changed registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - change
   * - ``u_align.reach[10:0]``
     - COARSE + max(INT_DELAY) + 3 + the next state of the scheduler's
       ``cancel_mode``
   * - ``u_align.out_select[3:0]``
     - and-ed with ``in_window``
   * - ``u_parser.lead_limit[0]``
     - cleared after HUNT where ``newest_lag`` is set
   * - ``u_lane.res_word[0]``, ``u_lane.res_word[16]``
     - no change of function: rebuilt from the lane's own nets (below)

No register is added or removed. The scheduler's ``newest_lag`` (from
``cancel_mode`` and ``branch``) and ``cancel_mode_next`` (its next-state
logic, the D net of ``cancel_mode``) are combinational.

The cone from the block's own nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change is local, so ECO 2's cone is not copied from a synthesis of
the patched RTL. The new logic is written as one module,
``eco/eco2/cone.sv``, whose every port is a net that the routed block of
release 1.4 already has: its inputs are named in ``eco/eco2/nets.tsv`` by
the instance pin that the net is on, and each output by the input pins
that move onto it. ``make eco2-cone`` synthesizes the module on its own,
with arrival times from the release 1.4 layout (``eco/eco2/cone.sdc``),
and ``eco/eco2/cone.py`` turns the netlist into the patch's cone. The
equivalence checks prove the patched block against the patched RTL, and
the synthesis of the patched RTL against it.

- ``reach``: an 11-bit increment of the released D nets of ``reach`` by
  the D net of the scheduler's ``cancel_mode``, which is 0 in the core
  reset. Both arrive late in the cycle (the adder's upper bits and the
  scheduler's run logic), so the module's synthesis is given their
  arrivals bit by bit.
- ``in_window``: a multiplexer of the four branches' ``cfg_int_delay`` by
  ``read_branch_q``, a compare with ``max_delay_q`` + 3, and an AND into
  each ``out_select`` D net. The ``cfg_int_delay`` outputs lie on the
  block's path through the largest-delay logic to ``max_delay_q``, so each
  is taken through a buffer of its own beside its register (a tap), and
  the cone's wiring hangs on the buffer; the same holds for the
  scheduler's ``cancel_mode`` and ``branch`` outputs, which feed
  ``newest_lag``, and for the D net of ``cancel_mode``, which crosses to
  the buffer's ``reach``.
- ``lead_limit[0]``: ``newest_lag`` or-ed into the inverted register output
  on the gate that holds the bit outside HUNT.
- The lane (finding 6a of the release 1.4 review). ECO 1 copied the whole
  residual subtractor with its saturation for bit 0 of each component, 133
  cells each, and those copies loaded the subtractor's own inputs: the
  other residual bits lost 20 to 33 ps of setup slack against release 1.3
  (bit 26 of the flow's reading from 62.8 to 30.3 ps), and the copy for
  bit 16 had 7.6 ps. The new bit 0 is release 1.3's bit 0 or-ed with the
  detect that release 1.3's saturated value is 16'h8000 with the
  subtracted value selected, taken from the saturation's own selects and
  the subtractor's difference bits rather than from the residual's D nets,
  which arrive too late for another three gates: a negative overflow
  (neither the keep nor the all-ones select set, with the subtracted value
  selected), or a difference of 16'h8000 with the keep select set, which
  is set only where the subtracted value is selected and does not
  overflow. Release 1.3's last two gates of each bit, which ECO 1 removed,
  are part of the module. ECO 1's two copies, 266 cells, are then swept
  out.

.. list-table:: Cells of ECO 2 by unit, in both forms
   :header-rows: 1

   * - unit
     - cone on the block's nets (``build/ntc-eco2/cone/cone.tsv``)
     - cone copied from the patched synthesis (``make eco2-cone-copy``)
     - cells removed
   * - ``u_align``
     - 59 and 24 taps
     - 179
     - 0
   * - ``u_parser``
     - 2 (with ``newest_lag``)
     - 7
     - 0
   * - ``u_scheduler``
     - 4 taps
     - 0
     - 0
   * - ``u_lane``
     - 22
     - 260
     - 266 (ECO 1's copies)
   * - total
     - 111
     - 446
     - 266

No flip-flop is added or removed. The copied form would have added 446
cells, 260 of them in place of ECO 1's 266.

Tests
~~~~~

ECO 2's model and testbench patches (``eco/eco2/model.patch``,
``eco/eco2/tb.patch``) add the case windows and a cvt reset inside a
case: ``len.hex`` gains a sixth count, that of ``resets.hex``, whose lines
name a word and the idle cvt cycles around a reset that the bench drives
in that gap. The case windows is built by the case generator from six
named seeds, one segment each: branches enabled again with a smaller
INT_DELAY and with one 3, 4 and 5 beyond the largest (the 4 beyond three
times, twice after the branch, still off, read the sample just below the
window); COARSE from 0 to 767 and back in one packet each, and steps up
and down; INT_DELAY over 0 to 63 both ways; back-to-back words and gaps;
and a cvt reset in a gap with a new origin after it. Every residual is
compared. Each configuration packet lands in a gap of the receive words in
every timing corner of the model, and only once the base has followed the
move before it (above). The generator stops unless each kind of move is
there and unless four faulty variants of the buffer (the bottom sample
zeroed, entries kept after leaving, the sample just below the window read,
and the window one sample ahead between samples, which is release 1.4's
buffer) each change compared residuals where the case says.

``make eco2-bench`` runs ECO 1's fifteen bench runs and the cases window
and windows on ECO 2's RTL, and ``make eco2-bench ECO2_BENCH_RTL=eco1``
the same on release 1.4's RTL, on which window and windows fail. The
sign-off configuration runs window and windows as an extra bench: the main
bench already holds the twelve runs that sign-off allows it, and keeps
ECO 1's.

Placement
~~~~~~~~~

Each new cell starts at the mean place of the cells that share its nets
and is then moved, over 20 rounds, to the mean of one point for each of
its nets: on a net that the patch made, the cells on it; on a net that the
block already had, the pin of that net nearest to the cell. New logic thus
sits beside the pins that it drives, where its input nets already run, and
adds short branches to them. A tap sits at its register. The cells are
legalized with every start cell locked, as in ECO 1, and the fill cells are
removed first and put back at the end.

Clocks and scan
~~~~~~~~~~~~~~~

No register and no clock cell is added, removed, resized or moved, so the
clock tree, the 82 scheduled offsets and the scan chains (lengths as in
release 1.4, traced by ``eco/chains.tcl`` on the layout) stay as they are.

Steps
~~~~~

``make eco2-final`` runs the stages below on ``build/ntc-eco1/final/ntc.odb``,
the routed block of release 1.4 that ECO 1's stages rebuild:

#. ``cone``: synthesis of ``eco/eco2/cone.sv``, then ``eco/eco2/cone.py``
   (``build/ntc-eco2/cone/cone.tcl``).
#. ``patch`` (``eco/eco2/patch.tcl``): in one incremental global-route
   session, the fill cells are removed; the taps and cone cells are created
   on the block's nets; the listed pins move onto the cone's outputs; the
   cells that then drive nothing are swept out; the new cells are placed,
   legalized with the start cells locked, and the touched nets routed.
#. ``fix``: ECO 1's fix stage (``eco/fix.tcl``) on ECO 2's cells: every
   start cell and every net that no new cell touches is held; design and
   setup repair to 30 ps act on the new cells alone, then the SLVT and
   drive rule, and hold repair last.
#. ``final`` (``flow/finish.tcl``), then the chain report and the GDS.

The [frozen] table of ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/ntc-eco2.toml`` compares ECO 2's layout with
``build/ntc-eco1/final/ntc.def``, the routed block of release 1.4:

.. list-table::
   :header-rows: 1

   * - kept
     - exception and reason
   * - ports, pins, pin order, outline, clock tree
     - none
   * - placement
     - the 266 cells of ECO 1's two copies of the residual subtractor, each
       named, removed because the pins that they drove moved to ECO 2's
       cone. The list is written by ``eco/eco2/frozen_except.py`` from the
       patch report, which stops unless every removed cell is one that ECO 1
       added and a logic cell (no tap, fill, decap or tie cell); CI runs it
       with ``--check`` on the patch that it builds.

The estimate
~~~~~~~~~~~~

The plan's one estimate of the cells that ECO 2 adds is 100: the 65 cells
of the cone's first synthesis and 35 buffers for hold and slew on the new
nets. Unlike ECO 1's, it was not made before the first run: it was written
after the first patch stage, which adds the cone and nothing else, and
before any result of the fix stage was read. The goal bounds
``cells_added`` at 200, twice the estimate; sign-off counts the cells of
the final layout that the start lacks, so the 266 cells removed do not
offset it. The cone was then changed (runs eco2-01 to eco2-06: the
``reach`` increment in place of a borrow into the ``oldest`` subtraction,
the lane's detect moved from the residual's D nets to the difference
bits, and the taps): it holds 83 cells and 28 taps, 111, above the
estimate and within the goal. The fix stage added no buffer.

Results of ECO 2
~~~~~~~~~~~~~~~~

On the layout of run final-09 (commit af0e9be, release 1.5), which is
byte for byte the layout of development run eco2-08 and was built on a
release 1.4 block byte for byte that of run final-08: 111 cells added (83
of the cone, 28 taps; the fix stage added no buffer), 266 removed, none
resized or moved, 589 nets rerouted; setup +12.5 ps at SS and hold +6.3
ps at FF in shift, +8.9 ps in func, as in release 1.4; equivalence with
the synthesis of the patched RTL and the RTL match pass; the cases window
and windows pass in sign-off's runs of the extra bench. The other figures
are in the README and runs/final-09.rst.

Functional ECO 3
----------------

Release 2.1 removes the limit of row W1 (the design review, second
functional ECO): for about three cycles after a configuration packet
commits a change of COARSE, INT_DELAY or BRANCH_EN, release 2.0 judged a
read against a mix of the old and the new configuration. ECO 3 is made as
after a tape-out. Every cell of release 2.0, its place and the fill stay
as they are, and the fix is wired from spare cells in metal alone. The
RTL, testbench, cases, model and flow of release 2.0 do not change, so
``make`` still rebuilds its routed database; ECO 3 is a script on that
database, its source changes are the patches in ``eco/eco3/``, which
``make eco3-sources`` applies to a copy in ``build/ntc-eco3/src``, and
its sign-off configuration is ``signoff/ntc-eco3.toml``.

The mixed read
~~~~~~~~~~~~~~

Let the commit cycle c be the core cycle in which the parser loads the
live configuration (``cfg_load``), so that the new fields hold from c + 1.
The buffer receives a read in cycle r, one cycle after the scheduler issues
it. The read's sample time comes from the scheduler's ``delay`` register,
that is from the configuration of cycle r - 2, and ``in_window`` is
evaluated in cycle r + 1 from ``cfg_int_delay`` of r + 1 and
``max_delay_q``, which holds the largest enabled INT_DELAY of cycle r. A
read is therefore judged by the old configuration alone for r <= c - 1, by
the new one alone for r >= c + 3, and by a mix for r = c, c + 1 and c + 2.

Keeping the configuration of each read's issue would need a copy of the
four INT_DELAY fields, 24 flip-flops, against one spare flip-flop a group;
the groups within reach of the buffer and the parser hold four. ECO 3
therefore makes the three reads return zero, as a sample outside the
window does, and only after a packet that can move the window: one with a
COARSE or a DELAY command, or with an ENABLE command that changes
BRANCH_EN (here called a window commit):

.. list-table::
   :header-rows: 1

   * - cycle in which the buffer receives the read
     - window commit
     - any other packet
   * - r <= c - 1
     - judged by the old configuration
     - judged by the one configuration
   * - r = c, c + 1, c + 2
     - returns zero
     - judged by the one configuration
   * - r >= c + 3
     - judged by the new configuration
     - judged by the one configuration

Any other packet changes none of the three fields, so no read can mix. An
ENABLE command is compared with the staged BRANCH_EN (four bits), so a
packet that changes only ADAPT_EN, or sends BRANCH_EN again, blanks
nothing. A COARSE or DELAY command blanks its three cycles even where it
writes the value already held, since that compare would take 34 more bits
than the spares within reach can make; a DELAY that changes only
FRAC_DELAY therefore blanks as well. Blanking only the branch that a
command changes would not help: COARSE moves every branch, and INT_DELAY
or BRANCH_EN move the largest delay, against which every branch's read is
judged.

The same commit leaves one more cycle mixed. ``reach`` adds the live
COARSE to ``max_delay_q``, which is a cycle older, so in cycle c + 3
``oldest`` holds the new COARSE with the old largest INT_DELAY. Where a
packet changes COARSE and the largest delay in opposite directions, the
base reacted to that value in release 2.0: it took one step and cleared an
entry that both the old and the new window contain (down a step when
COARSE rises by as much as the largest delay falls, clearing the top
entry, which a sender at full lead has written; up a step in the other
case, clearing the old bottom while a branch still needs it). ECO 3 keeps
the base from taking a step in that cycle, so it follows only the old and
the new ``oldest``.

The cost is at most three reads a commit, one a cycle, so at most one
reference sample on each of three branches; two window commits a few
cycles apart can blank two reads of one branch. The zero enters that
branch's history like any sample outside the window: the fine delay uses
it for the branch's next four samples and the lag window for LAGS - 1
more, so up to 3 + LAGS residuals of each such branch (five at LAGS = 2)
are computed with it, and a snapshot taken over them carries it into the
coefficients until the forgetting factor has worn it off. A packet that
lands in an idle gap of the receive words blanks nothing. Latency,
throughput and the update timing do not change. A payload beat that the
parser takes in cycles c + 1 to c + 3 is still judged against the old
window; where the commit moves the window down, a sample that lay at the
old top and beyond the new one is then cleared as the base follows, and
reads as zero as any sample that has left the window does.

The patch
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - patch
     - content
   * - ``eco/eco3/rtl.patch``
     - ``window_cmd`` in the parser, set on a COARSE or DELAY beat, or an
       ENABLE beat whose BRANCH_EN differs from the staged one, taken in
       CONFIG, and cleared in CHECK; ``cfg_window_commit``, the commit of a
       well-formed packet with it set; the three-stage ``commit_q`` in the
       buffer, which clears ``out_select`` while any stage is set and keeps
       the base from deciding a step while ``commit_q[2]`` is set
   * - ``eco/eco3/model.patch``
     - the reference model, which takes each packet's fields at the read
       where each lands and blanks the reads of a window commit, and the
       generator of the case ``commits``
   * - ``eco/eco3/landings.patch``
     - where each commit of the case ``commits`` lands among the buffer
       reads, written by ``make eco3-landings`` from a simulation
   * - ``eco/eco3/cases.patch``
     - the cases ``origin``, ``lead`` and ``bottom`` (rows W2, W3, W11)
   * - ``eco/eco3/tb.patch``
     - a probe bound into the parser and the buffer, which fails a run of
       ``commits`` whose commits land elsewhere than its landing file
       says, and the bench's generated runs, which take a residual made
       from a blanked read near a window commit (three a version at most)

``window_cmd`` and ``commit_q`` have no reset, since spare flip-flops have
none. The parser passes CHECK before any commit, which clears
``window_cmd``, and ``commit_q`` is clear three cycles into a core reset,
whose shortest length is 16 cycles. In four-state simulation an unknown
``window_cmd`` is masked by ``cfg_load``, which is low through a reset,
so neither register can carry an unknown to an output; the four-state
check (``make checks``) runs the patched RTL through a reset. Synthesis of the patched RTL at
release 2.0's effort (``make eco3-synth``, high) gives 97,919 cells by
synthesis's own count (97,893 by sign-off's), against 99,696 for release
2.0's RTL, so the size goal of 100,000 holds for the patched RTL as well;
synthesis draws the netlist anew for any change of the text, and the
first form of the patch gave 99,764. The delivered netlist
is release 2.0's, rewired.

The cone in spare cells
~~~~~~~~~~~~~~~~~~~~~~~

The cone is built on the routed database's own nets. The parser already
decodes each command beat for its staging registers, so ``window_cmd``
takes three of those decodes, and it compares the beat's BRANCH_EN with
the staged one from the registers' own outputs. The load of the live
configuration is the enable term of ``u_parser.u_cfg_gate`` without the
reset. The read hit is the register ``u_align.read_hit_q``, whose
inverted output the cone gates in place of the inverter that fed the four
bank selects, and the base's hold term is the one that the three step
registers of the base already share.

.. list-table::
   :header-rows: 1

   * - net of the release
     - function
   * - ``_084259_``
     - COARSE beat taken in CONFIG, or CHECK
   * - ``_084198_``
     - ENABLE beat taken in CONFIG, or CHECK
   * - ``_084435_``
     - DELAY beat taken in CONFIG
   * - ``net3723``
     - parser state CHECK
   * - ``_006463_`` to ``_006466_``
     - inverted outputs of ``u_parser.queue[0]`` to ``[3]``, the beat's
       BRANCH_EN
   * - ``_015515_`` to ``_015518_``
     - inverted outputs of ``u_parser.stage_branch_en[0]`` to ``[3]``
   * - ``_072155_``
     - ``cfg_load``
   * - ``_016655_``
     - inverted output of ``u_align.read_hit_q``
   * - ``_037355_``
     - ``read_hit_q``, which fed the four bank selects
   * - ``_098815_``, ``_098816_``
     - the base's hold term (moving, flush or no distance) and its
       inverse, which fed the step registers' logic

Every spare flip-flop has only an inverted output, so the first two
stages of the chain are followed by a spare inverter, which keeps each
register's polarity that of the RTL. Twenty-five spares from four groups
make the cone; distances are Manhattan, between cell centres, in um:

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs (distance)
     - loads (distance)
   * - ``spare_g088_xor2_0``, ``spare_g095_xor2_0``
     - beat and staged BRANCH_EN differ, bits 0 and 1
     - queue bit (5.1, 6.2), staged bit (26.7, 22.5)
     - NOR (12.6, 1.5)
   * - ``spare_g088_xnor2_0``, ``spare_g095_xnor2_0``
     - beat and staged BRANCH_EN agree, bits 2 and 3
     - queue bit (8.8, 5.1), staged bit (26.4, 21.9)
     - NAND (3.4, 8.8)
   * - ``spare_g095_nor2_1``
     - bits 0 and 1 agree
     - the two XOR (12.6, 1.5)
     - NAND (10.7)
   * - ``spare_g088_nand2_0``, ``spare_g095_inv_1``
     - bits 2 and 3 disagree, and its inverse
     - the two XNOR (3.4, 8.8); the NAND (12.0)
     - inverter (12.0); NAND (12.3)
   * - ``spare_g088_nand2_1``
     - BRANCH_EN changes
     - NOR (10.7), inverter (12.3)
     - AOI22 (11.3)
   * - ``spare_g095_aoi22_0``
     - neither a COARSE beat nor an ENABLE beat that changes BRANCH_EN
       (B2 on the group's TIEHI)
     - ``_084198_`` (14.4), the compare (11.3), ``_084259_`` (18.4)
     - AOI22 (12.4)
   * - ``spare_g088_nor2_1``
     - neither a DELAY beat nor ``window_cmd``
     - ``_084435_`` (14.0), inverter (1.7)
     - AOI22 (0.4)
   * - ``spare_g088_aoi22_0``
     - next ``window_cmd``, cleared by CHECK (B2 on the group's TIEHI)
     - the AOI22 and NOR above (12.4, 0.4), ``net3723`` (4.2)
     - flip-flop (2.7)
   * - ``spare_g088_dff_0``, ``spare_g088_inv_0``
     - ``u_parser.window_cmd``
     - AOI22 (2.7); flip-flop (4.9)
     - inverter (4.9), commit NOR (15.3); NOR (1.7)
   * - ``spare_g088_inv_1``
     - inverted ``cfg_load``
     - ``_072155_`` (4.5)
     - commit NOR (10.7)
   * - ``spare_g095_nor2_0``
     - ``cfg_window_commit``
     - the two inverted terms (10.7, 15.3)
     - flip-flop (3.2)
   * - ``spare_g095_dff_0``, ``spare_g095_inv_0``
     - ``u_align.commit_q[0]``
     - NOR (3.2); flip-flop (4.8)
     - inverter (4.8); second stage (25.4), NOR (45.7)
   * - ``spare_g008_dff_0``, ``spare_g008_inv_0``
     - ``u_align.commit_q[1]``
     - inverter (25.4); flip-flop (4.7)
     - inverter (4.7); third stage (12.7), NOR (15.6)
   * - ``spare_g013_dff_0``
     - ``u_align.commit_q[2]`` (inverted output)
     - inverter (12.7)
     - NAND (4.6), base NAND (43.1)
   * - ``spare_g013_nor2_0``, ``spare_g013_nand2_0``
     - neither of the first two stages; any stage set (``|commit_q``)
     - the two inverters (45.7, 15.6); NOR (1.2), third stage (4.6)
     - NAND (1.2); NOR (1.0)
   * - ``spare_g013_nor2_1``
     - ``read_hit_q && !(|commit_q)``
     - ``_016655_`` (24.4), NAND (1.0)
     - the four bank-select AND4 cells (2.5 to 3.2)
   * - ``spare_g095_nand2_0``, ``spare_g095_nand2_1``
     - base holds (its hold term or ``commit_q[2]``), and its inverse (a
       NAND2 with both inputs joined)
     - ``_098816_`` (9.4), third stage (43.1); the NAND (0.3)
     - step-up NOR (9.2); step-down and jump AND3 (9.9, 9.2)

The four AND4 cells (``_160923_`` to ``_160926_``) take the gated hit on
the pin that ``_037355_`` fed; the inverter ``_125174_`` then drives
nothing and stays in place, as no cell may be removed. The step-up NOR
(``_183800_``) takes the gated hold term in place of ``_098815_``, and the
step-down and jump AND3 cells (``_183803_``, ``_186067_``) its inverse in
place of ``_098816_``. The list of used spares, each connection and the
RTL signal that it carries is ``eco/eco3/spares.tsv``; the layout script,
the stage's audit, the spare check and the run records all read it.
Groups 88 and 95 lie beside the parser's decode and the base's step
registers, group 13 beside the bank selects, and group 8 halfway between,
where the chain's second stage breaks the 45.7 um from group 95 into
register-to-register hops.

The estimate
~~~~~~~~~~~~

The plan's one estimate of the nets that ECO 3 reroutes, made from the
list before the first ECO 3 run: 28. They are the seven existing signal
nets that gain or lose a pin (the six sources above and ``_037355_``), the
15 nets on the spares' outputs, and the tie nets of the groups whose spares
give up inputs (the TIELO net of groups 88, 95, 8 and 13, and the TIEHI net
of group 88, which gains the AOI22's B2, and of group 13, which loses the
NAND2's inputs). The goal bounds ``nets_rerouted`` at 56, twice the
estimate. The estimate holds only if no other net is rerouted, which the
way the nets are routed is meant to ensure (below).

The review of the plan and the first sign-off run then grew the cone by
ten spares after the estimate (rows V1 and V10 in the design review,
second table of ECO 3): the compare of BRANCH_EN (nine cells, in place of
one NOR2) and the base's hold (two). The estimate was not made again; the
cone as built changes 49 nets: the 28 above, the eight outputs of the
beat's and the staged BRANCH_EN, the base's hold term and its inverse,
ten more spare outputs, and the TIEHI net of group 95.

Routing in metal alone
~~~~~~~~~~~~~~~~~~~~~~

The router, run on a routed database, rips up and reroutes neighbours of
the nets that it routes, clock trunks among them, whatever their wire type
or dont_touch. The script (``eco/eco3/route.tcl``) therefore routes in a
scratch session read from the base DEF: it connects the spares as the list
says, turns every other signal net into special wiring with the same shapes,
which the router only avoids, removes the wiring of the changed nets, and
routes those alone (global route, then detailed route with the flow's
layers and iterations). ``eco/eco3/splice.py`` then takes the changed
nets, connections and wiring, from the scratch DEF into the base DEF and
leaves every other line as it was; it stops if a changed net is missing or
left unrouted, and writes the wire of the changed nets on each layer
before and after. The spliced DEF is read into a database of its own, and
the last stage (``eco/eco3/final.tcl``) checks the placement, audits the
spares, writes the DEF, netlist and parasitics, times both modes at both
corners as the base flow's last stages do, and writes the new paths'
slacks. Nothing is resized or buffered: a path short of slack could be
served only by a spare buffer or another choice of spares.

Timing
~~~~~~

Every new path starts and ends at a register of ``core_clk``. In release
2.0's own extraction, the nets that the cone taps have large setup slack at
SS (the COARSE, ENABLE and DELAY terms 244.8, 277.5 and 215.2 ps, CHECK
202.0 ps, ``cfg_load`` 314.8 ps, and the path from ``read_hit_q`` to the
bank selects 547.0 ps), so the new wire, up to 46 um, and two gates cost a
small part of it. The base's step registers have about 96 ps at SS, and
their hold term passes two spare NAND2 cells 9 um away. Hold at FF is the
check that matters: the chain's hops are a clock-to-output, an inverter and
up to 25 um of wire, and the spare flip-flops are sinks of the ungated
``core_clk`` tree, unscheduled, as are the parser's and the buffer's
registers. The chain runs from group 95 to 8 to 13; group 8's flip-flop is
clocked earlier than group 95's, and group 13's later than group 8's, by
about 15 and 9 ps at SS in that extraction, so the hop from group 8 to 13
has the least hold. The last stage writes the setup slack at SS and the
hold at FF (both modes) and SS of every used flip-flop's D and every moved
pin (``new_paths.tsv``); each must be positive, and a hop short of hold
would take a spare buffer of its group or a flip-flop of another group.

The spare flip-flops
~~~~~~~~~~~~~~~~~~~~

The four used flip-flops are DFFHQNx1 on leaves of the ungated ``core_clk``
tree, as every spare flip-flop has been since release 2.0; none is in a
scheduled group, and the registers that they exchange data with
(``u_parser.state``, the parser's queue and ``u_align.out_select``) are
unscheduled too, so no offset changes. They have no reset and no scan
path. After a core reset ``window_cmd`` is unknown until the next CHECK,
which comes before any commit, and ``commit_q`` is zero three cycles in. In
shift and capture the four hold unknown values: ``commit_q`` can blank the
bank selects in a capture cycle, which then cannot be justified to 1, and
``commit_q[2]`` holds the base's step registers. Pattern generation must
therefore mask ``window_cmd`` and load ``commit_q`` with zero by three
capture cycles in which the parser is not in COMMIT before it counts on the
bank selects or the base; with fewer, the faults in the whole fan-in of the
bank selects (``in_window``, the bank decode and ``read_hit_q``) and of the
base's step logic become untestable, not only those of the cone. The scan
chains do not change, since the spares were never in them, and the faults
on the cone itself can be observed only through the bank selects and the
base; stuck-at faults on the cone's 25 cells and the nets between them are
not covered by scan, and no pattern generation was run.

Checks once spares are used
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The spare check (``make check-spares``) and the stage's audit take the
  list: a used spare must carry exactly its listed connections, with its
  other inputs still on its group's ties; the count and mix of each group
  are those of the floorplan, the used spares count as logic cells, and
  the reach is judged over the unused spares alone, with the used ones
  listed. The base
  flow's audit (``audit_spares`` in ``flow/load.tcl``) is unchanged, since
  the base flow is; ECO 3's last stage audits by the list.
- Equivalence must pair the four used flip-flops with
  ``u_parser.window_cmd`` and ``u_align.commit_q``, whose polarity they
  keep; sign-off's equiv pairs registers by name, so its reference carries
  the spare flip-flops' names for them (section Results of ECO 3), and the
  unused spares stay outside the proof as before. Two consecutive commits are always
  separated by a CHECK, which clears ``window_cmd``, since the parser runs
  HUNT, CHECK, CONFIG and COMMIT in that order; window commits are
  therefore at least four cycles apart.
- The structure check sees the used spares as logic like any other cell.
- The clock check counts the four among the unscheduled sinks, as before.

Steps
~~~~~

1. ``make eco3-sources``: the patched copy, its cases written again.
2. ``make eco3-synth``: synthesis of the patched RTL, the reference of the
   equivalence checks (files.synth).
3. ``make eco3-route``: the scratch session and the splice.
4. ``make eco3-final`` and ``make eco3-gds``: the spliced database, its
   audit, timing and GDS.
5. ``make signoff``: the sign-off command on ECO 3's layout, then the
   project's checks on it; ``make signoff-base`` runs the sign-off command
   on release 2.0.

The [frozen] table
~~~~~~~~~~~~~~~~~~

Against release 2.0's routed DEF, which the base flow rebuilds: ports,
pins, pin order, outline, placement, base layers (every cell in its place,
fill too) and the clock tree are kept, with no exception. Goals:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
at 0, and ``nets_rerouted`` at most 56.

Results of ECO 3
~~~~~~~~~~~~~~~~

On the layout of run final-13 (commit 2fdd3fc, release 2.1), built from a
clean checkout on a release 2.0 block byte for byte that of run final-12:
no cell added, removed, resized or moved, 49 nets rerouted (goal 56), and
every kept item of the [frozen] table unchanged. The scratch session
routed the 49 nets with no router violation in about 15 seconds, and the
splice left every other net's lines of release 2.0's DEF as they were.
Wire of the changed nets, before and after, by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - before (um)
     - after (um)
     - vias before, after (from the layer below)
   * - M2
     - 53.1
     - 11.3
     - 191, 215
   * - M3
     - 57.1
     - 13.3
     - 162, 194
   * - M4
     - 39.6
     - 142.6
     - 39, 173
   * - M5
     - 5.5
     - 223.1
     - 4, 165
   * - M6
     - 16.0
     - 188.7
     - 4, 72
   * - M7
     - 0.0
     - 22.3
     - 0, 12

The block's wire grows from 744,527 to 744,958 um. The new paths, in the
last stage's own extraction (``new_paths.tsv``):

.. list-table::
   :header-rows: 1

   * - pin
     - setup at SS (ps)
     - hold at FF, func and shift (ps)
   * - D of ``spare_g088_dff_0`` (``window_cmd``)
     - +284.1
     - +38.3
   * - D of ``spare_g095_dff_0``, ``spare_g008_dff_0``, ``spare_g013_dff_0``
       (``commit_q``)
     - +295.5, +537.9, +605.0
     - +21.5, +21.9, +12.4
   * - the four bank selects' AND4 inputs (gated hit)
     - +417.8 to +433.8
     - +44.3 to +45.6
   * - the step registers' inputs (base hold)
     - +48.8 (jump), +50.5 (step down), +89.6 (step up)
     - +42.6 to +54.1

The hop from group 8 to group 13 has the least hold, +12.4 ps at FF, as
the plan expected. The block's worst paths are release 2.0's: sign-off
reads +24.9 ps of setup at SS and +8.8 ps of hold at FF, both modes. The
77 offsets keep a worst SS error of 9.7 ps, and the core_clk tree 354.5 ps
of insertion (mid arrival) with 35.6 ps of skew, as before.

Sign-off's equiv compares the layout's netlist with the synthesized
patched RTL register by name, so ``make eco3-synth`` writes a copy of that
netlist whose four new registers carry the names of the spare flip-flops
that hold them (``eco/eco3/name_registers.py``, from the list): equiv then
passes 6 of 6. Without the names it paired neither side's four and failed
on the seven registers that they feed (run eco3-02). The project's own
equivalence search of the netlist against the patched RTL did not decide
within its 1,800 s budget in three forms (release 2.0's hints, the patched
synthesis's hints with the spare flip-flops named after the RTL registers,
and release 2.0's hints with the names and registers left free after
reset), each exit 2, which fails; ``make eco3-equiv`` is kept but not run
by ``make signoff`` or CI, and sign-off's equiv and RTL match stand.

ECO 3 in the sources
--------------------

Release 2.2 carries ECO 3 in its sources. The RTL change, the model and
generator, the bench's changes with the commit probe, and the cases
commits, origin, lead, bottom and transient, which release 2.1 kept as
patches, stand in ``rtl/``, ``model/``, ``tb/`` and ``tests/``. The RLS
engine and all other sources are release 2.0's with that patch and the
power gates of release 2.2 (Power recovery, section Measures). The
synthesized netlist of the folded sources (commit f12fe8c), before the
gates were added, was proved equal to release 2.1's patched RTL (exit 0 in
39 s), and ``make equiv-fold`` repeats that proof in ``make signoff`` and
CI (exit 0 in 42 s in run final-15).

ECO 3's scripts, patches, list of used spares and sign-off configuration
stand at release 2.1's commit 2fdd3fc, and ``make signoff`` at that commit
rebuilds release 2.0's block, applies ECO 3 and runs the sign-off command
on release 2.1.
Release 2.2's flow builds its layout from the RTL, so ECO 3's four
registers (``u_parser.window_cmd`` and ``u_align.commit_q[2:0]``) are
ordinary scan flip-flops in the chains, on the ungated ``core_clk`` tree,
and are loaded in shift like any other register. The limits for pattern
generation in section The spare flip-flops apply to release 2.1 alone. No
spare cell is used, and the spares are one unused pool again (Floorplan,
section Spare cells).
