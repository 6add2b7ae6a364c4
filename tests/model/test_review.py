# Design-review cases

import numpy as np

from model import regs, rank2_det
from model.channel import Path, channel, constant_beats, subband_beats
from model.core import Core
from model.ideal import gram_over_noise, rank2_codeword
from model.transform import BeamTerms, load_snapshot
from support import accumulating, flat_occasion, new_stream, offer, paths_occasion, resource_blocks, run, subbands


def test_dr02_single_polarization_path_gives_rank_1():
    for snr in (4.0, 30.0, 300.0):
        print(f"beam 4, polarization A only, SNR {snr}")
        stream = paths_occasion(new_stream(), lambda c, s: [Path(4, snr, polarization="A")], subbands((0,)))
        core = run(stream)
        result = core.reports[0].carriers[0]
        assert result.rank == 1
        assert max(result.sums[2]) <= max(result.sums[1])
        assert core.ideal()[0].rank == 1


def test_dr02_pair_hypothesis_uses_all_three_terms():
    print("i1 = 1, i2 = 10 against the exact determinant")
    stream = paths_occasion(new_stream(), lambda c, s: [Path(4, 30.0, polarization="A")], [(0, 0)])
    core = run(stream)
    flags, entries, ideal, _ = core.snapshots[0]
    words = BeamTerms(load_snapshot(entries[0], True)).group(1)
    w = rank2_codeword(1, 10)
    gram = gram_over_noise(ideal[0])
    exact = 4096 * np.linalg.det(np.eye(2) + w.conj().T @ gram @ w).real
    assert abs(rank2_det(words, 10) - exact) < 0.03 * exact


def test_dr03_submode1_masks_give_even_i1():
    def paths_of(c, s):
        return [Path(11, 120.0), Path(12, 60.0, cophase=-1)]

    print("paths on beams 11 and 12, every i1 allowed")
    free = run(paths_occasion(new_stream(), paths_of, subbands((0,))))
    assert free.reports[0].carriers[0].i1 == 5
    assert free.ideal()[0].i1 == 5

    print("the same with even i1 only, both ranks")
    masked = run(paths_occasion(new_stream(), paths_of, subbands((0,))), cfg=[(regs.I1_MASK, 0x55555555)])
    result = masked.reports[0].carriers[0]
    assert result.i1 % 2 == 0
    assert result.words(0)[0] >> 24 & 0xF == result.i1


def test_dr04_flat_channel_equal_cqi_in_subband_12():
    h = {0: channel([Path(9.0, 8.0, cophase=1j)]),
         1: channel([Path(22.0, 30.0), Path(22.0, 15.0, cophase=-1)])}
    core = run(flat_occasion(new_stream(), lambda c, s: h[c], subbands()))
    for carrier, ideal in zip(core.reports[0].carriers, core.ideal()):
        print(f"carrier {carrier.carrier}: rank {carrier.rank}, CQI {carrier.cqi}")
        assert carrier.flagged == 13
        assert len(set(carrier.cqi)) == 1
        assert carrier.capacity[12] == carrier.capacity[0]
        assert abs(ideal.capacity[12] - ideal.capacity[0]) < 1e-6
    assert [c.rank for c in core.reports[0].carriers] == [1, 2]


def test_dr07_carrier_without_data_reports_fixed_codes():
    print("carrier 1 without any beat")
    core = run(paths_occasion(new_stream(), lambda c, s: [Path(14.5, 20.0)], subbands((0,))))
    words = core.reports[0].words
    assert words[8] == 1 << 31
    assert words[9:16] == [0] * 7
    assert words[0] >> 30 & 1 == 1


def test_dr07_cut_short_run_leaves_flag_clear():
    print("subband 6 cut at 9 beats")
    beats = {(0, s): subband_beats(channel([Path(14.5, 20.0)]), resource_blocks(s)) for s in range(13)}
    beats[(0, 6)] = beats[(0, 6)][:9]
    stream = new_stream()
    stream.occasion(beats, ref=True)
    result = run(stream).reports[0].carriers[0]
    assert result.flags[6] is False
    assert result.subband_field(6) == 0
    assert result.flagged == 12
    assert result.words(0)[0] >> 16 & 0xF == 12


def test_dr07_first_report_ignores_unknown_contents():
    print("first report after reset, SRAM filled with noise")
    keys = subbands((0,), range(5))
    stream = paths_occasion(new_stream(), lambda c, s: [Path(3.0, 10.0)], keys)
    clean = run(stream)
    noisy = run(stream, unknown_seed=99)
    assert noisy.reports[0].words == clean.reports[0].words
    assert noisy.reports[0].carriers[0].flagged == 5


def test_dr07_data_two_periods_back_stays_unused():
    print("carrier 1 written two reports back only")
    stream = new_stream()
    paths_occasion(stream, lambda c, s: [Path(3.0, 10.0)], subbands())
    paths_occasion(stream, lambda c, s: [Path(3.0, 10.0)], subbands((0,)))
    paths_occasion(stream, lambda c, s: [Path(3.0, 10.0)], subbands((0,)))
    core = run(stream)
    assert [r.carriers[1].has_data for r in core.reports] == [True, False, False]
    assert core.reports[2].words[8] == 1 << 31 | 2


def test_dr08_full_scale_does_not_wrap():
    print("I = Q = -32768 on every port of every beat")
    stream = new_stream()
    stream.occasion({key: constant_beats(2 * resource_blocks(key[1]), (-32768, -32768)) for key in subbands()},
                    ref=True)
    core = run(stream)
    assert not core.status & regs.STATUS_SATURATED
    flags, entries, _, _ = core.snapshots[0]
    assert all(flags)
    assert all(entry == (1 << 30, 0) for subband in entries for entry in subband)
    for carrier in core.reports[0].carriers:
        assert carrier.rank == 1 and carrier.cqi == [15] * 13


def test_dr08_half_scale_does_not_wrap():
    print("-6 dBFS beats with random signs")
    rng = np.random.default_rng(8)
    stream = new_stream()
    beats = {}
    for c, s in subbands():
        signs = rng.choice([-16384, 16384], size=(2 * resource_blocks(s), 8, 2))
        beats[(c, s)] = [[(int(i), int(q)) for i, q in beat] for beat in signs]
    stream.occasion(beats, ref=True)
    core = run(stream)
    assert not core.status & regs.STATUS_SATURATED
    _, entries, ideal, _ = core.snapshots[0]
    for subband, exact in zip(entries, ideal):
        assert all(entry == (int(x.real), int(x.imag)) for entry, x in zip(subband, exact))


def test_dr08_overlong_run_saturates_at_both_limits():
    print("full-scale run of 40 beats with opposite polarizations")
    beat = [(-32768, -32768)] * 4 + [(32767, 32767)] * 4
    core = Core()
    offer(core, [beat] * 31, 0, 0)
    assert not core.status & regs.STATUS_SATURATED
    offer(core, [beat], 0, 0)
    assert core.status & regs.STATUS_SATURATED
    _, entries = accumulating(core, 0, 0)
    assert entries[0] == ((1 << 31) - 1, 0)
    offer(core, [beat] * 8, 0, 0)
    _, entries = accumulating(core, 0, 0)
    assert entries[4] == (-(1 << 31), 0)
    assert entries[35] == ((1 << 31) - 1, 0)

    print("clearing SATURATED")
    core.write(regs.STATUS, regs.STATUS_SATURATED)
    assert not core.read(regs.STATUS) & regs.STATUS_SATURATED
