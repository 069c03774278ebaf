#!/usr/bin/env python3
# ============================================================================
# changed_nets.py  Nets whose wiring differs between two layouts
# ============================================================================
"""Compare the regular wiring of every net in two DEF files of one design
and list the nets that were added, removed or routed differently. Special
nets are left out."""

import argparse
import re
import sys


def wire_length(wiring):
    """Manhattan length of the routed segments, in DEF units"""
    length = 0
    previous = None
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            close = tokens.index(")", index)
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
            continue
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "VIRTUAL"):
            previous = None
            if token == "RECT":
                # A patch is one box of four offsets, not a wire
                index = tokens.index(")", index) + 1
                continue
        index += 1
    return length


def read_nets(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    read_nets.units = int(units.group(1))
    start = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise SystemExit(f"{path}: cannot read net statement '{statement[:60]}'")
        words = statement[1:].split(None, 1)
        name = words[0]
        body = words[1] if len(words) > 1 else ""
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        wiring = " ".join(body[routed.start():].split()) if routed else ""
        pins = " ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", body[:routed.start()] if routed else body)))
        nets[name] = (wiring, pins)
    if len(nets) != int(start.group(1)):
        raise SystemExit(f"{path}: {len(nets)} nets read, {start.group(1)} declared")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rewired = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    reconnected = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    unrouted = sorted(name for name in final if not final[name][0] and start.get(name, ("x",))[0])

    with open(args.out, "w") as handle:
        for label, names in (("added", added), ("removed", removed), ("rewired", rewired),
                             ("reconnected", reconnected), ("unrouted", unrouted)):
            for name in names:
                wiring = final[name][0] if name in final else ""
                handle.write(f"{label}\t{name}\t{wire_length(wiring) / read_nets.units:.2f}\n")
    untouched = sorted(set(rewired) - set(reconnected))
    print(f"nets added {len(added)}, removed {len(removed)}, wiring changed {len(rewired)} "
          f"(pins changed {len(reconnected)}, neighbours {len(untouched)}), unrouted {len(unrouted)}")
    print(f"nets rerouted: {len(added) + len(rewired)}")
    if removed or unrouted:
        sys.exit(1)


if __name__ == "__main__":
    main()
