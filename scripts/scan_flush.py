#!/usr/bin/env python3
"""Scan chains of a stitched netlist, for the flush testbench"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    print(f"scan_flush.py: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = defaultdict(list)
        self.readers = defaultdict(list)
        self.driver = {}

    def bits(self, expression):
        """Net bits of a connection, most significant first"""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.bits(part)
            return bits
        if expression.startswith("\\"):
            return [expression.rstrip()]
        if re.match(r"^\d*'[bBhHdD]", expression):
            width, _, value = expression.partition("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            width = int(width) if width else 1
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", expression)
        if not match:
            fail(f"{self.name}: cannot read the connection {expression!r}")
        name, high, low = match.groups()
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        elif low is None:
            return [f"{name}[{high}]"]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path, modules):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = 0
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        module.ports = [name.strip() for name in match.group(2).split(",") if name.strip()]
        read_body(module, match.group(3))
        modules[module.name] = module
        found += 1
    if not found:
        fail(f"{path} holds no module")


def read_body(module, body):
    statements = split_statements(body)
    pending = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire"):
            match = re.match(r"^\w+\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, re.S)
            high, low, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if high is not None:
                    module.ranges[name] = (int(high), int(low))
                if word != "wire":
                    module.direction[name] = word
        elif word == "assign":
            match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                fail(f"{module.name}: cannot read {statement[:80]!r}")
            pending.append(match.groups())
        else:
            match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{module.name}: cannot read {statement[:80]!r}")
            master, name, connections = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.\s*([A-Za-z_][\w$]*)\s*\(([^()]*)\)", connections):
                pins[pin] = expression
            module.instances.append([master, name, pins])

    # Aliases of assign statements, read in both directions
    for left, right in pending:
        left_bits, right_bits = module.bits(left), module.bits(right)
        if len(left_bits) != len(right_bits):
            fail(f"{module.name}: assign {left} = {right} has unequal widths")
        for target, source in zip(left_bits, right_bits):
            module.aliases[source].append(target)
            module.driver[target] = ("assign", source)


def split_statements(body):
    """Statements of a module body, where escaped names may hold semicolons"""
    statements, index = [], 0
    length = len(body)
    start = 0
    while index < length:
        char = body[index]
        if char == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index])
            start = index + 1
        index += 1
    statements.append(body[start:])
    return statements


def connect(modules):
    """Expand the pins of every instance to bits and index readers and drivers"""
    for module in modules.values():
        for entry in module.instances:
            master, name, pins = entry
            child = modules.get(master)
            expanded = {}
            for pin, expression in pins.items():
                bits = module.bits(expression)
                if child and pin in child.ranges:
                    high, low = child.ranges[pin]
                    step = -1 if high >= low else 1
                    pin_bits = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                elif len(bits) > 1:
                    # Bus pins of macros, most significant first
                    pin_bits = [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                else:
                    pin_bits = [pin]
                if len(bits) != len(pin_bits):
                    fail(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    expanded[pin_bit] = net
                    base = pin_bit.split("[")[0]
                    output = child.direction.get(base) == "output" if child else pin in CELL_OUTPUTS
                    if output:
                        module.driver[net] = ("pin", entry, pin_bit)
                    else:
                        module.readers[net].append((entry, pin_bit))
            entry[2] = expanded


def port_bits(module, name):
    if name not in module.direction:
        return []
    return module.bits(name)


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.clock_cache = {}

    def next_stops(self, module, net):
        """Chain elements that a net reaches through buffers, inverters and assigns"""
        stops, queue, seen = [], [(net, 0)], set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            base = current.split("[")[0]
            if module.direction.get(base) == "output" and base.startswith("scan_out"):
                stops.append(("port", current, parity))
            for alias in module.aliases.get(current, []):
                queue.append((alias, parity))
            for entry, pin in module.readers.get(current, []):
                master = entry[0]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        stops.append(("block", (entry, pin), parity))
                elif SCAN_FLOP.match(master):
                    if pin == "SI":
                        stops.append(("flop", entry, parity))
                elif BUFFER.match(master) and pin == "A" and "Y" in entry[2]:
                    queue.append((entry[2]["Y"], parity))
                elif INVERTER.match(master) and pin == "A" and "Y" in entry[2]:
                    queue.append((entry[2]["Y"], parity ^ 1))
        return stops

    def clock_port(self, module, net):
        """Input port that drives a clock net through buffers, inverters and clock
        gates, which the scan enable holds open in shift mode"""
        key = (module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        current = net
        for _ in range(64):
            base = current.split("[")[0]
            if module.direction.get(base) == "input":
                break
            driver = module.driver.get(current)
            if driver is None:
                current = None
                break
            if driver[0] == "assign":
                current = driver[1]
                continue
            entry = driver[1]
            if CLOCK_GATE.match(entry[0]):
                current = entry[2].get("CLK")
                continue
            if not (BUFFER.match(entry[0]) or INVERTER.match(entry[0])):
                current = None
                break
            current = entry[2].get("A")
        self.clock_cache[key] = current
        return current

    def trace(self, module, start, path):
        """Follow one chain from an input bit to a scan output bit of the module"""
        length, parity, clocks = 0, 0, set()
        net = start
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = f"{path}{net}"
                if not stops:
                    fail(f"the chain from {path}{start} ends at {where} after {length} flops")
                fail(f"the chain from {path}{start} forks at {where} into {len(stops)} branches")
            kind, stop, step_parity = stops[0]
            parity ^= step_parity
            if kind == "port":
                return length, parity, stop, clocks
            if kind == "flop":
                clock = self.clock_port(module, stop[2].get("CLK", ""))
                if clock is None:
                    fail(f"no input port clocks {path}{stop[1]}")
                clocks.add(clock)
                length += 1
                # The flop stores SI and drives its complement on QN
                if "QN" in stop[2]:
                    parity ^= 1
                    net = stop[2]["QN"]
                else:
                    net = stop[2]["Q"]
                continue
            entry, pin = stop
            child = self.modules[entry[0]]
            inner_length, inner_parity, inner_end, inner_clocks = self.trace(child, pin, f"{path}{entry[1]}/")
            length += inner_length
            parity ^= inner_parity
            for clock in inner_clocks:
                outer = self.clock_port(module, entry[2].get(clock, ""))
                if outer is None:
                    fail(f"no input port drives {path}{entry[1]}/{clock}")
                clocks.add(outer)
            if inner_end not in entry[2]:
                fail(f"{path}{entry[1]}/{inner_end} is not connected")
            net = entry[2][inner_end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then those of its blocks")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value, such as an inactive reset")
    parser.add_argument("--out", required=True, help="folder for the chain list and the wrapper")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        print(f"scan_flush.py: reading {path}")
        read_netlist(path, modules)
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(args.netlist)}")
    connect(modules)
    top = modules[args.top]

    # Trace every chain from its scan input
    scan_in = port_bits(top, "scan_in")
    scan_out = port_bits(top, "scan_out")
    if not scan_in or len(scan_in) != len(scan_out):
        fail(f"{args.top} needs scan_in and scan_out ports of one width")
    tracer = Tracer(modules)
    chains = []
    for start in reversed(scan_in):
        index = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else 0
        print(f"scan_flush.py: tracing the chain from {start}")
        length, parity, end, clocks = tracer.trace(top, start, "")
        if end != f"scan_out[{index}]" and not (end == "scan_out" and index == 0):
            fail(f"the chain from {start} ends at {end}")
        if len(clocks) != 1:
            fail(f"the chain from {start} mixes the clocks {', '.join(sorted(clocks))}")
        chains.append((index, length, parity, clocks.pop()))
    chains.sort()
    if any(index != number for number, (index, *_rest) in enumerate(chains)):
        fail("the scan ports are not numbered from 0")

    clock_ports = sorted({clock for *_rest, clock in chains})
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  clock")
    for index, length, parity, clock in chains:
        print(f"{index:>5} {length:>6} {'yes' if parity else 'no':>7}  {clock}")
    print(f"scan_flush.py: {len(chains)} chains, {sum(chain[1] for chain in chains)} flops")

    # Hold every other input, resets at their inactive level and the rest low
    holds = {}
    for hold in args.hold:
        name, _, value = hold.partition("=")
        if name not in top.direction or top.direction[name] != "input":
            fail(f"{args.top} has no input {name} to hold")
        holds[name] = value
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = ", ".join(args.netlist)
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port in clock_ports:
            connections.append(f".{port}(clock[{clock_ports.index(port)}])")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            level = "'1" if holds.get(port, "0") == "1" else "'0"
            connections.append(f".{port}({level})")
        else:
            connections.append(f".{port}()")
    wrapper = [f"// Generated by scripts/scan_flush.py from {source}",
               "module scan_flush_dut (",
               f"  input  logic [{len(clock_ports) - 1}:0] clock,",
               "  input  logic scan_en,",
               f"  input  logic [{len(chains) - 1}:0] scan_in,",
               f"  output logic [{len(chains) - 1}:0] scan_out",
               ");",
               f"  {args.top} dut (",
               "    " + ",\n    ".join(connections),
               "  );",
               "endmodule", ""]
    (out / "scan_flush_dut.sv").write_text("\n".join(wrapper))

    def listed(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    header = [f"// Generated by scripts/scan_flush.py from {source}",
              f"localparam int CHAINS = {len(chains)};",
              f"localparam int CLOCKS = {len(clock_ports)};",
              f"localparam int LENGTH [CHAINS] = {listed(chain[1] for chain in chains)};",
              f"localparam bit INVERTS [CHAINS] = {listed(chain[2] for chain in chains)};",
              f"localparam int CLOCK [CHAINS] = {listed(clock_ports.index(chain[3]) for chain in chains)};",
              f"localparam int LONGEST = {max(chain[1] for chain in chains)};",
              f"localparam string CLOCK_NAMES [CLOCKS] = {listed(chr(34) + name + chr(34) for name in clock_ports)};",
              ""]
    (out / "scan_chains.svh").write_text("\n".join(header))
    print(f"scan_flush.py: wrote {out / 'scan_chains.svh'} and {out / 'scan_flush_dut.sv'}")


if __name__ == "__main__":
    main()
