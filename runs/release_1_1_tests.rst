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
                  accepted since the counter was known, the rest checked at rest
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
================  ==================================================================

The capture in test mode is unchanged. Its counters are read back after the
capture and again at rest, and the second read now expects the vectors
granted in between alone.

The twelve runs took 8.2 s in sequence on one thread, against 7.2 s for the
testbench of commit 6cbbb88 on release 1.0 (record "Testbench cases for the
seed 3 mutants"). Sign-off's bench check gave a simulation time of
7.0 s, 6.3 s and 11.6 s in the three runs of section 3. Every figure is
within the 40 s of sign-off. The ``resets`` run takes 0.66 s and the
``registers`` run 1.69 s, most of it the four phase periods of each exact
sequence.


2 Release 1.0 RTL
=================

The patched testbench and model were compiled by Verilator with sign-off's
bench options against the release 1.0 files in ``rtl/``. Seven runs fail
(limits, registers, resets, bank_fill, credit_return, egress_reset, idle),
and five pass (workload, latency, order, backpressure, reset_states), since
those read no counter twice. The first error of the registers run is the
second read of the counters written with random data.

.. code-block:: text

   ERROR 3870.930 ns: register 0030 reads 0734143a, expected 00000000

A copy of the testbench with the error limit raised, kept outside the
repository, showed each new case failing on release 1.0. Some lines are
given below.

.. code-block:: text

   ERROR 17566.930 ns: counter 2-0 under one increment a cycle reads f748ae97 4000 iclk
       cycles after a read, expected 00000fa0
   ERROR 40590.930 ns: second of two reads of counter 2-1 gives 85, more than the 14
       vectors not delivered at the first
   ERROR 2058.171 ns: counter 2-3 read in the first cycle after a reset gives 141, with 64
       vectors counted
   ERROR 5714.171 ns: counter 003d reads afa61c31 after rrst_n fell 0 rclk cycles before a
       read of afa61c31, expected 00000000
   ERROR 6418.171 ns: read of counter 003f held across rrst_n from 1 rclk cycles after the
       fall returns ab75f096, expected 00000000
   ERROR 8950.171 ns: reads of counter 1-0 under erst_n give 39, 39 and 39, expected at
       most 2 and then 0
   ERROR 3834.490 ns: register 0030 reads 00000009, expected 00000000      (idle run)

The wording of the two ``rrst_n`` messages was changed after this run and
now names the offset. The ``irst_n`` cases cannot fail on release 1.0 as they
stand. The read there ran before the first grant after the reset or
returned the value from before it, so a cleared counter and a kept one
read the same.


3 Sign-off function checks
==========================

Each run was ``make eco-source`` followed by ``signoff run
signoff/hvx_eco.toml --only design,bench,coverage,mutants -j 4`` with the
seed given, on commit 0993687. Design, bench and coverage passed in each
(100% of 271 lines and 159 branches). The mutant figures are given below.

=====  ===============  ============  ===========  ===========================
Seed   Run              All           Control      Survivors
=====  ===============  ============  ===========  ===========================
1      eco-tb-seed1     29 of 30      20 of 20     22
2      eco-tb-seed2     29 of 30      19 of 20     7, 107
3      eco-tb-seed3     28 of 30      18 of 20     4, 5, 96, 98
=====  ===============  ============  ===========  ===========================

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


5 Not run
=========

Sign-off's gate-level simulation of release 1.1 (``--only gatesim`` on the
synthesized and the final netlist) was started on commit 0993687 and ended
without a verdict after both netlists had been compiled, and it was not
run again. The testbench is therefore not yet seen to pass on release
1.1's netlists. ``make eco-checks SIGNOFF_SCRIPTS=power-ratio``, the
hand-off timing check and a whole sign-off run of release 1.1 were not run.
The four-state check's bench reads one counter once (``COUNT[0][0]``)
while its vectors start, and judges only that no control output is unknown,
not the value read.
