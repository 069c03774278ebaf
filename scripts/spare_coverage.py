# ============================================================================
# spare_coverage.py  Spare cell coverage of a final layout
# ============================================================================

import argparse
import fnmatch
import os

import numpy

from measure_report import Measurement, table
import spare_layout
from spare_layout import LayoutError, spare_parts

EXAMPLES = 5


def read_sinks(signoff_dir):
    """Clocks at each register clock pin, from sign-off's functional slow timing"""
    path = os.path.join(signoff_dir, "timing", "func", "SS", "sta.tsv")
    sinks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink":
                continue
            if len(fields) != 4:
                raise LayoutError("%s:%d: unreadable sink record" % (path, number))
            try:
                float(fields[3])
            except ValueError:
                raise LayoutError("%s:%d: unreadable arrival %r" % (path, number, fields[3]))
            sinks.setdefault(fields[2], set()).add(fields[1])
    if not sinks:
        raise LayoutError("%s holds no sink record" % path)
    return path, sinks


def scope_rule(text):
    clock, separator, pattern = text.partition("=")
    if not separator or not clock or not pattern:
        raise argparse.ArgumentTypeError("scope %r is not CLOCK=PATTERN" % text)
    return clock, pattern


def examples(items):
    return ", ".join(items[:EXAMPLES]) + (" and %d more" % (len(items) - EXAMPLES) if len(items) > EXAMPLES else "")


def manhattan(points, cells):
    """Largest distance from each point to the cells of one group"""
    return (numpy.abs(points[:, None, 0] - cells[None, :, 0])
            + numpy.abs(points[:, None, 1] - cells[None, :, 1])).max(axis=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signoff", help="sign-off run folder of the same layout")
    parser.add_argument("--group-distance", type=float, required=True, help="um")
    parser.add_argument("--flop-distance", type=float, required=True, help="um")
    parser.add_argument("--area-min-pct", type=float, required=True)
    parser.add_argument("--area-max-pct", type=float, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="functional clock ports")
    parser.add_argument("--test-clock", required=True)
    parser.add_argument("--flop-masters", nargs="+", required=True)
    parser.add_argument("--flop-scope", nargs="+", type=scope_rule, required=True,
                        help="CLOCK=PATTERN: flops of that clock that need a spare flop of it")
    parser.add_argument("--unused-only", action="store_true",
                        help="after a change made with spares: judge the unused ones, report reach")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    result = Measurement("spare_coverage", arguments.out)
    record = {"database": arguments.def_path, "signoff": arguments.signoff}
    failed = []

    def judge(figure, ok, text, value=None, limit=None, details=()):
        result.judge(figure, ok, text, value, limit)
        for line in details:
            print("      %s" % line)
        if not ok:
            failed.append((figure, text, list(details)[:1]))

    def stop(reason):
        result.fail(reason)
        print("SPARE COVERAGE FAIL: %s" % reason)
        result.finish(record)

    try:
        layout = spare_layout.load(arguments.def_path, arguments.lef)
        flops = spare_layout.flops(layout, arguments.flop_masters)
        sinks_path, sinks = read_sinks(arguments.signoff) if arguments.signoff else (None, None)
    except (OSError, LayoutError) as error:
        stop(str(error))
        return

    # ------------------------------------------------------------------------
    # Cells by kind
    # ------------------------------------------------------------------------

    standard = []
    spares = []
    macros = []
    excluded = {}
    for component in layout.components.values():
        kind = component.master.kind
        if kind.startswith("BLOCK"):
            macros.append(component)
        elif kind in spare_layout.EXCLUDED_CLASSES:
            label = spare_layout.EXCLUDED_CLASSES[kind]
            excluded[label] = excluded.get(label, 0) + 1
        elif kind.startswith("CORE"):
            standard.append(component)
        else:
            stop("%s (%s) has class %s, neither a standard cell nor a macro"
                 % (component.label, component.master.name, kind))
            return
        if layout.is_spare(component):
            spares.append(component)
    # A spare is used once an input leaves the spare ties or an output
    # drives a load. Used spares count as function cells from then on.
    used = set()
    if arguments.unused_only:
        for component in spares:
            if layout.is_tie(component):
                continue
            for pin in component.master.pins_of("OUTPUT"):
                net = layout.net_of.get((component.name, pin))
                if net is not None and (len(layout.nets[net].pins) > 1 or layout.nets[net].ports):
                    used.add(component.name)
            for pin in component.master.pins_of("INPUT"):
                if pin == component.master.clock_pin():
                    continue
                net = layout.net_of.get((component.name, pin))
                driver = layout.driver(net) if net is not None else None
                if driver is not None and driver[0] != "PIN" and not (
                        layout.is_tie(layout.components[driver[0]]) and layout.is_spare(layout.components[driver[0]])):
                    used.add(component.name)
        if not used:
            stop("--unused-only given, but no spare cell is used")
            return
        record["used"] = sorted(layout.components[name].label for name in used)
    functional = [component for component in standard
                  if (not layout.is_spare(component) or component.name in used) and not layout.is_tie(component)]
    ties = sum(1 for component in standard if layout.is_tie(component) and not layout.is_spare(component))
    print("Layout %s: %d standard cells, of them %d spare cells and %d ties outside the spares;"
          % (arguments.def_path, len(standard), len(spares), ties))
    print("%d function cells (standard cells less ties and spare cells). Not counted: %s, %d macros."
          % (len(functional), ", ".join("%s %d" % item for item in sorted(excluded.items())), len(macros)))
    print()

    # ------------------------------------------------------------------------
    # Spare groups
    # ------------------------------------------------------------------------

    groups = {}
    partial = set()
    misnamed = []
    unplaced = []
    for component in spares:
        parts = spare_parts(component.label)
        if parts is None or component.master.kind not in spare_layout.TIE_CLASSES | {"CORE"}:
            misnamed.append(component.label)
            continue
        group, function = parts
        tie_name = function in ("tielo", "tiehi")
        tie_class = {"tielo": "CORE TIELOW", "tiehi": "CORE TIEHIGH"}.get(function)
        if tie_name != layout.is_tie(component) or (tie_name and component.master.kind != tie_class):
            misnamed.append("%s (%s)" % (component.label, component.master.name))
            continue
        if component.center is None:
            unplaced.append(component.label)
            continue
        if component.name in used:
            partial.add(group)
            continue
        groups.setdefault(group, []).append(component)
    judge("spare_cells", bool(groups) and not misnamed and not unplaced,
          "%d spare cells in %d groups%s%s" % (len(spares), len(groups),
                                                 "; named outside spare_gNN_<function>[_<index>] or of the wrong tie "
                                                 "class: %s" % examples(misnamed) if misnamed else "",
                                                 "; unplaced: %s" % examples(unplaced) if unplaced else ""),
          len(spares))
    if not groups:
        print("SPARE COVERAGE FAIL: the layout holds no spare group")
        result.finish(record)
        return
    if used:
        result.report("spare_cells_used", "%d spare cells used in %d groups: %s"
                      % (len(used), len(partial), ", ".join(sorted(partial))), len(used))
        print("      %s" % examples(record["used"]))

    # A group with a used gate has lost part of its mix, so reach is
    # measured to whole groups only
    whole = {group: cells for group, cells in groups.items() if group not in partial}

    # ------------------------------------------------------------------------
    # Clock domains
    # ------------------------------------------------------------------------

    domain = {}
    unclocked = []
    for flop in flops:
        net, port, gates, reason = spare_layout.flop_clock(layout, flop, arguments.test_clock)
        if port not in arguments.clocks:
            unclocked.append("%s (%s)" % (flop.label, reason if port is None else "clock %s" % port))
        domain[flop.name] = (port, net, gates)
    judge("flop_clocks", not unclocked,
          "%d flops traced to a functional clock port in functional mode%s"
          % (len(flops) - len(unclocked),
             "; %d with no clock found: %s" % (len(unclocked), examples(unclocked)) if unclocked else ""),
          len(unclocked), 0)

    # Sign-off's sinks must name the same clock at every flop
    if sinks is not None:
        missing = []
        differing = []
        for flop in flops:
            pin = "%s/%s" % (flop.label, flop.master.clock_pin())
            traced = domain[flop.name][0]
            if pin not in sinks:
                missing.append(pin)
            elif sinks[pin] != {traced}:
                differing.append("%s (%s traced, %s in sign-off)" % (pin, traced, "/".join(sorted(sinks[pin]))))
        judge("signoff_clocks", not missing and not differing,
              "%d of %d flop clock pins carry the traced clock in %s%s%s"
              % (len(flops) - len(missing) - len(differing), len(flops), sinks_path,
                 "; not timed: %s" % examples(missing) if missing else "",
                 "; other clock: %s" % examples(differing) if differing else ""),
              len(missing) + len(differing), 0)
    else:
        result.report("signoff_clocks", "no sign-off run given; domains from the layout's trace alone")

    # ------------------------------------------------------------------------
    # Groups within reach of every function cell
    # ------------------------------------------------------------------------

    names = sorted(whole)
    points = numpy.array([component.center for component in functional])
    best = numpy.full(len(functional), numpy.inf)
    nearest = numpy.zeros(len(functional), dtype=int)
    for index, group in enumerate(names):
        reach = manhattan(points, numpy.array([component.center for component in whole[group]]))
        closer = reach < best
        best[closer] = reach[closer]
        nearest[closer] = index
    worst = int(best.argmax())
    far = [index for index in numpy.argsort(-best) if best[index] > arguments.group_distance]
    # After a change the distance rules are those of the plan, so reach is
    # reported with the cells it no longer covers
    reach_text = ("worst %.2f um, %s to every cell of %s (limit %.0f um); %d of %d function cells beyond"
                  % (best[worst], functional[worst].label, names[nearest[worst]], arguments.group_distance,
                     len(far), len(functional)))
    reach_details = ["%s  %.2f um from %s" % (functional[index].label, best[index], names[nearest[index]])
                     for index in far[:EXAMPLES]]
    if used:
        result.report("group_distance", reach_text + " (whole unused groups only)", float(best[worst]))
        for line in reach_details:
            print("      %s" % line)
        record["group_reach_lost"] = [[functional[index].label, float(best[index]), names[nearest[index]]]
                                      for index in far]
    else:
        judge("group_distance", not far, reach_text, float(best[worst]), arguments.group_distance,
              reach_details)
    record["group_reach_um"] = {"worst": float(best[worst]), "cell": functional[worst].label,
                                "group": names[nearest[worst]], "mean": float(best.mean()),
                                "beyond": len(far)}

    # ------------------------------------------------------------------------
    # Spare flops within reach of the flops of their clock
    # ------------------------------------------------------------------------

    spare_flops = [flop for flop in flops if layout.is_spare(flop) and flop.center is not None
                   and flop.name not in used]
    function_flops = [flop for flop in flops if not layout.is_spare(flop) or flop.name in used]
    domain_rows = []
    record["domains"] = {}
    for clock, pattern in arguments.flop_scope:
        own = [flop for flop in function_flops
               if domain[flop.name][0] == clock and fnmatch.fnmatch(flop.label, pattern)]
        spare_own = [flop for flop in spare_flops if domain[flop.name][0] == clock]
        if not own:
            judge("flop_distance_%s" % clock, False, "no %s flop matches %s" % (clock, pattern))
            continue
        if not spare_own:
            judge("flop_distance_%s" % clock, False,
                  "%d %s flops (%s) and no spare flop on %s" % (len(own), clock, pattern, clock))
            domain_rows.append([clock, pattern, len(own), 0, "", ""])
            continue
        spare_points = numpy.array([flop.center for flop in spare_own])
        own_points = numpy.array([flop.center for flop in own])
        reach = (numpy.abs(own_points[:, None, 0] - spare_points[None, :, 0])
                 + numpy.abs(own_points[:, None, 1] - spare_points[None, :, 1]))
        closest = reach.min(axis=1)
        worst = int(closest.argmax())
        partner = spare_own[int(reach[worst].argmin())]
        far = [index for index in numpy.argsort(-closest) if closest[index] > arguments.flop_distance]
        flop_text = ("worst %.2f um, %s to %s (limit %.0f um); %d of %d %s flops (%s) beyond"
                     % (closest[worst], own[worst].label, partner.label, arguments.flop_distance,
                        len(far), len(own), clock, pattern))
        flop_details = ["%s  %.2f um" % (own[index].label, closest[index]) for index in far[:EXAMPLES]]
        if used:
            result.report("flop_distance_%s" % clock, flop_text + " (unused spare flops only)",
                          float(closest[worst]))
            for line in flop_details:
                print("      %s" % line)
        else:
            judge("flop_distance_%s" % clock, not far, flop_text, float(closest[worst]),
                  arguments.flop_distance, flop_details)
        domain_rows.append([clock, pattern, len(own), len(spare_own), "%.2f" % closest[worst], own[worst].label])
        record["domains"][clock] = {"pattern": pattern, "flops": len(own), "spare_flops": len(spare_own),
                                    "worst_um": float(closest[worst]), "worst_flop": own[worst].label,
                                    "beyond": len(far)}
    counts = {}
    for flop in function_flops:
        counts[domain[flop.name][0]] = counts.get(domain[flop.name][0], 0) + 1
    record["function_flops"] = counts

    # ------------------------------------------------------------------------
    # Area and utilization
    # ------------------------------------------------------------------------

    standard_area = sum(component.master.area for component in standard)
    spare_area = sum(component.master.area for component in spares)
    macro_area = sum(component.master.area for component in macros)
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100.0 * spare_area / standard_area
    judge("spare_area_share", arguments.area_min_pct <= share <= arguments.area_max_pct,
          "%.2f %% of standard-cell area (%.2f of %.2f um2, spare cells and their ties included in both; "
          "limits %.0f to %.0f %%)" % (share, spare_area, standard_area, arguments.area_min_pct,
                                       arguments.area_max_pct),
          share, [arguments.area_min_pct, arguments.area_max_pct])
    utilization = 100.0 * (standard_area + macro_area) / core_area
    utilization_bare = 100.0 * (standard_area - spare_area + macro_area) / core_area
    result.report("utilization", "%.2f %% of the core with spare cells, %.2f %% without "
                  "(standard cells and macros over %.1f um2)" % (utilization, utilization_bare, core_area),
                  utilization)
    record["area_um2"] = {"standard": standard_area, "spare": spare_area, "macros": macro_area, "core": core_area}
    record["utilization_pct"] = {"with_spares": utilization, "without_spares": utilization_bare}

    # ------------------------------------------------------------------------
    # Ties and open outputs
    # ------------------------------------------------------------------------

    untied = []
    driving = []
    tie_loads = []
    for group in sorted(groups):
        for component in groups[group]:
            if layout.is_tie(component):
                for pin in component.master.pins_of("OUTPUT"):
                    net = layout.net_of.get((component.name, pin))
                    if net is None:
                        continue
                    foreign = [spare_layout.display(name) for name, _ in layout.loads(net)
                               if not layout.is_spare(layout.components[name])]
                    if foreign or layout.nets[net].ports:
                        tie_loads.append("%s drives %s" % (component.label, examples(foreign + layout.nets[net].ports)))
                continue
            is_flop = component.name in domain
            for pin in component.master.pins_of("INPUT"):
                if is_flop and pin == component.master.clock_pin():
                    continue
                where = "%s/%s" % (component.label, pin)
                supply = layout.supply_at(component, pin)
                net = layout.net_of.get((component.name, pin))
                if supply is not None:
                    untied.append("%s on rail %s" % (where, supply))
                    continue
                if net is None:
                    untied.append("%s floating" % where)
                    continue
                if layout.is_supply(net):
                    untied.append("%s on rail %s" % (where, layout.nets[net].label))
                    continue
                driver = layout.driver(net)
                if driver is None:
                    untied.append("%s floating (net %s has no single driver)" % (where, layout.nets[net].label))
                elif driver[0] == "PIN":
                    untied.append("%s driven by port %s" % (where, driver[1]))
                else:
                    source = layout.components[driver[0]]
                    if not (layout.is_tie(source) and layout.is_spare(source)):
                        untied.append("%s driven by %s (%s)" % (where, source.label, source.master.name))
            for pin in component.master.pins_of("OUTPUT"):
                net = layout.net_of.get((component.name, pin))
                if net is not None and (len(layout.nets[net].pins) > 1 or layout.nets[net].ports):
                    others = [spare_layout.display(name) + "/" + other for name, other in layout.nets[net].pins
                              if name != component.name] + layout.nets[net].ports
                    driving.append("%s/%s drives %s" % (component.label, pin, examples(others)))
    judge("spare_inputs_tied", not untied and not tie_loads,
          "every spare input on a spare tie net" if not untied and not tie_loads else
          "%d spare inputs not on a spare tie, %d spare ties with other loads"
          % (len(untied), len(tie_loads)),
          len(untied) + len(tie_loads), 0, (untied + tie_loads)[:EXAMPLES])
    judge("spare_outputs_open", not driving,
          "every spare output unconnected" if not driving else "%d spare outputs connected" % len(driving),
          len(driving), 0, driving[:EXAMPLES])

    # ------------------------------------------------------------------------
    # Spare flop clocks
    # ------------------------------------------------------------------------

    # A leaf net is a clock net that also clocks function registers (flops
    # or lockup latches) of the same clock, so that a spare flop sits on
    # the tree as built and never on a branch of its own.
    leaf_clock = {}
    for component in layout.components.values():
        pin = component.master.clock_pin()
        if pin is None or layout.is_spare(component) or fnmatch.fnmatch(component.master.name, "ICG*"):
            continue
        net = layout.net_of.get((component.name, pin))
        if net is not None:
            leaf_clock.setdefault(net, set()).add(layout.clock_of(net, arguments.test_clock)[0])
    wrong = []
    spare_rows = []
    for flop in spare_flops:
        port, net, gates = domain[flop.name]
        if port not in arguments.clocks:
            wrong.append("%s has no functional clock" % flop.label)
        elif layout.nets[net].use != "CLOCK":
            wrong.append("%s on %s, which the layout does not mark as a clock net" % (flop.label, layout.nets[net].label))
        elif leaf_clock.get(net) != {port}:
            wrong.append("%s on %s, which clocks no function register of %s" % (flop.label, layout.nets[net].label, port))
        spare_rows.append([flop.label, port or "-", layout.nets[net].label if net else "-",
                           gates[0] if gates else "-"])
    judge("spare_flop_clocks", bool(spare_flops) and not wrong,
          "%d spare flops, each on a leaf clock net of its clock" % len(spare_flops) if not wrong else
          "%d of %d spare flops off a leaf clock net of their clock" % (len(wrong), len(spare_flops)),
          len(wrong), 0, wrong[:EXAMPLES])
    record["spare_flops"] = [dict(zip(["name", "clock", "leaf_net", "clock_gate"], row)) for row in spare_rows]

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print()
    print("Spare flops and function flops by clock:")
    table(["clock", "scope", "function flops", "spare flops", "worst um", "worst flop"],
          [[row[0], row[1], row[2], row[3], row[4], row[5]] for row in domain_rows])
    print()
    sizes = sorted(len(groups[group]) for group in names)
    print("%d groups of %d to %d cells; spare cells by master:" % (len(names), sizes[0], sizes[-1]))
    masters = {}
    for component in spares:
        entry = masters.setdefault(component.master.name, [0, 0.0])
        entry[0] += 1
        entry[1] += component.master.area
    table(["master", "cells", "area um2"], [[name, count, "%.3f" % area] for name, (count, area) in sorted(masters.items())])
    record["groups"] = {group: {"cells": [component.label for component in groups[group]],
                                "masters": sorted(component.master.name for component in groups[group])}
                        for group in names}
    print()
    for figure, text, details in failed:
        print("Failed %s: %s" % (figure, text))
        for line in details:
            print("      %s" % line)
    print("SPARE COVERAGE %s%s" % ("FAIL: " if failed else "PASS", ", ".join(figure for figure, _, _ in failed)))
    result.finish(record)


if __name__ == "__main__":
    main()
