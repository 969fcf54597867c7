# Otter-CRE

Otter-CRE is one collective reduction slice of an AI cluster NIC. It takes chunks
of 32 BF16 or OCP FP8 elements on a 256-bit AXI4-Stream input, adds each element
into an FP32 partial held in eight 128x64 register-file macros, and sends the sum,
rounded to the chunk's format, on a 256-bit AXI4-Stream output once every expected
contribution has arrived. A daisy-chained register ring on its own clock holds the
configuration and status. The block is hardened flat as `otter_cre` on ASAP7 at
800 MHz.

<img src="doc/layout.png" width="320" alt="Routed otter_cre, signal layers M2 to M7">

The block is signed off: `signoff run signoff/otter_cre.toml` gave **SIGNOFF PASS**
(29 checks passed, none pending) on the layout of commit 8b9c0ef with the RTL frozen
at d7db934, run r05. The figures below come from that run unless the row names
another; every run is listed in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | +35.6 ps worst slack (func, SS) | sign-off, r05 |
| Hold, SS and FF | 10 ps uncertainty | +11.1 ps worst slack (FF) | sign-off, r05 |
| Scan shift mode | 10 ns on both clocks | +4,442 ps setup, +11.1 ps hold | sign-off, r05 |
| Chunk interval, sustained workload | at most 4.0 cycles | 4.000 | bench, r05 |
| Input stall cycles, sustained workload | 0 | 0 | bench, r05 |
| Core clock insertion delay, SS / FF | at most 350 ps | 200.0 / 127.1 ps (largest) | clock report, r05 |
| Core clock skew, SS / FF | at most 80 ps | 34.7 / 21.6 ps | clock report, r05 |
| Static IR drop per rail | at most 3% | 0.69% VDD, 0.75% VSS | sign-off, r05 |
| Aspect ratio | at most 1.3 | 1.00 | layout target check, r05 |
| Starting utilization | 54% | 54.03% (die 114.48 x 114.48 um) | floorplan, r05 |
| SLVT share | at most 32% of cells | 7.8% | layout target check, r05 |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off, r05 |
| Cells | about 28,000 planned from the synthesized netlist, at most 56,000 | 28,002 synthesized, 36,325 placed | sign-off, r05 |
| Die area | at most 13,106 um² (outline frozen with the RTL) | 13,106 um² (114.48 x 114.48 um) | floorplan, r05 |
| DRC, LVS, routing | no error | 0 violations | sign-off, r05 |
| Coverage | 90% of lines and branches | 99.5% and 99.3% | sign-off, r05 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off, r05 |

The block is flat, so sign-off's timing is also the flat timing across the
hierarchy. The macro has a typical-only Liberty view and no layout, so every
figure that touches it (its paths, power and IR drop) is an estimate.

## What is closed and what is open

Closed: the specification, interface, review and integration documents in
`doc/`, the reference model and vectors, the RTL (frozen at d7db934), the
self-checking testbench, synthesis, scan, floorplan, power grid, placement,
clock tree, routing, ECO stage, GDS, hand-off views and the whole sign-off in
both modes at every corner, with the project's own checks (clock report, layout
targets, scan shift and four-state simulations).

Open or known weak:

- The plan started from an estimate of about 52,000 cells. The synthesized
  design has 28,002 at `SLOTS` = 64, its largest allowed value, and the planned
  size and outline now follow that figure; no function was added to reach the
  estimate (run r01, specification sections 9.2 and 11).
- Mutant 28 (a write enable of the last quarter of one output buffer beat)
  survives; no input is known to reveal it (run r05).
- The ECO stage's timer read 23 ps more hold pessimism than sign-off from the
  same parasitics; this was not investigated, and the ECO uses the router's own
  extraction by default (run r05).

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
KLayout, and the four team tools listed with their versions in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the CI checks: bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check, four-state check, scan shift |
| `make synth` | synthesis into `build/synth/otter_cre.v` |
| `make place` | floorplan, power grid, scan and placement into `build/layout/` |
| `make signoff` | the layout to GDS, the whole sign-off run and the project's own checks on the final netlist |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC by mode and clock reports in `build/final/` |

The test command is `make ci`; CI runs it through `.ci/run`.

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
| `doc/` | specification, interface, design review |
| `runs/` | run log and records |
