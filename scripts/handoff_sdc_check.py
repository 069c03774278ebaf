# ============================================================================
# handoff_sdc_check.py  Hand-off constraints against sign-off's slack
# ============================================================================

import argparse
import hashlib
import json
import os
import sys


def fail(message):
    print("HANDOFF SDC FAIL: %s" % message)
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read the sign-off report %s (%s)" % (path, error))


def layout(arguments):
    report = read_report(arguments.report)
    digest = hashlib.sha256()
    try:
        with open(arguments.layout, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail("cannot read the layout %s (%s)" % (arguments.layout, error))
    layout_hash = digest.hexdigest()

    signed = {name: value for name, value in report.get("inputs", {}).items()
              if name.endswith(".def")}
    if not signed:
        fail("the sign-off report lists no layout")
    if layout_hash not in signed.values():
        fail("%s (sha256 %s) is not the layout of the sign-off report, which timed %s"
             % (arguments.layout, layout_hash[:12],
                ", ".join("%s %s" % (name, value[:12]) for name, value in signed.items())))

    with open(arguments.out, "w") as handle:
        handle.write(layout_hash[:12] + "\n")
    print("hand-off constraints: layout %s is the one signed off (%s)"
          % (arguments.layout, layout_hash[:12]))


def read_result(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                fail("unreadable line in %s: %r" % (path, line))
            figures[words[0]] = float(words[1])
    return figures


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


# The first line at which the constraints differ, or None
def first_difference(written, signed):
    for number, (ours, theirs) in enumerate(zip(written, signed), 1):
        if ours != theirs:
            return "line %d: %r against %r" % (number, ours, theirs)
    if len(written) != len(signed):
        return "%d lines against %d" % (len(written), len(signed))
    return None


def compare(arguments):
    report = read_report(arguments.report)
    signed = report.get("figures", {})

    rows = []
    constraints = []
    missing = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.results, "%s_%s.txt" % (mode, corner))
            if not os.path.isfile(path):
                missing.append(path)
                continue
            written = os.path.join(arguments.results, "%s_%s.sdc" % (mode, corner))
            recorded = os.path.join(arguments.signoff, "timing", mode, corner, "effective.sdc")
            for needed in (written, recorded):
                if not os.path.isfile(needed):
                    missing.append(needed)
            if os.path.isfile(written) and os.path.isfile(recorded):
                constraints.append(("%s %s" % (mode, corner),
                                    first_difference(read_lines(written), read_lines(recorded))))
            result = read_result(path)
            for kind in ("setup", "hold"):
                name = "%s_slack_%s_%s_ns" % (kind, mode, corner)
                if name not in signed:
                    missing.append("sign-off figure " + name)
                    continue
                if kind + "_ns" not in result:
                    missing.append("%s in %s" % (kind, path))
                    continue
                reference = signed[name] * 1000
                measured = result[kind + "_ns"] * 1000
                rows.append((kind, mode, corner, reference, measured, measured - reference))

    print("%-18s %14s %14s %12s" % ("Figure", "Sign-off (ps)", "Hand-off (ps)", "Apart (ps)"))
    failed = 0
    for kind, mode, corner, reference, measured, apart in rows:
        state = "PASS" if abs(apart) <= arguments.tolerance_ps else "FAIL"
        failed += state == "FAIL"
        print("%s  %-18s %+14.3f %+14.3f %+12.3f"
              % (state, "%s %s %s" % (kind, mode, corner), reference, measured, apart))
    for key, difference in constraints:
        failed += difference is not None
        print("%s  constraints %-8s %s" % ("PASS" if difference is None else "FAIL", key,
                                          difference or "as sign-off's session held them"))

    if missing:
        fail("missing %s" % ", ".join(missing))
    if failed:
        fail("%d of %d figures and constraint sets stand apart from sign-off"
             % (failed, len(rows) + len(constraints)))
    print("HANDOFF SDC PASS: %d figures within %g ps of sign-off, %d constraint sets as it held them"
          % (len(rows), arguments.tolerance_ps, len(constraints)))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    matched = steps.add_parser("layout", help="the layout must be the one signed off")
    matched.add_argument("--report", required=True)
    matched.add_argument("--layout", required=True)
    matched.add_argument("--out", required=True)

    compared = steps.add_parser("compare", help="worst slack against sign-off's")
    compared.add_argument("--report", required=True)
    compared.add_argument("--signoff", required=True, help="sign-off run folder")
    compared.add_argument("--results", required=True)
    compared.add_argument("--modes", nargs="+", required=True)
    compared.add_argument("--corners", nargs="+", required=True)
    compared.add_argument("--tolerance-ps", type=float, required=True)

    arguments = parser.parse_args()
    if arguments.step == "layout":
        layout(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
