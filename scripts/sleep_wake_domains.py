import re
import sys

ALWAYS_ON = "u_aon."
OFF_FLAG = "sleep_wake_tb.switched_off"
OFF_NET = "sleep_wake_off"
KEPT_INPUTS = {"CLK", "A_CLK", "A_BIST_CLK", "RESET_B", "SET_B"}
SEQUENTIAL = re.compile(r"^\s*ihp_(dff|latch)\w*\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*([\w\s,]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
CELL_LINE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\(")


def read_library(paths):
    ports = {}
    sequential = set()
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in MODULE.finditer(text):
            name, order, body = match.group(1), match.group(2), match.group(3)
            declared = {}
            for kind, width, names in DECLARATION.findall(body):
                for pin in names.split(","):
                    if pin.strip():
                        declared[pin.strip()] = (kind, width or "")
            ports[name] = [(pin.strip(), *declared[pin.strip()]) for pin in order.split(",")
                           if pin.strip() in declared]
            if SEQUENTIAL.search(body):
                sequential.add(name)
    return ports, sequential


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    # escaped identifiers need their closing space
    return name + " " if name.startswith("\\") else name


def nets_of(connection):
    text = connection.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip() and "'" not in net]


def read_netlist(text):
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement.strip())
        if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            cell, name, pins = match.groups()
            instances.append((cell, name, [(pin, nets_of(net)) for pin, net in PIN.findall(pins)]))
    return instances


# A switched state cell keeps the kit's model inside. While the supply is off its
# outputs are unknown and its data inputs too, so that the next clock edge leaves the
# kit cell's own state unknown when the supply returns. Macros also lose their contents.
def wrapper(cell, ports, macro):
    lines = [f"module {cell}_off (off, {', '.join(pin for pin, _, _ in ports)});"]
    lines.append("  input off;")
    for pin, kind, width in ports:
        lines.append(f"  {kind} {width + ' ' if width else ''}{pin};")
    lines.append("")
    for pin, kind, width in ports:
        if kind == "output":
            lines.append(f"  wire {width + ' ' if width else ''}kept_{pin};")
    connections = []
    for pin, kind, width in ports:
        if kind == "output":
            connections.append(f".{pin}(kept_{pin})")
        elif pin in KEPT_INPUTS:
            connections.append(f".{pin}({pin})")
        else:
            connections.append(f".{pin}(off ? 'x : {pin})")
    lines.append("")
    lines.append(f"  {cell} u_cell ({', '.join(connections)});")
    lines.append("")
    for pin, kind, width in ports:
        if kind == "output":
            lines.append(f"  assign {pin} = off ? 'x : kept_{pin};")
    if macro:
        lines.append("")
        lines.append("  always @(negedge off) begin")
        lines.append("    foreach (u_cell.i_SRAM_1P_behavioral_bm_bist.memory[i])")
        lines.append("      u_cell.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;")
        lines.append("    u_cell.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;")
        lines.append("  end")
    lines += ["", "endmodule", ""]
    return lines


def main(netlist, netlist_out, domains_out, libraries):
    ports, sequential = read_library(libraries)
    with open(netlist) as source:
        text = source.read()
    instances = read_netlist(text)
    outputs = {cell: {pin for pin, kind, _ in pins if kind == "output"} for cell, pins in ports.items()}

    def always_on(name):
        return plain(name).startswith(ALWAYS_ON)

    # state of the switched domain
    flops = {name: cell for cell, name, _ in instances if cell in sequential and not always_on(name)}
    macros = {name: cell for cell, name, _ in instances
              if cell.startswith("RM_") and cell not in sequential and not always_on(name)}
    if not flops or not macros:
        print(f"FAIL: {len(flops)} switched flops and {len(macros)} macros found in {netlist}")
        return 1

    # nets that a cell of the always-on region drives into the switched domain
    drivers = {}
    loads = {}
    for cell, name, pins in instances:
        for pin, nets in pins:
            for net in nets:
                if pin in outputs.get(cell, ()):
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append(name)
    crossing = [(net, name, pin) for net, (name, pin) in sorted(drivers.items())
                if always_on(name) and any(not always_on(load) for load in loads.get(net, []))]
    if not crossing:
        print(f"FAIL: no always-on output found in {netlist}")
        return 1

    lines = []
    for cell in sorted(set(flops.values()) | set(macros.values())):
        lines += wrapper(cell, ports[cell], cell in macros.values())

    top = "sleep_wake_tb.dut"
    lines += ["module sleep_wake_domains;", ""]
    lines.append(f"  localparam int SwitchedFlops = {len(flops)};")
    lines.append(f"  localparam int SwitchedMacros = {len(macros)};")
    lines.append(f"  localparam int AlwaysOnOutputs = {len(crossing)};")
    lines.append("")
    lines.append("  wire [AlwaysOnOutputs-1:0] outputs;")
    lines.append("  string names [AlwaysOnOutputs];")
    lines.append("")
    for index, (net, name, pin) in enumerate(crossing):
        lines.append(f"  assign outputs[{index}] = {top}.{reference(name)}.{pin};")
    lines.append("")
    lines.append("  initial begin")
    for index, (net, name, pin) in enumerate(crossing):
        label = f"{plain(net)} ({plain(name)}/{pin})".replace("\\", "\\\\")
        lines.append(f'    names[{index}] = "{label}";')
    lines.append("  end")
    lines += ["", "endmodule"]
    with open(domains_out, "w") as target:
        target.write("\n".join(lines) + "\n")

    # the netlist as routed, with the switched state cells on their wrappers; one net
    # carries the supply state to them, because a reference to the testbench from each
    # wrapper made the simulator many times slower
    switched = set(flops) | set(macros)
    renamed = 0
    header = text.index(");", text.index("module")) + 2
    with open(netlist_out, "w") as target:
        target.write(text[:header])
        target.write(f"\n wire {OFF_NET};\n assign {OFF_NET} = {OFF_FLAG};\n")
        for line in text[header:].splitlines(keepends=True):
            match = CELL_LINE.match(line)
            if match and match.group(3) in switched:
                line = f"{match.group(1)}{match.group(2)}_off{line[match.end(2):match.end()]}.off({OFF_NET}), " \
                       f"{line[match.end():]}"
                renamed += 1
            target.write(line)
    if renamed != len(switched):
        print(f"FAIL: {renamed} of {len(switched)} switched state cells renamed")
        return 1

    print(f"domains: {len(flops)} switched flops, latches and clock gates, {len(macros)} macros, "
          f"{len(crossing)} always-on outputs into the switched domain")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]))
