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
