import numpy as np

import packets
import timeline
from channel import multicarrier, quantize
from gen_cases import (CASES, GAP_IDLE, LAGS, Builder, all_words, coef_packets, concatenated,
                       delay_commands, gap_after, ideal, random_samples, windows_changed, write_case)
from ntc_model import BUFFER_SIZE, MAX_LEAD, TYPE_CONFIG, TYPE_SAMPLE, Canceller, parse_header
from timeline import CORE_PERIOD, CORNERS

GAP_REFERENCE = 8192           # period of the reference of these cases
GAP_SCALE = 4000               # receive samples uniform in -4,000 to 3,999
GAP_OFFSET = 250.0             # ns from the word ahead of a gap to the first beat sent into it
REFERENCE_AT = 200.0           # ns, first reference beat, once the starting configuration has landed

# The parser hands a payload beat to the buffer's two-beat write queue and holds one more in its
# output register, so the RTL takes three beats past a beat that waits at the window's top before
# it stalls. The model stalls at the waiting beat itself, so a configuration packet that is meant
# to wait behind such a beat is placed at least this many beats of older samples further back.
WRITE_AHEAD = 3


def periodic_reference(random, zeroed=()):
    i, q = quantize(multicarrier(GAP_REFERENCE, random, -8.0))

    def sample(t):
        if t in zeroed:
            return 0, 0
        return int(i[t % GAP_REFERENCE]), int(q[t % GAP_REFERENCE])
    return sample


def start_config(builder, coarse, delays, enable):
    commands = [packets.coarse(coarse)] + delay_commands(delays) + [packets.enable(enable, 0)]
    builder.send(packets.config(commands), at=0.0)
    builder.send(concatenated(coef_packets(0, ideal())))


def largest_delay(delays, enable):
    return max((delays[b][0] for b in range(4) if enable >> b & 1), default=0)


def expected_lines(builder):
    return [int(line, 16) for line in (CASES / builder.name / "res.hex").read_text().split()]


def nominal(builder, canceller=Canceller, corner=CORNERS[0]):
    return timeline.simulate(builder.words, builder.fronthaul(), builder.cvt_period, corner, LAGS, canceller)


def config_positions(beats):
    """Index of the last beat of every configuration packet, in stream order."""
    positions = []
    left = 0
    kind = None
    for j, beat in enumerate(beats):
        if left:
            left -= 1
            if not left and kind == TYPE_CONFIG:
                positions.append(j)
            continue
        header = parse_header(beat.data)
        if header:
            kind, left = header[0], header[1]
    return positions


def lands_in_gap(builder, result, time):
    """True when a packet that lands at time (ns) falls in a gap of the receive words, after the
    lane of the word before and ahead of the reference read of the word after."""
    k = sum(1 for lane in result.lane_times if lane < time)
    if k == 0 or k >= len(builder.words) or builder.words[k].idle < GAP_IDLE:
        return False
    return result.lane_times[k - 1] < time < result.lane_times[k] - timeline.ISSUE_LEAD * CORE_PERIOD


class StreamRecord(Canceller):
    """The model, logging each sample header checked and each payload beat of a sample packet
    offered to the buffer, with the index of the beat in the stream."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.headers = []
        self.offers = []
        self.position = 0

    def offer_beat(self, beat):
        packet = self.packet
        if packet is None:
            header = parse_header(beat)
            n, origin = self.newest(), self.origin_seen
            start = self.unwrap(header[2]) if header else None
            result = super().offer_beat(beat)
            if header and header[0] == TYPE_SAMPLE:
                self.headers.append({"beat": self.position, "time": start, "length": header[1], "n": n,
                                     "origin": origin, "taken": self.packet is not None})
        elif packet["kind"] == TYPE_SAMPLE:
            t = packet["time"] + 2 * packet["beat"]
            top = self.oldest + BUFFER_SIZE - 1
            origin, sample_time = self.origin_seen, self.sample_time
            result = super().offer_beat(beat)
            self.offers.append({"beat": self.position, "time": t, "top": top, "origin": origin,
                                "sample": sample_time, "taken": result[0]})
        else:
            result = super().offer_beat(beat)
        if result[0]:
            self.position += 1
        return result


# window's top before the origin

ORIGIN_SEED = 71
ORIGIN_COARSE = 3
ORIGIN_DELAYS = ((2, 6), (0, 6), (1, 6), (2, 6))
# BRANCH_EN from the start, behind the beat at the top and behind the beat one sample above it
ORIGIN_ENABLES = (0x9, 0xB, 0xF)
# beats of older samples behind the beat at the top and behind the beat above it; the second
# holds the packet behind it back until sample 1 has reached the lane in every timing corner
ORIGIN_PADDING = (24, 96)
ORIGIN_PRE_IDLE = 4            # idle cvt_clk cycles ahead of each word up to the origin
ORIGIN_FIRST_IDLE = 0          # idle cycles ahead of sample 1
ORIGIN_TAIL = 64


def origin_window():
    largest = largest_delay(ORIGIN_DELAYS, ORIGIN_ENABLES[0])
    bottom = -(ORIGIN_COARSE + largest + 3)
    return bottom, bottom + BUFFER_SIZE - 1


def origin_builder():
    random = np.random.default_rng(ORIGIN_SEED)
    reference = periodic_reference(random)
    builder = Builder("origin")
    bottom, top = origin_window()
    padding = [packets.samples(reference, 64, 64 + 2 * beats, beats) for beats in ORIGIN_PADDING]

    start_config(builder, ORIGIN_COARSE, ORIGIN_DELAYS, ORIGIN_ENABLES[0])
    builder.send(packets.samples(reference, bottom, top + 1), at=REFERENCE_AT)
    builder.send(padding[0])
    builder.send(packets.config([packets.enable(ORIGIN_ENABLES[1], 0)]))
    builder.send(packets.samples(reference, top, top + 2))
    builder.send(padding[1])
    builder.send(packets.config([packets.enable(ORIGIN_ENABLES[2], 0)]))

    builder.start(random, idle=ORIGIN_PRE_IDLE)
    builder.word(random_samples(random, GAP_SCALE), idle=ORIGIN_FIRST_IDLE)
    builder.word(random_samples(random, GAP_SCALE), idle=GAP_IDLE)
    for _ in range(ORIGIN_TAIL):
        builder.word(random_samples(random, GAP_SCALE))
    return builder


def case_origin():
    builder = origin_builder()
    builder.checks.append(check_origin)
    return write_case(builder, expect_exact=all_words)


class OriginLow(Canceller):
    """Fault of release 1.5's first patch: before the origin the window is one sample lower."""

    def window_oldest(self):
        return super().window_oldest() - (0 if self.origin_seen else 1)


class OriginHigh(Canceller):
    """Fault: before the origin the window is one sample higher."""

    def window_oldest(self):
        return super().window_oldest() + (0 if self.origin_seen else 1)


def check_origin(builder, results):
    expected = expected_lines(builder)
    beats = builder.fronthaul()
    configs = config_positions(beats)
    behind_top, behind_above = configs[-2], configs[-1]
    first = builder.index(1)
    bottom, top = origin_window()
    problems = []

    # the beat at the top and the one above it, in every timing corner
    for corner in CORNERS:
        result = timeline.simulate(builder.words, beats, builder.cvt_period, corner, LAGS, StreamRecord)
        offers = result.model.offers
        at_top = [o for o in offers if o["time"] + 1 == top and o["beat"] < behind_top]
        above = [o for o in offers if o["time"] + 1 == top + 1 and behind_top < o["beat"] < behind_above]
        if not at_top or at_top[-1]["top"] != top or not at_top[-1]["taken"] or at_top[-1]["origin"]:
            problems.append(f"corner {corner.name}: the beat ending at sample {top} is not taken at the top "
                            f"before the origin")
        if not above or above[0]["taken"] or above[0]["origin"] or above[0]["top"] != top:
            problems.append(f"corner {corner.name}: the beat ending at sample {top + 1} does not wait at the top "
                            f"before the origin")
        elif not [o for o in above if o["taken"] and o["origin"] and o["sample"] == 1]:
            problems.append(f"corner {corner.name}: the beat ending at sample {top + 1} is not taken at sample 1")
        for position in (at_top[-1]["beat"] if at_top else None, above[0]["beat"] if above else None):
            if position is None:
                continue
            behind = min(c for c in configs if c > position)
            ahead = [o for o in offers if position < o["beat"] < behind and o["time"] + 1 < top]
            if len({o["beat"] for o in ahead}) < WRITE_AHEAD:
                problems.append(f"corner {corner.name}: fewer than {WRITE_AHEAD} beats of older samples between "
                                f"the beat at stream position {position} and the packet behind it")
        if result.config_times[-2] >= result.lane_times[builder.origin] - timeline.ISSUE_LEAD * CORE_PERIOD:
            problems.append(f"corner {corner.name}: the packet behind the beat at the top lands at "
                            f"{result.config_times[-2]:.1f} ns, not before the origin")
    print(f"  window before the origin [{bottom}, {top}]; the beat ending at {top} is taken before the origin and "
          f"the one ending at {top + 1} at sample 1 in every corner")

    # the window one sample lower or higher before the origin
    for fault, branch, label in ((OriginLow, 1, "one lower"), (OriginHigh, 2, "one higher")):
        for corner in CORNERS:
            changed = windows_changed(expected, nominal(builder, fault, corner))
            if (first, branch) not in changed or min(changed)[0] < first:
                problems.append(f"corner {corner.name}: with the window {label} before the origin, the residual "
                                f"of branch {branch} at sample 1 does not change (changed: {changed[:6]})")
        print(f"  window {label} before the origin: compared residuals change in {changed[:6]} (last corner)")
    if problems:
        raise RuntimeError("origin: " + "; ".join(problems))


# maximum lead at its boundary

LEAD_SEED = 72
LEAD_COARSE = 2
LEAD_DELAYS = ((0, 5), (1, 7), (2, 9), (3, 11))
LEAD_PRE_IDLE = 4
LEAD_DROP_BEATS = 16           # payload beats of each packet 4,097 ahead
LEAD_PACKET = 64               # samples per reference packet
LEAD_REFERENCE_MARGIN = 64     # samples that a reference packet keeps below the window's top
LEAD_RESUME = 12               # words from the window reaching a waiting packet to the next reference
LEAD_GAP_WORD = 3300           # sample time of the word ahead of the gap with the second pair
LEAD_QUIET = 32                # words ahead of that gap without a reference packet
# words between two reference packets; one packet takes 33 fh_clk cycles, about 21 words
LEAD_SPACING = 24
LEAD_TAIL = 24                 # words after the last one that reads a sample of the second pair


def lead_top(n):
    """Top of the window after sample n (n = 0 before the origin)."""
    return n - LEAD_COARSE - largest_delay(LEAD_DELAYS, 0xF) - 3 + BUFFER_SIZE - 1


def lead_pair(n):
    """Sample ranges of a packet whose last sample is 4,097 ahead of n and of one whose last
    sample is 4,096 ahead, as (first, last + 1)."""
    drop = (n + MAX_LEAD + 2 - 2 * LEAD_DROP_BEATS, n + MAX_LEAD + 2)
    take = (n + MAX_LEAD - 1, n + MAX_LEAD + 1)
    return drop, take


def lead_chunks(start, stop, skips):
    """Reference packets for start to stop - 1 without the ranges in skips, as (first, last + 1)."""
    ranges = [(start, stop)]
    for low, high in skips:
        ranges = [piece for begin, end in ranges
                  for piece in ((begin, min(end, low)), (max(begin, high), end)) if piece[0] < piece[1]]
    return [(t, min(end, t + LEAD_PACKET)) for begin, end in ranges for t in range(begin, end, LEAD_PACKET)]


def lead_builder():
    random = np.random.default_rng(LEAD_SEED)
    reference = periodic_reference(random)
    builder = Builder("lead")
    start_config(builder, LEAD_COARSE, LEAD_DELAYS, 0xF)
    pairs = [lead_pair(0), lead_pair(LEAD_GAP_WORD)]
    skips = [(drop[0], take[1]) for drop, take in pairs]

    # reference up to the window's top, then the first pair, checked against n = 0
    builder.send(packets.samples(reference, 0, lead_top(0) + 1), at=REFERENCE_AT)
    for first, stop in pairs[0]:
        builder.send(packets.samples(reference, first, stop))
    builder.start(random, idle=LEAD_PRE_IDLE)

    last_read = pairs[1][0][1] - 1 + LEAD_COARSE + largest_delay(LEAD_DELAYS, 0xF) + 4
    while builder.sample_time(len(builder.words)) <= last_read + LEAD_TAIL:
        n = builder.sample_time(len(builder.words))
        builder.word(random_samples(random, GAP_SCALE), idle=GAP_IDLE if n == LEAD_GAP_WORD + 1 else 0)
    last = builder.sample_time(len(builder.words) - 1)

    def pace(start, stop, first_word, last_word):
        """Sends the packets LEAD_SPACING words apart from first_word on, each no earlier than the
        word at which it lies LEAD_REFERENCE_MARGIN samples below the window's top."""
        n = first_word
        for low, high in lead_chunks(start, stop, skips):
            n = max(n, high - 1 + LEAD_REFERENCE_MARGIN - lead_top(0))
            if n > last_word:
                break
            builder.send(packets.samples(reference, low, high), at=builder.times[builder.index(n)])
            n += LEAD_SPACING

    def resume(take):
        """Word at which the reference goes on behind a packet 4,096 ahead, and its first sample."""
        word = take[1] - 1 - lead_top(0) + LEAD_RESUME
        start = lead_top(word) - BUFFER_SIZE + 1 + LEAD_PACKET // 2
        return word, start + start % 2

    # The packet 4,096 ahead waits until the window's top reaches it, and the reference goes on
    # a few words later. Fillers hold the stream back meanwhile, so that nothing behind the
    # waiting packet fills the fronthaul FIFO and moves the later packets.
    word, start = resume(pairs[0][1])
    pace(start, lead_top(LEAD_GAP_WORD - LEAD_QUIET) - LEAD_REFERENCE_MARGIN, word, LEAD_GAP_WORD - LEAD_QUIET)
    at = gap_after(builder, builder.index(LEAD_GAP_WORD), GAP_OFFSET)
    for first, stop in pairs[1]:
        builder.send(packets.samples(reference, first, stop), at=at)
        at = None
    word, start = resume(pairs[1][1])
    pace(start, last + LEAD_PACKET, word, last)
    builder.lead_pairs = pairs
    return builder


def case_lead():
    builder = lead_builder()
    builder.checks.append(check_lead)
    return write_case(builder, expect_exact=all_words)


class LeadVerdict(Canceller):
    """Fault: the sample header at stream position `position` is taken if it was dropped and
    dropped if it was taken, as with a limit one sample wider or narrower there."""
    position = None

    def __init__(self, *args, **kwargs):
        self.offered = 0
        super().__init__(*args, **kwargs)

    def offer_beat(self, beat):
        header = parse_header(beat) if self.packet is None else None
        if header and header[0] == TYPE_SAMPLE and self.offered == self.position:
            self.offered += 1
            start = self.unwrap(header[2])
            if start + 2 * header[1] - 1 - self.newest() > MAX_LEAD:
                self.packet = {"kind": TYPE_SAMPLE, "length": header[1], "time": start, "beat": 0}
            return True, None
        result = super().offer_beat(beat)
        if result[0]:
            self.offered += 1
        return result


def lead_reads(builder, low, high):
    """(word, branch) of every reference read of a sample in [low, high)."""
    reads = set()
    for k in range(builder.origin + 1, len(builder.words)):
        for b in range(4):
            if low <= builder.sample_time(k) - LEAD_COARSE - LEAD_DELAYS[b][0] < high:
                reads.add((k, b))
    return reads


def check_lead(builder, results):
    expected = expected_lines(builder)
    beats = builder.fronthaul()
    problems = []
    gap = builder.index(LEAD_GAP_WORD)

    # each header at the boundary is checked where n is known, before the origin or in the gap
    planned = [(False, 0, MAX_LEAD + 1, False), (False, 0, MAX_LEAD, True),
               (True, LEAD_GAP_WORD, MAX_LEAD + 1, False), (True, LEAD_GAP_WORD, MAX_LEAD, True)]
    positions = None
    for corner in CORNERS:
        result = timeline.simulate(builder.words, beats, builder.cvt_period, corner, LAGS, StreamRecord)
        boundary = [h for h in result.model.headers if h["time"] + 2 * h["length"] - 1 - h["n"] >= MAX_LEAD]
        found = [(h["origin"], h["n"], h["time"] + 2 * h["length"] - 1 - h["n"], h["taken"]) for h in boundary]
        if found != planned:
            problems.append(f"corner {corner.name}: headers beyond 4,095 (after the origin, n, lead, taken) "
                            f"{found}, planned {planned}")
        for h in boundary:
            parsed = result.beat_times[h["beat"]]
            if h["origin"] and not lands_in_gap(builder, result, parsed):
                problems.append(f"corner {corner.name}: the header at stream position {h['beat']} is checked at "
                                f"{parsed:.1f} ns, outside the gap after word {gap}")
            if not h["origin"] and parsed >= result.lane_times[builder.origin] - timeline.ISSUE_LEAD * CORE_PERIOD:
                problems.append(f"corner {corner.name}: the header at stream position {h['beat']} is checked "
                                f"after the origin")
        positions = [h["beat"] for h in boundary]
    print(f"  headers 4,097 and 4,096 ahead checked at n = 0 before the origin and at n = {LEAD_GAP_WORD} in the "
          f"gap, stream positions {positions}")
    if len(positions) != len(planned):
        raise RuntimeError("lead: " + "; ".join(problems))

    # the samples of each packet decide residuals: those of a dropped packet pass the received
    # samples where nothing else is read, and each verdict turned round changes the residuals
    # that read the packet's samples, and none before
    received = [word.data for word in builder.words]
    verdicts = []
    for drop, take in builder.lead_pairs:
        verdicts += [(drop[0], take[0], False), (take[0], take[1], True)]
    for position, (low, high, taken) in zip(positions, verdicts):
        reads = lead_reads(builder, low, high)
        passed = [(k, b) for k, b in reads if expected[k] >> (140 + b) & 1
                  and (expected[k] ^ received[k]) >> (32 * b) & 0xFFFFFFFF == 0]
        fault = type("LeadFault", (LeadVerdict,), {"position": position})
        changed = windows_changed(expected, nominal(builder, fault))
        first = min(k for k, _ in reads)
        print(f"  header at position {position} ({'taken' if taken else 'dropped'}), samples {low} to "
              f"{high - 1}: {len(passed)} of {len(reads)} reads pass the received sample; turned round, "
              f"{len(reads & set(changed))} of them and {len(changed)} compared residuals in all change, from word "
              f"{min(changed)[0] if changed else None}")
        if not taken and not passed:
            problems.append(f"no read of the samples of the dropped packet at position {position} passes the "
                            f"received sample")
        if not reads & set(changed) or min(changed)[0] < first:
            problems.append(f"turning round the header at position {position} does not change the residuals "
                            f"that read its samples first")
    if problems:
        raise RuntimeError("lead: " + "; ".join(problems))


# old bottom of the window read by a disabled branch

BOTTOM_SEED = 73
BOTTOM_COARSE = 6
# branches 0 and 1 enabled throughout; branch 2 is enabled 1 to 3 beyond the largest while
# branch 3, still off, sits exactly 4 beyond it
BOTTOM_DELAYS = ((10, 5), (3, 9), (2, 7), (14, 0))
BOTTOM_SETTLE = 48             # words between the segments
BOTTOM_RUN = 24                # words with both branches on


def bottom_builder(zeroed=()):
    random = np.random.default_rng(BOTTOM_SEED)
    reference = periodic_reference(random, zeroed)
    builder = Builder("bottom")
    largest = largest_delay(BOTTOM_DELAYS, 0x3)
    start_config(builder, BOTTOM_COARSE, BOTTOM_DELAYS, 0x3)
    builder.start(random)
    events = []

    def burst(count, idle=0):
        for position in range(count):
            builder.word(random_samples(random, GAP_SCALE), idle=idle if position == 0 else 0)

    burst(BOTTOM_SETTLE)
    for beyond in (1, 2, 3):
        fraction = BOTTOM_DELAYS[2][1]
        events.append((len(builder.words) - 1, [packets.delay(2, largest + beyond, fraction), packets.enable(0x7, 0)]))
        burst(1, GAP_IDLE)
        events.append((len(builder.words) - 1, [packets.enable(0xF, 0)]))
        burst(BOTTOM_RUN, GAP_IDLE)
        events.append((len(builder.words) - 1, [packets.enable(0x3, 0)]))
        burst(BOTTOM_SETTLE, GAP_IDLE)

    last = builder.sample_time(len(builder.words) - 1)
    builder.send(packets.samples(reference, 0, last + 64), at=REFERENCE_AT)
    for index, commands in events:
        builder.send(packets.config(commands), at=gap_after(builder, index, GAP_OFFSET))
    builder.bottom_events = events
    return builder


def case_bottom():
    builder = bottom_builder()
    builder.checks.append(check_bottom)
    return write_case(builder, expect_exact=all_words)


class BottomRecord(Canceller):
    """The model, logging the oldest sample ahead of each configuration change and the reads of
    each word."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.changes = []
        self.reads = []

    def apply_config(self, packet):
        before = (self.oldest, list(self.int_delay), self.branch_enable)
        super().apply_config(packet)
        self.changes.append({"word": len(self.reads), "oldest": before[0], "delays": before[1],
                             "enable": before[2], "after": (list(self.int_delay), self.branch_enable)})

    def issue(self, slot):
        self.word_reads = []
        super().issue(slot)
        self.reads.append(self.word_reads)

    def read_reference(self, time):
        self.word_reads.append(time)
        return super().read_reference(time)


class BottomAhead(Canceller):
    """Fault of releases 1.3 and 1.4: between words the window is that of the next sample time."""
    ahead = 0

    def newest(self):
        return super().newest() + self.ahead

    def issue(self, slot):
        self.ahead = 0
        super().issue(slot)

    def lane(self, data, slot, time=None):
        result = super().lane(data, slot, time)
        if self.origin_seen:
            self.ahead = 1
            self.move_window()
        return result


def check_bottom(builder, results):
    expected = expected_lines(builder)
    problems = []
    record = nominal(builder, BottomRecord).model
    segments = []
    for change in record.changes:
        delays, enable = change["after"]
        if change["enable"] != 0x3 or enable != 0x7:
            continue
        old_largest = max(d for b, d in enumerate(change["delays"]) if change["enable"] >> b & 1)
        word = change["word"]
        reads = record.reads[word]
        enabled_next = [c for c in record.changes if c["word"] == word + 1 and c["after"][1] == 0xF]
        segments.append((word, delays[2] - old_largest, delays[3] - old_largest, reads[3] - change["oldest"],
                         bool(enabled_next)))
    print(f"  segments (word, branch 2 beyond, branch 3 beyond, branch 3's read from the old bottom, branch 3 on "
          f"at the next word): {segments}")
    if sorted(s[1] for s in segments) != [1, 2, 3] or any(s[2:] != (4, 0, True) for s in segments):
        problems.append("the segments are not branch 2 enabled 1, 2 and 3 beyond with branch 3 off at 4 beyond, "
                        "reading the old bottom and enabled at the next word")

    ahead = windows_changed(expected, nominal(builder, BottomAhead))
    for word, beyond, _, _, _ in segments:
        change = next(c for c in record.changes if c["word"] == word)
        variant = bottom_builder(zeroed={change["oldest"]})
        zeroed = [k for k, b in windows_changed(expected, nominal(variant)) if b == 3 and k >= word]
        print(f"  branch 2 on {beyond} beyond ahead of word {word}: sample {change['oldest']} zeroed, branch 3 "
              f"changes from word {zeroed[:1]}; window ahead between words, branch 3 changes "
              f"{(word + 1, 3) in ahead}")
        if not zeroed or zeroed[0] != word + 1:
            problems.append(f"sample {change['oldest']} zeroed does not change branch 3 first at word {word + 1}")
        if (word + 1, 3) not in ahead:
            problems.append(f"the window one ahead between words does not change branch 3 at word {word + 1}")
    if problems:
        raise RuntimeError("bottom: " + "; ".join(problems))


CASE_LIST = {
    "origin": case_origin,
    "lead": case_lead,
    "bottom": case_bottom,
}
