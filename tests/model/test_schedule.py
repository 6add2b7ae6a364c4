# Report schedule

import subprocess
import sys
from pathlib import Path

from model.schedule import BOUND, schedule, slot_length

ROOT = Path(__file__).resolve().parents[2]


def test_slot_lengths():
    assert [slot_length(n) for n in (1, 2, 3, 4)] == [16, 8, 6, 4]


def test_rows_add_up_and_the_bound_holds():
    for n_r2 in (2, 3):
        slot, rows, total, checks = schedule(n_r2)
        print(f"N_R2 = {n_r2}: {total} cycles")
        assert total == sum(cycles for _, cycles in rows)
        assert all(cycles >= 0 for _, cycles in rows)
        assert total <= BOUND
        slack = {name: value for name, value, _ in checks}
        assert slack["carrier 1 W1 ready before its pass 2"] >= 0
    assert schedule(3)[2] < schedule(2)[2]


def test_command_line_prints_both_tables():
    out = subprocess.run([sys.executable, "-m", "model", "--schedule"], cwd=ROOT, capture_output=True,
                         text=True, check=True).stdout
    assert "N_R2 = 2, SLOT = 8" in out and "N_R2 = 3, SLOT = 6" in out
    assert out.count("3,800-cycle bound met") == 2
