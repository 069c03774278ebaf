..
   ============================================================================
   integration.rst  Notes for integrating the exchanger into the chip
   ============================================================================

===============================
Siquijor-HVX Integration Notes
===============================


1 Hand-off views
================

The block is delivered as one hard macro, ``hvx``, built by ``make handoff``
from the frozen RTL. The views are listed below. Ports and registers are
specified in the Siquijor-HVX Interface, and the floorplan and clocking in
the Siquijor-HVX Specification, sections 2 and 8.

==========================  =================================================
View                        Contents
==========================  =================================================
``hvx_final.gds``           layout with pin shapes on the drawn metal layers
``hvx.lef``                 abstract, 113.184 um by 146.610 um
``hvx_slow.lib``            timing view at SS, 0.63 V, 100 C
``hvx_typical.lib``         timing view at TT
``hvx_fast.lib``            timing view at FF
``hvx_slow.spef`` and       parasitics of the routed block, one file a corner
others
``hvx_final.v``             routed netlist with scan chains
``hvx_func.sdc``,           constraints of the functional and the shift
``hvx_shift.sdc``,          mode, which both read the common file
``hvx_common.sdc``
==========================  =================================================

Each timing view was written in a session with one corner loaded, from
constraints without a driving cell on the inputs, so that the view's arcs
carry no driver of the block's own. The chip gives its own drivers.

Paths through the eight register-file macros rest on the macro's typical
view, derated by 10% at every corner. Figures that depend on them are
estimates until a characterised macro replaces the kit's stand-in.


2 Placement and pins
====================

Ingress pipes connect on the west edge, egress pipes on the east edge, and
the register port, ``rclk``, ``rrst_n``, ``tclk``, ``test_mode``,
``scan_en`` and the scan ports on the south edge. Pins of pipe 0 stand at
the north end of their edge. Signal pins are on M4 on the west and east
edges and on M5 on the south edge. Signals route inside the block on M2 to
M7, so the chip may route over it only on M8 and M9 where its own grid
allows.

The supplies VDD and VSS are pins on the M9 straps of the block's mesh
(1.6 um wide at a pitch of 10.8 um). The chip's M9 grid must meet these
straps. The block's static drop at its workload is 1.46% on VSS and 1.10%
on VDD in run signoff-3a778df, so the chip's own drop above the block must
stay within the remaining 1.5% of the 3% budget.


3 Clocks and resets
===================

``iclk`` and ``eclk`` enter at the west and east edges, and their trees
inside the block have an insertion delay of 353.1 ps and 349.0 ps at TT.
The two clocks must come from one PLL and arrive within 40 ps of each other
at the pins, since every path between them is timed as a related-clock
path with 70 ps of setup and 48 ps of hold uncertainty. ``rclk`` is
asynchronous. ``tclk`` is used only in shift mode, with ``test_mode`` and
``scan_en`` both at 1. In functional mode both must be held at 0.

The resets are asynchronous at the pins and synchronised inside. Their
minimum lengths are 32 ``iclk`` cycles for ``irst_n``, 8 ``eclk`` cycles
for ``erst_n`` and 4 ``rclk`` cycles for ``rrst_n``. The register port's
requester should be reset with ``rrst_n``, because a request held high
through that reset is taken as a new access after it.


4 Scan
======

The block has sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, of 748 or
749 flops each, clocked by ``tclk``. Each chain inverts once per flop, so
its output is the input delayed by the chain length, inverted when the
length is odd. Chains 9 and 14 each hold one lockup latch where they cross
from one clock domain to the next. The scan ports are timed against
``tclk`` at the pins with 3.0 ns of delay outside.
