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
1.0      first release                     its own sources                      signoff-a19b36c
1.1      ``COUNT[s][d]`` cleared on read   ECO on the routed layout of 1.0      signoff-a19b36c
1.2      spare gates and flops             the final layout of 1.1              signoff-a19b36c
1.3      ``no_credit`` flags in            its own sources, laid out anew with  signoff-a19b36c
         ``OVERFLOW[7:4]``                 spare cells
2.0      1.25 GHz grade of release 1.3     release 1.3's sources at 800 ps      signoff-a19b36c
2.1      idle power of the grade           release 2.0's sources                signoff-a19b36c
2.1.1    testbench at 800 ps, every port   no layout of its own, the bench and  signoff-a19b36c
         of the views checked              checks of releases 1.0 to 2.1
3.0      compact derivative of release     release 1.3's sources on a die of    signoff-a19b36c
         1.3                               13,997 um2
4.0      derivative on the 64-word         release 1.3's sources on a die of    signoff-a19b36c
         register file                     20,122 um2
=======  ================================  ===================================  ===============

Every release carries the stager whose credit decision counts a vector
that sits in the input register without a credit in its own cycle
(Siquijor-HVX Interface, section 3). Run signoff-a19b36c is the run of
record of every release. It built every release by ``make signoff`` and
ran the sign-off command on each configuration, with every check in both
modes at SS, TT and FF, DRC, LVS, IR drop, power, gate-level simulation,
coverage and mutants. The project's scripts then check skew, insertion
delay both ways, port registers, SLVT share and hold cells by cause, the
scan shift simulation through all 16 chains, the four-state reset check,
the idle over full-load power ratio and the clock gate check, with the
spare coverage check on every release that carries spare cells.

The run started from a clean checkout of commit a19b36c with an empty
build folder. After the machine's disk filled, it was completed in the
same build folder at commit c914e2c, whose only change to a build is that
release 3.0 sets each port register at its pin's height within its strip,
as release 4.0 does. That part ran the project's checks of releases 1.2
and 2.1 and built and signed off releases 1.3, 3.0 and 4.0.

Run signoff-a19b36c signs off every release but 2.1, with SIGNOFF PASS on
the configurations of releases 1.0, 1.1, 1.2, 1.3, 2.0, 3.0 and 4.0.
Release 2.1 misses setup at SS by 5.0 ps on the ready inputs into
merges 1 and 2, so it is not signed off, and that miss stands open in
``signoff/pending`` (section 7.4). The misses of the project's checks on
release 2.0 (port registers, section 6.4) and on release 2.1 (port
registers and insertion delay, section 7.4) stand open there too.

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

Four rules of the shared flow hold for every release. Routed repair mends
hold wherever the worst hold slack lies under the stage's margin of 3 ps,
not only where it is negative, because sign-off's extraction reads short
paths a few ps faster than the router's. The tree stage gives a clock
whose insertion stops below the middle of its least insertion and the aim
one more pad, and then sizes every pad in turn to land nearest the aim. The
spare plan may give one clock leaf a sink beyond its driver's largest
fanout where no leaf within reach of a flop can otherwise take a spare
flop. A coverage group of the plan that reaches none of the cells it was
placed for gives its place back, and its site is not taken again.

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
then gated with the kept read strobe in the release layout. The edit adds
621 cells over 529 changed register and gate inputs, removes 16, moves
none and reroutes 1,231 nets at the patch stage. The ECO works on a copy,
so ``make final`` still builds release 1.0, and ``make signoff`` signs off
both (``signoff/hvx.toml``, then ``signoff/hvx_eco.toml``). The ECO is
described in the record "Release 1.1 ECO on the Release Layout".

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
from run signoff-a19b36c.

=================================  ========================================  ==============================
Figure                             Release 1.1                               Release 1.0
=================================  ========================================  ==============================
Setup, func SS / TT / FF           +17.8 / +180.7 / +248.7 ps                +56.0 / +182.2 / +249.0 ps
Setup, shift SS                    +798.6 ps                                 +798.6 ps
Hold, func SS / TT / FF            +31.4 / +21.2 / +11.9 ps                  +31.7 / +21.2 / +11.9 ps
Hold, shift SS / TT / FF           +31.4 / +21.2 / +11.9 ps                  +31.7 / +21.2 / +11.9 ps
Skew ``iclk``, ``eclk`` (func SS)  22.7, 53.6 ps                             21.7, 53.5 ps
Insertion ``iclk``, ``eclk`` (TT)  348.5, 349.1 ps                           348.3, 348.9 ps
Port registers                     15.3 ps                                   15.3 ps
Hold cells                         4.40% of 7,178.9 um2                      4.44% of 7,127.3 um2
IR drop, SLVT                      1.44% (estimate), 0%                      same
Scan shift, four-state check       16 chains pass, no unknown output         same
Idle over full-load power          10.1% (1.832 over 18.082 mW)              10.1% (1.831 over 18.047 mW)
Clock gate check                   252 gates pass                            same
Mutants (sign-off's seed)          28 of 30, 19 of 20                        same
Frozen start, size bounds          ports, pins, outline, placement and       n/a
                                   clock tree kept, with 621 of 683 cells,
                                   16 of 18 removed, 0 moved and 1,297 of
                                   1,477 nets
=================================  ========================================  ==============================

Setup at SS is least on the counters' increment, ``COUNT[4]`` bit 2 into
bit 31, at +17.8 ps. The same path holds +78.0 ps in release 1.0, and the
edit changes each counter's next state on the routed layout. Sign-off
counts 1,297 rerouted nets, where the patch stage reroutes 1,231.

``make eco-bench-on-release`` runs the testbench of release 1.1 on release
1.0's RTL, where every counter-read case whose outcome differs between the
releases must fail (record "Testbench of Release 1.1 and its Results").
It is not part of ``make signoff`` and was not run on the sources of run
signoff-a19b36c. ``make eco-reports`` writes release 1.1's hold and power
reports from the build of run signoff-a19b36c.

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
Notes, section 10). It has no RTL change. ``make spare-final`` plans 107
groups of eleven RVT gates (inverters, NAND2, NOR2, AOI22, OAI22, AO22,
XNOR2 and a buffer) with a tie-low and a tie-high cell, and 32 spare
``DFFHQNx1`` flops on leaf clock nets of their own clock (21 ``iclk``, 9
``eclk``, 2 ``rclk``). It places them in the gaps that fill held, with
every released cell locked, and routes only their 214 tie nets and the 31
leaf nets that the flops join, 245 nets in all. Every spare cell and tie is
named ``spare_*``, every spare input is on its group's tie cell, every
output is open, and the spare flops stay out of the scan chains.

The plan puts a whole group within 20 um of every function cell and a
spare flop within 30 um of every flop of its clock. Where no leaf within
reach can take a spare flop, one leaf may take a sink beyond its driver's
largest fanout, and a coverage group that reaches none of the cells it was
placed for gives its place back. Releases 1.3, 2.0, 2.1, 3.0 and 4.0 place
their spares by the same rules on their own final layouts. ``make
spare-handoff`` writes release 1.2's views and ``hvx_spares.csv``, the list
of every spare cell with its master and location and, for a flop, its
clock, leaf net and clock gate. The build is described in the record
"Release 1.2 Spare Cells on Release 1.1".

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

Run signoff-a19b36c signed off release 1.2 together with the other
releases. The table below gives release 1.2's figures against release
1.1's, both from that run.

========================================  ============================================  ============================
Figure                                    Release 1.2                                   Release 1.1
========================================  ============================================  ============================
Setup, func SS / TT / FF                  +17.8 / +179.6 / +250.7 ps                    +17.8 / +180.7 / +248.7 ps
Setup, shift SS                           +798.6 ps                                     same
Hold, func SS / TT / FF                   +31.4 / +21.2 / +11.9 ps                      same
Hold, shift SS / TT / FF                  +31.4 / +21.2 / +11.9 ps                      same
Skew ``iclk``, ``eclk`` (func SS)         22.7, 53.6 ps                                 same
Insertion ``iclk``, ``eclk`` (TT)         348.7, 349.1 ps                               348.5, 349.1 ps
Port registers                            15.4 ps                                       15.3 ps
Hold cells                                4.32% of 7,322.4 um2 (spare cells counted in  4.40% of 7,178.9 um2
                                          the area)
IR drop, SLVT                             1.44% (estimate), 0%                          same
Scan shift, four-state, clock gate check  16 chains pass, no unknown output, 252 gates  same
                                          pass
Idle over full-load power                 10.2% (1.840 over 18.125 mW, spare flops'     10.1% (1.832 over 18.082 mW)
                                          clock load counted)
Spare reach                               every function cell within 19.82 um of a      n/a
                                          whole group (limit 20), and ``iclk``,
                                          ``eclk`` and bridge ``rclk`` flops within
                                          28.97, 29.94 and 27.68 um of a spare flop
                                          of their clock (limit 30)
Spare area                                1.96% of standard-cell area (143.50 um2,      n/a
                                          limits 1 to 3%), core utilization 59.67%
                                          against 58.78%
Frozen start, size bounds                 ports, pins, outline, placement and clock     n/a
                                          tree kept (the 32 spare flops excepted),
                                          with 1,423 of 1,438 cells, 0 removed, 0
                                          moved and 295 of 298 nets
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

Sign-off counts 295 rerouted nets, where the spare stage routes 245. The
other 50 are neighbours that the router rewires to reach the new pins,
20.4% of the plan's nets. The bound of 298 in ``signoff/hvx_spare.toml``
allows for them, where 20% of the plan's nets would be 294.

Which clock gate each spare flop sits behind is listed in
``hvx_spares.csv``. The views and that list were not written from the build
of run signoff-a19b36c, so the flops' gates are not given here (Siquijor-HVX
Specification, section 13.3).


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
1.0's flow settings (``eco/metal_layout.mk``), in
``build/hvx-metal-layout``. Spare cells are then placed on that final layout
by release 1.2's plan rules, as for releases 2.0, 2.1, 3.0 and 4.0, and the
layout with the spares is the one signed off under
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
                                     cases, the spare coverage check and the source check
``make metal-handoff``               release 1.3's views with ``hvx_spares.csv``
``make metal-reports RUN_NAME=...``  release 1.3's hold-buffer and power reports
``make metal-image``                 the layout pictures of release 1.3
``make metal-bench-on-release``      the release 1.3 testbench on release 1.2's RTL, which must
                                     fail in the runs that expect a flag
===================================  ==============================================================

5.2 Results
-----------

Run signoff-a19b36c signed off release 1.3 together with the other
releases. The table below gives release 1.3's figures against release
1.2's, both from that run.

========================================  ============================================  ============================
Figure                                    Release 1.3                                   Release 1.2
========================================  ============================================  ============================
Setup, func SS / TT / FF                  +18.6 / +165.2 / +238.9 ps                    +17.8 / +179.6 / +250.7 ps
Setup, shift SS                           +802.4 ps                                     +798.6 ps
Hold, func SS / TT / FF                   +35.1 / +22.4 / +10.8 ps                      +31.4 / +21.2 / +11.9 ps
Hold, shift SS / TT / FF                  +35.1 / +22.4 / +10.8 ps                      +31.4 / +21.2 / +11.9 ps
Skew ``iclk``, ``eclk`` (func SS)         40.5, 46.4 ps                                 22.7, 53.6 ps
Insertion ``iclk``, ``eclk`` (TT)         347.9, 348.3 ps                               348.7, 349.1 ps
Port registers                            15.8 ps                                       15.4 ps
Hold cells                                4.27% of 7,445.3 um2                          4.32% of 7,322.4 um2
IR drop, SLVT                             1.46% (estimate), 0%                          1.44% (estimate), 0%
Scan shift, four-state, clock gate check  16 chains pass, no unknown output, 252 gates  16 chains pass, no unknown
                                          and the flag clocks pass                      output, 252 gates pass
Idle over full-load power                 10.2% (1.866 over 18.373 mW)                  10.2% (1.840 over 18.125 mW)
Spare cells                               1,447 in 109 groups, with 30 flops (19        1,423 in 107 groups, with 32
                                          ``iclk``, 9 ``eclk``, 2 ``rclk``)             flops
Spare reach                               19.95 um to a whole group, and 29.73, 29.65   19.82 um, and 28.97, 29.94
                                          and 22.27 um from an ``iclk``, ``eclk`` and   and 27.68 um
                                          bridge ``rclk`` flop to a spare flop
Spare area                                1.95% of standard-cell area (145.42 um2),     1.96% (143.50 um2), 59.67%
                                          core utilization 60.44% against 59.53%        against 58.78%
Mutants (default draw)                    28 of 30, 19 of 20 on control                 same
========================================  ============================================  ============================

The final netlist with its spares is proved equal to the release 1.3 RTL
(``make metal-equivalence``). The clock gate check fails on each of its
four planted cases, and the spare coverage check passes with every spare
input tied and every output open. ``make metal-bench-on-release`` is not
part of ``make signoff`` and was not run on the sources of run
signoff-a19b36c. The hold-buffer and power reports, ``runs/hold_buffers.txt``
and ``runs/power_report.txt``, come from release 1.3's database of run
signoff-a19b36c (``make metal-reports``).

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
Setup, func                     SS, 941 ps                      +18.6 ps (TT +165.2, FF +238.9)     signoff-a19b36c
Setup, shift                    SS, 10 ns                       +802.4 ps                           signoff-a19b36c
Hold, func                      SS, TT, FF                      +35.1, +22.4, +10.8 ps              signoff-a19b36c
Hold, shift                     SS, TT, FF                      +35.1, +22.4, +10.8 ps              signoff-a19b36c
Skew within ``iclk``, ``eclk``  80 ps among flops, every        40.5 ps, 46.4 ps (worst, func SS)   signoff-a19b36c,
                                corner                                                              ``make metal-checks``
Insertion delay                 350 ps at TT, not below 328 ps  ``iclk`` 347.9 ps, ``eclk`` 348.3   signoff-a19b36c,
                                                                ps                                  ``make metal-checks``
Port registers                  25 ps from their interface's    15.8 ps worst (egress 1, func SS)   signoff-a19b36c,
                                mean                                                                ``make metal-checks``
Hold buffers and delay cells    under 8% of standard-cell area  4.27% (3,622 cells, 318.2 um2)      signoff-a19b36c,
                                                                                                    ``make metal-reports``
Idle over full-load power       at most 14% of standard-cell    10.2% (1.866 over 18.373 mW of      signoff-a19b36c,
                                power                           standard cells at TT, with the      ``make metal-reports``
                                                                macros' 22.7 mW apart as an
                                                                estimate)
SLVT cells                      at most 32%                     0%                                  signoff-a19b36c,
                                                                                                    ``make metal-checks``
Static IR drop                  3% per rail                     VSS 1.46%, VDD 1.07% (estimate,     signoff-a19b36c
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,      signoff-a19b36c,
                                                                shift simulation passes             ``make metal-checks``
Uncontended latency             at most 10 cycles               8 cycles                            signoff-a19b36c, bench
                                                                                                    run latency
Sustained throughput            at least 3.6 vectors a cycle    3.773                               signoff-a19b36c, bench
                                                                                                    run workload
Outline                         1.3 times as tall as wide, 54%  die 113.184 x 146.610 um (16,594    signoff-a19b36c
                                utilization, die at most        um2), core 111.024 x 144.450 um,
                                16,594 um2                      54.1% at the floorplan
==============================  ==============================  ==================================  ========================

In run signoff-a19b36c sign-off's own ``clock_skew_ns`` reads 96 ps (105 ps
in release 1.1). It is not a skew within ``iclk`` or ``eclk`` but the
spread of ``tclk`` over all three trees in shift mode at SS, lockup latches
included (record "Sign-off's skew figure and skew by pin pair"). Sign-off's
``power_mw`` of 41.8 mW, as in release 1.2, averages the whole workload run
and adds 1.5 mW to each macro's model (record "Power figures of sign-off
and of the ratio").

5.4 Layout picture
------------------

The small layout picture of the block
(``doc/img/hvx_metal_cells_small.png``) shows release 1.3 with the
standard cells coloured by unit and no wires. The eight bank macros stand
in a north and a south row, drawn as outlines, with each destination's pair
of banks around a channel. The same layout with the signal wires of M2 to
M7 is ``doc/img/hvx_metal_layout.png``. ``make metal-image`` draws both
from the final layout. The pictures in the tree were drawn from the layout
of run signoff-16b0337 and have not been drawn again from the layout of run
signoff-a19b36c, so they do not show where its cells stand. The colours are
listed below.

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

In run signoff-a19b36c the least setup slack at SS, +18.6 ps, lies on
``scan_in[14]``'s bound of one period into the scan input of
``u_reg_bridge.reg_rdata[24]`` in the functional mode. The register paths
keep +36.6 ps at SS (``out1_ready`` into the skid gate's enable of merge
1).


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
section 15.1). Repair may spend up to
10% of cell area for 1% of the period (``REPAIR_AREA_PER_PERIOD`` 10), as
in release 2.1, so that it takes steps on the ready paths into the merges.

6.2 Results
-----------

In run signoff-a19b36c every sign-off check passed on
``signoff/hvx_fast.toml`` (28 checks), and every project script passed on
the grade's database but the port register check (section 6.4). The slack
of that run is given below by mode and corner. Paths through the macro
pins rest on the typical-only model and are estimates.

=====  ======  ==========  ========
Mode   Corner  Setup       Hold
=====  ======  ==========  ========
func   SS      +1.8 ps     +30.3 ps
func   TT      +87.2 ps    +18.7 ps
func   FF      +125.9 ps   +9.9 ps
shift  SS      +667.9 ps   +28.2 ps
shift  TT      +713.4 ps   +18.4 ps
shift  FF      +738.9 ps   +9.9 ps
=====  ======  ==========  ========

The project's checks of that run include the spare coverage check, the
clock gate check with its five planted cases failing, and the proof of the
two RTL changes against release 1.3 with its planted merge failing. The
plan of the grade was reviewed before its first synthesis (Siquijor-HVX
Design Review, findings R33 to R41 and G1 to G5).

The final layout holds 39,489 standard cells, 10.4% of them SLVT and 7.1%
LVT by count. Its spares are 1,448 cells in 109 groups with 31 flops (20
``iclk``, 9 ``eclk``, 2 ``rclk``), 1.96% of the standard-cell area, with
every function cell within 19.60 um of a whole group and every flop within
29.94 um of a spare flop of its clock.

6.3 Targets
-----------

The targets of the statement of work are listed below against release
2.0's figures, all from run signoff-a19b36c and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 800 ps                      +1.8 ps (TT +87.2, FF +125.9)
Setup, shift                    SS, 10 ns                       +667.9 ps
Hold, func                      SS, TT, FF                      +30.3, +18.7, +9.9 ps
Hold, shift                     SS, TT, FF                      +28.2, +18.4, +9.9 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        24.6 ps, 41.3 ps (worst, shift SS)
                                corner
Insertion delay                 350 ps at TT, not below 342 ps  ``iclk`` 347.4 ps, ``eclk`` 347.4
                                                                ps
Port registers                  25 ps from their interface's    30.4 ps worst (egress 1, shift
                                mean                            SS), over the limit
Hold buffers and delay cells    under 8% of standard-cell area  4.34% (3,685 cells, 323.2 um2 of
                                                                7,449.0 um2)
Idle over full-load power       at most 14% of standard-cell    12.6% (2.858 over 22.602 mW of
                                power                           standard cells at TT, both runs on
                                                                the 800 ps clock)
SLVT cells                      at most 32%                     10.4% (4,115 of 39,489 cells)
Static IR drop                  3% per rail                     VSS 1.67%, VDD 1.21% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.780
Outline                         release 1.3's die, core and     die 113.184 x 146.610 um, core
                                pins, 54% utilization           111.024 x 144.450 um, 54.5% at the
                                                                floorplan
==============================  ==============================  ==================================

``make fast-handoff`` wrote the views of release 2.0 and its spare cell
report from the layout of run signoff-a19b36c, and their checks are given
in section 8.3. ``make fast-lef-compare``, which holds the abstract to
release 1.3's size and pins, was not run on that layout.

In run signoff-a19b36c sign-off's mutant draw caught 28 of 30 and 19 of 20
in control logic, and its coverage reached 100% of lines and branches. The
survivors are mutants 14 and 15, as in release 1.3, and mutant 97, which
inverts the gating enable in the stagers' root gate term. The clock gate
check catches 97 and 15 by their planted cases, and 14 acts on a gate's
test input alone. Sign-off's ``power_mw`` is 46.1 mW, of which 30.0 mW are
the macros' model power plus 1.5 mW each.

6.4 Known limitations
---------------------

- The port register check fails on release 2.0. In run signoff-a19b36c the
  output registers of egress 1 (``g_dest[1].u_merge.output_valid``) stand
  30.4 ps from their interface's mean in shift mode at SS, against the
  limit of 25 ps. The miss stands open in ``signoff/pending``. The
  tree-stage aim of 12 ps that releases 3.0 and 4.0 put on their port
  registers is not applied to release 2.0, because it would rebuild a
  layout whose setup at SS keeps only +1.8 ps.
- Setup at SS keeps +1.8 ps on the ready paths into the merges' registers
  (``out2_ready`` into a skid word of merge 2), the class that limits the
  grade.
- The idle ratio of 12.6% leaves 1.4 points below the limit. The stagers'
  input word registers are clocked in every cycle, which their new load
  select needs, and the LVT and SLVT cells add leakage.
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
behind ``in<p>_valid`` and keeps release 2.0's load select, and takes
them through the grade's flow in ``build/hvx-fast-idle``.
``make idle-base-timing`` and ``make idle-spare-final`` then place release
1.2's spares on that layout, and the layout with the spares is the one
signed off under ``signoff/hvx_fast_idle.toml``. Every register loads
exactly when it did in release 2.0, which ``make idle-prove-changes``
proves for the changed module, with each gate read as the enable it
stands for. Two settings of the shared flow differ from release 2.0, the
cells of the root muxes and the test nets' trees repaired after the clock
tree, each defaulting to the released value (Siquijor-HVX Specification,
section 16.1).

7.2 Results
-----------

In run signoff-a19b36c the sign-off command passed every check of
``signoff/hvx_fast_idle.toml`` but setup, so release 2.1 is not signed off
in that run. The slack of that run is given below by mode and corner,
beside release 2.0's. Paths through the macro pins rest on the
typical-only model and are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 2.0     Setup, 2.1    Hold, 2.0      Hold, 2.1
=====  ======  =============  ============  =============  ============
func   SS      +1.8 ps        -5.0 ps       +30.3 ps       +28.5 ps
func   TT      +87.2 ps       +81.4 ps      +18.7 ps       +16.9 ps
func   FF      +125.9 ps      +123.9 ps     +9.9 ps        +9.9 ps
shift  SS      +667.9 ps      +669.5 ps     +28.2 ps       +28.5 ps
shift  TT      +713.4 ps      +714.6 ps     +18.4 ps       +16.9 ps
shift  FF      +738.9 ps      +739.0 ps     +9.9 ps        +9.9 ps
=====  ======  =============  ============  =============  ============

Setup at SS misses on 25 of 24,868 endpoints, all on the ready paths into
the merges. Of these, 23 are output and skid words of merge 1 behind
``out1_ready`` and two are skid words of merge 2 behind ``out2_ready``.
The worst is ``out1_ready`` into ``output_word[48]`` of merge 1 at -5.0
ps, and the misses add up to -41.0 ps. The word gates' enables meet with
+55.6 ps to +95.6 ps at SS.

The project's checks of release 2.1 in run signoff-a19b36c beside the
targets of section 7.3 are listed below.

=====================  ======================================================
Check                  Result
=====================  ======================================================
Word gates' fan-out    pass, eight gates, two a stager, planted cases failing
Full-load bound        pass, 22.793 mW against 23.239 mW, planted case failing
Clock gate check       pass, 256 gates (8 port gates, 8 word gates), six
                       planted cases failing
Proof of the changes   pass, merge and stager proven, planted case failing
Four-state check       pass, no control output unknown after reset
Spare coverage         pass, 1,458 spare cells in 110 groups
Clock insertion        fail, ``iclk`` 331.7 ps at TT against 342 ps
Port registers         fail, ``egress0`` 30.3 ps (func SS) and ``egress3``
                       29.8 ps (shift SS) against 25 ps
=====================  ======================================================

The word gates' fan-out check asks for two gates a stager, each over 28
flops through at most two buffer levels. Seven word gates reach 28 flops
directly, and the second gate of stager 3 reaches 29 flops through three
buffers on one level. Its planted case reads release 2.0's port data gates
as word gates and must fail on their count of four and on their one buffer
level against a bound of none. The clock gate check adds a word gate held
open in the idle run to release 2.0's five planted cases, the proof of the
changes must fail on a stager without reset at the word gates' test input,
and the power ratio check must fail on a full-load bound of 1 mW.

The plan, with release 2.0's power by unit and clock branch, was reviewed
before release 2.1's first synthesis (Siquijor-HVX Design Review, findings
R42 to R48 and H1 to H5).

7.3 Targets
-----------

The targets of the statement of work are listed below against release
2.1's figures, all from run signoff-a19b36c and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Idle over full-load power       at most 11.0% of standard-cell  10.3% (2.338 over 22.793 mW of
                                power, full load not above      standard cells at TT)
                                23.239 mW
Setup, func                     SS, 800 ps                      -5.0 ps, a miss (TT +81.4, FF
                                                                +123.9)
Setup, shift                    SS, 10 ns                       +669.5 ps
Hold, func                      SS, TT, FF                      +28.5, +16.9, +9.9 ps
Hold, shift                     SS, TT, FF                      +28.5, +16.9, +9.9 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        33.7 ps, 51.6 ps (worst, shift SS)
                                corner
Insertion delay                 350 ps at TT, not below 342 ps  ``iclk`` 331.7 ps, a miss,
                                                                ``eclk`` 347.2 ps
Port registers                  25 ps from their interface's    30.3 ps (egress 0, func SS) and
                                mean                            29.8 ps (egress 3, shift SS), a
                                                                miss
Hold buffers and delay cells    under 8% of standard-cell area  4.11% (3,448 cells, 306.8 um2 of
                                                                7,459.4 um2)
SLVT cells                      at most 32%                     10.27% (4,050 of 39,449 cells)
Static IR drop                  3% per rail                     VSS 1.68%, VDD 1.39% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.780
Outline                         release 2.0's die, core and     die 113.184 x 146.610 um, core
                                pins, 54% utilization           111.024 x 144.450 um, 54.6% at the
                                                                floorplan
==============================  ==============================  ==================================

The final layout holds 39,449 standard cells. Its spares are 1,458 cells
in 110 groups with 28 flops (19 ``iclk``, 8 ``eclk``, 1 ``rclk``), by the
plan every function cell within 19.93 um of a whole group and every flop
within 29.51 um of a spare flop of its clock, and no clock leaf takes a
sink beyond its driver's largest fanout. ``make idle-handoff`` wrote the
views and the spare cell report from the layout of run signoff-a19b36c,
and their checks are given in section 8.3. ``make idle-lef-compare``,
which holds the abstract to release 2.0's and release 1.3's, was not run
on that layout.

In run signoff-a19b36c sign-off's mutant draw caught 28 of 30 and 19 of 20
in control logic, with the survivors of release 2.0 (mutants 14, 15 and
97), and its coverage reached 100% of lines and 99.4% of branches. Sign-off's ``power_mw`` is
46.1 mW, of which 30.0 mW are the macros' model power plus 1.5 mW each.

7.4 Known limitations
---------------------

- Setup at SS misses by up to 5.0 ps on 25 endpoints of the ready paths
  into merges 1 and 2, so release 2.1 is not signed off. The miss stands
  open in ``signoff/pending``. Repair here may spend up to 10% of cell
  area for 1% of the period (Siquijor-HVX Specification, section 16.1).
- The ``iclk`` tree's insertion at TT is 331.7 ps, below its least of
  342 ps, while ``eclk`` stands at 347.2 ps. The miss stands open in
  ``signoff/pending`` (row ``clock_insertion``).
- The port registers of egress 0 stand 30.3 ps from their interface's mean
  in the functional mode at SS, and those of egress 3 29.8 ps in shift
  mode at SS, against 25 ps. The miss stands open in ``signoff/pending``
  (row ``port_register_spread``).
- The load select's hold branch in the stagers cannot be taken, since the
  gates open exactly when the select does, so sign-off's branch coverage
  reads 99.4% (169 of 170). The select stays to keep the flops' D pins
  still while a pipe is idle (Siquijor-HVX Specification, section 16.3).
- Figures that rest on the macro's typical-only model are estimates.


8 Release 2.1.1
===============

Release 2.1.1 changes no layout. Its testbench runs the grade at exactly
800 ps, and its hand-off timing check compares every port of the views.
Both are part of every later build, so releases 1.0 to 2.1 carry them in
run signoff-a19b36c.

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

The sign-off configurations of releases 1.0 to 2.1 in run signoff-a19b36c
are listed below, with the checks that apply to each (the record aside),
the bench period, coverage and the mutants caught.

==============  ===============================  ======  ============  ===========  ==============
Release         Configuration                    Checks  Bench period  Coverage     Mutants caught
==============  ===============================  ======  ============  ===========  ==============
1.0             ``signoff/hvx.toml``             28      0.941 ns      100%, 100%   28/30, 19/20
1.1             ``signoff/hvx_eco.toml``         29      0.941 ns      100%, 100%   28/30, 19/20
1.2             ``signoff/hvx_spare.toml``       29      0.941 ns      100%, 100%   28/30, 19/20
1.3             ``signoff/hvx_metal.toml``       28      0.941 ns      100%, 100%   28/30, 19/20
2.0             ``signoff/hvx_fast.toml``        28      0.8 ns        100%, 100%   28/30, 19/20
2.1             ``signoff/hvx_fast_idle.toml``   28      0.8 ns        100%, 99.4%  28/30, 19/20
==============  ===============================  ======  ============  ===========  ==============

Coverage gives lines, then branches, and the mutants are those of the
whole draw, then those in control logic. The survivors are mutants 14, 15
and 96 in releases 1.0 to 1.3, and 14, 15 and 97 in the grade. Every
check passed but setup of release 2.1 (section 7.4). All twelve bench runs
of every configuration passed, the ``credit_return`` run included, and the
registers run with ``rclk`` at 4.001 ns. Release 1.3 is laid out from its
own sources and has no frozen comparison, so it has one check less than
releases 1.1 and 1.2.

8.3 Hand-off views
------------------

The hand-off views of releases 1.3, 2.0 and 2.1 were written by ``make
metal-handoff``, ``make fast-handoff`` and ``make idle-handoff`` from the
layouts of run signoff-a19b36c, with the layout check, the constraints
check and the timing check of every port. The results of those checks are
listed below.

=======  ============  ==============  ==============================================
Release  Layout check  Constraints     Port timing, checks over 5 ps at SS, TT, FF
=======  ============  ==============  ==============================================
1.3      pass          pass, 8 within  fail, 3, 2 and 1 of 1,094 (worst -15.6 ps,
                       1 ps            ``reg_write`` hold at SS)
2.0      pass          pass, 8 within  fail, 200, 170 and 44 of 1,094 (worst -8.7 ps,
                       1 ps            ``in3_vector[32]`` hold at SS)
2.1      pass          pass, 8 within  fail, 135, 115 and 37 of 1,094 (worst -13.4
                       1 ps            ps, ``reg_addr[12]`` hold at SS)
=======  ============  ==============  ==============================================

In every reference session the paths of sign-off's records came within
0.001 ps of sign-off. Every view arc that differs from the session by more
than 5 ps is pessimistic, and no arc is more than 1.7 ps optimistic. Both
planted views fail on their moved check alone in all three releases. The
spare cell reports written with the views list 1,447 cells in 109 groups
with 30 flops for release 1.3, 1,448 cells in 109 groups with 31 flops for
release 2.0, and 1,458 cells in 110 groups with 28 flops for release 2.1,
as sections 5.2, 6.2 and 7.3 give.

8.4 Known limitations
---------------------

- The view writer's timer takes the window of an AO32x1 whose A2 and A3
  share one net wider than sign-off's timer does (``make
  view-timer-case``), so views whose ports pass such a cell are
  pessimistic there, and the hand-off timing check fails on those arcs
  (Siquijor-HVX Integration Notes, section 8). The views of releases 1.3,
  2.0 and 2.1 from run signoff-a19b36c differ from sign-off's timer by up
  to 15.6 ps (section 8.3). The miss stands in ``signoff/pending``.
  Releases 3.0 and 4.0 bar those cells in synthesis, and the releases
  before them do not.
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
the channels at a local density of 0.66, the ingress strips, the port
registers set at their pins, the place density of 0.76, the insertion
bounds and the cells barred in synthesis, each a variable of the shared
flow whose default is the released value (Siquijor-HVX Specification,
section 17.1).

Three settings come from the other derivatives. The test
nets' trees are repaired once the tree has sized the clock gates and are
held from then on (``TEST_NETS_AFTER_TREE``, as in release 2.1), since
case analysis hides their slew from every later repair. In the build of
run signoff-a19b36c the tree stage repaired 529 such nets with 527 buffers.
The port registers are held within 12 ps of their interface's mean at the
tree stage (``PORT_REGISTER_AIM`` 12, as in release 4.0). Placement
sets each port register at its pin's height within its strip
(``PORT_REGISTERS_AT_PINS``, as in release 4.0).

Synthesis bars the AND-OR and OR-AND cells of five inputs and more, so
that no cell has two inputs on one net, where release 1.3's netlist holds
such cells. In run signoff-a19b36c the synthesized netlist has 30,898 cells
and 5,635.0 um2, 4.3% more area than release 1.3's 5,402.7 um2, and the
equivalence proof covers it. The grade's
make rules, which release 3.0 shares, write the spare cell report
(``hvx_spares.csv``) with the views.

9.2 Results
-----------

In run signoff-a19b36c sign-off gave SIGNOFF PASS on
``signoff/hvx_compact.toml``, with 28 checks passed, and every project
check passed. The slack of that run is given below by mode and corner,
beside release 1.3's. Paths through the macro pins rest on the
typical-only model and are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 1.3     Setup, 3.0    Hold, 1.3      Hold, 3.0
=====  ======  =============  ============  =============  ============
func   SS      +18.6 ps       +54.7 ps      +35.1 ps       +31.4 ps
func   TT      +165.2 ps      +181.5 ps     +22.4 ps       +17.9 ps
func   FF      +238.9 ps      +249.1 ps     +10.8 ps       +8.5 ps
shift  SS      +802.4 ps      +794.7 ps     +35.1 ps       +4.3 ps
shift  TT      +849.8 ps      +846.0 ps     +22.4 ps       +8.5 ps
shift  FF      +875.7 ps      +872.3 ps     +10.8 ps       +8.5 ps
=====  ======  =============  ============  =============  ============

The least setup slack of release 3.0 at SS, +54.7 ps, lies on
``out2_ready`` into the port data gate's enable of merge 2, and release
1.3's on a scan input's bound (section 5.5). The least hold lies in shift
mode at SS, +4.3 ps, on the register bridge's read data (``read_data[15]``
into ``reg_rdata[15]``).

The final figures are given beside the plan in the Siquijor-HVX
Specification, section 17.12, and the density by region was not measured
on this layout. The project's checks of that run include the joined-input
check, which finds no such cell in the synthesized and final netlists,
and the port reach checks, which hold the input registers within 7.9 um
of their pins and the credit and egress registers within 12.1 um. The insertion bound derived from the signed-off
tree is 334.2 ps, within the build's bound of 339 ps. Release 3.0's spares
are 1,474 cells in 111 groups with 31 flops (20 ``iclk``, 10 ``eclk``, 1
``rclk``), 1.97% of the standard-cell area, and the spare coverage check
passes.

Sign-off's mutant draw caught 28 of 30 and 19 of 20 in control logic, with
the survivors of release 1.3 (mutants 14, 15 and 96), and its coverage
reached 100% of lines and branches.

9.3 Targets
-----------

The targets of the statement of work are listed below against release
3.0's figures, all from run signoff-a19b36c and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 941 ps                      +54.7 ps (TT +181.5, FF +249.1)
Setup, shift                    SS, 10 ns                       +794.7 ps
Hold, func                      SS, TT, FF                      +31.4, +17.9, +8.5 ps
Hold, shift                     SS, TT, FF                      +4.3, +8.5, +8.5 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        25.8 ps, 43.0 ps (worst, func SS)
                                corner
Insertion delay                 350 ps at TT, not below 339 ps  ``iclk`` 347.1 ps, ``eclk`` 341.1
                                                                ps
Port registers                  25 ps from their interface's    23.3 ps worst (egress 3, SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  4.48% (3,906 cells, 337.8 um2 of
                                                                7,540.8 um2)
Idle over full-load power       at most 14% of standard-cell    9.7% (1.751 over 18.122 mW of
                                power                           standard cells at TT)
SLVT cells                      at most 32%                     0%
Static IR drop                  3% per rail                     VDD 1.65%, VSS 1.55% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 748 to 749 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.773
Outline                         1.3 times as tall as wide, die  die 103.680 x 135.000 um (13,997
                                at most 14,000 um2, 66% at the  um2, 1.302), core 101.520 x
                                floorplan for release 3.0       132.840 um, 66.0% at the floorplan
==============================  ==============================  ==================================

9.4 Hand-off
------------

``make compact-handoff`` writes the views of release 3.0 from its build:
GDS, LEF, Liberty at SS, TT and FF, SPEF per corner, netlist, both modes'
SDC and the spare cell report. ``make compact-lef-compare`` holds the
abstract to release 1.3's pins on the resized outline. Neither was run on
the layout of run signoff-a19b36c, so the results of the layout,
constraint and timing checks of the views are not given here.

9.5 Known limitations
---------------------

- In run signoff-a19b36c the port registers of egress 3 stand 23.3 ps
  from their interface's mean at SS, within the limit of 25 ps by 1.7 ps.
- The barred cells cost 232 um2 (4.3%) of synthesized area, which the
  outline carries.
- The ingress strips keep part of the west pockets' rows from other cells
  in global placement.
- The port reach checks judge releases 3.0 and 4.0 alone. On the placed
  layouts of run signoff-a19b36c, release 1.0's placement, which releases
  1.1 and 1.2 keep, leaves 46 input registers over 20 um from their pins
  (``in0_vector[8]`` at 89.0 um), every credit register and one egress
  register over 40 um. Release 1.3's placement leaves 24 input registers
  over 20 um (``in0_vector[2]`` at 112.8 um) and every credit register
  over 40 um. The trace does not reach the input word registers of
  releases 2.0 and 2.1 through their load select.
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

In run signoff-a19b36c every sign-off check passed on
``signoff/hvx_split.toml``. The slack of that run is given below by mode
and corner, beside release 1.3's. Paths through the macro pins rest on the
typical-only model and are estimates.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup, 1.3     Setup, 4.0    Hold, 1.3      Hold, 4.0
=====  ======  =============  ============  =============  ============
func   SS      +18.6 ps       +40.6 ps      +35.1 ps       +26.1 ps
func   TT      +165.2 ps      +169.5 ps     +22.4 ps       +19.4 ps
func   FF      +238.9 ps      +236.5 ps     +10.8 ps       +9.4 ps
shift  SS      +802.4 ps      +810.0 ps     +35.1 ps       +23.4 ps
shift  TT      +849.8 ps      +855.6 ps     +22.4 ps       +15.9 ps
shift  FF      +875.7 ps      +879.8 ps     +10.8 ps       +9.4 ps
=====  ======  =============  ============  =============  ============

The least setup slack at SS, +40.6 ps, lies on ``out2_ready`` into the
port data gate's enable of destination 2. The scan inputs keep more than
1,020 ps at SS under their bound of two periods.

The project's checks of that run include release 3.0's joined-input, port
reach and insertion bound checks (no cell with two inputs on one net,
ingress registers within 6.2 um of their pins, credit and egress registers
within 18.8 um, least insertion 325.5 ps against the build's 339 ps), the
bank proof and the bench identity with their planted wrappers failing, the
clock gate check, whose 16 bank macros take 176 write and 160 read clock
edges for 128 writes and 128 reads in its idle run with none without an
access, and the bank pin access count (3,328 pins, 3,039 along M4 and 289
from the M5 track over the halo, none from a track over a macro and none
unreached). Release 4.0's spares are 1,516 cells in 114 groups with 34
flops (18 ``iclk``, 12 ``eclk``, 4 ``rclk``), 1.96% of the standard-cell
area.

Sign-off's mutant draw caught 28 of 30 and 18 of 20 in control logic, and
its coverage reached 100% of lines and branches. The survivors are mutants
14 (the bridge's access start inverted), 16 (a macro read gate's test
input stuck at 1), 96 (a bank's half read enable stuck at 1) and 97 (the
stagers' root gate enable inverted).

10.3 Targets
------------

The targets of the statement of work are listed below against release
4.0's figures, all from run signoff-a19b36c and the project's checks of
``make signoff`` on its database.

==============================  ==============================  ==================================
Target                          Limit                           Measured
==============================  ==============================  ==================================
Setup, func                     SS, 941 ps                      +40.6 ps (TT +169.5, FF +236.5)
Setup, shift                    SS, 10 ns                       +810.0 ps
Hold, func                      SS, TT, FF                      +26.1, +19.4, +9.4 ps
Hold, shift                     SS, TT, FF                      +23.4, +15.9, +9.4 ps
Skew within ``iclk``, ``eclk``  80 ps among flops, every        65.1 ps, 69.1 ps (worst, func SS)
                                corner
Insertion delay                 350 ps at TT, not below 339 ps  ``iclk`` 343.0 ps, ``eclk`` 343.9
                                                                ps
Port registers                  25 ps from their interface's    14.2 ps worst (egress 0, func SS)
                                mean
Hold buffers and delay cells    under 8% of standard-cell area  4.55% (4,138 cells, 355.3 um2 of
                                                                7,809.7 um2)
Idle over full-load power       at most 14% of standard-cell    9.8% (1.926 over 19.685 mW of
                                power                           standard cells at TT)
SLVT cells                      at most 32%                     0%
Static IR drop                  3% per rail                     VDD 1.45%, VSS 1.25% (estimate,
                                                                each macro at its model's power
                                                                plus 1.5 mW)
Scan chains                     16                              16 chains of 749 to 750 flops,
                                                                shift simulation passes
Uncontended latency             at most 10 cycles               8 cycles
Sustained throughput            at least 3.6 vectors a cycle    3.773
Outline                         1.3 times as tall as wide, 54%  die 124.416 x 161.730 um (20,122
                                at the floorplan, die at most   um2, 1.300), core 122.256 x
                                20,500 um2 for release 4.0      159.570 um, 53.9% at the floorplan
Bank macros                     eight ``fakeregfile_128x64``    sixteen ``fakeregfile_64x64``, two
                                                                a bank, a stated departure
==============================  ==============================  ==================================

10.4 Hand-off
-------------

``make split-handoff`` writes the views of release 4.0 from its build:
GDS, LEF, Liberty at SS, TT and FF, SPEF per corner, netlist, both modes'
SDC and the spare cell report. ``make split-lef-compare`` holds the
abstract to release 1.3's pins in the larger direction. Neither was run on
the layout of run signoff-a19b36c, so the results of the layout,
constraint and timing checks of the views are not given here.

10.5 Known limitations
----------------------

- The macros' write clocks pass the queue's root gate, the bank's gate and
  their own gate. In the build of run signoff-a19b36c the tree stage placed
  them up to 44.6 ps after the registers that feed them, and the
  signed-off layout clocks the macros up to 36 ps after the ``iclk``
  flops' mean at SS. Hold at the macro pins is met, and its cells take
  2.54% of the standard-cell area, against release 1.3's 2.24%.
- The tree stage's two aims move single registers and gates after the
  tree builder, by tapping them one level higher or padding them. They
  hold every port register within 14.2 ps and the skew within 69.1 ps, but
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
