# Sideband checks, runs and report sequence

from model import regs
from model.channel import Path, channel, subband_beats
from model.core import Core
from model.frontend import pack_beat
from support import accumulating, new_stream, offer, paths_occasion, run, subbands

JUNK = [(1234, -4321)] * 8


def beats16():
    return subband_beats(channel([Path(8.0, 20.0)]), 8)


def test_dropped_beat_has_no_effect():
    beats = beats16()
    clean = Core()
    offer(clean, beats, 0, 2)

    print("subbands 13 to 15 inside a run, one with ce_last and ce_ref")
    core = Core()
    offer(core, beats[:5], 0, 2)
    core.beat(pack_beat(JUNK), 0, 13)
    core.beat(pack_beat(JUNK), 1, 15, last=True, ref=True)
    offer(core, beats[5:], 0, 2)
    assert core.reports == []
    assert core.in_occasion
    assert accumulating(core, 0, 2) == accumulating(clean, 0, 2)
    assert accumulating(core, 0, 2)[0]
    assert core.read(regs.STATUS) & regs.STATUS_SIDEBAND_ERR
    assert not clean.read(regs.STATUS) & regs.STATUS_SIDEBAND_ERR


def test_ref_without_last_folds_and_does_not_swap():
    beats = beats16()
    clean = Core()
    offer(clean, beats, 0, 2)

    print("ce_ref without ce_last on the third beat")
    core = Core()
    offer(core, beats[:2], 0, 2)
    core.beat(pack_beat(beats[2]), 0, 2, last=False, ref=True)
    offer(core, beats[3:], 0, 2)
    assert core.reports == []
    assert core.store.accumulating == 0
    assert accumulating(core, 0, 2) == accumulating(clean, 0, 2)
    assert core.read(regs.STATUS) & regs.STATUS_SIDEBAND_ERR


def test_carrier_change_and_last_cut_a_run():
    beats = beats16()
    core = Core()
    print("8 beats on carrier 0, then 8 on carrier 1, same subband")
    offer(core, beats[:8], 0, 3)
    offer(core, beats[8:], 1, 3)
    assert not accumulating(core, 0, 3)[0] and not accumulating(core, 1, 3)[0]

    print("ce_last after 8 beats, then 8 more in the next occasion")
    offer(core, beats[:8], 0, 4, last=True)
    offer(core, beats[8:], 0, 4)
    assert not accumulating(core, 0, 4)[0]


def test_swap_and_sequence_numbers():
    stream = new_stream()
    for _ in range(3):
        paths_occasion(stream, lambda c, s: [Path(8.0, 20.0)], subbands((0,), range(2)))
    core = run(stream)
    assert [r.words[0] & 0xFFFF for r in core.reports] == [0, 1, 2]
    assert [r.words[8] & 0xFFFF for r in core.reports] == [0, 1, 2]
    assert core.read(regs.REPORT_COUNT) == 3
    assert core.store.snapshot_set == 0
    assert not any(core.store.flags[core.store.accumulating])

    print("core reset restarts the count")
    core.reset_core()
    core.run(stream.items[:32])
    assert core.reports[-1].words[0] & 0xFFFF == 0
