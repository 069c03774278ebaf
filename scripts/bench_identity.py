#!/usr/bin/env python3
# ============================================================================
# bench_identity.py  Port traces and figures of two releases compared
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference-design", required=True, help="design file of the reference release")
parser.add_argument("--candidate-design", required=True, help="design file of the release under test")
parser.add_argument("--reference-command", required=True, help="bench command of the reference, without plusargs")
parser.add_argument("--candidate-command", required=True, help="bench command of the release under test")
parser.add_argument("--reference-name", default="reference")
parser.add_argument("--candidate-name", default="candidate")
parser.add_argument("--work", required=True)
parser.add_argument("--figure", action="append", default=[], help="TEST:NAME, a figure that the run must print")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
arguments = parser.parse_args()

SIDES = ("reference", "candidate")
NAMES = {"reference": arguments.reference_name, "candidate": arguments.candidate_name}


def fail(message):
    print("BENCH IDENTITY FAIL: %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def bench_runs(design_file):
    try:
        with open(design_file) as stream:
            design = json.load(stream)
        plusargs = design["bench"]["plusargs"]
        period_ns = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail("cannot read the bench runs of %s (%s)" % (design_file, error))
    if not plusargs:
        fail("%s lists no bench runs" % design_file)
    return plusargs, period_ns


reference_runs, reference_period = bench_runs(arguments.reference_design)
candidate_runs, candidate_period = bench_runs(arguments.candidate_design)
if reference_runs != candidate_runs:
    fail("the two design files list different bench runs")
if reference_period != candidate_period:
    fail("the two design files give different periods (%g ns, %g ns)" % (reference_period, candidate_period))

runs = []
for plusargs in reference_runs:
    match = re.search(r"\+test=(\S+)", plusargs)
    if not match:
        fail("bench run without a test: %s" % plusargs)
    runs.append((match.group(1), plusargs))
if len({name for name, _ in runs}) != len(runs):
    fail("two bench runs share a test name")

required_figures = {}
for entry in arguments.figure:
    test, _, figure = entry.partition(":")
    if test not in {name for name, _ in runs} or not figure:
        fail("figure %s names no bench run" % entry)
    required_figures.setdefault(test, []).append(figure)

for side in SIDES:
    os.makedirs(os.path.join(arguments.work, side), exist_ok=True)

jobs = []
for name, plusargs in runs:
    for side in SIDES:
        folder = os.path.join(arguments.work, side)
        trace_file = os.path.join(folder, name + ".evcd")
        log_file = os.path.join(folder, name + ".log")
        for stale in (trace_file, log_file):
            if os.path.exists(stale):
                os.remove(stale)
        # The period goes last, as sign-off gives it
        command = (shlex.split(getattr(arguments, side + "_command")) + shlex.split(plusargs)
                   + ["+port_trace=%s" % trace_file, "+period_ns=%g" % reference_period])
        jobs.append((name, side, command, trace_file, log_file))


def simulate(job):
    name, side, command, trace_file, log_file = job
    with open(log_file, "w") as log:
        try:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT,
                                     stdin=subprocess.DEVNULL, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % arguments.timeout
        except OSError as error:
            status = "no start (%s)" % error
    return (name, side), status


statuses = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
    for key, status in pool.map(simulate, jobs):
        statuses[key] = status

# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

def read_log(name, side, problems):
    log_file = os.path.join(arguments.work, side, name + ".log")
    where = "%s run %s" % (NAMES[side], name)
    with open(log_file) as stream:
        lines = stream.read().splitlines()
    status = statuses[(name, side)]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append("%s did not end in BENCH PASS (%s, exit status %s), see %s"
                        % (where, verdicts[-1] if verdicts else "no verdict", status, log_file))
    elif status != 0:
        problems.append("%s passed but ended with status %s, see %s" % (where, status, log_file))
    figures = [line for line in lines if line.startswith("FIGURE ")]
    for figure in required_figures.get(name, []):
        if not any(line.split()[1:2] == [figure] for line in figures):
            problems.append("%s printed no FIGURE %s, see %s" % (where, figure, log_file))
    ends = [int(match.group(1)) for match in
            (re.match(r"PORT TRACE END (\d+) ps$", line) for line in lines) if match]
    if len(ends) != 1:
        problems.append("%s gave no end of its port trace, see %s" % (where, log_file))
        return figures, None
    return figures, ends[0]


# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------

BIT_VALUES = {}
for characters, value in (("0DLdl", "0"), ("1UHuh", "1"), ("ZTFf", "z")):
    for character in characters:
        BIT_VALUES[character] = value


def shown(states):
    bits = "".join(BIT_VALUES.get(character, "x") for character in states)
    if len(bits) > 4 and not set(bits) - set("01"):
        return "%d'h%x" % (len(bits), int(bits, 2))
    return "%d'b%s" % (len(bits), bits)


# Ports in declared order, and the changes as (time, port, states and
# strengths), one a port and time step
def read_trace(trace_file, end_ps, where, problems):
    if not os.path.exists(trace_file):
        problems.append("%s wrote no port trace %s" % (where, trace_file))
        return None
    ports = {}
    changes = []
    closed = None
    defined = False
    time_ps = None
    step = {}
    last = {}

    def close_step():
        for identifier, value in step.items():
            if last.get(identifier) != value:
                last[identifier] = value
                changes.append((time_ps, identifier, value))
        step.clear()

    with open(trace_file) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or closed is not None:
                if words:
                    problems.append("%s has text after its close, line %d" % (where, number))
                    return None
                continue
            if not defined:
                if words[0] == "$var" and len(words) == 6 and words[1] == "port" and words[5] == "$end":
                    width = 1 if words[2] == "1" else None
                    match = re.match(r"\[(\d+):(\d+)\]$", words[2])
                    if match:
                        width = abs(int(match.group(1)) - int(match.group(2))) + 1
                    if width is None:
                        problems.append("%s line %d gives no width" % (where, number))
                        return None
                    ports[words[3]] = (words[4], width)
                elif words[0] == "$enddefinitions":
                    defined = True
                continue
            if words[0].startswith("#") and len(words) == 1 and words[0][1:].isdigit():
                close_step()
                time_ps = int(words[0][1:])
            elif words[0].startswith("p") and len(words) == 4 and words[3] in ports and time_ps is not None:
                if len(words[0]) - 1 != ports[words[3]][1]:
                    problems.append("%s line %d gives %s a wrong width" % (where, number, ports[words[3]][0]))
                    return None
                step[words[3]] = " ".join(words[:3])
            elif words[0] in ("$dumpports", "$end"):
                continue
            elif words[0] == "$vcdclose" and len(words) == 3 and re.match(r"#\d+$", words[1]) and words[2] == "$end":
                close_step()
                closed = int(words[1][1:])
            else:
                problems.append("%s line %d cannot be read: %s" % (where, number, line.strip()[:60]))
                return None
    if not defined or not ports:
        problems.append("%s declares no ports" % where)
        return None
    if closed is None:
        problems.append("%s is cut short: no close after %s ps" % (where, time_ps))
        return None
    if end_ps is not None and closed != end_ps:
        problems.append("%s closes at %d ps where the run ended at %d ps" % (where, closed, end_ps))
        return None
    if not changes:
        problems.append("%s holds no changes" % where)
        return None
    return list(ports.values()), [(time_ps, ports[identifier][0], value) for time_ps, identifier, value in changes]


# Both traces in one order: time, then the reference's port order
def first_difference(name, reference, candidate):
    reference_ports, reference_changes = reference
    candidate_ports, candidate_changes = candidate
    if sorted(reference_ports) != sorted(candidate_ports):
        return "run %s: the port lists differ (%s against %s)" % (
            name, ", ".join("%s[%d]" % port for port in sorted(set(reference_ports) - set(candidate_ports))) or "none",
            ", ".join("%s[%d]" % port for port in sorted(set(candidate_ports) - set(reference_ports))) or "none")
    rank = {port: index for index, (port, _) in enumerate(reference_ports)}
    keyed = {}
    for side, changes in (("reference", reference_changes), ("candidate", candidate_changes)):
        keyed[side] = sorted(((time_ps, rank[port]), port, value) for time_ps, port, value in changes)

    for left, right in zip(keyed["reference"], keyed["candidate"]):
        if left == right:
            continue
        if left[0] == right[0]:
            return "run %s: ports differ first at %d ps on %s (%s %s, %s %s)" % (
                name, left[0][0], left[1], NAMES["reference"], shown(left[2].split()[0][1:]),
                NAMES["candidate"], shown(right[2].split()[0][1:]))
        earlier, side = (left, "reference") if left[0] < right[0] else (right, "candidate")
        return "run %s: ports differ first at %d ps on %s (changes to %s in %s alone)" % (
            name, earlier[0][0], earlier[1], shown(earlier[2].split()[0][1:]), NAMES[side])

    if len(keyed["reference"]) != len(keyed["candidate"]):
        side = "reference" if len(keyed["reference"]) > len(keyed["candidate"]) else "candidate"
        extra = keyed[side][min(len(keyed["reference"]), len(keyed["candidate"]))]
        return "run %s: ports differ first at %d ps on %s (changes to %s in %s alone)" % (
            name, extra[0][0], extra[1], shown(extra[2].split()[0][1:]), NAMES[side])
    return None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

problems = []
differences = []
change_count = 0
figures_shown = []

for name, plusargs in runs:
    traces = {}
    figures = {}
    for side in SIDES:
        where = "%s trace of run %s" % (NAMES[side], name)
        figures[side], end_ps = read_log(name, side, problems)
        traces[side] = read_trace(os.path.join(arguments.work, side, name + ".evcd"), end_ps, where, problems)
    figures_shown += ["%s %s" % (name, " ".join(line.split()[1:])) for line in figures["reference"]]

    if figures["reference"] != figures["candidate"]:
        differences.append("run %s: bench figures differ (%s: %s; %s: %s)" % (
            name, NAMES["reference"], "; ".join(figures["reference"]) or "none",
            NAMES["candidate"], "; ".join(figures["candidate"]) or "none"))
    if traces["reference"] is None or traces["candidate"] is None:
        print("unread  %s" % name)
        continue

    difference = first_difference(name, traces["reference"], traces["candidate"])
    if difference:
        differences.append(difference)
        print("differs %s" % name)
        continue
    change_count += len(traces["reference"][1])
    print("same    %-14s %9d trace lines  %s" % (
        name, len(traces["reference"][1]), "  ".join(" ".join(line.split()[1:]) for line in figures["reference"])))

# The first difference of each run stands last, beside the verdict
for line in problems + differences:
    print("    %s" % line)

if differences or problems:
    failed = {match.group(1) for match in (re.search(r"run (\S+?)[:, ]", line) for line in differences + problems)
              if match}
    print("BENCH IDENTITY FAIL: %d of %d runs differ or are incomplete" % (len(failed), len(runs)))
    sys.exit(1)

print("BENCH IDENTITY PASS: %d runs of %s and %s alike, %d port trace lines each" % (
    len(runs), NAMES["candidate"], NAMES["reference"], change_count))
print("    figures: %s" % "; ".join(figures_shown))
