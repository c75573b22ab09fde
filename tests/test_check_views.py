import subprocess
import sys

LAYOUT = """level qdc_tile corner slow side layout
input n_sb_data[0] 930.57 -230.99 740.700000
input w_reg_wdata[31] INF INF -
output s_nb_credit[1] 162.02 451.94 740.700000
"""

VIEW = """level qdc_tile corner slow side model
input n_sb_data[0] 930.57 -230.99 740.700000
input w_reg_wdata[31] INF INF -
output s_nb_credit[1] 161.88 451.64 740.700000
"""


def run(tmp_path, layout_text, view_text):
    layout = tmp_path / "qdc_tile_slow.layout"
    layout.write_text(layout_text)
    view = tmp_path / "qdc_tile_slow.model"
    view.write_text(view_text)
    return subprocess.run([sys.executable, "scripts/check_views.py", str(layout), str(view)],
                          capture_output=True, text=True)


def test_views_within_tolerance_pass(tmp_path):
    result = run(tmp_path, LAYOUT, VIEW)
    assert result.returncode == 0, result.stdout
    assert "clock to output, max" in result.stdout


def test_slack_beyond_tolerance_fails(tmp_path):
    result = run(tmp_path, LAYOUT, VIEW.replace("161.88", "158.50"))
    assert result.returncode == 1
    assert "FAIL qdc_tile slow: setup slack at s_nb_credit[1]" in result.stdout


def test_port_on_one_side_fails(tmp_path):
    result = run(tmp_path, LAYOUT, VIEW.replace("input n_sb_data[0]", "input n_sb_data[1]"))
    assert result.returncode == 1


def test_check_timed_on_one_side_fails(tmp_path):
    result = run(tmp_path, LAYOUT, VIEW.replace("input w_reg_wdata[31] INF", "input w_reg_wdata[31] -608.28"))
    assert result.returncode == 1


def test_other_corner_or_unparsed_line_fails(tmp_path):
    assert run(tmp_path, LAYOUT, VIEW.replace("corner slow", "corner fast")).returncode == 1
    assert run(tmp_path, LAYOUT, VIEW + "output late\n").returncode == 1
    assert run(tmp_path, LAYOUT, "").returncode == 1
