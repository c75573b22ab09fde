import subprocess
import sys


def run(*args):
    return subprocess.run([sys.executable, "scripts/check_vt_share.py", "--level", "case", *args],
                          capture_output=True, text=True)


def test_slvt_above_the_limit_fails():
    result = run("tests/cases/vt_share_slvt.v")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == ("vt case: SLVT 37.5%, LVT 12.5%, RVT 50.0% of 8 cells "
                                              "(limit 25% SLVT), fail")


def test_limit_is_inclusive_and_taps_are_left_out():
    assert run("--limit", "37.5", "tests/cases/vt_share_slvt.v").returncode == 0
    assert run("--limit", "37.4", "tests/cases/vt_share_slvt.v").returncode == 1


def test_empty_netlist_fails(tmp_path):
    netlist = tmp_path / "empty.v"
    netlist.write_text("module empty ();\nendmodule\n")
    assert run(str(netlist)).returncode == 1
