..
   ============================================================================
   release_2_0_grade.rst  Trials and first passes of the 1.25 GHz grade
   ============================================================================

=====================================
Release 2.0, the 1.25 GHz Grade
=====================================

Release 2.0 is release 1.3's function built anew at 800 ps on release
1.3's outline and pins (Siquijor-HVX Specification, section 15). Each trial
below ran ``make fast-final`` from synthesis to the final layout in
``build/hvx-fast`` on the sources of its commit or of the working tree
ahead of it, and each pass ran the sign-off command on the grade's
configuration. The layout figures are the flow's own timing at SS, on
global-route estimates or on its own extraction of the routed layout,
which reads about 20% more wire capacitance than sign-off's. Runs
fast-trial-1 to fast-trial-9 and the passes hvx_fast_pass1 to
hvx_fast_pass3 kept their logs in the build folder only, so their figures
are the ones given here.

1 Trials
========

The trials are listed below with the change that each brought and the
worst setup slack at SS where the run stopped. Hold met at every corner
in every trial.

=============  ==========================================================  ===================  ==========
Run            Change                                                      Stopped at           Setup, SS
=============  ==========================================================  ===================  ==========
fast-trial-1   release 1.3's RTL at 800 ps, LVT, RVT and SLVT              global route         -70.4 ps
fast-trial-2   ``out_ready`` from the merges' gate enables into the        routed ECO           -261.0 ps
               registers' load selects
fast-trial-3   functional bound of the scan ports at two periods           global route         -33.0 ps
fast-trial-4   synthesis credits no tree depth to the ports                global route         -23.4 ps
fast-trial-5   detailed routing within 5% of the period                    final                -12.6 ps
fast-trial-6   stagers' ``in_valid`` into the word registers' load select  final                -9.5 ps
fast-trial-7   the test input opens every new load select                  final                +2.7 ps
fast-trial-8   the ``scan_en`` and ``test_mode`` trees held after          final                +1.8 ps
               placement
fast-trial-9   the stagers' word gate kept with its enable tied high       final                +3.6 ps
=============  ==========================================================  ===================  ==========

Trial 1 placed release 1.3's RTL within 19.0 ps at SS with ideal clocks,
inside the 40 ps of the Siquijor-HVX Specification, section 15.8, but
after the tree the eight ready paths into the merges' skid and port data
gate enables missed by up to 97.2 ps, and by 70.4 ps after the repair on
the global routes. This is the class that the specification gives to the
RTL (section 15.9), and the placed report confirmed it.

The worst of them ran from ``out2_ready`` to the enable of the skid gate
of merge 2.

Trial 2 moved ``out_ready`` into the registers' own load selects. The
routed ECO then failed at -261 ps on ``scan_in[7]``, whose path to the
first flop of its chain ran through 30 hold buffers (1,048 ps at SS
against the functional bound of 787 ps). Functional setup repair on the
global routes had shortened the hold chains that shift repair built, and
the routed shift repair added 234 buffers for 16 endpoints at -60.6 ps.
Trial 3 bounded the scan ports in functional mode by two periods, since
nothing reads ``scan_in`` there, and the two repairs stopped undoing each
other. The ready paths then missed at the registers' D pins, because
synthesis had taken the ports as counted from the clock's source and
credited them the tree's depth. Trial 4 removed that credit, which the
constraints do not give, and trial 5 let detailed routing start within
5% of the period.

2 First passes of the sign-off command
======================================

Pass hvx_fast_pass1 judged trial 5's layout (commit c73b344) with the
layout before the spares. Setup failed at SS on 76 endpoints, by 553 ps in
all, and two other checks failed, as given below.

.. code-block:: text

   fail setup/func/SS: -0.021621 ns (at least 0), in0_valid to
        g_stager[0].u_stager.u_port_data_gate.u_cell/ENA; 76 of 24856 endpoints miss
   fail slew/func/SS: 49 pins over; worst u_allocator.u_root_gate.u_cell/SE
        0.3734 ns (at most 0.32)
   fail run/test=egress_reset,...: out0 never changed in a capture of 8 edges
        with 16 vectors queued

The stager path has 57 ps after the pin, but the gate's clock pin stands
187 ps ahead of the reference register and takes 113 ps of setup, which is
finding R33 of the Siquijor-HVX Design Review. Trial 6 moved ``in_valid``
into the word registers' load select. The bench failure showed that a
capture loaded the merges' registers through their gates, which the test
input holds open, and no longer through the new load selects, so trial 7
added the test input to every new select.

Pass hvx_fast_pass2 judged trial 7's layout (commit a1062d6) and passed
every check it reached except the electrical one. The slack of all 36
items met, and the power check accepted the bench's 799 ps clocks
(Siquijor-HVX Design Review, finding R39).
The 47 pins over the slew limit were enable pins of the ``scan_en`` and
``test_mode`` trees. Both nets are held by case analysis in every session,
so the flow saw no slew on them, and repair had sized the trees' inverters
down after placement built them. Trial 8 holds both trees as placement
builds them, and a session with the case analysis removed reads 0 pins
over on the routed layout, where it read the same 47 as sign-off before.
Trial 9 kept the stagers' word gate with its enable tied high, so that
the gates pair one to one with release 1.3's.

Pass hvx_fast_pass3 judged trial 9's layout with its spare cells (commit
b398612) and passed every check but the record, which needs a row written
by a run with ``--record``. Setup held +8.9 ps and hold +7.3 ps. Its
routed trees had come 8 ps below the placement estimate on which the tree
stage sizes its pads, at 341.7 ps for ``iclk`` against the grade's bound
of 342 ps, and the routed trim, which only swaps pad sizes, could not
raise them. The tree stage now sizes the pads to 354 ps (commit 7bd82fe),
and pass hvx_fast_pass4 gave SIGNOFF PASS on that layout with ``--record``
(28 checks, setup +6.3 ps, hold +5.2 ps). The project's checks on it then
failed only the insertion of ``eclk``, at 350.2 ps against 350 ps, since
the spare flops on its leaf nets and sign-off's extraction put it 0.3 ps
above the trim's own figure. The trim now lands below 348 ps (commit
5731b21), and pass hvx_fast_pass5 (slack, electrical and clocks) with the
measurements on its extraction read 346.1 ps and 347.5 ps.

The table below gives the project's checks on the layout of pass
hvx_fast_pass4, with the insertion of pass hvx_fast_pass5.

==================================  ======================================
Check                               Result
==================================  ======================================
Skew within ``iclk``, ``eclk``      54.1 ps, 44.9 ps (shift SS)
Port registers                      21.0 ps from their interface's mean
Insertion at TT, pass 4             ``iclk`` 346.5 ps, ``eclk`` 350.2 ps
                                    (FAIL)
Insertion at TT, pass 5             ``iclk`` 346.1 ps, ``eclk`` 347.5 ps
SLVT share                          8.22% (3,370 of 41,020 cells)
Hold cells                          5.36% of standard-cell area
Scan shift, four-state check        16 chains pass, no unknown output
Idle over full-load power           13.0% (3.018 over 23.230 mW)
Clock gate check                    252 gates pass, planted cases fail
Spare coverage                      group reach 19.74 um, flop reach
                                    29.46, 29.78 and 25.95 um, 1.96% of
                                    standard-cell area
==================================  ======================================

The idle ratio rose from release 1.3's 9.8% to 13.0%. The ratio scales
both runs alike with the clock, so the rise comes from the leakage of the
LVT and SLVT cells and from the 224 stager word registers, whose clock now
runs in every cycle while the pipes are idle. The merges' registers open
wider only under traffic. The ratio leaves one point below the limit of
14%.

3 Clean rebuild and release
===========================

Run signoff-ae65749 is ``make signoff`` with ``--record`` from a clean
checkout of commit ae65749 with an empty build folder. The grade's chain
ran beside that of releases 1.0 to 1.3 and gave SIGNOFF PASS on
``signoff/hvx_fast.toml`` (28 checks), and every project script passed
on its database. Its final DEF is byte for byte that of pass
hvx_fast_pass5, so the checks of that pass stand for it too. The run with
``--release`` on the grade's configuration then gave SIGNOFF PASS (29
checks, the record included). Sign-off's lines for the grade are given
below.

.. code-block:: text

   SIGNOFF PASS hvx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7606.2 wire_length_um=3.2701e+05 power_mw=46.622 period_ns=0.8
            setup_slack_ns=0.007013 hold_slack_ns=0.005133 ...
   POWER RATIO PASS: idle 3.026 mW over full 23.239 mW of standard cells is 13.0%, limit 14.0%
   SIGNOFF PASS hvx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run before and after the trials are compared below,
release 1.3's from run signoff-16b0337 at 941 ps.

==============================  ===================  ===================
Figure                          Release 1.3, 941 ps  Release 2.0, 800 ps
==============================  ===================  ===================
Setup, func SS                  +40.7 ps             +7.0 ps
Hold, worst                     +6.7 ps              +5.1 ps
Synthesized cells               28,781               29,281
Standard-cell area, final       7,494.1 um2          7,606.2 um2
LVT, SLVT cells                 7.0%, 0%             6.9%, 8.2%
Hold cells                      5.11%                5.35%
Idle over full-load power       9.8%                 13.0%
IR drop, worst rail             1.45%                1.66%
==============================  ===================  ===================

Not run: a second seed of the mutant draw on the grade, and the
protocol models, whose function the grade does not change.

