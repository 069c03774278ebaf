#!/usr/bin/env python3
# ============================================================================
# gate_enables.py  Clock gates read as register load enables
# ============================================================================

import argparse
import json
import re
import sys

GATE = "hvx_clock_gate"
REGISTERS = ("$dff", "$dffe")
STORAGE = re.compile(r"^\$(_.*(FF|LATCH|SR).*|.*(ff|latch|mem).*|sr|fsm)$")


def fail(message):
    print(f"gate_enables: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clock")
    parser.add_argument("--name", required=True, help="name of the rewritten module")
    parser.add_argument("--names", required=True, help="list of register and port names with widths")
    parser.add_argument("--points", required=True, help="count of register and output bits")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(options.top)
    if module is None:
        fail(f"no module {options.top}")

    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]

    if options.clock not in ports or ports[options.clock]["direction"] != "input":
        fail(f"no input port {options.clock}")
    root_clock = ports[options.clock]["bits"][0]

    next_bit = 1 + max(
        [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
        + [bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)]
    )

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(name, kind, inputs, output):
        parameters = {"Y_WIDTH": 1}
        connections = {"Y": [output]}
        directions = {"Y": "output"}
        for port, bit in inputs.items():
            parameters[f"{port}_WIDTH"] = 1
            parameters[f"{port}_SIGNED"] = 0
            connections[port] = [bit]
            directions[port] = "input"
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters,
                       "attributes": {}, "port_directions": directions, "connections": connections}
        netnames[name + "$y"] = {"hide_name": 1, "bits": [output], "attributes": {}}

    # Gates and the load enable each stands for
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != GATE:
            continue
        connections = cell["connections"]
        for port in ("clock", "enable", "test_enable", "gated_clock"):
            if len(connections.get(port, [])) != 1:
                fail(f"gate {name} has no single-bit {port}")
        gates[connections["gated_clock"][0]] = (name, connections["clock"][0],
                                                connections["enable"][0], connections["test_enable"][0])

    gate_open = {}
    for output, (name, clock, enable, test_enable) in gates.items():
        bit = new_bit()
        add_cell(f"$gate_open${name}", "$or", {"A": enable, "B": test_enable}, bit)
        gate_open[output] = bit

    # A gated clock may only clock registers and further gates
    register_cells = {name: cell for name, cell in cells.items() if cell["type"] in REGISTERS}
    for name, cell in cells.items():
        if cell["type"] in REGISTERS or cell["type"] == GATE:
            continue
        if not cell["type"].startswith("$") or STORAGE.match(cell["type"]):
            fail(f"cell {name} of type {cell['type']} is not handled")
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                fail(f"gated clock drives {port} of {name}")
    for name, cell in register_cells.items():
        for port in ("D", "EN"):
            if any(bit in gates for bit in cell["connections"].get(port, [])):
                fail(f"gated clock drives {port} of {name}")
    for name, cell in cells.items():
        if cell["type"] == GATE:
            for port in ("enable", "test_enable"):
                if cell["connections"][port][0] in gates:
                    fail(f"gated clock drives {port} of {name}")
    for port, entry in ports.items():
        if entry["direction"] == "output" and any(bit in gates for bit in entry["bits"]):
            fail(f"gated clock drives output {port}")

    # Registers moved to the root clock
    chains = {}
    for name, cell in sorted(register_cells.items()):
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            fail(f"register {name} is clocked on the falling edge")
        clock = cell["connections"]["CLK"][0]
        terms = []
        path = []
        while clock in gates:
            gate_name, upstream, _, _ = gates[clock]
            terms.append(gate_open[clock])
            path.append(gate_name)
            if len(path) > len(gates):
                fail(f"gate loop above {name}")
            clock = upstream
        if clock != root_clock:
            fail(f"register {name} is not clocked from {options.clock}")

        if cell["type"] == "$dffe":
            enable = cell["connections"]["EN"][0]
            if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                inverted = new_bit()
                add_cell(f"$load_invert${name}", "$not", {"A": enable}, inverted)
                enable = inverted
            terms.append(enable)
        if not terms:
            continue

        enable = terms[0]
        for index, term in enumerate(terms[1:]):
            joined = new_bit()
            add_cell(f"$load_join${index}${name}", "$and", {"A": enable, "B": term}, joined)
            enable = joined

        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["connections"]["CLK"] = [root_clock]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        chains[" ".join(reversed(path))] = chains.get(" ".join(reversed(path)), 0) + 1

    for name in [name for name, cell in cells.items() if cell["type"] == GATE]:
        del cells[name]

    # Names kept on registers and ports only. The versions name their load
    # selects and gate enables alike but with other functions, so these
    # must not be paired.
    register_bits = set()
    for cell in register_cells.values():
        register_bits.update(cell["connections"]["Q"])
    kept = {}
    for name in list(netnames):
        entry = netnames.pop(name)
        public = not name.startswith("$") and not entry.get("hide_name")
        if public and (name in ports or all(bit in register_bits for bit in entry["bits"])):
            kept[name] = entry
        elif public:
            kept["$" + name] = entry
        else:
            kept[name] = entry
    module["netnames"] = kept

    named_bits = set()
    names = []
    for name, entry in sorted(kept.items()):
        if not name.startswith("$"):
            named_bits.update(entry["bits"])
            names.append((name, len(entry["bits"])))
    unnamed = register_bits - named_bits
    if unnamed:
        fail(f"{len(unnamed)} register bits carry no register name")

    # Pairing puts one point on every bit of every name kept, aliases
    # included, and shares the inputs
    points = sum(len(entry["bits"]) for name, entry in kept.items()
                 if not name.startswith("$") and ports.get(name, {}).get("direction") != "input")

    with open(options.names, "w") as handle:
        for name, width in names:
            handle.write(f"{name} {width}\n")
    with open(options.points, "w") as handle:
        handle.write(f"{points}\n")

    design["modules"] = {options.name: module}
    with open(options.output, "w") as handle:
        json.dump(design, handle)

    print(f"gate_enables: {options.top}: {len(gates)} gates, {len(register_cells)} registers,"
          f" {len(register_bits)} register bits, {points} points to pair")
    for path, count in sorted(chains.items()):
        print(f"gate_enables:   {count:4d} registers behind {path}")


if __name__ == "__main__":
    main()
