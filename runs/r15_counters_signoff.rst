======================================================
r15 Release 1.3, sign-off of both parts on one layout
======================================================

Release 1.3 is run r14's layout (run 6): release 1.2's final database with 18 spare gates connected and
40 nets routed on M1 to M4. This record gives its sign-off as the 900 MHz part
(``signoff/otter_cre_counters_900.toml``, release 1.2's limits and constraints) and as the 800 MHz part
(``signoff/otter_cre_counters_800.toml``, release 1.0's limits and ``constraints/func.sdc``), the own
checks, the hand-off views, the DRC windows of the changed wires and the clean rebuild.

First sign-off run
==================

The first full run of the 900 MHz configuration, on the RTL that read the metal revision inside the read
mux, failed two checks:

.. code-block:: text

   FAIL  frozen       7 of 14 items passed
           fail layer/M1: 39 changes: _01683_ (VIA12 new at 41.229 36.297), ...
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 7064 registers' next states differ from the synthesised netlist:
                u_regs.response_data_q[12]

The ``[frozen]`` table's ``layers`` listed the layers that the change may touch, while sign-off holds the
listed layers unchanged; it now lists V4 to V9 and M5 to M9. The ``equiv`` failure and the undecided proof
against the RTL had one cause, given in record r14: the RTL and the patch differed where CONFIG and
another register are selected together. The RTL now adds the revision after the read mux, and the layout
did not change (final DEF and GDS byte for byte as before).

Sign-off
========

Both configurations ran at commit e38ed4f on the layout built at commit 7a49eb6 (final DEF
``2e913f35f94b...``, GDS ``43fc33d06393...``), each with ``-j 4``.

.. code-block:: text

   signoff run signoff/otter_cre_counters_900.toml -j 4 --record
   SIGNOFF PASS otter_cre_counters_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/otter_cre_counters_800.toml -j 4 --record
   SIGNOFF PASS otter_cre_counters_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        8 of 8 items passed
           cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0),
           cells_resized 0 (at most 0), nets_rerouted 40 (at most 50)
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught; control: 100 %, 20 of 20 caught
           survivor 28 (all): cre_send.sv:294, u_send.round_valid_q stuck at 1 (as in every release)

The frozen check held ports, pins, pin order, outline, clock tree, placement and base layers (every cell,
fill included, in its place and size), and each of the layers V4 to V9 and M5 to M9, with 0 changes.

.. list-table:: Figures of the two parts (sign-off, run r15)
   :header-rows: 1

   * - Figure
     - 900 MHz part
     - 800 MHz part
     - Release 1.2 (r13)
   * - Period
     - 1,111 ps
     - 1,250 ps
     - 1,111 ps
   * - Worst setup slack, func SS
     - +40.1 ps
     - +179.1 ps
     - +40.1 ps
   * - Worst hold slack, FF
     - +8.7 ps
     - +8.7 ps
     - +8.7 ps
   * - Scan shift, setup SS / hold FF
     - +4,547.7 / +8.7 ps
     - +4,547.7 / +8.7 ps
     - +4,548 / +8.7 ps
   * - Power, sustained workload
     - 67.23 mW
     - 60.05 mW
     - 67.23 mW (67.2295)
   * - Leakage
     - 1.121 mW
     - 1.121 mW
     - 1.121 mW
   * - IR drop, VDD / VSS
     - 0.77% / 0.84%
     - 0.69% / 0.75%
     - 0.77% / 0.84%
   * - Coverage, lines / branches
     - 99.5% / 99.3%
     - 99.5% / 99.3%
     - 99.5% / 99.3%
   * - Chunk interval, stall cycles
     - 4, 0
     - 4, 0
     - 4, 0
   * - Wire length
     - 210,555 um
     - 210,555 um
     - 209,905 um

The patch adds 650 um of wire (0.3%). Its paths do not reach the worst paths of either part, which are release 1.2's: the lane adder's
exponent compare for setup and scan connections for hold. The extra bench runs ``+test=random +seed=2``
(the E5M2 run holds seed 2's place in the twelve) and ``+test=saturate``, the full count of every counter,
at RTL in coverage and mutants. The ``bench`` check and the gate-level runs play the twelve runs, which
read CONFIG as 0x1040 and check the clearing of each counter.

Own checks
==========

``make counters-signoff`` runs before the two sign-off runs:

The synthesized and the final netlist were each proved equal to the patched RTL, the final one in 10 s,
and the checks below passed.

.. code-block:: text

   aspect ratio 1.000, starting utilization 54.2%, SLVT share 8.7% (3110 of 35628): 3 passed
   clock SS: insertion mean 181.8 min 171.1 max 195.9 ps, skew 24.8 ps
   clock FF: insertion mean 113.3 min 107.1 max 123.1 ps, skew 16.0 ps
   scan shift: 9 chains of 7064 flops passed in 1 s
   xcheck: 597 core cycles and 75 ring cycles checked, 49 beats in 28 chunks, 35 of 35 result beats

The scan chains are release 1.2's, which the ECO does not touch.

Release bars
============

.. code-block:: text

   signoff run signoff/otter_cre_counters_900.toml -j 4 --release
   SIGNOFF PASS otter_cre_counters_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/otter_cre_counters_800.toml -j 4 --release
   SIGNOFF PASS otter_cre_counters_800: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ran at commit e38ed4f, after the record runs, on the same files.

DRC windows
===========

Each DRC run judges 36 of the die's 144 windows of 9.54 um, drawn by ``--seed`` and weighted by the signal
wire that a window holds. ``signoff run signoff/otter_cre_counters_900.toml --only drc --seed N`` ran for
the default draw and seeds 2 to 10 on the signed-off GDS, each with 0 violations. Sixteen windows hold a
changed wire (columns 0 to 4, rows 2 to 6), and ``scripts/drc_windows.py`` (with the mapping given below)
counts every one of them drawn at least once:

.. code-block:: text

   union: 116 of 144 windows
   not checked: 0,0 1,0 2,0 3,0 5,0 6,0 7,0 10,0 11,0 0,1 10,1 11,2 6,3 6,4 6,5 1,6 2,6 6,6 10,6 2,7
                5,7 9,7 11,7 1,8 2,8 10,8 0,11 11,11
   changed: 16 windows hold a change, 16 of them checked

The four windows on the macro column of group 0 (column 2, rows 2 to 5) were the last to be drawn, at
seeds 6, 8 and 10, which is why ten seeds ran.

Each seed drew the same 36 windows on release 1.3 as on release 1.2, since
the change barely moves the wire weights, and in every drawn window release 1.3 has no marker of a rule
that sign-off leaves aside that release 1.2 lacks; it has four fewer M4.S.5 markers where M4 was routed
again.

Release 1.2's 30 windows that r13 left unchecked were drawn with seeds 12 to 23 on its signed-off GDS, each
with 0 violations. The runs showed that ``scripts/drc_windows.py`` had placed some windows over the middle
macro column one column east: it took the place where the centres of each layer's extent fell, and where a
macro fills most of a window the cells beside it hold most of the shapes. It now takes the one place whose
window, grown by the 0.6 um that a window file keeps around it, the most shapes touch, and fails if two
places tie. With it, r13's runs had drawn windows 6,7 and 6,8 as well, so r13's list of 30 was two too
long, and the 23 runs of release 1.2 (default draw and seeds 2 to 23) cover 126 of 144 windows:

.. code-block:: text

   union: 126 of 144 windows
   not checked: 1,0 2,0 6,0 7,0 10,0 11,0 10,1 6,4 6,5 1,6 2,6 6,6 2,7 5,7 9,7 10,8 0,11 11,11

The 18 windows left hold little signal wire, so the draw seldom reaches them. Seven lie over a macro,
which covers 78 to 91% of each window and blocks M1 to M4 (6,4 6,5 6,6 2,6 2,7 5,7 9,7). The other eleven
lie along the south edge and in two corners, with 0 to 30 logic cells each, mostly fill and taps. None
holds a change of release 1.3, and they are not checked. Release 1.3's own runs drew the same windows as
release 1.2's first ten, so its unchecked windows are the first ten runs' 28.

Hand-off views
==============

``make -j6 handoff`` in the clean clone below built the views of all four releases and passed every check
in 579 s. Release 1.3's views read the router's extraction, as release 1.2's do in a clean build.

.. code-block:: text

   abstract: release 1.3 equals release 1.0
   clock SS against release 1.2: 30 figures, insertion within 0.0 ps (limit 0.1), skew within 0.0 ps (limit 0.3)
   clock FF against release 1.2: 30 figures, insertion within 0.0 ps (limit 0.1), skew within 0.0 ps (limit 0.3)
   liberty SS against release 1.2: 1239 arcs, 3706 tables (1 on another grid), largest difference 0.350 ps (limit 1.0)
   liberty TT against release 1.2: 1239 arcs, 3706 tables (0 on another grid), largest difference 0.240 ps (limit 1.0)
   liberty FF against release 1.2: 1239 arcs, 3706 tables (0 on another grid), largest difference 0.180 ps (limit 1.0)
   hand-off constraints func_800 SS: within 1 ps   (also TT and FF; func and shift at 1,111 ps likewise)
   timing model SS: within 2 ps or 2%              (also FF)

The skew bound of 0.3 ps is what the router's and sign-off's extractions of release 1.2's one layout
differ by (24.8 against 24.5 ps at SS, 16.0 against 15.8 ps at FF). The largest Liberty difference is at
``scan_out[8]``, whose SS table has one more load index in release 1.3. ``scripts/compare_liberty.py`` was
seen to fail on a copy of the SS view with one value of ``m_axis_tdata[255]`` moved by 2 ps. The
reference register of the hand-off constraints changed (at SS 166.7 / 196.9 ps early and late, against
165.8 / 197.8 ps in release 1.2), so port slacks under the two sets of files differ by up to 0.9 ps. The
Liberty views and the timing-model check use the 900 MHz constraints; no model check ran at 1,250 ps.

Clean rebuild and CI
====================

A fresh clone of commit e38ed4f ran ``make signoff SIGNOFF_J=8`` in 4,283 s (71 min): every own check and
all five sign-off runs passed with the record compared (``otter_cre`` 29, ``otter_cre_e5m2_sat`` 30,
``otter_cre_900`` 29, ``otter_cre_counters_900`` 30, ``otter_cre_counters_800`` 30 passed). It built
the final DEF and GDS of all four releases byte for byte as signed off:

.. code-block:: text

   789c855f48a4...  build/final/otter_cre.def        b75bfe63821e...  build/final/otter_cre.gds
   f8e747795c2d...  build/eco/final/otter_cre.def    d45654e398e2...  build/eco/final/otter_cre.gds
   6fdbcd837122...  build/g900/final/otter_cre.def   dfd92d1ecac9...  build/g900/final/otter_cre.gds
   2e913f35f94b...  build/counters/final/otter_cre.def  43fc33d06393...  build/counters/final/otter_cre.gds

A second ``make signoff SIGNOFF_J=8`` in the same clone, after ``make handoff``, took 3,329 s. It rebuilt
nothing: no stage, synthesis, proof, ECO, GDS or view ran again, only the five sign-off runs, all passed
again, and the own checks that make always runs (layout targets, floorplan check).

``.ci/run`` on a fresh clone of commit fe273d7 with an empty environment passed 17 steps with none failed
in 741 s, on a machine that ran the clean rebuild beside it. Its new step, ``counters-bench``, runs release
1.3's twelve bench runs on its copy at 1.111 ns.
