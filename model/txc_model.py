#!/usr/bin/env python3
# Tortosa-TXC reference model

"""Usage:
    python3 model/txc_model.py decode HEADER_HEX [TIMESTAMP_HEX]
    python3 model/txc_model.py run CASE          (reads tests/cases/CASE.stim.hex and CASE.regs.hex)
"""

import sys
from pathlib import Path

MASK32 = 0xFFFFFFFF
PORTS = 8
SETS = 256
WAYS = 2
EPOCH_BITS = 3
EPOCH_MASK = (1 << EPOCH_BITS) - 1

KIND_NULL = 0
KIND_REQUEST = 1
KIND_COMPLETION = 2
KIND_OTHER = 3

TIMEOUT_MIN = 6
TIMEOUT_MAX = 24
TIMEOUT_RESET = 20

ADDR_CONTROL = 0x000
ADDR_TIMEOUT = 0x004
ADDR_STATUS = 0x008
ADDR_ID = 0x00C
ADDR_MATCH = 0x100
ADDR_MISS = 0x120
ADDR_CONFLICT = 0x140
ADDR_OVERFLOW = 0x160
ID_VALUE = 0x54584301


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


# Header fields

def kind_of(fmt_type):
    fmt = (fmt_type >> 5) & 0x7
    kind_type = fmt_type & 0x1F
    if fmt & 0x4:
        return KIND_OTHER
    if kind_type in (0b00000, 0b00001, 0b00010, 0b00100, 0b00101):
        return KIND_REQUEST
    if kind_type in (0b01010, 0b01011):
        return KIND_COMPLETION
    return KIND_OTHER


def key_of(fmt_type, length, last_be, first_be, address):
    content = (fmt_type << 18) | (length << 8) | (last_be << 4) | first_be
    key_tag = (address ^ (content << 4)) & 0x3FFFFFFF

    def bits(value, high, low):
        return (value >> low) & ((1 << (high - low + 1)) - 1)

    key_set = bits(address, 11, 4) ^ bits(address, 19, 12) ^ bits(address, 27, 20)
    key_set ^= (bits(address, 29, 28) << 6) | (bits(address, 3, 0) << 2)
    key_set ^= bits(content, 7, 0) ^ bits(content, 15, 8) ^ bits(content, 23, 16)
    key_set ^= bits(content, 25, 24) << 6
    return key_tag, key_set & 0xFF


class Record:
    """One captured transfer after header decode (record_t)."""

    __slots__ = ("timestamp", "port", "kind", "wide", "key_set", "key_tag", "requester_id", "tag",
                 "first_be", "last_be", "length", "fmt_type", "header", "null", "ident", "slot")

    def __init__(self, header, timestamp, port, null=False, ident=None, slot=0):
        self.header = header
        self.slot = slot
        self.timestamp = timestamp & MASK32
        self.port = port
        self.null = bool(null)
        self.ident = ident
        dw0 = (header >> 64) & MASK32
        dw1 = (header >> 32) & MASK32
        dw2 = header & MASK32
        self.fmt_type = (dw0 >> 24) & 0xFF
        self.length = dw0 & 0x3FF
        self.tag = (((dw0 >> 23) & 1) << 9) | (((dw0 >> 19) & 1) << 8) | ((dw1 >> 8) & 0xFF)
        self.requester_id = (dw1 >> 16) & 0xFFFF
        self.last_be = (dw1 >> 4) & 0xF
        self.first_be = dw1 & 0xF
        self.wide = (self.fmt_type >> 5) & 1
        self.kind = KIND_NULL if self.null else kind_of(self.fmt_type)
        address = (dw2 >> 2) & 0x3FFFFFFF
        if self.wide:
            address ^= dw2 & 0x3
        self.key_tag, self.key_set = key_of(self.fmt_type, self.length, self.last_be, self.first_be, address)

    def pack(self):
        value = self.fmt_type
        value = (value << 10) | self.length
        value = (value << 4) | self.last_be
        value = (value << 4) | self.first_be
        value = (value << 10) | self.tag
        value = (value << 16) | self.requester_id
        value = (value << 30) | self.key_tag
        value = (value << 8) | self.key_set
        value = (value << 1) | self.wide
        value = (value << 2) | self.kind
        value = (value << 3) | self.port
        value = (value << 32) | self.timestamp
        return value

    def __repr__(self):
        names = ("null", "request", "completion", "other")
        return (f"Record(port={self.port} ts={self.timestamp:08x} {names[self.kind]} ft={self.fmt_type:02x} "
                f"set={self.key_set:02x} key_tag={self.key_tag:08x} rid={self.requester_id:04x} tag={self.tag:03x})")


class Pair:
    """One pair record on the north port (pair_t)."""

    __slots__ = ("fmt_type", "ambiguous", "insert_port", "lookup_port", "insert_requester_id", "insert_tag",
                 "lookup_requester_id", "lookup_tag", "latency", "lookup_timestamp", "insert_ident",
                 "lookup_ident")

    def __init__(self, entry, record, ambiguous):
        self.fmt_type = record.fmt_type
        self.ambiguous = int(bool(ambiguous))
        self.insert_port = entry.port
        self.lookup_port = record.port
        self.insert_requester_id = entry.requester_id
        self.insert_tag = entry.tag
        self.lookup_requester_id = record.requester_id
        self.lookup_tag = record.tag
        self.latency = (record.timestamp - entry.timestamp) & 0xFFFFFF
        self.lookup_timestamp = record.timestamp
        self.insert_ident = entry.ident
        self.lookup_ident = record.ident

    def pack(self):
        value = self.fmt_type
        value = (value << 1) | self.ambiguous
        value = (value << 3) | self.insert_port
        value = (value << 3) | self.lookup_port
        value = (value << 16) | self.insert_requester_id
        value = (value << 10) | self.insert_tag
        value = (value << 16) | self.lookup_requester_id
        value = (value << 10) | self.lookup_tag
        value = (value << 5) | 0
        value = (value << 24) | self.latency
        value = (value << 32) | self.lookup_timestamp
        return value

    def __repr__(self):
        return (f"Pair(insert p{self.insert_port} {self.insert_requester_id:04x}/{self.insert_tag:03x} "
                f"lookup p{self.lookup_port} {self.lookup_requester_id:04x}/{self.lookup_tag:03x} "
                f"ts={self.lookup_timestamp:08x} latency={self.latency} amb={self.ambiguous})")


def unpack_pair(value):
    fields = {}
    fields["lookup_timestamp"] = value & MASK32
    fields["latency"] = (value >> 32) & 0xFFFFFF
    fields["reserved"] = (value >> 56) & 0x1F
    fields["lookup_tag"] = (value >> 61) & 0x3FF
    fields["lookup_requester_id"] = (value >> 71) & 0xFFFF
    fields["insert_tag"] = (value >> 87) & 0x3FF
    fields["insert_requester_id"] = (value >> 97) & 0xFFFF
    fields["lookup_port"] = (value >> 113) & 0x7
    fields["insert_port"] = (value >> 116) & 0x7
    fields["ambiguous"] = (value >> 119) & 0x1
    fields["fmt_type"] = (value >> 120) & 0xFF
    return fields


# Correlation table

class Entry:
    __slots__ = ("valid", "ambiguous", "epoch", "key_tag", "timestamp", "port", "tag", "requester_id",
                 "fmt_type", "ident")

    def __init__(self):
        self.valid = False
        self.ambiguous = False
        self.epoch = 0
        self.key_tag = 0
        self.timestamp = 0
        self.port = 0
        self.tag = 0
        self.requester_id = 0
        self.fmt_type = 0
        self.ident = None


class Counters:
    def __init__(self):
        self.match = [0] * PORTS
        self.miss = [0] * PORTS
        self.conflict = [0] * PORTS
        self.overflow = [0] * PORTS

    def clear(self):
        self.__init__()

    def registers(self):
        values = {}
        for port in range(PORTS):
            values[ADDR_MATCH + 4 * port] = self.match[port]
            values[ADDR_MISS + 4 * port] = self.miss[port]
            values[ADDR_CONFLICT + 4 * port] = self.conflict[port]
            values[ADDR_OVERFLOW + 4 * port] = self.overflow[port]
        return values


class Table:
    """Two ways of 256 sets, state kept per entry and per set as the hardware keeps it."""

    def __init__(self, exponent=TIMEOUT_RESET, counters=None):
        self.ways = [[Entry() for _ in range(SETS)] for _ in range(WAYS)]
        self.older = [0] * SETS
        self.loss_valid = [False] * SETS
        self.loss_epoch = [0] * SETS
        self.exponent = exponent
        self.stream_time = 0
        self.counters = counters if counters is not None else Counters()
        self.events = []

    def reset(self):
        counters = self.counters
        self.__init__(self.exponent, counters)

    def epoch(self, timestamp):
        return (timestamp >> (self.exponent - 2)) & EPOCH_MASK

    def stale(self, stored_epoch):
        return ((self.epoch(self.stream_time) - stored_epoch) & EPOCH_MASK) >= 4

    def clear_all(self):
        for way in self.ways:
            for entry in way:
                entry.valid = False
        for index in range(SETS):
            self.loss_valid[index] = False

    def age(self):
        for way in self.ways:
            for entry in way:
                if entry.valid and self.stale(entry.epoch):
                    entry.valid = False
        for index in range(SETS):
            if self.loss_valid[index] and self.stale(self.loss_epoch[index]):
                self.loss_valid[index] = False

    def age_set(self, index):
        for way in self.ways:
            entry = way[index]
            if entry.valid and self.stale(entry.epoch):
                entry.valid = False
        if self.loss_valid[index] and self.stale(self.loss_epoch[index]):
            self.loss_valid[index] = False

    def advance(self, timestamp):
        """Stream time moves to the timestamp of a newly emitted record."""
        timestamp &= MASK32
        jump = (timestamp - self.stream_time) & MASK32
        old_epoch = self.epoch(self.stream_time)
        if jump >= (1 << self.exponent):
            self.clear_all()
            self.events.append(("clear", timestamp))
        self.stream_time = timestamp
        if self.epoch(timestamp) != old_epoch:
            self.age()

    def records_lost(self):
        for index in range(SETS):
            self.loss_valid[index] = True
            self.loss_epoch[index] = self.epoch(self.stream_time)

    def loss_live(self, index):
        return self.loss_valid[index] and not self.stale(self.loss_epoch[index])

    def write(self, way, index, record, ambiguous, expired=False):
        entry = self.ways[way][index]
        entry.valid = not expired
        entry.ambiguous = bool(ambiguous)
        entry.epoch = self.epoch(record.timestamp)
        entry.key_tag = record.key_tag
        entry.timestamp = record.timestamp
        entry.port = record.port
        entry.tag = record.tag
        entry.requester_id = record.requester_id
        entry.fmt_type = record.fmt_type
        entry.ident = record.ident

    def insert(self, record):
        index = record.key_set
        self.age_set(index)

        # An entry that would already be out of its life is written, but not live
        expired = ((self.stream_time - record.timestamp) & MASK32) >= (1 << self.exponent)
        live = [self.ways[way][index].valid for way in range(WAYS)]
        same = [live[way] and self.ways[way][index].key_tag == record.key_tag for way in range(WAYS)]
        if not (live[0] and live[1]):
            way = 0 if not live[0] else 1
            other = 1 - way
            ambiguous = same[other] or self.loss_live(index)
            self.write(way, index, record, ambiguous, expired)
            self.older[index] = other
            self.events.append(("insert", record.ident, way, ambiguous))
        else:
            self.counters.conflict[record.port] += 1
            if same[0] or same[1]:
                for way in range(WAYS):
                    if same[way]:
                        self.ways[way][index].ambiguous = True
                self.events.append(("drop", record.ident))
            else:
                way = self.older[index]
                ambiguous = self.loss_live(index)
                self.events.append(("evict", record.ident, self.ways[way][index].ident))
                self.write(way, index, record, ambiguous, expired)
                self.older[index] = 1 - way
            self.loss_valid[index] = True
            self.loss_epoch[index] = self.epoch(self.stream_time)
        self.age_set(index)
        return None

    def lookup(self, record):
        index = record.key_set
        self.age_set(index)
        matches = [way for way in range(WAYS)
                   if self.ways[way][index].valid and self.ways[way][index].key_tag == record.key_tag]
        if not matches:
            self.counters.miss[record.port] += 1
            self.events.append(("miss", record.ident))
            return None
        if len(matches) == 2:
            way = self.older[index]
            ambiguous = True
        else:
            way = matches[0]
            ambiguous = self.ways[way][index].ambiguous
        # A loss in this set may have removed the true partner of this copy
        ambiguous = ambiguous or self.loss_live(index)
        entry = self.ways[way][index]
        entry.valid = False
        self.counters.match[record.port] += 1
        pair = Pair(entry, record, ambiguous)
        self.events.append(("match", record.ident, entry.ident))
        return pair


# Merge

REFERENCE_STEP = 64
LONG_WAIT = 1 << 30


def distance(stamp, reference):
    """A head's distance after the reference. From 2^31 on the head is far and leaves after every near one."""
    return (stamp - reference) & MASK32


class MergeState:
    """The reference R that the records leaving the merge give, and the last of those records.

    R is a merged record's timestamp rounded down to a multiple of 64 ns, minus 64 ns. It holds nothing after a
    core reset, once no port takes part and once the records held at a long wait have left, until a record has
    left again. A decision takes R from the record decided two decisions before, or from the one just before
    once the merge has waited a cycle, so the generator runs every case both ways."""

    def __init__(self, behind=2):
        self.behind = behind
        self.references = []
        self.last = None

    def reference(self):
        if len(self.references) < self.behind:
            return None
        return self.references[-self.behind]

    def previous(self):
        return self.last

    def push(self, timestamp):
        reference = ((timestamp & ~(REFERENCE_STEP - 1)) - REFERENCE_STEP) & MASK32
        self.references = self.references[-1:] + [reference]
        self.last = timestamp & MASK32

    def lapse(self):
        self.references = []

    def restart(self):
        self.references = [0] * self.behind


def earliest(ready, stamps):
    """The head that leaves first by the signed difference of timestamps alone, equal ones in port order."""
    for port in ready:
        if all(signed32(stamps[other] - stamps[port]) > 0 or (stamps[other] == stamps[port] and port < other)
               for other in ready if other != port):
            return port
    return None


def quad_of(port):
    return port // 4


def long_wait(port_lists, taking_part, release):
    """Tell whether a quad with a port in the merge starts a long wait before a north stall ends at release.

    The merge reads no FIFO in such a stall, so a quad starts one once its transfers have moved 2^30 ns or more
    along the time base, step by step modulo 2^32. The few hundred ns in which the merge still ran at the start
    of the stall are left out."""
    quads = {quad_of(port) for port in range(PORTS) if taking_part[port]}
    for quad in quads:
        transfers = sorted((record for port in range(4 * quad, 4 * quad + 4) if taking_part[port]
                            for record in port_lists[port] if record.slot < release), key=lambda record: record.slot)
        moved = sum((after.timestamp - before.timestamp) & MASK32 for before, after in zip(transfers, transfers[1:]))
        if moved >= LONG_WAIT:
            return True
    return False


def merge(port_lists, taking_part, state, release=None):
    """Emit records from per-port lists in the merge's order, as the merge does when it never runs dry.

    Returns (emitted records, order_error). Each list holds the port's transfers in arrival order, and state
    carries the reference and the previous record from one call to the next. release is the capture slot at
    which a north stall ends, where the lists were captured in one. If a long wait starts in that stall, the
    records captured before release are held, and they leave first."""
    heads = {port: 0 for port in range(PORTS) if taking_part[port]}
    holding = release is not None and long_wait(port_lists, taking_part, release)
    emitted = []
    order_error = False
    while True:
        ready = [port for port in heads if heads[port] < len(port_lists[port])]
        if not ready:
            break

        # Let the held records leave first while every other head waits, then lapse R
        if holding:
            held = [port for port in ready if port_lists[port][heads[port]].slot < release]
            if not held:
                holding = False
                state.lapse()
                continue
            ready = held

        # Ports that ran out of input are treated as holding a later head, as the idle nulls guarantee
        stamps = {port: port_lists[port][heads[port]].timestamp for port in ready}
        winner = None
        if state.reference() is None:
            winner = earliest(ready, stamps)

            # Pick nothing from heads in a cycle, and order them after R = 0 from the next cycle on
            if winner is None:
                state.restart()
        if winner is None:
            reference = state.reference()
            winner = min(ready, key=lambda port: (distance(stamps[port], reference), port))
        record = port_lists[winner][heads[winner]]
        heads[winner] += 1
        previous = state.previous()
        if previous is not None and signed32(record.timestamp - previous) < 0:
            order_error = True
        state.push(record.timestamp)
        emitted.append(record)
    return emitted, order_error


class Block:
    """The block from the merge output to the north port, with its registers."""

    def __init__(self, behind=2):
        self.counters = Counters()
        self.table = Table(TIMEOUT_RESET, self.counters)
        self.merge_state = MergeState(behind)
        self.port_enable = 0
        self.port_role = 0
        self.order_error = False

    def core_reset(self):
        self.__init__(self.merge_state.behind)

    def write_register(self, address, value):
        value &= MASK32
        if address == ADDR_CONTROL:
            self.port_enable = value & 0xFF
            self.port_role = (value >> 8) & 0xFF

            # Drop the merge reference while no port takes part
            if not self.port_enable:
                self.merge_state.lapse()
        elif address == ADDR_TIMEOUT:
            exponent = value & 0x1F
            self.table.exponent = min(max(exponent, TIMEOUT_MIN), TIMEOUT_MAX)

            # Age at once against the new epochs, as the flops do in the next cycle
            self.table.age()
        elif address == ADDR_STATUS:
            if value & 1:
                self.order_error = False
        elif ADDR_MATCH <= address < ADDR_OVERFLOW + 4 * PORTS and address % 4 == 0:
            group = (address - ADDR_MATCH) // 0x20
            port = (address % 0x20) // 4
            [self.counters.match, self.counters.miss, self.counters.conflict, self.counters.overflow][group][port] = 0

    def read_register(self, address):
        if address == ADDR_CONTROL:
            return self.port_enable | (self.port_role << 8)
        if address == ADDR_TIMEOUT:
            return self.table.exponent
        if address == ADDR_STATUS:
            return int(self.order_error)
        if address == ADDR_ID:
            return ID_VALUE
        return self.counters.registers().get(address, 0)

    def taking_part(self):
        return [bool((self.port_enable >> port) & 1) for port in range(PORTS)]

    def run_phase(self, port_lists, lag=0, release=None):
        """Process one phase of traffic and return its pairs in north-port order.

        lag is the number of records that the merge emits ahead of the table operation in progress, so
        that stream time may run ahead of the operation being executed. release is the capture slot at
        which a north stall over the phase ends."""
        emitted, order_error = merge(port_lists, self.taking_part(), self.merge_state, release)
        self.order_error = self.order_error or order_error
        pairs = []
        pending = []
        for record in emitted:
            self.table.advance(record.timestamp)
            if record.kind == KIND_REQUEST:
                pending.append(record)
            while len(pending) > lag:
                pairs.extend(self.execute(pending.pop(0)))
        while pending:
            pairs.extend(self.execute(pending.pop(0)))
        return pairs

    def execute(self, record):
        if (self.port_role >> record.port) & 1:
            self.table.insert(record)
            return []
        pair = self.table.lookup(record)
        return [pair] if pair is not None else []


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(stem):
    """Read a generated case: per-phase port lists and register writes."""
    phases = {}
    for value in read_hex(f"{stem}.stim.hex"):
        phase = value >> 184
        if phase == 0xFF:
            break
        flags = (value >> 176) & 0xFF
        port = flags >> 5
        null = (flags >> 4) & 1
        timestamp = (value >> 96) & MASK32
        header = value & ((1 << 96) - 1)
        lists = phases.setdefault(phase, [[] for _ in range(PORTS)])
        lists[port].append(Record(header, timestamp, port, null))
    writes = {}
    for value in read_hex(f"{stem}.regs.hex"):
        phase = value >> 88
        if phase == 0xFF:
            break
        kind = (value >> 80) & 0xFF
        address = (value >> 64) & 0xFFF
        if kind == 1:
            writes.setdefault(phase, []).append((address, value & MASK32))
    return phases, writes


def main(arguments):
    if len(arguments) >= 2 and arguments[0] == "decode":
        header = int(arguments[1], 16)
        timestamp = int(arguments[2], 16) if len(arguments) > 2 else 0
        record = Record(header, timestamp, 0)
        print(record)
        print(f"record {record.pack():032x}")
        return 0
    if len(arguments) == 2 and arguments[0] == "run":
        stem = Path(arguments[1])
        if not stem.parent.name:
            stem = Path(__file__).resolve().parent.parent / "tests" / "cases" / arguments[1]
        phases, writes = load_case(stem)
        block = Block()
        for phase in sorted(phases):
            for address, value in writes.get(phase, []):
                block.write_register(address, value)
            print(f"phase {phase}")
            for pair in block.run_phase(phases[phase]):
                print(f"  {pair.pack():032x}  {pair}")
        for address, value in sorted(block.counters.registers().items()):
            if value:
                print(f"register {address:03x} = {value}")
        return 0
    print(__doc__.strip())
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
