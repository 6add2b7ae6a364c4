# Test-vector generator

import sys
from pathlib import Path as FilePath

if __package__ in (None, ""):
    sys.path.insert(0, str(FilePath(__file__).resolve().parent.parent))

import numpy as np

from model import regs
from model.channel import Path, channel, constant_beats, subband_beats
from model.core import Core
from model.frontend import CovarianceStore, beats_in_subband
from model.transform import BeamTerms, load_snapshot
from model.vectors import Stream, case_files, render, write_case

CASE_DIR = FilePath(__file__).resolve().parent.parent / "tests" / "cases"
CASES = {}


def case(seed):
    def register(function):
        CASES[function.__name__] = (seed, function)
        return function
    return register


def rbs(subband):
    return beats_in_subband(subband) // 2


def beats_for(paths, subband, rng, noise=0.1, spread=0.05):
    h = channel(paths, rng)
    return subband_beats(h, rbs(subband), rng, noise=noise, spread=spread)


def all_subbands(carriers=(0, 1)):
    return [(c, s) for c in carriers for s in range(13)]


def occasion_of(paths_of, keys, rng, **options):
    return {(c, s): beats_for(paths_of(c, s), s, rng, **options) for c, s in keys}


def beam_terms(beats, subband, beam):
    """P_A, P_B, C_I and C_Q of one beam after a FIRST run of carrier 0."""
    store = CovarianceStore()
    for ports in beats:
        store.fold(ports, 0, subband, 0)
    return BeamTerms(load_snapshot(store.entries[0][subband], True)).beam(beam)


@case(seed=101)
def workload(rng):
    # Three occasions at k = 1 with reports after the second and the third.
    # Carrier 0 is mostly one path (rank 1), carrier 1 mostly two co-phased
    # paths (rank 2), with a few subbands of the other kind on each.
    cfg = [(regs.CTRL, 0x001)]
    layout = {}
    for c, s in all_subbands():
        base = 7.4 if c == 0 else 20.6
        beam = base + rng.uniform(-1.5, 1.5)
        snr = 10 ** rng.uniform(0.3, 2.2)
        two_paths = (rng.random() < 0.25) if c == 0 else (rng.random() < 0.8)
        layout[(c, s)] = (beam, snr, two_paths, rng.uniform(0, 2 * np.pi))

    def paths_of(c, s):
        beam, snr, two_paths, phase = layout[(c, s)]
        cophase = np.exp(1j * (phase + rng.normal(0, 0.1)))
        first = Path(beam + rng.normal(0, 0.2), snr * rng.uniform(0.8, 1.25), cophase)
        if not two_paths:
            return [first]
        return [first, Path(beam + 1 + rng.normal(0, 0.2), snr * 0.6, -cophase)]

    stream = Stream()
    stream.occasion(occasion_of(paths_of, all_subbands(), rng))
    second = occasion_of(paths_of, all_subbands(), rng)
    stream.occasion(dict(reversed(list(second.items()))), ref=True)
    stream.occasion(occasion_of(paths_of, all_subbands(), rng), ref=True)
    return cfg, stream


@case(seed=102)
def dr02_single_pol(rng):
    # One path on beam 4 in polarization A only, without estimation noise:
    # the pair terms make every rank-2 hypothesis at most equal to rank 1, so
    # both carriers report rank 1.
    stream = Stream()
    snr = {0: 30.0, 1: 4.0}
    stream.occasion(occasion_of(lambda c, s: [Path(4, snr[c], polarization="A")],
                                all_subbands(), rng, noise=0.0, spread=0.0), ref=True)
    return [], stream


@case(seed=103)
def dr03_submode1(rng):
    # Paths on beams 11 and 12: group 5 wins with every i1 allowed (first
    # report); with the submode 1 masks (even i1 for both ranks) written
    # in-stream, the second report gives an even i1.
    def paths_of(c, s):
        return [Path(11, 120.0 if c == 0 else 40.0), Path(12, 60.0 if c == 0 else 25.0, cophase=-1)]

    stream = Stream()
    stream.occasion(occasion_of(paths_of, all_subbands(), rng, noise=0.02, spread=0.0), ref=True)
    stream.write(regs.I1_MASK, 0x55555555)
    stream.occasion(occasion_of(paths_of, all_subbands(), rng, noise=0.02, spread=0.0), ref=True)
    return [], stream


@case(seed=104)
def dr04_flat(rng):
    # A flat channel, the same in every resource block: subband 12 (8 beats)
    # must give the same CQI as the 16-beat subbands, on a rank-1 carrier and
    # a rank-2 carrier.
    h = {0: channel([Path(9.0, 8.0, cophase=1j)]),
         1: channel([Path(22.0, 30.0), Path(22.0, 15.0, cophase=-1)], rng)}
    stream = Stream()
    stream.occasion({(c, s): subband_beats(h[c], rbs(s)) for c, s in all_subbands()}, ref=True)
    return [], stream


@case(seed=105)
def dr07_nodata(rng):
    # First report after reset: carrier 1 without any beat, carrier 0 with
    # subband 6 cut short at 9 beats and subband 10 absent. Second report:
    # carrier 1 only. Third report: carrier 0 subbands 0 to 3, the last cut
    # short at 9 beats by the reference beat, while the set still holds
    # carrier 0's data from two reports back, which must stay unused.
    def paths_of(c, s):
        return [Path(14.5, 20.0, cophase=-1j)]

    stream = Stream()
    first = occasion_of(paths_of, [(0, s) for s in range(13) if s != 10], rng)
    first[(0, 6)] = first[(0, 6)][:9]
    stream.occasion(first, ref=True)
    stream.occasion(occasion_of(paths_of, all_subbands((1,)), rng), ref=True)
    third = occasion_of(paths_of, [(0, s) for s in range(4)], rng)
    third[(0, 3)] = third[(0, 3)][:9]
    stream.occasion(third, ref=True)
    return [], stream


@case(seed=106)
def dr08_fullscale(rng):
    # First report: I = Q = -32768 on every port of every beat, which must
    # store 2^30 without wrapping. Second report: -6 dBFS beats (I and Q of
    # +-16384), except for two 40-beat full-scale runs on carrier 1. Subband
    # 0 has opposite polarizations and clamps real parts at both 32-bit
    # limits. Subband 1 alternates -32768 - 32768j and -32768 + 32767j from
    # port to port, which clamps imaginary parts at both limits.
    stream = Stream()
    full = (-32768, -32768)
    stream.occasion({(c, s): constant_beats(2 * rbs(s), full) for c, s in all_subbands()}, ref=True)

    def half_scale(count):
        signs = rng.choice([-16384, 16384], size=(count, 8, 2))
        return [[(int(i), int(q)) for i, q in beat] for beat in signs]

    second = {(c, s): half_scale(2 * rbs(s)) for c, s in all_subbands()}
    second[(1, 0)] = [[full] * 4 + [(32767, 32767)] * 4 for _ in range(40)]
    second[(1, 1)] = [[full, (-32768, 32767)] * 4 for _ in range(40)]
    stream.occasion(second, ref=True)
    return [], stream


@case(seed=107)
def masks_none(rng):
    # Rank mask 0 allows no rank (first report), then every rank with i1 mask
    # 0 allows no group (second report): NO_CANDIDATE on both carriers, rank
    # 1 and i1 0, with pass 2 on rank 1 and group 0. Carrier 1 has six
    # subbands only.
    cfg = [(regs.RANK_MASK, 0x0)]
    keys = all_subbands((0,)) + [(1, s) for s in range(6)]

    def paths_of(c, s):
        return [Path(17.0 + c, 25.0), Path(18.0 + c, 12.0, cophase=-1)]

    stream = Stream()
    stream.occasion(occasion_of(paths_of, keys, rng), ref=True)
    stream.write(regs.RANK_MASK, 0x3)
    stream.write(regs.I1_MASK, 0x00000000)
    stream.occasion(occasion_of(paths_of, keys, rng), ref=True)
    return cfg, stream


@case(seed=108)
def cfg_hold(rng):
    # CFG_HOLD is set before a group of mask and threshold writes and cleared
    # after the next report: the second report still uses the copy of the
    # first (every group, both ranks), and only the third uses the new masks
    # (rank 1 only, group 12 only, i2 mask and thresholds changed).
    def paths_of(c, s):
        return [Path(5.0, 40.0, cophase=1j), Path(6.0, 20.0, cophase=-1j)]

    keys = [(0, s) for s in range(4)]
    stream = Stream()
    stream.occasion(occasion_of(paths_of, keys, rng), ref=True)
    stream.write(regs.CTRL, 0x102)
    stream.write(regs.RANK_MASK, 0x1)
    stream.write(regs.I1_MASK, 0x10001000)
    stream.write(regs.I2_MASK_P2, 0xFFFF00F0)
    stream.write(regs.cqi_th_address(1), 200)
    stream.write(regs.cqi_th_address(15), 2000)
    stream.occasion(occasion_of(paths_of, keys, rng), ref=True)
    stream.write(regs.CTRL, 0x002)
    stream.occasion(occasion_of(paths_of, keys, rng), ref=True)
    return [], stream


@case(seed=109)
def avg_k(rng):
    # AVG_K is 1 in cfg. Occasions 1 and 2 carry beam 5, then AVG_K = 3 is
    # written and occasion 3 carries beam 20 at twice the SNR: with k = 3 beam
    # 5 keeps the first report, where k = 1 would give beam 20. AVG_K = 0 is
    # written after 24 beats of occasion 3 and acts only from occasion 4, so
    # the second report (occasions 4 and 5) holds occasion 5 alone (beam 20).
    keys = [(0, s) for s in range(4)]
    beam5 = lambda c, s: [Path(5.0, 30.0)]
    beam20 = lambda c, s: [Path(20.0, 60.0, cophase=-1)]
    cfg = [(regs.CTRL, 0x001)]
    stream = Stream()
    stream.occasion(occasion_of(beam5, keys, rng))
    stream.occasion(occasion_of(beam5, keys, rng))
    stream.write(regs.CTRL, 0x003)
    third = Stream()
    third.occasion(occasion_of(beam20, keys, rng), ref=True)
    stream.items.extend(third.items[:24])
    stream.write(regs.CTRL, 0x000)
    stream.items.extend(third.items[24:])
    stream.occasion(occasion_of(beam5, keys, rng))
    stream.occasion(occasion_of(beam20, keys, rng), ref=True)
    return cfg, stream


@case(seed=110)
def sideband(rng):
    # Dropped beats (subband 13 to 15) inside runs, one of them with ce_last
    # and ce_ref, and a beat with ce_ref but no ce_last: none of them ends a
    # run or the occasion, so every subband is flagged and one report follows
    # the final reference beat.
    def paths_of(c, s):
        return [Path(26.0, 15.0)] if c == 0 else [Path(3.0, 50.0), Path(4.0, 20.0, cophase=-1)]

    keys = all_subbands((0,)) + [(1, s) for s in range(4)]
    beats = occasion_of(paths_of, keys, rng)
    junk = constant_beats(1, (1234, -4321))[0]
    stream = Stream()
    stream.beat(junk, 0, 14)
    for n, key in enumerate(keys):
        final = n == len(keys) - 1
        for b, ports in enumerate(beats[key]):
            if key == (0, 2) and b == 5:
                stream.beat(junk, 0, 13)
            if key == (0, 4) and b == 8:
                stream.beat(junk, 1, 15, last=True, ref=True)
            last = final and b == len(beats[key]) - 1
            stream.beat(ports, *key, last=last, ref=last or (key == (0, 7) and b == 2))
    return [], stream


@case(seed=111)
def cophase_ties(rng):
    # One noiseless path on beam 11, co-phased 0.13 mrad short of -45 degrees
    # in subband 0 and of +45 degrees in subband 1, where the quantized terms
    # of beam 11 give C_I = C_Q and C_I = -C_Q. Two rank-1 co-phases of the
    # beam then tie, the lower i2 wins, and a term that is one LSB off moves
    # the reported i2. Beam 11 takes twiddles 10 and 31 at ports 2 and 3.
    angle = np.pi / 4 - 1.3e-4
    occasion = {}
    for subband, sign in ((0, -1), (1, 1)):
        h = channel([Path(11.0, 1500.0, cophase=np.exp(1j * sign * angle))])
        occasion[(0, subband)] = subband_beats(h, rbs(subband))
        _, _, c_i, c_q = beam_terms(occasion[(0, subband)], subband, 11)
        assert c_i == -sign * c_q, f"subband {subband}: C = {c_i} + {c_q}j does not tie"
    stream = Stream()
    stream.occasion(occasion, ref=True)
    return [], stream


@case(seed=112)
def noise_scale(rng):
    # The channel of the noise-scale review case, along beam 6, noiseless:
    # a rank-1 gain of 4 against rank-2 gains of 2 and 0.4. Carrier 0 gets it
    # at the specified noise scale and must report rank 1. Carrier 1 gets the
    # same channel at twice the receiver gain, which the input scale excludes,
    # and reports rank 2, so the metric's "1" is seen to set the rank.
    h = {0: channel([Path(6, 4.0), Path(6, 0.8, cophase=-1)]),
         1: 2.0 * channel([Path(6, 4.0), Path(6, 0.8, cophase=-1)])}
    stream = Stream()
    stream.occasion({(c, s): subband_beats(h[c], rbs(s)) for c, s in all_subbands()}, ref=True)
    return [], stream


@case(seed=113)
def group15_wrap(rng):
    # Paths across the wrap from beam 31 to beam 0, which only W1 group 15
    # (beams 30, 31, 0, 1) holds together. The rank-2 carrier has two
    # cross-polarized paths on beams 31 and 0 in every subband (pair
    # hypothesis i2 = 10). The rank-1 carrier has one path on beam 1, or on
    # beam 30 at a lower SNR in subbands 3, 7 and 11, so group 15 beats groups
    # 0 and 14 by those three subbands. Carrier 0 is rank 2 in the first
    # report and rank 1 in the second, carrier 1 the other way round. Group
    # 15 of pass 1 takes beams 0 and 1 from the held record of pair 0, and
    # every choice moves if that record is stale.
    def rank2(s):
        return [Path(31.0, 40.0), Path(0.0, 25.0, cophase=-1)]

    def rank1(s):
        return [Path(30.0, 10.0, cophase=-1j)] if s in (3, 7, 11) else [Path(1.0, 30.0, cophase=1j)]

    stream = Stream()
    for rank2_carrier in (0, 1):
        def paths_of(c, s):
            return rank2(s) if c == rank2_carrier else rank1(s)
        stream.occasion(occasion_of(paths_of, all_subbands(), rng, noise=0.02, spread=0.0), ref=True)
    return [], stream


def build(name):
    seed, function = CASES[name]
    cfg, stream = function(np.random.default_rng(seed))
    core = Core()
    for address, data in cfg:
        core.write(address, data)
    core.run(stream.items)
    return cfg, stream, core


def render_case(name):
    """The case's files as text, without writing them."""
    cfg, stream, core = build(name)
    return {filename: render(lines) for filename, lines in case_files(name, cfg, stream.items, core.reports).items()}


def main(argv):
    names = argv or list(CASES)
    for name in names:
        cfg, stream, core = build(name)
        write_case(CASE_DIR, name, cfg, stream.items, core.reports)
        print(f"{name}: {len(stream.items)} items, {stream.beat_count} beats, "
              f"{len(cfg)} cfg writes, {len(core.reports)} reports")


if __name__ == "__main__":
    main(sys.argv[1:])
