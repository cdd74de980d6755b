#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s*(?:(\\\n)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!/$]+)|([(){}:;,]))', re.S)


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ViewError(f"{path} line {line}: cannot read '{text[position:position + 20].strip()}'")
            return
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield match.group(2)[1:-1]
        else:
            yield match.group(3) or match.group(4)


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    stream = list(tokens(text, path))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            raise ViewError(f"{path} ends inside a statement")
        following = stream[index + 1]
        if following == ":":
            stack[-1].attributes[word] = stream[index + 2]
            index += 4 if index + 3 < len(stream) and stream[index + 3] == ";" else 3
            continue
        if following != "(":
            raise ViewError(f"{path}: unexpected '{word} {following}'")
        end = stream.index(")", index)
        args = [value for value in stream[index + 2:end] if value != ","]
        after = stream[end + 1] if end + 1 < len(stream) else ";"
        if after == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index = end + 2
        else:
            stack[-1].attributes.setdefault(word + "()", []).append(args)
            index = end + 2 if after == ";" else end + 1
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[at], axis[at + 1]
    share = (point - low) / (high - low)
    return values[at] + share * (values[at + 1] - values[at])


def lookup(table, templates, conditions):
    template = table.args[0] if table.args else "scalar"
    rows = [numbers(row) for row in table.attributes["values()"][0]]
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        raise ViewError(f"table template {template} is not defined")
    variables, axes = templates[template]
    axes = list(axes)
    for name in ("index_1", "index_2"):
        if name + "()" in table.attributes:
            axes[int(name[-1]) - 1] = numbers(table.attributes[name + "()"][0][0])
    points = [conditions[variable] for variable in variables]
    if len(variables) == 1:
        return interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], points[0])
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def read_templates(library):
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        axes = [numbers(template.attributes[f"index_{n}()"][0][0]) for n in (1, 2) if f"index_{n}()" in template.attributes]
        templates[template.args[0]] = (variables, axes)
    return templates


def view_figure(cell, templates, port, clock, kind, load_ff, scale):
    buses = cell.children("bus")
    pins = [pin for group in [cell] + buses for pin in group.children("pin") if pin.args and pin.args[0] == port]
    if not pins:
        raise ViewError(f"the view has no pin {port}")
    pin = pins[0]
    arcs = [arc for arc in pin.children("timing") if arc.attributes.get("related_pin") == clock]
    conditions = {
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0,
        "total_output_net_capacitance": float(pin.attributes.get("capacitance", 0)) + load_ff,
    }
    if kind in ("setup", "hold"):
        chosen = [arc for arc in arcs if arc.attributes.get("timing_type") == f"{kind}_rising"]
        tables = ("rise_constraint", "fall_constraint")
        pick = max
    else:
        early = kind == "output_min"
        chosen = [arc for arc in arcs if arc.attributes.get("timing_type") == "rising_edge"
                  and ("sdf_cond" in arc.attributes) == early]
        tables = ("cell_rise", "cell_fall")
        pick = min if early else max
    if len(chosen) != 1:
        raise ViewError(f"the view has {len(chosen)} {kind} arcs from {clock} on {port}, and one is needed")
    found = [lookup(table, templates, conditions) for name in tables for table in chosen[0].children(name)]
    if not found:
        raise ViewError(f"the {kind} arc of {port} has no tables")
    return pick(found) * scale


def main():
    parser = argparse.ArgumentParser(description="Compare a block's timing view with a timing run of its layout.")
    parser.add_argument("--liberty", required=True, help="the view")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--figures", required=True, help="figures of the timing run, in ns")
    parser.add_argument("--load", type=float, default=10.0, help="load on the outputs in the run, in fF")
    parser.add_argument("--tolerance", type=float, default=0.010, help="largest difference in ns")
    args = parser.parse_args()

    try:
        library = parse(args.liberty)
        unit = library.attributes.get("time_unit", "")
        scales = {"1ps": 1e-3, "1ns": 1.0}
        if unit not in scales:
            raise ViewError(f"{args.liberty} has time unit '{unit}'")
        if library.attributes.get("capacitive_load_unit()", [[None, None]])[0][1] != "fF":
            raise ViewError(f"{args.liberty} does not count capacitance in fF")
        cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == args.cell]
        if not cells:
            raise ViewError(f"{args.liberty} has no cell {args.cell}")
        templates = read_templates(library)

        rows = []
        with open(args.figures) as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 4:
                    raise ViewError(f"{args.figures} line {number}: '{line.strip()}' is no figure")
                port, clock, kind, run = words[0], words[1], words[2], float(words[3])
                view = view_figure(cells[0], templates, port, clock, kind, args.load, scales[unit])
                rows.append((port, clock, kind, view, run))
    except (OSError, ValueError, KeyError, ViewError) as error:
        print(f"view check: FAIL: {error}")
        return 1
    if not rows:
        print(f"view check: FAIL: {args.figures} holds no figures")
        return 1

    failed = False
    print(f"view check: {args.liberty} against {args.figures}, tolerance {1000 * args.tolerance:.0f} ps")
    for port, clock, kind, view, run in rows:
        difference = view - run
        verdict = "FAIL" if abs(difference) > args.tolerance else "pass"
        failed |= verdict == "FAIL"
        print(f"view check {port} {kind} from {clock}: view {view:.4f} ns, run {run:.4f} ns, "
              f"difference {1000 * difference:+.1f} ps {verdict}")
    print(f"view check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
