#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

TOP_SIDES = [
    (r"key_.*", "south"),
    (r"res_.*", "north"),
    (r"s_axi_.*|clk_core|clk_axi|rst_core_n|rst_axi_n|scan_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "west"),
    (r"clk_sensor|rst_sensor_n|sensor_alarm", "east"),
]
LEVELS = {
    "acl_slice": {
        "utilization": 53.0,
        "spare_islands": 4,
        "top_layer": "M6",
        "supply_layers": {"M6"},
        "sides": [
            (r"req_.*|clk_core|rst_core_n|scan_en|scan_in\[\d+\]", "south"),
            (r"rsp_.*|scan_out\[\d+\]", "north"),
        ],
    },
    "usedom_acl": {
        "utilization": 52.0,
        "spare_islands": 6,
        "top_layer": "M7",
        "supply_layers": {"M9"},
        "sides": TOP_SIDES,
    },
    # the derivative's flat utilization is recorded, with no bar
    "usedom_acl_2x2": {
        "utilization": None,
        "spare_islands": 6,
        "top_layer": "M7",
        "supply_layers": {"M9"},
        "sides": TOP_SIDES,
    },
}
TOPS = ("usedom_acl", "usedom_acl_2x2")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SLVT_SHARE = 32.0
PLAIN_CHANNEL_MAX = 12.0
SENSOR_HALO = 6.0
MIDDLE_SPAN = 0.1
ASPECT = (3.96, 4.04)
SLICE_UTILIZATION_CEILING = 62.0
# repair also buffers data nets with the kit's clock inverters (CKINVDC)
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|ICG|CKINVDC)")
FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_(\w+)_(dff|nand2|nor2|aoi21|oai21|inv|buf|tiehi|tielo)_\d+$")
SPARE_KINDS = ["DFFHQN", "NAND2", "NOR2", "AOI", "OAI", "INV", "BUF", "TIEHI", "TIELO"]
SPARE_SHARE = (1.0, 2.0)
SPARE_RADIUS = 20.0

# derivative slot and bands
SLOT_WIDTH = 480.0
SLOT_HEIGHT = 440.0
SLOT_AREA = 200000.0
STRAP_PITCH = 5.4
MIDDLE_BAND_LEAST = 10.8
ROW_COLUMN_LEAST = 12.96
SOUTH_ROW = (0, 1)
NORTH_ROW = (2, 3)
ACTION_PAIRS = ((0, 1), (2, 3))
TOLERANCE = 0.001
ROW_HEIGHT = 0.27


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)
        self.obstructions = defaultdict(set)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        obstruction = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin, obstruction = words[1], None, False
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif macro and words[0] == "OBS":
                    obstruction = True
                elif macro and obstruction and words[0] == "LAYER":
                    self.obstructions[macro].add(words[1])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = []
        self.rows = []
        section = None
        record = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = tuple(value / self.units for value in numbers[:4])
                elif words[0] == "ROW" and not section:
                    found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                     line.strip())
                    if found:
                        x, y, across, up, step_x, step_y = (int(value) for value in found.groups())
                        self.rows.append((x / self.units, y / self.units,
                                          (x + across * step_x) / self.units,
                                          (y + max(up - 1, 0) * step_y) / self.units + ROW_HEIGHT))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section:
                    record += " " + line.strip()
                    if record.rstrip().endswith(";"):
                        self.record(section, record.strip())
                        record = ""

    def record(self, section, text):
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if found:
                name, master, _, x, y, orient = found.groups()
                self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
            else:
                name, master = text.split()[1:3]
                self.components[unescape(name)] = (master, None, None, None)
        elif section == "PINS":
            name = unescape(text.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            special = "+ SPECIAL" in text
            self.pins[name] = (layer.group(1) if layer else None,
                               int(place.group(2)) / self.units if place else None,
                               int(place.group(3)) / self.units if place else None, special)
        elif section == "NETS":
            name = unescape(text.split()[1])
            head = text.split("+")[0]
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", text):
                self.wires.append((name, layer))


class Checker:
    def __init__(self, level, design, lef, numbers, settings, pending, strip_pins=None):
        self.level = level
        self.strip_pins = strip_pins
        self.target = LEVELS[level]
        self.design = design
        self.lef = lef
        self.numbers = numbers
        self.settings = settings
        self.pending = pending
        self.results = []

    def verdict(self, name, failed, detail, key=None):
        key = key or f"check_floorplan.{self.level}.{name}"
        state = "FAIL" if failed else "pass"
        if failed and key in self.pending:
            state = "open"
        self.results.append((state, name, detail))

    def box(self, name):
        master, x, y, orient = self.design.components[name]
        width, height = self.lef.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def macros(self, master):
        return sorted(name for name, entry in self.design.components.items() if entry[0] == master)

    def std_cells(self):
        for name, (master, x, y, orient) in self.design.components.items():
            if master in self.lef.size and master.endswith(("_R", "_L", "_SL")) and "_ASAP7_" in master:
                yield name, master

    def content(self):
        cells = 0.0
        macros = 0.0
        for name, (master, x, y, orient) in self.design.components.items():
            width, height = self.lef.size[master]
            if "_ASAP7_" in master:
                cells += width * height
            else:
                macros += width * height
        return cells, macros

    def check_utilization(self, slice_design):
        x0, y0, x1, y1 = self.design.die
        core = (x1 - x0) * (y1 - y0)
        cells, macros = self.content()
        if self.level in TOPS:
            if slice_design is None:
                self.verdict("utilization", True, "no placed slice to count flat")
                return
            inner = Checker("acl_slice", slice_design, self.lef, {}, {}, set())
            slice_cells, slice_macros = inner.content()
            copies = len(self.macros("acl_slice"))
            width, height = self.lef.size["acl_slice"]
            macros += copies * (slice_cells + slice_macros - width * height)
        measured = 100 * (cells + macros) / core
        target = self.target["utilization"]
        if target is None:
            self.verdict("utilization", False, f"{measured:.1f}% flat (recorded)")
            return
        if self.level == "usedom_acl":
            failed = measured < target
            bound = f"at least {target:.0f}%, flat"
        else:
            # The 4:1 strip at the top's flat figure leaves the slices above
            # their own start figure. The slice routed clean at 60.1% placed,
            # and the ceiling keeps two points above that.
            failed = not (target <= measured <= SLICE_UTILIZATION_CEILING)
            bound = f"{target:.0f}% to {SLICE_UTILIZATION_CEILING:.0f}% at placement"
        # At the top the outline sets the flat figure, so a miss stands under
        # the die-area goal's pending row.
        key = "usedom_acl:goals:die_area_um2" if self.level == "usedom_acl" else None
        self.verdict("utilization", failed, f"{measured:.1f}% ({bound})", key)

    def check_aspect(self):
        if self.level != "usedom_acl":
            return
        x0, y0, x1, y1 = self.design.die
        aspect = (x1 - x0) / (y1 - y0)
        low, high = ASPECT
        self.verdict("aspect", not (low <= aspect <= high),
                     f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1 (planned {low} to {high})")

    def check_outline(self):
        if self.level != "usedom_acl_2x2":
            return
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        area = width * height
        failed = width > SLOT_WIDTH or height > SLOT_HEIGHT or area > SLOT_AREA
        self.verdict("outline", failed, f"{width:.3f} x {height:.3f} um, {area:,.0f} um2 "
                     f"(slot {SLOT_WIDTH:.0f} x {SLOT_HEIGHT:.0f} um, {SLOT_AREA:,.0f} um2)")

    def slice_boxes(self):
        boxes = {}
        for index in range(4):
            name = f"u_slice{index}"
            if name in self.design.components and self.design.components[name][1] is not None:
                boxes[index] = self.box(name)
        return boxes

    def action_boxes(self):
        boxes = {}
        for index in range(4):
            name = f"u_actions.u_action{index}.u_macro"
            if name in self.design.components and self.design.components[name][1] is not None:
                boxes[index] = self.box(name)
        return boxes

    def check_bands(self):
        if self.level != "usedom_acl_2x2":
            return
        slices = self.slice_boxes()
        if len(slices) != 4:
            self.verdict("bands", True, f"{len(slices)} placed slices, planned 4")
            return
        x0, y0, x1, y1 = self.design.die
        problems = []
        for row in (SOUTH_ROW, NORTH_ROW):
            if len({round(slices[index][1], 3) for index in row}) != 1:
                problems.append(f"slices {row[0]} and {row[1]} stand at different heights")
        bands = {
            "south": min(slices[index][1] for index in SOUTH_ROW) - y0,
            "middle": min(slices[index][1] for index in NORTH_ROW) - max(slices[index][3] for index in SOUTH_ROW),
            "north": y1 - max(slices[index][3] for index in NORTH_ROW),
        }
        for band, height in bands.items():
            steps = height / STRAP_PITCH
            if height <= 0 or abs(steps - round(steps)) * STRAP_PITCH > TOLERANCE:
                problems.append(f"{band} band {height:.3f} um is not a whole number of {STRAP_PITCH} um")
        if bands["middle"] < MIDDLE_BAND_LEAST - TOLERANCE:
            problems.append(f"middle band under {MIDDLE_BAND_LEAST} um")
        detail = ", ".join(f"{band} {height:.3f}" for band, height in bands.items()) + " um"
        planned = [self.numbers.get(f"{band}_band") for band in bands]
        if all(isinstance(value, float) for value in planned):
            detail += " (planned " + ", ".join(f"{value:.3f}" for value in planned) + ")"
        self.verdict("bands", bool(problems), detail + " " + "; ".join(problems))

    def check_row_column(self):
        if self.level != "usedom_acl_2x2":
            return
        slices = self.slice_boxes()
        actions = self.action_boxes()
        if len(slices) != 4 or len(actions) != 4:
            self.verdict("row_column", True, f"{len(slices)} slices and {len(actions)} action memories placed")
            return
        west = max(slices[index][2] for index in (SOUTH_ROW[0], NORTH_ROW[0]))
        east = min(box[0] for box in actions.values())
        width = east - west
        planned = self.numbers.get("row_column_width")
        plan = f", planned {planned:.3f}" if isinstance(planned, float) else ""
        self.verdict("row_column", width < ROW_COLUMN_LEAST - TOLERANCE,
                     f"{width:.3f} um from x {west:.3f} (at least {ROW_COLUMN_LEAST} um{plan})")

    def check_gaps(self):
        if self.level != "usedom_acl_2x2":
            return
        slices = self.slice_boxes()
        if len(slices) != 4:
            self.verdict("plain_gaps", True, f"{len(slices)} placed slices, planned 4")
            return

        # A plain gap holds neither rows nor macros: it runs from a slice's
        # edge to the nearest row or macro of the centre column.
        macros = [self.box(name) for name, entry in self.design.components.items()
                  if entry[1] is not None and entry[0] in self.lef.size and "_ASAP7_" not in entry[0]
                  and not name.startswith("u_slice")]
        others = macros + self.design.rows
        gaps = []
        areas = []
        for west, east in (SOUTH_ROW, NORTH_ROW):
            for index, facing in ((west, "east"), (east, "west")):
                left, bottom, right, top = slices[index]
                beside = [box for box in others if box[1] < top - TOLERANCE and box[3] > bottom + TOLERANCE]
                if facing == "east":
                    edges = [box[0] for box in beside if right - TOLERANCE < box[0] < right + 2 * PLAIN_CHANNEL_MAX]
                    width = min(edges) - right if edges else None
                    area = (right, bottom, right + (width or 0), top)
                else:
                    edges = [box[2] for box in beside if left - 2 * PLAIN_CHANNEL_MAX < box[2] < left + TOLERANCE]
                    width = left - max(edges) if edges else None
                    area = (left - (width or 0), bottom, left, top)
                gaps.append((f"slice {index} {facing}", width))
                areas.append(area)

        problems = [f"{name}: no row or macro within {2 * PLAIN_CHANNEL_MAX:.0f} um"
                    for name, width in gaps if width is None]
        problems += [f"{name} {width:.3f} um" for name, width in gaps
                     if width is not None and (width < -TOLERANCE or width > PLAIN_CHANNEL_MAX)]

        for index, (left, bottom, right, top) in slices.items():
            for box in macros:
                if box[0] < right - TOLERANCE and box[2] > left + TOLERANCE and box[1] < top - TOLERANCE \
                        and box[3] > bottom + TOLERANCE:
                    problems.append(f"slice {index} overlaps a macro at x {box[0]:.3f}")

        # no cell in a plain gap
        inside = []
        for left, bottom, right, top in areas:
            for name, master in self.std_cells():
                _, x, y, _ = self.design.components[name]
                if x is not None and left < x < right and bottom < y < top:
                    inside.append(name)
        if inside:
            problems.append(f"{len(inside)} cells in a gap " + " ".join(inside[:5]))
        measured = [width for name, width in gaps if width is not None]
        widest = f", the widest {max(measured):.3f} um" if measured else ""
        self.verdict("plain_gaps", bool(problems),
                     f"{len(gaps)} gaps{widest} (at most {PLAIN_CHANNEL_MAX:.0f} um) " + "; ".join(problems[:8]))

    def check_slvt(self):
        counts = defaultdict(int)
        for name, master in self.std_cells():
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            counts[master.rsplit("_", 1)[1]] += 1
        total = sum(counts.values())
        share = 100 * counts["SL"] / max(total, 1)
        self.verdict("slvt_share", share > SLVT_SHARE, f"{share:.1f}% of {total} cells (at most {SLVT_SHARE:.0f}%)")

    def side(self, x, y):
        x0, y0, x1, y1 = self.design.die
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(gaps, key=gaps.get)

    def check_pins(self):
        wrong = []
        unplaced = []
        for name, (layer, x, y, special) in sorted(self.design.pins.items()):
            if special:
                continue
            if x is None:
                unplaced.append(name)
                continue
            for pattern, side in self.target["sides"]:
                if re.fullmatch(pattern, name):
                    if self.side(x, y) != side:
                        wrong.append(f"{name} on the {self.side(x, y)} edge")
                    break
            else:
                wrong.append(f"{name} has no side in the plan")
        self.verdict("pin_sides", bool(wrong or unplaced),
                     f"{len(wrong)} misplaced, {len(unplaced)} unplaced " + "; ".join((wrong + unplaced)[:8]))
        if self.level == "usedom_acl_2x2":
            self.check_pin_order()
            self.check_clock_pin()
        if self.level == "usedom_acl":
            x0, y0, x1, y1 = self.design.die
            middle = self.numbers.get("middle_x", (x0 + x1) / 2)
            span = MIDDLE_SPAN * (x1 - x0)
            far = [name for name, (layer, x, y, special) in self.design.pins.items()
                   if re.fullmatch(r"key_.*|res_.*", name) and x is not None and abs(x - middle) > span]
            self.verdict("pins_at_middle", bool(far),
                         f"{len(far)} key or result pins beyond {span:.0f} um of the middle " + " ".join(far[:5]))

    def check_pin_order(self):
        if not self.strip_pins:
            self.verdict("pin_order", True, "no pin table of the strip to compare with")
            return
        expected = edge_order(self.strip_pins)
        placed = {name: (x, y) for name, (layer, x, y, special) in self.design.pins.items()
                  if not special and x is not None}
        found = {"west": [], "east": [], "south": [], "north": []}
        for name, (x, y) in placed.items():
            found[self.side(x, y)].append((name, x, y))
        problems = []
        for side, names in expected.items():
            axis = 2 if side in ("west", "east") else 1
            order = [pin[0] for pin in sorted(found[side], key=lambda pin: pin[axis])]
            if order == names:
                continue
            first = next((index for index, (one, other) in enumerate(zip(order, names)) if one != other),
                         min(len(order), len(names)))
            seen = order[first] if first < len(order) else "nothing"
            planned = names[first] if first < len(names) else "nothing"
            problems.append(f"{side} edge: {len(order)} pins, the strip {len(names)}; "
                            f"place {first + 1} holds {seen}, the strip {planned}")
        count = sum(len(names) for names in expected.values())
        self.verdict("pin_order", bool(problems), f"{count} pins in the strip's order along each edge "
                     if not problems else "; ".join(problems))

    def check_clock_pin(self):
        low = self.numbers.get("middle_band_y")
        high = self.numbers.get("north_row_y")
        layer, x, y, special = self.design.pins.get("clk_core", (None, None, None, False))
        if x is None or not isinstance(low, float) or not isinstance(high, float):
            self.verdict("clock_pin", True, "clk_core or the middle band is missing")
            return
        side = self.side(x, y)
        self.verdict("clock_pin", side != "west" or not low <= y <= high,
                     f"clk_core on the {side} edge at y {y:.3f} um (middle band {low:.3f} to {high:.3f})")

    def check_orientations(self):
        expected = {}
        if self.level == "acl_slice":
            columns = [int(count) for count in str(self.numbers["entry_columns"]).split()]
            entry = 0
            for column, count in enumerate(columns):
                for _ in range(count):
                    expected[f"g_entry[{entry}].u_sram.u_macro"] = self.numbers[f"entry_orientation_{column}"]
                    entry += 1
            for rule in range(int(self.numbers["rule_macros"])):
                expected[f"g_rule[{rule}].u_sram.u_macro"] = self.numbers["rule_orientation"]
        else:
            for index in range(4):
                expected[f"u_slice{index}"] = self.numbers[f"slice_orientation_{index}"]
                expected[f"u_actions.u_action{index}.u_macro"] = self.numbers[f"action_orientation_{index}"]
            expected["u_sensor"] = "R0"
        names = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
        wrong = []
        for name, orientation in expected.items():
            if name not in self.design.components:
                wrong.append(f"{name} missing")
                continue
            found = names.get(self.design.components[name][3], self.design.components[name][3])
            if found != orientation:
                wrong.append(f"{name} is {found}, planned {orientation}")
        self.verdict("macro_orientations", bool(wrong), f"{len(expected)} macros " + "; ".join(wrong[:8]))

        # each pair of facing memories has its pins towards the channel between them
        if self.level == "acl_slice":
            pairs = [("g_entry[0].u_sram.u_macro", f"g_entry[{columns[0]}].u_sram.u_macro")]
        else:
            pairs = [("u_actions.u_action0.u_macro", "u_actions.u_action1.u_macro"),
                     ("u_actions.u_action2.u_macro", "u_actions.u_action3.u_macro")]
        crossed = []
        for west, east in pairs:
            if west in self.design.components and east in self.design.components:
                if self.box(west)[0] >= self.box(east)[0]:
                    crossed.append(f"{west} lies east of {east}")
        self.verdict("facing_pairs", bool(crossed), "; ".join(crossed))

        # Slices stand at R0 or MY so that requests enter from the south and
        # results leave to the north, and each action pair faces its channel.
        if self.level == "usedom_acl_2x2":
            flipped = []
            for index in range(4):
                entry = self.design.components.get(f"u_slice{index}")
                found = names.get(entry[3], entry[3]) if entry else "missing"
                if found not in ("R0", "MY"):
                    flipped.append(f"u_slice{index} is {found}")
            self.verdict("slice_orientations", bool(flipped), "R0 or MY " + "; ".join(flipped))
            facing = []
            for west, east in ACTION_PAIRS:
                pair = [f"u_actions.u_action{west}.u_macro", f"u_actions.u_action{east}.u_macro"]
                if not all(name in self.design.components for name in pair):
                    facing.append(f"pair {west} {east} missing")
                    continue
                pair.sort(key=lambda name: self.box(name)[0])
                for name, orientation in zip(pair, ("MY", "R0")):
                    found = names.get(self.design.components[name][3], self.design.components[name][3])
                    if found != orientation:
                        facing.append(f"{name} is {found}, planned {orientation}")
            self.verdict("memory_pairs", bool(facing), "MY west, R0 east " + "; ".join(facing))

    def check_channels(self):
        if self.level != "usedom_acl":
            return
        slices = sorted(self.macros("acl_slice"), key=lambda name: self.box(name)[0])
        widths = []
        for west, east in ((0, 1), (2, 3)):
            if len(slices) < 4:
                break
            widths.append(self.box(slices[east])[0] - self.box(slices[west])[2])
        wide = [width for width in widths if width > PLAIN_CHANNEL_MAX or width < 0]
        self.verdict("plain_channels", bool(wide) or len(widths) != 2,
                     " and ".join(f"{width:.2f} um" for width in widths) + f" (at most {PLAIN_CHANNEL_MAX:.0f} um)")

        # no cell in a plain channel
        inside = []
        for west, east in ((0, 1), (2, 3)):
            left, bottom, _, top = self.box(slices[east])
            right = left
            left = self.box(slices[west])[2]
            for name, master in self.std_cells():
                _, x, y, _ = self.design.components[name]
                if left < x < right and bottom < y < top:
                    inside.append(name)
        self.verdict("plain_channels_empty", bool(inside), f"{len(inside)} cells " + " ".join(inside[:5]))

    def check_sensor(self):
        if self.level not in TOPS:
            return
        sensors = self.macros("tvsensor")
        if len(sensors) != 1:
            self.verdict("sensor", True, f"{len(sensors)} sensors")
            return
        x0, y0, x1, y1 = self.box(sensors[0])
        keep = (x0 - SENSOR_HALO, y0 - SENSOR_HALO, x1 + SENSOR_HALO, y1 + SENSOR_HALO)
        near = []
        for name, master in self.std_cells():
            _, x, y, _ = self.design.components[name]
            width, height = self.lef.size[master]
            if x < keep[2] and x + width > keep[0] and y < keep[3] and y + height > keep[1]:
                near.append(name)
        self.verdict("sensor_halo", bool(near), f"{len(near)} cells within {SENSOR_HALO:.0f} um " + " ".join(near[:5]))

        blocked = {f"M{index}" for index in range(1, 6)}
        missing = blocked - self.lef.obstructions["tvsensor"]
        self.verdict("sensor_keepout", bool(missing),
                     "view obstructs M1 to M5" if not missing else "view leaves open " + " ".join(sorted(missing)))
        if self.level != "usedom_acl":
            return

        die_x0, die_y0, die_x1, die_y1 = self.design.die
        middle = (die_x0 + die_x1) / 2
        centre = (x0 + x1) / 2
        span = MIDDLE_SPAN * (die_x1 - die_x0)
        self.verdict("sensor_middle", abs(centre - middle) > span,
                     f"{centre - middle:+.1f} um from the middle of the strip")

    def check_layers(self):
        top = self.target["top_layer"]
        limit = LAYERS.index(top)
        lowest = self.settings.get("MIN_ROUTING_LAYER", "")
        highest = self.settings.get("MAX_ROUTING_LAYER", "")
        self.verdict("routing_layers", highest != top or lowest not in ("M1", "M2"),
                     f"flow routes {lowest} to {highest}, plan M1 to {top}")
        high = sorted({layer for net, layer in self.design.wires if LAYERS.index(layer) > limit})
        pins = sorted({layer for layer, x, y, special in self.design.pins.values()
                       if not special and layer and LAYERS.index(layer) > limit})
        self.verdict("signal_layers", bool(high or pins),
                     "signal wires on " + (" ".join(high) or "none") + " above " + top
                     + ", pins on " + (" ".join(pins) or "none"))
        supply = {layer for layer, x, y, special in self.design.pins.values() if special and layer}
        expected = self.target["supply_layers"]
        self.verdict("supply_pins", supply != expected,
                     f"on {' '.join(sorted(supply)) or 'nothing'}, planned {' '.join(sorted(expected))}")

    def check_chains(self):
        design = self.design
        drivers = {}
        loads = defaultdict(list)
        by_pin = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    by_pin[("PIN", pin)] = net
                    continue
                by_pin[(component, pin)] = net
                master = design.components.get(component, (None,))[0]
                direction = self.lef.pins.get(master, {}).get(pin)
                if direction == "OUTPUT":
                    drivers[net] = (component, pin)
                elif direction == "INPUT":
                    loads[net].append((component, pin))

        # domain of a flop: its clock traced back through buffers and gates to a port
        def domain(component):
            net = by_pin.get((component, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                ports = [pin for part, pin in design.nets[net] if part == "PIN"]
                if ports:
                    return ports[0]
                driver = drivers.get(net)
                if driver is None:
                    return None
                master = design.components[driver[0]][0]
                inputs = [pin for pin, direction in self.lef.pins[master].items()
                          if direction == "INPUT" and pin not in ("ENA", "SE")]
                net = by_pin.get((driver[0], inputs[0])) if inputs else None
            return None

        # the next stop of a chain: a flop's SI, a slice's scan input or an output port,
        # looked for through the buffers that repair put on the way
        def advance(net):
            frontier = [net]
            seen = set()
            for _ in range(64):
                following = []
                for current in frontier:
                    if current is None or current in seen:
                        continue
                    seen.add(current)
                    for part, pin in design.nets[current]:
                        if part == "PIN" and pin.startswith("scan_out"):
                            return ("port", pin)
                    for component, pin in loads[current]:
                        master = design.components[component][0]
                        if FLOP.match(master) and pin == "SI":
                            return ("flop", component)
                        if master == "acl_slice" and pin.startswith("scan_in"):
                            return ("slice", f"{component}/{pin}")
                    for component, pin in loads[current]:
                        master = design.components[component][0]
                        if PASS_THROUGH.match(master) and not master.startswith("ICG"):
                            for name, direction in self.lef.pins[master].items():
                                if direction == "OUTPUT":
                                    following.append(by_pin.get((component, name)))
                frontier = following
            return None

        def follow(start):
            members = []
            net = by_pin.get(("PIN", start))
            while len(members) < 100000:
                stop = advance(net)
                if stop is None:
                    return members, None
                kind, name = stop
                if kind == "port":
                    return members, name
                members.append(name)
                if kind == "flop":
                    net = by_pin.get((name, "QN"))
                else:
                    component, pin = name.split("/")
                    net = by_pin.get((component, pin.replace("scan_in", "scan_out")))
            return members, None

        expected = {}
        for entry in self.settings.get("SCAN_CHAINS", "").split():
            clock, numbers = entry.split("=")
            for number in numbers.split(","):
                expected[int(number)] = clock
        if self.level in TOPS:
            for number in range(8):
                expected.setdefault(number, "acl_slice")

        problems = []
        chained = set()
        inputs = sorted((pin for pin in design.pins if pin.startswith("scan_in[")),
                        key=lambda name: int(re.search(r"\d+", name).group()))
        for port in inputs:
            number = int(re.search(r"\d+", port).group())
            members, end = follow(port)
            chained.update(members)
            flops = [member for member in members if "/" not in member]
            domains = {domain(member) for member in flops}
            if end != f"scan_out[{number}]":
                problems.append(f"{port} ends at {end}")
            if len(domains) > 1:
                problems.append(f"{port} mixes {' '.join(sorted(str(name) for name in domains))}")
            if number in expected and expected[number] != "acl_slice" and domains != {expected[number]}:
                problems.append(f"{port} runs on {' '.join(sorted(str(name) for name in domains))}, planned {expected[number]}")
            if flops and flops[-1].endswith("u_stage1"):
                problems.append(f"{port} ends on the synchronizer stage {flops[-1]}")
        count = len(inputs)
        if count != len(expected):
            problems.append(f"{count} chains, planned {len(expected)}")
        flops = {name for name, entry in design.components.items() if FLOP.match(entry[0])}
        loose = flops - chained
        if loose:
            problems.append(f"{len(loose)} scan flops on no chain")
        self.verdict("scan_chains", bool(problems),
                     f"{count} chains, {len(chained)} flops " + "; ".join(problems[:8]))

    def check_spares(self):
        design = self.design
        islands = defaultdict(list)
        logic = 0
        for name, master in self.std_cells():
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            found = SPARE.match(name)
            if found:
                islands[found.group(1)].append(name)
            else:
                logic += 1
        count = sum(len(names) for names in islands.values())
        share = 100 * count / max(logic, 1)
        low, high = SPARE_SHARE
        least = self.target["spare_islands"]
        self.verdict("spare_cells", not (low <= share <= high) or len(islands) < least,
                     f"{count} in {len(islands)} islands, {share:.2f}% of {logic} cells "
                     f"(at least {least} islands, {low:.0f}% to {high:.0f}%)")

        drivers = {}
        by_pin = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                by_pin[(component, pin)] = net
                master = design.components.get(component, (None,))[0]
                if self.lef.pins.get(master, {}).get(pin) == "OUTPUT":
                    drivers[net] = component

        # a spare flop's clock, traced back through the tree's buffers to a port
        def clock_port(component):
            net = by_pin.get((component, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                ports = [pin for part, pin in design.nets[net] if part == "PIN"]
                if ports:
                    return ports[0]
                driver = drivers.get(net)
                if driver is None:
                    return None
                master = design.components[driver][0]
                inputs = [pin for pin, direction in self.lef.pins[master].items()
                          if direction == "INPUT" and pin not in ("ENA", "SE")]
                net = by_pin.get((driver, inputs[0])) if inputs else None
            return None

        problems = []
        for island, names in sorted(islands.items()):
            masters = [design.components[name][0] for name in names]
            missing = [kind for kind in SPARE_KINDS if not any(master.startswith(kind) for master in masters)]
            if missing:
                problems.append(f"{island} lacks {' '.join(missing)}")
            places = [design.components[name][1:3] for name in names]
            centre_x = sum(x for x, y in places) / len(places)
            centre_y = sum(y for x, y in places) / len(places)
            far = [name for name, (x, y) in zip(names, places)
                   if abs(x - centre_x) + abs(y - centre_y) > SPARE_RADIUS]
            if far:
                problems.append(f"{island} has {len(far)} cells over {SPARE_RADIUS:.0f} um from its centre")
            for name, master in zip(names, masters):
                for pin, direction in self.lef.pins[master].items():
                    if direction != "INPUT":
                        continue
                    net = by_pin.get((name, pin))
                    if pin == "CLK":
                        if clock_port(name) is None:
                            problems.append(f"{name} has its clock on no port")
                    elif net is None or not design.components.get(drivers.get(net), ("",))[0].startswith("TIE"):
                        problems.append(f"{name}/{pin} is not tied")
        self.verdict("spare_islands", bool(problems) or not islands,
                     f"{len(islands)} islands " + "; ".join(problems[:8]))

    def run(self, slice_design):
        self.check_utilization(slice_design)
        self.check_aspect()
        self.check_outline()
        self.check_bands()
        self.check_row_column()
        self.check_gaps()
        self.check_slvt()
        self.check_pins()
        self.check_orientations()
        self.check_channels()
        self.check_sensor()
        self.check_layers()
        self.check_chains()
        self.check_spares()
        return self.results


def read_pin_table(path):
    pattern = re.compile(r"-pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}")
    pins = []
    with open(path) as handle:
        for line in handle:
            found = pattern.search(line)
            if found:
                pins.append((found.group(1), float(found.group(2)), float(found.group(3))))
    if not pins:
        raise SystemExit(f"check_floorplan: no pins in {path}")
    return pins


def edge_order(pins):
    """Pin names along each edge of a pin table, west to east and south to north."""
    west = min(x for name, x, y in pins)
    east = max(x for name, x, y in pins)
    south = min(y for name, x, y in pins)
    north = max(y for name, x, y in pins)
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, x, y in pins:
        gaps = {"west": x - west, "east": east - x, "south": y - south, "north": north - y}
        edges[min(gaps, key=gaps.get)].append((name, x, y))
    return {side: [pin[0] for pin in sorted(found, key=lambda pin: pin[2] if side in ("west", "east") else pin[1])]
            for side, found in edges.items()}


def read_numbers(path):
    numbers = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set ::floorplan\((\w+)\) \{(.*)\}", line.strip())
            if found:
                key, value = found.groups()
                try:
                    numbers[key] = float(value)
                except ValueError:
                    numbers[key] = value
    return numbers


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export (\w+)\s*\??=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def read_pending(path):
    rows = set()
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    rows.add(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--numbers", required=True, help="floorplan.tcl written by the generator")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--slice-def", help="the placed slice, for the top's flat utilization")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (blocks and black boxes)")
    parser.add_argument("--strip-pins", help="the strip's pin table, whose order along each edge the derivative keeps")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fakeram7_*.lef")))
    lef = Lef(lefs + arguments.lef)
    design = Def(arguments.def_file)
    slice_design = Def(arguments.slice_def) if arguments.slice_def else None
    strip_pins = read_pin_table(arguments.strip_pins) if arguments.strip_pins else None
    checker = Checker(arguments.level, design, lef, read_numbers(arguments.numbers),
                      read_settings(arguments.config), read_pending(arguments.pending), strip_pins)
    results = checker.run(slice_design)
    for state, name, detail in results:
        print(f"{state:4} {name}: {detail}".rstrip())
    failed = sum(1 for state, _, _ in results if state == "FAIL")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
