import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "power_classes.py")


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def runs(tmp_path):
    for name in ("power_top", "power_block"):
        shutil.copytree(os.path.join(CASES, name), tmp_path / name)
    shutil.copy(os.path.join(CASES, "power_top.toml"), tmp_path / "power_top.toml")
    return tmp_path


def edit_report(folder, change):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def test_good_run():
    status, output = run(os.path.join(CASES, "power_top"), "--config", os.path.join(CASES, "power_top.toml"))
    assert status == 0, output
    assert "power classes: PASS" in output
    rows = [re.split(r"\s{2,}", line.strip()) for line in output.splitlines() if line.endswith("%")]
    lines = {row[0]: row[1:] for row in rows}
    assert lines["hardened block power_block"] == ["2", "20.500", "60.5%"]
    assert lines["macro fakeram7_2048x39"] == ["2", "5.645", "16.7%"]
    assert lines["macro fakeram7_2048x39, limits' 3 mW each"] == ["6.000", "17.7%"]
    assert lines["macro tvsensor"] == ["1", "1.500", "4.4%"]
    assert lines["clock network (tree buffers, clock gates)"] == ["3", "0.065", "0.2%"]
    assert lines["sequential (flops, latches)"] == ["1", "0.025", "0.1%"]
    assert lines["combinational"] == ["2", "0.030", "0.1%"]
    assert lines["hold buffers"] == ["1", "0.016", "0.0%"]
    assert lines["repair buffers (load_slew, rebuffer, split, wire, max_)"] == ["2", "0.053", "0.2%"]
    assert lines["port buffers (input, output)"] == ["1", "0.013", "0.0%"]
    assert lines["tap, fill, decap and spare cells"] == ["3", "0.002", "0.0%"]
    assert lines["other"] == ["1", "0.008", "0.0%"]
    assert lines["total"] == ["19", "33.857", "100.0%"]


def test_limits_through_include(runs):
    signoff = runs / "signoff"
    signoff.mkdir()
    (signoff / "power_top.toml").write_text('include = "signoff/power_top.limits.toml"\n')
    shutil.move(runs / "power_top.toml", signoff / "power_top.limits.toml")
    status, output = run(str(runs / "power_top"), "--config", str(signoff / "power_top.toml"))
    assert status == 0, output
    assert "power classes: PASS" in output


def test_unparsed_line(runs):
    with open(runs / "power_top" / "power" / "instances.tsv", "a") as table:
        table.write("u_odd\tBUFx2_ASAP7_75t_R\t1e-6\n")
    status, output = run(str(runs / "power_top"), "--config", str(runs / "power_top.toml"))
    assert status == 1
    assert "line 21 is not parsed" in output


def test_missing_table(runs):
    os.remove(runs / "power_top" / "power" / "instances.tsv")
    status, output = run(str(runs / "power_top"), "--config", str(runs / "power_top.toml"))
    assert status == 1
    assert "instances.tsv is missing" in output


def test_missing_power_section(runs):
    edit_report(runs / "power_top", lambda report: report["checks"].pop("power"))
    status, output = run(str(runs / "power_top"), "--config", str(runs / "power_top.toml"))
    assert status == 1
    assert "has no power section" in output


def test_missing_block_run(runs):
    shutil.rmtree(runs / "power_block")
    status, output = run(str(runs / "power_top"), "--config", str(runs / "power_top.toml"))
    assert status == 1
    assert "power_block/report.json is missing" in output


def test_total_not_reached(runs):
    edit_report(runs / "power_top", lambda report: report["figures"].update(power_mw=34.0))
    status, output = run(str(runs / "power_top"), "--config", str(runs / "power_top.toml"))
    assert status == 1
    assert "the classes add up to 33.857 mW, the report's total is 34.000 mW" in output


def test_adder_left_out(runs):
    (runs / "power_top.toml").write_text('[power]\ncorner = "SS"\n')
    status, output = run(str(runs / "power_top"), "--config", str(runs / "power_top.toml"))
    assert status == 1
    assert "the classes add up to 27.857 mW" in output


def test_table_against_report(runs):
    edit_report(runs / "power_top", lambda report: report["figures"].update(leakage_power_mw=1.9))
    status, output = run(str(runs / "power_top"), "--config", str(runs / "power_top.toml"))
    assert status == 1
    assert "the table's leakage power 1.770 mW is not the report's 1.900 mW" in output
