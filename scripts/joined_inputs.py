#!/usr/bin/env python3
# ============================================================================
# joined_inputs.py  Cells with two inputs on one net
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
CONSTANT = re.compile(r"^\d*'[bhdo][0-9a-fxz_]+$", re.I)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------------

LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|bus|bundle)\s*\(\s*\"?([^\")]*?)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")


def read_liberty(path, directions):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    try:
        with opener(path, "rt") as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if not opens and not closes and "direction" not in line:
                    continue
                group = LIBERTY_GROUP.match(line)
                if opens:
                    stack.append((group.group(1), group.group(2)) if group else None)
                    stack.extend([None] * (opens - 1))
                direction = LIBERTY_DIRECTION.match(line)
                if direction:
                    cells = [entry[1] for entry in stack if entry and entry[0] == "cell"]
                    top = stack[-1] if stack else None
                    if cells and top and top[0] in ("pin", "bus", "bundle"):
                        directions.setdefault(cells[-1], {})[top[1]] = direction.group(1)
                if closes > len(stack):
                    raise CheckError("%s: unbalanced braces" % path)
                del stack[len(stack) - closes:]
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if stack:
        raise CheckError("%s: unbalanced braces" % path)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class LineCounter:
    """Line numbers of rising positions in one text"""

    def __init__(self, text):
        self.text = text
        self.position = 0
        self.line = 1

    def __call__(self, text, position):
        if position < self.position:
            return text.count("\n", 0, position) + 1
        self.line += text.count("\n", self.position, position)
        self.position = position
        return self.line


def read_netlist(path):
    """Instances as (line, cell, name, [(pin, net)]), and module ports"""
    try:
        with open(path) as handle:
            raw = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))

    # Comments blanked in place, so that line numbers hold
    text = re.sub(r"/\*.*?\*/|//[^\n]*",
                  lambda match: re.sub(r"[^\n]", " ", match.group(0)), raw, flags=re.S)

    line_of = LineCounter(text)
    instances = []
    module_ports = {}
    module = None
    position = 0
    for match in re.finditer(r";|\bendmodule\b", text):
        statement = text[position:match.start()]
        start = position + len(statement) - len(statement.lstrip())
        position = match.end()
        body = statement.strip()
        if match.group(0) == "endmodule":
            if body or module is None:
                raise CheckError("%s:%d: unexpected endmodule" % (path, line_of(text, match.start())))
            module = None
            continue
        if not body:
            continue
        word = body.split(None, 1)[0]
        if word == "module":
            header = re.match(r"module\s+(\\\S+|[\w$]+)", body)
            if not header or module is not None:
                raise CheckError("%s:%d: cannot parse the module header" % (path, line_of(text, start)))
            module = header.group(1)
            module_ports[module] = {}
            continue
        if module is None:
            raise CheckError("%s:%d: statement outside a module" % (path, line_of(text, start)))
        if word in ("input", "output", "inout"):
            names = re.sub(r"^\w+\s*(wire|reg)?\s*(signed)?\s*(\[[^\]]*\])?", "", body)
            for name in names.split(","):
                module_ports[module][name.strip()] = word
            continue
        if word in KEYWORDS:
            continue
        instance = INSTANCE.match(body)
        if not instance:
            raise CheckError("%s:%d: cannot parse '%s'" % (path, line_of(text, start), body[:60]))
        pins = CONNECTION.findall(instance.group(3))
        leftover = CONNECTION.sub("", instance.group(3)).replace(",", "").strip()
        if leftover:
            raise CheckError("%s:%d: connections of %s not by name" % (path, line_of(text, start),
                                                                       instance.group(2)))
        instances.append((line_of(text, start), instance.group(1), instance.group(2),
                          [(pin, " ".join(net.split())) for pin, net in pins]))
    if module is not None:
        raise CheckError("%s: module %s has no endmodule" % (path, module))
    if not module_ports:
        raise CheckError("%s: no module" % path)
    return instances, module_ports


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def input_pins(cell, pins, directions, module_ports):
    if cell in module_ports:
        kinds = module_ports[cell]
        return [(pin, net) for pin, net in pins if kinds.get(pin) == "input"]

    # Fill, decap and tap cells carry no signal pins and no Liberty view
    if not pins:
        return []
    if cell not in directions:
        raise CheckError("cell %s is in no Liberty file" % cell)
    inputs = []
    for pin, net in pins:
        direction = directions[cell].get(pin)
        if direction is None:
            raise CheckError("cell %s has no pin %s in its Liberty" % (cell, pin))
        if direction == "input":
            inputs.append((pin, net))
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="pin directions")
    parser.add_argument("--max", type=int, default=0, help="instances allowed")
    arguments = parser.parse_args()

    try:
        directions = {}
        for path in arguments.liberty:
            read_liberty(path, directions)
        instances, module_ports = read_netlist(arguments.netlist)

        # Tie cell outputs count as constants, as on spare cells
        tied = {net for line, cell, name, pins in instances if cell.startswith("TIE")
                for pin, net in pins}

        groups = Counter()
        examples = {}
        for line, cell, name, pins in instances:
            inputs = [(pin, net) for pin, net in input_pins(cell, pins, directions, module_ports)
                      if net and not CONSTANT.match(net) and net not in tied]
            loads = Counter(net for pin, net in inputs)
            shared = [net for net in loads if loads[net] > 1]
            if not shared:
                continue
            group = " ".join("=".join(pin for pin, net in inputs if net == joined) for joined in shared)
            groups[(cell, group)] += 1
            examples.setdefault((cell, group), name)
    except CheckError as error:
        print("JOINED INPUTS ERROR: %s" % error)
        sys.exit(2)

    count = sum(groups.values())
    print("%s: %d instances, %d with two or more inputs on one net" % (arguments.netlist,
                                                                       len(instances), count))
    if groups:
        print("%-24s %-20s %8s  %s" % ("cell", "pins", "count", "example"))
        for (cell, group), number in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
            print("%-24s %-20s %8d  %s" % (cell, group, number, examples[(cell, group)]))
    if count > arguments.max:
        print("JOINED INPUTS FAIL: %d instances over the limit of %d" % (count, arguments.max))
        sys.exit(1)
    print("JOINED INPUTS PASS: %d instances, limit %d" % (count, arguments.max))


if __name__ == "__main__":
    main()
