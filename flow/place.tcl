# ============================================================================
# place.tcl  Design repair, legal placement and slow-corner timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db  [require_env IN_ODB]
read_sdc [require_env PLACE_SDC]
set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]

# On-chip variation comes with the constraints, as at sign-off: 5% on
# cells and wires, 10% on the bank macros, whose only view is typical

set report_dir [require_env REPORT_DIR]

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement

if {[require_env PLACE_BUFFER_PORTS]} {
    buffer_ports
}

# Slew, load and fanout, which also builds the scan enable tree
repair_design

# Test nets
# scan_en and test_mode are held by case analysis in every session, so no
# later repair sees their slew, and in the 1.25 GHz grade setup and power
# repair sized their trees down until sign-off found 47 enable pins over
# the limit. There the trees are held as this repair builds them.
set held_nets 0
set pending {}
if {[require_env HOLD_TEST_NETS]} {
    foreach port {scan_en test_mode} {
        lappend pending [[ord::get_db_block] findNet $port]
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch 1
    incr held_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "test nets held: $held_nets"

# Port registers beside their pins
# The scan stage set them there. Legalization puts them on their rows, and
# they are held while the placement is improved, which would draw them
# back toward their logic.
source [file join [file dirname [info script]] port_registers.tcl]
detailed_placement
set held_port_registers {}
if {[port_registers_wanted]} {
    foreach entry [port_registers [ord::get_db_block]] {
        set inst [lindex $entry 0]
        $inst setPlacementStatus FIRM
        lappend held_port_registers $inst
    }
    puts "port registers held beside their pins: [llength $held_port_registers]"
}
improve_placement
foreach inst $held_port_registers {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max
report_tns

set out [open $report_dir/timing_ss.txt w]
puts $out [format "%-24s %9.1f" "worst slack (ps)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $out [format "%-24s %9.1f" "total negative (ps)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $out ""

# Worst endpoints, one path each: start, end, cells on the data path, slack
set path_ends [find_timing_paths -path_delay max -group_path_count [require_env PLACE_REPORT_PATHS] \
    -endpoint_path_count 1 -sort_by_slack]
puts $out [format "%9s %6s %8s  %-60s %s" slack depth arrival startpoint endpoint]
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }

    # Depth counts the cells between the launching and capturing registers.
    set depth [expr {max(0, [llength $cells] - 2)}]
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%9.1f %6d %8.1f  %-60s %s" $slack $depth \
        [get_property $path_end arrival] $start $end]
}
puts $out ""
close $out

# Constraint coverage: unconstrained endpoints and unclocked registers
# are listed for the constraints, not repaired here.
sta::redirect_file_begin $report_dir/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/timing_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/electrical_ss.txt
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db      [require_env OUT_ODB]
write_def     [require_env OUT_DEF]
write_verilog [file rootname [require_env OUT_ODB]].v
