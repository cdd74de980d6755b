#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_case_analysis")


class BudgetError(Exception):
    pass


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def targets(text, variables, ports, where):
    text = text.strip()
    if text.startswith("$"):
        if text[1:] not in variables:
            raise BudgetError(f"{where}: {text} is not set")
        return variables[text[1:]]
    if text == "[all_inputs]":
        return {port for port, side in ports.items() if side == "input"}
    if text == "[all_outputs]":
        return {port for port, side in ports.items() if side == "output"}
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", text)
    if not match:
        raise BudgetError(f"{where}: cannot read the ports '{text}'")
    found = set()
    for pattern in (match.group(1) or match.group(2)).split():
        hits = {port for port in ports if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base(port), pattern)}
        if not hits:
            raise BudgetError(f"{where}: {pattern} matches no port of the block")
        found |= hits
    return found


def read_sdc(path, ports):
    budget = {port: {} for port in ports}
    variables = {}
    clock = {}
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines, start=1):
        where = f"{path} line {number}"
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        command = words[0]
        if command == "create_clock":
            period = re.search(r"-period\s+([0-9.]+)", line)
            if not period:
                raise BudgetError(f"{where}: no period")
            clock["period"] = float(period.group(1))
        elif command == "set_clock_uncertainty" and "-setup" in words:
            clock["uncertainty"] = float(words[words.index("-setup") + 1])
        elif command == "set" and "[get_ports" in line:
            match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports.*\])", line)
            if not match:
                raise BudgetError(f"{where}: cannot read '{line}'")
            variables[match.group(1)] = targets(match.group(2), variables, ports, where)
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"\S+\s+(?:\{\*\}\$\w+\s+|-clock\s+\S+\s+)?-(max|min)\s+(-?[0-9.]+)\s+(.+)", line)
            if not match:
                raise BudgetError(f"{where}: cannot read '{line}'")
            side, value, where_to = match.groups()
            for port in targets(where_to, variables, ports, where):
                budget[port][f"{command[4:]}_{side}"] = float(value)
        elif command == "set_driving_cell":
            match = re.fullmatch(r"set_driving_cell\s+-lib_cell\s+(\S+)(?:\s+-pin\s+\S+)?\s+(.+)", line)
            if not match:
                raise BudgetError(f"{where}: cannot read '{line}'")
            for port in targets(match.group(2), variables, ports, where):
                budget[port]["driver"] = match.group(1)
        elif command == "set_load":
            match = re.fullmatch(r"set_load\s+([0-9.]+)\s+(.+)", line)
            if not match:
                raise BudgetError(f"{where}: cannot read '{line}'")
            for port in targets(match.group(2), variables, ports, where):
                budget[port]["load"] = float(match.group(1))
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+(\S+)\s+(.+)", line)
            if not match:
                raise BudgetError(f"{where}: cannot read '{line}'")
            for port in targets(match.group(2), variables, ports, where):
                budget[port]["held"] = match.group(1)
        elif "[get_ports" in line or "[all_inputs]" in line or "[all_outputs]" in line:
            raise BudgetError(f"{where}: '{command}' on block ports is not understood")
    if "period" not in clock or "uncertainty" not in clock:
        raise BudgetError(f"{path} sets no clock period or setup uncertainty")
    return budget, clock


def read_boundary(path, block_instances):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[1] not in ("input", "output"):
                raise BudgetError(f"{path} line {number}: '{line.strip()}' is no boundary figure")
            instance, _, port = words[0].partition("/")
            block_instances.add(instance)
            values = [None if value == "none" else float(value) for value in words[2:]]
            figures.setdefault(port, {"direction": words[1], "copies": []})["copies"].append(values)
    if not figures:
        raise BudgetError(f"{path} holds no boundary figures")
    return figures


def worst(values, pick):
    known = [value for value in values if value is not None]
    return pick(known) if known else None


def ns(value, digits=3):
    return "unconstrained" if value is None else f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets beside the figures of flat timing.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--mode", action="append", nargs=4, metavar=("MODE", "SDC", "SLOW", "FAST"), required=True,
                        help="a mode, its signed-off SDC, and the boundary figures of its slow and fast flat runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="build folder, shown as build/ in the document")
    args = parser.parse_args()
    build = os.path.abspath(args.build) + os.sep

    rows = []
    sources = []
    try:
        for mode, sdc, slow, fast in args.mode:
            instances = set()
            late = read_boundary(slow, instances)
            early = read_boundary(fast, instances)
            if set(late) != set(early):
                raise BudgetError(f"{slow} and {fast} list different ports")
            ports = {port: figure["direction"] for port, figure in late.items()}
            budget, clock = read_sdc(sdc, ports)
            sources.append((mode, sdc, slow, fast))
            groups = {}
            for port in sorted(ports):
                key = (base(port), ports[port], tuple(sorted(budget[port].items())))
                groups.setdefault(key, []).append(port)
            for (name, direction, items), members in sorted(groups.items()):
                settings = dict(items)
                setup = worst([copy[0] for port in members for copy in late[port]["copies"]], min)
                hold = worst([copy[2] for port in members for copy in early[port]["copies"]], min)
                if direction == "input":
                    share = worst([copy[1] for port in members for copy in late[port]["copies"]], max)
                    early_share = worst([copy[3] for port in members for copy in early[port]["copies"]], min)
                    limit = settings.get("input_delay_max")
                    margin = None if share is None or limit is None else limit / 1000 - share
                else:
                    share = worst([copy[1] for port in members for copy in late[port]["copies"]], min)
                    limit = settings.get("output_delay_max")
                    allowed = None if limit is None else (clock["period"] - clock["uncertainty"] - limit) / 1000
                    margin = None if share is None or allowed is None else share - allowed
                    early_share = None
                rows.append((name, members, direction, mode, settings, setup, share, margin, hold, early_share))
    except (OSError, ValueError, BudgetError) as error:
        print(f"slice budgets: FAIL: {error}")
        return 1

    lines = [
        f".. Generated by scripts/slice_budgets.py from the signed-off constraints of {args.block} and the",
        "   boundary figures of flat timing. Rebuild it with make slice-budgets, never by hand.",
        "",
        "Slice port budgets",
        "==================",
        "",
        f"Each port of ``{args.block}`` is timed alone against the budget that its own constraints set,",
        "counted from the mean clock arrival at the slice's port registers. Flat timing of the top with",
        "its four slices gives the figures beside it, the worst of the four copies and of the bits of a group.",
        "",
        "For an input, the arrival is the time at which the data reaches the slice pin after the clock",
        "reaches the capturing register, and the setup margin is the budget less that arrival. For an",
        "output, the required time is the latest arrival at the slice pin that the top allows after the",
        "clock reaches the launching register, and the margin is that time less the one that the budget",
        "leaves the slice (period less setup uncertainty less output budget). A negative margin means that the",
        "top needs more of the cycle than the budget gives it. Slacks come from the slow corner for setup",
        "and from the fast corner for hold, and the hold arrival of an input is its earliest one.",
        "",
        "Sources:",
        "",
    ]
    for mode, sdc, slow, fast in sources:
        slow, fast, sdc = (os.path.abspath(path).replace(build, "build/") for path in (slow, fast, sdc))
        lines.append(f"* {mode}: constraints ``{sdc}``, flat runs ``{slow}`` and ``{fast}``")
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Ports",
        "     - Mode",
        "     - Budget max, min (ns)",
        "     - Driving cell or load",
        "     - Setup slack (ns)",
        "     - Arrival or required (ns)",
        "     - Setup margin (ns)",
        "     - Hold slack (ns)",
        "     - Hold arrival (ns)",
    ]
    for name, members, direction, mode, settings, setup, share, margin, hold, early_share in rows:
        bits = sorted(int(member[len(name) + 1:-1]) for member in members if member != name)
        label = members[0] if len(members) == 1 else f"{name}[{bits[-1]}:{bits[0]}]"
        if "held" in settings:
            limit = f"held at {settings['held']}"
        else:
            kind = "input" if direction == "input" else "output"
            high, low = settings.get(f"{kind}_delay_max"), settings.get(f"{kind}_delay_min")
            limit = "none" if high is None else f"{high / 1000:.2f}, {low / 1000:.2f}"
        electrical = settings.get("driver") if direction == "input" else f"{settings['load']:g} fF" if "load" in settings else "none"
        lines += [
            f"   * - ``{label}``",
            f"     - {mode}",
            f"     - {limit}",
            f"     - {electrical or 'none'}",
            f"     - {ns(setup)}",
            f"     - {ns(share)}",
            f"     - {ns(margin)}",
            f"     - {ns(hold)}",
            f"     - {'' if direction == 'output' else ns(early_share)}",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    short = [row for row in rows if row[7] is not None and row[7] < 0]
    print(f"slice budgets: {len(rows)} port groups in {args.out}, {len(short)} with a negative setup margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
