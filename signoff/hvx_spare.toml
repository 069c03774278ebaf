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
except = ["spare_g002_flop_0", "spare_g002_flop_1", "spare_g003_flop_0", "spare_g005_flop_0",
          "spare_g010_flop_0", "spare_g014_flop_0", "spare_g014_flop_1", "spare_g017_flop_0",
          "spare_g025_flop_0", "spare_g026_flop_0", "spare_g031_flop_0", "spare_g046_flop_0",
          "spare_g048_flop_0", "spare_g050_flop_0", "spare_g055_flop_0", "spare_g055_flop_1",
          "spare_g059_flop_0", "spare_g079_flop_0", "spare_g082_flop_0", "spare_g082_flop_1",
          "spare_g085_flop_0", "spare_g089_flop_0", "spare_g098_flop_0", "spare_g101_flop_0",
          "spare_g102_flop_0", "spare_g103_flop_0", "spare_g104_flop_0", "spare_g105_flop_0",
          "spare_g107_flop_0"]
reason = "release 1.2 adds spare cells only; each spare flop joins an existing leaf clock net as a new sink, and no clock tree cell, released cell or pin changes"

# Bounds from the spare plan: 1,459 cells in 110 groups, no cell removed
# or moved, and 249 nets routed (220 tie nets and 29 leaf clock nets). The
# cells get 1%. The nets get 20%, as in release 1.1, for the neighbours
# that the router rewires to reach the new pins (36 nets, 14%, on this
# layout).

[[goal]]
figure = "cells_added"
max    = 1473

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
