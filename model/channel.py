# Channel synthesis for tests and vectors

from dataclasses import dataclass

import numpy as np

# Noise variance per receive antenna, LSB^2
SIGMA2 = 2 ** 14


def steering(beam, cophase=1.0, polarization="AB"):
    """Port vector of a path: beam (fractional allowed) in A, co-phased copy in B."""
    v = np.exp(2j * np.pi * beam * np.arange(4) / 32)
    a = v if "A" in polarization else np.zeros(4)
    b = cophase * v if "B" in polarization else np.zeros(4)
    return np.concatenate([a, b])


@dataclass
class Path:
    beam: float
    snr: float
    cophase: complex = 1.0
    polarization: str = "AB"


def channel(paths, rng=None, fading=False):
    """2 x 8 channel whose Gram matrix over SIGMA2 has each path's SNR along its unit steering vector.

    Without fading, the first two paths get orthogonal receive vectors (a
    random unitary when rng is given), so they do not couple. Faded paths and
    any further path get complex Gaussian coefficients of the same mean power.
    """
    h = np.zeros((2, 8), dtype=complex)
    if rng is None:
        mixing = np.eye(2, dtype=complex)
    else:
        z = rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))
        mixing, _ = np.linalg.qr(z)
    for index, path in enumerate(paths):
        a = steering(path.beam, path.cophase, path.polarization)
        a = a / np.linalg.norm(a)
        if fading or index >= 2:
            coefficients = (rng.normal(size=2) + 1j * rng.normal(size=2)) / 2
        else:
            coefficients = mixing[:, index]
        h += np.sqrt(SIGMA2 * path.snr) * np.outer(coefficients, a.conj())
    return h


def quantize(row):
    values = []
    for x in row:
        i = int(np.clip(np.round(x.real), -32768, 32767))
        q = int(np.clip(np.round(x.imag), -32768, 32767))
        values.append((i, q))
    return values


def subband_beats(h, resource_blocks, rng=None, noise=0.0, spread=0.0):
    """Port lists of a subband's beats: per resource block, receive antenna 0 then 1.

    noise is the estimation error power relative to SIGMA2, and spread a
    relative random change of the channel from one resource block to the next.
    """
    beats = []
    for _ in range(resource_blocks):
        h_rb = h
        if spread:
            h_rb = h + spread * np.abs(h).mean() * (rng.normal(size=h.shape) + 1j * rng.normal(size=h.shape))
        for rx in range(2):
            row = h_rb[rx]
            if noise:
                scale = np.sqrt(SIGMA2 * noise / 2)
                row = row + scale * (rng.normal(size=8) + 1j * rng.normal(size=8))
            beats.append(quantize(row))
    return beats


def constant_beats(count, value):
    return [[value] * 8 for _ in range(count)]
