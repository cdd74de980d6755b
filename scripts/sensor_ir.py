#!/usr/bin/env python3
import argparse
import csv
import re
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


def liberty_leakage(path, cell):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DropError(f"cannot read {path}: {error.strerror}")
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?', text)
    body = re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{(.*)', text, re.S)
    if not unit or not body:
        raise DropError(f"{path} has no leakage unit or no cell {cell}")
    leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", body.group(1))
    if not leakage:
        raise DropError(f"{path} gives {cell} no cell_leakage_power")
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)]
    return float(leakage.group(1)) * scale


def run_power(path, instance):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DropError(f"cannot read {path}: {error.strerror}")
    found = re.findall(r'"' + re.escape(instance) + r'" "([0-9.eE+-]+)"', text)
    if len(found) != 1:
        raise DropError(f"{path} gives {instance} {len(found)} power figures, and one is needed")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description="Static drop at the supply pins of one instance.")
    parser.add_argument("--vdd", required=True, help="voltage CSV of the power net")
    parser.add_argument("--vss", required=True, help="voltage CSV of the ground net")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--vdd-pin", default="VDD")
    parser.add_argument("--vss-pin", default="VSS")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="supply of the analysed corner in volts")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest drop in percent of the supply")
    parser.add_argument("--power-script", help="script of the drop run, which lists the power of each instance")
    parser.add_argument("--liberty", help="Liberty view of the instance, whose leakage is its whole power")
    parser.add_argument("--cell", default="tvsensor")
    args = parser.parse_args()

    # The sensor's power is its Liberty leakage alone. A run that adds a
    # figure of its own on top counts it twice and overstates the drop.
    if args.power_script or args.liberty:
        try:
            if not (args.power_script and args.liberty):
                raise DropError("--power-script and --liberty go together")
            leakage = liberty_leakage(args.liberty, args.cell)
            power = run_power(args.power_script, args.instance)
        except DropError as error:
            print(f"sensor ir: FAIL: {error}")
            return 1
        counted = "once" if leakage <= power < 1.1 * leakage else "not once"
        print(f"sensor ir: {args.instance} draws {1000 * power:.3f} mW in the run, its Liberty leakage is "
              f"{1000 * leakage:.3f} mW, counted {counted}")
        if counted != "once":
            print("sensor ir: FAIL: the run does not count the sensor's power exactly once")
            return 1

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
