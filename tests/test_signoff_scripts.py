import glob
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPTS = os.path.join(ROOT, "scripts")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# the tool commands come from the make includes, so these run under make
SIMULATOR = os.environ.get("SCAN_SIMULATOR")
TIMING = os.environ.get("TIMING_EXE")


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=env)
    return result.returncode, result.stdout + result.stderr


def case(name):
    return os.path.join(CASES, name)


def test_vt_share_over_limit():
    status, output = run([sys.executable, os.path.join(SCRIPTS, "vt_share.py"), "--netlist", case("vt_heavy.v")])
    assert status == 1
    assert "SLVT 40.0% of 5 standard cells" in output
    assert "vt share: FAIL" in output


def test_sensor_ir_over_limit():
    status, output = run([sys.executable, os.path.join(SCRIPTS, "sensor_ir.py"),
                          "--vdd", case("sensor_ir_VDD.voltage.csv"), "--vss", case("sensor_ir_VSS.voltage.csv")])
    assert status == 1
    assert "u_sensor/VDD drop 8.50 mV (1.35% of 0.63 V), at most 6.30 mV FAIL" in output
    assert "u_sensor/VSS drop 2.10 mV (0.33% of 0.63 V), at most 6.30 mV pass" in output


def test_sensor_ir_other_supply():
    status, output = run([sys.executable, os.path.join(SCRIPTS, "sensor_ir.py"),
                          "--vdd", case("sensor_ir_typical_VDD.voltage.csv"), "--vss", case("sensor_ir_VSS.voltage.csv")])
    assert status == 1
    assert "highest VDD node 0.7000 V" in output
    assert "so the run used another supply" in output


def test_sensor_ir_short_line():
    status, output = run([sys.executable, os.path.join(SCRIPTS, "sensor_ir.py"),
                          "--vdd", case("sensor_ir_broken.voltage.csv"), "--vss", case("sensor_ir_VSS.voltage.csv")])
    assert status == 1
    assert "line 3 has 5 fields" in output


def scan_command(netlist, out, simulate):
    command = [sys.executable, os.path.join(SCRIPTS, "scan_shift.py"), "--netlist", case(netlist), "--top", "scan_case",
               "--clock", "clk", "--set", "scan_en=1", "--set", "rst_n=1", "--exempt", "u_reset.u_stage[12]",
               "--out", out]
    if simulate:
        command += ["--simulator", SIMULATOR]
    return command


def test_scan_shift_broken_chain(tmp_path):
    status, output = run(scan_command("scan_broken.v", str(tmp_path), False))
    assert status == 1
    assert "the chain from scan_in[0] breaks after f0" in output


@pytest.mark.skipif(not SIMULATOR, reason="SCAN_SIMULATOR comes from the make include")
def test_scan_shift_stuck_enable(tmp_path):
    status, output = run(scan_command("scan_good.v", str(tmp_path / "good"), True))
    assert status == 0, output
    assert "shift scan_in[0]: pass, 64 bits out as shifted in after 2 cycles" in output

    status, output = run(scan_command("scan_stuck.v", str(tmp_path / "stuck"), True))
    assert status == 1
    assert "off chain: u_data (DFFHQNx1_ASAP7_75t_R) FAIL" in output
    assert "off chain: u_reset.u_stage1 (DFFASRHQNx1_ASAP7_75t_R) listed exception" in output
    assert "shift scan_in[0]: FAIL" in output
    assert "shift scan_in[1]: pass" in output


def flat_environment(netlist, sdc, report):
    env = dict(os.environ)
    env.update({
        "FLAT_TOP": "flat_top",
        "FLAT_BLOCK": "flat_block",
        "FLAT_INSTANCES": "u_block0 u_block1",
        "FLAT_TOP_NETLIST": case(netlist),
        "FLAT_BLOCK_NETLIST": case("flat_block.v"),
        "FLAT_TOP_SPEF": case("flat_top.spef"),
        "FLAT_BLOCK_SPEF": case("flat_block.spef"),
        "FLAT_SDC": case(sdc),
        "FLAT_CORNER": "SS",
        "FLAT_MODE": "case",
        "FLAT_REPORT": report,
        "FLAT_LIBERTY": " ".join(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"))
                                 + glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib*"))),
    })
    return env


def flat_run(netlist, sdc, tmp_path):
    command = TIMING.split() + [os.path.join(SCRIPTS, "flat_timing.tcl")]
    return run(command, flat_environment(netlist, sdc, str(tmp_path / "flat.rpt")))


@pytest.mark.skipif(not TIMING, reason="TIMING_EXE comes from the make include")
def test_flat_timing_missing_instance(tmp_path):
    status, output = flat_run("flat_top.v", "flat_case.sdc", tmp_path)
    assert status == 0, output
    assert re.search(r"flat timing case SS setup: WNS [0-9.]+ ns TNS 0.000 ns pass", output)

    status, output = flat_run("flat_top_missing.v", "flat_case.sdc", tmp_path)
    assert status == 1
    assert "flat timing: FAIL: flat_top has no instance u_block1" in output


@pytest.mark.skipif(not TIMING, reason="TIMING_EXE comes from the make include")
def test_flat_timing_cut_period(tmp_path):
    status, output = flat_run("flat_top.v", "flat_case_cut.sdc", tmp_path)
    assert status == 1
    assert re.search(r"flat timing case SS setup: WNS -[0-9.]+ ns TNS -[0-9.]+ ns FAIL", output)


def memory_run(netlist, sdc, tmp_path, gated="1"):
    env = dict(os.environ, MEMORY_CORNER="FF", MEMORY_TOP="memory_case", MEMORY_CLOCK="clk_core",
               MEMORY_MACROS="u_memory", MEMORY_CLOCK_GATES="u_gate", MEMORY_GATED=gated,
               MEMORY_NETLIST=case(netlist), MEMORY_SPEF=case("memory_case.spef"), MEMORY_SDC=case(sdc),
               MEMORY_REPORT=str(tmp_path / "memory.rpt"),
               MEMORY_LIBERTY=" ".join(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"))
                                       + glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib*"))
                                       + [os.path.join(LIBERTY, "fakeram7_2048x39.lib")]))
    env.pop("MEMORY_WORD_GATES", None)
    return run(TIMING.split() + [os.path.join(SCRIPTS, "memory_timing.tcl")], env)


@pytest.mark.skipif(not TIMING, reason="TIMING_EXE comes from the make include")
def test_memory_timing_missing_gate_and_early_data(tmp_path):
    status, output = memory_run("memory_case.v", "memory_case.sdc", tmp_path)
    assert status == 0, output
    assert re.search(r"memory timing FF: gate u_gate hold \+[0-9.]+ ps at ENA", output)
    assert re.search(r"memory u_memory hold \+[0-9.]+ ps at \S+ of 52 pins, hold buffers 1 pass", output)

    status, output = memory_run("memory_case_ungated.v", "memory_case.sdc", tmp_path)
    assert status == 1
    assert "memory timing FF: FAIL: memory_case has no gate u_gate" in output

    status, output = memory_run("memory_case_ungated.v", "memory_case.sdc", tmp_path, gated="0")
    assert status == 0, output
    assert "memory timing FF: gates: none expected and none found" in output

    status, output = memory_run("memory_case.v", "memory_case_early.sdc", tmp_path)
    assert status == 1
    assert re.search(r"memory u_memory hold -[0-9.]+ ps at \S+ of 52 pins, hold buffers 1 FAIL", output)
    assert "memory timing FF: FAIL" in output


def test_unscanned_faults_counts_the_cone():
    status, output = run([sys.executable, os.path.join(SCRIPTS, "unscanned_faults.py"), "--netlist",
                          case("unscanned.v"), "--top", "unscanned_case", "--flop", "f0"])
    assert status == 0
    assert "18 of 22 pin faults of unscanned_case (81.818%), 3 cells" in output
    assert "n1" not in output.replace("unscanned_case", "")


def test_unscanned_faults_refuses_a_gate():
    status, output = run([sys.executable, os.path.join(SCRIPTS, "unscanned_faults.py"), "--netlist",
                          case("unscanned.v"), "--top", "unscanned_case", "--flop", "n1"])
    assert status == 1
    assert "unscanned faults: FAIL: n1 is not a flop of unscanned_case" in output


def small_stream(path, year, name=b"LIBA"):
    import struct
    records = [struct.pack(">HBBH", 6, 0x00, 0x02, 600),
               struct.pack(">HBB", 28, 0x01, 0x02) + struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5),
               struct.pack(">HBB", 4 + len(name), 0x02, 0x06) + name,
               struct.pack(">HBB", 4, 0x04, 0x00)]
    path.write_bytes(b"".join(records))


def test_base_compare_ignores_dates_and_finds_changes(tmp_path):
    released, rebuilt = tmp_path / "released", tmp_path / "rebuilt"
    released.mkdir()
    rebuilt.mkdir()
    small_stream(released / "level.gds", 2026)
    (released / "level.def").write_text("DESIGN level ;\n")
    reference = tmp_path / "checksums.txt"
    status, output = run([sys.executable, os.path.join(SCRIPTS, "base_compare.py"), "--build", str(released),
                          "--reference", str(reference), "--write", "level.gds", "level.def"])
    assert status == 0
    small_stream(rebuilt / "level.gds", 2027)
    (rebuilt / "level.def").write_text("DESIGN level ;\n")
    status, output = run([sys.executable, os.path.join(SCRIPTS, "base_compare.py"), "--build", str(rebuilt),
                          "--reference", str(reference)])
    assert status == 0
    assert "base compare: PASS, 2 of 2 files as released" in output
    small_stream(rebuilt / "level.gds", 2027, b"LIBB")
    status, output = run([sys.executable, os.path.join(SCRIPTS, "base_compare.py"), "--build", str(rebuilt),
                          "--reference", str(reference)])
    assert status == 1
    assert "level.gds DIFFERS" in output
    (rebuilt / "level.gds").write_bytes(b"\x00\x06")
    status, output = run([sys.executable, os.path.join(SCRIPTS, "base_compare.py"), "--build", str(rebuilt),
                          "--reference", str(reference)])
    assert status == 1
    assert "base compare: FAIL" in output


def test_base_compare_same_streams_but_for_dates(tmp_path):
    small_stream(tmp_path / "old.gds", 2026)
    small_stream(tmp_path / "new.gds", 2027)
    compare = [sys.executable, os.path.join(SCRIPTS, "base_compare.py"), "--same"]
    status, _ = run(compare + [str(tmp_path / "old.gds"), str(tmp_path / "new.gds")])
    assert status == 0
    small_stream(tmp_path / "new.gds", 2027, b"LIBB")
    status, _ = run(compare + [str(tmp_path / "old.gds"), str(tmp_path / "new.gds")])
    assert status == 1
    status, _ = run(compare + [str(tmp_path / "old.gds"), str(tmp_path / "missing.gds")])
    assert status == 1


def slack_command(case_table, margin):
    return [sys.executable, os.path.join(SCRIPTS, "slack_compare.py"), "--reference", "own=" + case("slack_own.tsv"),
            "--case", "router=" + case(case_table), "--side", "setup", "--side", "hold", "--count", "2",
            "--margin", str(margin)]


def test_slack_compare_finds_the_optimistic_reading():
    status, output = run(slack_command("slack_router.tsv", 30))
    assert status == 0, output
    assert "slack compare setup: 4 endpoints, own less router: worst -30.0 ps, median -4.5 ps, largest +5.0 ps" in output
    assert re.search(r"u_a\.q_reg/D +120\.5 +150\.5 +-30\.0", output)
    assert "slack compare hold: 3 endpoints, own less router: worst -8.0 ps" in output
    assert "slack compare hold: router optimistic by up to 8.0 ps, margin 30.0 ps pass" in output

    status, output = run(slack_command("slack_router.tsv", 20))
    assert status == 1
    assert "slack compare setup: router optimistic by up to 30.0 ps, margin 20.0 ps FAIL" in output


def test_slack_compare_refuses_a_broken_table():
    status, output = run(slack_command("slack_router_broken.tsv", 30))
    assert status == 1
    assert "slack compare: FAIL: " in output and "line 3 has no slack: INF ps 20.50" in output


def coupled_command(reference_spef):
    return [sys.executable, os.path.join(SCRIPTS, "parasitics_compare.py"),
            "--reference", f"own={case('coupled_own.tsv')}:{case(reference_spef)}",
            "--case", f"router={case('coupled_router.tsv')}:{case('coupled_router.spef')}",
            "--by", "coupling", "--count", "3", "--list", "3"]


def test_parasitics_compare_ranks_far_coupled_wires():
    status, output = run(coupled_command("coupled_own.spef"))
    assert status == 0, output
    listed = output.split("Worst nets by coupling")[1].splitlines()[3:6]
    assert [line.split()[0] for line in listed] == ["long_wire", "neighbour", "short_tree"]
    assert re.search(r"long_wire +2000 +2000 +30\.0 +240\.0 +142\.0 +\+98\.0", output)

    status, output = run(coupled_command("coupled_cut.spef"))
    assert status == 1
    assert "parasitics compare: FAIL: 2 nets of the table are not in the reference SPEF" in output

@pytest.mark.skipif(not TIMING, reason="TIMING_EXE comes from the make include")
def test_patch_timing_without_patch_nets(tmp_path):
    env = dict(os.environ, PATCH_CORNER="SS", PATCH_TOP="unscanned_case", PATCH_NETS="patch_*",
               PATCH_LIBERTY=" ".join(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_RVT_SS_*.lib*"))),
               PATCH_NETLIST=case("unscanned.v"), PATCH_SDC=case("flat_case.sdc"), PATCH_SPEF=case("flat_top.spef"))
    status, output = run(TIMING.split() + [os.path.join(SCRIPTS, "patch_timing.tcl")], env=env)
    assert status == 1
    assert "patch timing SS: FAIL: no net matches patch_*" in output


def small_layout(path, boxes):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    for (layer, datatype), box in boxes.items():
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    layout.write(str(path))


def test_mask_diff_names_metal_and_fails_on_base(tmp_path):
    layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
    small_layout(tmp_path / "before.gds", {(1, 0): (0, 0, 100, 100), (20, 0): (0, 0, 50, 10)})
    small_layout(tmp_path / "metal.gds", {(1, 0): (0, 0, 100, 100), (20, 0): (0, 20, 50, 30)})
    small_layout(tmp_path / "base.gds", {(1, 0): (0, 0, 100, 120), (20, 0): (0, 0, 50, 10)})
    command = [sys.executable, os.path.join(SCRIPTS, "mask_diff.py"), "--layers", layers,
               "--before", str(tmp_path / "before.gds")]
    status, output = run(command + ["--after", str(tmp_path / "metal.gds")])
    assert status == 0
    assert "mask diff: 1 of 2 layers differ: M2 drawing" in output
    status, output = run(command + ["--after", str(tmp_path / "base.gds")])
    assert status == 1
    assert "mask diff: FAIL, base layers differ: well drawing" in output
    status, output = run(command + ["--after", str(tmp_path / "base.gds"), "--base-changes"])
    assert status == 0
    assert "mask diff: PASS, base layers differ as the change allows: well drawing" in output
    small_layout(tmp_path / "implant.gds", {(1, 0): (0, 0, 100, 100), (20, 0): (0, 0, 50, 10), (97, 0): (0, 0, 10, 10)})
    status, output = run(command + ["--after", str(tmp_path / "implant.gds")])
    assert status == 1
    assert "mask diff: FAIL, base layers differ: SLVT drawing" in output


def sensor_case(path, padded):
    """A sensor whose codes reach registers clocked two buffers after its CLK,
    with six buffers on each code path where padded."""
    pins = [f"temp[{bit}]" for bit in range(12)] + [f"volt[{bit}]" for bit in range(10)] + ["valid"]
    lines = ["module sensor_case (clk, en, trim, sel, q);", " input clk;", " input en;", " input [5:0] trim;",
             " input [1:0] sel;", f" output [{len(pins) - 1}:0] q;", " wire [11:0] temp;", " wire [9:0] volt;",
             " wire valid;", " wire clk_1;", " wire clk_2;",
             " BUFx2_ASAP7_75t_R u_clock1 (.A(clk), .Y(clk_1));",
             " BUFx2_ASAP7_75t_R u_clock2 (.A(clk_1), .Y(clk_2));",
             " tvsensor u_sensor (.CLK(clk), .EN(en), .TRIM(trim), .SEL(sel), .TEMP(temp), .VOLT(volt), .VALID(valid));"]
    for index, pin in enumerate(pins):
        source = pin
        if padded:
            for stage in range(6):
                lines.append(f" wire pad_{index}_{stage};")
                lines.append(f" BUFx2_ASAP7_75t_R u_pad_{index}_{stage} (.A({source}), .Y(pad_{index}_{stage}));")
                source = f"pad_{index}_{stage}"
        lines.append(f" DFFHQNx1_ASAP7_75t_R u_take_{index} (.CLK(clk_2), .D({source}), .QN(q[{index}]));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def sensor_run(tmp_path, padded, earliest="0"):
    netlist = tmp_path / "sensor_case.v"
    sensor_case(netlist, padded)
    sdc = tmp_path / "sensor_case.sdc"
    sdc.write_text("create_clock -name clk_sensor -period 8000 [get_ports clk]\n"
                   "set_input_delay -clock clk_sensor -max 1000 [get_ports {en trim* sel*}]\n"
                   "set_input_delay -clock clk_sensor -min 400 [get_ports {en trim* sel*}]\n"
                   "set_output_delay -clock clk_sensor 0 [get_ports q*]\n")
    spef = tmp_path / "sensor_case.spef"
    spef.write_text('*SPEF "ieee 1481-1999"\n*DESIGN "sensor_case"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n'
                    '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                    '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n'
                    '*D_NET clk_1 0.001\n*CONN\n*I u_clock1:Y O\n*I u_clock2:A I\n*CAP\n1 u_clock1:Y 0.0005\n'
                    '2 u_clock2:A 0.0005\n*RES\n1 u_clock1:Y u_clock2:A 10.0\n*END\n')
    env = dict(os.environ, SENSOR_LABEL="case FF", SENSOR_INSTANCE="u_sensor", SENSOR_TOP="sensor_case",
               SENSOR_LIBERTY=" ".join(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"))
                                       + glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib*"))
                                       + [os.path.join(ROOT, "views", "tvsensor_fast.lib")]),
               SENSOR_NETLIST=str(netlist), SENSOR_SPEF=str(spef), SENSOR_SDC=str(sdc),
               SENSOR_INPUTS="EN TRIM SEL", SENSOR_OUTPUTS="TEMP VOLT VALID", SENSOR_SETUP="0.8",
               SENSOR_HOLD="0.3", SENSOR_EARLIEST=earliest, SENSOR_LATEST="1.2", SENSOR_EARLY_DERATE="0.95",
               SENSOR_LATE_DERATE="1.05")
    return run(TIMING.split() + [os.path.join(SCRIPTS, "sensor_timing.tcl")], env=env)


@pytest.mark.skipif(not TIMING, reason="TIMING_EXE comes from the make include")
def test_sensor_timing_codes_at_the_earliest_launch(tmp_path):
    status, output = sensor_run(tmp_path, padded=False)
    assert status == 1
    assert re.search(r"sensor timing case FF TEMP hold: slack -[0-9.]+ ns to u_take_\d+/D, launched 0.000 ns", output)
    assert re.search(r"sensor timing case FF endpoint u_sensor/VALID hold: slack -[0-9.]+ ns to u_take_22/D FAIL",
                     output)
    assert "sensor timing case FF: FAIL" in output

    status, output = sensor_run(tmp_path, padded=True)
    assert status == 0, output
    assert re.search(r"sensor timing case FF VOLT hold: slack [0-9.]+ ns to u_take_\d+/D, launched 0.000 ns", output)
    assert re.search(r"sensor timing case FF TEMP setup: slack [0-9.]+ ns to u_take_\d+/D, launched 1.200 ns", output)
    assert len(re.findall(r"sensor timing case FF endpoint u_sensor/\S+ hold: slack [0-9.]+ ns to u_take_\d+/D pass",
                          output)) == 23
    assert "sensor timing case FF: PASS" in output

    status, output = sensor_run(tmp_path, padded=True, earliest="")
    assert status == 1
    assert "sensor timing: FAIL: SENSOR_EARLIEST is not set" in output


def skew_log(path, mode, corner, lines):
    path.write_text("".join(f"flat timing {mode} {corner} crossing {line}\n" for line in lines))
    return ["--log", mode, corner, str(path)]


def test_clock_skew_allowance(tmp_path):
    command = [sys.executable, os.path.join(SCRIPTS, "clock_skew.py"), "--first", "clk_axi", "--second", "clk_core"]
    slow = ["clk_axi to clk_core setup: slack 0.1000 ns from a to b", "clk_axi to clk_core hold: slack 0.3000 ns from a to b",
            "clk_core to clk_axi setup: slack 0.0600 ns from c to d", "clk_core to clk_axi hold: slack 0.2000 ns from c to d"]
    fast = ["clk_axi to clk_core setup: slack 0.3000 ns from a to b", "clk_axi to clk_core hold: slack 0.0200 ns from a to e",
            "clk_core to clk_axi setup: slack 0.4000 ns from c to d", "clk_core to clk_axi hold: slack 0.0450 ns from c to f"]
    status, output = run(command + skew_log(tmp_path / "ss.log", "func", "SS", slow)
                         + skew_log(tmp_path / "ff.log", "func", "FF", fast))
    assert status == 0, output
    assert "clock skew func: clk_axi early by at most 20.0 ps against clk_core (hold clk_axi to clk_core at FF, a to e) pass" in output
    assert "clock skew func: clk_axi late by at most 45.0 ps against clk_core (hold clk_core to clk_axi at FF, c to f) pass" in output

    status, output = run(command + skew_log(tmp_path / "ss.log", "func", "SS", slow[:2] + slow[3:])
                         + skew_log(tmp_path / "ff.log", "func", "FF", fast))
    assert status == 1
    assert "clock skew func: FAIL: no setup crossing from clk_core to clk_axi at SS" in output
    assert "clock skew: FAIL" in output

    broken = fast[:3] + ["clk_core to clk_axi hold: slack -0.0100 ns from c to f"]
    status, output = run(command + skew_log(tmp_path / "ss.log", "func", "SS", slow)
                         + skew_log(tmp_path / "ff.log", "func", "FF", broken))
    assert status == 1
    assert "clock skew func: clk_axi late by at most -10.0 ps against clk_core (hold clk_core to clk_axi at FF, c to f) FAIL" in output

    (tmp_path / "odd.log").write_text("flat timing func FF crossing clk_axi to clk_core hold: slack many ns\n")
    status, output = run(command + skew_log(tmp_path / "ss.log", "func", "SS", slow) + ["--log", "func", "FF", str(tmp_path / "odd.log")])
    assert status == 1
    assert "clock skew: FAIL: " in output and "cannot read" in output
