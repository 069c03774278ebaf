..
   ============================================================================
   release_notes.rst  Build, results and limitations of each release
   ============================================================================

==========================
Siquijor-HVX Release Notes
==========================


1 Releases
==========

Siquijor-HVX is delivered as the hard macro ``hvx``. Releases 1.0 to 2.1
keep the outline, ports and pins of release 1.0. Releases 3.0 and 4.0 keep
its ports and the order of its pins on outlines of their own, each with an
abstract of its own. Each later release starts from the layout or the
sources of the one before it and is built in a folder of its own, so every
release can still be built. The releases are listed below with the run of
record of each.

=======  ================================  ===================================  ===============
Release  Change                            Built on                             Run of record
=======  ================================  ===================================  ===============
1.0      first release                     its own sources                      signoff-d013c47
1.1      ``COUNT[s][d]`` cleared on read   ECO on the routed layout of 1.0      signoff-d013c47
1.2      spare gates and flops             the final layout of 1.1              signoff-d013c47
1.3      ``no_credit`` flags in            its own sources, laid out anew with  signoff-d013c47
         ``OVERFLOW[7:4]``                 spare cells
2.0      1.25 GHz grade of release 1.3     release 1.3's sources at 800 ps      signoff-d013c47
2.1      idle power of the grade           release 2.0's sources                signoff-d013c47
2.1.1    testbench at 800 ps, every port   no layout of its own, the bench and  signoff-d013c47
         of the views checked              checks of releases 1.0 to 2.1
3.0      compact derivative of release     release 1.3's sources on a die of    signoff-d013c47
         1.3                               13,997 um2
4.0      derivative on the 64-word         release 1.3's sources on a die of    signoff-d013c47
         register file                     20,122 um2
=======  ================================  ===================================  ===============

Every release carries the stager whose credit decision counts a vector
that sits in the input register without a credit in its own cycle
(Siquijor-HVX Interface, section 3). Run signoff-d013c47 is the run of
record of every release. It built every release by ``make signoff`` from a
clean checkout of commit d013c47 with an empty build folder, and ran the
sign-off command on each configuration, with every check in both modes at
SS, TT and FF, DRC, LVS, IR drop, power, gate-level simulation, coverage
and mutants. The project's scripts then check skew, insertion delay both
ways, port registers, SLVT share and hold cells by cause, the scan shift
simulation through all 16 chains, the four-state reset check, the idle
over full-load power ratio and the clock gate check, with the spare
coverage check on every release that carries spare cells and the port
reach checks on releases 1.0, 1.3, 3.0 and 4.0. The flow of that run and
the trials that shaped it are described in the record "Targets Met Again
on the Layouts of the Credit Fix".

Run signoff-d013c47 signs off every release, with SIGNOFF PASS on the
configurations of releases 1.0, 1.1, 1.2, 1.3, 2.0, 2.1, 3.0 and 4.0, and
every project script passes on every release in that run. Every target of
the statement of work is met on every release. Releases 1.1 and 1.2 idle
at 10.1% of full load, shift their 16 chains, pass the four-state, clock
gate and equivalence checks, and release 1.2 its spare coverage check. The only row left in
``signoff/pending`` is the hand-off views' timing (section 8.4).

The figures that rest on the bank macro's typical-only timing and power
views (paths through the macros, macro power, IR drop) are estimates in
every release (Siquijor-HVX Integration Notes, section 7). Sign-off counts
each macro at its model's power plus 1.5 mW, so its IR drop is
conservative.


2 Release 1.0
=============

Release 1.0 is built from the sources first signed off in run
signoff-9106a95 (Siquijor-HVX Specification, section 10.4), with the
stager's credit decision of section 1. Its constraints differ from that
run's only in taking the pipe period as a Tcl variable, which is 941 ps
unless release 2.0 sets it. ``make final`` builds it, and ``make handoff``
writes its views for chip integration (Siquijor-HVX Integration Notes,
section 1). Its figures are given beside release 1.1's in section 3.2.

The rules of the shared flow below hold for every release. Each flop that a
pipe's port reaches through buffers and inverters, forward from an input or
back from an output, is set beside its pin in the scan stage, before the
chains are ordered by place. A flop that stands in a strip (every release's
egress strips and the ingress strips of releases 3.0 and 4.0) goes to its
pin's height in the strip, and any other to the core's edge by its pin. The
placement stage then holds these registers where legalization puts them
while it improves the placement. Routed repair mends hold wherever the
worst hold slack lies under the stage's margin of 3 ps, not only where it
is negative, because sign-off's extraction reads short paths a few ps
faster than the router's. Releases 2.0 and 2.1 raise that margin to 18 ps
in shift mode (section 6.1).

The tree stage gives a clock whose insertion stops below the middle of its
least insertion and the aim one more pad, and then sizes every pad in turn
to land nearest the aim. A root mux cell that a release names is set back
and held right after the tree builder, so that the pads are sized on its
delay. Where a release sets a port register aim, the tree stage moves a
register that stands further than the aim from its interface's mean at SS,
tapping it one tree level higher if late and padding it if early. It takes
each interface's registers in both modes, because the merges' skid words
leave their egress interface in shift mode and move its mean there. A
register whose two means differ aims midway between them, with the aim
narrowed by half their gap.

Where a release sets a flop flavour margin, a stage between the routed
insertion trim and the routed ECO gives each RVT flop that captures a
functional path within the margin at SS the SLVT twin of its cell, judged
on the ECO's three corners and the router's extraction. The twin has the
same footprint and pins and a shorter setup time, so the wires stay, and
the ECO then mends hold on the new cells. Releases without the margin skip
the stage.

The spare plan gives a clock leaf a spare flop only if none of the leaf's
flops has less than 15 ps of hold slack (the hold guard) and its fanout
stays within its driver's largest. Where no leaf within reach of a flop
passes, one leaf may take a sink beyond its driver's largest fanout. Where
none passes even then, a leaf may take a spare flop whose flops fall under
the guard only at a pin that their mode does not capture, since a scan flop
takes SI alone in shift mode and D alone in the functional mode. A coverage
group of the plan that reaches none of the cells it was placed for gives
its place back, and its site is not taken again (Siquijor-HVX
Specification, section 13).

Release 1.0's checks include the port reach checks on its placed layout,
which releases 1.1 and 1.2 keep. They run after its sign-off scripts and
hold the input registers within 20 um of their pins and the credit and
egress registers within 40 um. Their planted case reads release 1.0's
global placement, before the registers are moved, and must fail. In run
signoff-d013c47 they hold release 1.0's input registers within 2.39 um of
their pins, its credit registers within 1.93 um and its egress registers
within 6.21 um.

2.1 Known limitations
---------------------

- The 48,000 cells first planned cannot be reached at any legal staging
  depth. Synthesis gave 23,171 cells at a depth of 20 and 27,968 cells at
  32, so ``STAGE_DEPTH`` is 32 and the planned size was corrected to about
  29,400 standard cells and eight macros. Nothing was added or removed to
  reach a size (Siquijor-HVX Specification, section 1, and record "Stage
  depth and the synthesis size").
- The port delays of the hand-off constraints stand on a reference
  register that differs by corner, so a timing session of one corner must
  set ``hvx_corner`` to ``SS``, ``TT`` or ``FF`` before it reads them.
  Without it, the port slacks at SS read short of sign-off's (Siquijor-HVX
  Integration Notes, section 4.3). This holds for every release.
- The chip's timer must read the sequential libraries with the
  conditional arc of the kit's integrated clock gate removed, as sign-off
  does. Otherwise the gated registers go unclocked in shift mode, and hold
  in shift mode reads better than sign-off's.
- The trace of the port reach checks does not reach the input word
  registers of releases 2.0 and 2.1 through their load select, so the
  checks judge releases 1.0, 1.3, 3.0 and 4.0 alone.
- The planted views of the hand-off timing check are made from the
  delivered slow view and timed on sign-off's routed netlist, so they need
  the full build and runs only with the views (``make handoff`` and each
  release's hand-off target). CI runs the planted faults of the layout
  check alone.


3 Release 1.1
=============

3.1 Change and build
--------------------

Release 1.1 makes each ``COUNT[s][d]`` clear on read (Siquijor-HVX
Interface, section 6.6, and Siquijor-HVX Specification, section 12). It is
built as an ECO on the routed layout of release 1.0. ``make eco-final``
applies the patches in ``eco/`` (RTL, testbench and reference model) to a
copy of the sources and synthesizes it. Each counter's old next state is
then gated with the kept read strobe in the release layout. The ECO works
on a copy, so ``make final`` still builds release 1.0, and ``make signoff``
signs off both (``signoff/hvx.toml``, then ``signoff/hvx_eco.toml``). The
ECO is described in the record "Release 1.1 ECO on the Release Layout".

The targets of release 1.1 are listed below.

=================================  ==============================================================
Target                             Result
=================================  ==============================================================
``make eco-final``                 the ECO layout at ``build/hvx-eco/final/``
``make eco-checks``                the project's checks on the ECO layout
``make eco-handoff``               release 1.1's views in ``build/hvx-eco/handoff``
``make eco-reports RUN_NAME=...``  release 1.1's hold-buffer and power reports in ``runs/``
``make eco-image``                 the layout pictures of release 1.1
``make eco-bench-on-release``      the release 1.1 testbench on release 1.0's RTL, which must
                                   fail
=================================  ==============================================================

3.2 Results
-----------

The table below gives release 1.1's figures against release 1.0's, both
from run signoff-d013c47.

=================================  ========================================  ==============================
Figure                             Release 1.1                               Release 1.0
=================================  ========================================  ==============================
Setup, func SS / TT / FF           +19.3 / +182.0 / +252.0 ps                +42.2 / +181.5 / +252.0 ps
Setup, shift SS                    +799.1 ps                                 +799.1 ps
Hold, func SS / TT / FF            +33.1 / +20.9 / +11.3 ps                  same
Hold, shift SS / TT / FF           +1.9 / +4.4 / +5.9 ps                     +1.6 / +4.2 / +5.8 ps
Skew ``iclk``, ``eclk`` (func SS)  41.9, 49.2 ps                             same
Insertion ``iclk``, ``eclk`` (TT)  349.1, 348.4 ps                           349.1, 347.6 ps
Port registers                     19.8 ps                                   20.8 ps
Hold cells                         4.56% of 7,222.1 um2                      4.59% of 7,166.9 um2
IR drop, SLVT                      1.42% (estimate), 0%                      same
Mutants (sign-off's seed)          28 of 30, 19 of 20                        same
Coverage, lines and branches       100%, 100%                                same
Frozen start, size bounds          ports, pins, outline, placement and       n/a
                                   clock tree kept, with 659 of 683 cells,
                                   16 of 18 removed, 0 moved and 1,348 of
                                   1,477 nets
=================================  ========================================  ==============================

Setup at SS is least at bit 26 of counter 10 (``u_regs.g_count[10]``) in
both releases, at +19.3 ps in release 1.1 against +42.2 ps in release 1.0,
because the edit changes each counter's next state on the routed layout.
Shift hold at SS is least on the register bridge's read data
(``u_reg_bridge.reg_rdata[2]``) in both. Release 1.0's scan shift
simulation through the 16 chains, its four-state check, its clock gate
check and its power ratio (10.1%, 1.833 over 18.144 mW) pass in that run,
and so do release 1.1's, its power ratio at 10.1% (1.834 over 18.182 mW).

``make eco-bench-on-release`` runs the testbench of release 1.1 on release
1.0's RTL, where the counter-read cases whose outcome differs between the
releases fail (record "Testbench of Release 1.1 and its Results"). The
target fails when no run fails or a run ends without the bench's verdict.
It is not part of ``make signoff``; at commit d013c47 it passed, with 7 of
the 12 runs failing on release 1.0's RTL.
``make eco-reports`` writes release 1.1's hold and power reports from its
build.

3.3 Known limitations
---------------------

Sign-off's mutant draw leaves mutants 14, 15 and 96. Mutants 14 and 96
act on clock gating (record "Testbench of Release 1.1 and its Results").
Mutant 15 loads the bridge's ``iclk`` copy of the held write flag one edge
early, which the checks of release 1.1 do not catch. Release 1.3's clock
gate check adds a bridge probe for it (section 5.5).

A register access in flight at a test-mode capture has no ordered outcome,
so a read of ``COUNT[s][d]`` can be performed twice (Siquijor-HVX
Interface, section 2.5). The testbench accepts each of the outcomes that
section allows, so its check of a read taken twice is loose.


4 Release 1.2
=============

4.1 Change and build
--------------------

Release 1.2 adds spare gates and flops to release 1.1's final layout, so
that a later change of function can be made in the metal layers alone
(Siquijor-HVX Specification, section 13, and Siquijor-HVX Integration
Notes, section 10). It has no RTL change. ``make spare-final`` plans 108
groups of eleven RVT gates (inverters, NAND2, NOR2, AOI22, OAI22, AO22,
XNOR2 and a buffer) with a tie-low and a tie-high cell, and 33 spare
``DFFHQNx1`` flops on leaf clock nets of their own clock (19 ``iclk``, 12
``eclk``, 2 ``rclk``), 1,437 cells in all. It places them in the gaps that
fill held, with every released cell locked, and routes only their 216 tie
nets and the 33 leaf nets that the flops join, 249 nets in all. Every spare
cell and tie is named ``spare_*``, every spare input is on its group's tie
cell, every output is open, and the spare flops stay out of the scan
chains.

The plan puts a whole group within 20 um of every function cell and a
spare flop within 30 um of every flop of its clock, by the rules of
section 2. Release 1.2's plan takes the last of those rules once. The
first stage of the register bridge's acknowledge synchronizer
(``u_reg_bridge.u_acknowledge_sync``) lies 38 um or more from every
``rclk`` leaf but its own, so it gets its spare flop on
``clknet_leaf_5__2786_``, whose ``reg_rdata[1]`` and ``reg_rdata[2]`` hold
5.5 ps and 1.9 ps at D in shift mode at SS and at least 21.8 ps at SI.
Releases 1.3, 2.0, 2.1, 3.0 and 4.0 place their spares by the same rules
on their own final layouts. ``make spare-handoff`` writes release 1.2's
views and ``hvx_spares.csv``, the list of every spare cell with its master
and location and, for a flop, its clock, leaf net and clock gate. The
build is described in the record "Release 1.2 Spare Cells on Release 1.1".

The targets of release 1.2 are listed below.

===================================  ==============================================================
Target                               Result
===================================  ==============================================================
``make spare-final``                 the spare layout at ``build/hvx-spare/final/``
``make spare-checks``                the project's checks with the spare coverage check
``make spare-equivalence``           the equivalence proofs of the final netlist
``make spare-handoff``               release 1.2's views with ``hvx_spares.csv``
``make spare-reports RUN_NAME=...``  release 1.2's hold-buffer and power reports
``make spare-image``                 the layout pictures of release 1.2
===================================  ==============================================================

4.2 Results
-----------

Run signoff-d013c47 signed off release 1.2 together with the other
releases. The table below gives release 1.2's figures against release
1.1's, both from that run.

========================================  ============================================  ============================
Figure                                    Release 1.2                                   Release 1.1
========================================  ============================================  ============================
Setup, func SS / TT / FF                  +19.3 / +181.4 / +252.0 ps                    +19.3 / +182.0 / +252.0 ps
Setup, shift SS                           +799.0 ps                                     +799.1 ps
Hold, func SS / TT / FF                   +33.1 / +20.9 / +11.3 ps                      same
Hold, shift SS / TT / FF                  +0.5 / +4.3 / +5.9 ps                         +1.9 / +4.4 / +5.9 ps
Skew ``iclk``, ``eclk``                   41.9 ps (shift SS), 49.3 ps (func SS)         41.9, 49.2 ps (func SS)
Insertion ``iclk``, ``eclk`` (TT)         349.1, 348.4 ps                               same
Port registers                            19.8 ps                                       same
Hold cells                                4.47% of 7,367.2 um2 (spare cells counted in  4.56% of 7,222.1 um2
                                          the area)
IR drop, SLVT                             1.42% (estimate), 0%                          same
Spare cells                               1,437 in 108 groups, with 33 flops (19        n/a
                                          ``iclk``, 12 ``eclk``, 2 ``rclk``)
Spare reach                               every function cell within 19.82 um of a      n/a
                                          whole group (limit 20), and ``iclk``,
                                          ``eclk`` and ``rclk`` flops within 29.30,
                                          29.84 and 27.08 um of a spare flop of their
                                          clock (limit 30)
Spare area                                2.01% of standard-cell area (limits 1 to      n/a
                                          3%), core utilization 59.95% against
                                          59.05%
Frozen start, size bounds                 ports, pins, outline, placement and clock     n/a
                                          tree kept (the 33 spare flops excepted),
                                          with 1,437 of 1,438 cells, 0 removed, 0
                                          moved and 296 of 298 nets
========================================  ============================================  ============================

The project's checks of release 1.2 pass: the scan shift simulation
through the 16 chains, the four-state and clock gate checks, the power
ratio (10.1%, 1.840 over 18.230 mW) and the spare coverage check. The final
netlist of release 1.2 is proved equal to release 1.1's patched RTL, to its
synthesized netlist, and register by register to its final netlist (``make
spare-equivalence``). The spare coverage check (``make spare-coverage``)
must fail on each of its planted layouts: a hole of removed groups, a spare
input on a rail or floating, and a spare flop off the clock tree. ``make
spare-reports`` writes release 1.2's hold and power reports.

4.3 Known limitations
---------------------

Shift hold at SS keeps +0.5 ps on the register bridge's read data
(``u_reg_bridge.reg_rdata[2]``), against +1.9 ps in release 1.1 and
+1.6 ps in release 1.0. That flop shares its clock leaf with the spare
flop of the bridge's acknowledge synchronizer (section 4.1).

Sign-off counts 296 rerouted nets, where the spare stage routes 249. The
other 47 are neighbours that the router rewires to reach the new pins. The
bound of 298 in ``signoff/hvx_spare.toml`` is 20% over the plan's 249
nets.

Sign-off's mutant draw catches 27 of 30 on release 1.2, against 28 of 30
on release 1.1, whose RTL and draw it shares. Mutant 26 (bit 0 of
destination 3's requests held at 1 where the allocator's first select
reads it) survives every bench run on release 1.2. Sign-off's equivalence
proof finds it equivalent on release 1.1 in the same run, and on release
1.2 its proof log ends without a verdict, so sign-off counts it as
surviving and draws no other mutant in its place. The mutant check passes
at 90% against its bar of 85%. In the run with ``--release`` on the same
layout the proof finds mutant 26 equivalent, and the draw catches 28 of
30, as on release 1.1.

Which clock gate each spare flop sits behind is listed in
``hvx_spares.csv``, which ``make spare-handoff`` writes with the views,
and is not repeated here (Siquijor-HVX Specification, section 13.3).


5 Release 1.3
=============

5.1 Change and build
--------------------

Release 1.3 adds the credit-violation flags ``no_credit`` in bits [7:4] of
``OVERFLOW``. Bit 4+s is set when pipe s sends a vector while it holds no
credit, and cleared by writing 1 (Siquijor-HVX Interface, sections 6.5 and
8, and Siquijor-HVX Integration Notes, section 11). Its sources are release
1.1's patched sources with the patches in ``eco/metal/`` (RTL, reference
model and testbench) applied on top. ``make metal-final`` lays them out
anew through the grade's make rules under the tag ``metal``, with release
1.0's flow settings and a port register aim of 12 ps
(``PORT_REGISTER_AIM``, as in releases 2.1, 3.0 and 4.0), in
``build/hvx-metal-layout`` (``eco/metal_layout.mk``). The aim is set
because the tree as built leaves merge 1's skid valid register outside the
limit of 25 ps from egress 1's mean once the port registers stand beside
their pins. Spare cells are then placed on that final layout by release
1.2's plan rules, as for releases 2.0, 2.1, 3.0 and 4.0, and the layout
with the spares is the one signed off under
``signoff/hvx_metal.toml``. ``make metal-same-source`` holds the layout's
sources to release 1.3's, file for file.

The ``no_credit`` flags are ordinary synthesized flops and stand in the
scan chains, which hold 11,981 flops. The flags' clock gate term and its
trials are described in the record "Release 1.3 Metal ECO on Release 1.2".
The rules of the metal-only ECO that built release 1.3 on release 1.2's
spare cells stay in ``eco/metal/layout.mk``, outside the build and CI, and
ran up to commit 169d3cf.

The targets of release 1.3 are listed below.

===================================  ==============================================================
Target                               Result
===================================  ==============================================================
``make metal-final``                 the layout with its spares at ``build/hvx-metal-layout/release/``
``make metal-equivalence``           proofs of the synthesized, placed and final netlists against
                                     the release 1.3 RTL
``make metal-checks``                the project's checks with the clock gate check's four planted
                                     cases, the spare coverage check, the source check and the
                                     port reach checks on release 1.3's own placed layout
``make metal-handoff``               release 1.3's views with ``hvx_spares.csv``
``make metal-reports RUN_NAME=...``  release 1.3's hold-buffer and power reports
``make metal-image``                 the layout pictures of release 1.3
``make metal-bench-on-release``      the release 1.3 testbench on release 1.2's RTL, which must
                                     fail in the runs that expect a flag
===================================  ==============================================================

5.2 Results
-----------

Run signoff-d013c47 signed off release 1.3 together with the other
releases, on its layout with the port register aim of 12 ps (section 1).
The table below gives release 1.3's figures against release 1.2's, both
from that run.

========================================  ============================================  ============================
Figure                                    Release 1.3                                   Release 1.2
========================================  ============================================  ============================
Setup, func SS / TT / FF                  +7.4 / +189.5 / +255.4 ps                     +19.3 / +181.4 / +252.0 ps
Setup, shift SS                           +804.5 ps                                     +799.0 ps
Hold, func SS / TT / FF                   +37.0 / +22.8 / +11.8 ps                      +33.1 / +20.9 / +11.3 ps
Hold, shift SS / TT / FF                  +37.0 / +22.8 / +11.8 ps                      +0.5 / +4.3 / +5.9 ps
Skew ``iclk``, ``eclk``                   30.8, 52.5 ps (shift SS)                      41.9 ps (shift SS), 49.3 ps
                                                                                        (func SS)
Insertion ``iclk``, ``eclk`` (TT)         349.5, 341.7 ps                               349.1, 348.4 ps
Port registers                            19.3 ps                                       19.8 ps
Hold cells                                4.73% of 7,341.3 um2                          4.47% of 7,367.2 um2
IR drop, SLVT                             1.41% (estimate), 0%                          1.42% (estimate), 0%
Scan shift, four-state, clock gate check  16 chains pass, no unknown output, 252 gates  the same
                                          and the flag clocks pass
Idle over full-load power                 9.9% (1.780 over 17.925 mW)                   10.1% (1.840 over 18.230 mW)
Spare cells                               1,434 in 108 groups, with 30 flops (19        1,437 in 108 groups, with 33
                                          ``iclk``, 9 ``eclk``, 2 ``rclk``)             flops
Spare reach                               19.84 um to a whole group, and 29.40, 29.16   19.82 um, and 29.30, 29.84
                                          and 20.98 um from an ``iclk``, ``eclk`` and   and 27.08 um
                                          ``rclk`` flop to a spare flop
Spare area                                2.00% of standard-cell area, core             2.01%, 59.95%
                                          utilization 59.79%
Mutants (default draw)                    28 of 30, 19 of 20 on control                 same
========================================  ============================================  ============================

The final netlist with its spares is proved equal to the release 1.3 RTL
(``make metal-equivalence``). The clock gate check fails on each of its
four planted cases, and the spare coverage check passes with every spare
input tied and every output open. On release 1.3's own placed layout the
port reach checks hold the input registers within 2.17 um of their pins,
the credit registers within 1.93 um and the egress registers within
6.22 um. ``make metal-bench-on-release`` is not part of ``make signoff``;
at commit d013c47 it passed, with exactly the 3 of 12 runs that expect a
``no_credit`` flag set failing on release 1.2's RTL. The hold-buffer and
power reports in ``runs/``, ``hold_buffers.txt`` and ``power_report.txt``,
were written by ``make metal-reports`` from release 1.3's database of run
signoff-d013c47.

The two testbench weaknesses of release 1.2 are closed. The inverted test
clock at the ``eclk`` root mux (seed 2, mutant 7) fails the capture with
vectors in flight of the ``egress_reset`` run, and the bridge's ``iclk``
copy of a held word taken one edge early fails the clock gate check's
bridge probe (section 5.5).

5.3 Targets
-----------

The targets of the statement of work are listed below against release
1.3's figures, each with the run and the check that made it.

==============================  ==============================  ==================================  ========================
Target                          Limit                           Measured                            Run
==============================  ==============================  ==================================  ========================
Setup, func                     SS, 941 ps                      +7.4 ps (TT +189.5, FF +255.4)      signoff-d013c47
Setup, shift                    SS, 10 ns                       +804.5 ps                           signoff-d013c47
Hold, func                      SS, TT, FF                      +37.0, +22.8, +11.8 ps              signoff-d013c47
Hold, shift                     SS, TT, FF                      +37.0, +22.8, +11.8 ps              signoff-d013c47
Skew within ``iclk``, ``eclk``  80 ps among flops, every        30.8 ps, 52.5 ps (worst, shift SS)  signoff-d013c47,
                                corner                                                              ``make metal-checks``
Insertion delay                 350 ps at TT, not below 328 ps  ``iclk`` 349.5 ps, ``eclk`` 341.7   signoff-d013c47,
                                                                ps                                  ``make metal-checks``
Port registers                  25 ps from their interface's    19.3 ps worst (egress 2, shift SS)  signoff-d013c47,
                                mean                                                                ``make metal-checks``
Hold buffers and delay cells    under 8% of standard-cell area  4.73% (3,966 cells, 347.6 um2)      signoff-d013c47,
                                                                                                    ``make metal-checks``
Idle over full-load power       at most 14% of standard-cell    9.9% (1.780 over 17.925 mW of       signoff-d013c47,
                                power                           standard cells at TT, with the      ``make metal-checks``
                                                                macros' power apart as an
                                                                estimate)
SLVT cells                      at most 32%                     0%                                  signoff-d013c47,
                                                                                                    ``make metal-checks``
Static IR drop                  3% per rail                     VSS 1.41%, VDD 1.07% (estimate,     signoff-d013c47
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,      signoff-d013c47,
                                                                shift simulation passes             ``make metal-checks``
Uncontended latency             at most 10 cycles               8 cycles                            signoff-d013c47, bench
                                                                                                    run latency
Sustained throughput            at least 3.6 vectors a cycle    3.773                               signoff-d013c47, bench
                                                                                                    run workload
Outline                         1.3 times as tall as wide, 54%  die 113.184 x 146.610 um (16,594    signoff-d013c47
                                utilization, die at most        um2), core 111.024 x 144.450 um,
                                16,594 um2                      59.8% routed
==============================  ==============================  ==================================  ========================

In run signoff-d013c47 sign-off's own ``clock_skew_ns`` reads 107.8 ps
(122.2 ps in release 1.1). It is not a skew within ``iclk`` or ``eclk``
but the spread of ``tclk`` over all three trees in shift mode at SS,
lockup latches included (record "Sign-off's skew figure and skew by pin
pair"). Sign-off's ``power_mw`` of 41.4 mW (41.9 mW in release 1.2)
averages the whole workload run and adds 1.5 mW to each macro's model
(record "Power figures of sign-off and of the ratio").

5.4 Layout picture
------------------

The small layout picture of the block
(``doc/img/hvx_metal_cells_small.png``) shows release 1.3 with the
standard cells coloured by unit and no wires. The eight bank macros stand
in a north and a south row, drawn as outlines, with each destination's pair
of banks around a channel. The same layout with the signal wires of M2 to
M7 is ``doc/img/hvx_metal_layout.png``. ``make metal-image`` draws both
from the final layout. The pictures in the tree were drawn from the layout
of run signoff-d013c47. The colours are listed below.

==============  ===============================================================
Colour          Unit
==============  ===============================================================
green           ingress stagers (``g_stager``)
yellow          bank allocator and write crossbar (``u_allocator``)
magenta         destination queues (``u_queue``)
red             egress merges (``u_merge``)
dark green      skid buffers and output registers of the merges
cyan            register file and register bridge (``u_regs``, ``u_reg_bridge``)
grey            clock tree, port buffers, spare cells and other cells outside
                the units
==============  ===============================================================

5.5 Known limitations
---------------------

The bridge mutant that loads the ``iclk`` copy of the held write flag one
edge early (mutant 15 of the default draw) still passes every bench run,
because the early copy equals the held word. Only the clock gate check's
bridge probe, which runs on the RTL, catches it (record "Release 1.3 Metal
ECO on Release 1.2").

In run signoff-d013c47 the least setup slack at SS, +7.4 ps, lies at the
scan input of ``g_stager[1].u_stager.g_entry[23].data[13]`` in the
functional mode, where the scan ports are bound at one period.


6 Release 2.0
=============

Release 2.0 is the 1.25 GHz grade of release 1.3, with ``iclk`` and
``eclk`` at 800 ps, on release 1.3's outline and pins. Its function,
ports, registers and reset rules are release 1.3's (Siquijor-HVX
Interface, section 9), and every layer is built anew. The plan, its
budgets and the two RTL changes are given in the Siquijor-HVX
Specification, section 15, and the trials in the record "Release 2.0, the
1.25 GHz Grade".

6.1 Change and build
--------------------

``make fast-final`` copies the sources with release 1.1's, release 1.3's
and the grade's own patches applied, synthesizes them at 800 ps with the
LVT, RVT and SLVT libraries, and takes them through release 1.0's layout
scripts in ``build/hvx-fast``. ``make fast-base-timing`` judges the slack
of that layout, from which ``make fast-spare-final`` plans and places
release 1.2's spare groups and flops, and the layout with the spares is
the one signed off under ``signoff/hvx_fast.toml``. The two RTL changes
move ``out<p>_ready`` and ``in<p>_valid`` from clock gate enables into
their registers' load selects, so that the late port inputs reach only D
pins. Each register still loads exactly when it did in release 1.3, which
``make fast-prove-changes`` proves module by module.

The settings in which the grade differs from the releases (period,
flavours, the port credit of synthesis, the scan port bound, held test
nets, pad aim and trim) default to the released values, so they leave the
layouts of releases 1.0 to 1.3 as they are (Siquijor-HVX Specification,
section 15.1). Four further settings of release 2.0 are listed below with
their reasons. Release 2.1 takes the same values but for a port register
aim of 12 ps (section 7.1).

=============================  ======  ===============================================
Setting                        Value   Reason
=============================  ======  ===============================================
``REPAIR_AREA_PER_PERIOD``     10      repair may spend 10% of cell area for 1% of the
                                       period, so that it takes steps on the ready
                                       paths into the merges
``PORT_REGISTER_AIM``          20 ps   port registers held within the limit of 25 ps
                                       in both modes
``FLOP_FLAVOR_MARGIN``         20 ps   the routed repair changes gates alone and finds
                                       no step on the ready paths, and the router's
                                       extraction reads them up to 13 ps above
                                       sign-off's
``ECO_SHIFT_HOLD_MARGIN``      18 ps   the SLVT flops would otherwise hold their scan
                                       inputs under the spare plan's guard of 15 ps in
                                       shift mode at FF and bar their leaves
=============================  ======  ===============================================

6.2 Results
-----------

In run signoff-d013c47 every sign-off check passed on
``signoff/hvx_fast.toml`` (28 checks), and release 2.0 meets every target
of section 6.3. The slack of that run is given below by mode and corner.
Paths through the macro pins rest on the typical-only model and are
estimates.

=====  ======  ==========  ========
Mode   Corner  Setup       Hold
=====  ======  ==========  ========
func   SS      +7.9 ps     +32.1 ps
func   TT      +81.1 ps    +24.8 ps
func   FF      +120.4 ps   +17.3 ps
shift  SS      +658.3 ps   +32.1 ps
shift  TT      +707.7 ps   +24.8 ps
shift  FF      +733.9 ps   +17.3 ps
=====  ======  ==========  ========

The project's checks of that run include the spare coverage check and the
clock gate check with its five planted cases failing, and the proof of the
two RTL changes against release 1.3 passes with its planted case failing.
The plan of the grade was reviewed before its first synthesis
(Siquijor-HVX Design Review, findings R33 to R41 and G1 to G5).

The final layout holds 40,275 standard cells, 8.82% of them SLVT by count.
The flop flavour stage gave 200 flops the SLVT flavour. The spares are
1,472 cells in 111 groups with 29 flops (19 ``iclk``, 8 ``eclk``, 2
``rclk``), 2.01% of the standard-cell area, with every function cell
within 19.82 um of a whole group and every flop within 29.78 um of a spare
flop of its clock.

6.3 Targets
-----------

The targets of the statement of work are listed below against release
2.0's figures, all from run signoff-d013c47 and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 800 ps                      +7.9 ps (TT +81.1, FF +120.4)
Setup, shift                    SS, 10 ns                       +658.3 ps
Hold, func                      SS, TT, FF                      +32.1, +24.8, +17.3 ps
Hold, shift                     SS, TT, FF                      +32.1, +24.8, +17.3 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        33.4 ps (func SS), 44.5 ps (shift
                                corner                          SS)
Insertion delay                 350 ps at TT, not below 342 ps  ``iclk`` 347.1 ps, ``eclk`` 347.4
                                                                ps
Port registers                  25 ps from their interface's    18.9 ps worst (egress 1, func SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  4.72% (4,252 cells, 354.0 um2 of
                                                                7,503.0 um2)
Idle over full-load power       at most 14% of standard-cell    12.2% (2.788 over 22.802 mW of
                                power                           standard cells at TT, both runs on
                                                                the 800 ps clock)
SLVT cells                      at most 32%                     8.82% (3,551 of 40,275 cells)
Static IR drop                  3% per rail                     VSS 1.65%, VDD 1.19% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.780
Outline                         release 1.3's die, core and     die 113.184 x 146.610 um, core
                                pins, 54% utilization           111.024 x 144.450 um, 60.8% routed
==============================  ==============================  ==================================

``make fast-handoff`` wrote the views of release 2.0 and its spare cell
report from the layout of run signoff-d013c47, and their checks are given
in section 8.3. ``make fast-lef-compare`` passed on that layout, with the
abstract's size and every pin equal to release 1.3's.

In run signoff-d013c47 sign-off's mutant draw caught 28 of 30 and 19 of 20
in control logic, and its coverage reached 100% of lines and branches.
Sign-off's ``power_mw`` is 46.2 mW, of which 30.0 mW are the macros' model
power plus 1.5 mW each.

6.4 Known limitations
---------------------

- Setup at SS keeps +7.9 ps, at bit 50 of merge 1's output word
  (``g_dest[1].u_merge.output_word[50]``). The merges' egress registers,
  which the ready inputs reach, hold the grade's closest paths.
- The idle ratio of 12.2% leaves 1.8 points below the limit. The stagers'
  input word registers are clocked in every cycle, which their new load
  select needs, and the LVT and SLVT cells add leakage.
- Sign-off's mutant draw leaves mutants 14 and 15, as in release 1.3, and
  mutant 97, which inverts the gating enable in the stagers' root gate
  term. The clock gate check catches 97 and 15 by their planted cases, and
  14 acts on a gate's test input alone.
- The functional bound of the scan ports is two periods (1,600 ps), where
  releases 1.0 to 1.3 and 3.0 use one, because shift hold needs long chains
  at the chain heads.
- Figures that rest on the macro's typical-only model are estimates.


7 Release 2.1
=============

Release 2.1 is release 2.0 with its idle power taken back. Its function,
ports, registers, clocks, outline and pins are release 2.0's
(Siquijor-HVX Interface, section 10), and every layer is built anew. The
plan, its power breakdown of release 2.0 and the budgets are given in the
Siquijor-HVX Specification, section 16, and the trials in the record
"Release 2.1, Idle Power of the Grade".

7.1 Change and build
--------------------

``make idle-final`` copies release 2.0's sources with release 2.1's patch
applied, which splits each stager's word register over two clock gates
behind ``in<p>_valid`` and keeps release 2.0's load select, and takes them
through the grade's flow in ``build/hvx-fast-idle``. ``make
idle-base-timing`` and ``make idle-spare-final`` then place release 1.2's
spares on that layout, and the layout with the spares is the one signed off
under ``signoff/hvx_fast_idle.toml``. Every register loads exactly when it
did in release 2.0, which ``make idle-prove-changes`` proves for the
changed module, with each gate read as the enable it stands for.

Release 2.1 takes release 2.0's settings of section 6.1 but for a port
register aim of 12 ps, as in releases 1.3, 3.0 and 4.0. At 20 ps the tree
stage left merge 1's valid and skid valid registers where they stood, and
the routed layout put the skid valid register outside the limit of 25 ps
from egress 1's mean. Two further settings of the shared flow differ from
release 2.0, each defaulting to the released value (Siquijor-HVX
Specification, section 16.1). The test nets' trees are repaired again after
the clock tree (``TEST_NETS_AFTER_TREE``). The root muxes keep the cells of
release 2.0's first layout (``CLOCK_MUX_CELLS``), and the tree stage holds
them from the end of the tree builder on (section 2). Their cells are
listed below.

=========  ============  ========
Clock      Root mux      Flavour
=========  ============  ========
``iclk``   ``AO22x2``    SLVT
``eclk``   ``AO22x2``    RVT
``rclk``   ``AO22x2``    SLVT
=========  ============  ========

7.2 Results
-----------

In run signoff-d013c47 the sign-off command passed every check of
``signoff/hvx_fast_idle.toml`` (28 checks) on release 2.1's layout with the
port register aim of 12 ps (section 1). The slack of that run is given
below by mode and corner, beside release 2.0's. Paths through the macro
pins rest on the typical-only model and are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 2.0     Setup, 2.1    Hold, 2.0      Hold, 2.1
=====  ======  =============  ============  =============  ============
func   SS      +7.9 ps        +5.7 ps       +32.1 ps       +44.8 ps
func   TT      +81.1 ps       +90.0 ps      +24.8 ps       +30.1 ps
func   FF      +120.4 ps      +130.3 ps     +17.3 ps       +17.0 ps
shift  SS      +658.3 ps      +675.3 ps     +32.1 ps       +44.8 ps
shift  TT      +707.7 ps      +717.9 ps     +24.8 ps       +30.1 ps
shift  FF      +733.9 ps      +741.6 ps     +17.3 ps       +17.0 ps
=====  ======  =============  ============  =============  ============

The least setup slack of release 2.1 at SS, +5.7 ps, lies at bit 3 of
merge 1's output word (``g_dest[1].u_merge.output_word[3]``).

The project's checks of release 2.1 in run signoff-d013c47 beside the
targets of section 7.3 are listed below.

=====================  ======================================================
Check                  Result
=====================  ======================================================
Word gates' fan-out    pass, planted cases failing
Full-load bound        pass, 22.702 mW against 23.239 mW, planted case failing
Clock gate check       pass, 256 gates (8 port gates, 8 word gates), six
                       planted cases failing
Proof of the changes   pass, planted case failing
Four-state check       pass, no control output unknown after reset
Spare coverage         pass, 1,471 spare cells in 111 groups
Clock insertion        pass, ``iclk`` 346.6 ps and ``eclk`` 346.8 ps at TT
                       against 342 ps
Port registers         pass, 17.2 ps worst (``egress1``, func SS) against
                       25 ps
=====================  ======================================================

The word gates' fan-out check asks for two gates a stager, each over 28
flops through at most two buffer levels. Its planted case reads release
2.0's port data gates as word gates and must fail on their count of four
and on their one buffer level against a bound of none. The clock gate
check adds a word gate held open in the idle run to release 2.0's five
planted cases, the proof of the changes must fail on a stager without
reset at the word gates' test input, and the power ratio check must fail
on a full-load bound of 1 mW.

The plan, with release 2.0's power by unit and clock branch, was reviewed
before release 2.1's first synthesis (Siquijor-HVX Design Review, findings
R42 to R48 and H1 to H5).

7.3 Targets
-----------

The targets of the statement of work are listed below against release
2.1's figures, all from run signoff-d013c47 and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Idle over full-load power       at most 11.0% of standard-cell  10.0% (2.274 over 22.702 mW of
                                power, full load not above      standard cells at TT)
                                23.239 mW
Setup, func                     SS, 800 ps                      +5.7 ps (TT +90.0, FF +130.3)
Setup, shift                    SS, 10 ns                       +675.3 ps
Hold, func                      SS, TT, FF                      +44.8, +30.1, +17.0 ps
Hold, shift                     SS, TT, FF                      +44.8, +30.1, +17.0 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        29.1 ps, 50.2 ps (worst, shift SS)
                                corner
Insertion delay                 350 ps at TT, not below 342 ps  ``iclk`` 346.6 ps, ``eclk`` 346.8
                                                                ps
Port registers                  25 ps from their interface's    17.2 ps worst (egress 1, func SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  5.20% (4,630 cells, 391.6 um2 of
                                                                7,532.7 um2)
SLVT cells                      at most 32%                     10.50% (4,288 of 40,836 cells)
Static IR drop                  3% per rail                     VSS 1.66%, VDD 1.35% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.780
Outline                         release 2.0's die, core and     die 113.184 x 146.610 um, core
                                pins, 54% utilization           111.024 x 144.450 um, 61.0% routed
==============================  ==============================  ==================================

The final layout holds 40,836 standard cells, and the flop flavour stage
gave 72 flops the SLVT flavour. The spares are 1,471 cells in 111 groups
with 28 flops (19 ``iclk``, 8 ``eclk``, 1 ``rclk``), by the plan every
function cell within 19.60 um of a whole group and every flop within
29.94 um of a spare flop of its clock, and no clock leaf takes a sink
beyond its driver's largest fanout. ``make idle-handoff`` wrote the views
and the spare cell report from the layout of run signoff-d013c47, and
their checks are given in section 8.3. ``make idle-lef-compare`` passed on
that layout, with the abstract's size and every pin equal to release 2.0's
and release 1.3's.

In run signoff-d013c47 sign-off's mutant draw caught 28 of 30 and 19 of 20
in control logic, and its coverage reached 100% of lines and 99.4% of
branches. Sign-off's ``power_mw`` is 46.0 mW, of which 30.0 mW are the
macros' model power plus 1.5 mW each.

7.4 Known limitations
---------------------

- The load select's hold branch in the stagers cannot be taken, since the
  gates open exactly when the select does, so sign-off's branch coverage
  reads 99.4% (169 of 170). The select stays to keep the flops' D pins
  still while a pipe is idle (Siquijor-HVX Specification, section 16.3).
- Sign-off's mutant draw leaves the survivors of release 2.0 (mutants 14,
  15 and 97, section 6.4).
- Figures that rest on the macro's typical-only model are estimates.


8 Release 2.1.1
===============

Release 2.1.1 changes no layout. Its testbench runs the grade at exactly
800 ps, and its hand-off timing check compares every port of the views.
Both are part of every later build, so releases 1.0 to 2.1 carry them in
run signoff-d013c47.

8.1 Change and build
--------------------

The testbench starts its timed register accesses on a grid of access
periods, the fewest whole periods over which the ``rclk`` and ``iclk``
edges repeat that hold one access of 19 ``rclk`` cycles, so that no two
accesses overlap at any ratio of the periods. At exactly 800 ps that
period is one ``rclk`` cycle, and the limits and registers runs of the
testbench of release 2.1 started accesses late and failed there
(Siquijor-HVX Design Review, finding G1). Each seed still starts ``rclk``
at its own phase, and the registers run now clocks ``rclk`` at 4.001 ns,
so that its edges drift through every phase against ``iclk``
(Siquijor-HVX Specification, section 10.1). The grade's configurations
``signoff/hvx_fast.toml`` and ``signoff/hvx_fast_idle.toml`` run the bench
at sign-off's 0.8 ns, and releases 1.0 to 1.3 keep 0.941 ns. The power
ratio check gives each bench run the first clock's period last, as
sign-off does.

The hand-off timing check compares each view with a timing session on
sign-off's netlist, extraction and constraints, which gives every port
path that sign-off records sign-off's slack within 0.5 ps. Every input and
output port with a port delay is compared at every corner in setup and
hold, 1,094 checks a view, against the port's worst path over all its
endpoints (Siquijor-HVX Integration Notes, section 8). Two planted views
must each fail on their moved arc alone, one at a port that sign-off
records and one at a port that it does not. ``make view-timer-case``
shows on one cell why the views differ from the session on some ports.

8.2 Results
-----------

The sign-off configurations of releases 1.0 to 2.1 in run signoff-d013c47
are listed below, with the checks that apply to each (the record aside),
the bench period, coverage and the mutants caught.

==============  ===============================  ======  ============  ===========  ==============
Release         Configuration                    Checks  Bench period  Coverage     Mutants caught
==============  ===============================  ======  ============  ===========  ==============
1.0             ``signoff/hvx.toml``             28      0.941 ns      100%, 100%   28/30, 19/20
1.1             ``signoff/hvx_eco.toml``         29      0.941 ns      100%, 100%   28/30, 19/20
1.2             ``signoff/hvx_spare.toml``       29      0.941 ns      100%, 100%   27/30, 19/20
1.3             ``signoff/hvx_metal.toml``       28      0.941 ns      100%, 100%   28/30, 19/20
2.0             ``signoff/hvx_fast.toml``        28      0.8 ns        100%, 100%   28/30, 19/20
2.1             ``signoff/hvx_fast_idle.toml``   28      0.8 ns        100%, 99.4%  28/30, 19/20
==============  ===============================  ======  ============  ===========  ==============

Coverage gives lines, then branches, and the mutants are those of the
whole draw, then those in control logic (release 1.2's in section 4.3).
Every check passed, and with it
all twelve bench runs of every configuration, the ``credit_return`` run
included, and the registers run with ``rclk`` at 4.001 ns. Release 1.3 is
laid out from its own sources and has no frozen comparison, so it has one
check less than releases 1.1 and 1.2. The runs with ``--release``, which
add the record check, passed on releases 1.0, 1.1, 1.2, 1.3, 2.0 and 2.1
with 29, 30, 30, 29, 29 and 29 checks, and on releases 3.0 and 4.0 with
29 each.

8.3 Hand-off views
------------------

The hand-off views of releases 1.0 to 2.1 were written by each release's
hand-off target from the layouts of run signoff-d013c47, with the layout
check, the constraints check and the timing check of every port. The
results of those checks are listed below. ``make handoff`` runs no
constraints check, and ``make eco-handoff`` and ``spare-handoff`` stop at
the failing timing check before theirs, so on releases 1.0, 1.1 and 1.2
``make handoff-sdc-check`` ran it on its own, with that release's build
and sign-off folders.

=======  ============  ===========  ==============================================
Release  Layout check  Constraints  Port timing, checks over 5 ps at SS, TT, FF
=======  ============  ===========  ==============================================
1.0      pass          pass         fail, 6, 3 and 3 of 1,094 (worst -14.7 ps,
                                    ``reg_addr[0]`` hold at SS)
1.1      pass          pass         fail, 6, 3 and 3 of 1,094 (worst -14.7 ps,
                                    ``reg_addr[0]`` hold at SS)
1.2      pass          pass         fail, 6, 3 and 3 of 1,094 (worst -14.7 ps,
                                    ``reg_addr[0]`` hold at SS)
1.3      pass          pass         fail, 3, 2 and 1 of 1,094 (worst -15.5 ps,
                                    ``reg_write`` hold at SS)
2.0      pass          pass         fail, 222, 175 and 64 of 1,094 (worst -10.8
                                    ps, ``in3_vector[19]`` hold at SS)
2.1      pass          pass         fail, 141, 116 and 70 of 1,094 (worst -14.1
                                    ps, ``reg_addr[12]`` hold at SS)
=======  ============  ===========  ==============================================

In every reference session the paths of sign-off's records came within
0.001 ps of sign-off. The largest difference of each view is pessimistic.
The views of releases 2.0 and 2.1 are at most 1.3 ps and 2.0 ps optimistic,
and those of releases 1.0 to 1.2 up to 5.0 ps (``in0_valid`` hold at SS).
Both planted views fail in every release. In releases 1.0 to 1.2 each adds
one check over 5 ps to the view's own count at SS. In releases 2.0 and 2.1
one of them adds none (222 and 141 at SS), so its failure there does not
show that its moved arc was found.

8.4 Known limitations
---------------------

- The view writer's timer takes the window of an AO32x1 whose A2 and A3
  share one net wider than sign-off's timer does (``make
  view-timer-case``), so views whose ports pass such a cell are
  pessimistic there, and the hand-off timing check fails on those arcs
  (Siquijor-HVX Integration Notes, section 8). The views of releases 1.0
  to 1.2, 2.0 and 2.1 from run signoff-d013c47 differ from sign-off's
  timer by up to 14.7 ps (section 8.3). The miss stands in
  ``signoff/pending``. Releases 3.0 and 4.0 bar those cells in synthesis,
  and the releases before them do not.
- The views of releases 1.0 to 1.2 are optimistic by up to 5.0 ps on one
  arc (section 8.3).
- On releases 2.0 and 2.1 one planted view adds no failing check to those
  of the view itself (section 8.3).
- At 800 ps every run but the registers run keeps ``rclk`` at one phase
  against ``iclk`` for the whole run, so only the registers run passes
  through every phase.
- Figures that rest on the macro's typical-only model are estimates.


9 Release 3.0
=============

Release 3.0 is release 1.3's function, interface and registers, at
1.0625 GHz, on a die of 103.680 x 135.000 um (13,997 um2) in place of
113.184 x 146.610 um (16,594 um2). Every layer is built anew from release
1.3's sources, and the block gets an abstract of its own with release 1.3's
590 pins on the same edges in the same order (Siquijor-HVX Integration
Notes, section 14). The plan, its density budget by region and its review
are given in the Siquijor-HVX Specification, section 17, and the trials in
the record "Release 3.0, the Compact Derivative".

Release 3.0 departs on purpose from the statement of work's starting
utilization of 54%. It is an area-recovery derivative and starts at 66.0%
of the core at the floorplan. This departure holds for release 3.0 alone,
and every other target of the statement of work holds as written.

9.1 Change and build
--------------------

``make compact-final`` copies release 1.3's sources, file for file (``make
compact-same-source``), and takes them through the grade's flow in
``build/hvx-compact`` at 941 ps with release 1.3's flavours.
``make compact-base-timing`` and ``make compact-spare-final`` then place
release 1.2's spares on that layout, and the layout with the spares is the
one signed off under ``signoff/hvx_compact.toml``, whose limits are release
1.0's with the die goal at 14,000 um2. The settings that differ from
release 1.3 are the outline, the floorplan band at 66% plus or minus 1.5,
the channels at a local density of 0.66, the ingress strips, the place
density of 0.76, the insertion bounds and the cells barred in synthesis,
each a variable of the shared flow whose default is the released value
(Siquijor-HVX Specification, section 17.1).

Two settings come from the other derivatives. The test nets' trees are
repaired once the tree has sized the clock gates and are held from then on
(``TEST_NETS_AFTER_TREE``, as in release 2.1), since case analysis hides
their slew from every later repair. The port registers are held within 12
ps of their interface's mean at the tree stage (``PORT_REGISTER_AIM`` 12,
as in releases 1.3, 2.1 and 4.0). The input and credit registers of each
pipe stand in its ingress strip at their pins' height, as in release 4.0.

Synthesis bars the AND-OR and OR-AND cells of five inputs and more, so
that no cell has two inputs on one net, where release 1.3's netlist holds
such cells. In run signoff-d013c47 the synthesized netlist has 30,898
cells, and the equivalence proof covers it. The grade's make rules, which
release 3.0 shares, write the spare cell report (``hvx_spares.csv``) with
the views.

9.2 Results
-----------

In run signoff-d013c47 sign-off gave SIGNOFF PASS on
``signoff/hvx_compact.toml``, with 28 checks passed, and every project
check passed. The slack of that run is given below by mode and corner,
beside release 1.3's. Paths through the macro pins rest on the
typical-only model and are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 1.3     Setup, 3.0    Hold, 1.3      Hold, 3.0
=====  ======  =============  ============  =============  ============
func   SS      +7.4 ps        +52.3 ps      +37.0 ps       +33.1 ps
func   TT      +189.5 ps      +174.3 ps     +22.8 ps       +18.2 ps
func   FF      +255.4 ps      +245.5 ps     +11.8 ps       +6.1 ps
shift  SS      +804.5 ps      +798.7 ps     +37.0 ps       +5.2 ps
shift  TT      +852.0 ps      +846.7 ps     +22.8 ps       +7.6 ps
shift  FF      +877.7 ps      +873.2 ps     +11.8 ps       +6.1 ps
=====  ======  =============  ============  =============  ============

The least setup slack of release 3.0 at SS, +52.3 ps, lies at the enable
of merge 1's skid gate (``g_dest[1].u_merge.u_skid_gate``), and release
1.3's at a scan input (section 5.5). The least hold slack is +5.2 ps, in
shift mode at SS on the register bridge's read data
(``u_reg_bridge.reg_rdata[5]``). At FF it is +6.1 ps in both modes, on the
scan input of a skid word of merge 2 (``g_dest[2].u_merge.skid_word[4]``).

The final figures are given beside the plan in the Siquijor-HVX
Specification, section 17.12, and the density by region was not measured
on this layout. The project's checks of that run include the joined-input
check, which finds no such cell in the synthesized and final netlists, the
port reach checks, which hold the input registers within 3.19 um of their
pins and the credit and egress registers within 6.22 um, and the insertion
bound check, each with its planted cases failing. Release 3.0's spares are
1,472 cells in 111 groups with 29 flops (17 ``iclk``, 10 ``eclk``, 2
``rclk``), 2.00% of the standard-cell area, and the spare coverage check
passes.

Sign-off's mutant draw caught 28 of 30 and 19 of 20 in control logic, and
its coverage reached 100% of lines and branches.

9.3 Targets
-----------

The targets of the statement of work are listed below against release
3.0's figures, all from run signoff-d013c47 and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 941 ps                      +52.3 ps (TT +174.3, FF +245.5)
Setup, shift                    SS, 10 ns                       +798.7 ps
Hold, func                      SS, TT, FF                      +33.1, +18.2, +6.1 ps
Hold, shift                     SS, TT, FF                      +5.2, +7.6, +6.1 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        22.0 ps (func SS), 45.9 ps (shift
                                corner                          SS)
Insertion delay                 350 ps at TT, not below 339 ps  ``iclk`` 344.5 ps, ``eclk`` 346.5
                                                                ps
Port registers                  25 ps from their interface's    17.2 ps worst (egress 2, func SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  4.45% (3,834 cells, 335.0 um2 of
                                                                7,535.2 um2)
Idle over full-load power       at most 14% of standard-cell    9.6% (1.728 over 17.975 mW of
                                power                           standard cells at TT)
SLVT cells                      at most 32%                     0%
Static IR drop                  3% per rail                     VDD 1.62%, VSS 1.36% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.773
Outline                         1.3 times as tall as wide, die  die 103.680 x 135.000 um (13,997
                                at most 14,000 um2, 66% at the  um2, 1.302), core 101.520 x
                                floorplan for release 3.0       132.840 um, 72.5% routed
==============================  ==============================  ==================================

9.4 Hand-off
------------

``make compact-handoff`` writes the views of release 3.0 from its build:
GDS, LEF, Liberty at SS, TT and FF, SPEF per corner, netlist, both modes'
SDC and the spare cell report. In run signoff-d013c47 the layout check and
the constraints check of the views passed, and so did their timing check,
with none of the 1,094 port checks a corner more than 5 ps from the
session. The largest difference is 4.0 ps pessimistic (``reg_req`` hold at
SS), and no arc is more than 1.6 ps optimistic. Each planted view fails on
one check. ``make compact-lef-compare``, which holds the abstract to
release 1.3's pins on the resized outline, passed on that layout.

9.5 Known limitations
---------------------

- The barred cells cost 232 um2 (4.3%) of synthesized area, which the
  outline carries.
- The ingress strips keep part of the west pockets' rows from other cells
  in global placement.
- Figures that rest on the macro's typical-only model are estimates.


10 Release 4.0
==============

Release 4.0 is release 1.3's function, interface and registers, at
1.0625 GHz, built from the kit's 64-word two-clock register file,
``fakeregfile_64x64``, for a chip whose memory set holds only that part.
Each bank holds its 128 vectors in two such macros, so the block holds
sixteen, on a die of 124.416 x 161.730 um (20,121.8 um2) that starts at
the statement of work's 54% utilization. The block gets an abstract of its
own with release 1.3's 590 pins on the same edges in the same order
(Siquijor-HVX Integration Notes, section 15). The plan, its review and
the final figures beside the estimates are given in the Siquijor-HVX
Specification, section 18, and its trial layout in the record "Release
4.0, the Derivative on the 64-Word Macro".

The statement of work names eight 128x64 macros. Release 4.0's sixteen
64-word macros are a departure for release 4.0 alone, and every target of
the statement of work holds as written.

10.1 Change and build
---------------------

``make split-final`` copies release 1.3's sources with one patch, which
rewrites the bank wrapper and gives its instance the test enable, and
takes them through the grade's flow in ``build/hvx-split`` at 941 ps with
release 1.3's flavours. ``make split-same-source`` holds every other RTL
and bench file to release 1.3's and fails on any other difference. ``make
split-base-timing`` and ``make split-spare-final`` then place release
1.2's spares on that layout, and the layout with the spares is the one
signed off under ``signoff/hvx_split.toml``, whose limits are release
1.0's with the 64-word macro's power key and the die goal at 20,500 um2.

The wrapper picks a macro by address bit 6, gives each macro its own write
and read enables and its own two clock gates after the bank's gates, and
selects the read data by a register of the read address bit that loads
only on a read, so that the read data holds between reads as one macro's
does. The derivative's settings are the macro, its count, the macros a
bank and the stack gap, the outline, the ingress strips with their port
registers set at their pins, release 3.0's barred cells and insertion
bounds, and two aims of the tree stage, each a variable of the shared flow
whose default is the released value (Siquijor-HVX Specification, section
18.1). The macro derate of the constraints takes every bank macro by
pattern and stops on an empty match.

The functional constraints of release 4.0, ``constraints/hvx_split_func.sdc``,
bound the scan ports at two periods (1,882 ps), as the grade's do. On the
taller die ``tclk`` reaches the chain heads late, so shift hold needs delay
chains on the scan inputs longer than one period at SS, and nothing reads
``scan_in`` in the functional mode.

The derivative is held to four checks of its own beside release 1.3's: a
proof that the two-macro bank equals one 128-word bank in every read-clock
cycle (``make split-bank-proof``), the bench identity of its RTL with
release 1.3's over the twelve bench runs (``make split-bench-identity``),
the clock gate check's count of each macro clock edge against its own
accesses, and the count of the router's access to the bank pins (``make
bank-pin-access``). Each has planted cases that must fail.

10.2 Results
------------

In run signoff-d013c47 every sign-off check passed on
``signoff/hvx_split.toml`` (28 checks). The slack of that run is given
below by mode and corner, beside release 1.3's. Paths through the macro
pins rest on the typical-only model and are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 1.3     Setup, 4.0    Hold, 1.3      Hold, 4.0
=====  ======  =============  ============  =============  ============
func   SS      +7.4 ps        +53.4 ps      +37.0 ps       +38.8 ps
func   TT      +189.5 ps      +176.7 ps     +22.8 ps       +21.2 ps
func   FF      +255.4 ps      +246.1 ps     +11.8 ps       +8.9 ps
shift  SS      +804.5 ps      +792.8 ps     +37.0 ps       +32.0 ps
shift  TT      +852.0 ps      +844.0 ps     +22.8 ps       +20.6 ps
shift  FF      +877.7 ps      +871.7 ps     +11.8 ps       +8.9 ps
=====  ======  =============  ============  =============  ============

The least setup slack at SS, +53.4 ps, lies at the enable of merge 3's
skid gate (``g_dest[3].u_merge.u_skid_gate``).

Every project check of that run passed. They include release 3.0's
joined-input, port reach and insertion bound checks (no cell with two
inputs on one net, ingress registers within 3.29 um of their pins, credit
and egress registers within 6.63 um), the bank proof and the bench identity
with their planted wrappers failing, the clock gate check over 284 gates,
and the bank pin access count (3,328 pins, 3,039 along M4 and 289 from the
M5 track over the halo, none from a track over a macro and none unreached).
Release 4.0's spares are 1,532 cells in 115 groups with 37 flops (20
``iclk``, 13 ``eclk``, 4 ``rclk``), 2.01% of the standard-cell area.

Sign-off's mutant draw caught 28 of 30 and 18 of 20 in control logic, and
its coverage reached 100% of lines and branches.

10.3 Targets
------------

The targets of the statement of work are listed below against release
4.0's figures, all from run signoff-d013c47 and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 941 ps                      +53.4 ps (TT +176.7, FF +246.1)
Setup, shift                    SS, 10 ns                       +792.8 ps
Hold, func                      SS, TT, FF                      +38.8, +21.2, +8.9 ps
Hold, shift                     SS, TT, FF                      +32.0, +20.6, +8.9 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        65.9 ps, 71.9 ps (worst, shift SS)
                                corner
Insertion delay                 350 ps at TT, not below 339 ps  ``iclk`` 343.3 ps, ``eclk`` 340.9
                                                                ps
Port registers                  25 ps from their interface's    10.4 ps worst (egress 3, shift SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  3.92% (3,677 cells, 308.8 um2 of
                                                                7,873.7 um2)
Idle over full-load power       at most 14% of standard-cell    9.9% (2.011 over 20.399 mW of
                                power                           standard cells at TT)
SLVT cells                      at most 32%                     0%
Static IR drop                  3% per rail                     VDD 1.43%, VSS 1.25% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 749 to 750 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.773
Outline                         1.3 times as tall as wide, 54%  die 124.416 x 161.730 um (20,122
                                at the floorplan, die at most   um2, 1.300), core 122.256 x
                                20,500 um2 for release 4.0      159.570 um, 59.6% routed
Bank macros                     eight ``fakeregfile_128x64``    sixteen ``fakeregfile_64x64``, two
                                                                a bank, a stated departure
==============================  ==============================  ==================================

10.4 Hand-off
-------------

``make split-handoff`` writes the views of release 4.0 from its build:
GDS, LEF, Liberty at SS, TT and FF, SPEF per corner, netlist, both modes'
SDC and the spare cell report. On the layout of run signoff-d013c47 the
views pass the layout, constraints and timing checks: every port check
comes within 5 ps of the session at SS, TT and FF (-4.0 to +1.7 ps at SS).
``make split-lef-compare``, which holds the abstract to release 1.3's pins
in the larger direction, passed on that layout.

10.5 Known limitations
----------------------

- The macros' write clocks pass the queue's root gate, the bank's gate and
  their own gate, one gate more than in release 1.3. Hold at the macro
  pins is met, and in run signoff-d013c47 its cells take 1.84% of the
  standard-cell area, against release 1.3's 2.24%.
- The tree stage's two aims move single registers and gates after the
  tree builder, by tapping them one level higher or padding them. They
  hold every port register within 10.4 ps and the skew within 71.9 ps, but
  they act on the tree that the builder leaves, not in its balancing.
- Sign-off's mutant draw leaves two survivors in control logic, where the
  releases before it leave one. Mutant 96 holds one half's read enable of
  a bank at 1 and mutant 97 inverts the stagers' root gate enable. The 18
  of 20 caught meet sign-off's bar of 70% on control logic.
- The bank proof covers the wrapper's function with the test enable low.
  The timing of the gate enables is left to sign-off, and a wrapper that
  swaps the halves, which is equivalent at its ports, fails it, since it
  holds the words to the wrapper's map.
- The bench identity compares each port's value at the end of each time
  step, so a pulse within one step is not compared, and its planted
  wrapper also fails the bench itself.
- The plan of the Siquijor-HVX Specification, section 18, was written
  while the trial layout was built, and its review read the trial's
  reports, so the review did not come before the first layout.
- The clock gate check's macro rule reads the macros' enables in the RTL
  bench run alone.
