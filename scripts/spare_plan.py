# ============================================================================
# spare_plan.py  Sites, mix and clocks of the spare cell groups
# ============================================================================

import argparse
import fnmatch
import gzip
import json
import math
import os
import re
import sys

import numpy

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Each input is tied to the value that leaves the gate usable with fewer
# inputs: AND-type inputs high, OR-type inputs low, so an ECO rewires only
# the pins that it uses.
GROUP_GATES = [
    ("inv",   "INVx2_ASAP7_75t_R",   {"A": "lo"}),
    ("inv",   "INVx2_ASAP7_75t_R",   {"A": "lo"}),
    ("nand2", "NAND2x1_ASAP7_75t_R", {"A": "hi", "B": "hi"}),
    ("nand2", "NAND2x1_ASAP7_75t_R", {"A": "hi", "B": "hi"}),
    ("nor2",  "NOR2x1_ASAP7_75t_R",  {"A": "lo", "B": "lo"}),
    ("nor2",  "NOR2x1_ASAP7_75t_R",  {"A": "lo", "B": "lo"}),
    ("aoi22", "AOI22x1_ASAP7_75t_R", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
    ("oai22", "OAI22x1_ASAP7_75t_R", {"A1": "hi", "A2": "hi", "B1": "hi", "B2": "hi"}),
    ("ao22",  "AO22x1_ASAP7_75t_R",  {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
    ("xnor2", "XNOR2x1_ASAP7_75t_R", {"A": "lo", "B": "lo"}),
    ("buf",   "BUFx4_ASAP7_75t_R",   {"A": "lo"}),
]
FLOP   = ("flop", "DFFHQNx1_ASAP7_75t_R", {"D": "lo"})
TIE_LO = "TIELOx1_ASAP7_75t_R"
TIE_HI = "TIEHIx1_ASAP7_75t_R"

SPACER_CLASSES = {"CORE SPACER"}
NOT_FUNCTION   = {"CORE SPACER", "CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW", "BLOCK"}


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    design = {"rows": [], "cells": {}, "nets": {}, "regions": [], "dbu": 1000}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["dbu"] = int(words[3])
            elif head == "DIEAREA":
                design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif head == "ROW":
                design["rows"].append({"y": int(words[4]), "x": int(words[3]), "orient": words[5],
                                       "count": int(words[7]), "step": int(words[11])})
            elif head in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
                section = head
            elif head == "END":
                section = None
            elif section == "REGIONS" and head == "-":
                values = [int(value) for value in re.findall(r"-?\d+", line.split(None, 2)[2])]
                design["regions"].append(values[:4])
            elif section == "COMPONENTS" and head == "-":
                match = re.search(r"\+ (PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    design["cells"][unescape(words[1])] = {
                        "master": words[2], "x": int(match.group(2)), "y": int(match.group(3)),
                        "orient": match.group(4)}
            elif section == "NETS":
                if head == "-":
                    net = unescape(words[1])
                    design["nets"][net] = []
                if net is not None and not head.startswith("+") and head != "NEW":
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if not inst.lstrip("-").isdigit() and inst != "*":
                            design["nets"][net].append((unescape(inst), pin))
                if head.startswith("+") or head == "NEW" or line.rstrip().endswith(";"):
                    net = None
    return design


def read_tsv(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        for line in source:
            yield line.rstrip("\n").split("\t")


# ----------------------------------------------------------------------------
# Layout model
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, design, masters, halo):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]
        self.cells = design["cells"]
        self.site = design["rows"][0]["step"]
        self.height = None

        self.centre = {}
        for name, cell in self.cells.items():
            master = masters[cell["master"]]
            width = round(master["width"] * self.dbu)
            height = round(master["height"] * self.dbu)
            cell["width"] = width
            cell["class"] = master["class"]
            self.centre[name] = ((cell["x"] + width / 2.0) / self.dbu, (cell["y"] + height / 2.0) / self.dbu)
            if master["class"] == "CORE" and self.height is None:
                self.height = height

        # Free spans: runs of fill and decap in each row, away from macro halos
        keepouts = []
        for cell in self.cells.values():
            if cell["class"] == "BLOCK":
                master = masters[cell["master"]]
                keepouts.append((cell["x"] - halo[0] * self.dbu, cell["y"] - halo[1] * self.dbu,
                                 cell["x"] + (master["width"] + halo[0]) * self.dbu,
                                 cell["y"] + (master["height"] + halo[1]) * self.dbu))
        rows = {row["y"]: row for row in design["rows"]}
        by_row = {}
        for cell in self.cells.values():
            if cell["class"] in SPACER_CLASSES:
                by_row.setdefault(cell["y"], []).append((cell["x"], cell["x"] + cell["width"]))
        self.spans = []
        for y, pieces in by_row.items():
            pieces.sort()
            start, end = pieces[0]
            merged = []
            for left, right in pieces[1:]:
                if left == end:
                    end = right
                else:
                    merged.append((start, end))
                    start, end = left, right
            merged.append((start, end))
            # A cell must lie wholly inside a unit region or wholly outside
            # it: rows that a region's edge crosses lose the region's width,
            # and rows inside it are cut at its sides.
            boxes = list(keepouts)
            for lx, ly, ux, uy in design["regions"]:
                if ly <= y and y + self.height <= uy:
                    boxes += [(lx, ly, lx, uy), (ux, ly, ux, uy)]
                elif ly < y + self.height and y < uy:
                    boxes.append((lx, ly, ux, uy))
            for left, right in merged:
                for cut in self.cut_keepouts(left, right, y, boxes):
                    if cut[1] - cut[0] >= self.site:
                        self.spans.append({"y": y, "left": cut[0], "right": cut[1],
                                           "orient": rows[y]["orient"] if y in rows else "N"})

    def cut_keepouts(self, left, right, y, keepouts):
        pieces = [(left, right)]
        for box in keepouts:
            if not (box[1] < y + self.height and y < box[3]):
                continue
            cut = []
            for a, b in pieces:
                if b <= box[0] or a >= box[2]:
                    cut.append((a, b))
                    continue
                if a < box[0]:
                    cut.append((a, self.snap_down(box[0], a)))
                if b > box[2]:
                    cut.append((self.snap_up(box[2], a), b))
            pieces = [(a, b) for a, b in cut if b > a]
        return pieces

    def snap_down(self, value, origin):
        return origin + int((value - origin) // self.site) * self.site

    def snap_up(self, value, origin):
        return origin + int(math.ceil((value - origin) / float(self.site))) * self.site

    def width(self, master):
        return round(self.masters[master]["width"] * self.dbu)

    # Cells of one group are put into the free spans nearest its site, each
    # span filled from the end nearest the site.
    def pack(self, site, members):
        sx, sy = site[0] * self.dbu, site[1] * self.dbu
        order = sorted(self.spans, key=lambda span: abs(span["y"] + self.height / 2 - sy)
                       + max(0, span["left"] - sx, sx - span["right"]))
        placed = []
        todo = sorted(members, key=lambda member: -self.width(member["master"]))
        for span in order:
            if not todo:
                break
            room = span["right"] - span["left"]
            fits = []
            for member in todo:
                width = self.width(member["master"])
                if width <= room:
                    fits.append(member)
                    room -= width
            if not fits:
                continue
            used = sum(self.width(member["master"]) for member in fits)
            # Start as close to the site as the span allows
            start = self.snap_down(sx - used / 2.0, span["left"])
            start = max(span["left"], min(start, span["right"] - used))
            first = start
            for member in fits:
                member["x"], member["y"], member["orient"] = start, span["y"], span["orient"]
                placed.append(member)
                start += self.width(member["master"])
                todo = [other for other in todo if other is not member]

            # The span keeps what is left on either side
            if span["right"] - start >= self.site:
                self.spans.append({"y": span["y"], "left": start, "right": span["right"],
                                   "orient": span["orient"]})
            span["right"] = first
        if todo:
            raise RuntimeError("no room for group at %.1f %.1f" % (site[0], site[1]))
        self.spans = [span for span in self.spans if span["right"] - span["left"] >= self.site]
        for member in placed:
            width = self.width(member["master"])
            member["centre"] = [(member["x"] + width / 2.0) / self.dbu, (member["y"] + self.height / 2.0) / self.dbu]
        return placed


# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

def output_pin(layout, inst):
    pins = layout.masters[layout.cells[inst]["master"]]["pins"]
    return [pin for pin, direction in pins.items() if direction == "OUTPUT"]


def clock_leaves(layout, nets, sinks):
    net_of = {}
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net
            if inst in layout.cells and pin in output_pin(layout, inst):
                driver[net] = inst
    leaves = {}
    for pin_name, clock in sinks.items():
        inst, pin = pin_name.rsplit("/", 1)
        net = net_of.get((inst, pin))
        if net is None:
            continue
        leaf = leaves.setdefault(net, {"net": net, "clock": clock, "sinks": [], "driver": driver.get(net)})
        leaf["sinks"].append(inst)

    # Clock gates upstream, nearest first, through buffers and inverters
    for leaf in leaves.values():
        gates = []
        inst = leaf["driver"]
        for _ in range(60):
            if inst is None:
                break
            master = layout.cells[inst]["master"]
            if master.startswith("ICG"):
                gates.append(inst)
                upstream = net_of.get((inst, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                upstream = net_of.get((inst, "A"))
            else:
                break
            inst = driver.get(upstream) if upstream else None
        leaf["gates"] = gates
        leaf["fanout"] = sum(1 for inst, pin in nets[leaf["net"]] if inst != "PIN"
                             and pin not in output_pin(layout, inst))
    return leaves


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def manhattan_to(points, x, y):
    return numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--timing", required=True, help="sign-off timing folder of the start layout")
    parser.add_argument("--reach", type=float, default=20.0, help="um from a cell to every cell of a group")
    parser.add_argument("--flop-reach", type=float, default=30.0)
    parser.add_argument("--share", type=float, default=2.0, help="spare area, % of standard-cell area")
    parser.add_argument("--share-window", type=float, nargs=2, default=[1.0, 3.0])
    parser.add_argument("--grid", type=float, default=2.16)
    parser.add_argument("--halo", type=float, nargs=2, default=[2.0, 1.08])
    parser.add_argument("--hold-guard", type=float, default=0.015, help="ns of hold slack kept off spare leaves")
    parser.add_argument("--root-gates", default="u_*root_gate", help="instance pattern of the units' root clock gates")
    parser.add_argument("--ungated-weight", type=float, default=0.8, help="weight of a free-running leaf's reach")
    parser.add_argument("--narrow-weight", type=float, default=0.3, help="weight of a leaf behind an entry, bank or port gate")
    parser.add_argument("--flop-clocks", nargs="+", default=["iclk", "eclk", "rclk"])
    parser.add_argument("--fanout-allowance", type=int, default=0,
                        help="sinks a leaf may take beyond the largest fanout of its driver's cell, "
                             "where no leaf reaches a flop otherwise")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", required=True)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    layout = Layout(design, masters, arguments.halo)

    # Standard cells as the hold buffer report counts them
    cell_area = 0.0
    for cell in layout.cells.values():
        if cell["class"].startswith("CORE") and cell["class"] not in ("CORE SPACER", "CORE WELLTAP"):
            master = masters[cell["master"]]
            cell_area += master["width"] * master["height"]
    function = [name for name, cell in layout.cells.items()
                if cell["class"] not in NOT_FUNCTION and not name.startswith("spare_")]
    points = numpy.array([layout.centre[name] for name in function])

    # Clock of every flop, from sign-off's sink records
    sinks = {}
    for fields in read_tsv(os.path.join(arguments.timing, "func", "SS", "sta.tsv")):
        if fields[0] == "sink":
            sinks[fields[2]] = fields[1]
    if not sinks:
        sys.exit("spare_plan: no sink records in %s" % arguments.timing)
    flop_points = {}
    for pin_name, clock in sinks.items():
        inst = pin_name.rsplit("/", 1)[0]
        if clock in arguments.flop_clocks and inst in layout.centre:
            flop_points.setdefault(clock, []).append(layout.centre[inst])
    flop_points = {clock: numpy.array(values) for clock, values in flop_points.items()}

    # Hold-critical capture flops, whose leaves take no spare flop. A scan
    # flop captures SI alone in shift and D alone in functional mode, so the
    # second set leaves out the pin that the mode does not capture; it serves
    # only where no leaf within reach of a flop passes the first.
    critical = set()
    critical_captured = set()
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            path = os.path.join(arguments.timing, mode, corner, "sta.tsv")
            if not os.path.exists(path):
                sys.exit("spare_plan: %s is missing" % path)
            for fields in read_tsv(path):
                if fields[0] == "slack" and fields[1] == "min" and float(fields[4]) < arguments.hold_guard:
                    inst, pin = fields[5].rsplit("/", 1)
                    critical.add(inst)
                    scan_flop = inst in layout.cells and layout.cells[inst]["master"].startswith("SDF")
                    if not (scan_flop and pin == ("D" if mode == "shift" else "SI")):
                        critical_captured.add(inst)

    # Group footprint, for the first estimate of its spread
    dbu = layout.dbu
    group_width = sum(layout.width(master) for _, master, _ in GROUP_GATES) + 2 * layout.width(TIE_LO)
    spread = 2.0

    def new_group(site, reason):
        members = [{"kind": kind, "master": master, "ties": ties} for kind, master, ties in GROUP_GATES]
        members.append({"kind": "tielo", "master": TIE_LO, "ties": {}})
        members.append({"kind": "tiehi", "master": TIE_HI, "ties": {}})
        group = {"site": [float(site[0]), float(site[1])], "reason": reason, "flops": [],
                 "cells": layout.pack(site, members)}
        groups.append(group)
        return group

    # Leaf clock nets for the spare flops: leaves with no hold-critical flop
    # whose fanout stays within the largest that the same driver already
    # has. A leaf whose nearest gate is a unit's root gate comes first,
    # since its flops are clocked whenever the unit is. A free-running leaf
    # costs idle clock power, and a leaf behind an entry, bank or port gate
    # is clocked under one narrow enable, so both weigh less. The flop is
    # placed beside the leaf's middle sink, so that its clock branch stays
    # short.
    leaves = clock_leaves(layout, design["nets"], sinks)
    largest = {}
    for leaf in leaves.values():
        if leaf["driver"]:
            master = layout.cells[leaf["driver"]]["master"]
            largest[master] = max(largest.get(master, 0), leaf["fanout"])
        if not leaf["gates"]:
            leaf["tier"] = 1
        elif fnmatch.fnmatch(leaf["gates"][0].rsplit(".", 2)[-2], arguments.root_gates):
            leaf["tier"] = 0
        else:
            leaf["tier"] = 2
    taken = {}

    flops_placed = []

    def leaf_choices(clock, every_sink, allowance, guarded):
        choices = []
        for leaf in leaves.values():
            if leaf["clock"] != clock or leaf["driver"] is None:
                continue
            if any(sink in guarded for sink in leaf["sinks"]):
                continue
            if leaf["fanout"] + taken.get(leaf["net"], 0) + 1 > largest[layout.cells[leaf["driver"]]["master"]] + allowance:
                continue
            if every_sink:
                choices += [(leaf, sink) for sink in leaf["sinks"]]
                continue
            middle = numpy.median([layout.centre[sink] for sink in leaf["sinks"]], axis=0)
            sink = min(leaf["sinks"], key=lambda name: abs(layout.centre[name][0] - middle[0])
                       + abs(layout.centre[name][1] - middle[1]))
            choices.append((leaf, sink))
        return choices

    def place_flop(leaf, sink, clock):
        taken[leaf["net"]] = taken.get(leaf["net"], 0) + 1
        member = {"kind": "flop", "master": FLOP[1], "ties": FLOP[2], "clock": clock}
        layout.pack(layout.centre[sink], [member])
        sink_x, sink_y = layout.centre[sink]
        member["leaf"] = {"net": leaf["net"], "driver": leaf["driver"],
                          "driver_master": layout.cells[leaf["driver"]]["master"],
                          "gate": leaf["gates"][0] if leaf["gates"] else None,
                          "gates": leaf["gates"], "fanout_before": leaf["fanout"], "sink": sink,
                          "captured_rule": leaf.get("captured_rule", False),
                          "sink_um": round(abs(member["centre"][0] - sink_x) + abs(member["centre"][1] - sink_y), 2)}
        flops_placed.append(member)
        return member

    def group_reach(targets):
        worst = numpy.full(len(targets), numpy.inf)
        for group in groups:
            cells = numpy.array([member["centre"] for member in group["cells"]])
            far = numpy.max(numpy.abs(targets[:, None, 0] - cells[None, :, 0])
                            + numpy.abs(targets[:, None, 1] - cells[None, :, 1]), axis=1)
            worst = numpy.minimum(worst, far)
        return worst

    def flop_reach(targets, clock):
        spares = numpy.array([member["centre"] for group in groups for member in group["cells"]
                              if member.get("clock") == clock])
        if not len(spares):
            return numpy.full(len(targets), numpy.inf)
        return numpy.min(numpy.abs(targets[:, None, 0] - spares[None, :, 0])
                         + numpy.abs(targets[:, None, 1] - spares[None, :, 1]), axis=1)

    def best_candidate(targets, wanted, reach, refused=()):
        counts = [0 if (x, y) in refused else int(numpy.count_nonzero(wanted & (manhattan_to(targets, x, y) <= reach)))
                  for x, y in candidates]
        index = int(numpy.argmax(counts))
        if counts[index] == 0:
            sys.exit("spare_plan: %d cells cannot be reached" % int(wanted.sum()))
        return candidates[index]

    # Candidate sites on a grid over the core, where the free spans nearby
    # hold two groups
    die = design["die"]
    xs = numpy.arange(die[0] / dbu + 2.0, die[2] / dbu - 2.0, arguments.grid)
    ys = numpy.arange(die[1] / dbu + 2.0, die[3] / dbu - 2.0, arguments.grid)
    candidates = numpy.array([(x, y) for x in xs for y in ys])
    room = numpy.zeros(len(candidates))
    for span in layout.spans:
        cx = (span["left"] + span["right"]) / 2.0 / dbu
        cy = span["y"] / dbu
        near = (numpy.abs(candidates[:, 0] - cx) < 3.0) & (numpy.abs(candidates[:, 1] - cy) < 1.5)
        room[near] += (span["right"] - span["left"])
    candidates = candidates[room >= 2 * (group_width + layout.width(FLOP[1]))]

    # Where the rows near a site are full, its group packs too far away to
    # reach any cell that it was placed for. Its place is given back, and
    # the site is not taken again.
    def cover_short(refused):
        short = group_reach(points) > arguments.reach
        site = best_candidate(points, short, arguments.reach - 2 * spread, refused)
        group = new_group(site, "coverage")
        if (group_reach(points[short]) > arguments.reach).all():
            print("spare_plan: the group at %.1f %.1f reaches none of the cells it was placed for, site refused"
                  % (site[0], site[1]))
            groups.remove(group)
            for member in group["cells"]:
                layout.spans.append({"y": member["y"], "left": member["x"],
                                     "right": member["x"] + layout.width(member["master"]),
                                     "orient": member["orient"]})
            refused.add((site[0], site[1]))

    # Cover every function cell, greedily, with margin for the group's
    # spread, then again where a packed group spread further
    groups = []
    refused_sites = set()
    covered = numpy.zeros(len(points), dtype=bool)
    while not covered.all():
        site = best_candidate(points, ~covered, arguments.reach - spread)
        new_group(site, "coverage")
        covered |= manhattan_to(points, *site) <= arguments.reach - spread
    for attempt in range(20):
        short = group_reach(points) > arguments.reach
        if not short.any():
            break
        cover_short(refused_sites)

    # Spare flops of each clock within reach of that clock's flops, each at
    # the middle sink of a leaf, with the leaf's tier weighing its count
    weights = [1.0, arguments.ungated_weight, arguments.narrow_weight]
    refused = set()
    for clock, where in sorted(flop_points.items()):
        covered = numpy.zeros(len(where), dtype=bool)
        while not covered.all():
            # Middle sinks first; every sink of a leaf where none of those
            # reaches; a leaf beyond its driver's largest fanout only where
            # no other leaf reaches; last, a leaf whose flops fall under the
            # hold guard only at pins that their mode does not capture
            best, best_score = None, 0.0
            tiers = ((0, False, spread, critical), (0, True, 0.5, critical),
                     (arguments.fanout_allowance, True, 0.5, critical),
                     (arguments.fanout_allowance, True, 0.5, critical_captured))
            for allowance, every_sink, margin, guarded in tiers:
                for leaf, sink in leaf_choices(clock, every_sink, allowance, guarded):
                    if (leaf["net"], sink) in refused:
                        continue
                    x, y = layout.centre[sink]
                    count = numpy.count_nonzero(~covered & (manhattan_to(where, x, y) <= arguments.flop_reach - margin))
                    if count * weights[leaf["tier"]] > best_score:
                        best, best_score = (leaf, sink), count * weights[leaf["tier"]]
                if best is not None:
                    if guarded is critical_captured:
                        best[0]["captured_rule"] = True
                        print("spare_plan: leaf %s takes a spare flop, its flops under the hold guard only at "
                              "pins their mode does not capture" % best[0]["net"])
                    break
            if best is None:
                sys.exit("spare_plan: %d %s flops have no spare flop within reach" % (int((~covered).sum()), clock))
            member = place_flop(best[0], best[1], clock)
            gained = ~covered & (manhattan_to(where, *member["centre"]) <= arguments.flop_reach)

            # Where the rows beside the sink are full, the flop lands too far
            # from the flops that it was chosen for. Its place is given back
            # and the next leaf or sink is tried.
            if not gained.any():
                print("spare_plan: the spare flop at %.1f %.1f reaches no %s flop, leaf %s refused"
                      % (tuple(member["centre"]) + (clock, best[0]["net"])))
                refused.add((best[0]["net"], best[1]))
                flops_placed.remove(member)
                taken[best[0]["net"]] -= 1
                layout.spans.append({"y": member["y"], "left": member["x"],
                                     "right": member["x"] + layout.width(member["master"]),
                                     "orient": member["orient"]})
                continue
            covered |= gained

    # Each spare flop belongs to the group nearest it, and counts in that
    # group's reach, so groups are added again where a flop stretched one
    # beyond it
    for member in flops_placed:
        group = min(groups, key=lambda g: sum(abs(numpy.mean([m["centre"] for m in g["cells"] if m["kind"] != "flop"], axis=0)
                                                  - member["centre"])))
        group["cells"].append(member)
        group["flops"].append(member["clock"])
    flops_placed = []
    for attempt in range(20):
        short = group_reach(points) > arguments.reach
        if not short.any():
            break
        cover_short(refused_sites)

    # Further groups where the logic is densest against the spares already
    # near it, until the spare area reaches its share
    def spare_area():
        return sum(masters[m["master"]]["width"] * masters[m["master"]]["height"]
                   for m in [m for group in groups for m in group["cells"]] + flops_placed)

    group_area = sum(masters[master]["width"] * masters[master]["height"] for _, master, _ in GROUP_GATES) \
        + masters[TIE_LO]["width"] * masters[TIE_LO]["height"] + masters[TIE_HI]["width"] * masters[TIE_HI]["height"]
    target = arguments.share / 100.0 * cell_area
    near_logic = numpy.array([numpy.count_nonzero(manhattan_to(points, x, y) <= arguments.reach) for x, y in candidates])
    while spare_area() + group_area / 2 <= target:
        sites = numpy.array([group["site"] for group in groups])
        spares_near = numpy.array([numpy.count_nonzero(manhattan_to(sites, x, y) <= arguments.reach)
                                   for x, y in candidates])
        new_group(candidates[int(numpy.argmax(near_logic / (1.0 + spares_near)))], "density")

    # Number the groups from the south-west, row of sites by row of sites
    groups.sort(key=lambda group: (round(group["site"][1] / 10.0), group["site"][0]))
    digits = max(2, len(str(len(groups) - 1)))
    for number, group in enumerate(groups):
        name = "spare_g%0*d" % (digits, number)
        group["name"] = name
        counts = {}
        for member in group["cells"]:
            if member["kind"] in ("tielo", "tiehi"):
                member["name"] = "%s_%s" % (name, member["kind"])
            else:
                index = counts.get(member["kind"], 0)
                counts[member["kind"]] = index + 1
                member["name"] = "%s_%s_%d" % (name, member["kind"], index)
        group["cells"].sort(key=lambda member: member["name"])

    # Coverage as placed
    worst = group_reach(points)
    flop_worst = {}
    for clock, where in flop_points.items():
        near = flop_reach(where, clock)
        flop_worst[clock] = {"flops": len(where), "worst_um": round(float(near.max()), 2)}

    total_area = 0.0
    counts = {}
    for group in groups:
        for member in group["cells"]:
            master = masters[member["master"]]
            total_area += master["width"] * master["height"]
            counts[member["master"]] = counts.get(member["master"], 0) + 1
    core = (die[2] - die[0] - 2 * design["rows"][0]["x"]) * 1.0
    summary = {
        "groups": len(groups),
        "groups_by_reason": {reason: sum(1 for g in groups if g["reason"] == reason)
                             for reason in ("coverage", "density") + tuple("flop " + c for c in arguments.flop_clocks)},
        "cells": sum(counts.values()),
        "cells_by_master": dict(sorted(counts.items())),
        "flops_by_clock": {clock: sum(1 for g in groups for m in g["cells"] if m.get("clock") == clock)
                           for clock in arguments.flop_clocks},
        "spare_area_um2": round(total_area, 3),
        "standard_cell_area_um2": round(cell_area, 3),
        "share_pct": round(100.0 * total_area / cell_area, 3),
        "share_with_spares_pct": round(100.0 * total_area / (cell_area + total_area), 3),
        "function_cells": len(function),
        "worst_cell_to_group_um": round(float(worst.max()), 2),
        "reach_um": arguments.reach,
        "flop_reach_um": arguments.flop_reach,
        "flop_coverage": flop_worst,
        "leaves_used": len(taken),
    }
    if arguments.fanout_allowance:
        summary["leaves_beyond_largest_fanout"] = sum(
            1 for leaf in leaves.values()
            if leaf["driver"] and leaf["fanout"] + taken.get(leaf["net"], 0) > largest[layout.cells[leaf["driver"]]["master"]])
    problems = []
    if summary["worst_cell_to_group_um"] > arguments.reach:
        problems.append("a function cell lies %.2f um from its nearest whole group" % summary["worst_cell_to_group_um"])
    for clock, figures in flop_worst.items():
        if figures["worst_um"] > arguments.flop_reach:
            problems.append("a %s flop lies %.2f um from a spare flop of its clock" % (clock, figures["worst_um"]))
    low, high = arguments.share_window
    if not low <= summary["share_pct"] <= high:
        problems.append("spare area is %.2f%% of standard-cell area" % summary["share_pct"])

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        json.dump({"summary": summary, "groups": groups}, out, indent=1)

    # ------------------------------------------------------------------------
    # Edit for the layout stage
    # ------------------------------------------------------------------------

    with open(arguments.edit, "w") as out:
        print("# Written by scripts/spare_plan.py from %s" % arguments.def_file, file=out)
        print("set spare_cells {", file=out)
        for group in groups:
            for member in group["cells"]:
                ties = " ".join("%s %s" % (pin, level) for pin, level in sorted(member["ties"].items()))
                print("    {%s %s %d %d %s %s {%s} %s}" % (
                    member["name"], member["master"], member["x"], member["y"], member["orient"],
                    group["name"], ties, member["leaf"]["net"] if "leaf" in member else "{}"), file=out)
        print("}", file=out)

    print(json.dumps(summary, indent=1))
    if problems:
        sys.exit("spare_plan: " + "; ".join(problems))


if __name__ == "__main__":
    main()
