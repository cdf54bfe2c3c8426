#!/usr/bin/env python3
# Testbench case generator

import argparse
import filecmp
import itertools
import random
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lpm_model as lpm
from lpm_model import (ADDR_COMMAND, ADDR_DATA, ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS,
                       ADDR_LINE_ADDR, ADDR_STATUS, ADDR_TABLE_WORD, ID_VALUE, KEY_MASK,
                       LINE_MASK, OP_LINE, OP_TABLE, line_bank)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

CLOCK_PERIOD = 952
RUNS = ["workload", "latency", "depths", "hot_bank", "drain", "apb_reset", "core_reset",
        "table_reset", "apb_errors", "mixed"]

# Later runs go here, because the ECO revision's patch holds the list above as
# context and applies without fuzz
RUNS += ["gated_reset", "dense_keys"]

STATUS_BUSY = 1
STATUS_ABORTED = 2
STATUS_CORE_RESET = 4

REGISTER_MASKS = {ADDR_LINE_ADDR: LINE_MASK, ADDR_TABLE_WORD: 0x3FF, ADDR_IRQ_ENABLE: 1,
                  ADDR_IRQ_STATUS: 0, ADDR_COMMAND: 0}


class GenerationError(Exception):
    pass


def fail(message):
    raise GenerationError(message)


# Route data

def make_line(fields):
    data = 0
    for index, (bound, value) in enumerate(fields):
        data |= ((bound & KEY_MASK) << 12 | (value & 0xFFF)) << (32 * index)
    return data


def line_fields(data):
    return [((data >> (32 * index + 12)) & KEY_MASK, (data >> (32 * index)) & 0xFFF)
            for index in range(8)]


def chunk_entry(root, depth, extra=0):
    return 1 << 31 | (depth - 1) << 14 | root | extra


def hop_entry(hop, extra=0):
    return hop | extra


def entry_routes(index, entry, lines):
    """Address ranges and hops of one table entry, with the lines it reaches"""
    base = index << 20
    reach = set()
    if not entry >> 31:
        return [(base, base | KEY_MASK, entry & 0xFFF)], reach
    root = entry & LINE_MASK
    depth = ((entry >> 14) & 3) + 1
    routes = []

    def walk(line, level, low, high):
        reach.add(line)
        if line not in lines:
            fail(f"entry {index:#x} reaches unloaded line {line}")
        fields = line_fields(lines[line])
        bounds = [0] + [fields[slot][0] for slot in range(1, 8)] + [KEY_MASK + 1]
        for slot in range(2, 8):
            if bounds[slot] < bounds[slot - 1]:
                fail(f"line {line} has decreasing bounds")
        for slot in range(8):
            start = max(low, bounds[slot])
            end = min(high, bounds[slot + 1] - 1)
            if start > end:
                continue
            value = fields[slot][1]
            if level == depth - 1:
                routes.append([base + start, base + end, value])
            else:
                walk((root + value) & LINE_MASK, level + 1, start, end)

    walk(root, 0, 0, KEY_MASK)
    merged = []
    for route in routes:
        if merged and merged[-1][2] == route[2] and merged[-1][1] + 1 == route[0]:
            merged[-1][1] = route[1]
        else:
            merged.append(route)
    return [tuple(route) for route in merged], reach


class RouteBook:
    """Routes that software intends, with the core lines in which each may be returned"""

    def __init__(self):
        self.lines = {}
        self.entries = {}
        self.records = []
        self.open = defaultdict(list)
        self.by_prefix = defaultdict(list)

    def reachable(self):
        lines = set()
        for sets in self.open.values():
            for _entry, _records, reach in sets:
                lines |= reach
        return lines

    def write_line(self, line, data):
        if line in self.reachable():
            fail(f"line {line} is rewritten while a live entry reaches it")
        self.lines[line] = data

    def begin(self, index, entry, first):
        sets = self.open[index]
        if sets and sets[-1][0] == entry:
            return
        routes, reach = entry_routes(index, entry, self.lines)
        records = []
        for low, high, hop in routes:
            record = [low, high, hop, first, None]
            self.records.append(record)
            self.by_prefix[index].append(record)
            records.append(record)
        sets.append((entry, records, reach))
        self.entries[index] = entry

    def settle(self, index, last):
        sets = self.open[index]
        for _entry, records, _reach in sets[:-1]:
            for record in records:
                record[4] = last
        del sets[:-1]

    def hops(self, address, line):
        found = set()
        for low, high, hop, first, last in self.by_prefix.get(address >> 20, ()):
            if low <= address <= high and first <= line and (last is None or line <= last):
                found.add(hop)
        return found

    def route_words(self, final_line):
        return [(low, high, hop, first, final_line if last is None else last)
                for low, high, hop, first, last in self.records]


class LineAllocator:
    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def claim(self, line):
        if line in self.used:
            fail(f"line {line} allocated twice")
        self.used.add(line)
        return line

    def near(self, root, bank=None):
        for _ in range(10000):
            line = (root + self.rng.randrange(1, 4096)) & LINE_MASK
            if line not in self.used and (bank is None or line_bank(line) == bank):
                return self.claim(line)
        fail("no free line near the root")

    def anywhere(self, bank=None):
        for _ in range(10000):
            line = self.rng.randrange(1 << 14)
            if line not in self.used and (bank is None or line_bank(line) == bank):
                return self.claim(line)
        fail("no free line")


def split_bounds(rng, low, high):
    return sorted(rng.randint(low, high) for _ in range(7))


def random_chunk(rng, lines_out, allocator, depth, children=2):
    """A chunk whose inner lines share a few children per level; returns its root"""
    root = allocator.anywhere()
    levels = [[root]]
    for _level in range(1, depth):
        levels.append([allocator.near(root) for _ in range(children)])
    for level, members in enumerate(levels):
        for line in members:
            fields = [(rng.randrange(1 << 20), 0)]
            bounds = split_bounds(rng, 0, KEY_MASK)
            for slot in range(1, 8):
                fields.append((bounds[slot - 1], 0))
            for slot in range(8):
                if level == depth - 1:
                    value = rng.randrange(1, 4096)
                else:
                    child = rng.choice(levels[level + 1])
                    value = (child - root) & LINE_MASK
                fields[slot] = (fields[slot][0], value)
            lines_out[line] = make_line(fields)
    return root


# Masters

class LookupMaster:
    def __init__(self, pipeline):
        self.pipeline = pipeline
        self.offer = None
        self.source = None
        self.outstanding = {}
        self.next_tag = 0

    def new_tag(self):
        for _ in range(1024):
            tag = self.next_tag
            self.next_tag = (self.next_tag + 1) & 0x3FF
            if tag not in self.outstanding:
                return tag
        fail(f"pipeline {self.pipeline}: no free tag")

    def drive(self, line):
        if self.offer is None and self.source is not None:
            address = self.source(line)
            if address is not None:
                self.offer = (address, self.new_tag())
        if self.offer is None:
            return (0, 0, 0)
        return (1, self.offer[0], self.offer[1])

    def idle(self):
        return self.offer is None and not self.outstanding and not self.pending()

    def pending(self):
        return getattr(self.source, "pending", lambda: False)()


class ApbMaster:
    """Two-cycle APB transfers from a program; presetn comes from the scenario"""

    def __init__(self, scenario, program):
        self.scenario = scenario
        self.program = program
        self.state = "fetch"
        self.action = None
        self.result = None
        self.finished = False
        self.last_outputs = None
        self.started = False

    def fetch(self):
        if self.finished:
            return None
        try:
            if not self.started:
                self.started = True
                return next(self.program)
            return self.program.send(self.result)
        except StopIteration:
            self.finished = True
            return None

    def drive(self, line):
        scenario = self.scenario
        if self.state == "setup":
            self.state = "access"
        elif self.state == "access":
            outputs = self.last_outputs
            if outputs is not None and outputs[1]:
                prdata, _pready, pslverr, _irq = outputs
                self.result = (prdata, pslverr, line - 2)
                self.state = "fetch"
        if self.state == "fetch":
            action = self.fetch()
            self.result = None
            if action is None or action[0] == "idle":
                return (0, 0, 0, 0, 0, scenario.presetn)
            kind, address, data = action
            self.action = (1 if kind == "write" else 0, address, data)
            self.state = "setup"
            pwrite, address, data = self.action
            return (1, 0, pwrite, address, data if pwrite else 0, scenario.presetn)
        pwrite, address, data = self.action
        return (1, 1, pwrite, address, data if pwrite else 0, scenario.presetn)

    def sample(self, line, inputs, outputs):
        self.last_outputs = outputs


class Scenario:
    def __init__(self, name, contexts, pclk_period, pclk_start, seed, clock_start=1000):
        self.name = name
        self.contexts = contexts
        self.rng = random.Random(seed)
        self.top = lpm.LpmTop(contexts)
        self.bench = lpm.Bench(self.top, CLOCK_PERIOD, clock_start, pclk_period, pclk_start)
        self.book = RouteBook()
        self.allocator = LineAllocator(self.rng)
        self.masters = [LookupMaster(pipeline) for pipeline in range(lpm.SLICES)]
        self.rst_n = 0
        self.presetn = 0
        self.core_line = 0
        self.apb_line = 0
        self.rst_history = []
        self.drop_at = None
        self.transfers = 0
        self.results = []
        self.latencies = {}
        self.apb_done = False
        self.core_done = False
        self.shadow = {}
        self.marks = {}
        self.flags = 0
        self.window = (0, 0)
        self.latency_probe = (0, 0)
        self.result_log = []
        self.apb_reset_lines = 5
        self.presetn_until = None
        self.apb_reset_plan = None
        self.core_reset_plan = None

    # Time conversions between the two clocks
    def pclk_time(self, line):
        return self.bench.pclk_time(line)

    def core_line_after(self, time):
        bench = self.bench
        return max(0, (time - bench.clock_start) // bench.clock_period + 1)

    def core_line_before(self, time):
        bench = self.bench
        return (time - bench.clock_start - 1) // bench.clock_period

    # Core agent
    def drive(self, line):
        self.core_line = line
        if not self.core_done:
            try:
                next(self.core_program)
            except StopIteration:
                self.core_done = True
        plan = self.core_reset_plan
        if plan is not None:
            start, length = plan
            if line == start:
                self.rst_n = 0
            elif line == start + length:
                self.rst_n = 1
                self.core_reset_plan = None
        self.rst_history.append(self.rst_n)
        if self.rst_n == 0 and (line == 0 or self.rst_history[line - 1] == 1):
            self.drop_at = line + lpm.CORE_RESET_DEPTH
        lookups = [master.drive(line) for master in self.masters]
        return lookups, self.rst_n

    def sample(self, line, inputs, outputs):
        lookups, _rst_n = inputs
        if outputs is None:
            return
        for pipeline, master in enumerate(self.masters):
            ready, valid, hop, tag = outputs[pipeline]
            if valid:
                if tag not in master.outstanding:
                    fail(f"{self.name}: line {line} pipeline {pipeline}: result with tag {tag} "
                         f"that is not in flight")
                address, start = master.outstanding.pop(tag)
                allowed = self.book.hops(address, start)
                if hop not in allowed:
                    fail(f"{self.name}: line {line} pipeline {pipeline}: address {address:#010x} "
                         f"from line {start} returned hop {hop:#x}, routes allow "
                         f"{sorted(hex(value) for value in allowed)}")
                self.results.append(line)
                self.result_log.append((pipeline, address, start, line, hop))
                self.latencies[(pipeline, tag, start)] = line - start
            if lookups[pipeline][0] and ready:
                if self.drop_at == line:
                    fail(f"{self.name}: line {line} pipeline {pipeline}: lookup transferred at the "
                         f"first edge of core reset state")
                address, tag = master.offer
                master.outstanding[tag] = (address, line)
                master.offer = None
                self.transfers += 1
        if self.drop_at == line:
            for master in self.masters:
                master.outstanding.clear()
            self.drop_at = None

    def finished(self):
        return self.apb_done and self.core_done and all(master.idle() for master in self.masters)

    # APB agent
    class ApbAgent:
        def __init__(self, scenario):
            self.scenario = scenario

        def drive(self, line):
            scenario = self.scenario
            scenario.apb_line = line
            plan = scenario.apb_reset_plan
            if plan is not None and line == plan[0]:
                scenario.presetn = 0
                scenario.presetn_until = plan[0] + plan[1]
                scenario.apb_reset_plan = None
            if scenario.presetn_until is not None and line >= scenario.presetn_until:
                scenario.presetn = 1
                scenario.presetn_until = None
            pins = scenario.apb_master.drive(line)
            if scenario.apb_master.finished:
                scenario.apb_done = True
            return pins

        def sample(self, line, inputs, outputs):
            self.scenario.apb_master.sample(line, inputs, outputs)

    def run(self, core_program, apb_program, limit_us=200):
        self.core_program = core_program(self)
        self.apb_master = ApbMaster(self, apb_program(self))
        self.bench.run(self, Scenario.ApbAgent(self), self.finished, limit_us * 1000000)
        for master in self.masters:
            if master.outstanding:
                fail(f"{self.name}: pipeline {master.pipeline} ends with "
                     f"{len(master.outstanding)} lookups without a result")
        self.check_resets()

    def check_resets(self):
        """Each reset lasts four periods of both clocks and is followed by an access
        in its first cycle: an APB transfer after each APB reset, a lookup after
        each core reset but the first"""
        bench = self.bench
        shortest = 4 * max(bench.clock_period, bench.pclk_period)
        core_levels = [inputs[1] for inputs, _outputs in bench.core_lines]
        apb_levels = [inputs[5] for inputs, _outputs in bench.apb_lines]
        for levels, period, label in ((core_levels, bench.clock_period, "rst_n"),
                                      (apb_levels, bench.pclk_period, "presetn")):
            start = 0
            for line in range(1, len(levels)):
                if levels[line] == 0 and levels[line - 1] == 1:
                    start = line
                elif levels[line] == 1 and levels[line - 1] == 0:
                    if (line - start) * period < shortest:
                        fail(f"{self.name}: {label} low for only {line - start} lines from {start}")
                    if label == "presetn":
                        accept = line + 3
                        pins, _outputs = bench.apb_lines[accept]
                        _inputs, outputs = bench.apb_lines[accept + 1]
                        if not pins[0] or not outputs[1]:
                            fail(f"{self.name}: no APB transfer accepted at pclk line {accept}")
                    elif start:
                        first = line + lpm.CORE_RESET_DEPTH + 1
                        inputs, outputs = bench.core_lines[first]
                        if not any(inputs[0][pipeline][0] and outputs[pipeline][0]
                                   for pipeline in range(lpm.SLICES)):
                            fail(f"{self.name}: no lookup transferred at core line {first}")


# APB program steps

def idle(count=1):
    for _ in range(count):
        yield ("idle",)


def wait_until(condition):
    while not condition():
        yield ("idle",)


def write(scenario, address, data, error=False):
    result = yield ("write", address, data)
    _prdata, pslverr, accept = result
    if pslverr != (1 if error else 0):
        fail(f"{scenario.name}: write {address:#05x} <= {data:#x} at pclk line {accept}: "
             f"pslverr {pslverr}, expected {int(error)}")
    if not pslverr:
        scenario.shadow[address] = data & REGISTER_MASKS.get(address, 0xFFFFFFFF)
    return result


def read(scenario, address, expect=None, error=False):
    result = yield ("read", address, 0)
    prdata, pslverr, accept = result
    if pslverr != (1 if error else 0):
        fail(f"{scenario.name}: read {address:#05x} at pclk line {accept}: pslverr {pslverr}")
    if expect is not None and prdata != expect:
        fail(f"{scenario.name}: read {address:#05x} at pclk line {accept}: {prdata:#x}, "
             f"expected {expect:#x}")
    return result


def poll_busy(scenario, first_expect_busy=False):
    """Reads STATUS until BUSY is 0; returns the status and the read's accept line"""
    first = True
    while True:
        prdata, _error, accept = yield from read(scenario, ADDR_STATUS)
        if first and first_expect_busy and not prdata & STATUS_BUSY:
            fail(f"{scenario.name}: STATUS right after the command reads {prdata:#x}, BUSY 0")
        first = False
        if not prdata & STATUS_BUSY:
            return prdata, accept


def stage(scenario, address, data):
    if scenario.shadow.get(address, 0) != data:
        yield from write(scenario, address, data)


def apb_reset_values(scenario):
    scenario.shadow = {}


def apb_reset(scenario, lines):
    """Holds presetn low for the given number of pclk lines, returning once the
    APB registers are in reset so that the next transfer waits across its end"""
    scenario.presetn = 0
    scenario.presetn_until = scenario.apb_line + lines
    apb_reset_values(scenario)
    yield from idle(3)


def command(scenario, op):
    result = yield from write(scenario, ADDR_COMMAND, op)
    accept = result[2]
    return scenario.core_line_after(scenario.pclk_time(accept))


def line_write(scenario, line, data, wait=True):
    """Stages and writes one line; returns the status after BUSY falls"""
    scenario.book.write_line(line, data)
    for index in range(8):
        yield from stage(scenario, ADDR_DATA + 4 * index, (data >> (32 * index)) & 0xFFFFFFFF)
    yield from stage(scenario, ADDR_LINE_ADDR, line)
    yield from command(scenario, OP_LINE)
    if not wait:
        return None
    status, _accept = yield from poll_busy(scenario)
    if status & STATUS_ABORTED:
        fail(f"{scenario.name}: line write of {line} aborted")
    return status


def table_write(scenario, word, entries, wait=True, expect_busy=False):
    """Stages and writes one table word of four entries; returns the status"""
    for lane in range(4):
        yield from stage(scenario, ADDR_DATA + 4 * lane, entries[lane])
    yield from stage(scenario, ADDR_TABLE_WORD, word)
    first = yield from command(scenario, OP_TABLE)
    for lane in range(4):
        scenario.book.begin(4 * word + lane, entries[lane], first)
    if not wait:
        return None
    status, accept = yield from poll_busy(scenario, expect_busy)
    table_settle(scenario, word, status, accept)
    return status


def table_settle(scenario, word, status, accept):
    if status & STATUS_ABORTED:
        fail(f"{scenario.name}: table write of word {word} aborted")
    last = scenario.core_line_before(scenario.pclk_time(accept))
    for lane in range(4):
        scenario.book.settle(4 * word + lane, last)


def load(scenario, lines, words):
    for line in sorted(lines):
        yield from line_write(scenario, line, lines[line])
    for word in sorted(words):
        yield from table_write(scenario, word, words[word])


def reset_start(scenario, core_cycles=48):
    """Core program head: both resets low from line 0"""
    scenario.rst_n = 0
    for _ in range(core_cycles):
        yield
    scenario.rst_n = 1


def apb_reset_start(scenario):
    """APB program head: waits out the power-up reset"""
    while scenario.apb_line < scenario.apb_reset_lines:
        yield ("idle",)
    scenario.presetn = 1
    apb_reset_values(scenario)


# Lookup sources

def uniform_source(scenario, prefixes, rate=1.0):
    rng = scenario.rng
    prefixes = list(prefixes)

    def source(_line):
        if rate < 1.0 and rng.random() >= rate:
            return None
        key = rng.randrange(1 << 20)
        return rng.choice(prefixes) << 20 | key
    return source


def sequence_source(addresses):
    pending = list(addresses)

    def source(_line):
        return pending.pop(0) if pending else None
    source.pending = lambda: bool(pending)
    return source


def wait_mark(scenario, name):
    while name not in scenario.marks:
        yield


def wait_idle(scenario):
    yield
    while not all(master.idle() for master in scenario.masters):
        yield


def leaf_line(rng, bounds=None, hops=None):
    if bounds is None:
        bounds = [slot << 17 for slot in range(8)]
    if hops is None:
        hops = [rng.randrange(1, 4096) for _ in range(8)]
    return make_line(list(zip(bounds, hops)))


def spread_entries(words, first_index, entries):
    """Places entries from first_index on, filling whole table words"""
    for offset, entry in enumerate(entries):
        index = first_index + offset
        words.setdefault(index >> 2, [hop_entry(0x100 + (index & 0xFF))] * 4)
        words[index >> 2] = list(words[index >> 2])
        words[index >> 2][index & 3] = entry


# Runs

def run_latency(contexts):
    scenario = Scenario("latency", contexts, 2856, 1714, seed=11)
    rng = scenario.rng
    root = 0x0410
    lines = {}
    children = [root + 3 + slot for slot in range(8)]
    lines[root] = make_line([(slot << 17, children[slot] - root) for slot in range(8)])
    for child in children:
        lines[child] = leaf_line(rng)
    words = {}
    spread_entries(words, 0x0A0, [chunk_entry(root, 2), hop_entry(0x5A5)])
    probe = 0x0A0 << 20 | 0x6789A
    pipeline = 3

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(20)
        master = sc.masters[pipeline]
        master.source = sequence_source([probe])
        yield from wait_idle(sc)
        master.source = sequence_source([0x0A1 << 20 | 0x12345])
        yield from wait_idle(sc)
        yield from idle_core(10)

    scenario.run(core, apb)
    found = [(latency, key) for key, latency in scenario.latencies.items() if key[0] == pipeline]
    first_latency, (_pipeline, tag, _start) = found[0]
    if first_latency != 12:
        fail(f"latency: two-line search took {first_latency} cycles")
    if found[1][0] != 2:
        fail(f"latency: table next hop took {found[1][0]} cycles")
    scenario.flags = 2
    scenario.latency_probe = (pipeline, tag)
    scenario.figures = {"two_line_latency_cycles": first_latency}
    return scenario


def idle_core(count):
    for _ in range(count):
        yield


def run_workload(contexts, warmup=500, window=10000):
    scenario = Scenario("workload", contexts, 10000, 5002, seed=1)
    roots = [16 * chunk for chunk in range(8)]
    children = [256 + child for child in range(8)]
    lines = {}
    for chunk, root in enumerate(roots):
        lines[root] = balanced_root(root, children, chunk)
    balanced_children(lines, children)
    prefixes = list(range(0x100, 0x120))
    words = {}
    spread_entries(words, prefixes[0], [chunk_entry(roots[prefix % 8], 2) for prefix in prefixes])

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        for master in sc.masters:
            master.source = uniform_source(sc, prefixes)
        start = sc.core_line
        sc.window = (start + warmup, start + warmup + window - 1)
        while sc.core_line < sc.window[1]:
            yield
        for master in sc.masters:
            master.source = None
        yield from wait_idle(sc)
        yield from idle_core(10)

    scenario.run(core, apb)
    low, high = scenario.window
    count = sum(1 for line in scenario.results if low <= line <= high)
    scenario.flags = 1
    scenario.figures = {"lookups_per_cycle": f"{count / (high - low + 1):.3f}"}
    return scenario


def boundary_keys(rng, lines, entry, count):
    """Keys at and around the route boundaries of one entry"""
    routes, _reach = entry_routes(0, entry, lines)
    keys = {0, KEY_MASK}
    for low, high, _hop in routes:
        keys.update((low, high))
    keys = sorted(keys)
    if len(keys) > count:
        keys = [0, KEY_MASK] + rng.sample(keys[1:-1], count - 2)
    return keys


def entry_depth(entry):
    return ((entry >> 14) & 3) + 1 if entry >> 31 else 0


def run_depths(contexts):
    scenario = Scenario("depths", contexts, 2856, 1714, seed=3)
    rng = scenario.rng
    allocator = scenario.allocator
    lines = {}
    roots = {depth: random_chunk(rng, lines, allocator, depth) for depth in (1, 2, 3, 4)}

    # Root at line 16383 whose children wrap to lines 0 to 3
    wrap_root = allocator.claim(LINE_MASK)
    wrap_children = [allocator.claim(line) for line in range(4)]
    bounds = split_bounds(rng, 0, KEY_MASK)
    lines[wrap_root] = make_line(
        [(rng.randrange(1 << 20), (wrap_children[0] - wrap_root) & LINE_MASK)] +
        [(bounds[slot - 1], (wrap_children[slot % 4] - wrap_root) & LINE_MASK) for slot in range(1, 8)])
    for child in wrap_children:
        lines[child] = leaf_line(rng, [0] + split_bounds(rng, 0, KEY_MASK))

    def garbage_hop():
        return rng.randrange(1 << 19) << 12

    def garbage_chunk():
        return rng.randrange(1 << 15) << 16

    entries = {
        0x200: hop_entry(0x0AB, garbage_hop()),
        0x201: chunk_entry(roots[1], 1, garbage_chunk()),
        0x202: chunk_entry(roots[2], 2),
        0x203: chunk_entry(roots[3], 3, garbage_chunk()),
        0x204: chunk_entry(roots[4], 4),
        0x205: chunk_entry(wrap_root, 2),
        0x206: hop_entry(0xFFF),
        0x207: chunk_entry(roots[4], 1),
        0xFFC: hop_entry(0x123, garbage_hop()),
        0xFFD: chunk_entry(roots[1], 1),
        0xFFE: chunk_entry(roots[3], 3),
        0xFFF: chunk_entry(roots[4], 4, garbage_chunk()),
    }
    words = {}
    for index, entry in entries.items():
        spread_entries(words, index, [entry])
    probes = []
    for index, entry in entries.items():
        for key in boundary_keys(rng, lines, entry, 10):
            probes.append((index << 20 | key, entry_depth(entry)))
    probes.append((0xFFFFFFFF, 4))

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        for number, (address, depth) in enumerate(probes):
            master = sc.masters[number % 8]
            master.source = sequence_source([address])
            yield from wait_idle(sc)
            _pipeline, _address, start, end, _hop = sc.result_log[-1]
            if end - start != 2 + 5 * depth:
                fail(f"depths: lookup of {address:#010x} took {end - start} cycles, "
                     f"expected {2 + 5 * depth}")
            yield from idle_core(2)
        yield from idle_core(10)

    scenario.run(core, apb)
    return scenario


def bank_lines(allocator, bank, count):
    return [allocator.anywhere(bank) for _ in range(count)]


def check_line_written(scenario, line, after_line):
    """Fails unless the model granted a line write after the given core line"""
    grants = [edge for kind, edge in scenario.top.core.events if kind == "line_grant"]
    if not any(edge > after_line for edge in grants):
        fail(f"{scenario.name}: line {line} was not written after core line {after_line}")
    return max(grants)


# Pair lines, bank sweeps and the free-context walk

PAIR_FIELD_HOP = 0xFEE


def bank_line(bank, row):
    """Global line held at one row of one bank"""
    return row << 3 | (bank ^ line_bank(row << 3))


def pair_lines(rng, allocator):
    """Lines that share a word of each bank, in the order they are written, and
    the line of each pair that a write to another pair at its word follows

    At one word pairs 1 to 7 are written and then pair 0, at another pair 0 and
    then pair 1. The lines differ only in field 0, whose hop is their own, so that
    a rewrite costs two staging writes."""
    hops = iter(rng.sample([hop for hop in range(1, 4096) if hop != PAIR_FIELD_HOP], 10 * lpm.BANKS))
    order = []
    older = {}
    for bank in range(lpm.BANKS):
        groups = []
        for word in rng.sample(range(256), 256):
            pairs = list(range(1, 8)) + [0] if not groups else [0, 1]
            members = [bank_line(bank, pair << 8 | word) for pair in pairs]
            if not any(line in allocator.used for line in members):
                groups.append(members)
            if len(groups) == 2:
                break
        if len(groups) != 2:
            fail(f"no free word for the pair lines of bank {bank}")
        for members in groups:
            for line in members:
                allocator.claim(line)
                order.append((line, make_line([(0, next(hops))] + [(KEY_MASK, PAIR_FIELD_HOP)] * 7)))
            for line in members[:-1]:
                older[(bank, line >> 11)] = line
    return order, older


def last_line(book, address):
    """Line whose value a lookup returns, following the live entry of its prefix"""
    entry = book.entries[address >> 20]
    root = entry & LINE_MASK
    line = root
    key = address & KEY_MASK
    for _level in range(entry_depth(entry) - 1):
        data = book.lines[line]
        line = (root + lpm.line_value(data, lpm.line_slot(data, key))) & LINE_MASK
    return line


def check_pairs(scenario, order, results, first_line):
    """Fails unless every pair of every bank holds a line that a write to another
    pair at the same word followed, and a lookup after both returned the line's
    own hop where the later line holds another"""
    position = {line: number for number, (line, _data) in enumerate(order)}
    covered = set()
    for _pipeline, address, start, _end, hop in results:
        if start < first_line or not scenario.book.entries.get(address >> 20, 0) >> 31:
            continue
        line = last_line(scenario.book, address)
        if line not in position:
            continue
        key = address & KEY_MASK
        for later, data in order[position[line] + 1:]:
            if (line_bank(later) == line_bank(line) and later >> 3 & 0xFF == line >> 3 & 0xFF
                    and later >> 11 != line >> 11
                    and line_fields(data)[lpm.line_slot(data, key)][1] != hop):
                covered.add((line_bank(line), line >> 11))
    missing = sorted({(bank, pair) for bank in range(lpm.BANKS) for pair in range(8)} - covered)
    if missing:
        fail(f"{scenario.name}: pair {missing[0][1]} of bank {missing[0][0]} has no line looked up "
             f"after a write to another pair at its word, with {len(missing)} such pairs")
    return len(covered)


def rotating_source(rng, prefixes, start):
    """Lookups of each prefix in turn, with keys below the top bound of the pair lines"""
    count = itertools.count(start)

    def source(_line):
        return prefixes[next(count) % len(prefixes)] << 20 | rng.randrange(KEY_MASK)
    return source


def rotate_pick(waiting, after):
    later = waiting & after
    return lpm.lowest_bit(later if later else waiting)


class PickWatch:
    """Counts, for each slice, bank and odd context c, the picks from a ready
    vector that would differ had the pointer bit of position c, after the bank's
    last pick from that vector, compared c with bit 0 of the picked context
    inverted. At an even position the comparison does not depend on bit 0."""

    def __init__(self, scenario):
        self.contexts = scenario.contexts
        self.changed = defaultdict(int)
        self.last_pick = [[None] * lpm.BANKS for _ in range(lpm.SLICES)]
        for slice_ in scenario.top.core.slices:
            slice_.edge = self.wrap_edge(slice_, slice_.edge)
            slice_.reset = self.wrap_reset(slice_, slice_.reset)

    def wrap_reset(self, slice_, reset_method):
        def reset():
            reset_method()
            self.last_pick[slice_.index] = [None] * lpm.BANKS
        return reset

    def wrap_edge(self, slice_, edge_method):
        def edge(edge, offer, grant, *arguments):
            loads = slice_.known and (slice_.request is None or grant)
            if loads:
                vectors = list(slice_.vectors)
                last_bank = slice_.last_bank
                last_context = list(slice_.last_context)
            edge_method(edge, offer, grant, *arguments)
            if not loads or slice_.request is None:
                return
            index = slice_.index
            loaded, bank, _row = slice_.request
            picked = next((candidate for candidate in
                           ((last_bank + step) & 7 for step in range(1, lpm.BANKS + 1))
                           if vectors[candidate]), None)
            if picked is None:
                self.last_pick[index][bank] = None
                return
            after = ~((2 << last_context[bank]) - 1)
            if picked != bank or rotate_pick(vectors[bank], after) != loaded:
                fail(f"slice {index} edge {edge}: the pick watch disagrees with the model")
            previous = self.last_pick[index][bank]
            if previous is not None and rotate_pick(vectors[bank], after ^ 1 << (previous | 1)) != loaded:
                self.changed[(index, bank, previous | 1)] += 1
            self.last_pick[index][bank] = loaded
        return edge

    def check(self, name):
        sites = [(index, bank, context) for index in range(lpm.SLICES) for bank in range(lpm.BANKS)
                 for context in range(1, self.contexts, 2)]
        fewest = min(sites, key=lambda site: self.changed[site])
        if self.changed[fewest] == 0:
            index, bank, context = fewest
            missing = sum(1 for site in sites if not self.changed[site])
            fail(f"{name}: slice {index} never picks in bank {bank} where an inverted bit 0 of the "
                 f"last context would move context {context}, with {missing} such places")
        return self.changed[fewest]


def free_tree_needs(contexts):
    """Free context pairs that the tree of two or more free contexts must see: at
    each node one in each child, and two in one child that holds two or more"""
    levels = (contexts - 1).bit_length()
    needs = []
    for level in range(1, levels + 1):
        half = 1 << (level - 1)
        for node in range(1 << (levels - level)):
            left = {context for context in range(2 * node * half, (2 * node + 1) * half) if context < contexts}
            right = {context for context in range((2 * node + 1) * half, (2 * node + 2) * half)
                     if context < contexts}
            if left and right:
                needs.append((level, node, "across", left, right))
            for side, members in (("left", left), ("right", right)):
                if level > 1 and len(members) > 1:
                    needs.append((level, node, side, members, members))
    return needs


class FreeWatch:
    """Notes each transfer that finds exactly one or two contexts free, at an edge
    that frees no context and writes no table"""

    def __init__(self, scenario):
        contexts = scenario.contexts
        self.contexts = contexts
        self.singles = [set() for _ in range(lpm.SLICES)]
        self.pairs = [set() for _ in range(lpm.SLICES)]
        self.needs = [free_tree_needs(contexts) for _ in range(lpm.SLICES)]
        for slice_ in scenario.top.core.slices:
            slice_.edge = self.wrap(slice_, slice_.edge)

    def wrap(self, slice_, edge_method):
        def edge(edge, offer, grant, line_data, table_we, *arguments):
            transfer = slice_.known and offer is not None and slice_.ready
            free = slice_.all_contexts & ~slice_.in_use if transfer else 0
            edge_method(edge, offer, grant, line_data, table_we, *arguments)
            if not transfer or table_we or slice_.response[0]:
                return
            found = [context for context in range(self.contexts) if free >> context & 1]
            index = slice_.index
            if len(found) == 1:
                self.singles[index].add(found[0])
            elif len(found) == 2:
                low, high = found
                self.pairs[index].add((low, high))
                self.needs[index] = [need for need in self.needs[index]
                                     if not (low in need[3] and high in need[4])]
        return edge

    def singles_done(self, index):
        return len(self.singles[index]) == self.contexts

    def pairs_done(self, index):
        return not self.needs[index]

    def check(self, name):
        for index in range(lpm.SLICES):
            missing = sorted(set(range(self.contexts)) - self.singles[index])
            if missing:
                fail(f"{name}: slice {index} never transfers with only context {missing[0]} free")
            if self.needs[index]:
                level, node, side, _low, _high = self.needs[index][0]
                fail(f"{name}: slice {index} never transfers with two free contexts {side} at node "
                     f"{node} of level {level} of the free tree, with {len(self.needs[index])} such nodes")
        return min(len(pairs) for pairs in self.pairs)


def free_walk_source(scenario, rng, pipeline, prefixes, watch, limit=4000):
    """Keeps a slice full, then walks one free context up through the file

    While every freed context is refilled at once, each transfer finds exactly
    one free context. Then a freed context is left free until the next one frees,
    and the transfer takes the lower of the two. With every context waiting in
    one bank they free in order, so the two free contexts step through every
    neighbouring pair of the file, which between them cover every node of the
    free tree. The top context is refilled alone, which carries the walk round."""
    slice_ = scenario.top.core.slices[pipeline]
    top_context = 1 << (slice_.contexts - 1)
    count = itertools.count(pipeline)
    state = {"walking": False, "done": False, "start": None}

    def source(line):
        if state["done"]:
            return None
        if state["start"] is None:
            state["start"] = line
        if line - state["start"] > limit or watch.pairs_done(pipeline):
            state["done"] = True
            return None
        address = prefixes[next(count) % len(prefixes)] << 20 | rng.randrange(KEY_MASK)
        if not state["walking"]:
            state["walking"] = watch.singles_done(pipeline)
            return address
        free = slice_.all_contexts & ~slice_.in_use
        if free.bit_count() > 1 or free == top_context:
            return address
        return None
    source.pending = lambda: not state["done"]
    return source


def run_hot_bank(contexts):
    scenario = Scenario("hot_bank", contexts, 2856, 1714, seed=4)
    rng = scenario.rng
    allocator = scenario.allocator
    hot = 5
    lines = {}
    hot_roots = bank_lines(allocator, hot, 4)
    for root in hot_roots:
        lines[root] = leaf_line(rng)
    target = allocator.anywhere(hot)
    target_data = leaf_line(rng, [0] + split_bounds(rng, 0, KEY_MASK))
    hot_prefixes = [0x300 + index for index in range(4)]
    words = {}
    spread_entries(words, 0x300, [chunk_entry(root, 1) for root in hot_roots])
    spread_entries(words, 0x304, [hop_entry(0x304 + index) for index in range(4)])
    check_word = [chunk_entry(target, 1)] + words[0x304 >> 2][1:]
    hammer_cycles = 1200

    # Pair lines of every bank, with a depth-1 chunk on each line that a later write follows
    # They draw from generators of their own, so the stimulus above stays as it was.
    pair_rng = random.Random(14)
    sweep_rng = random.Random(15)
    pair_allocator = LineAllocator(pair_rng)
    pair_allocator.used = allocator.used
    pair_order, older = pair_lines(pair_rng, pair_allocator)
    bank_prefixes = [[0x380 + 8 * bank + pair for pair in range(8)] for bank in range(lpm.BANKS)]
    pair_words = {}
    spread_entries(pair_words, 0x380, [chunk_entry(older[(bank, pair)], 1)
                                       for bank in range(lpm.BANKS) for pair in range(8)])
    sweep_cycles = 300

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True
        yield from wait_until(lambda: "saturated" in sc.marks)
        sc.book.write_line(target, target_data)
        for index in range(8):
            yield from stage(sc, ADDR_DATA + 4 * index, (target_data >> (32 * index)) & 0xFFFFFFFF)
        yield from stage(sc, ADDR_LINE_ADDR, target)
        sc.marks["command"] = yield from command(sc, OP_LINE)
        while "paused" not in sc.marks:
            status, _error, _accept = yield from read(sc, ADDR_STATUS)
            if not status & STATUS_BUSY:
                fail("hot_bank: line write finished while the bank was hammered")
        yield from poll_busy(sc)
        check_line_written(sc, target, sc.marks["paused"])
        yield from table_write(sc, 0x304 >> 2, check_word)
        sc.marks["checkable"] = True

        # Write the pair lines in order, then their entries
        for line, data in pair_order:
            yield from line_write(sc, line, data)
        for word in sorted(pair_words):
            yield from table_write(sc, word, pair_words[word])
        sc.marks["pairs"] = True

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        for master in sc.masters:
            master.source = uniform_source(sc, hot_prefixes)
        yield from idle_core(300)
        sc.marks["saturated"] = sc.core_line
        yield from wait_mark(sc, "command")
        yield from idle_core(hammer_cycles)
        for master in sc.masters:
            master.source = None
        sc.marks["paused"] = sc.core_line
        yield from wait_mark(sc, "checkable")
        keys = boundary_keys(rng, {**lines, target: target_data}, check_word[0], 16)
        for number, key in enumerate(keys):
            sc.masters[number % 8].source = sequence_source([0x304 << 20 | key])
        yield from wait_idle(sc)
        for master in sc.masters:
            master.source = uniform_source(sc, hot_prefixes + [0x304])
        yield from idle_core(200)
        for master in sc.masters:
            master.source = None
        yield from wait_idle(sc)
        yield from idle_core(10)

        # Hammer each bank from two pipelines, every bank in turn
        # Two pipelines share a bank, so that each is granted every other cycle and
        # its contexts back up in that bank's ready vector.
        yield from wait_mark(sc, "pairs")
        first = sc.core_line
        mark = len(sc.result_log)
        for step in range(lpm.BANKS):
            for pipeline, master in enumerate(sc.masters):
                bank = (pipeline % (lpm.SLICES // 2) + step) % lpm.BANKS
                master.source = rotating_source(sweep_rng, bank_prefixes[bank], pipeline)
            yield from idle_core(sweep_cycles)

        # Walk a free context through every slice, all on one bank
        for pipeline, master in enumerate(sc.masters):
            master.source = free_walk_source(sc, sweep_rng, pipeline, bank_prefixes[-1], free_watch)
        yield from wait_idle(sc)
        yield from idle_core(10)
        sc.figures["pair lines checked"] = check_pairs(sc, pair_order, sc.result_log[mark:], first)

    pick_watch = PickWatch(scenario)
    free_watch = FreeWatch(scenario)
    scenario.figures = {}
    scenario.run(core, apb)
    scenario.figures["fewest changed picks"] = pick_watch.check(scenario.name)
    scenario.figures["fewest free pairs"] = free_watch.check(scenario.name)
    return scenario


def apb_irq(scenario):
    outputs = scenario.apb_master.last_outputs
    return bool(outputs and outputs[3])


def set_traffic(scenario, source_factory):
    for master in scenario.masters:
        master.source = source_factory() if source_factory else None


def balanced_root(root, children, rotation):
    """Root line of a depth-2 chunk over the shared children, slot j to child j + rotation"""
    return make_line([(slot << 17, children[(slot + rotation) % 8] - root) for slot in range(8)])


def balanced_children(lines, children):
    for child, line in enumerate(children):
        bounds = [0] + [(slot << 17) + ((child + 1) << 13) for slot in range(1, 8)]
        lines[line] = make_line([(bounds[slot], 0x200 + 8 * child + slot) for slot in range(8)])


def run_drain(contexts):
    scenario = Scenario("drain", contexts, 2856, 1714, seed=5)
    roots = [16 * chunk for chunk in range(8)]
    children = [256 + child for child in range(8)]
    lines = {}
    for chunk, root in enumerate(roots):
        lines[root] = balanced_root(root, children, chunk)
    balanced_children(lines, children)

    # Chunk B has its root in the bank of chunk A's root, so the load stays even
    chunk_a = roots[0]
    chunk_b = 144
    if line_bank(chunk_b) != line_bank(chunk_a):
        fail("drain: chunk roots in different banks")
    lines[chunk_b] = balanced_root(chunk_b, children, 2)
    switched = 0x400
    prefixes = list(range(0x400, 0x408))
    words = {}
    spread_entries(words, switched, [chunk_entry(roots[index], 2) for index in range(8)])
    word = switched >> 2
    first_word = words[word]

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        yield from write(sc, ADDR_IRQ_ENABLE, 1)
        sc.marks["loaded"] = True
        yield from wait_until(lambda: "saturated" in sc.marks)

        # Switch to chunk B, then rewrite the root of chunk A at once
        yield from table_write(sc, word, [chunk_entry(chunk_b, 2)] + first_word[1:], expect_busy=True)
        yield from line_write(sc, chunk_a, balanced_root(chunk_a, children, 4))
        yield from write(sc, ADDR_IRQ_STATUS, 1)
        yield from idle(10)

        # Switch back to the rewritten root, waiting for the interrupt
        yield from table_write(sc, word, first_word, wait=False)
        status, _error, _accept = yield from read(sc, ADDR_STATUS)
        if not status & STATUS_BUSY:
            fail("drain: STATUS right after the command reads BUSY 0")
        yield from wait_until(lambda: apb_irq(sc))
        status, _error, accept = yield from read(sc, ADDR_STATUS, expect=0)
        table_settle(sc, word, status, accept)
        yield from line_write(sc, chunk_b, balanced_root(chunk_b, children, 6))
        yield from read(sc, ADDR_IRQ_STATUS, expect=1)
        yield from write(sc, ADDR_IRQ_STATUS, 1)
        yield from read(sc, ADDR_IRQ_STATUS, expect=0)
        yield from idle(10)
        sc.marks["done"] = True

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        set_traffic(sc, lambda: uniform_source(sc, prefixes))
        yield from idle_core(300)
        sc.marks["saturated"] = True
        yield from wait_mark(sc, "done")
        set_traffic(sc, None)
        yield from wait_idle(sc)
        yield from idle_core(10)

    scenario.run(core, apb)
    return scenario


def run_apb_reset(contexts):
    scenario = Scenario("apb_reset", contexts, 10000, 5002, seed=6)
    rng = scenario.rng
    allocator = scenario.allocator
    hot = 2
    lines = {}
    hot_roots = bank_lines(allocator, hot, 2)
    for root in hot_roots:
        lines[root] = leaf_line(rng)
    first_target = allocator.anywhere(hot)
    second_target = allocator.anywhere()
    first_data = leaf_line(rng, [0] + split_bounds(rng, 0, KEY_MASK))
    second_data = leaf_line(rng, [0] + split_bounds(rng, 0, KEY_MASK))
    hot_prefixes = [0x500, 0x501]
    words = {0x500 >> 2: [chunk_entry(hot_roots[0], 1), chunk_entry(hot_roots[1], 1),
                          hop_entry(0x502), hop_entry(0x503)]}
    check_word = [chunk_entry(hot_roots[0], 1), chunk_entry(hot_roots[1], 1),
                  chunk_entry(first_target, 1), chunk_entry(second_target, 1)]

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True
        yield from wait_until(lambda: "saturated" in sc.marks)

        # Line write that waits on the hot bank
        sc.book.write_line(first_target, first_data)
        for index in range(8):
            yield from stage(sc, ADDR_DATA + 4 * index, (first_data >> (32 * index)) & 0xFFFFFFFF)
        yield from stage(sc, ADDR_LINE_ADDR, first_target)
        yield from command(sc, OP_LINE)
        yield from read(sc, ADDR_STATUS, expect=STATUS_BUSY)
        yield from idle(3)
        if sc.top.core.busy != 1:
            fail("apb_reset: the core side has not taken the line write")

        # APB reset alone, with a write held across its end
        yield from apb_reset(sc, 5)
        yield from write(sc, ADDR_IRQ_ENABLE, 1)
        yield from read(sc, ADDR_IRQ_ENABLE, expect=1)
        yield from read(sc, ADDR_STATUS, expect=STATUS_BUSY)
        yield from read(sc, ADDR_LINE_ADDR, expect=0)
        yield from write(sc, ADDR_DATA, second_data & 0xFFFFFFFF, error=True)
        yield from write(sc, ADDR_COMMAND, OP_LINE, error=True)
        sc.marks["reset_done"] = True
        for _ in range(6):
            yield from read(sc, ADDR_STATUS, expect=STATUS_BUSY)
        sc.marks["pause"] = True
        status, _accept = yield from poll_busy(sc)
        if status:
            fail(f"apb_reset: STATUS {status:#x} after the old line write")
        check_line_written(sc, first_target, 0)
        yield from read(sc, ADDR_IRQ_STATUS, expect=0)

        # New staging and a command
        status = yield from line_write(sc, second_target, second_data)
        yield from read(sc, ADDR_IRQ_STATUS, expect=1)
        yield from idle(2)
        if not apb_irq(sc):
            fail("apb_reset: no interrupt after the new command")
        yield from write(sc, ADDR_IRQ_STATUS, 1)
        yield from table_write(sc, 0x500 >> 2, check_word)
        yield from write(sc, ADDR_IRQ_STATUS, 1)
        sc.marks["checkable"] = True

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        set_traffic(sc, lambda: uniform_source(sc, hot_prefixes))
        yield from idle_core(300)
        sc.marks["saturated"] = True
        yield from wait_mark(sc, "pause")
        set_traffic(sc, None)
        yield from wait_mark(sc, "checkable")
        all_lines = {**lines, first_target: first_data, second_target: second_data}
        probes = [0x502 << 20 | key for key in boundary_keys(rng, all_lines, check_word[2], 12)]
        probes += [0x503 << 20 | key for key in boundary_keys(rng, all_lines, check_word[3], 12)]
        for number, address in enumerate(probes):
            sc.masters[number % 8].source = sequence_source([address])
            if number % 8 == 7:
                yield from wait_idle(sc)
        yield from wait_idle(sc)
        yield from idle_core(10)

    scenario.run(core, apb)
    return scenario


def mixed_tables(scenario, count):
    """Random chunks of depths 1 to 4 and next hops over consecutive table words"""
    rng = scenario.rng
    lines = {}
    entries = []
    for index in range(count):
        kind = index % 5
        if kind == 4:
            entries.append(hop_entry(rng.randrange(1, 4096)))
        else:
            depth = kind + 1
            root = random_chunk(rng, lines, scenario.allocator, depth)
            entries.append(chunk_entry(root, depth))
    return lines, entries


def run_core_reset(contexts):
    scenario = Scenario("core_reset", contexts, 2856, 1714, seed=7)
    rng = scenario.rng
    lines, entries = mixed_tables(scenario, 8)
    prefixes = list(range(0x600, 0x608))
    words = {}
    spread_entries(words, prefixes[0], entries)
    new_root = random_chunk(rng, lines, scenario.allocator, 2)
    new_lines = set(entry_routes(0, chunk_entry(new_root, 2), lines)[1])
    word = prefixes[0] >> 2
    switched_word = [chunk_entry(new_root, 2)] + words[word][1:3] + [hop_entry(0x777)]

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, {line: data for line, data in lines.items() if line not in new_lines},
                        words)
        sc.marks["loaded"] = True
        yield from wait_mark_apb(sc, "core_reset")
        while True:
            status, _error, _accept = yield from read(sc, ADDR_STATUS)
            if status & STATUS_CORE_RESET:
                break
        if status != STATUS_CORE_RESET:
            fail(f"core_reset: STATUS {status:#x} during the core reset")
        yield from write(sc, ADDR_COMMAND, OP_TABLE, error=True)
        while status & STATUS_CORE_RESET:
            status, _error, _accept = yield from read(sc, ADDR_STATUS)
        if status:
            fail(f"core_reset: STATUS {status:#x} after the core reset")

        # Updates after the reset, under traffic
        for line in sorted(new_lines):
            yield from line_write(sc, line, lines[line])
        yield from table_write(sc, word, switched_word)
        yield from idle(60)
        sc.marks["done"] = True

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        set_traffic(sc, lambda: uniform_source(sc, prefixes, rate=0.3))
        yield from idle_core(700)
        sc.core_reset_plan = (sc.core_line + 1, 40)
        sc.marks["core_reset"] = True
        yield from wait_mark(sc, "done")
        set_traffic(sc, None)
        yield from wait_idle(sc)
        yield from idle_core(10)

    scenario.run(core, apb)
    return scenario


def wait_mark_apb(scenario, name):
    while name not in scenario.marks:
        yield ("idle",)


def same_hops(scenario, results, label):
    """DR6: every pipeline returns the same hop for one address"""
    hops = defaultdict(set)
    pipelines = defaultdict(set)
    for pipeline, address, _start, _end, hop in results:
        hops[address].add(hop)
        pipelines[address].add(pipeline)
    for address, found in hops.items():
        if len(found) != 1:
            fail(f"{scenario.name}: {label}: pipelines return hops {sorted(found)} for {address:#010x}")
        if len(pipelines[address]) != lpm.SLICES:
            fail(f"{scenario.name}: {label}: address {address:#010x} not looked up by every pipeline")
    return {address: found.pop() for address, found in hops.items()}


def run_table_reset(contexts):
    scenario = Scenario("table_reset", contexts, 2856, 1714, seed=8)
    rng = scenario.rng
    roots = [16 * chunk for chunk in range(8)]
    children = [256 + child for child in range(8)]
    lines = {}
    for chunk, root in enumerate(roots):
        lines[root] = balanced_root(root, children, chunk)
    balanced_children(lines, children)
    chunk_a = roots[0]
    chunk_b = 144
    lines[chunk_b] = balanced_root(chunk_b, children, 3)
    switched = 0x680
    prefixes = list(range(0x680, 0x688))
    words = {}
    spread_entries(words, switched, [chunk_entry(roots[index], 2) for index in range(8)])
    word = switched >> 2
    first_word = words[word]
    second_word = [chunk_entry(chunk_b, 2)] + first_word[1:]
    probe_keys = sorted(rng.sample(range(1 << 20), 14) + [0, KEY_MASK])
    probes = [switched << 20 | key for key in probe_keys]

    def expected(entry):
        routes, _reach = entry_routes(switched, entry, lines)
        return {address: next(hop for low, high, hop in routes if low <= address <= high)
                for address in probes}

    def wait_status_clear(sc):
        status = STATUS_CORE_RESET
        while status & STATUS_CORE_RESET:
            status, _error, _accept = yield from read(sc, ADDR_STATUS)

    def aborted_write(sc, entries, plan):
        for lane in range(4):
            yield from stage(sc, ADDR_DATA + 4 * lane, entries[lane])
        yield from stage(sc, ADDR_TABLE_WORD, word)
        if plan:
            # First edge that samples rst_n low is the first clk edge after the
            # command is accepted, so the core reset state reaches W-1
            accept = sc.pclk_time(sc.apb_line)
            sc.core_reset_plan = (sc.core_line_after(accept), 40)
        first = yield from command(sc, OP_TABLE)
        for lane in range(4):
            sc.book.begin(4 * word + lane, entries[lane], first)
        sc.marks["command"] = first
        status, _accept = yield from poll_busy(sc)
        if status & ~STATUS_CORE_RESET != STATUS_ABORTED:
            fail(f"table_reset: STATUS {status:#x} after a table write cut by a core reset")
        yield from read(sc, ADDR_IRQ_STATUS, expect=1)
        yield from write(sc, ADDR_IRQ_STATUS, 1)
        yield from wait_status_clear(sc)

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True
        yield from wait_mark_apb(sc, "saturated")

        # Core reset before W: the tables keep the old entry
        yield from aborted_write(sc, second_word, plan=True)
        sc.marks["check_before"] = True
        yield from wait_mark_apb(sc, "checked_before")
        yield from table_write(sc, word, second_word)

        # Core reset after W, during the drain: the new entry is live
        yield from idle(20)
        sc.marks["watch_drain"] = True
        yield from aborted_write(sc, first_word, plan=False)
        sc.marks["check_after"] = True
        yield from wait_mark_apb(sc, "checked_after")
        yield from table_write(sc, word, first_word)
        yield from idle(20)
        sc.marks["done"] = True

    def probe_all(sc, label):
        set_traffic(sc, None)
        yield from wait_idle(sc)
        mark = len(sc.result_log)
        for master in sc.masters:
            master.source = sequence_source(probes)
        yield from wait_idle(sc)
        return same_hops(sc, sc.result_log[mark:], label)

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        set_traffic(sc, lambda: uniform_source(sc, prefixes))
        yield from idle_core(300)
        sc.marks["saturated"] = True
        yield from wait_mark(sc, "check_before")
        found = yield from probe_all(sc, "reset before W")
        if found != expected(first_word[0]):
            fail("table_reset: a core reset before W switched the table")
        sc.marks["checked_before"] = True
        set_traffic(sc, lambda: uniform_source(sc, prefixes))

        # Reset a few cycles after W, while old lookups drain
        yield from wait_mark(sc, "watch_drain")
        core_side = sc.top.core
        while core_side.table_edge is None or sc.core_line < core_side.table_edge + 4:
            yield
        sc.core_reset_plan = (sc.core_line + 1, 40)
        yield from wait_mark(sc, "check_after")
        found = yield from probe_all(sc, "reset after W")
        if found != expected(first_word[0]):
            fail("table_reset: the switched entry is not live after a core reset past W")
        sc.marks["checked_after"] = True
        set_traffic(sc, lambda: uniform_source(sc, prefixes))
        yield from wait_mark(sc, "done")
        set_traffic(sc, None)
        yield from wait_idle(sc)
        yield from idle_core(10)

    scenario.run(core, apb)
    return scenario


def run_apb_errors(contexts):
    scenario = Scenario("apb_errors", contexts, 10000, 5002, seed=9)
    rng = scenario.rng
    allocator = scenario.allocator
    hot = 6
    lines = {}
    hot_roots = bank_lines(allocator, hot, 2)
    for root in hot_roots:
        lines[root] = leaf_line(rng)
    targets = bank_lines(allocator, hot, 2)
    target_data = [leaf_line(rng), leaf_line(rng)]
    hot_prefixes = [0x700, 0x701]
    words = {0x700 >> 2: [chunk_entry(hot_roots[0], 1), chunk_entry(hot_roots[1], 1),
                          hop_entry(0x702), hop_entry(0x703)]}
    registers = [ADDR_ID, ADDR_STATUS, ADDR_COMMAND, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE,
                 ADDR_LINE_ADDR, ADDR_TABLE_WORD] + [ADDR_DATA + 4 * index for index in range(8)]
    unmapped = [0x01C, 0x040, 0x07C, 0x400, 0xFFC, 0x001, 0x006, 0x023]
    staging = [ADDR_LINE_ADDR, ADDR_TABLE_WORD] + [ADDR_DATA + 4 * index for index in range(8)]

    def read_all(sc, values):
        for address in registers:
            yield from read(sc, address, expect=values.get(address, 0))

    def busy_errors(sc, values):
        for value in (OP_LINE, OP_TABLE, 0, 3):
            yield from write(sc, ADDR_COMMAND, value, error=True)
        for address in staging:
            yield from write(sc, address, 0x5A5A5A5A ^ address, error=True)
        for address in (ADDR_ID, ADDR_STATUS):
            yield from write(sc, address, 0, error=True)
        for address in staging:
            yield from read(sc, address, expect=values.get(address, 0))
        yield from read(sc, ADDR_STATUS, expect=STATUS_BUSY)

    def stage_line(sc, line, data):
        sc.book.write_line(line, data)
        for index in range(8):
            yield from stage(sc, ADDR_DATA + 4 * index, (data >> (32 * index)) & 0xFFFFFFFF)
        yield from stage(sc, ADDR_LINE_ADDR, line)

    def apb(sc):
        yield from apb_reset_start(sc)

        # Reset values and the unmapped addresses
        yield from read_all(sc, {ADDR_ID: ID_VALUE})
        for address in unmapped:
            yield from read(sc, address, expect=0, error=True)
            yield from write(sc, address, 0xFFFFFFFF, error=True)
        for address in (ADDR_ID, ADDR_STATUS):
            yield from write(sc, address, 0xFFFFFFFF, error=True)

        # Named bits of every register
        values = {ADDR_ID: ID_VALUE, ADDR_LINE_ADDR: 0x3FFF, ADDR_TABLE_WORD: 0x3FF,
                  ADDR_IRQ_ENABLE: 1}
        for address in (ADDR_LINE_ADDR, ADDR_TABLE_WORD, ADDR_IRQ_ENABLE):
            yield from write(sc, address, 0xFFFFFFFF)
        for index in range(8):
            pattern = [0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x01234567][index % 4] ^ index
            yield from write(sc, ADDR_DATA + 4 * index, pattern)
            values[ADDR_DATA + 4 * index] = pattern
        yield from write(sc, ADDR_IRQ_STATUS, 0xFFFFFFFF)
        yield from write(sc, ADDR_COMMAND, 0xFFFFFFFF, error=True)
        yield from write(sc, ADDR_COMMAND, 0xFFFFFFFC, error=True)
        yield from read_all(sc, values)
        yield from write(sc, ADDR_IRQ_ENABLE, 0xFFFFFFFE)
        yield from read(sc, ADDR_IRQ_ENABLE, expect=0)

        # Tables, one command word with unnamed bits set
        for line in sorted(lines):
            yield from line_write(sc, line, lines[line])
        for lane in range(4):
            yield from stage(sc, ADDR_DATA + 4 * lane, words[0x700 >> 2][lane])
        yield from stage(sc, ADDR_TABLE_WORD, 0x700 >> 2)
        first = yield from command(sc, 0xABCD0000 | OP_TABLE)
        for lane in range(4):
            sc.book.begin(0x700 + lane, words[0x700 >> 2][lane], first)
        status, accept = yield from poll_busy(sc)
        table_settle(sc, 0x700 >> 2, status, accept)
        sc.marks["loaded"] = True
        yield from wait_mark_apb(sc, "saturated")

        # Errors while BUSY, with a line write held by the hot bank
        yield from stage_line(sc, targets[0], target_data[0])
        yield from command(sc, OP_LINE)
        values = {address: sc.shadow.get(address, 0) for address in staging}
        yield from busy_errors(sc, values)
        yield from write(sc, ADDR_IRQ_ENABLE, 1)
        yield from write(sc, ADDR_IRQ_STATUS, 1)
        yield from read(sc, ADDR_IRQ_STATUS, expect=0)
        sc.marks["pause"] = True
        status, _accept = yield from poll_busy(sc)
        if status:
            fail(f"apb_errors: STATUS {status:#x} after the line write")
        yield from read(sc, ADDR_IRQ_STATUS, expect=1)
        yield from idle(1)
        if not apb_irq(sc):
            fail("apb_errors: no interrupt")
        yield from write(sc, ADDR_IRQ_STATUS, 0)
        yield from read(sc, ADDR_IRQ_STATUS, expect=1)
        yield from write(sc, ADDR_IRQ_ENABLE, 0)
        yield from idle(1)
        if apb_irq(sc):
            fail("apb_errors: interrupt stays high with IRQ_ENABLE 0")
        yield from write(sc, ADDR_IRQ_STATUS, 1)
        yield from read(sc, ADDR_IRQ_STATUS, expect=0)

        # Command during a core reset
        sc.marks["core_reset"] = True
        status = 0
        while not status & STATUS_CORE_RESET:
            status, _error, _accept = yield from read(sc, ADDR_STATUS)
        if status != STATUS_CORE_RESET:
            fail(f"apb_errors: STATUS {status:#x} during the core reset")
        yield from write(sc, ADDR_COMMAND, OP_LINE, error=True)
        yield from write(sc, ADDR_LINE_ADDR, targets[1])
        while status & STATUS_CORE_RESET:
            status, _error, _accept = yield from read(sc, ADDR_STATUS)

        # Core reset while a line write waits on the hot bank
        sc.marks["hammer"] = True
        yield from wait_mark_apb(sc, "saturated_again")
        yield from stage_line(sc, targets[1], target_data[1])
        yield from command(sc, OP_LINE)
        yield from read(sc, ADDR_STATUS, expect=STATUS_BUSY)
        sc.marks["abort"] = True
        status, _accept = yield from poll_busy(sc)
        if not status & STATUS_ABORTED:
            fail(f"apb_errors: STATUS {status:#x} after a core reset cut the line write")
        del sc.book.lines[targets[1]]
        yield from read(sc, ADDR_IRQ_STATUS, expect=1)
        yield from write(sc, ADDR_IRQ_STATUS, 1)
        status = STATUS_CORE_RESET
        while status & STATUS_CORE_RESET:
            status, _error, _accept = yield from read(sc, ADDR_STATUS)
        if status != STATUS_ABORTED:
            fail(f"apb_errors: STATUS {status:#x} after the core reset")
        sc.marks["pause_again"] = True

        # The next accepted command clears ABORTED
        yield from wait_mark_apb(sc, "idle")
        yield from stage_line(sc, targets[1], target_data[1])
        yield from command(sc, OP_LINE)
        yield from read(sc, ADDR_STATUS, expect=STATUS_BUSY)
        status, _accept = yield from poll_busy(sc)
        if status:
            fail(f"apb_errors: STATUS {status:#x} after a normal command")
        values = {address: sc.shadow.get(address, 0) for address in registers}
        values.update({ADDR_ID: ID_VALUE, ADDR_STATUS: 0, ADDR_COMMAND: 0, ADDR_IRQ_STATUS: 1})
        yield from read_all(sc, values)
        sc.marks["done"] = True

    def core(sc):
        yield from reset_start(sc, 48)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        set_traffic(sc, lambda: uniform_source(sc, hot_prefixes))
        yield from idle_core(300)
        sc.marks["saturated"] = True
        yield from wait_mark(sc, "pause")
        set_traffic(sc, None)
        yield from wait_mark(sc, "core_reset")
        yield from wait_idle(sc)
        sc.core_reset_plan = (sc.core_line + 1, 48)
        yield from idle_core(10)
        for pipeline, master in enumerate(sc.masters):
            master.source = sequence_source([hot_prefixes[pipeline % 2] << 20 | pipeline])
        yield from wait_mark(sc, "hammer")
        set_traffic(sc, lambda: uniform_source(sc, hot_prefixes))
        yield from idle_core(300)
        sc.marks["saturated_again"] = True
        yield from wait_mark(sc, "abort")
        yield from idle_core(20)
        sc.core_reset_plan = (sc.core_line + 1, 48)
        yield from wait_mark(sc, "pause_again")
        set_traffic(sc, None)
        yield from wait_idle(sc)
        sc.marks["idle"] = True
        yield from wait_mark(sc, "done")
        yield from idle_core(10)

    scenario.run(core, apb)
    return scenario


# Line bit probes and result bursts

def bit_targets(bounds, hops):
    """Line bits that a probe at each bound can tell apart, as (kind, field, bit, level)"""
    found = set()
    for field in range(1, 8):
        for bit in range(20):
            found.add(("bound", field, bit, bounds[field] >> bit & 1))
    for field in range(8):
        for bit in range(12):
            found.add(("value", field, bit, hops[field] >> bit & 1))
    return found


def bit_line(rng):
    """Leaf line with strictly rising bounds in a window of random width and eight different hops"""
    width = 1 << rng.randint(3, 19)
    base = rng.randrange(1, (1 << 20) - width + 1)
    bounds = [rng.randrange(1 << 20)] + [base + offset for offset in sorted(rng.sample(range(width), 7))]
    return bounds, rng.sample(range(4096), 8)


def bit_probes(bounds):
    """Keys just below and at each compared bound; together they select every slot"""
    keys = []
    for field in range(1, 8):
        keys += [bounds[field] - 1, bounds[field]]
    return keys


def bank_bit_lines(rng, allocator, bank, tries=24):
    """Lines of one bank until every compared bound bit and every value bit has been 0 and 1"""
    wanted = set()
    for field in range(8):
        for level in (0, 1):
            wanted |= {("value", field, bit, level) for bit in range(12)}
            if field:
                wanted |= {("bound", field, bit, level) for bit in range(20)}
    chosen = []
    while wanted:
        best = max((bit_line(rng) for _ in range(tries)), key=lambda line: len(bit_targets(*line) & wanted))
        wanted -= bit_targets(*best)
        chosen.append((allocator.anywhere(bank), best))
    return chosen


class QueueWatch:
    """Follows each slice's result queue in the model and notes which entries are
    read from the queue's storage rather than through the bypass of the last push"""

    def __init__(self, scenario):
        self.contexts = scenario.contexts
        self.pushed = [0] * lpm.SLICES
        self.stored = [set() for _ in range(lpm.SLICES)]
        self.deepest = [0] * lpm.SLICES
        self.places = [dict() for _ in range(lpm.SLICES)]
        for slice_ in scenario.top.core.slices:
            slice_.edge = self.wrap(slice_, slice_.edge)

    def wrap(self, slice_, edge_method):
        def edge(edge, *arguments):
            index = slice_.index
            before = list(slice_.queue) if slice_.known else []
            edge_method(edge, *arguments)
            if not slice_.known:
                return
            after = list(slice_.queue)
            places = self.places[index]
            if before:
                entry, pushed_at = places.pop(before[0])
                if edge >= pushed_at + 2:
                    self.stored[index].add(entry)
            for result in after[len(before) - 1 if before else 0:]:
                places[result] = (self.pushed[index] % self.contexts, edge)
                self.pushed[index] += 1
            self.deepest[index] = max(self.deepest[index], len(after))
        return edge

    def check(self, name):
        for index in range(lpm.SLICES):
            missing = self.contexts - len(self.stored[index])
            if missing:
                fail(f"{name}: slice {index} reads {missing} result queue entries only through the bypass")
        return min(self.deepest)


def bit_tables(rng, allocator):
    """Depth-1 chunks over the bit lines of every bank, and table hops for the bursts"""
    lines = {}
    entries = []
    probes = [[] for _ in range(lpm.BANKS)]
    for bank in range(lpm.BANKS):
        for line, (bounds, hops) in bank_bit_lines(rng, allocator, bank):
            lines[line] = make_line(list(zip(bounds, hops)))
            index = 0x900 + len(entries)
            entries.append(chunk_entry(line, 1))
            probes[bank] += [index << 20 | key for key in bit_probes(bounds)]
    hop_prefixes = [0x9C0 + index for index in range(8)]
    words = {}
    spread_entries(words, 0x900, entries)
    spread_entries(words, hop_prefixes[0],
                   [hop_entry(rng.randrange(4096), rng.randrange(1 << 19) << 12) for _ in hop_prefixes])
    return lines, words, probes, hop_prefixes


def burst_sequence(rng, probes, hop_prefixes, pipeline, burst=5):
    """Bit probes of every bank in bursts, each followed by a burst of table hops

    Each pipeline takes the banks in its own order, so no two ask for one bank at
    once while they keep pace. A burst of table hops follows a burst of one-line
    searches by the searches' extra latency, so both results reach the queue in
    the same cycles."""
    searches = [address for step in range(lpm.BANKS) for address in probes[(pipeline + step) % lpm.BANKS]]
    addresses = []
    for start in range(0, len(searches), burst):
        addresses += searches[start:start + burst]
        addresses += [rng.choice(hop_prefixes) << 20 | rng.randrange(1 << 20) for _ in range(burst)]
    return addresses


# Child line carries

CARRY_GROUPS = 5


def carry_groups(root, value):
    """Group sums of root + value as the comparator forms them, with each group's
    carry out, its all-ones flag and the carry in that the lookahead gives it"""
    sums = [(root >> (3 * group) & 7) + (value >> (3 * group) & 7) for group in range(CARRY_GROUPS)]
    outs = [total >> 3 for total in sums]
    full = [total == 7 for total in sums]
    carries = [any(outs[low] and all(full[low + 1:group]) for low in range(group))
               for group in range(CARRY_GROUPS)]
    return sums, outs, full, carries


def carry_line(root, value, flipped=None):
    """Child line from the group sums, with the carry into one group inverted if asked"""
    sums, _outs, _full, carries = carry_groups(root, value)
    line = 0
    for group, total in enumerate(sums):
        carry = carries[group] != (group == flipped)
        line |= ((total + carry) & 7) << (3 * group)
    return line & LINE_MASK


def carry_states(root, value):
    """Each group generates (G), propagates (P) or kills (K) a carry"""
    _sums, outs, full, _carries = carry_groups(root, value)
    return "".join("G" if out else "P" if whole else "K" for out, whole in zip(outs, full))


def carry_items(states):
    """Lookahead terms that a sum exercises, each with the group whose carry it decides

    A generate is a carry out of group low passed through full groups up to
    group high, a missing generate has group low killing instead, and a kill has
    one group between them that is not full."""
    found = set()
    for high in range(1, CARRY_GROUPS):
        for low in range(high):
            between = states[low + 1:high]
            if states[low] == "G" and between == "P" * len(between):
                found.add(("generate", low, high))
            if states[low] == "K" and between == "P" * len(between):
                found.add(("no generate", low, high))
            for middle in range(low + 1, high):
                rest = between[:middle - low - 1] + between[middle - low:]
                if states[low] == "G" and states[middle] == "K" and rest == "P" * len(rest):
                    found.add(("kill", low, middle, high))
    return found


def all_carry_states():
    """Every state of groups 0 to 3; group 4 holds only root bits 13:12, so it never carries out"""
    return ["".join(states) + "K" for states in itertools.product("GPK", repeat=CARRY_GROUPS - 1)]


def lookahead_terms():
    return set().union(*(carry_items(states) for states in all_carry_states()))


def carry_vectors():
    """Group states that together exercise every lookahead term"""
    vectors = all_carry_states()
    wanted = lookahead_terms()
    chosen = []
    while wanted:
        best = max(vectors, key=lambda states: len(carry_items(states) & wanted))
        chosen.append(best)
        wanted -= carry_items(best)
    return chosen


def carry_value(rng, root, states):
    """Child offset that gives the wanted group states with the given root"""
    value = 0
    for group, state in enumerate(states[:CARRY_GROUPS - 1]):
        part = root >> (3 * group) & 7
        if state == "G":
            choice = rng.randint(8 - part, 7)
        elif state == "P":
            choice = 7 - part
        else:
            choice = rng.randint(0, 6 - part)
        value |= choice << (3 * group)
    return value


def carry_tables(rng, allocator, first_index):
    """Depth-2 chunks whose root lines send every field to one child over a chosen
    set of group states, with a line of its own hop at the child and at every
    line that an inverted group carry would read instead"""
    lines = {}
    entries = []
    chunks = []
    for number, states in enumerate(carry_vectors()):
        for _ in range(10000):
            # Keep groups 0 to 3 of the root between 1 and 6, where every state can be made
            root = rng.randrange(1 << 14)
            if line_bank(root) != number % lpm.BANKS or root in allocator.used:
                continue
            if not all(1 <= (root >> (3 * group) & 7) <= 6 for group in range(CARRY_GROUPS - 1)):
                continue
            value = carry_value(rng, root, states)
            child = carry_line(root, value)
            wrong = [carry_line(root, value, group) for group in range(1, CARRY_GROUPS)]
            leaves = [child] + wrong
            if line_bank(child) != (number + 4) % lpm.BANKS or len(set(leaves)) != len(leaves):
                continue
            if root in leaves or any(line in allocator.used and lines.get(line, 0) is not None
                                     for line in leaves):
                continue
            break
        else:
            fail("no free root for a carry chunk")
        if carry_states(root, value) != states or child != (root + value) & LINE_MASK:
            fail(f"carry chunk {number}: root {root} and offset {value:#x} miss states {states}")
        allocator.claim(root)
        lines[root] = make_line([(field << 17, value) for field in range(8)])
        for line in leaves:
            if line not in lines:
                allocator.claim(line)
                lines[line] = None
        entries.append(chunk_entry(root, 2))
        chunks.append((first_index + number, root, value))

    # One hop for each leaf line, so that any other line returns another hop
    leaves = sorted(line for line, data in lines.items() if data is None)
    for line, hop in zip(leaves, rng.sample(range(1, 4096), len(leaves))):
        lines[line] = make_line([(field << 17, hop) for field in range(8)])
    words = {}
    spread_entries(words, first_index, entries)
    return lines, words, chunks


def carry_sequence(rng, chunks, pipeline):
    """Lookups that select each field of every carry root, from a chunk of the pipeline's own"""
    addresses = []
    for step in range(len(chunks)):
        index, _root, _value = chunks[(pipeline + step) % len(chunks)]
        addresses += [index << 20 | field << 17 | rng.randrange(1 << 17) for field in range(8)]
    return addresses


def check_carries(scenario, chunks, results):
    """Fails unless every slice has every lookahead term of every field decide a
    returned hop, with the line of the inverted carry loaded and holding another hop"""
    lines = scenario.book.lines
    by_index = {index: (root, value) for index, root, value in chunks}
    wanted = lookahead_terms()
    seen = defaultdict(set)
    for pipeline, address, _start, _end, hop in results:
        root, value = by_index[address >> 20]
        key = address & KEY_MASK
        field = lpm.line_slot(lines[root], key)
        child = carry_line(root, value)
        if hop != line_fields(lines[child])[lpm.line_slot(lines[child], key)][1]:
            fail(f"{scenario.name}: carry lookup {address:#010x} did not return the hop of line {child}")
        for item in carry_items(carry_states(root, value)):
            wrong = carry_line(root, value, item[-1])
            if wrong not in lines or line_fields(lines[wrong])[lpm.line_slot(lines[wrong], key)][1] == hop:
                fail(f"{scenario.name}: inverting the carry into group {item[-1]} of line {root} "
                     f"plus {value:#x} leads to line {wrong}, which returns no other hop")
            seen[(pipeline, field)].add(item)
    for pipeline in range(lpm.SLICES):
        for field in range(8):
            missing = wanted - seen[(pipeline, field)]
            if missing:
                fail(f"{scenario.name}: slice {pipeline} field {field} leaves {len(missing)} "
                     f"lookahead terms unexercised, such as {sorted(missing)[0]}")
    return len(wanted)


def run_mixed(contexts):
    scenario = Scenario("mixed", contexts, 2856, 1714, seed=10)
    rng = scenario.rng
    allocator = scenario.allocator
    lines, entries = mixed_tables(scenario, 12)
    prefixes = list(range(0x800, 0x80C))
    words = {}
    spread_entries(words, prefixes[0], entries)
    updates = 10
    bit_rng = random.Random(12)
    carry_rng = random.Random(13)

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True
        for _update in range(updates):
            yield from idle(rng.randrange(5, 40))
            index = rng.choice(prefixes)
            word = index >> 2
            current = list(sc.book.entries[4 * word + lane] for lane in range(4))
            old_reach = entry_routes(index, current[index & 3], sc.book.lines)[1]
            if rng.random() < 0.25:
                new_entry = hop_entry(rng.randrange(1, 4096), rng.randrange(1 << 19) << 12)
            else:
                depth = rng.randint(1, 4)
                new_lines = {}
                root = random_chunk(rng, new_lines, allocator, depth)
                for line in sorted(new_lines):
                    yield from line_write(sc, line, new_lines[line])
                new_entry = chunk_entry(root, depth)
            current[index & 3] = new_entry
            yield from table_write(sc, word, current, expect_busy=True)
            for line in old_reach - sc.book.reachable():
                allocator.used.discard(line)
        yield from idle(40)
        sc.marks["done"] = True

        # Load bit lines in every bank
        # They draw from a generator of their own, so the stimulus above stays as it was.
        bit_allocator = LineAllocator(bit_rng)
        bit_allocator.used = allocator.used
        bit_lines, bit_words, probes, hop_prefixes = bit_tables(bit_rng, bit_allocator)
        yield from load(sc, bit_lines, bit_words)
        sc.marks["bits"] = (probes, hop_prefixes)
        sc.figures["bit lines"] = len(bit_lines)

        # Load carry chunks while the bit probes run
        # They also draw from a generator of their own.
        carry_allocator = LineAllocator(carry_rng)
        carry_allocator.used = allocator.used
        carry_lines, carry_words, chunks = carry_tables(carry_rng, carry_allocator, 0xA00)
        yield from load(sc, carry_lines, carry_words)
        sc.marks["carries"] = chunks
        sc.figures["carry lines"] = len(carry_lines)

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        set_traffic(sc, lambda: uniform_source(sc, prefixes, rate=0.2))
        yield from wait_mark(sc, "done")
        set_traffic(sc, None)
        yield from wait_idle(sc)

        # Probe every line bit from every bank on every slice, with the result queues backed up
        yield from wait_mark(sc, "bits")
        yield from idle_core(10)
        probes, hop_prefixes = sc.marks["bits"]
        for pipeline, master in enumerate(sc.masters):
            master.source = sequence_source(burst_sequence(bit_rng, probes, hop_prefixes, pipeline))
        yield from wait_idle(sc)
        yield from idle_core(10)

        # Select every field of every carry root on every slice
        yield from wait_mark(sc, "carries")
        chunks = sc.marks["carries"]
        first = len(sc.result_log)
        for pipeline, master in enumerate(sc.masters):
            master.source = sequence_source(carry_sequence(carry_rng, chunks, pipeline))
        yield from wait_idle(sc)
        yield from idle_core(10)
        sc.figures["lookahead terms"] = check_carries(sc, chunks, sc.result_log[first:])

    watch = QueueWatch(scenario)
    scenario.figures = {}
    scenario.run(core, apb)
    scenario.figures["deepest queue"] = watch.check(scenario.name)
    return scenario


# Gated staging registers across resets

STAGING = [ADDR_DATA + 4 * index for index in range(8)] + [ADDR_LINE_ADDR, ADDR_TABLE_WORD]
FIRST_WRITES = [ADDR_IRQ_ENABLE, ADDR_LINE_ADDR, ADDR_TABLE_WORD, ADDR_DATA, ADDR_DATA + 28]


def staging_values(rng, previous):
    """Distinct nonzero values for the staging registers, each unlike its previous one"""
    values = {}
    for address in STAGING:
        mask = REGISTER_MASKS.get(address, 0xFFFFFFFF)
        value = 0
        while not value or value == previous.get(address) or value in values.values():
            value = rng.randrange(1, mask + 1)
        values[address] = value
    return values


def rotated(addresses, first):
    return addresses[first:] + addresses[:first]


def lookups_in_flight(scenario):
    return sum(len(master.outstanding) for master in scenario.masters)


def write_into_reset(scenario, address, data, lead):
    """Writes a register with its setup line lead pclk lines after presetn
    falls at edge e. Lead 1 is accepted at e + 1 and lands at e + 2, and the
    reset state at e + 3 clears it. Lead 2 would complete at e + 3, so it waits
    through the reset, is accepted at the third edge after the release and
    lands."""
    fall = scenario.apb_line
    release = fall + 5
    scenario.presetn = 0
    scenario.presetn_until = release
    apb_reset_values(scenario)
    yield from idle(lead)
    _prdata, _pslverr, accept = yield from write(scenario, address, data)
    expected = fall + lead if lead == 1 else release + 3
    if accept != expected:
        fail(f"{scenario.name}: write {address:#05x} accepted at pclk line {accept}, "
             f"{accept - fall} lines after presetn fell instead of {expected - fall}")
    if lead == 1:
        apb_reset_values(scenario)


def writes_through_reset(scenario, values, fall_after, length):
    """Writes the staging registers back to back, with no idle line, while
    presetn falls fall_after lines after the first setup line and stays low
    for length lines; returns the number of writes that waited through the
    reset. No write may be accepted at e + 2, where it would complete at the
    first edge of reset state: each write accepted before it is cleared by the
    reset, and each accepted after the release lands."""
    fall = scenario.apb_line + fall_after
    scenario.apb_reset_plan = (fall, length)
    accepts = []
    for address in STAGING:
        _prdata, _pslverr, accept = yield from write(scenario, address, values[address])
        accepts.append((address, accept))
    release = fall + length
    apb_reset_values(scenario)
    held = 0
    for address, accept in accepts:
        if fall + 2 <= accept < release + 3:
            fail(f"{scenario.name}: write {address:#05x} accepted at pclk line {accept}, "
                 f"{accept - fall} lines after presetn fell")
        if accept >= release + 3:
            scenario.shadow[address] = values[address] & REGISTER_MASKS.get(address, 0xFFFFFFFF)
        if accept == release + 3:
            held += 1
    if held != 1:
        fail(f"{scenario.name}: {held} writes accepted first after the APB reset from pclk line {fall}")
    return fall


def accepted_transfers(scenario):
    """APB transfers by accept line, as (pwrite, paddr, pwdata, pslverr)"""
    lines = scenario.bench.apb_lines
    found = {}
    for line in range(len(lines) - 1):
        pins, _outputs = lines[line]
        _inputs, outputs = lines[line + 1]
        if pins[0] and outputs is not None and outputs[1]:
            _psel, _penable, pwrite, paddr, pwdata, _presetn = pins
            found[line] = (pwrite, paddr, pwdata, outputs[2])
    return found


def check_first_accesses(scenario, addresses):
    """Fails unless the transfer accepted first after each APB reset alone is a
    read of a staging register or a write without error, every staging register
    is read so after some reset, and every staging register is read, before any
    write to it, after some reset whose first write drove a nonzero value in its
    bits; returns the numbers of resets with a read and with a write first"""
    lines = scenario.bench.apb_lines
    levels = [pins[5] for pins, _outputs in lines]
    releases = [line for line in range(1, len(lines)) if levels[line] and not levels[line - 1]]
    falls = [line for line in range(1, len(lines)) if not levels[line] and levels[line - 1]]
    transfers = accepted_transfers(scenario)
    reads = []
    shown = set()
    writes = 0

    # Leave out the power-up release, which ends both resets
    for release in releases[1:]:
        accept = release + 3
        pwrite, paddr, pwdata, pslverr = transfers[accept]
        if not pwrite:
            if paddr not in addresses or pslverr:
                fail(f"{scenario.name}: the first read after the APB reset released at pclk line "
                     f"{release} is not a read of a staging register")
            reads.append(paddr)
            continue
        if pslverr:
            fail(f"{scenario.name}: the first write after the APB reset released at pclk line "
                 f"{release} fails")
        writes += 1

        # Follow each staging register to its first access before the next reset
        end = next((fall for fall in falls if fall > release), len(lines))
        touched = {paddr}
        for line in sorted(transfers):
            if accept < line < end:
                later_write, address, _data, _error = transfers[line]
                if address in addresses and address not in touched:
                    touched.add(address)
                    if not later_write and pwdata & REGISTER_MASKS.get(address, 0xFFFFFFFF):
                        shown.add(address)

    missing = sorted(set(addresses) - set(reads))
    if missing:
        fail(f"{scenario.name}: staging register {missing[0]:#05x} is never the first access "
             f"after an APB reset alone")
    missing = sorted(set(addresses) - shown)
    if missing:
        fail(f"{scenario.name}: staging register {missing[0]:#05x} is never read first after "
             f"an APB reset alone whose first write could load it")
    return len(reads), writes


def run_gated_reset(contexts):
    scenario = Scenario("gated_reset", contexts, 2856, 1714, seed=16)
    rng = scenario.rng
    lines, entries = mixed_tables(scenario, 5)
    prefixes = list(range(0x900, 0x905))
    words = {}
    spread_entries(words, prefixes[0], entries)
    in_flight = []

    def write_all(sc, values):
        for address in STAGING:
            yield from write(sc, address, values[address])

    def read_all(sc, values, first):
        for address in rotated(STAGING, first):
            yield from read(sc, address, expect=values.get(address, 0))

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from read_all(sc, {}, 0)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True
        yield from wait_mark_apb(sc, "saturated")

        # Write and read back each register, then reset the APB side alone
        # Each round starts the reads at the next register, so that every
        # register is once the first access after a reset.
        previous = {}
        for first in range(len(STAGING)):
            values = staging_values(rng, previous)
            for address in STAGING:
                yield from write(sc, address, values[address])
                yield from read(sc, address, expect=values[address])
            in_flight.append(lookups_in_flight(sc))
            yield from apb_reset(sc, 5)
            yield from read_all(sc, {}, first)
            previous = values

        # Write a register as presetn falls: lead 1 lands before the reset
        # state, which clears it, and lead 2 waits through the reset and lands
        for lead, first in ((2, 3), (1, 8)):
            values = staging_values(rng, previous)
            yield from write_all(sc, values)
            address = STAGING[first]
            data = staging_values(rng, values)[address]
            in_flight.append(lookups_in_flight(sc))
            yield from write_into_reset(sc, address, data, lead)
            yield from read_all(sc, dict(sc.shadow), first)
            previous = values

        # Write the staging registers back to back through an APB reset alone,
        # with presetn falling at either phase of a transfer: in the even
        # cases a transfer completes at e + 1 and the next one's setup is
        # sampled at e + 2, in the odd ones a write is accepted at e + 1
        for first, (fall_after, length) in enumerate(((4, 5), (9, 6), (10, 7), (15, 5))):
            values = staging_values(rng, previous)
            in_flight.append(lookups_in_flight(sc))
            fall = yield from writes_through_reset(sc, values, fall_after, length)
            through_falls.append(fall)
            yield from read_all(sc, dict(sc.shadow), first)
            previous = values

        # Write first after an APB reset alone, then read every register
        # The write is held across the reset's end, so a staging strobe that left
        # reset set would load its register with the write's data at the accept
        # edge. Bit 0 is set so that the data is nonzero in every register's bits.
        for first, target in enumerate(FIRST_WRITES):
            values = staging_values(rng, previous)
            yield from write_all(sc, values)
            in_flight.append(lookups_in_flight(sc))
            yield from apb_reset(sc, 5)
            yield from write(sc, target, rng.randrange(1 << 31) << 1 | 1)
            yield from read_all(sc, {target: sc.shadow[target]}, first)
            if target not in STAGING:
                yield from read(sc, target, expect=sc.shadow[target])
            previous = values

        # Reset the core alone, which leaves the staging registers as they were
        # The reads start in the first cycle in which the APB side sees the core
        # reset and again in the first after it clears.
        for first in (0, 9):
            values = staging_values(rng, previous)
            yield from write_all(sc, values)
            sc.core_reset_plan = (sc.core_line + 1, 100)
            yield from wait_until(lambda: sc.top.apb.core_reset_seen())
            yield from read_all(sc, values, first)
            yield from read(sc, ADDR_STATUS, expect=STATUS_CORE_RESET)
            address = STAGING[first]
            values[address] = staging_values(rng, values)[address]
            yield from write(sc, address, values[address])
            yield from wait_until(lambda: not sc.top.apb.core_reset_seen())
            yield from read_all(sc, values, first)
            yield from read(sc, ADDR_STATUS, expect=0)
            previous = values
        yield from idle(10)
        sc.marks["done"] = True

    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        set_traffic(sc, lambda: uniform_source(sc, prefixes, rate=0.5))
        yield from idle_core(100)
        sc.marks["saturated"] = True
        yield from wait_mark(sc, "done")

        # Last, lookups held on all eight pipelines across six core resets
        # alone, each begun at another point of the traffic: no lookup may be
        # transferred at the first edge of reset state, and every lookup
        # transferred before it that the reset does not drop returns its result
        set_traffic(sc, lambda: uniform_source(sc, prefixes))
        for gap, length in zip((37, 120, 9, 301, 64, 15), (12, 13, 40, 17, 23, 12)):
            yield from idle_core(gap)
            sc.core_reset_plan = (sc.core_line + 1, length)
            reset_edges.append(sc.core_line + 1 + lpm.CORE_RESET_DEPTH)
            while sc.core_reset_plan is not None:
                yield
        yield from idle_core(200)
        set_traffic(sc, None)
        yield from wait_idle(sc)
        yield from idle_core(10)

    reset_edges = []
    through_falls = []
    scenario.run(core, apb)
    lines = scenario.bench.apb_lines
    setups = [fall for fall in through_falls if lines[fall + 2][0][0] and not lines[fall + 2][0][1]]
    if len(setups) != 2:
        fail(f"gated_reset: {len(setups)} back-to-back APB resets with a setup sampled at e + 2, "
             f"expected 2")
    offered = [sum(valid for valid, _address, _tag in scenario.bench.core_lines[edge][0][0])
               for edge in reset_edges]
    if offered != [lpm.SLICES] * 6:
        fail(f"gated_reset: pipelines offering a lookup at the first edge of each held reset: {offered}")
    if min(in_flight) == 0:
        fail("gated_reset: an APB reset starts with no lookup in flight")
    reads, writes = check_first_accesses(scenario, STAGING)
    scenario.figures = {"APB resets with a read first": reads,
                        "APB resets with a write first": writes,
                        "fewest lookups in flight at an APB reset": min(in_flight),
                        "back-to-back APB resets with a setup sampled at e + 2": len(setups),
                        "core resets with a lookup offered on every pipeline at their first edge": len(offered)}
    return scenario


# Stored keys of every context

class KeyWatch:
    """Notes, for each slice and context, the key bits whose inversion in the
    stored key would change the hop of a last-line compare"""

    def __init__(self, scenario):
        self.all_bits = KEY_MASK
        self.bits = [[0] * scenario.contexts for _ in range(lpm.SLICES)]
        for slice_ in scenario.top.core.slices:
            slice_.edge = self.wrap(slice_, slice_.edge)

    def wrap(self, slice_, edge_method):
        def edge(edge, offer, grant, line_data, *arguments):
            context = slice_.compares.get(edge) if slice_.known else None
            if (context is not None and line_data is not None
                    and slice_.level[context] == slice_.depth[context] - 1):
                key = slice_.key[context]
                hop = lpm.line_value(line_data, lpm.line_slot(line_data, key))
                for bit in range(KEY_MASK.bit_length()):
                    flipped = key ^ 1 << bit
                    if lpm.line_value(line_data, lpm.line_slot(line_data, flipped)) != hop:
                        self.bits[slice_.index][context] |= 1 << bit
            edge_method(edge, offer, grant, line_data, *arguments)
        return edge

    def slice_done(self, index):
        return all(bits == self.all_bits for bits in self.bits[index])

    def check(self, name):
        for index in range(lpm.SLICES):
            for context, bits in enumerate(self.bits[index]):
                missing = self.all_bits & ~bits
                if missing:
                    bit = lpm.lowest_bit(missing)
                    fail(f"{name}: slice {index} context {context} has no compare whose hop an "
                         f"inverted key bit {bit} would change, with {missing.bit_count()} such bits")
        return sum(bits == self.all_bits for contexts in self.bits for bits in contexts)


def dense_lines(rng, allocator, bank, count):
    """Leaf lines of one bank whose bounds rise by one from a random base, with
    eight different hops, and the keys base + 1 to base + 6 of each line. Every
    such key has a bound at itself and one at the next key, so any other key
    selects another field."""
    lines = {}
    keys = {}
    for _ in range(count):
        line = allocator.anywhere(bank)
        base = rng.randrange(KEY_MASK - 7)
        bounds = [rng.randrange(1 << 20)] + [base + field for field in range(1, 8)]
        lines[line] = make_line(list(zip(bounds, rng.sample(range(1, 4096), 8))))
        keys[line] = [base + field for field in range(1, 7)]
    return lines, keys


def dense_source(rng, probes, watch, pipeline, limit=4000):
    """Random dense keys until every context of the slice has had each key bit checked"""
    state = {"start": None, "done": False}

    def source(line):
        if state["done"]:
            return None
        if state["start"] is None:
            state["start"] = line
        if watch.slice_done(pipeline) or line - state["start"] > limit:
            state["done"] = True
            return None
        return rng.choice(probes)
    source.pending = lambda: not state["done"]
    return source


def run_dense_keys(contexts):
    scenario = Scenario("dense_keys", contexts, 2856, 1714, seed=17)
    rng = scenario.rng
    hot = 3
    lines, keys = dense_lines(rng, scenario.allocator, hot, 8)
    prefixes = [0xB00 + index for index in range(len(lines))]
    words = {}
    spread_entries(words, prefixes[0], [chunk_entry(line, 1) for line in sorted(lines)])
    probes = [prefix << 20 | key for prefix, line in zip(prefixes, sorted(lines)) for key in keys[line]]

    def apb(sc):
        yield from apb_reset_start(sc)
        yield from load(sc, lines, words)
        sc.marks["loaded"] = True

    # Every pipeline on one bank, so that each slice is granted one line in
    # eight cycles and fills every context
    def core(sc):
        yield from reset_start(sc)
        yield from wait_mark(sc, "loaded")
        yield from idle_core(10)
        for pipeline, master in enumerate(sc.masters):
            master.source = dense_source(rng, probes, watch, pipeline)
        yield from wait_idle(sc)
        yield from idle_core(10)

    watch = KeyWatch(scenario)
    scenario.run(core, apb)
    scenario.figures = {"contexts with every key bit checked": watch.check(scenario.name)}
    return scenario


RUNNERS = {
    "workload": run_workload,
    "latency": run_latency,
    "depths": run_depths,
    "hot_bank": run_hot_bank,
    "drain": run_drain,
    "apb_reset": run_apb_reset,
    "core_reset": run_core_reset,
    "table_reset": run_table_reset,
    "apb_errors": run_apb_errors,
    "mixed": run_mixed,
    "gated_reset": run_gated_reset,
    "dense_keys": run_dense_keys,
}


def generate(names, folder, contexts):
    for name in names:
        scenario = RUNNERS[name](contexts)
        bench = scenario.bench
        final_line = len(bench.core_lines) - 1
        routes = scenario.book.route_words(final_line)
        lpm.write_case(Path(folder) / name, bench, routes, scenario.flags, scenario.window,
                       scenario.latency_probe)
        figures = "".join(f", {key} {value}" for key, value in getattr(scenario, "figures", {}).items())
        print(f"{name}: {len(bench.core_lines)} core cycles, {len(bench.apb_lines)} pclk cycles, "
              f"{scenario.transfers} lookups, {len(scenario.results)} results, "
              f"{len(routes)} routes, edges at least {bench.closest} ps apart{figures}", flush=True)


def main():
    parser = argparse.ArgumentParser(
        description="Writes tests/cases/<run>/*.mem from the reference model.",
        usage="python3 model/gen_cases.py [--check] [--runs RUN ...] [--figures]")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if tests/cases differs")
    parser.add_argument("--runs", nargs="+", choices=RUNS, default=RUNS, help="runs to generate")
    parser.add_argument("--out", default=str(CASES), help="output folder")
    parser.add_argument("--figures", action="store_true",
                        help="print the workload figure at CONTEXTS 16, 32, 64 and 96 and exit")
    args = parser.parse_args()
    contexts = lpm.read_contexts(ROOT)
    try:
        if args.figures:
            for count in (16, 32, 64, 96):
                scenario = run_workload(count)
                print(f"workload at CONTEXTS {count}: lookups_per_cycle "
                      f"{scenario.figures['lookups_per_cycle']}", flush=True)
            return 0
        if args.check:
            with tempfile.TemporaryDirectory() as folder:
                generate(args.runs, folder, contexts)
                return compare_cases(args.runs, Path(folder), Path(args.out))
        generate([name for name in RUNS if name in args.runs and name in RUNNERS], args.out, contexts)
    except (GenerationError, lpm.ModelError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


def compare_cases(names, fresh, committed):
    files = ["header.mem", "core_in.mem", "core_out.mem", "apb.mem", "route.mem"]
    differ = []
    for name in names:
        for file in files:
            if not (committed / name / file).exists() or not filecmp.cmp(
                    fresh / name / file, committed / name / file, shallow=False):
                differ.append(f"{name}/{file}")
    if differ:
        print("error: tests/cases differs from the generator: " + " ".join(differ), file=sys.stderr)
        return 1
    print(f"tests/cases matches the generator ({len(names)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
