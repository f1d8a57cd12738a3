#!/usr/bin/env python3
"""Layout faults for the layout figures"""

import argparse
import os
import sys

import odb


def move_pin(block, name, edge, along):
    """Put a port's pin on a die edge at a distance along it, in microns."""
    bterm = block.findBTerm(name)
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width, depth = min(box.getDX(), box.getDY()), max(box.getDX(), box.getDY())
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    position = int(along * micron)
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    if edge == "west":
        odb.dbBox_create(bpin, layer, die.xMin(), position - width // 2, die.xMin() + depth, position + width // 2)
    elif edge == "north":
        odb.dbBox_create(bpin, layer, position - width // 2, die.yMax() - depth, position + width // 2, die.yMax())
    else:
        odb.dbBox_create(bpin, layer, position - width // 2, die.yMin(), position + width // 2, die.yMin() + depth)
    bpin.setPlacementStatus("PLACED")
    print(f"layout_faults: {name} moved to the {edge} edge at {along} um")


def tile_faults(block):
    micron = block.getDbUnitsPerMicron()
    width = block.getDieArea().dx() / micron
    move_pin(block, "east_tx_valid", "north", width / 2 + 30)
    move_pin(block, "tile_row", "south", width / 2 + 20)
    odb.dbBPin_destroy(block.findBTerm("clk").getBPins()[0])
    print("layout_faults: clk has lost its pin shape")

    # Add a port that belongs to no pin group
    net = odb.dbNet_create(block, "spare_in")
    bterm = odb.dbBTerm_create(net, "spare_in")
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin_create(bterm)
    layer = block.getDataBase().getTech().findLayer("M4")
    odb.dbBox_create(bpin, layer, 0, 10000, 240, 10018)
    bpin.setPlacementStatus("PLACED")
    print("layout_faults: spare_in added on the west edge")

    # Lower the core's top edge by ten rows, which widens its aspect
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - 2700))
    print("layout_faults: core top lowered by 2.7 um")


def fabric_faults(block):
    micron = block.getDbUnitsPerMicron()
    tile = next(inst for inst in block.getInsts() if inst.getName() == "u_tile_r1c2")
    x, y = tile.getBBox().xMin(), tile.getBBox().yMin()
    tile.setPlacementStatus("PLACED")
    tile.setOrient("R0")
    tile.setLocation(x, y)
    print(f"layout_faults: {tile.getName()} turned to {tile.getOrient()}")
    move_pin(block, "clk", "west", 150.0)
    move_pin(block, "s_axis_tvalid", "north", 10.0)
    neighbour = next(inst for inst in block.getInsts() if inst.getName() == "u_tile_r0c1")
    move_pin(block, "cluster0_tx_valid", "north", (neighbour.getBBox().xMin() + neighbour.getBBox().xMax()) / 2 / micron)


def fabric_without_tiles(block):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "rtr_tile"]
    for inst in tiles:
        odb.dbInst_destroy(inst)
    print(f"layout_faults: removed {len(tiles)} tiles")


def fabric_missing_tile(block):
    tile = block.findInst("u_tile_r0c3")
    odb.dbInst_destroy(tile)
    print("layout_faults: removed u_tile_r0c3")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=("tile", "fabric", "missing-tile", "no-tiles"), required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    {"tile": tile_faults, "fabric": fabric_faults, "missing-tile": fabric_missing_tile,
     "no-tiles": fabric_without_tiles}[arguments.fault](block)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    odb.write_db(database, arguments.out)
    print(f"layout_faults: wrote {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
