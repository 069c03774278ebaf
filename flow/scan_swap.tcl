# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [require_env IN_ODB]

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet [require_env SCAN_ENABLE_PORT]]
if {$scan_enable eq "NULL"} {
    error "no net on port $::env(SCAN_ENABLE_PORT)"
}

# ----------------------------------------------------------------------------
# Synchroniser first stages
# ----------------------------------------------------------------------------

# A synchroniser's first stage takes an asynchronous level and stays a plain
# flop. It is the flop of a synchroniser instance whose data comes from
# outside that instance and whose output, through inverters and buffers,
# reaches only flops of the same instance.
proc parent_path {name} {
    set path [string map {\\ ""} $name]
    set cut  [expr {max([string last . $path], [string last / $path])}]
    return [string range $path 0 [expr {$cut - 1}]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Sequential loads of a net, through inverters and buffers
proc flop_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set loads [concat $loads [flop_loads [$output getNet]]]
                }
            }
        } else {
            lappend loads $inst
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend loads PORT
    }
    return $loads
}

# Driver of a net, through inverters and buffers
proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                return [source_of [[$inst findITerm A] getNet]]
            }
            return $inst
        }
    }
    return PORT
}

set sync_pattern [require_env SYNC_INSTANCE_PATTERN]
set sync_parents [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
        continue
    }
    set parent [parent_path [$inst getName]]
    if {![string match $sync_pattern [lindex [split $parent ./] end]]} {
        continue
    }
    dict set sync_parents $parent 1
    set data_source [source_of [[$inst findITerm D] getNet]]
    if {$data_source ne "PORT" && [is_flop $data_source]
        && [parent_path [$data_source getName]] eq $parent} {
        continue
    }
    set inside 1
    foreach load [flop_loads [[$inst findITerm QN] getNet]] {
        if {$load eq "PORT" || ![is_flop $load] || [parent_path [$load getName]] ne $parent} {
            set inside 0
        }
    }
    if {$inside} {
        dict set first_stages [$inst getName] $parent
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twin has extra pins (SE, SI), so each flop is rebuilt under its
# own name with the same connections and unit region. SI stays open until the chains are
# stitched after the first global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $first_stages $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${size}_$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin of $master_name for $name"
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set report [open [require_env REPORT_DIR]/scan_swap.txt w]
puts $report [format "%-30s %6d" "flops swapped" $swapped]
puts $report [format "%-30s %6d" "synchroniser first stages" [llength $kept]]
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops, [llength $kept] first stages kept"

# Every synchroniser instance must keep exactly one first stage.
if {[dict size $sync_parents] == 0} {
    error "no synchroniser instance matches $sync_pattern"
}
foreach parent [dict keys $sync_parents] {
    set count [llength [lsearch -all -exact [dict values $first_stages] $parent]]
    if {$count != 1} {
        error "synchroniser $parent has $count first stages"
    }
}

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
