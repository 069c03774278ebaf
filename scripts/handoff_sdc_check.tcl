# ============================================================================
# handoff_sdc_check.tcl  Worst slack of hand-off constraints at one corner
# ============================================================================

proc require_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}

set sdc_file [require_env CHECK_SDC]
set out_file [require_env CHECK_OUT]

# Netlist and corner
foreach lib [require_env CHECK_LIBS] {
    read_liberty $lib
}
read_verilog [require_env CHECK_NETLIST]
link_design [require_env CHECK_DESIGN]

# The constraints must stand alone.
set channel [open $sdc_file]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|include|read_sdc)\s} $text line]} {
    error "$sdc_file reads another file: $line"
}

set ::[require_env CHECK_CORNER_VARIABLE] [require_env CHECK_SELECTION]
read_sdc -echo $sdc_file

# Chip's own setup, as sign-off sets it
lassign [require_env CHECK_DERATES] early late
set_timing_derate -early $early
set_timing_derate -late  $late
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Parasitics, which must cover every driven net
read_spef [require_env CHECK_SPEF]
source [file join [file dirname [file normalize [info script]]] parasitic_cover.tcl]
lassign [parasitic_cover] open missing
if {[llength $missing]} {
    error "parasitics do not cover the netlist: [llength $missing] drivers, first [lindex $missing 0]"
}

# Worst slack
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
set channel [open $out_file.tmp w]
puts $channel [format "setup_ns %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $channel [format "hold_ns  %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $channel

# Constraints as the timer holds them, in the form of sign-off's record
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 6 [file rootname $out_file].sdc
file rename -force $out_file.tmp $out_file
