#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py  Netlist copy with one fault for a check
# ============================================================================

import argparse
import json
import sys

from netlist_cells import read_cells, reconnect
from scan_chains import read_chains


def fail(message):
    print("netlist fault: %s" % message, file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--case", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", default="hvx")
parser.add_argument("--chains")
arguments = parser.parse_args()

case  = json.load(open(arguments.case))
text  = open(arguments.netlist).read()
fault = case["fault"]
cells, module_end = read_cells(text, arguments.top)

# Output port given a second, unknown driver
if fault == "unknown_output":
    line = "  assign %s = 1'bx;\n" % case["port"]
    text = text[:module_end] + line + text[module_end:]

# Scan faults, placed by the chain description
elif fault in ("scan_open", "scan_skip", "scan_swap", "scan_invert"):
    if not arguments.chains:
        fail("%s needs the chain description" % fault)
    chains = read_chains(arguments.chains)

    def element(chain, hop):
        name = chains[chain]["elements"][hop]
        if name not in cells:
            fail("chain %d hop %d: no cell %s" % (chain, hop, name))
        return cells[name]

    edits = []
    if fault == "scan_open":
        edits.append((element(case["chain"], case["hop"]), ""))
    elif fault == "scan_invert":
        cell  = element(case["chain"], case["hop"])
        added = ("  wire scan_fault_inverted;\n"
                 "  INVx1_ASAP7_75t_R scan_fault_inverter (.A(%s), .Y(scan_fault_inverted));\n"
                 % cell.pins["SI"])
        text  = text[:module_end] + added + text[module_end:]
        edits.append((cell, "scan_fault_inverted"))
    elif fault == "scan_skip":
        hop = case["hop"]
        if hop < 1:
            fail("scan_skip needs a hop after the first")
        previous = element(case["chain"], hop - 1)
        edits.append((element(case["chain"], hop), previous.pins["SI"]))
    else:
        first, second = [element(chain, 0) for chain in case["chains"]]
        edits.append((first, second.pins["SI"]))
        edits.append((second, first.pins["SI"]))

    for cell, net in sorted(edits, key=lambda edit: -edit[0].start):
        text = reconnect(text, cell, "SI", net)

# Netlist grown by unconnected cells, as a design that outgrew its outline
elif fault == "grow":
    added = "".join("  %s grown_%d ();\n" % (case["master"], index) for index in range(case["count"]))
    text  = text[:module_end] + added + text[module_end:]

else:
    fail("unknown fault %s in %s" % (fault, arguments.case))

open(arguments.output, "w").write(text)
print("netlist fault: %s from %s in %s" % (fault, arguments.case, arguments.output))
