..
   ============================================================================
   testbench_mutants_seed3.rst  Testbench cases for the seed 3 mutants
   ============================================================================

======================================
Testbench cases for the seed 3 mutants
======================================


1 Cause
=======

Sign-off's mutant check at seed 3, run with the testbench of commit 5b84055
on the frozen RTL, kept six mutants alive (run tb-seed3-before, the same
draw as before). The check passed at 26 of 30 and 18 of 20, and the lines
below are from its report.

.. code-block:: text

   survivor 14 (all): rtl/hvx_merge.v:177: g_dest[1].u_merge.g_bank[0].landing_match_next
       stuck at 1 in 'landing_same ? landing_match_next : landing_match'
   survivor 24 (all): rtl/hvx_stager.v:244: g_stager[2].u_stager.g_dest[0].outstanding[1]
       inverted in 'outstanding + 9'd1', in the logic of ... fits_two
   survivor 97 (control): rtl/hvx_stager.v:123: '~fifo_empty | input_valid' stuck at 1,
       in the logic of g_stager[2].u_stager.head_load

Mutant 14 only changes the match flag of a word that lands in bank 0 in the
cycle in which the head before it, of the same source, is picked. A probe
on the RTL, kept outside the repository, counted such cycles with a wrong
flag in every run (69 per bank in the bank_fill run), but in nearly all of
them the other bank's head was the source's missing word, which the pick's
alternation takes first and which repairs the flag. The port shows the
fault only when the other bank's head then belongs to another source. That
needs one source streaming while a second cuts in, and no run made it in
bank 0 of destination 1.

Mutant 24 lets a stager grant once more after the grant that reaches the
destination limit, when the grants before it run back to back and bit 1 of
the limit less one is set. The checks of stalled destinations allowed up to
the limit plus the two skid entries for each source, since several sources
shared the skid buffer, so one grant too many passed.

Mutant 97 loads the stager head whenever it is empty or granted. While the
stager is busy this adds head gate edges with a value that nothing reads,
so no port can show it. It changes clock activity alone.


2 Fix
=====

The order run now has 192 trials in which one source streams 40 vectors
into a destination and a second sends 3 to 6 at 10% to 20%, starting 2 to
13 cycles later. The probe gave between 1 and 7 of the exposing cycles in
each destination and bank over four seeds. The limits run holds each
destination stalled with a lone source at the limit of 256 and then at a
random limit, and requires exactly the limit plus two grants.

The clock gate check counts the edges of each stager head gate while the
idle run sends isolated vectors and a burst after its window, and requires
one edge for each vector entering the head. A planted case
(``tests/cases/stager_head_load_open.sed``) makes the same change in all
four stagers and fails ``make gate-check-bad``.

The testbench also stops ``tclk`` in functional operation of the workload
and idle runs, and runs it only for their captures. The power ratio now
fails when a clock that the functional constraints leave out toggles in
either window, and a planted full run with ``tclk`` running fails it.


3 Result
========

Each mutant's own command, on the mutated netlist of the seed 3 run and
the new testbench, gave the lines below.

.. code-block:: text

   mutant 14, +test=order +seed=3 +eclk_offset_ps=40
   ERROR 5840.136 ns: destination 1 source 1: got 39416553ee642f, expected serial 524 ...
   mutant 24, +test=limits +seed=5 +eclk_offset_ps=7
   ERROR 15181.847 ns: source 2 alone has 259 granted to stalled destination 0 at limit 256, expected 258
   mutant 97, clock gate check, +test=idle +seed=12 +eclk_offset_ps=-20
   GATE FAULT 3689.911 ns: hvx_tb.dut.g_stager[2].u_stager.u_head_gate.u_cell.u_gate_probe
       passes 52 edges for 32 vectors entering stager head 2

The kill counts of sign-off's mutant check (``--only
design,bench,coverage,mutants``, 4 threads) are given below. Runs
tb-seed1-6cbbb88, tb-seed2-6cbbb88 and tb-seed3-6cbbb88 used the testbench
of commit 6cbbb88. The seed 1 and seed 3 runs started from the working copy
just before one local variable of the limits run was renamed, which changes
nothing that runs.

=====  ===============================  ===============================
Seed   Before                           After
=====  ===============================  ===============================
1      28 of 30, 19 of 20               29 of 30, 20 of 20
       (signoff-9106a95)                (tb-seed1-6cbbb88)
2      29 of 30, 19 of 20               29 of 30, 19 of 20
       (testbench of 5b84055)           (tb-seed2-6cbbb88)
3      26 of 30, 18 of 20               28 of 30, 18 of 20
       (testbench of 5b84055)           (tb-seed3-6cbbb88)
=====  ===============================  ===============================

Sign-off's draw at seed 1 today differs from that of run signoff-9106a95.
The testbench of commit 9106a95 gives 29 of 30 and 20 of 20 on it as well,
so the new cases gain nothing there. At seed 2 both testbenches keep
mutants 7 and 107 alive. At seed 3 the survivors are mutants 4, 5, 96 and
97, all on clock gating alone, and the clock gate check catches each of
them on the mutated netlist. The seed 1 survivor (the write root gate of
destination 1 held open by its reset term) was not run through the clock
gate check.

The twelve runs take 7.2 s in sequence on one thread, against 5.0 s with
the testbench of commit 9106a95, within the 40 s of sign-off. ``make
gate-check`` passes (252 gates, 4 stager heads counted) and ``make
gate-check-bad`` fails both cases as expected. ``make power-ratio`` on the
layout of run signoff-9106a95 gives 9.8% (idle 1.842 mW over 18.731 mW),
with ``tclk`` at 0 MHz in both windows and the windows unchanged, and
``make power-ratio-bad`` fails all three cases. The committed power report
was not renewed. ``make scan-shift`` and ``make xcheck-final`` use their own
benches and were not run. ``make ci`` was not run as a whole.
