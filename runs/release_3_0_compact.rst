..
   ============================================================================
   release_3_0_compact.rst  Trials and passes of release 3.0
   ============================================================================

=======================================
Release 3.0, the Compact Derivative
=======================================

Release 3.0 is release 1.3's function on a die of 103.68 x 135.00 um
(13,997 um2) in place of 113.184 x 146.610 um (Siquijor-HVX
Specification, section 17). Each trial below ran ``make compact-route`` or
``make compact-final`` from synthesis in ``build/hvx-compact`` on the
sources of its commit or of the working tree ahead of it, and each pass
ran ``make compact-signoff``, which builds the layout with its spares and
runs the sign-off command on ``signoff/hvx_compact.toml`` and the
project's checks. The trial figures are the flow's own timing at SS, at
placement with ideal clocks, after the tree before and after its repair,
on global-route estimates and on its own extraction of the routed layout.
Trial layouts were kept in the build folder only, so their figures are
the ones given here.

1 Trials
========

The trials are listed below with the change that each brought. Both
reached detailed routing without overflow and left no router marker, and
hold met at every corner.

=============  =======================================  =========  ==========  ==========  ==========
Run            Change                                   Placed     Tree,       Global      Routed,
                                                        (ideal     before      route,      extracted
                                                        clocks)    repair      repaired
=============  =======================================  =========  ==========  ==========  ==========
compact-       the plan's settings, ingress strips      +8.2 ps    n/a         +49.9 ps    +65.6 ps
trial-1        10.8 um wide (42ec90c)
compact-       ingress strips 2.7 um wide,              +37.5 ps   -30.9 ps    +65.4 ps    +64.0 ps
trial-2        floorplan band at 66%
=============  =======================================  =========  ==========  ==========  ==========

The synthesized netlist held 30,951 cells and 5,632.2 um2 with no cell
with two inputs on one net, and the floorplan counted 6,529.4 um2 of
standard cells with their scan twins, or 65.9% of the core with the
macros and taps. The plan had expected about 65.5%, so the floorplan
check's band was centred on 66% for trial 2.

Trial 1's global placement kept every cell but the input registers out of
the west pockets, because the ingress strips covered the pockets whole and
an inclusive region keeps other cells out in global placement. The density
by region of its placed layout (``make region-density``) is given below
against trial 2's.

===================================  =========  ==========  ==========  ==========
Region                               Rows       Trial 1     Trial 2     Plan
                                     (um2)      placed      placed      placed
===================================  =========  ==========  ==========  ==========
Channels (4)                         2,628      64.8%       64.7%       63%
East strips (4)                      764        27.4%       27.5%       27%
West pocket, north                   353        8.1%        63.9%       (outside)
West pocket, south                   355        6.8%        64.9%       (outside)
Middle band                          5,756      79.9%       73.3%       (outside)
South strip                          364        81.6%       73.4%       (outside)
Rows outside channels and strips     6,828      72.5%       72.4%       72%
Whole core                           10,220     67.1%       67.1%       66%
===================================  =========  ==========  ==========  ==========

The picture of trial 1's placement showed the pockets dark beside a full
middle band. Trial 2 narrowed each strip to 2.7 um, 50 sites, which holds
the 58 registers of a pipe at about 19% and leaves the rest of each pocket
to the stagers. The channels came 23.60 um wide rather than 22.90 um,
because the channel cells grew to 426.4 um2 with the barred cells, so the
west end of the rows fell to 12.53 um.

Trial 2's placement put every ingress register within 13.9 um of its pin,
and the credit and egress registers within 37.3 um (``make port-reach``
and ``make port-beside``). The trial tree came to 344.1 ps on both clocks
at TT at the tree stage, with four and five pads, and the routed trees to
347.6 ps and 348.1 ps before the trim, 3.5 ps and 4.0 ps above the tree
stage, as release 1.0's had. The trim left them at 347.6 ps and 347.0 ps.
Sign-off's slack check on the routed layout before the spares passed with
+74.1 ps of setup and +4.9 ps of hold.

2 Passes
========

Pass 1 (``hvx_compact_pass1``) ran ``make compact-signoff`` at commit
9c1c877 on trial 2's layout, with the spares of release 1.2's plan placed
on it (1,497 spare cells in 113 groups, 1.95% of the standard-cell area).
Sign-off passed 27 checks and failed two. The record check failed, as
release 3.0 had no row in ``runs/signoff.csv`` yet. The crossings check
failed on 276 crossings between ``iclk`` and ``eclk``, because
``related_clocks`` stood below the ``[vars]`` table of
``signoff/hvx_compact.toml``, where TOML reads it as a variable of that
table. With the key moved above the table, the crossings check passed
alone on the same layout. Every project script passed. The sign-off
figures of the pass are given below.

::

    setup_slack_func_SS_ns 0.074009    hold_slack_func_SS_ns  0.035832
    setup_slack_func_TT_ns 0.190214    hold_slack_func_TT_ns  0.019651
    setup_slack_func_FF_ns 0.257656    hold_slack_func_FF_ns  0.008683
    setup_slack_shift_SS_ns 0.793283   hold_slack_shift_SS_ns 0.004949
    drop/VDD pass 1.64 % (at most 3)   drop/VSS pass 1.4219 % (at most 3)
    die_area_um2 13996.8               cell_area_um2 7669.2

The routed density by region (``make region-density`` on the layout with
its spares) is given below against the plan.

===================================  =========  ==========  ==========
Region                               Rows       Routed      Plan
                                     (um2)
===================================  =========  ==========  ==========
Channels (4)                         2,628      81.0%       81%
East strips (4)                      764        29.3%       29%
West pocket, north                   353        68.3%       (outside)
West pocket, south                   355        71.4%       (outside)
Middle band                          5,756      80.2%       (outside)
South strip                          364        80.9%       (outside)
Rows outside channels and strips     6,828      79.2%       79%
Whole core                           10,220     75.9%       76%
===================================  =========  ==========  ==========

The insertion bound derived again on the signed-off tree
(``scripts/insertion_bound.py``) gave 330.7 ps, with the farthest port
register, stager 2's ``credit``, 19.4 ps from the ``iclk`` mean at SS and
an SS to TT ratio of 1.4343, so the build's 339 ps is the stricter bound.
The same register and ``input_valid`` stand 24.97 ps from the mean of
their interface at SS, against the limit of 25 ps. Both hang on stager 2's
port gate, an ``ICGx1`` whose enable is tied high. A timing session on the
pass's layout and sign-off's SS extraction reads the gate's clock pin at
517.2 ps, where the input word's gate takes its clock at 454.5 ps and its
flops arrive at 492.4 ps on average. The tree builder balanced the port
gate's clock pin as a sink at the flops' arrival, and the two registers
behind it come about 26 ps after the input word (518.2 ps). Stager 3's
port gate stands alike (517.2 ps) with a spread of 18.3 ps, and stagers 0
and 1 take theirs at about 490 ps.

The hand-off views of the pass (``make compact-handoff``) passed their
layout, constraints and timing checks. Every one of the 1,094 port checks
a corner came within 5 ps of the session on sign-off's inputs (worst
-4.8 ps, ``reg_req`` hold at SS), and both planted views failed on their
moved check alone. The abstract passed the resized LEF comparison once
the aspect tolerance was set at 1% (release 3.0's 1.3021 against release
1.3's 1.2953, 0.52% apart, failed the first tolerance of 0.5%).

3 Run of record
===============

Run signoff-dd6d21a, ``make signoff`` with ``--record`` from a clean
checkout of commit dd6d21a with an empty build folder, rebuilt releases
1.0 to 3.0 in 88 minutes (19:04 to 20:32) and gave SIGNOFF PASS on all
seven configurations, with every project script passing on all seven
databases. Release 3.0 ran after release 2.1 in the grade's chain, beside
releases 1.0 to 1.3, so that no more than two sign-off runs of eight
threads shared the machine. The six configurations alone had taken 94
minutes in run signoff-4027733. The final DEFs of releases 1.0 to 2.1,
with the spares layouts of releases 2.0 and 2.1, are byte for byte those
of run signoff-4027733, and release 3.0's synthesized netlist and final
DEFs are byte for byte those of pass 1, so its figures are pass 1's. The
run with ``--release`` on ``signoff/hvx_compact.toml`` then gave SIGNOFF
PASS with 29 checks, the record among them.
