# Number formats, tables and term algebra

import numpy as np

from model import capacity, rank1_metric, rank2_det
from model import COS_ROM, LOG2_TABLE, SIN_ROM, cmul, entry_index, entry_location, log2q, pack_beat, unpack_beat
from model.evaluate import rank2_parts
from model.frontend import ENTRY_PAIRS, FIRST, AVERAGE, fold_value
from model.ideal import rank1_codeword, rank2_codeword
from model.transform import BeamTerms, SLOT_PAIRS, beam_slot, group_terms, hermitian, pack_terms


def random_snapshot(rng, scale=2000):
    snapshot = []
    for p, q in ENTRY_PAIRS:
        if p == q:
            snapshot.append((int(rng.integers(scale, 4 * scale)), 0))
        else:
            snapshot.append((int(rng.integers(-scale, scale)), int(rng.integers(-scale, scale))))
    return snapshot


def snapshot_matrix(snapshot):
    return np.array([[complex(*x) for x in row] for row in hermitian(snapshot)])


def test_twiddle_rom():
    print("checking the twiddle ROM")
    assert COS_ROM[:9] == (1024, 1004, 946, 851, 724, 569, 392, 200, 0)
    assert SIN_ROM[:9] == (0, 200, 392, 569, 724, 851, 946, 1004, 1024)
    assert COS_ROM[16] == -1024 and SIN_ROM[24] == -1024
    assert all(-2048 <= v < 2048 for v in COS_ROM + SIN_ROM)


def test_cmul_floors_and_is_exact_at_zero():
    assert cmul((12345, -678), 0) == (12345, -678)
    assert cmul((1, 0), 1) == (0, 0)
    assert cmul((-1, 0), 1) == (-1, -1)
    assert cmul((1000, 0), 8) == (0, 1000)


def test_log2_table_and_values():
    print("checking log2q")
    assert len(LOG2_TABLE) == 64
    assert LOG2_TABLE[0] == 0 and LOG2_TABLE[32] == 150 and LOG2_TABLE[63] == 253
    assert log2q(1) == 0
    assert log2q(32) == 1280
    assert log2q(4096) == 3072
    assert log2q(3) == 256 + 150
    assert log2q(5) == 512 + LOG2_TABLE[16]
    assert log2q(3 << 19) == 20 * 256 + 150
    assert log2q((1 << 20) + (1 << 14) + (1 << 13)) == 20 * 256 + LOG2_TABLE[1]


def test_entry_order_and_location():
    assert [entry_index(p, q) for p, q in ENTRY_PAIRS] == list(range(36))
    assert entry_index(1, 1) == 8 and entry_index(7, 7) == 35
    assert entry_location(25, 35) == (3, 233)
    assert entry_location(0, 4) == (0, 1)


def test_beat_packing():
    ports = [(p * 100 - 300, -p - 1) for p in range(8)]
    data = pack_beat(ports)
    assert data >> 32 * 3 & 0xFFFFFFFF == (0 << 16 | 0xFFFC)
    assert data >> 32 * 7 & 0xFFFF0000 == (400 << 16)
    assert unpack_beat(data) == ports


def test_fold_rules():
    print("checking the fold table")
    p = 1000003
    assert fold_value(0, p, FIRST, True, 5, 2) == p >> 5
    assert fold_value(77, p, FIRST, False, 5, 2) == 77 + (p >> 5)
    assert fold_value(-1000, p, AVERAGE, True, 5, 2) == -1000 - (-1000 >> 2) + (p >> 7)
    assert fold_value(-1000, -p, AVERAGE, False, 4, 3) == -1000 + (-p >> 7)


def test_group_terms_order_and_values():
    print("comparing the 40 terms with exact inner products")
    rng = np.random.default_rng(5)
    snapshot = random_snapshot(rng)
    r = snapshot_matrix(snapshot)
    source = BeamTerms(snapshot)
    v = lambda m: np.exp(2j * np.pi * m * np.arange(4) / 32)
    aa, bb, ab = r[:4, :4], r[4:, 4:], r[:4, 4:]
    for g in (0, 7, 15):
        words = group_terms(snapshot, g)
        assert words == source.group(g) and len(words) == 40
        exact = []
        for slot in range(4):
            m = v(beam_slot(g, slot))
            c = m.conj() @ ab @ m
            exact += [(m.conj() @ aa @ m).real, (m.conj() @ bb @ m).real, c.real, c.imag]
        for a, b in SLOT_PAIRS:
            m1, m2 = v(beam_slot(g, a)), v(beam_slot(g, b))
            t1 = m1.conj() @ (aa - bb) @ m2
            t2 = m1.conj() @ ab @ m2
            t3 = m2.conj() @ ab @ m1
            exact += [t1.real, t1.imag, t2.real, t2.imag, t3.real, t3.imag]
        # Allow the cmul floors and the 10-bit twiddles
        error = np.abs(np.array(words) - np.array(exact) / 4)
        assert np.all(error < 6 + 2e-3 * np.abs(np.array(exact) / 4))
    packed = pack_terms(words)
    assert packed >> (16 * 39) & 0xFFFF == words[39] & 0xFFFF


def test_rank2_formula_matches_the_gram_determinant():
    print("checking a, d and b against W^H R W")
    rng = np.random.default_rng(6)
    r = snapshot_matrix(random_snapshot(rng))
    for g in (2, 15):
        exact = []
        for slot in range(4):
            m = np.exp(2j * np.pi * beam_slot(g, slot) * np.arange(4) / 32)
            exact_a, exact_b, exact_ab = r[:4, :4], r[4:, 4:], r[:4, 4:]
            c = m.conj() @ exact_ab @ m
            exact += [(m.conj() @ exact_a @ m).real, (m.conj() @ exact_b @ m).real, c.real, c.imag]
        for a, b in SLOT_PAIRS:
            m1 = np.exp(2j * np.pi * beam_slot(g, a) * np.arange(4) / 32)
            m2 = np.exp(2j * np.pi * beam_slot(g, b) * np.arange(4) / 32)
            t1 = m1.conj() @ (r[:4, :4] - r[4:, 4:]) @ m2
            t2 = m1.conj() @ r[:4, 4:] @ m2
            t3 = m2.conj() @ r[:4, 4:] @ m1
            exact += [t1.real, t1.imag, t2.real, t2.imag, t3.real, t3.imag]
        terms = [x / 4 for x in exact]
        for i2 in range(16):
            a, d, b_i, b_q = rank2_parts(terms, i2)
            w = rank2_codeword(g, i2) * 4
            gram = w.conj().T @ r @ w / 4
            assert abs(a - gram[0, 0].real) < 1e-6 * (1 + abs(a))
            assert abs(d - gram[1, 1].real) < 1e-6 * (1 + abs(d))
            assert abs(complex(b_i, b_q) - gram[0, 1]) < 1e-6 * (1 + abs(gram[0, 1]))
        w1 = rank1_codeword(g, 5) * np.sqrt(8)
        assert abs((w1.conj() @ r @ w1).real / 4 - (terms[4] + terms[5] + 2 * -terms[7])) < 1e-6 * abs(terms[4])


def test_noise_weights_of_the_metrics():
    print("zero terms give zero capacity at both ranks")
    zero = [0] * 40
    assert rank1_metric(zero, 0) == 32
    assert rank2_det(zero, 9) == 4096
    assert capacity(32, 1) == 0 and capacity(4096, 2) == 0
    assert capacity(0, 2) == 0
    unit = [16, 16, 0, 0] + [0] * 36
    assert rank1_metric(unit, 0) == 64 and capacity(64, 1) == 256
