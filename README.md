<!-- ======================================================================== -->
<!-- README.md  Siquijor-HVX block overview and status                       -->
<!-- ======================================================================== -->

# Siquijor-HVX

Siquijor-HVX is the cross-pipe header-vector exchanger of a four-pipe switch.
Each of four ingress pipes sends one 54-bit header vector a cycle on `iclk`,
tagged with a destination pipe. The block stages the vectors, writes them into
two banks per destination (eight `fakeregfile_128x64` macros), and each
destination's egress merge reads both banks on `eclk` and issues the vectors
in per-source order on a valid/ready link. A request/acknowledge register
port on `rclk` holds the credit limits, gate enables and counters. The block
is one flat level, `hvx`, built on ASAP7 in the modes `func` and `shift`, at
1.0625 GHz (941 ps) in releases 1.0 to 1.3 and at 1.25 GHz (800 ps) in
release 2.0, a speed grade of release 1.3 on the same outline and pins, and
in release 2.1, the grade with its idle power taken back.

![Layout of hvx, release 2.1](doc/img/hvx_fast_idle_cells_small.png)

Release 2.1, final layout of run signoff-ba7109b with its spare cells,
cells coloured by unit as for release 1.3 (Siquijor-HVX Release Notes,
section 5.4), macros drawn as outlines.

## Targets and results

The targets of the statement of work are listed below against the figures
of release 1.3 (run signoff-16b0337 at commit 16b0337), release 2.0 (run
signoff-ae65749 at commit ae65749) and release 2.1 (run signoff-ba7109b at
commit ba7109b). The Siquijor-HVX Release Notes, sections 5.3, 6.3 and
7.3, name the check behind each figure and give its detail. Releases 2.0
and 2.1 run `iclk` and `eclk` at 800 ps under their locked limits.

| Target | Limit | Release 1.3 | Release 2.0 | Release 2.1 |
|---|---|---|---|---|
| Setup, func, SS | 941 ps (2.0 and 2.1: 800 ps) | +40.7 ps | +7.0 ps | +6.6 ps |
| Setup, shift, SS | 10 ns | +826.4 ps | +676.3 ps | +657.9 ps |
| Hold, func | SS, TT, FF | +22.5, +15.0, +6.7 ps | +27.0, +16.7, +9.9 ps | +25.6, +16.5, +9.7 ps |
| Hold, shift | SS, TT, FF | +6.7, +7.8, +6.7 ps | +5.1, +6.5, +6.7 ps | +7.4, +7.6, +8.3 ps |
| Skew within `iclk`, `eclk` | 80 ps among flops, every corner | 31.9, 49.8 ps | 54.1, 44.9 ps | 64.6, 39.7 ps |
| Insertion delay, `iclk`, `eclk` | 350 ps at TT, not below 328 ps (2.0 and 2.1: 342 ps) | 348.9, 348.7 ps | 346.1, 347.5 ps | 348.8, 346.7 ps |
| Port registers | 25 ps from their interface's mean | 20.3 ps | 21.0 ps | 18.0 ps |
| Hold buffers and delay cells | under 8% of standard-cell area | 5.11% | 5.35% | 4.50% |
| Idle over full-load power, TT | at most 14% (2.1: 11.0%, full load not above 23.239 mW) | 9.8% (1.849 of 18.807 mW) | 13.0% (3.026 of 23.239 mW) | 10.4% (2.348 of 22.553 mW) |
| SLVT cells | at most 32% | 0% | 8.2% | 8.5% |
| Static IR drop (estimate) | 3% per rail | VSS 1.45%, VDD 1.10% | VSS 1.66%, VDD 1.49% | VSS 1.65%, VDD 1.16% |
| Scan chains | 16 | 16, shift simulation passes | the same | the same |
| Uncontended latency | at most 10 cycles | 8 cycles | 8 cycles | 8 cycles |
| Sustained throughput | at least 3.6 vectors a cycle | 3.773 | 3.780 (bench at 799 ps) | 3.780 (bench at 799 ps) |
| Outline | die 113.184 x 146.610 um, 54% utilization | 53.7% at the floorplan | same die, core and pins, 54.1% | same die, core and pins, 54.5% |

## Status

Releases 1.0 to 2.1 are signed off. Run signoff-ba7109b, `make signoff`
with `--record` from a clean checkout of commit ba7109b with an empty build
folder, gave SIGNOFF PASS on all six configurations, and every project
script passed on all six databases. The run with `--release` on
`signoff/hvx_fast_idle.toml` then gave SIGNOFF PASS, and release 2.1's
views, spare cell report and reports were written from that build. The
views' layout and constraints checks pass, and the abstract has release
2.0's and release 1.3's size and pins, but the timing check of the views
fails on four hold arcs (below). The final DEFs of releases 1.0 to 2.0 in
that run are byte for byte those of run signoff-ae65749, whose figures
stand. `signoff/pending` holds one row of the project's own, the hand-off
timing check's four arcs.

Closed on release 2.1:

- Idle power at 10.4% of full load (goal 11.0%) with the full load at
  22.553 mW (goal at most 23.239 mW), with every target of release 2.0
  kept, the clock gate check with its planted open word gate, the proof
  of the stagers' change against release 2.0 and the word gates' fan-out
  check.
- The plan, with release 2.0's power by unit and clock branch, and its
  review before the first synthesis (Siquijor-HVX Specification, section
  16, and Siquijor-HVX Design Review, R42 to R48 and H1 to H5).

Closed on release 2.0:

- Every check of the sign-off command in both modes at SS, TT and FF at
  800 ps, with the locked bench at 799 ps, and the project's checks,
  including the spare coverage, the clock gate check with its planted
  cases and the proof of the two RTL changes against release 1.3.
- The plan and its review before the first synthesis (Siquijor-HVX
  Specification, section 15, and Siquijor-HVX Design Review, R33 to G5).

Closed on releases 1.0 to 1.3:

- Every check of the sign-off command in both modes at SS, TT and FF, with
  DRC, LVS, IR drop, power, gate-level simulation, coverage and mutants,
  and the frozen check of each later release against the one before it.
- The project's own checks, with release 1.2's spare coverage and release
  1.3's equivalence proofs and planted cases (Siquijor-HVX Release Notes,
  sections 1 and 5.1).
- The two testbench weaknesses of release 1.2, the inverted `eclk` test
  clock (seed 2, mutant 7) and the early bridge copy, now caught by a
  capture with vectors in flight and by the clock gate check's bridge probe.

Open or weak, each written in full where named:

- Release 2.1's hand-off views give the four `in<p>_valid` inputs 20 to
  64 ps less hold slack than sign-off, where the worst hold check is now a
  word gate's enable, so the timing check of the views fails on those
  arcs (pessimistic, at least 394 ps of hold slack left, cause in the view
  writer not traced; views of run signoff-ba7109b, listed in
  `signoff/pending`).
- Release 2.1's setup holds +6.6 ps at SS on the ready paths, one word
  gate's enable meets with +35.2 ps against +38.8 ps planned, and the
  stagers' load select leaves one branch that can no longer be taken
  (Siquijor-HVX Release Notes, section 7.4).
- Release 2.0's bench runs at 799 ps and depends on the ratio of the
  periods, its idle ratio of 13.0% leaves one point below the limit, its
  setup holds +7.0 ps at SS, its scan ports are bounded by two periods in
  functional mode, and its hand-off timing check compares no path of the
  ingress vector inputs (Siquijor-HVX Release Notes, section 6.4).

- Release 1.2's rerouted-net bound was raised after a failed run, and ten
  spare flops have no gate or a narrow one (Siquijor-HVX Release Notes,
  section 4.3).
- Mutant survivors act on clock gating alone, and mutant 15 of release 1.3
  passes every bench run (Siquijor-HVX Release Notes, sections 3.3 and
  5.5).
- Release 1.3's used spares stretch the bridge's gate reach to 26.24 um and
  the `iclk` flop reach to 45.36 um, its `no_credit` flags are outside the
  scan chains, and its first three ECO trials were not kept (Siquijor-HVX
  Release Notes, section 5.5).
- A read taken twice across a test-mode capture is checked loosely by the
  testbench (Siquijor-HVX Release Notes, section 3.3).
- The planned size was corrected from about 48,000 to about 29,400 cells
  (record "Stage depth and the synthesis size").
- Figures resting on the macro model are estimates (Siquijor-HVX Release
  Notes, section 1).
- The hand-off constraints need `hvx_corner` per corner and a timer that
  drops the clock gate's conditional arc, and 107 port checks a corner have
  no sign-off figure to compare (Siquijor-HVX Integration Notes, sections
  4.3 and 8). The timing check's planted view needs the build, so CI runs
  only the layout check's planted faults.

## Building and testing

Each release has its own target and sign-off configuration, listed below,
and the Siquijor-HVX Release Notes list its other targets. `make signoff`
rebuilds and signs off releases 1.0 to 1.3 in order, since each starts from
the layout of the one before, and builds and signs off release 2.0 beside
them from release 1.3's sources, then release 2.1 from release 2.0's.

| Release | Build | Sign-off configuration |
|---|---|---|
| 1.0 | `make final` | `signoff/hvx.toml` |
| 1.1 | `make eco-final` | `signoff/hvx_eco.toml` |
| 1.2 | `make spare-final` | `signoff/hvx_spare.toml` |
| 1.3 | `make metal-final` | `signoff/hvx_metal.toml` |
| 2.0 | `make fast-final fast-base-timing fast-spare-final`, in `build/hvx-fast` | `signoff/hvx_fast.toml` |
| 2.1 | `make idle-final idle-base-timing idle-spare-final`, in `build/hvx-fast-idle` | `signoff/hvx_fast_idle.toml` |

The test command, run by CI through `.ci/run`, is `make ci`. It runs the
sign-off command's function checks (lock, design, bench, coverage and
mutants), the flow through legal placement with the equivalence proof of
the placed netlist, the early sign-off of the placed layout in both modes,
the floorplan and scan check, the planted faults of the floorplan, outline
and hand-off checks, the clock gate check with its planted cases, and
release 1.3's bench in the sign-off command and on release 1.2's RTL. For
release 2.0 it runs the lock, design and bench checks of the sign-off
command on its configuration, the proof of its two RTL changes and its
clock gate check with their planted cases, its flow through legal
placement with the proof of the placed netlist and the floorplan and scan
check, and its early sign-off, and it runs the same for release 2.1. It
took 14 minutes in a fresh clone of commit 94006c2 with an empty home folder.
Other targets are listed below.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make final` | netlist at `build/hvx/synth/`, floorplan, power grid, scan and placement at `build/hvx/place/`, and clock tree, repair, routing, insertion trim, ECO and finish at `build/hvx/final/` |
| `make signoff` | every level rebuilt, the full sign-off run and the project's checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF per corner, netlist and both modes' SDC at `build/hvx/handoff/`, with their checks |
| `make measure`, `make measure-skew-table` | skew, insertion delay, port registers, utilization, SLVT share, hold cells, and skew by pin pair |
| `make scan-shift`, `make xcheck-final`, `make power-ratio` | scan shift simulation, four-state reset check, idle over full-load power |
| `make hold-report power-report RUN_NAME=...` | the two reports of the statement of work, in `runs/` |
| `make model` | the two protocol models (outside CI) |
| `make fast-checks`, `make fast-measure`, `make fast-reports` | release 2.0's own checks, measurements and the two reports |
| `make fast-handoff`, `make fast-lef-compare` | release 2.0's views with their checks, and its abstract held to release 1.3's size and pins |
| `make idle-checks`, `make idle-measure`, `make idle-reports`, `make idle-handoff`, `make idle-lef-compare` | the same for release 2.1, whose abstract is held to releases 1.3's and 2.0's, and whose reports add the power by unit and clock branch |

The build needs the machine's `signoff` command (the project's sign-off),
the ASAP7 platform of the installed flow scripts, OpenROAD, OpenSTA,
KLayout, Verilator and the four tools of synthesis, layout, simulation and
equivalence that [tools/README.rst](tools/README.rst) names with their
versions. `build/` may be a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: clocks, resets, pipeline, floorplan, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, supplies, clocks, resets and scan for chip integration |
| [doc/release_notes.rst](doc/release_notes.rst) | each release's change, build, figures and limits |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | table of runs and a record of each run that decided something |
| [runs/hold_buffers.txt](runs/hold_buffers.txt), [runs/power_report.txt](runs/power_report.txt) | the hold-buffer report by cause and the idle over full-load power report, from release 1.3's database of run signoff-16b0337 |
| [runs/fast_hold_buffers.txt](runs/fast_hold_buffers.txt), [runs/fast_power_report.txt](runs/fast_power_report.txt), [runs/fast_power_units.txt](runs/fast_power_units.txt) | the same two reports of release 2.0, and its power by unit and clock branch, from its database of run signoff-ae65749 |
| [runs/fast_idle_hold_buffers.txt](runs/fast_idle_hold_buffers.txt), [runs/fast_idle_power_report.txt](runs/fast_idle_power_report.txt), [runs/fast_idle_power_units.txt](runs/fast_idle_power_units.txt) | the same three reports of release 2.1, from its database of run signoff-ba7109b |
| [signoff/pending](signoff/pending) | every open item with its figure |
