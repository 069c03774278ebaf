# ============================================================================
# clock_skew.py  Skew, insertion delay and port-register spread by corner
# ============================================================================

import argparse
import statistics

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

    # Insertion delay is reported as a distance, since no tolerance is given.
    typical = "%s_%s" % (arguments.insertion_mode, arguments.insertion_corner)
    for domain in arguments.skew_clocks:
        figures = records.get(typical, {}).get("domains", {}).get(domain)
        if figures is None:
            result.fail("no insertion delay of %s at %s" % (domain, typical))
            continue
        distance = figures["mean"] - arguments.insertion
        result.report("insertion_%s" % domain,
                      "%.1f ps mean at %s, %+.1f ps from %.0f" % (figures["mean"], typical, distance,
                                                                  arguments.insertion),
                      distance)

    result.finish({"database": arguments.database, "sessions": records,
                   "parasitics": {key: record["parasitics"] for key, record in records.items()}})


if __name__ == "__main__":
    main()
