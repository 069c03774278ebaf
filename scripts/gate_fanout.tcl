# ============================================================================
# gate_fanout.tcl  Cells and flops below chosen clock gates
# ============================================================================

set ::env(SLOW_LIB_FILES) $::env(MEASURE_LIB_FILES)
source [file join [file dirname [info script]] .. flow setup.tcl]

read_def [require_env MEASURE_DEF]
set block [ord::get_db_block]
set names [require_env GATE_FANOUT_NAMES]

# Buffers down to the flops, with the deepest buffer level
proc below {net depth} {
    set flops 0
    set buffers 0
    set levels $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isClocked] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
            incr flops
        } elseif {[string match BUF* $master]} {
            incr buffers
            set out [lindex [lmap it [$inst getITerms] { if {[$it isOutputSignal]} { set it } else { continue } }] 0]
            lassign [below [$out getNet] [expr {$depth + 1}]] sub_flops sub_buffers sub_levels
            incr flops $sub_flops
            incr buffers $sub_buffers
            set levels [expr {max($levels, $sub_levels)}]
        } else {
            error "[$inst getName] ($master) lies below a gate and is neither a buffer nor a register"
        }
    }
    return [list $flops $buffers $levels]
}

puts [format "%-48s %-24s %7s %7s %7s" gate cell flops buffers levels]
set found 0
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
        continue
    }
    set matched 0
    foreach pattern $names {
        if {[string match $pattern [$inst getName]]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    lassign [below $net 0] flops buffers levels
    puts [format "%-48s %-24s %7d %7d %7d" [$inst getName] $master $flops $buffers $levels]
    lappend gates [list [$inst getName] $flops $levels]
    incr found
}
if {$found == 0} {
    error "no clock gate matches $names"
}

# Expected gate count, least flops below each and most buffer levels
set faults 0
if {[info exists ::env(GATE_FANOUT_EXPECT)] && $::env(GATE_FANOUT_EXPECT) ne ""} {
    lassign $::env(GATE_FANOUT_EXPECT) count least_flops most_levels
    if {$found != $count} {
        puts "gate_fanout: $found gates match, expected $count"
        incr faults
    }
    foreach gate $gates {
        lassign $gate name flops levels
        if {$flops < $least_flops || $levels > $most_levels} {
            puts "gate_fanout: $name drives $flops flops through $levels buffer levels, expected at least $least_flops through at most $most_levels"
            incr faults
        }
    }
}
if {$faults} {
    puts "GATE FANOUT FAIL: $faults faults"
    exit 1
}
puts "gate_fanout: $found gates"
puts "GATE FANOUT PASS"
