#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

import packets
import timeline
from channel import Channel, ideal_coefficients, multicarrier, quantize
from ntc_model import (BUFFER_SIZE, COARSE_MAX, MAX_LEAD, OP_COARSE, OP_DELAY, OP_ENABLE, OP_LAMBDA_BRANCH, Canceller,
                       command_well_formed, join_word, package_lags, parse_header, split_word, sym16)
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
        self.pending_reset = None
        self.landings = None
        self.canceller = Canceller

    # receive side

    def word(self, samples, slot=0, idle=0):
        if not 0 <= idle <= timeline.IDLE_RX_MAX:
            raise ValueError(f"idle {idle} out of range")
        word = Word(idle, slot, join_word(samples), reset=self.pending_reset)
        self.pending_reset = None
        self.cycle += word.cycles()
        self.words.append(word)
        self.times.append(self.cycle * self.cvt_period)
        return len(self.words) - 1

    def cvt_reset(self, before, after):
        """A cvt reset ahead of the next word: before idle cvt_clk cycles, cvt_rst_n low for
        the minimum time, and after idle cycles more."""
        if before < 1 or after < 1 or self.pending_reset is not None:
            raise ValueError("a cvt reset needs idle cycles on both sides and a word after it")
        self.pending_reset = (before, after)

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
    results = [timeline.simulate(builder.words, beats, builder.cvt_period, corner, lags, builder.canceller,
                                 landings=builder.landings) for corner in CORNERS]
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

    resets = {k for k, word in enumerate(builder.words) if word.reset is not None}
    windows, open_flags, open_updates = flag_windows(results, count, resets)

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


def flag_windows(results, count, resets=()):
    """Stretches of words in which the corners place the res_update flags of a branch differently.

    A stretch opens at the first word where the corners disagree and closes once every corner
    has raised the same number of flags, so the count inside a closed stretch is exact. A
    stretch still open at a cvt reset (ahead of a word in resets) closes before it with the
    range over the corners, since the reset starts the flags of every corner afresh. The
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
            if k in resets and first is not None:
                counts = [t - s for t, s in zip(totals, before)]
                windows.append((b, first, k - 1, min(counts), max(counts)))
                first = None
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
    resets = [(k, *w.reset) for k, w in enumerate(builder.words) if w.reset is not None]
    reset_path = directory / "resets.hex"
    if resets:
        reset_path.write_text("".join(f"{k:08x}{before:08x}{after:08x}\n" for k, before, after in resets))
    elif reset_path.exists():
        reset_path.unlink()
    (directory / "len.hex").write_text(f"{len(rx_lines):08x}{len(fh_lines):08x}{len(res_lines):08x}"
                                       f"{len(fh_lines):08x}{len(windows):08x}{len(resets):08x}\n")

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


# purposes that the locked stimulus of a case no longer shows, with the case that shows them now
LISTED_MISSES = {
    "reloads": "under the pacing of release 2.3 branch 2 flags only every second word once branch 0 adapts, "
               "so the locked stimulus shows no two reloads beside an ordinary update; reloadpair shows them",
    "lambdas": "under the pacing of release 2.3 the update of branch 3 for sample 110 completes ahead of the "
               "LAMBDA_BRANCH sent 170 ns after the word; lambdaflight sends it 130 ns after the word",
}


def purpose(builder, shown, message):
    """Stops the generator when the case does not show the purpose, unless the case lists it as a miss."""
    reason = LISTED_MISSES.get(builder.name)
    if reason is None:
        if not shown:
            raise RuntimeError(f"{builder.name}: {message}")
        return
    if shown:
        raise RuntimeError(f"{builder.name}: the listed miss no longer misses and must be removed from "
                           f"LISTED_MISSES ({reason})")
    print(f"{builder.name}: MISS {message} (listed: {reason})")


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


def gap_case(name):
    """A case of gen_gap_cases, which imports this module and so is imported only when run."""
    def run():
        import gen_gap_cases
        return gen_gap_cases.CASE_LIST[name]()
    return run


# symmetric saturation

CLIP_WORDS = (120, 48, 48)
CLIP_ENABLES = (0xF, 0x5, 0xA)
FULL_NEGATIVE = "full"

# components that receive -32,768 where the sample passes unchanged
PASSED_PATTERNS = ((True, False), (False, True), (True, True))

# raw residual r - rnd(S, 13) aimed at in each word: None keeps the received sample, FULL_NEGATIVE
# receives -32,768 itself, which puts the raw residual as far below the range as the estimate
CLIP_PATTERNS = (
    (-32768, None),
    (None, -32768),
    (-32768, -32768),
    (-32769, -32770),
    (FULL_NEGATIVE, FULL_NEGATIVE),
    (-32767, -32766),
    (32768, 32767),
    (None, None),
)


def clip_builder(overrides):
    coarse = 6
    # one INT_DELAY for every branch, so that BRANCH_EN does not move the alignment buffer window
    delays = ((5, 0), (5, 3), (5, 9), (5, 14))
    random = np.random.default_rng(23)
    channel = Channel(4096, channel_delays(coarse, delays), seed=23)
    builder = Builder("clip")

    # the last pre-origin words and the origin carry -32,768, which must pass unchanged
    for k in range(PRE_ORIGIN + 1):
        samples = random_samples(random, 2000)
        if k >= PRE_ORIGIN - 3:
            pattern = PASSED_PATTERNS[k % 3]
            samples = [(-32768 if pattern[0] else i, -32768 if pattern[1] else q) for i, q in samples]
        builder.word(samples, slot=1 if k == PRE_ORIGIN else 0)
    builder.origin = PRE_ORIGIN
    commands = [packets.coarse(coarse)] + delay_commands(delays) + [packets.enable(CLIP_ENABLES[0], 0)]
    builder.send(packets.config(commands), at=0.0)
    builder.send(concatenated(coef_packets(0, ideal())))
    burst_reference(builder, channel, 0, sum(CLIP_WORDS) + 256, first_at=SETTLE_IDLE * FH_PERIOD)

    gaps = []
    for part, count in enumerate(CLIP_WORDS):
        for position in range(count):
            n = builder.sample_time(len(builder.words))
            if part and not position:
                gaps.append(len(builder.words) - 1)
            builder.word(overrides.get(n, channel.received(n)), idle=GAP_IDLE if part and not position else 0)
    for index, enable in zip(gaps, CLIP_ENABLES[1:]):
        builder.send(packets.config([packets.enable(enable, 0)]), at=gap_after(builder, index))
    return builder


def clip_targets(builder, residuals):
    """Receive samples that give the raw residuals of CLIP_PATTERNS, from the estimates of a first run.

    The estimate does not depend on the received sample while no branch adapts, so it is the
    received sample less the residual of the first run, where that residual is not clipped."""
    overrides = {}
    raw = {}
    enables = [enable for enable, count in zip(CLIP_ENABLES, CLIP_WORDS) for _ in range(count)]
    for k in range(builder.origin + 1, len(builder.words)):
        n = builder.sample_time(k)
        received = split_word(builder.words[k].data)
        residual = split_word(residuals[k][0])
        enable = enables[n - 1]
        samples = []
        for b in range(4):
            if not enable >> b & 1:
                pattern = PASSED_PATTERNS[(n + b) % 3]
                samples.append(tuple(-32768 if full else value for full, value in zip(pattern, received[b])))
                continue
            pattern = CLIP_PATTERNS[(n + 3 * b) % len(CLIP_PATTERNS)]
            sample = []
            for component, aim in enumerate(pattern):
                estimate = received[b][component] - residual[b][component]
                value = received[b][component]
                if abs(residual[b][component]) >= 32767:
                    aim = None
                if aim == FULL_NEGATIVE:
                    value = -32768
                elif aim is not None and -32768 <= aim + estimate <= 32767:
                    value = aim + estimate
                sample.append(value)
                raw[(k, b, component)] = value - estimate
            samples.append(tuple(sample))
        overrides[n] = samples
    return overrides, raw


def case_clip():
    first = clip_builder({})
    nominal = timeline.simulate(first.words, first.fronthaul(), first.cvt_period, CORNERS[0], LAGS)
    overrides, raw = clip_targets(first, nominal.residuals)
    builder = clip_builder(overrides)
    builder.checks.append(check_clip(raw))
    return write_case(builder, expect_exact=all_words)


def check_clip(raw):
    def check(builder, results):
        model = results[0]
        counts = {}
        for (k, b, component), value in raw.items():
            got = split_word(model.residuals[k][0])[b][component]
            if got != sym16(value):
                raise RuntimeError(f"clip: word {k} branch {b} gives {got} for a raw residual of {value}")
            kind = "at" if value == -32768 else ("beyond" if value < -32768 else None)
            if kind:
                counts[(kind, b, component)] = counts.get((kind, b, component), 0) + 1
        passed = 0
        for k, (data, _, _) in enumerate(model.residuals):
            for b, ((i, q), (ri, rq)) in enumerate(zip(split_word(data), split_word(builder.words[k].data))):
                if (i, q) == (ri, rq) and -32768 in (i, q):
                    passed += 1
        missing = [f"{kind} -32,768 on branch {b} {'IQ'[c]}" for kind in ("at", "beyond") for b in range(4)
                   for c in range(2) if counts.get((kind, b, c), 0) < 4]
        print(f"  raw residuals at -32,768: {sum(v for (kind, _, _), v in counts.items() if kind == 'at')}, "
              f"below it: {sum(v for (kind, _, _), v in counts.items() if kind == 'beyond')}, "
              f"-32,768 passed unchanged in {passed} branch samples")
        if missing:
            raise RuntimeError("clip: fewer than four raw residuals " + ", ".join(missing))
        if passed < 40:
            raise RuntimeError("clip: too few branch samples that pass -32,768 unchanged")
    return check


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


def lockstep_flags(n):
    """res_update of sample n when every update completes before the next word."""
    # branch 3 is held behind the three other first snapshots and takes the first ticket; later
    # it is held behind the three young snapshots of one word with the pass, and in the next
    # word branch 2 lets it take the third
    if n <= 2:
        return (0x7, 0x8)[n - 1]
    return 0x7 if n % 2 else 0xB


def check_lockstep(builder, results):
    model = results[0]
    kinds = {}
    for k in range(builder.origin + 1, len(builder.words)):
        expected = lockstep_flags(builder.sample_time(k))
        if model.residuals[k][2] != expected:
            raise RuntimeError(f"lockstep: word {k} carries res_update {model.residuals[k][2]:x}, "
                               f"expected {expected:x}")
        for _, _, kind, _ in model.update_log[k]:
            kinds[kind] = kinds.get(kind, 0) + 1
    print(f"  updates by kind {kinds}")


RELOADS_DELAYS = ((0, 0), (2, 5), (2, 5), (9, 13))
RELOADPAIR_DELAYS = ((2, 5), (2, 5), (0, 0), (9, 13))


def case_reloads(name="reloads", delays=RELOADS_DELAYS, adapt=0xE, pair=(1, 2), beside=(0,)):
    """Spaced words on a faint reference, so that the matrices of the adapting branches reach their cap.

    The branches of pair share one delay and so reach it at the same update, while the branch
    that starts adapting later still makes ordinary updates. The engine then holds two reloads
    and an update that is waiting for alpha, and must give the second reload to its own branch."""
    coarse = 4
    words = 240
    late = 30
    random = np.random.default_rng(20)
    channel = Channel(4096, channel_delays(coarse, delays), seed=20, gaps=((0, 4096),))
    faint = np.random.default_rng(21).integers(-40, 41, size=(4096, 2))
    builder = Builder(name)
    adapt_start(builder, coarse, delays, 5, adapt, random, extra=[packets.floor(0)])
    for n in range(1, words + 1):
        idle = GAP_IDLE if n == late + 1 else SPACED_IDLE
        receive(builder, channel, idle, slot=1 if n % 64 == 0 else 0)

    class Source:
        pass
    source = Source()
    source.reference = lambda t: (int(faint[t][0]), int(faint[t][1]))
    paced_reference(builder, source, 100, words + 256)
    builder.send(packets.config([packets.enable(0xF, 0xF)]), at=gap_after(builder, builder.index(late)))
    builder.checks.append(check_reloads(pair, beside))
    return write_case(builder, expect_exact=all_words)


def case_reloadpair():
    return case_reloads("reloadpair", RELOADPAIR_DELAYS, 0xB, pair=(0, 1), beside=(2, 3))


def check_reloads(pair, beside):
    def check(builder, results):
        model = results[0]
        shared = []
        for k in range(builder.origin + 1, len(builder.words)):
            kinds = {branch: kind for _, branch, kind, _ in model.update_log[k]}
            if any(kinds.get(b) == "update" for b in beside) and all(kinds.get(b) == "reload" for b in pair):
                shared.append(k)
        others = " or ".join(str(b) for b in beside)
        print(f"  reloads of branches {pair[0]} and {pair[1]} beside an update of branch {others} in words {shared}")
        purpose(builder, bool(shared), "no word with two reloads beside an ordinary update")
    return check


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


# forgetting factor per branch

LAMBDA_COARSE = 4
LAMBDA_DELAYS = ((0, 0), (2, 5), (5, 8), (9, 13))
LAMBDA_WORDS = 140

# LAMBDA sets every branch, so branch 0 ends at 7 and branch 2 at 12 (shifts 7, 9, 12, 5)
LAMBDA_FIRST = [packets.branch_forgetting(0, 11), packets.branch_forgetting(2, 6), packets.forgetting(7),
                packets.branch_forgetting(1, 9), packets.branch_forgetting(2, 12), packets.branch_forgetting(3, 5)]

# each malformed packet would also switch a branch off, so that taking it shows at once
LAMBDA_MALFORMED = (
    [packets.enable(0xD, 0xF), packets.forgetting(10), packets.branch_forgetting(1, 13)],
    [packets.enable(0xB, 0xF), packets.forgetting(6), packets.branch_forgetting(3, 4)],
    [packets.enable(0x7, 0xF), packets.branch_forgetting(2, 15)],
    [packets.enable(0xE, 0xF), packets.branch_forgetting(0, 6) | 1 << 4],
    [packets.enable(0xD, 0xF), packets.branch_forgetting(1, 6) | 1 << 15],
    [packets.enable(0x7, 0xF), packets.branch_forgetting(3, 10) | 1 << 18],
    [packets.enable(0xB, 0xF), packets.branch_forgetting(2, 9) | 1 << 55],
)

# ns after the receive word whose branch-3 update the packet must meet: every timing corner takes
# the packet after the engine has read the snapshot, the nominal one before the update completes.
# The locked stimulus of lambdas keeps 170 ns, which the nominal corner now takes after the update
LAMBDA_IN_FLIGHT = 170.0
LAMBDAFLIGHT_IN_FLIGHT = 130.0


def lambda_plan(in_flight=LAMBDA_IN_FLIGHT):
    """Packets of the lambdas case: (sample time of the word ahead, commands, offset or None for a gap)."""
    plan = [(30, [packets.branch_forgetting(2, 8)], None)]
    plan += [(40 + 4 * number, commands, None) for number, commands in enumerate(LAMBDA_MALFORMED)]
    plan.append((80, [packets.forgetting(6)], None))
    plan.append((90, [packets.branch_forgetting(1, 12), packets.branch_forgetting(0, 8), packets.branch_forgetting(3, 5),
                      packets.branch_forgetting(1, 10)], None))
    plan.append((110, [packets.branch_forgetting(3, 12)], in_flight))
    plan.append((125, [packets.forgetting(5)], in_flight))
    return plan


def lambdas_builder(name="lambdas", in_flight=LAMBDA_IN_FLIGHT, first=LAMBDA_FIRST, plan=None):
    plan = lambda_plan(in_flight) if plan is None else plan
    random = np.random.default_rng(24)
    channel = Channel(4096, channel_delays(LAMBDA_COARSE, LAMBDA_DELAYS), seed=24)
    builder = Builder(name)
    builder.start(random)
    commands = [packets.coarse(LAMBDA_COARSE)] + delay_commands(LAMBDA_DELAYS) + list(first)
    builder.send(packets.config(commands + [packets.enable(0xF, 0xF)]), at=0.0)

    gaps = {n for n, _, offset in plan if offset is None}
    for n in range(1, LAMBDA_WORDS + 1):
        receive(builder, channel, GAP_IDLE if n - 1 in gaps else SPACED_IDLE, slot=1 if n % 64 == 0 else 0)
    paced_reference(builder, channel, 100, LAMBDA_WORDS + 256)
    for n, commands, offset in plan:
        index = builder.index(n)
        at = gap_after(builder, index) if offset is None else builder.times[index] + offset
        builder.send(packets.config(commands), at=at)
    return builder


def case_lambdas(name="lambdas", in_flight=LAMBDA_IN_FLIGHT):
    builder = lambdas_builder(name, in_flight)
    builder.checks.append(check_lambdas(in_flight))
    return write_case(builder, expect_exact=all_words)


def case_lambdaflight():
    return case_lambdas("lambdaflight", LAMBDAFLIGHT_IN_FLIGHT)


def lambda_schedule(n):
    """LAMBDA_SHIFT of the update of each branch for the snapshot of sample n."""
    if n <= 30:
        return [7, 9, 12, 5]
    if n <= 80:
        return [7, 9, 8, 5]
    if n <= 90:
        return [6, 6, 6, 6]
    if n <= 110:
        return [8, 10, 6, 5]
    if n <= 125:
        return [8, 10, 6, 12]
    return [5, 5, 5, 5]


def check_lambdas(in_flight):
    def check(builder, results):
        check_lambda_timing(builder, results, in_flight)
        check_lambda_variants(builder, in_flight)
    return check


def check_lambda_timing(builder, results, in_flight):
    for result in results:
        for n, b, _, trace in result.model.update_log:
            if trace["shift"] != lambda_schedule(n)[b]:
                raise RuntimeError(f"{builder.name}: corner {result.name}, update of branch {b} for sample {n} at "
                                   f"LAMBDA_SHIFT {trace['shift']}, expected {lambda_schedule(n)[b]}")

    # the packets timed into an update of branch 3; a malformed packet is never taken. Branch 3
    # is held behind three young snapshots in every other word and has no update of sample 125,
    # so the packet behind that word must land between its updates of samples 124 and 126
    taken = 1
    for n, commands, offset in lambda_plan(in_flight):
        if commands in LAMBDA_MALFORMED:
            continue
        taken += 1
        if offset is None:
            continue
        timed = False
        missed = []
        for result in results:
            landed = result.config_times[taken - 1] / CORE_PERIOD
            updates = {time: trace for time, branch, _, trace in result.model.update_log if branch == 3}
            if n not in updates:
                before, after = updates[n - 1]["done"], updates[n + 1]["read"]
                print(f"  corner {result.name}: packet after sample {n} lands {landed - before:.0f} cycles after "
                      f"the update of sample {n - 1} completes, {after - landed:.0f} before that of {n + 1} reads")
                if not before < landed < after:
                    raise RuntimeError(f"{builder.name}: the packet after sample {n} meets an update of branch 3 "
                                       f"in corner {result.name}")
                continue
            timed = True
            read, done = updates[n]["read"], updates[n]["done"]
            print(f"  corner {result.name}: packet after sample {n} lands {landed - read:.0f} cycles after the read, "
                  f"{done - landed:.0f} before the update completes")
            if landed <= read or (result is results[0] and landed >= done):
                missed.append(result.name)
        if timed:
            corners = ("corner " if len(missed) == 1 else "corners ") + ", ".join(missed)
            purpose(builder, not missed, f"the packet after sample {n} misses the update of branch 3 in {corners}")


def check_lambda_variants(builder, in_flight):
    # each of these would change residuals that the case compares
    lines = (CASES / builder.name / "res.hex").read_text().split()
    expected = [int(line, 16) for line in lines]
    # (first packet, plan, branch that must show it or None for any)
    variants = {
        "LAMBDA_BRANCH ahead of LAMBDA kept": ([LAMBDA_FIRST[2]] + LAMBDA_FIRST[:2] + LAMBDA_FIRST[3:], None, 0),
        "LAMBDA_BRANCH for the next branch": (
            [c ^ 1 << 16 if c >> 56 == OP_LAMBDA_BRANCH else c for c in LAMBDA_FIRST], None, None),
    }
    for event, branch in ((110, 3), (125, None)):
        plan = [(n, commands, -200.0 if n == event else offset) for n, commands, offset in lambda_plan(in_flight)]
        variants[f"updates of sample {event} with the new shift"] = (LAMBDA_FIRST, plan, branch)
    for number, commands in enumerate(LAMBDA_MALFORMED):
        repaired = [packets.branch_forgetting(c >> 16 & 0x3, 8) if c >> 56 == OP_LAMBDA_BRANCH else c
                    for c in commands]
        plan = [(n, repaired if c == commands else c, offset) for n, c, offset in lambda_plan(in_flight)]
        variants[f"malformed packet {number} taken"] = (LAMBDA_FIRST, plan, None)
    for name, (first, plan, branch) in variants.items():
        variant = lambdas_builder(builder.name, in_flight, first, plan)
        result = timeline.simulate(variant.words, variant.fronthaul(), variant.cvt_period, CORNERS[0], LAGS)
        differ = [0] * 4
        for k, (data, _, _) in enumerate(result.residuals):
            for b in range(4):
                field = 0xFFFFFFFF << (32 * b)
                if expected[k] >> (140 + b) & 1 and (data ^ expected[k]) & field:
                    differ[b] += 1
        print(f"  {name}: compared residuals that change by branch {differ}")
        if (sum(differ) if branch is None else differ[branch]) == 0:
            raise RuntimeError(f"{builder.name}: the case cannot tell {name}")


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


# alignment buffer window

WINDOW_COARSE = 6
WINDOW_DELAYS = ((1, 0), (4, 3), (7, 9), (11, 14))
WINDOW_WORDS = (120, 48, 48)
# branch 3 off and on again
WINDOW_ENABLES = (0xF, 0x7, 0xF)


def window_builder(zeroed=None):
    random = np.random.default_rng(25)
    channel = Channel(4096, channel_delays(WINDOW_COARSE, WINDOW_DELAYS), seed=25)
    if zeroed is not None:
        channel.reference_i[zeroed] = channel.reference_q[zeroed] = 0
    builder = Builder("window")
    fixed_start(builder, channel, WINDOW_COARSE, WINDOW_DELAYS, ideal(), random)
    burst_reference(builder, channel, 0, sum(WINDOW_WORDS) + 256, first_at=SETTLE_IDLE * FH_PERIOD)
    for part, count in enumerate(WINDOW_WORDS):
        for position in range(count):
            n = builder.sample_time(len(builder.words))
            builder.word(channel.received(n), idle=GAP_IDLE if part and not position else 0)
            if part and not position:
                enable = packets.enable(WINDOW_ENABLES[part], 0)
                builder.send(packets.config([enable]), at=gap_after(builder, len(builder.words) - 2))
    return builder


def window_bottom():
    """Sample time n of the first word with branch 3 on again, and the window's bottom after word n - 1."""
    n = WINDOW_WORDS[0] + WINDOW_WORDS[1] + 1
    enabled = [WINDOW_DELAYS[b][0] for b in range(4) if WINDOW_ENABLES[1] >> b & 1]
    return n, n - 1 - WINDOW_COARSE - max(enabled) - 3


def case_window():
    builder = window_builder()
    builder.checks.append(check_window)
    return write_case(builder, expect_exact=all_words)


def check_window(builder, results):
    n, bottom = window_bottom()
    lines = (CASES / builder.name / "res.hex").read_text().split()
    expected = [int(line, 16) for line in lines]
    variant = window_builder(zeroed=bottom)
    result = timeline.simulate(variant.words, variant.fronthaul(), variant.cvt_period, CORNERS[0], LAGS)
    field = 0xFFFFFFFF << 96
    differ = [k for k, (data, _, _) in enumerate(result.residuals)
              if expected[k] >> 143 & 1 and (data ^ expected[k]) & field]
    print(f"  branch 3 on again from word {builder.index(n)}: with sample {bottom} zero its compared residuals "
          f"change in words {differ}")
    if not differ or differ[0] != builder.index(n):
        raise RuntimeError(f"window: branch 3 does not read sample {bottom} at sample {n}")


# alignment buffer window moves

# Named seeds, each of which builds one segment of the case from its own numpy Generator.
WINDOWS_SEEDS = {
    "first": 61,     # reference of the first epoch, starting configuration and first traffic
    "reenable": 62,  # BRANCH_EN toggles around the largest INT_DELAY of the enabled branches
    "coarse": 63,    # COARSE steps, among them 0 to COARSE_MAX and back in one packet each
    "delays": 64,    # INT_DELAY steps across 0 to 63
    "reset": 65,     # cvt reset and the reference of the second epoch
    "second": 66,    # moves after the reset
}
WINDOWS_SCALE = 4000            # receive samples uniform in -4,000 to 3,999
WINDOWS_REFERENCE = 8192        # period of each epoch's reference
WINDOWS_PACKET = 32             # samples per reference packet
WINDOWS_SPACING = 16            # receive words at least between two reference packets
WINDOWS_TOP_MARGIN = 16         # samples that a packet keeps below the window's top
WINDOWS_RESET = (100, 150)      # idle cvt_clk cycles ahead of cvt_rst_n falling and after it rises
WINDOWS_RESET_GUARD = (200.0, 400.0)  # ns before the fall and after the rise with no beat but fillers
WINDOWS_CONFIG_OFFSET = 250.0   # ns from the word ahead of a gap to the first beat of its packet
# After a move of the window the invalidation base follows it by one sample every second core cycle
# (Lijiang-NTC specification, section Alignment buffer), while the window moves on by one sample
# with every word; until the base has caught up, entries that have left the window still read as
# valid. A packet that moves the window is sent no earlier than this margin (ns) after the base
# has caught up with the move before it, counted with back-to-back words.
WINDOWS_SWEEP_MARGIN = 200.0
WINDOWS_MAX_DELAY = 63

# BRANCH_EN toggles: (INT_DELAY set while the branch is off, INT_DELAY beyond the largest enabled
# one, or None for a smaller one); with False the DELAY command shares the ENABLE packet
WINDOWS_REENABLE = ((True, 4), (True, 3), (True, 5), (True, None),
                    (False, 4), (False, 3), (False, 5), (False, None))


class WindowsCase:
    """Receive words, configuration packets and reference of the windows case.

    The configuration in force at every word is tracked, so that each reference packet is sent
    with a receive word once it lies below the top of the window at that word; the model's parser
    never waits on a payload beat, and configuration packets are not held behind one."""

    def __init__(self, zeroed=()):
        self.builder = Builder("windows")
        self.zeroed = set(zeroed)
        self.references = []
        self.coarse = 0
        self.delays = [(0, 0)] * 4
        self.enable = 0
        self.epoch = -1
        self.n = None
        self.info = []
        self.events = []
        self.sweep_end = -math.inf

    def new_epoch(self, random):
        self.epoch += 1
        self.n = None
        self.references.append(quantize(multicarrier(WINDOWS_REFERENCE, random, -8.0)))

    def reference(self, epoch):
        i, q = self.references[epoch]

        def sample(t):
            if (epoch, t) in self.zeroed:
                return 0, 0
            return int(i[t % WINDOWS_REFERENCE]), int(q[t % WINDOWS_REFERENCE])
        return sample

    def largest(self):
        return max((d for b, (d, _) in enumerate(self.delays) if self.enable >> b & 1), default=0)

    def apply(self, command):
        opcode = command >> 56
        if opcode == OP_COARSE:
            self.coarse = command & 0x3FF
        elif opcode == OP_DELAY:
            self.delays[command >> 16 & 0x3] = (command >> 4 & 0x3F, command & 0xF)
        elif opcode == OP_ENABLE:
            self.enable = command & 0xF

    def word(self, random, idle=0, slot=0):
        if slot and self.n is None:
            self.n = 0
        elif self.n is not None:
            self.n += 1
        self.info.append((self.epoch, self.n, self.coarse, self.largest()))
        return self.builder.word(random_samples(random, WINDOWS_SCALE), slot=slot, idle=idle)

    def burst(self, random, count, spaced=False):
        for _ in range(count):
            self.word(random, idle=int(random.integers(1, 31)) if spaced else 0)

    def configure(self, random, commands):
        """One configuration packet in a gap of GAP_IDLE cvt_clk cycles ahead of the next word,
        after back-to-back words until the invalidation base has followed the last move."""
        while self.builder.times[-1] + WINDOWS_CONFIG_OFFSET < self.sweep_end:
            self.word(random)
        reach = self.coarse + self.largest()
        self.events.append((len(self.builder.words) - 1, list(commands)))
        for command in commands:
            self.apply(command)
        distance = abs(self.coarse + self.largest() - reach)
        gain = 0.5 - CORE_PERIOD / self.builder.cvt_period
        self.sweep_end = (self.builder.times[-1] + WINDOWS_CONFIG_OFFSET + distance / gain * CORE_PERIOD
                          + WINDOWS_SWEEP_MARGIN)
        self.word(random, idle=GAP_IDLE)

    def pace_reference(self):
        """Sends each epoch's reference from time 0 in packets of WINDOWS_PACKET samples, one with
        a receive word once it lies WINDOWS_TOP_MARGIN samples below the top of the window in force
        at that word and WINDOWS_SPACING words have passed since the last. Samples left above the
        top by a move of the window, at the time the packet that moved it took effect, were
        invalidated and are sent again."""
        epoch = None
        for k, (e, n, coarse, largest) in enumerate(self.info):
            if e != epoch:
                epoch, frontier, last = e, 0, None
            top = (n or 0) - coarse - largest - 3 + BUFFER_SIZE - 1
            # a packet ahead of this word takes effect while the newest sample is the one before
            landed = top - 1 if n else top
            if frontier > landed + 1:
                frontier = (landed + 1) & ~1
            if (last is None or k - last >= WINDOWS_SPACING) and frontier + WINDOWS_PACKET - 1 <= top - WINDOWS_TOP_MARGIN:
                beats = packets.samples(self.reference(e), frontier, frontier + WINDOWS_PACKET, WINDOWS_PACKET // 2)
                self.builder.send(beats, at=self.builder.times[k])
                frontier += WINDOWS_PACKET
                last = k


def windows_toggle(case, random, ahead, beyond):
    """Switches one branch off, gives it an INT_DELAY beyond the largest one of the others (or a
    smaller one) and switches it on again."""
    b = int(random.integers(4))
    case.configure(random, [packets.enable(0xF & ~(1 << b), 0)])
    case.burst(random, int(random.integers(16, 33)))
    largest = case.largest()
    integer = largest + beyond if beyond is not None else int(random.integers(0, largest))
    if not 0 <= integer <= WINDOWS_MAX_DELAY:
        raise ValueError(f"windows: INT_DELAY {integer} out of range")
    delay = packets.delay(b, integer, int(random.integers(1, 16)))
    if ahead:
        case.configure(random, [delay])
        case.burst(random, int(random.integers(8, 17)))
        case.configure(random, [packets.enable(0xF, 0)])
    else:
        case.configure(random, [delay, packets.enable(0xF, 0)])
    case.burst(random, int(random.integers(24, 41)))


def windows_coarse_step(case, random, value, follow=None):
    """COARSE to value, with a DELAY command in the same packet at random; after a step up by
    delta the words run until the branch with the largest INT_DELAY has read the old bottom."""
    delta = value - case.coarse
    commands = [packets.coarse(value)]
    if random.random() < 0.5:
        commands.append(packets.delay(int(random.integers(4)), int(random.integers(0, 64)), int(random.integers(16))))
    largest = case.largest()
    case.configure(random, commands)
    delta += case.largest() - largest
    count = follow if follow is not None else max(0, delta) + int(random.integers(40, 81))
    case.burst(random, count, spaced=random.random() < 0.25)


def windows_coarse(case, random):
    windows_coarse_step(case, random, 0)
    windows_coarse_step(case, random, COARSE_MAX, follow=120)
    windows_coarse_step(case, random, 0)
    for step in range(6):
        if (step % 2 == 0 and case.coarse + 40 <= COARSE_MAX) or case.coarse < 40:
            value = int(random.integers(case.coarse + 40, min(COARSE_MAX, case.coarse + 400) + 1))
        else:
            value = int(random.integers(0, case.coarse - 39))
        windows_coarse_step(case, random, value)


def windows_delays(case, random):
    order = [int(b) for b in random.permutation(4)]
    full = order[0]
    steps = [[(full, 0)], [(full, WINDOWS_MAX_DELAY)], [(full, 0)]]
    middle = [[(b, WINDOWS_MAX_DELAY)] for b in order[1:]]
    for _ in range(6):
        branches = random.choice(4, size=int(random.integers(1, 4)), replace=False)
        middle.append([(int(b), int(random.integers(0, WINDOWS_MAX_DELAY + 1))) for b in branches])
    steps += [middle[int(i)] for i in random.permutation(len(middle))]
    steps += [[(b, 0)] for b in order[1:]]
    for step in steps:
        largest = case.largest()
        case.configure(random, [packets.delay(b, integer, int(random.integers(16))) for b, integer in step])
        count = max(0, case.largest() - largest) + int(random.integers(40, 71))
        case.burst(random, count, spaced=random.random() < 0.3)


def windows_reset(case, random):
    commands = [packets.coarse(int(random.integers(10, 61)))]
    commands += [packets.delay(b, int(random.integers(4, 41)), int(random.integers(1, 16))) for b in range(4)]
    case.configure(random, commands + [packets.enable(0xF, 0)])
    case.burst(random, 80)
    case.builder.cvt_reset(*WINDOWS_RESET)
    case.new_epoch(random)
    case.burst(random, int(random.integers(40, 81)))
    case.word(random, slot=1)
    case.burst(random, 100)


def windows_second(case, random):
    windows_toggle(case, random, True, 4)
    windows_toggle(case, random, False, 5)
    windows_coarse_step(case, random, case.coarse + int(random.integers(80, 201)))
    windows_coarse_step(case, random, int(random.integers(0, 41)))
    case.burst(random, 40)


def windows_builder(zeroed=()):
    case = WindowsCase(zeroed)
    builder = case.builder
    random = np.random.default_rng(WINDOWS_SEEDS["first"])
    case.new_epoch(random)
    delays = [(int(random.integers(4, 31)), int(random.integers(1, 16))) for _ in range(4)]
    commands = [packets.coarse(int(random.integers(8, 41)))] + delay_commands(delays) + [packets.enable(0xF, 0)]
    for command in commands:
        case.apply(command)
    builder.send(packets.config(commands), at=0.0)
    builder.send(concatenated(coef_packets(0, ideal())))
    for _ in range(PRE_ORIGIN):
        case.word(random)
    builder.origin = case.word(random, slot=1)
    case.burst(random, 150)
    case.burst(random, 40, spaced=True)

    random = np.random.default_rng(WINDOWS_SEEDS["reenable"])
    for position in random.permutation(len(WINDOWS_REENABLE)):
        windows_toggle(case, random, *WINDOWS_REENABLE[position])
    windows_coarse(case, np.random.default_rng(WINDOWS_SEEDS["coarse"]))
    windows_delays(case, np.random.default_rng(WINDOWS_SEEDS["delays"]))
    windows_reset(case, np.random.default_rng(WINDOWS_SEEDS["reset"]))
    windows_second(case, np.random.default_rng(WINDOWS_SEEDS["second"]))

    case.pace_reference()
    for index, commands in case.events:
        builder.send(packets.config(commands), at=gap_after(builder, index, WINDOWS_CONFIG_OFFSET))
    return builder


def case_windows():
    builder = windows_builder()
    builder.checks.append(check_windows)
    return write_case(builder, expect_exact=all_words)


# fault models of the alignment buffer for the checks of the windows case

class WindowRecord(Canceller):
    """The model, logging each configuration change and the reads of each word, and the reads of
    samples that left the window at its top and were not written again."""
    epoch = -1

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.changes = []
        self.reads = []
        self.top_reads = []

    def reset_cvt(self, time=None):
        self.epoch += 1
        self.word_reads = []
        self.left_top = set()
        super().reset_cvt(time)

    def move_window(self):
        old, new = self.oldest, self.window_oldest()
        if old is not None and new < old:
            for time in range(max(new, old - BUFFER_SIZE) + BUFFER_SIZE, old + BUFFER_SIZE):
                entry = self.buffer[time % BUFFER_SIZE]
                if entry is not None and entry[0] == time:
                    self.left_top.add(time)
        super().move_window()

    def write_reference(self, time, sample):
        super().write_reference(time, sample)
        if time >= self.oldest:
            self.left_top.discard(time)

    def state(self):
        return self.coarse, tuple(self.int_delay), tuple(self.frac_delay), self.branch_enable

    def apply_config(self, packet):
        before, oldest = self.state(), self.oldest
        super().apply_config(packet)
        self.changes.append({"word": len(self.reads), "epoch": self.epoch, "before": before, "after": self.state(),
                             "bottom": oldest, "move": self.oldest - oldest})

    def issue(self, slot):
        self.word_reads = []
        super().issue(slot)
        self.reads.append((self.epoch, self.word_reads, self.oldest, self.branch_enable))

    def read_reference(self, time):
        value = super().read_reference(time)
        self.word_reads.append((time, value))
        if time in self.left_top and self.in_window(time):
            self.top_reads.append((self.epoch, self.sample_time, time))
        return value


class WindowKept(Canceller):
    """Fault: entries that leave the window stay valid, and a read inside the window returns what
    its address holds, as in a buffer without time tags."""

    def move_window(self):
        self.oldest = self.window_oldest()

    def read_reference(self, time):
        entry = self.buffer[time % BUFFER_SIZE]
        return entry[1] if entry is not None and self.in_window(time) else (0, 0)


class WindowBelow(Canceller):
    """Fault: a read of the sample just below the window returns it, as the entry that has just left."""

    def reset_cvt(self, time=None):
        self.written = {}
        super().reset_cvt(time)

    def write_reference(self, time, sample):
        super().write_reference(time, sample)
        if time >= self.oldest:
            self.written[time] = sample

    def read_reference(self, time):
        if time == self.oldest - 1 and time in self.written:
            return self.written[time]
        return super().read_reference(time)


class WindowAhead(Canceller):
    """Fault of release 1.4's RTL: between words the window is that of the next sample time."""
    ahead = 0

    def newest(self):
        return super().newest() + self.ahead

    def reset_cvt(self, time=None):
        self.ahead = 0
        super().reset_cvt(time)

    def issue(self, slot):
        self.ahead = 0
        super().issue(slot)

    def lane(self, data, slot, time=None):
        result = super().lane(data, slot, time)
        if self.origin_seen:
            self.ahead = 1
            self.move_window()
        return result


def windows_nominal(builder, canceller=Canceller):
    return timeline.simulate(builder.words, builder.fronthaul(), builder.cvt_period, CORNERS[0], LAGS, canceller)


def windows_changed(expected, result):
    """(word, branch) of every compared residual that differs from res.hex."""
    changed = []
    for k, (data, _, _) in enumerate(result.residuals):
        for b in range(4):
            field = 0xFFFFFFFF << (32 * b)
            if expected[k] >> (140 + b) & 1 and (data ^ expected[k]) & field:
                changed.append((k, b))
    return changed


def windows_moves(builder, record):
    """Every configuration change after the first, with its kinds."""
    model = record.model
    moves = []
    seen = [set(), set(), set(), set()]
    for change in model.changes:
        coarse, delays, _, enable = change["after"]
        for b in range(4):
            seen[b].add(delays[b])
        if change["before"][3] == 0:
            continue
        coarse_before, delays_before, _, enable_before = change["before"]
        kinds = []
        largest = max((delays_before[b] for b in range(4) if enable_before >> b & 1), default=0)
        for b in range(4):
            if enable >> b & 1 and not enable_before >> b & 1:
                beyond = delays[b] - largest
                if beyond < 0:
                    kinds.append(("enable again, smaller INT_DELAY", b))
                elif beyond > 0 and change["move"] == -beyond:
                    kinds.append((f"enable again, INT_DELAY {beyond} beyond", b))
            if delays[b] != delays_before[b]:
                kinds.append(("INT_DELAY up" if delays[b] > delays_before[b] else "INT_DELAY down", b))
                if {delays[b], delays_before[b]} == {0, WINDOWS_MAX_DELAY}:
                    kinds.append((f"INT_DELAY {delays_before[b]} to {delays[b]}", b))
        if coarse != coarse_before:
            kinds.append(("COARSE up" if coarse > coarse_before else "COARSE down", None))
            if {coarse, coarse_before} == {0, COARSE_MAX}:
                kinds.append((f"COARSE {coarse_before} to {coarse}", None))
        moves.append(dict(change, kinds=kinds))
    return moves, seen


def windows_below(record, word, b, count=3):
    """True when branch b, disabled, read the sample just below the window in the count words ahead of word."""
    reads = record.model.reads
    for j in range(word - count, word):
        epoch, times, oldest, enable = reads[j]
        if enable >> b & 1 or len(times) != 4 or times[b][0] != oldest - 1:
            return False
    return True


def windows_first_read(record, move):
    """(word, branch) of the first read of the old bottom after a move by an enabled branch."""
    bottom = move["bottom"]
    for j in range(move["word"], len(record.model.reads)):
        epoch, times, oldest, enable = record.model.reads[j]
        if epoch != move["epoch"]:
            break
        for b, (time, value) in enumerate(times):
            if time == bottom and enable >> b & 1:
                return j, b, value
    return None


def check_windows(builder, results):
    lines = (CASES / builder.name / "res.hex").read_text().split()
    expected = [int(line, 16) for line in lines]
    compared = sum(bin(line >> 140 & 0xF).count("1") for line in expected)
    print(f"  {compared} of {4 * len(expected)} branch residuals compared")
    if not command_well_formed(packets.coarse(COARSE_MAX), LAGS) or command_well_formed(packets.coarse(COARSE_MAX + 1), LAGS):
        raise RuntimeError(f"windows: COARSE_MAX {COARSE_MAX} is not the largest well-formed COARSE")

    record = windows_nominal(builder, WindowRecord)
    if record.residuals != results[0].residuals:
        raise RuntimeError("windows: the logging model gives other residuals")
    # how far the invalidation base follows a move back decides whether the RTL keeps a sample that
    # left the window at its top, so every such sample is written again before it is read
    top_reads = record.model.top_reads
    print(f"  {len(top_reads)} reads of samples that left the window at its top and were not sent again")
    if top_reads:
        raise RuntimeError(f"windows: samples read after leaving the window at its top, not sent again "
                           f"(epoch, sample time, time): {top_reads[:5]}")
    windows_timing(builder, results, record)
    moves, seen = windows_moves(builder, record)
    windows_presence(builder, record, moves, seen)
    windows_faults(builder, expected, record, moves)


def windows_fillers(beats):
    """True for each beat that is a filler between packets."""
    fillers = []
    left = 0
    for beat in beats:
        if left:
            fillers.append(False)
            left -= 1
            continue
        header = parse_header(beat.data)
        fillers.append(header is None and beat.data == FILLER)
        left = header[1] if header else 0
    return fillers


def windows_catch_up(builder, result, changes):
    """Least time (ns) from the invalidation base catching up with the window to the next packet
    that moves the window, negative where one lands before; the base steps one sample every second
    core cycle towards the window's oldest sample, which moves on at each issued word."""
    events = [(time, change["move"]) for time, change in zip(result.config_times, changes) if change["move"]]
    resets = {k for k, word in enumerate(builder.words) if word.reset is not None}
    origin = False
    for k, word in enumerate(builder.words):
        if k in resets:
            events.append((timeline.reset_times(builder.words[:k + 1], builder.cvt_period)[-1][1], None))
            origin = False
        if origin:
            events.append((result.lane_times[k] - timeline.ISSUE_LEAD * CORE_PERIOD, 1))
        origin = origin or word.slot == 1
    events.sort(key=lambda event: event[0])
    distance, caught, last, least = 0.0, -math.inf, 0.0, math.inf
    for time, move in events:
        steps = (time - last) / (2 * CORE_PERIOD)
        if distance and steps >= abs(distance):
            caught = last + abs(distance) * 2 * CORE_PERIOD
            distance = 0.0
        elif distance:
            distance -= math.copysign(steps, distance)
        last = time
        if move is None:
            distance, caught = 0.0, time
        elif move == 1:
            distance += 1
        else:
            least = min(least, time - caught if not distance else -abs(distance) * 2 * CORE_PERIOD)
            distance += move
    return least


def windows_timing(builder, results, record):
    """Configuration packets land in gaps of the receive words, and the fronthaul is idle (but for
    fillers, which the parser discards) around each cvt reset, in every timing corner."""
    count = len(builder.words)
    fillers = windows_fillers(builder.fronthaul())
    margins = [math.inf, math.inf]
    sweep = math.inf
    changes = record.model.changes
    resets = timeline.reset_times(builder.words, builder.cvt_period)
    for result in results:
        for time in result.config_times:
            k = sum(1 for lane in result.lane_times if lane < time)
            if k <= builder.origin:
                continue
            if k >= count or builder.words[k].idle < GAP_IDLE:
                raise RuntimeError(f"windows: corner {result.name}: a configuration packet lands at "
                                   f"{time:.1f} ns, outside a gap (word {k})")
            margins[0] = min(margins[0], time - result.lane_times[k - 1])
            margins[1] = min(margins[1], result.lane_times[k] - timeline.ISSUE_LEAD * CORE_PERIOD - time)
        if len(result.config_times) != len(changes):
            raise RuntimeError(f"windows: corner {result.name} took {len(result.config_times)} packets, "
                               f"the logging model {len(changes)}")
        sweep = min(sweep, windows_catch_up(builder, result, changes))
        if len(result.resets) != len(resets):
            raise RuntimeError(f"windows: corner {result.name} applied {len(result.resets)} cvt resets")
        for (k, fall, rise), (_, parsing) in zip(resets, result.resets):
            low, high = fall - WINDOWS_RESET_GUARD[0], rise + WINDOWS_RESET_GUARD[1]
            busy = [t for j, t in enumerate(result.beat_times) if not fillers[j] and low <= t <= high]
            busy += [t for j, t in enumerate(result.taken) if not fillers[j] and low <= t <= high]
            busy += [t for t in result.config_times if low <= t <= high]
            if parsing or busy:
                raise RuntimeError(f"windows: corner {result.name}: fronthaul not idle around the cvt reset "
                                   f"ahead of word {k}")
            latency = fall - result.lane_times[k - 1]
            if latency < 40 * builder.cvt_period:
                raise RuntimeError(f"windows: corner {result.name}: word {k - 1} reaches its lane {latency:.1f} ns "
                                   f"before the cvt reset")
    print(f"  configuration packets land at least {margins[0]:.0f} ns after the word ahead and "
          f"{margins[1]:.0f} ns before the reference read of the next word; no beat but fillers parsed from "
          f"{WINDOWS_RESET_GUARD[0]:.0f} ns before cvt_rst_n falls to {WINDOWS_RESET_GUARD[1]:.0f} ns after it rises")
    print(f"  each packet that moves the window lands at least {sweep:.0f} ns after the invalidation base "
          f"has caught up with the move before it")
    if min(margins) < 0:
        raise RuntimeError("windows: a configuration packet lands during a word")
    if sweep < WINDOWS_SWEEP_MARGIN / 2:
        raise RuntimeError("windows: a configuration packet lands while the invalidation base follows a move")


def windows_presence(builder, record, moves, seen):
    kinds = {}
    for move in moves:
        for kind, b in move["kinds"]:
            kinds.setdefault(kind, []).append((move, b))
    below = [move["word"] for move, b in kinds.get("enable again, INT_DELAY 4 beyond", [])
             if windows_below(record, move["word"], b)]
    origins = [k for k, w in enumerate(builder.words) if w.slot]
    run, longest = 0, 0
    for word in builder.words[builder.origin + 1:]:
        run = run + 1 if word.idle == 0 else 0
        longest = max(longest, run)
    resets = [k for k, w in enumerate(builder.words) if w.reset is not None]
    print("  moves: " + ", ".join(f"{kind} {len(found)}" for kind, found in sorted(kinds.items())))
    print(f"  INT_DELAY values per branch from {[min(s) for s in seen]} to {[max(s) for s in seen]}; "
          f"enabled again 4 beyond after reads just below the window at words {below}; "
          f"{longest} back-to-back words at most; "
          f"{sum(1 for w in builder.words if w.idle >= GAP_IDLE)} gaps; cvt resets ahead of words {resets}, "
          f"origins at words {origins}")
    required = ["enable again, smaller INT_DELAY", "enable again, INT_DELAY 3 beyond", "enable again, INT_DELAY 4 beyond",
                "enable again, INT_DELAY 5 beyond", "COARSE up", "COARSE down", f"COARSE 0 to {COARSE_MAX}",
                f"COARSE {COARSE_MAX} to 0", "INT_DELAY up", "INT_DELAY down", f"INT_DELAY 0 to {WINDOWS_MAX_DELAY}",
                f"INT_DELAY {WINDOWS_MAX_DELAY} to 0"]
    missing = [kind for kind in required if kind not in kinds]
    if any(min(s) > 0 or max(s) < WINDOWS_MAX_DELAY for s in seen):
        missing.append(f"INT_DELAY 0 and {WINDOWS_MAX_DELAY} on every branch")
    if not below:
        missing.append("a branch enabled again 4 beyond after reading just below the window")
    if longest < 64:
        missing.append("64 back-to-back words")
    if not any(w.idle >= GAP_IDLE for w in builder.words):
        missing.append("a gap")
    if not resets or len(origins) != len(resets) + 1 or origins[-1] >= len(builder.words) - 64:
        missing.append("a cvt reset with a new origin and traffic after it")
    if missing:
        raise RuntimeError("windows: the case lacks " + "; ".join(missing))


def windows_faults(builder, expected, record, moves):
    """Each fault model must change compared residuals where the case says it shows."""
    misses = []

    # the sample at the bottom of the window ahead of each move down by 4 or more, zeroed
    observed = {}
    for move in moves:
        if move["move"] > -4:
            continue
        labels = [kind for kind, _ in move["kinds"] if "beyond" in kind or kind in ("COARSE up", "INT_DELAY up")]
        read = windows_first_read(record, move)
        if read is None or read[2] == (0, 0):
            print(f"  window down by {-move['move']} ahead of word {move['word']} ({', '.join(labels)}): "
                  f"bottom sample {move['bottom']} not read again")
            continue
        word, b, _ = read
        variant = windows_builder(zeroed={(move["epoch"], move["bottom"])})
        changed = [k for k, c in windows_changed(expected, windows_nominal(variant)) if c == b and k >= move["word"]]
        hit = word in changed or word + 1 in changed
        print(f"  window down by {-move['move']} ahead of word {move['word']} ({', '.join(labels)}): bottom sample "
              f"{move['bottom']} read by branch {b} in word {word}; zeroed, branch {b} changes from word "
              f"{changed[0] if changed else None}")
        for label in labels:
            observed.setdefault(label, []).append(hit)
        # enabled again 4 beyond, the branch reads the old bottom in the first word after the gap,
        # and that is the first of its compared residuals to change (as in the window case)
        beyond = [kind for kind, _ in move["kinds"] if "beyond" in kind]
        first = changed[0] if changed else None
        if beyond and (not hit or ("4 beyond" in beyond[0] and not word == first == move["word"])):
            misses.append(f"zeroed bottom sample {move['bottom']} ahead of word {move['word']} ({beyond[0]})")
    for label in ("enable again, INT_DELAY 4 beyond", "enable again, INT_DELAY 5 beyond", "COARSE up", "INT_DELAY up"):
        if not any(observed.get(label, [])):
            misses.append(f"a zeroed bottom sample after {label}")

    # entries that left the window kept valid: the first word after a branch enabled again 5
    # beyond, and after a step up of COARSE by 5 or more, reads a sample that has left
    changed = windows_changed(expected, windows_nominal(builder, WindowKept))
    words = {k for k, _ in changed}
    print(f"  entries kept after leaving the window: {len(changed)} compared residuals change")
    for move in moves:
        for kind, b in move["kinds"]:
            if kind == "enable again, INT_DELAY 5 beyond" and (move["word"], b) not in changed:
                misses.append(f"a kept entry read by branch {b} in word {move['word']}")
        coarse_step = move["after"][0] - move["before"][0]
        if coarse_step >= 5 and not {move["word"], move["word"] + 1} & words:
            misses.append(f"kept entries read in word {move['word']} after COARSE up by {coarse_step}")

    # the sample just below the window read as the entry that has just left it
    changed = windows_changed(expected, windows_nominal(builder, WindowBelow))
    print(f"  sample just below the window read: {len(changed)} compared residuals change")
    for move in moves:
        for kind, b in move["kinds"]:
            if kind == "enable again, INT_DELAY 4 beyond" and windows_below(record, move["word"], b) \
                    and (move["word"], b) not in changed:
                misses.append(f"the reads just below the window by branch {b} ahead of word {move['word']}")

    # the window of release 1.4's RTL, one sample ahead between words
    changed = windows_changed(expected, windows_nominal(builder, WindowAhead))
    print(f"  window one sample ahead between words: {len(changed)} compared residuals change, the first "
          f"{changed[:8]}")
    if not changed:
        misses.append("the window one sample ahead between words")
    if misses:
        raise RuntimeError("windows: the case cannot tell " + "; ".join(misses))


CASE_LIST = {
    "saturate": case_saturate,
    "reference": case_reference,
    "lockstep": case_lockstep,
    "sets": case_sets,
    "workload": case_workload,
    "reload": case_reload,
    "reloads": case_reloads,
    "reloadpair": case_reloadpair,
    "toggle": case_toggle,
    "swaps": case_swaps,
    "clip": case_clip,
    "origin": gap_case("origin"),
    "lead": gap_case("lead"),
    "bottom": gap_case("bottom"),
    "lambdas": case_lambdas,
    "lambdaflight": case_lambdaflight,
    "window": case_window,
    "windows": case_windows,
    "commits": lambda: __import__("commits").case_commits(),
    "transient": lambda: __import__("gen_transient_case").case_transient(),
    "pacing": lambda: __import__("gen_engine_cases").case_pacing(),
    "flush": lambda: __import__("gen_engine_cases").case_flush(),
    "abandon": lambda: __import__("gen_engine_cases").case_abandon(),
    "disabled": lambda: __import__("gen_engine_cases").case_disabled(),
    "switchburst": lambda: __import__("gen_commit_cases").case_switchburst(),
    "coefburst": lambda: __import__("gen_engine_cases").case_coefburst(),
    "rewrites": lambda: __import__("gen_commit_cases").case_rewrites(),
    "stores": lambda: __import__("gen_commit_cases").case_stores(),
    "waiting": lambda: __import__("gen_commit_cases").case_waiting(),
    "pairs": lambda: __import__("gen_commit_cases").case_pairs(),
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
