#!/usr/bin/env python3
"""Usage: sensor_mutants.py BUILD_FOLDER [JOBS]"""

import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
MODELS = ["models/fakeram7_64x256.sv", "models/fakeram7_2048x39.sv", "models/asap7_cells.sv"]
BENCH = ["tb/tvsensor_env_pkg.sv", "tb/tvsensor_model.sv", "tb/usedom_acl_sensor_tb.sv"]

# scenario, core period, sensor MHz, core reset cycles
RUNS = [
    ("main", "0.8", "125", "8"),
    ("main", "1.0", "25", "8"),
    ("sensor_reset", "0.8", "50", "8"),
    ("clock_stop", "0.8", "125", "8"),
    ("axi_reset", "0.8", "125", "8"),
    ("latency", "0.8", "125", "8"),
    ("latency", "1.0", "25", "8"),
]

CORE = "rtl/acl_sensor_core.sv"
SIDE = "rtl/acl_sensor_side.sv"

# name, file, text, replacement
MUTANTS = [
    ("count_three", CORE, "(|guard[4:2])", "(|guard[4:2] | (&guard[1:0]))"),
    ("count_five", CORE, "(|guard[4:2])", "(|guard[4:3] | (guard[2] & (|guard[1:0])))"),
    ("decode_all_ones", CORE, "(|guard[4:2])", "(&guard)"),
    ("edge_inverted", CORE, "assign no_edge = tick_sync_n ^ tick_seen;",
     "assign no_edge = ~(tick_sync_n ^ tick_seen);"),
    ("increment_always", CORE, "if (!no_edge && !(&guard)) begin", "if (!(&guard)) begin"),
    ("no_saturation", CORE, "if (!no_edge && !(&guard)) begin", "if (!no_edge) begin"),
    ("toggle_held", SIDE, "assign tick_next = tick_n & rst_n;", "assign tick_next = ~tick_n & rst_n;"),
    ("toggle_not_reset", SIDE, "assign tick_next = tick_n & rst_n;", "assign tick_next = tick_n;"),
    ("sync_one_stage", CORE,
     "  acl_sync u_tick_sync (\n    .clk (clk),\n    .d   (tick_n),\n    .q   (tick_sync_n)\n  );",
     "  DFFHQNx1_ASAP7_75t_R u_tick_sync (\n    .QN  (tick_sync_n),\n    .D   (~tick_n),\n    .CLK (clk)\n  );"),
]


def prepare(folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(REPOSITORY / "rtl", folder / "rtl")
    if mutant is not None:
        name, path, text, replacement = mutant
        source = (folder / path).read_text()
        if source.count(text) != 1:
            raise SystemExit(f"mutant {name}: text found {source.count(text)} times in {path}")
        (folder / path).write_text(source.replace(text, replacement))
    rtl = sorted((folder / "rtl").glob("*.sv"))
    rtl.sort(key=lambda file: file.name != "acl_pkg.sv")
    files = [str(file) for file in rtl]
    files += [str(REPOSITORY / file) for file in MODELS + BENCH]
    (folder / "sensor_bench.f").write_text("\n".join(files) + "\n")


def reasons(text):
    found = []
    figures = {
        "settings late": r"^FIGURE latency .* over_bound (\d+)",
        "settings missing": r"^FIGURE latency .* missing (\d+)",
        "end state": r"^FIGURE phases \d+ failed (\d+)",
        "no first settings": r"setup_failed (\d+)",
        "early": r" early (\d+)",
        "late": r" late (\d+)",
        "stopped": r" while_stopped (\d+)",
    }
    # a latency run counts its late writes as failed phases too
    if re.search(r"^FIGURE latency ", text, re.MULTILINE):
        del figures["end state"]
    for name, pattern in figures.items():
        match = re.search(pattern, text, re.MULTILINE)
        if match and int(match.group(1)) > 0:
            found.append(name)
    return found or ["errors"]


def run(folder, scenario, period, sensor, reset):
    log = folder / f"{scenario}-{period}-{sensor}-{reset}.log"
    command = ["poppy", "sim", "--seed", "1", "--threads", "1", "--build-threads", "1",
               "--top", "usedom_acl_sensor_tb", "-f", str(folder / "sensor_bench.f"),
               f"+scenario={scenario}", f"+period_ns={period}", f"+sensor_mhz={sensor}",
               f"+reset_cycles={reset}", "+judge_wait"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=900).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    if status == 0 and last == "BENCH PASS":
        return "pass", ""
    if status == 0 and last.startswith("BENCH FAIL"):
        return "fail", reasons("\n".join(lines))
    return "broken", f"exit {status}, last line '{last}'"


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    root = pathlib.Path(sys.argv[1]).resolve() / "sensor_mutants"
    jobs = int(sys.argv[2]) if len(sys.argv) > 2 else 4
    root.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # the unmutated copy must pass every run, or no verdict below means anything
    prepare(root / "original", None)
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda spec: run(root / "original", *spec), RUNS))
    if any(result != "pass" for result, _ in results):
        for spec, (result, detail) in zip(RUNS, results):
            print("original", "/".join(spec), result, detail)
        raise SystemExit("the unmutated RTL does not pass the short runs")

    for mutant in MUTANTS:
        prepare(root / mutant[0], mutant)
    work = [(mutant[0], spec) for mutant in MUTANTS for spec in RUNS]
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        outcomes = list(pool.map(lambda item: run(root / item[0], *item[1]), work))

    table = [f"{'mutant':<18} {'verdict':<9} {'checks that failed':<28} runs that failed"]
    broken = False
    survivors = []
    for mutant in MUTANTS:
        name = mutant[0]
        caught = []
        checks = set()
        for (item_name, spec), (result, detail) in zip(work, outcomes):
            if item_name != name:
                continue
            if result == "broken":
                broken = True
                caught.append("/".join(spec) + " broken: " + detail)
            elif result == "fail":
                caught.append("/".join(spec))
                checks.update(detail)
        verdict = "caught" if caught else "survived"
        if not caught:
            survivors.append(name)
        table.append(f"{name:<18} {verdict:<9} {', '.join(sorted(checks)) or '-':<28} "
                     f"{', '.join(caught) if caught else '-'}")
    table.append(f"runs {len(work) + len(RUNS)}, {time.time() - start:.0f} s")
    (root / "table.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    if broken:
        raise SystemExit("a mutant run ended without a BENCH line")
    if survivors:
        raise SystemExit("mutants survived: " + ", ".join(survivors))


if __name__ == "__main__":
    main()
