#!/usr/bin/env python3
# ============================================================================
# floorplan_partner_moved.py  Placed layout with one bank macro moved
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--macro", required=True, help="instance path without escapes")
parser.add_argument("--dx", type=float, default=0.0, help="move east (um)")
parser.add_argument("--other-row", action="store_true",
                    help="mirror the macro about the die's middle, into the other row")
parser.add_argument("--lef", help="macro abstract, whose height the mirror needs")
args = parser.parse_args()


def fail(message):
    sys.exit("floorplan_partner_moved: " + message)


try:
    lines = open(args.input).read().split("\n")
except OSError as error:
    fail("cannot read %s (%s)" % (args.input, error))

units = [re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line) for line in lines[:100]]
units = [match for match in units if match]
die = [re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line) for line in lines[:100]]
die = [match for match in die if match]
if len(units) != 1 or len(die) != 1:
    fail("%s gives no units or die area in its header" % args.input)
dbu = int(units[0].group(1))
die_low, die_high = int(die[0].group(2)), int(die[0].group(4))

# Component statement of the macro, which may run over several lines
start = None
inside = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        words = line.split()
        if len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") == args.macro:
            if start is not None:
                fail("%s holds %s twice" % (args.input, args.macro))
            start = index
if start is None:
    fail("%s holds no %s" % (args.input, args.macro))
end = start
while ";" not in lines[end]:
    end += 1
statement = "\n".join(lines[start:end + 1])
location = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
if not location:
    fail("%s has no placed location" % args.macro)
x, y = int(location.group(2)), int(location.group(3))

new_x = x + round(args.dx * dbu)
new_y = y
if args.other_row:
    if not args.lef:
        fail("the mirror into the other row takes --lef")
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(args.lef).read())
    if not size:
        fail("%s gives no macro size" % args.lef)
    height = round(float(size.group(2)) * dbu)
    new_y = die_low + die_high - y - height
if (new_x, new_y) == (x, y):
    fail("%s is not moved" % args.macro)

moved = statement[:location.start(2)] + "%d %d" % (new_x, new_y) + statement[location.end(3):]
lines[start:end + 1] = moved.split("\n")
open(args.output, "w").write("\n".join(lines))
print("floorplan_partner_moved: %s moved from ( %.3f %.3f ) to ( %.3f %.3f ) um"
      % (args.macro, x / dbu, y / dbu, new_x / dbu, new_y / dbu))
