#!/usr/bin/env python3
"""Layout figures of a finished level"""

import argparse
import csv
import os
import re
import sys

import odb

SLVT_LIMIT = 0.28
UTILIZATION = 0.52
# The specification gives 52% as one figure. The core is sized from the
# growth measured through the tree and closure, which leaves the finished
# tile within a point of it, and a wider band would pass a missed estimate.
UTILIZATION_BAND = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 10.0
CENTRE_BAND = 0.05
TILE_MASTER = "rtr_tile"
TILE_COUNT = 8
GRID = [(row, column) for row in (0, 1) for column in range(4)]
ROOT_PORTS = re.compile(r"^(s_axis_|m_axis_|clk$|rst_n$|scan_en$|scan_(in|out)\[3[23]\]$)")
CLUSTER_PORTS = re.compile(r"^cluster(\d)_")
TILE_SCAN_PORTS = re.compile(r"^scan_(in|out)\[(\d+)\]$")

CLOCK_GROUP = re.compile(r"^(clk|rst_n|scan_en|tile_row|tile_col\[\d\])$")
TILE_PIN_GROUPS = [
    ("east", re.compile(r"^east_"), "east"),
    ("west", re.compile(r"^west_"), "west"),
    ("local", re.compile(r"^local_"), "north"),
    ("vertical", re.compile(r"^vert_"), "south"),
    ("clock group", CLOCK_GROUP, "south"),
    ("scan", re.compile(r"^scan_(in|out)\[\d\]$"), "north"),
]

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

rows = []


def report(item, value, limit="", verdict="info"):
    rows.append((item, value, limit, verdict))
    print(f"layout_figures: {item:<28} {value:<22} {limit:<26} {verdict}")


def judge(item, value, limit, passed):
    report(item, value, limit, "pass" if passed else "miss")


def write_rows(path):
    if not path:
        return
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["item", "value", "limit", "verdict"])
        writer.writerows(rows)
    print(f"layout_figures: wrote {path}")


def finish(path):
    write_rows(path)
    misses = [row[0] for row in rows if row[3] == "miss"]
    if misses:
        print(f"layout_figures: FAIL, {len(misses)} misses: {' '.join(misses)}")
        sys.exit(1)
    print("layout_figures: PASS")
    sys.exit(0)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    return master.getType().startswith(PHYSICAL_TYPES) or bool(PHYSICAL_NAMES.match(master.getName()))


def check_flavours(block, limit):
    counts = {flavour: 0 for flavour in FLAVOURS}
    other = []
    physical = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_physical(master):
            physical[master.getType()] = physical.get(master.getType(), 0) + 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        if match:
            counts[match.group(1)] += 1
        else:
            other.append(master.getName())
    for flavour, name in FLAVOURS.items():
        report(f"cells_{name.lower()}", counts[flavour])
    report("cells_other_flavour", len(other), "counted as not SLVT")
    for kind, count in sorted(physical.items()):
        report(f"physical_{kind.lower()}", count, "left out")

    total = sum(counts.values()) + len(other)
    if total == 0:
        judge("slvt_share_pct", "none", f"<= {100 * limit:.1f}", False)
        return
    share = counts["SL"] / total
    judge("slvt_share_pct", f"{100 * share:.2f}", f"<= {100 * limit:.1f}", share <= limit)


def edge_of(block, box):
    """Return the die edge that a pin shape touches, or None."""
    die = block.getDieArea()
    touched = [edge for edge, hit in (
        ("west", box.xMin() == die.xMin()),
        ("east", box.xMax() == die.xMax()),
        ("south", box.yMin() == die.yMin()),
        ("north", box.yMax() == die.yMax()),
    ) if hit]
    return touched[0] if len(touched) == 1 else None


def signal_pins(block):
    """Return each signal port's pin shapes, judging the ports without one."""
    shapes = {}
    bare = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if boxes:
            shapes[bterm.getName()] = boxes
        else:
            bare.append(bterm.getName())
    judge("pins_without_shape", len(bare), "0", not bare)
    if bare:
        print(f"layout_figures: without shape {' '.join(sorted(bare)[:8])}")
    return shapes


def centre_x(box):
    return (box.xMin() + box.xMax()) / 2


def centre_y(box):
    return (box.yMin() + box.yMax()) / 2


def show_wrong(item, wrong):
    if wrong:
        print(f"layout_figures: {item} wrong {' '.join(wrong[:6])}{' ...' if len(wrong) > 6 else ''}")


def check_tile_outline(block, arguments):
    die = block.getDieArea()
    core = block.getCoreArea()
    report("die_width_um", f"{microns(block, die.dx()):.3f}")
    report("die_height_um", f"{microns(block, die.dy()):.3f}")
    report("die_aspect", f"{die.dx() / die.dy():.4f}")
    report("core_width_um", f"{microns(block, core.dx()):.3f}")
    report("core_height_um", f"{microns(block, core.dy()):.3f}")
    aspect = core.dx() / core.dy()
    judge("core_aspect", f"{aspect:.4f}", f"{ASPECT} +-{100 * ASPECT_TOLERANCE:.0f}%",
          abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT)

    # Sum standard cells and taps, leave fillers and decaps out
    micron = block.getDbUnitsPerMicron()
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron / micron
        if master.getType() == "CORE_WELLTAP":
            areas["taps"] += area
        elif is_physical(master):
            areas["fill"] += area
        else:
            areas["cells"] += area
    core_area = core.dx() * core.dy() / micron / micron
    report("cell_area_um2", f"{areas['cells']:.1f}", "standard cells")
    report("tap_area_um2", f"{areas['taps']:.1f}", "taps")
    report("filler_area_um2", f"{areas['fill']:.1f}", "fill and decaps, left out")
    report("core_area_um2", f"{core_area:.1f}", "core box")
    print("layout_figures: note utilization counts standard cells and taps over the core box")
    utilization = (areas["cells"] + areas["taps"]) / core_area
    target = arguments.utilization
    band = arguments.utilization_band
    judge("utilization_pct", f"{100 * utilization:.2f}", f"{100 * target:.0f} +-{100 * band:.1f}",
          abs(utilization - target) <= band + 1e-9)


def check_tile_pins(block):
    shapes = signal_pins(block)
    unassigned = sorted(name for name in shapes if not any(group[1].search(name) for group in TILE_PIN_GROUPS))
    judge("pins_unassigned", len(unassigned), "0", not unassigned)
    show_wrong("pins_unassigned", unassigned)

    for group, pattern, side in TILE_PIN_GROUPS:
        names = sorted(name for name in shapes if pattern.search(name))
        wrong = [f"{name}:{edge_of(block, box)}" for name in names for box in shapes[name]
                 if edge_of(block, box) != side]
        item = f"pins_{group.replace(' ', '_')}"
        judge(item, f"{len(names) - len({entry.split(':')[0] for entry in wrong})}/{len(names)}",
              f"{side} edge", bool(names) and not wrong)
        show_wrong(item, wrong)

    # Measure the clock group's distance from the inner edge's middle
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    offsets = [abs(centre_x(box) - middle) for name in shapes if CLOCK_GROUP.search(name) for box in shapes[name]]
    band = CENTRE_BAND * microns(block, die.dx())
    if offsets:
        offset = microns(block, max(offsets))
        judge("clock_group_offset_um", f"{offset:.3f}", f"<= {band:.2f} (5% of width)", offset <= band)
    else:
        judge("clock_group_offset_um", "none", f"<= {band:.2f} (5% of width)", False)


def find_tiles(block):
    """Return the tile instances by (row, column), rows counted from the north."""
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    judge("tiles_placed", len([inst for inst in tiles if inst.isPlaced()]), str(TILE_COUNT),
          len(tiles) == TILE_COUNT and all(inst.isPlaced() for inst in tiles))
    if not tiles:
        return {}
    # Group the tiles into rows by the die's middle and into columns by x
    middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2
    columns = sorted({inst.getBBox().xMin() for inst in tiles})
    slots = {}
    for inst in tiles:
        box = inst.getBBox()
        slots[(0 if centre_y(box) > middle else 1, columns.index(box.xMin()))] = inst
    full = set(slots) == set(GRID) and len(tiles) == len(GRID)
    judge("tile_grid", f"{len({row for row, column in slots})} x {len(columns)}", "2 x 4, one tile a slot", full)
    return slots


def check_orientation(block, slots):
    expected = {0: "R0", 1: "MX"}
    wrong = [f"{inst.getName()}:{inst.getOrient()}" for (row, column), inst in sorted(slots.items())
             if inst.getOrient() != expected.get(row)]
    judge("tile_orientation", f"{len(slots) - len(wrong)}/{len(slots)}", "row 0 R0, row 1 MX",
          bool(slots) and not wrong)
    show_wrong("tile_orientation", wrong)

    # Check that each vertical port faces the channel and each local port the block edge
    wrong = []
    for (row, column), inst in sorted(slots.items()):
        box = inst.getBBox()
        vertical = inst.findITerm("vert_tx_valid")
        local = inst.findITerm("local_tx_valid")
        if vertical is None or local is None:
            wrong.append(f"{inst.getName()}:no_pins")
            continue
        inner, outer = vertical.getBBox(), local.getBBox()
        if row == 0:
            facing = inner.yMin() == box.yMin() and outer.yMax() == box.yMax()
        else:
            facing = inner.yMax() == box.yMax() and outer.yMin() == box.yMin()
        if not facing:
            wrong.append(inst.getName())
    judge("tile_ports_facing", f"{len(slots) - len(wrong)}/{len(slots)}", "vert to channel, local to edge",
          bool(slots) and not wrong)
    show_wrong("tile_ports_facing", wrong)


def check_channels(block, slots, limit):
    if set(slots) != set(GRID):
        judge("channels", "none", f"<= {limit}", False)
        return
    for row in (0, 1):
        for column in (0, 1, 2):
            west = slots[(row, column)].getBBox()
            east = slots[(row, column + 1)].getBBox()
            width = microns(block, east.xMin() - west.xMax())
            judge(f"channel_row{row}_col{column}_col{column + 1}_um", f"{width:.3f}", f"0 to {limit}",
                  0 <= width <= limit + 1e-9)
    for column in range(4):
        north = slots[(0, column)].getBBox()
        south = slots[(1, column)].getBBox()
        width = microns(block, north.yMin() - south.yMax())
        judge(f"channel_rows_col{column}_um", f"{width:.3f}", f"0 to {limit}", 0 <= width <= limit + 1e-9)

    die = block.getDieArea()
    root = microns(block, min(slots[(row, 0)].getBBox().xMin() for row in (0, 1)) - die.xMin())
    report("root_column_um", f"{root:.3f}", "about 26")
    report("strip_north_um", f"{microns(block, die.yMax() - max(inst.getBBox().yMax() for inst in slots.values())):.3f}",
           "about 4")
    report("strip_south_um", f"{microns(block, min(inst.getBBox().yMin() for inst in slots.values()) - die.yMin()):.3f}",
           "about 4")
    report("strip_east_um", f"{microns(block, die.xMax() - max(inst.getBBox().xMax() for inst in slots.values())):.3f}")


def buffered_tile(net, depth=12):
    """Return the tile instance that a net reaches through buffers, or None."""
    # The top's hold repair strings up to six hold buffers on a scan input
    # (F7), so the search follows twelve stages.
    previous = -1
    for _ in range(depth):
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName() == TILE_MASTER:
                return iterm.getInst()
        stages = [iterm for iterm in net.getITerms() if iterm.getInst().getId() != previous
                  and iterm.getInst().getMaster().getName().startswith(("BUF", "HB"))]
        if len(stages) != 1:
            return None
        stage = stages[0].getInst()
        previous = stage.getId()
        other = [term for term in stage.getITerms()
                 if term.isInputSignal() != stages[0].isInputSignal() and term.getNet() is not None
                 and term.getSigType() not in ("POWER", "GROUND")]
        if len(other) != 1:
            return None
        net = other[0].getNet()
    return None


def check_fabric_pins(block, slots):
    shapes = signal_pins(block)
    die = block.getDieArea()

    root = sorted(name for name in shapes if ROOT_PORTS.search(name))
    wrong = [f"{name}:{edge_of(block, box)}" for name in root for box in shapes[name] if edge_of(block, box) != "west"]
    judge("pins_root_west", f"{len(root) - len({entry.split(':')[0] for entry in wrong})}/{len(root)}", "west edge",
          bool(root) and not wrong)
    show_wrong("pins_root_west", wrong)

    # Check that the clock enters the channel between the rows
    if "clk" in shapes and set(slots) == set(GRID):
        low = max(slots[(1, column)].getBBox().yMax() for column in range(4))
        high = min(slots[(0, column)].getBBox().yMin() for column in range(4))
        y = centre_y(shapes["clk"][0])
        judge("clock_entry_y_um", f"{microns(block, y):.3f}",
              f"{microns(block, low):.3f} to {microns(block, high):.3f}", low <= y <= high)
        report("clock_entry_offset_um", f"{microns(block, y - (die.yMin() + die.yMax()) / 2):.3f}", "from the middle")
    else:
        judge("clock_entry_y_um", "none", "channel between rows", False)

    # Check each cluster and tile scan port over its own tile
    tile_ports = {}
    for name in shapes:
        cluster = CLUSTER_PORTS.match(name)
        scan = TILE_SCAN_PORTS.match(name)
        if cluster:
            tile_ports.setdefault("cluster", []).append((name, int(cluster.group(1))))
        elif scan and int(scan.group(2)) < 4 * TILE_COUNT:
            tile_ports.setdefault("tile_scan", []).append((name, int(scan.group(2)) // 4))
    for group in ("cluster", "tile_scan"):
        ports = sorted(tile_ports.get(group, []))
        wrong = []
        for name, tile in ports:
            row, column = tile // 4, tile % 4
            inst = slots.get((row, column))
            if inst is None:
                wrong.append(f"{name}:no_tile")
                continue
            box = inst.getBBox()
            side = "north" if row == 0 else "south"
            reached = buffered_tile(block.findBTerm(name).getNet())
            for pin in shapes[name]:
                if edge_of(block, pin) != side:
                    wrong.append(f"{name}:{edge_of(block, pin)}")
                elif not box.xMin() <= centre_x(pin) <= box.xMax():
                    wrong.append(f"{name}:beside")
            if reached is None or reached.getId() != inst.getId():
                wrong.append(f"{name}:reaches_{reached.getName() if reached else 'no_tile'}")
        judge(f"pins_{group}_over_tile", f"{len(ports) - len({entry.split(':')[0] for entry in wrong})}/{len(ports)}",
              "own tile's outer edge", bool(ports) and not wrong)
        show_wrong(f"pins_{group}_over_tile", wrong)

    known = set(root) | {name for ports in tile_ports.values() for name, tile in ports}
    unassigned = sorted(set(shapes) - known)
    judge("pins_unassigned", len(unassigned), "0", not unassigned)
    show_wrong("pins_unassigned", unassigned)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "fabric"), required=True)
    parser.add_argument("--db", required=True, help="database of any stage")
    parser.add_argument("--out", help="CSV of the figures")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--utilization-band", type=float, default=UTILIZATION_BAND)
    parser.add_argument("--channel-limit", type=float, default=CHANNEL_LIMIT_UM)
    arguments = parser.parse_args()

    design = "rtr_tile" if arguments.level == "tile" else "rtr_fabric"
    print(f"layout_figures: {design} from {arguments.db}")
    print(f"layout_figures: {'item':<28} {'value':<22} {'limit':<26} verdict")
    if not os.path.isfile(arguments.db):
        judge("database", "missing", arguments.db, False)
        finish(arguments.out)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != design:
        judge("database", block.getName() if block else "no block", design, False)
        finish(arguments.out)
    report("database", os.path.basename(arguments.db), design)

    # Judge the threshold voltage mix
    check_flavours(block, arguments.slvt_limit)

    if arguments.level == "tile":
        check_tile_outline(block, arguments)
        check_tile_pins(block)
    else:
        die = block.getDieArea()
        report("die_width_um", f"{microns(block, die.dx()):.3f}")
        report("die_height_um", f"{microns(block, die.dy()):.3f}")
        slots = find_tiles(block)
        check_orientation(block, slots)
        check_channels(block, slots, arguments.channel_limit)
        check_fabric_pins(block, slots)
    finish(arguments.out)


if __name__ == "__main__":
    main()
