# ============================================================================
# spare_bad_layouts.py  Bad spare layouts written from a final DEF
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import spare_layout
from spare_layout import spare_parts


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def drop_connection(text, net, component, pin):
    """The DEF text with one pin taken off one net"""
    head = re.search(r"^\s*- %s \(.*?(?=\+|;)" % re.escape(net), text, re.M | re.S)
    entry = re.compile(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(component), re.escape(pin)))
    changed, count = entry.subn("", head.group(0), count=1)
    if count != 1:
        raise SystemExit("spare_bad_layouts: %s %s is not on %s" % (component, pin, net))
    return text[:head.start()] + changed + text[head.end():]


def add_connection(text, net, component, pin, section="NETS"):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M).end()
    head = re.compile(r"^\s*- %s " % re.escape(net), re.M).search(text, start)
    return text[:head.end()] + "( %s %s ) " % (component, pin) + text[head.end():]


def drop_components(text, names):
    count = int(re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M).group(1))
    for name in names:
        text, removed = re.subn(r"^\s*- %s \S+ [^;]*;\n" % re.escape(name), "", text, count=1, flags=re.M)
        if removed != 1:
            raise SystemExit("spare_bad_layouts: no component %s" % name)
        text = re.sub(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(name), "", text)
    return re.sub(r"^COMPONENTS\s+\d+\s*;", "COMPONENTS %d ;" % (count - len(names)), text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group-distance", type=float, required=True)
    parser.add_argument("--flop-masters", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the cases and their list")
    arguments = parser.parse_args()

    layout = spare_layout.load(arguments.def_path, arguments.lef)
    with open(arguments.def_path) as source:
        text = source.read()

    groups = {}
    for component in layout.components.values():
        parts = spare_parts(component.label) if layout.is_spare(component) else None
        if parts and component.center:
            groups.setdefault(parts[0], []).append(component)
    if not groups:
        raise SystemExit("spare_bad_layouts: %s holds no spare group" % arguments.def_path)
    centroids = {group: (sum(cell.center[0] for cell in cells) / len(cells),
                         sum(cell.center[1] for cell in cells) / len(cells))
                 for group, cells in groups.items()}
    functional = [component for component in layout.components.values()
                  if layout.is_standard(component) and not layout.is_tie(component)
                  and not layout.is_spare(component) and component.center]
    cases = []

    # Hole: every group whose centroid lies within reach of one function
    # cell goes. Its distance to the cells of any group left is then at
    # least that to the group's centroid, so it is out of reach.
    chosen = None
    for component in functional[::7]:
        near = [group for group, point in centroids.items()
                if manhattan(point, component.center) <= arguments.group_distance]
        if chosen is None or len(near) < len(chosen[1]):
            chosen = (component, near)
    cell, removed = chosen
    names = [member.name for group in removed for member in groups[group]]
    cases.append(("group_removed", drop_components(text, names),
                  "FAIL  group_distance", "%s removed around %s" % (" ".join(sorted(removed)), cell.label)))

    # A spare gate's input taken off its tie
    gate = next(component for group in sorted(groups) for component in groups[group]
                if not layout.is_tie(component)
                and not any(re.fullmatch(pattern.replace("*", ".*"), component.master.name)
                            for pattern in arguments.flop_masters))
    pin = gate.master.pins_of("INPUT")[0]
    tie_net = layout.net_of[(gate.name, pin)]
    untied = drop_connection(text, tie_net, gate.name, pin)
    ground = next(name for name, net in layout.supplies.items() if net.use == "GROUND")
    cases.append(("input_on_rail", add_connection(untied, ground, gate.name, pin, "SPECIALNETS"),
                  "%s/%s on rail %s" % (gate.label, pin, ground), "%s/%s moved to %s" % (gate.label, pin, ground)))
    cases.append(("input_floating", untied, "%s/%s floating" % (gate.label, pin),
                  "%s/%s taken off %s" % (gate.label, pin, tie_net)))

    # A spare flop clocked from its group's tie
    flop = next(component for group in sorted(groups) for component in groups[group]
                if any(re.fullmatch(pattern.replace("*", ".*"), component.master.name)
                       for pattern in arguments.flop_masters))
    clock_pin = flop.master.clock_pin()
    clock_net = layout.net_of[(flop.name, clock_pin)]
    data_pin = next(pin for pin in flop.master.pins_of("INPUT") if pin != clock_pin)
    moved = add_connection(drop_connection(text, clock_net, flop.name, clock_pin),
                           layout.net_of[(flop.name, data_pin)], flop.name, clock_pin)
    cases.append(("flop_clock_off_tree", moved, "%s has no functional clock" % flop.label,
                  "%s/%s moved from %s to the net of %s" % (flop.label, clock_pin, layout.nets[clock_net].label, data_pin)))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "cases.txt"), "w") as listing:
        for name, case_text, symptom, plant in cases:
            with open(os.path.join(arguments.out, name + ".def"), "w") as case:
                case.write(case_text)
            listing.write("%s\t%s\n" % (name, symptom))
            print("%-20s %s" % (name, plant))


if __name__ == "__main__":
    main()
