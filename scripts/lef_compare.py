#!/usr/bin/env python3
# ============================================================================
# lef_compare.py  Size and pins of two abstracts of one block
# ============================================================================
"""Compare a block's abstract with the released one: the macro size, the
set of pins, and each pin's direction, use and port shapes must agree.
Obstructions and supply pins' straps may differ. Exits 1 on any difference
and 2 on an abstract that cannot be read."""

import argparse
import re
import sys


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    depth = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("LEF COMPARE FAIL: cannot read %s (%s)" % (path, error))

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
            pins[pin] = {"direction": None, "use": None, "shapes": []}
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
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and depth:
                depth.pop()

    if macro is None or size is None:
        sys.exit("LEF COMPARE FAIL: %s holds no macro with a size" % path)
    if not pins:
        sys.exit("LEF COMPARE FAIL: %s holds no pins" % path)
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--supply", nargs="*", default=["VDD", "VSS"],
                        help="supply pins, whose straps may differ")
    arguments = parser.parse_args()

    released_macro, released_size, released_pins = read_abstract(arguments.released)
    macro, size, pins = read_abstract(arguments.candidate)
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
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        print("LEF COMPARE FAIL: %d differences" % len(faults))
        return 1
    print("LEF COMPARE PASS: size and every pin agree with the released abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
