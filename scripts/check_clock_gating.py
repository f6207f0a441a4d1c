#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

GATE_CELLS = ("sg13g2_slgcp_", "sg13g2_lgcp_")
PASS_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
UNIT_DEPTH = {"u_aon": 2}


def read_instances(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    instances = []
    for master, name, body in instance.findall(text):
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def unit_of(name):
    parts = name.split(".")[:-1]
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            depth = UNIT_DEPTH.get(part, 1)
            return ".".join(parts[index:index + depth])
    return parts[0] if parts else "top"


def group_of(name):
    register = name.split(".")[-1] if "." in name else name
    register = register.split("$")[0]
    return re.sub(r"\[\d+\]", "", register)


def matches(pattern, text):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), text) is not None


def main():
    if len(sys.argv) < 3:
        print("usage: check_clock_gating.py NETLIST FREE_LIST [MIN_PERCENT]")
        print("clock gating: FAIL (usage)")
        return 2
    netlist, free_list = sys.argv[1], sys.argv[2]
    minimum = float(sys.argv[3]) if len(sys.argv) > 3 else 75.0

    free_entries = []
    for line in open(free_list):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            print(f"FAIL unparsed line in {free_list}: {line}")
            print("clock gating: FAIL")
            return 1
        free_entries.append(fields)

    instances = read_instances(netlist)
    if not instances:
        print(f"FAIL no instances read from {netlist}")
        print("clock gating: FAIL")
        return 1

    driver = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (master, name, pins)

    def gated(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            master, _, pins = source
            if master.startswith(GATE_CELLS):
                return True
            if master.startswith(PASS_CELLS) and "A" in pins:
                net = pins["A"]
                continue
            return False
        return False

    total = defaultdict(int)
    on_gate = defaultdict(int)
    free_groups = defaultdict(int)
    gates = 0
    for master, name, pins in instances:
        if master.startswith(GATE_CELLS):
            gates += 1
        if not re.match(r"sg13g2_s?df", master):
            continue
        unit = unit_of(name)
        total[unit] += 1
        if gated(pins.get("CLK", "")):
            on_gate[unit] += 1
        else:
            free_groups[(unit, group_of(name))] += 1

    registers = sum(total.values())
    behind = sum(on_gate.values())
    if registers == 0:
        print("FAIL no registers found")
        print("clock gating: FAIL")
        return 1

    print(f"{'unit':24s} {'registers':>9s} {'gated':>7s} {'share':>6s}")
    for unit in sorted(total):
        share = 100.0 * on_gate[unit] / total[unit]
        print(f"{unit:24s} {total[unit]:9d} {on_gate[unit]:7d} {share:5.1f}%")
    share = 100.0 * behind / registers
    print(f"{'all':24s} {registers:9d} {behind:7d} {share:5.1f}%")
    print(f"clock gates {gates}")

    failures = []
    print("registers on a free clock, by unit")
    for (unit, group), count in sorted(free_groups.items()):
        reason = None
        for entry_unit, pattern, text in free_entries:
            if matches(entry_unit, unit) and matches(pattern, group):
                reason = text
                break
        if reason is None:
            failures.append(f"{unit} {group}: {count} registers on a free clock with no reason listed")
            reason = "no reason listed"
        print(f"  {unit} {group} {count}: {reason}")

    if share < minimum:
        failures.append(f"{share:.1f}% of registers behind a clock gate, below {minimum:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"figures: registers={registers} gated={behind} gated_pct={share:.1f} clock_gates={gates}")
    print("clock gating: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
