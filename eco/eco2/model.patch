--- a/model/README.rst
+++ b/model/README.rst
@@ -20,7 +20,8 @@
    * - ntc_model.py
      - arithmetic of each stage and the ``Canceller`` class
    * - timeline.py
-     - runs the model against a case's stimulus with given delays
+     - runs the model against a case's stimulus with given delays and cvt
+       resets
    * - channel.py
      - neighbor signal, leakage into four branches, wanted signal and noise
    * - packets.py
@@ -100,6 +101,10 @@
      - 2
      - 58 / 103
 
+A cvt reset of a case resets the model's receive side at the time
+cvt_rst_n falls, after every lane, beat and configuration packet that
+comes before it.
+
 The expected residuals are those of the nominal corner. A residual is
 compared only where every corner gives the same value and the same
 adaptation state of its branch, and no configuration packet can land
@@ -127,4 +132,16 @@
 was built for (saturated residuals, the uncancelled gap, the set sequence,
 a reload, two reloads beside an ordinary update, a set switch with the
 update of the set it leaves in flight, raw residuals at and below -32,768
-on every component, the forgetting factor of each branch). The case files are described in ``tests/cases/README.rst``.
+on every component, the forgetting factor of each branch, the alignment
+buffer window moves and the faults of the windows case). The case files are described in ``tests/cases/README.rst``.
+
+Each check of the windows case was seen to fail on a bad input, in a
+run of the generator with one setting changed: COARSE_MAX taken as 1,023
+(not well formed), a logging model that reads zero, samples left above
+the window's top sent again from one sample too high (sample 2327 read
+five times without being sent again), packets that move the window sent 2 core cycles per
+sample after the move before (94 ns before the base catches up), the
+reset 5 and 10 cvt_clk cycles after the word before it, packets 480 ns
+into their gaps, the toggles by 3 left out, FRAC_DELAY 0 on the toggles
+(the zeroed bottom sample changes a word late), and each fault model
+replaced by the model itself.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,9 @@
 
 import packets
 import timeline
-from channel import Channel, ideal_coefficients
-from ntc_model import MAX_LEAD, OP_LAMBDA_BRANCH, join_word, package_lags, split_word, sym16
+from channel import Channel, ideal_coefficients, multicarrier, quantize
+from ntc_model import (BUFFER_SIZE, COARSE_MAX, MAX_LEAD, OP_COARSE, OP_DELAY, OP_ENABLE, OP_LAMBDA_BRANCH, Canceller,
+                       command_well_formed, join_word, package_lags, parse_header, split_word, sym16)
 from timeline import CORNERS, CORE_PERIOD, CVT_PERIOD, FH_PERIOD, Beat, Word
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -37,17 +38,27 @@
         self.items = []
         self.power = []
         self.checks = []
+        self.pending_reset = None
 
     # receive side
 
     def word(self, samples, slot=0, idle=0):
         if not 0 <= idle <= timeline.IDLE_RX_MAX:
             raise ValueError(f"idle {idle} out of range")
-        self.cycle += idle + 1
-        self.words.append(Word(idle, slot, join_word(samples)))
+        word = Word(idle, slot, join_word(samples), reset=self.pending_reset)
+        self.pending_reset = None
+        self.cycle += word.cycles()
+        self.words.append(word)
         self.times.append(self.cycle * self.cvt_period)
         return len(self.words) - 1
 
+    def cvt_reset(self, before, after):
+        """A cvt reset ahead of the next word: before idle cvt_clk cycles, cvt_rst_n low for
+        the minimum time, and after idle cycles more."""
+        if before < 1 or after < 1 or self.pending_reset is not None:
+            raise ValueError("a cvt reset needs idle cycles on both sides and a word after it")
+        self.pending_reset = (before, after)
+
     def start(self, random, idle=0, count=PRE_ORIGIN):
         for _ in range(count):
             self.word(random_samples(random, 2000), idle=idle)
@@ -249,8 +260,14 @@
                                      for b, first, last, low, high in windows))
     elif flag_path.exists():
         flag_path.unlink()
+    resets = [(k, *w.reset) for k, w in enumerate(builder.words) if w.reset is not None]
+    reset_path = directory / "resets.hex"
+    if resets:
+        reset_path.write_text("".join(f"{k:08x}{before:08x}{after:08x}\n" for k, before, after in resets))
+    elif reset_path.exists():
+        reset_path.unlink()
     (directory / "len.hex").write_text(f"{len(rx_lines):08x}{len(fh_lines):08x}{len(res_lines):08x}"
-                                       f"{len(fh_lines):08x}{len(windows):08x}\n")
+                                       f"{len(fh_lines):08x}{len(windows):08x}{len(resets):08x}\n")
 
     power_lines = []
     for start, length, margin in builder.power:
@@ -1186,6 +1203,658 @@
         raise RuntimeError(f"window: branch 3 does not read sample {bottom} at sample {n}")
 
 
+# alignment buffer window moves
+
+# Named seeds, each of which builds one segment of the case from its own numpy Generator.
+WINDOWS_SEEDS = {
+    "first": 61,     # reference of the first epoch, starting configuration and first traffic
+    "reenable": 62,  # BRANCH_EN toggles around the largest INT_DELAY of the enabled branches
+    "coarse": 63,    # COARSE steps, among them 0 to COARSE_MAX and back in one packet each
+    "delays": 64,    # INT_DELAY steps across 0 to 63
+    "reset": 65,     # cvt reset and the reference of the second epoch
+    "second": 66,    # moves after the reset
+}
+WINDOWS_SCALE = 4000            # receive samples uniform in -4,000 to 3,999
+WINDOWS_REFERENCE = 8192        # period of each epoch's reference
+WINDOWS_PACKET = 32             # samples per reference packet
+WINDOWS_SPACING = 16            # receive words at least between two reference packets
+WINDOWS_TOP_MARGIN = 16         # samples that a packet keeps below the window's top
+WINDOWS_RESET = (100, 150)      # idle cvt_clk cycles ahead of cvt_rst_n falling and after it rises
+WINDOWS_RESET_GUARD = (200.0, 400.0)  # ns before the fall and after the rise with no beat but fillers
+WINDOWS_CONFIG_OFFSET = 250.0   # ns from the word ahead of a gap to the first beat of its packet
+# After a move of the window the invalidation base follows it by one sample every second core cycle
+# (Lijiang-NTC specification, section Alignment buffer), while the window moves on by one sample
+# with every word; until the base has caught up, entries that have left the window still read as
+# valid. A packet that moves the window is sent no earlier than this margin (ns) after the base
+# has caught up with the move before it, counted with back-to-back words.
+WINDOWS_SWEEP_MARGIN = 200.0
+WINDOWS_MAX_DELAY = 63
+
+# BRANCH_EN toggles: (INT_DELAY set while the branch is off, INT_DELAY beyond the largest enabled
+# one, or None for a smaller one); with False the DELAY command shares the ENABLE packet
+WINDOWS_REENABLE = ((True, 4), (True, 3), (True, 5), (True, None),
+                    (False, 4), (False, 3), (False, 5), (False, None))
+
+
+class WindowsCase:
+    """Receive words, configuration packets and reference of the windows case.
+
+    The configuration in force at every word is tracked, so that each reference packet is sent
+    with a receive word once it lies below the top of the window at that word; the model's parser
+    never waits on a payload beat, and configuration packets are not held behind one."""
+
+    def __init__(self, zeroed=()):
+        self.builder = Builder("windows")
+        self.zeroed = set(zeroed)
+        self.references = []
+        self.coarse = 0
+        self.delays = [(0, 0)] * 4
+        self.enable = 0
+        self.epoch = -1
+        self.n = None
+        self.info = []
+        self.events = []
+        self.sweep_end = -math.inf
+
+    def new_epoch(self, random):
+        self.epoch += 1
+        self.n = None
+        self.references.append(quantize(multicarrier(WINDOWS_REFERENCE, random, -8.0)))
+
+    def reference(self, epoch):
+        i, q = self.references[epoch]
+
+        def sample(t):
+            if (epoch, t) in self.zeroed:
+                return 0, 0
+            return int(i[t % WINDOWS_REFERENCE]), int(q[t % WINDOWS_REFERENCE])
+        return sample
+
+    def largest(self):
+        return max((d for b, (d, _) in enumerate(self.delays) if self.enable >> b & 1), default=0)
+
+    def apply(self, command):
+        opcode = command >> 56
+        if opcode == OP_COARSE:
+            self.coarse = command & 0x3FF
+        elif opcode == OP_DELAY:
+            self.delays[command >> 16 & 0x3] = (command >> 4 & 0x3F, command & 0xF)
+        elif opcode == OP_ENABLE:
+            self.enable = command & 0xF
+
+    def word(self, random, idle=0, slot=0):
+        if slot and self.n is None:
+            self.n = 0
+        elif self.n is not None:
+            self.n += 1
+        self.info.append((self.epoch, self.n, self.coarse, self.largest()))
+        return self.builder.word(random_samples(random, WINDOWS_SCALE), slot=slot, idle=idle)
+
+    def burst(self, random, count, spaced=False):
+        for _ in range(count):
+            self.word(random, idle=int(random.integers(1, 31)) if spaced else 0)
+
+    def configure(self, random, commands):
+        """One configuration packet in a gap of GAP_IDLE cvt_clk cycles ahead of the next word,
+        after back-to-back words until the invalidation base has followed the last move."""
+        while self.builder.times[-1] + WINDOWS_CONFIG_OFFSET < self.sweep_end:
+            self.word(random)
+        reach = self.coarse + self.largest()
+        self.events.append((len(self.builder.words) - 1, list(commands)))
+        for command in commands:
+            self.apply(command)
+        distance = abs(self.coarse + self.largest() - reach)
+        gain = 0.5 - CORE_PERIOD / self.builder.cvt_period
+        self.sweep_end = (self.builder.times[-1] + WINDOWS_CONFIG_OFFSET + distance / gain * CORE_PERIOD
+                          + WINDOWS_SWEEP_MARGIN)
+        self.word(random, idle=GAP_IDLE)
+
+    def pace_reference(self):
+        """Sends each epoch's reference from time 0 in packets of WINDOWS_PACKET samples, one with
+        a receive word once it lies WINDOWS_TOP_MARGIN samples below the top of the window in force
+        at that word and WINDOWS_SPACING words have passed since the last. Samples left above the
+        top by a move of the window, at the time the packet that moved it took effect, were
+        invalidated and are sent again."""
+        epoch = None
+        for k, (e, n, coarse, largest) in enumerate(self.info):
+            if e != epoch:
+                epoch, frontier, last = e, 0, None
+            top = (n or 0) - coarse - largest - 3 + BUFFER_SIZE - 1
+            # a packet ahead of this word takes effect while the newest sample is the one before
+            landed = top - 1 if n else top
+            if frontier > landed + 1:
+                frontier = (landed + 1) & ~1
+            if (last is None or k - last >= WINDOWS_SPACING) and frontier + WINDOWS_PACKET - 1 <= top - WINDOWS_TOP_MARGIN:
+                beats = packets.samples(self.reference(e), frontier, frontier + WINDOWS_PACKET, WINDOWS_PACKET // 2)
+                self.builder.send(beats, at=self.builder.times[k])
+                frontier += WINDOWS_PACKET
+                last = k
+
+
+def windows_toggle(case, random, ahead, beyond):
+    """Switches one branch off, gives it an INT_DELAY beyond the largest one of the others (or a
+    smaller one) and switches it on again."""
+    b = int(random.integers(4))
+    case.configure(random, [packets.enable(0xF & ~(1 << b), 0)])
+    case.burst(random, int(random.integers(16, 33)))
+    largest = case.largest()
+    integer = largest + beyond if beyond is not None else int(random.integers(0, largest))
+    if not 0 <= integer <= WINDOWS_MAX_DELAY:
+        raise ValueError(f"windows: INT_DELAY {integer} out of range")
+    delay = packets.delay(b, integer, int(random.integers(1, 16)))
+    if ahead:
+        case.configure(random, [delay])
+        case.burst(random, int(random.integers(8, 17)))
+        case.configure(random, [packets.enable(0xF, 0)])
+    else:
+        case.configure(random, [delay, packets.enable(0xF, 0)])
+    case.burst(random, int(random.integers(24, 41)))
+
+
+def windows_coarse_step(case, random, value, follow=None):
+    """COARSE to value, with a DELAY command in the same packet at random; after a step up by
+    delta the words run until the branch with the largest INT_DELAY has read the old bottom."""
+    delta = value - case.coarse
+    commands = [packets.coarse(value)]
+    if random.random() < 0.5:
+        commands.append(packets.delay(int(random.integers(4)), int(random.integers(0, 64)), int(random.integers(16))))
+    largest = case.largest()
+    case.configure(random, commands)
+    delta += case.largest() - largest
+    count = follow if follow is not None else max(0, delta) + int(random.integers(40, 81))
+    case.burst(random, count, spaced=random.random() < 0.25)
+
+
+def windows_coarse(case, random):
+    windows_coarse_step(case, random, 0)
+    windows_coarse_step(case, random, COARSE_MAX, follow=120)
+    windows_coarse_step(case, random, 0)
+    for step in range(6):
+        if (step % 2 == 0 and case.coarse + 40 <= COARSE_MAX) or case.coarse < 40:
+            value = int(random.integers(case.coarse + 40, min(COARSE_MAX, case.coarse + 400) + 1))
+        else:
+            value = int(random.integers(0, case.coarse - 39))
+        windows_coarse_step(case, random, value)
+
+
+def windows_delays(case, random):
+    order = [int(b) for b in random.permutation(4)]
+    full = order[0]
+    steps = [[(full, 0)], [(full, WINDOWS_MAX_DELAY)], [(full, 0)]]
+    middle = [[(b, WINDOWS_MAX_DELAY)] for b in order[1:]]
+    for _ in range(6):
+        branches = random.choice(4, size=int(random.integers(1, 4)), replace=False)
+        middle.append([(int(b), int(random.integers(0, WINDOWS_MAX_DELAY + 1))) for b in branches])
+    steps += [middle[int(i)] for i in random.permutation(len(middle))]
+    steps += [[(b, 0)] for b in order[1:]]
+    for step in steps:
+        largest = case.largest()
+        case.configure(random, [packets.delay(b, integer, int(random.integers(16))) for b, integer in step])
+        count = max(0, case.largest() - largest) + int(random.integers(40, 71))
+        case.burst(random, count, spaced=random.random() < 0.3)
+
+
+def windows_reset(case, random):
+    commands = [packets.coarse(int(random.integers(10, 61)))]
+    commands += [packets.delay(b, int(random.integers(4, 41)), int(random.integers(1, 16))) for b in range(4)]
+    case.configure(random, commands + [packets.enable(0xF, 0)])
+    case.burst(random, 80)
+    case.builder.cvt_reset(*WINDOWS_RESET)
+    case.new_epoch(random)
+    case.burst(random, int(random.integers(40, 81)))
+    case.word(random, slot=1)
+    case.burst(random, 100)
+
+
+def windows_second(case, random):
+    windows_toggle(case, random, True, 4)
+    windows_toggle(case, random, False, 5)
+    windows_coarse_step(case, random, case.coarse + int(random.integers(80, 201)))
+    windows_coarse_step(case, random, int(random.integers(0, 41)))
+    case.burst(random, 40)
+
+
+def windows_builder(zeroed=()):
+    case = WindowsCase(zeroed)
+    builder = case.builder
+    random = np.random.default_rng(WINDOWS_SEEDS["first"])
+    case.new_epoch(random)
+    delays = [(int(random.integers(4, 31)), int(random.integers(1, 16))) for _ in range(4)]
+    commands = [packets.coarse(int(random.integers(8, 41)))] + delay_commands(delays) + [packets.enable(0xF, 0)]
+    for command in commands:
+        case.apply(command)
+    builder.send(packets.config(commands), at=0.0)
+    builder.send(concatenated(coef_packets(0, ideal())))
+    for _ in range(PRE_ORIGIN):
+        case.word(random)
+    builder.origin = case.word(random, slot=1)
+    case.burst(random, 150)
+    case.burst(random, 40, spaced=True)
+
+    random = np.random.default_rng(WINDOWS_SEEDS["reenable"])
+    for position in random.permutation(len(WINDOWS_REENABLE)):
+        windows_toggle(case, random, *WINDOWS_REENABLE[position])
+    windows_coarse(case, np.random.default_rng(WINDOWS_SEEDS["coarse"]))
+    windows_delays(case, np.random.default_rng(WINDOWS_SEEDS["delays"]))
+    windows_reset(case, np.random.default_rng(WINDOWS_SEEDS["reset"]))
+    windows_second(case, np.random.default_rng(WINDOWS_SEEDS["second"]))
+
+    case.pace_reference()
+    for index, commands in case.events:
+        builder.send(packets.config(commands), at=gap_after(builder, index, WINDOWS_CONFIG_OFFSET))
+    return builder
+
+
+def case_windows():
+    builder = windows_builder()
+    builder.checks.append(check_windows)
+    return write_case(builder, expect_exact=all_words)
+
+
+# fault models of the alignment buffer for the checks of the windows case
+
+class WindowRecord(Canceller):
+    """The model, logging each configuration change and the reads of each word, and the reads of
+    samples that left the window at its top and were not written again."""
+    epoch = -1
+
+    def __init__(self, *args, **kwargs):
+        super().__init__(*args, **kwargs)
+        self.changes = []
+        self.reads = []
+        self.top_reads = []
+
+    def reset_cvt(self):
+        self.epoch += 1
+        self.word_reads = []
+        self.left_top = set()
+        super().reset_cvt()
+
+    def move_window(self):
+        old, new = self.oldest, self.window_oldest()
+        if old is not None and new < old:
+            for time in range(max(new, old - BUFFER_SIZE) + BUFFER_SIZE, old + BUFFER_SIZE):
+                entry = self.buffer[time % BUFFER_SIZE]
+                if entry is not None and entry[0] == time:
+                    self.left_top.add(time)
+        super().move_window()
+
+    def write_reference(self, time, sample):
+        super().write_reference(time, sample)
+        if time >= self.oldest:
+            self.left_top.discard(time)
+
+    def state(self):
+        return self.coarse, tuple(self.int_delay), tuple(self.frac_delay), self.branch_enable
+
+    def apply_config(self, packet):
+        before, oldest = self.state(), self.oldest
+        super().apply_config(packet)
+        self.changes.append({"word": len(self.reads), "epoch": self.epoch, "before": before, "after": self.state(),
+                             "bottom": oldest, "move": self.oldest - oldest})
+
+    def issue(self, slot):
+        self.word_reads = []
+        super().issue(slot)
+        self.reads.append((self.epoch, self.word_reads, self.oldest, self.branch_enable))
+
+    def read_reference(self, time):
+        value = super().read_reference(time)
+        self.word_reads.append((time, value))
+        if time in self.left_top and self.in_window(time):
+            self.top_reads.append((self.epoch, self.sample_time, time))
+        return value
+
+
+class WindowKept(Canceller):
+    """Fault: entries that leave the window stay valid, and a read inside the window returns what
+    its address holds, as in a buffer without time tags."""
+
+    def move_window(self):
+        self.oldest = self.window_oldest()
+
+    def read_reference(self, time):
+        entry = self.buffer[time % BUFFER_SIZE]
+        return entry[1] if entry is not None and self.in_window(time) else (0, 0)
+
+
+class WindowBelow(Canceller):
+    """Fault: a read of the sample just below the window returns it, as the entry that has just left."""
+
+    def reset_cvt(self):
+        self.written = {}
+        super().reset_cvt()
+
+    def write_reference(self, time, sample):
+        super().write_reference(time, sample)
+        if time >= self.oldest:
+            self.written[time] = sample
+
+    def read_reference(self, time):
+        if time == self.oldest - 1 and time in self.written:
+            return self.written[time]
+        return super().read_reference(time)
+
+
+class WindowAhead(Canceller):
+    """Fault of release 1.4's RTL: between words the window is that of the next sample time."""
+    ahead = 0
+
+    def newest(self):
+        return super().newest() + self.ahead
+
+    def reset_cvt(self):
+        self.ahead = 0
+        super().reset_cvt()
+
+    def issue(self, slot):
+        self.ahead = 0
+        super().issue(slot)
+
+    def lane(self, data, slot, time=None):
+        result = super().lane(data, slot, time)
+        if self.origin_seen:
+            self.ahead = 1
+            self.move_window()
+        return result
+
+
+def windows_nominal(builder, canceller=Canceller):
+    return timeline.simulate(builder.words, builder.fronthaul(), builder.cvt_period, CORNERS[0], LAGS, canceller)
+
+
+def windows_changed(expected, result):
+    """(word, branch) of every compared residual that differs from res.hex."""
+    changed = []
+    for k, (data, _, _) in enumerate(result.residuals):
+        for b in range(4):
+            field = 0xFFFFFFFF << (32 * b)
+            if expected[k] >> (140 + b) & 1 and (data ^ expected[k]) & field:
+                changed.append((k, b))
+    return changed
+
+
+def windows_moves(builder, record):
+    """Every configuration change after the first, with its kinds."""
+    model = record.model
+    moves = []
+    seen = [set(), set(), set(), set()]
+    for change in model.changes:
+        coarse, delays, _, enable = change["after"]
+        for b in range(4):
+            seen[b].add(delays[b])
+        if change["before"][3] == 0:
+            continue
+        coarse_before, delays_before, _, enable_before = change["before"]
+        kinds = []
+        largest = max((delays_before[b] for b in range(4) if enable_before >> b & 1), default=0)
+        for b in range(4):
+            if enable >> b & 1 and not enable_before >> b & 1:
+                beyond = delays[b] - largest
+                if beyond < 0:
+                    kinds.append(("enable again, smaller INT_DELAY", b))
+                elif beyond > 0 and change["move"] == -beyond:
+                    kinds.append((f"enable again, INT_DELAY {beyond} beyond", b))
+            if delays[b] != delays_before[b]:
+                kinds.append(("INT_DELAY up" if delays[b] > delays_before[b] else "INT_DELAY down", b))
+                if {delays[b], delays_before[b]} == {0, WINDOWS_MAX_DELAY}:
+                    kinds.append((f"INT_DELAY {delays_before[b]} to {delays[b]}", b))
+        if coarse != coarse_before:
+            kinds.append(("COARSE up" if coarse > coarse_before else "COARSE down", None))
+            if {coarse, coarse_before} == {0, COARSE_MAX}:
+                kinds.append((f"COARSE {coarse_before} to {coarse}", None))
+        moves.append(dict(change, kinds=kinds))
+    return moves, seen
+
+
+def windows_below(record, word, b, count=3):
+    """True when branch b, disabled, read the sample just below the window in the count words ahead of word."""
+    reads = record.model.reads
+    for j in range(word - count, word):
+        epoch, times, oldest, enable = reads[j]
+        if enable >> b & 1 or len(times) != 4 or times[b][0] != oldest - 1:
+            return False
+    return True
+
+
+def windows_first_read(record, move):
+    """(word, branch) of the first read of the old bottom after a move by an enabled branch."""
+    bottom = move["bottom"]
+    for j in range(move["word"], len(record.model.reads)):
+        epoch, times, oldest, enable = record.model.reads[j]
+        if epoch != move["epoch"]:
+            break
+        for b, (time, value) in enumerate(times):
+            if time == bottom and enable >> b & 1:
+                return j, b, value
+    return None
+
+
+def check_windows(builder, results):
+    lines = (CASES / builder.name / "res.hex").read_text().split()
+    expected = [int(line, 16) for line in lines]
+    compared = sum(bin(line >> 140 & 0xF).count("1") for line in expected)
+    print(f"  {compared} of {4 * len(expected)} branch residuals compared")
+    if not command_well_formed(packets.coarse(COARSE_MAX), LAGS) or command_well_formed(packets.coarse(COARSE_MAX + 1), LAGS):
+        raise RuntimeError(f"windows: COARSE_MAX {COARSE_MAX} is not the largest well-formed COARSE")
+
+    record = windows_nominal(builder, WindowRecord)
+    if record.residuals != results[0].residuals:
+        raise RuntimeError("windows: the logging model gives other residuals")
+    # how far the invalidation base follows a move back decides whether the RTL keeps a sample that
+    # left the window at its top, so every such sample is written again before it is read
+    top_reads = record.model.top_reads
+    print(f"  {len(top_reads)} reads of samples that left the window at its top and were not sent again")
+    if top_reads:
+        raise RuntimeError(f"windows: samples read after leaving the window at its top, not sent again "
+                           f"(epoch, sample time, time): {top_reads[:5]}")
+    windows_timing(builder, results, record)
+    moves, seen = windows_moves(builder, record)
+    windows_presence(builder, record, moves, seen)
+    windows_faults(builder, expected, record, moves)
+
+
+def windows_fillers(beats):
+    """True for each beat that is a filler between packets."""
+    fillers = []
+    left = 0
+    for beat in beats:
+        if left:
+            fillers.append(False)
+            left -= 1
+            continue
+        header = parse_header(beat.data)
+        fillers.append(header is None and beat.data == FILLER)
+        left = header[1] if header else 0
+    return fillers
+
+
+def windows_catch_up(builder, result, changes):
+    """Least time (ns) from the invalidation base catching up with the window to the next packet
+    that moves the window, negative where one lands before; the base steps one sample every second
+    core cycle towards the window's oldest sample, which moves on at each issued word."""
+    events = [(time, change["move"]) for time, change in zip(result.config_times, changes) if change["move"]]
+    resets = {k for k, word in enumerate(builder.words) if word.reset is not None}
+    origin = False
+    for k, word in enumerate(builder.words):
+        if k in resets:
+            events.append((timeline.reset_times(builder.words[:k + 1], builder.cvt_period)[-1][1], None))
+            origin = False
+        if origin:
+            events.append((result.lane_times[k] - timeline.ISSUE_LEAD * CORE_PERIOD, 1))
+        origin = origin or word.slot == 1
+    events.sort(key=lambda event: event[0])
+    distance, caught, last, least = 0.0, -math.inf, 0.0, math.inf
+    for time, move in events:
+        steps = (time - last) / (2 * CORE_PERIOD)
+        if distance and steps >= abs(distance):
+            caught = last + abs(distance) * 2 * CORE_PERIOD
+            distance = 0.0
+        elif distance:
+            distance -= math.copysign(steps, distance)
+        last = time
+        if move is None:
+            distance, caught = 0.0, time
+        elif move == 1:
+            distance += 1
+        else:
+            least = min(least, time - caught if not distance else -abs(distance) * 2 * CORE_PERIOD)
+            distance += move
+    return least
+
+
+def windows_timing(builder, results, record):
+    """Configuration packets land in gaps of the receive words, and the fronthaul is idle (but for
+    fillers, which the parser discards) around each cvt reset, in every timing corner."""
+    count = len(builder.words)
+    fillers = windows_fillers(builder.fronthaul())
+    margins = [math.inf, math.inf]
+    sweep = math.inf
+    changes = record.model.changes
+    resets = timeline.reset_times(builder.words, builder.cvt_period)
+    for result in results:
+        for time in result.config_times:
+            k = sum(1 for lane in result.lane_times if lane < time)
+            if k <= builder.origin:
+                continue
+            if k >= count or builder.words[k].idle < GAP_IDLE:
+                raise RuntimeError(f"windows: corner {result.name}: a configuration packet lands at "
+                                   f"{time:.1f} ns, outside a gap (word {k})")
+            margins[0] = min(margins[0], time - result.lane_times[k - 1])
+            margins[1] = min(margins[1], result.lane_times[k] - timeline.ISSUE_LEAD * CORE_PERIOD - time)
+        if len(result.config_times) != len(changes):
+            raise RuntimeError(f"windows: corner {result.name} took {len(result.config_times)} packets, "
+                               f"the logging model {len(changes)}")
+        sweep = min(sweep, windows_catch_up(builder, result, changes))
+        if len(result.resets) != len(resets):
+            raise RuntimeError(f"windows: corner {result.name} applied {len(result.resets)} cvt resets")
+        for (k, fall, rise), (_, parsing) in zip(resets, result.resets):
+            low, high = fall - WINDOWS_RESET_GUARD[0], rise + WINDOWS_RESET_GUARD[1]
+            busy = [t for j, t in enumerate(result.beat_times) if not fillers[j] and low <= t <= high]
+            busy += [t for j, t in enumerate(result.taken) if not fillers[j] and low <= t <= high]
+            busy += [t for t in result.config_times if low <= t <= high]
+            if parsing or busy:
+                raise RuntimeError(f"windows: corner {result.name}: fronthaul not idle around the cvt reset "
+                                   f"ahead of word {k}")
+            latency = fall - result.lane_times[k - 1]
+            if latency < 40 * builder.cvt_period:
+                raise RuntimeError(f"windows: corner {result.name}: word {k - 1} reaches its lane {latency:.1f} ns "
+                                   f"before the cvt reset")
+    print(f"  configuration packets land at least {margins[0]:.0f} ns after the word ahead and "
+          f"{margins[1]:.0f} ns before the reference read of the next word; no beat but fillers parsed from "
+          f"{WINDOWS_RESET_GUARD[0]:.0f} ns before cvt_rst_n falls to {WINDOWS_RESET_GUARD[1]:.0f} ns after it rises")
+    print(f"  each packet that moves the window lands at least {sweep:.0f} ns after the invalidation base "
+          f"has caught up with the move before it")
+    if min(margins) < 0:
+        raise RuntimeError("windows: a configuration packet lands during a word")
+    if sweep < WINDOWS_SWEEP_MARGIN / 2:
+        raise RuntimeError("windows: a configuration packet lands while the invalidation base follows a move")
+
+
+def windows_presence(builder, record, moves, seen):
+    kinds = {}
+    for move in moves:
+        for kind, b in move["kinds"]:
+            kinds.setdefault(kind, []).append((move, b))
+    below = [move["word"] for move, b in kinds.get("enable again, INT_DELAY 4 beyond", [])
+             if windows_below(record, move["word"], b)]
+    origins = [k for k, w in enumerate(builder.words) if w.slot]
+    run, longest = 0, 0
+    for word in builder.words[builder.origin + 1:]:
+        run = run + 1 if word.idle == 0 else 0
+        longest = max(longest, run)
+    resets = [k for k, w in enumerate(builder.words) if w.reset is not None]
+    print("  moves: " + ", ".join(f"{kind} {len(found)}" for kind, found in sorted(kinds.items())))
+    print(f"  INT_DELAY values per branch from {[min(s) for s in seen]} to {[max(s) for s in seen]}; "
+          f"enabled again 4 beyond after reads just below the window at words {below}; "
+          f"{longest} back-to-back words at most; "
+          f"{sum(1 for w in builder.words if w.idle >= GAP_IDLE)} gaps; cvt resets ahead of words {resets}, "
+          f"origins at words {origins}")
+    required = ["enable again, smaller INT_DELAY", "enable again, INT_DELAY 3 beyond", "enable again, INT_DELAY 4 beyond",
+                "enable again, INT_DELAY 5 beyond", "COARSE up", "COARSE down", f"COARSE 0 to {COARSE_MAX}",
+                f"COARSE {COARSE_MAX} to 0", "INT_DELAY up", "INT_DELAY down", f"INT_DELAY 0 to {WINDOWS_MAX_DELAY}",
+                f"INT_DELAY {WINDOWS_MAX_DELAY} to 0"]
+    missing = [kind for kind in required if kind not in kinds]
+    if any(min(s) > 0 or max(s) < WINDOWS_MAX_DELAY for s in seen):
+        missing.append(f"INT_DELAY 0 and {WINDOWS_MAX_DELAY} on every branch")
+    if not below:
+        missing.append("a branch enabled again 4 beyond after reading just below the window")
+    if longest < 64:
+        missing.append("64 back-to-back words")
+    if not any(w.idle >= GAP_IDLE for w in builder.words):
+        missing.append("a gap")
+    if not resets or len(origins) != len(resets) + 1 or origins[-1] >= len(builder.words) - 64:
+        missing.append("a cvt reset with a new origin and traffic after it")
+    if missing:
+        raise RuntimeError("windows: the case lacks " + "; ".join(missing))
+
+
+def windows_faults(builder, expected, record, moves):
+    """Each fault model must change compared residuals where the case says it shows."""
+    misses = []
+
+    # the sample at the bottom of the window ahead of each move down by 4 or more, zeroed
+    observed = {}
+    for move in moves:
+        if move["move"] > -4:
+            continue
+        labels = [kind for kind, _ in move["kinds"] if "beyond" in kind or kind in ("COARSE up", "INT_DELAY up")]
+        read = windows_first_read(record, move)
+        if read is None or read[2] == (0, 0):
+            print(f"  window down by {-move['move']} ahead of word {move['word']} ({', '.join(labels)}): "
+                  f"bottom sample {move['bottom']} not read again")
+            continue
+        word, b, _ = read
+        variant = windows_builder(zeroed={(move["epoch"], move["bottom"])})
+        changed = [k for k, c in windows_changed(expected, windows_nominal(variant)) if c == b and k >= move["word"]]
+        hit = word in changed or word + 1 in changed
+        print(f"  window down by {-move['move']} ahead of word {move['word']} ({', '.join(labels)}): bottom sample "
+              f"{move['bottom']} read by branch {b} in word {word}; zeroed, branch {b} changes from word "
+              f"{changed[0] if changed else None}")
+        for label in labels:
+            observed.setdefault(label, []).append(hit)
+        # enabled again 4 beyond, the branch reads the old bottom in the first word after the gap,
+        # and that is the first of its compared residuals to change (as in the window case)
+        beyond = [kind for kind, _ in move["kinds"] if "beyond" in kind]
+        first = changed[0] if changed else None
+        if beyond and (not hit or ("4 beyond" in beyond[0] and not word == first == move["word"])):
+            misses.append(f"zeroed bottom sample {move['bottom']} ahead of word {move['word']} ({beyond[0]})")
+    for label in ("enable again, INT_DELAY 4 beyond", "enable again, INT_DELAY 5 beyond", "COARSE up", "INT_DELAY up"):
+        if not any(observed.get(label, [])):
+            misses.append(f"a zeroed bottom sample after {label}")
+
+    # entries that left the window kept valid: the first word after a branch enabled again 5
+    # beyond, and after a step up of COARSE by 5 or more, reads a sample that has left
+    changed = windows_changed(expected, windows_nominal(builder, WindowKept))
+    words = {k for k, _ in changed}
+    print(f"  entries kept after leaving the window: {len(changed)} compared residuals change")
+    for move in moves:
+        for kind, b in move["kinds"]:
+            if kind == "enable again, INT_DELAY 5 beyond" and (move["word"], b) not in changed:
+                misses.append(f"a kept entry read by branch {b} in word {move['word']}")
+        coarse_step = move["after"][0] - move["before"][0]
+        if coarse_step >= 5 and not {move["word"], move["word"] + 1} & words:
+            misses.append(f"kept entries read in word {move['word']} after COARSE up by {coarse_step}")
+
+    # the sample just below the window read as the entry that has just left it
+    changed = windows_changed(expected, windows_nominal(builder, WindowBelow))
+    print(f"  sample just below the window read: {len(changed)} compared residuals change")
+    for move in moves:
+        for kind, b in move["kinds"]:
+            if kind == "enable again, INT_DELAY 4 beyond" and windows_below(record, move["word"], b) \
+                    and (move["word"], b) not in changed:
+                misses.append(f"the reads just below the window by branch {b} ahead of word {move['word']}")
+
+    # the window of release 1.4's RTL, one sample ahead between words
+    changed = windows_changed(expected, windows_nominal(builder, WindowAhead))
+    print(f"  window one sample ahead between words: {len(changed)} compared residuals change, the first "
+          f"{changed[:8]}")
+    if not changed:
+        misses.append("the window one sample ahead between words")
+    if misses:
+        raise RuntimeError("windows: the case cannot tell " + "; ".join(misses))
+
+
 CASE_LIST = {
     "saturate": case_saturate,
     "reference": case_reference,
@@ -1199,6 +1868,7 @@
     "clip": case_clip,
     "lambdas": case_lambdas,
     "window": case_window,
+    "windows": case_windows,
 }
 
 
--- a/model/ntc_model.py
+++ b/model/ntc_model.py
@@ -358,6 +358,8 @@
         self.reset_fh()
 
     def reset_cvt(self):
+        # the parser drops the packet that it is reading (the interface, section Resets)
+        self.packet = None
         self.origin_seen = False
         self.sample_time = 0
         self.slot_count = 0
--- a/model/timeline.py
+++ b/model/timeline.py
@@ -9,6 +9,9 @@
 IDLE_RX_MAX = 127
 IDLE_FH_MAX = 255
 
+# cvt_clk cycles that a cvt reset holds cvt_rst_n low, the minimum of the interface's Resets section
+CVT_RESET_CYCLES = 4
+
 # lane cycle of the reference read ahead of branch 0 in the lane
 ISSUE_LEAD = 12
 
@@ -39,10 +42,19 @@
 
 
 class Word:
-    def __init__(self, idle, slot, data):
+    """A receive word after idle cvt_clk cycles. With reset set to (before, after), a cvt reset
+    comes ahead of those idle cycles: before idle cycles, CVT_RESET_CYCLES cycles with cvt_rst_n
+    low, and after more idle cycles."""
+
+    def __init__(self, idle, slot, data, reset=None):
         self.idle = idle
         self.slot = slot
         self.data = data
+        self.reset = reset
+
+    def cycles(self):
+        extra = 0 if self.reset is None else self.reset[0] + CVT_RESET_CYCLES + self.reset[1]
+        return extra + self.idle + 1
 
 
 class Beat:
@@ -55,11 +67,23 @@
     times = []
     cycle = 0
     for word in words:
-        cycle += word.idle + 1
+        cycle += word.cycles()
         times.append(cycle * cvt_period)
     return times
 
 
+def reset_times(words, cvt_period):
+    """(word index, time cvt_rst_n falls, time it rises) of each cvt reset, in ns."""
+    resets = []
+    cycle = 0
+    for index, word in enumerate(words):
+        if word.reset is not None:
+            fall = (cycle + word.reset[0] + 1) * cvt_period
+            resets.append((index, fall, fall + CVT_RESET_CYCLES * cvt_period))
+        cycle += word.cycles()
+    return resets
+
+
 class Result:
     def __init__(self, name):
         self.name = name
@@ -70,16 +94,22 @@
         self.update_log = []
         self.active_sets = []
         self.states = []
+        self.resets = []
         self.model = None
 
 
-def simulate(words, beats, cvt_period, timing, lags=None):
-    """Runs the model against the bench's stimulus with one set of delays."""
-    model = Canceller(lags=lags, engine=timing.engine)
+def simulate(words, beats, cvt_period, timing, lags=None, canceller=Canceller):
+    """Runs the model against the bench's stimulus with one set of delays.
+
+    A cvt reset resets the model's receive side when cvt_rst_n falls, after the lanes, beats
+    and configuration packets that come before that time; result.resets holds, for each one,
+    whether a packet was still being parsed then. canceller is the model class."""
+    model = canceller(lags=lags, engine=timing.engine)
     model.record_state = True
     result = Result(timing.name)
     result.model = model
     offered = offer_times(words, cvt_period)
+    resets = reset_times(words, cvt_period)
 
     taken = []
     parsed = []
@@ -112,10 +142,16 @@
             if not blocked:
                 next_beat = beat_ready[1]
         next_config = configs[0][0] if configs else math.inf
+        next_reset = resets[0][1] if resets else math.inf
         if word_index >= len(words) and next_config == math.inf and (blocked or next_beat == math.inf):
             break
 
-        if next_config <= next_beat and next_config <= next_word:
+        if next_reset < min(next_config, next_beat, next_word):
+            resets.pop(0)
+            model.run_engine(next_reset / CORE_PERIOD)
+            result.resets.append((next_reset, model.packet is not None))
+            model.reset_cvt()
+        elif next_config <= next_beat and next_config <= next_word:
             time, packet = configs.pop(0)
             model.run_engine(time / CORE_PERIOD)
             model.apply_config(packet)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,9 +31,9 @@
        compare res_update[3:0], [135:132] res_update, [128] res_slot, [127:0]
        res_data; res_slot is always compared
    * - len.hex
-     - one line, five 8-digit counts: rx.hex, fh.hex and res.hex lines, the
-       fronthaul beats that must be taken by the end of the run, and flags.hex
-       lines
+     - one line, six 8-digit counts: rx.hex, fh.hex and res.hex lines, the
+       fronthaul beats that must be taken by the end of the run, flags.hex
+       lines and resets.hex lines
    * - flags.hex
      - one line per flag window, five 8-digit fields: branch, first word, last
        word, and the least and most res_update flags of that branch in those
@@ -41,6 +41,12 @@
    * - power.hex
      - one line per window, three 8-digit fields: first word, number of
        words, bound on the mean residual power in LSB^2 per component
+   * - resets.hex
+     - one line per cvt reset, three 8-digit fields: the receive word that
+       the reset comes ahead of, the idle cvt_clk cycles from the word before
+       to the fall of cvt_rst_n, and the idle cycles from its rise (4 cvt_clk
+       cycles later, the minimum low time) to the idle cycles of the word
+       itself (present when len.hex counts a reset)
 
 A fronthaul beat of zero between packets is a filler that the parser
 discards while it hunts for a header. Fillers stretch the idle time beyond
@@ -139,6 +145,42 @@
        zero, and the residuals of branch 3 in words 297 to 301 (samples
        169 to 173) differ. The generator stops unless sample 152 read as
        zero changes the compared residuals of branch 3 from word 297 on
+   * - windows
+     - alignment buffer window moves against the model, with fixed
+       coefficients and no adaptation, built from six named seeds (first
+       epoch, BRANCH_EN toggles, COARSE, INT_DELAY, cvt reset, second
+       epoch). Branches are switched off and on again with an INT_DELAY
+       below the largest one of the enabled branches and 3, 4 and 5 beyond
+       it, the DELAY command ahead of the ENABLE packet or in it; ahead of
+       two of the moves by 4 the branch, still off, reads the sample just
+       below the window. COARSE goes from 0 to 767 (COARSE_MAX) and back in
+       one packet each and steps up and down across its range, some packets
+       with a DELAY command too; INT_DELAY takes 0 and 63 on every branch,
+       and one branch goes from 0 to 63 and back in single commands. Words
+       are back-to-back (up to 432 in a row) or 1 to 30 idle cycles apart,
+       with a gap of 127 idle cycles ahead of every configuration packet; a
+       packet that moves the window is sent only once the invalidation base
+       has caught up with the move before it. The reference follows the top
+       of the window, and samples that leave the window at its top are sent
+       again. A cvt reset falls in a receive gap of 254 cvt_clk cycles
+       after word 3423, with the last residual out and the fronthaul idle
+       (fillers aside), so that no word or beat is lost; the second epoch
+       sends its reference from time 0 again, has its origin at word 3491
+       and moves the window by 4 and by 5 and with COARSE up and down.
+       3,988 words, 3,574 beats, every residual compared. On release 1.4's
+       RTL the case fails in 137 residuals, the first in words 363 to 367
+       (branch 0, enabled again 4 beyond), where that RTL's window is one
+       sample ahead between words. The generator stops unless, in every
+       timing corner, each packet lands in its gap and the fronthaul is
+       idle around the reset; unless every named move is there; unless no
+       sample is read after leaving the window at its top without being
+       sent again; and unless each of four faults changes the compared
+       residuals where the case says it shows: the sample at the window's
+       bottom zeroed (for a branch enabled again 4 beyond, its first
+       changed residual is in the first word after the gap), entries kept
+       valid after leaving the window, the sample just below the window
+       read as the entry that has just left it, and the window one sample
+       ahead between words
 
 Every residual that does not depend on timing inside the design is
 compared. The generator runs the model under several timing assumptions
@@ -158,3 +200,10 @@
 
 Every case expects its fronthaul stream to be taken whole. The generator
 stops with an error when a timing corner leaves a beat untaken.
+
+A cvt reset restarts sample time and the alignment buffer. The cases put
+it where every word before it has left the lane and no fronthaul beat but
+a filler is parsed, because the parser aborts the packet that it is
+reading and the words in flight are dropped, which the vector files do not
+describe (the testbench's reset_cvt run covers resets at every point of
+the lane).
