#!/usr/bin/env python3
"""List the GDS layers in which two streams of a layout differ, for the mask order of a change."""

import argparse
import re
import sys

import klayout.db as db

# layers under M1 (wells to V0) and the SDT, SLVT and LVT implants belong to
# the base masks
BASE_LAYERS = set(range(1, 19)) | {88, 97, 98}


def layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>([^<@]*)", text, re.S):
        found = re.match(r"\s*(\d+)\s*/\s*(\d+)", source)
        if found:
            names[(int(found.group(1)), int(found.group(2)))] = " ".join(name.split()[3:]) or name.strip()
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--base-changes", action="store_true",
                        help="the change adds cells, so base layers may differ: they are listed, not failed")
    args = parser.parse_args()
    try:
        names = layer_names(args.layers)
        layouts = []
        for path in (args.before, args.after):
            layout = db.Layout()
            layout.read(path)
            if layout.top_cell() is None:
                raise RuntimeError(f"{path} has no single top cell")
            layouts.append(layout)
        if layouts[0].top_cell().name != layouts[1].top_cell().name:
            raise RuntimeError("the two streams have different top cells")
        keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
        store = db.DeepShapeStore()
        changed = []
        for key in keys:
            regions = []
            for layout in layouts:
                index = layout.find_layer(key[0], key[1])
                if index is None:
                    regions.append(db.Region())
                else:
                    regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                area = difference.area() * layouts[0].dbu ** 2
                name = names.get(key, "unnamed")
                changed.append((key, name, area, difference.count()))
                print(f"mask diff: {key[0]}/{key[1]} {name}: {difference.count()} polygons differ, {area:.3f} um2")
        base = [entry for entry in changed if entry[0][0] in BASE_LAYERS]
        print(f"mask diff: {len(changed)} of {len(keys)} layers differ: "
              + (", ".join(entry[1] for entry in changed) or "none"))
        if base and args.base_changes:
            print("mask diff: PASS, base layers differ as the change allows: " + ", ".join(entry[1] for entry in base))
            return 0
        if base:
            print("mask diff: FAIL, base layers differ: " + ", ".join(entry[1] for entry in base))
            return 1
        print("mask diff: PASS, no base layer differs")
        return 0
    except (RuntimeError, OSError) as error:
        print(f"mask diff: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
