#!/usr/bin/env python3
"""Cells of a finished layout by class"""

import argparse
import re
import sys

import odb

CLOCK_NAMES = re.compile(r"^(clkbuf|delaybuf|clkload|clkinv|cts)")
PORT_NAMES = re.compile(r"^(input|output)\d")
CLASSES = ["scan flops", "clock gates", "clock buffers", "hold buffers", "port buffers",
           "repair buffers", "logic", "taps"]



def classify(inst):
    master = inst.getMaster()
    kind = master.getType()
    cell = master.getName()
    name = inst.getName()
    if kind == "CORE_WELLTAP":
        return "taps"
    if kind == "CORE_SPACER":
        return None
    if cell.startswith(("SDF", "DFF")):
        return "scan flops"
    if cell.startswith("ICG"):
        return "clock gates"
    buffer = cell.startswith(("BUF", "INV", "CKINV", "HB"))
    driven_clock = any(iterm.isOutputSignal() and iterm.getNet() is not None
                       and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())
    if buffer and (driven_clock or CLOCK_NAMES.match(name)):
        return "clock buffers"
    if buffer and name.startswith("hold"):
        return "hold buffers"
    if buffer and PORT_NAMES.match(name):
        return "port buffers"
    if buffer and not name.startswith("_"):
        return "repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.db)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"cell_classes: FAIL {arguments.db} has no block")
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    counts = {name: 0 for name in CLASSES}
    areas = {name: 0.0 for name in CLASSES}
    for inst in block.getInsts():
        group = classify(inst)
        if group is None:
            continue
        master = inst.getMaster()
        counts[group] += 1
        areas[group] += master.getWidth() * master.getHeight() / micron / micron
    total_count = sum(counts.values())
    total_area = sum(areas.values())
    if not total_count:
        sys.exit(f"cell_classes: FAIL {arguments.db} has no cells")

    lines = [f"{'class':<16} {'cells':>7} {'area_um2':>10} {'area_pct':>9}"]
    for name in CLASSES:
        lines.append(f"{name:<16} {counts[name]:>7} {areas[name]:>10.1f} {100 * areas[name] / total_area:>8.1f}%")
    lines.append(f"{'all':<16} {total_count:>7} {total_area:>10.1f} {100.0:>8.1f}%")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as report:
            report.write(f"Cells of {arguments.db} by class, written by scripts/cell_classes.py\n\n{text}\n")


if __name__ == "__main__":
    main()
