#!/usr/bin/env python3
"""Setup and hold slack at each endpoint of one layout, timed with two extractions."""

import argparse
import csv
import statistics
import sys


def fail(message):
    sys.exit(f"slack compare: FAIL: {message}")


def read_endpoints(path):
    slacks = {}
    try:
        with open(path) as stream:
            rows = csv.reader(stream, delimiter="\t")
            header = next(rows, None)
            if header != ["endpoint", "setup", "hold"]:
                fail(f"{path} does not start with the columns endpoint, setup, hold")
            for number, row in enumerate(rows, start=2):
                if len(row) != 3:
                    fail(f"{path} line {number} has {len(row)} fields")
                try:
                    values = [None if text == "none" else float(text) for text in row[1:]]
                except ValueError:
                    fail(f"{path} line {number} has no slack: {' '.join(row[1:])}")
                slacks[row[0].replace("\\", "")] = dict(zip(("setup", "hold"), values))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not slacks:
        fail(f"{path} has no endpoint")
    return slacks


def named(argument):
    if "=" not in argument:
        fail(f"'{argument}' is not NAME=TABLE")
    return argument.split("=", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="NAME=TABLE of the level's own extraction")
    parser.add_argument("--case", required=True, help="NAME=TABLE of the extraction to judge")
    parser.add_argument("--side", choices=("setup", "hold"), action="append", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--near", type=float, default=200.0,
                        help="also give the figures over the endpoints under this slack (ps) in either table")
    parser.add_argument("--margin", type=float,
                        help="fail where the case reads more slack than the reference by more than this (ps)")
    arguments = parser.parse_args()

    reference_name, reference_path = named(arguments.reference)
    case_name, case_path = named(arguments.case)
    reference = read_endpoints(reference_path)
    case = read_endpoints(case_path)

    # The same netlist and constraints give the same endpoints, so any that
    # one table lacks points at a run that read other inputs.
    for name, mine, theirs in ((reference_name, reference, case), (case_name, case, reference)):
        missing = sorted(set(theirs) - set(mine))
        if missing:
            fail(f"{len(missing)} endpoints are missing from {name}, such as {missing[0]}")

    failed = False
    for side in arguments.side:
        gaps = []
        for endpoint in sorted(reference):
            own, other = reference[endpoint][side], case[endpoint][side]
            if (own is None) != (other is None):
                fail(f"{endpoint} has a {side} check in only one table")
            if own is not None:
                gaps.append((own - other, endpoint, own, other))
        if not gaps:
            fail(f"no endpoint has a {side} check")
        gaps.sort()
        differences = [gap for gap, *_ in gaps]
        label = f"slack compare {side}"
        print(f"{label}: {len(gaps)} endpoints, {reference_name} less {case_name}: worst {differences[0]:+.1f} ps, "
              f"median {statistics.median(differences):+.1f} ps, largest {differences[-1]:+.1f} ps")
        print(f"{label}: {sum(1 for gap in differences if gap < 0)} endpoints read less slack on {reference_name}")
        near = [gap for gap, _, own, other in gaps if min(own, other) < arguments.near]
        if near:
            print(f"{label}: {len(near)} endpoints under {arguments.near:.0f} ps: worst {near[0]:+.1f} ps, "
                  f"median {statistics.median(near):+.1f} ps, largest {near[-1]:+.1f} ps")

        # a negative difference means the case was optimistic
        for title, chosen in ((f"{case_name} optimistic", gaps[: arguments.count]),
                              (f"{case_name} pessimistic", gaps[::-1][: arguments.count])):
            print(f"{label}: {title}")
            print(f"    {'endpoint':<60} {reference_name:>10} {case_name:>10} {'less':>8}")
            for gap, endpoint, own, other in chosen:
                print(f"    {endpoint:<60} {own:10.1f} {other:10.1f} {gap:+8.1f}")

        if arguments.margin is not None:
            optimism = max(0.0, -differences[0])
            verdict = "pass" if optimism <= arguments.margin else "FAIL"
            failed = failed or verdict == "FAIL"
            print(f"{label}: {case_name} optimistic by up to {optimism:.1f} ps, margin {arguments.margin:.1f} ps {verdict}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
