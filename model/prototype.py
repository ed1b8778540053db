import functools
import math

import numpy as np

TAPS = 512
BRANCHES = 64
TAPS_PER_BRANCH = TAPS // BRANCHES
BRANCH_GAIN = 32767


def _window(name, index):
    phase = 2 * math.pi * index / (TAPS - 1)
    if name == "hamming":
        return 0.54 - 0.46 * math.cos(phase)
    if name == "blackman":
        return 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2 * phase)
    raise ValueError(name)


def _sinc(value):
    return 1.0 if value == 0 else math.sin(math.pi * value) / (math.pi * value)


def windowed_sinc(window, cutoff):
    """Float prototype; cutoff in channel spacings (0.5 is the channel edge)."""
    centre = (TAPS - 1) / 2
    bandwidth = 2 * cutoff / BRANCHES
    return [bandwidth * _sinc(bandwidth * (i - centre)) * _window(window, i) for i in range(TAPS)]


def branch_sums(coefficients):
    return np.asarray(coefficients, dtype=np.int64).reshape(TAPS_PER_BRANCH, BRANCHES).sum(axis=0)


def branch_peak_gain(coefficients, points=16384):
    """Largest |sum over p of c[p][n] exp(-j theta p)| over branches and theta.

    A full-scale tone of any frequency reaches a branch with this gain at
    most, so its branch output is at most 2047 times this over 4096.
    """
    taps = np.asarray(coefficients, dtype=np.float64).reshape(TAPS_PER_BRANCH, BRANCHES)
    theta = np.arange(points) * (2 * np.pi / points)
    rotation = np.exp(-1j * np.outer(theta, np.arange(TAPS_PER_BRANCH)))
    return float(np.abs(rotation @ taps).max())


def quantize(prototype):
    """Q1.15 coefficients with a branch peak gain of at most 32767."""
    scale = BRANCH_GAIN / branch_peak_gain(prototype)
    while True:
        coefficients = [math.floor(scale * value + 0.5) for value in prototype]
        if branch_peak_gain(coefficients) <= BRANCH_GAIN and max(coefficients) <= 32767:
            return coefficients
        scale *= 1 - 1e-5


PROTOTYPES = {
    "A": ("hamming", 0.5),
    "B": ("blackman", 0.4),
}


@functools.lru_cache(maxsize=None)
def _cached(name):
    window, cutoff = PROTOTYPES[name]
    return tuple(quantize(windowed_sinc(window, cutoff)))


def coefficients(name):
    return list(_cached(name))


def tap_matrix(name):
    """c[p][n] = h[64 p + n] as an array of shape (8, 64)."""
    return np.asarray(coefficients(name), dtype=np.int64).reshape(TAPS_PER_BRANCH, BRANCHES)
