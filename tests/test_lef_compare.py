import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "lef_compare.py")

BLOCK = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  {pin} 0 {pin_end} 0.084 ;
      LAYER M5 ;
        RECT  {pin} 0 {pin_end} {wire} ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 20 {obs} ;
  END
END block
"""


def write(path, pin="5.0", wire="1.5", obs="10"):
    pin_end = f"{float(pin) + 0.024:.3f}"
    path.write_text(BLOCK.format(pin=pin, pin_end=pin_end, wire=wire, obs=obs))
    return str(path)


def compare(before, after):
    result = subprocess.run([sys.executable, SCRIPT, "--before", before, "--after", after, "--macro", "block"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_wires_and_blockages_are_listed(tmp_path):
    before = write(tmp_path / "before.lef")
    after = write(tmp_path / "after.lef", wire="2.5", obs="9")
    status, output = compare(before, after)
    assert status == 0
    assert "1 pins have other shapes inside the outline" in output
    assert "blockages on M1: 1 shapes before, 1 after" in output
    assert "lef compare: PASS" in output


def test_moved_pin_fails(tmp_path):
    status, output = compare(write(tmp_path / "before.lef"), write(tmp_path / "after.lef", pin="6.0"))
    assert status == 1
    assert "1 pin shapes at the outline differ, first clk" in output


def test_unread_line_fails(tmp_path):
    after = tmp_path / "after.lef"
    after.write_text(BLOCK.format(pin="5.0", pin_end="5.024", wire="1.5", obs="10").replace("USE SIGNAL", "STRANGE x"))
    status, output = compare(write(tmp_path / "before.lef"), str(after))
    assert status == 1
    assert "cannot read" in output
