..
   ============================================================================
   release_4_0_split.rst  Trials and passes of release 4.0
   ============================================================================

=================================================
Release 4.0, the Derivative on the 64-Word Macro
=================================================

Release 4.0 is release 1.3's function with each bank held in two
``fakeregfile_64x64`` macros, on a die of 124.416 x 161.730 um (Siquijor-HVX
Specification, section 18). The trial ran ``make split-route`` from
synthesis in ``build/hvx-split`` at commit 26da6c4, and each pass ran
``make split-signoff``, which builds the layout with its spares and runs
the sign-off command on ``signoff/hvx_split.toml`` and the project's
checks. The trial figures are the flow's own timing at SS, at placement
with ideal clocks, after the tree before its repair, on global-route
estimates and on its own extraction of the routed layout. The trial
layout was kept in the build folder only, so its figures are the ones
given here.

1 Trial
=======

The trial's figures are given below. It reached detailed routing without
overflow and left no router marker, and hold met at every corner.

=============  =======================================  =========  ==========  ==========  ==========
Run            Change                                   Placed     Tree,       Global      Routed,
                                                        (ideal     before      route,      extracted
                                                        clocks)    repair      repaired
=============  =======================================  =========  ==========  ==========  ==========
split-trial-1  the plan's settings (26da6c4)            +30.5 ps   -39.4 ps    +44.4 ps    +56.5 ps
=============  =======================================  =========  ==========  ==========  ==========

The synthesized netlist held 31,617 cells and 5,713.1 um2, and the
floorplan counted 6,633.3 um2 of standard cells with their scan twins and
3,745.3 um2 of macros, or 53.9% of the core with the taps. The channels
came 17.77 um wide, the west end of the rows 44.93 um and the middle band
42.17 um tall. The routed hold slack was +33.7 ps at SS, +21.6 ps at TT and
+11.2 ps at FF. The router reached the bank pins as counted below (``make
bank-pin-access`` on the trial's routed layout), against release 1.3's
final layout of run signoff-dd6d21a.

==================================  ===========  ===========
Access at the pin                   Trial        Release 1.3
==================================  ===========  ===========
Along M4 only                       3,060        827
Via from the M5 track over the      268          853
halo
Via from a track over the macro     0            0
Unreached                           0            0
==================================  ===========  ===========

The 64-word macro's pins stand every 96 nm, so most wires leave along M4
and few take the M5 track over the halo. No marker stood at a pin, so
the channels were kept at the floorplan rule's width.

The plan's review read the trial's reports (Siquijor-HVX Design Review,
findings S6 to S9). The tree stage had left ``g_dest[0].u_merge.output_valid``
28.5 ps and the ``ready`` registers 28.6 ps from their interface's mean at
SS, and the macros' write clocks up to 32.3 ps after the registers that
feed them, since each passes a bank gate and its own gate.

2 Passes
========

2.1 Pass 1
----------

Pass 1 (``hvx_split_pass1``) ran ``make split-signoff`` on the trial's
layout from the working tree at commit 1421a2d. The spare plan first stopped
on a spare flop packed at 100.8, 120.6 um, out of reach of every ``eclk``
flop it was chosen for, because the rows beside its leaf's middle sink in
the 56.5 um channel were full. The plan now gives that place back and tries
the next leaf (commit 1421a2d), and it then covered every flop (``eclk``
within 28.75 um, ``iclk`` within 29.94 um, against 30 um) with 1,497 spare
cells. Sign-off passed 28 checks and failed the record, as release 4.0 had
no row in ``runs/signoff.csv`` yet. The project's checks failed as listed
below.

===============================  ==================================  =====================================
Check                            Pass 1                              Cause and fix
===============================  ==================================  =====================================
Port registers, ``egress0``      28.2 ps from the mean (func SS),    the port gate balanced as a sink;
                                 ``output_valid``                    the tree stage aims each port register
                                                                     within 12 ps (``PORT_REGISTER_AIM``)
Port registers, ``egress3``      26.8 ps (shift SS), ``skid_valid``  the same
Port reach, ingress              ``in1_dest[1]`` 23.1 um (20 um)     the strip runs 39.9 um a pipe; the
                                                                     strips' port registers are set at
                                                                     their pins' height before the legal
                                                                     placement (``PORT_REGISTERS_AT_PINS``)
Port reach, credits and egress   ``in3_credit`` 42.0 um,             the same
                                 ``out2_valid`` 43.4 um (40 um)
Joined inputs, planted case      no verdict                          the planted netlist is release 1.0's,
                                                                     read with release 4.0's macro; the
                                                                     planted cases now take their own
Spare coverage                   no verdict                          the check lacked the 64-word macro's
                                                                     LEF; it now takes the release's macro
===============================  ==================================  =====================================

Sign-off's figures of pass 1 are given below. The least setup slack at SS
lies on a scan input's bound in the functional mode, which a chain of hold
cells for the shift mode fills (``scan_in[5]`` to its chain's first flop,
+5.0 ps). The register paths met with +57.3 ps.

::

    setup_slack_func_SS_ns 0.005028    hold_slack_func_SS_ns  0.032738
    setup_slack_func_TT_ns 0.183181    hold_slack_func_TT_ns  0.021029
    setup_slack_func_FF_ns 0.251448    hold_slack_func_FF_ns  0.010753
    setup_slack_shift_SS_ns 0.816502   ir_drop_pct 1.4413
    die_area_um2 20121.8               cell_area_um2 7828.6

2.2 Pass 2
----------

Pass 2 (``hvx_split_pass2``) ran at commit 55f4169 from synthesis on, with
both fixes in the flow. Sign-off again passed 28 checks and failed the
record. The port reach checks passed on its final layout (ingress within
8.9 um, credits 4.5 um, egress 16.6 um), and so did the power ratio (9.7%,
1.936 of 20.009 mW), the clock gate check with its macro rule, the spare
coverage, the scan shift and the four-state check. The clock measurement
stopped: the port register aim had tapped ``g_dest[2].u_merge.output_valid``
above the one tree buffer behind its port gate, which was left driving an
empty net, and sign-off's extraction does not annotate a net without a
load. The tree stage now takes such a buffer out with its net (commit
984ec44).

::

    setup_slack_func_SS_ns 0.017051    hold_slack_func_SS_ns  0.03025
    setup_slack_func_TT_ns 0.167916    hold_slack_func_TT_ns  0.018558
    setup_slack_func_FF_ns 0.238937    hold_slack_func_FF_ns  0.008563
    drop/VDD 1.4524 %                  drop/VSS 1.3687 %
    die_area_um2 20121.8               cell_area_um2 7847.1

2.3 Pass 3
----------

Pass 3 (``hvx_split_pass3``) ran at commit 984ec44 from the tree stage on.
Sign-off passed 28 checks and failed the record, with +9.9 ps of setup and
+5.4 ps of hold at the least. Every port register stood within 17.2 ps of
its interface's mean, but the skew among the ``eclk`` flops failed, as
listed below against pass 1.

=====================  ==========  ==========  ====================================
Check                  Pass 1      Pass 3      Extremes of pass 3 at SS
=====================  ==========  ==========  ====================================
Skew within ``iclk``   55.0 ps     63.9 ps     within the limit
Skew within ``eclk``   54.6 ps     92.6 ps     ``g_dest[2].u_merge.output_valid`` at
                                               440.6 ps, the bank read select of
                                               ``g_dest[0]`` bank 0 at 533.1 ps
=====================  ==========  ==========  ====================================

Two causes met. The port register aim had tapped
``g_dest[2].u_merge.output_valid`` 14 ps before every other ``eclk`` flop,
and the read select flop of ``g_dest[0]``'s bank 0 shares the bank's read
gate with the two macro gates, so it takes the arrival that the tree
builder sets for the macros, 23 ps after the next ``eclk`` flop. The aim
now undoes a move that leaves its clock's range of flop arrivals, and the
tree stage taps a gate that clocks a macro gate one level higher where all
its flops come more than 30 ps after their clock's mean (``GATED_FLOP_AIM``,
commit 169d3cf). The tree stage of pass 4, and of run signoff-169d3cf,
then gave 52.8 ps of ``eclk`` spread at SS against pass 3's 77.2 ps.

2.4 Pass 4
----------

Pass 4 (``hvx_split_pass4``) ran at commit 169d3cf from the tree stage on.
Sign-off passed 28 checks and failed the record alone, and every project
script passed. Its figures are given below.

::

    setup_slack_func_SS_ns 0.016527    hold_slack_func_SS_ns  0.036718
    setup_slack_func_TT_ns 0.165406    hold_slack_func_TT_ns  0.020233
    setup_slack_func_FF_ns 0.235787    hold_slack_func_FF_ns  0.008553
    setup_slack_shift_SS_ns 0.810719   hold_slack_shift_SS_ns 0.036151
    drop/VDD 1.4571 %                  drop/VSS 1.3999 %
    die_area_um2 20121.8               cell_area_um2 7835.6

    PASS  skew_iclk                    67.9 ps worst, at func_SS (limit 80)
    PASS  skew_eclk                    58.7 ps worst, at shift_SS (limit 80)
    PASS  port_spread_egress2          16.1 ps from the mean worst, at func_SS
    PASS  insertion_iclk               345.6 ps mean at func_TT (range 339 to 350)
    PASS  insertion_eclk               340.3 ps mean at func_TT (range 339 to 350)
    PASS  hold_area_share              4.33 % of 7835.6 um2 (limit 8 %)
    POWER RATIO PASS: idle 1.940 mW over full 19.977 mW of standard cells is 9.7%
    INSERTION BOUND PASS (least insertion 337.8 ps at TT)

The least setup slack at SS lies on ``scan_in[2]``'s bound into its chain's
first flop in the functional mode (+16.5 ps), a path that only the shift
mode's hold cells fill. The register paths meet with +31.3 ps, the worst
being ``out2_ready`` into the port data gate's enable of ``g_dest[2]``, and
the match flags with +43.9 ps. The least hold lies at FF (+8.6 ps).

3 Run of record
===============

Run signoff-169d3cf, ``make signoff`` with ``--record`` from a clean
checkout of commit 169d3cf with an empty build folder, rebuilt releases
1.0 to 4.0 in 114 minutes (01:02 to 02:56) and gave SIGNOFF PASS on all
eight configurations, with every project script passing on all eight
databases. Release 4.0 ran after release 3.0 in the grade's chain, beside
releases 1.0 to 1.3, so that no more than two sign-off runs of eight
threads shared the machine. The seven configurations alone had taken 88
minutes in run signoff-dd6d21a. The final DEFs of releases 1.0 to 3.0,
with the spares layouts of releases 2.0, 2.1 and 3.0, are byte for byte
those of run signoff-dd6d21a, and release 4.0's synthesized netlist and
final DEFs are byte for byte those of pass 4, so its figures are pass 4's.
The record check, the only one that pass 4 failed, passed with the row
that the run wrote.
