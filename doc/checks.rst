Lijiang-NTC own checks
======================

Sign-off judges timing, layout and function of the routed block, but a few
of the block's targets lie outside it. Each of these is measured by a short
script in ``checks/`` or by a run of the testbench with a probe, which
prints one summary line and exits with a nonzero status on a miss. A
missing input file, a line that cannot be parsed, a tool error or a
time-out is a failure as well. ``make signoff`` runs them after the
sign-off command, whatever its verdict, and ``make -k checks`` runs all of
them on their own, except the commit landings, which ``make
commit-landings`` and ``make rewrite-landings`` run alone. Simulator
command lines are kept in ``tools/sim.mk``.

A check whose target is not met yet has a row in signoff/pending, keyed
by its make target (``rls-cells`` for check-area). After each check,
``checks/pending.py`` reads that row: a failure that the row lists is
printed as OPEN and passes, an unlisted failure fails, and a row under
which the check passes fails as well, so that a met target leaves no stale
row. ``make signoff`` fails when the sign-off command fails (items that
signoff/pending lists leave it at SIGNOFF OPEN, which passes) or when a
project check or proof fails that no row lists.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - target
     - limit
     - input
   * - clock_tree
     - check-clock
     - core_clk insertion delay and skew, at SS and FF
     - 380 ps and 60 ps
     - routed DEF, sign-off SPEF, offset list
   * - offset_table
     - check-clock
     - scheduled offsets against extracted arrivals
     - 15 ps of schedule at SS, 100 ps of nominal at SS and FF, 60 ps of
       spread in a scheduled group at SS
     - routed DEF, sign-off SPEF, offset list
   * - hold_buffers
     - check-hold-buffers
     - area of hold buffers and delay cells
     - under 7% of standard-cell area
     - routed DEF and LEF
   * - slvt_share
     - check-slvt
     - SLVT cells
     - at most 28% of standard cells, printed against the plan's 22%
     - routed DEF and LEF
   * - xcheck
     - check-xcheck
     - control outputs known after reset, in four states
     - no X or Z
     - RTL
   * - scan_shift
     - check-scan
     - every scan chain shifts
     - all 16 chains return the pattern
     - routed netlist, chain list
   * - unit_cells
     - check-area
     - synthesized cells of the RLS engine
     - at most 20,000 at LAGS = 2
     - unit table of the synthesis that keeps the units apart
   * - spare_cells
     - check-spares
     - spare cells: count and mix by group, ties, open outputs, fixed
       placement, reach of each kind
     - the settings ``SPARE_*`` of ``flow/config.mk``; every kind within
       22 um of every logic cell
     - routed DEF and LEF (the placed DEF in CI)
   * - gate_probe
     - check-gates
     - clock edges of the gated FIFO register file pins and sample-pipeline
       stages against the loads that they carry
     - no edge that a load does not account for
     - RTL, four bench runs with the gate probe
   * - commit_landings
     - commit-landings
     - where each configuration commit of the commits case lands among
       the alignment buffer's reads
     - every commit where the locked landing file puts it
     - RTL, the commits case's stimulus rebuilt by the reference model
   * - rewrite_landings
     - rewrite-landings
     - the same for the rewrites case
     - every commit where the case's landing file puts it
     - RTL, the rewrites case's stimulus rebuilt by the reference model

Clock tree
----------

Arrivals are read by ``checks/clock_arrivals.tcl``, in one timer session
for each corner. It reads the SS or FF Liberty of all three threshold
flavors and the macro views, the routed DEF, the SPEF that sign-off
extracted for that corner (``build/signoff/ntc/parasitics/CORNER.spef``)
and ``constraints/func.sdc``, and propagates the clocks. A loaded net
without parasitics stops the session, because it means a SPEF of another
layout (dangling outputs are never annotated, so they are not counted).

The sinks are the clock pins of every register and macro that the rising
edge of core_clk reaches. The arrival of a sink is taken midway between
its early and late arrival, as sign-off does for clock latency, so the 5%
derates cancel.

Each register is written with the clock gate that it hangs behind, if
any, and each gate's group gets a row of its own at the mean arrival of its
registers, named by the gate's ``GCLK`` pin.

The insertion delay is the latest arrival of any register or macro,
scheduled ones included. The skew is the spread of arrivals over the sinks
without a scheduled offset: a scheduled macro pin and every register of a
scheduled group are left out. Both are judged at each corner.

The 380 ps limit is compared with the mid arrival of the latest sink,
the same reading as the offsets and the skew, because the limit bounds
the nominal tree and the 5% derates are a margin on paths, not a longer
tree. The summary line prints that figure as "mid arrival, judged" and,
beside it, the OCV-late arrival of the same sink (its late arrival with
the 5% derate) as "not judged". On release 1.3 the two were 352.6 ps and
380.6 ps at a register of a group scheduled 40 ps late.

Three mean ``core_clk`` arrivals appear in the documents, and they differ
by what is read:

.. list-table::
   :header-rows: 1

   * - reading
     - sinks
     - parasitics and port driver
   * - the eco stage of the flow (``eco: mean core_clk arrival``)
     - registers and macro pins without an offset
     - the flow's own extraction of the eco stage's database, the SDC's
       ``BUFx2_ASAP7_75t_R`` at the clock port
   * - the offset table (this check)
     - registers and macro pins without an offset
     - sign-off's extraction of the final layout
       (``parasitics/SS.spef``), the SDC's driver
   * - sign-off's clock figure
     - the clock's registers, as sign-off takes their mean for the port
       budgets
     - sign-off's own extraction and timer, the port driver of the
       limits (``BUFx2_ASAP7_75t_R``)

On release 1.3 (run final-07) these were 298.1 ps, 301.6 ps and 305.2 ps.

The clock-tree stage lists its scheduled offsets in
``build/ntc/cts/offsets.tsv``, a tab-separated file with the header line
``instance pin offset_ps reason``. A macro is listed by its clock pin and a
register group by its gate's ``GCLK`` pin. A sink listed twice, a listed
sink that the clock does not reach, or an entry without a reason fails
both clock checks.

Scheduled offsets
-----------------

The offset of a scheduled sink is its arrival minus the mean arrival of
the sinks without an offset, at the same corner; a group's arrival is the
mean of its registers. At SS it must lie within 15 ps of the scheduled
value, and at both corners within 100 ps of zero. The scheduled value
itself must also be within 100 ps, and a group's registers must lie
within 60 ps of each other at SS. The check writes the
hand-off table ``build/ntc/signoff/offsets.rst`` with every entry, its
arrival and offset at each corner, its error at SS and its reason. A
missing offset list fails. A list with only the header line passes, and
the table then says that nothing is scheduled.

Before a routed layout exists, ``CHECK_PARASITICS=estimate`` times a placed
DEF from placement estimates. The summary lines and the table then say
that the figures are estimates.

Hold buffers
------------

Hold repair names its buffers ``hold`` followed by a number, and the check
counts every instance whose name starts with ``hold``. Cell areas come
from the LEF sizes of the masters in the routed DEF. The standard-cell area
excludes macros, taps, fill and decap. An instance with the prefix whose
master is not a buffer, inverter or delay cell fails the check, and so
does a layout with no hold buffer at all, because hold repair always
inserts some on this block and none means a wrong prefix or an unrepaired
layout.

SLVT share
----------

SLVT cells are those whose master name ends in ``_SL``. The share is a
count over the standard cells of the routed DEF, taps, fill and decap
left out. A master without a threshold suffix fails the check. The check
fails over the specification's 28% and prints the share against the
threshold voltage plan's 22% as well (Floorplan, section Threshold
voltages), with the LVT and RVT shares.

RLS engine size
---------------

``make area`` synthesizes the design with the flow's settings but keeps
the units apart, and ``flow/area_breakdown.py`` writes the table of cells by
unit and by function (run records area-01 and area-02). The check reads the
row of ``u_rls`` in that table. A table without that row, a row that stands
twice and a line that cannot be parsed fail it.

Four-state simulation
---------------------

``tb/xcheck_tb.sv`` instantiates the RTL with the macro and kit cell
models of ``tb/models``. The model of the clock gate cell holds its
enable in a latch that is transparent while the clock is low, as the
cell's Liberty describes it. Every input is driven with a known value
from time zero.
Three cvt_clk cycles after power-up, all three resets are asserted
together, and each is released after its minimum length (16 core_clk,
4 cvt_clk and 4 fh_clk cycles). Receive words arrive in three cycles out
of four, with a slot marker every 128 words. The fronthaul stream carries
one configuration packet that enables every branch and its adaptation,
followed by sample packets in time order. From the first edge after its
reset is released, each control output is sampled at every rising edge of
its clock for 4,000 cycles (``XCHECK_CYCLES``).

.. list-table::
   :header-rows: 1

   * - output
     - sampled on
   * - res_valid, res_slot, res_update
     - cvt_clk
   * - fh_ready
     - fh_clk
   * - scan_out
     - scan_clk

The check passes only when the bench prints its passing summary and the
simulator exits with 0.

Scan shift
----------

``tb/scan_tb.sv`` runs the routed netlist with scan_mode and scan_en at 1
and the functional clocks held low. The kit supplies behavioural models for
its RVT cells only, so ``checks/cell_models.py`` writes a copy of each model
for the L, R and SL flavors, and an empty module for each tap, fill and
decap cell. Specify blocks are off and the clock tree runs in zero time.
Every flip-flop and latch output is given a 10 ps delay, so that a register
behind a deeper branch of the tree does not take its neighbour's new value
on the same edge.

The chain lengths come from the stitch stage's list
``build/ntc/scan_stitch/scan_chains.tsv``, with the header line
``chain length first last``. A random pattern of the longest length plus
64 cycles is shifted into all 16 chains at once. Each chain must return
every bit after exactly its listed length. The SDFH scan flops have only an
inverting output, so a chain returns the pattern inverted when its length is
odd. The polarity is measured, and the summary gives the number of
inverting chains. A chain that returns unknown bits, returns the pattern
after another length, or does not return it fails the check.

Spare cells
-----------

The check reads the DEF's components and nets and the LEF sizes. It groups
the ``spare_`` cells by their group number and kind, and fails when the
group count or any group's mix differs from the settings, when a spare
input is open or on a net that no tie cell drives, when a spare output is
connected (a flop's clock input must be connected), when a tie net reaches
outside its group, or when a spare is not fixed in the DEF. For each kind it
measures the largest Manhattan distance, centre to centre, from any logic
cell to the nearest spare of that kind, and fails above the reach. Logic
cells are all standard cells but spares, fill, taps, decap, macros and the
port buffers on the pins (the floorplan document, section Spare cells). It
prints the count, area and reach of each kind and the spares' share of the
standard-cell area.

Given the list of the spares that a metal fix uses (``SPARE_USED``), it
requires each listed pin of a used spare to be on its listed net and judges
the spare's other pins as before. The used spares then count as logic
cells, and the reach is measured to the unused spares alone. The used ones
are printed with their connections. Release 2.2 carries ECO 3 in its RTL
and uses no spare, so the check runs without a list. ECO 3's list of used
spares and its own targets (``make eco3-*``) stand at release 2.1's commit
2fdd3fc, where release 2.1 is rebuilt and checked.

Clock gates
-----------

``make check-gates`` runs the testbench on the RTL with the gate probe
(``tb/ntc_gate_probe.sv``), which is bound into the nine FIFOs and into the
lane, the basis generator, the fine delay and the lag window. A gate whose
enable is stuck at 1 changes no value at the ports, so it is found only by
counting clock edges. The check runs the bench four times: the workload
run on the workload case, and the runs reset_cvt, reset_fh and reset_core,
which assert a reset in mid-stream. Each side and gate is counted from the
first reset that it sees.

At each side of a FIFO, every clock edge at the register file's pin must
match a move of that side's pointer. A read edge while the FIFO holds no
word fails, and in a cycle that clears an open side's pointer at most one
edge is allowed. A pointer move without an edge fails as well. No gate of
the sample pipelines may at any time have more clock edges than the
samples that entered its unit plus the cycles in which a reset or flush
alone opens it. A side or gate that sees no reset, or a probe bound to
other than the nine FIFOs and one of each unit, fails the run.

A run passes when the simulator exits with 0, its log holds ``BENCH
PASS`` and no ``BENCH FAIL``, and the probe reports its groups. The check
prints one line for each run with its verdict and the number of groups
reported, and fails if any run fails.

Commit landings
---------------

Where a configuration commit lands among the alignment buffer's reads comes
from a simulation of the RTL, so the commits case locks it in its landing
file (``tests/cases/commits/landings.hex``, Test cases, section Files).
``make commit-landings`` copies the RTL, testbench, model and cases, rebuilds
the case's stimulus with the reference model, and runs the bench on the
copy with the commit probe, which writes each commit's landing and compares
nothing. The check then writes a landing file from that run and the
stimulus's digest and compares it byte for byte with the locked one. It
fails when the bench does not pass, when the run writes no landing, or when
any line differs. On release 2.2's RTL it prints "47 commits land as
tests/cases/commits/landings.hex says".

Failures seen
-------------

Each check was run on a bad input and failed. The clock and cell checks ran
on a placed layout with a scratch clock tree and hold repair, timed with
placement estimates; the rows for scheduled groups ran on the routed
layout of run skew-05, with its extracted arrivals or offset list edited. The scan shift ran on the placed netlist, and the
four-state simulation and the gate probe on the RTL. The three rows that
read ECO 3's routed DEF or its list of used spares belong to release 2.1,
whose list stands at commit 2fdd3fc.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - spare_cells
     - a copy of a routed DEF with the 12 covering groups deleted (run
       spares-01)
     - FAIL, 149 groups against 160 set, every kind over 22 um (up to
       27.1 um)
   * - spare_cells
     - a copy with one spare input left open (run spares-01)
     - FAIL, input spare_g020_nor2_0/A is open
   * - spare_cells
     - the routed DEF of the release layout with the port buffers counted
       as logic cells
     - FAIL, every kind but nand2 over 22 um (up to 26.1 um for dff)
   * - spare_cells
     - ECO 3's routed DEF without the list of used spares
     - FAIL, 68 problems, the first ``input spare_g008_dff_0/D is on
       eco3_commit_first, which no tie cell drives``
   * - spare_cells
     - ECO 3's routed DEF with a list that puts ``spare_g013_nor2_1/A`` on
       ``_037355_``
     - FAIL, ``used spare_g013_nor2_1/A is on _016655_, not _037355_``
   * - spare_cells
     - release 2.0's routed DEF with ECO 3's list
     - FAIL, 70 problems, the first ``used spare_g008_dff_0/D is on
       spare_g008_lo, not eco3_commit_first``
   * - clock_tree
     - scratch clock tree built with the kit's default clock wire
     - FAIL, SS insertion 491.7 ps
   * - clock_tree
     - one unscheduled sink made 70 ps late
     - FAIL, SS skew 94.2 ps
   * - clock_tree
     - SPEF of another layout
     - FAIL, 134,030 loaded nets without parasitics
   * - offset_table
     - one entry scheduled 20 ps from its arrival
     - FAIL, -20.0 ps off schedule at SS
   * - offset_table
     - no offset list
     - FAIL, cannot read the list
   * - clock_tree
     - one register of a scheduled group made 70 ps late
     - FAIL, SS insertion 413.0 ps; the skew, 42.5 ps, leaves the group
       out
   * - offset_table
     - the same
     - FAIL, the group's registers spread over 71.8 ps (3.6 ps before)
   * - clock_tree, offset_table
     - offset list naming a gate that the layout does not have
     - FAIL, the scheduled sink is no sink of the clock
   * - hold_buffers
     - every buffer and inverter renamed with the hold prefix
     - FAIL, 13.14% of standard-cell area
   * - hold_buffers
     - placed layout before hold repair
     - FAIL, no instance named hold*
   * - slvt_share
     - every RVT cell changed to its SLVT twin
     - FAIL, 62.56% SLVT
   * - slvt_share
     - DEF cut short
     - FAIL, fewer components read than declared
   * - slvt_share
     - release 1.2 layout (run final-06)
     - PASS at 27.05%, printed as over the plan's 22%
   * - xcheck
     - copy of ntc_cvt_port with the reset of res_valid removed
     - FAIL, res_valid unknown until the first residual
   * - scan_shift
     - netlist with one scan input tied low in chain 13
     - FAIL, chain 13 does not return the pattern
   * - scan_shift
     - chain list with chain 3 one flop short
     - FAIL, chain 3 returns the pattern after 1,078 cycles
   * - unit_cells
     - a unit table without the row of ``u_rls``
     - FAIL, no row for u_rls
   * - gate_probe
     - copy of the RTL with the enable of the lane's stage-4 gate held
       at 1
     - FAIL, ``gate g_stage[4].u_stage_gate has 1 clock edges against 0
       samples and 0 reset or flush cycles``
