final-10: first whole sign-off of release 2.0 (failed)
=====================================================

Run final-10 was the whole sign-off of commit b00fef2 from a clean
checkout beside the lock, ``make signoff SIGNOFF_ARGS="--record -j 8"``,
43 minutes (wall time by ``/usr/bin/time``, peak memory 14.8 GB; CI ran
beside it for part of the time). The synthesized netlist and the routed DEF
were byte for byte those of the development build. The command gave::

    SIGNOFF FAIL ntc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the one failing item::

    fail port_skew/func/SS/core_clk: 0.042681 ns (at most 0.037035), u_rls.front_u[106]$_DFF_P_/CLK at 0.2573, mean 0.3; 1 of 28 port registers over

Every other check passed, among them slack (+23.6 ps setup at SS, +7.3 ps
hold), equiv, rtl (1,734 of 55,462 compare points on random cycles),
structure with no entry for the spares, drc (85 of 425 windows), lvs, ir,
power (124.8 mW), goals (99,670 synthesized cells by the command's count),
coverage (97.6% lines, 94.8% branches) and mutants (93.3% and 80.0% by the
design's own bench, survivors 12, 104, 105, 108 and 109 as in release 1.5).
Check lines: runs/signoff/final-10-verdict.txt. The project's checks did not
run, since make stops at the command's failure.

Cause: run skew-04's schedule gave the RLS engine's front operand group
(``u_rls.u_front_u_gate``, 168 registers) an offset of -40 ps for its
output setup (18.7 ps at the tree against 466.4 ps of input setup). The
scan stitch had made ``u_rls.front_u[106]``, a register of that group, the
first register of chain 10, so it is the port register of ``scan_in[10]``,
whose clock the port skew limit holds within 5% of the period (37.0 ps) of
the mean arrival. The group came 42.7 ps early.

Fix (commit caf1723): the schedule takes a list of held-out groups with
their reasons (``flow/offset_holdouts.tsv``), and the front operand group is
on it. The list now has 78 offsets. The placement, which the list does not
reach, is unchanged, and the flow was run again from the tree stage.

Before this run, the structure check alone was run on the development
build of the same layout with an ``[[allow]]`` entry for the constant
outputs of ``spare_*`` in ``signoff/ntc.toml``. It failed::

    FAIL  structure    6 of 7 items passed, 42 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

so the configuration names the spares in a comment and has no entry for
them; without it the check passed here with no finding on any spare.
