====================================================
r25 Release 1.7: input unit repair, layout, sign-off
====================================================

Release 1.7 is release 1.4's function with the input unit repaired (Otter-CRE specification, section 14),
for both parts. ``make repair-final`` copies the sources, applies release 1.4's three patches,
``eco/input_repair.patch`` and ``eco/input_bench.patch``, and lays the copy out with release 1.4's flow
and settings (``grade/power.tcl``) at 1,111 ps. The layout was built from the sources of commit c4c2bf2,
and a fresh clone of 71a7367 built the same final DEF ``d9be9c51aed0...`` and GDS ``7492b31b3d61...``.
It was signed off with ``--record`` (record committed at 7607fb4) and then with ``--release`` at 7607fb4,
as the 900 MHz part (``signoff/otter_cre_repair_900.toml``) and the 800 MHz part
(``signoff/otter_cre_repair_800.toml``).

Faults and repair
=================

Three faults of release 1.0's ``cre_in`` and ``cre_slot_table`` reach every release up to 1.6. They were
reproduced at the ports with the bench cases below on release 1.4's sources, and each case was seen
passing on the repaired sources.

- A first beat of a collective whose count is 0, offered on a full table, is let in by the probe as a drop.
  When a write of the count to 1 takes effect between the probe and the lookup, the lookup misses with a
  count of 1 and allocates with no free slot: the one-hot allocation vector is 0, the chunk's rows go to
  slot 0 as a first contribution, and slot 0's chunk leaves early with a wrong sum. The slot table now
  takes a miss with the free-slot flag at 0 as a drop. The flag and the lowest-free vector are registered
  in the same cycle, so an allocation always has a slot.
- The sideband registers loaded only while CONTROL.enable or the ready register was 1. In the first cycle
  with enable back at 1 the probe searched the tuser of before the disable, and a miss could be let in on
  a full table. The registers now load in every cycle; their clock gate is gone.
- An ABORT waits for an owed BF16 second beat and for a probed first beat, while enable at 0 held the ready
  register low, so an ABORT written with enable at 0 was never answered. A pending abort now stands in for
  enable in the ready register, for those two beats only (a new first beat and a discarded beat stay
  blocked under an abort).

The bench runs of the four cases on release 1.4's sources (``make repair-faults``), each failing with its
own message and passing on the repaired copy:

.. code-block:: text

   input faults: count_write fails on the released sources: ... unexpected output beat, tuser 100641 tlast 1
   input faults: sideband fails on the released sources: ... a miss offered with enable at 0 was taken with the table full
   input faults: held_hit_abort fails on the released sources: ... ABORT of collective 3 with enable at 0 not answered within 400 ring cycles, step 0
   input faults: owed_beat_abort fails on the released sources: ... ABORT of collective 1 with enable at 0 and a second beat owed not answered
   input faults: ... passes on the repaired sources   (four times)

The script itself fails when it is given repaired sources as the released ones (all four cases pass there).
In a scratch run (not a make target), each of the three changes was taken back alone from release 1.7's
copy and the script run on the result: the count-write case failed only without the drop term, the
sideband case only with the gated sideband, and both abort cases only without the abort term in the ready
register, so each case answers its own fault.
The slot table's own assertion, "allocation with no free slot", also fires in the first case on release
1.4.

Layout
======

The layout keeps release 1.4's floorplan, grid, pins, macro clock gates and 306 spare cells (all unused).
Its figures against release 1.4's are listed below. Synthesis of the repaired RTL gives 311 fewer cells
than release 1.4's; the patch itself removes one clock gate and adds two gates, and the rest is a different
outcome of the same optimization.

=====================================  ======================  ======================
Figure                                 Release 1.4 (r17)       Release 1.7
=====================================  ======================  ======================
Synthesized cells (sign-off)           28,333                  28,022
Cell area (sign-off)                   5,329.4 um2             5,275.0 um2
Final utilization                      63.1%                   62.6%
SLVT share (layout target check)       9.5% (3,129 of 32,805)  7.3% (2,367 of 32,237)
Wire length                            212,630 um              220,838 um
Setup at the flow's last stage, SS     +47.8 ps                +16.4 ps
Hold buffers (``make repair-hold``)    1,830                   1,748
Router violations                      0                       0
=====================================  ======================  ======================

Sign-off
========

The run with ``--record`` of the 900 MHz part:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 668 s
   PASS  mutants      2 of 2 items passed, 822 s
   figures: bench_chunk_interval_cycles=4 bench_input_stall_cycles=0 synth_cells=28022 die_area_um2=13106
   core_area_um2=12135 cell_area_um2=5275 wire_length_um=2.2084e+05 power_mw=33.737 period_ns=1.111
   setup_slack_ns=0.021663 hold_slack_ns=0.009354 timed_endpoints=30044 exceptions=15
   excepted_endpoints=588 max_delays_ns=11.111
   SIGNOFF PASS otter_cre_repair_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the 800 MHz part:

.. code-block:: text

   figures: ... power_mw=30.61 period_ns=1.25 setup_slack_ns=0.16066 hold_slack_ns=0.009354 ...
   SIGNOFF PASS otter_cre_repair_800: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The runs with ``--release`` at 7607fb4 compared the record and applied the release bars:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre_repair_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS otter_cre_repair_800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The results are listed below against release 1.4.

=========================================  ==========================  ==========================
Item                                       Release 1.7 (r25)           Release 1.4 (r17)
=========================================  ==========================  ==========================
Setup slack, func, SS, 900 / 800 MHz       +21.7 / +160.7 ps           +54.3 / +193.3 ps
Hold slack, FF, both modes                 +9.4 ps                     +8.3 ps
Scan shift, setup                          +4,576 ps                   +4,497 ps
Clock insertion delay, SS / FF             190.8 / 120.5 ps            186.4 / 117.5 ps
Clock skew, SS / FF (router extraction)    22.3 / 14.8 ps              24.6 / 22.0 ps
Static drop, VDD / VSS, 900 MHz            0.37% / 0.40%               0.43% / 0.40%
Static drop, VDD / VSS, 800 MHz            0.33% / 0.36%               0.39% / 0.36%
Power at the workload, 900 / 800 MHz       33.74 / 30.61 mW            33.58 / 30.47 mW
                                           (goals 52.0 / 46.5)
Coverage, lines / branches                 99.5% / 99.3%               99.5% / 99.3%
Mutants caught, all / control              29 of 30, 20 of 20          29 of 30, 20 of 20
=========================================  ==========================  ==========================

The worst setup path is a lane adder's alignment (``g_lane[4].u_lane.u_add.a1_subtract`` to
``a2_count[2]``) at SS, +21.7 ps on the new placement against release 1.4's +54.3 ps. The worst hold path
is the scan input of chain 5 into a lane register at FF, +9.4 ps, under the 10 ps that the repair keeps in
hand. The power at the workload is 0.16 mW above release 1.4's at 900 MHz, with the 23 sideband flops now
clocked in every cycle among the causes. The surviving mutant is release 1.0's
mutant 28 (``cre_send.sv:294``), whose proof ran on the copy (``make repair-mutant28``, below).

Own checks
==========

The project's own checks on the same layout (``make repair-checks repair-hold repair-clock-check
repair-clock-check-netlist repair-faults repair-mutant28``) are listed below.

==========================================  ===========================================================
Check                                       Result
==========================================  ===========================================================
Equivalence, synthesized, placed and final  EQUIVALENT, each against the repaired RTL
netlists
Scan shift, final netlist                   9 chains of 7,064 flops, 0 mismatches
Four-state runs, synthesized and placed     Passed, 290 clock gates, 0 unknown enables
Layout targets and floorplan check          Passed (aspect 1.00, start 54.1%, SLVT 7.3%)
Clock report, router extraction             SS mean 179.3 ps, 168.4 to 190.8 ps, skew 22.3 ps; FF mean
                                            111.7 ps, 105.7 to 120.5 ps, skew 14.8 ps
Hold buffers                                1,748, at most 2,400
Macro clock check, RTL and final netlist    14 runs passed each, no missed or stray macro clock edge
Input faults (``make repair-faults``)       Four cases fail on release 1.4's sources, pass on 1.7's
Mutant 28 proof on the copy                 Passed by induction; the check input (beat 0, quarter 0)
                                            rejected
Hand-off views (``make repair-handoff``)    Passed: constraints within 1 ps, timing models within 0.6 ps
                                            of the flat netlist, abstract equal to release 1.0's
Port clock arrival against release 1.4      Fails at SS: the ``s_axis_tready`` register arrives 12.7 ps
(``make repair-port-clock``)                later (bound 10 ps); every other group and FF within 10 ps
                                            (integration notes, section 14.1)
==========================================  ===========================================================

Reproduction and CI
===================

A fresh clone of 4c439aa ran ``make repair-signoff repair32-signoff SIGNOFF_J=6`` in 54 min beside other
runs: SIGNOFF PASS for both parts of release 1.7 and for release 1.8 with the records compared, every own
check passed, and the final DEF and GDS files equal those above and in run r26. ``.ci/run`` in a fresh
clone of fe29484 with an empty home passed 33 steps with 0 failed in 13 min 49 s, the six new steps
(``repair-bench``, ``repair-clock-check``, ``repair-faults`` and the same three of release 1.8) among them,
beside a clean clone's ``make signoff`` at ``-j 12``. That clone of fe29484 signed off all nine releases in
111 min, twelve runs each with SIGNOFF PASS and every own check passed, and its eighteen final DEF and GDS
files equal the released ones, release 1.7's and 1.8's among them.

What failed or went unchecked
=============================

- The first sign-off run of the 800 MHz part stopped at once, because its copy of the sources
  (``build/repair/src_800``) had not been made: ``make repair-final`` makes only the 900 MHz copy. It was
  run again after ``make repair-sources``. ``make repair-signoff`` makes both copies first.
- A run with the released bench on the repaired RTL (before the cases were added) passed the bench and
  left the same single mutant survivor.
- The count-write sweep is placed from the measured landing of a CONTROL write and covers 8 cycles before
  and 3 after it. The failing window on release 1.4 lay 4 to 5 steps before the landing, so a shift of the
  landing by 4 cycles or more could leave the window unreached while both outcomes are still seen. The
  held-hit case steps one cycle to each side of the predicted landing.
- The bench's check that ``s_axis_tready`` stays 0 with enable at 0 is off from an ABORT write until the
  next answer, since the repaired part takes beats then. A ready that rose for a new first beat in that
  time would be caught only by the scoreboard and the counters.
- ``make repair-port-clock`` fails: the new tree reaches the ``s_axis_tready`` register 12.7 ps later at
  SS than release 1.4's, beyond the 10 ps within which a top need not rebalance. As for release 1.4, the
  comparison is not part of ``make handoff``, and the integration notes give the new arrivals.
- CONFIG reads 0x1040 as in release 1.4, so software cannot tell the parts apart by register.
- DRC ran on the default draw and seeds 2 to 5 (``--only drc --seed N``), all without violation, which
  together checked 92 of the 144 windows.
