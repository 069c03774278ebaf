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

2 Run of record
===============

Run signoff-ba7109b, ``make signoff`` with ``--record`` from a clean
checkout of commit ba7109b with an empty build folder, rebuilt releases
1.0 to 2.1 and gave SIGNOFF PASS on release 2.1's configuration with 28
checks, every project script passing on its database. The tree stage set
the ``eclk`` root mux back from SLVT to RVT and repaired the test-net
trees (616 nets, 614 buffers), as in trial 3, whose synthesized netlist
and tree report the run reproduced exactly. The sign-off figures are
given below.

::

    setup_slack_func_SS_ns 0.006561    hold_slack_func_SS_ns  0.025594
    setup_slack_func_TT_ns 0.085479    hold_slack_func_TT_ns  0.016531
    setup_slack_func_FF_ns 0.128803    hold_slack_func_FF_ns  0.009687
    setup_slack_shift_SS_ns 0.657923   hold_slack_shift_SS_ns 0.007381
    drop/VDD pass 1.1626 % (at most 3)  drop/VSS pass 1.6484 % (at most 3)
    branches 99.412 % (at least 90), 169 of 170 covered; not hvx_stager.v:85 (else)

The word gates' enables meet at SS with +35.2 ps to +86.7 ps (sign-off's
endpoint records), and their reset terms at the test input with
+152.6 ps or more. The gates were left as follows by the tree builder,
from ``make gate-fanout`` on the final layout.

=========================  ============  =====  =======  ======
Gate                       Cell          Flops  Buffers  Levels
=========================  ============  =====  =======  ======
stager 0, slice 0          ICGx8DC       28     3        1
stager 0, slice 1          ICGx1         28     6        2
stager 1, slices 0 and 1   ICGx4DC       28     0        0
stager 2, slice 0          ICGx6p67DC    28     0        0
stager 2, slice 1          ICGx8DC       28     0        0
stager 3, slice 0          ICGx6p67DC    28     0        0
stager 3, slice 1          ICGx4DC       29     4        1
=========================  ============  =====  =======  ======

The 29th sink below stager 3's second gate is a scan lockup latch
(``scan_lockup_5_547``), which the fan-out report counts with the flops.

3 Power before and after
========================

The standard-cell power of release 2.0's and release 2.1's signed-off
databases is given below by report_power's classes, from
``make power-units`` (runs signoff-ae65749 and signoff-ba7109b, TT,
sign-off extraction, the bench at 799 ps). The Siquijor-HVX
Specification, section 16.9, gives it by unit.

============  ========  ========  ========  ========
Class         2.0 full  2.1 full  2.0 idle  2.1 idle
============  ========  ========  ========  ========
Clock gates   0.942     0.896     0.122     0.075
Clock tree    5.624     5.009     1.544     1.253
Registers     8.677     8.641     1.056     0.715
Logic         7.948     7.956     0.243     0.241
Leakage       0.048     0.051     0.060     0.065
Total (mW)    23.239    22.553    3.026     2.348
============  ========  ========  ========  ========

::

    POWER RATIO PASS: idle 2.348 mW over full 22.553 mW of standard cells is 10.4%,
    limit 11.0% (TT, 0.70 V, 25 C, sign-off parasitics TT.spef); full load 22.553 mW,
    limit 23.239 mW

The registers lost 0.341 mW of idle power, nearly all of it the word
flops' clock pins (0.343 mW to 0.0001 mW), and the tree 0.291 mW, of which
0.265 mW was the port data gates' branch. The ``iclk`` branch above the
gates drew 0.741 mW against 0.890 mW, as the builder made a smaller tree
(1,731 buffers against 1,851), which also took 0.615 mW off the full
load. Leakage rose by 0.005 mW in idle.

4 Not run
=========

No second mutant seed was drawn on release 2.1. The protocol models were
not run, since the function is unchanged. The word gate enable with the
least slack (stager 3, slice 1, +35.2 ps) was not traced against the
plan's budget term by term.
