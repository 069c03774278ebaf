# ============================================================================
# netlist_cells.py  Cell instances of a flat gate-level netlist
# ============================================================================

import re

STATEMENT = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam"}


def plain_name(name):
    """Instance name without Verilog or DEF escapes"""
    return name.strip().lstrip("\\").replace("\\", "")


class Cell:
    def __init__(self, master, name, start, end, pins):
        self.master = master
        self.name   = name
        self.start  = start
        self.end    = end
        self.pins   = pins


def read_cells(text, top):
    """Cells of module top, by plain instance name"""
    header = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not header:
        raise ValueError("no module %s in the netlist" % top)
    finish = text.find("endmodule", header.end())
    if finish < 0:
        raise ValueError("module %s has no endmodule" % top)

    cells = {}
    position = text.find(";", header.end()) + 1
    while position < finish:
        semicolon = text.find(";", position)
        if semicolon < 0 or semicolon > finish:
            break
        match = STATEMENT.match(text, position, semicolon)
        if match and match.group(1) not in KEYWORDS:
            # An escaped net name ends at white space, which is kept
            pins = {pin: net + " " if net.startswith("\\") else net
                    for pin, net in CONNECTION.findall(match.group(3))}
            name = plain_name(match.group(2))
            cells[name] = Cell(match.group(1), name, position, semicolon, pins)
        position = semicolon + 1
    return cells, finish


def reconnect(text, cell, pin, net):
    """Text of the netlist with one pin of one cell moved to another net"""
    statement = text[cell.start:cell.end]
    pattern = re.compile(r"\.%s\s*\(\s*[^()]*?\s*\)" % re.escape(pin))
    if not pattern.search(statement):
        raise ValueError("%s has no pin %s" % (cell.name, pin))
    edited = pattern.sub(lambda _: ".%s(%s)" % (pin, net), statement, count=1)
    return text[:cell.start] + edited + text[cell.end:]
