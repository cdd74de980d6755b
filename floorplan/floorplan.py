#!/usr/bin/env python3
"""Outlines of acl_slice and usedom_acl, derived from the data flow."""

import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# kit grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
X_GRID = 0.432
Y_GRID = 2.16
MACRO_Y_GRID = 0.048
# The sensor's pins are M6 stubs on its north edge, whose tracks run at
# 0.064 um; off that pitch the router found no access to 23 of them.
SENSOR_Y_GRID = 0.064
STRAP_PITCH = 5.4

# routing share of a channel or band: vertical M3 and M5, horizontal M4 and M6
VERTICAL_TRACKS_PER_UM = 1 / 0.036 + 1 / 0.048
HORIZONTAL_TRACKS_PER_UM = 1 / 0.048 + 1 / 0.064
ROUTING_SHARE = 0.5

# placement
CELL_DENSITY = 0.6
MACRO_HALO = 2.0
TAP_ROW_MIN = 14.0

# macros
ENTRY_MACRO = "fakeram7_64x256"
ACTION_MACRO = "fakeram7_2048x39"
SENSOR = "tvsensor"
MACRO_WIDTH = {ENTRY_MACRO: 33.25, ACTION_MACRO: 20.33, SENSOR: 24.0}
MACRO_HEIGHT = {ENTRY_MACRO: 46.8, ACTION_MACRO: 166.6, SENSOR: 24.0}
ENTRY_COLUMN_MAX = 4

# Memories stacked edge to edge left the router no way to the write enable,
# 0.26 um under the top edge, without touching the next memory's M4. The
# three gaps of a column of four fit within the rounding of the slice height.
STACK_GAP = 0.24
RULE_MACROS = 3
RULE_READ_BITS = 12 * 21 * 2 + 8 * 21
ENTRY_READ_BITS = 256
SENSOR_HALO = 6.0
ACTION_PINS = 39 + 39 + 11 + 3

# wire counts
KEY_BITS = 128
ROW_BITS = 256
GROUP_BITS = 6
SELECT_BITS = 7
REQUEST_PORTS = 1 + 1 + 1 + 4 + GROUP_BITS + KEY_BITS
RESPONSE_PORTS = 1 + 11
SLICES = 4
AXI_PORTS = (16 + 2) + (32 + 4 + 2) + (2 + 2) + (16 + 2) + (32 + 2 + 2)
WEST_EDGE_PINS = AXI_PORTS + 4 + 2 + 2 * 16

# a scan flop with its share of the rows
PORT_REGISTER_AREA = 0.5

# utilization targets and the strip's aspect
SLICE_UTILIZATION = 0.53
TOP_UTILIZATION = 0.52
ASPECT = 4.0
# Least sizes at which the centre's column and the north band routed. The
# column leaves 8.96 um of rows between the memories' halos, which the top's
# tap setting keeps.
LOGIC_COLUMN_LEAST = 12.96
NORTH_BAND_LEAST = 12.96
PLAIN_CHANNEL_MAX = 12.0

# planned sizes, used until a netlist exists
PLANNED_SLICE_CELLS = 21000
PLANNED_TOP_CELLS = 14000
PLANNED_CELL_AREA = 0.12


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def read_bits(entries):
    return entries * ENTRY_READ_BITS + RULE_READ_BITS


def entry_columns(entries):
    count = max(2, math.ceil(entries / ENTRY_COLUMN_MAX))
    sizes = [entries // count] * count
    for index in range(entries % count):
        sizes[index] += 1
    return sizes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def netlist_cells(path, module):
    """Count the instances of each master in one module of a netlist."""
    counts = {}
    inside = False
    pattern = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def scan_master(master):
    """The scan flop of the same drive that replaces a plain flop."""
    found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if found:
        return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
    return master


@dataclass
class Content:
    cells: int
    cell_area: float
    macros: dict = field(default_factory=dict)
    source: str = "plan"

    def macro_area(self):
        return sum(MACRO_WIDTH[name] * MACRO_HEIGHT[name] * count for name, count in self.macros.items())


def measure(path, module, sizes, blocks):
    counts = netlist_cells(path, module)
    cells = 0
    area = 0.0
    macros = {}
    for master, count in counts.items():
        if master in MACRO_WIDTH:
            macros[master] = macros.get(master, 0) + count
        elif master in blocks:
            continue
        else:
            width, height = sizes[scan_master(master)]
            cells += count
            area += width * height * count
    return Content(cells, area, macros, path)


@dataclass
class Slice:
    entries: int
    columns: list
    column_height: float
    rule_channel: float
    compare_channels: list
    south_band: float
    north_band: float
    width: float
    height: float
    content: Content
    rule_need: float = 0.0
    compare_needs: list = field(default_factory=list)

    def utilization(self):
        return (self.content.cell_area + self.content.macro_area()) / (self.width * self.height)

    def channels_short(self):
        return [width < need for width, need in zip(self.compare_channels + [self.rule_channel],
                                                    self.compare_needs + [self.rule_need])]


def slice_column_height(entries):
    rows = max(max(entry_columns(entries)), RULE_MACROS)
    return rows * MACRO_HEIGHT[ENTRY_MACRO] + (rows - 1) * STACK_GAP


def slice_bands(span):
    south = PORT_REGISTER_AREA * (REQUEST_PORTS + KEY_BITS) / (span * CELL_DENSITY) + MACRO_HALO
    north = PORT_REGISTER_AREA * RESPONSE_PORTS / (span * CELL_DENSITY) + MACRO_HALO
    return snap_up(south, Y_GRID), snap_up(north, Y_GRID)


def channel_needs(entries, content, column_height):
    """Width that each channel needs for its lengthwise wires and the cells of its read bits."""
    columns = entry_columns(entries)
    bits = read_bits(entries)
    vertical = VERTICAL_TRACKS_PER_UM * ROUTING_SHARE
    pairs = [columns[0] + columns[1]] + columns[2:]
    channel_bits = [count * ENTRY_READ_BITS for count in pairs] + [RULE_READ_BITS]
    lengthwise = [KEY_BITS + ROW_BITS + GROUP_BITS + 2] * len(pairs) + [ROW_BITS + GROUP_BITS + 5 * entries + 2]
    needs = []
    for wires, count in zip(lengthwise, channel_bits):
        cells = content.cell_area * count / bits / (column_height * CELL_DENSITY)
        needs.append(max(wires / vertical + cells, TAP_ROW_MIN + 2 * MACRO_HALO))
    return needs, channel_bits


def slice_minimum(entries, content):
    """The narrowest and lowest slice that its wires allow."""
    column_height = slice_column_height(entries)
    needs, _ = channel_needs(entries, content, column_height)
    width = (len(entry_columns(entries)) + 1) * MACRO_WIDTH[ENTRY_MACRO] + sum(needs)
    south, north = slice_bands(width)
    return width, column_height + south + north


def size_slice(entries, content, width, height):
    columns = entry_columns(entries)
    column_height = slice_column_height(entries)
    columns_width = (len(columns) + 1) * MACRO_WIDTH[ENTRY_MACRO]

    # The top's outline sets the slice's. Channels share the width left by the
    # columns in proportion to what their wires and cells need, and the bands
    # share the height left by the columns in proportion to their registers.
    needs, channel_bits = channel_needs(entries, content, column_height)
    spare = width - columns_width
    channels = [snap_down(spare * need / sum(needs), SITE_WIDTH) for need in needs]
    channels[-1] += spare - sum(channels)
    south, north = slice_bands(width)
    extra = height - column_height - south - north
    south_share = snap_down(extra * south / (south + north), Y_GRID)
    south += south_share
    north += extra - south_share
    return Slice(entries, columns, column_height, channels[-1], channels[:-1],
                 south, north, width, height, content, needs[-1], needs[:-1])


@dataclass
class Top:
    west_column: float
    east_column: float
    plain_channel: float
    pair_channel: float
    back_gap: float
    centre: float
    south_band: float
    north_band: float
    width: float
    height: float
    slice: Slice
    content: Content

    def flat_content(self):
        return (self.content.cell_area + self.content.macro_area()
                + SLICES * (self.slice.content.cell_area + self.slice.content.macro_area()))

    def utilization(self):
        return self.flat_content() / (self.width * self.height)


def size_top(entries, slice_content, content):
    horizontal = (1 / 0.039 + HORIZONTAL_TRACKS_PER_UM) * ROUTING_SHARE
    vertical = VERTICAL_TRACKS_PER_UM * ROUTING_SHARE

    # Bands carry their wires lengthwise on M2, M4 and M6 above one set of
    # register rows. The bus engine sits at the centre with the register
    # file, so the bus ports run west in the north band with the responses.
    register_rows = 4 * ROW_HEIGHT
    south_wires = KEY_BITS + 1 + 1 + 1 + 4 + GROUP_BITS + SLICES // 2 * GROUP_BITS * SELECT_BITS
    south_band = snap_up(south_wires / horizontal + register_rows, Y_GRID)
    north_wires = 2 * RESPONSE_PORTS + AXI_PORTS
    north_band = snap_up(north_wires / horizontal + register_rows, Y_GRID)

    # columns and channels under the tap width hold no rows and carry only their wires
    west_column = snap_up(WEST_EDGE_PINS / vertical, X_GRID)
    east_column = snap_up(2 * MACRO_HALO, X_GRID)
    plain_channel = snap_up(2 * MACRO_HALO + 8 / vertical, X_GRID)
    pair_channel = snap_up(2 * ACTION_PINS / vertical + 2 * MACRO_HALO, X_GRID)

    # The pairs stand back to back, with at least their halos between them.
    back_gap = snap_up(2 * MACRO_HALO, X_GRID)
    centre = snap_up(4 * MACRO_WIDTH[ACTION_MACRO] + 2 * pair_channel + back_gap, X_GRID)
    fixed = west_column + 2 * plain_channel + centre + east_column

    # The slices are sized on the 4:1 strip whose height is the tallest on the
    # grid at which the flat content still fills the start figure. The strip
    # is the least 4:1 outline that gives the centre a column of rows between
    # the back-to-back pairs and the north band the heights that routed; at
    # E = 10 that is the strip at the die-area goal (Top floorplan at 4:1).
    slice_area = slice_content.cell_area + slice_content.macro_area()
    flat = content.cell_area + content.macro_area() + SLICES * slice_area
    start_height = snap_down(math.sqrt(flat / (TOP_UTILIZATION * ASPECT)), Y_GRID)
    slice_width = snap_down((snap_down(ASPECT * start_height, X_GRID) - fixed) / SLICES, X_GRID)
    _, slice_height = slice_minimum(entries, slice_content)
    slice_height = snap_up(slice_height, Y_GRID)
    north_band = max(north_band, NORTH_BAND_LEAST)
    least_width = SLICES * slice_width + fixed - back_gap + LOGIC_COLUMN_LEAST
    height = snap_up(max(least_width / ASPECT, slice_height + south_band + north_band), Y_GRID)
    width = snap_down(ASPECT * height, X_GRID)
    back_gap = snap_down(width - SLICES * slice_width - fixed + back_gap, X_GRID)
    centre = snap_up(4 * MACRO_WIDTH[ACTION_MACRO] + 2 * pair_channel + back_gap, X_GRID)
    fixed = west_column + 2 * plain_channel + centre + east_column

    # The bands share the height that the slices leave by their wire counts.
    # The slices' own straps must meet the top's, so the south band is a
    # whole number of strap pitches: off the pitch, the top's M6 straps ran
    # inside a slice's edge and their vias struck its closed cuts.
    least_south = snap_up(south_band, STRAP_PITCH)
    while True:
        spare = height - slice_height
        share = snap_down(spare * south_wires / (south_wires + north_wires), STRAP_PITCH)
        south_band = max(least_south, share)
        if spare - south_band >= north_band:
            break
        height += Y_GRID
    width = snap_down(ASPECT * height, X_GRID)
    back_gap = snap_down(width - SLICES * slice_width - fixed + back_gap, X_GRID)
    centre = snap_up(4 * MACRO_WIDTH[ACTION_MACRO] + 2 * pair_channel + back_gap, X_GRID)
    fixed = west_column + 2 * plain_channel + centre + east_column
    north_band = spare - south_band
    east_column = width - fixed + east_column - SLICES * slice_width
    slice_ = size_slice(entries, slice_content, slice_width, slice_height)
    return Top(west_column, east_column, plain_channel, pair_channel, back_gap, centre,
               south_band, north_band, width, height, slice_, content)


def slice_numbers(slice_):
    numbers = {
        "entries": slice_.entries,
        "die_width": slice_.width,
        "die_height": slice_.height,
        "south_band": slice_.south_band,
        "north_band": slice_.north_band,
        "column_height": slice_.column_height,
        "macro_width": MACRO_WIDTH[ENTRY_MACRO],
        "macro_height": MACRO_HEIGHT[ENTRY_MACRO],
        "macro_pitch": MACRO_HEIGHT[ENTRY_MACRO] + STACK_GAP,
        "entry_columns": " ".join(str(count) for count in slice_.columns),
        "rule_macros": RULE_MACROS,
        "halo": MACRO_HALO,
    }

    # west to east: entry A, compare 0, entry B, rule channel, rule column, then entry C and compare 1
    macro_width = MACRO_WIDTH[ENTRY_MACRO]
    columns = [("entry", 0.0, "MY")]
    x = macro_width
    numbers["compare_x_0"] = x
    numbers["compare_width_0"] = slice_.compare_channels[0]
    x = snap_down(x + slice_.compare_channels[0], SITE_WIDTH)
    columns.append(("entry", x, "R0"))
    x += macro_width
    numbers["rule_channel_x"] = x
    if len(slice_.columns) > 2:
        rule_x = slice_.width - 2 * macro_width - slice_.compare_channels[1]
        rule_x = snap_down(rule_x, SITE_WIDTH)
        columns.append(("entry", rule_x + macro_width, "MY"))
        numbers["compare_x_1"] = rule_x + 2 * macro_width
        numbers["compare_width_1"] = slice_.width - numbers["compare_x_1"]
    else:
        rule_x = slice_.width - macro_width
    numbers["rule_channel_width"] = rule_x - x
    numbers["rule_x"] = rule_x
    numbers["rule_orientation"] = "R0"
    for index, (_, value, orientation) in enumerate(columns):
        numbers[f"entry_x_{index}"] = value
        numbers[f"entry_orientation_{index}"] = orientation
    numbers["entry_y"] = slice_.south_band
    rule_column = RULE_MACROS * MACRO_HEIGHT[ENTRY_MACRO] + (RULE_MACROS - 1) * STACK_GAP
    numbers["rule_y"] = slice_.south_band + slice_.column_height - rule_column
    numbers["utilization"] = round(slice_.utilization(), 4)
    return numbers


def top_numbers(top):
    slice_ = top.slice
    numbers = {
        "die_width": top.width,
        "die_height": top.height,
        "south_band": top.south_band,
        "north_band": top.north_band,
        "west_column": top.west_column,
        "east_column": top.east_column,
        "plain_channel": top.plain_channel,
        "pair_channel": top.pair_channel,
        "back_gap": top.back_gap,
        "centre_width": top.centre,
        "slice_width": slice_.width,
        "action_width": MACRO_WIDTH[ACTION_MACRO],
        "slice_height": slice_.height,
        "sensor_halo": SENSOR_HALO,
        "halo": MACRO_HALO,
        "plain_channel_max": PLAIN_CHANNEL_MAX,
    }
    x = top.west_column
    slice_x = []
    for index in range(SLICES):
        slice_x.append(x)
        x += slice_.width
        if index in (0, 2):
            numbers[f"plain_x_{index // 2}"] = x
            x += top.plain_channel
        elif index == 1:
            numbers["centre_x"] = x
            x += top.centre
    for index, value in enumerate(slice_x):
        numbers[f"slice_x_{index}"] = value
        numbers[f"slice_orientation_{index}"] = "R0" if index < 2 else "MY"
    numbers["slice_y"] = top.south_band

    # action pairs face their own channels and stand on the south band
    centre_x = numbers["centre_x"]
    action_width = MACRO_WIDTH[ACTION_MACRO]
    action_y = snap_up(top.south_band, MACRO_Y_GRID)
    action_x = [
        centre_x,
        centre_x + action_width + top.pair_channel,
        centre_x + top.centre - 2 * action_width - top.pair_channel,
        centre_x + top.centre - action_width,
    ]
    for index, value in enumerate(action_x):
        numbers[f"action_x_{index}"] = value
        numbers[f"action_orientation_{index}"] = "MY" if index % 2 == 0 else "R0"
    numbers["action_y"] = action_y
    # The sensor stands above the east pair, with its halo at the centre's
    # east edge, so that the north half of the centre keeps one block of rows
    # for the logic between the result pins and the memories.
    middle = top.width / 2
    numbers["middle_x"] = middle
    sensor_x = centre_x + top.centre - MACRO_WIDTH[SENSOR] - SENSOR_HALO
    numbers["sensor_x"] = snap_down(sensor_x, X_GRID)
    sensor_y = action_y + MACRO_HEIGHT[ACTION_MACRO] + MACRO_HALO + SENSOR_HALO
    numbers["sensor_y"] = snap_up(sensor_y, SENSOR_Y_GRID)
    if numbers["sensor_y"] + MACRO_HEIGHT[SENSOR] > top.height - MACRO_HALO:
        raise SystemExit("floorplan: the sensor does not fit above the action memories")
    numbers["aspect"] = round(top.width / top.height, 4)

    # clock trunks run along the south band, below the key spine's registers
    numbers["trunk_y"] = 4 * 2 * ROW_HEIGHT
    numbers["utilization"] = round(top.utilization(), 4)
    return numbers


def write_numbers(directory, numbers):
    os.makedirs(directory, exist_ok=True)
    width = numbers["die_width"]
    height = numbers["die_height"]
    with open(os.path.join(directory, "floorplan.mk"), "w") as handle:
        handle.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        handle.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")
    with open(os.path.join(directory, "floorplan.tcl"), "w") as handle:
        for key in sorted(numbers):
            value = numbers[key]
            if isinstance(value, float):
                value = f"{value:.3f}"
            handle.write(f"set ::floorplan({key}) {{{value}}}\n")


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, slices, tops, measured_entries):
    lines = [
        ".. This file is generated by floorplan/floorplan.py. Edit the generator, not this file.",
        "",
    ]
    rows = []
    for entries in range(6, 11):
        if entries not in slices:
            rows.append([entries] + ["bands do not fit"] + [""] * 8)
            continue
        slice_ = slices[entries]
        top = tops[entries]
        rows.append([
            entries,
            "+".join(str(count) for count in slice_.columns),
            " / ".join(f"{width:.1f}" for width in slice_.compare_channels),
            f"{slice_.rule_channel:.1f}",
            f"{sum(slice_.compare_needs) + slice_.rule_need:.1f}",
            f"{slice_.width:.1f} x {slice_.height:.1f}",
            f"{100 * slice_.utilization():.1f}",
            f"{top.width:.1f} x {top.height:.1f}",
            f"{top.width / top.height:.2f}",
            f"{100 * top.utilization():.1f}",
        ])
    lines += table(rows, ["E", "Columns", "Compare (um)", "Rule (um)", "Wire estimate (um)", "Slice (um)",
                          "Slice %", "Top (um)", "Aspect", "Top flat %"])
    slice_ = slices[measured_entries]
    top = tops[measured_entries]
    lines += [
        "",
        f"Cell area is measured at E = {measured_entries} ({slice_.content.cells} cells and "
        f"{slice_.content.cell_area:.0f} um2 in the slice, {top.content.cells} cells and "
        f"{top.content.cell_area:.0f} um2 at the top, with scan flops counted) and scaled "
        "with the read bits for the other values of E.",
        "",
    ]
    rows = [
        ["south band", f"{top.south_band:.2f}"],
        ["north band", f"{top.north_band:.2f}"],
        ["west column", f"{top.west_column:.2f}"],
        ["east column", f"{top.east_column:.2f}"],
        ["plain channel", f"{top.plain_channel:.2f}"],
        ["action pair channel", f"{top.pair_channel:.2f}"],
        ["action back-to-back gap", f"{top.back_gap:.2f}"],
        ["centre", f"{top.centre:.2f}"],
        ["slice south band", f"{slice_.south_band:.2f}"],
        ["slice north band", f"{slice_.north_band:.2f}"],
    ]
    lines += table(rows, [f"Top and slice at E = {measured_entries}", "Width or height (um)"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def package_entries():
    with open(os.path.join(ROOT, "rtl", "acl_pkg.sv")) as handle:
        found = re.search(r"ENTRIES\s*=\s*(\d+)", handle.read())
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["acl_slice", "usedom_acl"])
    parser.add_argument("--out", help="folder for floorplan.mk and floorplan.tcl")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--table", help="write the size table for E = 6 to 10 here")
    parser.add_argument("--entries", type=int, default=None)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"),
                       os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
                       os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef")])
    entries = arguments.entries or package_entries()

    if arguments.slice_netlist and os.path.exists(arguments.slice_netlist):
        slice_content = measure(arguments.slice_netlist, "acl_slice", sizes, set())
    else:
        slice_content = Content(PLANNED_SLICE_CELLS, PLANNED_SLICE_CELLS * PLANNED_CELL_AREA,
                                {ENTRY_MACRO: entries + RULE_MACROS})
    if arguments.top_netlist and os.path.exists(arguments.top_netlist):
        top_content = measure(arguments.top_netlist, "usedom_acl", sizes, {"acl_slice"})
    else:
        top_content = Content(PLANNED_TOP_CELLS, PLANNED_TOP_CELLS * PLANNED_CELL_AREA,
                              {ACTION_MACRO: 4, SENSOR: 1})

    slices = {}
    tops = {}
    for count in range(6, 11):
        scale = read_bits(count) / read_bits(entries)
        content = Content(round(slice_content.cells * scale), slice_content.cell_area * scale,
                          {ENTRY_MACRO: count + RULE_MACROS}, slice_content.source)
        try:
            tops[count] = size_top(count, content, top_content)
        except SystemExit as reason:
            if count == entries:
                raise
            print(f"E = {count}: {reason}")
            continue
        slices[count] = tops[count].slice

    if arguments.table:
        write_table(arguments.table, slices, tops, entries)
    if arguments.level:
        if arguments.level == "acl_slice":
            numbers = slice_numbers(slices[entries])
        else:
            numbers = top_numbers(tops[entries])
        write_numbers(arguments.out, numbers)
        for key in ("die_width", "die_height", "utilization"):
            print(f"{arguments.level} {key} {numbers[key]:.4g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
