..
   ============================================================================
   spec.rst  Specification of the cross-pipe header-vector exchanger
   ============================================================================

==========================
Siquijor-HVX Specification
==========================


1 Design
========

Siquijor-HVX moves header vectors between the four pipes of a switch. Each
ingress pipe sends at most one vector a cycle on ``iclk``, together with the
number of its destination pipe. The block stages the vector, writes it into
one of the two banks of its destination queue, and the egress merge of that
destination reads both banks on ``eclk`` and issues the vectors in the order
in which each source sent them. Order between sources is not kept.

The datapath runs from west to east. Four ingress stagers, one per source,
hold the arriving vectors in flop FIFOs and stamp each with an order tag at
its grant. The bank allocator grants up to two vectors a cycle to each
destination, one per bank, and the write crossbar steers them into eight
destination banks. Each bank is a two-clock register-file macro of the kit,
written on ``iclk`` and read on ``eclk``. The four egress merges prefetch the
heads of both banks of their destination and restore per-source order. A
register port on the asynchronous ``rclk`` holds the credit limits, the gate
enables, the overflow flags and a counter per source and destination.

The block is one flat level with the top module ``hvx``. Its ports, the
parameter ``STAGE_DEPTH`` and the registers are specified in the Siquijor-HVX
Interface.

``STAGE_DEPTH`` was to be set after the first synthesis to the value in its
legal range whose cell count comes nearest the 48,000 cells first planned,
and the planned size was to be corrected if no value came within 10%. The
runs of the record "Stage depth and the synthesis size" gave 23,171 cells at
a depth of 20 and 27,968 cells at 32, so no legal depth comes within 10%.
``STAGE_DEPTH`` is therefore 32, the nearest value. Synthesis of the later
RTL at that depth (run synth-f29f605 of the table of runs) gives 29,366
standard cells with 5,448 um2 of cell area, and the eight macros add
2,201.5 um2. The planned size is corrected to about 29,400 standard cells
and eight macros. Nothing was added or removed to reach a size. Release
1.0's RTL synthesizes to 29,024 standard cells (run signoff-d013c47).
Release 2.0, a grade of release 1.3 at 1.25 GHz, is
planned in section 15.


2 Clocks and modes
==================

2.1 Clocks
----------

The four clocks are listed below.

=========  ==========  ==================================  ==========================================
Clock      Period      Relation                            Logic
=========  ==========  ==================================  ==========================================
``iclk``   941 ps      main clock                          stagers, allocator, crossbar, bank write
                                                           side, register file and counters
``eclk``   941 ps      same PLL, within 40 ps of ``iclk``  bank read side, prefetch, merges, egress
                       either way                          output registers
``rclk``   4.0 ns      asynchronous                        register bridge, ``rclk`` side
``tclk``   10.0 ns     scan shift only                     every flop, through the clock mux at each
                                                           root
=========  ==========  ==================================  ==========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps within a clock. Between
``iclk`` and ``eclk`` the 40 ps offset is added, which gives 70 ps for setup
and 48 ps for hold. The two clocks are timed as related clocks.

2.2 Crossings
-------------

Every path between ``iclk`` and ``eclk`` runs from one register to a single
capture register with no logic between them, and the two registers are
placed side by side in the macro channel of their destination. The
crossings are the write pointers (``iclk`` to ``eclk``), the read pointers
and the per-source issued counts (``eclk`` to ``iclk``), and the enable of
the read-side gates. The other side therefore sees a pointer or count one
cycle late. A late sample only delays a credit or a read and loses nothing.

The capture registers are neither gated nor reset. Each takes the value of
its launching register, reset or not, within one cycle, so every sample is
a whole value of the other side.

``rclk`` meets ``iclk`` only in the register bridge. The request and the
acknowledge are levels of a four-phase handshake, each passed through a
two-flop synchronizer (``hvx_sync``). The access itself (write flag,
address and write data) is held in ``rclk`` registers while the handshake is
open, and is copied into ``iclk`` registers in the cycle in which the
synchronized request rises. These 49 flops cross without synchronizers,
because their source is stable by then. The read data crosses back the same
way, held stable in the ``iclk`` side's read-data register.

2.3 Modes
---------

The block has two modes, set as shown below.

=========  ===============  ============  ==========================================================
Mode       ``test_mode``    ``scan_en``   Clocking
=========  ===============  ============  ==========================================================
func       0                0             ``iclk``, ``eclk`` and ``rclk`` on their logic, gates
                                          controlled by their enables
shift      1                1             ``tclk`` on every flop through the clock mux
                                          (``hvx_clock_mux``) at each of the three roots, every
                                          clock gate held open by its test input
=========  ===============  ============  ==========================================================

With ``test_mode`` at 1 and ``scan_en`` at 0 the block captures. As in shift
mode, ``tclk`` reaches every flop through the root muxes and every clock
gate is held open by its test input, so every gated clock follows its root
and every flop takes its functional input at each ``tclk`` edge. A register
behind a leaf gate has no other write enable and is written at every edge.
Each FIFO entry takes its stager's input register, which takes the vector
and destination at the pins, and each stager head takes the front of its
FIFO. Each limit register and ``GATE_ENABLE`` take their field of the write
data presented with the last register access, whether or not it lies in the
legal range. Each counter advances by one, and each ``OVERFLOW`` flag
takes its next value from the scanned state of its stager and of the
bridge. Section 12.2 gives the counters' capture in release 1.1, and
section 14.2 that of the ``no_credit`` flags of release 1.3. ``test_mode``
changes only while ``iclk``, ``eclk``, ``rclk`` and ``tclk`` are low.
Capture is not timed (Siquijor-HVX Integration Notes, section 6).

In shift mode every crossing between domains becomes a path within ``tclk``
whose skew is the difference between two trees. ``tclk`` is therefore
buffered from one point in the south to the three muxes with matched delay,
and the ``rclk`` tree is padded in shift mode to the insertion delay of the
``iclk`` tree. Hold in shift mode is repaired against the shift constraints
at every corner.

2.4 Clock trees
---------------

The trees are balanced to the leaf clock gates, because gated and ungated
flops sit on branches of unequal depth. The registers of each port interface
pass through the same sequence of cells from the root. On the ungated ones
(the input valid and ``in<p>_credit`` registers, and ``out<p>_valid``) a
clock gate whose enable is tied high stands in, and it is kept through
synthesis and layout. Their arrival times then stay close to their
interface's mean at every corner. The skew, insertion delay and
port-register targets are given in section 9.1.

The ``iclk`` and ``eclk`` trees must reach their flops at the insertion
delay of the pipes' trees, 350 ps at TT, and not later. A tree that arrives
earlier moves every port register against the pipe flop at the other end of
its path by the same amount. Sign-off allows a port register to stand up to
5% of the period (47.05 ps) from its interface's mean, and the registers of
each interface are held within 25 ps of that mean. The 22 ps that remain
are the most by which the block's mean may lead the pipes' trees, so a tree
matches them between 328 ps and 350 ps at TT. Both clocks are judged
against both bounds.

The insertion is set by buffers (pads) ahead of each root mux. They are
inserted at the tree stage in whole buffers and sized to the target, and
trimmed again once the layout is routed. A clock whose insertion stops
below the middle of its lower bound and the aim at the tree stage takes
one more pad, and every pad is then sized in turn to land nearest the aim,
since the sizes of one pad alone cannot close a gap of nearly a whole pad.
The routed trim measures both clocks at TT on the routed wires, swaps the
pad size whose forecast lands nearest below 350 ps, routes the pad's nets
again and measures anew, up to three rounds. The flow's extraction reads
about 20% more wire capacitance than sign-off's, so the trimmed tree lies
about 1.5 ps lower at sign-off.

A release may name the cell of each root mux (``CLOCK_MUX_CELLS``). The
tree stage sets the named cell back and holds it right after the tree
builder, before the pads are sized on its delay. A pad or a ``tclk``
branch buffer is placed ahead of a held mux by one procedure, which frees
the mux for that insertion alone.

A release may also set an aim for its port registers
(``PORT_REGISTER_AIM``). The tree stage then moves each port register that
stands further than the aim from its interface's mean at SS. A late
register, or its own port gate where that gate clocks only port registers,
is tapped one tree level higher, and an early one is padded ahead of its
clock pin, unless the move takes it outside its clock's range of flop
arrivals. The interfaces are those of the port register script, and each
is taken in both modes. In shift mode (``test_mode`` and ``scan_en`` at 1)
the merges' skid words drop out of their egress interface, so the mean of
that interface moves. A register whose means differ by mode, or that
belongs to two interfaces, aims midway between its means, with the aim
narrowed by half their gap. Releases 1.3, 2.1, 3.0 and 4.0 aim at 12 ps,
and release 2.0 at 20 ps.


3 Resets
========

3.1 Effect of each reset
------------------------

Each reset is asynchronous at its pin and re-timed by a synchronizer
(``hvx_reset_sync``) of two flops in its clock domain. All logic is reset
synchronously, so every flop can be a scan flop. The reset inside a domain
follows its pin by two rising edges of the domain's clock, or three when the
first flop resolves late, on assertion and on release alike. The flops take
their reset values at the next edge.

While a domain is in reset, every clock gate of that domain is held open,
because the reset is part of every gate's enable. Gated flops therefore see
the reset. ``irst_n`` and ``erst_n`` are combined before the synchronizers of
the queue reset, so both pipe domains enter and leave the queue reset within
one cycle of each other.

The effect of each reset alone is given below.

============  ====================================  =====================================
Reset         Clears                                Keeps
============  ====================================  =====================================
``irst_n``    everything in ``iclk`` and ``eclk``   the ``rclk`` side of the bridge, and
              (stagers and their ingress credits,   the bridge's read-data register
              allocator, queues, merges, register
              file, ``iclk`` side of the bridge)
``erst_n``    the ``eclk`` domain, and in ``iclk``  stager contents, ingress credit
              the allocator, crossbar, write        state, register file
              pointers, destination credits and
              grant counts
``rrst_n``    the ``rclk`` side of the bridge       everything else
============  ====================================  =====================================

A reset of either pipe clock flushes the destination queues, because a write
side and a read side with different histories would corrupt them. An egress
reset keeps the stagers, because the ingress pipes, which it does not reset,
would otherwise receive their credits a second time. The staged vectors are
delivered after it with sequences from 0. The bridge's read-data register is
not reset, so that an acknowledge overtaken by ``irst_n`` returns the value
read before it. The crossing capture registers have no reset, as section 2.2
states. The output register of each merge resets its source field, so that
no control output is unknown after reset, and leaves its vector field, which
is read only with ``out<p>_valid``. What each reset shows at the ports is
specified in the Siquijor-HVX Interface, section 7.

3.2 Minimum lengths
-------------------

The minimum length of each reset is given below.

============  ===================  =====================================================
Reset         Minimum length       Set by
============  ===================  =====================================================
``irst_n``    32 ``iclk`` cycles   a register handshake overtaken by the reset
``erst_n``    8 ``eclk`` cycles    gate opening, clear and the crossing registers
``rrst_n``    4 ``rclk`` cycles    clear of the ``rclk`` side of the bridge
============  ===================  =====================================================

Because the first synchronizer flop can resolve a change one cycle late, the
reset inside a domain can be one cycle shorter than at the pin. Every
minimum below includes that cycle.

The ``erst_n`` minimum covers the needs listed below, in ``eclk`` cycles.

============================================================  ======
Need                                                          Cycles
============================================================  ======
Change resolved late by the synchronizer                      1
Clock gates opened by the reset                               1
Synchronous clear of every flop behind them                   1
Offset between the ``eclk`` and ``iclk`` queue-side resets    1
Crossing registers take the cleared values of the other side  1
Total                                                         5
============================================================  ======

The 8-cycle minimum leaves 3 cycles of margin. The same needs apply to
``irst_n``, but its length is set by the register handshake. When ``irst_n``
overtakes an access that the ``iclk`` side has already performed, the
acknowledge level may have been captured by the ``rclk`` side just before
the reset cleared it. The ``rclk`` side then pulses ``reg_ack`` and drops its
request. The ``iclk`` side must not leave reset before that fall has reached
it, or it would see the old request still high and perform the access a
second time against the newly reset register file. The synchronizer flops
have no reset and keep sampling the request throughout. The path is bounded
as shown below, counted from the edge at which the reset clears the
acknowledge level.

=====================================================================  ==========
Step                                                                   Bound
=====================================================================  ==========
First ``rclk`` synchronizer flop resolves the acknowledge late         4.00 ns
Acknowledge level through the second ``rclk`` synchronizer flop        4.00 ns
``reg_ack`` pulsed and the request level dropped                       4.00 ns
Request low through both ``iclk`` synchronizer flops, one resolving    2.82 ns
late
Total                                                                  14.82 ns
=====================================================================  ==========

The total is 15.75 ``iclk`` cycles, so the ``iclk`` side needs about 16
cycles in reset and 17 at the pin. The 32-cycle minimum (30.1 ns) leaves
about 15 cycles of margin.

The ``rrst_n`` minimum covers one cycle resolved late, one cycle of clear of
the ungated ``rclk`` side and two cycles of margin. The handshake needs no
cover here. The ``iclk`` side sees the request fall and drops its
acknowledge, and the ``rclk`` side raises no new request before it has seen
the acknowledge low.


4 Units and pipeline
====================

4.1 Units
---------

The units are listed below. Each module is in a file of its own.

====================  ===========================  =====  ===========================================
Unit                  Module                       Count  Contents
====================  ===========================  =====  ===========================================
Ingress stager        ``hvx_stager``               4      input register, flop FIFO of 56 bits with
                                                          one entry fewer than ``STAGE_DEPTH``, a
                                                          registered head, ingress credit state,
                                                          grant count per destination
Allocator, crossbar   ``hvx_allocator``            1      up to two grants a cycle per destination,
                                                          round-robin, one per free bank, grant
                                                          pointers, 4:1 crossbar, a write register
                                                          per bank
Destination queue     ``hvx_dest_queue``           4      two banks, write and read pointer per bank,
                                                          capture registers of the crossings
Egress merge          ``hvx_merge``                4      three-entry prefetch per bank, issued
                                                          counts, pick, two-entry output skid buffer
Register file         ``hvx_regs``                 1      limits, gate enables, overflow flags,
                                                          16 counters of 32 bits
Register bridge       ``hvx_reg_bridge``           1      ``rclk`` and ``iclk`` sides of the
                                                          handshake, read-data register
Bank memory           ``hvx_bank_ram``             8      one ``fakeregfile_128x64`` macro, write
                                                          mask tied to all ones
Cell wrappers         ``hvx_clock_gate``,                 kit clock gate, clock mux, two-flop
                      ``hvx_clock_mux``,                  synchronizer, reset synchronizer
                      ``hvx_sync``,
                      ``hvx_reset_sync``
====================  ===========================  =====  ===========================================

4.2 Bank word
-------------

A bank word holds a vector and its tag, as shown below. The sequence stamped
at a grant is the low byte of the 9-bit grant count of that source and
destination, which then advances. The same count serves the destination
credit (section 5.1).

=======  ========  ===========================================
Bits     Field     Contents
=======  ========  ===========================================
[63:62]  source    ingress pipe that sent the vector
[61:54]  sequence  per-source sequence within the destination
[53:0]   vector    vector as received, not interpreted
=======  ========  ===========================================

4.3 Pipeline and latency
------------------------

The uncontended path is given below, counted in rising edges after the cycle
in which ``in<p>_valid`` is high at the pin.

====  ==========================================================================
Edge  Event
====  ==========================================================================
1     input register
2     stager head, written directly when the FIFO is empty
3     grant, tag and crossbar into the bank write register
4     macro write, write pointer advances
5     write pointer captured in ``eclk``
6     macro captures the read address (the read pointer register) and the read
      enable (decoded from the captured write pointer)
7     read data in the prefetch entry, with its match flag
8     pick into the output register, ``out<p>_valid`` high
====  ==========================================================================

The latency is 8 cycles, against the limit of 10 in section 9.1. A read
enable registered for timing would load at edge 6 from a register set at
edge 5 and give 9 cycles. A word is read at least two cycles after it was
written, and no read meets a write to the same address.


5 Credit, bank and order rules
==============================

5.1 Ingress stager
------------------

A stager holds ``STAGE_DEPTH`` vectors, in a FIFO of one entry fewer and
the registered head that the allocator sees. The input register
holds one more vector in passing and is not counted in that capacity. A
vector is dropped when the FIFO is full in the cycle in which the vector
leaves the input register, even if the head is granted in that cycle. The
drop sets the source's overflow flag.

The stager keeps the credits held by its pipe and the vectors that it holds
in two counts. A credit is returned while their sum is below the ingress
credit limit. A vector that arrives while the pipe holds no credit takes
none and is counted as held, so a pipe that breaks the credit rule cannot
stall its link for good. A pipe that obeys its credits never meets a full
FIFO, because its vectors in the stager never number more than the limit.

5.2 Destination credits
-----------------------

A vector from source s to destination d is granted only if s holds a credit
for d and a bank of d is free. The stager of s counts its grants to d in a
9-bit count. The merge of d counts the vectors that it has picked for each
source in a 9-bit issued count, and that count crosses to ``iclk`` like a
pointer. The vectors outstanding are the grant count less the issued count
seen in ``iclk``, and s holds a credit while they are fewer than the
destination credit limit. With the default limit of 64, four sources fill
exactly the 256 words of a destination.

The credit check reads a flag registered in the cycle before the grant. The
flag is worked out both for the count as it stood and for one more grant, and
a grant in the previous cycle selects the second. The check is therefore
exact for the grants. It can only err on the safe side for the issued count,
which it sees one cycle late. A limit written in one cycle governs the grants
from two cycles later.

5.3 Banks
---------

A bank is free if its occupancy is below 128 and no other grant takes it in
the same cycle. Occupancy counts from a grant pointer, which advances at the
grant, against the read pointer seen in ``iclk``. A word still in the bank
write register is therefore already counted. As with the credits, the
bank-free flags are registered in the cycle before the grant, and a bank
granted in the previous cycle needs room for one more word.

The allocator grants up to two heads a cycle for each destination, one per
free bank, searching the four stager heads in round-robin order. The
round-robin pointer moves past the last source granted. The preferred bank
is the emptier one by the occupancies of the previous cycle, and bank 0 on a
tie. With both banks free, the first source in round-robin order takes the
preferred bank and the second source takes the other. With one bank free,
one source is granted into it.

5.4 Prefetch and pick
---------------------

Each bank has three prefetch entries in the merge. A bank reads when the
captured write pointer differs from its read pointer and its prefetch
entries plus the read in flight number fewer than three. The pick of the
same cycle is not counted, so no path runs from the pick to the macro pins.
Three entries sustain one word a cycle from one bank.

The merge keeps the issued count of each source, and its low byte is the
next expected sequence of that source. A prefetch head is eligible when its
sequence equals the expected sequence of its source. The match is worked out
as each word lands in or moves up the prefetch, and is held in a flag beside
the head. The pick takes only prefetch heads, never the macro's read data
directly. When both heads are eligible it takes the bank that it did not
take last time, which a register holds. The pick advances the issued count
of that source.

The output register is the first of two skid entries. The pick goes ahead
while the registered skid fill is below two, and ``out<p>_ready`` only moves
the first entry out. ``out<p>_ready`` therefore never reaches the pick. The
pick (tag compare, bank choice, sequence advance) is a loop closed in one
cycle.

5.5 Order
---------

Within a bank the words of one source are in order. The oldest word of a
queue is always a bank head or a prefetch head and is always eligible, so the
merge cannot deadlock while a word is queued.

A word read out of its bank into the prefetch no longer counts in the bank's
occupancy. The bank size therefore does not bound the unissued vectors of a
source. The destination credit does, because the issued count advances only
at the pick. Order across the wrap of the 8-bit sequence rests on that bound.
The destination credit limit is therefore at most 256, the size of the
sequence space, and no two unissued vectors of one source in one
destination carry the same sequence.


6 Clock gating and power
========================

Clocks are gated at two levels by the kit's integrated clock gates behind
``hvx_clock_gate``. A root gate per unit (each stager, the allocator, the
write side and the read side of each destination, each merge, the counters)
closes when the unit holds no work and no input to it is valid. Leaf gates
close each FIFO entry, prefetch entry, bank write register and register that
is not being written. Each register of the register file has a leaf gate of
its own, and the counters stand under a root gate. A gate's enable is worked
out in the cycle of the write, so no transfer waits for a gate.

The reset of a domain is part of the enable of every gate in that domain,
root and leaf alike. The root gates form five groups, which the gate-enable
register can hold open (Siquijor-HVX Interface, section 6.4). The register
acts on the root gates only and has no functional effect.

The flops left ungated are listed below.

- The input valid, ``in<p>_credit`` and ``out<p>_valid`` registers, behind a
  gate whose enable is tied high (section 2.4).
- The ingress credit counts of each stager.
- The bank-free flags and the bank preference of the allocator.
- The crossing capture registers of both directions.
- The register bridge and the synchronizers.

When the block holds no vector and no register access, no reset acts and
every bit of ``GATE_ENABLE`` is 1, every clock gate is closed except the
eight that stand in for ungated port registers (section 2.4), one in each
stager and one in each merge. The idle power target rests on this rule.

The pointers, grant counts and issued counts are gated on their launching
side. Their root gates are open in every cycle in which they change, and
their capture registers are ungated, so a credit return or a pointer never
waits behind a closed gate.

Power is measured at the typical corner (TT, 0.70 V, 25 C) on the final
netlist with sign-off's extraction of the routed layout. The activity comes
from the testbench's workload run over its 2,000-cycle throughput window and
from its idle run, in which ``iclk``, ``eclk`` and ``rclk`` run and no vector
is sent, over 2,500 cycles. ``tclk`` is stopped in both windows, as in
functional operation. The ratio of section 9.1 is the idle run's standard-cell power
(clock tree, registers, combinational cells and their leakage) over the
workload run's. The macros are reported apart and left out, since the limit
is set on standard-cell power. Their figures rest on the typical-only model
and are estimates.

The sign-off command adds 1.5 mW to each macro's modelled power. Its power
total and its static IR analysis therefore count each bank at about 3.4 to
3.7 mW, above the 1.5 mW at full read and write that the IR target assumes,
and it averages the whole workload run with reset and drain. Its total is
reconciled with the ratio's figures in the record "Power figures of
sign-off and of the ratio".


7 Scan
======

Every flop except the first stage of each synchronizer is an ``SDFH`` scan
flop. The spare flops (section 13) are plain flops outside the chains,
and the ``no_credit`` flags of release 1.3 are scan flops in them (section
14.3). The flops are stitched into 16 chains of equal length, within 5%,
after the first global placement, once the port registers stand beside
their pins (section 8.3). A chain stays in one clock domain where
it can, and a lockup latch (``DLLx1``) is placed where it crosses. Within a
domain the flops are ordered by gating branch and then by location, which
keeps most hops under one leaf gate. ``SDFH`` has only an inverted output,
and every hop of a chain inverts. The shift simulation accounts for it.

Synthesis at a depth of 32 holds 11,879 flops (record "Stage depth and the
synthesis size"), which gives chains of about 740 flops. The final netlist
of release 1.0 holds 11,977 scan flops in chains of 748 or 749 (run
signoff-d013c47).


8 Floorplan
===========

8.1 Placement of units
----------------------

The outline is 1.3 times as tall as wide. Vectors enter on the west edge and
leave on the east edge, and the eight bank macros stand in two rows along the
north and south core edges. Every macro channel opens into the middle of the
core, so the nets between the spine and the channels never cross a macro.
The regions are listed below.

=====================  ============================================  ===============================
Region                 Contents                                      Place
=====================  ============================================  ===============================
Stagers                stager p beside its ingress pins, in pipe     west
                       order from the north
Spine                  allocator, grant pointers and crossbar        middle, between the macro rows
Register file and      register file, counters, bridge, ``rclk``     toward the south
bridge                 root mux, ``tclk`` buffer point
North macro row        destinations 0 and 1, destination 0 at the    along the north core edge
                       east end
South macro row        destinations 3 and 2, destination 3 at the    along the south core edge
                       east end
Output registers       output and skid registers of pipe p beside    east edge
                       its egress pins
South strip            register port and test pins                   south edge
=====================  ============================================  ===============================

The floorplan script finds each region's objects by query and holds the
exact coordinates. The outline, the utilization and the channel width of the
final layout are given in section 9.2, beside the estimates that sized them.

8.2 Macros
----------

ASAP7 is a FinFET process, so a macro is never turned by 90 degrees, whatever
symmetry its abstract declares. The macro is 8.36 um wide and 33.6 um tall at
R0, with every signal pin on its west edge. Each destination's pair stands as
bank 0, a channel and bank 1 from west to east. Bank 0 is mirrored, so that
both pin edges face the channel, as shown below.

======  ===========  =========
Bank    Orientation  Pin edge
======  ===========  =========
0       MY           east
1       R0           west
======  ===========  =========

The pairs are placed from west to east in each row as listed below.

=========  ==========================================  ===========================
Row        West to east                                Edge
=========  ==========================================  ===========================
North      destination 1, destination 0                north core edge
South      destination 2, destination 3                south core edge
=========  ==========================================  ===========================

Each channel is as tall as the macros and is closed by the core edge at one
end and open to the core at the other. The channel holds its destination's
write registers and their hold cells, the pointers with their capture
registers, the prefetch entries, the pick and the issued counts. The pins
are ordered along the edge from south to north as read data, write data,
read address, write address, write mask, and the enables and clocks. In the
north row the read data therefore lies at the open end of the channel, and
in the south row at the closed end.

The macros block M1 to M4, and only M5 to M7 carry signals over them. The
write data, pointers and issued counts reach the channel through its open
end, and the pick output leaves the same way toward the output registers
on the east edge. In the layout of run rows-a4adc7e 1,235 routed nets pass
over the macros, and global routing ends without overflow. The final
layout of release 1.0 in run signoff-d013c47 keeps that floorplan, and its
router leaves no marker. The floorplan script finds the macros by query
and places them, and the CI floorplan check requires bank-0 macros at MY
and bank-1 macros at R0.

The floorplan also blocks M5 over the first track inside each bank's pin
edge, over the macro's full height. A via dropped from that track laps the
end of the macro's M4 supply stripe beside the pin and shorts the two
(record "Bank pin access and the last insertion pad"). The pins are
reached along M4 or from the track over the halo.

8.3 Pins and power grid
-----------------------

The pins are placed on the edges given in the Siquijor-HVX Interface, section
2. ``iclk`` enters on the west, ``eclk`` on the east, and ``rclk`` and
``tclk`` on the south.

Each flop that a pipe's port reaches through buffers and inverters,
forward from an input or back from an output, is set beside its pin in
the scan stage, before the chains are ordered by place. A flop of a unit
strip goes to its pin's height in the strip, and any other to the core's
edge by its pin. The unit strips are the egress strips of every release
and the ingress strips of releases 3.0 and 4.0. The placement stage then
holds these registers where legalization leaves them while it improves
the rest of the placement. The input registers must stand within 20 um of
their pins, and the credit and egress registers within 40 um. The port
reach checks (``make port-reach`` and ``make port-beside``) measure this
on the placed layouts of releases 1.0 and 1.3 and on the final layouts of
releases 3.0 and 4.0. Releases 1.1 and 1.2 keep release 1.0's placement.
The checks' planted case reads release 1.0's global placement, before the
move, and must fail both.

Signals route on M1 to M7. The supply uses the M1 and M2 rails, straps on M5
and M6, and a mesh on M8 and M9 whose top straps are the block's supply
pins. The macros' M4 supply pins are reached from the M5 straps above them.


9 Sizes and margins
===================

Figures marked as estimates rest on cell areas before layout or on the
macro's model, which exists only at the typical corner and is applied at
every corner. The layout replaces the first kind. Figures that rest on the
macro's model (paths to and from its pins, its power and the IR drop that
includes it) stay estimates.

9.1 Targets
-----------

The targets are listed below with the check that measures each and its
result on release 1.0's layout in run signoff-d013c47. That run is ``make
signoff`` from a clean checkout of commit d013c47 with an empty build
folder: every layout rebuilt from synthesis on, the full sign-off run,
which records its figures, and the project's own checks after it (section
10.4).

==============================  ==================================  ========================  ==============================================
Target                          Limit                               Measured by               Result
==============================  ==================================  ========================  ==============================================
Setup and hold                  SS 0.63 V 100 C, hold also at TT    sign-off                  met in both modes at every corner, worst setup
                                and FF, both modes                                            +42.2 ps (func, SS), worst hold +1.6 ps (shift,
                                                                                              SS), paths through the macro are estimates
Skew within ``iclk``, ``eclk``  80 ps among the flops of each       own script                ``iclk`` 41.9 ps, ``eclk`` 49.2 ps, both worst
                                clock, every corner                                           at SS
Port registers                  within 25 ps of their interface's   sign-off clocks check,    20.8 ps worst (egress pipe 2, SS), and the
                                mean, every corner                  own script                clocks check passes
Insertion delay                 350 ps at TT, and not below 328 ps  own script                ``iclk`` 349.1 ps, ``eclk`` 347.6 ps
                                (section 2.4)
Hold buffers and delay cells    under 8% of standard-cell area      own report by cause       4.59% (3,708 cells, 329.2 um2 of 7,166.9 um2),
                                                                                              of which cross-domain 1.52%, macro pin 2.37%,
                                                                                              scan 0.55% and other 0.15%
Idle over full-load power       at most 14%                         own report                10.1% (idle 1.833 mW, full load 18.144 mW,
                                                                                              standard cells at TT on sign-off's
                                                                                              extraction, macros apart)
SLVT cells                      at most 32%                         own script                0% (none of 37,181 standard cells)
Static IR drop                  3% per rail                         sign-off                  1.42% on VSS, 1.10% on VDD (estimate, each
                                                                                              macro counted at its model's power plus
                                                                                              1.5 mW)
Scan chains                     16                                  own script, shift         16 chains of 748 or 749 flops shift correctly
                                                                    simulation                on the final netlist
Uncontended latency             at most 10 cycles                   testbench latency run     8 cycles
Sustained throughput            at least 3.6 vectors a cycle        testbench workload run    3.773 vectors a cycle
Outline                         die area at most 16,594 um2         sign-off goal             16,594 um2 (113.184 um x 146.610 um)
==============================  ==================================  ========================  ==============================================

The slack of release 1.0 in run signoff-d013c47 is given below by mode and
corner. It is timed on extracted parasitics with 5% OCV. Paths to and from
the macro pins rest on the typical-only model and are estimates.

=====  ======  ==========  ========
Mode   Corner  Setup       Hold
=====  ======  ==========  ========
func   SS      +42.2 ps    +33.1 ps
func   TT      +181.5 ps   +20.9 ps
func   FF      +252.0 ps   +11.3 ps
shift  SS      +799.1 ps   +1.6 ps
shift  TT      +847.3 ps   +4.2 ps
shift  FF      +873.6 ps   +5.8 ps
=====  ======  ==========  ========

The worst setup path at SS ends on bit 26 of counter 10 in the register
file. At TT and FF it runs from the ``out1_ready`` pin to the enable of the
port data gate in the merge of destination 1, a port path with the budget
of section 9.7. In functional mode the least hold slack lies on scan hops
into the ``fits_two`` flags of stager 1. In shift mode it lies on the D
pins of the bridge's read-data register (``reg_rdata[2]`` at SS and
``reg_rdata[22]`` at TT and FF).

Skew is the spread of the late clock arrival over the flops of one clock,
without on-chip derates, as the tree builds it. The bank macro clock pins
are left out of the target. Each stands behind a leaf gate of its own. The
macro's write and read paths and the hold cells at its input pins rest on
the typical-only macro model, so their figures are estimates.

Sign-off's own figure ``clock_skew_ns`` (122.9 ps in run signoff-d013c47)
is a different quantity. It is the largest spread of the mean of early and
late arrival over the registers of any one clock in either mode, lockup
latches included. On the layout of run signoff-9106a95, where it read
106.0 ps, it came from ``tclk`` in shift mode at SS, where one clock runs
through all three trees. Its pair was the read pointer of destination 1 on
the ``eclk`` branch and a lockup latch on the ``rclk`` branch, which no
timing path joins. Within ``iclk`` and ``eclk`` in functional mode,
sign-off's definition read 28.7 ps and 64.4 ps at SS on that layout (45.0
ps over the ``eclk`` flops alone). With the derates and the common-path
credit of a timing check, the worst pair of ``eclk`` flops read 85.7 ps at
SS, and of ``iclk`` with the macro pins 91.1 ps, both on pairs that no path
joins (record "Sign-off's skew figure and skew by pin pair").

The insertion pads were set at the tree stage in three earlier attempts,
whose routed trees came about 3.5 ps above the tree stage's figure (last
353.1 ps in run signoff-3a778df). The pads are now trimmed again once the
layout is routed (section 2.4, record "Insertion pad trim on the routed
layout").

9.2 Core area
-------------

The core is sized for 54% utilization at the floorplan. The estimate below
takes the standard-cell area of the placed run flow-ci-f29f605, which holds
the scan flops, taps and repair buffers, and the macros' footprint from
their abstract.

=======================================  ======================================
Item                                     Value
=======================================  ======================================
Standard cells at synthesis              5,448 um2 (run synth-f29f605)
Standard cells at placement              6,716.5 um2 (run flow-ci-f29f605)
Macros, 8 x 8.36 um x 33.6 um            2,247 um2
Core at 54% (estimate)                   16,600 um2
Width and height (estimate)              113 um x 147 um
=======================================  ======================================

The macro area of 2,201.5 um2 in section 1 is the area that synthesis
reports for the macros. The floorplan counts the 2,247 um2 that they cover.

The final outline and release 1.0's routed utilization are given below (run
signoff-d013c47). Utilization counts the standard cells and the macros over
the core. The core is 1.301 times as tall as wide. The outline was fixed at
RTL freeze (section 11), and the die and core are inputs of the floorplan
since then. The floorplan reports the utilization that this outline gives
the netlist, and the floorplan check fails a netlist outside 54% plus or
minus 1 point. A netlist grown by 1,500 unconnected ``BUFx12f`` cells reads
56.1% and fails it.

=======================================  ======================================
Item                                     Value
=======================================  ======================================
Die                                      113.184 um x 146.610 um (16,594 um2)
Core                                     111.024 um x 144.450 um (16,037 um2)
Utilization routed                       58.7%
=======================================  ======================================

The routed figure holds the clock tree, the hold cells and the repair
buffers, 7,166.9 um2 of standard cells in all.

9.3 Channel and macro rows
--------------------------

The channel of one destination holds the cells listed below (estimate).

==========================================================  ==========
Contents                                                    Cells
==========================================================  ==========
Queue and merge at synthesis, depth 32                      282 um2
Bank write registers, 2 x 71 scan flops                     52 um2
Scan flops in place of the queue's and merge's 680 flops    50 um2
Hold cells at the macro input pins (section 9.6)            32 um2
Total                                                       416 um2
==========================================================  ==========

The queue and merge figure is a quarter of their area at depth 32 in the
record "Stage depth and the synthesis size". At 60% local density over the
33.6 um height of the macros, the channel needs about 21 um, and about 25 um
with the keep-outs beside the macros. A pair is then about 42 um wide, and a
row of two pairs about 84 um of the 113 um core width. The two rows leave a
middle band about 77 um tall for the spine, the stagers' east part and the
register file. The channel is denser than the core because its cells have
short, fixed connections to the macro pins beside them.

9.4 Latency
-----------

The 8 cycles leave 2 of the allowed 10. One is taken if the read enable has
to be registered (section 4.3), and the other is kept for a stage that fails
setup at SS. A stage has 911 ps at SS after the setup uncertainty. The two
full stages are the grant (credit check, bank check, round-robin, tag and
crossbar) and the pick loop. The macro's read data arrives 218 ps after its
clock (estimate), which leaves the prefetch entries ample time in the same
channel.

9.5 Throughput
--------------

Each stager dequeues at most one vector a cycle, and each destination takes
at most two. With full-rate ingress and uniform random destinations, the
number of heads for one destination follows a binomial distribution over the
four sources with probability 1/4. Three heads occur with probability 3/64
and leave one waiting, and four occur with probability 1/256 and leave two.
That loses 14/256 = 0.055 grants a cycle per destination and 0.22 in all, so
about 3.78 vectors a cycle are expected against the 3.6 required, a margin
of 5%. The estimate assumes egress always ready and no credit or bank stall,
which the default limits and 128-word banks allow under uniform traffic.
Each destination then receives 0.945 vectors a cycle against a drain of one,
so its queue stays short. The staging depth does not change the peak figure.
The sustained workload run measured 3.773 vectors a cycle.

9.6 Hold budget
---------------

Hold buffers and delay cells must stay under 8% of the standard-cell area,
which is about 537 um2 of the 6,716.5 um2 placed in run flow-ci-f29f605. The
planned share is about 5.6%, split by cause as shown below (estimate). Each
repaired endpoint is allowed 0.2 um2, about two hold cells or 70 ps at FF.

=======================================  =========  ===============  =========  =====
Cause                                    Endpoints  Hold needed      Area       Share
=======================================  =========  ===============  =========  =====
Macro input pins, 8 x 80                 640        50 ps macro      128 um2    1.9%
                                                    hold + 8 ps
``iclk`` and ``eclk`` crossings          280        48 ps + skew     56 um2     0.8%
Scan hops between gating branches        250        8 ps + skew      50 um2     0.7%
Scan hops within a branch, reserve       700        8 ps + skew      140 um2    2.1%
Total                                                                374 um2    5.6%
=======================================  =========  ===============  =========  =====

The macro hold time comes from the typical-only model and is seen at every
corner. The write and read-address registers stand at the macro pins, so
their hold cells add little to the setup path. About 160 um2 stay in reserve
below the limit. On the routed layout hold is repaired wherever the worst
hold slack lies below 3 ps, not only where it is negative, since sign-off's
extraction reads short paths a few ps faster than the router's. Releases
2.0 and 2.1 repair shift hold below 18 ps (section 15.6).

Release 1.0's final layout uses 4.59% (section 9.1). The macro pins and
the crossings take more than planned and the scan hops less, and the macro
pins' share is an estimate, since it rests on the typical-only hold time.

9.7 Port budgets
----------------

The time left inside the block on each port path at SS is given below. It
is the period less the external delay of the Siquijor-HVX Interface, section
2, and the setup uncertainty. The clocks' insertion delay matches the pipes'
trees and is left out.

=================================  ===============  =============  ================================
Path                               External delay   Inside         Placement
=================================  ===============  =============  ================================
Ingress pins to input registers    425 ps           486 ps         registers within 20 um of the
                                                                   pins
``in<p>_credit`` register to pin   425 ps           486 ps         beside the ingress pins
Egress registers to pins           470 ps           441 ps         beside the egress pins
``out<p>_ready`` to skid buffer    470 ps           441 ps         beside the egress pins
Register port, both ways           1.6 ns           2.37 ns        south strip
=================================  ===============  =============  ================================

The flop's setup or clock-to-output time, about 35 ps and 90 ps at SS, comes
out of the inside share. About 450 ps then remain for wire and buffering on
the ingress inputs and about 350 ps on the egress outputs.


10 Verification
===============

10.1 Testbench
--------------

The specification and a transaction-level reference model come before the
RTL. The self-checking top-level testbench is written from this
specification and the Siquijor-HVX Interface, independently of the RTL. The
reference model keeps, for each source and destination, the accepted
vectors in their order, and holds the register file, the credit limits and
the reset rules. The testbench compares every egress transfer with it and
checks every port rule of the Siquijor-HVX Interface.

The port models of the testbench are listed below.

=====================  ======================================================================
Model                  Behaviour
=====================  ======================================================================
Ingress pipe           counts its credits, sends only with a credit, with random gaps and
                       random destinations, and can be told to send without a credit
Egress sink            drives ``out<p>_ready`` high, at random, or low for long stalls, and
                       records each transfer with its cycle
Register requester     holds a request until ``reg_ack``, drops it or keeps it high for
                       the next access, and starts at a random phase of ``rclk``
Reset driver           changes each reset pin at a random phase of its clock, at the
                       minimum length of section 3.2 or longer
=====================  ======================================================================

The testbench clocks ``iclk`` and ``eclk`` at the period of the run and
``rclk`` at 4.0 ns, asynchronous to both. Each seed starts ``rclk`` at its
own time, 1.117 ns to 3.116 ns into the run, and so at its own phase
against ``iclk``. Where 4.0 ns is a whole number of ``iclk`` periods, as at
0.8 ns, the ``rclk`` edges keep that one phase for the whole run. At
0.941 ns they move 236 ps against ``iclk`` in every ``rclk`` cycle. The
registers run clocks ``rclk`` at 4.001 ns, so that at 0.8 ns its edges
drift by 1 ps against ``iclk`` in every ``rclk`` cycle and pass through
every phase, coincident edges included. A run may slow ``rclk`` by at most
1%, which no constraint forbids.

Some accesses of the limits and registers runs are timed to the ``iclk``
cycle in which they are performed. They start on a grid of access periods.
An access period is the smallest whole number of phase periods, the
periods over which the ``rclk`` and ``iclk`` edges repeat at the same
phase, that is at least 19 ``rclk`` cycles long, the longest access that
the testbench allows from the request through its acknowledge timeout of
16 cycles to the release. Accesses started a whole number of access
periods apart meet ``iclk`` at the same phase and cannot overlap, at any
ratio of the periods. An access due on the grid that starts late fails the
run. The access periods of the runs are listed below.

======================  ===============  ===============  ===================
Runs                    ``iclk`` period  ``rclk`` period  Access period
======================  ===============  ===============  ===================
others, 1.0 to 1.3      0.941 ns         4.0 ns           941 ``rclk`` cycles
registers, 1.0 to 1.3   0.941 ns         4.001 ns         941 ``rclk`` cycles
others, 2.0 and 2.1     0.8 ns           4.0 ns           19 ``rclk`` cycles
registers, 2.0 and 2.1  0.8 ns           4.001 ns         800 ``rclk`` cycles
======================  ===============  ===============  ===================

10.2 Runs
---------

The testbench has the twelve runs listed below, each with its own seed and
its own offset between ``iclk`` and ``eclk`` within 40 ps.

=================  ===============================================================
Run                Stimulus and checks
=================  ===============================================================
workload           every pipe at full rate, uniform random destinations, egress
                   ready, reports vectors per kilocycle and gives the activity
                   for power, with ``tclk`` stopped
latency            isolated vectors over every source and destination, reports
                   the cycles from ``in<p>_valid`` to ``out<p>_valid``
order              more than 256 vectors per source and destination with
                   contention, every source into one destination with round-robin
                   shares checked, one source streaming into each destination
                   while a second cuts in, fixed permutations
backpressure       random ready patterns with gating on, off and in part
limits             limits at their bounds and changed under traffic, writes
                   outside the legal range, a lone source into each stalled
                   destination granted exactly its limit plus the two picked
                   vectors, vectors sent without credit into a full stager, an
                   overflow clear in the cycle of a drop
registers          every address, unmapped addresses, a counter write against its
                   increment, back-to-back accesses, ``rrst_n`` and ``irst_n``
                   overtaking an access at each offset, with ``rclk`` at 4.001 ns
resets             each reset alone in mid-traffic, then the resets alone and
                   together at their minimum length at each cycle offset of a
                   transfer, with an access in the first cycle after each
reset_states       resets from random traffic states with gating on
bank_fill          two sources at limit 256 into one stalled destination, then
                   released at once or in a trickle, two sources into one free
                   destination, four sources at the default limit
credit_return      more than 64 isolated vectors per source and destination with
                   gating on, then a full-rate burst, with no drop or stall
egress_reset       ``erst_n`` alone while the stagers hold vectors and the pipes
                   hold credits, with traffic on and with the pipes idle, then
                   two captures in test mode with every stager full, after
                   which the registers and the delivered vectors are checked
idle               functional clocks running, ``tclk`` stopped and no traffic,
                   gives the idle activity, then isolated vectors and a burst
                   counted into each stager head, and a capture in test mode
                   with the block idle
=================  ===============================================================

``tclk`` runs in every run except in functional operation of the workload
and idle runs, where it is stopped as in the chip. It runs in those two runs
only for their captures in test mode.

A clock gate check is compiled beside the testbench for the idle run
(``make gate-check``). At every gate cell it requires the gated clock to
follow its enable in functional mode and every ``tclk`` edge in test mode,
and in the idle window only the eight port gates may run. The leaf gate of
each stager head must pass exactly one edge for each vector that enters the
head while the idle run counts them. The sign-off testbench sees only the
ports, so this check runs apart from sign-off, after it and in CI. Root
gates held open by their test input fail it, and so do stager heads loaded
in every cycle in which they are empty or granted.

Beside the testbench, a four-state simulation of the netlist checks that no
control output is unknown after reset, and a shift simulation passes a
pattern through every chain of the final netlist.

10.3 Protocol models
--------------------

The per-source order and the credit protocol were model-checked before the
stager, allocator and merge RTL was written. The first model is
message-level, with two sources, one destination, two banks of two words and
a 2-bit sequence, and treats a message that a state does not expect as an
error. The second steps the merge pipeline cycle by cycle with its prefetch
entries, issued counts and skid buffer, and only the stalls and bypasses
that this specification states. Both check that every vector is delivered
once with its data, in order per source, that no bank write lands on an
unread word, and that no state deadlocks. They leave out resets, clock
gating, ingress credits, the register port and the round-robin fairness.
Each counterexample became a testbench case.

The read-enable, pick, skid and crossing rules of sections 2.2 and 5.4, and
the bound of 256 on the destination credit limit in section 5.5, were
decided in writing the models.

10.4 Results
------------

The results of release 1.0 are listed below with the run that made each.
Run signoff-d013c47 is ``make signoff`` from a clean checkout of commit
d013c47 with an empty build folder, which records its figures, with the
project's own checks after it, and it is the sign-off of record. The record
"Targets Met Again on the Layouts of the Credit Fix" gives the trials that
led to the run. The other runs named below
judged earlier testbenches or earlier layouts of release 1.0.

===============================  =====================================  =====================================
Check                            Run                                    Result
===============================  =====================================  =====================================
Testbench on the RTL             signoff-d013c47, bench, twelve runs    every run passes
Sustained throughput             signoff-d013c47, bench run workload    3,773 vectors per kilocycle
Uncontended latency              signoff-d013c47, bench run latency     8 cycles
Coverage                         signoff-d013c47, coverage              100% of lines and of branches
Mutants                          signoff-3a778df, mutants, seed 1       27 of 30 killed, 19 of 20 on
                                                                        control, check passed
Mutants                          signoff-d013c47, mutants, seed 1       28 of 30 killed, 19 of 20 on
                                                                        control, check passed
Mutants                          sign-off mutants, seed 2, testbench    29 of 30 killed, 19 of 20 on
                                 of commit 5b84055                      control, check passed
Mutants                          sign-off mutants, seed 3, testbench    26 of 30 killed, 18 of 20 on
                                 of commit 5b84055                      control, check passed
Mutants                          tb-seed1-6cbbb88, seed 1               29 of 30 killed, 20 of 20 on
                                                                        control, check passed (the
                                                                        testbench of 9106a95 gives the
                                                                        same on this draw)
Mutants                          tb-seed2-6cbbb88, seed 2               29 of 30 killed, 19 of 20 on
                                                                        control, check passed
Mutants                          tb-seed3-6cbbb88, seed 3               28 of 30 killed, 18 of 20 on
                                                                        control, check passed
Testbench time                   twelve runs in sequence, one thread    7.2 s, against 5.0 s with the
                                                                        testbench of 9106a95
Clock gate check                 signoff-d013c47, ``make gate-check``   252 gates, only the 8 port gates
                                                                        run while idle, every gate follows
                                                                        ``tclk`` in test mode, and 4
                                                                        stager heads each pass one edge
                                                                        per vector entered
Clock gate check                 ``make gate-check``, commit e56eb79    passes, and 4 stager heads each
                                                                        pass one edge per vector entered;
                                                                        both planted cases fail
Idle over full-load power        signoff-d013c47, ``make power-ratio``  10.1% (idle 1.833 mW, full load
                                                                        18.144 mW)
Message model                    make model, two threads                84,164 states in 3 s, no error
Pipeline model                   make model, two threads                1,459,576 states in 214 s, no error
Seeded model faults              make model                             each of the four is caught
Four-state reset check           synthesized netlist before the         ``out<p>_source`` unknown after
                                 source field was reset                 reset
Four-state reset check           signoff-d013c47, final netlist         passes, no control output unknown
Scan shift simulation            signoff-d013c47, final netlist         16 chains and 11,977 flops pass
Testbench on netlists            signoff-d013c47, gatesim               passes on the synthesized and the
                                                                        final netlist
Layout targets of section 9.1    signoff-d013c47, routed database       every target met
Port reach checks                signoff-d013c47, placed layout         input registers within 2.39 um of
                                                                        their pins, credit registers within
                                                                        1.93 um, egress registers within
                                                                        6.21 um, and the planted case fails
Sign-off command                 signoff-d013c47                        SIGNOFF PASS, 28 checks pass, the
                                                                        figures recorded
===============================  =====================================  =====================================

The seeded model faults are occupancy counted from the write pointer,
credits returned as pulses lost at a closed gate, a pick that waits on bank
0, and a read enable that ignores the read in flight. The four-state check
found the source field of the output registers unknown after reset, which
is why that field is now reset (section 3.1).

The mutants that survived were answered by better testbench cases, not by
changes to the design. A gate's test input held at 0 (seed 1) is now
caught by the capture of the egress_reset run. The survivors that remained
at seeds 1 and 2 in run signoff-9106a95 and with the testbench of commit
5b84055, and what they change, are listed below.

- A root gate's test input held at 1 (seed 1), and an inverted root gate
  enable of a stager (seed 1 in stager 1, seed 2 in stager 0), only keep a
  root gate open in an idle unit. Every flop under a root gate has a load
  condition of its own, so they change clock activity and power alone, at
  no port in any mode. The clock gate check catches all three.
- The inverted test clock at the ``eclk`` root mux (seed 2) changes the
  ports only with vectors moving through the ``eclk`` domain in test mode,
  which no run drives. The clock gate check catches it.
- The bridge's held write flag loaded in every cycle except the one that
  starts an access (seed 1) changes no port and no clock activity in any
  mode. The held words are loaded at the ``rclk`` edge that raises the
  request level, and the ``iclk`` side starts the access at least two
  ``iclk`` edges later, three when the first synchronizer flop resolves
  late. The mutant copies the flag at the edge before the start, when it
  has already settled, so both copies are equal. Its effect is on timing
  alone, since the flag then has one ``iclk`` period to cross instead of
  two, and no check covers that effect. A synchronizer that resolves a
  cycle late at random in the testbench does not expose it either.

At seed 3 the testbench of commit 5b84055 left four mutants of the 30 and
two of the 20 on control alive. Two were functional and now have cases of
their own. The merge's ``landing_match_next`` held at 1 in bank 0 of
destination 1 marks a word as eligible when it lands in the cycle in which
the head before it, of the same source, is picked, although one word of
that source lies between them in the other bank. It shows at the port only
when the other bank's head at that moment belongs to another source, so
that the alternation of the pick then takes the early word. The order run
now has one source stream into each destination while a second cuts in at
10% to 20%, which makes that pattern in every destination and both banks,
and mutant 14 delivers a vector of source 1 out of order. An inverted bit 1
of the outstanding count behind the stager's ``fits_two`` (stager 2,
destination 0) grants one vector beyond the limit when the grants before
it run back to back. The limits run now holds each destination stalled
with a lone source and requires exactly the limit plus the two vectors in
the output register and the skid buffer, and mutant 24 grants 259 at a
limit of 256.

The four survivors that remain at seed 3 act on clock gating alone. The
write root gate of destination 1 held open, and the inverted gate-enable
capture and root gate enable of destination 2, are caught by the clock gate
check in its idle window. The head load condition of stager 2 held at 1
(mutant 97) only adds head loads while the stager is busy, each of a value
that no output reads before the next real load. The clock gate check now
counts the edges of every stager head gate against the vectors entering the
head, and fails on this mutant's own netlist with 52 edges for 32 vectors
at stager 2. At seed 1 the one survivor is the write root gate of
destination 1 held open by its reset term, and at seed 2 the inverted test
clock at the ``eclk`` root mux and an inverted root gate enable of stager
0. All three act on clock activity alone, and the clock gate check covers
their kind, although it was not run on the seed 1 mutant itself.

Six checks of the sign-off command do not apply to release 1.0 in run
signoff-d013c47: frozen, rebuilt, levels and faults, antenna, for which the
kit has no rules, and the record, since that run writes its figures to
sign-off's run table and compares none.

The testbench with the access period and the drifting registers run of
section 10.1 was judged by sign-off's design, bench, coverage and mutant
checks of every configuration (run bench-64a7f7d), with the results below.
Every check passed in each.

=================  =======  ========  ========  =====  ========  ========  ========
Configuration      Release  Period    Runs      Lines  Branches  Mutants   Control
=================  =======  ========  ========  =====  ========  ========  ========
``hvx``            1.0      0.941 ns  12 of 12  100%   100%      28 of 30  19 of 20
``hvx_eco``        1.1      0.941 ns  12 of 12  100%   100%      28 of 30  19 of 20
``hvx_spare``      1.2      0.941 ns  12 of 12  100%   100%      28 of 30  19 of 20
``hvx_metal``      1.3      0.941 ns  12 of 12  100%   100%      28 of 30  19 of 20
``hvx_fast``       2.0      0.8 ns    12 of 12  100%   100%      28 of 30  19 of 20
``hvx_fast_idle``  2.1      0.8 ns    12 of 12  100%   99.4%     28 of 30  19 of 20
=================  =======  ========  ========  =====  ========  ========  ========

The survivors are those of the testbench before the change. Mutants 14 and
15 survive in every configuration, and the inverted root gate enable of
stager 1 is mutant 96 in releases 1.0 to 1.3 and mutant 97 in releases 2.0
and 2.1. The testbench of commit 231275b leaves the same three in
releases 1.0, 1.1, 1.2, 2.0 and 2.1, the last two at 0.799 ns (run
bench-231275b), and the record of release 1.3 lists the same. The branch
missed in release 2.1 is the hold branch of the stagers' load select,
which can no longer be taken (section 16.3). The twelve runs take 4.8 s in
sequence on one thread for release 1.0, 8.3 s for release 1.3 and 7.7 s
for release 2.1, of which 2.9 s is the registers run.

In run signoff-d013c47 the testbench, whose credit_return run follows the
ingress credit state of one source at a full stager cycle by cycle from
the ports, passes its twelve runs in every release and gives the coverage
and mutant figures of the table above, and release 3.0 gives those of
release 1.3. Release 4.0 catches 28 of 30 and 18 of 20 on control
(section 18.13).


11 RTL freeze
=============

The RTL is frozen at commit ba81d1d, with ``STAGE_DEPTH`` at 32 by the
sizing rule of section 1. Its one change since, at commit 7e5096f, makes
the stager's credit decision count a vector that sits in the input
register without a credit in its own cycle (section 5.1). The outline
frozen with the RTL is a die of 113.184 um x 146.610 um around a core of
111.024 um x 144.450 um, on which release 1.0's netlist reads 53.9% at the
floorplan. The final layout of run signoff-d013c47 keeps that outline,
which the locked limits hold as a goal of at most 16,594 um2 of die.

From freeze on, coverage is among the checks run on every change. A change
of the RTL needs a reason from a report, a review or a failing test.


12 Release 1.1
==============

12.1 Counters cleared on read
-----------------------------

Release 1.1 makes each ``COUNT[s][d]`` clear on read, so that software can
take exact statistics by reading alone (Siquijor-HVX Interface, section
6.6). A read returns the value held at the start of the cycle in which it
is performed and clears the counter in that cycle, and an increment in that
cycle is kept, so the counter then holds 1. A write still loads the counter
and loses an increment of its cycle. No port, address, reset value or other
register changes. Reads that a reset can lose or repeat are listed in the
Siquijor-HVX Interface, section 7.4.

12.2 Logic
----------

The register file decodes a counter read as ``access_valid`` at 1 and
``access_write`` at 0 at an address from 0x0030 to 0x003F, all 16 bits
compared, in the cycle in which the bridge performs it. The counter's next
value in functional mode is given in the Siquijor-HVX Interface, section
6.6. A read must reach a counter behind a closed gate, so the leaf gate of
each counter also opens on a read of it, and the counters' root gate on any
counter read. Both still close in every idle cycle, because a read is a
single cycle of ``access_valid``.

In capture mode every gate is held open by its test input, so each counter
is written at every ``tclk`` edge. Its next value then follows the access
registers of the bridge and the registered grant pulse, as given below.
``access_valid`` is the bridge's pending flag gated by the ``iclk`` reset.

==============================================================  ======================
Condition at the ``tclk`` edge                                  Next value
==============================================================  ======================
``iclk`` reset active                                           0
``access_valid``, a write of this counter                       the write data
``access_valid``, a read of this counter                        its increment, 0 or 1
otherwise                                                       value plus 1
==============================================================  ======================

Scan is unchanged, since the 512 counter flops keep their names and
chains.

12.3 ECO
--------

Release 1.1 is built as an ECO on the routed database of release 1.0, whose
RTL, constraints and scripts stay as they are. The RTL change is a patch
that the build applies to a copy of the sources, and the patched RTL is
synthesized as the release was. The ECO then takes these steps on release
1.0's final layout.

1. The netlist of the release layout and the patched netlist are simulated
   in functional mode on the same random values at their ports and register
   outputs. A register or gate input whose value differs, or whose cone
   holds a cell of the register file and is not proved equal by an SMT
   solver, is a changed end.
2. Each changed end takes one gate over its old net where a single net of
   the patched netlist, proved equal, supplies the new condition.
   Otherwise its cone is copied from the patched netlist down to registers,
   ports and nets that the layout already has, each proved equal.
3. Cells left driving nothing are removed. The new cells start at the mean
   of the pins that they connect and are legalized with every released cell
   locked. Slew, load and setup are repaired on the new cells alone.
4. Only the changed nets are routed again, with the released cells locked.
   The layout is then filled and its views written as for the release.

The patch keeps the counter read strobes as nets, so that step 2 finds
them. The changed ends are the 512 counter inputs, the 16 leaf gate
enables and the counters' root gate enable. 513 of them take one AND or OR
gate over the released logic, and the 16 inputs of counter bit 0 a copied
cone of two cells. On release 1.0's layout of run signoff-d013c47,
sign-off counts 659 cells added, the 16 cells of the old bit 0 removed and
1,348 nets rerouted.

The ECO's decisions are taken on the flow's own extraction, and sign-off
judges the result on its own extraction. Its configuration of release 1.1
holds the locked limits unchanged, freezes the ports, pin shapes and order,
outline, placement and clock tree of release 1.0 (the 16 removed cells
excepted), and bounds the cells added (683), removed (18) and moved (0) and
the nets rerouted (1,477), so that an edit larger than the function needs
fails.

12.4 Results
------------

Run signoff-d013c47 judged release 1.1's layout beside release 1.0's.
Release 1.1's results are given below.

=============================  ====================================================
Check                          Result
=============================  ====================================================
Sign-off command               SIGNOFF PASS, 29 checks with the frozen check
Setup and hold, both modes     setup +19.3 ps at func SS, into bit 26 of counter
                               10, hold +1.9 ps at shift SS, on the D pin of
                               ``reg_rdata[2]``
Equivalence and RTL            pass in sign-off, the final netlist against the
                               resynthesized patched RTL and against the patched
                               RTL
Frozen start and size bounds   pass, 659 cells added, 16 removed, none moved,
                               1,348 nets rerouted
Bench, coverage, gate-level    pass, twelve runs, mutants at sign-off's seed 28
simulation, mutants            of 30 and 19 of 20
Skew, insertion, port          pass, 41.9 and 49.2 ps, 349.1 and 348.4 ps at TT,
registers, hold cells, SLVT    19.8 ps, 4.56%, 0%
=============================  ====================================================

The hand-off views of this layout pass the layout and constraint checks.
Their timing check fails on 6 of the 1,094 port checks at SS (3 at TT and
3 at FF) that differ from sign-off's timer by more than 5 ps, the worst
14.7 ps pessimistic on the hold of ``reg_addr[0]``. The view writer's timer
takes a wider window than sign-off's on ``AO32x1`` cells whose A2 and A3
share a net (section 17.9).


13 Spare cells
==============

Release 1.2 adds spare gates and flops to the final layout of release 1.1,
so that a later change of function can be made in the metal and via layers
alone. It has no RTL change and no patch, so its function is release 1.1's.
The spares take sites that fill and decap held in release 1.1. Every
released cell, pin and clock tree cell stays where it was, and only the
spares' own nets and the leaf clock nets that they join are routed anew.

13.1 Group mix
--------------

The spares stand in groups. Each group holds the gates below, chosen for
the changes that the block's logic is most likely to need, and two tie
cells. Every gate is of the RVT flavour, like the block's logic.

====================  =====  ===========================================================
Cell                  Count  Use in an ECO
====================  =====  ===========================================================
``INVx2``             2      polarity of a signal, inversion of a select
``NAND2x1``           2      decode terms, a status bit, an inverter with one input tied
``NOR2x1``            2      decode terms, a status bit, an inverter with one input tied
``AOI22x1``           1      and-or term of a comparator bound or a decode
``OAI22x1``           1      or-and term of a comparator bound or a decode
``AO22x1``            1      a 2:1 mux with one of the inverters, a change of mux select
``XNOR2x1``           1      one bit of an equality bound (tag or limit compare)
``BUFx4``             1      drive of a local net that an ECO loads further
``TIELOx1``           1      constant 0 of the group
``TIEHIx1``           1      constant 1 of the group
====================  =====  ===========================================================

The eleven gates take 1.166 um2 and the two ties 0.087 um2 of cell area.
``XNOR2x1`` is the kit's smallest XNOR that the repair list allows (the
``xp5`` size is barred).

13.2 Ties and names
-------------------

Every spare input is driven by a tie cell of its own group, never by a
rail, and every spare output is unconnected. Each input is tied to the
value that leaves the gate usable with fewer inputs, so an ECO rewires only
the pins that it uses. The ties are listed below.

=================================  ==========================  ======================================
Inputs                             Tie                         Effect
=================================  ==========================  ======================================
``NAND2``, ``OAI22``               ``TIEHIx1`` (high)          an unused input or term passes
``NOR2``, ``AOI22``, ``AO22``      ``TIELOx1`` (low)           an unused input or AND term passes
``INV``, ``BUF``, ``XNOR2``        ``TIELOx1`` (low)           defined output at rest
flop ``D``                         ``TIELOx1`` (low)           the flop holds 0
=================================  ==========================  ======================================

Every spare cell and tie is named after its group, as the table below
gives. ``NN`` is the group's number, of two digits or more (three for the
108 groups of this release), and ``K`` the index of the cell within its
group and function.

============================  ==========================  ==============================
Object                        Name                        Example
============================  ==========================  ==============================
group                         ``spare_gNN``               ``spare_g047``
gate or flop                  ``spare_gNN_<function>_K``  ``spare_g047_nand2_1``
tie cell                      ``spare_gNN_tielo``,        ``spare_g047_tiehi``
                              ``spare_gNN_tiehi``
tie net                       ``spare_gNN_tie_lo``,       ``spare_g047_tie_hi``
                              ``spare_gNN_tie_hi``
============================  ==========================  ==============================

13.3 Spare flops
----------------

A spare flop is a ``DFFHQNx1`` with D tied low and QN unconnected. It has
no set or reset pin. The block's resets are synchronous logic, so a new
state bit that needs a reset takes it through a spare gate ahead of D (for
example an ``AO22`` or ``NAND2`` term with the domain's synchronized
reset). The spare flops stay out of the 16 scan chains, which keep their
flops and lengths, and scan neither loads nor observes them.

Each spare flop is clocked in the base layers. Its clock pin joins an
existing leaf net of its own clock, beside one of that leaf's sinks, so a
metal change needs no new clock tree cell and the tree is timed with the
spare loads in place. A leaf is taken only if none of its flops has less
than 15 ps of hold slack in any mode and corner of release 1.1's sign-off,
and only if its fanout stays within the largest that the same driver type
already has in the tree. Where no leaf within reach of a flop can otherwise
take a spare flop, one leaf may take one sink beyond its driver's largest
fanout. Where no leaf passes even then, a leaf may take a spare flop whose
flops fall under 15 ps only at a pin that their mode does not capture: a
scan flop takes SI alone in shift and D alone in functional mode, and
sign-off still times the new load on every pin. These rules hold for the
plans of every release. Release 1.2's plan needs no leaf beyond its
driver's largest fanout, and gives ``u_reg_bridge.u_acknowledge_sync``'s
first stage its ``rclk`` spare flop on ``clknet_leaf_5__2786_``, whose
``reg_rdata[1]`` and ``reg_rdata[2]`` hold 5.5 ps and 1.9 ps at D in shift
at SS and at least 21.8 ps at SI, since every other ``rclk`` leaf lies 38
um or more from that flop. Leaves are weighed by the gate nearest above
them:

1. a leaf whose nearest clock gate is a unit's root gate, since its flops
   are clocked whenever the unit is and close with it in idle cycles,
2. a free-running leaf behind the clock mux alone, weighted 0.8, since it
   adds clock power in idle cycles,
3. a leaf behind an entry, bank or port gate, weighted 0.3, since it is
   clocked only under that one enable.

The plan places 33 spare flops, 19 on ``iclk`` leaves, 12 on ``eclk``
leaves and 2 on ``rclk`` leaves.

A spare flop is clocked only while every gate upstream of its leaf is open
(or in shift mode, where every gate is held open and ``tclk`` reaches it
through the clock mux). An ECO that needs another clock or gate moves the
flop's clock pin to another leaf net and times the tree again. The plan
that ``make spare-plan`` writes gives each spare flop's leaf net and the
nearest clock gate upstream, and release 1.2's sign-off configuration
lists the 33 spare flops by name.

13.4 Place and amount
---------------------

The spares must reach the logic that an ECO may change. Distances are
Manhattan, between cell centres. A function cell is any standard cell
other than fill, decap, taps, ties and spares. The rules are given below.

==============================================  ==============================================  =======
Rule                                            Measured from                                   Limit
==============================================  ==============================================  =======
every cell of one group near each function      each function cell to the farthest cell of      20 um
cell                                            its nearest group, ties and flops included
a spare flop of its own clock near each flop    each ``iclk`` and ``eclk`` flop, and each       30 um
                                                ``rclk`` flop of the register bridge
spare area                                      share of the standard-cell area                 1 to 3%
==============================================  ==============================================  =======

The plan is made by ``make spare-plan`` from release 1.1's final layout and
the clock sinks and hold slacks of its sign-off timing. Group sites lie on
a 2.16 um grid where the gaps nearby hold two groups. Sites are chosen
greedily, each covering the most function cells not yet covered, with 2 um
left for the group's spread, and each group's cells are packed into the
fill gaps nearest its site. Where the rows near a site are full, a coverage
group can pack so far away that it reaches none of the cells that it was
placed for. Such a group gives its place back, and its site is not taken
again. This rule also holds for every release. Spare flops are then chosen
leaf by leaf for each clock, each at the middle sink of its leaf, and each
joins the group nearest it. Groups are added where a packed group or a
joined flop left a cell beyond 20 um. Further groups then go where the
logic cells within 20 um are most numerous for the spares already near
them, until the spare area reaches 2% of the standard-cell area. Gaps
inside a unit region are used whole, and a spare there joins the region's
group, since the legalizer keeps every other cell out of a region.

The area and reach figures of the plan on release 1.1's layout of run
signoff-d013c47 are given below.

==========================================================  =================================
Figure                                                      Plan
==========================================================  =================================
Groups                                                      108
Spare cells                                                 1,437 (1,404 gates and ties, 33
                                                            flops)
Spare area                                                  145.0 um2
Share of release 1.1's standard-cell area (7,222.1 um2)     2.01%
Share of release 1.2's standard-cell area (7,367.2 um2)     1.97%
Worst function cell to a whole group                        19.82 um
Worst ``iclk``, ``eclk`` and ``rclk`` flop to a spare flop  29.30, 29.84 and 27.08 um
of its clock
Core utilization, without and with the spares               59.05% and 59.95%
==========================================================  =================================

The standard-cell area is counted as the hold-buffer report counts it:
every core cell other than fill, decap and taps, ties included. The spares
are standard cells, so they are counted in release 1.2's area, and the hold
cells' share of it falls from 4.56% to 4.47% with no hold cell changed. The
flop distances count every clock sink of sign-off's timing, lockup latches
included. Utilization counts standard cells, taps excluded, and macros over
the core of 16,037.4 um2.

13.5 Build
----------

Release 1.2 is built by ``make spare-final`` in ``build/hvx-spare``, on
release 1.1's final layout taken as it stands, with at most four threads a
session. The spare stage takes these steps.

1. Fill and decap are removed, and every released cell is locked.
2. The planned spares are created at their sites, those in a unit region
   joining its group, and legalized with every released cell locked. The
   stage fails if a released cell moves.
3. The tie nets and the spare flops' clock pins are connected, and the
   supplies by the global connection rules.
4. Only the new tie nets and the joined leaf nets are routed, with every
   cell locked, and the layout is filled and its views written as for the
   release.

On release 1.1's layout of run signoff-d013c47 the stage created the
plan's 1,437 spares and routed the plan's 249 nets with no router marker
left.

Sign-off judges release 1.2 under its own configuration with the locked
limits unchanged. It freezes the ports, pin shapes and order, outline,
placement and clock tree of release 1.1, with the 33 spare flops excepted
as new sinks of the tree, and bounds the cells added (1,438), removed (0)
and moved (0) and the nets rerouted (298). The cell bound, set on release
1.1's earlier layout, holds the plan's 1,437 cells. The net bound is the
plan's 249 routed nets with 20% for the neighbours that the router rewires
to reach the new pins, so a larger change fails.

13.6 Results
------------

Run signoff-d013c47 judged releases 1.1 and 1.2 on their layouts. Release
1.2 meets every goal of its configuration. Its results are given below,
beside those of release 1.1 in the same run.

=============================  ===========================  ===========================
Check                          Release 1.1                  Release 1.2
=============================  ===========================  ===========================
Sign-off command               SIGNOFF PASS, 29 checks      SIGNOFF PASS, 29 checks
Setup, worst of both modes     +19.3 ps, func SS            +19.3 ps, func SS
Hold, worst of both modes      +1.9 ps, shift SS            +0.5 ps, shift SS
Frozen start                   pass                         pass, the 33 spare flops
                                                            excepted as new clock sinks
Cells added, removed, moved    659, 16, 0                   1,437, 0, 0
Nets rerouted                  1,348 (at most 1,477)        296 (at most 298)
Equivalence                    pass                         pass, against release 1.1's
                                                            patched RTL, synthesized
                                                            netlist and final netlist
Skew ``iclk``, ``eclk``        41.9, 49.2 ps                41.9, 49.3 ps
Insertion at TT                ``iclk`` 349.1, ``eclk``     ``iclk`` 349.1, ``eclk``
                               348.4 ps                     348.4 ps
Port registers                 19.8 ps                      19.8 ps
Hold cells                     4.56%                        4.47%
Worst clock slew, sign-off     52.98 ps                     52.98 ps
Power, sustained workload      41.85 mW                     41.89 mW
Static IR drop (estimate)      1.421%                       1.421%
Utilization, sign-off          59.63%                       60.53%
DRC and LVS                    pass                         pass
=============================  ===========================  ===========================

The worst slack of each mode and corner moves by 1.4 ps at most between
the two releases. In both, the least hold lies on the D pin of
``reg_rdata[2]`` in shift mode at SS, on the leaf that takes the register
bridge's ``rclk`` spare flop (section 13.3), and a D pin is not captured in
shift mode. Sign-off's utilization counts taps with the standard cells and
macros. The only changes to release 1.1's clock tree are the 33 spare
flops of the plan, which the frozen check excepts by name. They add 8 uW
of clock power on sign-off's workload.


14 Release 1.3
==============

Release 1.3 adds the credit-violation flags ``no_credit`` in ``OVERFLOW``
bits [7:4] (Siquijor-HVX Interface, sections 3 and 6.5). It is synthesized
and laid out anew from its own sources with release 1.0's flow settings,
and it carries spare cells of its own, placed by release 1.2's plan rules
on its final layout (section 14.5).

14.1 Function
-------------

Stager s sets its flag in the cycle in which it counts a vector that took
no credit, the term that section 5.1 counts as held (``unpaid_arrival``).
The flag is cleared by a write of 1 to bit 4+s of ``OVERFLOW`` and reset by
the ``iclk`` reset alone. Its next value is given below, with the set
winning over a clear of the same cycle, as for ``dropped``.

==========================================================  ==================
Condition at the ``iclk`` edge                              Next value
==========================================================  ==================
``iclk`` reset active                                       0
a vector without a credit leaves the input register          1
a write to ``OVERFLOW`` with bit 4+s at 1                   0
otherwise                                                   unchanged
==========================================================  ==================

A vector that takes no credit at a full stager is also dropped, so both
flags of the source are set. Each flag is read in bits [7:4] of
``OVERFLOW`` beside the drop flags, through the bridge's read-data register
as before.

14.2 Clocks of the flags
------------------------

Each flag is a flop of release 1.3's synthesized netlist, clocked as the
RTL gives it. Stagers 1 and 2 clock their flags from their root gate
(``NO_CREDIT_GATED``), and stagers 0 and 3 from the stager's clock ahead of
that gate, as given below.

=========  ============================================  ============================================
Flag       Clock                                         Clock runs
=========  ============================================  ============================================
0 and 3    free-running ``iclk`` of the stager           in every cycle
1 and 2    the stager's root gate                        in reset, with an arrival or a held vector,
                                                         with the gate enable bit at 0, and in every
                                                         register access cycle
=========  ============================================  ============================================

A flag held by a flop on a gated clock is lost if a set, a clear or a
reset falls in a cycle in which that gate is closed. A set needs an arrival
and a reset needs the reset, and both already open the root gate, which
also opens during ``erst_n``. A clear needs a write to ``OVERFLOW``, so the
root gates of stagers 1 and 2 also open in every cycle in which the bridge
has a register access pending (``access_pending``, which is
``access_valid`` without its reset term). The write decode arrives too late
for a root gate, whose clock is taken close to the root, so the term is the
bridge's pending flag itself. Its reset term is left out, because the reset
opens the gate anyway. The term enters through the gate's test input, which
otherwise carries only ``test_mode``, so that the enable's own cone keeps
its gates and timing. The two stagers' clocks then run one more cycle for
each register access, and they still close in every idle cycle.

In shift and capture every gate is held open and ``tclk`` reaches the flags
through the root muxes. In a capture each flag takes its functional next
value from the scanned state of its stager and of the bridge.

14.3 Flags in the netlist
-------------------------

The flags are ``SDFHx1`` scan flops of the synthesized netlist, one in each
stager, and scan loads and observes them as it does every other flop. The
16 chains of release 1.3 hold 11,981 flops, 748 or 749 a chain, four more
than release 1.2's (run signoff-d013c47). The flops are given below.

=====  ==============================================  =====================================
Flag   Flop                                            Nearest clock gate upstream
=====  ==============================================  =====================================
0      ``g_stager[0].u_stager.no_credit_flag``         none (free-running)
1      ``g_stager[1].u_stager.no_credit_flag``         ``g_stager[1].u_stager.u_root_gate``
2      ``g_stager[2].u_stager.no_credit_flag``         ``g_stager[2].u_stager.u_root_gate``
3      ``g_stager[3].u_stager.no_credit_flag``         none (free-running)
=====  ==============================================  =====================================

The register file reads the flags into bits [7:4] of ``OVERFLOW`` through
its read-data select, and a write to ``OVERFLOW`` with bit 4+s at 1 clears
flag s. The equivalence checks of the final netlist against release 1.3's
RTL and synthesized netlist cover the flags like every other register.

14.4 Test
---------

The four flag flops are in the scan chains (section 14.3), so a tester
loads and reads them as it does every other flop.

From release 1.3 the runs ``limits`` and ``registers`` end with the cases
below, and ``workload`` checks after its drain that no flag was set by
pipes that keep the credit rule. The reference model carries the field.
An access is placed in a known ``iclk`` cycle by first finding the cycle
of an ``ING_LIMIT`` write from the credit it returns, and a vector in a
known cycle by the testbench's credit ledger.

=========================  ===========================================  ==============================================
Case                       Stimulus                                     Checked
=========================  ===========================================  ==============================================
Obeying pipes              limits 1 to 3, each credit spent in the      ``OVERFLOW`` reads 0 after the drain
                           cycle that shows it, random ready
Own bit                    one pipe sends a cycle ahead of its only     exactly the first pipe's bit is set
                           credit, another in the cycle of it
Set cycle                  violations in the cycle of a read and in     the read shows only the earlier ones, and the
                           the cycle before                             next read all
Set and clear in a cycle   a clear of every bit performed in the        only the bits set in the clear's cycle stay
                           cycle of two violations and after two more
Drop and violation         pipes without credit into a full stager      ``dropped[s]`` and ``no_credit[s]`` both set
Write of 0                 ``OVERFLOW`` written with [7:4] at 0         ``no_credit`` unchanged
Clear by 1                 one bit written at a time, also with every   only that bit clears, and a new violation sets
                           gate closed                                  it again
``erst_n``, ``rrst_n``     each alone, then a read at once after it     the flags are kept
``irst_n``                 flags set, then the reset, then a read       every flag reads 0
Violation during           one pipe without credits during a long       the read during the reset shows exactly its bit
``erst_n``                 ``erst_n``
=========================  ===========================================  ==============================================

The run ``egress_reset`` also captures with vectors moving through the
``eclk`` domain. Sixteen vectors a source wait behind stalled outputs, and
two captures of six to ten ``tclk`` edges follow. The outputs and
``in_credit`` may change only just after a rising ``tclk`` edge, the first
edge must issue the model's next vector at each ready output, and every
output must change in the capture. Later vectors of a capture are checked
for their timing only, because a capture rewrites the prefetch, skid and
port words. Both functional resets then end the capture, and traffic is
delivered and checked. The inverted test clock at the ``eclk`` root mux
(seed 2, mutant 7) fails this case at the first falling edge.

The clock gate check of release 1.3 takes the test input of the root gates
of stagers 1 and 2 into their rule, so that their clock must follow enable
OR test input in functional mode, while every other gate still follows its
enable alone. A probe on each stager requires the flag's own clock to rise
at every ``iclk`` edge with a set, a clear or a reset of the flag pending,
and at least one clear at stagers 1 and 2 with the root enable at 0, which
the idle run makes by writing ``OVERFLOW``. A probe on the register bridge
requires each held word to stay stable at every ``rclk`` edge while the
request level is 1, and to equal the request taken at the edge where the
level rises. The check runs on the RTL, since the probes bind to the
stager and bridge modules.

14.5 Build
----------

Release 1.3 is built by ``make metal-final`` in ``build/hvx-metal-layout``.
Its sources are release 1.1's patched sources with the patches of
``eco/metal`` applied in name order, and ``make metal-same-source`` holds
the layout's copy to them. It is synthesized and laid out anew through the
grade's make rules under the tag ``metal`` (``eco/metal_layout.mk``), with
release 1.0's flow settings: the pipe clocks at 941 ps, release 1.0's
constraints, the LVT and RVT flavours, the insertion bounds, pad aim and
routed trim of section 2.4, and the test nets left free. Its tree stage
also aims the port registers at 12 ps (section 2.4), which release 1.0
does not. After the final stage the build takes these steps.

1. Sign-off's slack check judges the final layout, whose timing records
   the spare plan reads.
2. The spares are planned on that layout by release 1.2's rules (sections
   13.3 and 13.4), placed and routed as in section 13.5, and the views are
   written from the layout with its spares in
   ``build/hvx-metal-layout/release``.

The rules of the metal-only ECO that once built release 1.3 on release
1.2's layout stay in ``eco/metal/layout.mk``, outside the build and CI.
They ran up to commit 169d3cf, whose run signoff-169d3cf signed off that
layout.

Sign-off judges release 1.3 under its own configuration with the locked
limits unchanged. Its design is the release 1.3 sources, so that the
equivalence checks prove the final netlist against release 1.3's RTL and
its synthesized netlist. It reads the layout with its spares and keeps
nothing of release 1.2, so it has no frozen comparison.

14.6 Results
------------

Run signoff-d013c47 judged release 1.3's layout, built with the port
register aim of 12 ps, with sign-off's extraction, and the project's checks
ran on it. Sign-off's verdict is SIGNOFF PASS, with 28 checks passed, and
every project check passes. The results are given below.

=======================================  ===============================================
Figure                                   Release 1.3
=======================================  ===============================================
Setup, func SS / TT / FF                 +7.4 / +189.5 / +255.4 ps
Worst setup path at func SS              a scan hop into the SI pin of
                                         ``g_stager[1].u_stager.g_entry[23].data[13]``
Setup, shift SS                          +804.5 ps
Hold, func SS / TT / FF                  +37.0 / +22.8 / +11.8 ps
Hold, shift SS / TT / FF                 +37.0 / +22.8 / +11.8 ps
Skew ``iclk``, ``eclk`` (SS)             30.8, 52.5 ps
Insertion ``iclk``, ``eclk`` (TT)        349.5, 341.7 ps
Port registers                           19.3 ps (``egress2``, shift SS)
Port registers from their pins           inputs within 2.17 um, credit registers within
                                         1.93 um, egress registers within 6.22 um
Hold cells                               4.73% of 7,341.3 um2 (3,966 cells,
                                         347.58 um2)
IR drop (estimate), SLVT                 VSS 1.41%, VDD 1.07%, 0%
Idle over full-load power                9.9% (1.780 over 17.925 mW)
Power, sustained workload                41.42 mW
Worst clock slew, sign-off               46.14 ps
Synthesized and placed standard cells    28,830 and 38,663 (1,434 spares)
Utilization, sign-off                    60.37%
=======================================  ===============================================

The 16 scan chains pass the shift simulation with their 11,981 flops, the
four-state check finds no unknown output, and the clock gate check passes
with the two flag gates (448 edges through their test input) and the
bridge probe. Sign-off proves the final netlist equal to release 1.3's RTL
and to its synthesized netlist. Sign-off's bench check passes its twelve
runs with every line and branch covered, and its mutant check caught 28 of
30 and 19 of 20 on control at its default draw.

14.7 Spare reach
----------------

Release 1.3's spares follow release 1.2's rules on its own final layout.
The plan gives the figures below, and the spare coverage check passes on
the layout with its spares.

==========================================================  =================================
Figure                                                      Release 1.3
==========================================================  =================================
Groups                                                      108
Spare cells                                                 1,434 (1,404 gates and ties, 30
                                                            flops)
Spare flops of ``iclk``, ``eclk`` and ``rclk``              19, 9 and 2
Spare share of the standard-cell area before the spares     2.00%
Worst function cell to a whole group                        19.84 um
Worst ``iclk`` and ``eclk`` flop to a spare flop of its     29.40 and 29.16 um
clock
Worst ``rclk`` flop to an ``rclk`` spare flop               20.98 um
Core utilization with the spares                            59.79%
==========================================================  =================================

No leaf takes a sink beyond its driver's largest fanout, and no spare cell
is used.


15 Release 2.0, the 1.25 GHz grade
==================================

Release 2.0 is a speed grade of release 1.3 with ``iclk`` and ``eclk`` at
800 ps (1.25 GHz). It has release 1.3's function, ports, registers and
``STAGE_DEPTH`` of 32, and it is implemented anew from synthesis on, at
release 1.3's die outline (113.184 um x 146.610 um) and pins. ``rclk``
stays at 4.0 ns and ``tclk`` at 10.0 ns. Every target of section 9.1 must
hold at the new clock, under limits that differ from the released ones only in
the two periods.

15.1 Build
----------

Release 2.0 is built in ``build/hvx-fast``. Its sources are a copy of the
release sources with release 1.1's and release 1.3's patches applied, as
for release 1.3, and then the grade's own patches in ``fast/``, which hold
the two RTL changes of section 15.9 and the clock gate check's count of the
stagers' word gates. Its constraints (``constraints/hvx_fast_func.sdc`` and
``constraints/hvx_fast_shift.sdc``) set the pipe period to 800 ps and read
the shared constraint files, so every one-period bound of the crossings
and the resets becomes 800 ps. The scan ports are bounded by two periods
in functional mode (record "Release 2.0, the 1.25 GHz Grade"). Its
sign-off configuration is ``signoff/hvx_fast.toml``.

The floorplan, macro rows, pins, power grid, 16 scan chains and clock tree
method (pads ahead of the root muxes, trimmed on the routed layout) are
release 1.0's scripts. Each shared setting defaults to the released
value, and release 1.0's final DEF, rebuilt from synthesis after each of
them was added, was byte for byte the one before. The settings in which
the grade differs are listed below.

==========================  ===============  ===============  ==========================================
Setting                     Releases         Grade            Reason
==========================  ===============  ===============  ==========================================
Pipe period                 941 ps           800 ps           the grade's clock
Flavours                    LVT, RVT         LVT, RVT, SLVT   speed by flavour (section 15.4)
Synthesis tree credit       default          none             port budgets count from the registers
Scan port bound, func mode  one period       1,600 ps         shift hold chains at the chain heads
Detailed routing starts     within 20 ps     within 40 ps     5% of the period, as at placement
Test nets held              no               yes              case analysis hides their slew
Pad aim at the tree stage   350 ps           354 ps           routed trees fell 8 ps below the estimate
Routed trim, upper bound    350 ps           348 ps           spare flops and sign-off's extraction
Insertion, lower bound      328 ps           342 ps           section 15.7
Repair price                default          10% of area for  at its own price the repair took no step
                                             1% of the        on the ready paths into the merges
                                             period
Port register aim           none (1.3:       20 ps, both      valid and skid valid registers on
                            12 ps)           modes            branches of their own (section 15.7)
Flop flavour margin         none             20 ps            the ready paths into the merges' egress
                                                              registers (section 15.4)
Shift hold margin, ECO      3 ps             18 ps            the spare plan's hold guard on SLVT
                                                              flops (section 15.6)
==========================  ===============  ===============  ==========================================

Speed is bought by threshold flavour first, since the RVT, LVT and SLVT
cells of a function share one footprint, and by sizing only within the area
that the floorplan allows. The floorplan check fails a netlist outside 54%
plus or minus 1 point of the core, and the released netlist reads 53.7%, so
the grade's netlist may grow by at most about 208 um2 (1.3% of 16,037 um2).

15.2 Budgets at 800 ps
----------------------

The budgets of the grade are given below beside those of the release.
Port delays outside the block keep their values in picoseconds, so the
time inside the block shrinks by the whole 141 ps.

================================================================  =============  =============
Budget                                                            941 ps         800 ps
================================================================  =============  =============
Cycle within ``iclk`` or ``eclk``, after 30 ps setup uncertainty  911 ps         770 ps
Cycle between ``iclk`` and ``eclk``, after 70 ps                  871 ps         730 ps
Ingress pins to input registers (425 ps outside)                  486 ps         345 ps
``in<p>_credit`` register to its pin (425 ps outside)             486 ps         345 ps
Egress registers to pins (470 ps outside)                         441 ps         300 ps
``out<p>_ready`` to the skid buffer (470 ps outside)              441 ps         300 ps
Register port, both ways (1.6 ns outside)                         2.37 ns        2.37 ns
``rclk`` and ``iclk`` crossings, resets                           941 ps         800 ps
Scan ports in func mode                                           941 ps         1,600 ps
Port register from its interface's mean (5% of the period)        47.05 ps       40 ps
Insertion delay at TT (section 15.7)                              328 to 350 ps  342 to 350 ps
Hold uncertainty within a clock                                   8 ps           8 ps
Hold uncertainty between ``iclk`` and ``eclk``                    48 ps          48 ps
Uncontended latency, at most 10 cycles                            9.41 ns        8.00 ns
================================================================  =============  =============

With the flop's setup and clock-to-output time of section 9.7 taken out,
about 310 ps remain for wire and buffering on the ingress inputs and about
210 ps on the egress outputs.

The reset minimums of section 3.2 are counted in cycles and stay. The
bound on a register handshake overtaken by ``irst_n`` becomes 14.40 ns,
since its last step takes 2.40 ns at 800 ps. That is 18 ``iclk`` cycles,
so the ``iclk`` side needs about 18 cycles in reset and 19 at the pin, and
the 32-cycle minimum (25.6 ns) leaves about 13 cycles of margin.

15.3 Paths of release 1.3 at 800 ps
-----------------------------------

The grade's needs are measured on release 1.3's signed-off database (run
signoff-16b0337). A timing session read that database, sign-off's SS
extraction and the functional constraints at 941 ps, with propagated
clocks, OCV and the sign-off libraries, and reported the worst path of
each class. The timer's slacks agree with sign-off's to 0.1 ps. Every
path of ``iclk`` and ``eclk`` and every one-period bound loses 141 ps at
800 ps with the same delays. Of sign-off's 25,214 setup endpoints at func
SS in that run, 241 would then fail, with a worst slack of -100.3 ps and a
total of -9.45 ns. Paths through the macro pins rest on the typical-only
model and are estimates. The worst path of each class is given below,
with its slack in picoseconds at 941 ps as measured and at 800 ps with the
same delays.

==============================  ===========================================  =======  =======  ==========
Class                           Worst path at func SS                        941 ps   800 ps   Means
==============================  ===========================================  =======  =======  ==========
Ready input to merge gates      ``out1_ready`` to the skid gate enable of    +71.3    -69.7    RTL
                                merge 1
..                              ``out1_ready`` to the port data gate         +74.2    -66.8    RTL
                                enable of merge 1
Count incrementer and clear     ``COUNT[8]`` bit 0 to bit 26                 +40.7    -100.3   flavour,
                                                                                               synthesis
..                              ``iclk`` reset synchronizer to a counter     +53.9    -87.1    placement,
                                bit (60 endpoints below 141 ps)                                flavour
Egress pick loop                issued count to the match flag of a bank     +127.7   -13.3    flavour
                                head
..                              bank occupancy to issued count               +209.9   +68.9    none
..                              to the last-bank register                    +308.4   +167.4   none
Macro paths (estimate)          read data of bank 1, destination 1, to its   +117.1   -23.9    flavour
                                match flag
..                              read pointer to the macro pins               +378.8   +237.8   none
Register bridge crossings       held write data to ``access_write_data``     +652.0   +511.0   none
                                (``rclk`` to ``iclk``, one-period bound)
..                              ``read_data`` to ``reg_rdata`` (``iclk`` to  +723.6   +582.6   none
                                ``rclk``, one-period bound)
..                              ``access_address`` to ``read_data``          +129.4   -11.6    flavour
..                              ``access_address`` to flag 1 of release 1.3  +43.5    -97.5    placement
                                (spare flop, through the western ``~ow``
                                buffer)
Scan                            ``scan_in[9]`` to the first flop of its      +108.0   -33.0    hold
                                chain (func mode, one-period bound)                            repair
..                              shift mode, ``erst_n`` to the queue reset    +826.4   +685.4   none
                                synchronizer (one-period bound)
Stager and allocator            read pointer to the stager head (158         +140.6   -0.4     flavour
                                endpoints)
..                              captured issued count to ``fits_two``        +128.1   -12.9    flavour
..                              grant pointer to ``prefer_bank1``            +135.2   -5.8     flavour
..                              ``input_valid`` to ``credit_held`` of        +133.2   -7.8     flavour
                                stager 3
Ready input to merge registers  ``out1_ready`` to ``skid_valid`` of merge 1  +133.3   -7.7     flavour
..                              ``out1_ready`` to ``output_valid`` of        +146.8   +5.8     none
                                merge 1
==============================  ===========================================  =======  =======  ==========

The ready paths are short. From the pin to the enable of the skid gate
they take 95.7 ps through an input buffer, a ``NOR2`` and an ``AO21``, all
three LVT already. The gate's setup time is 113.8 ps at SS, and its clock
pin sits under the merge's root gate, about 160 ps ahead of the output
registers against whose mean the input delay is set. SLVT can take about
13 ps off those cells (estimate, from the delay ratio of section 15.4), so
the 69.7 ps cannot be found in flavour or placement. The ingress valid
inputs reach the port data gates of stagers 0 and 3 in the same way
(+108.8 ps and +120.4 ps, so -32.2 ps and -20.6 ps at 800 ps). There the
path after the pin is 88.2 ps, and the gate's clock pin stands about
172 ps ahead of the reference register, with 117.4 ps of setup, so even a
path of no delay after the pin would keep only about +27 ps. Neither class
can be closed by flavour or placement while the gate stands that far ahead
of its flops, and section 15.9 gives the means.

The counter path is 827.6 ps from clock to D, through 17 cells on the
carry of the 32-bit incrementer, 13 of them LVT. It must shrink by 12%.
SLVT on the 13 LVT cells gives about 99 ps, and on the four RVT cells and
the launching flop about 100 ps more (estimate, from the delay ratios of
section 15.4). Synthesis at 800 ps is also expected to build a shorter
carry. The reset path into the counters' root gate runs 587.5 ps through
three levels of the reset's buffer tree, which the new placement and
repair build anew.

The path into flag 1 existed only because release 1.3 was then mapped on
spare cells with 104 um of new wire. The grade synthesizes release 1.3's
RTL, in which the flags are ordinary flops beside their stagers, as release
1.3 itself does. The scan inputs of six of the 16 chains miss the
800 ps bound. The worst runs through 20 hold buffers (814.7 ps at SS), but
its shift hold slack at FF is +43.4 ps, and every chain keeps more than
20 ps, so hold repair built them longer than shift needs. A chain cut to
just meet shift hold at FF loses about 80 ps at SS (estimate) and meets
the bound.

15.4 Threshold flavours
-----------------------

Synthesis reads the LVT, RVT and SLVT libraries at SS and chooses a
flavour for each cell by timing, with a small price on leakage, and timing
repair in layout may use all three. The clock tree buffers, clock gates,
clock muxes and insertion pads keep release 1.3's cells, which are RVT
except the ``iclk`` and ``eclk`` root muxes (``AO22`` LVT). The tree then
keeps release 1.3's ratio of SS to TT delay and tracks the pipes' trees
at SS and FF as before, and a faster tree cell would buy no setup. Hold
repair uses RVT buffers and the spare cells stay RVT, as in release 1.3.
Repair in layout may still change a root mux's flavour, since the muxes
are logic cells of the wrapper. Release 2.1 names and holds its mux cells
(section 16.1).

The delay and leakage of a few common cells are given below. Delay is the
middle entry of the rise table at SS, and leakage the mean over input
states at TT, from the kit's Liberty files.

============  ==============  =============  ==================  ===================
Cell          Delay SS, RVT   LVT, SLVT      Leakage TT, RVT     LVT, SLVT
============  ==============  =============  ==================  ===================
``INVx1``     29.3 ps         23.7, 20.0 ps  51 pW               503, 5,104 pW
``NAND2x1``   34.5 ps         27.9, 23.7 ps  91 pW               853, 8,539 pW
``NOR2x1``    32.4 ps         24.7, 19.8 ps  82 pW               807, 8,269 pW
``OR3x1``     38.6 ps         30.2, 24.6 ps  99 pW               953, 9,568 pW
``AO21x1``    43.0 ps         32.7, 26.6 ps  121 pW              1,174, 11,860 pW
``BUFx4``     55.1 ps         43.4, 36.4 ps  239 pW              2,348, 23,828 pW
``SDFHx1``    96.6 ps         72.9, 59.1 ps  271 pW              2,605, 26,414 pW
============  ==============  =============  ==================  ===================

LVT is about 0.78 of RVT's delay and SLVT about 0.64 (0.82 of LVT's), for
about 10 and 100 times RVT's leakage. Release 1.3's netlist holds 2,809
LVT cells of 40,372 (7.0%) and no SLVT. Its leakage summed from these
files is 10.9 uW, against 0.010 mW in its power report.

The SLVT limit is 32% of the standard cells. It is judged on the final
layout alone, over its placed standard cells without fill, decap and taps,
as the project's cell count reports them (40,372 cells in release 1.3, so
32% would be about 12,900). The clock tree (about 2,240 cells), the hold
cells (4,481) and the spares (1,459) are never SLVT, so SLVT can stand
only on logic and flops, and the cells that later stages add only lower
the share. Each stage is held to a share of its own count. Synthesis
reports its flavours over its own netlist, and the flavour report of the
final layout gives the share that the limit judges. Flops change flavour
only where a setup path needs it, because each changes its hold (section
15.6).

The routed repair changes gates alone and keeps every flop's cell. The
grade's closest paths at 800 ps are the ready inputs into the merges'
egress registers, on which the routed repair finds no step, and the
router's extraction reads them up to 13 ps above sign-off's. The grade
therefore runs a flop flavour stage between the routed insertion trim and
the routed ECO, with a margin of 20 ps (``FLOP_FLAVOR_MARGIN``). Each RVT
flop that captures a functional path within the margin at SS, timed on
the ECO's three corners and the router's extraction, takes the SLVT twin
of its cell, which has the same footprint and pins and a shorter setup
time. The wires stay as routed, and the shift and functional ECOs then
mend hold on the new cells. Releases without the margin skip the stage.

15.5 Idle power
---------------

Full-load power at 1.25 GHz is estimated from release 1.3's power report
(run signoff-16b0337) by scaling every dynamic term by 941/800 = 1.176,
since the workload moves the same vectors in each cycle. The ``rclk``
domain does not scale, and its share is small. Leakage is taken from the
Liberty sums of section 15.4, which count each cell at its mean leakage
over input states. All figures below are estimates at TT.

====================================================  =========  ========  =====
Case                                                  Full load  Idle      Ratio
====================================================  =========  ========  =====
Release 1.3 at 941 ps (measured)                      18.807 mW  1.849 mW  9.8%
800 ps, release 1.3's flavours                        22.121 mW  2.173 mW  9.8%
800 ps, every cell LVT                                22.187 mW  2.239 mW  10.1%
800 ps, 32% SLVT on the leakiest cells, the rest LVT  22.527 mW  2.579 mW  11.4%
====================================================  =========  ========  =====

The idle limit of 14% holds while standard-cell leakage stays below
1.09 mW at TT. An SLVT cell adds 18.8 nW on average over release 1.3's
cells and an LVT cell 1.7 nW, so the budget would allow about 57,000 SLVT
cells, more than the block holds. Every function cell at SLVT would leak
0.79 mW, so no mix within the SLVT limit can break the idle target, and
the SLVT share is bounded by its own limit alone.

15.6 Hold
---------

Hold does not depend on the period. The 8 ps uncertainty and the 40 ps
offset between ``iclk`` and ``eclk`` stay, and the clock tree keeps its
cells and method, so the skew stays as well. What changes is the speed
of the data paths at FF. The clock-to-output time of an ``SDFHx1`` at FF
is 47.6 ps in RVT, 38.9 ps in LVT and 33.5 ps in SLVT, so a flop that
changes flavour brings its short paths 9 to 14 ps closer to a hold miss.
That is less than the delay of one ``BUFx2`` at FF (23.5 ps), so each
such flop costs at most one more hold buffer on its scan hop and on each
short functional path that it launches.

At func FF in run signoff-16b0337, 15 endpoints had less than 10 ps of
hold slack, 106 less than 15 ps and 899 less than 20 ps, and nearly all
were scan hops with no logic (460 of the 899 between stager FIFO
entries). The hold cells took 5.11% of the standard-cell area, as shown
below (hold-buffer report of that run).

===================  =====  ==========  ==================
Cause                Cells  Area        Share of 7,494 um2
===================  =====  ==========  ==================
Macro pin            2,846  241.67 um2  3.22%
Cross-domain         948    81.55 um2   1.09%
Scan                 403    37.18 um2   0.50%
Other                284    22.37 um2   0.30%
All                  4,481  382.76 um2  5.11%
===================  =====  ==========  ==================

The limit of 8% leaves 216.8 um2, or about 2,970 ``BUFx2``. The macro pin
cells rest on the macro's hold time. The write paths into the macros keep
+282.2 ps (``wdata``), +295.1 ps (``waddr``) and +306.2 ps (``wen``) of
setup at 800 ps, so their registers can stay RVT and that share is
expected to stay (estimate). The least macro-pin hold at FF lies on the
read address from the read pointer (+16.5 ps). If 1,000 flops changed
flavour, about 73 um2 would be added and the share would reach about 6.0%
(estimate). The grade keeps the share within 8% by leaving flops RVT unless
a setup path needs them.

The grade's routed ECO mends shift hold below 18 ps
(``ECO_SHIFT_HOLD_MARGIN``), where the other releases stop at 3 ps. The
SLVT flops would otherwise hold their scan inputs under 15 ps in shift at
FF, and a flop under 15 ps bars its leaf from the spare flops (section
13.3). The 3 ps above the guard leave room for sign-off's extraction,
which reads short paths faster than the router's.

15.7 Clock tree and IR drop
---------------------------

The trees keep the insertion delay of 350 ps at TT with release 1.3's
cells. By the method of section 2.4, sign-off allows a port register 5%
of 800 ps (40 ps) from its interface's mean, and the registers are held
within 25 ps of it. The block's mean may therefore lead the pipes' trees
by at most 15 ps, which gives 335 ps at TT. Sign-off measures that window
from the clock's mean arrival at SS, however, and there release 1.3's
farthest port register stood 27.9 ps from it (``eclk``, an output word
register of merge 1). That leaves 12.1 ps of lead at SS, or 8.5 ps at TT
with the trees' SS to TT ratio of 1.42, if the pipes' trees scale alike.
The grade therefore takes the stricter bound, and a tree matches the
pipes' between 342 ps and 350 ps at TT. Release 1.3's trees stood at
348.9 ps and 348.7 ps, with skews of 31.9 ps and 49.8 ps at SS against the
limit of 80 ps.

The grade's egress valid and skid valid registers each sit on a tree
branch of their own, and the skid words leave their interface in shift
mode. The tree stage therefore aims the grade's port registers at their
interface's mean in both modes (section 2.4), release 2.0's within 20 ps
and release 2.1's within 12 ps.

Sign-off's static IR drop of release 1.3 was 1.45% (10.17 mV), with the
macros counted at their model's power plus 1.5 mW each. Of its 42.07 mW,
13.85 mW were standard cells. Scaled by the clock rate, they give
16.29 mW and a drop of about 1.54%. If the macros' modelled power scales
as well, the drop is about 1.64%. Both are estimates, made by scaling the
drop with the total current, and both lie well within 3%. The added
leakage of LVT and SLVT cells is not counted in them.

15.8 Clock gate enables
-----------------------

A gate-enable path is timed to the gate's clock pin, which the tree places
ahead of the flops behind the gate. In release 1.3 the setup of a root
gate is taken about 360 ps before that of its flops (record "Release 1.3
Metal ECO on Release 1.2", trial 3). A gate-enable path that reads +320 ps
with ideal clocks and no uncertainty at placement therefore fails by about
70 ps after the tree at 800 ps.

The session of section 15.3 timed the enables of the 244 gates whose
enable is not tied high. The worst is +48.3 ps at SS, from the ``iclk``
reset synchronizer to the counters' root gate, whose clock pin is reached
about 197 ps before the synchronizer's. The RVT gates need about 113 ps of
setup at SS. With the same delays at 800 ps, 31 gates fail, as given
below.

=========================================================  =====  ===================  =================
Enable                                                     Gates  Slack at 941 ps      At 800 ps
=========================================================  =====  ===================  =================
``iclk`` reset to the counters' root and leaf gates        17     +48.3 to +103.0 ps   -92.7 to -38.0 ps
``out<p>_ready`` to the skid and port data gates           8      +71.3 to +111.2 ps   -69.7 to -29.8 ps
``in<p>_valid`` to the port data gates of stagers 0 and 3  2      +108.8, +120.4 ps    -32.2, -20.6 ps
Bridge address to the ``OVERFLOW`` gate                    1      +128.3 ps            -12.7 ps
Stager head destination to the head gates                  3      +136.2 to +140.4 ps  -4.8 to -0.6 ps
=========================================================  =====  ===================  =================

The grade judges a placement at SS with the scan flops, the clock gates,
OCV and the setup uncertainty in place. Each gate and flop clock pin takes
release 1.3's routed arrival at SS as its clock latency, by instance name,
or else the placement is judged after a trial clock tree. A placement
whose worst slack lies within 5% of the period (40 ps) is carried on to
the tree, since the tree, routing and repair are expected to recover that
much. The grade's trials were judged after the flow's own tree stage,
which is fast enough to serve as the trial tree (record "Release 2.0, the
1.25 GHz Grade").

15.9 RTL changes
----------------

No RTL change is planned before the trial placement. An RTL change is
made only for a path that the placed or routed timing report shows the
layout cannot meet. It keeps every cycle that the Siquijor-HVX Interface
specifies, and the uncontended latency is measured again after it.

Two classes of section 15.3 already lie beyond flavour and placement. These
are the ready inputs into the skid and port data gates of the merges and
the ingress valid inputs into the port data gates of the stagers. In both
the port's own input drives a gate enable, whose setup is taken at a clock
pin that stands 160 ps to 172 ps ahead of the reference register. The
candidates are given below. Each is made only if the placed report confirms
the miss, and each is timed there with its real fan-out.

- In the merges, the skid gate opens on a pick alone, since the skid word
  is read only while the skid is valid, and a pick needs the skid empty.
  The output word keeps its gate on a pick or a valid skid, with
  ``out<p>_ready`` moved into the registers' own load select. The ready
  input then reaches only the D pins of the skid valid, the output valid
  and the 56 output word registers of its merge, whose clocks stand about
  100 ps ahead of the reference, so those endpoints must be timed with
  their fan-out tree.
- In the stagers, the input word registers take the tied-high port gate of
  their valid register, and load every cycle, since the word is read only
  under ``input_valid``. The valid input then reaches only D pins. The
  registers no longer stop while the pipe is idle, which costs idle power
  (section 15.5) on about 224 flops in all.

Both misses were confirmed, the merges' at the trial placement's tree and
global route (-70.4 ps, run fast-trial-1) and the stagers' in the first
routed sign-off run (-21.6 ps, run hvx_fast_pass1), and both changes were
made, as the patches ``merge_ready.patch`` and ``stager_valid.patch`` of
the grade's folder. Each keeps every register loading exactly when it did
in release 1.3 rather than loading at will. The gates of the merges open on
a pick (skid word) or on a pick or a valid skid (output word), and
``out<p>_ready`` selects the load at the registers. The stagers' word gate
keeps its place with its enable tied high, and ``in<p>_valid`` selects the
load. Every new load select also opens on the test input, as the gates did,
so a test-mode capture loads as before. The target
``make fast-prove-changes`` proves, with each clock gate read as the enable
it stands for, that every register and output of both modules has the same
next state as in release 1.3, and fails on a planted merge whose skid word
lacks the test input. The bench's uncontended latency stays at 8 cycles,
and the idle ratio, measured again with the stagers' word registers
clocked in every cycle, is 13.0% in run hvx_fast_pass4.

15.10 Testbench at 800 ps
-------------------------

The grade's testbench runs at exactly 0.8 ns, the period of its
constraints, which sign-off adds to every run. Up to commit 231275b it ran
at 0.799 ns, because it spaced the timed register accesses of the limits
and registers runs by one phase period of ``rclk`` and ``iclk``. At 0.8 ns
that period is one ``rclk`` cycle (4.0 ns = 5 x 800 ps), shorter than an
access, and the testbench of commit 231275b at 0.8 ns fails those two runs
of sign-off's bench check on the grade's sources and passes the other ten.
Its first failing lines are listed below.

.. code-block:: text

   fail run/test=limits,seed=5,eclk_offset_ps=7,period_ns=0.8: BENCH FAIL: limits, 7 errors
   ERROR 22949.050 ns: register access due at rclk cycle 5727 started late, at 5737
   fail run/test=registers,seed=6,eclk_offset_ps=-29,period_ns=0.8: BENCH FAIL: registers, 14 errors
   ERROR 9854.930 ns: register access due at rclk cycle 2459 started late, at 2464
   ERROR 9878.930 ns: counter 2-3 under one increment a cycle reads 78c8228f 5 iclk cycles
     after a write of 78c82272, expected 78c82276

The accesses now start on the grid of access periods of section 10.1,
19 ``rclk`` cycles at 0.8 ns, which holds at any ratio of the periods. Both
failures were the testbench's, and the RTL is unchanged. At 0.8 ns the runs
other than registers hold ``rclk`` at their own fixed phase against
``iclk``, and the registers run, with ``rclk`` at 4.001 ns, drifts through
every phase as every run did at 0.799 ns. Run bench-64a7f7d, sign-off's
design, bench, coverage and mutant checks of both grade configurations,
passes at 0.8 ns with 3.780 vectors a cycle and an uncontended latency of
8 cycles (section 10.4).

Sign-off's power check runs the clock with the most registers at the
period of the constraints within 1%. The routed sign-off runs of the grade
up to signoff-ba7109b measured power with the testbench at 799 ps, 0.125%
faster than the constraints, and the check accepted it. Run
signoff-4027733 is the first routed sign-off with the testbench at 800 ps,
and its power check passed on both grade configurations.

15.11 Results
-------------

Run signoff-d013c47 judged the grade's layout with its spares beside
releases 1.0 to 1.3, and sign-off gave SIGNOFF PASS with 28 checks. Every
project script passes. Setup at SS holds +7.9 ps in functional mode, on
the D pin of ``output_word[50]`` of merge 1, and hold +17.3 ps at FF in
both modes. The port register script finds the farthest register,
``skid_word[13]`` of merge 1, 18.9 ps from the ``egress1`` interface's mean
at SS, against the specification's 25 ps. The flop flavour stage gave 200
flops the SLVT flavour. The spare plan places 1,472 cells in 111 groups,
29 of them flops (19 ``iclk``, 8 ``eclk`` and 2 ``rclk``), and the spare
coverage check passes. The Siquijor-HVX Release Notes, section 6, give
every figure against its target.

The project's cell count finds 3,551 SLVT cells among the 40,275 standard
cells of the grade's final layout (8.8%), fill, decap and taps excluded,
with 6.2% of their area. The SLVT share stays far below the limit of 32%.
The idle ratio measures 12.2% (2.788 mW over 22.802 mW) against the plan's
estimate of 11.4% with 32% SLVT (section 15.5), because the stagers' word
registers now run in every idle cycle. The hold cells take 4.72% of the
standard-cell area against 4.73% in release 1.3, within the estimate of
section 15.6.


16 Release 2.1, idle power of the grade
=======================================

Release 2.1 is a power revision of release 2.0. It keeps release 2.0's
function, interface, registers, clocks (``iclk`` and ``eclk`` at 800 ps),
die outline and pins, and takes back the idle power that release 2.0 gave
up when the stagers' word registers lost their clock gate (section 15.9).
The idle ratio must fall to 11.0% or less at TT with full-load power not
above release 2.0's 23.239 mW, and every other target of release 2.0 holds
under the same limits.

16.1 Build
----------

Release 2.1 is implemented anew from synthesis, in ``build/hvx-fast-idle``,
through the grade's make rules under its own tag (``make idle-<target>``).
Its sources are release 2.0's with the patches of ``idle/`` applied on top,
and its sign-off configuration is ``signoff/hvx_fast_idle.toml``, which
shares release 2.0's modes, ports and crossings.

An ECO on release 2.0's routed database was rejected. The change replaces
each stager's port data gate and its buffer tree by two gates with trees
of their own, and the enable budget rests on how the tree builder places
those gates (section 16.4), so it is a clock tree change and not a metal
change, and a ``[frozen]`` table would cover little. The grade's flow runs
from synthesis to sign-off in about 40 minutes.

Release 2.1 keeps release 2.0's settings, among them the repair price of
10% of area for 1% of the period, the flop flavour margin of 20 ps and
the shift hold margin of 18 ps (section 15.1). It differs in the three
settings below, each a shared setting whose default leaves the earlier
releases as they were (record "Release 2.1, Idle Power of the Grade").
Its spare plan follows the rules of every release (section 13.3).

============================  ===========================  =================================================
Setting                       Release 2.1                  Reason
============================  ===========================  =================================================
``CLOCK_MUX_CELLS``           ``AO22x2`` at each root,     The tree stage's repair is free to size the root
                              SLVT on ``iclk`` and         muxes, and these are the cells of release 2.0's
                              ``rclk``, RVT on ``eclk``,   layout of run signoff-ae65749. The pads are
                              held                         sized on the held cells (section 2.4)
``TEST_NETS_AFTER_TREE``      on                           The gates that the tree enlarged left 56 test
                                                           inputs over the slew limit behind held buffers
``PORT_REGISTER_AIM``         12 ps, where release 2.0     At 20 ps the tree stage moved neither of merge
                              takes 20 ps                  1's valid and skid valid registers, which it
                                                           estimated 14 ps late. Releases 3.0 and 4.0 also
                                                           aim at 12 ps (section 2.4)
============================  ===========================  =================================================

16.2 Power of release 2.0 by unit and clock branch
--------------------------------------------------

The standard-cell power of release 2.0's signed-off layout (run
signoff-ae65749) was split by instance with ``make power-units``, from the
dumps and parasitics of its ratio check, and release 1.3's layout was
split the same way from its own dumps. Each instance is given to the top
unit of its name, or to the flow's group of cells that it belongs to. The
sums match report_power within 0.001 mW. The main units are given below,
with release 1.3's figures scaled by 941/800 to the grade's clock. The
register file and bridge run partly on ``rclk``, which does not scale, so
their scaled figures are slightly high.

=================================  ========  ========  ========  ========
Unit                               2.0 full  1.3 full  2.0 idle  1.3 idle
                                   (mW)      scaled    (mW)      scaled
=================================  ========  ========  ========  ========
Clock tree buffers                 5.579     5.275     1.500     1.152
Stagers (4)                        5.867     5.841     0.511     0.177
Merges (4)                         3.673     3.284     0.057     0.046
Allocator                          2.441     1.838     0.034     0.032
Repair buffers                     1.750     2.361     0.014     0.001
Queues (4)                         1.362     1.340     0.427     0.431
Hold buffers                       0.981     0.967     0.001     0.001
Port buffers                       0.610     0.379     0.249     0.111
Top-level logic                    0.391     0.238     0.004     0.000
Register file and bridge           0.499     0.490     0.174     0.175
Other                              0.085     0.108     0.056     0.050
Standard cells                     23.239    22.122    3.026     2.175
=================================  ========  ========  ========  ========

The idle clock tree is given below by branch. A branch holds the tree
cells and nets from a gate or root mux down to the next gate.

==================================================  ========  ========  ========
Branch                                              2.0 idle  1.3 idle  Change
                                                    (mW)      scaled    (mW)
==================================================  ========  ========  ========
Stagers' four port data gates and their 28 buffers  0.268     0.003     +0.265
``iclk`` root mux down to the first gates           0.890     0.714     +0.176
``eclk`` root mux down to the first gates           0.332     0.395     -0.062
Clock ports, input buffers and insertion pads       0.064     0.056     +0.009
Every other gate's branch                           0.089     0.074     +0.015
``rclk`` root mux                                   0.024     0.024     0.000
Clock tree                                          1.668     1.265     +0.403
==================================================  ========  ========  ========

Of the 0.851 mW that release 2.0 adds in idle, the word registers and
their open gate account for 0.536 mW. The 224 word flops draw
0.343 mW against 0.072 mW scaled, and their gate's branch 0.265 mW more.
The cells on their D pins draw 0.003 mW, against 0.111 mW for release
1.3's buffers there, since the load select masks the changing pins. The
port buffers draw 0.138 mW more, because repair at 800 ps made them larger
and faster. The ``iclk`` tree above the gates holds 124 buffers against
77 and draws 0.176 mW more, in idle and at full load alike, which is half
of the 0.364 mW that release 2.0's clock group draws over release 1.3's at
full load. Its size comes from the grade's tree stage and is not changed by
this release.

16.3 Gating of the word registers
---------------------------------

Each stager's 56-bit word register (``input_data``) is split into two
slices of 28 flops, and each slice has a gate of its own
(``g_word[0..1].u_word_gate``), which replaces release 2.0's port data
gate, whose enable was tied high. The gate's enable is ``in<p>_valid``
alone. Reset opens the gate through its test input, together with
``test_enable``, so the gate opens on ``~reset_n | in_valid | test_enable``
as release 1.3's gate did, but the late input meets no logic before the
gate (section 16.4). Release 2.0's load select stays. It opens exactly
when the gates do, so it changes no load, but it stops the pins of an idle
pipe ahead of the flops. Without it the changing ``in<p>_vector`` of the
idle run would toggle the 224 flops' D pins and the cells before them,
which cost release 1.3 about 0.18 mW (0.072 mW in the flops and 0.111 mW
in the buffers on their D pins, scaled, section 16.2), while the 224 load
selects of release 2.0 draw 0.003 mW in idle.

Two slices a stager were chosen over four because each gate is a sink of
its own to the tree builder, which feeds it through a private chain of
buffers that runs in every idle cycle. Release 2.0's tree fed each port
data gate through two buffers of fan-out one, which draw 9.4 to 13.3 uW
in idle, 11.4 uW on average. The word flops of a stager are not placed
by bit index (on release 2.0's layout the flops of bits 0 to 13 spread
over 15 to 59 um), so a slice's clock net is long whatever its width,
and the tree builder puts buffers below the gate, as it did below release
2.0's port data gates (``make gate-fanout``: one or two levels on the
layout of run signoff-ae65749). The
builder sizes every clock gate among the RVT ICG cells, as in every
release, and in release 2.0 it left a DC cell (ICGx2p67DC to ICGx8DC) on
245 of 252 gates.

16.4 Enable budget at SS
------------------------

The enable of a word gate is timed to the gate's clock pin, which stands
ahead of its flops by the buffers below the gate and the gate's own delay.
The budget below takes release 2.0's routed layout at SS (run
signoff-ae65749, sign-off's extraction and constraints, read with
OpenROAD's timer). The valid input arrives 425 ps after the mean clock
arrival, which is 515.5 ps at SS, and reaches its input buffer's output at
969.6 ps. The word flops of stager 0 take the capture clock 449.6 ps after
the edge (early derate applied), and the word flops of all four stagers
lie within 13 ps of each other. The DC gate cells need 119.5 ps of enable
setup at SS for a rising enable, with a 40 ps enable edge and a 45 ps clock
edge, against about 72 ps for ICGx4.

The clock pin of the gate is given below for each depth of the tree below
it, with the slack that follows. Release 2.0's port data gate of stager 0,
with two buffer levels below it, stood 81.7 ps ahead of its flops (clock
pin at 1,167.9 ps against 1,249.6 ps). The enable arrives at about
979.6 ps, the buffer's output plus about 10 ps of wire to the two gates
and the load select's OR.

=========================  ====================  ===================  =========
Buffer levels below gate   Gate clock pin (ps)   Required time (ps)   Slack
=========================  ====================  ===================  =========
None                       about 1,205           about 1,055.5        +76 ps
One                        about 1,194           about 1,044.5        +65 ps
Two                        1,167.9               1,018.4              +38.8 ps
=========================  ====================  ===================  =========

The required time is the clock pin less 30 ps of uncertainty and the
setup. With reset in the enable, as planned first, the OR after the input
buffer took 34.2 ps in release 2.0 and the slack with two levels would be
about +5 ps, and release 2.0's first routed pass, whose single gate stood
187 ps ahead of its flops, missed by 21.6 ps (run hvx_fast_pass1). The
check ``make idle-word-gates`` therefore fails a layout in which a word
gate drives its flops through more than two buffer levels, and sign-off's
slack check at SS judges every path. The D inputs of the word flops keep
a path through the load select, which now decodes ``~reset_n | in_valid |
test_enable`` as in release 2.0 (87.6 ps to spare at SS in release 2.0).

16.5 Port registers
-------------------

The ingress port registers (valid, credit and word) of each stager must
arrive within 25 ps of the interface's mean at every corner. In release
2.0 they spread 21.0 ps at worst, the egress ones included, with each
stager's word flops behind one or two buffer levels of the port data gate
and the valid and credit registers on their tied-high gate alone. Release
2.1 keeps that arrangement, with two gates in place of one, so the word
flops track the valid and credit registers across corners as they did
(review H5). The tree stage aims the port registers at 12 ps in both
modes (section 2.4), and the port register script and sign-off's clocks
check judge the result at every corner. Where the aim moves a valid or
credit register, it taps or pads that register's own gate, so no register
leaves its gate.

16.6 Hold, shift and reset
--------------------------

The enable and D paths start at the ingress inputs, whose minimum input
delay is 425 ps, so the enable changes in the gate's low phase at FF, while
its latch is open, and hold is far from binding. In shift mode
``test_mode`` holds every gate's test input high, so every word flop takes
each ``tclk`` edge, as the clock gate check confirms in its test-mode run.
Each reset opens the gates through their test input (review R4), so the
word registers load the pins during reset, as in releases 1.3 and 2.0,
and the four-state check sees no unknown after reset. The reset term at
the test input starts at the ``iclk`` reset synchronizer, which reached
the stagers' root gates with +141.4 ps or more at SS in release 2.0.

16.7 Leakage recovery
---------------------

Leakage is not worth recovering. Standard-cell leakage is 0.060 mW idle
and 0.048 mW at full load in release 2.0 (run signoff-ae65749), 2.0% of the
idle power. Swapping every LVT and SLVT data-path cell back to RVT would
save well under 0.06 mW, or about 0.2 point of the ratio, and would take
setup margin from the paths that repair sped up (+7.0 ps at SS). No cell
of the clock network is swapped (review H3), and release 2.1 keeps the
flavours that its own repair chooses.

16.8 Expected result and checks
-------------------------------

The expected idle power is release 2.0's 3.026 mW less the word flops'
clocks (0.343 mW, which fall to their leakage with D held) and the port
data gates' branch (0.265 mW), plus eight private feed chains of 11.4 uW
each less release 2.0's four (0.046 mW) and eight closed gates of 0.65 uW
each. That gives about 2.47 mW, or 10.6% of an unchanged full load,
against the goal of 11.0%, and about 2.42 mW (10.4%) where the gates of a
stager share their feed. The full load changes by the four more gates and
their feeds (about +0.05 mW) less the cycles in which a pipe carries no
vector (about 5.5% of the word flops' 0.652 mW), so it is expected to stay
at release 2.0's 23.24 mW within the spread that a new layout's repair and
tree bring, which the trial measures.

Both goals are judged on the signed-off database by the power ratio
script, with a limit of 11.0% and a full-load bound of 23.239 mW for
release 2.1 alone. The placed and routed power of each trial is read by
unit and branch (``make power-units``) before the layout is carried on.

16.9 Results
------------

Run signoff-d013c47 judged release 2.1's layout, built with the port
register aim of 12 ps, beside releases 1.0 to 2.0. Sign-off's verdict is
SIGNOFF PASS, with 28 checks passed, and every project check passes. Setup
at SS holds +5.7 ps in functional mode, on the D pin of ``output_word[3]``
of merge 1, and hold +17.0 ps at FF in both modes. The flop flavour stage
gave 72 flops the SLVT flavour.

The word gates drive their flops through at most the two buffer levels that
the enable budget allows (``make idle-word-gates``). The check's planted
case reads release 2.0's port data gates as word gates and must fail at a
bound of no buffer level, as it does in run signoff-d013c47. The project's
checks of release 2.1 in run signoff-d013c47 give the figures below, and
the Siquijor-HVX Release Notes, section 7, give every figure against its
target.

=========================================  =================================================
Check                                      Release 2.1
=========================================  =================================================
Idle over full-load power                  10.0% (2.274 over 22.702 mW, full load within
                                           23.239 mW)
Hold cells                                 5.20% (4,630 cells, 391.6 um2 of 7,532.7 um2)
Skew ``iclk``, ``eclk``                    29.1 ps, 50.2 ps, both at SS
Insertion at TT                            ``iclk`` 346.6 ps, ``eclk`` 346.8 ps (342 ps to
                                           350 ps)
Port registers                             17.2 ps (``egress1``, func SS)
SLVT cells                                 10.5% (4,288 of 40,836 standard cells)
Scan shift and four-state check            pass, 16 chains and 11,981 flops, no unknown
                                           output
Clock gate check                           pass, 256 gates, six planted cases fail
Spare coverage                             pass
=========================================  =================================================

The spare plan of release 2.1's layout holds 1,471 cells in 111 groups,
28 of them flops (19 ``iclk``, 8 ``eclk``, 1 ``rclk``). The power by unit
below comes from the earlier
signed-off databases of releases 2.0 and 2.1, from ``make power-units`` on
each (runs signoff-ae65749 and signoff-ba7109b, TT, sign-off extraction,
the bench at 799 ps).

============================  ========  ========  ========  ========
Unit                          2.0 full  2.1 full  2.0 idle  2.1 idle
                              (mW)      (mW)      (mW)      (mW)
============================  ========  ========  ========  ========
Clock tree buffers            5.579     4.964     1.500     1.208
Stagers (4)                   5.867     5.859     0.511     0.121
Merges (4)                    3.673     3.521     0.057     0.055
Allocator                     2.441     2.427     0.034     0.036
Repair buffers                1.750     2.191     0.014     0.027
Queues (4)                    1.362     1.343     0.427     0.427
Hold buffers                  0.981     0.769     0.001     0.001
Port buffers                  0.610     0.579     0.249     0.240
Top-level logic               0.391     0.315     0.004     0.003
Register file and bridge      0.499     0.493     0.174     0.171
Other                         0.085     0.091     0.056     0.059
Standard cells                23.239    22.553    3.026     2.348
============================  ========  ========  ========  ========

The same power is given below by cell class, as report_power groups it.

============================  ========  ========  ========  ========
Class                         2.0 full  2.1 full  2.0 idle  2.1 idle
============================  ========  ========  ========  ========
Clock gates                   0.942     0.896     0.122     0.075
Clock tree                    5.624     5.009     1.544     1.253
Registers                     8.677     8.641     1.056     0.715
Logic                         7.948     7.956     0.243     0.241
Leakage                       0.048     0.051     0.060     0.065
============================  ========  ========  ========  ========

On those databases the idle ratio fell from 13.0% to 10.4% (2.348 over
22.553 mW), and the full load from 23.239 mW to 22.553 mW. The stagers'
224 word flops drew 0.0001 mW in idle against 0.343 mW, and the eight word
gates 0.0007 mW each. The plan expected about 2.47 mW. The idle tree came
out 0.29 mW lower than release 2.0's rather than about 0.22 mW, because
the ``iclk`` tree that the builder made above the gates was smaller (0.741
mW against 0.890 mW, with 1,731 tree buffers against 1,851), and that also
lowered the full load. The repair spent more area on the ready paths
(repair buffers +0.44 mW at full load), and hold repair less (-0.21 mW).
In run signoff-d013c47 the ratio measures 12.2% (2.788 over 22.802 mW) on
release 2.0's layout and 10.0% (2.274 over 22.702 mW) on release 2.1's.
Sign-off's power check gives 45.97 mW for release 2.1 on the sustained
workload against release 2.0's 46.21 mW, macros included.

17 Release 3.0, the compact derivative
======================================

Release 3.0 is release 1.3's function, interface, registers and clocks
(``iclk`` and ``eclk`` at 941 ps, stage depth 32) on a smaller outline. The
die is at most 14,000 um2 against 16,594 um2, still 1.3 times as tall as
wide, with release 1.3's 590 pins on the same edges in the same order. It is
an area-recovery derivative and departs on purpose from the starting
utilization of 54% of the statement of work. It starts at about 64% over the
whole core, for release 3.0 alone. Every other target holds as written, and
the block gets an abstract of its own.

The figures of release 1.3 below are measured on the databases of run
signoff-4027733, whose layouts are byte for byte those of run
signoff-16b0337. In those runs release 1.3's cells stood where release
1.0 placed them, so its placed figures are release 1.0's.

17.1 Build
----------

Release 3.0 is implemented anew from synthesis in ``build/hvx-compact``,
through the grade's make rules under its own tag (``make compact-<target>``).
Its sources are release 1.3's, file for file, which ``make
compact-same-source`` checks, and its bench is release 1.3's, run unchanged
at 0.941 ns. Its sign-off configuration is ``signoff/hvx_compact.toml``,
whose limits are release 1.0's with the die goal at 14,000 um2.

The derivative keeps release 1.3's settings except those listed below. Each
is a variable of the shared flow whose default is the released value, so
releases 1.0 to 2.1 build as before.

==================================  ========================  ========================  ===========================================
Setting                             Releases 1.0 to 1.3       Release 3.0               Reason
==================================  ========================  ========================  ===========================================
``DIE_AREA``                        113.184 x 146.610 um      103.680 x 135.000 um      at most 14,000 um2, 1.302 times as tall
                                                                                        as wide (section 17.2)
``CORE_AREA``                       1.08 um margin            1.08 um margin            release 1.3's margin, as no reason to
                                                                                        change it was found
``CORE_UTILIZATION`` and its band   54% plus or minus 1       66% plus or minus 1.5     section 17.2
``CHANNEL_DENSITY``                 0.60                      0.66                      the cut falls outside the channels
                                                                                        (section 17.3)
``INGRESS_CELLS`` and width         none                      input and credit          registers beside their pins (section 17.3)
                                                              registers in a 2.7 um
                                                              strip a pipe
``PLACE_DENSITY``                   0.65                      0.76                      section 17.8
Insertion bounds at TT              328 to 350 ps             339 to 350 ps             section 17.7
Pad aim, routed trim upper bound    350 ps, 350 ps            345 ps, 348 ps            section 17.7
Route setup limit                   20 ps                     47 ps                     5% of the period on the global routes,
                                                                                        the trial's bar
``SYNTH_EXTRA_DONT_USE``            none                      the AND-OR and OR-AND     no cell with two inputs on one net
                                                              cells of five inputs      (section 17.9)
                                                              and more
``TEST_NETS_AFTER_TREE``            off                       on                        case analysis hides the test nets' slew
                                                                                        from every later repair, which left 34
                                                                                        enable pins over the 320 ps limit
``PORT_REGISTER_AIM``               none                      12 ps                     port registers within 12 ps of their
                                                                                        interface's mean after the tree, as in
                                                                                        release 4.0 (section 2.4)
==================================  ========================  ========================  ===========================================

The grade's rules hold the ``scan_en`` and ``test_mode`` trees as
placement builds them (``HOLD_TEST_NETS``). Release 3.0 sets that back to
release 1.3's free trees, and repairs the test nets' trees once the clock
tree has sized the gates on them, then holds them
(``TEST_NETS_AFTER_TREE``), as release 2.1 does.

17.2 Outline
------------

The outline is derived below from release 1.3's measured areas.

=============================================  ==========================  ==============================
Item                                           Release 1.3                 Release 3.0 (estimate)
=============================================  ==========================  ==============================
Standard cells at synthesis                    5,402 um2, 28,781 cells     5,632 um2, 30,951 cells
                                                                           (section 17.9)
Standard cells at the floorplan (scan twins,   6,270 um2                   about 6,500 um2
ties)
Standard cells placed, with taps               6,526 um2                   about 6,760 um2
Standard cells routed, spares included         7,494 um2                   about 7,730 um2
Macros, 8 x 8.36 um x 33.6 um                  2,247 um2                   2,247 um2
Die                                            113.184 x 146.610 um        103.680 x 135.000 um
                                               (16,594 um2)                (13,997 um2)
Core                                           111.024 x 144.450 um        101.520 x 132.840 um
                                               (16,037 um2)                (13,486 um2)
Utilization at the floorplan                   53.7%                       about 65.5%
Utilization routed                             60.7%                       about 74%
=============================================  ==========================  ==============================

The die is 1,920 sites wide and 500 rows tall (13,997 um2). Its core width
of 101.52 um is 1,880 sites and its height of 132.84 um is 492 rows, so the
core is 1.309 times as tall as wide and the die 1.302 times. A die one row
taller would pass 14,000 um2. The core loses 2,552 um2, as 9.5 um of width
and 11.6 um of height.

17.3 Density by region
----------------------

The channels and the east strips are sized by their own cells, so the
whole cut falls on the rows outside them: the stagers' west pockets, the
middle band, the gap between the pairs and the south strip. The widths
follow from the floorplan script's rule (section 9.3) and are given below.

=============================================  =============  ==============
Width or height                                Release 1.3    Release 3.0
=============================================  =============  ==============
Channel, bank edge to bank edge                24.73 um       22.90 um
East strip                                     7.78 um        7.78 um
West end of the rows                           19.76 um       13.93 um
Middle band, between the macro rows            72.93 um       61.32 um
South strip                                    4.32 um        4.32 um
=============================================  =============  ==============

At the released density of 0.60 the channels would keep their 24.73 um, and
the west end of the rows would fall to 10.26 um, which leaves the west
pockets half their rows. Each 1 um taken off the four channels gives about
134 um2 of rows elsewhere. The channels are therefore sized at a local
density of 0.66, which makes them 22.90 um wide and leaves 13.93 um at the
west end. The east strips are held at the least row width of 5.4 um and
are a quarter full, so a narrower strip would give about 290 um2 more. It
needs a row width under the tap rule's least, and is kept as the second
means if the trial runs short of rows outside the channels.

The density by region is planned below beside release 1.3's measured
figures. Density is the area of standard cells and taps over the area of
the rows in the region, without fill.

================================  =========  ============  ============  =========  =========  =========
Region                            Rows,      Release 1.3   Release 1.3   Rows,      3.0        3.0
                                  1.3        placed        routed        3.0        placed     routed
                                  (um2)                                  (um2)      (plan)     (plan)
================================  =========  ============  ============  =========  =========  =========
Channels (4)                      2,792      58.4%         74.7%         2,540      63%        81%
East strips (4)                   831        25.2%         27.0%         767        27%        29%
West pocket, north                598        39.5%         41.8%         427        (in the    (in the
                                                                                    rows       rows
                                                                                    outside)   outside)
West pocket, south                598        63.7%         67.9%         427        (same)     (same)
Middle band                       7,544      54.2%         60.1%         5,664      (same)     (same)
South strip                       405        18.3%         21.9%         414        (same)     (same)
Rows outside channels and strips  9,145      52.2%         57.7%         6,930      72%        79%
Whole core                        12,768     51.8%         59.4%         10,237     66%        76%
================================  =========  ============  ============  =========  =========  =========

Release 1.3's figures are those of ``make region-density`` on release 1.0's
placed layout and release 1.3's routed layout of run signoff-4027733 (the
placed figure is release 1.0's, since release 1.3 then kept its cells). The
rows of release 3.0 follow from the floorplan rule (section 9.3) and the
halos, and the cells are release 1.3's placed and routed area, region by
region, with the 230 um2 that the change of section 17.9 adds to the
stagers and the bridge counted outside the channels.

The channels rise from 74.7% to about 81% routed. Their cells have short,
fixed connections to the macro pins beside them, and in release 1.3 they
routed without a marker at 74.7%. The floorplan reserves five hold cells a
macro pin, 46.7 um2 a channel, where release 1.3 used 60.4 um2. The rest
goes to the rows at the channel's open end, which the inclusive regions
allow, and the channel is not widened for it. The rows outside the
channels rise from 57.7% to about 79% routed, which is the figure the
trial is judged on. The middle band takes most of it. If the trial's
global route shows overflow there, the east strips are narrowed next, and
the outline is grown only after that.

The west pockets are budgeted apart. Release 1.3's south pocket held
398.6 um2, mostly of stager 2, and its north pocket 242.5 um2, mostly of
stager 1, while stagers 0 and 3, whose pins face the pockets, held under
25 um2 there. In release 1.3, 17 input registers stood over 20 um from
their pins, 13 of them in pipe 0 (up to 96.7 um). Release 3.0's pockets
keep about 427 um2 of rows each, which the south pocket's present cells
would fill to 95%. Each pipe's input and credit registers are therefore
held to a strip 10.8 um wide along its quarter of the west edge
(``INGRESS_CELLS``), an inclusive region as the egress strips are, and the
other stager cells spill into the middle band. The port reach checks of
section 8.3 measure each ingress, credit and egress port's distance to its
register on release 3.0's final layout.

17.4 Routing across the band and the channels
---------------------------------------------

The nets that cross each macro row's inner edge reach the channels through
their open ends, and very few pass over the macros. The counts of ``make
band-crossings`` on release 1.3's routed layout (run signoff-4027733) are
given below.

=======================================================  ===========
Nets                                                     Release 1.3
=======================================================  ===========
Crossing into the north row (signal and clock)           1,335
Crossing into the south row (signal and clock)           1,394
With pins on both sides of the band                      7
Spanning a south-row macro                               42
=======================================================  ===========

The nets entering each channel's span by pin location in release 1.3's
routed layout are 402, 473, 487 and 416 for destinations 0 to 3, and a
further 77 (north row) and 100 (south row) reach the macro pins. In release
3.0 the mouth is 18.9 um wide, which offers 525 tracks on M3, about 350 on
M5 after the straps and about 280 on M7, about 1,150 in all, so a mouth is
up to 45% full. The trial's congestion map is read at the mouths. The
middle band's tracks shrink with its size, as shown below. The free tracks
are those that the grid leaves.

=====  =========  ===================  ===================
Layer  Direction  Release 1.3 free     Release 3.0 free
                                       (estimate)
=====  =========  ===================  ===================
M2     across     1,619                1,350
M3     along      2,924                2,670
M4     across     1,518                1,270
M5     along      2,043                1,870
M6     across     970                  810
M7     along      1,546                1,410
=====  =========  ===================  ===================

Vertical layers are counted across the band's width and horizontal layers
across its height. The demand across the band grows with its cells, about
the same count of nets in 16% less area, so the band's routed density and
the global route's overflow are what the trial checks. Release 1.3's global
route ended without overflow.

17.5 Pins
---------

Release 1.3's pins keep their edges, their order along each edge and the
quarter of the edge that each pipe owns. The floorplan script spreads each
group over its share of the shorter edge, so the pitch follows from the
core, as given below.

==========  =====  =====  ==================  ==================
Edge        Pins   Layer  Release 1.3 pitch   Release 3.0 pitch
                          (median)            (median, estimate)
==========  =====  =====  ==================  ==================
West        234    M4     0.624 um            0.573 um
East        234    M4     0.624 um            0.573 um
South       120    M5     0.912 um            0.83 um
==========  =====  =====  ==================  ==================

The 588 signal pins and the two supply pins make 590. Each pipe's 58 pins
share a quarter of its edge, 33.2 um, so about 12 M4 tracks lie between
two pins, and the clock and reset pins keep their place at the middle of
the west and east edges.

The pins stay on M4 on the west and east edges and on M5 on the south,
with the M5 tracks under the grid's straps left free as before. Release
3.0's abstract is compared with release 1.3's by the resized mode of the
LEF comparison: the same pin names, directions, use and layers, each pin
on the same side and in the same order along its edge, and a smaller size
at the same aspect. Planted abstracts with two pins swapped on one edge,
one pin on another edge and one pin on another layer must each fail it.

17.6 Power grid and IR drop
---------------------------

The grid keeps release 1.3's straps, widths and pitches (section 8.3). The
power is the same, so the current per area of core rises by the ratio of
the cores, 16,037 over 13,486 um2, or 1.19. Release 1.3's static drop of
1.45% on VSS and 1.10% on VDD (run signoff-4027733, each macro at its
model's power plus 1.5 mW) scales to about 1.73% and 1.31%, if the drop
follows the current per area, as it does in a grid fed over its whole top
mesh. Both stay well within 3%. The figures rest on the macro's
typical-only model and are estimates.

17.7 Clock trees
----------------

The trees keep release 1.3's cells and structure (section 2.4). Before the
pads, release 1.3's routed trees reached 266.9 ps on ``iclk`` and 282.6 ps
on ``eclk`` at TT, and four and three pads brought them to 349.6 ps and
349.8 ps. The shorter outline shortens the root's wires by about 8% of the
die's half perimeter, about 5 ps at TT, which one more ``BUFx4`` pad on
each clock restores, about 0.6 um2 in all.

The lower bound is derived again from sign-off's port window at SS (5% of
941 ps, 47.05 ps from the clock's mean arrival). It is measured as the
insertion scripts measure, the late rising arrival at the flops without
derates. Sign-off's own mean, the midpoint of early and late arrival with
derates, reads lower (339.3 ps against 348.7 ps for release 1.3's ``eclk``
at TT). On release 1.3's routed tree the farthest port register
(``g_dest[1].u_merge.output_word[48]``) stood 30.1 ps from the ``eclk``
flops' mean at SS (465.9 ps against 496.0 ps), which leaves 16.9 ps of
lead at SS, or 11.9 ps at TT with the tree's SS to TT ratio of 1.4225. A
tree therefore matches the pipes' between 338.1 ps and 350 ps at TT, and
the bound is set at 339 ps. It is derived again on the trial tree in the
same way and the run records it. Both clocks are judged at every corner by
the insertion, skew and port-register scripts and by sign-off's clocks
check.

Release 1.0's routed trees, which release 1.3 then kept, came 4.7 ps
(``iclk``) and 0.8 ps (``eclk``) above the tree stage's figure, where the
grade's came 7.6 ps and 8.2 ps below it. The pads are therefore sized at
345 ps on the placement estimate, and the drift is measured on the trial
tree. The routed trim lands below 348 ps, because the spare flops and
sign-off's extraction put release 2.0's ``eclk`` 0.3 ps above its trim.

17.8 Placement settings
-----------------------

The placer's target density must lie above the local density that the rows
outside the channels need, or it spreads those cells into the channels and
the east strips. With about 72% planned there, the place density is set to
0.76, which leaves room for the repair buffers that follow. Release 1.3
placed with 0.65 at 52%. No placement blockage or padding is added. The
channel, east strip and ingress regions are inclusive, as in release 1.3,
so that repair and hold cells may go where they are needed.

17.9 Cells with two inputs on one net
-------------------------------------

Release 1.3's synthesized netlist holds 3,007 cells with two or more
inputs on one net (run signoff-4027733), among them 1,658 ``AO32x1`` with
A2 and A3 joined and 842 ``OA332x1`` with two pairs joined, in the
stagers' input words and the register bridge's held words. The views'
timer takes the arcs of the joined pins apart, which makes the hand-off
views pessimistic (Siquijor-HVX Release Notes, section 8.4).

The mapper ties inputs of a wider cell together wherever that cell is the
smaller cover. In the kit an ``AO32x1`` (0.117 um2) is smaller than an
``AO22x1`` (0.131 um2), so a two-by-two AND-OR is built as an ``AO32x1``
with A2 and A3 on one net, and the same holds for the other AND-OR and
OR-AND cells of five inputs and more. The synthesis tool has no setting
that forbids tied inputs. Release 3.0 therefore bars those cells in its
synthesis (``SYNTH_EXTRA_DONT_USE``), all but ``OA222x2``, which the mapper
did not tie. The netlist then holds no such cell, against 137 left with
only the cells of the 1.3 netlist's largest groups barred, at 30,951 cells
and 5,632 um2 against 28,781 cells and 5,402 um2 (+4.3%), and the
synthesis estimate meets 941 ps with no slack to spare against 1 ps. The smaller cells cost area here, and the
outline of section 17.2 carries it.

A check of the project's own (``make joined-inputs``) counts such cells in
a netlist by the Liberty pin directions and fails on any. It passes on
release 3.0's synthesized and final netlists and must fail on release
1.0's (3,535 such cells), which CI builds, as it fails on release 1.3's.
The equivalence proof covers the changed netlist, and the released
builds keep their netlists.

17.10 Hold at FF
----------------

Release 1.3's hold cells take 5.11% of the standard-cell area (382.8 um2,
run signoff-4027733), of which 3.22% at the macro input pins, 1.09% on the
crossings between ``iclk`` and ``eclk``, 0.50% on scan hops and 0.30%
other. The macro pins' share rests on the macro's hold time and the pins'
count, which do not change. The shorter wires of a denser layout take a
little delay off the short paths, and a path that was met by its wire alone
may need a cell. The plan allows 6% (about 465 um2 of the routed area of
about 7,730 um2), with about 155 um2 of room below the limit of 8%
(620 um2). The hold cells at the macro pins stand in the channels and at
their open ends (section 17.3).

17.11 Expected result and checks
--------------------------------

The trial is synthesis, floorplan and placement with a trial tree, judged at
placement and global route. It must end without overflow, with setup at SS
within 5% of the period (47 ps) once the scan flops, clock gates, OCV and
uncertainty are in and the clock arrives by the trial tree. The density by
region of the trial is read against the table of section 17.3 before the
layout is carried on, and the congestion map and the layout picture are
read for a cause in the floorplan, the pins or the placement settings
before the outline is grown.

Release 3.0 is then judged on its signed-off database with spares by every
check of release 1.3 and by the resized LEF comparison and the joined-input
check. A die goal that three different floorplans miss stays open, with the
smallest outline that meets every other target.

17.12 Results
-------------

Run signoff-d013c47 judged release 3.0's layout beside releases 1.0 to
2.1, and sign-off's verdict is SIGNOFF PASS, with 28 checks passed. Every
project check passes on it. The port register script finds the farthest
register of ``egress2`` 17.2 ps from its interface's mean at SS, against
the specification's 25 ps. The port reach checks hold every input and
credit register within 3.19 um of its pin and every egress register
within 6.22 um. The final figures are given below beside the plan's
estimates. The cells and utilization at the floorplan, the channel width,
the density by region, the nets into the macro rows and the global
route's overflow were not measured on this layout.

=============================================  ========================  ========================
Item                                           Plan                      Release 3.0
=============================================  ========================  ========================
Standard cells at synthesis                    5,632 um2, 30,951 cells   30,898 cells
Standard cells routed, spares included         about 7,730 um2           7,535.2 um2
Utilization routed                             about 74%                 72.5%
Router markers                                 none                      none
Setup at SS, func                              within 47 ps on the       +52.3 ps
                                               global routes
Hold, worst                                    (not planned)             +5.2 ps, shift SS
Hold cells                                     6%                        4.45%
Insertion at TT                                339 to 350 ps, trim       ``iclk`` 344.5 ps,
                                               below 348 ps              ``eclk`` 346.5 ps
Insertion bound on the final tree              339 ps (release 1.3's     335.5 ps
                                               tree: 338.1 ps)
Port registers from their interface's mean     25 ps                     17.2 ps (``egress2``, SS)
Ingress registers from their pins              20 um                     3.19 um, none beyond
Static IR drop                                 about 1.73% (VSS)         VDD 1.62%, VSS 1.36%
                                                                         (estimate)
Idle over full-load power                      as release 1.3 (9.8%)     9.6% (1.728 over
                                                                         17.975 mW)
Cells with two inputs on one net               none                      none
=============================================  ========================  ========================

The ingress strips were planned 10.8 um wide and are 2.7 um, because an
inclusive region keeps other cells out in global placement, and the wide
strips emptied the pockets (trial 1). Setup at SS stands at +52.3 ps on
the enable of merge 1's skid gate. The least hold lies in shift mode at SS
(+5.2 ps, on the D pin of the bridge's ``reg_rdata[5]``).

18 Release 4.0, the derivative on the 64-word register file
===========================================================

Release 4.0 is release 1.3's function, interface, registers and clocks
(``iclk`` and ``eclk`` at 941 ps, stage depth 32) built for a chip whose
memory set holds only the kit's 64-word two-clock register file,
``fakeregfile_64x64`` (8.36 x 28.0 um, 234.08 um2, signal pins on its west
edge on M4, with the timing arcs and values of ``fakeregfile_128x64``).
Each destination bank is two such macros, so the block holds sixteen, and
every bank still holds 128 vectors. The statement of work names eight
128x64 macros, so the sixteen 64-word macros are a departure for release
4.0 alone. The block starts at the statement of work's 54% utilization, so
its die grows with the macro area, and it gets an abstract of its own with
release 1.3's 590 pins on the same edges in the same order. Every target
holds as written.

The figures of releases 1.3 and 3.0 below are measured on the databases of
run signoff-dd6d21a. Release 4.0's are those of its trial, synthesis and
floorplan at commit 26da6c4 (run split-trial-1), unless a section says
otherwise.

18.1 Build
----------

Release 4.0 is implemented anew from synthesis in ``build/hvx-split``,
through the grade's make rules under its own tag (``make split-<target>``).
Its sources are release 1.3's with one patch, ``split/bank_halves.patch``,
which rewrites the bank wrapper and gives its instance in the destination
queue the test enable. The macro's model is the project's own
(``macros/fakeregfile_64x64.v``), written from the Liberty and LEF pin
lists, because the kit's model has a single-port pin list and merges the
written data into the stored word. ``make split-same-source`` holds every
other RTL and bench file to release 1.3's and fails on any other
difference. The sign-off configuration is ``signoff/hvx_split.toml``,
whose limits are release 1.0's with the macro power key for the 64-word
macro and the die goal at 20,500 um2.

The derivative keeps release 1.3's settings except those listed below.
Each is a variable of the shared flow whose default is the released value,
so releases 1.0 to 3.0 build as before.

==================================  ========================  ========================  ===========================================
Setting                             Releases 1.0 to 1.3       Release 4.0               Reason
==================================  ========================  ========================  ===========================================
``MACRO``                           ``fakeregfile_128x64``    ``fakeregfile_64x64``     the chip's memory set
``MACRO_COUNT``,                    8, 1                      16, 2                     two macros a bank (section 18.2)
``MACROS_PER_BANK``
``MACRO_STACK_GAP``                 (unused)                  0.54 um                   the back-to-back gap of section 9.3,
                                                                                        between the macros of a column
``DIE_AREA``                        113.184 x 146.610 um      124.416 x 161.730 um      54% at the floorplan (section 18.3)
``CORE_AREA``                       1.08 um margin            1.08 um margin            release 1.3's margin
``INGRESS_CELLS`` and width         none                      input and credit          release 3.0's port reach rule
                                                              registers in a 2.7 um     (section 17.3)
                                                              strip a pipe
``PORT_REGISTER_AIM``               none                      12 ps                     port registers within 20 ps
                                                                                        of their mean (section 18.8)
``GATED_FLOP_AIM``                  none                      30 ps                     the read select behind the
                                                                                        bank's gate (section 18.8)
Insertion bounds at TT              328 to 350 ps             339 to 350 ps             section 18.8
Pad aim, routed trim upper bound    350 ps, 350 ps            345 ps, 348 ps            section 18.8
Route setup limit                   20 ps                     47 ps                     5% of the period on the global routes
``SYNTH_EXTRA_DONT_USE``            none                      release 3.0's list        no cell with two inputs on one net
                                                                                        (section 17.9)
Scan port bound, func mode          one period                two periods (1,882 ps)    the shift hold chains at the chain heads,
                                                                                        which ``tclk`` reaches late on the taller
                                                                                        die, exceed one period at SS
==================================  ========================  ========================  ===========================================

The scan ports'
functional bound stands in the release's own functional constraints
(``constraints/hvx_split_func.sdc``), which read the released ones, and
nothing reads ``scan_in`` in that mode, as in the 1.25 GHz grade.

18.2 The bank from two macros
-----------------------------

``hvx_bank_ram`` keeps its ports and gains the test enable. Address bit 6
picks the macro: half 0 holds words 0 to 63 and half 1 words 64 to 127.
Each macro's write enable is the bank's write enable with that bit, and its
read enable the bank's read enable with it, so only one macro of a pair
reads or writes in a cycle. A select register on the read clock takes read
address bit 6 when the read enable is high and holds otherwise, so the
bank's read data holds between reads exactly as one macro's does, and a
2:1 select on the read data gives the word. No stage is added, so the
latency stays 8 cycles.

Each macro clock pin stands behind a gate of its own in the wrapper, after
the bank's gate, opened by that macro's write or read enable and by the
test enable. The macro's Liberty charges 1.345 pJ a clock pin an edge
whatever its enables, so a pair on the bank's gated clocks would draw about
56 mW against release 1.3's 28.22 mW for eight macros. With a gate a macro,
each access clocks one macro, as release 1.3's bank gate clocks one, and
the macro clock power stays at release 1.3's.

The read data path gains the select. Release 1.3's read data reached the
match flag with +117.1 ps at SS. In release 4.0 the macro's clock passes
one more gate, and its read data passes the select, so on the trial's
routed layout at SS the read data of ``g_dest[3]``, bank 0, half 1 reaches
the match flag with +73.4 ps: the macro clock arrives at 505.7 ps, 79 ps
after the match flag's, and its clock-to-output is 239.8 ps (218 ps with
the 10% derate). The select register drives 64 select inputs and the
compare behind them with +102.6 ps routed (+46.3 ps at placement with
ideal clocks). Both paths are budgeted with sign-off's setup at SS. The
macro's own clock-to-output keeps its 10% derate in both the flow and
sign-off, because the derate of the constraints takes every bank macro by
pattern and stops on an empty match.

18.3 Outline
------------

The outline is derived below from the trial's synthesis and floorplan
against the measured areas of release 1.3.

=============================================  ==========================  ==============================
Item                                           Release 1.3                 Release 4.0 (trial)
=============================================  ==========================  ==============================
Standard cells at synthesis                    5,402 um2, 28,781 cells     5,713 um2, 31,617 cells
Standard cells at the floorplan (scan twins,   6,270 um2                   6,633 um2
ties)
Macros                                         8 x 280.90 um2, 2,247 um2   16 x 234.08 um2, 3,745 um2
Die                                            113.184 x 146.610 um        124.416 x 161.730 um
                                               (16,594 um2)                (20,121.8 um2)
Core                                           111.024 x 144.450 um        122.256 x 159.570 um
                                               (16,037 um2)                (19,508.4 um2)
Utilization at the floorplan                   53.7%                       53.9%
=============================================  ==========================  ==============================

The cells grow 311 um2 at synthesis, about 230 um2 from release 3.0's
barred cells and about 80 um2 from the wrappers (32 macro gates, a write
and a read gate a macro, eight select registers and the read data
select). The die is 2,304 sites wide and 599 rows tall, 1.300 times as
tall as wide, and its 20,121.8 um2 stay under the 20,500 um2 goal by
378.2 um2. One row less on each side of the
core would put the floorplan at about 54.5%, and the next size up at about
53.3%, so this outline lies nearest 54%.

18.4 Macro columns and channels
-------------------------------

Each bank is a column of its two macros on its channel, half 0 at the core
edge and half 1 toward the middle band, 0.54 um apart. Bank 0 stands at MY
and bank 1 at R0, so both pin edges face the channel, and the rows keep
release 1.3's destination order. The column is 56.54 um tall against
33.6 um, so the middle band shrinks from 72.93 um to 42.17 um on a core
11.2 um wider. The floorplan script sizes the channel by the floorplan rule
of section 9.3 over the column's height. The widths are given below.

=============================================  =============  ==============
Width or height                                Release 1.3    Release 4.0
=============================================  =============  ==============
Channel cells, largest, with the hold reserve  417.6 um2      454.8 um2
Channel, bank edge to bank edge                24.73 um       17.77 um
East strip                                     7.78 um        7.78 um
West end of the rows                           19.76 um       44.93 um
Middle band, between the macro rows            72.93 um       42.17 um
South strip                                    4.32 um        4.32 um
=============================================  =============  ==============

Each pipe's strip runs along its quarter of the west edge, 39.9 um, so
the placer can draw an input register up to that far from its pin along
the strip, and the first full pass left ``in1_dest[1]`` 23.1 um, and
``in3_credit`` and ``out2_valid`` 42.0 um and 43.4 um, from their
registers. Each flop of a strip that a pipe's port reaches through
buffers and inverters is therefore set at its pin's height (section
8.3).

The hold reserve counts five cells a net rather than a pin, because the
macros of a bank share their address and data nets (78 pins a macro, 80
nets a bank). The write and read address registers are drawn to the middle
of each column by their two loads, and a hold cell on a write net is best
placed on its stem before the net splits between the macros.

The 64-word macro's pins stand every 96 nm, every second M4 track, against
every 144 nm, and both banks of a channel have their pins at the same
heights, so the pin groups take about 20.8 pins a micrometre from both
sides against 13.9 in release 1.3. In release 1.3 about half the pins took
the M5 track over the halo (record "Bank pin access and the last insertion
pad"). The router's ways of reaching the pins are counted on the trial's
routed layout (``make bank-pin-access``) before the full pass, and the
channel is widened if the trial leaves a marker at a pin.

18.5 Density and routing across the band
----------------------------------------

The trial's placed density by region (``make region-density``) is given
below beside release 1.3's over its own regions. Density is the area of
standard cells and taps over the area of the rows in the region, without
fill. The regions differ in size, since the columns move the band's edges,
so only the channels, the east strips and the totals compare directly.

================================  =========  ============  =========  ============
Region                            Rows,      Release 4.0   Rows,      Release 1.3
                                  4.0 (um2)  placed        1.3 (um2)  placed
================================  =========  ============  =========  ============
Channels (4)                      3,097      59.7%         2,792      58.4%
East strips (4)                   916        23.0%         831        25.2%
West pocket, north                2,423      49.5%         598        39.5%
West pocket, south                2,434      54.5%         598        63.7%
Middle band                       4,794      49.9%         7,544      54.2%
South strip                       453        16.2%         405        18.3%
Rows outside channels and strips  10,104     49.4%         9,145      52.2%
Whole core                        14,117     50.0%         12,768     51.8%
================================  =========  ============  =========  ============

The west pockets grow with the macro columns' span, about four times
release 1.3's, and take the stagers' cells that stood in release 1.3's
middle band. The band is 42.17 um tall
and 116.5 um wide, and every net between the stagers and the channels
enters a channel at its open end, which faces the band. Each mouth is
13.8 um wide between the halos, about 380 tracks on M3, 250 on M5 after
the straps and 210 on M7. Release 1.3's channels took about 400 to 490
nets each at their span, so a mouth is up to 60% full. The trial's global
route is read for overflow at the mouths and across the band.

18.6 Pins
---------

Release 1.3's pins keep their edges, their order along each edge and the
quarter of the edge that each pipe owns. Each pipe's 58 pins share a
quarter of the west or east edge, 39.9 um, at a pitch of about 0.69 um
against 0.62 um, and the 120 south pins spread over 120.3 um at about
1.0 um. The abstract is compared with release 1.3's by the resized mode of
the LEF comparison in the larger direction: the same pin names, directions,
use and layers, each pin on the same side and in the same order along its
edge, and a larger size at the same aspect. Planted abstracts with two pins
swapped, one pin on another edge, one pin on another layer and one of the
wrong direction must each fail it.

18.7 Power grid and IR drop
---------------------------

The grid keeps release 1.3's straps, widths and pitches, with an M5 macro
grid over each of the sixteen macros. The 64-word macro has 19 VSS and 18
VDD stripes on M4 against 44 of each, so each macro takes fewer vias from
the straps above it, and each carries its own model power plus the 1.5 mW
that the statement of work assumes. Release 1.3's 42.07 mW with 12 mW for
eight macros drew 3.37 uW/um2 over its core. With the same logic, the
same macro clock power (section 18.2) and 24 mW for sixteen macros,
release 4.0 draws about 66.5 mW over 19,508 um2, or 3.41 uW/um2. Release
1.3's static drop of 1.45% on VSS and 1.10% on VDD then scales to about
1.5% and 1.1%, and the macros' thinner M4 stripes may add a few tenths
near each column. Both stay within 3%. The figures rest on the macro's
typical-only model and are estimates.

18.8 Clock trees
----------------

The trees keep release 1.3's cells and structure (section 2.4), with 32
macro clock pins behind their own gates where release 1.3 had 16. Each
macro gate stands behind its bank's gate, which stands behind the queue's
root gate, so a macro clock passes three gates in series, with a tree
buffer between the bank's gate and the macro's. The tree builder balances
a gate and its macro as one sink, and the trial's tree stage reported the
write clocks of the macros up to 32.3 ps after the registers that feed
them, against 15 ps at most in release 3.0, while the read clocks stand
within 20 ps either way. A late macro clock costs hold cells at its write
pins (section 18.9). The half gates cannot take the root gate's clock in
place of the bank's, because the destination queue keeps release 1.3's
source. Each macro gate's enable is timed at SS against its own clock
pin, which leads its macro's (on the trial's routed layout +149.3 ps on
the read gates and +266.5 ps on the write gates).

The insertion bounds are release 3.0's: 350 ps at most at TT, the lower
bound of 339 ps from sign-off's port window at SS (5% of 941 ps), derived
again on the signed-off tree by ``scripts/insertion_bound.py``, the pads
aimed at 345 ps on the placement estimate and the routed trim below 348 ps.
Release 3.0's port gate of stager 2 was balanced as a sink at its flops'
arrival and left its two registers 24.97 ps from their interface's mean in
run signoff-dd6d21a. The trial's tree left
``g_dest[0].u_merge.output_valid`` 28.3 ps after the ``egress0`` mean at SS
and ``g_dest[3].u_merge.skid_valid`` 25.8 ps before the ``ready`` mean on
the routed layout, the same fault as release 3.0's. The plan holds every
port register within 20 ps of its interface's mean at SS, so the tree stage
aims the port registers at 12 ps (``PORT_REGISTER_AIM``, section 2.4). The
bank's read select flop shares the bank's read gate with the two macro
gates, so it takes the arrival that the tree builder sets for the macros,
and the third pass clocked it 50 ps after the ``eclk`` flops' mean at SS,
which took ``eclk``'s skew to 92.6 ps. A gate that clocks a macro gate, all
of whose flops come more than 30 ps after their clock's mean, is therefore
tapped one tree level higher (``GATED_FLOP_AIM``), which also brings its
macros' read clocks earlier.

18.9 Hold at FF
---------------

Release 1.3's hold cells took 5.11% of the standard-cell area, 3.22% of it
at the macro input pins. The pins double, but the macros of a bank share
their address and data nets, so a hold cell on a net's stem serves both
macros. The late write clocks of section 18.8 add to the macro pins' need.
The plan allows 6.5% of the routed area (about 520 um2 of about 8,000 um2)
against the limit of 8%, and the hold cells by cause are read on the trial.

18.10 Placement settings
------------------------

The place density stays at release 1.3's 0.65 over a core at 54%. No
placement blockage or padding is added. The channel, east strip and
ingress regions are inclusive, as in release 3.0.

18.11 Checks of the derivative
------------------------------

Beside every check of release 1.3, release 4.0 is held to the following.

- A proof that the two-macro bank equals one 128-word bank with the same
  ports, for any sequence of writes and reads on the two clocks, comparing
  the read data in every read-clock cycle (``make split-bank-proof``), with
  three planted wrappers that must each fail it: the read select inverted
  alone, a write enable that reaches both macros, and a select taken from
  the present read address with no register. A wrapper that swaps the
  halves consistently is equivalent at its ports and is no fault, but the
  proof holds the words to the map of section 18.2 and fails it, so it is
  no planted case.
- Bench identity: release 1.3's RTL and release 4.0's RTL run the same
  bench runs and seeds, and their port traces and bench figures must be
  identical (``make split-bench-identity``). A wrapper with one more cycle
  of read latency must fail.
- The clock gate check counts each macro clock pin's rising edges against
  its own write or read enable in the bench's idle run, and fails on an
  edge without an access outside test mode and its domain's reset. A
  wrapper whose macro gates open on the bank's enables must fail it.
- The router's access to the bank pins is counted on the routed layout
  (``make bank-pin-access``), which fails on an unreached pin, with a
  planted layout whose one pin has lost its wiring.
- The source check, the floorplan check with sixteen macros in columns and
  a planted layout with one macro of a column misplaced, the resized LEF
  comparison in the larger direction, release 3.0's joined-input and port
  reach checks, and the insertion bound derived on the signed-off tree.

18.12 Expected result
---------------------

The trial is synthesis, floorplan and placement with a trial tree, judged
at placement and global route. It must end without overflow, with setup at
SS within 5% of the period (47 ps) once the scan flops, clock gates, OCV
and uncertainty are in. A die goal that three different floorplans miss
stays open, with the smallest outline that meets every other target.

18.13 Results
-------------

Run signoff-d013c47 judged release 4.0's layout beside releases 1.0 to
3.0, and sign-off's verdict is SIGNOFF PASS, with 28 checks passed. Every
project check passes on the layout. Sign-off's mutant check catches 28 of
30 and 18 of 20 on control, 90% against the bar of 70%. The insertion
bound's planted case sets 300 ps, below the 335.7 ps that release 4.0's
tree derives, and must fail. The final figures are given below beside the
plan's estimates. The utilization at the floorplan, the channel width, the
density by region, the nets into the macro rows and the global route's
overflow were not measured on this layout.

=============================================  ========================  ========================
Item                                           Plan                      Release 4.0
=============================================  ========================  ========================
Standard cells at synthesis                    5,713 um2, 31,617 cells   31,258 cells
Die                                            124.416 x 161.730 um      124.416 x 161.730 um
                                               (20,121.8 um2)            (20,121.8 um2)
Standard cells routed, spares included         about 8,000 um2           7,873.7 um2
Utilization routed                             (not planned)             59.6%
Bank pins reached along M4 and from the halo   3,060 and 268 (trial)     3,039 and 289
Bank pins from over a macro, and unreached     0 and 0                   0 and 0
Router markers                                 none                      none
Setup at SS, func                              within 47 ps on the       +53.4 ps (merge 3's skid
                                               global routes             gate enable)
Hold cells                                     6.5%                      3.92%
Port registers from their interface's mean     20 ps                     10.4 ps (``egress3``, SS)
Input, credit and egress registers from pins   20 um, 40 um, 40 um       3.29 um, 3.17 um, 6.63 um
Insertion at TT                                339 to 350 ps, trim       ``iclk`` 343.3 ps,
                                               below 348 ps              ``eclk`` 340.9 ps
Insertion bound on the final tree              339 ps                    335.7 ps
Static IR drop                                 about 1.5% (VSS), 1.1%    VDD 1.43%, VSS 1.25%
                                               (VDD)                     (estimate)
Idle over full-load power                      as release 1.3 (9.8%)     9.9% (2.011 over
                                                                         20.399 mW)
Macros' own power, sign-off's check at TT      release 1.3's 16.2 mW     16.6 mW (40.6 mW less
                                                                         1.5 mW a macro)
=============================================  ========================  ========================

The 64-word macro's pins are reached along M4 for 91% of them, where
release 1.3's split about evenly with the M5 track over the halo, and the
router left no marker. Setup at SS stands at +53.4 ps on the enable of
merge 3's skid gate, against release 1.3's +7.4 ps on a scan hop into an
entry of stager 1. The tree stage aims the port registers (section 2.4,
design review finding S6) and taps the read select's bank gate (section
18.8 and the record's pass 3). After the routed trim the insertion stands
4.3 ps (``iclk``) and 1.9 ps (``eclk``) above its 339 ps bound.
