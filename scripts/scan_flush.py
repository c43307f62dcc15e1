#!/usr/bin/env python3
"""Scan chains of a routed netlist, the simulation harness around it, and the flush verdict."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_LENGTH_MAX = 512
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            found.append(match.group())
    return found


def constant_bits(token):
    if "'" not in token:
        return [f"'{bit}" for bit in format(int(token), "032b")]
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if base == 10:
        text = format(int(digits), "b")
    else:
        width = {2: 1, 8: 3, 16: 4}[base]
        text = "".join(digit * width if digit in "xXzZ?" else format(int(digit, base), f"0{width}b")
                       for digit in digits)
    size = int(size) if size else len(text)
    text = text.rjust(size, "0")[-size:]
    return [f"'{bit.lower()}" for bit in text]


class Parser:
    def __init__(self, text):
        self.tokens = tokens(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            found = []
            while True:
                found += self.expression(module)
                if self.take() == "}":
                    return found
        token = self.peek()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",",):
                    module.port_order.append(token[1:] if token.startswith("\\") else token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.identifier()
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                cell = token[1:] if token.startswith("\\") else token
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        mark = self.take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                name = self.identifier()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


def cell_directions(paths):
    """Pin directions of every cell model, by module name."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, rest = match.groups()
            header, _, body = rest.partition(";")
            pins = {}
            direction = None
            for item in re.split(r"[(),]", header):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]", "", item))
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if direction and words:
                    pins[words[-1]] = direction
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                for item in names.split(","):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]", "", item))
                    if words:
                        pins[words[-1]] = direction
            directions[name] = pins
    return directions


# chain tracing
class Chains:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.tables = {}
        self.members = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        return self.directions.get(cell, {}).get(pin)

    def drivers(self, name, errors):
        """The source of every driven net of a module: an assign, or an output pin and its bit."""
        module = self.modules[name]
        driver = {}
        for target, source in module.assigns:
            for net, origin in zip(target, source):
                driver[net] = ("assign", origin)
        undefined = set()
        for index, (cell, instance, pins) in enumerate(module.instances):
            for pin, nets in pins.items():
                direction = self.pin_direction(cell, pin)
                if direction is None:
                    undefined.add(cell)
                elif direction == "output":
                    width = len(nets)
                    for position, net in enumerate(nets):
                        driver[net] = ("cell", index, pin, width - 1 - position)
        for cell in sorted(undefined):
            errors.append(f"{name}: no model gives the pins of {cell}")
        return driver

    def table(self, name, errors):
        """Chains of one module: for each scan_out bit, its scan_in bit, length and inversions."""
        if name in self.tables:
            return self.tables[name]
        module = self.modules[name]
        for cell, _, _ in module.instances:
            if cell in self.modules and cell not in self.tables:
                self.table(cell, errors)

        driver = self.drivers(name, errors)
        scan_in = module.bits("scan_in") if "scan_in" in module.ports else []
        scan_out = module.bits("scan_out") if "scan_out" in module.ports else []
        scan_in_index = {net: position for position, net in enumerate(reversed(scan_in))}

        def back(net, cycles, inversions, visited):
            """From a net back through buffers, flops and partitions to a scan_in bit."""
            for _ in range(64 * CHAIN_LENGTH_MAX):
                if net in scan_in_index:
                    return scan_in_index[net], cycles, inversions
                source = driver.get(net)
                if source is None:
                    raise LookupError(f"net {net} has no driver")
                if source[0] == "assign":
                    net = source[1]
                    continue
                _, index, pin, bit = source
                cell, instance, pins = module.instances[index]
                if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                    if not pins.get("A"):
                        raise LookupError(f"the input of {instance} is open")
                    inversions += bool(INVERTER_CELL.match(cell))
                    net = pins["A"][0]
                elif SCAN_CELL.match(cell) and pin == "QN":
                    if instance in visited:
                        raise LookupError(f"loop through {instance}")
                    if not pins.get("SI"):
                        raise LookupError(f"the scan input of {instance} is open")
                    visited.append(instance)
                    cycles += 1
                    inversions += 1
                    net = pins["SI"][0]
                elif cell in self.tables and pin == "scan_out":
                    inner = self.tables[cell].get(bit)
                    if inner is None:
                        raise LookupError(f"scan_out[{bit}] of {instance} is on no chain")
                    inner_in, inner_cycles, inner_inversions = inner
                    cycles += inner_cycles
                    inversions += inner_inversions
                    nets = pins.get("scan_in", [])
                    if len(nets) <= inner_in:
                        raise LookupError(f"scan_in[{inner_in}] of {instance} is open")
                    net = nets[len(nets) - 1 - inner_in]
                else:
                    raise LookupError(f"net {net} comes from pin {pin} of {instance} ({cell})")
            raise LookupError(f"no scan input behind {net}")

        table = {}
        members = {}
        on_chain = {}
        for bit, net in enumerate(reversed(scan_out)):
            visited = []
            try:
                first, cycles, inversions = back(net, 0, 0, visited)
            except LookupError as fault:
                errors.append(f"{name}: chain {bit} is broken: {fault}")
                continue
            if first != bit:
                errors.append(f"{name}: scan_out[{bit}] is fed from scan_in[{first}]")
            table[bit] = (first, cycles, inversions % 2)
            members[bit] = visited
            for flop in visited:
                if flop in on_chain:
                    errors.append(f"{name}: {flop} is on chains {on_chain[flop]} and {bit}")
                on_chain[flop] = bit
        flops = [instance for cell, instance, _ in module.instances if SCAN_CELL.match(cell)]
        missing = [flop for flop in flops if flop not in on_chain]
        if missing:
            errors.append(f"{name}: {len(missing)} scan registers on no chain, such as {missing[0]}")
        self.tables[name] = table
        self.members[name] = members
        return table


def command_chains(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {' '.join(args.netlist)}")
    errors = []
    table = Chains(modules, cell_directions(args.models)).table(args.top, errors)
    width = modules[args.top].width("scan_out")
    lines = []
    for bit in range(width):
        if bit in table:
            first, cycles, inversions = table[bit]
            lines.append(f"chain {bit} registers {cycles} inverted {inversions}")
            if cycles > CHAIN_LENGTH_MAX:
                errors.append(f"{args.top}: chain {bit} holds {cycles} registers, over {CHAIN_LENGTH_MAX}")
            if cycles == 0:
                errors.append(f"{args.top}: chain {bit} holds no register")
    Path(args.out).write_text("\n".join(lines) + "\n")
    lengths = [table[bit][1] for bit in table]
    if lengths:
        print(f"scan: {args.top} has {len(table)} chains of {width}, {min(lengths)} to {max(lengths)} registers,"
              f" {sum(lengths)} in all")
    for error in errors:
        print(f"scan: {error}")
    return 1 if errors else 0


# simulation harness
def command_harness(args):
    module = read_netlists([args.netlist])[args.top]
    design = json.loads(Path(args.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    periods = [float(clock["period_ns"]) for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    reset_ports = {reset["port"]: (position, reset["active"]) for position, reset in enumerate(resets)}
    controls = args.control or []

    lines = [f"// Made by scripts/scan_flush.py harness from the netlist of {args.top}.", ""]
    lines.append(f"localparam int CLOCKS = {len(clocks)};")
    lines.append("localparam real CLOCK_PERIOD_NS [CLOCKS] = '{" + ", ".join(f"{period}" for period in periods) + "};")
    lines.append(f"localparam int RESETS = {len(resets)};")
    lines.append(f"localparam int CHAINS = {module.width('scan_in')};")
    lines.append("")
    lines.append("logic [CLOCKS-1:0] clock;")
    lines.append("logic [RESETS-1:0] reset_active;")
    lines.append("logic scan_en;")
    lines.append("logic scan_mode;")
    lines.append("logic [CHAINS-1:0] scan_in;")
    lines.append("logic [CHAINS-1:0] scan_out;")
    outputs = [port for port in module.port_order if module.ports.get(port) == "output" and port != "scan_out"]
    for port in outputs:
        width = module.width(port)
        lines.append(f"logic {f'[{width - 1}:0] ' if port in module.ranges else ''}{port};")
    lines.append("")

    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in clocks:
            source = f"clock[{clocks.index(port)}]"
        elif port in reset_ports:
            position, active = reset_ports[port]
            source = f"{'!' if active == 'low' else ''}reset_active[{position}]"
        elif port in ("scan_en", "scan_mode", "scan_in", "scan_out") or direction == "output":
            source = port
        else:
            source = "'0"
        connections.append(f"  .{port} ({source})")
    lines.append(f"{args.top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

    missing = [port for port in controls if module.ports.get(port) != "output"]
    if missing:
        sys.exit(f"harness: {args.top} has no output {' '.join(missing)}")
    lines.append(f"localparam int CONTROLS = {len(controls)};")
    lines.append("")
    lines.append("// control outputs that are unknown now, each reported by name")
    lines.append("function automatic int unknown_controls(input bit report);")
    lines.append("  int count = 0;")
    for port in controls:
        lines.append(f"  if ($isunknown({port})) begin")
        lines.append("    count++;")
        lines.append(f"    if (report) $display(\"XPROP unknown {port} = %b\", {port});")
        lines.append("  end")
    lines.append("  return count;")
    lines.append("endfunction")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


# cell models of every flavour in use
def command_models(args):
    text = "".join(Path(path).read_text() for path in args.kit)
    with open(args.out, "w") as out:
        out.write(f"// Made by scripts/scan_flush.py models from {' '.join(Path(path).name for path in args.kit)}.\n")
        for flavour in args.flavour:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    return 0


# verdict of one flush
def command_check(args):
    expected = {}
    if Path(args.chains).exists():
        for line in Path(args.chains).read_text().splitlines():
            words = line.split()
            expected[int(words[1])] = (int(words[3]), int(words[5]))
    sent = []
    seen = []
    done = False
    if not Path(args.log).exists():
        print(f"scan: no simulation log {args.log}")
        return 1
    for line in Path(args.log).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "SHIFT" and words[2] == "IN" and words[4] == "OUT":
            sent.append(words[3][::-1])
            seen.append(words[5][::-1])
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or not sent:
        print(f"scan: the simulation did not finish its shift ({len(sent)} cycles in {args.log})")
        return 1

    # The delay and polarity of each chain are found from the simulation alone, then compared with
    # the trace.
    cycles = len(sent)
    width = len(sent[0])
    if any(len(row) != width for row in sent + seen):
        print(f"scan: the shift lines of {args.log} differ in width")
        return 1
    failures = 0
    lengths = []
    for bit in range(width):
        source = [int(row[bit]) for row in sent]
        result = "".join(row[bit] for row in seen)
        known = max(result.rfind("x"), result.rfind("z")) + 1
        found = None
        for delay in range(max(1, known), cycles - args.overlap + 1):
            inverted = int(result[delay]) ^ source[0]
            if all(int(result[time]) ^ source[time - delay] == inverted for time in range(delay, cycles)):
                found = (delay, inverted)
                break

        def spelt(delivery):
            return f"{delivery[0]} cycles {'inverted' if delivery[1] else 'true'}"

        if found is None:
            print(f"scan: chain {bit} does not deliver the pattern (last outputs {result[-24:]})")
        elif bit not in expected:
            print(f"scan: chain {bit} delivers after {spelt(found)}, but its trace is broken")
        elif found != expected[bit]:
            print(f"scan: chain {bit} delivers after {spelt(found)}, traced {spelt(expected[bit])}")
        else:
            lengths.append(found[0])
            continue
        failures += 1
    if any(bit >= width for bit in expected):
        print(f"scan: {width} chains simulated, {len(expected)} traced")
        failures += 1
    print(f"scan flush: {len(lengths)} of {width} chains deliver {cycles} random bits with the traced delay"
          " and polarity" + (f", {min(lengths)} to {max(lengths)} cycles" if lengths else ""))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="trace every chain of a netlist")
    chains.add_argument("--top", required=True)
    chains.add_argument("--models", nargs="+", default=[], help="cell models, for pin directions")
    chains.add_argument("--out", required=True)
    chains.add_argument("netlist", nargs="+", help="the level's netlist, then its partitions'")

    harness = commands.add_parser("harness", help="the design instance for a testbench")
    harness.add_argument("--top", required=True)
    harness.add_argument("--design", required=True, help="the level's design description")
    harness.add_argument("--control", nargs="*", help="outputs that must be known after reset")
    harness.add_argument("--out", required=True)
    harness.add_argument("netlist")

    models = commands.add_parser("models", help="cell models under each flavour's name")
    models.add_argument("--flavour", nargs="+", default=["R", "L", "SL"])
    models.add_argument("--out", required=True)
    models.add_argument("kit", nargs="+")

    check = commands.add_parser("check", help="compare a flush with the traced chains")
    check.add_argument("--overlap", type=int, default=64, help="fewest bits compared on a chain")
    check.add_argument("chains")
    check.add_argument("log")

    args = parser.parse_args()
    return {"chains": command_chains, "harness": command_harness, "models": command_models,
            "check": command_check}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
