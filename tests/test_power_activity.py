import re
import subprocess
import sys

CASES = "tests/cases/power"


def run(tmp_path, vcd=f"{CASES}/good.vcd", log=f"{CASES}/good.log", window="load"):
    saif = tmp_path / "run.saif"
    result = subprocess.run([sys.executable, "scripts/power_activity.py", "--vcd", vcd, "--log", log, "--window", window,
                             "--top", f"{CASES}/top.v", "--block", f"{CASES}/tile.v", "--srams", "1",
                             "--saif", str(saif)], capture_output=True, text=True)
    return result, saif


def entry(saif_text, instance, pin):
    block = saif_text.split(f"(INSTANCE {instance}\n", 1)[1]
    match = re.search(rf"\({re.escape(pin)} \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", block)
    return tuple(int(value) for value in match.groups())


def test_registers_gates_and_buffers_take_their_rtl_activity(tmp_path):
    result, saif = run(tmp_path)
    assert result.returncode == 0, result.stdout
    text = saif.read_text()
    assert "(DURATION 60000)" in text
    # the register rises at 40 ns, and its inverting output is high for the first 20 ns of the window
    assert entry(text, r"u_hold.state$_DFF_P_", "QN") == (40000, 20000, 0, 1)
    assert entry(text, r"count\[0\]$_DFF_P_", "QN") == (40000, 20000, 0, 1)
    assert entry(text, "u_gate.u_icg", "GCLK") == (50000, 10000, 0, 4)
    assert entry(text, "clock_buffer", "Y") == (50000, 10000, 0, 4)
    assert entry(text, "output_buffer", "Y") == (40000, 20000, 0, 1)


def test_snapshot_window_needs_every_sram_enabled(tmp_path):
    result, _ = run(tmp_path, window="snapshot")
    assert result.returncode == 1
    assert "never all enabled" in result.stdout
    result, saif = run(tmp_path, vcd=f"{CASES}/sram_enabled.vcd", window="snapshot")
    assert result.returncode == 0, result.stdout
    assert "(DURATION 10000)" in saif.read_text()


def test_missing_trace_fails(tmp_path):
    result, saif = run(tmp_path, vcd=f"{CASES}/absent.vcd")
    assert result.returncode == 1
    assert not saif.exists()


def test_trace_of_another_design_fails(tmp_path):
    result, saif = run(tmp_path, vcd=f"{CASES}/other_design.vcd")
    assert result.returncode == 1
    assert "not of this design" in result.stdout
    assert not saif.exists()


def test_truncated_trace_fails(tmp_path):
    result, saif = run(tmp_path, vcd=f"{CASES}/truncated.vcd")
    assert result.returncode == 1
    assert not saif.exists()


def test_log_without_window_fails(tmp_path):
    result, saif = run(tmp_path, log=f"{CASES}/no_window.log")
    assert result.returncode == 1
    assert "window" in result.stdout
    assert not saif.exists()
