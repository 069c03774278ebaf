# ============================================================================
# hold_buffers.py  Hold buffer and delay cell area by cause
# ============================================================================

import argparse
import io
import os

from measure_report import Measurement, table

CAUSES = [
    ("cross_domain", "cross-domain"),
    ("macro_pin", "macro pin"),
    ("scan", "scan"),
    ("other", "other"),
]

# The order in which the causes are tried, each with the condition that a
# cell must meet to take it
RULE = [
    ("macro_pin", "it reaches an input pin of a bank macro"),
    ("scan", "it reaches the scan input (SI) of a flop, or a lockup latch"),
    ("cross_domain", "a register behind it and a register it reaches have different clocks among %s"),
    ("other", "none of the above"),
]


def read_cells(path):
    cells = []
    standard = None
    excluded = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "cells":
                    standard = (int(fields[1]), float(fields[2]))
                elif fields[0] == "excluded":
                    excluded[fields[1]] = int(fields[2])
                elif fields[0] == "hold":
                    name, master, area, cause = fields[1:5]
                    if cause not in [key for key, _ in CAUSES]:
                        raise ValueError("unknown cause %r" % cause)
                    cells.append({"name": name, "master": master, "area": float(area),
                                  "cause": cause, "detail": fields[5] if len(fields) > 5 else ""})
                else:
                    raise ValueError("unknown record %r" % fields[0])
            except (ValueError, IndexError) as error:
                raise ValueError("%s:%d: unreadable line (%s)" % (path, number, error))
    if standard is None or standard[1] <= 0:
        raise ValueError("%s gives no standard-cell area" % path)
    return cells, standard, excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="record of the hold cell session")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--names", required=True, help="instance name patterns of hold repair")
    parser.add_argument("--masters", required=True, help="delay cell master patterns")
    parser.add_argument("--cross-clocks", nargs="+", required=True, help="clocks whose crossings count")
    parser.add_argument("--generator", required=True, help="make command that writes the report")
    parser.add_argument("--run-name", help="run that built the layout, named in the report")
    arguments = parser.parse_args()

    result = Measurement("hold_buffers", arguments.out)
    try:
        cells, (standard_count, standard_area), excluded = read_cells(arguments.cells)
    except (OSError, ValueError) as error:
        result.fail(str(error))
        result.finish({"database": arguments.database})
        return

    # Area by cause and by master
    rows = []
    by_cause = {}
    for key, label in CAUSES:
        members = [cell for cell in cells if cell["cause"] == key]
        area = sum(cell["area"] for cell in members)
        by_cause[key] = {"cells": len(members), "area_um2": area,
                         "share_pct": 100.0 * area / standard_area}
        rows.append([label, len(members), "%.2f" % area, "%.2f" % by_cause[key]["share_pct"]])
    total_area = sum(cell["area"] for cell in cells)
    share = 100.0 * total_area / standard_area
    rows.append(["all", len(cells), "%.2f" % total_area, "%.2f" % share])

    masters = {}
    for cell in cells:
        entry = masters.setdefault(cell["master"], [0, 0.0])
        entry[0] += 1
        entry[1] += cell["area"]
    master_rows = [[master, count, "%.2f" % area] for master, (count, area) in sorted(masters.items())]

    # Readable report
    labels = dict(CAUSES)
    name = os.path.basename(arguments.report)
    ruler = "=" * 76
    text = io.StringIO()
    print("# %s\n# %s  Hold buffer and delay cell area by cause\n# %s" % (ruler, name, ruler), file=text)
    print("", file=text)
    print("Written by scripts/hold_buffers.py from the record of scripts/hold_cells.tcl,", file=text)
    print("through %s." % arguments.generator, file=text)
    if arguments.run_name:
        print("Run: %s, layout %s." % (arguments.run_name, os.path.basename(arguments.database)), file=text)
    else:
        print("Layout: %s" % arguments.database, file=text)
    print("Standard cells: %d cells, %.2f um2. Not counted, by LEF class: %s."
          % (standard_count, standard_area,
             ", ".join("%s %d" % item for item in sorted(excluded.items())) or "none found"), file=text)
    print("", file=text)
    print("Area by cause, against the limit of %.0f%% of standard-cell area:" % arguments.limit_pct, file=text)
    table(["cause", "cells", "area um2", "% of cell area"], rows, out=text)
    print("", file=text)
    if master_rows:
        print("Area by cell:", file=text)
        table(["master", "cells", "area um2"], master_rows, out=text)
    else:
        print("The layout holds no hold buffer or delay cell.", file=text)
    print("", file=text)
    print("Result: %.2f%% of standard-cell area, %s the limit of %.0f%%."
          % (share, "within" if share <= arguments.limit_pct else "over", arguments.limit_pct), file=text)
    print("", file=text)
    print("A hold cell is an instance that hold repair names %s, or any instance of a delay" % arguments.names,
          file=text)
    print("cell (%s). Its paths are traced in the functional constraints, forward to the" % arguments.masters,
          file=text)
    print("register and macro pins that it reaches and back to the registers that launch them.", file=text)
    print("The cell takes the first cause whose condition it meets:", file=text)
    clocks = ", ".join(arguments.cross_clocks)
    rule_rows = [[str(index), labels[key], condition.replace("%s", clocks)]
                 for index, (key, condition) in enumerate(RULE, 1)]
    table(["order", "cause", "condition"], rule_rows, out=text)

    with open(arguments.report, "w") as report:
        report.write(text.getvalue())
    print(text.getvalue())

    for key, label in CAUSES:
        result.report("hold_%s" % key, "%d cells, %.2f um2, %.2f %% of standard-cell area"
                      % (by_cause[key]["cells"], by_cause[key]["area_um2"], by_cause[key]["share_pct"]),
                      by_cause[key]["area_um2"])
    result.judge("hold_area_share", share <= arguments.limit_pct,
                 "%.2f %% of %.1f um2 (%d cells, %.2f um2; limit %.0f %%)"
                 % (share, standard_area, len(cells), total_area, arguments.limit_pct),
                 share, arguments.limit_pct)
    result.finish({"database": arguments.database, "report": arguments.report,
                   "standard_cells": standard_count, "standard_area_um2": standard_area,
                   "excluded": excluded, "causes": by_cause,
                   "cells": cells})


if __name__ == "__main__":
    main()
