..
   ============================================================================
   release_1_1_eco.rst  Clear-on-read counters as an ECO on release 1.0
   ============================================================================

=====================================
Release 1.1 ECO on the Release Layout
=====================================

Release 1.1 makes each ``COUNT[s][d]`` clear on read (Siquijor-HVX
Specification, section 12). The change was built as an ECO on the final
layout of release 1.0 (run signoff-9106a95, DEF sha256 750728fa), with the
patched register file synthesized apart and brought into the layout by
``make eco-final`` (Siquijor-HVX Specification, section 12.3). Three edits
were tried before one routed clean and met timing.

1 Full cone copy
================

The first edit copied the whole fan-in cone of every changed register input
from the patched netlist, down to registers and to nets that the layout
already has. The changed ends came out as expected: the 512 counter inputs,
the 16 counter leaf gates and the counters' root gate. But synthesis had
built the incrementers of the patched counters differently, so the copy
took 969 cells, removed 702 and rerouted 2,293 nets, among them the long
nets of the write data and address. The counters sit in a crowded part of
the south half, and the route failed there.

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 2293 nets left an overflow of 4220.
   ... 2% of the die asks for more than detailed routing can fill, up to 154%
       near (75.2, 44.5) um
   [WARNING DRT-9910] 18880 violations are left after 1 rounds
   slow  setup wns -583.0 ps (flow extraction)

2 One gate over the old next state
==================================

A counter's new next value is its old one with the read taken out, so most
changed ends need only one gate over the net that already drives them. The
cone edit therefore looks first for a single net of the patched netlist
that, through an AND or an OR with the old net, gives the new value, and
proves each candidate with an SMT solver before taking it. With the
synthesized netlist as it came, only 165 of the 529 ends found such a net
within four levels of logic, because synthesis had folded the read strobe
into wider gates, and the edit still took 852 cells. This edit was not laid
out.

The RTL patch then keeps each counter's read strobe and the common counter
read as nets (a keep attribute on ``register_read`` and ``count_read``).
513 ends found their gate, and only the 16 inputs of counter bit 0, whose
new value is the increment, took a copied cone of two cells.

.. code-block:: text

   changed ends     529
   ends rectified   513 (one gate over the old net)
   new cells        615   (515 AND2x2, 32 AO32x1, 17 OR2x2, ...)
   cells removed    16    (the old AO32x1 of each counter's bit 0)
   nets routed      1220

3 Repair of the new cells and locked neighbours
===============================================

The first route of that edit was clean, with no router marker, but missed
setup at SS by 81.8 ps on 16 ends. The read strobe of each counter drives
33 loads through the INVx1 that synthesis had given it for one load, at
293 ps of slew. The stage now repairs slew, load and setup on the new
cells alone, on placement estimates, with every released cell held. The
repair resized 277 new cells (260 of them to LVT), and setup at SS on the
flow's extraction came to +33.6 ps.

Sign-off's frozen check then failed its placement item on nine released
cells shifted by one site (hold6964 from 85.806 to 85.860 um, for one).
A probe between the stage's steps showed that the repair had moved them
while it made room for resized cells, although they were held. Every
released cell is now also locked through the repair and through detailed
routing, and the frozen placement then passed with only the 16 removed
cells listed as exceptions.

4 Result
========

The figures below come from the sign-off runs of the ECO layout that this
record names. Run eco-try2 was a partial run (--only of every check but the
function checks, power, IR and the record).

==========================  ====================  ====================
Figure                      Release 1.0           Release 1.1 ECO
                            (signoff-9106a95)     (eco-try2)
==========================  ====================  ====================
Cells added / removed       -                     615 / 16
Cells moved / resized       -                     0 / 0
Nets rerouted               -                     1,280
Setup, func SS              +71.4 ps              +40.8 ps
Hold, func FF               +6.9 ps               +6.9 ps
Hold, shift SS              +6.7 ps               +6.3 ps
Router markers, DRC         0, 0                  0, 0
==========================  ====================  ====================

The worst setup path moved from the egress ready input to a merge skid gate
(+71.4 ps) onto the counters, from bit 0 to bit 26 of counter 8 through the
incrementer and the new AND gate (+40.8 ps). The worst hold paths are the
release's own. The project's measurements on the ECO layout, with run
eco-try2's extraction, gave skew of 31.9 ps (``iclk``) and 49.8 ps
(``eclk``), port registers within 20.4 ps of their mean, insertion of 348.7
ps (``iclk``) and 348.6 ps (``eclk``) at TT, 5.21% hold cells and no SLVT.

On the start layout the flow's extraction gave +67.1 ps of setup at SS and
+7.6 ps of hold at FF, against +68.2 ps and +7.0 ps on sign-off's
extraction in the same session. Every decision of the ECO stage used the
flow's extraction.

Not checked in this record: the function checks, power, IR drop and the
record comparison, which the full sign-off run of release 1.1 covers, and
the timing effect of a different placement of the 615 cells.
