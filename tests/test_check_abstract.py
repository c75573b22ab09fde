import subprocess
import sys

TECH = """LAYER M4
  TYPE ROUTING ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M4

LAYER M5
  TYPE ROUTING ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M5
"""

MACRO = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1 0 1.2 5 ;
    END
  END VDD
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.084 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 1 10 1.024 ;
    END
  END data[1]
  OBS
    LAYER M5 ;
     RECT  1 0 1.2 5 ;
     RECT  2 0.3 2.024 3 ;
     RECT  2.048 0.052 2.072 1 ;
    LAYER M4 ;
     RECT  9 2 10 3 ;
    LAYER M6 ;
     RECT  0 0 10 5 ;
  END
END block
END LIBRARY
"""


def run(tmp_path, macro_text, tech_text=TECH):
    tech = tmp_path / "tech.lef"
    tech.write_text(tech_text)
    macro = tmp_path / "block.lef"
    macro.write_text(macro_text)
    return subprocess.run([sys.executable, "scripts/check_abstract.py", "--tech", str(tech), str(macro)],
                          capture_output=True, text=True)


def test_pins_clear_of_obstruction_pass(tmp_path):
    result = run(tmp_path, MACRO)
    assert result.returncode == 0, result.stdout
    assert "PASS block: 2 signal pins clear" in result.stdout


def test_pin_under_its_own_wire_fails(tmp_path):
    result = run(tmp_path, MACRO.replace("RECT  2 0.3 2.024 3 ;", "RECT  2 0 2.024 3 ;"))
    assert result.returncode == 1
    assert "FAIL block: 1 of 2 signal pins" in result.stdout
    assert "data[0] M5 (2 0 2.024 0.084) under obstruction (2 0 2.024 3)" in result.stdout


def test_obstruction_within_spacing_fails(tmp_path):
    result = run(tmp_path, MACRO.replace("RECT  2.048 0.052 2.072 1 ;", "RECT  2.04 0.052 2.064 1 ;"))
    assert result.returncode == 1
    assert "data[0] M5 (2 0 2.024 0.084) 0.016 um from obstruction" in result.stdout


def test_obstruction_at_corner_distance_fails(tmp_path):
    result = run(tmp_path, MACRO.replace("RECT  9 2 10 3 ;", "RECT  9 1.034 9.91 3 ;"))
    assert result.returncode == 1
    assert "data[1] M4" in result.stdout


def test_macro_without_pins_fails(tmp_path):
    text = MACRO.split("  PIN data[0]")[0] + "  OBS\n    LAYER M5 ;\n     RECT  1 0 1.2 5 ;\n  END\nEND block\n"
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "no signal pins" in result.stdout


def test_unreadable_files_fail(tmp_path):
    assert run(tmp_path, MACRO.replace("RECT  2 0 2.024 0.084 ;", "RECT  2 0 2.024 ;")).returncode == 1
    assert run(tmp_path, MACRO.split("END block")[0]).returncode == 1
    assert run(tmp_path, "").returncode == 1
    assert run(tmp_path, MACRO, tech_text=TECH.replace("M4", "M3")).returncode == 1
