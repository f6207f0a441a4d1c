#!/usr/bin/env python3
import math
import re
import sys
from collections import defaultdict

GATE_CELLS = ("sg13g2_slgcp_", "sg13g2_lgcp_")
PASS_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}

# a gate stands among its registers when it lies inside their bounding box
# grown by this margin
MARGIN_UM = 50.0


def read_instances(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    return [(master, name.lstrip("\\"), dict(connection.findall(body)))
            for master, name, body in instance.findall(text)]


def read_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def main():
    if len(sys.argv) != 3:
        print("usage: check_gate_placement.py DEF NETLIST")
        print("gate placement: FAIL (usage)")
        return 2
    places = read_places(sys.argv[1])
    instances = read_instances(sys.argv[2])
    if not places or not instances:
        print("FAIL nothing read")
        print("gate placement: FAIL")
        return 1

    loads = defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net.strip()].append((master, name, pins))

    def registers_below(net):
        found = []
        pending = [net]
        for _ in range(100000):
            if not pending:
                break
            for master, name, pins in loads.get(pending.pop(), []):
                if master.startswith(PASS_CELLS):
                    pending.append(pins.get("X", pins.get("Y", "")).strip())
                elif re.match(r"sg13g2_s?df", master) or master.startswith("RM_"):
                    found.append(name)
        return found

    failures = []
    distances = []
    for master, name, pins in instances:
        if not master.startswith(GATE_CELLS):
            continue
        registers = registers_below(pins.get("GCLK", "").strip())
        if name not in places or not registers:
            failures.append(f"{name}: no place or no registers")
            continue
        points = [places[register] for register in registers if register in places]
        if len(points) != len(registers):
            failures.append(f"{name}: registers without a place")
            continue
        gx, gy = places[name]
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        distance = math.hypot(gx - cx, gy - cy)
        distances.append((distance, name, len(registers)))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        inside = (min(xs) - MARGIN_UM <= gx <= max(xs) + MARGIN_UM
                  and min(ys) - MARGIN_UM <= gy <= max(ys) + MARGIN_UM)
        if not inside:
            failures.append(f"{name}: at ({gx:.1f}, {gy:.1f}), outside its {len(registers)} registers' box "
                            f"({min(xs):.1f} {min(ys):.1f} {max(xs):.1f} {max(ys):.1f}) by more than {MARGIN_UM:.0f} um")

    if not distances:
        failures.append("no clock gate found")
    else:
        distances.sort()
        median = distances[len(distances) // 2][0]
        worst = distances[-1]
        print(f"gates {len(distances)}, distance to their registers' centre: median {median:.1f} um, "
              f"largest {worst[0]:.1f} um ({worst[1]}, {worst[2]} registers)")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("gate placement: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
