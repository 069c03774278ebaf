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
1.0625 GHz (941 ps) in releases 1.0 to 1.3, and at 1.25 GHz (800 ps) on the
same outline and pins in release 2.0 and in release 2.1, which takes back
its idle power. Release 2.1.1 changes no layout. Release 3.0 is release
1.3's function at 941 ps on a die 16% smaller, 103.680 x 135.000 um, with
the same pins in the same order and an abstract of its own. Release 4.0 is
release 1.3's function at 941 ps built from the 64-word register file,
each bank in two `fakeregfile_64x64` macros behind their own clock gates,
sixteen in all, on a die of 124.416 x 161.730 um at 54%, with the same pins
in the same order and an abstract of its own.

![Layout of hvx, release 4.0](doc/img/hvx_split_cells_small.png)

Release 4.0, drawn from run signoff-d013c47's layout, cells coloured by
unit (Siquijor-HVX Release Notes, section 5.4), macros drawn as outlines,
each bank a column of two macros.

## Targets and results

The targets of the statement of work are listed below against the figures
of run signoff-d013c47, `make signoff` with `--record` from a clean
checkout of commit d013c47 with an empty build folder. Release 3.0 starts
at 66% utilization at the floorplan, and release 4.0 holds sixteen 64-word
macros where the statement of work names eight 128x64 macros, each a
stated departure for that release alone, and every other target holds as
written.

Every figure below meets its target.

| Target | Limit | Release 1.3 | Release 2.0 | Release 2.1 | Release 3.0 | Release 4.0 |
|---|---|---|---|---|---|---|
| Setup, func, SS | 941 ps (2.0 and 2.1: 800 ps) | +7.4 ps | +7.9 ps | +5.7 ps | +52.3 ps | +53.4 ps |
| Setup, shift, SS | 10 ns | +804.5 ps | +658.3 ps | +675.3 ps | +798.7 ps | +792.8 ps |
| Hold, func | SS, TT, FF | +37.0, +22.8, +11.8 ps | +32.1, +24.8, +17.3 ps | +44.8, +30.1, +17.0 ps | +33.1, +18.2, +6.1 ps | +38.8, +21.2, +8.9 ps |
| Hold, shift | SS, TT, FF | +37.0, +22.8, +11.8 ps | +32.1, +24.8, +17.3 ps | +44.8, +30.1, +17.0 ps | +5.2, +7.6, +6.1 ps | +32.0, +20.6, +8.9 ps |
| Skew within `iclk`, `eclk` | 80 ps among flops, every corner | 30.8, 52.5 ps | 33.4, 44.5 ps | 29.1, 50.2 ps | 22.0, 45.9 ps | 65.9, 71.9 ps |
| Insertion delay, `iclk`, `eclk` | 350 ps at TT, not below 328 ps (2.0 and 2.1: 342 ps, 3.0 and 4.0: 339 ps) | 349.5, 341.7 ps | 347.1, 347.4 ps | 346.6, 346.8 ps | 344.5, 346.5 ps | 343.3, 340.9 ps |
| Port registers | 25 ps from their interface's mean | 19.3 ps | 18.9 ps | 17.2 ps | 17.2 ps | 10.4 ps |
| Hold buffers and delay cells | under 8% of standard-cell area | 4.73% | 4.72% | 5.20% | 4.45% | 3.92% |
| Idle over full-load power, TT | at most 14% (2.1: 11.0%, full load not above 23.239 mW) | 9.9% (1.780 of 17.925 mW) | 12.2% (2.788 of 22.802 mW) | 10.0% (2.274 of 22.702 mW) | 9.6% (1.728 of 17.975 mW) | 9.9% (2.011 of 20.399 mW) |
| SLVT cells | at most 32% | 0% | 8.8% | 10.5% | 0% | 0% |
| Static IR drop (estimate) | 3% per rail | VSS 1.41%, VDD 1.07% | VSS 1.65%, VDD 1.19% | VSS 1.66%, VDD 1.35% | VSS 1.36%, VDD 1.62% | VSS 1.25%, VDD 1.43% |
| Scan chains | 16 | 16, shift simulation passes | the same | the same | the same | the same |
| Uncontended latency | at most 10 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles |
| Sustained throughput | at least 3.6 vectors a cycle | 3.773 | 3.780 | 3.780 | 3.773 | 3.773 |
| Outline | 1.3 times as tall as wide; die 113.184 x 146.610 um at 54% (3.0: at most 14,000 um2, 66%; 4.0: at most 20,500 um2, 54%) | 16,594 um2, 54.1% at the floorplan | same die, core and pins | same die, core and pins | 103.680 x 135.000 um, 13,997 um2, 66.0% at the floorplan, 72.5% routed | 124.416 x 161.730 um, 20,122 um2, 53.9% at the floorplan, 59.6% routed |
| Port registers beside their pins | inputs within 20 um, credit and egress registers beside theirs | inputs within 2.17 um, credits 1.93 um, egress 6.22 um | not measured | not measured | inputs within 3.19 um, credits 3.19 um, egress 6.22 um | inputs within 3.29 um, credits 3.17 um, egress 6.63 um |
| Bank macros | eight `fakeregfile_128x64` | 8 | 8 | 8 | 8 | 16 `fakeregfile_64x64`, two a bank (stated departure) |

Releases 1.0, 1.1 and 1.2 share release 1.3's targets at 941 ps. Run
signoff-d013c47 gives them setup at SS of +42.2, +19.3 and +19.3 ps, shift
hold at SS of +1.6, +1.9 and +0.5 ps, port registers within 20.8, 19.8 and
19.8 ps of their means, and insertion of 349.1 ps (`iclk`) and 347.6 to
348.4 ps (`eclk`). Release 1.0's placement, which releases 1.1 and 1.2
keep, holds every input register within 2.39 um of its pin, the credit
registers within 1.93 um and the egress registers within 6.21 um.

## Status

The design is signed off. One run, signoff-d013c47, `make signoff` with
`--record` from a clean checkout of commit d013c47 with an empty build
folder, rebuilt every release and gave SIGNOFF PASS on `signoff/hvx.toml`
(28 checks), `hvx_eco.toml` (29), `hvx_spare.toml` (29), `hvx_metal.toml`
(28), `hvx_fast.toml` (28), `hvx_fast_idle.toml` (28), `hvx_compact.toml`
(28) and `hvx_split.toml` (28), and every project script passed on every
release, so `make signoff` ended without an error. The record it wrote to
`runs/signoff.csv` equals the one before it. After the record, each
release ran sign-off with `--release` in a folder of its own on the same
layouts: SIGNOFF PASS on every release, with 29 checks on releases 1.0,
1.3, 2.0, 2.1, 3.0 and 4.0 and 30 on releases 1.1 and 1.2. The hand-off
views of every release were written from those layouts. Each passes its
layout and constraints checks; the timing check passes on releases 3.0 and
4.0 and fails on releases 1.0 to 2.1 on arcs where the views are
pessimistic (`signoff/pending`). The abstracts of releases 2.0 and 2.1
agree with release 1.3's in size and every pin, and those of releases 3.0
and 4.0 keep every pin on its edge in its order at the released aspect.
The commits after d013c47 change documents, the reports in `runs/` and
the run named in the reason of the one row of `signoff/pending`; none of
them changes a source, a script, a setting, a check or a bound.

## Open and weak items

- The hand-off views of releases 1.0 to 2.1 are up to 14.7 ps pessimistic, in setup and hold, on ports whose worst path passes an AO32 cell with two inputs on one net, so the views' timing check fails on up to 222 checks a corner; release 1.0's, 1.1's and 1.2's views also read `in0_valid` hold 5.0 ps above the session at SS (run signoff-d013c47, `signoff/pending`, Siquijor-HVX Release Notes, section 8.3).
- Releases 1.0 to 1.2 hold shift at SS by +1.6, +1.9 and +0.5 ps, on `reg_rdata[2]` at its D pin; release 1.2's `rclk` spare flop sits on that register's leaf under the spare plan's last leaf rule (run signoff-d013c47, Siquijor-HVX Specification, section 13.3).
- Releases 2.0 and 2.1 hold setup at SS by +7.9 and +5.7 ps on the ready inputs into the merges, with 200 and 72 flops in the SLVT flavour; the router's extraction reads those paths up to 13 ps above sign-off's (run signoff-d013c47 and trial recover-2.1-flavor, record "Targets Met Again on the Layouts of the Credit Fix").
- Release 1.3's port register aim cost its setup at SS 42 ps (+49.2 ps without it in run signoff-a787ec9, +7.4 ps with it in run signoff-d013c47, on a scan input in functional mode).
- Release 1.2's mutant draw catches 27 of 30, against 28 of 30 on release 1.1 with the same RTL and draw: mutant 26, which sign-off proves equivalent on release 1.1, is left without a verdict by its proof on release 1.2 and counted as surviving (run signoff-d013c47); the run with `--release` on the same layout proves it equivalent and catches 28 of 30 (Siquijor-HVX Release Notes, section 4.3).
- Release 3.0's shift hold stands +5.2 ps at SS, and release 4.0's mutant draw catches 18 of 20 on control, against 19 in the other releases (run signoff-d013c47).
- At 800 ps only the testbench's registers run moves `rclk` through every phase against `iclk` (Siquijor-HVX Release Notes, section 8.4).
- Mutant 15 of the default draw acts on the register bridge and passes every bench run; the clock gate check's bridge probe, which runs on the RTL, catches it (Siquijor-HVX Release Notes, sections 3.3 and 5.5).
- A read taken twice across a test-mode capture is checked loosely by the testbench (Siquijor-HVX Release Notes, section 3.3).
- `make handoff` runs no constraints check, and `make eco-handoff` and `make spare-handoff` stop at the views' failing timing check before theirs, so the constraints checks of releases 1.0, 1.1 and 1.2 are run on their own by `make handoff-sdc-check` (all three pass on the views of run signoff-d013c47, Siquijor-HVX Release Notes, section 8.3).
- The hand-off constraints need `hvx_corner` per corner and a timer without the clock gate's conditional arc, and CI runs only the layout check's planted faults (Siquijor-HVX Release Notes, section 2.1).
- The planned size was corrected from about 48,000 to about 29,400 cells, from the synthesis runs of the stage depth (runs synth-depth20 to synth-depth32, record "Stage depth and the synthesis size", Siquijor-HVX Release Notes, section 2.1).
- Figures resting on the macro's typical-only model are estimates (Siquijor-HVX Release Notes, section 1).

## Building and testing

Each release has its own build and sign-off configuration, listed below.
`make signoff` rebuilds and signs off all eight, releases 1.0 to 1.3 in
order, and beside them the grade's two and then releases 3.0 and 4.0.
Release 1.3 is laid out from its own sources in `build/hvx-metal-layout`.
The rules that made it a metal-only change on release 1.2's spare cells
stay in `eco/metal/layout.mk`, outside the build and CI, and ran up to
commit 169d3cf.

| Release | Build | Sign-off configuration |
|---|---|---|
| 1.0 | `make final` | `signoff/hvx.toml` |
| 1.1 | `make eco-final` | `signoff/hvx_eco.toml` |
| 1.2 | `make spare-final` | `signoff/hvx_spare.toml` |
| 1.3 | `make metal-final`, in `build/hvx-metal-layout` | `signoff/hvx_metal.toml` |
| 2.0 | `make fast-final fast-base-timing fast-spare-final`, in `build/hvx-fast` | `signoff/hvx_fast.toml` |
| 2.1 | `make idle-final idle-base-timing idle-spare-final`, in `build/hvx-fast-idle` | `signoff/hvx_fast_idle.toml` |
| 3.0 | `make compact-final compact-base-timing compact-spare-final`, in `build/hvx-compact` | `signoff/hvx_compact.toml` |
| 4.0 | `make split-final split-base-timing split-spare-final`, in `build/hvx-split` | `signoff/hvx_split.toml` |

The test command, run by CI through `.ci/run`, is `make ci`. It runs the
sign-off command's function checks with coverage and mutants, the flow
through legal placement with the proof of the placed netlist, the early
sign-off, the floorplan and scan check, the clock gate check and the
planted faults of the project's checks, and the same checks in short for
releases 1.3, 2.0, 2.1, 3.0 and 4.0. Release 3.0's bench run is left to
`make signoff`, since its same-source check proves its RTL and bench equal
to release 1.3's, whose bench CI runs, and so is release 2.1's early
sign-off, since its placement takes release 2.0's constraints, outline,
pins and tap rules. For release 4.0 CI runs sign-off's lock, design and
bench checks, the source check, the clock gate check with its planted
wrapper, its flow through placement with the proof of the placed netlist,
the floorplan check and its planted misplaced macro, the early sign-off,
the joined-input and port reach checks and the bank proof. The bench
identity and the planted wrappers of the bank proof and the bench identity
run in `make signoff` alone. CI passed at commit d013c47 in 1,099 s
(18.3 minutes), and in a fresh clone of commit 542dfb6 with an empty home
folder in 1,010 s. The main targets are listed below.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make final` | release 1.0's netlist, placement and final layout under `build/hvx/` |
| `make signoff` | every release rebuilt, the full sign-off run and the project's checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF per corner, netlist and both modes' SDC at `build/hvx/handoff/`, with their checks |
| `make hold-report power-report RUN_NAME=...` | the two reports of the statement of work, in `runs/` |
| `make model` | the two protocol models (outside CI) |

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
| [doc/release_notes.rst](doc/release_notes.rst) | each release's change, build, figures, limits and closed items |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | table of runs and a record of each run that decided something |
| [runs/credit_decision.rst](runs/credit_decision.rst) | the stager's credit decision, its test, and the passes and results of the new layouts |
| [runs/layout_targets.rst](runs/layout_targets.rst) | the targets that the layouts of the credit fix missed, their causes, trials and the run of record |
| `runs/*_hold_buffers.txt`, `runs/*_power_report.txt` | each release's hold-buffer report by cause and idle over full-load power report, from run signoff-d013c47 (release 1.3's without a prefix) |
| [signoff/pending](signoff/pending) | every miss still open, with its figure |
