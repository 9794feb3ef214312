#!/usr/bin/env python3
"""Reference model of Quinault-SQP at its ports."""

import sys

NUM_TAGS = 32

ITEM_NODATA = 0
ITEM_INLINE = 1
ITEM_KEYED_ONE = 2
ITEM_KEYED_LIST = 3
ITEM_REPORT = 4
ITEM_RESPONSE = 5

ERR_DISABLED = 0x01
ERR_DIRECTION = 0x02
ERR_PRP = 0x03
ERR_CHAINED = 0x04
ERR_INVALID = 0x05
ERR_COMPLETION = 0x06
ERR_TOO_LONG = 0x07
ERR_REGION = 0x08

FAIL_NONE = 0
FAIL_LIST = 1
FAIL_DATA = 2

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def host_byte(addr, seed):
    x = (addr & MASK32) ^ (((addr >> 32) * 0x85EBCA6B) & MASK32) ^ seed
    x = (x * 0x9E3779B1) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    return ((x >> 24) ^ x) & 0xFF


def field(data, first, size):
    return (data >> (8 * first)) & ((1 << (8 * size)) - 1)


def put(data, first, size, value):
    mask = ((1 << (8 * size)) - 1) << (8 * first)
    return (data & ~mask) | ((value << (8 * first)) & mask)


def split_requests(addr, length):
    """Requests of at most four aligned beats, as (addr, len)."""
    pieces = []
    while length > 0:
        stop = min(addr + length, (addr & ~63) + 256)
        pieces.append((addr, stop - addr))
        length -= stop - addr
        addr = stop
    return pieces


def keyed_descriptor(addr, length, key):
    return (addr & MASK64) | ((length & 0xFFFFFF) << 64) | ((key & MASK32) << 88) | (0x40 << 120)


class Beat:
    def __init__(self, data, keep, last, dest, user, abortable=False):
        self.data = data
        self.keep = keep
        self.last = last
        self.dest = dest
        self.user = user
        self.abortable = abortable

    def __eq__(self, other):
        return (self.data, self.keep, self.last, self.dest, self.user, self.abortable) == (
            other.data, other.keep, other.last, other.dest, other.user, other.abortable)

    def __repr__(self):
        return 'dest %d user %d last %d keep %016x data %0128x%s' % (
            self.dest, self.user, self.last, self.keep, self.data, ' abortable' if self.abortable else '')


class Item:
    def __init__(self, kind, qp, header, command):
        self.kind = kind
        self.qp = qp
        self.header = header
        self.command = command
        self.elements = []
        self.total = 0
        self.abortable = False
        self.ignore = 0

    def beats(self, memory):
        """Expected beats, with undefined header bytes left 0."""
        user = {ITEM_RESPONSE: 1, ITEM_REPORT: 2}.get(self.kind, 0)
        rows = [(self.header, (1 << 64) - 1)]
        if self.kind == ITEM_INLINE:
            stream = bytearray()
            for addr, length, _ in self.elements:
                stream += bytes(memory.byte(addr + i) for i in range(length))
            for offset in range(0, len(stream), 64):
                chunk = stream[offset:offset + 64]
                rows.append((int.from_bytes(chunk, 'little'), (1 << len(chunk)) - 1))
        elif self.kind == ITEM_KEYED_LIST:
            for first in range(0, len(self.elements), 4):
                data = 0
                group = self.elements[first:first + 4]
                for slot, (addr, length, key) in enumerate(group):
                    data |= keyed_descriptor(addr, length, key) << (128 * slot)
                rows.append((data, (1 << (16 * len(group))) - 1))
        return [Beat(data, keep, k == len(rows) - 1, self.qp, user, self.abortable)
                for k, (data, keep) in enumerate(rows)]


class HostMemory:
    def __init__(self, seed):
        self.seed = seed
        self.lists = {}

    def byte(self, addr):
        line = addr & ~15
        if line in self.lists:
            return (self.lists[line] >> (8 * (addr & 15))) & 0xFF
        return host_byte(addr & MASK64, self.seed)

    def descriptor(self, addr):
        return int.from_bytes(bytes(self.byte(addr + i) for i in range(16)), 'little')


class Model:
    def __init__(self, seed=0x12345678):
        self.memory = HostMemory(seed)
        self.reset()

    def reset(self):
        self.enable = [0] * 64
        self.threshold = [0] * 64
        self.threshold_known = [False] * 64
        self.err_seen = [0] * 64
        self.err_cid = [0] * 64
        self.err_code = [0] * 64
        self.regions = [[[0, 0, 0, 0] for _ in range(4)] for _ in range(64)]
        self.region_known = [[False] * 4 for _ in range(64)]
        self.idle_timeout = 128
        self.items = []
        self.commands = 0
        self.list_requests = []
        self.data_requests = []

    # outputs

    def report(self, entry, qp, code, index):
        beat = field(entry, 0, 1) | (field(entry, 2, 2) << 16) | (code << 32) | (index << 40)
        self.err_seen[qp] = 1
        self.err_cid[qp] = field(entry, 2, 2)
        self.err_code[qp] = code
        self.items.append(Item(ITEM_REPORT, qp, beat, self.commands))

    def region_match(self, qp, addr, length):
        for base, size, key, valid in self.regions[qp]:
            if valid and base <= addr and addr + length <= base + size:
                return key
        return None

    def command(self, entry, qp, fail=(FAIL_NONE, 0)):
        """Entry of a data or no-data command, with an optional (target, piece) completion error."""
        opcode = field(entry, 0, 1)
        direction = opcode & 3
        psdt = field(entry, 1, 1) >> 6
        sgl_addr = field(entry, 24, 8)
        sgl_len = field(entry, 32, 4)
        sgl_id = field(entry, 39, 1)
        target, piece = fail

        code = 0
        if not self.enable[qp]:
            code = ERR_DISABLED
        elif direction == 0:
            code = 0
        elif direction == 3:
            code = ERR_DIRECTION
        elif psdt == 0:
            code = ERR_PRP
        elif sgl_id >> 4 == 2:
            code = ERR_CHAINED
        elif psdt == 3 or sgl_id not in (0x00, 0x30):
            code = ERR_INVALID
        elif sgl_id == 0x30 and (sgl_len == 0 or sgl_len > 256 or sgl_len % 16 or sgl_addr % 16):
            code = ERR_INVALID
        if code:
            self.report(entry, qp, code, 0)
            self.commands += 1
            return
        if direction == 0:
            self.items.append(Item(ITEM_NODATA, qp, entry, self.commands))
            self.commands += 1
            return

        # elements
        from_list = sgl_id == 0x30
        if from_list:
            reads = split_requests(sgl_addr, sgl_len)
            self.list_requests += reads
            if target == FAIL_LIST:
                self.report(entry, qp, ERR_COMPLETION, 0)
                self.commands += 1
                return
            elements = []
            for j in range(sgl_len // 16):
                d = self.memory.descriptor(sgl_addr + 16 * j)
                elements.append((d & MASK64, (d >> 64) & MASK32, d >> 120))
        else:
            elements = [(sgl_addr, sgl_len, 0x00)]
        total = sum(length for _, length, _ in elements)
        inline = direction == 1 and total <= self.threshold[qp]

        # element checks in list order
        keys = []
        for j, (addr, length, ident) in enumerate(elements):
            key = 0
            if ident >> 4 in (2, 3):
                code = ERR_CHAINED
            elif ident != 0 or length == 0:
                code = ERR_INVALID
            elif not inline:
                if length > 0xFFFFFF:
                    code = ERR_TOO_LONG
                else:
                    key = self.region_match(qp, addr, length)
                    if key is None:
                        code = ERR_REGION
            if code:
                self.report(entry, qp, code, j if from_list else 0)
                self.commands += 1
                return
            keys.append(key)

        header = put(entry, 1, 1, (field(entry, 1, 1) & 0x3F) | 0x40)
        if inline:
            reads = []
            for addr, length, _ in elements:
                reads += split_requests(addr, length)
            self.data_requests += reads
            header = put(header, 24, 16, 0)
            header = put(header, 32, 4, total)
            header = put(header, 39, 1, 0x01)
            item = Item(ITEM_INLINE, qp, header, self.commands)
            item.elements = [(a, l, 0) for a, l, _ in elements]
            item.total = total
            if target == FAIL_DATA:
                # only a command that can hold every tag starts before its data is in
                if len(reads) >= NUM_TAGS:
                    item.abortable = True
                    self.items.append(item)
                self.report(entry, qp, ERR_COMPLETION, 0)
            else:
                self.items.append(item)
        elif len(elements) == 1:
            addr, length, _ = elements[0]
            header = put(header, 24, 16, keyed_descriptor(addr, length, keys[0]))
            self.items.append(Item(ITEM_KEYED_ONE, qp, header, self.commands))
        else:
            header = put(header, 24, 16, 0)
            header = put(header, 32, 4, 16 * len(elements))
            header = put(header, 39, 1, 0x31)
            item = Item(ITEM_KEYED_LIST, qp, header, self.commands)
            item.elements = [(a, l, k) for (a, l, _), k in zip(elements, keys)]
            self.items.append(item)
        self.commands += 1

    def context_payload(self, qp):
        p = self.enable[qp] | (self.threshold[qp] << 16)
        if self.err_seen[qp]:
            p |= (self.err_cid[qp] << 64) | (self.err_code[qp] << 80) | (1 << 88)
        return p

    def region_payload(self, qp, r):
        base, size, key, valid = self.regions[qp][r]
        return base | (size << 64) | (key << 96) | (valid << 128)

    def config(self, packet, qp):
        """Configuration packet: apply it and queue its response."""
        op = field(packet, 1, 1)
        r = field(packet, 4, 1) & 3
        refused = False
        payload = 0
        ignore = 0
        if op == 0x00:
            payload = self.context_payload(qp)
            if not self.threshold_known[qp]:
                ignore = 0b11 << 10
        elif op == 0x01:
            threshold = field(packet, 10, 2)
            if threshold > 4096:
                refused = True
            else:
                self.enable[qp] = field(packet, 8, 1) & 1
                self.threshold[qp] = threshold
                self.threshold_known[qp] = True
                self.err_seen[qp] = 0
                payload = self.context_payload(qp)
        elif op == 0x02:
            payload = self.region_payload(qp, r)
            if not self.region_known[qp][r]:
                ignore = 0xFFFF << 8
        elif op == 0x03:
            self.regions[qp][r] = [field(packet, 8, 8), field(packet, 16, 4), field(packet, 20, 4),
                                   field(packet, 24, 1) & 1]
            self.region_known[qp][r] = True
            payload = self.region_payload(qp, r)
        elif op == 0x04:
            payload = self.idle_timeout
        elif op == 0x05:
            timeout = field(packet, 8, 2)
            if timeout == 0:
                refused = True
            else:
                self.idle_timeout = timeout
                payload = timeout
        else:
            refused = True
        beat = 0x7F | (op << 8) | (field(packet, 2, 2) << 16) | (int(refused) << 32)
        if refused:
            ignore = 0
        else:
            beat |= payload << 64
        item = Item(ITEM_RESPONSE, qp, beat, self.commands)
        item.ignore = ignore
        self.items.append(item)
        self.commands += 1

    def beat(self, data, qp, fail=(FAIL_NONE, 0)):
        if field(data, 0, 1) == 0x7F:
            self.config(data, qp)
        else:
            self.command(data, qp, fail)

    # results

    def outputs(self):
        """Every expected beat of each queue pair, in order."""
        per_qp = {}
        for item in self.items:
            per_qp.setdefault(item.qp, []).extend(item.beats(self.memory))
        return per_qp

    def doorbells(self):
        """Per queue pair: (work requests announced, full batches of 8)."""
        counts = {}
        for item in self.items:
            if item.kind in (ITEM_NODATA, ITEM_INLINE, ITEM_KEYED_ONE, ITEM_KEYED_LIST) and not item.abortable:
                counts[item.qp] = counts.get(item.qp, 0) + 1
        return {qp: (n, n // 8) for qp, n in counts.items()}


# Case files: one 640-bit record a line, kind in bits [639:632]
RECORD_END = 0x00
RECORD_BEAT = 0x01
RECORD_LIST = 0x02
RECORD_EXPECT = 0x03
RECORD_DOORBELL = 0x04
RECORD_SETTINGS = 0x05


def read_case(path):
    records = []
    with open(path) as f:
        for line in f:
            line = line.split('//')[0].strip()
            if line:
                records.append(int(line, 16))
    return records


def replay(records):
    """Run the model over the input records of a case file."""
    seed = 0x12345678
    for rec in records:
        if rec >> 632 == RECORD_SETTINGS:
            seed = (rec >> 96) & MASK32
    model = Model(seed)
    for rec in records:
        kind = rec >> 632
        if kind == RECORD_LIST:
            model.memory.lists[(rec >> 512) & MASK64] = rec & ((1 << 128) - 1)
        elif kind == RECORD_BEAT:
            fail = ((rec >> 624) & 0xFF, (rec >> 616) & 0xFF)
            model.beat(rec & ((1 << 512) - 1), (rec >> 600) & 63, fail)
    return model


def main(argv):
    if len(argv) != 2:
        print('usage: sqp_model.py CASE.hex', file=sys.stderr)
        return 2
    model = replay(read_case(argv[1]))
    for qp, beats in sorted(model.outputs().items()):
        for k, beat in enumerate(beats):
            print('qp %2d beat %3d %s' % (qp, k, beat))
    for qp, (total, batches) in sorted(model.doorbells().items()):
        print('qp %2d doorbells sum %d, %d batches of 8' % (qp, total, batches))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
