# Stream builders for the model tests

from model.channel import channel, subband_beats
from model.core import Core
from model.frontend import beats_in_subband, pack_beat
from model.vectors import Stream


def resource_blocks(subband):
    return beats_in_subband(subband) // 2


def subbands(carriers=(0, 1), indices=range(13)):
    return [(c, s) for c in carriers for s in indices]


def flat_occasion(stream, h_of, keys, ref=True):
    """One occasion with a channel per (carrier, subband), the same in every resource block."""
    stream.occasion({(c, s): subband_beats(h_of(c, s), resource_blocks(s)) for c, s in keys}, ref=ref)
    return stream


def paths_occasion(stream, paths_of, keys, ref=True):
    return flat_occasion(stream, lambda c, s: channel(paths_of(c, s)), keys, ref)


def run(stream, cfg=(), unknown_seed=None):
    core = Core(unknown_seed)
    for address, data in cfg:
        core.write(address, data)
    core.run(stream.items)
    return core


def offer(core, beats, carrier, subband, last=False, ref=False):
    for n, ports in enumerate(beats):
        final = n == len(beats) - 1
        core.beat(pack_beat(ports), carrier, subband, last and final, ref and final)


def accumulating(core, carrier, subband):
    store = core.store
    index = carrier * 13 + subband
    return store.flags[store.accumulating][index], list(store.entries[store.accumulating][index])


def new_stream():
    return Stream()
