import numpy as np

import ifd_model

BEAMS = ifd_model.BEAMS
ROWS = np.array([i for i, _ in ifd_model.ENTRIES])
COLUMNS = np.array([j for _, j in ifd_model.ENTRIES])


def steering(rng, beam):
    # main lobe, first sidelobes and far sidelobes of the beam-port pattern
    distance = np.abs(np.arange(BEAMS) - beam)
    gains = np.where(distance == 0, 1.0,
                     np.where(distance == 1, rng.uniform(0.2, 0.5, BEAMS), rng.uniform(0.02, 0.1, BEAMS)))
    return gains * np.exp(2j * np.pi * rng.uniform(size=BEAMS))


def complex_gaussian(rng, shape, rms):
    return rms * (rng.normal(size=shape) + 1j * rng.normal(size=shape)) / np.sqrt(2)


def carrier(rng, count, beam, rms):
    return complex_gaussian(rng, count, rms)[:, None] * steering(rng, beam)[None, :]


def quantize(samples):
    real = np.clip(np.round(samples.real), -2048, 2047).astype(np.int64)
    imag = np.clip(np.round(samples.imag), -2048, 2047).astype(np.int64)
    return real, imag


def sample_lists(real, imag):
    return [list(zip(map(int, real[n]), map(int, imag[n]))) for n in range(real.shape[0])]


def products(real, imag):
    re = real[:, ROWS] * real[:, COLUMNS] + imag[:, ROWS] * imag[:, COLUMNS]
    im = imag[:, ROWS] * real[:, COLUMNS] - real[:, ROWS] * imag[:, COLUMNS]
    return re, im


def window_sums(real, imag):
    # Exact integer sums of one window, with sat32 applied after every vector as the lanes do.
    re, im = products(real, imag)
    limit_low, limit_high = -(1 << 31), (1 << 31) - 1
    if max(np.abs(np.cumsum(re, axis=0)).max(), np.abs(np.cumsum(im, axis=0)).max()) < limit_high:
        sums = np.stack([re.sum(axis=0), im.sum(axis=0)], axis=1)
        return [[int(a), int(b)] for a, b in sums], False
    total = np.stack([re[0], im[0]], axis=1)
    saturated = False
    for n in range(1, re.shape[0]):
        total = total + np.stack([re[n], im[n]], axis=1)
        clipped = np.clip(total, limit_low, limit_high)
        saturated |= bool((clipped != total).any())
        total = clipped
    return [[int(a), int(b)] for a, b in total], saturated


# SPREAD CARRIERS
MASK64 = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15
SPREAD_CASE_SEED = 11058                # the spread_carriers case, left unconverged by 4 sweeps
SPREAD_CASE_SOURCES = 6


class XorShift:
    def __init__(self, seed):
        self.state = (seed * GOLDEN + 1) & MASK64

    def next(self):
        s = self.state
        s ^= (s << 13) & MASK64
        s ^= s >> 7
        s ^= (s << 17) & MASK64
        self.state = s
        return s

    def uniform(self, limit):
        return self.next() % (2 * limit + 1) - limit


def spread_sources(seed, sources, length):
    # Source k has amplitude 250 >> k (6 dB below the one before) and a random steering vector
    # over all beams, sends one random QPSK symbol a vector, and every sample gets -1, 0 or +1
    # of noise. Integer arithmetic only, so the vectors are the same on any machine.
    rng = XorShift(seed)
    steering_vectors = []
    for k in range(sources):
        amplitude = max(1, 250 >> k)
        steering_vectors.append([(rng.uniform(amplitude), rng.uniform(amplitude)) for _ in range(BEAMS)])
    real = np.zeros((length, BEAMS), dtype=np.int64)
    imag = np.zeros((length, BEAMS), dtype=np.int64)
    for n in range(length):
        symbols = []
        for _ in range(sources):
            r = rng.next()
            symbols.append((1 if r & 1 else -1, 1 if r & 2 else -1))
        for beam in range(BEAMS):
            i_sum = sum(re * sr - im * si for (sr, si), vector in zip(symbols, steering_vectors)
                        for re, im in [vector[beam]])
            q_sum = sum(re * si + im * sr for (sr, si), vector in zip(symbols, steering_vectors)
                        for re, im in [vector[beam]])
            i_sum += rng.next() % 3 - 1
            q_sum += rng.next() % 3 - 1
            real[n, beam] = min(max(i_sum, -2048), 2047)
            imag[n, beam] = min(max(q_sum, -2048), 2047)
    return real, imag
