import argparse
import math
import os
import re
import sys
from collections import defaultdict

RAILS = ("VDD_SW", "VDD_AON")
GROUND = "VSS"

# Side coupling between supply wires of one layer is counted up to this gap,
# beyond which the wires and cells between them shield it.
COUPLING_REACH_UM = 10.0

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Problems:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)

    def __bool__(self):
        return bool(self.lines)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise SystemExit(f"droop: FAIL, {what} {path or '(not given)'} is missing\ndroop: FAIL")


# technology and cell abstracts

def read_lef(paths, problems):
    layers = {}
    macros = {}
    site_height = None
    site = None
    for path in paths:
        need_file(path, "LEF")
        layer = macro = pin = None
        in_port = False
        port_layer = None
        for raw in open(path):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            if words[0] == "LAYER" and macro is None and layer is None and len(words) == 2:
                layer = {"name": words[1]}
                continue
            if layer is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layers[layer["name"]] = layer
                    layer = None
                elif words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 3:
                    layer["width"] = float(words[1])
                elif words[0] in ("HEIGHT", "THICKNESS", "EDGECAPACITANCE") and len(words) == 3:
                    layer[words[0].lower()] = float(words[1])
                elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
                    layer["cpersqdist"] = float(words[2])
                elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
                    layer["rpersq"] = float(words[2])
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "pins": {}, "class": ""}
                continue
            if macro is None:
                if words[0] == "SIZE" and site_height is None and site == "CoreSite":
                    site_height = float(words[3])
                continue
            if pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif words[0] == "USE":
                    pin["use"] = words[1].upper()
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and in_port:
                    in_port = False
                elif in_port and words[0] == "LAYER":
                    port_layer = words[1]
                elif in_port and words[0] == "RECT":
                    values = [float(value) for value in words[1:5]]
                    pin["rects"].append((port_layer, min(values[0], values[2]), min(values[1], values[3]),
                                         max(values[0], values[2]), max(values[1], values[3])))
                continue
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
            elif words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                if "size" not in macro:
                    problems.add(f"LEF {path}: macro {macro['name']} has no SIZE")
                else:
                    macros[macro["name"]] = macro
                macro = None
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        data = layers.get(name)
        if not data or any(key not in data for key in ("width", "height", "thickness", "cpersqdist", "edgecapacitance", "rpersq")):
            problems.add(f"LEF: layer {name} lacks width, height, thickness, capacitance or resistance")
    if site_height is None:
        problems.add("LEF: no CoreSite")
    return layers, macros, site_height


def read_liberty(paths, problems):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"{}\n]*)"?\s*;')
    for path in paths:
        need_file(path, "Liberty")
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        capacitance_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        leakage_unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([\d.]*)\s*(\w+)\s*"?', text)
        if not capacitance_unit or not leakage_unit:
            problems.add(f"Liberty {path}: no capacitance or leakage unit")
            continue
        farads = float(capacitance_unit.group(1)) * {"ff": 1e-15, "pf": 1e-12}.get(capacitance_unit.group(2).lower(), math.nan)
        watts = float(leakage_unit.group(1) or 1) * {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3}.get(leakage_unit.group(2).lower(), math.nan)
        if math.isnan(farads) or math.isnan(watts):
            problems.add(f"Liberty {path}: units not understood")
            continue
        bus_types = {}
        stack = []
        for match in token.finditer(text):
            if match.group(1):
                stack.append({"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}})
                continue
            if match.group(3):
                if stack:
                    stack[-1]["attributes"][match.group(3)] = match.group(4).strip()
                continue
            if not stack:
                problems.add(f"Liberty {path}: unbalanced braces")
                break
            group = stack.pop()
            attributes = group["attributes"]
            if group["kind"] == "type":
                try:
                    bus_types[group["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
                except (KeyError, ValueError):
                    problems.add(f"Liberty {path}: bus type {group['name']} without its bits")
            elif group["kind"] == "cell":
                leakage = attributes.get("cell_leakage_power")
                cells[group["name"]] = {"pins": group.get("pins", {}),
                                        "leakage": float(leakage) * watts if leakage is not None else None}
            elif group["kind"] == "pin" and ":" not in group["name"]:
                bus = stack[-1] if stack and stack[-1]["kind"] == "bus" else None
                inherited = bus["attributes"] if bus else {}
                direction = attributes.get("direction") or inherited.get("direction")
                capacitance = attributes.get("capacitance") or inherited.get("capacitance")
                owner = bus if bus else (stack[-1] if stack and stack[-1]["kind"] == "cell" else None)
                if owner is not None and direction:
                    owner.setdefault("pins", {})[group["name"]] = (direction, float(capacitance) * farads if capacitance else 0.0)
            elif group["kind"] == "bus" and stack and stack[-1]["kind"] == "cell":
                pins = stack[-1].setdefault("pins", {})
                pins.update(group.get("pins", {}))
                bits = bus_types.get(attributes.get("bus_type"))
                if bits is None:
                    problems.add(f"Liberty {path}: bus {group['name']} of unknown type")
                    continue
                capacitance = attributes.get("capacitance")
                for bit in range(min(bits), max(bits) + 1):
                    name = f"{group['name']}[{bit}]"
                    if name not in pins and attributes.get("direction"):
                        pins[name] = (attributes["direction"], float(capacitance) * farads if capacitance else 0.0)
        if stack:
            problems.add(f"Liberty {path}: {len(stack)} groups left open")
    return cells


def read_capacitance_table(path, problems):
    need_file(path, "capacitance table")
    table = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 2 or float(words[1]) <= 0:
                raise ValueError
            table[words[0]] = float(words[1]) * 1e-15
        except ValueError:
            problems.add(f"capacitance table {path}:{number}: not a cell and a capacitance in fF: {line.strip()}")
    if not table:
        problems.add(f"capacitance table {path}: no cell")
    return table


def read_power(path, problems):
    need_file(path, "power table")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            problems.add(f"power table {path}: header not understood: {' '.join(header)}")
            return power
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
                if any(math.isnan(value) for value in values):
                    raise ValueError
            except ValueError:
                problems.add(f"power table {path}:{number}: not understood: {line.strip()[:120]}")
                continue
            power[fields[0]] = (fields[1], values[1], values[3])
    if not power:
        problems.add(f"power table {path}: no instance")
    return power


# layout

def transform(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    return height - y, width - x


def statements(handle, problems, section):
    text = []
    for raw in handle:
        line = raw.strip()
        if line.startswith("END "):
            if text:
                problems.add(f"DEF: {section} statement without its ';': {' '.join(text)[:120]}")
            return
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)
            text = []


def special_wire(line, units, problems):
    match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (\d+)((?: \+ (?:SHAPE|MASK|STYLE) \S+)*) (.*)$", line)
    if not match:
        problems.add(f"DEF: special wiring not understood: {line[:120]}")
        return None, []
    layer, width, rest = match.group(1), int(match.group(2)) / units, match.group(4)
    rest = rest.rstrip(" ;")
    previous = None
    segments = []
    for item in re.finditer(r"\(\s*[^)]*\)|\S+", rest):
        token = item.group(0)
        point = POINT.fullmatch(token)
        if point:
            x = previous[0] if point.group(1) == "*" else int(point.group(1)) / units
            y = previous[1] if point.group(2) == "*" else int(point.group(2)) / units
            if previous is not None:
                segments.append((previous, (x, y)))
            previous = (x, y)
        elif not (re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", token) and previous is not None):
            problems.add(f"DEF: special wiring not understood: {line[:120]}")
            return None, []
    rects = []
    for (x1, y1), (x2, y2) in segments:
        if width <= 0:
            continue
        if y1 == y2:
            rects.append((min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2))
        elif x1 == x2:
            rects.append((x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2)))
        else:
            problems.add(f"DEF: diagonal special wire: {line[:120]}")
    return layer, rects


def read_def(path, macros, cells, layers, problems):
    need_file(path, "layout DEF")
    units = None
    components = {}
    rows = []
    supplies = {net: {"explicit": set(), "any_pin": set(), "rects": defaultdict(list)} for net in RAILS + (GROUND,)}
    nondefault = {}
    net_loads = {}
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units))
            elif line.startswith("NONDEFAULTRULES"):
                current = None
                for raw_rule in handle:
                    rule = raw_rule.strip()
                    if rule.startswith("END NONDEFAULTRULES"):
                        break
                    if rule.startswith("- "):
                        current = rule.split()[1]
                        nondefault[current] = {}
                    found = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", rule)
                    if found and current:
                        nondefault[current][found.group(1)] = int(found.group(2)) / units
            elif line.startswith("COMPONENTS"):
                for statement in statements(handle, problems, "COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+)(.*);$", statement)
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if not match:
                        problems.add(f"DEF: component not understood: {statement[:120]}")
                        continue
                    name = match.group(1).replace("\\", "")
                    master = match.group(2)
                    if not place or place.group(3) not in ORIENTS:
                        problems.add(f"cannot place {name}: not placed in the layout")
                        continue
                    if master not in macros:
                        problems.add(f"cannot place {name}: no LEF for {master}")
                        continue
                    components[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
            elif line.startswith("SPECIALNETS"):
                net = None
                for raw_special in handle:
                    special = raw_special.strip()
                    if special.startswith("END SPECIALNETS"):
                        break
                    ends = special.endswith(";")
                    if special.startswith("- "):
                        net = special.split()[1]
                        if net not in supplies:
                            problems.add(f"DEF: supply net {net} is not one of {', '.join(RAILS + (GROUND,))}")
                            net = None
                        special = special[2:].split(None, 1)[1] if len(special.split()) > 2 else ""
                    if net is None:
                        continue
                    if special.startswith("+ ROUTED") or special.startswith("NEW "):
                        layer, rects = special_wire(special, units, problems)
                        if layer is not None:
                            supplies[net]["rects"][layer].extend(rects)
                    elif special.startswith("+ RECT"):
                        found = re.match(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", special)
                        if not found:
                            problems.add(f"DEF: special shape not understood: {special[:120]}")
                        else:
                            values = [int(value) / units for value in found.groups()[1:]]
                            supplies[net]["rects"][found.group(1)].append((min(values[0], values[2]), min(values[1], values[3]),
                                                                          max(values[0], values[2]), max(values[1], values[3])))
                    else:
                        for instance, pin in CONNECTION.findall(special):
                            if instance == "PIN":
                                continue
                            if instance == "*":
                                supplies[net]["any_pin"].add(pin)
                            else:
                                supplies[net]["explicit"].add(instance.replace("\\", ""))
                        left = CONNECTION.sub("", special)
                        left = re.sub(r"\+ USE \w+", "", left).replace(";", "").strip()
                        if left:
                            problems.add(f"DEF: supply net line not understood: {special[:120]}")
                    if ends:
                        net = None
            elif line.startswith("NETS"):
                read_nets(handle, units, components, cells, macros, layers, nondefault, net_loads, problems)
    if units is None or not rows:
        problems.add(f"DEF {path}: no units or rows")
    return units, components, rows, supplies, net_loads


def read_nets(handle, units, components, cells, macros, layers, nondefault, net_loads, problems):
    name = None
    connections = []
    lengths = defaultdict(float)
    rule = None
    for raw in handle:
        line = raw.strip()
        if line.startswith("END NETS"):
            return
        if line.startswith("- "):
            parts = line.split(None, 2)
            name = parts[1]
            connections = []
            lengths = defaultdict(float)
            rule = None
            line = parts[2] if len(parts) > 2 else ""
        if name is None:
            problems.add(f"DEF: net line outside a net: {line[:120]}")
            continue
        if line.startswith("+ ROUTED") or line.startswith("NEW "):
            match = re.match(r"(?:\+ ROUTED|NEW) (\S+)((?: TAPER| TAPERRULE \S+| \+ MASK \d+| \+ VIRTUAL)*) (.*)$", line)
            if not match:
                problems.add(f"DEF: net {name}: wiring not understood: {line[:120]}")
            else:
                layer = match.group(1)
                previous = None
                rest = re.sub(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", "", match.group(3))
                for item in re.finditer(r"\([^)]*\)|[^\s;]+", rest):
                    token = item.group(0)
                    point = POINT.fullmatch(token)
                    if point:
                        x = previous[0] if point.group(1) == "*" else int(point.group(1))
                        y = previous[1] if point.group(2) == "*" else int(point.group(2))
                        if previous is not None:
                            lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                        previous = (x, y)
                    elif token.startswith("Via") or token.startswith("via") or token in ("+", "VIRTUAL", "MASK") or token.isdigit():
                        continue
                    else:
                        problems.add(f"DEF: net {name}: wiring not understood: {line[:120]}")
                        break
        else:
            for instance, pin in CONNECTION.findall(line):
                connections.append((instance.replace("\\", ""), pin.replace("\\", "")))
            left = CONNECTION.sub("", line)
            found = re.search(r"\+ NONDEFAULTRULE (\S+)", left)
            if found:
                rule = found.group(1)
            left = re.sub(r"\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+", "", left).replace(";", "").strip()
            if left:
                problems.add(f"DEF: net {name}: line not understood: {line[:120]}")
        if line.endswith(";"):
            finish_net(name, connections, lengths, rule, components, cells, macros, layers, nondefault, net_loads, problems)
            name = None


def pin_data(master, pin, cells, macros):
    cell = cells.get(master)
    if cell and pin in cell["pins"]:
        return cell["pins"][pin]
    lef_pin = macros.get(master, {}).get("pins", {}).get(pin)
    if lef_pin and lef_pin["direction"]:
        return (lef_pin["direction"], None)
    return None


def finish_net(name, connections, lengths, rule, components, cells, macros, layers, nondefault, net_loads, problems):
    wire = 0.0
    for layer, length in lengths.items():
        data = layers.get(layer)
        if data is None or "cpersqdist" not in data:
            problems.add(f"DEF: net {name} runs on {layer}, which has no capacitance in the LEF")
            continue
        width = nondefault.get(rule, {}).get(layer, data["width"])
        wire += length * (data["cpersqdist"] * width + 2 * data["edgecapacitance"]) * 1e-12
    pins = 0.0
    drivers = []
    for instance, pin in connections:
        if instance == "PIN":
            continue
        component = components.get(instance)
        if component is None:
            problems.add(f"DEF: net {name} reaches {instance}, which is not placed")
            continue
        data = pin_data(component[0], pin, cells, macros)
        if data is None:
            problems.add(f"no direction for pin {pin} of {component[0]} on net {name}")
            continue
        direction, capacitance = data
        if direction == "output":
            drivers.append(instance)
        elif capacitance is None:
            problems.add(f"no capacitance for input {pin} of {component[0]} on net {name}")
        else:
            pins += capacitance
    if len(drivers) > 1:
        problems.add(f"DEF: net {name} has {len(drivers)} drivers")
    if drivers:
        net_loads[drivers[0]] = net_loads.get(drivers[0], 0.0) + wire + pins


# tiles

class Tiles:
    def __init__(self, core, size):
        self.core = core
        self.size = size
        self.columns = max(1, math.ceil((core[2] - core[0]) / size - 1e-9))
        self.rows = max(1, math.ceil((core[3] - core[1]) / size - 1e-9))
        self.values = defaultdict(lambda: defaultdict(float))

    def index(self, x, y):
        if not (self.core[0] - 1e-6 <= x <= self.core[2] + 1e-6 and self.core[1] - 1e-6 <= y <= self.core[3] + 1e-6):
            return None
        column = min(self.columns - 1, max(0, int((x - self.core[0]) // self.size)))
        row = min(self.rows - 1, max(0, int((y - self.core[1]) // self.size)))
        return column, row

    def bounds(self, column, row):
        x0 = self.core[0] + column * self.size
        y0 = self.core[1] + row * self.size
        return x0, y0, min(x0 + self.size, self.core[2]), min(y0 + self.size, self.core[3])

    def add_point(self, x, y, key, value):
        tile = self.index(x, y)
        if tile is None:
            return False
        self.values[tile][key] += value
        return True

    # spread over the rectangle by area; a part outside the core goes to the edge tiles
    def add_rect(self, rect, key, value):
        x1, y1, x2, y2 = rect
        x1c, x2c = max(x1, self.core[0]), min(x2, self.core[2])
        y1c, y2c = max(y1, self.core[1]), min(y2, self.core[3])
        if x2c <= x1c or y2c <= y1c:
            x = min(max((x1 + x2) / 2, self.core[0]), self.core[2])
            y = min(max((y1 + y2) / 2, self.core[1]), self.core[3])
            self.values[self.index(x, y)][key] += value
            return
        area = (x2c - x1c) * (y2c - y1c)
        first = self.index(x1c, y1c)
        last = self.index(x2c - 1e-9, y2c - 1e-9)
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                bx0, by0, bx1, by1 = self.bounds(column, row)
                part = max(0.0, min(x2c, bx1) - max(x1c, bx0)) * max(0.0, min(y2c, by1) - max(y1c, by0))
                if part > 0:
                    self.values[(column, row)][key] += value * part / area


def grid_capacitance(supplies, layers, tiles):
    def substrate(layer, rect):
        data = layers[layer]
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        return (data["cpersqdist"] * width * height + data["edgecapacitance"] * 2 * (width + height)) * 1e-12

    totals = {rail: 0.0 for rail in RAILS}
    order = sorted(layers, key=lambda name: layers[name].get("height", 0.0))
    ground = supplies[GROUND]["rects"]
    for rail in RAILS:
        for layer, rects in supplies[rail]["rects"].items():
            if layer not in layers or "cpersqdist" not in layers[layer]:
                continue
            for rect in rects:
                value = substrate(layer, rect)
                totals[rail] += value
                tiles.add_rect(rect, ("grid", rail), value)

            # overlap with VSS wiring on the other layers
            for other, ground_rects in ground.items():
                if other == layer or other not in layers or "cpersqdist" not in layers[other]:
                    continue
                lower, upper = (layers[layer], layers[other]) if order.index(layer) < order.index(other) else (layers[other], layers[layer])
                gap = upper["height"] - lower["height"] - lower["thickness"]
                if gap <= 0:
                    continue
                per_area = upper["cpersqdist"] * upper["height"] / gap * 1e-12
                for rect in rects:
                    for ground_rect in ground_rects:
                        x1, y1 = max(rect[0], ground_rect[0]), max(rect[1], ground_rect[1])
                        x2, y2 = min(rect[2], ground_rect[2]), min(rect[3], ground_rect[3])
                        if x2 > x1 and y2 > y1:
                            value = per_area * (x2 - x1) * (y2 - y1)
                            totals[rail] += value
                            tiles.add_rect((x1, y1, x2, y2), ("grid", rail), value)

            # side coupling to VSS wiring on the same layer
            data = layers[layer]
            permittivity = data["cpersqdist"] * data["height"] * 1e-12
            for rect in rects:
                for ground_rect in ground.get(layer, []):
                    run_x = min(rect[2], ground_rect[2]) - max(rect[0], ground_rect[0])
                    run_y = min(rect[3], ground_rect[3]) - max(rect[1], ground_rect[1])
                    gap_x, gap_y = -run_x, -run_y
                    if run_x > 0 and 0 < gap_y <= COUPLING_REACH_UM:
                        value = permittivity * data["thickness"] * run_x / gap_y
                    elif run_y > 0 and 0 < gap_x <= COUPLING_REACH_UM:
                        value = permittivity * data["thickness"] * run_y / gap_x
                    else:
                        continue
                    x1, y1 = max(rect[0], ground_rect[0]), max(rect[1], ground_rect[1])
                    x2, y2 = min(rect[2], ground_rect[2]), min(rect[3], ground_rect[3])
                    totals[rail] += value
                    tiles.add_rect((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), ("grid", rail), value)
    return totals


# Sheet resistance of one supply's top grid across the core in each direction,
# from the width of its straps on TopMetal1 (north-south) and TopMetal2
# (east-west).
def sheet_resistance(supplies, layers, core, net):
    conductance = {"x": 0.0, "y": 0.0}
    for layer in ("TopMetal1", "TopMetal2"):
        for x1, y1, x2, y2 in supplies[net]["rects"].get(layer, []):
            if y2 - y1 > 0.5 * (core[3] - core[1]):
                conductance["y"] += (x2 - x1) / layers[layer]["rpersq"] / (core[2] - core[0])
            elif x2 - x1 > 0.5 * (core[2] - core[0]):
                conductance["x"] += (y2 - y1) / layers[layer]["rpersq"] / (core[3] - core[1])
    return {axis: (1.0 / value if value > 0 else math.inf) for axis, value in conductance.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow corner Liberty of the cells and macros")
    parser.add_argument("--capacitance", required=True, help="decap cells and their capacitance in fF")
    parser.add_argument("--tile", type=float, required=True, help="tile edge in um")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--limit", type=float, required=True, help="droop limit in percent of the supply")
    parser.add_argument("--tiles-out", required=True, help="per-tile table for a picture")
    arguments = parser.parse_args()

    problems = Problems()
    volts = arguments.volts
    frequency = 1e9 / arguments.period
    limit = arguments.limit / 100 * volts

    layers, macros, site_height = read_lef(arguments.lef, problems)
    cells = read_liberty(arguments.liberty, problems)
    decap = read_capacitance_table(arguments.capacitance, problems)
    power = read_power(arguments.power, problems)
    _, components, rows, supplies, net_loads = read_def(arguments.def_file, macros, cells, layers, problems)
    if site_height is None or not rows:
        for line in problems.lines[:40]:
            print(f"FAIL: {line}")
        print("droop: FAIL")
        return 1

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + site_height)
    tiles = Tiles(core, arguments.tile)

    # supply rail of every instance
    rail_of = {}
    for rail in RAILS:
        members = set(supplies[rail]["explicit"])
        for pin in supplies[rail]["any_pin"]:
            members.update(name for name, component in components.items() if pin in macros[component[0]]["pins"])
        for name in members:
            if rail_of.setdefault(name, rail) != rail:
                problems.add(f"{name} is on both {rail_of[name]} and {rail}")

    unplaced = sorted(name for name in power if name not in components)
    if unplaced:
        problems.add(f"cannot place {len(unplaced)} instances of the power table, none in the layout: {', '.join(unplaced[:5])}")
    unpowered = sorted(name for name in components if name not in power)
    if unpowered:
        problems.add(f"{len(unpowered)} instances of the layout are not in the power table: {', '.join(unpowered[:5])}")

    charge = defaultdict(float)
    supply_power = defaultdict(float)
    idle = defaultdict(float)
    decap_count = defaultdict(int)
    decap_capacitance = defaultdict(float)
    decap_leakage = 0.0
    for name, (master, x, y, orient) in components.items():
        macro = macros[master]
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        rail = rail_of.get(name)
        if rail is None:
            if any(pin["use"] == "POWER" for pin in macro["pins"].values()):
                problems.add(f"{name} ({master}) is on no supply of {', '.join(RAILS)}")
            continue
        if tiles.index(*centre) is None:
            problems.add(f"cannot place {name}: its centre lies outside the core")
            continue
        if macro["class"] == "CORE SPACER" and master not in decap:
            tiles.add_point(*centre, ("free", rail), width * height)

        if master in decap:
            decap_count[master] += 1
            decap_capacitance[rail] += decap[master]
            tiles.add_point(*centre, ("decap", rail), decap[master])
            leakage = cells.get(master, {}).get("leakage")
            if leakage is None:
                problems.add(f"no leakage of {master} in Liberty")
            else:
                decap_leakage += leakage

        entry = power.get(name)
        if entry is None:
            continue
        if entry[0] != master:
            problems.add(f"{name} is {entry[0]} in the power table and {master} in the layout")
        _, switching, total = entry

        # A macro draws its charge through its supply pins, a cell at its centre.
        cycle_charge = total / (volts * frequency)
        charge[rail] += cycle_charge
        supply_power[rail] += total
        pins = [rect for pin in macro["pins"].values() if pin["use"] == "POWER" for rect in pin["rects"]]
        if macro["class"] == "BLOCK" and pins:
            area = sum((rect[3] - rect[1]) * (rect[4] - rect[2]) for rect in pins)
            for _, px1, py1, px2, py2 in pins:
                ax, ay = transform(orient, px1, py1, *macro["size"])
                bx, by = transform(orient, px2, py2, *macro["size"])
                tiles.add_rect((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)),
                               ("charge", rail), cycle_charge * (px2 - px1) * (py2 - py1) / area)
        else:
            tiles.add_point(*centre, ("charge", rail), cycle_charge)

        # Output nets that hold their level in a cycle keep their capacitance
        # between the rails through the driver. The switching power gives the
        # fraction of cycles in which they toggle.
        load = net_loads.get(name, 0.0)
        if load > 0:
            toggles = 2 * switching / (load * volts ** 2 * frequency)
            held = load * max(0.0, 1.0 - toggles)
            idle[rail] += held
            tiles.add_point(*centre, ("idle", rail), held)

    grid = grid_capacitance(supplies, layers, tiles)

    # whole rails
    print(f"droop: layout {arguments.def_file}")
    print(f"droop: power {arguments.power}")
    print(f"droop: {len(components)} instances, clock {arguments.period:.3f} ns, {volts:.2f} V, "
          f"limit {arguments.limit:g}% ({limit * 1e3:.1f} mV)")
    listed = ", ".join(f"{master} {decap_count[master]}" for master in sorted(decap))
    print(f"decap: {sum(decap_count.values())} cells ({listed}), "
          + ", ".join(f"{rail} {decap_capacitance[rail] * 1e12:.1f} pF" for rail in RAILS)
          + f", leakage {decap_leakage * 1e6:.3f} uW at the slow corner")
    failed = False
    groups = {rail: (rail,) for rail in RAILS}
    groups[GROUND] = RAILS
    largest = max(decap.values()) if decap else math.nan
    for rail, members in groups.items():
        rail_charge = sum(charge[member] for member in members)
        parts = [sum(source[member] for member in members) for source in (decap_capacitance, idle, grid)]
        total = sum(parts)
        droop = rail_charge / total if total > 0 else math.inf
        failed |= droop > limit
        label = f"{rail} (both rails)" if rail == GROUND else rail
        print(f"rail {label}: {sum(supply_power[member] for member in members) * 1e3:.2f} mW, {rail_charge * 1e12:.1f} pC a cycle; "
              f"decap {parts[0] * 1e12:.1f} pF, idle {parts[1] * 1e12:.1f} pF, grid {parts[2] * 1e12:.1f} pF; "
              f"droop {droop * 1e3:.1f} mV: {'PASS' if droop <= limit else 'FAIL'}")
        if rail != GROUND:
            needed = max(0.0, rail_charge / limit - parts[1] - parts[2])
            print(f"rail {label}: decap for the limit {needed * 1e12:.1f} pF, {needed / largest:.0f} of the largest decap cell")

    # how fast the grid shares charge across a tile
    ground_sheet = sheet_resistance(supplies, layers, core, GROUND)
    switched_sheet = sheet_resistance(supplies, layers, core, "VDD_SW")
    loop = max(switched_sheet[axis] + ground_sheet[axis] for axis in ("x", "y"))
    density = (sum(decap_capacitance.values()) + sum(idle.values()) + sum(grid.values())) / ((core[2] - core[0]) * (core[3] - core[1]))
    share = loop * density * arguments.tile ** 2
    print(f"tiles: {arguments.tile:g} um, {tiles.columns} x {tiles.rows}; VDD_SW and VSS grid {loop:.3f} ohm per square, "
          f"{density * 1e15:.2f} fF/um2, {share * 1e12:.0f} ps across a tile")

    # tiles
    kinds = ("charge", "decap", "idle", "grid", "free")
    header = ["column", "row", "x0_um", "y0_um", "x1_um", "y1_um"]
    for rail in groups:
        header += [f"{rail}_{name}" for name in ("charge_pC", "decap_pF", "idle_pF", "grid_pF", "free_um2", "droop_mV")]
    worst = {}
    failing = defaultdict(int)
    judged = defaultdict(int)
    density_largest = max((decap[master] / (macros[master]["size"][0] * macros[master]["size"][1])
                           for master in decap if master in macros), default=math.nan)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.tiles_out)), exist_ok=True)
    with open(arguments.tiles_out, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in range(tiles.rows):
            for column in range(tiles.columns):
                values = tiles.values.get((column, row), {})
                bounds = tiles.bounds(column, row)
                fields = [str(column), str(row)] + [f"{value:.2f}" for value in bounds]
                for rail, members in groups.items():
                    own = {kind: sum(values.get((kind, member), 0.0) for member in members) for kind in kinds}
                    capacitance = own["decap"] + own["idle"] + own["grid"]
                    droop = 0.0
                    if own["charge"] > 0:
                        droop = own["charge"] / capacitance if capacitance > 0 else math.inf
                        judged[rail] += 1
                        failing[rail] += droop > limit
                        if rail not in worst or droop > worst[rail][0]:
                            worst[rail] = (droop, column, row, bounds, own)
                    fields += [f"{own['charge'] * 1e12:.3f}", f"{own['decap'] * 1e12:.2f}", f"{own['idle'] * 1e12:.2f}",
                               f"{own['grid'] * 1e12:.2f}", f"{own['free']:.0f}", f"{droop * 1e3:.2f}"]
                table.write("\t".join(fields) + "\n")

    for rail in groups:
        if rail not in worst:
            problems.add(f"no tile draws charge from {rail}")
            continue
        droop, column, row, bounds, own = worst[rail]
        capacitance = own["decap"] + own["idle"] + own["grid"]
        needed = max(0.0, own["charge"] / limit - own["idle"] - own["grid"])
        room = own["decap"] + own["free"] * density_largest
        print(f"worst tile {rail}: ({column}, {row}) at x {bounds[0]:.0f} to {bounds[2]:.0f} um, y {bounds[1]:.0f} to {bounds[3]:.0f} um, "
              f"{own['charge'] * 1e12:.2f} pC on {capacitance * 1e12:.1f} pF, {droop * 1e3:.1f} mV; decap for the limit "
              f"{needed * 1e12:.0f} pF, room for {room * 1e12:.0f} pF")
    print("failing tiles: " + ", ".join(f"{rail} {failing[rail]} of {judged[rail]}" for rail in groups))
    print(f"tiles: table in {arguments.tiles_out}")
    failed |= any(failing.values())

    for line in problems.lines[:40]:
        print(f"FAIL: {line}")
    if len(problems.lines) > 40:
        print(f"FAIL: {len(problems.lines) - 40} more problems")
    if failed or problems:
        print("droop: FAIL")
        return 1
    print("droop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
