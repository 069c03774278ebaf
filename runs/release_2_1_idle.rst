..
   ============================================================================
   release_2_1_idle.rst  Trials and passes of release 2.1
   ============================================================================

======================================
Release 2.1, Idle Power of the Grade
======================================

Release 2.1 is release 2.0 with the stagers' word registers gated again,
two gates a stager behind ``in<p>_valid`` (Siquijor-HVX Specification,
section 16). Each trial below ran ``make idle-final`` from synthesis in
``build/hvx-fast-idle`` on the sources of its commit or of the working
tree ahead of it, and each pass ran the sign-off command on release 2.1's
configuration. The layout figures are the flow's own timing at SS, on
global-route estimates or on its own extraction of the routed layout.
Trial layouts were kept in the build folder only, so their figures are
the ones given here.

1 Trials and passes
===================

The runs are listed below with the change that each brought and the worst
setup slack at SS where the run stopped. Hold met at every corner in every
run.

=====================  ========================================================  ==================  ==========
Run                    Change                                                    Stopped at          Setup, SS
=====================  ========================================================  ==================  ==========
fast-idle-trial-1      the plan's RTL, release 2.0's settings                    global route        -45.6 ps
fast-idle-trial-2      setup repair may spend 10% of area for 1% of the period   routed ECO          -5.7 ps
hvx_fast_idle_pass1    ``eclk`` root mux set back to release 2.0's RVT cell      sign-off            -6.7 ps
fast-idle-trial-3      test-net trees repaired after the tree                    sign-off slack      +6.0 ps
=====================  ========================================================  ==================  ==========

Trial 1 stopped before detailed routing, 45.6 ps short on the global
routes against the grade's bar of 40 ps. Every failing end was a ready
path into the skid and output words of merges 1 and 2, release 2.0's
closest class, and none was in the stagers. The repair stopped at its own
price with area to spare, valuing 1% of the period at 2.0% of area. The
word gates' enables met with +29.2 ps to +81.0 ps on the global routes,
through at most two buffer levels below a gate, against +38.8 ps planned
for two levels.

Trial 2 let the repair, routing and ECO stages spend up to 10% of area
for 1% of the period. The same layout reached -19.1 ps on the global
routes, -6.2 ps routed and -5.7 ps after the ECO. The tree stage had
changed the ``eclk`` root mux from release 2.0's RVT cell to SLVT, as its
repair sizes the root muxes freely.

Pass 1 named release 2.0's root mux cells, which the tree stage now sets
back and holds. Sign-off failed on two items. Setup missed by 6.7 ps with
the spares (4.6 ps before them) on ``out1_ready`` into the skid word of
merge 1, with 62 ends failing. The electrical check found 56 test inputs
of clock gates over the 0.32 ns slew limit (worst 0.402 ns), behind a
BUFx2 on ``test_mode`` that placement had built for gates of the smallest
size and then held, and that the tree stage had enlarged to DC cells.

Trial 3 repairs the held ``scan_en`` and ``test_mode`` trees once more at
the end of the tree stage, with case analysis lifted so that their slew is
seen, and holds them again (616 nets, 614 buffers). With the repair of the
later stages starting from that layout, the global routes reached +5.7 ps,
the routed layout +9.2 ps and the ECO +11.2 ps. Sign-off's slack,
electrical and clocks checks on its layout before the spares passed, with
+6.0 ps of setup and +7.4 ps of hold. A trial with the repair's high
effort in addition reached only +3.0 ps after the ECO and was not taken.
