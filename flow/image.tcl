# ============================================================================
# image.tcl  Picture of a layout, cells coloured by unit
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, with the wires of the listed layers; the grid
# and the taps would hide the floorplan.
gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*"     visible false
if {[info exists ::env(IMAGE_LAYERS)]} {
    foreach layer [split [string trim $::env(IMAGE_LAYERS)]] {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power"  visible false
    gui::set_display_controls "Nets/Ground" visible false
}

# Units by instance path, one highlight colour each
set highlighted 0
set groups {
    0 {g_stager*}
    1 {u_allocator.*}
    2 {u_regs.* u_reg_bridge.*}
    3 {g_dest*.u_queue.*}
    4 {g_dest*.u_merge.*}
    5 {g_dest*.u_merge.skid_* g_dest*.u_merge.output_*}
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set colour ""
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set colour $group
            }
        }
    }
    if {$colour ne ""} {
        gui::highlight_inst [$inst getName] $colour
        incr highlighted
    }
}

# The offscreen viewer writes nothing unless the console was written to
# before the view is fitted, and it tells of that only by a warning, so a
# line is printed first and the file is checked after.
set png [file normalize $::env(IMAGE_PNG)]
file delete $png
puts "picture: $highlighted cells coloured by unit"
gui::fit
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution $::env(IMAGE_RESOLUTION) -area $area $png
if {![file exists $png]} {
    error "no picture written to $png"
}
