eco2-01 to eco2-08: the second functional ECO on the routed block
=================================================================

Development runs of ECO 2 (the ECO plan, section Functional ECO 2) in the
working checkout, on the routed block of release 1.4 that ECO 1's stages
rebuilt (its DEF and netlist byte for byte those of run final-08, checked
after ECO 1's make file changed, which redid its stages). Each run is
``make eco2-final`` with the cone and scripts of its row; the flow's
figures come from the final stage's own extraction
(``build/ntc-eco2/final/summary.rpt``), which reads 6.0 ps of setup at SS
for release 1.4's own worst path (a coefficient copy) where sign-off reads
12.5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS (flow)
     - result
   * - eco2-01
     - first RTL patch: ``oldest`` less the scheduler's ``newest_lag`` as a
       borrow into bit 0 of its subtraction; ``in_window``; the parser's
       CHECK decoded from its state register; the lane's detect from the
       residual's D nets; ECO 1's placement by the mean of the neighbours
     - -41.0 ps at ``u_align.oldest[30]``
     - the borrow put ``cancel_mode`` and ``branch`` (two gates) in series
       with the 32-bit ripple subtraction; ``res_word[0]`` -28.3 ps and
       ``[16]`` -18.8 ps (the detect three gates behind the residual's D
       nets); ``max_delay_q[3]`` -8.1 ps (``cfg_int_delay`` loaded by the
       multiplexer's long wires). 65 cells added, 268 removed
   * - eco2-02
     - ``reach`` plus ``newest_lag`` of the next cycle (the scheduler's
       next state), nearest-pin placement, the lane's detect from the
       saturation selects and the difference bits
     - -139.6 ps at ``u_align.reach[10]``
     - the D net of ``branch[0]`` drove an unbuffered wire to the buffer
       (its gate 120 ps), and the cone's synthesis, told that the net came
       early, made the increment a ripple behind it
   * - eco2-03
     - ``reach`` + 4 (no scheduler signal in the buffer); the parser's hold
       gate given ``newest_lag`` and CHECK from the state register
     - -18.2 ps at ``u_parser.packet_time[17]``
     - ``u_parser.state[0]`` clock-to-output 122.7 ps under the new load;
       ``max_delay_q[3]`` -14.0 ps
   * - eco2-04
     - taps (a buffer beside the driver) on the 24 ``cfg_int_delay``
       outputs and on ``cancel_mode`` and ``branch``; the parser's bit 0
       cleared after HUNT, with no state decode
     - +6.0 ps (release 1.4's path)
     - 111 cells added, 266 removed, no buffer from the fix stage;
       ``signoff --only slack,electrical``: both pass; frozen could not
       read the netlist, since a tap and its net had the same name
   * - eco2-05
     - the patch's nets named ``eco2_net_*``
     - +6.0 ps
     - as eco2-04; the review then found the window one sample low before
       the origin (row W2)
   * - eco2-06
     - ``reach`` + the next state of ``cancel_mode`` (its D net, tapped)
     - -104.0 ps at ``u_align.reach[8]``
     - the cone's synthesis, given the D net at 300 ps, chained the
       increment behind it; the net arrives at 866 ps
   * - eco2-07
     - the cone's constraints give the D net and ``reach``'s adder 580 ps
     - -11.3 ps at ``u_align.reach[10]``
     - the adder's lower bits come early, the upper late
   * - eco2-08
     - the adder's arrivals bit by bit from release 1.4's slacks
     - +6.0 ps (release 1.4's path); hold +9.1 ps FF func, +8.5 ps FF
       shift
     - 111 cells added (83 of the cone, 28 taps), 266 removed (ECO 1's two
       copies), 0 resized, no buffer from the fix stage; equivalent to the
       patched RTL in 41 s; the layout of the release

The lane before and after, in the flow's reading at SS (``res_word`` D
pins; release 1.3 the layout of final-07, release 1.4 of final-08):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 (ECO 1's copies)
     - ECO 2 (eco2-08)
   * - ``res_word[0]``, ``res_word[16]``
     - 102.0, 96.2 ps
     - 23.8, 7.6 ps
     - 75.1, 72.3 ps
   * - worst of ``res_word[31:17]``, bit 26
     - 61.0 ps (bit 30), 62.8 ps
     - 28.9 ps (bit 27), 30.3 ps
     - 55.2 ps (bit 30), 57.5 ps
   * - the lane's worst register input
     - not read
     - 7.6 ps (``res_word[16]``)
     - 18.9 ps (``u_lane.digit_one[1][0][8]``)

ECO 1's copies loaded the ``sample`` and ``total`` registers that the
subtractor reads, and the release 1.4 residual bits lost 20 to 33 ps to
that; removing them gave back 20 to 27 ps, and the new bit 0 of each
component, three gates behind the saturation's selects, sits within a few
picoseconds of its neighbours. The cost elsewhere, in the same reading
(release 1.4, then eco2-08): ``u_align.max_delay_q[3]`` 17.8 to 14.3 ps
(the taps' load on ``cfg_int_delay``), ``u_align.oldest`` 30.2 to 28.8 ps,
``u_parser.packet_time`` 25.0 to 23.9 ps, ``u_align.reach`` 97.1 to 13.0
ps (the increment by the late next state of ``cancel_mode``),
``u_align.out_select`` 102.8 to 53.4 ps (``in_window``), the scheduler's
``branch`` 135.7 to 134.4 ps and ``cancel_mode`` 134.6 to 120.6 ps (its D
net tapped).

Sign-off of the eco2-08 layout in the working checkout (``signoff run
signoff/ntc-eco2.toml -j 8``, 41 minutes): every check passed but record
(no row for ntc-eco2 in runs/signoff.csv yet), design and coverage. Those
two failed because the patched sources were written again while they ran
(a make file of ECO 2 had changed, and another make call regenerated the
copy), so ``len.hex`` of a case was missing for a moment; run again alone
with ``--only design,coverage`` on the same sources, both pass (design 14
of 14, coverage lines 97.6% and branches 94.8% by the design's own
bench). Figures of that run: setup +12.5 ps SS, hold +6.3 ps FF shift,
+8.9 ps FF func, +21.8 ps SS; cells added 111, removed 266, resized 0,
moved 0, nets rerouted 589; mutants 96.7% of all and 80.0% of control
(survivors 12, 104, 105, 108 and 109, none in the logic that ECO 2
changes); IR drop 1.09% at 125.1 mW; DRC (85 of 425 windows), LVS,
equivalence with the patched synthesis, RTL match and frozen pass.
