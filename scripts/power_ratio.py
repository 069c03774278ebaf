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

from liberty_corner import nominal_corner

parser = argparse.ArgumentParser()
parser.add_argument("--files", required=True, help="file list of benches, netlist and models")
parser.add_argument("--work", required=True)
parser.add_argument("--tcl", required=True)
parser.add_argument("--layout", default="", help="routed DEF; empty gives an estimate without parasitics")
parser.add_argument("--spef", default="", help="extracted parasitics of the routed DEF")
parser.add_argument("--design", default="design.json", help="bench runs, of which the workload and idle ones are taken")
parser.add_argument("--runs", default="", help="JSON with the plusargs of the full and idle runs, instead of the bench's")
parser.add_argument("--limit", type=float, default=14.0, help="largest ratio in percent")
parser.add_argument("--full-limit", type=float, default=0.0, help="largest full-load power of standard cells in mW")
parser.add_argument("--corner", default="TT")
parser.add_argument("--clock-ports", default="iclk eclk rclk tclk")
parser.add_argument("--bench", default="hvx_tb")
parser.add_argument("--scope", default="hvx_tb.dut", help="instance of the design in the dump")
parser.add_argument("--window-module", default="hvx_activity_window")
parser.add_argument("--most-unannotated", type=float, default=1.0, help="percent of pins")
parser.add_argument("--most-unextracted", type=float, default=0.5, help="percent of nets")
parser.add_argument("--clock-tolerance", type=float, default=1.0, help="percent of each clock's rate")
parser.add_argument("--report", default="", help="text report to write")
parser.add_argument("--run-name", default="")
parser.add_argument("--generator", default="")
arguments = parser.parse_args()

MODES = ("full", "idle")
TESTS = {"full": "workload", "idle": "idle"}


def fail(message):
    print("POWER RATIO FAIL: %s" % message)
    sys.exit(1)


def run(command, log_file, environment=None):
    with open(log_file, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    return status, open(log_file, errors="replace").read()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for path in [arguments.files, arguments.tcl] + [p for p in (arguments.layout, arguments.spef) if p]:
    if not os.path.isfile(path):
        fail("missing %s" % path)
if arguments.layout and not arguments.spef:
    fail("a layout needs its parasitics")
if arguments.report and not arguments.run_name:
    fail("a report needs the name of its run")
os.makedirs(arguments.work, exist_ok=True)

# The bench's own workload and idle runs, with their seeds and clock offsets
design = json.load(open(arguments.design))
if arguments.runs:
    RUNS = json.load(open(arguments.runs))
else:
    RUNS = {}
    for plusargs in design["bench"]["plusargs"]:
        for mode, test in TESTS.items():
            if "+test=%s" % test in shlex.split(plusargs):
                RUNS.setdefault(mode, plusargs)
if set(RUNS) != set(MODES):
    fail("the runs %s lack one of %s" % (",".join(sorted(RUNS)), ",".join(MODES)))

# Each run gets the first clock's period last, as sign-off's bench runs do,
# so that an earlier period in its own plusargs still wins
first_period = design["clocks"][0]["period_ns"]
RUNS = {mode: "%s +period_ns=%g" % (plusargs, first_period) for mode, plusargs in RUNS.items()}

simulator = shlex.split(os.environ["GATESIM_RUN"])
top_flag  = os.environ["GATESIM_TOP_FLAG"]
file_flag = os.environ["GATESIM_FILES_FLAG"]
power_run = shlex.split(os.environ["POWER_RUN"])
libraries = os.environ["POWER_LIBS"].split()

# Supply and temperature of the first cell library
corner = nominal_corner(libraries[0], arguments.corner)
if corner is None:
    fail("no nominal conditions in %s" % libraries[0])


# Toggles of the named scalars in the dump's scope, its time unit and first stamp
def clock_toggles(vcd_file, names):
    codes = {}
    scope = []
    definitions = []
    first = None
    with open(vcd_file, errors="replace") as dump:
        for line in dump:
            definitions.append(line)
            if line.startswith("$enddefinitions"):
                break
            fields = line.split()
            if fields[:1] == ["$scope"]:
                scope.append(fields[2])
            elif fields[:1] == ["$upscope"]:
                scope.pop()
            elif fields[:1] == ["$var"] and ".".join(scope) == arguments.scope and fields[4] in names:
                codes[fields[3]] = fields[4]
        toggles = dict((name, -1) for name in codes.values())
        for line in dump:
            head = line[:1]
            if head == "#":
                if first is None:
                    first = int(line[1:])
            elif head in "01xz":
                name = codes.get(line[1:].rstrip("\n"))
                if name:
                    toggles[name] += 1
    unit = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", "".join(definitions))
    return toggles, unit.group(1) + " " + unit.group(2) if unit else None, first


figures = {}
for mode in MODES:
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

    # The dump must start at the window, in picoseconds
    clock_ports = arguments.clock_ports.split()
    toggles, unit, first = clock_toggles(vcd_file, clock_ports)
    if unit != "1 ps" or first != from_ps:
        fail("%s dump starts at %s in units of %s, not at %d ps" % (mode, first, unit, from_ps))
    missing = [name for name in clock_ports if name not in toggles]
    if missing:
        fail("%s dump lacks the clocks %s" % (mode, " ".join(missing)))
    rates = {name: count / 2.0 / ((to_ps - from_ps) * 1e-12) for name, count in toggles.items()}

    # ------------------------------------------------------------------------
    # Power of the window
    # ------------------------------------------------------------------------

    environment = dict(os.environ,
                       POWER_VCD=vcd_file,
                       POWER_DEF=arguments.layout,
                       POWER_SPEF=arguments.spef)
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
        nets  = re.search(r"^nets (\d+)$", text, re.M)
        cover = re.search(r"^parasitics open (\d+) missing (\d+)$", text, re.M)
        if not nets or not cover:
            fail("%s power run gave no parasitic annotation, see %s" % (mode, log_file))
        unextracted = int(cover.group(2))
        if unextracted > arguments.most_unextracted / 100.0 * int(nets.group(1)):
            fail("%s power run has %d of %d nets without full parasitics, see %s"
                 % (mode, unextracted, int(nets.group(1)), log_file))

    # Every clock of the constraints runs at its own rate in both runs
    periods = dict((name, float(period)) for name, period
                   in re.findall(r"^clock (\S+) (\S+)$", text, re.M))
    if not periods:
        fail("%s power run listed no clocks, see %s" % (mode, log_file))
    for name, period in sorted(periods.items()):
        if name not in rates:
            fail("%s clock %s is not among the dumped clock ports" % (mode, name))
        if abs(rates[name] * period - 1.0) > arguments.clock_tolerance / 100.0:
            fail("%s run toggles %s at %.1f MHz, its constraints give %.1f MHz"
                 % (mode, name, rates[name] / 1e6, 1e-6 / period))

    # A clock that the functional constraints leave out, the tester clock,
    # is stopped in functional operation
    for name in sorted(set(rates) - set(periods)):
        if toggles[name] > 0:
            fail("%s run toggles %s at %.1f MHz, a clock that its constraints do not define"
                 % (mode, name, rates[name] / 1e6))

    report = text[text.index("POWER REPORT BEGIN"):]
    groups = {}
    for name, internal, switching, leakage, total in re.findall(
            r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
            report, re.M):
        groups[name] = [1000.0 * float(value) for value in (internal, switching, leakage, total)]
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        fail("%s power report lacks groups (%s), see %s" % (mode, ",".join(sorted(groups)), log_file))
    if groups["Pad"][3] != 0:
        fail("%s power report has %g mW of pads, see %s" % (mode, groups["Pad"][3], log_file))

    # Groups in mW: dynamic power of each standard-cell group, their leakage apart
    figure = {
        "clock":         groups["Clock"][0] + groups["Clock"][1],
        "registers":     groups["Sequential"][0] + groups["Sequential"][1],
        "combinational": groups["Combinational"][0] + groups["Combinational"][1],
        "leakage":       sum(groups[name][2] for name in ("Clock", "Sequential", "Combinational")),
        "macros":        groups["Macro"][0] + groups["Macro"][1],
        "macro_leakage": groups["Macro"][2],
    }
    figure["cells"] = sum(figure[name] for name in ("clock", "registers", "combinational", "leakage"))
    if abs(figure["cells"] + groups["Macro"][3] - groups["Total"][3]) > 1e-3 * max(groups["Total"][3], 1e-9):
        fail("%s power groups do not add up to the total, see %s" % (mode, log_file))
    if figure["cells"] <= 0:
        fail("%s standard-cell power is %g mW, see %s" % (mode, figure["cells"], log_file))
    figure["from_ns"]  = from_ps / 1000.0
    figure["to_ns"]    = to_ps / 1000.0
    figure["rates"]    = rates
    figure["periods"]  = periods
    figures[mode] = figure

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

full = figures["full"]
idle = figures["idle"]
ratio = 100.0 * idle["cells"] / full["cells"]
verdict = "PASS" if ratio <= arguments.limit else "FAIL"
basis = "sign-off parasitics %s" % os.path.basename(arguments.spef) if arguments.layout \
        else "netlist without parasitics, an estimate"
summary = "idle %.3f mW over full %.3f mW of standard cells is %.1f%%, limit %.1f%% (%s, %s)" % (
    idle["cells"], full["cells"], ratio, arguments.limit, corner, basis)

# A release held to a full-load bound must not buy its ratio with a larger
# full load
if arguments.full_limit > 0:
    if full["cells"] > arguments.full_limit:
        verdict = "FAIL"
    summary += "; full load %.3f mW, limit %.3f mW" % (full["cells"], arguments.full_limit)

rule = "=" * 76
lines = []
if arguments.report:
    lines += [rule,
              "%s  Idle and full-load power of the final layout" % os.path.basename(arguments.report),
              rule,
              "",
              "Written by scripts/power_ratio.py through %s, not by hand." % (arguments.generator or "make"),
              ""]
lines += ["%-12s %s" % ("Run", arguments.run_name or "not named"),
          "%-12s %s" % ("Netlist", os.path.basename(os.environ.get("POWER_NETLIST", ""))),
          "%-12s %s" % ("Layout", os.path.basename(arguments.layout) or "none"),
          "%-12s %s" % ("Parasitics", "%s of the sign-off extraction" % os.path.basename(arguments.spef)
                        if arguments.spef else "none, so the figures are estimates"),
          "%-12s %s" % ("Corner", corner),
          "%-12s %s" % ("Activity", "gate-level simulation of the netlist without cell delays, "
                                     "dumped over each run's window"),
          "",
          "Runs",
          "----",
          "%-6s %-44s %11s %11s" % ("run", "bench plusargs", "from ns", "to ns")]
for mode in MODES:
    lines.append("%-6s %-44s %11.3f %11.3f" % (mode, RUNS[mode], figures[mode]["from_ns"],
                                               figures[mode]["to_ns"]))
lines += ["",
          "Clock rates in the windows (MHz)",
          "--------------------------------",
          "%-6s" % "run" + "".join("%10s" % name for name in arguments.clock_ports.split())]
for mode in MODES:
    lines.append("%-6s" % mode + "".join("%10.1f" % (figures[mode]["rates"][name] / 1e6)
                                         for name in arguments.clock_ports.split()))
lines += ["",
          "Power by group (mW)",
          "-------------------",
          "%-36s %10s %10s" % ("group", "full", "idle")]
for label, key in (("clock tree", "clock"),
                   ("registers", "registers"),
                   ("combinational", "combinational"),
                   ("leakage of standard cells", "leakage"),
                   ("standard cells", "cells"),
                   ("macros, dynamic (estimate)", "macros"),
                   ("macros, leakage (estimate)", "macro_leakage")):
    lines.append("%-36s %10.3f %10.3f" % (label, full[key], idle[key]))
lines += ["",
          "The ratio counts standard cells only. The macros' figures come from their",
          "typical-only Liberty model alone.",
          "",
          "POWER RATIO %s: %s" % (verdict, summary)]

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write(text)
if verdict != "PASS":
    sys.exit(1)
