==================================
Stage depth and the synthesis size
==================================

1. Question
===========

The architecture sets the staging depth once, after the first synthesis, to
the value in 20 to 32 whose cell count comes nearest the planned 48,000
cells. If no value comes within 10% (43,200 to 52,800 cells), the planned
size is corrected in the specification, and the function is neither padded
nor cut.

2. Runs
=======

Every figure below comes from synthesis of commit 202231f, exported clean
from the repository, with the depth given as a parameter of the top. The
settings are those of that commit: slow-corner Liberty (SS, 0.63 V, 100 C)
of the LVT and RVT flavours, high effort, 5% of layout derate above the
constraints, FAx1 barred, registers kept by name and polarity, and the
functional constraints. Slack is the synthesis tool's estimate of the layout
(wires, clock tree, port buffers). Counts are standard cells, without the
eight bank macros (2,201.5 um2 in all).

3. Cell count by depth
======================

The counts by depth are listed below. Buffers, inverters and ties are also
counted apart, as the sign-off size check leaves them out.

+-------+----------+-----------+------------+------------+-------------+-----------+
| Depth | Cells    | Flip-flops| Buffers,   | Other      | Std-cell    | Slack     |
|       |          |           | inverters, | cells      | area (um2)  | (ps)      |
|       |          |           | ties       |            |             |           |
+=======+==========+===========+============+============+=============+===========+
| 20    | 23,171   | 9,191     | 3,370      | 19,801     | 4,202.8     | +4        |
+-------+----------+-----------+------------+------------+-------------+-----------+
| 22    | 23,857   | 9,639     | 3,326      | 20,531     | 4,358.3     | 0         |
+-------+----------+-----------+------------+------------+-------------+-----------+
| 24    | 24,385   | 10,087    | 3,338      | 21,047     | 4,516.8     | 0         |
+-------+----------+-----------+------------+------------+-------------+-----------+
| 26    | 24,942   | 10,535    | 3,223      | 21,719     | 4,690.1     | +1        |
+-------+----------+-----------+------------+------------+-------------+-----------+
| 28    | 25,454   | 10,983    | 3,195      | 22,259     | 4,834.1     | +2        |
+-------+----------+-----------+------------+------------+-------------+-----------+
| 30    | 26,247   | 11,431    | 3,153      | 23,094     | 5,007.3     | 0         |
+-------+----------+-----------+------------+------------+-------------+-----------+
| 32    | 27,968   | 11,879    | 3,491      | 24,477     | 5,249.2     | +2        |
+-------+----------+-----------+------------+------------+-------------+-----------+

Each entry adds 224 flip-flops over the four stagers and 290 to 400 cells
in all. The stagers, allocator, merges and register file together stay far
below the plan, so the count cannot reach 48,000 anywhere in the legal
range.

4. Decision
===========

No depth comes within 10% of 48,000. The nearest is 32, with 27,968 cells,
41.7% below the plan. The depth is therefore set to 32, and the planned size
of the specification becomes about 29,400 cells, the count of the later RTL
at this depth (29,366 cells at commit f29f605). Nothing is padded or cut. Depth
32 also gives the stager FIFO a power-of-two pointer range with one unused
code (31 entries besides the registered head), which the equivalence section
below comes back to.

5. Cells by unit
================

The counts by unit at the first synthesis (depth 28, the RTL default) and at
the chosen depth are listed below.

+------------------------------+----------------+---------+---------+----------+----------+
| Unit                         | Module         | Cells   | Cells   | Area     | Area     |
|                              |                | at 28   | at 32   | at 28    | at 32    |
|                              |                |         |         | (um2)    | (um2)    |
+==============================+================+=========+=========+==========+==========+
| Stagers (4)                  | hvx_stager     | 12,442  | 15,200  | 2,708.1  | 3,162.6  |
+------------------------------+----------------+---------+---------+----------+----------+
| Allocator and crossbar       | hvx_allocator  | 2,608   | 2,244   | 418.3    | 392.5    |
+------------------------------+----------------+---------+---------+----------+----------+
| Destination queues (4)       | hvx_dest_queue | 1,632   | 1,546   | 211.1    | 200.4    |
+------------------------------+----------------+---------+---------+----------+----------+
| Egress merges (4)            | hvx_merge      | 4,695   | 4,677   | 938.6    | 928.3    |
+------------------------------+----------------+---------+---------+----------+----------+
| Register file                | hvx_regs       | 2,288   | 2,340   | 371.4    | 370.5    |
+------------------------------+----------------+---------+---------+----------+----------+
| Register bridge              | hvx_reg_bridge | 785     | 815     | 123.3    | 125.2    |
+------------------------------+----------------+---------+---------+----------+----------+
| Clock muxes and reset        | wrappers       | 18      | 18      | 3.1      | 3.1      |
| synchronisers                |                |         |         |          |          |
+------------------------------+----------------+---------+---------+----------+----------+
| Top level                    | hvx            | 986     | 1,128   | 60.2     | 66.7     |
+------------------------------+----------------+---------+---------+----------+----------+
| Total                        |                | 25,454  | 27,968  | 4,834.1  | 5,249.2  |
+------------------------------+----------------+---------+---------+----------+----------+

At depth 32 each stager holds 3,800 cells, of which 1,928 are flip-flops.
Top-level cells are mostly inverters on register outputs that cross unit
borders, which the flat optimisation leaves at the top.

6. Settings
===========

The synthesis settings were compared at depth 32 on the same commit, as
listed below.

+---------------------------------------+---------+-----------+-----------+-------+
| Settings                              | Cells   | Area      | Slack     | SLVT  |
|                                       |         | (um2)     | (ps)      | share |
+=======================================+=========+===========+===========+=======+
| High effort, derate 0.05 (kept)       | 27,968  | 5,249.2   | +2        | 0%    |
+---------------------------------------+---------+-----------+-----------+-------+
| Medium effort, derate 0.05            | 28,388  | 5,278.3   | +2        | 0%    |
+---------------------------------------+---------+-----------+-----------+-------+
| High effort, no extra derate          | 27,853  | 5,244.9   | 0         | 0%    |
+---------------------------------------+---------+-----------+-----------+-------+
| High effort, derate 0.05, SLVT added  | 27,798  | 5,238.2   | 0         | 2.6%  |
+---------------------------------------+---------+-----------+-----------+-------+
| High effort, derate 0.05, FAx1 free   | 27,618  | 5,204.8   | +1        | 0%    |
+---------------------------------------+---------+-----------+-----------+-------+

Synthesis trades all spare time for area, so every setting ends within a
few picoseconds of the clock. The extra 5% derate buys room for layout at
0.1% of area. LVT and RVT meet the clock alone, so SLVT stays out of the
synthesis libraries (6.6% LVT, 93.4% RVT). FAx1 saves 0.8% of area, but
it is the kit's only full adder, so timing repair could not upsize one that
wires make late, and it stays barred. High effort gives 1.5% fewer cells
than medium. An earlier build on uncommitted RTL had missed the clock by
16 ps at medium effort, across the border of the repeated stager.

7. Timing at SS
===============

The latest paths at depth 32 by the synthesis estimate are listed below.
They are estimates, as no layout exists yet.

+-------------------------------------------+-------------------------------------------+-------+---------+
| Start                                     | End                                       | Clock | Slack   |
|                                           |                                           |       | (ps)    |
+===========================================+===========================================+=======+=========+
| g_stager[*].u_stager/grant, driven by     | g_stager[*].u_stager/fifo_count[2]        | iclk  | +0.5    |
| u_allocator                               |                                           |       |         |
+-------------------------------------------+-------------------------------------------+-------+---------+
| g_dest[3].u_merge/g_bank[0].g_entry[2]    | g_dest[3].u_merge/issued[1][6]            | eclk  | +2.4    |
| .data[62]                                 |                                           |       |         |
+-------------------------------------------+-------------------------------------------+-------+---------+
| u_regs/g_count[13].count[0]               | u_regs/g_count[13].count[31]              | iclk  | +2.9    |
+-------------------------------------------+-------------------------------------------+-------+---------+
| in0_valid (port)                          | g_stager[0].u_stager/in_valid             | iclk  | +20.7   |
+-------------------------------------------+-------------------------------------------+-------+---------+
| g_stager[0].u_stager/in_credit            | in0_credit (port)                         | iclk  | +70.8   |
+-------------------------------------------+-------------------------------------------+-------+---------+

The first path is the grant into the stager FIFO counters, timed against
the share of the period that the synthesis tool gives each side of the
repeated stager's border. The second is the merge pick loop (tag compare,
bank choice, sequence advance), and the third is the 32-bit counter
increment. The timing of the netlist with ideal clocks and unbuffered nets
reads a worst slack of -71 ps and a total of -6,012 ps. Its worst paths all
start at the synchronised iclk reset, whose inverters drive up to 117 pins
each before any buffer tree exists, so that figure measures the buffers that
placement repair still has to build.

8. Equivalence
==============

The netlist at depth 32 was proved equal to the RTL in 8 s (exit 0, mode
replace, eight macros compared at their pins). The reference holds unknown
values, so the proof lets any value of the netlist stand for them. They
come from the stager FIFO read, whose 5-bit read pointer can address a
32nd entry that the 31-entry FIFO lacks. The same check was seen to fail
(exit 1) on a copy of the netlist with one XOR2 replaced by an XNOR2 in the
first stager.

9. Not run
==========

Hold is not timed by synthesis. No layout, parasitics or sign-off timing
exist for these netlists, so every slack above is an estimate. Flat
synthesis, which drops the unit names from logic cells, was tried only on
uncommitted RTL and is not part of these figures.
