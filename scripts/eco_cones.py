#!/usr/bin/env python3
"""Database edits that turn the released netlist into a resynthesized one.

Registers, macros and ports pair by name. Every net of both netlists gets a
signature from a bit-parallel simulation of random register, macro and input
values, with the scan enable and test mode held at 0. A register, clock gate,
macro input or output port whose driving signature differs has changed. Its
new cone is copied from the resynthesized netlist gate by gate, down to the
first nets whose signatures the released netlist already has, and released
gates left without loads are removed. The edited netlist is simulated again
and must give the resynthesized signature at every endpoint.
"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

WORDS = 128
HELD_LOW = ("scan_en", "test_mode")

KEPT = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+|sighold)$")
REPEATER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
INVERTER = "sg13g2_inv_1"


def blocks(text, pattern):
    """(name, body) of each brace group that pattern opens."""
    for match in re.finditer(pattern, text):
        depth, at = 1, match.end()
        while depth:
            opening, closing = text.find("{", at), text.find("}", at)
            if opening != -1 and opening < closing:
                depth, at = depth + 1, opening + 1
            else:
                depth, at = depth - 1, closing + 1
        yield match.group(1), text[match.end():at]


def read_liberty(path, cells):
    text = open(path).read()
    for name, body in blocks(text, r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{"):
        cell = {"inputs": [], "outputs": {}, "sequential": bool(
            re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))}
        for pin, pin_body in blocks(body, r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                cell["inputs"].append(pin)
            elif direction and direction.group(1) == "output":
                cell["outputs"][pin] = function.group(1) if function else None
        cells[name] = cell


def read_macro_lef(path, cells):
    text = open(path).read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    cell = {"inputs": [], "outputs": {}, "sequential": True}
    for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", text, re.M):
        if direction == "OUTPUT":
            cell["outputs"][pin] = None
        elif direction == "INPUT":
            cell["inputs"].append(pin)
    cells[name] = cell


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return eval(f"lambda v: {expression}")


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """One flat module. Names are kept as the database keeps them: brackets of an
    escaped identifier are escaped, a bit of a vector is NAME[INDEX]."""

    def __init__(self, path):
        self.instances = {}
        self.inputs, self.outputs, self.assigns = [], [], []
        self.widths = {}
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        stream = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                stream.append(("id", escape(escaped)))
            elif word is not None:
                stream.append(("id", word))
            elif constant is not None:
                stream.append(("const", "1'b1" if constant.endswith("1") else "1'b0"))
            elif number is not None:
                stream.append(("num", number))
            else:
                stream.append(("sym", symbol))
        self.stream, self.at = stream, 0
        self.parse()
        del self.stream

    def take(self):
        item = self.stream[self.at]
        self.at += 1
        return item

    def peek(self, offset=0):
        at = self.at + offset
        return self.stream[at] if at < len(self.stream) else ("end", "")

    def expression(self):
        """A list of bit nets, most significant first."""
        kind, value = self.take()
        if (kind, value) == ("sym", "{"):
            bits = []
            while self.peek() != ("sym", "}"):
                if self.peek() == ("sym", ","):
                    self.take()
                    continue
                bits += self.expression()
            self.take()
            return bits
        if kind == "const":
            return [value]
        if self.peek() == ("sym", "["):
            self.take()
            index = self.take()[1]
            self.take()
            return [f"{value}[{index}]"]
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return [value]

    def parse(self):
        while self.at < len(self.stream):
            kind, value = self.take()
            if kind == "id" and value in ("input", "output", "wire"):
                width = None
                if self.peek() == ("sym", "["):
                    self.take()
                    high = int(self.take()[1])
                    self.take()
                    low = int(self.take()[1])
                    self.take()
                    width = (high, low)
                while self.peek() != ("sym", ";"):
                    kind2, name = self.take()
                    if kind2 != "id":
                        continue
                    if width:
                        self.widths[name] = width
                        bits = [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                    else:
                        bits = [name]
                    if value == "input":
                        self.inputs += bits
                    elif value == "output":
                        self.outputs += bits
                self.take()
            elif kind == "id" and value == "assign":
                left = self.expression()
                self.take()
                right = self.expression()
                self.take()
                self.assigns += list(zip(left, right))
            elif kind == "id" and value == "module":
                while self.take() != ("sym", ";"):
                    pass
            elif kind == "id" and self.peek()[0] == "id" and self.peek(1) == ("sym", "("):
                master = value
                name = self.take()[1]
                self.take()
                pins = {}
                while self.peek() != ("sym", ")"):
                    if self.take() != ("sym", "."):
                        continue
                    pin = self.take()[1]
                    self.take()
                    bits = [] if self.peek() == ("sym", ")") else self.expression()
                    self.take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                self.take()
                self.take()
                self.instances[name] = [master, pins]


def register_key(name):
    return re.sub(r"\$_[A-Z0-9]+_$", "", name)


# Each source is one with a chance that changes from word to word, the same
# for a source in both netlists. Fair words alone seldom reach states such as
# "no channel flushing" among sixteen flags.
BIASES = np.array([0.5, 0.03, 0.97, 0.15, 0.85])


def random_word(text):
    seed = int.from_bytes(hashlib.blake2b(text.encode(), digest_size=8).digest(), "little")
    generator = np.random.default_rng(seed)
    chance = generator.choice(BIASES, size=WORDS)
    chance[:WORDS // 4] = 0.5
    bits = generator.random((WORDS, 64)) < chance[:, None]
    return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS).copy()


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


class Model:
    def __init__(self, netlist, library, functions):
        self.netlist, self.library, self.functions = netlist, library, functions
        alias = dict(netlist.assigns)
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                while net in alias:
                    net = alias[net]
                pins[pin] = net
        self.outputs = {}
        for port in netlist.outputs:
            net = port
            while net in alias:
                net = alias[net]
            self.outputs[port] = net
        self.index()

    def index(self):
        self.driver, self.loads = {}, defaultdict(list)
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.library[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_source(self, master):
        return self.library[master]["sequential"]

    def simulate(self):
        value = {"1'b0": ZERO, "1'b1": ONE}
        for port in self.netlist.inputs:
            value[port] = ZERO if port in HELD_LOW else random_word(f"port {port}")
        combinational, users, waiting = [], defaultdict(list), {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.library[master]
            if self.is_source(master):
                for pin in cell["outputs"]:
                    if pin in pins:
                        word = random_word(f"source {register_key(name)} {pin.removesuffix('_N')}")
                        value[pins[pin]] = ~word if pin.endswith("_N") else word
            elif cell["outputs"]:
                combinational.append(name)
        members = set(combinational)
        ready = []
        for name in combinational:
            master, pins = self.netlist.instances[name]
            count = 0
            for pin in self.library[master]["inputs"]:
                driver = self.driver.get(pins.get(pin))
                if driver and driver[0] in members:
                    count += 1
                    users[driver[0]].append(name)
            waiting[name] = count
            if not count:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = self.netlist.instances[name]
            inputs = {pin: value.get(pins.get(pin), ZERO) for pin in self.library[master]["inputs"]}
            for pin, function in self.functions[master].items():
                if pin in pins:
                    value[pins[pin]] = function(inputs)
            for user in users[name]:
                waiting[user] -= 1
                if not waiting[user]:
                    ready.append(user)
        if done != len(combinational):
            raise SystemExit(f"eco: {len(combinational) - done} gates lie on a combinational loop")
        self.value = value

    def support(self, net):
        """The registers, macros and ports that a net's cone reads."""
        if not hasattr(self, "supports"):
            self.supports = {}
        found, stack, seen = set(), [net], set()
        while stack:
            item = stack.pop()
            if item in seen or item is None:
                continue
            seen.add(item)
            if item in self.supports:
                found |= self.supports[item]
                continue
            driver = self.driver.get(item)
            if driver is None:
                if item not in ("1'b0", "1'b1") and item not in HELD_LOW:
                    found.add(item)
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            if self.is_source(master):
                found.add(register_key(name))
                continue
            stack += [pins.get(p) for p in self.library[master]["inputs"]]
        self.supports[net] = frozenset(found)
        return self.supports[net]

    def key(self, net):
        word = self.value.get(net)
        return None if word is None else word.tobytes()

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            if not self.is_source(master):
                continue
            for pin in self.library[master]["inputs"]:
                if "CLK" in pin or pin in ("SCD", "SCE"):
                    continue
                found[(register_key(name), pin)] = pins.get(pin)
        for port, net in self.outputs.items():
            found[("port", port)] = net
        return found


def smt_cone(model, net, prefix, lines, done):
    """SMT definitions of a net's cone, sources as shared constants."""
    stack = [net]
    order = []
    while stack:
        item = stack.pop()
        if item in done:
            continue
        driver = model.driver.get(item)
        if driver is None or model.is_source(model.netlist.instances[driver[0]][0]):
            done[item] = "|s " + (register_key(driver[0]) + "/" + driver[1] if driver else item) + "|"
            continue
        name, pin = driver
        master, pins = model.netlist.instances[name]
        inputs = [pins.get(p) for p in model.library[master]["inputs"]]
        waiting = [i for i in inputs if i not in done]
        if waiting:
            stack.append(item)
            stack += waiting
            continue
        text = model.library[master]["outputs"][pin]
        operands = {p: done[pins[p]] if p in pins else "false" for p in model.library[master]["inputs"]}
        expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda m: operands.get(m.group(0), m.group(0)), text)
        done[item] = f"|{prefix} {item}|"
        lines.append(f"(define-fun {done[item]} () Bool {to_smt(expression)})")
    return done[net]


def to_smt(text):
    """A Liberty expression with operands already replaced, as an SMT term."""
    tokens = re.findall(r"\|[^|]*\||true|false|[()!*+^]|\b0\b|\b1\b", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "(":
            value = disjunction()
            position += 1
            return value
        if token == "!":
            return f"(not {primary()})"
        return {"0": "false", "1": "true"}.get(token, token)

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "^"):
            operator = tokens[position]
            position += 1
            value = f"({'and' if operator == '*' else 'xor'} {value} {primary()})"
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            value = f"(or {value} {conjunction()})"
        return value

    return disjunction()


def proved_equal(old, old_net, new, new_net, solver):
    lines, sources = [], {}
    left = smt_cone(old, old_net, "a", lines, {"1'b0": "false", "1'b1": "true", **{p: "false" for p in HELD_LOW}})
    right = smt_cone(new, new_net, "b", lines, {"1'b0": "false", "1'b1": "true", **{p: "false" for p in HELD_LOW}})
    names = sorted(set(re.findall(r"\|s [^|]*\|", "\n".join(lines) + left + right)))
    text = "\n".join([f"(declare-const {name} Bool)" for name in names] + lines +
                      [f"(assert (not (= {left} {right})))", "(check-sat)"])
    result = subprocess.run([solver, "-in", "-T:60"], input=text, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"eco: the solver gave no answer ({answer or result.stderr.strip()[:200]})")
    return answer == "unsat"


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def write_verilog(netlist, instances, library, path):
    """The edited netlist, flat, ports as the released one declares them but
    for the scan outputs, which the equivalence proof leaves out."""
    dropped = {p for p in netlist.outputs if p.startswith(("scan_out", "scan_aon_out"))}
    netlist = type("Ports", (), {"inputs": netlist.inputs, "outputs": [p for p in netlist.outputs if p not in dropped],
                                 "widths": netlist.widths,
                                 "assigns": netlist.assigns})
    ports = []
    for name, width in netlist.widths.items():
        if f"{name}[{width[1]}]" in netlist.inputs or f"{name}[{width[1]}]" in netlist.outputs:
            ports.append(name)
    scalar_ports = [p for p in netlist.inputs + netlist.outputs if "[" not in p]
    lines = [f"module cangw({', '.join(dict.fromkeys(scalar_ports + ports))});"]
    declared = set()
    for kind, bits in (("input", netlist.inputs), ("output", netlist.outputs)):
        for bit in bits:
            base = bit.split("[")[0] if bit.endswith("]") and bit.split("[")[0] in netlist.widths else bit
            if base in declared:
                continue
            declared.add(base)
            if base in netlist.widths:
                high, low = netlist.widths[base]
                lines.append(f"  {kind} [{high}:{low}] {base};")
            else:
                lines.append(f"  {kind} {verilog_name(base)};")
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    for net in sorted(nets):
        base = net.split("[")[0] if net.endswith("]") and "\\" not in net else net
        if net in ("1'b0", "1'b1") or base in declared:
            continue
        if base in netlist.widths:
            high, low = netlist.widths[base]
            lines.append(f"  wire [{high}:{low}] {base};")
        else:
            lines.append(f"  wire {verilog_name(net)};")
        declared.add(base)
    for left, right in netlist.assigns:
        lines.append(f"  assign {verilog_name(left)} = {verilog_name(right)};")
    for name, (master, pins) in instances.items():
        buses = defaultdict(dict)
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                buses[pin][None] = net
        connections = []
        for pin, bits in buses.items():
            if None in bits:
                connections.append(f".{pin}({verilog_name(bits[None])})")
            else:
                connections.append(f".{pin}({{{', '.join(verilog_name(bits[i]) for i in sorted(bits, reverse=True))}}})")
        lines.append(f"  {master} {verilog_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("resynthesized")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--netlist", help="the edited netlist, written for the equivalence proof")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = {}
    for path in arguments.liberty:
        read_liberty(path, library)
    for path in arguments.lef:
        read_macro_lef(path, library)
    functions = {name: {pin: compile_function(text) for pin, text in cell["outputs"].items() if text}
                 for name, cell in library.items() if not cell["sequential"]}

    old = Model(Netlist(arguments.released), library, functions)
    new = Model(Netlist(arguments.resynthesized), library, functions)
    old.simulate()
    new.simulate()

    old_sources = {register_key(n): n for n, (m, _) in old.netlist.instances.items() if old.is_source(m)}
    new_sources = {register_key(n): n for n, (m, _) in new.netlist.instances.items() if new.is_source(m)}
    lockups = {k for k in old_sources if old.netlist.instances[old_sources[k]][0].startswith("sg13g2_dllrq")}
    if set(new_sources) - set(old_sources):
        raise SystemExit(f"eco: new registers {sorted(set(new_sources) - set(old_sources))[:5]}, "
                         "which this script does not add")
    gone = sorted(set(old_sources) - set(new_sources) - lockups)

    def gone_keys(old, new):
        return gone + sorted(lockups)

    old_ends, new_ends = old.endpoints(), new.endpoints()
    changed = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            raise SystemExit(f"eco: {end} has no released counterpart")
        if new.key(net) != old.key(old_ends[end]):
            changed.append(end)
        elif end[0] != "port" and new.support(net) != old.support(old_ends[end]) - set(gone_keys(old, new)):
            # equal on every pattern, yet it reads other registers: a proof decides
            if not proved_equal(old, old_ends[end], new, net, arguments.solver):
                changed.append(end)
    for end in changed:
        if end[0] == "port":
            raise SystemExit(f"eco: output port {end[1]} changed, which needs a clamp review")

    # Released nets by signature and by the registers that they read, so that
    # a function that differs only in states the patterns miss is not taken
    # for an old one. Nets of the strip and clocks are never borrowed, and a
    # net whose driver is no repeater is preferred.
    def reads(model, net):
        return hashlib.blake2b("\n".join(sorted(model.support(net))).encode(), digest_size=16).digest()

    candidates = {}
    for net, (name, pin) in old.driver.items():
        master = old.netlist.instances[name][0]
        if name.startswith("u_aon.") or CLOCK_GATE.match(master):
            continue
        rank = 1 if REPEATER.match(master) else 0
        key = old.key(net)
        if key is None:
            continue
        key += reads(old, net)
        if key not in candidates or rank < candidates[key][0]:
            candidates[key] = (rank, net)
    for port in old.netlist.inputs:
        if port not in HELD_LOW and old.key(port) is not None:
            candidates[old.key(port) + reads(old, port)] = (-1, port)

    copies, new_nets, chosen = {}, [], {}

    def borrow(net):
        if net in chosen:
            return chosen[net]
        key = new.key(net) + reads(new, net)
        if key in candidates and candidates[key][1] is not None:
            chosen[net] = candidates[key][1]
            return chosen[net]
        name, pin = new.driver[net]
        master, pins = new.netlist.instances[name]
        inverse = (~new.value[net]).tobytes() + reads(new, net)
        if inverse in candidates and candidates[inverse][1] is not None:
            # the released netlist holds the complement: one inverter serves
            source = candidates[inverse][1]
            copies[("inverse", source)] = copies.get(("inverse", source)) or {
                "name": f"{arguments.prefix}_{len(copies)}", "master": INVERTER,
                "inputs": {"A": source}, "outputs": {}}
            copy = copies[("inverse", source)]
            if "Y" not in copy["outputs"]:
                copy["outputs"]["Y"] = f"{arguments.prefix}_net_{len(new_nets)}"
                new_nets.append(copy["outputs"]["Y"])
            chosen[net] = copy["outputs"]["Y"]
            return chosen[net]
        if new.is_source(master):
            raise SystemExit(f"eco: {name}/{pin} has no released equal")
        if name not in copies:
            connections = {p: borrow(pins[p]) for p in library[master]["inputs"] if p in pins}
            copies[name] = {"name": f"{arguments.prefix}_{len(copies)}", "master": master,
                            "inputs": connections, "outputs": {}}
        copy = copies[name]
        if pin not in copy["outputs"]:
            copy["outputs"][pin] = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets.append(copy["outputs"][pin])
        chosen[net] = copy["outputs"][pin]
        return chosen[net]

    rewired = [(end, borrow(new_ends[end])) for end in changed]

    # apply to the released netlist
    instances = old.netlist.instances
    for copy in copies.values():
        instances[copy["name"]] = [copy["master"], {**copy["inputs"], **copy["outputs"]}]
    left = []
    for (key, pin), target in rewired:
        name = old_sources[key]
        left.append(instances[name][1].get(pin))
        instances[name][1][pin] = target
    old.index()

    # Registers and clock gates that the new netlist no longer has go first,
    # then every gate left without loads.
    removed, dead_nets, restitched = [], [], []
    queue = [net for net in left if net]
    lost_pins = set()
    gone_pins = {}
    for key in gone:
        name = old_sources[key]
        master, pins = instances.pop(name)
        gone_pins[name] = (master, pins)
        removed.append(name)
        queue += [net for p, net in pins.items() if p not in library[master]["outputs"]]
        lost_pins.update(net for p, net in pins.items() if p not in library[master]["outputs"])
    old.index()

    while queue:
        net = queue.pop()
        if old.loads.get(net) or net in old.outputs.values() or net not in old.driver:
            continue
        name, pin = old.driver[net]
        master, pins = instances[name]
        cell = library[master]
        if old.is_source(master) or KEPT.match(master) or name.startswith("u_aon.") or name.startswith(arguments.prefix):
            continue
        if any(old.loads.get(pins.get(p)) or pins.get(p) in old.outputs.values() for p in cell["outputs"]):
            continue
        removed.append(name)
        dead_nets += [pins[p] for p in cell["outputs"] if p in pins]
        del instances[name]
        for p in cell["inputs"]:
            source = pins.get(p)
            if source in old.loads and (name, p) in old.loads[source]:
                old.loads[source].remove((name, p))
                queue.append(source)
                lost_pins.add(source)
        for p in cell["outputs"]:
            old.driver.pop(pins.get(p), None)

    # A removed scan flop's chain is closed around it: what its output still
    # drives on the chain takes the flop's scan input instead.
    for name, (master, pins) in gone_pins.items():
        for pin in library[master]["outputs"]:
            net = pins.get(pin)
            users = old.loads.get(net, [])
            def on_chain(user, depth=0):
                master_of_user, pins_of_user = instances[user[0]]
                if user[1] == "SCD" or (user[1] == "D" and master_of_user.startswith("sg13g2_dllrq")):
                    return True
                if REPEATER.match(master_of_user) and depth < 16:
                    out = next(iter(pins_of_user[p] for p in library[master_of_user]["outputs"]))
                    return all(on_chain(next_user, depth + 1) for next_user in old.loads.get(out, []))
                return False
            target = pins.get("SCD")
            for _ in range(len(gone_pins)):
                source = next((other for other, (m, p) in gone_pins.items()
                               if target in [p.get(o) for o in library[m]["outputs"]]), None)
                if source is None:
                    break
                target = gone_pins[source][1].get("SCD")
            for user in users:
                if not on_chain(user) or target is None:
                    raise SystemExit(f"eco: removed register {name} still drives {user[0]}/{user[1]}")
                instances[user[0]][1][user[1]] = target
                restitched.append((user, target, net))
            if net:
                dead_nets.append(net)
    old.index()

    # the edited netlist against the resynthesized one
    old.index()
    old.simulate()
    edited_ends = old.endpoints()
    mismatches = [end for end, net in new_ends.items() if new.key(net) != old.key(edited_ends.get(end))]
    if mismatches:
        raise SystemExit(f"eco: {len(mismatches)} endpoints still differ after the edits, first {mismatches[:3]}")

    if arguments.netlist:
        write_verilog(old.netlist, instances, library, arguments.netlist)

    changed_nets = set(new_nets) | {target for _, target in rewired}
    for copy in copies.values():
        changed_nets.update(copy["inputs"].values())
    changed_nets.update(net for net in left if net)
    changed_nets.update(net for _, net, _ in restitched)
    changed_nets.update(lost_pins)
    changed_nets -= set(dead_nets)
    changed_nets.discard("1'b0")
    changed_nets.discard("1'b1")

    def word(name):
        return "{" + name + "}"

    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set eco_removed_diodes {}", ""]
    lines.append("# new nets and cells")
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {net}")
    for copy in copies.values():
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {copy['master']}] {copy['name']}]")
        for pin, net in {**copy["inputs"], **copy["outputs"]}.items():
            if net in ("1'b0", "1'b1"):
                raise SystemExit(f"eco: {copy['name']}/{pin} needs a tie cell")
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {word(net)}]")
    lines.append("")
    lines.append("# changed register inputs")
    for (key, pin), target in rewired:
        lines.append(f"set iterm [[$block findInst {word(old_sources[key])}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {word(target)}]")
    lines.append("")
    lines.append("# scan chains closed around removed flops")
    for (user, pin), net, _ in restitched:
        lines.append(f"set iterm [[$block findInst {word(user)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {word(net)}]")
    lines.append("")
    lines.append("# dead gates")
    for name in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {word(name)}]")
    lines.append("")
    lines.append("# diodes on the dead nets go with them")
    lines.append(f"foreach name [list {' '.join(word(n) for n in dead_nets)}] {{")
    lines.append("  set net [$block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} continue")
    lines.append("  foreach iterm [$net getITerms] {")
    lines.append("    if {[[[$iterm getInst] getMaster] getName] eq \"sg13g2_antennanp\"} {")
    lines.append("      lappend eco_removed_diodes [[$iterm getInst] getName]")
    lines.append("      odb::dbInst_destroy [$iterm getInst]")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
    lines.append("    odb::dbNet_destroy $net")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    lines.append(f"set eco_added_cells [list {' '.join(c['name'] for c in copies.values())}]")
    lines.append(f"set eco_removed_cells [list {' '.join(word(n) for n in removed)}]")
    lines.append(f"set eco_dead_nets [list {' '.join(word(n) for n in dead_nets)}]")
    lines.append(f"set eco_changed_nets [list {' '.join(word(n) for n in sorted(changed_nets))}]")
    open(arguments.edits, "w").write("\n".join(lines) + "\n")

    by_master = defaultdict(int)
    for copy in copies.values():
        by_master[copy["master"]] += 1
    summary = {"changed_endpoints": [f"{k}/{p}" for k, p in changed], "cells_added": len(copies),
               "cells_removed": len(removed), "registers_removed": [old_sources[k] for k in gone],
               "scan_restitched": len(restitched), "nets_added": len(new_nets), "nets_changed": len(changed_nets),
               "added_by_master": dict(sorted(by_master.items())), "removed_cells": removed}
    json.dump(summary, open(arguments.summary, "w"), indent=1)
    print(f"eco: {len(changed)} register inputs changed, {len(copies)} cells added, {len(removed)} removed, "
          f"{len(changed_nets)} nets changed; the edited netlist matches the resynthesized one at "
          f"{len(new_ends)} endpoints")


if __name__ == "__main__":
    main()
