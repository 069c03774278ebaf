# ============================================================================
# clock_slew.py  Clock tree slew against the clock-path transition limit
# ============================================================================

import argparse

from clock_sessions import read_sessions
from measure_report import Measurement, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the clock tree records")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    result = Measurement("clock_slew", arguments.out)
    sessions = read_sessions(arguments.sessions, arguments.modes, arguments.corners,
                             arguments.database, result)
    limited = any(session.limits for session in sessions)

    rows = []
    records = {}
    for session in sessions:
        key = "%s_%s" % (session.mode, session.corner)

        # Limit of each clock, the tightest where several name it
        limits = {}
        for entry in session.limits:
            if not entry["clocks"]:
                result.fail("%s: a clock-path transition limit names no clock" % key)
            for clock in entry["clocks"]:
                limits[clock] = min(entry["value"], limits.get(clock, entry["value"]))

        # Pins that carry a clock in this mode
        clocked = [pin for pin in session.tree if pin["clocks"]]
        if not clocked:
            result.fail("%s: no pin of the clock tree carries a clock" % key)
            continue
        unknown = [pin["name"] for pin in clocked if pin["slew"] is None]
        if unknown:
            result.fail("%s: %d clock tree pins have no slew, first %s" % (key, len(unknown), unknown[0]))
            continue

        over = []
        for pin in clocked:
            bounds = [limits[clock] for clock in pin["clocks"] if clock in limits]
            pin["limit"] = min(bounds) if bounds else None
            if pin["limit"] is not None and pin["slew"] > pin["limit"]:
                over.append(pin)
        worst = max(clocked, key=lambda pin: pin["slew"])
        judged = [pin for pin in clocked if pin["limit"] is not None]
        records[key] = {"parasitics": session.parasitics, "pins": len(clocked), "judged": len(judged),
                        "limits": limits, "worst_slew": worst["slew"], "worst_pin": worst["name"],
                        "over": [{"pin": pin["name"], "slew": pin["slew"], "limit": pin["limit"]}
                                 for pin in sorted(over, key=lambda pin: -pin["slew"])]}
        rows.append([session.corner, session.mode, len(clocked), len(judged),
                     "%.1f" % worst["slew"], worst["name"],
                     ",".join("%s %g" % item for item in sorted(limits.items())) or "none", len(over)])

        if session.limits:
            if not judged:
                result.fail("%s: the limit covers no pin of the tree" % key)
                continue
            text = "%d of %d pins over" % (len(over), len(judged))
            if over:
                first = max(over, key=lambda pin: pin["slew"] - pin["limit"])
                text += ", worst %s %.1f ps (limit %g)" % (first["name"], first["slew"], first["limit"])
            else:
                text += ", worst %.1f ps at %s" % (worst["slew"], worst["name"])
            result.judge("slew_%s" % key, not over, text, worst["slew"])
        elif limited:
            result.report("slew_%s" % key, "no clock-path limit in this mode, worst %.1f ps at %s"
                          % (worst["slew"], worst["name"]), worst["slew"])

    print()
    print("Clock tree pins and their slew, rise or fall, late (ps):")
    table(["corner", "mode", "pins", "judged", "worst", "at", "limit", "over"], rows)
    print()

    if not limited:
        result.report("clock_path_limit", "no constraint sets set_max_transition -clock_path, "
                      "so no slew is judged; the worst figures stand above")
    result.finish({"database": arguments.database, "sessions": records}, applicable=limited)


if __name__ == "__main__":
    main()
