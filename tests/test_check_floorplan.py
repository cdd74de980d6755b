import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def test_bad_slice_fails():
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "acl_slice",
         "--def", os.path.join(CASES, "bad_slice.def"),
         "--numbers", os.path.join(CASES, "bad_slice_floorplan.tcl"),
         "--config", os.path.join(CASES, "bad_slice_config.mk"),
         "--pending", os.devnull],
        capture_output=True, text=True)
    assert result.returncode == 1
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL")}
    assert {"utilization", "slvt_share", "pin_sides", "macro_orientations", "routing_layers",
            "signal_layers", "supply_pins", "scan_chains"} <= failed
    assert "mixes clk_core clk_test" in result.stdout


def check_derivative(*extra):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "usedom_acl_2x2",
         "--def", os.path.join(CASES, "bad_derivative.def"),
         "--numbers", os.path.join(CASES, "bad_derivative_floorplan.tcl"),
         "--config", os.path.join(CASES, "bad_derivative_config.mk"),
         "--lef", os.path.join(CASES, "derivative_views.lef"),
         "--pending", os.devnull, *extra],
        capture_output=True, text=True)


def test_bad_derivative_fails():
    result = check_derivative("--slice-def", os.path.join(CASES, "bad_slice.def"),
                              "--strip-pins", os.path.join(CASES, "derivative_strip_pins.tcl"))
    assert result.returncode == 1
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL")}
    assert {"outline", "bands", "row_column", "plain_gaps", "pin_sides", "pin_order", "clock_pin",
            "macro_orientations", "slice_orientations", "memory_pairs", "sensor_halo", "sensor_keepout",
            "routing_layers", "supply_pins", "scan_chains", "spare_cells", "spare_islands"} <= failed
    assert "pass utilization: 15.3% flat (recorded)" in result.stdout
    assert "215,000 um2" in result.stdout
    assert "south band 10.000 um is not a whole number of 5.4 um" in result.stdout
    assert "middle band under 10.8 um" in result.stdout
    assert "row_column: 7.760 um" in result.stdout
    assert "slice 1 west 14.670 um" in result.stdout
    assert "1 cells in a gap in_gap" in result.stdout
    assert "place 1 holds key_data[1], the strip key_data[0]" in result.stdout
    assert "u_slice3 is MX" in result.stdout
    assert "u_actions.u_action0.u_macro is R0, planned MY" in result.stdout


def test_derivative_without_strip_pins_or_slice_fails():
    result = check_derivative()
    assert result.returncode == 1
    assert "FAIL utilization: no placed slice to count flat" in result.stdout
    assert "FAIL pin_order: no pin table of the strip to compare with" in result.stdout
