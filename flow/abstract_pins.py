#!/usr/bin/env python3
"""Join pin wires to their pins and close the cut layers over the edge band of an abstract LEF."""

import sys


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def main(path, band, top_cut):
    with open(path) as handle:
        lines = handle.read().split("\n")
    size = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (0.0, 0.0, float(words[1]), float(words[3]))
            break

    # pin shapes by layer, and where each pin's first port ends
    pins = {}
    port_end = {}
    pin = layer = None
    in_obs = False
    obs = []
    supplies = set()
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins.setdefault(layer, []).append((pin, tuple(float(value) for value in words[1:5])))
        elif pin and words[0] == "END" and len(words) == 1 and pin not in port_end:
            port_end[pin] = number
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words[0] == "RECT":
            obs.append((number, layer, tuple(float(value) for value in words[1:5])))
        elif in_obs and words[0] == "END":
            in_obs = False

    # An obstruction that touches exactly one pin on the same layer is that
    # pin's own wire, so it moves into the pin.
    moved = {}
    drop = set()
    for number, layer, box in obs:
        owners = {name for name, shape in pins.get(layer, []) if touches(box, shape) and name not in supplies}
        if len(owners) == 1:
            owner = owners.pop()
            moved.setdefault(owner, []).append((layer, box))
            drop.add(number)

    # The view keeps the metal within the edge band as drawn but none of the
    # slice's cuts, and the top's router put its own cuts beside them (V4
    # spacing in the stream). The cut layers are therefore closed over the band,
    # and the top reaches the pins on their own layer from outside.
    x0, y0, x1, y1 = size
    bands = [(x0, y0, x1, y0 + band), (x0, y1 - band, x1, y1),
             (x0, y0 + band, x0 + band, y1 - band), (x1 - band, y0 + band, x1, y1 - band)]
    cuts = {f"V{index}": bands for index in range(1, top_cut + 1)}

    output = []
    for number, line in enumerate(lines):
        if number in drop:
            continue
        if line.split() == ["OBS"]:
            output.append(line)
            for layer, boxes in sorted(cuts.items()):
                output.append(f"    LAYER {layer} ;")
                for box in boxes:
                    output.append("     RECT  " + " ".join(f"{value:g}" for value in box) + " ;")
            continue
        for owner, end in port_end.items():
            if number == end and owner in moved:
                for layer, box in moved[owner]:
                    output.append(f"      LAYER {layer} ;")
                    output.append("        RECT  " + " ".join(f"{value:g}" for value in box) + " ;")
        output.append(line)

    # layers of the obstruction left with no shape go
    kept = []
    for index, line in enumerate(output):
        words = line.split()
        if words[:1] == ["LAYER"] and index + 1 < len(output) and output[index + 1].split()[:1] != ["RECT"]:
            continue
        kept.append(line)
    output = kept

    with open(path, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract pins: {len(drop)} obstruction shapes moved into {len(moved)} pins, "
          f"cut layers V1 to V{top_cut} closed over a {band:g} um band")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], float(sys.argv[2]), int(sys.argv[3])))
