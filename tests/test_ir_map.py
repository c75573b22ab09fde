import subprocess
import sys

CASES = "tests/cases/power"


def run(tmp_path, *files):
    return subprocess.run([sys.executable, "scripts/ir_map.py", "--limit", "0.6", "--out", str(tmp_path), *files],
                          capture_output=True, text=True)


def test_voltage_file_gives_a_picture(tmp_path):
    result = run(tmp_path, f"{CASES}/VDD.voltage.csv")
    assert result.returncode == 0, result.stdout
    assert "worst drop 0.386%" in result.stdout
    assert (tmp_path / "VDD.png").read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_missing_or_unreadable_voltage_file_fails(tmp_path):
    assert run(tmp_path, f"{CASES}/absent.voltage.csv").returncode == 1
    assert run(tmp_path, f"{CASES}/no_location.voltage.csv").returncode == 1
