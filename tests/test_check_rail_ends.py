import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "check_rail_ends.py")


def run(layout, lef="rail_ends.lef"):
    # the case's own LEF stands in for the platform's
    command = [sys.executable, SCRIPT, "--layout", os.path.join(CASES, layout),
               "--lef", os.path.join(CASES, lef), "--platform", CASES]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_rails_carried_to_a_stack():
    status, output = run("rail_ends_good.def")
    assert status == 0, output
    assert "pass rail_ends: 0 of 3 cut rail ends without a stack at the end" in output
    assert "pass clock_cells_on_stubs: 0 of 1 clock cells" in output


def test_stub_past_the_last_stack():
    status, output = run("rail_ends_stub.def")
    assert status == 1
    assert "VSS y 0.540 east end 14.000 2.00 um from u_block, 9.00 um past its last stack" in output
    assert "u_clkbuf BUFx16f at (12.600, 0.270) on VSS y 0.540, last stack at 5.000" in output


def test_layout_without_a_supply():
    status, output = run("ir_hotspot.def", "ir_hotspot.lef")
    assert status == 1
    assert "FAIL rail_ends: the layout has no special net VDD" in output


def test_layout_without_clock_nets(tmp_path):
    with open(os.path.join(CASES, "rail_ends_good.def")) as handle:
        text = handle.read().replace(" + USE CLOCK", "")
    layout = tmp_path / "unclocked.def"
    layout.write_text(text)
    status, output = run(str(layout))
    assert status == 1
    assert "marks no net USE CLOCK" in output
