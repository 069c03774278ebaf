# ============================================================================
# measure_report.py  Result lines, tables and figure files for measurements
# ============================================================================

import json
import os
import sys


class Measurement:
    """Figures of one measurement, judged one line each"""

    def __init__(self, name, out_path):
        self.name = name
        self.out_path = out_path
        self.failures = 0
        self.figures = {}
        self.notes = []

    def judge(self, figure, ok, text, value=None, limit=None):
        print("%s  %-28s %s" % ("PASS" if ok else "FAIL", figure, text))
        if not ok:
            self.failures += 1
        self.figures[figure] = {"value": value, "limit": limit, "pass": bool(ok), "text": text}

    def report(self, figure, text, value=None):
        print("INFO  %-28s %s" % (figure, text))
        self.figures[figure] = {"value": value, "pass": None, "text": text}

    def fail(self, reason):
        print("FAIL  %-28s %s" % ("input", reason))
        self.failures += 1
        self.notes.append(reason)

    def finish(self, extra=None, applicable=True):
        verdict = "fail" if self.failures else "pass" if applicable else "not applicable"
        record = {
            "measurement": self.name,
            "verdict": verdict,
            "failures": self.failures,
            "figures": self.figures,
            "notes": self.notes,
        }
        record.update(extra or {})
        os.makedirs(os.path.dirname(self.out_path) or ".", exist_ok=True)
        with open(self.out_path, "w") as out:
            json.dump(record, out, indent=1, sort_keys=True)
        print("%s: %s, %d failed, figures in %s"
              % (self.name, verdict.upper(), self.failures, self.out_path))
        sys.exit(1 if self.failures else 0)


def table(headings, rows, out=sys.stdout):
    """Columns sized to their widest entry, text left and numbers right"""
    cells = [[str(value) for value in row] for row in [headings] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    lines = []
    for index, row in enumerate(cells):
        parts = []
        for column, value in enumerate(row):
            numeric = index > 0 and _is_number(value)
            parts.append(value.rjust(widths[column]) if numeric else value.ljust(widths[column]))
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    text = "\n".join(lines)
    print(text, file=out)
    return text


def _is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True
