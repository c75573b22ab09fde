import subprocess
import sys

HEAD = "corner SS mode func clocks propagated\nsetup_wns_ps {setup}\nsetup_tns_ps 0.00\nhold_wns_ps 4.00\nhold_tns_ps 0.00\n"


def report(tmp_path, setup, columns=8):
    text = HEAD.format(setup=setup)
    for column in range(columns):
        text += f"column {column} max 12.50 a/QN g_column[{column}].u_tile/b/D\ncolumn {column} min none\n"
    path = tmp_path / f"SS_func_{setup}_{columns}.txt"
    path.write_text(text)
    return str(path)


def run(*paths):
    return subprocess.run([sys.executable, "scripts/flat_summary.py", *paths], capture_output=True, text=True)


def test_met_timing_passes(tmp_path):
    result = run(report(tmp_path, "3.00"))
    assert result.returncode == 0, result.stdout
    assert "g_column[7].u_tile/b/D" in result.stdout


def test_negative_slack_fails(tmp_path):
    assert run(report(tmp_path, "-1.00")).returncode == 1


def test_incomplete_or_missing_report_fails(tmp_path):
    assert run(report(tmp_path, "3.00", columns=7)).returncode == 1
    assert run(str(tmp_path / "absent.txt")).returncode == 1
