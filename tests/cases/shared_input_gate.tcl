# ============================================================================
# shared_input_gate.tcl  Arc delays of the shared-input case
# ============================================================================

foreach library $::env(CASE_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(CASE_NETLIST)
link_design shared_input_gate

create_clock -name case_clock -period 1000
set_input_delay 0 -clock case_clock [all_inputs]
set_output_delay 0 -clock case_clock [all_outputs]
set_input_transition 20 [all_inputs]
set_input_transition 80 [get_ports {a c2}]
set_load 0.5 [get_ports {y_shared y_apart}]

foreach {gate from} {u_shared a u_apart c2} {
    foreach edge {rise fall} {
        foreach side {min max} {
            puts "ARC $gate $edge $side"
            report_checks -${edge}_from [get_ports $from] -path_delay $side -digits 3
        }
    }
}
puts "CASE FINISHED"
