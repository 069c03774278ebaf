..
   ============================================================================
   insertion_trim.rst  Trim of the last insertion pad, failed
   ============================================================================

==============================
Trim of the last insertion pad
==============================


1 Cause
=======

The iclk tree of run rows-a4adc7e reaches its registers at 358.2 ps at TT,
8.2 ps over the 350 ps of the pipes' trees. The insertion pads ahead of the
root muxes are all one buffer (BUFx4, about 22 ps at TT), so the padding can
only land on a grid of that step. Four pads gave 355.3 ps at the tree stage
and three would have left about 333 ps, so the fourth was kept.


2 Fix tried
===========

The last pad of each clock took, in turn, each buffer of a list of nine
drives (BUFx2 to BUFx12f, RVT only), and kept the one that left the mean
nearest 350 ps. The delay of these cells in that place spans about 7 ps,
which turns the step of a whole pad into steps of about 1 ps. The tclk
branches were padded after this, as before. The change touched the tree
script and two build settings and ran on the sources of commit 1559c51
from the tree stage on, with 8 threads (run trim-1559c51).

The tree stage reported the lines below.

.. code-block:: text

   clock       before     after   pads  last pad
   iclk         266.9     349.6      4  BUFx2_ASAP7_75t_R
   eclk         282.6     349.8      3  BUFx8_ASAP7_75t_R


3 Result
========

The trim did what it was meant to do at the tree stage. The layout did not
route clean. The detailed router ended after 19 rounds with 9 markers,
against 0 for rows-a4adc7e. All nine lie at three M4 pins of bank 1 of
destinations 0 and 1, far from the root muxes and their pads. At each pin
a signal wire shorts to VDD and breaks the spacing and end-of-line rules. The router found that these markers sit at pins and supply
wires that it cannot move. Extraction then refused the layout for its three
shorts, both at the timing views of the final stage and in the project's
clock measurement.

The figures of both runs are compared below. Those of trim-1559c51 are the
flow's own, taken after detailed routing, since the extraction of the
final stage refused its layout. Its routed
insertion, skew and port spread were therefore never measured.

+--------------------------------------+-----------------+-----------------+
| Figure                               | rows-a4adc7e    | trim-1559c51    |
+======================================+=================+=================+
| iclk insertion, tree stage, TT (ps)  | 355.3           | 349.6           |
+--------------------------------------+-----------------+-----------------+
| eclk insertion, tree stage, TT (ps)  | 350.5           | 349.8           |
+--------------------------------------+-----------------+-----------------+
| iclk insertion, routed, TT (ps)      | 358.2           | not measured    |
+--------------------------------------+-----------------+-----------------+
| eclk insertion, routed, TT (ps)      | 350.3           | not measured    |
+--------------------------------------+-----------------+-----------------+
| Router markers                       | 0               | 9               |
+--------------------------------------+-----------------+-----------------+
| Setup WNS, func SS, routed (ps)      | +8.2 (sign-off) | +66.4 (flow)    |
+--------------------------------------+-----------------+-----------------+
| Hold WNS, func FF, routed (ps)       | +7.9 (sign-off) | +6.8 (flow)     |
+--------------------------------------+-----------------+-----------------+

The flow's figure of +66.4 ps leaves out the scan input bound that sets the
sign-off figure of +8.2 ps, so the two are not alike.


4 Decision
==========

The change was not kept. The pads lie in the core, far from the faulty
pins, so nothing ties the shorts to the trim. A different cell at the
roots alters every stage after them, and the router's pass at those pins
came out otherwise. Retrying with other cells until the router closes
would be a blind sweep, so it was not done. The pins of bank 1 whose wires
met VDD on M4 are a weakness of the layout that this run exposed.

The layout of rows-a4adc7e was rebuilt from the committed sources from the
tree stage on. Its router again left 0 markers, and sign-off's extraction
of the rebuilt layout differs from the earlier one only in its date line.
Sign-off's slack item gave +8.2 ps of setup and +7.9 ps of hold, and the
project's measurement on that extraction again reads 358.2 ps for iclk and
350.3 ps for eclk. The insertion of iclk stays open.


5 Not checked
=============

The sign-off subset was not run on trim-1559c51, since its layout could not
be extracted. Whether the trim would hold after routing is not known. The
cause of the three shorts at the bank pins was not traced further.
