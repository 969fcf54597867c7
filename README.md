# Otter-CRE

Otter-CRE is one collective reduction slice of an AI cluster NIC. It takes
chunks of 32 BF16 or OCP FP8 elements on a 256-bit AXI4-Stream input, adds each
element into an FP32 partial held in eight 128x64 register-file macros, and
sends the sum, rounded to the chunk's format, on a 256-bit AXI4-Stream output
once every expected contribution has arrived. A daisy-chained register ring on
its own clock holds the configuration and status. The block is hardened flat as
`otter_cre` on ASAP7 at 800 MHz, and at 900 MHz as a speed grade in the same
outline and pins.

<img src="doc/floorplan.png" width="320" alt="Final layout of run r10, cells coloured by unit, macros labelled">

The picture, made by `make floorplan-picture`, shows the final layout of run r10
with cells coloured by unit (inferred through the nets they drive for unnamed
logic) and macros labelled by group and index. The routed signal layers are in
[doc/layout.png](doc/layout.png), the derivative's layout in
[doc/s32_layout.png](doc/s32_layout.png), the spares that release 1.6 uses
in [doc/peak_layout.png](doc/peak_layout.png), and the layouts of releases 1.7
and 1.8 in [doc/repair_layout.png](doc/repair_layout.png) and
[doc/repair32_layout.png](doc/repair32_layout.png).

Release 1.0 is the RTL frozen at d7db934. Release 1.1 saturates E5M2 results as
an ECO of its layout, release 1.2 lays that function out at 900 MHz with spare
cells, release 1.3 adds saturating counters as a metal-only ECO of 1.2, and
release 1.4 lays it out again with gated macro clocks. Releases 1.3 and 1.4
serve a 900 MHz and an 800 MHz part. Release 1.5 is a derivative for a
lower-cost part, `otter_cre_s32`: release 1.4's function at `SLOTS` = 32 with
eight 64x64 register files, in an outline of its own (103.68 um square) at
800 MHz, with spare flops. Release 1.6 adds the peak of open slots to STATUS on
the derivative as a metal-only ECO of 1.5 that uses six of those spare flops
and 85 spare gates. Releases 1.7 and 1.8 repair the input unit of releases 1.4
(both parts) and 1.6, each laid out again with its part's settings in the same
outline and pins. Releases 1.0 to 1.6 carry three input faults: a full table
can let a chunk allocate with no free slot, over slot 0, when a COLLECTIVE
write meets a held first beat or when CONTROL.enable returns to 1, and an ABORT
written with enable at 0 is never answered while a BF16 second beat or a probed
first beat is held (Otter-CRE interface specification, section 11). A release
is signed off only when `signoff run` on its configuration in `signoff/` gives
**SIGNOFF PASS**. All nine did, `--release` included (releases 1.7 and 1.8 in
runs r25 and r26). Their builds, reproductions and hand-off are
given in [doc/releases.rst](doc/releases.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

## Targets and results

The figures come from the sign-off run named in each column, on the layouts of
commit 1d0d7ba (1.0), 04a2593 (1.1, signed off at 9024947), 5f63264 (1.2),
7a49eb6 (1.3, signed off at e38ed4f), dfe861f (1.4, signed off at f2513c4),
e2863df (1.5, signed off at 22dea85 and with `--release` at 92ed272), f1023d4
(1.6, signed off with `--record` there and with `--release` at 078343e; its
bench grew at 6c9e7bc and passed sign-off again on the same layout, run r24),
c4c2bf2 (1.7, record committed at 7607fb4, `--release` at 7607fb4) and 1fcc26a
(1.8, record committed at 0e6b3ae, `--release` at 0e6b3ae), or from the check
that the row names. Releases 1.5, 1.6 and 1.8 have limits of their own where the
table says so. The 800 MHz part's figure is given in parentheses where it
differs. The workload runs at each part's clock.

| Target | Limit | 1.0 (r10) | 1.1 (r11) | 1.2 (r13) | 1.3 (r15) | 1.4 (r17) | 1.5 (r21) | 1.6 (r23) | 1.7 (r25) | 1.8 (r26) |
|---|---|---|---|---|---|---|---|---|---|---|
| Setup slack, func, SS (ps, sign-off) | 1,250 ps (900 MHz: 1,111 ps), 40 ps uncertainty, 5% OCV | +33.4 | +33.2 | +40.1 | +40.1 (+179.1) | +54.3 (+193.3) | +32.3 | +32.3 | +21.7 (+160.7) | +72.4 |
| Hold slack, SS and FF (ps) | 10 ps uncertainty | +9.2 | +9.2 | +8.7 | +8.7 | +8.3 | +5.4 | +5.4 | +9.4 | +9.3 |
| Scan shift, setup / hold (ps) | 10 ns on both clocks | +4,446 / +9.2 | +4,446 / +9.2 | +4,548 / +8.7 | +4,548 / +8.7 | +4,497 / +8.3 | +4,415 / +5.4 | +4,415 / +5.4 | +4,576 / +9.4 | +4,449 / +9.3 |
| Chunk interval, workload (bench) | at most 4.0 cycles | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 |
| Input stall cycles, workload (bench) | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Clock insertion delay, SS / FF (ps, clock report) | at most 350 | 201.1 / 126.7 | 201.2 / 126.8 | 195.9 / 123.1 | 195.9 / 123.1 | 186.4 / 117.5 | 192.3 / 121.0 | 192.3 / 121.0 (1.5's tree) | 190.8 / 120.5 | 186.5 / 117.8 |
| Clock skew, SS / FF (ps) | at most 80 | 35.3 / 20.9 | 35.3 / 20.9 | 24.8 / 16.0 | 24.8 / 16.0 | 24.6 / 22.0 | 36.6 / 28.2 | 36.4 / 28.2 | 22.3 / 14.8 | 31.2 / 26.8 |
| Static IR drop, VDD / VSS (%) | at most 3 (900 MHz: 2.82 mW per macro) | 0.69 / 0.75 | 0.69 / 0.75 | 0.77 / 0.84 | 0.77 / 0.84 (0.69 / 0.75) | 0.43 / 0.40 (0.39 / 0.36) | 0.58 / 0.58 | 0.58 / 0.58 | 0.37 / 0.40 (0.33 / 0.36) | 0.58 / 0.58 |
| Die area | at most 13,106 um² (frozen with the RTL) | 13,106 um² | same | same | same | same | 10,750 um² (own outline, goal 10,750) | 10,750 um² (1.5's outline) | 13,106 um² | 10,750 um² |
| Aspect ratio (layout target check) | at most 1.3 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| Utilization, start / final (%, floorplan, sign-off) | 54 at the start | 54.03 / 64.7 | 1.0's / 64.8 | 54.1 / 65.1 | 1.2's / 65.1 | 54.3 / 63.1 | 54.22 / 63.1 | 1.5's / 63.1 | 54.1 / 62.6 | 54.3 / 63.1 |
| SLVT share (%, layout target check) | at most 32 of cells | 6.8 | 7.1 | 8.7 | 8.7 | 9.5 | 3.0 | 3.0 | 7.3 | 5.2 |
| Signal layers | M1 to M7 | M2 to M7 | same | same | same | same | same | same; the ECO changes M1 to M5 | same | same |
| Cells, synthesized / placed | 56,000 locked (twice the 28,000 synthesized at the freeze), 1.5 times that at most | 28,002 / 35,714 | 28,071 / 35,843 | 28,224 / 36,174 | 28,214 / 36,174 | 28,333 / 33,370 | 22,935 / 26,606 (1.5: 47,000 locked, 23,500 planned) | 23,051 / 26,606 (0 added, removed, moved or resized) | 28,022 / 32,800 | 22,949 / 27,260 |
| Hold buffers (`make power-hold`) | 1.4: at most 2,400 | | | 5,071 (r16) | 5,071 (r16) | 1,830 | 1,625 (`make s32-hold`, at most 1,830) | 1,625 (1.5's) | 1,748 (`make repair-hold`) | 1,639 (`make repair32-hold`) |
| Power at the workload, estimate (mW) | 1.4: at most 52.0 (46.5) | 59.86 | 59.87 | 67.23 | 67.23 (60.05) | 33.58 (30.47) | 30.13 (at most 30.5) | 29.94 (at most 30.5; see r23) | 33.74 (30.61) | 30.07 (at most 30.5) |
| DRC, LVS and routing errors | none | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Coverage, lines / branches (%) | 90 | 99.5 / 99.3 | same | same | same | same | 99.5 / 99.3 | 99.5 / 99.3 | 99.5 / 99.3 | 99.5 / 99.3 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | same | same | same | same | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Hand-off views (`make handoff`) | each view agrees with the layout | passed | passed | passed | passed | passed | passed | passed | passed (`make repair-handoff`) | passed (`make repair32-handoff`) |

Each release's own goals and the views' figures are given in Otter-CRE releases,
sections 2 and 3.

## What is closed and what is open

Closed in every release: the documents in `doc/`, the reference model and
vectors, the RTL (frozen at d7db934, changed later by patches in `eco/` and `s32/`), the
self-checking testbench, synthesis, scan, the floorplan with its outline frozen
in the settings, power grid, placement, clock tree, routing, the timing ECO
stage, GDS, the hand-off views with their own checks, and the whole sign-off in
both modes at every corner with the project's own checks (clock report, layout
targets, floorplan, scan shift and four-state simulations). The block is flat,
so sign-off's timing is also the flat timing, and the flow's timer agrees with
it on the same parasitics (run r07). What each later release closes beyond this
is given in Otter-CRE releases, section 2.

Open or known weak:

- The plan's estimate of 52,000 cells sized only the first outline. Synthesis
  gives 28,002 cells at `SLOTS` = 64 and the outline follows that (run r01,
  specification sections 9.2 and 11); release 1.5's follows its own netlist.
- Mutant 28 (mutant 25 of the derivative's draws), a write enable of the last
  quarter of output buffer beat 3, survives. It changes `m_axis_tdata` only in a
  cycle of a core reset with `m_axis_tvalid` at 0, where the interface defines
  no data. Its proof reruns on the copies with `make s32-mutant28`,
  `make peak-mutant28`, `make repair-mutant28` and `make repair32-mutant28`;
  release 1.0's proof is run by hand (runs r08, r21, r23, r25 and r26).
- The worst hold paths lie under the repair margin of 10 ps: +9.2 ps in 1.0 and
  1.1, +8.7 ps in 1.2 and 1.3, +8.3 ps in 1.4 and +5.4 ps in 1.5 and 1.6, the
  ring chain's scan input at FF (runs r10, r13, r17, r21 and r23), +9.4 ps in
  1.7 and +9.3 ps in 1.8, scan inputs at FF (runs r25 and r26).
- The macros have typical-only Liberty views and no layout, so their paths,
  power and drop are estimates, and DRC and LVS take them as their LEF pins.
  Power comes from the locked workload, which forwards most rows; more bank
  reads draw more, up to the bound of specification section 9.7.5. Release
  1.5's drop (0.58%) is 1.5 times release 1.4's at the same macro power, since
  the 64x64 has fewer supply stripes (run r21).
- LVS traces metal and vias to the cells' pins without extracting devices, since
  ASAP7 has no LVS deck.
- Sign-off's `rtl` check rests 5 or 6 compare points (`u_slot_table.open_slots`)
  on 20,000 random cycles. The equivalence proofs cover them.
- Each sign-off run's DRC judges 36 windows of the die (144; 121 for release
  1.5). Extra seeds, all without violation, checked 114 windows on 1.0, 125 on
  1.1, 126 on 1.2, 116 on 1.3, 133 on 1.4 (windows 10,6 and 11,7 included),
  105 on 1.5 and 103 on 1.6, where 46 of the 48 windows that the ECO changed
  were checked (2,3 and 2,7, over a west macro, were not; runs r23 and
  r24), 92 on 1.7 and 87 on 1.8 (default draw and seeds 2 to 5, runs r25 and
  r26). The rest lie over macros, along the south edge or in corners, or
  beside a macro, and are listed with their reasons in runs r17 and r21; the
  counts of 1.0 and 1.1 may be off by a window or two (runs r11 and r15).
- Release 1.0 has no spare cells, so the 1.1 ECO is an all-layer change (run
  r11). Releases 1.2 to 1.4 carry 288 spare gates (270 left after 1.3, none a
  flop), and only six clusters lie near the output buffer (runs r13 and r14).
  Release 1.6 took six of the derivative's spare flops and 85 of its gates; the
  clusters next to the register file and slot table (04, 08, 12) have only a
  NAND3 each left, so a further change there reaches 25 to 60 um (runs r22 and
  r23, integration notes section 13.2).
- Release 1.6's ECO took 85 gates against the plan's estimate of about 65, from
  seven clusters, since XOR and XNOR take two or three gates where no XOR2 spare
  is near and the flops give only inverted outputs (specification section
  13.4). The router moved 8 neighbouring nets on M1 to M5; the stage stops if a
  wire above M5 changes (run r22). Its per-net layer range needs the router's
  own command, given through `tools/route_hooks.tcl`; release 1.3's ECO script
  calls that command directly.
- A second draw of release 1.6's mutants (`--seed 2`) left five survivors
  outside the peak logic. Three are caught by new bench cases (a release of
  `rst_n` swept over a write, an ABORT write cut by `ring_rst_n` and met by
  the next read, and cancelling sums at the bottom of the adders'
  leading-zero count). Row issue's `busy` term is proved redundant
  (`make peak-busy-proof`). An extra bank read by a first contribution is
  caught by the bound check `tb/bank_read_check.sv` in the project's own runs
  on the RTL and the final netlist, but sign-off's bench refuses bound
  modules, so its draw still counts that mutant. The new cases are in release
  1.6's bench alone; the earlier releases' benches stay as released (run r24).
- Release 1.6's power at the workload (29.94 mW) is averaged over a workload
  run 104 cycles longer than release 1.5's, since the bench ends it with a
  STATUS read; the spare cells add 0.3 uW (run r23).
- Release 1.1's ECO goals on cells added and removed count fill, while sign-off
  counts logic cells only (run r11).
- In the patched copies `e5m2_saturate` takes the place of the second random
  seed among the twelve bench runs, and that seed and the full count of every
  counter (`+test=saturate`) run as extra benches, outside the release bars.
  The final netlists' proofs cover the counters' gates (runs r11, r14, r15).
- A counter event in the cycle of a clearing write is checked to the cycle for
  RESULTS_SENT alone; the other counters are checked at a low count and at
  16'hFFFF.
- The netlist comparison stops at its first witness. For release 1.3 the final
  netlist's proof is the evidence that nothing was missed.
- The reference model does not count in FRAMING_ERRORS a dropped BF16 chunk
  whose second beat lacks tlast, as the interface and the bench do. No vector
  reaches that case.
- Release 1.4's tree reaches the stream port registers up to 13.5 ps earlier at
  SS than release 1.3's (8.9 ps at FF), beyond the 10 ps within which a top need
  not rebalance; a buffer ahead of the root moved them by 21.8 ps and was
  dropped (run r16). The integration notes, section 11.2, give the rebalance.
  `make power-port-clock` fails on it and is not part of `make handoff`.
- Release 1.4's gated macro clocks (design review P1) are covered by the bound
  check `tb/macro_clock_check.sv`, which sign-off's bench refuses, so it runs in
  the project's own simulations on the RTL (CI) and the final netlist
  (`make signoff`), and sign-off's mutants do not play it. Nine locked runs
  already hold a gap between BF16 beats (`+test=random +seed=1`: 113 of 138
  chunks). The wrapper assertions (`macro_read_en |-> read_gate_en`) cannot
  fire while the gate enable is the access enable itself; they guard only a
  later early enable.
- Release 1.5's residue chunks leave four stuck-at-0 faults of the adders'
  lowest operand bits unreached, by the model's count (run r21). Release 1.6's
  distance case reaches all 256 (`make peak-adder-faults`); release 1.5's
  vectors stay as released, since its patch is locked (run r23).
- Releases 1.0 to 1.6 carry the three input faults that releases 1.7 and 1.8
  repair; they stay as released, and a part of them is used under the rules of
  Otter-CRE interface specification, section 11. CONFIG reads the same value in
  1.7 as in 1.4 and in 1.8 as in 1.6, so software cannot tell a repaired part
  by register.
- The input cases' count-write sweep is placed from a measured write landing
  with about 3 cycles of margin, the held-hit case steps one cycle to each side
  of its predicted landing, and the bench's check that `s_axis_tready` stays 0
  with enable at 0 is off while an abort may be pending (run r25).
  `make repair-faults` and `make repair32-faults` show each case failing on
  the released sources.
- Release 1.7's new tree reaches the `s_axis_tready` register 12.7 ps later at
  SS than release 1.4's, beyond the 10 ps within which a top need not
  rebalance. `make repair-port-clock` fails on it and is not part of
  `make handoff`; the integration notes, section 14.1, give the new arrivals.
  Release 1.8's stay within 7.4 ps of release 1.5's, but its scan chains 0, 2
  and 3 now have an even length and true outputs (integration notes, section
  15.2; runs r25 and r26).
- Release 1.8's first layout took its south pins from the pin placer, which
  moved 46 of them against release 1.5's abstract; the layout was built again
  with release 1.5's floorplan as the pin reference (run r26).
- A clean clone of commit 969907a signed off releases 1.0 to 1.6 with
  `make signoff`, every final DEF and GDS byte-equal to the released ones, and
  a second `make signoff` signed them all off again without writing a file
  outside the sign-off folders. A clean clone of fe29484 signed off all nine
  releases with `make signoff` (twelve runs, each SIGNOFF PASS), every final DEF
  and GDS byte-equal; its second `make signoff` was not run (Otter-CRE
  releases, section 4).
- The run records list further unchecked items, such as fill in the frozen
  check and one RC rule set for both corners (run r11), and the 800 MHz parts'
  timing models (run r15).

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenSTA and KLayout, and the four team tools listed with their versions in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|---|---|
| `make ci` | the CI checks: bench of the nine releases, coverage and mutants, synthesis, placement, equivalence, early sign-off and floorplan check of releases 1.0, 1.2 and 1.5, four-state check, scan shift, release 1.4's and 1.7's macro clock check on their RTL, release 1.6's and 1.8's bound checks with every run on their RTL, and the input cases of releases 1.7 and 1.8 on the released sources |
| `make synth` | synthesis into `build/synth/otter_cre.v` |
| `make place` | floorplan, power grid, scan and placement into `build/layout/` |
| `make signoff` | every release from a clean checkout to GDS, its sign-off runs and the project's own checks on its final netlist |
| `make handoff` | the hand-off views and their checks of the nine releases |

The test command is `make ci`; CI runs it through `.ci/run`. The make targets of
each release and the folders are listed in Otter-CRE releases, section 6.
