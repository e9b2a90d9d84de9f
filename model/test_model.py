#!/usr/bin/env python3
import sys
import traceback

import numpy as np

import packets
from ntc_model import (Canceller, ConfigPacket, EngineTiming, Landing, P_FRAC, Snapshot, basis, command_well_formed,
                       fine_delay, initial_matrix, join_word, lane_product, lane_residual, matrix_layout, parse_header,
                       rls_update, rnd, split_word, DIAGONAL, REAL)


# fine delay

def test_fine_delay_zero_fraction():
    history = [(1200, -7), (-345, 678), (9000, 31), (-1, -32768)]
    assert fine_delay(history, 0) == (-345, 678)


def test_fine_delay_half_sample():
    # f = 8 gives taps (-1024, 9216, 9216, -1024) / 16384
    history = [(1600, 0), (3200, 0), (3200, 0), (1600, 0)]
    assert fine_delay(history, 8) == (3400, 0)


# basis

def test_basis_known_sample():
    assert basis((16384, 0)) == ((16384, 0), (2048, 0), (256, 0))
    assert basis((1000, -3000)) == ((1000, -3000), (5, -14), (0, 0))


def test_basis_full_scale():
    # p2 = 65536 is held at 65535 and p4 = 65534
    assert basis((-32768, -32768)) == ((-32768, -32768), (-32767, -32767), (-32767, -32767))


# canceller lane

def test_lane_product():
    assert lane_product((1, 2), (3, 4)) == (-5, 10)
    assert lane_product((-32768, 0), (-32768, 0)) == (1 << 30, 0)


def test_lane_residual():
    phi = [(8192, 0), (0, 4096)] + [(0, 0)] * 7
    weights = [(8192, 0), (4096, 0)] + [(0, 0)] * 7
    # estimate 8192 + 2048j
    assert lane_residual((10000, 3000), phi, weights) == (1808, 952)
    assert lane_residual((-32000, 0), [(16384, 0)] + [(0, 0)] * 8, [(32767, 0)] + [(0, 0)] * 8) == (-32767, 0)
    # 1.5 LSB rounds to 2
    assert lane_residual((0, 0), [(3, 0)] + [(0, 0)] * 8, [(4096, 0)] + [(0, 0)] * 8) == (-2, 0)


def test_lane_residual_symmetric():
    # estimate (1, 1) from phi (8192, 8192) and w (1, 0)
    phi = [(8192, 8192)] + [(0, 0)] * 8
    weights = [(1, 0)] + [(0, 0)] * 8
    assert lane_residual((-32767, -32766), phi, weights) == (-32767, -32767)
    assert lane_residual((-32768, -32768), phi, weights) == (-32767, -32767)
    assert lane_residual((-32765, 32767), phi, weights) == (-32766, 32766)
    assert lane_residual((-32768, 32767), [(0, 0)] * 9, weights) == (-32767, 32767)
    assert lane_residual((32767, 32767), [(-8192, -8192)] + [(0, 0)] * 8, weights) == (32767, 32767)


def test_passed_words_keep_full_negative():
    # branches 0 and 2 enabled with zero coefficients: they clip from sample 1 on, 1 and 3 never
    model = Canceller(lags=3)
    model.apply_config(ConfigPacket([packets.enable(0x5, 0x0)]))
    word = join_word([(-32768, -32768), (-32768, 5), (7, -32768), (-32768, -32768)])
    assert model.receive(word, 0)[0] == word
    assert model.receive(word, 1)[0] == word
    assert model.receive(word, 0)[0] == join_word([(-32767, -32767), (-32768, 5), (7, -32767), (-32768, -32768)])


# fronthaul headers and commands

def test_header_checks():
    assert parse_header(packets.header(1, 128, 77)) == (1, 128, 77)
    assert parse_header(packets.header(2, 16)) == (2, 16, 0)
    assert parse_header(packets.header(1, 129, 0)) is None
    assert parse_header(packets.header(1, 0, 0)) is None
    assert parse_header(packets.header(2, 17)) is None
    assert parse_header(packets.header(2, 1, 5)) is None
    assert parse_header(packets.header(3, 1)) is None
    assert parse_header(packets.header(1, 4, 0) | (1 << 40)) is None
    assert parse_header(packets.header(1, 4, 0) ^ (1 << 63)) is None


def test_hunting():
    model = Canceller(lags=3)
    beats = [0x1234, packets.header(2, 1, 9)] + packets.config([packets.coarse(5)])
    results = [model.offer_beat(beat) for beat in beats]
    assert all(taken for taken, _ in results)
    assert [packet is not None for _, packet in results] == [False, False, False, True]
    assert results[-1][1].commands == [packets.coarse(5)]
    model = Canceller(lags=3)
    results = [model.offer_beat(beat) for beat in [0] + packets.config([packets.coarse(6)])]
    assert results[-1][1] is not None and results[-1][1].commands == [packets.coarse(6)]


def test_cut_packet_loses_next():
    model = Canceller(lags=3)
    cut = packets.config([packets.coarse(5), packets.coarse(6)])[:2]
    beats = cut + packets.config([packets.coarse(7)]) + packets.config([packets.coarse(8)])
    done = [packet for _, packet in (model.offer_beat(beat) for beat in beats) if packet is not None]
    assert len(done) == 1 and done[0].commands == [packets.coarse(8)]


def test_coef_branch_field():
    beat = packets.coef(2, 5, 1, (100, -200))
    assert beat >> 32 & 0x3 == 2 and beat >> 56 == 0x07
    model = Canceller(lags=3)
    taken = [model.offer_beat(b) for b in packets.config([beat])]
    packet = taken[-1][1]
    assert packet is not None
    model.apply_config(packet)
    assert model.coefficients[2][5] == [(0, 0), (100, -200)] + [(0, 0)] * 7
    assert model.coefficients[0][5] == [(0, 0)] * 9
    bad = beat | (1 << 40)
    assert [model.offer_beat(b) for b in packets.config([bad])][-1][1] is None


def test_coef_into_current_copy():
    model = Canceller(lags=3)
    model.active_set = [4] * 4
    model.apply_config(ConfigPacket(packets.coef_set(1, 4, [(8192, 0)] * 9)))
    phi = [(800, 0)] + [(0, 0)] * 8
    model.issued = [phi] * 4
    model.origin_seen = True
    model.branch_enable = 0xF
    data, _, _ = model.lane(join_word([(1000, 0)] * 4), 0)
    assert data == join_word([(1000, 0), (200, 0), (1000, 0), (1000, 0)])


def test_coef_two_targets_discarded():
    model = Canceller(lags=3)
    beats = packets.config([packets.coef(0, 1, 0, (1, 1)), packets.coef(1, 1, 0, (2, 2))])
    assert [model.offer_beat(b) for b in beats][-1][1] is None


def test_lambda_branch_command():
    assert packets.branch_forgetting(2, 9) == 0x0800_0000_0002_0009
    for shift in (5, 8, 12):
        assert command_well_formed(packets.branch_forgetting(3, shift), 3)
    for shift in (0, 4, 13, 15):
        assert not command_well_formed(packets.branch_forgetting(1, shift), 3)
    for reserved in (4, 15, 18, 31, 55):
        assert not command_well_formed(packets.branch_forgetting(0, 8) | 1 << reserved, 3)


def test_lambda_branch_packet_taken():
    model = Canceller(lags=3)
    beats = packets.config([packets.branch_forgetting(1, 6), packets.coarse(9)])
    packet = [model.offer_beat(b) for b in beats][-1][1]
    assert packet is not None
    model.apply_config(packet)
    assert model.lambda_shift == [8, 6, 8, 8] and model.coarse == 9
    for bad in (packets.branch_forgetting(1, 13), packets.branch_forgetting(1, 6) | 1 << 20):
        beats = packets.config([packets.coarse(10), bad])
        assert [model.offer_beat(b) for b in beats][-1][1] is None


def test_lambda_command_order():
    model = Canceller(lags=3)
    assert model.lambda_shift == [8, 8, 8, 8]
    model.apply_config(ConfigPacket([packets.forgetting(7), packets.branch_forgetting(2, 11)]))
    assert model.lambda_shift == [7, 7, 11, 7]
    model.apply_config(ConfigPacket([packets.branch_forgetting(0, 12), packets.forgetting(6)]))
    assert model.lambda_shift == [6, 6, 6, 6]
    model.apply_config(ConfigPacket([packets.branch_forgetting(3, 5), packets.forgetting(9),
                                     packets.branch_forgetting(1, 12), packets.branch_forgetting(1, 10)]))
    assert model.lambda_shift == [9, 10, 9, 9]


def single_term_snapshot(branch):
    return Snapshot(branch, 0, [(1024, 0)] + [(0, 0)] * 8, (0, 0), 1)


def test_update_takes_own_shift():
    # g_0 = 2^26 x 1024 >>> 13 = 2^23, so A = L + 2^20 with L = 2^20 - 2^(20 - s)
    model = Canceller(lags=3)
    model.apply_config(ConfigPacket([packets.forgetting(9), packets.branch_forgetting(0, 5),
                                     packets.branch_forgetting(3, 12)]))
    alphas = [model.compute_update(single_term_snapshot(b)).trace["alpha"] for b in range(4)]
    assert alphas == [2064384, 2095104, 2095104, 2096896]


def test_update_in_flight_keeps_shift():
    # at s = 5: r = 133152, k_0 = 2^5 r, gs_0 = 2^17, so D = 2^26 - 34086912 and P_00 = D + (D >>> 5) = 34053888;
    # then at s = 12: A = 1048320 + (34053888 x 1024 >>> 13) = 1580412
    model = Canceller(lags=3)
    model.apply_config(ConfigPacket([packets.branch_forgetting(2, 5)]))
    model.engine_queue.append((single_term_snapshot(2), 100))
    model.run_engine(150)
    assert len(model.in_flight) == 1
    model.apply_config(ConfigPacket([packets.branch_forgetting(2, 12)]))
    model.run_engine(None)
    assert model.update_log[-1][3]["alpha"] == 2064384 and model.matrix[2][0] == 34053888
    model.engine_queue.append((single_term_snapshot(2), 400))
    model.run_engine(None)
    assert model.update_log[-1][3]["alpha"] == 1580412


# power states

def run_markers(model, count):
    sets = []
    for _ in range(count):
        model.receive(join_word([(0, 0)] * 4), 1)
        sets.append(model.active_set[0])
    return sets


def test_origin_switches_nothing():
    model = Canceller(lags=3)
    model.apply_config(ConfigPacket([packets.state(0, 3)]))
    # origin, then markers 1 and 2
    assert run_markers(model, 3) == [0, 3, 3]


def test_late_state_entry():
    model = Canceller(lags=3)
    run_markers(model, 3)
    assert model.slot_count == 2
    model.apply_config(ConfigPacket([packets.state(1, 6)]))
    assert run_markers(model, 1) == [6]


def test_later_slot_wins():
    model = Canceller(lags=3)
    run_markers(model, 2)
    model.apply_config(ConfigPacket([packets.state(3, 9)]))
    model.apply_config(ConfigPacket([packets.state(2, 8)]))
    model.apply_config(ConfigPacket([packets.state(1, 7)]))
    assert run_markers(model, 1) == [8]
    assert run_markers(model, 1) == [9]
    assert model.state_queue == []


def test_full_state_queue():
    model = Canceller(lags=3)
    run_markers(model, 1)
    for slot in range(1, 6):
        model.apply_config(ConfigPacket([packets.state(slot, slot)]))
    assert len(model.state_queue) == 4
    assert run_markers(model, 5) == [1, 2, 3, 4, 4]


# snapshot

def test_snapshot_of_disabled_branch():
    model = Canceller(lags=3)
    model.apply_config(ConfigPacket([packets.enable(0x0, 0x2)]))
    model.receive(join_word([(0, 0)] * 4), 1)
    received = [(0, 0), (-1000, 999), (0, 0), (0, 0)]
    data, _, flags = model.receive(join_word(received), 0, time=0)
    assert flags == 0x2 and data == join_word(received)
    snapshot = model.engine_queue[0][0]
    assert snapshot.branch == 1 and snapshot.e == (-63, 62)


def paced_flags(spacing):
    model = Canceller(lags=2)
    model.apply_config(ConfigPacket([packets.enable(0xF, 0x0)]))
    for beat in packets.samples(lambda t: (3000 + 37 * t, -2000), 0, 128):
        model.offer_beat(beat)
    word = join_word([(3000, -2000)] * 4)
    model.receive(word, 1)
    for n in range(4):
        model.receive(word, 0, time=spacing * n)
    model.apply_config(ConfigPacket([packets.enable(0xF, 0xF)]))
    flags = [model.receive(word, 0, time=spacing * n)[2] for n in range(4, 4 + int(350 / spacing))]
    assert all(kind == "update" for log in model.update_log for _, _, kind, _ in [log])
    return flags


def check_paced(spacing):
    # the fourth first snapshot waits for the first completed update and goes ahead of that
    # branch's next snapshot
    flags = paced_flags(spacing)
    assert flags[0] == 0b0111
    third = next(n for n, f in enumerate(flags) if f & 0b1000)
    assert flags[third] == 0b1000
    assert 100 / spacing < third < 125 / spacing + 1
    assert next(n for n, f in enumerate(flags) if n > 0 and f & 0b0001) == third + 1


def test_first_snapshots_paced():
    check_paced(5.5)


def test_first_snapshots_paced_at_reduced_rate():
    check_paced(3 * 5.5)
    check_paced(4 * 5.5)


def young_outstanding():
    model = Canceller(lags=2)
    model.apply_config(ConfigPacket([packets.enable(0xF, 0xF)]))
    model.first = [False] * 4
    model.armed = [False, False, False, True]
    model.outstanding = [True, True, True, False]
    model.taken_at = [100, 101, 103, None]
    return model


def test_later_snapshot_held_while_three_young():
    # ages 63, 62 and 60 at cycle 163: held, without a hold flag or a ticket
    model = young_outstanding()
    assert not model.snapshot_allowed(3, 163)
    assert model.held == [False] * 4 and model.ticket == [False] * 4


def test_later_snapshot_released_at_age_64():
    model = young_outstanding()
    assert model.snapshot_allowed(3, 164)
    model.taken_at = [40, 101, 103, None]
    assert model.snapshot_allowed(3, 110)


def test_later_snapshot_with_two_outstanding():
    model = young_outstanding()
    model.outstanding[1] = False
    assert model.snapshot_allowed(3, 104)


def test_first_held_branch_gets_pass():
    model = young_outstanding()
    assert not model.snapshot_allowed(3, 163)
    assert model.passed == [False, False, False, True]


def test_no_pass_beside_live_pass():
    # a pass of branch 1 counts while branch 1 is armed with ADAPT_EN set, whatever its BRANCH_EN
    for branches in (0xF, 0xD):
        model = young_outstanding()
        model.apply_config(ConfigPacket([packets.enable(branches, 0xF)]))
        model.passed[1] = True
        model.armed[1] = True
        assert not model.snapshot_allowed(3, 163) and not model.passed[3]
    model.apply_config(ConfigPacket([packets.enable(0xF, 0xD)]))
    model.passed[1] = True
    assert not model.snapshot_allowed(3, 163) and model.passed[3]


def test_disabled_branch_gets_pass():
    model = young_outstanding()
    model.apply_config(ConfigPacket([packets.enable(0x7, 0xF)]))
    assert not model.snapshot_allowed(3, 163) and model.passed == [False, False, False, True]
    assert model.live_pass(3)


def held_with_pass():
    # branch 3 is held at 163 (ages 63, 23 and 13) and takes the pass, and branch 0 completes at 170
    model = young_outstanding()
    model.taken_at = [100, 140, 150, None]
    assert not model.snapshot_allowed(3, 163)
    model.apply_update(Snapshot(0, 0, [(0, 0)] * 6, (0, 0), 1), time=170)
    return model


def test_branch_yields_to_pass_while_crowding():
    # at 171 two young snapshots are outstanding, so branch 0 would take the third ahead of the
    # pass holder; branch 3 then takes at 172
    model = held_with_pass()
    assert model.crowding(171)
    assert not model.snapshot_allowed(0, 171)
    assert model.snapshot_allowed(3, 172)


def test_first_branch_does_not_yield_to_pass():
    model = held_with_pass()
    model.first[0] = True
    assert model.snapshot_allowed(0, 171)


def test_no_yield_unless_crowding():
    # at 204 the snapshot of branch 1 is 64 cycles old
    model = held_with_pass()
    assert model.snapshot_allowed(0, 204)
    model.outstanding[1] = False
    assert model.snapshot_allowed(0, 171)


def test_pass_holder_held_while_crowded():
    # branch 0 takes again at 171 despite the pass (taken here as given), so at 172 the three
    # outstanding snapshots are young again (ages 1, 32 and 22) and the pass holder stays held
    model = held_with_pass()
    model.outstanding[0] = True
    model.armed[0] = False
    model.taken_at[0] = 171
    assert not model.snapshot_allowed(3, 172) and model.passed[3]
    assert model.snapshot_allowed(3, 204)


def test_pass_cleared_at_take():
    model = held_with_pass()
    model.issued = [[(0, 0)] * 6] * 4
    model.origin_seen = True
    model.armed[0] = False
    assert model.lane(join_word([(0, 0)] * 4), 0, time=169)[2] == 0x8
    assert model.passed == [False] * 4 and model.outstanding[3]


def test_pass_cleared_when_adapt_en_falls():
    for branches in (0xF, 0x7):
        model = held_with_pass()
        model.apply_config(ConfigPacket([packets.enable(branches, 0x7)]))
        model.apply_config(ConfigPacket([packets.enable(branches, 0xF)]))
        model.first[3] = False
        assert model.passed == [False] * 4
        assert model.snapshot_allowed(0, 171)


def test_pass_kept_when_branch_en_falls():
    # branch 3 keeps a live pass with BRANCH_EN = 0, so branch 0 yields to it at 171 and it
    # takes at 172
    model = held_with_pass()
    model.apply_config(ConfigPacket([packets.enable(0x7, 0xF)]))
    assert model.passed == [False, False, False, True]
    assert not model.snapshot_allowed(0, 171)
    assert model.snapshot_allowed(3, 172)
    model.apply_config(ConfigPacket([packets.enable(0xF, 0xF)]))
    assert model.passed == [False, False, False, True]


def test_pass_cleared_at_flush():
    model = held_with_pass()
    model.reset_cvt(180)
    assert model.passed == [False] * 4


def test_lockstep_pacing_pattern():
    # without time every update completes at the end of its word: the fourth first snapshot
    # takes the ticket in the second word. Then branch 3 is held behind the three young
    # snapshots of one word and takes the pass, and in the next word branch 2 yields to it
    model = Canceller(lags=2)
    model.apply_config(ConfigPacket([packets.enable(0xF, 0xF)]))
    for beat in packets.samples(lambda t: (3000 + 37 * t, -2000), 0, 128):
        model.offer_beat(beat)
    word = join_word([(3000, -2000)] * 4)
    model.receive(word, 1)
    flags = [model.receive(word, 0)[2] for _ in range(9)]
    assert flags == [0x7, 0x8, 0x7, 0xB, 0x7, 0xB, 0x7, 0xB, 0x7]
    assert model.outstanding == [False] * 4 and model.passed == [False, False, False, True]


def test_lockstep_pacing_of_disabled_branch():
    # branch 3 adapts with BRANCH_EN = 0 and keeps the pattern of the enabled branches, its
    # residual passing the received word
    model = Canceller(lags=2)
    model.apply_config(ConfigPacket([packets.enable(0x7, 0xF)]))
    for beat in packets.samples(lambda t: (3000 + 37 * t, -2000), 0, 128):
        model.offer_beat(beat)
    word = join_word([(3000, -2000)] * 4)
    model.receive(word, 1)
    results = [model.receive(word, 0) for _ in range(9)]
    assert [flags for _, _, flags in results] == [0x7, 0x8, 0x7, 0xB, 0x7, 0xB, 0x7, 0xB, 0x7]
    assert all(split_word(data)[3] == (3000, -2000) for data, _, _ in results)


def flushed_model(reset_at):
    # the update of branch 3 enters at 100, issues at 108 and is done at 211; its coefficient
    # change is offered 23 cycles earlier, at 188, and the flush comes 20 cycles after the reset
    model = Canceller(lags=3, engine=EngineTiming(commit=23, flush=20))
    model.outstanding[3] = True
    model.first[3] = False
    model.armed[3] = False
    model.engine_queue.append((Snapshot(3, 0, [(1024, 0)] + [(0, 0)] * 8, (64, -32), 1), 100))
    model.run_engine(150)
    model.reset_cvt(reset_at)
    model.held[2] = True
    model.run_engine(None)
    return model


def test_update_committed_at_flush_completes_for_nobody():
    # A = 2^21 - 2^12 at s = 8, r = 131328, k_0 = 2^5 r, dw_0 = rnd(k_0 (64, -32), 18) = (1026, -513)
    model = flushed_model(168)
    assert model.coefficients[3][0][0] == (1026, -513)
    assert model.first == [True] * 4 and model.armed == [True] * 4
    assert model.outstanding == [False] * 4 and model.ticket == [False] * 4


def test_update_before_commit_dropped_at_flush():
    model = flushed_model(167)
    assert model.coefficients[3][0][0] == (0, 0) and model.update_log == []
    assert model.first == [True] * 4 and model.ticket == [False] * 4


def toggled_flags(branch):
    model = Canceller(lags=2)
    model.apply_config(ConfigPacket([packets.enable(0xF, 0xF)]))
    for beat in packets.samples(lambda t: (3000 + 37 * t, -2000), 0, 128):
        model.offer_beat(beat)
    word = join_word([(3000, -2000)] * 4)
    model.receive(word, 1)
    flags = []
    toggled = False
    for n in range(400):
        flags.append(model.receive(word, 0, time=5.5 * n)[2])
        if n > 100 and not toggled and model.outstanding[branch]:
            model.apply_config(ConfigPacket([packets.enable(0xF, 0xF & ~(1 << branch))]))
            model.apply_config(ConfigPacket([packets.enable(0xF, 0xF)]))
            toggled = True
        waiting = [snapshot.branch for snapshot, _ in model.engine_queue]
        waiting += [snapshot.branch for _, snapshot, _ in model.in_flight]
        assert all(waiting.count(b) <= 1 for b in range(4))
    assert toggled and model.deferred_rises == [branch]
    return flags


def test_toggle_while_outstanding():
    # switching ADAPT_EN off and on while the branch's own update is outstanding neither
    # stops adaptation nor gives the branch a second snapshot in flight
    for branch in range(4):
        flags = toggled_flags(branch)
        for b in range(4):
            assert sum(f >> b & 1 for f in flags[300:]) >= 3


# rls update

def float_matrix(words, terms):
    matrix = np.zeros((terms, terms), dtype=complex)
    for word, (kind, i, j) in zip(words, matrix_layout(terms)):
        if kind == DIAGONAL:
            matrix[i, i] = word
        elif kind == REAL:
            matrix[i, j] += word
            matrix[j, i] += word
        else:
            matrix[i, j] += 1j * word
            matrix[j, i] -= 1j * word
    return matrix / 2.0 ** 46


def test_rls_against_float():
    terms = 3
    shift = 6
    lam = 1 - 2.0 ** -shift
    random = np.random.default_rng(3)
    words = initial_matrix(terms)
    for _ in range(3):
        u = [tuple(int(v) for v in random.integers(-4000, 4000, 2)) for _ in range(terms)]
        e = tuple(int(v) for v in random.integers(-500, 500, 2))
        uc = np.array([complex(*v) for v in u])
        ec = complex(*e)
        matrix = float_matrix(words, terms)
        g = matrix @ uc
        alpha = lam + np.vdot(uc, g).real
        k = g / alpha
        dw = np.conj(k) * ec * 2.0 ** 15
        expected = (matrix - np.outer(k, np.conj(g))) / lam

        result = rls_update(words, u, e, shift, 0, False)
        assert result.kind == "update"
        for (i, q), value in zip(result.dw, dw):
            assert abs(i - value.real) <= 1 + 1e-3 * abs(value) and abs(q - value.imag) <= 1 + 1e-3 * abs(value)
        got = float_matrix(result.words, terms)
        assert np.max(np.abs(got - expected)) <= 2e-3 * np.max(np.abs(expected))
        words = result.words


def test_step7_rounds():
    assert rnd(3 << 17, 18) == 2 and (3 << 17) >> 18 == 1
    assert rnd(-(3 << 17), 18) == -1
    random = np.random.default_rng(5)
    differs = 0
    for _ in range(20):
        u = [tuple(int(v) for v in random.integers(-3000, 3000, 2)) for _ in range(9)]
        e = tuple(int(v) for v in random.integers(-200, 200, 2))
        result = rls_update(initial_matrix(9), u, e, 8, 0, False)
        c, d = e
        for (a, b), (i, q) in zip(result.trace["k"], result.dw):
            assert (i, q) == (rnd(a * c + b * d, 18), rnd(a * d - b * c, 18))
            differs += (i, q) != ((a * c + b * d) >> 18, (a * d - b * c) >> 18)
    assert differs > 0


def test_hold_and_reload():
    words = initial_matrix(9)
    u = [(1, 0)] + [(0, 0)] * 8
    assert rls_update(words, u, (5, 5), 8, 1, False).kind == "hold"
    result = rls_update(words, u, (5, 5), 8, 0, True)
    assert result.kind == "reload" and result.dw is None
    capped = [(1 << 32) - 1 if kind == DIAGONAL else 0 for kind, _, _ in matrix_layout(9)]
    assert rls_update(capped, [(0, 0)] * 8 + [(1, 0)], (0, 0), 5, 0, False).pending


# configuration commits among the buffer reads

def read_model(delays=(0, 1, 2, 3)):
    """Ten words issued with COARSE 0, reference sample t = (100 + t, -t) and term 0 of every
    branch at 1.0, so that a branch's estimate is its last fine delay output."""
    model = Canceller(lags=2)
    commands = [packets.coarse(0)] + [packets.delay(b, d, 0) for b, d in enumerate(delays)] + [packets.enable(0xF, 0)]
    model.apply_config(ConfigPacket(commands))
    for b in range(4):
        model.apply_config(ConfigPacket(packets.coef_set(b, 0, [(8192, 0)] + [(0, 0)] * 5)))
    model.receive(0, 1)
    for t in range(64):
        model.write_reference(t, (100 + t, -t))
    for _ in range(10):
        model.receive(0, 0)
    return model


def last_reads(model):
    return [model.history[b][0] for b in range(4)]


def test_window_commit_blanks_reads():
    # reads 41 and 42 (branches 1 and 2 of sample 11) fall in cycles c + 1 and c + 2
    model = read_model()
    model.land(ConfigPacket([packets.delay(1, 1, 0)]), Landing(True, (40, 41, 41, 42, 43, 43)))
    model.issue(0)
    assert last_reads(model) == [(111, -11), (0, 0), (0, 0), (108, -8)]


def test_other_commit_blanks_nothing():
    model = read_model()
    model.land(ConfigPacket([packets.forgetting(6)]), Landing(False, (40, 41, 41, 42, 43, 43)))
    model.issue(0)
    assert last_reads(model) == [(111, -11), (110, -10), (109, -9), (108, -8)]


def test_commit_splits_word():
    # branch 3 reads with COARSE 1 and INT_DELAY 5 from read 43, read 42 is blanked, and from
    # the lane of read 41 on BRANCH_EN 0x7 turns the lane of branch 3 off
    model = read_model()
    packet = ConfigPacket([packets.coarse(1), packets.delay(3, 5, 0), packets.enable(0x7, 0)])
    model.land(packet, Landing(True, (41, 42, 42, 43, 43, 43)))
    model.issue(0)
    assert last_reads(model) == [(111, -11), (110, -10), (0, 0), (105, -5)]
    data, _, _ = model.lane(join_word([(1000, 1000)] * 4), 0)
    assert split_word(data) == [(890, 1010), (891, 1009), (892, 1008), (1000, 1000)]


def test_commit_keeps_bottom():
    # the window moves down by 4 before the last read of sample 11, so sample 4, the bottom
    # after sample 10, is still read as written
    model = read_model()
    model.land(ConfigPacket([packets.delay(3, 7, 0)]), Landing(True, (40, 42, 42, 42, 43, 43)))
    model.issue(0)
    assert last_reads(model)[3] == (104, -4)


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
