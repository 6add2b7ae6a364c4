# Floating-point ideal path

import numpy as np

from .frontend import ENTRY_PAIRS, SUBBANDS
from .report import cqi_count
from .transform import GROUPS, SLOT_PAIRS, beam_slot


def beam(m):
    return np.exp(2j * np.pi * m * np.arange(4) / 32)


def rank1_codeword(group, i2):
    v = beam(beam_slot(group, i2 // 4))
    return np.concatenate([v, 1j ** (i2 % 4) * v]) / np.sqrt(8)


def rank2_codeword(group, i2):
    if i2 < 8:
        j1 = j2 = i2 // 2
    else:
        j1, j2 = SLOT_PAIRS[i2 // 2 - 4]
    v1 = beam(beam_slot(group, j1))
    v2 = beam(beam_slot(group, j2))
    phi = 1j ** (i2 % 2)
    return np.array([np.concatenate([v1, phi * v1]), np.concatenate([v2, -phi * v2])]).T / 4


# Capacities closer than this (Q8) count as equal, because exact ties round either way
TIE = 1e-6

CODEBOOK_R1 = np.array([[rank1_codeword(g, i2) for i2 in range(16)] for g in range(GROUPS)])
CODEBOOK_R2 = np.array([[rank2_codeword(g, i2) for i2 in range(16)] for g in range(GROUPS)])


def gram_over_noise(entries):
    """Channel Gram matrix over the noise variance, from ideal stored entries."""
    r = np.zeros((8, 8), dtype=complex)
    for e, (p, q) in enumerate(ENTRY_PAIRS):
        r[p, q] = np.conj(entries[e]) / 256
        r[q, p] = entries[e] / 256
    return r / 16


def capacities(gram, rank):
    """Q8 capacities (256 log2) of every (group, i2) hypothesis."""
    if rank == 1:
        w = CODEBOOK_R1
        snr = np.einsum("gip,pq,giq->gi", w.conj(), gram, w).real
        return 256 * np.log2(1 + np.maximum(snr, 0))
    w = CODEBOOK_R2
    inner = np.einsum("gipk,pq,giql->gikl", w.conj(), gram, w)
    det = np.linalg.det(np.eye(2) + inner).real
    return np.maximum(256 * np.log2(np.maximum(det, 1e-30)), 0)


class IdealCarrier:
    def __init__(self, carrier, flags, entries, config):
        self.carrier = carrier
        self.flags = list(flags)
        self.has_data = any(flags)
        grams = {s: gram_over_noise(entries[carrier * SUBBANDS + s]) for s in range(SUBBANDS) if flags[s]}

        # Pass 1 under the masks
        self.pass1 = {}
        self.sums = {1: np.zeros(GROUPS), 2: np.zeros(GROUPS)}
        for s, gram in grams.items():
            for rank in (1, 2):
                caps = capacities(gram, rank)
                mask = config.i2_mask_of(rank, 1)
                for g in range(GROUPS):
                    self.pass1[(s, g, rank)] = self._best(caps[g], mask)
                    self.sums[rank][g] += self.pass1[(s, g, rank)][1]

        # W1 and rank
        best = None
        for rank in (1, 2):
            for g in range(GROUPS):
                allowed = config.rank_allowed(rank) and config.i1_mask_of(rank) >> g & 1
                if allowed and (best is None or self.sums[rank][g] > self.sums[best[0]][best[1]] + TIE):
                    best = (rank, g)
        self.no_candidate = best is None
        self.rank, self.i1 = best if self.has_data and best is not None else (1, 0)

        # Pass 2 and CQI
        self.i2 = [0] * SUBBANDS
        self.capacity = [0.0] * SUBBANDS
        self.cqi = [0] * SUBBANDS
        for s, gram in grams.items():
            caps = capacities(gram, self.rank)[self.i1]
            self.i2[s], self.capacity[s] = self._best(caps, config.i2_mask_of(self.rank, 2))
            self.cqi[s] = cqi_count(self.capacity[s], self.rank, config.cqi_th)
        total = sum(self.capacity)
        self.wideband_cqi = cqi_count(total, len(grams) * self.rank, config.cqi_th) if grams else 0

    @staticmethod
    def _best(caps, mask):
        best = None
        for i2 in range(16):
            if mask >> i2 & 1 and (best is None or caps[i2] > caps[best] + TIE):
                best = i2
        return (0, 0.0) if best is None else (best, float(caps[best]))


def ideal_report(flags, entries, config):
    return [IdealCarrier(c, flags[c * SUBBANDS:(c + 1) * SUBBANDS], entries, config) for c in range(2)]
