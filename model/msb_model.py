#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# msb_model.py : cycle-level reference model of Tungsten-MSB
# ----------------------------------------------------------------------------

import argparse
import collections
import random
import sys

# ============================================================================
# Package mirror
# ============================================================================

WRITE_QUEUE_DEPTH = 6
SLICES            = 4
BANKS             = 4
ROWS              = 256
TAGS              = 128
MAX_SLOTS         = 16
BUFFER_WORDS      = 4096
SLOT_UNITS_MIN    = 4
SLOT_UNITS_MAX    = 64
SLOT_UNITS_RESET  = 12

KIND_VERTEX       = 0
KIND_INDEX        = 1
KIND_PRIMITIVE    = 2
KIND_DESCRIPTOR   = 3

SKID_DEPTH        = 2
CREDITS           = 2
HOLDING_DEPTH     = 2
OUTPUT_FIFO_DEPTH = 7
SLOT_FREE_DELAY   = 3

# ============================================================================
# Address hash
# ============================================================================

# Every hash takes the 10-bit group and returns (key, bank, row).  The slice
# of a word is its lane XOR key, so bank and row depend on the group alone.


def _fold(group):
    return ((group ^ (group >> 2) ^ (group >> 4) ^ (group >> 6) ^ (group >> 8))
            & 3)


def _hash_package(group):
    key = (group >> 1) & 3
    bank = _fold(group)
    row = group >> 2
    return key, bank, row


def _hash_fold_key(group):
    key = _fold(group >> 2)
    bank = _fold(group)
    row = group >> 2
    return key, bank, row


def _hash_row_key(group):
    key = (group >> 2) & 3
    bank = _fold(group)
    row = group >> 2
    return key, bank, row


def _hash_skew_key(group):
    key = ((group >> 1) ^ (group >> 3)) & 3
    bank = _fold(group)
    row = group >> 2
    return key, bank, row


def _hash_plain(group):
    return 0, group & 3, group >> 2


HASHES = {
    "plain":    _hash_plain,
    "package":  _hash_package,
    "fold_key": _hash_fold_key,
    "row_key":  _hash_row_key,
    "skew_key": _hash_skew_key,
}


class AddressHash:
    """hash_slice, hash_bank and hash_row of msb_pkg, one place for all."""

    def __init__(self, name="package"):
        self.name = name
        self.function = HASHES[name]
        self.table = [self.function(group) for group in range(BUFFER_WORDS // 4)]

    def slice_of(self, address):
        return (address & 3) ^ self.table[address >> 2][0]

    def bank_of(self, group):
        return self.table[group][1]

    def row_of(self, group):
        return self.table[group][2]

    def check(self):
        seen = set()
        for group in range(BUFFER_WORDS // 4):
            key, bank, row = self.table[group]
            if not (0 <= key < 4 and 0 <= bank < BANKS and 0 <= row < ROWS):
                raise ValueError("hash %s out of range at group %d" % (self.name, group))
            seen.add((bank, row))
        if len(seen) != BUFFER_WORDS // 4:
            raise ValueError("hash %s: (bank, row) is not a bijection" % self.name)


# ============================================================================
# Records
# ============================================================================

Transfer = collections.namedtuple("Transfer", "kind tag index attr data")
Beat = collections.namedtuple(
    "Beat", "tag first last keep header words read group issue_cycle")


class Descriptor:
    __slots__ = ("header", "vc", "va", "pc", "pa", "total")

    def __init__(self, data):
        self.header = data & ((1 << 64) - 1)
        self.vc = (data >> 64) & 0xFF
        self.va = (data >> 72) & 0xF
        self.pc = (data >> 76) & 0xFF
        self.pa = (data >> 84) & 0xF
        self.total = self.vc * self.va + self.pc + self.pc * self.pa


def oversized(vc, va, pc, pa, total, slot_size):
    # counts that the index and attribute fields cannot name never complete
    return total > slot_size or vc > 128 or pc > 128 or va > 8 or pa > 8


def descriptor_word(header, vc, va, pc, pa):
    return header | (vc << 64) | (va << 72) | (pc << 76) | (pa << 84)


def word_offset(kind, index, attr, fields):
    vc, va, pc, pa = fields
    if kind == KIND_VERTEX:
        return index * va + attr
    if kind == KIND_INDEX:
        return vc * va + index
    return vc * va + pc + index * pa + attr


def in_bounds(kind, index, attr, fields):
    vc, va, pc, pa = fields
    if kind == KIND_VERTEX:
        return index < vc and attr < va
    if kind == KIND_INDEX:
        return index < pc and attr == 0
    return index < pc and attr < pa


class ModelError(Exception):
    pass


# ============================================================================
# Block model
# ============================================================================

class Slice:
    def __init__(self):
        self.memory = [[None] * ROWS for _ in range(BANKS)]
        self.reset()

    def reset(self):
        self.holding = [collections.deque() for _ in range(4)]
        self.queue = [collections.deque() for _ in range(BANKS)]
        self.pointer = [0] * BANKS
        self.credit_pulse = [0] * 4
        self.ack = [None] * BANKS
        self.read_request = None
        self.sram_out = None
        self.read_data = None


class Msb:
    def __init__(self, depth=WRITE_QUEUE_DEPTH, hash_name="package",
                 slot_units=SLOT_UNITS_RESET, bypass=True, skid=None,
                 room_with_pop=True, credit_lookahead=False, early_complete=True,
                 faults=()):
        self.depth = depth
        self.faults = set(faults)
        self.bypass = bypass
        self.credit_lookahead = credit_lookahead
        self.early_complete = early_complete
        if skid is None:
            skid = SKID_DEPTH if bypass else SKID_DEPTH + 1
        self.hash = AddressHash(hash_name)
        self.hash.check()
        self.skid = skid
        self.room_with_pop = room_with_pop
        self.slot_units_register = slot_units
        self.enable = True
        self.rst_n = 1
        self.cycle = 0
        self.slices = [Slice() for _ in range(SLICES)]
        self.descriptor_memory = [None] * TAGS
        self.order_table = [None] * TAGS
        self.synchronizer = [0, 0]
        self.stats = collections.Counter()
        self.reset()

    # ------------------------------------------------------------------------
    # Reset values
    # ------------------------------------------------------------------------
    def reset(self):
        self.ready = [1] * 4
        self.port_register = [None] * 4
        self.fifo = [collections.deque() for _ in range(4)]
        self.stage_a = [None] * 4
        self.crossbar = [None] * 4
        self.credit = [[CREDITS] * SLICES for _ in range(4)]
        self.credit_in = [[0] * SLICES for _ in range(4)]
        for slice_ in self.slices:
            slice_.reset()

        self.units = self.slot_units_register
        self.valid = [0] * TAGS
        self.slot_map = [0] * TAGS
        self.free_list = collections.deque(range(self.slots))
        self.fields = [None] * MAX_SLOTS
        self.allocated = [0] * MAX_SLOTS
        self.allocator_pointer = 0

        self.ack_in = [[None] * BANKS for _ in range(SLICES)]
        self.increment = [0] * MAX_SLOTS
        self.counter = [0] * MAX_SLOTS
        self.complete = [0] * MAX_SLOTS

        self.release_tag = 0
        self.entries = collections.deque()
        self.table_out = None
        self.beat_index = 0
        self.room = OUTPUT_FIFO_DEPTH
        self.room_return = 0
        self.slot_free_pipe = [None] * SLOT_FREE_DELAY
        self.issue = None
        self.release_pipe = [None] * 3
        self.return_register = None
        self.output_fifo = collections.deque()
        self.pa_register = None

        self.write_count = 0
        self.drop_count = 0
        self.oversize_count = 0
        self.meshlet_count = 0

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------
    @property
    def in_reset(self):
        return self.rst_n == 0 or self.synchronizer[1] == 0

    def wr_ready(self, port):
        return int(self.ready[port] and not self.in_reset)

    @property
    def pa_valid(self):
        return int(self.pa_register is not None and not self.in_reset)

    @property
    def pa_beat(self):
        return self.pa_register

    @property
    def slots(self):
        return min(MAX_SLOTS, 64 // self.units)

    @property
    def slot_size(self):
        return self.units * 64

    @property
    def empty(self):
        if any(self.valid):
            return False
        for port in range(4):
            if self.port_register[port] or self.fifo[port] or self.stage_a[port] or self.crossbar[port]:
                return False
            for s in range(SLICES):
                returning = self.credit_in[port][s] + self.slices[s].credit_pulse[port]
                if self.credit[port][s] + returning != CREDITS:
                    return False
        for slice_ in self.slices:
            if any(slice_.holding) or any(slice_.queue) or any(a is not None for a in slice_.ack):
                return False
        if any(a is not None for row in self.ack_in for a in row) or any(self.increment):
            return False
        if self.issue or any(self.release_pipe) or self.return_register:
            return False
        return not self.output_fifo and self.pa_register is None

    def in_window(self, tag, release_tag):
        return (tag - release_tag) % TAGS < self.slots

    # ------------------------------------------------------------------------
    # One rising edge of clk
    # ------------------------------------------------------------------------
    def step(self, writes=(None, None, None, None), pa_ready=1):
        self.cycle += 1
        if self.rst_n == 0:
            self.synchronizer = [0, 0]
            self.reset()
            return
        held = self.synchronizer[1] == 0
        self.synchronizer = [1, self.synchronizer[0]]
        if held:
            self.reset()
            return

        transfers = [writes[n] if (writes[n] is not None and self.ready[n]) else None
                     for n in range(4)]
        was_empty = self.empty
        valid_now = self.valid[:]
        release_tag_now = self.release_tag
        complete_now = self.complete[:]
        self.freed = None

        self._output_stage(pa_ready)
        self._release_path()
        self._scoreboard()
        self._slices_edge()
        table_read = self._release_engine(complete_now)
        self._ingress(transfers, table_read, valid_now, release_tag_now)

        if self.freed is not None:
            self.free_list.append(self.freed)
            self.allocated[self.freed] = 0
            if self.early_complete:
                self.complete[self.freed] = 0
        if not self.enable and was_empty and self.units != self.slot_units_register:
            self.units = self.slot_units_register
            self.free_list = collections.deque(range(self.slots))

    # ------------------------------------------------------------------------
    # Output FIFO and PA register
    # ------------------------------------------------------------------------
    def _output_stage(self, pa_ready):
        accepted = self.pa_register is not None and pa_ready
        if accepted and self.pa_register.last:
            self.meshlet_count += 1
        free = self.pa_register is None or accepted
        moved = 0
        if free:
            if self.output_fifo:
                self.pa_register = self.output_fifo.popleft()
                moved = 1
                if self.return_register:
                    self.output_fifo.append(self.return_register)
            elif self.return_register:
                self.pa_register = self.return_register
                moved = 1
            else:
                self.pa_register = None
        elif self.return_register:
            self.output_fifo.append(self.return_register)
        if len(self.output_fifo) > OUTPUT_FIFO_DEPTH:
            raise ModelError("output FIFO overflow")
        self.room += self.room_return
        self.room_return = moved

    # ------------------------------------------------------------------------
    # Release pipeline: issue, read request, SRAM, read data, return
    # ------------------------------------------------------------------------
    def _release_path(self):
        beat = self.release_pipe[2]
        if beat is None:
            self.return_register = None
        else:
            words = [None] * 4
            if beat.read:
                # lanes past TOTAL are read too and may never have been written
                for lane in range(4):
                    source = self.hash.slice_of(beat.group * 4 + lane)
                    if "no_reorder" in self.faults:
                        source = lane
                    slice_ = self.slices[source]
                    if beat.keep[lane] and slice_.read_data is None:
                        raise ModelError("tag %d kept word read before written" % beat.tag)
                    words[lane] = slice_.read_data
            self.return_register = beat._replace(words=words)
        self.release_pipe = [self.issue] + self.release_pipe[:2]

    # ------------------------------------------------------------------------
    # Slices: read port, bank writes, arbiters, holding buffers
    # ------------------------------------------------------------------------
    def _slices_edge(self):
        request = self.issue.read if self.issue else None
        credit_now = [[0] * SLICES for _ in range(4)]
        for s, slice_ in enumerate(self.slices):
            slice_.read_data = slice_.sram_out
            read_bank = None
            if slice_.read_request is not None:
                read_bank, row = slice_.read_request
                slice_.sram_out = slice_.memory[read_bank][row]
            else:
                slice_.sram_out = None

            # arbitration on the queue state before this edge's writes
            counts = [len(q) for q in slice_.queue]
            pops = [1 if (slice_.queue[b] and b != read_bank) else 0 for b in range(BANKS)]
            grants = [None] * BANKS
            for b in range(BANKS):
                room = counts[b] - (pops[b] if self.room_with_pop else 0) < self.depth
                contenders = [n for n in range(4) if slice_.holding[n] and slice_.holding[n][0][0] == b]
                if not contenders:
                    continue
                if not room:
                    self.stats["queue_full"] += len(contenders)
                    continue
                for offset in range(4):
                    n = (slice_.pointer[b] + offset) % 4
                    if n in contenders:
                        grants[b] = n
                        break
                self.stats["bank_conflict"] += len(contenders) - 1
                slice_.pointer[b] = (grants[b] + 1) % 4

            # bank writes, read first
            for b in range(BANKS):
                if b == read_bank and slice_.queue[b]:
                    self.stats["read_priority"] += 1
                if pops[b]:
                    _, row, slot, data = slice_.queue[b].popleft()
                    slice_.memory[b][row] = data
                    slice_.ack[b] = slot
                else:
                    slice_.ack[b] = None

            pulses = [0] * 4
            for b in range(BANKS):
                if grants[b] is not None:
                    slice_.queue[b].append(slice_.holding[grants[b]].popleft())
                    pulses[grants[b]] = 1
            for b in range(BANKS):
                if len(slice_.queue[b]) > self.depth:
                    raise ModelError("bank queue overflow")

            # credits back to the top through a register
            for n in range(4):
                credit_now[n][s] = self.credit_in[n][s]
                self.credit_in[n][s] = slice_.credit_pulse[n]
                slice_.credit_pulse[n] = pulses[n]

            slice_.read_request = request

        # crossbar registers onto the buses
        self.sent = [False] * 4
        for n in range(4):
            available = [self.credit[n][s] + (credit_now[n][s] if self.credit_lookahead else 0)
                         for s in range(SLICES)]
            for s in range(SLICES):
                self.credit[n][s] += credit_now[n][s]
            word = self.crossbar[n]
            if word is None:
                continue
            s = word["slice"]
            if available[s] > 0:
                self.credit[n][s] -= 1
                holding = self.slices[s].holding[n]
                holding.append((word["bank"], word["row"], word["slot"], word["data"]))
                if len(holding) > HOLDING_DEPTH:
                    raise ModelError("holding buffer overflow")
                self.sent[n] = True
            else:
                self.stats["credit_stall"] += 1

    # ------------------------------------------------------------------------
    # Release engine with table prefetch
    # ------------------------------------------------------------------------
    def _release_engine(self, complete_now):
        issue = None
        if self.entries:
            tag, slot, total, header = self.entries[0]
            beats = max(1, (total + 3) // 4)
            if not complete_now[slot]:
                self.stats["wait_complete"] += 1
            elif self.room <= 0:
                self.stats["wait_room"] += 1
            else:
                g = self.beat_index
                keep = tuple(int(4 * g + i < total) for i in range(4))
                group = (slot * self.slot_size + 4 * g) >> 2
                read = None
                if total:
                    read = (self.hash.bank_of(group), self.hash.row_of(group))
                issue = Beat(tag, g == 0, g == beats - 1, keep,
                             header, None, read, group, self.cycle)
                self.room -= 1
                self.beat_index += 1
        else:
            self.stats["wait_entry"] += 1
        self.issue = issue

        # slots return to the free list after the last reads pass the SRAM
        freed = self.slot_free_pipe[-1]
        self.slot_free_pipe = [None] + self.slot_free_pipe[:-1]
        self.freed = freed

        held = len(self.entries) + (1 if self.table_out is not None else 0)
        target = (self.release_tag + held) % TAGS
        read = held < 2 and self.valid[target]

        if self.table_out is not None:
            self.entries.append(self.table_out)
            self.table_out = None

        if issue is not None and issue.last:
            self.valid[issue.tag] = 0
            self.release_tag = (self.release_tag + 1) % TAGS
            self.slot_free_pipe[0] = self.entries[0][1]
            self.entries.popleft()
            self.beat_index = 0

        if read:
            slot, total = self.order_table[target]
            self.table_out = (target, slot, total, self.descriptor_memory[target])
        return read

    # ------------------------------------------------------------------------
    # Acknowledges, write counters, complete flags
    # ------------------------------------------------------------------------
    def _scoreboard(self):
        if not self.early_complete:
            self.complete = [int(self.allocated[k] and self.counter[k] == self.fields[k][4])
                             for k in range(MAX_SLOTS)]
        for k in range(MAX_SLOTS):
            self.counter[k] += self.increment[k]
        if self.early_complete:
            self.complete = [int(self.allocated[k] and self.counter[k] == self.fields[k][4])
                             for k in range(MAX_SLOTS)]
        increment = [0] * MAX_SLOTS
        for row in self.ack_in:
            for slot in row:
                if slot is not None:
                    increment[slot] += 1
        self.increment = increment
        self.ack_in = [slice_.ack[:] for slice_ in self.slices]

    # ------------------------------------------------------------------------
    # Ports, skid FIFOs, address generators, slot allocator
    # ------------------------------------------------------------------------
    def _ingress(self, transfers, table_read, valid, release_tag):
        allocation = None

        # crossbar and stage B
        for n in range(4):
            crossbar_free = self.crossbar[n] is None or self.sent[n]
            if crossbar_free:
                self.crossbar[n] = None
            word = self.stage_a[n]
            stage_a_free = word is None or crossbar_free
            if word is not None and crossbar_free:
                offset = word_offset(word["kind"], word["index"], word["attr"], word["fields"])
                address = word["slot"] * self.slot_size + offset
                group = address >> 2
                self.crossbar[n] = {
                    "slice": self.hash.slice_of(address),
                    "bank": self.hash.bank_of(group),
                    "row": self.hash.row_of(group),
                    "slot": word["slot"],
                    "data": word["data"],
                }
                self.stage_a[n] = None

            # stage A checks at the port head
            head = self._head(n)
            if head is None or head.kind == KIND_DESCRIPTOR:
                continue
            if not self.in_window(head.tag, release_tag):
                self._pop(n)
                self.drop_count += 1
                continue
            if not valid[head.tag] and "no_valid_flop" not in self.faults:
                self.stats["wait_valid"] += 1
                continue
            slot = self.slot_map[head.tag]
            if self.fields[slot] is None:
                self.stats["wait_valid"] += 1
                continue
            fields = self.fields[slot][:4]
            if not in_bounds(head.kind, head.index, head.attr, fields):
                self._pop(n)
                self.drop_count += 1
                continue
            if stage_a_free:
                self._pop(n)
                self.stage_a[n] = {"kind": head.kind, "index": head.index,
                                   "attr": head.attr, "data": head.data,
                                   "slot": slot, "fields": fields}

        # slot allocator, one descriptor per cycle
        heads = [self._head(n) for n in range(4)]
        if table_read:
            if any(h and h.kind == KIND_DESCRIPTOR for h in heads):
                self.stats["allocator_yield"] += 1
        else:
            for offset in range(4):
                n = (self.allocator_pointer + offset) % 4
                if heads[n] and heads[n].kind == KIND_DESCRIPTOR:
                    allocation = n
                    break
        if allocation is not None:
            n = allocation
            head = heads[n]
            if not self.in_window(head.tag, release_tag) or valid[head.tag]:
                self._pop(n)
                self.drop_count += 1
                self.allocator_pointer = (n + 1) % 4
            elif self.free_list:
                self._pop(n)
                self.allocator_pointer = (n + 1) % 4
                descriptor = Descriptor(head.data)
                vc, va, pc, pa, total = (descriptor.vc, descriptor.va, descriptor.pc,
                                         descriptor.pa, descriptor.total)
                if oversized(vc, va, pc, pa, total, self.slot_size):
                    vc, pc, total = 0, 0, 0
                    self.oversize_count += 1
                slot = self.free_list.popleft()
                self.slot_map[head.tag] = slot
                self.fields[slot] = (vc, va, pc, pa, total)
                self.counter[slot] = 0
                self.increment[slot] = 0
                self.allocated[slot] = 1
                if self.early_complete:
                    self.complete[slot] = int(total == 0)
                self.descriptor_memory[head.tag] = descriptor.header
                self.order_table[head.tag] = (slot, total)
                self.valid[head.tag] = 1
            else:
                self.stats["wait_free_slot"] += 1

        # port register, skid FIFO and registered ready
        for n in range(4):
            if self.port_register[n] is not None:
                if len(self.fifo[n]) >= self.skid:
                    raise ModelError("skid FIFO overflow on port %d" % n)
                self.fifo[n].append(self.port_register[n])
            self.port_register[n] = transfers[n]
            if transfers[n] is not None:
                self.write_count += 1
            held = len(self.fifo[n]) + (1 if self.port_register[n] else 0)
            if self.bypass:
                self.ready[n] = int(held < self.skid)
            else:
                self.ready[n] = int(held + 1 <= self.skid)

    def _head(self, port):
        if self.fifo[port]:
            return self.fifo[port][0]
        if self.bypass:
            return self.port_register[port]
        return None

    def _pop(self, port):
        if self.fifo[port]:
            self.fifo[port].popleft()
        else:
            self.port_register[port] = None


# ============================================================================
# Launcher
# ============================================================================

REFERENCE = (64, 8, 126, 1)


def word_data(serial, offset):
    return ((serial * 0x9E3779B1 + 0x5A5A) << 48) | (offset << 16) | (serial & 0xFFFF)


class Workgroup:
    def __init__(self, serial, tag, counts, header):
        self.serial = serial
        self.tag = tag
        self.counts = counts
        self.header = header
        vc, va, pc, pa = counts
        self.total = vc * va + pc + pc * pa
        self.words = []
        for v in range(min(vc, 128)):
            for a in range(min(va, 8)):
                self.words.append((KIND_VERTEX, v, a))
        for p in range(min(pc, 128)):
            self.words.append((KIND_INDEX, p, 0))
            for a in range(min(pa, 8)):
                self.words.append((KIND_PRIMITIVE, p, a))

    def descriptor(self):
        vc, va, pc, pa = self.counts
        return Transfer(KIND_DESCRIPTOR, self.tag, 0, 0,
                        descriptor_word(self.header, vc, va, pc, pa))

    def transfer(self, kind, index, attr):
        offset = word_offset(kind, index, attr, self.counts)
        return Transfer(kind, self.tag, index, attr, word_data(self.serial, offset))


class Launcher:
    """Presents workgroups under the ingress contract and holds each word until taken."""

    def __init__(self, model, workgroups, assign, rng=None, valid_rate=1.0):
        self.model = model
        self.workgroups = workgroups
        self.rng = rng
        self.valid_rate = valid_rate
        self.queues = [collections.deque() for _ in range(4)]
        for workgroup in workgroups:
            self.queues[assign.descriptor_port(workgroup)].append((workgroup, workgroup.descriptor()))
            for kind, index, attr in workgroup.words:
                port = assign.word_port(workgroup, kind, index, attr)
                self.queues[port].append((workgroup, workgroup.transfer(kind, index, attr)))
        self.launched = set()
        self.next_descriptor = workgroups[0].serial if workgroups else 0
        self.descriptor_presented = False
        self.outstanding = 0
        self.presented = [None] * 4
        self.enable = True

    def present(self):
        for n in range(4):
            if self.presented[n] is not None or not self.queues[n]:
                continue
            workgroup, transfer = self.queues[n][0]
            if self.rng and self.rng.random() > self.valid_rate:
                continue
            if transfer.kind == KIND_DESCRIPTOR:
                if workgroup.serial != self.next_descriptor or self.descriptor_presented:
                    continue
                if not self.enable or self.outstanding >= self.model.slots:
                    continue
                self.descriptor_presented = True
            elif workgroup.serial not in self.launched:
                continue
            self.presented[n] = (workgroup, transfer)
        return [p[1] if p else None for p in self.presented]

    def accepted(self, ready):
        for n in range(4):
            if self.presented[n] is not None and ready[n]:
                workgroup, transfer = self.presented[n]
                self.queues[n].popleft()
                if transfer.kind == KIND_DESCRIPTOR:
                    self.next_descriptor += 1
                    self.descriptor_presented = False
                    self.launched.add(workgroup.serial)
                    self.outstanding += 1
                self.presented[n] = None

    def retired(self):
        self.outstanding -= 1

    @property
    def done(self):
        return not any(self.queues)


class ReferenceAssignment:
    def descriptor_port(self, workgroup):
        return 0

    def word_port(self, workgroup, kind, index, attr):
        return index % 4


class SpreadAssignment(ReferenceAssignment):
    """Reference order, with each vertex or primitive on a random port."""

    def __init__(self, rng):
        self.rng = rng
        self.ports = {}

    def word_port(self, workgroup, kind, index, attr):
        key = (workgroup.serial, kind == KIND_VERTEX, index)
        if key not in self.ports:
            self.ports[key] = self.rng.randrange(4)
        return self.ports[key]


class RandomAssignment:
    def __init__(self, rng):
        self.rng = rng

    def descriptor_port(self, workgroup):
        return self.rng.randrange(4)

    def word_port(self, workgroup, kind, index, attr):
        return self.rng.randrange(4)


# ============================================================================
# Release checker
# ============================================================================

class Checker:
    def __init__(self, model, workgroups, slot_size):
        self.model = model
        self.expected = collections.deque(workgroups)
        self.slot_size = slot_size
        self.beat = 0
        self.first_beat_cycle = []
        self.released = 0

    def accept(self, beat):
        if not self.expected:
            raise ModelError("beat for tag %d after the last workgroup" % beat.tag)
        workgroup = self.expected[0]
        total = 0 if oversized(*workgroup.counts, workgroup.total, self.slot_size) else workgroup.total
        beats = max(1, (total + 3) // 4)
        g = self.beat
        if beat.tag != workgroup.tag:
            raise ModelError("tag %d released, expected %d" % (beat.tag, workgroup.tag))
        if beat.first != (g == 0) or beat.last != (g == beats - 1):
            raise ModelError("tag %d beat %d first/last wrong" % (beat.tag, g))
        if g == 0:
            if beat.header != workgroup.header:
                raise ModelError("tag %d header wrong" % beat.tag)
            self.first_beat_cycle.append(self.model.cycle)
        for i in range(4):
            keep = int(4 * g + i < total)
            if beat.keep[i] != keep:
                raise ModelError("tag %d beat %d keep %d wrong" % (beat.tag, g, i))
            if keep and beat.words[i] != word_data(workgroup.serial, 4 * g + i):
                raise ModelError("tag %d offset %d data wrong" % (beat.tag, 4 * g + i))
        self.beat += 1
        if beat.last:
            self.expected.popleft()
            self.beat = 0
            self.released += 1
            return True
        return False


# ============================================================================
# Drivers
# ============================================================================

def run(model, launcher, checker, limit, pa_ready=lambda cycle: 1):
    latencies = []
    issued = {}
    seen = set()
    while not (launcher.done and not checker.expected):
        if model.cycle > limit:
            raise ModelError("time-out at cycle %d with %d workgroups released"
                             % (model.cycle, checker.released))
        writes = launcher.present()
        ready = [model.wr_ready(n) for n in range(4)]
        take = pa_ready(model.cycle)
        if model.pa_valid:
            beat = model.pa_beat
            key = (beat.tag, beat.first, beat.issue_cycle)
            if key not in seen:
                seen.add(key)
                latencies.append(model.cycle - beat.issue_cycle)
            if take and checker.accept(beat):
                launcher.retired()
        launcher.accepted(ready)
        model.step(writes, take)
    return latencies


def reference_workgroups(count):
    vc, va, pc, pa = REFERENCE
    return [Workgroup(m, m % TAGS, REFERENCE, 0x4D53420000000000 | m) for m in range(count)]


def meshlet_cycles(depth, count, hash_name="package", units=SLOT_UNITS_RESET,
                   warmup=8, spread=None, **options):
    model = Msb(depth, hash_name, units, **options)
    workgroups = reference_workgroups(count)
    assign = ReferenceAssignment() if spread is None else SpreadAssignment(random.Random(spread))
    launcher = Launcher(model, workgroups, assign)
    checker = Checker(model, workgroups, model.slot_size)
    latencies = run(model, launcher, checker, 400 * count + 2000)
    starts = checker.first_beat_cycle[warmup:]
    if len(starts) < 17:
        raise ModelError("need at least %d meshlets" % (warmup + 17))
    mean = (starts[-1] - starts[0]) / (len(starts) - 1)
    return mean, model, latencies


def port_bound(depth, hash_name="package", units=SLOT_UNITS_RESET, **options):
    """Cycles from the completing write to the first beat, for each port."""
    results = []
    for port in range(4):
        model = Msb(depth, hash_name, units, **options)
        workgroup = Workgroup(0, 0, REFERENCE, 0x1234)
        partial = Workgroup(0, 0, REFERENCE, 0x1234)
        last = partial.words.pop()
        launcher = Launcher(model, [partial], ReferenceAssignment())
        checker = Checker(model, [workgroup], model.slot_size)
        while not launcher.done:
            writes = launcher.present()
            ready = [model.wr_ready(n) for n in range(4)]
            launcher.accepted(ready)
            model.step(writes, 1)
        for _ in range(60):
            model.step()

        # the completing write alone, on the port under test
        if not model.wr_ready(port):
            raise ModelError("port %d not ready" % port)
        transfer_cycle = model.cycle
        writes = [None] * 4
        writes[port] = workgroup.transfer(*last)
        model.step(writes, 1)
        while not model.pa_valid:
            model.step()
            if model.cycle > transfer_cycle + 100:
                raise ModelError("first beat never came")
        results.append(model.cycle - transfer_cycle)
        while checker.expected:
            if model.pa_valid:
                checker.accept(model.pa_beat)
            model.step()
            if model.cycle > transfer_cycle + 400:
                raise ModelError("meshlet never finished")
    return results


def reset_test(depth):
    """clk reset in mid-traffic, first transfer after it, stale write dropped."""
    model = Msb(depth)
    launcher = Launcher(model, reference_workgroups(6), ReferenceAssignment())
    while model.cycle < 500:
        writes = launcher.present()
        ready = [model.wr_ready(n) for n in range(4)]
        launcher.accepted(ready)
        model.step(writes, 1)

    model.rst_n = 0
    if any(model.wr_ready(n) for n in range(4)) or model.pa_valid:
        raise ModelError("ready or pa_valid high with rst_n low")
    for _ in range(3):
        model.step([Transfer(KIND_VERTEX, 1, 0, 0, 0)] * 4, 1)
    model.rst_n = 1
    model.step()
    if any(model.wr_ready(n) for n in range(4)):
        raise ModelError("ready high one edge after rst_n rose")
    model.step()
    if not all(model.wr_ready(n) for n in range(4)):
        raise ModelError("ready low two edges after rst_n rose")
    if not model.empty or model.release_tag != 0 or model.write_count:
        raise ModelError("state left over after reset")

    # first cycle after reset: a write of an old tag outside the new window
    stale = Transfer(KIND_VERTEX, 40, 0, 0, 0)
    model.step([stale, None, None, None], 1)
    workgroups = [Workgroup(100 + m, m, REFERENCE, 0xBEEF00 + m) for m in range(6)]
    launcher = Launcher(model, workgroups, ReferenceAssignment())
    checker = Checker(model, workgroups, model.slot_size)
    run(model, launcher, checker, model.cycle + 4000)
    if model.drop_count != 1 or model.write_count != 1 + 6 * 765:
        raise ModelError("drop count %d, write count %d after reset"
                         % (model.drop_count, model.write_count))
    return model


def random_traffic(seed, count, depth, units, hash_name="package", faults=()):
    rng = random.Random(seed)
    model = Msb(depth, hash_name, units, faults=faults)
    workgroups = []
    for m in range(count):
        choice = rng.random()
        if choice < 0.1:
            counts = (rng.randrange(0, 4), 0, 0, rng.randrange(0, 3))
        elif choice < 0.2:
            counts = (128, 8, 128, 8)
        elif choice < 0.25:
            counts = rng.choice([(1, 9, 0, 0), (129, 1, 0, 0), (0, 0, 129, 0), (0, 0, 2, 9),
                                 (0, 9, 0, 0), (129, 0, 0, 0), (0, 0, 0, 9)])
        else:
            counts = (rng.randrange(0, 65), rng.randrange(0, 9),
                      rng.randrange(0, 65), rng.randrange(0, 3))
        workgroups.append(Workgroup(m, m % TAGS, counts, rng.getrandbits(64)))
    launcher = Launcher(model, workgroups, RandomAssignment(rng), rng, 0.8)

    # words of an oversized workgroup reach the block and must be dropped
    for n in range(4):
        items = list(launcher.queues[n])
        rng.shuffle(items)
        items.sort(key=lambda item: (item[0].serial, item[1].kind != KIND_DESCRIPTOR))
        launcher.queues[n] = collections.deque(items)
    checker = Checker(model, workgroups, model.slot_size)
    run(model, launcher, checker, 2000 * count + 5000, lambda cycle: rng.random() < 0.6)
    for _ in range(40):
        model.step()
    if not model.empty:
        raise ModelError("block not empty after the traffic")
    expected = [w for w in workgroups if oversized(*w.counts, w.total, model.slot_size)]
    if model.oversize_count != len(expected):
        raise ModelError("oversize count %d, expected %d" % (model.oversize_count, len(expected)))
    dropped = sum(len(w.words) for w in expected)
    if model.drop_count != dropped:
        raise ModelError("drop count %d, expected %d" % (model.drop_count, dropped))
    return model


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Tungsten-MSB cycle-level model")
    parser.add_argument("--depth", type=int, default=WRITE_QUEUE_DEPTH)
    parser.add_argument("--meshlets", type=int, default=40)
    parser.add_argument("--hash", default="package", choices=sorted(HASHES))
    parser.add_argument("--slot-units", type=int, default=SLOT_UNITS_RESET)
    parser.add_argument("--room-without-pop", action="store_true")
    parser.add_argument("--no-bypass", action="store_true")
    parser.add_argument("--credit-lookahead", action="store_true")
    parser.add_argument("--late-complete", action="store_true")
    parser.add_argument("--random", type=int, metavar="SEED")
    parser.add_argument("--reset", action="store_true")
    parser.add_argument("--spread", type=int, metavar="SEED")
    parser.add_argument("--fault", action="append", default=[],
                        choices=["no_valid_flop", "no_reorder"])
    parser.add_argument("--stats", action="store_true")
    args = parser.parse_args()
    if not SLOT_UNITS_MIN <= args.slot_units <= SLOT_UNITS_MAX:
        parser.error("slot units must lie in %d..%d" % (SLOT_UNITS_MIN, SLOT_UNITS_MAX))

    try:
        if args.reset:
            model = reset_test(args.depth)
            print("reset in mid-traffic: %d workgroups released after it, %d cycles"
                  % (model.meshlet_count, model.cycle))
            return 0
        if args.random is not None:
            model = random_traffic(args.random, args.meshlets, args.depth,
                                   args.slot_units, args.hash, args.fault)
            print("random seed %d: %d workgroups released, %d drops, %d oversize, %d cycles"
                  % (args.random, model.meshlet_count, model.drop_count,
                     model.oversize_count, model.cycle))
            return 0

        options = {"room_with_pop": not args.room_without_pop, "bypass": not args.no_bypass,
                   "credit_lookahead": args.credit_lookahead,
                   "early_complete": not args.late_complete}
        mean, model, latencies = meshlet_cycles(args.depth, args.meshlets, args.hash,
                                                args.slot_units, spread=args.spread,
                                                faults=args.fault, **options)
        bound = port_bound(args.depth, args.hash, args.slot_units, **options)
    except ModelError as error:
        print("ERROR %s" % error)
        return 1
    print("FIGURE meshlet_cycles %.1f" % mean)
    print("FIGURE release_latency %d" % min(latencies))
    print("FIGURE release_latency_max %d" % max(latencies))
    print("FIGURE port_bound %d" % max(bound))
    if args.stats:
        for key in sorted(model.stats):
            print("STAT %-16s %d" % (key, model.stats[key]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
