# Noise scale, resets, averaging factor and configuration hold

import math

from model import regs
from model.channel import Path, channel, subband_beats
from model.core import Core
from model.frontend import beat_products
from support import accumulating, new_stream, offer, paths_occasion, resource_blocks, run, subbands


def gain_channel(m, amplitude=1.0):
    # Rank-1 gain 4 and rank-2 gains 2 and 0.4 with no coupling, all along beam m
    return channel([Path(m, 4.0), Path(m, 0.8, cophase=-1)]) * amplitude


def test_rank_follows_the_specified_noise_scale():
    for m in (0, 6, 13):
        print(f"beam {m}: rank-1 gain 4, rank-2 gains 2 and 0.4")
        stream = new_stream()
        stream.occasion({(0, s): subband_beats(gain_channel(m), resource_blocks(s)) for s in range(13)}, ref=True)
        core = run(stream)
        assert core.reports[0].carriers[0].rank == 1
        assert core.ideal()[0].rank == 1

        # Capacity near log2(1 + 4), with the int16 rounding of the beats
        assert abs(core.ideal()[0].capacity[0] - 256 * math.log2(5)) < 6
        assert abs(core.reports[0].carriers[0].capacity[0] - 256 * math.log2(5)) < 0.15 * 256

    print("the same channel at twice the receiver gain turns rank 2")
    stream = new_stream()
    stream.occasion({(0, s): subband_beats(gain_channel(6, 2.0), resource_blocks(s)) for s in range(13)}, ref=True)
    core = run(stream)
    assert core.reports[0].carriers[0].rank == 2
    assert core.ideal()[0].rank == 2


def subband_5_beats():
    return subband_beats(channel([Path(10.0, 20.0)]), 8)


def test_core_reset_mid_run_leaves_the_subband_unflagged():
    beats = subband_5_beats()

    print("16 beats of subband 5 without a reset")
    core = Core()
    offer(core, beats, 0, 5)
    assert accumulating(core, 0, 5)[0]

    print("core reset after 7 of the 16 beats")
    core = Core()
    offer(core, beats[:7], 0, 5)
    core.reset_core()
    offer(core, beats[7:], 0, 5)
    assert not accumulating(core, 0, 5)[0]
    offer(core, subband_5_beats(), 0, 6, last=True, ref=True)
    result = core.reports[0].carriers[0]
    assert result.flags[5] is False and result.flags[6] is True
    assert result.subband_field(5) == 0


def test_subband_first_seen_after_a_swap_stores_s():
    print("subband 4 first appears in the second occasion after a swap, k = 2")
    stream = new_stream()
    paths_occasion(stream, lambda c, s: [Path(10.0, 20.0)], [(0, 0)], ref=True)
    paths_occasion(stream, lambda c, s: [Path(10.0, 20.0)], [(0, 0), (0, 1)], ref=False)
    core = run(stream)
    beats = subband_5_beats()
    offer(core, beats, 0, 4, last=True)
    assert core.k == 2
    flag, entries = accumulating(core, 0, 4)
    assert flag
    products = [beat_products(ports) for ports in beats]
    s_value = [tuple(sum(p[e][part] >> 5 for p in products) for part in (0, 1)) for e in range(36)]
    assert entries == s_value
    assert entries != [(i >> 2, q >> 2) for i, q in s_value]


def average_reference(r, beats, k, shift=5):
    # Fold one subband run of an AVERAGE occasion, entry by entry
    out = []
    for e in range(36):
        value = []
        for part in (0, 1):
            x = r[e][part]
            for n, ports in enumerate(beats):
                p = beat_products(ports)[e][part]
                x = x - (x >> k) + (p >> (shift + k)) if n == 0 else x + (p >> (shift + k))
            value.append(x)
        out.append(tuple(value))
    return out


def test_avg_k_is_taken_at_each_occasion_first_beat():
    occasions = [subband_beats(channel([Path(3.0 + 5 * n, 20.0)]), 8) for n in range(4)]
    core = Core()
    core.write(regs.CTRL, 0x001)
    offer(core, occasions[0], 0, 0, last=True)
    first = accumulating(core, 0, 0)[1]

    print("AVG_K = 3 written in the middle of occasion 2")
    offer(core, occasions[1][:5], 0, 0)
    core.write(regs.CTRL, 0x003)
    offer(core, occasions[1][5:], 0, 0, last=True)
    second = accumulating(core, 0, 0)[1]
    assert second == average_reference(first, occasions[1], 1)

    print("occasion 3 uses AVG_K = 3")
    offer(core, occasions[2], 0, 0, last=True)
    third = accumulating(core, 0, 0)[1]
    assert third == average_reference(second, occasions[2], 3)

    print("AVG_K = 0 written between occasions replaces the average")
    core.write(regs.CTRL, 0x000)
    offer(core, occasions[3], 0, 0, last=True)
    assert accumulating(core, 0, 0)[1] == average_reference(third, occasions[3], 0)


def two_path_occasion(stream):
    return paths_occasion(stream, lambda c, s: [Path(5.0, 40.0, cophase=1j), Path(6.0, 20.0, cophase=-1j)],
                          subbands((0,), range(4)))


def test_cfg_hold_keeps_the_previous_mask_copy():
    stream = new_stream()
    two_path_occasion(stream)
    stream.write(regs.CTRL, 0x102)
    stream.write(regs.RANK_MASK, 0x1)
    stream.write(regs.I1_MASK, 0x02000200)
    two_path_occasion(stream)
    stream.write(regs.CTRL, 0x002)
    two_path_occasion(stream)
    core = run(stream)
    reports = [r.carriers[0] for r in core.reports]
    print("ranks and i1:", [(r.rank, r.i1) for r in reports])

    # Held report: the copy of the first report, not the new masks
    assert (reports[1].rank, reports[1].i1) == (reports[0].rank, reports[0].i1) == (2, 2)
    assert core.reports[1].words[1:8] == core.reports[0].words[1:8]

    # Released report: rank 1 and group 9 only
    assert (reports[2].rank, reports[2].i1) == (1, 9)


def test_cfg_hold_keeps_the_previous_avg_k_copy():
    beats = [subband_beats(channel([Path(3.0 + 9 * n, 20.0)]), 8) for n in range(2)]
    core = Core()
    core.write(regs.CTRL, 0x001)
    offer(core, beats[0], 0, 0, last=True)
    first = accumulating(core, 0, 0)[1]
    print("CTRL = CFG_HOLD with AVG_K = 5 before occasion 2")
    core.write(regs.CTRL, 0x105)
    offer(core, beats[1], 0, 0, last=True)
    assert core.k == 1
    assert accumulating(core, 0, 0)[1] == average_reference(first, beats[1], 1)
