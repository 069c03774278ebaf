..
   ============================================================================
   release_1_1_tests.rst  Testbench of release 1.1 and its results
   ============================================================================

========================================
Testbench of Release 1.1 and its Results
========================================

Release 1.1 clears each ``COUNT[s][d]`` on read (Siquijor-HVX Interface,
section 6.6). The release 1.0 testbench and reference model stay as they
are, and release 1.1 gets its own through a patch that ``make eco-source``
applies to the copy of the sources (``eco/bench.patch``, commit 0993687).
With the testbench of release 1.0, seven of the twelve runs failed on the
first counter read after a read, since that model still expects the old
value.

Commit 7c61df1 added a counter read in flight across a capture in test
mode, made the counter read after ``irst_n`` stream into its own counter,
and gave the testbench an ``error_limit`` plusarg, so that a faulty design
shows every failing case and not only the first twenty errors.


1 Model and cases
=================

A read clears the counter in its own cycle. The reference model counts a
vector when it is accepted, not at its grant, so after a read it takes the
value returned off its count and keeps the vectors not yet granted. Each
read at rest is then exact, and checks that every grant since the last
known value was returned once, by one read or another. A read that is
performed but never returned leaves the counter at 0 with nothing in
flight. No run was added. The cases below extend the existing runs.

================  ==================================================================
Run               Cases added
================  ==================================================================
registers         each counter written with 1 and read twice with its source stopped
                  (1, then 0), after a read of every counter written with random data
                  and a second read of all of them (0)
registers         write, read, read, write, read of one counter, each one phase period
                  (941 ``rclk``, 4,000 ``iclk`` cycles) after the one before, with one
                  source streaming one grant a cycle into it: a read after a write
                  returns the value plus 3,999, and a read after a read returns
                  exactly 4,000, the increment of the first read's cycle included
registers         two reads of one counter with the request held high, every source
                  at full rate to random destinations, then a read at rest: the three
                  must sum to the value before plus every vector granted, the second
                  must not exceed the vectors outstanding at the first, and the two
                  must cover the vectors delivered before the first acknowledge
                  (8 trials)
resets            a counter read raised in the first ``rclk`` cycle after the pin of
                  each reset alone rises, in mid-traffic, bounded by the vectors
                  accepted since the counter was known, the rest checked at rest.
                  After ``irst_n`` the counter's own source streams into it from
                  the first credit
resets            ``rrst_n`` falling from 4 ``rclk`` cycles after a read's request to
                  5 cycles before it, with no traffic: the counter reads 0 after a
                  request sampled at the first or second edge after the fall, its
                  value from the fourth edge on, either at the third
resets            a read held across ``rrst_n`` from 1, 3, 4 and 5 cycles after the
                  fall: it returns 0 (performed twice) and the value (performed once)
resets            ``irst_n`` overtaking a counter read at 8 offsets, a source
                  streaming into the counter from the end of the reset: the read
                  returns the value before the reset or at most the vectors since,
                  and the read at rest the rest
resets            three reads of one counter during a long ``erst_n`` under full
                  traffic: the second at most 2, the third 0, and all with a read at
                  rest equal to every grant (2 trials)
idle              every counter read twice after 100 idle cycles, so that each read
                  meets closed counter gates: the count, then 0
registers         a counter read raised 0 to 3 ``rclk`` cycles before the clocks stop
                  for a capture of 4 to 12 ``tclk`` edges (8 trials), checked against
                  the outcome that its value shows, then read twice at rest (the
                  second 0)
================  ==================================================================

The capture in test mode is unchanged. Its counters are read back after the
capture and again at rest, and the second read now expects the vectors
granted in between alone.

1.1 Counter read across a capture
---------------------------------

The Siquijor-HVX Interface gives no outcome for a register access that is
in flight when a capture starts. The specification's sections 2.3 and 12.2
decide only what each flop does at a ``tclk`` edge. Every counter advances
by one, a counter read performed at that edge leaves the increment (0 or
1), and the bridge steps through its handshake as if ``rclk`` and ``iclk``
were one clock. Which edge performs the read, whether its ``reg_ack`` falls
inside the capture while the requester's ``rclk`` is stopped, and whether
the request, still held at 1, is then taken again, are not decided. The
case therefore accepts each of the three outcomes below and checks the
value returned and the two reads at rest against the one that the value
shows. The counter is written with a random value (the base) before the
capture.

==============================  ===================  ======================
Value returned                  Read performed       First read at rest
==============================  ===================  ======================
base plus every capture edge    after the capture    0
base plus k, k below the edges  at capture edge k+1  edges minus k, or one
                                or just before it    less
at most the edges plus 1        again, the first     at most the edges
                                value lost           plus 1
==============================  ===================  ======================

The second read at rest must return 0 in every outcome. A value that fits
none of them fails, and so does a read that is not acknowledged within 16
``rclk`` cycles while ``rclk`` runs. The request is raised at most three
``rclk`` cycles before the clocks stop, because ``reg_ack`` comes in cycle
5 at best (Siquijor-HVX Interface, section 5.2) and the read is then still
in flight at the capture. Four cycles ahead, the testbench can see
``reg_ack`` at the last ``rclk`` edge and still hold the request through
the capture, which the block takes as a new access. In the registers run of
commit 7c61df1 the eight trials gave the lines below.

.. code-block:: text

   CAPTURE READ counter 003a raised 0 rclk cycles ahead, 4 edges: read after the
       capture, returns 8a42b0f3 over 8a42b0ef, then 0 and 0
   CAPTURE READ counter 003c raised 1 rclk cycles ahead, 12 edges: read again after
       the capture, returns 00000008 over 852075d4, then 0 and 0
   CAPTURE READ counter 0039 raised 3 rclk cycles ahead, 12 edges: read again after
       the capture, returns 0000000a over 9764073f, then 1 and 0

Two trials read after the capture and six read twice. In runs with other
seeds, reads at capture edges 4 and 5 also occurred. A read taken twice
loses the base and every capture edge before it, so software that reads a
counter across a capture loses that count. The documents do not say so.

The twelve runs took 8.2 s in sequence on one thread, against 7.2 s for the
testbench of commit 6cbbb88 on release 1.0 (record "Testbench cases for the
seed 3 mutants"). Sign-off's bench times are given in section 3, and each
is within the 40 s of sign-off. The ``resets`` run takes 0.66 s and the
``registers`` run 1.69 s, most of it the four phase periods of each exact
sequence.


2 Release 1.0 RTL
=================

The patched testbench and model are run against the release 1.0 files in
``rtl/`` by the command below, on the simulator of the project's gate check
with one thread. It runs each of the twelve runs of the design file,
prints each failing run with its first three errors, and fails when no run
fails or a run ends without the testbench's verdict.

.. code-block:: text

   make eco-bench-on-release

On commit 190f500 (testbench of commit 7c61df1) it took 9 s and gave the
lines below, shortened to the first error of each failing run.

.. code-block:: text

   FAIL test=limits,seed=5,eclk_offset_ps=7
       ERROR 3173.847 ns: source 0 has 20 granted to stalled destination 0, limit 3
   FAIL test=registers,seed=6,eclk_offset_ps=-29
       ERROR 3870.930 ns: register 0030 reads 0734143a, expected 00000000
   FAIL test=resets,seed=7,eclk_offset_ps=33
       ERROR 1722.171 ns: register 0038 reads 00000113, expected 0000010f
   FAIL test=bank_fill,seed=9,eclk_offset_ps=0
       ERROR 3141.903 ns: two sources at limit 256 put 268 vectors into stalled destination 2
   FAIL test=credit_return,seed=10,eclk_offset_ps=-35
       ERROR 7530.730 ns: register 0030 reads 000000e8, expected 00000064
   FAIL test=egress_reset,seed=11,eclk_offset_ps=25
       ERROR 1618.763 ns: register 0030 reads 00000047, expected 00000006
   FAIL test=idle,seed=12,eclk_offset_ps=-20
       ERROR 3834.490 ns: register 0030 reads 00000009, expected 00000000
   7 of 12 runs fail on the release 1.0 RTL

Given the patched RTL in place of ``rtl/`` (``RTL_FILES`` set to the copy,
the patched sources taken as they stood with ``make -o``), the target
reported 0 of 12 runs failing and stopped with an error, as it should.

Seven runs fail, as before, and five pass (workload, latency, order,
backpressure, reset_states), since those read no counter twice. The first
error of the resets run is now the read at rest after the counter read in
the first cycle after ``irst_n``, which returned 4 and did not clear the
counter. With ``+error_limit=100000`` added to the registers run, each of
the eight reads across a capture failed on release 1.0, as in the line
below, because the counter kept the base.

.. code-block:: text

   ERROR 43071.430 ns: counter 003a read after the capture (8a42b0f3) over 4 capture
       edges then reads 2319626483 and 2319626483, expected 0 to 0 and 0

The lines of the earlier cases, from the copy with the error limit raised
by hand, are given below. The wording of the two ``rrst_n`` messages was
changed after that run and now names the offset.

.. code-block:: text

   ERROR 17566.930 ns: counter 2-0 under one increment a cycle reads f748ae97 4000 iclk
       cycles after a read, expected 00000fa0
   ERROR 40590.930 ns: second of two reads of counter 2-1 gives 85, more than the 14
       vectors not delivered at the first
   ERROR 5714.171 ns: counter 003d reads afa61c31 after rrst_n fell 0 rclk cycles before a
       read of afa61c31, expected 00000000
   ERROR 6418.171 ns: read of counter 003f held across rrst_n from 1 rclk cycles after the
       fall returns ab75f096, expected 00000000
   ERROR 8950.171 ns: reads of counter 1-0 under erst_n give 39, 39 and 39, expected at
       most 2 and then 0

Two ``irst_n`` cases remain that can tell the releases apart only in part,
or not at all.

- A read overtaken by ``irst_n`` (8 offsets) cannot differ. If it was
  performed before the reset, ``irst_n`` clears the counter in either
  release. If it runs after the reset, the ``iclk`` side sees the held
  request within three edges of the reset's end and performs it at the
  fourth (Siquijor-HVX Interface, section 7.4). The first credit comes one
  cycle after the reset, and its vector is granted at the third edge after
  it is sent and counted one cycle later (Siquijor-HVX Specification,
  section 4.3). The read therefore meets a counter at 0 and clears nothing.
- The read raised in the first ``rclk`` cycle after the ``irst_n`` pin rises
  is performed about 4 to 9 ``iclk`` cycles after the reset ends, and a grant
  may or may not have been counted by then. The counter's source now
  streams into it from the first credit. In the resets run the read
  returned 4, so the run fails on release 1.0. In runs with eleven other
  seeds and offsets it returned 0 three times, and such a read cannot
  differ.

3 Sign-off function checks
==========================

Each run was ``make eco-source`` followed by ``signoff run
signoff/hvx_eco.toml --only design,bench,coverage,mutants -j 4 --seed N
--out build/signoff/RUN``, and each run is named by its folder. The eco-tb
runs read the testbench of commit 0993687, the tb15 runs that of commit
7c61df1. Design, bench and coverage passed in each (100% of 271 lines and
159 branches). The bench times and mutant figures are given below.

=====  ===============  ==========  ============  ===========  ===========================
Seed   Run              Bench time  All           Control      Survivors
=====  ===============  ==========  ============  ===========  ===========================
1      eco-tb-seed1     7.0 s       29 of 30      20 of 20     22
2      eco-tb-seed2     6.3 s       29 of 30      19 of 20     7, 107
3      eco-tb-seed3     11.6 s      28 of 30      18 of 20     4, 5, 96, 98
1      tb15-seed1       9.8 s       29 of 30      20 of 20     22
2      tb15-seed2       8.5 s       29 of 30      19 of 20     7, 107
3      tb15-seed3       7.0 s       28 of 30      18 of 20     4, 5, 96, 98
=====  ===============  ==========  ============  ===========  ===========================

The new cases left the draw and the survivors as they were. Every bench
time is within the 40 s of sign-off. The analysis below holds for both sets
of runs.

No mutant of the register file survives, and each survivor acts on clock
gating alone.

- 22 (seed 1): the write root gate of destination 1 held open by its reset
  term. 4 (seed 3): the same gate's enable stuck at 1. 96 (seed 3): the
  write root gate enable of destination 2 with the gate-enable bit
  inverted. 107 (seed 2): the root gate enable of stager 0 with the
  gate-enable bit inverted.
- 5 (seed 3): the captured gate enable of destination 2's read side
  inverted.
- 98 (seed 3): the head of stager 2 loaded whenever it is empty or granted,
  the change that the clock gate check's head count was made for.
- 7 (seed 2): the test clock inverted at the ``eclk`` root mux. It changes
  the ports only with vectors moving through the ``eclk`` domain in test
  mode, which no run drives.

Every flop under those gates has a load condition of its own, so mutants
22, 4, 96, 107, 5 and 98 change no port in any mode. This rests on that
reading of the design, and sign-off's proof did not decide them. Mutant 7
changes no port in functional mode. Each was planted by a sed script in
every instance of its module, in a copy of the patched RTL outside the
repository, and the clock gate check with the patched testbench failed on
every one.

.. code-block:: text

   22, 4, 96  GATE FAULT 168.540 ns: ...g_dest[3].u_queue.u_write_root_gate... passes an
              edge while the block is idle
   5          GATE FAULT 166.638 ns: ...g_dest[1].u_merge.u_root_gate... passes an edge
              while the block is idle
   107        GATE FAULT 168.540 ns: ...g_stager[3].u_stager.u_root_gate... passes an edge
              while the block is idle
   98         GATE FAULT 3689.911 ns: ...g_stager[3].u_stager.u_head_gate... passes 53
              edges for 32 vectors entering stager head 3
   7          GATE FAULT 5881.991 ns: ...g_dest[2].u_merge.u_port_data_gate... takes an edge
              that is not one of tclk in test mode

The planted changes cover all four instances, not only the mutant's own,
and sign-off's mutated netlists were not run through the check.


4 Clock gate, four-state and shift checks
=========================================

The project's checks ran on release 1.1 through ``make eco-checks``, with
the patched RTL and testbench, and on the ECO's final netlist for the
four-state and shift simulations. Their results are given below.

=======================  ======================================================
Check                    Result
=======================  ======================================================
``gate-check``           pass, 252 gates (8 port gates), 140,000 edges while
                         idle, 2,772 in test mode, 4 stager heads counted, the
                         idle run's double counter reads included
``xcheck-final``         pass, 1,334 samples, 192 vectors, 6 register
                         accesses, no unknown output
``scan-shift``           pass, 16 chains, 11,977 flops, 13,015 bits compared
=======================  ======================================================

In the gate check only the eight port gates run in the idle window, so the
counters' root gate stays closed while idle although it now also opens on
a read.


5 Whole sign-off run
====================

Run signoff-d5e43b0 signed off release 1.1 from a clean checkout of commit
d5e43b0, whose testbench patch is that of commit 7c61df1, by ``make
signoff`` with ``--record``. Sign-off's bench passed all 18 items, its
gate-level simulation all 24 (the testbench on the synthesized and the
final netlist), and its mutant check 28 of 30 and 19 of 20 at its own seed.
``make eco-checks`` then ran the clock gate check, the four-state check,
the scan shift and the power ratio with this testbench, and all passed.


6 Not run
=========

The four-state check's bench reads one counter once (``COUNT[0][0]``)
while its vectors start, and judges only that no control output is unknown,
not the value read. The read across a capture was tried only with the
stagers empty and no traffic. Mutant 7 (seed 2) changes the ports only in
a capture with vectors in the ``eclk`` domain, which no run drives. It is
caught only by the clock gate check, and no testbench case was added for
it.
