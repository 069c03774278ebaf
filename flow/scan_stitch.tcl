# ============================================================================
# scan_stitch.tcl  Scan chains stitched by domain, gating branch and place
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [require_env IN_ODB]

set db    [ord::get_db]
set block [ord::get_db_block]

# Port registers beside their pins, before the chains are ordered by place
source [file join [file dirname [info script]] port_registers.tcl]
if {[port_registers_wanted]} {
    lassign [set_port_registers $block] count edge
    puts "port registers set beside their pins: $count, $edge of them at the core's edge"
}
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count  [require_env SCAN_CHAINS]
set domain_ports [require_env SCAN_DOMAIN_CLOCKS]
set lockup       [$db findMaster [require_env SCAN_LOCKUP_CELL]]
set port_buffer  [$db findMaster [require_env SCAN_PORT_BUFFER]]
foreach {name master} [list SCAN_LOCKUP_CELL $lockup SCAN_PORT_BUFFER $port_buffer] {
    if {$master eq "NULL"} {
        error "no cell $::env($name)"
    }
}

# JSON text
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_array {args} {
    return "\[[join $args ", "]\]"
}

proc json_object {args} {
    set fields {}
    foreach {key value} $args {
        lappend fields "\"$key\": $value"
    }
    return "{[join $fields ", "]}"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Clock domain and gating branch of each scan flop
# ----------------------------------------------------------------------------

# The clock net is traced back to the ports. A clock gate ends the branch
# search and is followed on its clock pin alone; other cells (buffers, the
# root muxes) on all their inputs. The domain is the one functional clock
# port reached, since in shift every root mux takes tclk.
array set root_ports_of {}
proc root_ports {net depth} {
    global root_ports_of
    set key [$net getName]
    if {[info exists root_ports_of($key)]} {
        return $root_ports_of($key)
    }
    if {$depth > 40} {
        error "clock trace too deep at net $key"
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match ICG* $master]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
            error "clock net $key is driven by register [$inst getName]"
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        foreach iterm $inputs {
            if {[$iterm getNet] ne "NULL"} {
                set ports [concat $ports [root_ports [$iterm getNet] [expr {$depth + 1}]]]
            }
        }
    }
    set root_ports_of($key) [lsort -unique $ports]
    return $root_ports_of($key)
}

# Nearest clock gate upstream, through buffers and inverters
proc gating_branch {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

set flops {}
array set domain_of {}
array set branch_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [master_of $inst]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    set domains {}
    foreach port [root_ports $clock_net 0] {
        if {[lsearch -exact $domain_ports $port] >= 0} {
            lappend domains $port
        }
    }
    if {[llength $domains] != 1} {
        error "scan flop [$inst getName] reaches clock ports {$domains}"
    }
    set name [$inst getName]
    set domain_of($name) [lindex $domains 0]
    set branch [gating_branch $clock_net]
    if {$branch eq ""} {
        set branch "root:[lindex $domains 0]"
    }
    set branch_of($name) $branch
    lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "$flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Places are ranked along a Hilbert curve over the die, which keeps
# neighbours in the order close on the die.
set die     [$block getDieArea]
set die_lx  [$die xMin]
set die_ly  [$die yMin]
set die_max [expr {max([$die dx], [$die dy])}]
set curve_side 4096

proc hilbert_rank {x y} {
    global die_lx die_ly die_max curve_side
    set hx [expr {min($curve_side - 1, int(double($x - $die_lx) / $die_max * $curve_side))}]
    set hy [expr {min($curve_side - 1, int(double($y - $die_ly) / $die_max * $curve_side))}]
    set rank 0
    for {set side [expr {$curve_side / 2}]} {$side > 0} {set side [expr {$side / 2}]} {
        set rx [expr {($hx & $side) > 0}]
        set ry [expr {($hy & $side) > 0}]
        set rank [expr {$rank + $side * $side * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set hx [expr {$curve_side - 1 - $hx}]
                set hy [expr {$curve_side - 1 - $hy}]
            }
            set swap $hx
            set hx $hy
            set hy $swap
        }
    }
    return $rank
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Branches ranked by the Hilbert rank of their centroid
array set branch_flops {}
foreach inst $flops {
    lappend branch_flops($domain_of([$inst getName])|$branch_of([$inst getName])) $inst
}
array set domain_branches {}
foreach key [array names branch_flops] {
    lassign [split $key |] domain branch
    set sum_x 0
    set sum_y 0
    foreach inst $branch_flops($key) {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $branch_flops($key)]
    set branch_rank [hilbert_rank [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend domain_branches($domain) [list $branch_rank $branch_flops($key)]
}

# Flops within a branch, nearest first from where the chain stands. A
# Hilbert order alone left one hop in twenty over 20 um.
proc nearest_order {insts position} {
    set points {}
    foreach inst $insts {
        lappend points [concat $inst [centre $inst]]
    }
    set ordered {}
    lassign $position x y
    while {[llength $points] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $points $best] inst x y
        lappend ordered $inst
        set points [lreplace $points $best $best]
    }
    return $ordered
}

# One sequence, domain after domain, cut into chains of equal length, so at
# most one chain crosses between each pair of domains
set sequence {}
set domain_order {}
set position {}
foreach domain $domain_ports {
    if {![info exists domain_branches($domain)]} {
        continue
    }
    lappend domain_order $domain
    foreach item [lsort -integer -index 0 $domain_branches($domain)] {
        set members [lindex $item 1]
        if {$position eq ""} {
            set position [centre [lindex $members 0]]
        }
        set ordered [nearest_order $members $position]
        set position [centre [lindex $ordered end]]
        set sequence [concat $sequence $ordered]
    }
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# Chains take ports by place: scan ports 0 to 15 run west to east along the
# south edge, so chains are numbered by the x of their centroid, and each
# starts at the end nearer its input pin.
proc port_location {name} {
    set bterm [$::block findBTerm $name]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set by_x {}
foreach members $chains {
    set sum_x 0
    foreach inst $members {
        incr sum_x [lindex [centre $inst] 0]
    }
    lappend by_x [list [expr {$sum_x / [llength $members]}] $members]
}
set chains {}
set chain 0
foreach item [lsort -integer -index 0 $by_x] {
    set members [lindex $item 1]
    set input [port_location "scan_in\[$chain\]"]
    if {[distance $input [centre [lindex $members end]]] < [distance $input [centre [lindex $members 0]]]} {
        set members [lreverse $members]
    }
    lappend chains $members
    incr chain
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_net_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# Lockup latch between two domains: it opens while the launching clock is
# low, so the capturing domain's flop sees the bit half a period late.
proc add_lockup {chain index from to} {
    set name   "scan_lockup_${chain}_$index"
    set latch  [odb::dbInst_create $::block $::lockup $name]
    lassign [centre $from] x1 y1
    lassign [centre $to]   x2 y2
    $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
    [$latch findITerm D]   connect [output_net $from QN]
    return $latch
}

# The scan output was tied low in the netlist, through buffers at most. The
# chain takes over the first buffer's input, or the port itself.
proc connect_scan_output {port_name net} {
    set bterm [$::block findBTerm $port_name]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    set inversions 0
    set last_input NULL
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [master_of [$driver getInst]]]} {
        if {[string match INV* [master_of [$driver getInst]]]} {
            incr inversions
        }
        set last_input [[$driver getInst] findITerm A]
        set driver [driver_of [$last_input getNet]]
    }
    if {$driver ne "NULL" && ![string match TIE* [master_of [$driver getInst]]]} {
        error "$port_name is driven by [[$driver getInst] getName], not a tie"
    }
    if {$last_input eq "NULL"} {
        set buffer [odb::dbInst_create $::block $::port_buffer "scan_port_$port_name"]
        lassign [port_location $port_name] x y
        $buffer setLocation $x [expr {max($y, [[$::block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
            set driver NULL
        }
        [$buffer findITerm Y] connect $port_net
        set last_input [$buffer findITerm A]
    }
    set tie_net [$last_input getNet]
    $last_input connect $net
    if {$driver ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
    }
    return $inversions
}

set chain_records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set elements {}
    set latches {}
    set index 0
    foreach inst $members {
        set name [$inst getName]
        if {$previous ne "" && $domain_of([$previous getName]) ne $domain_of($name)} {
            set latch [add_lockup $chain $index $previous $inst]
            lappend latches [$latch getName]
            lappend elements [json_object \
                instance [json_string [$latch getName]] \
                verilog  [json_string [$latch getName]] \
                kind     [json_string lockup] \
                domain   [json_string $domain_of([$previous getName])]]
            set net [output_net $latch Q]
        }
        [$inst findITerm SI] connect $net
        lappend elements [json_object \
            instance [json_string $name] \
            verilog  [json_string [string map {\\ ""} $name]] \
            kind     [json_string flop] \
            domain   [json_string $domain_of($name)] \
            branch   [json_string $branch_of($name)]]
        set net [output_net $inst QN]
        set previous $inst
        incr index
    }
    set port_inversions [connect_scan_output "scan_out\[$chain\]" $net]

    # Each scan flop passes its bit on inverted (QN only); latches and
    # buffers keep it.
    set inversions [expr {[llength $members] + $port_inversions}]
    set domains {}
    foreach inst $members {
        if {[lsearch -exact $domains $domain_of([$inst getName])] < 0} {
            lappend domains $domain_of([$inst getName])
        }
    }
    dict set summary $chain [list [llength $members] [llength $latches] $inversions $domains]
    lappend chain_records [json_object \
        index      $chain \
        scan_in    [json_string "scan_in\[$chain\]"] \
        scan_out   [json_string "scan_out\[$chain\]"] \
        length     [llength $members] \
        lockups    [json_array {*}[lmap latch $latches {json_string $latch}]] \
        inversions $inversions \
        parity     [json_string [expr {$inversions % 2 ? "inverting" : "true"}]] \
        domains    [json_array {*}[lmap domain $domains {json_string $domain}]] \
        elements   [json_array {*}$elements]]
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set report_dir [require_env REPORT_DIR]
set out [open $report_dir/chains.json w]
puts $out [json_object \
    design      [json_string [$block getName]] \
    scan_enable [json_string [require_env SCAN_ENABLE_PORT]] \
    lockup_cell [json_string [$lockup getName]] \
    chains      [json_array {*}$chain_records]]
close $out

set out [open $report_dir/chains.txt w]
puts $out [format "%-6s %7s %8s %11s  %s" chain length lockups inversions domains]
set lengths {}
dict for {chain record} $summary {
    lassign $record length latches inversions domains
    lappend lengths $length
    puts $out [format "%-6d %7d %8d %11d  %s" $chain $length $latches $inversions $domains]
}
close $out

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan: $flop_count flops in $chain_count chains of $shortest to $longest, domains $domain_order"
if {$longest > 1.05 * $shortest} {
    error "chains differ by more than 5%: $shortest to $longest"
}

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
