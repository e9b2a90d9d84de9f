#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

import packets
import timeline
from channel import Channel, ideal_coefficients
from ntc_model import MAX_LEAD, join_word, package_lags, split_word
from timeline import CORNERS, CORE_PERIOD, CVT_PERIOD, FH_PERIOD, Beat, Word

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LAGS = package_lags()
TERMS = 3 * LAGS

PRE_ORIGIN = 128
SPACED_IDLE = 110
GAP_IDLE = 127
SETTLE_IDLE = 60
GAP_OFFSET = 360.0
FILLER = 0


class Builder:
    """Receive words and fronthaul packets of one case, with their nominal times."""

    def __init__(self, name, cvt_period=CVT_PERIOD):
        self.name = name
        self.cvt_period = cvt_period
        self.words = []
        self.times = []
        self.cycle = 0
        self.origin = None
        self.items = []
        self.power = []
        self.checks = []

    # receive side

    def word(self, samples, slot=0, idle=0):
        if not 0 <= idle <= timeline.IDLE_RX_MAX:
            raise ValueError(f"idle {idle} out of range")
        self.cycle += idle + 1
        self.words.append(Word(idle, slot, join_word(samples)))
        self.times.append(self.cycle * self.cvt_period)
        return len(self.words) - 1

    def start(self, random, idle=0, count=PRE_ORIGIN):
        for _ in range(count):
            self.word(random_samples(random, 2000), idle=idle)
        self.origin = self.word(random_samples(random, 2000), slot=1, idle=idle)

    def sample_time(self, index):
        return index - self.origin

    def index(self, n):
        return self.origin + n

    # fronthaul side

    def send(self, beats, at=None):
        self.items.append((at, list(beats)))

    def fronthaul(self):
        keyed = []
        key = 0.0
        for at, beats in self.items:
            key = key if at is None else at
            keyed.append((key, at, beats))
        keyed.sort(key=lambda item: item[0])
        lines = []
        time = 0.0
        for _, at, beats in keyed:
            for position, beat in enumerate(beats):
                idle = 0
                if position == 0 and at is not None:
                    idle = max(0, math.ceil((at - time) / FH_PERIOD) - 1)
                while idle > timeline.IDLE_FH_MAX:
                    lines.append(Beat(timeline.IDLE_FH_MAX, FILLER))
                    time += (timeline.IDLE_FH_MAX + 1) * FH_PERIOD
                    idle -= timeline.IDLE_FH_MAX + 1
                lines.append(Beat(idle, beat))
                time += (idle + 1) * FH_PERIOD
        return lines


def random_samples(random, scale):
    values = random.integers(-scale, scale, size=(4, 2))
    return [(int(i), int(q)) for i, q in values]


def reference_packets(channel, start, stop, skip=()):
    """Sample packets of 64 beats for times start to stop - 1, leaving out the ranges in skip."""
    ranges = [(start, stop)]
    for low, high in skip:
        ranges = [piece for begin, end in ranges
                  for piece in ((begin, min(end, low)), (max(begin, high), end)) if piece[0] < piece[1]]
    result = []
    for begin, end in ranges:
        for time in range(begin, end, 128):
            result.append((time, packets.samples(channel.reference, time, min(end, time + 128))))
    return result


def delay_commands(delays):
    return [packets.delay(b, integer, fraction) for b, (integer, fraction) in enumerate(delays)]


def channel_delays(coarse, delays):
    return [coarse + integer + 1 + fraction / 16 for integer, fraction in delays]


def coef_packets(coefficient_set, values):
    return [packets.config(packets.coef_set(b, coefficient_set, values[b])) for b in range(4)]


def ideal(scale=1.0):
    result = []
    for b in range(4):
        result.append([(int(round(i * scale)), int(round(q * scale))) for i, q in ideal_coefficients(b, LAGS)])
    return result


def concatenated(packet_list):
    return [beat for packet in packet_list for beat in packet]


# comparison against the timing corners

def power(residuals, start, length):
    total = 0
    for data, _, _ in residuals[start:start + length]:
        for i, q in split_word(data):
            total += i * i + q * q
    return total / (8 * length)


def evaluate(builder, lags=LAGS):
    beats = builder.fronthaul()
    results = [timeline.simulate(builder.words, beats, builder.cvt_period, corner, lags) for corner in CORNERS]
    nominal = results[0]
    count = len(builder.words)
    for result in results:
        if len(result.residuals) != count:
            raise RuntimeError(f"{builder.name}: corner {result.name} produced {len(result.residuals)} words")
        if len(result.config_times) != len(nominal.config_times):
            raise RuntimeError(f"{builder.name}: corner {result.name} took another number of packets")
        if len(result.beat_times) != len(beats):
            raise RuntimeError(f"{builder.name}: corner {result.name} took {len(result.beat_times)} of "
                               f"{len(beats)} fronthaul beats")

    # configuration windows against the lane windows of the words
    guard = [False] * count
    lane_low = [min(r.lane_times[k] for r in results) - timeline.ISSUE_LEAD * CORE_PERIOD for k in range(count)]
    lane_high = [max(r.lane_times[k] for r in results) for k in range(count)]
    for c in range(len(nominal.config_times)):
        low = min(r.config_times[c] for r in results)
        high = max(r.config_times[c] for r in results)
        for k in range(builder.origin + 1, count):
            if lane_low[k] <= high and lane_high[k] >= low:
                guard[k] = True

    windows, open_flags, open_updates = flag_windows(results, count)

    lines = []
    compared = [0, 0]
    for k in range(count):
        data, slot, flags = nominal.residuals[k]
        if any(r.residuals[k][1] != slot for r in results):
            raise RuntimeError(f"{builder.name}: res_slot of word {k} depends on timing")
        compare_data = 0
        compare_flags = 0
        for b in range(4):
            field = 0xFFFFFFFF << (32 * b)
            same_data = all(r.residuals[k][0] & field == data & field for r in results)
            states = {r.states[k][b] for r in results}
            settled = states == {None} or (None not in states and len(states) == 1 and not open_updates[b][k])
            if same_data and settled and not guard[k]:
                compare_data |= 1 << b
            same_flag = all((r.residuals[k][2] ^ flags) >> b & 1 == 0 for r in results)
            if same_flag and not guard[k] and not open_flags[b][k]:
                compare_flags |= 1 << b
        compared[0] += bin(compare_data).count("1")
        compared[1] += bin(compare_flags).count("1")
        word = (compare_data << 140) | (compare_flags << 136) | (flags << 132) | (slot << 128) | data
        lines.append(f"{word:036x}")
    return beats, results, lines, compared, windows


def flag_windows(results, count):
    """Stretches of words in which the corners place the res_update flags of a branch differently.

    A stretch opens at the first word where the corners disagree and closes once every corner
    has raised the same number of flags, so the count inside a closed stretch is exact. The
    design may complete an update anywhere in a stretch, so where one corner completes more
    than hold updates there, the residuals of the branch depend on timing throughout it."""
    windows = []
    inside = [[False] * count for _ in range(4)]
    changing = [[False] * count for _ in range(4)]
    for b in range(4):
        totals = [0] * len(results)
        first = None
        before = None
        for k in range(count):
            bits = [r.residuals[k][2] >> b & 1 for r in results]
            if first is None and len(set(bits)) > 1:
                first = k
                before = list(totals)
            totals = [t + bit for t, bit in zip(totals, bits)]
            if first is not None:
                inside[b][k] = True
                if len(set(totals)) == 1:
                    windows.append((b, first, k, totals[0] - before[0], totals[0] - before[0]))
                    first = None
        if first is not None:
            counts = [t - s for t, s in zip(totals, before)]
            windows.append((b, first, count - 1, min(counts), max(counts)))
    for b, first, last, _, _ in windows:
        kinds = {kind for r in results for log in r.update_log[first:last + 1]
                 for _, branch, kind, _ in log if branch == b}
        if kinds - {"hold"}:
            for k in range(first, last + 1):
                changing[b][k] = True
    windows.sort(key=lambda window: (window[1], window[0]))
    return windows, inside, changing


def write_case(builder, expect_exact=None):
    beats, results, res_lines, compared, windows = evaluate(builder)
    count = len(builder.words)
    if expect_exact is not None:
        for k in expect_exact(builder):
            if not res_lines[k].startswith("ff"):
                raise RuntimeError(f"{builder.name}: word {k} was meant to be exact but depends on timing")

    directory = CASES / builder.name
    directory.mkdir(parents=True, exist_ok=True)
    rx_lines = [f"{(w.idle << 129) | (w.slot << 128) | w.data:034x}" for w in builder.words]
    fh_lines = [f"{(b.idle << 64) | b.data:018x}" for b in beats]
    (directory / "rx.hex").write_text("\n".join(rx_lines) + "\n")
    (directory / "fh.hex").write_text("\n".join(fh_lines) + "\n")
    (directory / "res.hex").write_text("\n".join(res_lines) + "\n")
    flag_path = directory / "flags.hex"
    if windows:
        flag_path.write_text("".join(f"{b:08x}{first:08x}{last:08x}{low:08x}{high:08x}\n"
                                     for b, first, last, low, high in windows))
    elif flag_path.exists():
        flag_path.unlink()
    (directory / "len.hex").write_text(f"{len(rx_lines):08x}{len(fh_lines):08x}{len(res_lines):08x}"
                                       f"{len(fh_lines):08x}{len(windows):08x}\n")

    power_lines = []
    for start, length, margin in builder.power:
        worst = max(power(r.residuals, start, length) for r in results)
        bound = int(math.ceil(worst * margin))
        power_lines.append((start, length, bound, worst))
    power_path = directory / "power.hex"
    if power_lines:
        power_path.write_text("".join(f"{s:08x}{n:08x}{b:08x}\n" for s, n, b, _ in power_lines))
    elif power_path.exists():
        power_path.unlink()

    size = sum(path.stat().st_size for path in directory.iterdir())
    exact = sum(1 for window in windows if window[3] == window[4])
    print(f"{builder.name}: {count} words, {len(beats)} beats, {compared[0]} branch residuals and "
          f"{compared[1]} res_update bits compared, {len(windows)} flag windows ({exact} with an exact count), "
          f"{size / 1e3:.0f} kB")
    for start, length, bound, worst in power_lines:
        print(f"  power words {start} to {start + length - 1}: worst corner {worst:.0f}, bound {bound} LSB^2")
    for check in builder.checks:
        check(builder, results)
    return results


# fixed coefficient cases

def fixed_start(builder, channel, coarse, delays, coefficients, random, idle=0):
    builder.start(random, idle)
    commands = [packets.coarse(coarse)] + delay_commands(delays) + [packets.enable(0xF, 0)]
    builder.send(packets.config(commands), at=0.0)
    builder.send(concatenated(coef_packets(0, coefficients)))


def burst_reference(builder, channel, start, stop, skip=(), first_at=None):
    for index, (_, beats) in enumerate(reference_packets(channel, start, stop, skip)):
        builder.send(beats, at=first_at if index == 0 else None)


def traffic(builder, channel, count, slot_words=0, override=None):
    for _ in range(count):
        index = len(builder.words)
        n = builder.sample_time(index)
        slot = 1 if slot_words and n % slot_words == 0 else 0
        samples = channel.received(n)
        if override:
            samples = override(n, samples)
        builder.word(samples, slot=slot)


def case_saturate():
    coarse = 40
    delays = ((3, 0), (9, 5), (14, 8), (22, 13))
    words = 720
    random = np.random.default_rng(11)
    channel = Channel(4096, channel_delays(coarse, delays), seed=11)
    builder = Builder("saturate", cvt_period=2.857)

    # spaced words up to the origin so that the receive FIFO backlog builds only in the burst
    fixed_start(builder, channel, coarse, delays, ideal(), random, idle=1)
    burst_reference(builder, channel, 0, words + 256, first_at=SETTLE_IDLE * FH_PERIOD)

    # full-scale receive samples against the estimate drive the residual into saturation
    def clip(n, samples):
        if not 400 <= n < 464:
            return samples
        result = []
        for b, (i, q) in enumerate(samples):
            leak = channel.leakage[b][n % channel.length]
            result.append((32767 if leak.real < 0 else -32768, 32767 if leak.imag < 0 else -32768))
        return result

    traffic(builder, channel, words, slot_words=256, override=clip)
    builder.checks.append(check_saturated)
    return write_case(builder, expect_exact=all_words)


def check_saturated(builder, results):
    clipped = 0
    for data, _, _ in results[0].residuals:
        clipped += sum(abs(v) >= 32767 for sample in split_word(data) for v in sample)
    print(f"  {clipped} saturated residual components")
    if clipped < 100:
        raise RuntimeError("saturate: too few saturated residuals")


def all_words(builder):
    return range(len(builder.words))


def case_reference():
    coarse = 767
    delays = ((0, 0), (20, 4), (41, 11), (63, 15))
    gap = (900, 1100)
    late = (1000, 1100)
    resend_after = 2048
    words = 3300
    random = np.random.default_rng(12)
    channel = Channel(8192, channel_delays(coarse, delays), seed=12)
    builder = Builder("reference")
    fixed_start(builder, channel, coarse, delays, ideal(), random)

    # leading stream with a gap, and behind the packet at resend_after a late copy of part of
    # the gap, a packet beyond the maximum lead and a garbage beat; the stream ends early
    # enough for the window to let every beat in before the last word
    stream = reference_packets(channel, 0, words + 64, skip=(gap,))
    first = True
    resent = None
    for time, beats in stream:
        builder.send(beats, at=SETTLE_IDLE * FH_PERIOD if first else None)
        first = False
        if resent is None and time >= resend_after:
            builder.send(packets.samples(channel.reference, *late))
            far = time + MAX_LEAD + 256
            builder.send(packets.samples(lambda t: (0x1234, -0x1234), far, far + 32))
            builder.send([0x5A5A_0000_0000_0001])
            resent = time

    traffic(builder, channel, words, slot_words=512)
    builder.checks.append(check_reference(late, resent, coarse, delays[-1][0]))
    return write_case(builder, expect_exact=all_words)


def check_reference(late, resend_after, coarse, largest_delay):
    def check(builder, results):
        model = results[0]
        passed = 0
        for k, (data, _, _) in enumerate(model.residuals):
            if builder.sample_time(k) > 0 and data == builder.words[k].data:
                passed += 1
        print(f"  {passed} words after the origin pass uncancelled")
        if passed < 150:
            raise RuntimeError("reference: the gap did not pass the received samples")

        # the late copy must reach the parser once its samples have left the window, and the
        # case must run until the addresses it would have overwritten and the packet behind
        # the garbage beat have been read
        beats = [beat.data for beat in builder.fronthaul()]
        header = packets.samples(lambda t: (0, 0), *late)[0]
        position = beats.index(header)
        parsed_at = []
        for result in results:
            parsed = result.beat_times[position]
            lane = sum(1 for time in result.lane_times if time <= parsed)
            n = builder.sample_time(lane - 1)
            parsed_at.append(n)
            if n - coarse - largest_delay - 3 < late[1]:
                raise RuntimeError(f"reference: the late copy is parsed at sample {n} in corner {result.name}, "
                                   f"before its samples leave the window")
        last_read = resend_after + 2 * 128 - 1 + coarse + largest_delay + 4
        last = builder.sample_time(len(builder.words) - 1)
        print(f"  late copy parsed at samples {min(parsed_at)} to {max(parsed_at)}, samples behind the garbage beat read "
              f"up to {last_read}, last sample {last}")
        if last < last_read:
            raise RuntimeError("reference: the case ends before the samples behind the garbage beat are read")
    return check


# adapting cases with spaced words

def paced_reference(builder, channel, lead, stop, skip=()):
    """Sends each sample packet when the receive side is lead samples behind its first sample."""
    last = len(builder.words) - 1
    for time, beats in reference_packets(channel, 0, stop, skip):
        if time < lead:
            builder.send(beats, at=0.0)
            continue
        builder.send(beats, at=builder.times[min(last, builder.index(time - lead))])


def gap_after(builder, index, offset=GAP_OFFSET):
    if builder.words[index + 1].idle < GAP_IDLE:
        raise ValueError(f"no gap after word {index}")
    return builder.times[index] + offset


def adapt_start(builder, coarse, delays, shift, adapt, random, extra=(), count=PRE_ORIGIN):
    builder.start(random, count=count)
    commands = [packets.coarse(coarse)] + delay_commands(delays)
    commands += [packets.forgetting(shift), packets.enable(0xF, adapt)] + list(extra)
    builder.send(packets.config(commands), at=0.0)


def receive(builder, channel, idle, slot=0):
    n = builder.sample_time(len(builder.words))
    return builder.word(channel.received(n), slot=slot, idle=idle)


def case_lockstep():
    coarse = 4
    delays = ((0, 0), (2, 5), (5, 8), (9, 13))
    words = 280
    switch = 140
    random = np.random.default_rng(14)
    channel = Channel(4096, channel_delays(coarse, delays), seed=14)
    builder = Builder("lockstep")
    adapt_start(builder, coarse, delays, 5, 0xF, random)
    for n in range(1, words + 1):
        idle = GAP_IDLE if n == switch + 1 else SPACED_IDLE
        receive(builder, channel, idle, slot=1 if n % 64 == 0 else 0)
    paced_reference(builder, channel, 100, words + 256)
    builder.send(packets.config([packets.forgetting(12)]), at=gap_after(builder, builder.index(switch)))
    builder.checks.append(check_lockstep)
    return write_case(builder, expect_exact=all_words)


def check_lockstep(builder, results):
    model = results[0]
    kinds = {}
    # branch 3 is held behind the three other first snapshots and takes the first ticket
    expected = {builder.origin + 1: 0x7, builder.origin + 2: 0x8}
    for k in range(builder.origin + 1, len(builder.words)):
        if model.residuals[k][2] != expected.get(k, 0xF):
            raise RuntimeError(f"lockstep: word {k} carries res_update {model.residuals[k][2]:x}, "
                               f"expected {expected.get(k, 0xF):x}")
        for _, _, kind, _ in model.update_log[k]:
            kinds[kind] = kinds.get(kind, 0) + 1
    print(f"  updates by kind {kinds}")


def case_reloads():
    """Spaced words on a faint reference, so that the matrices of branches 1 to 3 reach their cap.

    Branches 1 and 2 share one delay and so reach it at the same update, while branch 0, which
    starts adapting later, still makes ordinary updates. The engine then holds two reloads and an
    update that is waiting for alpha, and must give the second reload to its own branch."""
    coarse = 4
    delays = ((0, 0), (2, 5), (2, 5), (9, 13))
    words = 240
    late = 30
    random = np.random.default_rng(20)
    channel = Channel(4096, channel_delays(coarse, delays), seed=20, gaps=((0, 4096),))
    faint = np.random.default_rng(21).integers(-40, 41, size=(4096, 2))
    builder = Builder("reloads")
    adapt_start(builder, coarse, delays, 5, 0xE, random, extra=[packets.floor(0)])
    for n in range(1, words + 1):
        idle = GAP_IDLE if n == late + 1 else SPACED_IDLE
        receive(builder, channel, idle, slot=1 if n % 64 == 0 else 0)

    class Source:
        pass
    source = Source()
    source.reference = lambda t: (int(faint[t][0]), int(faint[t][1]))
    paced_reference(builder, source, 100, words + 256)
    builder.send(packets.config([packets.enable(0xF, 0xF)]), at=gap_after(builder, builder.index(late)))
    builder.checks.append(check_reloads)
    return write_case(builder, expect_exact=all_words)


def check_reloads(builder, results):
    model = results[0]
    shared = []
    for k in range(builder.origin + 1, len(builder.words)):
        kinds = {branch: kind for _, branch, kind, _ in model.update_log[k]}
        if kinds.get(0) == "update" and [kinds.get(b) for b in (1, 2)] == ["reload", "reload"]:
            shared.append(k)
    print(f"  reloads of branches 1 and 2 beside an update of branch 0 in words {shared}")
    if not shared:
        raise RuntimeError("reloads: no word with two reloads beside an ordinary update")


def case_sets():
    coarse = 4
    delays = ((0, 0), (2, 5), (5, 8), (9, 13))
    random = np.random.default_rng(15)
    channel = Channel(4096, channel_delays(coarse, delays), seed=15)
    builder = Builder("sets")
    on = packets.enable(0xF, 0xF)
    off = packets.enable(0xF, 0)

    # the entry for slot 0 is late at marker 1
    adapt_start(builder, coarse, delays, 8, 0, random, extra=[packets.state(0, 3)], count=240)
    for coefficient_set, scale in ((0, 1.0), (3, 0.8), (5, 0.9), (7, 0.0)):
        for packet in coef_packets(coefficient_set, ideal(scale)):
            builder.send(packet)

    events = []
    slot_start = [builder.origin]

    def burst(count):
        for _ in range(count):
            receive(builder, channel, 0)

    def gap(*commands_list):
        index = receive(builder, channel, GAP_IDLE)
        for commands in commands_list:
            events.append((index - 1, commands))
        return index

    def marker(idle=0):
        index = receive(builder, channel, idle, slot=1)
        slot_start.append(index)
        return index

    def fill(count):
        burst(max(0, slot_start[-1] + count - len(builder.words)))

    def adapting_tail():
        gap([on])
        receive(builder, channel, SPACED_IDLE)
        receive(builder, channel, SPACED_IDLE)
        receive(builder, channel, SPACED_IDLE)

    def adapting_head():
        marker(idle=2)
        receive(builder, channel, GAP_IDLE)
        gap([off])

    # slot 0: COEF into the active set
    burst(40)
    gap(coef_set_commands(0, ideal(0.5)))
    fill(72)

    # slot 1: set 3 from the late entry, COEF into the shadow set 7
    marker()
    gap([packets.state(2, 7)])
    burst(20)
    gap(coef_set_commands(7, ideal(1.1)))
    fill(70)

    # slot 2: set 7, a late entry for slot 1
    marker()
    burst(10)
    gap([packets.state(1, 0)])
    fill(70)

    # slot 3: set 0, five entries into the four-entry queue
    marker()
    burst(8)
    gap(*[[packets.state(slot, coefficient_set)] for slot, coefficient_set in
          ((4, 5), (5, 5), (6, 7), (7, 5), (8, 3))])
    fill(66)
    adapting_tail()

    # slots 4 to 7: sets 5, 5, 7 and 5, each marker with updates in flight
    for _ in range(4):
        adapting_head()
        fill(66)
        adapting_tail()

    # slot 8: the dropped entry switches nothing, set 0 is queued for slot 9
    adapting_head()
    burst(10)
    gap([packets.state(9, 0)])
    fill(70)

    # slot 9: the stored set 0 with the updates of marker 4, adaptation off; two late entries
    # and one for slot 10, so the later SLOT in the first place wins at marker 10
    marker()
    burst(10)
    gap(*[[packets.state(slot, coefficient_set)] for slot, coefficient_set in ((10, 5), (9, 3), (9, 7))])
    fill(70)

    # slot 10: set 5, the later SLOT in the second place wins at marker 11
    marker()
    burst(10)
    gap(*[[packets.state(slot, coefficient_set)] for slot, coefficient_set in ((10, 0), (11, 7), (10, 3))])
    fill(70)

    # slot 11: set 7, four entries for slot 12, the last arrival wins
    marker()
    burst(10)
    gap(*[[packets.state(12, coefficient_set)] for coefficient_set in (5, 7, 0, 3)])
    fill(70)

    # slot 12: set 3
    marker()
    burst(70)

    paced_reference(builder, channel, 100, len(builder.words) + 256)
    for index, commands in events:
        for number, command_group in enumerate(split_commands(commands)):
            builder.send(packets.config(command_group), at=gap_after(builder, index, 200.0 + 40.0 * number))
    builder.checks.append(check_sets)
    return write_case(builder, expect_exact=after_origin)


def coef_set_commands(coefficient_set, values):
    return [("coef", b, packets.coef_set(b, coefficient_set, values[b])) for b in range(4)]


def split_commands(commands):
    """One packet for plain commands, one per branch for COEF groups."""
    groups = []
    plain = [c for c in commands if not isinstance(c, tuple)]
    if plain:
        groups.append(plain)
    groups += [c[2] for c in commands if isinstance(c, tuple)]
    return groups


def after_origin(builder):
    return range(builder.origin + 1, len(builder.words))


def check_sets(builder, results):
    model = results[0]
    switched = []
    for k in range(builder.origin + 1, len(builder.words)):
        if builder.words[k].slot:
            flags = model.residuals[k - 1][2]
            switched.append((model.active_sets[k][0], flags))
    sets = [s for s, _ in switched]
    print(f"  active set from each marker on {sets}, res_update of the word ahead {[f for _, f in switched]}")
    if sets != [3, 7, 0, 5, 5, 7, 5, 5, 0, 5, 7, 3]:
        raise RuntimeError("sets: unexpected set sequence")


def case_swaps():
    """One branch at a time adapts on spaced words while the active set rotates through 1, 2
    and 0 at every marker. Each marker comes a few cvt_clk cycles after a snapshot, so the
    update of the set that the marker leaves is still in flight while that set is written back
    to make room for the set of the next marker. The marker distances sweep the arrival of the
    update across the write-back, and every set comes back two markers later with its update
    checked."""
    coarse = 4
    delays = ((0, 0), (2, 5), (5, 8), (9, 13))
    distances = (13, 14, 15, 16, 17, 18, 19) * 2
    rotation = (1, 2, 0)
    random = np.random.default_rng(22)
    channel = Channel(4096, channel_delays(coarse, delays), seed=22)
    builder = Builder("swaps")
    states = [packets.state(slot, rotation[(slot - 1) % 3]) for slot in (1, 2, 3)]
    adapt_start(builder, coarse, delays, 5, 0x1, random, extra=states)
    for coefficient_set, scale in ((0, 0.5), (1, 0.8), (2, 1.2)):
        for packet in coef_packets(coefficient_set, ideal(scale)):
            builder.send(packet)

    # each branch takes over in a slot of its own, whose gap also carries the ENABLE command
    plan = [(distance, 0, None) for distance in distances]
    for branch in range(1, 4):
        plan.append((SPACED_IDLE + 1, None, branch))
        plan += [(distance, branch, None) for distance in distances]
    plan += [(SPACED_IDLE + 1, None, None)] * 2

    events = []
    attempts = []
    for _ in range(6):
        receive(builder, channel, SPACED_IDLE)
    for slot, (distance, branch, takes_over) in enumerate(plan, start=1):
        marker = receive(builder, channel, distance - 1, slot=1)
        if branch is not None:
            attempts.append((marker, branch))
        receive(builder, channel, SPACED_IDLE)
        index = receive(builder, channel, GAP_IDLE)
        commands = [packets.state(slot + 3, rotation[(slot + 2) % 3])]
        if takes_over is not None:
            commands.append(packets.enable(0xF, 1 << takes_over))
        events.append((index - 1, commands))
        receive(builder, channel, SPACED_IDLE)

    paced_reference(builder, channel, 100, len(builder.words) + 256)
    for index, commands in events:
        builder.send(packets.config(commands), at=gap_after(builder, index))
    builder.checks.append(check_swaps(attempts))
    return write_case(builder, expect_exact=after_origin)


def check_swaps(attempts):
    def check(builder, results):
        for result in results:
            for k, branch in attempts:
                before = result.active_sets[k - 1][branch]
                late = [kind for _, b, kind, _ in result.update_log[k + 1] if b == branch]
                early = [b for _, b, _, _ in result.update_log[k] if b == branch]
                if early or late != ["update"] or result.active_sets[k][branch] == before:
                    raise RuntimeError(f"swaps: corner {result.name}, marker at word {k} does not switch "
                                       f"sets with the update of set {before} of branch {branch} in flight")
        print(f"  {len(attempts)} markers with an update in flight, sets "
              f"{''.join(str(results[0].active_sets[k][0]) for k, _ in attempts)}")
    return check


# full-rate adapting cases

WORKLOAD_COARSE = 40
WORKLOAD_DELAYS = ((3, 0), (9, 5), (14, 8), (22, 13))
LEAD = 300


def case_workload():
    words = 3800
    slot_words = 256
    gap = (1600, 1856)
    adapt_from = 700
    random = np.random.default_rng(16)
    channel = Channel(8192, channel_delays(WORKLOAD_COARSE, WORKLOAD_DELAYS), seed=16, gaps=(gap,))
    builder = Builder("workload")
    states = [packets.state(slot, coefficient_set) for slot, coefficient_set in ((3, 1), (5, 2), (8, 0), (10, 1))]
    adapt_start(builder, WORKLOAD_COARSE, WORKLOAD_DELAYS, 5, 0, random, extra=[packets.floor(64)] + states)
    for coefficient_set, scale in ((0, 1.0), (1, 1.0)):
        for packet in coef_packets(coefficient_set, ideal(scale)):
            builder.send(packet)
    for n in range(1, words + 1):
        receive(builder, channel, 0, slot=1 if n % slot_words == 0 else 0)
    paced_reference(builder, channel, LEAD, words + 512, skip=(gap,))
    builder.send(packets.config([packets.enable(0xF, 0xF)]), at=builder.times[builder.index(adapt_from)])
    builder.power.append((builder.index(1000), 256, 2.0))
    builder.power.append((builder.index(3000), 800, 2.0))
    builder.checks.append(check_workload(adapt_from))
    return write_case(builder, expect_exact=lambda b: range(b.index(1), b.index(adapt_from - 40)))


def check_workload(adapt_from):
    def check(builder, results):
        model = results[0]
        for start, length, margin in builder.power:
            received = np.mean([sum(i * i + q * q for i, q in split_word(w.data)) / 8
                                for w in builder.words[start:start + length]])
            residual = power(model.residuals, start, length)
            print(f"  words {start} to {start + length - 1}: received {received:.0f}, "
                  f"residual {residual:.0f} LSB^2 ({10 * np.log10(residual / received):.1f} dB)")
            if residual * margin > received / 30:
                raise RuntimeError("workload: power bound too close to the received power")
        flags = [sum(r[2] >> b & 1 for r in model.residuals) for b in range(4)]
        kinds = {}
        for log in model.update_log:
            for _, _, kind, _ in log:
                kinds[kind] = kinds.get(kind, 0) + 1
        print(f"  res_update flags per branch {flags}, updates by kind {kinds}")
    return check


def case_toggle():
    """Workload traffic, with ADAPT_EN of branch 0 and later of branch 3 switched off and on
    again while an update of that branch is outstanding. Then adaptation stops, the input
    drops to one word in three cvt_clk cycles and ADAPT_EN rises on every branch at once."""
    words = 3300
    adapt_from = 700
    toggles = ((1200, 0xE), (1800, 0x7))
    adapt_off = 2300
    reduced_from = 2500
    adapt_again = 2700
    random = np.random.default_rng(16)
    channel = Channel(8192, channel_delays(WORKLOAD_COARSE, WORKLOAD_DELAYS), seed=16)
    builder = Builder("toggle")
    adapt_start(builder, WORKLOAD_COARSE, WORKLOAD_DELAYS, 5, 0, random, extra=[packets.floor(64)])
    for packet in coef_packets(0, ideal(1.0)):
        builder.send(packet)
    for n in range(1, words + 1):
        receive(builder, channel, 2 if n > reduced_from else 0, slot=1 if n % 256 == 0 else 0)
    paced_reference(builder, channel, LEAD, words + 512)
    builder.send(packets.config([packets.enable(0xF, 0xF)]), at=builder.times[builder.index(adapt_from)])
    for word, adapt in toggles:
        builder.send(packets.config([packets.enable(0xF, adapt)]), at=builder.times[builder.index(word)])
        builder.send(packets.config([packets.enable(0xF, 0xF)]))
    builder.send(packets.config([packets.enable(0xF, 0x0)]), at=builder.times[builder.index(adapt_off)])
    builder.send(packets.config([packets.enable(0xF, 0xF)]), at=builder.times[builder.index(adapt_again)])
    builder.power.append((builder.index(2000), 256, 2.0))
    builder.power.append((builder.index(3000), 256, 2.0))
    builder.checks.append(check_workload(adapt_from))
    builder.checks.append(check_toggle)
    return write_case(builder)


def check_toggle(builder, results):
    for result in results:
        deferred = sorted(set(result.model.deferred_rises))
        if deferred != [0, 3]:
            raise RuntimeError(f"toggle: corner {result.name} raised ADAPT_EN with an update outstanding "
                               f"on branches {deferred}, expected 0 and 3")


def case_reload():
    words = 4000
    weak = (500, 3100)
    window = 3500
    random = np.random.default_rng(17)
    delays = channel_delays(WORKLOAD_COARSE, WORKLOAD_DELAYS)
    channel = Channel(8192, delays, seed=17, gaps=(weak,))
    quiet = Channel(8192, delays, seed=18, gain_scale=0.0)
    weak_random = np.random.default_rng(19)
    faint = weak_random.integers(-40, 41, size=(weak[1] - weak[0], 2))

    def reference(t):
        if weak[0] <= t < weak[1]:
            return int(faint[t - weak[0]][0]), int(faint[t - weak[0]][1])
        return channel.reference(t)

    builder = Builder("reload")
    builder.start(random)
    commands = [packets.coarse(WORKLOAD_COARSE)] + delay_commands(WORKLOAD_DELAYS)
    commands += [packets.forgetting(5), packets.floor(0), packets.enable(0x1, 0x1)]
    builder.send(packets.config(commands), at=0.0)
    for n in range(1, words + 1):
        samples = [channel.received(n)[0]] + quiet.received(n)[1:]
        builder.word(samples, slot=1 if n % 512 == 0 else 0)

    class Source:
        pass
    source = Source()
    source.reference = reference
    paced_reference(builder, source, LEAD, words + 512)
    builder.power.append((builder.index(window), words - window, 2.0))
    builder.checks.append(check_reload(weak, window))
    return write_case(builder)


def check_reload(weak, window):
    def check(builder, results):
        for result in results:
            reloads = [k for k, log in enumerate(result.update_log) for _, _, kind, _ in log if kind == "reload"]
            if not reloads:
                raise RuntimeError(f"reload: no reload in corner {result.name}")
            after = sum(1 for k, log in enumerate(result.update_log) if reloads[-1] <= k < builder.index(window)
                        for _ in log)
            print(f"  corner {result.name}: reload at words {reloads}, {after} updates of branch 0 "
                  f"from the last reload to the window")
        model = results[0]
        start, length, _ = builder.power[0]
        received = np.mean([sum(i * i + q * q for i, q in split_word(w.data)) / 8
                            for w in builder.words[start:start + length]])
        print(f"  received {received:.0f}, residual {power(model.residuals, start, length):.0f} LSB^2")
    return check


CASE_LIST = {
    "saturate": case_saturate,
    "reference": case_reference,
    "lockstep": case_lockstep,
    "sets": case_sets,
    "workload": case_workload,
    "reload": case_reload,
    "reloads": case_reloads,
    "toggle": case_toggle,
    "swaps": case_swaps,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    names = args.cases or list(CASE_LIST)
    for name in names:
        if name not in CASE_LIST:
            print(f"unknown case {name}")
            return 1
        CASE_LIST[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
