#!/usr/bin/env python3
# ============================================================================
# lef_compare.py  Size and pins of two abstracts of one block
# ============================================================================
"""Compare a block's abstract with the released one: the macro size, the
set of pins, and each pin's direction, use and port shapes must agree.
Obstructions and supply pins' straps may differ. Exits 1 on any difference
and 2 on an abstract that cannot be read.

With --resized the candidate is a resized outline of the released block: its
pins keep their names, directions, use, layers, edges and order along each
edge, and its size keeps the released aspect ratio. Both its width and its
height must lie below the released ones, or above them with --direction
larger."""

import argparse
import re
import statistics
import sys


class Unreadable(Exception):
    pass


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    depth = []
    closed = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("LEF COMPARE FAIL: cannot read %s (%s)" % (path, error))

    for line in lines:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE" and macro and pin is None:
            size = (words[1], words[3])
        elif keyword == "PIN" and macro:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": [], "unparsed": [],
                         "repeated": pin in pins}
            depth = []
        elif pin is not None:
            if keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                depth.append("PORT")
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
                pins[pin]["shapes"].append((layer, tuple(round(number, 4) for number in numbers)))
            elif keyword in ("POLYGON", "PATH", "VIA"):
                pins[pin]["unparsed"].append(line.strip())
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and depth:
                depth.pop()
        elif keyword == "END" and macro and len(words) > 1 and words[1] == macro:
            closed = True

    if macro is None or size is None:
        raise Unreadable("LEF COMPARE FAIL: %s holds no macro with a size" % path)
    if not pins:
        raise Unreadable("LEF COMPARE FAIL: %s holds no pins" % path)
    return macro, size, pins, closed


def verdict(faults, passing):
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        print("LEF COMPARE FAIL: %d differences" % len(faults))
        return 1
    print("LEF COMPARE PASS: " + passing)
    return 0


# ----------------------------------------------------------------------------
# Resized outline
# ----------------------------------------------------------------------------

EDGES       = ("west", "east", "south", "north")
AXIS        = {"west": "y", "east": "y", "south": "x", "north": "x"}
SUPPLY_USE  = ("POWER", "GROUND")
ON_OUTLINE  = 0.0005


def outline(path, size):
    try:
        width, height = float(size[0]), float(size[1])
    except ValueError:
        raise Unreadable("LEF COMPARE FAIL: %s has size %s by %s" % ((path,) + tuple(size)))
    if width <= 0 or height <= 0:
        raise Unreadable("LEF COMPARE FAIL: %s has size %s by %s" % ((path,) + tuple(size)))
    return width, height


def check_readable(path, pins):
    for name, pin in sorted(pins.items()):
        if pin["repeated"]:
            raise Unreadable("LEF COMPARE FAIL: %s declares pin %s twice" % (path, name))
        if pin["unparsed"]:
            raise Unreadable("LEF COMPARE FAIL: %s pin %s has a shape that is not a rectangle (%s)"
                             % (path, name, pin["unparsed"][0]))
        for layer, numbers in pin["shapes"]:
            if layer is None or len(numbers) != 4:
                raise Unreadable("LEF COMPARE FAIL: %s pin %s has an unreadable rectangle %s"
                                 % (path, name, numbers))


def place_pins(pins, width, height, label, faults):
    placed = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in SUPPLY_USE:
            continue
        if not pin["shapes"]:
            faults.append("%spin %s has no port shape" % (label, name))
            continue

        edges = set()
        positions = []
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            x_low, x_high = sorted((x1, x2))
            y_low, y_high = sorted((y1, y2))
            distances = {"west": x_low, "east": width - x_high, "south": y_low, "north": height - y_high}
            edge = min(EDGES, key=distances.get)
            if distances[edge] < -ON_OUTLINE:
                faults.append("%spin %s reaches %.3f um outside the %s edge of the %.3f x %.3f um outline"
                              % (label, name, -distances[edge], edge, width, height))
            elif distances[edge] > ON_OUTLINE:
                faults.append("%spin %s lies %.3f um inside the %s edge"
                              % (label, name, distances[edge], edge))
            edges.add(edge)
            positions.append((y_low + y_high) / 2 if AXIS[edge] == "y" else (x_low + x_high) / 2)

        if len(edges) > 1:
            faults.append("%spin %s has shapes on the %s edges" % (label, name, " and ".join(sorted(edges))))
            continue
        placed[name] = (edges.pop(), statistics.mean(positions))
    return placed


def along_edges(placed, names):
    order = {edge: [] for edge in EDGES}
    for name in names:
        edge, position = placed[name]
        order[edge].append((position, name))
    return {edge: sorted(items) for edge, items in order.items()}


def pitch(items):
    steps = [following[0] - leading[0] for leading, following in zip(items, items[1:])]
    if not steps:
        return "-", "-"
    return "%.3f" % min(steps), "%.3f" % statistics.median(steps)


def compare_resized(arguments):
    try:
        released_macro, released_size, released_pins, released_closed = read_abstract(arguments.released)
        macro, size, pins, closed = read_abstract(arguments.candidate)
        if not released_closed or not closed:
            raise Unreadable("LEF COMPARE FAIL: %s ends before its macro does"
                             % (arguments.candidate if released_closed else arguments.released))
        released_width, released_height = outline(arguments.released, released_size)
        width, height = outline(arguments.candidate, size)
        check_readable(arguments.released, released_pins)
        check_readable(arguments.candidate, pins)
    except Unreadable as error:
        print(error)
        return 2
    faults = []

    # Outline
    if macro != released_macro:
        faults.append("macro %s, released %s" % (macro, released_macro))
    released_aspect = released_height / released_width
    aspect = height / width
    mismatch = abs(aspect / released_aspect - 1)
    if mismatch > arguments.aspect_tolerance:
        faults.append("aspect %.4f, released %.4f, %.2f%% apart where %.2f%% is allowed"
                      % (aspect, released_aspect, 100 * mismatch, 100 * arguments.aspect_tolerance))
    for label, candidate_size, released_size in (("width", width, released_width),
                                                 ("height", height, released_height)):
        if arguments.direction == "smaller" and candidate_size >= released_size:
            faults.append("%s %.3f um is not below the released %.3f um" % (label, candidate_size, released_size))
        if arguments.direction == "larger" and candidate_size <= released_size:
            faults.append("%s %.3f um is not above the released %.3f um" % (label, candidate_size, released_size))

    # Names, direction, use and layers
    for name in sorted(set(released_pins) - set(pins)):
        faults.append("pin %s is missing" % name)
    for name in sorted(set(pins) - set(released_pins)):
        faults.append("pin %s is not in the released abstract" % name)
    common = sorted(set(pins) & set(released_pins))
    for name in common:
        old, new = released_pins[name], pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append("pin %s %s %s, released %s" % (name, key, new[key], old[key]))
        old_layers = sorted(set(layer for layer, numbers in old["shapes"]))
        new_layers = sorted(set(layer for layer, numbers in new["shapes"]))
        if old_layers != new_layers:
            faults.append("pin %s on layer %s, released %s" % (name, " ".join(new_layers), " ".join(old_layers)))

    # Edge and order of signal pins
    released_placed = place_pins(released_pins, released_width, released_height, "released ", faults)
    placed = place_pins(pins, width, height, "", faults)
    compared = sorted(set(released_placed) & set(placed))
    for name in compared:
        if placed[name][0] != released_placed[name][0]:
            faults.append("pin %s on the %s edge, released %s" % (name, placed[name][0], released_placed[name][0]))

    kept = [name for name in compared if placed[name][0] == released_placed[name][0]]
    released_order = along_edges(released_placed, kept)
    order = along_edges(placed, kept)
    for edge in EDGES:
        for label, items in (("released ", released_order[edge]), ("", order[edge])):
            for leading, following in zip(items, items[1:]):
                if following[0] - leading[0] < ON_OUTLINE:
                    faults.append("%spins %s and %s share %s %.3f on the %s edge"
                                  % (label, leading[1], following[1], AXIS[edge], leading[0], edge))
        rank = {name: index for index, (position, name) in enumerate(released_order[edge])}
        for index, (position, name) in enumerate(order[edge]):
            if rank[name] != index:
                faults.append("pin %s out of order on the %s edge, %d of %d by %s, released %d"
                              % (name, edge, index + 1, len(order[edge]), AXIS[edge], rank[name] + 1))

    # Summary
    print("macro %s, %d pins compared, %d signal pins by edge and order" % (macro, len(common), len(compared)))
    print("%-10s %9s %9s %8s" % ("outline", "width", "height", "aspect"))
    print("%-10s %9.3f %9.3f %8.4f" % ("released", released_width, released_height, released_aspect))
    print("%-10s %9.3f %9.3f %8.4f" % ("candidate", width, height, aspect))
    print("%-6s %14s %10s %12s %15s %10s %12s" % ("edge", "released pins", "pitch min", "pitch median",
                                                  "candidate pins", "pitch min", "pitch median"))
    released_all = along_edges(released_placed, sorted(released_placed))
    candidate_all = along_edges(placed, sorted(placed))
    for edge in EDGES:
        print("%-6s %14d %10s %12s %15d %10s %12s"
              % ((edge, len(released_all[edge])) + pitch(released_all[edge])
                 + (len(candidate_all[edge]),) + pitch(candidate_all[edge])))

    return verdict(faults, "%s outline at the released aspect, every pin on its edge in its order"
                   % arguments.direction)


# ----------------------------------------------------------------------------
# Same outline
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--supply", nargs="*", default=["VDD", "VSS"],
                        help="supply pins, whose straps may differ")
    parser.add_argument("--resized", action="store_true",
                        help="candidate is a resized outline of the released block")
    parser.add_argument("--direction", choices=("smaller", "larger"),
                        help="way the outline is resized with --resized, smaller by default")
    parser.add_argument("--aspect-tolerance", type=float, default=0.005,
                        help="relative aspect ratio difference allowed with --resized")
    arguments = parser.parse_args()
    if arguments.direction and not arguments.resized:
        parser.error("--direction takes --resized")
    if arguments.resized:
        arguments.direction = arguments.direction or "smaller"
        return compare_resized(arguments)

    try:
        released_macro, released_size, released_pins, released_closed = read_abstract(arguments.released)
        macro, size, pins, closed = read_abstract(arguments.candidate)
    except Unreadable as error:
        sys.exit(str(error))
    faults = []

    if macro != released_macro:
        faults.append("macro %s, released %s" % (macro, released_macro))
    if size != released_size:
        faults.append("size %s x %s, released %s x %s" % (size + released_size))
    for name in sorted(set(released_pins) - set(pins)):
        faults.append("pin %s is missing" % name)
    for name in sorted(set(pins) - set(released_pins)):
        faults.append("pin %s is not in the released abstract" % name)

    compared = 0
    for name in sorted(set(pins) & set(released_pins)):
        old, new = released_pins[name], pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append("pin %s %s %s, released %s" % (name, key, new[key], old[key]))
        if name not in arguments.supply and sorted(old["shapes"]) != sorted(new["shapes"]):
            faults.append("pin %s shapes %s, released %s" % (name, sorted(new["shapes"]), sorted(old["shapes"])))
        compared += 1

    print("macro %s, size %s x %s um, %d pins compared" % (macro, size[0], size[1], compared))
    return verdict(faults, "size and every pin agree with the released abstract")


if __name__ == "__main__":
    sys.exit(main())
