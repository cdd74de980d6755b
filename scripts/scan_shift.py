#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, Nets, is_physical, kit_liberty, read_liberty  # noqa: E402


class ScanError(Exception):
    pass


# liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ScanError(f"cannot read the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = differ()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, differ())
        return node

    def differ():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise ScanError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise ScanError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ScanError(f"cannot read the function '{text}'")
    return tree


def verilog(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"(~{verilog(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# cell models
def cell_model(cell):
    ports = [pin for pin, direction in cell.pins.items() if direction in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(ports + cell.power_pins)});"]
    for pin in ports:
        lines.append(f"  {cell.pins[pin]} {pin};")
    for pin in cell.power_pins:
        lines.append(f"  inout {pin};")

    storage = cell.storage
    latch = None
    if cell.clock_gate is not None:
        if not cell.clock_gate.startswith("latch_posedge"):
            raise ScanError(f"{cell.name}: no model for a {cell.clock_gate} clock gate")
        roles = {role: pin for pin, role in cell.gate_pins.items()}
        enables = [pin for pin, role in cell.gate_pins.items()
                   if role in ("clock_gate_enable_pin", "clock_gate_test_pin")]
        clock, output = roles.get("clock_gate_clock_pin"), roles.get("clock_gate_out_pin")
        if clock is None or output is None or not enables:
            raise ScanError(f"{cell.name}: clock gate pins are not marked")
        internal = [pin for pin, direction in cell.pins.items() if direction == "internal"]
        latch = internal[0] if len(internal) == 1 else "open"
        lines += [f"  reg {latch};", f"  always @(*) if (!{clock}) {latch} <= {' | '.join(enables)};"]
        if output not in cell.functions or latch == "open":
            lines.append(f"  assign {output} = {clock} & {latch};")
    elif storage is not None:
        state, complement = storage["state"], storage["complement"]
        lines.append(f"  reg {state};")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
        if storage["kind"] == "ff":
            lines.append(f"  wire clocked = {verilog(parse_function(storage['clocked_on']))};")
            lines.append(f"  wire next = {verilog(parse_function(storage['next_state']))};")
            events = ["posedge clocked"]
            body = f"{state} <= next;"
            for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if key in storage:
                    lines.append(f"  wire {key} = {verilog(parse_function(storage[key]))};")
                    events.append(f"posedge {key}")
                    body = f"if ({key}) {state} <= {value}; else {body}"
            if "clear" in storage and "preset" in storage:
                both = {"L": "1'b0", "H": "1'b1"}.get(storage.get("clear_preset_var1", "L"), "1'bx")
                body = f"if (clear && preset) {state} <= {both}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            lines.append(f"  wire open = {verilog(parse_function(storage['enable']))};")
            lines.append(f"  always @(*) if (open) {state} <= {verilog(parse_function(storage['data_in']))};")
    elif cell.state_table:
        raise ScanError(f"{cell.name}: no model for a state table")

    for pin in cell.outputs():
        if pin in cell.functions and not (cell.clock_gate is not None and latch == "open"):
            lines.append(f"  assign {pin} = {verilog(parse_function(cell.functions[pin]))};")
        elif cell.clock_gate is None:
            raise ScanError(f"{cell.name}: output {pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def empty_model(name):
    return f"module {name} ();\nendmodule\n"


def scan_behaviour(cell):
    storage = cell.storage
    if storage is None or storage["kind"] != "ff" or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    next_state = parse_function(storage["next_state"])
    names = {pin: 0 for pin in cell.inputs()}
    outputs = {}
    for pin in cell.outputs():
        function = parse_function(cell.functions[pin])
        seen = set()
        for data in (0, 1):
            for value in (0, 1):
                state = evaluate(next_state, dict(names, SE=1, SI=value, D=data))
                output = evaluate(function, {storage["state"]: state, storage["complement"] or "": 1 - state})
                seen.add((value, output))
        if seen == {(0, 0), (1, 1)}:
            outputs[pin] = False
        elif seen == {(0, 1), (1, 0)}:
            outputs[pin] = True
        else:
            raise ScanError(f"{cell.name}: {pin} does not follow SI while SE is 1")
    return "SI", outputs


# chain tracing
class Design:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.nets = {}
        self.traced = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name])
        return self.nets[name]

    def chain_ports(self, name, base):
        module = self.modules[name]
        if base not in module.ranges and base not in module.directions:
            return []
        return module.bits(base)

    def reach(self, module_name, net, inverted):
        module = self.modules[module_name]
        nets = self.connectivity(module_name)
        outputs = {nets.find(bit): bit for bit in self.chain_ports(module_name, self.scan_out)}
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], inverted))
            for instance, pin in nets.loads.get(net, []):
                master = module.instances[instance][0]
                cell = self.cells.get(master)
                if master in self.modules:
                    if re.fullmatch(rf"{self.scan_in}(\[\d+\])?", pin):
                        found.append(("block", (instance, pin), inverted))
                elif cell is not None:
                    behaviour = scan_behaviour(cell)
                    follower = cell.follower()
                    if behaviour and pin == behaviour[0]:
                        found.append(("flop", instance, inverted))
                    elif follower and pin == follower[0]:
                        output = nets.net(instance, cell.outputs()[0])
                        if output is not None:
                            stack.append((output, inverted ^ follower[1]))
        return found

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        nets = self.connectivity(module_name)
        members = []
        inverted = False
        net = nets.find(start)
        last = start
        on_chain = set()
        while True:
            found = self.reach(module_name, net, inverted)
            if not found:
                raise ScanError(f"{module_name}: the chain from {start} breaks after {last}")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found)
                raise ScanError(f"{module_name}: the chain from {start} forks after {last} into {names}")
            kind, target, inverted = found[0]
            if kind == "port":
                result = (members, inverted, target)
                self.traced[key] = result
                return result
            if kind == "flop":
                if target in on_chain:
                    raise ScanError(f"{module_name}: the chain from {start} loops at {target}")
                on_chain.add(target)
                master = module.instances[target][0]
                _, outputs = scan_behaviour(self.cells[master])
                driven = [(pin, flip) for pin, flip in outputs.items() if nets.net(target, pin) is not None]
                if len(driven) != 1:
                    raise ScanError(f"{module_name}: {target} has {len(driven)} connected outputs")
                pin, flip = driven[0]
                members.append(target)
                inverted ^= flip
                net = nets.net(target, pin)
                last = target
            else:
                instance, pin = target
                block = module.instances[instance][0]
                inner, inner_inverted, inner_end = self.trace(block, pin)
                members.extend(f"{instance}/{member}" for member in inner)
                inverted ^= inner_inverted
                net = nets.net(instance, inner_end)
                if net is None:
                    raise ScanError(f"{module_name}: {instance}.{inner_end} is unconnected")
                last = f"{instance}.{inner_end}"

    def sequential(self, module_name, prefix=""):
        found = []
        for name, (master, _) in self.modules[module_name].instances.items():
            if master in self.modules:
                found.extend(self.sequential(master, f"{prefix}{name}/"))
            elif master in self.cells and self.cells[master].storage is not None:
                found.append((f"{prefix}{name}", master))
        return found


def plural(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def describe(item):
    kind, target, _ = item
    if kind == "block":
        return f"{target[0]}.{target[1]}"
    return target


def port_declarations(module):
    lines = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction is None:
            raise ScanError(f"{module.name}: port {port} has no direction")
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append((port, direction, width))
    return lines


def testbench(module, clocks, settings, scan_in, scan_out, cycles, period, pattern_path, shift_path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, direction, width in port_declarations(module):
        if direction in ("output", "inout"):
            lines.append(f"  wire {width}{port};")
        elif port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        elif port in settings:
            lines.append(f"  reg {width}{port} = {settings[port]};")
        else:
            lines.append(f"  reg {width}{port} = '0;")
        connections.append(f"    .{port}({port})")
    msb, lsb = module.ranges.get(scan_in, (0, 0))

    # scan_out is sampled a quarter period after scan_in changes, and the
    # clocks rise a quarter period later
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  reg [{msb}:{lsb}] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer shift_file;",
        "",
        "  initial begin",
        f'    $readmemb("{pattern_path}", pattern);',
        f'    shift_file = $fopen("{shift_path}", "w");',
        f"    #{period};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {scan_in} = pattern[cycle];",
        f"      #{period / 4};",
        f'      $fwrite(shift_file, "%b\\n", {scan_out});',
        f"      #{period / 4};",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{period / 2};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "    $fclose(shift_file);",
        f'    $display("scan shift: %0d cycles simulated", {cycles});',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def model_modules(paths):
    names = set()
    for path in paths:
        try:
            with open(path) as handle:
                names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
        except OSError as error:
            raise ScanError(f"cannot read the model {path}: {error.strerror}")
    return names


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist.")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block the level holds")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--liberty", nargs="*", help="Liberty files for the cell models (default: the kit's SS views)")
    parser.add_argument("--clock", action="append", default=[], help="clock port, run at the shift period")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--exempt", action="append", default=[], help="glob of flops that may stay off the chains")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--extra", type=int, default=64, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--simulator", help="command with {files}, {top} and {dir}; without it only the trace runs")
    parser.add_argument("--out", required=True, help="folder for the models, testbench and logs")
    args = parser.parse_args()

    try:
        return run(args)
    except (ScanError, NetlistError) as error:
        print(f"scan shift: FAIL: {error}")
        return 1


def run(args):
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    modules = {}
    for path in [args.netlist] + args.block:
        netlist = Netlist(path)
        for name, module in netlist.modules.items():
            if name in modules:
                raise ScanError(f"module {name} is defined twice")
            modules[name] = module
    if args.top not in modules:
        raise ScanError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]

    used = {}
    for name, module in modules.items():
        for master, pins in module.instances.values():
            used.setdefault(master, False)
            used[master] |= any(pins.values())
    provided = model_modules(args.model)
    wanted = {master for master in used if master not in modules and master not in provided}
    cells = read_liberty(args.liberty or kit_liberty(), wanted)
    physical = set()
    for master in sorted(wanted - set(cells)):
        if used[master] or not is_physical(master):
            raise ScanError(f"no Liberty cell or model for {master}")
        physical.add(master)

    design = Design(modules, cells, args.scan_in, args.scan_out)
    starts = design.chain_ports(args.top, args.scan_in)
    if not starts:
        raise ScanError(f"{args.top} has no {args.scan_in} port")
    failed = False
    chains = []
    for start in starts:
        try:
            members, inverted, end = design.trace(args.top, start)
            expected = start.replace(args.scan_in, args.scan_out, 1)
            if end != expected:
                raise ScanError(f"the chain from {start} ends at {end}, not {expected}")
        except ScanError as error:
            print(f"chain {start}: FAIL: {error}")
            failed = True
            continue
        chains.append((start, members, inverted))
        print(f"chain {start}: {plural(len(members), 'flop')}, {'inverting' if inverted else 'non-inverting'}")

    on_chain = {member for _, members, _ in chains for member in members}
    off_chain = [(name, master) for name, master in design.sequential(args.top) if name not in on_chain]
    unlisted = 0
    for name, master in off_chain:
        listed = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exempt)
        print(f"off chain: {name} ({master}) {'listed exception' if listed else 'FAIL'}")
        unlisted += not listed
    print(f"off chain: {plural(len(off_chain), 'flop')}, {unlisted} not listed")
    failed |= unlisted > 0

    # a broken chain leaves nothing to compare
    if len(chains) < len(starts):
        print("scan shift: FAIL (trace)")
        return 1

    if args.simulator is None:
        print("scan shift: no simulation asked for, chains traced only")
        print(f"scan shift: {'FAIL' if failed else 'PASS'} (trace)")
        return 1 if failed else 0

    # models and testbench
    settings = {}
    for item in args.set:
        port, _, value = item.partition("=")
        if port not in top.directions or top.directions[port] != "input":
            raise ScanError(f"{args.top} has no input {port}")
        settings[port] = value
    for clock in args.clock:
        if top.directions.get(clock) != "input":
            raise ScanError(f"{args.top} has no clock input {clock}")

    models_path = os.path.join(out, "cells.v")
    with open(models_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for master in sorted(cells):
            handle.write(cell_model(cells[master]))
        for master in sorted(physical):
            handle.write(empty_model(master))

    width = len(design.chain_ports(args.top, args.scan_in))
    longest = max(len(members) for _, members, _ in chains)
    cycles = longest + args.extra
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_path = os.path.join(out, "pattern.txt")
    shift_path = os.path.join(out, "shift.txt")
    with open(pattern_path, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in row) + "\n")
    if os.path.exists(shift_path):
        os.remove(shift_path)

    bench_path = os.path.join(out, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(testbench(top, args.clock, settings, args.scan_in, args.scan_out, cycles, args.period,
                               pattern_path, shift_path))

    files_path = os.path.join(out, "files.f")
    with open(files_path, "w") as handle:
        for path in [models_path] + [os.path.abspath(path) for path in args.model + args.block + [args.netlist]] + [bench_path]:
            handle.write(path + "\n")

    # simulation
    command = args.simulator.format(files=shlex.quote(files_path), top="scan_shift_tb", dir=shlex.quote(out))
    log_path = os.path.join(out, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise ScanError(f"the simulation exited with {status}, see {log_path}")
    try:
        with open(shift_path) as handle:
            rows = [line.strip() for line in handle if line.strip()]
    except OSError:
        raise ScanError(f"the simulation wrote no {shift_path}, see {log_path}")
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise ScanError(f"{shift_path} has {len(rows)} rows of {cycles}, or rows of the wrong width")

    # The pattern file, the port and %b all run from the most significant
    # bit, so a chain's column is its place in the port.
    for column, (start, members, inverted) in enumerate(chains):
        length = len(members)
        wrong = []
        for cycle in range(length, cycles):
            seen = rows[cycle][column]
            expected = str(pattern[cycle - length][column] ^ int(inverted))
            if seen != expected:
                wrong.append((cycle, seen, expected))
        compared = cycles - length
        if wrong:
            failed = True
            cycle, seen, expected = wrong[0]
            print(f"shift {start}: FAIL, {len(wrong)} of {compared} bits wrong, first in cycle {cycle} ({seen} for {expected})")
        else:
            print(f"shift {start}: pass, {compared} bits out as shifted in after {plural(length, 'cycle')}")

    print(f"scan shift: {'FAIL' if failed else 'PASS'} ({len(chains)} chains, {cycles} cycles at {args.period:g} ns)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
