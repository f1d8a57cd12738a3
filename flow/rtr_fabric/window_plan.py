#!/usr/bin/env python3
"""Hold buffers that the cluster inputs can spare"""

import argparse
import sys

# Delay of a BUFx2 in SLVT as a share of its delay in RVT or LVT
SLOW_SHARE = {"R": 18.3 / 28.8, "L": 18.3 / 22.4}
FAST_SHARE = {"R": 11.1 / 15.3, "L": 11.1 / 12.8}


def read_report(path):
    ports = {}
    registers = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("hold", "launch") and len(fields) == 4:
                inst, master, slack = fields[1], fields[2], float(fields[3])
                if inst not in registers or slack < registers[inst][1]:
                    registers[inst] = (master, slack)
            elif fields[0] == "open" and len(fields) == 2:
                ports[fields[1]] = None
            elif fields[0] == "port" and len(fields) in (4, 5):
                cells = {}
                for entry in (fields[4].split() if len(fields) == 5 else []):
                    inst, master, delay = entry.rsplit(":", 2)
                    cells[inst] = (master, float(delay))
                ports[fields[1]] = (float(fields[3]), cells)
            else:
                sys.exit(f"window_plan: FAIL unparsed line in {path}: {line!r}")
    if not ports:
        sys.exit(f"window_plan: FAIL {path} names no cluster input")
    return ports, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="setup report at SS")
    parser.add_argument("--fast", required=True, action="append", help="hold report at FF, one a mode")
    parser.add_argument("--margin", type=float, required=True, help="hold kept at FF after a removal, in ps")
    parser.add_argument("--swap-margin", type=float, required=True, help="hold kept at FF after a swap, in ps")
    parser.add_argument("--setup-goal", type=float, required=True,
                        help="setup at SS below which the input's remaining buffers go to SLVT, in ps")
    parser.add_argument("--launch-setup", type=float, required=True,
                        help="setup at SS that a register's launches keep after a swap to RVT, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slow, launches = read_report(args.slow)
    if not launches:
        sys.exit(f"window_plan: FAIL {args.slow} names no register of the top")
    fast_reports = [read_report(path) for path in args.fast]
    fasts = [ports for ports, _ in fast_reports]
    for fast in fasts:
        if set(fast) != set(slow):
            sys.exit("window_plan: FAIL the reports name different cluster inputs")

    # Remove the slowest hold buffers first on each input
    # Only the flow's own hold buffers outside the tiles qualify. A buffer's
    # delay is its largest on any of the fast paths, and every mode's hold
    # must keep the margin with all of the input's edits together.
    removed = []
    swaps = {}
    after = {}
    for port in sorted(slow):
        if slow[port] is None or any(fast[port] is None for fast in fasts):
            continue
        setup, slow_cells = slow[port]
        hold = min(fast[port][0] for fast in fasts)
        delays = {}
        for fast in fasts:
            for inst, (master, delay) in fast[port][1].items():
                if "/" not in inst and master.startswith("BUF"):
                    delays[inst] = (master, max(delay, delays.get(inst, ("", 0.0))[1]))
        spent = 0.0
        for inst in sorted(delays, key=lambda name: -delays[name][1]):
            if not inst.startswith("hold") or hold - spent - delays[inst][1] < args.margin:
                continue
            spent += delays[inst][1]
            removed.append(inst)
            setup += slow_cells.get(inst, ("", 0.0))[1]
            del delays[inst]

        # Swap the input's other buffers to SLVT where setup stays short
        # The shares are the kit's BUFx2 delays at a light load, SLVT over RVT
        # or LVT, at each corner. A swap keeps its own wires, so its delay is
        # known better than a removal's and it keeps a smaller margin.
        for inst in sorted(delays, key=lambda name: -slow_cells.get(name, ("", 0.0))[1]):
            if setup >= args.setup_goal:
                break
            master, fast_delay = delays[inst]
            flavour = master.rsplit("_", 1)[1]
            if flavour not in SLOW_SHARE or inst not in slow_cells:
                continue
            fast_cost = fast_delay * (1.0 - FAST_SHARE[flavour])
            if hold - spent - fast_cost < args.swap_margin:
                continue
            spent += fast_cost
            setup += slow_cells[inst][1] * (1.0 - SLOW_SHARE[flavour])
            swaps[inst] = master.rsplit("_", 1)[0] + "_SL"
        after[port] = setup

    # Slow the launch of the top's own hold misses
    # An LVT or SLVT register that starts a hold miss at FF in any mode goes
    # to RVT, whose longer clock-to-output gives 5 to 10 ps, where every
    # path it launches keeps the setup margin at SS.
    slowed = {}
    for _, misses in fast_reports:
        for inst, (master, hold) in sorted(misses.items()):
            flavour = master.rsplit("_", 1)[1]
            if flavour not in ("L", "SL") or inst not in launches:
                continue
            if launches[inst][1] >= args.launch_setup:
                slowed[inst] = master.rsplit("_", 1)[0] + "_R"
    unslowed = sorted({inst for _, misses in fast_reports for inst in misses} - set(slowed))
    swaps.update(slowed)

    with open(args.out, "w") as edits:
        edits.write("# Cluster input edits\n")
        edits.write("# Generated by flow/rtr_fabric/window_plan.py from single-corner reports\n\n")
        edits.write("# Remove the hold buffers that the inputs can spare\n")
        edits.write("set window_removals {\n")
        for inst in removed:
            edits.write(f"  {{{inst}}}\n")
        edits.write("}\n\n# Swap threshold voltages\n")
        edits.write(f"# {len(slowed)} of them slow a register that launches a hold miss at FF\n")
        for inst, master in sorted(swaps.items()):
            edits.write(f"replace_cell {{{inst}}} {master}\n")

    worst_before = min((slow[port][0] for port in slow if slow[port] is not None), default=0.0)
    worst_after = min(after.values(), default=0.0)
    print(f"window_plan: {len(removed)} hold buffers removed and {len(swaps)} buffers swapped to SLVT"
          f" on {len(after)} timed cluster inputs of {len(slow)}")
    print(f"window_plan: worst setup at SS {worst_before:.1f} ps before, about {worst_after:.1f} ps after")
    print(f"window_plan: {len(slowed)} registers of the top that launch a hold miss at FF go to RVT")
    for inst in unslowed:
        print(f"window_plan: note {inst} launches a hold miss at FF and keeps its threshold")


if __name__ == "__main__":
    main()
