Power recovery
==============

Release 2.2 lowers the workload power of the block without changing any
value at the ports or any figure of the sign-off command other than power. Release 2.1
(run final-13) draws 124.55 mW by sign-off's power figure at TT on the
workload run, and the specification's fixed share of the 26 macros is 48 mW
of it. The breakdown that this plan starts from is in the clocking
document, section Power. The goal is 118.0 mW or less, about 5% below
release 2.1, judged with release 2.1's power settings, workload case,
activity source and corner.

Where the power goes
--------------------

Of the 76.5 mW that the instance table of the workload run carries beside
the fixed macro share, the 17,886 flip-flops draw 24.5 mW, the macro clock
pins 22.8 mW, the clock tree's leaf buffers 6.7 mW, repair and hold
buffers 4.5 mW and the rest of the logic about 18 mW. A flip-flop's clock
pin costs about 1.58 uW at full rate even when its data never changes
(``u_align.valid``, 1,024 registers, 1.62 mW, outputs changing in 0.03% of
the cycles), and each sink's share of the leaf buffers is about 0.38 uW
(6.66 mW over 17,700 sinks). A register that is clocked in a cycle in which
it loads nothing therefore wastes about 1.9 uW for that cycle.

Release 2.1 already gates every macro pin on ``core_clk`` and 6,424
registers in 101 groups. About 11,300 registers run on the free clock:
3,148 in the lane, 2,341 in the RLS engine, 1,584 in the alignment buffer,
894 in the coefficient store, 676 in the basis generator, 557 in the fine
delay, 339 in the parser and 192 at the lag window's output. A
fakeregfile macro charges 1.345 pJ on each clock edge, rising and falling,
so a clock side that is not gated costs 0.66 mW on ``cvt_clk`` and
1.05 mW on ``fh_clk`` whatever it carries.

The workload run holds 15,716 branch samples in 24,290 ``core_clk``
cycles, so a sample pipeline carries data in 64.7% of the cycles and 35.3%
are empty. The receive and residual FIFOs are accessed on 88.8% of the
``cvt_clk`` edges and the fronthaul FIFO on 30.4% of the ``fh_clk``
edges.

Measures
--------

Each measure adds gates of the existing wrapper (``ntc_clock_gate``, the
kit ICG with ``scan_en`` on its test enable). The estimate is the
registers' off-share times 1.9 uW a register, or for a macro side the
edges saved times 1.345 pJ, less 1.4 uW for each new gate that runs at full
rate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 10 20

   * - id
     - groups
     - enable
     - estimate
     - function
   * - P1
     - ``cvt_clk`` sides of the receive and residual FIFOs (8 macro pins)
       and the ``fh_clk`` side of the fronthaul FIFO
     - the write or read of that side
     - 1.33 mW (0.59 + 0.73)
     - kept: an unread register file port holds its last word, where the
       model gives an unknown word
   * - P2
     - ``u_align.valid``, 32 groups of 32 entries
     - reset, a full clear, a step clear or a mark in the group
     - 1.85 mW
     - kept: every bit keeps its own conditions
   * - P3
     - stage registers of the lane, the basis generator, the fine delay
       and the lag window's output (about 4,500 registers)
     - the valid tag of the data that the stage loads, with the stage's
       reset and flush
     - 3.0 mW (35.3% of 4,500 x 1.9 uW)
     - changed: a stage holds in an empty cycle where release 2.1 loaded
       a value that no reader uses
   * - P4
     - groups with a load condition of their own that load rarely: parser
       queue and staging words, coefficient store write and read words and
       entry tags, alignment queue and bank write words, scheduler delays,
       RLS tokens (about 1,600 registers)
     - the group's own load condition, with its reset
     - 2.0 mW (70% of 1,600 x 1.9 uW, since the counters among them load
       on every sample)
     - kept in functional mode, where ``scan_en`` is 0
   * - P5
     - the RLS engine's multiply pipelines (about 1,850 registers)
     - the token that carries data into each stage
     - 1.7 mW if half their cycles are empty; made only if P1 to P4 fall
       short
     - changed, as P3

P1 to P4 give 8.2 mW by these estimates, 116.4 mW against the goal of
118.0 mW. The new gates, about 80, add about 0.1 mW and some cells.

The sum leaves 1.6 mW for what the estimates miss. The estimates count
the registers' clock pins and leaf buffers only. Data power is taken as
unchanged.

Weighed and not made
--------------------

* Hold buffers: the 10,122 hold buffers of release 2.1 (4.66% of the cell
  area) draw 0.94 mW in all, so fewer, larger delay cells could save a
  few tenths of a mW at most. The cause of the hold need is reported by group
  (``make hold-report``) on the new layout, and the repair keeps release
  2.1's settings.
* Threshold voltage: the standard cells leak 0.29 mW at TT, 3.35 mW of the
  3.64 mW of leakage being the macros'. Using SLVT only where slack needs
  it cannot move the TT figure by more than a few hundredths of a mW. The
  flow's recovery of SLVT cells stays as in release 2.1.
* The clock tree: a gate's registers get a subtree of their own below it,
  so a closed gate also stops its leaf buffers, which P2 to P5 count. A
  shallower tree above the gates is not attempted in this release.

Hazards
-------

* Reset: the enable of each new gate holds every event that writes its
  group in release 2.1, not only the reset. For ``u_align.valid`` these are
  the reset, the full clear (which a cvt reset and the start-up sequence
  raise), a step clear and a mark. A gate with a reset term is open while
  its unit's reset or flush is asserted, so its registers take their reset
  values as before, and the start-up sequence after the core reset loads
  through the same conditions as in release 2.1. The benches' runs with a
  cvt reset and an fh reset in mid-stream (bench runs reset_cvt and
  reset_fh, cases windows and commits) cover these.
* Enables: the enable of a P3 gate is the valid tag register of the stage
  before, so it settles early in the cycle, and a sample that enters the
  pipeline in a cycle is loaded by stage 2 in that cycle through the gate
  whose enable is the lane's input valid. A configuration commit or slot
  marker changes only groups of P4, whose enables are their load
  conditions of release 2.1. A delayed copy of the configuration that
  loads in every cycle has no load condition of its own and is not gated,
  since a gate on the commit would hold the old value.
* Scan: ``scan_en`` opens every gate in shift, so each chain shifts as
  before. In capture the gates follow their functional enables, so a P3
  register whose tag is 0 holds where release 2.1 captured its data input.
  No test patterns exist for this block, so none is invalidated.
* Timing: clock-gating setup is checked at each gate's clock pin, one
  subtree earlier than its registers. The schedule of offsets is derived
  again on the new tree by the rule of the clocking document (section
  Scheduled offsets), which gives a gated group an offset only where one
  side has 50 ps to spare and keeps hold at FF and the enable's setup at
  zero or more. A group without an offset is brought within 8 ps of the
  ungated mean by the tree step, and hold repair serves the rest. Hold
  buffers stay under the specification's 7% of the cell area, and their
  count and area are reported with the release.
* Hold at FF between a gated group and its ungated neighbours follows from
  the same steps and is judged by sign-off's hold check.
* Read ports: an unread register file port holds its last word in the
  layout, where the model gives an unknown word. The residual outputs
  load only in the cycle after a read, so neither shows at the ports.

Verification
------------

The locked testbench runs on the RTL and at gate level with every case and
the probe run of the commits case. The equivalence search against release
2.1's RTL compares the ports from reset and does not pair registers. For
P2 and P4, whose registers keep their next-state functions, and for P1,
whose macro pins are compared with a changed clock, its verdict is
recorded as run. The groups of P3 and P5 hold where release 2.1 loaded,
and a difference appears only after the FIFOs open, some 500 core cycles
from reset, so where the search does not decide, these groups rest on the
benches, and the gap is listed. The last netlist of the flow is proved
equal to the new RTL.

Results
-------

The release layout (run final-15, commit 1737fca) draws 112.48 mW by
sign-off's power figure on the workload run at TT, 12.07 mW (9.7%) below
release 2.1's 124.55 mW and 5.52 mW under the goal. ``make
power-breakdown`` split both runs in the same way (clocking document,
section Power). Each unit's total holds its registers, logic, gates and
macros; the tree's buffers are counted apart.

.. list-table:: Estimates against results (mW)
   :header-rows: 1

   * - measure
     - units compared
     - estimate
     - release 2.1
     - release 2.2
     - saved
   * - P1
     - receive, residual and fronthaul FIFOs
     - 1.33
     - 36.18
     - 34.88
     - 1.30
   * - P2 and P4
     - alignment buffer, coefficient store, parser, scheduler
     - 3.85
     - 22.58
     - 19.68
     - 2.90
   * - P3
     - lane, basis generator, fine delay, lag window
     - 3.0
     - 22.94
     - 19.06
     - 3.88
   * - P5
     - RLS engine
     - 1.7
     - 23.16
     - 20.36
     - 2.80
   * - none
     - clock tree
     - counted in the measures
     - 8.62
     - 7.82
     - 0.80
   * - none
     - snapshot queue, hold buffers, ports, spares
     - none
     - 11.07
     - 10.68
     - 0.39
   * - all
     - the block
     - 9.88
     - 124.55
     - 112.48
     - 12.07

P3 and P5 saved more than estimated, since a stage that holds in an
empty cycle also stops the logic behind it from switching, which the
estimates left out, and the RLS engine's pipelines were idle in more
cycles than the half that P5 assumed. P2 and P4 saved less than
estimated: some of P4's groups load on most samples, and the new gates,
107 in all, draw power of their own. The first layout of the gated RTL without
P5 (run power-02) had already reached 114.56 mW.

The clock network fell from 45.55 to 35.97 mW: the register clock pins
from 17.44 to 9.84 mW, the macro clock pins from 19.32 to 18.00 mW and the
tree from 8.62 to 7.82 mW, while the gates rose from 0.17 to 0.32 mW. Of
the 17,906 registers and spare flops, 13,440 now sit behind 199 gates
(6,424 behind 101 in release 2.1).

The hold buffers rose from 10,122 (835.0 um2, 4.66% of the cell area) to
12,639 (1,024.5 um2, 5.61%), and draw 0.91 mW as before (0.94 mW).
``make hold-report`` follows each buffer to the pin that it serves:

.. list-table:: Hold buffers by the class of pin served (runs final-13 and final-15)
   :header-rows: 1

   * - class
     - release 2.1
     - release 2.2
   * - scan inputs, the shift hop from the previous flop
     - 5,652
     - 8,120
   * - other register data inputs
     - 1,518
     - 1,665
   * - other logic ahead of register inputs
     - 2,117
     - 2,109
   * - macro inputs
     - 399
     - 258
   * - synchronizer first stages
     - 345
     - 399
   * - chains that end in several classes
     - 91
     - 88

Nearly all of the rise is on the scan hops. The chains are stitched by
location, so a hop often runs from a flop of one gated group to a flop of
another group or of the ungated tree, whose leaves now arrive apart by up
to the tree's skew, and the hop's hold at FF is the clock-to-output time
less that difference. Fewer, larger delay cells on these hops, or chains
that keep a gated group together, were weighed and not made in this
release; the buffers stay under the specification's 7%.

The threshold voltages were left to the flow, which gives
SLVT to 16.96% of the cells (15.57% in release 2.1).
