# ============================================================================
# constraints.sdc  Clocks of the bad hold-cell case
# ============================================================================

create_clock -name iclk -period 941 [get_ports iclk]
create_clock -name eclk -period 941 [get_ports eclk]
