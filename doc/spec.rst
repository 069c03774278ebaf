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
Interface. The planned size is about 48,000 standard cells and eight macros.
After the first synthesis, ``STAGE_DEPTH`` is set to the value in its legal
range whose cell count comes nearest that size. If no legal value comes within
10%, the planned size in this specification is corrected and nothing is added
or removed to reach it.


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

Every path between ``iclk`` and ``eclk`` runs from one register to another
with no logic between them, and the two registers are placed side by side in
the macro channel of their destination. The crossings are the write pointers
(``iclk`` to ``eclk``), the read pointers and the per-source issued counts
(``eclk`` to ``iclk``), and the gate enables of the ``eclk`` groups. A
pointer or count sampled a cycle late only delays a credit or a read and
loses nothing.

``rclk`` meets ``iclk`` only in the register bridge. The request and the
acknowledge are levels of a four-phase handshake, each passed through a
two-flop synchronizer (``hvx_sync``). Address, write data and read data stay
stable while the handshake is open and cross without synchronizers.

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
pass through the same sequence of cells from the root, with a gate whose
enable is tied high standing in on the ungated ones. Their arrival times then
stay close to their interface's mean at every corner. The skew, insertion
delay and port-register targets are given in section 9.1.


3 Resets
========

3.1 Effect of each reset
------------------------

Each reset is asynchronous at its pin and re-timed by a synchronizer
(``hvx_reset_sync``) in its clock domain. All logic is reset synchronously,
so every flop can be a scan flop. While a domain is in reset, every clock
gate of that domain is held open to let gated flops see the reset. ``irst_n``
and ``erst_n`` are combined before the synchronizers of the queue reset, so
both pipe domains enter and leave the queue reset within one cycle of each
other.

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
              sequence counters
``rrst_n``    the ``rclk`` side of the bridge       everything else
============  ====================================  =====================================

A reset of either pipe clock flushes the destination queues, because a write
side and a read side with different histories would corrupt them. An egress
reset keeps the stagers, because the ingress pipes, which it does not reset,
would otherwise receive their credits a second time. The staged vectors are
delivered after it with sequences from 0. The bridge's read-data register is
not reset, so that an acknowledge overtaken by ``irst_n`` returns the value
read before it. What each reset shows at the ports is specified in the
Siquijor-HVX Interface, section 7.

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

A reset synchronizer passes both edges of its pin through the same flops,
but the first flop can resolve a change one cycle late. The reset inside a
domain can therefore be one cycle shorter than at the pin. Every minimum
below includes that cycle.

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
have no reset and keep sampling the request throughout. The path is bounded as
shown below, counted from the cycle in which the reset clears the
acknowledge level.

================================================================  ==========
Step                                                              Bound
================================================================  ==========
Acknowledge level through the second ``rclk`` synchronizer flop   4.00 ns
``reg_ack`` pulsed and the request level dropped                  4.00 ns
Request low through both ``iclk`` synchronizer flops              1.88 ns
Total                                                             9.88 ns
================================================================  ==========

The total is 10.5 ``iclk`` cycles. The bridge as planned therefore needs 11
cycles in reset and 12 at the pin. An 8-cycle minimum (7.5 ns) falls short.
The 32-cycle minimum (30.1 ns) leaves 20 cycles for register stages that the
bridge may add on this path. The bridge must therefore drop its request at
most 6 ``rclk`` cycles after the acknowledge level reaches its first
synchronizer flop.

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
Ingress stager        ``hvx_stager``               4      input register, flop FIFO of
                                                          ``STAGE_DEPTH`` entries of 56 bits with a
                                                          registered head, ingress credit return,
                                                          sequence counter per destination
Allocator, crossbar   ``hvx_allocator``            1      up to two grants a cycle per destination,
                                                          round-robin, one per free bank, grant
                                                          counts, grant pointers, 4:1 crossbar, a
                                                          write register per bank
Destination queue     ``hvx_dest_queue``           4      two banks, write and read pointer per bank,
                                                          pointer crossings
Egress merge          ``hvx_merge``                4      three-entry prefetch per bank,
                                                          expected-sequence table, issued counts,
                                                          pick, two-entry output skid buffer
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

A bank word holds a vector and its tag, as shown below. The tag is stamped
at the grant from the stager's sequence counter for that destination, which
then advances.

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
7     read data in the prefetch entry
8     pick into the output register, ``out<p>_valid`` high
====  ==========================================================================

The planned latency is 8 cycles, against the limit of 10 in section 9.1. A
read enable registered for timing would load at edge 6 from a register set at
edge 5 and give 9 cycles. A word is read at least two cycles after it was
written, and no read meets a write to the same address.


5 Credit, bank and order rules
==============================

5.1 Destination credits
-----------------------

A vector from source s to destination d is granted only if s holds a credit
for d and a bank of d is free. The merge of d counts the vectors that it has
picked for each source in a 9-bit count, and that count crosses to ``iclk``
like a pointer. The credits held are the destination credit limit less the
difference between the grants and the count seen in ``iclk``. A count sampled
late only withholds a credit for a cycle. With the default limit, four
sources fill exactly the 256 words of a destination.

5.2 Banks
---------

A bank is free if its occupancy is below 128 and no other grant takes it in
the same cycle. Occupancy counts from a grant pointer, which advances at the
grant, against the read pointer seen in ``iclk``. A word still in the bank
write register is therefore already counted. The allocator grants up to two
heads a cycle for each destination in round-robin order, one per free bank.
A single granted source takes the emptier bank, and bank 0 on a tie. Two
granted sources take one bank each.

5.3 Order
---------

The merge keeps the next expected sequence of each source. A bank head is
eligible when its sequence equals the expected sequence of its source. The
merge issues an eligible head, alternating between the banks when both are
eligible, and advances that source's expected sequence. Within a bank the
words of one source are in order. The oldest word of a queue is always a bank
head and always eligible. The merge therefore cannot deadlock while a word is
queued. Order holds across the wrap of the 8-bit sequence because a source
has at most 256 words in one destination.

The pick (tag compare, bank choice, sequence advance) is a loop closed in
one cycle. ``out<p>_ready`` reaches only the skid buffer, never the pick.


6 Clock gating and power
========================

Clocks are gated at two levels by the kit's integrated clock gates behind
``hvx_clock_gate``. A root gate per unit (each stager, the allocator, the
write side and the read side of each destination, each merge, the counters)
closes when the unit holds no work and no input to it is valid. Leaf gates
close each FIFO entry, prefetch entry and register group that is not being
written. A gate opens in the cycle before its unit is written, and no
transfer waits for a gate. The root gates form five groups, which the
gate-enable register can hold open (Siquijor-HVX Interface, section 6.4). The
register has no functional effect.

The flops left ungated are the input valid registers, the ``in<p>_credit``
registers, the pointers, the issued counts, their crossing registers, the
grant counts and the bridge. They are about 8% of the flops (estimate from
the unit sizes of section 8.1). A credit return or a pointer therefore never
waits behind a closed gate.

Power is measured at the typical corner from the activity of the sustained
workload run and of an idle run, in which the clocks run and no vector is
sent. For the static IR analysis each macro is counted at 1.5 mW at full read
and write.


7 Scan
======

Every flop except the first stage of each synchronizer is an ``SDFH`` scan
flop. The flops are stitched into 16 chains of equal length, within 5%, after
the first global placement. A chain stays in one clock domain where it can,
and a lockup latch (``DLLx1``) is placed where it crosses. Within a domain
the flops are ordered by gating branch and then by location, which keeps most
hops under one leaf gate. ``SDFH`` has only an inverted output, and every hop
of a chain inverts. The shift simulation accounts for it.

About 11,200 flops are planned (estimate from the unit sizes), about 8,450
on ``iclk``, 2,620 on ``eclk`` and 80 on ``rclk``. That gives 12 ``iclk``
chains and 4 ``eclk`` chains of about 700 flops. The ``eclk`` chains are
filled to the common length with the ``rclk`` flops and nearby ``iclk``
flops, each group behind a lockup latch. The first synthesis fixes the
split.


8 Floorplan
===========

8.1 Placement of units
----------------------

The outline is 1.3 times as tall as wide and the data flows from west to
east. The regions are listed below from west to east, with their estimated
cell area and the width that it needs at 54% over the core height (section
9.2).

===============  ===========================================  =========  =======
Region           Contents                                     Cells      Width
===============  ===========================================  =========  =======
Stagers          stager p in the p-th quarter from the        3,900 um2  49 um
                 north, beside its ingress pins
Spine            allocator, grant counts and crossbar, with   1,100 um2  14 um
                 the register file and counters at its south
                 end
Macro field      two macro columns and a channel between      1,440 um2  35 um
                 them, destination d in the d-th quarter
                 from the north
East strip       output and skid registers of pipe d beside   300 um2    4 um
                 its egress pins
South strip      register bridge, ``rclk`` root mux,          60 um2
                 ``tclk`` buffer point, test and scan pins,
                 under the macro field
===============  ===========================================  =========  =======

The widths add up to 102 um of about 113.5 um. The remaining 11 um go to the
macro keep-outs and to pin access, and the floorplan script divides them.

8.2 Macros
----------

ASAP7 is a FinFET process, so a macro is never turned by 90 degrees, whatever
symmetry its abstract declares. The macro is 8.36 um wide and 33.6 um tall at
R0, with every signal pin on its west edge. Mirroring the bank-0 column
places the two pin edges of each destination face to face across one
channel. The two columns are placed as shown below.

==========  ==================  ===========  =========
Column      Macros              Orientation  Pin edge
==========  ==================  ===========  =========
West        bank 0, d = 0 to 3  MY           east
East        bank 1, d = 0 to 3  R0           west
==========  ==================  ===========  =========

Each column of four macros is 134.4 um tall and ends above the south strip.
The pins are ordered along the edge from south to north as read data, write
data, read address, write address, write mask, and the enables and clocks.
The channel of destination d therefore holds its prefetch entries, pick and
issued counts at the south end of its quarter, beside the read data. The
write-data registers and their hold cells follow beside the write data, and
the address and pointer registers with their crossing registers beside the
address pins. The tie cells of the write mask fill the north end.

The macros block M1 to M4. The write data reaches the channel over the bank-0
macro, and the pick output reaches the east strip over the bank-1 macro, both
on M5 to M7. About 150 wires cross a bank-0 macro and about 60 a bank-1 macro
in each quarter (estimate). The 33.6 um of one quarter hold 525 tracks of
horizontal M6, of which the crossings take less than a third. The floorplan
script finds the macros by query and places them, and the CI floorplan check
requires bank-0 macros at MY and bank-1 macros at R0.

8.3 Pins and power grid
-----------------------

The pins are placed on the edges given in the Siquijor-HVX Interface, section
2. The ingress input registers stand within 20 um of their pins, and the
egress output registers in the east strip beside theirs. ``iclk`` enters on
the west, ``eclk`` on the east, and ``rclk`` and ``tclk`` on the south.

Signals route on M1 to M7. The supply uses the M1 and M2 rails, straps on M5
and M6, and a mesh on M8 and M9 whose top straps are the block's supply
pins. The macros' M4 supply pins are reached from the M5 straps above them.


9 Sizes and margins
===================

Figures marked as estimates rest on the cell counts planned before synthesis
or on the macro's timing model, which exists only at the typical corner and
is applied at every corner. The first synthesis and the layout replace them.

9.1 Targets
-----------

The targets are listed below with the check that measures each. No run exists
yet, and every result is to be measured.

==============================  ==================================  ========================  ==============
Target                          Limit                               Measured by               Result
==============================  ==================================  ========================  ==============
Setup and hold                  SS 0.63 V 100 C, hold also at TT    sign-off                  to be measured
                                and FF, both modes
Skew within ``iclk``, ``eclk``  80 ps among flops, every corner     own script                to be measured
Port registers                  within 25 ps of their interface's   sign-off clocks check,    to be measured
                                mean, every corner                  own script
Insertion delay                 350 ps, typical corner              own script                to be measured
Hold buffers and delay cells    under 8% of standard-cell area      own report by cause       to be measured
Idle over full-load power       at most 14%                         own report                to be measured
SLVT cells                      at most 32%                         own script                to be measured
Static IR drop                  3% per rail                         sign-off                  to be measured
Scan chains                     16                                  own script, shift         to be measured
                                                                    simulation
Uncontended latency             at most 10 cycles                   testbench latency run     to be measured
Sustained throughput            at least 3.6 vectors a cycle        testbench workload run    to be measured
==============================  ==================================  ========================  ==============

9.2 Core area
-------------

The core is sized for 54% utilization at the floorplan, as shown below.

=======================================  ===============
Item                                     Value
=======================================  ===============
Standard cells (estimate)                6,800 um2
Macros, 8 x 8.36 um x 33.6 um            2,247 um2
Core at 54%                              16,750 um2
Width and height                         113.5 um x 147.6 um
=======================================  ===============

The first synthesis fixes the cell area and with it the outline, which then
stays fixed.

9.3 Channel width
-----------------

The channel of one destination holds the cells listed below (estimate).

==========================================================  =====  =========
Contents                                                    Flops  Cells
==========================================================  =====  =========
Write registers, 2 banks x 72 bits                          144    52 um2
Pointers and their crossing registers                       48     18 um2
Issued counts and their crossing registers                  72     26 um2
Prefetch entries, 2 banks x 3 x 64 bits                     384    140 um2
Expected-sequence table                                     32     12 um2
Pick, prefetch selection, tie cells, write-pin hold cells          112 um2
Total                                                       680    360 um2
==========================================================  =====  =========

At 60% local density the channel needs 600 um2, which over the 33.6 um of a
quarter is 18 um. The macro field is then 8.36 + 18 + 8.36 = 34.7 um wide.
The channel is denser than the core because its cells have short, fixed
connections to the macro pins beside them.

9.4 Latency
-----------

The planned 8 cycles leave 2 of the allowed 10. One is taken if the read
enable has to be registered (section 4.3), and the other is kept for a stage
that fails setup at SS. A stage has 911 ps at SS after the setup
uncertainty. The two full stages are the grant (credit check, bank check,
round-robin, tag and crossbar) and the pick loop. The macro's read data
arrives 218 ps after its clock (estimate), which leaves the prefetch entries
ample time in the same channel.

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
The sustained workload run measures it.

9.6 Hold budget
---------------

Hold buffers and delay cells must stay under 8% of the standard-cell area,
which is 544 um2 of the estimated 6,800 um2. The planned share is about 5.5%,
split by cause as shown below (estimate). Each repaired endpoint is allowed
0.2 um2, about two hold cells or 70 ps at FF.

=======================================  =========  ===============  =========  =====
Cause                                    Endpoints  Hold needed      Area       Share
=======================================  =========  ===============  =========  =====
Macro input pins, 8 x 80                 640        50 ps macro      128 um2    1.9%
                                                    hold + 8 ps
``iclk`` and ``eclk`` crossings          280        48 ps + skew     56 um2     0.8%
Scan hops between gating branches        250        8 ps + skew      50 um2     0.7%
Scan hops within a branch, reserve       700        8 ps + skew      140 um2    2.1%
Total                                                                374 um2    5.5%
=======================================  =========  ===============  =========  =====

The macro hold time comes from the typical-only model and is seen at every
corner. The write and read-address registers stand at the macro pins, so
their hold cells add little to the setup path. About 170 um2 stay in reserve
below the limit.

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
Egress registers to pins           470 ps           441 ps         east strip
``out<p>_ready`` to skid buffer    470 ps           441 ps         east strip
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
specification and the Siquijor-HVX Interface, independently of the RTL. The reference model keeps, for each source and destination, the
accepted vectors in their order, and holds the register file, the credit
limits and the reset rules. The testbench compares every egress transfer with
it and checks every port rule of the Siquijor-HVX Interface.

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

10.2 Runs
---------

The testbench runs are listed below.

===========================  ===============================================================
Run                          Stimulus and checks
===========================  ===============================================================
Sustained workload           every pipe at full rate, uniform random destinations, egress
                             ready, reports vectors per kilocycle and gives the activity
                             for power
Uncontended latency          isolated vectors for each source and destination, reports the
                             cycles from ``in<p>_valid`` to ``out<p>_valid``
Order and sequence wrap      more than 256 vectors per source and destination with
                             contention and random ready
Back-pressure and full       destination limits at 256 for two sources to one
banks                        destination, ready low until both banks are full, then released
Gated credit return          more than 64 isolated vectors per source and destination with
                             gating on, then a full-rate burst, with no drop or stall
Limits and overflow          limit changes under traffic, writes outside the legal range,
                             vectors sent without credit into a full stager, an overflow
                             clear in the cycle of a drop
Registers                    every address, unmapped addresses, a counter write against its
                             increment, back-to-back accesses across phases of ``rclk``
Resets                       each reset alone in mid-traffic and all together, at the
                             minimum length, from a random start state with gating on, in
                             each cycle of a transfer between clocks and of a register
                             handshake, and an access in the first cycle after each reset
Idle                         clocks running and no traffic after a burst, gives the idle
                             activity
===========================  ===============================================================

An assertion on each bank checks that no write lands on a word that has not
been read.
Gate-level runs start from random and from all-ones states. Beside the
testbench, a four-state simulation checks that no control output is unknown
after reset, and a shift simulation passes a pattern through every chain.

10.3 Protocol models
--------------------

The per-source order and the credit protocol are model-checked before the
stager, allocator and merge RTL is written. Two small models are planned.
The first is message-level, with two sources, one destination, two banks of
two words and a 2-bit sequence, and treats a message that a state does not
expect as an error. The second runs the merge pipeline cycle by cycle with
its prefetch entries, expected-sequence table and skid buffer, and only the
stalls and bypasses that this specification states. Both check that every
vector is delivered once with its data, in order per source, and that no
state deadlocks. They leave out resets, clock gating, the register port and
the timing of the crossings. Each counterexample becomes a testbench case.

10.4 Results
------------

No testbench, model or layout run exists at this version. Every result in
section 9.1 is to be measured, and each will name the run that produced it.


11 RTL freeze
=============

The RTL is not yet frozen. At freeze, ``STAGE_DEPTH`` is fixed by the sizing
rule of section 1, the outline derived in section 9.2 joins the sign-off
limits, and coverage joins the checks run on every change.
