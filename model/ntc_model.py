import math
import re
from pathlib import Path

import fine_delay_table

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ntc_pkg.sv"

SYNC = 0xA5C3
TYPE_SAMPLE = 1
TYPE_CONFIG = 2
SAMPLE_LENGTH_MAX = 128
CONFIG_LENGTH_MAX = 16
MAX_LEAD = 4096
BUFFER_SIZE = 1024
COARSE_MAX = 767
LAMBDA_RESET = 8
STATE_QUEUE_DEPTH = 4
SETS = 16

# a later snapshot waits while three outstanding ones are all younger than this, at every LAGS
PACE_AGE = 64

COEF_BRANCH_LSB = 32

OP_COARSE = 0x01
OP_DELAY = 0x02
OP_LAMBDA = 0x03
OP_ENABLE = 0x04
OP_FLOOR = 0x05
OP_STATE = 0x06
OP_COEF = 0x07
OP_LAMBDA_BRANCH = 0x08

P_BITS = 34
ACC_BITS = 40
P_FRAC = 20
P_INIT = 1 << 26
P_CAP = 1 << 32

DIAGONAL = 0
REAL = 1
IMAGINARY = 2


def package_lags():
    text = PACKAGE.read_text()
    match = re.search(r"parameter\s+int\s+LAGS\s*=\s*(\d+)\s*;", text)
    return int(match.group(1))


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sym16(value):
    return max(-32767, min(32767, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def split_word(data):
    return [unpack(data >> (32 * b)) for b in range(4)]


def join_word(samples):
    data = 0
    for b, (i, q) in enumerate(samples):
        data |= pack(i, q) << (32 * b)
    return data


# fine delay

FINE_DELAY_TABLE = tuple(tuple(fine_delay_table.coefficients(f)) for f in range(16))


def fine_delay(history, frac):
    coefficients = FINE_DELAY_TABLE[frac]
    total_i = sum(c * h[0] for c, h in zip(coefficients, history))
    total_q = sum(c * h[1] for c, h in zip(coefficients, history))
    return sat(rnd(total_i, 14), 16), sat(rnd(total_q, 14), 16)


# basis

def basis(sample):
    i, q = sample
    p2 = min(rnd(i * i + q * q, 15), 65535)
    p4 = rnd(p2 * p2, 16)
    third = (sat(rnd(i * p2, 16), 16), sat(rnd(q * p2, 16), 16))
    fifth = (sat(rnd(i * p4, 16), 16), sat(rnd(q * p4, 16), 16))
    return (i, q), third, fifth


# canceller lane

def lane_product(term, coefficient):
    a, b = term
    c, d = coefficient
    k1 = c * (a + b)
    k2 = a * (d - c)
    k3 = b * (c + d)
    return k1 - k3, k1 + k2


def lane_residual(received, phi, coefficients):
    sum_i = 0
    sum_q = 0
    for term, coefficient in zip(phi, coefficients):
        product_i, product_q = lane_product(term, coefficient)
        sum_i += product_i
        sum_q += product_q
    # symmetric, so that every residual can be negated without overflow
    return sym16(received[0] - rnd(sum_i, 13)), sym16(received[1] - rnd(sum_q, 13))


# matrix storage

def matrix_layout(terms):
    layout = []
    for i in range(terms):
        layout.append((DIAGONAL, i, i))
        for j in range(i + 1, terms):
            layout.append((REAL, i, j))
            layout.append((IMAGINARY, i, j))
    return tuple(layout)


def initial_matrix(terms):
    return [P_INIT if kind == DIAGONAL else 0 for kind, _, _ in matrix_layout(terms)]


def word_location(q, branch, lags):
    return q % lags, 64 * branch + q // lags


def matrix_to_complex(words, terms):
    matrix = [[0j] * terms for _ in range(terms)]
    for w, (kind, i, j) in zip(words, matrix_layout(terms)):
        value = w / (1 << P_FRAC)
        if kind == DIAGONAL:
            matrix[i][i] = complex(value, 0)
        elif kind == REAL:
            matrix[i][j] += value
            matrix[j][i] += value
        else:
            matrix[i][j] += 1j * value
            matrix[j][i] -= 1j * value
    return matrix


# rls update

def shifted_product(x, y):
    return (x * y) >> 13


class UpdateResult:
    def __init__(self, kind, words, dw=None, pending=False, trace=None):
        self.kind = kind
        self.words = words
        self.dw = dw
        self.pending = pending
        self.trace = trace or {}


def rls_update(words, u, e, shift, floor, pending):
    terms = len(u)
    layout = matrix_layout(terms)

    # hold
    energy = sum(abs(i) + abs(q) for i, q in u)
    if energy <= floor:
        return UpdateResult("hold", words, pending=pending)

    # reload
    if pending:
        return UpdateResult("reload", initial_matrix(terms))

    # g
    g_i = [0] * terms
    g_q = [0] * terms

    def accumulate(vector, index, value):
        vector[index] = sat(vector[index] + value, ACC_BITS)

    for word, (kind, i, j) in zip(words, layout):
        if kind == DIAGONAL:
            accumulate(g_i, i, shifted_product(word, u[i][0]))
            accumulate(g_q, i, shifted_product(word, u[i][1]))
        elif kind == REAL:
            accumulate(g_i, i, shifted_product(word, u[j][0]))
            accumulate(g_q, i, shifted_product(word, u[j][1]))
            accumulate(g_i, j, shifted_product(word, u[i][0]))
            accumulate(g_q, j, shifted_product(word, u[i][1]))
        else:
            accumulate(g_i, i, shifted_product(-word, u[j][1]))
            accumulate(g_q, i, shifted_product(word, u[j][0]))
            accumulate(g_i, j, shifted_product(word, u[i][1]))
            accumulate(g_q, j, shifted_product(-word, u[i][0]))
    g = [(sat(a, P_BITS), sat(b, P_BITS)) for a, b in zip(g_i, g_q)]

    # alpha
    lam = (1 << P_FRAC) - (1 << (P_FRAC - shift))
    alpha = lam + sum(shifted_product(gi, ui) + shifted_product(gq, uq)
                      for (gi, gq), (ui, uq) in zip(g, u))
    if alpha <= lam:
        return UpdateResult("reload", initial_matrix(terms), trace={"alpha": alpha, "g": g})

    # reciprocal
    zeros = ACC_BITS - alpha.bit_length()
    divisor = (alpha << zeros) >> 22
    reciprocal = ((1 << 35) - 1) // divisor

    # gain
    k = [(sat((gi * reciprocal) >> (37 - zeros), P_BITS),
          sat((gq * reciprocal) >> (37 - zeros), P_BITS)) for gi, gq in g]

    # coefficient change
    c, d = e
    dw = [(rnd(a * c + b * d, 18), rnd(a * d - b * c, 18)) for a, b in k]

    # block shift
    largest = max(max(abs(gi), abs(gq)) for gi, gq in g)
    block = max(0, largest.bit_length() - 18)
    gs = [(gi >> block, gq >> block) for gi, gq in g]

    # matrix
    new_words = []
    pending = False
    for word, (kind, i, j) in zip(words, layout):
        if kind == IMAGINARY:
            change = (k[i][1] * gs[j][0] - k[i][0] * gs[j][1]) >> (20 - block)
        else:
            change = (k[i][0] * gs[j][0] + k[i][1] * gs[j][1]) >> (20 - block)
        difference = word - change
        value = sat(difference + (difference >> shift), P_BITS)
        if kind == DIAGONAL and (value >= P_CAP or value <= 0):
            pending = True
        new_words.append(value)

    trace = {"alpha": alpha, "zeros": zeros, "reciprocal": reciprocal, "g": g, "k": k,
             "block": block, "energy": energy}
    return UpdateResult("update", new_words, dw, pending, trace)


# fronthaul commands

def command_well_formed(beat, lags):
    opcode = beat >> 56
    if opcode == OP_COARSE:
        return beat & ~((0xFF << 56) | 0x3FF) == 0 and (beat & 0x3FF) <= COARSE_MAX
    if opcode == OP_DELAY:
        return beat & ~((0xFF << 56) | (0x3 << 16) | 0x3FF) == 0
    if opcode == OP_LAMBDA:
        return beat & ~((0xFF << 56) | 0xF) == 0 and 5 <= (beat & 0xF) <= 12
    if opcode == OP_LAMBDA_BRANCH:
        return beat & ~((0xFF << 56) | (0x3 << 16) | 0xF) == 0 and 5 <= (beat & 0xF) <= 12
    if opcode == OP_ENABLE:
        return beat & ~((0xFF << 56) | 0xFF) == 0
    if opcode == OP_FLOOR:
        return beat & ~((0xFF << 56) | 0xFFFF) == 0
    if opcode == OP_STATE:
        return beat & ~((0xFF << 56) | 0xFFFFF) == 0
    if opcode == OP_COEF:
        fields = (0xFF << 56) | (0xFF << 48) | (0x3 << COEF_BRANCH_LSB) | 0xFFFFFFFF
        return beat & ~fields == 0 and ((beat >> 48) & 0xF) < 3 * lags
    return False


def parse_header(beat):
    sync = beat >> 48
    kind = (beat >> 44) & 0xF
    reserved = (beat >> 40) & 0xF
    length = (beat >> 32) & 0xFF
    time = beat & 0xFFFFFFFF
    if sync != SYNC or reserved != 0:
        return None
    if kind == TYPE_SAMPLE and 1 <= length <= SAMPLE_LENGTH_MAX:
        return kind, length, time
    if kind == TYPE_CONFIG and 1 <= length <= CONFIG_LENGTH_MAX and time == 0:
        return kind, length, time
    return None


class ConfigPacket:
    def __init__(self, commands):
        self.commands = commands

    def moves_window(self, branch_en):
        return moves_window(self.commands, branch_en)


# a commit of a packet with a COARSE or DELAY command, or an ENABLE command that changes the
# staged BRANCH_EN, blanks the buffer reads of its cycle and the two after it
WINDOW_OPCODES = (OP_COARSE, OP_DELAY)


def moves_window(commands, branch_en):
    staged = branch_en
    for command in commands:
        opcode = command >> 56
        if opcode in WINDOW_OPCODES:
            return True
        if opcode == OP_ENABLE:
            if command & 0xF != staged:
                return True
            staged = command & 0xF
    return False


class Landing:
    """Where a configuration commit in core cycle c falls among the buffer reads, each given as the
    index of the first read at or after a cycle: c - 10, from which the lane takes the new BRANCH_EN,
    c - 1, from which the fine delay takes the new FRAC_DELAY, c, c + 1, c + 2 and c + 3, from which
    the read is judged by the new COARSE, INT_DELAY and BRANCH_EN. With window set, the reads from
    c to c + 2 read zero."""

    def __init__(self, window, reads, gap=0):
        self.window = window
        self.lane, self.fine, self.first, self.second, self.third, self.new = reads
        self.gap = gap

    def reads(self):
        return self.lane, self.fine, self.first, self.second, self.third, self.new

    def blanked(self):
        return range(self.first, self.new) if self.window else range(0)

    def offset(self, index):
        """Cycle of read index against c, for a read from c to c + 2."""
        return (index >= self.second) + (index >= self.third)


class Snapshot:
    def __init__(self, branch, coefficient_set, u, e, time):
        self.branch = branch
        self.coefficient_set = coefficient_set
        self.u = u
        self.e = e
        self.time = time
        self.stale = False


# core cycles from the offer of an update's coefficient change to its done, and from the fall of
# cvt_rst_n to the last cycle in which an update can still offer it, both from the RTL at LAGS = 2
COMMIT_LEAD = 23
FLUSH_DELAY = 18


class EngineTiming:
    """Core cycles of the pipelined RLS engine, counted from the snapshot write."""

    def __init__(self, interval=62, latency=111, setup=8, hold=8, slot_busy=7, slot_lead=23, reload=34,
                 reload_busy=9, early_reload=68, commit=COMMIT_LEAD, flush=FLUSH_DELAY):
        self.interval = interval
        self.latency = latency
        self.commit = commit
        self.flush = flush
        self.setup = setup
        self.hold = hold
        self.slot_busy = slot_busy
        self.slot_lead = slot_lead
        self.reload = reload
        self.reload_busy = reload_busy
        self.early_reload = early_reload


class Canceller:
    def __init__(self, lags=None, engine=None):
        self.lags = lags if lags is not None else package_lags()
        self.terms = 3 * self.lags
        self.layout = matrix_layout(self.terms)
        self.engine = engine if engine is not None else EngineTiming()
        self.record_state = False
        self.lane_state = None
        self.reset_core()

    # resets

    def reset_core(self):
        self.coarse = 0
        self.int_delay = [0] * 4
        self.frac_delay = [0] * 4
        self.lambda_shift = [LAMBDA_RESET] * 4
        self.window_enable = 0
        self.adapt_enable = 0
        self.energy_floor = 0
        self.coefficients = [[[(0, 0)] * self.terms for _ in range(SETS)] for _ in range(4)]
        self.active_set = [0] * 4
        self.matrix = [initial_matrix(self.terms) for _ in range(4)]
        self.reload_pending = [False] * 4
        self.history = [[(0, 0)] * 4 for _ in range(4)]
        self.branch_enable = 0
        self.buffer = [None] * BUFFER_SIZE
        self.oldest = None
        self.update_log = []
        self.flush_log = []
        self.deferred_rises = []
        self.read_count = 0
        self.lane_count = 0
        self.bottom_entry = None
        self.landed = []
        self.blanked = set()
        self.reset_cvt()
        self.reset_fh()

    def reset_cvt(self, time=None):
        """A cvt reset, with time the core cycle at which cvt_rst_n falls (None drops every update in
        the engine, as a core reset does)."""
        # the parser drops the packet that it is reading (the interface, section Resets)
        self.packet = None
        self.origin_seen = False
        self.sample_time = 0
        self.slot_count = 0
        self.state_queue = []
        self.state_arrivals = 0
        self.lag_window = [[((0, 0), (0, 0), (0, 0))] * self.lags for _ in range(4)]
        self.armed = [True] * 4
        self.first = [True] * 4
        self.outstanding = [False] * 4
        self.taken_at = [None] * 4
        self.held = [False] * 4
        self.ticket = [False] * 4
        self.passed = [False] * 4
        self.engine_queue = []
        self.in_flight = self.flushed_updates(time)
        if time is not None:
            self.flush_log.append((time, [(snapshot.branch, done) for done, snapshot, _ in self.in_flight]))
        if not self.in_flight:
            self.front_free = -math.inf
            self.issue_free = -math.inf
        self.issued = None
        self.buffer = [None] * BUFFER_SIZE
        self.oldest = None
        self.move_window()
        # fine delay history is kept on purpose, see the specification's alignment buffer section

    def flushed_updates(self, time):
        """Updates that a cvt reset at core cycle time leaves to finish: those that complete or offer
        their coefficient change by the engine's flush. None of them completes for the lane."""
        if time is None:
            return []
        flush = time + self.engine.flush
        kept = []
        for done, snapshot, result in self.in_flight:
            if done <= flush or (result.kind == "update" and done - self.engine.commit <= flush):
                snapshot.stale = True
                kept.append((done, snapshot, result))
        return kept

    def reset_fh(self):
        self.packet = None

    # alignment buffer window

    def newest(self):
        return self.sample_time if self.origin_seen else 0

    def window_oldest(self):
        delays = [self.int_delay[b] for b in range(4) if self.window_enable >> b & 1]
        return self.newest() - self.coarse - max(delays, default=0) - 3

    def move_window(self):
        new = self.window_oldest()
        old = self.oldest
        self.oldest = new
        if old is None or new == old:
            return
        if abs(new - old) >= BUFFER_SIZE:
            leaving = range(old, old + BUFFER_SIZE)
        elif new > old:
            leaving = range(old, new)
        else:
            leaving = range(new + BUFFER_SIZE, old + BUFFER_SIZE)
        for time in leaving:
            entry = self.buffer[time % BUFFER_SIZE]
            if entry is not None and entry[0] == time:
                self.buffer[time % BUFFER_SIZE] = None

    def in_window(self, time):
        return self.oldest <= time <= self.oldest + BUFFER_SIZE - 1

    def read_reference(self, time):
        entry = self.buffer[time % BUFFER_SIZE]
        if entry is not None and entry[0] == time and self.in_window(time):
            return entry[1]
        return (0, 0)

    def write_reference(self, time, sample):
        if time >= self.oldest:
            self.buffer[time % BUFFER_SIZE] = (time, sample)

    # parser

    def unwrap(self, time32):
        reference = self.newest()
        return reference + signed(time32 - reference, 32)

    def offer_beat(self, beat):
        """Returns (taken, config) where config is a ConfigPacket completed by this beat."""
        if self.packet is None:
            header = parse_header(beat)
            if header is None:
                return True, None
            kind, length, time32 = header
            if kind == TYPE_SAMPLE:
                start = self.unwrap(time32)
                if start + 2 * length - 1 - self.newest() > MAX_LEAD:
                    return True, None
                self.packet = {"kind": kind, "length": length, "time": start, "beat": 0}
            else:
                self.packet = {"kind": kind, "length": length, "commands": []}
            return True, None

        packet = self.packet
        if packet["kind"] == TYPE_SAMPLE:
            time = packet["time"] + 2 * packet["beat"]
            if time + 1 > self.oldest + BUFFER_SIZE - 1:
                return False, None
            self.write_reference(time, unpack(beat))
            self.write_reference(time + 1, unpack(beat >> 32))
            packet["beat"] += 1
            if packet["beat"] == packet["length"]:
                self.packet = None
            return True, None

        packet["commands"].append(beat)
        if len(packet["commands"]) < packet["length"]:
            return True, None
        self.packet = None
        commands = packet["commands"]
        if not all(command_well_formed(c, self.lags) for c in commands):
            return True, None
        targets = {(c >> COEF_BRANCH_LSB & 0x3, c >> 52 & 0xF) for c in commands if c >> 56 == OP_COEF}
        if len(targets) > 1:
            return True, None
        return True, ConfigPacket(commands)

    def apply_config(self, packet, parts=("window", "fine", "lane")):
        """Applies the fields of the packet that belong to parts: window (COARSE, INT_DELAY and
        BRANCH_EN of the buffer reads), fine (FRAC_DELAY) and lane (every other field)."""
        window, fine, lane = ("window" in parts), ("fine" in parts), ("lane" in parts)
        coef_target = None
        coef_words = [(0, 0)] * self.terms
        for command in packet.commands:
            opcode = command >> 56
            if opcode == OP_ENABLE and window:
                self.window_enable = command & 0xF
            if opcode == OP_COARSE:
                if window:
                    self.coarse = command & 0x3FF
            elif opcode == OP_DELAY:
                branch = command >> 16 & 0x3
                if window:
                    self.int_delay[branch] = command >> 4 & 0x3F
                if fine:
                    self.frac_delay[branch] = command & 0xF
            elif not lane:
                continue
            elif opcode == OP_LAMBDA:
                self.lambda_shift = [command & 0xF] * 4
            elif opcode == OP_LAMBDA_BRANCH:
                self.lambda_shift[command >> 16 & 0x3] = command & 0xF
            elif opcode == OP_ENABLE:
                rising = (command >> 4 & 0xF) & ~self.adapt_enable
                self.branch_enable = command & 0xF
                self.adapt_enable = command >> 4 & 0xF
                for b in range(4):
                    # a branch with its update still outstanding is armed by that update
                    if rising >> b & 1 and self.outstanding[b]:
                        self.deferred_rises.append(b)
                    elif rising >> b & 1:
                        self.armed[b] = True
                        self.first[b] = True
                    if not self.adapt_enable >> b & 1:
                        self.held[b] = False
                        self.ticket[b] = False
                        self.passed[b] = False
            elif opcode == OP_FLOOR:
                self.energy_floor = command & 0xFFFF
            elif opcode == OP_STATE:
                if len(self.state_queue) < STATE_QUEUE_DEPTH:
                    self.state_queue.append((command & 0xFFFF, command >> 16 & 0xF, self.state_arrivals))
                self.state_arrivals += 1
            elif opcode == OP_COEF:
                coef_target = (command >> COEF_BRANCH_LSB & 0x3, command >> 52 & 0xF)
                coef_words[command >> 48 & 0xF] = unpack(command)
        if coef_target is not None:
            branch, coefficient_set = coef_target
            self.coefficients[branch][coefficient_set] = list(coef_words)
        if window:
            self.move_window()

    # configuration commits placed among the buffer reads

    def land(self, packet, landing):
        """Takes a packet whose commit falls where landing says. Each part is applied ahead of the
        first read that it reaches, the lane part ahead of the lane of that read."""
        if landing.lane < self.lane_count or landing.fine < self.read_count:
            raise ValueError(f"a commit lands at read {landing.lane}, after read {self.read_count - 1} was issued "
                             f"and the lane of read {self.lane_count - 1} computed")
        self.landed.append([packet, landing, set()])
        self.blanked.update(landing.blanked())
        self.take_landings(("lane", "fine", "window"))

    def take_landings(self, parts):
        for entry in self.landed:
            packet, landing, done = entry
            reach = {"lane": landing.lane <= self.lane_count, "fine": landing.fine <= self.read_count,
                     "window": landing.new <= self.read_count}
            due = [part for part in parts if part not in done and reach[part]]
            if due:
                self.apply_config(packet, due)
                done.update(due)
            # the RTL drops the old bottom entry only after a word's last read, so a window that
            # moves down before that read keeps it
            if "window" in due and self.bottom_entry is not None:
                bottom, entry = self.bottom_entry
                if entry is not None and entry[0] == bottom and self.in_window(bottom):
                    self.buffer[bottom % BUFFER_SIZE] = entry
        self.landed = [entry for entry in self.landed if len(entry[2]) < 3]

    # power states

    def marker(self):
        due = [entry for entry in self.state_queue if signed(entry[0] - self.slot_count, 16) <= 0]
        if not due:
            return
        self.state_queue = [entry for entry in self.state_queue if entry not in due]
        winner = max(due, key=lambda entry: (signed(entry[0] - self.slot_count, 16), entry[2]))
        for b in range(4):
            self.active_set[b] = winner[1]

    # rls engine

    def compute_update(self, snapshot):
        b = snapshot.branch
        return rls_update(self.matrix[b], snapshot.u, snapshot.e, self.lambda_shift[b],
                          self.energy_floor, self.reload_pending[b])

    def apply_update(self, snapshot, result=None, time=None):
        """Applies an update that completes at core cycle time (None: at the end of a word in lockstep)."""
        b = snapshot.branch
        if result is None:
            result = self.compute_update(snapshot)
        self.matrix[b] = result.words
        self.reload_pending[b] = result.pending
        if result.dw is not None:
            target = self.coefficients[b][snapshot.coefficient_set]
            self.coefficients[b][snapshot.coefficient_set] = [
                (sat(w[0] + dw[0], 16), sat(w[1] + dw[1], 16)) for w, dw in zip(target, result.dw)]
        self.update_log.append((snapshot.time, b, result.kind, result.trace))
        if snapshot.stale:
            return result

        self.armed[b] = True
        self.first[b] = False
        self.outstanding[b] = False
        self.held[b] = False
        if not any(self.ticket):
            waiting = [c for c in range(4) if self.held[c] and self.first[c]]
            if waiting:
                self.ticket[waiting[0]] = True
        return result

    def start_update(self, snapshot, ready):
        """Takes the snapshot into the engine and returns its completion cycle and result.

        The LAMBDA_SHIFT of the snapshot's branch and ENERGY_FLOOR are read here, so the result is
        computed at once."""
        timing = self.engine
        enter = max(ready, self.front_free)
        result = self.compute_update(snapshot)
        if result.kind == "hold":
            done = enter + timing.hold
            self.front_free = enter + timing.slot_busy
        elif result.kind == "reload" and "alpha" not in result.trace:
            begin = max(enter + timing.setup, self.issue_free)
            done = begin + timing.reload - timing.setup
            self.front_free = begin
            self.issue_free = max(self.issue_free, begin + timing.reload_busy)
        else:
            begin = max(enter + timing.setup, self.issue_free)
            length = timing.latency if result.kind == "update" else timing.early_reload
            done = begin + length - timing.setup
            # the next snapshot is read once this update starts its gain, ahead of its issue
            self.front_free = max(enter + timing.slot_busy, begin - timing.slot_lead)
            self.issue_free = begin + timing.interval
        result.trace = dict(result.trace, read=enter, done=done, shift=self.lambda_shift[snapshot.branch])
        return done, result

    def run_engine(self, until):
        """Completes every update that ends at or before core cycle `until` (None: all)."""
        while True:
            start = None
            if self.engine_queue:
                snapshot, ready = self.engine_queue[0]
                start = max(ready, self.front_free)
            finish = min((item[0] for item in self.in_flight), default=math.inf)
            if start is not None and start <= finish and (until is None or start <= until):
                self.engine_queue.pop(0)
                done, result = self.start_update(snapshot, ready)
                self.in_flight.append((done, snapshot, result))
                self.in_flight.sort(key=lambda item: item[0])
            elif self.in_flight and (until is None or finish <= until):
                done, snapshot, result = self.in_flight.pop(0)
                self.apply_update(snapshot, result, done)
            else:
                return

    # receive word

    def issue(self, slot):
        """Starts the reference pipeline for every branch of the next accepted word."""
        if not self.origin_seen:
            if slot:
                self.origin_seen = True
                self.sample_time = 0
                self.slot_count = 0
                self.move_window()
            self.issued = None
            return

        self.sample_time += 1
        bottom = self.oldest
        self.bottom_entry = (bottom, self.buffer[bottom % BUFFER_SIZE])
        self.move_window()
        terms = []
        for b in range(4):
            if self.landed:
                self.take_landings(("fine", "window"))
            m = self.sample_time - self.coarse - self.int_delay[b]
            if self.read_count in self.blanked:
                self.blanked.discard(self.read_count)
                sample = (0, 0)
            else:
                sample = self.read_reference(m)
            self.read_count += 1
            self.history[b] = [sample] + self.history[b][:3]
            y = fine_delay(self.history[b], self.frac_delay[b])
            self.lag_window[b] = [basis(y)] + self.lag_window[b][:-1]
            terms.append([self.lag_window[b][j // 3][j % 3] for j in range(self.terms)])
        self.bottom_entry = None
        self.issued = terms

    def lane(self, data, slot, time=None):
        """Computes the residual word of the word last issued.

        time is the core cycle at which branch 0 reaches the lane. With time None every
        queued update completes at once (lockstep)."""
        if self.issued is None:
            self.lane_state = [None] * 4
            return data, slot, 0
        if slot:
            self.slot_count = (self.slot_count + 1) & 0xFFFF
            self.marker()

        samples = split_word(data)
        residuals = []
        states = []
        flags = 0
        taken = []
        for b in range(4):
            if self.landed:
                self.take_landings(("lane",))
            if time is not None:
                self.run_engine(time + b)
            phi = self.issued[b]
            received = samples[b]
            coefficient_set = self.active_set[b]
            if self.branch_enable >> b & 1:
                residual = lane_residual(received, phi, self.coefficients[b][coefficient_set])
            else:
                residual = received
            residuals.append(residual)
            if self.record_state:
                states.append(self.adaptation_state(b, phi))
            self.lane_count += 1

            now = None if time is None else time + b
            if self.adapt_enable >> b & 1 and self.armed[b] and self.snapshot_allowed(b, now):
                self.armed[b] = False
                self.first[b] = False
                self.held[b] = False
                self.ticket[b] = False
                self.passed[b] = False
                self.outstanding[b] = True
                self.taken_at[b] = now
                flags |= 1 << b
                u = [(i >> 2, q >> 2) for i, q in phi]
                e = (residual[0] >> 4, residual[1] >> 4)
                snapshot = Snapshot(b, coefficient_set, u, e, self.sample_time)
                if time is None:
                    taken.append(snapshot)
                else:
                    self.engine_queue.append((snapshot, time + b + 8))

        # lockstep: the word's snapshots are outstanding until its end, where their updates complete
        for snapshot in taken:
            self.apply_update(snapshot)
        self.issued = None
        self.lane_state = states
        return join_word(residuals), slot, flags

    def snapshot_allowed(self, b, now=None):
        """Pacing of snapshots, see the specification's snapshot section. now is the core cycle at
        which the sample of branch b enters the lane, None in lockstep."""
        if self.first[b]:
            if not self.ticket[b] and sum(self.outstanding) >= 3:
                self.held[b] = True
                return False
            return True

        # held while crowded, the first branch so held taking the pass
        if self.crowded(now):
            if not any(self.live_pass(c) for c in range(4)):
                self.passed[b] = True
            return False

        # yield to a ticket, and to a pass holder ahead of the third young snapshot
        if any(self.ticket[c] and self.armed[c] and self.adapt_enable >> c & 1 for c in range(4)):
            return False
        return not (self.crowding(now) and any(self.live_pass(c) for c in range(4) if c != b))

    def outstanding_ages(self, now):
        """Count of outstanding snapshots and whether all of them were taken fewer than PACE_AGE
        cycles before now. In lockstep (now None) every outstanding snapshot is young."""
        taken = [self.taken_at[c] for c in range(4) if self.outstanding[c]]
        return len(taken), now is None or all(now - t < PACE_AGE for t in taken)

    def crowded(self, now):
        count, young = self.outstanding_ages(now)
        return count >= 3 and young

    def crowding(self, now):
        count, young = self.outstanding_ages(now)
        return count == 2 and young

    def live_pass(self, b):
        return self.passed[b] and self.armed[b] and self.adapt_enable >> b & 1 == 1

    def adaptation_state(self, b, phi):
        """What the residual of branch b may depend on beyond its inputs, None if nothing."""
        if not self.branch_enable >> b & 1 or not any(i or q for i, q in phi):
            return None
        return hash((tuple(tuple(terms) for terms in self.coefficients[b]), tuple(self.matrix[b]),
                     self.reload_pending[b]))

    def commit_wait(self, packet, now):
        """Core cycle to which the commit of packet at cycle now is put off, None to commit now."""
        return None

    def receive(self, data, slot, time=None):
        self.issue(slot)
        return self.lane(data, slot, time)


class CoefficientUnit(Canceller):
    """The lane with the holds of the coefficient unit. A COEF packet for a set that is not active
    is held until its store job has written it, and the next COEF packet commits only after that.
    An update whose coefficient change is offered while a packet is held is placed when the packet
    is released, and the next COEF packet waits until it is placed. The set in the shadow registers
    is taken as stored, which holds while no STATE entry brings a set in."""

    def reset_core(self):
        self.holds = []
        self.waits = []
        super().reset_core()

    def store_job(self):
        return 3 * self.lags + 2

    def coef_target(self, packet):
        for command in packet.commands:
            if command >> 56 == OP_COEF:
                return command >> COEF_BRANCH_LSB & 0x3, command >> 52 & 0xF
        return None

    def held_until(self, cycle):
        return next((release for commit, release in self.holds if commit <= cycle < release), None)

    def waiting(self):
        """In-flight ordinary updates as (offer, placement) of their coefficient change."""
        found = []
        for done, snapshot, result in self.in_flight:
            if result.kind == "update" and not snapshot.stale:
                found.append((result.trace["offer"], done - self.engine.commit))
        return found

    def commit_wait(self, packet, now):
        if self.coef_target(packet) is None:
            return None
        later = max([now] + [release for _, release in self.holds])
        moved = True
        while moved:
            moved = False
            for offer, placed in self.waiting():
                if offer < placed and offer <= later <= placed:
                    later = placed + 1
                    moved = True
        self.now = now
        return None if later <= now + 1e-6 else later

    def apply_config(self, packet, parts=("window", "fine", "lane")):
        target = self.coef_target(packet)
        if target is not None and "lane" in parts and target[1] != self.active_set[target[0]]:
            commit = self.now
            release = commit + self.store_job()
            self.holds.append((commit, release))
            self.hold_updates(commit, release)
        super().apply_config(packet, parts)

    def hold_updates(self, commit, release):
        """Moves the completion of every update placed while a packet is held to its release."""
        moved = []
        for done, snapshot, result in self.in_flight:
            placed = done - self.engine.commit
            if result.kind == "update" and not snapshot.stale and commit <= placed < release:
                done += release - placed
                result.trace["done"] = done
                self.waits.append((snapshot.branch, placed, release))
            moved.append((done, snapshot, result))
        self.in_flight = sorted(moved, key=lambda item: item[0])

    def start_update(self, snapshot, ready):
        done, result = super().start_update(snapshot, ready)
        offer = done - self.engine.commit
        result.trace["offer"] = offer
        if result.kind == "update":
            release = self.held_until(offer)
            if release is not None:
                done += release - offer
                result.trace["done"] = done
                self.waits.append((snapshot.branch, offer, release))
        return done, result
