#!/usr/bin/env python3
"""Per-net parasitics and wire timing of one layout, against sign-off's reading."""

import argparse
import csv
import statistics
import sys


def read_spef(path):
    """Total resistance (ohm), capacitance and coupling capacitance (fF), and largest resistor, of every net."""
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
                nets[net] = [0.0, float(words[2]) * capacitance_unit, 0.0, 0.0]
                section = None
            elif head == "*RES":
                section = "res"
            elif head == "*CAP":
                section = "cap"
            elif head in ("*CONN", "*END"):
                section = None
            elif section == "map" and len(words) == 2 and head.startswith("*"):
                names[head] = words[1]
            elif section == "res" and len(words) == 4:
                resistance = float(words[3]) * resistance_unit
                nets[net][0] += resistance
                nets[net][3] = max(nets[net][3], resistance)
            elif section == "cap" and len(words) == 4:
                nets[net][2] += float(words[3]) * capacitance_unit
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
    parser.add_argument("--by", action="append", choices=("slew", "wire_delay", "coupling"),
                        help="rank the nets by sign-off's slew, wire delay, or largest resistor times coupling capacitance")
    parser.add_argument("--list", type=int, default=0, help="list this many of the worst nets of each ranking")
    arguments = parser.parse_args()

    reference = load(arguments.reference)
    cases = [load(argument) for argument in arguments.case]
    table = reference[1]
    missing = [net for net in table if net not in reference[2]]
    if len(missing) > len(table) // 10:
        sys.exit(f"parasitics compare: FAIL: {len(missing)} nets of the table are not in the reference SPEF")

    # Sign-off's extraction hangs a straight piece's coupling on its far end,
    # so a long wire beside a long neighbour shows as a large resistor in a
    # net with much coupling capacitance.
    rankings = {}
    for column in arguments.by or ("slew", "wire_delay"):
        if column == "coupling":
            ranked = [net for net in table if net in reference[2] and number(table[net]["slew"]) is not None]
            ranked.sort(key=lambda net: -reference[2][net][3] * reference[2][net][2])
        else:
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

    heads = "".join(f" {name:>10} {'less':>7}" for name, _, _ in cases)
    for column, nets in rankings.items() if arguments.list else ():
        print()
        print(f"Worst nets by {column.replace('_', ' ')}, slew in ps, and {reference[0]} less each case::")
        print()
        print(f"    {'net':<24} {'R (ohm)':>8} {'piece':>8} {'Cc (fF)':>8} {reference[0]:>10}{heads}")
        for net in nets[: arguments.list]:
            resistance, _, coupling, piece = reference[2].get(net, [0.0, 0.0, 0.0, 0.0])
            own = number(table[net]["slew"])
            line = f"    {net:<24} {resistance:8.0f} {piece:8.0f} {coupling:8.1f} {own:10.1f}"
            for _, rows, _ in cases:
                slew = number(rows.get(net, {}).get("slew", "none"))
                line += f" {'none':>10} {'':>7}" if slew is None else f" {slew:10.1f} {own - slew:+7.1f}"
            print(line)


if __name__ == "__main__":
    main()
