#!/usr/bin/env python3
"""Outline, macro sites and pins of usedom_acl_2x2, the square derivative."""

import argparse
import math
import os
import re
import sys

import floorplan as strip

# slot of the second chip
SLOT_WIDTH = 480.0
SLOT_HEIGHT = 440.0
SLOT_AREA = 200000.0

# Every band is a whole number of the straps' pitch, so that both slice
# rows stand on the pitch of the slices' own straps.
# The south band holds the first stage, the extractors, the staging
# register and both copies of the first hop. At 10.8 um its horizontal wires
# over-filled global routing by up to two tracks a cell where the key reaches
# the south-west slice's requests, and at 16.2 um 12 cells were still one
# track over, by those requests and by the staging register, so it is four
# pitches high.
SOUTH_BAND_LEAST = 21.6
MIDDLE_BAND_LEAST = 10.8
NORTH_BAND_LEAST = 12.96

# the row column beside the pairs holds 8.96 um of rows between the halos
ROW_COLUMN_LEAST = 12.96

# Rails that a macro's halo cuts are carried on to the next M5 strap pair of
# the grid, which covers 0.24 to 0.552 um of every 5.4 um pitch (VSS, then
# VDD). Where that pair lies inside the macro, the rails end short of a via
# stack, and 20 nm past a pair the stack's M4 pad stood too close to the
# memory. So every macro edge that rows face has a whole pair inside its
# halo, at least 0.3 um from the macro.
STRAP_PAIR = (0.24, 0.552)
STRAP_CLEARANCE = 0.3

# The sensor's halo may reach this far into the middle band.
SENSOR_BAND_OVERLAP = 1.0
# least distance from the north pair's halo to the die's north edge
NORTH_PAIR_TOP_CLEARANCE = 4.9
WEST_COLUMN = 6.48
EAST_COLUMN = 4.32

# pins move by whole tracks of M4 and M5, and re-spaced bus pins stand two tracks apart
TRACK_PITCH = 0.048
PIN_PITCH = 2 * TRACK_PITCH
# a pin's centre lies half its depth inside the edge
PIN_INSET = 0.042

# slices by row and column: the south row is slices 0 and 1, which share
# the first hop's south copy, and the north row 2 and 3
SLICE_SITES = {0: ("south", "west"), 1: ("south", "east"), 2: ("north", "west"), 3: ("north", "east")}


def read_pins(path):
    pattern = re.compile(r"-pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    pins = []
    with open(path) as handle:
        for line in handle:
            found = pattern.search(line)
            if found:
                name, layer, x, y, width, height = found.groups()
                pins.append((name, layer, float(x), float(y), width, height))
    if not pins:
        raise SystemExit(f"floorplan: no pins in {path}")
    return pins


def strip_edges(pins, width, height):
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin in pins:
        name, layer, x, y, _, _ = pin
        if x < 1.0:
            edges["west"].append(pin)
        elif x > width - 1.0:
            edges["east"].append(pin)
        elif y < 1.0:
            edges["south"].append(pin)
        elif y > height - 1.0:
            edges["north"].append(pin)
        else:
            raise SystemExit(f"floorplan: pin {name} is on no edge of the strip")
    for side in ("west", "east"):
        edges[side].sort(key=lambda pin: pin[3])
    for side in ("south", "north"):
        edges[side].sort(key=lambda pin: pin[2])
    return edges


def pair_within(low, high):
    """Whether a whole M5 strap pair lies between low and high."""
    first = math.floor((low - STRAP_PAIR[1]) / strip.STRAP_PITCH)
    for pitch in range(first, first + 3):
        start = pitch * strip.STRAP_PITCH + STRAP_PAIR[0]
        if start >= low - 1e-6 and start - STRAP_PAIR[0] + STRAP_PAIR[1] <= high + 1e-6:
            return True
    return False


def columns(slice_width, pair_width):
    """West column, pairs' west edge and east slices' x, the narrowest whose halos all hold a strap pair."""
    halo = strip.MACRO_HALO
    # Mirrored slices have their M5 pins on the tracks only at an odd half track.
    for west_step in range(40):
        west = WEST_COLUMN + TRACK_PITCH / 2 + west_step * TRACK_PITCH
        edge = west + slice_width
        if not pair_within(edge + STRAP_CLEARANCE, edge + halo):
            continue
        for lane_step in range(80):
            lane = edge + ROW_COLUMN_LEAST + lane_step * TRACK_PITCH
            if not pair_within(lane - halo, lane - STRAP_CLEARANCE):
                continue
            inner = lane + pair_width
            for gap_step in range(1, 80):
                east = strip.snap_up(inner, TRACK_PITCH) + gap_step * TRACK_PITCH
                if east - inner > strip.PLAIN_CHANNEL_MAX:
                    break
                if pair_within(inner + STRAP_CLEARANCE, inner + halo) and \
                        pair_within(east - halo, east - STRAP_CLEARANCE):
                    return west, lane, east
            break
    raise SystemExit("floorplan: no column widths put a strap pair in every halo")


def size(slice_width, slice_height):
    south = strip.snap_up(SOUTH_BAND_LEAST, strip.STRAP_PITCH)
    middle = strip.snap_up(MIDDLE_BAND_LEAST, strip.STRAP_PITCH)
    north = strip.snap_up(NORTH_BAND_LEAST, strip.STRAP_PITCH)
    height = south + slice_height + middle + slice_height + north

    action_width = strip.MACRO_WIDTH[strip.ACTION_MACRO]
    pair_channel = strip.snap_up(2 * strip.ACTION_PINS / (strip.VERTICAL_TRACKS_PER_UM * strip.ROUTING_SHARE)
                                 + 2 * strip.MACRO_HALO, strip.X_GRID)
    pair_width = 2 * action_width + pair_channel
    west, lane, east = columns(slice_width, pair_width)
    width = east + slice_width + EAST_COLUMN
    return dict(south_band=south, middle_band=middle, north_band=north, die_width=width, die_height=height,
                pair_channel=pair_channel, pair_width=pair_width, west_column=west, lane_x=lane, east_x=east)


def derivative_numbers(slice_width, slice_height, content, slice_content):
    numbers = size(slice_width, slice_height)
    numbers.update({
        "slice_width": slice_width,
        "slice_height": slice_height,
        "east_column": EAST_COLUMN,
        "halo": strip.MACRO_HALO,
        "sensor_halo": strip.SENSOR_HALO,
        "action_width": strip.MACRO_WIDTH[strip.ACTION_MACRO],
        "action_height": strip.MACRO_HEIGHT[strip.ACTION_MACRO],
        "plain_channel_max": strip.PLAIN_CHANNEL_MAX,
    })
    south = numbers["south_band"]
    middle_y = south + slice_height
    north_y = middle_y + numbers["middle_band"]
    north_band_y = north_y + slice_height
    numbers["middle_band_y"] = middle_y
    numbers["north_row_y"] = north_y
    numbers["north_band_y"] = north_band_y

    # The request and clock pins lie in the west third of a slice's south
    # edge, so the west column is mirrored and both columns face the centre.
    west = numbers["west_column"]
    centre_x = west + slice_width
    east_x = numbers.pop("east_x")
    numbers["centre_x"] = centre_x
    numbers["centre_width"] = east_x - centre_x
    for index, (row, column) in SLICE_SITES.items():
        numbers[f"slice_x_{index}"] = west if column == "west" else east_x
        numbers[f"slice_y_{index}"] = south if row == "south" else north_y
        numbers[f"slice_orientation_{index}"] = "MY" if column == "west" else "R0"

    # The pairs stand east of the row column, by the bus pins and the clock
    # entry. Memory s serves slice s, so the south pair stands by the south
    # row's return and the north pair by the north row's.
    lane_x = numbers["lane_x"]
    numbers["row_column_x"] = centre_x
    numbers["row_column_width"] = lane_x - centre_x
    action_width = numbers["action_width"]
    action_height = numbers["action_height"]
    south_pair_y = strip.snap_up(south, strip.MACRO_Y_GRID)
    # The sensor stands on the middle band in the lane by the row column, its
    # halo reaching 1 um into the band, and the north pair stands on the
    # sensor's halo, reaching into the north band. The grid's M5 straps beside
    # the pair stop about 5 um below the die's edge, so rows above them must
    # not be cut by the pair's halo.
    sensor_y = strip.snap_up(north_y - SENSOR_BAND_OVERLAP + strip.SENSOR_HALO, strip.SENSOR_Y_GRID)
    sensor_top = sensor_y + strip.MACRO_HEIGHT[strip.SENSOR] + strip.SENSOR_HALO
    north_pair_y = strip.snap_up(sensor_top + strip.MACRO_HALO, strip.MACRO_Y_GRID)
    if north_pair_y + action_height + strip.MACRO_HALO > numbers["die_height"] - NORTH_PAIR_TOP_CLEARANCE:
        raise SystemExit("floorplan: the north pair reaches past the grid's straps")
    for index in range(strip.SLICES):
        row, column = SLICE_SITES[index]
        numbers[f"action_x_{index}"] = lane_x if column == "west" else lane_x + action_width + numbers["pair_channel"]
        numbers[f"action_y_{index}"] = south_pair_y if row == "south" else north_pair_y
        numbers[f"action_orientation_{index}"] = "MY" if column == "west" else "R0"

    sensor_x = strip.snap_up(lane_x + strip.SENSOR_HALO, strip.X_GRID)
    numbers["sensor_x"] = sensor_x
    numbers["sensor_y"] = sensor_y
    if lane_x - centre_x < ROW_COLUMN_LEAST:
        raise SystemExit("floorplan: the row column is narrower than its least width")

    # gaps between a slice and its neighbour or the centre
    numbers["gap_west"] = 0.0
    numbers["gap_east"] = east_x - (numbers["action_x_1"] + action_width)

    flat = (content.cell_area + content.macro_area()
            + strip.SLICES * (slice_content.cell_area + slice_content.macro_area()))
    numbers["utilization"] = round(flat / (numbers["die_width"] * numbers["die_height"]), 4)
    numbers["die_area"] = numbers["die_width"] * numbers["die_height"]
    if numbers["die_width"] > SLOT_WIDTH or numbers["die_height"] > SLOT_HEIGHT or numbers["die_area"] > SLOT_AREA:
        raise SystemExit("floorplan: the outline does not fit the slot")
    return numbers


def shifted(values, centre, low, high):
    """Move a group of pins to centre, on the track grid, or re-space it to fit between low and high."""
    span = values[-1] - values[0]
    if span <= high - low:
        shift = strip.snap_down(centre - (values[0] + values[-1]) / 2, strip.X_GRID)
        moved = [value + shift for value in values]
        if moved[0] >= low and moved[-1] <= high:
            return moved
    span = PIN_PITCH * (len(values) - 1)
    if span > high - low:
        raise SystemExit(f"floorplan: {len(values)} pins do not fit in {high - low:.2f} um")
    first = values[0] + strip.snap_down(centre - span / 2 - values[0], TRACK_PITCH)
    return [first + PIN_PITCH * index for index in range(len(values))]


def write_pins(path, pins, numbers):
    edges = strip_edges(pins, strip_size["width"], strip_size["height"])
    width = numbers["die_width"]
    height = numbers["die_height"]
    places = []

    # key pins over the first stage, result pins over the row column's north end
    key_centre = numbers["centre_x"] + numbers["centre_width"] / 2
    xs = shifted([pin[2] for pin in edges["south"]], key_centre, numbers["centre_x"], numbers["centre_x"] + numbers["centre_width"])
    places += [(pin, x, pin[3]) for pin, x in zip(edges["south"], xs)]
    result_centre = numbers["row_column_x"] + numbers["row_column_width"] / 2
    xs = shifted([pin[2] for pin in edges["north"]], result_centre, numbers["west_column"] + numbers["slice_width"] / 2,
                 numbers["lane_x"])
    places += [(pin, x, height - (strip_size["height"] - pin[3])) for pin, x in zip(edges["north"], xs)]

    # West edge: the clock, test and reset pins at the west end of the middle
    # band, the bus pins at the west end of the north band, in the strip's order.
    west = edges["west"]
    split = next(index for index, pin in enumerate(west) if pin[0].startswith("s_axi_"))
    if any(not pin[0].startswith("s_axi_") for pin in west[split:]):
        raise SystemExit("floorplan: the strip's west pins are not two groups")
    band = (numbers["middle_band_y"] + numbers["halo"] / 2, numbers["north_row_y"] - numbers["halo"] / 2)
    ys = shifted([pin[3] for pin in west[:split]], sum(band) / 2, *band)
    places += [(pin, pin[2], y) for pin, y in zip(west[:split], ys)]
    band = (numbers["north_band_y"] + numbers["halo"] / 2, height - numbers["halo"] / 2)
    ys = shifted([pin[3] for pin in west[split:]], sum(band) / 2, *band)
    places += [(pin, pin[2], y) for pin, y in zip(west[split:], ys)]

    # east edge: the sensor's clock, reset and alarm at the east end of the middle band
    band = (numbers["middle_band_y"] + numbers["halo"] / 2, numbers["north_row_y"] - numbers["halo"] / 2)
    ys = shifted([pin[3] for pin in edges["east"]], sum(band) / 2, *band)
    places += [(pin, width - (strip_size["width"] - pin[2]), y) for pin, y in zip(edges["east"], ys)]

    with open(path, "w") as handle:
        handle.write("# signal pins of the derivative, generated by floorplan/derivative.py from the strip's table\n")
        for (name, layer, _, _, pin_width, pin_height), x, y in sorted(places, key=lambda place: place[0][0]):
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{pin_width} {pin_height}}}\n")


strip_size = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, floorplan.tcl and pins.tcl")
    parser.add_argument("--slice-lef", required=True, help="the hardened slice's LEF")
    parser.add_argument("--strip-pins", required=True, help="the strip's pin table")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    arguments = parser.parse_args()

    # the strip's outline, from its east and north pins, which stand at the edges
    pins = read_pins(arguments.strip_pins)
    strip_size["width"] = max(pin[2] for pin in pins) + PIN_INSET
    strip_size["height"] = max(pin[3] for pin in pins) + PIN_INSET

    sizes = strip.lef_sizes([arguments.slice_lef])
    if "acl_slice" not in sizes:
        raise SystemExit(f"floorplan: no acl_slice macro in {arguments.slice_lef}")
    slice_width, slice_height = sizes["acl_slice"]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    cells = strip.lef_sizes([os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")])
    slice_content = strip.measure(arguments.slice_netlist, "acl_slice", cells, set())
    content = strip.measure(arguments.top_netlist, "usedom_acl", cells, {"acl_slice"})

    numbers = derivative_numbers(slice_width, slice_height, content, slice_content)
    strip.write_numbers(arguments.out, numbers)
    write_pins(os.path.join(arguments.out, "pins.tcl"), pins, numbers)
    for key in ("die_width", "die_height", "die_area", "utilization"):
        print(f"usedom_acl_2x2 {key} {numbers[key]:.4g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
