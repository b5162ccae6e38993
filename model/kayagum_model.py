#!/usr/bin/env python3
"""Transaction-level reference model of the Kayagum-SAR node."""

import argparse
import os
import sys
from collections import deque

CELL_BYTES = 56
NUM_CELLS = 128
NUM_NODES = 32
HALVES = 7

# Header fields: (high bit, low bit) in word 0
FIELDS = {
    "full": (127, 127),
    "token": (126, 126),
    "monitor": (125, 125),
    "source": (124, 120),
    "dest": (119, 115),
    "cls": (114, 113),
    "seq": (112, 105),
    "first": (104, 104),
    "last": (103, 103),
    "length": (102, 97),
    "reserved": (96, 88),
    "pcrc": (87, 72),
    "crc": (71, 64),
}

# ID values: the 90 MHz grade reads its own from release 2.2 on
ID_BASE = 0x4B530001
ID_90MHZ = 0x4B530002

# Register map: name -> (byte address, reset value)
REGISTERS = {
    "ID": (0x000, ID_BASE),
    "CTRL": (0x004, 0),
    "NODE_ID": (0x008, 0),
    "QUOTA": (0x00C, 4),
    "TOKEN_TIMEOUT": (0x010, 4),
    "SWEEP_INTERVAL": (0x014, 256),
    "STATUS": (0x018, 0),
    "CNT_HDR_CRC": (0x100, 0),
    "CNT_PAYLOAD_CRC": (0x104, 0),
    "CNT_UNCLAIMED": (0x108, 0),
    "CNT_NO_BUFFER": (0x10C, 0),
    "CNT_SEQ_BREAK": (0x110, 0),
    "CNT_STALE": (0x114, 0),
    "CNT_CUT": (0x118, 0),
    "CNT_TOKEN_DROP": (0x11C, 0),
    "CNT_TOKEN_NEW": (0x120, 0),
    "CNT_SLIP": (0x124, 0),
    "CNT_IN_DROP": (0x128, 0),
    "CNT_OUT_DROP": (0x12C, 0),
    "CNT_LOCAL": (0x130, 0),
}
SENT_BASE = 0x400
RETURNED_BASE = 0x500

def id_value(grade_mhz=75, release=(2, 2)):
    """The ID register's value in a grade (75 or 90 MHz) and release (major, minor)."""
    if grade_mhz not in (75, 90):
        raise ValueError(f"no {grade_mhz} MHz grade")
    if grade_mhz == 90 and tuple(release) >= (2, 2):
        return ID_90MHZ
    return ID_BASE


def register_map(grade_mhz=75, release=(2, 2)):
    """REGISTERS with the grade's ID value."""
    registers = dict(REGISTERS)
    registers["ID"] = (REGISTERS["ID"][0], id_value(grade_mhz, release))
    return registers


# Registers of the ring_clk domain, which answer ERROR during ring_rst_n
RING_REGISTERS = {"STATUS"} | {name for name in REGISTERS if name.startswith("CNT_")}


def register_is_ring(address):
    """True for STATUS, the event counters and SENT/RETURNED."""
    if SENT_BASE <= address < SENT_BASE + 4 * NUM_NODES:
        return True
    if RETURNED_BASE <= address < RETURNED_BASE + 4 * NUM_NODES:
        return True
    return any(REGISTERS[name][0] == address for name in RING_REGISTERS)


def register_is_mapped(address):
    address &= 0xFFC
    if any(value[0] == address for value in REGISTERS.values()):
        return True
    return register_is_ring(address)


# CRCs

def crc8(value, width, crc=0):
    """CRC-8, x^8 + x^2 + x + 1, most significant bit of value first."""
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc16(value, width, crc=0xFFFF):
    """CRC-16, x^16 + x^12 + x^5 + 1, most significant bit of value first."""
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def header_crc(word0):
    return crc8(word0 >> 72, 56)


def payload_halves(payload):
    """Seven 64-bit halves of a 56-byte payload, byte 8k+j in bits 8j+7:8j of half k."""
    padded = bytes(payload) + bytes(CELL_BYTES - len(payload))
    return [int.from_bytes(padded[8 * k:8 * k + 8], "little") for k in range(HALVES)]


def payload_crc(payload):
    crc = 0xFFFF
    for half in payload_halves(payload):
        crc = crc16(half, 64, crc)
    return crc


# Header and cell

def get_field(word0, name):
    high, low = FIELDS[name]
    return (word0 >> low) & ((1 << (high - low + 1)) - 1)


def set_field(word0, name, value):
    high, low = FIELDS[name]
    mask = ((1 << (high - low + 1)) - 1) << low
    return (word0 & ~mask) | ((value << low) & mask)


def fill_crc(word0):
    return set_field(word0, "crc", header_crc(word0))


def empty_word0(token):
    return fill_crc(set_field(0, "token", int(token)))


class Cell:
    """One 64-byte cell: the header fields and up to 56 payload bytes."""

    def __init__(self, source, dest, cls, seq, first, last, payload, token=0, monitor=0):
        assert 1 <= len(payload) <= CELL_BYTES
        self.source = source
        self.dest = dest
        self.cls = cls
        self.seq = seq & 0xFF
        self.first = int(first)
        self.last = int(last)
        self.payload = bytes(payload)
        self.token = int(token)
        self.monitor = int(monitor)

    @property
    def length(self):
        return len(self.payload)

    def word0(self):
        word = 0
        values = {
            "full": 1, "token": self.token, "monitor": self.monitor,
            "source": self.source, "dest": self.dest, "cls": self.cls,
            "seq": self.seq, "first": self.first, "last": self.last,
            "length": self.length, "pcrc": payload_crc(self.payload),
        }
        for name, value in values.items():
            word = set_field(word, name, value)
        halves = payload_halves(self.payload)
        return fill_crc(word) | halves[0]

    def words(self):
        halves = payload_halves(self.payload)
        return [self.word0()] + [halves[2 * k - 1] | (halves[2 * k] << 64) for k in (1, 2, 3)]

    @classmethod
    def from_words(cls, words):
        word0 = words[0]
        halves = [word0 & ((1 << 64) - 1)]
        for word in words[1:]:
            halves += [word & ((1 << 64) - 1), word >> 64]
        length = get_field(word0, "length")
        data = b"".join(half.to_bytes(8, "little") for half in halves)[:length]
        return cls(get_field(word0, "source"), get_field(word0, "dest"), get_field(word0, "cls"),
                   get_field(word0, "seq"), get_field(word0, "first"), get_field(word0, "last"),
                   data, get_field(word0, "token"), get_field(word0, "monitor"))


# Segmentation

def cut_packet(data, source, dest, cls, first_seq):
    """Cells of one packet, sequence numbers from first_seq."""
    count = (len(data) + CELL_BYTES - 1) // CELL_BYTES
    cells = []
    for index in range(count):
        chunk = data[CELL_BYTES * index:CELL_BYTES * (index + 1)]
        cells.append(Cell(source, dest, cls, first_seq + index, index == 0, index == count - 1, chunk))
    return cells


def packet_beats(data):
    """AXI4-Stream beats (tdata, tkeep, tlast) of one packet."""
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk + bytes(8 - len(chunk)), "little"), keep,
                      start + 8 >= len(data)))
    return beats


def cell_beats(cell):
    """Beats that one delivered cell gives on m_axis, without tlast."""
    count = HALVES if not cell.last else (cell.length + 7) // 8
    halves = payload_halves(cell.payload)
    beats = []
    for index in range(count):
        valid = min(8, cell.length - 8 * index) if cell.last else 8
        beats.append((halves[index], (1 << valid) - 1))
    return beats


class Segmenter:
    """Cuts packets into cells and serves the destination queues round robin."""

    def __init__(self, node_id, num_dest=32, capacity=NUM_CELLS):
        self.node_id = node_id
        self.num_dest = num_dest
        self.capacity = capacity
        self.sequence = {}
        self.queues = [deque() for _ in range(num_dest)]
        self.next_queue = 0

    def used(self):
        return sum(len(queue) for queue in self.queues)

    def room_for(self, length):
        return self.used() + (length + CELL_BYTES - 1) // CELL_BYTES <= self.capacity

    def accept(self, data, dest, cls):
        if not self.room_for(len(data)):
            return False
        key = (dest, cls)
        cells = cut_packet(data, self.node_id, dest, cls, self.sequence.get(key, 0))
        self.sequence[key] = (self.sequence.get(key, 0) + len(cells)) & 0xFF
        self.queues[dest % self.num_dest].extend(cells)
        return True

    def next_cell(self):
        for step in range(self.num_dest):
            index = (self.next_queue + step) % self.num_dest
            if self.queues[index]:
                self.next_queue = (index + 1) % self.num_dest
                return self.queues[index].popleft()
        return None

    def reset(self):
        self.sequence.clear()
        for queue in self.queues:
            queue.clear()
        self.next_queue = 0


# Slot access decision

CRC_ERROR, EMPTY, LOCAL, RETURNED, UNCLAIMED, PASS = (
    "crc_error", "empty", "local", "returned", "unclaimed", "pass")


def classify(word0, enable, node_id, master):
    """The decision case of one arriving slot, first match wins."""
    if header_crc(word0) != get_field(word0, "crc"):
        return CRC_ERROR
    if not get_field(word0, "full"):
        return EMPTY
    if enable:
        source = get_field(word0, "source")
        dest = get_field(word0, "dest")
        if dest == node_id:
            return LOCAL
        if source == node_id:
            return RETURNED
        if master and get_field(word0, "monitor"):
            return UNCLAIMED
    return PASS


class TokenMaster:
    """Token rules of the enabled master, one call per slot that it sends."""

    PURGE_SLOTS = 4096
    UNMEASURED_TIMEOUT = 4096

    def __init__(self, timeout_rotations=4):
        self.timeout_rotations = timeout_rotations
        self.rotation = None
        self.measuring = False
        self.since = 0
        self.purge = self.PURGE_SLOTS
        self.blank = 0
        self.start_pending = False
        self.removed = 0
        self.regenerated = 0

    def limit(self):
        if self.rotation is None:
            return self.UNMEASURED_TIMEOUT
        if self.timeout_rotations == 0:
            return None
        return self.timeout_rotations * self.rotation

    def _start(self):
        self.start_pending = False
        self.measuring = True
        self.since = 0
        return True

    def slot(self, token_in, crc_error=False):
        """Returns the token bit of the slot that leaves."""
        self.since += 1

        # Every token is removed while the master purges or blanks
        if self.purge or self.blank:
            if self.purge:
                self.purge -= 1
            else:
                self.blank -= 1
            if not self.purge and not self.blank:
                self.start_pending = True
            return False

        if token_in and self.measuring:
            self.rotation = self.since
            self.measuring = False
            self.since = 0
            return True
        if token_in and self.rotation is not None and self.since >= self.rotation - 1:
            self.rotation = self.since
            self.since = 0
            return True
        if token_in:
            self.removed += 1
            self.blank = 2 * (self.rotation or 0)
            self.measuring = False
            if not self.blank:
                self.start_pending = True
            return False

        # A start is put off by one slot when that slot has a header CRC error
        if crc_error:
            return False
        if self.start_pending:
            return self._start()
        limit = self.limit()
        if limit is not None and self.since >= limit:
            self.regenerated += 1
            return self._start()
        return False


class Node:
    """One node's slot access: decision, credit, insertion and events."""

    def __init__(self, node_id, enable=True, master=False, quota=4, timeout_rotations=4):
        self.node_id = node_id
        self.enable = enable
        self.master = master
        self.quota = quota
        self.credit = 0
        self.token_master = TokenMaster(timeout_rotations) if master else None
        self.events = {}
        self.removed = []

    def count(self, name, key=None):
        name = name if key is None else (name, key)
        self.events[name] = self.events.get(name, 0) + 1

    def slot(self, words, staged=None):
        """One slot through the node; returns (words out, inserted cell or None)."""
        word0 = words[0]
        case = classify(word0, self.enable, self.node_id, self.master)
        token = get_field(word0, "token") if case != CRC_ERROR else 0
        if case == CRC_ERROR:
            self.count("CNT_HDR_CRC")
        elif case == LOCAL:
            self.count("CNT_LOCAL")
            self.removed.append(Cell.from_words(words))
        elif case == RETURNED:
            self.count("RETURNED", get_field(word0, "dest"))
        elif case == UNCLAIMED:
            self.count("CNT_UNCLAIMED")
        if self.token_master is not None and self.enable:
            before = self.token_master.removed, self.token_master.regenerated
            token = int(self.token_master.slot(bool(token), case == CRC_ERROR))
            if self.token_master.removed != before[0]:
                self.count("CNT_TOKEN_DROP")
            if self.token_master.regenerated != before[1]:
                self.count("CNT_TOKEN_NEW")
        if token:
            self.credit = self.quota
        if case == PASS:
            out = list(words)
            monitor = get_field(out[0], "monitor") | int(self.master and self.enable)
            out[0] = fill_crc(set_field(set_field(out[0], "token", token), "monitor", monitor))
            return out, None
        can_insert = case in (EMPTY, LOCAL, RETURNED) and self.enable
        if can_insert and staged is not None and self.credit > 0:
            self.credit -= 1
            staged.token = token
            staged.monitor = int(self.master)
            self.count("SENT", staged.dest)
            return staged.words(), staged
        return [empty_word0(token), 0, 0, 0], None


# Reassembly

class Context:
    def __init__(self):
        self.open = False
        self.seq = 0
        self.cells = []
        self.visits_idle = 0


class Reassembler:
    """The 128 contexts, the buffer's free count and the ready list."""

    def __init__(self, capacity=NUM_CELLS):
        self.capacity = capacity
        self.used = 0
        self.contexts = {}
        self.ready = deque()
        self.events = {}

    def count(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def context(self, source, cls):
        return self.contexts.setdefault((source, cls), Context())

    def _drop_open(self, context):
        self.used -= len(context.cells)
        context.cells = []
        context.open = False

    def cell(self, cell, crc_ok=True):
        """One removed local cell; returns the packet that it completes, if any."""
        context = self.context(cell.source, cell.cls)
        context.visits_idle = 0
        if self.used >= self.capacity:
            self.count("CNT_NO_BUFFER")
            if not crc_ok:
                self.count("CNT_PAYLOAD_CRC")
            self._drop_open(context)
            return None
        if not crc_ok:
            self.count("CNT_PAYLOAD_CRC")
            self._drop_open(context)
            return None
        if cell.first:
            if context.open:
                self.count("CNT_CUT")
                self._drop_open(context)
        elif not context.open or cell.seq != (context.seq + 1) & 0xFF:
            self.count("CNT_SEQ_BREAK")
            self._drop_open(context)
            return None
        context.open = True
        context.seq = cell.seq
        context.cells.append(cell)
        self.used += 1
        if not cell.last:
            return None
        packet = (cell.source, cell.cls, b"".join(part.payload for part in context.cells),
                  len(context.cells))
        context.cells = []
        context.open = False
        self.ready.append(packet)
        return packet

    def deliver(self):
        """Takes the oldest complete packet off the ready list and frees its cells."""
        if not self.ready:
            return None
        source, cls, data, cells = self.ready.popleft()
        self.used -= cells
        return source, cls, data

    def sweep_visit(self, source, cls):
        """One sweep visit; a context idle for two visits is freed at the third."""
        context = self.contexts.get((source, cls))
        if context is None or not context.open:
            return False
        if context.visits_idle >= 2:
            self.count("CNT_STALE")
            self._drop_open(context)
            context.visits_idle = 0
            return True
        context.visits_idle += 1
        return False


# Elastic buffer rule at each slot boundary

READ, GAP, SKIP, UNLOCK, TORN = "read", "gap", "skip", "unlock", "torn"


def boundary_action(fill, starts, head_empty_clear):
    """What the read side does at a slot boundary, given the fill in words and
    the rx_start bits of the words held from the read pointer on."""
    if fill < 4:
        return GAP
    if fill >= 15:
        return UNLOCK
    if not starts[0]:
        return UNLOCK
    if any(starts[1:4]):
        return TORN
    if fill >= 13 and head_empty_clear and len(starts) > 4 and starts[4]:
        return SKIP
    return READ


# Rates

RING_HZ = 75e6
PORT_HZ = 62.5e6


def cells_per_second(packet_bytes):
    """Cells per second that a port at 64 bits per port_clk makes from one packet size."""
    beats = (packet_bytes + 7) // 8
    cells = (packet_bytes + CELL_BYTES - 1) // CELL_BYTES
    return PORT_HZ / beats * cells


def slots_per_second():
    return RING_HZ / 4


# Vectors for the testbench

def pattern_bytes(length, seed):
    return bytes((seed * 29 + index * 7 + (index >> 3)) & 0xFF for index in range(length))


CASE_PACKETS = [
    # (length, source, dest, class, first sequence, pattern seed)
    (1, 7, 12, 0, 0, 1),
    (25, 7, 12, 1, 5, 2),
    (56, 3, 7, 2, 254, 3),
    (57, 12, 7, 3, 255, 4),
    (112, 7, 20, 0, 17, 5),
    (200, 31, 0, 1, 100, 6),
]


def header_cases(count=24):
    words = []
    state = 0x1D2C3B4A
    for _ in range(count):
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        upper = (state << 24) ^ (state * 2654435761)
        word0 = fill_crc((upper & ((1 << 56) - 1)) << 72)
        words.append(word0 >> 64)
    words.append(empty_word0(0) >> 64)
    words.append(empty_word0(1) >> 64)
    return words


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    note = "// Written by model/kayagum_model.py with: python3 model/kayagum_model.py cases {}\n"
    with open(os.path.join(folder, "header_crc.hex"), "w") as out:
        out.write(note.format(folder))
        out.write("// one 64-bit header per line, CRC in bits 7:0\n")
        for header in header_cases():
            out.write("{:016x}\n".format(header))
    with open(os.path.join(folder, "cells.hex"), "w") as out:
        out.write(note.format(folder))
        out.write("// per packet: descriptor {length, source, dest, class, sequence, seed} in\n")
        out.write("// bits 47:0, then its cells as {word3, word2, word1, word0}; zero ends\n")
        for length, source, dest, cls, seq, seed in CASE_PACKETS:
            descriptor = (length << 40) | (source << 32) | (dest << 24) | (cls << 16) | (seq << 8) | seed
            out.write("{:0128x}\n".format(descriptor))
            for cell in cut_packet(pattern_bytes(length, seed), source, dest, cls, seq):
                words = cell.words()
                value = words[0] | (words[1] << 128) | (words[2] << 256) | (words[3] << 384)
                out.write("{:0128x}\n".format(value))
        out.write("{:0128x}\n".format(0))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    cases = sub.add_parser("cases", help="write the testbench vectors")
    cases.add_argument("folder")
    args = parser.parse_args(argv)
    if args.command == "cases":
        write_cases(args.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
