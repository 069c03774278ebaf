..
   ============================================================================
   insertion_routed_trim.rst  Insertion pad trim on the routed layout
   ============================================================================

=======================================
Insertion pad trim on the routed layout
=======================================


1 Cause
=======

Three attempts set the insertion pads at the tree stage and relied on a
forecast of the routed tree. The routed ``iclk`` tree of run
signoff-3a778df came 3.5 ps above the tree stage's figure and read 353.1 ps
at TT, against 350 ps. ``eclk`` read 349.0 ps. The tree stage times the
pads on the placement estimate, so no setting at that stage can know the
routed offset exactly.


2 Fix
=====

A stage after detailed routing (``flow/insertion.tcl``, ``make insertion``)
trims the pads on the routed wires. It extracts the layout, measures each
clock as the project's clock measurement does (mean late rising arrival
over the clock's flops at TT, without derates), and tries every pad of the
clock in each of the nine buffer sizes of the trim list. The swap whose
forecast lands nearest below 350 ps, and not below 328 ps, is kept. Only
the swapped pads move in legalization, and their nets are routed again
incrementally. The stage then extracts and measures anew, up to three
rounds. The ECO stages come after it, so that any path which the moved
arrival costs is repaired.

The stage measures on the flow's own extraction. On the same layout it read
354.3 ps for ``iclk`` and 350.6 ps for ``eclk``, against 353.1 ps and 349.0 ps
on sign-off's extraction, which carries about 20% less wire capacitance
(the pad nets hold 5.5e-05 pF at sign-off against 7.1e-05 pF here). A tree
that the stage puts at or below 350 ps thus lies below it at sign-off. The
lower bound of 328 ps is derived in the specification, section 2.4.

The stage ran on the sources of commit 53dd2a2 with 8 threads (run
routed-trim-53dd2a2). The layout up to routing was rebuilt with the die and
core taken as inputs, and its routed DEF was identical, byte for byte, to
the one of run signoff-3a778df. The stage reported the lines below.

.. code-block:: text

   round  clock     measured  forecast  swaps
   1      iclk         354.3     349.4  iclk_insertion_pad3421 BUFx4_ASAP7_75t_R>BUFx12f_ASAP7_75t_R
   1      eclk         350.6     349.6  eclk_insertion_pad3426 BUFx4_ASAP7_75t_R>BUFx8_ASAP7_75t_R

   router markers left: 0
   wiring faults: 0
   2      iclk         349.7     349.7  none
   2      eclk         349.9     349.9  none


3 Result
========

The sign-off subset (slack, electrical and clocks) passed on the finished
layout, and the project's clock measurement on sign-off's extraction gave
the figures below.

+--------------------------------------+-----------------+---------------------+
| Figure                               | signoff-3a778df | routed-trim-53dd2a2 |
+======================================+=================+=====================+
| iclk insertion, routed, TT (ps)      | 353.1           | 348.5               |
+--------------------------------------+-----------------+---------------------+
| eclk insertion, routed, TT (ps)      | 349.0           | 348.1               |
+--------------------------------------+-----------------+---------------------+
| Skew, iclk and eclk, worst (ps)      | 31.9, 49.7      | 31.9, 49.7          |
+--------------------------------------+-----------------+---------------------+
| Port registers, worst (ps)           | 20.4            | 20.4                |
+--------------------------------------+-----------------+---------------------+
| Setup WNS, sign-off (ps)             | +71.2           | +71.4               |
+--------------------------------------+-----------------+---------------------+
| Hold WNS, sign-off (ps)              | +6.7            | +6.7                |
+--------------------------------------+-----------------+---------------------+
| Router markers                       | 0               | 0                   |
+--------------------------------------+-----------------+---------------------+

Both clocks lie between 328 ps and 350 ps, and the ECO stages found no path
to mend. The forecast of the first round missed the measured ``iclk`` figure
by 0.3 ps, since the swapped pad's new wires are not in it.


4 Not checked
=============

The figures of section 3 come from the sign-off subset. The full sign-off
run of this layout is recorded in the table of runs. The offset between the
two extractions was read on this one layout only, and its cause in
sign-off's extraction was not traced.
