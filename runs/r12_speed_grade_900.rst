=========================================
r12 900 MHz grade, first layout and spares
=========================================

Release 1.2 is release 1.1's function laid out again at 900 MHz (1,111 ps) in release 1.0's outline and
pins. make copies the sources into ``build/g900/src``, applies the release 1.1 patch, writes a design
description with ``clk`` at 1.111 ns, and builds the grade with release 1.0's rules in ``build/g900``,
with the constraints of ``constraints/func_900.sdc`` and the layout settings of ``grade/g900.tcl`` read
after ``flow/settings.tcl``. This record covers the first layout of the grade, a trial sign-off of it,
the spare cells and the floorplan check for both grades. The closing run is r13.

First placement
===============

The first layout was built with ``make g900-place`` at commit e2865fa, with every setting of release
1.0 and no spare cells. Synthesis at 1,111 ps gave 28,224 cells (28,071 for release 1.1 at 1,250 ps) of
4,322.8 um², and 6.1% of them SLVT (3.4% at 1,250 ps). The floorplan started at 54.14%.

The worst slack of each path family after detailed placement is listed below, from ``make g900-paths
PATH_STAGE=detail_place``, with ideal clocks and the placement's wire estimate. The families are named by
their endpoints. The setup figures are in the flow's constraints, where ``scan_en`` is free and timed to
half a period, and sign-off's func mode holds it at 0.

.. list-table:: Worst slack by path family after the first placement (ps)
   :header-rows: 1

   * - Family
     - Setup, SS
     - Worst setup path
     - Hold, FF
   * - Lane adder
     - +73.6
     - ``a1_subtract`` to ``a2_count[0]`` in lane 1 (exponent compare)
     - +21.5 data, +3.9 scan
   * - Send path
     - +107.7
     - macro ``g_group[0].g_macro[2]`` read to ``quarter_q[40]``
     - +17.1 data, +13.1 scan
   * - Slot table
     - +114.5
     - ``u_in.user_q[18]`` to ``entry_arrived_q[2]``
     - +34.7 data, +12.7 scan
   * - SRAM pins
     - +121.0
     - ``scan_en`` to a macro's ``ren_in`` (flow constraints only)
     - -11.1 data
   * - Input and row issue
     - +167.6
     - ``u_in.user_q[11]`` to ``u_in.probe_hit_q``
     - -2.9 data, +1.3 scan
   * - Lane operand and row
     - +170.4
     - ``scan_en`` to a write-back copy (flow constraints only)
     - +32.8 data, +13.2 scan
   * - Output ports
     - +198.2
     - ``u_send.g_queue[1].entry_slot_q[2]`` to ``scan_out[0]``
     - +36.0 data
   * - Register ring
     - +202.1
     - ``scan_en`` to ``u_regs.slot_info_q[10]`` (flow constraints only)
     - +1.3 data, +3.6 scan

Every family met the clock at placement. The lane adder's exponent compare, which bounded release 1.0
at +33.4 ps, is again the worst path, and it lies inside one lane, so no macro or unit move shortens it.
The negative hold figures are before the clock tree and its hold repair. No physical attempt, macro move
or combinational rework was needed, so none was made, and the floorplan of release 1.x stands
(specification section 9.4).

The same layout was routed with ``make g900-final`` (39 s). The ECO stage read the router's extraction,
found nothing to repair and kept the routed database: setup +43.7 ps at SS, hold +9.0 ps at FF, 0 DRC
and 0 antenna violations. Its worst setup path in sign-off's terms was the slot table's arrived count
(+45.9 ps), and its worst hold paths were scan connections of the send path and a lane adder's stage
register (+9.0 ps).

Trial sign-off
==============

``signoff run signoff/otter_cre_900.toml -j 6`` on that layout (commit bc41720) passed every check but
``record``, which had no row yet for the grade. The workload ran at the 1.111 ns clock (``workload: clk
period 1.111 ns`` in its log), so the power check found the clock within 1% of the constraints.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 317 s
   PASS  power        4 of 4 items passed, 678 s
   PASS  ir           2 of 2 items passed, 885 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for otter_cre_900: run once with --record, and commit it
   figures: ... power_mw=67.089 period_ns=1.111 setup_slack_ns=0.05981 hold_slack_ns=0.008914 ...

Setup was +59.8 ps at SS and hold +8.9 ps at FF. The power at the workload was 67.09 mW against release
1.1's 59.87 mW (+12.1%), of which 62.36 mW in the macros at 2.82 mW each. Leakage was 1.117 mW against
1.114 mW. The static drop was 0.84% at its worst rail.

Threshold voltages
==================

No step swaps cells by flavour as a group (specification section 10.1). The SLVT share follows from the
timing alone, as planned.

.. list-table:: SLVT share and leakage
   :header-rows: 1

   * - Layout
     - SLVT cells
     - Share
     - Leakage at TT (sign-off)
   * - Release 1.1, final (r11)
     - 2,525 of 35,315
     - 7.1%
     - 1.114 mW
   * - Grade, synthesized
     - 1,709 of 28,224
     - 6.1%
     - not run
   * - Grade, final, no spares
     - 3,370 of 35,253
     - 9.6%
     - 1.117 mW
   * - Grade, final, with spares
     - 3,321 of 35,504
     - 9.4%
     - 1.119 mW
   * - Grade, final, release 1.0's south pins (r13)
     - 3,110 of 35,628
     - 8.7%
     - 1.121 mW (+0.7%)

The share stays under a third of the 32% bound. The SLVT cells are the clock tree's buffers and the gates
that synthesis and repair picked on paths that missed, so leakage rises by 5 uW, well below the 7.3 mW of
dynamic power that the faster clock adds.

Hold repair
===========

The flow repairs hold to a margin of 10 ps on the router's extraction after the tree and after global
routing, as in release 1.0. Faster cells did not cost hold margin here: the tree stage added 4,174 hold
buffers (4,573 in release 1.0) and the route stage 544 (529). Sign-off's worst hold paths at FF are scan
connections and ring inputs, listed by class in r13.

Spare cells
===========

The grade carries 18 clusters of 16 spare gates with one low tie cell each (specification section 9.5),
placed by ``flow/spare_cells.tcl``, which ``flow/detail_place.tcl`` sources when the settings hold a
spare plan. Release 1.0's settings hold none, and its placed DEF is unchanged. The stage log gives:

.. code-block:: text

   spares: legalized at most 1.97 um from their targets, clusters at most 6.53 um across
   spares: 288 cells (mix 72 INVx2, 18 BUFx2, 72 NAND2x1, 54 NOR2x1, 18 NAND3x1, 18 AOI21x1,
           18 OAI21x1, 18 XOR2x1), 18 tie cells, area 27.6 um2

The spares changed the routed timing within the flow's run-to-run spread, as shown below (flow's timer,
router extraction).

.. list-table:: Routed layout with and without spares (ps)
   :header-rows: 1

   * - Figure
     - No spares
     - Spares
   * - Setup, SS, after the ECO stage
     - +43.7
     - +53.7
   * - Hold, FF, after the ECO stage
     - +9.0
     - +9.5
   * - DRC and antenna violations after routing
     - 0, 0
     - 0, 0

The equivalence checker proved the synthesized, placed and final netlists equal to the grade's RTL with
the spares in place, and said nothing of them. The scan shift through the nine chains and the
four-state simulation passed on the placed and final netlists. The floorplan check counts the spares on a
line of their own (``spare cells 306, 27.6 um2, counted as placed but not before scan``). The router's
repair warns that the 18 tie nets hold too many pins and leaves them, as intended. The spare masters are
checked by the script, which was seen to stop on each of the bad inputs below.

.. list-table:: Bad spare plans and the stops they gave
   :header-rows: 1

   * - Bad input
     - Stop
   * - ``NAND2xp5_ASAP7_75t_L`` in the mix
     - ``spare cell NAND2xp5_ASAP7_75t_L matches the dont-use pattern *xp*_ASAP7*``
   * - ``NAND2x1_ASAP7_75t_SL`` in the mix
     - ``spare cell NAND2x1_ASAP7_75t_SL is neither LVT nor RVT``
   * - ``DFFHQNx1_ASAP7_75t_L`` in the mix
     - ``spare cell DFFHQNx1_ASAP7_75t_L is sequential or has no timing view``
   * - ``TIEHIx1_ASAP7_75t_L`` as the tie cell
     - ``spare tie cell TIEHIx1_ASAP7_75t_L does not tie low``
   * - A spare moved into a macro keep-out before it is fixed
     - ``1 spare cells lie in macro keep-outs``

Sign-off with spares
====================

``signoff run signoff/otter_cre_900.toml -j 8 --record`` on the layout with spares (the flow of commit
ff04320) gave SIGNOFF PASS with 28 checks passed, setup +68.8 ps at SS, hold +9.0 ps at FF and 67.14 mW,
and ``--release`` passed on it too. Its worst setup paths were the lane adders' exponent compare, the
slot table's arrived count and the send path's macro read (+68.8 to +70.3 ps), and its worst hold paths
were scan connections and the ring's inputs (+9.0 to +9.4 ps).

Its hand-off then showed an abstract that differed from release 1.0's in the positions of 47 of the 56
south pins. The pin placer spreads the ring, scan and reset pins by the netlist's connections, and the
netlist synthesized at 1,111 ps moved them. The grade now takes the south pins from release 1.0's
floorplan DEF, which r13 signs off.

Floorplan check for both grades
===============================

The floorplan check used to fix release 1.x's macro arrangement and a starting-utilization band of
53.5% to 56.0% as common rules. Its common rules are now only what the specification fixes: the frozen
outline, macros fixed, on the grid and inside the core, keep-outs, pin sides, signal layers, aspect
ratio and the scan chains. The arrangement (orientation of each group, lane channel width, back-to-back
gap, stacking, the block's offset from the core centre and its tolerance) and the utilization band are
read from the settings, the grade's file after the common one, as the layout stages read them. The
floorplan stage places the macros from the same settings. Release 1.0's floorplan and placement came out
byte for byte the same. Both grades pass on their placed designs (77 items each). The tolerance of the
block's position is now 1.0 um in x and 1.1 um in y, against 2.5 um in y before, because a block moved by
one row (2.16 um) passed the old bound.

Each bad input below was built in a scratch folder from the good placed DEF or settings and failed.

.. list-table:: Bad inputs of the floorplan check
   :header-rows: 1

   * - Bad input
     - Grades
     - Failure
   * - Macro ``g_group[0].g_macro[1]`` turned from FN to FS
     - 1.0 and 1.2
     - ``FAIL  macro 0.1 orientation FS, wanted FN (pins facing east)``
   * - ``rst_n`` moved to the north edge
     - 1.0 and 1.2
     - ``FAIL  ring, scan, clock and reset pins south: 56 of 57, wrong: rst_n``
   * - DIEAREA 1 um wider
     - 1.0 and 1.2
     - ``FAIL  die box 0.000 0.000 115.480 114.480 um, frozen outline 0.000 0.000 114.480 114.480 um``
   * - Top row removed
     - 1.0 and 1.2
     - ``FAIL  core box of the rows 2.160 2.160 112.320 112.050 um, frozen outline ...``
   * - Settings without ``die_area``; DEF without DIEAREA
     - 1.0 and 1.2
     - ``die_area in the settings is not a box of four numbers``; ``... has no DIEAREA of two corners``
   * - Netlist with 1,000 (1.0) or 950 (1.2) unconnected buffers added, placed
     - 1.0 and 1.2
     - ``FAIL  utilization before scan 57.72% within 53.5% to 56.0%`` (57.74% for 1.2)
   * - Grade placed with ``macro_block_offset {-2.16 4.32}``, checked against the grade's settings
     - 1.2
     - ``FAIL  macro block -1.73, 4.44 um from the core centre, set 0.00, 0.00 um within 1.00, 1.10 um``
   * - Grade placed with the block one row higher
     - 1.2
     - ``FAIL  macro block 0.43, 2.28 um from the core centre, set 0.00, 0.00 um within 1.00, 1.10 um``
   * - Grade settings with another utilization band (53.0% to 55.5%)
     - 1.2
     - ``FAIL  utilization before scan 55.65% within 53.0% to 55.5%``
   * - Grade settings with other orientations and a stacking gap
     - 1.2
     - ``FAIL  macro 1.0 orientation N, wanted FS (pins facing west)`` and ``FAIL  macros 0.0 and 0.1
       stacked in one column (gap 0.000 um, set 2.160 um)``

A layout placed with a moved block passes against its own settings. The floorplan stage also stops when
a moved block leaves rows shorter than 14 um on either side or leaves the core.

Not run
=======

No layout with a moved macro block was routed, since the grade did not need one. The trial sign-off's
reports were not kept apart from the closing run's, so its paths are given from the flow's timer above.
