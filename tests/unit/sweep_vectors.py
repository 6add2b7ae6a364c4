#!/usr/bin/env python3
# Sweep engine bench vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.frontend import ENTRIES, SET_SUBBANDS, entry_location  # noqa: E402
from model.transform import GROUPS, BeamTerms, load_snapshot, pack_terms  # noqa: E402

CARRIER_SUBBANDS = SET_SUBBANDS // 2
WORDS = 9


def random_entries(rng, scale_bits):
    """36 (I, Q) entries of 32 bits, most within 2^scale_bits, a few at full scale."""
    entries = []
    for _ in range(ENTRIES):
        pair = []
        for _ in range(2):
            if rng.random() < 0.01:
                pair.append(rng.choice((-(1 << 31), (1 << 31) - 1)))
            else:
                limit = 1 << scale_bits
                pair.append(rng.randrange(-limit, limit))
        entries.append(tuple(pair))
    return entries


def memory_words(all_entries):
    """Snapshot set words, address 9 s + i, bank b in [64b+63:64b]."""
    words = [0] * (WORDS * SET_SUBBANDS)
    for s, entries in enumerate(all_entries):
        for e, (i, q) in enumerate(entries):
            bank, address = entry_location(s, e)
            value = (i & 0xFFFFFFFF) << 32 | (q & 0xFFFFFFFF)
            words[address] |= value << (64 * bank)
    return words


def descriptor(pass_number, s, group, flag, rank):
    carrier = s // CARRIER_SUBBANDS
    subband = s % CARRIER_SUBBANDS
    last = subband == CARRIER_SUBBANDS - 1 and (pass_number == 1 or group == GROUPS - 1)
    return (pass_number << 12 | carrier << 11 | subband << 7 | group << 3
            | int(flag) << 2 | rank << 1 | int(last))


def report_slots(all_entries, flags, selection):
    """Expected (descriptor, terms) of every slot of one report, in order."""
    sources = [BeamTerms(load_snapshot(all_entries[s], flags[s])) for s in range(SET_SUBBANDS)]
    slots = []
    for s in range(SET_SUBBANDS):
        for g in range(GROUPS):
            slots.append((descriptor(0, s, g, flags[s], 0), pack_terms(sources[s].group(g))))
    for s in range(SET_SUBBANDS):
        group, rank = selection[s // CARRIER_SUBBANDS]
        slots.append((descriptor(1, s, group, flags[s], rank), pack_terms(sources[s].group(group))))
    return slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    # Snapshot set with a spread of levels, so small, ordinary and saturated terms all occur
    levels = [31 if rng.random() < 0.15 else rng.randrange(8, 20) for _ in range(SET_SUBBANDS)]
    all_entries = [random_entries(rng, level) for level in levels]
    words = memory_words(all_entries)
    with open(args.out / "snapshot.hex", "w") as file:
        for word in words:
            file.write(f"{word:064x}\n")

    # Report 0: some subbands without data, groups that wrap; report 1: every subband flagged
    reports = [
        ([rng.random() < 0.8 for _ in range(SET_SUBBANDS)], [(15, 1), (rng.randrange(GROUPS), 0)]),
        ([True] * SET_SUBBANDS, [(rng.randrange(GROUPS), 1), (0, 1)]),
    ]
    with open(args.out / "config.hex", "w") as file:
        for flags, selection in reports:
            mask = sum(int(flag) << s for s, flag in enumerate(flags))
            (g0, r0), (g1, r1) = selection
            file.write(f"{mask:07x}\n{g0:x}\n{r0:x}\n{g1:x}\n{r1:x}\n")

    with open(args.out / "expected.hex", "w") as file:
        for flags, selection in reports:
            for desc, terms in report_slots(all_entries, flags, selection):
                file.write(f"{desc:04x}{terms:0160x}\n")
    count = len(reports) * (SET_SUBBANDS * GROUPS + SET_SUBBANDS)
    print(f"sweep vectors: seed {args.seed}, {len(words)} snapshot words, {count} slots in {args.out}")


if __name__ == "__main__":
    main()
