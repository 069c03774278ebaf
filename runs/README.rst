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

The route and rows runs took the layout past placement. The failed global
route shows its figures after the router's own repair, with the tracks over
the capacity kept for the detailed router as its overflow. The two rows
drafts ran from working sources ahead of 2d18b27 and show the flow's own
extracted timing. The runs from 2d18b27 on show sign-off's timing (slowest
setup and least hold over both modes and all corners) and area, except
rows-8f43cdf, which had no sign-off run, and trim-1559c51 and its rerun
trim-rerun, which show the flow's own extracted timing because their layouts
could not be extracted for sign-off. The sign-off subset is slack,
electrical, clocks, routing, placement, macros and grid. DRC is the count of
router markers. The runs up to rows-7117b59 placed the netlist synthesized
before commit 3c678a8 (29,366 cells), because the floorplan did not yet
wait for synthesis. From rows-7a6ab00 on, the netlist is synthesized from
the RTL of its commit (28,736 cells). The runs named signoff and a commit
from 5d5ddc9 on are clean rebuilds in a fresh checkout with an empty build
folder, by ``make signoff`` with ``--record`` and then the release run of
the sign-off command. Run signoff-9106a95 is the first sign-off of release
1.0. Run signoff-d5e43b0 signed off releases 1.0 and 1.1 from one clean
rebuild, and its row gives release 1.1's slack and area. Run
signoff-2fa237e signed off releases 1.0, 1.1 and 1.2 from one clean
rebuild, and its row gives release 1.2's slack and area. Run
signoff-16b0337 signed off releases 1.0 to 1.3 from one clean rebuild, and
its row gives release 1.3's slack and area.
The eco runs are release 1.1, an ECO on that layout, with the flow's own
extracted timing for the failed cone copy and sign-off's for the others.
Their overflow is that of the incremental global route before its own
rerouting passes. The metal runs are release 1.3, a change in the metal layers of the
release 1.2 layout, with sign-off's timing. The three trials ran from the
working tree ahead of commit 74558af, and their layouts and logs were not
kept, so only the figures that the sign-off command printed stand. Run
metal-74558af passed every check but the record, which needs a row from a
run with ``--record``. Their incremental global
route printed no overflow figure, so that column reads n/a.
The fast runs are release 2.0, the 1.25 GHz grade, built anew from
release 1.3's sources (record "Release 2.0, the 1.25 GHz Grade"). The
trials show the flow's own timing at SS on global-route estimates or on
its extraction of the routed layout, and the hvx_fast passes show
sign-off's, with the area of sign-off's standard cells. Run
signoff-ae65749 signed off releases 1.0 to 2.0 from one clean rebuild, and
its row gives release 2.0's slack and area.
The fast-idle runs are release 2.1, the grade's idle power, built anew
from release 2.0's sources (record "Release 2.1, Idle Power of the
Grade"), with the same columns. Trial 3 ran in a separate checkout of the
working tree that became commits 5022b88 to a46f91a, and its layout is the
one that run signoff-ba7109b rebuilt.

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
| route-2eb2aae   | 2eb2aae | global     | -363.4   | -10,103.7| -62.9    | 3,936    | n/a   | 7,315.6   |
|                 |         | route,     |          |          |          | tracks   |       |           |
|                 |         | failed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-draft-1    | before  | detailed   | +41.8    | 0        | +11.2    | 0        | 6     | not kept  |
|                 | 2d18b27 | route      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-draft-2    | before  | detailed   | +58.9    | 0        | +10.1    | 0        | 848   | not kept  |
|                 | 2d18b27 | route      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-2d18b27    | 2d18b27 | final,     | +41.1    | 0        | +9.4     | 0        | 0     | 7,404.2   |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-1d814b7    | 1d814b7 | final,     | +59.9    | 0        | +10.9    | 0        | 0     | 7,426.0   |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-031ef90    | 031ef90 | final,     | +71.7    | 0        | +10.1    | 0        | 0     | 7,251.5   |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset     |          |          |          |          |       |           |
|                 |         | failed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-8f43cdf    | 8f43cdf | final      | +66.2    | 0        | +7.9     | 0        | 0     | not kept  |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-7117b59    | 7117b59 | final,     | +57.5    | 0        | +10.2    | 0        | 0     | 7,226.2   |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-7a6ab00    | 7a6ab00 | final,     | -28.0    | -49.1    | +7.9     | 0        | 0     | 7,311.8   |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset     |          |          |          |          |       |           |
|                 |         | failed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| rows-a4adc7e    | a4adc7e | final,     | +8.2     | 0        | +7.9     | 0        | 0     | 7,311.5   |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-a4adc7e | a4adc7e | full       | +8.2     | 0        | +7.9     | 0        | 0     | 7,311.5   |
|                 |         | sign-off,  |          |          |          |          |       |           |
|                 |         | record     |          |          |          |          |       |           |
|                 |         | failed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-a4adc7e | a4adc7e | full       | +8.2     | 0        | +7.9     | 0        | 0     | 7,311.5   |
| -record         |         | sign-off,  |          |          |          |          |       |           |
|                 |         | PASS       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| trim-1559c51    | 1559c51 | detailed   | +66.4    | 0        | +6.8     | not kept | 9     | not kept  |
|                 | and the | route,     |          |          |          |          |       |           |
|                 | trim    | failed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| trim-rerun      | 8631365 | detailed   | +66.4    | 0        | +6.8     | 0        | 9     | not kept  |
|                 | without | route,     |          |          |          |          |       |           |
|                 | its     | failed     |          |          |          |          |       |           |
|                 | floor-  |            |          |          |          |          |       |           |
|                 | plan    |            |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| trim-8631365    | 8631365 | final,     | +71.2    | 0        | +6.7     | 0        | 0     | 7,296.1   |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-3a778df | 8631365 | full       | +71.2    | 0        | +6.7     | 0        | 0     | 7,296.1   |
|                 |         | sign-off,  |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | recorded   |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| routed-trim-    | 53dd2a2 | final,     | +71.4    | 0        | +6.7     | 0        | 0     | 7,296.4   |
| 53dd2a2         |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-5d5ddc9 | 5d5ddc9 | clean      | +71.4    | 0        | +6.7     | 0        | 0     | 7,296.4   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | full       |          |          |          |          |       |           |
|                 |         | sign-off,  |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | PASS       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-3024df7 | 3024df7 | clean      | +71.4    | 0        | +6.7     | 0        | 0     | 7,296.4   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | full       |          |          |          |          |       |           |
|                 |         | sign-off,  |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | stopped    |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-9106a95 | 9106a95 | clean      | +71.4    | 0        | +6.7     | 0        | 0     | 7,296.4   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | full       |          |          |          |          |       |           |
|                 |         | sign-off,  |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | recorded,  |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | PASS       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| eco-cone-copy   | before  | ECO        | -583.0   | -71,024.1| +7.6     | 4,220    | 18,880| not kept  |
|                 | 9b128e3 | detailed   |          |          |          | tracks   |       |           |
|                 |         | route,     |          |          |          |          |       |           |
|                 |         | failed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| eco-try1        | 9b128e3 | ECO final, | +42.7    | 0        | +6.9     | 13       | 0     | not kept  |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | subset,    |          |          |          |          |       |           |
|                 |         | frozen     |          |          |          |          |       |           |
|                 |         | failed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| eco-try2        | 3d07be3 | ECO final, | +40.8    | 0        | +6.3     | 13       | 0     | 7,347.8   |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | without    |          |          |          |          |       |           |
|                 |         | function   |          |          |          |          |       |           |
|                 |         | checks     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-7501a4f | 7501a4f | clean      | +40.8    | 0        | +6.3     | 0        | 0     | 7,347.8   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | 1.0 PASS,  |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | 1.1 FAIL   |          |          |          |          |       |           |
|                 |         | on bench   |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-eco-    | 5256a0c | release    | +40.8    | 0        | +6.3     | 0        | 0     | 7,347.8   |
| 5256a0c         |         | 1.1 full   |          |          |          |          |       |           |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | in the     |          |          |          |          |       |           |
|                 |         | build of   |          |          |          |          |       |           |
|                 |         | 7501a4f,   |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | recorded   |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| spare-try1      | 5846b60 | spares     | +40.1    | 0        | +6.5     | n/a      | n/a   | not kept  |
|                 |         | final,     |          |          |          |          |       |           |
|                 |         | sign-off   |          |          |          |          |       |           |
|                 |         | stopped    |          |          |          |          |       |           |
|                 |         | after      |          |          |          |          |       |           |
|                 |         | slack      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| spare-072f93d   | 072f93d | spares     | +40.8    | 0        | +6.4     | n/a      | 0     | 7,494.1   |
|                 |         | final,     |          |          |          |          |       |           |
|                 |         | full       |          |          |          |          |       |           |
|                 |         | sign-off,  |          |          |          |          |       |           |
|                 |         | FAIL on    |          |          |          |          |       |           |
|                 |         | rerouted   |          |          |          |          |       |           |
|                 |         | nets       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-spare-  | adfaaf1 | release    | +40.8    | 0        | +6.4     | n/a      | 0     | 7,494.1   |
| adfaaf1         |         | 1.2 full   |          |          |          |          |       |           |
|                 |         | sign-off,  |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | recorded   |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-d5e43b0 | d5e43b0 | clean      | +40.8    | 0        | +6.3     | 0        | 0     | 7,347.8   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | releases   |          |          |          |          |       |           |
|                 |         | 1.0 and    |          |          |          |          |       |           |
|                 |         | 1.1 PASS,  |          |          |          |          |       |           |
|                 |         | recorded,  |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | views      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-2fa237e | 2fa237e | clean      | +40.8    | 0        | +6.4     | n/a      | 0     | 7,494.1   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | releases   |          |          |          |          |       |           |
|                 |         | 1.0, 1.1,  |          |          |          |          |       |           |
|                 |         | 1.2 PASS,  |          |          |          |          |       |           |
|                 |         | recorded,  |          |          |          |          |       |           |
|                 |         | 1.2        |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | views      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| metal-trial-1   | working | metal ECO, | -324     | not kept | not kept | n/a      | n/a   | 7,494.1   |
|                 |         | setup      |          |          |          |          |       |           |
|                 |         | missed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| metal-trial-2   | working | metal ECO, | -92.7    | not kept | not kept | n/a      | n/a   | 7,494.1   |
|                 |         | setup      |          |          |          |          |       |           |
|                 |         | missed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| metal-trial-3   | working | metal ECO, | -24.5    | -24.5    | not kept | n/a      | 0     | 7,494.1   |
|                 |         | setup      |          |          |          |          |       |           |
|                 |         | missed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| metal-74558af   | 74558af | metal ECO, | +40.7    | 0        | +6.7     | n/a      | 0     | 7,494.1   |
|                 |         | all checks |          |          |          |          |       |           |
|                 |         | PASS but   |          |          |          |          |       |           |
|                 |         | record     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-16b0337 | 16b0337 | clean      | +40.7    | 0        | +6.7     | n/a      | 0     | 7,494.1   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | releases   |          |          |          |          |       |           |
|                 |         | 1.0 to 1.3 |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | recorded,  |          |          |          |          |       |           |
|                 |         | 1.3        |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | views      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-1    | 08b2659 | grade,     | -70.4    | -282.1   | +8.9     | 0        | n/a   | not kept  |
|                 |         | global     |          |          |          |          |       |           |
|                 |         | route,     |          |          |          |          |       |           |
|                 |         | setup      |          |          |          |          |       |           |
|                 |         | missed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-2    | working | grade,     | -261.0   | -1,181.1 | +9.4     | 0        | 0     | not kept  |
|                 |         | routed     |          |          |          |          |       |           |
|                 |         | ECO, scan- |          |          |          |          |       |           |
|                 |         | in bound   |          |          |          |          |       |           |
|                 |         | missed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-3    | working | grade,     | -33.0    | -3,232.5 | +8.8     | 0        | n/a   | not kept  |
|                 |         | global     |          |          |          |          |       |           |
|                 |         | route,     |          |          |          |          |       |           |
|                 |         | setup      |          |          |          |          |       |           |
|                 |         | missed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-4    | working | grade,     | -23.4    | -41.1    | +9.7     | 0        | n/a   | not kept  |
|                 |         | global     |          |          |          |          |       |           |
|                 |         | route,     |          |          |          |          |       |           |
|                 |         | setup      |          |          |          |          |       |           |
|                 |         | missed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-5    | c73b344 | grade,     | -12.6    | -13.9    | +9.9     | 0        | 0     | not kept  |
|                 |         | final      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| hvx_fast_pass1  | c73b344 | grade,     | -21.6    | -552.9   | +9.8     | n/a      | 0     | 7,528.5   |
|                 |         | full sign- |          |          |          |          |       |           |
|                 |         | off before |          |          |          |          |       |           |
|                 |         | spares,    |          |          |          |          |       |           |
|                 |         | FAIL       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-6    | working | grade,     | -9.5     | -119.1   | +8.3     | 0        | 0     | not kept  |
|                 |         | final      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| hvx_fast_pass2  | a1062d6 | grade,     | +7.2     | 0        | +11.1    | n/a      | 0     | 7,252.3   |
|                 |         | full sign- |          |          |          |          |       |           |
|                 |         | off before |          |          |          |          |       |           |
|                 |         | spares,    |          |          |          |          |       |           |
|                 |         | FAIL on    |          |          |          |          |       |           |
|                 |         | slew       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| hvx_fast_pass3  | b398612 | grade,     | +8.9     | 0        | +7.3     | n/a      | 0     | 7,619.6   |
|                 |         | full sign- |          |          |          |          |       |           |
|                 |         | off with   |          |          |          |          |       |           |
|                 |         | spares,    |          |          |          |          |       |           |
|                 |         | FAIL on    |          |          |          |          |       |           |
|                 |         | record     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-7    | a1062d6 | grade,     | +2.7     | 0        | +11.0    | 0        | 0     | not kept  |
|                 |         | final      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-8    | working | grade,     | +1.8     | 0        | +10.8    | 0        | 0     | not kept  |
|                 |         | final      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-trial-9    | b398612 | grade,     | +3.6     | 0        | +9.9     | 0        | 0     | not kept  |
|                 |         | final      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| hvx_fast_pass4  | 7bd82fe | grade,     | +6.3     | 0        | +5.2     | n/a      | 0     | 7,605.9   |
|                 |         | full sign- |          |          |          |          |       |           |
|                 |         | off with   |          |          |          |          |       |           |
|                 |         | spares,    |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | recorded   |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| hvx_fast_pass5  | 5731b21 | grade,     | met      | 0        | met      | n/a      | n/a   | not kept  |
|                 |         | slack,     |          |          |          |          |       |           |
|                 |         | electrical |          |          |          |          |       |           |
|                 |         | and clocks |          |          |          |          |       |           |
|                 |         | with       |          |          |          |          |       |           |
|                 |         | spares,    |          |          |          |          |       |           |
|                 |         | PASS       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-ae65749 | ae65749 | clean      | +7.0     | 0        | +5.1     | n/a      | 0     | 7,606.2   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | releases   |          |          |          |          |       |           |
|                 |         | 1.0 to 2.0 |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | recorded,  |          |          |          |          |       |           |
|                 |         | 2.0        |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | views      |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-idle-      | 90976f9 | 2.1,       | -45.6    | -6,440.0 | +11.2    | 0        | n/a   | not kept  |
| trial-1         |         | global     |          |          |          |          |       |           |
|                 |         | route,     |          |          |          |          |       |           |
|                 |         | setup      |          |          |          |          |       |           |
|                 |         | missed     |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-idle-      | working | 2.1,       | -5.7     | -11.5    | +9.3     | 0        | 0     | not kept  |
| trial-2         |         | routed ECO |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| hvx_fast_idle\_ | 739dea7 | 2.1, sign- | -6.7     | -171.7   | +9.8     | n/a      | 0     | not kept  |
| pass1           |         | off with   |          |          |          |          |       |           |
|                 |         | spares,    |          |          |          |          |       |           |
|                 |         | slack and  |          |          |          |          |       |           |
|                 |         | electrical |          |          |          |          |       |           |
|                 |         | FAIL       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| fast-idle-      | working | 2.1, full  | +6.6     | 0        | +7.4     | n/a      | 0     | 7,530.6   |
| trial-3         |         | sign-off   |          |          |          |          |       |           |
|                 |         | with       |          |          |          |          |       |           |
|                 |         | spares,    |          |          |          |          |       |           |
|                 |         | all but    |          |          |          |          |       |           |
|                 |         | the record |          |          |          |          |       |           |
|                 |         | PASS       |          |          |          |          |       |           |
+-----------------+---------+------------+----------+----------+----------+----------+-------+-----------+
| signoff-ba7109b | ba7109b | clean      | +6.6     | 0        | +7.4     | n/a      | 0     | 7,530.6   |
|                 |         | rebuild,   |          |          |          |          |       |           |
|                 |         | releases   |          |          |          |          |       |           |
|                 |         | 1.0 to 2.1 |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | recorded,  |          |          |          |          |       |           |
|                 |         | 2.1        |          |          |          |          |       |           |
|                 |         | release    |          |          |          |          |       |           |
|                 |         | PASS,      |          |          |          |          |       |           |
|                 |         | views      |          |          |          |          |       |           |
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
| Global route of the macro columns  | banks move from two columns into a north and a |
|                                    | south row, channels open into the core         |
+------------------------------------+------------------------------------------------+
| Macro rows, from placement to the  | pairs back to back 0.54 um apart, pins midway  |
| routed layout                      | between M5 tracks, tree buffers held to their  |
|                                    | region, crossbar in the spine, port nets held  |
|                                    | from repair on, functional ECO last            |
+------------------------------------+------------------------------------------------+
| Sign-off of the macro rows layout  | the rows layout passes sign-off, last in run   |
|                                    | signoff-3a778df; iclk insertion stays open at  |
|                                    | 353.1 ps                                       |
+------------------------------------+------------------------------------------------+
| Trim of the last insertion pad     | not kept, since the layout left 9 router       |
|                                    | markers, and iclk insertion stays at 358.2 ps  |
+------------------------------------+------------------------------------------------+
| Insertion pad trim on the routed   | the pads are trimmed after routing, and iclk   |
| layout                             | reads 348.5 ps and eclk 348.1 ps at TT in run  |
|                                    | routed-trim-53dd2a2                            |
+------------------------------------+------------------------------------------------+
| Sign-off's skew figure and skew by | sign-off's 106 ps lies within tclk in shift    |
| pin pair                           | mode, not within iclk or eclk, whose skew by   |
|                                    | the target's definition is 31.9 and 49.7 ps in |
|                                    | run signoff-3a778df; the macro clock offset is |
|                                    | kept                                           |
+------------------------------------+------------------------------------------------+
| Power figures of sign-off and of   | sign-off averages the whole run and adds 1.5   |
| the ratio                          | mW to each macro; the ratio takes the same     |
|                                    | workload run, windowed, standard cells only    |
+------------------------------------+------------------------------------------------+
| Hand-off constraints of both modes | self-contained SDC per mode with a reference   |
|                                    | register per corner, equal to sign-off's slack |
|                                    | in OpenSTA                                     |
+------------------------------------+------------------------------------------------+
| Clean rebuild and sign-off of      | SIGNOFF PASS from a clean checkout of commit   |
| release 1.0                        | 9106a95, with and without the release bars     |
+------------------------------------+------------------------------------------------+
| Bank pin access and the last       | the M5 track over each bank's pin edge is      |
| insertion pad                      | blocked and the last pad is sized, so the      |
|                                    | router leaves 0 markers and iclk insertion     |
|                                    | reads 353.1 ps                                 |
+------------------------------------+------------------------------------------------+
| Testbench cases for the seed 3     | mutants 14 and 24 are caught by new order and  |
| mutants                            | limits cases and 97 by the head count of the   |
|                                    | clock gate check; seed 3 gives 28 of 30 and 18 |
|                                    | of 20, and tclk is stopped in the power runs   |
+------------------------------------+------------------------------------------------+
| Release 1.1 ECO on the release     | each changed counter input takes one gate over |
| layout                             | its old next state with the kept read strobe,  |
|                                    | 615 cells and 1,220 nets, released cells       |
|                                    | locked; setup +40.8 ps at SS in run eco-try2   |
+------------------------------------+------------------------------------------------+
| Release 1.3 Metal ECO on Release   | the flags take 35 spares in 8 groups, and the  |
| 1.2                                | root gate term is the bridge's pending flag    |
|                                    | through the gate's test input, without the     |
|                                    | reset term; 70 nets rerouted, setup +43.5 ps   |
|                                    | on the new paths                               |
+------------------------------------+------------------------------------------------+
| Release 1.2 Spare Cells on Release | spares in a unit region join its group, spare  |
| 1.1                                | flops sit on leaves of a unit's root gate,     |
|                                    | flops count in their group's reach, and the    |
|                                    | rerouted nets get 20%; SIGNOFF PASS in run     |
|                                    | signoff-spare-adfaaf1                          |
+------------------------------------+------------------------------------------------+
| Release 2.0, the 1.25 GHz Grade    | out_ready and in_valid move from gate enables  |
|                                    | into their registers' load selects, synthesis  |
|                                    | takes no tree credit at the ports, the scan    |
|                                    | ports are bounded by two periods, the test     |
|                                    | trees are held and the pads aim at 354 ps      |
+------------------------------------+------------------------------------------------+
| Release 2.1, Idle Power of the     | two word gates a stager behind in_valid, the   |
| Grade                              | repair spends 10% of area for 1% of the        |
|                                    | period, release 2.0's root mux cells are held, |
|                                    | the test trees are repaired after the tree and |
|                                    | one spare leaf may pass its largest fanout     |
+------------------------------------+------------------------------------------------+
