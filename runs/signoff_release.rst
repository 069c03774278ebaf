..
   ============================================================================
   signoff_release.rst  Clean rebuild and sign-off of release 1.0
   ============================================================================

=============================================
Clean rebuild and sign-off of release 1.0
=============================================


1 Runs
======

The release was built and signed off from a clean checkout with an empty
build folder, so that every figure comes from committed files and the
installed tools. Three such rebuilds were made. Run signoff-5d5ddc9, on
commit 5d5ddc9, tried the whole release procedure. Run signoff-3024df7, on
commit 3024df7 with the first testbench capture in test mode, passed its
recording run, and its release steps were stopped when the testbench
gained the capture of the idle run and the clock gate check came under
make. Run signoff-9106a95 repeated the procedure on commit 9106a95 and is
the sign-off of record. Each ran the steps below in a fresh clone, with 8
threads for layout and sign-off.

1. ``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout from the
   floorplan to the final stage, the equivalence proof, the sign-off run
   with ``--record``, and the project's checks (``measure``,
   ``scan-shift``, ``xcheck-final``, ``power-ratio``, ``gate-check``).
2. ``signoff run signoff/hvx.toml --release`` on the same build, into a
   folder of its own.
3. ``make views handoff``, ``make handoff-sdc-check``, ``make
   measure-skew-table``, ``make hold-report power-report`` and ``make
   layout-image``.

The routed DEF of both runs is identical, byte for byte, to the one of run
routed-trim-53dd2a2, so the layout figures of the two runs are the same.
The clone of run signoff-5d5ddc9 did not lie beside the locked limits, so
its ``lock`` check had nothing to compare. The clones of the later runs did.


2 Verdicts
==========

The recording run of signoff-9106a95 ended as follows.

.. code-block:: text

   SIGNOFF PASS hvx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=28736 die_area_um2=16594 core_area_um2=16037 cell_area_um2=7296.4
            power_mw=42.244 period_ns=0.941 setup_slack_ns=0.071449 hold_slack_ns=0.00672

Its ``record`` check wrote the 17 figures into ``runs/signoff.csv`` and
compared none. The release run on the same build gave the verdict lines
below. It compared the figures with the file just written (``record``) and
the limits with the locked ones (``lock``), and found nothing open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  crossings    6 of 6 items passed, 363 s
   PASS  routing      6 of 6 items passed, 364 s
   PASS  macros       7 of 7 items passed, 440 s
   PASS  rtl          6 of 6 items passed, 455 s
   PASS  power        6 of 6 items passed, 534 s
   PASS  bench        18 of 18 items passed, 548 s
   PASS  coverage     3 of 3 items passed, 549 s
   PASS  drc          3 of 3 items passed, 614 s
   PASS  ir           2 of 2 items passed, 671 s
   PASS  clocks       16 of 16 items passed, 671 s
   PASS  constrained  19 of 19 items passed, 671 s
   PASS  exceptions   3 of 3 items passed, 671 s
   PASS  sdc          23 of 23 items passed, 672 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 805 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hvx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run signoff-5d5ddc9 had given SIGNOFF PASS in both runs with the same
figures, its ``lock`` check not applicable, and run signoff-3024df7 SIGNOFF
PASS in its recording run.


3 Worst paths
=============

The worst setup and hold path of each mode and corner are given below as
sign-off's slack items report them.

.. code-block:: text

   setup/func/SS   +71.4 ps   out1_ready to g_dest[1].u_merge.u_skid_gate.u_cell/ENA
   hold/func/SS    +22.5 ps   g_dest[1].u_merge.g_bank[1].head_slot[2] to g_dest[1].u_merge.issued[3][0]/SI
   setup/func/TT   +193.3 ps  out1_ready to g_dest[1].u_merge.u_skid_gate.u_cell/ENA
   hold/func/TT    +15.0 ps   g_dest[1].u_merge.g_bank[1].head_slot[2] to g_dest[1].u_merge.issued[3][0]/SI
   setup/func/FF   +256.8 ps  out1_ready to g_dest[1].u_merge.u_skid_gate.u_cell/ENA
   hold/func/FF    +6.9 ps    g_stager[3].u_stager.g_entry[9].data[43] to g_entry[8].data[43]/SI
   setup/shift/SS  +826.4 ps  erst_n to u_queue_reset_sync.first_stage/D
   hold/shift/SS   +6.7 ps    u_reg_bridge.read_data[9] to u_reg_bridge.reg_rdata[9]/D
   setup/shift/TT  +865.9 ps  erst_n to u_queue_reset_sync.first_stage/D
   hold/shift/TT   +7.8 ps    u_reg_bridge.read_data[9] to u_reg_bridge.reg_rdata[9]/D
   setup/shift/FF  +888.2 ps  erst_n to u_queue_reset_sync.first_stage/D
   hold/shift/FF   +6.9 ps    g_stager[3].u_stager.g_entry[9].data[43] to g_entry[8].data[43]/SI

The setup path of function mode is a port path with the budget of the
Siquijor-HVX Specification, section 9.7. Against run signoff-3a778df the
setup figures moved by 0.2 ps at most, from the trim of the insertion pads,
and the hold figures not at all.


4 Project checks and reports
============================

The project's checks after sign-off gave the results below.

.. code-block:: text

   PASS  skew_iclk                    31.9 ps worst, at func_SS (limit 80)
   PASS  skew_eclk                    49.7 ps worst, at func_SS (limit 80)
   PASS  port_spread_ingress1         20.4 ps from the mean worst, at func_SS, g_stager[1].u_stager.input_valid$_SDFF_PP0_/CLK (limit 25)
   PASS  insertion_iclk               348.5 ps mean at func_TT, -1.5 ps from 350 (range 328 to 350)
   PASS  insertion_eclk               348.1 ps mean at func_TT, -1.9 ps from 350 (range 328 to 350)
   PASS  slvt_share                   0.00 % (0 of 38314 standard cells, fill, decap and taps excluded; limit 32 %)
   PASS  hold_area_share              5.25 % of 7296.4 um2 (4481 cells, 382.76 um2; limit 8 %)
   SCAN SHIFT PASS: 16 chains, 11977 flops, 748 to 749 a chain, 1562 cycles, 13015 bits compared
   XCHECK PASS: 1334 samples, 192 vectors, 6 register accesses, no unknown output
   POWER RATIO PASS: idle 1.846 mW over full 18.736 mW of standard cells is 9.9%, limit 14.0% (TT, 0.70 V, 25 C, sign-off parasitics TT.spef)
   GATE PASS: 252 gates (8 port gates), 140000 edges while idle, 1260 in test mode, 0 faults

The clock slew measurement reads NOT APPLICABLE, since the constraints set
no clock-path slew limit; sign-off's clocks check holds the clock slew at
TT under 60 ps (46.6 ps worst). The reports of the statement of work,
``runs/hold_buffers.txt`` and ``runs/power_report.txt``, were written from
this run's database by ``make hold-report power-report``, and the layout
picture by ``make layout-image``.

The hand-off steps on the same build gave the results below.

.. code-block:: text

   HANDOFF LAYOUT PASS
   HANDOFF TIMING PASS
   HANDOFF SDC PASS: 8 figures within 1 ps of sign-off, 4 constraint sets as it held them
   clock_skew_pairs: PASS, 0 failed


5 Not checked
=============

The bank macros' figures rest on their typical-only model and are
estimates. The release run repeats the checks of the recording run with the
release bars, and was not run on any other build. The hand-off views were
compared with sign-off in functional mode only, and 107 port checks of each
corner have no figure of their own in sign-off's records.
