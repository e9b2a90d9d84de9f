import numpy as np

import packets
import timeline
from gen_cases import GAP_IDLE, LAGS, Builder, gap_after, random_samples, windows_changed, write_case
from gen_gap_cases import (GAP_SCALE, REFERENCE_AT, StreamRecord, config_positions, expected_lines, lands_in_gap,
                           largest_delay, nominal, periodic_reference, start_config)
from ntc_model import BUFFER_SIZE, Canceller
from timeline import CORNERS

TRANSIENT_SEED = 74
TRANSIENT_COARSE = 6
TRANSIENT_DELAYS = ((1, 5), (4, 3), (7, 9), (12, 6))
TRANSIENT_ENABLE = 0x7

# Each packet lands in the gap after its sample and sets COARSE, INT_DELAY and BRANCH_EN as
# given. For one core cycle after the commit the buffer's oldest holds the new COARSE with the
# old largest INT_DELAY: above the old oldest in the first packet (the entry at the bottom is
# cleared on release 2.0) and below it in the second, whose net move is zero (the entry at the
# top is cleared there).
TRANSIENT_MIXES = {
    "bottom": (400, 5, TRANSIENT_DELAYS, 0xF),
    "top": (460, 10, ((1, 5), (4, 3), (7, 9), (7, 6)), 0xF),
}

TRANSIENT_CHUNK = 32           # samples per paced reference packet
TRANSIENT_MARGIN = 16          # samples that a paced packet keeps below the window's top
TRANSIENT_OFFSET = 200.0       # ns from the word ahead of a gap to the beats that fill the window's top
TRANSIENT_TAIL = 8             # words after the last read of the top entry


class TransientPlan:
    """Configuration in force for each sample and the window's top in the gap after it."""

    def __init__(self, mixes):
        self.configs = [(-1, TRANSIENT_COARSE, TRANSIENT_DELAYS, TRANSIENT_ENABLE)]
        self.configs += [(n, coarse, delays, enable) for n, coarse, delays, enable in mixes.values()]

    def config(self, n):
        """Configuration that the reads of sample n take."""
        return [c for c in self.configs if c[0] < n][-1]

    def reach(self, n):
        _, coarse, delays, enable = self.config(n)
        return coarse + largest_delay(delays, enable) + 3

    def top(self, n):
        return n - self.reach(n) + BUFFER_SIZE - 1

    def reader(self, n, time):
        """Sample at which each enabled branch reads time under the configuration after sample n,
        as {branch: sample}."""
        _, coarse, delays, enable = self.config(n + 1)
        return {b: time + coarse + delays[b][0] for b in range(4) if enable >> b & 1}


def mix_commands(old, new):
    _, coarse, delays, enable = new
    commands = [packets.coarse(coarse)]
    commands += [packets.delay(b, *delays[b]) for b in range(4) if delays[b] != old[2][b]]
    if enable != old[3]:
        commands.append(packets.enable(enable, 0))
    return commands


def transient_builder(mixes=TRANSIENT_MIXES):
    random = np.random.default_rng(TRANSIENT_SEED)
    reference = periodic_reference(random)
    builder = Builder("transient")
    plan = TransientPlan(mixes)
    start_config(builder, TRANSIENT_COARSE, TRANSIENT_DELAYS, TRANSIENT_ENABLE)
    builder.start(random)

    gaps = {n for n, _, _, _ in mixes.values()}
    n_top = mixes["top"][0]
    last = max(plan.reader(n_top, plan.top(n_top)).values()) + TRANSIENT_TAIL
    for n in range(1, last + 1):
        builder.word(random_samples(random, GAP_SCALE), idle=GAP_IDLE if n - 1 in gaps else 0)

    # paced reference, filled up to the window's top ahead of each packet
    sent = plan.top(0) + 1
    builder.send(packets.samples(reference, 0, sent), at=REFERENCE_AT)
    for n in range(1, last + 1):
        index = builder.index(n)
        if n in gaps:
            top = plan.top(n)
            if (top + 1 - sent) % 2 or top < sent:
                raise ValueError(f"transient: samples {sent} to {top} do not fill whole beats up to the top")
            builder.send(packets.samples(reference, sent, top + 1), at=gap_after(builder, index, TRANSIENT_OFFSET))
            builder.send(packets.config(mix_commands(plan.config(n), plan.config(n + 1))))

            # samples above the new top are sent again
            sent = min(top + 1, plan.top(n + 1))
        elif sent + TRANSIENT_CHUNK - 1 <= plan.top(n) - TRANSIENT_MARGIN:
            builder.send(packets.samples(reference, sent, sent + TRANSIENT_CHUNK), at=builder.times[index])
            sent += TRANSIENT_CHUNK

    builder.plan = plan
    builder.mixes = mixes
    return builder


def case_transient():
    builder = transient_builder()
    builder.checks.append(check_transient)
    return write_case(builder)


def window_largest(model):
    return max((model.int_delay[b] for b in range(4) if model.window_enable >> b & 1), default=0)


def entry_valid(model, time):
    entry = model.buffer[time % BUFFER_SIZE]
    return entry is not None and entry[0] == time and model.in_window(time)


class TransientRecord(Canceller):
    """The model, logging the window around each configuration change after the origin and the
    reads of each word."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.commits = []
        self.reads = []

    def apply_config(self, packet, parts=("window", "fine", "lane")):
        oldest, largest = self.oldest, window_largest(self)
        super().apply_config(packet, parts)
        if self.origin_seen and "window" in parts:
            mixed = self.newest() - self.coarse - largest - 3
            affected = oldest if mixed > oldest else oldest + BUFFER_SIZE - 1
            self.commits.append({"word": len(self.reads), "old": oldest, "new": self.oldest, "mixed": mixed,
                                 "affected": affected, "valid": entry_valid(self, affected)})

    def issue(self, slot):
        self.word_reads = []
        super().issue(slot)
        self.reads.append((self.word_reads, self.branch_enable))

    def read_reference(self, time):
        self.word_reads.append((time, entry_valid(self, time)))
        return super().read_reference(time)


class MixedStep(Canceller):
    """Fault of release 2.0: the invalidation base takes one step towards the oldest sample of
    the new COARSE with the old largest INT_DELAY, and clears the address that it passes."""

    def apply_config(self, packet, parts=("window", "fine", "lane")):
        oldest, largest = self.oldest, window_largest(self)
        super().apply_config(packet, parts)
        if not self.origin_seen or oldest is None or "window" not in parts:
            return
        mixed = self.newest() - self.coarse - largest - 3
        if mixed != oldest:
            self.buffer[(oldest if mixed > oldest else oldest - 1) % BUFFER_SIZE] = None


def first_read(record, word, time):
    """(word, branch) of the first read of time by an enabled branch from word on, with the
    entry valid, or None."""
    for k in range(word, len(record.reads)):
        reads, enable = record.reads[k]
        for b, (read, valid) in enumerate(reads):
            if read == time and valid and enable >> b & 1:
                return k, b
    return None


def check_transient(builder, results):
    expected = expected_lines(builder)
    beats = builder.fronthaul()
    plan = builder.plan
    names = list(builder.mixes)
    samples = [builder.mixes[name][0] for name in names]
    positions = config_positions(beats)[-len(names):]
    problems = []

    # each packet in its gap, behind the beat that ends at the window's top
    offers = {}
    for corner in CORNERS:
        result = timeline.simulate(builder.words, beats, builder.cvt_period, corner, LAGS, StreamRecord)
        for name, n, position, landed in zip(names, samples, positions, result.config_times[-len(names):]):
            k = sum(1 for lane in result.lane_times if lane < landed)
            if not lands_in_gap(builder, result, landed) or k != builder.index(n) + 1:
                problems.append(f"corner {corner.name}: the {name} packet lands at {landed:.1f} ns, outside the gap "
                                f"after sample {n}")
            top = plan.top(n)
            at_top = [o for o in result.model.offers if o["time"] + 1 == top and o["beat"] < position]
            if not at_top or not at_top[-1]["taken"] or at_top[-1]["top"] != top or at_top[-1]["sample"] != n:
                problems.append(f"corner {corner.name}: the beat ending at sample {top} is not taken at the window's "
                                f"top after sample {n}, ahead of the {name} packet")
            offers.setdefault(name, []).append([o for o in result.model.offers if o["beat"] > position])

    # The packets are placed for every residual to be compared. The check runs here, after the
    # landings, because a packet outside its gap shows first as words that depend on timing.
    inexact = [k for k, line in enumerate(expected) if line >> 136 != 0xFF]
    if inexact:
        problems.append(f"{len(inexact)} words depend on timing, the first {inexact[:4]}")
    record = nominal(builder, TransientRecord).model

    # the affected entry of each packet, in both windows and read by an enabled branch
    reads = []
    for name, n, position in zip(names, samples, positions):
        word = builder.index(n) + 1
        commit = next((c for c in record.commits if c["word"] == word), None)
        if commit is None:
            problems.append(f"no configuration change ahead of word {word}")
            reads.append(None)
            continue
        old, new, mixed, affected = commit["old"], commit["new"], commit["mixed"], commit["affected"]
        read = first_read(record, word, affected)
        reads.append(read)
        resent = [o for later in offers[name] for o in later if o["time"] <= affected <= o["time"] + 1]
        print(f"  {name} packet after sample {n}: oldest {old} to {new}, {mixed} for a cycle; sample {affected} "
              f"{'valid' if commit['valid'] else 'invalid'} after the commit, first read by an enabled branch "
              f"(word, branch) {read}")
        if name == "bottom" and not new < old < mixed:
            problems.append(f"the bottom packet does not move oldest down with the cycle between above it "
                            f"({old}, {new}, {mixed})")
        if name == "top" and not (new == old and mixed < old):
            problems.append(f"the top packet does not keep oldest with the cycle between below it "
                            f"({old}, {new}, {mixed})")
        if not new <= affected <= new + BUFFER_SIZE - 1 or not commit["valid"]:
            problems.append(f"sample {affected} of the {name} packet is not a written entry of both windows")
        if read is None or (name == "bottom" and read[0] != word):
            problems.append(f"sample {affected} of the {name} packet is not read by an enabled branch "
                            f"{'in the next word' if name == 'bottom' else 'while valid'}")
        if resent:
            problems.append(f"sample {affected} of the {name} packet is sent again at stream position "
                            f"{resent[0]['beat']}")

    # release 2.0's step changes the first read of each affected entry, and nothing before
    changed = windows_changed(expected, nominal(builder, MixedStep))
    print(f"  base stepping to the mixed oldest: {len(changed)} compared residuals in "
          f"{len({k for k, _ in changed})} words change, the first {changed[:8]}")
    for name, read in zip(names, reads):
        if read is not None and read not in changed:
            problems.append(f"the step of release 2.0 does not change the residual {read} of the {name} packet")
    if problems:
        raise RuntimeError("transient: " + "; ".join(problems))


CASE_LIST = {
    "transient": case_transient,
}
