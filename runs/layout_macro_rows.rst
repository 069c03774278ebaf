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
final floorplan (run rows-a4adc7e) are listed below.

+-----------------------------------------+----------------------------------+
| Item                                    | Value                            |
+=========================================+==================================+
| Die                                     | 113.184 x 146.610 um             |
+-----------------------------------------+----------------------------------+
| Core                                    | 111.024 x 144.450 um, 1.301 tall |
|                                         | over wide                        |
+-----------------------------------------+----------------------------------+
| Utilization at the floorplan            | 53.7%                            |
+-----------------------------------------+----------------------------------+
| Utilization after placement, routed     | 55.3% with taps, 59.6% without   |
|                                         | (cells and macros over the core) |
+-----------------------------------------+----------------------------------+
| Channel, bank edge to bank edge         | 24.73 um (20.73 um of rows       |
|                                         | between the 2 um keep-outs)      |
+-----------------------------------------+----------------------------------+
| Channel cells, largest destination      | 411.1 um2 with the hold reserve, |
|                                         | 60% over the channel's rows      |
+-----------------------------------------+----------------------------------+
| East strip (egress registers)           | 7.78 um wide                     |
+-----------------------------------------+----------------------------------+
| South strip (south pins)                | 4.32 um tall                     |
+-----------------------------------------+----------------------------------+
| West end of the rows                    | 19.76 um                         |
+-----------------------------------------+----------------------------------+
| Core between the rows                   | 72.93 um tall                    |
+-----------------------------------------+----------------------------------+

Each channel region holds its destination's queue and merge (less the output
registers), the bank write registers and one write mask tie a pin. The
egress registers of pipe p stand in the east strip, in the quarter of the
east edge that holds the pipe's pins. Clock tree buffers whose loads all lie
in one region are held to it.

2. Runs on the way
==================

The runs that decided something are listed below. The two drafts ran from
the working sources ahead of commit 2d18b27 and kept no area figure. The
runs up to rows-7117b59 placed the netlist synthesized before commit
3c678a8, which the floorplan took without waiting for synthesis.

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
| rows-7a6ab00   | Synthesized again from the present | The functional ECO runs after  |
|                | RTL (28,736 cells). Sign-off found | the shift ECO, whose setup     |
|                | -28.0 ps at SS on 3 scan input     | repair shortens them (a4adc7e).|
|                | paths: shift hold buffers had run  |                                |
|                | past the functional one-period     |                                |
|                | bound of the scan inputs.          |                                |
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

The final run rows-a4adc7e went from synthesis to the final DEF, GDS and
netlist with the sources of commit a4adc7e, and its placed netlist was
proved equal to the RTL. Its global route left no gcell edge over the
capacity kept for the detailed router, and +54.4 ps of setup at SS. The
routed wires pass over the macros on 1,235 nets and cross the four channel
mouths on 1,634. The detailed router ended with 0 markers. The shift ECO
mended 5 hold ends (-43.4 ps at FF after routing), and the functional ECO
took 3 scan input ends from -30.9 ps to +5.0 ps at SS.

The sign-off run (slack, electrical, clocks, routing, placement, macros and
grid) passed every item. Its slack is listed below by mode and corner.

+------+--------+------------------+----------+------------------+
| Mode | Corner | Setup WNS (ps)   | TNS (ps) | Hold WNS (ps)    |
+======+========+==================+==========+==================+
| func | SS     | +8.2             | 0        | +22.1            |
+------+--------+------------------+----------+------------------+
| func | TT     | +194.8           | 0        | +14.6            |
+------+--------+------------------+----------+------------------+
| func | FF     | +256.6           | 0        | +7.9             |
+------+--------+------------------+----------+------------------+
| shift| SS     | +823.4           | 0        | +22.1            |
+------+--------+------------------+----------+------------------+
| shift| TT     | +863.7           | 0        | +14.6            |
+------+--------+------------------+----------+------------------+
| shift| FF     | +886.5           | 0        | +7.9             |
+------+--------+------------------+----------+------------------+

The worst setup path at SS is the scan input path above (scan_in[14] to
the bridge's acknowledge synchronizer), bounded at one period in the
functional mode. The next paths in the report, from out1_ready to the skid
buffer's clock gate, have +72 ps.

The project's own measurements on sign-off's extraction are listed below.

+---------------------------------------+-----------------------------------+
| Target                                | Measured                          |
+=======================================+===================================+
| Skew within iclk, 80 ps               | 31.9 ps (func, SS)                |
+---------------------------------------+-----------------------------------+
| Skew within eclk, 80 ps               | 48.0 ps (func, SS)                |
+---------------------------------------+-----------------------------------+
| Insertion at TT, 350 ps               | iclk 358.2 ps, eclk 350.3 ps      |
+---------------------------------------+-----------------------------------+
| Port registers within 25 ps of their  | 20.4 ps worst (ingress 1, func    |
| interface's mean                      | SS)                               |
+---------------------------------------+-----------------------------------+
| Hold cells under 8% of standard-cell  | 4,706 cells, 399.8 um2, 5.47%     |
| area                                  | (cross-domain 1.15%, macro pin    |
|                                       | 3.32%, scan 0.56%, other 0.43%)   |
+---------------------------------------+-----------------------------------+
| Router violations                     | 0                                 |
+---------------------------------------+-----------------------------------+
| SLVT share                            | 0%                                |
+---------------------------------------+-----------------------------------+

The flow took 2 min 8 s on 8 threads from the floorplan to the final views
(run rows-7a6ab00, whose stages are those of the final run but for the ECO
order), of which detailed routing took about 20 s. The sign-off subset took
8 min 44 s.

5. Not checked
==============

The timing of paths through the macros rests on its typical-only model and
is an estimate. DRC, LVS, antenna, IR drop, power and equivalence of the
routed netlist were not run on this layout. The scan input path of chain 14
keeps only 8.2 ps at SS in the functional mode, the thinnest margin of the
layout. Four scan flops of the register bridge take scan_en from its port,
and the rclk root mux takes test_mode, without a buffer; sign-off's
port-buffer check passes them, since both ports are held constant in each
mode.
