..
   ============================================================================
   release_1_3_metal.rst  Metal-only ECO of release 1.3 on release 1.2
   ============================================================================

=======================================
Release 1.3 Metal ECO on Release 1.2
=======================================

Release 1.3 adds the ``no_credit`` flags in ``OVERFLOW`` bits [7:4]
(Siquijor-HVX Interface, section 6.5) to release 1.2's final layout in the
metal and via layers alone, with 35 of its spare cells (Siquijor-HVX
Specification, section 14). The start is release 1.2's final DEF as
rebuilt by ``make signoff``. ``make metal-final`` rewires the spare pins
that ``eco/metal/edit.tcl`` lists, routes only the touched nets, and stops
if a cell is added, removed, moved or resized. The mapping is the fourth
tried, and the three before it missed setup at the early-clocked root gate
of stager 2. The figures below come from run signoff-16b0337, a clean
rebuild of commit 16b0337 that signed off releases 1.0 to 1.3. Its final
DEF of release 1.3 is byte for byte that of run metal-74558af, and the
mutant draws of section 7 ran on the same sources.

1 Mapping
=========

The flags sit in four spare ``DFFHQNx1`` flops, two on free-running
``iclk`` leaves (flags 0 and 3) and two on leaves of the root gates of
stagers 1 and 2 (flags 1 and 2), with four gates of their own group ahead
of each D pin. Read bits 4 to 7 take two gates each ahead of the bridge's
read-data capture, and the root gates of stagers 1 and 2 take a test-input
term so that a clear is never lost. Specification section 14.3 gives the
cells, groups and tapped nets. The patch stage reported the figures below.

.. code-block:: text

   cells held: 81387
   pins moved: 116, nets created: 35
   nets routed again: 69
   router markers left: 0
   cells added, removed, moved or resized: 0

2 Clock-gate term and its timing
================================

The flags of stagers 1 and 2 need their root gate open in the cycle of a
write to ``OVERFLOW``. Four ways of opening it were laid out and timed by
sign-off, as given below. The first three were trials in the working tree,
whose layouts and logs were not kept, and their figures are those that the
sign-off command printed for them. The worst new path is that through a
net of the change.

==========  ================================================  ===============  ==========
Trial       Term at the stager 1 and 2 root gates             Worst new path   Endpoints
                                                              (setup, SS)      missed
==========  ================================================  ===============  ==========
1           enable OR write to ``OVERFLOW`` (decode ``~ow``)  -324 ps          3
2           enable OR ``access_valid`` (``u_reg_bridge``      -92.7 ps         20
            ``._0089_`` unbuffered)
3           test input OR ``access_valid``, through a spare   -24.5 ps         1
            buffer
4 (final)   test input OR ``access_pending`` (pending flop    +43.5 ps         0
            QN), through a spare buffer
==========  ================================================  ===============  ==========

The write decode of trial 1 arrives late in the cycle, and the root gate's
clock pin sits one buffer below the ``iclk`` root, so its setup is taken
about 360 ps before that of the flops. Trial 2 loaded the access strobe's
own net with 130 um of wire, which slowed four counter paths by up to 51 ps
as well. In trial 3 the miss was the reset's path, shown below: the strobe
is ``access_pending & iclk_reset_n``, and the reset synchronizer reaches it
through three buffers of the reset tree.

.. code-block:: text

   0.5237 ^ u_iclk_reset_sync.second_stage$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   0.8606 v rebuffer2560/Y (BUFx3_ASAP7_75t_R)
   0.9387 v u_reg_bridge._0721_/Y (OR2x2_ASAP7_75t_R)
   1.0095 v spare_g041_buf_0/Y (BUFx4_ASAP7_75t_R)
   1.0697 ^ spare_g033_nand2_0/Y (NAND2x1_ASAP7_75t_R)
   1.0702 ^ g_stager[2].u_stager.u_root_gate.u_cell/SE (ICGx8DC_ASAP7_75t_R)
   1.0457   data required time
  -0.0245   slack (VIOLATED)

The reset opens the root gate through its enable anyway, so the final
mapping takes the pending flop's QN (``_1993_``) without the reset term,
and the release 1.3 RTL gives the stagers the bridge's ``access_pending``.
The flag clock is unchanged in every cycle outside reset.

3 Changed nets
==============

``make metal-nets`` compares the wiring of every net of the patched DEF
with release 1.2's final DEF. It found 35 nets added, 34 existing nets
with changed pins and one neighbour (``eco_283_Y``) whose wiring the
router changed, 70 in all, with no net removed or left unrouted. The
bound of ``nets_rerouted`` in ``signoff/hvx_metal.toml`` was set at 77
(10%) from that figure before the first sign-off run of this mapping, and
was not changed after it.

``make metal-paths`` gives the routed length of each added and
reconnected net and the worst setup and hold slack through it, on
sign-off's extraction. The longest new nets and the worst new paths are
given below.

==============================  ===========  ==============  ============
Net                             Length (um)  Setup SS (ps)   Hold FF (ps)
==============================  ===========  ==============  ============
``access_pending_n_stagers``    126.75       +252.3          +206.8
``no_credit_1_n``               106.58       +471.3          +96.1
``overflow_write_n_west``       104.04       +43.5           +129.3
``overflow_write_n_east``       72.06        +99.6           +142.6
``no_credit_1_clear``           2.07         +43.5           +91.1
``no_credit_2_next``            5.33         +83.5           +34.9
==============================  ===========  ==============  ============

4 Frozen check
==============

The sign-off command's frozen check compared the final layout with
release 1.2's final DEF and found the figures below.

==================  ========  =====
Figure              Measured  Bound
==================  ========  =====
``cells_added``     0         0
``cells_removed``   0         0
``cells_moved``     0         0
``cells_resized``   0         0
``nets_rerouted``   70        77
==================  ========  =====

Ports, pins, pin order, outline, base layers and the clock tree showed 0
changes.

5 Results against release 1.2
=============================

Specification section 14.6 gives every target of release 1.2 measured
again on release 1.3, from run signoff-16b0337. Setup, hold, skew,
insertion, port registers, hold cells, IR drop, SLVT share and the idle
power ratio are within 0.3 ps, 0.2 points and 0.003 mW of release 1.2's,
and the 16 scan chains, the four-state check and the clock gate check
pass. The worst path of the block is unchanged (+40.7 ps at SS, a counter
path), and the new paths stand at +43.5 ps setup and +34.9 ps hold.

The spare coverage check of release 1.3 counts only the spares left
unused (``SPARE_COVERAGE_UNUSED=1``) and gives its distances as figures,
not verdicts, since the reach rules belong to release 1.2's plan. Its
structural rules pass: 1,459 spare cells, every unused input on its tie,
every unused output open, and 25 unused spare flops on leaf nets of their
clocks. Specification section 14.7 gives the reach kept and lost.

.. code-block:: text

   INFO  spare_cells_used    35 spare cells used in 8 groups
   INFO  group_distance      worst 26.24 um, input3047 to every cell of spare_g003
                             (limit 20 um); 100 of 38428 function cells beyond
   INFO  flop_distance_iclk  worst 45.36 um, spare_g002_flop_0 to spare_g025_flop_0
                             (limit 30 um); 853 of 9450 iclk flops (*) beyond
   INFO  flop_distance_eclk  worst 28.59 um (limit 30 um); 0 of 2450 beyond
   INFO  flop_distance_rclk  worst 29.62 um (limit 30 um); 0 of 85 beyond

6 Testbench
===========

The release 1.3 testbench (``eco/metal/bench.patch`` and
``eco/metal/tb_checks.patch``) keeps the twelve runs. ``make
metal-bench-on-release`` runs it on release 1.2's RTL, which is release
1.1's patched RTL, and 2 of the 12 runs fail there, the two that expect a
flag set. The other ten read bits [7:4] only as 0.

.. code-block:: text

   FAIL test=limits,seed=5,eclk_offset_ps=7
       ERROR 23073.847 ns: register 0021 reads 00000004, expected 00000044
   FAIL test=registers,seed=6,eclk_offset_ps=-29
       ERROR 81455.430 ns: OVERFLOW reads 00000000 after source 3 sent a cycle
       ahead of its only credit and source 2 in the cycle of it, expected 00000080
   2 of 12 runs fail on the release 1.2 RTL

Eleven faults planted by hand in scratch copies of the release 1.3 RTL
each failed at least one run: a clear that beats a set, a set one cycle
early or late, flags of stagers 1 and 2 swapped in the read data,
``erst_n`` clearing the flags, any write clearing them, ``irst_n`` not
clearing them, root gates not opened by a register access, a set by any
arrival without ``in_credit``, a drop that does not set the flag, and a
set when an obeying pipe spends its last credit. The sustained workload
alone does not catch the last, since its pipes never run down to their
last credit, and the low-limit case of ``limits`` and ``registers`` does.

The capture case in ``egress_reset`` catches the inverted test clock at
the ``eclk`` root mux (seed 2, mutant 7), which survived in release 1.2.

.. code-block:: text

   ERROR 160.500 ns: out0 changed at falling edge 1 of tclk in a capture

The bridge mutant that loads the iclk copy of the held write flag at
every edge but the start of an access (mutant 15 of the default draw,
``hvx_reg_bridge.v:106``) still passes every bench run, because the copy
it takes one edge early already equals the held word. The clock gate
check's bridge probe fails on it, through ``make metal-checks``
(``gate-check-bad`` case ``bridge_copy_early``).

.. code-block:: text

   GATE FAULT 2855.095 ns: hvx_tb.dut.u_reg_bridge.u_hold_probe copies a held
     word outside the start of an access, 00018f9ff2a74 to 00019e03d2087
   BENCH PASS
   gate-check-bad:bridge_copy_early: failure seen as expected

Sign-off's mutant check at its default draw caught 28 of 30 and 19 of 20
on control. The survivors are listed below. The draws of seeds 1 to 3
are in section 7.

======  ========  ==============================================================
Number  Draw      Change
======  ========  ==============================================================
14      all       a clock gate's test input stuck at 1 (``hvx_clock_gate.v:12``),
                  at the write root gate of destination 0's queue
15      all       ``access_start`` inverted as the load condition of the bridge's
                  iclk copies
96      control   ``~gate_enable`` inverted in the root gate enable of stager 1
======  ========  ==============================================================

Mutants 14 and 96 change clock activity alone, and the clock gate check
covers their kind. Mutant 15 is caught by the clock gate check's bridge
probe and by no bench run.

7 Mutants at seeds 1 to 3
=========================

The mutant check of ``signoff/hvx_metal.toml`` was run alone at seeds 1
to 3 (``--only mutants --seed N``) on the sources of commit 16b0337, with
the results below. At seed 2 mutant 7, the inverted test clock at the
``eclk`` root mux, is now caught by the ``egress_reset`` run.

=======  ==========  ==========  =============================================================
Seed     All         Control     Survivors
=======  ==========  ==========  =============================================================
default  28 of 30    19 of 20    14, 15 and 96 (section 6)
1        29 of 30    20 of 20    22: reset term of destination 1's write root enable stuck at
                                 1
2        30 of 30    19 of 20    107: ``~gate_enable`` inverted in stager 0's root gate enable
3        28 of 30    18 of 20    4: write root gate enable of destination 1 stuck at 1; 5:
                                 gate-enable capture of destination 2 inverted; 96: gate
                                 enable bit 2 inverted in destination 2's write root enable;
                                 98: stager 2's head load held at 1 while the stager is busy
=======  ==========  ==========  =============================================================

Every survivor but 15 acts on clock activity alone, which no port shows
in any mode, and the clock gate check covers its kind (Siquijor-HVX
Specification, section 10.4). The clock gate check was not run on each
of those mutants.

8 Not checked
=============

- The trials of section 2 kept no layout or log, and only their worst
  setup figures stand.
- The clock gate check's probes bind to the stager and bridge modules, so
  they run on the RTL only. In the final netlist the flag clocks are
  covered by the equivalence proofs and by sign-off's gate-level
  simulation of the bench.
- The flags and their gates are outside the scan chains, and no pattern
  of the tester reaches them. The flags read arbitrary values after test
  mode until ``irst_n``, which no testbench run checks beyond the
  captures of ``egress_reset``, after which both functional resets are
  applied.
- The read after each reset follows the testbench's existing rule: the
  request rises in the first ``rclk`` cycle after the pin rises, and the
  block serves it once its reset ends. The access is not placed in
  exactly the first internal cycle.
- The ``no_credit`` cases run at two seeds only (the runs ``limits`` and
  ``registers``), and no fault was planted for ``rrst_n`` clearing a flag.
- The kit has no antenna rules, and paths through the bank macros rest on
  their typical-only views, so those figures are estimates.
