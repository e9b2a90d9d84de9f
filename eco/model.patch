--- a/model/README.rst
+++ b/model/README.rst
@@ -47,8 +47,10 @@
 
 An adaptation update is queued at its snapshot. The engine is modelled
 as a pipeline: an update starts no earlier than one issue interval after
-the previous one, reads LAMBDA_SHIFT and ENERGY_FLOOR when it starts, and
-its coefficient change lands a fixed latency later. Without a time every
+the previous one, reads the LAMBDA_SHIFT of its branch and ENERGY_FLOOR
+when it starts, and its coefficient change lands a fixed latency later.
+Each update records in its trace the core cycles at which it read its
+snapshot and completed, and the shift that it used. Without a time every
 update is applied before the next word, which is the lockstep case.
 First snapshots are paced as the specification's Snapshot section says.
 
@@ -124,4 +126,5 @@
 meant to be exact depends on timing, or when a case does not show what it
 was built for (saturated residuals, the uncancelled gap, the set sequence,
 a reload, two reloads beside an ordinary update, a set switch with the
-update of the set it leaves in flight). The case files are described in ``tests/cases/README.rst``.
+update of the set it leaves in flight, raw residuals at and below -32,768
+on every component, the forgetting factor of each branch). The case files are described in ``tests/cases/README.rst``.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,7 @@
 import packets
 import timeline
 from channel import Channel, ideal_coefficients
-from ntc_model import MAX_LEAD, join_word, package_lags, split_word
+from ntc_model import MAX_LEAD, OP_LAMBDA_BRANCH, join_word, package_lags, split_word, sym16
 from timeline import CORNERS, CORE_PERIOD, CVT_PERIOD, FH_PERIOD, Beat, Word
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -340,6 +340,136 @@
     return range(len(builder.words))
 
 
+# symmetric saturation
+
+CLIP_WORDS = (120, 48, 48)
+CLIP_ENABLES = (0xF, 0x5, 0xA)
+FULL_NEGATIVE = "full"
+
+# components that receive -32,768 where the sample passes unchanged
+PASSED_PATTERNS = ((True, False), (False, True), (True, True))
+
+# raw residual r - rnd(S, 13) aimed at in each word: None keeps the received sample, FULL_NEGATIVE
+# receives -32,768 itself, which puts the raw residual as far below the range as the estimate
+CLIP_PATTERNS = (
+    (-32768, None),
+    (None, -32768),
+    (-32768, -32768),
+    (-32769, -32770),
+    (FULL_NEGATIVE, FULL_NEGATIVE),
+    (-32767, -32766),
+    (32768, 32767),
+    (None, None),
+)
+
+
+def clip_builder(overrides):
+    coarse = 6
+    # one INT_DELAY for every branch, so that BRANCH_EN does not move the alignment buffer window
+    delays = ((5, 0), (5, 3), (5, 9), (5, 14))
+    random = np.random.default_rng(23)
+    channel = Channel(4096, channel_delays(coarse, delays), seed=23)
+    builder = Builder("clip")
+
+    # the last pre-origin words and the origin carry -32,768, which must pass unchanged
+    for k in range(PRE_ORIGIN + 1):
+        samples = random_samples(random, 2000)
+        if k >= PRE_ORIGIN - 3:
+            pattern = PASSED_PATTERNS[k % 3]
+            samples = [(-32768 if pattern[0] else i, -32768 if pattern[1] else q) for i, q in samples]
+        builder.word(samples, slot=1 if k == PRE_ORIGIN else 0)
+    builder.origin = PRE_ORIGIN
+    commands = [packets.coarse(coarse)] + delay_commands(delays) + [packets.enable(CLIP_ENABLES[0], 0)]
+    builder.send(packets.config(commands), at=0.0)
+    builder.send(concatenated(coef_packets(0, ideal())))
+    burst_reference(builder, channel, 0, sum(CLIP_WORDS) + 256, first_at=SETTLE_IDLE * FH_PERIOD)
+
+    gaps = []
+    for part, count in enumerate(CLIP_WORDS):
+        for position in range(count):
+            n = builder.sample_time(len(builder.words))
+            if part and not position:
+                gaps.append(len(builder.words) - 1)
+            builder.word(overrides.get(n, channel.received(n)), idle=GAP_IDLE if part and not position else 0)
+    for index, enable in zip(gaps, CLIP_ENABLES[1:]):
+        builder.send(packets.config([packets.enable(enable, 0)]), at=gap_after(builder, index))
+    return builder
+
+
+def clip_targets(builder, residuals):
+    """Receive samples that give the raw residuals of CLIP_PATTERNS, from the estimates of a first run.
+
+    The estimate does not depend on the received sample while no branch adapts, so it is the
+    received sample less the residual of the first run, where that residual is not clipped."""
+    overrides = {}
+    raw = {}
+    enables = [enable for enable, count in zip(CLIP_ENABLES, CLIP_WORDS) for _ in range(count)]
+    for k in range(builder.origin + 1, len(builder.words)):
+        n = builder.sample_time(k)
+        received = split_word(builder.words[k].data)
+        residual = split_word(residuals[k][0])
+        enable = enables[n - 1]
+        samples = []
+        for b in range(4):
+            if not enable >> b & 1:
+                pattern = PASSED_PATTERNS[(n + b) % 3]
+                samples.append(tuple(-32768 if full else value for full, value in zip(pattern, received[b])))
+                continue
+            pattern = CLIP_PATTERNS[(n + 3 * b) % len(CLIP_PATTERNS)]
+            sample = []
+            for component, aim in enumerate(pattern):
+                estimate = received[b][component] - residual[b][component]
+                value = received[b][component]
+                if abs(residual[b][component]) >= 32767:
+                    aim = None
+                if aim == FULL_NEGATIVE:
+                    value = -32768
+                elif aim is not None and -32768 <= aim + estimate <= 32767:
+                    value = aim + estimate
+                sample.append(value)
+                raw[(k, b, component)] = value - estimate
+            samples.append(tuple(sample))
+        overrides[n] = samples
+    return overrides, raw
+
+
+def case_clip():
+    first = clip_builder({})
+    nominal = timeline.simulate(first.words, first.fronthaul(), first.cvt_period, CORNERS[0], LAGS)
+    overrides, raw = clip_targets(first, nominal.residuals)
+    builder = clip_builder(overrides)
+    builder.checks.append(check_clip(raw))
+    return write_case(builder, expect_exact=all_words)
+
+
+def check_clip(raw):
+    def check(builder, results):
+        model = results[0]
+        counts = {}
+        for (k, b, component), value in raw.items():
+            got = split_word(model.residuals[k][0])[b][component]
+            if got != sym16(value):
+                raise RuntimeError(f"clip: word {k} branch {b} gives {got} for a raw residual of {value}")
+            kind = "at" if value == -32768 else ("beyond" if value < -32768 else None)
+            if kind:
+                counts[(kind, b, component)] = counts.get((kind, b, component), 0) + 1
+        passed = 0
+        for k, (data, _, _) in enumerate(model.residuals):
+            for b, ((i, q), (ri, rq)) in enumerate(zip(split_word(data), split_word(builder.words[k].data))):
+                if (i, q) == (ri, rq) and -32768 in (i, q):
+                    passed += 1
+        missing = [f"{kind} -32,768 on branch {b} {'IQ'[c]}" for kind in ("at", "beyond") for b in range(4)
+                   for c in range(2) if counts.get((kind, b, c), 0) < 4]
+        print(f"  raw residuals at -32,768: {sum(v for (kind, _, _), v in counts.items() if kind == 'at')}, "
+              f"below it: {sum(v for (kind, _, _), v in counts.items() if kind == 'beyond')}, "
+              f"-32,768 passed unchanged in {passed} branch samples")
+        if missing:
+            raise RuntimeError("clip: fewer than four raw residuals " + ", ".join(missing))
+        if passed < 40:
+            raise RuntimeError("clip: too few branch samples that pass -32,768 unchanged")
+    return check
+
+
 def case_reference():
     coarse = 767
     delays = ((0, 0), (20, 4), (41, 11), (63, 15))
@@ -723,6 +853,141 @@
     return check
 
 
+# forgetting factor per branch
+
+LAMBDA_COARSE = 4
+LAMBDA_DELAYS = ((0, 0), (2, 5), (5, 8), (9, 13))
+LAMBDA_WORDS = 140
+
+# LAMBDA sets every branch, so branch 0 ends at 7 and branch 2 at 12 (shifts 7, 9, 12, 5)
+LAMBDA_FIRST = [packets.branch_forgetting(0, 11), packets.branch_forgetting(2, 6), packets.forgetting(7),
+                packets.branch_forgetting(1, 9), packets.branch_forgetting(2, 12), packets.branch_forgetting(3, 5)]
+
+# each malformed packet would also switch a branch off, so that taking it shows at once
+LAMBDA_MALFORMED = (
+    [packets.enable(0xD, 0xF), packets.forgetting(10), packets.branch_forgetting(1, 13)],
+    [packets.enable(0xB, 0xF), packets.forgetting(6), packets.branch_forgetting(3, 4)],
+    [packets.enable(0x7, 0xF), packets.branch_forgetting(2, 15)],
+    [packets.enable(0xE, 0xF), packets.branch_forgetting(0, 6) | 1 << 4],
+    [packets.enable(0xD, 0xF), packets.branch_forgetting(1, 6) | 1 << 15],
+    [packets.enable(0x7, 0xF), packets.branch_forgetting(3, 10) | 1 << 18],
+    [packets.enable(0xB, 0xF), packets.branch_forgetting(2, 9) | 1 << 55],
+)
+
+# ns after the receive word whose branch-3 update the packet must meet: every timing corner takes
+# the packet after the engine has read the snapshot, the nominal one before the update completes
+LAMBDA_IN_FLIGHT = 170.0
+
+
+def lambda_plan():
+    """Packets of the lambdas case: (sample time of the word ahead, commands, offset or None for a gap)."""
+    plan = [(30, [packets.branch_forgetting(2, 8)], None)]
+    plan += [(40 + 4 * number, commands, None) for number, commands in enumerate(LAMBDA_MALFORMED)]
+    plan.append((80, [packets.forgetting(6)], None))
+    plan.append((90, [packets.branch_forgetting(1, 12), packets.branch_forgetting(0, 8), packets.branch_forgetting(3, 5),
+                      packets.branch_forgetting(1, 10)], None))
+    plan.append((110, [packets.branch_forgetting(3, 12)], LAMBDA_IN_FLIGHT))
+    plan.append((125, [packets.forgetting(5)], LAMBDA_IN_FLIGHT))
+    return plan
+
+
+def lambdas_builder(first=LAMBDA_FIRST, plan=None):
+    plan = lambda_plan() if plan is None else plan
+    random = np.random.default_rng(24)
+    channel = Channel(4096, channel_delays(LAMBDA_COARSE, LAMBDA_DELAYS), seed=24)
+    builder = Builder("lambdas")
+    builder.start(random)
+    commands = [packets.coarse(LAMBDA_COARSE)] + delay_commands(LAMBDA_DELAYS) + list(first)
+    builder.send(packets.config(commands + [packets.enable(0xF, 0xF)]), at=0.0)
+
+    gaps = {n for n, _, offset in plan if offset is None}
+    for n in range(1, LAMBDA_WORDS + 1):
+        receive(builder, channel, GAP_IDLE if n - 1 in gaps else SPACED_IDLE, slot=1 if n % 64 == 0 else 0)
+    paced_reference(builder, channel, 100, LAMBDA_WORDS + 256)
+    for n, commands, offset in plan:
+        index = builder.index(n)
+        at = gap_after(builder, index) if offset is None else builder.times[index] + offset
+        builder.send(packets.config(commands), at=at)
+    return builder
+
+
+def case_lambdas():
+    builder = lambdas_builder()
+    builder.checks.append(check_lambdas)
+    return write_case(builder, expect_exact=all_words)
+
+
+def lambda_schedule(n):
+    """LAMBDA_SHIFT of the update of each branch for the snapshot of sample n."""
+    if n <= 30:
+        return [7, 9, 12, 5]
+    if n <= 80:
+        return [7, 9, 8, 5]
+    if n <= 90:
+        return [6, 6, 6, 6]
+    if n <= 110:
+        return [8, 10, 6, 5]
+    if n <= 125:
+        return [8, 10, 6, 12]
+    return [5, 5, 5, 5]
+
+
+def check_lambdas(builder, results):
+    for result in results:
+        for n, b, _, trace in result.model.update_log:
+            if trace["shift"] != lambda_schedule(n)[b]:
+                raise RuntimeError(f"lambdas: corner {result.name}, update of branch {b} for sample {n} at "
+                                   f"LAMBDA_SHIFT {trace['shift']}, expected {lambda_schedule(n)[b]}")
+
+    # the packets timed into an update of branch 3; a malformed packet is never taken
+    taken = 1
+    for n, commands, offset in lambda_plan():
+        if commands in LAMBDA_MALFORMED:
+            continue
+        taken += 1
+        if offset is None:
+            continue
+        for result in results:
+            landed = result.config_times[taken - 1] / CORE_PERIOD
+            update = [trace for time, branch, _, trace in result.model.update_log if branch == 3 and time == n]
+            read, done = update[0]["read"], update[0]["done"]
+            print(f"  corner {result.name}: packet after sample {n} lands {landed - read:.0f} cycles after the read, "
+                  f"{done - landed:.0f} before the update completes")
+            if landed <= read or (result is results[0] and landed >= done):
+                raise RuntimeError(f"lambdas: the packet after sample {n} misses the update of branch 3 in "
+                                   f"corner {result.name}")
+
+    # each of these would change residuals that the case compares
+    lines = (CASES / builder.name / "res.hex").read_text().split()
+    expected = [int(line, 16) for line in lines]
+    # (first packet, plan, branch that must show it or None for any)
+    variants = {
+        "LAMBDA_BRANCH ahead of LAMBDA kept": ([LAMBDA_FIRST[2]] + LAMBDA_FIRST[:2] + LAMBDA_FIRST[3:], None, 0),
+        "LAMBDA_BRANCH for the next branch": (
+            [c ^ 1 << 16 if c >> 56 == OP_LAMBDA_BRANCH else c for c in LAMBDA_FIRST], None, None),
+    }
+    for event in (110, 125):
+        plan = [(n, commands, -200.0 if n == event else offset) for n, commands, offset in lambda_plan()]
+        variants[f"update of sample {event} with the new shift"] = (LAMBDA_FIRST, plan, 3)
+    for number, commands in enumerate(LAMBDA_MALFORMED):
+        repaired = [packets.branch_forgetting(c >> 16 & 0x3, 8) if c >> 56 == OP_LAMBDA_BRANCH else c
+                    for c in commands]
+        plan = [(n, repaired if c == commands else c, offset) for n, c, offset in lambda_plan()]
+        variants[f"malformed packet {number} taken"] = (LAMBDA_FIRST, plan, None)
+    for name, (first, plan, branch) in variants.items():
+        variant = lambdas_builder(first, plan)
+        result = timeline.simulate(variant.words, variant.fronthaul(), variant.cvt_period, CORNERS[0], LAGS)
+        differ = [0] * 4
+        for k, (data, _, _) in enumerate(result.residuals):
+            for b in range(4):
+                field = 0xFFFFFFFF << (32 * b)
+                if expected[k] >> (140 + b) & 1 and (data ^ expected[k]) & field:
+                    differ[b] += 1
+        print(f"  {name}: compared residuals that change by branch {differ}")
+        if (sum(differ) if branch is None else differ[branch]) == 0:
+            raise RuntimeError(f"lambdas: the case cannot tell {name}")
+
+
 # full-rate adapting cases
 
 WORKLOAD_COARSE = 40
@@ -866,6 +1131,61 @@
     return check
 
 
+# alignment buffer window
+
+WINDOW_COARSE = 6
+WINDOW_DELAYS = ((1, 0), (4, 3), (7, 9), (11, 14))
+WINDOW_WORDS = (120, 48, 48)
+# branch 3 off and on again
+WINDOW_ENABLES = (0xF, 0x7, 0xF)
+
+
+def window_builder(zeroed=None):
+    random = np.random.default_rng(25)
+    channel = Channel(4096, channel_delays(WINDOW_COARSE, WINDOW_DELAYS), seed=25)
+    if zeroed is not None:
+        channel.reference_i[zeroed] = channel.reference_q[zeroed] = 0
+    builder = Builder("window")
+    fixed_start(builder, channel, WINDOW_COARSE, WINDOW_DELAYS, ideal(), random)
+    burst_reference(builder, channel, 0, sum(WINDOW_WORDS) + 256, first_at=SETTLE_IDLE * FH_PERIOD)
+    for part, count in enumerate(WINDOW_WORDS):
+        for position in range(count):
+            n = builder.sample_time(len(builder.words))
+            builder.word(channel.received(n), idle=GAP_IDLE if part and not position else 0)
+            if part and not position:
+                enable = packets.enable(WINDOW_ENABLES[part], 0)
+                builder.send(packets.config([enable]), at=gap_after(builder, len(builder.words) - 2))
+    return builder
+
+
+def window_bottom():
+    """Sample time n of the first word with branch 3 on again, and the window's bottom after word n - 1."""
+    n = WINDOW_WORDS[0] + WINDOW_WORDS[1] + 1
+    enabled = [WINDOW_DELAYS[b][0] for b in range(4) if WINDOW_ENABLES[1] >> b & 1]
+    return n, n - 1 - WINDOW_COARSE - max(enabled) - 3
+
+
+def case_window():
+    builder = window_builder()
+    builder.checks.append(check_window)
+    return write_case(builder, expect_exact=all_words)
+
+
+def check_window(builder, results):
+    n, bottom = window_bottom()
+    lines = (CASES / builder.name / "res.hex").read_text().split()
+    expected = [int(line, 16) for line in lines]
+    variant = window_builder(zeroed=bottom)
+    result = timeline.simulate(variant.words, variant.fronthaul(), variant.cvt_period, CORNERS[0], LAGS)
+    field = 0xFFFFFFFF << 96
+    differ = [k for k, (data, _, _) in enumerate(result.residuals)
+              if expected[k] >> 143 & 1 and (data ^ expected[k]) & field]
+    print(f"  branch 3 on again from word {builder.index(n)}: with sample {bottom} zero its compared residuals "
+          f"change in words {differ}")
+    if not differ or differ[0] != builder.index(n):
+        raise RuntimeError(f"window: branch 3 does not read sample {bottom} at sample {n}")
+
+
 CASE_LIST = {
     "saturate": case_saturate,
     "reference": case_reference,
@@ -876,6 +1196,9 @@
     "reloads": case_reloads,
     "toggle": case_toggle,
     "swaps": case_swaps,
+    "clip": case_clip,
+    "lambdas": case_lambdas,
+    "window": case_window,
 }
 
 
--- a/model/ntc_model.py
+++ b/model/ntc_model.py
@@ -27,6 +27,7 @@
 OP_FLOOR = 0x05
 OP_STATE = 0x06
 OP_COEF = 0x07
+OP_LAMBDA_BRANCH = 0x08
 
 P_BITS = 34
 ACC_BITS = 40
@@ -51,6 +52,10 @@
     return max(low, min(high, value))
 
 
+def sym16(value):
+    return max(-32767, min(32767, value))
+
+
 def rnd(value, shift):
     return (value + (1 << (shift - 1))) >> shift
 
@@ -120,7 +125,8 @@
         product_i, product_q = lane_product(term, coefficient)
         sum_i += product_i
         sum_q += product_q
-    return sat(received[0] - rnd(sum_i, 13), 16), sat(received[1] - rnd(sum_q, 13), 16)
+    # symmetric, so that every residual can be negated without overflow
+    return sym16(received[0] - rnd(sum_i, 13)), sym16(received[1] - rnd(sum_q, 13))
 
 
 # matrix storage
@@ -263,6 +269,8 @@
         return beat & ~((0xFF << 56) | (0x3 << 16) | 0x3FF) == 0
     if opcode == OP_LAMBDA:
         return beat & ~((0xFF << 56) | 0xF) == 0 and 5 <= (beat & 0xF) <= 12
+    if opcode == OP_LAMBDA_BRANCH:
+        return beat & ~((0xFF << 56) | (0x3 << 16) | 0xF) == 0 and 5 <= (beat & 0xF) <= 12
     if opcode == OP_ENABLE:
         return beat & ~((0xFF << 56) | 0xFF) == 0
     if opcode == OP_FLOOR:
@@ -333,7 +341,7 @@
         self.coarse = 0
         self.int_delay = [0] * 4
         self.frac_delay = [0] * 4
-        self.lambda_shift = LAMBDA_RESET
+        self.lambda_shift = [LAMBDA_RESET] * 4
         self.branch_enable = 0
         self.adapt_enable = 0
         self.energy_floor = 0
@@ -471,7 +479,9 @@
                 self.int_delay[branch] = command >> 4 & 0x3F
                 self.frac_delay[branch] = command & 0xF
             elif opcode == OP_LAMBDA:
-                self.lambda_shift = command & 0xF
+                self.lambda_shift = [command & 0xF] * 4
+            elif opcode == OP_LAMBDA_BRANCH:
+                self.lambda_shift[command >> 16 & 0x3] = command & 0xF
             elif opcode == OP_ENABLE:
                 rising = (command >> 4 & 0xF) & ~self.adapt_enable
                 self.branch_enable = command & 0xF
@@ -515,7 +525,7 @@
 
     def compute_update(self, snapshot):
         b = snapshot.branch
-        return rls_update(self.matrix[b], snapshot.u, snapshot.e, self.lambda_shift,
+        return rls_update(self.matrix[b], snapshot.u, snapshot.e, self.lambda_shift[b],
                           self.energy_floor, self.reload_pending[b])
 
     def apply_update(self, snapshot, result=None):
@@ -542,7 +552,8 @@
     def start_update(self, snapshot, ready):
         """Takes the snapshot into the engine and returns its completion cycle and result.
 
-        LAMBDA_SHIFT and ENERGY_FLOOR are read here, so the result is computed at once."""
+        The LAMBDA_SHIFT of the snapshot's branch and ENERGY_FLOOR are read here, so the result is
+        computed at once."""
         timing = self.engine
         enter = max(ready, self.front_free)
         result = self.compute_update(snapshot)
@@ -560,6 +571,7 @@
             done = begin + length - timing.setup
             self.front_free = begin
             self.issue_free = begin + timing.interval
+        result.trace = dict(result.trace, read=enter, done=done, shift=self.lambda_shift[snapshot.branch])
         return done, result
 
     def run_engine(self, until):
--- a/model/packets.py
+++ b/model/packets.py
@@ -1,5 +1,5 @@
 from ntc_model import (SYNC, TYPE_SAMPLE, TYPE_CONFIG, OP_COARSE, OP_DELAY, OP_LAMBDA, OP_ENABLE,
-                       OP_FLOOR, OP_STATE, OP_COEF, COEF_BRANCH_LSB, pack)
+                       OP_FLOOR, OP_STATE, OP_COEF, OP_LAMBDA_BRANCH, COEF_BRANCH_LSB, pack)
 
 
 def header(kind, length, time=0):
@@ -18,6 +18,10 @@
     return (OP_LAMBDA << 56) | shift
 
 
+def branch_forgetting(branch, shift):
+    return (OP_LAMBDA_BRANCH << 56) | (branch << 16) | shift
+
+
 def enable(branches, adapt):
     return (OP_ENABLE << 56) | (adapt << 4) | branches
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,9 +5,9 @@
 import numpy as np
 
 import packets
-from ntc_model import (Canceller, ConfigPacket, P_FRAC, basis, fine_delay, initial_matrix, join_word,
-                       lane_product, lane_residual, matrix_layout, parse_header, rls_update, rnd,
-                       DIAGONAL, REAL)
+from ntc_model import (Canceller, ConfigPacket, P_FRAC, Snapshot, basis, command_well_formed, fine_delay,
+                       initial_matrix, join_word, lane_product, lane_residual, matrix_layout, parse_header,
+                       rls_update, rnd, DIAGONAL, REAL)
 
 
 # fine delay
@@ -47,11 +47,32 @@
     weights = [(8192, 0), (4096, 0)] + [(0, 0)] * 7
     # estimate 8192 + 2048j
     assert lane_residual((10000, 3000), phi, weights) == (1808, 952)
-    assert lane_residual((-32000, 0), [(16384, 0)] + [(0, 0)] * 8, [(32767, 0)] + [(0, 0)] * 8) == (-32768, 0)
+    assert lane_residual((-32000, 0), [(16384, 0)] + [(0, 0)] * 8, [(32767, 0)] + [(0, 0)] * 8) == (-32767, 0)
     # 1.5 LSB rounds to 2
     assert lane_residual((0, 0), [(3, 0)] + [(0, 0)] * 8, [(4096, 0)] + [(0, 0)] * 8) == (-2, 0)
 
 
+def test_lane_residual_symmetric():
+    # estimate (1, 1) from phi (8192, 8192) and w (1, 0)
+    phi = [(8192, 8192)] + [(0, 0)] * 8
+    weights = [(1, 0)] + [(0, 0)] * 8
+    assert lane_residual((-32767, -32766), phi, weights) == (-32767, -32767)
+    assert lane_residual((-32768, -32768), phi, weights) == (-32767, -32767)
+    assert lane_residual((-32765, 32767), phi, weights) == (-32766, 32766)
+    assert lane_residual((-32768, 32767), [(0, 0)] * 9, weights) == (-32767, 32767)
+    assert lane_residual((32767, 32767), [(-8192, -8192)] + [(0, 0)] * 8, weights) == (32767, 32767)
+
+
+def test_passed_words_keep_full_negative():
+    # branches 0 and 2 enabled with zero coefficients: they clip from sample 1 on, 1 and 3 never
+    model = Canceller(lags=3)
+    model.apply_config(ConfigPacket([packets.enable(0x5, 0x0)]))
+    word = join_word([(-32768, -32768), (-32768, 5), (7, -32768), (-32768, -32768)])
+    assert model.receive(word, 0)[0] == word
+    assert model.receive(word, 1)[0] == word
+    assert model.receive(word, 0)[0] == join_word([(-32767, -32767), (-32768, 5), (7, -32767), (-32768, -32768)])
+
+
 # fronthaul headers and commands
 
 def test_header_checks():
@@ -118,6 +139,69 @@
     assert [model.offer_beat(b) for b in beats][-1][1] is None
 
 
+def test_lambda_branch_command():
+    assert packets.branch_forgetting(2, 9) == 0x0800_0000_0002_0009
+    for shift in (5, 8, 12):
+        assert command_well_formed(packets.branch_forgetting(3, shift), 3)
+    for shift in (0, 4, 13, 15):
+        assert not command_well_formed(packets.branch_forgetting(1, shift), 3)
+    for reserved in (4, 15, 18, 31, 55):
+        assert not command_well_formed(packets.branch_forgetting(0, 8) | 1 << reserved, 3)
+
+
+def test_lambda_branch_packet_taken():
+    model = Canceller(lags=3)
+    beats = packets.config([packets.branch_forgetting(1, 6), packets.coarse(9)])
+    packet = [model.offer_beat(b) for b in beats][-1][1]
+    assert packet is not None
+    model.apply_config(packet)
+    assert model.lambda_shift == [8, 6, 8, 8] and model.coarse == 9
+    for bad in (packets.branch_forgetting(1, 13), packets.branch_forgetting(1, 6) | 1 << 20):
+        beats = packets.config([packets.coarse(10), bad])
+        assert [model.offer_beat(b) for b in beats][-1][1] is None
+
+
+def test_lambda_command_order():
+    model = Canceller(lags=3)
+    assert model.lambda_shift == [8, 8, 8, 8]
+    model.apply_config(ConfigPacket([packets.forgetting(7), packets.branch_forgetting(2, 11)]))
+    assert model.lambda_shift == [7, 7, 11, 7]
+    model.apply_config(ConfigPacket([packets.branch_forgetting(0, 12), packets.forgetting(6)]))
+    assert model.lambda_shift == [6, 6, 6, 6]
+    model.apply_config(ConfigPacket([packets.branch_forgetting(3, 5), packets.forgetting(9),
+                                     packets.branch_forgetting(1, 12), packets.branch_forgetting(1, 10)]))
+    assert model.lambda_shift == [9, 10, 9, 9]
+
+
+def single_term_snapshot(branch):
+    return Snapshot(branch, 0, [(1024, 0)] + [(0, 0)] * 8, (0, 0), 1)
+
+
+def test_update_takes_own_shift():
+    # g_0 = 2^26 x 1024 >>> 13 = 2^23, so A = L + 2^20 with L = 2^20 - 2^(20 - s)
+    model = Canceller(lags=3)
+    model.apply_config(ConfigPacket([packets.forgetting(9), packets.branch_forgetting(0, 5),
+                                     packets.branch_forgetting(3, 12)]))
+    alphas = [model.compute_update(single_term_snapshot(b)).trace["alpha"] for b in range(4)]
+    assert alphas == [2064384, 2095104, 2095104, 2096896]
+
+
+def test_update_in_flight_keeps_shift():
+    # at s = 5: r = 133152, k_0 = 2^5 r, gs_0 = 2^17, so D = 2^26 - 34086912 and P_00 = D + (D >>> 5) = 34053888;
+    # then at s = 12: A = 1048320 + (34053888 x 1024 >>> 13) = 1580412
+    model = Canceller(lags=3)
+    model.apply_config(ConfigPacket([packets.branch_forgetting(2, 5)]))
+    model.engine_queue.append((single_term_snapshot(2), 100))
+    model.run_engine(150)
+    assert len(model.in_flight) == 1
+    model.apply_config(ConfigPacket([packets.branch_forgetting(2, 12)]))
+    model.run_engine(None)
+    assert model.update_log[-1][3]["alpha"] == 2064384 and model.matrix[2][0] == 34053888
+    model.engine_queue.append((single_term_snapshot(2), 400))
+    model.run_engine(None)
+    assert model.update_log[-1][3]["alpha"] == 1580412
+
+
 # power states
 
 def run_markers(model, count):
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -104,6 +104,41 @@
        markers later. The generator stops unless every timing corner
        completes each of these 56 updates after its marker and before the
        next word
+   * - clip
+     - fixed coefficients, no adaptation, receive samples chosen against the
+       estimate so that the raw residual r - rnd(S, 13) of each component of
+       every branch lies exactly at -32,768, below it (by 1 or 2, and by the
+       whole estimate for a received -32,768), at -32,767 and at
+       +32,767 and +32,768. Words before and at the origin carry -32,768,
+       and from sample 121 on branches 1 and 3, then 0 and 2, are disabled
+       and receive -32,768 in I, Q or both. The generator stops unless every
+       component of every branch has at least four raw residuals at and
+       below -32,768
+   * - lambdas
+     - spaced words, adaptation of every branch from the first packet, which
+       gives LAMBDA_SHIFT 7, 9, 12 and 5 (a LAMBDA_BRANCH for branch 0 ahead
+       of LAMBDA, those for branches 1 to 3 behind it). Then LAMBDA_BRANCH for
+       branch 2 alone, seven packets that are not well formed (LAMBDA_SHIFT 4,
+       13 and 15, a reserved bit 4, 15, 18 or 55) and that would each switch
+       a branch off, LAMBDA for all, LAMBDA_BRANCH twice for one branch in a
+       packet, and a LAMBDA_BRANCH and a LAMBDA that land while the update
+       of branch 3 is in flight, after it has read its snapshot in every
+       timing corner. The generator stops unless every update uses the
+       planned shift and each of these changes the compared residuals:
+       LAMBDA_BRANCH winning over a later LAMBDA, each LAMBDA_BRANCH taken
+       for the next branch, each malformed packet taken, and either update
+       in flight taking the new shift
+   * - window
+     - fixed coefficients, no adaptation, COARSE 6 and INT_DELAY 1, 4, 7
+       and 11; branch 3 disabled from sample 121 and enabled again from
+       sample 169, which moves the alignment buffer window back by four
+       samples. Branch 3 then first reads sample 152, the oldest sample of
+       the window after sample 168. Release 1.3's RTL and the ECO both fail
+       the case: between words their window is one sample ahead of the
+       specification, so sample 152 has been invalidated and reads as
+       zero, and the residuals of branch 3 in words 297 to 301 (samples
+       169 to 173) differ. The generator stops unless sample 152 read as
+       zero changes the compared residuals of branch 3 from word 297 on
 
 Every residual that does not depend on timing inside the design is
 compared. The generator runs the model under several timing assumptions
