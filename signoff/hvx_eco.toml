# ============================================================================
# hvx_eco.toml  Sign-off of release 1.1, an ECO on release 1.0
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
def   = "build/hvx-eco/final/hvx_final.def"
gds   = "build/hvx-eco/final/hvx_final.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/hvx/final/hvx_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The sixteen cells that formed bit 0 of each counter's next value; the
# patch gives that bit the read's increment through a new cone.
except = ["u_regs._1766_", "u_regs._1854_", "u_regs._1944_", "u_regs._2035_",
          "u_regs._2126_", "u_regs._2215_", "u_regs._2306_", "u_regs._2383_",
          "u_regs._2474_", "u_regs._2566_", "u_regs._2658_", "u_regs._2747_",
          "u_regs._2839_", "u_regs._2916_", "u_regs._3008_", "u_regs._3090_"]
reason = "release 1.1 changes the counters' next state and gate enables only; every other cell, the clock tree and the pins stay as released"

# Bounds from the edit of the synthesized patch: 621 cells over 529 changed
# register and gate inputs, 16 cells of the old counter bit 0 removed, and
# 1,231 nets rerouted. Cells and nets get 10% and 20% for repair and for
# the neighbours that the router rewires.

[[goal]]
figure = "cells_added"
max    = 683

[[goal]]
figure = "cells_removed"
max    = 18

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1477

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
