import argparse
import os
import re
import shutil
import subprocess
import sys

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
SUPPLY_VOLTS = 1.08
CLOCK_HZ = 133.333e6

# corner, model section, temperature
CORNERS = (("slow", "mos_ss", 125.0), ("typical", "mos_tt", 25.0))


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("decap capacitance: PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2")
    paths = {
        "spiceinit": os.path.join(kit, "libs.tech", "ngspice", ".spiceinit"),
        "models": os.path.join(kit, "libs.tech", "ngspice", "models", "cornerMOSlv.lib"),
        "cells": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice"),
        "lef": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        "liberty": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise SystemExit(f"decap capacitance: {path} is missing")
    return paths


def cell_areas(lef_path):
    text = open(lef_path).read()
    areas = {}
    for cell in CELLS:
        match = re.search(rf"MACRO {cell}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if not match:
            raise SystemExit(f"decap capacitance: no SIZE of {cell} in {lef_path}")
        areas[cell] = float(match.group(1)) * float(match.group(2))
    return areas


def liberty_leakage(liberty_path):
    text = open(liberty_path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    if not unit or unit.group(1) != "pW":
        raise SystemExit(f"decap capacitance: leakage unit of {liberty_path} is not 1pW")
    leakage = {}
    for cell in CELLS:
        match = re.search(rf"cell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{[^}}]*?cell_leakage_power\s*:\s*([\d.eE+-]+)", text)
        if not match:
            raise SystemExit(f"decap capacitance: no leakage of {cell} in {liberty_path}")
        leakage[cell] = float(match.group(1))
    return leakage


# Each cell hangs alone between its own source and VSS. The AC source rides on
# the 1.08 V bias, so the imaginary part of its current gives the capacitance
# of both gate oxides in inversion, junctions and overlaps included.
def write_deck(path, paths, section, temperature):
    lines = [f"* decap cells between VDD and VSS, {section} at {temperature:g} C",
             f".lib {paths['models']} {section}",
             f".include {paths['cells']}",
             f".temp {temperature:g}"]
    for index, cell in enumerate(CELLS):
        lines.append(f"vsupply{index} supply{index} 0 dc {SUPPLY_VOLTS} ac 1")
        lines.append(f"xcell{index} supply{index} 0 {cell}")
    lines += [".control", "op"]
    for index in range(len(CELLS)):
        lines.append(f"print i(vsupply{index})")
    lines.append(f"ac lin 1 {CLOCK_HZ:.6g} {CLOCK_HZ:.6g}")
    for index in range(len(CELLS)):
        lines.append(f"let cap{index} = -imag(i(vsupply{index}))/(2*pi*real(frequency))")
        lines.append(f"print cap{index}")
    lines += [".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(folder, paths, section, temperature):
    os.makedirs(folder, exist_ok=True)
    shutil.copy(paths["spiceinit"], os.path.join(folder, ".spiceinit"))
    write_deck(os.path.join(folder, "decap.sp"), paths, section, temperature)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        result = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        raise SystemExit("decap capacitance: ngspice is not installed")
    log = result.stdout + result.stderr
    with open(os.path.join(folder, "decap.log"), "w") as handle:
        handle.write(log)
    if result.returncode != 0:
        raise SystemExit(f"decap capacitance: ngspice stopped with {result.returncode}, see {folder}/decap.log")
    values = {}
    for index, cell in enumerate(CELLS):
        current = re.search(rf"^i\(vsupply{index}\)\s*=\s*(\S+)", log, re.M)
        capacitance = re.search(rf"^cap{index}\s*=\s*(\S+)", log, re.M)
        if not current or not capacitance:
            raise SystemExit(f"decap capacitance: no result for {cell} in {folder}/decap.log")
        values[cell] = (float(capacitance.group(1)) * 1e15, -float(current.group(1)) * SUPPLY_VOLTS * 1e12)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder for the decks and logs")
    parser.add_argument("--table", required=True, help="capacitance at the slow corner, one cell a line")
    arguments = parser.parse_args()

    paths = kit_paths()
    areas = cell_areas(paths["lef"])
    leakage = liberty_leakage(paths["liberty"])

    results = {}
    for corner, section, temperature in CORNERS:
        results[corner] = simulate(os.path.join(arguments.out, corner), paths, section, temperature)
        if corner == "slow":
            os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
            with open(arguments.table, "w") as handle:
                for cell in CELLS:
                    handle.write(f"{cell} {results['slow'][cell][0]:.3f}\n")
            print(f"decap capacitance: slow corner written to {arguments.table}")

    header = ("cell", "slow_fF", "typical_fF", "area_um2", "slow_fF_per_um2",
              "leakage_slow_pW_liberty", "leakage_slow_pW_ngspice")
    rows = [header]
    for cell in CELLS:
        slow, typical = results["slow"][cell], results["typical"][cell]
        rows.append((cell, f"{slow[0]:.3f}", f"{typical[0]:.3f}", f"{areas[cell]:.4f}",
                     f"{slow[0] / areas[cell]:.3f}", f"{leakage[cell]:.3f}", f"{slow[1]:.3f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    table = "\n".join("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows)
    with open(os.path.join(arguments.out, "decap_table.txt"), "w") as handle:
        handle.write(table + "\n")
    print(table)

    # the kit's slow Liberty must tell the same leakage as its own models
    for cell in CELLS:
        measured, listed = results["slow"][cell][1], leakage[cell]
        if abs(measured - listed) > 0.05 * listed:
            print(f"decap capacitance: FAIL, {cell} leaks {measured:.1f} pW in ngspice against {listed:.1f} pW in Liberty")
            return 1
    print("decap capacitance: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
