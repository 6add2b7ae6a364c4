# Report schedule

import importlib
import re
import subprocess
import sys
from pathlib import Path

from model.schedule import BOUND, critical_path, schedule, slot_length, window, window_margins

ROOT = Path(__file__).resolve().parents[2]

# The package exports the function schedule under the module's name
plan = importlib.import_module("model.schedule")

# FIGURE report_cycles of the bench at commit b881996: run workload (carrier 1 at rank 2, both
# reports) and runs codebook, config and nodata, whose carrier 1 is at rank 1
BENCH_RANK2 = 3714
BENCH_RANK1 = 3712


def total(n_r2, rank=2):
    return sum(cycles for _, cycles in critical_path(n_r2, rank))


def rtl_value(file_name, pattern):
    text = (ROOT / "rtl" / file_name).read_text()
    match = re.search(pattern, text)
    assert match, f"{pattern} not found in {file_name}"
    return int(match.group(1))


def test_slot_lengths():
    assert [slot_length(n) for n in (1, 2, 3, 4)] == [16, 8, 6, 4]


def test_total_equals_the_bench_figure():
    print(f"N_R2 = 2: {total(2)} cycles at rank 2 against {BENCH_RANK2} on the bench")
    assert total(2) == BENCH_RANK2
    print(f"N_R2 = 2: {total(2, rank=1)} cycles at rank 1 against {BENCH_RANK1} on the bench")
    assert total(2, rank=1) == BENCH_RANK1


def test_rows_add_up_and_the_bound_holds():
    for n_r2 in (2, 3):
        slot, rows, count, checks = schedule(n_r2)
        print(f"N_R2 = {n_r2}: {count} cycles, {BOUND - count} under the bound")
        assert count == sum(cycles for _, cycles in rows)
        assert all(cycles >= 0 for _, cycles in rows)
        assert count <= BOUND
        slack = {name: value for name, value, _ in checks}
        assert slack["carrier 0 W1 ready before its pass 2"] >= 0
        assert slack["carrier 1 W1 ready before its pass 2"] >= 0
        assert slack["ev_start spacing beyond SLOT from the pass change on"] >= 0
    assert schedule(3)[2] < schedule(2)[2]


def test_window_margins():
    for n_r2 in (2, 3):
        margins = window_margins(n_r2)
        print(f"N_R2 = {n_r2}: " + ", ".join(f"{case} {value}" for case, value in margins.items()))
        negative = {case: value for case, value in margins.items() if value < 0}
        assert not negative, f"N_R2 = {n_r2}: negative window margins {negative}"

    # Pass 1 SLOT - 1, H reloaded SLOT after group 15, pass change 1, pass 2 5
    slot = slot_length(2)
    assert window_margins(2) == {"pass 1": slot - 1, "subband change": slot, "pass change": 1,
                                 "pass 2": 5, "record written": 0}


def test_window_that_reads_the_even_record_for_group_15_fails(monkeypatch):
    print("group 15 of pass 1 reads E in place of H")
    monkeypatch.setattr(plan, "window_records",
                        lambda group, pass_index: ("O", "E") if group % 2 else ("E", "O"))
    margins = window(2, (3, 3))
    print(f"pass 1 margin {margins['pass 1']}")
    assert margins["pass 1"] < 0


def test_depths_match_the_rtl():
    print("capture, load and record write against the sweep control and the transform")
    assert plan.CAPTURE == rtl_value("csi_sweep_ctrl.sv", r"CAPTURE_DELAY\s*=\s*(\d+)")
    assert plan.LOAD == rtl_value("csi_sweep_ctrl.sv", r"LOAD_DELAY\s*=\s*(\d+)")
    assert plan.RECORD_WRITE == plan.SLOT_TOKEN + rtl_value("csi_beam_xform.sv", r"term_wr_en\s*=\s*tok_work\[(\d+)\]")

    print("slot timer at report_start, after the first slot and at the pass change")
    assert plan.first_fire() == 1 + rtl_value("csi_sweep_ctrl.sv", r"x_timer <= 4'd(\d+);\n    end else if \(report_done")
    assert plan.FIRST_SLOT == 1 + rtl_value("csi_sweep_ctrl.sv", r"x_pair == 4'd0\) \? 4'd(\d+)")
    assert plan.PASS_CHANGE == 1 + rtl_value("csi_sweep_ctrl.sv", r"x_sub   <= '0;\n        x_timer <= 4'd(\d+)")

    print("evaluator latencies")
    assert plan.R1_LATENCY == rtl_value("csi_evaluation.sv", r"R1_LATENCY = (\d+)")
    assert plan.R2_LATENCY == rtl_value("csi_evaluation.sv", r"R2_LATENCY = (\d+)")


def test_command_line_prints_both_tables():
    result = subprocess.run([sys.executable, "-m", "model", "--schedule"], cwd=ROOT, capture_output=True,
                            text=True, check=True)
    out = result.stdout
    assert "N_R2 = 2, SLOT = 8" in out and "N_R2 = 3, SLOT = 6" in out
    assert out.count("3,800-cycle bound met") == 2
    assert "FAILED" not in out
