import sys
from pathlib import Path

sys.path.insert(0, "scripts")
import check_bist  # noqa: E402

CLEAN = check_bist.registers(Path("tests/cases/bist_top_clean.log").read_text().splitlines())
STUCK = check_bist.registers(Path("tests/cases/bist_top_stuck0.log").read_text().splitlines())


def test_clean_run_passes_and_fault_run_is_caught():
    assert check_bist.judge(CLEAN) == []
    assert check_bist.judge(STUCK, column=5, address=700) == []


def test_fault_reported_where_none_was_planted_fails():
    assert check_bist.judge(STUCK)


def test_missed_fault_fails():
    assert check_bist.judge(CLEAN, column=5, address=700)


def test_fault_in_another_column_fails():
    assert check_bist.judge(STUCK, column=2, address=700)


def test_truncated_run_fails():
    assert check_bist.judge({"fail": {}}) == ["the run printed no complete BIST result"]
