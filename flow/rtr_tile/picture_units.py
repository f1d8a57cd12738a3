#!/usr/bin/env python3
"""Tile placement by unit"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import odb

FONT = "DejaVu-Sans"
PAPER = "#ffffff"
INK = "#000000"
OTHER = ("other", "clock tree, reset and scan", "#c8c8c8")
SPARE = ("spare", "spare cells, tied off", "#ff00ff")
UNITS = [
    ("u_east_buffer", "east input buffer", "#4e79a7"),
    ("u_west_buffer", "west input buffer", "#76b7b2"),
    ("u_vert_buffer", "vertical input buffer", "#59a14f"),
    ("u_local_buffer", "local input buffer", "#edc948"),
    ("u_switch_allocator", "switch allocator", "#b07aa1"),
    ("u_crossbar", "crossbar and output registers", "#e15759"),
    ("u_merge_unit", "merge unit", "#f28e2b"),
    ("u_register_node", "register node", "#9c755f"),
]
STRAPS = [("M5", "#000000", 0.35, "vertical"), ("M6", "#000000", 0.28, "horizontal"), ("M7", "#000000", 0.22, "vertical")]
PORT_SIDES = [
    (re.compile(r"^east_"), "east link"),
    (re.compile(r"^west_"), "west link"),
    (re.compile(r"^vert_"), "vertical link"),
    (re.compile(r"^local_"), "local port"),
]

# Registers named after the tile's own wires
# Flattening names a register after the wire that it drives, so the output
# registers of a unit carry tile-level names. The sum tags of the four
# buffers share one vector, in port order east, west, vert, local.
TILE_WIRES = [
    (r"(east|west|vert|local)_tx_\w+?", "u_crossbar"),
    (r"register_(valid|head|tag|op|addr|wdata)", "u_crossbar"),
    (r"answer_(valid|tag|data)", "u_register_node"),
    (r"local_fence", "u_register_node"),
    (r"link_source", "u_switch_allocator"),
    (r"east_rx_credit", "u_east_buffer"),
    (r"west_rx_credit", "u_west_buffer"),
    (r"vert_rx_credit", "u_vert_buffer"),
    (r"local_(rx_credit|vn0_drop)", "u_local_buffer"),
    (r"tile_rst_n", "other"),
]
TILE_REGISTERS = [(re.compile("^" + wire + r"(\\?\[|_reg$)"), unit) for wire, unit in TILE_WIRES]
SUM_TAG = re.compile(r"^sum_tag\\?\[(\d+)\\?\]")
SUM_TAG_PORTS = ["u_east_buffer", "u_west_buffer", "u_vert_buffer", "u_local_buffer"]
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|delaybuf_)")

# Data pins of registers and clock gates
# Scan and clock pins are left out, so the scan chain and the clock tree do
# not join units that only share a chain or a clock.
REGISTER_INPUTS = {"D", "ENA"}


class PictureError(Exception):
    pass


def say(text):
    print(f"picture_units: {text}", flush=True)


def register_unit(name, sum_tag_width):
    for prefix, label, colour in UNITS:
        if name.startswith(prefix + "."):
            return prefix
    if name.startswith("u_reset_pipe."):
        return "other"
    for pattern, unit in TILE_REGISTERS:
        if pattern.search(name):
            return unit
    match = SUM_TAG.match(name)
    if match and sum_tag_width:
        return SUM_TAG_PORTS[int(match.group(1)) // sum_tag_width]
    return None


def net_unit(net):
    if net is None:
        return None
    for prefix, label, colour in UNITS:
        if net.getName().startswith(prefix + "."):
            return prefix
    return None


def is_register(inst):
    master = inst.getMaster()
    return master.isSequential() or master.getName().startswith("ICG")


def data_pins(inst):
    """Return the input and output signal pins that carry data."""
    inputs, outputs = [], []
    register = is_register(inst)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        mterm = iterm.getMTerm()
        if net is None or mterm.getSigType() != "SIGNAL" or net.getSigType() != "SIGNAL":
            continue
        if iterm.isInputSignal():
            if not register or mterm.getName() in REGISTER_INPUTS:
                inputs.append(net)
        elif iterm.isOutputSignal():
            outputs.append(net)
    return inputs, outputs


def nearest_units(cells, seeds, pins, downstream):
    """Give each cell the unit of the nearest seed, walking one way."""
    unit_of, distance = {}, {}
    queue = collections.deque()
    for inst, unit in seeds.items():
        unit_of[inst] = unit
        distance[inst] = 0
        queue.append(inst)
    while queue:
        inst = queue.popleft()
        inputs, outputs = pins[inst]
        if downstream:
            neighbours = [iterm.getInst() for net in inputs for iterm in net.getITerms() if iterm.isOutputSignal()]
        else:
            neighbours = [iterm.getInst() for net in outputs for iterm in net.getITerms() if iterm.isInputSignal()]
        for other in neighbours:
            if other in pins and other not in unit_of and not is_register(other):
                unit_of[other] = unit_of[inst]
                distance[other] = distance[inst] + 1
                queue.append(other)
    return unit_of, distance


def assign_units(block):
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    if not cells:
        raise PictureError("the database holds no standard cells")
    pins = {inst: data_pins(inst) for inst in cells}

    # Seed with the named registers
    sum_tags = [inst for inst in cells if SUM_TAG.match(inst.getName())]
    sum_tag_width = len(sum_tags) // len(SUM_TAG_PORTS)
    seeds, unnamed = {}, []
    for inst in cells:
        if CLOCK_NAMES.match(inst.getName()) or inst.getName().startswith("spare_"):
            continue
        unit = register_unit(inst.getName(), sum_tag_width)
        if unit is None:
            inputs, outputs = pins[inst]
            unit = next((net_unit(net) for net in outputs if net_unit(net)), None)
        if unit is not None:
            seeds[inst] = unit
        elif is_register(inst):
            unnamed.append(inst.getName())
    if unnamed:
        raise PictureError(f"registers without a unit: {len(unnamed)}, first {unnamed[0]}")
    missing = [prefix for prefix, label, colour in UNITS if prefix not in seeds.values()]
    if missing:
        raise PictureError(f"no register or named net of {', '.join(missing)}")
    say(f"{len(seeds)} of {len(cells)} cells named by unit")

    # Give the rest the unit of the nearest register
    # A cell as near to a register that it feeds as to one that feeds it
    # takes the unit of the register that it feeds.
    fed, fed_distance = nearest_units(cells, seeds, pins, downstream=True)
    feeding, feeding_distance = nearest_units(cells, seeds, pins, downstream=False)
    unit_of = {}
    for inst in cells:
        if inst.getName().startswith("spare_"):
            unit_of[inst] = "spare"
        elif CLOCK_NAMES.match(inst.getName()):
            unit_of[inst] = "other"
        elif inst in fed and (inst not in feeding or fed_distance[inst] <= feeding_distance[inst]):
            unit_of[inst] = fed[inst]
        elif inst in feeding:
            unit_of[inst] = feeding[inst]
        else:
            unit_of[inst] = "other"
    return unit_of


def straps(block):
    """Return the power straps on M5 to M7 by layer."""
    found = collections.defaultdict(list)
    layers = {layer for layer, colour, opacity, direction in STRAPS}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in layers:
                    continue
                found[wire.getTechLayer().getName()].append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    for layer in layers:
        if not found[layer]:
            raise PictureError(f"no {layer} power straps")
    return found


def port_pins(block):
    """Return the pin boxes of each link and port."""
    found = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((label for pattern, label in PORT_SIDES if pattern.search(bterm.getName())), "control")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                found[side].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for pattern, label in PORT_SIDES:
        if not found[label]:
            raise PictureError(f"no pins of the {label}")
    return found


def draw(block, unit_of, out_path, width_px):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_width = (die.xMax() - die.xMin()) / micron
    die_height = (die.yMax() - die.yMin()) / micron

    # Lay out the die, the pin labels and the legend
    margin = 44
    legend_width = 330
    scale = (width_px - 2 * margin - legend_width) / die_width
    map_width = round(die_width * scale)
    map_height = round(die_height * scale)
    width = 2 * margin + map_width + legend_width
    height = max(2 * margin + map_height + 24, 560)

    def x_of(value):
        return margin + (value - die.xMin()) / micron * scale

    def y_of(value):
        return margin + map_height - (value - die.yMin()) / micron * scale

    def box_of(x_min, y_min, x_max, y_max, least=0.0):
        left, right = x_of(x_min), x_of(x_max)
        top, bottom = y_of(y_max), y_of(y_min)
        if right - left < least:
            centre = (left + right) / 2
            left, right = centre - least / 2, centre + least / 2
        if bottom - top < least:
            centre = (top + bottom) / 2
            top, bottom = centre - least / 2, centre + least / 2
        return f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"

    commands = [f"viewbox 0 0 {width} {height}", "stroke-antialias 0", "stroke none",
                f"fill {PAPER}", f"rectangle 0,0 {width},{height}"]

    # Draw the cells by unit
    colours = {prefix: colour for prefix, label, colour in UNITS}
    colours["other"] = OTHER[2]
    colours["spare"] = SPARE[2]
    by_unit = collections.defaultdict(list)
    for inst, unit in unit_of.items():
        by_unit[unit].append(inst)
    for unit, insts in by_unit.items():
        if unit == "spare":
            continue
        commands.append(f"fill {colours[unit]}")
        for inst in insts:
            box = inst.getBBox()
            commands.append(box_of(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Draw the power straps over the cells
    found = straps(block)
    for layer, colour, opacity, direction in STRAPS:
        commands.append(f"fill {colour} fill-opacity {opacity}")
        for wire in found[layer]:
            commands.append(box_of(*wire, least=1.0))
    commands.append("fill-opacity 1")

    # Draw the spare cells over the straps
    commands.append(f"fill {colours['spare']}")
    for inst in by_unit["spare"]:
        box = inst.getBBox()
        commands.append(box_of(box.xMin(), box.yMin(), box.xMax(), box.yMax(), least=2.0))

    # Draw the die and the pins
    commands += ["fill none", "stroke #808080", "stroke-width 1",
                 f"rectangle {margin - 0.5:.1f},{margin - 0.5:.1f} {margin + map_width + 0.5:.1f},{margin + map_height + 0.5:.1f}",
                 "stroke none", f"fill {INK}"]
    pins = port_pins(block)
    for side, boxes in pins.items():
        for box in boxes:
            commands.append(box_of(*box, least=5.0))

    # Label each port beside its pins
    labels = []
    for side, boxes in pins.items():
        if side == "control":
            continue
        x = sum(x_of((box[0] + box[2]) / 2) for box in boxes) / len(boxes)
        y = sum(y_of((box[1] + box[3]) / 2) for box in boxes) / len(boxes)
        if x < margin + 2:
            labels.append((margin - 14, y + 4 * len(side), 270, side))
        elif x > margin + map_width - 2:
            labels.append((margin + map_width + 26, y - 4 * len(side), 90, side))
        elif y < margin + 2:
            labels.append((x - 3.6 * len(side), margin - 12, 0, side))
        else:
            labels.append((x - 3.6 * len(side), margin + map_height + 26, 0, side))

    # Draw the legend
    legend_left = 2 * margin + map_width + 10
    row = margin + 8
    counts = collections.Counter(unit_of.values())
    legend = UNITS + [OTHER] + ([SPARE] if counts["spare"] else [])
    text = [(legend_left, row, 0, f"{block.getName()}, {die_width:.1f} x {die_height:.1f} um", 15)]
    row += 26
    text.append((legend_left, row, 0, "Cells by unit", 15))
    row += 16
    for prefix, label, colour in legend:
        commands += [f"fill {colour}", f"rectangle {legend_left},{row} {legend_left + 22},{row + 16}"]
        if prefix in ("other", "spare"):
            name, detail = label, f"{counts[prefix]:,} cells"
        else:
            name, detail = prefix, f"{label}, {counts[prefix]:,} cells"
        text.append((legend_left + 30, row + 8, 0, name, 13))
        text.append((legend_left + 30, row + 23, 0, detail, 11))
        row += 36
    row += 8
    text.append((legend_left, row, 0, "Power straps", 15))
    row += 16
    for layer, colour, opacity, direction in STRAPS:
        strap = found[layer][0]
        thickness = max(1.0, min(strap[2] - strap[0], strap[3] - strap[1]) / micron * scale)
        if direction == "vertical":
            swatch = (legend_left + 11 - thickness / 2, row, legend_left + 11 + thickness / 2, row + 16)
        else:
            swatch = (legend_left, row + 8 - thickness / 2, legend_left + 22, row + 8 + thickness / 2)
        commands += [f"fill {colour} fill-opacity {opacity}",
                     "rectangle {:.1f},{:.1f} {:.1f},{:.1f}".format(*swatch), "fill-opacity 1"]
        text.append((legend_left + 30, row + 12, 0, f"{layer} VDD and VSS, {direction}", 13))
        row += 22
    row += 14
    for line in ("Black marks are pins. Logic cells take the unit",
                 "of the nearest register that they feed or that",
                 "feeds them. Fillers, decaps and taps are not drawn."):
        text.append((legend_left, row, 0, line, 11))
        row += 15

    # Draw a scale bar of 10 um
    bar = 10 * scale
    bar_top = margin + map_height + 30
    commands += [f"fill {INK}", f"rectangle {margin},{bar_top} {margin + bar:.1f},{bar_top + 3}"]
    text.append((margin, bar_top + 17, 0, "10 um", 11))

    for x, y, angle, label in labels:
        text.append((x, y, angle, label, 13))
    for x, y, angle, label, size in text:
        escaped = label.replace("'", "\\'")
        commands += ["push graphic-context", f"font '{FONT}'", f"font-size {size}", f"fill {INK}",
                     f"translate {x:.1f},{y:.1f}", f"rotate {angle}", f"text 0,0 '{escaped}'", "pop graphic-context"]

    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "units.mvg")
        with open(script, "w") as output:
            output.write("\n".join(commands) + "\n")
        result = subprocess.run(["convert", "MVG:" + script, "-depth", "8", "PNG24:" + out_path], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(out_path):
            raise PictureError(f"convert failed: {result.stderr.strip()}")
    say(f"wrote {out_path}, {width} x {height} px")
    for prefix, label, colour in legend:
        say(f"{prefix:20s} {counts[prefix]:6d} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.db):
            raise PictureError(f"{arguments.db} is missing")
        say(f"reading {arguments.db}")
        database = odb.dbDatabase.create()
        odb.read_db(database, arguments.db)
        block = database.getChip().getBlock() if database.getChip() else None
        if block is None:
            raise PictureError(f"{arguments.db} holds no block")
        if block.getName() != "rtr_tile":
            raise PictureError(f"{arguments.db} holds {block.getName()}, not rtr_tile")
        unit_of = assign_units(block)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        draw(block, unit_of, arguments.out, arguments.width)
    except PictureError as error:
        say(f"FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
