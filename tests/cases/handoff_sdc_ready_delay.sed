# ============================================================================
# handoff_sdc_ready_delay.sed  Egress ready input delay planted 30 ps late
# ============================================================================

# out*_ready decides the worst setup path of the functional mode at SS and
# FF, so 500 ps in place of 470 ps must leave both 30 ps short of sign-off.
s/-max 470 \(\[get_ports {out\*_ready}\]\)/-max 500 \1/
