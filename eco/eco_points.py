#!/usr/bin/env python3
"""Nets of the routed top that the ECO masks, found by simulation."""
import argparse
import gzip
import random
import re
import sys

SLICES = 8
BANKS = 8
COPIES = 4


def fail(message):
    sys.exit(f"eco_points.py: {message}")


def read_liberty(paths):
    """Pin directions and output functions of every cell in the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        cell = pin = None
        with handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell is not None:
                    pin = cell.setdefault(match.group(1), [None, None])
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None and pin[0] is None:
                    pin[0] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None and pin[1] is None:
                    pin[1] = match.group(1)
    return cells


def bits_of(connection):
    """Nets of a connection, least significant bit first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [bit.strip() for bit in reversed(connection[1:-1].split(","))]
    return [connection]


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module {top} in {path}")
    body = module.group(2)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {pin: net for pin, net in re.findall(r"\.(\w+)\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins)}
        instances[name.lstrip("\\")] = (master, connections)
    aliases = {left.strip(): right.strip() for left, right in re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?);", body)}
    return instances, aliases


class Netlist:
    def __init__(self, instances, aliases, cells):
        self.aliases = aliases
        self.gates = {}
        self.loads = {}
        self.register_inputs = []
        self.block_inputs = []
        for name, (master, connections) in instances.items():
            pins = cells.get(master)
            if pins is None:
                if connections:
                    fail(f"no Liberty cell {master} for {name}")
                continue
            outputs = [pin for pin in connections if pins.get(pin, [None])[0] == "output"]
            functions = {pin: pins[pin][1] for pin in outputs}
            sequential = any(function and re.search(r"\bI?Q", function) for function in functions.values())
            boxed = any(function is None for function in functions.values())
            for pin, net in connections.items():
                direction = pins.get(pin, [None])[0]
                for bit in bits_of(net):
                    if direction == "output":
                        continue
                    self.loads[bit] = self.loads.get(bit, 0) + 1
                    if sequential and pin != "CLK":
                        self.register_inputs.append((name, pin, bit))
                    elif boxed and direction == "input":
                        self.block_inputs.append((name, pin, bit))
            if not sequential and not boxed:
                for pin in outputs:
                    # Tie cells give constants, and -1 stands for all ones
                    function = functions[pin].replace("!", "~").replace("*", "&").replace("+", "|")
                    function = "-1" if function.strip() == "1" else function
                    inputs = [input_pin for input_pin in connections if input_pin not in outputs
                              and re.search(r"\b%s\b" % input_pin, functions[pin])]
                    self.gates[connections[pin]] = (compile(function, pin, "eval"), inputs, connections, name)

    def fanin(self, net):
        gate = self.gates.get(net)
        return [gate[2][pin] for pin in gate[1]] if gate else []


def simulate(netlist, sources, width, hooks=None):
    """Values of every net from the source values, with hooks that change a net's value."""
    mask = (1 << width) - 1
    values = dict(sources)
    hooks = hooks or {}

    def value(net):
        net = netlist.aliases.get(net, net)
        if net in values:
            return values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            gate = netlist.gates.get(top)
            if gate is None:
                fail(f"net {top} has no value and no driver")
            code, inputs, connections, _ = gate
            missing = [connections[pin] for pin in inputs if connections[pin] not in values
                       and connections[pin] not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            environment = {pin: value(connections[pin]) for pin in inputs}
            result = eval(code, {}, environment) & mask
            if top in hooks:
                result = hooks[top](result) & mask
            values[top] = result
            stack.pop()
        return values[net]

    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the base database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells and blocks")
    parser.add_argument("--top", default="lpm_top")
    parser.add_argument("--out", required=True, help="Tcl file of the points")
    parser.add_argument("--width", type=int, default=1024, help="random vectors in each run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--leave-out", default="", help="a point to leave unmasked, which must fail the check")
    args = parser.parse_args()

    random.seed(args.seed)
    width = args.width
    mask = (1 << width) - 1
    cells = read_liberty(args.lib)
    instances, aliases = read_netlist(args.netlist, args.top)
    netlist = Netlist(instances, aliases, cells)
    print(f"eco_points.py: {len(instances)} instances, {len(netlist.gates)} gate outputs, "
          f"{len(netlist.register_inputs)} register inputs")

    # Find the named ends
    def slice_bits(slice_index, pin):
        name = f"u_slice_{slice_index}"
        if name not in instances:
            fail(f"no instance {name}")
        connection = instances[name][1].get(pin)
        if connection is None:
            fail(f"{name} has no pin {pin}")
        return bits_of(connection)

    def register_output(pattern):
        found = [name for name in instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} registers match {pattern}")
        return instances[found[0]][1]["QN"]

    valid = [slice_bits(s, "bank_req_valid")[0] for s in range(SLICES)]
    bank = [slice_bits(s, "bank_req_bank") for s in range(SLICES)]
    grant = [slice_bits(s, "bank_grant")[0] for s in range(SLICES)]
    line_bank_inverted = [register_output(r"u_update_core\.line_request_bank\[%d\]\$.*" % i) for i in range(3)]
    line_request_inverted = register_output(r"u_update_core\.line_request\$.*")

    # Draw every source at random
    sources = {}
    for instance, (master, connections) in instances.items():
        for net in connections.values():
            for bit in bits_of(net):
                if bit not in netlist.gates and bit not in sources and not bit.startswith("1'b"):
                    sources[bit] = random.getrandbits(width)
    base = simulate(netlist, sources, width)

    def decode(bits, index):
        result = mask
        for position, bit in enumerate(bits):
            result &= bit if (index >> position) & 1 else ~bit & mask
        return result

    bank_values = [[base(bit) for bit in bank[s]] for s in range(SLICES)]
    any_request = []
    for b in range(BANKS):
        result = 0
        for s in range(SLICES):
            result |= base(valid[s]) & decode(bank_values[s], b)
        any_request.append(result)
    grant_values = [base(grant[s]) for s in range(SLICES)]
    line_bank = [~base(net) & mask for net in line_bank_inverted]
    line_grant = 0
    for b in range(BANKS):
        line_grant |= decode(line_bank, b) & ~any_request[b]
    line_grant &= ~base(line_request_inverted) & mask

    # Classes of nets that carry a function or its complement
    for net in list(netlist.gates):
        base(net)

    def roots(target, label):
        members = {}
        for net in netlist.gates:
            value = base(net)
            if value == target:
                members[net] = 1
            elif value == ~target & mask:
                members[net] = 0
        found = [(net, polarity) for net, polarity in members.items()
                 if not any(source in members for source in netlist.fanin(net))]
        if not found:
            fail(f"no net carries {label}")
        return sorted(found)

    any_roots = [roots(any_request[b], f"any_request of bank {b}") for b in range(BANKS)]
    grant_roots = [roots(grant_values[s], f"bank_grant of slice {s}") for s in range(SLICES)]
    line_grant_roots = roots(line_grant, "the line grant")

    # Offer the base's copies of each slice's bank bits that fan out most, and
    # last the slice's own output. The compares then add a short load near the
    # allocators, and no wire to the slice's output, unless the layout script
    # finds every copy short of setup slack.
    bank_copies = []
    for s in range(SLICES):
        for position in range(3):
            target = bank_values[s][position]
            copies = [(netlist.loads.get(net, 0), net, 1 if base(net) == target else 0)
                      for net in netlist.gates if base(net) in (target, ~target & mask)
                      and net != bank[s][position]]
            copies.sort(key=lambda copy: (copy[0], copy[2], copy[1]), reverse=True)
            copies = copies[:COPIES] + [(netlist.loads.get(bank[s][position], 0), bank[s][position], 1)]
            for loads, net, polarity in copies:
                bank_copies.append((s, position, net, polarity))
            print(f"eco_points.py: slice {s} bank bit {position} at " + ", ".join(
                f"{net}{'' if polarity else ' (inverted)'} ({loads} loads)" for loads, net, polarity in copies))
    for b in range(BANKS):
        print(f"eco_points.py: bank {b} any_request at " + ", ".join(
            f"{net}{'' if polarity else ' (inverted)'}" for net, polarity in any_roots[b]))
    for s in range(SLICES):
        print(f"eco_points.py: slice {s} bank_grant at " + ", ".join(
            f"{net}{'' if polarity else ' (inverted)'}" for net, polarity in grant_roots[s]))
    print("eco_points.py: line grant at " + ", ".join(
        f"{net}{'' if polarity else ' (inverted)'}" for net, polarity in line_grant_roots))

    # Check the masks against the request masked at its source
    # With withhold drawn at random, masking each slice's request where it
    # leaves the slice is the ECO's function. The masks at the roots must give
    # every register and block input the same value.
    withhold = random.getrandbits(width)
    withheld = [withhold & decode(line_bank, b) for b in range(BANKS)]
    selected = []
    for s in range(SLICES):
        same = mask
        for position in range(3):
            same &= ~(bank_values[s][position] ^ line_bank[position]) & mask
        selected.append(withhold & same)

    reference_sources = dict(sources)
    for s in range(SLICES):
        reference_sources[valid[s]] = sources[valid[s]] & ~selected[s] & mask
    reference = simulate(netlist, reference_sources, width)

    hooks = {}
    if args.leave_out:
        print(f"eco_points.py: leaving {args.leave_out} unmasked")
    for b in range(BANKS):
        for net, polarity in any_roots[b]:
            hooks[net] = (lambda x, m=withheld[b]: x & ~m) if polarity else (lambda x, m=withheld[b]: x | m)
    for s in range(SLICES):
        for net, polarity in grant_roots[s]:
            hooks[net] = (lambda x, m=selected[s]: x & ~m) if polarity else (lambda x, m=selected[s]: x | m)
    hooks.pop(args.leave_out, None)
    patched = simulate(netlist, dict(sources), width, hooks)

    ends = netlist.register_inputs + netlist.block_inputs
    differ = [(name, pin, net) for name, pin, net in ends
              if not net.startswith("1'b") and reference(net) != patched(net)]
    changed = sum(1 for name, pin, net in ends if not net.startswith("1'b") and reference(net) != base(net))
    print(f"eco_points.py: {len(ends)} register and block inputs compared, {changed} change with the ECO, "
          f"{len(differ)} differ from the masked requests")
    for name, pin, net in differ[:20]:
        print(f"eco_points.py: differs at {name}/{pin} ({net})")
    if differ or changed == 0:
        fail("the masks do not give the ECO's function")

    # Write the points
    with open(args.out, "w") as handle:
        handle.write("# Mask points of the ECO, written by eco/eco_points.py\n")
        handle.write(f"# from {args.netlist}\n")
        handle.write("set eco_any_roots {\n")
        for b in range(BANKS):
            for net, polarity in any_roots[b]:
                handle.write(f"  {{{b} {{{net}}} {polarity}}}\n")
        handle.write("}\nset eco_grant_roots {\n")
        for s in range(SLICES):
            for net, polarity in grant_roots[s]:
                handle.write(f"  {{{s} {{{net}}} {polarity}}}\n")
        handle.write("}\n")
        net, polarity = line_grant_roots[0]
        handle.write(f"set eco_line_grant {{{{{net}}} {polarity}}}\n")
        handle.write("set eco_bank_copies {\n")
        for s, position, net, polarity in bank_copies:
            handle.write(f"  {{{s} {position} {{{net}}} {polarity}}}\n")
        handle.write("}\n")
    print(f"eco_points.py: wrote {args.out}")


if __name__ == "__main__":
    main()
