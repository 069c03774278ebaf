==================================
Global route of the macro columns
==================================

1. Run
======

Run route-2eb2aae took the sources of commit 2eb2aae from synthesis to
global route. Its floorplan stood the banks in two columns east of the
stagers and the spine: bank 0 of every destination at MY in one column
(pins east), bank 1 at R0 in the other (pins west), with a vertical channel
between them and destination d in the d-th band from the north. Placement
met setup at the slow corner (SS, 0.63 V, 100 C) with +36 ps.

2. Failure
==========

Global routing left the figures listed below, before and after its own
repair of slew, setup and hold. The router stops a run short of detailed
routing when setup misses by more than 20 ps.

+----------------------------------+---------------+---------------+
| Figure                           | Before repair | After repair  |
+==================================+===============+===============+
| Setup WNS at SS (ps)             | -666.0        | -363.4        |
+----------------------------------+---------------+---------------+
| Setup TNS at SS (ps)             | -89,818.0     | -10,103.7     |
+----------------------------------+---------------+---------------+
| Setup WNS at TT (ps)             | -141.0        | -18.1         |
+----------------------------------+---------------+---------------+
| Hold WNS, worst corner (ps)      | -25.7         | -62.9         |
+----------------------------------+---------------+---------------+
| Failing setup ends               | 653           | 157           |
+----------------------------------+---------------+---------------+
| Gcell edges over the adjusted    | 2,425 edges,  | 3,533 edges,  |
| capacity                         | 2,545 tracks  | 3,936 tracks  |
+----------------------------------+---------------+---------------+

The router's report read as follows.

.. code-block:: text

   10% of the die asks for more than detailed routing can fill, up to 144%
   near (57.0, 22.8) um.

The crowded edges lay along the bank-0 column at x = 55.1 to 63.5 um. A
count of the nets on the clock tree checkpoint showed 2,326 nets that had
to cross the line x = 55.3 um over that column. Over a macro only M5 to M7
are free, M6 is the only horizontal layer there, and the grid's straps take
part of it, which leaves 2,062 tracks across the column's 134.4 um. The
crossing nets are listed below by kind.

+--------------------------------------------------------------+-------+
| Nets across x = 55.3 um                                      | Count |
+==============================================================+=======+
| Crossbar outputs from the spine to the bank write registers  | 561   |
+--------------------------------------------------------------+-------+
| Repair buffers on those nets                                 | 307   |
+--------------------------------------------------------------+-------+
| Issued counts and their iclk capture registers               | 288   |
+--------------------------------------------------------------+-------+
| Clock leaf nets with channel sinks and buffers west of the   | ~260  |
| column                                                       |       |
+--------------------------------------------------------------+-------+
| Read pointer captures                                        | 63    |
+--------------------------------------------------------------+-------+
| Write mask ties placed west of the macros                    | 60    |
+--------------------------------------------------------------+-------+

3. Cause
========

Every net between the spine and a channel had to pass over or around the
bank-0 column, because the channel lay behind that wall of macros and
opened only at its north and south ends. Detours around the column made the
-666 ps, and repair buffers on the detours added to the crossing count.

4. Fix
======

The banks moved into two rows along the north and south core edges, so
that every channel opens into the core. The record "Macro rows, from
placement to the routed layout" gives the layout and its figures. The
figures before and after are listed below.

+---------------------------------+-----------------+----------------------+
| Figure                          | Macro columns   | Macro rows           |
|                                 | (route-2eb2aae) | (rows-a4adc7e)       |
+=================================+=================+======================+
| Setup WNS at SS after global    | -363.4          | +54.4                |
| route and repair (ps)           |                 |                      |
+---------------------------------+-----------------+----------------------+
| Gcell edges over the adjusted   | 3,533           | 0                    |
| capacity                        |                 |                      |
+---------------------------------+-----------------+----------------------+
| Nets over the macros            | 2,326 across    | 1,235 over all eight |
|                                 | one column line | macros               |
+---------------------------------+-----------------+----------------------+
| Router violations               | not routed      | 0                    |
+---------------------------------+-----------------+----------------------+

5. Not checked
==============

The column floorplan was not taken to detailed routing, so no router
violation count exists for it. The crossing count of the columns is a
count of nets across one line; the count of the rows is of routed nets
whose wires pass over a macro's inner area, 0.5 um in from its edges.
