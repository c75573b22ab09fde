import subprocess
import sys


def run_check(*args):
    return subprocess.run([sys.executable, "scripts/check_floorplan.py", *args], capture_output=True, text=True)


def test_floorplan_check_fails_on_a_bad_tile():
    result = run_check("--level", "qdc_tile", "tests/cases/bad_tile_floorplan.def")
    assert result.returncode == 1
    for message in ("tile height 200.00 um", "pin n_sb_valid[0] on the south edge, not north",
                    "components unplaced", "flops were not swapped", "does not reach a scan output"):
        assert message in result.stdout, result.stdout


def test_floorplan_check_fails_on_a_turned_sram_and_a_wide_channel(tmp_path):
    # the tile's abstract is built with the layout, so the test gives the checker its outline alone
    tile_lef = tmp_path / "qdc_tile.lef"
    tile_lef.write_text("MACRO qdc_tile\n  CLASS BLOCK ;\n  SIZE 140 BY 52.11 ;\nEND qdc_tile\n")
    result = run_check("--level", "qdc_top", "--lef", str(tile_lef), "tests/cases/bad_top_floorplan.def")
    assert result.returncode == 1
    for message in ("SRAM g_column[2].u_sram_port.u_sram.u_ram placed R90 (DEF W); only R0, R180, MX or MY are allowed",
                    "channel of 15.00 um between g_column[5].u_tile and g_column[5].u_sram_port.u_sram.u_ram (tile and SRAM)"):
        assert message in result.stdout, result.stdout
    for column in (0, 1, 3, 4, 6, 7):
        assert "SRAM g_column[%d].u_sram_port.u_sram.u_ram placed" % column not in result.stdout, result.stdout


def test_chains_are_traced_through_every_buffer_and_inverter_kind():
    # run top-route-6 placed a CKINVDCx16 on the chain after u_reset.core_rst_n_east
    sys.path.insert(0, "scripts")
    import check_floorplan
    for master in ("BUFx2_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "CKINVDCx16_ASAP7_75t_R"):
        assert check_floorplan.BUFFERS.match(master), master
    for master in ("NAND2xp33_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"):
        assert not check_floorplan.BUFFERS.match(master), master
