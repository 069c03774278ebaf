# ============================================================================
# constraints.sdc  Clocks and a clock slew limit for the bad clock case
# ============================================================================

create_clock -name iclk -period 941 [get_ports iclk]
create_clock -name eclk -period 941 [get_ports eclk]

# Clock slew limit
set_max_transition -clock_path 60 [get_clocks {iclk eclk}]
