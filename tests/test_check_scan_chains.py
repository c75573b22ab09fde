import sys
from pathlib import Path

sys.path.insert(0, "scripts")
import check_scan_chains  # noqa: E402

CASES = Path("tests/cases")
TILE_GROUPS = [[0, 1, 2, 3, 4]]


def findings(case, scan_flops=9057, other_flops=0):
    lines = (CASES / case).read_text().splitlines()
    return check_scan_chains.judge(lines, TILE_GROUPS, scan_flops, other_flops)[1]


def test_clean_tile_passes():
    assert findings("scan_tile_clean.log") == []


def test_cut_link_fails():
    found = findings("scan_tile_cut.log")
    assert any("chain 4" in finding for finding in found)
    assert any("7248 flops" in finding for finding in found)


def test_swapped_links_lose_a_flop():
    assert findings("scan_tile_swap.log") == ["the chains hold 9056 flops, the netlist has 9057 scan flops"]


def test_flops_without_scan_fail():
    assert findings("scan_tile_clean.log", other_flops=3) == ["3 flops without scan"]


def test_long_and_unbalanced_chains_fail():
    lines = ["CHAIN 0 length 2400 pass 0 mismatches", "CHAIN 1 length 100 pass 0 mismatches"]
    found = check_scan_chains.judge(lines, [[0, 1]], 2500, 0)[1]
    assert "chain 0: 2400 flops, over the limit of 2000" in found
    assert any("unbalanced" in finding for finding in found)


def test_top_groups_follow_the_package():
    groups = check_scan_chains.chain_groups("qdc_top", "rtl/qdc_pkg.sv")
    assert groups[0] == [0, 1, 2, 3, 4]
    assert groups[-2:] == [[40, 41, 42], [43]]
