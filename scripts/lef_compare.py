#!/usr/bin/env python3
"""Compare a block's LEF abstract with an earlier one: size, pins, pin shapes and blockages."""

import argparse
import sys
from collections import defaultdict


class LefError(Exception):
    pass


def read_macro(path, name):
    """Size, class, pins (direction, use, shapes by layer) and blockages of one macro."""
    macro = None
    pins = {}
    blockages = defaultdict(list)
    pin = None
    layer = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if macro is None:
                if head == "MACRO" and len(words) > 1 and words[1] == name:
                    macro = {"size": None, "class": None}
                continue
            if head == "END" and len(words) > 1 and words[1] == name and pin is None and section is None:
                break
            if head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif head == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif head == "OBS":
                section = "obs"
            elif head == "PORT":
                section = "port"
            elif head == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif head == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                box = tuple(round(float(value), 4) for value in words[1:5])
                if section == "port" and pin:
                    pins[pin]["shapes"].append((layer, box))
                elif section == "obs":
                    blockages[layer].append(box)
                else:
                    raise LefError(f"{path}:{number}: shape outside a port or blockage")
            elif head == "END":
                if section == "port" and len(words) <= 2:
                    section = None
                elif section == "obs":
                    section = None
                elif pin and len(words) > 1 and words[1] == pin:
                    pin = None
            elif head in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "ANTENNAGATEAREA",
                          "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "PROPERTY"):
                continue
            else:
                raise LefError(f"{path}:{number}: cannot read '{line.strip()}'")
    if macro is None:
        raise LefError(f"{path}: no macro {name}")
    if macro["size"] is None or not pins:
        raise LefError(f"{path}: macro {name} has no size or no pins")
    macro["pins"] = pins
    macro["blockages"] = blockages
    return macro


def footprint(shapes, size):
    """Where a pin's shapes meet the outline, by layer, side and span along the side."""
    width, height = size
    sides = set()
    for layer, (x1, y1, x2, y2) in shapes:
        if y1 <= 0:
            sides.add((layer, "south", x1, x2))
        if y2 >= height:
            sides.add((layer, "north", x1, x2))
        if x1 <= 0:
            sides.add((layer, "west", y1, y2))
        if x2 >= width:
            sides.add((layer, "east", y1, y2))
    return sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        before = read_macro(args.before, args.macro)
        after = read_macro(args.after, args.macro)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"lef compare: FAIL: {error}")
        return 1

    faults = []
    if before["size"] != after["size"]:
        faults.append(f"size {before['size']} became {after['size']}")
    if before["class"] != after["class"]:
        faults.append(f"class {before['class']} became {after['class']}")
    missing = sorted(set(before["pins"]) - set(after["pins"]))
    added = sorted(set(after["pins"]) - set(before["pins"]))
    if missing:
        faults.append(f"{len(missing)} pins gone, first {missing[0]}")
    if added:
        faults.append(f"{len(added)} pins added, first {added[0]}")

    moved = []
    wires = 0
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        old, new = before["pins"][name], after["pins"][name]
        if (old["direction"], old["use"]) != (new["direction"], new["use"]):
            faults.append(f"pin {name} is {new['direction']} {new['use']}, was {old['direction']} {old['use']}")
        old_sides = footprint(old["shapes"], before["size"])
        new_sides = footprint(new["shapes"], after["size"])
        if not new_sides or old_sides != new_sides:
            moved.append(name)
        wires += sorted(old["shapes"]) != sorted(new["shapes"])
    if moved:
        faults.append(f"{len(moved)} pin shapes at the outline differ, first {moved[0]}")

    print(f"lef compare: size {after['size'][0]} x {after['size'][1]} um, {len(after['pins'])} pins")
    print(f"lef compare: {wires} pins have other shapes inside the outline than before")
    for layer in sorted(set(before["blockages"]) | set(after["blockages"])):
        old = sorted(before["blockages"].get(layer, []))
        new = sorted(after["blockages"].get(layer, []))
        if old != new:
            print(f"lef compare: blockages on {layer}: {len(old)} shapes before, {len(new)} after")
    for fault in faults:
        print(f"lef compare: {fault}")
    print(f"lef compare: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
