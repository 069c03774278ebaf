#!/usr/bin/env python3
# ============================================================================
# handoff_timing_planted.py  Planted view fails on its moved arc alone
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--good", required=True, help="timing check result on the delivered views")
parser.add_argument("--planted", required=True, help="timing check result on the planted slow view")
parser.add_argument("--view", default="slow")
parser.add_argument("--check", required=True, help="port and check that was moved, such as 'out0_ready hold'")
parser.add_argument("--signoff-figure", choices=("yes", "no"), required=True,
                    help="whether sign-off's records hold a figure for the moved check")
args = parser.parse_args()


def view_of(path):
    try:
        views = json.load(open(path))["views"]
        return views[args.view]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"planted: no {args.view} view in {path} ({error})")


good, planted = view_of(args.good), view_of(args.planted)
rows = {f"{row['port']} {row['check']}": row for row in good["checks"]}
if args.check not in rows:
    sys.exit(f"planted: {args.check} is not among the compared checks")

# The moved check must pass on the delivered view, or the case shows nothing.
if args.check in good["over_checks"]:
    sys.exit(f"planted: {args.check} already fails on the delivered view")
has_figure = rows[args.check]["signoff_ps"] is not None
if has_figure != (args.signoff_figure == "yes"):
    sys.exit(f"planted: sign-off's records {'hold' if has_figure else 'hold no'} a figure for {args.check}")

expected = sorted(set(good["over_checks"]) | {args.check})
if sorted(planted["over_checks"]) != expected:
    extra = sorted(set(planted["over_checks"]) ^ set(expected))
    sys.exit(f"planted: failing checks differ from the delivered view's and the moved one: {extra[:5]}")
print(f"planted: {args.check} fails alone beside the {len(good['over_checks'])} checks that fail on the "
      f"delivered {args.view} view")
