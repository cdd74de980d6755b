#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_hotspot import HotspotError, read_def, read_text  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SUPPLIES = ("VDD", "VSS")
# A rail ends on a stack when the stack's centre lies within one M5 strap
# width of the rail's end, which is where the grid script puts it.
STACK_REACH_UM = 0.12
EDGE_UM = 0.001


def read_lefs(paths):
    routing = set()
    vias = {}
    sizes = {}
    blocks = set()
    outputs = {}
    for path in paths:
        layer = via = macro = pin = None
        properties = False
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] in (layer, via):
                    layer = via = None
            elif macro:
                if key == "CLASS" and words[1] in ("BLOCK", "RING", "PAD"):
                    blocks.add(macro)
                elif key == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                elif pin and key == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif via:
                if key == "LAYER":
                    vias[via].add(words[1])
            elif layer:
                if key == "TYPE" and words[1] == "ROUTING":
                    routing.add(layer)
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif key == "MACRO":
                macro = words[1]
                outputs[macro] = set()
    if not routing:
        raise HotspotError("no LEF names a routing layer, so the technology LEF is missing")
    return routing, sizes, vias, blocks, outputs


def clock_nets(path):
    text = read_text(path)
    found = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", text, re.S | re.M)
    if not found:
        raise HotspotError(f"{path} has no NETS section")
    nets = {}
    for statement in found.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head and re.search(r"\+\s*USE\s+CLOCK\b", statement):
            connections = statement.split("+")[0]
            nets[head.group(1)] = [(name.replace("\\", ""), pin)
                                   for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return nets


def rails_of(net):
    layers = {layer for layer, shape, box in net["wires"] if shape == "FOLLOWPIN"}
    rows = {}
    for layer, shape, box in net["wires"]:
        if shape == "FOLLOWPIN":
            rows.setdefault(round((box[1] + box[3]) / 2, 3), []).append((box[0], box[2]))
    rails = []
    for y, spans in rows.items():
        spans.sort()
        merged = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= merged[-1][1] + EDGE_UM:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            taps = sorted(x for x, via_layers in net["vias"].get(y, [])
                          if via_layers & layers and via_layers - layers and start - EDGE_UM <= x <= end + EDGE_UM)
            rails.append((y, start, end, taps))
    return rails


def nearest(macros, x, y):
    best = None
    for name, box in macros:
        gap = (max(box[0] - x, 0, x - box[2]) ** 2 + max(box[1] - y, 0, y - box[3]) ** 2) ** 0.5
        if best is None or gap < best[0]:
            best = (gap, name)
    return best


def check(args):
    lefs = []
    for pattern in ("asap7_tech_*.lef", "asap7sc7p5t_28_*_1x_220121a.lef", "fakeram7_*.lef"):
        lefs += sorted(glob.glob(os.path.join(args.platform, "lef", pattern)))
    lefs += args.lef
    routing, sizes, lef_vias, blocks, outputs = read_lefs(lefs)
    _, components, nets = read_def(args.layout, routing, lef_vias)
    missing = sorted({master for _, master, *_ in components} - set(sizes))
    if missing:
        raise HotspotError(f"no LEF gives the size of {', '.join(missing[:5])}")

    placed = {name: (master, x, y, orient) for name, master, x, y, orient in components}
    macros = []
    for name, (master, x, y, orient) in placed.items():
        if master in blocks:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, (x, y, x + width, y + height)))

    rails = {}
    for supply in SUPPLIES:
        if supply not in nets:
            raise HotspotError(f"the layout has no special net {supply}")
        rails[supply] = rails_of(nets[supply])
        if not rails[supply]:
            raise HotspotError(f"{supply} has no rails")
    low = min(start for found in rails.values() for _, start, _, _ in found)
    high = max(end for found in rails.values() for _, _, end, _ in found)

    # halo-cut ends without a stack
    open_ends = []
    count = 0
    for supply, found in rails.items():
        for y, start, end, taps in found:
            for side, edge, last in (("west", start, taps[0] if taps else None),
                                     ("east", end, taps[-1] if taps else None)):
                if abs(edge - (low if side == "west" else high)) <= EDGE_UM:
                    continue
                count += 1
                if last is not None and abs(edge - last) <= STACK_REACH_UM:
                    continue
                macro = nearest(macros, edge, y)
                cause = f"{macro[0]:.2f} um from {macro[1]}" if macro else "with no macro near"
                stub = f"{abs(edge - last):.2f} um past its last stack" if last is not None else "without a stack"
                open_ends.append(f"{supply} y {y:.3f} {side} end {edge:.3f} {cause}, {stub}")
    print(f"{'FAIL' if open_ends else 'pass'} rail_ends: {len(open_ends)} of {count} cut rail ends "
          f"without a stack at the end" + ("; " + "; ".join(open_ends[:args.list]) if open_ends else ""))

    # clock cells on a rail beyond its outermost stack
    clocked = clock_nets(args.layout)
    if not clocked:
        raise HotspotError(f"{args.layout} marks no net USE CLOCK")
    drivers = set()
    for net, connections in clocked.items():
        for name, pin in connections:
            if name in placed and pin in outputs.get(placed[name][0], set()) and placed[name][0] not in blocks:
                drivers.add(name)
    stubs = []
    for name in sorted(drivers):
        master, x, y, orient = placed[name]
        width, height = sizes[master]
        for supply, found in rails.items():
            for rail_y, start, end, taps in found:
                if abs(rail_y - y) > EDGE_UM and abs(rail_y - (y + height)) > EDGE_UM:
                    continue
                if x + width <= start + EDGE_UM or x >= end - EDGE_UM:
                    continue
                if not taps or x > taps[-1] or x + width < taps[0]:
                    last = f"last stack at {taps[-1] if x > taps[-1] else taps[0]:.3f}" if taps else "no stack"
                    stubs.append(f"{name} {master} at ({x:.3f}, {y:.3f}) on {supply} y {rail_y:.3f}, {last}")
    cells = {item.split()[0] for item in stubs}
    print(f"{'FAIL' if stubs else 'pass'} clock_cells_on_stubs: {len(cells)} of {len(drivers)} clock cells "
          f"beyond a rail's last stack" + ("; " + "; ".join(stubs[:args.list]) if stubs else ""))
    return 1 if open_ends or stubs else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the supply rails of a layout to their via stacks: every "
                                                 "rail that a macro or its halo cuts ends on a stack, and no "
                                                 "clock cell stands beyond the last stack of a rail.")
    parser.add_argument("--layout", required=True, help="DEF of the level, routed or final")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (blocks and black boxes)")
    parser.add_argument("--platform", default=PLATFORM, help="platform whose technology, cell and memory LEF "
                                                             "are read")
    parser.add_argument("--list", type=int, default=8, help="faults listed a check")
    args = parser.parse_args()
    try:
        return check(args)
    except HotspotError as error:
        print(f"FAIL rail_ends: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
