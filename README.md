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

STATUS_TEXT

## Targets and results

The targets of the statement of work are listed below against the measured
figures. Each figure names the run that made it.

TARGET_TABLE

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
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | table of runs and a record of each run that decided something |
| [signoff/pending](signoff/pending) | every open item with its figure |
