#!/usr/bin/env python3
# ============================================================================
# lef_plant.py  Planted pin and outline faults in a block abstract
# ============================================================================

import argparse
import re
import sys

EDGES    = ("west", "east", "south", "north")
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}

parser = argparse.ArgumentParser()
parser.add_argument("--case", required=True, choices=("swap", "edge", "layer", "scale"))
parser.add_argument("--pins", nargs="+", help="two pins to swap, or the pin to move")
parser.add_argument("--edge", choices=EDGES, help="edge the pin moves to, the opposite one by default")
parser.add_argument("--layer", help="layer the pin moves to, two layers up by default")
parser.add_argument("--factor", type=float, nargs="+",
                    help="scale of the outline, one for both axes or one for x and one for y")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit("lef_plant: " + message)


if args.case == "scale":
    if not args.factor or len(args.factor) > 2 or min(args.factor) <= 0:
        fail("a scale takes one or two positive factors")
elif not args.pins:
    fail("the %s case takes --pins" % args.case)

try:
    lines = open(args.input).read().splitlines()
except OSError as error:
    fail("cannot read %s (%s)" % (args.input, error))

size = [re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line) for line in lines]
size = [match for match in size if match]
if len(size) != 1:
    fail("%s holds %d macro sizes, where one is expected" % (args.input, len(size)))
width, height = float(size[0].group(1)), float(size[0].group(2))


# Port lines of one pin
def port_of(name):
    start = [index for index, line in enumerate(lines) if line.split() == ["PIN", name]]
    if len(start) != 1:
        fail("pin %s appears %d times in %s" % (name, len(start), args.input))
    end = start[0] + 1
    while end < len(lines) and lines[end].split() != ["END", name]:
        end += 1
    ports = [index for index in range(start[0], end) if lines[index].split() == ["PORT"]]
    if len(ports) != 1:
        fail("pin %s has %d ports, where one is expected" % (name, len(ports)))
    close = ports[0] + 1
    while close < end and lines[close].split() != ["END"]:
        close += 1
    return ports[0] + 1, close


def rectangles(name):
    first, last = port_of(name)
    found = []
    for index in range(first, last):
        words = lines[index].replace(";", " ").split()
        if words and words[0] == "RECT":
            found.append((index, [float(word) for word in words[1:5]]))
    if not found:
        fail("pin %s has no rectangle" % name)
    return found


def edge_of(name):
    edges = set()
    for index, (x1, y1, x2, y2) in rectangles(name):
        distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        edges.add(min(EDGES, key=distances.get))
    if len(edges) != 1:
        fail("pin %s lies on the %s edges" % (name, " and ".join(sorted(edges))))
    return edges.pop()


def rectangle_line(old, corners):
    indent = old[:len(old) - len(old.lstrip())]
    return "%sRECT  %s ;" % (indent, " ".join("%.3f" % corner for corner in corners))


# Swap two pins on one edge
if args.case == "swap":
    if len(args.pins) != 2:
        fail("a swap takes two pins")
    first, second = args.pins
    if edge_of(first) != edge_of(second):
        fail("pins %s and %s are on different edges" % (first, second))
    first_port, second_port = port_of(first), port_of(second)
    first_lines = lines[first_port[0]:first_port[1]]
    second_lines = lines[second_port[0]:second_port[1]]
    if first_lines == second_lines:
        fail("pins %s and %s have the same shapes" % (first, second))

    # The later block is replaced first so that the earlier one keeps its indices.
    for port, replacement in sorted(((first_port, second_lines), (second_port, first_lines)), reverse=True):
        lines[port[0]:port[1]] = replacement
    summary = "pins %s and %s swapped on the %s edge" % (first, second, edge_of(first))

# Move one pin to another edge
elif args.case == "edge":
    if len(args.pins) != 1:
        fail("an edge move takes one pin")
    name = args.pins[0]
    source = edge_of(name)
    target = args.edge or OPPOSITE[source]
    if target == source:
        fail("pin %s is already on the %s edge" % (name, target))

    # The pin keeps its depth, width and relative place along the edge.
    for index, (x1, y1, x2, y2) in rectangles(name):
        if source in ("west", "east"):
            depth, across, fraction = x2 - x1, y2 - y1, (y1 + y2) / 2 / height
        else:
            depth, across, fraction = y2 - y1, x2 - x1, (x1 + x2) / 2 / width
        if target in ("west", "east"):
            middle = fraction * height
            x_low = 0 if target == "west" else width - depth
            corners = (x_low, middle - across / 2, x_low + depth, middle + across / 2)
        else:
            middle = fraction * width
            y_low = 0 if target == "south" else height - depth
            corners = (middle - across / 2, y_low, middle + across / 2, y_low + depth)
        lines[index] = rectangle_line(lines[index], corners)
    summary = "pin %s moved from the %s edge to the %s edge" % (name, source, target)

# Move one pin to another layer
elif args.case == "layer":
    if len(args.pins) != 1:
        fail("a layer move takes one pin")
    name = args.pins[0]
    first, last = port_of(name)
    layers = [index for index in range(first, last) if lines[index].split()[:1] == ["LAYER"]]
    if not layers:
        fail("pin %s names no layer" % name)
    for index in layers:
        old = lines[index].replace(";", " ").split()[1]
        new = args.layer
        if new is None:
            metal = re.match(r"^M([0-9]+)$", old)
            if not metal:
                fail("pin %s is on %s, so give the layer it moves to" % (name, old))
            new = "M%d" % (int(metal.group(1)) + 2)
        if new == old:
            fail("pin %s is already on %s" % (name, new))
        lines[index] = lines[index].replace(old, new, 1)
    summary = "pin %s moved from %s to %s" % (name, old, new)

# Scale the outline
else:
    x_factor, y_factor = args.factor[0], args.factor[-1]
    new_width, new_height = round(width * x_factor, 3), round(height * y_factor, 3)

    # Signal pins keep their depth and width at their own edge and move
    # along it in proportion; supply straps and obstructions are scaled.
    pin = None
    supply = False
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = "%sSIZE %.3f BY %.3f ;" % (indent, new_width, new_height)
        elif words[0] == "PIN":
            pin = words[1]
            supply = False
        elif words[0] == "USE" and pin is not None:
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "RECT":
            x1, y1, x2, y2 = [float(word) for word in words[1:5]]
            if pin is None or supply:
                corners = (x1 * x_factor, y1 * y_factor, x2 * x_factor, y2 * y_factor)
            else:
                distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
                edge = min(EDGES, key=distances.get)
                if edge in ("west", "east"):
                    shift = 0 if edge == "west" else new_width - width
                    middle, across = (y1 + y2) / 2 * y_factor, (y2 - y1) / 2
                    corners = (x1 + shift, middle - across, x2 + shift, middle + across)
                else:
                    shift = 0 if edge == "south" else new_height - height
                    middle, across = (x1 + x2) / 2 * x_factor, (x2 - x1) / 2
                    corners = (middle - across, y1 + shift, middle + across, y2 + shift)
            lines[index] = rectangle_line(line, corners)
    summary = "outline scaled from %.3f x %.3f um to %.3f x %.3f um" % (width, height, new_width, new_height)

open(args.output, "w").write("\n".join(lines) + "\n")
print("lef_plant: " + summary)
