# ============================================================================
# hvx_shift.sdc  Scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name tclk -period 10000 [get_ports tclk]

# Pipe period (ps), for the bounds of the resets. The 1.25 GHz grade sets
# it before it reads this file.
if {![info exists pipe_period]} {
    set pipe_period 941
}

set_clock_uncertainty -setup 30 [get_clocks tclk]
set_clock_uncertainty -hold   8 [get_clocks tclk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: the root muxes pass tclk to every flop, and the test input of
# every clock gate holds it open
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port groups, drive, load and derates
# ============================================================================

source [file join [file dirname [info script]] hvx_common.sdc]

# Mean clock arrival, for the port budgets
source /opt/signoff/sdc.tcl

# ============================================================================
# Scan ports (tclk, at the pins)
# ============================================================================

set_input_delay  -clock tclk -max 3000 $scan_inputs
set_input_delay  -clock tclk -min    0 $scan_inputs
set_output_delay -clock tclk -max 3000 $scan_outputs
set_output_delay -clock tclk -min    0 $scan_outputs

# ============================================================================
# Functional ports (tclk)
# ============================================================================

# The functional ports keep their own budgets in shift, counted from tclk,
# which then clocks the registers behind them.
set tclk_mean [at_mean_arrival tclk]

set_input_delay  {*}$tclk_mean -max  425 $ingress_inputs
set_input_delay  {*}$tclk_mean -min  425 $ingress_inputs
set_output_delay {*}$tclk_mean -max  425 $ingress_outputs
set_output_delay {*}$tclk_mean -min    0 $ingress_outputs

set_input_delay  {*}$tclk_mean -max  470 $egress_inputs
set_input_delay  {*}$tclk_mean -min  470 $egress_inputs
set_output_delay {*}$tclk_mean -max  470 $egress_outputs
set_output_delay {*}$tclk_mean -min    0 $egress_outputs

set_input_delay  {*}$tclk_mean -max 1600 $register_inputs
set_input_delay  {*}$tclk_mean -min 1600 $register_inputs
set_output_delay {*}$tclk_mean -max 1600 $register_outputs
set_output_delay {*}$tclk_mean -min    0 $register_outputs

# ============================================================================
# Resets
# ============================================================================

# irst_n and erst_n are asynchronous at the pins and reach only reset
# synchronisers, now clocked by tclk. They keep their functional bound of
# one pipe period.
set_max_delay $pipe_period -ignore_clock_latency -from [get_ports {irst_n erst_n}]

# rrst_n is asynchronous and reaches only its reset synchroniser, with the
# same bound as in functional mode
set_max_delay $pipe_period -ignore_clock_latency -from [get_ports rrst_n]

# Asynchronous resets have no hold relation to tclk
set_false_path -hold -from $reset_ports
