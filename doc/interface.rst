..
   ============================================================================
   interface.rst  Ports, registers and protocols of the exchanger
   ============================================================================

======================
Siquijor-HVX Interface
======================


1 Module
========

The exchanger is the module ``hvx``. It takes a vector from each of four
ingress pipes on ``iclk``, delivers it to the egress pipe of its destination
on ``eclk``, and has a register port on ``rclk``. Source s is the ingress
pipe number and destination d the egress pipe number, both 0 to 3. The
design itself is described in the Siquijor-HVX Specification.

The module has one parameter, given below.

=================  =======  ===========  ==========================================
Parameter          Default  Legal range  Meaning
=================  =======  ===========  ==========================================
``STAGE_DEPTH``    32       20 to 32     vectors held by each stager, its registered
                                         head included
=================  =======  ===========  ==========================================

The vector is carried through the block unchanged. Its fields are given
below for reference only.

=======  ==============
Bits     Field
=======  ==============
[53:30]  packet handle
[29:16]  length
[15:0]   metadata
=======  ==============

The ports appear in the module in the order of section 2: clocks, resets,
ingress pipes 0 to 3, egress pipes 0 to 3, the register port and the test
ports. Within a pipe the order is that of its table.


2 Ports
=======

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` cell and every
output as loading 4 fF. The budgets are the delays outside the block,
relative to the clock of the port. Clock periods are given in the
Siquijor-HVX Specification, section 2.1.

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below. Every reset is active low.

==========  =========  =====  =====  ============================================
Port        Direction  Width  Edge   Use
==========  =========  =====  =====  ============================================
``iclk``    in         1      west   ingress side, register file
``eclk``    in         1      east   egress side
``rclk``    in         1      south  register port
``tclk``    in         1      south  scan shift, used only in shift mode
``irst_n``  in         1      west   ingress reset, asynchronous
``erst_n``  in         1      east   egress reset, asynchronous
``rrst_n``  in         1      south  register port reset, asynchronous
==========  =========  =====  =====  ============================================

In functional mode ``iclk``, ``eclk`` and ``rclk`` may be stopped low
together and restarted, ``iclk`` and ``eclk`` together and ``rclk`` at any
phase, and the block resumes where it stopped, with nothing lost, repeated
or delayed beyond the pause.

2.2 Ingress pipes
-----------------

Each ingress pipe p has the ports listed below. They sit on the west edge in
pipe order, with pipe 0 at the north end.

==================  =========  ======  ========  ======================
Port                Direction  Width   Clock     Budget
==================  =========  ======  ========  ======================
``in<p>_valid``     in         1       ``iclk``  425 ps input delay
``in<p>_vector``    in         [53:0]  ``iclk``  425 ps input delay
``in<p>_dest``      in         [1:0]   ``iclk``  425 ps input delay
``in<p>_credit``    out        1       ``iclk``  425 ps output delay
==================  =========  ======  ========  ======================

2.3 Egress pipes
----------------

Each egress pipe p has the ports listed below. They sit on the east edge in
pipe order, with pipe 0 at the north end.

==================  =========  ======  ========  ======================
Port                Direction  Width   Clock     Budget
==================  =========  ======  ========  ======================
``out<p>_valid``    out        1       ``eclk``  470 ps output delay
``out<p>_vector``   out        [53:0]  ``eclk``  470 ps output delay
``out<p>_source``   out        [1:0]   ``eclk``  470 ps output delay
``out<p>_ready``    in         1       ``eclk``  470 ps input delay
==================  =========  ======  ========  ======================

2.4 Register port
-----------------

The register port is on the south edge, with the ports listed below.

===============  =========  =======  ========  ======================
Port             Direction  Width    Clock     Budget
===============  =========  =======  ========  ======================
``reg_req``      in         1        ``rclk``  1.6 ns input delay
``reg_write``    in         1        ``rclk``  1.6 ns input delay
``reg_addr``     in         [15:0]   ``rclk``  1.6 ns input delay
``reg_wdata``    in         [31:0]   ``rclk``  1.6 ns input delay
``reg_ack``      out        1        ``rclk``  1.6 ns output delay
``reg_rdata``    out        [31:0]   ``rclk``  1.6 ns output delay
===============  =========  =======  ========  ======================

2.5 Test
--------

The test ports are on the south edge, with the ports listed below.

===============  =========  =======  ========  ==================================
Port             Direction  Width    Clock     Budget
===============  =========  =======  ========  ==================================
``test_mode``    in         1        static    constant within a mode
``scan_en``      in         1        ``tclk``  3.0 ns at the pins, shift mode
``scan_in``      in         [15:0]   ``tclk``  3.0 ns at the pins, shift mode
``scan_out``     out        [15:0]   ``tclk``  3.0 ns at the pins, shift mode
===============  =========  =======  ========  ==================================

``test_mode`` and ``scan_en`` are both 0 in functional mode and both 1 in
shift mode. The chains are stitched in the layout. In the RTL, ``scan_in`` is
unused and ``scan_out`` is tied to 0.
With ``test_mode`` at 1 and ``scan_en`` at 0 the block captures
(Siquijor-HVX Specification, section 2.3).

Register accesses are not ordered with a capture. An access whose request
is sampled before the functional clocks stop can be performed at any
``tclk`` edge of the capture or after it, and a request still held at 1
when the capture ends can be taken as a new access. A read of
``COUNT[s][d]`` caught that way in release 1.1 can therefore be performed
twice, and the count returned by the first performance is lost. Every
register access must be complete before ``test_mode`` rises.

``test_mode`` changes only while ``iclk``, ``eclk`` and ``rclk`` are
stopped low. It is held by case analysis in both modes, so no timing
check bounds it. At SS it reaches the ``iclk`` root mux about 170 ps after
the clock does (release 1.3), which inside a running clock's low phase
would leave 230 ps at 800 ps and 300 ps at 941 ps.


3 Ingress link
==============

A vector is taken from pipe s at a rising edge of ``iclk`` at which
``in<s>_valid`` is 1. ``in<s>_vector`` and ``in<s>_dest`` are sampled at the
same edge. A pipe sends at most one vector a cycle.

The link is credit based. Each cycle in which ``in<s>_credit`` is 1 gives the
pipe one credit, and the pipe sends a vector only while it holds a credit.
Let H be the number of credits returned and not yet used by an arriving
vector, plus the vectors held in stager s (input register, FIFO and head).
``in<s>_credit`` is driven from a register and is 1 in a cycle only if H is
below ``ING_LIMIT[s]`` (section 6.2), evaluated on the registered state.
After ``irst_n`` the stager therefore returns ``ING_LIMIT[s]`` credits, one a
cycle, the first in the first cycle after the reset ends. A credit is
returned again for each vector that leaves the stager.

A stager holds ``STAGE_DEPTH`` vectors in its FIFO and registered head. Its
input register holds one more in passing, which is not part of that
capacity. A vector is dropped when the FIFO is full in the cycle in which the
vector leaves the input register, even if the head is granted in that
cycle. A dropped vector is neither counted nor delivered, and sets
``OVERFLOW[s]`` (section 6.5). With the FIFO full, H counts at least
``STAGE_DEPTH`` + 1 with the arriving vector, more than any legal limit, so
such a vector always comes without a credit and leaves the credit state as
it was. A pipe that obeys its credits never loses a vector.

A vector sent without a credit takes no credit, and counts among the vectors
held. If the stager has room it is accepted and delivered. A pipe that
breaks the credit rule therefore cannot stall its link for good, and it gets
credits again once H falls below the limit.

The stager counts the pipe's credits as H does. A credit is counted from the
cycle in which ``in<s>_credit`` shows it, and a vector from the cycle in
which it leaves the input register, which is the cycle after the pipe sent
it. A vector therefore takes no credit when, in the cycle in which it leaves
the input register, every credit shown so far, that cycle's included, has
been taken by earlier vectors. A vector sent one cycle before a credit
appears takes that credit, and the pipe's next vector may then be the one
that finds none.

From release 1.3 on, a vector that takes no credit sets ``OVERFLOW[4+s]``
(``no_credit``, section 6.5), whether the stager accepts or drops it. A pipe
that obeys its credits never sets it. In releases 1.0 to 1.2 such a vector
leaves no trace in any register.


4 Egress link
=============

``out<d>_valid``, ``out<d>_vector`` and ``out<d>_source`` are driven from
registers. ``out<d>_source`` is the ingress pipe that sent the vector. A
transfer takes place at a rising edge of ``eclk`` at which ``out<d>_valid``
and ``out<d>_ready`` are both 1. Once ``out<d>_valid`` is 1 it stays 1, with
vector and source unchanged, until the transfer. Only a reset of the egress
side ends it without a transfer (section 7). After a reset ``out<d>_source``
is 0, and ``out<d>_vector`` is undefined until the first transfer.

``out<d>_ready`` may change in any cycle. It reaches only the two-entry
output skid buffer, and no output depends on it within a cycle. With
``out<d>_ready`` held at 1, destination d can transfer a vector every cycle.

For each source and destination, vectors leave in the order in which they
arrived. Between sources the order is free. Every accepted vector is
delivered exactly once, except as section 7 states for resets. The
uncontended latency is given in the Siquijor-HVX Specification, section 4.3.


5 Register port
===============

5.1 Handshake
-------------

The register port is a request and acknowledge handshake on ``rclk``.
``reg_addr`` is a word address, with one 32-bit register per address.
``reg_write`` is 1 for a write and 0 for a read. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid and
holds all four unchanged until the cycle in which ``reg_ack`` is 1.
``reg_ack`` is 1 for exactly one cycle for each access. In that cycle
``reg_rdata`` carries the read data of a read, and 0 for a write. In every
other cycle ``reg_rdata`` is 0.

The requester drops ``reg_req`` in the cycle after ``reg_ack``. It may
instead keep ``reg_req`` at 1 and present the next access in that cycle. The
bridge starts that access only after the previous handshake has closed.
Accesses are performed one at a time, in the order requested.

5.2 Timing
----------

One access runs through the steps listed below.

====  ========  =====================================================================
Step  Clock     Event
====  ========  =====================================================================
1     ``rclk``  ``reg_req`` is sampled, the bridge holds the access in its own
                registers and raises its request level
2     ``iclk``  the request level passes two synchronizer flops
3     ``iclk``  the held access is copied into ``iclk`` registers
4     ``iclk``  the access is performed in one cycle, the read data is captured in
                the bridge's read-data register, the acknowledge level rises
5     ``rclk``  the acknowledge level passes two synchronizer flops
6     ``rclk``  ``reg_ack`` is 1 with ``reg_rdata``, the request level falls
7     ``iclk``  the fall is seen, the acknowledge level falls
8     ``rclk``  the acknowledge low is seen, the bridge can take the next access
====  ========  =====================================================================

``reg_ack`` and ``reg_rdata`` are driven from registers. The number of cycles
varies with the phase between ``rclk`` and ``iclk``. Counting the first
cycle with ``reg_req`` at 1 as cycle 1, ``reg_ack`` is 1 in cycle 5 at best
and in cycle 6 at worst, or in cycle 7 when a synchronizer flop resolves
late. With ``reg_req`` held at 1, the bridge takes the next access (step 1)
at the third ``rclk`` edge after the one that raised ``reg_ack``, or at the
fourth when a synchronizer flop resolves late. While no reset is active,
``reg_ack`` therefore always follows within 16 ``rclk`` cycles after
``reg_req`` rises, or after the previous ``reg_ack`` when ``reg_req`` stays
at 1.


6 Registers
===========

6.1 Address map
---------------

The registers live in the ``iclk`` domain and are reset by ``irst_n`` alone.
They are mapped as shown below, with s the source and d the destination.

===================  ========================  ======  ==========================================
Address              Name                      Access  Contents
===================  ========================  ======  ==========================================
0x0000 + s           ``ING_LIMIT[s]``          RW      ingress credit limit of source s
0x0010 + 4 x s + d   ``DEST_LIMIT[s][d]``      RW      destination credit limit from s to d
0x0020               ``GATE_ENABLE``           RW      clock gate enables by group
0x0021               ``OVERFLOW``              RW1C    sticky drop and credit flags by source
0x0030 + 4 x s + d   ``COUNT[s][d]``           RW, RC  vectors granted from s to d
===================  ========================  ======  ==========================================

RC marks a register that a read clears. ``COUNT`` is cleared on read from
release 1.1 on. In release 1.0 a read leaves it unchanged.

Every other address is unmapped. An access to it is acknowledged with
``reg_rdata`` at 0 and has no effect. Bits not listed in the tables below
read as 0 and ignore writes. A read returns the value held at the start of
the cycle in which it is performed.

6.2 ING_LIMIT
-------------

``ING_LIMIT[s]`` holds the field given below.

=======  =========  ======  ===============  ================================================
Bits     Field      Access  Reset            Description
=======  =========  ======  ===============  ================================================
[5:0]    ``limit``  RW      ``STAGE_DEPTH``  credits that stager s keeps out to its pipe,
                                             legal 1 to ``STAGE_DEPTH``
=======  =========  ======  ===============  ================================================

A write whose bits [5:0] lie outside the legal range is ignored. Bits [31:6]
of the write take no part in the check, so a write of 0x41 loads 1.

6.3 DEST_LIMIT
--------------

``DEST_LIMIT[s][d]`` holds the field given below.

=======  =========  ======  ======  ===============================================
Bits     Field      Access  Reset   Description
=======  =========  ======  ======  ===============================================
[8:0]    ``limit``  RW      64      vectors from s that may be granted to d and not
                                    yet picked by its merge, legal 1 to 256
=======  =========  ======  ======  ===============================================

The value 256 is written as 0x100. A write whose bits [8:0] lie outside the
legal range is ignored. Bits [31:9] of the write take no part in the check.
The limit stops at 256 because the merge orders each source's vectors by an
8-bit sequence, so no more than 256 of them may be granted to one
destination and not yet picked.

6.4 GATE_ENABLE
---------------

``GATE_ENABLE`` holds one bit per group of root clock gates, as given below.

=====  ===============  ======  =====  ==========================================
Bits   Field            Access  Reset  Group
=====  ===============  ======  =====  ==========================================
[0]    ``stagers``      RW      1      the four stagers
[1]    ``allocator``    RW      1      allocator and crossbar
[2]    ``write_side``   RW      1      write sides of the destination queues
[3]    ``read_side``    RW      1      read sides of the queues and the merges
[4]    ``counters``     RW      1      the counters
=====  ===============  ======  =====  ==========================================

A bit at 1 lets the root gates of its group close when their unit is idle.
A bit at 0 holds them open. The leaf gates are not affected. The register
has no functional effect.

6.5 OVERFLOW
------------

``OVERFLOW`` holds one sticky flag per source, as given below.

=====  ==============  ======  =====  ==================================================
Bits   Field           Access  Reset  Description
=====  ==============  ======  =====  ==================================================
[3:0]  ``dropped``     RW1C    0      bit s is set when a vector from s is dropped at a
                                      full stager, and cleared by writing 1 to it
[7:4]  ``no_credit``   RW1C    0      from release 1.3: bit 4+s is set when a vector
                                      from s takes no credit (section 3), and cleared
                                      by writing 1 to it. Reads 0 in releases 1.0 to 1.2
=====  ==============  ======  =====  ==================================================

Writing 0 to a bit leaves it unchanged. Both fields are reset by ``irst_n``
alone; ``erst_n`` and ``rrst_n`` leave them as they are. A bit set in a
cycle reads 1 from the next cycle on: a vector that leaves the input
register in cycle k (the cycle after ``in<s>_valid`` is sampled) makes
``no_credit[s]`` read 1 for an access performed in cycle k+1 or later. A
clear and a set of the same bit in one cycle leave the bit set, for either
field. A stager never fills while its pipe keeps the credit rule, because
``ING_LIMIT[s]`` cannot exceed the stager's depth, so every dropped vector
is also one without a credit and sets both ``dropped[s]`` and
``no_credit[s]``. ``no_credit[s]`` alone shows violations that the stager
absorbed. A write of 1 to bit n
clears bit n, and bits written with 0 are unchanged. Bits [31:8] are
ignored and read 0.

The ``no_credit`` flags are scan flops in the chains. A test-mode capture
clocks them from the scanned state of the stagers and the register bridge,
and after test mode they hold arbitrary values until ``irst_n``.

6.6 COUNT
---------

``COUNT[s][d]`` holds the field given below.

=======  =========  ======  =====  ================================================
Bits     Field      Access  Reset  Description
=======  =========  ======  =====  ================================================
[31:0]   ``count``  RW, RC  0      vectors from s granted into the queue of d
                                   since the last read, write or ``irst_n``,
                                   wrapping from 0xFFFFFFFF to 0
=======  =========  ======  =====  ================================================

A vector is counted in the cycle after its grant. A read returns the value
held at the start of the cycle in which it is performed and clears the
counter in that cycle. An increment in the cycle of the read is kept, so the
counter then holds 1. With no write, ``irst_n``, wrap or ``rrst_n`` during
a read between two reads of one counter, the second returns exactly the
grants counted since the first, so no grant is lost or returned twice. A
counter wraps after 2^32 grants, which one source can reach in 2^32 ``iclk``
cycles (4.04 s at 1.0625 GHz), so software must read each counter at least
that often. A write loads the counter, and an increment in the cycle of the
write is lost (section 8). Only a read of an address from 0x0030 to 0x003F,
with all 16 address bits decoded, clears a counter. A read of any other
register has no side effect.

The counter's next value in each cycle is given below. The access is one to
this counter, performed on the ``iclk`` side, and the increment counts the
grant of the cycle before.

==========  =========  =========  ===================
``irst_n``  Access     Increment  Next value
==========  =========  =========  ===================
acts        any        any        0
released    write      any        the written value
released    read       0          0
released    read       1          1
released    none       1          value plus 1
released    none       0          value
==========  =========  =========  ===================

In release 1.0 a read of ``COUNT`` behaves as no access. Software that
cleared a counter by a write after reading it lost every grant counted
between the read and the write, so exact statistics need release 1.1. The
Siquijor-HVX Integration Notes, section 9, give what software must know of
the two releases.


7 Resets at the ports
=====================

7.1 Port values
---------------

Each reset pin is asynchronous and re-timed inside the block by two
synchronizer flops. The reset inside the block follows its pin by two
rising edges of its clock, or three when the first flop resolves late, and
the port registers take their reset values at the next edge. A reset
therefore acts at the ports from the third or fourth rising edge after its
pin falls, and ends at the third or fourth rising edge after its pin rises.
Until it acts, the ports behave normally. The minimum length of each reset is given
in the Siquijor-HVX Specification, section 3.2. The ingress pipes are reset
with ``irst_n`` and the egress pipes with ``erst_n``.

While a reset acts, no port behind it accepts a transfer. The ports behave
as listed below.

=====================  ==========================  ==========================  =====================
Port                   ``irst_n``                  ``erst_n``                  ``rrst_n``
=====================  ==========================  ==========================  =====================
``in<s>_credit``       0                           normal, up to the limit     normal
``in<s>_valid``        ignored                     accepted                    accepted
``out<d>_valid``       0                           0                           normal
``out<d>_ready``       ignored                     ignored                     normal
``reg_req``            not served until the        normal                      not taken until the
                       reset ends                                              reset ends
``reg_ack``            0, except for an access     normal                      0, except for an
                       performed before the reset                              acknowledge under way
                                                                               before the reset acts
``reg_rdata``          0, except with that         normal                      0, except with that
                       ``reg_ack``                                             ``reg_ack``
=====================  ==========================  ==========================  =====================

In the first cycle after a reset ends, every port behind it takes a normal
access. A vector sent on the first credit, a ready and a register request
are all served as usual.

7.2 Vectors across a reset
--------------------------

No vector accepted before ``irst_n`` acts is delivered after it, and the
stagers then return their credits anew.

Under ``erst_n`` the stagers keep accepting vectors and returning credits up
to their limit, and grant none. No credit is returned twice, and no vector
sent on a credit is dropped. Vectors already granted when it acts are flushed
and lost. Vectors still in the stagers are delivered after it, with sequences
restarting at 0. For each source and destination, an older run of the
outstanding vectors may therefore be missing after ``erst_n``. Every vector
after that run is delivered in order, and none is delivered twice. ``COUNT``
has already counted the flushed vectors at their grant.

``rrst_n`` has no effect on the vector path.

7.3 Register accesses across a reset
------------------------------------

``erst_n`` does not touch the registers, and accesses run normally during
it. No grant takes place during it, and no counter moves after counting
the last grant before it.

Under ``rrst_n`` an access in flight may or may not be performed on the
``iclk`` side, so a write may or may not take effect. An acknowledge already
under way can still pulse ``reg_ack`` until the reset acts (section 7.1).
Otherwise the access gets no ``reg_ack``. The bridge takes a new access only once the ``iclk`` side has
dropped its acknowledge, and the next access after ``rrst_n`` runs normally.
A request still held at 1 when ``rrst_n`` ends is taken as a new access, so
an access held across ``rrst_n`` can be performed twice. The requester is
reset with ``rrst_n`` to avoid this.

When ``irst_n`` overtakes an open access, the outcome is one of those listed
below.

============================================  ====================================================
Case                                          Outcome
============================================  ====================================================
The access had not yet been performed         it runs after the reset ends, against the reset
                                              registers, and is acknowledged then
It was performed and its acknowledge reached  ``reg_ack`` arrives a few ``rclk`` cycles after
the ``rclk`` side before the reset cleared    ``irst_n`` falls, during the reset or after it, and
it                                            a read carries the value read before the reset,
                                              because the read-data register is not reset
It was performed and the reset cleared its    it runs again after the reset ends and is
acknowledge before the ``rclk`` side saw it   acknowledged then, and its first run was undone by
                                              the reset
============================================  ====================================================

Every access is acknowledged exactly once. An acknowledged access never runs
again after the reset, because ``irst_n`` lasts long enough for the request
to fall before the ``iclk`` side leaves reset. A read overtaken by ``irst_n``
therefore returns either the value held before the reset or a value read
after it ends.

7.4 Counter reads across a reset
--------------------------------

From release 1.1 a read of ``COUNT`` clears the counter, so a read that is
performed but not returned, or performed twice, loses counts. The cases
in which one register access can be performed twice or not at all are
restated below for a counter read.

============================================  ====================================================
Case                                          Outcome for a ``COUNT`` read
============================================  ====================================================
``rrst_n`` acts after the bridge took the     the read is performed. The counter is cleared and
read and before ``reg_ack``                   the value read is never returned, so those counts
                                              are lost
``rrst_n`` acts at or before the ``rclk``     the read is not performed and the counter keeps
edge that samples ``reg_req``                 counting
``reg_req`` held at 1 across ``rrst_n``       the read can be performed twice. The first value is
                                              lost and the second read returns the grants since
                                              the first
``irst_n`` overtakes the read before it was   the read runs after the reset ends and returns the
performed                                     grants counted since then
``irst_n`` overtakes the read after it was    ``reg_ack`` returns the value read before the reset.
performed, and its acknowledge reaches the    The counter is reset to 0 by ``irst_n`` and counts
``rclk`` side                                 from the end of the reset
``irst_n`` overtakes the read after it was    the read runs again after the reset ends and returns
performed, and clears its acknowledge         the grants counted since then. The value of the
                                              first run is lost, as the reset clears the counter
                                              in any case
``erst_n``                                    the read runs normally and no count is lost. Up to
                                              two grants made before the allocator stopped can
                                              still be counted in the first cycles of ``erst_n``,
                                              so after a read the counter can hold 1 or 2. After
                                              any later read during ``erst_n`` it holds 0
============================================  ====================================================

Counts are lost only where ``rrst_n`` or ``irst_n`` acts during the read,
and ``irst_n`` clears every counter in any case. A requester that is reset
with ``rrst_n``, as section 7.3 asks, never holds a read across it.

The bridge takes a request at the ``rclk`` edge that samples ``reg_req``
with its previous handshake closed, and raises its request level there.
Once taken, the level stays at 1 for at least one ``rclk`` cycle (4.0 ns),
even if ``rrst_n`` acts at the next edge. The ``iclk`` side sees it within
three ``iclk`` edges and performs the access at the fourth, at most 3.76 ns
after the level rises, so a read taken before ``rrst_n`` acts is always
performed. As ``rrst_n`` acts at the third or fourth ``rclk`` edge after its
pin falls (section 7.1), a read sampled at the third edge is the only one
whose outcome is open.


8 Requests that meet
====================

The outcome wherever two requests can meet on one register or resource is
given below.

=============================================  =====================================================
Meeting                                        Outcome
=============================================  =====================================================
A counter write and an increment of that       the written value is kept and the increment is lost.
counter in the same cycle                      The increment of a cycle counts the grant of the
                                               cycle before, so after ``reg_ack`` the counter holds
                                               the written value plus the grants from the write's
                                               cycle on, which lies between ``reg_req`` rising and
                                               ``reg_ack``
A counter read and an increment in the same    the read returns the value before the increment,
cycle                                          which holds the grants up to two cycles before the
                                               read. From release 1.1 the counter then holds 1,
                                               the increment of the read's cycle
Two reads of one counter                       the second returns the grants counted from the
                                               first read's cycle on, and the two together return
                                               every grant once
A counter read while the counters' root and    both gates open for the read, so the counter is
leaf gates are closed                          cleared in the cycle of the read
A ``DEST_LIMIT`` write and grants from s to d  the grants in the write's cycle and in the next
                                               cycle use the old limit, and every later grant the
                                               new one
A lowered ``DEST_LIMIT`` below the vectors     no grant is taken back, and s gets no grant to d
outstanding                                    until fewer than the new limit are outstanding
An ``ING_LIMIT`` write and a credit return     the credit decided in the write's cycle follows the
                                               old limit, and a lowered limit takes back no credit
                                               already returned
A limit write outside the legal range          ignored, and acknowledged as usual
Two grants for one bank                        cannot occur, because a bank takes at most one grant
                                               a cycle
Heads of several sources for one destination   up to two are granted a cycle in round-robin order,
                                               one per free bank. With both banks free, the first
                                               takes the emptier bank by the previous cycle's
                                               occupancies (bank 0 on a tie) and the second the
                                               other. The round-robin pointer moves past the last
                                               source granted
A vector leaving the input register with       it is dropped and sets ``OVERFLOW[s]``, even if the
the FIFO full                                  head is granted in that cycle, and neither the
                                               credit state nor ``COUNT`` changes
An ``OVERFLOW`` clear and a drop of the same   the bit stays set
source in the same cycle
An ``OVERFLOW`` clear of ``no_credit[s]`` in   the bit stays set (release 1.3 on). A clear in
the cycle in which a vector of s without a     the next cycle clears it
credit leaves the input register
A drop and a vector without a credit of the    both ``dropped[s]`` and ``no_credit[s]`` are set
same source, in one cycle (the same vector)    (release 1.3 on)
Drops of several sources in one cycle          each of their bits is set
Vectors without a credit from several sources  each of their ``no_credit`` bits is set (release
in one cycle                                   1.3 on)
A read of ``OVERFLOW`` performed in the cycle  the read returns ``no_credit[s]`` as it was before
in which a vector of s without a credit        that cycle. An access performed in the next cycle
leaves the input register                      or later reads the bit set
A clear of ``OVERFLOW`` performed twice, by    a bit set between the two performances is cleared
an access held across ``rrst_n`` (section      by the second one, so that drop or violation is
7.3) or caught by a capture (section 2.5)      not seen
Two register accesses                          they cannot meet, because accesses run one at a time
A ``GATE_ENABLE`` write and traffic            no functional effect in any cycle
Vectors of different sources to one            their order is free
destination
Vectors of one source to different             their order is free, because each egress link is
destinations                                   independent
=============================================  =====================================================


9 Release 2.0
=============

Release 2.0 runs ``iclk`` and ``eclk`` at 800 ps (1.25 GHz) instead of
941 ps (1.0625 GHz). Its ports, pins, registers, reset values, protocols
and every rule of this document are those of release 1.3, and the cycle
counts of every step are unchanged. Nothing that the pipes or software
see changes beyond the clock rate. The figures that follow the clock rate
are given below, with ``iclk`` and ``eclk`` counted in cycles or rising
edges.

======================================================================  ===================  ===============  ===============
Figure                                                                  In cycles            1.0625 GHz       1.25 GHz
======================================================================  ===================  ===============  ===============
``iclk`` and ``eclk`` period                                            1 cycle              941 ps           800 ps
Peak vector rate                                                        4 vectors a cycle    4.25 G/s         5.0 G/s
Sustained vector rate required                                          3.6 vectors a cycle  3.83 G/s         4.50 G/s
Uncontended latency (Siquijor-HVX Specification, section 4.3)           8 cycles             7.53 ns          6.40 ns
Latency limit                                                           10 cycles            9.41 ns          8.00 ns
``COUNT[s][d]`` wrap at one grant a cycle (section 6.6)                 2^32 cycles          4.04 s           3.44 s
``irst_n`` minimum length (Siquijor-HVX Specification, section 3.2)     32 cycles            30.1 ns          25.6 ns
``erst_n`` minimum length                                               8 cycles             7.53 ns          6.40 ns
Reset acting or ending at the ports, after its pin (section 7.1)        3rd or 4th edge      at most 3.76 ns  at most 3.20 ns
Access performed after the request level rises (section 7.4)            at most 4 edges      at most 3.76 ns  at most 3.20 ns
======================================================================  ===================  ===============  ===============

The figures below do not depend on the rate of ``iclk`` and ``eclk`` and
stay as they are.

==============================================================  =====================
Figure                                                          Value
==============================================================  =====================
Ingress and egress budgets outside the block (section 2)        425 ps and 470 ps
Offset between ``iclk`` and ``eclk``                            within 40 ps
``rclk`` and the register port budget                           4.0 ns, 1.6 ns
``tclk`` and the scan port budget                               10.0 ns, 3.0 ns
``rrst_n`` minimum length                                       4 ``rclk`` cycles
``reg_ack`` after ``reg_req`` (section 5.2)                     cycle 5 to 7, within
                                                                16 ``rclk`` cycles
==============================================================  =====================

An access is still performed within one ``rclk`` cycle (4.0 ns) of the
request level rising, so the outcome of ``rrst_n`` during a ``COUNT``
read in section 7.4 is unchanged. The ``iclk`` steps of an access in
section 5.2 take less time at 800 ps, so ``reg_ack`` can come no later
in ``rclk`` cycles than in release 1.3.


10 Release 2.1
==============

Release 2.1 is release 2.0 with lower idle power. Its ports, pins,
registers, reset values, protocols, clock rates and cycle counts are those
of release 2.0 (section 9), so nothing that the pipes or software see
changes. The stagers' input word registers are again clocked only in a
cycle with ``in<p>_valid`` high, during reset and in test mode, and they
load in exactly the cycles in which release 2.0's loaded.
