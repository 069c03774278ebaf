..
   ============================================================================
   handoff_sdc.rst  Self-contained constraints of both modes for integration
   ============================================================================

==================================
Hand-off constraints of both modes
==================================


1 Cause
=======

The flow's constraints of the exchanger read the sign-off command's arrival
script from its install path and compute every port delay's reference in a
live timing session. A chip's timing tools can read neither. The port
budgets count from the mean clock arrival at the registers of their clock,
and the arrival script names the register nearest that mean in each session
of one corner. That register differs by corner, as the sign-off sessions of
run signoff-3a778df show.

+----------+--------+-----------------------------------------------------+-------------------+
| Clock    | Corner | Register nearest the mean                           | Mean arrival (ps) |
+==========+========+=====================================================+===================+
| ``iclk`` | SS     | ``g_stager[3].u_stager.g_entry[10].data[51]``       | 493.6             |
+----------+--------+-----------------------------------------------------+-------------------+
| ``iclk`` | FF     | ``g_stager[1].u_stager.g_entry[5].data[42]``        | 257.9             |
+----------+--------+-----------------------------------------------------+-------------------+
| ``eclk`` | SS     | ``g_dest[0].u_merge.output_word[55]``               | 482.8             |
+----------+--------+-----------------------------------------------------+-------------------+
| ``eclk`` | FF     | ``g_dest[2].u_merge.g_bank[1].g_entry[0].data[23]`` | 259.2             |
+----------+--------+-----------------------------------------------------+-------------------+
| ``tclk`` | SS     | ``g_stager[2].u_stager.g_entry[22].data[45]``       | 438.6             |
+----------+--------+-----------------------------------------------------+-------------------+
| ``tclk`` | FF     | ``g_stager[1].u_stager.g_entry[8].data[43]``        | 234.4             |
+----------+--------+-----------------------------------------------------+-------------------+

One register for all corners, the one that the arrival script picks in a
session of SS, TT and FF together, was tried first. It left the functional
setup figure at SS 3.1 ps short of sign-off's, on the path from
``out1_ready`` to the skid gate of destination 1. That register and the one
of the SS session both lie near the mean, which the arrival script takes
midway between the early and the late arrival, but their late arrivals
differ by 3.1 ps, and the input delay of a setup path counts from the late
one.

Sign-off's timing also reads its own copy of the sequential libraries, in
which one conditional arc of each clock gate is made plain. With the kit's
copy, the rising edge of ``tclk`` stops at the clock gates in shift. The
mean ``tclk`` arrival at SS then reads 442.6 ps in place of 438.6 ps, and
another register is named.


2 Fix
=====

``make handoff-sdc`` writes ``hvx_func.sdc`` and ``hvx_shift.sdc`` into the
hand-off folder with ``scripts/handoff_sdc.tcl``. The script first runs one
openroad session of each corner and one of all three corners, each on the
routed DEF with sign-off's extraction and sign-off's libraries. Each
session reads the flow's constraints as sign-off does and notes the
registers that the arrival script named, the mean arrivals and the
conditions of the constraints. The write step then copies the flow's
constraints with their comments and reasons, inlines the common file, drops
the arrival script and the variables, and puts named pins and figures in
place of what the session computed. A command it cannot resolve stops it.
The layout must be the one listed in the sign-off report, or the target
fails.

Each interface keeps its budget as a figure (425, 470 and 1600 ps) with
``-reference_pin`` and a comment that gives the mean arrival at each
corner. The register is chosen from a table by the variable
``hvx_corner``, which a session of one corner sets before it reads the
file. Without it, the file takes the register of all three corners. The
scan ports in shift count from the ``tclk`` edge at its port, and their
comment says so.

The global derates of 5% early and late are left to the chip's own timing
setup, and the files list them in a comment. The 10% derate of the bank
macro, whose timing view is typical only, stays in the files with its
reason, since it follows from the macro's view.

``make handoff-sdc-check`` times each file in OpenSTA, one corner a
session, on the routed netlist with sign-off's extraction and libraries,
and applies the global derates. The worst setup and hold must come within
1 ps of sign-off's figures at SS and FF in both modes. The constraints as
the timer then holds them, written in sign-off's form, must also match the
constraints that sign-off recorded for the same mode and corner line for
line. ``make handoff-sdc-check-bad`` plants 500 ps in place of 470 ps on
the maximum input delay of ``out*_ready`` in a copy of the functional file
and must see the check fail. It also hands the layout check a file that
sign-off never timed, which must fail too.


3 Result
========

The files were written from run signoff-3a778df (DEF sha256 43d46d847cf1)
in a scratch build folder, with two threads a session. The eight sessions
took about nine minutes. The check reported the lines below.

.. code-block:: text

   Figure              Sign-off (ps)  Hand-off (ps)   Apart (ps)
   PASS  setup func SS             +71.190        +71.190       +0.000
   PASS  hold func SS              +22.518        +22.518       +0.000
   PASS  setup func FF            +256.811       +256.811       +0.000
   PASS  hold func FF               +6.938         +6.938       +0.000
   PASS  setup shift SS           +826.362       +826.362       +0.000
   PASS  hold shift SS              +6.725         +6.725       +0.000
   PASS  setup shift FF           +888.163       +888.163       +0.000
   PASS  hold shift FF              +6.938         +6.938       +0.000
   PASS  constraints func SS  as sign-off's session held them
   PASS  constraints func FF  as sign-off's session held them
   PASS  constraints shift SS as sign-off's session held them
   PASS  constraints shift FF as sign-off's session held them
   HANDOFF SDC PASS: 8 figures within 1 ps of sign-off, 4 constraint sets as it held them

The planted port delay failed as it should, and so did the layout check
on a file that sign-off never timed.

.. code-block:: text

   FAIL  setup func SS             +71.190        +41.190      -30.000
   PASS  hold func SS              +22.518        +22.518       +0.000
   FAIL  setup func FF            +256.811       +226.811      -30.000
   PASS  hold func FF               +6.938         +6.938       +0.000
   FAIL  constraints func SS  line 264: 'set_input_delay 0.470000 ... -min ...
   FAIL  constraints func FF  line 264: 'set_input_delay 0.470000 ... -min ...
   HANDOFF SDC FAIL: 4 of 6 figures and constraint sets stand apart from sign-off
   handoff-sdc-check-bad: failure seen as expected

The table below sets the register of all corners (the first attempt, and
what a session without ``hvx_corner`` gets) against the register of each
corner.

+--------------------+-----------+---------------+----------------+
| Figure (ps)        | Sign-off  | All corners   | Each corner    |
+====================+===========+===============+================+
| Setup, func, SS    | +71.190   | +68.110       | +71.190        |
+--------------------+-----------+---------------+----------------+
| Hold, func, SS     | +22.518   | +22.518       | +22.518        |
+--------------------+-----------+---------------+----------------+
| Setup, func, FF    | +256.811  | +256.737      | +256.811       |
+--------------------+-----------+---------------+----------------+
| Hold, func, FF     | +6.938    | +6.938        | +6.938         |
+--------------------+-----------+---------------+----------------+
| Setup, shift, SS   | +826.362  | +826.362      | +826.362       |
+--------------------+-----------+---------------+----------------+
| Hold, shift, SS    | +6.725    | +6.725        | +6.725         |
+--------------------+-----------+---------------+----------------+
| Setup, shift, FF   | +888.163  | +888.163      | +888.163       |
+--------------------+-----------+---------------+----------------+
| Hold, shift, FF    | +6.938    | +6.938        | +6.938         |
+--------------------+-----------+---------------+----------------+
| Constraint sets    |           | 0 of 4 match  | 4 of 4 match   |
+--------------------+-----------+---------------+----------------+

The check was also run once at TT, outside its target. The four TT
figures matched sign-off's to the 0.001 ps that the report gives, and both
TT constraint sets matched. With the kit's own sequential libraries in place of sign-off's
copy, the hold figure of shift at FF read +7.723 ps, 0.8 ps from
sign-off's, and the other seven figures were unchanged.


4 Not checked
=============

The check compares the worst setup and hold and the constraints as read.
It does not compare the slack of each endpoint. Pulse width, minimum
period and the limits of slew, capacitance and fanout were not compared.
The figures of paths through the bank macros are estimates, since the
macro's timing view is typical only.

The files hold Tcl beyond plain SDC (a table, a condition and a variable
for the corner), and use ``-reference_pin`` and ``-ignore_clock_latency``
of SDC 2.1. A reader that takes plain SDC commands only was not tried, and
only OpenSTA read the files. The reference pins name registers of this
layout, so the files must be written again after any change to it. The
register of all corners depends on differences of hundredths of a
picosecond, and a session that read the netlist in place of the DEF named
another one.

The chip must apply the global derates itself and read the sequential
libraries with the same change to the clock gates as sign-off, or shift
mode is timed with other clock arrivals. The drive and load of the block's
ports stay those of the block's own sign-off.
