#!/usr/bin/env python3
"""Scan chain list"""

# Run inside OpenROAD: openroad -python -exit scripts/scan_chains.py --db X.odb --out Y.csv

import argparse
import csv
import os
import re
import sys

import odb

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
TILE_PREFIX = "u_tile_r"


def plain(name):
    """Return a database name as the netlist spells it, without escapes."""
    return name.replace("\\", "")


def tied_spare(inst):
    """Return whether a spare flop has its clock and data tied low and its output open."""
    if not inst.getName().startswith("spare_"):
        return False
    for pin in ("CLK", "D"):
        net = inst.findITerm(pin).getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getType() != "CORE_TIELOW":
            return False
    return inst.findITerm("QN").getNet() is None


def pass_through(master_name):
    """Return the inversion of a buffer or inverter, or None for any other cell."""
    if master_name.startswith(INVERTERS):
        return 1
    if master_name.startswith(BUFFERS):
        return 0
    return None


def loads(net, inversions):
    """Yield the loads behind a net's buffers and inverters, with the inversions on the way.

    A load is an output port, a pin of a hardened block or a scan input (SI).
    """
    stack = [(net, inversions)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                yield bterm, inversions
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            inversion = pass_through(master.getName())
            if master.isBlock() or iterm.getMTerm().getName() == "SI":
                yield iterm, inversions
            elif inversion is not None:
                output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
                stack.append((output.getNet(), inversions + inversion))


def read_tile_chains(path):
    """Return each tile chain's flops with their inversions, and its total inversions."""
    chains = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            chain = chains.setdefault(int(row["chain"]), {"flops": [], "inversions": 0})
            order = int(row["order"])
            if order == int(row["length"]) + 1:
                chain["inversions"] = int(row["inversions"])
            elif order > 0:
                chain["flops"].append((row["instance"], int(row["inversions"])))
    return chains


def trace(block, chain, tile_chains, problems):
    """Follow one chain from its scan_in pin to its scan_out pin."""
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    points = [(scan_in, 0)]
    flops = []
    tiles = []
    ends = list(loads(block.findBTerm(scan_in).getNet(), 0))
    while True:
        steps = [(end, inversions) for end, inversions in ends
                 if isinstance(end, odb.dbITerm) and
                 (end.getMTerm().getName() == "SI" or end.getMTerm().getName().startswith("scan_in["))]
        outputs = [(end, inversions) for end, inversions in ends
                   if isinstance(end, odb.dbBTerm) and end.getName().startswith("scan_out[")]

        # Stop at the chain's own scan_out pin
        if not steps and len(outputs) == 1 and outputs[0][0].getName() == scan_out:
            points.append((scan_out, outputs[0][1]))
            return points, flops, tiles
        if len(steps) != 1 or outputs:
            reached = [end.getName() for end, _ in outputs]
            reached += [plain(f"{end.getInst().getName()}/{end.getMTerm().getName()}") for end, _ in steps]
            problems.append(f"chain {chain} after {len(points) - 1} flops reaches {len(reached)} scan pins: {' '.join(reached[:4])}")
            return None

        # Step into a hardened tile along its own chain
        iterm, inversions = steps[0]
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            tile_chain = int(re.match(r"scan_in\[(\d+)\]", iterm.getMTerm().getName()).group(1))
            if tile_chains is None or tile_chain not in tile_chains:
                problems.append(f"chain {chain} enters {inst.getName()} chain {tile_chain}, which the tile chain list lacks")
                return None
            if (inst.getName(), tile_chain) in tiles:
                problems.append(f"chain {chain} enters {inst.getName()} chain {tile_chain} twice")
                return None
            tiles.append((inst.getName(), tile_chain))
            for name, tile_inversions in tile_chains[tile_chain]["flops"]:
                points.append((f"{inst.getName()}/{name}", inversions + tile_inversions))
            exit_pin = inst.findITerm(f"scan_out[{tile_chain}]")
            ends = list(loads(exit_pin.getNet(), inversions + tile_chains[tile_chain]["inversions"]))
            continue

        # Step through one scan flop, whose QN inverts
        if inst.getName() in flops:
            problems.append(f"chain {chain} meets {plain(inst.getName())} twice")
            return None
        flops.append(inst.getName())
        points.append((inst.getName(), inversions + 1))
        ends = list(loads(inst.findITerm("QN").getNet(), inversions + 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed or final database")
    parser.add_argument("--out", required=True, help="chain list to write (CSV)")
    parser.add_argument("--tile-chains", help="the tile's chain list, for a level that holds tiles")
    arguments = parser.parse_args()

    # Remove a stale list first, so that a failed run leaves none behind
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    print(f"scan_chains: reading {arguments.db}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    tile_chains = read_tile_chains(arguments.tile_chains) if arguments.tile_chains else None

    # Count the scan flops and the flops that no chain can reach
    problems = []
    scan_flops = set()
    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("SDFH"):
            scan_flops.add(inst.getName())
        elif master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG"):
            if tied_spare(inst):
                spares += 1
            else:
                problems.append(f"{plain(inst.getName())} ({master.getName()}) is no scan flop")
    tiles = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock())
    print(f"scan_chains: {len(scan_flops)} scan flops of the block's own, {spares} tied spare flops on no chain, "
          f"{len(tiles)} tiles")

    # Trace every chain
    chains = sorted(int(re.match(r"scan_in\[(\d+)\]", bterm.getName()).group(1))
                    for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    rows = []
    on_chains = set()
    entered = set()
    for chain in chains:
        traced = trace(block, chain, tile_chains, problems)
        if traced is None:
            continue
        points, flops, tile_steps = traced
        length = len(points) - 2
        on_chains.update(flops)
        entered.update(tile_steps)
        inversions = points[-1][1]
        kind = "inverting" if inversions % 2 else "not inverting"
        through = f", through {' '.join(f'{name}:{tile_chain}' for name, tile_chain in tile_steps)}" if tile_steps else ""

        # Hold the fabric's chains to tile t's chain k on chain 4t+k
        expected = []
        if tiles and chain < 4 * len(tiles):
            expected = [(f"{TILE_PREFIX}{chain // 16}c{chain // 4 % 4}", chain % 4)]
        if tiles and tile_steps != expected:
            problems.append(f"chain {chain} runs through tile chains {tile_steps}, expected {expected}")
        print(f"scan_chains: chain {chain} has {length} flops, {inversions} inversions, {kind}{through}")
        for order, (name, point_inversions) in enumerate(points):
            rows.append((chain, order, name, point_inversions, length))

    # Check that every flop and every tile chain is used exactly once
    # A broken chain leaves its flops unreached, so this waits for sound chains.
    missed = sorted(scan_flops - on_chains)
    if missed and not problems:
        problems.append(f"{len(missed)} scan flops on no chain, such as {' '.join(plain(name) for name in missed[:3])}")
    if tiles and not problems:
        tile_chain_count = len(tile_chains) if tile_chains else 0
        unused = [f"{name}:{chain}" for name in tiles for chain in range(tile_chain_count) if (name, chain) not in entered]
        if unused:
            problems.append(f"{len(unused)} tile chains on no chain of the level, such as {unused[:3]}")

    if problems:
        for problem in problems:
            print(f"scan_chains: ERROR {problem}")
        print("scan_chains: FAIL, no list written")
        sys.exit(1)

    # Write the list
    with open(arguments.out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(("chain", "order", "instance", "inversions", "length"))
        for chain, order, name, point_inversions, length in rows:
            writer.writerow((chain, order, plain(name), point_inversions, length))
    print(f"scan_chains: wrote {len(chains)} chains to {arguments.out}")


if __name__ == "__main__":
    main()
