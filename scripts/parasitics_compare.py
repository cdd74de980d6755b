#!/usr/bin/env python3
"""Per-net parasitics and wire timing of one layout, against sign-off's reading."""

import argparse
import csv
import statistics
import sys


def read_spef(path):
    """Total resistance (ohm) and capacitance (fF) of every net."""
    names = {}
    nets = {}
    scale = {"PF": 1e3, "FF": 1.0}
    capacitance_unit = 1.0
    resistance_unit = 1.0
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                capacitance_unit = float(words[1]) * scale[words[2].upper()]
            elif head == "*R_UNIT":
                resistance_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [0.0, float(words[2]) * capacitance_unit]
                section = None
            elif head == "*RES":
                section = "res"
            elif head in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "map" and len(words) == 2 and head.startswith("*"):
                names[head] = words[1]
            elif section == "res" and len(words) == 4:
                nets[net][0] += float(words[3]) * resistance_unit
    return nets


def read_table(path):
    with open(path) as stream:
        return {row["net"].replace("\\", ""): row for row in csv.DictReader(stream, delimiter="\t")}


def number(text):
    return None if text in ("", "none") else float(text)


def load(argument):
    name, paths = argument.split("=", 1)
    table, spef = paths.split(":", 1)
    return name, read_table(table), read_spef(spef)


def ratios(case, reference, nets, column):
    values = []
    for net in nets:
        if column in ("resistance", "capacitance"):
            index = 0 if column == "resistance" else 1
            mine = case[2].get(net, [None, None])[index]
            theirs = reference[2].get(net, [None, None])[index]
        else:
            mine = number(case[1].get(net, {}).get(column, "none"))
            theirs = number(reference[1][net][column])
        if mine is not None and theirs:
            values.append(mine / theirs)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="NAME=TABLE:SPEF of sign-off's parasitics")
    parser.add_argument("--case", action="append", required=True, help="NAME=TABLE:SPEF to compare")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--optimistic", type=float, default=0.9,
                        help="a net counts as read optimistic below this share of sign-off's slew")
    arguments = parser.parse_args()

    reference = load(arguments.reference)
    cases = [load(argument) for argument in arguments.case]
    table = reference[1]
    missing = [net for net in table if net not in reference[2]]
    if len(missing) > len(table) // 10:
        sys.exit(f"parasitics compare: FAIL: {len(missing)} nets of the table are not in the reference SPEF")

    rankings = {}
    for column in ("slew", "wire_delay"):
        ranked = [net for net in table if number(table[net][column]) is not None]
        ranked.sort(key=lambda net: -number(table[net][column]))
        rankings[column] = ranked[: arguments.count]
        if len(rankings[column]) < arguments.count:
            sys.exit(f"parasitics compare: FAIL: only {len(rankings[column])} nets have a {column}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Worst nets by", "Parasitics", "R", "C", "Wire delay", "Slew",
              f"Slew under {arguments.optimistic:.0%}", "Largest under-read (ps)"]
    print("   * - " + "\n     - ".join(header))
    for column, nets in rankings.items():
        for case in cases:
            name, rows, _ = case
            cells = [f"sign-off {column.replace('_', ' ')}", name]
            for quantity in ("resistance", "capacitance", "wire_delay", "slew"):
                values = ratios(case, reference, nets, quantity)
                if len(values) < len(nets) // 2:
                    sys.exit(f"parasitics compare: FAIL: {name} has {quantity} for only {len(values)} of {len(nets)} nets")
                cells.append(f"{statistics.median(values):.2f}")
            under = []
            for net in nets:
                mine = number(rows.get(net, {}).get("slew", "none"))
                theirs = number(table[net]["slew"])
                if mine is not None:
                    under.append((mine - theirs, mine / theirs))
            cells.append(str(sum(1 for _, share in under if share < arguments.optimistic)))
            cells.append(f"{max(0.0, -min(gap for gap, _ in under)):.0f}")
            print("   * - " + "\n     - ".join(cells))
    print()
    print(f"Ratios are medians over the {arguments.count} nets, against sign-off's reading of each net.")


if __name__ == "__main__":
    main()
