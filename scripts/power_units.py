#!/usr/bin/env python3
# ============================================================================
# power_units.py  Idle and full-load power by unit and clock branch
# ============================================================================

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

from liberty_corner import nominal_corner

parser = argparse.ArgumentParser()
parser.add_argument("--tcl", required=True)
parser.add_argument("--work", required=True, help="folder of the tables and logs")
parser.add_argument("--vcds", required=True, help="folder of full.vcd and idle.vcd, with their bench logs")
parser.add_argument("--layout", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--corner", default="TT")
parser.add_argument("--tolerance", type=float, default=0.5, help="percent between the groups and report_power")
parser.add_argument("--most-unannotated", type=float, default=1.0, help="percent of pins")
parser.add_argument("--most-unextracted", type=float, default=0.5, help="percent of nets")
parser.add_argument("--tables-only", action="store_true", help="group the tables already in the work folder")
parser.add_argument("--report", required=True)
parser.add_argument("--run-name", required=True)
parser.add_argument("--generator", default="make power-units")
arguments = parser.parse_args()

MODES = ("full", "idle")


def fail(message):
    print("POWER UNITS FAIL: %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

inputs = [arguments.tcl, arguments.layout, arguments.spef]
inputs += [os.path.join(arguments.vcds, "%s.vcd" % mode) for mode in MODES]
for path in inputs:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing %s" % path)
if not arguments.run_name.strip():
    fail("the report needs the name of its run")
os.makedirs(arguments.work, exist_ok=True)

libraries = os.environ.get("POWER_LIBS", "").split()
if not libraries:
    fail("POWER_LIBS is not set")
corner = nominal_corner(libraries[0], arguments.corner)
if corner is None:
    fail("no nominal conditions in %s" % libraries[0])


# Plusargs and window of each dump, from the bench logs beside it
def bench_run(mode):
    dump_log = os.path.join(arguments.vcds, "%s_dump.log" % mode)
    if not os.path.isfile(dump_log):
        return "not logged", None
    text = open(dump_log, errors="replace").read()
    run = re.search(r"^RUN (.*)$", text, re.M)
    window = re.search(r"^ACTIVITY WINDOW (\d+) ps to (\d+) ps", text, re.M)
    if not run or not window:
        fail("%s names no run or window" % dump_log)
    return run.group(1), (int(window.group(1)) / 1000.0, int(window.group(2)) / 1000.0)


# ----------------------------------------------------------------------------
# Power runs
# ----------------------------------------------------------------------------

def power_run(mode):
    table_file = os.path.join(arguments.work, "%s_units.tsv" % mode)
    log_file = os.path.join(arguments.work, "%s_units.log" % mode)
    if not arguments.tables_only:
        for path in (table_file, log_file):
            if os.path.exists(path):
                os.remove(path)
        environment = dict(os.environ,
                           POWER_VCD=os.path.join(arguments.vcds, "%s.vcd" % mode),
                           POWER_DEF=arguments.layout,
                           POWER_SPEF=arguments.spef,
                           POWER_UNITS_TABLE=table_file)
        command = shlex.split(os.environ.get("POWER_RUN", "openroad -no_init -no_splash -exit -threads 1"))
        with open(log_file, "w") as log:
            status = subprocess.call(command + [arguments.tcl], stdout=log,
                                     stderr=subprocess.STDOUT, env=environment)
        if status != 0:
            fail("%s power run failed (status %d), see %s" % (mode, status, log_file))
    for path in (table_file, log_file):
        if not os.path.isfile(path):
            fail("%s run left no %s" % (mode, path))
    return table_file, log_file


# report_power's groups in mW, with the annotation and extraction checks of
# the ratio report
def read_log(mode, log_file):
    text = open(log_file, errors="replace").read()
    if "POWER REPORT END" not in text or not re.search(r"^POWER UNITS TABLE \d+ rows", text, re.M):
        fail("%s power run did not finish, see %s" % (mode, log_file))
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        fail("%s power run gave no activity annotation, see %s" % (mode, log_file))
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if 100.0 * int(unannotated.group(1)) / max(pins, 1) > arguments.most_unannotated:
        fail("%s activity leaves %s of %d pins unannotated" % (mode, unannotated.group(1), pins))
    nets = re.search(r"^nets (\d+)$", text, re.M)
    cover = re.search(r"^parasitics open (\d+) missing (\d+)$", text, re.M)
    if not nets or not cover:
        fail("%s power run gave no parasitic annotation, see %s" % (mode, log_file))
    if int(cover.group(2)) > arguments.most_unextracted / 100.0 * int(nets.group(1)):
        fail("%s power run has %s nets without full parasitics" % (mode, cover.group(2)))
    report = text[text.index("POWER REPORT BEGIN"):text.index("POWER REPORT END")]
    groups = {}
    for name, internal, switching, leakage, total in re.findall(
            r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M):
        groups[name] = [1000.0 * float(value) for value in (internal, switching, leakage, total)]
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        fail("%s power report lacks groups, see %s" % (mode, log_file))
    return groups


Cell = collections.namedtuple("Cell", "name master clock internal switching leakage inputs")


def read_table(mode, table_file):
    cells = {}
    rows = None
    with open(table_file, errors="replace") as table:
        heading = table.readline().rstrip("\n").split("\t")
        if heading != ["instance", "master", "clock", "internal", "switching", "leakage", "inputs"]:
            fail("%s table %s has no heading" % (mode, table_file))
        for number, line in enumerate(table, 2):
            line = line.rstrip("\n")
            if line.startswith("# rows "):
                rows = int(line.split()[2])
                continue
            if rows is not None:
                fail("%s table %s line %d follows the row count" % (mode, table_file, number))
            fields = line.split("\t")
            try:
                if len(fields) != 7 or fields[2] not in ("0", "1"):
                    raise ValueError
                inputs = {}
                for entry in fields[6].split():
                    pin, driver = entry.split("=", 1)
                    inputs[pin] = driver
                cell = Cell(fields[0], fields[1], fields[2] == "1",
                            *[1000.0 * float(value) for value in fields[3:6]], inputs)
            except ValueError:
                fail("%s table %s line %d cannot be parsed: %s" % (mode, table_file, number, line[:120]))
            cells[cell.name] = cell
    if rows is None or rows != len(cells):
        fail("%s table %s is cut short (%d rows, count %s)" % (mode, table_file, len(cells), rows))
    return cells


# ----------------------------------------------------------------------------
# Units and cell classes
# ----------------------------------------------------------------------------

# Cells that the flow adds are named by the step that adds them
FLOW_GROUPS = [
    (r"^clkbuf_", "clock tree buffers"),
    (r"^(iclk|eclk|rclk)_insertion_pad", "insertion pads"),
    (r"^tclk_(pad|branch)_", "tclk pads and branch buffers"),
    (r"^hold\d+$", "hold buffers"),
    (r"^(rebuffer|load_slew|split|wire|remap)\d+$", "repair buffers"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^spare_", "spare cells"),
    (r"^scan_lockup_", "scan lockup latches"),
    (r"^_\d+_$", "top-level logic"),
]


def unit_of(name):
    if "." in name:
        parts = name.split(".")
        for index, part in enumerate(parts[:-1]):
            if part.startswith("u_"):
                return ".".join(parts[:index + 1])
        return parts[0]
    for pattern, group in FLOW_GROUPS:
        if re.search(pattern, name):
            return group
    return "other " + re.sub(r"\d+", "N", name)


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
MACRO = re.compile(r"^fakeregfile")


# The four classes of the power report's groups, with the clock gates apart
def class_of(cell):
    if MACRO.match(cell.master):
        return "macro"
    if cell.clock:
        return "gate" if GATE.match(cell.master) else "tree"
    if SEQUENTIAL.match(cell.master):
        return "register"
    return "logic"


REPORT_GROUP = {"macro": "Macro", "gate": "Clock", "tree": "Clock",
                "register": "Sequential", "logic": "Combinational"}


def dynamic(cell):
    return cell.internal + cell.switching


def total(cell):
    return cell.internal + cell.switching + cell.leakage


# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# A branch starts at a clock port, a root mux or a clock gate, and holds
# the buffers, inverters and pads below it down to the next head. The tester
# clock is no clock in functional mode, so its buffers are traced by their
# single input instead of by the timer's clock pins.
def clock_source(cell):
    starred = [driver for pin, driver in cell.inputs.items() if pin.endswith("*")]
    if starred:
        return starred[0]
    if BUFFER.match(cell.master) and len(cell.inputs) == 1:
        return next(iter(cell.inputs.values()))
    return None


def is_head(cell):
    return cell.clock and not BUFFER.match(cell.master) and not MACRO.match(cell.master)


def branches(cells):
    heads = {}
    for name, cell in cells.items():
        if is_head(cell):
            heads[name] = "gate" if GATE.match(cell.master) else "root"
    for port in ("iclk", "eclk", "rclk", "tclk"):
        heads["port:" + port] = "port"

    # Nearest head above a driver, through buffers alone
    memo = {}

    def head_above(driver):
        path = []
        while driver not in memo:
            if driver in heads:
                memo[driver] = driver
                break
            cell = cells.get(driver)
            if cell is None or not BUFFER.match(cell.master):
                memo[driver] = None
                break
            path.append(driver)
            source = clock_source(cell)
            if source is None or source in path:
                memo[driver] = None
                break
            driver = source
        found = memo[driver]
        for step in path:
            memo[step] = found
        return found

    branch = dict((head, {"kind": kind, "parent": None, "tree": [], "registers": [], "macros": 0})
                  for head, kind in heads.items())
    orphans = []
    for name, cell in cells.items():
        source = clock_source(cell)
        if source is None:
            if cell.clock and not is_head(cell):
                orphans.append(name)
            continue
        head = head_above(source)
        if name in heads:
            branch[name]["parent"] = head
        elif BUFFER.match(cell.master) and (cell.clock or (head and heads[head] == "port")
                                            and head == "port:tclk"):
            if head is None:
                orphans.append(name)
            else:
                branch[head]["tree"].append(name)
        elif head is not None and any(pin.endswith("*") for pin in cell.inputs):
            if MACRO.match(cell.master):
                branch[head]["macros"] += 1
            elif SEQUENTIAL.match(cell.master):
                branch[head]["registers"].append(name)
        elif cell.clock and not is_head(cell):
            orphans.append(name)
    return branch, orphans


def branch_power(cells, record, head):
    names = list(record["tree"])
    if head in cells:
        names.append(head)
    return sum(total(cells[name]) for name in names)


# ----------------------------------------------------------------------------
# Figures of both runs
# ----------------------------------------------------------------------------

runs = {}
for mode in MODES:
    table_file, log_file = power_run(mode)
    groups = read_log(mode, log_file)
    cells = read_table(mode, table_file)

    # Groups as report_power forms them, summed from the instances
    summed = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for cell in cells.values():
        row = summed[REPORT_GROUP[class_of(cell)]]
        row[0] += cell.internal
        row[1] += cell.switching
        row[2] += cell.leakage
    standard = sum(groups[name][3] for name in ("Clock", "Sequential", "Combinational"))
    instances = sum(sum(summed[name]) for name in ("Clock", "Sequential", "Combinational"))
    bound = arguments.tolerance / 100.0 * standard
    if abs(instances - standard) > bound:
        fail("%s instances sum to %.4f mW of standard cells, report_power %.4f mW"
             % (mode, instances, standard))
    for name in ("Clock", "Sequential", "Combinational", "Macro"):
        if abs(sum(summed[name]) - groups[name][3]) > max(bound, 1e-6):
            fail("%s %s cells sum to %.4f mW, report_power's group %.4f mW"
                 % (mode, name, sum(summed[name]), groups[name][3]))
    runs[mode] = {"cells": cells, "groups": groups, "standard": standard, "instances": instances,
                  "summed": summed, "bench": bench_run(mode)}

full_cells = runs["full"]["cells"]
idle_cells = runs["idle"]["cells"]
if set(full_cells) != set(idle_cells):
    fail("the full and idle tables hold different instances")
names = sorted(full_cells)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

rule = "=" * 76
lines = [rule,
         "%s  Power by unit and clock branch of the final layout" % os.path.basename(arguments.report),
         rule,
         "",
         "Written by scripts/power_units.py through %s, not by hand." % arguments.generator,
         "",
         "%-12s %s" % ("Run", arguments.run_name),
         "%-12s %s" % ("Netlist", os.path.basename(os.environ.get("POWER_NETLIST", "")) or "none"),
         "%-12s %s" % ("Layout", os.path.basename(arguments.layout)),
         "%-12s %s" % ("Parasitics", "%s of the sign-off extraction" % os.path.basename(arguments.spef)),
         "%-12s %s" % ("Corner", corner),
         "%-12s %s" % ("Activity", "full.vcd and idle.vcd of the ratio check's dumps"),
         ""]
for mode in MODES:
    plusargs, window = runs[mode]["bench"]
    span = "%.3f to %.3f ns" % window if window else "window not logged"
    lines.append("%-12s %s, %s" % (mode, plusargs, span))

lines += ["",
          "Totals (mW)",
          "-----------",
          "The instances' sum is held within %.1f%% of report_power's standard cells."
          % arguments.tolerance,
          "",
          "%-40s %10s %10s" % ("figure", "full", "idle")]
for label, value in (("report_power, standard cells", lambda run: run["standard"]),
                     ("sum of the instances", lambda run: run["instances"]),
                     ("difference", lambda run: run["instances"] - run["standard"]),
                     ("report_power, clock group", lambda run: run["groups"]["Clock"][3]),
                     ("report_power, sequential group", lambda run: run["groups"]["Sequential"][3]),
                     ("report_power, combinational group", lambda run: run["groups"]["Combinational"][3]),
                     ("macros (typical-only model, estimate)", lambda run: run["groups"]["Macro"][3])):
    lines.append("%-40s %10.4f %10.4f" % (label, value(runs["full"]), value(runs["idle"])))

# By unit, dynamic power of each class and leakage apart
CLASSES = ("gate", "tree", "register", "logic")
units = collections.defaultdict(lambda: {mode: collections.defaultdict(float) for mode in MODES})
counts = collections.Counter()
for name in names:
    cell = full_cells[name]
    if class_of(cell) == "macro":
        continue
    unit = unit_of(name)
    counts[unit] += 1
    for mode in MODES:
        this = runs[mode]["cells"][name]
        units[unit][mode][class_of(this)] += dynamic(this)
        units[unit][mode]["leakage"] += this.leakage
        units[unit][mode]["total"] += total(this)

lines += ["",
          "Standard cells by unit (mW)",
          "---------------------------",
          "A unit is the first instance of the hierarchy in the flat name. Cells",
          "that the flow adds are grouped by their names. Gates and tree are the",
          "clock gates and the other clock cells, which form report_power's clock",
          "group. Each class is dynamic power, and leakage stands apart.",
          ""]
heading = "%-30s %6s" % ("unit", "cells") + "".join("%8s" % label for label in
                                                    ("gates", "tree", "regs", "logic", "leak", "total"))
for mode in MODES:
    lines += ["%s run" % mode.capitalize(), "", heading]
    for unit in sorted(units, key=lambda unit: -units[unit]["full"]["total"]):
        row = units[unit][mode]
        lines.append("%-30s %6d" % (unit, counts[unit]) + "".join(
            "%8.4f" % row[key] for key in CLASSES + ("leakage", "total")))
    sums = dict((key, sum(units[unit][mode][key] for unit in units)) for key in CLASSES + ("leakage", "total"))
    lines.append("%-30s %6d" % ("all", sum(counts.values())) + "".join(
        "%8.4f" % sums[key] for key in CLASSES + ("leakage", "total")))
    lines.append("")

# Clock branches
branch, orphans = branches(full_cells)
if orphans:
    fail("%d clock cells lie under no branch head, first %s" % (len(orphans), orphans[0]))

children = collections.defaultdict(list)
for head, record in branch.items():
    if record["parent"]:
        children[record["parent"]].append(head)


def registers_below(head):
    return len(branch[head]["registers"]) + sum(registers_below(child) for child in children[head])


def head_master(head):
    return full_cells[head].master if head in full_cells else "port"


lines += ["Clock branches (mW)",
          "-------------------",
          "A branch holds its head cell, whose output net switching is counted with",
          "it, and the buffers and pads below it down to the next head. Regs counts",
          "the register clock pins that the branch feeds itself, and below it those",
          "of the branches under it as well. Reg power is the power of the registers",
          "that the branch feeds itself.",
          ""]
lines.append("%-48s %-14s %5s %5s %5s %5s %8s %8s %8s %8s" % (
    "head", "cell", "above", "tree", "regs", "below", "full", "idle", "reg full", "reg idle"))
order = sorted(branch, key=lambda head: (branch[head]["kind"] != "port", branch[head]["kind"] != "root", head))
for head in order:
    record = branch[head]
    if head.startswith("port:") and not record["tree"] and not children[head]:
        continue
    parent = record["parent"] or "-"
    above = "port" if parent.startswith("port:") else ("gate" if parent in branch and
                                                      branch[parent]["kind"] == "gate" else
                                                      ("root" if parent != "-" else "-"))
    lines.append("%-48s %-14s %5s %5d %5d %5d %8.4f %8.4f %8.4f %8.4f" % (
        head, head_master(head)[:14], above, len(record["tree"]), len(record["registers"]),
        registers_below(head),
        branch_power(full_cells, record, head), branch_power(idle_cells, record, head),
        sum(total(full_cells[name]) for name in record["registers"]),
        sum(total(idle_cells[name]) for name in record["registers"])))

in_branches = dict((mode, sum(branch_power(runs[mode]["cells"], record, head)
                              for head, record in branch.items())) for mode in MODES)
clock_cells = dict((mode, sum(total(cell) for cell in runs[mode]["cells"].values()
                              if class_of(cell) in ("gate", "tree"))) for mode in MODES)
lines += ["",
          "%-48s %8s %8s" % ("", "full", "idle"),
          "%-48s %8.4f %8.4f" % ("all branches", in_branches["full"], in_branches["idle"]),
          "%-48s %8.4f %8.4f" % ("clock cells of report_power's clock group",
                                 clock_cells["full"], clock_cells["idle"]),
          "%-48s %8.4f %8.4f" % ("tclk cells outside that group",
                                 in_branches["full"] - clock_cells["full"],
                                 in_branches["idle"] - clock_cells["idle"])]

# Branches summed by the unit of their head, the roots apart
by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
for head, record in branch.items():
    unit = "clock roots" if record["kind"] != "gate" and (head.startswith("port:") or
                                                          not GATE.match(full_cells[head].master)) \
        else unit_of(head)
    row = by_unit[unit]
    row[0] += 1 if head in full_cells or record["tree"] else 0
    row[1] += len(record["tree"])
    row[2] += branch_power(full_cells, record, head)
    row[3] += branch_power(idle_cells, record, head)
lines += ["",
          "Clock branches by the unit of their head (mW)",
          "---------------------------------------------",
          "",
          "%-30s %6s %6s %10s %10s" % ("unit", "heads", "tree", "full", "idle")]
for unit in sorted(by_unit, key=lambda unit: -by_unit[unit][2]):
    row = by_unit[unit]
    lines.append("%-30s %6d %6d %10.4f %10.4f" % (unit, row[0], row[1], row[2], row[3]))

# Clock cells by role, for comparing two trees
ROLES = [("root muxes", lambda name, cell: is_head(cell) and not GATE.match(cell.master)),
         ("clock gates", lambda name, cell: GATE.match(cell.master)),
         ("insertion pads", lambda name, cell: re.search(r"_insertion_pad", name)),
         ("tclk branch, not clocked in func", lambda name, cell: not cell.clock),
         ("tree buffers", lambda name, cell: True)]
tree_cells = set()
for head, record in branch.items():
    tree_cells.update(record["tree"])
    if head in full_cells:
        tree_cells.add(head)
roles = collections.OrderedDict((label, []) for label, _ in ROLES)
for name in sorted(tree_cells):
    for label, test in ROLES:
        if test(name, full_cells[name]):
            roles[label].append(name)
            break
lines += ["",
          "Clock cells by role (mW)",
          "------------------------",
          "",
          "%-30s %6s %9s %9s %9s %9s %9s %9s" % ("role", "cells", "full int", "full sw", "full",
                                                  "idle int", "idle sw", "idle")]
for label, members in roles.items():
    figures = []
    for mode in MODES:
        group = [runs[mode]["cells"][name] for name in members]
        figures += [sum(cell.internal for cell in group), sum(cell.switching for cell in group),
                    sum(total(cell) for cell in group)]
    lines.append("%-30s %6d" % (label, len(members)) + "".join("%10.4f" % value for value in figures))
masters = collections.Counter(full_cells[name].master for name in tree_cells)
lines += ["", "Clock cells by master: " + ", ".join("%s %d" % item for item in sorted(masters.items()))]

# The stagers' input word registers and the cells that load them
word_registers = [name for name in names
                  if re.search(r"u_stager\.input_data\[\d+\]", name) and class_of(full_cells[name]) == "register"]
load_cells = sorted(set(full_cells[name].inputs.get("D", "-") for name in word_registers)
                    - {"-"})
load_cells = [name for name in load_cells if name in full_cells and class_of(full_cells[name]) == "logic"]
lines += ["",
          "Stager input word registers (mW)",
          "--------------------------------",
          "The load cells are the cells that drive the registers' D pins.",
          "",
          "%-30s %6s %10s %10s" % ("cells", "count", "full", "idle")]
for label, members in (("input word registers", word_registers), ("their load cells", load_cells)):
    lines.append("%-30s %6d %10.4f %10.4f" % (label, len(members),
                                              sum(total(full_cells[name]) for name in members),
                                              sum(total(idle_cells[name]) for name in members)))
lines.append("Load cells by master: " + (", ".join("%s %d" % item for item in sorted(
    collections.Counter(full_cells[name].master for name in load_cells).items())) or "none"))

lines += ["",
          "POWER UNITS PASS: %d instances sum to %.3f mW full and %.3f mW idle of standard cells, "
          "report_power %.3f mW and %.3f mW (%s)" % (len(names), runs["full"]["instances"],
                                                     runs["idle"]["instances"], runs["full"]["standard"],
                                                     runs["idle"]["standard"], corner)]

text = "\n".join(lines) + "\n"
with open(arguments.report, "w") as report:
    report.write(text)
print(lines[-1])
print("written %s" % arguments.report)
