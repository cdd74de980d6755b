import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "pin_table.py")

LAYOUT = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 1000 1000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65388 42 ) {orient} ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4044 ) N ;
END PINS
END DESIGN
"""


def run(tmp_path, text):
    layout = tmp_path / "level.def"
    layout.write_text(text)
    out = tmp_path / "pins.tcl"
    result = subprocess.run([sys.executable, SCRIPT, "--def", str(layout), "--release", "1.2", "--out", str(out)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, out


def test_signal_pins_are_written(tmp_path):
    status, output, out = run(tmp_path, LAYOUT.format(orient="N"))
    assert status == 0
    lines = out.read_text().splitlines()
    assert lines[0].startswith("# signal pins of release 1.2")
    assert "place_pin -pin_name {clk} -layer M5 -location {65.388 0.042} -pin_size {0.024 0.084}" in lines
    assert "place_pin -pin_name {data[0]} -layer M4 -location {0.042 4.044} -pin_size {0.084 0.024}" in lines
    assert not any("VDD" in line for line in lines)


def test_turned_pin_fails(tmp_path):
    status, output, out = run(tmp_path, LAYOUT.format(orient="S"))
    assert status == 1
    assert "pin clk is turned S" in output


def test_no_pins_fails(tmp_path):
    status, output, out = run(tmp_path, "UNITS DISTANCE MICRONS 1000 ;\n")
    assert status == 1
    assert "no units or no pins" in output
