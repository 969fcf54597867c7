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

The block has two releases, both signed off. Release 1.0 is the layout built
by the flow of commit 1d0d7ba from the RTL frozen at d7db934; `signoff run
signoff/otter_cre.toml` gave **SIGNOFF PASS** on it (run r10). Release 1.1
saturates E5M2 results instead of rounding them to infinity, and was made as
a functional ECO on release 1.0's final database, with the RTL and test change
held as a patch in `eco/`; `signoff run signoff/otter_cre_e5m2_sat.toml` gave
**SIGNOFF PASS** on it with the frozen-layout check and the ECO's goals, and
`--release` passed (run r11). The figures below come from those runs unless the
row names another, and every run is listed in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Limit | Release 1.0 (r10) | Release 1.1 (r11) | Source |
|---|---|---|---|---|
| Core clock, setup | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | +33.4 ps worst slack (func, SS) | +33.2 ps | sign-off |
| Hold, SS and FF | 10 ps uncertainty | +9.2 ps worst slack (FF) | +9.2 ps | sign-off |
| Scan shift mode | 10 ns on both clocks | +4,446 ps setup, +9.2 ps hold | +4,446 ps, +9.2 ps | sign-off |
| Chunk interval, sustained workload | at most 4.0 cycles | 4.000 | 4.000 | bench |
| Input stall cycles, sustained workload | 0 | 0 | 0 | bench |
| Core clock insertion delay, SS / FF | at most 350 ps | 201.1 / 126.7 ps (largest) | 201.2 / 126.8 ps | clock report |
| Core clock skew, SS / FF | at most 80 ps | 35.3 / 20.9 ps | 35.3 / 20.9 ps | clock report |
| Static IR drop per rail | at most 3% | 0.69% VDD, 0.75% VSS | 0.69%, 0.75% | sign-off |
| Die area | at most 13,106 um² (outline frozen with the RTL) | 13,106 um² (114.48 x 114.48 um) | unchanged | sign-off goal |
| Aspect ratio | at most 1.3 | 1.00 | 1.00 | layout target check |
| Starting utilization | 54% | 54.03% at the floorplan, 64.7% final | 64.8% final | floorplan, sign-off |
| SLVT share | at most 32% of cells | 6.8% | 7.1% | layout target check |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 | sign-off |
| Cells | about 28,000 planned from the synthesized netlist, 1.5 times that at most | 28,002 synthesized, 35,714 placed | 28,071 synthesized, 35,843 placed | sign-off |
| Power, sustained workload | no limit | 59.86 mW, 55.53 mW of it in the macros | 59.87 mW | sign-off |
| DRC, LVS, routing | no error | 0 violations | 0 violations | sign-off |
| Coverage | 90% of lines and branches | 99.5% and 99.3% | 99.5% and 99.3% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Hand-off views | each view agrees with the layout | constraints within 1 ps, model within 0.65 ps | the same checks passed | `make handoff` |
| ECO: frozen layout | ports, pins, pin order, outline, clock tree, placement unchanged | | unchanged | sign-off `frozen` |
| ECO: cells added / removed / moved | at most 270 / 630 / 0 | | 129 / 0 / 0 | sign-off goals |
| ECO: cells resized, nets rerouted | at most 160, 400 | | 62, 383 | sign-off goals |
| ECO: abstract and clock latency | abstract equal to 1.0's; clock reports within 0.7 ps, skew within 2.2 ps | | equal; within 0.1 ps | `make handoff` |

The clock reports in the table read sign-off's extraction of each release's
run. A clean build reads the router's extraction instead, which gives both
releases 184.7 ps mean, 201.7 / 201.6 ps largest and 37.5 ps skew at SS.

The block is flat, so sign-off's timing is also the flat timing across the
hierarchy. The macro has a typical-only Liberty view and no layout, so every
figure that touches it (its paths, power and IR drop) is an estimate, and
DRC and LVS take it as its LEF pins. LVS traces the GDS's metal and vias to the
cells' pins without extracting devices, since ASAP7 has no LVS deck. Sign-off's
`rtl` check rests 6 of 22,658 compare points (`u_slot_table.open_slots`) on
20,000 random cycles; the final netlist of each release is also proved equal to
its RTL by the equivalence checker (`make lec-final`, `make eco-lec`). The five
worst setup and hold paths of release 1.0 are in the record of run r10, and
the ECO's paths before and after in the record of run r11.

## What is closed and what is open

Closed: the specification, interface, review and integration documents in
`doc/`, the reference model and vectors, the RTL (frozen at d7db934), the
self-checking testbench, synthesis, scan, the floorplan with its outline frozen
in the settings, power grid, placement, clock tree, routing, the timing ECO
stage, GDS, the hand-off views with their own checks, and the whole sign-off
in both modes at every corner, with the project's own checks (clock report,
layout targets, floorplan, scan shift and four-state simulations). The flow's
timer agrees with sign-off on the same parasitics: hold is equal at every
corner and mode, setup on register paths is within 5 ps, and the larger
difference at the output ports is explained path by path (run r07). Release
1.1 closes the same set on the ECO's layout, with the abstract equal to
release 1.0's and the clock reports within 0.1 ps of it (run r11).

Open or known weak:

- The plan started from an estimate of about 52,000 cells. The synthesized
  design has 28,002 at `SLOTS` = 64, its largest allowed value, and the planned
  size and outline now follow that figure. No function was added to reach the
  estimate (run r01, specification sections 9.2 and 11).
- Mutant 28 (a write enable of the last quarter of output buffer beat 3)
  survives. An induction proof on the send path shows every valid beat and
  every other output equal, and its one difference is `m_axis_tdata` in the
  first cycle of a core reset while `m_axis_tvalid` is 0, where the interface
  defines no data, so no testbench check is added for it (run r08).
- The worst hold paths are scan connections at +9.2 ps against a repair margin
  of 10 ps, read 0.6 ps better by the router's extraction than by sign-off's
  (run r10); release 1.1 leaves them as they are.
- The release 1.0 layout has no spare cells, so the 1.1 ECO is an all-layer
  change: new cells went into free sites under the fill and every metal layer
  could change. The router redrew 30 neighbouring nets besides the 353 whose
  pins changed (run r11).
- A bench takes twelve runs, and release 1.0's design description has twelve.
  The patched copy's description gives `e5m2_saturate` the place of the second
  random seed, which runs as an extra bench: coverage and mutants play it, but
  the `bench` check and the release bars of coverage and mutants do not
  (run r11).
- Each sign-off run's DRC judges 36 of the die's 144 windows. Extra runs with
  other seeds, all without violation, brought the checked windows to 114 of
  144 on release 1.0 (12 seeds) and 125 of 144 on release 1.1 (24 seeds),
  where 48 of the 52 windows that hold an ECO change were checked. The rest,
  over the middle column of macros and along the south edge, are unchecked
  (run r11).

## Hand-off views

`make handoff` builds the views below for both releases, release 1.0's into
`build/final/` and release 1.1's into `build/eco/final/`, and fails when any of
their checks fails. Release 1.1's abstract must equal release 1.0's, and its
clock reports must agree with release 1.0's within 0.7 ps of insertion and
2.2 ps of skew. The views read the router's extraction in a clean build, and
sign-off's with `VIEW_PARASITICS=build/signoff/otter_cre/parasitics` after a
sign-off run.

| View | File | Check |
|---|---|---|
| Layout | `otter_cre.gds` | sign-off's DRC and LVS |
| Abstract | `otter_cre.lef` | size, pins and obstructions against the final DEF |
| Netlist | `otter_cre.v` | sign-off's equivalence and gate-level simulation, and a proof against the RTL |
| Timing model, SS / TT / FF | `otter_cre_<corner>.lib` | port timing within 2 ps or 2% of the flat netlist at SS and FF |
| Parasitics, SS / TT / FF | `otter_cre_<corner>.spef` | every loaded net annotated |
| Constraints, func and shift at each corner | `otter_cre_<mode>_<corner>.sdc` | plain SDC, port slacks within 1 ps of `constraints/` |
| Clock latency, SS / FF | `otter_cre_clock_<corner>.rpt` | insertion delay and skew limits |

How the top uses them, and what changes for it in release 1.1, is described in
[doc/integration.rst](doc/integration.rst).

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenSTA and KLayout, and the four team tools listed with their versions in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the CI checks: bench of both releases, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check, four-state check, scan shift |
| `make synth` | synthesis into `build/synth/otter_cre.v` |
| `make place` | floorplan, power grid, scan and placement into `build/layout/` |
| `make signoff` | release 1.0's layout to GDS, its sign-off run and the project's own checks on its final netlist, then the same for release 1.1's ECO |
| `make handoff` | the hand-off views and their checks of both releases |
| `make eco-bench` | lock, design and testbench checks of the patched release 1.1 sources |
| `make eco-plan`, `make eco-layout` | the comparison that finds the changed registers, and the ECO on release 1.0's final database |
| `make floorplan-picture`, `make eco-picture` | the picture above and [doc/eco_patch.png](doc/eco_patch.png), from the final DEFs |

The test command is `make ci`; CI runs it through `.ci/run`.

## Releases

Release 1.0 is commit 7fe4db7, tagged `v1.0` where it was released. It is the
design signed off in run r10: the RTL frozen at d7db934, the outline of
114.48 x 114.48 um frozen with it, and the layout that the committed flow builds
from them. `make signoff` still rebuilds it byte for byte (final DEF
`789c855f48a4...`, GDS `b75bfe63821e...`) and signs it off with the record
compared, and `signoff run signoff/otter_cre.toml --release` passed on it.

Release 1.1 changes the function only: an E5M2 result that overflows, or that
comes from an FP32 infinity, saturates to +-57,344 (8'h7B or 8'hFB), as an E4M3
result already saturates to +-448. Release 1.0's RTL, testbench and scripts stay
as they are. `eco/e5m2_saturate.patch` holds the RTL, model, vector and
testbench change, which make applies to a copy in `build/eco/src`, and
`eco/e5m2_saturate.tcl` adds 129 cells to release 1.0's final database, with
every other cell in place, and routes the nets whose pins changed again.
[doc/eco_patch.png](doc/eco_patch.png) shows where the patch cells went. The
layout was built at commit 04a2593 and signed off at commit 9024947 (final DEF
`f8e747795c2d...`, GDS `d45654e398e2...`); `--release` passed on it. Release
1.1 is commit 5ae5de4, tagged `v1.1`. A clean rebuild of commit 26c03b3, which
has the same build inputs, reproduced both releases byte for byte. The record of run r11 gives the plan, the paths before and after,
and what was left unchecked.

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
| `eco/` | release 1.1: the source patch, the ECO script and its make rules |
| `doc/` | specification, interface, design review, integration notes, pictures |
| `runs/` | run log and records |
