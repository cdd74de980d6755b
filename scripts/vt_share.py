#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, flavour, is_physical  # noqa: E402

LIMIT_PCT = 32.0


def count(modules, name, seen=()):
    if name in seen:
        raise NetlistError(f"module {name} contains itself")
    flavours = Counter()
    macros = Counter()
    for master, _ in modules[name].instances.values():
        if master in modules:
            inner, inner_macros = count(modules, master, seen + (name,))
            flavours.update(inner)
            macros.update(inner_macros)
        elif is_physical(master):
            continue
        elif flavour(master) is not None:
            flavours[flavour(master)] += 1
        else:
            macros[master] += 1
    return flavours, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in gate netlists.")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block the level holds")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        modules = {}
        tops = []
        for path in [args.netlist] + args.block:
            netlist = Netlist(path)
            if len(netlist.modules) != 1:
                raise NetlistError(f"{path} holds {len(netlist.modules)} modules, one is expected")
            name = next(iter(netlist.modules))
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules.update(netlist.modules)
            tops.append(name)
    except NetlistError as error:
        print(f"vt share: FAIL: {error}")
        return 1

    # each block alone, then the level alone, then the level with its blocks
    views = [(name, {name: modules[name]}, name) for name in tops[1:]]
    views.append((tops[0], {tops[0]: modules[tops[0]]}, tops[0]))
    if len(tops) > 1:
        views.append(("flat", modules, tops[0]))

    failed = False
    for label, scope, root in views:
        flavours, macros = count(scope, root)
        total = sum(flavours.values())
        if total == 0:
            print(f"vt share {label}: FAIL, no standard cells")
            failed = True
            continue
        share = 100.0 * flavours["SLVT"] / total
        verdict = "FAIL" if share > args.limit else "pass"
        failed |= share > args.limit
        mix = ", ".join(f"{name} {flavours[name]}" for name in ("RVT", "LVT", "SLVT"))
        print(f"vt share {label}: SLVT {share:.1f}% of {total} standard cells ({mix}), "
              f"at most {args.limit:g}% {verdict}")
        if macros:
            print(f"vt share {label}: not counted: " + ", ".join(f"{number} {name}" for name, number in sorted(macros.items())))

    print(f"vt share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
