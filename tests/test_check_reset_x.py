import sys
from pathlib import Path

sys.path.insert(0, "scripts")
import check_reset_x  # noqa: E402

LINES = Path("tests/cases/reset_tile_no_reset.log").read_text().splitlines()
PORTS = {"drained", "late", "n_nb_valid", "n_sb_credit", "n_snap_ready", "s_nb_credit", "s_sb_valid", "s_snap_ready",
         "snap_done", "sram_we", "tokens_due"}


def test_lost_reset_leaves_late_unknown():
    unknown, _, found = check_reset_x.judge(LINES, PORTS, PORTS)
    assert unknown["late"] == 1
    assert "late: 1 unknown bits after reset" in found


def test_port_of_the_rtl_missing_from_the_netlist_fails():
    clean = [line.replace("late unknown 1", "late unknown 0") for line in LINES if "tokens_due" not in line]
    _, _, found = check_reset_x.judge(clean + ["OUTPUT tokens_due unknown 1"], PORTS - {"tokens_due"}, PORTS)
    assert found == ["tokens_due is an output of the RTL but not of the netlist"]


def test_sram_model_error_counts_as_unknown():
    lines = ["OUTPUT w_reg_ack unknown 0", "ERROR: SRAM tb.dut.u_ram write enable unknown with chip enable set"]
    unknown, _, found = check_reset_x.judge(lines, {"w_reg_ack"}, {"w_reg_ack"})
    assert unknown["sram_enables"] == 1 and found


def test_rtl_outputs_are_read():
    assert {"drained", "late", "snap_done"} <= check_reset_x.rtl_outputs("rtl/qdc_tile.sv", "qdc_tile")
