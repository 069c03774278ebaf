===============================================
Macro rows, from placement to the routed layout
===============================================

1. Layout
=========

The banks stand in two rows along the north and south core edges, so that
every channel opens into the core (record "Global route of the macro
columns" gives the failure that led here). Each destination's pair is bank
0 at MY, its channel and bank 1 at R0. The north row holds destinations 1
and 0 from west to east, flush with the north core edge. The south row holds
destinations 2 and 3 above a strip for the south pins. The figures of the
final floorplan (run rows-7117b59) are listed below.

+-----------------------------------------+----------------------------------+
| Item                                    | Value                            |
+=========================================+==================================+
| Die                                     | 113.670 x 147.150 um             |
+-----------------------------------------+----------------------------------+
| Core                                    | 111.510 x 144.990 um, 1.300 tall |
|                                         | over wide                        |
+-----------------------------------------+----------------------------------+
| Utilization at the floorplan            | 53.7%                            |
+-----------------------------------------+----------------------------------+
| Utilization after placement, routed     | 55.2% with taps, 58.6% without   |
|                                         | (cells and macros over the core) |
+-----------------------------------------+----------------------------------+
| Channel, bank edge to bank edge         | 24.79 um (20.79 um of rows       |
|                                         | between the 2 um keep-outs)      |
+-----------------------------------------+----------------------------------+
| Channel cells, largest destination      | 411.5 um2 with the hold reserve, |
|                                         | 60% over the channel's rows      |
+-----------------------------------------+----------------------------------+
| East strip (egress registers)           | 7.78 um wide                     |
+-----------------------------------------+----------------------------------+
| South strip (south pins)                | 4.32 um tall                     |
+-----------------------------------------+----------------------------------+
| West end of the rows                    | 20.14 um                         |
+-----------------------------------------+----------------------------------+
| Core between the rows                   | 73.47 um tall                    |
+-----------------------------------------+----------------------------------+

Each channel region holds its destination's queue and merge (less the output
registers), the bank write registers and one write mask tie a pin. The
egress registers of pipe p stand in the east strip, in the quarter of the
east edge that holds the pipe's pins. Clock tree buffers whose loads all lie
in one region are held to it.

2. Runs on the way
==================

The runs that decided something are listed below. The two drafts ran from
the working sources ahead of commit 2d18b27 and kept no area figure.

+----------------+------------------------------------+--------------------------------+
| Run            | Finding                            | Fix                            |
+================+====================================+================================+
| rows-draft-1   | Routed with +41.8 ps at SS. The    | Pairs stand 0.54 um apart.     |
|                | router's last pass left 6 spacing  |                                |
|                | markers on M1 to M3 between the    |                                |
|                | obstructions of back-to-back       |                                |
|                | macros, which site rounding had    |                                |
|                | left 10 nm apart.                  |                                |
+----------------+------------------------------------+--------------------------------+
| rows-draft-2   | 848 markers after 5 rounds, all at | Each macro moves in x until    |
|                | the pins of the west pairs' bank   | its pin column lies midway     |
|                | 1 (shorts, spacing and end-of-line | between two M5 tracks; the     |
|                | rules on M4 to M6). Their pin      | pins are then reached along    |
|                | column lay on an M5 track, so the  | M4.                            |
|                | router dropped a via onto every    |                                |
|                | pin from that one track.           |                                |
+----------------+------------------------------------+--------------------------------+
| rows-2d18b27   | 0 markers; the sign-off subset     | None needed. The crossbar      |
|                | passed. 26 clock nets of channel   | stood in the channels          |
|                | sinks had their buffer outside the | (exclusive fan-in of the write |
|                | channel, most of them west of bank | registers, 1,035 gates).       |
|                | 0 of destination 1.                |                                |
+----------------+------------------------------------+--------------------------------+
| rows-1d814b7   | Tree buffers held to their sinks'  | Kept.                          |
|                | region: no channel leaf net keeps  |                                |
|                | its driver outside the channel or  |                                |
|                | its mouth.                         |                                |
+----------------+------------------------------------+--------------------------------+
| rows-031ef90   | Crossbar left in the spine (table  | Kept. Sign-off failed one      |
|                | below).                            | port buffer: setup repair had  |
|                |                                    | moved an OR gate onto          |
|                |                                    | in0_valid. Port nets are held  |
|                |                                    | from repair on (7117b59).      |
+----------------+------------------------------------+--------------------------------+
| rows-8f43cdf   | The iclk tree came to 363.6 ps at  | The last pad is taken back     |
|                | TT with a fifth insertion pad.     | when it overshoots more than   |
|                |                                    | it closed: 341.8 ps.           |
+----------------+------------------------------------+--------------------------------+

3. Crossbar placement
=====================

The crossbar was routed in both places, with all else equal (runs
rows-1d814b7 and rows-031ef90). Nets over a macro are routed nets whose wires
pass over its inner area, 0.5 um in from its edges. Mouth nets cross the
line 0.5 um into the core across a channel's open end.

+--------------------------------------+-----------------+-----------------+
| Figure                               | In the channels | In the spine    |
+======================================+=================+=================+
| Channel width, bank edge to bank edge| 26.46 um        | 24.79 um        |
+--------------------------------------+-----------------+-----------------+
| Setup WNS at SS, global route after  | +54.2           | +47.2           |
| repair (ps)                          |                 |                 |
+--------------------------------------+-----------------+-----------------+
| Setup WNS at SS, routed (ps)         | +55.6           | +66.8           |
+--------------------------------------+-----------------+-----------------+
| Nets over the macros, all eight      | 1,581           | 1,047           |
+--------------------------------------+-----------------+-----------------+
| Nets across the four channel mouths  | 1,988           | 1,738           |
+--------------------------------------+-----------------+-----------------+
| Signal wire (um)                     | 328,868         | 311,482         |
+--------------------------------------+-----------------+-----------------+

Unlike the columns, the rows give each destination its own channel, so a
stager head bit held for the crossbar in the channels has to reach all four
channels, where the spine sends each channel only its own 128 mux outputs.
The crossbar stays in the spine, as the specification places it.

4. Final layout
===============

The final run rows-7117b59 went from the floorplan to the final DEF, GDS and
netlist with the sources of commit 7117b59. Its global route left no gcell
edge over the capacity kept for the detailed router, and +42.2 ps of setup
at SS before its repair, +49.3 ps after. The routed wires pass over the
macros on 1,062 nets and cross the four channel mouths on 1,666. The
detailed router ended with 0 markers after 25 iterations. The ECO stage
found nothing to repair in either mode.

The sign-off run (slack, electrical, clocks, routing, placement, macros and
grid) passed every item. Its slack is listed below by mode and corner.

+------+--------+------------------+----------+------------------+
| Mode | Corner | Setup WNS (ps)   | TNS (ps) | Hold WNS (ps)    |
+======+========+==================+==========+==================+
| func | SS     | +57.5            | 0        | +31.2            |
+------+--------+------------------+----------+------------------+
| func | TT     | +199.2           | 0        | +18.2            |
+------+--------+------------------+----------+------------------+
| func | FF     | +262.3           | 0        | +10.2            |
+------+--------+------------------+----------+------------------+
| shift| SS     | +807.2           | 0        | +17.7            |
+------+--------+------------------+----------+------------------+
| shift| TT     | +853.4           | 0        | +10.2            |
+------+--------+------------------+----------+------------------+
| shift| FF     | +877.5           | 0        | +10.2            |
+------+--------+------------------+----------+------------------+

The project's own measurements on sign-off's extraction are listed below.

+---------------------------------------+-----------------------------------+
| Target                                | Measured                          |
+=======================================+===================================+
| Skew within iclk, 80 ps               | 28.6 ps (shift, SS)               |
+---------------------------------------+-----------------------------------+
| Skew within eclk, 80 ps               | 50.9 ps (func, SS)                |
+---------------------------------------+-----------------------------------+
| Insertion at TT, 350 ps               | iclk 340.7 ps, eclk 356.6 ps      |
+---------------------------------------+-----------------------------------+
| Port registers within 25 ps of their  | 24.7 ps worst (egress 1, func SS) |
| interface's mean                      |                                   |
+---------------------------------------+-----------------------------------+
| Hold cells under 8% of standard-cell  | 3,432 cells, 305.5 um2, 4.23%     |
| area                                  | (cross-domain 1.27%, macro pin    |
|                                       | 2.28%, scan 0.48%, other 0.20%)   |
+---------------------------------------+-----------------------------------+
| Router violations                     | 0                                 |
+---------------------------------------+-----------------------------------+
| SLVT share                            | 0%                                |
+---------------------------------------+-----------------------------------+

The flow took 1 min 38 s on 8 threads from the floorplan to the final
views (run rows-031ef90, whose stages are those of the final run), of which
detailed routing took about 20 s. The sign-off subset took 7 min 25 s.

5. Not checked
==============

The timing of paths through the macros rests on its typical-only model and
is an estimate. DRC, LVS, antenna, IR drop, power and equivalence of the
routed netlist were not run on this layout. The egress 1 port registers
stand 0.3 ps inside the 25 ps target at SS, the thinnest margin of the
layout. Two scan flops of stager 3 take scan_en from its port without a
buffer; sign-off's port-buffer check passes them, since scan_en is held
constant in both modes.
