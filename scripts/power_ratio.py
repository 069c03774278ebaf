#!/usr/bin/env python3
# ============================================================================
# power_ratio.py  Idle over full-load standard-cell power
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--files", required=True, help="file list of benches, netlist and models")
parser.add_argument("--work", required=True)
parser.add_argument("--tcl", required=True)
parser.add_argument("--layout", default="", help="routed DEF; empty gives an estimate without parasitics")
parser.add_argument("--runs", default="", help="JSON with the plusargs of the full and idle runs")
parser.add_argument("--limit", type=float, default=14.0, help="largest ratio in percent")
parser.add_argument("--bench", default="hvx_tb")
parser.add_argument("--window-module", default="hvx_activity_window")
parser.add_argument("--most-unannotated", type=float, default=1.0, help="percent of pins")
parser.add_argument("--most-unextracted", type=float, default=0.5, help="percent of nets")
arguments = parser.parse_args()

RUNS = {"full": "+test=workload", "idle": "+test=idle"}
if arguments.runs:
    RUNS = json.load(open(arguments.runs))


def fail(message):
    print("POWER RATIO FAIL: %s" % message)
    sys.exit(1)


def run(command, log_file, environment=None):
    with open(log_file, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    return status, open(log_file, errors="replace").read()


for path in [arguments.files, arguments.tcl] + ([arguments.layout] if arguments.layout else []):
    if not os.path.isfile(path):
        fail("missing %s" % path)
os.makedirs(arguments.work, exist_ok=True)

simulator = shlex.split(os.environ["GATESIM_RUN"])
top_flag  = os.environ["GATESIM_TOP_FLAG"]
file_flag = os.environ["GATESIM_FILES_FLAG"]
power_run = shlex.split(os.environ["POWER_RUN"])

figures = {}
for mode in ("full", "idle"):
    plusargs = shlex.split(RUNS[mode])

    # ------------------------------------------------------------------------
    # Bench run and its window
    # ------------------------------------------------------------------------

    # The whole run must pass, and its window is where the activity is taken
    log_file = os.path.join(arguments.work, "%s_bench.log" % mode)
    status, text = run(simulator + [top_flag, arguments.bench, file_flag, arguments.files]
                       + plusargs, log_file)
    lines = text.strip().splitlines()
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        fail("%s run %s did not pass (status %d), see %s" % (mode, RUNS[mode], status, log_file))
    window = re.search(r"^WINDOW (\S+) ([\d.]+) ns to ([\d.]+) ns", text, re.M)
    if not window:
        fail("%s run printed no window, see %s" % (mode, log_file))
    from_ps = int(round(float(window.group(2)) * 1000))
    to_ps   = int(round(float(window.group(3)) * 1000))

    # ------------------------------------------------------------------------
    # The same run again, dumped over the window
    # ------------------------------------------------------------------------

    vcd_file = os.path.join(arguments.work, "%s.vcd" % mode)
    if os.path.exists(vcd_file):
        os.remove(vcd_file)
    log_file = os.path.join(arguments.work, "%s_dump.log" % mode)
    status, text = run(simulator + [top_flag, arguments.bench, top_flag, arguments.window_module,
                                    file_flag, arguments.files] + plusargs
                       + ["+activity_vcd=%s" % vcd_file,
                          "+activity_from_ps=%d" % from_ps,
                          "+activity_to_ps=%d" % to_ps], log_file)
    if status != 0 or "ACTIVITY WINDOW %d ps to %d ps" % (from_ps, to_ps) not in text:
        fail("%s dump run did not reach the end of its window, see %s" % (mode, log_file))
    if not os.path.isfile(vcd_file) or os.path.getsize(vcd_file) == 0:
        fail("%s dump run wrote no %s" % (mode, vcd_file))

    # ------------------------------------------------------------------------
    # Power of the window
    # ------------------------------------------------------------------------

    environment = dict(os.environ,
                       POWER_VCD=vcd_file,
                       POWER_DEF=arguments.layout,
                       POWER_SPEF=os.path.join(arguments.work, "%s.spef" % mode))
    log_file = os.path.join(arguments.work, "%s_power.log" % mode)
    status, text = run(power_run + [arguments.tcl], log_file, environment)
    if status != 0 or "POWER REPORT END" not in text:
        fail("%s power run failed (status %d), see %s" % (mode, status, log_file))

    annotated   = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        fail("%s power run gave no activity annotation, see %s" % (mode, log_file))
    pins  = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(unannotated.group(1)) / max(pins, 1)
    if share > arguments.most_unannotated:
        fail("%s activity leaves %.1f%% of %d pins unannotated, see %s"
             % (mode, share, pins, log_file))

    # A routed layout leaves only a few nets, such as ties, without wires
    if arguments.layout:
        nets      = re.search(r"Created (\d+) nets", text)
        missing   = re.search(r"Found (\d+) unannotated drivers", text)
        partial   = re.search(r"Found (\d+) partially unannotated drivers", text)
        if not nets or not missing or not partial:
            fail("%s power run gave no parasitic annotation, see %s" % (mode, log_file))
        unextracted = int(missing.group(1)) + int(partial.group(1))
        if unextracted > arguments.most_unextracted / 100.0 * int(nets.group(1)):
            fail("%s power run has %d of %d nets without full parasitics, see %s"
                 % (mode, unextracted, int(nets.group(1)), log_file))

    report = text[text.index("POWER REPORT BEGIN"):]
    groups = {}
    for name, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)"
                                  r"\s+\S+\s+\S+\s+\S+\s+(\S+)", report, re.M):
        groups[name] = float(total)
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        fail("%s power report lacks groups (%s), see %s" % (mode, ",".join(sorted(groups)), log_file))
    groups["Cells"] = groups["Total"] - groups["Macro"]
    groups["window_ns"] = (to_ps - from_ps) / 1000.0
    if groups["Cells"] <= 0:
        fail("%s standard-cell power is %g W, see %s" % (mode, groups["Cells"], log_file))
    figures[mode] = groups

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

print("%-8s %10s %12s %14s %10s %10s %12s" % ("run", "window ns", "sequential", "combinational",
                                             "clock", "macro", "cells"))
for mode in ("full", "idle"):
    groups = figures[mode]
    print("%-8s %10.1f %12.3e %14.3e %10.3e %10.3e %12.3e" % (
        mode, groups["window_ns"], groups["Sequential"], groups["Combinational"],
        groups["Clock"], groups["Macro"], groups["Cells"]))

ratio = 100.0 * figures["idle"]["Cells"] / figures["full"]["Cells"]
basis = "extracted parasitics of %s" % arguments.layout if arguments.layout \
        else "netlist without parasitics, an estimate"
summary = "idle %.3f mW over full %.3f mW of standard cells is %.1f%%, limit %.1f%% (%s)" % (
    1000 * figures["idle"]["Cells"], 1000 * figures["full"]["Cells"], ratio, arguments.limit, basis)
if ratio > arguments.limit:
    print("POWER RATIO FAIL: %s" % summary)
    sys.exit(1)
print("POWER RATIO PASS: %s" % summary)
