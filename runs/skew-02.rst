skew-02 to skew-06: building the schedule
=========================================

Five development runs of the whole flow, each at 8 threads in a build
folder of its own, led from the schedule's first form to the one that
release 1.3 uses. Figures from the flow's own extraction come from the eco
stage's log and ``build/ntc/eco/route.tsv``; sign-off figures only where
sign-off ran.

skew-02: macros hung higher on the register tree
------------------------------------------------

The first schedule (59 offsets: 26 macros early, the rest late groups) moved
each early macro's gate up the register tree to the net that brought it
closest to its offset, as release 1.2 did for the four receive FIFOs. Many
taps climbed to the trunk: the second-level net of ``core_clk`` carried 14
loads and 444 um of wire (80 fF), and its delay rose to 72 ps. Once
extracted, the mean arrival of the unscheduled sinks was 340.1 ps against
296.0 ps in release 1.2, which left no room for late offsets under the
380 ps limit. The run was stopped in the eco stage.

skew-03: a branch of their own for the early macros
---------------------------------------------------

The early macros were moved to a branch of their own, built by the tree
builder from a root buffer beside the clock mux. On the release 1.2 RTL:
mean arrival 290.9 ps, every offset within 5 ps of its schedule in the
flow's extraction but one accumulator (13.3 ps), leakage recovery by the
rule on slack 27.05% to 17.13% SLVT, setup +6.6 ps in the flow's
extraction (+5.5 ps for release 1.2 on the same reading).

skew-04: new coefficient unit
-----------------------------

The same flow on the coefficient unit whose reads are bounded by
construction (99,141 synthesized cells): mean arrival 295.5 ps, SLVT
20.42% after recovery, setup +7.8 ps in the flow's extraction. Hold
buffers on macro inputs fell from 574 (run final-04's layout) to 278, and
those on scan inputs rose from 4,404 to 4,901, the cost of the late groups'
scan hops in shift mode. The hold buffer total was 8,876 against 8,966.

skew-05: schedule after the review, first sign-off
--------------------------------------------------

With the rule as reviewed (82 offsets) the whole sign-off ran, with
``make signoff SIGNOFF_ARGS="-j 6"``: 27 checks passed, setup +19.0 ps at
SS and hold +9.5 ps at FF, and two failed. ``constrained`` found 22 macro
clock pins without a clock in shift mode: the branch had been tapped on
the net between the tree's root buffer and the clock mux, which carries
``core_clk`` only, so shift mode left the early macros unclocked. ``record``
found the wire length 4% over the recorded figure. The project's offset
check failed 11 offsets, all late term groups, up to 20.5 ps late: once
routed, gated groups came out up to 33 ps later against the mean than
their estimates.

skew-06: branch from a copy of the mux, sinks landed early
----------------------------------------------------------

The branch now starts at a copy of the ``core_clk`` mux with the same
inputs, so it carries ``scan_clk`` in shift mode; the buffer between each
early macro's gate and its pin was taken out (about 20 ps); sinks are left
at most 5 ps late before routing; and the eco stage swaps a group's
buffers together and takes out a delay buffer above a gate that stays
late. Built ahead of these changes on the branch tapped ahead of the mux,
the early macros scheduled at -70 ps came out 16 to 19 ps late in the
flow's final extraction, and one term group stayed 17.3 ps late after its
swaps until the eco stage took out its delay buffer (then -4.7 ps). On the
corrected branch the macros arrived 42 to 51 ps ahead of the mean at the
earliest, before routing, against the -50 to -70 ps that the reviewed rule
asked for. Early offsets were therefore held to 40 ps, which release 1.3
uses (run final-07).
