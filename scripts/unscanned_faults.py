#!/usr/bin/env python3
"""Count the stuck-at faults that a flop off the scan chains leaves untestable."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, Nets, is_physical, kit_liberty, read_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flop", action="append", required=True, help="instance of a flop that is not scanned")
    args = parser.parse_args()
    try:
        module = Netlist(args.netlist).modules.get(args.top)
        if module is None:
            raise NetlistError(f"{args.netlist} has no module {args.top}")
        masters = {master for master, _ in module.instances.values() if not is_physical(master)}
        cells = read_liberty(kit_liberty(), masters)
        nets = Nets(module)

        # pin faults, two for each connected pin of a standard cell
        pins = {}
        for name, (master, connections) in module.instances.items():
            cell = cells.get(master)
            if cell is not None:
                pins[name] = [pin for pin in cell.inputs() + cell.outputs() if nets.net(name, pin) is not None]
        total = 2 * sum(len(names) for names in pins.values())
        drivers = {}
        for name in pins:
            for pin in cells[module.instances[name][0]].outputs():
                if nets.net(name, pin) is not None:
                    drivers[nets.net(name, pin)] = name

        # The flop can neither be set nor read in a scan test, so a gate whose
        # every load lies in its fan-in is unobservable, and the input pins
        # that the flop drives elsewhere cannot be set.
        hidden = set()
        for flop in args.flop:
            if flop not in module.instances or cells.get(module.instances[flop][0]) is None \
                    or cells[module.instances[flop][0]].storage is None:
                raise NetlistError(f"{flop} is not a flop of {args.top}")
            hidden.add(flop)
        changed = True
        while changed:
            changed = False
            for name in list(hidden):
                cell = cells[module.instances[name][0]]
                for pin in cell.inputs():
                    driver = drivers.get(nets.net(name, pin))
                    if driver is None or driver in hidden or cells[module.instances[driver][0]].sequential:
                        continue
                    loads = [load for output in cells[module.instances[driver][0]].outputs()
                             for load, _ in nets.loads.get(nets.net(driver, output), []) if load != driver]
                    if loads and all(load in hidden for load in loads):
                        hidden.add(driver)
                        changed = True
        untestable = 2 * sum(len(pins[name]) for name in hidden)
        for flop in args.flop:
            for output in cells[module.instances[flop][0]].outputs():
                for load, pin in nets.loads.get(nets.net(flop, output), []):
                    if load not in hidden and load in pins:
                        untestable += 2
        for name in sorted(hidden):
            print(f"unscanned faults: {name} ({module.instances[name][0]}) lies behind the flop")
        print(f"unscanned faults: {untestable} of {total} pin faults of {args.top} "
              f"({100.0 * untestable / total:.3f}%), {len(hidden)} cells")
        return 0
    except (NetlistError, OSError) as error:
        print(f"unscanned faults: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
