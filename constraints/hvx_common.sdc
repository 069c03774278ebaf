# ============================================================================
# hvx_common.sdc  Port groups, drive, load and derates
# ============================================================================

# Port groups
set clock_ports      [get_ports {iclk eclk rclk tclk}]
set reset_ports      [get_ports {irst_n erst_n rrst_n}]
set ingress_inputs   [get_ports {in*_valid in*_vector* in*_dest*}]
set ingress_outputs  [get_ports {in*_credit}]
set egress_inputs    [get_ports {out*_ready}]
set egress_outputs   [get_ports {out*_valid out*_vector* out*_source*}]
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set scan_inputs      [get_ports {scan_in*}]
set scan_outputs     [get_ports {scan_out*}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         4                                 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bank macros have only a typical view, so their own delays carry 10%
# of variation in place of the 5% of the standard cells. The pattern takes
# the register file of every release, and a build without one must stop.
set bank_macros [get_lib_cells -quiet */fakeregfile_*]
if {[llength $bank_macros] == 0} {
    error "no bank macro among the libraries"
}
set_timing_derate -cell_delay -early 0.90 $bank_macros
set_timing_derate -cell_delay -late  1.10 $bank_macros
