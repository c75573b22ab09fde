import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_route.py"

ROUTED_DEF = """VERSION 5.8 ;
DESIGN demo ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 0 0 ) ( 100 * ) ;
- b ( u2 Y ) ( PIN out ) + USE SIGNAL
  + ROUTED M2 ( 100 0 ) ( 200 * ) ;
END NETS
END DESIGN
"""

LOG = """stage final: 1 s
  slow     setup WNS    {setup} ps TNS       0.0 ps, hold WNS    {hold} ps TNS       0.0 ps
  typical  setup WNS   105.6 ps TNS       0.0 ps, hold WNS    14.0 ps TNS       0.0 ps
  fast     setup WNS   140.8 ps TNS       0.0 ps, hold WNS     7.5 ps TNS       0.0 ps
[INFO DRT-9903] check_drc: {drc} violations.
"""


def run(tmp_path, def_text=ROUTED_DEF, setup="12.5", hold="15.7", drc=0, pending=""):
    (tmp_path / "final.def").write_text(def_text)
    (tmp_path / "final.log").write_text(LOG.format(setup=setup, hold=hold, drc=drc))
    (tmp_path / "pending").write_text(pending)
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "qdc_tile", "--pending", str(tmp_path / "pending"),
                           "--def", str(tmp_path / "final.def"), str(tmp_path / "final.log")],
                          capture_output=True, text=True)


def test_clean_route_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout


def test_unrouted_net_fails(tmp_path):
    bad = ROUTED_DEF.replace("  + ROUTED M2 ( 100 0 ) ( 200 * ) ;", "  ;")
    result = run(tmp_path, def_text=bad)
    assert result.returncode == 1
    assert "unrouted nets, first b" in result.stdout


def test_router_violations_fail_unless_pending(tmp_path):
    assert run(tmp_path, drc=3).returncode == 1
    assert run(tmp_path, drc=3, pending="qdc_tile_router_drc  3 markers\n").returncode == 0


def test_negative_hold_fails_unless_pending(tmp_path):
    assert run(tmp_path, hold="-4.0").returncode == 1
    assert run(tmp_path, hold="-4.0", pending="qdc_tile:slack  hold -4 ps\n").returncode == 0


def test_missing_report_lines_fail(tmp_path):
    (tmp_path / "final.def").write_text(ROUTED_DEF)
    (tmp_path / "final.log").write_text("stage final: 1 s\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "qdc_tile", "--def", str(tmp_path / "final.def"),
                             str(tmp_path / "final.log")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no router check" in result.stdout


def test_def_without_nets_fails(tmp_path):
    result = run(tmp_path, def_text="VERSION 5.8 ;\nEND DESIGN\n")
    assert result.returncode == 1
    assert "no NETS section" in result.stdout


TABLE_LOG = """corner slow
Group                                  Slack
--------------------------------------------
core_clk                              {setup}
reg_clk                              1706.46

Group                                  Slack
--------------------------------------------
core_clk                               9.22
reg_clk                                21.78

corner fast
Group                                  Slack
--------------------------------------------
core_clk                              133.33

Group                                  Slack
--------------------------------------------
core_clk                               4.0

tns max -6122.27
[INFO DRT-0199]   Number of violations = {drc}.
"""


def test_table_log_is_read(tmp_path):
    (tmp_path / "final.def").write_text(ROUTED_DEF)
    (tmp_path / "pending").write_text("")
    for setup, drc, code in (("12.0", 0, 0), ("-95.4", 0, 1), ("12.0", 2, 1)):
        (tmp_path / "final.log").write_text(TABLE_LOG.format(setup=setup, drc=drc))
        result = subprocess.run([sys.executable, str(SCRIPT), "--level", "qdc_top", "--corners", "slow,fast",
                                 "--pending", str(tmp_path / "pending"), "--def", str(tmp_path / "final.def"),
                                 str(tmp_path / "final.log")], capture_output=True, text=True)
        assert result.returncode == code, result.stdout
    assert "hold WNS 4.0 ps" in result.stdout
