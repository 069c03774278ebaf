# ============================================================================
# flavor.tcl  Fast flavour of the flops that capture the last close paths
# ============================================================================

# The routed repair mends a path through its gates alone, since the flops
# are kept from it. Where a release sets a margin, each flop that captures
# a functional path within that margin at SS, on this stage's extraction,
# takes the SLVT flavour of its cell, which has the same footprint and
# pins and a shorter setup time. The layout's wires stay as routed, and
# the ECO stages that follow mend the hold of every mode on the new cells.

source [file join [file dirname [info script]] backend.tcl]
load_corners $::env(ECO_CORNERS)

read_db [require_env IN_ODB]

set ::clock_tree_built 1
read_sdc [require_env FUNC_SDC]

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/flavor.txt w]

set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]
extract_parasitics -ext_model_file [require_env RCX_RULES] -for_timing

set margin [require_env FLOP_FLAVOR_MARGIN]
note $out "functional setup at SS, routed, before"
timing_figures $out

# Endpoints within the margin, one path each
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]

note $out ""
note $out [format "%9s  %-22s %-22s  %s" slack from to flop]
set swapped {}
foreach path_end $path_ends {
    set pin  [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^((SDF|DFF)\w+_ASAP7_75t)_R$} $master - stem]} {
        continue
    }
    set twin [$db findMaster ${stem}_SL]
    if {$twin eq "NULL"} {
        error "no SLVT twin of $master for [$inst getName]"
    }
    note $out [format "%9.1f  %-22s %-22s  %s" [get_property $path_end slack] $master [$twin getName] \
        [$inst getName]]
    $inst swapMaster $twin
    lappend swapped [$inst getName]
}
note $out ""
note $out "flops given the SLVT flavour: [llength $swapped] (margin $margin ps)"

note $out ""
note $out "functional setup at SS, routed, after"
timing_figures $out
close $out

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
