#!/usr/bin/env python3
"""Cluster input windows of the top, tile by tile, from a sign-off timing run.

Reads the slack tables (sta.tsv) that the sign-off command's timing check
leaves for each corner of a mode, and prints for each tile the worst setup
slack at SS and hold slack at FF of the cluster inputs that enter it, and the
least sum of the two on one port, which no clock offset between the root and
the tile can change. It judges nothing: the figures are for the run records.
"""

import argparse
import collections
import pathlib
import sys


def slacks(table, kind):
    """{(start, end): slack in ps} of one kind (max or min) from an sta.tsv."""
    found = {}
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                raise SystemExit(f"cluster_windows: short slack line in {table}: {line.strip()}")
            found[(fields[6], fields[5])] = float(fields[4]) * 1000.0
    if not found:
        raise SystemExit(f"cluster_windows: no {kind} slack in {table}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode_folder", help="a sign-off timing folder of one mode, holding SS/ and FF/")
    args = parser.parse_args()
    folder = pathlib.Path(args.mode_folder)
    setup = slacks(folder / "SS" / "sta.tsv", "max")
    hold = slacks(folder / "FF" / "sta.tsv", "min")
    tiles = collections.defaultdict(lambda: {"setup": None, "hold": None, "sum": None, "ports": 0})
    for (start, end), value in hold.items():
        if not start.startswith("cluster") or not end.startswith("u_tile_"):
            continue
        tile = tiles[end.split("/")[0]]
        tile["ports"] += 1
        tile["hold"] = value if tile["hold"] is None else min(tile["hold"], value)
        if (start, end) in setup:
            both = setup[(start, end)] + value
            tile["sum"] = both if tile["sum"] is None else min(tile["sum"], both)
    for (start, end), value in setup.items():
        if start.startswith("cluster") and end.startswith("u_tile_"):
            tile = tiles[end.split("/")[0]]
            tile["setup"] = value if tile["setup"] is None else min(tile["setup"], value)
    if len(tiles) != 8:
        raise SystemExit(f"cluster_windows: found cluster inputs into {len(tiles)} tiles, expected 8")
    print(f"{'tile':<12} {'ports':>6} {'setup SS ps':>12} {'hold FF ps':>11} {'least sum ps':>13}")
    for name in sorted(tiles):
        tile = tiles[name]
        if None in (tile["setup"], tile["hold"], tile["sum"]):
            raise SystemExit(f"cluster_windows: {name} lacks a setup or a hold figure")
        print(f"{name:<12} {tile['ports']:>6} {tile['setup']:>12.1f} {tile['hold']:>11.1f} {tile['sum']:>13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
