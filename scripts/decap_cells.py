#!/usr/bin/env python3
"""Decap cell leakage and capacitance"""

import argparse
import csv
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import time

from def_components import DefError, component_statements

DECAPS = ("DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")
FLAVOURS = ("R", "L", "SL")
CHECK_CELL = "INVx1_ASAP7_75t_L"
CHECK_LIBERTY = "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"

# Supply and temperature of each Liberty corner
CORNERS = {"SS": (0.63, 100), "TT": (0.70, 25), "FF": (0.77, 0)}

AC_FREQUENCY = 1e8
ROW_HEIGHT_UM = 0.27
CHECK_RATIO = 3.0

# A clean run takes well under a second, but SPARSE can hang in the transient
# fallback of the operating point, so a run is cut off and tried with KLU.
NGSPICE_TIMEOUT = 20

COLUMNS = ("cell", "width_um", "leakage_pw_ss", "leakage_pw_tt", "leakage_pw_ff", "capacitance_ff_tt")
LEAKAGE_COLUMNS = {"SS": "leakage_pw_ss", "TT": "leakage_pw_tt", "FF": "leakage_pw_ff"}

# Log lines of an operating point that only a fallback found, or none did
UNCONVERGED = ("stepping failed", "Transient op started", "simulation(s) aborted", "Timestep too small")


class InputError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise InputError(message)


def say(text):
    print(f"decap_cells: {text}", flush=True)


def check_file(path, kind):
    if not os.path.exists(path):
        raise InputError(f"{kind} {path} is missing")
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"{kind} {path} cannot be read")


def master(decap, flavour):
    return f"{decap}_ASAP7_75t_{flavour}"


def kit_folder():
    return os.path.join(os.environ.get("PDK_ROOT") or "/opt/pdk", "asap7")


def platform_folder():
    return os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7")


# Cell widths

def read_widths(flavour):
    path = os.path.join(platform_folder(), "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    check_file(path, "LEF")
    widths = {}
    cell = None
    with open(path, encoding="utf-8") as source:
        for line_number, line in enumerate(source, 1):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                cell = words[1]
            elif words[:1] == ["SIZE"] and cell:
                try:
                    widths[cell] = float(words[1])
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {line_number}: SIZE cannot be read") from None
                cell = None
    return path, widths


# Cell netlists

def extract_cells(flavour, cells, target):
    """Copy the extracted subcircuits of some cells, and their parasitic helpers, into one file."""
    path = os.path.join(kit_folder(), "netlist", f"asap7sc7p5t_28_{flavour}.sp")
    check_file(path, "cell netlist")
    wanted = set(cells)
    ports = {}
    statements = []
    keep = False
    with open(path, encoding="utf-8") as source:
        for line in source:
            line = line.rstrip("\n")
            if line.startswith("+") and statements and keep:
                statements[-1] += " " + line[1:].strip()
                continue
            words = line.split()
            if words[:1] and words[0].lower() == ".subckt":
                name = words[1]
                base = name.split("%")[0]
                if base.startswith("PM_"):
                    base = base[3:]
                keep = base in wanted
                if keep and name in wanted:
                    ports[name] = words[2:]
            if keep:
                statements.append(line)
            if words[:1] and words[0].lower() == ".ends":
                keep = False

    missing = sorted(wanted - set(ports))
    if missing:
        raise InputError(f"{path} has no subcircuit {', '.join(missing)}")

    # ngspice names OSDI devices with N, and BSIM-CMG takes no W (the fin count sets the width).
    with open(target, "w") as output:
        output.write(f"* {', '.join(cells)} from {path}\n")
        for statement in statements:
            if statement.startswith("M"):
                statement = "N" + re.sub(r"\s[Ww]=\S+", "", statement)
            output.write(statement + "\n")
    return ports


# Device model

def prepare_model(folder):
    kit = kit_folder()
    osdi = os.path.join(folder, "bsimcmg.osdi")
    shipped = os.path.join(kit, "models", "osdi", "bsimcmg.osdi")
    source = os.path.join(kit, "bsimcmg", "bsimcmg.va")

    # Take the kit's own OSDI build where it has one
    if os.path.isfile(shipped):
        say(f"copying {shipped}")
        shutil.copyfile(shipped, osdi)
    elif os.path.isfile(osdi) and os.path.isfile(source) and os.path.getmtime(osdi) > os.path.getmtime(source):
        say(f"using {osdi}")
    else:
        check_file(source, "BSIM-CMG source")
        compiler = shutil.which("openvaf")
        if compiler is None:
            raise InputError(f"{shipped} is missing and openvaf is not on the PATH to build it")
        say(f"compiling {source} with openvaf")
        result = subprocess.run([compiler, "-o", osdi, source], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(osdi):
            lines = (result.stderr or result.stdout).strip().splitlines() or ["no output"]
            raise InputError(f"openvaf failed on {source}: {lines[-1]}")

    # Copy the model cards
    cards = {}
    for corner in CORNERS:
        card = os.path.join(kit, "models", "ngspice", f"7nm_{corner}.pm")
        check_file(card, "model card")
        cards[corner] = os.path.join(folder, os.path.basename(card))
        shutil.copyfile(card, cards[corner])
    return osdi, cards


# ngspice runs

def write_deck(path, cell, ports, netlist, card, osdi, corner, inputs, solver, capacitance):
    supply, temperature = CORNERS[corner]
    connections = " ".join(port.lower() for port in ports)
    lines = [f"* {cell} at {corner}",
             f".include {card}",
             f".include {netlist}",
             f".temp {temperature}"]
    if solver == "klu":
        lines.append(".option klu")
    lines += [f"vdd vdd 0 {supply} ac 1",
              "vss vss 0 0"]
    for pin, level in inputs.items():
        lines.append(f"v{pin.lower()} {pin.lower()} 0 {supply if level else 0}")
    lines += [f"x1 {connections} {cell}",
              ".control",
              f"pre_osdi {osdi}",
              "op"]

    # Read the leakage at VSS, because the VDD current carries solver noise of some pA
    lines.append("print i(vss)")
    if capacitance:
        lines += [f"ac lin 1 {AC_FREQUENCY:g} {AC_FREQUENCY:g}",
                  f"let capacitance = -imag(i(vdd))/(2*pi*{AC_FREQUENCY:g})",
                  "print capacitance"]
    lines += [".endc", ".end"]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def run_ngspice(deck):
    log = deck[:-3] + ".log"
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True,
                                timeout=NGSPICE_TIMEOUT, env=environment)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"timeout after {NGSPICE_TIMEOUT} s\n"
    with open(log, "w") as output:
        output.write(text)
    return log, text


def value(text, name):
    found = re.findall(rf"^{re.escape(name)} = (\S+)\s*$", text, re.M)
    if len(found) != 1:
        return None
    try:
        number = float(found[0])
    except ValueError:
        return None
    return number if math.isfinite(number) else None


def simulate(folder, cell, ports, netlist, cards, osdi, corner, inputs=None, capacitance=False):
    """Return the VSS current in A and the capacitance in F of one cell at one corner."""
    inputs = inputs or {}
    state = "".join(f"_{pin}{int(level)}" for pin, level in inputs.items())
    for solver in ("sparse", "klu"):
        deck = os.path.join(folder, "spice", f"{cell}{state}_{corner}_{solver}.sp")
        write_deck(deck, cell, ports, netlist, cards[corner], osdi, corner, inputs, solver, capacitance)
        log, text = run_ngspice(deck)

        # Try KLU when SPARSE needed a fallback, which settles some decaps in a wrong state
        if any(marker in text for marker in UNCONVERGED) or text.startswith("timeout"):
            if solver == "sparse":
                say(f"{cell} {corner} did not converge with SPARSE, trying KLU")
                continue
            raise InputError(f"ngspice did not converge on {cell} at {corner} even with KLU (see {log})")
        current = value(text, "i(vss)")
        farads = value(text, "capacitance") if capacitance else 0.0
        if current is None or farads is None:
            errors = [line.strip() for line in text.splitlines() if "error" in line.lower()]
            detail = f": {errors[0]}" if errors else ""
            raise InputError(f"ngspice result for {cell} at {corner} cannot be read (see {log}){detail}")
        if current <= 0:
            raise InputError(f"ngspice gives {cell} at {corner} a VSS current of {current:g} A (see {log})")
        if capacitance and farads <= 0:
            raise InputError(f"ngspice gives {cell} at {corner} a capacitance of {farads:g} F (see {log})")
        return current, farads


# Liberty check

def read_liberty_leakage(path, cell):
    """Return the leakage of each input state of one cell in pW, and the nominal voltage."""
    check_file(path, "Liberty")
    with gzip.open(path, "rt", encoding="utf-8") as source:
        text = source.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9.]+)\s*([munpf]?)W"?\s*;', text)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;", text)
    start = text.find(f"cell ({cell})")
    if unit is None or voltage is None or start < 0:
        raise InputError(f"{path} gives no leakage_power_unit, nom_voltage or cell {cell}")
    scale = float(unit.group(1)) * {"m": 1e9, "u": 1e6, "n": 1e3, "p": 1.0, "f": 1e-3, "": 1e12}[unit.group(2)]
    end = re.compile(r"\n\s*cell\s*\(").search(text, start + 1)
    block = text[start:end.start() if end else len(text)]

    leakage = {}
    for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", block):
        when = re.search(r'when\s*:\s*"([^"]+)"', group)
        pin = re.search(r"related_pg_pin\s*:\s*(\w+)", group)
        number = re.search(r"value\s*:\s*([0-9.eE+-]+)", group)
        if when and pin and number and pin.group(1) == "VDD":
            leakage[when.group(1).replace(" ", "")] = float(number.group(1)) * scale
    return leakage, float(voltage.group(1))


def check_inverter(folder, cards, osdi):
    netlist = os.path.join(folder, "check_L.sp")
    ports = extract_cells("L", [CHECK_CELL], netlist)[CHECK_CELL]
    liberty = os.path.join(platform_folder(), "lib", "NLDM", CHECK_LIBERTY)
    leakage, voltage = read_liberty_leakage(liberty, CHECK_CELL)
    supply = CORNERS["TT"][0]
    if abs(voltage - supply) > 1e-6:
        raise InputError(f"{liberty} is at {voltage} V, not the TT {supply} V")

    # Compare each input state
    for level, when in ((False, "!A*Y"), (True, "A*!Y")):
        if f"({when})" not in leakage:
            raise InputError(f"{liberty} gives no VDD leakage of {CHECK_CELL} when {when}")
        current, _ = simulate(folder, CHECK_CELL, ports, netlist, cards, osdi, "TT", {"A": level})
        simulated = current * supply * 1e12
        listed = leakage[f"({when})"]
        ratio = simulated / listed
        state = "high" if level else "low"
        say(f"{CHECK_CELL} TT leakage with A {state}: {simulated:.1f} pW "
            f"against {listed:.1f} pW in Liberty (ratio {ratio:.2f})")
        if not 1 / CHECK_RATIO <= ratio <= CHECK_RATIO:
            raise InputError(f"{CHECK_CELL} leakage with A {state} is {ratio:.2f} times Liberty's, "
                             f"outside 1/{CHECK_RATIO:g} to {CHECK_RATIO:g}")


# Characterisation

def characterise(out):
    folder = os.path.dirname(os.path.abspath(out))
    os.makedirs(os.path.join(folder, "spice"), exist_ok=True)
    osdi, cards = prepare_model(folder)
    if shutil.which("ngspice") is None:
        raise InputError("ngspice is not on the PATH")

    rows = []
    started = time.monotonic()
    for flavour in FLAVOURS:
        lef, widths = read_widths(flavour)
        cells = [master(decap, flavour) for decap in DECAPS]
        for cell in cells:
            if cell not in widths:
                raise InputError(f"{lef} has no SIZE for {cell}")
        netlist = os.path.join(folder, f"cells_{flavour}.sp")
        say(f"extracting {flavour} decaps into {netlist}")
        ports = extract_cells(flavour, cells, netlist)

        # Simulate each corner
        for cell in cells:
            row = {"cell": cell, "width_um": f"{widths[cell]:.3f}"}
            for corner, (supply, _) in CORNERS.items():
                current, farads = simulate(folder, cell, ports[cell], netlist, cards, osdi, corner,
                                           capacitance=corner == "TT")
                row[LEAKAGE_COLUMNS[corner]] = f"{current * supply * 1e12:.4f}"
                if corner == "TT":
                    row["capacitance_ff_tt"] = f"{farads * 1e15:.4f}"
            say(f"{cell:22s} leakage {row['leakage_pw_ss']}/{row['leakage_pw_tt']}/{row['leakage_pw_ff']} pW "
                f"at SS/TT/FF, {row['capacitance_ff_tt']} fF at TT")
            rows.append(row)

    check_inverter(folder, cards, osdi)

    # Write the table whole
    partial = out + ".partial"
    with open(partial, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(partial, out)
    say(f"wrote {out} with {len(rows)} cells in {time.monotonic() - started:.0f} s")


# Cell table

def read_cells(path):
    check_file(path, "cell table")
    cells = {}
    with open(path, newline="", encoding="utf-8") as source:
        reader = csv.DictReader(source)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            try:
                figures = {column: float(row[column]) for column in COLUMNS[1:]}
            except (TypeError, ValueError):
                raise InputError(f"{path} line {reader.line_num}: {row.get('cell')} cannot be read") from None
            if not all(math.isfinite(figure) and figure >= 0 for figure in figures.values()):
                raise InputError(f"{path} line {reader.line_num}: {row['cell']} has a negative figure")
            cells[row["cell"]] = figures
    if not cells:
        raise InputError(f"{path} lists no cell")
    return cells


# DEF COMPONENTS

def read_masters(path):
    """Return the design name and the count of each master in COMPONENTS."""
    check_file(path, "DEF")
    design = "?"
    counts = {}
    declared = None
    try:
        with open(path, encoding="utf-8") as source:
            lines = enumerate(source, 1)
            for line_number, line in lines:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS"):
                    words = line.split()
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path} line {line_number}: '{line.strip()}' cannot be read")
                    declared = int(words[1])
                    break
            if declared is None:
                raise InputError(f"{path} has no COMPONENTS section")

            for statement, start in component_statements(lines, path, declared):
                if len(statement) < 3 or statement[0] != "-":
                    raise InputError(f"{path} line {start}: component '{' '.join(statement)}' cannot be read")
                counts[statement[2]] = counts.get(statement[2], 0) + 1
    except DefError as error:
        raise InputError(str(error)) from None
    except UnicodeDecodeError:
        raise InputError(f"DEF {path} is not a text file") from None
    return design, counts


# Level totals

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def level(def_path, cells_path, out):
    cells = read_cells(cells_path)
    say(f"read {len(cells)} cells from {cells_path}")
    say(f"reading COMPONENTS of {def_path}")
    started = time.monotonic()
    design, counts = read_masters(def_path)
    say(f"read {sum(counts.values())} components of {design} in {time.monotonic() - started:.1f} s")

    decaps = {name: count for name, count in counts.items() if name.startswith("DECAP")}
    if not decaps:
        raise InputError(f"{def_path} holds no decap (no component of a DECAP master)")
    unknown = sorted(name for name in decaps if name not in cells)
    if unknown:
        raise InputError(f"{cells_path} has no row for {', '.join(unknown)}")

    # Sum by master
    masters = sorted(decaps, key=natural)
    width = max(len("master"), len("total"), *(len(name) for name in masters))
    header = f"{'master':{width}s} {'count':>8s} {'area um2':>12s}"
    lines = [f"Decaps of {design}", "",
             f"DEF         {def_path}",
             f"Cell table  {cells_path}", "",
             header, "-" * len(header)]
    area = 0.0
    for name in masters:
        cell_area = decaps[name] * cells[name]["width_um"] * ROW_HEIGHT_UM
        area += cell_area
        lines.append(f"{name:{width}s} {decaps[name]:8d} {cell_area:12.3f}")
    total = sum(decaps.values())
    lines += ["-" * len(header), f"{'total':{width}s} {total:8d} {area:12.3f}", ""]

    # Sum leakage and capacitance
    for corner, column in LEAKAGE_COLUMNS.items():
        leakage = sum(count * cells[name][column] for name, count in decaps.items()) / 1e3
        lines.append(f"leakage {corner}        {leakage:12.4f} nW")
    capacitance = sum(count * cells[name]["capacitance_ff_tt"] for name, count in decaps.items()) / 1e3
    lines.append(f"capacitance TT    {capacitance:12.4f} pF")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        with open(out, "w") as output:
            output.write(text)
        say(f"wrote {out}")


def main():
    parser = Parser(prog="decap_cells", description="Decap cell leakage and capacitance")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)
    cells_parser = commands.add_parser("cells", help="characterise the kit's decaps with ngspice")
    cells_parser.add_argument("--out", required=True)
    level_parser = commands.add_parser("level", help="total the decaps of a final DEF")
    level_parser.add_argument("--def", dest="def_path", required=True)
    level_parser.add_argument("--cells", required=True)
    level_parser.add_argument("--out")

    try:
        arguments = parser.parse_args()

        # Drop an old output so that a failed run leaves none behind
        if arguments.out and os.path.isfile(arguments.out):
            os.remove(arguments.out)

        if arguments.command == "cells":
            characterise(arguments.out)
        else:
            level(arguments.def_path, arguments.cells, arguments.out)
    except InputError as error:
        print(f"decap_cells: error: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
    except OSError as error:
        print(f"decap_cells: error: {error.filename}: {error.strerror}", file=sys.stderr, flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
