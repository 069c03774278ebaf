# ============================================================================
# spare_report.py  Spare cell list of a final layout for chip integration
# ============================================================================

import argparse
import csv
import fnmatch
import os
import sys

import spare_layout
from spare_layout import LayoutError, spare_parts

COLUMNS = ["cell", "master", "x_um", "y_um", "orientation", "group", "function",
           "inputs", "clock", "leaf_clock_net", "clock_gate", "use"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="functional clock ports")
    parser.add_argument("--test-clock", required=True)
    parser.add_argument("--flop-masters", nargs="+", required=True)
    parser.add_argument("--generator", required=True, help="make command that writes the report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        layout = spare_layout.load(arguments.def_path, arguments.lef)
    except (OSError, LayoutError) as error:
        sys.exit("SPARE REPORT FAIL: %s" % error)

    rows = []
    problems = []
    for component in sorted(layout.components.values(), key=lambda item: item.label):
        if not layout.is_spare(component):
            continue
        parts = spare_parts(component.label)
        if parts is None:
            problems.append("%s is not named spare_gNN_<function>[_<index>]" % component.label)
            continue
        if component.x is None:
            problems.append("%s is not placed" % component.label)
            continue

        # Tie net of each input
        inputs = []
        clock_pin = component.master.clock_pin()
        is_flop = any(fnmatch.fnmatch(component.master.name, pattern) for pattern in arguments.flop_masters)
        for pin in component.master.pins_of("INPUT"):
            if is_flop and pin == clock_pin:
                continue
            net = layout.net_of.get((component.name, pin))
            driver = layout.driver(net) if net else None
            source = layout.components[driver[0]].label if driver and driver[0] != "PIN" else "-"
            inputs.append("%s:%s" % (pin, source))

        clock = leaf = gate = ""
        if is_flop:
            net, port, gates, reason = spare_layout.flop_clock(layout, component, arguments.test_clock)
            if port not in arguments.clocks:
                problems.append("%s: no functional clock (%s)" % (component.label, reason))
                continue
            clock = port
            leaf = layout.nets[net].label
            gate = gates[0] if gates else "none"
        # A used spare drives a net with loads; the column names the net and
        # its loads, so that the next change knows what the cell now does
        drives = []
        for pin in [] if layout.is_tie(component) else component.master.pins_of("OUTPUT"):
            net = layout.net_of.get((component.name, pin))
            if net is None:
                continue
            loads = ["%s/%s" % (spare_layout.display(name), other) for name, other in layout.loads(net)]
            loads += layout.nets[net].ports
            if loads:
                drives.append("%s:%s -> %s" % (pin, layout.nets[net].label, " ".join(sorted(loads))))
        rows.append([component.label, component.master.name,
                     "%.3f" % (component.x / layout.units), "%.3f" % (component.y / layout.units),
                     component.orient, parts[0], parts[1], " ".join(inputs), clock, leaf, gate,
                     "used, drives " + "; ".join(drives) if drives else
                     "tie" if layout.is_tie(component) else "spare"])

    if problems:
        for problem in problems:
            print("  %s" % problem)
        sys.exit("SPARE REPORT FAIL: %d spare cells cannot be listed" % len(problems))
    if not rows:
        sys.exit("SPARE REPORT FAIL: %s holds no spare cell" % arguments.def_path)

    groups = sorted({row[5] for row in rows})
    flops = [row for row in rows if row[8]]
    name = os.path.basename(arguments.out)
    with open(arguments.out + ".tmp", "w", newline="") as out:
        out.write("# %s  Spare cells of %s, written by scripts/spare_report.py through %s\n"
                  % (name, os.path.basename(arguments.def_path), arguments.generator))
        out.write("# Location: placement origin (lower left of the placed cell) in um. Inputs: each input pin "
                  "and the cell that drives it (a tie while unused). Clock gate: the nearest clock gate upstream "
                  "of the leaf net. Use: spare, tie, or the nets and loads that a used cell drives.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(arguments.out + ".tmp", arguments.out)
    by_clock = {}
    for row in flops:
        by_clock[row[8]] = by_clock.get(row[8], 0) + 1
    used = sum(1 for row in rows if row[11].startswith("used"))
    print("spare report: %d cells in %d groups, %d flops (%s), %d used, in %s"
          % (len(rows), len(groups), len(flops),
             ", ".join("%s %d" % item for item in sorted(by_clock.items())), used, arguments.out))


if __name__ == "__main__":
    main()
