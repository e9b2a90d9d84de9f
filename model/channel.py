import numpy as np

FULL_SCALE = 32768

# leakage memory polynomial, rows are lags 0 to 2, columns orders 1, 3 and 5
LEAKAGE_SHAPE = np.array([
    [1.0, -0.55 + 0.20j, 0.30 - 0.12j],
    [0.22 - 0.10j, 0.08 + 0.05j, -0.04j],
    [-0.06 + 0.03j, 0.03j, 0.015],
])

BRANCH_GAINS = (0.10 * np.exp(0.3j), 0.085 * np.exp(-1.9j), 0.12 * np.exp(2.6j), 0.07 * np.exp(-0.7j))


def quantize(values):
    scaled = np.round(np.asarray(values) * FULL_SCALE)
    i = np.clip(scaled.real, -32768, 32767).astype(np.int64)
    q = np.clip(scaled.imag, -32768, 32767).astype(np.int64)
    return i, q


def to_complex(i, q):
    return (np.asarray(i) + 1j * np.asarray(q)) / FULL_SCALE


def multicarrier(length, random, level_db, bandwidth=0.4, clip=0.9, order=16):
    """Band-limited 16QAM (or QPSK) multicarrier signal, periodic in `length` samples."""
    bins = np.fft.fftfreq(length)
    used = np.abs(bins) < bandwidth / 2
    used[0] = False
    side = int(round(np.sqrt(order)))
    levels = np.arange(side) * 2 - (side - 1)
    symbols = random.choice(levels, length) + 1j * random.choice(levels, length)
    spectrum = np.where(used, symbols, 0)
    signal = np.fft.ifft(spectrum)
    signal *= np.sqrt(10 ** (level_db / 10) / np.mean(np.abs(signal) ** 2))
    magnitude = np.abs(signal)
    over = magnitude > clip
    signal[over] *= clip / magnitude[over]
    return signal


def fractional_delay(signal, delay):
    """Delays a periodic sequence by `delay` samples with band-limited interpolation."""
    frequencies = np.fft.fftfreq(len(signal))
    return np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * frequencies * delay))


def memory_polynomial(signal, coefficients):
    out = np.zeros(len(signal), dtype=complex)
    for lag in range(coefficients.shape[0]):
        shifted = np.roll(signal, lag)
        power = np.abs(shifted) ** 2
        for order in range(coefficients.shape[1]):
            out += coefficients[lag, order] * shifted * power ** order
    return out


def ideal_coefficients(branch, lags):
    """Lane coefficients (13 fraction bits) that reproduce the leakage of a branch."""
    shape = LEAKAGE_SHAPE * BRANCH_GAINS[branch]
    words = []
    for lag in range(lags):
        for order, scale in enumerate((1, 2, 4)):
            value = shape[lag, order] * scale if lag < shape.shape[0] else 0
            words.append((int(np.clip(round(value.real * 8192), -32768, 32767)),
                          int(np.clip(round(value.imag * 8192), -32768, 32767))))
    return words


class Channel:
    """Neighbor transmit signal, its leakage into four receive branches, and the wanted signal.

    Reference sample t is the neighbor's baseband at sample time t. Receive sample n of
    branch b holds the leakage of the reference delayed by delays[b] samples, plus the
    wanted uplink signal and noise."""

    def __init__(self, length, delays, seed=1, level_db=-8.0, wanted_db=-60.0, noise_db=-68.0,
                 gaps=(), gain_scale=1.0):
        random = np.random.default_rng(seed)
        self.length = length
        self.delays = tuple(delays)

        reference = multicarrier(length, random, level_db)
        for start, stop in gaps:
            reference[start:stop] = 0
        self.reference_i, self.reference_q = quantize(reference)
        sent = to_complex(self.reference_i, self.reference_q)

        self.leakage = []
        self.received_i = []
        self.received_q = []
        for b, delay in enumerate(self.delays):
            delayed = fractional_delay(sent, delay)
            leakage = memory_polynomial(delayed, LEAKAGE_SHAPE * BRANCH_GAINS[b] * gain_scale)
            wanted = multicarrier(length, random, wanted_db, bandwidth=0.15, order=4)
            noise = (random.standard_normal(length) + 1j * random.standard_normal(length))
            noise *= np.sqrt(10 ** (noise_db / 10) / 2)
            i, q = quantize(leakage + wanted + noise)
            self.leakage.append(leakage)
            self.received_i.append(i)
            self.received_q.append(q)

    def reference(self, t):
        t %= self.length
        return int(self.reference_i[t]), int(self.reference_q[t])

    def received(self, n):
        n %= self.length
        return [(int(self.received_i[b][n]), int(self.received_q[b][n])) for b in range(4)]

    def leakage_power(self, b, start, stop):
        """Leakage power in LSB squared per component."""
        section = self.leakage[b][start % self.length:stop % self.length or None]
        return float(np.mean(np.abs(section) ** 2) * FULL_SCALE ** 2 / 2)
