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
keep the outline, ports and pins of release 1.0, and release 3.0 keeps its
ports and the order of its pins on a smaller outline with an abstract of
its own. Each later release starts from the layout or the sources of the
one before it and is built in a folder of its own, so every release can
still be built. The releases are listed below with the run of record of
each.

=======  ================================  ===================================  ===============
Release  Change                            Built on                             Run of record
=======  ================================  ===================================  ===============
1.0      first release                     the sources of commit 9106a95        signoff-16b0337
1.1      ``COUNT[s][d]`` cleared on read   ECO on the routed layout of 1.0      signoff-16b0337
1.2      spare gates and flops             the final layout of 1.1              signoff-16b0337
1.3      ``no_credit`` flags in            metal and via layers of 1.2, on its  signoff-16b0337
         ``OVERFLOW[7:4]``                 spare cells
2.0      1.25 GHz grade of release 1.3     release 1.3's sources at 800 ps      signoff-ae65749
2.1      idle power of the grade           release 2.0's sources                signoff-ba7109b
2.1.1    testbench at 800 ps, every port   releases 1.0 to 2.1 as they stand    signoff-4027733
         of the views checked
3.0      compact derivative of release     release 1.3's sources on a die of    signoff-dd6d21a
         1.3                               13,997 um2
=======  ================================  ===================================  ===============

Run signoff-16b0337 is the sign-off of record of releases 1.0 to 1.3. It
rebuilt all four from a clean checkout of commit 16b0337 with an empty
build folder, by ``make signoff`` with ``--record``. The sign-off command
gave SIGNOFF PASS on ``signoff/hvx.toml`` (release 1.0),
``signoff/hvx_eco.toml`` (release 1.1), ``signoff/hvx_spare.toml``
(release 1.2) and ``signoff/hvx_metal.toml`` (release 1.3), with every
check in both modes at SS, TT and FF, DRC, LVS, IR drop, power, gate-level
simulation, coverage and mutants. Every project script passed on all four
databases. These are the checks of skew, insertion delay both ways, port
registers, SLVT share and hold cells by cause, the scan shift simulation
through all 16 chains, the four-state reset check, the idle over full-load
power ratio and the clock gate check, with the spare coverage check on
release 1.2 and the checks of section 5.1 on release 1.3.

The run with ``--release`` on release 1.3 then gave SIGNOFF PASS, with the
locked limits and the recorded figures compared, and release 1.3's
hand-off views and spare cell report were written from that build with
their checks passing. Releases 1.0 to 1.2 had their runs with
``--release`` and their views in the earlier clean rebuilds
signoff-d5e43b0 and signoff-2fa237e, whose layouts are the same.

The figures that rest on the bank macro's typical-only timing and power
views (paths through the macros, macro power, IR drop) are estimates in
every release (Siquijor-HVX Integration Notes, section 7). Sign-off counts
each macro at its model's power plus 1.5 mW, so its IR drop is
conservative.


2 Release 1.0
=============

Release 1.0 is the layout and sources of commit 9106a95, first signed off
in run signoff-9106a95 (Siquijor-HVX Specification, section 10.4). Later
commits leave its RTL and layout scripts as they were, and its constraints
differ only in taking the pipe period as a Tcl variable, which is 941 ps
unless release 2.0 sets it. Run signoff-d5e43b0 rebuilt it with the same
figures. ``make final`` builds it, and ``make handoff`` writes its views
for chip integration (Siquijor-HVX Integration Notes, section 1). Its
figures are given beside release 1.1's in section 3.2.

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
  Without it, the setup slack of ``out1_ready`` at SS reads 3.1 ps short
  of sign-off's (Siquijor-HVX Integration Notes, section 4.3). This holds
  for every release.
- The chip's timer must read the sequential libraries with the
  conditional arc of the kit's integrated clock gate removed, as sign-off
  does. Otherwise the gated registers go unclocked in shift mode, and hold
  in shift mode at FF reads 0.8 ps better than sign-off's.
- Sign-off records a port's own slack only where that port starts or ends
  the worst path of an endpoint. The hand-off timing check therefore has
  no sign-off figure for 107 of the 1,094 port checks of each corner
  (Siquijor-HVX Integration Notes, section 8). Releases 1.1 and 1.3 leave
  the same 107, and release 2.0 leaves 555 (section 6.4). From release
  2.1.1 on, the check compares every port with a timing session that
  gives sign-off's figures, and finds the views pessimistic on some ports
  (section 8.4).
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
then gated with the kept read strobe in the release layout, which adds 615
cells, removes 16, moves none and reroutes 1,280 nets. The ECO works on a
copy, so ``make final`` still builds release 1.0, and ``make signoff``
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
from run signoff-d5e43b0. No figure moved from the earlier runs
signoff-eco-5256a0c (release 1.1) and signoff-9106a95 (release 1.0),
because the flow rebuilt both final layouts bit for bit (the same DEF apart
from its date). The one exception is the idle ratio of release 1.0, which
fell from 9.9% to 9.8% once the idle run stopped ``tclk`` (record
"Testbench cases for the seed 3 mutants").

=================================  ========================================  ==============================
Figure                             Release 1.1                               Release 1.0
=================================  ========================================  ==============================
Setup, func SS / TT / FF           +40.8 / +191.3 / +256.7 ps                +71.4 / +193.3 / +256.8 ps
Setup, shift SS                    +826.4 ps                                 +826.4 ps
Hold, func SS / TT / FF            +22.5 / +15.0 / +6.9 ps                   same
Hold, shift SS / TT / FF           +6.3 / +7.5 / +6.9 ps                     +6.7 / +7.8 / +6.9 ps
Skew ``iclk``, ``eclk`` (func SS)  31.9, 49.8 ps                             31.9, 49.7 ps
Insertion ``iclk``, ``eclk`` (TT)  348.7, 348.6 ps                           348.5, 348.1 ps
Port registers                     20.4 ps                                   20.4 ps
Hold cells                         5.21% of 7,347.8 um2                      5.25% of 7,296.4 um2
IR drop, SLVT                      1.46% (estimate), 0%                      same
Scan shift, four-state check       16 chains pass, no unknown output         same
Idle over full-load power          9.8% (1.843 over 18.766 mW, ``tclk``      9.8% (1.842 over 18.731 mW)
                                   stopped)
Clock gate check                   252 gates pass, counters' root gate       same
                                   closed while idle
Mutants (sign-off's seed)          28 of 30, 19 of 20                        same
Frozen start, size bounds          ports, pins, outline, placement and       n/a
                                   clock tree kept, with 615 of 677 cells,
                                   16 of 18 removed, 0 moved and 1,280 of
                                   1,464 nets
=================================  ========================================  ==============================

The testbench of release 1.1 fails on release 1.0's RTL in 7 of its 12
runs (``make eco-bench-on-release``), and every counter-read case whose
outcome differs between the releases is among the failures (record
"Testbench of Release 1.1 and its Results"). ``make eco-reports`` writes
release 1.1's hold and power reports from run signoff-d5e43b0.

3.3 Known limitations
---------------------

The testbench's mutant survivors act on clock gating alone, and each fails
the clock gate check (record "Testbench of Release 1.1 and its Results").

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
Notes, section 10). It has no RTL change. ``make spare-final`` plans 110
groups of eleven RVT gates (inverters, NAND2, NOR2, AOI22, OAI22, AO22,
XNOR2 and a buffer) with a tie-low and a tie-high cell, and 29 spare
``DFFHQNx1`` flops on leaf clock nets of their own clock (18 ``iclk``, 9
``eclk``, 2 ``rclk``). It places them in the gaps that fill held, with
every released cell locked, and routes only their tie nets and the 29 leaf
nets that they join. Every spare cell and tie is named ``spare_*``, every
spare input is on its group's tie cell, every output is open, and the
spare flops stay out of the scan chains. ``make spare-handoff`` writes
release 1.2's views and ``hvx_spares.csv``, the list of every spare cell
with its master and location and, for a flop, its clock, leaf net and
clock gate. The build is described in the record "Release 1.2 Spare Cells
on Release 1.1".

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

Run signoff-2fa237e signed off release 1.2 together with releases 1.0 and
1.1, from a clean checkout of commit 2fa237e by ``make signoff`` with
``--record``, and the run with ``--release`` on ``signoff/hvx_spare.toml``
followed. The table below gives release 1.2's figures against release
1.1's, both from that run.

========================================  ============================================  ============================
Figure                                    Release 1.2                                   Release 1.1
========================================  ============================================  ============================
Setup, func SS / TT / FF                  +40.8 / +191.3 / +256.7 ps                    same
Setup, shift SS                           +826.4 ps                                     same
Hold, func SS / TT / FF                   +22.5 / +15.0 / +6.9 ps                       same
Hold, shift SS / TT / FF                  +6.4 / +7.6 / +6.9 ps                         +6.3 / +7.5 / +6.9 ps
Skew ``iclk``, ``eclk`` (func SS)         31.9, 49.8 ps                                 same
Insertion ``iclk``, ``eclk`` (TT)         348.8, 348.7 ps                               348.7, 348.6 ps
Port registers                            20.3 ps                                       20.4 ps
Hold cells                                5.11% of 7,494.1 um2 (spare cells counted in  5.21% of 7,347.8 um2
                                          the area)
IR drop, SLVT                             1.46% (estimate), 0%                          same
Scan shift, four-state, clock gate check  16 chains pass, no unknown output, 252 gates  same
                                          pass
Idle over full-load power                 9.8% (1.849 over 18.804 mW, spare flops'      9.8% (1.843 over 18.766 mW)
                                          clock load counted)
Spare reach                               every function cell within 19.95 um of a      n/a
                                          whole group (limit 20), and ``iclk``,
                                          ``eclk`` and bridge ``rclk`` flops within
                                          29.78, 28.59 and 29.62 um of a spare flop
                                          of their clock (limit 30)
Spare area                                1.95% of standard-cell area (146.38 um2,      n/a
                                          limits 1 to 3%), core utilization 60.74%
                                          against 59.83%
Frozen start, size bounds                 ports, pins, outline, placement and clock     n/a
                                          tree kept (the 29 spare flops excepted),
                                          with 1,459 of 1,473 cells, 0 removed, 0
                                          moved and 285 of 298 nets
========================================  ============================================  ============================

The final netlist of release 1.2 is proved equal to release 1.1's patched
RTL, to its synthesized netlist, and register by register to its final
netlist (``make spare-equivalence``). The spare coverage check
(``make spare-coverage``) fails on each of its planted layouts: a hole of
removed groups, a spare input on a rail or floating, and a spare flop off
the clock tree. ``make spare-reports`` writes release 1.2's hold and power
reports.

4.3 Known limitations
---------------------

The bound of 298 rerouted nets was set after the first sign-off run of the
spare layout had failed the earlier bound of 273 at 285 nets, 36 of them
neighbours that the router rewired (record "Release 1.2 Spare Cells on
Release 1.1"). Five spare flops run free of any clock gate, and five sit
behind a single entry's, bank's or port's gate (Siquijor-HVX
Specification, section 13.3).


5 Release 1.3
=============

5.1 Change and build
--------------------

Release 1.3 adds the credit-violation flags ``no_credit`` in bits [7:4] of
``OVERFLOW``. Bit 4+s is set when pipe s sends a vector while it holds no
credit, and cleared by writing 1 (Siquijor-HVX Interface, sections 6.5 and
8, and Siquijor-HVX Integration Notes, section 11). The change is made in
the metal and via layers of release 1.2's final layout with 35 of its
spare cells, and no cell is added, removed, moved or resized (Siquijor-HVX
Specification, section 14). The RTL, reference model and testbench changes
are the patches in ``eco/metal/``, which make applies to a copy of release
1.1's patched sources, and ``eco/metal/edit.tcl`` lists every spare pin
that the layout stage connects. The build, the trials of the clock gate
term and the results are described in the record "Release 1.3 Metal ECO on
Release 1.2".

The targets of release 1.3 are listed below.

===================================  ==============================================================
Target                               Result
===================================  ==============================================================
``make metal-final``                 the ECO layout at ``build/hvx-metal/final/``, built on release
                                     1.2's
``make metal-equivalence``           proofs of the final netlist against the release 1.3 RTL and
                                     against its synthesized netlist
``make metal-checks``                the project's checks with the clock gate check's four planted
                                     cases, the two planted netlists of the equivalence proof and
                                     the spare coverage of the unused spares
``make metal-nets``                  the rerouted nets
``make metal-paths``                 routed length and setup and hold slack of the new paths
``make metal-handoff``               release 1.3's views with ``hvx_spares.csv``
``make metal-reports RUN_NAME=...``  release 1.3's hold-buffer and power reports
``make metal-image``                 the layout pictures of release 1.3
``make metal-bench-on-release``      the release 1.3 testbench on release 1.2's RTL, which must
                                     fail in the runs that expect a flag
===================================  ==============================================================

5.2 Results
-----------

Run signoff-16b0337 signed off release 1.3 together with releases 1.0 to
1.2, and the run with ``--release`` on ``signoff/hvx_metal.toml``
followed. The table below gives release 1.3's figures against release
1.2's, both from that run.

========================================  ============================================  ============================
Figure                                    Release 1.3                                   Release 1.2
========================================  ============================================  ============================
Worst new path, setup SS / hold FF        +43.5 / +34.9 ps (``make metal-paths``)       n/a
Setup, func SS / TT / FF                  +40.7 / +191.2 / +256.7 ps                    +40.8 / +191.3 / +256.7 ps
Setup, shift SS                           +826.4 ps                                     same
Hold, func SS / TT / FF                   +22.5 / +15.0 / +6.7 ps                       +22.5 / +15.0 / +6.9 ps
Hold, shift SS / TT / FF                  +6.7 / +7.8 / +6.7 ps                         +6.4 / +7.6 / +6.9 ps
Skew ``iclk``, ``eclk`` (func SS)         31.9, 49.8 ps                                 same
Insertion ``iclk``, ``eclk`` (TT)         348.9, 348.7 ps                               348.8, 348.7 ps
Port registers                            20.3 ps                                       same
Hold cells                                5.11% of 7,494.1 um2                          same
IR drop, SLVT                             1.45% (estimate), 0%                          1.46% (estimate), 0%
Scan shift, four-state, clock gate check  16 chains pass, no unknown output, 252 gates  16 chains pass, no unknown
                                          and the flag clocks pass                      output, 252 gates pass
Idle over full-load power                 9.8% (1.849 over 18.807 mW)                   9.8% (1.849 over 18.804 mW)
Frozen start, size bounds                 0 cells added, removed, moved or resized, 70  n/a
                                          of 77 nets rerouted, and base layers,
                                          ports, pins, outline and clock tree kept
Mutants (default draw)                    28 of 30, 19 of 20 on control                 n/a
========================================  ============================================  ============================

The release 1.3 testbench fails on release 1.2's RTL in 2 of its 12 runs,
the two that expect a flag set (``make metal-bench-on-release``). The
hold-buffer and power reports, ``runs/hold_buffers.txt`` and
``runs/power_report.txt``, come from release 1.3's database of run
signoff-16b0337 (``make metal-reports``).

The two testbench weaknesses of release 1.2 are closed. The inverted test
clock at the ``eclk`` root mux (seed 2, mutant 7) fails the capture with
vectors in flight of the ``egress_reset`` run, and the bridge's ``iclk``
copy of a held word taken one edge early fails the clock gate check's
bridge probe (section 5.5, and record "Release 1.3 Metal ECO on Release
1.2").

5.3 Targets
-----------

The targets of the statement of work are listed below against release
1.3's figures, each with the run and the check that made it.

==============================  ==============================  ==================================  ========================
Target                          Limit                           Measured                            Run
==============================  ==============================  ==================================  ========================
Setup, func                     SS, 941 ps                      +40.7 ps (TT +191.2, FF +256.7)     signoff-16b0337
Setup, shift                    SS, 10 ns                       +826.4 ps                           signoff-16b0337
Hold, func                      SS, TT, FF                      +22.5, +15.0, +6.7 ps               signoff-16b0337
Hold, shift                     SS, TT, FF                      +6.7, +7.8, +6.7 ps                 signoff-16b0337
Skew within ``iclk``, ``eclk``  80 ps among flops, every        31.9 ps, 49.8 ps (worst, func SS)   signoff-16b0337,
                                corner                                                              ``make metal-checks``
Insertion delay                 350 ps at TT, not below 328 ps  ``iclk`` 348.9 ps, ``eclk`` 348.7   signoff-16b0337,
                                                                ps                                  ``make metal-checks``
Port registers                  25 ps from their interface's    20.3 ps worst                       signoff-16b0337,
                                mean                                                                ``make metal-checks``
Hold buffers and delay cells    under 8% of standard-cell area  5.11% (4,481 cells, 382.8 um2)      signoff-16b0337,
                                                                                                    ``make metal-reports``
Idle over full-load power       at most 14% of standard-cell    9.8% (1.849 over 18.807 mW of       signoff-16b0337,
                                power                           standard cells at TT, with the      ``make metal-reports``
                                                                macros' 22.7 mW apart as an
                                                                estimate)
SLVT cells                      at most 32%                     0%                                  signoff-16b0337,
                                                                                                    ``make metal-checks``
Static IR drop                  3% per rail                     VSS 1.45%, VDD 1.10% (estimate,     signoff-16b0337
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,      signoff-16b0337,
                                                                shift simulation passes             ``make metal-checks``
Uncontended latency             at most 10 cycles               8 cycles                            signoff-16b0337, bench
                                                                                                    run latency
Sustained throughput            at least 3.6 vectors a cycle    3.773                               signoff-16b0337, bench
                                                                                                    run workload
Outline                         1.3 times as tall as wide, 54%  die 113.184 x 146.610 um (16,594    signoff-16b0337
                                utilization, die at most        um2), core 111.024 x 144.450 um,
                                16,594 um2                      53.7% at the floorplan
==============================  ==============================  ==================================  ========================

Sign-off's own ``clock_skew_ns`` reads 107 ps (106 ps in release 1.1). It
is not a skew within ``iclk`` or ``eclk`` but the spread of ``tclk`` over
all three trees in shift mode at SS, lockup latches included (record
"Sign-off's skew figure and skew by pin pair"). Sign-off's ``power_mw`` of
42.1 mW (42.3 mW in release 1.2) averages the whole workload run and adds
1.5 mW to each macro's model (record "Power figures of sign-off and of the
ratio").

5.4 Layout picture
------------------

The small layout picture of the block
(``doc/img/hvx_metal_cells_small.png``) shows the final layout of release
1.3 from run signoff-16b0337, with the standard cells coloured by unit and
no wires. The eight bank macros stand in a north and a south row, drawn as
outlines, with each destination's pair of banks around a channel. The spare
cells are drawn grey among the units. Release 1.3 changed only the metal
and via layers of release 1.2, so its cells stand where release 1.2's did.
The same layout with the signal wires of M2 to M7 is
``doc/img/hvx_metal_layout.png``. The colours are listed below.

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

Release 1.3 uses 35 spare cells in 8 groups and 4 of the 29 spare flops.
Counting only unused spares, the gate reach around the register bridge
grows to 26.24 um (100 function cells beyond release 1.2's 20 um) and the
``iclk`` flop reach to 45.36 um (853 flops beyond 30 um). The ``eclk`` and
``rclk`` reach is kept (Siquijor-HVX Specification, section 14.7).

The ``no_credit`` flags are outside the scan chains, so the tester can
neither load nor observe them, and their gates are tested only by the
functional test of the register (Siquijor-HVX Specification, section
14.4).

The figures of the ECO's first three mappings come from trials whose
layouts and logs were not kept (record "Release 1.3 Metal ECO on Release
1.2").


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
nets, pad aim and trim) default to the released values, and release 1.0's
final DEF rebuilt after each of them was added was byte for byte the one
before (Siquijor-HVX Specification, section 15.1).

6.2 Results
-----------

Run signoff-ae65749 is ``make signoff`` with ``--record`` from a clean
checkout of commit ae65749 with an empty build folder. It gave SIGNOFF
PASS on ``signoff/hvx_fast.toml`` (28 checks) beside releases 1.0 to 1.3,
and every project script passed on the grade's database. The slack of
that run is given below by mode and corner. Paths through the macro pins
rest on the typical-only model and are estimates.

=====  ======  ==========  ========
Mode   Corner  Setup       Hold
=====  ======  ==========  ========
func   SS      +7.0 ps     +27.0 ps
func   TT      +90.7 ps    +16.7 ps
func   FF      +130.7 ps   +9.9 ps
shift  SS      +676.3 ps   +5.1 ps
shift  TT      +719.1 ps   +6.5 ps
shift  FF      +742.9 ps   +6.7 ps
=====  ======  ==========  ========

The project's checks of that run include the spare coverage check, the
clock gate check with its planted cases failing, and the proof of the two
RTL changes against release 1.3 with its planted merge failing. The plan
of the grade was reviewed before its first synthesis (Siquijor-HVX Design
Review, findings R33 to R41 and G1 to G5).

The final layout holds 41,020 standard cells, 8.2% of them SLVT and 6.9%
LVT by count (Siquijor-HVX Specification, section 15.11).

6.3 Targets
-----------

The targets of the statement of work are listed below against release
2.0's figures, all from run signoff-ae65749 and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 800 ps                      +7.0 ps (TT +90.7, FF +130.7)
Setup, shift                    SS, 10 ns                       +676.3 ps
Hold, func                      SS, TT, FF                      +27.0, +16.7, +9.9 ps
Hold, shift                     SS, TT, FF                      +5.1, +6.5, +6.7 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        54.1 ps, 44.9 ps (worst, shift SS)
                                corner
Insertion delay                 350 ps at TT, not below 342 ps  ``iclk`` 346.1 ps, ``eclk`` 347.5
                                                                ps
Port registers                  25 ps from their interface's    21.0 ps worst (egress 1, shift SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  5.35% (4,800 cells, 407.3 um2 of
                                                                7,606.2 um2)
Idle over full-load power       at most 14% of standard-cell    13.0% (3.026 over 23.239 mW of
                                power                           standard cells at TT, both runs on
                                                                the 799 ps bench clock)
SLVT cells                      at most 32%                     8.2% (3,370 of 41,020 cells)
Static IR drop                  3% per rail                     VSS 1.66%, VDD 1.49% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.780 on the 799 ps bench clock
Outline                         release 1.3's die, core and     die 113.184 x 146.610 um, core
                                pins, 54% utilization           111.024 x 144.450 um, 54.1% at the
                                                                floorplan, abstract equal to
                                                                release 1.3's in size and pins
==============================  ==============================  ==================================

The run with ``--release`` on ``signoff/hvx_fast.toml`` gave SIGNOFF PASS
(29 checks, the record included). ``make fast-handoff`` then wrote the
views from that build, with the scripts of commit 1d849a2, and its checks
passed: the layout check, the timing check of 539 port arcs a corner
(worst -3.8 ps at SS against a tolerance of 5 ps, the planted view
failing), and the constraints check (8 figures within 1 ps of sign-off).

Sign-off's mutant draw caught 28 of 30 and 19 of 20 in control logic, and
its coverage reached 100% of lines and branches. The survivors are mutants
14 and 15, as in release 1.3, and mutant 97, which inverts the gating
enable in the stagers' root gate term. The clock gate check catches 97
and 15 by their planted cases, and 14 acts on a gate's test input alone.
Sign-off's ``power_mw`` is 46.6 mW, of which 30.0 mW are the macros' model
power plus 1.5 mW each.

6.4 Known limitations
---------------------

- The bench runs at 799 ps, 1 ps faster than the grade's clock, because it
  spaces register accesses by the period over which ``rclk`` and ``iclk``
  edges repeat, which at exactly 800 ps is one ``rclk`` cycle. The bench's
  dependence on the ratio of the periods is a weakness (Siquijor-HVX
  Specification, section 15.10). Release 2.1.1 runs it at 800 ps
  (section 8).
- The idle ratio of 13.0% leaves one point below the limit. The stagers'
  input word registers are clocked in every cycle, which their new load
  select needs, and the LVT and SLVT cells add leakage.
- Setup at SS holds +7.0 ps on the ready paths into the merges' registers,
  whose clocks stand ahead of the reference register by the tree's skew.
- In the hand-off timing check, sign-off's records hold no path of the
  ingress vector inputs, whose word registers' worst path starts at the
  valid input, so 555 port checks a corner are not compared with the
  views, against 107 in release 1.3. Release 2.1.1 compares every port
  (section 8).
- The functional bound of the scan ports is two periods (1,600 ps), where
  the releases use one, because shift hold needs long chains at the chain
  heads.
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
behind ``in<p>_valid`` and keeps release 2.0's load select, and takes
them through the grade's flow in ``build/hvx-fast-idle``.
``make idle-base-timing`` and ``make idle-spare-final`` then place release
1.2's spares on that layout, and the layout with the spares is the one
signed off under ``signoff/hvx_fast_idle.toml``. Every register loads
exactly when it did in release 2.0, which ``make idle-prove-changes``
proves for the changed module, with each gate read as the enable it
stands for. Four settings of the shared flow differ from release 2.0, each
defaulting to the released value (Siquijor-HVX Specification, section
16.1).

7.2 Results
-----------

Run signoff-ba7109b is ``make signoff`` with ``--record`` from a clean
checkout of commit ba7109b with an empty build folder. It gave SIGNOFF
PASS on ``signoff/hvx_fast_idle.toml`` (28 checks) beside releases 1.0 to
2.0, and every project script passed on release 2.1's database. The
slack of that run is given below by mode and corner, beside release
2.0's. Paths through the macro pins rest on the typical-only model and
are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 2.0     Setup, 2.1    Hold, 2.0      Hold, 2.1
=====  ======  =============  ============  =============  ============
func   SS      +7.0 ps        +6.6 ps       +27.0 ps       +25.6 ps
func   TT      +90.7 ps       +85.5 ps      +16.7 ps       +16.5 ps
func   FF      +130.7 ps      +128.8 ps     +9.9 ps        +9.7 ps
shift  SS      +676.3 ps      +657.9 ps     +5.1 ps        +7.4 ps
shift  TT      +719.1 ps      +707.5 ps     +6.5 ps        +7.6 ps
shift  FF      +742.9 ps      +733.1 ps     +6.7 ps        +8.3 ps
=====  ======  =============  ============  =============  ============

Setup at SS gives up 0.4 ps against release 2.0. The worst path is again
``out1_ready`` into a skid word of merge 1, the class that limits the
grade, and its margin follows the layout's repair of the ready select
rather than the stagers' change. Shift setup is lower because the new
layout's scan paths are longer, with more than 650 ps left. The word
gates' enables meet with +35.2 ps to +86.7 ps at SS.

The project's checks of that run include the clock gate check, which
fails on a planted word gate held open in the idle run, the proof that
every register loads as in release 2.0, which fails on a planted stager
without reset at the word gates' test input, and the word gates' fan-out
check (two gates a stager, each over 28 flops through at most two buffer
levels), which fails on release 2.0's port data gates. The plan, with
release 2.0's power by unit and clock branch, was reviewed before release
2.1's first synthesis (Siquijor-HVX Design Review, findings R42 to R48 and
H1 to H5).

7.3 Targets
-----------

The targets of the statement of work are listed below against release
2.1's figures, all from run signoff-ba7109b and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Idle over full-load power       at most 11.0% of standard-cell  10.4% (2.348 over 22.553 mW of
                                power, full load not above      standard cells at TT, both runs on
                                23.239 mW                       the 799 ps bench clock)
Setup, func                     SS, 800 ps                      +6.6 ps (TT +85.5, FF +128.8)
Setup, shift                    SS, 10 ns                       +657.9 ps
Hold, func                      SS, TT, FF                      +25.6, +16.5, +9.7 ps
Hold, shift                     SS, TT, FF                      +7.4, +7.6, +8.3 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        64.6 ps (shift SS), 39.7 ps (func
                                corner                          SS)
Insertion delay                 350 ps at TT, not below 342 ps  ``iclk`` 348.8 ps, ``eclk`` 346.7
                                                                ps
Port registers                  25 ps from their interface's    18.0 ps worst (egress 1, func SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  4.50% (3,903 cells, 338.7 um2 of
                                                                7,530.6 um2)
SLVT cells                      at most 32%                     8.52% (3,468 of 40,711 cells)
Static IR drop                  3% per rail                     VSS 1.65%, VDD 1.16% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.780 on the 799 ps bench clock
Outline                         release 2.0's die, core and     die 113.184 x 146.610 um, core
                                pins, 54% utilization           111.024 x 144.450 um, 54.5% at the
                                                                floorplan, abstract equal to
                                                                releases 2.0 and 1.3 in size and
                                                                pins
==============================  ==============================  ==================================

The run with ``--release`` on ``signoff/hvx_fast_idle.toml`` gave SIGNOFF
PASS (29 checks, the record included). ``make idle-handoff`` then wrote
the views from that build, and the spare cell report (1,463 cells in 110
groups, with 33 flops) was written beside them. The layout check and the
constraints check (8 figures within 1 ps of sign-off) passed, and
``make idle-lef-compare`` found the abstract equal to release 2.0's and
release 1.3's in size and all 590 pins. The timing check of the views
failed on four arcs (section 7.4).

Sign-off's mutant draw caught 28 of 30 and 19 of 20 in control logic, with
the survivors of release 2.0 (mutants 14, 15 and 97), and its coverage
reached 100% of lines and 99.4% of branches. Sign-off's ``power_mw`` is
46.0 mW, of which 30.0 mW are the macros' model power plus 1.5 mW each.

7.4 Known limitations
---------------------

- Setup at SS holds +6.6 ps on the ready paths into the merges, the class
  that limits the grade, and closing it took a higher repair price than
  release 2.0's (Siquijor-HVX Specification, section 16.1).
- The word gate of stager 3, slice 1 (ICGx4DC, one buffer level below
  it), meets its enable with +35.2 ps at SS, below the plan's +38.8 ps for
  two levels, which was derived from release 2.0's layout. The path was
  not analysed further.
- The load select's hold branch in the stagers can no longer be taken,
  since the gates open exactly when the select does, so sign-off's branch
  coverage reads 99.4% (169 of 170). The select stays to keep the flops'
  D pins still while a pipe is idle (Siquijor-HVX Specification, section
  16.3).
- One spare flop sits on a clock leaf one sink beyond the largest fanout
  of its driver's cell, the only leaf within reach of the register
  bridge's ``read_data[31]`` that could take it.
- The hand-off timing check of run signoff-ba7109b's views fails on the
  hold arcs of the four ``in<p>_valid`` inputs, whose worst hold check is
  now the clock gating check at a word gate's enable. The views give 20 to 33 ps less hold
  slack than sign-off at FF, 26 to 44 ps at TT and 38 to 64 ps at SS, so
  they are pessimistic there, with at least 394 ps of hold slack left.
  Setup and every other compared arc agree within 2.9 ps. The cause in
  the view writer was not traced, and the check's planted view fails for
  the same four arcs as well as its own. Release 2.1.1 found the cause in
  the comparison, not in the views (section 8.3).
- The bench runs at 799 ps, as for release 2.0 (section 6.4), and at
  800 ps from release 2.1.1 on.
- Figures that rest on the macro's typical-only model are estimates.


8 Release 2.1.1
===============

Release 2.1.1 changes no layout. Its testbench runs the grade at exactly
800 ps, its hand-off timing check compares every port of the views, and
releases 1.0 to 2.1 are signed off again from one clean rebuild with their
final DEFs unchanged.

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
sign-off does. The testbench patches of releases 1.1 and 1.3 are rebased
and change only one comment.

The hand-off timing check compares each view with a timing session on
sign-off's netlist, extraction and constraints, which gives every port
path that sign-off records sign-off's slack within 0.5 ps. Every input and
output port with a port delay is compared at every corner in setup and
hold, 1,094 checks a view, against the port's worst path over all its
endpoints (Siquijor-HVX Integration Notes, section 8). Two planted views
must each fail on their moved arc alone, one at a port that sign-off
records and one at a port that it does not. ``make view-timer-case``
shows on one cell why the views differ where they still do.

8.2 Results
-----------

Run signoff-4027733 is ``make signoff`` with ``--record`` from a clean
checkout of commit 4027733 with an empty build folder. It gave SIGNOFF
PASS on all six configurations, with the check counts listed below, and
every project script passed on all six databases. The final DEFs of
releases 1.0 to 2.1, release 2.0's and 2.1's layouts with the spares
included, are byte for byte those of run signoff-ba7109b, so every figure
of that run's layouts stands. Only the figures that come from the
testbench differ, and only for the grade, whose bench now runs at 800 ps.

==============  ===============================  ======  ============  ===========  ==============
Release         Configuration                    Checks  Bench period  Coverage     Mutants caught
==============  ===============================  ======  ============  ===========  ==============
1.0             ``signoff/hvx.toml``             28      0.941 ns      100%, 100%   28/30, 19/20
1.1             ``signoff/hvx_eco.toml``         29      0.941 ns      100%, 100%   28/30, 19/20
1.2             ``signoff/hvx_spare.toml``       29      0.941 ns      100%, 100%   28/30, 19/20
1.3             ``signoff/hvx_metal.toml``       29      0.941 ns      100%, 100%   28/30, 19/20
2.0             ``signoff/hvx_fast.toml``        28      0.8 ns        100%, 100%   28/30, 19/20
2.1             ``signoff/hvx_fast_idle.toml``   28      0.8 ns        100%, 99.4%  28/30, 19/20
==============  ===============================  ======  ============  ===========  ==============

Coverage gives lines, then branches, and the mutants are those of the
whole draw, then those in control logic. The survivors are those of the
earlier runs (mutants 14, 15 and 96 in releases 1.0 to 1.3, and 14, 15
and 97 in the grade), and no new one appeared. Every run of every
configuration passed, the registers run with ``rclk`` at 4.001 ns. The
grade's figures that come from its bench are listed below against run
signoff-ba7109b.

=======  ============================  ==============================  ==============================
Release  Figure                        Bench at 799 ps                 Bench at 800 ps
=======  ============================  ==============================  ==============================
2.0      idle over full-load power     13.0% (3.026 of 23.239 mW)      13.0% (3.023 of 23.209 mW)
2.1      idle over full-load power     10.4% (2.348 of 22.553 mW)      10.4% (2.346 of 22.525 mW)
2.0      sign-off power                46.62 mW                        46.58 mW
2.1      sign-off power                45.95 mW                        45.91 mW
2.0      throughput, latency           3.780 vectors a cycle, 8        3.780 vectors a cycle, 8
2.1      throughput, latency           3.780 vectors a cycle, 8        3.780 vectors a cycle, 8
=======  ============================  ==============================  ==============================

The idle ratios are within their limits (14% and 11.0%), and release
2.1's full load stays under its bound of 23.239 mW. Releases 1.0 to 1.3
keep every figure, release 1.3's idle ratio included (9.8%, 1.849 of
18.807 mW). The first attempt, from commit 675cd77, stopped after
releases 1.0, 1.1 and 2.0 had passed sign-off, since the power ratio
check ran release 2.0's workload at the bench's own default of 0.941 ns
once the grade's design file no longer named the period. The check now
gives each run the first clock's period, as sign-off does. Release 2.0's
and 2.1's hold-buffer, power and power-by-unit reports were written again
from run signoff-4027733 (``make fast-reports``, ``make idle-reports``),
and release 1.3's stand, as its figures are unchanged.

8.3 Hand-off views
------------------

The old check's four ``in<p>_valid`` hold misses of release 2.1 were the
comparison's. Sign-off's figure for ``in0_valid`` came from the word gate's
enable, its only hold endpoint whose worst path starts at that input,
while the view's arc is the input's worst path over all its endpoints,
into ``input_valid``. At SS the session gives that path 411.5 ps and the
view 412.4 ps, against sign-off's 476.8 ps at the enable (record "Port
timing of the hand-off views").

The views of releases 1.3, 2.0 and 2.1 were written by ``make
metal-handoff``, ``make fast-handoff`` and ``make idle-handoff`` from the
build of run signoff-4027733 at its commit. Their Liberty, LEF, netlist
and constraints are those written from run signoff-ba7109b's build, byte
for byte, their SPEF differs only in its date line and their GDS only in
its time stamps, so the release runs of record of releases 1.3 and 2.0
stand. The run with ``--release`` on
``signoff/hvx_fast_idle.toml`` gave SIGNOFF PASS (29 checks). The results
of the hand-off checks are listed below.

=======  ===============  ==============  =============================================
Release  Layout check     Constraints     Port timing, checks over 5 ps at SS, TT, FF
=======  ===============  ==============  =============================================
1.3      pass             pass, 8 within  fail, 11, 8 and 7 of 1,094 (worst -16.4 ps,
                          1 ps            ``reg_write`` hold at SS)
2.0      pass             pass, 8 within  fail, 132, 103 and 47 of 1,094 (worst -14.3
                          1 ps            ps, ``reg_wdata[2]`` hold at SS)
2.1      pass             pass, 8 within  fail, 213, 179 and 163 of 1,094 (worst -15.6
                          1 ps            ps, ``reg_write`` hold at SS)
=======  ===============  ==============  =============================================

In every reference session the paths of sign-off's records came within
0.001 ps of sign-off. Every view arc that differs from the session by more
than 5 ps is pessimistic, and no arc is more than 3.2 ps optimistic. These
arcs pass through an AO32x1 whose A2 and A3 share one net, which the view
writer's timer times more widely than sign-off's timer (``make
view-timer-case``, Siquijor-HVX Integration Notes, section 8). Both planted
views fail on their moved check alone in all three releases.

8.4 Known limitations
---------------------

- The hand-off views of releases 1.3, 2.0 and 2.1 are pessimistic by up
  to 16.4 ps on the ports whose worst path passes an AO32x1 with two
  inputs on one net, because the view writer's timer takes such a cell's
  window wider than sign-off's timer, so the hand-off timing check fails
  on them. The miss stands in ``signoff/pending``, and the Siquijor-HVX
  Integration Notes, section 8, say how a chip timer treats those arcs.
  The hold differences of ``in<p>_valid``, ``out<p>_ready`` and
  ``reg_req`` enter those cells at another input, where the small case
  shows no difference, so their mechanism is not established.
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
utilization of 54%. It is an area-recovery derivative and starts at 65.7%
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
(Siquijor-HVX Specification, section 17.1). Releases 1.0 to 2.1 build as
before, and their final DEFs are byte for byte those of run
signoff-4027733.

Synthesis bars the AND-OR and OR-AND cells of five inputs and more, so
that no cell has two inputs on one net, where release 1.3's netlist holds
3,007. The synthesized netlist has 30,951 cells and 5,632 um2, 4.3% more
area than release 1.3's, and the equivalence proof covers it.

The grade's make rules, which release 3.0 shares, now write the spare cell
report (``hvx_spares.csv``) with the views, as release 1.3's do. The views
of releases 2.0 and 2.1 of run signoff-4027733 were written without it.
They were written again with their spare reports from run
signoff-169d3cf's build (section 10.4).

9.2 Results
-----------

Run signoff-dd6d21a is ``make signoff`` with ``--record`` from a clean
checkout of commit dd6d21a with an empty build folder. It gave SIGNOFF
PASS on ``signoff/hvx_compact.toml`` beside releases 1.0 to 2.1, and every
project script passed on release 3.0's database. The run with
``--release`` on ``signoff/hvx_compact.toml`` then gave SIGNOFF PASS. The
slack of that run is given below by mode and corner, beside release
1.3's. Paths through the macro pins rest on the typical-only model and
are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 1.3     Setup, 3.0    Hold, 1.3      Hold, 3.0
=====  ======  =============  ============  =============  ============
func   SS      +40.7 ps       +74.0 ps      +22.5 ps       +35.8 ps
func   TT      +191.2 ps      +190.2 ps     +15.0 ps       +19.7 ps
func   FF      +256.7 ps      +257.7 ps     +6.7 ps        +8.7 ps
shift  SS      +826.4 ps      +793.3 ps     +6.7 ps        +4.9 ps
shift  TT      +865.9 ps      +844.7 ps     +7.8 ps        +5.8 ps
shift  FF      +888.2 ps      +869.6 ps     +6.7 ps        +8.7 ps
=====  ======  =============  ============  =============  ============

Setup at SS gains 33.3 ps on release 1.3, as the shorter outline shortens
the wires between the stagers, the spine and the channels. Shift setup is
lower by 33 ps and keeps over 790 ps. The least hold lies in shift mode at
SS, as in release 1.3.

The density by region of the routed layout is given in the Siquijor-HVX
Specification, section 17.12, beside the plan. The project's checks of
that run include the joined-input check on the synthesized and final
netlists, which failed on release 1.3's netlist, the port reach checks,
which hold every ingress register within 20 um of its pin and the credit
and egress registers within 40 um and failed on release 1.3's layout, and
the insertion bound derived again on the signed-off tree, which gives
330.7 ps against the build's 339 ps. The two checks now take their
planted cases from release 1.0's netlist (3,535 such cells) and placement,
which release 1.3 keeps, since CI builds those and not release 1.3's.

9.3 Targets
-----------

The targets of the statement of work are listed below against release
3.0's figures, all from run signoff-dd6d21a and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 941 ps                      +74.0 ps (TT +190.2, FF +257.7)
Setup, shift                    SS, 10 ns                       +793.3 ps
Hold, func                      SS, TT, FF                      +35.8, +19.7, +8.7 ps
Hold, shift                     SS, TT, FF                      +4.9, +5.8, +8.7 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        37.2 ps (shift SS), 48.3 ps (func
                                corner                          SS)
Insertion delay                 350 ps at TT, not below 339 ps  ``iclk`` 347.8 ps, ``eclk`` 347.3
                                                                ps
Port registers                  25 ps from their interface's    25.0 ps worst (24.97 ps, ingress
                                mean                            2, shift SS)
Hold buffers and delay cells    under 8% of standard-cell area  4.33% (3,827 cells, 332.5 um2 of
                                                                7,669.2 um2)
Idle over full-load power       at most 14% of standard-cell    10.0% (1.870 over 18.717 mW of
                                power                           standard cells at TT)
SLVT cells                      at most 32%                     0%
Static IR drop                  3% per rail                     VDD 1.64%, VSS 1.42% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.773
Outline                         1.3 times as tall as wide, die  die 103.680 x 135.000 um (13,997
                                at most 14,000 um2, 66% at the  um2, 1.302), core 101.520 x
                                floorplan for release 3.0       132.840 um, 65.7% at the floorplan
==============================  ==============================  ==================================

9.4 Hand-off
------------

The views of release 3.0 were written from run signoff-dd6d21a's build
(``make compact-handoff``): GDS, LEF, Liberty at SS, TT and FF, SPEF per
corner, netlist, both modes' SDC and the spare cell report, which lists
1,497 spare cells in 113 groups with 28 spare flops. Their layout, constraint and timing
checks pass. The timing check compares 1,094 port checks a corner with a
session on sign-off's netlist, extraction and constraints, and every view
arc lies within 5 ps of it (worst -4.8 ps, ``reg_req`` hold at SS), where
release 1.3's views differed by up to 16.4 ps on the cells with two inputs
on one net that release 3.0 no longer has. Both planted views fail on
their moved check alone. The abstract passes the resized LEF comparison
with release 1.3's (``make compact-lef-compare``), and the three planted
abstracts fail on the pin that each names.

9.5 Known limitations
---------------------

- The ``in2_credit`` and ``in2_valid`` registers stand 24.97 ps from their
  interface's mean at SS, 0.03 ps inside the 25 ps limit. The tree
  builder balanced the clock pin of stager 2's port gate, which clocks
  only those two registers, as a sink at the flops' arrival (517.2 ps at
  SS), while the input word's gate takes its clock at 454.5 ps and its
  flops arrive at 492.4 ps, so the two registers come about 26 ps after
  the input word.
- The barred cells cost 230 um2 (4.3%) of synthesized area, which the
  outline carries.
- The ingress strips keep about 300 um2 of the west pockets' rows from
  other cells in global placement.
- The port reach checks judge release 3.0 alone. Release 1.0's placement,
  which releases 1.1 to 1.3 keep, leaves 18 input registers over 20 um
  from their pins (``in0_vector[17]`` at 96.4 um) and every credit
  register over 40 um, and the trace does not reach the input word
  registers of releases 2.0 and 2.1 through their load select.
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
Specification, section 18, and the trial and passes in the record
"Release 4.0, the Derivative on the 64-Word Macro".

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
pattern and stops on an empty match. Releases 1.0 to 3.0 build as before.

The derivative is held to four checks of its own beside release 1.3's: a
proof that the two-macro bank equals one 128-word bank in every read-clock
cycle (``make split-bank-proof``), the bench identity of its RTL with
release 1.3's over the twelve bench runs (``make split-bench-identity``),
the clock gate check's count of each macro clock edge against its own
accesses, and the count of the router's access to the bank pins (``make
bank-pin-access``). Each has planted cases that must fail.

10.2 Results
------------

Run signoff-169d3cf is ``make signoff`` with ``--record`` from a clean
checkout of commit 169d3cf with an empty build folder. It gave SIGNOFF
PASS on ``signoff/hvx_split.toml`` beside releases 1.0 to 3.0, and every
project script passed on release 4.0's database. The run with
``--release`` on ``signoff/hvx_split.toml`` then gave SIGNOFF PASS. The
slack of that run is given below by mode and corner, beside release
1.3's. Paths through the macro pins rest on the typical-only model and
are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 1.3     Setup, 4.0    Hold, 1.3      Hold, 4.0
=====  ======  =============  ============  =============  ============
func   SS      +40.7 ps       +16.5 ps      +22.5 ps       +36.7 ps
func   TT      +191.2 ps      +165.4 ps     +15.0 ps       +20.2 ps
func   FF      +256.7 ps      +235.8 ps     +6.7 ps        +8.6 ps
shift  SS      +826.4 ps      +810.7 ps     +6.7 ps        +36.2 ps
shift  TT      +865.9 ps      +856.0 ps     +7.8 ps        +20.2 ps
shift  FF      +888.2 ps      +880.2 ps     +6.7 ps        +8.6 ps
=====  ======  =============  ============  =============  ============

The least setup slack at SS lies on a scan input's bound in the functional
mode, ``scan_in[2]`` into its chain's first flop (+16.5 ps), which the
shift mode's hold cells on the longer wire from the south pins fill. The
register paths meet with +31.3 ps at SS (``out2_ready`` into the port
data gate's enable of destination 2), and the match flags with +43.9 ps,
the read data's own worst path +95.4 ps. Release 1.3's least was +40.7 ps
on a register path.

The project's checks of that run include release 3.0's joined-input,
port reach and insertion bound checks (ingress registers within 8.9 um of
their pins, credit and egress registers within 16.6 um, least insertion
337.8 ps against the build's 339 ps), the bank proof and the bench
identity with their planted wrappers, the clock gate check, whose 16 bank
macros take 176 write and 160 read clock edges for 128 writes and 128
reads in its idle run with none without an access, and the bank pin
access count (3,060 pins along M4, 268 from the M5 track over the halo,
none from a track over a macro and none unreached).

10.3 Targets
------------

The targets of the statement of work are listed below against release
4.0's figures, all from run signoff-169d3cf and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 941 ps                      +16.5 ps (TT +165.4, FF +235.8)
Setup, shift                    SS, 10 ns                       +810.7 ps
Hold, func                      SS, TT, FF                      +36.7, +20.2, +8.6 ps
Hold, shift                     SS, TT, FF                      +36.2, +20.2, +8.6 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        67.9 ps (func SS), 58.7 ps (shift
                                corner                          SS)
Insertion delay                 350 ps at TT, not below 339 ps  ``iclk`` 345.6 ps, ``eclk`` 340.3
                                                                ps
Port registers                  25 ps from their interface's    16.1 ps worst (egress 2, func SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  4.33% (3,967 cells, 339.1 um2 of
                                                                7,835.6 um2)
Idle over full-load power       at most 14% of standard-cell    9.7% (1.940 over 19.977 mW of
                                power                           standard cells at TT)
SLVT cells                      at most 32%                     0%
Static IR drop                  3% per rail                     VDD 1.46%, VSS 1.40% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 749 to 750 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.773
Outline                         1.3 times as tall as wide, 54%  die 124.416 x 161.730 um (20,122
                                at the floorplan, die at most   um2, 1.300), core 122.256 x
                                20,500 um2 for release 4.0      159.570 um, 53.8% at the floorplan
Bank macros                     eight ``fakeregfile_128x64``    sixteen ``fakeregfile_64x64``, two
                                                                a bank, a stated departure
==============================  ==============================  ==================================

10.4 Hand-off
-------------

The views of release 4.0 were written from run signoff-169d3cf's build
(``make split-handoff``): GDS, LEF, Liberty at SS, TT and FF, SPEF per
corner, netlist, both modes' SDC and the spare cell report, which lists
1,517 spare cells in 114 groups with 35 spare flops. Their layout,
constraint and timing checks pass. The timing check compares 1,094 port
checks a corner with a session on sign-off's netlist, extraction and
constraints, and every view arc lies within 5 ps of it (worst -4.0 ps,
``reg_req`` hold at SS), since the netlist holds no cell with two inputs
on one net. Both planted views fail on their moved check alone. The
constraints' check first failed on the macro derate, which the constraints
now give through a variable and the hand-off writer took for the chip's
global derate and left out, with every slack figure equal to sign-off's.
The writer now keeps a derate whose objects come in a variable, and the
views were written again from the same build.
The abstract passes the resized LEF comparison with release 1.3's in the
larger direction (``make split-lef-compare``), and the three planted
abstracts of release 3.0 and one shrunk to 80% fail on the pin or the
outline that each names. The views of releases 2.0 and 2.1 were written
again from the same build with their spare reports (``make
fast-handoff``, ``make idle-handoff``), whose layouts are byte for byte
those of run signoff-4027733. Their layout and constraint checks pass, and
their timing check fails as before on the arcs of the cells with two
inputs on one net (release 2.1: 213, 179 and 163 of 1,094 checks at SS,
TT and FF, worst -15.6 ps), which ``signoff/pending`` keeps open.

10.5 Known limitations
----------------------

- The least setup slack at SS, +16.5 ps, lies on ``scan_in[2]``'s bound of
  one period into its chain's first flop in the functional mode. The hold
  repair of the shift mode strings about 30 hold cells on each scan input,
  sized for the tester clock's arrival at SS, and on release 4.0's longer
  wires from the south pins they fill the bound. In pass 1 the same chain
  of ``scan_in[5]`` kept +93 ps of hold at FF, so it holds more than the
  shift mode needs. No trim of those chains was tried.
- The ``eclk`` insertion stands at 340.3 ps at TT, 1.3 ps above its bound
  of 339 ps, and the bound derived on the signed-off tree is 337.8 ps.
- The macros' write clocks pass the queue's root gate, the bank's gate and
  their own gate. The tree stage placed them up to 32.3 ps after the
  registers that feed them on the trial, and up to 61.1 ps in run
  signoff-169d3cf, whose signed-off layout clocks the macros up to 57 ps
  after the ``iclk`` flops' mean at SS. Hold at the macro pins is met, and
  its cells take 2.23% of the standard-cell area, below release 1.3's
  3.22%.
- The tree stage's two aims move single registers and gates after the
  tree builder, by tapping them one level higher or padding them. They
  hold every port register within 16.1 ps and the skew within 67.9 ps, but
  they act on the tree that the builder leaves, not in its balancing.
- The bank proof covers the wrapper's function with the test enable low.
  The timing of the gate enables is left to sign-off, and a wrapper that
  swaps the halves, which is equivalent at its ports, fails it, since it
  holds the words to the wrapper's map.
- The bench identity compares each port's value at the end of each time
  step, so a pulse within one step is not compared, and its planted
  wrapper also fails the bench itself.
- The plan of section 18 was written while the trial layout was built, and
  its review read the trial's reports, so the review came before the full
  passes but not before the first layout.
- The clock gate check's macro rule reads the macros' enables in the RTL
  bench run alone.
