# Otter-CRE

Otter-CRE is one collective reduction slice of an AI cluster NIC. It takes chunks
of 32 BF16 or OCP FP8 elements on a 256-bit AXI4-Stream input, adds each element
into an FP32 partial held in eight 128x64 register-file macros, and sends the sum,
rounded to the chunk's format, on a 256-bit AXI4-Stream output once every expected
contribution has arrived. A daisy-chained register ring on its own clock holds the
configuration and status. The block is hardened flat as `otter_cre` on ASAP7 at
800 MHz.

<img src="doc/floorplan.png" width="320" alt="Final layout of run r10: standard cells coloured by unit, the eight macros labelled by group and index, pins on the die edge">

The picture shows the final layout of run r10 with the standard cells coloured
by unit and each macro labelled by its group and index. Registers and clock
gates are assigned by their RTL names and the other cells through the nets they
drive, so the colours of unnamed logic are inferred. The routed signal layers
are shown in [doc/layout.png](doc/layout.png).

The block is signed off: `signoff run signoff/otter_cre.toml` gave **SIGNOFF
PASS** (28 checks passed, 5 with nothing to judge, none pending) on the layout
built by the flow of commit 1d0d7ba with the RTL frozen at d7db934, run r10. The
figures below come from that run unless the row names another, and every run is
listed in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | +33.4 ps worst slack (func, SS) | sign-off, r10 |
| Hold, SS and FF | 10 ps uncertainty | +9.2 ps worst slack (FF) | sign-off, r10 |
| Scan shift mode | 10 ns on both clocks | +4,446 ps setup, +9.2 ps hold | sign-off, r10 |
| Chunk interval, sustained workload | at most 4.0 cycles | 4.000 | bench, r10 |
| Input stall cycles, sustained workload | 0 | 0 | bench, r10 |
| Core clock insertion delay, SS / FF | at most 350 ps | 201.1 / 126.7 ps (largest) | clock report, r10 |
| Core clock skew, SS / FF | at most 80 ps | 35.3 / 20.9 ps | clock report, r10 |
| Static IR drop per rail | at most 3% | 0.69% VDD, 0.75% VSS | sign-off, r10 |
| Die area | at most 13,106 um² (outline frozen with the RTL) | 13,106 um² (114.48 x 114.48 um) | sign-off goal, r10 |
| Aspect ratio | at most 1.3 | 1.00 | layout target check, r10 |
| Starting utilization | 54% | 54.03% at the floorplan, 64.7% final | floorplan, r10 |
| SLVT share | at most 32% of cells | 6.8% | layout target check, r10 |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off, r10 |
| Cells | about 28,000 planned from the synthesized netlist, at most 56,000 | 28,002 synthesized, 35,714 placed | sign-off, r10 |
| Power, sustained workload | no limit | 59.86 mW, 55.53 mW of it in the macros | sign-off, r10 |
| DRC, LVS, routing | no error | 0 violations | sign-off, r10 |
| Coverage | 90% of lines and branches | 99.5% and 99.3% | sign-off, r10 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off, r10 |
| Hand-off views | each view agrees with the layout | constraints within 1 ps, model within 0.65 ps | `make handoff`, r10 |

The block is flat, so sign-off's timing is also the flat timing across the
hierarchy. The macro has a typical-only Liberty view and no layout, so every
figure that touches it (its paths, power and IR drop) is an estimate. The
five worst setup and hold paths, and what limits them, are in the record of
run r10.

## What is closed and what is open

Closed: the specification, interface, review and integration documents in
`doc/`, the reference model and vectors, the RTL (frozen at d7db934), the
self-checking testbench, synthesis, scan, the floorplan with its outline frozen
in the settings, power grid, placement, clock tree, routing, the ECO stage,
GDS, the hand-off views with their own checks, and the whole sign-off in both
modes at every corner, with the project's own checks (clock report, layout
targets, floorplan, scan shift and four-state simulations). The flow's timer
agrees with sign-off on the same parasitics: hold is equal at every corner and
mode, setup on register paths is within 5 ps, and the larger difference at the
output ports is explained path by path (run r07).

Open or known weak:

- The plan started from an estimate of about 52,000 cells. The synthesized
  design has 28,002 at `SLOTS` = 64, its largest allowed value, and the planned
  size and outline now follow that figure. No function was added to reach the
  estimate (run r01, specification sections 9.2 and 11).
- Sign-off reads the locked `cells = 56000` as the planned size and bounds the
  synthesized cells at 1.5 times it, 84,000, where the limit's own comment calls
  56,000 the ceiling. The design meets both readings (run r10).
- Mutant 28 (a write enable of the last quarter of output buffer beat 3)
  survives. An induction proof on the send path shows every valid beat and
  every other output equal, and its one difference is `m_axis_tdata` in the
  first cycle of a core reset while `m_axis_tvalid` is 0, where the interface
  defines no data, so no testbench check is added for it (run r08).
- The worst hold paths are scan connections at +9.2 ps against a repair margin
  of 10 ps, read 0.6 ps better by the router's extraction than by sign-off's
  (run r10).

## Hand-off views

`make handoff` builds the views below into `build/final/` from the final layout
and fails when any of their checks fails. The views read the router's
extraction in a clean build, and sign-off's with
`VIEW_PARASITICS=build/signoff/otter_cre/parasitics` after a sign-off run.

| View | File | Check |
|---|---|---|
| Layout | `otter_cre.gds` | sign-off's DRC and LVS |
| Abstract | `otter_cre.lef` | size, pins and obstructions against the final DEF |
| Netlist | `otter_cre.v` | sign-off's equivalence and gate-level simulation |
| Timing model, SS / TT / FF | `otter_cre_<corner>.lib` | port timing within 2 ps or 2% of the flat netlist at SS and FF |
| Parasitics, SS / TT / FF | `otter_cre_<corner>.spef` | every loaded net annotated |
| Constraints, func and shift at each corner | `otter_cre_<mode>_<corner>.sdc` | plain SDC, port slacks within 1 ps of `constraints/` |
| Clock latency, SS / FF | `otter_cre_clock_<corner>.rpt` | insertion delay and skew limits |

How the top uses them is described in [doc/integration.rst](doc/integration.rst).

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenSTA and KLayout, and the four team tools listed with their versions in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the CI checks: bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check, four-state check, scan shift |
| `make synth` | synthesis into `build/synth/otter_cre.v` |
| `make place` | floorplan, power grid, scan and placement into `build/layout/` |
| `make signoff` | the layout to GDS, the whole sign-off run and the project's own checks on the final netlist |
| `make handoff` | the hand-off views and their checks in `build/final/` |
| `make floorplan-picture` | the picture above, from the final DEF |

The test command is `make ci`; CI runs it through `.ci/run`.

## Release 1.0

Release 1.0 is the tag `v1.0`. It is the design signed off in run r10: the RTL
frozen at d7db934, the outline of 114.48 x 114.48 um frozen with it, and the
layout that the committed flow builds from them. A clean clone of the tagged
commit rebuilt the same final DEF and GDS and passed `make signoff` and
`make handoff` again, and `signoff run signoff/otter_cre.toml --release`
passed on that layout. The record of run r10 gives the details.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the project's own models of the macro and clock gate cell |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and settings |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, design review, integration notes, pictures |
| `runs/` | run log and records |
