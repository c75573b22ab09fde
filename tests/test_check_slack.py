import subprocess
import sys


def run(tmp_path, log_text, pending_text):
    log = tmp_path / "place.log"
    log.write_text(log_text)
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    return subprocess.run([sys.executable, "scripts/check_slack.py", "--level", "qdc_tile", "--pending", str(pending),
                           str(log)], capture_output=True, text=True)


def test_negative_slack_fails_unless_listed(tmp_path):
    assert run(tmp_path, "wns max -12.5\n", "").returncode == 1
    assert run(tmp_path, "wns max -12.5\n", "qdc_tile_placement_slack  placed, before the clock tree\n").returncode == 0
    assert run(tmp_path, "wns max -12.5\n", "qdc_tile:slack  the sign-off check's row\n").returncode == 1
    assert run(tmp_path, "worst slack max 3.1\n", "").returncode == 0
    assert run(tmp_path, "no figure here\n", "").returncode == 1
