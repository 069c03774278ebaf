# ============================================================================
# clock_skew.py  Skew, insertion delay and port-register spread by corner
# ============================================================================

import argparse
import io
import os
import statistics
import sys

from clock_sessions import read_sessions
from measure_report import Measurement, table


def spread(values):
    if not values:
        return None
    return {"count": len(values), "least": min(values), "mean": statistics.fmean(values),
            "largest": max(values), "skew": max(values) - min(values)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the clock tree records")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--test-clock", required=True)
    parser.add_argument("--skew-clocks", nargs="+", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--port-limit", type=float, required=True)
    parser.add_argument("--insertion", type=float, required=True)
    parser.add_argument("--insertion-least", type=float, required=True)
    parser.add_argument("--insertion-corner", required=True)
    parser.add_argument("--insertion-mode", required=True)
    arguments = parser.parse_args()

    result = Measurement("clock_skew", arguments.out)
    sessions = read_sessions(arguments.sessions, arguments.modes, arguments.corners,
                             arguments.database, result)

    for parasitics in sorted({session.parasitics for session in sessions}):
        keys = ["%s %s" % (session.mode, session.corner) for session in sessions
                if session.parasitics == parasitics]
        result.report("parasitics", "%s (%s)" % (parasitics, ", ".join(keys)))

    records = {}
    worst_skew = {}
    worst_port = {}
    for session in sessions:
        key = "%s_%s" % (session.mode, session.corner)
        record = records[key] = {"parasitics": session.parasitics, "domains": {},
                                 "macros": {}, "interfaces": {}}

        # Registers that no clock port reaches, or that carry no arrival
        if session.unreached:
            result.fail("%s: %d registers reached by no clock port, first %s"
                        % (key, len(session.unreached), session.unreached[0]))
        if session.data_loads:
            result.report("clock_as_data", "%s: %d data pins take a clock, first %s"
                          % (key, len(session.data_loads), session.data_loads[0][1]))
        missing = [sink["name"] for sink in session.sinks if sink["late"] is None]
        if missing:
            result.fail("%s: %d clock pins carry no rising arrival, first %s"
                        % (key, len(missing), missing[0]))

        # Flops by domain, and in shift the test clock over every flop
        domains = sorted({sink["domain"] for sink in session.sinks if sink["kind"] == "flop"})
        groups = [(domain, session.arrivals("flop", domain)) for domain in domains]
        if any(arguments.test_clock in sink["clocks"] for sink in session.sinks):
            groups.append(("all on " + arguments.test_clock, session.arrivals("flop")))
        for domain, arrivals in groups:
            figures = spread([value for value in arrivals.values() if value is not None])
            if figures is None:
                continue
            record["domains"][domain] = figures
            worst = worst_skew.get(domain)
            if worst is None or figures["skew"] > worst[0]:
                worst_skew[domain] = (figures["skew"], key)

        # Macro clock pins apart, against their domain's flop mean
        for domain in domains:
            arrivals = [value for value in session.arrivals("macro", domain).values() if value is not None]
            if not arrivals or domain not in record["domains"]:
                continue
            mean = record["domains"][domain]["mean"]
            figures = spread(arrivals)
            figures["offset_least"] = figures["least"] - mean
            figures["offset_largest"] = figures["largest"] - mean
            record["macros"][domain] = figures

        # Port registers of each interface, against their own mean
        flops = session.arrivals("flop")
        for interface in sorted(session.port_registers):
            pins = session.port_registers[interface]
            arrivals = {pin: flops.get(pin) for pin in pins}
            unknown = [pin for pin, value in arrivals.items() if value is None]
            if unknown:
                result.fail("%s: port register %s of %s has no arrival" % (key, unknown[0], interface))
                continue
            mean = statistics.fmean(arrivals.values())
            far_pin = max(arrivals, key=lambda pin: abs(arrivals[pin] - mean))
            off = abs(arrivals[far_pin] - mean)
            record["interfaces"][interface] = {"count": len(pins), "mean": mean,
                                               "off_mean": off, "farthest": far_pin}
            worst = worst_port.get(interface)
            if worst is None or off > worst[0]:
                worst_port[interface] = (off, key, far_pin)

    # Interfaces that the sessions were told of but found no register for
    expected = set()
    for session in sessions:
        expected.update(session.port_registers)
    for session in sessions:
        for interface in sorted(expected - set(session.port_registers)):
            result.fail("%s %s: interface %s has no port register"
                        % (session.mode, session.corner, interface))

    # Tables, one column a session
    keys = ["%s_%s" % (session.mode, session.corner) for session in sessions]
    headings = ["%s %s" % (session.mode, session.corner) for session in sessions]

    def grid(title, section, names, cell):
        print(title)
        rows = []
        for name in names:
            row = [name]
            for key in keys:
                entry = records[key][section].get(name)
                row.append(cell(entry) if entry else "-")
            rows.append(row)
        table([""] + headings, rows)
        print()

    domains = sorted({domain for record in records.values() for domain in record["domains"]})
    interfaces = sorted({name for record in records.values() for name in record["interfaces"]})
    print()
    grid("Flop clock pins, skew of the late rising arrival without derates (ps):", "domains",
         domains, lambda entry: "%.1f" % entry["skew"])
    grid("Flop clock pins, mean arrival (ps):", "domains",
         domains, lambda entry: "%.1f" % entry["mean"])
    grid("Macro clock pins, earliest and latest against the domain's flop mean (ps):", "macros",
         domains, lambda entry: "%+.0f/%+.0f" % (entry["offset_least"], entry["offset_largest"]))
    grid("Port registers, farthest from their interface's mean (ps):", "interfaces",
         interfaces, lambda entry: "%.1f" % entry["off_mean"])

    # Judgements
    for domain in arguments.skew_clocks:
        if domain not in worst_skew:
            result.fail("no flop of %s in any session" % domain)
            continue
        value, key = worst_skew[domain]
        result.judge("skew_%s" % domain, value <= arguments.skew_limit,
                     "%.1f ps worst, at %s (limit %.0f)" % (value, key, arguments.skew_limit),
                     value, arguments.skew_limit)
    for domain in sorted(set(worst_skew) - set(arguments.skew_clocks)):
        value, key = worst_skew[domain]
        result.report("skew_%s" % domain.replace(" ", "_"), "%.1f ps worst, at %s" % (value, key), value)
    for interface in sorted(worst_port):
        value, key, pin = worst_port[interface]
        result.judge("port_spread_%s" % interface, value <= arguments.port_limit,
                     "%.1f ps from the mean worst, at %s, %s (limit %.0f)"
                     % (value, key, pin, arguments.port_limit), value, arguments.port_limit)

    # The mean must match the pipes' trees: not above the insertion, and
    # not below the least that the boundary's skew budget leaves.
    typical = "%s_%s" % (arguments.insertion_mode, arguments.insertion_corner)
    for domain in arguments.skew_clocks:
        figures = records.get(typical, {}).get("domains", {}).get(domain)
        if figures is None:
            result.fail("no insertion delay of %s at %s" % (domain, typical))
            continue
        mean = figures["mean"]
        result.judge("insertion_%s" % domain,
                     arguments.insertion_least <= mean <= arguments.insertion,
                     "%.1f ps mean at %s, %+.1f ps from %.0f (range %.0f to %.0f)"
                     % (mean, typical, mean - arguments.insertion, arguments.insertion,
                        arguments.insertion_least, arguments.insertion),
                     mean, arguments.insertion)

    result.finish({"database": arguments.database, "sessions": records,
                   "parasitics": {key: record["parasitics"] for key, record in records.items()}})


# ----------------------------------------------------------------------------
# Skew by pin pair
# ----------------------------------------------------------------------------

SETS = [("flops", "flops"), ("flops_macros", "flops and macros"), ("flops_latches", "flops and latches")]
DEFINITIONS = [
    ("late", "latest late arrival less the earliest, without derates"),
    ("midway", "spread of the mean of early and late arrival, with the derates (sign-off's clock_skew_ns)"),
    ("credited", "as bound, less the early-late difference at the two pins' last common driver"),
    ("bound", "latest derated late arrival less the earliest derated early one, no common-path credit"),
]


class PairSession:
    """Sinks, spreads and macro paths of one corner and mode"""

    def __init__(self, path):
        self.path = path
        self.corner = self.mode = self.parasitics = self.database = None
        self.sinks = []
        self.spreads = {}
        self.paths = []
        self.parents = {}
        self.drivers = {}
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] == "session":
                        self.corner, self.mode, self.parasitics, self.database = fields[1:5]
                    elif fields[0] == "sink":
                        kind, clock, edge, name = fields[1:5]
                        values = [_value(text) for text in fields[5:9]]
                        if len(values) != 4:
                            raise ValueError("%d arrivals" % len(values))
                        self.sinks.append({"kind": kind, "clock": clock, "edge": edge, "name": name,
                                           "late": values[0], "early": values[1],
                                           "derated_late": values[2], "derated_early": values[3]})
                    elif fields[0] == "tree":
                        clock, name, parent = fields[1:4]
                        self.parents.setdefault(clock, {})[name] = parent
                        if len(fields) > 4:
                            self.drivers.setdefault(clock, {})[name] = (float(fields[4]), float(fields[5]))
                    elif fields[0] == "spread":
                        clock, group, definition = fields[1:4]
                        self.spreads[(clock, group, definition)] = {
                            "count": int(fields[4]), "skew": float(fields[5]),
                            "early_pin": fields[6], "early": float(fields[7]),
                            "late_pin": fields[8], "late": float(fields[9]), "linked": fields[10]}
                    elif fields[0] == "path":
                        side, pin, check = fields[1:4]
                        self.paths.append({"side": side, "pin": pin, "check": check,
                                           "slack": float(fields[4]), "start": fields[5],
                                           "end": fields[6], "launch_pin": fields[7],
                                           "capture_pin": fields[8]})
                    else:
                        raise ValueError("unknown record %r" % fields[0])
                except (ValueError, IndexError) as error:
                    raise ValueError("%s:%d: unreadable line (%s)" % (path, number, error))
        if self.corner is None:
            raise ValueError("%s has no session line" % path)

    def late(self, name):
        return next((sink["late"] for sink in self.sinks if sink["name"] == name), None)


def _value(text):
    return None if text == "none" else float(text)


def credited_spread(session, clock, kinds):
    """Largest derated late arrival less derated early arrival over two
    sinks, less the early-late difference at their last common driver"""
    parents = session.parents.get(clock, {})
    drivers = session.drivers.get(clock, {})
    leaves = {sink["name"]: (sink["derated_late"], sink["derated_early"]) for sink in session.sinks
              if sink["clock"] == clock and sink["kind"] in kinds and sink["edge"] == "rise"}
    if not leaves:
        return None
    children = {}
    depth = {}
    for name in leaves:
        chain = [name]
        while chain[-1] in parents and parents[chain[-1]] != "-":
            chain.append(parents[chain[-1]])
        if chain[-1] not in drivers or parents.get(chain[-1]) != "-":
            raise ValueError("%s %s: %s does not lead to a clock port" % (session.mode, session.corner, name))
        for level, (child, parent) in enumerate(zip(chain, chain[1:])):
            children.setdefault(parent, set()).add(child)
            depth[parent] = max(depth.get(parent, 0), len(chain) - level - 1)

    # Latest late and earliest early arrival under each driver
    reach = {name: (late, name, early, name) for name, (late, early) in leaves.items()}
    best = None
    for node in sorted(children, key=lambda name: -depth[name]):
        entries = [reach[child] for child in children[node]]
        late = max(entries, key=lambda entry: entry[0])
        early = min(entries, key=lambda entry: entry[2])
        reach[node] = (late[0], late[1], early[2], early[3])
        if len(entries) < 2:
            continue
        by_late = sorted(range(len(entries)), key=lambda index: -entries[index][0])[:2]
        by_early = sorted(range(len(entries)), key=lambda index: entries[index][2])[:2]
        credit = drivers[node][0] - drivers[node][1]
        for first in by_late:
            for second in by_early:
                if first == second:
                    continue
                value = entries[first][0] - entries[second][2] - credit
                if best is None or value > best["skew"]:
                    best = {"skew": value, "late_pin": entries[first][1], "late": entries[first][0],
                            "early_pin": entries[second][3], "early": entries[second][2],
                            "common": node, "credit": credit, "linked": "-",
                            "count": len(leaves)}
    return best


def pairs_main(argv):
    parser = argparse.ArgumentParser(prog="clock_skew.py pairs")
    parser.add_argument("--sessions", required=True, help="folder of the pair session records")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--skew-clocks", nargs="+", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    arguments = parser.parse_args(argv)

    result = Measurement("clock_skew_pairs", arguments.out)
    sessions = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.sessions, "clock_pairs_%s_%s.txt" % (mode, corner))
            try:
                session = PairSession(path)
            except (OSError, ValueError) as error:
                result.fail(str(error))
                continue
            if (session.mode, session.corner) != (mode, corner):
                result.fail("%s holds %s %s" % (path, session.mode, session.corner))
            elif session.database != arguments.database:
                result.fail("%s measured %s, not %s" % (path, session.database, arguments.database))
            else:
                sessions[(mode, corner)] = session
    missing = [sink["name"] for session in sessions.values() for sink in session.sinks
               if None in (sink["late"], sink["early"], sink["derated_late"], sink["derated_early"])]
    if missing:
        result.fail("%d clock pins carry no arrival, first %s" % (len(missing), missing[0]))
        sessions = {}

    # Spreads with common-path credit
    for key, session in sessions.items():
        for clock in sorted({sink["clock"] for sink in session.sinks}):
            for group, kinds in [("flops", {"flop"}), ("flops_macros", {"flop", "macro"})]:
                try:
                    entry = credited_spread(session, clock, kinds)
                except ValueError as error:
                    result.fail(str(error))
                    continue
                if entry is not None:
                    session.spreads[(clock, group, "credited")] = entry

    text = io.StringIO()
    print("Clock skew by pin pair", file=text)
    print("", file=text)
    print("Layout: %s" % arguments.database, file=text)
    for key, session in sorted(sessions.items()):
        print("Session %s %s: %s" % (key[0], key[1], session.parasitics), file=text)
    print("Sinks are the clock pins of flops, lockup latches and bank macros, each at the edge", file=text)
    print("that clocks it. Spreads are taken by these definitions:", file=text)
    for key, meaning in DEFINITIONS:
        print("  %-7s %s" % (key, meaning), file=text)
    print("", file=text)

    # Within each pipe clock in the functional mode
    func = [corner for corner in arguments.corners if ("func", corner) in sessions]
    rows = []
    worst = {}
    for clock in arguments.skew_clocks:
        for group, label in SETS[:2]:
            for definition, _ in DEFINITIONS:
                row = [clock, label, definition]
                for corner in func:
                    entry = sessions[("func", corner)].spreads.get((clock, group, definition))
                    if entry is None:
                        result.fail("func %s: no %s spread of %s over %s" % (corner, definition, clock, label))
                        row.append("-")
                        continue
                    row.append("%.1f" % entry["skew"])
                    key = (clock, group, definition)
                    if key not in worst or entry["skew"] > worst[key][0]:
                        worst[key] = (entry["skew"], corner, entry)
                rows.append(row)
    print("Skew within each pipe clock, func mode (ps):", file=text)
    table(["clock", "sinks", "definition"] + func, rows, out=text)
    print("", file=text)

    # The pair behind each spread at its worst corner
    rows = []
    for (clock, group, definition), (value, corner, entry) in sorted(worst.items()):
        common = "%s (%.1f)" % (entry["common"], entry["credit"]) if "common" in entry else "-"
        rows.append([clock, group, definition, corner, "%.1f" % value,
                     "%s (%.1f)" % (entry["early_pin"], entry["early"]),
                     "%s (%.1f)" % (entry["late_pin"], entry["late"]), entry["linked"], common])
    print("Pins that bound each spread at its worst corner, arrivals in ps, whether a timing path", file=text)
    print("joins their instances (not looked up for credited), and the last common driver with its", file=text)
    print("credit:", file=text)
    table(["clock", "sinks", "definition", "corner", "skew", "earliest", "latest", "linked", "common"],
          rows, out=text)
    print("", file=text)

    # Sign-off's figure: midway over flops and latches, every clock, mode and corner
    rows = []
    largest = None
    for (mode, corner), session in sorted(sessions.items()):
        for (clock, group, definition), entry in sorted(session.spreads.items()):
            if group != "flops_latches" or definition != "midway":
                continue
            rows.append([mode, corner, clock, "%.1f" % entry["skew"],
                         "%s (%.1f)" % (entry["early_pin"], entry["early"]),
                         "%s (%.1f)" % (entry["late_pin"], entry["late"]), entry["linked"]])
            if largest is None or entry["skew"] > largest[0]:
                largest = (entry["skew"], mode, corner, clock, entry)
    print("Midway spread over flops and latches of every clock, as sign-off takes clock_skew_ns (ps):",
          file=text)
    table(["mode", "corner", "clock", "skew", "earliest", "latest", "linked"], rows, out=text)
    print("", file=text)

    # Macro clock pins against the flops of their clock
    rows = []
    for corner in func:
        session = sessions[("func", corner)]
        for clock in arguments.skew_clocks:
            flops = [sink["late"] for sink in session.sinks
                     if sink["clock"] == clock and sink["kind"] == "flop" and sink["late"] is not None]
            macros = sorted((sink["late"], sink["name"]) for sink in session.sinks
                            if sink["clock"] == clock and sink["kind"] == "macro" and sink["late"] is not None)
            if not flops or not macros:
                continue
            mean = statistics.fmean(flops)
            rows.append([corner, clock, "%.1f" % min(flops), "%.1f" % mean, "%.1f" % max(flops),
                         "%.1f" % macros[0][0], "%.1f" % macros[-1][0],
                         "%+.1f" % (macros[0][0] - mean), "%+.1f" % (macros[-1][0] - mean),
                         macros[-1][1]])
    print("Macro clock pins against the flops of their clock, late arrival without derates (ps):",
          file=text)
    table(["corner", "clock", "flop least", "flop mean", "flop largest", "macro least",
           "macro largest", "least - mean", "largest - mean", "latest macro pin"], rows, out=text)
    print("", file=text)

    # Worst paths at the macro pins
    rows = []
    for (mode, corner), session in sorted(sessions.items()):
        if mode != "func":
            continue
        for path in session.paths:
            launch = session.late(path["launch_pin"])
            capture = session.late(path["capture_pin"])
            skew = "%+.1f" % (capture - launch) if None not in (launch, capture) else "-"
            rows.append([corner, path["side"], path["pin"], path["check"], "%.1f" % path["slack"],
                         skew, path["start"], path["end"]])
    print("Worst paths into the macro inputs by checking pin, and out of the read data, with the", file=text)
    print("derates of the constraints; skew is the capture less the launch clock arrival without", file=text)
    print("derates (ps):", file=text)
    table(["corner", "side", "pin", "check", "slack", "skew", "start", "end"], rows, out=text)

    with open(arguments.report, "w") as report:
        report.write(text.getvalue())
    print(text.getvalue())

    # Figures
    if largest is not None:
        value, mode, corner, clock, entry = largest
        result.report("signoff_definition", "%.1f ps, %s %s %s, %s to %s, linked %s"
                      % (value, mode, corner, clock, entry["early_pin"], entry["late_pin"], entry["linked"]),
                      value)
    for (clock, group, definition), (value, corner, entry) in sorted(worst.items()):
        # The target is judged by the clock measurement, so these are figures.
        result.report("skew_%s_%s_%s" % (clock, group, definition),
                      "%.1f ps worst, at func_%s, %s the limit of %.0f"
                      % (value, corner, "over" if value > arguments.skew_limit else "within",
                         arguments.skew_limit), value)
    result.finish({"database": arguments.database,
                   "spreads": {"%s_%s" % key: {"%s_%s_%s" % name: entry
                                               for name, entry in session.spreads.items()}
                               for key, session in sessions.items()},
                   "paths": {"%s_%s" % key: session.paths for key, session in sessions.items()}})


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "pairs":
        pairs_main(sys.argv[2:])
    else:
        main()
