..
   ============================================================================
   signoff_macro_rows.rst  Sign-off of the macro rows layout
   ============================================================================

=================================
Sign-off of the macro rows layout
=================================


1 Runs
======

The layout of run rows-a4adc7e was signed off twice on the same sources.
The run signoff-a4adc7e was ``make signoff``, which runs the sign-off
command and then the project's own checks. Its only failure was ``record``,
because ``runs/signoff.csv`` did not exist yet. The run
signoff-a4adc7e-record was ``signoff run signoff/hvx.toml --record`` on the
same build. It wrote the figures into ``runs/signoff.csv``, which is
committed, and ended in SIGNOFF PASS. Commits after a4adc7e change only
documents and build settings.


2 Sign-off command
==================

The verdict lines of signoff-a4adc7e-record are quoted below as the command
printed them, without its notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  macros       7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 126 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  corners      11 of 11 items passed, 133 s
   PASS  crossings    6 of 6 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  rtl          6 of 6 items passed, 228 s
   PASS  power        6 of 6 items passed, 360 s
   PASS  bench        18 of 18 items passed, 398 s
   PASS  routing      6 of 6 items passed, 454 s
   PASS  drc          3 of 3 items passed, 455 s
   PASS  ir           2 of 2 items passed, 463 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  clocks       16 of 16 items passed, 554 s
   PASS  constrained  19 of 19 items passed, 554 s
   PASS  exceptions   3 of 3 items passed, 554 s
   PASS  sdc          23 of 23 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 579 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hvx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures line of the same run is quoted below.

.. code-block:: text

   figures: bench_vectors_per_kilocycle=3773 
   bench_uncontended_latency_cycles=8 synth_cells=28736 die_area_um2=16594 
   core_area_um2=16037 cell_area_um2=7311.5 wire_length_um=3.2372e+05 
   power_mw=42.261 period_ns=0.941 setup_slack_ns=0.008211 
   hold_slack_ns=0.007937 timed_endpoints=50254 exceptions=18 
   excepted_endpoints=248 max_delays_ns=0.941

The two static drop items of the ir check read as follows. Both rest on the
macro's power estimate of 1.5 mW each.

.. code-block:: text

   drop/VDD  1.102 % (at most 3), 7.71 mV at g_dest[0].u_queue.g_bank[0].u_ram.u_macro
   drop/VSS  1.4699 % (at most 3), 10.3 mV at _3782_


3 Project checks
================

The lines below are quoted from the project's checks in signoff-a4adc7e.

.. code-block:: text

   PASS  skew_iclk                    31.9 ps worst, at func_SS (limit 80)
   PASS  skew_eclk                    48.0 ps worst, at func_SS (limit 80)
   INFO  skew_all_on_tclk             78.3 ps worst, at shift_SS
   INFO  skew_rclk                    7.8 ps worst, at shift_FF
   PASS  port_spread_ingress1         20.4 ps from the mean worst, at func_SS, g_stager[1].u_stager.input_valid$_SDFF_PP0_/CLK (limit 25)
   INFO  insertion_iclk               358.2 ps mean at func_TT, +8.2 ps from 350
   INFO  insertion_eclk               350.3 ps mean at func_TT, +0.3 ps from 350
   PASS  slvt_share                   0.00 % (0 of 38505 standard cells, fill, decap and taps excluded; limit 32 %)
   PASS  hold_area_share              5.47 % of 7311.5 um2 (4706 cells, 399.83 um2; limit 8 %)
   SCAN SHIFT PASS: 16 chains, 11977 flops, 748 to 749 a chain, 1562 cycles, 13015 bits compared
   XCHECK PASS: 1334 samples, 192 vectors, 6 register accesses, no unknown output
   POWER RATIO PASS: idle 1.840 mW over full 18.762 mW of standard cells is 9.8%, limit 14.0% (extracted parasitics of build/hvx/final/hvx_final.def)


4 What stays open
=================

The insertion delay of ``iclk`` is 358.2 ps at TT, 8.2 ps over the 350 ps
of the pipes' trees, and stands in ``signoff/pending``. Sign-off's own
``clock_skew_ns`` figure reads 105 ps, while the project's script, which
judges the 80 ps target within each clock without on-chip derates, reads
31.9 ps for ``iclk`` and 48.0 ps for ``eclk``. The share of the sign-off
figure that comes from derates or from pairs of registers on different
clocks was not analysed. The setup margin of the ``scan_in[14]`` bound in
func at SS is 8.2 ps, and the next worst path has 72 ps.
