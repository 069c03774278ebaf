#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Changed register cones between two netlists
# ============================================================================
"""Compare the netlist of the start layout with the synthesized netlist of
the patched RTL, and write the edit that brings the patch into the layout.

Both netlists are simulated in functional mode on the same random values at
their ports and register outputs, so each net gets a signature of 1,024
bits. A register input or output port whose signature differs between the
two is a changed end, as is one whose cone holds a changed module's gate
and that an SMT solver does not prove equal. With --rectify, an end whose
new value is one gate over its old net and a proved net of the patched
netlist takes that gate. Otherwise its fan-in cone is copied from the
patched netlist down to registers and ports, and with --reuse the copy
stops at a layout net that the solver proves equal. The equivalence proofs
of the result decide; the signatures only choose the candidates."""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys

WIDTH = 1024
MASK  = (1 << WIDTH) - 1

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def connections(text):
    """Pin and net pairs of one instance, buses split bit by bit."""
    for pin, value in CONNECTION.findall(text):
        value = value.strip()
        if not value:
            continue
        if value.startswith("{"):
            nets = [unescape(net) for net in value[1:-1].split(",")]
            for index, net in enumerate(nets):
                yield f"{pin}[{len(nets) - 1 - index}]", net
        else:
            yield pin, unescape(value)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        text = open(path).read()
        header = text.index(");") + 2
        body = text[header:text.rindex("endmodule")]
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                declaration = words[1]
                width = None
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
                if match:
                    high, low, declaration = int(match.group(1)), int(match.group(2)), match.group(3)
                    width = range(min(high, low), max(high, low) + 1)
                for name in declaration.split(","):
                    name = unescape(name)
                    bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                    if words[0] == "input":
                        self.inputs.update(bits)
                    elif words[0] == "output":
                        self.outputs.update(bits)
                continue
            if words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
            match = INSTANCE.match(statement + ";")
            if not match:
                raise SystemExit(f"{path}: unread statement: {statement[:120]}")
            master, name = match.group(1), unescape(match.group(2))
            if master not in directions:
                raise SystemExit(f"{path}: cell {master} of {name} has no LEF")
            pins = {}
            for pin, net in connections(match.group(3)):
                if net.startswith("1'b") or re.match(r"^\d+'", net):
                    raise SystemExit(f"{path}: constant {net} on {name}/{pin} is not read")
                pins[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: pin {pin} of {master} has no direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, pins)



# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def read_functions(liberty_paths):
    """Output pin functions of combinational cells, as Python expressions."""
    functions = {}
    sequential = set()
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    sequential.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    text = match.group(1)
                    if re.search(r"\bIQN?\b", text):
                        sequential.add(cell)
                    functions[cell][pin] = text
    compiled = {}
    for cell, pins in functions.items():
        if cell in sequential or not pins:
            continue
        compiled[cell] = {pin: (to_python(text), to_smt(text)) for pin, text in pins.items()}
    return compiled, sequential


def to_smt(text):
    """Liberty function as an SMT-LIB template over {PIN} fields."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            value = either()
            if take() != ")":
                raise SystemExit(f"unbalanced function: {text}")
            return value
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return "{" + token + "}"

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    result = either()
    if position != len(tokens):
        raise SystemExit(f"unread function: {text}")
    return result


def to_python(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, "<function>", "eval")


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def register_name(name):
    """A register keeps its RTL name; the suffix after '$' names the cell kind."""
    return name.split("$", 1)[0]


def random_value(key):
    data = b""
    counter = 0
    while len(data) * 8 < WIDTH:
        data += hashlib.sha256(f"{key}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(data[:WIDTH // 8], "little")


# Each pattern draws every bus in one of four ways: uniform bits, a small
# value below 64, one below 16, or all bits equal. Decodes of small
# constants, such as register addresses, are then met often enough.
PATTERN_MODE = [index % 4 for index in range(WIDTH)]
MODE_MASK = [sum(1 << j for j in range(WIDTH) if PATTERN_MODE[j] == mode) for mode in range(4)]


class LeafValues:
    def __init__(self):
        self.buses = {}

    def bus(self, name):
        if name not in self.buses:
            small = [0] * 7
            equal = 0
            for j in range(WIDTH):
                word = hashlib.sha256(f"{name}@{j}".encode()).digest()
                if PATTERN_MODE[j] == 1:
                    value = word[0] % 64
                elif PATTERN_MODE[j] == 2:
                    value = word[0] % 16
                else:
                    value = 0
                for bit in range(7):
                    if (value >> bit) & 1:
                        small[bit] |= 1 << j
                if PATTERN_MODE[j] == 3 and word[1] & 1:
                    equal |= 1 << j
            self.buses[name] = (small, equal)
        return self.buses[name]

    def value(self, name, inverted=False):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        small, equal = self.bus(bus)
        bits = (random_value(name) & MODE_MASK[0]) | equal
        if index < 7:
            bits |= small[index]
        return (~bits & MASK) if inverted else bits


LEAVES = LeafValues()


class Simulation:
    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.memo = {}

    def is_leaf_cell(self, cell):
        return self.netlist.cells[cell][0] not in self.functions

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.netlist.inputs:
                self.memo[current] = self.held[current] if current in self.held else LEAVES.value(current)
                stack.pop()
                continue
            if current not in self.netlist.driver:
                raise SystemExit(f"{self.netlist.path}: net {current} has no driver")
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            if self.is_leaf_cell(cell):
                if pin in ("QN", "Q"):
                    self.memo[current] = LEAVES.value(register_name(cell), inverted=(pin == "QN"))
                else:
                    self.memo[current] = LEAVES.value(f"{register_name(cell)}/{pin}")
                stack.pop()
                continue
            inputs = {name: net for name, net in pins.items()
                      if self.netlist.directions[master].get(name) == "input"}
            missing = [net for net in inputs.values() if net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            variables = {name: self.memo[net] for name, net in inputs.items()}
            variables["MASK"] = MASK
            self.memo[current] = eval(self.functions[master][pin][0], {}, variables) & MASK
            stack.pop()
        return self.memo[net]


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

class Prover:
    """Decides whether two nets are equal for every value of their leaves,
    in one solver process whose definitions grow as nets are asked for."""

    def __init__(self, solver, simulations, held):
        self.process = subprocess.Popen(solver, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.simulations = simulations
        self.held = held
        self.defined = set()
        self.calls = 0
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def ask(self, text):
        self.send(text)
        self.process.stdin.flush()
        return self.process.stdout.readline().strip()

    def leaf(self, key):
        symbol = "|K " + key + "|"
        if symbol not in self.defined:
            self.defined.add(symbol)
            self.send(f"(declare-const {symbol} Bool)")
        return symbol

    def term(self, side, net):
        simulation = self.simulations[side]
        netlist = simulation.netlist
        symbol = f"|{side} {net}|"
        if symbol in self.defined:
            return symbol
        stack = [net]
        while stack:
            current = stack[-1]
            current_symbol = f"|{side} {current}|"
            if current_symbol in self.defined:
                stack.pop()
                continue
            if current in netlist.inputs:
                value = "false" if current in self.held else self.leaf("port " + current)
            else:
                cell, pin = netlist.driver[current]
                master, pins = netlist.cells[cell]
                if simulation.is_leaf_cell(cell):
                    if pin in ("QN", "Q"):
                        state = self.leaf("reg " + register_name(cell))
                        value = f"(not {state})" if pin == "QN" else state
                    else:
                        value = self.leaf(f"reg {register_name(cell)}/{pin}")
                else:
                    inputs = {name: value for name, value in pins.items()
                              if netlist.directions[master].get(name) == "input"}
                    missing = [value for value in inputs.values()
                               if f"|{side} {value}|" not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    template = simulation.functions[master][pin][1]
                    value = re.sub(r"\{(\w+)\}", lambda match: f"|{side} {inputs[match.group(1)]}|",
                                   template)
            self.send(f"(define-fun {current_symbol} () Bool {value})")
            self.defined.add(current_symbol)
            stack.pop()
        return symbol

    def equal_gate(self, net, operator, layout_net, patched_net):
        """Is the patched net the operator over a layout net and a patched net?"""
        target = self.term("P", net)
        left = self.term("L", layout_net)
        right = self.term("P", patched_net)
        self.calls += 1
        if operator == "andnot":
            operator, right = "and", f"(not {right})"
        answer = self.ask(f"(push 1)(assert (not (= {target} ({operator} {left} {right}))))(check-sat)")
        self.send("(pop 1)")
        if answer in ("sat", "unsat"):
            return answer == "unsat"
        raise SystemExit(f"solver gave no answer for {net}: {answer!r}")

    def equal(self, left_side, left_net, right_side, right_net):
        left = self.term(left_side, left_net)
        right = self.term(right_side, right_net)
        self.calls += 1
        answer = self.ask(f"(push 1)(assert (not (= {left} {right})))(check-sat)")
        self.send("(pop 1)")
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        raise SystemExit(f"solver gave no answer for {left_net} and {right_net}: {answer!r}")


# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist written from the start layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that the layout adds")
    parser.add_argument("--reuse", action="store_true", help="stop a cone at a net the layout has")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="instance prefixes of the modules that the patch changes")
    parser.add_argument("--candidates", type=int, default=4, help="layout nets tried for each reuse")
    parser.add_argument("--solver", default="z3 -in", help="SMT-LIB solver reading standard input")
    parser.add_argument("--rectify", action="store_true",
                        help="try one gate over a changed end's old net first")
    parser.add_argument("--rectify-depth", type=int, default=4)
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--inverter-cell", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edit", required=True, help="edit for the layout, as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions, _ = read_functions(args.liberty)
    layout = Netlist(args.layout, directions)
    patched = Netlist(args.patched, directions)
    held = {port: 0 for port in args.hold}
    layout_simulation = Simulation(layout, functions, held)
    patched_simulation = Simulation(patched, functions, held)

    # Registers, macros and clock gates by their RTL names
    layout_leaves = {}
    for cell in layout.cells:
        if layout_simulation.is_leaf_cell(cell) and layout.cells[cell][1]:
            layout_leaves.setdefault(register_name(cell), []).append(cell)
    patched_leaves = {register_name(c): c for c in patched.cells if patched_simulation.is_leaf_cell(c)}
    missing = sorted(name for name in patched_leaves if name not in layout_leaves)
    if missing:
        raise SystemExit(f"registers of the patched netlist missing from the layout: {missing[:10]}")
    if not patched.outputs <= layout.outputs or not patched.inputs <= layout.inputs:
        raise SystemExit("ports of the patched netlist missing from the layout")

    prover = Prover(args.solver.split(), {"L": layout_simulation, "P": patched_simulation}, held)

    # Patched nets whose cone holds a gate of a changed module
    touched = {}

    def is_touched(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in touched:
                stack.pop()
                continue
            if current in patched.inputs or patched_simulation.is_leaf_cell(patched.driver[current][0]):
                touched[current] = False
                stack.pop()
                continue
            cell, _ = patched.driver[current]
            master, pins = patched.cells[cell]
            inputs = [value for name, value in pins.items() if directions[master].get(name) == "input"]
            missing = [value for value in inputs if value not in touched]
            if missing:
                stack.extend(missing)
                continue
            touched[current] = cell.startswith(tuple(args.changed)) or any(touched[value] for value in inputs)
            stack.pop()
        return touched[net]

    # Changed ends: register and macro inputs, and output ports. Differing
    # signatures show a change; equal ones are proved where the cone holds
    # a changed module's gate, since a rare condition can hide from them.
    changed = []
    proved_equal = 0

    def differs(layout_net, patched_net):
        nonlocal proved_equal
        if layout_simulation.value(layout_net) != patched_simulation.value(patched_net):
            return True
        if not is_touched(patched_net):
            return False
        if prover.equal("L", layout_net, "P", patched_net):
            proved_equal += 1
            return False
        return True

    for name, patched_cell in sorted(patched_leaves.items()):
        if len(layout_leaves[name]) != 1:
            raise SystemExit(f"register {name} has {len(layout_leaves[name])} cells in the layout")
        layout_cell = layout_leaves[name][0]
        layout_pins = layout.cells[layout_cell][1]
        for pin, net in sorted(patched.cells[patched_cell][1].items()):
            if directions[patched.cells[patched_cell][0]].get(pin) != "input":
                continue
            if pin not in layout_pins:
                raise SystemExit(f"{layout_cell} has no pin {pin} in the layout")
            if differs(layout_pins[pin], net):
                changed.append({"cell": layout_cell, "pin": pin, "net": net, "old": layout_pins[pin]})
    for port in sorted(patched.outputs):
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.ignore):
            continue
        if differs(port, port):
            changed.append({"port": port, "net": port})

    # Gate outputs of the layout by signature, buffers last, for reuse
    by_value = {}
    if args.reuse:
        for net, (cell, _) in layout.driver.items():
            if layout_simulation.is_leaf_cell(cell):
                continue
            by_value.setdefault(layout_simulation.value(net), []).append(net)
        for nets in by_value.values():
            nets.sort(key=lambda net: layout.cells[layout.driver[net][0]][0].startswith("BUF"))

    new_cells = {}
    sources = {}
    reused = 0

    def source_of(net):
        """The layout's net for the value of a patched net."""
        nonlocal reused
        if net in sources:
            return sources[net]
        if net in patched.inputs:
            sources[net] = {"port": net}
            return sources[net]
        cell, pin = patched.driver[net]
        if patched_simulation.is_leaf_cell(cell):
            sources[net] = {"cell": layout_leaves[register_name(cell)][0], "pin": pin}
            return sources[net]
        for candidate in by_value.get(patched_simulation.value(net), [])[:args.candidates]:
            if prover.equal("P", net, "L", candidate):
                reused += 1
                sources[net] = {"net": candidate}
                return sources[net]
        name = f"{args.prefix}{len(new_cells)}"
        sources[net] = {"new": name + "_" + pin}
        master, pins = patched.cells[cell]
        entry = {"name": name, "master": master, "output": pin,
                 "net": sources[net]["new"], "inputs": {}, "from": cell}
        new_cells[cell] = entry
        for input_pin, input_net in sorted(pins.items()):
            if directions[master].get(input_pin) == "input":
                entry["inputs"][input_pin] = source_of(input_net)
        return sources[net]

    sys.setrecursionlimit(100000)
    # A changed end whose new value is its old one gated by a single net of
    # the patched cone takes one gate over its old net instead of a copy of
    # its whole cone.
    gates = {"and": args.and_cell, "or": args.or_cell, "andnot": args.and_cell}
    rectified = 0

    def near_nets(net, depth):
        found = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in patched.inputs:
                    continue
                cell, _ = patched.driver[current]
                if patched_simulation.is_leaf_cell(cell):
                    continue
                master, pins = patched.cells[cell]
                for name, value in sorted(pins.items()):
                    if directions[master].get(name) == "input" and value not in found:
                        found.append(value)
                        following.append(value)
            frontier = following
        return found

    # Named nets of the changed modules, such as strobes that the RTL keeps
    named = sorted(net for net in patched.driver
                   if net.startswith(tuple(args.changed)) and not re.search(r"\._\d+_$", net))

    # Gates found for one end are tried first on the next, since the bits of
    # one register share their condition.
    found_before = []

    def rectify(end):
        target = patched_simulation.value(end["net"])
        old = layout_simulation.value(end["old"])
        near = near_nets(end["net"], args.rectify_depth) + named
        for candidate in found_before[::-1] + [net for net in near if net not in found_before]:
            value = patched_simulation.value(candidate)
            for operator in ("and", "or", "andnot"):
                if operator == "and":
                    combined = old & value
                elif operator == "or":
                    combined = old | value
                else:
                    combined = old & ~value & MASK
                if combined != target:
                    continue
                if prover.equal_gate(end["net"], operator, end["old"], candidate):
                    if candidate in found_before:
                        found_before.remove(candidate)
                    found_before.append(candidate)
                    return operator, candidate
        return None

    inverted = {}

    def inverted_source(candidate):
        if candidate not in inverted:
            name = f"{args.prefix}{len(new_cells)}"
            entry = {"name": name, "master": args.inverter_cell, "output": "Y", "net": name + "_Y",
                     "inputs": {"A": source_of(candidate)}, "from": candidate}
            new_cells[("inverse", candidate)] = entry
            inverted[candidate] = {"new": entry["net"]}
        return inverted[candidate]

    for end in changed:
        found = rectify(end) if args.rectify and "old" in end else None
        if found is None:
            end["source"] = source_of(end["net"])
            continue
        operator, candidate = found
        rectified += 1
        other = inverted_source(candidate) if operator == "andnot" else source_of(candidate)
        name = f"{args.prefix}{len(new_cells)}"
        entry = {"name": name, "master": gates[operator], "output": "Y", "net": name + "_Y",
                 "inputs": {"A": {"net": end["old"]}, "B": other}, "from": end["net"]}
        new_cells[("end", end["cell"], end["pin"])] = entry
        end["source"] = {"new": entry["net"]}

    def tcl_source(source):
        if "cell" in source:
            return "{cell {" + source["cell"] + "} " + source["pin"] + "}"
        kind, value = next(iter(source.items()))
        return "{" + kind + " {" + value + "}}"

    with open(args.edit, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from\n")
        handle.write(f"# {args.layout} and {args.patched}\n\n")
        handle.write("set eco_cells {\n")
        for entry in new_cells.values():
            inputs = " ".join(f"{pin} {tcl_source(source)}" for pin, source in sorted(entry["inputs"].items()))
            handle.write(f"    {{{entry['name']} {entry['master']} {entry['output']} {entry['net']} {{{inputs}}}}}\n")
        handle.write("}\n\nset eco_ends {\n")
        for end in changed:
            if "port" in end:
                handle.write(f"    {{port {{{end['port']}}} {{}} {tcl_source(end['source'])}}}\n")
            else:
                handle.write(f"    {{cell {{{end['cell']}}} {end['pin']} {tcl_source(end['source'])}}}\n")
        handle.write("}\n")

    masters = {}
    for entry in new_cells.values():
        masters[entry["master"]] = masters.get(entry["master"], 0) + 1
    taken = {str(sorted(value.items())) for value in sources.values() if "new" not in value}
    with open(args.report, "w") as handle:
        handle.write(f"layout netlist   {args.layout}\n")
        handle.write(f"patched netlist  {args.patched}\n")
        handle.write(f"signature width  {WIDTH} bits, ports held at 0: {' '.join(args.hold) or 'none'}\n")
        handle.write(f"cone reuse       {'on' if args.reuse else 'off'}\n")
        handle.write(f"changed modules  {' '.join(args.changed)}\n")
        handle.write(f"ends proved equal {proved_equal}, solver calls {prover.calls}\n")
        handle.write(f"changed ends     {len(changed)}\n")
        handle.write(f"nets reused      {reused}\n")
        handle.write(f"ends rectified   {rectified} (one gate over the old net)\n")
        handle.write(f"new cells        {len(new_cells)}\n")
        handle.write(f"layout nets used {len(taken)}\n\n")
        handle.write("changed ends by register group\n")
        groups = {}
        for end in changed:
            key = re.sub(r"\[\d+\]", "[*]", register_name(end.get("cell", end.get("port"))))
            key += "/" + end.get("pin", "")
            groups[key] = groups.get(key, 0) + 1
        for key, count in sorted(groups.items()):
            handle.write(f"  {count:5d}  {key}\n")
        handle.write("\nnew cells by master\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            handle.write(f"  {count:5d}  {master}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
