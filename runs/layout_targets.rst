..
   ============================================================================
   layout_targets.rst  Targets met again on the layouts of the credit fix
   ============================================================================

==================================================
Targets Met Again on the Layouts of the Credit Fix
==================================================

Every release was laid out anew for the stager's credit decision (record
"Stager Credit Decision and the Layouts of Every Release"), and run
signoff-a19b36c left release 2.1 open and three of the project's checks
failing where the layouts before had passed them. This record gives the
cause of each miss, the trials that found the mend, run signoff-a787ec9,
which met every target but signed off two releases on layouts made at
later commits, and the run of record, signoff-d013c47, which signs off
every release from one clean rebuild.

1 Misses and their causes
=========================

The figures before the fix are those of runs signoff-4027733 and
signoff-169d3cf, whose layouts the credit fix replaced.

==============================  ===============  ===============  ==========================================
Target                          Before the fix   signoff-a19b36c  Cause
==============================  ===============  ===============  ==========================================
2.1 setup, func, SS             +6.6 ps          -5.0 ps          the ready inputs into the merges' egress
                                                                  registers, which the routed repair cannot
                                                                  shorten, and which the router's extraction
                                                                  reads up to 13 ps above sign-off's
2.1 ``iclk`` insertion, TT      348.8 ps         331.7 ps         the tree stage sized the pads on a root
                                                                  mux that the tree builder had sized down,
                                                                  and set the mux back afterwards
2.0 and 2.1 port registers      21.0, 18.0 ps    30.4, 30.3 ps    the tree stage's aim judged each
                                                                  interface's registers in functional mode
                                                                  alone; the valid and skid valid registers
                                                                  stood within it there and outside it in
                                                                  shift, where the skid words leave the
                                                                  interface and its mean moves
1.0 to 1.3 port reach           18 over 20 um,   46 and 24 over   the placer drew the input and credit
                                credits to       20 um, credits   registers toward their logic; only the
                                112.4 um         to 114.9 um      strips of releases 3.0 and 4.0 held them
==============================  ===============  ===============  ==========================================

2 Trials
========

Each trial ran one release's layout, or its layout and sign-off's slack
before the spares, in a separate checkout of the commit named with the
change under test applied. Timing is sign-off's at SS where a trial reached
it and the router's own otherwise.

==================  =======  ==============================================================  ==========================================
Trial               Base     Found                                                           Kept
==================  =======  ==============================================================  ==========================================
recover-2.1-mux     5f866f9  the root mux held from the end of the tree: iclk 353.3 ps at    the mux held before the pads (0a676d7)
                             the tree stage and 347.8 ps after the routed trim; setup -9.1
                             ps, hold +10.9 ps
recover-2.1-aim     5f866f9  the port register aim taken in both modes, at 20 ps: the stage  the aim in both modes (0ddcdb3)
                             moves egress 0's valid and egress 3's skid valid register
                             alone; setup -3.6 ps on three skid words of merge 1
recover-2.1-flavor  5f866f9  75 flops that capture paths within 20 ps take the SLVT          the flop flavour stage (2b1b651)
                             flavour; the router's slack at SS goes from +9.7 to +20.4 ps;
                             setup +7.5 ps, hold +3.2 ps
recover-2.0-aim     5f866f9  release 2.0 at an aim of 20 ps without the flavour: setup       not kept alone
                             -15.6 ps on merge 2's output words
recover-1.0-pins-a  5f866f9  port registers set beside their pins in the placement stage: 2  refined below
                             input registers over 20 um (24.2 um), credit registers 24.7 to
                             46.6 um from their pins; router's setup +56.9 ps
recover-1.3-pins-a  5f866f9  the same on release 1.3: 1 input register over 20 um (21.1      refined below
                             um), credit registers 26.2 to 46.8 um; setup +10.4 ps
recover-2.0-pins    5f866f9  release 2.0 with the registers beside their pins, the aim of    the settings of release 2.0 (4cf94a8)
                             20 ps and the flavour: setup +3.3 ps, hold +7.8 ps; the
                             flavour stage, on the slow corner alone, read 15 ps more than
                             the ECO's three corners and passed over flops that the ECO
                             then found within its margin
recover-1.0-pins-b  4cf94a8  the registers held where legalization sets them while the       refined below
                             placement improves: every input register within 2.3 um; the
                             chains, ordered on the registers' old places, took shift hold
                             buffers that cost 84.1 ps of functional setup on scan inputs
                             before the routed repair and left +6.1 ps after it
recover-1.0-pins-c  4cf94a8  the registers set beside their pins in the scan stage, before   the move in the scan stage (1c72dc3)
                             the chains are ordered: inputs within 2.3 um, credits within
                             2.0 um, egress registers within 6.3 um; router's setup +36.7
                             ps
recover-final       ed9098a  releases 2.0 and 2.1 with every setting: setup +8.1 and +10.6
                             ps, hold +4.4 and +9.5 ps
recover-rehearsal   ed9098a  make signoff in a build of its own: releases 1.0, 1.1 and 3.0   the spare plan's last leaf rule (6a0efa9),
                             pass with every project check, 1.3 and 2.1 pass all but the     the port reach checks kept to release 1.0
                             record; release 1.2's plan stops on one rclk flop (the          (21d8291), the shift hold margin of
                             register bridge's acknowledge synchronizer, 38 um or more from  releases 2.0 and 2.1 (a787ec9)
                             every rclk leaf but its own, whose reg_rdata[1] and [2] hold
                             5.5 and 1.9 ps at D in shift), and release 2.0's on one eclk
                             flop (the SLVT flops held their scan inputs under 15 ps in
                             shift at FF); the sign-off scripts of releases 1.1 and 1.2 ran
                             the port reach checks on layouts without a placement of their
                             own
recover-shift-hold  a787ec9  shift hold mended below 18 ps in releases 2.0 and 2.1: hold     the run of record
                             +17.3 and +17.2 ps, setup +7.1 and +10.7 ps, both plans pass;
                             release 1.2's plan places 33 spare flops in 108 groups and its
                             frozen check passes (296 nets rerouted, at most 298)
recover-2.1-aim12   a787ec9  release 2.1 at an aim of 12 ps: the stage moves merge 1's       the aim of release 2.1 (a30a95d)
                             valid and skid valid registers and egress 0's valid register;
                             port registers within 17.2 ps, setup +5.7 ps, hold +17.0 ps,
                             with the spares
==================  =======  ==============================================================  ==========================================

3 Runs of record
================

3.1 Run signoff-a787ec9
-----------------------

Run signoff-a787ec9 ran ``make signoff`` with ``--record`` from a clean
checkout of commit a787ec9 with an empty build folder. Every release passed
sign-off. Its project checks passed on every release but two: release
1.3's first layout left merge 1's skid valid register 34.7 ps from egress
1's mean at SS, since release 1.3 had no port register aim, and release
2.1's left the same register 25.8 ps from it, since the aim of 20 ps moved
nothing at the tree stage, where the register stood 14 ps late by the
estimate. Release 2.1 was laid out again in the run's build folder with an
aim of 12 ps at commit a30a95d (trial recover-2.1-aim12 had given 17.2 ps),
and release 1.3 with the same aim at commit 2b40638; each signed off again
there with ``--record``, and every project check then passed. The layouts
of the other releases did not change: each commit changes one release's
settings alone. That run therefore signs off no single commit.

=======  ==============  ======================  ======================  ===============  ===============
Release  Sign-off        Setup SS, before and    Hold FF, func and       Port registers   Project checks
                         after                   shift, after            after
=======  ==============  ======================  ======================  ===============  ===============
1.0      PASS (28)       +56.0 / +42.2 ps        +11.3, +5.8 ps          20.8 ps          pass
1.1      PASS (29)       +17.8 / +19.3 ps        +11.3, +5.9 ps          19.8 ps          pass
1.2      PASS (29)       +17.8 / +19.3 ps        +11.3, +5.9 ps          19.8 ps          pass
1.3      PASS (28)       +18.6 / +7.4 ps         +11.8, +11.8 ps         19.3 ps          pass
2.0      PASS (28)       +1.8 / +7.9 ps          +17.3, +17.3 ps         18.9 ps          pass
2.1      PASS (28)       -5.0 / +5.7 ps          +17.0, +17.0 ps         17.2 ps          pass
3.0      PASS (28)       +54.7 / +52.3 ps        +6.1, +6.1 ps           17.2 ps          pass
4.0      PASS (28)       +40.6 / +53.4 ps        +8.9, +8.9 ps           10.4 ps          pass
=======  ==============  ======================  ======================  ===============  ===============

The figures before are those of run signoff-a19b36c. Release 2.1's
``iclk`` insertion reads 346.6 ps at TT (331.7 ps before), and release 1.0's
placement, which releases 1.1 and 1.2 keep, holds every input register
within 2.39 um of its pin and the credit registers within 1.93 um (88.96
um and 113.0 um before); release 1.3's holds them within 2.17 um and
1.93 um.

3.2 Run signoff-d013c47
-----------------------

Run signoff-d013c47 ran ``make signoff`` with ``--record`` from a clean
checkout of commit d013c47 with an empty build folder. It holds the aims
of releases 1.3 and 2.1 (commits 2b40638 and a30a95d) and release 1.2's
cells bound of 1,438 (commit 8d1c29e); the other commits after a787ec9
change documents, reports, pictures, the record in ``runs/signoff.csv``
and the text of the pending row. Every release passed sign-off, every project
script passed on every release, and ``make signoff`` ended without an
error. Sign-off's checks counted 28 on releases 1.0, 1.3, 2.0, 2.1, 3.0
and 4.0 and 29 on releases 1.1 and 1.2.

Every final DEF of the run equals, byte for byte, the one that run
signoff-a787ec9 signed off (releases 1.3 and 2.1 at their second
layouts), and the record that the run wrote to ``runs/signoff.csv`` equals
that run's. The figures in the table of section 3.1 are therefore those of
run signoff-d013c47 too, and so are release 2.1's ``iclk`` insertion and
the port reach figures given under it. One figure differs: release 1.2's
mutant draw catches 27 of 30, against 28 of 30 before. Mutant 26, which
sign-off proves equivalent on release 1.1 in the same run, is left without
a verdict by its proof on release 1.2 (the proof's log ends before one),
and sign-off counts it as surviving, where before it was proved equivalent
and replaced by mutant 30, which the bench catches. The mutant check
passes at 90% against its bar of 85%. The run with ``--release`` on the
same layout (section 4) proves mutant 26 equivalent again and catches 28
of 30.

4 Release runs, views and abstracts
===================================

After run signoff-d013c47, each release ran sign-off with ``--release``
on that run's layouts, in a folder of its own in the run's build folder:
SIGNOFF PASS on every release, with 29 checks on releases 1.0, 1.3, 2.0,
2.1, 3.0 and 4.0 and 30 on releases 1.1 and 1.2, which add the frozen
check.

The hand-off views of every release were written from that run's layouts
by its hand-off target. Each passes its layout and constraints checks. The
timing check passes on releases 3.0 and 4.0, whose synthesis bars the
cells that the view writer's timer times wider than sign-off's timer, and
fails on the others on those arcs:

=======  ======================================================
Release  Port checks of the view more than 5 ps from the session
=======  ======================================================
1.0      6, 3 and 3 at SS, TT and FF, worst ``reg_addr[0]`` hold -14.7 ps
1.1      the same as release 1.0
1.2      the same as release 1.0
1.3      3, 2 and 1, worst ``reg_write`` hold -15.5 ps
2.0      222, 175 and 64, worst ``in3_vector[19]`` hold -10.8 ps
2.1      141, 116 and 70, worst ``reg_addr[12]`` hold -14.1 ps
3.0      none, passes (-4.0 to +1.6 ps at SS)
4.0      none, passes (-4.0 to +1.7 ps at SS)
=======  ======================================================

Releases 1.0, 1.1 and 1.2 also read ``in0_valid`` hold 5.0 ps above the
session at SS, where the path holds 448.6 ps; every other arc is at most
2.0 ps optimistic. ``make fast-lef-compare`` and ``idle-lef-compare`` find
the abstracts of releases 2.0 and 2.1 equal to release 1.3's in size and
every pin, and ``compact-lef-compare`` and ``split-lef-compare`` find
every pin of releases 3.0 and 4.0 on its edge in its order at the released
aspect; each planted abstract fails.


5 Not run
=========

The first layouts of releases 1.3 and 2.1 in run signoff-a787ec9 had no
views or runs with ``--release``. Nothing named in this record was left
unrun at commit d013c47: ``make eco-bench-on-release`` and ``make
metal-bench-on-release``, which run on RTL and not on a layout, ran in a
checkout of that commit and passed. Release 1.1's testbench fails 7 of its
12 runs on release 1.0's RTL, where the target asks that at least one fail
and that each end with the bench's verdict, and release 1.3's testbench
fails 3 of 12 on release 1.2's RTL, exactly the runs that expect a
``no_credit`` flag set.
