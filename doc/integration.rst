..
   ============================================================================
   integration.rst  Notes for integrating the exchanger into the chip
   ============================================================================

===============================
Siquijor-HVX Integration Notes
===============================


1 Block
=======

The exchanger is delivered as one hard macro, ``hvx``, of 113.184 um by
146.610 um. It holds the exchanger's standard cells and its eight bank
macros (``fakeregfile_128x64``) in one flat level, and it runs in the
functional mode and the scan shift mode. Its ports and registers are
specified in the Siquijor-HVX Interface, and its clocking and floorplan in
the Siquijor-HVX Specification.

``make handoff`` collects the views listed below into the hand-off folder.
It takes them from the routed layout and the sign-off run as they stand and
rebuilds nothing, and it fails if the GDS or the DEF is not the one that
sign-off judged. The checks of section 8 then run on the delivered files.

=======================  ==============================================================
File                     Contents
=======================  ==============================================================
``hvx.gds``              layout, with each pin drawn as metal and as a pin shape with
                         its label, and the eight bank macros as empty cells
``hvx.lef``              abstract, class BLOCK, with every metal from M1 to M9 blocked
                         over the whole outline
``hvx_slow.lib``         timing view at SS, 0.63 V, 100 C
``hvx_typical.lib``      timing view at TT, 0.70 V, 25 C
``hvx_fast.lib``         timing view at FF, 0.77 V, 0 C
``hvx_slow.spef``,       sign-off's extraction of the routed block, the same in all
``hvx_typical.spef``,    three files, since the kit has one set of extraction rules
``hvx_fast.spef``
``hvx.v``                routed netlist with the scan chains, and with the fill, decap
                         and tap cells of the layout
``hvx_func.sdc``,        self-contained constraints of the functional and the shift
``hvx_shift.sdc``        mode
``hvx_handoff.sha256``   checksums of the files above
=======================  ==============================================================

The kit's ``fakeregfile_128x64`` has no layout, so the chip's stream-out
must supply the bank macro's layout to the eight empty cells. The timing
views hold the functional mode only. The scan ports are timed against
``tclk`` by the shift constraints alone (section 6).

The parasitics are sign-off's own extraction rather than the final stage's,
because sign-off's slack was timed on them and they carry the kit's via
resistance. The final stage's extraction leaves every via without
resistance, and views written from it on the database of run
signoff-3a778df differ from sign-off's port slack by up to 11.7 ps at SS.

Figures in these notes come from run signoff-d013c47, the run of record of
every release, and are marked with it.

``make eco-handoff`` writes the same files for release 1.1 from the ECO's
layout and its sign-off run into ``build/hvx-eco/handoff``. Its pins,
outline and abstract are those of release 1.0, which the ECO keeps, and its
timing views and netlist are its own. The views of every release were
written from the databases of run signoff-d013c47 after the run. The
layout, timing and constraint checks of section 8, as the timing check
stood then, passed on release 1.1's views of run signoff-d5e43b0.


2 Pins
======

Ingress pipes connect on the west edge and egress pipes on the east edge,
each with pipe 0 at the north end. The register port, the test ports,
``rclk``, ``rrst_n`` and ``tclk`` are on the south edge. Every signal pin
is a rectangle at the outline, 0.084 um deep and 0.024 um wide. On the
west and east edges the pins of a group stand 0.624 um apart. The groups
are listed below, with their span along the edge in block coordinates.

======================================  ======  ======  ======  ====================
Pins                                    Edge    Layer   Count   Span (um)
======================================  ======  ======  ======  ====================
``in0_valid``, ``in0_vector``,          west    M4      58      y 109.740 to 145.212
``in0_dest``, ``in0_credit``
``in1_*``                               west    M4      58      y 73.596 to 109.116
``iclk``, ``irst_n``                    west    M4      2       y 73.452, 73.164
``in2_*``                               west    M4      58      y 37.500 to 72.972
``in3_*``                               west    M4      58      y 1.404 to 36.876
``out0_valid``, ``out0_vector``,        east    M4      58      y 109.740 to 145.212
``out0_source``, ``out0_ready``
``out1_*``                              east    M4      58      y 73.596 to 109.116
``eclk``, ``erst_n``                    east    M4      2       y 73.452, 73.164
``out2_*``                              east    M4      58      y 37.500 to 72.972
``out3_*``                              east    M4      58      y 1.404 to 36.876
``scan_in``, ``scan_out`` of chains 0   south   M5      16      x 2.556 to 16.140
to 7
``test_mode``, ``scan_en``              south   M5      2       x 17.052, 18.108
``reg_req``, ``reg_write``,             south   M5      50      x 18.876 to 65.964
``reg_addr``, ``reg_wdata``
``rclk``, ``tclk``, ``rrst_n``          south   M5      3       x 56.124 to 57.948
``reg_ack``, ``reg_rdata``              south   M5      33      x 67.020 to 96.108
``scan_in``, ``scan_out`` of chains 8   south   M5      16      x 97.020 to 110.652
to 15
======================================  ======  ======  ======  ====================

Within a pipe the pins run from north to south as the valid pin, the
vector from bit 0 to bit 53, the destination or source bits, and the credit
or ready pin. On the south edge ``rclk``, ``tclk`` and ``rrst_n`` stand
between ``reg_wdata[22]`` and ``reg_wdata[23]``, and each chain's
``scan_in`` and ``scan_out`` pins stand side by side, the lower chain
numbers to the west.

The port budgets of the Siquijor-HVX Interface, section 2, count from the
mean arrival of the clock at the block's own registers, with every input
driven by a ``BUFx4_ASAP7_75t_R`` cell and every output loading 4 fF. The
timing views carry those port paths as arcs at the pins, so the chip times
them against its own clocks at the block's clock pins.

Each register that a port reaches through buffers and inverters is placed
beside its pin. In release 1.0 every input register stands within 2.39 um
of its pin, the credit registers within 1.93 um and the egress registers
within 6.21 um, against bounds of 20 um for inputs and 40 um for the others
(Siquijor-HVX Specification, section 9.7). The registers of each of its
interfaces stand within 20.8 ps of that interface's mean clock arrival at
every corner in both modes, against the specification's 25 ps (run
signoff-d013c47). Releases 1.1 and 1.2 keep release 1.0's placement.


3 Supplies and power grid
=========================

The block has one supply, VDD, and one ground, VSS. Their pins are the M9
straps of the block's grid, which run north to south from y 1.071 um to
y 145.539 um and are 1.6 um wide. They are listed below by the left edge
of each strap.

=======  =======  ===========================================
Net      Straps   Left edge (um)
=======  =======  ===========================================
VDD      10       7.68 + 10.8 k, for k = 0 to 9
VSS      11       2.28 + 10.8 k, for k = 0 to 10
=======  =======  ===========================================

The abstract blocks M1 to M9 over the whole outline, since the block uses
every one of them (M8 for its own grid). The chip therefore routes nothing
across the block and reaches the supplies only by landing its own M9 straps
exactly on these, or by vias from the layer above them.

Sign-off computed the block's static drop with every strap held at the
ideal supply over its whole length, at the workload's activity. The chip's
grid must therefore hold each strap at that voltage within what remains of
the specification's 3% per rail, as given below (run signoff-d013c47, TT,
0.70 V). The drop of each level adds to the other's.

=======  ==================  =========================  ======================
Net      Block's drop        Left to the chip           Estimate
=======  ==================  =========================  ======================
VDD      1.10% (7.68 mV)     1.90% (13.3 mV)            yes, macro power
VSS      1.42% (9.94 mV)     1.58% (11.1 mV)            yes, macro power
=======  ==================  =========================  ======================

The block draws 41.83 mW on the sustained workload at TT (run
signoff-d013c47), about 60 mA from 0.70 V, averaged over the whole
workload run. The sign-off command counts each bank macro at its Liberty
power plus 1.5 mW, above the 1.5 mW that the specification assumes for
the IR analysis, so the figure and both drops are conservative estimates.
Over the full-load window alone the standard cells draw 18.1 mW (the power
ratio check of run signoff-d013c47).


4 Clocks
========

4.1 Relations
-------------

The clocks are listed below with the relation that the chip must keep at
the block's pins.

=========  ========  ================================================================
Clock      Period    Relation at the pins
=========  ========  ================================================================
``iclk``   941 ps    the ingress pipes' clock, aligned with their own clock pins
``eclk``   941 ps    from the same PLL as ``iclk``, within 40 ps of it either way,
                     aligned with the egress pipes' clock pins
``rclk``   4.0 ns    asynchronous to the others
``tclk``   10.0 ns   scan shift only, at most 100 MHz
=========  ========  ================================================================

The block times ``iclk`` and ``eclk`` as related clocks. The 40 ps offset
is added to the uncertainty between them, which gives 70 ps for setup and
48 ps for hold against 30 ps and 8 ps within one clock. Every path between
them runs from one register to one capture register inside the block, and
no port is timed against the other clock. ``rclk`` meets ``iclk`` only in
the register bridge, through two-flop synchronizers. In functional mode
``test_mode`` and ``scan_en`` are held at 0, and ``tclk`` is not used.

4.2 Insertion delay and skew
----------------------------

The ``iclk`` and ``eclk`` trees were built to the 350 ps of the pipes'
trees at TT, so that a clock that reaches the block's pin and the pipes'
clock pins together reaches their registers together. The insertion delay
below is the mean rising arrival at the flip-flops of the clock at TT, from
an edge at the pin driven by a ``BUFx4_ASAP7_75t_R`` cell, on sign-off's
extraction and without on-chip derates. The skew is the spread of that
arrival over the same flip-flops, given in the mode and at the corner where
it is largest (run signoff-d013c47, ``make measure``). ``rclk`` and
``tclk`` have no insertion target.

=========  ==============  ========  ============
Clock      Insertion, TT   Skew      Worst at
=========  ==============  ========  ============
``iclk``   349.1 ps        41.9 ps   func, SS
``eclk``   347.6 ps        49.2 ps   func, SS
``rclk``                   3.1 ps    func, SS
``tclk``                   78.4 ps   shift, SS
=========  ==============  ========  ============

Both trees lie between 328 ps and 350 ps at TT, the range within which
they match the pipes' trees (Siquijor-HVX Specification, section 2.4). The
skew limit of the specification, 80 ps within ``iclk`` and within ``eclk``,
holds at every corner. The ``tclk`` figure covers every flip-flop of the
block, on all three branches of the tree.

4.3 Constraints
---------------

``hvx_func.sdc`` and ``hvx_shift.sdc`` hold the clocks, the uncertainty
with the ``iclk``-``eclk`` offset, the mode's case analysis, the port
delays, the crossing bounds and every exception with its reason, and they
source nothing. Each port budget is a figure (425 ps, 470 ps or 1.6 ns)
counted from the clock arrival at one named reference register near its
interface's mean. That register differs by corner, so a timing session of
one corner must set the Tcl variable ``hvx_corner`` to ``SS``, ``TT`` or
``FF`` before it reads the file. Without it, the file takes the register
of a session with all three corners, which left the setup slack of
``out1_ready`` at SS 3.1 ps short of sign-off's on the layout of run
signoff-9106a95. The files use ``-reference_pin`` and
``-ignore_clock_latency`` and have been read by OpenSTA only.

The global 5% early and late derates are left to the chip's own setup and
listed in a comment. The 10% derate of the bank macro stays in the files.
The kit's integrated clock gate passes no rising edge in OpenSTA where its
enable or test input is held at 1, so the chip's timer must read the
sequential libraries with that arc's condition removed, as sign-off does.
Otherwise the gated registers go unclocked in shift mode, and the hold of
shift at FF read 0.8 ps better than sign-off's on the layout of run
signoff-9106a95.

The timing views give the tree of each clock as clock tree path arcs at its
pin. A chip timer must propagate the block's clocks to count them, and
must derate the views' arcs by the specification's 5%, early and late, as
sign-off derated the block's cells. The comparison of section 8 times the
views in that way.


5 Resets
========

Each reset is active low and asynchronous at its pin, and a two-flop
synchronizer in its own clock domain retimes it. The logic behind it is
reset synchronously, so its clock must run for the whole minimum length
given below (Siquijor-HVX Specification, section 3.2).

============  ===============  ===============================================
Reset         Minimum length   Clears
============  ===============  ===============================================
``irst_n``    32 ``iclk``      the ``iclk`` and ``eclk`` logic, the register
              cycles           file and the ``iclk`` side of the bridge
``erst_n``    8 ``eclk``       the ``eclk`` logic, and the allocator,
              cycles           crossbar, write pointers, destination credits
                               and grant counts in ``iclk``
``rrst_n``    4 ``rclk``       the ``rclk`` side of the register bridge
              cycles
============  ===============  ===============================================

A reset acts at the ports from the third or fourth rising edge of its clock
after its pin falls, and ends at the third or fourth edge after the pin
rises. What each port shows meanwhile is given in the Siquijor-HVX
Interface, section 7. The resets need no order. Each may be applied alone
or with the others, and the testbench applies them alone and together at
their minimum lengths. The requester of the register port must be reset
with ``rrst_n``, because a request still held at 1 when ``rrst_n`` ends is
taken as a new access.


6 Scan
======

The block shifts its chains with ``test_mode`` and ``scan_en`` both held at
1. ``tclk`` then clocks every flip-flop through the clock mux at each of
the three clock roots, and every clock gate is held open. Shift is the only
test mode that the block is timed in. A capture with ``scan_en`` at 0 under
``test_mode`` at 1 is not constrained.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The scan ports are
timed at the pins against ``tclk``, with up to 3.0 ns outside the block on
each side. Every flip-flop of a chain drives the next from its inverted
output, so a chain of odd length inverts the data and one of even length
does not. Release 1.0's chains hold 11,977 flip-flops, in nine chains of
749 that invert the data and seven of 748 that keep it true (run
signoff-d013c47).

Where a chain passes from one clock's branch to another's, a lockup latch
``scan_lockup_<chain>_<index>`` stands between the two flip-flops. It is a
``DLLx1`` cell, holds its bit for half a ``tclk`` period and does not
invert it. The first flip-flop of each synchronizer is not on a chain. A
reset pin that changes during shift leaves the chains intact, because every
scan flip-flop takes its scan input while ``scan_en`` is 1.


7 Estimates
===========

The bank macro's only timing and power view is the kit's typical one,
which the block applies at every corner with 10% of on-chip variation. The
figures that rest on it are estimates: the paths to and from the macro
pins inside the block, the macro's power, and so the block's power and both
IR drops of section 3. No path that reaches a port passes through a macro,
so the timing views' port arcs do not rest on the macro model.


8 Hand-off checks
=================

``make handoff`` runs two checks on the delivered files. ``make
handoff-check-bad`` shows the layout check failing on planted faults in a
small block of the project's own, and ``make handoff-check-timing-bad``
shows the timing check failing on two delivered views, each with one arc
moved. The comparisons are listed below.

=================  ================================================================
Check              Compares
=================  ================================================================
Abstract and       The block's name and outline in the LEF, the DEF and the die
layout             area of the GDS. Each pin's direction, use, layers and
                   rectangles in the LEF and the DEF. Each pin shape of the GDS and
                   its label against the LEF's rectangles of that pin, both ways.
                   Every metal that the GDS draws, which must lie under the LEF's
                   obstructions or pins, and every metal that the LEF blocks, which
                   the GDS must use. The DEF's routing layers against the drawn
                   metals. The netlist's instances and cells against the DEF's
                   components. The GDS and the DEF against the files that
                   sign-off's report names.
Port timing        Each view is timed in a bare wrapper with sign-off's drivers,
                   loads, uncertainty and derates, with propagated clocks, and
                   with each port delay placed where sign-off's reference register
                   put it. The setup and hold slack of every input and output port
                   is compared with the worst path of that port over all of its
                   endpoints in a reference session at the view's corner, within
                   5 ps. The reference session is compared with every port path
                   that sign-off records, within 0.5 ps.
=================  ================================================================

The reference session is OpenSTA on sign-off's own inputs, one session a
corner: the routed netlist, sign-off's extraction of that corner, the cell
and macro libraries that sign-off read and the constraints as sign-off's
session of that mode and corner held them. Sign-off records, for each
endpoint, the slack and the start of its worst path only, so its records
hold a port's path only to the endpoints where that port starts the worst
path. The session times every port to every endpoint, so that a view's
arc, which is the port's worst over all its endpoints, has a figure to
compare, and it must give each path of sign-off's records sign-off's slack
within 0.5 ps, or the check fails.

The port delays of the constraints stand on a reference pin of each clock,
the clock pin of a register, so the wrapper needs that pin's late and
early arrival. For each clock and each of setup and hold the session takes
a port constrained against the reference pin whose worst path sign-off
records, an input where one exists and otherwise an output, and reads the
reference pin's arrival from that path's report.

Every input and output port with a port delay is compared, 1,094 checks at
each corner. The reset pins (``irst_n``, ``erst_n``, ``rrst_n``), the scan
pins (``scan_en``, ``scan_in*``, ``scan_out*``) and the test pins
(``test_mode``, ``tclk``) carry bounds or constants in functional mode and
no port delay, so they have no port check and are not compared. Any other
port without a port delay fails the check.

The results on the views of every release, written from the layouts of
run signoff-d013c47, are given below. Releases 1.0 to 1.2 give the same
figures. A difference is the view's slack less the session's. On the
same views the layout check passes, and the delivered constraints give
sign-off's worst setup and hold at SS and FF in both modes within 1 ps (8
figures a release).

==========  ======  ========  =========  ===================  ==========================
Release     Corner  Compared  Over 5 ps  View - session       Worst
==========  ======  ========  =========  ===================  ==========================
1.0 to 1.2  SS      1,094     6          -14.7 to +5.0 ps     ``reg_addr[0]`` hold
1.0 to 1.2  TT      1,094     3          -10.5 to +4.2 ps     ``reg_addr[0]`` hold
1.0 to 1.2  FF      1,094     3          -7.4 to +3.3 ps      ``reg_addr[0]`` hold
1.3         SS      1,094     3          -15.5 to +1.1 ps     ``reg_write`` hold
1.3         TT      1,094     2          -11.0 to +0.7 ps     ``reg_write`` hold
1.3         FF      1,094     1          -7.8 to +0.4 ps      ``reg_write`` hold
2.0         SS      1,094     222        -10.8 to +1.3 ps     ``in3_vector[19]`` hold
2.0         TT      1,094     175        -8.3 to +0.6 ps      ``in3_vector[19]`` hold
2.0         FF      1,094     64         -6.5 to +0.6 ps      ``in3_vector[19]`` hold
2.1         SS      1,094     141        -14.1 to +2.0 ps     ``reg_addr[12]`` hold
2.1         TT      1,094     116        -9.8 to +0.9 ps      ``reg_addr[12]`` hold
2.1         FF      1,094     70         -7.3 to +0.7 ps      ``in1_vector[44]`` hold
3.0         SS      1,094     0          -4.0 to +1.6 ps      ``reg_req`` hold
3.0         TT      1,094     0          -2.6 to +0.8 ps      ``reg_req`` hold
3.0         FF      1,094     0          -1.9 to +0.6 ps      ``reg_req`` hold
4.0         SS      1,094     0          -4.0 to +1.7 ps      ``reg_req`` hold
4.0         TT      1,094     0          -2.8 to +0.9 ps      ``reg_req`` hold
4.0         FF      1,094     0          -2.1 to +0.6 ps      ``reg_req`` hold
==========  ======  ========  =========  ===================  ==========================

The timing check fails on releases 1.0 to 2.1 and passes on releases 3.0
and 4.0.
The checks that differ most are pessimistic, in setup as in hold. They
pass through cells with two inputs on one net, such as an ``AO32x1`` whose
A2 and A3 share a net, which synthesis leaves in the stagers' input words
and the register bridge's held words, and which the synthesis of releases
3.0 and 4.0 bars. The view writer's timer takes such a cell's window wider on both
sides than sign-off's timer, which ``make view-timer-case`` shows on one
cell (17.85 ps early and 8.20 ps late at SS), and no setting of the view
writer changes it (record "Port timing of the hand-off views"). Each
failing check is listed with its difference in the check's
``timing.json``, and the miss stands in ``signoff/pending``.

The views of releases 2.0, 2.1 and 3.0 are at most 2.0 ps optimistic. In
releases 1.0 to 1.2 the hold arc of ``in0_valid`` is the most optimistic,
by 5.0 ps, 4.2 ps and 3.3 ps at SS, TT and FF. A chip path through one of
the failing ports that misses by less than its listed difference, or a
hold path from ``in0_valid`` in releases 1.0 to 1.2 that passes by less
than that arc's optimism, is timed flat with the delivered netlist and the
SPEF of that corner, which give sign-off's slack.

The slow view with the setup arc of ``in0_valid`` moved 20 ps tighter, a
port that sign-off records, and the slow view with the hold arc of
``out3_ready`` moved 20 ps tighter, a port that it does not, each fail on
the moved check, while every other check fails or passes as on the
delivered view.

The views of run signoff-3a778df were written before the final stage had
read its extraction back, so their arcs held no wire delay, and the input
driver of the constraints was counted into every input and clock arc. They
differed from sign-off's port slack by up to 244.4 ps. The views are
written on sign-off's extraction from constraints without the driving
cell, after the sign-off run. The check of commit 231275b compared each
view with sign-off's records alone, 987 checks a corner in release 1.3 and
539 to 543 in the grade, and took sign-off's hold figure of
``in<p>_valid`` in release 2.1 from the word gates' enables.


9 Counter software
==================

From release 1.1 each ``COUNT[s][d]`` is cleared by a read (Siquijor-HVX
Interface, section 6.6). Software takes exact statistics by reading alone
and must never clear a counter by a write, which loses the grants of the
write's cycle. The rules below follow from the side effect of a read.

- Each counter must be read at least every 2^32 ``iclk`` cycles (4.04 s at
  1.0625 GHz), or a wrap is lost.
- Every read takes the counts it returns. A register dump, a debugger read,
  a read-back after a write or a second agent reading the same counter
  takes counts from the agent that keeps the statistics.
- A read that ``rrst_n`` or ``irst_n`` catches loses its value, and no port
  shows it. Software must treat every ``rrst_n`` and ``irst_n`` as a break
  in all sixteen counters. ``erst_n`` loses no count.
- The requester must be reset with ``rrst_n``, so that no read is held
  across it and performed twice.

The block has no register that names its release. Where the chip gives no
other identification, the release is found with the traffic from one
source stopped: write 1 to a counter of that source and read it twice.
Release 1.0 returns 1 both times, and release 1.1 returns 1 and then 0.



10 Spare cells
==============

Release 1.2 adds spare gates and flip-flops to the layout of release 1.1,
so that a later change of function can be made in the metal layers alone.
The spare cells are placed in sites that fill and decap held before, and
no cell of release 1.1 is moved or changed. The function is release 1.1's.
The final netlist of release 1.2 is proved equal to release 1.1's patched
RTL, to its synthesized netlist, and register by register with the scan
chains to its final netlist (``make spare-equivalence``, all three pass).

10.1 Groups
-----------

The spare cells form 108 groups, ``spare_g000`` to ``spare_g107`` (run
signoff-d013c47). Each cell is named after its group, function and index
(for example ``spare_g047_nand2_1``), and every master is of the RVT
flavour. Every group holds the 13 cells below, and each spare flip-flop
joins the group nearest it (section 10.2).

======================================  =========  ==============  =============
Cells                                   Per group  Master          Inputs tied
======================================  =========  ==============  =============
``spare_gNNN_inv_0``, ``_inv_1``        2          ``INVx2``       low
``spare_gNNN_nand2_0``, ``_nand2_1``    2          ``NAND2x1``     high
``spare_gNNN_nor2_0``, ``_nor2_1``      2          ``NOR2x1``      low
``spare_gNNN_ao22_0``                   1          ``AO22x1``      low
``spare_gNNN_aoi22_0``                  1          ``AOI22x1``     low
``spare_gNNN_oai22_0``                  1          ``OAI22x1``     high
``spare_gNNN_xnor2_0``                  1          ``XNOR2x1``     low
``spare_gNNN_buf_0``                    1          ``BUFx4``       low
``spare_gNNN_tielo``, ``_tiehi``        1 each     ``TIELOx1``,    none
                                                   ``TIEHIx1``
======================================  =========  ==============  =============

Every input of a spare cell is driven by its own group's tie cell, through
the nets ``spare_gNNN_tie_lo`` and ``spare_gNNN_tie_hi``. No input lies on
a supply rail or floats, and every output is unconnected.

10.2 Spare flip-flops
---------------------

The 33 spare flip-flops (``spare_gNNN_flop_K``) are ``DFFHQNx1`` without
scan, 19 of them on ``iclk``, 12 on ``eclk`` and 2 on ``rclk`` (run
signoff-d013c47). Each is clocked from an existing leaf clock net of its
own clock near it, with D tied low and QN open.

A leaf takes a spare flip-flop only where each of its flops keeps 15 ps of
hold slack in every mode and corner of release 1.1's sign-off. Where no
leaf within reach passes, a leaf may take one whose flops fall under 15 ps
only at a pin that their mode does not capture, since a scan flop takes SI
alone in shift mode and D alone in functional mode. Release 1.2 uses this
once. The spare flip-flop of the register bridge's acknowledge
synchronizer (``u_reg_bridge.u_acknowledge_sync``) is on
``clknet_leaf_5__2786_``, the only ``rclk`` leaf within 30 um of it. The
``reg_rdata[2]`` flop on that leaf holds 1.9 ps at D in shift mode at SS in
release 1.1 and 0.5 ps in release 1.2 (run signoff-d013c47).

The spare flip-flops load the clock tree as built, so that sign-off has
timed the tree with them, and taking one into use changes no clock load.
They belong to no scan chain. In shift mode the test clock reaches them
through the clock mux as it reaches every flip-flop, but scan neither loads
nor observes them.

A spare flip-flop on a leaf below a clock gate is clocked only while that
gate's enable or its test input is asserted, so logic that needs a
free-running clock must take an ungated one. The report of section 10.4
names the gate of each.

10.3 Use in an ECO
------------------

A spare cell is taken into use by moving its inputs from the tie net to
the new signals and connecting its output, in the metal layers and vias
alone. The tie cells stay, because they still hold the unused cells of
their group. A spare flip-flop keeps its clock connection. Where the new
logic must be clocked from another gate or clock, the flip-flop's clock pin
is connected to that leaf net instead, and the tree's skew must then be
timed again. Every
changed path must be timed at the sign-off corners in both modes.

10.4 Spare cell report
----------------------

``make spare-handoff`` writes ``hvx_spares.csv`` beside the views of
release 1.2, through ``make spare-report``. Its header lines name the
generator and the layout, and it holds one row a spare cell with the
columns below.

==================  ============================================================
Column              Contents
==================  ============================================================
``cell``            instance name
``master``          cell master
``x_um``, ``y_um``  placement origin, the lower left corner of the placed cell
``orientation``     placement orientation
``group``           group name
``function``        function part of the name (``nand2``, ``flop``, ``tielo``)
``inputs``          each input pin and the tie cell that drives it
``clock``           clock of a spare flip-flop, traced in the functional mode
``leaf_clock_net``  net on the spare flip-flop's clock pin
``clock_gate``      nearest clock gate upstream of that net, or ``none``
``use``             ``spare``, ``tie``, or for a cell taken into use by a later
                    change, the net that each output drives and its loads
==================  ============================================================

10.5 Coverage
-------------

``make spare-coverage`` holds the layout to the rules below. A function
cell is any standard cell other than fill, decap, taps, tie cells and spare
cells. Distances are Manhattan, between cell centres, and a group's
distance is that to its farthest cell, ties and flip-flops included. Each
flip-flop's clock is traced from its clock pin through buffers, inverters,
clock gates and the test clock mux (its functional input) to a clock port,
and must agree with sign-off's functional timing at SS. The register
bridge's flops are those of ``u_reg_bridge`` on ``rclk``. The spare area is
counted against the standard-cell area of the hold-buffer report (every
standard cell other than fill, decap and taps), with the spare cells and
ties in both. Every spare input must be driven by its own group's ties and
every output left open, and every spare flip-flop must sit on a leaf net of
its own clock as sign-off traces it.

The figures below are those of release 1.2's spare plan in run
signoff-d013c47, made on release 1.1's layout and that run's sign-off
timing of it. The spare area is release 1.2's standard-cell area less
release 1.1's.

================================================  ==========  ===============================
Rule                                              Limit       Plan
================================================  ==========  ===============================
Function cell to a whole group                    20 um       19.82 um
``iclk`` flop to an ``iclk`` spare flop           30 um       29.30 um
``eclk`` flop to an ``eclk`` spare flop           30 um       29.84 um
Bridge ``rclk`` flop to an ``rclk`` spare flop    30 um       27.08 um
Spare area of standard-cell area                  1 to 3%     1.97% (145.04 of 7,367.19 um2)
================================================  ==========  ===============================

The 1,437 spare cells raise the core utilization from 59.05% to 59.95%
(standard cells and macros over the core, run signoff-d013c47).


11 Release 1.3
==============

Release 1.3 adds the credit-violation flags ``no_credit`` in bits [7:4] of
``OVERFLOW`` (Siquijor-HVX Interface, section 6.5). It is synthesized and
laid out anew from its own sources with release 1.0's flow settings and a
port register aim of 12 ps, on release 1.0's outline, pins and floorplan,
and carries spare cells of its own (Siquijor-HVX Specification, section
14). Its abstract has release 1.0's size and pins, and its netlist, clock
tree, scan chains and timing views are its own.

11.1 Software
-------------

Bit 4+s reads 1 once pipe s has sent a vector while it held no credit,
since the bit was last cleared or since ``irst_n``. The block still takes
such a vector and counts it as held, and delivers it unless the stager was
full. A pipe that keeps the credit rule never sets its bit, and a stager
never fills while its pipe keeps the rule, so a set ``dropped[s]`` always
comes with a set ``no_credit[s]``. A set ``no_credit[s]`` alone means that
the pipe broke the rule and the stager absorbed it. Software clears both
fields by writing back the value it read, as for ``dropped``.

Releases 1.0 to 1.2 read bits [7:4] as 0 and ignore writes to them. Two
habits of release 1.2 software change meaning in release 1.3:

- A test of ``OVERFLOW`` against zero for drops must mask bits [3:0], or a
  credit violation without a drop is taken for a drop.
- A write of all ones to clear the drop flags now clears the
  ``no_credit`` flags as well, so a violation between the read and that
  write is not seen.

No register names the release. Where the chip gives no other
identification, release 1.3 is told apart only by a ``no_credit`` bit read
as 1 after a pipe has sent without a credit.

The ``no_credit`` flags are scan flip-flops in the chains, so after a
test-mode capture or shift they hold what the chains left in them until
``irst_n``, as every other register does. Release 1.3's 16 chains hold
11,981 flip-flops, in thirteen chains of 749 that invert the data and three
of 748 that keep it true (run signoff-d013c47). A chain that passes from
one clock's branch to another's takes a lockup latch there, as in release
1.0 (section 6).

11.2 Views and spare cells
--------------------------

``make metal-handoff`` writes release 1.3's views into
``build/hvx-metal-layout/handoff`` from the layout with its spare cells in
``build/hvx-metal-layout/release`` and from its sign-off run, as section 8
describes for the releases, with ``hvx_spares.csv``. On the layout of run
signoff-d013c47 these views pass the layout and constraints checks and
fail the timing check on 3, 2 and 1 port checks at SS, TT and FF (worst
``reg_write`` hold, -15.5 ps at SS), where they are pessimistic. The spare
cells follow release 1.2's rules on release 1.3's own layout. Its spare
plan places 1,434 cells in 108 groups, 30 of them flip-flops (19 ``iclk``,
9 ``eclk``, 2 ``rclk``), and none is used. Every function cell has a whole
group within 19.84 um, and every ``iclk`` and ``eclk`` flop a spare
flip-flop of its clock within 29.40 um (Siquijor-HVX Specification,
section 14.7, run signoff-d013c47).


12 Release 2.0
==============

Release 2.0 is the 1.25 GHz grade of release 1.3. It has the same
function, ports, registers and reset rules, with ``iclk`` and ``eclk`` at
800 ps, and is implemented anew on release 1.3's outline and pins
(Siquijor-HVX Specification, section 15). It replaces release 1.3 in a chip whose pipes
run at 1.25 GHz, with no change to the chip's floorplan.

12.1 Views and pins
-------------------

``make fast-handoff`` writes the grade's views into
``build/hvx-fast/handoff`` from the layout with its spare cells and its
sign-off run, as section 8 describes for the releases: GDS, LEF, netlist,
Liberty and SPEF at each corner, and the constraints of both modes. On
these views the layout check and the constraints check pass, and the
timing check fails on 222, 175 and 64 of the 1,094 port checks at SS, TT
and FF, the worst the hold of ``in3_vector[19]``, pessimistic by 10.8 ps
at SS (section 8, run signoff-d013c47). ``make fast-lef-compare`` holds
the grade's abstract to release 1.3's. The two must have the same macro
size and the same pins, each with its direction, use, layer and shape,
while the obstructions follow the new layout. It fails on a copy with one
pin moved.

12.2 Clocks and constraints
---------------------------

The grade's constraints are ``hvx_fast_func.sdc`` and
``hvx_fast_shift.sdc``, which set the pipe period to 800 ps and read the
release's files. Every bound of one pipe period (the ``rclk`` and
``iclk`` crossings and the resets) is 800 ps. The scan ports are bounded
by 1,600 ps in functional mode, where nothing reads them. The port budgets
in picoseconds, the 40 ps offset between ``iclk`` and ``eclk``, the
uncertainty and the reference registers of section 4.3 are as for the
releases. The insertion delay matches the pipes' trees at 350 ps at TT
and stands no lower than 342 ps, the grade's bound (Siquijor-HVX
Specification, section 15.7), and the clock tree buffers, gates and pads
keep release 1.3's cells, so the tree follows the pipes' trees at SS and
FF as release 1.3's does. The layout's repair chooses the root muxes'
flavours (Siquijor-HVX Specification, section 15.4).

Release 2.0 is signed off. Run signoff-d013c47 gives SIGNOFF PASS on its
layout, with setup at +7.9 ps at SS, and every project check passes
(Siquijor-HVX Specification, section 15.11). The tree stage aims the port
registers at 20 ps from their interface's mean, taking each interface in
both modes, because the merges' skid words leave their egress interface in
shift mode and move its mean there. The port registers stand within
18.9 ps of their interface's mean, against the specification's 25 ps.

12.3 Differences a chip sees
----------------------------

The grade's logic uses LVT and SLVT cells where its paths need them, and
each flop that captures a functional path with less than 20 ps of setup
slack at SS takes the SLVT twin of its cell, with the same footprint and
pins (200 flops in run signoff-d013c47). Its leakage at TT is therefore
higher than release 1.3's, and its hold buffers and spare cells sit
elsewhere in the core. The stagers' input word registers are clocked in
every cycle and select their load by ``in<p>_valid``, and the merges'
output and skid registers select theirs by ``out<p>_ready``, where release
1.3 gated their clocks by those inputs. The ports behave alike in every
cycle, in functional mode and in a test-mode capture. The spare cells
follow release 1.2's rules on the grade's own layout, and its
``hvx_spares.csv`` lists them. The grade's spare plan places 1,472 cells in
111 groups, 29 of them flip-flops (19 ``iclk``, 8 ``eclk``, 2 ``rclk``),
and none is used (run signoff-d013c47).


13 Release 2.1
==============

Release 2.1 is release 2.0 with the stagers' input word registers gated
again, and it replaces release 2.0 with no change to a chip's floorplan,
clocks or constraints (Siquijor-HVX Specification, section 16). Its
function, ports, registers and reset rules are release 2.0's.

13.1 Views and pins
-------------------

``make idle-handoff`` writes release 2.1's views into
``build/hvx-fast-idle/handoff`` as section 12.1 describes for release
2.0, and ``make idle-lef-compare`` holds its abstract to both release
1.3's and release 2.0's, with the same size and pins. On the views written
from the layout of run signoff-d013c47 the layout check and the constraints
check pass, and the timing check fails on 141, 116 and 70 of the 1,094
port checks at SS, TT and FF, the worst the hold of ``reg_addr[12]``,
pessimistic by 14.1 ps at SS (section 8).

13.2 Differences a chip sees
----------------------------

The constraints, port budgets and insertion delay bounds are release
2.0's. Its root muxes are held at SLVT for ``iclk`` and ``rclk`` and RVT
for ``eclk`` (Siquijor-HVX Specification, section 16.1). The word
registers' clock stops while ``in<p>_valid`` is low, so an idle cycle
draws less standard-cell power than in release 2.0. At TT the idle ratio
is 10.0% against release 2.0's 12.2% (run signoff-d013c47). As in release
2.0, flops that capture a functional path with less than 20 ps of setup
slack at SS take the SLVT twin of their cells, 72 flops in that run. The
spare cells follow release 1.2's rules on release 2.1's own layout, and
its ``hvx_spares.csv`` lists them. Its spare plan places 1,471 cells in
111 groups, 28 of them flip-flops (19 ``iclk``, 8 ``eclk``, 1 ``rclk``),
and none is used.

Release 2.1 is signed off. Run signoff-d013c47 gives SIGNOFF PASS on its
layout, with setup at +5.7 ps at SS in functional mode, and every project
check passes (Siquijor-HVX Specification, section 16.9). Its ``iclk`` and
``eclk`` trees reach their flops at 346.6 ps and 346.8 ps at TT, within
the grade's bounds of 342 ps and 350 ps. The tree stage aims the port
registers at 12 ps from their interface's mean in both modes, and they
stand within 17.2 ps of it, against the specification's 25 ps.


14 Release 3.0
==============

Release 3.0 is release 1.3 on a smaller outline. Its function, ports,
registers, clocks, constraints and reset rules are release 1.3's, and it is
implemented anew on a die of 103.680 x 135.000 um (13,997 um2) against
release 1.3's 113.184 x 146.610 um (Siquijor-HVX Specification, section
17). It needs a new place in the chip floorplan, and its abstract is its
own.

14.1 Views and pins
-------------------

``make compact-handoff`` writes release 3.0's views into
``build/hvx-compact/handoff`` from the layout with its spare cells and its
sign-off run, as section 8 describes for the releases: GDS, LEF, netlist,
Liberty and SPEF at each corner, and the constraints of both modes. The
590 pins keep release 1.3's names, directions, layers and edges, and their
order along each edge, so the nets of the four pipes, the register port
and the tester reach the block in the same sequence. Their positions and
pitch follow the shorter edges, as listed below from release 3.0's
abstract.

=====  =====  =====  ==================  ==================
Edge   Pins   Layer  Pitch, release 1.3  Pitch, release 3.0
                     (median)            (median)
=====  =====  =====  ==================  ==================
West   234    M4     0.624 um            0.576 um
East   234    M4     0.624 um            0.576 um
South  120    M5     0.912 um            0.816 um
=====  =====  =====  ==================  ==================

Each pipe's pins still fill its quarter of the west or east edge from the
north, ``iclk`` and ``eclk`` with their resets stand at the middle of the
west and east edges, and ``rclk`` and ``tclk`` at the middle of the south
edge. ``make compact-lef-compare`` holds the abstract to release 1.3's:
the same pin names, directions, use and layers, each signal pin on the
same edge in the same order, and a smaller size whose aspect lies within
1% of the released one. It fails on planted abstracts with two pins
swapped on one edge, one pin moved to another edge and one pin on another
layer.

The supply pins are the M8 and M9 straps of the block's grid at release
1.3's widths and pitches, so fewer of them cross the smaller core (section
3).

14.2 Differences a chip sees
----------------------------

The insertion delay matches the pipes' trees at 350 ps at TT and stands no
lower than 339 ps, which sign-off's port window at SS gives on release
1.3's tree. On release 3.0's own tree the same derivation gives 335.5 ps
(run signoff-d013c47). Every ingress register stands within 3.19 um of its
pin and every credit and egress register within 6.22 um. The views of run
signoff-d013c47 time every port within 4.0 ps of sign-off's timer at every
corner, since synthesis left no cell with two inputs on one net, so a chip
timer can use them as they stand. The spare cells follow release 1.2's
rules on release 3.0's own layout and are listed in its
``hvx_spares.csv``.

Release 3.0 is signed off. Run signoff-d013c47 gives SIGNOFF PASS on its
layout, and every project check passes (Siquijor-HVX Specification,
section 17.12). The port registers stand within 17.2 ps of their
interface's mean at every corner, the farthest in ``egress2`` at SS,
against the specification's 25 ps.

15 Release 4.0
==============

Release 4.0 is release 1.3 built from the 64-word register file. Its
function, ports, registers, clocks, constraints and reset rules are
release 1.3's, and each bank holds its 128 vectors in two
``fakeregfile_64x64`` macros, sixteen in all, on a die of 124.416 x
161.730 um (20,121.8 um2) against release 1.3's 113.184 x 146.610 um
(Siquijor-HVX Specification, section 18). It needs a new place in the chip
floorplan and a memory set that holds the 64-word macro, and its abstract
is its own.

15.1 Views and pins
-------------------

``make split-handoff`` writes release 4.0's views into
``build/hvx-split/handoff`` from the layout with its spare cells and its
sign-off run, as section 8 describes for the releases: GDS, LEF, netlist,
Liberty and SPEF at each corner, the constraints of both modes and the
spare cell report. The 590 pins keep release 1.3's names, directions,
layers and edges, and their order along each edge. Their positions and
pitch follow the longer edges, as listed below from release 4.0's
abstract.

=====  =====  =====  ==================  ==================
Edge   Pins   Layer  Pitch, release 1.3  Pitch, release 4.0
                     (median)            (median)
=====  =====  =====  ==================  ==================
West   234    M4     0.624 um            0.672 um
East   234    M4     0.624 um            0.672 um
South  120    M5     0.912 um            1.008 um
=====  =====  =====  ==================  ==================

Each pipe's pins still fill its quarter of the west or east edge from the
north, ``iclk`` and ``eclk`` with their resets stand at the middle of the
west and east edges, and ``rclk`` and ``tclk`` at the middle of the south
edge. ``make split-lef-compare`` holds the abstract to release 1.3's: the
same pin names, directions, use and layers, each signal pin on the same
edge in the same order, and a larger size whose aspect lies within 1% of
the released one. It fails on planted abstracts with two pins swapped on
one edge, one pin moved to another edge, one pin on another layer, and
one shrunk to 80%, which is of the wrong direction.

15.2 Differences a chip sees
----------------------------

The sixteen macros are the kit's ``fakeregfile_64x64``, whose GDS the
chip's memory set supplies, as it supplies release 1.3's macro. Each macro
clock pin stands behind a gate of its own, so each access clocks one macro,
and the sixteen macros draw 16.6 mW in sign-off's power check at TT against
release 1.3's 16.2 mW for eight, beside the 1.5 mW a macro that the
statement of work assumes for the IR estimate (run signoff-d013c47,
estimates on the macro's typical model). The read data of a bank passes a
2:1 select after the macro, which the Liberty views include, and the
latency stays 8 cycles. Every ingress register stands within 20 um of its
pin and every credit and egress register within 40 um, and every port
register within 25 ps of its interface's mean, since the tree stage aims
them (3.29 um, 6.63 um and 10.4 ps at worst, run signoff-d013c47). The
insertion delay matches the pipes' trees at 350 ps at TT and stands no
lower than 339 ps.