===========================================
r11 Release 1.1, E5M2 saturation as an ECO
===========================================

Release 1.1 saturates an E5M2 result that release 1.0 rounded to infinity
(specification section 5). The change was made as a functional ECO on the final
database of release 1.0 (run r10): ``make eco-layout`` at commit 04a2593 applied
``eco/e5m2_saturate.patch`` to a copy of the sources, synthesized the copy with
release 1.0's rules, compared the two netlists and ran
``eco/e5m2_saturate.tcl`` on release 1.0's ``build/final/otter_cre.odb``, read
as it is. ``signoff run signoff/otter_cre_e5m2_sat.toml -j 8 --record`` at
commit 9024947 gave SIGNOFF PASS, and ``--release`` passed on the same layout.
The ECO's final DEF has SHA-256 ``f8e747795c2d``, its GDS ``d45654e398e2``.
Release 1.0's own sign-off on the same machine gave SIGNOFF PASS with its record
compared, on a final DEF and GDS equal to r10's (``789c855f48a4``,
``b75bfe63821e``).

Plan
====

The release 1.0 synthesized netlist (28,002 cells) and a synthesis of the
patched RTL with the same settings (28,071 cells) keep their register names, so
``make eco-plan`` compared them register by register (9.5 s). Exactly 384
registers have another next state: bits 0 to 2 of each FP8 byte in the 16
quarters of the output buffer. In the layout they hang on 48 data nets, one for
each lane, bit and quarter parity, each feeding the 8 registers of four beat
entries and two quarters.

Two patches were weighed:

- **Fan-in cones.** The patched synthesis drives the 48 nets from a cone of
  1,414 cells (1,487 in release 1.0), which is every lane's rounder from the
  read-data select through the format select. Copying it would replace most of
  the send path's rounding and reroute it.
- **Hand patch at the data nets.** An overflow gives 8'h7C and a NaN 8'h7E, so
  bits 2 to 0 of the old result become 0, 1, 1 when the value overflows E5M2
  and is no NaN. A saturation flag for each lane is taken from the read data in
  parallel with the rounder: the FP32 exponent above 142, or 142 with mantissa
  bits 22 to 20 all set (the tie at 61,440 included), from either bank group as
  ``round_row_q[0]`` selects, when ``round_format_q`` is E5M2. Old bit 1 tells
  the NaN apart. Each data net then gets one gate after its old driver. Bit 1
  becomes old bit 1 or the flag, bit 2 becomes old bit 2 and (not the flag or
  old bit 1), and bit 0 becomes old bit 0 or (the flag and not old bit 1). This
  is 129 cells: 5 shared (format and row select decode), 8 for each lane's flag
  and its inverse, and 4 for each of 15 lane and parity groups, since lane 0's
  odd-parity nets already take their FP8 value from the patched even-parity
  nets.

The hand patch was chosen. It adds one gate to the second-worst setup family
of r10 (SRAM read into the send path's rounding, +34.2 ps at
``u_send.g_beat[2].g_quarter[1].quarter_q[17]``), and bit 0 also an inverter
on old bit 1. The old driver's load falls from 8 register pins and their wire
to 3 gate pins. The plan estimated 30 to 40 ps of extra delay at SS, more than
the 23 ps that the router's extraction leaves on the worst patched endpoint, so
a repair of these paths was planned with the patch.

The 1.0 layout has no spare cells, so this is an all-layer ECO: new cells go
into the free sites under the fill, and every metal layer may change. The lack
of spare cells is a weakness of the layout, listed in the README.

ECO
===

The script removes the fill, locks every other cell, places each new cell at
the mean of the pins it connects to, legalizes (new cells moved at most
9.67 um), restores the old placement status and places fill again. The wires
of the 353 nets whose pins changed are removed and routed again by an
incremental global and detailed route. The stage takes 6 to 9 s.

.. code-block:: text

   eco: 384 registers on 48 data nets
   eco: lane 0 parity 1 follows the patched parity, _18357_, _18358_, _18359_ left alone
   eco: 129 cells and 129 nets added
   eco: 353 nets to route
   eco: 0 DRC violations, 0 antenna violations after routing
   eco: routed: worst setup slack -28.5 ps, worst hold slack 9.8 ps
   eco: swap round 1: 62 cells to SLVT, worst setup slack 20.5 ps

After routing, the router's extraction put the bit 0 paths at -28.5 ps
(``quarter_q[16]`` of beat 2, quarter 1: old bit 1, inverter, AO21). The
repair then swapped the logic cells of every path under a 10 ps margin to
their SLVT twins, 62 cells in one round. The twins have the same footprint
and pins, so nothing moved and no wire changed. These cells lie before the
patch, on the paths that feed it: the stage that the patch adds has to be paid
for there, since the patch gates are already SLVT. Hold was not repaired; no
hold path got worse. Sign-off's frozen figures:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 146 s
   PASS  goals        8 of 8 items passed, 0 s
   cells_added 129 (at most 270), cells_removed 0 (at most 630),
   cells_moved 0 (at most 0), cells_resized 62 (at most 160), nets_rerouted 383 (at most 400)

Sign-off counts 383 rerouted nets, 30 more than the 353 whose pins changed. The
detailed router redrew 30 neighbouring nets while it fitted the new wires; none
of them is a clock net, and the clock tree check found no change. The goal
bounds were set from the plan, which counted fill as well (134 fill cells
added, 619 removed, 91 of another width in place); sign-off leaves fill out of
these figures.

Paths before and after
======================

The affected paths were timed in OpenSTA on each release's final netlist with
sign-off's parasitics and the hand-off constraints, which reproduce sign-off's
worst slack to 0.1 ps (``setup 33.4`` and ``33.2`` ps).

.. list-table:: Patched endpoints and whole design, sign-off parasitics
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10 layout)
     - Release 1.1
   * - Setup, ``g_beat[2].g_quarter[1].quarter_q[17]``, SS
     - +34.2 ps
     - +137.5 ps
   * - Worst setup of the 384 patched registers, SS
     - +34.2 ps (the same register)
     - +74.7 ps (``g_beat[3].g_quarter[0].quarter_q[34]``)
   * - Worst hold of the 384 patched registers, FF
     - +64.8 ps
     - +78.3 ps
   * - Worst setup, func, SS (sign-off)
     - +33.4 ps (adder alignment, lane 1)
     - +33.2 ps (the same path)
   * - Worst hold, FF (sign-off)
     - +9.2 ps (scan QN to SI)
     - +9.2 ps (the same path)
   * - Cells placed (sign-off), SLVT share
     - 35,714, 6.8%
     - 35,843, 7.1%
   * - Wire length
     - 213,380 um
     - 214,971 um
   * - Power, workload run
     - 59.86 mW
     - 59.87 mW
   * - Static drop
     - 0.75% (VSS)
     - 0.75% (VSS)

The worst path of the family in release 1.1 ends on the patch gate of bit 1:

.. code-block:: text

     451.8 v g_group[0].g_macro[2].u_sram.u_macro/rdata_out[57] (fakeregfile_128x64)
     ...    20 stages of the rounder, 5 of them swapped to SLVT by the ECO
    1191.2 v _39339_/Y (AO21x2_ASAP7_75t_SL)
    1232.1 v eco_sat_bit1_l2_p1/Y (OR2x4_ASAP7_75t_SL)
    1233.4 v u_send.g_beat[2].g_quarter[1].quarter_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     137.5   slack (MET)

In release 1.0 the same register was reached through ``_39339_`` (swapped too) as
AO21x2_ASAP7_75t_R at 1330.9 ps, driving its 8 registers directly.

Sign-off and checks
===================

The first run of the configuration failed one item and passed the rest:
``frozen.except`` listed ``FILLER_*``, which matched no change because sign-off
leaves fill out. The entry was removed, and no exception is needed. The second
run, with ``--record``, and the release run:

.. code-block:: text

   SIGNOFF PASS otter_cre_e5m2_sat: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre_e5m2_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run took 10 min 6 s at ``-j 8``. The bench ran the twelve runs of
the patched copy, ``e5m2_saturate`` among them, and coverage and mutants also
played the second random seed as an extra bench (99.5% of lines, 99.3% of
branches; 29 of 30 and 20 of 20 mutants, survivor 28 as in release 1.0).

Equivalence: the equivalence checker proved the ECO's final netlist equal to the patched RTL
(11.9 s) and the patched synthesis equal to it (9.8 s), and release 1.0's final
netlist equal to its RTL. Sign-off's ``equiv`` proved the final netlist against
``files.synth``, the patched synthesis. Sign-off's ``rtl`` check rests 6 of
22,658 compare points (``u_slot_table.open_slots``) on 20,000 random cycles in
both releases; the equivalence proofs of the final netlists cover those points.

The project's own checks on the ECO's layout all passed: layout targets
(aspect 1.000, starting utilization 54.0%, SLVT 7.1%), scan shift through the 9
chains of 7,064 flops, the four-state check on the patched synthesis and the
final netlist, and the hand-off views with every view check (constraints of
both modes at three corners within 1 ps, timing model within 2 ps or 2%,
abstract). The abstract equals release 1.0's byte for byte, and the clock
reports agree with release 1.0's within 0.1 ps (limits 0.7 ps of insertion and
2.2 ps of skew, the differences r10 shows between two extractions of one
layout):

.. code-block:: text

   clock SS: insertion mean 184.7 min 164.1 max 201.6 ps, skew 37.5 ps
   clock FF: insertion mean 115.9 min 104.6 max 126.0 ps, skew 21.4 ps
   clock SS against release 1.0: 30 figures, insertion within 0.1 ps (limit 0.7), skew within 0.0 ps (limit 2.2)
   clock FF against release 1.0: 30 figures, insertion within 0.1 ps (limit 0.7), skew within 0.0 ps (limit 2.2)
   abstract: release 1.1 equals release 1.0

These reports read the router's extraction, as a clean build does. On
sign-off's extraction of the release 1.1 run the same script gives 185.5 ps
mean, 201.2 ps largest and 35.3 ps skew at SS, and 116.7 ps, 126.8 ps and
20.9 ps at FF, within 0.1 ps of r10's figures on release 1.0. The timing models
of the two releases agree within 0.08 ps on every port at SS and FF.

Sign-off's notes that qualify both release runs:

- DRC ran on 36 of the die's 144 windows in each run; the extra DRC runs
  below cover more of them, not all.
- The macro has a typical-only Liberty view and no layout: its paths, power and
  IR drop are estimates, and DRC and LVS take it as its LEF pins.
- LVS traced the GDS's metal and vias to the cells' pins; ASAP7 has no LVS
  deck, so no device was extracted.
- The ``rtl`` check rests 6 compare points on random cycles (above).
- One set of RC rules serves the slow and the fast corner, and power leaves
  glitches out.

DRC windows
===========

Each sign-off run judges DRC on 36 of the die's 144 windows (a grid of 12 by
12, each 9.54 um square), drawn by its seed. ``signoff run CONFIG --only drc
--seed N`` was run with further seeds on both final layouts, and
``scripts/drc_windows.py`` maps the windows kept in each run's ``drc`` folder
to the grid. A seed draws the same windows on both layouts. All 36 runs passed
with 0 violations outside the 13 rules that stock blocks break too.

.. list-table:: DRC windows checked
   :header-rows: 1

   * - Layout
     - Seeds
     - Windows checked
     - Windows that hold an ECO change
   * - Release 1.0
     - default and 2 to 12
     - 114 of 144
     - not applicable
   * - Release 1.1
     - default and 2 to 24
     - 125 of 144
     - 48 of 52

The windows that hold an ECO change are those with a new cell, a resized cell
or a net wired anew (``--changed`` with both final DEFs). The four of them left
unchecked, and most of the 19 windows that no seed drew on release 1.1, lie
over the middle column of macros or along the south edge:

.. code-block:: text

   union: 125 of 144 windows
   not checked: 1,0 2,0 7,0 8,0 9,0 10,0 11,0 6,3 6,4 6,5 6,6 1,7 5,7 6,7 1,8 6,8 10,8 0,11 11,11
   changed: 52 windows hold a change, 48 of them checked
   changed and not checked: 6,3 6,4 6,5 6,6

Clean rebuild and CI
====================

A fresh clone of commit 26c03b3 rebuilt both releases: ``make signoff
SIGNOFF_J=6`` took 39 min 22 s (beside extra DRC runs) and gave SIGNOFF PASS for
``otter_cre`` (29 checks, record compared) and for ``otter_cre_e5m2_sat``
(30 checks with frozen, goals and record), with the equivalence proofs, scan shift
and four-state checks of both final netlists. Its final DEFs and GDS equal those
above byte for byte (``789c855f48a4``, ``b75bfe63821e``, ``f8e747795c2d``,
``d45654e398e2``). ``make -j6 handoff`` in the same clone passed every view
check of both releases in 4 min 41 s. CI (``.ci/run`` in another fresh clone,
with an empty environment apart from the search path) gave 11 passed, 0 failed
in 7 min 23 s, the patched copy's lock, design and bench checks included.

The commit that holds this record without this paragraph, 5ae5de4, is tagged
``v1.1``. Against the cloned commit it changes only the documents and
``scripts/drc_windows.py``, which no build step runs.

What failed or was not checked
==============================

- Trial runs of the script before the sign-off run: the legalizer failed while
  the fill was locked with the other cells (fill is now removed first); the
  first routed trial missed setup by 85.9 ps, because lane 0's odd-parity nets
  were patched a second time behind the even-parity ones and the row-select
  flop drove the new logic directly (the script now leaves nets that follow a
  patched net alone and buffers the select beside its flop); the first clock
  report failed because new nets and instances had the same names, which the
  SPEF reader took for instance pins (nets now carry ``eco_sat_net_``).
- The hold of the patched paths was not repaired, only checked (+78.3 ps).
- Sign-off's ``frozen`` check does not judge fill; the fill changes are counted
  here from the DEFs.
- DRC never ran on 19 of the 144 windows of release 1.1 (30 of release 1.0),
  four of which hold ECO wiring (windows 6,3 to 6,6, over the middle column of
  macros).
