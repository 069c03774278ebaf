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

Release 4.0, drawn from run signoff-a19b36c's layout, cells coloured by
unit (Siquijor-HVX Release Notes, section 5.4), macros drawn as outlines,
each bank a column of two macros.

## Targets and results

Every release's stager counts a vector that took no credit in the credit
decision of its own cycle (Siquijor-HVX Interface, section 3), so every
release was synthesized and laid out again. The targets of the statement of
work are listed below against the figures of run signoff-a19b36c, `make
signoff` with `--record` from a clean checkout of commit a19b36c, completed
at commit c914e2c in its own build folder after the disk filled (the
Siquijor-HVX Release Notes, section 1, give the split and name the check
behind each figure). Release 3.0 starts at 66% utilization at the
floorplan, and release 4.0 holds sixteen 64-word macros where the statement
of work names eight 128x64 macros, each a stated departure for that release
alone, and every other target holds as written. A figure in bold misses its
target and stands in `signoff/pending`.

| Target | Limit | Release 1.3 | Release 2.0 | Release 2.1 | Release 3.0 | Release 4.0 |
|---|---|---|---|---|---|---|
| Setup, func, SS | 941 ps (2.0 and 2.1: 800 ps) | +18.6 ps | +1.8 ps | **-5.0 ps** | +54.7 ps | +40.6 ps |
| Setup, shift, SS | 10 ns | +802.4 ps | +667.9 ps | +669.5 ps | +794.7 ps | +810.0 ps |
| Hold, func | SS, TT, FF | +35.1, +22.4, +10.8 ps | +30.3, +18.7, +9.9 ps | +28.5, +16.9, +9.9 ps | +31.4, +17.9, +8.5 ps | +26.1, +19.4, +9.4 ps |
| Hold, shift | SS, TT, FF | +35.1, +22.4, +10.8 ps | +28.2, +18.4, +9.9 ps | +28.5, +16.9, +9.9 ps | +4.3, +8.5, +8.5 ps | +23.4, +15.9, +9.4 ps |
| Skew within `iclk`, `eclk` | 80 ps among flops, every corner | 40.5, 46.4 ps | 24.6, 41.3 ps | 33.7, 51.6 ps | 25.8, 43.0 ps | 65.1, 69.1 ps |
| Insertion delay, `iclk`, `eclk` | 350 ps at TT, not below 328 ps (2.0 and 2.1: 342 ps, 3.0 and 4.0: 339 ps) | 347.9, 348.3 ps | 347.4, 347.4 ps | **331.7**, 347.2 ps | 347.1, 341.1 ps | 343.0, 343.9 ps |
| Port registers | 25 ps from their interface's mean | 15.8 ps | **30.4 ps** | **30.3 ps** | 23.3 ps | 14.2 ps |
| Hold buffers and delay cells | under 8% of standard-cell area | 4.27% | 4.34% | 4.11% | 4.48% | 4.55% |
| Idle over full-load power, TT | at most 14% (2.1: 11.0%, full load not above 23.239 mW) | 10.2% (1.866 of 18.373 mW) | 12.6% (2.858 of 22.602 mW) | 10.3% (2.338 of 22.793 mW) | 9.7% (1.751 of 18.122 mW) | 9.8% (1.926 of 19.685 mW) |
| SLVT cells | at most 32% | 0% | 10.4% | 10.3% | 0% | 0% |
| Static IR drop (estimate) | 3% per rail | VSS 1.46%, VDD 1.07% | VSS 1.67%, VDD 1.21% | VSS 1.68%, VDD 1.39% | VSS 1.55%, VDD 1.65% | VSS 1.25%, VDD 1.45% |
| Scan chains | 16 | 16, shift simulation passes | the same | the same | the same | the same |
| Uncontended latency | at most 10 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles |
| Sustained throughput | at least 3.6 vectors a cycle | 3.773 | 3.780 | 3.780 | 3.773 | 3.773 |
| Outline | 1.3 times as tall as wide; die 113.184 x 146.610 um at 54% (3.0: at most 14,000 um2, 66%; 4.0: at most 20,500 um2, 54%) | 16,594 um2, 54.1% at the floorplan | same die, core and pins, 54.5% | same die, core and pins, 54.6% | 103.680 x 135.000 um, 13,997 um2, 66.0% at the floorplan, 72.6% routed | 124.416 x 161.730 um, 20,122 um2, 53.9% at the floorplan, 59.2% routed |
| Bank macros | eight `fakeregfile_128x64` | 8 | 8 | 8 | 8 | 16 `fakeregfile_64x64`, two a bank (stated departure) |

## Status

Releases 1.0, 1.1, 1.2, 1.3, 2.0, 3.0 and 4.0 are signed off by the
sign-off command, and release 2.1 is not. Run signoff-a19b36c gave SIGNOFF
PASS, with the record, on `signoff/hvx.toml` (28 checks),
`hvx_eco.toml` (29), `hvx_spare.toml` (29), `hvx_metal.toml` (28),
`hvx_fast.toml` (28), `hvx_compact.toml` (28) and `hvx_split.toml` (28),
and SIGNOFF OPEN on `hvx_fast_idle.toml`, whose setup at SS misses by
5.0 ps on the ready inputs into the merges. Every project script passed on
releases 1.0 to 1.3, 3.0 and 4.0. On release 2.0 the port register check
fails (egress 1 at 30.4 ps), and on release 2.1 the port register check
(30.3 ps) and the `iclk` insertion (331.7 ps against 342 ps) fail. Each
miss stands in `signoff/pending` with its figure and what was tried. The
views of releases 1.3, 2.0 and 2.1 were written from final layouts byte
for byte those of the run:
they pass their layout and constraints checks and fail the timing check on
arcs where they are pessimistic, as before. The runs with `--release`, the
views of the other releases and the abstract comparisons were not run on
the new layouts.

## Open and weak items

- Release 2.1 misses setup at SS by 5.0 ps on 25 endpoints (the ready inputs into merges 1 and 2), its `iclk` insertion reads 331.7 ps against 342 ps, and its port registers stand up to 30.3 ps from their interface's mean; release 2.0 holds setup at +1.8 ps at SS and leaves egress 1 at 30.4 ps (run signoff-a19b36c, `signoff/pending`, Siquijor-HVX Release Notes, sections 6.4 and 7.4).
- Releases 1.0 to 1.3 leave up to 46 input registers over 20 um from their pins and every credit register over 40 um (run signoff-a19b36c, `signoff/pending`).
- The hand-off views of releases 1.3, 2.0 and 2.1 are up to 15.6 ps pessimistic, in setup and hold, on ports whose worst path passes an AO32 cell with two inputs on one net, so the views' timing check fails on up to 200 checks a corner (run signoff-a19b36c, Siquijor-HVX Release Notes, section 8.3).
- Release 3.0's shift hold stands +4.3 ps at SS, and release 4.0's mutant draw catches 18 of 20 on control, against 19 in the other releases (run signoff-a19b36c).
- The RTL comment of release 1.3's stager instance still says that spare flops hold the `no_credit` flags, which is true only of the metal-only layouts that ran up to commit 169d3cf.
- At 800 ps only the testbench's registers run moves `rclk` through every phase against `iclk` (Siquijor-HVX Release Notes, section 8.4).
- Mutant 15 of the default draw acts on the register bridge and passes every bench run; the clock gate check's bridge probe, which runs on the RTL, catches it (Siquijor-HVX Release Notes, sections 3.3 and 5.5).
- A read taken twice across a test-mode capture is checked loosely by the testbench (Siquijor-HVX Release Notes, section 3.3).
- The hand-off constraints need `hvx_corner` per corner and a timer without the clock gate's conditional arc, and CI runs only the layout check's planted faults (Siquijor-HVX Release Notes, section 2.1).
- The planned size was corrected from about 48,000 to about 29,400 cells (Siquijor-HVX Release Notes, section 2.1).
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
run in `make signoff` alone. CI passed in 1,055 s (17.6 minutes) in a
fresh clone of commit bff6576 with an empty home folder; with those runs
it had taken 1,235 s at commit c914e2c. The main targets are listed below.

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
| `runs/*_hold_buffers.txt`, `runs/*_power_report.txt` | each release's hold-buffer report by cause and idle over full-load power report, from run signoff-a19b36c (release 1.3's without a prefix) |
| [signoff/pending](signoff/pending) | every miss still open, with its figure |
