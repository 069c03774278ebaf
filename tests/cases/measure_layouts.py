# ============================================================================
# measure_layouts.py  Writer of the bad layouts for the measurements
# ============================================================================

import os
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "SDFHx1_ASAP7_75t_R"


class Layout:
    """A small placed DEF, built component by component"""

    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.components = []
        self.pins = []
        self.nets = {}
        self.rows = []

    def cell(self, name, master, x, y):
        self.components.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, x, y))

    def connect(self, net, *terminals):
        self.nets.setdefault(net, []).extend(terminals)

    def pin(self, name, direction, x, y):
        self.pins.append((name, direction, x, y))
        self.connect(name, ("PIN", name))

    def row(self, y, sites):
        self.rows.append("ROW ROW_%d asap7sc7p5t 1080 %d N DO %d BY 1 STEP 54 0 ;"
                         % (len(self.rows), y, sites))

    def write(self, path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        lines = ["# Written by tests/cases/measure_layouts.py", "VERSION 5.8 ;",
                 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % self.name,
                 "UNITS DISTANCE MICRONS 1000 ;",
                 "DIEAREA ( 0 0 ) ( %d %d ) ;" % (self.width, self.height)]
        lines += self.rows
        lines += ["", "COMPONENTS %d ;" % len(self.components)] + self.components
        lines += ["END COMPONENTS", "", "PINS %d ;" % len(self.pins)]
        for name, direction, x, y in self.pins:
            lines += ["    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction),
                      "      + PORT",
                      "        + LAYER M4 ( -42 -12 ) ( 42 12 )",
                      "        + FIXED ( %d %d ) N ;" % (x, y)]
        lines += ["END PINS", "", "NETS %d ;" % len(self.nets)]
        for net, terminals in self.nets.items():
            lines.append("    - %s %s + USE SIGNAL ;"
                         % (net, " ".join("( %s %s )" % terminal for terminal in terminals)))
        lines += ["END NETS", "", "END DESIGN", ""]
        with open(path, "w") as out:
            out.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The ingress credit flop hangs six buffers and a 128 um wire behind its
# partner, so iclk skew, the ingress port spread and the clock slew all
# fail. The egress pair shares one buffer and passes.
def clock_case():
    layout = Layout("clock_case", 150000, 60000)
    layout.pin("iclk", "INPUT", 0, 20250)
    layout.pin("in0_valid", "INPUT", 0, 21600)
    layout.pin("in0_credit", "OUTPUT", 0, 22950)
    layout.pin("eclk", "INPUT", 150000, 40500)
    layout.pin("out0_ready", "INPUT", 150000, 41850)
    layout.pin("out0_valid", "OUTPUT", 150000, 43200)

    # iclk tree
    layout.cell("iclk_root", BUFFER, 5400, 20250)
    layout.connect("iclk", ("iclk_root", "A"))
    layout.connect("iclk_leaf", ("iclk_root", "Y"))
    layout.cell("ingress_input", FLOP, 8100, 20250)
    layout.connect("iclk_leaf", ("ingress_input", "CLK"))
    previous = "iclk_leaf"
    for index in range(6):
        name = "iclk_chain%d" % index
        layout.cell(name, BUFFER, 5400 + 1080 * (index + 1), 21330)
        layout.connect(previous, (name, "A"))
        previous = "iclk_chain_net%d" % index
        layout.connect(previous, (name, "Y"))
    layout.cell("ingress_credit", FLOP, 140400, 21330)
    layout.connect(previous, ("ingress_credit", "CLK"))

    # Ingress data
    layout.connect("in0_valid", ("ingress_input", "D"))
    layout.connect("staged", ("ingress_input", "QN"), ("ingress_credit", "D"))
    layout.connect("in0_credit", ("ingress_credit", "QN"))

    # eclk tree and egress data
    layout.cell("eclk_root", BUFFER, 135000, 40500)
    layout.connect("eclk", ("eclk_root", "A"))
    layout.connect("eclk_leaf", ("eclk_root", "Y"))
    layout.cell("egress_ready", FLOP, 137700, 40500)
    layout.cell("egress_output", FLOP, 137700, 40770)
    layout.connect("eclk_leaf", ("egress_ready", "CLK"), ("egress_output", "CLK"))
    layout.connect("out0_ready", ("egress_ready", "D"))
    layout.connect("ready_held", ("egress_ready", "QN"), ("egress_output", "D"))
    layout.connect("out0_valid", ("egress_output", "QN"))
    layout.write(os.path.join(OUT, "measure_clocks", "layout.def"))


# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# One hold buffer of each cause, and a delay cell found by its master, in
# a layout too small to carry them within the area limit. The scan hop
# also crosses from eclk to iclk, and must still count as scan.
def hold_case():
    layout = Layout("hold_case", 60000, 40000)
    layout.pin("iclk", "INPUT", 0, 10000)
    layout.pin("eclk", "INPUT", 60000, 10000)

    for name, x, y in [("write_register", 10800, 20250), ("pointer", 10800, 21330),
                       ("scan_target", 10800, 22410)]:
        layout.cell(name, FLOP, x, y)
        layout.connect("iclk", (name, "CLK"))
    for name, x, y in [("pointer_capture", 48600, 21330), ("read_side", 48600, 22410)]:
        layout.cell(name, FLOP, x, y)
        layout.connect("eclk", (name, "CLK"))
    layout.cell("bank", "fakeregfile_128x64", 25000, 2000)
    layout.connect("iclk", ("bank", "wclk"))
    layout.connect("eclk", ("bank", "rclk"))

    # Macro pin
    layout.cell("hold1", BUFFER, 16200, 20250)
    layout.connect("write_enable", ("write_register", "QN"), ("hold1", "A"))
    layout.connect("write_enable_held", ("hold1", "Y"), ("bank", "wen_in"))

    # Crossing from iclk to eclk
    layout.cell("hold2", BUFFER, 43200, 21330)
    layout.connect("pointer_value", ("pointer", "QN"), ("hold2", "A"))
    layout.connect("pointer_held", ("hold2", "Y"), ("pointer_capture", "D"))

    # Scan hop from eclk to iclk
    layout.cell("hold3", BUFFER, 16200, 22410)
    layout.connect("captured", ("pointer_capture", "QN"), ("hold3", "A"), ("read_side", "D"))
    layout.connect("scan_hop", ("hold3", "Y"), ("scan_target", "SI"))

    # Within iclk
    layout.cell("hold4", BUFFER, 16200, 23490)
    layout.connect("target_value", ("scan_target", "QN"), ("hold4", "A"))
    layout.connect("target_held", ("hold4", "Y"), ("write_register", "D"))

    # Delay cell on a crossing from eclk to iclk
    layout.cell("read_delay", "HB1xp67_ASAP7_75t_R", 43200, 22410)
    layout.connect("read_value", ("read_side", "QN"), ("read_delay", "A"))
    layout.connect("read_held", ("read_delay", "Y"), ("pointer", "D"))
    layout.write(os.path.join(OUT, "measure_hold", "layout.def"))


# ----------------------------------------------------------------------------
# Cell usage
# ----------------------------------------------------------------------------

# Four of ten standard cells are SLVT, over the 32% limit. Taps and fill
# are left out of the count.
def cells_case():
    layout = Layout("cells_case", 20000, 10000)
    for index in range(20):
        layout.row(1080 + 270 * index, 300)
    masters = ["BUFx2_ASAP7_75t_SL"] * 4 + ["BUFx2_ASAP7_75t_R"] * 3 + ["INVx1_ASAP7_75t_L"] * 3
    masters += ["TAPCELL_ASAP7_75t_R"] * 4 + ["FILLER_ASAP7_75t_R"] * 6
    for index, master in enumerate(masters):
        layout.cell("cell%d" % index, master, 1080 + 1080 * (index % 10), 1080 + 270 * (index // 10))
    layout.write(os.path.join(OUT, "measure_cells", "layout.def"))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: measure_layouts.py OUTPUT_FOLDER")
    OUT = sys.argv[1]
    clock_case()
    hold_case()
    cells_case()
