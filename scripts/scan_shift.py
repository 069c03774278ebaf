#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from netlist_cells import read_cells
from scan_chains import element_kind, read_chains

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--files", required=True, help="file list of bench, netlist and models")
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="hvx")
parser.add_argument("--bench", default="hvx_shift_tb")
parser.add_argument("--chain-count", type=int, default=16)
parser.add_argument("--margin", type=int, default=64)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()


def fail(message):
    print("SCAN SHIFT FAIL: %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chains against the netlist
# ----------------------------------------------------------------------------

for path in (arguments.chains, arguments.netlist, arguments.files):
    if not os.path.isfile(path):
        fail("missing %s" % path)

try:
    chains = read_chains(arguments.chains)
    cells, _ = read_cells(open(arguments.netlist).read(), arguments.top)
except ValueError as error:
    fail(str(error))

if sorted(chains) != list(range(arguments.chain_count)):
    fail("%d chains described (%s), %d expected"
         % (len(chains), ",".join(map(str, sorted(chains))), arguments.chain_count))

owner = {}
for index, chain in sorted(chains.items()):
    flops   = 0
    lockups = 0
    parity  = 0
    for hop, name in enumerate(chain["elements"]):
        if name in owner:
            fail("%s stands in chain %d and chain %d" % (name, owner[name], index))
        owner[name] = index
        if name not in cells:
            fail("chain %d hop %d: no cell %s in the netlist" % (index, hop, name))
        kind, inverts = element_kind(cells[name].master)
        if kind is None:
            fail("chain %d hop %d: %s is a %s, which is no chain element"
                 % (index, hop, name, cells[name].master))
        if chain["kinds"][hop] not in (None, kind):
            fail("chain %d hop %d: %s is described as a %s and is a %s"
                 % (index, hop, name, chain["kinds"][hop], cells[name].master))
        flops   += kind == "flop"
        lockups += kind == "lockup"
        parity  ^= inverts
    if chain["length"] is not None and chain["length"] != flops:
        fail("chain %d is described as %d flops and holds %d" % (index, chain["length"], flops))
    if chain["inversions"] is not None:
        parity = chain["inversions"] % 2
    chain.update(flops=flops, lockups=lockups, parity=parity)

# Every scan flop of the netlist must be in a chain
scan_flops = [name for name, cell in cells.items() if element_kind(cell.master)[0] == "flop"]
unchained  = [name for name in scan_flops if name not in owner]
if unchained:
    fail("%d scan flops are in no chain, first %s" % (len(unchained), unchained[0]))

# ----------------------------------------------------------------------------
# Pattern and simulation
# ----------------------------------------------------------------------------

# The pattern is as long as the longest chain plus the margin, and shifting
# goes on until all of it has come out of every chain
longest  = max(chain["flops"] for chain in chains.values())
cycles   = 2 * longest + arguments.margin
generator = random.Random(arguments.seed)
pattern  = [generator.getrandbits(arguments.chain_count) for _ in range(cycles)]

os.makedirs(arguments.work, exist_ok=True)
pattern_file = os.path.join(arguments.work, "pattern.hex")
with open(pattern_file, "w") as output:
    for word in pattern:
        output.write("%04x\n" % word)

command = (shlex.split(os.environ["GATESIM_RUN"])
           + [os.environ["GATESIM_TOP_FLAG"], arguments.bench,
              os.environ["GATESIM_FILES_FLAG"], arguments.files,
              "+pattern=%s" % pattern_file, "+cycles=%d" % cycles])
log_file = os.path.join(arguments.work, "shift.log")
with open(log_file, "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
log_text = open(log_file).read()
if status != 0:
    fail("simulation ended with status %d, see %s" % (status, log_file))
if "SHIFT DONE %d" % cycles not in log_text:
    fail("simulation did not finish its %d cycles, see %s" % (cycles, log_file))

samples = {}
for number, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]+)$", log_text, re.M):
    samples[int(number)] = bits.lower()
if sorted(samples) != list(range(cycles)) or any(len(bits) != arguments.chain_count
                                                 for bits in samples.values()):
    fail("simulation gave %d samples for %d cycles, see %s" % (len(samples), cycles, log_file))

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def observed(index, cycle):
    return samples[cycle][arguments.chain_count - 1 - index]


def applied(index, cycle):
    return str((pattern[cycle] >> index) & 1)


# A failing chain is compared with every input, delay and polarity over its
# last margin cycles, to name what it carries instead
def diagnose(index):
    window = range(cycles - arguments.margin, cycles)
    for source in range(arguments.chain_count):
        for delay in range(1, cycles - arguments.margin + 1):
            for parity in (0, 1):
                if all(observed(index, k) == str(int(applied(source, k - delay)) ^ parity)
                       for k in window):
                    return "carries scan_in[%d] after %d cycles%s" % (
                        source, delay, ", inverted" if parity else "")
    unknown = sum(observed(index, k) in "xz" for k in window)
    if unknown:
        return "unknown in %d of the last %d cycles" % (unknown, arguments.margin)
    return "matches no input"


print("%-6s %6s %8s %7s %8s %10s  %s" % ("chain", "flops", "lockups", "parity", "checked",
                                        "mismatches", "first mismatch"))
failed   = []
compared = 0
for index, chain in sorted(chains.items()):
    length     = chain["flops"]
    mismatches = 0
    first      = None
    for cycle in range(length, cycles):
        expected = str(int(applied(index, cycle - length)) ^ chain["parity"])
        if observed(index, cycle) != expected:
            mismatches += 1
            if first is None:
                first = "cycle %d: %s for %s" % (cycle, observed(index, cycle), expected)
    compared += cycles - length
    print("%-6d %6d %8d %7d %8d %10d  %s" % (index, length, chain["lockups"], chain["parity"],
                                            cycles - length, mismatches, first or ""))
    if mismatches:
        failed.append(index)
        print("       chain %d %s" % (index, diagnose(index)))

total_flops = sum(chain["flops"] for chain in chains.values())
shortest    = min(chain["flops"] for chain in chains.values())
if failed:
    print("SCAN SHIFT FAIL: chains %s of %d differ from their expected sequence (%d flops, %d cycles)"
          % (",".join(map(str, failed)), len(chains), total_flops, cycles))
    sys.exit(1)
print("SCAN SHIFT PASS: %d chains, %d flops, %d to %d a chain, %d cycles, %d bits compared"
      % (len(chains), total_flops, shortest, longest, cycles, compared))
