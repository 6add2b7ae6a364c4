# Committed vectors

from pathlib import Path

import pytest

from model.evaluate import best_w2
from model.frontend import SUBBANDS
from model.gen_cases import CASES, render_case
from model.report import select_w1
from model.transform import GROUPS, BeamTerms, load_snapshot
from model.vectors import HEADER, run_case

CASE_DIR = Path(__file__).resolve().parents[1] / "cases"
SUFFIXES = {"beats": 66, "cfg": 11, "expect": 8}


@pytest.mark.parametrize("name", sorted(CASES))
def test_model_reproduces_the_expected_words(name):
    core, expect, meta = run_case(CASE_DIR, name)
    words = [word for report in core.reports for word in report.words]
    print(f"{name}: {meta[0]} items, {meta[2]} reports")
    assert words == expect
    assert len(expect) == 16 * meta[2]


@pytest.mark.parametrize("name", sorted(CASES))
def test_files_match_the_generator(name):
    for filename, text in render_case(name).items():
        assert (CASE_DIR / filename).read_text() == text, filename


@pytest.mark.parametrize("name", sorted(CASES))
def test_file_format(name):
    counts = {}
    for suffix, width in SUFFIXES.items():
        lines = (CASE_DIR / f"{name}.{suffix}.hex").read_text().splitlines()
        assert lines[0] == HEADER
        assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])
        counts[suffix] = len(lines) - 1
    meta = [int(line, 16) for line in (CASE_DIR / f"{name}.meta.hex").read_text().splitlines()[1:]]
    assert meta == [counts["beats"], counts["cfg"], counts["expect"] // 16]
    assert counts["beats"] < 1500


def test_workload_shape():
    core, _, meta = run_case(CASE_DIR, "workload")
    assert meta == [1200, 1, 2]
    assert all(c.flagged == 13 for report in core.reports for c in report.carriers)
    assert sorted({c.rank for report in core.reports for c in report.carriers}) == [1, 2]


def stale_group15_choice(flags, entries, config, carrier):
    """W1 and rank when group 15 of pass 1 takes beams 28 and 29 in place of beams 0 and 1."""
    sums = {1: [0] * GROUPS, 2: [0] * GROUPS}
    for s in range(SUBBANDS):
        index = carrier * SUBBANDS + s
        if not flags[index]:
            continue
        source = BeamTerms(load_snapshot(entries[index], True))
        for g in range(GROUPS):
            words = source.group(g)
            if g == GROUPS - 1:
                words[8:16] = [*source.beam(28), *source.beam(29)]
            for rank in (1, 2):
                sums[rank][g] += best_w2(words, rank, config.i2_mask_of(rank, 1))[1]
    return select_w1(sums, config)


def test_group15_wrap_chooses_group_15_from_its_own_pair_0():
    core, _, meta = run_case(CASE_DIR, "group15_wrap")
    assert meta[2] == 2
    for n, report in enumerate(core.reports):
        flags, entries, _, config = core.snapshots[n]
        for carrier, ideal in zip(report.carriers, core.ideal(n)):
            stale = stale_group15_choice(flags, entries, config, carrier.carrier)
            print(f"report {n} carrier {carrier.carrier}: rank {carrier.rank} i1 {carrier.i1}, "
                  f"with beams 28 and 29 in group 15: rank {stale[0]} i1 {stale[1]}")
            assert carrier.flagged == 13
            assert (carrier.rank, carrier.i1) == (2 if carrier.carrier == n else 1, 15)
            assert (ideal.rank, ideal.i1) == (carrier.rank, 15)
            assert ideal.i2 == carrier.i2
            assert ideal.cqi == carrier.cqi
            assert stale[1] != 15
