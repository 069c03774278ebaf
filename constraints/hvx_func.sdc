# ============================================================================
# hvx_func.sdc  Functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# Pipe period (ps). The 1.25 GHz grade sets it before it reads this file.
if {![info exists pipe_period]} {
    set pipe_period 941
}

create_clock -name iclk -period $pipe_period [get_ports iclk]
create_clock -name eclk -period $pipe_period [get_ports eclk]
create_clock -name rclk -period 4000 [get_ports rclk]

set_clock_uncertainty -setup 30 [get_clocks {iclk eclk rclk}]
set_clock_uncertainty -hold   8 [get_clocks {iclk eclk rclk}]

# iclk and eclk come from one PLL and may stand 40 ps apart either way, so
# that offset is added to the uncertainty between them.
set_clock_uncertainty -from [get_clocks iclk] -to [get_clocks eclk] -setup 70
set_clock_uncertainty -from [get_clocks iclk] -to [get_clocks eclk] -hold  48
set_clock_uncertainty -from [get_clocks eclk] -to [get_clocks iclk] -setup 70
set_clock_uncertainty -from [get_clocks eclk] -to [get_clocks iclk] -hold  48

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the root muxes pass iclk, eclk and rclk, and every clock
# gate follows its enable
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port groups, drive, load and derates
# ============================================================================

source [file join [file dirname [info script]] hvx_common.sdc]

# Mean clock arrival, for the port budgets
source /opt/signoff/sdc.tcl

# ============================================================================
# Ingress pipes (iclk)
# ============================================================================

set iclk_mean [at_mean_arrival iclk]

set_input_delay  {*}$iclk_mean -max 425 $ingress_inputs
set_input_delay  {*}$iclk_mean -min 425 $ingress_inputs
set_output_delay {*}$iclk_mean -max 425 $ingress_outputs
set_output_delay {*}$iclk_mean -min   0 $ingress_outputs

# ============================================================================
# Egress pipes (eclk)
# ============================================================================

set eclk_mean [at_mean_arrival eclk]

set_input_delay  {*}$eclk_mean -max 470 $egress_inputs
set_input_delay  {*}$eclk_mean -min 470 $egress_inputs
set_output_delay {*}$eclk_mean -max 470 $egress_outputs
set_output_delay {*}$eclk_mean -min   0 $egress_outputs

# ============================================================================
# Register port (rclk)
# ============================================================================

set rclk_mean [at_mean_arrival rclk]

set_input_delay  {*}$rclk_mean -max 1600 $register_inputs
set_input_delay  {*}$rclk_mean -min 1600 $register_inputs
set_output_delay {*}$rclk_mean -max 1600 $register_outputs
set_output_delay {*}$rclk_mean -min    0 $register_outputs

# ============================================================================
# Register bridge crossings (rclk and iclk)
# ============================================================================

# rclk is asynchronous to iclk and meets it only in the register bridge, on
# request and acknowledge levels through two-flop synchronisers and on words
# held while the handshake is open. Each crossing is bounded by one iclk
# period without clock latency, so a held word settles a cycle before the
# synchronised level that qualifies it is used.
set_max_delay $pipe_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks iclk]

# Same bound from the iclk side: the acknowledge level and the held read data
set_max_delay $pipe_period -ignore_clock_latency -from [get_clocks iclk] -to [get_clocks rclk]

# Asynchronous crossing into iclk, which has no hold relation
set_false_path -hold -from [get_clocks rclk] -to [get_clocks iclk]

# Asynchronous crossing into rclk, which has no hold relation
set_false_path -hold -from [get_clocks iclk] -to [get_clocks rclk]

# ============================================================================
# Scan ports
# ============================================================================

# Chains are stitched in layout, so the scan ports carry paths only once
# scan flops stand in the netlist.
if {[llength [get_pins -quiet -hierarchical */SI]]} {

    # Bound of the scan ports (ps). The 1.25 GHz grade sets its own.
    if {![info exists scan_port_bound]} {
        set scan_port_bound $pipe_period
    }

    # scan_in reaches only scan inputs, which scan_en = 0 deselects in this
    # mode, and no functional clock launches it. It is bounded like an
    # asynchronous input, by default with the one-period bound of the
    # crossings.
    set_max_delay $scan_port_bound -ignore_clock_latency -from $scan_inputs

    # scan_in has no hold relation to a functional clock
    set_false_path -hold -from $scan_inputs

    # scan_out follows the last flop of its chain, and nothing samples it
    # outside shift. The same bound keeps its wire short.
    set_max_delay $scan_port_bound -ignore_clock_latency -to $scan_outputs

    # scan_out has no hold relation to a functional clock
    set_false_path -hold -to $scan_outputs
}

# ============================================================================
# Resets
# ============================================================================

# irst_n and erst_n are asynchronous at the pins and reach only reset
# synchronisers, one of them through their combination into both pipe
# domains. One pipe period bounds them, so both domains see a reset edge
# within one cycle of each other.
set_max_delay $pipe_period -ignore_clock_latency -from [get_ports {irst_n erst_n}]

# rrst_n is asynchronous and reaches only the rclk reset synchroniser. The
# same bound keeps it a short wire in the south strip.
set_max_delay $pipe_period -ignore_clock_latency -from [get_ports rrst_n]

# Asynchronous resets have no hold relation to any clock
set_false_path -hold -from $reset_ports
