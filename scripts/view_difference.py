#!/usr/bin/env python3
"""Difference of the tile's views from flat timing at the cluster ports"""

import argparse
import sys


def read(path):
    slacks = {}
    try:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"view_difference: FAIL unparsed line in {path}: {line!r}")
                slacks[fields[0]] = float(fields[2])
    except OSError as error:
        sys.exit(f"view_difference: FAIL {error}")
    if not slacks:
        sys.exit(f"view_difference: FAIL {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CHECK", "FLAT", "VIEWS"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [f"{'check':<10} {'ports':>6} {'flat_worst':>11} {'views_worst':>12} {'optimistic_max':>15} {'pessimistic_max':>16}"]
    for check, flat_path, views_path in arguments.pair:
        flat = read(flat_path)
        views = read(views_path)
        if set(flat) != set(views):
            sys.exit(f"view_difference: FAIL {flat_path} and {views_path} name different ports")
        differences = [views[port] - flat[port] for port in flat]
        lines.append(f"{check:<10} {len(flat):>6} {min(flat.values()):>11.2f} {min(views.values()):>12.2f}"
                     f" {max(0.0, max(differences)):>15.2f} {max(0.0, -min(differences)):>16.2f}")
    text = "\n".join(lines)
    print(text)
    with open(arguments.out, "w") as report:
        report.write("Cluster port slacks through the tile's views against flat timing, in ps\n"
                     "written by scripts/view_difference.py; optimistic is views above flat\n\n" + text + "\n")


if __name__ == "__main__":
    main()
