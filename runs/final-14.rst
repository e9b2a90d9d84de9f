final-14: first release candidate of release 2.2 (failed)
==========================================================

Run final-14 was the whole sign-off of commit 6b5eece (every power measure,
P1 to P5, and the schedule of run skew-06) from a clean clone of main
beside the lock, ``make signoff SIGNOFF_ARGS="--record -j 8"``. The flow
and the command took 48 minutes wall time. The command failed on one
check::

    SIGNOFF FAIL ntc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL match stopped before it compared anything: ``read_slang: these
cells are in no Liberty file and no [[macro]]: $mem_v2``. Six arrays of
the RTL (the coefficient store's job state, job counts, job sets and read
words, and the lane's snapshot terms and sets) have rows clocked by
separate gates, and the command's reader keeps each such array as a
memory that it cannot map to flip-flops. Commit 568539a declares them as
packed arrays. Its synthesized netlist differs from 6b5eece's only in the
names of those registers (98,819 cells both), its bench passes, and its
netlist is equivalent to its RTL.

Since make stops at the command's failure, the project's checks were run
by hand on the layout with the command's extraction. Four failed:

.. code-block:: text

   clock_tree: FAIL SS insertion 378.1 ps mid arrival, judged (OCV-late arrival 407.9 ps, not judged) at u_coef.g_branch[1].g_copy[1].words[71]$_SDFF_PP0_/CLK, skew 60.8 ps over 13677 sinks; ...
   offset_table: FAIL 94 scheduled offsets, worst SS error 28.4 ps; 5 misses, first: u_align.g_port[1].u_address_gate.u_gate/GCLK -23.0 ps off schedule at SS ...
   spare_cells: FAIL 8 problems, first: a logic cell lies 22.2 um from the nearest buf, over 22; ... largest reach 25.9 um (dff), target 22 um
   unit_cells: FAIL u_rls 34,901 synthesized cells, limit 20,000

The hold buffers (14,709, 6.55% of the cell area), SLVT cells (17.48%),
four-state check, scan shift through all 16 chains and the gate probe
passed.

Causes:

* Skew: the ungated registers alone spread over 59.5 ps (297.1 to
  356.5 ps), against 35.6 ps over every unscheduled sink in release 2.1.
  The tree builder reported a skew of 31.1 ps for core_clk (release 2.1:
  21.8 ps) and a latency of 311.0 to 342.1 ps (295.7 to 317.6 ps), with the
  new gates' subtrees in the tree, and routing added the rest. Its skew
  limit of 40 ps allowed that.
* Offsets: five of the 94 groups ended 19.5 to 28.4 ps from their
  schedule: the bank address gates of alignment banks 1 to 3 (+40 ps
  scheduled, +17 ps reached), the coefficient store's read word of branch
  1 (-40 ps, -11.6 ps) and the parser's lead (+30 ps, +10.5 ps).
* Spares: the 160 groups, 12 of them placed to cover the furthest cells,
  left a logic cell 25.9 um from the nearest spare flip-flop after the
  repairs moved cells.

Fixes for the next run (commit f4439c0): the tree builder's skew
limit 25 ps; the five groups held out of the schedule with their reasons;
176 spare groups, 28 of them covering.

.. list-table:: Sign-off's figures of run final-14
   :header-rows: 1

   * - figure
     - value
   * - workload power
     - 111.62 mW (internal 42.62, switching 17.32, leakage 3.68, clock
       6.96, sequential 15.43, combinational 19.74, macro 69.49)
   * - setup at SS, hold at FF
     - +16.9 ps; +8.8 ps (func), +8.9 ps (shift)
   * - static drop
     - 0.60% (4.19 mV)
   * - synthesized cells, cell area, wire length
     - 98,793, 18,339 um2, 769,330 um
   * - bench, coverage, mutants
     - 17 of 17; lines 98.7%, branches 97.0%; 100% and 75% (control)
