import math

from ntc_model import Canceller, EngineTiming

CORE_PERIOD = 0.7407
FH_PERIOD = 2.56
CVT_PERIOD = 4.069
FIFO_DEPTH = 64
IDLE_RX_MAX = 127
IDLE_FH_MAX = 255

# cvt_clk cycles that a cvt reset holds cvt_rst_n low, the minimum of the interface's Resets section
CVT_RESET_CYCLES = 4

# lane cycle of the reference read ahead of branch 0 in the lane
ISSUE_LEAD = 12


class Timing:
    """Delays (ns) and engine cycles of one timing corner."""

    def __init__(self, name, lane, beat, config, engine):
        self.name = name
        self.lane = lane
        self.beat = beat
        self.config = config
        self.engine = engine


# engine corners around the update interval and latency of the RTL at LAGS = 2
ENGINE_NOMINAL = EngineTiming(interval=62, latency=112, hold=8, slot_busy=7, reload=34, early_reload=68)
ENGINE_FAST = EngineTiming(interval=58, latency=103, hold=7, slot_busy=6, reload=24, early_reload=55)
ENGINE_SLOW = EngineTiming(interval=66, latency=119, hold=9, slot_busy=8, reload=44, early_reload=85)

CORNERS = (
    Timing("nominal", lane=20.0, beat=8.0, config=30.0, engine=ENGINE_NOMINAL),
    Timing("early", lane=8.0, beat=3.0, config=2.0, engine=ENGINE_FAST),
    Timing("late", lane=70.0, beat=25.0, config=110.0, engine=ENGINE_SLOW),
    Timing("words early", lane=8.0, beat=25.0, config=110.0, engine=ENGINE_SLOW),
    Timing("words late", lane=70.0, beat=3.0, config=2.0, engine=ENGINE_FAST),
)


class Word:
    """A receive word after idle cvt_clk cycles. With reset set to (before, after), a cvt reset
    comes ahead of those idle cycles: before idle cycles, CVT_RESET_CYCLES cycles with cvt_rst_n
    low, and after more idle cycles."""

    def __init__(self, idle, slot, data, reset=None):
        self.idle = idle
        self.slot = slot
        self.data = data
        self.reset = reset

    def cycles(self):
        extra = 0 if self.reset is None else self.reset[0] + CVT_RESET_CYCLES + self.reset[1]
        return extra + self.idle + 1


class Beat:
    def __init__(self, idle, data):
        self.idle = idle
        self.data = data


def offer_times(words, cvt_period):
    times = []
    cycle = 0
    for word in words:
        cycle += word.cycles()
        times.append(cycle * cvt_period)
    return times


def reset_times(words, cvt_period):
    """(word index, time cvt_rst_n falls, time it rises) of each cvt reset, in ns."""
    resets = []
    cycle = 0
    for index, word in enumerate(words):
        if word.reset is not None:
            fall = (cycle + word.reset[0] + 1) * cvt_period
            resets.append((index, fall, fall + CVT_RESET_CYCLES * cvt_period))
        cycle += word.cycles()
    return resets


class Result:
    def __init__(self, name):
        self.name = name
        self.residuals = []
        self.lane_times = []
        self.config_times = []
        self.beat_times = []
        self.update_log = []
        self.active_sets = []
        self.states = []
        self.resets = []
        self.landed = []
        self.model = None


def simulate(words, beats, cvt_period, timing, lags=None, canceller=Canceller, landings=None):
    """Runs the model against the bench's stimulus with one set of delays.

    A cvt reset resets the model's receive side when cvt_rst_n falls, after the lanes, beats
    and configuration packets that come before that time; result.resets holds, for each one,
    whether a packet was still being parsed then. canceller is the model class.

    With landings, a list of ntc_model.Landing in commit order, each configuration packet is
    placed among the buffer reads where its landing says instead of after the corner's delay.
    Where a word's reads need a packet that the corner has not parsed yet, the beats up to it
    are parsed ahead of their time; result.landed holds the time at which each packet was
    parsed."""
    model = canceller(lags=lags, engine=timing.engine)
    model.record_state = True
    result = Result(timing.name)
    result.model = model
    offered = offer_times(words, cvt_period)
    resets = reset_times(words, cvt_period)

    taken = []
    parsed = []
    configs = []
    word_index = 0
    beat_index = 0
    lane_time = -math.inf
    beat_ready = None
    blocked = False
    held_until = -math.inf

    def head_beat_time():
        j = beat_index
        previous = taken[j - 1] if j else 0.0
        accept = previous + (beats[j].idle + 1) * FH_PERIOD
        if j >= FIFO_DEPTH:
            accept = max(accept, parsed[j - FIFO_DEPTH] + 2 * FH_PERIOD)
        ready = accept + timing.beat
        if parsed:
            ready = max(ready, parsed[-1] + CORE_PERIOD)
        return accept, ready

    def take_beat():
        nonlocal beat_index, beat_ready, blocked, held_until
        ok, packet = model.offer_beat(beats[beat_index].data)
        if not ok:
            blocked = True
            return
        accept, ready = beat_ready
        taken.append(accept)
        parsed.append(ready)
        result.beat_times.append(ready)
        if packet is not None and landings is not None:
            if len(result.landed) >= len(landings):
                raise RuntimeError(f"corner {timing.name}: more configuration packets than landings")
            model.land(packet, landings[len(result.landed)])
            result.landed.append(ready)
        elif packet is not None:
            configs.append((max(ready + timing.config, held_until), packet))
            configs.sort(key=lambda item: item[0])
        beat_index += 1
        beat_ready = None

    def parse_landed(part, reads):
        """Parses ahead until every packet whose part lands before read index reads is taken."""
        nonlocal beat_ready, blocked
        while len(result.landed) < len(landings) and getattr(landings[len(result.landed)], part) < reads:
            blocked = False
            if beat_index < len(beats):
                if beat_ready is None:
                    beat_ready = head_beat_time()
                take_beat()
            else:
                blocked = True
            if blocked:
                raise RuntimeError(f"corner {timing.name}: configuration packet {len(result.landed)} lands "
                                   f"ahead of read {reads} and is not parsed by then")

    while word_index < len(words) or beat_index < len(beats) or configs:
        next_word = math.inf
        if word_index < len(words):
            next_word = max(offered[word_index] + timing.lane, lane_time + 4 * CORE_PERIOD)
        next_beat = math.inf
        if beat_index < len(beats):
            if beat_ready is None:
                beat_ready = head_beat_time()
            if not blocked:
                next_beat = beat_ready[1]
        next_config = configs[0][0] if configs else math.inf
        next_reset = resets[0][1] if resets else math.inf
        if word_index >= len(words) and next_config == math.inf and (blocked or next_beat == math.inf):
            break

        if next_reset < min(next_config, next_beat, next_word):
            resets.pop(0)
            model.run_engine(next_reset / CORE_PERIOD)
            result.resets.append((next_reset, model.packet is not None))
            model.reset_cvt(next_reset / CORE_PERIOD)
        elif next_config <= next_beat and next_config <= next_word:
            time, packet = configs.pop(0)
            model.run_engine(time / CORE_PERIOD)
            later = model.commit_wait(packet, time / CORE_PERIOD)
            if later is not None:
                # the parser commits in order, so the packets behind wait as well
                held_until = later * CORE_PERIOD
                configs = [(held_until, packet)] + [(max(t, held_until), p) for t, p in configs]
                continue
            model.apply_config(packet)
            result.config_times.append(time)
            if blocked:
                blocked = False
                beat_ready = (beat_ready[0], time + CORE_PERIOD)
        elif next_beat <= next_word:
            take_beat()
        else:
            lane_time = next_word
            word = words[word_index]
            logged = len(model.update_log)
            if landings is None:
                residual = model.receive(word.data, word.slot, lane_time / CORE_PERIOD)
            else:
                if model.origin_seen:
                    parse_landed("fine", model.read_count + 4)
                model.issue(word.slot)
                parse_landed("lane", model.read_count)
                residual = model.lane(word.data, word.slot, lane_time / CORE_PERIOD)
            result.residuals.append(residual)
            result.lane_times.append(lane_time)
            result.update_log.append(model.update_log[logged:])
            result.active_sets.append(tuple(model.active_set))
            result.states.append(model.lane_state)
            word_index += 1
            if blocked:
                blocked = False
                beat_ready = (beat_ready[0], lane_time + CORE_PERIOD)
    model.run_engine(None)
    result.taken = taken
    return result
