..
   ============================================================================
   design_review.rst  Findings of the plan's design review
   ============================================================================

==========================
Siquijor-HVX Design Review
==========================


1 Review
========

The plan of Siquijor-HVX was reviewed against the requirements before any
design work. Each finding was shown with a concrete failing case, worked
through the plan step by step, and the plan was then fixed. Findings R10 and
R11 come from a second reading of the plan. Finding R12 comes from the global
route of the first floorplan, and its fix changes the floorplan of the plan.
Findings R13 to R20 come from a review of release 1.1, the clear-on-read
counters, worked through the requirements, the specification and the change
before its RTL patch was written. Findings R21 to R32 come from a review of
release 1.3, the credit-violation flags, worked through the requirements,
the specification, the RTL patch and the spare cell mapping before the
first sign-off run of the final mapping. That review found the flag
clocks, the meetings of set, clear and drop, each reset alone, a
test-mode capture, the read path's function and every tapped net as the
specification gives them, and a truth-table check of each gate network of
the mapping against the RTL found no mismatch. Release 1.3 is laid out
from its own sources (Siquijor-HVX Specification, section 14.5), and the
covering checks of the mapping below ran with the metal-only ECO's rules,
which built release 1.3 up to commit 169d3cf. Findings R33 to R41 come
from a review of the plan of release 2.0, the 1.25 GHz grade (section 15),
worked through the requirements, the specification and the plan before
the grade's first synthesis, on timing sessions of release 1.3's database
with the grade's constraints. Findings G1 to G5 were given with the
grade's statement of work and are kept with their covering runs. Findings
R42 to R48 come from a review of the plan of release 2.1, the grade's idle
power (section 16), worked through the requirements, the specification,
the plan and its RTL patch before release 2.1's first synthesis, on timing
and power sessions of release 2.0's database. Findings H1 to H5 were given
with release 2.1's statement of work and are kept with their covering
runs.
Findings C1 to C4 were given with release 3.0's statement of work, the
compact derivative, and are kept with their covering runs. Findings C5 to
C10 come from a review of its plan (section 17), worked through the
requirements, the specification and the plan before release 3.0's first
layout, on sessions of release 1.3's databases of run signoff-4027733.
Findings S1 to S5 were given with release 4.0's statement of work, the
derivative on the 64-word register file, and are kept with their covering
checks. Findings S6 to S9 come from a review of its plan (section 18),
worked through the requirements, the specification, the plan and the bank
wrapper, on the trial's synthesized, placed and routed layouts. The trial
layout was built while the plan was written, so the review read its
reports, and the full pass followed the fixes. Section numbers refer to
the Siquijor-HVX Specification, which now holds every fix.

Each finding is covered by a testbench run, named as the testbench names it,
or by a check of the flow. The state of each is given in brackets, and the
Siquijor-HVX Specification, section 10.4, gives the figures of the runs.


2 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Destination limits at 256 and egress stalled. A bank shows 127 words
       while the 128th is still in the bank write register, so the 129th
       grant overwrites the oldest unread word and the destination
       deadlocks. Two single grants in a row to a bank at 127 reach the same
       fault at the default limits.
     - high
     - Occupancy counts a grant pointer that advances at the grant
       (section 5.3).
     - Testbench run bank_fill (passes). Both protocol models check that no
       bank write lands on an unread word (no error). The testbench has no
       assertion of its own on the banks.
   * - R2
     - A returned credit captured in a gated register is lost. With gating
       on, 64 isolated vectors from source 0 to destination 1 leave 64
       credits outstanding for good and the 65th blocks source 0. A gated
       ``in<p>_credit`` register stopped at 1 gives the pipe a credit every
       idle cycle.
     - high
     - Credits cross as issued counts sampled like pointers, and the credit
       registers and every crossing capture register are ungated (sections
       5.2 and 6).
     - Testbench run credit_return (passes). The seeded credit-pulse fault
       of the message model is caught.
   * - R3
     - The stagers were reset by ``erst_n``, which the ingress pipes do not
       see. Pipe 0 holds 28 credits, ``erst_n`` pulses and the stager
       returns 28 more. With egress stalled, 28 vectors sent on credits are
       dropped.
     - high
     - ``erst_n`` flushes the queues and the ``iclk`` state that depends on
       them, and keeps the stagers and their credit state (section 3.1).
     - Testbench runs egress_reset and resets, with ``erst_n`` alone in
       mid-traffic while the pipes hold credits (both pass).
   * - R4
     - A closed gate hides the synchronous reset from its flops. With the
       stagers idle and gated, ``erst_n`` leaves their sequence counters at
       37 while the merge restarts at 0, and destination 2 stops. From an
       all-ones start an unreset ingress limit lies above the stager's
       depth.
     - high
     - Each reset holds every clock gate of its domain open, because it is
       part of every gate's enable (sections 3.1 and 6).
     - Testbench run reset_states, from random traffic states with gating on
       (passes). The four-state reset check of the final netlist (passes in
       run signoff-d013c47). The sign-off testbench on the synthesized and
       the final netlist (passes in run signoff-d013c47).
   * - R5
     - In shift mode every root takes ``tclk``, so the crossings become
       paths within one clock whose skew is the difference between trees.
       An ``rclk`` tree of about 100 ps against an ``iclk`` tree of 350 ps
       leaves about -220 ps of hold on the bridge's request path.
     - medium
     - ``tclk`` is buffered from one point to the three muxes with matched
       delay, the ``rclk`` tree is padded in shift mode to the ``iclk``
       insertion, and hold in shift mode is repaired at every corner
       (section 2.3).
     - Sign-off timing in shift mode at every corner (passes in run
       signoff-d013c47, with release 1.0's hold at +1.6 ps worst, at SS).
       The scan shift simulation through every chain (passes on the final
       netlist in run signoff-d013c47).
   * - R6
     - Sign-off holds the registers of a port interface close to their mean
       arrival at every corner. Eight ungated valid and credit registers
       arriving 60 ps before 224 gated vector registers lie 58 ps from the
       mean, inside the skew target but outside that bar.
     - medium
     - The registers of each interface pass through the same cell sequence,
       with a budget of 25 ps around their mean (section 2.4).
     - The sign-off clocks check and the project's skew script, per
       interface and corner (both pass in run signoff-d013c47, with every
       port register of release 1.0 within 20.8 ps of its interface's
       mean).
   * - R7
     - A registered read enable loads the macro only at edge 6 and gives 9
       cycles, against the 8 planned.
     - low
     - The read address is the read pointer register and the enable is
       decoded from the captured write pointer, which keeps 8 cycles. A
       registered enable would give 9, still within 10 (section 4.3).
     - Testbench run latency (8 cycles).
   * - R8
     - Four macro bands of 8.36 + 20 + 8.36 um took 146.9 um of a core
       about 148 um tall.
     - low
     - The channel is sized from its cell area at about 60% local density
       (section 9.3). The bands were later replaced by the macro rows of
       R12, whose channels are as tall as one macro.
     - The CI floorplan check of utilization, keep-outs, pin sides and macro
       orientation (passes in run flow-ci-f29f605 on the column floorplan,
       and on the placed layout of run rows-a4adc7e).
   * - R9
     - The sign-off cell limit is 96,000, and the size check allows 1.5
       times that, against a planned 48,000. The planned size is now about
       29,400 cells (section 1).
     - recorded
     - No change. The limit is a ceiling against swings of synthesis
       settings. The planned size is held by the sizing rule (section 1)
       and the count reported at each synthesis. The targets that sign-off
       does not measure are measured by the project's own scripts and stay
       listed as pending until met.
     - The cell count reported at each synthesis (29,366 cells in run
       synth-f29f605).
   * - R10
     - The plan turned every macro by 90 degrees to lay its pin edge
       horizontal. ASAP7 is a FinFET process, whose devices keep one
       orientation, so a turned macro is illegal although its abstract
       declares the symmetry.
     - high
     - Unturned macros, bank 0 at MY and bank 1 at R0, with a vertical
       channel between them (section 8.2).
     - The CI floorplan check of macro orientation (passes in run
       flow-ci-f29f605, and on the placed layout of run rows-a4adc7e).
   * - R11
     - ``irst_n`` during a register read cleared the bridge's read-data
       register, so an acknowledge that still reached ``rclk`` returned 0
       as valid data. With an 8-cycle minimum (7.5 ns) the ``iclk`` side
       left reset before the fall of the dropped request (up to 9.88 ns)
       reached it, and ran the old access a second time.
     - high
     - The bridge's read-data register is not reset by ``irst_n``, and the
       ``irst_n`` minimum is 32 ``iclk`` cycles (section 3.2).
     - Testbench run registers, with ``irst_n`` and ``rrst_n`` overtaking an
       access at each offset, and run resets (both pass).
   * - R12
     - The column floorplan set the four bank-0 macros in one column
       between the spine and the channels, so the column walled off the
       data flow. The global route of that floorplan needed 2,326 nets over
       the bank-0 column, where only M5 to M7 pass over a macro and 2,062
       tracks exist. The nets were 561 crossbar outputs, 288 credit returns,
       about 260 clock leaves and 60 ties. Their detours took setup at SS
       from +36 ps at placement to -666 ps after global route, and 10% of
       the die stood above 115% routing demand.
     - high
     - The macros stand in two rows along the north and south core edges.
       Each destination's pair is bank 0 at MY, a channel and bank 1 at R0,
       and every channel opens into the core (sections 8.1 and 8.2).
     - Global route of the rows floorplan in run rows-a4adc7e (no overflow,
       and +54.4 ps of setup at SS after global route). The CI floorplan
       check of utilization, keep-outs, pin sides and macro orientation
       (passes on the placed layout of run rows-a4adc7e).
   * - R13
     - A counter read during ``erst_n`` was stated to leave the counter at 0,
       but a grant made before the allocator stopped is counted in the first
       cycle of ``erst_n``, so the counter holds 1 or 2.
     - medium
     - The erst_n row of the Siquijor-HVX Interface, section 7.4, gives the
       late count.
     - The release 1.1 testbench's reads met by erst_n (run resets,
       passes in run signoff-d013c47).
   * - R14
     - Capture mode gave a counter three different next values in sections
       2.3 and 12.2 and in the interface, with no case for a pending read.
     - medium
     - One capture table in section 12.2, keyed by access_valid and the
       registered grant.
     - The four-state check and scan shift on the release 1.1 netlist.
       Capture with a read pending has no case.
   * - R15
     - Whether a read caught by rrst_n is performed hinged on an event that
       no port shows, so a model had to accept both outcomes.
     - medium
     - The interface derives that a read taken before rrst_n acts is always
       performed (3.76 ns against 4.0 ns) and leaves one rclk edge open
       (section 7.4).
     - The release 1.1 testbench's reads met by rrst_n at decided offsets
       (run resets, passes in run signoff-d013c47).
   * - R16
     - Software could not tell release 1.0 from 1.1, so a read-only driver on
       release 1.0 would sum running totals.
     - medium
     - A probe with one source stopped: write 1 and read twice (Siquijor-HVX
       Integration Notes, section 9).
     - None; the probe is a rule for software.
   * - R17
     - No read interval was given, so a counter could wrap unseen between two
       reads (2^32 cycles, 4.04 s).
     - medium
     - The interface states the interval and the integration notes repeat it.
     - None; the interval is a rule for software.
   * - R18
     - The verification plan and sign-off of the change were not stated.
     - medium
     - Section 12.3 states the ECO's sign-off configuration, frozen start and
       size bounds; section 12.4 lists the cases the testbench needs.
     - Run signoff-d013c47 (SIGNOFF PASS on release 1.1).
   * - R19
     - A read takes counts from any other agent, and a read lost to a reset
       is not shown at any port.
     - low
     - Integration Notes, section 9.
     - None; a rule for software.
   * - R20
     - Wording: the reset of the next-value table, the decoded range, what
       breaks exactness, the closed gates named, and the rule stated more
       than once.
     - low
     - The table names irst_n, the range 0x0030 to 0x003F with all 16 bits
       decoded, and one table in the interface.
     - None needed.
   * - R21
     - The root gates of stagers 1 and 2 now open for a register access
       through their test input. The clock gate check compared each gated
       clock with the enable pin alone and failed on the release 1.3 RTL
       with 444 faults, and no check required the flags' own clocks to run
       at a set, clear or reset.
     - fault
     - The check follows enable OR test input at those two gates, and a
       probe on each stager requires the flag's clock at every edge with a
       set, clear or reset pending (section 14.4).
     - The clock gate check of ``make metal-checks`` (passes), and its
       planted cases ``flag_gate_closed``, with the access term removed
       from the gate's test input, and ``bridge_copy_early`` (each fails
       as planted). Release 1.3's checks run the same planted cases
       (``FAST_GATE_CASES``), and they fail as planted on its layout of
       run signoff-d013c47.
   * - R22
     - The reason for taking the access term through the test input had no
       figure, and the new path to stager 2's root gate, clocked at the
       earliest point of the tree, had no timing.
     - medium
     - Section 14.2 gave the figures of the trials, and the term is taken
       from the pending flop without the reset's buffer tree.
     - Sign-off slack of release 1.3 on the metal-only ECO (run
       signoff-16b0337, passes), and on its layout from its sources (run
       signoff-d013c47, passes).
   * - R23
     - Several new nets of 48 to 80 um carry no buffer, among them the
       stagers' unpaid-arrival taps on the credit count path.
     - medium
     - Routed length and slack of each new path were given in section
       14.5 while the metal-only ECO built release 1.3.
     - Sign-off slack and electrical checks of the metal-only ECO (run
       signoff-16b0337, pass). Release 1.3 laid out from its sources has no
       such nets.
   * - R24
     - Read data bits 4 to 7 gain two gates in series ahead of the
       bridge's capture.
     - low
     - Slack given in section 14.5 while the metal-only ECO built release
       1.3.
     - Sign-off slack of the metal-only ECO (run signoff-16b0337,
       passes).
   * - R25
     - The new short paths into the flags have no hold figure, and a metal
       change cannot add a hold cell.
     - low
     - Hold of the new paths given in section 14.5 while the metal-only
       ECO built release 1.3.
     - Sign-off hold at SS, TT and FF of the metal-only ECO (run
       signoff-16b0337, passes). Release 1.3 laid out from its sources
       takes hold cells as every release does (run signoff-d013c47,
       passes).
   * - R26
     - The specification and the sign-off configuration gave counts of
       cells, pins and nets that the mapping no longer had.
     - low
     - Counts taken from the patch stage's report and ``make metal-nets``.
     - ``make metal-nets`` and the frozen check of the metal-only ECO (run
       signoff-16b0337, passes). Release 1.3's configuration has no frozen
       comparison.
   * - R27
     - Section 14.3 said that each tapped net gains one to three loads,
       while the ``OVERFLOW`` decode gains four.
     - low
     - Corrected to one to four.
     - None needed.
   * - R28
     - Section 2.3 said that ``OVERFLOW`` keeps its flags in a capture,
       which neither field does.
     - low
     - Each flag takes its next value from the scanned state.
     - Testbench run egress_reset checks the registers after its captures
       (passes).
   * - R29
     - Every dropped vector arrives without a credit, so ``dropped[s]``
       always comes with ``no_credit[s]``, which the documents gave as a
       special case.
     - low
     - Interface, section 6.5, and Integration Notes, section 11.1.
     - Testbench runs limits and registers, drop-and-violation case
       (pass).
   * - R30
     - Section 8 of the interface lacked three meetings: violations of
       several sources in one cycle, a read in the cycle of a set, and a
       clear performed twice.
     - medium
     - Rows added.
     - Testbench runs limits and registers, set-cycle case (pass). The
       clear performed twice is a rule for software.
   * - R31
     - Section 14.2 left out ``erst_n`` among the cycles that open the
       root gate, section 7 called every flop a scan flop, and the
       integration notes did not mention release 1.3.
     - low
     - Corrected, and Integration Notes, section 11, added.
     - None needed.
   * - R32
     - The equivalence proof is the only gate-level check of the flag
       mapping, and no planted fault showed that it sees a flag.
     - medium
     - A netlist with read bit 4 moved to flag 1 must fail the proof.
     - ``make metal-equivalence-bad`` (failed as planted) and sign-off's
       gate-level simulation of the bench on the final netlist, on the
       metal-only ECO (run signoff-16b0337). Release 1.3's flags are
       synthesized from its RTL, and sign-off's equivalence and gate-level
       simulation check its final netlist (run signoff-d013c47, pass).
   * - R33
     - ``in0_valid`` into the port data gate of stager 0 reads -32.2 ps at
       800 ps (stager 3, -20.6 ps), with 425 ps outside, 88.2 ps after the
       pin, and a gate clocked about 172 ps ahead of the reference register
       with 117.4 ps of setup. Even no delay after the pin keeps only about
       +27 ps, and the plan named the ready paths as the one class beyond
       flavour.
     - high
     - ``in<p>_valid`` moves into the load select of the stagers' word
       registers (sections 15.3 and 15.9). The change was made once the routed
       report confirmed the miss, and the idle ratio was measured again.
     - Sign-off run hvx_fast_pass1 (-21.6 ps, confirmed), then every later
       sign-off run of the grade (met), ``make fast-prove-changes`` and the
       power ratio (13.0% in run hvx_fast_pass4).
   * - R34
     - The ready change of section 15.9 keeps ``out<p>_ready`` in D-pin
       logic that already fails. ``out1_ready`` to ``skid_valid`` of merge 1
       reads -7.7 ps at 800 ps, to ``output_valid`` +5.8 ps, and the change
       adds 56 output word endpoints a merge behind a fan-out tree.
     - medium
     - Rows added to section 15.3, and the change is timed with its real
       fan-out at the trial placement before it is made.
     - Trial fast-trial-3 (the registers' D pins missed by 33.0 ps until
       synthesis took no tree credit at the ports), every later sign-off
       run of the grade, and the bench's backpressure run (passes).
   * - R35
     - ``input_valid`` to ``credit_held`` of stager 3 reads -7.8 ps at
       800 ps and was missing from section 15.3.
     - low
     - Row added. Flavour is expected to close it.
     - Trial placement and the first routed sign-off run.
   * - R36
     - Section 15.3 gave shift mode +826.4 ps at 800 ps, but its worst path
       is ``erst_n`` into the queue reset synchronizer under the one-period
       bound, which becomes +685.4 ps.
     - low
     - Row corrected.
     - Sign-off timing in shift mode of the grade.
   * - R37
     - Section 15.6 quoted +237.8 ps for the bank write registers, which is
       the read pointer's path to ``ren``. The write paths keep +282.2 ps
       and more, and the least macro-pin hold at FF is on the read address
       (+16.5 ps).
     - low
     - Figures corrected, and the conclusion stands.
     - Hold-buffer report of the grade by cause.
   * - R38
     - The insertion bound of 335 ps takes the 25 ps spread from each
       interface's mean at TT, while sign-off's 5% window counts from the
       clock's mean at SS, where release 1.3's farthest port register
       already stood 27.9 ps away. 12.1 ps of lead at SS is about 8.5 ps at
       TT.
     - medium
     - The grade takes 342 ps as the lower bound (section 15.7).
     - Insertion script with the bound of 342 ps, and sign-off's clocks
       check at every corner.
   * - R39
     - The bench clocks ``eclk`` at 799 ps against 800 ps in the
       constraints, and sign-off's power check lets a clock other than the
       one with the most registers run slower, not faster.
     - medium
     - The bench runs the grade at 800 ps, the period of the constraints,
       from commit 64a7f7d on (section 15.10).
     - Sign-off's power check on the grade's routed runs, passed at 799 ps
       in runs hvx_fast_pass2 to hvx_fast_pass4, and at 800 ps on both
       grade configurations in run signoff-d013c47.
   * - R40
     - Section 15.4 capped synthesis at 20% of a final count not known at
       synthesis, and kept a reserve for tree and hold cells that are never
       SLVT.
     - low
     - Each stage judged on its own count, the limit on the final layout's
       placed standard cells.
     - The cell count script on the grade's final layout.
   * - R41
     - ``test_mode`` is held by case analysis in both modes and reaches the
       ``iclk`` root mux about 170 ps after the clock at SS, so a change
       inside a running clock's low phase is safe only in its first 230 ps
       at 800 ps.
     - low
     - The Siquijor-HVX Interface, section 2.5, states that ``test_mode``
       changes only with the clocks stopped low.
     - None needed.
   * - G1
     - The locked bench at exactly 800 ps fails its limits and registers
       runs, since one ``rclk`` cycle is then the whole period over which
       ``rclk`` and ``iclk`` edges repeat.
     - high
     - The bench starts its timed register accesses on a grid of access
       periods, each the fewest whole phase periods that hold one access,
       and its registers run drifts with ``rclk`` at 4.001 ns. The grade's
       bench runs at 800 ps (sections 10.1 and 15.10).
     - Sign-off's design, bench, coverage and mutant checks of every
       configuration, run bench-64a7f7d (18 of 18 bench items pass on both
       grade configurations at 800 ps). The bench of commit 231275b fails
       the limits and registers runs there.
   * - G2
     - At placement the clocks are ideal, so a clock gate enable path that
       reads +320 ps there fails by about 70 ps after the tree at 800 ps.
     - medium
     - The placement is judged on propagated clocks of a trial tree
       (section 15.8).
     - Trial placement and clock tree of the grade, and its first routed
       sign-off run.
   * - G3
     - A netlist 5% larger reads about 55.7% and fails the floorplan check
       in the fixed outline.
     - medium
     - Speed is bought by flavour, and sizing stays within about 208 um2
       (section 15.1).
     - Trial synthesis report and the CI floorplan check of the grade.
   * - G4
     - An SLVT tree trimmed to 348.5 ps at TT reaches about 472 ps at SS,
       about 29.5 ps ahead of the trees that release 1.3 matches, and in
       shift the drift eats the +6.7 ps hold at SS.
     - medium
     - The tree keeps release 1.3's cells (section 15.4).
     - Insertion and skew scripts at every corner, and sign-off timing in
       shift mode.
   * - G5
     - The counter wrap time is given at 1.0625 GHz.
     - low
     - The Siquijor-HVX Interface, section 9, gives 3.44 s at 1.25 GHz.
     - None needed.
   * - R42
     - The plan's enable budget took ICGx4's 65 ps of setup and 45 ps of
       delay, but the tree builder leaves a DC gate (245 of 252 gates in
       release 2.0), whose enable setup at SS is 119.5 ps. With reset in
       the enable, one buffer below a 14-flop gate leaves +1.9 to -16 ps.
     - high
     - Reset moves to the gates' test input, so ``in<p>_valid`` drives the
       enables with no logic between, and the budget takes the DC cells'
       setup: +38.8 ps with two buffer levels below a gate (section 16.4).
     - ``make idle-word-gates`` (at most two levels, planted cases) and
       sign-off's SS setup on release 2.1's layout (met, run
       signoff-d013c47).
   * - R43
     - Slices cut by bit index spread over their stager's word area (15 to
       59 um for 14 flops in release 2.0's placement), so a slice loads its
       gate with 10 to 22 fF, not 10 fF, and the tree builder is likely to
       put a buffer below it.
     - high
     - The plan counts on buffers below each gate and budgets up to two
       levels (section 16.4). Two slices of 28 flops replace four of 14.
     - ``make idle-word-gates`` and the port register script at every
       corner.
   * - R44
     - Each new gate is fed by a private chain of two buffers, as release
       2.0's port data gates were (11.4 uW each in idle), so 16 gates bring
       idle to about 2.565 mW, 11.04%, over the goal.
     - medium
     - Eight gates, whose feeds cost about 0.05 mW more than release 2.0's
       four, give about 2.47 mW, 10.6% (section 16.8).
     - The power ratio script with its 11.0% limit, and ``make
       power-units`` on release 2.1's layout.
   * - R45
     - By the plan's own figure 16 gates add about 0.06 mW at full load,
       over the ceiling of 23.239 mW, with no saving to offset them.
     - medium
     - Eight gates, and the cycles without a vector, leave the full load
       near release 2.0's (section 16.8). The ceiling stays and is checked.
     - The power ratio script's full-load bound of 23.239 mW.
   * - R46
     - No check holds release 2.1 to its goals, since the ratio limit stays
       14% and nothing reads the full-load ceiling, so a layout at 13.9%
       passes.
     - medium
     - Release 2.1 runs the ratio check with a limit of 11.0% and a
       full-load bound of 23.239 mW (``--full-limit``).
     - ``make idle-checks``, with ``power-bound-bad`` failing a 1 mW bound.
   * - R47
     - The gate check and the proof read the RTL, so a word gate left as a
       weak cell, or behind too many buffers in layout, passes every project
       check.
     - low
     - ``make gate-fanout`` judges the word gates' count, flops and buffer
       levels on the signed-off layout.
     - ``make idle-word-gates``, which fails on release 2.0's port data gates
       read as word gates (count, and levels at a bound of no buffer
       level).
   * - R48
     - Plan text: the muxes were said to be removed, the D-path margin was
       release 2.0's, and 0.36 mW was called the tree's where it is the
       clock group's.
     - low
     - Sections 16.1 to 16.4 are corrected.
     - None needed.
   * - H1
     - A 10.5% goal is out of reach with leaf gates, since the wiring from
       the branch to the gates still toggles (about 10.9% expected).
     - high
     - The goal is 11.0%. The plan's breakdown by unit and branch (section
       16.2) attributes release 2.0's extra tree power.
     - The power ratio script on release 2.1's layout (run signoff-d013c47,
       10.0%), and the before-and-after table by unit.
   * - H2
     - One ICGx1 over 14 scan flops gives a 61 to 90 ps clock edge at TT,
       over sign-off's 60 ps limit, and the enable budget is about +44 ps,
       not +125 ps.
     - medium
     - The plan names the cells that the tree builder leaves and derives the
       budget with their setup and the buffers below the gate (sections
       16.3 and 16.4).
     - Sign-off's clocks and slack checks, and the clock slew figures at
       every corner.
   * - H3
     - Leakage recovery that swaps the root muxes after the routed trim
       takes both trees past 350 ps and moves one domain 14 to 26 ps at SS
       against +5.1 ps of shift hold.
     - medium
     - No leakage recovery (section 16.7). In release 2.0's layout of run
       signoff-ae65749 the ``iclk`` and ``rclk`` muxes were SLVT and the
       ``eclk`` mux RVT, the cells that release 2.1 holds from the tree
       builder on, before the insertion pads are sized (sections 2.4 and
       16.1).
     - The insertion, skew and port register scripts at every corner, and
       sign-off timing in shift mode. In run signoff-d013c47 release 2.1's
       insertion stands at 346.6 ps (``iclk``) and 346.8 ps (``eclk``) at
       TT, and its port registers within 17.2 ps of their interface's mean
       (section 16.9).
   * - H4
     - Lifting the tree stage's ban on gate copies changes the trees of
       releases 1.0 to 2.0, and cloned gates fall outside the proof and the
       gate check.
     - low
     - The gates are split in the RTL (section 16.3).
     - Release 1.0's final DEF byte for byte, the proof and the gate check
       with planted cases.
   * - H5
     - Release 2.0's ingress port registers already spread 21.0 ps of the
       25 ps allowed, and a leaf gate moves about 5 ps across corners.
     - low
     - The word flops keep release 2.0's arrangement behind gates with
       buffers below them (section 16.5).
     - The port register script and sign-off's clocks check at every
       corner (release 2.1's ingress registers within 9.5 ps, run
       signoff-d013c47).
   * - C1
     - The statement of work starts the block at 54%, and a die of
       14,000 um2 starts it at about 64%.
     - high
     - The departure is stated for release 3.0 alone, and every other
       target holds as written (section 17).
     - The README's targets table and the Siquijor-HVX Release Notes,
       section 9 (stated, run signoff-dd6d21a).
   * - C2
     - The cut falls on the rows outside the channels, which would run at
       about 72% after placement against release 1.3's 53%, with the place
       density at 0.65.
     - high
     - Density budgeted by region, the channels narrowed at a local density
       of 0.66, and the place density raised to 0.76 (sections 17.3 and
       17.8).
     - The trial's density by region (``make region-density``) and its
       global route (trial 2: 72.4% placed outside the channels, no
       overflow).
   * - C3
     - An insertion trimmed to 333 ps passes a 328 ps bound but puts the
       farthest port register about 52 ps from its clock's mean at SS, over
       sign-off's 47.05 ps window, and a trim at 349.9 ps ends over 350 ps
       after the spares.
     - medium
     - The bound is derived again from the window, and the trim is kept
       below 348 ps (section 17.7).
     - The insertion, skew and port register scripts at every corner and
       sign-off's clocks check (pass, run signoff-d013c47: 344.5 ps and
       346.5 ps at TT, and the port register script with 17.2 ps on
       ``egress2`` at SS).
   * - C4
     - The LEF comparison fails every resized abstract on its size and on
       every signal pin, so it cannot see a swapped pin.
     - low
     - A resized mode with three planted abstracts (section 17.5).
     - ``make compact-lef-compare`` on release 3.0's abstract and its
       planted abstracts (passes, and each planted abstract fails).
   * - C5
     - Release 1.3's routed layout puts 13 of pipe 0's 56 input registers
       over 20 um from their pins (``input_data[17]`` at 96.7 um), two of
       pipe 1's and two of pipe 3's. The south-west pocket holds 398.6 um2
       of stager 2 and 23.3 um2 of stager 3, whose pins face it, and release
       3.0's pocket of about 427 um2 would be 95% full with those cells.
     - medium
     - Each pipe's input and credit registers are held to a strip of
       10.8 um along its quarter of the west edge, the pockets are budgeted
       apart, and the distance is checked (section 17.3).
     - ``make port-reach`` and ``make port-beside``, which hold the port
       registers of every release to their pins (section 8.3). In run
       signoff-d013c47 they pass on release 3.0's final layout, worst
       3.19 um, and fail on their planted case, release 1.0's global
       placement before the registers are set beside their pins.
   * - C6
     - The 337 ps bound mixes sign-off's mean with the insertion scripts'
       mean. Measured as the scripts measure, release 1.3's farthest port
       register stood 30.1 ps from the ``eclk`` mean at SS, which gives
       338.1 ps, and a tree at 337.5 ps would put it about 48.6 ps from
       the pipes' trees.
     - low
     - The bound is derived with the scripts' own measure and set at
       339 ps, and derived again on the trial tree (section 17.7).
     - The insertion and port register scripts on the trial tree and the
       final layout, and sign-off's clocks check (``make
       compact-insertion-bound``: 335.5 ps on release 3.0's tree, passes,
       run signoff-d013c47).
   * - C7
     - A pad aim of 352 ps follows the grade, whose routed trees came
       lower, while release 1.0's came 4.7 ps and 0.8 ps higher, so the
       routed trees would land at 352.8 ps to 356.7 ps.
     - low
     - The pads aim at 345 ps, and the drift is measured on the trial tree
       (section 17.7).
     - The tree stage's and the routed trim's reports of the trial and the
       final layout (the final trees at 344.5 ps and 346.5 ps at TT, run
       signoff-d013c47).
   * - C8
     - The plan counted about 340 nets a channel mouth, halving 2,729 nets
       over eight, while four channels take 402 to 487 each and the M5
       tracks were counted before the straps, so a mouth is about 45% full.
     - low
     - The figures are corrected (section 17.4).
     - The trial's global route and its congestion report at the mouths
       (no overflow in both trials).
   * - C9
     - The grade's rules hold the test nets' trees (``HOLD_TEST_NETS``),
       which release 1.3 leaves free, and the plan did not list it.
     - low
     - Release 3.0 sets release 1.3's value back (section 17.1).
     - The settings of ``compact/compact.mk``, and sign-off's electrical
       check on the test nets (passes, run signoff-d013c47).
   * - C10
     - The hold figures did not add up (6% of 7,500 um2 is 450 um2, not
       400), and the floorplan reserves 46.7 um2 a channel at the macro
       pins against the 60.4 um2 that release 1.3 used.
     - low
     - The figures are corrected, and the rest is placed at the channel's
       open end (sections 17.3 and 17.10).
     - The hold-buffer report of release 3.0 and the trial's density by
       region (4.45% of standard-cell area, run signoff-d013c47).
   * - S1
     - The macro derate of the constraints names ``fakeregfile_128x64``
       alone, so in release 4.0 it matches nothing and fails the check for
       names that match nothing, or, let through, times the read data about
       11 ps better at SS than the 10% derate gives.
     - high
     - The derate takes every bank macro by pattern and stops on an empty
       match, and placement takes it from the constraints (section 18.2).
     - Sign-off's sdc check on every release, release 1.0's synthesized
       netlist and placed DEF byte for byte as before, and sign-off's setup
       at SS from the macros' read data.
   * - S2
     - A planted wrapper that swaps the halves is equivalent, so a proof
       whose only planted case it is cannot fail.
     - medium
     - Three planted wrappers that are faults (read select inverted alone,
       a write enable that reaches both macros, a select with no register),
       and the read data compared in every read-clock cycle (section
       18.11).
     - ``make split-bank-proof split-bank-proof-bad`` (k-induction at depth
       3 passes, and each planted wrapper fails on its own assertion).
   * - S3
     - The LEF comparison's resized mode fails any abstract not smaller
       than release 1.3's, the floorplan check requires eight macros with
       one box a bank, so a misplaced partner passes, and the floorplan
       gives both macros of a bank one slot.
     - medium
     - A direction for the resized mode, and the macro count, the macros a
       bank and the stack gap as settings with released defaults (sections
       18.1 and 18.6).
     - ``make split-lef-compare`` with its wrong-direction abstract, ``make
       split-floorplan-check-bad`` with a partner moved 5 um and one moved to
       the other row, and release 1.0's floorplan and placed DEF byte for
       byte as before.
   * - S4
     - The 64-word macro's pins stand on every second M4 track, so the pin
       groups are about 50% denser than release 1.3's, where half the pins
       already took the M5 track over the halo.
     - low
     - The channel width from the column's cells, and the router's ways of
       reaching the pins counted on the trial (section 18.4).
     - ``make bank-pin-access`` on the trial's routed layout (3,060 of 3,328
       pins along M4, 268 from the halo track, none from a track over a
       macro, none unreached) and the router's markers (none).
   * - S5
     - Both macros of a pair on the bank's gated clocks take every edge, and
       the Liberty charges 1.345 pJ a clock pin an edge, so sixteen macros
       draw about 56 mW against release 1.3's 28.22 mW.
     - low
     - A clock gate for each macro clock pin in the wrapper (section 18.2).
     - The power by unit report and sign-off's IR check of the signed-off
       layout, and the clock gate check's macro rule (finding S7).
   * - S6
     - The plan held the port registers within 20 ps of their mean but
       nothing in the flow did so: the trial's routed layout left
       ``g_dest[0].u_merge.output_valid`` 28.3 ps after the ``egress0`` mean
       and ``g_dest[3].u_merge.skid_valid`` 25.8 ps before the ``ready``
       mean at SS, over the limit of 25 ps.
     - high
     - The tree stage moves each port register further than 12 ps from its
       mean, with each interface taken in both modes, and a register of two
       interfaces or of two means by mode aims between its means (section
       2.4).
     - The tree stage's port table, the port register script and sign-off's
       clocks check on the final layout (10.4 ps worst, run
       signoff-d013c47).
   * - S7
     - No check fails if the macros' own gates open on the bank's enable:
       the function, the proof and the bench identity stay, the clock gate
       check passes, and the IR drop (about 2.1%) stays under 3%.
     - medium
     - The clock gate check counts each macro clock pin's edges against its
       own accesses, with a planted wrapper whose half gates open on the
       bank's enable.
     - ``make split-gate-check`` and its planted case (the wrapper passes
       with no macro edge without an access, and the planted wrapper fails
       on 256 such edges).
   * - S8
     - The plan counted two gates before a macro clock where there are
       three, and budgeted only the select path, while the macro's read data
       is the tighter path through the wrapper (+73.4 ps on the trial's
       routed layout at SS against release 1.3's +117.1 ps).
     - low
     - The text and the budget are corrected (sections 18.2 and 18.8).
     - Sign-off's setup at SS from the macros' read data to the match flags.
   * - S9
     - The die area read 20,122.8 um2 for 20,121.8 um2, the wrappers'
       gates were counted as sixteen for 32, and the density table set
       regions of different sizes side by side as if alike.
     - low
     - The figures are corrected and the table gives each release's rows
       (sections 18.3 and 18.5).
     - The floorplan report and ``make region-density`` on the trial.
