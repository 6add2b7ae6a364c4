# Committed vectors

from pathlib import Path

import pytest

from model.gen_cases import CASES, render_case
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
