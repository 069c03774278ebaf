# ============================================================================
# cts.tcl  Clock trees, bank macro clocks and the tclk feed
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_corners {slow typical}

read_db  [require_env IN_ODB]
read_sdc [require_env FUNC_SDC]

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/cts.txt w]

proc location_um {iterm} {
    lassign [iterm_location $iterm] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Wire estimates
# Clock wires run on M5, far below the platform's average clock value.
set_wire_rc -clock  -layer [require_env CTS_WIRE_LAYER]
set_wire_rc -signal -layer [require_env SIGNAL_WIRE_LAYER]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root muxes
# ----------------------------------------------------------------------------

# tclk reaches the three root muxes, through the buffer at its pin and any
# that placement added. Each mux takes its domain's clock on its other
# clock input.
set tclk_net     [[$block findBTerm [require_env TCLK_PORT]] getNet]
set feed_buffers {}
set mux_iterms   {}
set nets         [list $tclk_net]
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend feed_buffers $inst
            lappend nets [[output_iterm $inst] getNet]
        } else {
            lappend mux_iterms $iterm
        }
    }
}
if {[llength $mux_iterms] != 3} {
    error "tclk reaches [llength $mux_iterms] pins, expected the three root muxes"
}

set root_muxes {}
foreach iterm $mux_iterms {
    set mux_name [[$iterm getInst] getName]
    foreach other [get_pins -of_objects [get_cells $mux_name] -filter "direction==input"] {
        set clocks [get_property $other clocks]
        if {[llength $clocks]} {
            dict set root_muxes [get_name [lindex $clocks 0]] \
                [list [iterm_name $iterm] [get_full_name $other]]
        }
    }
}
note $out "root muxes: [dict keys $root_muxes]"

# A release may name each root mux's cell. The tree is built with those
# cells, and they are held from the end of the tree on.
set mux_cells {}
if {[info exists ::env(CLOCK_MUX_CELLS)]} {
    set mux_cells $::env(CLOCK_MUX_CELLS)
}
foreach {clock cell} $mux_cells {
    set mux [[$block findITerm [lindex [dict get $root_muxes $clock] 0]] getInst]
    $mux swapMaster [$db findMaster $cell]
}

# ----------------------------------------------------------------------------
# Bank macro clock gates
# ----------------------------------------------------------------------------

# Each macro clock pin has a leaf gate of its own, whose smallest size
# gives the 25 fF pin a slow edge. The gate is enlarged so that it drives
# the pin alone, and the tree builder then balances gate and macro as one
# sink, counting the time behind the gate. Taken off the tree and hung
# back after it, a macro came 80 to 100 ps after its registers, because a
# gate on the register tree adds its own delay behind a register's
# arrival. The tree builder may size every clock gate.
unset_dont_use [get_lib_cells [require_env CTS_GATE_CELLS]]

set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [require_env MACRO]} {
        continue
    }
    foreach pin_name [require_env MACRO_CLOCK_PINS] {
        set macro_iterm [$inst findITerm $pin_name]
        set gate        [[driver_iterm [$macro_iterm getNet]] getInst]
        if {![is_clock_gate $gate] || [llength [[$macro_iterm getNet] getITerms]] != 2} {
            error "[iterm_name $macro_iterm] has no leaf gate of its own"
        }
        $gate swapMaster [$db findMaster [require_env MACRO_CLOCK_GATE]]
        lappend macro_gates [list $macro_iterm]
    }
}
note $out "macro leaf gates: [llength $macro_gates]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set_cts_config \
    -buf_list  [require_env CTS_BUFFERS] \
    -root_buf  [require_env CTS_ROOT_BUFFER] \
    -apply_ndr [require_env CTS_NDR]

# Options of the router's own tree builder come from its hook.
set cts_options {}
source [require_env CTS_HOOK]
clock_tree_synthesis {*}$cts_options

# The tree builder may size a root mux. A mux that the release names is set
# back to its cell and held before the insertion pads are sized on its delay.
# A buffer goes ahead of a held mux through mux_buffer, which frees the mux
# for the insertion alone.
proc mux_buffer {mux_pin args} {
    set mux  [[$::block findITerm $mux_pin] getInst]
    set held [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    set buffer [insert_buffer {*}$args -load_pins [get_pins $mux_pin]]
    $mux setDoNotTouch $held
    return $buffer
}

foreach {clock cell} $mux_cells {
    set mux [[$block findITerm [lindex [dict get $root_muxes $clock] 0]] getInst]
    if {[[$mux getMaster] getName] ne $cell} {
        note $out "root mux of $clock: [[$mux getMaster] getName] set back to $cell"
        $mux swapMaster [$db findMaster $cell]
    }
    $mux setDoNotTouch 1
}

set ::clock_tree_built 1
read_sdc [require_env FUNC_SDC]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# The pipe clocks must reach their registers at the insertion of the pipes'
# own trees, at the typical corner. A short tree is padded ahead of its root
# mux, which leaves the tree's skew and the tclk branch as they are.
set insertion [require_env CLOCK_PAD_AIM]

# A pad ahead of the root mux, held against repair
proc insertion_pad {clock mux_pin} {
    set pad [mux_buffer $mux_pin -buffer_cell [require_env CLOCK_PAD_BUFFER] \
        -location [location_um [$::block findITerm $mux_pin]] \
        -buffer_name ${clock}_insertion_pad -net_name ${clock}_insertion_pad]
    set_dont_touch $pad
    estimate_parasitics -placement
    return $pad
}

# The size of a pad that leaves the clock's mean insertion nearest the aim
proc size_pad {pad sinks aim} {
    unset_dont_touch $pad
    set best_miss ""
    foreach cell [require_env CLOCK_PAD_TRIM_BUFFERS] {
        replace_cell $pad $cell
        estimate_parasitics -placement
        set miss [expr {abs([lindex [arrival_spread $sinks typical] 1] - $aim)}]
        if {$best_miss eq "" || $miss < $best_miss} {
            set best_miss $miss
            set best_cell $cell
        }
    }
    replace_cell $pad $best_cell
    set_dont_touch $pad
    estimate_parasitics -placement
    return $best_cell
}

note $out ""
note $out [format "%-8s %9s %9s %6s  %s" clock before after pads "last pad"]
foreach clock [require_env CLOCK_INSERTION_CLOCKS] {
    set sinks    [clock_sinks $clock]
    set mux_pin  [lindex [dict get $root_muxes $clock] 1]
    set before   [lindex [arrival_spread $sinks typical] 1]
    set pad_list {}
    while {[lindex [arrival_spread $sinks typical] 1] < $insertion - [require_env CLOCK_INSERTION_TOLERANCE]} {
        lappend pad_list [insertion_pad $clock $mux_pin]
        if {[llength $pad_list] > [require_env CLOCK_MAX_PADS]} {
            error "$clock still short of $insertion ps after [llength $pad_list] pads"
        }
    }

    # A whole pad is about 22 ps, so the last one is sized to leave the mean
    # nearest the target. The sizes span about 7 ps in this place.
    set last_cell [require_env CLOCK_PAD_BUFFER]
    if {[llength $pad_list]} {
        set last_cell [size_pad [lindex $pad_list end] $sinks $insertion]
    }

    # A clock left below the middle of its least insertion and the aim
    # takes one more pad, and every pad is then sized in turn to land
    # nearest the aim, since the sizes of one pad alone cannot close a gap
    # of nearly a whole pad.
    set middle [expr {([require_env CLOCK_INSERTION_LEAST] + $insertion) / 2.0}]
    if {[llength $pad_list] && [lindex [arrival_spread $sinks typical] 1] < $middle} {
        lappend pad_list [insertion_pad $clock $mux_pin]
        foreach pad $pad_list {
            set last_cell [size_pad $pad $sinks $insertion]
        }
        append last_cell ", all [llength $pad_list] sized"
    }
    note $out [format "%-8s %9.1f %9.1f %6d  %s" $clock $before [lindex [arrival_spread $sinks typical] 1] \
        [llength $pad_list] $last_cell]
}

# ----------------------------------------------------------------------------
# Bank macro clocks against their registers
# ----------------------------------------------------------------------------

# A macro clock that comes after the registers feeding its inputs costs
# hold buffers at every input pin.
set data_pins(wclk) {waddr_in* wdata_in* wen_in}
set data_pins(rclk) {raddr_in* ren_in}

note $out ""
note $out [format "%-58s %-5s %8s %8s %8s" macro pin feeders macro lead]
foreach entry $macro_gates {
    lassign $entry macro_iterm
    set macro    [$macro_iterm getInst]
    set pin_name [[$macro_iterm getMTerm] getName]
    set feeders  {}
    foreach pattern $data_pins($pin_name) {
        foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name=~$pattern"] {
            foreach start [get_fanin -to $pin -startpoints_only] {
                if {![get_property $start is_port]} {
                    lappend feeders [get_full_name $start]
                }
            }
        }
    }
    set feeder_mean [lindex [arrival_spread [lsort -unique $feeders] slow] 1]
    set arrival     [clock_arrival [iterm_name $macro_iterm] slow]
    note $out [format "%-58s %-5s %8.1f %8.1f %8.1f" [$macro getName] $pin_name \
        $feeder_mean $arrival [expr {$feeder_mean - $arrival}]]
}

# ----------------------------------------------------------------------------
# tclk feed
# ----------------------------------------------------------------------------

# In shift every root mux passes tclk, so the crossings between domains
# become paths of one clock. tclk runs from the buffer at its pin to a
# buffer beside each mux, and each branch is padded until tclk reaches the
# registers of all three domains at one time. The rclk tree, far smaller
# than the others, is so padded to their insertion in shift alone.
set feed_root [lindex $feed_buffers 0]
if {$feed_root eq ""} {
    error "tclk has no buffer at its pin"
}
set removed [lmap inst [lrange $feed_buffers 1 end] {$inst getName}]
if {[llength $removed]} {
    remove_buffers {*}$removed
}
$feed_root swapMaster [$db findMaster [require_env TCLK_ROOT_BUFFER]]

dict for {clock pins} $root_muxes {
    lassign $pins tclk_pin
    mux_buffer $tclk_pin -buffer_cell [require_env TCLK_BRANCH_BUFFER] \
        -location [location_um [$block findITerm $tclk_pin]] \
        -buffer_name tclk_branch_$clock -net_name tclk_branch_$clock
}
repair_design
estimate_parasitics -placement

create_clock -name tclk -period [require_env TCLK_PERIOD] [get_ports [require_env TCLK_PORT]]
set_propagated_clock [get_clocks tclk]

# tclk at the registers of a domain: its arrival at the mux plus the
# functional tree behind the mux
set tree {}
dict for {clock pins} $root_muxes {
    lassign $pins tclk_pin clock_pin
    set mean [lindex [arrival_spread [clock_sinks $clock] slow] 1]
    dict set tree $clock [expr {$mean - [clock_arrival $clock_pin slow]}]
}

proc shift_arrival {clock} {
    lassign [dict get $::root_muxes $clock] tclk_pin
    expr {[clock_arrival $tclk_pin slow] + [dict get $::tree $clock]}
}

set latest 0.0
foreach clock [dict keys $root_muxes] {
    set latest [expr {max($latest, [shift_arrival $clock])}]
}

note $out ""
note $out [format "%-8s %9s %9s %9s %6s" domain tree before after pads]
dict for {clock pins} $root_muxes {
    lassign $pins tclk_pin
    set before [shift_arrival $clock]
    set pads   0
    while {[shift_arrival $clock] < $latest - [require_env TCLK_MATCH]} {
        mux_buffer $tclk_pin -buffer_cell [require_env TCLK_PAD_BUFFER] \
            -location [location_um [$block findITerm $tclk_pin]] \
            -buffer_name tclk_pad_$clock -net_name tclk_pad_$clock
        estimate_parasitics -placement
        incr pads
        if {$pads > [require_env TCLK_MAX_PADS]} {
            error "tclk branch of $clock still short of $latest ps after $pads pads"
        }
    }
    note $out [format "%-8s %9.1f %9.1f %9.1f %6d" $clock [dict get $tree $clock] $before \
        [shift_arrival $clock] $pads]
}
delete_clock [get_clocks tclk]

# Root mux cells that the release names, held since the tree
foreach {clock cell} $mux_cells {
    set mux [[$block findITerm [lindex [dict get $root_muxes $clock] 0]] getInst]
    if {[[$mux getMaster] getName] ne $cell || ![$mux isDoNotTouch]} {
        error "root mux of $clock is [[$mux getMaster] getName], not the held $cell"
    }
    note $out "root mux of $clock: $cell, held"
}

# Feed cells and nets stay as built.
set_dont_touch [get_cells [$feed_root getName]]
foreach inst [$block getInsts] {
    if {[string match tclk_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match tclk_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# ----------------------------------------------------------------------------
# Channel leaf buffers
# ----------------------------------------------------------------------------

# A tree buffer whose loads all belong to one unit region joins that
# region's group, so that legalization keeps it beside its sinks. Left
# free, a crowded channel pushed such buffers past the bank beside it,
# and their nets crossed the macro. Passes repeat until no buffer joins,
# so that the levels above the leaves follow them.
set joined 0
set passes 0
while {1} {
    set before $joined
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set groups {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend groups [[$iterm getInst] getGroup]
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "NULL"} {
            $groups addInst $inst
            incr joined
        }
    }
    incr passes
    if {$joined == $before} {
        break
    }
}
note $out ""
note $out "tree buffers held to their sinks' region: $joined in $passes passes"

# ----------------------------------------------------------------------------
# Test nets after the tree
# ----------------------------------------------------------------------------

# The tree sizes the clock gates, whose test inputs the held scan_en and
# test_mode trees drive. A release may repair those trees again here, with
# case analysis lifted so that their slew is seen, and hold them anew.
proc test_net_trees {block} {
    set nets    {}
    set cells   {}
    set pending [list [$block findNet scan_en] [$block findNet test_mode]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells $inst
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return [list $nets $cells]
}

if {[info exists ::env(TEST_NETS_AFTER_TREE)] && $::env(TEST_NETS_AFTER_TREE)} {
    lassign [test_net_trees $block] nets cells
    foreach object [concat $nets $cells] {
        $object setDoNotTouch 0
    }
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
    lassign [test_net_trees $block] nets cells
    foreach object [concat $nets $cells] {
        $object setDoNotTouch 1
    }
    note $out ""
    note $out "test nets repaired after the tree: [llength $nets] nets, [llength $cells] buffers, held"
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers against their interface's mean
# ----------------------------------------------------------------------------

# The tree builder balances a port gate whose enable is tied high as a sink
# at its flops' arrival, so the one or two registers behind it come a gate
# delay late, and a register on the root clock comes early. Where a
# release sets an aim, each register further than the aim from its
# interface's mean at SS is moved: a late one (or its own gate) is tapped
# one tree level higher, and an early one gets pads ahead of its clock pin,
# each pad the size that leaves it nearest the mean. No move may take a
# register outside its clock's range of flop arrivals, which would widen
# the skew. It runs on the legal placement, and the pads are legalized
# after it.
proc port_pad {pin_name name} {
    set pad [insert_buffer -buffer_cell [lindex [require_env CLOCK_PAD_TRIM_BUFFERS] 0] \
        -load_pins [get_pins $pin_name] -location [location_um [$::block findITerm $pin_name]] \
        -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    return $pad
}

# Tap a clock pin onto the input net of the tree buffer that drives it, and
# return the buffer, or NULL where no buffer drives it
proc tap_above {pin_name} {
    set iterm  [$::block findITerm $pin_name]
    set leaf   [driver_iterm [$iterm getNet]]
    if {$leaf eq "NULL" || ![is_buffer [$leaf getInst]]} {
        return NULL
    }
    set parent [[[$leaf getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    estimate_parasitics -placement
    return $leaf
}

proc tap_back {pin_name leaf} {
    set iterm [$::block findITerm $pin_name]
    $iterm disconnect
    $iterm connect [$leaf getNet]
    estimate_parasitics -placement
}

# A tree buffer left with no load is taken out with its net.
proc drop_if_empty {leaf} {
    set net [$leaf getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$leaf getInst]
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        return ", removed"
    }
    return ""
}

if {[info exists ::env(PORT_REGISTER_AIM)] && $::env(PORT_REGISTER_AIM) ne ""} {
    set aim [require_env PORT_REGISTER_AIM]

    # Range of flop arrivals of each clock
    foreach clock {iclk eclk rclk} {
        set clock_range($clock) [lrange [arrival_spread [clock_sinks $clock] slow] 0 2]
    }

    # The interfaces are those of the port register script, in each mode:
    # in shift, with test_mode and scan_en at 1, an interface may hold fewer
    # registers, and its mean moves. The means are taken on the functional
    # arrivals, since shift moves every register of a clock alike. A
    # register of two interfaces or of one whose mean differs by mode aims
    # midway between its means, with the aim narrowed by half their gap.
    set test_ports [get_ports {test_mode scan_en}]
    set members {}
    foreach case_value {1 0} {
        set_case_analysis $case_value $test_ports
        foreach {name ports} [require_env PORT_REGISTER_GROUPS] {
            set pins {}
            foreach pin_name [port_group_pins $ports] {
                if {![is_clock_gate [[$block findITerm $pin_name] getInst]]} {
                    lappend pins $pin_name
                }
            }
            lappend members $pins
        }
    }
    set pin_means {}
    foreach pins $members {
        if {![llength $pins]} {
            continue
        }
        set mean [lindex [arrival_spread $pins slow] 1]
        foreach pin_name $pins {
            dict lappend pin_means $pin_name $mean
        }
    }
    set port_pins [dict keys $pin_means]

    note $out ""
    note $out [format "%-48s %8s %8s %8s  %s" register aim before after move]
    foreach pin_name [lsort $port_pins] {
        set low       [tcl::mathfunc::min {*}[dict get $pin_means $pin_name]]
        set high      [tcl::mathfunc::max {*}[dict get $pin_means $pin_name]]
        set target    [expr {($low + $high) / 2.0}]
        set tolerance [expr {max($aim - ($high - $low) / 2.0, 2.0)}]
        set before    [clock_arrival $pin_name slow]
        if {abs($before - $target) <= $tolerance} {
            continue
        }
        lassign $clock_range([get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]) least - largest

        # The register's own gate moves with it where it clocks only port
        # registers. A register behind a shared gate stays.
        set moved $pin_name
        set driver [driver_iterm [[$block findITerm $pin_name] getNet]]
        if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
            foreach load [[$driver getNet] getITerms] {
                set load_name [string map {\\ ""} [iterm_name $load]]
                if {[$load isInputSignal] && [lsearch -exact $port_pins $load_name] < 0} {
                    set moved ""
                }
            }
            if {$moved eq ""} {
                note $out [format "%-48s %8.1f %8.1f %8s  %s" $pin_name $target $before - \
                    "behind the shared gate [[$driver getInst] getName], left"]
                continue
            }
            set moved [string map {\\ ""} [iterm_name [[$driver getInst] findITerm CLK]]]
        }

        set action ""
        set leaf   NULL
        if {$before > $target + $tolerance} {
            set leaf [tap_above $moved]
            if {$leaf eq "NULL"} {
                error "$moved is late by [format %.1f [expr {$before - $target}]] ps behind no tree buffer"
            }
            set action "tapped above [[$leaf getInst] getName]"
        }

        # A pad stays only where it brings the register nearer its aim.
        set pads      0
        set pad_names {}
        while {[clock_arrival $pin_name slow] < $target - $tolerance && $pads < [require_env CLOCK_MAX_PADS]} {
            set miss_before [expr {$target - [clock_arrival $pin_name slow]}]
            set pad [port_pad $moved port_pad_[incr ::port_pad_count]]
            set best_miss ""
            foreach cell [require_env CLOCK_PAD_TRIM_BUFFERS] {
                replace_cell $pad $cell
                estimate_parasitics -placement
                set miss [expr {abs([clock_arrival $pin_name slow] - $target)}]
                if {$best_miss eq "" || $miss < $best_miss} {
                    set best_miss $miss
                    set best_cell $cell
                }
            }
            if {$best_miss >= $miss_before} {
                remove_buffers [get_full_name $pad]
                estimate_parasitics -placement
                break
            }
            replace_cell $pad $best_cell
            estimate_parasitics -placement
            lappend pad_names [get_full_name $pad]
            incr pads
        }

        # The move is undone where it leaves the clock's range.
        set after [clock_arrival $pin_name slow]
        if {$after < $least || $after > $largest} {
            if {[llength $pad_names]} {
                remove_buffers {*}$pad_names
            }
            if {$leaf ne "NULL"} {
                tap_back $moved $leaf
            }
            estimate_parasitics -placement
            note $out [format "%-48s %8.1f %8.1f %8.1f  %s" $pin_name $target $before \
                [clock_arrival $pin_name slow] "left, a move leaves the clock's range at [format %.1f $after]"]
            continue
        }
        foreach pad_name $pad_names {
            set_dont_touch [get_cells $pad_name]
        }
        if {$leaf ne "NULL"} {
            append action [drop_if_empty $leaf]
        }
        if {$pads} {
            append action [expr {$action eq "" ? "" : ", "}] "$pads pads"
        }
        note $out [format "%-48s %8.1f %8.1f %8.1f  %s" $pin_name $target $before \
            [clock_arrival $pin_name slow] $action]
    }
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Late flops behind a clock gate
# ----------------------------------------------------------------------------

# A flop that shares its gate with bank macro gates, as the read select of
# release 4.0's bank does, takes that gate's arrival, which the tree builder
# sets for the macros behind it. Where a release sets an aim, such a gate
# all of whose flops come later than the aim after their clock's mean at SS
# is tapped one tree level higher, unless that puts one of its flops before
# the clock's earliest flop.
proc gate_above {pin_name} {
    set driver [driver_iterm [[$::block findITerm $pin_name] getNet]]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set driver [driver_iterm [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![is_clock_gate [$driver getInst]]} {
        return NULL
    }
    return [$driver getInst]
}

# Input pins that a gate clocks, through tree buffers
proc clock_loads {gate} {
    set found   {}
    set pending [list [[output_iterm $gate] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                lappend pending [[output_iterm [$iterm getInst]] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Whether a gate clocks a bank macro's own gate
proc feeds_macro_gate {gate} {
    foreach iterm [clock_loads $gate] {
        set inst [$iterm getInst]
        if {![is_clock_gate $inst]} {
            continue
        }
        foreach load [[[output_iterm $inst] getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq [require_env MACRO]} {
                return 1
            }
        }
    }
    return 0
}

# Flop clock pins among the given sinks that a gate clocks
proc gate_flops {gate sinks} {
    set found {}
    foreach iterm [clock_loads $gate] {
        set name [string map {\\ ""} [iterm_name $iterm]]
        if {[lsearch -exact $sinks $name] >= 0} {
            lappend found $name
        }
    }
    return $found
}

if {[info exists ::env(GATED_FLOP_AIM)] && $::env(GATED_FLOP_AIM) ne ""} {
    set aim [require_env GATED_FLOP_AIM]
    note $out ""
    note $out [format "%-48s %8s %8s %8s  %s" "gate" mean before after move]
    foreach clock [require_env CLOCK_INSERTION_CLOCKS] {
        set sinks [clock_sinks $clock]
        lassign [arrival_spread $sinks slow] least mean largest
        set gates [dict create]
        foreach pin_name $sinks {
            if {[clock_arrival $pin_name slow] > $mean + $aim} {
                set gate [gate_above $pin_name]
                if {$gate ne "NULL" && [feeds_macro_gate $gate]} {
                    dict set gates [$gate getName] $gate
                }
            }
        }
        dict for {name gate} $gates {
            set flops [gate_flops $gate $sinks]
            if {![llength $flops] || [lindex [arrival_spread $flops slow] 0] <= $mean + $aim} {
                continue
            }
            set clock_pin [string map {\\ ""} "$name/CLK"]
            set before [lindex [arrival_spread $flops slow] 2]
            set leaf   [tap_above $clock_pin]
            if {$leaf eq "NULL"} {
                note $out [format "%-48s %8.1f %8.1f %8s  %s" $name $mean $before - "behind no tree buffer, left"]
                continue
            }
            set after [lindex [arrival_spread $flops slow] 0]
            if {$after < $least} {
                tap_back $clock_pin $leaf
                note $out [format "%-48s %8.1f %8.1f %8.1f  %s" $name $mean $before $after \
                    "left, one level higher lies before the clock's earliest flop"]
                continue
            }
            note $out [format "%-48s %8.1f %8.1f %8.1f  %s" $name $mean $before \
                [lindex [arrival_spread $flops slow] 2] \
                "[llength $flops] flops, tapped above [[$leaf getInst] getName][drop_if_empty $leaf]"]
        }
    }
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

note $out ""
clock_figures $out {iclk eclk rclk}
note $out ""
port_register_figures $out [require_env PORT_GROUPS]
note $out ""
timing_figures $out
close $out

report_cts -out_file $report_dir/cts_tree.txt

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
