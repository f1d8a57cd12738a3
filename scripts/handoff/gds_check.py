#!/usr/bin/env python3
"""GDS read-back of the fabric"""

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds_check: FAIL {message}", flush=True)
    sys.exit(1)


def lef_size(path, macro):
    """Return a macro's SIZE from a LEF file, in microns."""
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {macro}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not match:
        fail(f"{path} gives no size for {macro}")
    return float(match.group(1)), float(match.group(2))


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--block", required=True, help="hardened block placed in the top")
    parser.add_argument("--copies", type=int, required=True, help="expected placements of the block")
    parser.add_argument("--block-lef", required=True, help="the block's LEF, for its size")
    arguments = parser.parse_args()

    # Read the layout
    if not os.path.exists(arguments.gds) or os.path.getsize(arguments.gds) == 0:
        fail(f"{arguments.gds} is missing or empty")
    print(f"gds_check: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds} does not read: {error}")

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"the top cells are {tops}, expected {arguments.top} alone")
    top = layout.top_cell()
    box = top.dbbox()
    print(f"gds_check: top cell {top.name}, {box.width():.3f} by {box.height():.3f} um, "
          f"{layout.cells()} cells", flush=True)

    # Check that the block is placed with its own layout
    # A block streamed without its GDS is an empty cell or one with its
    # outline alone, so its wiring and every cell below it must hold shapes.
    block = layout.cell(arguments.block)
    if block is None:
        fail(f"{arguments.gds} has no cell {arguments.block}")
    copies = sum(inst.size() for inst in top.each_inst() if inst.cell.name == arguments.block)
    if copies != arguments.copies:
        fail(f"{arguments.top} places {arguments.block} {copies} times, expected {arguments.copies}")
    wiring = own_shapes(layout, block)
    below = [layout.cell(index) for index in block.called_cells()]
    hollow = [cell.name for cell in below if own_shapes(layout, cell) == 0]
    if wiring < 1000 or not below or hollow:
        fail(f"{arguments.block} holds {wiring} shapes of its own and {len(below)} cells below it, "
             f"{len(hollow)} of them without shapes, such as {hollow[:3]}")
    width, height = lef_size(arguments.block_lef, arguments.block)
    block_box = block.dbbox()
    if abs(block_box.width() - width) > 0.01 or abs(block_box.height() - height) > 0.01:
        fail(f"{arguments.block} is {block_box.width():.3f} by {block_box.height():.3f} um, "
             f"its LEF {width:.3f} by {height:.3f} um")
    print(f"gds_check: {arguments.block} placed {copies} times, {block_box.width():.3f} by "
          f"{block_box.height():.3f} um as in its LEF, {wiring} shapes of its own and {len(below)} cells below it",
          flush=True)

    # Check every other cell for shapes
    hollow = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
              and own_shapes(layout, cell) == 0]
    if hollow:
        fail(f"{len(hollow)} cells hold no shapes, such as {hollow[:3]}")
    print(f"gds_check: every one of the {layout.cells()} cells holds shapes", flush=True)


if __name__ == "__main__":
    main()
