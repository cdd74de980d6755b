#!/usr/bin/env python3
"""Tabulate the spare-cell islands of placed or final layouts for the integration notes."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLATFORM, SPARE, Def, Lef  # noqa: E402

NEAREST = 40


def stem(name):
    if "." in name:
        return name.split(".")[0]
    return re.split(r"[\[$]", name)[0]


def connections(design, lef):
    drivers = {}
    by_pin = {}
    for net, pins in design.nets.items():
        for part, pin in pins:
            by_pin[(part, pin)] = net
            master = design.components.get(part, (None,))[0]
            if lef.pins.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = part
    return drivers, by_pin


def clock_port(design, lef, drivers, by_pin, component):
    net = by_pin.get((component, "CLK"))
    for _ in range(64):
        if net is None:
            return "none"
        ports = [pin for part, pin in design.nets[net] if part == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return "none"
        master = design.components[driver][0]
        inputs = [pin for pin, direction in lef.pins[master].items()
                  if direction == "INPUT" and pin not in ("ENA", "SE")]
        net = by_pin.get((driver, inputs[0])) if inputs else None
    return "none"


def in_use(design, lef, by_pin, name):
    master = design.components[name][0]
    if master.startswith("TIE"):
        return False
    for pin, direction in lef.pins.get(master, {}).items():
        net = by_pin.get((name, pin))
        if direction == "OUTPUT" and net is not None and len(design.nets[net]) > 1:
            return True
    return False


def islands(design, lef):
    members = defaultdict(list)
    registers = []
    for name, (master, x, y, orient) in design.components.items():
        if x is None:
            continue
        found = SPARE.match(name)
        if found:
            members[found.group(1)].append(name)
        elif "$" in name and "_ASAP7_" in master:
            registers.append((name, x, y))

    drivers, by_pin = connections(design, lef)
    rows = []
    used = []
    for island, names in sorted(members.items()):
        places = [design.components[name][1:3] for name in names]
        centre_x = sum(x for x, y in places) / len(places)
        centre_y = sum(y for x, y in places) / len(places)
        nearest = sorted(registers, key=lambda entry: abs(entry[1] - centre_x) + abs(entry[2] - centre_y))[:NEAREST]
        beside = Counter(stem(name) for name, x, y in nearest).most_common(1)
        masters = Counter(design.components[name][0].replace("_ASAP7_75t", "") for name in names)
        flops = sorted(name for name in names if design.components[name][0].startswith("DFF"))
        clock = ", ".join(sorted({clock_port(design, lef, drivers, by_pin, flop) for flop in flops})) or "none"
        taken = sorted(name for name in names if in_use(design, lef, by_pin, name))
        ties = sum(design.components[name][0].startswith("TIE") for name in names)
        for name in taken:
            master = design.components[name][0]
            outputs = [by_pin[(name, pin)] for pin, direction in lef.pins[master].items()
                       if direction == "OUTPUT" and (name, pin) in by_pin]
            used.append([island, name, master.replace("_ASAP7_75t", ""), ", ".join(outputs)])
        rows.append([
            island,
            beside[0][0] if beside else "",
            f"{centre_x:.1f}, {centre_y:.1f}",
            clock,
            ", ".join(f"{count} {master}" for master, count in sorted(masters.items())),
            str(len(names)),
            str(len(taken)),
            str(len(names) - ties - len(taken)),
        ])
    return rows, used


def table(title, heads, rows):
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True, metavar="LEVEL=DEF",
                        help="a level and its placed or final DEF, once a level")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (blocks and black boxes)")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef = Lef(lefs + arguments.lef)
    lines = [".. Generated by scripts/spares_table.py from the layouts named below; do not edit.", "",
             "Spare islands", "=============", "",
             f"Beside names the registers that make up most of the {NEAREST} nearest to an island's centre, "
             "and Clock the ports that clock the island's flops. A cell is in use when its output drives a net, "
             "and Free counts the gates and flops that are not, tie cells aside.", ""]
    for entry in arguments.layout:
        level, path = entry.split("=", 1)
        design = Def(path)
        rows, used = islands(design, lef)
        if not rows:
            sys.exit(f"{path}: no spare cells")
        total = sum(int(row[5]) for row in rows)
        free = sum(int(row[7]) for row in rows)
        lines.append(f"The {level} layout ({os.path.basename(path)}) holds {total} spare cells in {len(rows)} islands, "
                     f"of which {len(used)} {'is' if len(used) == 1 else 'are'} in use and {free} gates and flops are free.")
        lines.append("")
        lines += table(f"Spare islands of {level}",
                       ["Island", "Beside", "Centre (um)", "Clock", "Cells", "Count", "Used", "Free"], rows)
        lines.append("")
        if used:
            lines += table(f"Spare cells in use in {level}", ["Island", "Instance", "Cell", "Output net"], used)
            lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
