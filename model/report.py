# Wideband selection, pass 2 and report words

from dataclasses import dataclass, field

from .evaluate import best_w2
from .frontend import SUBBANDS
from .transform import GROUPS, BeamTerms, load_snapshot


@dataclass
class CarrierResult:
    carrier: int
    flags: list
    has_data: bool
    no_candidate: bool
    rank: int
    i1: int
    wideband_cqi: int
    sums: dict = field(default_factory=dict)
    pass1: dict = field(default_factory=dict)
    i2: list = field(default_factory=list)
    capacity: list = field(default_factory=list)
    cqi: list = field(default_factory=list)

    @property
    def flagged(self):
        return sum(self.flags)

    def header(self, sequence):
        return (self.carrier << 31 | self.has_data << 30 | self.no_candidate << 29
                | (self.rank - 1) << 28 | self.i1 << 24 | self.wideband_cqi << 20
                | self.flagged << 16 | sequence & 0xFFFF)

    def subband_field(self, subband):
        if subband >= SUBBANDS or not self.flags[subband]:
            return 0
        return 0x8000 | self.i2[subband] << 8 | self.cqi[subband]

    def words(self, sequence):
        words = [self.header(sequence)]
        for w in range(1, 8):
            words.append(self.subband_field(2 * w - 1) << 16 | self.subband_field(2 * w - 2))
        return words


@dataclass
class Report:
    sequence: int
    carriers: list

    @property
    def words(self):
        return self.carriers[0].words(self.sequence) + self.carriers[1].words(self.sequence)


def cqi_count(value, scale, thresholds):
    return sum(1 for th in thresholds if value >= scale * th)


def select_w1(sums, config):
    """Allowed (rank, group) with the largest sum; None when the masks allow none."""
    best = None
    for rank in (1, 2):
        if not config.rank_allowed(rank):
            continue
        for g in range(GROUPS):
            if config.i1_mask_of(rank) >> g & 1 and (best is None or sums[rank][g] > sums[best[0]][best[1]]):
                best = (rank, g)
    return best


def carrier_result(carrier, flags, entries, config):
    terms = {}
    for s in range(SUBBANDS):
        if flags[s]:
            index = carrier * SUBBANDS + s
            terms[s] = BeamTerms(load_snapshot(entries[index], True))

    # Run pass 1 over every flagged subband and group
    pass1 = {}
    sums = {1: [0] * GROUPS, 2: [0] * GROUPS}
    for s, source in terms.items():
        for g in range(GROUPS):
            words = source.group(g)
            for rank in (1, 2):
                result = best_w2(words, rank, config.i2_mask_of(rank, 1))
                pass1[(s, g, rank)] = result
                sums[rank][g] += result[1]
    assert all(0 <= v < 1 << 28 for rank in (1, 2) for v in sums[rank])

    # Choose W1 and rank
    choice = select_w1(sums, config)
    no_candidate = choice is None
    has_data = bool(terms)
    rank, i1 = choice if has_data and choice is not None else (1, 0)

    # Run pass 2 on the chosen group
    i2 = [0] * SUBBANDS
    capacity = [0] * SUBBANDS
    cqi = [0] * SUBBANDS
    for s, source in terms.items():
        i2[s], capacity[s], _ = best_w2(source.group(i1), rank, config.i2_mask_of(rank, 2))
        cqi[s] = cqi_count(capacity[s], rank, config.cqi_th)
    if has_data:
        wideband_cqi = cqi_count(sum(capacity), len(terms) * rank, config.cqi_th)
    else:
        wideband_cqi = 0

    return CarrierResult(carrier, list(flags), has_data, no_candidate, rank, i1, wideband_cqi,
                         sums, pass1, i2, capacity, cqi)


def make_report(sequence, flags, entries, config):
    carriers = [carrier_result(c, flags[c * SUBBANDS:(c + 1) * SUBBANDS], entries, config)
                for c in range(2)]
    return Report(sequence, carriers)
