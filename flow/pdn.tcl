# ============================================================================
# pdn.tcl  Supply grid from the cell rails to the M9 pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [require_env IN_ODB]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

foreach layer {M5 M6 M7 M8 M9} {
    lassign [require_env PDN_$layer] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset
}

# Cut pitches
# The default via arrays break the kit's cut spacing above M6: V6 cuts
# must stand 45 nm apart and V8 cuts 57 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their width. M5 straps over
# each macro join them to the core grid's M6; they stand clear of the pin
# edge so that the signal pins keep their access from above.
define_pdn_grid -name macro -macro -cells [require_env MACRO] -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {0.5 0.0 0.5 0.0}
lassign [require_env PDN_MACRO_M5] width spacing pitch offset
add_pdn_stripe -grid macro -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin of every cell and macro must be on the grid.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
