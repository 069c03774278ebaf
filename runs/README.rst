====
Runs
====

1. Table of runs
================

Every run of the flow that reached a stage is listed below, named by the
commit of its sources and the settings it changed. Synthesis slack is the
synthesis tool's estimate of the layout at the slow corner (SS, 0.63 V,
100 C). Synthesis does not time hold and has no routing, so those columns
read n/a there. Area is standard-cell area without the eight bank macros
(2,201.5 um2 in all).

The flow-ci runs are the integration flow on a clean export, at the RTL
default depth of 28 for 3002d43 and of 32 from f29f605 on. Each went through
legal placement with scan stitched, proved the placed netlist equal to the
RTL, and passed the four checks of the early sign-off run. The run of
f29f605 also passed the floorplan and scan check, and its synthesis held
29,366 cells (5.0% LVT, no SLVT). Its slack is the placement's own timing at SS with ideal
clocks, and its area holds taps and repair buffers.

+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| Run             | Commit  | Stage      | WNS (ps) | TNS (ps) | Hold WNS | Overflow | DRC   | Area      |
|                 |         | reached    |          |          | (ps)     |          |       | (um2)     |
+=================+=========+============+==========+==========+==========+==========+=======+===========+
| synth-depth20   | 202231f | synthesis  | +4       | 0        | n/a      | n/a      | n/a   | 4,202.8   |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| synth-depth22   | 202231f | synthesis  | 0        | 0        | n/a      | n/a      | n/a   | 4,358.3   |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| synth-depth24   | 202231f | synthesis  | 0        | 0        | n/a      | n/a      | n/a   | 4,516.8   |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| synth-depth26   | 202231f | synthesis  | +1       | 0        | n/a      | n/a      | n/a   | 4,690.1   |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| synth-depth28   | 202231f | synthesis  | +2       | 0        | n/a      | n/a      | n/a   | 4,834.1   |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| synth-depth30   | 202231f | synthesis  | 0        | 0        | n/a      | n/a      | n/a   | 5,007.3   |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| synth-depth32   | 202231f | synthesis, | +2       | 0        | n/a      | n/a      | n/a   | 5,249.2   |
|                 |         | equivalence|          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| flow-ci-3002d43 | 3002d43 | placement, | +33.5    | 0        | n/a      | n/a      | n/a   | 6,231.5   |
|                 |         | equivalence|          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| synth-f29f605   | f29f605 | synthesis  | +5       | 0        | n/a      | n/a      | n/a   | 5,448.2   |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| flow-ci-f29f605 | f29f605 | placement, | +20.5    | 0        | n/a      | n/a      | n/a   | 6,716.5   |
|                 |         | equivalence|          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+

2. Records
==========

Each run that decided something has a short record, listed below by title.

+------------------------------------+------------------------------------------------+
| Record                             | Decision                                       |
+====================================+================================================+
| Stage depth and the synthesis size | staging depth 32, planned size 29,400 cells,   |
|                                    | LVT and RVT only, high effort, 5% derate       |
+------------------------------------+------------------------------------------------+
