import numpy as np

import packets
from channel import Channel
from gen_cases import (CASES, GAP_IDLE, LAGS, SPACED_IDLE, TERMS, WORKLOAD_COARSE, WORKLOAD_DELAYS, Builder,
                       all_words, channel_delays, check_workload, coef_packets, delay_commands, gap_after, ideal,
                       lockstep_flags, paced_reference, random_samples, receive, reference_packets, write_case)
from ntc_model import Canceller, CoefficientUnit, split_word
from timeline import CORE_PERIOD, CORNERS, CVT_PERIOD, reset_times, simulate

# update interval limit of the workload checks and its resolution, one cvt_clk period
UPDATE_LIMIT = 90 * LAGS + 100
RESOLUTION = int(CVT_PERIOD / CORE_PERIOD) + 1

PACING_SEED = 81
PACING_COARSE = 4
# one INT_DELAY on every branch, so that the reference gap ends for all four in the same sample
PACING_DELAYS = ((3, 0), (3, 0), (3, 0), (3, 0))
PACING_LEAD = 128
PACING_BURST = 600            # back-to-back words from the origin
PACING_HOLDS = 80             # words ahead of the pause whose basis terms are all zero
PACING_PAUSE = 20             # idle cvt_clk cycles of the pause
PACING_AFTER = 400            # back-to-back words after the pause


class Release22Pacing(Canceller):
    """The lane of release 2.2, which paces first snapshots only."""

    def crowded(self, now):
        return False


def pacing_builder():
    random = np.random.default_rng(PACING_SEED)
    pause_after = PACING_BURST + PACING_HOLDS
    # sample pause_after + 1 is the first whose lag-0 term reads the reference again
    reach = PACING_COARSE + PACING_DELAYS[0][0] + 1
    gap = (pause_after + 1 - reach - PACING_HOLDS, pause_after + 1 - reach)
    channel = Channel(8192, channel_delays(PACING_COARSE, PACING_DELAYS), seed=PACING_SEED, gaps=(gap,))
    builder = Builder("pacing")
    commands = [packets.coarse(PACING_COARSE)] + delay_commands(PACING_DELAYS)
    commands += [packets.forgetting(5), packets.floor(64), packets.enable(0xF, 0)]
    builder.send(packets.config(commands), at=0.0)
    for packet in coef_packets(0, ideal(1.0)):
        builder.send(packet)
    for _ in range(127):
        builder.word(random_samples(random, 2000))
    builder.origin = builder.word(random_samples(random, 2000), slot=1, idle=GAP_IDLE)
    for n in range(1, pause_after + PACING_AFTER + 1):
        receive(builder, channel, PACING_PAUSE if n == pause_after + 1 else 0)
    paced_reference(builder, channel, PACING_LEAD, pause_after + PACING_AFTER + 256)
    builder.send(packets.config([packets.enable(0xF, 0xF)]), at=gap_after(builder, builder.origin - 1))
    builder.power.append((builder.index(300), 256, 2.0))
    return builder


def flag_gaps(result, b):
    """(core cycles, word, next word) from each res_update flag of branch b to the next, leaving out
    the gap from the first flag, which the workload checks count as the first update."""
    flagged = [k for k, (_, _, flags) in enumerate(result.residuals) if flags >> b & 1]
    return [((result.lane_times[k] - result.lane_times[j]) / CORE_PERIOD, j, k)
            for j, k in zip(flagged[1:], flagged[2:])]


def case_pacing():
    builder = pacing_builder()
    builder.checks.append(check_pacing)
    return write_case(builder)


def check_pacing(builder, results):
    pause = builder.index(PACING_BURST + PACING_HOLDS + 1)
    misses = []
    for result in results:
        gaps = [gap for b in range(4) for gap in flag_gaps(result, b)]
        longest = max(gaps)
        print(f"  corner {result.name}: longest update interval {longest[0]:.0f} cycles, flags of words "
              f"{longest[1]} and {longest[2]}")
        if longest[0] > UPDATE_LIMIT:
            misses.append(f"an interval of {longest[0]:.0f} cycles in corner {result.name}")

        # every update before the pause completes within it, and the last ones are hold updates
        lane = result.lane_times[pause] / CORE_PERIOD
        late = [n for n, _, _, trace in result.model.update_log
                if n < PACING_BURST + PACING_HOLDS + 1 and trace["done"] >= lane]
        holds = {kind for n, _, kind, _ in result.model.update_log
                 if PACING_BURST + PACING_HOLDS - 8 < n <= PACING_BURST + PACING_HOLDS}
        if late or holds != {"hold"}:
            misses.append(f"updates of samples {late} still in flight after the pause, or updates of kinds "
                          f"{sorted(holds)} ahead of it, in corner {result.name}")

    # release 2.2's lane: bunched snapshots in the start-up and all four at the first word after
    # the pause, each followed by an interval over the limit in the corners of the nominal and
    # the slower engine
    for corner in CORNERS:
        if corner.engine.interval < CORNERS[0].engine.interval:
            continue
        result = simulate(builder.words, builder.fronthaul(), builder.cvt_period, corner, canceller=Release22Pacing)
        over = [gap for b in range(4) for gap in flag_gaps(result, b) if gap[0] > UPDATE_LIMIT + RESOLUTION]
        start = [gap for gap in over if gap[2] < pause]
        after = [gap for gap in over if gap[1] == pause]
        print(f"  release 2.2 lane, corner {corner.name}: all four flag at the first word after the pause "
              f"{result.residuals[pause][2] == 0xF}, intervals over the limit "
              f"{[(round(gap), j, k) for gap, j, k in over]}")
        if not start or not after or result.residuals[pause][2] != 0xF:
            misses.append(f"release 2.2's intervals over the limit in corner {corner.name}")
    if misses:
        raise RuntimeError("pacing: " + "; ".join(misses))


FLUSH_SEED = 82
FLUSH_COARSE = 4
FLUSH_DELAYS = ((3, 0), (5, 4), (8, 9), (12, 13))
FLUSH_LEAD = 128
FLUSH_WORDS = (160, 120)      # words after the origin of each epoch
FLUSH_ADAPT_FROM = 40         # sample of the first epoch at which ADAPT_EN rises, with the reference there
FLUSH_LEAD_IN = 40            # words ahead of the second origin
# idle cvt_clk cycles ahead of cvt_rst_n falling and after it rises. On release 2.2's RTL the flush
# then starts 2 core cycles after the update of branch 3 offers its coefficient change, and the
# update completes 3 cycles after the flush ends (one cvt_clk cycle more or less misses either)
FLUSH_RESET = (28, 20)
FLUSH_GUARD = 100.0           # ns from the first word after the reset to the second epoch's reference
FLUSH_CVT_PERIOD = 2.857
FLUSH_IDLE = 1                # idle cvt_clk cycles between words, which keeps them within the lane's rate


def flush_builder(reset=FLUSH_RESET, name="flush"):
    random = np.random.default_rng(FLUSH_SEED)
    channel = Channel(8192, channel_delays(FLUSH_COARSE, FLUSH_DELAYS), seed=FLUSH_SEED)
    builder = Builder(name, cvt_period=FLUSH_CVT_PERIOD)
    commands = [packets.coarse(FLUSH_COARSE)] + delay_commands(FLUSH_DELAYS)
    commands += [packets.forgetting(5), packets.floor(64), packets.enable(0xF, 0)]
    builder.send(packets.config(commands), at=0.0)
    for packet in coef_packets(0, ideal(0.5)):
        builder.send(packet)
    builder.start(random, idle=FLUSH_IDLE)
    for _ in range(FLUSH_WORDS[0]):
        receive(builder, channel, FLUSH_IDLE)
    paced_reference(builder, channel, FLUSH_LEAD, FLUSH_WORDS[0] + 8)
    builder.send(packets.config([packets.enable(0xF, 0xF)]), at=builder.times[builder.index(FLUSH_ADAPT_FROM)])

    # second epoch, its reference from time 0 again once the reset is over
    builder.cvt_reset(*reset)
    first = builder.word(random_samples(random, 2000), idle=FLUSH_IDLE)
    for _ in range(FLUSH_LEAD_IN - 1):
        builder.word(random_samples(random, 2000), idle=FLUSH_IDLE)
    builder.origin = builder.word(random_samples(random, 2000), slot=1, idle=FLUSH_IDLE)
    for _ in range(FLUSH_WORDS[1]):
        receive(builder, channel, FLUSH_IDLE)
    last = len(builder.words) - 1
    for time, beats in reference_packets(channel, 0, FLUSH_WORDS[1] + 8):
        at = builder.times[min(last, builder.index(time - FLUSH_LEAD))] if time >= FLUSH_LEAD else None
        builder.send(beats, at=builder.times[first] + FLUSH_GUARD if time == 0 else at)
    return builder


class StaleThree(Release22Pacing):
    """Release 2.2, where the update of branch 3 is kept at the flush: its completion
    reaches the lane of the new epoch ahead of sample 1."""

    def reset_cvt(self, time=None):
        super().reset_cvt(time)
        if time is not None:
            self.first[3] = False


def case_flush():
    builder = flush_builder()
    builder.checks.append(check_flush)
    return write_case(builder)


def check_flush(builder, results):
    reset = next(k for k, word in enumerate(builder.words) if word.reset is not None)
    first = builder.origin + 1
    misses = []
    for result in results:
        fall, parsing = result.resets[0]
        fall /= CORE_PERIOD
        lane = result.lane_times[reset - 1] / CORE_PERIOD
        _, kept = result.model.flush_log[0]
        print(f"  corner {result.name}: reset {fall - lane:.0f} cycles after the last lane, updates kept at "
              f"the flush (branch, done) {[(b, round(done - fall)) for b, done in kept]}, res_update of "
              f"sample 1 {result.residuals[first][2]:x}")
        if parsing or fall - lane < 8:
            misses.append(f"the reset on a word or packet in corner {result.name}")
        if not kept:
            misses.append(f"no update kept at the flush in corner {result.name}")
        if result.residuals[first][2] != 0x7:
            misses.append(f"sample 1 without the first snapshots of branches 0 to 2 alone in corner {result.name}")

        # release 2.2's lane places the flags of the first epoch alike, so only the flush tells
        corner = next(c for c in CORNERS if c.name == result.name)
        paced = simulate(builder.words, builder.fronthaul(), builder.cvt_period, corner, canceller=Release22Pacing)
        if [r[2] for r in paced.residuals[:reset]] != [r[2] for r in result.residuals[:reset]]:
            misses.append(f"first epoch flags that depend on the pacing of later snapshots in corner {result.name}")

    expected = int((CASES / builder.name / "res.hex").read_text().split()[first], 16)
    stale = simulate(builder.words, builder.fronthaul(), builder.cvt_period, CORNERS[0], canceller=StaleThree)
    print(f"  completion of branch 3 ahead of sample 1: res_update {stale.residuals[first][2]:x}, compared "
          f"{expected >> 136 & 0xF:x}, expected {expected >> 132 & 0xF:x}")
    if (stale.residuals[first][2] ^ expected >> 132) & expected >> 136 & 0x8 == 0:
        misses.append("a completion of branch 3 ahead of sample 1")
    if misses:
        raise RuntimeError("flush: " + "; ".join(misses))


# The abandon case: the flush case's first epoch and reset, then four configuration packets, the
# first sent while cvt_rst_n is low, that turn adaptation off and rewrite set 0, the active set, of
# every branch, so that the second epoch runs on known coefficients and every residual from its origin on
# is compared. An update that had not offered its coefficient change by the flush is abandoned;
# where it finished instead, a change offered after the rewrite of its branch would stand.
ABANDON_SEND = 5.0            # ns from the fall of cvt_rst_n to the first packet's first beat
ABANDON_SCALE = 0.75          # the rewrite's coefficients, as a share of the ideal ones
ABANDON_ADAPT = 0             # ADAPT_EN of the second epoch


class AbandonLog(Canceller):
    """The model, logging the updates that each cvt reset abandons as (branch, done). Since the case
    never turns adaptation on again once it is off, the matrix of a branch with ADAPT_EN 0 and no
    update queued or in flight cannot reach a residual, and its residuals depend only on its
    coefficients."""

    def reset_core(self):
        self.abandon_log = []
        super().reset_core()

    def adaptation_state(self, b, phi):
        busy = any(snapshot.branch == b for snapshot, _ in self.engine_queue) or \
            any(snapshot.branch == b for _, snapshot, _ in self.in_flight)
        if self.adapt_enable >> b & 1 or busy:
            return super().adaptation_state(b, phi)
        if not self.branch_enable >> b & 1 or not any(i or q for i, q in phi):
            return None
        return hash(tuple(tuple(terms) for terms in self.coefficients[b]))

    def flushed_updates(self, time):
        kept = super().flushed_updates(time)
        if time is not None:
            self.abandon_log.append([(snapshot.branch, done) for done, snapshot, _ in self.in_flight
                                     if all(snapshot is not other for _, other, _ in kept)])
        return kept


class AbandonStands(AbandonLog):
    """A canceller that finishes the updates of the given branches that the flush abandons, so that
    their changes stand."""

    branches = ()

    def flushed_updates(self, time):
        kept = super().flushed_updates(time)
        if time is not None:
            for done, snapshot, result in self.in_flight:
                if snapshot.branch in self.branches and all(snapshot is not other for _, other, _ in kept):
                    snapshot.stale = True
                    kept.append((done, snapshot, result))
            kept.sort(key=lambda item: item[0])
        return kept


def case_abandon():
    builder = flush_builder(name="abandon")
    builder.canceller = AbandonLog
    _, fall, _ = reset_times(builder.words, builder.cvt_period)[0]
    values = ideal(ABANDON_SCALE)
    builder.send(packets.config([packets.enable(0xF, ABANDON_ADAPT)] + packets.coef_set(0, 0, values[0])),
                 at=fall + ABANDON_SEND)
    for b in range(1, 4):
        builder.send(packets.config(packets.coef_set(b, 0, values[b])))
    builder.checks.append(check_abandon)
    return write_case(builder)


def check_abandon(builder, results):
    misses = []
    lines = (CASES / builder.name / "res.hex").read_text().split()
    expected = [int(line, 16) for line in lines]
    second = [k for k in range(builder.origin + 1, len(builder.words))]
    if any(expected[k] >> 140 & 0xF != 0xF for k in second):
        misses.append("residuals of the second epoch that are not compared on every branch")
    shown = 0
    for result in results:
        kept = [b for b, _ in result.model.flush_log[0][1]]
        abandoned = result.model.abandon_log[0]
        fall = result.resets[0][0] / CORE_PERIOD
        kept_done = [done - fall for _, done in result.model.flush_log[0][1]]
        commits = [t / CORE_PERIOD - fall for t in result.config_times if t / CORE_PERIOD > fall]
        print(f"  corner {result.name}: kept (branch, done after the fall) "
              f"{[(b, round(d)) for b, d in zip(kept, kept_done)]}, abandoned (branch, offer after the fall) "
              f"{[(b, round(done - result.model.engine.commit - fall)) for b, done in abandoned]}, "
              f"rewrite committed {[round(c) for c in commits]} cycles after the fall")
        if not abandoned:
            misses.append(f"no update abandoned in corner {result.name}")
        if len(commits) != 4 or min(commits) <= max(kept_done, default=-1.0):
            misses.append(f"the rewrite not after the kept updates in corner {result.name}")
        # each abandoned update finished alone: its change must show where it lands after the rewrite
        # of its branch and must not where the rewrite comes later
        corner = next(c for c in CORNERS if c.name == result.name)
        for b, done in abandoned:
            variant = type("Stands", (AbandonStands,), {"branches": (b,)})
            stands = simulate(builder.words, builder.fronthaul(), builder.cvt_period, corner, canceller=variant)
            differ = [k for k in second if (stands.residuals[k][0] ^ expected[k]) & ((1 << 128) - 1)]
            after = len(commits) == 4 and done - fall > commits[b]
            print(f"    with the abandoned update of branch {b} finished: {len(differ)} words of the second "
                  f"epoch differ; its change lands {'after' if after else 'before'} the rewrite")
            if bool(differ) != after:
                misses.append(f"the abandoned update of branch {b} in corner {result.name}")
            shown += result.name == "nominal" and after
    if not shown:
        misses.append("no abandoned update that lands after its rewrite in the nominal corner")
    if misses:
        raise RuntimeError("abandon: " + "; ".join(misses))


DISABLED_SEED = 83
DISABLED_COARSE = 4
DISABLED_DELAYS = ((0, 0), (2, 5), (5, 8), (9, 13))
DISABLED_LEAD = 100
DISABLED_WORDS = 48


class DisabledPassLane(Canceller):
    """The lane of f7076b0, whose pass counts only while its branch has BRANCH_EN set."""

    def live_pass(self, b):
        return super().live_pass(b) and self.branch_enable >> b & 1 == 1


def disabled_builder():
    random = np.random.default_rng(DISABLED_SEED)
    channel = Channel(4096, channel_delays(DISABLED_COARSE, DISABLED_DELAYS), seed=DISABLED_SEED)
    builder = Builder("disabled")
    commands = [packets.coarse(DISABLED_COARSE)] + delay_commands(DISABLED_DELAYS)
    commands += [packets.forgetting(5), packets.enable(0x7, 0xF)]
    builder.send(packets.config(commands), at=0.0)
    for packet in coef_packets(0, ideal(0.5)):
        builder.send(packet)
    builder.start(random)
    for _ in range(DISABLED_WORDS):
        receive(builder, channel, SPACED_IDLE)
    paced_reference(builder, channel, DISABLED_LEAD, DISABLED_WORDS + 256)
    return builder


def case_disabled():
    builder = disabled_builder()
    builder.checks.append(check_disabled)
    return write_case(builder, expect_exact=all_words)


def check_disabled(builder, results):
    words = range(builder.origin + 1, len(builder.words))
    misses = []
    for result in results:
        wrong = [k for k in words if result.residuals[k][2] != lockstep_flags(builder.sample_time(k))]
        cancelled = [k for k in words if split_word(result.residuals[k][0])[3] != split_word(builder.words[k].data)[3]]
        if wrong:
            misses.append(f"res_update other than in lockstep from word {wrong[0]} in corner {result.name}")
        if cancelled:
            misses.append(f"branch 3 cancelled from word {cancelled[0]} in corner {result.name}")
    flagged = sum(results[0].residuals[k][2] >> 3 & 1 for k in words)
    print(f"  branch 3 flags in {flagged} of {len(words)} words, in every second word")

    # the pass of f7076b0's lane and release 2.2's pacing each move the flags of branch 3
    expected = [int(line, 16) for line in (CASES / builder.name / "res.hex").read_text().split()]
    for name, lane in (("f7076b0", DisabledPassLane), ("release 2.2", Release22Pacing)):
        other = simulate(builder.words, builder.fronthaul(), builder.cvt_period, CORNERS[0], canceller=lane)
        moved = [k for k in words if (other.residuals[k][2] ^ expected[k] >> 132) & expected[k] >> 136 & 0x8]
        others = sum(other.residuals[k][2] >> 3 & 1 for k in words)
        print(f"  lane of {name}: branch 3 flags in {others} words, compared res_update of branch 3 differs in "
              f"{len(moved)} words, the first {moved[:1]}")
        if len(moved) < len(words) // 4:
            misses.append(f"the flags of branch 3 on the lane of {name}")
    if misses:
        raise RuntimeError("disabled: " + "; ".join(misses))


COEFBURST_SEED = 84
COEFBURST_WORDS = 2100
COEFBURST_LEAD = 300
# (sample of the word that a burst follows, packets, branches named in turn), each burst midway
# between two sample packets
COEFBURST_BURSTS = ((532, 12, (3,)), (916, 18, (0,)), (1300, 24, (1,)), (1684, 24, (2, 0, 3, 1)))
COEFBURST_OFFSET = 20.0       # ns from that word to the first header of the burst


class Release23Unit(CoefficientUnit):
    """The coefficient unit and parser of release 2.3: the next COEF packet commits as soon as the
    held one is released, so an update waits for the end of the burst."""

    def commit_wait(self, packet, now):
        if self.coef_target(packet) is None:
            return None
        later = max([now] + [release for _, release in self.holds])
        self.now = now
        return None if later <= now + 1e-6 else later


def coefburst_builder(bursts=COEFBURST_BURSTS):
    random = np.random.default_rng(COEFBURST_SEED)
    channel = Channel(8192, channel_delays(WORKLOAD_COARSE, WORKLOAD_DELAYS), seed=COEFBURST_SEED)
    builder = Builder("coefburst")
    builder.canceller = CoefficientUnit
    commands = [packets.coarse(WORKLOAD_COARSE)] + delay_commands(WORKLOAD_DELAYS)
    builder.send(packets.config(commands + [packets.forgetting(5), packets.floor(64)]), at=0.0)
    for packet in coef_packets(0, ideal(1.0)):
        builder.send(packet)
    builder.send(packets.config([packets.enable(0xF, 0xF)]))
    builder.start(random)
    for _ in range(COEFBURST_WORDS):
        receive(builder, channel, 0)
    paced_reference(builder, channel, COEFBURST_LEAD, COEFBURST_WORDS + 512)

    # one-command packets into sets 1 to 15, sent back to back
    builder.bursts = []
    stored = 0
    for n, count, branches in bursts:
        beats = []
        for k in range(count):
            value = tuple(int(v) for v in random.integers(-8000, 8000, size=2))
            command = packets.coef(branches[k % len(branches)], 1 + stored % 15, k % TERMS, value)
            beats += packets.config([command])
            stored += 1
        builder.send(beats, at=builder.times[builder.index(n)] + COEFBURST_OFFSET)
        builder.bursts.append((n, count, branches))
    builder.power.append((builder.index(1000), 256, 2.0))
    builder.power.append((builder.index(1800), 256, 2.0))
    return builder


def case_coefburst():
    builder = coefburst_builder()
    builder.checks.append(check_workload(0))
    builder.checks.append(check_coefburst)
    return write_case(builder)


def burst_commits(builder, result):
    """Commit cycles of the packets of each burst, which follow the six packets of the start."""
    commits = []
    first = 6
    for _, count, _ in builder.bursts:
        commits.append([time / CORE_PERIOD for time in result.config_times[first:first + count]])
        first += count
    return commits


def burst_intervals(builder, result, commits):
    """Longest update interval of any branch whose flags enclose the commits of each burst."""
    gaps = [gap for b in range(4) for gap in flag_gaps(result, b)]
    longest = []
    for times in commits:
        around = [gap for gap in gaps if result.lane_times[gap[1]] / CORE_PERIOD <= times[-1]
                  and result.lane_times[gap[2]] / CORE_PERIOD >= times[0]]
        longest.append(max(around, default=(0, None, None)))
    return gaps, longest


def check_coefburst(builder, results):
    job = 3 * LAGS + 2
    misses = []
    if not builder.bursts:
        misses.append("no burst")
    for result in results:
        commits = burst_commits(builder, result)
        gaps, longest = burst_intervals(builder, result, commits)
        worst = max(gaps)
        spacing = [max(b - a for a, b in zip(times, times[1:])) for times in commits]
        held = [sum(1 for _, placed, _ in result.model.waits if times[0] <= placed <= times[-1]) for times in commits]
        print(f"  corner {result.name}: longest update interval {worst[0]:.0f} cycles (flags of words {worst[1]} and "
              f"{worst[2]}), commits of each burst at most {[round(s, 1) for s in spacing]} cycles apart, updates "
              f"held by a packet {held}")
        if worst[0] > UPDATE_LIMIT:
            misses.append(f"an interval of {worst[0]:.0f} cycles in corner {result.name}")
        for (n, count, _), times, gap in zip(builder.bursts, commits, spacing):
            # back to back: each packet commits once the one ahead is released
            if len(times) != count or gap > job + 2 or times[-1] - times[0] < (count - 1) * (job - 1):
                misses.append(f"the burst after sample {n} committing back to back in corner {result.name}")
        if result.name == CORNERS[0].name and 0 in held:
            misses.append("an update held by every burst in the nominal corner")

    # release 2.3 keeps every update waiting for the whole burst: the interval around every burst
    # of 18 packets or more is over the limit in the nominal corner, and one in every corner
    for corner in CORNERS:
        result = simulate(builder.words, builder.fronthaul(), builder.cvt_period, corner, canceller=Release23Unit)
        _, longest = burst_intervals(builder, result, burst_commits(builder, result))
        over = [gap > UPDATE_LIMIT + RESOLUTION for gap, _, _ in longest]
        print(f"  release 2.3 unit, corner {corner.name}: longest interval around each burst "
              f"{[(round(gap), j, k) for gap, j, k in longest]}")
        long_bursts = [o for o, (_, count, _) in zip(over, builder.bursts) if count >= 18]
        if not any(over) or (corner is CORNERS[0] and not all(long_bursts)):
            misses.append(f"release 2.3's intervals over the limit in corner {corner.name}")
    if misses:
        raise RuntimeError("coefburst: the case lacks " + "; ".join(misses))
