from ntc_model import (SYNC, TYPE_SAMPLE, TYPE_CONFIG, OP_COARSE, OP_DELAY, OP_LAMBDA, OP_ENABLE,
                       OP_FLOOR, OP_STATE, OP_COEF, OP_LAMBDA_BRANCH, COEF_BRANCH_LSB, pack)


def header(kind, length, time=0):
    return (SYNC << 48) | (kind << 44) | (length << 32) | (time & 0xFFFFFFFF)


def coarse(value):
    return (OP_COARSE << 56) | value


def delay(branch, integer, fraction):
    return (OP_DELAY << 56) | (branch << 16) | (integer << 4) | fraction


def forgetting(shift):
    return (OP_LAMBDA << 56) | shift


def branch_forgetting(branch, shift):
    return (OP_LAMBDA_BRANCH << 56) | (branch << 16) | shift


def enable(branches, adapt):
    return (OP_ENABLE << 56) | (adapt << 4) | branches


def floor(value):
    return (OP_FLOOR << 56) | value


def state(slot, coefficient_set):
    return (OP_STATE << 56) | (coefficient_set << 16) | (slot & 0xFFFF)


def coef(branch, coefficient_set, term, value):
    return (OP_COEF << 56) | (branch << COEF_BRANCH_LSB) | (coefficient_set << 52) | (term << 48) | pack(*value)


def coef_set(branch, coefficient_set, values):
    return [coef(branch, coefficient_set, term, value) for term, value in enumerate(values)]


def config(commands):
    return [header(TYPE_CONFIG, len(commands))] + list(commands)


def samples(reference, start, stop, length=64):
    """Sample packets for times start to stop - 1 (start even, length beats each)."""
    beats = []
    time = start
    while time < stop:
        count = min(length, (stop - time + 1) // 2)
        beats.append(header(TYPE_SAMPLE, count, time))
        for p in range(count):
            low = pack(*reference(time + 2 * p))
            high = pack(*reference(time + 2 * p + 1))
            beats.append((high << 32) | low)
        time += 2 * count
    return beats
