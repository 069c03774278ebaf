# ============================================================================
# synth.tcl  Synthesis of the exchanger at the slow corner
# ============================================================================

set top          $env(SYNTH_TOP)
set out          $env(SYNTH_DIR)
set threads      $env(SYNTH_THREADS)
set parameters   $env(SYNTH_PARAMETERS)
set sdc          $env(SYNTH_SDC)

set_thread_count $threads

# Libraries
# The first library sets the units (ps, fF), so the macro view comes last.
# The mapper may tie two inputs of a wide AND-OR cell to one net where that
# cover is smaller; a build that must avoid it bars those cells as well.
read_liberty -dont_use [concat $env(SYNTH_DONT_USE) $env(SYNTH_EXTRA_DONT_USE)] $env(SYNTH_LIBS)

# Sources
set rtl_options [list -top $top]
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options $env(SYNTH_RTL)

# Design rules
# Registers keep their names, polarity and twins, so that the RTL check of
# sign-off and the equivalence proof pair them one to one.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Layout estimate
if {$env(SYNTH_FIGURES) ne ""} {
    set_layout_estimate -figures $env(SYNTH_FIGURES)
}

# Constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc

# Instantiated kit cells
# Clock gates, clock muxes and their inverters stay as placed. A gate whose
# enable ties high stands in on ungated port registers, so it must survive.
set kept_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*" *]
set_dont_touch $kept_cells
puts "kept cells: [llength $kept_cells]"

# Units
# Top-level instances, recorded before flattening, name the units.
set unit_module [dict create]
foreach cell [get_cells *] {
    dict set unit_module [get_full_name $cell] [get_property $cell ref_name]
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# Netlist
write_netlist -flat -paths $out/$top\_synth.v
write_register_record -flat $out/$top\_registers.tsv

# Timing at the slow corner
report_results                 > $out/timing_ss.txt
report_checks -path_count 20  >> $out/timing_ss.txt
report_estimate -path_count 4  > $out/estimate_ss.txt

# Cells by module
report_cell_usage > $out/cell_usage.txt

# Cells by unit and threshold flavour
set unit_cells [dict create]
set unit_area  [dict create]
set unit_flops [dict create]
set flavour_cells [dict create R 0 L 0 SL 0]
set cell_total 0
set area_total 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        continue
    }
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash < 0} {
        set unit (top)
    } else {
        set unit [string range $name 0 [expr {$slash - 1}]]
    }
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr unit_cells $unit
    dict incr unit_flops $unit [expr {[string match DFF* $master] || [string match SDF* $master]}]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        dict incr flavour_cells $flavour
    }
    incr cell_total
    set area_total [expr {$area_total + $area}]
}

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-28s %-22s %8s %8s %12s" unit module cells flops area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
    set module -
    if {[dict exists $unit_module $unit]} {
        set module [dict get $unit_module $unit]
    }
    puts $report [format "%-28s %-22s %8d %8d %12.2f" $unit $module \
        [dict get $unit_cells $unit] [dict get $unit_flops $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-28s %-22s %8d %8s %12.2f" total - $cell_total - $area_total]
close $report

set report [open $out/vt_share.txt w]
puts $report [format "%-8s %8s %8s" flavour cells share]
foreach flavour {L R SL} {
    set count [dict get $flavour_cells $flavour]
    puts $report [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max(1, $cell_total)}]]
}
close $report
