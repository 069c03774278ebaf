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

Release 4.0, drawn from run signoff-169d3cf's layout, cells coloured by
unit (Siquijor-HVX Release Notes, section 5.4), macros drawn as outlines,
each bank a column of two macros.

## Targets and results

The targets of the statement of work are listed below. Release 4.0's
figures come from run signoff-169d3cf at commit 169d3cf, release 3.0's
from run signoff-dd6d21a, and the others from run signoff-4027733, whose
layouts both later runs rebuilt byte for byte. The Siquijor-HVX Release
Notes, sections 5.3, 6.3, 7.3, 8.2, 9.3 and 10.3, name the check behind
each figure. Release 3.0 starts at 66% utilization at the floorplan, and
release 4.0 holds sixteen 64-word macros where the statement of work names
eight 128x64 macros, each a stated departure for that release alone, and
every other target holds as written.

| Target | Limit | Release 1.3 | Release 2.0 | Release 2.1 | Release 3.0 | Release 4.0 |
|---|---|---|---|---|---|---|
| Setup, func, SS | 941 ps (2.0 and 2.1: 800 ps) | +40.7 ps | +7.0 ps | +6.6 ps | +74.0 ps | +16.5 ps (a scan input's bound; register paths +31.3 ps) |
| Setup, shift, SS | 10 ns | +826.4 ps | +676.3 ps | +657.9 ps | +793.3 ps | +810.7 ps |
| Hold, func | SS, TT, FF | +22.5, +15.0, +6.7 ps | +27.0, +16.7, +9.9 ps | +25.6, +16.5, +9.7 ps | +35.8, +19.7, +8.7 ps | +36.7, +20.2, +8.6 ps |
| Hold, shift | SS, TT, FF | +6.7, +7.8, +6.7 ps | +5.1, +6.5, +6.7 ps | +7.4, +7.6, +8.3 ps | +4.9, +5.8, +8.7 ps | +36.2, +20.2, +8.6 ps |
| Skew within `iclk`, `eclk` | 80 ps among flops, every corner | 31.9, 49.8 ps | 54.1, 44.9 ps | 64.6, 39.7 ps | 37.2, 48.3 ps | 67.9, 58.7 ps |
| Insertion delay, `iclk`, `eclk` | 350 ps at TT, not below 328 ps (2.0 and 2.1: 342 ps, 3.0 and 4.0: 339 ps) | 348.9, 348.7 ps | 346.1, 347.5 ps | 348.8, 346.7 ps | 347.8, 347.3 ps | 345.6, 340.3 ps |
| Port registers | 25 ps from their interface's mean | 20.3 ps | 21.0 ps | 18.0 ps | 25.0 ps (24.97) | 16.1 ps |
| Hold buffers and delay cells | under 8% of standard-cell area | 5.11% | 5.35% | 4.50% | 4.33% | 4.33% |
| Idle over full-load power, TT | at most 14% (2.1: 11.0%, full load not above 23.239 mW) | 9.8% (1.849 of 18.807 mW) | 13.0% (3.023 of 23.209 mW) | 10.4% (2.346 of 22.525 mW) | 10.0% (1.870 of 18.717 mW) | 9.7% (1.940 of 19.977 mW) |
| SLVT cells | at most 32% | 0% | 8.2% | 8.5% | 0% | 0% |
| Static IR drop (estimate) | 3% per rail | VSS 1.45%, VDD 1.10% | VSS 1.66%, VDD 1.49% | VSS 1.65%, VDD 1.16% | VSS 1.42%, VDD 1.64% | VSS 1.40%, VDD 1.46% |
| Scan chains | 16 | 16, shift simulation passes | the same | the same | the same | the same |
| Uncontended latency | at most 10 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles |
| Sustained throughput | at least 3.6 vectors a cycle | 3.773 | 3.780 | 3.780 | 3.773 | 3.773 |
| Outline | 1.3 times as tall as wide; die 113.184 x 146.610 um at 54% (3.0: at most 14,000 um2, 66%; 4.0: at most 20,500 um2, 54%) | 16,594 um2, 53.7% at the floorplan | same die, core and pins, 54.1% | same die, core and pins, 54.5% | 103.680 x 135.000 um, 13,997 um2, 65.7% at the floorplan, 73.5% routed | 124.416 x 161.730 um, 20,122 um2, 53.8% at the floorplan, 60.0% routed |
| Bank macros | eight `fakeregfile_128x64` | 8 | 8 | 8 | 8 | 16 `fakeregfile_64x64`, two a bank (stated departure) |

## Status

Release 4.0 is signed off. Run signoff-169d3cf, `make signoff` with
`--record` from a clean checkout of commit 169d3cf with an empty build
folder, gave SIGNOFF PASS on all eight configurations, and every project
script passed on all eight databases. The final DEFs of releases 1.0 to
3.0 are byte for byte those of run signoff-dd6d21a. The run with
`--release` on `signoff/hvx_split.toml` then gave SIGNOFF PASS, and
release 4.0's views, spare report and both reports were written from that
build. Its views pass their layout, constraints and timing checks, the
constraints check once the hand-off writer kept the macro derate that the
constraints now give through a variable (commit dfc6dc5), and its abstract
passes the resized LEF comparison with release 1.3's. The views
of releases 2.0 and 2.1 were written again from that build with their
spare reports. The views of releases 1.3, 2.0 and 2.1 still fail the
timing check on arcs where they are pessimistic, and `signoff/pending`
holds that miss with one more of the earlier releases, listed below.

## Open and weak items

- Release 4.0's least setup slack at SS, +16.5 ps, lies on a scan input's bound that the shift mode's hold cells fill, its `eclk` insertion stands 1.3 ps above its 339 ps bound, its macros' write clocks come up to 61.1 ps after the registers that feed them at the tree stage and up to 57 ps after the `iclk` flops' mean at SS on the signed-off layout, and its plan was written while its trial layout was built (run signoff-169d3cf, Siquijor-HVX Release Notes, section 10.5).
- Release 3.0's `in2_credit` and `in2_valid` registers stand 24.97 ps from their interface's mean against the 25 ps limit, the barred cells cost 4.3% of synthesized area, and the ingress strips keep about 300 um2 of rows from other cells (run signoff-dd6d21a, Siquijor-HVX Release Notes, section 9.5).
- Releases 1.0 to 1.3 leave 18 input registers over 20 um from their pins and every credit register over 40 um (release 1.0's placed layout of run signoff-169d3cf), which stands in `signoff/pending` (Siquijor-HVX Release Notes, section 9.5).
- The hand-off views of releases 1.3 to 2.1 are up to 16.4 ps pessimistic, in setup and hold, on the ports whose worst path passes an AO32 cell with two inputs on one net, so the views' timing check fails on 7 to 213 checks a corner (run signoff-4027733, Siquijor-HVX Release Notes, section 8.4).
- At 800 ps only the testbench's registers run moves `rclk` through every phase against `iclk` (Siquijor-HVX Release Notes, section 8.4).
- Release 2.1's setup holds +6.6 ps at SS (run signoff-4027733), one word gate's enable meets with +35.2 ps (run signoff-ba7109b) against +38.8 ps planned, and one stager branch can no longer be taken (Siquijor-HVX Release Notes, section 7.4).
- Release 2.0's idle ratio is 13.0% and its setup holds +7.0 ps at SS (run signoff-4027733), and its scan ports are bounded by two periods (Siquijor-HVX Release Notes, section 6.4).
- Release 1.3's used spares stretch the gate and flop reach, its `no_credit` flags are outside the scan chains, and its first three ECO trials were not kept (Siquijor-HVX Release Notes, section 5.5).
- Release 1.2's rerouted-net bound was raised after a failed run, and ten spare flops have no gate or a narrow one (release 1.2's layout of run signoff-2fa237e, Siquijor-HVX Release Notes, section 4.3).
- Mutant survivors act on clock gating alone, and mutant 15 of release 1.3 passes every bench run (Siquijor-HVX Release Notes, sections 3.3 and 5.5).
- A read taken twice across a test-mode capture is checked loosely by the testbench (Siquijor-HVX Release Notes, section 3.3).
- The hand-off constraints need `hvx_corner` per corner and a timer without the clock gate's conditional arc, and CI runs only the layout check's planted faults (Siquijor-HVX Release Notes, section 2.1).
- The planned size was corrected from about 48,000 to about 29,400 cells (Siquijor-HVX Release Notes, section 2.1).
- Figures resting on the macro's typical-only model are estimates (Siquijor-HVX Release Notes, section 1).

## Building and testing

Each release has its own build and sign-off configuration, listed below.
`make signoff` rebuilds and signs off all eight, releases 1.0 to 1.3 in
order, and beside them the grade's two and then releases 3.0 and 4.0.

| Release | Build | Sign-off configuration |
|---|---|---|
| 1.0 | `make final` | `signoff/hvx.toml` |
| 1.1 | `make eco-final` | `signoff/hvx_eco.toml` |
| 1.2 | `make spare-final` | `signoff/hvx_spare.toml` |
| 1.3 | `make metal-final` | `signoff/hvx_metal.toml` |
| 2.0 | `make fast-final fast-base-timing fast-spare-final`, in `build/hvx-fast` | `signoff/hvx_fast.toml` |
| 2.1 | `make idle-final idle-base-timing idle-spare-final`, in `build/hvx-fast-idle` | `signoff/hvx_fast_idle.toml` |
| 3.0 | `make compact-final compact-base-timing compact-spare-final`, in `build/hvx-compact` | `signoff/hvx_compact.toml` |
| 4.0 | `make split-final split-base-timing split-spare-final`, in `build/hvx-split` | `signoff/hvx_split.toml` |

The test command, run by CI through `.ci/run`, is `make ci`. It runs the
sign-off command's function checks with coverage and mutants, the flow
through legal placement with the proof of the placed netlist, the early
sign-off, the floorplan and scan check, the clock gate check and the
planted faults of the project's checks, and the same checks in short for
releases 1.3, 2.0, 2.1, 3.0 and 4.0. For release 4.0 that is sign-off's
lock, design and bench checks, the source check, the clock gate check with
its planted wrapper, its flow through placement with the proof of the
placed netlist, the floorplan check and its planted misplaced macro, the
early sign-off, the joined-input and port reach checks, the bank proof and
the bench identity. The planted wrappers of the bank proof and the bench
identity run in `make signoff` alone, since CI took 1,230 s with them at
commit c96d82a. It passed in 19 minutes (1,130 s) in a fresh clone of commit
e8c1309 with an empty home folder. The main targets are listed below.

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
| [runs/split_hold_buffers.txt](runs/split_hold_buffers.txt), [runs/split_power_report.txt](runs/split_power_report.txt) | release 4.0's hold-buffer report by cause and idle over full-load power report, from run signoff-169d3cf |
| [runs/compact_hold_buffers.txt](runs/compact_hold_buffers.txt), [runs/compact_power_report.txt](runs/compact_power_report.txt) | release 3.0's hold-buffer report by cause and idle over full-load power report, from run signoff-dd6d21a |
| [runs/fast_idle_hold_buffers.txt](runs/fast_idle_hold_buffers.txt), [runs/fast_idle_power_report.txt](runs/fast_idle_power_report.txt) | release 2.1's hold-buffer report by cause and idle over full-load power report, from run signoff-4027733, beside release 2.0's of the same run and release 1.3's of run signoff-16b0337 |
| [signoff/pending](signoff/pending) | every miss still open, with its figure |
