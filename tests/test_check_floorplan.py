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
