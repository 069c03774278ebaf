# ============================================================================
# cell_usage.py  Core utilization and SLVT share of a layout
# ============================================================================

import argparse
import gzip
import re

from measure_report import Measurement, table

EXCLUDED_CLASSES = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "tap"}

# Threshold flavour by the kit's suffix of a cell name
FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def read_lef(path, masters, sites):
    """Class and size of each macro, and the size of each site"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not kind or not size:
            raise ValueError("%s: macro %s has no class or size" % (path, match.group(1)))
        masters[match.group(1)] = (" ".join(kind.group(1).split()),
                                   float(size.group(1)) * float(size.group(2)))


def read_def(path):
    """Distance units, rows and placed components of a DEF"""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("%s has no distance units" % path)
    rows = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)),
             int(match.group(5)), int(match.group(6)), int(match.group(7)))
            for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+"
                                     r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError("%s: unreadable component %r" % (path, statement.strip()[:60]))
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise ValueError("%s: %d components read, %s declared" % (path, len(components), section.group(1)))
    return int(units.group(1)), rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slvt-suffix", required=True)
    parser.add_argument("--slvt-limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    result = Measurement("cell_usage", arguments.out)
    masters = {}
    sites = {}
    try:
        for path in arguments.lef:
            read_lef(path, masters, sites)
        units, rows, components = read_def(arguments.def_path)
    except (OSError, ValueError) as error:
        result.fail(str(error))
        result.finish({"database": arguments.def_path})
        return

    # Core: the box around every row
    if not rows:
        result.fail("%s has no rows" % arguments.def_path)
        result.finish({"database": arguments.def_path})
        return
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            result.fail("site %s is in no LEF" % site)
            result.finish({"database": arguments.def_path})
            return
        width = (count_x - 1) * step_x / units + sites[site][0] if count_x > 1 else sites[site][0]
        height = (count_y - 1) * step_y / units + sites[site][1] if count_y > 1 else sites[site][1]
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Cells by kind
    standard = {"count": 0, "area": 0.0}
    slvt = {"count": 0, "area": 0.0}
    flavours = dict((label, {"count": 0, "area": 0.0}) for suffix, label in FLAVOURS)
    flavours["other"] = {"count": 0, "area": 0.0}
    macros = {"count": 0, "area": 0.0}
    excluded = {}
    unknown = set()
    for name, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        if kind in EXCLUDED_CLASSES:
            entry = excluded.setdefault(EXCLUDED_CLASSES[kind], {"count": 0, "area": 0.0})
        elif kind.startswith("BLOCK"):
            entry = macros
        elif kind.startswith("CORE"):
            entry = standard
            if master.endswith(arguments.slvt_suffix):
                slvt["count"] += 1
                slvt["area"] += area
            label = next((label for suffix, label in FLAVOURS if master.endswith(suffix)), "other")
            flavours[label]["count"] += 1
            flavours[label]["area"] += area
        else:
            result.fail("%s (%s) has class %s, neither a standard cell nor a macro" % (name, master, kind))
            continue
        entry["count"] += 1
        entry["area"] += area
    if unknown:
        result.fail("%d masters are in no LEF given, first %s" % (len(unknown), sorted(unknown)[0]))
    if not standard["count"]:
        result.fail("no standard cell in %s" % arguments.def_path)
        result.finish({"database": arguments.def_path})
        return

    free_area = core_area - macros["area"]
    utilization = 100.0 * (standard["area"] + macros["area"]) / core_area
    density = 100.0 * standard["area"] / free_area
    slvt_share = 100.0 * slvt["count"] / standard["count"]
    slvt_area_share = 100.0 * slvt["area"] / standard["area"]

    print("Cells of %s:" % arguments.def_path)
    rows_out = [["standard cells", standard["count"], "%.2f" % standard["area"]],
                ["  of them SLVT", slvt["count"], "%.2f" % slvt["area"]],
                ["macros", macros["count"], "%.2f" % macros["area"]]]
    for label in sorted(excluded):
        rows_out.append([label + " (excluded)", excluded[label]["count"], "%.2f" % excluded[label]["area"]])
    rows_out.append(["core", "", "%.2f" % core_area])
    rows_out.append(["free (core less macros)", "", "%.2f" % free_area])
    table(["kind", "cells", "area um2"], rows_out)
    print()

    print("Standard cells by threshold flavour:")
    flavour_rows = []
    for label in [label for suffix, label in FLAVOURS] + ["other"]:
        entry = flavours[label]
        flavour_rows.append([label, entry["count"], "%.1f %%" % (100.0 * entry["count"] / standard["count"]),
                             "%.2f" % entry["area"], "%.1f %%" % (100.0 * entry["area"] / standard["area"])])
    table(["flavour", "cells", "share", "area um2", "share"], flavour_rows)
    print()

    result.report("utilization_core", "%.2f %% (standard cells and macros over the core, %.1f um2)"
                  % (utilization, core_area), utilization)
    result.report("utilization_free", "%.2f %% (standard cells over the core less macros, %.1f um2)"
                  % (density, free_area), density)
    result.report("slvt_area_share", "%.2f %% of standard-cell area" % slvt_area_share, slvt_area_share)
    result.judge("slvt_share", slvt_share <= arguments.slvt_limit_pct,
                 "%.2f %% (%d of %d standard cells, fill, decap and taps excluded; limit %.0f %%)"
                 % (slvt_share, slvt["count"], standard["count"], arguments.slvt_limit_pct),
                 slvt_share, arguments.slvt_limit_pct)
    result.finish({"database": arguments.def_path, "core_um": core, "core_area_um2": core_area,
                   "free_area_um2": free_area, "standard": standard, "slvt": slvt, "flavours": flavours,
                   "macros": macros, "excluded": excluded})


if __name__ == "__main__":
    main()
