# Otter-CRE

Otter-CRE is one collective reduction slice of an AI cluster NIC. It takes chunks
of 32 BF16 or OCP FP8 elements on a 256-bit AXI4-Stream input, adds each element
into an FP32 partial held in eight 128x64 register-file macros, and sends the sum,
rounded to the chunk's format, on a 256-bit AXI4-Stream output once every expected
contribution has arrived. A daisy-chained register ring on its own clock holds the
configuration and status. The block is hardened flat as `otter_cre` on ASAP7 at
800 MHz, and at 900 MHz as a speed grade in the same outline and pins.

<img src="doc/floorplan.png" width="320" alt="Final layout of run r10: standard cells coloured by unit, the eight macros labelled by group and index, pins on the die edge">

The picture shows the final layout of run r10 with the standard cells coloured
by unit and each macro labelled by its group and index. Registers and clock
gates are assigned by their RTL names and the other cells through the nets they
drive, so the colours of unnamed logic are inferred. The routed signal layers
are shown in [doc/layout.png](doc/layout.png).

The block has five releases, all signed off. Release 1.0 is the layout built
by the flow of commit 1d0d7ba from the RTL frozen at d7db934; `signoff run
signoff/otter_cre.toml` gave **SIGNOFF PASS** on it (run r10). Release 1.1
saturates E5M2 results instead of rounding them to infinity, and was made as
a functional ECO on release 1.0's final database, with the RTL and test change
held as a patch in `eco/`; `signoff run signoff/otter_cre_e5m2_sat.toml` gave
**SIGNOFF PASS** on it with the frozen-layout check and the ECO's goals, and
`--release` passed (run r11). Release 1.2 is a 900 MHz speed grade of release
1.1's function, laid out again in release 1.0's outline and pins with spare
cells for later metal-only ECOs; `signoff run signoff/otter_cre_900.toml` gave
**SIGNOFF PASS** on it with `--record` and `--release` (runs r12 and r13). Release 1.3 makes the
event counters saturate at 16'hFFFF and reads a metal revision in CONFIG[15:12],
as a metal-only ECO of release 1.2's final layout that serves both the 900 MHz
and the 800 MHz part; `signoff/otter_cre_counters_900.toml` and
`signoff/otter_cre_counters_800.toml` gave **SIGNOFF PASS** on it with
`--record` and `--release` (run r15). Release 1.4 lays release 1.3's function
out again with a clock gate in front of each macro clock pin and recovers most
of the hold buffers, for both parts; `signoff/otter_cre_power_900.toml` and
`signoff/otter_cre_power_800.toml`, each with its power goal, gave **SIGNOFF
PASS** on it with `--record` and `--release` (runs r16 and r17). The figures
below come from those runs unless the row names another, and every run is
listed in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Limit | Release 1.0 (r10) | Release 1.1 (r11) | Release 1.2 (r13) | Release 1.3 (r15), 900 / 800 MHz part | Release 1.4 (r17), 900 / 800 MHz part | Source |
|---|---|---|---|---|---|---|---|
| Core clock, setup | 1,250 ps (1.2: 1,111 ps) at SS, 40 ps uncertainty, 5% OCV | +33.4 ps worst slack (func, SS) | +33.2 ps | +40.1 ps | +40.1 ps / +179.1 ps | +54.3 ps / +193.3 ps | sign-off |
| Hold, SS and FF | 10 ps uncertainty | +9.2 ps worst slack (FF) | +9.2 ps | +8.7 ps | +8.7 ps / +8.7 ps | +8.3 ps / +8.3 ps | sign-off |
| Scan shift mode | 10 ns on both clocks | +4,446 ps setup, +9.2 ps hold | +4,446 ps, +9.2 ps | +4,548 ps, +8.7 ps | +4,548 ps, +8.7 ps | +4,497 ps, +8.3 ps | sign-off |
| Chunk interval, sustained workload | at most 4.0 cycles | 4.000 | 4.000 | 4.000 at 1.111 ns | 4.000 at 1.111 / 1.25 ns | 4.000 at 1.111 / 1.25 ns | bench |
| Input stall cycles, sustained workload | 0 | 0 | 0 | 0 | 0 | 0 | bench |
| Core clock insertion delay, SS / FF | at most 350 ps | 201.1 / 126.7 ps (largest) | 201.2 / 126.8 ps | 195.9 / 123.1 ps | 195.9 / 123.1 ps, release 1.2's tree | 186.4 / 117.5 ps, macro pins included | clock report |
| Core clock skew, SS / FF | at most 80 ps | 35.3 / 20.9 ps | 35.3 / 20.9 ps | 24.8 / 16.0 ps | 24.8 / 16.0 ps | 24.6 / 22.0 ps | clock report |
| Static IR drop per rail | at most 3% | 0.69% VDD, 0.75% VSS | 0.69%, 0.75% | 0.77%, 0.84% (2.82 mW per macro) | 0.77%, 0.84% / 0.69%, 0.75% | 0.43%, 0.40% / 0.39%, 0.36% | sign-off |
| Die area | at most 13,106 um² (outline frozen with the RTL) | 13,106 um² (114.48 x 114.48 um) | unchanged | unchanged, abstract equal to 1.0's | unchanged, abstract equal to 1.0's | unchanged, abstract equal to 1.0's | sign-off goal |
| Aspect ratio | at most 1.3 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | layout target check |
| Starting utilization | 54% | 54.03% at the floorplan, 64.7% final | 64.8% final | 54.1% at the floorplan (spare cells 0.2% more), 65.1% final | release 1.2's cells, 65.1% final | 54.3% at the floorplan, 63.1% final | floorplan, sign-off |
| SLVT share | at most 32% of cells | 6.8% | 7.1% | 8.7% | 8.7% | 9.5% | layout target check |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 | M2 to M7 | M2 to M7; the ECO changed M1 to M4 and V1 to V3 only | M2 to M7 | sign-off |
| Cells | about 28,000 planned from the synthesized netlist, 1.5 times that at most | 28,002 synthesized, 35,714 placed | 28,071 synthesized, 35,843 placed | 28,224 synthesized, 36,174 placed with 306 spare cells | 28,214 synthesized, 36,174 placed, 18 spares in use | 28,333 synthesized, 33,370 placed | sign-off |
| Hold buffers | 1.4: at most 2,400 | | | 5,071 (r16) | 5,071 (r16) | 1,830 | `make power-hold` |
| Power, sustained workload (estimate, typical-only macro model) | no limit; 1.4: at most 52.0 / 46.5 mW | 59.86 mW, 55.53 mW of it in the macros | 59.87 mW | 67.23 mW, leakage 1.121 mW (1.1: 1.114 mW) | 67.23 mW / 60.05 mW, leakage 1.121 mW | 33.58 mW / 30.47 mW, macros 29.19 / 26.38 mW | sign-off goal |
| DRC, LVS, routing | no error | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | sign-off |
| Coverage | 90% of lines and branches | 99.5% and 99.3% | 99.5% and 99.3% | 99.5% and 99.3% | 99.5% and 99.3% | 99.5% and 99.3% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Hand-off views | each view agrees with the layout | constraints within 1 ps, model within 0.65 ps | the same checks passed | the same checks passed, model within 0.56 ps | the same checks passed, with 800 MHz constraints | the same checks passed, with 800 MHz constraints | `make handoff` |
| ECO: frozen layout | ports, pins, pin order, outline, clock tree, placement unchanged; 1.3 also base layers, and V4 to M9 | | unchanged | | unchanged | | sign-off `frozen` |
| ECO: cells added / removed / moved | at most 270 / 630 / 0; 1.3: 0 / 0 / 0 | | 129 / 0 / 0 | | 0 / 0 / 0 | | sign-off goals |
| ECO: cells resized, nets rerouted | at most 160, 400; 1.3: 0, 50 (40 planned) | | 62, 383 | | 0, 40 | | sign-off goals |
| Abstract and clock latency against 1.0 | 1.1: abstract equal, clock reports within 0.7 ps, skew within 2.2 ps; 1.2: abstract equal; 1.3: abstract equal, clock reports within 0.1 ps of 1.2's, timing models within 1 ps of 1.2's | | equal; within 0.1 ps | equal | equal; clock within 0.1 ps, models within 0.35 ps | equal; new tree, stream port registers 5.5 to 13.5 ps earlier than 1.3's at SS, 2.0 to 8.9 ps at FF | `make handoff` |
| Stream port registers' clock arrival against 1.3 | 1.4: within 10 ps at SS and FF, or new figures in the integration notes | | | | | missed at SS (13.5 ps), 8.9 ps at FF; integration notes section 11.2 give the rebalance | `make power-port-clock` |

The clock reports of releases 1.0 and 1.1 in the table read sign-off's
extraction of each release's run. A clean build reads the router's extraction
instead, which gives both releases 184.7 ps mean, 201.7 / 201.6 ps largest and
37.5 ps skew at SS. Release 1.2's figures come from the router's extraction of
its clean build, and sign-off's own gave a mean of 181.6 ps and 24.5 ps of skew
at SS. Release 1.3 keeps release 1.2's clock tree, and its clock reports equal
release 1.2's with the same extraction. Release 1.4's figures come from the
router's extraction of its build, and sign-off's own gave a mean of 173.3 ps
and 24.6 ps of skew at SS. Its macro clock pins arrive 2.6 ps after the lane
registers at SS and 2.2 ps before them at FF. Its power figures, like every
figure that rests on the macro's typical-only model, are estimates.

The block is flat, so sign-off's timing is also the flat timing across the
hierarchy. The macro has a typical-only Liberty view and no layout, so every
figure that touches it (its paths, power and IR drop) is an estimate, and
DRC and LVS take it as its LEF pins. LVS traces the GDS's metal and vias to the
cells' pins without extracting devices, since ASAP7 has no LVS deck. Sign-off's
`rtl` check rests 6 of 22,658 compare points (`u_slot_table.open_slots`) on
20,000 random cycles; the final netlist of each release is also proved equal to
its RTL by the equivalence checker (`make lec-final`, `make eco-lec`, and for
release 1.2 the synthesized, placed and final netlists in `make signoff`). The
five worst setup and hold paths of release 1.0 are in the record of run r10,
the ECO's paths before and after in the record of run r11, and release 1.2's
first placed timing by path family and its closing paths in the records of
runs r12 and r13, and release 1.3's new paths before and after the ECO in the
record of run r14. Release 1.4's trials, enable slack and hold buffers by
class and cause before and after are in the records of runs r16 and r17.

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
release 1.0's and the clock reports within 0.1 ps of it (run r11). Release 1.2
closes the same set at 900 MHz on a layout of its own, with the abstract equal
to release 1.0's, spare cells placed and fixed before the clock tree, and the
floorplan check reading each grade's macro arrangement from its own settings
(runs r12 and r13). It met the clock with the 1.x floorplan and flow at its
first placement, so no macro moved and no combinational rework was made.
Release 1.3 closes the same set on release 1.2's layout as a metal-only change,
for both parts, with the frozen check holding every cell, fill included, and
the layers V4 to M9, the abstract equal to release 1.0's, the clock reports
equal to release 1.2's and the timing models within 0.35 ps of them, and the
final netlist proved equal to the patched RTL (runs r14 and r15). Release 1.4
closes the same set on a new layout of release 1.3's function, for both parts:
clock gates on the sixteen macro clock pins, placed beside the pins and hung on
the tree one gate delay ahead of the registers, halve the power at the
workload (67.23 to 33.58 mW at 900 MHz, estimates), and the kit's delay cells
and scan chains ordered by clock leaf after the tree take the hold buffers from
5,071 to 1,830, with both repair margins at 10 ps. Its own checks add a bound
check of the macro clocks in every bench run on the RTL and the final netlist,
every clock gate enable known after reset in the four-state runs, and the
count of hold buffers by class and cause (runs r16 and r17).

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
  pins changed (run r11). Release 1.2 carries 288 spare gates in 18 clusters,
  enough for a patch of the 1.1 patch's size, but only six clusters lie near
  the output buffer (specification section 9.5).
- Release 1.1's ECO goals were set in counts that include fill (cells added at
  most 270, removed at most 630), while sign-off counts logic cells only (129
  added, 0 removed), so those two bounds could not catch a stray change of a
  few cells. The released configuration is left as it is. Any later ECO sets
  its goals in sign-off's counting, with the margin stated beside each bound.
- Release 1.2's worst hold paths are scan connections at +8.7 ps against a
  repair margin of 10 ps, as in release 1.x (run r13).
- A bench takes twelve runs, and release 1.0's design description has twelve.
  The patched copy's description gives `e5m2_saturate` the place of the second
  random seed, which runs as an extra bench: coverage and mutants play it, but
  the `bench` check and the release bars of coverage and mutants do not
  (run r11). Release 1.2's copy does the same.
- Each sign-off run's DRC judges 36 of the die's 144 windows. Extra runs with
  other seeds, all without violation, brought the checked windows to 114 of
  144 on release 1.0 (12 seeds) and 125 of 144 on release 1.1 (24 seeds),
  where 48 of the 52 windows that hold an ECO change were checked (runs r11
  and r13). On release 1.2, 23 runs cover 126 of 144, and on release 1.3, 10
  runs cover 116 of 144 with all 16 windows that hold a changed wire (run
  r15). On release 1.4, a new layout, 12 runs cover 117 of 144 (run r17). The
  rest lie over macros or along the south edge and in two corners, hold
  little signal wire, are seldom drawn and are unchecked; on release 1.4 six
  of them lie beside a macro column or the east edge, two with about 200
  logic cells each (10,6 and 11,7). The window
  count of releases 1.0 and 1.1 was made before `scripts/drc_windows.py`
  placed windows over a macro correctly (run r15), so those two figures may be
  off by a window or two.
- No spare cell is a flop, so a change that needs a register cannot be made
  metal-only on releases 1.2 or 1.3. Release 1.3 used 18 of the 288 spares,
  from clusters 5, 6 and 7 near the register unit; 270 are left, and cluster 6
  has no NOR2 left (run r14).
- The full count of every counter to 16'hFFFF takes about 683,000 cycles. At
  the final netlist's simulated rate of about 3,200 to 3,700 cycles a second
  (measured on release 1.2's final netlist, which has the same cells) that is
  about three minutes a run, so it runs at RTL as an extra bench
  (`+test=saturate`) that coverage and mutants play, but the `bench` check and
  the gate-level runs do not. The twelve runs keep the CONFIG read (4'h1 in
  [15:12]) and the clearing checks, and the gates are covered by the proof of
  the final netlist against the patched RTL (runs r14 and r15).
- The exact cycle check of an event in the cycle of a clearing write is made
  for RESULTS_SENT in the twelve runs. For the other three counters the
  full-count test finds the write's cycle by sliding an event across it at a
  low count and requires the same result from 16'hFFFF.
- The netlist comparison stops at its first witness, so a change that needs
  several witnesses to show can be listed in part. For release 1.3 it named
  the changed register and the four counters' clock gates; the final
  netlist's proof against the patched RTL is the evidence that nothing was
  missed.
- The reference model does not count a dropped BF16 chunk whose second beat
  lacks tlast in FRAMING_ERRORS, which the interface and the bench's own
  scoreboard do. No vector reaches that case, and the model is left as it is.
- Release 1.4's new tree reaches the stream port registers up to 13.5 ps
  earlier at SS than release 1.3's (8.9 ps at FF), beyond the 10 ps within
  which a top need not rebalance. A buffer ahead of the root overshot by
  about 12 ps and was dropped (run r16); the integration notes give the new
  arrivals and the rebalance (section 11.2). `make power-port-clock` fails
  on this and is not part of `make handoff`.
- The macro clock check (`tb/macro_clock_check.sv`) binds into the design,
  which sign-off's bench refuses, so it runs in the project's own simulations
  (`make power-clock-check`, in CI, and on the final netlist in `make
  signoff`), and sign-off's mutants do not play it. Sign-off's draw of
  mutants took none of the gate enables.
- The review of release 1.4 took the locked bench to have no run with a gap
  between the beats of a BF16 chunk. The bound check counts nine such runs
  (`+test=random +seed=1`: 113 of 138 chunks), so no run of its own was
  added.
- Release 1.4's worst hold paths are scan connections at +8.3 ps against the
  repair margin of 10 ps (run r17).
- The power figures of release 1.4 are measured on the locked workload, whose
  back-to-back contributions forward most rows. A workload with more bank
  reads draws more, up to the bound of the specification, section 9.7.5.

## Hand-off views

`make handoff` builds the views below for the five releases, release 1.0's
into `build/final/`, release 1.1's into `build/eco/final/`, release 1.2's
into `build/g900/final/`, release 1.3's into `build/counters/final/` and
release 1.4's into `build/power/final/`, and fails when any of their checks
fails. The abstracts of releases 1.1 to 1.4 must equal release 1.0's byte for
byte. Release 1.1's clock reports must
agree with release 1.0's within 0.7 ps of insertion and 2.2 ps of skew;
release 1.2's clock latency moves with its own tree and is held to the limits
alone. Release 1.3's clock reports must agree with release 1.2's within 0.1 ps
of insertion and 0.3 ps of skew, and its timing models with release 1.2's
within 1 ps on every table of every arc. Release 1.3 serves both parts from
one layout: its functional constraints for the 800 MHz part have file names of
their own, and its other views, shift constraints included, serve both.
Release 1.4 does the same with a new tree, so its clock reports and timing
models are held to the limits and to its own layout alone, and the integration
notes give its new latency. The views read the router's extraction in a clean build, and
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
| Constraints of release 1.3's 800 MHz part, func at each corner | `otter_cre_func_800_<corner>.sdc` | plain SDC, port slacks within 1 ps of `constraints/func.sdc` |
| Clock latency, SS / FF | `otter_cre_clock_<corner>.rpt` | insertion delay and skew limits |

How the top uses them, and what changes for it in releases 1.1 to 1.4, is
described in [doc/integration.rst](doc/integration.rst).

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenSTA and KLayout, and the four team tools listed with their versions in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the CI checks: bench of the five releases, coverage and mutants, synthesis, placement, equivalence, early sign-off and floorplan check of release 1.0 and of the 900 MHz grade, four-state check, scan shift, and release 1.4's macro clock check on its RTL |
| `make synth` | synthesis into `build/synth/otter_cre.v` |
| `make place` | floorplan, power grid, scan and placement into `build/layout/` |
| `make signoff` | release 1.0's layout to GDS, its sign-off run and the project's own checks on its final netlist, then the same for release 1.1's ECO, for release 1.2, and for releases 1.3 and 1.4 as both parts |
| `make handoff` | the hand-off views and their checks of the five releases |
| `make eco-bench`, `make g900-bench` | lock, design and testbench checks of the patched release 1.1 sources, and of the grade's copy at 1.111 ns |
| `make eco-plan`, `make eco-layout` | the comparison that finds the changed registers, and the ECO on release 1.0's final database |
| `make g900-place`, `make g900-final`, `make g900-signoff` | the 900 MHz grade's placement, final layout, and sign-off with its own checks, in `build/g900/` |
| `make counters-bench`, `make counters-plan`, `make counters-layout`, `make counters-timing`, `make counters-signoff` | release 1.3: bench of its copy at 1.111 ns, the comparison that finds the changed register and clock gates, the metal-only ECO on release 1.2's final database, the new paths' slack before and after, and sign-off of both parts with the own checks |
| `make power-bench`, `make power-final`, `make power-checks`, `make power-hold`, `make power-clock-check`, `make power-port-clock`, `make power-signoff` | release 1.4: bench of its copy at 1.111 ns, its layout in `build/power/`, its own checks, the hold buffers by class and cause, the macro clock check on the RTL, the stream port registers' arrival against release 1.3's, and sign-off of both parts with the own checks |
| `make g900-paths PATH_STAGE=stage` | worst setup and hold slack by path family of one of the grade's layout stages (`make path-families` for release 1.0) |
| `make floorplan-picture`, `make eco-picture`, `make g900-picture`, `make counters-picture`, `make power-picture` | the picture above, [doc/eco_patch.png](doc/eco_patch.png), [doc/g900_spares.png](doc/g900_spares.png), [doc/counters_patch.png](doc/counters_patch.png) and [doc/power_gates.png](doc/power_gates.png), from the final DEFs |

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
has the same build inputs, reproduced both releases byte for byte. The record
of run r11 gives the plan, the paths before and after, and what was left
unchecked.

Release 1.2 is the 900 MHz speed grade of release 1.1's function, for the
NIC's faster part, in release 1.0's outline and pins so that the top can take
either grade in one place. make copies the sources into `build/g900/src`,
applies release 1.1's patch, writes a design description with `clk` at
1.111 ns, and builds the grade in `build/g900` with release 1.0's rules, the
constraints of `constraints/func_900.sdc` and the settings of
`grade/g900.tcl` (spare cells). Synthesis at 1,111 ps and the 1.x floorplan met
the clock at the first placement, so no macro moved and no RTL rework was
needed. The south pins are placed as in release 1.0's floorplan, and the
grade's abstract equals release 1.0's byte for byte. Its layout was built and
signed off at commit 5f63264 (final DEF `6fdbcd837122...`, GDS
`dfd92d1ecac9...`); `--record` and `--release` passed on it (run r13). A
clean rebuild of commit 5f63264 with `make signoff` signed off the three
releases and reproduced all three byte for byte, and a second `make signoff`
rebuilt nothing. A fresh clone of commit f127ca9, whose later changes take the
grade's period from its constraints and touch documents only, built the same
six final DEF and GDS files.

Release 1.3 makes each event counter stop at 16'hFFFF until it is cleared,
and CONFIG[15:12] reads the metal revision, 4'h1 (0 in releases 1.0 to 1.2).
make copies the sources into `build/counters/src` (and `src_800`), applies
release 1.1's patch and `eco/counters_saturate.patch`, which holds the RTL,
model and testbench change, synthesizes the copy at 1,111 ps, and compares it
with release 1.2's synthesized netlist, which names `response_data_q[12]` and
the four counters' clock gates. `eco/counters_saturate.tcl` then connects 18
spare gates on release 1.2's final database: it finds the nets by query and by
their evaluated values, takes for each counter the first gate form whose nets
lie on M1 to M4, takes the spares of each group from the nearest cluster that
holds them, and routes only the new branches, so that every cell, fill
included, stays in place and only M1 to M4 and V1 to V3 change on 40 nets.
[doc/counters_patch.png](doc/counters_patch.png) shows where the spares in use
are. The one layout is signed off as the 900 MHz part with release 1.2's
limits and constraints and as the 800 MHz part with release 1.0's. Its layout
was built at commit 7a49eb6 and signed off at commit e38ed4f (final DEF
`2e913f35f94b...`, GDS `43fc33d06393...`); `--record` and `--release` passed
for both parts (run r15). A fresh clone of commit e38ed4f ran `make signoff`
in 71 minutes, signed off all four releases with every own check, and built
the final DEF and GDS of all four byte for byte as signed off; `make handoff`
then passed for all four releases, and a second `make signoff` rebuilt
nothing and signed off all four again (run r15).

Release 1.4 keeps release 1.3's function and lowers its power. Each macro
clock pin gets a clock gate of its own, enabled by the macro's read or write
enable, so the macros' clock pins, which the macro's Liberty charges on every
edge, switch only in the cycles of an access. make copies the sources into
`build/power/src` (and `src_800`), applies release 1.1's and release 1.3's
patches and `eco/macro_clock_gates.patch`, which changes the memory wrapper
alone, and lays the copy out again at 1,111 ps in release 1.0's outline and
pins with release 1.2's floorplan, grid and spare plan, and the settings of
`grade/power.tcl`. Those settings alone switch on what is new in the flow:
the gates are sized to ICGx4 and placed beside the macros' clock pins by
query, their clock pins are given the gate's delay as an earlier ideal
latency before the tree, they are hung on the tree one gate delay ahead of
the registers' mean arrival, the scan chains are ordered again by clock leaf
after the tree, and the hold repair may use the kit's delay cells under a
280 ps slew limit. [doc/power_gates.png](doc/power_gates.png) shows the
sixteen gates. The layout was built by the flow of commit dfe861f (final DEF
`f5d264805cdb...`, GDS `80d6bf99d291...`) and signed off as both parts with
`--record` (commit f2513c4) and `--release` (run r17). A fresh clone of
commit 7fec193 ran `make signoff` in 90 minutes, signed off all five releases
with every own check, and built the final DEF and GDS of all five byte for
byte as signed off; `make handoff` then passed for all five, and a second
`make signoff` rebuilt nothing and signed off all five again (run r17).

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
| `eco/` | releases 1.1, 1.3 and 1.4: the source patches, the ECO scripts and their make rules |
| `grade/` | releases 1.2 and 1.4: the make rules and layout settings of the two layouts at 900 MHz |
| `doc/` | specification, interface, design review, integration notes, pictures |
| `runs/` | run log and records |
