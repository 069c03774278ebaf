#!/usr/bin/env python3
# ============================================================================
# handoff_layout_case.py  Small block views with planted faults
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

NAME = "handoff_case"
WIDTH, HEIGHT = "4.32", "2.16"

# Pins: name, direction, use, shapes of layer and rectangle (um)
PINS = [
    ("a_in", "INPUT", "SIGNAL", [("M4", ("0", "1.008", "0.084", "1.032"))]),
    ("b_out", "OUTPUT", "SIGNAL", [("M4", ("4.236", "1.008", "4.32", "1.032"))]),
    ("clk", "INPUT", "SIGNAL", [("M5", ("2.148", "0", "2.172", "0.084"))]),
    ("VDD", "INOUT", "POWER", [("M9", ("0.5", "0.1", "1.0", "2.06")), ("M9", ("2.5", "0.1", "3.0", "2.06"))]),
    ("VSS", "INOUT", "GROUND", [("M9", ("1.5", "0.1", "2.0", "2.06")), ("M9", ("3.5", "0.1", "4.0", "2.06"))]),
]

# Wires: layer and rectangle (um), signal ones in NETS, supply ones in SPECIALNETS
SIGNAL_WIRES = [("M2", ("0.5", "0.5", "3.5", "0.524")), ("M3", ("1.0", "0.3", "1.024", "1.8")),
                ("M4", ("0.084", "1.008", "2.0", "1.032")), ("M5", ("2.148", "0.084", "2.172", "1.0")),
                ("M6", ("2.0", "1.2", "4.0", "1.248")), ("M7", ("3.0", "0.2", "3.048", "1.9"))]
SUPPLY_WIRES = [("M1", ("0.2", "0.0", "4.1", "0.018")), ("M8", ("0.2", "1.5", "4.1", "1.6"))]

COMPONENTS = [("u_buffer", "BUFx2_ASAP7_75t_R"), ("u_inverter", "INVx1_ASAP7_75t_R")]

METALS = [f"M{n}" for n in range(1, 10)]

# Planted faults: name, file changed, and how
FAULTS = ["lef_pin_moved", "lef_direction", "lef_outline", "lef_obstruction_missing",
          "def_pin_layer", "gds_label_wrong", "gds_pin_missing", "netlist_extra"]


def nm(text):
    return round(float(text) * 1000)


def write_lef(path, fault):
    pins = [list(p) for p in PINS]
    if fault == "lef_pin_moved":
        pins[0][3] = [("M4", ("0", "1.056", "0.084", "1.08"))]
    if fault == "lef_direction":
        pins[1][1] = "INPUT"
    height = "2.376" if fault == "lef_outline" else HEIGHT
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {NAME}", "  CLASS BLOCK ;", f"  FOREIGN {NAME} 0 0 ;", f"  SIZE {WIDTH} BY {height} ;"]
    for name, direction, use, shapes in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer, box in shapes:
            lines += [f"      LAYER {layer} ;", f"        RECT {' '.join(box)} ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for metal in METALS:
        if fault == "lef_obstruction_missing" and metal == "M3":
            continue
        lines += [f"    LAYER {metal} ;", f"     RECT 0 0 {WIDTH} {HEIGHT} ;"]
    lines += ["  END", f"END {NAME}", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


def write_def(path, fault):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {NAME} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {nm(WIDTH)} {nm(HEIGHT)} ) ;",
             f"COMPONENTS {len(COMPONENTS)} ;"]
    for index, (name, cell) in enumerate(COMPONENTS):
        lines.append(f"    - {name} {cell} + PLACED ( {1080 + 1080 * index} 1080 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PINS)} ;"]
    for name, direction, use, shapes in PINS:
        special = " + SPECIAL" if use != "SIGNAL" else ""
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}")
        first = shapes[0][1]
        x, y = (nm(first[0]) + nm(first[2])) // 2, (nm(first[1]) + nm(first[3])) // 2
        lines.append("      + PORT")
        for layer, box in shapes:
            if fault == "def_pin_layer" and name == "clk":
                layer = "M4"
            x1, y1, x2, y2 = (nm(v) for v in box)
            lines.append(f"        + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} )")
        lines.append(f"        + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", f"SPECIALNETS {len(SUPPLY_WIRES)} ;"]
    for index, (layer, box) in enumerate(SUPPLY_WIRES):
        net = "VDD" if index == 0 else "VSS"
        x1, y1, x2, y2 = (nm(v) for v in box)
        width = min(x2 - x1, y2 - y1)
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        lines.append(f"      + ROUTED {layer} {width} + SHAPE STRIPE ( {x1} {(y1 + y2) // 2} ) ( {x2} * ) ;")
    lines += ["END SPECIALNETS", f"NETS {len(SIGNAL_WIRES)} ;"]
    for index, (layer, box) in enumerate(SIGNAL_WIRES):
        x1, y1, x2, y2 = (nm(v) for v in box)
        lines.append(f"    - net{index} + USE SIGNAL")
        lines.append(f"      + ROUTED {layer} ( {x1} {y1} ) ( {x2} {y2} ) ;")
    lines += ["END NETS", "END DESIGN", ""]
    open(path, "w").write("\n".join(lines))


def write_gds(path, layers, fault):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(NAME)

    def box(values):
        return db.DBox(*(float(v) for v in values))

    def shapes(name):
        return top.shapes(layout.layer(*layers[name]))

    shapes("DIEAREA").insert(box(("0", "0", WIDTH, HEIGHT)))
    for name, _, _, pin_shapes in PINS:
        for index, (layer, values) in enumerate(pin_shapes):
            if fault == "gds_pin_missing" and name == "clk":
                continue
            shapes(layer).insert(box(values))
            shapes(f"{layer}.PIN").insert(box(values))
            if index == 0:
                label = "b_out" if fault == "gds_label_wrong" and name == "a_in" else name
                centre = box(values).center()
                shapes(f"{layer}.LABEL").insert(db.DText(label, centre.x, centre.y))
    for layer, values in SIGNAL_WIRES + SUPPLY_WIRES:
        shapes(layer).insert(box(values))
    layout.write(path)


def write_netlist(path, fault):
    components = COMPONENTS + ([("u_spare", "BUFx2_ASAP7_75t_R")] if fault == "netlist_extra" else [])
    lines = [f"module {NAME} (a_in, b_out, clk);", "  input a_in;", "  output b_out;", "  input clk;",
             "  wire n1;"]
    lines.append(f"  {components[0][1]} {components[0][0]} (.A(a_in), .Y(n1));")
    lines.append(f"  {components[1][1]} {components[1][0]} (.A(n1), .Y(b_out));")
    for name, cell in components[2:]:
        lines.append(f"  {cell} {name} (.A(n1), .Y());")
    lines += ["endmodule", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
    from handoff_check_layout import read_layer_map
    layers = read_layer_map(args.layer_map)
    missing = [n for n in METALS + [f"{m}.PIN" for m in ("M4", "M5", "M9")] + ["DIEAREA"] if n not in layers]
    if missing:
        sys.exit(f"the layer map lacks {missing}")

    for case in ["good"] + FAULTS:
        folder = os.path.join(args.out, case)
        os.makedirs(folder, exist_ok=True)
        write_lef(os.path.join(folder, f"{NAME}.lef"), case)
        write_def(os.path.join(folder, f"{NAME}.def"), case)
        write_gds(os.path.join(folder, f"{NAME}.gds"), layers, case)
        write_netlist(os.path.join(folder, f"{NAME}.v"), case)
    print(f"cases written to {args.out}: good {' '.join(FAULTS)}")


if __name__ == "__main__":
    main()
