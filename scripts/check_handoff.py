import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

DESIGN = "cangw"
SUPPLY_USE = {"VDD_SW": "POWER", "VDD_AON": "POWER", "VSS": "GROUND"}
TAP_LAYER = "TopMetal2"
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
MODES = ("func", "sleep", "shift")
CORNERS = ("slow", "fast")
TOLERANCE = 0.005

# A change of 0.1% in total capacitance moved the slow corner's worst setup
# slack by 4 ps on the final layout of release 1.0, so the limits on the
# totals and on the slack are of one size.
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SLACK_MODE = "func"
TOTAL_TOLERANCE = 0.001
SLACK_TOLERANCE = 0.005
SPEF_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}

# An absolute path of this machine, as opposed to a hierarchical pin name.
MACHINE_PATH = re.compile(r'(?:^|[\s"{\[=])/(?:opt|usr|var|tmp|home|root|work|etc|mnt)\b')


def read_abstract(path):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    port = None
    in_obstructions = False
    layer = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "PORT":
            port = []
            pin["ports"].append(port)
        elif key == "OBS":
            in_obstructions = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = (layer, *(float(value) for value in words[1:5]))
            if in_obstructions:
                macro["obstructions"].append(rect)
            elif port is not None:
                port.append(rect)
        elif key == "END":
            if in_obstructions:
                in_obstructions = False
            elif port is not None:
                port = None
            elif pin is not None and len(words) > 1:
                pin = None
    return macro


def read_layout_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shape or not place:
                continue
            if place.group(3) != "N":
                raise ValueError(f"pin {name} is placed with orientation {place.group(3)}, which this check does not read")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
            shapes.append((shape.group(1), (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
        pins.setdefault(net, {"direction": direction.group(1) if direction else None,
                              "use": use.group(1) if use else "SIGNAL", "shapes": []})
        pins[net]["shapes"].extend(shapes)
    return die, pins


def centre(rect):
    return rect[0], round((rect[1] + rect[3]) / 2, 3), round((rect[2] + rect[4]) / 2, 3)


def same_points(first, second):
    first = sorted(first, key=lambda point: (point[1], point[2]))
    second = sorted(second, key=lambda point: (point[1], point[2]))
    return len(first) == len(second) and all(
        a[0] == b[0] and abs(a[1] - b[1]) < TOLERANCE and abs(a[2] - b[2]) < TOLERANCE
        for a, b in zip(first, second))


def check_abstract(lef_path, def_path, config_path):
    failures = []
    macro = read_abstract(lef_path)
    die, layout = read_layout_pins(def_path)
    with open(config_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})

    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] is None or any(abs(a - b) > TOLERANCE for a, b in zip(macro["size"], size)):
        failures.append(f"LEF size {macro['size']} is not the die {size}")

    # obstructions over the routing layers, inside the outline
    blocked = {rect[0] for rect in macro["obstructions"]}
    for layer in ROUTING_LAYERS:
        if layer not in blocked:
            failures.append(f"LEF has no obstruction on {layer}")
    outside = [rect for rect in macro["obstructions"]
               if rect[1] < -TOLERANCE or rect[2] < -TOLERANCE
               or rect[3] > size[0] + TOLERANCE or rect[4] > size[1] + TOLERANCE]
    if outside:
        failures.append(f"LEF has {len(outside)} obstructions outside the outline, such as {outside[0]}")

    # signal pins against the final layout
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    layout_signals = {name: pin for name, pin in layout.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(layout_signals) - set(signals)):
        failures.append(f"signal pin {name} of the layout is missing from the LEF")
    for name in sorted(set(signals) - set(layout_signals)):
        failures.append(f"LEF pin {name} is not a pin of the layout")
    for name in sorted(set(signals) & set(layout_signals)):
        pin = signals[name]
        shapes = sorted(rect for port in pin["ports"] for rect in port)
        expected = sorted(layout_signals[name]["shapes"])
        if pin["direction"] != layout_signals[name]["direction"]:
            failures.append(f"pin {name} is {pin['direction']} in the LEF and {layout_signals[name]['direction']} in the layout")
        if len(shapes) != len(expected) or any(
                a[0] != b[0] or any(abs(p - q) > TOLERANCE for p, q in zip(a[1:], b[1:]))
                for a, b in zip(shapes, expected)):
            failures.append(f"pin {name} has shapes {shapes} in the LEF and {expected} in the layout")
    print(f"handoff: LEF has {len(signals)} signal pins, the layout {len(layout_signals)}")

    # supply taps against the layout and the sign-off feed points
    for supply, use in SUPPLY_USE.items():
        pin = macro["pins"].get(supply)
        taps = [centre(port[0]) for port in pin["ports"] if port] if pin else []
        layout_taps = [centre(rect) for rect in layout.get(supply, {}).get("shapes", [])]
        feeds = [tuple(point) for point in sources.get(supply, [])]
        print(f"handoff: {supply} has {len(taps)} tap pins in the LEF, {len(layout_taps)} in the layout, "
              f"{len(feeds)} sources in {config_path}")
        if pin is None:
            failures.append(f"supply {supply} has no pin in the LEF")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {supply} has USE {pin['use']}, not {use}")
        if any(len(port) != 1 or port[0][0] != TAP_LAYER for port in pin["ports"]):
            failures.append(f"supply pin {supply} has a port that is not one {TAP_LAYER} shape")
        if not same_points(taps, layout_taps):
            failures.append(f"the LEF taps of {supply} are not the layout's: {sorted(taps)}")
        if not feeds or not same_points(taps, feeds):
            failures.append(f"the LEF taps of {supply} are not its sign-off sources: {sorted(taps)}")
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_USE:
            failures.append(f"LEF has a supply pin {name} that the block does not have")
    return failures


def netlist_ports(netlist_path):
    header = []
    with open(netlist_path) as netlist:
        for line in netlist:
            if line.lstrip().startswith(("wire", "sg13g2_", "RM_", "assign")):
                break
            header.append(line)
    text = "".join(header)
    if not re.search(rf"^module {DESIGN}\b", text, re.MULTILINE):
        raise ValueError(f"{netlist_path} does not begin with module {DESIGN}")
    return re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.MULTILINE)


def write_wrapper(ports, path):
    names = [name for _, _, name in ports]
    lines = [f"module {DESIGN}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_timer(timer, script, environment, log_path):
    result = subprocess.run(shlex.split(timer) + [script], env=environment, capture_output=True, text=True)
    Path(log_path).write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("read back: start")), None)
    failures = []
    if result.returncode != 0 or "read back: done" not in lines:
        failures.append(f"the timer did not finish (exit {result.returncode}); see {log_path}")
    if start is None:
        return failures, lines
    for line in lines[start:]:
        # The models are written in func mode, where scan_out is held low, so
        # its eight pins have no timing arcs; any other pin without one fails.
        if re.search(r"STA-9716\].* pin scan_out\[\d\] of \w+ has no timing group", line):
            more = re.search(r"in (\d+) more place", line)
            if int(more.group(1) if more else 0) + 1 <= 8:
                continue
        if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line) or line.startswith("read back: unconnected"):
            failures.append(line.strip())
    return failures, lines


def check_timing(handoff, timer, environment, work):
    failures = []
    netlist = handoff / f"{DESIGN}.v"
    ports = netlist_ports(netlist)
    wrapper = work / f"{DESIGN}_wrapper.v"
    write_wrapper(ports, wrapper)
    script = str(Path(__file__).with_suffix(".tcl"))
    bits = 0
    for _, width, _ in ports:
        ends = re.findall(r"\d+", width)
        bits += abs(int(ends[0]) - int(ends[1])) + 1 if ends else 1

    for corner in CORNERS:
        model = handoff / f"{DESIGN}_{corner}.lib"
        if not model.exists():
            failures.append(f"timing model {model} is missing")
            continue
        found, lines = run_timer(timer, script, {**environment, "CHECK_MODEL": str(model), "CHECK_WRAPPER": str(wrapper)},
                                 work / f"read_back_{corner}.log")
        counted = [line for line in lines if line.endswith("model pins")]
        print(f"handoff: {model.name} read with {len(ports)} netlist ports ({bits} bits): "
              f"{counted[0].split(': ')[1] if counted else 'no pins read'}, {len(found)} faults")
        if counted and int(counted[0].split()[2]) != bits:
            found.append(f"the model has {counted[0].split()[2]} pins and the netlist {bits} port bits")
        failures += [f"{model.name}: {line}" for line in found]

    for mode in MODES:
        sdc = handoff / f"{DESIGN}_{mode}.sdc"
        if not sdc.exists():
            failures.append(f"constraints {sdc} are missing")
            continue
        text = sdc.read_text()
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"\s*source\b", line):
                failures.append(f"{sdc.name} line {number} sources a file")
            if MACHINE_PATH.search(line):
                failures.append(f"{sdc.name} line {number} names a path of this machine")
        found, lines = run_timer(timer, script, {**environment, "CHECK_SDC": str(sdc), "CHECK_NETLIST": str(netlist)},
                                 work / f"read_back_{mode}.log")
        clocks = [line for line in lines if line.endswith(" clocks")]
        print(f"handoff: {sdc.name} read on {netlist.name}: "
              f"{clocks[0].split(': ')[1] if clocks else 'not read'}, {len(found)} faults")
        failures += [f"{sdc.name}: {line}" for line in found]
    return failures


def spef_totals(path):
    capacitance_unit = resistance_unit = 1.0
    nets = 0
    capacitance = resistance = 0.0
    in_resistors = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                words = line.split()
                if words[0] == "*C_UNIT":
                    capacitance_unit = float(words[1]) * SPEF_UNITS[words[2].upper()]
                elif words[0] == "*R_UNIT":
                    resistance_unit = float(words[1]) * SPEF_UNITS[words[2].upper()]
                elif words[0] == "*D_NET":
                    nets += 1
                    capacitance += float(words[2])
                in_resistors = words[0] == "*RES"
            elif in_resistors and line.strip():
                resistance += float(line.split()[-1])
    return {"nets": nets, "capacitance": capacitance * capacitance_unit, "resistance": resistance * resistance_unit}


def worst_slacks(timer, environment, log_path):
    result = subprocess.run(shlex.split(timer) + [str(Path(__file__).with_name("check_handoff_slack.tcl"))],
                            env=environment, capture_output=True, text=True)
    Path(log_path).write_text(result.stdout + result.stderr)
    found = dict(re.findall(r"^worst slack (max|min) (\S+)$", result.stdout, re.MULTILINE))
    if result.returncode != 0 or len(found) != 2:
        return None
    return {"setup": float(found["max"]), "hold": float(found["min"])}


def check_parasitics(handoff, layout_db, signoff_run, timer, environment, work):
    failures = []
    recorded = {}
    report = Path(signoff_run) / "report.json"
    if report.exists():
        recorded = json.loads(report.read_text()).get("figures", {})
    print(f"handoff: parasitics against {signoff_run}, {SLACK_MODE} mode; C in pF, R in kohm, slack in ns")
    for corner, signoff_corner in SIGNOFF_CORNERS.items():
        spefs = {"hand-off": handoff / f"{DESIGN}_{corner}.spef",
                 "sign-off": Path(signoff_run) / "parasitics" / f"{signoff_corner}.spef"}
        missing = [str(path) for path in spefs.values() if not path.exists()]
        if missing:
            failures += [f"{corner}: parasitics {path} are missing" for path in missing]
            continue
        figures = {}
        for source, spef in spefs.items():
            figures[source] = spef_totals(spef)
            slacks = worst_slacks(timer, {**environment, "HANDOFF_CORNER": corner, "HANDOFF_DB": str(layout_db),
                                          "HANDOFF_SPEF": str(spef), "CHECK_SDC": f"constraints/{SLACK_MODE}.sdc"},
                                  work / f"slack_{corner}_{source}.log")
            if slacks is None:
                failures.append(f"{corner}: the timer gave no slack with {spef}; see {work}/slack_{corner}_{source}.log")
                slacks = {"setup": float("nan"), "hold": float("nan")}
            figures[source].update(slacks)
            values = figures[source]
            print(f"handoff: {corner:4} {source:8} {values['nets']:7d} nets  C {values['capacitance']:9.3f}  "
                  f"R {values['resistance'] / 1e3:9.3f}  setup {values['setup']:8.4f}  hold {values['hold']:8.4f}")
        setup = recorded.get(f"setup_slack_{SLACK_MODE}_{signoff_corner}_ns")
        hold = recorded.get(f"hold_slack_{SLACK_MODE}_{signoff_corner}_ns")
        if setup is not None and hold is not None:
            print(f"handoff: {corner:4} the sign-off run's own timing: setup {setup:8.4f}  hold {hold:8.4f}")

        ours, theirs = figures["hand-off"], figures["sign-off"]
        if ours["nets"] != theirs["nets"]:
            failures.append(f"{corner}: the hand-off SPEF has {ours['nets']} nets and the sign-off's {theirs['nets']}")
        for quantity in ("capacitance", "resistance"):
            change = ours[quantity] / theirs[quantity] - 1
            if not abs(change) <= TOTAL_TOLERANCE:
                failures.append(f"{corner}: total {quantity} is {change:+.2%} from the sign-off's, over {TOTAL_TOLERANCE:.1%}")
        for check in ("setup", "hold"):
            change = ours[check] - theirs[check]
            if not abs(change) <= SLACK_TOLERANCE:
                failures.append(f"{corner}: worst {check} slack is {change * 1e3:+.1f} ps from the one timed with "
                                f"the sign-off's SPEF, over {SLACK_TOLERANCE * 1e3:.0f} ps")
    return failures


SPARE_NAME = re.compile(r"^(?:u_aon\.)?spare\.x\d+(?:_y\d+)?\.[a-z0-9]+_\d+$")
SPARE_COLUMNS = ["instance", "cell", "kind", "x_um", "y_um", "orient", "domain", "island", "tie_nets",
                 "clock_leaf", "leaf_distance_um", "nearest_leaf", "nearest_leaf_distance_um"]
SPARE_SUPPLIES = ("VDD_SW", "VDD_AON")
CLOCK_REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_BUFFER = re.compile(r"^sg13g2_buf_\d+$")
HOLD_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TRACED_CELL = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "L_LO", "L_HI")


# placed cells, the supply of each VDD pin, and the pins of the named cells
# and of the cells whose master matches through
def read_layout_cells(def_path, wanted, through=None):
    cells, supply, pins = {}, {}, defaultdict(dict)
    units = None
    declared = None
    section = None
    net = None
    collecting = False
    with open(def_path) as layout:
        for line in layout:
            stripped = line.strip()
            if section is None:
                header = re.match(r"^(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
                if header:
                    section = header.group(1)
                    if section == "COMPONENTS":
                        declared = int(stripped.split()[1])
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
                elif stripped.startswith("- "):
                    raise ValueError(f"{def_path}: a component that this check does not read: {stripped[:120]}")
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                collecting = True
            if not collecting:
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+", 1)[0].split(";", 1)[0]):
                inst = inst.replace("\\", "")
                if section == "SPECIALNETS" and net in SPARE_SUPPLIES and pin == "VDD":
                    supply[inst] = net
                elif section == "NETS" and (inst in wanted or SPARE_NAME.match(inst)
                                            or through and through.match(cells.get(inst, ("",))[0])):
                    pins[inst][pin] = net
            if "+" in stripped or ";" in stripped:
                collecting = False
    if declared is None or len(cells) != declared:
        raise ValueError(f"{def_path}: {len(cells)} placed components read of {declared} declared")
    return cells, supply, pins


# pins and masters of the named cells, and of the cells whose master matches
# through, in a netlist written by the layout tool
def read_netlist_pins(netlist_path, wanted, through=None):
    pins, masters = {}, {}
    text = Path(netlist_path).read_text()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        name = match.group(2).lstrip("\\")
        if name in wanted or through and through.match(match.group(1)):
            masters[name] = match.group(1)
            pins[name] = {pin: net.strip().lstrip("\\")
                          for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))}
    return pins, masters


def net_drivers(pins):
    return {net: inst for inst, found in pins.items() for pin, net in found.items() if pin in OUTPUT_PINS}


# the cell at the head of the chain of matching repeaters that drives a net
def source_cell(net, pins, drivers, masters, through):
    for _ in range(64):
        inst = drivers.get(net)
        if inst is None or not through.match(masters.get(inst, "")):
            return inst
        net = pins[inst].get("A")
    return None


def read_spare_list(path, failures):
    rows = {}
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# generated by"):
        failures.append(f"{path.name} does not begin with the line that names its generator")
        return rows
    if lines[1:2] != [",".join(SPARE_COLUMNS)]:
        failures.append(f"{path.name} line 2 is not the header {','.join(SPARE_COLUMNS)}")
        return rows
    for number, fields in enumerate(csv.reader(lines[2:]), 3):
        if len(fields) != len(SPARE_COLUMNS):
            failures.append(f"{path.name} line {number} has {len(fields)} fields, not {len(SPARE_COLUMNS)}")
            continue
        row = dict(zip(SPARE_COLUMNS, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            failures.append(f"{path.name} line {number} has a place that is not a number: {row['x_um']}, {row['y_um']}")
            continue
        if row["instance"] in rows:
            failures.append(f"{path.name} line {number} lists {row['instance']} again")
        rows[row["instance"]] = row
    return rows


def check_spares(handoff, def_path, netlist_path, island_gates=False):
    failures = []
    listed = handoff / f"{DESIGN}_spares.csv"
    rows = read_spare_list(listed, failures) if listed.exists() else {}
    leaves = {row["clock_leaf"] for row in rows.values() if row["clock_leaf"]}
    through = TRACED_CELL if island_gates else None
    cells, supply, pins = read_layout_cells(def_path, set(rows) | leaves, through)
    spares = {name for name, place in cells.items() if SPARE_NAME.match(name) and place[0].startswith("sg13g2_")}
    if not spares and not listed.exists():
        print("handoff: the layout has no spare cells and the hand-off no spare list")
        return failures
    if not listed.exists():
        return [f"the layout has {len(spares)} spare cells and the spare list {listed} is missing"]

    netlist_pins = netlist_masters = None
    if netlist_path.exists():
        netlist_pins, netlist_masters = read_netlist_pins(netlist_path, spares | leaves, through)
    else:
        failures.append(f"netlist {netlist_path} is missing, so no clock leaf is checked in it")
    sources = [("layout", pins, {name: place[0] for name, place in cells.items()})]
    if netlist_pins is not None:
        sources.append(("netlist", netlist_pins, netlist_masters))
    sources = [(source, found, net_drivers(found), masters) for source, found, masters in sources]
    clocked = ("flop", "enable", "clock_gate") if island_gates else ("flop",)

    missing = sorted(spares - set(rows))
    extra = sorted(set(rows) - spares)
    failures += [f"spare {name} of the layout is missing from {listed.name}" for name in missing[:20]]
    failures += [f"{listed.name} lists {name}, which is not a spare cell of the layout" for name in extra[:20]]
    if len(missing) + len(extra) > 40:
        failures.append(f"{len(missing)} spares missing from the list and {len(extra)} listed cells not in the layout in all")
    for name in sorted(spares & set(rows)):
        row = rows[name]
        master, x, y, orient = cells[name]
        if row["cell"] != master:
            failures.append(f"{name} is {row['cell']} in the list and {master} in the layout")
        if abs(row["x_um"] - x) > TOLERANCE or abs(row["y_um"] - y) > TOLERANCE or row["orient"] != orient:
            failures.append(f"{name} is at ({row['x_um']}, {row['y_um']}) {row['orient']} in the list "
                            f"and at ({x}, {y}) {orient} in the layout")
        if row["domain"] != supply.get(name):
            failures.append(f"{name} is in {row['domain'] or 'no domain'} in the list and its VDD pin "
                            f"is on {supply.get(name, 'no supply')} in the layout")
        island, family = name.rsplit(".", 1)
        expected = {"slgcp": "clock_gate", "enable": "enable"}.get(family.rsplit("_", 1)[0], row["kind"])
        if island_gates and row["kind"] != expected:
            failures.append(f"{name} is listed as {row['kind']}, not {expected}")
        if "CLK" not in pins[name]:
            if row["kind"] in clocked or row["clock_leaf"]:
                failures.append(f"{name} has a clock leaf in the list and no CLK pin in the layout")
            continue
        if row["kind"] not in clocked or not row["clock_leaf"]:
            failures.append(f"{name} has a CLK pin and no clock leaf in the list")
            continue

        # spare flops and enable registers behind their own island's gate
        if row["kind"] in ("flop", "enable") and island_gates:
            gate = f"{island}.slgcp_0"
            if row["clock_leaf"] != gate:
                failures.append(f"{name}: the list gives {row['clock_leaf']} as its clock, not its island's gate {gate}")
            for source, found, drivers, masters in sources:
                clock_net = found.get(name, {}).get("CLK")
                head = source_cell(clock_net, found, drivers, masters, CLOCK_BUFFER)
                if head != gate:
                    failures.append(f"{name}: CLK net {clock_net} is not driven from its island's gate {gate} "
                                    f"in the {source} (traced to {head or 'no cell'})")
                if row["kind"] == "enable":
                    data_net = found.get(name, {}).get("D")
                    tie = drivers.get(data_net)
                    if tie is None or masters.get(tie) != "sg13g2_tielo" or not tie.startswith(f"{island}.tielo_"):
                        failures.append(f"{name}: D net {data_net} is not the tie-low of its island in the {source} "
                                        f"(driver {tie})")
            continue

        # hold repair may put buffers or delay cells between the enable
        # register and its gate, never an inverter
        if row["kind"] == "clock_gate":
            enable = f"{island}.enable_0"
            for source, found, drivers, masters in sources:
                gate_net = found.get(name, {}).get("GATE")
                head = source_cell(gate_net, found, drivers, masters, HOLD_CELL)
                if head != enable:
                    failures.append(f"{name}: GATE net {gate_net} is not driven from its island's enable register "
                                    f"{enable} in the {source} (traced to {head or 'no cell'})")

        # the leaf must be a buffer or inverter whose output is the flop's clock net
        leaf = row["clock_leaf"]
        for source, found, _, _ in sources:
            clock_net = found.get(name, {}).get("CLK")
            output = {net for pin, net in found.get(leaf, {}).items() if pin in ("X", "Y")}
            if clock_net is None or clock_net not in output:
                failures.append(f"{name}: the listed leaf {leaf} does not drive its CLK net {clock_net} in the {source}")
        if leaf in cells and not CLOCK_REPEATER.match(cells[leaf][0]):
            failures.append(f"{name}: the listed leaf {leaf} is a {cells[leaf][0]}, not a buffer or inverter")
        if row["nearest_leaf"] and row["nearest_leaf"] not in cells:
            failures.append(f"{name}: the nearest leaf {row['nearest_leaf']} is not a cell of the layout")

    if island_gates:
        kinds = defaultdict(list)
        for name in spares:
            kinds[name.rsplit(".", 1)[0]].append(rows.get(name, {}).get("kind"))
        for island, found in sorted(kinds.items()):
            if found.count("clock_gate") != 1 or found.count("enable") != 1:
                failures.append(f"{island} has {found.count('clock_gate')} clock gates and {found.count('enable')} "
                                f"enable registers in the list, not one of each")

    flops = sum(1 for row in rows.values() if row["kind"] == "flop")
    gated = ""
    if island_gates:
        gated = f", {sum(1 for row in rows.values() if row['kind'] == 'clock_gate')} island gates"
    print(f"handoff: {listed.name} has {len(rows)} rows ({flops} flops{gated}), the layout {len(spares)} spare and tie cells")
    return failures


def main(handoff, def_path, config_path, timer, layout_db, signoff_run, island_gates):
    handoff = Path(handoff)
    failures = []
    lef = handoff / f"{DESIGN}.lef"
    if lef.exists():
        failures += check_abstract(lef, def_path, config_path)
    else:
        failures.append(f"abstract {lef} is missing")
    failures += check_spares(handoff, def_path, handoff / f"{DESIGN}.v", island_gates)
    work = handoff / "check"
    work.mkdir(exist_ok=True)
    failures += check_timing(handoff, timer, dict(os.environ), work)
    failures += check_parasitics(handoff, layout_db, signoff_run, timer, dict(os.environ), work)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"handoff views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    for name in ("handoff", "def_path", "config_path", "timer", "layout_db", "signoff_run"):
        parser.add_argument(name)
    parser.add_argument("--island-gates", action="store_true")
    sys.exit(main(**vars(parser.parse_args())))
