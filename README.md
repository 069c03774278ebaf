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
is one flat level, `hvx`, built on ASAP7 at 1.0625 GHz (941 ps) in the modes
`func` and `shift`.

![Layout of hvx](doc/img/hvx_layout_small.png)

The picture shows the routed layout of run signoff-9106a95 with the signal wires of M2
to M7 over the standard cells, which are coloured by unit as listed below.
The eight bank macros stand in a north and a south row, with each
destination's pair of banks around a channel. The wires keep the layer
colours of the viewer, so the cyan bands in the macro rows are wires, not
cells.

| Colour | Unit |
|---|---|
| green | ingress stagers (`g_stager`) |
| yellow | bank allocator and write crossbar (`u_allocator`) |
| magenta | destination queues (`u_queue`) |
| red | egress merges (`u_merge`) |
| dark green | skid buffers and output registers of the merges |
| cyan | register file and register bridge (`u_regs`, `u_reg_bridge`) |

## Status

Release 1.0 and release 1.1 are signed off (release 1.1 without its `--release` run, section below). The sign-off command gave SIGNOFF PASS in run
signoff-9106a95, a clean rebuild of commit 9106a95 by `make signoff` with `--record`
(record "Clean rebuild and sign-off of release 1.0" in `runs/`), and every
project script passed after it. The run `--release` on the same build gave
SIGNOFF PASS as well, with the locked limits and the recorded figures compared. `signoff/pending` holds no item of release 1.0.

- Closed: every check of the sign-off command in both modes at SS, TT and FF,
  with DRC, LVS, IR drop, power, gate-level simulation, coverage and mutants.
- Closed: the project's own checks (skew, insertion delay both ways, port
  registers, SLVT share, hold cells by cause, scan shift simulation through
  all 16 chains, four-state reset check, idle over full-load power).
- Closed: the `iclk` insertion delay, now 348.5 ps at TT after a trim of the
  insertion pads on the routed layout (record "Insertion pad trim on the
  routed layout"), against 353.1 ps before.

Still open or weak, each written down where named:

- At sign-off's mutant seed 3 the testbench now catches every functional
  mutant (28 of 30, 18 of 20); the survivors act on clock gating alone and
  fail the clock gate check (record "Testbench cases for the seed 3
  mutants").
- The bridge mutant that loads the held write flag one edge earlier changes
  no port and no clock activity, only the time its flag has to cross; no
  check covers that timing effect.
- The planned size of about 48,000 cells was corrected to about 29,400 by
  the sizing rule of the specification, since no legal staging depth comes
  within 10% of it (record "Stage depth and the synthesis size").
- Figures that rest on the macro's typical-only timing and power views
  (paths through the macros, macro power, IR drop) are estimates. Sign-off
  counts each macro at its model's power plus 1.5 mW, so its IR drop is
  conservative.
- The hand-off constraints pick the reference register of each corner by
  the Tcl variable `hvx_corner`, and a chip timer must read the clock gate
  cell without its conditional arc, as sign-off does (integration notes,
  section 4.3). 107 port checks of each corner have no figure of their own
  in sign-off's records and are not compared with the timing views.

## Release 1.1

Release 1.1 makes each `COUNT[s][d]` clear on read (interface, section 6.6;
specification, section 12). It is built as an ECO on the routed layout of
release 1.0: `make eco-final` applies the patches in `eco/` (RTL, testbench
and reference model) to a copy of the sources, synthesizes it, and gates
each counter's old next state with the kept read strobe in the release
layout (615 cells added, 16 removed, none moved, 1,280 nets rerouted). The
RTL, constraints and scripts of release 1.0 are unchanged, so `make final`
still builds release 1.0, and `make signoff` signs off both
(`signoff/hvx.toml`, then `signoff/hvx_eco.toml`).

The sign-off command gave SIGNOFF PASS on release 1.1 (29 passed, figures
recorded) in run signoff-eco-5256a0c, commit 5256a0c, and every project
script passed on its database (`make eco-checks`). That run reused the
build of run signoff-7501a4f, a clean rebuild by `make signoff` with
`--record` in which release 1.0 gave SIGNOFF PASS again; the layouts of both
releases are the same in the two commits, and only the testbench patch and
the pending list changed between them. Not done for release 1.1: one clean
`make signoff` of the final commit, and the run with `--release`.
`signoff/pending` keeps the hand-off timing check, which cannot run on the
ECO's sign-off report.

| Release 1.1 figure | Measured (signoff-eco-5256a0c) | Release 1.0 |
|---|---|---|
| Setup, func SS / TT / FF | +40.8 / +191.3 / +256.7 ps | +71.4 / +193.3 / +256.8 ps |
| Hold, func SS / TT / FF | +22.5 / +15.0 / +6.9 ps | same |
| Hold, shift SS / TT / FF | +6.3 / +7.5 / +6.9 ps | +6.7 / +7.8 / +6.9 ps |
| Skew `iclk`, `eclk` (func SS) | 31.9, 49.8 ps | 31.9, 49.7 ps |
| Insertion `iclk`, `eclk` (TT) | 348.7, 348.6 ps | 348.5, 348.1 ps |
| Hold cells | 5.21% of 7,347.8 um2 | 5.25% of 7,296.4 um2 |
| IR drop, SLVT | 1.46% (estimate), 0% | same |
| Scan shift, four-state check | 16 chains pass, no unknown output | same |
| Idle over full-load power | 9.8% (1.843 over 18.766 mW, tclk stopped) | 9.9% |
| Clock gate check | 252 gates pass, counters' root gate closed while idle | same |
| Frozen start, size bounds | ports, pins, outline, placement and clock tree kept; 615 of 677 cells, 16 of 18 removed, 0 moved, 1,280 of 1,464 nets | - |

Open or weak for release 1.1: the `--release` run and one clean `make
signoff` of the final commit, the hand-off timing check, a capture with a
counter read pending (no case), and the `irst_n` read cases, which cannot
tell the releases apart. Its mutants at seeds 1, 2 and 3 are killed 29/30,
29/30 and 28/30 (record "Testbench of release 1.1 and its results"); every survivor acts on
clock gating alone and fails the clock gate check. `runs/hold_buffers.txt`
and `runs/power_report.txt` come from the release 1.1 database (run
signoff-eco-5256a0c). The hand-off
views of release 1.1 are written by `make eco-handoff`, and their layout
check passes. The layout is shown in `doc/img/hvx_eco_layout.png` (record
"Release 1.1 ECO on the release layout").

## Release 1.0

Release 1.0 is the layout and sources of commit 9106a95, and its figures
come from run signoff-9106a95. Later commits change only documents, run records, the generated reports
and the bad input of the floorplan check, which a script now writes. `make signoff` from a clean checkout of the release
gives the same verdict and figures, and `make handoff` then writes the views
for chip integration (doc/integration.rst).

## Targets and results

The targets of the statement of work are listed below against the measured
figures of run signoff-9106a95.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func | SS, 941 ps | +71.4 ps (TT +193.3, FF +256.8) | signoff-9106a95 |
| Setup, shift | SS, 10 ns | +826.4 ps | signoff-9106a95 |
| Hold, func | SS, TT, FF | +22.5, +15.0, +6.9 ps | signoff-9106a95 |
| Hold, shift | SS, TT, FF | +6.7, +7.8, +6.9 ps | signoff-9106a95 |
| Skew within `iclk`, `eclk` | 80 ps among flops, every corner | 31.9 ps, 49.7 ps (worst, func SS) | signoff-9106a95, `make measure` |
| Insertion delay | 350 ps at TT, not below 328 ps | `iclk` 348.5 ps, `eclk` 348.1 ps | signoff-9106a95, `make measure` |
| Port registers | 25 ps from their interface's mean | 20.4 ps worst | signoff-9106a95, `make measure` |
| Hold buffers and delay cells | under 8% of standard-cell area | 5.25% (4,481 cells, 382.8 um2) | signoff-9106a95, `make hold-report` |
| Idle over full-load power | at most 14% of standard-cell power | 9.9% (1.846 over 18.736 mW of standard cells at TT; macros 22.7 mW apart, an estimate) | signoff-9106a95, `make power-report` |
| SLVT cells | at most 32% | 0% | signoff-9106a95, `make measure` |
| Static IR drop | 3% per rail | VSS 1.46%, VDD 1.10% (estimate, each macro at its model's power plus 1.5 mW) | signoff-9106a95 |
| Scan chains | 16 | 16 chains of 748 to 749 flops, shift simulation passes | signoff-9106a95, `make scan-shift` |
| Uncontended latency | at most 10 cycles | 8 cycles | signoff-9106a95, bench run latency |
| Sustained throughput | at least 3.6 vectors a cycle | 3.773 | signoff-9106a95, bench run workload |
| Outline | 1.3 times as tall as wide, 54% utilization, die at most 16,594 um2 | die 113.184 x 146.610 um (16,594 um2), core 111.024 x 144.450 um, 53.7% at the floorplan | signoff-9106a95 |

Sign-off's own `clock_skew_ns` reads 106 ps. It is not a skew within `iclk`
or `eclk` but the spread of `tclk` over all three trees in shift mode at SS,
lockup latches included (record "Sign-off's skew figure and skew by pin
pair"). Sign-off's `power_mw` of 42.2 mW averages the whole workload run
and adds 1.5 mW to each macro's model (record "Power figures of sign-off
and of the ratio").

## Building and testing

The test command, run by CI through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage
and mutants), the flow through legal placement with the equivalence proof of
the placed netlist, the early sign-off of the placed layout in both modes, the
floorplan and scan check, and the planted faults of the floorplan, outline
and hand-off checks. Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist at `build/hvx/synth/` |
| `make place` | floorplan, power grid, scan and placement at `build/hvx/place/` |
| `make final` | clock tree, repair, routing, insertion trim, ECO and finish at `build/hvx/final/` |
| `make signoff` | every level rebuilt, the full sign-off run and the project's checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF per corner, netlist and both modes' SDC at `build/hvx/handoff/`, with their checks |
| `make eco-final`, `make eco-checks`, `make eco-handoff` | release 1.1: the ECO layout at `build/hvx-eco/final/`, the project's checks on it, and its hand-off views |
| `make measure`, `make measure-skew-table` | skew, insertion delay, port registers, utilization, SLVT share, hold cells, and skew by pin pair |
| `make scan-shift`, `make xcheck-final`, `make power-ratio` | scan shift simulation, four-state reset check, idle over full-load power |
| `make hold-report power-report RUN_NAME=...` | the two reports of the statement of work, in `runs/` |
| `make model` | the two protocol models (outside CI) |

The build needs the machine's `signoff` command (the project's sign-off), the
ASAP7 platform of the installed flow scripts, OpenROAD, OpenSTA, KLayout,
Verilator and the four tools of synthesis, layout, simulation and equivalence
that [tools/README.rst](tools/README.rst) names with their versions. `build/`
may be a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: clocks, resets, pipeline, floorplan, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, supplies, clocks, resets and scan for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | table of runs and a record of each run that decided something |
| [runs/hold_buffers.txt](runs/hold_buffers.txt), [runs/power_report.txt](runs/power_report.txt) | the hold-buffer report by cause and the idle over full-load power report |
| [signoff/pending](signoff/pending) | every open item with its figure |
