import json
import shutil
import subprocess
import sys

CASES = "tests/cases/power"


def write_run(folder, run, cells_mw, bench="BENCH PASS"):
    reports = folder / "report"
    logs = folder / "sim"
    reports.mkdir(exist_ok=True)
    logs.mkdir(exist_ok=True)
    total = cells_mw * 1e-3 + 1e-3
    groups = {name: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
              for name in ("Sequential", "Combinational", "Clock", "Pad")}
    groups["Macro"] = {"internal": 0.0, "switching": 0.0, "leakage": 1e-3, "total": 1e-3}
    groups["Total"] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": total}
    (reports / f"{run}.block.json").write_text(json.dumps(groups))
    tiles = [{"name": f"g_column\\[{column}\\].u_tile/cell", "total": cells_mw * 1e-4} for column in range(8)]
    (reports / f"{run}.tiles.json").write_text(json.dumps(tiles))
    (reports / f"{run}.srams.json").write_text(json.dumps([{"name": f"ram{index}", "total": 1e-4} for index in range(8)]))
    (logs / f"{run}.log").write_text(bench + "\n")


def run(folder, *extra):
    return subprocess.run([sys.executable, "scripts/power_ratios.py", "--reports", str(folder / "report"),
                           "--logs", str(folder / "sim"), *extra], capture_output=True, text=True)


def loads(folder, idle, partial, full, snapshot=20.0):
    for name, value in (("idle", idle), ("partial", partial), ("workload", full), ("snapshot", snapshot)):
        write_run(folder, name, value)


def test_ratios_within_limits_pass(tmp_path):
    loads(tmp_path, 10.0, 55.0, 100.0)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "idle / full load           10.0%" in result.stdout
    assert "busy-shared part            0.0%" in result.stdout


def test_partial_load_over_limit_fails(tmp_path):
    loads(tmp_path, 10.0, 61.0, 100.0)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "over" in result.stdout


def test_failing_bench_run_fails(tmp_path):
    loads(tmp_path, 10.0, 55.0, 100.0)
    write_run(tmp_path, "idle", 10.0, bench="BENCH FAIL: run idle, 2 errors")
    assert run(tmp_path).returncode == 1


def test_missing_or_broken_report_fails(tmp_path):
    loads(tmp_path, 10.0, 55.0, 100.0)
    (tmp_path / "report" / "idle.block.json").unlink()
    assert run(tmp_path).returncode == 1
    shutil.copy(f"{CASES}/truncated.block.json", tmp_path / "report" / "idle.block.json")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "not a power report" in result.stdout


def test_zero_power_fails_rather_than_reporting_zero(tmp_path):
    loads(tmp_path, 0.0, 55.0, 100.0)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no standard-cell power" in result.stdout


def test_ir_case_takes_the_heavier_load(tmp_path):
    loads(tmp_path, 1.0, 55.0, 100.0, snapshot=90.0)
    result = run(tmp_path, "--ir-case")
    assert result.returncode == 0, result.stdout
    assert "IR case: snapshot, 114.000 mW, 1.25 x = 142.500 mW" in result.stdout
