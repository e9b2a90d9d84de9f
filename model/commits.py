#!/usr/bin/env python3
import argparse
import hashlib
import sys

import numpy as np

import packets
import timeline
from channel import Channel
from gen_cases import CASES, LAGS, PRE_ORIGIN, Builder, all_words, channel_delays, coef_packets, ideal, write_case
from ntc_model import OP_ENABLE, Canceller, Landing, moves_window
from timeline import CORNERS

# Named seeds, each of which builds one part of the case from its own numpy Generator.
COMMITS_SEEDS = {
    "first": 81,    # reference and receive data
    "rounds": 82,   # order of the moves in each round and the words between two packets
    "reset": 83,    # words around the cvt reset and the second epoch
}
COMMITS_COARSE = 20
COMMITS_DELAYS = ((3, 5), (9, 7), (14, 9), (22, 11))
COMMITS_LEAD = 200              # reference samples sent ahead of the receive words
COMMITS_SPACING = (36, 61)      # words between two packets
COMMITS_OFFSET = 40.0           # ns from a receive word to the first beat of a packet sent on the words
COMMITS_ROUNDS = 3
COMMITS_RAISE = 5               # INT_DELAY beyond the largest enabled one, and the COARSE step
COMMITS_RESET = (120, 150)      # idle cvt_clk cycles ahead of cvt_rst_n falling and after it rises
COMMITS_BEFORE_RESET = 250.0    # ns from the last word to the first beat of the packet ahead of the reset
COMMITS_AFTER_RESET = 60.0      # ns from the rise of cvt_rst_n to the first beat of the packet after it
COMMITS_SECOND_WORDS = (40, 120)  # words of the second epoch before and after its origin

# pairs that move the window and back, and the single packets
MOVES = (("raise", "lower"), ("coarse up", "coarse down"), ("off", "on"), ("largest off", "largest on"),
         ("lambda",), ("enable held",), ("pair",))

# packets that move nothing and so must blank nothing
STILL = ("lambda", "enable held")

LANDINGS = CASES / "commits" / "landings.hex"
LANDING_FIELDS = 8


class CommitsCase:
    """Receive words and packets of the commits case, with the configuration that each packet
    leaves behind."""

    def __init__(self, seeds):
        self.builder = Builder("commits")
        self.coarse = COMMITS_COARSE
        self.delays = [list(d) for d in COMMITS_DELAYS]
        self.enable = 0xF
        self.saved = {}
        self.packets = []
        self.epochs = []
        self.random = np.random.default_rng(seeds["first"])
        self.channel = Channel(4096, channel_delays(COMMITS_COARSE, COMMITS_DELAYS), seed=seeds["first"])

    def words(self, count):
        origin = self.epochs[-1][0]
        for _ in range(count):
            if origin is None:
                self.builder.word([(int(i), int(q)) for i, q in self.random.integers(-2000, 2000, size=(4, 2))])
            else:
                self.builder.word(self.channel.received(len(self.builder.words) - origin))

    def start_epoch(self, count):
        self.epochs.append([None, None])
        self.words(count)
        self.epochs[-1][0] = self.builder.word(self.channel.received(0), slot=1)

    def largest(self):
        return max(b for b in range(4) if self.enable >> b & 1 and self.delays[b][0] == self.top())

    def top(self):
        return max(self.delays[b][0] for b in range(4) if self.enable >> b & 1)

    def commands(self, move, random):
        if move == "raise":
            b = self.largest()
            self.saved[move] = (b, self.delays[b][0])
            self.delays[b][0] = self.top() + COMMITS_RAISE
            return [[packets.delay(b, *self.delays[b])]]
        if move == "lower":
            b, integer = self.saved["raise"]
            self.delays[b][0] = integer
            return [[packets.delay(b, *self.delays[b])]]
        if move == "coarse up":
            self.coarse += COMMITS_RAISE
            return [[packets.coarse(self.coarse)]]
        if move == "coarse down":
            self.coarse -= COMMITS_RAISE
            return [[packets.coarse(self.coarse)]]
        if move in ("off", "largest off"):
            largest = self.largest()
            b = largest if move == "largest off" else int(random.choice([c for c in range(4) if c != largest]))
            self.enable = 0xF & ~(1 << b)
            return [[packets.enable(self.enable, 0)]]
        if move in ("on", "largest on"):
            self.enable = 0xF
            return [[packets.enable(self.enable, 0)]]
        if move == "lambda":
            return [[packets.forgetting(int(random.integers(5, 13)))]]
        if move == "enable held":
            return [[packets.enable(self.enable, 0)]]
        if move not in ("pair", "first reads"):
            raise ValueError(f"commits: unknown move {move}")
        # COARSE with the value held, then INT_DELAY of a branch below the largest, back to back
        largest = self.largest()
        b = int(random.choice([c for c in range(4) if c != largest]))
        self.delays[b][0] = int(random.choice([d for d in range(self.top()) if d != self.delays[b][0]]))
        return [[packets.coarse(self.coarse)], [packets.delay(b, *self.delays[b])]]

    def send(self, move, commands, at=None):
        self.packets += [(move if len(commands) == 1 else f"{move} {k + 1}", group) for k, group in enumerate(commands)]
        self.builder.send([beat for group in commands for beat in packets.config(group)], at=at)

    def on_words(self, move, random):
        self.send(move, self.commands(move, random), self.builder.times[-1] + COMMITS_OFFSET)
        self.words(int(random.integers(*COMMITS_SPACING)))

    def reference(self, epoch, start_at):
        origin, last = self.epochs[epoch]
        for time in range(0, last - origin + 256, 128):
            beats = packets.samples(self.channel.reference, time, time + 128)
            k = origin + time - COMMITS_LEAD
            self.builder.send(beats, at=start_at if k <= origin else self.builder.times[min(last, k)])


def commits_builder(seeds=COMMITS_SEEDS):
    case = CommitsCase(seeds)
    builder = case.builder

    # first epoch
    commands = [packets.coarse(case.coarse)] + [packets.delay(b, *case.delays[b]) for b in range(4)]
    case.send("start", [commands + [packets.enable(case.enable, 0)]], at=0.0)
    case.send("coefficients", [packet[1:] for packet in coef_packets(0, ideal())])
    case.start_epoch(PRE_ORIGIN)
    builder.origin = case.epochs[0][0]
    random = np.random.default_rng(seeds["rounds"])
    case.words(int(random.integers(*COMMITS_SPACING)))
    for _ in range(COMMITS_ROUNDS):
        for position in random.permutation(len(MOVES)):
            for move in MOVES[position]:
                case.on_words(move, random)
    case.epochs[0][1] = len(builder.words) - 1

    # a packet just ahead of the cvt reset, one just after it, and one on the first reads after
    # the second origin
    random = np.random.default_rng(seeds["reset"])
    last = builder.times[-1]
    case.send("ahead of reset", case.commands("coarse up", random), last + COMMITS_BEFORE_RESET)
    builder.cvt_reset(*COMMITS_RESET)
    rise = last + (COMMITS_RESET[0] + 1 + timeline.CVT_RESET_CYCLES) * builder.cvt_period
    case.send("after reset", case.commands("coarse down", random), rise + COMMITS_AFTER_RESET)
    case.start_epoch(COMMITS_SECOND_WORDS[0])
    case.words(1)
    case.on_words("first reads", random)
    for move in ("raise", "lower"):
        case.on_words(move, random)
    case.words(COMMITS_SECOND_WORDS[1])
    case.epochs[1][1] = len(builder.words) - 1

    case.reference(0, 0.0)
    case.reference(1, rise + COMMITS_AFTER_RESET + 20.0)
    return case


def stimulus_digest(builder):
    rx = "".join(f"{(w.idle << 129) | (w.slot << 128) | w.data:034x}\n" for w in builder.words)
    fh = "".join(f"{(b.idle << 64) | b.data:018x}\n" for b in builder.fronthaul())
    return hashlib.sha256((rx + fh).encode()).hexdigest()


def read_landings(path=LANDINGS):
    """Landings in commit order and the digest of the stimulus that they were taken from."""
    if not path.exists():
        raise RuntimeError(f"commits: no landings in {path}; make commit-landings writes them")
    digest = None
    landings = []
    for line in path.read_text().splitlines():
        if line.startswith("// stimulus "):
            digest = line.split()[2]
        if not line or line.startswith("//"):
            continue
        if len(line) != 8 * LANDING_FIELDS:
            raise RuntimeError(f"commits: malformed landing {line!r} in {path}")
        fields = [int(line[8 * k:8 * k + 8], 16) for k in range(LANDING_FIELDS)]
        landings.append(Landing(bool(fields[0]), fields[2:], gap=fields[1]))
    return landings, digest


def case_commits(landings=None, seeds=COMMITS_SEEDS):
    case = commits_builder(seeds)
    builder = case.builder
    if landings is None:
        landings, digest = read_landings()
        if digest != stimulus_digest(builder):
            raise RuntimeError("commits: the landings were taken from another stimulus; make commit-landings "
                               "writes them again")
    builder.landings = landings
    builder.checks.append(lambda builder, results: check_commits(case, results))
    return write_case(builder, expect_exact=all_words)


def case_stimulus():
    """The case with no residual compared, for the run that takes the landings."""
    case = commits_builder()
    write_case(case.builder)
    path = CASES / "commits" / "res.hex"
    lines = [f"{int(line, 16) & ~(0xFF << 136):036x}" for line in path.read_text().split()]
    path.write_text("\n".join(lines) + "\n")


# checks of the case

class Unblanked(Canceller):
    """Fault: commits blank no read."""

    def land(self, packet, landing):
        super().land(packet, Landing(False, landing.reads(), landing.gap))


class AllBlanked(Canceller):
    """Fault: every commit blanks, with a window command or without."""

    def land(self, packet, landing):
        super().land(packet, Landing(True, landing.reads(), landing.gap))


class MoveRecord(Canceller):
    """The model, logging the window fields before and after each window part of a commit."""

    def __init__(self, *args, **kwargs):
        self.moves = []
        super().__init__(*args, **kwargs)

    def apply_config(self, packet, parts=("window", "fine", "lane")):
        before = (self.coarse, tuple(self.int_delay), self.window_enable)
        super().apply_config(packet, parts)
        if "window" in parts:
            self.moves.append((before, (self.coarse, tuple(self.int_delay), self.window_enable)))


def nominal(builder, canceller):
    return timeline.simulate(builder.words, builder.fronthaul(), builder.cvt_period, CORNERS[0], LAGS, canceller,
                             landings=builder.landings)


def changed(expected, result):
    found = set()
    for k, (data, _, _) in enumerate(result.residuals):
        for b in range(4):
            field = 0xFFFFFFFF << (32 * b)
            if expected[k] >> (140 + b) & 1 and (data ^ expected[k]) & field:
                found.add((k, b))
    return found


def issued_words(builder):
    issued = []
    issuing = False
    for k, word in enumerate(builder.words):
        if word.reset is not None:
            issuing = False
        if issuing:
            issued.append(k)
        issuing = issuing or word.slot == 1
    return issued


def targets(before, after):
    """Branches whose window fields a commit changes; a COARSE change concerns every branch."""
    if before[0] != after[0]:
        return set(range(4))
    return {b for b in range(4) if before[1][b] != after[1][b] or (before[2] ^ after[2]) >> b & 1}


def read_order(landing):
    """Faults in the order of the reads from cycle c - 1 to c + 2: the scheduler reads the four
    branches of a word in consecutive cycles, so a read follows a cycle without one only as the
    first read of a word."""
    bounds = (landing.fine, landing.first, landing.second, landing.third, landing.new)
    cycles = [list(range(bounds[k], bounds[k + 1])) for k in range(4)]
    faults = [f"{len(reads)} reads in one cycle" for reads in cycles if len(reads) > 1]
    for before, after in zip(cycles, cycles[1:]):
        if not before and after and after[0] % 4:
            faults.append(f"read {after[0]} after a cycle without a read")
        if before and before[0] % 4 != 3 and after != [before[0] + 1]:
            faults.append(f"read {before[0]} not followed by the next branch")
    return faults


def check_commits(case, results):
    builder = case.builder
    landings = builder.landings
    expected = [int(line, 16) for line in (CASES / builder.name / "res.hex").read_text().split()]
    issued = issued_words(builder)
    labels = [label for label, _ in case.packets]
    first = sum(1 for label in labels if label == "start" or label.startswith("coefficients"))
    misses = []
    if len(landings) != len(case.packets):
        raise RuntimeError(f"commits: {len(landings)} landings for {len(case.packets)} configuration packets")

    for result in results:
        if len(result.landed) != len(landings):
            raise RuntimeError(f"commits: corner {result.name} took {len(result.landed)} packets, "
                               f"the landings list {len(landings)}")
        if any(parsing for _, parsing in result.resets):
            raise RuntimeError(f"commits: corner {result.name} parses a packet when cvt_rst_n falls")

    # the probe's window flag against the packets
    record = nominal(builder, MoveRecord)
    branch_en = 0
    for index, landing in enumerate(landings):
        commands = case.packets[index][1]
        window = moves_window(commands, branch_en)
        for command in commands:
            if command >> 56 == OP_ENABLE:
                branch_en = command & 0xF
        if landing.window != window:
            raise RuntimeError(f"commits: commit {index} has window flag {landing.window} in the landings, "
                               f"its packet {window}")

    # moves of the window fields
    kinds = set()
    for before, after in record.model.moves[first:]:
        largest = max((before[1][b] for b in range(4) if before[2] >> b & 1), default=0)
        for b in range(4):
            if after[1][b] > largest and after[2] >> b & 1 and after[1][b] != before[1][b]:
                kinds.add("INT_DELAY raised beyond the largest")
            if after[1][b] < before[1][b]:
                kinds.add("INT_DELAY lowered")
            if (before[2] ^ after[2]) >> b & 1:
                kinds.add("BRANCH_EN toggled")
        if after[0] != before[0]:
            kinds.add("COARSE up" if after[0] > before[0] else "COARSE down")
    for kind in ("INT_DELAY raised beyond the largest", "INT_DELAY lowered", "COARSE up", "COARSE down",
                 "BRANCH_EN toggled"):
        if kind not in kinds:
            misses.append(kind)

    # where the commits fall, and what blanking shows
    unblanked = changed(expected, nominal(builder, Unblanked))
    blanked_all = changed(expected, nominal(builder, AllBlanked))
    classes = {}
    on_words = 0
    pairs = []
    for index in range(first, len(landings)):
        landing = landings[index]
        label = labels[index]
        faults = read_order(landing)
        if faults:
            misses.append(f"commit {index} ({label}) with its reads in order: {', '.join(faults)}")
        hit = range(landing.first, landing.new)
        slots = [(issued[i // 4], i % 4) for i in hit if i // 4 < len(issued)]
        if label in ("ahead of reset", "after reset"):
            if landing.lane != landing.new:
                misses.append(f"the packet {label} lands on reads {landing.lane} to {landing.new - 1}")
            continue
        if not slots:
            misses.append(f"commit {index} ({label}) lands between words, at read {landing.first}")
            continue
        on_words += 1
        if label in STILL:
            shows = [slot for slot in slots if slot in blanked_all or (slot[0] + 1, slot[1]) in blanked_all]
            print(f"  commit {index} ({label}) on reads {landing.first} to {landing.new - 1}, words and branches "
                  f"{slots}, blanked would change {len(shows)} of them")
            if landing.window or not shows:
                misses.append(f"the {label} commit {index} blanking nothing where blanking would show")
            continue
        change = record.model.moves[index]
        concerned = targets(*change)
        for i, slot in zip(hit, slots):
            relation = "same" if slot[1] in concerned else "other"
            shows = slot in unblanked or (slot[0] + 1, slot[1]) in unblanked
            classes.setdefault((landing.offset(i), relation), []).append((index, slot, shows))
        if label == "pair 2":
            pairs.append((index, landing.gap, landings[index - 1].new > landing.lane))

    for offset in range(3):
        for relation in ("same", "other"):
            seen = classes.get((offset, relation), [])
            shown = [entry for entry in seen if entry[2]]
            print(f"  reads in cycle c + {offset} of a {relation} branch: {len(seen)} blanked, {len(shown)} shown "
                  f"in the compared residuals")
            if not shown:
                misses.append(f"a blanked read in cycle c + {offset} of a {relation} branch that changes a residual")
    print(f"  {on_words} of {len(landings) - first} commits land on receive words; back-to-back pairs (commit, "
          f"cycles apart, lane split ahead of the first one's new reads): {pairs}")
    print(f"  without blanking {len(unblanked)} compared residuals change, blanking every commit "
          f"{len(blanked_all)}")
    if not pairs or min(gap for _, gap, _ in pairs) > 8 or not all(ahead for _, _, ahead in pairs):
        misses.append("two window commits back to back")
    if misses:
        raise RuntimeError("commits: the case lacks " + "; ".join(misses))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stimulus", action="store_true", help="write the case with no residual compared")
    args = parser.parse_args()
    if args.stimulus:
        case_stimulus()
    else:
        case_commits()
    return 0


if __name__ == "__main__":
    sys.exit(main())
