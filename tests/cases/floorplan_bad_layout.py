# ============================================================================
# floorplan_bad_layout.py  Writer of the bad layout for the floorplan check
# ============================================================================

# Planted faults: bank 0 of destination 1 turned R90 and so out of the
# north row, bank 0 of destination 2 at R180, destinations 2 and 3 swapped
# in the south row, a scan flop and the north row of sites inside macro
# halos, in0_valid on the east edge, in1_valid on M8, no supply mesh, two
# chains of unequal length, and a change of domain without a lockup latch.
# The same file stands for the floorplan, whose utilization is then far
# under the target.

import os
import sys

MACRO = "fakeregfile_128x64"
FLOP = "SDFHx1_ASAP7_75t_R"
DIE = (109566, 142020)
NORTH_Y = 112464
SOUTH_Y = 5424

# Destination, bank, x, y and DEF orientation of each macro
MACROS = [
    (0, 0, 61624, NORTH_Y, "FN"),
    (0, 1, 96456, NORTH_Y, "N"),
    (1, 0, 17896, NORTH_Y, "W"),
    (1, 1, 52680, NORTH_Y, "N"),
    (2, 0, 61624, SOUTH_Y, "S"),
    (2, 1, 96456, SOUTH_Y, "N"),
    (3, 0, 17896, SOUTH_Y, "FN"),
    (3, 1, 52680, SOUTH_Y, "N"),
]

FLOPS = [
    ("scan_flop_0", 20000, 1080),
    ("scan_flop_1", 30000, 1080),
    ("scan_flop_2", 60000, 120000),
]

# Name, direction, layer, x and y of each pin
PINS = [
    ("in0_valid", "INPUT", "M4", DIE[0] - 12, 130000),
    ("in1_valid", "INPUT", "M8", 12, 100000),
    ("scan_en", "INPUT", "M5", 10000, 12),
    ("scan_in[0]", "INPUT", "M5", 11000, 12),
    ("scan_out[0]", "OUTPUT", "M5", 12000, 12),
    ("scan_in[1]", "INPUT", "M5", 13000, 12),
    ("scan_out[1]", "OUTPUT", "M5", 14000, 12),
]

# Chain 0 runs through flops 0 and 1, chain 1 through flop 2 alone.
NETS = [
    ("in0_valid", [("PIN", "in0_valid")]),
    ("in1_valid", [("PIN", "in1_valid")]),
    ("scan_en", [("PIN", "scan_en")] + [(name, "SE") for name, _, _ in FLOPS]),
    ("scan_in[0]", [("PIN", "scan_in[0]"), ("scan_flop_0", "SI")]),
    ("scan_link_0", [("scan_flop_0", "QN"), ("scan_flop_1", "SI")]),
    ("scan_out[0]", [("PIN", "scan_out[0]"), ("scan_flop_1", "QN")]),
    ("scan_in[1]", [("PIN", "scan_in[1]"), ("scan_flop_2", "SI")]),
    ("scan_out[1]", [("PIN", "scan_out[1]"), ("scan_flop_2", "QN")]),
]


def macro_name(destination, bank):
    return "g_dest\\[%d\\].u_queue.g_bank\\[%d\\].u_ram.u_macro" % (destination, bank)


def main(path):
    lines = [
        "# Written by tests/cases/floorplan_bad_layout.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN hvx ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( %d %d ) ;" % DIE,
        "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1989 BY 1 STEP 54 0 ;",
        "ROW ROW_1 asap7sc7p5t 1080 140670 FS DO 1989 BY 1 STEP 54 0 ;",
        "COMPONENTS %d ;" % (len(MACROS) + len(FLOPS)),
    ]
    for destination, bank, x, y, orientation in MACROS:
        lines.append("    - %s %s + FIXED ( %d %d ) %s ;"
                     % (macro_name(destination, bank), MACRO, x, y, orientation))
    for name, x, y in FLOPS:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, FLOP, x, y))
    lines.append("END COMPONENTS")

    lines.append("PINS %d ;" % len(PINS))
    for name, direction, layer, x, y in PINS:
        lines += ["    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction),
                  "      + PORT",
                  "        + LAYER %s ( -12 -12 ) ( 12 12 )" % layer,
                  "        + PLACED ( %d %d ) N ;" % (x, y)]
    lines.append("END PINS")

    lines.append("NETS %d ;" % len(NETS))
    for name, terminals in NETS:
        lines.append("    - %s %s ;" % (name, " ".join("( %s %s )" % terminal for terminal in terminals)))
    lines += ["END NETS", "END DESIGN"]

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: floorplan_bad_layout.py OUTPUT.def")
    main(sys.argv[1])
