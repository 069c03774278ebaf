#!/usr/bin/env python3
# ============================================================================
# handoff_check_layout.py  Abstract against the GDS, DEF and netlist
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict
from fractions import Fraction

import klayout.db as db


class CheckError(Exception):
    pass


def scaled(text, factor, where):
    value = Fraction(text) * factor
    if value.denominator != 1:
        raise CheckError(f"{where}: {text} is off the grid of the GDS")
    return int(value)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_layer_map(path):
    """Layer names of the kit's technology file to GDS layer and datatype."""
    text = open(path).read()
    found = {}
    for block in re.findall(r"<lefdef>.*?</lefdef>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", block):
            found[name] = (int(layer), int(datatype))
    if not found:
        raise CheckError(f"{path}: no LEF/DEF layer map")
    return found


def read_lef(path, grid):
    """Macro name, size and pins, obstructions by layer, in GDS units."""
    macro = {"name": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": defaultdict(list)}
    pin, layer, in_obs, in_port = None, None, False, False
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        key = words[0]
        if key == "MACRO":
            if macro["name"]:
                raise CheckError(f"{where}: a second macro")
            macro["name"] = words[1]
        elif key == "SIZE" and pin is None and not in_obs:
            macro["size"] = (scaled(words[1], grid, where), scaled(words[3], grid, where))
        elif key == "ORIGIN" and pin is None:
            macro["origin"] = (scaled(words[1], grid, where), scaled(words[2], grid, where))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif key == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif key == "RECT" and (in_port or in_obs):
            box = tuple(scaled(w, grid, where) for w in words[1:5])
            if in_obs:
                macro["obstructions"][layer].append(box)
            else:
                macro["pins"][pin]["shapes"].append((layer, box))
        elif key in ("POLYGON", "VIA", "PATH"):
            raise CheckError(f"{where}: {key} shapes are not read by this check")
        elif key == "END":
            if len(words) > 1 and words[1] == pin:
                pin = None
            elif in_port and len(words) == 1:
                in_port = False
            elif in_obs and len(words) == 1:
                in_obs = False
    if not macro["name"] or not macro["size"]:
        raise CheckError(f"{path}: no macro with a size")
    if macro["origin"] != (0, 0):
        raise CheckError(f"{path}: origin {macro['origin']} is not at 0 0")
    return macro


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, grid_per_micron):
    design = {"name": None, "die": None, "pins": {}, "components": {}, "routed_layers": set()}
    factor = None
    section = None
    pin, port_shapes = None, []
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if line.startswith("UNITS DISTANCE MICRONS"):
            factor = Fraction(grid_per_micron, int(line.split()[3]))
        elif line.startswith("DESIGN "):
            design["name"] = line.split()[1]
        elif line.startswith("DIEAREA"):
            points = [scaled(v, factor, where) for v in re.findall(r"-?\d+", line)]
            if len(points) != 4:
                raise CheckError(f"{where}: the die is not a rectangle")
            design["die"] = tuple(points)
        elif re.match(r"(PINS|COMPONENTS|NETS|SPECIALNETS) \d+", line):
            section = line.split()[0]
        elif line.startswith("END ") and line.split()[1] == section:
            section = None
        elif section == "PINS":
            pin, port_shapes = read_def_pin(design, line, where, factor, pin, port_shapes)
        elif section == "COMPONENTS" and line.startswith("- "):
            words = line.split()
            design["components"][words[1].replace("\\", "")] = words[2]
        elif section in ("NETS", "SPECIALNETS"):
            design["routed_layers"].update(
                re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\b", line))
    if factor is None or design["die"] is None:
        raise CheckError(f"{path}: no units or no die area")
    return design


def read_def_pin(design, line, where, factor, pin, port_shapes):
    if line.startswith("- "):
        words = line.split()
        pin = words[1]
        entry = design["pins"].setdefault(pin, {"direction": None, "use": "SIGNAL", "shapes": []})
        for option in ("DIRECTION", "USE"):
            if option in words:
                entry[option.lower()] = words[words.index(option) + 1]
        port_shapes = []
    match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if match:
        port_shapes.append((match.group(1), [scaled(v, factor, where) for v in match.groups()[1:]]))
    match = re.search(r"(FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
    if match:
        x, y = (scaled(v, factor, where) for v in match.group(2, 3))
        orient = ORIENTATIONS.get(match.group(4))
        if orient is None:
            raise CheckError(f"{where}: orientation {match.group(4)} of pin {pin}")
        for layer, (x1, y1, x2, y2) in port_shapes:
            corners = [orient(x1, y1), orient(x2, y2)]
            xs, ys = [c[0] + x for c in corners], [c[1] + y for c in corners]
            design["pins"][pin]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        port_shapes = []
    return pin, port_shapes


def read_netlist(path):
    """Instance names and cells of the top module of a flat netlist."""
    cells = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    for raw in open(path):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", raw)
        if match and match.group(1) not in keywords:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def check_signoff_inputs(path, files, failures):
    """Each file's hash against the input of its kind in sign-off's report."""
    report = json.load(open(path))
    inputs = report.get("inputs", {})
    for suffix, file in files.items():
        recorded = {name: digest for name, digest in inputs.items() if name.endswith(suffix)}
        # An ECO's report also names its frozen start layout
        if len(recorded) > 1 and os.path.normpath(file) in map(os.path.normpath, recorded):
            recorded = {name: digest for name, digest in recorded.items()
                        if os.path.normpath(name) == os.path.normpath(file)}
        if len(recorded) != 1:
            failures.append(f"sign-off's report names {len(recorded)} inputs ending in {suffix}, not one")
            continue
        digest = hashlib.sha256()
        with open(file, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        name, expected = next(iter(recorded.items()))
        if digest.hexdigest() != expected:
            failures.append(f"{file} is not the {name} that sign-off judged")
    return report.get("verdict")


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def shape_key(layer, box):
    return (layer,) + tuple(box)


def check(args):
    layers = read_layer_map(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]
    grid = Fraction(1) / Fraction(layout.dbu).limit_denominator(10 ** 6)
    lef = read_lef(args.lef, grid)
    design = read_def(args.def_file, grid)
    failures, notes = [], []

    # Names and outline
    names = {"LEF": lef["name"], "DEF": design["name"], "GDS": top.name}
    if len(set(names.values())) != 1:
        failures.append(f"block names differ: {names}")
    outline = (0, 0) + lef["size"]
    if design["die"] != outline:
        failures.append(f"outline: LEF {outline}, DEF die {design['die']} (GDS units)")
    if "DIEAREA" not in layers:
        raise CheckError("the layer map names no die area layer")
    die_shapes = [s.bbox() for s in top.shapes(layout.layer(*layers["DIEAREA"])).each()]
    gds_die = tuple((b.left, b.bottom, b.right, b.top) for b in die_shapes)
    if gds_die != (outline,):
        failures.append(f"outline: LEF {outline}, GDS die area {gds_die}")
    extent = top.bbox()
    if not db.Box(*outline).contains(extent.p1) or not db.Box(*outline).contains(extent.p2):
        failures.append(f"GDS extent {extent} leaves the outline {outline}")

    # Pins of the abstract and of the DEF
    lef_pins, def_pins = lef["pins"], design["pins"]
    for pin in sorted(set(lef_pins) | set(def_pins)):
        if pin not in def_pins:
            failures.append(f"pin {pin}: in the LEF, not in the DEF")
            continue
        if pin not in lef_pins:
            failures.append(f"pin {pin}: in the DEF, not in the LEF")
            continue
        for field in ("direction", "use"):
            if lef_pins[pin][field] != def_pins[pin][field]:
                failures.append(f"pin {pin}: {field} {lef_pins[pin][field]} in the LEF, "
                                f"{def_pins[pin][field]} in the DEF")
        lef_shapes = sorted(shape_key(*s) for s in lef_pins[pin]["shapes"])
        def_shapes = sorted(shape_key(*s) for s in def_pins[pin]["shapes"])
        if lef_shapes != def_shapes:
            failures.append(f"pin {pin}: LEF shapes {lef_shapes[:2]} differ from DEF shapes {def_shapes[:2]}")

    # Pins of the abstract and of the GDS: each pin shape and its label
    owner = {}
    for pin, entry in lef_pins.items():
        for layer, box in entry["shapes"]:
            owner[shape_key(layer, box)] = pin
    seen_pins = defaultdict(int)
    gds_pin_shapes = set()
    for name in sorted(n for n in layers if n.endswith(".PIN")):
        layer = name[:-len(".PIN")]
        shapes = top.shapes(layout.layer(*layers[name]))
        labels = []
        if f"{layer}.LABEL" in layers:
            for text in top.shapes(layout.layer(*layers[f"{layer}.LABEL"])).each():
                if text.is_text():
                    labels.append((text.text_string, text.text_pos))
        for shape in shapes.each():
            if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                failures.append(f"GDS pin shape on {layer} is not a rectangle: {shape}")
                continue
            box = shape.bbox()
            key = (layer, box.left, box.bottom, box.right, box.top)
            gds_pin_shapes.add(key)
            inside = {text for text, point in labels if box.contains(point)}
            pin = owner.get(key)
            if pin is None:
                failures.append(f"GDS pin shape {key} labelled {sorted(inside)} is no pin shape of the LEF")
            elif inside - {pin}:
                failures.append(f"GDS pin shape of {pin} on {layer} carries the labels {sorted(inside)}")
            elif inside:
                seen_pins[pin] += 1
        for text, point in labels:
            if not any(box.contains(point) for box in (s.bbox() for s in shapes.each())):
                failures.append(f"GDS label {text} on {layer} lies on no pin shape")
    for key, pin in sorted(owner.items()):
        if key not in gds_pin_shapes:
            failures.append(f"pin {pin}: LEF shape {key} has no pin shape in the GDS")
    for pin in sorted(lef_pins):
        if not seen_pins[pin]:
            failures.append(f"pin {pin}: no labelled pin shape in the GDS")

    # Layers: the abstract must cover every drawn metal, and block no metal
    # that the block leaves empty
    metals = sorted((n for n in layers if re.fullmatch(r"M\d+", n)), key=lambda n: int(n[1:]))
    used = {}
    for metal in metals:
        region = db.Region(top.begin_shapes_rec(layout.layer(*layers[metal])))
        used[metal] = not region.is_empty()
        cover = db.Region()
        for box in lef["obstructions"].get(metal, []):
            cover.insert(db.Box(*box))
        for pin, entry in lef_pins.items():
            for layer, box in entry["shapes"]:
                if layer == metal:
                    cover.insert(db.Box(*box))
        if used[metal]:
            bare = region - cover
            if not bare.is_empty():
                failures.append(f"layer {metal}: {bare.count()} drawn shapes of the GDS lie outside "
                                f"the LEF's obstructions and pins, first {bare.bbox()}")
        elif metal in lef["obstructions"]:
            failures.append(f"layer {metal}: the LEF blocks it, but the GDS draws nothing on it")
    for layer in sorted(lef["obstructions"]):
        if layer not in layers:
            notes.append(f"the LEF blocks {layer}, which the kit's stream map does not name, so it is not compared")
    for layer in sorted(design["routed_layers"]):
        if not used.get(layer):
            failures.append(f"layer {layer}: the DEF routes on it, but the GDS draws nothing on it")
    for metal in metals:
        top_shapes = top.shapes(layout.layer(*layers[metal]))
        pin_layer = f"{metal}.PIN"
        pin_only = all(shape_key(metal, (s.bbox().left, s.bbox().bottom, s.bbox().right, s.bbox().top))
                       in owner for s in top_shapes.each()) if pin_layer in layers else False
        if not top_shapes.is_empty() and metal not in design["routed_layers"] and not pin_only:
            failures.append(f"layer {metal}: the GDS routes on it at the top, but the DEF has no wire there")

    # Netlist against the DEF's components
    netlist_count = None
    if args.netlist:
        cells = read_netlist(args.netlist)
        netlist_count = len(cells)
        components = design["components"]
        missing = sorted(set(components) - set(cells))
        extra = sorted(set(cells) - set(components))
        other = sorted(n for n in set(cells) & set(components) if cells[n] != components[n])
        for label, names in (("in the DEF, not in the netlist", missing),
                             ("in the netlist, not in the DEF", extra),
                             ("of another cell in the netlist than in the DEF", other)):
            if names:
                failures.append(f"{len(names)} instances {label}, first {names[0]}")

    # The layout must be the one that sign-off judged
    verdict = None
    if args.signoff_report:
        verdict = check_signoff_inputs(args.signoff_report, {".gds": args.gds, ".def": args.def_file}, failures)

    summary = {
        "block": top.name, "outline_um": [float(Fraction(v) / grid) for v in lef["size"]],
        "pins": len(lef_pins), "pin_shapes": len(owner),
        "metals_drawn": [m for m in metals if used[m]],
        "lef_obstruction_layers": sorted(lef["obstructions"]),
        "def_routed_layers": sorted(design["routed_layers"]),
        "netlist_instances": netlist_count, "signoff_verdict": verdict,
    }
    return summary, failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--netlist")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        summary, failures, notes = check(args)
    except (CheckError, OSError, RuntimeError) as error:
        summary, failures, notes = {}, [str(error)], []
    with open(args.out, "w") as handle:
        json.dump({"summary": summary, "failures": failures, "notes": notes}, handle, indent=1)
    if summary:
        print(f"INFO  {summary['block']}: outline {summary['outline_um'][0]:g} x {summary['outline_um'][1]:g} um, "
              f"{summary['pins']} pins with {summary['pin_shapes']} shapes")
        print(f"INFO  metals drawn {' '.join(summary['metals_drawn'])}; LEF blocks "
              f"{' '.join(summary['lef_obstruction_layers'])}; DEF routes {' '.join(summary['def_routed_layers'])}")
        if summary["netlist_instances"] is not None:
            print(f"INFO  netlist instances {summary['netlist_instances']}")
        if summary["signoff_verdict"] is not None:
            print(f"INFO  sign-off's verdict on its layout: {summary['signoff_verdict']}")
    for note in notes:
        print(f"NOTE  {note}")
    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  ... {len(failures) - 40} more")
    print("HANDOFF LAYOUT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
