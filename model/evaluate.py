# W2 evaluation, argmax and capacity

from .fixed import clamp0, fits, log2q

HYPOTHESES = 16

# Rank-1 co-phase term Re(phi_n C) from (C_I, C_Q)
_COPHASE_R1 = (
    lambda ci, cq: ci,
    lambda ci, cq: -cq,
    lambda ci, cq: -ci,
    lambda ci, cq: cq,
)


def slot_terms(terms, slot):
    return terms[4 * slot:4 * slot + 4]


def pair_terms(terms, pair):
    return terms[16 + 6 * pair:22 + 6 * pair]


def rank1_metric(terms, i2):
    p_a, p_b, c_i, c_q = slot_terms(terms, i2 // 4)
    t1 = p_a + p_b + 2 * _COPHASE_R1[i2 % 4](c_i, c_q)
    assert fits(t1, 19)
    return 32 + clamp0(t1)


def rank2_parts(terms, i2):
    """a, d, b_I and b_Q of a rank-2 hypothesis."""
    n = i2 % 2
    if i2 < 8:
        j1 = j2 = i2 // 2
    else:
        j1, j2 = ((0, 1), (1, 2), (0, 3), (1, 3))[i2 // 2 - 4]
    pa1, pb1, ci1, cq1 = slot_terms(terms, j1)
    pa2, pb2, ci2, cq2 = slot_terms(terms, j2)
    re1 = ci1 if n == 0 else -cq1
    re2 = ci2 if n == 0 else -cq2
    a = clamp0(pa1 + pb1 + 2 * re1)
    d = clamp0(pa2 + pb2 - 2 * re2)
    if j1 == j2:
        b_i = pa1 - pb1
        b_q = -2 * cq1 if n == 0 else -2 * ci1
    else:
        t1i, t1q, t2i, t2q, t3i, t3q = pair_terms(terms, i2 // 2 - 4)
        if n == 0:
            b_i = t1i - t2i + t3i
            b_q = t1q - t2q - t3q
        else:
            b_i = t1i + t2q - t3q
            b_q = t1q - t2i - t3i
    return a, d, b_i, b_q


def rank2_det(terms, i2):
    a, d, b_i, b_q = rank2_parts(terms, i2)
    det = (64 + a) * (64 + d) - b_i * b_i - b_q * b_q
    assert fits(det, 38)
    return det


def rank2_metric(terms, i2):
    return clamp0(rank2_det(terms, i2))


def metrics(terms, rank):
    metric = rank1_metric if rank == 1 else rank2_metric
    return [metric(terms, i2) for i2 in range(HYPOTHESES)]


def argmax(values, mask):
    """Best allowed index, lower index on ties; None when the mask allows none."""
    best = None
    for i2, value in enumerate(values):
        if mask >> i2 & 1 and (best is None or value > values[best]):
            best = i2
    return best


def capacity(metric, rank):
    if rank == 1:
        return log2q(metric) - 1280
    return max(log2q(max(metric, 1)) - 3072, 0)


def best_w2(terms, rank, mask):
    """(i2, capacity, metric) of the argmax winner under an i2 mask."""
    values = metrics(terms, rank)
    i2 = argmax(values, mask)
    if i2 is None:
        return 0, 0, None
    return i2, capacity(values[i2], rank), values[i2]
