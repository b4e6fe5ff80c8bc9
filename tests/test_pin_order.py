import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DEF = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 4 ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 9958 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 1500 10000 ) N ;
END PINS
END DESIGN
"""

LEF = """MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN a[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 2.988 0.084 3.012 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 5.988 0.084 6.012 ;
    END
  END a[1]
  PIN y
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 8.988 9.916 9.012 10 ;
    END
  END y
END blk
"""


def run(tmp_path, lef):
    (tmp_path / "blk.def").write_text(DEF)
    (tmp_path / "blk.lef").write_text(lef)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pin_order.py"), "--def",
                             str(tmp_path / "blk.def"), "--lef", str(tmp_path / "blk.lef"), "--design", "blk",
                             "--out", str(tmp_path / "pins")], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_pins_go_by_edge_in_order(tmp_path):
    code, output = run(tmp_path, LEF)
    assert code == 0, output
    west = (tmp_path / "pins" / "blk_west.txt").read_text().splitlines()
    assert [line.split()[1] for line in west[2:]] == ["a[0]", "a[1]"]
    north = (tmp_path / "pins" / "blk_north.txt").read_text().splitlines()
    assert north[2].split()[1:4] == ["y", "output", "M5"]
    assert (tmp_path / "pins" / "blk_east.txt").read_text().count("\n") == 2


def test_a_pin_moved_in_the_abstract_fails(tmp_path):
    code, output = run(tmp_path, LEF.replace("RECT 0 5.988 0.084 6.012", "RECT 0 6.988 0.084 7.012"))
    assert code == 1
    assert "a[1] is at 0.042, 6.000 on M4" in output


def test_a_pin_missing_from_the_abstract_fails(tmp_path):
    start = LEF.index("  PIN y")
    code, output = run(tmp_path, LEF[:start] + LEF[LEF.index("END y") + 6:])
    assert code == 1
    assert "y is not in the abstract" in output
