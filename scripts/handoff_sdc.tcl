# ============================================================================
# handoff_sdc.tcl  Self-contained hand-off constraints of one mode
# ============================================================================

# A timing session of the signed-off layout (step session) reads the flow's
# SDC and notes what it computed. The write step turns the SDC text and the
# notes of every session into one file that computes nothing.

proc require_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}

source [file join [file dirname [file normalize [info script]]] parasitic_cover.tcl]

set step            [require_env HANDOFF_STEP]
set sdc_file        [require_env HANDOFF_SDC]
set arrival_script  [file normalize [require_env HANDOFF_ARRIVAL_SCRIPT]]
set corner_variable [require_env HANDOFF_CORNER_VARIABLE]

# ============================================================================
# Reading the SDC text
# ============================================================================

# Words of one command, each as {space word}. A word runs to the next space
# at which Tcl sees it complete, so brackets and braces stay whole.
proc command_words {text} {
    set words {}
    set at 0
    set end [string length $text]
    while {$at < $end} {
        set start $at
        while {$at < $end} {
            set char [string index $text $at]
            if {[string is space $char]} {
                incr at
            } elseif {$char eq "\\" && [string index $text [expr {$at + 1}]] eq "\n"} {
                incr at 2
            } else {
                break
            }
        }
        if {$at >= $end} {
            break
        }
        set stop $at
        while {1} {
            if {![regexp -indices -start [expr {$stop + 1}] {\s} $text space]} {
                set stop $end
            } else {
                set stop [lindex $space 0]
            }
            set word [string range $text $at [expr {$stop - 1}]]
            if {[info complete $word] || $stop >= $end} {
                break
            }
        }
        lappend words [list [string range $text $start [expr {$at - 1}]] $word]
        set at $stop
    }
    return $words
}

proc word_list {words} {
    lmap pair $words { lindex $pair 1 }
}

# Commands of a text with their first line, and the blank and comment
# lines between them
proc text_items {text first_line} {
    set items {}
    set command ""
    set number [expr {$first_line - 1}]
    foreach line [split $text \n] {
        incr number
        set trimmed [string trim $line]
        if {$command eq ""} {
            if {$trimmed eq ""} {
                lappend items [list blank $number ""]
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                lappend items [list comment $number $trimmed]
                continue
            }
            set start $number
        }
        append command $line \n
        if {[info complete $command]} {
            lappend items [list command $start [string trim $command]]
            set command ""
        }
    }
    if {$command ne ""} {
        error "unfinished command at line $start"
    }
    return $items
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# The ruled banner of a file, its first block of comment lines
proc banner_lines {items} {
    set lines {}
    foreach item $items {
        lassign $item kind number text
        if {$kind ne "comment"} {
            break
        }
        lappend lines $text
    }
    return $lines
}

# ============================================================================
# Walking the SDC
# ============================================================================

# Facts are noted in the session and read back in the write step, so that
# both steps walk the same commands in the same way.
set facts [dict create conditions {} references {} values {}]
set objects [dict create]
set output {}
set pending {}
set explained {}

proc emit {line} {
    global output
    if {$line eq "" && ([llength $output] == 0 || [lindex $output end] eq "")} {
        return
    }
    lappend output $line
}

# A comment paragraph, wrapped to the banner's width. A figure is bound to
# its unit by \x01.
proc emit_paragraph {text} {
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 78} {
            emit [string map {\x01 " "} $line]
            set line "#"
        }
        append line " " $word
    }
    emit [string map {\x01 " "} $line]
}

proc flush_pending {} {
    global pending
    foreach line $pending {
        emit $line
    }
    set pending {}
}

proc walk_file {file {skip_banner 0}} {
    set items [text_items [read_text $file] 1]
    if {$skip_banner} {
        set items [lrange $items [llength [banner_lines $items]] end]
    }
    set previous [info script]
    info script $file
    walk_items $items $file
    info script $previous
}

proc walk_items {items file} {
    global pending
    foreach item $items {
        lassign $item kind number text
        switch $kind {
            blank {
                flush_pending
                emit ""
            }
            comment {
                lappend pending $text
            }
            command {
                walk_command $text $file $number
            }
        }
    }
    flush_pending
}

proc walk_command {command file line} {
    global step objects facts pending explained
    set words [command_words $command]
    set names [word_list $words]
    set verb  [lindex $names 0]
    set place "[file tail $file]:$line"

    # Files read by the SDC
    if {$verb eq "source"} {
        if {[llength $names] != 2} {
            error "$place: source takes one file"
        }
        set path [file normalize [uplevel #0 [list subst [lindex $names 1]]]]
        set pending {}
        if {$path eq $::arrival_script} {
            return
        }
        if {![string match [file normalize [pwd]]/* $path]} {
            error "$place: $path lies outside the project"
        }
        walk_file $path 1
        return
    }

    # Conditions, taken as the session found them
    if {$verb eq "if"} {
        if {[llength $names] != 3} {
            error "$place: only 'if condition body' is read"
        }
        set key $place
        if {$step eq "session"} {
            set condition [string range [lindex $names 1] 1 end-1]
            set value [uplevel #0 [list expr $condition]]
            dict set facts conditions $key [expr {$value ? 1 : 0}]
        }
        if {![dict exists $facts conditions $key]} {
            error "$place: no session noted this condition"
        }
        set pending {}
        if {[dict get $facts conditions $key]} {
            set body [lindex $names 2]
            set offset [regexp -all \n [string range $command 0 [string first $body $command]]]
            set inner [dedent [string range $body 1 end-1]]
            walk_items [text_items $inner [expr {$line + $offset}]] $file
        }
        return
    }

    # Variables: object lists keep the query that makes them, and a mean
    # arrival becomes a named register
    if {$verb eq "set"} {
        if {[llength $names] != 3} {
            error "$place: set takes a name and a value"
        }
        lassign $names - name value
        if {[regexp {^\[at_mean_arrival (\S+)\]$} $value -> clock]} {
            if {$step eq "session"} {
                note_reference $name $clock [set ::$name]
            }
            emit_reference $name $clock
            return
        }
        if {[regexp {^\[(get|all)_\w+( [^$\[\]]*)?\]$} $value]} {
            dict set objects $name $value
            set pending {}
            return
        }
        if {[string is double -strict $value]} {
            set pending {}
            return
        }
        error "$place: value of $name is not an object query or a number"
    }

    # A number that a command takes from a variable is written as the value
    # that the session held, such as a grade's pipe period.
    if {$step eq "session"} {
        foreach pair $words {
            set word [lindex $pair 1]
            if {[regexp {^\$(\w+)$} $word -> name] && ![dict exists $objects $name]
                && [info exists ::$name] && [string is double -strict [set ::$name]]} {
                dict set facts values $name [set ::$name]
            }
        }
        return
    }

    # A derate without objects, in brackets or in a variable, is the chip's
    # own on-chip variation
    if {$verb eq "set_timing_derate" && [string first "\[" $command] < 0
        && ![regexp {\$\w} $command]} {
        emit_chip_derate $command
        return
    }

    flush_pending
    if {$verb in {set_input_delay set_output_delay} && "-clock" in $names} {
        set clock [lindex $names [expr {[lsearch -exact $names -clock] + 1}]]
        if {![dict exists $explained port $clock]} {
            dict set explained port $clock 1
            emit_paragraph "The delays count from the $clock edge at its port,\
                without the latency of the block's clock tree."
        }
    }
    emit [resolved_command $words $place]
}

proc dedent {text} {
    set indent 1000
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        regexp {^[ ]*} $line lead
        set indent [expr {min($indent, [string length $lead])}]
    }
    join [lmap line [split $text \n] { string range $line $indent end }] \n
}

# ============================================================================
# Resolved text
# ============================================================================

proc resolved_command {words place} {
    global objects facts
    set text ""
    foreach pair $words {
        lassign $pair space word
        if {[regexp {^\{\*\}\$(\w+)$} $word -> name]} {
            if {![dict exists $facts references $name]} {
                error "$place: $name is no clock reference"
            }
            set word [reference_words $name]
        } elseif {[regexp {^\$(\w+)$} $word -> name]} {
            if {[dict exists $objects $name]} {
                set word [dict get $objects $name]
            } elseif {[dict exists $facts values $name]} {
                set word [dict get $facts values $name]
            } else {
                error "$place: $name is not set by an object query or a number"
            }
        } elseif {$word eq {[all_clocks]}} {
            set word "\[get_clocks {[dict get $facts clocks]}\]"
        } elseif {[string index $word 0] ne "\{" && [string first "\$" $word] >= 0} {
            error "$place: '$word' depends on a variable of the session"
        }
        foreach name [dict get $facts arrival_commands] {
            if {[string first $name $word] >= 0} {
                error "$place: '$word' calls $name, which the hand-off does not hold"
            }
        }
        append text $space $word
    }
    return $text
}

proc reference_variable {name} {
    global facts
    return "[dict get $facts references $name clock]_reference"
}

proc reference_words {name} {
    global facts
    set clock [dict get $facts references $name clock]
    if {[dict get $facts references $name pins] eq ""} {
        return "-clock $clock"
    }
    return "-clock $clock -reference_pin \$[reference_variable $name]"
}

# ============================================================================
# Session
# ============================================================================

proc note_reference {name clock words} {
    global facts
    set pin ""
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        set pin [get_full_name [lindex $words [expr {$at + 1}]]]
    }
    set means {}
    foreach corner $::corners {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    dict set facts references $name [dict create clock $clock pin $pin means $means]
}

proc emit_reference {name clock} {
    global step facts corner_variable
    if {$step eq "session"} {
        return
    }
    set pins [dict get $facts references $name pins]
    flush_pending
    if {$pins eq ""} {
        emit "# The delays count from the $clock edge at its port, as the tree"
        emit "# was not built when the layout was timed."
        return
    }
    set means [dict get $facts references $name means]
    set figures [lmap corner [dict keys $means] {
        format "%.1f\x01ps at %s" [dict get $means $corner] $corner
    }]
    emit_paragraph "The delays count from the $clock arrival at the register\
        nearest the mean arrival of the $clock registers, which is\
        [join [lrange $figures 0 end-1] {, }] and [lindex $figures end]."
    emit "set [reference_variable $name] \[get_pins \[dict get {"
    set width [tcl::mathfunc::max {*}[lmap corner [dict keys $pins] { string length $corner }]]
    dict for {corner pin} $pins {
        emit [format "    %-*s {%s}" $width $corner $pin]
    }
    emit "} \$::$corner_variable\]\]"
}

proc emit_chip_derate {command} {
    global explained
    flush_pending
    if {![dict exists $explained derate]} {
        dict set explained derate 1
        emit_paragraph "The global derates belong to the chip's own timing setup\
            and are left out here. The block was signed off with these:"
    }
    emit "#   [regsub -all {\s+} $command { }]"
}

if {$step eq "session"} {
    set corners    [require_env HANDOFF_CORNERS]
    set facts_file [require_env HANDOFF_FACTS]

    read_lef [require_env TECH_LEF]
    foreach lef [require_env CELL_LEFS] {
        read_lef $lef
    }
    read_lef [require_env MACRO_LEF]

    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [require_env HANDOFF_LIBS_$corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_def [require_env HANDOFF_DEF]

    # Each net must carry the sign-off extraction, or arrivals are guesses.
    foreach corner $corners {
        read_spef -corner $corner [require_env HANDOFF_SPEF_$corner]
    }
    lassign [parasitic_cover] open missing
    if {[llength $missing]} {
        error "parasitics do not cover the layout: [llength $missing] drivers, first [lindex $missing 0]"
    }

    # The SDC is read as sign-off reads it, and its text is then walked for
    # the conditions and references that the reading left.
    set ::clock_tree_built 1
    set before [info procs]
    source $sdc_file
    dict set facts arrival_commands [lmap name [info procs] {
        if {$name in $before} continue
        set name
    }]
    walk_file [file normalize $sdc_file]

    dict set facts corners $corners
    dict set facts clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    dict set facts units [list [sta::unit_scale_abbreviation time][sta::unit_suffix time] \
                              [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]]
    set channel [open $facts_file.tmp w]
    puts $channel $facts
    close $channel
    file rename -force $facts_file.tmp $facts_file
    exit
}

# ============================================================================
# Write
# ============================================================================

# A session of one corner gives that corner's register. The session of all
# corners gives the register for any other session, labelled any.
set out_file  [require_env HANDOFF_OUT]
set layout_id [require_env HANDOFF_LAYOUT_ID]
set sessions  {}
foreach file [require_env HANDOFF_FACTS_FILES] {
    set found [string trim [read_text $file]]
    set corners [dict get $found corners]
    set label [expr {[llength $corners] == 1 ? [lindex $corners 0] : "any"}]
    dict set sessions $label $found
}
if {![dict exists $sessions any]} {
    error "no session of all corners among [dict keys $sessions]"
}

# Every session must have walked the same commands to the same ends.
set first [lindex [dict values $sessions] 0]
dict for {label found} $sessions {
    foreach key {conditions clocks units arrival_commands values} {
        if {[dict get $found $key] ne [dict get $first $key]} {
            error "sessions differ in $key: $label gives [dict get $found $key]"
        }
    }
    if {[lsort [dict keys [dict get $found references]]] ne [lsort [dict keys [dict get $first references]]]} {
        error "sessions differ in their clock references: $label"
    }
}
foreach key {conditions clocks units arrival_commands values} {
    dict set facts $key [dict get $first $key]
}
dict for {name reference} [dict get $first references] {
    set pins {}
    set means {}
    dict for {label found} $sessions {
        set noted [dict get $found references $name]
        if {[dict get $noted clock] ne [dict get $reference clock]} {
            error "$name names another clock in session $label"
        }
        dict set pins $label [dict get $noted pin]
        if {$label ne "any"} {
            dict set means $label [dict get $noted means $label]
        }
    }
    set named [lmap pin [dict values $pins] { expr {$pin eq "" ? 0 : 1} }]
    if {[lsort -unique $named] eq "0"} {
        set pins ""
    } elseif {0 in $named} {
        error "$name has a register in some sessions only"
    }
    dict set facts references $name [dict create clock [dict get $reference clock] pins $pins means $means]
}

set source_items [text_items [read_text $sdc_file] 1]
set source_banner [banner_lines $source_items]
if {[llength $source_banner] != 3} {
    error "$sdc_file has no ruled banner"
}
set rule [lindex $source_banner 0]
set corner_labels [dict keys $sessions]
lassign [dict get $facts units] time_unit capacitance_unit

emit $rule
emit "# [file tail $out_file]  [regsub {^#\s*\S+\s+} [lindex $source_banner 1] {}]"
emit "# Generated by scripts/handoff_sdc.tcl from $sdc_file"
emit $rule
emit ""
emit "# Written from the sign-off timing of the layout with DEF sha256 $layout_id."
emit ""
emit "set_units -time $time_unit -capacitance $capacitance_unit"
emit ""
emit $rule
emit "# Corner"
emit $rule
emit ""
set single [lmap label $corner_labels { if {$label eq "any"} continue; set label }]
emit_paragraph "Port budgets count from the mean clock arrival at the block's\
    registers, and the register nearest that mean differs by corner. A\
    session of one corner names it in $corner_variable\
    ([join [lrange $single 0 end-1] {, }] or [lindex $single end]) before it\
    reads this file. Any other session takes the register nearest the mean at\
    every corner at once, which can stand a few picoseconds from that of one\
    corner."
emit "if {!\[info exists ::$corner_variable\]} {"
emit "    set ::$corner_variable any"
emit "}"
emit ""

info script [file normalize $sdc_file]
walk_items [lrange $source_items [llength $source_banner] end] [file normalize $sdc_file]

while {[lindex $output end] eq ""} {
    set output [lrange $output 0 end-1]
}
set channel [open $out_file.tmp w]
puts $channel [join $output \n]
close $channel
file rename -force $out_file.tmp $out_file
