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
except = ["spare_g002_flop_0", "spare_g006_flop_0", "spare_g006_flop_1", "spare_g006_flop_2",
          "spare_g008_flop_0", "spare_g011_flop_0", "spare_g014_flop_0", "spare_g014_flop_1",
          "spare_g021_flop_0", "spare_g021_flop_1", "spare_g023_flop_0", "spare_g027_flop_0",
          "spare_g028_flop_0", "spare_g030_flop_0", "spare_g031_flop_0", "spare_g049_flop_0",
          "spare_g059_flop_0", "spare_g067_flop_0", "spare_g069_flop_0", "spare_g072_flop_0",
          "spare_g074_flop_0", "spare_g076_flop_0", "spare_g078_flop_0", "spare_g080_flop_0",
          "spare_g091_flop_0", "spare_g092_flop_0", "spare_g093_flop_0", "spare_g097_flop_0",
          "spare_g101_flop_0", "spare_g104_flop_0", "spare_g105_flop_0", "spare_g105_flop_1"]
reason = "release 1.2 adds spare cells only; each spare flop joins an existing leaf clock net as a new sink, and no clock tree cell, released cell or pin changes"

# Bounds from the spare plan: 1,423 cells in 107 groups, no cell removed
# or moved, and 245 nets routed (214 tie nets and the leaf clock nets of
# 32 spare flops). The cells get 1%. The nets keep the bound of 298 set on
# release 1.1's earlier layout, for the neighbours that the router rewires
# to reach the new pins (50 nets, 20.4%, on this layout).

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
