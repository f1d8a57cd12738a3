"""Fabric reference model"""

from dataclasses import dataclass, field, replace
from typing import Callable, NamedTuple, Optional

# Fabric size
ROWS = 2
COLUMNS = 4
CLUSTERS = ROWS * COLUMNS
MERGE_ENTRIES = 6
TAGS = 16

# Release revision in TILE_ID and ROOT_INFO
REVISION = 1

# Lanes
LANES = 4
LANE_MASK = 0xFFFF_FFFF
ZERO = (0, 0, 0, 0)

# Tile ports and children
EAST = 0
WEST = 1
VERT = 2
LOCAL = 3
REG = 4
PORT_NAMES = ("east", "west", "vert", "local", "reg")

# Virtual networks
VN_REQUEST = 0
VN_SUM = 1

# Operations
OP_REDUCE = 0
OP_WRITE = 1
OP_READ = 2
OP_RESERVED = 3

# Root row choices
ROWS_SPLIT = 0
ROWS_ROW0 = 1
ROWS_ROW1 = 2

# Head fields as (lsb, width)
FIELDS = {
    "mask": (0, 32),
    "op": (32, 2),
    "rows": (34, 2),
    "root": (36, 1),
    "addr": (40, 8),
    "id": (48, 8),
    "wdata": (64, 32),
}
FIELD_BITS = sum(((1 << width) - 1) << lsb for lsb, width in FIELDS.values())
RESERVED_BITS = ((1 << 128) - 1) & ~FIELD_BITS

# Sideband bits
SIDE_HEAD = 5
SIDE_TAIL = 4


@dataclass(frozen=True)
class Header:
    mask: int = 0
    op: int = OP_REDUCE
    rows: int = ROWS_SPLIT
    root: int = 0
    addr: int = 0
    id: int = 0
    wdata: int = 0
    reserved: int = 0

    @property
    def is_config(self) -> bool:
        return self.op in (OP_WRITE, OP_READ)

    def encode(self) -> int:
        data = self.reserved & RESERVED_BITS
        for name, (lsb, width) in FIELDS.items():
            data |= (getattr(self, name) & ((1 << width) - 1)) << lsb
        return data

    @classmethod
    def decode(cls, data: int) -> "Header":
        values = {name: (data >> lsb) & ((1 << width) - 1) for name, (lsb, width) in FIELDS.items()}
        return cls(reserved=data & RESERVED_BITS, **values)

    def with_mask(self, mask: int) -> "Header":
        return replace(self, mask=mask)


# Sideband and lane packing
def encode_side(head: bool, tail: bool, tag: int) -> int:
    return (int(head) << SIDE_HEAD) | (int(tail) << SIDE_TAIL) | (tag & 0xF)


def decode_side(side: int) -> tuple[bool, bool, int]:
    return bool(side >> SIDE_HEAD & 1), bool(side >> SIDE_TAIL & 1), side & 0xF


def pack_lanes(lanes) -> int:
    return sum((lane & LANE_MASK) << (32 * k) for k, lane in enumerate(lanes))


def unpack_lanes(data: int) -> tuple:
    return tuple((data >> (32 * k)) & LANE_MASK for k in range(LANES))


def add_lanes(left, right) -> tuple:
    return tuple((a + b) & LANE_MASK for a, b in zip(left, right))


def named_clusters(mask: int) -> frozenset:
    return frozenset(n for n in range(CLUSTERS) if (mask >> (4 * n)) & 0xF)


def cluster_of(row: int, col: int) -> int:
    return COLUMNS * row + col


# Route compute
def route(row: int, col: int, input_port: int, head: Header, fence: bool = False) -> frozenset:
    if input_port == LOCAL:
        raise ValueError("local_rx carries no requests")
    named = named_clusters(head.mask)
    outputs = set()
    if input_port == WEST and any(n % COLUMNS > col for n in named):
        outputs.add(EAST)
    if input_port == EAST and any(n % COLUMNS < col for n in named):
        outputs.add(WEST)
    if input_port != VERT and cluster_of(1 - row, col) in named:
        outputs.add(VERT)
    if cluster_of(row, col) in named:
        if head.is_config:
            outputs.add(REG)
        elif not fence:
            outputs.add(LOCAL)
    return frozenset(outputs)


# Root row shares
def row_shares(header: Header) -> dict:
    if header.op == OP_RESERVED or (header.is_config and header.root) or header.mask == 0:
        return {}
    rows = ROWS_SPLIT if header.is_config else header.rows
    if rows == ROWS_ROW0:
        shares = {0: header.mask}
    elif rows == ROWS_ROW1:
        shares = {1: header.mask}
    else:
        shares = {0: header.mask & 0x0000_FFFF, 1: header.mask & 0xFFFF_0000}
    return {row: mask for row, mask in shares.items() if mask}


# Register nodes
@dataclass(frozen=True)
class Register:
    name: str
    access: str
    width: int
    saturate: bool = False


class RegisterNode:
    REGISTERS: dict = {}
    EVENTS: dict = {}

    def __init__(self):
        self.by_name = {spec.name: addr for addr, spec in self.REGISTERS.items()}
        self.reset()

    def reset(self):
        self.values = {addr: 0 for addr in self.REGISTERS}

    def address(self, name: str) -> int:
        return self.by_name[name]

    def value(self, name: str) -> int:
        return self.values[self.by_name[name]]

    def read(self, addr: int) -> int:
        return self.values.get(addr, 0)

    def write(self, addr: int, data: int):
        spec = self.REGISTERS.get(addr)
        if spec is None or spec.access == "RO":
            return
        limit = (1 << spec.width) - 1
        if spec.access == "RW":
            self.values[addr] = data & limit
        elif spec.access == "RW1C":
            self.values[addr] &= ~data & limit
        elif spec.access == "WC":
            self.values[addr] = 0

    def event(self, name: str, count: int = 1):
        self.cycle([name] * count)

    # One cycle of accesses and events
    def cycle(self, events=(), write=None, read=None) -> Optional[int]:
        """Apply one cycle: a read sees the value before the cycle's events,
        and a write suppresses every event on the register that it writes."""
        value = None if read is None else self.read(read)
        written = write[0] if write is not None and write[0] in self.REGISTERS else None

        for name in events:
            for register, action, amount in self.EVENTS[name]:
                addr = self.by_name[register]
                if addr == written:
                    continue
                spec = self.REGISTERS[addr]
                limit = (1 << spec.width) - 1
                if action == "set":
                    self.values[addr] |= amount
                elif spec.saturate:
                    self.values[addr] = min(self.values[addr] + amount, limit)
                else:
                    self.values[addr] = (self.values[addr] + amount) & limit

        if write is not None:
            self.write(*write)
        return value

    # Config op as a child of the merge
    def access(self, head: Header) -> tuple:
        if head.op == OP_WRITE:
            self.write(head.addr, head.wdata)
            return ZERO
        return (self.read(head.addr), 0, 0, 0)


class TileRegisters(RegisterNode):
    REGISTERS = {
        0x00: Register("TILE_ID", "RO", 12),
        0x01: Register("ERR_STATUS", "RW1C", 2),
        0x02: Register("PSUM_DROPS", "WC", 16, saturate=True),
        0x03: Register("LOCAL_VN0_DROPS", "WC", 16, saturate=True),
        0x04: Register("EAST_FLITS", "WC", 32),
        0x05: Register("WEST_FLITS", "WC", 32),
        0x06: Register("VERT_FLITS", "WC", 32),
        0x07: Register("LOCAL_FLITS", "WC", 32),
        0x08: Register("SCRATCH", "RW", 32),
        0x09: Register("TILE_CTRL", "RW", 1),
    }
    EVENTS = {
        "psum_drop": [("PSUM_DROPS", "count", 1), ("ERR_STATUS", "set", 1)],
        "local_vn0_drop": [("LOCAL_VN0_DROPS", "count", 1), ("ERR_STATUS", "set", 2)],
        "flit_east": [("EAST_FLITS", "count", 1)],
        "flit_west": [("WEST_FLITS", "count", 1)],
        "flit_vert": [("VERT_FLITS", "count", 1)],
        "flit_local": [("LOCAL_FLITS", "count", 1)],
    }

    def __init__(self, row: int, col: int, merge_entries: int = MERGE_ENTRIES):
        self.identity = (REVISION << 8) | (merge_entries << 4) | (row << 2) | col
        super().__init__()

    def reset(self):
        super().reset()
        self.values[0x00] = self.identity


class RootRegisters(RegisterNode):
    REGISTERS = {
        0x00: Register("ROOT_INFO", "RO", 8),
        0x01: Register("ERR_STATUS", "RW1C", 2),
        0x02: Register("PSUM_DROPS", "WC", 16, saturate=True),
        0x03: Register("DESCRIPTORS", "WC", 32),
        0x08: Register("SCRATCH", "RW", 32),
    }
    EVENTS = {
        "drop": [("PSUM_DROPS", "count", 1), ("ERR_STATUS", "set", 1)],
        "reserved_op": [("ERR_STATUS", "set", 2)],
        "descriptor": [("DESCRIPTORS", "count", 1)],
    }

    def __init__(self, merge_entries: int = MERGE_ENTRIES):
        self.identity = (REVISION << 4) | (merge_entries & 0xF)
        super().__init__()

    def reset(self):
        super().reset()
        self.values[0x00] = self.identity


# Merge table
@dataclass
class MergeEntry:
    tag: int
    parent: object
    expected: frozenset
    arrived: set = field(default_factory=set)
    sums: tuple = ZERO
    context: object = None

    @property
    def complete(self) -> bool:
        return self.arrived == set(self.expected)


class MergeTable:
    def __init__(self, size: int = MERGE_ENTRIES):
        self.size = size
        self.entries = []

    def free(self) -> int:
        return self.size - len(self.entries)

    def allocate(self, tag, parent, expected, context=None) -> Optional[MergeEntry]:
        if not self.free():
            return None
        entry = MergeEntry(tag, parent, frozenset(expected), context=context)
        self.entries.append(entry)
        return entry

    def accept(self, child, tag: int, lanes) -> bool:
        """Add the flit to every entry that waits for it, and say whether any did."""
        hit = False
        for entry in self.entries:
            if entry.tag == tag and child in entry.expected and child not in entry.arrived:
                entry.arrived.add(child)
                entry.sums = add_lanes(entry.sums, lanes)
                hit = True
        return hit

    def pop_complete(self) -> list:
        done = [entry for entry in self.entries if entry.complete]
        self.entries = [entry for entry in self.entries if not entry.complete]
        return done


# Tile outcomes
class Answer(NamedTuple):
    port: int
    tag: int
    lanes: tuple


@dataclass
class HeadOutcome:
    outputs: frozenset = frozenset()
    waits: bool = False
    dropped: bool = False
    credits: int = 0
    answers: list = field(default_factory=list)


@dataclass
class SumOutcome:
    hit: bool = False
    credits: int = 0
    answers: list = field(default_factory=list)


TX_EVENTS = {EAST: "flit_east", WEST: "flit_west", VERT: "flit_vert", LOCAL: "flit_local"}


class Tile:
    def __init__(self, row: int, col: int, merge_entries: int = MERGE_ENTRIES):
        self.row = row
        self.col = col
        self.registers = TileRegisters(row, col, merge_entries)
        self.merge = MergeTable(merge_entries)

    @property
    def fenced(self) -> bool:
        return bool(self.registers.value("TILE_CTRL") & 1)

    def route(self, input_port: int, head: Header) -> frozenset:
        return route(self.row, self.col, input_port, head, self.fenced)

    def receive_head(self, input_port: int, head: Header, tag: int, payload: int = 0,
                     outputs: Optional[frozenset] = None) -> HeadOutcome:
        """Take one head into the merge table. The route is fixed when the head
        arrives, so a head that arrived before a change of LOCAL_FENCE passes
        the route that it was given then as outputs."""
        flits = 1 + payload

        # Drop requests from the cluster
        if input_port == LOCAL:
            self.registers.event("local_vn0_drop", flits)
            return HeadOutcome(dropped=True, credits=flits)

        if outputs is None:
            outputs = self.route(input_port, head)
        entry = self.merge.allocate(tag, input_port, outputs)
        if entry is None:
            return HeadOutcome(outputs=outputs, waits=True)

        # Access the register node before the packet's own flits are counted
        if REG in outputs:
            self.merge.accept(REG, tag, self.registers.access(head))

        for port in outputs - {REG}:
            self.registers.event(TX_EVENTS[port], flits)
        return HeadOutcome(outputs=outputs, credits=flits, answers=self._send_complete())

    def receive_sum(self, input_port: int, tag: int, lanes, vn: int = VN_SUM) -> SumOutcome:
        if vn == VN_REQUEST:
            if input_port != LOCAL:
                raise ValueError("a VN0 flit on a mesh input is a request")
            self.registers.event("local_vn0_drop")
            return SumOutcome(credits=1)

        hit = self.merge.accept(input_port, tag, lanes)
        if not hit:
            self.registers.event("psum_drop")
        return SumOutcome(hit=hit, credits=1, answers=self._send_complete())

    def _send_complete(self) -> list:
        answers = []
        for entry in self.merge.pop_complete():
            self.registers.event(TX_EVENTS[entry.parent])
            answers.append(Answer(entry.parent, entry.tag, entry.sums))
        return answers


# Root unit
class Result(NamedTuple):
    id: int
    tag: int
    lanes: tuple
    error: bool


@dataclass
class Admission:
    tag: int
    shares: dict
    result: Optional[Result] = None


class Root:
    def __init__(self, merge_entries: int = MERGE_ENTRIES):
        self.registers = RootRegisters(merge_entries)
        self.merge = MergeTable(merge_entries)
        self.next_tag = 0
        self.results = []

    def tags_in_flight(self) -> set:
        return {entry.tag for entry in self.merge.entries}

    def free_tag(self) -> Optional[int]:
        busy = self.tags_in_flight()
        for step in range(TAGS):
            tag = (self.next_tag + step) % TAGS
            if tag not in busy:
                return tag
        return None

    def accept(self, header: Header) -> Optional[Admission]:
        """Admit one descriptor, or return None while no entry is free.
        Every descriptor takes an entry and a tag, even one that sends nothing."""
        tag = self.free_tag()
        if tag is None or not self.merge.free():
            return None
        self.next_tag = (tag + 1) % TAGS

        shares = row_shares(header)
        entry = self.merge.allocate(tag, None, shares.keys(), context=header)

        # Count, flag and access in the cycle in which the header takes its entry
        events = ["descriptor"]
        write = None
        read = None
        if header.op == OP_RESERVED:
            events.append("reserved_op")
        elif header.is_config and header.root:
            if header.op == OP_WRITE:
                write = (header.addr, header.wdata)
            else:
                read = header.addr
        value = self.registers.cycle(events, write=write, read=read)
        if read is not None:
            entry.sums = (value, 0, 0, 0)

        done = self._complete()
        return Admission(tag, shares, done[0] if done else None)

    def receive_sum(self, row: int, tag: int, lanes, vn: int = VN_SUM) -> SumOutcome:
        hit = vn == VN_SUM and self.merge.accept(row, tag, lanes)
        if not hit:
            self.registers.event("drop")
        return SumOutcome(hit=hit, credits=1, answers=self._complete())

    def _complete(self) -> list:
        done = []
        for entry in self.merge.pop_complete():
            header = entry.context
            result = Result(header.id, entry.tag, entry.sums, header.op == OP_RESERVED)
            self.results.append(result)
            done.append(result)
        return done


# Fabric routing of one descriptor
class Link(NamedTuple):
    source: tuple
    port: Optional[int]
    target: tuple
    input_port: Optional[int]


class Hop(NamedTuple):
    row: int
    col: int
    input_port: int
    outputs: frozenset


ROOT_NODE = ("root",)


def tile_node(row: int, col: int) -> tuple:
    return ("tile", row, col)


def neighbour(row: int, col: int, port: int) -> tuple:
    """Node and input port that a tile's output drives."""
    if port == EAST:
        return tile_node(row, col + 1), WEST
    if port == WEST:
        if col == 0:
            return ROOT_NODE, row
        return tile_node(row, col - 1), EAST
    if port == VERT:
        return tile_node(1 - row, col), VERT
    if port == LOCAL:
        return ("cluster", cluster_of(row, col)), None
    return ("register", row, col), None


@dataclass
class Delivery:
    shares: dict
    hops: list
    links: list

    @property
    def clusters(self) -> frozenset:
        return frozenset(link.target[1] for link in self.links if link.target[0] == "cluster")

    @property
    def register_tiles(self) -> frozenset:
        return frozenset(link.target[1:] for link in self.links if link.target[0] == "register")

    def path(self, target: tuple) -> list:
        """Links from the root to one node, root first."""
        into = {link.target: link for link in self.links}
        path = []
        node = target
        while node != ROOT_NODE:
            link = into[node]
            path.append(link)
            node = link.source
        return path[::-1]


def deliver(header: Header, fenced: frozenset = frozenset()) -> Delivery:
    """Links that a descriptor takes, with fenced naming the (row, col) of
    each tile whose LOCAL_FENCE is set."""
    shares = row_shares(header)
    hops = []
    links = []
    pending = []
    for row, mask in shares.items():
        links.append(Link(ROOT_NODE, row, tile_node(row, 0), WEST))
        pending.append((row, 0, WEST, header.with_mask(mask)))

    while pending:
        row, col, input_port, head = pending.pop(0)
        outputs = route(row, col, input_port, head, (row, col) in fenced)
        hops.append(Hop(row, col, input_port, outputs))
        for port in sorted(outputs):
            target, target_input = neighbour(row, col, port)
            links.append(Link(tile_node(row, col), port, target, target_input))
            if target[0] == "tile":
                pending.append((target[1], target[2], target_input, head))
    return Delivery(shares, hops, links)


# Whole fabric
AnswerFunction = Callable[[int, Header, int], Optional[tuple]]


def zero_answer(cluster: int, head: Header, tag: int) -> tuple:
    return ZERO


class Request(NamedTuple):
    cluster: int
    head: Header
    tag: int
    flits: int


@dataclass
class Submission:
    tag: int
    delivery: Delivery
    requests: list
    result: Optional[Result] = None


class Fabric:
    def __init__(self, merge_entries: int = MERGE_ENTRIES):
        self.merge_entries = merge_entries
        self.root = Root(merge_entries)
        self.tiles = {}
        for row in range(ROWS):
            for col in range(COLUMNS):
                self.tiles[(row, col)] = Tile(row, col, merge_entries)

    @property
    def results(self) -> list:
        return self.root.results

    def tile(self, row: int, col: int) -> Tile:
        return self.tiles[(row, col)]

    def fenced(self) -> frozenset:
        return frozenset(place for place, tile in self.tiles.items() if tile.fenced)

    def submit(self, header: Header, answer: AnswerFunction = zero_answer,
               payload: int = 0) -> Optional[Submission]:
        """Run one descriptor to completion, or as far as the clusters answer.
        Returns None while the root has no free entry (the header waits)."""
        finished = len(self.results)
        admission = self.root.accept(header)
        if admission is None:
            return None
        tag = admission.tag
        delivery = deliver(header, self.fenced())
        submission = Submission(tag, delivery, [], admission.result)

        # Spread the request
        pending = [(row, 0, WEST, header.with_mask(mask)) for row, mask in admission.shares.items()]
        answers = []
        while pending:
            row, col, input_port, head = pending.pop(0)
            outcome = self.tile(row, col).receive_head(input_port, head, tag, payload)
            if outcome.waits:
                raise RuntimeError(f"tile ({row}, {col}) has no free merge entry")
            answers.extend((row, col, sent) for sent in outcome.answers)
            for port in sorted(outcome.outputs - {REG}):
                if port == LOCAL:
                    submission.requests.append(Request(cluster_of(row, col), head, tag, 1 + payload))
                else:
                    target, target_input = neighbour(row, col, port)
                    pending.append((target[1], target[2], target_input, head))

        # Return answers from the register nodes and the clusters
        for row, col, sent in answers:
            self._forward(row, col, sent)
        for request in submission.requests:
            lanes = answer(request.cluster, request.head, tag)
            if lanes is not None:
                self.answer(request.cluster, tag, lanes)

        if submission.result is None:
            done = [result for result in self.results[finished:] if result.tag == tag]
            submission.result = done[0] if done else None
        return submission

    def answer(self, cluster: int, tag: int, lanes, vn: int = VN_SUM) -> SumOutcome:
        """Cluster sends one flit on its local_rx."""
        row, col = divmod(cluster, COLUMNS)
        return self.inject_sum(row, col, LOCAL, tag, lanes, vn)

    def inject_sum(self, row: int, col: int, input_port: int, tag: int, lanes,
                   vn: int = VN_SUM) -> SumOutcome:
        outcome = self.tile(row, col).receive_sum(input_port, tag, lanes, vn)
        for sent in outcome.answers:
            self._forward(row, col, sent)
        return outcome

    def _forward(self, row: int, col: int, sent: Answer):
        target, target_input = neighbour(row, col, sent.port)
        if target == ROOT_NODE:
            self.root.receive_sum(target_input, sent.tag, sent.lanes)
        else:
            self.inject_sum(target[1], target[2], target_input, sent.tag, sent.lanes)
