#!/usr/bin/env python3
# Bundoran-LPM reference model

import argparse
import re
import sys
from collections import deque
from pathlib import Path

SLICES = 8
BANKS = 8
ROWS = 2048
LINE_MASK = (1 << 14) - 1
KEY_MASK = (1 << 20) - 1
WORD_MASK = (1 << 32) - 1
ID_VALUE = 0x4C504D01

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_COMMAND = 0x008
ADDR_IRQ_STATUS = 0x00C
ADDR_IRQ_ENABLE = 0x010
ADDR_LINE_ADDR = 0x014
ADDR_TABLE_WORD = 0x018
ADDR_DATA = 0x020

OP_LINE = 1
OP_TABLE = 2

# Core reset: two synchronizer flops, the out flop, the spine register and
# the register at each slice port (or the top's own two)
CORE_RESET_DEPTH = 5

# Table write: spine register at T+2, slice register at T+3, write at T+4
TABLE_WRITE_DELAY = 4
# Drain register first reflects the old flags of S(W) at W+3
DRAIN_DELAY = 3


class ModelError(Exception):
    pass


def read_contexts(root):
    package = Path(root) / "rtl" / "lpm_pkg.sv"
    try:
        text = package.read_text()
    except OSError as error:
        raise SystemExit(f"error: cannot read {package}: {error}")
    found = re.findall(r"^\s*localparam\s+int\s+CONTEXTS\s*=\s*(\d+)\s*;", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"error: no single 'localparam int CONTEXTS = N;' line in {package}")
    contexts = int(found[0])
    if not 16 <= contexts <= 96:
        raise SystemExit(f"error: CONTEXTS = {contexts} in {package} is outside 16 to 96")
    return contexts


def line_bank(line):
    return (line ^ (line >> 3) ^ (line >> 6) ^ (line >> 9) ^ (line >> 12)) & 7


def line_slot(data, key):
    slot = 0
    for field in range(1, 8):
        if (data >> (32 * field + 12)) & KEY_MASK <= key:
            slot = field
    return slot


def line_value(data, slot):
    return (data >> (32 * slot)) & 0xFFF


def lowest_bit(mask):
    return (mask & -mask).bit_length() - 1


class Slice:
    def __init__(self, index, contexts):
        self.index = index
        self.contexts = contexts
        self.all_contexts = (1 << contexts) - 1
        self.table = [None] * 4096
        self.known = False
        self.ready = None
        self.response = None
        self.request = None
        self.drain_busy = None

    def reset(self):
        contexts = self.contexts
        self.known = True
        self.ready = 0
        self.in_use = 0
        self.old = 0
        self.result_owed = 0
        self.key = [0] * contexts
        self.tag = [0] * contexts
        self.root = [0] * contexts
        self.depth = [0] * contexts
        self.level = [0] * contexts
        self.line = [0] * contexts
        self.vectors = [0] * BANKS
        self.request = None
        self.last_bank = BANKS - 1
        self.last_context = [contexts - 1] * BANKS
        self.decode = None
        self.compares = {}
        self.queue = deque()
        self.response = (0, 0, 0)
        self.table_write = None
        self.drain_busy = 0

    def outputs(self):
        valid, hop, tag = self.response
        return self.ready, valid, hop, tag

    # Table SRAM write at W, driven by the word registered at W-1
    def write_table(self, edge, data):
        word = self.table_write
        if data is None:
            raise ModelError(f"slice {self.index} edge {edge}: table write of undefined data")
        for lane in range(4):
            self.table[4 * word + lane] = (data >> (32 * lane)) & WORD_MASK

    def edge(self, edge, offer, grant, line_data, table_we, table_word, update_data):
        contexts = self.contexts
        old_before = self.old
        writing = self.table_write is not None
        table_ready = None
        compare_ready = None
        table_result = None
        line_result = None

        # Transfer and direct-table read
        decode = None
        if offer is not None and self.ready:
            if writing:
                raise ModelError(f"slice {self.index} edge {edge}: transfer at the table write edge")
            free = self.all_contexts & ~self.in_use
            if not free:
                raise ModelError(f"slice {self.index} edge {edge}: transfer with no free context")
            context = lowest_bit(free)
            address, tag = offer
            entry = self.table[address >> 20]
            if entry is None:
                raise ModelError(f"slice {self.index} edge {edge}: lookup of unloaded table entry {address >> 20:#x}")
            self.in_use |= 1 << context
            self.key[context] = address & KEY_MASK
            self.tag[context] = tag
            decode = (context, entry)

        # Entry decode
        if self.decode is not None:
            context, entry = self.decode
            if entry >> 31:
                root = entry & LINE_MASK
                self.root[context] = root
                self.line[context] = root
                self.depth[context] = ((entry >> 14) & 3) + 1
                self.level[context] = 0
                table_ready = context
            else:
                table_result = (context, entry & 0xFFF)
        self.decode = decode

        # Compare
        context = self.compares.pop(edge, None)
        if context is not None:
            if line_data is None:
                raise ModelError(f"slice {self.index} edge {edge}: compare without a returned line")
            slot = line_slot(line_data, self.key[context])
            value = line_value(line_data, slot)
            if self.level[context] == self.depth[context] - 1:
                line_result = (context, value)
            else:
                self.line[context] = (self.root[context] + value) & LINE_MASK
                self.level[context] += 1
                compare_ready = context

        # Issue scheduler
        if grant:
            if self.request is None:
                raise ModelError(f"slice {self.index} edge {edge}: grant without a request")
            self.compares[edge + 4] = self.request[0]
        if self.request is None or grant:
            loaded = None
            vectors = self.vectors
            for step in range(1, BANKS + 1):
                bank = (self.last_bank + step) & 7
                waiting = vectors[bank]
                if waiting:
                    start = self.last_context[bank] + 1
                    later = (waiting >> start) << start
                    loaded = lowest_bit(later if later else waiting)
                    vectors[bank] = waiting & ~(1 << loaded)
                    break
            if loaded is None:
                if compare_ready is not None:
                    loaded = compare_ready
                    compare_ready = None
                elif table_ready is not None:
                    loaded = table_ready
                    table_ready = None
            if loaded is None:
                self.request = None
            else:
                line = self.line[loaded]
                bank = line_bank(line)
                self.request = (loaded, bank, line >> 3)
                self.last_bank = bank
                self.last_context[bank] = loaded
        for context in (compare_ready, table_ready):
            if context is not None:
                self.vectors[line_bank(self.line[context])] |= 1 << context

        # Results
        for result in (line_result, table_result):
            if result is not None:
                bit = 1 << result[0]
                if self.result_owed & bit or not self.in_use & bit:
                    raise ModelError(f"slice {self.index} edge {edge}: second result for context {result[0]}")
                self.result_owed |= bit
        queue = self.queue
        if queue:
            loaded = queue.popleft()
            if line_result is not None:
                queue.append(line_result)
            if table_result is not None:
                queue.append(table_result)
        elif line_result is not None:
            loaded = line_result
            if table_result is not None:
                queue.append(table_result)
        else:
            loaded = table_result
        if len(queue) > contexts:
            raise ModelError(f"slice {self.index} edge {edge}: result queue holds {len(queue)}")
        if loaded is None:
            self.response = (0, 0, 0)
        else:
            context, hop = loaded
            bit = 1 << context
            self.response = (1, hop, self.tag[context])
            self.in_use &= ~bit
            self.old &= ~bit
            self.result_owed &= ~bit

        # Table write at W marks every context in use as old
        if writing:
            self.write_table(edge, update_data)
            self.old |= self.in_use
        self.table_write = table_word if table_we else None

        self.ready = 1 if (self.all_contexts & ~self.in_use) and not table_we else 0
        self.drain_busy = 1 if old_before else 0
        self.check(edge)

    # DR1 and the context bookkeeping
    def check(self, edge):
        seen = 0
        count = 0
        for waiting in self.vectors:
            seen |= waiting
            count += waiting.bit_count()
        if count != seen.bit_count():
            raise ModelError(f"slice {self.index} edge {edge}: context in two ready vectors")
        places = [seen]
        if self.request is not None:
            places.append(1 << self.request[0])
        for context in self.compares.values():
            places.append(1 << context)
        total = 0
        union = 0
        for mask in places:
            total += mask.bit_count()
            union |= mask
        if total != union.bit_count():
            raise ModelError(f"slice {self.index} edge {edge}: context both waiting and requested (DR1)")
        if union & ~self.in_use:
            raise ModelError(f"slice {self.index} edge {edge}: free context waiting for a line")
        if union & self.result_owed:
            raise ModelError(f"slice {self.index} edge {edge}: context with a result still searching")


class Core:
    """Top-level core domain: reset pipeline, allocators, crossbars, update engine core side"""

    def __init__(self, contexts):
        self.contexts = contexts
        self.slices = [Slice(index, contexts) for index in range(SLICES)]
        self.banks = [[None] * ROWS for _ in range(BANKS)]
        self.reset_pipeline = [None] * CORE_RESET_DEPTH
        self.preset_sync = [None, None]
        self.request_sync = [None, None]
        self.known = False
        self.in_reset = False
        self.first_known_edge = None
        self.busy = None
        self.taken = None
        # Spine data register has no reset and is used only during a command
        self.update_data = None
        self.copy_data = None
        self.xbar = [None] * SLICES
        self.events = []

    def reset(self):
        self.pointer = [SLICES - 1] * BANKS
        self.bank_register = [None] * BANKS
        self.sram_out = [None] * BANKS
        self.read_register = [None] * BANKS
        self.busy = 0
        self.taken = 0
        self.fresh = False
        self.op = 0
        self.copy_address = 0
        self.line_request = None
        self.line_done_edge = None
        self.table_register = None
        self.table_spine = None
        self.table_edge = None
        self.drain_register = 0
        for slice_ in self.slices:
            slice_.reset()

    def hold_level(self):
        if not self.known:
            return None
        sync = self.request_sync[1]
        if self.busy:
            return 1
        if not self.taken:
            return 0
        return sync

    def outputs(self):
        if not self.known:
            return None
        return [slice_.outputs() for slice_ in self.slices]

    def edge(self, edge, rst_n, presetn, request_level, apb, offers):
        # Reset pipeline and the synchronizers
        local_reset = self.reset_pipeline[-1]
        self.reset_pipeline = [rst_n] + self.reset_pipeline[:-1]
        preset_synced = self.preset_sync[1]
        self.preset_sync = [presetn, self.preset_sync[0]]
        request_first, request_synced = self.request_sync
        if preset_synced is None:
            self.request_sync = [None, None]
        elif preset_synced == 0:
            self.request_sync = [0, 0]
        else:
            self.request_sync = [request_level, request_first]

        if local_reset is None:
            return
        if local_reset == 0:
            self.enter_reset(edge)
            return
        if not self.known:
            raise ModelError(f"core edge {edge}: core leaves a reset it never entered")
        self.in_reset = False
        slices = self.slices

        # Values of S(t-1) used by several stages
        drain_any = 0
        for slice_ in slices:
            drain_any |= slice_.drain_busy
        update_data = self.update_data
        table_spine = self.table_spine

        # Bank allocation
        requests = [[] for _ in range(BANKS)]
        for index, slice_ in enumerate(slices):
            if slice_.request is not None:
                requests[slice_.request[1]].append(index)
        grants = [False] * SLICES
        new_bank_register = [None] * BANKS
        for bank in range(BANKS):
            requesters = requests[bank]
            if requesters:
                pointer = self.pointer[bank]
                winner = min(requesters, key=lambda index: (index - pointer - 1) & 7)
                grants[winner] = True
                self.pointer[bank] = winner
                new_bank_register[bank] = (False, slices[winner].request[2], winner)
            elif self.line_request is not None and self.line_request[0] == bank:
                new_bank_register[bank] = (True, self.line_request[1], None)
                self.line_request = None
                self.line_done_edge = edge + 1
                self.events.append(("line_grant", edge))

        # Slices
        table_we = table_spine is not None
        for index, slice_ in enumerate(slices):
            slice_.edge(edge, offers[index], grants[index], self.xbar[index],
                        table_we, table_spine, update_data)
        # No slice is ready in the cycle before a reset edge, so that no lookup
        # is transferred at the edge that takes every slice into reset
        if self.reset_pipeline[-1] == 0:
            for slice_ in slices:
                slice_.ready = 0

        # Response crossbar registers
        returned = [False] * SLICES
        for bank in range(BANKS):
            stage = self.read_register[bank]
            if stage is not None:
                winner, data = stage
                if returned[winner]:
                    raise ModelError(f"core edge {edge}: two lines return to slice {winner}")
                returned[winner] = True
                self.xbar[winner] = data

        # Read data registers, SRAM pairs and bank registers
        self.read_register = self.sram_out
        self.sram_out = [None] * BANKS
        for bank in range(BANKS):
            register = self.bank_register[bank]
            if register is None:
                continue
            write, row, winner = register
            if write:
                if update_data is None:
                    raise ModelError(f"core edge {edge}: line write of undefined data")
                self.banks[bank][row] = update_data
            else:
                data = self.banks[bank][row]
                if data is None:
                    raise ModelError(f"core edge {edge}: read of unloaded line, bank {bank} row {row}")
                self.sram_out[bank] = (winner, data)
        self.bank_register = new_bank_register

        self.update_engine(edge, apb, request_synced, drain_any)

    def update_engine(self, edge, apb, request_synced, drain_any):
        busy = self.busy
        taken = self.taken

        # Done
        if self.line_done_edge == edge:
            self.line_done_edge = None
            self.busy = 0
            self.events.append(("done", edge))
        if self.table_edge is not None and edge >= self.table_edge + DRAIN_DELAY and not self.drain_register:
            self.table_edge = None
            self.busy = 0
            self.events.append(("done", edge))

        # Table write pipeline and the spine registers
        self.table_spine = self.table_register
        self.table_register = None
        self.update_data = self.copy_data
        self.drain_register = drain_any
        if self.fresh:
            self.fresh = False
            if self.op == OP_LINE:
                line = self.copy_address & LINE_MASK
                self.line_request = (line_bank(line), line >> 3)
            else:
                self.table_register = self.copy_address & 0x3FF
                self.table_edge = edge + TABLE_WRITE_DELAY - 1

        # Take
        if request_synced is None:
            raise ModelError(f"core edge {edge}: command request synchronizer undefined")
        take = request_synced and not busy and not taken
        self.taken = 1 if request_synced and (taken or take) else 0
        if take:
            op, address, data = apb.staged()
            if op not in (OP_LINE, OP_TABLE):
                raise ModelError(f"core edge {edge}: command with operation {op}")
            self.op = op
            self.copy_address = address
            self.copy_data = data
            self.busy = 1
            self.fresh = True
            self.events.append(("take", edge))

    def enter_reset(self, edge):
        if self.known:
            for bank, register in enumerate(self.bank_register):
                if register is not None and register[0]:
                    raise ModelError(f"core edge {edge}: line write of bank {bank} at a reset edge")
            for slice_ in self.slices:
                if slice_.table_write is not None:
                    raise ModelError(f"core edge {edge}: table write at a reset edge")
        else:
            self.first_known_edge = edge
        if not self.in_reset:
            self.events.append(("reset", edge))
        self.known = True
        self.in_reset = True
        self.reset()


class Apb:
    """APB registers and the update engine APB side"""

    def __init__(self):
        self.reset_sync = [None, None, None]
        self.core_reset_sync = [None, None]
        self.hold_sync = [None, None]
        self.known = False
        self.first_known_edge = None
        self.request = None
        self.events = []

    def reset(self):
        self.known = True
        self.request = 0
        self.owned = 0
        self.aborted = 0
        self.done = 0
        self.enable = 0
        self.line_address = 0
        self.table_word = 0
        self.data = [0] * 8
        self.op = 0
        self.prdata = 0
        self.pready = 0
        self.pslverr = 0
        self.irq = 0

    def outputs(self):
        if not self.known:
            return None
        return self.prdata, self.pready, self.pslverr, self.irq

    def staged(self):
        if not self.known:
            raise ModelError("command taken from undefined APB registers")
        address = self.line_address if self.op == OP_LINE else self.table_word
        data = 0
        for index, word in enumerate(self.data):
            data |= word << (32 * index)
        return self.op, address, data

    def busy(self):
        if self.request:
            return 1
        hold = self.hold_sync[1]
        if hold is None:
            raise ModelError("BUSY depends on an undefined hold synchronizer")
        return hold

    def core_reset_seen(self):
        synced = self.core_reset_sync[1]
        if synced is None:
            raise ModelError("CORE_RESET depends on an undefined synchronizer")
        return 0 if synced else 1

    def read_value(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return self.busy() | self.aborted << 1 | self.core_reset_seen() << 2
        if address == ADDR_IRQ_STATUS:
            return self.done
        if address == ADDR_IRQ_ENABLE:
            return self.enable
        if address == ADDR_LINE_ADDR:
            return self.line_address
        if address == ADDR_TABLE_WORD:
            return self.table_word
        if ADDR_DATA <= address <= ADDR_DATA + 28 and address % 4 == 0:
            return self.data[(address - ADDR_DATA) // 4]
        return 0

    def decode_error(self, write, address, wdata):
        if address in (ADDR_ID, ADDR_STATUS):
            return write
        if address == ADDR_COMMAND:
            if not write:
                return False
            return wdata & 3 not in (OP_LINE, OP_TABLE) or bool(self.busy()) or bool(self.core_reset_seen())
        if address in (ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE):
            return False
        if address in (ADDR_LINE_ADDR, ADDR_TABLE_WORD) or (
                ADDR_DATA <= address <= ADDR_DATA + 28 and address % 4 == 0):
            return write and bool(self.busy())
        return True

    def edge(self, edge, psel, pwrite, paddr, pwdata, presetn, rst_n, hold_level):
        local_reset = self.reset_sync[2]
        self.reset_sync = [presetn, self.reset_sync[0], self.reset_sync[1]]
        core_reset_synced = self.core_reset_sync[1]
        hold_synced = self.hold_sync[1]

        if local_reset is None:
            self.advance_syncs(rst_n, hold_level)
            return
        if local_reset == 0:
            if not self.known:
                self.first_known_edge = edge
            self.reset()
            self.advance_syncs(rst_n, hold_level)
            return

        # Accept edge: the transfer sees the state before the edge, and is
        # accepted only when the next edge is out of reset too
        accept = psel and not self.pready and self.reset_sync[2] == 1
        error = False
        rdata = 0
        if accept:
            error = self.decode_error(pwrite, paddr, pwdata)
            if not pwrite and not error:
                rdata = self.read_value(paddr)

        irq = self.done & self.enable
        busy = self.busy()
        core_reset = self.core_reset_seen()
        done_set = bool(self.owned and not busy)
        if self.request and hold_synced:
            self.request = 0
        # A core reset can clear the hold level as early as CORE_RESET is seen, so
        # a command that ends while CORE_RESET is seen counts as aborted too
        if core_reset and (busy or done_set):
            self.request = 0
            self.aborted = 1
        if done_set:
            self.owned = 0
            self.events.append(("busy_fall", edge, self.aborted))

        if accept and pwrite and not error:
            self.apply_write(edge, paddr, pwdata)
        if done_set:
            self.done = 1

        if accept:
            self.pready = 1
            self.prdata = rdata
            self.pslverr = 1 if error else 0
        else:
            self.pready = 0
            self.prdata = 0
            self.pslverr = 0
        self.irq = irq
        self.advance_syncs(rst_n, hold_level)

    def apply_write(self, edge, address, wdata):
        if address == ADDR_COMMAND:
            self.request = 1
            self.owned = 1
            self.aborted = 0
            self.op = wdata & 3
            self.events.append(("command", edge, self.op))
        elif address == ADDR_IRQ_STATUS:
            if wdata & 1:
                self.done = 0
        elif address == ADDR_IRQ_ENABLE:
            self.enable = wdata & 1
        elif address == ADDR_LINE_ADDR:
            self.line_address = wdata & LINE_MASK
        elif address == ADDR_TABLE_WORD:
            self.table_word = wdata & 0x3FF
        else:
            self.data[(address - ADDR_DATA) // 4] = wdata & WORD_MASK

    def advance_syncs(self, rst_n, hold_level):
        self.core_reset_sync = [rst_n, self.core_reset_sync[0]]
        self.hold_sync = [hold_level, self.hold_sync[0]]


class LpmTop:
    """lpm_top at its ports"""

    def __init__(self, contexts):
        self.contexts = contexts
        self.core = Core(contexts)
        self.apb = Apb()
        self.rst_n = 0
        self.presetn = 0
        self.offers = [None] * SLICES
        self.apb_pins = (0, 0, 0, 0, 0)

    def drive_core(self, lookups, rst_n):
        self.rst_n = rst_n
        self.offers = [(address, tag) if valid else None for valid, address, tag in lookups]

    def drive_apb(self, psel, penable, pwrite, paddr, pwdata, presetn):
        self.presetn = presetn
        self.apb_pins = (psel, penable, pwrite, paddr, pwdata)

    def core_edge(self, edge):
        self.core.edge(edge, self.rst_n, self.presetn, self.apb.request, self.apb, self.offers)

    def apb_edge(self, edge):
        psel, _penable, pwrite, paddr, pwdata = self.apb_pins
        self.apb.edge(edge, psel, pwrite, paddr, pwdata, self.presetn, self.rst_n,
                      self.core.hold_level())


class Bench:
    """Event loop over the rising and falling edges of clk and pclk

    Inputs of line k are driven at the falling edge before rising edge k, and
    line k records the outputs that rising edge k samples.
    """

    def __init__(self, top, clock_period, clock_start, pclk_period, pclk_start):
        if clock_period % 2 or pclk_period % 2:
            raise ModelError("clock periods must be even picosecond counts")
        if clock_start < clock_period // 2 or pclk_start < pclk_period // 2:
            raise ModelError("first rising edges must follow a falling edge at time 0 or later")
        self.top = top
        self.clock_period = clock_period
        self.clock_start = clock_start
        self.pclk_period = pclk_period
        self.pclk_start = pclk_start
        self.core_lines = []
        self.apb_lines = []
        self.closest = None

    def core_time(self, line):
        return self.clock_start + line * self.clock_period

    def pclk_time(self, line):
        return self.pclk_start + line * self.pclk_period

    def run(self, core_agent, apb_agent, finished, limit_ps):
        top = self.top
        half_clock = self.clock_period // 2
        half_pclk = self.pclk_period // 2
        core_line = 0
        apb_line = 0
        core_driven = False
        apb_driven = False
        end_time = None
        while True:
            core_next = self.core_time(core_line) - (0 if core_driven else half_clock)
            apb_next = self.pclk_time(apb_line) - (0 if apb_driven else half_pclk)
            distance = abs(core_next - apb_next)
            if distance == 0:
                raise ModelError(f"clock edges coincide at {core_next} ps")
            if self.closest is None or distance < self.closest:
                self.closest = distance
            now = min(core_next, apb_next)
            if end_time is None and finished():
                end_time = now + 2 * max(self.clock_period, self.pclk_period)
            if end_time is not None and now > end_time:
                break
            if now > limit_ps:
                raise ModelError(f"run passes its time limit of {limit_ps} ps")
            if core_next < apb_next:
                if not core_driven:
                    lookups, rst_n = core_agent.drive(core_line)
                    top.drive_core(lookups, rst_n)
                    self.core_inputs = (lookups, rst_n)
                    core_driven = True
                else:
                    outputs = top.core.outputs()
                    self.core_lines.append((self.core_inputs, outputs))
                    core_agent.sample(core_line, self.core_inputs, outputs)
                    top.core_edge(core_line)
                    core_line += 1
                    core_driven = False
            else:
                if not apb_driven:
                    pins = apb_agent.drive(apb_line)
                    top.drive_apb(*pins)
                    self.apb_inputs = pins
                    apb_driven = True
                else:
                    outputs = top.apb.outputs()
                    self.apb_lines.append((self.apb_inputs, outputs))
                    apb_agent.sample(apb_line, self.apb_inputs, outputs)
                    top.apb_edge(apb_line)
                    apb_line += 1
                    apb_driven = False


def core_in_word(inputs, compare):
    lookups, rst_n = inputs
    word = 0
    for pipeline, (valid, address, tag) in enumerate(lookups):
        word |= (address | tag << 32 | valid << 48) << (64 * pipeline)
    return word | rst_n << 512 | compare << 513


def core_out_word(outputs):
    word = 0
    if outputs is not None:
        for pipeline, (ready, valid, hop, tag) in enumerate(outputs):
            word |= (hop | tag << 12 | valid << 22 | ready << 23) << (32 * pipeline)
    return word


def apb_word(inputs, outputs):
    psel, penable, pwrite, paddr, pwdata, presetn = inputs
    word = pwdata | paddr << 32 | pwrite << 44 | penable << 45 | psel << 46 | presetn << 47
    if outputs is not None:
        prdata, pready, pslverr, irq = outputs
        word |= 1 << 48 | prdata << 64 | pready << 96 | pslverr << 97 | irq << 98
    return word


def write_case(folder, bench, routes, flags=0, window=(0, 0), latency=(0, 0)):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = [bench.clock_period, bench.clock_start, bench.pclk_period, bench.pclk_start,
              len(bench.core_lines), len(bench.apb_lines), len(routes), flags,
              window[0], window[1], latency[0], latency[1]]
    (folder / "header.mem").write_text("".join(f"{word:08x}\n" for word in header))
    core_in = []
    core_out = []
    for inputs, outputs in bench.core_lines:
        compare = 0 if outputs is None else 1
        core_in.append(f"{core_in_word(inputs, compare):0136x}\n")
        core_out.append(f"{core_out_word(outputs):064x}\n")
    (folder / "core_in.mem").write_text("".join(core_in))
    (folder / "core_out.mem").write_text("".join(core_out))
    (folder / "apb.mem").write_text("".join(
        f"{apb_word(inputs, outputs):032x}\n" for inputs, outputs in bench.apb_lines))
    (folder / "route.mem").write_text("".join(
        f"{low | high << 32 | hop << 64 | first << 80 | last << 100:032x}\n"
        for low, high, hop, first, last in routes))


def main():
    parser = argparse.ArgumentParser(
        description="Reference model of lpm_top; checks the line fold and reads CONTEXTS.",
        usage="python3 model/lpm_model.py [--root DIR]")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent),
                        help="project root holding rtl/lpm_pkg.sv")
    args = parser.parse_args()
    contexts = read_contexts(args.root)

    # Any eight aligned lines, and roots aligned to 16, fall in eight banks
    for group in range(0, 1 << 14, 8):
        if len({line_bank(group + offset) for offset in range(8)}) != BANKS:
            raise SystemExit(f"error: lines {group} to {group + 7} share a bank")
    for group in range(0, 1 << 14, 128):
        if len({line_bank(group + 16 * offset) for offset in range(8)}) != BANKS:
            raise SystemExit(f"error: roots from line {group} share a bank")
    print(f"CONTEXTS {contexts}, line fold spreads aligned groups over {BANKS} banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
