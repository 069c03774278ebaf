# ============================================================================
# hvx_metal.toml  Sign-off of release 1.3, a metal-only ECO
# ============================================================================

include = "signoff/hvx.limits.toml"
design  = "build/hvx-metal/source/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Clock relations
# ----------------------------------------------------------------------------

# iclk and eclk come from one PLL within 40 ps of each other
related_clocks = [["iclk", "eclk"]]

[files]
synth = "build/hvx-metal/synth/hvx_synth.v"
def   = "build/hvx-metal/final/hvx_final.def"
gds   = "build/hvx-metal/final/hvx_final.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.2 layout
# ----------------------------------------------------------------------------

[frozen]
start = "build/hvx-spare/final/hvx_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# The ECO moves 116 pins, creates 35 nets and changes the pins of 34
# (changed_nets.txt of the patch stage). On the patched layout make
# metal-nets counts 70 nets wired anew, those 69 and one neighbour that the
# router rewired. The bound gives that figure 10%.

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 77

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
