--- a/model/README.rst
+++ b/model/README.rst
@@ -114,6 +114,40 @@
 branch's res_update flags differently, flags.hex bounds their count. A power
 bound is twice the largest window power of the corners.
 
+Commits among the reads
+-----------------------
+
+A case can give the model, for each configuration packet, where its commit
+lands among the alignment buffer reads (``ntc_model.Landing``). The reads
+are counted from the first one after power-on, four a word from the word
+after each origin, and a landing names the first read at or after each of
+these core cycles, counted from the commit cycle c:
+
+.. list-table::
+   :header-rows: 1
+
+   * - cycle
+     - from that read on
+   * - c - 10
+     - the lane takes the new BRANCH_EN and every field that the lane or
+       the RLS engine reads
+   * - c - 1
+     - the fine delay takes the new FRAC_DELAY
+   * - c, c + 1, c + 2
+     - a read reads zero when the packet holds a COARSE, DELAY or ENABLE
+       command, and enters the fine delay history and lag window as zero
+   * - c + 3
+     - the read takes the new COARSE, INT_DELAY and BRANCH_EN
+
+The model applies each part of the packet ahead of that read (or its
+lane), so a word can be split between two configurations. The buffer drops
+its old bottom entry only after a word's last read, so a window that moves
+down before that read still finds it valid. ``timeline.simulate`` takes the
+landings in commit order and parses the beats up to a packet ahead of their
+time where a corner would parse it after its landing. Landings cannot be
+derived from the corners; the commits case takes them from a simulation of
+the RTL, and every residual of it is compared.
+
 Running
 -------
 
--- /dev/null
+++ b/model/commits.py
@@ -0,0 +1,411 @@
+#!/usr/bin/env python3
+import argparse
+import hashlib
+import sys
+
+import numpy as np
+
+import packets
+import timeline
+from channel import Channel
+from gen_cases import CASES, LAGS, PRE_ORIGIN, Builder, all_words, channel_delays, coef_packets, ideal, write_case
+from ntc_model import OP_ENABLE, Canceller, Landing, moves_window
+from timeline import CORNERS
+
+# Named seeds, each of which builds one part of the case from its own numpy Generator.
+COMMITS_SEEDS = {
+    "first": 81,    # reference and receive data
+    "rounds": 82,   # order of the moves in each round and the words between two packets
+    "reset": 83,    # words around the cvt reset and the second epoch
+}
+COMMITS_COARSE = 20
+COMMITS_DELAYS = ((3, 5), (9, 7), (14, 9), (22, 11))
+COMMITS_LEAD = 200              # reference samples sent ahead of the receive words
+COMMITS_SPACING = (36, 61)      # words between two packets
+COMMITS_OFFSET = 40.0           # ns from a receive word to the first beat of a packet sent on the words
+COMMITS_ROUNDS = 3
+COMMITS_RAISE = 5               # INT_DELAY beyond the largest enabled one, and the COARSE step
+COMMITS_RESET = (120, 150)      # idle cvt_clk cycles ahead of cvt_rst_n falling and after it rises
+COMMITS_BEFORE_RESET = 250.0    # ns from the last word to the first beat of the packet ahead of the reset
+COMMITS_AFTER_RESET = 60.0      # ns from the rise of cvt_rst_n to the first beat of the packet after it
+COMMITS_SECOND_WORDS = (40, 120)  # words of the second epoch before and after its origin
+
+# pairs that move the window and back, and the single packets
+MOVES = (("raise", "lower"), ("coarse up", "coarse down"), ("off", "on"), ("largest off", "largest on"),
+         ("lambda",), ("enable held",), ("pair",))
+
+# packets that move nothing and so must blank nothing
+STILL = ("lambda", "enable held")
+
+LANDINGS = CASES / "commits" / "landings.hex"
+LANDING_FIELDS = 8
+
+
+class CommitsCase:
+    """Receive words and packets of the commits case, with the configuration that each packet
+    leaves behind."""
+
+    def __init__(self, seeds):
+        self.builder = Builder("commits")
+        self.coarse = COMMITS_COARSE
+        self.delays = [list(d) for d in COMMITS_DELAYS]
+        self.enable = 0xF
+        self.saved = {}
+        self.packets = []
+        self.epochs = []
+        self.random = np.random.default_rng(seeds["first"])
+        self.channel = Channel(4096, channel_delays(COMMITS_COARSE, COMMITS_DELAYS), seed=seeds["first"])
+
+    def words(self, count):
+        origin = self.epochs[-1][0]
+        for _ in range(count):
+            if origin is None:
+                self.builder.word([(int(i), int(q)) for i, q in self.random.integers(-2000, 2000, size=(4, 2))])
+            else:
+                self.builder.word(self.channel.received(len(self.builder.words) - origin))
+
+    def start_epoch(self, count):
+        self.epochs.append([None, None])
+        self.words(count)
+        self.epochs[-1][0] = self.builder.word(self.channel.received(0), slot=1)
+
+    def largest(self):
+        return max(b for b in range(4) if self.enable >> b & 1 and self.delays[b][0] == self.top())
+
+    def top(self):
+        return max(self.delays[b][0] for b in range(4) if self.enable >> b & 1)
+
+    def commands(self, move, random):
+        if move == "raise":
+            b = self.largest()
+            self.saved[move] = (b, self.delays[b][0])
+            self.delays[b][0] = self.top() + COMMITS_RAISE
+            return [[packets.delay(b, *self.delays[b])]]
+        if move == "lower":
+            b, integer = self.saved["raise"]
+            self.delays[b][0] = integer
+            return [[packets.delay(b, *self.delays[b])]]
+        if move == "coarse up":
+            self.coarse += COMMITS_RAISE
+            return [[packets.coarse(self.coarse)]]
+        if move == "coarse down":
+            self.coarse -= COMMITS_RAISE
+            return [[packets.coarse(self.coarse)]]
+        if move in ("off", "largest off"):
+            largest = self.largest()
+            b = largest if move == "largest off" else int(random.choice([c for c in range(4) if c != largest]))
+            self.enable = 0xF & ~(1 << b)
+            return [[packets.enable(self.enable, 0)]]
+        if move in ("on", "largest on"):
+            self.enable = 0xF
+            return [[packets.enable(self.enable, 0)]]
+        if move == "lambda":
+            return [[packets.forgetting(int(random.integers(5, 13)))]]
+        if move == "enable held":
+            return [[packets.enable(self.enable, 0)]]
+        if move not in ("pair", "first reads"):
+            raise ValueError(f"commits: unknown move {move}")
+        # COARSE with the value held, then INT_DELAY of a branch below the largest, back to back
+        largest = self.largest()
+        b = int(random.choice([c for c in range(4) if c != largest]))
+        self.delays[b][0] = int(random.choice([d for d in range(self.top()) if d != self.delays[b][0]]))
+        return [[packets.coarse(self.coarse)], [packets.delay(b, *self.delays[b])]]
+
+    def send(self, move, commands, at=None):
+        self.packets += [(move if len(commands) == 1 else f"{move} {k + 1}", group) for k, group in enumerate(commands)]
+        self.builder.send([beat for group in commands for beat in packets.config(group)], at=at)
+
+    def on_words(self, move, random):
+        self.send(move, self.commands(move, random), self.builder.times[-1] + COMMITS_OFFSET)
+        self.words(int(random.integers(*COMMITS_SPACING)))
+
+    def reference(self, epoch, start_at):
+        origin, last = self.epochs[epoch]
+        for time in range(0, last - origin + 256, 128):
+            beats = packets.samples(self.channel.reference, time, time + 128)
+            k = origin + time - COMMITS_LEAD
+            self.builder.send(beats, at=start_at if k <= origin else self.builder.times[min(last, k)])
+
+
+def commits_builder(seeds=COMMITS_SEEDS):
+    case = CommitsCase(seeds)
+    builder = case.builder
+
+    # first epoch
+    commands = [packets.coarse(case.coarse)] + [packets.delay(b, *case.delays[b]) for b in range(4)]
+    case.send("start", [commands + [packets.enable(case.enable, 0)]], at=0.0)
+    case.send("coefficients", [packet[1:] for packet in coef_packets(0, ideal())])
+    case.start_epoch(PRE_ORIGIN)
+    builder.origin = case.epochs[0][0]
+    random = np.random.default_rng(seeds["rounds"])
+    case.words(int(random.integers(*COMMITS_SPACING)))
+    for _ in range(COMMITS_ROUNDS):
+        for position in random.permutation(len(MOVES)):
+            for move in MOVES[position]:
+                case.on_words(move, random)
+    case.epochs[0][1] = len(builder.words) - 1
+
+    # a packet just ahead of the cvt reset, one just after it, and one on the first reads after
+    # the second origin
+    random = np.random.default_rng(seeds["reset"])
+    last = builder.times[-1]
+    case.send("ahead of reset", case.commands("coarse up", random), last + COMMITS_BEFORE_RESET)
+    builder.cvt_reset(*COMMITS_RESET)
+    rise = last + (COMMITS_RESET[0] + 1 + timeline.CVT_RESET_CYCLES) * builder.cvt_period
+    case.send("after reset", case.commands("coarse down", random), rise + COMMITS_AFTER_RESET)
+    case.start_epoch(COMMITS_SECOND_WORDS[0])
+    case.words(1)
+    case.on_words("first reads", random)
+    for move in ("raise", "lower"):
+        case.on_words(move, random)
+    case.words(COMMITS_SECOND_WORDS[1])
+    case.epochs[1][1] = len(builder.words) - 1
+
+    case.reference(0, 0.0)
+    case.reference(1, rise + COMMITS_AFTER_RESET + 20.0)
+    return case
+
+
+def stimulus_digest(builder):
+    rx = "".join(f"{(w.idle << 129) | (w.slot << 128) | w.data:034x}\n" for w in builder.words)
+    fh = "".join(f"{(b.idle << 64) | b.data:018x}\n" for b in builder.fronthaul())
+    return hashlib.sha256((rx + fh).encode()).hexdigest()
+
+
+def read_landings(path=LANDINGS):
+    """Landings in commit order and the digest of the stimulus that they were taken from."""
+    if not path.exists():
+        raise RuntimeError(f"commits: no landings in {path}; make eco3-landings writes them")
+    digest = None
+    landings = []
+    for line in path.read_text().splitlines():
+        if line.startswith("// stimulus "):
+            digest = line.split()[2]
+        if not line or line.startswith("//"):
+            continue
+        if len(line) != 8 * LANDING_FIELDS:
+            raise RuntimeError(f"commits: malformed landing {line!r} in {path}")
+        fields = [int(line[8 * k:8 * k + 8], 16) for k in range(LANDING_FIELDS)]
+        landings.append(Landing(bool(fields[0]), fields[2:], gap=fields[1]))
+    return landings, digest
+
+
+def case_commits(landings=None, seeds=COMMITS_SEEDS):
+    case = commits_builder(seeds)
+    builder = case.builder
+    if landings is None:
+        landings, digest = read_landings()
+        if digest != stimulus_digest(builder):
+            raise RuntimeError("commits: the landings were taken from another stimulus; make eco3-landings "
+                               "writes them again")
+    builder.landings = landings
+    builder.checks.append(lambda builder, results: check_commits(case, results))
+    return write_case(builder, expect_exact=all_words)
+
+
+def case_stimulus():
+    """The case with no residual compared, for the run that takes the landings."""
+    case = commits_builder()
+    write_case(case.builder)
+    path = CASES / "commits" / "res.hex"
+    lines = [f"{int(line, 16) & ~(0xFF << 136):036x}" for line in path.read_text().split()]
+    path.write_text("\n".join(lines) + "\n")
+
+
+# checks of the case
+
+class Unblanked(Canceller):
+    """Fault: commits blank no read."""
+
+    def land(self, packet, landing):
+        super().land(packet, Landing(False, landing.reads(), landing.gap))
+
+
+class AllBlanked(Canceller):
+    """Fault: every commit blanks, with a window command or without."""
+
+    def land(self, packet, landing):
+        super().land(packet, Landing(True, landing.reads(), landing.gap))
+
+
+class MoveRecord(Canceller):
+    """The model, logging the window fields before and after each window part of a commit."""
+
+    def __init__(self, *args, **kwargs):
+        self.moves = []
+        super().__init__(*args, **kwargs)
+
+    def apply_config(self, packet, parts=("window", "fine", "lane")):
+        before = (self.coarse, tuple(self.int_delay), self.window_enable)
+        super().apply_config(packet, parts)
+        if "window" in parts:
+            self.moves.append((before, (self.coarse, tuple(self.int_delay), self.window_enable)))
+
+
+def nominal(builder, canceller):
+    return timeline.simulate(builder.words, builder.fronthaul(), builder.cvt_period, CORNERS[0], LAGS, canceller,
+                             landings=builder.landings)
+
+
+def changed(expected, result):
+    found = set()
+    for k, (data, _, _) in enumerate(result.residuals):
+        for b in range(4):
+            field = 0xFFFFFFFF << (32 * b)
+            if expected[k] >> (140 + b) & 1 and (data ^ expected[k]) & field:
+                found.add((k, b))
+    return found
+
+
+def issued_words(builder):
+    issued = []
+    issuing = False
+    for k, word in enumerate(builder.words):
+        if word.reset is not None:
+            issuing = False
+        if issuing:
+            issued.append(k)
+        issuing = issuing or word.slot == 1
+    return issued
+
+
+def targets(before, after):
+    """Branches whose window fields a commit changes; a COARSE change concerns every branch."""
+    if before[0] != after[0]:
+        return set(range(4))
+    return {b for b in range(4) if before[1][b] != after[1][b] or (before[2] ^ after[2]) >> b & 1}
+
+
+def read_order(landing):
+    """Faults in the order of the reads from cycle c - 1 to c + 2: the scheduler reads the four
+    branches of a word in consecutive cycles, so a read follows a cycle without one only as the
+    first read of a word."""
+    bounds = (landing.fine, landing.first, landing.second, landing.third, landing.new)
+    cycles = [list(range(bounds[k], bounds[k + 1])) for k in range(4)]
+    faults = [f"{len(reads)} reads in one cycle" for reads in cycles if len(reads) > 1]
+    for before, after in zip(cycles, cycles[1:]):
+        if not before and after and after[0] % 4:
+            faults.append(f"read {after[0]} after a cycle without a read")
+        if before and before[0] % 4 != 3 and after != [before[0] + 1]:
+            faults.append(f"read {before[0]} not followed by the next branch")
+    return faults
+
+
+def check_commits(case, results):
+    builder = case.builder
+    landings = builder.landings
+    expected = [int(line, 16) for line in (CASES / builder.name / "res.hex").read_text().split()]
+    issued = issued_words(builder)
+    labels = [label for label, _ in case.packets]
+    first = sum(1 for label in labels if label == "start" or label.startswith("coefficients"))
+    misses = []
+    if len(landings) != len(case.packets):
+        raise RuntimeError(f"commits: {len(landings)} landings for {len(case.packets)} configuration packets")
+
+    for result in results:
+        if len(result.landed) != len(landings):
+            raise RuntimeError(f"commits: corner {result.name} took {len(result.landed)} packets, "
+                               f"the landings list {len(landings)}")
+        if any(parsing for _, parsing in result.resets):
+            raise RuntimeError(f"commits: corner {result.name} parses a packet when cvt_rst_n falls")
+
+    # the probe's window flag against the packets
+    record = nominal(builder, MoveRecord)
+    branch_en = 0
+    for index, landing in enumerate(landings):
+        commands = case.packets[index][1]
+        window = moves_window(commands, branch_en)
+        for command in commands:
+            if command >> 56 == OP_ENABLE:
+                branch_en = command & 0xF
+        if landing.window != window:
+            raise RuntimeError(f"commits: commit {index} has window flag {landing.window} in the landings, "
+                               f"its packet {window}")
+
+    # moves of the window fields
+    kinds = set()
+    for before, after in record.model.moves[first:]:
+        largest = max((before[1][b] for b in range(4) if before[2] >> b & 1), default=0)
+        for b in range(4):
+            if after[1][b] > largest and after[2] >> b & 1 and after[1][b] != before[1][b]:
+                kinds.add("INT_DELAY raised beyond the largest")
+            if after[1][b] < before[1][b]:
+                kinds.add("INT_DELAY lowered")
+            if (before[2] ^ after[2]) >> b & 1:
+                kinds.add("BRANCH_EN toggled")
+        if after[0] != before[0]:
+            kinds.add("COARSE up" if after[0] > before[0] else "COARSE down")
+    for kind in ("INT_DELAY raised beyond the largest", "INT_DELAY lowered", "COARSE up", "COARSE down",
+                 "BRANCH_EN toggled"):
+        if kind not in kinds:
+            misses.append(kind)
+
+    # where the commits fall, and what blanking shows
+    unblanked = changed(expected, nominal(builder, Unblanked))
+    blanked_all = changed(expected, nominal(builder, AllBlanked))
+    classes = {}
+    on_words = 0
+    pairs = []
+    for index in range(first, len(landings)):
+        landing = landings[index]
+        label = labels[index]
+        faults = read_order(landing)
+        if faults:
+            misses.append(f"commit {index} ({label}) with its reads in order: {', '.join(faults)}")
+        hit = range(landing.first, landing.new)
+        slots = [(issued[i // 4], i % 4) for i in hit if i // 4 < len(issued)]
+        if label in ("ahead of reset", "after reset"):
+            if landing.lane != landing.new:
+                misses.append(f"the packet {label} lands on reads {landing.lane} to {landing.new - 1}")
+            continue
+        if not slots:
+            misses.append(f"commit {index} ({label}) lands between words, at read {landing.first}")
+            continue
+        on_words += 1
+        if label in STILL:
+            shows = [slot for slot in slots if slot in blanked_all or (slot[0] + 1, slot[1]) in blanked_all]
+            print(f"  commit {index} ({label}) on reads {landing.first} to {landing.new - 1}, words and branches "
+                  f"{slots}, blanked would change {len(shows)} of them")
+            if landing.window or not shows:
+                misses.append(f"the {label} commit {index} blanking nothing where blanking would show")
+            continue
+        change = record.model.moves[index]
+        concerned = targets(*change)
+        for i, slot in zip(hit, slots):
+            relation = "same" if slot[1] in concerned else "other"
+            shows = slot in unblanked or (slot[0] + 1, slot[1]) in unblanked
+            classes.setdefault((landing.offset(i), relation), []).append((index, slot, shows))
+        if label == "pair 2":
+            pairs.append((index, landing.gap, landings[index - 1].new > landing.lane))
+
+    for offset in range(3):
+        for relation in ("same", "other"):
+            seen = classes.get((offset, relation), [])
+            shown = [entry for entry in seen if entry[2]]
+            print(f"  reads in cycle c + {offset} of a {relation} branch: {len(seen)} blanked, {len(shown)} shown "
+                  f"in the compared residuals")
+            if not shown:
+                misses.append(f"a blanked read in cycle c + {offset} of a {relation} branch that changes a residual")
+    print(f"  {on_words} of {len(landings) - first} commits land on receive words; back-to-back pairs (commit, "
+          f"cycles apart, lane split ahead of the first one's new reads): {pairs}")
+    print(f"  without blanking {len(unblanked)} compared residuals change, blanking every commit "
+          f"{len(blanked_all)}")
+    if not pairs or min(gap for _, gap, _ in pairs) > 8 or not all(ahead for _, _, ahead in pairs):
+        misses.append("two window commits back to back")
+    if misses:
+        raise RuntimeError("commits: the case lacks " + "; ".join(misses))
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--stimulus", action="store_true", help="write the case with no residual compared")
+    args = parser.parse_args()
+    if args.stimulus:
+        case_stimulus()
+    else:
+        case_commits()
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -39,6 +39,7 @@
         self.power = []
         self.checks = []
         self.pending_reset = None
+        self.landings = None
 
     # receive side
 
@@ -151,7 +152,8 @@
 
 def evaluate(builder, lags=LAGS):
     beats = builder.fronthaul()
-    results = [timeline.simulate(builder.words, beats, builder.cvt_period, corner, lags) for corner in CORNERS]
+    results = [timeline.simulate(builder.words, beats, builder.cvt_period, corner, lags, landings=builder.landings)
+               for corner in CORNERS]
     nominal = results[0]
     count = len(builder.words)
     for result in results:
@@ -1880,6 +1882,7 @@
     "lambdas": case_lambdas,
     "window": case_window,
     "windows": case_windows,
+    "commits": lambda: __import__("commits").case_commits(),
 }
 
 
--- a/model/ntc_model.py
+++ b/model/ntc_model.py
@@ -302,6 +302,50 @@
     def __init__(self, commands):
         self.commands = commands
 
+    def moves_window(self, branch_en):
+        return moves_window(self.commands, branch_en)
+
+
+# a commit of a packet with a COARSE or DELAY command, or an ENABLE command that changes the
+# staged BRANCH_EN, blanks the buffer reads of its cycle and the two after it
+WINDOW_OPCODES = (OP_COARSE, OP_DELAY)
+
+
+def moves_window(commands, branch_en):
+    staged = branch_en
+    for command in commands:
+        opcode = command >> 56
+        if opcode in WINDOW_OPCODES:
+            return True
+        if opcode == OP_ENABLE:
+            if command & 0xF != staged:
+                return True
+            staged = command & 0xF
+    return False
+
+
+class Landing:
+    """Where a configuration commit in core cycle c falls among the buffer reads, each given as the
+    index of the first read at or after a cycle: c - 10, from which the lane takes the new BRANCH_EN,
+    c - 1, from which the fine delay takes the new FRAC_DELAY, c, c + 1, c + 2 and c + 3, from which
+    the read is judged by the new COARSE, INT_DELAY and BRANCH_EN. With window set, the reads from
+    c to c + 2 read zero."""
+
+    def __init__(self, window, reads, gap=0):
+        self.window = window
+        self.lane, self.fine, self.first, self.second, self.third, self.new = reads
+        self.gap = gap
+
+    def reads(self):
+        return self.lane, self.fine, self.first, self.second, self.third, self.new
+
+    def blanked(self):
+        return range(self.first, self.new) if self.window else range(0)
+
+    def offset(self, index):
+        """Cycle of read index against c, for a read from c to c + 2."""
+        return (index >= self.second) + (index >= self.third)
+
 
 class Snapshot:
     def __init__(self, branch, coefficient_set, u, e, time):
@@ -342,7 +386,7 @@
         self.int_delay = [0] * 4
         self.frac_delay = [0] * 4
         self.lambda_shift = [LAMBDA_RESET] * 4
-        self.branch_enable = 0
+        self.window_enable = 0
         self.adapt_enable = 0
         self.energy_floor = 0
         self.coefficients = [[[(0, 0)] * self.terms for _ in range(SETS)] for _ in range(4)]
@@ -350,10 +394,16 @@
         self.matrix = [initial_matrix(self.terms) for _ in range(4)]
         self.reload_pending = [False] * 4
         self.history = [[(0, 0)] * 4 for _ in range(4)]
+        self.branch_enable = 0
         self.buffer = [None] * BUFFER_SIZE
         self.oldest = None
         self.update_log = []
         self.deferred_rises = []
+        self.read_count = 0
+        self.lane_count = 0
+        self.bottom_entry = None
+        self.landed = []
+        self.blanked = set()
         self.reset_cvt()
         self.reset_fh()
 
@@ -390,7 +440,7 @@
         return self.sample_time if self.origin_seen else 0
 
     def window_oldest(self):
-        delays = [self.int_delay[b] for b in range(4) if self.branch_enable >> b & 1]
+        delays = [self.int_delay[b] for b in range(4) if self.window_enable >> b & 1]
         return self.newest() - self.coarse - max(delays, default=0) - 3
 
     def move_window(self):
@@ -469,17 +519,27 @@
             return True, None
         return True, ConfigPacket(commands)
 
-    def apply_config(self, packet):
+    def apply_config(self, packet, parts=("window", "fine", "lane")):
+        """Applies the fields of the packet that belong to parts: window (COARSE, INT_DELAY and
+        BRANCH_EN of the buffer reads), fine (FRAC_DELAY) and lane (every other field)."""
+        window, fine, lane = ("window" in parts), ("fine" in parts), ("lane" in parts)
         coef_target = None
         coef_words = [(0, 0)] * self.terms
         for command in packet.commands:
             opcode = command >> 56
+            if opcode == OP_ENABLE and window:
+                self.window_enable = command & 0xF
             if opcode == OP_COARSE:
-                self.coarse = command & 0x3FF
+                if window:
+                    self.coarse = command & 0x3FF
             elif opcode == OP_DELAY:
                 branch = command >> 16 & 0x3
-                self.int_delay[branch] = command >> 4 & 0x3F
-                self.frac_delay[branch] = command & 0xF
+                if window:
+                    self.int_delay[branch] = command >> 4 & 0x3F
+                if fine:
+                    self.frac_delay[branch] = command & 0xF
+            elif not lane:
+                continue
             elif opcode == OP_LAMBDA:
                 self.lambda_shift = [command & 0xF] * 4
             elif opcode == OP_LAMBDA_BRANCH:
@@ -510,7 +570,37 @@
         if coef_target is not None:
             branch, coefficient_set = coef_target
             self.coefficients[branch][coefficient_set] = list(coef_words)
-        self.move_window()
+        if window:
+            self.move_window()
+
+    # configuration commits placed among the buffer reads
+
+    def land(self, packet, landing):
+        """Takes a packet whose commit falls where landing says. Each part is applied ahead of the
+        first read that it reaches, the lane part ahead of the lane of that read."""
+        if landing.lane < self.lane_count or landing.fine < self.read_count:
+            raise ValueError(f"a commit lands at read {landing.lane}, after read {self.read_count - 1} was issued "
+                             f"and the lane of read {self.lane_count - 1} computed")
+        self.landed.append([packet, landing, set()])
+        self.blanked.update(landing.blanked())
+        self.take_landings(("lane", "fine", "window"))
+
+    def take_landings(self, parts):
+        for entry in self.landed:
+            packet, landing, done = entry
+            reach = {"lane": landing.lane <= self.lane_count, "fine": landing.fine <= self.read_count,
+                     "window": landing.new <= self.read_count}
+            due = [part for part in parts if part not in done and reach[part]]
+            if due:
+                self.apply_config(packet, due)
+                done.update(due)
+            # the RTL drops the old bottom entry only after a word's last read, so a window that
+            # moves down before that read keeps it
+            if "window" in due and self.bottom_entry is not None:
+                bottom, entry = self.bottom_entry
+                if entry is not None and entry[0] == bottom and self.in_window(bottom):
+                    self.buffer[bottom % BUFFER_SIZE] = entry
+        self.landed = [entry for entry in self.landed if len(entry[2]) < 3]
 
     # power states
 
@@ -609,14 +699,25 @@
             return
 
         self.sample_time += 1
+        bottom = self.oldest
+        self.bottom_entry = (bottom, self.buffer[bottom % BUFFER_SIZE])
         self.move_window()
         terms = []
         for b in range(4):
+            if self.landed:
+                self.take_landings(("fine", "window"))
             m = self.sample_time - self.coarse - self.int_delay[b]
-            self.history[b] = [self.read_reference(m)] + self.history[b][:3]
+            if self.read_count in self.blanked:
+                self.blanked.discard(self.read_count)
+                sample = (0, 0)
+            else:
+                sample = self.read_reference(m)
+            self.read_count += 1
+            self.history[b] = [sample] + self.history[b][:3]
             y = fine_delay(self.history[b], self.frac_delay[b])
             self.lag_window[b] = [basis(y)] + self.lag_window[b][:-1]
             terms.append([self.lag_window[b][j // 3][j % 3] for j in range(self.terms)])
+        self.bottom_entry = None
         self.issued = terms
 
     def lane(self, data, slot, time=None):
@@ -636,6 +737,8 @@
         states = []
         flags = 0
         for b in range(4):
+            if self.landed:
+                self.take_landings(("lane",))
             if time is not None:
                 self.run_engine(time + b)
             phi = self.issued[b]
@@ -648,6 +751,7 @@
             residuals.append(residual)
             if self.record_state:
                 states.append(self.adaptation_state(b, phi))
+            self.lane_count += 1
 
             if self.adapt_enable >> b & 1 and self.armed[b] and self.snapshot_allowed(b):
                 self.armed[b] = False
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,9 +5,9 @@
 import numpy as np
 
 import packets
-from ntc_model import (Canceller, ConfigPacket, P_FRAC, Snapshot, basis, command_well_formed, fine_delay,
+from ntc_model import (Canceller, ConfigPacket, Landing, P_FRAC, Snapshot, basis, command_well_formed, fine_delay,
                        initial_matrix, join_word, lane_product, lane_residual, matrix_layout, parse_header,
-                       rls_update, rnd, DIAGONAL, REAL)
+                       rls_update, rnd, split_word, DIAGONAL, REAL)
 
 
 # fine delay
@@ -395,6 +395,64 @@
     assert rls_update(capped, [(0, 0)] * 8 + [(1, 0)], (0, 0), 5, 0, False).pending
 
 
+# configuration commits among the buffer reads
+
+def read_model(delays=(0, 1, 2, 3)):
+    """Ten words issued with COARSE 0, reference sample t = (100 + t, -t) and term 0 of every
+    branch at 1.0, so that a branch's estimate is its last fine delay output."""
+    model = Canceller(lags=2)
+    commands = [packets.coarse(0)] + [packets.delay(b, d, 0) for b, d in enumerate(delays)] + [packets.enable(0xF, 0)]
+    model.apply_config(ConfigPacket(commands))
+    for b in range(4):
+        model.apply_config(ConfigPacket(packets.coef_set(b, 0, [(8192, 0)] + [(0, 0)] * 5)))
+    model.receive(0, 1)
+    for t in range(64):
+        model.write_reference(t, (100 + t, -t))
+    for _ in range(10):
+        model.receive(0, 0)
+    return model
+
+
+def last_reads(model):
+    return [model.history[b][0] for b in range(4)]
+
+
+def test_window_commit_blanks_reads():
+    # reads 41 and 42 (branches 1 and 2 of sample 11) fall in cycles c + 1 and c + 2
+    model = read_model()
+    model.land(ConfigPacket([packets.delay(1, 1, 0)]), Landing(True, (40, 41, 41, 42, 43, 43)))
+    model.issue(0)
+    assert last_reads(model) == [(111, -11), (0, 0), (0, 0), (108, -8)]
+
+
+def test_other_commit_blanks_nothing():
+    model = read_model()
+    model.land(ConfigPacket([packets.forgetting(6)]), Landing(False, (40, 41, 41, 42, 43, 43)))
+    model.issue(0)
+    assert last_reads(model) == [(111, -11), (110, -10), (109, -9), (108, -8)]
+
+
+def test_commit_splits_word():
+    # branch 3 reads with COARSE 1 and INT_DELAY 5 from read 43, read 42 is blanked, and from
+    # the lane of read 41 on BRANCH_EN 0x7 turns the lane of branch 3 off
+    model = read_model()
+    packet = ConfigPacket([packets.coarse(1), packets.delay(3, 5, 0), packets.enable(0x7, 0)])
+    model.land(packet, Landing(True, (41, 42, 42, 43, 43, 43)))
+    model.issue(0)
+    assert last_reads(model) == [(111, -11), (110, -10), (0, 0), (105, -5)]
+    data, _, _ = model.lane(join_word([(1000, 1000)] * 4), 0)
+    assert split_word(data) == [(890, 1010), (891, 1009), (892, 1008), (1000, 1000)]
+
+
+def test_commit_keeps_bottom():
+    # the window moves down by 4 before the last read of sample 11, so sample 4, the bottom
+    # after sample 10, is still read as written
+    model = read_model()
+    model.land(ConfigPacket([packets.delay(3, 7, 0)]), Landing(True, (40, 42, 42, 42, 43, 43)))
+    model.issue(0)
+    assert last_reads(model)[3] == (104, -4)
+
+
 def main():
     tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
     passed = failed = 0
--- a/model/timeline.py
+++ b/model/timeline.py
@@ -95,15 +95,22 @@
         self.active_sets = []
         self.states = []
         self.resets = []
+        self.landed = []
         self.model = None
 
 
-def simulate(words, beats, cvt_period, timing, lags=None, canceller=Canceller):
+def simulate(words, beats, cvt_period, timing, lags=None, canceller=Canceller, landings=None):
     """Runs the model against the bench's stimulus with one set of delays.
 
     A cvt reset resets the model's receive side when cvt_rst_n falls, after the lanes, beats
     and configuration packets that come before that time; result.resets holds, for each one,
-    whether a packet was still being parsed then. canceller is the model class."""
+    whether a packet was still being parsed then. canceller is the model class.
+
+    With landings, a list of ntc_model.Landing in commit order, each configuration packet is
+    placed among the buffer reads where its landing says instead of after the corner's delay.
+    Where a word's reads need a packet that the corner has not parsed yet, the beats up to it
+    are parsed ahead of their time; result.landed holds the time at which each packet was
+    parsed."""
     model = canceller(lags=lags, engine=timing.engine)
     model.record_state = True
     result = Result(timing.name)
@@ -131,6 +138,42 @@
             ready = max(ready, parsed[-1] + CORE_PERIOD)
         return accept, ready
 
+    def take_beat():
+        nonlocal beat_index, beat_ready, blocked
+        ok, packet = model.offer_beat(beats[beat_index].data)
+        if not ok:
+            blocked = True
+            return
+        accept, ready = beat_ready
+        taken.append(accept)
+        parsed.append(ready)
+        result.beat_times.append(ready)
+        if packet is not None and landings is not None:
+            if len(result.landed) >= len(landings):
+                raise RuntimeError(f"corner {timing.name}: more configuration packets than landings")
+            model.land(packet, landings[len(result.landed)])
+            result.landed.append(ready)
+        elif packet is not None:
+            configs.append((ready + timing.config, packet))
+            configs.sort(key=lambda item: item[0])
+        beat_index += 1
+        beat_ready = None
+
+    def parse_landed(part, reads):
+        """Parses ahead until every packet whose part lands before read index reads is taken."""
+        nonlocal beat_ready, blocked
+        while len(result.landed) < len(landings) and getattr(landings[len(result.landed)], part) < reads:
+            blocked = False
+            if beat_index < len(beats):
+                if beat_ready is None:
+                    beat_ready = head_beat_time()
+                take_beat()
+            else:
+                blocked = True
+            if blocked:
+                raise RuntimeError(f"corner {timing.name}: configuration packet {len(result.landed)} lands "
+                                   f"ahead of read {reads} and is not parsed by then")
+
     while word_index < len(words) or beat_index < len(beats) or configs:
         next_word = math.inf
         if word_index < len(words):
@@ -160,24 +203,19 @@
                 blocked = False
                 beat_ready = (beat_ready[0], time + CORE_PERIOD)
         elif next_beat <= next_word:
-            ok, packet = model.offer_beat(beats[beat_index].data)
-            if not ok:
-                blocked = True
-                continue
-            accept, ready = beat_ready
-            taken.append(accept)
-            parsed.append(ready)
-            result.beat_times.append(ready)
-            if packet is not None:
-                configs.append((ready + timing.config, packet))
-                configs.sort(key=lambda item: item[0])
-            beat_index += 1
-            beat_ready = None
+            take_beat()
         else:
             lane_time = next_word
             word = words[word_index]
             logged = len(model.update_log)
-            residual = model.receive(word.data, word.slot, lane_time / CORE_PERIOD)
+            if landings is None:
+                residual = model.receive(word.data, word.slot, lane_time / CORE_PERIOD)
+            else:
+                if model.origin_seen:
+                    parse_landed("fine", model.read_count + 4)
+                model.issue(word.slot)
+                parse_landed("lane", model.read_count)
+                residual = model.lane(word.data, word.slot, lane_time / CORE_PERIOD)
             result.residuals.append(residual)
             result.lane_times.append(lane_time)
             result.update_log.append(model.update_log[logged:])
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -47,6 +47,13 @@
        to the fall of cvt_rst_n, and the idle cycles from its rise (4 cvt_clk
        cycles later, the minimum low time) to the idle cycles of the word
        itself (present when len.hex counts a reset)
+   * - landings.hex
+     - one line per configuration commit, eight 8-digit fields: 1 when the
+       packet holds a COARSE, DELAY or ENABLE command, the core_clk cycles
+       since the commit before (0 for the first), and the index of the first
+       alignment buffer read at or after cycles c - 10, c - 1, c, c + 1,
+       c + 2 and c + 3 of the commit cycle c; lines starting with ``//`` are
+       comments (commits case only)
 
 A fronthaul beat of zero between packets is a filler that the parser
 discards while it hunts for a header. Fillers stretch the idle time beyond
@@ -235,6 +242,30 @@
        valid after leaving the window, the sample just below the window
        read as the entry that has just left it, and the window one sample
        ahead between words
+   * - commits
+     - configuration packets that land on back-to-back receive words, with
+       fixed coefficients and no adaptation, built from three named seeds
+       (first epoch, rounds, cvt reset). Each of three rounds raises the
+       largest INT_DELAY by 5 and lowers it again, moves COARSE up and down
+       by 5, switches a branch off and on, switches the branch with the
+       largest INT_DELAY off and on, sends a LAMBDA packet, and sends an
+       ENABLE packet that keeps BRANCH_EN and a DELAY packet back to back.
+       A packet commits 250 ns ahead of a cvt reset, another in the first
+       fronthaul beats after it, and three more land on the first reads of
+       the second epoch. 1,899 words, every residual compared. The commits
+       land where ``landings.hex`` says, which ``make eco3-landings``
+       writes from a simulation of the RTL; the generator stops when that
+       file was taken from another stimulus or names another number of
+       packets or another kind of packet, when a packet on the words lands
+       between words or the packets around the reset land on reads, when the
+       reads of a landing break the scheduler's order (the four branches of
+       a word in consecutive cycles), when a
+       LAMBDA packet has no read in its cycles c to c + 2 or blanking them
+       would change no compared residual, when the back-to-back packets are
+       more than 8 cycles apart, unless the moves named above are there, and
+       unless for each cycle c, c + 1 and c + 2 a blanked read of a branch
+       that the packet changes and one of another branch change a compared
+       residual when left unblanked
 
 Every residual that does not depend on timing inside the design is
 compared. The generator runs the model under several timing assumptions
