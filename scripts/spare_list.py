import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

SPARE_NAME = re.compile(r"^(?P<island>(?:u_aon\.)?spare\.x\d+(?:_y\d+)?)\.(?P<family>[a-z0-9]+)_(?P<index>\d+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_|tap", re.IGNORECASE)
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_BUFFER = re.compile(r"^sg13g2_buf_\d+$")
HOLD_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TIE_LOW = "sg13g2_tielo"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCKS = ("clk", "ring_clk")
SUPPLIES = ("VDD_SW", "VDD_AON")
COLUMNS = ["instance", "cell", "kind", "x_um", "y_um", "orient", "domain", "island", "tie_nets",
           "clock_leaf", "leaf_distance_um", "nearest_leaf", "nearest_leaf_distance_um"]

# every gate should lie within this distance of an island of its own domain
REACH = 180.0


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": set(), "outputs": set()}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"].add(pin)
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in masters and masters[words[1]] is macro:
                    macro = None
    return masters


def unescape(name):
    return name.replace("\\", "")


# Only the parts of the DEF that the list needs: placed components, the
# supply each cell's VDD pin joins, and the connections of every signal net.
def read_def(path):
    layout = {"components": {}, "nets": {}, "supply": {}, "regions": {}}
    units = None
    section = None
    entry = ""
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                header = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|REGIONS)\s+\d+\s*;", stripped)
                if header:
                    section = header.group(1)
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                continue
            if stripped == f"END {section}":
                section = None
                continue

            if section in ("COMPONENTS", "REGIONS"):
                entry += " " + stripped
                if not stripped.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                    if not match:
                        raise SystemExit(f"spare list: a component without a place in {path}: {entry.strip()[:120]}")
                    name, master, status, x, y, orient = match.groups()
                    layout["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient)
                else:
                    match = re.match(r"\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                    if match:
                        layout["regions"][match.group(1)] = [int(value) / units for value in match.groups()[1:]]
                entry = ""
                continue

            # nets: the connections stand ahead of the first '+'
            if stripped.startswith("- "):
                net = unescape(stripped.split()[1])
                collecting = True
                if section == "NETS":
                    layout["nets"][net] = []
            if not collecting:
                continue
            text = stripped.split("+", 1)[0].split(";", 1)[0]
            pairs = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(text)]
            if section == "NETS":
                layout["nets"][net].extend(pairs)
            elif net in SUPPLIES:
                for inst, pin in pairs:
                    if inst not in ("PIN", "*") and pin == "VDD":
                        layout["supply"][inst] = net
            if "+" in stripped or ";" in stripped:
                collecting = False
    if units is None or not layout["components"]:
        raise SystemExit(f"spare list: {path} has no units or no placed components")
    return layout


def centre(masters, place):
    master, x, y, _ = place
    width, height = masters[master]["size"]
    return x + width / 2, y + height / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Trace each clock from its port through buffers and inverters only, so that
# the leaves found are those of the ungated tree, the one a spare flop is on.
def clock_leaves(layout, masters):
    drivers = {}
    loads = defaultdict(list)
    port_nets = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin] = net
            elif inst in layout["components"] and pin in masters[layout["components"][inst][0]]["outputs"]:
                drivers[net] = inst
            else:
                loads[net].append((inst, pin))
    output_net = {inst: net for net, inst in drivers.items()}

    leaves = {}
    seen = set()
    for clock in CLOCKS:
        if clock not in port_nets:
            raise SystemExit(f"spare list: no net on the port {clock}")
        front = [port_nets[clock]]
        while front:
            net = front.pop()
            for inst, pin in loads[net]:
                master = layout["components"].get(inst, ("",))[0]
                if not REPEATER.match(master) or inst not in output_net or inst in seen:
                    continue
                seen.add(inst)
                below = output_net[inst]
                if any(not REPEATER.match(layout["components"].get(load, ("",))[0]) for load, _ in loads[below]):
                    leaves[inst] = clock
                front.append(below)
    return leaves, drivers


def spare_cells(layout, masters):
    spares = {}
    for name, place in layout["components"].items():
        match = SPARE_NAME.match(name)
        if not match or masters.get(place[0], {}).get("class") != "CORE":
            continue
        family = match.group("family")
        if family in ("tielo", "tiehi"):
            kind = "tie"
        elif family == "slgcp":
            kind = "clock_gate"
        elif family == "enable":
            kind = "enable"
        elif "CLK" in masters[place[0]]["pins"]:
            kind = "flop"
        else:
            kind = "gate"
        spares[name] = {"island": match.group("island"), "family": family, "kind": kind}
    return spares


def island_boxes(layout, masters, spares):
    boxes = {}
    for name, spare in spares.items():
        master, x, y, _ = layout["components"][name]
        width, height = masters[master]["size"]
        box = boxes.setdefault(spare["island"], [x, y, x + width, y + height])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
    return boxes


# the cell at the head of the chain of matching repeaters that drives a net
def source_cell(net, drivers, components, repeater_inputs, through):
    for _ in range(64):
        inst = drivers.get(net)
        if inst not in repeater_inputs or not through.match(components[inst][0]):
            return inst
        net = repeater_inputs[inst]
    return None


def pins_by_instance(layout, names):
    found = defaultdict(dict)
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst in names:
                found[inst][pin] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--island-gates", action="store_true")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    layout = read_def(args.def_file)
    components = layout["components"]
    unknown = sorted({place[0] for place in components.values()} - set(masters))
    if unknown:
        raise SystemExit(f"spare list: no LEF view of {', '.join(unknown[:5])}")
    spares = spare_cells(layout, masters)
    if not spares:
        print(f"spare list: {args.def_file} has no spare cells, so no list is written")
        return 0

    pins = pins_by_instance(layout, spares)
    leaves, drivers = clock_leaves(layout, masters)
    boxes = island_boxes(layout, masters, spares)
    failures = []
    if args.island_gates:
        repeaters = {inst for inst in drivers.values() if HOLD_CELL.match(components[inst][0])}
        repeater_inputs = {inst: found.get("A") for inst, found in pins_by_instance(layout, repeaters).items()}
    elif any(spare["kind"] in ("clock_gate", "enable") for spare in spares.values()):
        failures.append("the islands have clock gates and enable registers, which only --island-gates lists")

    # one row a cell, islands in name order
    rows = []
    for name in sorted(spares, key=lambda name: (spares[name]["island"], spares[name]["kind"] != "tie", name)):
        spare = spares[name]
        master, x, y, orient = components[name]
        domain = layout["supply"].get(name)
        if domain is None:
            failures.append(f"{name} has its VDD pin on neither {' nor '.join(SUPPLIES)}")
        if spare["kind"] == "tie":
            tie_nets = [net for pin, net in pins[name].items() if pin in masters[master]["outputs"]]
        else:
            tie_nets = sorted({net for pin, net in pins[name].items()
                               if re.search(r"\.tie(lo|hi)_\d+_net$", net)})
        row = {"instance": name, "cell": master, "kind": spare["kind"], "x_um": f"{x:.3f}", "y_um": f"{y:.3f}",
               "orient": orient, "domain": domain or "", "island": spare["island"], "tie_nets": " ".join(tie_nets),
               "clock_leaf": "", "leaf_distance_um": "", "nearest_leaf": "", "nearest_leaf_distance_um": ""}
        if args.island_gates and spare["kind"] in ("flop", "enable"):
            gate = f"{spare['island']}.slgcp_0"
            clock_net = pins[name].get("CLK")
            source = source_cell(clock_net, drivers, components, repeater_inputs, CLOCK_BUFFER)
            if source != gate:
                failures.append(f"{name}: CLK net {clock_net} is not driven from its island's gate {gate} (traced to {source or 'no cell'})")
            else:
                row["clock_leaf"] = gate
                row["leaf_distance_um"] = f"{manhattan(centre(masters, components[name]), centre(masters, components[gate])):.1f}"
        if args.island_gates and spare["kind"] == "enable":
            data_net = pins[name].get("D")
            tie = drivers.get(data_net)
            if tie is None or components[tie][0] != TIE_LOW or spares.get(tie, {}).get("island") != spare["island"]:
                failures.append(f"{name}: D net {data_net} is not the tie-low of its island (driver {tie})")

        # hold repair may put buffers or delay cells between the enable
        # register and its gate, never an inverter
        if args.island_gates and spare["kind"] == "clock_gate":
            enable = f"{spare['island']}.enable_0"
            gate_net = pins[name].get("GATE")
            source = source_cell(gate_net, drivers, components, repeater_inputs, HOLD_CELL)
            if source != enable:
                failures.append(f"{name}: GATE net {gate_net} is not driven from its island's enable register {enable} (traced to {source or 'no cell'})")
        if spare["kind"] == ("clock_gate" if args.island_gates else "flop"):
            clock_net = pins[name].get("CLK")
            leaf = drivers.get(clock_net)
            if leaf not in leaves:
                failures.append(f"{name}: CLK net {clock_net} is not driven by a leaf of a clock tree (driver {leaf})")
            else:
                here = centre(masters, components[name])
                row["clock_leaf"] = leaf
                row["leaf_distance_um"] = f"{manhattan(here, centre(masters, components[leaf])):.1f}"
                same_clock = [other for other, clock in leaves.items() if clock == leaves[leaf]]
                nearest = min(same_clock, key=lambda other: manhattan(here, centre(masters, components[other])))
                if nearest != leaf:
                    row["nearest_leaf"] = nearest
                    row["nearest_leaf_distance_um"] = f"{manhattan(here, centre(masters, components[nearest])):.1f}"
        rows.append(row)
    if args.island_gates:
        for island in sorted(boxes):
            kinds = Counter(row["kind"] for row in rows if row["island"] == island)
            if kinds["clock_gate"] != 1 or kinds["enable"] != 1:
                failures.append(f"{island} has {kinds['clock_gate']} clock gates and {kinds['enable']} enable registers, not one of each")
    if failures:
        for failure in failures:
            print(f"spare list: {failure}")
        return 1

    out = Path(args.out)
    with open(out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_list.py from {Path(args.def_file).name}\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"spare list: {len(rows)} rows in {out}, from {args.def_file}")

    # islands and families
    islands = {domain: sorted({row["island"] for row in rows if row["domain"] == domain}) for domain in SUPPLIES}
    print(f"islands: {len(islands['VDD_SW'])} in VDD_SW, {len(islands['VDD_AON'])} in VDD_AON")
    families = Counter((spares[row["instance"]]["family"], row["domain"]) for row in rows)
    print(f"{'family':10s} {'VDD_SW':>7s} {'VDD_AON':>8s} {'total':>7s}")
    for family in sorted({family for family, _ in families}, key=lambda family: (family.startswith("tie"), family)):
        counts = [families[(family, domain)] for domain in SUPPLIES]
        print(f"{family:10s} {counts[0]:7d} {counts[1]:8d} {sum(counts):7d}")

    # area and share of the placed cells
    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    placed = [name for name, place in components.items()
              if masters[place[0]]["class"] == "CORE" and not PHYSICAL.search(place[0])]
    placed_area = sum(area(name) for name in placed)
    kinds = ("gate", "flop", "tie") + (("clock_gate", "enable") if args.island_gates else ())
    width = max(len(kind) for kind in kinds)
    for kind in kinds:
        names = [row["instance"] for row in rows if row["kind"] == kind]
        print(f"{kind:{width}s} cells: {len(names):5d}, {sum(area(name) for name in names):9.1f} um2")
    spare_area = sum(area(row["instance"]) for row in rows)
    print(f"share of the placed cells (fill, decap and tap cells left out): {len(rows)} of {len(placed)} cells "
          f"({len(rows) / len(placed):.2%}), {spare_area:.1f} of {placed_area:.1f} um2 ({spare_area / placed_area:.2%})")

    # reach of the islands from every placed cell of their domain
    for domain in SUPPLIES:
        cells = [name for name in placed if layout["supply"].get(name) == domain]
        if not islands[domain] or not cells:
            print(f"largest distance to an island in {domain}: {len(islands[domain])} islands, {len(cells)} cells")
            continue
        points = numpy.array([centre(masters, components[name]) for name in cells])
        island_array = numpy.array([boxes[island] for island in islands[domain]])
        dx = numpy.maximum(numpy.maximum(island_array[None, :, 0] - points[:, None, 0], points[:, None, 0] - island_array[None, :, 2]), 0)
        dy = numpy.maximum(numpy.maximum(island_array[None, :, 1] - points[:, None, 1], points[:, None, 1] - island_array[None, :, 3]), 0)
        distance = dx + dy
        nearest = distance.argmin(axis=1)
        reach = distance[numpy.arange(len(cells)), nearest]
        worst = int(reach.argmax())
        print(f"largest distance to an island in {domain}: {reach[worst]:.1f} um, from {cells[worst]} to "
              f"{islands[domain][nearest[worst]]} ({len(cells)} cells, {int((reach > REACH).sum())} beyond {REACH:.0f} um)")
    missing = [name for name in placed if layout["supply"].get(name) not in SUPPLIES]
    if missing:
        print(f"placed cells on neither supply: {len(missing)}, such as {missing[0]}")

    # clock leaves of the island gates, and the cells behind them
    if args.island_gates:
        gates = [row for row in rows if row["kind"] == "clock_gate"]
        distances = [float(row["leaf_distance_um"]) for row in gates]
        farthest = max(gates, key=lambda row: float(row["leaf_distance_um"]))
        print(f"clock leaves: {len(gates)} island gates, {len({row['clock_leaf'] for row in gates})} leaves, "
              f"leaf distance mean {sum(distances) / len(distances):.1f} um, largest {farthest['leaf_distance_um']} um "
              f"({farthest['instance']}), {sum(1 for row in gates if row['nearest_leaf'])} gates with a nearer leaf")
        behind = [row for row in rows if row["kind"] in ("flop", "enable")]
        direct = sum(1 for row in behind if drivers.get(pins[row["instance"]].get("CLK")) == row["clock_leaf"])
        print(f"gated clocks: {sum(1 for row in behind if row['kind'] == 'flop')} spare flops and "
              f"{sum(1 for row in behind if row['kind'] == 'enable')} enable registers behind their island gates, "
              f"{direct} driven by the gate itself and {len(behind) - direct} through a tree buffer")
        return 0

    # clock leaves of the spare flops
    flops = [row for row in rows if row["kind"] == "flop"]
    if not flops:
        print("clock leaves: no spare flops")
        return 0
    distances = [float(row["leaf_distance_um"]) for row in flops]
    farthest = max(flops, key=lambda row: float(row["leaf_distance_um"]))
    print(f"clock leaves: {len(flops)} flops, {len({row['clock_leaf'] for row in flops})} leaves, "
          f"leaf distance mean {sum(distances) / len(distances):.1f} um, largest {farthest['leaf_distance_um']} um "
          f"({farthest['instance']}), {sum(1 for row in flops if row['nearest_leaf'])} flops with a nearer leaf")
    return 0


if __name__ == "__main__":
    sys.exit(main())
