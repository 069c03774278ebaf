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

## Status

The figures below come from the run signoff-3a778df: the layout built from
commit 8631365 by `make final`, the sign-off command with `--record`, and the
project's own checks after it (commit 3a778df adds only a run record; later
commits change only documents). The RTL is frozen at commit ba81d1d.

- Closed: every check of the sign-off command in both modes at SS, TT and FF,
  with DRC, LVS, IR drop, power, gate-level simulation, coverage and mutants.
  The verdict is SIGNOFF PASS, and `runs/signoff.csv` holds its figures.
  Excerpts are in the record "Sign-off of the macro rows layout" in `runs/`.
- Closed: the project's own checks (skew, port registers, SLVT share, hold
  cells by cause, scan shift simulation through all 16 chains, four-state
  reset check, idle over full-load power).
- Open: the insertion delay of `iclk` is 353.1 ps at TT, 3.1 ps over the
  350 ps of the pipes' trees (`eclk` 349.0 ps). Three attempts are recorded
  in `runs/`, the best being the last. It stands in `signoff/pending`.
- The planned size of about 48,000 cells was corrected to about 29,400 by
  the sizing rule of the specification, since no legal staging depth comes
  within 10% of it (record "Stage depth and the synthesis size" in
  `runs/`). Nothing was padded or cut.
- Figures that rest on the macro's typical-only timing and power views
  (paths through the macros, macro power, IR drop) are estimates.
- Sign-off's own `clock_skew_ns` figure reads 106 ps. The target is judged
  by the project's script instead, as design review R9 records: the spread
  of clock arrival over the flip-flops of each clock, without on-chip
  derates, which reads 31.9 ps for `iclk` and 49.7 ps for `eclk`. How much
  of the sign-off figure comes from derates or from pairs across clocks was
  not analysed.

## Targets and results

The targets of the statement of work are listed below against the measured
figures. Each figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func | SS, 941 ps | +71.2 ps (TT +193.2, FF +256.8) | signoff-3a778df |
| Setup, shift | SS, 10 ns | +826.4 ps | signoff-3a778df |
| Hold, func | SS, TT, FF | +22.5, +15.0, +6.9 ps | signoff-3a778df |
| Hold, shift | SS, TT, FF | +6.7, +7.8, +6.9 ps | signoff-3a778df |
| Skew within `iclk`, `eclk` | 80 ps, every corner | 31.9 ps, 49.7 ps | signoff-3a778df, `make measure` |
| Insertion delay | 350 ps at TT | `iclk` 353.1 ps (open), `eclk` 349.0 ps | signoff-3a778df, `make measure` |
| Port registers | 25 ps from their interface's mean | 20.4 ps worst | signoff-3a778df, `make measure` |
| Hold buffers and delay cells | under 8% of standard-cell area | 5.25% (4,481 cells, 382.8 um2) | signoff-3a778df, `make measure` |
| Idle over full-load power | at most 14% | 9.8% (1.840 over 18.727 mW) | signoff-3a778df, `make power-ratio` |
| SLVT cells | at most 32% | 0% | signoff-3a778df, `make measure` |
| Static IR drop | 3% per rail | VSS 1.46%, VDD 1.10% (estimate, macros at 1.5 mW each) | signoff-3a778df |
| Scan chains | 16 | 16 chains of 748 to 749 flops, shift simulation passes | signoff-3a778df, `make scan-shift` |
| Uncontended latency | at most 10 cycles | 8 cycles | signoff-3a778df, bench run latency |
| Sustained throughput | at least 3.6 vectors a cycle | 3.773 | signoff-3a778df, bench run workload |
| Outline | 1.3 times as tall as wide, 54% utilization | die 113.184 x 146.610 um, core 111.024 x 144.450 um, 53.7% at the floorplan | signoff-3a778df |

## Building and testing

The test command, run by CI through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and
mutants), the flow through legal placement with the equivalence proof of the
placed netlist, the early sign-off of the placed layout in both modes, and the
floorplan and scan check with its planted faults. Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist at `build/hvx/synth/` |
| `make place` | floorplan, power grid, scan and placement at `build/hvx/place/` |
| `make final` | clock tree, repair, routing, ECO and finish at `build/hvx/final/` |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and both modes' SDC at `build/hvx/handoff/` |
| `make signoff` | every level rebuilt and the full sign-off run |
| `make measure` | skew, insertion delay, port registers, utilization, SLVT share, hold cells |
| `make scan-shift`, `make xcheck-final`, `make power-ratio` | scan shift simulation, four-state reset check, idle over full-load power |
| `make model` | the two protocol models (outside CI) |

The build needs the machine's `signoff` command (the project's sign-off), the
ASAP7 platform of the installed flow scripts, OpenROAD, KLayout, Verilator
and the four tools of synthesis, layout, simulation and equivalence that
[tools/README.rst](tools/README.rst) names with their versions. `build/` may
be a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: clocks, resets, pipeline, floorplan, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, supplies, clocks, resets and scan for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | table of runs and a record of each run that decided something |
| [signoff/pending](signoff/pending) | every open item with its figure |
