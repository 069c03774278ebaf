#!/usr/bin/env python3
# ============================================================================
# handoff_timing_arc.py  Timing view with one port arc moved
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising")
parser.add_argument("--shift-ps", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.view).read()
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit(f"{args.view}: no time unit of 1ps or 1ns")
shift = args.shift_ps if unit.group(1) == "ps" else args.shift_ps / 1000.0

# The pin's group, up to the next pin or bus
start = text.find(f'pin("{args.pin}")')
if start < 0:
    sys.exit(f"{args.view}: no pin {args.pin}")
following = re.compile(r'^\s*(pin|bus)\(', re.M).search(text, start + 1)
end = following.start() if following else len(text)
group = text[start:end]

# The arc is the timing group of that type, and every value of its tables moves.
arcs = [match for match in re.finditer(r"timing\(\)\s*\{", group)]
chosen = [match for match in arcs
          if re.match(rf"\s*related_pin[^;]*;\s*timing_type\s*:\s*{args.type}\s*;",
                      group[match.end():])]
if len(chosen) != 1:
    sys.exit(f"{args.view}: pin {args.pin} has {len(chosen)} arcs of type {args.type}")
arc_start = chosen[0].start()
following_arc = next((match.start() for match in arcs if match.start() > arc_start), len(group))
arc = group[arc_start:following_arc]


def moved(values):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", values.group(1))]
    rows = values.group(1).count('"') // 2
    columns = len(numbers) // rows
    lines = [",".join(f"{number + shift:g}" for number in numbers[row * columns:(row + 1) * columns])
             for row in range(rows)]
    return "values(" + ", ".join(f'"{line}"' for line in lines) + ")"


arc_moved, tables = re.subn(r"values\(([^)]*)\)", moved, arc)
if tables == 0:
    sys.exit(f"{args.view}: the {args.type} arc of {args.pin} has no table")
group = group[:arc_start] + arc_moved + group[following_arc:]

with open(args.out, "w") as handle:
    handle.write(text[:start] + group + text[end:])
print(f"{args.out}: {args.type} arc of {args.pin} moved by {args.shift_ps:g} ps in {tables} tables")
