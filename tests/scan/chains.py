#!/usr/bin/env python3
"""Scan chains of a gate-level netlist"""

import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

# cells that a chain may pass, by master name
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_[A-Z]+$")
LOCKUP_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[A-Z]+$")
OTHER_SEQUENTIAL = re.compile(r"^(SDFL|DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_[A-Z]+$")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        found = []
        for port in self.port_order:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("netlist ends early")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} near token {self.position}")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected a module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take())
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise NetlistError(f"{module.name}: parameters on an instance of {master}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # An expression gives its bits, most significant first.
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhH])([0-9a-fA-F_]+)", text)
    if not match:
        raise NetlistError(f"constant {text} is not binary or hexadecimal")
    width = int(match.group(1))
    digits = match.group(3).replace("_", "")
    value = int(digits, 2 if match.group(2) in "bB" else 16)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(tokenize(handle.read())).modules()
        for name in found:
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
        modules.update(found)
    return modules


class Connectivity:
    """Nets of one module, with assigns merged, and the pins on each."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.pins = {}
        self.instance_pins = {}
        for index, (master, name, pins) in enumerate(module.instances):
            child = modules.get(master)
            bit_pins = {}
            for pin, bits in pins.items():
                if child:
                    names = child.bits(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                if len(names) != len(bits):
                    raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(names)} bits, "
                                       f"connected to {len(bits)}")
                for pin_bit, net in zip(names, bits):
                    bit_pins[pin_bit] = net
                    self.pins.setdefault(self.find(net), []).append((index, pin_bit))
            self.instance_pins[index] = bit_pins
        self.ports = {}
        for direction in ("input", "output"):
            for bit in module.port_bits(direction):
                self.ports.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def net_of(self, index, pin):
        net = self.instance_pins[index].get(pin)
        return None if net is None else self.find(net)

    # Chain stops reached from a net through buffers and inverters. Other
    # loads are functional logic and are left behind.
    def stops(self, net, scan_in, scan_out):
        found = []
        pending = [(self.find(net), 0, 0)]
        seen = set()
        while pending:
            current, inversions, cells = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for direction, bit in self.ports.get(current, []):
                if direction == "output" and bit.startswith(scan_out + "["):
                    found.append(("port", bit, inversions, cells))
            for index, pin in self.pins.get(current, []):
                master, name, _ = self.module.instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, inversions, cells))
                elif LOCKUP_LATCH.match(master) and pin == "D":
                    found.append(("latch", index, inversions, cells))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    onward = self.net_of(index, "Y")
                    if onward is not None:
                        pending.append((onward, inversions + (1 if INVERTER.match(master) else 0), cells + 1))
                elif master in self.modules and pin.startswith(scan_in + "["):
                    found.append(("block", (index, pin), inversions, cells))
        return found


class Tracer:
    def __init__(self, modules, scan_in="scan_in", scan_out="scan_out"):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.connectivity = {}
        self.segments = {}

    def nets(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    # One chain from a scan input bit of a module to the scan output it reaches
    def segment(self, module_name, start):
        key = (module_name, start)
        if key in self.segments:
            return self.segments[key]
        nets = self.nets(module_name)
        module = nets.module
        result = {"flops": 0, "inversions": 0, "latches": 0, "buffers": 0, "blocks": [], "members": [],
                  "end": None, "error": None}
        net = nets.find(start)
        visited = set()
        last = start
        while True:
            stops = nets.stops(net, self.scan_in, self.scan_out)
            if len(stops) != 1:
                where = f"after {result['flops']} flops, at {last}"
                kind = "a break" if not stops else f"a fork into {len(stops)} stops"
                result["error"] = f"{kind} {where}"
                break
            kind, target, inversions, cells = stops[0]
            result["inversions"] += inversions
            result["buffers"] += cells
            if kind == "port":
                result["end"] = target
                break
            if kind == "block":
                index, pin = target
                master, name, _ = module.instances[index]
                if target in visited:
                    result["error"] = f"a loop back to {name}/{pin}"
                    break
                visited.add(target)
                inner = self.segment(master, pin)
                if inner["error"]:
                    result["error"] = f"inside {name}: {inner['error']}"
                    break
                result["flops"] += inner["flops"]
                result["inversions"] += inner["inversions"]
                result["latches"] += inner["latches"]
                result["buffers"] += inner["buffers"]
                result["blocks"].append(f"{name}/{pin}..{inner['end']}")
                last = f"{name}/{inner['end']}"
                net = nets.net_of(index, inner["end"])
                if net is None:
                    result["error"] = f"{name}/{inner['end']} is not connected"
                    break
                continue
            if target in visited:
                result["error"] = f"a loop back to {module.instances[target][1]}"
                break
            visited.add(target)
            master, name, _ = module.instances[target]
            last = name
            if kind == "flop":
                result["members"].append(name)
                result["flops"] += 1
                result["inversions"] += 1
                net = nets.net_of(target, "QN")
            else:
                result["latches"] += 1
                net = nets.net_of(target, "Q")
            if net is None:
                result["error"] = f"{name} drives nothing"
                break
        self.segments[key] = result
        return result

    # scan flops of a module and of every block below it
    def flop_count(self, module_name):
        total = 0
        for master, _, _ in self.modules[module_name].instances:
            if SCAN_FLOP.match(master):
                total += 1
            elif master in self.modules:
                total += self.flop_count(master)
        return total

    def other_sequential(self, module_name):
        found = {}
        for master, _, _ in self.modules[module_name].instances:
            if OTHER_SEQUENTIAL.match(master) and not LOCKUP_LATCH.match(master):
                found[master] = found.get(master, 0) + 1
            elif master in self.modules:
                for name, count in self.other_sequential(master).items():
                    found[name] = found.get(name, 0) + count
        return found


ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


# Clock port and case-analysis values of a shift-mode SDC. Sourced SDC files
# are read too; sourced Tcl files hold procedures, not constraints.
def shift_settings(sdc_path, clock=None, held=None):
    held = {} if held is None else held
    with open(sdc_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line.startswith("create_clock"):
                match = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
                if not match or clock is not None:
                    raise NetlistError(f"{sdc_path}:{number}: cannot take the shift clock from {line!r}")
                clock = match.group(1)
            elif line.startswith("set_case_analysis"):
                match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
                if not match:
                    raise NetlistError(f"{sdc_path}:{number}: cannot read {line!r}")
                held[match.group(2)] = int(match.group(1))
            elif line.startswith("source") and line.endswith(".sdc"):
                clock, held = shift_settings(os.path.join(ROOT, line.split()[1]), clock, held)
    return clock, held


def trace(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    for module in modules.values():
        for master, name, _ in module.instances:
            if master[0].islower() and master not in modules and master not in arguments.macro:
                raise NetlistError(f"{module.name}/{name}: no netlist for {master}")
    tracer = Tracer(modules)
    top = modules[arguments.top]
    inputs = [bit for bit in top.port_bits("input") if bit.startswith("scan_in[")]
    outputs = [bit for bit in top.port_bits("output") if bit.startswith("scan_out[")]
    if not inputs or len(inputs) != len(outputs):
        raise NetlistError(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs")

    chains = []
    for start in inputs:
        index = int(start[len("scan_in["):-1])
        result = tracer.segment(arguments.top, start)
        expected = f"scan_out[{index}]"
        error = result["error"]
        if error is None and result["end"] != expected:
            error = f"ends at {result['end']}, not {expected}"
        chains.append({"index": index, "length": result["flops"], "invert": result["inversions"] % 2,
                       "latches": result["latches"], "buffers": result["buffers"], "blocks": result["blocks"],
                       "members": result["members"], "error": error})
    chains.sort(key=lambda chain: chain["index"])

    failures = 0
    for chain in chains:
        through = f", through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        if chain["error"]:
            failures += 1
            print(f"FAIL chain {chain['index']}: {chain['error']}")
        else:
            print(f"chain {chain['index']}: {chain['length']} flops, {chain['latches']} lockup latches, "
                  f"{chain['buffers']} buffers and inverters, "
                  f"{'inverting' if chain['invert'] else 'not inverting'}{through}")
    on_chains = sum(chain["length"] for chain in chains if not chain["error"])
    total = tracer.flop_count(arguments.top)
    if not any(chain["error"] for chain in chains):
        if on_chains != total:
            failures += 1
            print(f"FAIL {total - on_chains} of {total} scan flops are on no chain")
        else:
            print(f"all {total} scan flops are on the chains")
    for master, count in sorted(tracer.other_sequential(arguments.top).items()):
        print(f"note: {count} {master} outside the chains")

    clock, held = shift_settings(arguments.sdc)
    if clock is None:
        raise NetlistError(f"{arguments.sdc}: no clock on a port")
    missing = [port for port in [clock, *held] if port not in top.directions]
    if missing:
        raise NetlistError(f"{arguments.sdc} names ports that {arguments.top} lacks: {' '.join(missing)}")
    with open(arguments.out + "/chains.json", "w") as handle:
        json.dump({"top": arguments.top, "chains": chains}, handle, indent=1)
    write_bench(top, clock, held, chains, arguments.out)
    print(f"shift clock {clock}, held " + ", ".join(f"{port}={value}" for port, value in held.items()))
    return failures


# The design's instance for the testbench, with the held inputs tied and
# every other input taken from a stimulus word that changes each cycle. The
# run is twice the longest chain and a margin, so that every chain returns
# more bits than it holds.
def write_bench(top, clock, held, chains, out):
    connections = []
    offset = 0
    for port in top.port_order:
        width = len(top.bits(port))
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port == clock:
            connections.append(f".{port}(shift_clock)")
        elif port in held:
            connections.append(f".{port}({width}'d{held[port]})")
        elif top.directions[port] == "input":
            connections.append(f".{port}(stimulus[{offset + width - 1}:{offset}])")
            offset += width
        else:
            connections.append(f".{port}()")
    longest = max([chain["length"] for chain in chains if not chain["error"]], default=0)
    with open(out + "/chains.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int STIMULUS_BITS = {max(offset, 1)};\n")
        handle.write(f"localparam int CYCLES = {2 * longest + 64};\n")
    with open(out + "/dut.svh", "w") as handle:
        handle.write(f"{top.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def check(arguments):
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    rows = []
    finished = None
    with open(arguments.log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["shift", "end"]:
                finished = int(fields[2])
            elif fields[:1] == ["shift"]:
                _, cycle, scan_in, scan_out = fields
                if int(cycle) != len(rows):
                    print(f"FAIL cycle {cycle} out of order in {arguments.log}")
                    return 1
                rows.append((scan_in[::-1], scan_out[::-1]))
    count = len(chains)
    if finished is None or finished != len(rows):
        print(f"FAIL the shift in {arguments.log} did not finish")
        return 1
    if any(len(row[0]) != count or len(row[1]) != count for row in rows):
        print(f"FAIL {arguments.log} does not hold {count} chains")
        return 1

    failures = 0
    for chain in chains:
        index = chain["index"]
        if chain["error"]:
            failures += 1
            print(f"FAIL chain {index}: not traced ({chain['error']})")
            continue
        length = chain["length"]
        invert = chain["invert"]
        window = len(rows) - length
        if window <= length:
            failures += 1
            print(f"FAIL chain {index}: {len(rows)} cycles are too few for {length} flops")
            continue
        unknown = 0
        wrong = 0
        first = None
        for cycle in range(length, len(rows)):
            sent = rows[cycle - length][0][index]
            seen = rows[cycle][1][index]
            if seen not in "01":
                unknown += 1
            elif sent not in "01" or int(seen) != int(sent) ^ invert:
                wrong += 1
            else:
                continue
            if first is None:
                first = cycle
        if unknown or wrong:
            failures += 1
            print(f"FAIL chain {index}: {length} flops, {wrong} mismatches and {unknown} unknown bits "
                  f"in {window} cycles, first at cycle {first}")
        else:
            print(f"pass chain {index}: {length} flops, {window} bits back after exactly {length} cycles"
                  f"{', inverted' if invert else ''}")
    return failures


# Mutants of a netlist for the check's own test, each made on one chain
def mutate(arguments):
    with open(arguments.chains) as handle:
        chains = [chain for chain in json.load(handle)["chains"] if not chain["error"]]
    with open(arguments.netlist) as handle:
        text = handle.read()
    members = [chain["members"] for chain in chains if len(chain["members"]) >= 4]
    if not members:
        raise NetlistError("no chain of at least four flops in the top netlist to mutate")
    members = max(members, key=len)
    middle = len(members) // 2
    first, second = members[middle], members[middle + 2]

    def pin_span(instance, pin):
        head = re.search(r"\s" + re.escape(escape(instance)) + r"\s*\(", text)
        if not head:
            raise NetlistError(f"instance {instance} not found")
        match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, head.end())
        return match.start(1), match.end(1)

    if arguments.kind == "cut":
        start, end = pin_span(first, "SI")
        text = text[:start] + "1'b0" + text[end:]
        change = f"{first}/SI tied low"
    elif arguments.kind == "swap":
        spans = sorted([pin_span(first, "SI"), pin_span(second, "SI")])
        (a_start, a_end), (b_start, b_end) = spans
        a_net, b_net = text[a_start:a_end], text[b_start:b_end]
        text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
        change = f"scan inputs of {first} and {second} exchanged"
    else:
        start, end = pin_span(first, "SE")
        text = text[:start] + "1'b0" + text[end:]
        change = f"{first}/SE tied low"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"mutant {arguments.kind}: {change}")
    return 0


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name + " "


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--top", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--macro", action="append", default=[])
    command.add_argument("netlist", nargs="+")
    command = commands.add_parser("check")
    command.add_argument("chains")
    command.add_argument("log")
    command = commands.add_parser("mutate")
    command.add_argument("--kind", choices=["cut", "swap", "enable"], required=True)
    command.add_argument("chains")
    command.add_argument("netlist")
    command.add_argument("out")
    arguments = parser.parse_args()
    try:
        failures = {"trace": trace, "check": check, "mutate": mutate}[arguments.command](arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
