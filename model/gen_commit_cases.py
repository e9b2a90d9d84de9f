#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import packets
import timeline
from channel import Channel
from commits import changed, issued_words, stimulus_digest
from gen_cases import (CASES, GAP_IDLE, LAGS, TERMS, Builder, after_origin, all_words, channel_delays, coef_packets,
                       concatenated, delay_commands, evaluate, ideal, reference_packets, write_case)
from gen_gap_cases import lands_in_gap
from ntc_model import (BUFFER_SIZE, COEF_BRANCH_LSB, OP_COEF, OP_ENABLE, TYPE_SAMPLE, Canceller, CoefficientUnit,
                       ConfigPacket, Landing, moves_window, unpack)
from timeline import CORE_PERIOD, CORNERS, FH_PERIOD

LANDING_FIELDS = 8


def start(builder, coarse, delays, coefficient_sets, random):
    commands = [packets.coarse(coarse)] + delay_commands(delays) + [packets.enable(0xF, 0)]
    builder.send(packets.config(commands), at=0.0)
    for coefficient_set, values in coefficient_sets:
        builder.send(concatenated(coef_packets(coefficient_set, values)))
    builder.start(random)


def nominal(builder, canceller=Canceller, corner=CORNERS[0]):
    return timeline.simulate(builder.words, builder.fronthaul(), builder.cvt_period, corner, LAGS, canceller,
                             landings=builder.landings)


def expected_lines(builder):
    return [int(line, 16) for line in (CASES / builder.name / "res.hex").read_text().split()]


# COEF packets that rewrite the active set of a disabled branch and enable it again

REWRITES_SEED = 95
REWRITES_COARSE = 20
# one INT_DELAY for every branch, so that BRANCH_EN moves no window
REWRITES_DELAYS = ((8, 0), (8, 5), (8, 9), (8, 13))
REWRITES_LEAD = 200             # reference samples sent ahead of the receive words
REWRITES_BEATS = 16             # beats of a sample packet
REWRITES_CLEAR = 100.0          # ns ahead of a configuration packet with no sample packet sent
REWRITES_SCALES = (0.5, 1.4, 0.7, 1.25, 0.6, 1.3, 0.85, 1.15)    # active set of a branch at each rewrite
REWRITES_SPACING = (12, 20)     # words after each packet
REWRITES_OFFSET = 40.0          # ns from a receive word to the first beat of a packet sent on the words
REWRITES_ADAPT_SCALES = (0.8, 1.2)
# words from a packet that raises ADAPT_EN of a branch to the one that clears it and disables the
# branch, so that the branch takes exactly one snapshot and its update lands unseen; words after
REWRITES_ADAPTING = (8, 11)
REWRITES_ADAPTED = 30
# words from that packet's first read to the earliest completion of the update in any corner
REWRITES_UNSEEN = 5
REWRITES_LANDINGS = CASES / "rewrites" / "landings.hex"


class RewritesCase:
    def __init__(self):
        self.builder = Builder("rewrites")
        self.channel = Channel(4096, channel_delays(REWRITES_COARSE, REWRITES_DELAYS), seed=REWRITES_SEED)
        self.packets = []

    def words(self, count):
        for _ in range(count):
            n = self.builder.sample_time(len(self.builder.words))
            self.builder.word(self.channel.received(n))

    def send(self, label, commands, at=None):
        self.packets.append((label, commands))
        self.builder.send(packets.config(commands), at=at)


def rewrites_builder():
    case = RewritesCase()
    builder = case.builder
    random = np.random.default_rng(REWRITES_SEED)
    commands = [packets.coarse(REWRITES_COARSE)] + delay_commands(REWRITES_DELAYS) + [packets.enable(0xF, 0)]
    case.send("start", commands, at=0.0)
    for b, values in enumerate(ideal()):
        case.send("coefficients", packets.coef_set(b, 0, values))
    builder.start(random)
    case.words(int(random.integers(*REWRITES_SPACING)))

    for scale in REWRITES_SCALES:
        values = ideal(scale)
        for b in random.permutation(4):
            b = int(b)
            case.send("off", [packets.enable(0xF & ~(1 << b), 0)], builder.times[-1] + REWRITES_OFFSET)
            case.words(int(random.integers(*REWRITES_SPACING)))
            case.send("on", packets.coef_set(b, 0, values[b]) + [packets.enable(0xF, 0)],
                      builder.times[-1] + REWRITES_OFFSET)
            case.words(int(random.integers(*REWRITES_SPACING)))

    # ADAPT_EN raised with the new words, whose first flagged sample must use them. The packet
    # after it disables the branch, and the next but one enables it again, so that its single
    # update lands unseen in every corner
    order = []
    for scale in REWRITES_ADAPT_SCALES:
        turn = [int(b) for b in random.permutation(4)]
        if order and turn[0] == order[-1][0]:
            turn = turn[1:] + turn[:1]
        order += [(b, ideal(scale)) for b in turn]
    previous = None
    for b, values in order:
        enable = 0xF if previous is None else 0xF & ~(1 << previous)
        case.send("adapt", packets.coef_set(b, 0, values[b]) + [packets.enable(enable, 1 << b)],
                  builder.times[-1] + REWRITES_OFFSET)
        case.words(int(random.integers(*REWRITES_ADAPTING)))
        case.send("still", [packets.enable(0xF & ~(1 << b), 0)], builder.times[-1] + REWRITES_OFFSET)
        case.words(REWRITES_ADAPTED)
        previous = b
    case.send("all on", [packets.enable(0xF, 0)], builder.times[-1] + REWRITES_OFFSET)
    case.words(REWRITES_ADAPTED)

    # short sample packets, which hold a configuration packet back by a few words at most. One
    # due just ahead of a configuration packet goes behind it, because a commit waits for the
    # payload beats taken before it to be written
    last = len(builder.words) - 1
    commits = [at for at, beats in builder.items if at is not None and at > 0.0]
    for time in range(0, builder.sample_time(last) + 256, 2 * REWRITES_BEATS):
        beats = packets.samples(case.channel.reference, time, time + 2 * REWRITES_BEATS, REWRITES_BEATS)
        k = builder.index(time - REWRITES_LEAD)
        at = 0.0 if k <= builder.origin else builder.times[min(last, k)]
        at = next((commit + 1.0 for commit in commits if commit - REWRITES_CLEAR <= at <= commit), at)
        builder.send(beats, at=at)
    return case


def read_landings(path):
    """Landings in commit order and the digest of the stimulus that they were taken from."""
    if not path.exists():
        raise RuntimeError(f"no landings in {path}; make rewrite-landings writes them")
    digest = None
    landings = []
    for line in path.read_text().splitlines():
        if line.startswith("// stimulus "):
            digest = line.split()[2]
        if not line or line.startswith("//"):
            continue
        if len(line) != 8 * LANDING_FIELDS:
            raise RuntimeError(f"malformed landing {line!r} in {path}")
        fields = [int(line[8 * k:8 * k + 8], 16) for k in range(LANDING_FIELDS)]
        landings.append(Landing(bool(fields[0]), fields[2:], gap=fields[1]))
    return landings, digest


def case_rewrites():
    case = rewrites_builder()
    builder = case.builder
    landings, digest = read_landings(REWRITES_LANDINGS)
    if digest != stimulus_digest(builder):
        raise RuntimeError("rewrites: the landings were taken from another stimulus; make rewrite-landings "
                           "writes them again")
    builder.landings = landings
    builder.checks.append(lambda builder, results: check_rewrites(case, results))
    return write_case(builder, expect_exact=all_words)


def rewrites_stimulus():
    """The case with no residual compared, for the run that takes the landings."""
    case = rewrites_builder()
    write_case(case.builder)
    path = CASES / "rewrites" / "res.hex"
    lines = [f"{int(line, 16) & ~(0xFF << 136):036x}" for line in path.read_text().split()]
    path.write_text("\n".join(lines) + "\n")


def coef_branch(commands):
    return next(command >> COEF_BRANCH_LSB & 0x3 for command in commands if command >> 56 == OP_COEF)


def first_read(landing, b):
    """The first read of branch b that takes the packet's lane fields."""
    return landing.lane + (b - landing.lane) % 4


class LateWords(Canceller):
    """Fault of release 2.2: the words of a COEF packet that enables its branch reach the
    registers after the first sample of that branch that takes the new BRANCH_EN."""

    def land(self, packet, landing):
        commands = packet.commands
        coef = [command for command in commands if command >> 56 == OP_COEF]
        if not coef or not any(command >> 56 == OP_ENABLE for command in commands):
            return super().land(packet, landing)
        read = first_read(landing, coef_branch(coef))
        super().land(ConfigPacket([command for command in commands if command >> 56 != OP_COEF]), landing)
        late = (read + 1,) + landing.reads()[1:]
        super().land(ConfigPacket(coef), Landing(False, late, landing.gap))


def check_rewrites(case, results):
    builder = case.builder
    landings = builder.landings
    misses = []

    # the probe's window flag against the packets
    branch_en = 0
    for index, (landing, (label, commands)) in enumerate(zip(landings, case.packets)):
        if landing.window != moves_window(commands, branch_en):
            raise RuntimeError(f"rewrites: commit {index} ({label}) has window flag {landing.window} in the "
                               f"landings, its packet not")
        branch_en = next((command & 0xF for command in commands if command >> 56 == OP_ENABLE), branch_en)

    # the first sample of the enabled branch changes with the old words
    expected = expected_lines(builder)
    issued = issued_words(builder)
    shown = changed(expected, nominal(builder, LateWords))
    first = {}
    for index, (landing, (label, commands)) in enumerate(zip(landings, case.packets)):
        if label in ("on", "adapt"):
            b = coef_branch(commands)
            first[index] = (b, first_read(landing, b))
    ahead = sum(1 for index, (b, read) in first.items() if read == landings[index].lane)
    for index, (b, read) in first.items():
        word = issued[read // 4]
        if (word, b) not in shown:
            misses.append(f"a changed first sample of branch {b} in word {word} (commit {index})")
        flags = [k for k in range(word - 1, len(builder.words)) if results[0].residuals[k][2] >> b & 1]
        if case.packets[index][0] == "adapt" and (flags[:1] != [word] or not expected[word] >> (136 + b) & 1):
            misses.append(f"a compared res_update flag of branch {b} in word {word} (commit {index})")
    print(f"  {len(first)} packets enable a branch or its adaptation with new words; the branch's first read "
          f"that takes them is the first read from cycle c - 10 in {ahead} of them, and the old words change "
          f"{len(first) - len(misses)} of those first samples; {len(shown)} compared residuals change in all")

    # the single update of an adapting branch lands while the branch is disabled, a few words
    # away from the packets that disable it and enable it again, because the RTL changes the
    # coefficients some cycles ahead of the engine's completion in the model
    for index, (b, read) in first.items():
        if case.packets[index][0] != "adapt":
            continue
        again = next(k for k in range(index + 2, len(landings)) if case.packets[k][1][-1] >> b & 1)
        start = issued[read // 4]
        off = issued[first_read(landings[index + 1], b) // 4]
        on = issued[first_read(landings[again], b) // 4]
        for result in results:
            done = [k for k, log in enumerate(result.update_log[start:on + 1], start)
                    for _, branch, _, _ in log if branch == b]
            if len(done) != 1 or not off + REWRITES_UNSEEN <= done[0] <= on - REWRITES_UNSEEN:
                misses.append(f"corner {result.name}: updates of branch {b} in words {done}, one in words "
                              f"{off + REWRITES_UNSEEN} to {on - REWRITES_UNSEEN} expected (commit {index})")
    if misses:
        raise RuntimeError("rewrites: the case lacks " + "; ".join(misses))


# configuration behind sample beats that wait at the window's top

WAITING_SEED = 91
WAITING_COARSE = 10
# branch 3 below the largest INT_DELAY, so that switching it moves no window
WAITING_DELAYS = ((3, 0), (9, 5), (14, 8), (6, 13))
WAITING_LEAD = 700              # reference samples sent ahead of the receive words
WAITING_AHEAD = 1500            # first sample of a waiting packet, ahead of the last word before the gap
WAITING_LENGTHS = (1, 2, 3)
WAITING_BEFORE = 40             # back-to-back words ahead of each gap
WAITING_SPACED = (3, 3)         # spaced words ahead of and after the word that lets the packet in
WAITING_DISABLED = 30           # back-to-back words with branch 3 off after the packet has landed
WAITING_OFFSET = 100.0          # ns from the word ahead of a gap to the packets sent into it
WAITING_DEPTH = 3               # payload beats that release 2.2's parser takes past one that waits


class WaitingCase:
    def __init__(self):
        self.builder = Builder("waiting")
        self.channel = Channel(4096, channel_delays(WAITING_COARSE, WAITING_DELAYS), seed=WAITING_SEED)
        self.rounds = []

    def words(self, count, idle=0):
        for _ in range(count):
            n = self.builder.sample_time(len(self.builder.words))
            self.builder.word(self.channel.received(n), idle=idle)

    def top(self, n):
        """Window's top once sample n has been issued."""
        return n - WAITING_COARSE - max(d for d, _ in WAITING_DELAYS) - 3 + BUFFER_SIZE - 1

    def round(self, length):
        builder = self.builder
        self.words(WAITING_BEFORE)
        stop = len(builder.words) - 1
        n = builder.sample_time(stop)
        first = n + WAITING_AHEAD
        last = first + 2 * length - 1
        at = builder.times[stop] + WAITING_OFFSET
        builder.send(packets.samples(self.channel.reference, first, last + 1, length), at=at)
        builder.send(packets.config([packets.enable(0x7, 0)]))

        # back-to-back words up to the one whose issue lets the packet in, spaced words around it
        entry = n + next(k for k in range(1, BUFFER_SIZE) if self.top(n + k) >= last)
        self.words(1, idle=GAP_IDLE)
        self.words(builder.index(entry) - len(builder.words) - WAITING_SPACED[0])
        self.words(sum(WAITING_SPACED) + 1, idle=GAP_IDLE)
        self.words(WAITING_DISABLED)
        back = len(builder.words) - 1
        builder.send(packets.config([packets.enable(0xF, 0)]), at=builder.times[back] + WAITING_OFFSET)
        self.words(1, idle=GAP_IDLE)
        self.rounds.append({"length": length, "stop": stop, "first": first, "last": last,
                            "entry": builder.index(entry), "back": back})

    def reference(self):
        """Sample packets sent lead samples ahead of the receive words. Those due while a packet
        waits are sent after it has landed, since the stream holds them behind it anyway and
        the fillers ahead of them must not pile up."""
        builder = self.builder
        last = len(builder.words) - 1
        stop = builder.sample_time(last) + 256
        for time, beats in reference_packets(self.channel, 0, stop):
            if time < WAITING_LEAD:
                builder.send(beats, at=0.0)
                continue
            k = min(last, builder.index(time - WAITING_LEAD))
            for item in self.rounds:
                if item["stop"] < k <= item["entry"]:
                    k = item["entry"] + 1
            builder.send(beats, at=builder.times[k])


def waiting_builder():
    case = WaitingCase()
    builder = case.builder
    random = np.random.default_rng(WAITING_SEED)
    start(builder, WAITING_COARSE, WAITING_DELAYS, [(0, ideal())], random)
    case.words(WAITING_BEFORE)
    for length in WAITING_LENGTHS:
        case.round(length)
    case.words(WAITING_BEFORE)
    case.reference()
    return case


def case_waiting():
    case = waiting_builder()
    case.builder.checks.append(lambda builder, results: check_waiting(case, results))
    return write_case(case.builder, expect_exact=lambda builder: waiting_exact(case))


def waiting_exact(case):
    """Every word after the origin but those whose issue lets a waiting packet in: the packet
    behind it commits between their reads and their lanes."""
    entries = {item["entry"] for item in case.rounds}
    return [k for k in after_origin(case.builder) if k not in entries]


class TakenAhead(Canceller):
    """Release 2.2's parser: up to three payload beats past one that waits at the window's top
    are taken and written once the window reaches them, and the parser goes on to the next
    packet."""

    def reset_cvt(self):
        self.waiting = []
        super().reset_cvt()

    def offer_beat(self, beat):
        packet = self.packet
        if packet is None or packet["kind"] != TYPE_SAMPLE:
            return super().offer_beat(beat)
        time = packet["time"] + 2 * packet["beat"]
        if not self.waiting and time + 1 <= self.oldest + BUFFER_SIZE - 1:
            return super().offer_beat(beat)
        if len(self.waiting) >= WAITING_DEPTH:
            return False, None
        self.waiting.append((time, beat))
        packet["beat"] += 1
        if packet["beat"] == packet["length"]:
            self.packet = None
        return True, None

    def move_window(self):
        super().move_window()
        while self.waiting and self.waiting[0][0] + 1 <= self.oldest + BUFFER_SIZE - 1:
            time, beat = self.waiting.pop(0)
            self.write_reference(time, unpack(beat))
            self.write_reference(time + 1, unpack(beat >> 32))


def round_landings(case, result):
    """Commit times of the two packets of each round."""
    times = result.config_times[len(result.config_times) - 2 * len(case.rounds):]
    return [times[2 * k:2 * k + 2] for k in range(len(case.rounds))]


def word_after(result, time):
    return sum(1 for lane in result.lane_times if lane < time)


def check_waiting(case, results):
    builder = case.builder
    expected = expected_lines(builder)
    misses = []

    # each packet behind the waiting beats lands in the gap after the word that lets them in
    for result in results:
        for item, (disable, enable) in zip(case.rounds, round_landings(case, result)):
            k = word_after(result, disable)
            if not lands_in_gap(builder, result, disable) or k != item["entry"] + 1:
                misses.append(f"corner {result.name}: the packet behind the {item['length']}-beat packet lands "
                              f"ahead of word {k}, not in the gap after word {item['entry']}")
            if not lands_in_gap(builder, result, enable):
                misses.append(f"corner {result.name}: the packet that enables branch 3 again after word "
                              f"{item['back']} lands outside its gap")

    # with the beats taken ahead the packet commits in the first gap, and branch 3 passes its
    # received samples until the packet would have landed behind them
    fault = nominal(builder, TakenAhead)
    shown = changed(expected, fault)
    for item, (disable, _) in zip(case.rounds, round_landings(case, fault)):
        k = word_after(fault, disable)
        words = range(item["stop"] + 1, item["entry"] + 1)
        hit = [w for w in words if (w, 3) in shown]
        print(f"  LENGTH {item['length']}: samples {item['first']} to {item['last']} wait from word {item['stop']} "
              f"to word {item['entry']}; taken ahead, the packet lands ahead of word {k} and branch 3 changes in "
              f"{len(hit)} of {len(words)} words")
        if k != item["stop"] + 1 or len(hit) < len(words) - 2:
            misses.append(f"the packet behind the {item['length']}-beat packet taken ahead")
    if {b for _, b in shown} - {3}:
        misses.append("changes by the beats taken ahead in branch 3 alone")
    if misses:
        raise RuntimeError("waiting: the case lacks " + "; ".join(misses))


# COEF packets into a stored set around set switches

STORES_SEED = 93
STORES_COARSE = 4
STORES_DELAYS = ((0, 0), (2, 5), (5, 8), (9, 13))
STORES_SCALES = (1.0, 0.6, 1.35, 0.8)    # sets 0 to 3
STORES_SLOT = 100                        # words from one marker to the next
STORES_STATE_AT = 50                     # word of the slot ahead of the gap that carries the STATE entry
STORES_LEAD = 150                        # samples of reference ahead of the word of each gap
STORES_STORED = 3                        # the set that the COEF packets rewrite, never active
# ns from the offer of a marker word to the first beat of the COEF packet sent around it, each
# for the four branches in turn
STORES_OFFSETS = tuple(range(-20, 0, 2))
STORES_NEAR = 12                         # words on either side of a marker within which it commits


class StoresCase:
    def __init__(self):
        self.builder = Builder("stores")
        self.channel = Channel(4096, channel_delays(STORES_COARSE, STORES_DELAYS), seed=STORES_SEED)
        self.markers = []

    def words(self, count, idle=0, slot=0):
        for _ in range(count):
            n = self.builder.sample_time(len(self.builder.words))
            self.builder.word(self.channel.received(n), idle=idle, slot=slot)


def stores_builder(coef=True):
    case = StoresCase()
    builder = case.builder
    random = np.random.default_rng(STORES_SEED)
    sets = [(s, ideal(scale)) for s, scale in enumerate(STORES_SCALES)]
    start(builder, STORES_COARSE, STORES_DELAYS, sets, random)

    states = []
    for number in range(4 * len(STORES_OFFSETS)):
        # slot ahead of marker number + 1: a STATE entry in a gap halfway
        case.words(STORES_STATE_AT)
        states.append((len(builder.words) - 1, number + 1, 1 + number % 2))
        case.words(1, idle=GAP_IDLE)
        case.words(STORES_SLOT - STORES_STATE_AT - 2)
        case.words(1, slot=1)
        marker = len(builder.words) - 1
        case.markers.append({"word": marker, "branch": number % 4, "offset": STORES_OFFSETS[number // 4],
                             "set": 1 + number % 2})
    case.words(STORES_STATE_AT)

    # the reference of each slot goes into the gap with the STATE entry, so that no sample
    # packet holds a COEF packet back
    sent = 0
    for index, slot, coefficient_set in states:
        stop = builder.sample_time(index) + STORES_LEAD + STORES_SLOT
        builder.send(packets.samples(case.channel.reference, sent, stop), at=0.0 if not sent else
                     builder.times[index] + 50.0)
        sent = stop
        builder.send(packets.config([packets.state(slot, coefficient_set)]), at=builder.times[index] + 250.0)
    stop = builder.sample_time(len(builder.words) - 1) + 256
    builder.send(packets.samples(case.channel.reference, sent, stop), at=builder.times[states[-1][0]] + 300.0)
    if coef:
        for number, marker in enumerate(case.markers):
            values = ideal(0.5 + 0.05 * number)[marker["branch"]]
            commands = packets.coef_set(marker["branch"], STORES_STORED, values)
            builder.send(packets.config(commands), at=builder.times[marker["word"]] + marker["offset"])
    return case


def case_stores():
    case = stores_builder()
    inert = stores_builder(coef=False)
    results = write_case(case.builder)
    check_stores(case, inert, results)
    return results


def late_swap(late):
    """Fault of release 2.2: at the markers in late (slot count to branch), that branch keeps its
    old set for the marker sample and switches one sample later."""

    class LateSwap(Canceller):
        def marker(self):
            before = list(self.active_set)
            super().marker()
            b = late.get(self.slot_count)
            if b is not None and before[b] != self.active_set[b]:
                self.swap = (b, self.active_set[b])
                self.active_set[b] = before[b]

        def lane(self, data, slot, time=None):
            self.swap = None
            result = super().lane(data, slot, time)
            if self.swap is not None:
                self.active_set[self.swap[0]] = self.swap[1]
            return result

    return LateSwap


def check_stores(case, inert, results):
    builder = case.builder
    misses = []

    # the COEF packets into the stored set change nothing in any corner, so the words around
    # them are compared as they are without the packets
    _, inert_results, lines, compared, _ = evaluate(inert.builder)
    for result, reference in zip(results, inert_results):
        if result.residuals != reference.residuals:
            first = next(k for k in range(len(result.residuals)) if result.residuals[k] != reference.residuals[k])
            raise RuntimeError(f"stores: in corner {result.name} a COEF packet into set {STORES_STORED} changes "
                               f"word {first}")
    timed = [k for k in after_origin(builder) if not lines[k].startswith("ff")]
    if timed:
        raise RuntimeError(f"stores: words {timed[:8]} depend on timing without the COEF packets")
    (CASES / builder.name / "res.hex").write_text("\n".join(lines) + "\n")
    print(f"  the COEF packets into set {STORES_STORED} change no residual in any corner; {compared[0]} branch "
          f"residuals compared as without them")

    # the STATE entries land in their gaps in every corner, and at nominal timing each COEF
    # packet commits within a few words of its marker
    for result in results:
        states = result.config_times[len(result.config_times) - 2 * len(case.markers):][0::2]
        for marker, time in zip(case.markers, states):
            if not lands_in_gap(builder, result, time) or not marker["word"] - STORES_SLOT < word_after(result, time) \
                    <= marker["word"] - STORES_SLOT // 4:
                misses.append(f"corner {result.name}: the STATE entry for the marker at word {marker['word']} lands "
                              f"ahead of word {word_after(result, time)}")
        sets = [result.active_sets[marker["word"]][0] for marker in case.markers]
        if sets != [marker["set"] for marker in case.markers]:
            misses.append(f"corner {result.name}: sets {sets} at the markers")
    commits = results[0].config_times[len(results[0].config_times) - 2 * len(case.markers):][1::2]
    distances = [word_after(results[0], time) - marker["word"] for marker, time in zip(case.markers, commits)]
    print(f"  nominal corner: the COEF packets commit ahead of words {min(distances)} to {max(distances)} from "
          f"their markers")
    if max(abs(distance) for distance in distances) > STORES_NEAR:
        misses.append(f"each COEF packet within {STORES_NEAR} words of its marker")

    # each marker sample of the branch that the packet concerns changes with the old set
    expected = expected_lines(builder)
    late = {number + 1: marker["branch"] for number, marker in enumerate(case.markers)}
    shown = changed(expected, nominal(builder, late_swap(late)))
    missing = [marker["word"] for marker in case.markers if (marker["word"], marker["branch"]) not in shown]
    print(f"  {len(case.markers)} markers, the marker sample of the packet's branch switched a sample late changes "
          f"{len(case.markers) - len(missing)} of them")
    if missing:
        misses.append(f"a changed marker sample at words {missing}")
    if misses:
        raise RuntimeError("stores: the case lacks " + "; ".join(misses))


# COEF packets into stored sets that commit close together behind sample beats waiting at the
# window's top

PAIRS_SEED = 97
PAIRS_COARSE = 6
PAIRS_DELAYS = ((2, 0), (7, 4), (11, 9), (4, 13))
PAIRS_SCALES = (1.0, 0.55, 1.3, 0.75, 1.15)     # sets 0 to 4 of every branch at the start
PAIRS_LEAD = 300                # reference samples sent ahead of the receive words
PAIRS_BEFORE = 40               # back-to-back words ahead of each gap
PAIRS_ABOVE = 16                # first waiting sample above the window's top
# payload beats of the waiting packet, more than one that waits and the three that release
# 2.2's parser takes past it, so that its parser stalls on the packet as well
PAIRS_BEATS = 6
PAIRS_SPACED = (3, 3)           # spaced words ahead of and after the word that lets the samples in
PAIRS_OFFSET = 100.0            # ns from the word ahead of a gap to the packets sent into it
# (branch, set) of a packet with the whole set and of the one-command packet behind it, for
# each gap. Every set is in the store, since no STATE entry is sent before the last pair
PAIRS = (((0, 1), (1, 2)), ((2, 3), (2, 4)), ((1, 4), (3, 1)), ((3, 2), (3, 3)))
PAIRS_REWRITES = (0.9, 1.2, 0.65, 1.4)         # scale of the whole set in each pair
PAIRS_WORDS = ((6000, -3000), (-5000, 4000), (3500, 5500), (-4500, -6000))   # the one command, last term
# core cycles from one commit to the next of two-beat packets queued behind waiting beats, in
# the RTL of release 2.2
PAIRS_APART = 4
PAIRS_ACTIVE = (1, 2, 3, 4)     # sets made active at the markers after the pairs
PAIRS_SLOT = 80                 # words from one marker to the next
PAIRS_STATE_AT = 40             # word of the slot ahead of the gap that carries the STATE entry
PAIRS_STATE_OFFSET = 250.0      # ns from the word ahead of that gap to the STATE packet


class PairsCase:
    def __init__(self):
        self.builder = Builder("pairs")
        self.channel = Channel(4096, channel_delays(PAIRS_COARSE, PAIRS_DELAYS), seed=PAIRS_SEED)
        self.rounds = []
        self.markers = []

    def words(self, count, idle=0, slot=0):
        for _ in range(count):
            n = self.builder.sample_time(len(self.builder.words))
            self.builder.word(self.channel.received(n), idle=idle, slot=slot)

    def top(self, n):
        """Window's top once sample n has been issued."""
        return n - PAIRS_COARSE - max(d for d, _ in PAIRS_DELAYS) - 3 + BUFFER_SIZE - 1

    def round(self, number):
        builder = self.builder
        self.words(PAIRS_BEFORE)
        stop = len(builder.words) - 1
        n = builder.sample_time(stop)
        first = self.top(n) + PAIRS_ABOVE
        first += first % 2
        last = first + 2 * PAIRS_BEATS - 1
        (whole_branch, whole_set), (short_branch, short_set) = PAIRS[number]
        whole = packets.coef_set(whole_branch, whole_set, ideal(PAIRS_REWRITES[number])[whole_branch])
        short = [packets.coef(short_branch, short_set, TERMS - 1, PAIRS_WORDS[number])]
        builder.send(packets.samples(self.channel.reference, first, last + 1, PAIRS_BEATS),
                     at=builder.times[stop] + PAIRS_OFFSET)
        builder.send(packets.config(whole))
        builder.send(packets.config(short))

        entry = n + next(k for k in range(1, BUFFER_SIZE) if self.top(n + k) >= last)
        self.words(1, idle=GAP_IDLE)
        self.words(builder.index(entry) - len(builder.words) - PAIRS_SPACED[0])
        self.words(sum(PAIRS_SPACED) + 1, idle=GAP_IDLE)
        self.rounds.append({"stop": stop, "first": first, "last": last, "entry": builder.index(entry),
                            "whole": (whole_branch, whole_set), "short": (short_branch, short_set)})

    def activate(self):
        """A STATE entry halfway through each slot, in a gap, for the marker that ends the slot."""
        builder = self.builder
        for number, coefficient_set in enumerate(PAIRS_ACTIVE):
            self.words(PAIRS_STATE_AT)
            index = len(builder.words) - 1
            builder.send(packets.config([packets.state(number + 1, coefficient_set)]),
                         at=builder.times[index] + PAIRS_STATE_OFFSET)
            self.words(1, idle=GAP_IDLE)
            self.words(PAIRS_SLOT - PAIRS_STATE_AT - 2)
            self.words(1, slot=1)
            self.markers.append({"word": len(builder.words) - 1, "state": index, "set": coefficient_set})
        self.words(PAIRS_SLOT)

    def reference(self):
        """Sample packets sent lead samples ahead of the receive words; those due while a packet
        waits go after the word that lets it in."""
        builder = self.builder
        last = len(builder.words) - 1
        stop = builder.sample_time(last) + 256
        for time, beats in reference_packets(self.channel, 0, stop):
            if time < PAIRS_LEAD:
                builder.send(beats, at=0.0)
                continue
            k = min(last, builder.index(time - PAIRS_LEAD))
            for item in self.rounds:
                if item["stop"] < k <= item["entry"]:
                    k = item["entry"] + 1
            builder.send(beats, at=builder.times[k])


def pairs_builder():
    case = PairsCase()
    builder = case.builder
    random = np.random.default_rng(PAIRS_SEED)
    start(builder, PAIRS_COARSE, PAIRS_DELAYS, [(s, ideal(scale)) for s, scale in enumerate(PAIRS_SCALES)], random)
    for number in range(len(PAIRS)):
        case.round(number)
    case.activate()
    case.reference()
    return case


def case_pairs():
    case = pairs_builder()
    case.builder.checks.append(lambda builder, results: check_pairs(case, results))
    return write_case(case.builder, expect_exact=lambda builder: pairs_exact(case))


def pairs_exact(case):
    """Every word after the origin but those that let the waiting samples in, since the pair
    behind them commits between their reads and their lanes."""
    entries = {item["entry"] for item in case.rounds}
    return [k for k in after_origin(case.builder) if k not in entries]


def coef_words(commands, terms):
    words = [(0, 0)] * terms
    for command in commands:
        if command >> 56 == OP_COEF:
            words[command >> 48 & 0xF] = unpack(command)
    return words


def held_overwrite(overwrite=True, lose=True):
    """Fault of release 2.2: a COEF packet that commits within TERMS core cycles of one that is
    held for its store job takes the held register. The job then writes the new words into the
    held set from term PAIRS_APART - 1 on, and a new packet into the same branch is dropped
    with the held one at the end of the job."""

    class HeldOverwrite(Canceller):
        def reset_core(self):
            self.now = None
            self.store_job = None
            super().reset_core()

        def run_engine(self, until):
            if until is not None:
                self.now = until
            super().run_engine(until)

        def apply_config(self, packet, parts=("window", "fine", "lane")):
            coef = [command for command in packet.commands if command >> 56 == OP_COEF]
            if not coef or "lane" not in parts:
                return super().apply_config(packet, parts)
            branch, coefficient_set = coef[0] >> COEF_BRANCH_LSB & 0x3, coef[0] >> 52 & 0xF
            words = coef_words(coef, self.terms)
            job = self.store_job
            self.store_job = None
            if job is not None and self.now - job[0] <= self.terms:
                _, held_branch, held_set = job
                if overwrite:
                    kept = self.coefficients[held_branch][held_set][:PAIRS_APART - 1]
                    self.coefficients[held_branch][held_set] = kept + words[PAIRS_APART - 1:]
                if lose and branch == held_branch:
                    return super().apply_config(ConfigPacket([c for c in packet.commands if c >> 56 != OP_COEF]),
                                                parts)
            super().apply_config(packet, parts)
            if coefficient_set != self.active_set[branch]:
                self.store_job = (self.now, branch, coefficient_set)

    return HeldOverwrite


def pair_landings(case, result):
    """Commit times of the two packets of each pair."""
    first = 1 + 4 * len(PAIRS_SCALES)
    times = result.config_times[first:first + 2 * len(case.rounds)]
    return [times[2 * k:2 * k + 2] for k in range(len(case.rounds))]


def shown_under(shown, result, branch, coefficient_set):
    return [k for k, b in shown if b == branch and result.active_sets[k][b] == coefficient_set]


def check_pairs(case, results):
    builder = case.builder
    expected = expected_lines(builder)
    misses = []

    # each pair commits within TERMS cycles, in the gap after the word that lets the waiting
    # samples in, into sets that have not been active on their branches
    apart = []
    for result in results:
        for item, times in zip(case.rounds, pair_landings(case, result)):
            apart.append((times[1] - times[0]) / CORE_PERIOD)
            if not (times[1] - times[0]) / CORE_PERIOD < TERMS:
                misses.append(f"corner {result.name}: the pair behind word {item['stop']} commits "
                              f"{(times[1] - times[0]) / CORE_PERIOD:.1f} core cycles apart")
            for time, (b, s) in zip(times, (item["whole"], item["short"])):
                k = word_after(result, time)
                if not lands_in_gap(builder, result, time) or k != item["entry"] + 1:
                    misses.append(f"corner {result.name}: the COEF packet for branch {b} set {s} lands ahead of "
                                  f"word {k}, not in the gap after word {item['entry']}")
                if any(sets[b] == s for sets in result.active_sets[:k]):
                    misses.append(f"corner {result.name}: set {s} of branch {b} active before its COEF packet")
    print(f"  {len(case.rounds)} pairs wait behind {PAIRS_BEATS}-beat sample packets and commit {min(apart):.1f} to "
          f"{max(apart):.1f} core cycles apart over the corners")

    # the STATE entries land in their gaps, and every marker switches to its set
    for result in results:
        times = result.config_times[len(result.config_times) - len(case.markers):]
        for marker, time in zip(case.markers, times):
            if not lands_in_gap(builder, result, time) or word_after(result, time) != marker["state"] + 1:
                misses.append(f"corner {result.name}: the STATE entry for the marker at word {marker['word']} "
                              f"lands ahead of word {word_after(result, time)}")
        sets = [result.active_sets[marker["word"]][0] for marker in case.markers]
        if sets != [marker["set"] for marker in case.markers]:
            misses.append(f"corner {result.name}: sets {sets} at the markers")

    # the held words overwritten change the whole set of each pair, and the lost packet the
    # set of the second packet of a pair into one branch, in compared residuals
    model = results[0]
    overwritten = changed(expected, nominal(builder, held_overwrite(lose=False)))
    lost = changed(expected, nominal(builder, held_overwrite(overwrite=False)))
    for item in case.rounds:
        b, s = item["whole"]
        hit = shown_under(overwritten, model, b, s)
        print(f"  pair behind word {item['stop']}: the words of branch {item['short'][0]} set {item['short'][1]} "
              f"written into branch {b} set {s} from term {PAIRS_APART - 1} change {len(hit)} compared residuals")
        if not hit:
            misses.append(f"a changed residual of branch {b} under set {s}")
        if item["short"][0] == b:
            b, s = item["short"]
            hit = shown_under(lost, model, b, s)
            print(f"  the packet for branch {b} set {s} lost changes {len(hit)} compared residuals")
            if not hit:
                misses.append(f"a changed residual of branch {b} under set {s} with its packet lost")
    if misses:
        raise RuntimeError("pairs: the case lacks " + "; ".join(misses))


# a set switch while a stream of COEF packets for the branch runs through its marker

SWITCHBURST_SEED = 98
SWITCHBURST_COARSE = 4
SWITCHBURST_DELAYS = ((0, 0), (2, 5), (5, 8), (9, 13))
SWITCHBURST_SCALES = (1.0, 0.6, 1.35)    # sets 0 to 2
# sets brought in at the markers in turn, each neither active nor in the shadow registers, so that
# every switch needs a preload
SWITCHBURST_ROTATION = (1, 2, 0)
SWITCHBURST_SLOT = 300                   # words from one marker to the next
SWITCHBURST_MARKERS = 8                  # each for branch 0 to 3 in turn
SWITCHBURST_AHEAD = 600.0                # ns from the STATE packet to the offer of its marker word
# ns from the entry's packet to the end of its stream at the rate of the coefficient unit, one
# packet per store job or per two fh_clk cycles, whichever is longer
SWITCHBURST_SPAN = 850.0
SWITCHBURST_LEAD = 400                   # reference samples beyond the next slot's reference word
SWITCHBURST_REFERENCE_AT = 40            # word of each slot that the slot's reference follows, after the stream
SWITCHBURST_PAST = 20                    # words after the marker that the stream must still reach


def stream_length():
    return int(SWITCHBURST_SPAN / max(2 * FH_PERIOD, (3 * LAGS + 2) * CORE_PERIOD))


def switchburst_builder(packets_per_stream=None):
    if packets_per_stream is None:
        packets_per_stream = stream_length()
    builder = Builder("switchburst")
    builder.canceller = CoefficientUnit
    channel = Channel(4096, channel_delays(SWITCHBURST_COARSE, SWITCHBURST_DELAYS), seed=SWITCHBURST_SEED)
    random = np.random.default_rng(SWITCHBURST_SEED)
    sets = [(s, ideal(scale)) for s, scale in enumerate(SWITCHBURST_SCALES)]
    start(builder, SWITCHBURST_COARSE, SWITCHBURST_DELAYS, sets, random)
    for _ in range(SWITCHBURST_MARKERS * SWITCHBURST_SLOT + SWITCHBURST_SLOT // 2):
        n = builder.sample_time(len(builder.words))
        builder.word(channel.received(n), slot=1 if n % SWITCHBURST_SLOT == 0 else 0)

    # the reference of each slot in one go, clear of the streams
    last = builder.sample_time(len(builder.words) - 1) + 256
    builder.send(packets.samples(channel.reference, 0, SWITCHBURST_LEAD), at=0.0)
    sent = SWITCHBURST_LEAD
    for number in range(SWITCHBURST_MARKERS + 1):
        at = number * SWITCHBURST_SLOT + SWITCHBURST_REFERENCE_AT
        stop = min(last, at + SWITCHBURST_SLOT + SWITCHBURST_LEAD)
        builder.send(packets.samples(channel.reference, sent, stop), at=builder.times[builder.index(at)])
        sent = stop

    # the stream names sets 3 to 15, which are never active and never brought in
    builder.markers = []
    stored = 0
    for number in range(SWITCHBURST_MARKERS):
        marker = builder.index((number + 1) * SWITCHBURST_SLOT)
        branch = number % 4
        incoming = SWITCHBURST_ROTATION[number % 3]
        stream = []
        for _ in range(packets_per_stream):
            value = tuple(int(v) for v in random.integers(-8000, 8000, size=2))
            stream.append(packets.config([packets.coef(branch, 3 + stored % 13, stored % TERMS, value)]))
            stored += 1
        # The entry's packet carries a COEF command of the stream as well. A STATE packet of its own
        # leaves the unit free for the cycles in which the packet behind it is parsed, and release
        # 2.3 starts the preload in them.
        value = tuple(int(v) for v in random.integers(-8000, 8000, size=2))
        state = packets.config([packets.state(number + 1, incoming),
                                packets.coef(branch, 3 + stored % 13, stored % TERMS, value)])
        stored += 1
        beats = concatenated([state] + stream)
        builder.send(beats, at=builder.times[marker] - SWITCHBURST_AHEAD)
        builder.markers.append({"word": marker, "branch": branch, "set": incoming, "packets": packets_per_stream})
    return builder


def case_switchburst():
    builder = switchburst_builder()
    inert = switchburst_builder(packets_per_stream=0)
    results = write_case(builder)
    check_switchburst(builder, inert, results)
    return results


def late_stream(late):
    """Fault of release 2.3: at the markers in late (slot count to branch and core cycle), that
    branch keeps its old set until the cycle, when the stream has ended and the set is loaded."""

    class LateStream(CoefficientUnit):
        def reset_core(self):
            self.late_switches = []
            super().reset_core()

        def marker(self):
            before = list(self.active_set)
            super().marker()
            entry = late.get(self.slot_count)
            if entry is not None and before[entry[0]] != self.active_set[entry[0]]:
                self.late_switches.append((entry[0], self.active_set[entry[0]], entry[1]))
                self.active_set[entry[0]] = before[entry[0]]

        def lane(self, data, slot, time=None):
            for b, coefficient_set, until in list(self.late_switches):
                if time is not None and time + b >= until:
                    self.active_set[b] = coefficient_set
                    self.late_switches.remove((b, coefficient_set, until))
            return super().lane(data, slot, time)

    return LateStream


def stream_commits(builder, result):
    """Commit cycles of the STATE packet and of the COEF packets of each stream, which follow the
    packets of the start (one packet, and one per branch for each set)."""
    first = 1 + 4 * len(SWITCHBURST_SCALES)
    found = []
    for marker in builder.markers:
        times = [time / CORE_PERIOD for time in result.config_times[first:first + marker["packets"] + 1]]
        found.append((times[0], times[1:]))
        first += marker["packets"] + 1
    return found


def check_switchburst(builder, inert, results):
    job = 3 * LAGS + 2
    needed = 12 + 18 * LAGS
    misses = []

    # the streams change no residual in any corner, so the words under them are compared as they
    # are without the streams
    _, inert_results, lines, compared, _ = evaluate(inert)
    for result, reference in zip(results, inert_results):
        if result.residuals != reference.residuals:
            first = next(k for k in range(len(result.residuals)) if result.residuals[k] != reference.residuals[k])
            raise RuntimeError(f"switchburst: in corner {result.name} a stream changes word {first}")
    (CASES / builder.name / "res.hex").write_text("\n".join(lines) + "\n")
    uncompared = [marker["word"] for marker in builder.markers
                  if any(int(lines[k], 16) >> (140 + marker["branch"]) & 1 == 0
                         for k in range(marker["word"], marker["word"] + SWITCHBURST_PAST))]
    print(f"  the streams change no residual in any corner; {compared[0]} branch residuals compared as without "
          f"them")
    if uncompared:
        misses.append(f"compared residuals from the markers at words {uncompared} on")
    for result in results:
        margins = []
        past = []
        for marker, (state, times) in zip(builder.markers, stream_commits(builder, result)):
            lane = result.lane_times[marker["word"]] / CORE_PERIOD + marker["branch"]
            margins.append(lane - state)
            past.append(word_after(result, times[-1] * CORE_PERIOD) - marker["word"])
            spacing = max(b - a for a, b in zip(times, times[1:]))
            if lane - state < 2 * needed or spacing > job + 2 or times[0] - state > job + 2:
                misses.append(f"corner {result.name}: the marker at word {marker['word']} with its entry "
                              f"{lane - state:.0f} cycles ahead and the stream committing back to back from it")
            if result.active_sets[marker["word"]][marker["branch"]] != marker["set"]:
                misses.append(f"corner {result.name}: set {marker['set']} at the marker at word {marker['word']}")
        print(f"  corner {result.name}: entries {min(margins):.0f} to {max(margins):.0f} cycles ahead of the marker "
              f"sample of their branch (at least {2 * needed}), streams reaching {min(past)} to {max(past)} words "
              f"past the markers")
        if min(past) < SWITCHBURST_PAST:
            misses.append(f"streams that run {SWITCHBURST_PAST} words past their markers in corner {result.name}")

    # on release 2.3 the branch keeps its old set until its stream has ended
    nominal_result = results[0]
    late = {}
    for number, (marker, (_, times)) in enumerate(zip(builder.markers, stream_commits(builder, nominal_result))):
        late[number + 1] = (marker["branch"], times[-1] + job + 3 * LAGS + 3)
    expected = expected_lines(builder)
    shown = changed(expected, nominal(builder, late_stream(late)))
    counts = [sum(1 for k, b in shown if b == marker["branch"] and marker["word"] <= k < marker["word"] + SWITCHBURST_SLOT)
              for marker in builder.markers]
    missing = [marker["word"] for marker in builder.markers if (marker["word"], marker["branch"]) not in shown]
    print(f"  with the switch held until the stream ends, compared residuals change at {counts} words of the "
          f"branch in the slot of each marker")
    if missing or min(counts) < SWITCHBURST_PAST:
        misses.append(f"a late switch that changes compared residuals from the markers {missing} on")
    if misses:
        raise RuntimeError("switchburst: the case lacks " + "; ".join(misses))


CASE_LIST = {
    "rewrites": case_rewrites,
    "stores": case_stores,
    "waiting": case_waiting,
    "pairs": case_pairs,
    "switchburst": case_switchburst,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--stimulus", action="store_true", help="write the rewrites case with no residual compared")
    args = parser.parse_args()
    if args.stimulus:
        rewrites_stimulus()
        return 0
    for name in args.cases or list(CASE_LIST):
        if name not in CASE_LIST:
            print(f"unknown case {name}")
            return 1
        CASE_LIST[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
