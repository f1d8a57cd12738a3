"""Reference model tests"""

import itertools
import random
import sys
import unittest
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rtr_reference as ref  # noqa: E402
from rtr_reference import EAST, WEST, VERT, LOCAL, REG  # noqa: E402
from rtr_reference import OP_REDUCE, OP_WRITE, OP_READ, OP_RESERVED  # noqa: E402

TILES = [(row, col) for row in range(2) for col in range(4)]
MESH_INPUTS = (WEST, EAST, VERT)
TILE_SCRATCH = 0x08
TILE_CTRL = 0x09
ALL_ROWS = (0, 1, 2, 3)
ARRIVES_ON = {EAST: WEST, WEST: EAST, VERT: VERT}


def progress(text):
    print(f"  {text}", file=sys.stderr, flush=True)


def clusters_in(mask):
    return {bit // 4 for bit in range(32) if mask >> bit & 1}


def cluster_mask(clusters):
    return sum(0xF << (4 * n) for n in clusters)


def random_mask(rng):
    # Mix sparse cluster sets with raw 32-bit words, since raw words name nearly every cluster
    if rng.random() < 0.25:
        return rng.getrandbits(32)
    mask = 0
    for cluster in range(8):
        if rng.random() < 0.4:
            mask |= rng.randint(1, 15) << (4 * cluster)
    return mask


def random_lanes(rng):
    edges = (0, 1, 0x7FFF_FFFF, 0x8000_0000, 0xFFFF_FFFF)
    return tuple(rng.choice(edges) if rng.random() < 0.3 else rng.getrandbits(32) for _ in range(4))


# Independent path search
def legal_moves(row, col, input_port, moves):
    """End tile of a move sequence, or None if X-then-Y forbids it."""
    if input_port == VERT and moves:
        return None
    horizontal = [move for move in moves if move != VERT]
    if moves.count(VERT) > 1 or (VERT in moves and moves[-1] != VERT):
        return None
    if len(set(horizontal)) > 1:
        return None
    if (input_port == WEST and WEST in moves) or (input_port == EAST and EAST in moves):
        return None
    for move in moves:
        if move == EAST:
            col += 1
        elif move == WEST:
            col -= 1
        else:
            row = 1 - row
        if not 0 <= col < 4:
            return None
    return row, col


def build_first_hops():
    table = {}
    for (row, col), input_port, target in itertools.product(TILES, MESH_INPUTS, range(8)):
        found = []
        for length in range(5):
            for moves in itertools.product((EAST, WEST, VERT), repeat=length):
                if legal_moves(row, col, input_port, moves) == divmod(target, 4):
                    found.append(moves)
        assert len(found) <= 1, (row, col, input_port, target, found)
        if not found:
            table[(row, col, input_port, target)] = None
        else:
            table[(row, col, input_port, target)] = found[0][0] if found[0] else "end"
    return table


FIRST_HOPS = build_first_hops()


def searched_outputs(row, col, input_port, mask, op):
    outputs = set()
    for target in clusters_in(mask):
        hop = FIRST_HOPS[(row, col, input_port, target)]
        if hop == "end":
            outputs.add(REG if op in (OP_WRITE, OP_READ) else LOCAL)
        elif hop is not None:
            outputs.add(hop)
    return frozenset(outputs)


# Independent fabric links
def expected_shares(header):
    if header.op == OP_RESERVED or header.mask == 0:
        return {}
    if header.op in (OP_WRITE, OP_READ):
        if header.root:
            return {}
        rows = 0
    else:
        rows = header.rows
    if rows == 1:
        return {0: header.mask}
    if rows == 2:
        return {1: header.mask}
    shares = {0: header.mask & 0xFFFF, 1: header.mask & 0xFFFF0000}
    return {row: share for row, share in shares.items() if share}


def expected_links(header):
    links = set()
    final = "register" if header.op in (OP_WRITE, OP_READ) else "cluster"
    for entry_row, share in expected_shares(header).items():
        links.add((("root",), entry_row, ("tile", entry_row, 0)))
        for target in clusters_in(share):
            target_row, target_col = divmod(target, 4)
            for col in range(target_col):
                links.add((("tile", entry_row, col), EAST, ("tile", entry_row, col + 1)))
            row = entry_row
            if target_row != entry_row:
                links.add((("tile", row, target_col), VERT, ("tile", target_row, target_col)))
                row = target_row
            end = (final, target) if final == "cluster" else (final, row, target_col)
            links.add((("tile", row, target_col), LOCAL if final == "cluster" else REG, end))
    return links


def model_links(delivery):
    return [(link.source, link.port, link.target) for link in delivery.links]


class HeaderFormatTest(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(11)
        for _ in range(500):
            data = rng.getrandbits(128)
            self.assertEqual(ref.Header.decode(data).encode(), data)
        header = ref.Header(mask=0x1234_5678, op=OP_READ, rows=2, root=1, addr=0x08, id=0xA5, wdata=0xDEAD_BEEF)
        data = header.encode()
        self.assertEqual(data & 0xFFFF_FFFF, 0x1234_5678)
        self.assertEqual(data >> 32 & 3, OP_READ)
        self.assertEqual(data >> 34 & 3, 2)
        self.assertEqual(data >> 36 & 1, 1)
        self.assertEqual(data >> 40 & 0xFF, 0x08)
        self.assertEqual(data >> 48 & 0xFF, 0xA5)
        self.assertEqual(data >> 64 & 0xFFFF_FFFF, 0xDEAD_BEEF)
        self.assertEqual(ref.encode_side(True, True, 9), 0b110000 | 9)
        self.assertEqual(ref.decode_side(0b010011), (False, True, 3))
        lanes = (1, 0xFFFF_FFFF, 0x8000_0000, 7)
        self.assertEqual(ref.unpack_lanes(ref.pack_lanes(lanes)), lanes)
        self.assertEqual(ref.pack_lanes(lanes) >> 96, 7)
        progress("header, sideband and lane formats: 500 random words round trip")


class RouteTableTest(unittest.TestCase):

    def test_against_path_search(self):
        rng = random.Random(1)
        masks = [0, 0xFFFF_FFFF] + [random_mask(rng) for _ in range(1000)]
        checked = 0
        for (row, col), input_port, mask, op in itertools.product(TILES, MESH_INPUTS, masks, range(4)):
            head = ref.Header(mask=mask, op=op)
            self.assertEqual(
                ref.route(row, col, input_port, head),
                searched_outputs(row, col, input_port, mask, op),
                f"tile ({row}, {col}) input {ref.PORT_NAMES[input_port]} mask {mask:08x} op {op}",
            )
            checked += 1
        progress(f"route table: {checked} heads (8 tiles, 3 inputs, {len(masks)} masks, 4 ops) match the path search")

    def test_tile_method_matches_function(self):
        rng = random.Random(2)
        for row, col in TILES:
            tile = ref.Tile(row, col)
            for _ in range(50):
                head = ref.Header(mask=random_mask(rng), op=rng.randrange(4))
                for input_port in MESH_INPUTS:
                    self.assertEqual(tile.route(input_port, head), ref.route(row, col, input_port, head))
        progress("route table: Tile.route agrees with route()")

    def test_local_input_carries_no_requests(self):
        with self.assertRaises(ValueError):
            ref.route(0, 0, LOCAL, ref.Header(mask=0xF))
        progress("route table: a head on the local input is refused")

    def test_config_replaces_local(self):
        for row, col in TILES:
            own = cluster_mask([4 * row + col])
            for op, expected in ((OP_REDUCE, LOCAL), (OP_WRITE, REG), (OP_READ, REG), (OP_RESERVED, LOCAL)):
                for input_port in MESH_INPUTS:
                    self.assertEqual(ref.route(row, col, input_port, ref.Header(mask=own, op=op)), {expected})
        progress("route table: config ops go to the register node, ops 0 and 3 to the cluster")

    def test_review_examples(self):
        # Row 0 only packet for clusters 2 and 5
        delivery = ref.deliver(ref.Header(mask=cluster_mask([2, 5]), rows=1))
        hops = {(hop.row, hop.col): (hop.input_port, hop.outputs) for hop in delivery.hops}
        self.assertEqual(hops[(0, 0)], (WEST, {EAST}))
        self.assertEqual(hops[(0, 1)], (WEST, {EAST, VERT}))
        self.assertEqual(hops[(1, 1)], (VERT, {LOCAL}))
        self.assertEqual(hops[(0, 2)], (WEST, {LOCAL}))
        self.assertNotIn((0, 3), hops)
        self.assertEqual(ref.route(1, 2, VERT, ref.Header(mask=cluster_mask([2, 5]))), frozenset())
        progress("route table: worked example of clusters 2 and 5 down row 0")


class FabricRoutingTest(unittest.TestCase):

    def test_every_rows_choice(self):
        rng = random.Random(3)
        masks = [0, 0xFFFF_FFFF, 0x0000_FFFF, 0xFFFF_0000] + [random_mask(rng) for _ in range(1000)]
        checked = 0
        for rows, mask in itertools.product(ALL_ROWS, masks):
            header = ref.Header(mask=mask, rows=rows)
            delivery = ref.deliver(header)
            links = model_links(delivery)
            self.assertEqual(len(links), len(set(links)), "a link carries the packet twice")
            self.assertEqual(set(links), expected_links(header), f"rows {rows} mask {mask:08x}")
            self.assertEqual(delivery.clusters, clusters_in(mask))
            self.assertEqual(delivery.shares, expected_shares(header))
            vertical = [link for link in delivery.links if link.port == VERT]
            if rows in (0, 3):
                self.assertEqual(vertical, [])
            else:
                home = 0 if rows == 1 else 1
                self.assertTrue(all(link.source[1] == home for link in vertical))
            checked += 1
        progress(f"fabric routing: {checked} descriptors over rows 0 to 3 reach exactly their clusters")

    def test_empty_share_sends_nothing(self):
        self.assertEqual(ref.deliver(ref.Header(mask=0x00F0_0000)).shares, {1: 0x00F0_0000})
        self.assertEqual(ref.deliver(ref.Header(mask=0x0000_0F00)).shares, {0: 0x0000_0F00})
        for rows in ALL_ROWS:
            self.assertEqual(ref.deliver(ref.Header(mask=0, rows=rows)).links, [])
        progress("fabric routing: no packet on a link whose share is empty")

    def test_config_ignores_rows(self):
        rng = random.Random(4)
        for _ in range(300):
            mask = random_mask(rng)
            reference = None
            for rows, op in itertools.product(ALL_ROWS, (OP_WRITE, OP_READ)):
                delivery = ref.deliver(ref.Header(mask=mask, op=op, rows=rows))
                self.assertEqual(delivery.clusters, frozenset())
                self.assertEqual(delivery.register_tiles, {divmod(n, 4) for n in clusters_in(mask)})
                self.assertTrue(all(link.port != VERT for link in delivery.links))
                if reference is None:
                    reference = model_links(delivery)
                self.assertEqual(model_links(delivery), reference)
            for rows in ALL_ROWS:
                self.assertEqual(ref.deliver(ref.Header(mask=mask, op=OP_WRITE, rows=rows, root=1)).links, [])
        progress("fabric routing: 300 config masks take one route whatever rows says")

    def test_config_writes_keep_descriptor_order(self):
        # Review case: two writes to one tile with different rows choices
        cases = 0
        pairs = list(itertools.product(ALL_ROWS, repeat=2))
        for (row, col), (first_rows, second_rows) in itertools.product(TILES, pairs):
            write = ref.Header(mask=cluster_mask([4 * row + col]), op=OP_WRITE, addr=TILE_SCRATCH)
            first = replace(write, rows=first_rows, wdata=0x1111_0000 + cases, id=1)
            second = replace(write, rows=second_rows, wdata=0x2222_0000 + cases, id=2)
            target = ("register", row, col)
            first_path = ref.deliver(first).path(target)
            second_path = ref.deliver(second).path(target)
            self.assertEqual(first_path, second_path)
            self.assertEqual(first_path[0].target, ("tile", row, 0))
            self.assertTrue(all(link.input_port == WEST for link in first_path[:-1]))

            fabric = ref.Fabric()
            fabric.submit(first)
            fabric.submit(second)
            self.assertEqual(fabric.tile(row, col).registers.read(TILE_SCRATCH), second.wdata)
            self.assertEqual([result.id for result in fabric.results], [1, 2])
            cases += 1

        # Reduces do not share this property, which is why config ops ignore rows
        south = ("cluster", 6)
        via_row0 = ref.deliver(ref.Header(mask=cluster_mask([6]), rows=1)).path(south)
        via_row1 = ref.deliver(ref.Header(mask=cluster_mask([6]), rows=2)).path(south)
        self.assertNotEqual(via_row0, via_row1)
        self.assertEqual(via_row0[-2].input_port, VERT)
        progress(f"config order: {cases} write pairs reach their tile on its own row through west inputs")


class MergeTest(unittest.TestCase):

    def test_results_are_lanewise_sums(self):
        rng = random.Random(5)
        checked = 0
        for index in range(400):
            mask = random_mask(rng)
            answers = {n: random_lanes(rng) for n in range(8)}
            expected = [0, 0, 0, 0]
            for n in clusters_in(mask):
                expected = [(total + lane) % (1 << 32) for total, lane in zip(expected, answers[n])]
            for rows in ALL_ROWS:
                fabric = ref.Fabric()
                header = ref.Header(mask=mask, rows=rows, id=index & 0xFF)
                submission = fabric.submit(header, lambda n, head, tag: answers[n], payload=rng.randrange(4))
                self.assertEqual(submission.result, ref.Result(index & 0xFF, 0, tuple(expected), False))
                self.assertEqual({request.cluster for request in submission.requests}, clusters_in(mask))
                checked += 1
        progress(f"merge: {checked} reductions equal the lane-wise sum mod 2^32 of their clusters")

    def test_back_to_back_on_one_fabric(self):
        rng = random.Random(6)
        fabric = ref.Fabric()
        for index in range(200):
            mask = random_mask(rng)
            answers = {n: random_lanes(rng) for n in range(8)}
            header = ref.Header(mask=mask, rows=rng.randrange(4), id=index & 0xFF)
            submission = fabric.submit(header, lambda n, head, tag: answers[n])
            expected = (0, 0, 0, 0)
            for n in clusters_in(mask):
                expected = tuple((a + b) & 0xFFFF_FFFF for a, b in zip(expected, answers[n]))
            self.assertEqual(submission.result.lanes, expected)
            self.assertEqual(submission.tag, index % 16)
        for tile in fabric.tiles.values():
            self.assertEqual(tile.merge.free(), 6)
            self.assertEqual(tile.registers.value("PSUM_DROPS"), 0)
        progress("merge: 200 descriptors back to back leave every entry free and no drop")

    def test_config_read_returns_sum(self):
        fabric = ref.Fabric()
        for n in range(8):
            row, col = divmod(n, 4)
            write = ref.Header(mask=cluster_mask([n]), op=OP_WRITE, addr=TILE_SCRATCH, wdata=0x1000_0000 * (n + 1))
            self.assertEqual(fabric.submit(write).result.lanes, (0, 0, 0, 0))
        read = fabric.submit(ref.Header(mask=cluster_mask([1, 4, 7]), op=OP_READ, addr=TILE_SCRATCH))
        self.assertEqual(read.result.lanes, ((0x2000_0000 + 0x5000_0000 + 0x8000_0000) & 0xFFFF_FFFF, 0, 0, 0))
        identity = fabric.submit(ref.Header(mask=0xFFFF_FFFF, op=OP_READ, addr=0x00))
        self.assertEqual(identity.result.lanes[0], sum(0x160 | n for n in range(8)))
        self.assertEqual(identity.requests, [])
        progress("merge: config reads over several tiles return the sum of their values")

    def test_flit_counters_follow_links(self):
        rng = random.Random(7)
        for _ in range(100):
            fabric = ref.Fabric()
            header = ref.Header(mask=random_mask(rng), rows=rng.randrange(4))
            payload = rng.randrange(5)
            fabric.submit(header, payload=payload)
            counts = {(row, col, port): 0 for row, col in TILES for port in (EAST, WEST, VERT, LOCAL)}
            for source, port, target in expected_links(header):
                # Count the request on its way out and the answer on its way back
                if source[0] == "tile" and port != REG:
                    counts[(*source[1:], port)] += 1 + payload
                if target[0] == "tile":
                    arrival = ARRIVES_ON[port] if source[0] == "tile" else WEST
                    counts[(*target[1:], arrival)] += 1
            for (row, col, port), count in counts.items():
                name = f"{ref.PORT_NAMES[port].upper()}_FLITS"
                self.assertEqual(fabric.tile(row, col).registers.value(name), count, f"tile ({row}, {col}) {name}")
        progress("merge: 100 descriptors leave the flit counters that their links imply")


class RootTest(unittest.TestCase):

    def test_tag_rotation(self):
        fabric = ref.Fabric()
        tags = [fabric.submit(ref.Header(mask=0x1, id=index)).tag for index in range(40)]
        self.assertEqual(tags, [index % 16 for index in range(40)])
        progress("root: tags rotate over all sixteen values")

    def test_held_tag_is_skipped(self):
        fabric = ref.Fabric()
        silent = lambda n, head, tag: None
        held = fabric.submit(ref.Header(mask=cluster_mask([3]), id=0), silent)
        self.assertIsNone(held.result)
        tags = [fabric.submit(ref.Header(mask=0x1, id=1)).tag for _ in range(20)]
        self.assertEqual(tags, list(range(1, 16)) + [1, 2, 3, 4, 5])
        self.assertEqual(fabric.root.tags_in_flight(), {0})
        progress("root: a tag still in flight is skipped, the rest keep rotating")

    def test_first_free_tag_after_last(self):
        fabric = ref.Fabric()
        silent = lambda n, head, tag: None
        for _ in range(3):
            fabric.submit(ref.Header(mask=0x1), silent)
        fabric.answer(0, 1, (5, 0, 0, 0))
        self.assertEqual(fabric.submit(ref.Header(mask=0x1)).tag, 3)
        for _ in range(12):
            fabric.submit(ref.Header(mask=0x1))
        self.assertEqual(fabric.submit(ref.Header(mask=0x1)).tag, 1)
        progress("root: the first free tag at or after last + 1 is taken")

    def test_stall_when_entries_held(self):
        for entries in (4, 6, 10):
            fabric = ref.Fabric(merge_entries=entries)
            silent = lambda n, head, tag: None
            for index in range(entries):
                self.assertIsNotNone(fabric.submit(ref.Header(mask=0x1, id=index), silent))
            self.assertIsNone(fabric.submit(ref.Header(mask=0x1, id=99)))
            self.assertIsNone(fabric.submit(ref.Header(mask=0, id=99)))
            self.assertEqual(fabric.tile(0, 0).merge.free(), 0)
            fabric.answer(0, 2, (1, 1, 1, 1))
            self.assertEqual(fabric.results[-1], ref.Result(2, 2, (1, 1, 1, 1), False))
            self.assertEqual(fabric.submit(ref.Header(mask=0x1, id=100)).tag, entries)
        progress("root: with every entry held the root takes no header, for 4, 6 and 10 entries")

    def test_completion_order(self):
        fabric = ref.Fabric()
        fabric.submit(ref.Header(mask=cluster_mask([7]), id=10), lambda n, head, tag: None)
        fabric.submit(ref.Header(mask=cluster_mask([0]), id=11))
        fabric.answer(7, 0, (3, 0, 0, 0))
        self.assertEqual([result.id for result in fabric.results], [11, 10])
        progress("root: results leave in completion order")

    def test_reserved_op(self):
        fabric = ref.Fabric()
        submission = fabric.submit(ref.Header(mask=0xFFFF_FFFF, op=OP_RESERVED, id=5))
        self.assertEqual(submission.result, ref.Result(5, 0, (0, 0, 0, 0), True))
        self.assertEqual(submission.delivery.links, [])
        self.assertEqual(fabric.root.registers.value("ERR_STATUS"), 2)
        self.assertEqual(fabric.submit(ref.Header(mask=0x1)).tag, 1)
        self.assertFalse(fabric.results[-1].error)
        progress("root: op 3 sends nothing and sets the error flag and ERR_STATUS bit 1")

    def test_empty_mask(self):
        fabric = ref.Fabric()
        for op in (OP_REDUCE, OP_WRITE, OP_READ):
            submission = fabric.submit(ref.Header(mask=0, op=op, addr=TILE_SCRATCH, wdata=9, id=op))
            self.assertEqual(submission.result, ref.Result(op, op, (0, 0, 0, 0), False))
            self.assertEqual(submission.delivery.links, [])
        self.assertEqual(fabric.root.registers.value("ERR_STATUS"), 0)
        self.assertTrue(all(tile.registers.value("SCRATCH") == 0 for tile in fabric.tiles.values()))
        progress("root: an empty mask completes at once with zero and no error")

    def test_root_register_node(self):
        fabric = ref.Fabric()
        info = fabric.submit(ref.Header(op=OP_READ, root=1, addr=0x00, mask=0xFFFF_FFFF))
        self.assertEqual(info.result.lanes, (0x16, 0, 0, 0))
        self.assertEqual(info.delivery.links, [])
        write = fabric.submit(ref.Header(op=OP_WRITE, root=1, addr=0x08, wdata=0xCAFE_F00D))
        self.assertEqual(write.result.lanes, (0, 0, 0, 0))
        self.assertEqual(fabric.submit(ref.Header(op=OP_READ, root=1, addr=0x08)).result.lanes[0], 0xCAFE_F00D)
        self.assertEqual(fabric.submit(ref.Header(op=OP_READ, root=1, addr=0x40)).result.lanes[0], 0)
        self.assertTrue(all(tile.registers.value("SCRATCH") == 0 for tile in fabric.tiles.values()))
        progress("root: root config ops reach its own register node and send nothing")

    def test_descriptors_count_before_the_read(self):
        fabric = ref.Fabric()
        read = ref.Header(op=OP_READ, root=1, addr=0x03)
        self.assertEqual(fabric.submit(read).result.lanes[0], 0)
        for _ in range(3):
            fabric.submit(ref.Header(mask=0x1))
        self.assertEqual(fabric.submit(read).result.lanes[0], 4)
        fabric.submit(ref.Header(op=OP_WRITE, root=1, addr=0x03, wdata=0xFFFF_FFFF))
        self.assertEqual(fabric.root.registers.value("DESCRIPTORS"), 0)
        self.assertEqual(fabric.submit(read).result.lanes[0], 0)
        self.assertEqual(fabric.submit(read).result.lanes[0], 1)
        progress("root: a DESCRIPTORS read counts the descriptors before it, and 0 after a clear")

    def test_root_events_in_descriptor_order(self):
        fabric = ref.Fabric()
        status = ref.Header(op=OP_READ, root=1, addr=0x01)
        self.assertEqual(fabric.submit(status).result.lanes[0], 0)
        fabric.submit(ref.Header(mask=0x1, op=OP_RESERVED))
        self.assertEqual(fabric.submit(status).result.lanes[0], 2)
        fabric.submit(ref.Header(op=OP_WRITE, root=1, addr=0x01, wdata=0x2))
        self.assertEqual(fabric.submit(status).result.lanes[0], 0)
        fabric.submit(ref.Header(mask=0x1, op=OP_RESERVED))
        fabric.submit(ref.Header(op=OP_WRITE, root=1, addr=0x01, wdata=0x2))
        fabric.submit(ref.Header(mask=0x1, op=OP_RESERVED))
        self.assertEqual(fabric.submit(status).result.lanes[0], 2)
        self.assertEqual(fabric.root.registers.value("DESCRIPTORS"), 9)
        progress("root: ERR_STATUS bit 1 and root accesses follow descriptor order")

    def test_root_drops(self):
        fabric = ref.Fabric()
        fabric.submit(ref.Header(mask=cluster_mask([1]), rows=1), lambda n, head, tag: None)
        root = fabric.root
        self.assertFalse(root.receive_sum(0, 9, (1, 0, 0, 0)).hit)
        self.assertFalse(root.receive_sum(1, 0, (1, 0, 0, 0)).hit)
        self.assertFalse(root.receive_sum(0, 0, (1, 0, 0, 0), vn=ref.VN_REQUEST).hit)
        self.assertTrue(root.receive_sum(0, 0, (4, 0, 0, 0)).hit)
        self.assertFalse(root.receive_sum(0, 0, (4, 0, 0, 0)).hit)
        self.assertEqual(root.registers.value("PSUM_DROPS"), 4)
        self.assertEqual(root.registers.value("ERR_STATUS"), 1)
        self.assertEqual(fabric.results[-1].lanes, (4, 0, 0, 0))
        progress("root: unknown tag, unsent row, VN0 and repeated row are dropped and counted")


class RegisterTest(unittest.TestCase):

    def test_tile_map(self):
        for row, col in TILES:
            for entries in (4, 6, 10):
                registers = ref.TileRegisters(row, col, entries)
                self.assertEqual(registers.read(0x00), 1 << 8 | entries << 4 | row << 2 | col)
                registers.write(0x00, 0xFFF)
                self.assertEqual(registers.read(0x00), 1 << 8 | entries << 4 | row << 2 | col)
        registers = ref.TileRegisters(1, 2)
        for addr in range(1, 10):
            self.assertEqual(registers.read(addr), 0)
        for addr in (0x0A, 0x10, 0xFF):
            registers.write(addr, 0xFFFF_FFFF)
            self.assertEqual(registers.read(addr), 0)
        registers.write(0x08, 0x1_2345_6789)
        self.assertEqual(registers.read(0x08), 0x2345_6789)
        progress("registers: tile map, reset values, read-only and unmapped addresses")

    def test_root_map(self):
        registers = ref.RootRegisters(6)
        self.assertEqual([registers.read(addr) for addr in range(9)], [0x16, 0, 0, 0, 0, 0, 0, 0, 0])
        registers.event("drop")
        registers.event("reserved_op")
        registers.event("descriptor", 3)
        self.assertEqual([registers.read(addr) for addr in range(4)], [0x16, 3, 1, 3])
        progress("registers: root map and its events")

    def test_rw1c(self):
        registers = ref.TileRegisters(0, 0)
        registers.event("psum_drop")
        registers.event("local_vn0_drop")
        self.assertEqual(registers.value("ERR_STATUS"), 3)
        registers.write(0x01, 0x2)
        self.assertEqual(registers.value("ERR_STATUS"), 1)
        registers.write(0x01, 0x0)
        self.assertEqual(registers.value("ERR_STATUS"), 1)
        registers.write(0x01, 0xFFFF_FFFF)
        self.assertEqual(registers.value("ERR_STATUS"), 0)
        progress("registers: ERR_STATUS clears where the write data has a 1")

    def test_rc_cleared_by_any_write(self):
        registers = ref.TileRegisters(0, 0)
        for addr, event in ((0x02, "psum_drop"), (0x03, "local_vn0_drop"), (0x04, "flit_east"),
                            (0x05, "flit_west"), (0x06, "flit_vert"), (0x07, "flit_local")):
            registers.event(event, 5)
            self.assertEqual(registers.read(addr), 5)
            self.assertEqual(registers.read(addr), 5)
            registers.write(addr, 0)
            self.assertEqual(registers.read(addr), 0)
            registers.event(event, 2)
            registers.write(addr, 0xFFFF_FFFF)
            self.assertEqual(registers.read(addr), 0)
        progress("registers: WC counters clear on any write and not on a read")

    def test_drop_counters_saturate(self):
        registers = ref.TileRegisters(0, 0)
        registers.event("psum_drop", 0xFFFE)
        registers.cycle(["psum_drop"] * 4)
        self.assertEqual(registers.value("PSUM_DROPS"), 0xFFFF)
        registers.event("psum_drop")
        self.assertEqual(registers.value("PSUM_DROPS"), 0xFFFF)
        registers.event("local_vn0_drop", 0x1_0005)
        self.assertEqual(registers.value("LOCAL_VN0_DROPS"), 0xFFFF)
        root = ref.RootRegisters()
        root.event("drop", 0x1_0000)
        self.assertEqual(root.value("PSUM_DROPS"), 0xFFFF)
        progress("registers: 16-bit drop counters saturate")

    def test_flit_counters_wrap(self):
        registers = ref.TileRegisters(0, 0)
        for name in ("EAST_FLITS", "WEST_FLITS", "VERT_FLITS", "LOCAL_FLITS"):
            registers.values[registers.address(name)] = 0xFFFF_FFFE
            registers.event(f"flit_{name.split('_')[0].lower()}", 3)
            self.assertEqual(registers.value(name), 1)
        root = ref.RootRegisters()
        root.values[0x03] = 0xFFFF_FFFF
        root.event("descriptor")
        self.assertEqual(root.value("DESCRIPTORS"), 0)
        progress("registers: 32-bit counters wrap")

    def test_four_drops_in_one_cycle(self):
        registers = ref.TileRegisters(0, 0)
        registers.cycle(["psum_drop"] * 4 + ["local_vn0_drop"])
        self.assertEqual(registers.value("PSUM_DROPS"), 4)
        self.assertEqual(registers.value("LOCAL_VN0_DROPS"), 1)
        progress("registers: every drop of one cycle is counted")

    def test_write_wins_over_event(self):
        registers = ref.TileRegisters(0, 0)
        registers.event("psum_drop", 7)
        registers.cycle(["psum_drop", "psum_drop"], write=(0x02, 0))
        self.assertEqual(registers.value("PSUM_DROPS"), 0)
        self.assertEqual(registers.value("ERR_STATUS"), 1)

        registers.cycle(["psum_drop"], write=(0x01, 0x1))
        self.assertEqual(registers.value("ERR_STATUS"), 0)
        self.assertEqual(registers.value("PSUM_DROPS"), 1)

        # Only a write that clears no set bit shows that the event was lost
        registers.cycle(["psum_drop", "local_vn0_drop"], write=(0x01, 0x0))
        self.assertEqual(registers.value("ERR_STATUS"), 0)
        self.assertEqual(registers.value("PSUM_DROPS"), 2)

        registers.cycle(["flit_vert"] * 3, write=(0x08, 0x55))
        self.assertEqual(registers.value("VERT_FLITS"), 3)
        registers.cycle(["flit_vert"], write=(0x06, 0x0))
        self.assertEqual(registers.value("VERT_FLITS"), 0)

        root = ref.RootRegisters()
        root.cycle(["descriptor", "reserved_op"], write=(0x03, 0))
        self.assertEqual((root.value("DESCRIPTORS"), root.value("ERR_STATUS")), (0, 2))
        progress("registers: a write wins over an event on the same register in its cycle")

    def test_read_sees_value_before_events(self):
        registers = ref.TileRegisters(0, 0)
        registers.event("flit_local", 4)
        self.assertEqual(registers.cycle(["flit_local"], read=0x07), 4)
        self.assertEqual(registers.read(0x07), 5)
        self.assertEqual(registers.cycle(["psum_drop"], read=0x01), 0)
        self.assertEqual(registers.read(0x01), 1)
        progress("registers: a read returns the value before its cycle's events")


class TileErrorTest(unittest.TestCase):

    def setUp(self):
        self.tile = ref.Tile(0, 1)
        self.head = ref.Header(mask=cluster_mask([1, 2, 5]))
        outcome = self.tile.receive_head(WEST, self.head, tag=4, payload=2)
        self.assertEqual(outcome.outputs, {EAST, VERT, LOCAL})
        self.assertEqual(outcome.credits, 3)

    def drops(self):
        return self.tile.registers.value("PSUM_DROPS")

    def test_unknown_tag(self):
        outcome = self.tile.receive_sum(EAST, 5, (1, 1, 1, 1))
        self.assertEqual((outcome.hit, outcome.credits, self.drops()), (False, 1, 1))
        self.assertEqual(self.tile.registers.value("ERR_STATUS"), 1)
        progress("tile errors: unknown tag dropped, counted and credited")

    def test_unexpected_child(self):
        outcome = self.tile.receive_sum(WEST, 4, (1, 1, 1, 1))
        self.assertEqual((outcome.hit, outcome.credits, self.drops()), (False, 1, 1))
        progress("tile errors: partial sum from a port that is no child is dropped")

    def test_repeated_child(self):
        self.assertTrue(self.tile.receive_sum(LOCAL, 4, (1, 2, 3, 4)).hit)
        outcome = self.tile.receive_sum(LOCAL, 4, (10, 20, 30, 40))
        self.assertEqual((outcome.hit, self.drops()), (False, 1))
        self.tile.receive_sum(EAST, 4, (1, 0, 0, 0))
        outcome = self.tile.receive_sum(VERT, 4, (0, 0, 0, 0xFFFF_FFFF))
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 4, (2, 2, 3, 3))])
        self.assertEqual(self.tile.merge.free(), 6)
        progress("tile errors: a second flit from one child is dropped, the first is kept")

    def test_local_vn0_dropped_and_credited(self):
        outcome = self.tile.receive_sum(LOCAL, 4, (9, 9, 9, 9), vn=ref.VN_REQUEST)
        self.assertEqual((outcome.hit, outcome.credits), (False, 1))
        outcome = self.tile.receive_head(LOCAL, ref.Header(mask=0xFFFF_FFFF), tag=4, payload=3)
        self.assertTrue(outcome.dropped)
        self.assertEqual((outcome.credits, outcome.outputs), (4, frozenset()))
        self.assertEqual(self.tile.registers.value("LOCAL_VN0_DROPS"), 5)
        self.assertEqual(self.tile.registers.value("ERR_STATUS"), 2)
        self.assertEqual(self.tile.merge.free(), 5)

        # Traffic in flight is unharmed
        for port in (LOCAL, EAST, VERT):
            outcome = self.tile.receive_sum(port, 4, (1, 0, 0, 0))
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 4, (3, 0, 0, 0))])
        self.assertEqual(self.drops(), 0)
        progress("tile errors: VN0 flits on local_rx are dropped, counted and credited")

    def test_empty_route_set(self):
        tile = ref.Tile(1, 2)
        outcome = tile.receive_head(VERT, ref.Header(mask=cluster_mask([2, 5])), tag=7, payload=4)
        self.assertEqual(outcome.outputs, frozenset())
        self.assertEqual(outcome.credits, 5)
        self.assertEqual(outcome.answers, [ref.Answer(VERT, 7, (0, 0, 0, 0))])
        self.assertEqual(tile.merge.free(), 6)
        self.assertEqual(tile.registers.value("VERT_FLITS"), 1)
        self.assertEqual(tile.registers.value("LOCAL_FLITS"), 0)
        progress("tile errors: an empty route set is answered at once with zero")

    def test_silent_child_holds_entry(self):
        for tag in range(5):
            self.tile.receive_head(WEST, ref.Header(mask=cluster_mask([1])), tag=8 + tag)
        self.assertEqual(self.tile.merge.free(), 0)
        before = dict(self.tile.registers.values)
        outcome = self.tile.receive_head(WEST, ref.Header(mask=cluster_mask([1])), tag=15)
        self.assertTrue(outcome.waits)
        self.assertEqual(self.tile.registers.values, before)
        self.tile.receive_sum(LOCAL, 9, (1, 0, 0, 0))
        self.assertFalse(self.tile.receive_head(WEST, ref.Header(mask=cluster_mask([1])), tag=15).waits)
        progress("tile errors: entries held by silent children make the next head wait")

    def test_hit_adds_to_every_matching_entry(self):
        self.tile.receive_head(WEST, ref.Header(mask=cluster_mask([1])), tag=4)
        outcome = self.tile.receive_sum(LOCAL, 4, (6, 0, 0, 0))
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 4, (6, 0, 0, 0))])
        self.assertEqual(self.tile.merge.entries[0].sums, (6, 0, 0, 0))
        progress("tile errors: one flit hits every entry that waits for it")


class LateDuplicateTest(unittest.TestCase):

    def test_duplicate_into_reused_tag(self):
        fabric = ref.Fabric()
        first = fabric.submit(ref.Header(mask=cluster_mask([1]), id=1), lambda n, head, tag: (5, 0, 0, 0))
        self.assertEqual(first.result.lanes, (5, 0, 0, 0))
        for _ in range(15):
            fabric.submit(ref.Header(mask=0x1))

        only_six = lambda n, head, tag: (100, 0, 0, 0) if n == 6 else None
        reused = fabric.submit(ref.Header(mask=cluster_mask([1, 6]), id=2), only_six)
        self.assertEqual(reused.tag, first.tag)
        self.assertIsNone(reused.result)

        late = fabric.answer(1, first.tag, (5, 0, 0, 0))
        self.assertTrue(late.hit)
        self.assertEqual(fabric.results[-1], ref.Result(2, first.tag, (105, 0, 0, 0), False))

        real = fabric.answer(1, first.tag, (7, 0, 0, 0))
        self.assertFalse(real.hit)
        self.assertEqual(fabric.tile(0, 1).registers.value("PSUM_DROPS"), 1)
        self.assertEqual(fabric.root.registers.value("PSUM_DROPS"), 0)
        progress("late duplicate: an old answer into a reused tag is added, the real one dropped")

    def test_late_answer_at_root(self):
        fabric = ref.Fabric()
        only_zero = lambda n, head, tag: (1, 0, 0, 0) if n == 0 else None
        fabric.submit(ref.Header(mask=cluster_mask([0, 4]), id=3), only_zero)
        self.assertTrue(fabric.root.receive_sum(1, 0, (50, 0, 0, 0)).hit)
        self.assertEqual(fabric.results[-1], ref.Result(3, 0, (51, 0, 0, 0), False))
        self.assertEqual(fabric.tile(1, 0).merge.free(), 5)
        progress("late duplicate: a flit for a row that has not answered is added at the root")


def fence_write(row, col, value, id=0):
    return ref.Header(mask=cluster_mask([4 * row + col]), op=OP_WRITE, addr=TILE_CTRL, wdata=value, id=id)


class FenceTest(unittest.TestCase):

    def setUp(self):
        self.tile = ref.Tile(0, 1)
        self.set_fence(1)

    def set_fence(self, value):
        outcome = self.tile.receive_head(WEST, fence_write(0, 1, value), tag=15)
        self.assertEqual(outcome.outputs, {REG})
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 15, (0, 0, 0, 0))])

    def test_route_leaves_out_local(self):
        rng = random.Random(12)
        masks = [0, 0xFFFF_FFFF] + [random_mask(rng) for _ in range(300)]
        checked = 0
        for (row, col), input_port, mask, op in itertools.product(TILES, MESH_INPUTS, masks, range(4)):
            head = ref.Header(mask=mask, op=op)
            open_route = searched_outputs(row, col, input_port, mask, op)
            fenced = ref.route(row, col, input_port, head, fence=True)
            if op in (OP_WRITE, OP_READ):
                self.assertEqual(fenced, open_route)
            else:
                self.assertEqual(fenced, open_route - {LOCAL})
            checked += 1
        progress(f"fence: {checked} heads lose local for ops 0 and 3 and keep the register node for config ops")

    def test_own_cluster_only_answered_zero(self):
        for op in (OP_REDUCE, OP_RESERVED):
            outcome = self.tile.receive_head(WEST, ref.Header(mask=cluster_mask([1]), op=op), tag=3, payload=2)
            self.assertEqual(outcome.outputs, frozenset())
            self.assertEqual(outcome.credits, 3)
            self.assertEqual(outcome.answers, [ref.Answer(WEST, 3, (0, 0, 0, 0))])
        self.assertEqual(self.tile.merge.free(), 6)
        self.assertEqual(self.tile.registers.value("LOCAL_FLITS"), 0)
        progress("fence: a reduce that names only the fenced cluster is answered zero at once")

    def test_others_sent_and_awaited(self):
        outcome = self.tile.receive_head(WEST, ref.Header(mask=cluster_mask([1, 2, 5])), tag=4, payload=1)
        self.assertEqual(outcome.outputs, {EAST, VERT})
        self.assertEqual(outcome.answers, [])
        self.tile.receive_sum(EAST, 4, (3, 0, 0, 0))
        outcome = self.tile.receive_sum(VERT, 4, (0, 5, 0, 0))
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 4, (3, 5, 0, 0))])
        self.assertEqual(self.tile.registers.value("LOCAL_FLITS"), 0)
        self.assertEqual(self.tile.registers.value("EAST_FLITS"), 2)
        progress("fence: the other named clusters are sent the packet and awaited")

    def test_late_sum_dropped(self):
        self.tile.receive_head(WEST, ref.Header(mask=cluster_mask([1, 2])), tag=6)
        outcome = self.tile.receive_sum(LOCAL, 6, (9, 9, 9, 9))
        self.assertEqual((outcome.hit, outcome.credits), (False, 1))
        self.assertEqual(self.tile.registers.value("PSUM_DROPS"), 1)
        self.assertEqual(self.tile.registers.value("ERR_STATUS"), 1)
        outcome = self.tile.receive_sum(EAST, 6, (1, 0, 0, 0))
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 6, (1, 0, 0, 0))])
        progress("fence: the cluster's late sums hit no entry and are dropped and counted")

    def test_head_before_boundary_keeps_route(self):
        tile = ref.Tile(1, 3)
        head = ref.Header(mask=cluster_mask([7, 3]))
        arrived = tile.route(WEST, head)
        self.assertEqual(arrived, {VERT, LOCAL})
        tile.receive_head(WEST, fence_write(1, 3, 1), tag=0)
        self.assertTrue(tile.fenced)
        outcome = tile.receive_head(WEST, head, tag=8, outputs=arrived)
        self.assertEqual(outcome.outputs, {VERT, LOCAL})
        self.assertEqual(tile.registers.value("LOCAL_FLITS"), 1)
        self.assertTrue(tile.receive_sum(LOCAL, 8, (2, 0, 0, 0)).hit)
        outcome = tile.receive_sum(VERT, 8, (0, 0, 0, 4))
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 8, (2, 0, 0, 4))])
        self.assertEqual(tile.registers.value("PSUM_DROPS"), 0)
        progress("fence: a head that arrived before the fence still expects the cluster and takes its answer")

    def test_config_while_fenced(self):
        registers = self.tile.registers
        self.assertEqual(registers.read(TILE_CTRL), 1)
        write = ref.Header(mask=cluster_mask([1]), op=OP_WRITE, addr=TILE_SCRATCH, wdata=0x1234_5678)
        self.assertEqual(self.tile.receive_head(WEST, write, tag=1).outputs, {REG})
        read = ref.Header(mask=cluster_mask([1]), op=OP_READ, addr=TILE_SCRATCH)
        outcome = self.tile.receive_head(WEST, read, tag=2)
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 2, (0x1234_5678, 0, 0, 0))])
        read = ref.Header(mask=cluster_mask([1]), op=OP_READ, addr=TILE_CTRL)
        self.assertEqual(self.tile.receive_head(WEST, read, tag=3).answers[0].lanes, (1, 0, 0, 0))
        registers.write(TILE_CTRL, 0xFFFF_FFFF)
        self.assertEqual(registers.read(TILE_CTRL), 1)
        registers.write(TILE_CTRL, 0xFFFF_FFFE)
        self.assertEqual(registers.read(TILE_CTRL), 0)
        progress("fence: config ops reach the register node while fenced; only bit 0 of TILE_CTRL is kept")

    def test_clear_restores_traffic(self):
        self.set_fence(0)
        self.assertFalse(self.tile.fenced)
        outcome = self.tile.receive_head(WEST, ref.Header(mask=cluster_mask([1])), tag=5)
        self.assertEqual(outcome.outputs, {LOCAL})
        self.assertEqual(outcome.answers, [])
        outcome = self.tile.receive_sum(LOCAL, 5, (7, 0, 0, 0))
        self.assertEqual(outcome.answers, [ref.Answer(WEST, 5, (7, 0, 0, 0))])
        progress("fence: clearing LOCAL_FENCE sends reduces to the cluster again")

    def test_reset_clears_fence(self):
        self.tile.registers.reset()
        self.assertFalse(self.tile.fenced)
        self.assertEqual(self.tile.registers.read(0x00), 1 << 8 | 6 << 4 | 1)
        progress("fence: reset clears TILE_CTRL")


class FabricFenceTest(unittest.TestCase):

    def test_fenced_clusters_left_out(self):
        rng = random.Random(13)
        fabric = ref.Fabric()
        fenced = {(0, 1), (1, 2)}
        for index, (row, col) in enumerate(sorted(fenced)):
            result = fabric.submit(fence_write(row, col, 1, id=index)).result
            self.assertEqual(result, ref.Result(index, index, (0, 0, 0, 0), False))
        self.assertEqual(fabric.fenced(), fenced)
        fenced_clusters = {4 * row + col for row, col in fenced}

        checked = 0
        for index in range(300):
            mask = random_mask(rng)
            rows = ALL_ROWS[index % 4]
            answers = {n: random_lanes(rng) for n in range(8)}
            submission = fabric.submit(ref.Header(mask=mask, rows=rows, id=index & 0xFF),
                                       lambda n, head, tag: answers[n])
            expected = (0, 0, 0, 0)
            for n in clusters_in(mask) - fenced_clusters:
                expected = ref.add_lanes(expected, answers[n])
            self.assertEqual(submission.result.lanes, expected, f"mask {mask:08x} rows {rows}")
            self.assertEqual({request.cluster for request in submission.requests}, clusters_in(mask) - fenced_clusters)
            self.assertEqual(submission.delivery.clusters, clusters_in(mask) - fenced_clusters)
            checked += 1
        for tile in fabric.tiles.values():
            self.assertEqual(tile.merge.free(), 6)
            self.assertEqual(tile.registers.value("PSUM_DROPS"), 0)
        self.assertEqual(fabric.tile(0, 1).registers.value("LOCAL_FLITS"), 0)
        self.assertEqual(fabric.tile(1, 2).registers.value("LOCAL_FLITS"), 0)
        progress(f"fabric fence: {checked} descriptors over rows 0 to 3 leave clusters 1 and 6 out")

    def test_vertical_turn_fenced(self):
        fabric = ref.Fabric()
        fabric.submit(fence_write(1, 2, 1))
        submission = fabric.submit(ref.Header(mask=cluster_mask([2, 6]), rows=1), lambda n, head, tag: (n, 0, 0, 0))
        hops = {(hop.row, hop.col): (hop.input_port, hop.outputs) for hop in submission.delivery.hops}
        self.assertEqual(hops[(0, 2)], (WEST, {VERT, LOCAL}))
        self.assertEqual(hops[(1, 2)], (VERT, frozenset()))
        self.assertEqual(submission.result.lanes, (2, 0, 0, 0))
        late = fabric.answer(6, submission.tag, (6, 0, 0, 0))
        self.assertFalse(late.hit)
        self.assertEqual(fabric.tile(1, 2).registers.value("PSUM_DROPS"), 1)

        fabric.submit(fence_write(1, 2, 0))
        submission = fabric.submit(ref.Header(mask=cluster_mask([2, 6]), rows=1), lambda n, head, tag: (n, 0, 0, 0))
        self.assertEqual(submission.result.lanes, (8, 0, 0, 0))
        progress("fabric fence: a rows 1 reduce through the vertical turn skips the fenced cluster until cleared")

    def test_root_write_fences_nothing(self):
        fabric = ref.Fabric()
        fabric.submit(ref.Header(mask=0xFFFF_FFFF, op=OP_WRITE, root=1, addr=TILE_CTRL, wdata=1))
        self.assertEqual(fabric.fenced(), frozenset())
        self.assertEqual(fabric.submit(ref.Header(op=OP_READ, root=1, addr=TILE_CTRL)).result.lanes[0], 0)
        progress("fabric fence: the root has no TILE_CTRL")

    def test_revision_fields(self):
        fabric = ref.Fabric()
        for n in range(8):
            row, col = divmod(n, 4)
            read = fabric.submit(ref.Header(mask=cluster_mask([n]), op=OP_READ, addr=0x00))
            self.assertEqual(read.result.lanes[0] >> 8 & 0xF, 1)
            self.assertEqual(read.result.lanes[0], 0x160 | row << 2 | col)
        info = fabric.submit(ref.Header(op=OP_READ, root=1, addr=0x00)).result.lanes[0]
        self.assertEqual((info >> 4 & 0xF, info & 0xF), (1, 6))
        progress("revision: TILE_ID bits 11:8 and ROOT_INFO bits 7:4 read 1")


if __name__ == "__main__":
    unittest.main()
