# ============================================================================
# setup.tcl  Libraries, parasitics and layers for the layout stages
# ============================================================================

# Views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the grid, and the kit gives them no resistance, which
# stops any drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.5e-01

# Barred cells
set_dont_use $::env(PLACE_DONT_USE)

# Fail on an empty or missing setting, so that no default is guessed
proc require_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}
