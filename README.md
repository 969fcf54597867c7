# Otter-CRE

Otter-CRE is one collective reduction slice of an AI cluster NIC. It takes chunks
of 32 BF16 or OCP FP8 elements on a 256-bit AXI4-Stream input, adds each element
into an FP32 partial held in eight 128x64 register-file macros, and sends the sum,
rounded to the chunk's format, on a 256-bit AXI4-Stream output once every expected
contribution has arrived. A daisy-chained register ring on its own clock holds the
configuration and status. The block is hardened flat as `otter_cre` on ASAP7 at
800 MHz.

<img src="doc/layout.png" width="320" alt="Placed otter_cre: four lane-pair tiles with their macros at the centre">

The design is **not signed off**. The figures below come from the runs named in
their rows; the commit of each run is given in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 1,250 ps at SS | +74 ps worst slack at placement, ideal clocks | r02 |
| Chunk interval, sustained workload | at most 4.0 cycles | 4.000 | bench, 38bde14 |
| Input stall cycles, sustained workload | 0 | 0 | bench, 38bde14 |
| Aspect ratio | at most 1.3 | 1.00 | r02 |
| Starting utilization | 54% | 54.05% | r02 |
| Cells | about 52,000 (ceiling 104,000) | 28,128 synthesized, SLOTS = 64 | r01 |
| SLVT share | at most 32% | 3.9% synthesized | r01 |
| Clock insertion / skew, SS and FF | 350 ps / 80 ps | not yet measured | |
| Static IR drop | 3% per rail | not yet measured | |
| Sign-off | SIGNOFF PASS | not yet run on a routed layout | |

## What is closed and what is open

Closed: the specification, interface and review documents in `doc/`, the
reference model and its vectors, the RTL of every unit, the self-checking
testbench (all runs pass, line and branch coverage above 90%), synthesis,
equivalence of the synthesized and placed netlists with the RTL, and the flow
through placement with scan.

Open: the mutant score (see `signoff/pending`), the clock tree, routing, GDS and
the whole sign-off run.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
KLayout, and the four team tools listed with their versions in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the CI checks: bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check, four-state check, scan shift |
| `make synth` | synthesis into `build/synth/otter_cre.v` |
| `make place` | floorplan, power grid, scan and placement into `build/layout/` |
| `make signoff` | the layout to GDS and the whole sign-off run |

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
