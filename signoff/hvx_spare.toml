# ============================================================================
# hvx_spare.toml  Sign-off of release 1.2, spare cells on release 1.1
# ============================================================================

include = "signoff/hvx.limits.toml"
design  = "build/hvx-eco/source/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Clock relations
# ----------------------------------------------------------------------------

# iclk and eclk come from one PLL within 40 ps of each other
related_clocks = [["iclk", "eclk"]]

[files]
synth = "build/hvx-eco/synth/hvx_synth.v"
def   = "build/hvx-spare/final/hvx_final.def"
gds   = "build/hvx-spare/final/hvx_final.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.1 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/hvx-eco/final/hvx_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The spare flops of the plan, each a new sink on an existing leaf net
except = ["spare_g000_flop_0", "spare_g003_flop_0", "spare_g003_flop_1", "spare_g017_flop_0",
          "spare_g017_flop_1", "spare_g019_flop_0", "spare_g019_flop_1", "spare_g019_flop_2",
          "spare_g023_flop_0", "spare_g026_flop_0", "spare_g027_flop_0", "spare_g027_flop_1",
          "spare_g027_flop_2", "spare_g031_flop_0", "spare_g043_flop_0", "spare_g045_flop_0",
          "spare_g050_flop_0", "spare_g060_flop_0", "spare_g062_flop_0", "spare_g065_flop_0",
          "spare_g066_flop_0", "spare_g067_flop_0", "spare_g081_flop_0", "spare_g083_flop_0",
          "spare_g084_flop_0", "spare_g085_flop_0", "spare_g090_flop_0", "spare_g095_flop_0",
          "spare_g098_flop_0", "spare_g103_flop_0", "spare_g103_flop_1", "spare_g106_flop_0",
          "spare_g107_flop_0"]
reason = "release 1.2 adds spare cells only; each spare flop joins an existing leaf clock net as a new sink, and no clock tree cell, released cell or pin changes"

# Bounds from the spare plan: 1,437 cells in 108 groups, no cell removed
# or moved, and 249 nets routed (216 tie nets and the leaf clock nets of
# 33 spare flops). Cells and nets keep the bounds of 1,438 and 298 set on
# release 1.1's earlier layout; the nets' bound leaves 20% for the
# neighbours that the router rewires to reach the new pins.

[[goal]]
figure = "cells_added"
max    = 1438

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 298

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/hvx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hvx_shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------

# In shift the functional ports keep their functional budgets, counted from
# tclk, so that every port stays timed in both modes.

[[timing.port]]
name      = "in*"
modes     = ["shift"]
input_ns  = [0.425, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "out*"
modes     = ["shift"]
input_ns  = [0.470, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [1.6, 1.6]
output_ns = [0.0, 1.6]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Register bridge between rclk and iclk

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_level", "u_reg_bridge.acknowledge_level"]
reason = "four-phase request and acknowledge levels, each through a two-flop hvx_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.held_write", "u_reg_bridge.held_address", "u_reg_bridge.held_write_data", "u_reg_bridge.read_data"]
reason = "request words and read data are held while the handshake is open, and captured only under the synchronised request or acknowledge"

# Resets

[[crossing]]
scheme = "reset"
from   = ["irst_n", "erst_n", "rrst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each re-timed by a two-flop hvx_reset_sync in the domain it resets"

[[crossing]]
scheme = "reset"
from   = ["irst_n", "erst_n", "rrst_n"]
modes  = ["shift"]
reason = "in shift the same reset synchronisers run on tclk, and the scan flops take no reset while scan_en is high"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their sixteen chains and the lockup latches between clock domains are put in after the first global placement"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, so that the capturing flop sees the bit half a period late"
