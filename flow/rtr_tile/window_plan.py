#!/usr/bin/env python3
"""Port window edits from single-corner reports"""

import argparse
import fnmatch
import re
import sys

FASTER = {"R": "L", "L": "SL"}
SLOWER = {"SL": "L", "L": "R"}

# Share of a cell's delay that one step of threshold voltage changes, taken
# low for the gain and high for the cost
GAIN = {("R", "L"): 0.18, ("L", "SL"): 0.12, ("L", "R"): 0.18, ("SL", "L"): 0.12}
COST = {("R", "L"): 0.40, ("L", "SL"): 0.35, ("L", "R"): 0.45, ("SL", "L"): 0.40}

# Fast-corner delay as a share of the slow-corner delay
FAST_SHARE = 0.45

# Hold gained at FF and setup lost at SS by a scan flop in RVT in place of
# LVT, as capture and as launch register
FLOP = ("SDFHx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_R")
FLOP_CAPTURE_GAIN = 7.0
FLOP_CAPTURE_COST = 10.0
FLOP_LAUNCH_GAIN = 6.0
FLOP_LAUNCH_COST = 28.0

# Delay of the hold buffer at each corner, with margin
BUFFER = "BUFx2_ASAP7_75t_R"
BUFFER_FAST = 10.0
BUFFER_SLOW = 34.0

# The SLVT buffer gives less hold for much less setup (11 against 18 ps at a
# light load), for an endpoint whose own setup cannot pay for the RVT one.
# At a scan flop's data pin on T16 it took 12.8 ps of setup at SS and gave
# 6.8 ps of hold at FF, timed in window.tcl's sessions.
SHORT_BUFFER = "BUFx2_ASAP7_75t_SL"
SHORT_BUFFER_FAST = 6.0
SHORT_BUFFER_SLOW = 15.0

DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFF*", "DHL*", "DLL*", "TIE*"]


def read_report(path):
    inputs = {}
    pins = {}
    paths = []
    worst = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "pin":
                name, master, late, early = fields[1:5]
                pins[name] = (master, float(late), float(early))
            elif fields[0] == "input":
                inputs[fields[1]] = float(fields[2])
            elif fields[0] == "path":
                cells = []
                for entry in (fields[4].split() if len(fields) > 4 else []):
                    inst, master, delay, pin, entered = entry.split(":", 4)
                    cells.append((inst, master, float(delay), pin, entered))
                paths.append((fields[2], float(fields[3]), cells))
            else:
                sys.exit(f"window_plan: FAIL unparsed line in {path}: {line!r}")
    if set(worst) != {"max", "min"}:
        sys.exit(f"window_plan: FAIL {path} has no worst slacks")
    return pins, inputs, paths, worst


def read_trials(path):
    """Timer figures of each tried swap: endpoint and affected pins' slacks"""
    trials = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "trial" or len(fields) != 8:
                sys.exit(f"window_plan: FAIL unparsed line in {path}: {line!r}")
            figures = [float(value) if value != "INF" else 1e9 for value in fields[4:]]
            trials.setdefault(fields[3], []).append((fields[1], fields[2], *figures))
    return trials


def merge_fast_trials(reports):
    """Each tried swap's worst hold figures over the fast reports"""
    merged = {}
    for report in reports:
        for endpoint, entries in report.items():
            for inst, master, _, early, _, affected_early in entries:
                key = (endpoint, inst, master)
                old = merged.get(key, (1e9, 1e9, 0))
                merged[key] = (min(old[0], early), min(old[1], affected_early), old[2] + 1)
    # Keep only swaps tried in every fast report
    return {key: value[:2] for key, value in merged.items() if value[2] == len(reports)}


def flavour(master):
    found = re.match(r"(.*_ASAP7_75t_)(R|L|SL)$", master)
    return (found.group(1), found.group(2)) if found else (None, None)


def swappable(master, step):
    stem, vt = flavour(master)
    if stem is None or vt not in step:
        return None
    if any(fnmatch.fnmatch(master, pattern) for pattern in DONT_USE):
        return None
    return stem + step[vt], (vt, step[vt])


def swap_cells(cells, need, step, room, taken, swaps, margin, lost, share):
    """Swap cells of a path, longest first, until the estimate covers the need"""
    gained = 0.0
    for inst, master, delay, pin, entered in sorted(cells, key=lambda cell: -cell[2]):
        if gained >= need:
            break
        if inst in swaps or inst not in room:
            continue
        found = swappable(master, step)
        if found is None:
            continue
        target, change = found
        cost = COST[change] * delay * share
        if room[inst] - taken.get(inst, 0.0) - lost - cost < margin:
            continue
        swaps[inst] = target
        taken[inst] = taken.get(inst, 0.0) + cost
        lost += cost
        gained += GAIN[change] * delay
    return gained, lost


def write_candidates(args, slow_paths, fast_paths, slow_pins):
    """Swaps to try on the timer: faster cells on setup misses, slower cells,
    an RVT capture flop and a faster capture clock driver on hold misses"""
    lines = []
    for endpoint, slack, cells in slow_paths:
        if args.margin - slack > 0:
            for inst, master, _, _, _ in cells:
                found = swappable(master, FASTER)
                if found:
                    lines.append((inst, found[0], endpoint))
    for endpoint, slack, cells in fast_paths:
        if args.hold_margin - slack <= 0 or not cells:
            continue
        for inst, master, _, _, _ in cells:
            found = swappable(master, SLOWER)
            if found:
                lines.append((inst, found[0], endpoint))
        capture = endpoint.rsplit("/", 1)[0] if "/" in endpoint else None
        if capture in slow_pins and slow_pins[capture][0] == FLOP[0]:
            lines.append((capture, FLOP[1], endpoint))
        if capture is not None:
            lines.append(("clock", "-", endpoint))
    with open(args.candidates, "w") as out:
        for line in dict.fromkeys(lines):
            out.write("\t".join(line) + "\n")
    print(f"window_plan: {len(dict.fromkeys(lines))} swaps to try, written to {args.candidates}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="report of the slow corner")
    parser.add_argument("--fast", required=True, action="append", help="report of the fast corner, one a mode")
    parser.add_argument("--round", type=int, required=True)
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--hold-margin", type=float,
                        help="hold to reach at FF and to keep there, the setup margin unless given")
    parser.add_argument("--swaps-only", action="store_true",
                        help="plan threshold swaps alone, which need no routing")
    parser.add_argument("--candidates", help="write the swaps to try for each miss to this file and stop")
    parser.add_argument("--trial-slow", help="timer figures of the tried swaps at the slow corner")
    parser.add_argument("--trial-fast", action="append", default=[],
                        help="timer figures of the tried swaps at the fast corner, one a mode")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.hold_margin is None:
        args.hold_margin = args.margin
    if not args.candidates and not args.out:
        sys.exit("window_plan: FAIL give --out or --candidates")
    if bool(args.trial_slow) != bool(args.trial_fast):
        sys.exit("window_plan: FAIL give trials of both corners or of none")

    slow_pins, slow_inputs, slow_paths, slow_worst = read_report(args.slow)
    # Merge the fast corner's modes, keeping each cell's and endpoint's worst
    fast_pins = {}
    worst_paths = {}
    fast_worst = {"min": 1e9}
    for report in args.fast:
        pins, _, paths, worst = read_report(report)
        fast_worst["min"] = min(fast_worst["min"], worst["min"])
        for name, entry in pins.items():
            if name not in fast_pins or entry[2] < fast_pins[name][2]:
                fast_pins[name] = entry
        for path in paths:
            if path[0] not in worst_paths or path[1] < worst_paths[path[0]][1]:
                worst_paths[path[0]] = path
    fast_paths = sorted(worst_paths.values(), key=lambda path: path[1])
    print(f"window_plan: round {args.round}, setup {slow_worst['max']:.1f} ps at SS, "
          f"hold {fast_worst['min']:.1f} ps at FF")

    if args.candidates:
        write_candidates(args, slow_paths, fast_paths, slow_pins)
        return

    slow_trials = read_trials(args.trial_slow) if args.trial_slow else {}
    fast_trials = merge_fast_trials([read_trials(path) for path in args.trial_fast])

    swaps = {}
    # Slack that planned edits have already taken, per cell and corner
    taken_fast = {}
    taken_slow = {}
    buffers = []
    short_buffers = []
    unresolved = []

    fast_room = {name: entry[2] for name, entry in fast_pins.items()}
    slow_room = {name: entry[1] for name, entry in slow_pins.items()}

    # Speed up cells on setup misses where hold at FF has room
    for endpoint, slack, cells in slow_paths:
        need = args.margin - slack
        if need <= 0:
            continue
        if slow_trials:
            # Tried swaps, best setup first, each keeping hold at FF over the
            # margin on every pin that it changes
            # Their gains are added, which the next round measures again.
            tried = sorted(slow_trials.get(endpoint, []), key=lambda entry: -entry[2])
            reached = slack
            for inst, master, late, _, _, _ in tried:
                if reached >= args.margin:
                    break
                hold = fast_trials.get((endpoint, inst, master))
                if inst in swaps or hold is None or late <= slack or hold[1] - taken_fast.get(inst, 0.0) < args.hold_margin:
                    continue
                swaps[inst] = master
                taken_fast[inst] = taken_fast.get(inst, 0.0) + max(0.0, fast_room.get(inst, hold[1]) - hold[1])
                reached += late - slack
            if reached < args.margin:
                unresolved.append(f"setup {endpoint} {slack:.1f} ps, {reached - slack:.1f} ps found by the tried swaps")
            continue
        gained, lost = swap_cells(cells, need, FASTER, fast_room, taken_fast, swaps, args.hold_margin, 0.0,
                                  FAST_SHARE)
        if gained < need:
            unresolved.append(f"setup {endpoint} {slack:.1f} ps, {gained:.1f} ps found")

    # Mend hold misses at FF where setup at SS has room
    # The edits are tried in order of their cost at SS for the hold they give:
    # an RVT capture flop, one buffer, an RVT launch flop, then slower cells on
    # the path.
    for endpoint, slack, cells in fast_paths:
        need = args.hold_margin - slack
        if need <= 0:
            continue
        if not cells:
            unresolved.append(f"hold {endpoint} {slack:.1f} ps, no cell on the path")
            continue
        driver = cells[-1][0]
        late = slow_pins.get(driver, (None, -1e9, 0))[1] - taken_slow.get(driver, 0.0)
        gained = 0.0
        lost = 0.0

        # Tried swaps first, the one that leaves the most hold, each keeping
        # setup at SS over the margin on every pin that it changes
        if slow_trials:
            options = []
            for inst, master, _, _, affected_late, _ in slow_trials.get(endpoint, []):
                hold = fast_trials.get((endpoint, inst, master))
                if (inst in swaps or hold is None or hold[0] <= slack
                        or affected_late - taken_slow.get(inst, 0.0) < args.margin):
                    continue
                options.append((hold[0], inst, master, affected_late))
            for early, inst, master, affected_late in sorted(options, reverse=True)[:1]:
                swaps[inst] = master
                taken_slow[inst] = taken_slow.get(inst, 0.0) + max(0.0, slow_room.get(inst, affected_late) - affected_late)
                gained = early - slack
            if gained >= need:
                continue

        # Swap the capture flop where its data and its output have room
        # The RVT flop's shorter hold time serves the data pin without a new
        # cell, at the cost of its setup time and clock-to-output.
        capture = endpoint.rsplit("/", 1)[0] if "/" in endpoint else None
        if (capture in slow_pins and slow_pins[capture][0] == FLOP[0] and capture not in swaps
                and late - FLOP_CAPTURE_COST >= args.margin
                and slow_pins[capture][1] - FLOP_LAUNCH_COST >= args.margin):
            swaps[capture] = FLOP[1]
            gained += FLOP_CAPTURE_GAIN
            lost += FLOP_CAPTURE_COST
            if gained >= need:
                continue

        # Buffer ahead of the endpoint's last cell
        if not args.swaps_only and need - gained <= BUFFER_FAST and late - lost - BUFFER_SLOW >= args.margin:
            buffers.append(endpoint if "/" in endpoint else f"{driver}/A")
            taken_slow[driver] = taken_slow.get(driver, 0.0) + BUFFER_SLOW + lost
            continue

        # Buffer the endpoint alone with the SLVT buffer
        # Its room is the endpoint's own setup, since the buffer drives only it.
        room = slow_inputs.get(endpoint, late) - taken_slow.get(endpoint, 0.0) - lost
        if (not args.swaps_only and "/" in endpoint and endpoint not in short_buffers
                and need - gained <= SHORT_BUFFER_FAST and room - SHORT_BUFFER_SLOW >= args.margin):
            short_buffers.append(endpoint)
            taken_slow[endpoint] = taken_slow.get(endpoint, 0.0) + SHORT_BUFFER_SLOW
            continue

        # Swap the launch flop of an output where the output has room
        launch = cells[0][0]
        if (capture is None and slow_pins.get(launch, ("",))[0] == FLOP[0] and launch not in swaps
                and late - lost - FLOP_LAUNCH_COST >= args.margin):
            swaps[launch] = FLOP[1]
            gained += FLOP_LAUNCH_GAIN
            lost += FLOP_LAUNCH_COST
            if gained >= need:
                continue

        more, lost = swap_cells(cells, need - gained, SLOWER, slow_room, taken_slow, swaps, args.margin, lost,
                                1.0 / FAST_SHARE)
        gained += more

        # Buffer the path's own input of a cell whose other inputs bind setup
        if gained < need and not args.swaps_only:
            choices = [(slow_inputs[cell[4]] - taken_slow.get(cell[4], 0.0), cell[4]) for cell in cells
                       if cell[4] in slow_inputs and cell[4] not in buffers]
            if choices:
                room, load = max(choices)
                if room - lost - BUFFER_SLOW >= args.margin:
                    buffers.append(load)
                    taken_slow[load] = taken_slow.get(load, 0.0) + BUFFER_SLOW
                    gained += BUFFER_FAST

        # Buffer the path's own input of a cell with the SLVT buffer
        # This comes last, where no swap or RVT buffer fits. The buffer drives
        # that one pin, so its room is the pin's own setup, which can be ample
        # where the cell's other inputs bind setup (an output port's buffer,
        # or a gate that also takes a tight input path).
        if gained < need and not args.swaps_only and need - gained <= SHORT_BUFFER_FAST:
            choices = [(slow_inputs[cell[4]] - taken_slow.get(cell[4], 0.0), cell[4]) for cell in cells
                       if cell[4] in slow_inputs and cell[4] not in buffers and cell[4] not in short_buffers]
            if choices:
                room, load = max(choices)
                if room - lost - SHORT_BUFFER_SLOW >= args.margin:
                    short_buffers.append(load)
                    taken_slow[load] = taken_slow.get(load, 0.0) + SHORT_BUFFER_SLOW
                    gained += SHORT_BUFFER_FAST

        if gained < need:
            unresolved.append(f"hold {endpoint} {slack:.1f} ps, {gained:.1f} ps found, "
                              f"{late - lost:.1f} ps of setup left")

    with open(args.out, "w") as edits:
        edits.write(f"# Port window edits, round {args.round}\n")
        edits.write("# Generated by flow/rtr_tile/window_plan.py from single-corner reports\n\n")
        edits.write("# Swap threshold voltages\n")
        for inst in sorted(swaps):
            edits.write(f"replace_cell {{{inst}}} {swaps[inst]}\n")
        edits.write("\n# Buffer hold misses\n")
        for number, load in enumerate(buffers):
            name = f"window_{args.round}_{number}"
            edits.write(f"insert_buffer -buffer_cell {BUFFER} -load_pins [get_pins {{{load}}}] "
                        f"-buffer_name {name} -net_name {name}\n")
        for number, load in enumerate(short_buffers):
            name = f"window_{args.round}_short_{number}"
            edits.write(f"insert_buffer -buffer_cell {SHORT_BUFFER} -load_pins [get_pins {{{load}}}] "
                        f"-buffer_name {name} -net_name {name}\n")
    print(f"window_plan: {len(swaps)} threshold swaps, {len(buffers) + len(short_buffers)} hold buffers"
          f" ({len(short_buffers)} SLVT), "
          f"{len(unresolved)} misses unresolved, written to {args.out}")
    for line in unresolved:
        print(f"window_plan: unresolved {line}")


if __name__ == "__main__":
    main()
