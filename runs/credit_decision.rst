..
   ============================================================================
   credit_decision.rst  Stager credit decision and the new layouts
   ============================================================================

=======================================================
Stager Credit Decision and the Layouts of Every Release
=======================================================

The ingress stager returned a credit at its limit after a vector sent
without a credit had been admitted in the cycle after a grant, and the
vector that the pipe then sent on that credit met a full FIFO and was
dropped. ``credit_held`` took in such a vector only at the edge that ended
its cycle in the input register, so the credit decision of that cycle
stood one below H (Siquijor-HVX Interface, section 3). The decision now
compares ``credit_held`` plus that vector with ``ING_LIMIT[s]`` (commit
7e5096f). Every release carries the stager, so every release was
synthesized and laid out again and signed off in run signoff-a19b36c.

1 Test
======

The testbench's ``credit_return`` run now follows one source at a full
stager cycle by cycle from the ports (commit 443969e). It rebuilds H from
the credits shown and not taken, the input register and the vectors
between the input register and their grant, which the egress port shows a
fixed number of cycles later, and checks ``in<s>_credit`` against H in
every cycle, the delivery of every vector sent on a credit and the bits of
``OVERFLOW``. The pipe sends one vector without a credit at offsets 1 to
12 after a paid send, at destination limits 1 and 2, so that one stray
falls in the cycle of a grant.

In run credit-bench-before (sign-off's lock, design and bench checks on
commit 443969e's bench with the stager of commit fe6f619) 1 of the 12
bench runs failed on release 1.0's RTL and on release 1.3's
(``credit_return``), with the lines below. In run credit-bench-after, on
commit 443969e itself, all 12 pass on releases 1.0, 1.1, 1.3, 2.0, 2.1,
3.0 and 4.0, coverage stays at 100% of lines and branches, and sign-off's
mutant draw catches 28 of 30 (19 of 20 on control), as before.

.. code-block:: text

   ERROR 8284.814 ns: in1_credit is 1 in iclk cycle 8801, with H at 32 in the cycle before and ING_LIMIT at 32
   ERROR 8287.637 ns: vector 279e3ce8252dac of source 1 on a credit meets a full stager in iclk cycle 8803
   ERROR 8326.730 ns: register 0021 reads 00000002, expected 00000000
   BENCH FAIL: credit_return, 8 errors

2 Passes
========

Each pass below ran ``make signoff`` or one release's part of it in a
fresh clone with an empty build folder, or continued one from a copy of
an earlier pass's build, where a stage's inputs had not changed. The
figures are sign-off's at SS unless the flow's own are named.

The passes are listed below with what each found and what the next one
changed. Every release's synthesized netlist changed with the stager, and
the synthesis of the other units with it, so every layout came out new.

==============  =======  ==========================================================  =============================================
Run             Commit   Found                                                       Changed for the next
==============  =======  ==========================================================  =============================================
credit-pass1    7e5096f  release 1.0 passes but the record; release 2.0 -5.0 ps at   release 1.3 laid out anew from its sources
                         SS; synthesis renamed most cells of the bridge and          (1199247)
                         register file, which release 1.3's metal-only edit names
credit-1.3      1199247  release 1.3's plan stops: 24 ``rclk`` flops without a       routed repair mends hold under its 3 ps
                         spare flop, since every bridge leaf holds a flop under      margin (73b2c90); release 1.3 then passes
                         15 ps of hold; sign-off reads -0.8 ps at FF in shift on     but the record, setup +18.6 ps
                         ``reg_rdata[27]`` where the router read +0.1 ps
credit-pass2    73b2c90  release 1.1's frozen check names the old counter cells;     release 1.1's cells and bounds (303e5b4);
                         release 2.0 -5.0 ps at SS (``out2_ready`` to                repair price 10 for release 2.0 (4180d57)
                         ``skid_word[25]``); release 2.1 -3.0 ps
credit-pass3    4180d57  releases 1.0, 1.1 and 2.0 pass but the record; release      release 1.2's spare flops and bounds
                         1.2's frozen check names the old spare flops; release 2.1   (2a90926, 762c263)
                         -3.2 ps at SS
credit-3.0-a    4180d57  release 3.0's plan stops: one ``eclk`` flop on a leaf at    one sink beyond a leaf's largest fanout in
                         its driver's largest fanout                                 every release's plan (3f34f4f)
credit-3.0-b    3f34f4f  release 3.0: 34 clock gate enable pins over the 320 ps      test trees repaired after the tree (caa29c7)
                         slew limit (353 ps)
credit-4.0-a    4180d57  release 4.0: ``scan_in[1]`` 370 ps over its one-period      two-period bound of the scan ports (caa29c7)
                         functional bound, shift hold repair having built 650 ps
credit-3.0-c    caa29c7  release 3.0's plan stops at 20.11 um: one site wins every   a site whose group reaches none of its cells
                         attempt and its groups pack 10 to 13 um away                is refused (ce2e213)
credit-4.0-b    caa29c7  release 4.0 passes sign-off; ``iclk`` insertion 334.2 ps    one more pad with every pad sized where a
                         at TT against 339 ps                                        clock stops below the middle (de02402)
credit-3.0-d    ce2e213  release 3.0 passes sign-off; egress 0 and 2 at 33.9 and     port register aim of 12 ps (de02402)
                         30.9 ps from their means
credit-v        de02402  release 4.0 passes every check; release 3.0 passes          planted cases of the word gate and insertion
                         sign-off, 3 ingress registers up to 20.75 um from their     bound checks follow the new layouts; release
                         pins; release 2.1 -5.0 ps at SS                             2.1's miss listed as open (a19b36c)
credit-2.0-aim  c914e2c  release 2.0 with the port register aim of 12 ps: setup      not kept; release 2.0's port register miss
                         -19.6 ps at SS on 139 endpoints, on the layout before the   stays open
                         spares
==============  =======  ==========================================================  =============================================

Release 2.0's repair price was weighed on pass credit-pass2's layout, in
scratch runs from commit 303e5b4, the settings given on the command line,
whose layouts were not kept. At its own price the routed repair took no
step on the ready paths (-7.4 ps by the router's extraction). In run
credit-2.0-price-10 the price of 10 at every stage ended the routed repair
at -1.7 ps, and sign-off read +1.8 ps at SS on the layout before the
spares. In run credit-2.0-price-30 a price of 30 left -18.6 ps, and in run
credit-2.0-clock-mean a tree-stage aim of the port registers at ``eclk``'s
mean instead of their interface's mean padded single registers 25 ps past
it and left -43.5 ps at global route; neither was kept. On release 2.1,
which has the price of 10 already, run credit-2.1-margin repaired pass
credit-pass3's routed layout with 15 ps kept in hand, at a price of 10 and
then 30, and took no step on the ready paths into merge 1 (+8.7 ps by the
router's extraction, where sign-off reads -3.0 ps), so release 2.1's miss
stands open in ``signoff/pending``.


3 Results
=========

Run signoff-a19b36c ran ``make signoff`` with ``--record`` from a clean
checkout of commit a19b36c with an empty build folder. The machine's disk
filled during release 1.2's and release 2.1's project checks, with the
earlier passes' build folders, and the run stopped after it had signed off
releases 1.0, 1.1, 1.2, 2.0 and 2.1. The build folders of the passes were
removed, and the rest ran in the run's own build folder at commit c914e2c,
which sets release 3.0's port registers at their pins' height (CI had
failed on its port reach at placement): release 1.2's project checks,
release 1.3 and 4.0 with ``--record``, release 2.1's project checks, and
release 3.0 with ``--record``. Release 1.3's final DEF is byte for byte
that of pass credit-1.3, and release 2.1's that of credit-v, from which
their views were written. The figures are given below against those of
the earlier layouts (run signoff-169d3cf, whose layouts of releases 1.0
to 3.0 are those of runs signoff-dd6d21a and signoff-4027733).

=======  ==============  ======================  ======================  ===============  ===============
Release  Sign-off        Setup SS, before and    Hold FF, before and     Idle ratio       Project checks
                         after                   after                   after
=======  ==============  ======================  ======================  ===============  ===============
1.0      PASS (28)       +71.4 / +56.0 ps        +6.9 / +11.9 ps         10.1%            pass
1.1      PASS (29)       +40.8 / +17.8 ps        +6.9 / +11.9 ps         10.1%            pass
1.2      PASS (29)       +40.8 / +17.8 ps        +6.9 / +11.9 ps         10.2%            pass
1.3      PASS (28)       +40.7 / +18.6 ps        +6.7 / +10.8 ps         10.2%            pass
2.0      PASS (28)       +7.0 / +1.8 ps          +9.9 / +9.9 ps          12.6%            port registers
                                                                                          30.4 ps
2.1      OPEN (27)       +6.6 / -5.0 ps          +9.7 / +9.9 ps          10.3%            port registers
                                                                                          30.3 ps, iclk
                                                                                          insertion
                                                                                          331.7 ps
3.0      PASS (28)       +74.0 / +54.7 ps        +8.7 / +8.5 ps          9.7%             pass
4.0      PASS (28)       +16.5 / +40.6 ps        +8.6 / +9.4 ps          9.8%             pass
=======  ==============  ======================  ======================  ===============  ===============

The views of releases 1.3, 2.0 and 2.1 were written from the new layouts
(``make metal-handoff``, ``fast-handoff``, ``idle-handoff``). Each passes
its layout and constraints checks, and the timing check fails as before on
pessimistic arcs: 3, 200 and 135 of the 1,094 port checks at SS differ by
more than 5 ps, worst ``reg_write`` hold -15.6 ps, ``in3_vector[32]`` hold
-8.7 ps and ``reg_addr[12]`` hold -13.4 ps.


4 Not run
=========

The runs with ``--release`` were not made on the new layouts, nor the
views of releases 1.0 to 1.2, 3.0 and 4.0 and the abstract comparisons of
releases 2.0 to 4.0 against release 1.3's new abstract. CI ran at commit
c914e2c, as given in the README. No further attempt was made on release
2.1's setup, port registers or ``iclk`` insertion, or on release 2.0's port
registers beyond the aim above. The comment in release 1.3's RTL patch that
says spare flops hold the ``no_credit`` flags describes the metal-only
layouts and was left, since a change to it rebuilds every release from
release 1.3's sources.

