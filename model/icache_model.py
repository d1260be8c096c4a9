# -----------------------------------------------------------------------------
# icache_model.py : transaction-level reference model of the cache
# -----------------------------------------------------------------------------
"""Reference model of the instruction cache at transaction level.

A scoreboard feeds the events it drives or observes, in order: requests,
deliveries, flushes, stores with their snoops, APB accesses, resets and SRAM
fault injections.  The model predicts what each port receives and what the
registers read.  Edges are optional; when given, they narrow the data that a
delivery may carry after a snooped store to what the specification allows.
"""

from collections import deque
from dataclasses import dataclass, field

# Geometry
PORT_COUNT = 4
WAY_COUNT = 4
SET_COUNT = 256
LINE_BYTES = 16
DESC_COUNT = 8
WALK_LINE_LIMIT = 256

# Register offsets
CTRL = 0x000
STATUS = 0x004
WINDOW = 0x008
LOCK = 0x00C
DESC_BASE = 0x020
ERR_TAG = 0x060
ERR_DATA = 0x064
ERR_REPL = 0x068
ERR_AXI = 0x06C
ERRLOG_INFO = 0x070
ERRLOG_ADDR = 0x074

# Error log types
ERR_TAG_PARITY = 0
ERR_TAG_HARD = 1
ERR_DATA_PARITY = 2
ERR_PREDECODE = 3
ERR_REPL_PARITY = 4
ERR_AXI_RESPONSE = 5
ERR_MULTI_HIT = 6
ERR_QUEUE = 7

COUNTER_OF_TYPE = {
    ERR_TAG_PARITY: ERR_TAG,
    ERR_TAG_HARD: ERR_TAG,
    ERR_MULTI_HIT: ERR_TAG,
    ERR_DATA_PARITY: ERR_DATA,
    ERR_PREDECODE: ERR_DATA,
    ERR_QUEUE: ERR_DATA,
    ERR_REPL_PARITY: ERR_REPL,
    ERR_AXI_RESPONSE: ERR_AXI,
}

COUNTER_MAX = 0xFFFF

# Error sources in the order in which errors of one edge are reported; of two
# at one edge with the log empty, the first is logged
ERROR_SOURCES = (
    "lookup0", "replacement0", "data0",
    "lookup1", "replacement1", "data1",
    "repair0", "repair1", "snoop", "axi",
    "queue0", "queue1", "queue2", "queue3",
)

# a snooped store may still be delivered up to this many edges after arrival
STALE_EDGES = 3

OPCODE_BRANCH = 0b1100011
OPCODE_JAL = 0b1101111
OPCODE_JALR = 0b1100111


# -----------------------------------------------------------------------------
# Address fields
# -----------------------------------------------------------------------------

def line_of(address):
    return (address >> 4) & 0x0FFFFFFF


def set_of(line):
    return line & 0xFF


def tag_of(line):
    return (line >> 8) & 0x7FFF


def window_of(line):
    return (line >> 23) & 0x1F


def predecode(data):
    """Eight predecode bits of a 16-byte line.

    Instruction i occupies bits [32i+31:32i] of the group.  Bit 2i is set for
    a conditional branch, bit 2i+1 for JAL or JALR (opcode only).
    """
    bits = 0
    for index in range(4):
        word = int.from_bytes(data[4 * index:4 * index + 4], "little")
        opcode = word & 0x7F
        if opcode == OPCODE_BRANCH:
            bits |= 1 << (2 * index)
        if opcode in (OPCODE_JAL, OPCODE_JALR):
            bits |= 1 << (2 * index + 1)
    return bits


def group_of(data):
    """The 128-bit response word of a line; byte 0 is bits [7:0]."""
    return int.from_bytes(data, "little")


# -----------------------------------------------------------------------------
# Memory behind the AXI port
# -----------------------------------------------------------------------------

@dataclass
class Version:
    data: bytes
    start: int
    arrival: object = None


class Memory:
    """Sparse line store with the history that snoop checks need."""

    def __init__(self, fill=None):
        self.fill = fill if fill is not None else (lambda line: bytes(LINE_BYTES))
        self.history = {}
        self.error_lines = set()

    def versions(self, line):
        if line not in self.history:
            self.history[line] = [Version(bytes(self.fill(line)), 0)]
        return self.history[line]

    def read(self, line):
        return self.versions(line)[-1].data

    def load(self, address, data):
        """Initial contents, before any request; no snoop follows."""
        for offset in range(0, len(data), LINE_BYTES):
            line = line_of(address) + offset // LINE_BYTES
            self.history[line] = [Version(bytes(data[offset:offset + LINE_BYTES]), 0)]

    def write(self, address, data, time, arrival):
        line = line_of(address)
        start = address & 0xF
        assert start + len(data) <= LINE_BYTES, "a store stays within one line"
        current = bytearray(self.read(line))
        current[start:start + len(data)] = data
        self.versions(line).append(Version(bytes(current), time, arrival))
        return line


# -----------------------------------------------------------------------------
# Cache state
# -----------------------------------------------------------------------------

@dataclass
class Way:
    valid: bool = False
    line: int = 0
    data: bytes = bytes(LINE_BYTES)
    data_error: int = -1
    tag_error_b: bool = False
    tag_error_2: bool = False
    tag_stuck_b: bool = False


@dataclass
class Request:
    port: int
    line: int
    time: int
    edge: object
    error: bool = False


@dataclass
class Response:
    """What a port may deliver for one request."""

    line: int
    error: bool
    choices: list = field(default_factory=list)

    @property
    def data(self):
        return None if self.error else group_of(self.choices[-1])

    @property
    def predecode(self):
        return None if self.error else predecode(self.choices[-1])


class IcacheModel:
    """Four ports, 4-way 256-set cache, refill, snoop, preload and registers."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.time = 0
        self.clk_in_reset = False
        self.queue_errors = [0] * PORT_COUNT
        self.reset()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def reset(self):
        """rst_n: cache, queues and every register; memory is kept."""
        self.sets = [[Way() for _ in range(WAY_COUNT)] for _ in range(SET_COUNT)]
        self.plru = [0] * SET_COUNT
        self.plru_error = [False] * SET_COUNT
        self.queues = [deque() for _ in range(PORT_COUNT)]
        self.queue_errors = [0] * PORT_COUNT
        self.enable = True
        self.window = 0
        self.lock = 0
        self.desc_addr = [0] * DESC_COUNT
        self.desc_ctrl = [0] * DESC_COUNT
        self.counters = {ERR_TAG: 0, ERR_DATA: 0, ERR_REPL: 0, ERR_AXI: 0}
        self.log_valid = False
        self.log_overflow = False
        self.log_type = 0
        self.log_set = 0
        self.log_way = 0
        self.log_line = 0

    def set_clk_reset(self, active):
        """rst_n asserted or released; APB accesses meanwhile get PSLVERR."""
        if active:
            self.reset()
        self.clk_in_reset = active

    def apb_reset(self):
        """prst_n alone resets only the bridge, which holds no model state."""

    def tick(self):
        self.time += 1
        return self.time

    # -------------------------------------------------------------------------
    # Errors
    # -------------------------------------------------------------------------

    def report(self, kind, line, way=0):
        offset = COUNTER_OF_TYPE[kind]
        self.counters[offset] = min(self.counters[offset] + 1, COUNTER_MAX)
        if self.log_valid:
            self.log_overflow = True
            return
        self.log_valid = True
        self.log_type = kind
        self.log_set = set_of(line)
        self.log_way = way
        self.log_line = line

    def report_at_one_edge(self, events):
        """Errors reported at one edge, each as (source, kind, line, way).

        Every one is counted. They are taken in ERROR_SOURCES order, so with
        the log empty the first source's error is logged and the others set
        OVERFLOW.
        """
        for _, kind, line, way in sorted(events, key=lambda event: ERROR_SOURCES.index(event[0])):
            self.report(kind, line, way)

    # -------------------------------------------------------------------------
    # Replacement
    # -------------------------------------------------------------------------

    def plru_read(self, index, line):
        if self.plru_error[index]:
            self.plru_error[index] = False
            self.plru[index] = 0
            self.report(ERR_REPL_PARITY, line)
        return self.plru[index]

    def touch(self, index, way, line):
        bits = self.plru_read(index, line)
        if way < 2:
            bits |= 0b001
            bits = bits | 0b010 if way == 0 else bits & ~0b010
        else:
            bits &= ~0b001
            bits = bits | 0b100 if way == 2 else bits & ~0b100
        self.plru[index] = bits

    def victim(self, index, line):
        """An invalid unlocked way first, then the tree's choice; None if all locked."""
        unlocked = [way for way in range(WAY_COUNT) if not (self.lock >> way) & 1]
        if not unlocked:
            return None
        for way in unlocked:
            if not self.sets[index][way].valid:
                return way
        bits = self.plru_read(index, line)
        left = [way for way in (0, 1) if way in unlocked]
        right = [way for way in (2, 3) if way in unlocked]
        if not right or (left and not bits & 0b001):
            side, bit = left, 0b010
        else:
            side, bit = right, 0b100
        if len(side) == 1:
            return side[0]
        return side[1] if bits & bit else side[0]

    # -------------------------------------------------------------------------
    # Lookup, refill and install
    # -------------------------------------------------------------------------

    def cacheable(self, line):
        """With ENABLE clear every request is served without allocation."""
        return self.enable and window_of(line) == self.window

    def lookup(self, line):
        """The way that holds the line after error handling, or None."""
        index = set_of(line)
        ways = self.sets[index]
        self.plru_read(index, line)

        # repaired from the twin copy and replayed; a stuck word is bad again
        # on the replay, so the way is invalidated as a hard fault
        for way, entry in enumerate(ways):
            if not entry.valid:
                continue
            if entry.tag_error_b or entry.tag_stuck_b:
                entry.tag_error_b = False
                self.report(ERR_TAG_PARITY, line, way)
            if entry.tag_stuck_b:
                entry.valid = False
                self.report(ERR_TAG_HARD, line, way)

        hits = [way for way, entry in enumerate(ways)
                if entry.valid and entry.line == line]
        if len(hits) > 1:
            for way in hits:
                ways[way].valid = False
            self.report(ERR_MULTI_HIT, line, hits[0])
            return None
        return hits[0] if hits else None

    def install(self, line, way, data):
        index = set_of(line)
        for other, entry in enumerate(self.sets[index]):
            if other != way and entry.valid and entry.line == line:
                entry.valid = False
        entry = self.sets[index][way]
        entry.valid = True
        entry.line = line
        entry.data = data
        entry.data_error = -1
        entry.tag_error_b = False
        entry.tag_error_2 = False
        self.touch(index, way, line)

    def refill(self, line, way=None):
        """Read the line; install it unless no way is given.  Returns (data, error)."""
        if line in self.memory.error_lines:
            self.report(ERR_AXI_RESPONSE, line)
            return None, True
        data = self.memory.read(line)
        if way is not None:
            self.install(line, way, data)
        return data, False

    def serve(self, line):
        """Outcome of one lookup of a cacheable line: error flag only."""
        if not self.cacheable(line):
            _, error = self.refill(line)
            return error

        index = set_of(line)
        way = self.lookup(line)
        if way is not None:
            entry = self.sets[index][way]
            if entry.data_error >= 0:
                # invalidated and refetched into the same way, so a locked line stays
                kind = entry.data_error
                entry.valid = False
                entry.data_error = -1
                self.report(kind, line, way)
                _, error = self.refill(line, way)
                return error
            self.touch(index, way, line)
            return False

        victim = self.victim(index, line)
        _, error = self.refill(line, None if victim is None else victim)
        return error

    # -------------------------------------------------------------------------
    # Fetch ports
    # -------------------------------------------------------------------------

    def request(self, port, address, edge=None):
        """A request accepted on a port; looked up at once."""
        line = line_of(address)
        request = Request(port, line, self.tick(), edge)
        request.error = self.serve(line)
        self.queues[port].append(request)
        return request

    def flush(self, port):
        """Every request of the port not yet delivered is dropped."""
        self.tick()
        self.queues[port].clear()

    def pending(self, port):
        return len(self.queues[port])

    def expected(self, port, edge=None):
        """The response the port must deliver next, without taking it."""
        request = self.queues[port][0]
        if request.error:
            return Response(request.line, True)
        return Response(request.line, False, self.choices(request, edge))

    def choices(self, request, edge):
        """Every line content the delivery may carry, oldest first.

        A version counts if it was current at some time between the request
        and now.  With edges, a version replaced by a store whose snoop
        arrived more than STALE_EDGES edges before the delivery is excluded.
        """
        versions = self.memory.versions(request.line)
        allowed = []
        for index, version in enumerate(versions):
            following = versions[index + 1] if index + 1 < len(versions) else None
            if following is not None and following.start < request.time:
                continue
            if following is not None and edge is not None and following.arrival is not None:
                if edge - following.arrival > STALE_EDGES:
                    continue
            allowed.append(version.data)
        return allowed

    def queue_check(self, port):
        """A queue parity error at the head: withheld and looked up again, so
        the port still gets the line. Returns the error event or None."""
        if not self.queue_errors[port]:
            return None
        self.queue_errors[port] -= 1
        request = self.queues[port][0]
        request.error = self.serve(request.line)
        return (f"queue{port}", ERR_QUEUE, request.line, 0)

    def deliver(self, port, edge=None):
        """The head response is taken by the core."""
        self.tick()
        event = self.queue_check(port)
        if event:
            self.report_at_one_edge([event])
        response = self.expected(port, edge)
        self.queues[port].popleft()
        return response

    def deliver_at_one_edge(self, ports, edge=None):
        """Head responses of several ports whose queue errors meet at one edge."""
        events = [event for event in (self.queue_check(port) for port in ports) if event]
        self.report_at_one_edge(events)
        return [self.deliver(port, edge) for port in ports]

    def check(self, port, data, predecode_bits, error, edge=None):
        """Scoreboard check of one delivery; returns a message or None."""
        response = self.deliver(port, edge)
        if error != response.error:
            return f"port {port} line {response.line:#09x}: error {error}, expected {response.error}"
        if response.error:
            return None
        for choice in response.choices:
            if group_of(choice) == data and predecode(choice) == predecode_bits:
                return None
        return (f"port {port} line {response.line:#09x}: data {data:#034x} "
                f"predecode {predecode_bits:#04x} is none of {len(response.choices)} allowed")

    # -------------------------------------------------------------------------
    # Stores and snoops
    # -------------------------------------------------------------------------

    def store(self, address, data, edge=None):
        """A coherent write: memory first, then its snoop arrives."""
        line = self.memory.write(address, data, self.tick(), edge)
        self.snoop(line)

    def snoop(self, line):
        index = set_of(line)
        for way, entry in enumerate(self.sets[index]):
            if not entry.valid:
                continue
            if entry.tag_error_2:
                # a bad copy 2 word counts as a match
                entry.valid = False
                entry.tag_error_2 = False
                self.report(ERR_TAG_PARITY, line, way)
            elif entry.line == line:
                entry.valid = False

    # -------------------------------------------------------------------------
    # Fault injection (what the testbench writes into its SRAM models)
    # -------------------------------------------------------------------------

    def locate(self, address):
        line = line_of(address)
        for way, entry in enumerate(self.sets[set_of(line)]):
            if entry.valid and entry.line == line:
                return set_of(line), way
        return None

    def inject_data_error(self, index, way, predecode_part=False):
        self.sets[index][way].data_error = ERR_PREDECODE if predecode_part else ERR_DATA_PARITY

    def inject_tag_error(self, index, way, copy="B", stuck=False):
        entry = self.sets[index][way]
        if copy == "2":
            entry.tag_error_2 = True
        elif stuck:
            entry.tag_stuck_b = True
        else:
            entry.tag_error_b = True

    def inject_replacement_error(self, index):
        self.plru_error[index] = True

    def inject_queue_error(self, port):
        self.queue_errors[port] += 1

    def inject_alias(self, index, way, address):
        """A tag word corrupted into another resident line's tag."""
        entry = self.sets[index][way]
        entry.valid = True
        entry.line = line_of(address)

    # -------------------------------------------------------------------------
    # Preload walker
    # -------------------------------------------------------------------------

    def walk(self):
        for number in range(DESC_COUNT):
            control = self.desc_ctrl[number]
            if not control >> 31:
                continue
            count = min(control & 0x1FF, WALK_LINE_LIMIT)
            way = (control >> 16) & 0x3
            first = self.desc_addr[number] >> 4
            for offset in range(count):
                line = (first + offset) & 0x0FFFFFFF
                if not self.cacheable(line):
                    continue
                self.lookup(line)
                self.refill(line, way)

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def invalidate_all(self):
        for ways in self.sets:
            for entry in ways:
                entry.valid = False

    def apb_write(self, offset, value):
        """Returns PSLVERR."""
        self.tick()
        value &= 0xFFFFFFFF
        if self.clk_in_reset:
            return True
        if offset == CTRL:
            self.enable = bool(value & 1)
            if value & 0b010:
                self.invalidate_all()
            if value & 0b100:
                self.walk()
        elif offset == WINDOW:
            self.window = value >> 27
            self.invalidate_all()
        elif offset == LOCK:
            self.lock = value & 0xF
        elif DESC_BASE <= offset < DESC_BASE + 8 * DESC_COUNT and offset % 4 == 0:
            number = (offset - DESC_BASE) // 8
            if offset % 8 == 0:
                self.desc_addr[number] = value & 0xFFFFFFF0
            else:
                self.desc_ctrl[number] = value & 0x800301FF
        elif offset in self.counters:
            self.counters[offset] = 0
        elif offset == ERRLOG_INFO:
            self.log_valid = False
            self.log_overflow = False
        elif offset in (STATUS, ERRLOG_ADDR):
            pass
        else:
            return True
        return False

    def apb_read(self, offset):
        """Returns (PRDATA, PSLVERR)."""
        self.tick()
        if self.clk_in_reset:
            return 0, True
        if offset == CTRL:
            return int(self.enable), False
        if offset == STATUS:
            return int(self.log_valid) << 2, False
        if offset == WINDOW:
            return self.window << 27, False
        if offset == LOCK:
            return self.lock, False
        if DESC_BASE <= offset < DESC_BASE + 8 * DESC_COUNT and offset % 4 == 0:
            number = (offset - DESC_BASE) // 8
            if offset % 8 == 0:
                return self.desc_addr[number], False
            return self.desc_ctrl[number], False
        if offset in self.counters:
            return self.counters[offset], False
        if offset == ERRLOG_INFO:
            info = (int(self.log_valid)
                    | int(self.log_overflow) << 1
                    | self.log_type << 4
                    | self.log_set << 8
                    | self.log_way << 16)
            return info, False
        if offset == ERRLOG_ADDR:
            return self.log_line << 4, False
        return 0, True
