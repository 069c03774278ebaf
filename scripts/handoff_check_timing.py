#!/usr/bin/env python3
# ============================================================================
# handoff_check_timing.py  Liberty port arcs against sign-off's timing
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

PS_PER_NS = 1000.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off's timing of one mode and corner
# ----------------------------------------------------------------------------

def port_of(text):
    if not text.startswith("ports:"):
        raise CheckError(f"expected a port, read '{text}'")
    return text[len("ports:"):]


def read_facts(path):
    """Clocks, port constraints, reference arrivals and port slack, in ns."""
    if not os.path.isfile(path):
        raise CheckError(f"no timing facts at {path}")
    facts = {
        "clocks": {}, "uncertainty": defaultdict(dict), "ports": {},
        "delays": defaultdict(dict), "drivers": {}, "loads": {},
        "references": {}, "port_records": defaultdict(lambda: defaultdict(list)),
        "ended": False, "derates": [],
    }
    slack_lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                facts["clocks"][fields[1]] = float(fields[2])
            elif kind == "port":
                facts["ports"][fields[1]] = fields[2]
            elif kind == "reference":
                facts["references"][fields[1]] = (fields[2], float(fields[3]))
            elif kind == "slack":
                slack_lines.append((number, fields))
            elif kind == "end":
                facts["ended"] = True
            elif kind == "sdc":
                read_constraint(facts, fields[1:])
    if not facts["ended"]:
        raise CheckError(f"{path} ends early (no end record)")

    # Derates of every cell and net, as the mode's constraints were read
    constraints = os.path.join(os.path.dirname(path), "effective.sdc")
    if not os.path.isfile(constraints):
        raise CheckError(f"no constraints as read at {constraints}")
    facts["derates"] = [line.strip() for line in open(constraints)
                        if line.startswith("set_timing_derate") and "[" not in line]
    if not facts["derates"]:
        raise CheckError(f"{constraints} sets no derate on cells and nets")

    # Each port's own worst path. An endpoint's record names the start of
    # its worst path alone, so sign-off holds a port's path only to the
    # endpoints where that port starts the worst path. Its figure for a port
    # can then be better than the port's worst over all of its endpoints,
    # which is what a view's arc gives.
    for number, fields in slack_lines:
        if len(fields) != 7:
            raise CheckError(f"{path}:{number}: slack record of {len(fields)} fields")
        _, side, check, on_port, value, end, start = fields
        port, other = (end, start) if on_port == "1" else (start, end)
        if port not in facts["ports"]:
            continue
        key = {"max": "setup", "min": "hold"}[side]
        if check.startswith("output"):
            key = "output_" + key
        facts["port_records"][port][key].append((other, float(value)))
    return facts


def signoff_worst(facts, port, kind):
    """Sign-off's figure of a port check, as (slack in ns, far end), or None."""
    records = facts["port_records"].get(port, {}).get(kind)
    if not records:
        return None
    other, value = min(records, key=lambda record: record[1])
    return value, other


def check_kind(direction, side):
    kind = {"max": "setup", "min": "hold"}[side]
    return kind if direction == "input" else "output_" + kind


def read_constraint(facts, words):
    command = words[0]
    if command in ("set_input_delay", "set_output_delay"):
        value = float(words[1])
        options = words[2:-1]
        port = port_of(words[-1])
        clock = options[options.index("-clock") + 1].replace("clocks:", "")
        reference = None
        if "-reference_pin" in options:
            reference = options[options.index("-reference_pin") + 1].replace("pins:", "")
        sides = [s for s in ("min", "max") if f"-{s}" in options] or ["min", "max"]
        direction = "input" if command == "set_input_delay" else "output"
        for side in sides:
            facts["delays"][port][side] = (direction, clock, value, reference)
    elif command == "set_clock_uncertainty" and len(words) == 4:
        side = words[1].lstrip("-")
        facts["uncertainty"][words[3]][side] = float(words[2])
    elif command == "set_driving_cell":
        cell = words[words.index("-lib_cell") + 1]
        pin = words[words.index("-pin") + 1]
        facts["drivers"][port_of(words[-1])] = (cell, pin)
    elif command == "set_load":
        facts["loads"][port_of(words[-1])] = float(words[-2])


# ----------------------------------------------------------------------------
# Reference arrivals from a timing session on sign-off's inputs
# ----------------------------------------------------------------------------

def reference_paths(facts):
    """For each clock and side, a port constrained against the clock's
    reference pin, and the far end of its worst path in sign-off's records."""
    used = {c for sides in facts["delays"].values() for (_, c, _, _) in sides.values()}
    paths = {}
    for clock in sorted(used):
        if clock not in facts["references"]:
            raise CheckError(f"sign-off names no reference pin for {clock}")
        pin = facts["references"][clock][0]
        for side in ("max", "min"):
            candidates = []
            for port, sides in facts["delays"].items():
                entry = sides.get(side)
                if not entry or entry[1] != clock or entry[3] != pin:
                    continue
                if signoff_worst(facts, port, check_kind(entry[0], side)):
                    candidates.append((entry[0] != "input", port, entry[0]))
            if not candidates:
                raise CheckError(f"no port constrained against {pin} has a {side} slack "
                                 f"record of its own in sign-off's timing of {clock}")
            _, port, direction = min(candidates)
            slack, other = signoff_worst(facts, port, check_kind(direction, side))
            paths[(clock, side)] = {"port": port, "direction": direction, "other": other,
                                    "pin": pin, "signoff_ns": slack}
    return paths


def object_of(name):
    return f"[get_pins {{{name}}}]" if "/" in name else f"[get_ports {{{name}}}]"


def session_script(cell_libraries, netlist, top, parasitics, constraints, paths, ports, ports_out):
    lines = [f"read_liberty {{{library}}}" for library in cell_libraries]
    cover = os.path.join(os.path.dirname(os.path.abspath(__file__)), "parasitic_cover.tcl")
    lines += [f"read_verilog {{{netlist}}}", f"link_design {top}", f"read_spef {{{parasitics}}}",
              f"source {{{cover}}}", "lassign [parasitic_cover] open missing",
              "puts \"PARASITICS open $open missing [llength $missing]\""]

    # Sign-off's constraints are written in ns and fF, while the kit's
    # libraries set ps. Read in ps, every delay would be a thousand times
    # too small.
    lines += ["set_cmd_units -time ns -capacitance fF", f"read_sdc {{{constraints}}}"]

    for (clock, side), path in sorted(paths.items()):
        if path["direction"] == "input":
            ends = f"-from {object_of(path['port'])} -to {object_of(path['other'])}"
        else:
            ends = f"-through {object_of(path['other'])} -to {object_of(path['port'])}"
        lines += [f"puts \"REFERENCE PATH {clock} {side}\"",
                  f"report_checks {ends} -path_delay {side} -format full_clock_expanded -digits 6"]

    # Worst path of each port to each of its endpoints, slack in seconds
    lines += [
        f"set out [open {{{ports_out}}} w]",
        "foreach {port direction} {",
        *(f"    {{{port}}} {direction}" for port, direction in ports),
        "} {",
        "    foreach side {max min} {",
        "        if {$direction eq \"input\"} {",
        "            set found [find_timing_paths -from [get_ports $port] -path_delay $side "
        "-group_path_count 1000000 -endpoint_path_count 1]",
        "        } else {",
        "            set found [find_timing_paths -to [get_ports $port] -path_delay $side "
        "-group_path_count 1 -endpoint_path_count 1]",
        "        }",
        "        foreach path $found {",
        "            puts $out \"$port\\t$side\\t[get_full_name [get_property $path endpoint]]\\t[$path slack]\"",
        "        }",
        "    }",
        "}",
        "puts $out end",
        "close $out",
        "puts \"SCRIPT FINISHED\"",
    ]
    return "\n".join(lines) + "\n"


REPORT_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v]\s+)?(\S.*)$")


def reference_time(lines, path, where):
    """Arrival at the reference pin: the launch of an input path, or the
    capture of an output path, just ahead of the external delay."""
    arrival = next((i for i, line in enumerate(lines) if "data arrival time" in line), None)
    if arrival is None:
        raise CheckError(f"{where}: the path report has no data arrival time")
    if path["direction"] == "input":
        section, marker = lines[:arrival], "input external delay"
    else:
        section, marker = lines[arrival + 1:], "output external delay"
    delay = next((i for i, line in enumerate(section) if line.endswith(marker)), None)
    if delay is None:
        raise CheckError(f"{where}: the path report shows no {marker}")
    for line in reversed(section[:delay]):
        match = REPORT_LINE.match(line)
        if match and match.group(4).split()[0] == path["pin"]:
            return float(match.group(2))
        if match and path["direction"] == "input":
            break
    raise CheckError(f"{where}: the {marker} does not stand on {path['pin']}")


def read_port_paths(path, ports):
    """Slack in ns of each port's worst path to each endpoint, by check."""
    if not os.path.isfile(path):
        raise CheckError(f"the reference session wrote no port paths at {path}")
    directions = dict(ports)
    found = defaultdict(lambda: defaultdict(dict))
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields == ["end"]:
            ended = True
            continue
        if ended or len(fields) != 4 or fields[0] not in directions or fields[1] not in ("max", "min"):
            raise CheckError(f"{path}:{number}: unparsed line")
        port, side, endpoint, value = fields
        kind = check_kind(directions[port], side)
        slack = float(value) * 1e9
        if abs(slack) > 1e9:
            continue
        found[port][kind][endpoint] = slack
    if not ended:
        raise CheckError(f"{path} ends early (no end record)")
    return found


def read_session(log_path, status, paths):
    text = open(log_path).read() if os.path.isfile(log_path) else ""
    if status != 0 or "SCRIPT FINISHED" not in text:
        raise CheckError(f"the reference session failed (status {status}), see {log_path}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise CheckError(f"the reference session reported errors, see {log_path}: {errors[0]}")
    cover = re.search(r"^PARASITICS open (\d+) missing (\d+)$", text, re.M)
    if not cover or cover.group(2) != "0":
        raise CheckError(f"sign-off's parasitics do not cover the netlist, see {log_path}")

    blocks = re.split(r"^REFERENCE PATH (\S+) (max|min)\n", text, flags=re.M)
    reports = {(blocks[i], blocks[i + 1]): blocks[i + 2].splitlines()
               for i in range(1, len(blocks) - 2, 3)}
    found = {}
    for key, path in sorted(paths.items()):
        where = f"{log_path}, {key[0]} {key[1]} path of {path['port']}"
        lines = [line.rstrip() for line in reports.get(key, [])]
        slack = [line for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))]
        if len(slack) != 1:
            raise CheckError(f"{where}: expected one path, found {len(slack)}")
        found[key] = {**path, "arrival_ns": reference_time(lines, path, where),
                      "session_ns": float(slack[0].split()[0])}
    return found


def compared_ports(facts, exempt):
    """Every port with a functional port delay, and the exempt ones, which
    must have none. Any other port but a clock fails the check."""
    ports, exempt_ports, failures = [], [], []
    matched = {pattern: 0 for pattern in exempt}
    for port in sorted(facts["ports"]):
        patterns = [p for p in exempt if fnmatch.fnmatchcase(port, p)]
        for pattern in patterns:
            matched[pattern] += 1
        if patterns:
            exempt_ports.append(port)
        delays = facts["delays"].get(port)
        if delays and patterns:
            failures.append(f"port {port} is exempt ({patterns[0]}) but has a port delay")
        elif delays:
            ports.append((port, next(iter(delays.values()))[0]))
        elif not patterns and port not in facts["clocks"]:
            failures.append(f"port {port} has no port delay and is not exempt")
    for pattern, count in matched.items():
        if not count:
            failures.append(f"the exempt pattern {pattern} matches no port")
    return ports, exempt_ports, failures


def reference_session(name, corner, args, cell_libraries, facts, ports):
    paths = reference_paths(facts)
    parasitics = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
    constraints = os.path.join(args.signoff, "timing", args.mode, corner, "effective.sdc")
    for path in (args.netlist, parasitics, constraints):
        if not os.path.isfile(path):
            raise CheckError(f"no input of the reference session at {path}")
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "reference.tcl")
    ports_out = os.path.join(work, "port_paths.tsv")
    if os.path.exists(ports_out):
        os.remove(ports_out)
    with open(script, "w") as handle:
        handle.write(session_script(cell_libraries, args.netlist, args.top, parasitics, constraints,
                                    paths, ports, ports_out))
    log_path = os.path.join(work, "reference.log")
    with open(log_path, "w") as log:
        status = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    found = read_session(log_path, status, paths)
    return found, read_port_paths(ports_out, ports)


# ----------------------------------------------------------------------------
# Liberty view timed in a bare wrapper
# ----------------------------------------------------------------------------

def liberty_pins(path):
    if not os.path.isfile(path):
        raise CheckError(f"no Liberty view at {path}")
    text = open(path).read()
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise CheckError(f"{path}: no pins")
    unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    if not unit:
        raise CheckError(f"{path}: no time unit of 1ps or 1ns")
    return cells[0], pins, unit.group(1)


def wrapper_verilog(cell, pins):
    buses = defaultdict(list)
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append((bit, direction))
    declarations, connections = [], []
    for base in sorted(buses):
        bits = buses[base]
        direction = {"input": "input", "output": "output", "inout": "inout"}[bits[0][1]]
        width = ""
        if bits[0][0] is not None:
            width = f"[{max(b for b, _ in bits)}:{min(b for b, _ in bits)}] "
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")
    ports = ", ".join(sorted(buses))
    return (f"module wrapper ({ports});\n" + "\n".join(declarations) +
            f"\n  {cell} block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def wrapper_script(cell_libraries, view, verilog, facts, reference_arrivals, scale, out):
    """Clocks ideal at the pins, each port's delay placed where sign-off's
    reference pin put it, and sign-off's drivers, loads and uncertainty."""
    lines = [f"read_liberty {{{library}}}" for library in cell_libraries]
    lines += [f"read_liberty {{{view}}}", f"read_verilog {{{verilog}}}", "link_design wrapper"]
    for clock, period in sorted(facts["clocks"].items()):
        lines.append(f"create_clock -name {clock} -period {period * scale:.4f} [get_ports {clock}]")
        for side, value in sorted(facts["uncertainty"][clock].items()):
            lines.append(f"set_clock_uncertainty -{side} {value * scale:.4f} [get_clocks {clock}]")

    # The view's checks stand at its clock pins, with the tree inside it
    # given as clock tree path arcs. Only a propagated clock counts them as
    # latency; an ideal one takes them off again.
    lines.append("set_propagated_clock [all_clocks]")

    # The chip derates the view's arcs as sign-off derated the cells.
    lines += facts["derates"]
    for port, (cell, pin) in sorted(facts["drivers"].items()):
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} -input_transition_rise 0 "
                     f"-input_transition_fall 0 [get_ports {{{port}}}]")
    for port, load in sorted(facts["loads"].items()):
        lines.append(f"set_load {load:.4f} [get_ports {{{port}}}]")
    for port, sides in sorted(facts["delays"].items()):
        for side, (direction, clock, value, reference) in sorted(sides.items()):
            late, early = reference_arrivals[clock]
            # A reference pin lends its late arrival to the setup check and
            # its early one to the hold check, at inputs and outputs alike.
            shift = late if side == "max" else early
            delay = value + shift if direction == "input" else value - shift
            lines.append(f"set_{direction}_delay -clock {clock} -{side} {delay * scale:.4f} "
                         f"[get_ports {{{port}}}]")

    # Worst path of each port, setup and hold
    checks = []
    for port, sides in sorted(facts["delays"].items()):
        direction = next(iter(sides.values()))[0]
        target = f"get_pins {{block/{port}}}" if direction == "input" else f"get_ports {{{port}}}"
        kinds = ("setup", "hold") if direction == "input" else ("output_setup", "output_hold")
        for kind, side in zip(kinds, ("max", "min")):
            checks.append(f"{{{port}}} {kind} {side} {{{target}}}")
    lines += [
        f"set out [open {{{out}}} w]",
        "foreach {name kind side target} {",
        *("    " + check for check in checks),
        "} {",
        "    foreach end [find_timing_paths -to [{*}$target] -path_delay $side "
        "-group_path_count 1 -endpoint_path_count 1] {",
        "        puts $out \"$name\\t$kind\\t[get_property $end slack]\"",
        "    }",
        "}",
        "close $out",
        "puts \"SCRIPT FINISHED\"",
    ]
    return "\n".join(lines) + "\n"


def time_wrapper(sta, script_path, log_path, out_path, unit):
    if os.path.exists(out_path):
        os.remove(out_path)
    with open(log_path, "w") as log:
        status = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "1", "-exit", script_path],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    if status != 0 or "SCRIPT FINISHED" not in text or not os.path.isfile(out_path):
        raise CheckError(f"the timing session failed (status {status}), see {log_path}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise CheckError(f"the timing session reported errors, see {log_path}: {errors[0]}")
    scale = 1.0 if unit == "ps" else PS_PER_NS
    slack = defaultdict(dict)
    for number, line in enumerate(open(out_path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise CheckError(f"{out_path}:{number}: unparsed line")
        value = float(fields[2])
        if abs(value) > 1e20:
            continue
        slack[fields[0]][fields[1]] = value * scale
    return slack


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def reference_arrivals(name, facts, session, tolerance):
    """Late and early arrival of each reference pin, once the session has
    given sign-off's slack on the paths that they were read from."""
    arrivals, summary, failures = {}, {}, []
    for (clock, side), path in sorted(session.items()):
        difference = (path["session_ns"] - path["signoff_ns"]) * PS_PER_NS
        print(f"INFO  {name} {clock} {side}: {path['port']} slack {path['session_ns'] * PS_PER_NS:.1f} ps "
              f"in the session, {path['signoff_ns'] * PS_PER_NS:.1f} ps at sign-off; reference pin "
              f"at {path['arrival_ns'] * PS_PER_NS:.1f} ps")
        if abs(difference) > tolerance:
            failures.append(f"{name}: the reference session gives {path['port']} {side} slack "
                            f"{difference:+.2f} ps off sign-off's (more than {tolerance:g} ps)")
        entry = summary.setdefault(clock, {"pin": path["pin"]})
        entry[side] = {"port": path["port"], "arrival_ps": round(path["arrival_ns"] * PS_PER_NS, 2),
                       "session_slack_ps": round(path["session_ns"] * PS_PER_NS, 2),
                       "signoff_slack_ps": round(path["signoff_ns"] * PS_PER_NS, 2)}
    for clock, entry in summary.items():
        late, early = entry["max"]["arrival_ps"], entry["min"]["arrival_ps"]
        middle = facts["references"][clock][1] * PS_PER_NS
        entry["signoff_middle_ps"] = round(middle, 2)
        entry["midpoint_minus_middle_ps"] = round((late + early) / 2 - middle, 2)
        arrivals[clock] = (late / PS_PER_NS, early / PS_PER_NS)
        print(f"INFO  {name} {clock}: reference late {late:.1f} ps, early {early:.1f} ps, "
              f"midpoint {(late + early) / 2:.1f} ps against sign-off's middle {middle:.1f} ps")
    return arrivals, summary, failures


def compare_session(facts, ports, port_paths):
    """Sign-off's record of each port path against the session's slack of
    the same port at the same endpoint."""
    rows, missing = [], []
    for port, direction in ports:
        for kind, records in sorted(facts["port_records"].get(port, {}).items()):
            for other, value in records:
                endpoint = port if direction == "output" else other
                session = port_paths.get(port, {}).get(kind, {}).get(endpoint)
                if session is None:
                    missing.append(f"{port} {kind} at {endpoint}")
                else:
                    rows.append((port, kind, endpoint, value * PS_PER_NS, session * PS_PER_NS))
    return rows, missing


def compare_view(name, liberty, args, cell_libraries, facts, arrivals, ports, port_paths):
    cell, pins, unit = liberty_pins(liberty)
    missing = sorted(p for p, _ in ports if p not in pins)
    if missing:
        raise CheckError(f"{name}: ports constrained at sign-off are missing from {liberty}: {missing[:5]}")

    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    verilog = os.path.join(work, "wrapper.v")
    with open(verilog, "w") as handle:
        handle.write(wrapper_verilog(cell, pins))
    scale = PS_PER_NS if unit == "ps" else 1.0
    script = os.path.join(work, "wrapper.tcl")
    out = os.path.join(work, "slack.tsv")
    with open(script, "w") as handle:
        handle.write(wrapper_script(cell_libraries, liberty, verilog, facts, arrivals, scale, out))
    model = time_wrapper(args.sta, script, os.path.join(work, "wrapper.log"), out, unit)

    # Each port's worst path over all of its endpoints against the view
    rows, no_arc, no_path, unused = [], [], [], []
    for port, direction in ports:
        kinds = ("setup", "hold") if direction == "input" else ("output_setup", "output_hold")
        for kind in kinds:
            endpoints = port_paths.get(port, {}).get(kind, {})
            view = model.get(port, {}).get(kind)
            if endpoints and view is None:
                no_arc.append(f"{port} {kind}")
            elif view is not None and not endpoints:
                no_path.append(f"{port} {kind}")
            elif view is None:
                unused.append(f"{port} {kind}")
            else:
                endpoint = min(endpoints, key=endpoints.get)
                signoff = signoff_worst(facts, port, kind)
                rows.append((port, kind, endpoints[endpoint] * PS_PER_NS, view, endpoint,
                             None if signoff is None else signoff[0] * PS_PER_NS))
    return {"rows": rows, "no_arc": no_arc, "no_path": no_path, "unused": unused}


def check_view(name, corner, liberty, args, cell_libraries, facts, session, ports, exempt_ports):
    paths, port_paths = session
    arrivals, references, failures = reference_arrivals(name, facts, paths, args.session_tolerance)
    entry = {"corner": corner, "references": references, "exempt": exempt_ports}
    if failures:
        return entry, failures

    # The session must give every port path that sign-off records its own slack
    session_rows, session_missing = compare_session(facts, ports, port_paths)
    if not session_rows:
        raise CheckError(f"{name}: no port path of sign-off's records could be timed in the session")
    session_worst = max(session_rows, key=lambda row: abs(row[4] - row[3]))
    session_over = [row for row in session_rows if abs(row[4] - row[3]) > args.session_tolerance]
    entry["session"] = {
        "compared": len(session_rows), "over": len(session_over), "missing": session_missing,
        "worst": {"port": session_worst[0], "check": session_worst[1], "endpoint": session_worst[2],
                  "signoff_ps": round(session_worst[3], 3), "session_ps": round(session_worst[4], 3),
                  "difference_ps": round(session_worst[4] - session_worst[3], 3)},
    }
    print(f"INFO  {name} ({corner}): {len(session_rows)} port paths of sign-off's records timed in the "
          f"session, worst {session_worst[4] - session_worst[3]:+.3f} ps at {session_worst[0]} "
          f"{session_worst[1]} to {session_worst[2]}")
    for row in session_over[:10]:
        print(f"FAIL  {name} session {row[0]} {row[1]} to {row[2]}: session {row[4]:.2f} ps, "
              f"sign-off {row[3]:.2f} ps")
    if session_over:
        failures.append(f"{name}: {len(session_over)} port paths of the session differ from sign-off's "
                        f"records by more than {args.session_tolerance:g} ps")
    if session_missing:
        failures.append(f"{name}: {len(session_missing)} port paths of sign-off's records have no "
                        f"path in the session, first {session_missing[0]}")

    # Every port check of the view against the session's worst of that port
    found = compare_view(name, liberty, args, cell_libraries, facts, arrivals, ports, port_paths)
    rows = found["rows"]
    if not rows:
        raise CheckError(f"{name}: no port arc could be compared")
    worst = max(rows, key=lambda row: abs(row[3] - row[2]))
    over = [row for row in rows if abs(row[3] - row[2]) > args.tolerance]
    with_figure = [row for row in rows if row[5] is not None]
    apart = [row for row in with_figure if row[5] - row[2] > args.session_tolerance]
    entry.update({
        "compared": len(rows),
        "with_signoff_figure": len(with_figure),
        "signoff_figure_above_port_worst": len(apart),
        "worst": {"port": worst[0], "check": worst[1], "endpoint": worst[4],
                  "session_ps": round(worst[2], 2), "view_ps": round(worst[3], 2),
                  "difference_ps": round(worst[3] - worst[2], 2)},
        "over": len(over), "over_checks": [f"{row[0]} {row[1]}" for row in over],
        "no_arc_in_view": found["no_arc"],
        "view_arc_without_path": found["no_path"], "no_path_and_no_arc": found["unused"],
        "checks": [{"port": row[0], "check": row[1], "endpoint": row[4], "session_ps": round(row[2], 2),
                    "view_ps": round(row[3], 2),
                    "signoff_ps": None if row[5] is None else round(row[5], 2)} for row in rows],
    })
    print(f"INFO  {name} ({corner}): {len(rows)} port checks compared, worst "
          f"{worst[3] - worst[2]:+.1f} ps at {worst[0]} {worst[1]} "
          f"(session {worst[2]:.1f} ps, view {worst[3]:.1f} ps)")
    for kind in ("setup", "hold", "output_setup", "output_hold"):
        differences = [row[3] - row[2] for row in rows if row[1] == kind]
        if differences:
            print(f"INFO  {name} {kind}: {len(differences)} checks, difference "
                  f"{min(differences):+.1f} to {max(differences):+.1f} ps")
    print(f"INFO  {name}: {len(with_figure)} of the {len(rows)} checks have a sign-off figure, "
          f"{len(apart)} of them above the port's worst over all endpoints")
    print(f"INFO  {name}: {len(exempt_ports)} ports exempt, {len(found['unused'])} port checks "
          f"without a path in the block or an arc in the view")
    for row in over:
        print(f"FAIL  {name} {row[0]} {row[1]}: view {row[3]:.1f} ps, session {row[2]:.1f} ps "
              f"at {row[4]}")
    if over:
        failures.append(f"{name}: {len(over)} port checks of the view differ from the session by more "
                        f"than {args.tolerance:g} ps")
    if found["no_arc"]:
        failures.append(f"{name}: {len(found['no_arc'])} port checks with a path in the block have "
                        f"no arc in the view, first {found['no_arc'][0]}")
    if found["no_path"]:
        failures.append(f"{name}: {len(found['no_path'])} arcs of the view have no path in the block, "
                        f"first {found['no_path'][0]}")
    return entry, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the block")
    parser.add_argument("--netlist", required=True, help="routed netlist that sign-off timed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--view", nargs=3, action="append", required=True,
                        metavar=("NAME", "CORNER", "LIBERTY"))
    parser.add_argument("--cells", nargs="+", action="append", required=True,
                        metavar="NAME FILE", help="view name, then the cell and macro libraries of its corner")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--session-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--exempt", nargs="*", default=[],
                        help="ports without functional port delays, such as resets, scan and test pins")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = {entry[0]: entry[1:] for entry in args.cells}
    result = {"tolerance_ps": args.tolerance, "session_tolerance_ps": args.session_tolerance, "views": {}}
    failures = []

    # Sign-off's facts of each view's corner
    facts, ports, exempt = {}, {}, {}
    for name, corner, liberty in args.view:
        try:
            if not libraries.get(name):
                raise CheckError(f"no cell libraries given for view {name}")
            facts[name] = read_facts(os.path.join(args.signoff, "timing", args.mode, corner, "sta.tsv"))
            ports[name], exempt[name], found = compared_ports(facts[name], args.exempt)
            if found:
                del facts[name]
                failures += [f"{name}: {failure}" for failure in found]
        except CheckError as error:
            failures.append(f"{name}: {error}")

    # Reference sessions, one a corner, at most three at once
    sessions = {}
    views = [(name, corner) for name, corner, _ in args.view if name in facts]
    with ThreadPoolExecutor(max_workers=3) as pool:
        jobs = {name: pool.submit(reference_session, name, corner, args, libraries[name], facts[name],
                                  ports[name])
                for name, corner in views}
        for name, job in jobs.items():
            try:
                sessions[name] = job.result()
            except CheckError as error:
                failures.append(f"{name}: {error}")

    for name, corner, liberty in args.view:
        if name not in sessions:
            continue
        try:
            entry, found = check_view(name, corner, liberty, args, libraries[name], facts[name],
                                      sessions[name], ports[name], exempt[name])
            result["views"][name] = entry
            failures += found
        except CheckError as error:
            failures.append(str(error))

    result["failures"] = failures
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    for failure in failures:
        print(f"FAIL  {failure}")
    print("HANDOFF TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
