# Covariance accumulator and store

import random

from .fixed import fits, sat

PORTS = 8
ENTRIES = 36
SUBBANDS = 13
CARRIERS = 2
SET_SUBBANDS = CARRIERS * SUBBANDS

FIRST = 0
AVERAGE = 1

# Upper-triangle port pairs in entry order
ENTRY_PAIRS = tuple((p, q) for p in range(PORTS) for q in range(p, PORTS))


def entry_index(p, q):
    return 8 * p - p * (p - 1) // 2 + (q - p)


def entry_location(subband_index, entry):
    """Bank (0 to 3 within the set) and word address of an entry."""
    return entry % 4, 9 * subband_index + entry // 4


def beats_in_subband(subband):
    return 8 if subband == 12 else 16


def fold_shift(subband):
    return 4 if subband == 12 else 5


def unpack_beat(data):
    """Split a 256-bit beat into eight (I, Q) pairs of signed 16-bit values."""
    ports = []
    for p in range(PORTS):
        word = data >> (32 * p) & 0xFFFFFFFF
        i = word >> 16
        q = word & 0xFFFF
        ports.append((i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q))
    return ports


def pack_beat(ports):
    data = 0
    for p, (i, q) in enumerate(ports):
        data |= ((i & 0xFFFF) << 16 | (q & 0xFFFF)) << (32 * p)
    return data


def beat_products(ports):
    """The 36 products h_p conj(h_q) of a beat, 33 bits each."""
    products = []
    for p, q in ENTRY_PAIRS:
        ip, qp = ports[p]
        iq, qq = ports[q]
        products.append((ip * iq + qp * qq, qp * iq - ip * qq))
    return products


def fold_value(r, p, mode, first, shift, k):
    if mode == FIRST:
        value = p >> shift if first else r + (p >> shift)
    elif first:
        value = r - (r >> k) + (p >> (shift + k))
    else:
        value = r + (p >> (shift + k))
    assert fits(value, 35)
    return value


class CovarianceStore:
    """Two sets of 26 subbands of 36 entries, their flags and the run state."""

    def __init__(self, unknown_seed=None):
        self.unknown_seed = unknown_seed
        self.saturated = False
        self.reset()

    def reset(self):
        # Fill the banks with noise when asked, because contents are unknown after reset
        if self.unknown_seed is None:
            fill = lambda: (0, 0)
        else:
            rng = random.Random(self.unknown_seed)
            fill = lambda: (rng.randrange(-2**31, 2**31), rng.randrange(-2**31, 2**31))
        self.entries = [[[fill() for _ in range(ENTRIES)] for _ in range(SET_SUBBANDS)] for _ in range(2)]
        self.ideal = [[[0j] * ENTRIES for _ in range(SET_SUBBANDS)] for _ in range(2)]
        self.flags = [[False] * SET_SUBBANDS for _ in range(2)]
        self.accumulating = 0
        self.previous = None
        self.run_mode = FIRST
        self.run_count = 0

    @property
    def snapshot_set(self):
        return 1 - self.accumulating

    def end_run(self):
        self.previous = None

    def fold(self, ports, carrier, subband, k):
        """Fold one beat into the accumulating set; returns True if an entry clamped."""
        index = carrier * SUBBANDS + subband
        first = self.previous != (carrier, subband)
        if first:
            self.run_mode = AVERAGE if self.flags[self.accumulating][index] else FIRST
            self.run_count = 0
        self.previous = (carrier, subband)
        shift = fold_shift(subband)
        n_s = beats_in_subband(subband)
        clamped = False

        # Update every entry by read-modify-write
        stored = self.entries[self.accumulating][index]
        ideal = self.ideal[self.accumulating][index]
        for e, (p_re, p_im) in enumerate(beat_products(ports)):
            r_re, r_im = stored[e]
            new = []
            for r, p in ((r_re, p_re), (r_im, p_im)):
                value = fold_value(r, p, self.run_mode, first, shift, k)
                clamped |= value != sat(value, 32)
                new.append(sat(value, 32))
            stored[e] = tuple(new)

            # Ideal path without truncation or saturation
            product = complex(p_re, p_im) / (2 * n_s)
            if self.run_mode == FIRST:
                ideal[e] = product if first else ideal[e] + product
            else:
                base = ideal[e] - ideal[e] / 2**k if first else ideal[e]
                ideal[e] = base + product / 2**k

        # Set the flag on the n_s-th beat of the run
        self.run_count += 1
        if self.run_count == n_s:
            self.flags[self.accumulating][index] = True
        return clamped

    def swap(self):
        self.accumulating = 1 - self.accumulating
        self.flags[self.accumulating] = [False] * SET_SUBBANDS
        self.previous = None

    def snapshot(self):
        """Flags and entries of the snapshot set."""
        s = self.snapshot_set
        return list(self.flags[s]), self.entries[s], self.ideal[s]
