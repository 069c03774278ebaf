..
   ============================================================================
   signoff_macro_rows.rst  Sign-off of the macro rows layout
   ============================================================================

=================================
Sign-off of the macro rows layout
=================================


1 Runs
======

The macro rows layout was signed off three times. The run signoff-a4adc7e
was ``make signoff`` on the layout of rows-a4adc7e. Its only failure was
``record``, because ``runs/signoff.csv`` did not exist yet, and the run
signoff-a4adc7e-record on the same build wrote that file and ended in
SIGNOFF PASS. The third attempt at the ``iclk`` insertion delay (record
"Bank pin access and the last insertion pad") then changed the tree and the
floorplan, so the layout was rebuilt from commit 8631365 and signed off
again as run signoff-3a778df. That run was ``make final``, the equivalence
proof, ``signoff run signoff/hvx.toml --record`` and the project's own
checks, and it is the sign-off of record. Its figures replace the earlier
ones in ``runs/signoff.csv``.


2 Sign-off command
==================

The verdict lines of signoff-3a778df are quoted below as the command printed
them, without its notes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  crossings    6 of 6 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  corners      11 of 11 items passed, 147 s
   PASS  macros       7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  rtl          6 of 6 items passed, 191 s
   PASS  routing      6 of 6 items passed, 247 s
   PASS  bench        18 of 18 items passed, 402 s
   PASS  power        6 of 6 items passed, 413 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  clocks       16 of 16 items passed, 472 s
   PASS  constrained  19 of 19 items passed, 472 s
   PASS  exceptions   3 of 3 items passed, 472 s
   PASS  sdc          23 of 23 items passed, 473 s
   PASS  drc          3 of 3 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 544 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hvx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures line of the same run is quoted below.

.. code-block:: text

   figures: bench_vectors_per_kilocycle=3773 
   bench_uncontended_latency_cycles=8 synth_cells=28736 die_area_um2=16594 
   core_area_um2=16037 cell_area_um2=7296.1 wire_length_um=3.2369e+05 
   power_mw=42.238 period_ns=0.941 setup_slack_ns=0.07119 
   hold_slack_ns=0.006725 timed_endpoints=50254 exceptions=18 
   excepted_endpoints=248 max_delays_ns=0.941

The two static drop items of the ir check read as follows. Both rest on the
macro's power estimate of 1.5 mW each.

.. code-block:: text

   drop/VDD  1.1023 % (at most 3), 7.72 mV at g_dest[0].u_queue.g_bank[0]...
   drop/VSS  1.4601 % (at most 3), 10.2 mV at _3781_ (106.569, 133.38)

The slack items by mode and corner are summarised below from the same run.

======  ======  =========  =========
Mode    Corner  Setup      Hold
======  ======  =========  =========
func    SS      +71.2 ps   +22.5 ps
func    TT      +193.2 ps  +15.0 ps
func    FF      +256.8 ps  +6.9 ps
shift   SS      +826.4 ps  +6.7 ps
shift   TT      +865.9 ps  +7.8 ps
shift   FF      +888.2 ps  +6.9 ps
======  ======  =========  =========


3 Project checks
================

The lines below are quoted from the project's checks in signoff-3a778df.

.. code-block:: text

   INFO  insertion_eclk               349.0 ps mean at func_TT, -1.0 ps from 350
   INFO  insertion_iclk               353.1 ps mean at func_TT, +3.1 ps from 350
   PASS  hold_area_share              5.25 % of 7296.1 um2 (4481 cells, 382.76 um2; limit 8 %)
   PASS  port_spread_ingress1         20.4 ps from the mean worst, at func_SS, g_stager[1].u_stager.input_valid$_SDFF_PP0_/CLK (limit 25)
   PASS  skew_eclk                    49.7 ps worst, at func_SS (limit 80)
   PASS  skew_iclk                    31.9 ps worst, at func_SS (limit 80)
   PASS  slvt_share                   0.00 % (0 of 38314 standard cells, fill, decap and taps excluded; limit 32 %)
   POWER RATIO PASS: idle 1.840 mW over full 18.727 mW of standard cells is 9.8%, limit 14.0% (extracted parasitics of build/hvx/final/hvx_final.def)
   SCAN SHIFT PASS: 16 chains, 11977 flops, 748 to 749 a chain, 1562 cycles, 13015 bits compared
   XCHECK PASS: 1334 samples, 192 vectors, 6 register accesses, no unknown output


4 Before and after
==================

The figures of the first and the final sign-off are compared below.

===============================  ================  ================
Figure                           signoff-a4adc7e   signoff-3a778df
===============================  ================  ================
Worst setup, func SS             +8.2 ps           +71.2 ps
Worst hold, all corners          +7.9 ps           +6.7 ps
``iclk`` insertion at TT         358.2 ps          353.1 ps
``eclk`` insertion at TT         350.3 ps          349.0 ps
Skew ``iclk``, ``eclk``          31.9, 48.0 ps     31.9, 49.7 ps
Hold cells                       5.47%             5.25%
Standard-cell area               7,311.5 um2       7,296.1 um2
Static drop VSS                  1.47%             1.46%
===============================  ================  ================


5 What stays open
=================

The insertion delay of ``iclk`` is 353.1 ps at TT, 3.1 ps over the 350 ps
of the pipes' trees, after three attempts, and stands in
``signoff/pending``. Sign-off's own ``clock_skew_ns`` figure reads 106 ps,
while the project's script, which judges the 80 ps target within each clock
without on-chip derates, reads 31.9 ps for ``iclk`` and 49.7 ps for
``eclk``. The share of the sign-off figure that comes from derates or from
pairs of registers on different clocks was not analysed.
