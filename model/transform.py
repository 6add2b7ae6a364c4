# Beam transform and group terms

from .fixed import cmul, sat
from .frontend import ENTRIES, ENTRY_PAIRS, entry_index

BEAMS = 32
GROUPS = 16
TERMS_PER_GROUP = 40

# Slot pairs of a group, in term and i2 order
SLOT_PAIRS = ((0, 1), (1, 2), (0, 3), (1, 3))


def load_snapshot(entries, flagged):
    """Snapshot register contents: 36 (I, Q) entries of 20 bits."""
    if not flagged:
        return [(0, 0)] * ENTRIES
    return [(sat(i >> 8, 20), sat(q >> 8, 20)) for i, q in entries]


def hermitian(snapshot):
    """8 x 8 matrix R of (I, Q) pairs, with R[p][q] = conj(X(p, q)) for p <= q."""
    matrix = [[None] * 8 for _ in range(8)]
    for e, (p, q) in enumerate(ENTRY_PAIRS):
        i, q_part = snapshot[e]
        matrix[q][p] = (i, q_part)
        matrix[p][q] = (i, -q_part)
    return matrix


def beam_slot(group, slot):
    return (2 * group + slot) % BEAMS


def column_vector(block, m):
    y = []
    for row in block:
        real = 0
        imag = 0
        for p in range(4):
            a, b = cmul(row[p], (m * p) % 32)
            real += a
            imag += b
        y.append((real, imag))
    return y


def inner_product(m, y):
    real = 0
    imag = 0
    for p in range(4):
        a, b = cmul(y[p], (-m * p) % 32)
        real += a
        imag += b
    return real, imag


def term(value):
    return sat(value >> 2, 16)


class BeamTerms:
    """Column vectors and terms of one snapshot, formed on demand and kept."""

    def __init__(self, snapshot):
        r = hermitian(snapshot)
        self.blocks = {
            "AA": [row[0:4] for row in r[0:4]],
            "BB": [row[4:8] for row in r[4:8]],
            "AB": [row[4:8] for row in r[0:4]],
        }
        self._vectors = {}
        self._beams = {}
        self._pairs = {}

    def vectors(self, m):
        if m not in self._vectors:
            y_aa = column_vector(self.blocks["AA"], m)
            y_bb = column_vector(self.blocks["BB"], m)
            y_ab = column_vector(self.blocks["AB"], m)
            y_d = [(a[0] - b[0], a[1] - b[1]) for a, b in zip(y_aa, y_bb)]
            self._vectors[m] = {"AA": y_aa, "BB": y_bb, "AB": y_ab, "D": y_d}
        return self._vectors[m]

    def beam(self, m):
        """P_A, P_B, C_I, C_Q of beam m."""
        if m not in self._beams:
            y = self.vectors(m)
            p_a = inner_product(m, y["AA"])[0]
            p_b = inner_product(m, y["BB"])[0]
            c = inner_product(m, y["AB"])
            self._beams[m] = (term(p_a), term(p_b), term(c[0]), term(c[1]))
        return self._beams[m]

    def pair(self, m, m2):
        """T1, T2, T3 of the beam pair (m, m2), I and Q each."""
        if (m, m2) not in self._pairs:
            t1 = inner_product(m, self.vectors(m2)["D"])
            t2 = inner_product(m, self.vectors(m2)["AB"])
            t3 = inner_product(m2, self.vectors(m)["AB"])
            self._pairs[(m, m2)] = tuple(term(v) for v in (*t1, *t2, *t3))
        return self._pairs[(m, m2)]

    def group(self, g):
        words = []
        for slot in range(4):
            words.extend(self.beam(beam_slot(g, slot)))
        for a, b in SLOT_PAIRS:
            words.extend(self.pair(beam_slot(g, a), beam_slot(g, b)))
        return words


def group_terms(snapshot, group):
    """The 40 terms of a W1 group, in the order the candidate network delivers them.

    snapshot is the snapshot register contents (36 (I, Q) pairs from
    load_snapshot) or a BeamTerms object of it.
    """
    source = snapshot if isinstance(snapshot, BeamTerms) else BeamTerms(snapshot)
    return source.group(group)


def pack_terms(words):
    """ev_terms[639:0]: word t in [16t+15:16t]."""
    value = 0
    for t, word in enumerate(words):
        value |= (word & 0xFFFF) << (16 * t)
    return value
