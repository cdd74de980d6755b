#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.001
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_NAME = re.compile(r"^(TAP_|PHY_|FILLER_|spare_)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkinv_|clkload|cts_)|^clk_\w+_match")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_NAME = re.compile(r"^hold\d+$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REPAIR_NAME = re.compile(r"^(load_slew|rebuffer|split|wire|max_[a-z_]*?)\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$|^remap\d+$|[.$\[]")

CLOCK = "clock network (tree buffers, clock gates)"
SEQUENTIAL = "sequential (flops, latches)"
COMBINATIONAL = "combinational"
HOLD = "hold buffers"
REPAIR = "repair buffers (load_slew, rebuffer, split, wire, max_)"
PORT = "port buffers (input, output)"
PHYSICAL = "tap, fill, decap and spare cells"
OTHER = "other"
CELL_CLASSES = [CLOCK, SEQUENTIAL, COMBINATIONAL, HOLD, REPAIR, PORT, PHYSICAL, OTHER]


class PowerError(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise PowerError(f"{path} is not JSON: {error}")


def figure(report, path, name):
    figures = report.get("figures")
    if not isinstance(figures, dict) or name not in figures:
        raise PowerError(f"{path} has no figure {name}")
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise PowerError(f"{path}: figure {name} is not a number")
    return float(value)


def power_section(report, path):
    section = report.get("checks", {}).get("power")
    if not isinstance(section, dict) or "items" not in section:
        raise PowerError(f"{path} has no power section")
    return section


def read_table(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise PowerError(f"{path}: line 1 is not the header {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            raise PowerError(f"{path}: line {number} is not parsed: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise PowerError(f"{path}: line {number} is not parsed: {line!r}")
        if any(not math.isfinite(value) or value < 0.0 for value in values):
            raise PowerError(f"{path}: line {number} holds a negative or infinite power")
        # the parts are single precision in the timer, so they add up only to about 1e-7
        if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
            raise PowerError(f"{path}: line {number} has a total that is not the sum of its parts")
        rows.append((fields[0], fields[1], values))
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


def read_config(path, root):
    if not path.is_file():
        raise PowerError(f"configuration {path} is missing")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"configuration {path}: {error}")
    adders = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        inner = read_config(root / include, root)
        for cell, value in inner.items():
            adders.setdefault(cell, value)
    return adders


def cell_class(instance, cell):
    base = STANDARD_CELL.sub("", cell)
    if PHYSICAL_CELL.match(base) or PHYSICAL_NAME.match(instance):
        return PHYSICAL
    if CLOCK_GATE.match(base) or CLOCK_NAME.match(instance):
        return CLOCK
    if HOLD_NAME.match(instance):
        return HOLD
    if REPAIR_NAME.match(instance):
        return REPAIR
    if PORT_NAME.match(instance):
        return PORT
    if SEQUENTIAL_CELL.match(base):
        return SEQUENTIAL
    if SYNTHESIS_NAME.search(instance):
        return COMBINATIONAL
    return OTHER


def classify(run, config_path, blocks):
    report_path = run / "report.json"
    report = read_json(report_path)
    section = power_section(report, report_path)
    total_mw = figure(report, report_path, "power_mw")
    parts_mw = {part: figure(report, report_path, f"{part}_power_mw") for part in ("internal", "switching", "leakage")}
    rows = read_table(run / "power" / "instances.tsv")

    # the table holds Liberty power only, so it must match the report's parts
    for index, part in enumerate(("internal", "switching", "leakage")):
        table_mw = 1e3 * sum(values[index] for _, _, values in rows)
        if abs(table_mw - parts_mw[part]) > TOLERANCE_MW:
            raise PowerError(f"the table's {part} power {table_mw:.3f} mW is not the report's {parts_mw[part]:.3f} mW")

    levels = [item["name"] for item in report.get("checks", {}).get("levels", {}).get("items", [])
              if isinstance(item, dict) and "name" in item]
    root = config_path.resolve().parent.parent
    adders = read_config(config_path, root)

    classes = defaultdict(float)
    counts = defaultdict(int)
    macros = defaultdict(int)
    for instance, cell, values in rows:
        if STANDARD_CELL.search(cell):
            name = cell_class(instance, cell)
        elif cell in levels:
            name = f"hardened block {cell}"
            macros[cell] += 1
        else:
            name = f"macro {cell}"
            macros[cell] += 1
        classes[name] += 1e3 * values[3]
        counts[name] += 1

    # sign-off adds these on top of the table: a block's own run, the limits' figure for a macro
    for cell, count in sorted(macros.items()):
        if cell in levels and cell not in adders:
            block_run = blocks.get(cell, run.parent / cell)
            block_path = block_run / "report.json"
            block_mw = figure(read_json(block_path), block_path, "power_mw")
            for note in section.get("notes", []):
                match = re.match(rf"each {re.escape(cell)} counts with the ([0-9.]+) mW of its own run", note)
                if match and abs(float(match.group(1)) - block_mw) > 0.01:
                    raise PowerError(f"{block_path} gives {block_mw:.3f} mW, the report counted {match.group(1)} mW")
            classes[f"hardened block {cell}"] += count * block_mw
        elif cell in adders:
            label = f"hardened block {cell}" if cell in levels else f"macro {cell}, limits' {adders[cell]:g} mW each"
            classes[label] += count * float(adders[cell])
            counts.setdefault(label, None)

    for name in CELL_CLASSES:
        classes.setdefault(name, 0.0)
        counts.setdefault(name, 0)

    # leakage of the logic cells by threshold flavour, for the SLVT record
    flavours = defaultdict(lambda: [0, 0.0])
    for instance, cell, values in rows:
        match = STANDARD_CELL.search(cell)
        if match and cell_class(instance, cell) != PHYSICAL:
            flavour = FLAVOURS.get(match.group(0)[len("_ASAP7_75t_"):], "other")
            flavours[flavour][0] += 1
            flavours[flavour][1] += 1e3 * values[2]

    run_text = next((item.get("text", "") for item in section["items"] if item.get("name") == "total"), "")
    return report, total_mw, classes, counts, run_text, flavours


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class of cell.")
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("--config", type=Path,
                        help="sign-off configuration of the level (default: signoff/NAME.toml of the run's project)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=RUN",
                        help="run folder of a hardened block (default: beside the run)")
    args = parser.parse_args()

    try:
        blocks = {}
        for text in args.block:
            name, separator, folder = text.partition("=")
            if not separator:
                raise PowerError(f"--block {text} is not NAME=RUN")
            blocks[name] = Path(folder)
        config_path = args.config
        if config_path is None:
            name = read_json(args.run / "report.json").get("name", args.run.name)
            config_path = args.run.resolve().parents[2] / "signoff" / f"{name}.toml"
        report, total_mw, classes, counts, run_text, flavours = classify(args.run, config_path, blocks)
        sum_mw = sum(classes.values())
        if abs(sum_mw - total_mw) > TOLERANCE_MW:
            raise PowerError(f"the classes add up to {sum_mw:.3f} mW, the report's total is {total_mw:.3f} mW")
        groups = ", ".join(f"{group} {figure(report, args.run, group + '_power_mw'):.3f}"
                           for group in ("clock", "sequential", "combinational", "macro"))
    except PowerError as error:
        print(f"power classes: FAIL: {error}")
        return 1

    print(f"power classes of {report.get('name', args.run.name)}: {run_text}")
    width = max(len(name) for name in classes)
    print(f"{'class':<{width}}  {'cells':>7}  {'mW':>9}  {'share':>6}")
    fixed = [name for name in classes if name not in CELL_CLASSES]
    for name in sorted(fixed) + CELL_CLASSES:
        share = 100.0 * classes[name] / total_mw if total_mw else 0.0
        cells = "" if counts[name] is None else counts[name]
        print(f"{name:<{width}}  {cells:>7}  {classes[name]:>9.3f}  {share:>5.1f}%")
    cells = sum(count for count in counts.values() if count is not None)
    print(f"{'total':<{width}}  {cells:>7}  {sum_mw:>9.3f}  {100.0:>5.1f}%")
    print(f"report: power_mw {total_mw:.3f}; groups {groups} mW")
    leakage_mw = sum(value for _, value in flavours.values())
    for flavour in ("RVT", "LVT", "SLVT", "other"):
        if flavour in flavours:
            count, value = flavours[flavour]
            share = 100.0 * value / leakage_mw if leakage_mw else 0.0
            print(f"leakage {flavour}: {count} cells, {value:.3f} mW, {share:.1f}% of logic cell leakage")
    print("power classes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
