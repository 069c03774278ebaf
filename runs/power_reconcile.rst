..
   ============================================================================
   power_reconcile.rst  Power figures of sign-off and of the idle ratio
   ============================================================================

==========================================
Power figures of sign-off and of the ratio
==========================================


1 Cause
=======

Run signoff-3a778df gives two power figures for the same layout. The power
check of the sign-off command reports 42.24 mW, and the project's idle ratio
reports 18.73 mW of standard cells at full load. The documents also counted
each of the eight bank macros at 1.5 mW, which is 12 mW in all. The sign-off
items and figures of that run read as follows.

.. code-block:: text

   annotated  100 % (at least 95), of 159126 pins
   total      42.24 mW on the run test=workload,seed=1,eclk_offset_ps=20, mode func, corner TT
   power_mw=42.238 clock_power_mw=4.093 sequential_power_mw=5.368
   combinational_power_mw=4.424 macro_power_mw=28.353 leakage_power_mw=1.041
   workload_ns=3247.159

Both figures are taken at the typical corner (TT, 0.70 V, 25 C) in the
functional mode, on extractions of the routed layout with the same RC rules,
from a simulation of the final netlist without cell delays. Sign-off's
extraction serves all three corners with one set of rules. The differences
lie in the activity window and in the macros. They are listed below.

=================  ======================================  ======================================
Item               Sign-off power check                    Idle ratio
=================  ======================================  ======================================
Corner             TT, typical libraries, TT extraction    TT, typical libraries, TT extraction
                                                           of sign-off (own extraction before)
Constraints        port drivers and loads only, no clocks  functional constraints, propagated
                                                           clocks
Activity source    its own count of every pin's toggles    value-change dump of the gate-level
                   in its build of the netlist             simulation, read by the timer
Workload run       ``+test=workload +seed=1                the same run (before,
                   +eclk_offset_ps=20``                    ``+test=workload`` with the default
                                                           seed and no clock offset)
Window             whole run, 0 to 3,247.2 ns, with        2,000 ``eclk`` cycles at full load,
                   reset, ramp, drain and rest             353.1 to 2,235.1 ns
Idle run           none                                    ``+test=idle +seed=12
                                                           +eclk_offset_ps=-20``, 2,500 cycles
Clocks toggling    ``iclk`` and ``eclk`` at 1,062.7 MHz,   the same, in both runs
                   ``rclk`` at 250 MHz, ``tclk`` at 100
                   MHz up to the root muxes
Macro power        the macro's Liberty with the run's      the macro's Liberty with the window's
                   activity, plus 1.5 mW added to each     activity, shown apart and left out of
                   instance by the sign-off limits         the ratio
Leakage            in each group, 1.041 mW, of which       shown apart, 0.009 mW of standard
                   1.031 mW is the macros' Liberty figure  cells and 1.031 mW of macros
=================  ======================================  ======================================

The 1.5 mW per macro comes from the statement of work, which gives it for
the IR analysis at full read and write. The sign-off limits carry it as the
macro's power setting, and the command adds that setting to each instance's
own Liberty power. Each bank is therefore counted at 3.41 to 3.68 mW in the
power total and in the static drop analysis of signoff-3a778df, not at
1.5 mW. The kit's macro model charges 1.345 pJ on each edge of its read and
write clocks, and it gives each bank 2.71 mW in the full-load window, with
0.13 mW of leakage.


2 Reconciliation
================

The project's power session was run again on the whole workload run, from 0
to 3,247.159 ns, with sign-off's TT extraction. The groups of the three
figures are compared below in mW, each group with its leakage. Sign-off's
groups were summed from its own table of instances, and its grouping gives
the same sums as the timer's groups for this design.

=================================  ===========  ===============  ===============
Group (mW, TT)                     Sign-off,    Project, whole   Project, full-
                                   whole run    run              load window
=================================  ===========  ===============  ===============
Clock tree                         4.093        4.088            5.254
Registers                          5.368        5.243            7.025
Combinational                      4.424        4.408            6.449
Standard cells                     13.885       13.739           18.729
Macros, Liberty                    16.353       16.257           22.731
Macros, 1.5 mW each added          12.000       none             none
Total                              42.238       29.996           41.460
=================================  ===========  ===============  ===============

On the same window the two sessions agree within 1.1% on standard cells and
0.6% on the macros. The standard cells rise from 13.74 mW to 18.73 mW when
the window is narrowed to the full-load cycles. The whole run also holds
the 353 ns before the window, with the reset and the ramp, and the 1,012 ns
after it, in which the sources stop and the queues drain. The macros' 12 mW
is the setting added by sign-off. That the project's full-load total of
41.46 mW comes near sign-off's 42.24 mW is a coincidence of these two
effects.

The remaining 0.15 mW lies mostly in the registers (0.125 mW), in the
internal power of ``SDFHx1`` flops, and most of all in bit 54 (the lowest
sequence bit) of the merges' prefetch entries. For one of those flops the
toggle rates of its clock, data and output pins agree within 0.5% between
the two sources, and the duty of its output differs by 0.025. Running the
project's session with sign-off's port drivers and loads and bare clocks,
in place of the functional constraints, left the registers unchanged. The
cause was not traced further. Sign-off also gives the macros 0.083 mW of
switching power on their read data, which the project's session leaves at
zero.


3 Change to the ratio
=====================

The ratio now takes the bench's own workload and idle runs, with the seeds
and clock offsets of its run list, so that its full-load run is the run
whose activity sign-off uses. It reads sign-off's TT extraction of the
routed layout instead of extracting its own, and it fails when that file is
missing. Each run gives its clock tree, registers, combinational cells and
standard-cell leakage, and the macros apart. The ratio stays that of the
Siquijor-HVX Specification, section 9.1. The Siquijor-HVX statement of
work, section Targets, sets the limit on idle standard-cell power, so the
macros stay out of it. The check also counts the toggles of each clock in
each dump and fails when a clock of the functional constraints runs more
than 1% away from its period, so that an idle run with slowed or stopped
clocks cannot pass.

``make power-report`` writes the same figures into a text report under
``runs/`` that names the run of the layout it read. It was run with the
scripts of commit c1efd41 on the netlist, layout and TT extraction of run
signoff-3a778df, with one thread. The lines below are quoted from that
report.

.. code-block:: text

   Run          signoff-3a778df
   Parasitics   TT.spef of the sign-off extraction
   Corner       TT, 0.70 V, 25 C
   full   +test=workload +seed=1 +eclk_offset_ps=20        353.145    2235.145
   idle   +test=idle +seed=12 +eclk_offset_ps=-20          163.984    2516.484
   clock tree                                5.254      1.064
   registers                                 7.021      0.666
   combinational                             6.445      0.098
   leakage of standard cells                 0.009      0.011
   standard cells                           18.729      1.840
   POWER RATIO PASS: idle 1.840 mW over full 18.729 mW of standard cells is 9.8%, limit 14.0% (TT, 0.70 V, 25 C, sign-off parasitics TT.spef)


4 Result
========

The ratio before and after the change is compared below, both on the layout
of signoff-3a778df.

==============================  =======================  =======================
Figure                          ``make power-ratio``     ``make power-report``
                                before                   after
==============================  =======================  =======================
Parasitics                      own extraction           sign-off, TT
Workload run                    default seed, offset 0   seed 1, offset 20 ps
Workload window (ns)            354.066 to 2,236.066     353.145 to 2,235.145
Full load, standard cells       18.727 mW                18.729 mW
Idle, standard cells            1.840 mW                 1.840 mW
Macros at full load, Liberty    22.731 mW                22.731 mW
Ratio                           9.8%                     9.8%
==============================  =======================  =======================

The ratio meets the specification's 14% with the same margin as before.
Both planted bad inputs of ``make power-ratio-bad`` fail at commit c1efd41.
The idle and workload runs exchanged give 1563% on the synthesized netlist,
and an idle run at a 1.0 ns period fails on its ``eclk`` rate of 1,000 MHz.


5 Not checked
=============

The macros' figures rest on the kit's typical-only model and are
estimates, in the ratio report and in sign-off alike. Both activity sources
run without cell delays, so glitch power is left out. The 1.1% left between
the two sessions on the same window was not traced to its cause. The idle
run was not checked at other seeds or clock offsets, and the ratio was not
taken at any corner but TT. The power and IR figures of sign-off were not
run again with the macros at 1.5 mW each.
