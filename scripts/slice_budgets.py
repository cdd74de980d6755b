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


def read_table(path):
    # rows of MODE PORTS DIRECTION MAX MIN, in ps, between "set NAME {" and "}"
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+\w+\s+\{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        raise BudgetError(f"{path} holds no budget table")
    rows = []
    for number, line in enumerate(match.group(1).split("\n"), start=1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 5 or words[2] not in ("input", "output"):
            raise BudgetError(f"{path}: cannot read the table row '{line}'")
        try:
            late, early = float(words[3]), float(words[4])
        except ValueError:
            raise BudgetError(f"{path}: cannot read the table row '{line}'")
        rows.append((words[0], words[1], words[2], late, early))
    if not rows:
        raise BudgetError(f"{path} holds an empty budget table")
    return rows


def read_sdc(path, ports):
    budget = {port: {} for port in ports}
    variables = {}
    clock = {}
    table = None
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
        elif command == "source" and "[info script]" in line:
            match = re.fullmatch(r"source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", line)
            if not match:
                raise BudgetError(f"{where}: cannot read '{line}'")
            table = read_table(os.path.join(os.path.dirname(path), match.group(1)))
        elif command == "apply_slice_budgets":
            if table is None or len(words) < 3:
                raise BudgetError(f"{where}: '{line}' comes before its table is read")
            applied = [row for row in table if row[0] == words[1]]
            if not applied:
                raise BudgetError(f"{where}: the table has no rows of mode {words[1]}")
            for _, pattern, direction, late, early in applied:
                hits = {port for port in ports if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base(port), pattern)}
                if not hits:
                    raise BudgetError(f"{where}: {pattern} matches no port of the block")
                for port in hits:
                    if ports[port] != direction:
                        raise BudgetError(f"{where}: {port} is an {ports[port]}, and the table gives it an {direction} budget")
                    kind = "input_delay" if direction == "input" else "output_delay"
                    budget[port][f"{kind}_max"] = late
                    budget[port][f"{kind}_min"] = early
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


def margins(mode, sdc, slow, fast):
    instances = set()
    late = read_boundary(slow, instances)
    early = read_boundary(fast, instances)
    if set(late) != set(early):
        raise BudgetError(f"{slow} and {fast} list different ports")
    ports = {port: figure["direction"] for port, figure in late.items()}
    budget, clock = read_sdc(sdc, ports)
    groups = {}
    for port in sorted(ports):
        key = (base(port), ports[port], tuple(sorted(budget[port].items())))
        groups.setdefault(key, []).append(port)
    rows = []
    for (name, direction, items), members in sorted(groups.items()):
        settings = dict(items)
        setup = worst([copy[0] for port in members for copy in late[port]["copies"]], min)
        hold = worst([copy[2] for port in members for copy in early[port]["copies"]], min)
        if direction == "input":
            share = worst([copy[1] for port in members for copy in late[port]["copies"]], max)
            early_share = worst([copy[3] for port in members for copy in early[port]["copies"]], min)
            limit = settings.get("input_delay_max")
            margin = None if share is None or limit is None else limit / 1000 - share
            floor = settings.get("input_delay_min")
            hold_margin = None if early_share is None or floor is None else early_share - floor / 1000
        else:
            share = worst([copy[1] for port in members for copy in late[port]["copies"]], min)
            limit = settings.get("output_delay_max")
            allowed = None if limit is None else (clock["period"] - clock["uncertainty"] - limit) / 1000
            margin = None if share is None or allowed is None else share - allowed
            # the top needs the data to stay until its earliest arrival less the hold slack
            needs = [copy[3] - copy[2] for port in members for copy in early[port]["copies"]
                     if copy[2] is not None and copy[3] is not None]
            early_share = max(needs) if needs else None
            floor = settings.get("output_delay_min")
            hold_margin = None if early_share is None or floor is None else -floor / 1000 - early_share
        rows.append((name, members, direction, mode, settings, setup, share, margin, hold, early_share, hold_margin))
    return rows


def label(name, members):
    bits = sorted(int(member[len(name) + 1:-1]) for member in members if member != name)
    return members[0] if len(members) == 1 else f"{name}[{bits[-1]}:{bits[0]}]"


def limit_text(direction, settings):
    if "held" in settings:
        return f"held at {settings['held']}"
    kind = "input" if direction == "input" else "output"
    high, low = settings.get(f"{kind}_delay_max"), settings.get(f"{kind}_delay_min")
    return "none" if high is None else f"{high / 1000:.2f}, {low / 1000:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets beside the figures of flat timing of each top.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--constraints", action="append", nargs=2, metavar=("MODE", "SDC"), required=True,
                        help="a mode and the slice's signed-off SDC of it")
    parser.add_argument("--top", action="append", nargs=4, metavar=("TOP", "MODE", "SLOW", "FAST"), required=True,
                        help="a top that places the slice, a mode, and the boundary figures of its slow and fast flat runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="build folder, shown as build/ in the document")
    args = parser.parse_args()
    build = os.path.abspath(args.build) + os.sep
    constraints = dict(args.constraints)
    tops = list(dict.fromkeys(top for top, _, _, _ in args.top))

    rows = {}
    sources = []
    try:
        for top, mode, slow, fast in args.top:
            if mode not in constraints:
                raise BudgetError(f"no constraints of mode {mode} are given")
            if (top, mode) in rows:
                raise BudgetError(f"{top} has two flat runs of mode {mode}")
            rows[(top, mode)] = margins(mode, constraints[mode], slow, fast)
            sources.append((top, mode, slow, fast))
        for mode in constraints:
            for top in tops:
                if (top, mode) not in rows:
                    raise BudgetError(f"{top} has no flat runs of mode {mode}")
            groups = [[row[:5] for row in rows[(top, mode)]] for top in tops]
            if any(group != groups[0] for group in groups):
                raise BudgetError(f"the tops' flat runs of mode {mode} give other slice ports")
    except (OSError, ValueError, BudgetError) as error:
        print(f"slice budgets: FAIL: {error}")
        return 1

    def shown(path):
        return os.path.abspath(path).replace(build, "build/")

    names = " and ".join(f"``{top}``" for top in tops)
    lines = [
        f".. Generated by scripts/slice_budgets.py from the signed-off constraints of {args.block}, their",
        "   budget table and the boundary figures of flat timing. Rebuild it with make slice-budgets, never by hand.",
        "",
        "Slice port budgets",
        "==================",
        "",
        f"Each port of ``{args.block}`` is timed alone against the budget that its own constraints set,",
        "counted from the clock arrival at the slice register nearest the mean of all its registers, read",
        f"late for setup and early for hold. The budgets are one contract that every top meets ({names}).",
        "Flat timing of each top with its four slices gives the figures beside it from the same register,",
        "the worst of the four copies and of the bits of a group.",
        "",
        "For an input, the arrival is the time at which the data reaches the slice pin after the clock",
        "reaches the capturing register, and the setup margin is the budget less that arrival. For an",
        "output, the required time is the latest arrival at the slice pin that the top allows after the",
        "clock reaches the launching register, and the setup margin is that time less the one that the budget",
        "leaves the slice (period less setup uncertainty less output budget). Setup figures come from the",
        "slow corner.",
        "",
        "Hold figures come from the fast corner. The hold time of an input is its earliest arrival, and",
        "its hold margin is that time less the budget's minimum. The hold time of an output is the",
        "earliest change that the top allows at the pin (its earliest arrival less the hold slack), and",
        "its hold margin is the earliest change that the budget guarantees (the negated minimum) less",
        "that time. A negative margin means that the top needs more than the budget gives it.",
        "",
        "Sources:",
        "",
    ]
    for mode, sdc in args.constraints:
        lines.append(f"* constraints of mode {mode}: ``{shown(sdc)}``")
    for top, mode, slow, fast in sources:
        lines.append(f"* {top}, {mode}: flat runs ``{shown(slow)}`` and ``{shown(fast)}``")

    # margins of every top side by side
    lines += ["", "Margins of each top", "-------------------", "",
              "Each margin is the one that the named top delivers at the slice pins.", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Ports", "     - Mode", "     - Budget max, min (ns)"]
    lines += [f"     - Setup margin, {top} (ns)" for top in tops]
    lines += [f"     - Hold margin, {top} (ns)" for top in tops]
    for mode in constraints:
        for index, row in enumerate(rows[(tops[0], mode)]):
            lines += [f"   * - ``{label(row[0], row[1])}``", f"     - {mode}", f"     - {limit_text(row[2], row[4])}"]
            lines += [f"     - {ns(rows[(top, mode)][index][7])}" for top in tops]
            lines += [f"     - {ns(rows[(top, mode)][index][10])}" for top in tops]

    lines += ["", "The smallest margins of each top:", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Top", "     - Smallest setup margin (ns)", "     - Ports and mode",
              "     - Smallest hold margin (ns)", "     - Ports and mode"]
    smallest = {}
    for top in tops:
        figures = [row for mode in constraints for row in rows[(top, mode)]]
        setup = min((row for row in figures if row[7] is not None), key=lambda row: row[7], default=None)
        hold = min((row for row in figures if row[10] is not None), key=lambda row: row[10], default=None)
        smallest[top] = (setup, hold)
        lines.append(f"   * - ``{top}``")
        for row, column in ((setup, 7), (hold, 10)):
            if row is None:
                lines += ["     - none", "     - none"]
            else:
                lines += [f"     - {ns(row[column])}", f"     - ``{label(row[0], row[1])}``, {row[3]}"]

    for top in tops:
        title = f"Figures of {top}"
        lines += [
            "",
            title,
            "-" * len(title),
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
            "     - Hold time (ns)",
            "     - Hold margin (ns)",
        ]
        for mode in constraints:
            for name, members, direction, _, settings, setup, share, margin, hold, early_share, hold_margin \
                    in rows[(top, mode)]:
                electrical = settings.get("driver") if direction == "input" else \
                    f"{settings['load']:g} fF" if "load" in settings else "none"
                lines += [
                    f"   * - ``{label(name, members)}``",
                    f"     - {mode}",
                    f"     - {limit_text(direction, settings)}",
                    f"     - {electrical or 'none'}",
                    f"     - {ns(setup)}",
                    f"     - {ns(share)}",
                    f"     - {ns(margin)}",
                    f"     - {ns(hold)}",
                    f"     - {ns(early_share)}",
                    f"     - {ns(hold_margin)}",
                ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    failed = False
    for top in tops:
        figures = [row for mode in constraints for row in rows[(top, mode)]]
        setup_short = [row for row in figures if row[7] is not None and row[7] < 0]
        hold_short = [row for row in figures if row[10] is not None and row[10] < 0]
        setup, hold = smallest[top]
        print(f"slice budgets: {top}: {len(figures)} port groups, {len(setup_short)} with a negative setup margin, "
              f"{len(hold_short)} with a negative hold margin; smallest setup margin "
              f"{'none' if setup is None else ns(setup[7]) + ' ns (' + setup[0] + ', ' + setup[3] + ')'}, "
              f"smallest hold margin {'none' if hold is None else ns(hold[10]) + ' ns (' + hold[0] + ', ' + hold[3] + ')'}")
        for row in setup_short + hold_short:
            print(f"slice budgets: FAIL: {row[0]} in {row[3]} misses its budget in {top}")
        failed |= bool(setup_short or hold_short)
    print(f"slice budgets: {args.out} written")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
