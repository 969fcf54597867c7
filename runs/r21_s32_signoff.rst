==========================================
r21 Release 1.5 sign-off: otter_cre_s32
==========================================

The derivative's layout of run r20 was signed off with ``signoff run signoff/otter_cre_s32.toml --record``
at commit 353762c (layout built by commit e2863df, patch with the testbench at 353762c), and the record
was committed at bd9283c. The distance case then gained the stimulus for mutant 30 (below), and the same
layout was signed off again with ``--record`` at commit 22dea85, with the same figures, so the record
file did not change. ``signoff run signoff/otter_cre_s32.toml --release`` then passed at commit 92ed272,
with the record compared:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre_s32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The configuration includes the derivative's locked limits and adds its design
description at 1.25 ns, the 64x64 macro's model, and the power and die area goals. The project's own
checks ran on the same layout (``make s32-checks s32-hold s32-clock-check s32-clock-check-netlist
s32-handoff``). This record gives the results against release 1.4's 800 MHz part (run r17).

Sign-off
========

The run's verdict and figures:

.. code-block:: text

   figures: bench_chunk_interval_cycles=4 bench_input_stall_cycles=0 synth_cells=22935 die_area_um2=10750
   core_area_um2=9872.4 cell_area_um2=4293.7 wire_length_um=1.6255e+05 power_mw=30.129 period_ns=1.25
   setup_slack_ns=0.032326 hold_slack_ns=0.005436 timed_endpoints=24654 exceptions=15
   excepted_endpoints=588 max_delays_ns=11.25
   SIGNOFF PASS otter_cre_s32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The results are listed below against release 1.4's 800 MHz part.

=========================================  ==========================  ==========================
Item                                       Release 1.5 (r21)           Release 1.4, 800 MHz (r17)
=========================================  ==========================  ==========================
Setup slack, func, SS                      +32.3 ps                    +193.3 ps
Hold slack, SS and FF, both modes          +5.4 ps (FF)                +8.3 ps
Scan shift, setup                          +4,415 ps                   see r17
Clock insertion delay, SS / FF             192.3 / 121.0 ps            186.4 / 117.5 ps
Clock skew, SS / FF                        36.6 / 28.2 ps              24.6 / 22.0 ps
Macro pins after lane registers, SS / FF   +8.4 / +0.4 ps              +2.6 / -2.2 ps
Static drop, VDD / VSS                     0.58% / 0.58%               0.39% / 0.36%
Power at the workload (estimate)           30.13 mW (goal 30.5)        30.47 mW
Die area                                   10,750 um² (goal 10,750)    13,106 um²
Synthesized cells                          22,935 (47,000 planned)     28,333
Placed cells, layout target check          26,606                      33,370
SLVT share                                 3.0%                        9.5%
Final utilization                          63.1%                       63.1%
Hold buffers (``make s32-hold``)           1,625 (target 1,830)        1,830
Wire length                                162,550 um                  212,634 um
Sustained workload                         4.000 cycles, 0 stall       4.000 cycles, 0 stall
Coverage, lines / branches                 99.5% / 99.3%               99.5% / 99.3%
Mutants caught, all / control              29 of 30, 20 of 20          29 of 30, 20 of 20
                                           (28 of 30 at 353762c)
=========================================  ==========================  ==========================

The setup slack is the derivative's own at 1,250 ps. Release 1.4's netlist was synthesized and laid out at
1,111 ps, so at 1,250 ps it has 139 ps more in hand; the derivative is synthesized at 1,250 ps and maps
68% of its cells in RVT (run r18). Its worst path is a lane adder's alignment, as in every release. The
worst hold path is the ring chain's scan input (``scan_in[8]`` to ``u_ring_node.in_valid_q/SI``, minimum
input delay 0) at +5.4 ps at FF, above zero and under the repair's 10 ps margin. The SLVT share is low for
the same reason as the setup slack.

Power
=====

The breakdown at the locked workload (TT, 1,250 ps) is given below against run r17's 800 MHz part. It
rests on the typical-only macro model and is an estimate.

===================  =============  =============
Group                1.5 (r21)      1.4 800 MHz
===================  =============  =============
Macros               26.37 mW       26.38 mW
Clock network        1.22 mW        1.46 mW
Sequential           1.64 mW        1.65 mW
Combinational        0.89 mW        0.99 mW
Total                30.13 mW       30.47 mW
===================  =============  =============

The macros are accessed exactly as in release 1.4, since the workload is byte-equal. The clock network is
smaller with 1,313 fewer flops and a smaller die, while the sequential power, which the workload's two
open slots and the gated idle entries decide, is almost unchanged, as review row D1 expected. The goal of
30.5 mW holds with 0.37 mW to spare.

Static drop at the macro pins
=============================

Sign-off's IR item gives the worst drop of each rail at a macro:

.. code-block:: text

   drop/VDD | 0.58029 % (at most 3), 4.06 mV at g_group[1].g_macro[1].u_sram.u_macro (47.796, 65.856)
   drop/VSS | 0.58471 % (at most 3), 4.09 mV at g_group[0].g_macro[3].u_sram.u_macro (56.308, 65.856)

Both lie at the top of the lower macros of the middle columns, where the M4 stripes of two stacked macros
meet. The 64x64 macros connect through 126 (VDD) and 133 to 152 (VSS) M4 to M5 vias each, with the M5
straps at 1.08 um over them (specification, section 12.7). The drop is 1.5 times release 1.4's for the same
2.5 mW a macro, and a fifth of the limit.

Own checks
==========

The project's own checks on the same layout are listed below.

==========================================  ===========================================================
Check                                       Result
==========================================  ===========================================================
Equivalence, synthesized, placed and final  Proved equal to the derivative's RTL
netlists
Scan shift, final netlist                   9 chains of 5,787 flops (36 spare flops among them), 0
                                            mismatches
Four-state runs, RTL, synthesized, placed   Pass, 195 clock gate enables known after reset
Macro clock check, RTL and final netlist    Every bench run and the two extra runs, 0 missed and 0
                                            stray edges
Layout targets                              Aspect 1.000, start 54.2%, SLVT 3.0%
Floorplan check                             All passed, spare cells on a line of their own
Clock report, SS and FF                     Within 350 ps and 80 ps, macro pins included
Hold buffers                                1,625: 676 on macro inputs, 406 on scan connections, 543 on
                                            other data
Hand-off views and their checks             Passed (abstract, timing models, constraints by mode and
                                            corner, clock reports)
==========================================  ===========================================================

The ring run, which reads ``SLOTS`` and slots 0, 31, 32 and 63, passes on the RTL in the bench, and on the
synthesized and final netlists in sign-off's gate simulation (``final/test=ring,cases=cases | passes from
seed1, seed2, seed3, ones``) and in the macro clock check.

Mutant 30
=========

The first ``--record`` run at 353762c left mutant 30 alive as well: ``g_lane[3].u_lane.u_add.a1_big[5]``
stuck at 0. Element data is upcast with its low 16 bits at 0, so bits 0 to 15 of the adder's larger
operand come only from a partial, and an error of 2^-18 in a partial vanishes in rounding unless the sum
nearly cancels, which no case made with low partial bits set. The derivative's distance case now ends
with eight BF16 keys of three contributions each: a moderate element, one 8 to 16 binades below it
that lands in the partial's low half, and the partial's upper half negated, so that the exact result is
the low half. Four keys take the partial from the banks and four from the A3 register. With the mutant
applied by hand to lane 3, ``+test=distance`` fails (``output beat 66 (tuser 0511c5): element 11:
expected bde9, got bde8``), and with the old vectors it passes. The generator's comparison names only the
distance files as changed; the workload and the other cases are byte-equal. The second ``--record`` run
caught it (29 of 30, 96.7%, the same draw).

DRC windows
===========

The die of 103.68 um is a grid of 11 by 11 windows of 9.43 um, and each run judges 36 of them. Besides
the default draw of the record and release runs, ``signoff run signoff/otter_cre_s32.toml --only drc
--seed N`` ran on the signed-off GDS (2ef0d20348bb) for seeds 2 to 18, one run at a time at ``-j 4``
(seeds 2 to 10) and ``-j 3`` (11 to 18), beside the clean rebuilds. Every run passed its DRC item with 0
violations. ``scripts/drc_windows.py --die-um 103.68 --grid 11`` counts the windows of the default draw
and the 17 seeds:

.. code-block:: text

   union: 105 of 121 windows
   not checked: 0,0 1,0 5,0 9,0 10,0 0,1 2,3 5,3 5,4 5,5 5,6 2,7 5,7 0,10 9,10 10,10

The union grew from 93 windows after seed 6 to 102 after seed 11 and 105 after seed 16. The 16 windows
left are listed below by reason, with the share under a macro and the logic cells, read from the final
DEF. They are not checked.

=========================================  ==============================================================
Reason                                     Windows
=========================================  ==============================================================
Over the middle macro columns (95 to 98%)  5,3 5,4 5,5 5,6 5,7, no cell
Over a west macro column (76 and 77%)      2,3 (114 cells), 2,7 (74 cells)
South edge and corners, little wire        0,0 1,0 5,0 9,0 10,0 (0 to 60 cells), 0,1 (84 cells), 0,10,
                                           9,10 and 10,10 (no cell)
=========================================  ==============================================================

Reproduction and CI
===================

A clean clone of commit bd9283c ran ``make signoff`` for all six releases in 175 min: every sign-off run
passed and the final DEF and GDS of releases 1.0 to 1.5 were byte-equal to those of runs r10, r11, r13,
r15, r17 and this run; ``make -j6 handoff`` then passed for all six. A clean clone of c6d1c6b, whose
derivative sources are the final ones, passed ``make s32-signoff``, ``make s32-handoff`` and a second
``make s32-signoff`` that ran no build step. ``.ci/run`` in a fresh clone with an empty home passed 25
steps with 0 failed in 15 min 25 s on an otherwise idle machine (commit 13a9ee7), and in 23 min 48 s on
one that also ran both clones and the DRC draws (commit b97d09e).

What failed or went unchecked
=============================

- The second ``make signoff`` of the clean clone of all six releases was stopped for time. The build
  targets of every release, made again, wrote no file again (Otter-CRE releases, section 4).

- Mutant 25 (``u_send.round_valid_q`` stuck at 1 in beat 3's write enable of its last quarter)
  survives. It is release 1.0's mutant 28 (run r08): it changes only ``m_axis_tdata`` in a cycle of a
  core reset with ``m_axis_tvalid`` at 0, where the interface defines no data. r08's induction proof
  (``scripts/mutant28``) was run once by hand on a scratch copy of the derivative's send path, with only
  the line, ``SLOTS`` and the queue bound changed; it passed in 115 s, and its check input (the same fault
  in beat 0) failed in 2 s. That run is not a make target. No check of the
  specification can catch it, so none was added.
- DRC checked 105 of the die's 121 windows in 18 draws; the 16 left are listed above with reasons.
- The residue keys reach bits 0 to 15 of the larger operand stuck at 1 in every lane, but leave bit 0 of
  lanes 1, 3 and 7 and bit 1 of lane 6 stuck at 0 unreached, by the model's count. They are BF16 only.
- Power and drop rest on the typical-only macro model and are estimates. LVS traced metal and vias to the
  cells' pins, with no device extraction, as in every release.
- The rtl check rests 5 of its 18,740 compare points on 20,000 random cycles (``u_slot_table.open_slots``),
  which the equivalence proofs cover.
