..
   ============================================================================
   bank_pin_access.rst  Bank pin access and the last insertion pad
   ============================================================================

==========================================
Bank pin access and the last insertion pad
==========================================


1 Cause
=======

The trim of the last insertion pad (record "Trim of the last insertion
pad") met 350 ps at the tree stage, but the router left 9 markers at three
M4 pins of bank 1. The trim was run again from synthesis on, on the sources
of commit 8631365 without its floorplan change, with 8 threads (run
trim-rerun). It gave the same tree figures and the same 9 markers.
Three of them are quoted below from the router's report.

.. code-block:: text

   violation type: Short
   	srcs: net:_2425_ net:VDD
   	bbox = (96.0240, 115.3920) - (96.0600, 115.4160) on Layer M4
   violation type: Metal Spacing
   	srcs: net:_2425_ inst:g_dest\[0\].u_queue.g_bank\[1\].u_ram.u_macro
   	bbox = (96.0600, 115.3920) - (96.0760, 115.4160) on Layer M4
   violation type: Lef58SpacingEndOfLine
   	srcs: net:_2425_ inst:g_dest\[0\].u_queue.g_bank\[1\].u_ram.u_macro
   	bbox = (96.0600, 115.3520) - (96.0760, 115.4560) on Layer M4

The three pins are ``rdata_out[24]`` of bank 1 of destinations 0 and 1 and
``wmask_in[22]`` of bank 1 of destination 0. Each signal pin of the bank
macro is a 24 nm square on M4 at the pin edge, 144 nm apart. The macro's
M4 supply stripes run across it from 48 nm inside that edge, 96 nm tall at
a pitch of 384 nm, so many pins lie in the row of a stripe with 24 nm of
gap to its end. Both faulty pins lie wholly in the row of a VDD stripe.

The floorplan sets each bank in x so that its pin column lies midway
between two M5 tracks. One of them runs over the halo, the other 36 nm
inside the macro. A via from the inner track lands on M4 with an enclosure
that crosses the gap and laps the stripe's end. At each of the three pins
the router had dropped just such a via, whose M4 ran from the pin to 84 nm
inside the macro. That gives the short to VDD, the spacing fault against
the stripe and the end-of-line fault against the macro's M4 obstruction,
which starts at 100 nm.

The wires of every connected bank pin were counted by the way they reach
the pin. The counts are given below.

+-----------------------------------+--------------+-------------+
| Access at the pin                 | rows-a4adc7e | trim-rerun  |
+===================================+==============+=============+
| Along M4 only                     | 828          | 826         |
+-----------------------------------+--------------+-------------+
| Via from the track over the halo  | 836          | 835         |
+-----------------------------------+--------------+-------------+
| Via from the track over the macro | 0            | 3           |
+-----------------------------------+--------------+-------------+

The router reaches a pin from the inner track only rarely, and which pins
it picks depends on the whole netlist. The pads themselves lie far from
the banks, and only changed that choice. The hazard is the same for both
orientations, mirrored for bank 0 at MY. The halo keeps cells 2 um from
the pin edge, and the macro grid's M5 straps start 1.5 um inside the macro,
so neither reaches the faulty shapes.


2 Fix
=====

The floorplan now puts a routing obstruction on M5 over the inner track of
each bank, one track wide and the macro's full height. The router keeps the
two ways of reaching a pin that rows-a4adc7e used alone. The last pad of
each clock is sized as in the trim, among nine RVT buffers from BUFx2 to
BUFx12f, and the size that leaves the mean nearest 350 ps at TT is kept.
This replaces the take-back of a whole pad. The flow ran from the
floorplan on, with 8 threads (run trim-8631365). The tree stage reported
the lines below.

.. code-block:: text

   clock       before     after   pads  last pad
   iclk         266.9     349.6      4  BUFx2_ASAP7_75t_R
   eclk         282.6     349.8      3  BUFx8_ASAP7_75t_R

The detailed router ended with 0 markers and no wiring faults. The
floorplan report is the same as that of rows-a4adc7e, and no wire reaches
a bank pin from the inner track.


3 Result
========

The sign-off subset (slack, electrical, clocks, routing, placement, grid and
macros) passed on trim-8631365, with a scratch copy of the configuration
that points at the run's netlist, DEF and GDS. The project's measurement
then ran on sign-off's extraction. Both runs are compared below.

+--------------------------------------+-----------------+-----------------+
| Figure                               | rows-a4adc7e    | trim-8631365    |
+======================================+=================+=================+
| iclk insertion, tree stage, TT (ps)  | 355.3           | 349.6           |
+--------------------------------------+-----------------+-----------------+
| eclk insertion, tree stage, TT (ps)  | 350.5           | 349.8           |
+--------------------------------------+-----------------+-----------------+
| iclk insertion, routed, TT (ps)      | 358.2           | 353.1           |
+--------------------------------------+-----------------+-----------------+
| eclk insertion, routed, TT (ps)      | 350.3           | 349.0           |
+--------------------------------------+-----------------+-----------------+
| iclk skew, worst corner (ps)         | 31.9            | 31.9            |
+--------------------------------------+-----------------+-----------------+
| eclk skew, worst corner (ps)         | 48.0            | 49.7            |
+--------------------------------------+-----------------+-----------------+
| Router markers                       | 0               | 0               |
+--------------------------------------+-----------------+-----------------+
| Setup WNS, func SS (ps)              | +8.2            | +71.2           |
+--------------------------------------+-----------------+-----------------+
| Hold WNS, all modes and corners (ps) | +7.9            | +6.7            |
+--------------------------------------+-----------------+-----------------+
| Hold buffer area share               | 5.47 %          | 5.25 %          |
+--------------------------------------+-----------------+-----------------+
| Standard-cell area (um2)             | 7,311.5         | 7,296.1         |
+--------------------------------------+-----------------+-----------------+

Setup and hold are met at SS, TT and FF in both modes. The least hold slack
is +6.7 ps, on a path of the register bridge in shift mode at SS. The path
from ``scan_in[14]`` that set the setup figure of rows-a4adc7e no longer
sets it, and the worst setup path at SS now runs from ``out1_ready``. Every
target of the project's measurement passed. The figures of the paths that
touch the bank macros are estimates, since the macro's timing views are
typical only.


4 Decision
==========

The change is kept. The insertion of iclk at TT falls from 358.2 ps to
353.1 ps, 3.1 ps over 350 ps, and eclk reads 349.0 ps. The routed insertion
of iclk comes 3.5 ps above the tree stage's, against 2.9 ps before.


5 Not checked
=============

The full sign-off run was not made on trim-8631365. Its lock, bench,
equivalence, antenna, power, IR drop, DRC and LVS items were not run.
The build that sign-off passed before, rows-a4adc7e, was left as it was.
