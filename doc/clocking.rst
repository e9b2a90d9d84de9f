Clocking
========

Lijiang-NTC has three functional clocks and one test clock. Each functional
clock port enters a clock mux (``ntc_clock_mux``), which passes ``scan_clk``
instead while ``scan_mode`` is high. Every register and macro clock pin of a
domain hangs on one buffer tree that is driven by the output of its mux, so
in shift mode ``scan_clk`` runs through the same three trees.

.. list-table::
   :header-rows: 1

   * - clock
     - port edge
     - period
     - sinks (registers, macro pins)
   * - ``core_clk``
     - north
     - 740.7 ps
     - 17,178 and 26
   * - ``cvt_clk``
     - west
     - 4.069 ns
     - 612 and 8
   * - ``fh_clk``
     - south
     - 2.56 ns
     - 116 and 1
   * - ``scan_clk``
     - north
     - 10 ns
     - the three muxes

The register counts are those of the synthesized netlist of release 2.2
(section Clock gates), with the spare flops that the flow adds after
synthesis. The 17,178 ``core_clk`` registers are 17,002 scan flops and the
176 spare flops (``spare_g*_dff_0``, Floorplan, section Spare cells). ECO
3's four registers (``u_parser.window_cmd`` and ``u_align.commit_q``) are
among the scan flops, as ordinary registers of the ungated tree
(Functional ECOs, section ECO 3 in the sources). The spare flops are
unused sinks of the ungated tree and lie outside the scan chains. The
macro pins are the clock pins of the matrix, coefficient, alignment and
snapshot banks and the read and write clocks of the FIFO register files.
Every macro pin, on all three clocks, is behind a clock gate of its own.

Tree structure
--------------

The trees are built after detailed placement, from the placed database,
from the three functional clock ports through the muxes and through the
register groups' clock gates. The muxes are first moved next to their
clock ports, given their LVT cell and kept whole: copies of a mux split its
tree behind several roots, which the root delay of the short trees below
cannot follow (run cts-01). The builder balances the branches behind the
gates against the rest and may copy a gate whose registers are spread.
``scan_clk`` reaches the muxes through a root buffer of its own.

Every macro clock pin, on all three clocks, is driven by its own clock
gate, which serves as the pin's leaf cell and is placed 1 um outside the
macro's pin edge. The gate's input is an ordinary sink of the register
tree, so the macro is balanced against the registers. A pin without a gate
would get a leaf buffer of its own (``macro_clk_buf*``) in the same place,
as the ``cvt_clk`` and ``fh_clk`` sides of the FIFOs did up to release
2.1, but release 2.2 has no such pin.
Left on the clock net, the macros get a tree of their own, which on ASAP7
arrives up to 150 ps away from the registers' and costs hold buffers on
every macro input.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - tree buffers
     - ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f`` (LVT)
     - flops and clock cells share the LVT library
   * - root buffer
     - ``BUFx16f`` (LVT)
     - drives the trunk from the mux at the core edge
   * - macro leaf buffer
     - ``BUFx6f`` (LVT)
     - for a macro pin without a gate, of which release 2.2 has none (see
       the derivation below)
   * - leaf cluster
     - at most 48 sinks
     - fewest balancing buffers under the skew limit, see below
   * - clock slew aim
     - 50 ps at SS
     - under the 60 ps clock-pin limit at TT
   * - skew limit of the builder
     - 34 ps
     - at 25 ps the builder added some 700 balancing buffers on release
       2.3's placement and the latest sink came over the 380 ps insertion
       limit; from 34 to 40 ps it builds the cheaper tree with 26.0 ps of
       skew, where release 2.2's clusters of 40 gave 31.1 ps at 40 and
       missed the 60 ps budget once routed (runs final-14, final-16 and
       final-17)
   * - longest wire between tree cells
     - 100 um
     - 60 um added three levels to ``core_clk``
   * - clock wire estimate
     - M5
     - the trunks route on M4 to M7, and M5 has a third of the resistance
       that the platform assumes
   * - non-default rules
     - none
     - the trees route clean without them, and repair after the tree stops
       on some of their nets

The builder spends skew on timing unless a skew limit bounds it, so the
limit above is always given.

In shift mode ``scan_clk`` drives all three trees at once, and every
crossing between the domains and every port becomes a path of one clock.
The ``cvt_clk`` and ``fh_clk`` trees are therefore delayed at their roots,
by ``BUFx4`` buffers (LVT) after the mux, until their mean insertion is
within 8 ps of the ``core_clk`` mean. The two clocks are asynchronous to
``core_clk`` in functional mode, so the delay costs nothing there, and the
port budgets follow the trees. Without it the first routed layout missed
hold in shift by 181 ps on the FIFO synchronizers and by 77 ps at the
residual outputs.

Clock gates
-----------

Every macro clock pin, on all three clocks, and every register group that
loads only now and then is clocked through an integrated clock gate. A
fakeram or fakeregfile macro charges 1.345 pJ on each clock edge, rising
and falling, whether it is accessed or not, which is about 3.6 mW per
clock pin at 1.35 GHz. The gate is ``ntc_clock_gate``, a wrapper around
the kit cell ``ICGx5_ASAP7_75t_L``. Its latch is transparent while the
clock is low, so the enable must settle before the rising edge at the
gate's clock pin, which the timer checks as clock-gating setup. The test
enable of every gate is ``scan_en``, so that in shift every gated
register and macro sees each ``scan_clk`` edge. In functional mode
``scan_en`` is held at 0 and each gate follows its enable alone.

The enable of a macro gate is the access itself: the chip enable of an
SRAM, or the write or read of the register file on that side of a FIFO
(``wr_write`` or ``rd_read``). All nine FIFO register files are gated on
both sides, so the ``cvt_clk`` side of the receive and residual FIFOs and
the ``fh_clk`` side of the fronthaul FIFO see an edge only when a word is
written or read. An unread register file port holds its last word, where
the model gives an unknown word. The residual outputs load only in the
cycle after a read, so neither shows at the ports.

The enable of a register group is its existing load condition, with the
synchronous reset added where the group has one. Some groups keep their
own ``if`` in the code, and in the others the gate alone decides when they
load, which is the same in functional mode, where ``scan_en`` is 0. Each
term of a coefficient copy has a gate of its own and loads whenever it
opens, so the copies need no path that holds a term. The RLS engine's
terms, accumulators, gains, changes and slots, and the per-branch
histories of the lag window and the fine delay, are gated in the same
way, one gate for each piece that loads on its own. The valid bits of the
alignment buffer sit behind 32 gates of 32 entries each, and every bit
keeps its own clear and mark conditions behind them.

The stages of the sample pipelines (the fine delay, the first two stages
of the basis generator, the lag window's output and the lane's products
and snapshot fields) and the RLS engine's multiply pipelines, token
record, reduce, alpha, update and write registers are gated by the valid
tag or token of the data that they take. They hold in a cycle that
carries no sample or token, where release 2.1 loaded a value that no
reader used. Power recovery, section Measures, gives the reasons for each
group (measures P1 to P5).

.. list-table::
   :header-rows: 1

   * - gate instance (``u_gate`` inside each)
     - clock
     - enable
     - gates
   * - ``u_coef.g_store[b].u_store.u_clock_gate``, b = 0 to 3
     - ``core_clk``
     - ``ram_ce[b]``
     - coefficient store bank of branch b
   * - ``u_align.u_bank0`` to ``u_bank3``, ``.u_clock_gate``
     - ``core_clk``
     - ``bank_ce[k]``
     - alignment bank k
   * - ``u_snapshot.g_bank[i].u_bank.u_clock_gate``, i = 0 to 4
     - ``core_clk``
     - ``ram_ce``
     - snapshot bank i
   * - ``u_rls.g_bank[m].u_copy0`` and ``u_copy1``, ``.u_clock_gate``,
       m = 0 and 1
     - ``core_clk``
     - ``ram_ce[0]``, ``ram_ce[1]``
     - copies 0 and 1 of matrix bank m
   * - ``u_rx_fifo0`` to ``u_rx_fifo3``,
       ``.u_regfile.g_read_gate.u_clock_gate``
     - ``core_clk``
     - ``rd_read``
     - read clock of receive FIFO b
   * - ``u_rx_fifo0`` to ``u_rx_fifo3``,
       ``.u_regfile.g_write_gate.u_clock_gate``
     - ``cvt_clk``
     - ``wr_write``
     - write clock of receive FIFO b
   * - ``u_res_fifo0`` to ``u_res_fifo3``,
       ``.u_regfile.g_write_gate.u_clock_gate``
     - ``core_clk``
     - ``wr_write``
     - write clock of residual FIFO b
   * - ``u_res_fifo0`` to ``u_res_fifo3``,
       ``.u_regfile.g_read_gate.u_clock_gate``
     - ``cvt_clk``
     - ``rd_read``
     - read clock of residual FIFO b
   * - ``u_fh_fifo.u_regfile.g_read_gate.u_clock_gate``
     - ``core_clk``
     - ``rd_read``
     - read clock of the fronthaul FIFO
   * - ``u_fh_fifo.u_regfile.g_write_gate.u_clock_gate``
     - ``fh_clk``
     - ``wr_write``
     - write clock of the fronthaul FIFO
   * - ``u_coef.g_branch[b].g_copy[k].g_term[j].u_term_gate``
     - ``core_clk``
     - reset, a COEF packet, an update or a shadow load of term j into
       copy k of branch b
     - term j of that copy (32)
   * - ``u_coef.u_pend_gate``
     - ``core_clk``
     - ``coef_valid``
     - held COEF packet (198)
   * - ``u_coef.g_read[b].u_read_gate``, b = 0 to 3
     - ``core_clk``
     - read data of store b due (``read_data[b]``)
     - read word ``ram_q`` of store b (32)
   * - ``u_coef.g_job[b].u_job_gate``, b = 0 to 3
     - ``core_clk``
     - reset, or a step, end or start of a job of branch b
     - job, job count and job set of branch b (15)
   * - ``u_coef.u_set_gate``
     - ``core_clk``
     - reset or the start of a load
     - bank sets (32)
   * - ``u_coef.u_switch_gate``
     - ``core_clk``
     - reset, or a read with a plan
     - switch sets (16)
   * - ``u_coef.u_entry_gate``
     - ``core_clk``
     - a power state (``state_valid``)
     - slot, set and beats of the power-state queue (92)
   * - ``u_coef.u_lead_gate``
     - ``core_clk``
     - a power state or a read
     - leads of the power-state queue (64)
   * - ``u_snapshot.u_tag_gate``
     - ``core_clk``
     - ``snap_valid``
     - branch and set tags of the queue (192)
   * - ``u_rls.u_next_gate``
     - ``core_clk``
     - ``capture``
     - terms, residual, LAMBDA_SHIFT and ENERGY_FLOOR of the next
       snapshot (212)
   * - ``u_rls.u_token_gate``
     - ``core_clk``
     - a token issued or in flight
     - token record but its valid bits (218)
   * - ``u_rls.u_front_gate``
     - ``core_clk``
     - start of step 3
     - branch, set, shift and residual of the front slot (34)
   * - ``u_rls.u_front_u_gate``
     - ``core_clk``
     - first word of step 3 issued
     - terms of the front slot (168)
   * - ``u_rls.u_reduce_gate``
     - ``core_clk``
     - ``reduce_issue``
     - reduce sums and target (88)
   * - ``u_rls.g_gq[t].u_term_gate``
     - ``core_clk``
     - reduce of term t
     - gq of term t (68)
   * - ``u_rls.u_gq_gate``
     - ``core_clk``
     - ``reduce_valid``
     - magnitude of gq (16)
   * - ``u_rls.g_gs[t].u_term_gate``
     - ``core_clk``
     - fill of term t
     - block-shifted g of term t (38)
   * - ``u_rls.u_gs_gate``
     - ``core_clk``
     - ``fill_active``
     - block shift of gs (5)
   * - ``u_rls.g_gain[c].u_cycle_gate``, c = 0 and 1
     - ``core_clk``
     - k token of cycle c at stage 5
     - gains k formed in that cycle (3 x LAGS x 34)
   * - ``u_rls.g_change[c].u_cycle_gate``, c = 0 to 2
     - ``core_clk``
     - w token of cycle c at stage 5
     - coefficient changes dw of that cycle (LAGS x 36)
   * - ``u_rls.u_alpha_gate``
     - ``core_clk``
     - alpha token at stage 6
     - alpha (42)
   * - ``u_rls.u_reciprocal_gate``
     - ``core_clk``
     - alpha complete
     - divisor, gain shift and its overflow mask (75)
   * - ``u_rls.u_divider.u_step_gate``
     - ``core_clk``
     - divider start or busy
     - remainder, dividend, divisor and quotient (72)
   * - ``u_rls.u_mid_gate``
     - ``core_clk``
     - start of step 4
     - mid slot (39)
   * - ``u_rls.u_back_gate``
     - ``core_clk``
     - start of step 6
     - back slot (34)
   * - ``u_rls.g_bank[m].g_acc[t].u_term_gate``
     - ``core_clk``
     - accumulator clear, or a row or column write of term t
     - accumulator of term t in MAC m (80)
   * - ``u_rls.g_bank[m].g_stage[2].u_wide_gate``, m = 0 and 1
     - ``core_clk``
     - a token at stage 2 other than a reload
     - multiplier operands ``multiplier_a`` and ``multiplier_b`` (159)
   * - ``u_rls.g_bank[m].g_stage[2].u_narrow_gate``
     - ``core_clk``
     - a g or dw token at stage 2
     - narrow operand ``narrow_b`` (15)
   * - ``u_rls.g_bank[m].g_stage[3].u_wide_gate``
     - ``core_clk``
     - a token at stage 3 other than a reload
     - low and high products of multipliers 0 and 1 (176)
   * - ``u_rls.g_bank[m].g_third[3].u_third_gate``
     - ``core_clk``
     - a token at stage 3 other than a reload or a P token
     - low and high products of multiplier 2 (88)
   * - ``u_rls.g_bank[m].g_stage[3].u_narrow_gate``
     - ``core_clk``
     - a g or dw token at stage 3
     - low and high products of the narrow multiplier (84)
   * - ``u_rls.g_bank[m].g_stage[4].u_wide_gate``,
       ``g_third[4].u_third_gate`` and ``g_stage[4].u_narrow_gate``
     - ``core_clk``
     - as the gates of stage 3, for a token at stage 4
     - products of multipliers 0 and 1, of multiplier 2 and of the narrow
       multiplier (106, 53 and 53)
   * - ``u_rls.g_bank[m].u_part_gate``
     - ``core_clk``
     - alpha token at stage 5
     - alpha partial sum ``alpha_pair`` (36)
   * - ``u_rls.g_bank[m].u_correction_gate``
     - ``core_clk``
     - P token at stage 5
     - correction sum, correction shift and old word of MAC m (93)
   * - ``u_rls.g_bank[m].u_update_gate``
     - ``core_clk``
     - P token at stage 6
     - difference and LAMBDA_SHIFT of MAC m (59)
   * - ``u_rls.g_bank[m].u_write_gate``
     - ``core_clk``
     - initialization (``!init_done``), or a P or reload token at the
       write stage (stage 7)
     - write word of matrix bank m (34)
   * - ``u_lane.g_stage[4].u_stage_gate``
     - ``core_clk``
     - ``valid[3]``
     - real products (594)
   * - ``u_lane.g_stage[5].u_stage_gate``
     - ``core_clk``
     - ``valid[4]``
     - products (408)
   * - ``u_lane.g_snap[s].u_snap_gate``, s = 3 to 8
     - ``core_clk``
     - ``take[s-1]``
     - snapshot fields ``term_u``, ``set`` and ``snap_e`` of stage s (888
       in all)
   * - ``u_basis.u_sample_gate``
     - ``core_clk``
     - ``in_valid``
     - branch, sample and squares of stage 1 (132)
   * - ``u_basis.u_power_gate``
     - ``core_clk``
     - ``valid[1]``
     - branch, sample and power of stage 2 (50)
   * - ``u_lag_window.g_branch[b].u_branch_gate``
     - ``core_clk``
     - reset, flush or a basis set of branch b
     - lagged basis sets of branch b ((LAGS - 1) x 96)
   * - ``u_lag_window.u_out_gate``
     - ``core_clk``
     - ``in_valid``
     - output set ``out_phi`` (192)
   * - ``u_fine_delay.g_branch[b].u_branch_gate``
     - ``core_clk``
     - reset or a reference sample of branch b
     - sample history of branch b (96)
   * - ``u_fine_delay.u_tap_gate``
     - ``core_clk``
     - ``in_valid``
     - taps and tap digits (290)
   * - ``u_fine_delay.u_part_gate``
     - ``core_clk``
     - ``tap_valid``
     - inner and outer products (230)
   * - ``u_fine_delay.u_out_gate``
     - ``core_clk``
     - ``part_valid``
     - output branch and sample (34)
   * - ``u_align.g_valid[g].u_valid_gate``, g = 0 to 31
     - ``core_clk``
     - reset, a full clear, or a step clear or a mark whose address lies
       in group g
     - valid bits 32 g to 32 g + 31 (32)
   * - ``u_align.u_head_gate``
     - ``core_clk``
     - a pop, or a push into the head of the write queue
     - time and data of the queue's head (96)
   * - ``u_align.u_tail_gate``
     - ``core_clk``
     - a push into the tail
     - time and data of the queue's tail (96)
   * - ``u_align.g_port[k].u_address_gate``, k = 0 to 3
     - ``core_clk``
     - a read or a write of bank k
     - ``bank_addr`` of bank k (8)
   * - ``u_align.g_port[k].u_data_gate``, k = 0 to 3
     - ``core_clk``
     - a write of bank k
     - ``bank_wdata`` of bank k (32)
   * - ``u_scheduler.u_time_gate``
     - ``core_clk``
     - reset, flush, or the issue or start of branch 3
     - sample time (32)
   * - ``u_parser.u_head_gate``
     - ``core_clk``
     - a take, or a read into the head of the beat queue
     - head of the beat queue (64)
   * - ``u_parser.u_tail_gate``
     - ``core_clk``
     - a read into the tail
     - tail of the beat queue (64)
   * - ``u_parser.u_time_gate``
     - ``core_clk``
     - state HUNT, or a sample beat taken
     - packet time (32)
   * - ``u_parser.u_lead_gate``
     - ``core_clk``
     - state CHECK
     - lead of the packet (32)
   * - ``u_parser.u_write_gate``
     - ``core_clk``
     - a sample beat taken
     - write time and data ``wr_time`` and ``wr_data`` (96)
   * - ``u_parser.u_cfg_gate``
     - ``core_clk``
     - reset, commit of a good packet
     - live configuration (90)
   * - ``u_parser.u_stage_gate``
     - ``core_clk``
     - header check, command beat, STATE emission
     - staged configuration, STATE entries and COEF words (615)

The register counts are those of the synthesized netlist of commit
6b5eece, counted as the flip-flops whose clock net is the ``GCLK`` output
of each gate. Release 2.2 adds 107 gates to release 2.1's 127: 9 on the
``cvt_clk`` and ``fh_clk`` sides of the FIFOs and 98 on register groups.
Where the netlist holds fewer registers than the RTL declares, synthesis
removed the rest: the power-state queue's beats (92 of 96), the lag
window's output (192 of 194, ``out_branch`` removed) and the token record
(218 of 222). The 24 registers of the per-branch forgetting factors
(LAMBDA_BRANCH) hang behind the two parser gates. ECO 3's four registers
(``u_parser.window_cmd`` and ``u_align.commit_q``) are on the ungated
tree. The spare flops, which the flow adds after synthesis, hang behind no
gate and are not counted here.

.. list-table:: Gated sinks of the synthesized netlist (commit 6b5eece)
   :header-rows: 1

   * - sinks
     - gates
     - count
   * - macro clock pins, ``core_clk``
     - 26
     - 26 of 26
   * - macro clock pins, ``cvt_clk`` and ``fh_clk``
     - 9
     - 9 of 9
   * - registers, ``core_clk``
     - 199
     - 13,440 of 17,002
   * - registers, ``cvt_clk`` and ``fh_clk``
     - none
     - 0 of 728 (612 and 116)

In all, 13,440 registers hang behind 199 gates and 35 macro pins behind 35
more, against release 2.0's 6,424 registers behind 101 gates and 26 macro
pins. Release 2.1's 101 register gates now hold 6,502 registers, since the
correction gates of the two MACs also take the old word and the correction
shift. The totals were counted on the synthesized netlist, not on a
layout.

In the workload run, from 6 us on (full rate, every branch adapting), the
gated ``core_clk`` macro pins saw 16.1% of the core_clk edges on average:
0.2% at the coefficient stores, 5% at the snapshot banks, 9% at the
fronthaul FIFO, 17.5% at the receive and residual FIFOs, 22% at the
alignment banks and 39% to 40% at the matrix banks. These shares were
counted on the RTL before release 1.0, by a copy of the cell model with
counters, which is not kept. They were not counted again on release 2.0
or 2.2. The workload run accesses the receive and residual FIFOs on 88.8%
of the ``cvt_clk`` edges and the fronthaul FIFO on 30.4% of the ``fh_clk``
edges (Power recovery, section Where the power goes).

Each gate stands beside its sinks. A macro gate is placed beside the
macro's clock pin and takes the place of the macro's leaf buffer, so its
input is an ordinary sink of the register tree and its output net serves
that one pin. The tree builder puts one root buffer (``BUFx16f``) on that
net, between the gate and the pin, which the offset stage treats as part
of the sink's own clock cells. A register
gate's output gets a subtree of its own. The builder leaves a gated group
up to 25 ps after the ungated registers, so after the tree each gate's
clock input climbs the tree, a level at a time, until the mean arrival of
its registers is within 8 ps of the ungated mean, and takes a delay buffer
where a level overshoots.

Insertion and skew budget
-------------------------

The specification limits the latest ``core_clk`` sink to 380 ps of insertion
at SS and the spread of the unscheduled sinks to 60 ps. A late scheduled
offset may add up to 100 ps, so the nominal tree is held to 280 ps:

    nominal insertion <= 380 ps - 100 ps = 280 ps

The nominal ``core_clk`` tree is made of the port, the mux and five buffer
levels. At SS the port and its wire take about 4 ps, the LVT mux about 30 ps
and each level 35 to 55 ps, which is about 220 ps for the levels and 255 to
280 ps in all.

The leaf cluster sets the number of levels and, under the builder's skew
limit, how many balancing buffers it adds. At 48 sinks a cluster, 18,000
sinks make about 380 leaf clusters, and the upper levels then fit in four
more levels. Clusters of 24 sinks gave one level more. On release 2.3's
placement, clusters of 40 left the ungated registers at 366.7 to 387.9 ps
at the tree stage with 2,039 buffers, and 48 at 338.9 to 353.8 ps with
1,811 buffers and 14.8 ps of skew (run final-16); 56 gave the tree of 40.

A macro clock pin has 25 fF. The leaf buffer drives it over about 1 um of
wire, which is 26 fF in all. ``BUFx6f`` does that with a slew of 43 ps at SS,
under the 50 ps aim, where ``BUFx4`` gave 63 ps.

The release 2.0 layout (run final-12) gives these ``core_clk`` arrivals,
extracted by sign-off and read by the project's clock check midway between
the early and the late arrival, with the SDC's driver at the clock port
(the offset table's reading, Lijiang-NTC own checks, section Clock tree).
The 160 spare flops are unscheduled sinks. The mean arrival of the
unscheduled sinks is 293.7 ps at SS in the flow's own extraction in the
eco stage, and 296.5 ps at SS and 178.4 ps at FF in the offset
table.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` sinks (run final-12)
     - SS
     - FF
   * - unscheduled (15,196): earliest, mean, latest
     - 280.7, 296.5, 316.2 ps
     - 169.3, 178.4, 188.1 ps
   * - scheduled (1,988): earliest, latest
     - 253.2, 354.5 ps
     - 149.3, 207.9 ps

The unscheduled sinks spread over 35.6 ps at SS, within the 60 ps
budget, and over 18.7 ps at FF. The nominal tree stays over the
280 ps that would leave room for a 100 ps late offset, so late offsets are
held to 40 ps (section Scheduled offsets). The latest sink,
``u_coef.g_branch[2].g_copy[0].words[8]``, a register of the term group
behind ``g_term[0]``'s gate, scheduled 40 ps late, arrives at 354.5 ps, 25.5 ps under the 380 ps limit.

Scheduled offsets
-----------------

A sink can be clocked away from the mean arrival of the unscheduled
``core_clk`` sinks by up to 100 ps, which moves slack between the paths
into it and the paths out of it. An early clock gives the paths out of the
sink more setup time and the paths into it more hold margin, and takes the
same from the input setup and the output hold. A late clock does the
opposite. Only a sink with clock cells of its own can move: every macro
clock pin, behind its own gate, and every register group behind a clock
gate. The other registers share their leaf buffers with their neighbours
and keep the nominal arrival.

The schedule is derived from the slacks at the tree, after the tree is
built and before any repair (``make offset-slacks SLACK_STAGE=cts``). For
release 2.0 they were measured on a build of its own layout whose offset
list held no entry (run skew-04, Release 2.0, section Layout): setup slack at SS on the inputs and on the outputs of each macro
and gated group, and hold slack at FF in functional mode. Paths that start
and end in the same group are counted apart, since a loop through one group
gains nothing from that group's offset. Scan hops are left out, because
hold repair mends each of them with a buffer whatever the offset. The rule
of ``flow/offset_plan.py`` then gives each candidate its offset:

* A side is short when its slack is under +20 ps.
* A short setup side asks for an offset towards itself when the setup on
  the other side has over 50 ps. The offset splits the pair's slack evenly.
* A short hold side asks for the offset that brings it to +20 ps at FF when
  the hold on the other side has over 50 ps. An offset built at SS shrinks
  to about 0.6 of itself at FF, the ratio of the mean insertion at FF to
  that at SS (191 to 315 ps in release 1.2), so the offset asked for is the
  FF shortfall divided by 0.6.
* A short side whose other side has no 50 ps to spare is left to repair.
  It does not stop an offset that another side asks for, but a candidate
  that is asked early by one side and late by another gets none.
* The offset is the largest asked for, within what it takes from the
  other checks. A late offset takes hold at FF on the input side and at
  the gate's enable, both of which must stay at zero or more, and for a
  hold move the output setup must keep +20 ps. An early offset takes hold
  at FF on the output side, which must stay at zero or more, and setup at
  the gate's enable, which must keep +20 ps, as must the input setup for a
  hold move.
* Offsets are whole 10 ps steps, at most 40 ps late and 40 ps early, and
  none under 20 ps is given.

The late limit keeps a late group's latest register under the 380 ps
insertion limit. In release 2.0 (run final-12) the mean lies at 293.7 ps in
the flow's own extraction in the eco stage, the latest unscheduled sink
19.7 ps above the mean in the offset table's reading, and the
latest sink of all, a register of a group at +40 ps, at 354.5 ps
(section Insertion and skew budget).

The early limit is what the early macros' branch delivers (Lijiang-NTC
design review, row K3). Built from a copy of the clock mux and with no delay
buffer, the branch brings the macros 30.6 to 40.5 ps ahead of the mean at
the offsets stage, by the placement estimate, and in sign-off's extraction of the
release layout they arrive 30.3 to 43.3 ps early at SS, five of them 6.1
to 9.7 ps short of the -40 ps (offset table of run final-12). The
macros' input hold would ask for 50 to 70 ps. The macros therefore keep
-40 ps (21.9 to 29.1 ps early at FF in the same table), and hold repair serves the rest of their input
hold.

The rule gives 79 offsets. Two of them are held out, each with its reason
in ``flow/offset_holdouts.tsv``, which ``make offset-plan`` reads, so 77
offsets remain:

* Every macro is 40 ps early for the hold of its inputs, which was -34.3
  to -1.6 ps at FF against 172.3 ps or more of input setup and 111.9 ps or
  more of enable setup. The receive FIFO read clocks are early for their
  read paths into the lane as well (output setup -57.0 to -12.2 ps).
* 48 term groups of the coefficient copies are late for their input setup
  (from -46.8 to -18.6 ps), against 106.1 ps or more of output setup: 40
  of them by 40 ps and 8 by 30 ps. A late offset of 40 ps would take about
  24 ps of input hold at FF, more than the eight have (18.4 to 23.6 ps).
  The gates' enable setup, -43.0 to +18.5 ps at the tree, gains the same.
* The held COEF packet of the coefficient unit (``u_coef.u_pend_gate``) is
  40 ps early for its output setup (-21.9 ps).
* The next slot of the RLS engine (``u_rls.u_next_gate``) is 20 ps early
  for its output setup (-70.4 ps), as far as its output hold at FF
  (+13.2 ps) allows.
* The magnitude of gq (``u_rls.u_gq_gate``) is 40 ps late for its input
  setup (-32.3 ps), against 261.9 ps of output setup.

The two groups held out are these:

* The RLS engine's front operand group (``u_rls.u_front_u_gate``), which
  the rule puts 40 ps early for its output setup (+18.7 ps at the tree).
  It holds the first register of scan chain 10, the port register of
  ``scan_in[10]``, whose clock the port skew limit holds within 37 ps of
  the mean arrival. At -40 ps it failed that limit by 5.6 ps in sign-off
  (run final-10). Setup repair serves its output setup instead.
* The fine delay's branch 3 group (``u_fine_delay.g_branch[3].u_branch_gate``),
  which the rule puts 20 ps late for its output hold (+12.3 ps at FF at
  the tree). The tree stage's one delay buffer overshoots the 5 ps tuning
  bound and is taken back, and the eco stage's swaps left the group 18 ps
  short of its offset, over the offset table's 15 ps, in the flow's own
  extraction of the layout of commit caf1723. Hold repair serves its
  output hold instead.

No offset is given to the other gated groups, each for the reason in the
table:

* The accumulators of both MACs, both correction sums, the coefficient
  changes and alpha are short in setup on both sides, or short on one side
  with under 50 ps on the other. They lie on the chain of product,
  accumulate, correction and change, whose stages are all short at the
  tree, so skew would only move the shortage along the chain. They close
  by logic, and so does the one-cycle 40-bit accumulate, a loop through
  its own registers that gains nothing from skew.
* The front, mid and back slots, the gq terms, the parser's staged
  configuration and the lag window's branch 2 have a short hold side
  facing under 50 ps of hold on the other side.
* The live configuration of the parser and the fine delay's branches 0
  to 2 are short on one side, but the offset that they could take is under
  20 ps.
* The gains, the gs terms, the block shift of gs, the divider, the
  reciprocal, the snapshot's tags and the lag window's other branches have
  no short side.

The multiplier stages and operand registers have no gate of their own, so
they cannot be scheduled. At the tree most of them are short on both sides
too (run skew-04).

The table below gives every macro and gated group with its offset or
reason, and ``flow/clock_offsets.tcl`` holds the same offsets with the
slacks that give each one.

.. include:: schedule.rst

Early macros leave the register tree for a branch of their own. The offset
stage takes out the buffer that the tree builder put between each early
macro's gate and its pin (the gate drives the pin's 25 fF within the slew
aim), takes the clock input of the gate off its leaf net, hangs all of
them on one net driven by a copy of the ``core_clk`` mux with the mux's own
inputs, and lets the tree builder buffer that net as it does the others.
The copy carries ``scan_clk`` in shift mode as the mux does; tapped ahead
of the mux, the branch left the early macros without a clock in shift mode
(run skew-05). Each macro then gets delay buffers (``BUFx2``) ahead of its
gate until it lies close to its offset. Hung on the upper nets of the register tree instead, the
long wires to the macros slowed every register below those nets: the mean
arrival rose from 296 to 340 ps once extracted (run skew-02). A late
group's gate takes delay buffers (``BUFx4``) ahead of its clock input in
the tree stage, where the gates are balanced.

Offsets are set from estimated wires, so the eco stage on the routed block
reads every scheduled sink again from extracted wires, as the offset table
reads it (functional mode at SS, midway between the early and the late
arrival, against the mean of the sinks without an offset), and swaps the
sink's own clock cells to another threshold voltage of the same footprint,
one cell at a time, while that brings it nearer its offset, until it lies
within 5 ps (``OFFSET_TUNE_PS``). A macro's own cells run from its pin up
to the first net that it shares. A group is read as the mean of its
registers, and its own cells are the delay buffers above its gate and the
buffers that its gate drives, which are swapped together so that the whole
group moves and the skew inside it stays. Nothing moves and no wire
changes. A clock gate's RVT and SLVT cells pass no clock edge in the timer
and are not taken, and the swapped cells are kept out of the leakage
recovery that follows. The stage's log names every sink that its swaps
leave more than 5 ps off, and the offset table fails an SS entry over the
specification's 15 ps. Once routed, sinks came out later against the mean
than their estimates, gated groups by up to 33 ps (run skew-05) and early
macros by up to 19 ps (run skew-06), and a swap slows a clock cell more (LVT
to RVT) than it can speed it (LVT to SLVT). A sink therefore keeps its last
delay buffer, in the tree stage for a group and in the offset stage for a
macro, only if that leaves it at most 5 ps late, and a group climbs the
tree while it is more than 5 ps late. A sink that the swaps still leave
more than 5 ps late loses the delay buffer right above its clock gate, if
it has one, and is tuned again; the gate's clock pin joins that buffer's
input net, which is routed again with the other touched nets.

The offsets are built and tuned at SS. At FF an offset is about 0.6 of
itself, and no tolerance applies to it there; sign-off judges every path
that an offset touches by its hold at FF in both modes, and the clock-pin
slew of tuned sinks by its clock check. The offset table gives each offset
at FF, and a group's spread at SS, which must stay within 60 ps.

The hand-off table below compares every scheduled offset with its extracted
arrival at SS and FF.

.. include:: offsets.rst

Repair after the tree
---------------------

Port budgets count from the mean arrival at the registers, which the
constraints read off the built tree. The repair stage therefore sets
``::clock_tree_built`` and reads both modes' constraints again: shift mode at
SS and FF, then functional mode in scenes of its own at the same corners, so
that every repair sees all four. The macros have one typical view, which
both corners read. Shift mode is read from a copy of its constraints that
holds the scan flops' ``SE`` pins at 1 in place of the ``scan_en`` port,
since the timer passes no edge through a clock gate whose ``SE`` is held
by case analysis; so every register behind a gate is timed and repaired in
shift mode too (Lijiang-NTC integration, section Shift timing at the chip).

Before repair, each port that meets combinational logic gets a buffer
(``port_buf*``) between the two, and an output whose driver also feeds
logic gets a second one for those loads. An input whose loads lie more
than 10 um from its pin (``PORT_REACH_UM``) gets its buffer too, placed at
the pin, so that the pin's own wire stays short: a timing model lumps that
wire into the pin's capacitance, and timing repair would otherwise put its
first buffer beside the far register. In run final-12, 177 inputs have
such a buffer at the pin. These buffers are kept out of later repair. The stage then repairs slew and capacitance with 20% in hand,
then setup, then hold to 5 ps of slack. Global routing repairs once more on
the routes, and again after the rerouted nets, since a net that detours
round a crowded place can break a slew limit that it met before.

After detailed routing the eco stage extracts the block and works in this
order: it tunes the scheduled offsets, repairs hold once more at each
corner with 5 ps in hand (run hold-01 gives the reason for both margins),
recovers leakage (Floorplan, section Threshold voltages), repairs setup
paths under 10 ps by sizing in place, and routes the touched nets again.
The flow's own extraction reads setup 5 to 7 ps under sign-off's on the
same layout, so the 10 ps hold the block over sign-off's +10 ps goal.
Leakage recovery only slows cells, so it takes no hold. Sign-off then times
both modes at SS and FF with nothing repaired after it.

Power
-----

Release 2.1 (commit 2fdd3fc, the layout of run final-13) draws 124.55 mW
at TT in sign-off's workload run: internal 52.58, switching 20.32 and
leakage 3.64 mW in the cells, and 48.00 mW that the sign-off limits give
the macros for the drop analysis (``power.macro_mw``: 1.5 mW for each SRAM,
2.5 mW for each register file). ``make power-breakdown`` (``power.mk``,
``flow/power_breakdown.py``) splits it by unit and by clock network from
sign-off's instance table, its activity, the routed netlist and the TT
Liberty; run power-01 gives the full tables and the rules.

.. list-table:: Units of release 2.1 (mW, macros with their fixed share)
   :header-rows: 1

   * - unit
     - total
     - %
   * - ``u_rls``
     - 23.16
     - 18.6
   * - receive FIFOs; residual FIFOs; fronthaul FIFO
     - 16.02; 16.03; 4.13
     - 12.9; 12.9; 3.3
   * - ``u_lane``
     - 14.82
     - 11.9
   * - ``u_align``
     - 12.38
     - 9.9
   * - ``u_snapshot``
     - 9.64
     - 7.7
   * - ``u_coef``
     - 9.11
     - 7.3
   * - clock tree
     - 8.62
     - 6.9
   * - ``u_fine_delay``; ``u_basis``; ``u_lag_window``
     - 3.87; 3.30; 0.95
     - 3.1; 2.7; 0.8
   * - hold buffers (10,122, 4.66% of the cell area)
     - 0.94
     - 0.8
   * - ``u_parser``, ``u_scheduler``, ports, spares
     - 1.60
     - 1.3

A cell without a unit in its name is split over the units of the
registers and macros that its output reaches, and the clock tree's cells
over the clock pins below them.

.. list-table:: Clock network of release 2.1 (mW)
   :header-rows: 1

   * - part
     - count
     - mW
   * - tree buffers, muxes and delay cells
     - 929
     - 8.62
   * - clock gates
     - 127
     - 0.17
   * - ungated register clock pins
     - 11,462
     - 17.02
   * - gated register clock pins
     - 6,424
     - 0.42
   * - macro clock pins (26 macros)
     - 35
     - 19.32
   * - total
     - 
     - 45.55

The register pins' figures are estimates: Liberty's clock-pin energy at a
30 ps slew times the pin's activity. The gated macro pins see two edges per
access, 0.198 accesses per core cycle at each alignment bank (0.228 needed
at full rate), 0.29 to 0.30 at the matrix copies, 0.162 at the FIFOs'
``core_clk`` sides, 0.088 at the fronthaul FIFO, 0.035 at the snapshot
banks and 0.013 at the coefficient stores. The ungated sides are the
waste that the macros still have: the fronthaul FIFO's write clock at
390.625 MHz carries a beat in one cycle of 6.6, so 0.73 of its 1.05 mW
buys nothing, and the eight ``cvt_clk`` sides lose 0.59 mW. Among the
registers, 425 ungated groups whose bits toggle in at most 5% of their
cycles take 4.10 mW at their clock pins, 1.60 mW of it in the 1,024 valid
bits of the alignment buffer (``u_align.valid``), then ``u_align.bank_wdata``
(0.20 mW), the power-state queue's ``u_coef.entry_slot`` and ``entry_lead``
(0.10 mW each) and ``u_parser.wr_data`` (0.10 mW).
