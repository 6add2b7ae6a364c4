#!/usr/bin/env python3
# Evaluation bench vectors

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import regs  # noqa: E402
from model.channel import Path as ChannelPath, channel  # noqa: E402
from model.evaluate import best_w2  # noqa: E402
from model.frontend import ENTRY_PAIRS, SUBBANDS  # noqa: E402
from model.report import CarrierResult, Report, cqi_count, make_report, select_w1  # noqa: E402
from model.transform import GROUPS, BeamTerms, load_snapshot, pack_terms  # noqa: E402


def entries_of(h):
    """Stored covariance of a constant channel, S = sum(P) / (2 n_s)."""
    values = []
    for p, q in ENTRY_PAIRS:
        product = sum(h[rx][p] * np.conj(h[rx][q]) for rx in range(2)) / 4
        values.append((int(np.clip(round(product.real), -2**31, 2**31 - 1)),
                       int(np.clip(round(product.imag), -2**31, 2**31 - 1))))
    return values


def random_channel(rng):
    paths = [ChannelPath(rng.uniform(0, 32), 10 ** rng.uniform(-0.5, 3.0), np.exp(2j * np.pi * rng.uniform())),
             ChannelPath(rng.uniform(0, 32), 10 ** rng.uniform(-1.0, 2.5), np.exp(2j * np.pi * rng.uniform()))]
    if rng.uniform() < 0.3:
        paths = paths[:1]
    return channel(paths, rng)


def config_of(values):
    full = regs.reset_values()
    full.update(values)
    return regs.Config(full)


def terms_from_entries(flags, entries):
    table = []
    for index in range(2 * SUBBANDS):
        source = BeamTerms(load_snapshot(entries[index], flags[index]))
        table.append([source.group(g) for g in range(GROUPS)])
    return table


def report_from_terms(sequence, flags, table, config):
    """The model's report rules applied to a table of group terms."""
    carriers = []
    for c in range(2):
        carrier_flags = flags[c * SUBBANDS:(c + 1) * SUBBANDS]
        flagged = [s for s in range(SUBBANDS) if carrier_flags[s]]
        sums = {1: [0] * GROUPS, 2: [0] * GROUPS}
        for s in flagged:
            for g in range(GROUPS):
                for rank in (1, 2):
                    sums[rank][g] += best_w2(table[c * SUBBANDS + s][g], rank, config.i2_mask_of(rank, 1))[1]
        choice = select_w1(sums, config)
        has_data = bool(flagged)
        rank, i1 = choice if has_data and choice is not None else (1, 0)
        i2 = [0] * SUBBANDS
        capacity = [0] * SUBBANDS
        cqi = [0] * SUBBANDS
        for s in flagged:
            i2[s], capacity[s], _ = best_w2(table[c * SUBBANDS + s][i1], rank, config.i2_mask_of(rank, 2))
            cqi[s] = cqi_count(capacity[s], rank, config.cqi_th)
        wideband = cqi_count(sum(capacity), len(flagged) * rank, config.cqi_th) if has_data else 0
        carriers.append(CarrierResult(c, list(carrier_flags), has_data, choice is None, rank, i1, wideband,
                                      sums, {}, i2, capacity, cqi))
    return Report(sequence, carriers)


def channel_case(rng, flags, values, sequence):
    config = config_of(values)
    entries = [entries_of(random_channel(rng)) for _ in range(2 * SUBBANDS)]
    report = make_report(sequence, flags, entries, config)
    return flags, terms_from_entries(flags, entries), config, report


def terms_case(flags, table, values, sequence):
    config = config_of(values)
    return flags, table, config, report_from_terms(sequence, flags, table, config)


def random_terms(rng, spread):
    return [[[rng.randrange(-spread, spread) for _ in range(40)] for _ in range(GROUPS)]
            for _ in range(2 * SUBBANDS)]


def build_cases(seed):
    rng = np.random.default_rng(seed)
    pick = random.Random(seed)
    all_flags = [True] * (2 * SUBBANDS)
    cases = []

    # Channels at the reset configuration
    cases.append(("channels", channel_case(rng, all_flags, {}, 0x0000)))

    # Subsampled codebooks, a few empty subbands and scrambled thresholds
    flags = [pick.random() > 0.25 for _ in range(2 * SUBBANDS)]
    thresholds = {regs.cqi_th_address(i): pick.randrange(0, 3000) for i in range(1, 16)}
    values = {regs.I1_MASK: 0x5555AAAA, regs.I2_MASK_P1: 0x0F0FF00F, regs.I2_MASK_P2: 0x3C3C0FF0, **thresholds}
    cases.append(("subsampled", channel_case(rng, flags, values, 0x1234)))

    # Full-scale random terms, which reach the clamps and negative determinants
    flags = [pick.random() > 0.1 for _ in range(2 * SUBBANDS)]
    cases.append(("full_scale", terms_case(flags, random_terms(pick, 32768), {}, 0xFFFF)))

    # Small random terms near the noise floor
    values = {regs.I2_MASK_P1: 0xFFFF7FFE, regs.CQI_TH_BASE: 0}
    cases.append(("noise_floor", terms_case(all_flags, random_terms(pick, 40), values, 0x0001)))

    # Carrier 0 without data, rank 2 only with odd groups
    flags = [False] * SUBBANDS + [True] * SUBBANDS
    values = {regs.RANK_MASK: 0x2, regs.I1_MASK: 0xAAAA0000}
    cases.append(("no_data", channel_case(rng, flags, values, 0x00A5)))

    # No allowed rank and W1 pair
    values = {regs.RANK_MASK: 0x3, regs.I1_MASK: 0x00000000}
    cases.append(("no_candidate", channel_case(rng, all_flags, values, 0x0F0F)))

    # Equal terms in every group, so every compare ties
    table = [[[0] * 40 for _ in range(GROUPS)] for _ in range(2 * SUBBANDS)]
    cases.append(("zero_terms", terms_case(all_flags, table, {}, 0x7777)))
    row = [pick.randrange(-3000, 3000) for _ in range(40)]
    table = [[list(row) for _ in range(GROUPS)] for _ in range(2 * SUBBANDS)]
    cases.append(("equal_groups", terms_case(all_flags, table, {regs.I2_MASK_P2: 0x0000FFFF}, 0x8888)))

    # Empty pass-2 masks
    values = {regs.I2_MASK_P2: 0x00000000, regs.I2_MASK_P1: 0x00010001}
    cases.append(("empty_pass2", channel_case(rng, all_flags, values, 0x4321)))
    return cases


def config_line(flags, config, sequence):
    value = 0
    for s, flag in enumerate(flags):
        value |= int(flag) << s
    value = value << 16 | sequence
    thresholds = 0
    for i, th in enumerate(config.cqi_th):
        thresholds |= th << (14 * i)
    value = value << 210 | thresholds
    value = value << 32 | config.i2_mask_p2
    value = value << 32 | config.i2_mask_p1
    value = value << 32 | config.i1_mask
    value = value << 2 | config.rank_mask
    return f"{value:088x}"


def main():
    parser = argparse.ArgumentParser(description="write the evaluation bench vectors")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    terms_lines = []
    config_lines = []
    expect_lines = []
    for name, (flags, table, config, report) in build_cases(args.seed):
        print(f"case {len(config_lines)}: {name}")
        config_lines.append(config_line(flags, config, report.sequence))
        for index in range(2 * SUBBANDS):
            for g in range(GROUPS):
                terms_lines.append(f"{pack_terms(table[index][g]):0160x}")
        for carrier in report.carriers:
            choice = carrier.rank - 1 << 5 | carrier.i1 << 1 | carrier.no_candidate
            expect_lines.append(f"{choice:08x}")
        expect_lines.extend(f"{word:08x}" for word in report.words)

    (folder / "eval_terms.hex").write_text("\n".join(terms_lines) + "\n")
    (folder / "eval_config.hex").write_text("\n".join(config_lines) + "\n")
    (folder / "eval_expect.hex").write_text("\n".join(expect_lines) + "\n")
    (folder / "eval_cases.txt").write_text(f"{len(config_lines)}\n")
    print(f"wrote {len(config_lines)} cases to {folder}")


if __name__ == "__main__":
    main()
