..
   ============================================================================
   clock_skew_analysis.rst  Sign-off's skew figure and skew by pin pair
   ============================================================================

===========================================
Sign-off's skew figure and skew by pin pair
===========================================


1 Runs
======

Sign-off's figure ``clock_skew_ns`` reads 106 ps in run signoff-3a778df,
against the skew target of 80 ps within ``iclk`` and within ``eclk``, while
the project's clock measurement reads 31.9 ps for ``iclk`` and 49.7 ps for
``eclk``. The figure was traced to its pair of clock pins, and the skew
within each pipe clock was measured by several definitions, with and
without the bank macro clock pins.

The measurement is ``make -j3 measure-skew-table`` on the routed layout of
run signoff-3a778df (commit 8631365), with sign-off's extraction of that
run for each corner. It runs one OpenROAD session for each mode and corner
(func and shift at SS, TT and FF), with one thread and one corner's
libraries. Each session reads the layout, the extraction and the
constraints of its mode, and records the early and late arrival of the
clocking edge at every clock pin of a flop, a lockup latch and a bank
macro, with the 5% derates of the constraints and again without derates.
It also records the clock tree above the sinks and the worst paths into
and out of the macros. Sign-off's own session records of the same run were
read for comparison.

The kit's clock gate passes no rising edge in the timer where its enable or
test input is held at 1 (``signoff help closing``), which in shift mode
leaves every gated register unclocked. The sessions therefore read copies
of the register libraries with that arc condition lifted, as sign-off does.


2 Sign-off's figure
===================

The sign-off figure is the largest spread of clock latency over the
registers of one clock, taken over every clock, mode and corner. The latency
at each register is the mean of its early and late arrival with the
derates set (``signoff help timing``, mean clock arrival), at the edge that
clocks the register. Macro clock pins are left out and lockup latches
count (``signoff help levels``). Taken this way, the sessions give
sign-off's latency at each of the 11,985 registers of every mode and corner
to within 0.001 ps, and the figure exactly, as the report line shows.

.. code-block:: text

   INFO  signoff_definition           106.0 ps, shift SS tclk, g_dest[1].u_queue.read_pointer[0][3]$_SDFFE_PP0P_/CLK to scan_lockup_14_85/CLK, linked no

The 106 ps are therefore not a skew within ``iclk`` or ``eclk``. They lie
within ``tclk`` in shift mode at SS, where one clock runs through all three
trees. The earliest pin is the read-pointer register of bank 0 of
destination 1, on the ``eclk`` branch, at 398.5 ps. The latest is the
lockup latch ``scan_lockup_14_85`` of chain 14, on the ``rclk`` branch that
is padded in shift mode, at 504.5 ps. No timing path joins the two. The
latch opens on the falling edge, so its latency is that of the falling
edge, which in an exploratory session on the same inputs reached it 41 ps
after the rising edge. The derates play no part, since the mean of early
and late cancels them. The parts of the figure are listed below from the
shift SS session.

======================================================  ========
Spread of ``tclk`` in shift mode at SS                  Skew
======================================================  ========
Flops only, mean of early and late with derates         78.2 ps
Flops and lockup latches, as sign-off (figure)          106.0 ps
Flops and lockup latches, late arrival, no derates      107.6 ps
======================================================  ========

Within the pipe clocks, sign-off's definition reads 28.7 ps for ``iclk`` and
64.4 ps for ``eclk`` at SS. The ``eclk`` figure includes the lockup latch
``scan_lockup_9_202`` at its falling edge; over the flops alone it reads
45.0 ps.


3 Skew within each pipe clock
=============================

Three definitions are compared. The first is the target's own, the spread
of the late arrival without derates. The second is sign-off's mean of early
and late with the 5% derates. The third is the skew that timing gives the
worst pair with the derates: the late arrival of one pin less the early
arrival of the other, less the common-path credit at their last common
driver. The pessimistic bound without that credit reads 111.7 to 125.5 ps
at SS and is in the report only. The figures are given below in ps.

=========  ==================  ==================  =====  =====  =====
Clock      Sinks               Definition          SS     TT     FF
=========  ==================  ==================  =====  =====  =====
``iclk``   flops               late, no derates     31.9   22.9   22.3
``iclk``   flops               mean, derates        28.7   23.1   22.5
``iclk``   flops               pair, derates        77.3   53.5   43.9
``iclk``   flops and macros    late, no derates     45.1   33.0   28.8
``iclk``   flops and macros    mean, derates        42.0   31.3   27.4
``iclk``   flops and macros    pair, derates        91.1   64.1   50.8
``eclk``   flops               late, no derates     49.8   40.5   35.8
``eclk``   flops               mean, derates        45.0   37.2   33.4
``eclk``   flops               pair, derates        85.7   66.6   55.7
``eclk``   flops and macros    late, no derates     49.8   40.5   35.8
``eclk``   flops and macros    mean, derates        45.0   37.2   33.4
``eclk``   flops and macros    pair, derates        85.7   66.6   55.7
=========  ==================  ==================  =====  =====  =====

By the target's definition both clocks stay within 80 ps at every corner,
with the macros or without. The ``eclk`` flops read 49.8 ps here against
49.7 ps in the clock measurement, which reads the kit's libraries as they
are. With the derates and common-path credit, two figures pass 80 ps at SS.
For ``eclk`` the pair is two prefetch registers of destinations 1 and 3
(``g_entry[1].data[58]`` and ``data[60]``), whose last common driver is the
root buffer after the clock mux. For ``iclk`` with macros it is the input
valid register of ingress pipe 0 against the ``wclk`` pin of bank 0 of
destination 0. The bound without credit is set by the same two pairs, and
no timing path joins either of them.


4 Bank macro clock pins
=======================

Each macro clock pin sits behind a leaf clock gate of its own. The
arrivals of the macro pins against the flops of their clock are listed
below, as late arrivals without derates in ps.

======  =========  ============  =========  ============  ================
Corner  Clock      Flops         Flop mean  Macro pins    Against the mean
======  =========  ============  =========  ============  ================
SS      ``iclk``   490.8-522.7   510.2      510.7-535.9   +0.5 to +25.8
SS      ``eclk``   465.2-514.9   497.3      486.6-510.8   -10.8 to +13.4
TT      ``iclk``   340.3-363.2   353.6      352.7-373.3   -0.9 to +19.7
TT      ``eclk``   324.4-364.9   349.2      338.0-357.4   -11.2 to +8.2
FF      ``iclk``   253.2-275.5   265.5      263.4-282.0   -2.1 to +16.4
FF      ``eclk``   245.1-281.0   266.3      254.5-271.2   -11.8 to +4.9
======  =========  ============  =========  ============  ================

The ``rclk`` pins lie inside the spread of the ``eclk`` flops. The ``wclk``
pins come after the ``iclk`` flops' mean, the latest one (bank 0 of
destination 0) 13.2 ps after the latest flop at SS. That one pin widens the
``iclk`` spread from 31.9 to 45.1 ps.

The read data leaves the macro 218 ps after ``rclk`` (typical-only model,
240 ps with its 10% derate), so the read side is where a late macro clock
costs setup. The worst paths at the macro pins are listed below with the
derates of the constraints. Skew is the capture less the launch clock
arrival without derates. Every figure rests on the typical-only macro model
and is an estimate.

======  ============================  =====  ==========  ========
Corner  Path                          Check  Slack       Skew
======  ============================  =====  ==========  ========
SS      read data to merge register   setup  +117.1 ps   -20.1 ps
SS      write data to ``wclk`` pin    setup  +423.4 ps   +29.2 ps
SS      write data to ``wclk`` pin    hold   +110.0 ps   +7.4 ps
SS      read address to ``rclk`` pin  hold   +97.2 ps    +4.0 ps
FF      read data to merge register   setup  +382.8 ps   -14.7 ps
FF      write data to ``wclk`` pin    hold   +23.6 ps    +6.5 ps
FF      read address to ``rclk`` pin  hold   +16.5 ps    +2.9 ps
FF      read data to prefetch entry   hold   +145.5 ps   +16.0 ps
======  ============================  =====  ==========  ========

A late ``wclk`` pin gives the write paths setup margin and takes hold
margin, which the hold cells at the macro inputs restore. Moving each
``wclk`` pin to the flops' mean (up to 25.8 ps earlier at SS and 16.4 ps
at FF) would bring the ``iclk`` spread with macros to that of the flops,
and would take as much from the hold slack of that pin's write paths, whose
worst is +23.6 ps at FF. No change was made to the layout.


5 What was not checked
======================

OpenSTA's ``report_clock_skew`` in the installed version fails with
``-clocks`` and, without it, names clock gate pins as sinks and gives the
same skew with and without derates, so it was not used. The common-path
figure is computed from the recorded tree instead. Its credit at the root
buffer of ``eclk`` at SS (35.9 ps) equals the clock reconvergence
pessimism that the timer reports on the worst read path, and the search
over pairs was checked against a search over every pair on small trees.
The common-path figure takes every pair of sinks, joined by a timing path
or not, so it bounds the skew that a path sees. Whether a path joins the
pair was looked up for the other definitions only.

Without derates, the early and late arrivals at one pin still differ by
about 5% (442.2 and 465.2 ps at the read-pointer register above, at SS).
Both sign-off's mean and the common-path figure include that difference.
Its cause in the timer was not analysed. The 41 ps between the rising and
the falling edge at the lockup latch come from an exploratory session that
the make target does not repeat.
