#!/usr/bin/env python3
# ============================================================================
# bank_pin_unrouted.py  Routed layout with one bank pin's wiring removed
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--macro", required=True, help="master name of the bank macro")
args = parser.parse_args()


def fail(message):
    sys.exit("bank_pin_unrouted: " + message)


try:
    lines = open(args.input).read().split("\n")
except OSError as error:
    fail("cannot read %s (%s)" % (args.input, error))

# Bank macro instances
macros = set()
section = None
for line in lines:
    if line.startswith("COMPONENTS "):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        break
    elif section == "components":
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[2] == args.macro:
            macros.add(words[1])
if not macros:
    fail("%s holds no %s" % (args.input, args.macro))

# First routed net that reaches exactly one bank pin
start = None
inside = False
index = 0
while index < len(lines):
    line = lines[index]
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        break
    elif inside and line.lstrip().startswith("- "):
        end = index
        while ";" not in lines[end]:
            end += 1
        statement = "\n".join(lines[index:end + 1])
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        bank_pins = [(inst, pin) for inst, pin in connections if inst in macros]
        if len(bank_pins) == 1 and "+ ROUTED" in statement:
            start = index
            break
        index = end
    index += 1
if start is None:
    fail("%s has no routed net on exactly one %s pin" % (args.input, args.macro))

# The wiring runs from ROUTED to the end of the statement, and must be
# the last part of it.
net = statement.split()[1]
cut = statement.index("+ ROUTED")
wiring = statement[cut:]
if wiring.count("+ ") != 1:
    fail("net %s has properties after its wiring" % net)
kept = statement[:cut].rstrip() + " ;"
lines[start:end + 1] = kept.split("\n")
open(args.output, "w").write("\n".join(lines))

inst, pin = bank_pins[0]
print("bank_pin_unrouted: %d lines of wiring removed" % (len(wiring.split("\n"))))
print("bank_pin_unrouted: wiring of net %s taken from %s %s"
      % (net.replace("\\", ""), inst.replace("\\", ""), pin))
