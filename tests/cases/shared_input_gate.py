#!/usr/bin/env python3
# ============================================================================
# shared_input_gate.py  View writer's timer against sign-off's on one gate
# ============================================================================

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--script", required=True)
parser.add_argument("--view-timer", required=True, help="command of the view writer's timer")
parser.add_argument("--signoff-timer", required=True, help="command of sign-off's timer")
parser.add_argument("--tolerance", type=float, default=0.5, help="ps, for the control gate")
args = parser.parse_args()


def delays(command):
    result = subprocess.run(command.split() + [args.script], capture_output=True, text=True)
    text = result.stdout + result.stderr
    if result.returncode != 0 or "CASE FINISHED" not in text:
        sys.exit(f"shared-input case: '{command}' failed\n{text[-2000:]}")
    found = {}
    blocks = re.split(r"^ARC (\S+) (rise|fall) (min|max)$", text, flags=re.M)
    for i in range(1, len(blocks) - 3, 4):
        gate, edge, side, report = blocks[i:i + 4]
        line = re.search(rf"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+{gate}/Y\b", report, re.M)
        if not line:
            sys.exit(f"shared-input case: no delay of {gate}/Y for {edge} {side} from '{command}'")
        found[(gate, edge, side)] = float(line.group(1))
    if len(found) != 8:
        sys.exit(f"shared-input case: {len(found)} of 8 arcs read from '{command}'")
    return found


view = delays(args.view_timer)
signoff = delays(args.signoff_timer)
print(f"{'gate':10} {'edge':5} {'side':5} {'view timer':>11} {'sign-off':>9} {'difference':>11}")
worst = {}
for key in sorted(view):
    difference = view[key] - signoff[key]
    worst[key[0]] = max(worst.get(key[0], 0.0), abs(difference))
    print(f"{key[0]:10} {key[1]:5} {key[2]:5} {view[key]:11.2f} {signoff[key]:9.2f} {difference:+11.2f}")

# The case shows the fault only if the two timers agree on the control gate
if worst["u_apart"] > args.tolerance:
    sys.exit(f"shared-input case: the timers differ by {worst['u_apart']:.2f} ps on the control gate")
print(f"shared-input case: the timers differ by up to {worst['u_shared']:.2f} ps on u_shared "
      f"and agree within {args.tolerance:g} ps on u_apart")
