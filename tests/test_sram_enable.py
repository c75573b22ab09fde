import subprocess
import sys

CASES = "tests/cases/power"


def rows(text):
    return [line.split() for line in text.splitlines()[1:] if not line.startswith("error")]


def run(judged, shown=()):
    return subprocess.run([sys.executable, "scripts/sram_enable.py", "--srams", "1", "--judged", *judged,
                           "--shown", *shown], capture_output=True, text=True)


def test_sram_off_after_reset_passes():
    result = run([f"{CASES}/good.vcd"], [f"{CASES}/sram_enabled.vcd"])
    assert result.returncode == 0, result.stdout
    assert rows(result.stdout) == [["good", "g_column[0]", "8", "0", "0", "pass"],
                                   ["sram_enabled", "g_column[0]", "8", "1", "0", "shown"]]


def test_enabled_cycle_fails_and_is_counted():
    result = run([f"{CASES}/sram_enabled.vcd"])
    assert result.returncode == 1
    assert rows(result.stdout) == [["sram_enabled", "g_column[0]", "8", "1", "0", "fail"]]


def test_unknown_enable_fails():
    result = run([f"{CASES}/sram_unknown.vcd"])
    assert result.returncode == 1
    assert rows(result.stdout) == [["sram_unknown", "g_column[0]", "8", "0", "3", "fail"]]


def test_missing_signal_or_trace_fails():
    assert run([f"{CASES}/no_enable.vcd"]).returncode == 1
    assert run([f"{CASES}/absent.vcd"]).returncode == 1
    assert run([f"{CASES}/truncated.vcd"]).returncode == 1


def test_shown_run_that_never_enables_fails():
    result = run([f"{CASES}/good.vcd"], [f"{CASES}/good.vcd"])
    assert result.returncode == 1
    assert "not the chip enable" in result.stdout
