===========================================================
r17 Release 1.4 layout, hold count and sign-off, both parts
===========================================================

Release 1.4's layout is trial 4 of record r16, built by the flow of commit dfe861f with
``make power-final``. It was signed off as the 900 MHz part (``signoff/otter_cre_power_900.toml``, release
1.2's limits) and as the 800 MHz part (``signoff/otter_cre_power_800.toml``, release 1.0's limits), each
with its ``power_mw`` goal. Final DEF ``f5d264805cdb...``, GDS ``80d6bf99d291...``.

Layout
======

The layout keeps release 1.2's floorplan, power grid, pins and 306 spare cells. The sixteen macro gates
sit 1.2 to 2.2 um from their macro's clock pins, in the rows at the pins' height
(``doc/power_gates.png``). The layout's figures against release 1.3's are listed below.

=====================================  ======================  ======================
Figure                                 Release 1.3 (r15)       Release 1.4
=====================================  ======================  ======================
Synthesized cells                      28,214                  28,333 (16 gates more)
Placed cells (sign-off)                36,174                  33,370
Cell area (sign-off)                   5,570.1 um2             5,329.4 um2
Final utilization                      65.1%                   63.1%
SLVT share (layout target check)       8.7%                    9.5% (3,129 of 32,805)
Wire length                            210,555 um              212,630 um
Router violations                      0                       0
=====================================  ======================  ======================

The wire grew by 1% with the chains stitched by clock leaf, which cross the strip of their chain more
often.

Hold buffers
============

``make power-hold`` counts the final layout's hold buffers with ``scripts/hold_buffers.tcl`` and the
hand-off parasitics, and fails above 2,400. Release 1.4 holds 1,830: 1,345 HB1xp67, 84 HB2xp67, 128
HB3xp67 and 201 HB4xp67 (RVT), 30 BUFx2 and 42 BUFx4. The counts by class and cause are given below
against release 1.2's (record r16).

=============================================  ================  ================  ================
Cause                                          Macro             Scan              Data
                                               1.2 / 1.4         1.2 / 1.4         1.2 / 1.4
=============================================  ================  ================  ================
Same clock leaf                                0 / 0             0 / 1             0 / 0
Other leaf behind the same clock gate          0 / 0             6 / 0             0 / 0
Other leaf, both ungated                       41 / 0            10 / 3            0 / 0
Behind different clock gates                   0 / 616           2,824 / 454       36 / 250
Ungated against gated                          1,150 / 23        122 / 50          10 / 1
Launched at a port                             0 / 0             18 / 8            854 / 424
Buffers                                        1,191 / 639       2,980 / 516       900 / 675
Repaired endpoints                             526 / 537         2,884 / 463       394 / 609
=============================================  ================  ================  ================

The scan buffers fell by 83%. The chains now cross from one leaf to another 834 times, against 3,995
before the new order, and the remaining crossings carry 454 buffers. The macro inputs are launched and
captured behind two clock gates now, the lane stage's and the macro's, which the count names as different
gates, and they need about half as many buffers as before for about the same number of endpoints. One
delay cell does the work of two or three BUFx2, so the data class has more endpoints and fewer buffers.
The script's line ``delay_cells_allowed 0`` reads the dont-use list as the stages start, before the tree
stage frees the delay cells for its hold repair.

Clock
=====

``make power-clock-report`` gives the tree below, with the router's extraction. The macro pins are
balanced with the lane registers within 2.6 ps at both corners, since each gate hangs on a net one gate
delay ahead of the registers' mean.

=====================================  ============  ============  ============
Figure                                 SS (ps)       FF (ps)       Limit (ps)
=====================================  ============  ============  ============
Mean at the registers                  173.6         108.1
Mean at the lane registers             172.7         107.0
Mean at the macro clock pins           175.3         104.7
Macro pins after lane registers        +2.6          -2.2
Largest insertion delay                186.4         117.5         350
Skew, macro pins included              24.6          22.0          80
=====================================  ============  ============  ============

Release 1.3 had a mean of 181.8 ps and 195.9 ps of insertion at SS. The new tree is about 8 ps earlier,
and the stream port registers come 5.5 to 13.5 ps earlier at SS and 2.0 to 8.9 ps earlier at FF
(``make power-port-clock``, with each release's hand-off parasitics). The target of 10 ps is missed at SS
in 6 of 16 figures:

.. code-block:: text

   chunk_input min: 177.23 ps against 190.70 ps, 13.47 ps apart
   chunk_ready mean: 191.91 ps against 203.93 ps, 12.02 ps apart
   result_output mean: 186.38 ps against 197.87 ps, 11.49 ps apart
   result_output min: 183.83 ps against 195.44 ps, 11.61 ps apart
   port arrival SS: 6 of 16 figures fail
   port arrival FF: largest difference 8.87 ps, bound 10.00 ps

A buffer ahead of the root (trial 5 of r16) moved every arrival by 21.8 ps, too far. The integration
notes (section 11.2) give the new arrivals and the rebalance of the receive parser and transmit
scheduler, as the target allows.

Own checks
==========

Each of the project's own checks ran on the final layout and passed:

- equivalence of the synthesized, placed and final netlists with the patched RTL (``make power-checks``),
- scan shift through the 9 chains of 7,064 flops, in the order that the tree stage wrote,
- the four-state checks on the synthesized and final netlists, with the enables of all 291 clock gates
  known at each of 172,392 clock edges after reset,
- the macro clock check in all 14 bench runs on the patched RTL and on the final netlist
  (``make power-clock-check`` and ``power-clock-check-netlist``): every macro clock edge with an access,
  every access with an edge, 0 missed and 0 stray in every run,
- the layout targets (starting utilization 54.3%, SLVT 9.5%) and the floorplan check,
- the hand-off views (``make power-handoff``): constraints within 1 ps in func, shift and func_800 at
  each corner, timing models within 2 ps or 2% at SS and FF, and the abstract byte for byte release 1.0's.

Sign-off
========

The first whole run (``--out build/signoff/p900_t4``) passed every check but ``record``, since
``runs/signoff.csv`` had no row for the new configuration. The two configurations were then run with
``--record`` at commit f2513c4 (rows committed in da9fa55), and with ``--release`` on the same files.

.. code-block:: text

   --record:
   SIGNOFF PASS otter_cre_power_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS otter_cre_power_800: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release, record compared:
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre_power_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS otter_cre_power_800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures of both parts are listed below against release 1.3's.

=====================================  =============  =============  =============  =============
Figure                                 1.3, 900 MHz   1.4, 900 MHz   1.3, 800 MHz   1.4, 800 MHz
=====================================  =============  =============  =============  =============
Setup, worst (func, SS)                +40.1 ps       +54.3 ps       +179.1 ps      +193.3 ps
Hold, worst (FF, both modes)           +8.7 ps        +8.3 ps        +8.7 ps        +8.3 ps
Shift setup (SS)                       +4,548 ps      +4,497 ps      +4,548 ps      +4,497 ps
Power at the workload (TT)             67.23 mW       33.58 mW       60.05 mW       30.47 mW
Macros                                 62.36 mW       29.19 mW       55.53 mW       26.38 mW
Clock network                          1.98 mW        1.60 mW        1.80 mW        1.46 mW
Sequential                             1.76 mW        1.76 mW        1.66 mW        1.65 mW
Combinational                          1.12 mW        1.03 mW        1.08 mW        0.99 mW
Leakage                                1.12 mW        1.12 mW        1.12 mW        1.12 mW
Power goal                                            at most 52.0                  at most 46.5
Static drop VDD / VSS                  0.77 / 0.84%   0.43 / 0.40%   0.69 / 0.75%   0.39 / 0.36%
Clock skew (sign-off)                  24.5 ps        24.6 ps        24.5 ps        24.6 ps
Chunk interval, stall cycles           4, 0           4, 0           4, 0           4, 0
Coverage, lines and branches           99.5, 99.3%    99.5, 99.3%    99.5, 99.3%    99.5, 99.3%
Mutants, all and control               29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20
=====================================  =============  =============  =============  =============

Power figures rest on the typical-only macro model and are estimates. The hold slack is 1.7 ps under the
repair's 10 ps margin at FF, on a scan connection, as in every release so far. The one surviving mutant is
mutant 28 of release 1.0 (record r08); no mutant of the draw touched the gate enables, whose two mutants of
interest (enable tied open, enable one cycle late) the macro clock check catches.

DRC windows
===========

The layout is new, so every window holds changed wire. Each DRC run judges 36 of the die's 144 windows of
9.54 um, drawn by ``--seed`` and weighted by the signal wire that a window holds. Besides the default draw
of the record and release runs, ``signoff run signoff/otter_cre_power_900.toml --only drc --seed N -j 4``
ran on the signed-off GDS for seeds 2 to 53, one run at a time. Every run passed its DRC item with 0
violations, and the deck ran to its end on each of the 36 window files of every run. A seeded run ends as
below (seed 53), since ``--only drc`` leaves every other check out:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 581 s
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
   SIGNOFF PARTIAL otter_cre_power_900 (not signed off): 1 passed; not run: lock, design, bench, ...

The runs are summed up below. The union counts the windows drawn at least once up to the last seed of
each line.

========================  =====  =============  ==========  ==============  ============
Seeds                     Runs   DRC item       Violations  Time a run      Union
========================  =====  =============  ==========  ==============  ============
Default, 2 to 12          12     3 of 3 pass    0           638 to 980 s    117 of 144
13 to 24                  12     3 of 3 pass    0           680 to 934 s    125 of 144
25 to 53                  29     3 of 3 pass    0           352 to 596 s    133 of 144
========================  =====  =============  ==========  ==============  ============

``scripts/drc_windows.py --die-um 114.48 --grid 12`` counts the windows of all 53 runs:

.. code-block:: text

   union: 133 of 144 windows
   not checked: 1,0 2,0 7,0 9,0 10,0 6,4 2,6 6,6 10,8 0,11 11,11

Windows 10,6 and 11,7, which hold 207 and 172 logic cells, were drawn and are checked without a violation:
10,6 by seeds 16, 17, 18, 19, 24, 26, 33, 35, 36, 38 and 50, and 11,7 by seeds 16, 25, 32, 37, 39, 44 and
49. The 16 windows that the runs after seed 12 added are listed below with the seed that first drew each.

==========  ==========  ===========  =============
Window      First seed  Logic cells  Under a macro
==========  ==========  ===========  =============
0,0         13          8            0%
6,3         15          0            91%
10,6        16          207          10%
11,7        16          172          0%
5,6         17          4            84%
3,0         22          99           0%
10,1        22          40           0%
0,1         23          48           0%
11,0        28          1            0%
5,0         30          36           0%
6,5         31          0            91%
1,5         34          52           1%
1,6         34          78           1%
5,7         41          51           84%
6,0         45          20           0%
9,7         50          73           78%
==========  ==========  ===========  =============

The 11 windows left are listed below by reason, with the share of the window under a macro and the logic
cells it holds, read from the final DEF. The draw seldom reaches them, because they hold little signal
wire. They are not checked.

============================================  ==============================================================
Reason                                        Windows
============================================  ==============================================================
Over a macro (87 to 91%), blocking M1 to M4   6,4 6,6 (91%, no cell), 2,6 (87%, 43 cells)
South edge and corners, little wire           1,0 2,0 7,0 9,0 10,0 (0 to 8 cells), 0,11 and 11,11 (no cell)
Beside the east macro column, mostly fill     10,8 (10%, 6 cells)
============================================  ==============================================================

Clean rebuild and CI
====================

A fresh clone of commit 7fec193 ran ``make signoff SIGNOFF_J=8`` in 90 minutes. It signed off all five
releases, the last two as both parts, each with the record compared and every own check, and built the
final DEF and GDS of all five byte for byte as signed off:

.. code-block:: text

   SIGNOFF PASS otter_cre: 29 passed
   SIGNOFF PASS otter_cre_e5m2_sat: 30 passed
   SIGNOFF PASS otter_cre_900: 29 passed
   SIGNOFF PASS otter_cre_counters_900: 30 passed
   SIGNOFF PASS otter_cre_counters_800: 30 passed
   SIGNOFF PASS otter_cre_power_900: 29 passed
   SIGNOFF PASS otter_cre_power_800: 29 passed
   release 1.0  789c855f48a4  b75bfe63821e   (r10)
   release 1.1  f8e747795c2d  d45654e398e2   (r11)
   release 1.2  6fdbcd837122  dfd92d1ecac9   (r13)
   release 1.3  2e913f35f94b  43fc33d06393   (r15)
   release 1.4  f5d264805cdb  80d6bf99d291   (this run)

``make -j6 handoff`` then built the views of all five releases in 11 minutes and passed every check, with
the abstracts of releases 1.1 to 1.4 equal to release 1.0's. A second ``make signoff`` in the same clone
rebuilt nothing (no synthesis, layout stage, GDS or view ran; only the sign-off runs and the own checks
that always run) and passed all seven runs again in 82 minutes. CI (``.ci/run`` on a fresh clone of the same
commit, with an empty environment, on the loaded machine) passed 19 steps with 0 failed in 11 min 21 s,
``power-bench`` and ``power-clock-check`` among them.

Not checked, or missed
======================

- The stream port registers' clock arrival misses the 10 ps target at SS by up to 3.5 ps; the integration
  notes give the new arrivals instead.
- The macro clock check cannot run inside sign-off's bench, which refuses a bind, so sign-off's mutants do
  not play it.
- Every power figure and the drop rest on the typical-only macro model.
- 11 of the 144 DRC windows were not drawn in 53 runs and are unchecked. Of them, window 2,6 holds the
  most logic cells (43). Windows 10,6 and 11,7 were drawn.
