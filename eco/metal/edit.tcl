# ============================================================================
# edit.tcl  Spare cell connections of release 1.3
# ============================================================================

# Each entry moves one pin onto a net: instance, pin, net. A net that does
# not exist yet is created. Names are those of release 1.2's final layout.

# ----------------------------------------------------------------------------
# Credit-violation flags
# ----------------------------------------------------------------------------

# Per flag s: clear = ow & wd[4+s], hold = flag & ~clear,
# next_n = ~(hold | unpaid), next = reset_n & ~next_n. The flop keeps
# ~flag on QN. Existing nets: u_regs._0181_ is ~ow (a write to OVERFLOW),
# the access_write_data QN nets are ~wd, g_stager[s].u_stager._3276_ is the
# stager's unpaid arrival, and the reset nets are ~reset_n of iclk.

# ~ow reaches the flag groups through two spare buffers beside its driver,
# which would otherwise carry 180 um of wire and slow the overflow gate's
# enable.
set metal_edit {}
lappend metal_edit \
    [list spare_g040_buf_0 A u_regs._0181_] \
    [list spare_g040_buf_0 Y overflow_write_n_west] \
    [list spare_g031_buf_0 A u_regs._0181_] \
    [list spare_g031_buf_0 Y overflow_write_n_east]

set metal_flags {
    {0 spare_g046 spare_g046_flop_0 _0612_ {g_stager[0].u_stager._3276_} net2560 east}
    {1 spare_g082 spare_g082_flop_0 _0613_ {g_stager[1].u_stager._3276_} {g_stager[1].u_stager._2053_} west}
    {2 spare_g055 spare_g055_flop_1 _0614_ {g_stager[2].u_stager._3276_} net7482 west}
    {3 spare_g002 spare_g002_flop_0 _0615_ {g_stager[3].u_stager._3276_} net2560 east}
}

foreach flag $metal_flags {
    lassign $flag source group flop write_data_n unpaid reset_n side
    set prefix no_credit_$source
    lappend metal_edit \
        [list ${group}_nor2_0  A  overflow_write_n_$side] \
        [list ${group}_nor2_0  B  $write_data_n] \
        [list ${group}_nor2_0  Y  ${prefix}_clear] \
        [list ${group}_nor2_1  A  ${prefix}_n] \
        [list ${group}_nor2_1  B  ${prefix}_clear] \
        [list ${group}_nor2_1  Y  ${prefix}_hold] \
        [list ${group}_aoi22_0 A1 ${prefix}_hold] \
        [list ${group}_aoi22_0 A2 ${group}_tie_hi] \
        [list ${group}_aoi22_0 B1 $unpaid] \
        [list ${group}_aoi22_0 B2 ${group}_tie_hi] \
        [list ${group}_aoi22_0 Y  ${prefix}_next_n] \
        [list ${group}_oai22_0 A1 $reset_n] \
        [list ${group}_oai22_0 A2 ${prefix}_next_n] \
        [list ${group}_oai22_0 Y  ${prefix}_next] \
        [list $flop            D  ${prefix}_next] \
        [list $flop            QN ${prefix}_n]
}

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------

# Read data bit 4+s of the bridge's capture gets (OVERFLOW selected & flag)
# ORed in ahead of its capture gate. _3494_ is ~(address == OVERFLOW).
# Bits 4 and 6 use an inverter and an OAI22, bits 5 and 7 a NOR2 and an
# AO22, so that two bits fit one group.
set metal_reads {
    {4 spare_g040 inverting {u_reg_bridge._0359_} {u_reg_bridge._0992_} A3}
    {5 spare_g040 and_or    {u_reg_bridge._0380_} {u_reg_bridge._1013_} A3}
    {6 spare_g031 inverting {u_reg_bridge._0398_} {u_reg_bridge._1031_} A2}
    {7 spare_g031 and_or    {u_reg_bridge._0416_} {u_reg_bridge._1049_} A1}
}

foreach read $metal_reads {
    lassign $read bit group style data capture capture_pin
    set flag no_credit_[expr {$bit - 4}]_n
    set prefix no_credit_read_$bit
    if {$style eq "inverting"} {
        lappend metal_edit \
            [list ${group}_inv_0   A  $data] \
            [list ${group}_inv_0   Y  ${prefix}_data_n] \
            [list ${group}_oai22_0 A1 ${prefix}_data_n] \
            [list ${group}_oai22_0 A2 ${group}_tie_lo] \
            [list ${group}_oai22_0 B1 _3494_] \
            [list ${group}_oai22_0 B2 $flag] \
            [list ${group}_oai22_0 Y  $prefix]
    } else {
        lappend metal_edit \
            [list ${group}_nor2_0  A  _3494_] \
            [list ${group}_nor2_0  B  $flag] \
            [list ${group}_nor2_0  Y  ${prefix}_flag] \
            [list ${group}_ao22_0  A1 $data] \
            [list ${group}_ao22_0  A2 ${group}_tie_hi] \
            [list ${group}_ao22_0  B1 ${prefix}_flag] \
            [list ${group}_ao22_0  B2 ${group}_tie_hi] \
            [list ${group}_ao22_0  Y  $prefix]
    }
    lappend metal_edit [list $capture $capture_pin $prefix]
}

# ----------------------------------------------------------------------------
# Root gates of stagers 1 and 2
# ----------------------------------------------------------------------------

# The flags of stagers 1 and 2 sit on leaves of their root gates, which
# then also open in every cycle with a register access pending. The term
# enters through the gate's test input: SE = test_mode | access_pending,
# made as NAND2(~test_mode, ~access_pending). _1993_ is the QN of the
# bridge's pending flop. The access strobe (u_reg_bridge._0089_) would
# bring the reset's buffer tree into the path, which misses setup at the
# early-clocked gate of stager 2, and the reset opens the gate anyway.
# net1055 is test_mode at both gates' test inputs.
lappend metal_edit \
    [list spare_g041_buf_0 A _1993_] \
    [list spare_g041_buf_0 Y access_pending_n_stagers]

set metal_gates {
    {1 spare_g082}
    {2 spare_g033}
}

foreach gate $metal_gates {
    lassign $gate source group
    set prefix stager_${source}_gate_test
    lappend metal_edit \
        [list ${group}_inv_0   A  net1055] \
        [list ${group}_inv_0   Y  ${prefix}_n] \
        [list ${group}_nand2_0 A  ${prefix}_n] \
        [list ${group}_nand2_0 B  access_pending_n_stagers] \
        [list ${group}_nand2_0 Y  $prefix] \
        [list "g_stager\[$source\].u_stager.u_root_gate.u_cell" SE $prefix]
}
