#!/usr/bin/env python3
"""Scan chain table"""

import argparse
import csv
import re
import sys

TILE_NAME = re.compile(r"^(u_tile_r(\d)c(\d))/")


def fail(message):
    print(f"chain_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    """Return each chain's rows in order, checked for both ends and a whole length."""
    chains = {}
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            if reader.fieldnames != ["chain", "order", "instance", "inversions", "length"]:
                fail(f"{path} has the columns {reader.fieldnames}, not those of a chain list")
            for row in reader:
                chains.setdefault(int(row["chain"]), []).append(row)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not chains:
        fail(f"{path} holds no chains")

    for chain, rows in chains.items():
        rows.sort(key=lambda row: int(row["order"]))
        length = int(rows[0]["length"])
        orders = [int(row["order"]) for row in rows]
        if orders != list(range(length + 2)):
            fail(f"chain {chain} has {len(rows)} rows for a length of {length}")
        if rows[0]["instance"] != f"scan_in[{chain}]" or rows[-1]["instance"] != f"scan_out[{chain}]":
            fail(f"chain {chain} runs from {rows[0]['instance']} to {rows[-1]['instance']}")
        if any(int(row["length"]) != length for row in rows):
            fail(f"chain {chain} gives more than one length")
    return chains


def read_pin_edges(path):
    """Return the die edge and layer of every scan pin in a DEF."""
    edges = {}
    try:
        with open(path) as layout:
            text = layout.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not pins:
        fail(f"{path} has no die area or no pins section")
    left, bottom, right, top = (int(value) for value in die.groups())

    for block in pins.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if not name.startswith("scan_"):
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            fail(f"pin {name} in {path} has no layer or no placement")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edges[name] = f"{min(distances, key=distances.get)} {layer.group(1)}"
    return edges


def contents(rows):
    """Name the tile chain or the unit that a chain's flops belong to."""
    owners = set()
    for row in rows[1:-1]:
        match = TILE_NAME.match(row["instance"])
        owners.add(match.group(1) if match else "root")
    return sorted(owners)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list of the level (CSV)")
    parser.add_argument("--def", dest="layout", help="final DEF, for the edge and layer of each scan pin")
    parser.add_argument("--out", help="file for the table; standard output if not given")
    arguments = parser.parse_args()

    # Read the inputs
    print(f"chain_table: reading {arguments.chains}", file=sys.stderr)
    chains = read_chains(arguments.chains)
    edges = {}
    if arguments.layout:
        print(f"chain_table: reading the pins of {arguments.layout}", file=sys.stderr)
        edges = read_pin_edges(arguments.layout)

    # Build one row per chain
    rows = []
    for chain in sorted(chains):
        points = chains[chain]
        length = int(points[0]["length"])
        owners = contents(points)
        if len(owners) != 1:
            fail(f"chain {chain} holds flops of {' '.join(owners)}")
        owner = owners[0]
        tile = re.match(r"u_tile_r(\d)c(\d)", owner)
        if tile:
            owner = f"tile ({tile.group(1)}, {tile.group(2)}) chain {chain % 4}"
        inversions = int(points[-1]["inversions"])
        row = [str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``"]
        if edges:
            pins = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
            missing = [pin for pin in pins if pin not in edges]
            if missing:
                fail(f"the DEF has no pin {missing[0]}")
            row += [edges[pin] for pin in pins]
        row += [f"{length:,}", "yes" if inversions % 2 else "no", owner]
        rows.append(row)
    print(f"chain_table: {len(rows)} chains, {sum(int(chains[c][0]['length']) for c in chains):,} flops",
          file=sys.stderr)

    # Write a reStructuredText table
    header = ["chain", "scan in", "scan out"]
    if edges:
        header += ["in at", "out at"]
    header += ["flops", "inverts", "content"]
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/chain_table.py from {arguments.chains}; do not edit.", ""]
    lines += [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(table)
        print(f"chain_table: wrote {arguments.out}", file=sys.stderr)
    else:
        sys.stdout.write(table)


if __name__ == "__main__":
    main()
