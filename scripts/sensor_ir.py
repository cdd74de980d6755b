#!/usr/bin/env python3
import argparse
import csv
import sys

SUPPLY_V = 0.63
LIMIT_PCT = 1.0
NODE_TOLERANCE_V = 0.0005


class DropError(Exception):
    pass


def column(header, names, path):
    for index, title in enumerate(header):
        if title.strip().lower() in names:
            return index
    raise DropError(f"{path} has no column named {' or '.join(sorted(names))} (header: {', '.join(header)})")


def read_voltages(path, instance, pin):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise DropError(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            raise DropError(f"{path} is empty")
        instance_column = column(header, {"instance", "instance name"}, path)
        pin_column = column(header, {"terminal", "pin", "pin name"}, path)
        voltage_column = column(header, {"voltage", "voltage (v)"}, path)
        at_pin = []
        every = []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            if len(row) != len(header):
                raise DropError(f"{path} line {number} has {len(row)} fields, the header {len(header)}")
            try:
                voltage = float(row[voltage_column])
            except ValueError:
                raise DropError(f"{path} line {number}: '{row[voltage_column]}' is no voltage")
            every.append(voltage)
            if row[instance_column].strip() == instance and row[pin_column].strip() == pin:
                at_pin.append(voltage)
    if not every:
        raise DropError(f"{path} has no rows")
    if not at_pin:
        raise DropError(f"{path} has no row for {instance}/{pin}")
    return at_pin, every


def main():
    parser = argparse.ArgumentParser(description="Static drop at the supply pins of one instance.")
    parser.add_argument("--vdd", required=True, help="voltage CSV of the power net")
    parser.add_argument("--vss", required=True, help="voltage CSV of the ground net")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--vdd-pin", default="VDD")
    parser.add_argument("--vss-pin", default="VSS")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="supply of the analysed corner in volts")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest drop in percent of the supply")
    args = parser.parse_args()

    try:
        power, power_all = read_voltages(args.vdd, args.instance, args.vdd_pin)
        ground, ground_all = read_voltages(args.vss, args.instance, args.vss_pin)
    except DropError as error:
        print(f"sensor ir: FAIL: {error}")
        return 1

    # Every VDD node lies at or below the supply of the analysed corner, so a
    # higher node shows a run at another corner than the limit's.
    highest, lowest = max(power_all), min(ground_all)
    print(f"sensor ir: highest VDD node {highest:.4f} V, lowest VSS node {lowest:.4f} V, supply {args.supply:g} V")
    if highest > args.supply + NODE_TOLERANCE_V or lowest < -NODE_TOLERANCE_V:
        print(f"sensor ir: FAIL: nodes lie outside 0 to {args.supply:g} V, so the run used another supply")
        return 1

    failed = False
    limit_mv = 10.0 * args.limit * args.supply
    for net, pin, drop in (
        ("VDD", args.vdd_pin, args.supply - min(power)),
        ("VSS", args.vss_pin, max(ground)),
    ):
        share = 100.0 * drop / args.supply
        verdict = "FAIL" if share > args.limit else "pass"
        failed |= share > args.limit
        print(f"sensor ir {net}: {args.instance}/{pin} drop {1000 * drop:.2f} mV ({share:.2f}% of {args.supply:g} V), "
              f"at most {limit_mv:.2f} mV {verdict}")

    print(f"sensor ir: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
