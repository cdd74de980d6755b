#!/usr/bin/env python3
"""Skew that a chip may leave between the pins of two related clocks.

Reads the crossing lines that flat timing writes for each mode and corner:

    flat timing func SS crossing clk_axi to clk_core setup: slack 0.1234 ns from A to B

and states how far the first clock's pin may run early or late against the
second's. A first clock early by s takes s off the hold of the paths from it
and off the setup of the paths into it; late by s it takes s off the setup of
the paths from it and off the hold of the paths into it. Setup is read at the
slow corner and hold at the fast one. A missing line, an unread line or a
negative allowance fails.
"""
import argparse
import re
import sys

LINE = re.compile(
    r"^flat timing (\S+) (\S+) crossing (\S+) to (\S+) (setup|hold): slack (-?[0-9.]+) ns from (\S+) to (\S+)$")


def read_log(path, mode, corner):
    found = {}
    with open(path) as stream:
        for line in stream:
            if " crossing " not in line or not line.startswith("flat timing"):
                continue
            match = LINE.match(line.strip())
            if not match:
                raise ValueError(f"{path}: cannot read: {line.strip()}")
            if match.group(1) != mode or match.group(2) != corner:
                raise ValueError(f"{path}: line of {match.group(1)} {match.group(2)}, not {mode} {corner}")
            key = (match.group(3), match.group(4), match.group(5))
            found[key] = (float(match.group(6)), match.group(7), match.group(8))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FILE"),
                        help="a flat timing log; SS gives setup, FF hold")
    parser.add_argument("--first", required=True, help="the clock whose pin is early or late")
    parser.add_argument("--second", required=True, help="the clock it is measured against")
    args = parser.parse_args()

    first, second = args.first, args.second
    modes = {}
    try:
        for mode, corner, path in args.log:
            if corner not in ("SS", "FF"):
                raise ValueError(f"corner {corner} is neither SS nor FF")
            modes.setdefault(mode, {})[corner] = read_log(path, mode, corner)
    except (OSError, ValueError) as error:
        print(f"clock skew: FAIL: {error}")
        return 1

    failed = False
    overall = {"early": None, "late": None}
    for mode in sorted(modes):
        corners = modes[mode]
        if set(corners) != {"SS", "FF"}:
            print(f"clock skew {mode}: FAIL: needs an SS and an FF log")
            failed = True
            continue
        need = {
            "early": [("FF", first, second, "hold"), ("SS", second, first, "setup")],
            "late": [("SS", first, second, "setup"), ("FF", second, first, "hold")],
        }
        for way, terms in need.items():
            figures = []
            for corner, source, sink, check in terms:
                entry = corners[corner].get((source, sink, check))
                if entry is None:
                    print(f"clock skew {mode}: FAIL: no {check} crossing from {source} to {sink} at {corner}")
                    failed = True
                    continue
                figures.append((entry[0], f"{check} {source} to {sink} at {corner}, {entry[1]} to {entry[2]}"))
            if len(figures) != len(terms):
                continue
            slack, reason = min(figures)
            verdict = "pass"
            if slack < 0:
                verdict = "FAIL"
                failed = True
            print(f"clock skew {mode}: {first} {way} by at most {slack * 1000:.1f} ps against {second} "
                  f"({reason}) {verdict}")
            if overall[way] is None or slack < overall[way]:
                overall[way] = slack
    if failed or None in overall.values():
        print("clock skew: FAIL")
        return 1
    print(f"clock skew: {first} may arrive at most {overall['early'] * 1000:.1f} ps early and "
          f"{overall['late'] * 1000:.1f} ps late against {second} at the pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
