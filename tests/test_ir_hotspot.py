import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "ir_hotspot.py")


def run(voltage):
    command = [sys.executable, SCRIPT, "--layout", os.path.join(CASES, "ir_hotspot.def"),
               "--lef", os.path.join(CASES, "ir_hotspot.lef"),
               "--power-script", os.path.join(CASES, "ir_hotspot_power.tcl"), "--voltage", voltage]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_worst_node_past_the_last_tap():
    status, output = run("VSS=" + os.path.join(CASES, "ir_hotspot_VSS.voltage.csv"))
    assert status == 0, output
    assert "worst node 4.10 mV (0.651% of 0.63 V) at u_far[0]/VSS, M1 (16.794, 0.540)" in output
    assert "rail M1 at y 0.540 from 0.000 to 18.000, tap west at 5.000 (11.79 um), no tap east" in output
    assert "east 18.491-18.509 (1.70 um, past the rail's end)" in output
    assert "window 5.4 x 0.54 um at the node: 20.0 uW, 6.86 W/mm2, 7.1 times the die's mean" in output
    assert "rail end at x 18.000: 1 rail, up to 13.00 um past the last tap" in output


def test_short_line():
    status, output = run("VSS=" + os.path.join(CASES, "ir_hotspot_broken.voltage.csv"))
    assert status == 1
    assert "line 3 has 5 fields, the header 6" in output


def test_node_above_the_supply():
    status, output = run("VSS=" + os.path.join(CASES, "ir_hotspot_other_supply.voltage.csv"))
    assert status == 1
    assert "so the run used another supply" in output


def test_net_not_in_the_layout():
    status, output = run("VDD=" + os.path.join(CASES, "ir_hotspot_VSS.voltage.csv"))
    assert status == 1
    assert "the layout has no special net VDD" in output
