import subprocess
import sys


def test_floorplan_check_fails_on_a_bad_tile():
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--level", "qdc_tile",
                             "tests/cases/bad_tile_floorplan.def"], capture_output=True, text=True)
    assert result.returncode == 1
    for message in ("tile height 200.00 um", "pin n_sb_valid[0] on the south edge, not north",
                    "components unplaced", "flops were not swapped", "does not reach a scan output"):
        assert message in result.stdout, result.stdout
