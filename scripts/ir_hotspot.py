#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

SUPPLY_V = 0.63
NODE_TOLERANCE_V = 0.0005
VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

# one M5 strap pitch of the top's grid by the two rows that share a rail
WINDOW_UM = (5.4, 0.54)
MIN_STRAP_UM = 1.0

SWAPPED = {"E", "W", "FE", "FW"}


class HotspotError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise HotspotError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def section(text, keyword, path):
    found = re.search(r"^\s*" + keyword + r"\s+\d+\s*;(.*?)^\s*END\s+" + keyword + r"\b", text, re.S | re.M)
    if not found:
        raise HotspotError(f"{path} has no {keyword} section")
    return found.group(1)


def read_lefs(paths):
    routing = set()
    sizes = {}
    vias = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"\bTYPE\s+ROUTING\b", body):
                routing.add(name)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            vias[name] = set(re.findall(r"\bLAYER\s+(\S+)\s*;", body))
    if not routing:
        raise HotspotError("no LEF names a routing layer, so the technology LEF is missing")
    return routing, sizes, vias


def read_def(path, routing, lef_vias):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise HotspotError(f"{path} has no units or no die area")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    die_area = 0.5 * abs(sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1])))

    vias = {name: layers & routing for name, layers in lef_vias.items()}
    vias_text = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.S | re.M)
    for statement in (vias_text.group(1).split(";") if vias_text else []):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name:
            layers = set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
            rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
            if rule:
                layers |= set(rule.groups())
            vias[name.group(1)] = layers & routing

    components = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
    for statement in section(text, "COMPONENTS", path).split(";"):
        found = placed.match(statement)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((plain(name), master, int(x) / scale, int(y) / scale, orient))

    nets = {}
    for statement in section(text, "SPECIALNETS", path).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            raise HotspotError(f"{path}: cannot read the special net that begins '{statement.strip()[:60]}'")
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        net = {"use": use.group(1) if use else "", "wires": [], "vias": {}}
        nets[head.group(1)] = net
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            read_route(piece.split(), net, vias, scale, path)
    return die_area, components, nets


def read_route(tokens, net, vias, scale, path):
    if len(tokens) < 2 or not tokens[1].isdigit():
        raise HotspotError(f"{path}: cannot read the route '{' '.join(tokens[:8])}'")
    layer, width = tokens[0], int(tokens[1]) / scale
    shape = ""
    index = 2
    while index < len(tokens) and tokens[index] == "+":
        if tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
        index += 3
    points = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        x, y = tokens[index + 1], tokens[index + 2]
        last = points[-1] if points else (None, None)
        points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        index = end + 1
    rest = tokens[index:]
    if rest and rest[0] != "+":
        if rest[0] not in vias or len(points) != 1:
            raise HotspotError(f"{path}: cannot read the via '{' '.join(tokens[:10])}'")
        x, y = points[0]
        net["vias"].setdefault(round(y, 3), []).append((x, vias[rest[0]]))
        return
    if len(points) < 2:
        raise HotspotError(f"{path}: the route '{' '.join(tokens[:8])}' has no second point")
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        half = width / 2
        if ya == yb:
            box = (min(xa, xb), ya - half, max(xa, xb), ya + half)
        elif xa == xb:
            box = (xa - half, min(ya, yb), xa + half, max(ya, yb))
        else:
            raise HotspotError(f"{path}: the route '{' '.join(tokens[:8])}' runs diagonally")
        net["wires"].append((layer, shape, box))


def read_power(path):
    text = read_text(path)
    found = re.search(r"set\s+::so::watts\s+\[list\s+(.*?)\]\s*$", text, re.S | re.M)
    if not found:
        raise HotspotError(f"{path} lists no instance power (set ::so::watts)")
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)"\s+"([^"]*)"', found.group(1))
    if not pairs:
        raise HotspotError(f"{path} lists no instance power (set ::so::watts)")
    power = {}
    for name, watts in pairs:
        try:
            power[plain(name)] = float(watts)
        except ValueError:
            raise HotspotError(f"{path}: '{watts}' is no power figure for {name}")
    return power


def worst_node(path, use, supply):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise HotspotError(f"cannot read {path}: {error.strerror}")
    worst = None
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or tuple(title.strip() for title in header) != VOLTAGE_COLUMNS:
            raise HotspotError(f"{path} does not begin with the header {','.join(VOLTAGE_COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            if len(row) != len(header):
                raise HotspotError(f"{path} line {number} has {len(row)} fields, the header {len(header)}")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise HotspotError(f"{path} line {number} has a field that is no number")
            if voltage < -NODE_TOLERANCE_V or voltage > supply + NODE_TOLERANCE_V:
                raise HotspotError(f"{path} line {number}: {voltage} V lies outside 0 to {supply:g} V, "
                                   f"so the run used another supply")
            drop = supply - voltage if use == "POWER" else voltage
            if worst is None or drop > worst["drop"]:
                worst = {"instance": plain(row[0]), "pin": row[1], "layer": row[2], "x": x, "y": y, "drop": drop}
    if worst is None:
        raise HotspotError(f"{path} has no rows")
    return worst


def rail_at(node, net):
    for layer, shape, box in net["wires"]:
        if shape == "FOLLOWPIN" and layer == node["layer"] and inside(node["x"], node["y"], box):
            return box
    return None


def inside(x, y, box, margin=0.001):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def taps_on(box, net, rail_layers):
    found = []
    for x, layers in net["vias"].get(round((box[1] + box[3]) / 2, 3), []):
        if layers & rail_layers and layers - rail_layers and box[0] <= x <= box[2]:
            found.append(x)
    return sorted(found)


def rail_ends(net, rail_layers):
    tapped = {}
    for layer, shape, box in net["wires"]:
        if shape != "FOLLOWPIN":
            continue
        taps = taps_on(box, net, rail_layers)
        if taps:
            tapped.setdefault(layer, []).append((box, taps))
    if not tapped:
        return []
    layer = max(tapped, key=lambda name: len(tapped[name]))
    ends = {}
    for box, taps in tapped[layer]:
        for end, length in ((box[0], taps[0] - box[0]), (box[2], box[2] - taps[-1])):
            key = round(end, 3)
            count, longest = ends.get(key, (0, 0.0))
            ends[key] = (count + 1, max(longest, length))
    return sorted(ends.items(), key=lambda item: -item[1][1])


def straps_near(node, net, rail):
    # the landing pads of via stacks are wires too, and are left out
    straps = [(layer, box) for layer, shape, box in net["wires"]
              if shape != "FOLLOWPIN" and max(box[2] - box[0], box[3] - box[1]) >= MIN_STRAP_UM]
    layers = sorted({layer for layer, box in straps}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    lowest = layers[0] if layers else None
    lines = []
    for layer in layers:
        boxes = [box for name, box in straps if name == layer]
        vertical = sum(box[3] - box[1] > box[2] - box[0] for box in boxes) * 2 >= len(boxes)
        along, across = (0, 1) if vertical else (1, 0)
        position = (node["x"], node["y"])
        crossing = [box for box in boxes if box[across] <= position[across] <= box[across + 2]]
        sides = []
        for label, pick in (("west" if vertical else "south", lambda box: box[along + 2] <= position[along]),
                            ("east" if vertical else "north", lambda box: box[along] >= position[along])):
            candidates = [box for box in crossing if pick(box)]
            if not candidates:
                sides.append(f"{label} none")
                continue
            box = min(candidates, key=lambda box: min(abs(box[along] - position[along]),
                                                      abs(box[along + 2] - position[along])))
            distance = min(abs(box[along] - position[along]), abs(box[along + 2] - position[along]))
            note = ""
            if layer == lowest and rail is not None and (box[0] > rail[2] or box[2] < rail[0]):
                note = ", past the rail's end"
            sides.append(f"{label} {box[along]:.3f}-{box[along + 2]:.3f} ({distance:.2f} um{note})")
        lines.append(f"{layer} {'vertical' if vertical else 'horizontal'}: {', '.join(sides)}")
    return lines


def window_power(node, window, components, sizes, power):
    half_width, half_height = window[0] / 2, window[1] / 2
    box = (node["x"] - half_width, node["y"] - half_height, node["x"] + half_width, node["y"] + half_height)
    shares = []
    for name, master, x, y, orient in components:
        watts = power.get(name, 0.0)
        if watts <= 0.0:
            continue
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        overlap_x = min(box[2], x + width) - max(box[0], x)
        overlap_y = min(box[3], y + height) - max(box[1], y)
        if overlap_x > 0 and overlap_y > 0:
            shares.append((watts * overlap_x * overlap_y / (width * height), name, master))
    return box, sorted(shares, reverse=True)


def report(args):
    routing, sizes, lef_vias = read_lefs(args.lef)
    die_area, components, nets = read_def(args.layout, routing, lef_vias)
    missing = sorted({master for _, master, *_ in components} - set(sizes))
    if missing:
        raise HotspotError(f"no LEF gives the size of {', '.join(missing[:5])}"
                           f"{' and more' if len(missing) > 5 else ''}")
    power = read_power(args.power_script)
    placed = {name for name, *_ in components}
    unplaced = sorted(set(power) - placed)
    if unplaced:
        raise HotspotError(f"{len(unplaced)} powered instances are not in the layout, {unplaced[0]} first")
    total = sum(power.values())
    mean = 1e6 * total / die_area
    print(f"ir hotspot: {1000 * total:.3f} mW over a die of {die_area:.0f} um2, "
          f"{mean:.2f} W/mm2 on average")

    for item in args.voltage:
        net_name, path = item.split("=", 1) if "=" in item else (os.path.basename(item).split(".")[0], item)
        if net_name not in nets:
            raise HotspotError(f"the layout has no special net {net_name} for {path}")
        net = nets[net_name]
        node = worst_node(path, net["use"], args.supply)
        if node["instance"] not in placed:
            raise HotspotError(f"{path}: the worst node's instance {node['instance']} is not in the layout")
        tag = f"ir hotspot {net_name}:"
        print(f"{tag} worst node {1000 * node['drop']:.2f} mV ({100 * node['drop'] / args.supply:.3f}% of "
              f"{args.supply:g} V) at {node['instance']}/{node['pin']}, {node['layer']} "
              f"({node['x']:.3f}, {node['y']:.3f})")

        rail_layers = {layer for layer, shape, box in net["wires"] if shape == "FOLLOWPIN"}
        rail = rail_at(node, net)
        if rail is None:
            print(f"{tag} the node lies on no rail of the net")
        else:
            taps = []
            for layer, shape, box in net["wires"]:
                if shape == "FOLLOWPIN" and abs(box[1] - rail[1]) < 0.001 and box[0] <= node["x"] <= box[2]:
                    taps += taps_on(box, net, rail_layers)
            west = [x for x in taps if x <= node["x"]]
            east = [x for x in taps if x >= node["x"]]
            west_text = f"tap west at {west[-1]:.3f} ({node['x'] - west[-1]:.2f} um)" if west else "no tap west"
            east_text = f"tap east at {east[0]:.3f} ({east[0] - node['x']:.2f} um)" if east else "no tap east"
            print(f"{tag} rail {node['layer']} at y {(rail[1] + rail[3]) / 2:.3f} from {rail[0]:.3f} to "
                  f"{rail[2]:.3f}, {west_text}, {east_text}")
        for line in straps_near(node, net, rail):
            print(f"{tag} strap {line}")

        box, shares = window_power(node, args.window, components, sizes, power)
        area = (box[2] - box[0]) * (box[3] - box[1])
        local = sum(share for share, *_ in shares)
        density = 1e6 * local / area
        print(f"{tag} window {args.window[0]:g} x {args.window[1]:g} um at the node: {1e6 * local:.1f} uW, "
              f"{density:.2f} W/mm2, {density / mean:.1f} times the die's mean")
        for share, name, master in shares[:args.cells]:
            print(f"{tag} cell {name} {master} {1e6 * share:.2f} uW in the window, {1e6 * power[name]:.2f} uW in all")

        for end, (count, longest) in rail_ends(net, rail_layers)[:args.ends]:
            print(f"{tag} rail end at x {end:.3f}: {count} rail{'s' if count > 1 else ''}, "
                  f"up to {longest:.2f} um past the last tap")


def main():
    parser = argparse.ArgumentParser(description="Worst node of each rail of a static drop run, with the straps, "
                                                 "taps and cells around it.")
    parser.add_argument("--layout", required=True, help="DEF of the routed level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--power-script", required=True, help="script of the drop run, which lists each "
                                                              "instance's power")
    parser.add_argument("--voltage", action="append", required=True, help="NET.voltage.csv of the drop run, "
                                                                          "or NET=PATH")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="supply of the analysed corner in volts")
    parser.add_argument("--window", type=float, nargs=2, default=WINDOW_UM, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--cells", type=int, default=6, help="cells listed from the window")
    parser.add_argument("--ends", type=int, default=3, help="rail ends listed, the longest untapped first")
    args = parser.parse_args()
    try:
        report(args)
    except HotspotError as error:
        print(f"ir hotspot: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
